# Model run: gap at the DAC words

With equal thresholds of 57800 in every pass, the gap change on the pass 3 output was +0.07 dB, but at the DAC words it
rose by 0.9 to 9.5 dB at the reference plan. Three to nine words per 20 ms run hit DAC full scale, and each clipped word
spreads over the whole gap.

Every saturated word was a peak that all three passes had dropped (seeds 1 and 3 at the reference plan). Cancelled peaks
end near the threshold, and for seed 1 a third of them ended above it, two thirds of those by at most 4 LSB. With equal
thresholds the next pass takes these as candidates again, spends a generator for 201 samples on an excess of a few LSB and
drops a real peak nearby. Pass 2 saw 4,600 to 4,800 candidates per run, and for seed 1 68% of them sat on samples that
pass 1 had already cancelled.

The fix is a threshold that rises by a few tens of LSB from pass to pass, so a pass does not pick up what the one before it
has cancelled unless a neighbouring pulse pushed it up again. The last pass keeps the threshold that sets the PAPR. The default is now 57700, 57750 and 57800.
The mean of `round1` in the output stage is a tone at 0 Hz (about +0.28 dB in the gap at the reference plan by the rounding sums), so the DAC words
are compared with the uncorrected composite rounded the same way without saturation.

    python3 tools/model_run.py --seeds 1 2 3 4 5 --jobs 10 --threshold 57800 57800 57800      # before
    python3 tools/model_run.py --seeds 1 2 3 4 5 --jobs 10                                    # after (defaults)

## Before and after

Five seeds, 2,457,600 composite samples each. Ranges are over the seeds.

| Thresholds | Plan | Pass 2 candidates | Pass 3 drops | Saturated words | Gap change, DAC words | EVM band A |
|---|---|---|---|---|---|---|
| 57800, 57800, 57800 | +-30 | 4604 to 4788 | 16 to 26 | 3 to 9 | +0.90 to +9.54 dB | 3.70 to 3.77% |
| 57800, 57800, 57800 | +-20 | 5849 to 6112 | 54 to 65 | 4 to 6 | +2.74 to +5.65 dB | 4.12 to 4.20% |
| 57780, 57790, 57800 | +-30 | 2295 to 2425 | 0 to 4 | 0 | -0.06 dB | 3.71 to 3.79% |
| 57780, 57790, 57800 | +-20 | 3222 to 3468 | 4 to 16 | 0 to 1 | -0.07 to +5.25 dB | 4.14 to 4.21% |
| 57700, 57750, 57800 | +-30 | 1781 to 1864 | 0 to 3 | 0 | -0.06 dB | 3.73 to 3.81% |
| 57700, 57750, 57800 | +-20 | 2624 to 2798 | 0 to 9 | 0 to 1 | -0.07 to +0.20 dB | 4.16 to 4.24% |
| 57600, 57700, 57800 | +-30 | 1626 to 1685 | 0 to 2 | 0 | -0.06 dB | 3.76 to 3.84% |
| 57600, 57700, 57800 | +-20 | 2451 to 2589 | 0 to 7 | 0 to 1 | -0.07 to +0.20 dB | 4.20 to 4.27% |

The steps of 10 LSB already free pass 3, but at -20/+20 MHz a clipped word remained in three seeds. Steps of 50 LSB leave
one clipped word in one seed at -20/+20 MHz (+0.20 dB) and cost 0.03 to 0.04 points of EVM. Steps of 100 LSB gain nothing
more and cost another 0.03.

Lowering the level instead was tried with equal thresholds: at -12 dBFS per band (composite -9 dBFS, thresholds scaled to
51515) one seed of five still clipped four words at the reference plan (+4.80 dB) and four of five clipped one or two words
at -20/+20 MHz (up to +1.10 dB).

## Open

A single clipped word is still possible at -20/+20 MHz. The residual peak comes from a cluster of more peaks than three
generators can take within 201 samples, and only more generators or a lower level would remove it. Not checked: other
input levels and the 0.01% of samples above T at the x4 interpolated output, which the DAC reconstruction, not the
words, would show.
