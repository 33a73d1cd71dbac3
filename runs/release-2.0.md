# Release 2.0: make release on commit 570087c

`make release` ran on commit `570087c` from a clean clone with an empty build folder: synthesis, then the four
seeds of `make pnr` and `make fallback` (release 1.0 from commit `23e3a06` with its own flow) in the background
while lint, the model tests, the proofs, the full testbench suite, line coverage, the netlist smoke test, the
four-state run, the model at the four plans and the RTL against RTL comparison ran in turn, then the bitstream
pack of seed 1 and the flash image with its check. The run started at 13:01 and ended with `release: passed` at 16:09 (11,291 s), after the last seed. Another place and
route with the three mute registers (run F below, until 14:50), a second full testbench suite (until 13:05),
the comparison of every release 1.0 case (14:48 to 15:27) and a CI run (from 15:43) shared the 15-core machine,
so the stage and route times are those of a loaded machine.

## Simulation, proofs and model

| Stage | Result | Time |
|---|---|---|
| lint | pass | 8 s |
| model tests | 674 pass, 1 listed expected failure (wide two-band peaks with W up to 4) | 530 s |
| proofs (`formal/run.py`) | 11 of 11 tasks pass: allocator 7, fabric multiplier 2, output stage mute 2 | 201 s |
| full testbench suite | 99 of 99 cases pass, every DAC word and register read equal to the model | 1,124 s |
| line coverage, full suite | 97.0% of 1,963 lines | 1,000 s |
| netlist smoke test, `reset_comp` | 16,000 DAC words equal to the model, planted word caught | 531 s |
| four-state run | no unknown output, planted faults caught | 129 s |
| model, twenty seeds, four plans | only the listed misses | 187 s |
| RTL against RTL, `long_traffic` and `phase_sweep` | 17 runs identical with release 1.0's RTL | 141 s |

```
674 passed, 1 xfailed in 528.16s (0:08:48)
PASS output_mute:mute: PASS in 1 s, build/formal/output_mute/mute/output_mute_mute
PASS output_mute:mute_bmc: PASS in 1 s, build/formal/output_mute/mute_bmc/output_mute_mute_bmc
99 passed, 0 failed
coverage: 97.0% of 1963 lines, threshold 90.0%, 999 s
PASS netlist_planted_word
    planted fault caught: 1 of 16000 DAC words differ from the model: n=14895 got (-9749,-10259) expected (-9749,-10515)
listed miss: gap_change_dac at plan 4c20
every missed target is a listed miss
long_traffic: stimulus byte-identical from both trees (3 input files, digest 81ff1fa4b7c02303)
rtl-compare: 2 cases identical, 0 failed
```

The model figures are those of the run record *Model run: EVM at the four-carrier plans* to the last digit, since
the model did not change: PAPR 6.97, 6.99, 6.99 and 6.99 dB at -30/+30 MHz, -20/+20 MHz, 4c30 and 4c20; EVM
3.91% and 4.40% at the release 1.0 plans, 4.30% (15 MHz) and 9.91% (5 MHz) at 4c30 and 5.00% and 4.87% at 4c20;
the gap at the DAC words +0.553 dB on seed 8 of 4c20 and at most +0.091 dB elsewhere. Over the 99 cases the
pin-to-pin latency runs from 586.98 cycles (`rate_10ms`, with drift) to 588.31, and `fourc_phase_sweep` gives
587.37 to 588.31 cycles over the 16 phases, each equal to `phase_sweep`.

After the run, `tools/rtl_compare.py --all` on the same commit found all 47 cases of release 1.0 identical in 66
runs, with 57,480,107 DAC words and 529,378 register reads compared and VERSION listed apart (2,325 s, four
simulations at a time).

## Place and route

`make pnr` first ran `tools/check_lpf.py --release 23e3a06`:

```
check_lpf: release 23e3a06 has 28 located ports and 12 clocks, compared with 28 and 12 here
check_lpf: 28 ports, 0 errors
```

| Seed | comp_clk | link_clk | ctrl_clk | Hold, worst | Crossings | Router1 |
|---|---|---|---|---|---|---|
| 1 (committed) | 138.97 MHz | 149.99 MHz | 99.08 MHz | +259 ps | 1,775 within bounds | 1,274 s |
| 2 | 134.39 MHz | 152.77 MHz | 98.15 MHz | +281 ps | 1,775 within bounds | 617 s |
| 3 | 137.01 MHz | 157.43 MHz | 100.84 MHz | +293 ps | 1,775 within bounds | 649 s |
| 4 | 155.42 MHz | 139.47 MHz | 100.91 MHz | +162 ps | 1,775 within bounds | 9,667 s |

```
pnr: committed seed met, 3 of 3 other seeds met
```

Every seed meets every clock and hold, and every listed crossing is inside its bound. No seed logged an `ERROR`
line, and no tile setting is given two values on any seed. The composite reset reaches its global buffer in 0.69
to 1.15 ns against its 4.0 ns bound.

The worst paths of each seed (`tools/setup_paths.py` and `tools/hold_check.py` on the routed SDF):

```
seed 1: setup   942 ps  g_pass[2].pass.u_detector.key_TRELLIS_FF_Q_14/Q -> g_pass[2].pass.u_allocator.take_..._TRELLIS_FF_Q/DI
seed 2: setup   697 ps  g_pass[2].pass.u_detector.key_TRELLIS_FF_Q/Q -> g_pass[2].pass.u_allocator.take_..._TRELLIS_FF_Q/DI
seed 3: setup   839 ps  link.u_reader.anchored_..._LUT4_C -> link.u_reader.stage1_TRELLIS_FF_Q_17/DI
seed 1: hold    259 ps  link.u_phase.held_90_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
seed 2: hold    281 ps  link.u_phase.held_90_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
seed 3: hold    293 ps  link.u_phase.held_90_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
seed 4: setup  1704 ps  g_pass[0].pass.g_generator[2].u_generator.phase_b_TRELLIS_FF_Q_22/Q -> g_pass[0].pass.g_generator[2].u_generator.u_rom_b.quarter.0.0/ADB9
seed 4: hold    162 ps  link.u_phase.held_270_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
```

The two fixes of this release show in every routed seed. The DAC registers' reset comes from the mute register,
and the class decision's worst path has 2.7 to 3.1 ns to spare on seeds 1 to 3, where it had 71 ps on seed 2 of
run E. Resources on seed 1: 46,432 LUT4, 38,905 flip-flops, 134 EBRs, 124 multipliers. `runs/placement.png`
shows seed 1.

Seed 4 took 9,667 s in Router1. It had 262 arcs left after 1,405 s and 54 after 3,317 s, and its last batch
of 1,000 iterations, with 27 arcs left, took 3,905 s:

```
Info:     244000 |    39597     189633 |  472   491 |        54|    1912.11    3317.27|
Info:     245000 |    40259     189968 |  662   335 |        27|    3905.12    7222.39|
Info: Router1 time 9666.85s
```

Seed 2 of run F, routed beside it, stopped in the same kind of tail (19 arcs after 3,377 s, 1,051 s for its last
batch). Run F shared the machine during the first hour and a half of routing, and the other seeds' times rose
with it (seed 1 routed in 931 s on run E and 1,274 s here). The last arcs were not named; that
needs the seed rerun with `--debug-router`, which was not done. The other three seeds of this run and of runs E
and F routed in 7 to 32 minutes, against one to two hours on half the seeds of release 1.0 and of run A.

## Fallback, bitstreams and flash image

`make fallback` built release 1.0 from its commit with its own flow and seed 1: comp_clk 133.74 MHz, link_clk
141.42 MHz, ctrl_clk 101.55 MHz, hold +308 ps, Router1 1,639 s, the figures of release 1.0's own run, packed
with USERCODE 0x00010000 into 2,238,341 bytes.

`make pack` packed seed 1 compressed into 1,353,279 bytes. `make flash` packed it again, uncompressed with
USERCODE 0x00020000, assembled the image with ecpmulti and read it back:

```
address          size  image                  USERCODE    IDCODE      role
0x000000      2238589  upgrade.bit            0x00020000  0x41113043  primary, boots first, next boot 0x800000
0x800000      2238589  release1.bit           0x00010000  0x41113043  golden, loaded when the primary fails, next boot 0x000000
0xffff00           40  jump page              -           -           jump to 0x800000
flash 128 Mbit (16777216 bytes), image file 16777018 bytes, configuration clock 38.8 MHz
flash image check: passed
release: passed
```

Each image in the flash equals its separately packed file as ecpmulti packs it again (multi-boot on, the next
boot address set, the SPI mode command left out), and each USERCODE equals the VERSION of its own
`ctrl_regs.sv`. The size column counts from the slot's address to the end of the image's DONE command, which is
the 256 erased bytes that ecpmulti leaves at the start of each slot and 2,238,333 bytes of configuration data. Both
packed files are 2,238,341 bytes (`ls -l` after the run). In the flash copy the 4-byte SPI mode command is left
out, and 4 padding bytes follow DONE in both. The flash size, the SPI mode and the configuration clock are assumed board figures (*Flash
image*).

## Run F: the class input with three mute registers

Commit `bbf606f` (the class input registers, with the output stage's three mute registers that synthesis merges)
was placed and routed beside the release run from 12:44. Seeds 1, 3 and 4 met every clock (comp_clk 131.75,
133.82 and 142.41 MHz, Router1 965, 896 and 1,885 s), and none had a class decision path among its 200 worst.
Seed 2 was stopped after about 3,400 s of routing with 19 arcs left, when the release run had made the run moot.

## Not run or not checked

The fallback was not run on a device, and nothing was run on hardware. The router's last arcs on the slow seed
were not named, since that needs a run with `--debug-router` of the same length.
