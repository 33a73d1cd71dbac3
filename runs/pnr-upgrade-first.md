# First place and route of the upgrade: multiplier rows, fixed toggles, the loss flag and the class input

Five runs of `make pnr` on the four-carrier upgrade, each from a clean clone with four seeds side by side,
`--placer static` and Router1, while model runs and testbenches shared the machine. The device pack of the
upgrade is 45,831 LUT4, 38,832 flip-flops, 134 EBRs and 124 multipliers (4,052 LUT4 and 4,716 flip-flops over
release 1.0). The logs of runs A to D were on a build machine that has since been replaced, so their figures
below are those noted from the summaries and reports while the runs were read. Run E's lines are quoted from its
logs.

## Run A, commit `5921e71`: no constraint on the multipliers

| Seed | Placer estimate | comp_clk | Hold | Router1 |
|---|---|---|---|---|
| 1 | 98.46 MHz | stopped after 5,185 s of routing, 45,290 arcs left | | |
| 2 | 72.42 MHz | 118.64 MHz, **FAIL** | +281 ps | 4,006 s |
| 3 | 87.49 MHz | stopped after about 5,000 s, 196 arcs left | | |
| 4 | 84.98 MHz | 124.81 MHz | +281 ps | 4,712 s |

Router1 was as slow as in release 1.0. To find where the last arcs go, release 1.0's seed 2 was routed again
with `--debug-router` (6,184 s). The arcs still being ripped up in the last thousand iterations were the A and B
inputs of multipliers in the full row at Y58, and the held operand registers of the generators reached them over
11 to 38 tiles. The placer had put 22 multipliers in row Y10, 50 in Y34 and 52 in Y58, and five of the nine
generators had their multipliers in two or three rows, so each of those generators' operand nets crossed the
device.

Fix: `constraints/dsp_rows.py` (commit `6f50e29`) holds each multiplier to a row by the pass that owns it: pass 1
and pass 2's seven multipliers outside its generators in Y10 (44), pass 2's generators and the composite front in
Y34 (43), pass 3 in Y58 (37).

## Run B, commit `6f50e29`: one row per pass

| Seed | comp_clk | Hold | Crossings | Router1 |
|---|---|---|---|---|
| 1 | 134.16 MHz | +52 ps | `link_clocks.probe.toggle_seen` 1.445 ns against its 1.2 ns bound, **FAIL** | 560 s |
| 2 | 138.56 MHz | +332 ps | within bounds | 575 s |
| 3 | 133.14 MHz | **-111 ps** | within bounds | 580 s |
| 4 | 140.37 MHz | +210 ps | within bounds | 856 s |

Router1 went from over an hour to under 15 minutes on every seed, and comp_clk gained 10 to 20 MHz. Two
faults were left. On seed 1 the link probe's toggle was placed away from its sampler, and on seed 3 the link
clock monitor's divider, clocked by the forwarded clock pin, was split over two tiles and missed hold by 111 ps.
The worst setup path of seed 1 ran from the excess unit into the class decision's squarer (+684 ps).

Fix: commit `17fa37a` gives the probes' `div_toggle` and `toggle_seen` and the link monitor's divider (X4/Y92)
fixed sites beside their pins.

## Run C, commit `17fa37a`: every seed aborted

Each seed stopped in the placer's refinement on an assertion (`slot == nullptr`, arch.h line 585). A fixed flop
whose D input comes from a LUT packed in the same slice was placed without its LUT, and the placer could not put
the LUT beside it. Fix: commit `ffa8eab` makes `fixed_cells.py` fix the LUT that feeds a fixed flop's DI in the
same slice position (K0 with FF0, K1 with FF1).

## Run D, commit `ffa8eab`

| Seed | comp_clk | Hold | Crossings | Router1 |
|---|---|---|---|---|
| 1 | 109.65 MHz, **FAIL** | +281 ps | 1,970 within bounds | 320 s |
| 2 | 137.95 MHz | +333 ps | 1,970 within bounds | 945 s |
| 3 | 135.35 MHz | +281 ps | 1,970 within bounds | 337 s |
| 4 | 136.69 MHz | +281 ps | 1,970 within bounds | 564 s |

No seed logged an `ERROR` line or set a tile two ways. Three of four seeds met every clock, but the committed
seed 1 did not: 33 endpoints failed by up to 982 ps, all on one path from the output stage's loss flag
(`output_end.loss`) through the mute LUT into the synchronous reset (LSR) of the 32 DAC word registers and the
muted flag. The loss flag is itself the register stage added in release 1.0 for the reader's distant loss
output. On the other three seeds the same path had room, so it is a matter of where the placer put the flag,
and the path gave the placer no good place: a flop, a LUT and a net of 33 LSR inputs in one cycle.

Fix (commits `fff2ddd` and the next): the output stage decides each sample's mute one cycle ahead, from the
inputs of its loss stage, and holds it in a register of its own, so each output register's reset comes straight
from a flop. `fff2ddd` held it in three registers, one for the control outputs and one each for the I and Q
registers, but synthesis merged them into one flop, so the RTL now has one. The decision is the same on every
cycle, which an assertion in every simulation and a one-cycle-deep proof (`formal/output_mute.sby`) show; the
proof fails on two planted faults (the ignore flag one cycle late, and the loss term left out).

## Run E, commit `fff2ddd`: the mute decided ahead

| Seed | comp_clk | link_clk | ctrl_clk | Hold | Crossings | Router1 |
|---|---|---|---|---|---|---|
| 1 (committed) | 135.81 MHz | 139.06 MHz | 94.23 MHz | +333 ps | 1,775 within bounds | 931 s |
| 2 | 123.96 MHz | 149.61 MHz | 89.23 MHz | +281 ps | 1,775 within bounds | 467 s |
| 3 | 136.07 MHz | 145.58 MHz | 98.15 MHz | +281 ps | 1,775 within bounds | 425 s |
| 4 | 127.81 MHz | 159.52 MHz | 102.10 MHz | +317 ps | 1,775 within bounds | 557 s |

```
pnr: committed seed met, 3 of 3 other seeds met
```

Every seed met every clock and hold, with no `ERROR` line and no tile set two ways. The worst comp_clk path of
each seed (`tools/setup_paths.py` and `tools/hold_check.py` on the routed SDF):

```
seed 1: setup   775 ps  g_pass[2].pass.preempt_for_grant_..._TRELLIS_FF_Q/Q -> g_pass[2].pass.preempt_for_grant_..._TRELLIS_FF_Q/DI
seed 2: setup    71 ps  g_pass[1].pass.u_cordic.excess_TRELLIS_FF_Q_7/Q -> g_pass[1].pass.u_class.u_square.level_1_TRELLIS_FF_Q_65/DI
seed 3: setup   789 ps  link.u_reader.anchored_..._LUT4_C -> link.u_reader.stage1_TRELLIS_FF_Q_6/DI
seed 4: setup   314 ps  link.u_reader.anchored_..._LUT4_C -> link.u_reader.stage1_TRELLIS_FF_Q_9/DI
seed 1: hold    333 ps  link.u_phase.held_90_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
seed 2: hold    281 ps  link.u_phase.held_90_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
seed 3: hold    281 ps  link.u_phase.held_90_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
seed 4: hold    317 ps  monitor.u_corrected.view.0.0/ADB11  ($gbuf$ctrl_clk_in$TRELLIS_IO_IN/CLKO)
```

The DAC registers' reset now comes from the mute register with 5.3, 3.2, 6.1 and 5.4 ns to spare. Synthesis
had merged the three mute registers into one flop (`output_end.mute_dac_q`), which drove all 33 resets, so the RTL
was reduced to one register afterwards.

Seed 2 met by 71 ps only, on pass 2's excess into the class decision's squarer:

```
Info:   clk-to-q  0.40  0.40 Source g_pass[1].pass.u_cordic.excess_TRELLIS_FF_Q_7.Q
Info:    routing  6.59  6.99 Net g_pass[1].pass.excess[8] (110,14) -> (21,71)
Info:                          Sink g_pass[1].pass.u_class.u_square.g_pair[1].g_cells.g_cell[0].u_cell$CCU2_COMB1.A
```

The CORDIC sits by pass 2's seven multipliers in row Y10, while the class decision's carry chains went to the other
side of the device; the same path was the worst of seed 1 in run B. Fix: the excess reaches the class decision
through two registers of its own. The class is decided at age 30 and registered at age 31, six cycles before its
first use, and the share copy moves with it, so no grant's class changes (23 of 23 unit cases with the class pulse
age moved from 30 to 32, and the full suite).

## Flash image from run D

The flash commands of `make flash` were run by hand on seed 2's configuration of run D and release 1.0 built by
`make fallback` from commit `23e3a06` (133.74 MHz, hold +308 ps, Router1 1,601 s, the release run's figures).
`tools/flash_image.py check` passed on the assembled image: the upgrade at 0x000000 with USERCODE 0x00020000,
release 1.0 at 0x800000 with USERCODE 0x00010000, each taking 2,238,589 bytes of its slot and equal to its own packed file as ecpmulti writes it, IDCODE
0x41113043, and the jump page at 0xFFFF00 pointing to 0x800000. `make flash` itself was not run end to end on
this run.
