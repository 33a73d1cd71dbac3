# Four faults of release 2.2 at the top level: cases before and after the mends

Four faults were found in the release 2.2 sources (`836de7f`) by driving the pins with stimulus that the
requirements and documents allow. Each has a top-level case that was run on `836de7f` (the case and the checker
copied into that tree) and on the mended sources, with `python3 tb/run.py --suite full --case NAME`. The mends are
in commit `9c4060c`, and the capture mend was redone in the next commit (below).

| Case | Suites | On `836de7f` | Mended |
|---|---|---|---|
| `reference_stop_phase` | ci, full | fails at all six phases | passes, 588 cycles throughout |
| `preempt_early_cut` | ci, full | fails, 19 of 65,870 DAC words differ | passes, bit-exact |
| `capture_first_entries` | ci, full | fails, 3 entries per capture | passes, 68 samples per tap equal |
| `capture_read_bounds` | ci, full | fails, 9 reads return capture words | passes, 9 reads zero |

## Phase meter after a composite reset

The radio reference stops five times for 3 to 6 us while the link clock and lanes run on, at six link phases
(0.07, 0.12 and 0.17 of a period after the reference, quarter 0, and 0.87, 0.90 and 0.93, quarter 3). A new check,
`phase_quarter_from_pins`, works out the quarter from the pins and compares the quarter logged at every anchor.

```
FAIL reference_stop_phase@4639ps: anchor at 87.34 us: LINK_PHASE quarter 3, the pins give quarter 0
FAIL reference_stop_phase@3011ps: anchor at 117.54 us: LINK_PHASE quarter 1, the pins give quarter 3
FAIL reference_stop_phase@3011ps: latency offset that fits each link-up: 588 from n=784 (phase quarter 3), 588 from
     n=6576 (phase quarter 3), 587 from n=10640 (phase quarter 1), 587 from n=14352 (phase quarter 1), ...
```

The meter's 128-cycle window restarted only on a link reset, so a window that spanned the composite start-up
(whose comp_clk runs in quarters that it then rejects) could end valid with a wrong majority, and the reader took it
at the first frame after the reset. The window and result now clear while comp_rst is asserted. Mended, every anchor
reads 0 or 3 on the falling edge as the pins give, the latency offset is 588 cycles at every link-up and the
pin-to-pin latency is 587.95 to 588.25 cycles by phase. At the quarter 0 phases a wrong quarter did not move the
latency in these runs, so only the quarter check catches those three. Whether a stop pattern reaches the fault
depends on the start-up's retries in the ECP5 models, so the case could stop reaching it if those models change.
`selftest_top_quarter` (full suite) plants a wrong quarter in a finished run and sees the check fail.

## Preemption within five samples of a start

Pass 1 at threshold 48,000 with class 1 on the 5 MHz table of plan 4c30 in its bank 1, share 32768, PREEMPT and
W = 2, under OFDM at -9 dBFS. A new check, `early_cuts_min`, counts the model's victims cut within five samples
of their start by a pulse whose class and bank give other table words at the kept taps (at least 4 asked, 7 in the
run).

```
FAIL 19 of 65870 DAC words differ from the model: n=30089 got (1707,-1961) expected (1704,-1957), ...
pass 1: 22 victims cut within 5 samples of their start, 5 of them on other table words than the pulse that cut
     them, n0=30189 generator 2 class 1 cut by class 0 at n1=30194, ...
```

The first five wrong words are the five kept taps of that victim. The generator loaded its class and bank at each
start but copied them to the table index six cycles later, so a second start within five cycles replaced them.
Each start's class and bank now travel with it. The case also needed `PASSn_DROPS` reads to pad the model's bands
with the last frames' tails, as the pulse counts do: without it the model counted 1,237 drops in pass 1 against the
counter's 1,238 on both trees. The count of early cuts depends on where the commit falls against the traffic
(seed 6 gives 5 such cuts on `836de7f` and 7 on the mended tree), and no case makes a commit swap a bank between
the two starts, so the bank half of the fault is not driven.

## First capture entries after an arm

CAPTURE_CTRL = 0x00402341 (host trigger, taps at points 4, 3 and 2, 64 kept) after configuration, then a second
capture with every tap moved. The capture check now compares from index 16380 - N, the first entry written, where
it started at 16383 - N and never looked at the three entries below the trigger.

```
FAIL capture 1: no tap matches the model at a single position within 256 samples of the estimate; the best, tap 0
     with newest n=2147, has 3 samples different: index 16316 got (27294,-26644) expected (-2006,-2376), ...
FAIL capture 2: ... index 15380 got (-9006,-842) expected (22168,9361), ...
```

The tap multiplexer sat three registers ahead of the written sample, so the first three writes carried samples
selected with the previous points. The first mend selected each tap at the memory input, after the delay. It
passed the cases, but its multiplexer fed the 96 capture EBRs through three LUT levels and limited comp_clk to
117.61 to 127.91 MHz on the four seeds (run record *Probe reference routes and the capture select*). The
selection is now registered at the end of the delay and takes CAPTURE_CTRL itself in the arm cycle, the same
static setting that tap_point takes at that edge. Both forms pass `capture_first_entries`; the first written
sample is still three samples older than the host trigger sample.

## Reads above the capture taps

After a capture that filled the buffer, single reads of 0x118000, 0x11C001, 0x11FFF8, 0x120000, 0x1FFFF9,
0x200000, 0x800000, 0xFFFFF8 and 0xFFFFFF, each expected to read zero with `ERROR.BAD_ADDRESS`.

```
FAIL read of CAPTURE (0x118000) at 257.20 us gave 0x000020ee, expected 0x0 under mask 0xffffffff
... (all nine)
```

The error bit was set on both trees. The read path returned the capture word for every address from 0x100000 up,
while the address check ended at 0x117FFF. One decode now serves the write, read and error paths.

## Not run or left open

The cases' other checks were run on both trees only as part of these cases. At some instants of a reference stop
the DAC receiver model reports a shortened DAC clock level (1.095 ns seen) and a frame that changes inside a word,
about 90 ns after the stop, on both trees (3 of 10 stop times scanned); `reference_stop_phase` and `clockloss_turn`
use stop times clear of it. It is listed in the README's known issues and was not traced.
