# Model run: default configuration

The reset-default configuration was run through the bit-exact path (`fawnmodel.path.run_plain`, link up from frame 0, no
dropout) at both band plans for five seeds. Each run is 614,400 band samples per band (20 ms), that is 2,457,600 composite
samples, so the 0.01% point rests on about 246 samples per run.

    python3 tools/model_run.py --seeds 1 2 3 4 5 --jobs 10

Configuration: centres -30/+30 MHz (0xC1800000, 0x3E800000) and -20/+20 MHz (0xD6555555, 0x2AAAAAAB), default pulse
(Kaiser-windowed sinc, 201 taps, -6 dB at 8.75 MHz, window parameter 6), thresholds 57700, 57750 and 57800 for passes 1 to 3,
window 8 and weight_a 32768 in every pass, stimulus at -11 dBFS per band (composite -7.99 dBFS).

## Results

Worst seed against each target, with the mean and the spread (maximum minus minimum) over the five seeds.

| Figure | -30/+30 MHz worst | mean | spread | -20/+20 MHz worst | mean | spread | Target |
|---|---|---|---|---|---|---|---|
| PAPR out, 0.01% | 6.97 dB | 6.97 dB | 0.00 | 6.99 dB | 6.99 dB | 0.00 | <= 7.0 dB, met |
| PAPR out, x4 interpolated | 8.72 dB | 8.68 dB | 0.09 | 7.94 dB | 7.93 dB | 0.01 | reported |
| PAPR in, 0.01% | 9.68 dB | 9.63 dB | 0.09 | 9.66 dB | 9.64 dB | 0.06 | reported |
| EVM band A | 3.81% | 3.78% | 0.08 | 4.24% | 4.21% | 0.08 | <= 3.5%, missed |
| EVM band B | 3.82% | 3.79% | 0.07 | 4.24% | 4.21% | 0.07 | <= 3.5%, missed |
| Gap change, pass 3 output | +0.064 dB | +0.063 dB | 0.003 | +0.120 dB | +0.118 dB | 0.003 | <= 0.5 dB, met |
| Gap change, DAC words | -0.058 dB | -0.059 dB | 0.004 | +0.201 dB | -0.015 dB | 0.273 | <= 0.5 dB, met |
| Gap floor, uncorrected | -81.2 dB | -81.2 dB | 0.0 | -79.3 dB | -79.3 dB | 0.0 | <= -70 dB, met |

Excerpt for the reference plan:

    figure                                seed 1    seed 2    seed 3    seed 4    seed 5      mean    spread  target
    PAPR out, 0.01% (dB)                    6.97      6.96      6.97      6.97      6.97      6.97      0.00  <= 7.0 met
    EVM band A (%)                          3.80      3.73      3.78      3.81      3.80      3.78      0.08  <= 3.5 MISSED
    pass 1 candidates                      10873     10944     10942     10962     10848     10914       114
    pass 1 dropped                           449       459       452       420       462       448        42
    pass 2 candidates                       1825      1817      1862      1864      1781      1830        83
    pass 2 dropped                            18        14        25        13        17        17        12
    pass 3 candidates                        145       141       161       144       151       148        20
    pass 3 dropped                             3         0         0         0         0         1         3
    saturated DAC words                        0         0         0         0         0         0         0

At -20/+20 MHz pass 1 drops 799 to 865 peaks per run, pass 2 drops 51 to 58 and pass 3 drops 0 to 9. One DAC word
saturated in seed 1, which gives that seed's +0.20 dB at the DAC.

## Open

The per-band EVM misses 3.5% at both plans. The cause and every attempt are in "Model run: EVM against PAPR". The x4
interpolated PAPR (8.7 dB at the reference plan) is the known regrowth between samples and stays a listed limitation.

Not covered by this run: link errors, dropouts, commits and resets (the path ran with one link-up and one epoch), other
input levels (the thresholds are absolute), and any RTL. The five seeds all show the same verdicts.
