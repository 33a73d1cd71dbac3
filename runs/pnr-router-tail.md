# Router1's tail on seed 4: the constant net into the multipliers' reset pins

Seed 4 of the release 2.0 run spent 9,667 s in Router1. It had 1,339 arcs left after 706 s and needed 8,961 s more. We ran the same
netlist (`make release` on `570087c`), constraints and seed again with `--debug-router`, which logs every arc
that Router1 routes with its net, source, sink and the nodes it visited. The placement was the same to the
last digit (wirelength 332,115 at the last placer iteration, as in the release run), and so was the routing
log up to the tail.

## Which arcs

From iteration 240,000 on, where the release run's batches went from 10 s to hundreds of seconds, Router1
routed 3,743 arcs until we stopped the rerun near iteration 243,500 (about 1,700 s into routing, slower than
the release run for the logging), most of them again and again. One kind took almost all of the search:

| Net and sink pin | Arc routings | Nodes visited | Share |
|---|---|---|---|
| `$PACKER_GND_NET` to `JRST0_MULT18` | 1,039 | 226,773,533 | 98.9% |
| every signal net | 1,981 | 2,055,892 | 0.9% |
| `$PACKER_GND_NET` to the carry chains' `A0` | 368 | 151,570 | 0.1% |
| `$PACKER_VCC_NET` to `JCE0_MULT18` | 26 | 144,844 | 0.1% |
| the other constant pins (multipliers' `SOURCE` and `SIGNED`, slice `M`, PLL, I/O) | 329 | 210,489 | 0.1% |

The 1,039 routings went to the `RST0` pins of 68 multipliers, 668 of them in the row at Y34, 221 at Y58 and
150 at Y10. A typical arc, from the log:

```
Routing arc 578 on net $PACKER_GND_NET (1250 arcs total):
  source ... X15/Y3/F0_SLICE
  sink ..... X97/Y34/JRST0_MULT18
  total number of visited nodes: 185787
    bind pip X78/Y34/3_0_JLSR0->0_0_JRST0_MULT18
    bind pip X81/Y34/0_0_V00B0000->0_0_JLSR0
    bind pip X81/Y34/0_0_V02S0001->0_0_V00B0000
    bind pip X81/Y33/0_-3_V06S0003->0_1_V02S0001
```

Every multiplier ties `RST0` to 0 (`rtl/cfr/registered_multiplier.sv`), and `CE0`, `SOURCEA/B` and
`SIGNEDA/B` to constants, since the DSP block's control muxes offer only the pin or its inverse. nextpnr
feeds every such pin from one GND cell and one VCC cell. A reset pin is reached only through an LSR input
wire of a nearby tile, which a few local wires feed, in rows packed with multipliers whose operands use
the local wires too. In release 2.0's runs the GND cell sat in the top left corner on all four seeds (X15 to X18,
Y2 to Y3), and the VCC cell nearer the middle (X30 to X41, Y48 to Y53): a net that spans the device has
the same wirelength wherever its driver sits, so the placer leaves it where it first lands. Every GND arc
into a reset pin therefore crossed the device from that corner into the packed multiplier rows, and when
other nets had taken the last free wires there, each one searched 218,000 nodes on average and up to 1,813,427 (X110/Y34). The VCC
arcs into the same tiles' `CE0` pins, from a driver near the middle, cost about 5,600 nodes each.

## Fix

`constraints/constant_drivers.py`, a third pre-place script, holds both constant drivers to a region of
seven by five tiles in the middle of the device (X58 to X64, Y44 to Y48), between the multiplier rows at Y34
and Y58 and about half the device's width from either end of a row. We first fixed each driver to one site
(its `BEL` attribute, and then `ctx.bindBel`), and both times nextpnr 0.11 stopped in its global router on the
full design, after placement:

```
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: bel != BelId() (/.in/nextpnr/ecp5/arch.cc:282)
```

Both forms worked on a small design, so the cause lies in how the global router meets a fixed constant driver
in this design, and it was not traced further. A region constraint does not stop it.

| Run (seed 4) | Netlist | Constant drivers | Router1 |
|---|---|---|---|
| release 2.0 | `570087c`, without `&mfs` | free (GND at X15/Y3) | 9,667 s |
| `--debug-router` rerun | the same | the same | the tail above |
| fixed site (`BEL`, `bindBel`) | the same | X60/Y45, X62/Y45 | stopped in the global router |
| region | the same | in X58-64/Y44-48 (GND at X59/Y44) | 604 s |
| no constraint | `bb120e0`, with `&mfs` | free (GND at X24/Y2) | 1,149 s |
| release 2.1, seeds 1 to 4 | `b8d625a`, with `&mfs` | in the region | 607, 518, 564, 585 s |

With the drivers in the region, the same netlist and seed routed in 604 s and met every clock (comp_clk
146.99 MHz, link_clk 142.71 MHz). The new netlist of the synthesis fix (run record *Synthesis: ABC aborts in
&mfs*) routed seed 4 in 1,149 s without the constraint, with its GND cell again near the top left corner, so
the tail does not come with every placement of the driver there. One seed routed each way is not a
statistic. The four seeds of the release 2.1 run (run record *Release 2.1*), with the region, all routed in
under eleven minutes and met every clock.

## Not run

The rerun with `--debug-router` was stopped near iteration 243,500, so the last few hundred arcs of the
release run's tail were not logged. They were of the same kind when it stopped. A LUT of its own beside each
multiplier, driving its constant pins, would remove the long arcs altogether, at 248 LUT4, and was not tried.
