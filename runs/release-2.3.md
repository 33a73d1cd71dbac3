# Release 2.3: make release on commit 2a72067

`make release MODEL_JOBS=12` ran twice from a clean clone with an empty build folder: synthesis, then the four
seeds of `make pnr` and `make fallback` (release 1.0 from commit `23e3a06` with its own flow) in the background
while lint, the model tests, the proofs, the full testbench suite, line coverage, the netlist smoke test, the
four-state run, the grant counter wrap, the model at the four plans, the 56 corners and the 68 points inside the
operating range, and the RTL against RTL comparison ran in turn, then the bitstream pack of the committed seed 2
and the flash image with its check.

## First run, on 21a2208: RTL against RTL failed

The first run, on `21a2208`, passed every stage but `rtl-compare` and ended with `release: failed` after 3,339 s.
Its RTL, constraints and netlist are those of `2a72067`.

```
FAIL long_traffic
    FAIL DAC words: 256533 compared, 254934 differ, first at word 650: release 0001 0000 at 8948771000 fs, current 0000 0000 at 8948771000 fs
    FAIL events: first difference at line 3: release '4912313000 anchor 020 1 0', current '5302938000 anchor 023 1 0'
rtl-compare: 0 cases identical, 2 failed
```

The mended phase meter starts its windows when the composite domain leaves reset. In the testbench the link domain
runs from about 1.9 to 2.8 us and the composite domain leaves reset at 3.64 us, so release 1.0's meter ran its
first window through the composite start-up, which is the stale window that the mend removes, and the two trees
anchor the first link-up on different frames at ten of the sixteen phases: 0x23 here against 0x20 at two and
against 0x25 at eight. After `phase_sweep`'s composite reset at 120 us this tree anchors 1.74 us after the
reset ends (0x3a2 or 0x3a3) and release 1.0 0.70 us after it (0x39b), on the quarter of a window that it had
kept across the reset. Each such link-up's words follow its anchor, so all of them differ, while every link-up
that both anchor on the same frame (after link resets and dropouts) was identical word for word. A trace of the
meter at link phase 0 ps showed release 1.0's meter first valid at 4.25 us, from a window begun at 2.75 us while
the composite domain was in reset, and this tree's at 4.68 us, from a window begun when it left reset.

`tools/rtl_compare.py` now lets exactly that anchor differ: the first link-up of a run or the first after a
composite reset, and after a composite reset only if this tree anchors one meter window (128 cycles) or more
after the reset ends. That link-up's words, from the earlier anchor to the end of the link-up plus 6 us, are
counted apart; every other event and word must be identical. `long_traffic` is one such link-up, so
`dropout_relink`, `second_dropout` and `reset_link` joined the target. Applied to the first run's outputs, the
rule passed all 17 runs with the link-ups after link resets and dropouts identical.

## Second run, on 2a72067

The second run, on `2a72067`, started at 19:55 and ended with `release: passed` at 20:50 (3,279 s).

| Stage | Result | Time |
|---|---|---|
| lint | pass | 2 s |
| model tests | 1,184 pass, 3 listed expected failures | 157 s |
| proofs (`formal/run.py`) | 11 of 11 tasks pass | 67 s |
| full testbench suite | 128 of 128 cases pass, every DAC word and register read equal to the model | 570 s |
| line coverage, full suite | 97.4% of 2,011 lines | 587 s |
| netlist smoke test | `reset_comp`, `reset_link` and `reset_ctrl` equal to the model, planted word caught | 328 s |
| four-state run | no unknown output, planted faults caught | 29 s |
| grant counter wrap | every read equal to the deposit plus the model's grants, planted saturation caught | 23 s |
| model, twenty seeds, four plans and 56 corners | only the listed misses (1,120 runs) | 617 s |
| model, twenty seeds, 68 points inside the range | only the listed misses (1,360 runs) | 734 s |
| RTL against RTL, five cases | 20 runs pass, 237,327 DAC words identical, 416,533 in moved link-ups not compared | 50 s |

```
1184 passed, 3 xfailed in 156.62s (0:02:36)
128 passed, 0 failed
coverage: 97.4% of 2011 lines, threshold 90.0%, 587 s
1120 runs in 617 s with 12 jobs
every missed target is a listed miss
1360 runs in 734 s with 12 jobs
every missed target is a listed miss
    DAC words: 356 compared, identical, 256177 in moved link-ups not compared      (long_traffic)
    DAC words: 13156 compared, identical, 4977 in moved link-ups not compared      (dropout_relink)
rtl-compare: 5 cases identical, 0 failed
release: passed
```

`long_traffic` is compared only up to its one, moved, anchor. In `phase_sweep` the first link-up moved at ten of
the sixteen phases (0x23 against 0x20 at two, +0.391 us, and against 0x25 at eight, -0.260 us) and the link-up
after the composite reset at all sixteen (0x3a2 or 0x3a3 against 0x39b, +0.911 to +1.042 us); the link-ups after
the link reset and the dropout were identical. `reference_stop_phase` gave LINK_PHASE as the pins give it at all
36 anchors of its six phases and 587.95 to 588.25 cycles of pin-to-pin latency. The routed configurations, the
packed upgrade and the fallback image are byte for byte those of the first run.

## Place and route

`make pnr` first ran `tools/check_lpf.py --release 23e3a06`, which found 28 ports and 12 clocks equal to release
1.0's. Both runs gave these figures on every seed, the same as the run record *Probe reference routes and the
capture select*:

| Seed | comp_clk | link_clk | ctrl_clk | Hold, worst | Worst comp_clk setup | Router1, second run |
|---|---|---|---|---|---|---|
| 1 | **121.33 MHz** | 165.73 MHz | 93.76 MHz | +281 ps | -104 ps | 336 s |
| 2 (committed) | 130.84 MHz | 154.61 MHz | 100.98 MHz | +308 ps | +495 ps | 292 s |
| 3 | 128.42 MHz | 147.51 MHz | 100.05 MHz | +259 ps | +351 ps | 294 s |
| 4 | 125.79 MHz | 152.18 MHz | 89.87 MHz | +281 ps | +188 ps | 284 s |

```
pnr: build/pnr/seed1: $glbnet$comp_clk 121.33 MHz < 122.88 MHz
pnr: committed seed met, 2 of 3 other seeds met, probe reference routes within their bound on every seed
```

The worst comp_clk path of every seed is the reader's release path into its first slot stage
(`tools/setup_paths.py`). Every seed has 2,209 crossings inside their bounds, no `ERROR` line and no tile set
twice, and the probes' reference routes are 0.636 and 0.564 ns (composite, at and after the edge) and 0.560 and
0.564 ns (link) on every seed against 0.8 ns. The composite reset's route into its buffer is 0.749 to 1.154 ns
against 4.0 ns. Resources on every seed: 46,155 LUT4, 38,968 flip-flops, 134 EBRs and 124 multipliers, 4,376
LUT4 (10.5%) over release 1.0 and 10 LUT4 and 86 flip-flops over release 2.2, within the estimate of 4,400.
`runs/placement.png` shows seed 2.

## Fallback, bitstreams and flash image

`make fallback` built release 1.0 from its commit with its own flow and seed 1: comp_clk 133.74 MHz, link_clk
141.42 MHz, ctrl_clk 101.55 MHz, the routed figures of release 1.0's own run, packed with USERCODE 0x00010000
into a 2,238,341-byte file (SHA-256 beginning `d7c0ee277bc9cb96`, the same in both runs), Router1 590 s in the
second run. The flash check:

```
address          size  image                  USERCODE    IDCODE      role
0x000000      2238589  upgrade.bit            0x00020300  0x41113043  primary, boots first, next boot 0x800000
0x800000      2238589  release1.bit           0x00010000  0x41113043  golden, loaded when the primary fails, next boot 0x000000
0xffff00           40  jump page              -           -           jump to 0x800000
flash 128 Mbit (16777216 bytes), image file 16777018 bytes, configuration clock 38.8 MHz
flash image check: passed
```

The compressed bitstream of seed 2 is 1,354,148 bytes.

## Not run

Nothing was run on hardware, and the fallback was not booted. `make rtl-compare --all` was not run on these
sources. The model stage's figures were not compared one by one with the release 2.2 run's; the model and the
model-run tools have not changed since.
