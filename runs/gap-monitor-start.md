# Gap monitor: an output in flight at a start

The gap monitor skips the first four CIC outputs after a start (a change of `GAP_FREQ` or of the width code, or the
end of a composite reset), so that the first output in a block holds only samples taken with the new setting. The
squarer takes about 60 cycles per output, and a new output restarts it. When the last output of the old setting
finished squaring in the few cycles between the start and the first new output, the block counter took it as one of
the four skips, and the block then began with the fourth new output, whose CIC window still held 16 samples from
before the start.

## How it was found

The first top-level runs at width codes 8 to 10 placed every start by searching the model's phase origin, as the
gap check does. To see how tight that placement is, one `GAP_FREQ` write at rate 64 was moved over 32 placements
20 ns apart (one composite cycle of rate 64 is 521 ns), in scratch copies of a 7,700-frame case with two
`GAP_POWER` reads, on the working tree over `991214c`:

| Placements (20 ns steps) | Result |
|---|---|
| 00 to 02 | fail: both reads differ from the model at every origin from -16 to +48 samples |
| 03 to 25 | pass |
| 26 to 28 | fail, as 00 to 02 |
| 29 to 31 | pass |

The failing placements are 64 cycles apart, one output period. A probe in a scratch copy of `gap_monitor.sv`
showed an output of the old setting counted as a skip at each of them, and with the model set to skip three new
outputs there the reads equalled it. The chance that a start meets this window is about 7 in `R`, 11% at rate 64.

## Fix

The squarer stops at a start (`changed`), so an output in flight is dropped before it reaches the block counter,
and the four skips are always the first four outputs after the start. The model was already written to that rule.
The interface and composite documents now say it.

| Run (working tree over `05a5856` with the fix) | Result |
|---|---|
| placements 00 to 03 and 25 to 29 of the sweep | 9 of 9 pass |
| `monitor_gap_comp_reset`, `monitor_gap_reset`, `monitor_gap_ctrl_reset`, `monitor_gap_narrow`, `register_retune_gap`, `monitor_gap_rate256` | 6 of 6 pass |
| `monitor_gap_start_early` (placement 01, ci) and `monitor_gap_start_late` (placement 27) | pass on the fix; on the old `gap_monitor.sv` both fail (89,987 and 90,179 read, no origin fits) |

`make synth` passed its log check (no ABC call stopped), and `make pnr-one SEED=1` routed at comp_clk 141.30 MHz, link_clk 152.30 MHz and ctrl_clk
94.59 MHz on that tree, run alone before the release run. The release run repeats synthesis and all four seeds.

## Not run

The sweep was run at rate 64 only, and only for a `GAP_FREQ` write. A width code change meets the same squarer and
is covered by the rule, but no placement sweep of it was run.
