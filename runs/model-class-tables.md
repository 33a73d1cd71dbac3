# Model run: class tables chosen per plan

Release 2.0 missed every carrier's EVM at both four-carrier plans, by 1.23 times at 4c30 and 1.43 times at 4c20 over
20 seeds. The cause, given in the run record *Model run: EVM at the four-carrier plans*, is that a class was a carrier
pair, so every peak was cancelled by a pulse as narrow as one carrier. With release 2.1's host, where a class is a
table and a centre chosen per plan and the shares come from the minimax host formula, both plans meet every target
over 20 seeds: 3.376% and 7.820% at 4c30 (3.5% and 8% allowed), 3.053% at 4c20 (3.5%), PAPR at most 6.994 dB, and
the gap at most +0.242 dB at the pass 3 output and +0.455 dB at the DAC words. The RTL is unchanged. This was the
fourth attempt at the four-carrier EVM.

All runs take 2,457,600 composite samples per seed at -11.0 dBFS per band, on the working tree of commit `27359d4`
with the files of this change.

## Cause and fix

At 4c30 band A is full, so one real pulse at the band centre covers A0 and A1 at once, and release 2.0's diagnostic
with the release pulse there reached 3.52% and 8.23% on one seed. What was missing was a formula that knows where
each class's energy lands. The host now computes, for each class and carrier, the energy of the loaded table's
spectrum at the class centre over the carrier's used subcarriers, and takes the class 1 share and the weights that
minimise the largest ratio of a carrier's load to `a_c**2 P_c` (*Interface*, Host formula). Pass 3 stays at class 0,
so the share is solved over the measure of passes 1 and 2, with each pass's fraction of the measure from the model.

With the release pulse as class 0 at both plans the formula predicts a largest ratio of 14326 at 4c30 and 13917 at
4c20, against 20924 and 26949 for release 2.0's configuration with its realised shares. Since the EVM goes as the
square root, that is 0.83 and 0.72 times release 2.0's EVM, which leaves both plans near 1.01 to 1.03 times the
allowance. Class 0's table is therefore designed per plan (`model/design/class_tables.py`): the symmetric 201-tap
pulse of least weighted energy with `p(0) = 1` over the band, with A0's subcarriers at weight 1, A1's at
`10**-level`, and the gap and outside the bands at a keep-out weight set to release 2.0's spill budget for class 0's
energy at the allowances (a quarter of the gap room at twice the energy, against the -81.0 dB floor at 4c20). The
level is searched for the least largest ratio. At 4c30 it comes out at 0.66, so the table is raised over the part of
the band that mirrors the 8% carrier, as the plan expected.

Spectrum that no carrier uses is not charged by the formula, and its weight in the table design decides how much
energy a table may park there. With a thousandth of the carriers' weight the 4c20 table put 32.4 of its 32.6 units
of energy on free spectrum. A pulse like that rings for its whole length, so we ran the weight first and fixed it afterwards (five seeds,
4c20):

| Free-spectrum weight | Largest ratio | EVM, worst | PAPR, worst | Gap, pass 3 | Pass 3 candidates |
|---|---|---|---|---|---|
| as the dearer carrier | 12590 | 3.54% | 6.986 dB | +0.136 dB | 557 to 622 |
| 0.63 of it | 10167 | 3.22% | 6.985 dB | +0.211 dB | 990 to 1057 |
| 0.50 of it (taken) | 8944 | 3.05% | 6.989 dB | +0.233 dB | 1215 to 1318 |
| 0.40 of it | 7735 | 2.86% | 6.998 dB | +0.264 dB | 1472 to 1587 |
| 0.32 of it (seeds 1 to 3) | 6566 | 2.67% | **7.02 dB** | +0.309 dB | 1795 to 1875 |

The EVM follows the formula's prediction, and the regrowth that reaches pass 3 rises with the energy on free
spectrum until the PAPR misses. We took half the dearer carrier's weight, which keeps about as much PAPR margin as
release 2.0 had. At 4c30 free spectrum is only 0.4 of 6.9 units, and the same weight moves its EVM by under 1%.

`python3 model/design/class_tables.py` prints:

| Table | Plan | `K` | `E_0(A0)` | `E_0(A1)` | Free | Gap limit | Gap | Outside | `s_1` | Largest ratio |
|---|---|---|---|---|---|---|---|---|---|---|
| band_4c30 | 4c30 | 6.863 | 4.303 | 2.186 | 0.375 | -69.8 dB | -70.1 dB | -70.0 dB | 0.1339 | 12766.4 |
| band_4c20 | 4c20 | 7.247 | 2.314 | 1.160 | 3.773 | -77.7 dB | -77.9 dB | -77.8 dB | 0 | 8944.4 |

`E_0` is in units of `tab(0)**2` at band weight 1 and is the same on B0 and B1. Class 1 keeps release 2.0's 5 MHz
tables, since no run gave a cause to change them. The registers are 4c30 `PASSn_SHARE1` = 8822, 8822, 0 with class 0
at the band centres and class 1 at +7.5 and -7.5 MHz, and 4c20 `PASSn_SHARE1` = 0 in every pass, with every weight at
32768. At 4c20 every carrier has the same allowance and class 0 lands its energy nearly in proportion to power, so
class 1 is not used. The pass fractions in the plans (0.9469, 0.0476, 0.0055 at 4c30 and 0.9205, 0.0649, 0.0145 at
4c20) are the means of seeds 1 to 5 with these tables. Over 20 seeds the means are 0.9448, 0.0500, 0.0051 and 0.9212,
0.0646, 0.0142.

## Twenty seeds

    python3 tools/model_run.py --plan all --release2 --seeds 1 2 ... 20 --jobs 6

The release 2.0 columns are `release2:4c30` and `release2:4c20`, release 2.0's tables, offsets, formula and
thresholds on the same seeds. They give the worst-of-20 figures of release 2.0's run record to the last digit, and
so do the release 1.0 plans.

| Figure, worst of 20 seeds | +-30 MHz | +-20 MHz | 4c30 | 4c20 | 4c30, release 2.0 | 4c20, release 2.0 |
|---|---|---|---|---|---|---|
| PAPR at 0.01% | 6.968 dB | 6.991 dB | 6.994 dB | 6.989 dB | 6.991 dB | 6.992 dB |
| PAPR, four-times interpolated | 8.738 dB | 7.949 dB | 8.739 dB | 7.906 dB | 8.736 dB | 7.905 dB |
| EVM, 20, 15 or 10 MHz carriers | **3.915%** | **4.404%** | 3.376% (3.5%) | 3.022% (3.5%) | **4.303%** | **5.002%** |
| EVM, 5 MHz carriers | | | 7.820% (8%) | 3.053% (3.5%) | **9.908%** | **4.872%** |
| Mean EVM, wide and 5 MHz | 3.80% | 4.24% | 3.27%, 7.60% | 2.98%, 3.01% | 4.18%, 9.62% | 4.93%, 4.78% |
| Gap change, pass 3 output | +0.066 dB | +0.123 dB | +0.124 dB | +0.242 dB | +0.190 dB | +0.158 dB |
| Gap change, DAC words | -0.056 dB | -0.063 dB | +0.031 dB | +0.455 dB (seed 15) | +0.091 dB | **+0.553 dB** (seed 8) |
| Saturated DAC words, all seeds | 0 | 0 | 0 | 3 (seeds 6, 12, 15) | 1 | 2 |
| Gap floor, uncorrected | -81.2 dB | -79.3 dB | -79.1 dB | -81.0 dB | -79.1 dB | -81.0 dB |

The means are over both carriers of each width (bands A and B for the release 1.0 plans).

Each carrier's correction energy, as a share of all four, against the formula's prediction at the class 1 share of
the measure that the run realised (mean of 20 seeds, worst seed's error, tolerance 10%):

| Carrier | 4c30 share | Predicted | Worst error | 4c20 share | Predicted | Worst error |
|---|---|---|---|---|---|---|
| A0 | 0.1784 | 0.1824 | 2.9% | 0.3313 | 0.3330 | 0.8% |
| A1 | 0.3214 | 0.3176 | 2.0% | 0.1684 | 0.1670 | 1.3% |
| B0 | 0.1786 | 0.1824 | 3.1% | 0.3317 | 0.3330 | 0.8% |
| B1 | 0.3215 | 0.3176 | 2.0% | 0.1686 | 0.1670 | 1.5% |

The realised class 1 share was 0.1336 to 0.1343 at 4c30 (0.1339 planned) and zero at 4c20. The same prediction
holds release 2.0's configuration within 2.6% and 2.2%.

```
targets missed at +-30 MHz: evm_a, evm_b
targets missed at +-20 MHz: evm_a, evm_b
targets missed at plan release2:4c30: evm_A0, evm_A1, evm_B0, evm_B1
targets missed at plan release2:4c20: evm_A0, evm_A1, evm_B0, evm_B1, gap_change_dac
```

Nothing is missed at 4c30 or 4c20, so the `model-run` target of the Makefile now lists only `evm_a` and `evm_b`,
the release 1.0 plans' EVM.

## DAC-word gap at 4c20

Release 2.0's miss at 4c20, seed 8 (+0.553 dB), is gone. That seed now has no saturated word and -0.098 dB at the
DAC words. Seed 15 has the largest figure, +0.455 dB from one saturated word, by the same mechanism as release 2.0's
seed 8. A peak of 75,763 LSB at sample 266,388 was dropped by passes 1 and 2 with all three generators busy (grants at
266,351 and 266,366 and a third pulse still running), and pass 3 cancelled it with one class 0 pulse. Two samples
later the crest of the 40 MHz beat stood at 74,449 in the uncorrected composite and 68,157 after pass 3, inside the
window of the cancelled peak, and saturated one word. The 0.045 dB that remain are small. Release 2.0's run record
showed that preemption in pass 2, the host's one lever on such drops, lifts the pass 3 gap above +1.3 dB, so we did
not try it again.

The band table also makes more regrowth at 4c20: pass 2 sees 4,338 candidates and pass 3 1,260 on the mean of 20
seeds, against 3,597 and 645 with release 2.0's tables, and pass 3 preempts 29 times per run against 8. That is where
the higher gap at the pass 3 output comes from (+0.242 dB against +0.158 dB).

## Worked examples at the formula's limits

`python3 tools/model_run.py --plan examples --registers` prints the examples of *Interface*, Worked examples. Plan
4c30 with band B empty gives both weights 65536 and the shares of 4c30. Plan 4c20 with B1 at zero power searches the
weights (60416 and 4352) and takes `s_1` = 0.985, because class 1's band B copy then sits on the spectrum that B1
left free. We ran that case on seeds 1 and 2 with a short script (`stimulus_carriers` leaves B1 out, the plan's
thresholds): PAPR 7.74 and 7.78 dB, DAC-word gap +1.46 and +2.69 dB, EVM at most 1.62%, and the carriers' correction
energy up to 32% off the prediction (realised `s_1` of 0.89 and 0.90). Part of the PAPR comes from the thresholds,
which stay while the composite power drops by 0.8 dB. The formula follows its rules here, but a configuration that
puts most of the correction on free spectrum is outside what it predicts, as the table design above showed. The
model test `test_correction_energy_follows_the_prediction` fails for this example in its short run (A1 39% and 26%
over its predicted share on seeds 1 and 2, tolerance 10%) and passes for the reference plans and for band B empty.
The cause of the deviation was not traced, and the miss is listed as open. The band-B-empty example was not run at
full length, since `stimulus.carrier_pair` needs a carrier in each band.

## Commands

    python3 model/design/class_tables.py
    python3 model/design/generate.py --check
    python3 tools/model_run.py --plan four --registers
    python3 tools/model_run.py --plan examples --registers
    python3 tools/model_run.py --plan four --release2 --seeds 1 2 3 4 5 --jobs 6       # free weight 1
    FAWN_COEF_DIR=<tables of each weight> python3 tools/model_run.py --plan four --seeds 1 2 3 4 5 --jobs 6
    python3 tools/model_run.py --plan all --release2 --seeds 1 2 ... 20 --jobs 6       # final
    python3 tools/model_run.py --plan all --seeds 1 2 ... 20 --listed-misses evm_a evm_b --jobs 6

The tables of the free-weight rows were designed by the same search with only that weight changed, and written to a
copy of `model/coef` that `FAWN_COEF_DIR` points at. The last command is the `model-run` target with six jobs. It
ended with `every missed target is a listed miss` and exit status 0. `make model-run` itself was not run.

## Checks

`python3 model/design/generate.py --check` failed (exit 1, `pulse_band_4c30.txt: differs from the generator`) with
one entry of the committed band table changed, and passed again with the table restored. The spill limit of each band
table fails one step of 0.02 below its committed keep-out weight. Measured against the prediction at `s_1 = 0`, the
4c30 shares are 92% off, so the 10% check of the model run can fail. The host refuses a carrier with power and a zero
allowance with a `ValueError`.

## Not run

Only -11.0 dBFS per band, window 8 and the link up from frame 0 were run, on seeds 1 to 20, and no other band level.
No top-level case ran with the release 2.1 configuration in this record, and the release 1.0 digests of the top-level
cases were not regenerated (`tests/model/test_release1_digests.py` fails, since every four-carrier setup now also
writes `PASSn_THRESHOLD`, and other cases were added). The free-spectrum weight was chosen on seeds 1 to 5 and holds on
20 with 0.011 dB of PAPR margin at 4c20. Emission outside the bands was only held to the gap budget by design and not
measured in a run.
