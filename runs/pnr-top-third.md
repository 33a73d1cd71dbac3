# Third full place and route, on the fixed RTL

The RTL was that of commit `e4ed40c`: the output-stage mute compare taken off
the reset path, and the commit busy and link lock flags registered before
they cross. `make synth`, then seed 1 exactly as CI runs it (`make pack
PNR_FLAGS=--timing-allow-fail`) and seeds 2, 3 and 4 with `make pnr-one`, all
side by side with `--placer static` and Router1.

## Timing

| Seed | comp_clk | link_clk | ctrl_clk | Hold, worst | Router1 time |
|---|---|---|---|---|---|
| 1 (committed, as CI runs it) | 122.14 MHz, FAIL by 49 ps | 155.18 MHz | 103.64 MHz | +156 ps | 3,123 s |
| 2, 3 | not finished when this record was written | | | | |
| 4 | 131.37 MHz, PASS | 150.20 MHz | 99.83 MHz | +102 ps | 1,426 s |

```
Info: Max frequency for clock                  '$glbnet$link_clk': 150.20 MHz (PASS at 122.88 MHz)
Info: Max frequency for clock '$glbnet$ctrl_clk_in$TRELLIS_IO_IN': 99.83 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock                  '$glbnet$comp_clk': 131.37 MHz (PASS at 122.88 MHz)
```

Hold comes from `tools/hold_check.py` on the routed SDF (57,043 endpoints).
Seed 1 packed (`ecppack --compress`, 1.31 MB).

On seed 1, `tools/setup_paths.py` finds two failing endpoints, both -49 ps:
the phase meter's result-valid flag into the clock enable of the reader's
quarter latch. Every other comp_clk endpoint has at least +309 ps; the next
paths are the reader's loss flag into the reset pins of the DAC output
registers and the gap monitor's mixer. The next step registers the
result-valid flag once more before the latch, which must then be checked
against the phase sweep, since it moves the latch by a cycle.

## Crossings

On seed 1: 1,463 listed crossings, no unlisted one, no listed miss (the phase
resample routed inside its 4.0 ns budget), 11 nets without a routed delay.

`tools/crossings.py` with `constraints/crossings.tsv` on seed 4: 1,463 listed
crossings, no unlisted one, 11 nets without a routed delay (the PLL's
122.88 MHz output and lock, and comp_clk, used as data by the start-up probe
and the quarter-phase clock), and two listed misses: the phase meter's
resample from comp_clk_90 to comp_clk routed at 4.95 and 4.96 ns against its
4.0 ns budget. The first check of the list on this netlist failed on the
registered busy flag, whose net takes the top-level name `commit_busy`; the
list was corrected.

## Not checked

Seeds 2 and 3 had not finished routing after about 45 minutes when this
record was written. The release rule (committed seed and one other) is
therefore not met: seed 4 meets every clock, the committed seed misses
comp_clk by 49 ps.
