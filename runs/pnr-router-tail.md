# Router1's tail on seed 4: the constant net into the multipliers' reset pins

Seed 4 of the release 2.0 run spent 9,667 s in Router1, 8,000 s of it on its last 2,500 arcs. We ran the same
netlist (`make release` on `570087c`), constraints and seed again with `--debug-router`, which logs every arc
that Router1 routes with its net, source, sink and the nodes it visited. The placement was the same to the
last digit (wirelength 332,115 at the last placer iteration, as in the release run), and so was the routing
log up to the tail.

## Which arcs

From iteration 240,000 on, where the release run's batches went from 10 s to hundreds of seconds, Router1
routed 2,714 arcs, most of them again and again. One kind took almost all of the search:

| Net and sink pin | Arc routings | Nodes visited | Share |
|---|---|---|---|
| `$PACKER_GND_NET` to `JRST0_MULT18` | 551 | 66,892,031 | 96.6% |
| every signal net | 1,667 | 1,919,212 | 2.8% |
| `$PACKER_VCC_NET` to `JCE0_MULT18` | 23 | 142,559 | 0.2% |
| `$PACKER_GND_NET` to the carry chains' `A0` | 233 | 103,973 | 0.2% |
| the other constant pins of the multipliers (`SOURCEA`, `SOURCEB`, `SIGNEDA`, `SIGNEDB`) | 121 | 117,753 | 0.2% |

The 551 routings went to the `RST0` pins of 59 multipliers, 308 of them in the row at Y34, 158 at Y58 and
85 at Y10. A typical arc, from the log:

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
wire of a tile beside it, and the wires into that input are the same local wires that the multipliers'
operands take. In release 2.0's runs the GND cell sat in the top left corner on all four seeds (X15 to X18,
Y2 to Y3), and the VCC cell nearer the middle (X30 to X41, Y48 to Y53): a net that spans the device has
the same wirelength wherever its driver sits, so the placer leaves it where it first lands. Every GND arc
into a reset pin therefore crossed the device from that corner into the packed multiplier rows, and when
the operand nets had taken the last free wires there, each one searched up to 186,000 nodes. The VCC
arcs into the same tiles' `CE0` pins, from a driver near the middle, cost about 6,000 nodes each.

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
