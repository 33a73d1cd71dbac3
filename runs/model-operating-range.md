# Model run: operating range

Release 2.1's figures were all taken at one point per plan, both bands at -11.0 dBFS with every carrier on. The
model now runs the specification's 56 corners of the operating range at twenty seeds each, every corner with the
registers that the host writes for it: the derived thresholds, the composite gain and the formula's shares and
weights. This record gives the trace that decided the host's changes, the constants of its gap and outer
prediction, the band coherence factor, the final corner figures and the order study.

Every run is 2,457,600 composite samples per seed. The trace and the constants ran seeds 1 to 5 with
`tools/range_trace.py` on the working tree over commit `5ee8889`, the coherence runs on the tree over `91228b3`, and
the final corner run is `make model-run MODEL_JOBS=10` on commit `5f4bc1a` (1,120 runs in 1,884 s, 31.5 min),
whose misses the Makefile lists per corner from `a7b71e7` on.

## Trace of 4c20 with B1 off

The one run of release 2.1 away from the reference missed PAPR, the DAC-word gap and the shares. We ran the point
with each threshold setting and each class setting on the same seeds. "Held" is the plan's 57750, 57800 and 57850,
"derived" the host's 52718, 52764 and 52810. "Formula" is release 2.1's minimax, which took B1 as absent and wrote
`w_0 = 60416`, `w_1 = 4352` and `PASSn_SHARE1` 65529, and "zero" is the reference's setting.

| Thresholds, setting | PAPR | Gap, pass 3 | Gap, DAC | Outer, DAC | Worst share error | Saturated words |
|---|---|---|---|---|---|---|
| held, formula | **7.740 to 7.778 dB** | +0.158 to +0.183 dB | **up to +2.690 dB** | **+1.113 dB** | **32.5%** | 8 |
| held, `s_1 = 0` | **7.719 to 7.723 dB** | +0.042 to +0.045 dB | -0.049 dB | +0.006 dB | 2.8% | 0 |
| derived, formula | **7.474 to 7.506 dB** | **+0.93 to +1.73 dB** | **up to +5.71 dB** | **+3.077 dB** | **31.3%** | 12 |
| derived, `s_1 = 0` | 6.978 to 6.984 dB | +0.116 to +0.171 dB | -0.050 dB | +0.020 dB | 2.6% | 0 |

The held thresholds explain 0.74 of the 0.76 dB of PAPR, and the class 1 share the DAC-word gap and the shares. Once
the thresholds follow the power, the class 1 share also adds 0.5 dB of PAPR: a class 1 pulse whose band B copy sits
on the free slot lowers the peak at its instant without taking the carriers' part of it, and pass 3 then grants
3,723 pulses per seed against 1,224. The gap constraint alone did not fix the point. It allowed `s_1 = 0.17` at the
+0.30 dB limit, which still gave 7.013 dB and +0.436 dB at the pass 3 output, so the host now also charges a
switched-off carrier's slot while its band carries the other carrier (*Interface*, Host formula over the range).

## Gap and outer prediction

`tools/range_trace.py` splits the pass 3 output into the sum of the pulses, rebuilt from each pass's grants, and the
passes' roundings, and measures each and the uncorrected composite in the gap and beyond the outer channel edges, at
each plan's reference, at -21/-21 dBFS (`g = 1`) and with band A alone. The uncorrected power fits
`4**g (u (P_A + P_B) + n F)` to within 0.5% with one band alone, which the fit did not use, and the roundings cost
the same in LSB at `g = 1` as at `g = 0` (0.071 against 0.072 LSB^2 in the 4c20 gap). The correction measure per unit
of power did not carry from two bands to one: a band alone has 4,863 pass 1 candidates per seed against 11,342, so
the host interpolates by the band balance. The constants are in *Interface*, Host formula over the range. The
prediction came within 0.01 dB of the mean at the references, at -21/-21 dBFS and with one band alone, and fell
short by up to 0.06 dB with unequal levels and 0.09 dB with a wide carrier off. With a limit of +0.30 dB no corner is
outside the prediction, and neither reference point moves.

## Band coherence

With the bands 10 dB apart, the quieter band's carriers took 13 to 19% less correction than predicted at every plan.
A factor `1 + kappa (2 r_b - 1)` did not hold (kappa 0.107 to 0.151 at 10 dB and 0.07 to 0.10 at 5 dB), and the band
ratio follows a power of the power ratio, `c_b = (P_b / sqrt(P_A P_B)) ** 0.089`, the exponent the mean of the eight
corners at 10 dB (0.078 to 0.108 per plan). Points 5 dB apart (30@-11/-16, 20@-16/-21, 4c30@-16/-21, 4c20@-11/-16),
not used in the fit, came within 3.9%. On seeds 1 to 5:

| Point | Share error before | After | Worst EVM before | After |
|---|---|---|---|---|
| 30@-11/-21 | -18.9% (B0) | -5.0% | 4.217% | 4.148% |
| 20@-11/-21 | -13.7% (B0) | +2.8% | 4.374% | 4.347% |
| 4c30@-11/-21 | -16.7% (B0) | +4.9% (B1) | 8.421% (A1) | 8.322% (B1) |
| 4c20@-11/-21 | -16.2% (B0) | +1.3% | 3.120% | 3.065% |

At 4c30 the factor shares the excess between the bands, but every carrier then sits 1 to 4% over its allowance, so
the total correction is too large there.

## Twenty seeds at every corner

Worst of seeds 1 to 20 (bold: missed). The EVM column gives the carrier nearest its allowance, the share column the
carrier furthest from its prediction (tolerance 10%). "DAC, no DC" is the DAC-word gap without the bins within 30
kHz of DC, which has no target (see below).

| Corner | g | PAPR (dB) | Worst EVM (allowance) | Gap, pass 3 | Gap, DAC | DAC, no DC | Outer, pass 3 | Outer, DAC | Share |
|---|---|---|---|---|---|---|---|---|---|
| 30, eight corners | 0 to 2 | 6.968 to 6.986 | **3.91 to 4.21% (3.5%)** | +0.036 to +0.104 | -0.658 to -0.056 | up to +0.606 | up to +0.073 | up to +0.170 | |
| 20, eight corners | 0 to 2 | 6.972 to 6.996 | **4.06 to 4.42% (3.5%)** | +0.051 to +0.145 | -0.929 to -0.063 | up to +0.755 | up to +0.023 | up to +0.052 | |
| 4c30@-11/-11 | 0 | 6.994 | B1 7.82% (8%) | +0.124 | +0.031 | +0.112 | +0.007 | +0.008 | 3.1% |
| 4c30@-21/-21 | 1 | 6.994 | B1 7.81% | +0.136 | -0.490 | +0.306 | +0.011 | +0.025 | 3.5% |
| 4c30@-11/-21 | 0 | **7.009** | **B1 8.32%** | +0.157 | +0.007 | +0.138 | +0.009 | +0.009 | 5.0% |
| 4c30@-21/-11 | 0 | **7.009** | **A1 8.38%** | +0.183 | +0.035 | +0.165 | +0.013 | +0.013 | 5.3% |
| 4c30, A alone at -11 / -21 | 0 / 2 | 6.995 / 6.996 | **A1 8.10% / 8.10%** | +0.133 / +0.084 | +0.020 / -0.563 | +0.121 / +0.539 | +0.008 | +0.009 / +0.027 | 2.6% |
| 4c30, B alone at -11 / -21 | 0 / 2 | 6.997 | **B1 8.17% / 8.20%** | +0.130 / +0.084 | +0.020 / -0.559 | +0.119 / +0.531 | +0.008 | +0.009 / +0.027 | 3.1% |
| 4c30, A0 off / B0 off | 0 | **7.011 / 7.011** | 6.67% / 6.62% | +0.165 / +0.184 | +0.007 / +0.023 | +0.161 | +0.007 | +0.006 | 8.8% |
| 4c30, A1 off / B1 off | 0 | 6.980 / 6.980 | 7.13% / 7.05% | +0.117 / +0.120 | +0.023 | +0.108 | +0.015 | +0.014 | 3.4% |
| 4c30, carrier 1 at +3 dB (four corners) | 0, 1 | **7.004 to 7.005** | **8.11 to 8.14%** | +0.157 to +0.186 | -0.499 to +0.108 | up to +0.344 | up to +0.012 | up to +0.021 | 4.8% |
| 4c30, carrier 1 at -3 dB (four corners) | 0, 1 | 6.989 | 7.67 to 7.70% | +0.109 to +0.139 | -0.481 to +0.042 | up to +0.303 | up to +0.018 | up to +0.032 | 2.3% |
| 4c20@-11/-11 | 0 | 6.989 | B1 3.05% (3.5%) | +0.242 | +0.455 | +0.688 | +0.025 | +0.113 | 1.5% |
| 4c20@-21/-21 | 1 | 6.990 | A1 3.06% | +0.214 | -0.901 | +0.464 | +0.031 | +0.053 | 1.5% |
| 4c20@-11/-21, -21/-11 | 0 | 6.988 | 3.07% | +0.228 / +0.389 | -0.088 / +0.046 | +0.340 | +0.026 | +0.027 | 3.2% |
| 4c20, a band alone (four corners) | 0, 2 | 6.961 | 2.68% | +0.051 to +0.115 | -0.735 to -0.079 | up to +0.755 | +0.014 | up to +0.041 | 2.3% |
| 4c20, A0 off / B0 off | 0 | **7.027 / 7.029** | 2.71% | +0.382 / +0.491 | -0.028 / +0.070 | +0.429 | +0.033 | +0.033 | 3.3% |
| 4c20, A1 off / B1 off | 0 | 6.992 / 6.994 | 2.77% | +0.218 / +0.450 | -0.008 / +0.209 | +0.418 | +0.087 | +0.086 | 2.7% |
| 4c20@-11/-11, A+3dB | 0 | 6.998 | 3.34% | **+0.886** | **+0.567** | +0.839 | +0.080 | +0.079 | 6.5% |
| 4c20@-11/-11, A-3dB / B-3dB | 0 | 6.987 | 3.41% | +0.271 / +0.256 | **+0.910 / +1.134** | +1.382 | +0.024 | +0.323 | 4.7% |
| 4c20@-11/-11, B+3dB | 0 | 6.996 | 3.35% | +0.425 | +0.149 | +0.387 | +0.040 | +0.059 | 6.4% |
| 4c20@-21/-21, A+3dB | 1 | 6.998 | 3.35% | **+0.608** | -0.703 | +0.815 | +0.083 | +0.104 | 6.3% |
| 4c20@-21/-21, other three ratios | 1 | 6.987 to 6.996 | 3.43% | +0.218 to +0.239 | -0.951 to -0.834 | up to +0.491 | +0.030 | +0.052 | 6.8% |

Every corner of plans 30 and 20 meets every target but their EVM, which is release 1.0's listed miss. Of the 40
four-carrier corners, 22 meet every target, and every corner at -21/-21 dBFS stays within +0.03 dB of its -11 dBFS
counterpart at the pass 3 output, so the composite gain does what P1 asked. The 18 others miss as follows, and
every miss is listed per corner in `make model-run`.

- PAPR 7.004 to 7.029 dB at 4c30 with the bands 10 dB apart, with a wide carrier off and with carrier 1 raised by
  3 dB, and at 4c20 with a wide carrier off. The thresholds follow the RMS exactly, and the reference plans keep
  only 0.006 and 0.011 dB of PAPR margin, so a corner whose peaks regrow a little more than the reference's goes
  over. Three changes moved these corners towards the target (derived thresholds, from 7.74 to 7.78 dB with B1 off
  to 6.98; the charged slot, from 7.17 to 7.53 dB with one carrier off to at most 7.03; the coherence factor, which
  left 4c30 at bands 10 dB apart at 7.009), and none closed them. Lower thresholds at these corners were not tried:
  at 4c30 they would raise an EVM that is already over.
- EVM of 4c30's carriers at bands 10 dB apart (up to 8.38% of 8%), with one band alone (8.10 to 8.20%) and with
  carrier 1 raised by 3 dB (8.11 to 8.14%). Plan 4c30 sits at 0.965 and 0.978 of its allowances at the reference,
  and each of these corners needs more correction per unit of power than the reference. A band-alone table was
  sized against the design script's budget and not built: cutting the 4.3% of energy that 8.17% needs would take
  the band table's gap share from -70 to about -53 dB.
- Gap at 4c20's ratio corners on single seeds: seed 11 with A1 raised by 3 dB (+0.886 dB at the pass 3 output,
  +0.567 dB at the DAC words; +0.608 dB at -21 dBFS), whose second-worst seed is +0.447 dB, and one saturated DAC
  word each on seed 16 with A1 lowered (+0.910 dB) and seed 18 with B1 lowered (+1.134 dB), the mechanism of the
  reference's seed 15. These were found in this run and not traced.

## Between the corners

The host's prediction is highest just above a step of the gain, where the composite is almost 6 dB under the
reference at `g = 0` and the passes' rounding weighs most, and plan 4c20 with both bands between -17.5 and -16.5
dBFS predicts +0.30 to +0.33 dB, outside its prediction (a strict expected failure in
`tests/model/test_host_range.py`). We ran that point and 4c30's on twenty seeds on the tree of `a7b71e7`
(`python3 tools/range_trace.py 4c20@17/17 4c30@17/17 --thresholds derived --share host --seeds 1 ... 20 --jobs 4`):

| Point | g | PAPR | Worst EVM | Gap, pass 3 | Gap, DAC | Outer, DAC | Worst share |
|---|---|---|---|---|---|---|---|
| 4c20@-17/-17 | 0 | 6.989 dB | 3.057% (3.5%) | +0.287 to +0.381 dB | -0.268 dB | +0.040 dB | 1.5% |
| 4c30@-17/-17 | 0 | 6.994 dB | 7.818% (8%) | +0.203 to +0.217 dB | -0.083 dB | +0.015 dB | 3.3% |

Both meet every target, and the 4c20 seed mean (+0.31 dB) is close to the prediction.

## DAC-word gap at a gain above zero

At every corner with `g` of 1 or 2 the DAC-word gap reads -0.47 to -0.95 dB, lower than any pass 3 figure. The
output stage rounds half up, `(y + 2**g) >> (1 + g)`. The pass 1 input is a multiple of `2**g`, so its rounding
error is 0 or +1/2 DAC LSB, with a mean of 1/4 and a variance of 1/16 LSB^2, while the pass 3 output uses every low
bit, with a mean of 1/8 (1/16 at `g = 2`) and a variance of 5/64 (21/256), 1.0 dB (1.2 dB) more noise. At `g = 0`
both are integers of the same grid and have the same statistics. The gap holds DC, so the reference's larger DC
offset lowers the figure. Without the bins within 30 kHz of DC the figure is +0.29 to +0.49 dB at `g = 1` and +0.53
to +0.76 dB at `g = 2`, above 0.5 dB at every band-alone corner at -21 dBFS, and +0.688 dB at the 4c20 reference
(seed 15, one saturated word). The target keeps the specification's definition, DC included, and the figure
without DC is printed beside it and listed as a weakness.

## Order of a change and its commit

`tools/order_study.py` runs plan 4c20 with two epochs and a stimulus that changes at a band sample, and gives every
figure over the samples between the two events. The first run had the events 500 us apart on seeds 1 to 3 (working
tree over `5ee8889`), with release 2.1's setting for B1 off, which sent class 1 pulses into the free slot.

| Case | Order | PAPR, DAC words | EVM | Pulses, passes 1, 2, 3 | Class 1 pulses |
|---|---|---|---|---|---|
| Steady at -11 dBFS | | 6.97 to 7.00 dB | 2.87 to 3.21% | 266 to 278, 101 to 105, 23 to 40 | 0 |
| Level raised 10 dB | baseband first | **8.50 to 8.89 dB** | **30.3 to 32.9%** | 869 to 871, 869 to 870, 1434 to 1512 | 0 |
| Level raised 10 dB | commit first | 9.55 to 9.84 dB, no pulse | 0 | 0, 0, 0 | 0 |
| B1 switched on | baseband first | 6.67 to 7.29 dB | **B1 26.8 to 29.0%** | 472 to 476, 268 to 285, 166 to 189 | 667 to 701 |
| B1 switched on | commit first | 7.72 to 7.74 dB | 1.57 to 1.69% | 97 to 118, 26 to 34, 3 to 11 | 0 |

With the level raised before its commit, every generator is busy for the whole interval and every carrier's EVM
is near 31%. With B1 switched on before its commit, B1 receives the class 1 correction aimed at its empty slot in
the release 2.1 formula of that tree. The right order costs only an uncorrected interval, or one at the thresholds
of 0.8 dB more power.

### On twenty seeds

The second run uses the host of the working tree over `991214c`, which charges a switched-off carrier's slot, so B1
off and the reference now differ only in their thresholds (52718, 52764 and 52810 against 57750, 57800 and 57850).
It covers seeds 1 to 20, the events 100 us, 500 us and 2 ms apart, and both directions. A fall is the level lowered
by 10 dB (from the reference to -21/-21 dBFS, `g` from 0 to 1) or B1 switched off, and for it the rule's order is
baseband first.

```
python3 tools/order_study.py --seeds 1 2 ... 20 --between 3072 15360 61440 --direction both --jobs 4 --json FILE
```

The 540 runs took 4 min 18 s with four jobs. Every run is seven slots long, so each spacing sees the same stimulus
up to its second event. The figures now leave out 160 composite samples at each end of the interval. In a first try
on seeds 1 and 2 the fall in the rule's order read up to 15.2 dB of PAPR where the rise's identical interval read
9.9 dB, because up to 46 composite samples after a step still carry the louder level through the upsamplers, and a
pulse reaches 100 samples either side of its peak. On the current tree the margin moves the default case (seed 1) by
at most 0.01 dB and 13 of 1,512 pulses, so the first run's table is kept as it was measured.

Over the 2 ms interval, lowest to highest seed where a range is given and the worst seed otherwise (bold: missed).
"Thresholds" is the committed pass 1 threshold over the one that the host derives for the stimulus being sent, at
the committed gain.

| Case | Order | PAPR, DAC words | Worst EVM (3.5%) | Gap, pass 3 | Gap, DAC | Outer, DAC | Pulses, passes 1 to 3 | Thresholds |
|---|---|---|---|---|---|---|---|---|
| Steady at -11 dBFS | | **6.970 to 7.005 dB** | A1 3.22% | +0.19 dB | -0.04 dB | +0.02 dB | 1,505 to 1,714 | 0 dB |
| Level raised 10 dB | commit first (rule) | **9.380 to 9.777 dB** | 0 | 0.00 dB | 0.00 dB | 0.00 dB | 0 | +10.00 dB |
| Level raised 10 dB | baseband first | **8.545 to 8.986 dB** | **A1 32.82%** | **+14.12 dB** | **+14.12 dB** | **+9.44 dB** | 12,702 to 12,861 | -10.00 dB |
| B1 switched on | commit first (rule) | **7.708 to 7.735 dB** | A0 1.71% | +0.06 dB | -0.03 dB | +0.01 dB | 497 to 591 | +0.79 dB |
| B1 switched on | baseband first | 6.489 to 6.832 dB | **A1 5.10%** | **+2.95 dB** | **+2.46 dB** | +0.28 dB | 3,441 to 3,694 | -0.79 dB |
| Level lowered 10 dB | baseband first (rule) | **9.380 to 9.777 dB** | 0 | 0.00 dB | 0.00 dB | 0.00 dB | 0 | +10.00 dB |
| Level lowered 10 dB | commit first | **8.545 to 8.986 dB** | **A1 32.82%** | **+14.15 dB** | **+14.15 dB** | **+9.47 dB** | 12,705 to 12,858 | -10.00 dB |
| B1 switched off | baseband first (rule) | **7.708 to 7.735 dB** | A0 1.71% | +0.06 dB | -0.03 dB | +0.01 dB | 497 to 591 | +0.79 dB |
| B1 switched off | commit first | 6.489 to 6.832 dB | **A1 5.10%** | **+2.95 dB** | **+2.46 dB** | +0.28 dB | 3,441 to 3,694 | -0.79 dB |

Seeds of the twenty that miss a target, by spacing:

| Case and order | Target | 100 us | 500 us | 2 ms |
|---|---|---|---|---|
| Steady | PAPR | 6 (6.861 to 7.490 dB) | 9 (6.926 to 7.085 dB) | 1 (6.970 to 7.005 dB) |
| Steady | EVM | 2 (up to 3.89%) | 0 (up to 3.31%) | 0 (up to 3.22%) |
| Level change, rule's order | PAPR | 20 (8.881 to 10.233 dB) | 20 (9.178 to 10.227 dB) | 20 (9.380 to 9.777 dB) |
| Carrier change, rule's order | PAPR | 20 (7.595 to 7.827 dB) | 20 (7.664 to 7.784 dB) | 20 (7.708 to 7.735 dB) |
| Level change, wrong order | every target | 20 | 20 | 20 |
| Carrier change, wrong order | EVM | 20 (up to 5.49%) | 20 (up to 5.15%) | 20 (up to 5.10%) |
| Carrier change, wrong order | gap, pass 3 | 4 (up to +2.63 dB) | 9 (up to +3.31 dB) | 19 (up to +2.95 dB) |
| Carrier change, wrong order | PAPR | 2 (up to 7.343 dB) | 1 (up to 7.175 dB) | 0 |

In the rule's order every case meets the EVM, gap and outer targets on every seed at every spacing, and misses the
PAPR on every seed at every spacing. The wrong order misses the EVM of every carrier on every seed, and the level
change in the wrong order misses every target.

The rule's order commits before a rise and after a fall, so between the events the committed thresholds are always
those of the higher of the two powers. For the carrier change that is the only difference between the two
configurations. With B1 off the thresholds sit 0.79 dB above the ones derived for the power being sent, and the PAPR
comes out 0.74 dB above the steady case (7.720 against 6.983 dB, means at 2 ms). This is the point "held, `s_1 = 0`"
of the trace of 4c20 with B1 off, which gave 7.719 to 7.723 dB at full length on seeds 1 to 5. For the level change
the thresholds sit 10 dB above the derived ones at `g = 0`. No sample of the pass 1 input reaches them, so no pass
has a candidate and the DAC words keep the uncorrected composite's PAPR to within 0.001 dB. The host formula is
right for each configuration on its own. No order of two events at different samples can meet the PAPR in between,
since only one of the two stimuli matches the committed thresholds. The rule takes the side that corrects too
little, which costs PAPR for the length of the interval and leaves the EVM and the gap at or below their steady
figures. The host can only keep that interval short, by changing the baseband right after `COMMIT_INDEX` on a rise
and committing right after the baseband change on a fall.

The fall repeats the rise to the last digit in the rule's order, because a rise committed first and a fall sent
first both put the lower stimulus under the reference's configuration. At 2 ms the wrong orders agree to within 0.03
dB and 1% of the pulses, and at the shorter spacings by up to 1.8 dB (the level change's outer figure at 100 us),
since the generators enter the interval from a different history. With the charged slot, a carrier switched on
before its commit no longer draws class 1 pulses into its slot (none, against 667 to 701 in the first run). Instead
the thresholds sit 0.79 dB low and every carrier takes more correction, 4.2 to 5.5% against its 3.5%. The pass 3 gap
then rises in bursts. In 8,192-sample blocks of the 2 ms interval on seeds 16 and 19 it is +0.33 dB at the median
and up to +14.6 dB in two or three blocks, so a longer interval more often holds a burst and goes over 0.5 dB (4, 9
and 19 of the 20 seeds). These bursts were not traced further. The level change in the wrong order leaves the
thresholds 10 dB under the power with the gain at 1 on a fall or a rise alike, and the combiner saturates (up to 225
samples of the pass 1 input in 2 ms).

The figures of each order are those of one configuration held against one stimulus, so apart from the bursts above
they do not depend on the spacing. What the spacing changes is how well a short interval measures them. At 100 us
the interval holds 11,968 composite samples and one OFDM symbol, so the 0.01% PAPR is the second-highest sample, and
even the steady case reads 6.861 to 7.490 dB and up to 3.89% of EVM. At 500 us the steady PAPR still goes over 7.0
dB on 9 seeds, and only at 2 ms does it settle at 6.970 to 7.005 dB, against 6.989 dB worst of 20 at full length. A
miss within the steady case's own spread at that spacing is therefore not a finding. The misses of the rule's order
(7.595 dB at the lowest) and the wrong order's EVM lie outside that spread at every spacing. The wrong order's PAPR
misses on single seeds (up to 7.343 and 7.175 dB) come at the two short spacings, where the steady case reads up to
7.490 and 7.085 dB, and none comes at 2 ms.

The study ran in the model only. The carriers' shares were not measured over the interval, since neither
configuration matches the stimulus there.

## Gap at 4c20's carrier-ratio corners

Each miss comes from a single cluster of peaks that three generators per pass cannot take. Passes 1 and 2 find every
generator busy, often on residuals a few hundred LSB over their thresholds, and drop real peaks, so pass 3 receives
peaks of 60,000 to 89,000 LSB instead of residuals. With A1 raised by 3 dB, pass 3 then preempts a real pulse three
taps after its centre, and with A1 or B1 lowered it cancels a dropped peak but leaves a sample next to it above DAC
full scale, which no later pass can take.

We ran the three seeds again on the working tree over `991214c`, which gave every figure of the corner run again, and
traced them with `tools/gap_trace.py`. The tool splits the pass 3 output and the uncorrected composite into the 599
Hann segments of the gap figure, whose gap energies add up to it exactly, and ranks the segments by their excess. For
the worst ones it lists each pass's grants, drops and cuts, and the gap energy that each pulse would put in on its
own, as a share of the record's uncorrected gap energy. It follows every saturated DAC word back through the passes
and gives the DAC-word gap once more with the pass 3 output rounded but not saturated.

    python3 tools/model_run.py --plan 4c20 --corner '4c20@*dB*' --seeds 11 16 18 --jobs 2
    python3 tools/gap_trace.py 4c20@-11/-11,A+3dB 4c20@-21/-21,A+3dB --seeds 11 --top 1
    python3 tools/gap_trace.py 4c20@-11/-11,A-3dB --seeds 16 --top 1
    python3 tools/gap_trace.py 4c20@-11/-11,B-3dB --seeds 18 --top 1
    python3 tools/gap_trace.py 4c20@-11/-11 --seeds 11 15 16 18 --top 1

| Corner, seed | Gap, pass 3 | Gap, DAC | DAC, not saturated | Worst segment's share of the excess | Pass 3 gap without it | Event |
|---|---|---|---|---|---|---|
| 4c20@-11/-11,A+3dB, 11 | **+0.886 dB** | **+0.567 dB** | +0.567 dB | 82.4% | +0.170 dB | pass 3 cuts a pulse of 3,058 LSB after 103 taps |
| 4c20@-21/-21,A+3dB, 11 | **+0.608 dB** | -0.703 dB | -0.703 dB | 70.8% | +0.187 dB | the same cut, 1,928 LSB |
| 4c20@-11/-11,A-3dB, 16 | +0.151 dB | **+0.910 dB** | -0.056 dB | 16.5% | +0.126 dB | I word at sample 1,984,819 at -70,675 LSB |
| 4c20@-11/-11,B-3dB, 18 | +0.122 dB | **+1.134 dB** | -0.086 dB | 0.8% | +0.121 dB | I word at sample 2,063,721 at +70,019 LSB |
| 4c20@-11/-11, 15 | +0.242 dB | +0.455 dB | +0.003 dB | 45.1% | +0.135 dB | pass 3 cuts a pulse of 934 LSB after 102 taps, I word at sample 266,390 at -67,913 LSB |
| 4c20@-11/-11, 11, 16, 18 | +0.142 to +0.159 dB | -0.086 to -0.070 dB | the same | 4.7 to 16.1% | +0.131 to +0.136 dB | a pass 3 cut in each |

Seed 11 has a cluster of ten pass 1 candidates between samples 232,972 and 233,681, around an input peak of 87,131 LSB
at the corner (81,736 LSB at the reference). With A1 raised, the allocation goes as follows (`g` is the generator,
`c1` a class 1 pulse, `cut k` a pulse that keeps its first k taps):

    sample and |x| in LSB, 4c20@-11/-11,A+3dB seed 11
    pass 1:  233214 87131 g0   233251 64737 g1   233261 58492 g2 c1   233279 64617 drop   233307 61354 drop   233396 61510 drop   233410 65157 drop
    pass 2:  233210 77737 g0   233251 61263 g1 c1   233261 58146 g2 c1   233279 64079 drop   233307 61022 drop   233396 61510 drop   233410 65157 drop
    pass 3:  233251 57881 g0 cut 56   233261 59250 g1 cut 135   233279 63597 g2   233307 60908 g0 cut 103   233396 61510 g1   233410 65157 g0
    the same seed at the reference, pass 3:
             233279 62754 g0   233307 61928 g1   233396 60099 g2 cut 14   233410 66542 g2

Pass 3 preempts three times within 110 samples, and the last victim is the peak of 60,908 LSB at 233,307, which holds
the smallest key. Its pulse is cut three taps after the centre, and that half pulse alone puts 13.5% of the record's
uncorrected gap energy into the gap. At the reference, with the plan's carrier ratio, the peak at 233,396 is the
smallest and its pulse is cut after 14 taps, which costs little. The class 1 pulses of the corner are not the cause,
because with `PASSn_SHARE1 = 0` the same pulse is cut and the gap reads +0.879 dB. The specification preempts in pass
3 only because its victims are residuals a little above the threshold, and that holds only while passes 1 and 2 take
every real peak. The reference's worst seed (15) has the same event with a victim of 934 LSB, and each of the other
reference seeds has its worst segment at a pass 3 cut too.

Each saturated word sits beside a peak that passes 1 and 2 dropped. On seed 16 with A1 lowered, the peak of 88,795 LSB
at 1,984,824 found pass 1's generators on real peaks and pass 2's on excesses of 283, 400 and 5,715 LSB. Pass 3 takes
it and its pulse brings the peak to the threshold, but the sample five before it stays at 71,948 LSB, and its I part
exceeds DAC full scale (65,535 LSB). On seed 18 with B1 lowered, the dropped peak of 71,413 LSB is followed eight
samples later by a second crest of 70,440 LSB, inside the peak test's window, so no pass sees it as a candidate and
pass 3 leaves it at 70,019 LSB. The reference's seed 15 has the same word two samples after a dropped peak. The
clipped part is an impulse of 1,200 to 2,600 DAC LSB that spreads over the whole band, and without the saturation the
DAC-word gap of these seeds is -0.056, -0.086 and +0.003 dB, so the output stage's rounding plays no part. With B1
raised, seed 16 also saturates one word, but only by 10 DAC LSB, which costs nothing.

### Fix candidates

We ran the host's register settings that bear on these events, and three allocator changes that no register can make,
on the failing seeds and on the reference's seeds 11, 15, 16 and 18. `tools/gap_trace.py` takes the registers with
`--set` (for example `--set PASS3_PREEMPT=0`, the CTRL bit) and the allocator changes with `--preempt-level`,
`--victim-margin` and `--generators`. The level and the margin are given at the reference thresholds and scale with
the derived ones, so a level of 65,535 LSB is DAC full scale at the reference.

| Setting | A1 +3 dB, seed 11, pass 3 / DAC | Same at -21/-21 dBFS, pass 3 | A1 -3 dB, seed 16, DAC | B1 -3 dB, seed 18, DAC | Reference, pass 3 / DAC | Saturated words, reference | Worst PAPR | Worst EVM (3.5%) |
|---|---|---|---|---|---|---|---|---|
| Host's registers | **+0.886 / +0.567 dB** | **+0.608 dB** | **+0.910 dB** | **+1.134 dB** | +0.142 to +0.242 / up to +0.455 dB | 1 | 6.998 dB | 3.34% |
| `PASS3_CTRL.PREEMPT` = 0 | +0.164 / **+7.627 dB** | +0.171 dB | **+7.237 dB** | **+2.724 dB** | +0.125 to +0.133 / **up to +6.816 dB** | 18 | **7.003 dB** | 3.34% |
| `PASS2_CTRL.PREEMPT` = 1 | **+1.151 / +0.812 dB** | **+0.839 dB** | +0.161 dB | +0.186 dB | **+0.415 to +1.530 / up to +1.208 dB** | 0 | 6.990 dB | 3.36% |
| `PASS3_WINDOW` = 4 | **+0.886 / +0.568 dB** | **+0.608 dB** | **+0.911 dB** | -0.087 dB | +0.142 to +0.242 / up to +0.455 dB | 1 | 6.997 dB | 3.34% |
| `PASSn_SHARE1` = 0 | **+0.879 / +0.562 dB** | **+0.596 dB** | | | | | 6.998 dB | 3.27% |
| Pass 3 preempts only above 65,535 LSB | +0.169 / -0.092 dB | +0.173 dB | **+0.885 dB** | **+1.133 dB** | +0.125 to +0.134 / up to +0.365 dB | 1 | **7.001 dB** | 3.34% |
| Passes 2 and 3 preempt only above 65,535 LSB | +0.308 / +0.035 dB | +0.253 dB | +0.000 dB | -0.045 dB | +0.150 to +0.276 / up to +0.035 dB | 0 | 6.995 dB | 3.36% |
| Pass 3 cuts only pulses of peaks within 1,000 LSB of its threshold | +0.165 / **+2.999 dB** | +0.175 dB | **+0.908 dB** | **+1.134 dB** | +0.132 to +0.242 / up to +0.455 dB | 1 | 7.000 dB | 3.34% |
| The same, passes 2 and 3 | **+0.723** / +0.416 dB | +0.479 dB | +0.046 dB | **+1.794 dB** | +0.172 to +0.342 / up to +0.095 dB | 0 | 6.991 dB | 3.35% |
| Fourth generator in pass 3 | +0.190 / -0.073 dB | +0.186 dB | **+0.885 dB** | **+1.134 dB** | +0.126 to +0.134 / up to +0.367 dB | 1 | 6.998 dB | 3.34% |
| Fourth generator in passes 2 and 3 | +0.164 / -0.096 dB | +0.171 dB | -0.089 dB | -0.088 dB | +0.125 to +0.134 / up to -0.094 dB | 0 | 6.991 dB | 3.35% |

No register setting fixes both events. Switching off pass 3's preemption removes the cut but brings back the saturated
words that it was made for, and preemption in pass 2 cuts real pulses there. A smaller window in pass 3 catches the
second crest of seed 18 and not the slope of seed 16. The preemption rules trade one event for the other. Protecting
real pulses leaves a peak of 77,049 LSB dropped by every pass on seed 11, and letting only peaks above full scale
preempt in passes 2 and 3 fixed these seeds but not twenty (below).

Two of the changes fixed every listed seed, and we ran both over twenty seeds at the reference and at the eight ratio
corners. "Before" is the corner run above.

    python3 tools/gap_trace.py 4c20@-11/-11 '4c20@*dB' --seeds 1 ... 20 --top 0 --preempt-level 65535 --set PASS2_PREEMPT=1
    python3 tools/gap_trace.py 4c20@-11/-11 '4c20@*dB' --seeds 1 ... 20 --top 0 --generators 3 4 4

| Corner | Before, pass 3 / DAC | Preemption above full scale, passes 2 and 3 | Fourth generator in passes 2 and 3 | Its PAPR, EVM (3.5%) |
|---|---|---|---|---|
| 4c20@-11/-11 | +0.242 / +0.455 dB | **+0.748 dB (seed 1)** / +0.479 dB | +0.145 / -0.083 dB | 6.983 dB, 3.06% |
| 4c20@-11/-11,A+3dB | **+0.886 / +0.567 dB** | **+1.225 / +0.885 dB** | +0.353 / +0.081 dB | 6.990 dB, 3.35% |
| 4c20@-11/-11,A-3dB | +0.271 / **+0.910 dB** | +0.392 / +0.160 dB | +0.167 / -0.043 dB | 6.981 dB, 3.41% |
| 4c20@-11/-11,B+3dB | +0.425 / +0.149 dB | **+0.907 / +0.587 dB** | +0.296 / +0.025 dB | 6.987 dB, 3.37% |
| 4c20@-11/-11,B-3dB | +0.256 / **+1.134 dB** | +0.286 / +0.066 dB | +0.121 / -0.084 dB | 6.982 dB, 3.41% |
| 4c20@-21/-21,A+3dB | **+0.608** / -0.703 dB | **+0.859** / -0.519 dB | +0.272 / -0.919 dB | 6.991 dB, 3.37% |
| 4c20@-21/-21, other three ratios | +0.218 to +0.239 / up to -0.834 dB | **up to +1.367** / -0.145 dB | +0.145 to +0.249 / up to -0.888 dB | 6.988 dB, 3.43% |

With preemption above full scale, pass 2 cuts real pulses on other seeds (on seed 1 at the reference a pulse of 2,818
LSB two taps before its centre, which alone is 10% of the record's uncorrected gap energy), so it is no fix. A fourth
generator in passes 2 and 3 meets the gap at every ratio corner and the reference on all twenty seeds, lowers the
reference's pass 3 figure from +0.242 to +0.145 dB and its DAC-word figure without DC from +0.688 to +0.115 dB, and
leaves two saturated words in 180 runs, at +0.081 dB at most. The worst PAPR falls by up to 0.009 dB and the worst EVM
rises by at most 0.02 points. It is hardware. By the estimate of *Model study: peaks that every pass drops*, each
generator is 10 multipliers, its table EBRs and about 2,200 LUTs, which takes release 2.2's 124 of 156 multipliers to
144, and it changes the architecture, so it would need the review that such a change gets.

We did not compute the carriers' share errors for the changed settings, and did not run them at other plans or
corners, on more than twenty seeds or in RTL. The allocator changes exist only in `tools/gap_trace.py`, which leaves
the model as it is.

## Not run

The first order study ran three seeds at one spacing and with release 2.1's B1-off setting; the second (section On
twenty seeds) ran twenty seeds, three spacings and both directions, in the model only. The outer emission has no
floor target, since the stimulus's own shaping sets it (-69.4 dB at 4c30). In RTL the operating range runs in the
ten top-level cases listed in *Verification*; no other corner ran there. The points between the corners and the
combined corners are in the run record *Model run: points inside the operating range*.
