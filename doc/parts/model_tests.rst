Model tests
===========

The model tests check the bit-exact model against the rules of this
specification. They are written from the specification and not from the
model, so every figure they expect is computed either by hand or by a small
reference in ``tests/model/spec_reference.py`` that types the arithmetic in
again (bitwise CRC, frame layout, sine table, peak test, CORDIC, split,
allocation, generator, pass and placement NCO). Run them from the repository
root with ``python3 -m pytest``. The whole run takes about 15 s.

Each test was seen to fail once on a bad input. We planted one fault at a
time in a scratch copy of the model or of the stimulus (for example an
initial CRC value of zero, lock after two frames, a generator one sample
late, a resume marker that survives a loss, or a commit that reaches each
pass a frame later) and checked that the run failed.

========================================================  ====================================================  ==========================
Test                                                      What it shows                                         Rule
========================================================  ====================================================  ==========================
``test_link``: CRC check value, frame CRC                 CRC-32/BZIP2 gives ``0xFC891918`` for ``123456789``,  Link
                                                          and the model's CRC of random frames equals a
                                                          bitwise CRC from the polynomial
``test_link``: lane words, wire order                     sync word, header flags and ``seq``, lanes 0 to 3 in  Link
                                                          slot order, CRC in lane 4, most significant bit
                                                          first, ``seq`` wraps at 4096
``test_link``: hunt at offsets 0 to 79                    lock behind random filler at every bit offset, slots  Link
                                                          and positions of the written frames
``test_link``: lock, no lock, invalid frame, unlock       lock on the third good frame and none after two, a    Link
                                                          bad frame in lock is four invalid zero slots, three
                                                          bad frames keep lock and four drop it
``test_link``: band flags                                 a band whose flag is clear is written as zero         Link
``test_nco``: sine table, symmetry, truncation            quarter-wave table, quadrant rules, ``C(0) =          Sine table
                                                          131071``, ``S(0) = 0``, ``p = ph >> 20``
``test_nco``: generator phase                             phase zero at ``k = 100`` for both band plans and     CFR pass (generator)
                                                          arbitrary words, whole pulse bit-exact
``test_nco``: placement phase                             phase zero at every ``16 * k_anchor``, combiner       Placement NCO, Combiner
                                                          output bit-exact
``test_isolated_peak``: CORDIC and split                  excess and split bit-exact, the parts add to alpha    CFR pass (excess, split)
``test_isolated_peak``: tolerance over the excess range   a lone peak ends within the isolated-peak tolerance   CFR pass
                                                          for ``T`` from 4096 to 150000 and an excess up to
                                                          79593 LSB
``test_isolated_peak``: every generator                   the same for generators 0, 1 and 2 of a pass, both    CFR pass (allocation)
                                                          band plans, weights 0 to 1.0
``test_isolated_peak``: every pass                        the same through the whole path for every generator   CFR pass
                                                          of passes 1, 2 and 3
``test_isolated_peak``: faults                            a generator one sample early or late, or one NCO      CFR pass
                                                          step off, misses the check at both band plans from
                                                          an excess of 30 LSB, and a fault in another
                                                          generator does not
``test_peak_detect``: beating peak                        a two-band peak gives one candidate for ``W = 2..8``  CFR pass (peak test)
                                                          (``W = 3..8`` at -20/+20 MHz), also through the
                                                          upsamplers, while a three-sample test splits it
``test_peak_detect``: random data, per-sample values      candidates equal the reference and lie at least ``W   CFR pass (peak test)
                                                          + 1`` apart
``test_peak_detect``: ties, threshold                     the earlier of equal samples wins, and ``m > T*T``    CFR pass (peak test)
                                                          is strict
``test_allocation``                                       a fourth candidate within ``L`` is dropped, a         CFR pass (allocation)
                                                          candidate at ``n0 + 201`` goes to generator 0, the
                                                          lowest free generator wins, ``L`` holds through a
                                                          shorter and a longer table, a dropped peak is left
                                                          in place, a short pulse is centred
``test_latency``                                          five link histories (clock stop, lanes low, link      Link, Mute, Composite path
                                                          reset, CRC errors) with the same anchor give equal
                                                          DAC words at equal indices wherever both depend only
                                                          on frames both released, also across a ``seq`` wrap,
                                                          and the output depends on released frames only
``test_mute``                                             muted until the first anchor and from ``MUTE_INDEX``  Mute, Output stage
                                                          to the next ``16 * k_anchor``, a second loss keeps
                                                          the mute, output rounding and saturation
``test_commit``                                           each pass switches at the commit index for a band B   Commit, CFR pass
                                                          retune, threshold, window, weight, enable and table   (configuration of a pulse)
                                                          bank, pulses keep the configuration of their peak,
                                                          the placement phase stays continuous
========================================================  ====================================================  ==========================

Choices where the specification is silent
-----------------------------------------

The latency and mute tests need a ``MUTE_INDEX`` for each loss. The latency
tests latch the loss of frame ``k`` at ``16 k - 324``, the latest index at
which the output before it can still depend only on released frames, because
the pass 3 output at ``n`` needs the combiner output up to
``n + 3 (H_max + 8)``. The case of a link lost again 3 us (23 frames) after it
came back uses a lag of 35 frames between a frame's release slot and the
output stage, so the anchor's resume marker is still in the pipeline at the
second loss.

The isolated-peak check is taken to hold for ``T >= 4096`` and for an excess
up to ``262143 / (2 K) = 79593`` LSB, the most that ``E`` can hold. A larger
excess is clamped and its remainder is left to the next pass.

At the -20/+20 MHz band plan the envelope of a two-band peak beats every 3.07
samples, so ``W = 2`` splits the peak there and ``W`` must be at least 3. A
two-band peak with an envelope twice as wide as that of a 20 MHz band (a
narrow carrier) and its maximum half-way between two samples gives two
candidates 5 samples apart for ``W = 2..4`` at the -30/+30 MHz plan. That case
stays in as a failing test (``test_wide_beating_peak_gives_one_candidate``).
