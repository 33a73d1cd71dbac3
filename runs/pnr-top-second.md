# Second full place and route, three seeds and a floorplan trial

The RTL was that of commit `33a5342` (capture trigger pipelined, DAC gearing
reset separated). `make synth` and then `make pnr-one` with seeds 1, 2 and 3
side by side (`--placer static`, Router1, no allow-fail option), plus one
run of seed 1 with a band floorplan and one run of seed 4 with router2 on six
threads. The floorplan trial used a pre-place script that constrained each
pass to a horizontal band of the device around one multiplier row (pass 1 and
the composite front Y 44 to 73, pass 2 Y 20 to 49, pass 3 Y 0 to 25).

## Timing

| Run | Placer estimate, comp_clk | Routed comp_clk | link_clk | ctrl_clk | Router time |
|---|---|---|---|---|---|
| seed 1 | 92.37 MHz | 122.88 MHz, reported FAIL at 122.88 | 156.23 MHz | 109.42 MHz | 4,017 s |
| seed 2 | 84.85 MHz | not finished after 4,400 s | | | |
| seed 3 | 90.29 MHz | 129.43 MHz, PASS | 154.99 MHz | 108.80 MHz | 4,471 s |
| seed 1, band floorplan | 86.36 MHz | stopped after 2,350 s of routing, slower than without it | | | |

```
Info: Max frequency for clock                  '$glbnet$link_clk': 156.23 MHz (PASS at 122.88 MHz)
Info: Max frequency for clock '$glbnet$ctrl_clk_in$TRELLIS_IO_IN': 109.42 MHz (PASS at 50.00 MHz)
ERROR: Max frequency for clock                  '$glbnet$comp_clk': 122.88 MHz (FAIL at 122.88 MHz)
```

Seed 3 met every clock, with hold +25 ps over 57,046 endpoints and the
phase-meter resample routed at 3.13 and 3.39 ns, inside its 4.0 ns budget.
`tools/setup_paths.py` on the seed 1 SDF found no endpoint with negative
slack, and the worst (0 ps) ran from the output stage's resume-ignore counter
through its compare and the mute decision into the reset pins of the 32 DAC
output registers. The next paths, about 0.8 ns of slack, were a generator's
multiplier into its band sum and the link reader's anchor logic. Hold on
seed 1 (`tools/hold_check.py`): 57,046 endpoints, worst +42 ps.

Against the first run, the capture path is gone and the placement NCO
multipliers now use the DSP's own registers, so comp_clk went from 97.7 MHz
to the edge of its constraint.

## Resources

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB | 41,042 | 83,640 |
| TRELLIS_FF | 33,234 | 83,640 |
| DP16KD | 134 | 208 |
| MULT18X18D | 124 | 156 |

## Routing time

Router1 needed 67 minutes on seed 1 and 75 minutes on seed 3, which spent
its last 20 minutes on a few hundred overused arcs, and seed 2 had not
finished after 77 minutes. The multiplier rows at Y 34 and 58 are
full (52 of 52), and the capture's 96 EBRs fill most of the EBR rows, so the
congestion sits along those rows. The band floorplan (one band around each
multiplier row per pass) packed the passes tighter and made routing slower,
so it is not part of the flow. Router2 on six threads was still in its first iterations
when this record was written.

## Fixes that followed

- The resume-ignore compare of the output stage is now a register beside its
  counter, so the mute decision is one gate from registers (commit
  `524e30d`; the mute and MUTE_INDEX are unchanged cycle for cycle).
- The crossing list found two single-bit synchronizers fed through logic, the
  commit busy flag and the link lock flag; both are now registered first.

## Not checked

Seed 2 did not finish. Clock closure on the committed seed (1) is at zero
slack, and seed 3 met it, all on the RTL before the output-stage fix. The
crossing list was checked against the seed 1 and seed 3 netlists, before the
two flag registers were added.
