Filters, tables and model figures
=================================

Each band reaches the composite through two half-band interpolators and its
placement NCO, and every CFR pass cancels peaks with one stored pulse that the
generators move to both band centres. The filters, the sine table, the pulse
and the reset defaults below are generated files, and the model runs measure
the result with the figures defined at the end.

All generated files come from ``python3 model/design/generate.py``, and
``python3 model/design/generate.py --check`` fails when a committed file
differs from what the generator would write or is missing. The design values
live in ``model/design/defaults.py``. Every generated file starts with one
comment line naming its generator, ``#`` in the decimal ``.txt`` files and
``//`` in the ``.hex`` files (which ``$readmemh`` skips) and in
``rtl/cfg_defaults.svh``.

Half-band interpolators
-----------------------

Both stages are equiripple half-bands with the passband edge at 9 MHz, which
is the edge of the 1,200 occupied subcarriers. The stopband starts at the
mirror of that edge (21.72 MHz for HB1 at 61.44 Msps, 52.44 MHz for HB2 at
122.88 Msps). We fit the stopband alone with Lawson's reweighted least
squares, because the half-band symmetry makes the passband ripple equal to the
stopband ripple. The coefficients are then rounded to the scale of 2^17 with
the gain of two folded in.

=====  ====  ==================  ===============  ================
Stage  Taps  Distinct products   Stopband peak    Passband ripple
=====  ====  ==================  ===============  ================
HB1    19    5 per odd output    -72.8 dB         0.004 dB p-p
HB2    11    3 per odd output    -85.0 dB         0.001 dB p-p
=====  ====  ==================  ===============  ================

The non-zero coefficients from the outside in are:

=====  ==================================================
Stage  Coefficients (one side, then the centre)
=====  ==================================================
HB1    518, -2531, 7956, -21509, 81132, 131072
HB2    2008, -14067, 77601, 131072
=====  ==================================================

The stopband matters most in HB1. Its image of a band at ``f_b`` sits at
``f_b + 30.72`` MHz and ``f_b - 30.72`` MHz. At the reference plan the image
of band A is centred at +0.72 MHz and that of band B at -0.72 MHz, so both
land in the middle of the gap and set its floor. HB2 images sit at
``f_b +- 61.44`` MHz. At the reference plan they fall on the other band
(31.44 MHz from band A is 1.44 MHz from the centre of band B) at -85 dB, and
at centres of -20 and +20 MHz they fall outside both channels.

We chose 19 taps for HB1 on purpose. A 23-tap HB1 reaches -85 dB and puts
the floor at -90.6 dB, and there the rounding of the three passes (about
-97 dB) alone lifts the gap change to +0.52 dB, or +0.93 dB at -20/+20 MHz,
with the same pulses. With 19 taps the floor sits about 11 dB under the
70 dB requirement and about 16 dB over the rounding noise, so the gap change
measures the pulses and not the arithmetic.

Gap floor and rounding noise
----------------------------

The sums below come from ``python3 model/design/budget.py``. Densities are
mean power densities over the gap, against the mean density over the
occupied subcarriers of both bands, for the default stimulus (composite RMS
-8 dBFS). The gap runs between the inner channel edges, from -20 to +20 MHz
at the reference plan and from -10 to +10 MHz at centres of -20 and
+20 MHz.

============================================  ============  ============
Part of the uncorrected floor                 -30/+30 MHz   -20/+20 MHz
============================================  ============  ============
HB1 and HB2 images                            -80.2 dB      -78.0 dB
16-bit rounding of the link payload           -96.4 dB      -93.4 dB
Upsampler and NCO rounding                    -95.4 dB      -95.4 dB
Estimated floor                               -80.0 dB      -77.8 dB
Measured floor (model, 5 seeds)               -81.2 dB      -79.3 dB
============================================  ============  ============

The estimate counts a rounding at the composite LSB as 1/12 LSB^2 per part,
half of that for a half-band stage (its even outputs are exact copies), and
white over 122.88 MHz. It is about 1.3 dB pessimistic because the model's
stimulus rolls off faster than the flat band assumed here.

Rounding after the uncorrected composite adds to the gap as follows. These
are upper bounds, since a pass rounds only while one of its generators runs.

============================================  =============  ==========  ==========
Source                                        Density        Adds at     Adds at
                                                             +-30 MHz    +-20 MHz
============================================  =============  ==========  ==========
Three pass roundings (``round2``)             -97.0 dB       0.086 dB    0.052 dB
DAC word rounding (``round1``), noise         -96.7 dB       0.092 dB    0.056 dB
DAC word rounding, mean of +1/2 LSB per part  tone at DC     0.277 dB    0.332 dB
============================================  =============  ==========  ==========

The mean of ``round1`` is a tone at 0 Hz, which is always in the gap. This is
why the DAC-word gap figure compares the DAC words with the uncorrected
composite rounded the same way (see Figures below).

Placement NCO. The default words 0xC1800000 and 0x3E800000 are multiples of
2^20, so the 12-bit phase is exact at the reference plan and there are no
truncation spurs. For centres of -20 and +20 MHz (0xD6555555 and
0x2AAAAAAB) the truncation error repeats every three samples and gives spurs
at 40.96 MHz from each carrier, -70.6 dBc each. They land at -20.96 and
+20.96 MHz (inside the other band) and at -60.96 and +60.96 MHz, never in the
gap. The generators use the same words, so their pulses behave the same way.
The 18-bit sine amplitude adds spurs near -110 dBc, which we neglect.

Sine table
----------

``model/coef/sine_quarter.txt`` and ``.hex`` hold
``Q[a] = round(131071 * sin(2*pi*a/4096))`` for ``a = 0..1023``. The generator
refuses to write the table if any entry lies within 10^-6 of a rounding tie.

Default pulse
-------------

The default pulse is a Kaiser-windowed sinc of 201 taps (H = 100) with its
-6 dB point at 8.75 MHz and a window parameter of 6. The table holds
``tab(h) = round(131071 * p(h) / p(0))`` for ``h = 0..100``, so ``tab(0)`` is
131071 and the outer entries are small but not zero (``tab(100)`` is 30).

==================================================  ============
Property                                            Value
==================================================  ============
Energy ``sum p(k)^2`` with ``p(0) = 1``             6.81
Mean density 9 to 10 MHz from the centre            -17.8 dB
Mean density 10 to 11 MHz from the centre           -67.5 dB
Mean density over the reference gap (10 to 50 MHz)  -79.8 dB
Mean density over the -20/+20 gap (10 to 30 MHz)    -77.1 dB
==================================================  ============

Densities are against the mean density over the occupied band. The
correction is about 29 dB below the signal at 7 dB PAPR, so its own leakage
lands near -108 dB against the in-band density, some 27 dB under the floor.
A wider pulse lowers the EVM, but with only 201 taps its edge then spills
into the gap: a -6 dB point at 9.5 MHz raises the gap by 13 to 15 dB. The
run record "Model run: EVM against PAPR" lists every pulse tried.

Reset-default configuration
---------------------------

``rtl/cfg_defaults.svh`` holds one localparam per register field and
``CFG_DEFAULT`` of type ``cfr_pkg::cfg_t`` built from them, with ``pass[0]``
for pass 1.

=====================  ==============  ===========================================
Field                  Default         Reason
=====================  ==============  ===========================================
FREQ_A                 0xC1800000      -30 MHz at 122.88 MHz
FREQ_B                 0x3E800000      +30 MHz
Table bank             0
Pass enable            1, 1, 1
Threshold T            57700, 57750,   passes 1 to 3, the last 6.94 dB over the
                       57800           default composite RMS
Window W               8 (each)        fewest dropped peaks
weight_a               32768 (each)    equal bands, half of the excess each
=====================  ==============  ===========================================

The thresholds are absolute (composite LSB), so they suit the default level.
Every cancelled peak ends at T, so the output's 0.01% point sits just above
the last pass's T and the output PAPR is about ``20*log10(T / RMS_out)``. At
the default level 57800 gives 6.97 dB, which keeps 0.03 dB of margin at both
band plans. A different input level needs every T scaled with its RMS.

The thresholds rise by 50 LSB from pass to pass. A cancelled peak ends within
a few LSB of its pass's T, often just above it, and with equal thresholds the
next pass takes it again as a candidate with a tiny excess. That holds a
generator for 201 samples while a real peak nearby is dropped, and peaks
dropped by all three passes then clip at the DAC. The rising thresholds cut
the pass 2 candidates from about 4,700 to 1,800 per 20 ms and the clipped DAC
words at the reference plan from three to nine per run to none, for 0.03 to
0.04 points of EVM.

Splitting the excess equally between the bands halves the correction energy
against giving it all to one band, because the two parts are at different
frequencies and their energies add. A window of 8 gives the same EVM as 4 at
the reference plan and drops about a fifth fewer peaks in pass 1. A window of
2 splits the envelope peaks at centres of -20 and +20 MHz, whose beat period
is 3.07 samples, and raises the EVM there by 0.7 points.

Stimulus
--------

``fawnmodel.stimulus`` makes each band as LTE-like OFDM at 30.72 Msps: a
2048-point FFT, normal cyclic prefix (160 samples for the first symbol of
each 0.5 ms slot, 144 for the other six), 1,200 used subcarriers (-600 to -1
and 1 to 600, DC unused) at 15 kHz, and 64QAM drawn from
``numpy.random.default_rng(SeedSequence([seed, band]))``. The whole record is
then shaped in the frequency domain, flat to 9.015 MHz with a raised-cosine
roll-off to zero at 9.5 MHz, so the band's own emission does not mask the
upsampler floor. The record is scaled to its level (the RMS of ``I + jQ``
against 32768) and rounded to 16 bits. The default level is -11 dBFS per band,
which gives a composite RMS of -8 dBFS of DAC full scale.

At -11 dBFS a component reaches full scale at about 5 sigma, so a 20 ms record
clips one or two samples per band, and in one run two clipped samples lifted
the gap floor by 4.7 dB. A symbol that would clip is therefore drawn again
(up to eight rounds), and ``Band.clipped`` reports any sample still
saturated, which has not happened for the seeds we ran. This removes only peaks far beyond the
0.01% point, so the PAPR figures do not depend on it.

=====================================================  ===========================================
Call                                                   Result
=====================================================  ===========================================
``ofdm_band(num_samples, seed, band=0, level_dbfs)``   ``Band`` with ``i``, ``q`` (``int64``),
                                                       ``samples`` (complex), ``symbols`` (one row
                                                       of 1,200 per OFDM symbol) and ``clipped``
``band_pair(num_samples, seed, level_dbfs)``           bands A and B (``band`` 0 and 1)
``symbol_layout(num_samples)``                         ``(start, cp)`` of every whole symbol
``subcarriers()``                                      the used subcarrier indices
=====================================================  ===========================================

``num_samples`` must be a whole number of slots (15,360 band samples), and
``level_dbfs`` defaults to -11.

Figures
-------

The reference for every figure is the uncorrected composite ``x1`` (the input
of pass 1). The corrected stream is the pass 3 output ``y3``. Both are 18-bit
composite samples, and the uncorrected composite cannot pass through the DAC
word itself because its peaks exceed DAC full scale.

=====================  ===============================================================
Figure                 Definition
=====================  ===============================================================
PAPR at 0.01%          ``P_q / P_mean`` in dB, where ``P = I^2 + Q^2`` per sample,
                       ``P_mean`` is its mean over the record and ``P_q`` is the power
                       exceeded by at most ``floor(1e-4 * N)`` of the ``N`` samples.
                       Measured on the DAC words (output) and on ``x1`` (input).
PAPR, x4 interpolated  The same on a four-times interpolated copy (Kaiser-windowed
                       sinc, 193 taps, one filter length dropped at each end).
EVM per band           Both streams are mixed down with the exact phase
                       ``n * F_b / 2^32`` and cut into one 8192-sample window per
                       OFDM symbol, starting in the middle of its cyclic prefix (the
                       upsampler delay of 23 samples fits easily). Over the 1,200 used
                       subcarriers of every symbol,
                       ``EVM = sqrt(sum |Y - X|^2 / sum |X|^2)`` with ``Y`` from ``y3``
                       and ``X`` from ``x1``. No gain or phase correction is applied.
Gap floor              Welch spectrum (8192-point Hann window, half overlap) of ``x1``.
                       Mean density over the gap against the mean density within
                       9 MHz of either centre.
Gap change             ``10*log10(G_y / G_x)``, where ``G`` is the power summed over
                       the gap bins of the same spectrum, for ``y3`` against ``x1``.
Gap change, DAC words  The same for the DAC words (times two) against ``x1`` rounded
                       with ``round1`` but not saturated, so the rounding mean cancels
                       and the output stage's saturation shows.
Dropped peaks          Candidates that found no free generator, per pass.
Spread                 Maximum minus minimum over the seeds. A target counts as met
                       only when the worst seed meets it.
=====================  ===============================================================

The gap lies between the inner channel edges, ``[f_A + 10 MHz, f_B - 10 MHz]``,
and the occupied band is 9 MHz either side of each centre.

``fawnmodel.metrics.evaluate(result, config, num_band_samples)`` returns every
figure of one ``run_path`` result as a dict. The single measures
(``papr_db``, ``interpolate``, ``evm_percent``, ``gap_floor_db``,
``gap_change_db``) take complex sample arrays and raise an error when the
record is too short for a spectrum or a whole OFDM symbol.

Model runs
----------

``python3 tools/model_run.py`` runs the default configuration at both band
plans for seeds 1 to 3 (``--full`` for the five seeds of the run records,
``--seeds`` for any others), 614,400 band samples per run
(2,457,600 composite samples, 20 ms), prints the configuration and every
figure per seed with its mean and spread, and exits with 1 when a target is
missed. About 20 seconds on 10 cores for five seeds at both plans.

At the default configuration (five seeds) the output PAPR (6.97 dB at the
reference plan, 6.99 dB at -20/+20 MHz), the gap change on ``y3`` (+0.064 dB
and +0.120 dB at worst), the gap change at the DAC words (-0.06 dB and
+0.20 dB) and the gap floor (-81.2 dB and -79.3 dB) meet their targets. The
per-band EVM does not: 3.73 to 3.82% at the reference plan and 4.16 to 4.24%
at -20/+20 MHz, against 3.5%.

A floating-point clip-and-filter reference (``model/design/clip_reference.py``)
that confines the correction to the occupied subcarriers needs 3.65 to 3.71%
for the same stimulus at 7.0 dB, so the passes are close to that limit. Only
correction placed between 9 and 10 MHz from each centre brings the reference
to 3.34 to 3.40%, and a 201-tap pulse cannot put it there without spilling
into the gap. At -20/+20 MHz even that reference needs 3.75%.

The run records "Model run: default configuration", "Model run: EVM against
PAPR", "Model run: gap at the DAC words" and "Model run: uncorrected gap
floor" give the figures and every attempt.
