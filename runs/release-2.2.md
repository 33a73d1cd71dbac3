# Release 2.2: make release on commit a7b71e7

`make release MODEL_JOBS=12` ran on commit `a7b71e7` from a clean clone with an empty build folder: synthesis,
then the four seeds of `make pnr` and `make fallback` (release 1.0 from commit `23e3a06` with its own flow) in the
background while lint, the model tests, the proofs, the full testbench suite, line coverage, the netlist smoke
test, the four-state run, the grant counter wrap, the model at the four plans and the 56 corners of the operating
range and the RTL against RTL comparison ran in turn, then the bitstream pack of seed 1 and the flash image with
its check. The run started at 23:25 and ended with `release: passed` at 00:42 (4,610 s). A model run of two
points between the corners (four jobs, run record *Model run: operating range*) shared the 15-core machine for
about five minutes.

Release 2.2 changes the RTL for the first time since release 2.0: the composite gain `COMPOSITE_GAIN` in the
combiner's saturation and the output stage's rounding, its place in the committed configuration, and VERSION
0x00020200 (run record *Composite gain: the combiner and the output rounding in nextpnr*). The host's
configuration over the operating range is new (run record *Model run: operating range*).

## Simulation, proofs and model

| Stage | Result | Time |
|---|---|---|
| lint | pass | 5 s |
| model tests | 881 pass, 1 listed expected failure (wide two-band peaks with W up to 4) | 372 s |
| proofs (`formal/run.py`) | 11 of 11 tasks pass | 106 s |
| full testbench suite | 114 of 114 cases pass, every DAC word and register read equal to the model | 1,082 s |
| line coverage, full suite | 97.3% of 1,992 lines | 933 s |
| netlist smoke test | `reset_comp`, `reset_link` and `reset_ctrl` (16,000, 16,000 and 12,800 DAC words) equal to the model, planted word caught | 430 s |
| four-state run | no unknown output, planted faults caught | 60 s |
| grant counter wrap | every read equal to the deposit plus the model's grants, planted saturation caught | 45 s |
| model, twenty seeds, four plans and 56 corners | only the listed misses (1,120 runs) | 1,207 s |
| RTL against RTL, `long_traffic` and `phase_sweep` | 17 runs identical with release 1.0's RTL | 94 s |

```
881 passed, 1 xfailed in 370.44s (0:06:10)
114 passed, 0 failed
coverage: 97.3% of 1992 lines, threshold 90.0%, 933 s
PASS netlist_reset_comp (38 s)
PASS netlist_reset_link (44 s)
PASS netlist_reset_ctrl (30 s)
    planted fault caught: 1 of 16000 DAC words differ from the model: n=14895 got (-9749,-10259) expected (-9749,-10515)
1120 runs in 1206 s with 12 jobs
every missed target is a listed miss
rtl-compare: 2 cases identical, 0 failed
```

The model's corner table equals that of the run on commit `5f4bc1a` in the record *Model run: operating range*
in every figure, and only the verdicts now read "listed misses only". The full suite includes the six new cases
(`gain_steps`, `range_level_rise`, `range_level_fall`, `range_carrier_off_on`, `range_band_alone`, `range_low`),
whose figures are in *Verification*. `phase_sweep` and `fourc_phase_sweep` give 587.37 to 588.31 cycles over the
16 phases, as in release 2.1, and every case of the operating range 587.62 cycles. The model tests of the host
formula over the range (`tests/model/test_host_range.py`) came in a later commit and did not run here.

## Place and route

`make pnr` first ran `tools/check_lpf.py --release 23e3a06`, which found 28 ports and 12 clocks equal to release
1.0's.

| Seed | comp_clk | link_clk | ctrl_clk | Hold, worst | Crossings | Router1 |
|---|---|---|---|---|---|---|
| 1 (committed) | 130.21 MHz | 151.01 MHz | 104.58 MHz | +333 ps | 1,777 within bounds | 490 s |
| 2 | 129.52 MHz | 149.16 MHz | 99.11 MHz | +281 ps | 1,777 within bounds | 472 s |
| 3 | 136.17 MHz | 147.19 MHz | 105.65 MHz | +333 ps | 1,777 within bounds | 492 s |
| 4 | 137.34 MHz | 151.61 MHz | 99.71 MHz | +281 ps | 1,777 within bounds | 457 s |

```
pnr: committed seed met, 3 of 3 other seeds met
```

Every seed meets every clock and hold, and every listed crossing is inside its bound. No seed logged an `ERROR`
line, and no tile setting is given two values on any seed. The composite reset reaches its global buffer in 1.05
to 1.15 ns against its 4.0 ns bound. The figures equal those of the trial on the same netlist in the record
*Composite gain: the combiner and the output rounding in nextpnr*, as nextpnr is deterministic for a netlist and
seed. The worst paths of each seed (`tools/setup_paths.py` and `tools/hold_check.py` on the routed SDF, after the
run):

```
seed 1: setup   458 ps  g_pass[1].pass.preempt_for_grant_..._TRELL -> g_pass[1].pass.preempt_for_grant_..._TRELLIS_FF_Q/DI
seed 2: setup   417 ps  link.u_phase.samples_TRELLIS_FF_Q/Q -> link.u_phase.votes_TRELLIS_FF_Q_8/M
seed 3: setup   794 ps  link.u_phase.samples_TRELLIS_FF_Q/Q -> link.u_phase.votes_TRELLIS_FF_Q_1/M
seed 4: setup   857 ps  link.u_phase.samples_TRELLIS_FF_Q/Q -> link.u_phase.votes_TRELLIS_FF_Q_23/M
seed 1: hold    333 ps  link.u_phase.held_90_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
seed 2: hold    281 ps  link.u_phase.held_90_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
seed 3: hold    333 ps  link.u_phase.held_90_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
seed 4: hold    281 ps  link.u_phase.held_90_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
```

The composite gain's stages are not among the worst paths. Against release 2.1 the composite clock lost 2.1 and 1.6 MHz on
seeds 1 and 4 and 12.4 and 7.1 MHz on seeds 2 and 3, and the least setup margin is now 417 ps (seed 2, the phase
probe's vote) against 579 ps. Resources on every seed: 45,974 LUT4, 38,882 flip-flops, 134 EBRs, 124 multipliers, 4,195 LUT4
(10.0%) over release 1.0, within the estimate of 4,400. `runs/placement.png` shows seed 1.

## Fallback, bitstreams and flash image

`make fallback` built release 1.0 from its commit with its own flow and seed 1: comp_clk 133.74 MHz, link_clk
141.42 MHz, ctrl_clk 101.55 MHz, the routed figures of release 1.0's own run, Router1 1,064 s, packed with
USERCODE 0x00010000 into a 2,238,341-byte file. The log check found no failed ABC call in its synthesis.

`make pack` packed seed 1 compressed into 1,348,015 bytes. `make flash` packed it again, uncompressed with
USERCODE 0x00020200, into 2,238,341 bytes, assembled the image with ecpmulti and read it back:

```
address          size  image                  USERCODE    IDCODE      role
0x000000      2238589  upgrade.bit            0x00020200  0x41113043  primary, boots first, next boot 0x800000
0x800000      2238589  release1.bit           0x00010000  0x41113043  golden, loaded when the primary fails, next boot 0x000000
0xffff00           40  jump page              -           -           jump to 0x800000
flash 128 Mbit (16777216 bytes), image file 16777018 bytes, configuration clock 38.8 MHz
flash image check: passed
release: passed
```

Each image in the flash equals its packed file as ecpmulti writes it, and each USERCODE equals the VERSION of its
own `ctrl_regs.sv`, so release 2.2 is the first upgrade image that a host can tell from release 2.0 and 2.1.

## CI

`.ci/run` from a clean clone of `de0f61c` with an empty HOME passed 15 of 15 stages in 10.6 minutes. An earlier
run on `947d665`, beside the twenty-seed corner run at ten jobs, failed one stage: the control unit testbench's
build hit its 600 s time-out on every test, at a load average of about 25; that build takes about three minutes
alone, and the stage passed in 399 s in the later run.

## After the run

`tools/rtl_compare.py --all --jobs 4` on the same clone found all 47 cases of release 1.0 identical with release
1.0's RTL in 66 runs, 57,480,107 DAC words and 529,378 register reads compared, VERSION listed apart (0x00010000
against 0x00020200), in 1,561 s, the same counts as on releases 2.0 and 2.1. With the reset defaults the composite
gain is 0, so the new combiner and output stage give release 1.0's words at every case.

## Not checked

The fallback was not run on a device, and nothing was run on hardware. The operating range was simulated in RTL only in the six new
cases; every other corner is a model figure.
