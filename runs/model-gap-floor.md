# Model run: uncorrected gap floor

The gap floor of the uncorrected composite has to be at least 70 dB below the in-band density so that the gap target
measures the correction. The HB1 images of both bands land in the middle of the gap at the reference plan, so HB1 sets
the floor. We first designed HB1 with 19 taps (-72.8 dB stopband peak) and HB2 with 11 taps (-85.0 dB), which gives a
measured floor of -81.2 dB at the reference plan and -79.3 dB at -20/+20 MHz.

## A cleaner HB1 breaks the gap target

A 23-tap HB1 (-85 dB stopband, same method) was tried with the default configuration by pointing the model at a copy of
the coefficient files:

    FAWN_COEF_DIR=<copy with the 23-tap hb1.txt> python3 tools/model_run.py --seeds 1 2 3

| HB1 | Plan | Gap floor | Gap change, pass 3 output | Verdict |
|---|---|---|---|---|
| 19 taps | +-30 | -81.2 dB | +0.061 to +0.064 dB | met |
| 19 taps | +-20 | -79.3 dB | +0.117 to +0.120 dB | met |
| 23 taps | +-30 | -90.6 dB | +0.512 to +0.519 dB | missed |
| 23 taps | +-20 | -88.7 dB | +0.922 to +0.936 dB | missed |

With the floor near -90 dB the pass roundings (about -97 dB each, see the specification, section Gap floor and rounding noise) are a visible
part of the gap, so the gap change rises above 0.5 dB although the pulses are the same. The 19-tap HB1 keeps the floor
11 dB under the 70 dB limit and about 16 dB above the rounding, and it needs fewer products. We kept it.

## Stimulus clipping

In an earlier run of five seeds the floor of seed 4 was -76.5 dB against -81.2 dB for the others. That record had two
samples at 16-bit full scale (a component at about 5 sigma), and the clipped samples spread across the gap. The stimulus
now draws a symbol again when it would clip, and every seed since shows -81.2 dB. The figures above and in the other run
records come from the stimulus with that change.
