# Composite gain: the combiner and the output rounding in nextpnr

The composite gain (`COMPOSITE_GAIN`, 0 to 2) scales the combiner's sum by `2**g` ahead of its saturation and
divides it out again in the output stage's rounding, with no added register. The first version (commit `5ee8889`)
chose the gain of each sample in the same cycle as the data, from a copy that the commit marker at the stage's
input reloads. We placed and routed it on the four release seeds (`make pnr`, netlist of `5ee8889`), and every
clock was met, but the composite clock's worst paths had moved into the two new stages.

```
comp_clk 132.21 / 128.49 / 128.67 / 131.87 MHz on seeds 1 to 4 (release 2.1: 132.29 / 141.90 / 143.29 / 138.95)
seed 2: front.u_nco_b.out_q -> 19-bit carry chain (2.52 ns) -> six LUT levels through front.gain_kept -> front.x_out
seed 3: output_end.in_reset -> output_end.gain_now -> rounding carry chain -> clip select -> output_end.word_q
```

The select of the gain from the marker sat in series with the data: after the combiner's adder came the marker
mux, the shift by 0, 1 or 2 and the saturation, six LUT levels in all. In the output stage the same select fed the
rounding adder's constant.

## Fix

- Combiner: the gain copy is now two flops (`gain >= 1`, `gain == 2`), loaded one cycle ahead from the commit
  marker one NCO stage before the NCO's outputs (`placement_nco.out_tag_next`). The scaled sum's overflow is the OR
  of the sign against the top bits that the shift drops, which needs no compare. A simulation assertion holds the
  flops equal, on every cycle outside a reset, to the gain that a copy loaded with the marker at the NCO outputs
  holds. With the copy loaded from the late marker instead, `gain_steps` fails on that assertion and on 3 of its
  76,800 DAC words.
- Output stage: the word register takes `y` unrounded together with its sample's gain, and the rounding, the clip
  decision and the saturation move to the path from the word register into the pad, which was a plain copy. The
  number of registers, and so the latency, is unchanged.

Both units alone, out of context at 163 MHz (three seeds each, `--placer static`):

| Unit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| `composite_front` | 191.86 MHz | 193.76 MHz | 183.59 MHz |
| `output_stage` | 182.85 MHz | 173.58 MHz | 177.78 MHz |

The whole image again on the four seeds (`make pnr` on the working tree of the fix):

| Seed | comp_clk before | comp_clk after | link_clk after | ctrl_clk after | Hold after | Router1 after |
|---|---|---|---|---|---|---|
| 1 | 132.21 MHz | 130.21 MHz | 151.01 MHz | 104.58 MHz | +333 ps | 548 s |
| 2 | 128.49 MHz | 129.52 MHz | 149.16 MHz | 99.11 MHz | +281 ps | 561 s |
| 3 | 128.67 MHz | 136.17 MHz | 147.19 MHz | 105.65 MHz | +333 ps | 586 s |
| 4 | 131.87 MHz | 137.34 MHz | 151.61 MHz | 99.71 MHz | +281 ps | 502 s |

The worst composite paths of seeds 1 and 2 are back in pass 2's allocator and the link's phase probe, as in
release 2.1. All 1,777 listed crossings (two more than release 2.1, the gain bits of the committed configuration)
were inside their bounds on every seed. The release run of release 2.2 places the image again from a clean
checkout, and its figures are in its own record.
