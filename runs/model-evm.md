# Model run: EVM against PAPR

The first default configuration (threshold 57000 in every pass, window 4, pulse with -6 dB at 8.5 MHz and window parameter
7) reached 6.86 dB PAPR but 4.10% EVM at the reference plan. Every cancelled peak ends at the threshold, so the output PAPR
is almost exactly `20*log10(T / RMS_out)` and the threshold alone moves PAPR and EVM against each other. At the
reference plan no setting of threshold, window, weight or pulse met 7.0 dB and 3.5% together. At -20/+20 MHz the EVM is
about 0.45 points higher again.

## Attempts

Each row is `python3 tools/model_run.py --seeds 1 2 3` with the options shown (`--threshold`, `--window`, `--weight`,
`--kaiser CUTOFF_MHZ BETA`, `--least-squares EDGE_WEIGHT GAP_WEIGHT`), 2,457,600 composite samples per seed. The pulse
column gives the -6 dB point and, for the Kaiser pulses, the window parameter. Figures are the worst of the three seeds at the
reference plan, with the -20/+20 MHz EVM in the last column.

| Attempt | Thresholds | W | Pulse (-6 dB, beta) | PAPR | EVM band A | Gap change y3 | EVM band A at +-20 |
|---|---|---|---|---|---|---|---|
| first defaults | 57000 | 4 | 8.5 MHz, 7 | 6.86 dB | 4.10% | +0.064 dB | 4.57% |
| threshold | 58000 | 4 | 8.5 MHz, 7 | 7.00 dB | 3.74% | +0.054 dB | 4.16% |
| threshold | 58500 | 4 | 8.5 MHz, 7 | 7.07 dB | 3.57% | +0.049 dB | 3.97% |
| threshold | 59000 | 4 | 8.5 MHz, 7 | 7.14 dB | 3.40% | +0.047 dB | 3.78% |
| window | 58000 | 2 | 8.5 MHz, 7 | 7.00 dB | 3.74% | +0.053 dB | 4.85% |
| window | 58000 | 8 | 8.5 MHz, 7 | 7.00 dB | 3.74% | +0.054 dB | 4.16% |
| pulse | 58000 | 8 | 8.0 MHz, 6 | 7.00 dB | 3.84% | +0.063 dB | 4.28% |
| pulse | 58000 | 8 | 8.75 MHz, 6 | 7.00 dB | 3.69% | +0.065 dB | 4.12% |
| pulse | 58000 | 8 | 9.0 MHz, 5 | 7.00 dB | 3.65% | +0.125 dB (+0.236 at +-20) | 4.07% |
| pulse | 58000 | 8 | 9.0 MHz, 6 | 7.00 dB | 3.64% | +0.247 dB (+0.366 at +-20) | 4.06% |
| pulse | 58000 | 8 | 9.5 MHz, 6 | 7.00 dB | 3.51% | +13.5 dB | 3.92% |
| falling thresholds | 58500, 58000, 58000 | 8 | 8.75 MHz, 6 | 7.00 dB | 3.67% | +0.110 dB | 4.07% |
| falling thresholds | 60000, 58000, 58000 | 8 | 8.75 MHz, 6 | 7.00 dB | 3.66% | +0.109 dB | 4.05% |
| falling thresholds | 62000, 60000, 58000 | 8 | 8.75 MHz, 6 | 7.29 dB | 3.61% | +0.161 dB | 3.97% |
| unequal split (w_A 0.55) | 57800 | 8 | 8.75 MHz, 6 | 6.97 dB | 4.13% (band A) | +0.068 dB | 4.61% |
| rising thresholds (default) | 57700, 57750, 57800 | 8 | 8.75 MHz, 6 | 6.97 dB | 3.81% | +0.064 dB | 4.24% |
| least-squares pulse (0.1, 1e4) | 57700, 57750, 57800 | 8 | 9.48 MHz | 6.97 dB | 3.65% | +0.606 dB | 4.08% |
| least-squares pulse (0.3, 1e4) | 57700, 57750, 57800 | 8 | 9.45 MHz | 6.97 dB | 3.65% | +0.509 dB | 4.08% |
| least-squares pulse (0.3, 1e5) | 57700, 57750, 57800 | 8 | 9.20 MHz | 6.97 dB | 3.72% | +0.098 dB | 4.15% |
| least-squares pulse (1, 1e5) | 57700, 57750, 57800 | 8 | 9.14 MHz | 6.97 dB | 3.73% | +0.086 dB | 4.16% |

The window only matters at -20/+20 MHz, where the 40 MHz beat puts envelope maxima 3.07 samples apart and a window of 2
splits them. A window of 8 drops a fifth fewer peaks in pass 1 than 4 (374 against 463 for seed 1). Falling thresholds move
the drops to pass 3 and raise the saturated DAC words (up to 22 per run). Rising thresholds cost 0.03 to 0.05 points of EVM
and remove the DAC saturation, as the run record "Model run: gap at the DAC words" explains.

The least-squares pulses minimize the pulse energy within 9 MHz of the centre (weight 1) plus the energy from 9 to
10 MHz and beyond 10 MHz with the two weights given, under `p(0) = 1`. They put more of the correction into the 9 to
10 MHz edge, where the EVM does not count it, and reach about 0.08 points less than the Kaiser pulse for the same gap
change. The best one that keeps the gap target, weights 1 and 1e5, gave 3.66 to 3.74% (band A) over five seeds
(`--full --least-squares 1 1e5`), but at -20/+20 MHz two of five seeds clipped one DAC word each and one of them lifted
the gap at the DAC words by 5.4 dB.

## Cause

Floating-point clip-and-filter gives the EVM that this stimulus needs at 7.0 dB when the correction is confined to a given
width around each centre (`python3 model/design/clip_reference.py --seed N [--plan 20]`, 12 iterations of clipping at
6.9 dB over the input RMS and brick-wall filtering):

    seed 1, 2457600 composite samples, centres +-30 MHz, clip at 6.9 dB over the input RMS, 12 iterations
      correction within +-9 MHz of each centre: PAPR 7.00 dB, EVM on the occupied band 3.71 %
      correction within +-10 MHz of each centre: PAPR 6.98 dB, EVM on the occupied band 3.40 %
    seed 2: 3.65 % and 3.34 %
    seed 1 at centres +-20 MHz: 4.09 % (PAPR 7.03 dB) and 3.75 % (PAPR 7.00 dB)

The passes (3.69% at 7.00 dB with seed 1 and the 8.75 MHz pulse) are at the limit of correction that stays on the occupied
subcarriers. Only correction placed between 9 and 10 MHz from each centre, where it is not counted by the EVM, brings the
reference under 3.5%, and only at the reference plan. A 201-tap pulse cannot put its energy there without an edge that
spills into the gap: the 9.5 MHz pulse reaches 3.51% and raises the gap by 13.5 dB. The target pair of 7.0 dB and 3.5% is
therefore not reachable with this stimulus and pulse length. The best settings that meet the PAPR and gap targets are the
9.0 MHz, window-5 Kaiser pulse at 3.65% with equal thresholds (which clip DAC words) and the least-squares pulse at
3.74%. We kept the 8.75 MHz Kaiser pulse with rising thresholds (3.81%) as the default, because it is the only one that
also kept the gap at the DAC words at both band plans, and list the EVM as missed.

Not tried: EVM with gain or per-subcarrier equalization (it lowers the figure by 0.07 to 0.09 points and is not the defined
measure), longer pulses (H is fixed at 100) and more generators (fixed by the architecture).
