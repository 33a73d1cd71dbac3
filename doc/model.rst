Bit-exact model
===============

The model computes every value of the data path from the link bits to the DAC
words in integer NumPy arithmetic. Each stage works on whole arrays indexed by
the aligned index ``n``, so one run of the path is a sequence of array
operations and only the allocation walks its candidates one at a time. The
calls and file formats are listed in the model interface. This part gives the
rules that the specification leaves open and derives the tolerance of the
isolated-peak check.

The whole path runs on 2**23 composite samples (68 ms of signal) in about
15 s on one core, with 2**21 band samples per band as input. The stimulus is
generated separately and is not counted. Every stage keeps ``int64`` values. The widest intermediate is the CORDIC register
(22 bits) and the widest sum is the placement product (37 bits), so no object
integers are needed. The CORDIC stages check their 22-bit range on every call
and raise an error if a value would not fit.

Link
----

The sender model builds one frame per frame period and advances ``seq`` in
every period, driven or not. A period that is not driven (``off``) produces no
bits at all, because the forwarded clock stops with the data. A period with
the clock running and the lanes low is written as five zero words.

The deframer examines one 64-bit frame at a time at one alignment for all
five lanes. We chose the rules below so that one CRC checker is enough.

* While hunting, every bit position of lane 4 is compared with the sync word.
  The first match starts a candidate frame, which is checked in full.
* A frame is good when its sync word matches and its CRC checks. The reserved
  header bits 13:12 are not checked.
* After a bad frame the hunt resumes at the end of that frame. The bits of a
  frame that has been checked are never searched again.
* Three good frames in a row give lock. The third of them is the first frame
  written to the FIFO.
* In lock, a bad frame is written as four zero slots marked invalid, with no
  sequence number. The fourth bad frame in a row drops lock and is not
  written.
* The payload of a band whose flag is clear is written as zero.

A link-domain reset returns the deframer to hunting (``Deframer.reset``). The
model does not reset it by itself when the sender stops, because the reset
comes from the clock-loss monitor and its timing is the testbench's to state.

Release and mute
----------------

Which frames reach the composite side depends on lock time, the release
offset and the capture edge, so the model takes the outcome from the
composite side's registers, as the specification requires. Each link-up is
described by its anchor frame ``k_anchor`` and ``RESUME_SEQ`` and, if it ends
in a loss, by ``MUTE_INDEX`` and ``LAST_SEQ``. Composite frames
``k_anchor .. k_last`` carry released frames in FIFO order, and every other
frame is four zero slots.

``k_last`` is not read from the hardware. It is the smallest frame index at
or after ``MUTE_INDEX / 16`` whose distance from the anchor matches
``LAST_SEQ - RESUME_SEQ`` modulo 4096. This is exact because the loss is
declared at frame ``k_last + 1`` while the output stage shows a sample that
is some 30 to 40 frames older (the composite pipeline), and that lag is far
below the 4096 frames after which ``seq`` repeats.

The output is muted for ``n < 16 * k_anchor`` of the first link-up, and from
``MUTE_INDEX`` up to ``16 * k_anchor`` of the next link-up. A loss whose
``MUTE_INDEX`` lies before its own anchor's ``16 * k_anchor`` means that the
resume marker was still in the pipeline and was discarded, so that link-up
never lifts the mute. For this rule the composite side must latch
``MUTE_INDEX`` at every loss, also when the output is already muted.

Composite path
--------------

The half-band formula of the specification is causal, and the model keeps it
as written. The output of HB2 at index ``r`` is the composite sample ``n = r``,
so the group delay of both stages is part of the aligned index. For example,
with the 19-tap HB1 and the 11-tap HB2, band sample ``j`` reaches its centre
tap at ``n = 4j + 2 * 9 + 5 = 4j + 23``.

The placement NCO starts at phase zero at configuration and at every
``16 * k_anchor``. The increment from ``n`` to ``n + 1`` is the frequency word
in effect for sample ``n``, so a commit at ``n = 16k`` first changes
``phi(16k + 1)``. A pass that is disabled for sample ``n`` never takes ``n``
as a candidate. Pulses that started before the pass was disabled run to
their end, and the subtract stays in place.

The weight register reaches 131071 (almost 2.0). The split takes a weight
above 65536 as 65536, as in the specification (CFR pass, Split), so
``alpha_A`` never exceeds ``alpha`` in magnitude and always stays within 18
bits.

The peak test needs up to 8 samples beyond ``n``, and a pulse reaches 100
samples back, so the output of pass ``p`` at ``n`` depends on the combiner
output up to ``n + 108 p``. The model treats samples after the end of a run as
zero. The last 324 samples of a run can therefore differ from the hardware,
and the testbench must run the model over at least that many samples more
than it compares.

The configuration is given per commit epoch, and each stage looks it up at the
index the specification names. The placement NCO and the peak test use the
epoch of sample ``n``. The split weight, the generator frequency words and the
table bank use the epoch of the pulse's ``n0``, so a pulse keeps the bank of
its own ``n0`` over all 201 samples, even where they reach across a commit.

Pulse classes
-------------

With four carriers every grant of a pass gets a class, in grant order, by the
credit rule of the specification. The measure is ``e = q * q`` with
``q = E >> 6``, where ``E`` is the CORDIC's excess after its clamp at the
peak sample. At each grant the credit ``c`` of class 0 grows by ``s_0 e``
with ``s_0 = 65536 - min(s_1, 65536)``, and the grant is class 0 when the
grown credit meets ``2 c >= 65536 e``, which then takes ``65536 e`` off it. A share
above 65536 is therefore taken as 1.0, and with a share of 1.0 every grant
with ``e > 0`` is class 1 and every grant with ``e = 0`` class 0. The share is
the one in effect at the peak sample.

The credit is zero before the first grant at or after each clear point. The
model takes as clear points the first sample of every configuration epoch
and the first sample ``16 * k_anchor`` of every link-up. An epoch counts even
when it repeats the configuration before it, because the commit marker clears
the credit whatever the commit changes. A grant's class then picks the split
weight (``PASSn_WEIGHT_A`` or ``PASSn_WEIGHT_A1``), the two generator words
and the table bank of that class, each at the grant's ``n0``. Preemption does
not look at classes: the victim is chosen by key alone, and the new grant takes
its class from the credit like any other.

The class 1 generator words are formed from FREQ and the offsets modulo
2**32 (``Config.generator_words``). With every ``PASSn_SHARE1`` at zero, every
grant is class 0 and the output is release 1.0's whatever the class 1
settings are.

Isolated-peak tolerance
-----------------------

At a peak ``x(n0)`` with ``|x| > T`` and no other pulse of the pass within
100 samples, the pass output should lie on the threshold circle. The
isolated-peak check is::

    | |y(n0)| - T | <= PEAK_TOLERANCE = 12 composite LSB

or, in integers for an RTL assertion,
``(T - 12)**2 <= yI**2 + yQ**2 <= (T + 12)**2``. It applies when
``T >= 4096`` and ``|x| - T <= 79500``. Above that excess the CORDIC clamps
``E`` at 262143, which limits ``|alpha|`` to ``262143 / (2 K) = 79593`` LSB,
and the rest of the peak is left to the next pass.

At the peak both generator phases are zero, so ``C(0) = 131071`` and
``S(0) = 0`` for both bands. The two band parts add back to ``alpha`` inside
the generator, and the error is independent of the band plan and of the split
weight. Because ``y(n0) - x T/|x| = alpha_ideal - correction``, the magnitude
error is at most the component of the correction error along ``x``, plus the
component across ``x`` squared over ``2T``. We bound each source on its own
and add the bounds.

The error of one register unit of ``X - TK`` reaches ``alpha`` with the weight
``96667 / 2**17 * K16 / 8 = 0.152`` composite LSB, where
``K16 = 1.6467602579`` is the gain of 16 micro-rotations. A truncation of
``>>> i`` leaves an error below one unit in each of ``X`` and ``Y``, which the
later micro-rotations scale by ``g_i = prod(sqrt(1 + 4**-j), j = i+1..15)``.

=============================  ===========  ==========================================
Source                         Bound (LSB)  Reasoning
=============================  ===========  ==========================================
Vectoring truncation           2.44         ``0.152 * sum(g_i (1 + 2**-i), i = 1..15)``,
                                            the ``Y`` error turns into ``X`` by at
                                            most ``2**-i``
TK rounding                    0.08         half a register unit
E truncation                   0.15         one register unit of ``X - TK``
Z rounding                     0.21         ``K16 * 0.5 / 4``
Rotation truncation            5.32         ``sqrt(2) * sum(g_i, i = 1..15) / 4``
``alpha`` rounding             0.71         half an LSB per component
Generator rounding             1.59         ``round17``, ``round15`` and ``round2``,
                                            ``0.5 + 0.125 + 0.5`` per component
Centre gain                    1.21         ``(1 - (1 - 2**-17)**2) * 79593``
CORDIC gain constants          0.17         107922 and 96667 against ``K16``
Cross-track error at T = 4096  0.02         about 11 LSB across ``x``, squared over
                                            ``2T``
Total                          11.90        rounded up to 12
=============================  ===========  ==========================================

The residual angle after 16 vectoring steps is below ``atan(2**-15)``, which
shortens ``X`` by less than ``5e-10`` of itself and turns ``alpha`` by up to
2.4 LSB across ``x``. That turn is counted in the cross-track line only.

The bound is reached only if every truncation falls the same way, which does
not happen in practice. A search over 23.0 million random peaks found errors
from -3.7 to +5.4 LSB. The threshold was uniform from 4096 to 180000, the
angle uniform, and the excess log-uniform from 1 to 79500 for half of the
peaks and uniform for the other half. The axes, the diagonals and the ends of
the excess range were added on a fixed grid. The largest errors come with
the largest excess, where the centre gain adds its 1.2 LSB. On 68 ms of
two-band OFDM traffic with the reset-default configuration, every isolated
peak of every pass stayed between -2.5 and +2.2 LSB at both band plans
(about 30,000 peaks per plan).

The check must fire when a generator is one sample or one NCO step off. We
take one NCO step as one frequency word, the phase a generator would have if
its NCO started one cycle early or late. With the reference band plan
(-30 and +30 MHz) a fault turns each band part by about 88 degrees, and the
check fires on every peak from an excess of 16 LSB. With -20 and +20 MHz the
turn is 59 degrees, which leaves only ``1 - cos(59)`` (0.48) of the excess
standing, so the check fires from 32 LSB. These figures were scanned in steps of 2 LSB
on 20,000 peaks per step, for split weights of 0, 0.5 and 1.0 and both signs
of either fault, with the default pulse table. A one-sample fault also
scales the centre by ``tab(1) / tab(0)`` (0.967 for the default table), so the
scan must be repeated when the default table changes. A test of the check
must therefore use a peak at least 64 LSB above the threshold, and the
tolerance script fails if either band plan needs more than that.

A phase error of one 12-bit phase step (0.088 degrees) is a different fault.
It would show only above an excess of about 7800 LSB, so the check cannot
find it, and the phase must be covered by the bit-exact comparison.


Model interface
---------------

The bit-exact model is the Python package ``fawnmodel`` in ``model/``. It
uses integer NumPy arithmetic throughout (``int64``) and computes every value
of the data path exactly as the specification defines it, in the aligned
index. Import it with ``model/`` on ``PYTHONPATH``. Coefficient files are read
from ``model/coef/`` unless the environment variable ``FAWN_COEF_DIR`` names
another directory. A missing coefficient or pulse file raises
``FileNotFoundError``, never a default. The sine table is computed from its
definition.

Arrays of samples are ``numpy.int64`` unless stated. Band streams may be given
as complex arrays with integer values or as a pair ``(i, q)`` of integer
arrays. A configuration that changes over time is given as a list of epochs
``[(start_index, value), ...]`` sorted by start, the first at index 0. The
value of an epoch holds from its start up to the start of the next.

Tables
~~~~~~

``fawnmodel.tables``

==========================================  ===================================================
Call                                        Result
==========================================  ===================================================
``load_sine()``                             quarter-wave table ``Q[0..1023]``, computed from its
                                            definition and checked against
                                            ``sine_quarter.txt`` when that file exists
``sine(p)``, ``cosine(p)``                  ``S(p)``, ``C(p)`` for 12-bit phase arrays ``p``
``phase12(ph)``                             ``ph >> 20`` for 32-bit phase arrays
``load_halfband(name)``                     ``'hb1'`` or ``'hb2'``, full-length coefficients
                                            including the centre 131072
``load_pulse(name='default')``              ``tab[0..100]`` from ``pulse_<name>.txt``
==========================================  ===================================================

Link
~~~~

``fawnmodel.link``

A sender frame is a ``Frame(k, seq, lanes)`` record, where ``k`` is the frame
period of the sender and ``lanes`` holds five 64-bit lane words (bit 63 is
sent first). ``lanes`` is ``None`` for a period in which the sender does not
drive the link (forwarded clock stopped). ``seq`` advances every period,
driven or not.

=================================================  ==================================================
Call                                               Result
=================================================  ==================================================
``crc32(data)``                                    CRC-32/BZIP2 of ``bytes``
``frame_bytes(seq, a_on, b_on, band_a, band_b)``   the 36 bytes covered by the CRC. ``band_a`` and
                                                   ``band_b`` are four ``(i, q)`` slots each
``build_frame(seq, band_a, band_b, a_on, b_on)``   five lane words. The flags default to true
``make_frames(band_a, band_b, seq0, a_on, b_on)``  one ``Frame`` per four band samples, ``k`` from 0,
                                                   ``seq`` from ``seq0`` (default 0)
``flip_bit(frames, k, lane, bit)``                 copy with one bit inverted (``bit`` 63 is the
                                                   first on the wire)
``drop_frames(frames, k_start, k_stop, mode)``     copy with periods ``k_start <= k < k_stop`` either
                                                   ``'off'`` (not driven) or ``'zero'`` (clock runs,
                                                   all lanes low)
``lane_bits(frames, offset=0)``                    five ``uint8`` bit arrays, driven periods only,
                                                   preceded by ``offset`` zero bits
``Deframer()``                                     bit-level deframer, state kept across ``feed``
                                                   calls
``Deframer.feed(bits)``                            list of ``FrameRecord`` written to the FIFO
``Deframer.reset()``                               back to hunting (a link-domain reset)
=================================================  ==================================================

``FrameRecord`` has the fields ``seq`` (``None`` for an invalid frame),
``valid``, ``a_on``, ``b_on``, ``slots`` (``int64`` array of shape (4, 4),
row ``s`` holding band A I, band A Q, band B I, band B Q, already zero where
a band flag is clear or the frame is invalid) and ``bit`` (position of the
frame's first bit in the bits fed so far). The locked state and the number of
frames seen are available as ``Deframer.locked`` and ``Deframer.stats``.

Pass
~~~~

``fawnmodel.cfr``

==============================================================  ==================================================
Call                                                            Result
==============================================================  ==================================================
``PassConfig(enable, threshold, window, weight_a, ...)``        frozen dataclass, one pass's registers
                                                                ``enable``, ``threshold``, ``window``,
                                                                ``weight_a``, ``preempt``, ``share1``
                                                                (``PASSn_SHARE1``) and ``weight_a1``
                                                                (``PASSn_WEIGHT_A1``), defaults true, 0, 2,
                                                                32768, false, 0 and 32768
``candidates(i, q, threshold, window, enable)``                 candidate indices. The last three may be scalars
                                                                or per-sample arrays
``cordic_excess(i, q, threshold)``                              ``(alpha_i, alpha_q)`` arrays
``clamped_excess(i, q, threshold)``                             ``E``, the CORDIC's excess after its clamp (0 to
                                                                ``E_MAX`` = 262143)
``energy_measure(excess)``                                      ``e = (E >> 6)**2``
``grant_classes(energy, share1, cleared)``                      ``(classes, credits)`` of grants in grant order,
                                                                with ``cleared`` set for a grant that starts
                                                                from ``c = 0``
``clears_before(peaks, clears)``                                the ``cleared`` flags: a clear point lies after
                                                                the grant before and at or before this one
``split(alpha_i, alpha_q, weight_a)``                           ``(a_i, a_q, b_i, b_q)``
``allocate(cands, num_gens=3, length=201)``                     ``(allocations, dropped)``, a list of ``(n0, gen)``
                                                                and a list of ``n0``
``allocate_by_power(cands, power, ...)``                        ``(allocations, dropped, cuts)``, the allocation
                                                                with preemption or a reserve
``Preemption(rule="peak", level=0, cut=True)``                  frozen dataclass, a preemption rule for
                                                                ``allocate_by_power`` and ``run_pass``
``SPECIFIED_PREEMPTION``                                        ``Preemption("peak", 0, True)``, the rule of the
                                                                specification
``PREEMPT_KEY_SHIFT``                                           18, the key of a candidate is its power
                                                                ``xI**2 + xQ**2`` shifted right by this
``pulses(a_i, a_q, b_i, b_q, freq_a, freq_b, tab)``             generator outputs ``(c_i, c_q)``, arrays of shape
                                                                (P, 201) for ``n0 - 100 .. n0 + 100``
``run_pass(xi, xq, cfg, table, freq_a, freq_b, inject, ...)``   ``(yi, yq, info)``
``isolated_peak_error(i, q, threshold, ...)``                   ``|y(n0)| - T`` of one pass on a single peak
``peak_residual(i, q, threshold, ...)``                         ``(yI, yQ)`` at isolated peaks, vectorised
``isolated_peaks(xi, xq, yi, yq, info)``                        ``(n0, |y(n0)| - T)`` for every isolated peak of a
                                                                ``run_pass`` result
``PEAK_TOLERANCE``                                              tolerance of the isolated-peak check (12 composite
                                                                LSB)
``T_CHECK_MIN``, ``EXCESS_CHECK_MAX``                           range of the check (4096 and 79500)
==============================================================  ==================================================

In ``run_pass``, ``cfg`` is a ``PassConfig`` or an epoch list of them,
``table`` is a 101-entry array or an epoch list of arrays, and ``freq_a`` and
``freq_b`` are integers or epoch lists. Each value is looked up at the tested
sample (threshold, window, enable, preempt) or at the pulse's ``n0`` (weight,
table, frequency words). ``info`` contains ``candidates``, ``allocations``,
``dropped``, ``alpha`` (array of shape (C, 2) for every candidate),
``split`` (shape (C, 4)), ``threshold`` (the threshold each candidate was
tested with) and ``preempted``, and for the classes ``classes`` (0 or 1 per
grant, in the order of ``allocations``), ``energy`` (``e`` per grant),
``credits`` (class 0's credit after each grant) and ``pulses`` (the grants of
class 0 and of class 1). ``preempted`` is the list of cuts, one
``(n0, gen, taps)`` for every pulse that lost its generator, with ``n0`` the
victim's peak, ``gen`` the generator and ``taps = n1 - n0`` the number of
taps the victim keeps, ``n1`` being the new peak. It is empty when the pass
did not preempt. A candidate that preempts is listed in ``allocations`` and
not in ``dropped``, and its victim stays in ``allocations`` as well.

Preemption follows the preempt bit of each candidate's own sample. When no
candidate of the run has the bit set, ``run_pass`` allocates with
``allocate``, the sequential rule. Otherwise it calls ``allocate_by_power``
with ``SPECIFIED_PREEMPTION`` and one flag per candidate, taken from the
configuration epoch of that candidate's sample, so a commit that sets or
clears the bit applies from the first candidate tested in the new epoch. A
candidate with its flag set that finds every generator busy takes the
generator holding the smallest key, the lowest-numbered one among equal keys,
when its own key is strictly larger. Otherwise it is dropped. The victim keeps
its first ``n1 - n0`` taps (samples ``n0 - 100 .. n1 - 101``), and the rest of
its pulse is never added, while the new pulse at ``n1`` runs its whole window.
In the example of the specification (CFR pass, Preemption) the peak at 470
takes generator 1 from the peak at 330, and ``preempted`` holds
``(330, 1, 140)``. The ``preempt`` and ``reserve`` keywords below change
this for model studies.

``allocate_by_power(cands, power, num_gens=3, length=201, preempt=None,
reserve=0, enabled=None)`` walks the candidates in order with their power
``|x|**2`` beside them. With ``preempt`` a ``Preemption``, a candidate that
finds every generator busy may take one. Rule ``"peak"`` picks the generator
holding the smallest key (lowest-numbered on a tie) and rule ``"oldest"`` the
one granted first. In both, the candidate takes the victim only when its
``|x|`` is above ``level`` and its key is strictly larger than the victim's.
``enabled`` (one flag per candidate, all set when ``None``) limits preemption
to the candidates whose flag is set. A candidate with ``|x|`` at most
``reserve`` is dropped when it would take the last free generator. ``cuts``
has the form of ``info["preempted"]``. With ``preempt=None`` and
``reserve=0`` the allocations and drops are those of ``allocate``.

The full call is ``run_pass(xi, xq, cfg, table, freq_a, freq_b, inject=None,
excess=None, span=None, busy=None, generators=3, preempt=None,
reserve=None, table1=None, freq_a1=None, freq_b1=None, clears=())``.
``table``, ``freq_a`` and ``freq_b`` are class 0's bank in use and generator
words, and ``table1``, ``freq_a1`` and ``freq_b1`` class 1's, each a value or
an epoch list. Without them class 1 takes the default pulse and class 0's
words. The credit clears at the start of every epoch of ``cfg`` and of every
table and word list, and at every index in ``clears``. A class 1 table must
have as many entries as class 0's. The keywords from ``excess`` to
``reserve`` replace parts of the specified pass for model studies, and with
all of them at their defaults the pass is the one of the specification. The
class measure always comes from the CORDIC's ``E``, also when ``excess``
replaces the CORDIC:

===============  ==================================================================
Keyword          Replaces
===============  ==================================================================
``excess``       the CORDIC, by a function ``excess(i, q, threshold)`` returning
                 ``(alpha_i, alpha_q)``
``span``         the 201-tap pulse, by ``span = (pre, post)`` with ``table``
                 holding the whole pulse ``p(-pre..post)``
``busy``         the busy length of a generator (``pre + post + 1`` by default)
``generators``   the number of generators (3)
``preempt``      the preempt bits, by a ``Preemption`` that every candidate of the
                 pass may use whatever its bit. With ``cut=False`` a victim runs to
                 its end, as if a spare generator finished it, which no allocator
                 of three generators can build
``reserve``      ``|x|`` at or below which a candidate may not take the last free
                 generator
===============  ==================================================================

The run record *Model study: peaks that every pass drops* uses these keywords
through ``tools/model_run.py``. Its preemption rows set ``preempt``
(``--preempt``, ``--preempt-level`` and ``--preempt-keep`` for ``rule``,
``level`` and ``cut=False``) in the passes named by ``--preempt-passes``,
with every preempt bit clear. Its other rows set
``generators`` (``--generators``) and ``reserve`` (``--reserve``), and the
planned configuration sets ``excess`` and ``span`` (``--excess rsqrt``,
``--span``).

``inject`` places a fault in one generator for the isolated-peak check. It is
a dict with ``gen`` and one of ``sample_offset`` (the pulse of that generator
is placed one sample late for ``+1`` or early for ``-1``) or ``phase_steps``
(both band NCOs of that generator start ``+1`` or ``-1`` frequency steps off,
so the phase at the peak instant is ``phase_steps * F_b`` instead of zero).

``isolated_peak_error(i, q, threshold, freq_a=0, freq_b=0, weight_a=32768,
table=None, inject=None)`` runs one pass on a stream that is zero except for
the sample ``(i, q)`` and returns the float ``sqrt(yI**2 + yQ**2) - T`` at
that sample. The check passes when its magnitude is at most
``PEAK_TOLERANCE``. ``peak_residual(i, q, threshold, freq_a=0, freq_b=0,
weight_a=32768, tab=None, sample_offset=0, phase_steps=0)`` computes the same
output directly for arrays of peaks, with the fault in the generator that
takes the peak. ``isolated_peaks`` applies the same check in running
traffic to every allocated peak that has no other pulse of the pass within
100 samples, a threshold of at least ``T_CHECK_MIN`` and an excess of at most
``EXCESS_CHECK_MAX``. ``python3 -m fawnmodel.tolerance`` prints the bound,
runs the random search and the detection scan, and exits non-zero on a
failure. The same check in integer form, for the RTL assertion, is
``(T - PEAK_TOLERANCE)**2 <= yI**2 + yQ**2 <= (T + PEAK_TOLERANCE)**2``.

Path
~~~~

``fawnmodel.path``

``Config(freq_a, freq_b, table_bank=0, passes=(PassConfig(), PassConfig(),
PassConfig()), offsets=(0, 0, 0, 0), table_bank1=0, gain=0)`` holds one committed
configuration. ``offsets`` are ``OFFSET_A0``, ``OFFSET_A1``, ``OFFSET_B0``
and ``OFFSET_B1`` in that order, ``table_bank1`` is class 1's bank in use and
``gain`` is ``COMPOSITE_GAIN``. The combiner takes ``sat18((P_A + P_B) << g)``
and the output stage ``sat16(round_gain(y, g))``, ``(y + 2**g) >> (1 + g)``,
each with the gain of the sample's own epoch.
``Config.generator_words(t)`` gives ``(F_A,t, F_B,t)``, the band word plus
the class's offset modulo 2**32. ``LinkUp(k_anchor, resume_seq=None,
last_seq=None, mute_index=None, k_last=None, reset=False)`` describes one
period of link-up on the composite side: the anchor frame ``k_anchor`` (composite frame
index, so the phase clear and the end of the mute are at ``16 * k_anchor``),
the ``RESUME_SEQ`` and, if the period ends in a loss, ``LAST_SEQ`` and
``MUTE_INDEX``. ``LinkUp.k_last`` is derived as the smallest
``k >= MUTE_INDEX // 16`` with ``k - k_anchor = LAST_SEQ - RESUME_SEQ``
modulo 4096, unless ``k_last`` is given directly. ``reset`` marks a link-up
that a composite reset ended, whose frames more than 8 frames past
``MUTE_INDEX / 16`` never reach the output.

============================================================  ==================================================
Call                                                          Result
============================================================  ==================================================
``run_path(band_a, band_b, epochs, tables, ...)``             ``PathResult``, with the keywords ``links``,
                                                              ``invalid`` and ``tables1`` given below
``run_plain(band_a, band_b, config, table)``                  ``run_path`` with one epoch, both banks equal and
                                                              the link up from ``k = 0``
``composite_bands(records, links, num_frames)``               ``(band_a, band_b)`` in composite frame order,
                                                              taken from deframer records
``run_link(frames, epochs, tables, links, num_frames)``       ``run_path`` on the frames that a ``Deframer``
                                                              releases from ``frames``, through
                                                              ``composite_bands``
``mute_mask(links, num_samples)``                             boolean array, true while muted
``released_frames(links, num_frames, invalid)``               boolean array, true for released frames
``halfband(u, coef)``                                         one half-band stage
``upsample(i, q, hb1, hb2)``                                  both stages of one band
``nco_phase(freq, clears)``                                   placement NCO phase per sample
``place(i, q, phase)``                                        placement mixer
``anchor_clears(links)``                                      ``16 * k_anchor`` of every link-up, where the
                                                              credits clear
============================================================  ==================================================

``run_path`` takes ``links=None`` and ``invalid=()`` by default. In it,
``band_a[j]`` and ``band_b[j]`` are the payload of band sample
``j = 4k + s`` as it would arrive if frame ``k`` were released. Band samples of
frames outside every link-up (``k < k_anchor`` or ``k > k_last``) and of the
frames listed in ``invalid`` are replaced by zero. ``epochs`` is a list of
``(COMMIT_INDEX, Config)``, the first at 0, every start a multiple of 16.
``tables`` is a sequence of the two banks, each 101 entries, or one such pair
per epoch when a bank is reloaded during the run (the contents of both banks
as they stand at that commit). ``tables1`` holds class 1's two banks in the
same forms, and without it both banks hold the default pulse. ``links`` is a
list of ``LinkUp``, ``None`` meaning one link-up anchored at ``k = 0``
without loss. The run covers ``n = 0 .. 4 * len(band_a) - 1``. Every pass
gets the class 0 and class 1 tables and words of each epoch and clears its
credit at every epoch and at ``anchor_clears(links)``.

``PathResult`` has these fields, all arrays indexed by ``n``:

====================  ==================================================
Field                 Content
====================  ==================================================
``up_a``, ``up_b``    upsampler outputs ``(i, q)``
``x1``                combiner output ``(i, q)``, the input of pass 1
``passes``            list of three ``(i, q)``, the outputs of passes 1
                      to 3
``info``              list of three ``run_pass`` info dicts
``mute``              boolean mute mask
``dac_i``, ``dac_q``  ``int16`` DAC words, zero while muted
``gain``              composite gain of each sample
====================  ==================================================

Host
~~~~

``fawnmodel.host`` holds the reference band plans and computes the registers
that a host writes for them. ``PLANS`` maps ``"30"`` and ``"20"`` (release
1.0's plans at -30/+30 and -20/+20 MHz) and ``"4c30"`` and ``"4c20"`` (the
four-carrier plans, in release 2.1's shipping configuration) to ``Plan``
records, and ``RELEASE2_PLANS`` maps ``"4c30"`` and ``"4c20"`` to release
2.0's configuration of the same plans, so that a host written for release 2.0
can still be run. ``plan_by_name(name)`` accepts the four names of ``PLANS``
and ``"release2:4c30"`` and ``"release2:4c20"``, and raises ``ValueError`` for
any other.

A ``Plan`` has its band centres ``band_hz``, its ``carriers``
(``PlanCarrier(name, width_hz, centre_hz, allowance)``, named ``A0``, ``A1``,
``B0`` and ``B1`` by band), the band level ``level_dbfs`` and the host's
choices: the names of its two class tables (``tables``), the class centres
(``class_centres_hz``, the values of ``OFFSET_A0``, ``OFFSET_A1``,
``OFFSET_B0`` and ``OFFSET_B1`` in Hz), the passes that may grant class 1
(``class1_passes``), its own pass thresholds, each pass's fraction of the
measure ``e`` at those thresholds (``pass_fractions``, with the run that gave
them in ``fractions_run``), the carriers configured at zero power (``muted``)
and the formula (``"2.1"`` or ``"2.0"``). A plan without tables or centres
puts class ``t`` on the carrier pair ``(A_t, B_t)``, at the carriers' own
offsets with the table of the narrower width, as release 2.0 did.
``EXAMPLE_PLANS`` holds the two worked examples at the formula's limits.
A point of the operating range is a ``Plan`` as well, made by
``operating_point(plan, level_a_dbfs, level_b_dbfs, off, ratio_db)``: it sets
``level_dbfs`` and ``level_b_dbfs`` (each band's level with every carrier
on), adds the carriers switched off to ``muted``, keeps ``ratio_db`` (carrier
1 of each band against the plan's ratio, the band's power kept) and sets
``operating``, so that ``registers`` writes the derived thresholds and
``COMPOSITE_GAIN``. ``emission`` holds the plan's constants of the gap and
outer prediction (``EmissionModel``, *Interface*, Host formula over the
range).

================================================================  ==================================================
Call                                                              Result
================================================================  ==================================================
``registers(plan)``                                               dict of every register the host writes:
                                                                  ``FREQ_A``, ``FREQ_B``, the four ``OFFSET_*``
                                                                  (class centres), ``PASSn_WEIGHT_A``,
                                                                  ``PASSn_WEIGHT_A1``, ``PASSn_SHARE1`` and, when the
                                                                  plan has thresholds, ``PASSn_THRESHOLD``
``table_name(plan, cls)``                                         name of class ``cls``'s table in ``model/coef``
``plan_tables(plan)``                                             ``(class 0 table, class 1 table)``
``plan_setting(plan)``                                            the plan's formula: a ``MinimaxSetting``, or a
                                                                  ``ClassSetting`` for release 2.0's
``minimax_setting(allowance, power, on_carrier,``                 release 2.1's formula as a ``MinimaxSetting``
``class1_passes, pass_fractions)``
``class_carrier_energy(plan, tabs=None)``                         ``E_t(c)`` of both classes, two dicts by carrier
``spectrum_energy(tab, low_hz, high_hz)``                         energy of a table's pulse between two frequencies
                                                                  from its centre, in units of ``tab(0)**2``
``carrier_loads(on_carrier, weights, share1)``                    ``(1 - s_1) k(0, c) + s_1 k(1, c)`` per carrier
``predicted_shares(plan, share1, weight_registers=None)``         each carrier's predicted share of the correction
                                                                  energy at a class 1 share of the measure
``realised_share1(info)``                                         class 1's share of ``e`` over the passes of a run,
                                                                  and each pass's fraction of ``e``
``share1_registers(plan)``                                        ``PASSn_SHARE1`` of passes 1 to 3
``class_setting(allowance, power, table0, table1)``               release 2.0's formula as a ``ClassSetting``
``path_config(plan, threshold, window, enable, preempt)``         ``path.Config`` of the plan's registers, with the
                                                                  other pass settings given per pass and both
                                                                  classes on bank 0
``pass_thresholds(plan, default)``                                the plan's ``PASSn_THRESHOLD`` or ``default``
``stimulus_carriers(plan)``                                       the plan's carriers with power as
                                                                  ``stimulus.Carrier``
``stimulus_bands(plan, num_samples, seed)``                       both bands of the plan or operating point at full
                                                                  load, release 1.0's band OFDM where every carrier
                                                                  fills its band, an empty band as zeros
``frequency_word(hz)``                                            ``round(hz / 122.88e6 * 2**32) mod 2**32``
``operating_point(plan, level_a_dbfs, level_b_dbfs, off,``        the plan at a point of the operating range
``ratio_db)``
``band_powers(plan)``                                             ``(P_A, P_B)``, each band's carriers that are on
``composite_gain(plan)``                                          the largest ``g`` with ``4**g (P_A + P_B)`` at most
                                                                  ``REFERENCE_POWER``
``derived_thresholds(plan, gain=None)``                           ``round(rho_n 2**g sqrt(P_A + P_B))`` of passes 1
                                                                  to 3
``formula_powers(plan)``                                          ``P_c`` as the minimax takes it, a switched-off
                                                                  carrier charged while its band carries the other
``band_coherence(plan)``                                          ``(c_A, c_B)``, the bands' coherence factors
``emission_prediction(plan)``                                     the leakage, rounding and limit of the gap and
                                                                  outer constraint at the point
``predicted_rise_db(emission, weights, share1)``                  predicted gap and outer rise of a setting
``worked_example(plan)``                                          every step of the plan's formula as text lines
================================================================  ==================================================

``allowance`` and ``power`` are dicts by carrier name. A carrier without
power is absent, a carrier with power and a zero allowance raises
``ValueError``, and so do a negative power and a plan in which no carrier has
power. ``on_carrier`` holds ``E_t(c)`` at band weight 1, so the band weight
enters only through ``w_t**2`` or ``(1 - w_t)**2``. The carrier levels split
each band's level by used subcarriers, so the power density is equal over the
used subcarriers of the band.

========================  ==============================================================
``MinimaxSetting``        Content
========================  ==============================================================
``target``                ``G_c`` of each carrier with power
``on_carrier``            ``E_t(c)``, one dict per class
``weight``                ``(w_0, w_1)``
``share1``                ``s_1`` of the whole measure
``share_limit``           ``S``, the fraction of the measure in the class 1 passes
``energy``                ``k(t, c)`` at the weights, one dict per class
``load``, ``ratio``       ``(1 - s_1) k(0, c) + s_1 k(1, c)`` and that over ``G_c``
``worst``, ``binding``    the largest ratio and the carriers at it
``pass_fractions``        each pass's fraction of ``e``, summing to 1
``pass_share1``           each pass's share, ``s_1 / S`` in the class 1 passes
``weight_registers``      ``PASSn_WEIGHT_A`` and ``PASSn_WEIGHT_A1``
``share1_registers``      ``PASSn_SHARE1`` of passes 1 to 3
``realised_share1``       ``sum(f_n * PASSn_SHARE1 / 65536)``
``rise_db``               predicted gap and outer rise in dB, with ``rise_limit_db``
``outside_prediction``    true when no setting met the limit and the least rise was taken
``coherence``             the bands' coherence factors the loads were taken with
========================  ==============================================================

The class 0 band tables are designed by ``model/design/class_tables.py``,
which ``model/design/generate.py`` runs. Each is the 201-tap symmetric pulse of
least weighted energy with ``p(0) = 1``: A0's used subcarriers weigh 1, A1's
``10**-level``, spectrum that no carrier uses half the dearer carrier, and the
gap and the spectrum outside the bands a keep-out weight. The script searches
the level on a grid of 0.02 for the least largest ratio of the host's minimax,
with the plan's class 1 table, and for each level the least keep-out weight
that holds the gap and the outside to release 2.0's spill budget for class 0's
energy at the allowances. ``defaults.BAND_PULSES`` holds the result, and the
script prints each table's energy, its energy on each carrier and its spill.

Carriers
~~~~~~~~

A four-carrier band is built by ``fawnmodel.stimulus`` from ``Carrier(name,
band, width_hz, offset, level_dbfs)`` records, where ``band`` is 0 for A and 1
for B and ``offset`` is the carrier's offset from the band centre as a 32-bit
word at the composite rate. ``Carrier.used`` is the number of used
subcarriers (300, 600, 900 and 1200 for 5, 10, 15 and 20 MHz, 15 kHz apart,
DC unused).

``carrier_band(num_samples, seed, band, carriers)`` builds one band from the
carriers of that band. Each carrier is an OFDM signal of its own width with
64QAM on every used subcarrier and the symbol timing of ``ofdm_band``. It is
flat to one subcarrier beyond its outermost one and rolls off (raised cosine)
to zero halfway from there to its channel edge, is scaled to its own level,
and is turned to its offset at ``4 F`` per band sample, so that it lands
exactly ``F / 2**32`` cycles per composite sample from the band centre. The
carriers are summed and rounded to 16 bits, and symbols that saturate are
drawn again in every carrier, as in ``ofdm_band``. The result is a
``CarrierBand`` with ``i``, ``q``, the carriers, each carrier's symbols and
the count of samples still saturated. ``num_samples`` must be a multiple of
``SLOT_SAMPLES`` (15,360). ``carrier_pair(num_samples, seed, carriers)``
gives bands A and B, and each carrier draws its symbols from the seed, its
band and its place among that band's carriers.

``fawnmodel.metrics`` measures every carrier on its own used subcarriers,
demodulated at its band's word plus its offset (``carrier_word``,
``carrier_demodulate``). ``carrier_figures(output, reference, config,
carriers, num_band_samples)`` returns per carrier name ``evm_NAME`` in
percent, the correction energy ``correction_NAME``, its fraction of the
carrier's power ``correction_fraction_NAME`` and its share of all carriers'
correction energy ``correction_share_NAME``. ``evaluate(result, config,
num_band_samples, carriers)`` adds these figures when ``carriers`` is given
and then takes the carriers' used subcarriers as the occupied spectrum of the
gap floor. The gap itself stays release 1.0's, between the inner channel
edges of the two bands (``carrier_regions``), and ``evm_a`` and ``evm_b``
stay the figures of the bands' 1200 subcarriers.

``evaluate`` also measures the emission outside the two bands, beyond each
band's outer channel edge up to the composite's Nyquist frequency
(``outer_region``), the same way as the gap: ``outer_change`` at the pass 3
output, ``outer_change_dac`` at the DAC words against the rounded reference
and the uncorrected ``outer_floor``. The DAC words and the rounded reference
are taken at ``2**(1 + g)`` composite LSB per DAC LSB with each sample's gain
(``dac_scale``). ``gap_change_dac_ac`` is the DAC-word gap without the bins
within 30 kHz of DC, printed beside the target figure and not a target of its
own. A band without carriers has no EVM figure and no part in the floors.
``stimulus.band_pair`` takes one level or a level per band, ``None`` leaving
that band empty, and ``carrier_pair`` gives zero samples for a band without a
carrier. ``tools/model_run.py --range`` runs the corners of the
specification's operating range through ``host.operating_point``, and
``tools/range_trace.py`` runs single points with chosen thresholds and shares
and splits the pass 3 output into the pulses and the roundings.

Testbench files
~~~~~~~~~~~~~~~

``fawnmodel.tbio``. Every number in these files is hexadecimal without a
prefix, negative values in two's complement of the stated width. Lines
starting with ``#`` are comments, and the first line of a generated file is a
comment naming its generator.

Link stimulus (``write_frames(path, frames)``, ``read_frames(path)``, which
returns ``Frame`` records), one line per sender frame period::

    kkkkkkkk sss llllllllllllllll llllllllllllllll llllllllllllllll llllllllllllllll llllllllllllllll
    kkkkkkkk sss off

``k`` has 8 digits, ``seq`` 3 digits and each lane word 16 digits (lane 0
first, the word's bit 63 first on the wire). ``off`` marks a period in which
the forwarded clock and the lanes are stopped.

Expected DAC output (``write_expected(path, n, dac_i, dac_q)`` with ``n`` the
first index or an array of indices, ``read_expected(path)`` returning
``(n, dac_i, dac_q)``), one line per aligned index::

    nnnnnnnn iiii qqqq

Observed output (written by the testbench, ``read_observed(path)``) has the
DAC lines in the same form, plus event lines for the registers the model
takes as inputs::

    anchor nnnnnnnn sss      aligned index 16 * k_anchor and RESUME_SEQ
    loss nnnnnnnn sss        MUTE_INDEX and LAST_SEQ
    commit nnnnnnnn          COMMIT_INDEX

Event lines are written in the order in which the events happened.
``read_observed`` returns an ``Observed`` record with ``n``, ``dac_i`` and
``dac_q`` arrays, the ordered ``events`` and the ``anchors``, ``losses`` and
``commits`` lists. ``Observed.links()`` turns the events into the ``LinkUp``
list for ``run_path``. A loss closes the latest open link-up, and a loss with
no link-up open (declared while the output is already muted) changes nothing.
An unreadable line raises ``ValueError``.
