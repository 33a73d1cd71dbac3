CFR pass
========

A pass (``cfr_pass``) takes one composite sample per ``comp_clk`` cycle and
returns the corrected sample exactly ``D = 164`` cycles later, together with
the markers that came in with it. Two paths run side by side on every input
sample. The detection path forms the power ``I*I + Q*Q``, waits for the eight
samples that follow and decides whether the sample is a candidate. The excess
path runs the CORDIC on every sample, whether it is a candidate or not, so the
excess of any candidate is ready at a fixed age. The allocator hands each
candidate to a free generator, or with preemption enabled to the busy one
holding the smallest peak, if the new peak is larger. That generator starts
just before the split
excess arrives, and its first output reaches the subtract together with the
input sample 100 samples before the peak, which comes out of the delay line.

The pass is built from these modules, all in ``rtl/cfr/`` except the sine
table.

==========================  ===========================================================
Module                      Job
==========================  ===========================================================
``cfr_pass``                input register, marker pipeline, configuration copies,
                            grant delay, pulse sum, subtract
``peak_detector``           power, windowed peak test with the tie rule, key of
                            each candidate
``cordic_excess``           16-step vectoring, threshold and gain correction,
                            16-step rotation, 39 cycles
``band_split``              ``alpha_A = round16(w_A alpha)``, ``alpha_B = alpha -
                            alpha_A``, 4 cycles
``allocator``               allocation rule with the free mask a cycle ahead and
                            a registered preemption victim
``allocator_reference``     the rule written directly, for simulation and formal
                            checks only
``pulse_generator``         two band NCOs, two sine tables, pulse table, 12 cycles
``delay_line``              ``D - 2`` cycles in one EBR
``registered_multiplier``   18 x 18 multiplier with both DSP registers, 2 cycles
``sine_rom`` (common)       quarter-wave table with two read ports, 3 cycles
==========================  ===========================================================

Ports
-----

===================  =====  ======  ========================================================
Port                 Dir    Clock   Meaning
===================  =====  ======  ========================================================
``comp_clk``         in             composite clock
``comp_rst``         in             composite reset, asserted asynchronously
``x_in``             in     comp    pass input (``cfr_pkg::iq18_t``)
``mark_in``          in     comp    markers of ``x_in``
``cfg_committed``    in     comp    committed configuration, ``pass[PASS]`` is used
``y_out``            out    comp    pass output, 164 cycles after ``x_in``
``mark_out``         out    comp    ``mark_in`` delayed by 164 cycles
``ctrl_clk``         in             control clock, table write port only
``tab_we``           in     ctrl    table write strobe, broadcast to the three generators
``tab_bank``         in     ctrl    bank written
``tab_addr``         in     ctrl    entry 0 to 100
``tab_data``         in     ctrl    18-bit signed entry
``drop_pulse``       out    comp    one cycle per dropped candidate, 16 cycles after the
                                    candidate was at ``x_in``
``preempt_pulse``    out    comp    one cycle per candidate that took a busy generator,
                                    as ``drop_pulse``
``candidate_pulse``  out    comp    one cycle per candidate, 15 cycles after it was at
                                    ``x_in``
===================  =====  ======  ========================================================

========================  ========================================================
Parameter                 Meaning
========================  ========================================================
``PASS``                  0, 1 or 2, selects ``cfg_committed.pass[PASS]``
``SINE_FILE``             ``$readmemh`` file of the quarter-wave table
``PULSE_FILE``            ``$readmemh`` file loaded into both table banks
``PEAK_TOLERANCE``        12, composite LSB, isolated-peak assertion only
``GEN_SKEW_INDEX``        generator that gets the two test skews below
``GEN_SAMPLE_SKEW``       -1, 0 or 1, moves that generator's output by a sample
``GEN_PHASE_SKEW``        -1, 0 or 1, starts that generator's NCOs one step off
========================  ========================================================

The skews are for testing the assertion. With ``GEN_SAMPLE_SKEW = 1`` the
generator has one more output register than the others, and with ``-1`` one
less. ``GEN_PHASE_SKEW`` adds plus or minus the frequency word to both start
phases. Both faults match ``inject`` of ``fawnmodel.cfr.run_pass``.

Latency
-------

The table counts one peak ``n0`` from the cycle it is at ``x_in`` (age 0).
The first pulse sample belongs to ``n0 - 100`` and must leave with that
sample at age ``D``, that is at age ``D - H_max = 64`` of the peak. Only the
excess path decides the latency. The detection path is ready at age 15 and
its grant waits 26 cycles for the excess.

=================================  ======  ========  =====================================
Stage                              Cycles  Age       Note
=================================  ======  ========  =====================================
Input register                     1       1
*Detection path*
Power (two multipliers, sum)       3       4
Look-ahead to ``n0 + 8``           8       12        fixed, ``W`` only masks the tests
Pairwise compare                   1       13
Decision                           1       14        ``candidate`` and its key
Allocator                          1       15        grant, then held to age 41
*Excess path*
CORDIC fold                        1       2
Vectoring                          16      18
Threshold and clamp                1       19
Gain correction multiply           2       21
Gain correction rounding           1       22
Rotation                           16      38
Unfold, round, saturate            2       40        ``alpha``
Split                              4       44        ``alpha_A``, ``alpha_B``
*Pulse*
Generator start                            41        3 cycles before the excess
NCO load, sine table               4       45
Band turn multiply                 2       47
Band sums                          2       49
Round and saturate                 1       50
Table weight multiply              2       52
Round                              1       53        first generator output
Generator output register          1       54        the sample skew acts here
Sum of three generators            2       56
``round2``                         1       57
Pad                                6       63
Subtract, saturate                 1       64        ``= D - H_max``
=================================  ======  ========  =====================================

The pipeline needs 58 of the 64 cycles, so ``D = 164`` holds with 6 cycles
to spare. We keep those 6 cycles as a pad of registers on the 21-bit
correction, where they cost the fewest flip-flops. The delay line holds the
input from age 1 to age 163, which is ``D - 2 = 162`` cycles in one EBR
(512 x 36).

Configuration
-------------

Every stage that reads a register keeps its own copy. A copy that serves the
sample at age ``a`` reloads from ``cfg_committed`` when the commit marker is
at age ``a - 1``, so in the next cycle it holds the new value exactly when the
first sample of the new configuration arrives. Values derived from a register
(``T*T``, ``4KT``, the start phase ``-100 F``) are computed in pipelines that
start at their own copy, so they belong to a sample as well.

=============================  ====  ===================================================
Copy                           Age   Use
=============================  ====  ===================================================
``threshold``                  9     ``T*T`` for the power test at age 12
``window``, ``enable``         13    decision of the peak test
``preempt``                    14    allocator decision
``threshold``                  15    ``TK = (T * 107922 + 2^13) >> 14`` for age 18
``weight_a``                   40    split, taken as 65536 above 65536
``freq_a``, ``freq_b``         38    start phases ``-100 F``, ready at age 41
``freq_a``, ``freq_b``,        41    generator start, latched by the generator
``table_bank``
=============================  ====  ===================================================

This gives the rule of the specification: the threshold, window, enable and
preempt bit of the tested sample, and the weight, frequency words and table
bank of the peak sample ``n0``. A generator latches its words and bank at its
start, so a pulse keeps them over all 201 samples, also across a later commit.

The pass relies on ``cfg_committed`` holding the new configuration from the
cycle in which the commit marker is at ``mark_in`` until the marker has left
the pass. The commit rule of the specification (busy until the marker has left
the output stage) gives this.

A window value outside 2 to 8 is taken as 8, as in the register map. A pass
that is disabled takes no candidates, and pulses that started before run to
their end.

Allocator
---------

The sequential rule gives a candidate to the lowest-numbered generator that is
free and makes it busy for the 201 samples from ``n0``. Written directly, the
busy counters, the free test and the pick form one loop per sample. In
``allocator`` the free mask is a register. The decision is the mask, the
lowest set bit and the update of the mask, which is two levels of logic. Each
generator has a counter that is loaded one cycle after its grant, and a
registered flag that sets the mask bit again in the cycle before sample
``n0 + 201``. The counter starts at ``L - 3`` to make up for the two
registers and the load delay. The free mask does not depend on the spacing of
candidates, so without preemption it makes the same decisions for any input.

Preemption needs the key of each candidate, its power without the low 18
bits. The peak detector copies the power of the sample under test beside the
threshold test into two registers, so the key arrives together with
``candidate``. The allocator stores the key of every grant from the
registered grant and, a cycle later, registers the victim (the smallest
stored key, the lowest-numbered generator on a tie) and its key. Both are
current three cycles after a grant, which is the closest the peak test puts
two candidates. The decision grows by one 18-bit compare of the new key with
the registered victim key, gated by an empty free mask, beside the priority
pick. The victim's grant restarts its generator, and the generator's busy
time starts again from the new peak.

A preempted generator brings two hazards. Its old pulse may reach the
expiry flag in the cycle of the decision or the cycle after it, before the
counter is reloaded from the registered grant. The mask update therefore
clears the bits taken after it has set the expired ones, and no expiry flag
is set in the cycle of its own generator's decision or grant. Without these
two gates a generator preempted on the last samples of its old pulse would
be marked free again while it runs the new one.

``allocator`` and ``allocator_reference`` have the same parameters
(``GENERATORS``, ``PULSE_LEN``) and the same ports (``comp_clk``,
``comp_rst``, ``candidate``, ``key``, ``preempt_enable``, ``grant``,
``drop``, ``preempt``), with grant, drop and preempt registered one cycle
after the candidate in both. The reference keeps a busy counter and a key
per generator and picks the victim directly. ``formal/allocator.sby``
compares both with a third form of the rule, written in the harness with
counters that count up, cycle by cycle, from a reset.

=================  =========================  =============================================
Task               Method                     Candidates
=================  =========================  =============================================
``spaced``         k-induction, ``L = 201``   at least three samples apart
``unconstrained``  k-induction, ``L = 201``   in any cycle, but one with preemption enabled
                                              at least three samples after the last
``short``          40 cycles from reset,      at least three samples apart, keys below 4
                   ``L = 12``
``reach``          cover, ``L = 12``          as ``short``, must reach a drop, a preemption
                                              and a preemption on the victim's last sample
=================  =========================  =============================================

The two k-induction tasks hold the relations between the three forms as
invariants. Four key values give every order of three stored keys and a new
one, ties included, and keep the bounded runs short. ``PULSE_LEN`` must be
at least 4.

Pulse generator
---------------

A generator keeps two 32-bit NCOs that start at ``-100 F`` and step by ``F``,
so both phases are zero at the centre tap. Each band has its own sine table
(``sine_rom``, one EBR). Each of its two ports returns ``S(p)`` three cycles
after the 12-bit phase ``p``, and the generator reads the cosine as
``S(p + 1024)`` on the second port. The pulse table is one
EBR with bank 0 at entries 0 to 100 and bank 1 at 128 to 228. The table port
writes through the second port of that EBR on ``ctrl_clk``. The loader must
write only the bank that is not committed, so the two ports never touch the
same entry. At configuration both banks hold ``PULSE_FILE``.

A start while a pulse runs is a preemption. Every stage reloads from the
start that reaches it (phases and words at the start, the excess three
cycles later, table index and bank six cycles later), so the taps of the old
pulse already in the pipeline finish with their own excess, phase and table
entry, and the first output after them is the new pulse's first tap. The old
pulse keeps exactly the ``n1 - n0`` taps that left before, which is the cut
of the specification. The unit testbench's preemption cases compare this
with the model bit for bit.

Reset
-----

A composite reset stops every running pulse, clears the markers and the peak
test history, and reloads every configuration copy from ``cfg_committed``
while it lasts and in the cycle after. The delay line output is zero for the
first 162 cycles after the reset, so no sample from before the reset leaves
the pass. After a reset the pass therefore behaves as if it had seen only zero
samples before, and the model is run that way. The markers that were inside
the pass are dropped, including a commit marker. The copies reload anyway, so
the configuration after the reset is the committed one.

Isolated-peak assertion
-----------------------

With ``FAWN_ASSERT`` defined (and ``SYNTHESIS`` not), the pass checks every
grant when the peak sample reaches the subtract. It takes the delayed input
sample ``x(n0)`` and the centre output ``c`` of the generator that took the
peak, forms ``r = sat18(x - round2(c))`` and asserts
``(T - PEAK_TOLERANCE)**2 <= |r|**2 <= (T + PEAK_TOLERANCE)**2``, with ``T``
of the peak sample. The centre instant is taken from the grant and not from
the generator, so a generator that is late or early is seen. The check
applies where the model part derives the tolerance, ``T >= 4096`` and
``|x| - T <= 79500``, and is skipped for other peaks. Because it uses only the
generator's own output, it holds for peaks that are not isolated as well.

A peak whose generator was granted again within ``H_max`` cycles of its own
grant lost its centre tap to the preempting pulse. The check skips it and
counts it, and at the end of the simulation each pass prints one line with
the number of peaks it exempted. With the exemption removed, the unit
testbench's preemption cases fail the check.

Resources and timing
--------------------

Out of context, one pass uses the figures below (``synth_ecp5 -nowidelut``,
nextpnr-ecp5 with ``--placer static``, four seeds) and reaches 175 to 186 MHz
against the 163 MHz target. The run record of the pass out of context gives
the commands, the seeds and the critical paths.

==================================  =========  =========================================
Resource                            Pass       Estimate (a third of the specification's)
==================================  =========  =========================================
LUT4 (carry halves included)        8,683      9,700
Flip-flops                          6,292
EBR                                 10         10
MULT18X18D                          37         32, or 34 with the split
==================================  =========  =========================================

The three extra multipliers form ``T*T``, ``4KT`` and the gain correction of
the CORDIC. Every multiplier uses the input and output registers of its DSP
block, because an unregistered block with routing on both sides does not
reach 163 MHz. The slowest paths left are the block RAM clock-to-output into
the register behind each table read.

Preemption was timed the same way on seeds 1 to 3, before and after the
change, with ``synth_ecp5 -nowidelut``, ``--placer static`` and ``--freq
163``. It takes the pass from 8,683 to 8,846 LUT4s (carry halves included)
and from 6,328 to 6,460 flip-flops, and adds no EBR or multiplier. ``comp_clk`` reached 192.0, 175.5 and 185.9 MHz after
the change against 185.5, 174.7 and 186.3 MHz before. The allocator is on
none of the critical paths, which after the change all run from a sine
table's EBR output (4.26 ns) into the register behind it.
