Model interface
===============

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
------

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
----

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
----

``fawnmodel.cfr``

========================================================  ==================================================
Call                                                      Result
========================================================  ==================================================
``PassConfig(enable, threshold, window, weight_a)``       frozen dataclass, one pass's registers (defaults
                                                          true, 0, 2, 32768)
``candidates(i, q, threshold, window, enable)``           candidate indices. The last three may be scalars
                                                          or per-sample arrays
``cordic_excess(i, q, threshold)``                        ``(alpha_i, alpha_q)`` arrays
``split(alpha_i, alpha_q, weight_a)``                     ``(a_i, a_q, b_i, b_q)``
``allocate(cands, num_gens=3, length=201)``               ``(allocations, dropped)``, a list of ``(n0, gen)``
                                                          and a list of ``n0``
``pulses(a_i, a_q, b_i, b_q, freq_a, freq_b, tab)``       generator outputs ``(c_i, c_q)``, arrays of shape
                                                          (P, 201) for ``n0 - 100 .. n0 + 100``
``run_pass(xi, xq, cfg, table, freq_a, freq_b, inject)``  ``(yi, yq, info)``
``isolated_peak_error(i, q, threshold, ...)``             ``|y(n0)| - T`` of one pass on a single peak
``peak_residual(i, q, threshold, ...)``                   ``(yI, yQ)`` at isolated peaks, vectorised
``isolated_peaks(xi, xq, yi, yq, info)``                  ``(n0, |y(n0)| - T)`` for every isolated peak of a
                                                          ``run_pass`` result
``PEAK_TOLERANCE``                                        tolerance of the isolated-peak check (12 composite
                                                          LSB)
``T_CHECK_MIN``, ``EXCESS_CHECK_MAX``                     range of the check (4096 and 79500)
========================================================  ==================================================

In ``run_pass``, ``cfg`` is a ``PassConfig`` or an epoch list of them,
``table`` is a 101-entry array or an epoch list of arrays, and ``freq_a`` and
``freq_b`` are integers or epoch lists. Each value is looked up at the tested
sample (threshold, window, enable) or at the pulse's ``n0`` (weight, table,
frequency words). ``info`` contains ``candidates``, ``allocations``,
``dropped``, ``alpha`` (array of shape (C, 2) for every candidate),
``split`` (shape (C, 4)) and ``threshold`` (the threshold each candidate was
tested with).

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
----

``fawnmodel.path``

``Config(freq_a, freq_b, table_bank=0, passes=(PassConfig(), PassConfig(),
PassConfig()))`` holds one committed configuration. ``LinkUp(k_anchor,
resume_seq=None, last_seq=None, mute_index=None, k_last=None)`` describes one period of
link-up on the composite side: the anchor frame ``k_anchor`` (composite frame
index, so the phase clear and the end of the mute are at ``16 * k_anchor``),
the ``RESUME_SEQ`` and, if the period ends in a loss, ``LAST_SEQ`` and
``MUTE_INDEX``. ``LinkUp.k_last`` is derived as the smallest
``k >= MUTE_INDEX // 16`` with ``k - k_anchor = LAST_SEQ - RESUME_SEQ``
modulo 4096, unless ``k_last`` is given directly.

============================================================  ==================================================
Call                                                          Result
============================================================  ==================================================
``run_path(band_a, band_b, epochs, tables, links, invalid)``  ``PathResult``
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
============================================================  ==================================================

``run_path`` takes ``links=None`` and ``invalid=()`` by default. In it,
``band_a[j]`` and ``band_b[j]`` are the payload of band sample
``j = 4k + s`` as it would arrive if frame ``k`` were released. Band samples of
frames outside every link-up (``k < k_anchor`` or ``k > k_last``) and of the
frames listed in ``invalid`` are replaced by zero. ``epochs`` is a list of
``(COMMIT_INDEX, Config)``, the first at 0, every start a multiple of 16.
``tables`` is a sequence of the two banks, each 101 entries, or one such pair
per epoch when a bank is reloaded during the run (the contents of both banks
as they stand at that commit). ``links`` is a
list of ``LinkUp``, ``None`` meaning one link-up anchored at ``k = 0``
without loss. The run covers ``n = 0 .. 4 * len(band_a) - 1``.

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
====================  ==================================================

Testbench files
---------------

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
