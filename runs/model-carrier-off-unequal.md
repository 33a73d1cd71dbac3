# Model run: carrier off with the bands at different levels

## Carrier off with the bands at different levels

The model run over 68 points inside the operating range (`python3 tools/model_run.py --inside`, seeds 1 to 20,
full length) missed where a carrier is off and the bands are 10 dB apart, worst of 20 seeds:

```
point                          g     PAPR  EVM, worst of allowance     gap p3    gap DAC  ...  share err  verdict
4c20@-11/-21-A0                1   7.452*            A1 2.65/3.5%     +2.726*    +0.901*  ...  B0 26.0%*  MISSED
4c20@-21/-11-B0                1   7.480*            B1 2.64/3.5%     +3.485*    +1.432*  ...  A0 24.6%*  MISSED
4c20@-11/-21-A1                0   7.087*            A0 2.63/3.5%     +0.309     -0.004   ...  B1 13.5%*  MISSED
4c20@-11/-21-B0                0   6.984             A1 2.83/3.5%     +0.206     -0.102   ...  B1 14.0%*  MISSED
4c30@-11/-21-A0                1   7.264*              A1 5.30/8%     +0.352     -0.120   ...  B0 20.0%*  MISSED
4c30@-11/-21-B0                0   7.005*            A0 3.50/3.5%     +0.159     +0.004   ...  B1 21.4%*  MISSED
```

The points with the bands swapped miss in the same way. We traced the worst
point, 4c20 with A0 off at -11/-21 dBFS, and its 4c30 counterpart on seeds 1 to 5 with `tools/range_trace.py` on
the working tree over commit `991214c` (`d1e05f0` changes neither the model nor these tools), each run with one register setting changed against the host's. "Host" is
what the host writes, `set:W0/W1/S1` a fixed setting, `--gain 0` the gain held at 0 with the thresholds derived
for it, and "uncharged" the host's minimax with the switched-off carrier taken as absent.

```
python3 tools/range_trace.py 4c20@11/21-A0 --share host set:0.5/0.5/0 set:0.6/0.6/0 set:0.85/0.85/0 \
    set:0.742/1.0/0.5 set:0.742/1.0/0.98 set:0.742/0.9/0.98 --jobs 4 --json FILE
python3 tools/range_trace.py 4c20@11/21-A0 --gain 0 --jobs 4 --json FILE
python3 tools/range_trace.py 4c20@11/21-A0 4c30@11/21-A0 --threshold-step -0.3 --jobs 4 --json FILE
python3 tools/range_trace.py 4c30@11/21-A0 4c30@11/21-B0 --share uncharged --jobs 4 --json FILE
```

The host's seed 1 at 4c20 reads exactly the model run's (7.374 dB, +0.629 dB at the pass 3 output). Seeds 1 to 5,
lowest to highest PAPR, worst seed otherwise, and the mean share error of the carrier furthest from its
prediction (bold: missed):

| Point | Setting | g | `T_1` | `w_0`, `w_1` | `PASS1_SHARE1` | PAPR (dB) | Worst EVM | Gap, pass 3 | Gap, DAC | Pass 3 candidates | Share error |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 4c20, A0 off | host | 1 | 53762 | 48640, 3072 | 7 | **7.356 to 7.396** | A1 2.62% | **+0.811** | -0.328 | 2,014 | **B0 -23.4%** |
| 4c20, A0 off | `--gain 0` | 0 | 26881 | 48640, 3072 | 7 | **7.356 to 7.396** | A1 2.62% | **+1.167** | -0.089 | 2,010 | **B0 -23.4%** |
| 4c20, A0 off | `--threshold-step -0.3` | 1 | 51937 | 48640, 3072 | 7 | **7.280 to 7.372** | A1 3.17% | **+2.841** | **+0.839** | 3,030 | **B0 -24.9%** |
| 4c20, A0 off | `--threshold-step -0.6` | 1 | 50174 | 48640, 3072 | 7 | **7.306 to 7.408** | **A1 3.78%** | **+4.670** | **+2.107** | 4,417 | **B0 -26.2%** |
| 4c20, A0 off | `set:0.5/0.5/0` | 1 | 53762 | 32768, 32768 | 0 | **7.502 to 7.615** | **B1 4.20%** | **+1.123** | -0.145 | 2,007 | **A1 +27.0%** |
| 4c20, A0 off | `set:0.6/0.6/0` | 1 | 53762 | 39322, 39322 | 0 | **7.423 to 7.506** | B1 3.41% | **+0.899** | -0.283 | 2,010 | **A1 +17.2%** |
| 4c20, A0 off | `set:0.85/0.85/0` | 1 | 53762 | 55706, 55706 | 0 | **7.340 to 7.371** | A1 3.00% | **+0.968** | -0.241 | 2,020 | **B0 -26.2%** |
| 4c20, A0 off | `set:0.742/1.0/0.5` | 1 | 53762 | 48628, 65536 | 33250 | **7.069 to 7.109** | **A1 6.03%** | **+0.539** | -0.451 | 729 | **B1 +21.8%** |
| 4c20, A0 off | `set:0.742/1.0/0.98` | 1 | 53762 | 48628, 65536 | 65170 | **7.070 to 7.079** | **A1 7.70%** | **+0.611** | -0.379 | 116 | B1 +7.6% |
| 4c20, A0 off | `set:0.742/0.9/0.98` | 1 | 53762 | 48628, 58982 | 65170 | **7.060 to 7.069** | **A1 7.00%** | **+0.527** | -0.430 | 142 | B1 +8.1% |
| 4c30, A0 off | host | 1 | 48401 | 48640, 48640 | 8822 | **7.176 to 7.229** | A1 5.30% (8%) | +0.181 | -0.254 | 1,108 | **B0 -17.9%** |
| 4c30, A0 off | `--threshold-step -0.3` | 1 | 46758 | 48640, 48640 | 8822 | **7.091 to 7.215** | A1 6.35% | +0.366 | -0.195 | 1,723 | **B0 -19.3%** |
| 4c30, A0 off | `--threshold-step -0.6` | 1 | 45170 | 48640, 48640 | 8822 | **7.091 to 7.212** | A1 7.49% | **+0.799** | +0.054 | 2,620 | **B0 -20.4%** |
| 4c30, A0 off | uncharged | 1 | 48401 | 55296, 3072 | 290 | **7.174 to 7.221** | A1 4.11% | +0.219 | -0.231 | 1,730 | **B0 -34.6%** |
| 4c30, A0 off | `set:0.742/1.0/0.99` | 1 | 48401 | 48628, 65536 | 65239 | **7.151 to 7.161** | **A1 13.06%** | +0.390 | -0.072 | 397 | **B0 +30.8%** |
| 4c30, B0 off | host (model run, seeds 1 to 5) | 0 | 41414 | 48640, 48640 | 8822 | **7.002 to 7.004** | A0 3.48% | +0.157 | +0.001 | 642 | **B1 -20.7%** |
| 4c30, B0 off | uncharged | 0 | 41414 | 39936, 61696 | 4008 | **7.001 to 7.003** | A1 7.17% | +0.153 | -0.009 | 798 | **B1 -56.6%** |

The composite gain is not the cause. With `g = 0` and the thresholds derived for it, every PAPR and share figure
repeats the host's to the third decimal, and the gap at the pass 3 output is 0.36 dB worse, from the passes'
rounding. Nor are the thresholds: lowering all three by 0.3 or 0.6 dB leaves the PAPR where it was and adds pass 3
candidates and gap (+4.67 dB). The charged slot does not bind at 4c20 (the uncharged minimax gives the same
setting there), and at 4c30 taking it away makes the share errors much worse (B0 -34.6%, B1 -56.6%). The band
weights move the PAPR by at most 0.05 dB towards the louder band and up to 0.2 dB the other way, where the quieter
band's EVM goes over.

What separates these points is the number of pulses after pass 1. Pass 3 sees about 2,000 candidates at 4c20 with
A0 off at -11/-21 dBFS, against 960 to 1,140 at the same levels with every carrier on and carrier 1 of a band
3 dB up or down, and 1,100 with B0 off. The louder band then holds only its 5 MHz carrier, and the peaks it makes are as wide as a 5 MHz signal's. The
band pulse cancels each of them at the peak sample, and most of its energy in that band lands on the free 10 MHz
slot, so the samples next to the peak stay above the threshold and passes 2 and 3 place a cluster of pulses on
every such peak. Those clusters leave the regrowth that holds the PAPR near 7.4 dB, they make the bursts of gap
power (seed 11 at +2.73 dB), and since the excess of a cluster turns with the lone carrier, they add in phase on
it, which is why the quieter band's carriers take 18 to 24% less than predicted. Class 1, the 5 MHz table on that
carrier, does take these peaks (116 pass 3 candidates), but it puts its whole energy on the carrier, so A1 reaches
6.0 to 7.7% against its 3.5% at 4c20 and 13.1% against 8% at 4c30, and even then the PAPR stays at 7.06 to 7.11
dB.

## Band coherence with a carrier off

The share errors at the other points are the prediction's. We took the band ratio `c_A / c_B` that the measured
split of the correction between the bands implies at the host's weights, mean of 20 seeds, against the formula's
factor, which uses the bands' levels with every carrier on (0.89 dB of ratio at 10 dB apart).

| Point | Band powers apart | Measured `c_A / c_B` | Formula |
|---|---|---|---|
| 4c20, -11/-21, carrier 1 of a band 3 dB up or down (four points) | 10.0 dB | +0.68 to +1.22 dB | +0.89 dB |
| 4c20, -11/-21, B0 off | 14.8 dB | +1.49 dB | +0.89 dB |
| 4c20, -11/-21, B1 off | 11.8 dB | +1.18 dB | +0.89 dB |
| 4c20, -11/-21, A1 off | 8.2 dB | +1.28 dB | +0.89 dB |
| 4c20, -11/-21, A0 off | 5.2 dB | +2.24 dB | +0.89 dB |
| 4c30, -11/-21, B0 off | 16.0 dB | +1.94 dB | +0.89 dB |
| 4c30, -11/-21, A0 off | 4.0 dB | +1.46 dB | +0.89 dB |
| 4c20, -21/-21, A0 off | -4.8 dB | -0.05 dB | 0 |
| 4c30, -21/-21, A0 off | -6.0 dB | -0.58 dB | 0 |

With the quieter band's carrier off, the band powers (about 0.1 dB of ratio per dB) fit better than the levels
with every carrier on. With the louder band's carrier off the measured ratio is larger than either, from the
clusters above, and at equal levels 4c20 follows the levels (the reason the formula uses them) while 4c30 follows
the powers. No one factor of the bands' powers and levels fits all of these, so we left the formula as it is.

## Result

The host formula is unchanged. No setting that the host can write (gain, thresholds, weights, class shares, with
or without the charged slot) brings 4c20 or 4c30 with the louder band's wide carrier off under 7.0 dB, and the
settings that come closest take the lone carrier's EVM over its allowance. The limit is the plan's table set: the
band pulse cannot take the wide peaks of a band that holds only its 5 MHz carrier without regrowth, and the 5 MHz
table that can costs about twelve times as much energy on the carrier per unit of cancelled excess (`k(1, A1) =
14.18` against `k(0, A1) = 1.16` at 4c20). Even with that table the PAPR stayed at 7.06 dB. A table for this case
would come from the design script and was not designed. The share errors with the quieter band's carrier off
(12 to 21%) would need a coherence factor that tells the two cases apart, and the data above does not give one.

Not run: the gap bursts were not split with `tools/gap_trace.py`. They are likely the pass 3 cuts of clusters that
passes 1 and 2 could not take, as in the run record *Model run: operating range* (section Gap at 4c20's
carrier-ratio corners), since the clusters here are larger. The ratio points with a carrier off (4c20 at -11/-11
dBFS with A0 off and B1 3 dB up missed the gap, +0.944 dB on seed 3) were run only with the host's setting and with
class 1 taken out (`set:0.535/0.094/0`, still +0.905 dB on seed 1). No point ran in RTL, and the 56 corners were
not rerun, since nothing that the host writes changed.
