# Sixth full place and route: the three register stages, and a clock inversion set twice

The RTL was that of commit `1c7cfd7`: the threshold square through a fabric register, the gap monitor's input
registered, and the output stage's loss stage. `make pnr` ran the four seeds side by side from a clean clone with
`--placer static` and Router1, while the full testbench suite and CI ran on the same machine.

## Timing

| Seed | comp_clk | link_clk | ctrl_clk | Hold, worst | Crossings | Router1 |
|---|---|---|---|---|---|---|
| 1 | stopped after 2,570 s of routing, 33,452 arcs left | | | | | |
| 2 | 116.25 MHz, **FAIL** | 146.39 MHz | 101.42 MHz | +336 ps | 1,495 within bounds | 2,828 s |
| 3 | stopped after 2,480 s of routing, 19,021 arcs left | | | | | |
| 4 | 103.65 MHz, **FAIL** | 143.29 MHz | 106.18 MHz | +292 ps | 1,495 within bounds | 1,835 s |

Seeds 1 and 3 were stopped once the next netlist was ready. The three paths that failed the release candidate now
have room on both routed seeds:

| Path | Seed 2 | Seed 4 | Release candidate, seed 1 |
|---|---|---|---|
| threshold square into the peak test's compare | +3,709 ps | more than +5 ns | -244 ps |
| pass 3 output into the gap monitor | +1,775 ps | +2,054 ps | -127 ps |
| loss flag into the DAC registers' reset | +1,332 ps | +1,409 ps | +35 ps |
| reader's loss flag into the loss stage | +6,107 ps | +6,356 ps | |

A new path fails both seeds, from pass 3's output through a 19-bit carry chain into the output stage's word
registers:

```
   -1510 ps    9648 ps  g_pass[2].pass.y_out_TRELLIS_FF_Q_24/Q -> output_end.word_clipped_TRELLIS_FF_Q/DI
   -1471 ps    9322 ps  g_pass[2].pass.y_out_TRELLIS_FF_Q_24/Q -> output_end.word_i_TRELLIS_FF_Q_13/LSR
setup_paths: 51972 endpoints on $gbuf$comp_clk/CLKO, 17 failing at 8.138 ns
Info:    routing  3.19  3.59 Net capture_points[54] (76,38) -> (38,17)
Info:    routing  2.95  7.18 Net monitor.u_corrected.stage_x_..._CCU2C_COUT_S1[0] (38,17) -> (76,33)
```

The chain carries the name of the corrected-signal histogram: synthesis had merged the output stage's rounding
adder with the histogram's first stage, which takes the same pass 3 output, and the placer put the shared chain
at (38,17), between the histogram and the output stage. Once the gap monitor had its own input register, this
sharing became the worst path. Commit `4e5a549` gives every monitor its own input register, and `23e3a06`
takes the output stage's clip decision from y itself (y >= 65535 or y <= -65538), so the saturation no longer
waits for the rounding chain.

## A clock inversion set twice

Every seed logged this line after placement and carried on:

```
ERROR: post-placement validity check failed for Bel 'X120/Y47/SLICEA.K0' (no cell)
```

The same line is in every log of the release run on `e07752b`. The fixed sites put the phase meter's 180 degree
sampler (falling comp_clk) in the tile at X120/Y47 with rising-edge flops, and its 270 degree sampler (falling
comp_clk_90) in the tile at X121/Y47 with the rising-edge ones of that clock. nextpnr does not check fixed cells
against their tile, and the routed configuration then sets the tile's clock inversion twice:

```
tile_config: R47C120:PLC2 sets CLK0.CLKMUX to CLK and INV
tile_config: R47C121:PLC2 sets CLK0.CLKMUX to CLK and INV
```

ecppack packs this, and the tile takes one of the values, so on the device both samplers would have run on the
rising edge and the phase meter would read the wrong quarter. The simulations, the SDF-based crossing check and
the timing report all read the netlist's edges and could not see it. `tools/tile_config.py` reports these two
tiles on the configurations of this run and of the release run on `e07752b`. Commit `4e5a549` gives every clock
and edge of the fixed flops a tile of its own, and `make pnr` now fails a seed on any `ERROR` line in nextpnr's
log and on any tile that gives one setting two values.

## Router

Router1 finished seeds 2 and 4 in 47 and 31 minutes. Its last few hundred arcs are the slowest: on seed 2 the
last 482 arcs took 513 s (283 and 229 s for the last two batches, against 5 to 45 s for every batch of a thousand
iterations before them), the same pattern as seeds 1 and 2 of the release run on `e07752b`.

```
Info:     276000 |    70500     192734 |  353   582 |       482|      45.67    2315.46|
Info:     277000 |    71000     193224 |  500   490 |       319|     283.32    2598.78|
Info:     277856 |    71337     193702 |  337   478 |         0|     229.48    2828.26|
```

## Not checked

No bitstream was packed from this run.
