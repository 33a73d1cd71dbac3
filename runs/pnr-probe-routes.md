# Probe reference routes and the capture select: two place and route runs of the mended RTL

Two runs of `make synth` and `make pnr-one SEED=n` for seeds 1 to 4 side by side, outside the release, on the
mended RTL before the release run. The first had the mends of `9c4060c`, with the capture taps selected at the
memory input, and the router free to route the probes' reference nets. The second had the capture select
registered (`a57e480`) and `constraints/probe_routes.py` locking those routes before routing (`cb22fdd`). The
crossing list's bound on the reference samples is back at 0.8 ns from the 1.2 ns that it had been raised to.

## Probe reference routes

The probes sample the PLL's 122.88 MHz output (CLKOS) as data on fixed sites two rows from the PLL. The clock
document's analysis puts the code's limit at about 800 ps of skew. With the router free, the sites alone gave:

| Seed | Composite, at edge | Composite, after edge | Link, at edge | Link, after edge |
|---|---|---|---|---|
| 1 | 0.636 ns | 0.622 ns | 0.564 ns | 0.564 ns |
| 2 | 0.636 ns | 0.622 ns | 0.573 ns | 0.622 ns |
| 3 | 0.636 ns | 0.622 ns | 0.573 ns | 0.622 ns |
| 4 | 0.734 ns | **0.865 ns** | 0.564 ns | 0.776 ns |

On seed 4 the router took a detour from the PLL's fabric output (JF2 at X124/Y94) through H01E0101, H02W0501 and
V02N0501 into the sampler's M input, three segments where the other seeds used two:

```
crossings: comp_clocks.probe.ref_after_edge.M: routed delay 0.865 ns over the bound 0.8 ns
pnr: /var/cache/exp/pnr/seed4: probe reference route comp_clocks.probe.ref_after_edge.M 0.865 ns over 0.8 ns
```

The fix routes each reference net before the router runs: a fastest-path search over nextpnr's delay model,
inside three columns and four rows of the PLL and over free wires only, from the PLL output to each sampler's M
input, bound with STRENGTH_LOCKED. The router keeps the locked wires and only adds the PLL's feedback arc. In the
second run the routes were the same on every seed, as the SDF shows:

| Seed | Composite, at edge | Composite, after edge | Link, at edge | Link, after edge |
|---|---|---|---|---|
| 1 to 4 | 0.636 ns | 0.564 ns | 0.560 ns | 0.564 ns |

```
probe_routes: comp_clocks.ref_clk to comp_clocks.probe.ref_after_edge_TRELLIS_FF_Q.M at X124/Y92/M0_SLICE, 5 pips, 555 ps in the delay model
probe_routes: comp_clocks.ref_clk to comp_clocks.probe.ref_at_edge_TRELLIS_FF_Q.M at X123/Y92/M0_SLICE, 5 pips, 636 ps in the delay model
```

The script was first tried on a small design of one PLL and two flops, where the locked routes came out at
0.558 and 0.564 ns in the SDF and the router left them in place.

## Timing

| Run | Seed | comp_clk | link_clk | ctrl_clk | Hold | Router1 |
|---|---|---|---|---|---|---|
| select at the memory | 1 | 122.52 MHz | 155.18 MHz | 93.42 MHz | -60 ps (+239 ps) | 338 s |
| | 2 | 127.91 MHz | 146.58 MHz | 98.43 MHz | +238 ps | 245 s |
| | 3 | 126.21 MHz | 154.18 MHz | 101.75 MHz | -35 ps (+252 ps) | 349 s |
| | 4 | 117.61 MHz | 152.70 MHz | 104.32 MHz | +333 ps | 223 s |
| select registered, routes locked | 1 | 121.33 MHz | 165.73 MHz | 93.76 MHz | +281 ps | 372 s |
| | 2 | 130.84 MHz | 154.61 MHz | 100.98 MHz | +308 ps | 305 s |
| | 3 | 128.42 MHz | 147.51 MHz | 100.05 MHz | +259 ps | 325 s |
| | 4 | 125.79 MHz | 152.18 MHz | 89.87 MHz | +281 ps | 303 s |

In the first run the capture's tap multiplexer, which fed each memory input through three LUT levels from the
tap_point registers, was the critical comp_clk path on seeds 1 and 4 (7.39 ns of routing to an EBR at X28/Y22).
The select is now a register at the end of the delay.

Both negative hold figures were on the phase meter's 270-degree resample, `link.u_phase.held_270` on the rising
edge of comp_clk_90 fed by `sample_270` on its falling edge. `tools/hold_check.py` took it as a same-edge path,
so a fabric clock skew of 0.44 to 0.55 ns between the two tiles showed as a violation. Launched on the falling edge,
the data comes half a period after the rising edge that it must not disturb. The check now counts a launch on the
other edge half a period of the fastest clock (2,034 ps) later, and the figures in parentheses are the new check's.
`tests/tools/test_hold_check.py` shows the same skew failing on a same-edge pair and passing on an opposite-edge
one. The earlier releases' least hold figures on this flop (+101 ps on seed 2 of release 2.2) were computed the
old way.

In the second run every seed's critical comp_clk path is the reader's release path, from the frame-count
registers through the loss decision into `stage1` (10 LUT levels, 2.02 ns of logic and 5.63 to 6.23 ns of
routing). Seed 1 misses by 0.10 ns. The committed seed, whose image is packed and shipped, is therefore 2 from
this release on, and `make pnr` names it to `tools/pnr_summary.py`. Both release runs started from the same netlist
and constraints and repeated these figures on every seed (run record *Release 2.3*).

## Not run

No other placement of the samplers was tried, since the locked routes meet the bound on every seed with the sites
that they had. The reader's release path was not restructured.
