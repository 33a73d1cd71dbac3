# Release 2.2: make release on commit 489d24b

`make release MODEL_JOBS=12` ran on commit `489d24b` from a clean clone with an empty build folder: synthesis,
then the four seeds of `make pnr` and `make fallback` (release 1.0 from commit `23e3a06` with its own flow) in the
background while lint, the model tests, the proofs, the full testbench suite, line coverage, the netlist smoke
test, the four-state run, the grant counter wrap, the model at the four plans, the 56 corners and the 68 points
inside the operating range, and the RTL against RTL comparison ran in turn, then the bitstream pack of seed 1 and
the flash image with its check. The run started at 04:18 and ended with `release: passed` at 06:04 (6,361 s). A
comparison of every release 1.0 case against release 1.0's RTL (three jobs) shared the machine for its first
31 minutes.

Against the earlier release 2.2 run on `a7b71e7` (section Earlier runs), the RTL differs only in the gap monitor,
which now drops a CIC output still being squared at a start (run record *Gap monitor: an output in flight at a
start*). The tree also adds the top-level cases of width codes 8 to 10, the two start placements that failed
before the fix, four cases of the operating range, the gap check's width-code starts, the 68 points inside the
range in `make model-run`, and the order study on twenty seeds.

## Simulation, proofs and model

| Stage | Result | Time |
|---|---|---|
| lint | pass | 4 s |
| model tests | 1,180 pass, 3 listed expected failures (wide two-band peaks with W up to 4, and the two of `test_host_range.py`) | 497 s |
| proofs (`formal/run.py`) | 11 of 11 tasks pass | 94 s |
| full testbench suite | 123 of 123 cases pass, every DAC word and register read equal to the model | 1,083 s |
| line coverage, full suite | 97.3% of 1,994 lines | 1,159 s |
| netlist smoke test | `reset_comp`, `reset_link` and `reset_ctrl` (16,000, 16,000 and 12,800 DAC words) equal to the model, planted word caught | 426 s |
| four-state run | no unknown output, planted faults caught | 57 s |
| grant counter wrap | every read equal to the deposit plus the model's grants, planted saturation caught | 40 s |
| model, twenty seeds, four plans and 56 corners | only the listed misses (1,120 runs) | 1,241 s |
| model, twenty seeds, 68 points inside the range | only the listed misses (1,360 runs) | 1,464 s |
| RTL against RTL, `long_traffic` and `phase_sweep` | 17 runs identical with release 1.0's RTL | 81 s |

```
1180 passed, 3 xfailed in 496.46s (0:08:16)
123 passed, 0 failed
coverage: 97.3% of 1994 lines, threshold 90.0%, 1159 s
1120 runs in 1241 s with 12 jobs
every missed target is a listed miss
1360 runs in 1464 s with 12 jobs
every missed target is a listed miss
rtl-compare: 2 cases identical, 0 failed
```

The corner table equals that of the run record *Model run: operating range* in every figure, and the table of the
68 points that of the record *Model run: points inside the operating range*, so the model is unchanged. The
README's table of the operating range groups both by kind of point. `phase_sweep` and `fourc_phase_sweep` give
587.37 to 588.31 cycles over the 16 phases, as in release 2.1, and every case of the operating range 587.62
cycles.

## Place and route

`make pnr` first ran `tools/check_lpf.py --release 23e3a06`, which found 28 ports and 12 clocks equal to release
1.0's. The synthesis log check found no failed ABC call.

| Seed | comp_clk | link_clk | ctrl_clk | Hold, worst | Crossings | Router1 |
|---|---|---|---|---|---|---|
| 1 (committed) | 141.30 MHz | 152.30 MHz | 94.59 MHz | +281 ps | 1,777 within bounds | 415 s |
| 2 | 130.31 MHz | 142.76 MHz | 100.13 MHz | +101 ps | 1,777 within bounds | 435 s |
| 3 | 143.31 MHz | 151.98 MHz | 99.09 MHz | +281 ps | 1,777 within bounds | 395 s |
| 4 | 136.00 MHz | 155.33 MHz | 93.60 MHz | +333 ps | 1,777 within bounds | 400 s |

```
pnr: committed seed met, 3 of 3 other seeds met
```

Every seed meets every clock and hold, and every listed crossing is inside its bound. No seed logged an `ERROR`
line, and no tile setting is given two values on any seed. The composite reset reaches its global buffer in 0.83
to 1.14 ns against its 4.0 ns bound. Seed 1 gives the figures of the trial on the same tree before the run
(run record *Gap monitor: an output in flight at a start*), as nextpnr is deterministic for a netlist and seed.
The worst paths of each seed (`tools/setup_paths.py` and `tools/hold_check.py` on the routed SDF, after the run):

```
seed 1: setup  1061 ps  link.u_reader.anchored_..._TRELLI -> link.u_reader.release_seq_TRELLIS_FF_Q_7/CE
seed 2: setup   464 ps  link.u_reader.anchored_..._TRELLI -> link.u_reader.stage1_TRELLIS_FF_Q_16/DI
seed 3: setup  1160 ps  control.u_capture.trigger_now_..._CCU2C_ -> control.u_capture.trigger_now_TRELLIS_FF_Q/DI
seed 4: setup   785 ps  link.u_reader.anchored_..._TRELLI -> link.u_reader.stage1_TRELLIS_FF_Q_4/DI
seed 1: hold    281 ps  link.u_phase.held_90_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
seed 2: hold    101 ps  link.u_phase.held_270_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
seed 3: hold    281 ps  link.u_phase.held_90_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
seed 4: hold    333 ps  link.u_phase.held_90_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
```

The gap monitor is on no worst path. The least hold margin, +101 ps on seed 2, is the phase meter's 270 degree
sampler on its fixed site, against +281 ps on that seed in the run on `a7b71e7`. It is met and was not traced.
Resources on every seed: 46,145 LUT4, 38,882 flip-flops, 134 EBRs, 124 multipliers, 4,366 LUT4 (10.4%) over
release 1.0 and 171 over the build of `a7b71e7`, within the estimate of 4,400. `runs/placement.png` shows seed 1.

## Fallback, bitstreams and flash image

`make fallback` built release 1.0 from its commit with its own flow and seed 1: comp_clk 133.74 MHz, link_clk
141.42 MHz, ctrl_clk 101.55 MHz, the routed figures of release 1.0's own run, Router1 1,092 s, packed with
USERCODE 0x00010000 into a 2,238,341-byte file byte for byte equal to that of the run on `a7b71e7`. The log check
found no failed ABC call in its synthesis.

`make pack` packed seed 1 compressed into 1,351,535 bytes. `make flash` packed it again, uncompressed with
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
own `ctrl_regs.sv`.

## CI

`.ci/run` from a clean clone of `9ce5a13` (the code of `489d24b` with later documents) with an empty HOME passed
15 of 15 stages in 497 s, run alone after the release run. In the earlier round, a run on `947d665` beside the
twenty-seed corner run failed the control unit testbench's build on its 600 s time-out, which is listed.

## Beside the run

`tools/rtl_compare.py --release 23e3a06 --all --jobs 3` on a clean clone of `489d24b` found all 47 cases of
release 1.0 identical with release 1.0's RTL in 66 runs, 57,480,107 DAC words and 529,378 register reads compared,
VERSION listed apart (0x00010000 against 0x00020200), in 1,869 s, the same counts as on releases 2.0 and 2.1. The
gap monitor's fix moved no `GAP_POWER` read of those cases.

## Earlier runs

`make release MODEL_JOBS=12` on `a7b71e7` passed every stage in 4,610 s: 881 model tests and 1 listed expected
failure, 11 proofs, 114 of 114 cases, 97.3% of 1,992 lines, the model at the four plans and 56 corners with only
listed misses, seeds 1 to 4 at comp_clk 130.21, 129.52, 136.17 and 137.34 MHz with hold +333, +281, +333 and +281
ps and Router1 490, 472, 492 and 457 s, 45,974 LUT4, and a flash image whose check passed. Its image has the gap
monitor's start fault and is superseded by this run's.

A run on `991214c` passed lint, the model tests, the proofs, 114 of 114 cases, coverage, the netlist smoke test,
the four-state run, the grant counter wrap and the four seeds (the same routed figures as on `a7b71e7`, the same
netlist) and was stopped during the model stage, once the start fault was found and the RTL was to change.

## Not checked

The fallback was not run on a device, and nothing was run on hardware. The operating range was simulated in RTL
only in the ten cases of the operating range; every other point is a model figure.
