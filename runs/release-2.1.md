# Release 2.1: make release on commit b8d625a

`make release` ran on commit `b8d625a` from a clean clone with an empty build folder: synthesis, then the four
seeds of `make pnr` and `make fallback` (release 1.0 from commit `23e3a06` with its own flow) in the background
while lint, the model tests, the proofs, the full testbench suite, line coverage, the netlist smoke test, the
four-state run, the grant counter wrap, the model at the four plans and the RTL against RTL comparison ran in
turn, then the bitstream pack of seed 1 and the flash image with its check. The run started at 18:58 and ended
with `release: passed` at 20:02 (3,849 s). Two single-seed place and route runs of the record *Router1's tail
on seed 4* shared the 15-core machine for the first 12 minutes.

Release 2.1 keeps release 2.0's RTL. Its netlist differs, because ABC's `&mfs` now completes (run record
*Synthesis: ABC aborts in &mfs*), and its placement holds the constant drivers to the middle of the device.
The host's class configuration at the four-carrier plans is new (run record *Model run: class tables chosen
per plan*).

## Simulation, proofs and model

| Stage | Result | Time |
|---|---|---|
| lint | pass | 5 s |
| model tests | 739 pass, 3 listed expected failures (wide two-band peaks with W up to 4, and the host example with B1 at zero power on two seeds) | 466 s |
| proofs (`formal/run.py`) | 11 of 11 tasks pass | 139 s |
| full testbench suite | 108 of 108 cases pass, every DAC word and register read equal to the model | 1,020 s |
| line coverage, full suite | 97.0% of 1,963 lines | 1,018 s |
| netlist smoke test | `reset_comp`, `reset_link` and `reset_ctrl` (16,000, 16,000 and 12,800 DAC words) equal to the model, planted word caught | 530 s |
| four-state run | no unknown output, planted faults caught | 60 s |
| grant counter wrap | 374 reads equal to the deposit plus the model's grants, planted saturation caught | 52 s |
| model, twenty seeds, four plans | only the listed misses | 161 s |
| RTL against RTL, `long_traffic` and `phase_sweep` | 17 runs identical with release 1.0's RTL | 124 s |

```
739 passed, 3 xfailed in 465.12s (0:07:45)
108 passed, 0 failed
coverage: 97.0% of 1963 lines, threshold 90.0%, 1017 s
PASS netlist_reset_comp (41 s)
PASS netlist_reset_link (41 s)
PASS netlist_reset_ctrl (36 s)
    planted fault caught: 1 of 16000 DAC words differ from the model: n=14895 got (-9749,-10259) expected (-9749,-10515)
listed miss: evm_a at +-20 MHz
every missed target is a listed miss
rtl-compare: 2 cases identical, 0 failed
```

The model figures are those of the run record *Model run: class tables chosen per plan* to the last digit.
Worst of twenty seeds, per carrier:

| Figure | -30/+30 MHz | -20/+20 MHz | 4c30 | 4c20 |
|---|---|---|---|---|
| PAPR at 0.01% | 6.97 dB | 6.99 dB | 6.99 dB | 6.99 dB |
| PAPR, four-times interpolated | 8.74 dB | 7.95 dB | 8.74 dB | 7.91 dB |
| EVM, A0 and B0 (allowance) | 3.91%, 3.90% (3.5%) | 4.40%, 4.40% (3.5%) | 3.37%, 3.38% (3.5%) | 3.02%, 3.02% (3.5%) |
| EVM, A1 and B1 (allowance) | | | 7.81%, 7.82% (8%) | 3.05%, 3.05% (3.5%) |
| Gap change, pass 3 output | +0.066 dB | +0.123 dB | +0.124 dB | +0.242 dB |
| Gap change, DAC words | -0.056 dB | -0.063 dB | +0.031 dB | +0.455 dB (seed 15) |

At the release 1.0 plans A0 and B0 are the two 20 MHz bands. The full suite includes the five new
four-carrier cases (`fourc_ship_4c30`, `fourc_ship_4c20`, `fourc_commit_reset_r4`, `fourc_release2_4c30`,
`fourc_release2_4c20`) and the three new monitor cases, whose figures are in *Verification*. The pin-to-pin
latency over the suite runs from 586.98 cycles (`rate_10ms`, with drift) to 595.31 (R = 15), and
`fourc_phase_sweep` gives 587.37 to 588.31 cycles over the 16 phases, each equal to `phase_sweep`.

## Place and route

`make pnr` first ran `tools/check_lpf.py --release 23e3a06`:

```
check_lpf: release 23e3a06 has 28 located ports and 12 clocks, compared with 28 and 12 here
check_lpf: 28 ports, 0 errors
```

| Seed | comp_clk | link_clk | ctrl_clk | Hold, worst | Crossings | Router1 |
|---|---|---|---|---|---|---|
| 1 (committed) | 132.29 MHz | 155.52 MHz | 101.68 MHz | +154 ps | 1,775 within bounds | 607 s |
| 2 | 141.90 MHz | 153.49 MHz | 104.16 MHz | +333 ps | 1,775 within bounds | 518 s |
| 3 | 143.29 MHz | 155.74 MHz | 95.90 MHz | +332 ps | 1,775 within bounds | 564 s |
| 4 | 138.95 MHz | 158.70 MHz | 104.53 MHz | +281 ps | 1,775 within bounds | 585 s |

```
pnr: committed seed met, 3 of 3 other seeds met
```

Every seed meets every clock and hold, and every listed crossing is inside its bound. No seed logged an `ERROR`
line, and no tile setting is given two values on any seed. The composite reset reaches its global buffer in
0.76 to 1.19 ns against its 4.0 ns bound. Every seed routed in 518 to 607 s, where release 2.0's took 10 to
21 minutes on three seeds and 2.7 hours on the fourth.

The worst paths of each seed (`tools/setup_paths.py` and `tools/hold_check.py` on the routed SDF):

```
seed 1: setup   579 ps  link.u_reader.anchored_..._TRELLI -> link.u_reader.stage1_TRELLIS_FF_Q_14/DI
seed 2: setup  1091 ps  link.u_reader.anchored_..._TRELLI -> link.u_reader.release_seq_TRELLIS_FF_Q_10/CE
seed 3: setup  1159 ps  link.u_reader.anchored_..._TRELLI -> link.u_reader.stage1_TRELLIS_FF_Q_5/DI
seed 4: setup   941 ps  g_pass[2].pass.u_detector.key_TRELLIS_FF_Q/Q -> g_pass[2].pass.u_allocator.take_..._TRELLIS_FF_Q/DI
seed 1: hold    154 ps  link.u_phase.held_270_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
seed 2: hold    333 ps  link.u_phase.held_90_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
seed 3: hold    332 ps  link.u_phase.held_90_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
seed 4: hold    281 ps  link.u_phase.held_90_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
```

The committed seed has the least setup margin of the four, 579 ps on the link reader's anchored flag at the
composite clock, and the least hold margin, 154 ps on the phase meter's 270 degree sampler, whose sites are
fixed. Resources on every seed: 45,852 LUT4, 38,905 flip-flops, 134 EBRs, 124 multipliers, 4,073 LUT4 (9.7%)
over release 1.0 and within the estimate of 4,400. `runs/placement.png` shows seed 1.

## Fallback, bitstreams and flash image

`make fallback` built release 1.0 from its commit with its own flow and seed 1: comp_clk 133.74 MHz, link_clk
141.42 MHz, ctrl_clk 101.55 MHz, Router1 1,445 s, the routed figures of release 1.0's own run, packed with
USERCODE 0x00010000 into a 2,238,341-byte file. The log check found no failed ABC call in its synthesis.

`make pack` packed seed 1 compressed into 1,342,455 bytes. `make flash` packed it again, uncompressed with
USERCODE 0x00020000, into 2,238,341 bytes, assembled the image with ecpmulti and read it back:

```
address          size  image                  USERCODE    IDCODE      role
0x000000      2238589  upgrade.bit            0x00020000  0x41113043  primary, boots first, next boot 0x800000
0x800000      2238589  release1.bit           0x00010000  0x41113043  golden, loaded when the primary fails, next boot 0x000000
0xffff00           40  jump page              -           -           jump to 0x800000
flash 128 Mbit (16777216 bytes), image file 16777018 bytes, configuration clock 38.8 MHz
flash image check: passed
release: passed
```

The size column counts from the slot's address to the image's DONE command, 256 erased bytes and 2,238,333
bytes of configuration data. Each image in the flash equals its packed file as ecpmulti writes it, and each
USERCODE equals the VERSION of its own `ctrl_regs.sv`. Release 2.1 keeps VERSION 0x00020000, so its bitstream
carries release 2.0's USERCODE.

## After the run, and not checked

After the run, `tools/rtl_compare.py --all --jobs 3` on the same clone found all 47 cases of release 1.0
identical with release 1.0's RTL in 66 runs, 57,480,107 DAC words and 529,378 register reads compared and
VERSION listed apart (2,164 s, beside a CI run for its first 12 minutes), the same counts as on release 2.0.

The fallback was not run on a device, and nothing was run on hardware.
