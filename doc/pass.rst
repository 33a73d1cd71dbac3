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
holding the smallest peak, if the new peak is larger. Every grant then gets a
pulse class from the credit rule of the specification (*Field upgrade: four
carriers*), and the class chooses the band weight, the frequency words and the
table bank of the pulse. The generator starts just before the split excess
arrives, and its first output reaches the subtract together with the input
sample 100 samples before the peak, which comes out of the delay line.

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
                            16-step rotation, 39 cycles, and ``E`` after 18
``class_decision``          energy ``e``, product ``s_0 e`` and the credit loop,
                            class 10 cycles after ``E``
``fabric_multiplier``       unsigned multiplier from fabric adders, 4 cycles
``CCU2C``                   port list of the ECP5 carry cell for the flows
``band_split``              ``alpha_A = round16(w_A alpha)``, ``alpha_B = alpha -
                            alpha_A``, 4 cycles
``allocator``               allocation rule with the free mask a cycle ahead and
                            a registered preemption victim
``allocator_reference``     the allocation rule and the class rule written
                            directly, for formal checks only
``pulse_generator``         two band NCOs, two sine tables, the pulse tables of
                            both classes, 12 cycles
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
``cfg_committed``    in     comp    committed configuration, ``pass[PASS]`` and the
                                    table banks are used
``words_committed``  in     comp    generator words of both classes, loaded with
                                    ``cfg_committed``
``y_out``            out    comp    pass output, 164 cycles after ``x_in``
``mark_out``         out    comp    ``mark_in`` delayed by 164 cycles
``ctrl_clk``         in             control clock, table write port only
``tab_we``           in     ctrl    table write strobe, broadcast to the three generators
``tab_class``        in     ctrl    class of the table written
``tab_bank``         in     ctrl    bank written
``tab_addr``         in     ctrl    entry 0 to 100
``tab_data``         in     ctrl    18-bit signed entry
``drop_pulse``       out    comp    one cycle per dropped candidate, 16 cycles after the
                                    candidate was at ``x_in``
``preempt_pulse``    out    comp    one cycle per candidate that took a busy generator,
                                    as ``drop_pulse``
``candidate_pulse``  out    comp    one cycle per candidate, 15 cycles after it was at
                                    ``x_in``
``class_pulse``      out    comp    one cycle per grant, bit ``t`` for class ``t``, 30
                                    cycles after the peak was at ``x_in``
===================  =====  ======  ========================================================

========================  ========================================================
Parameter                 Meaning
========================  ========================================================
``PASS``                  0, 1 or 2, selects ``cfg_committed.pass[PASS]``
``SINE_FILE``             ``$readmemh`` file of the quarter-wave table
``PULSE_FILE``            ``$readmemh`` file loaded into the four table banks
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
*Class decision*                                     from ``E`` at age 19
Energy ``e = (E >> 6)**2``         4       23
Product ``s_0 e``                  4       27
Operands of the credit loop        1       28
Credit loop                        1       29        class, then held to age 41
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
(512 x 36). The class decision runs beside the excess path and is done at
age 31, well before its first use at age 37, so it moves no age of the
table and spends none of the pad.

Configuration
-------------

Every stage that reads a register keeps its own copy. A copy that serves the
sample at age ``a`` reloads from ``cfg_committed`` when the commit marker is
at age ``a - 1``, so in the next cycle it holds the new value exactly when the
first sample of the new configuration arrives. Values derived from a register
(``T*T``, ``4KT``, ``s_0``, the start phase ``-100 F``) are computed in
pipelines that start at their own copy, so they belong to a sample as well.
Where the class chooses between two settings, both classes have a copy one
age earlier and the choice is a register of its own.

=================================  ====  ===============================================
Copy                               Age   Use
=================================  ====  ===============================================
``threshold``                      9     ``T*T`` for the power test at age 12
``window``, ``enable``             13    decision of the peak test
``preempt``                        14    allocator decision
``threshold``                      15    ``TK = (T * 107922 + 2^13) >> 14`` for age 18
``share1``                         24    ``s_0 = 65536 - min(s_1, 65536)`` at age 25,
                                         taken by the product
``weight_a``, ``weight_a1``        39    each taken as 65536 above 65536, the class's
                                         weight goes to the split at age 40
``words_committed``                37    the class's words at age 38 give the start
                                         phases ``-100 F``, ready at age 41, and follow
                                         them to the generator start
``table_bank``, ``table_bank1``    40    the class's bank at age 41, taken by the
                                         generator with the words and the class
=================================  ====  ===============================================

This gives the rule of the specification: the threshold, window, enable and
preempt bit of the tested sample, and the share, weight, frequency words and
table bank of the peak sample ``n0``. A generator latches its words at its
start and carries the class and bank with the start to its table index, so a
pulse keeps them over all 201 samples, also across a later commit.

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

``allocator`` and ``allocator_reference`` share the parameters
``GENERATORS`` and ``PULSE_LEN`` and the ports ``comp_clk``, ``comp_rst``,
``candidate``, ``key``, ``preempt_enable``, ``grant``, ``drop`` and
``preempt``, with grant, drop and preempt registered one cycle after the
candidate in both. The reference keeps a busy counter and a key per
generator and picks the victim directly. It also decides the class of each
grant by the credit rule, from ``energy`` (``e``), ``share1`` and ``clear``
given with the candidate, and registers it as ``grant_class`` beside the
grant. ``formal/allocator.sby`` compares both with a third form of the rule,
written in the harness with counters that count up, cycle by cycle, from a
reset.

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
``classes``        k-induction, ``L = 201``,  as ``unconstrained``
                   with classes
``classes_short``  40 cycles from reset,      as ``short``
                   ``L = 12``, with classes
``classes_reach``  cover, ``L = 12``, with    as ``short``, must reach both classes, a clear
                   classes                    with a grant, a preempting grant of class 1
                                              and a grant of ``e = 0`` of class 1
=================  =========================  =============================================

The k-induction tasks hold the relations between the three forms as
invariants. Four key values give every order of three stored keys and a new
one, ties included, and keep the bounded runs short. ``PULSE_LEN`` must be
at least 4. The three class tasks are described with the class decision.

Class decision
--------------

``class_decision`` gives every grant its class by the credit rule of the
specification. It takes the clamped excess ``E`` of every sample from the
CORDIC at age 19, before the gain correction, so ``alpha`` is untouched, and
through two registers of its own, so that ``E`` reaches the decision at age
21. The energy ``e = q * q`` with ``q = E >> 6`` and the product ``s_0 e``
are both built by ``fabric_multiplier``, which adds the rows of a
shift-and-add multiplier in four registered levels. The decision itself is
one cycle at age 30, and the class is registered at age 31, six cycles before
its first use.

==========================  ====  =======================  ======================================
Signal                      Bits  Range                    Age
==========================  ====  =======================  ======================================
``E``                       18    0 to 262,143             19, and 21 at the decision's input
``q = E >> 6``              12    0 to 4,095               21
``e = q * q``               24    0 to 16,769,025          25
``s_0``                     17    0 to 65,536              25, from the ``share1`` copy at 24
``s_0 e``                   40    below ``2**40``          29
operands                    42    signed                   30
credit ``c``                42    ``|c| <= 32768 e_max``   30, the register
==========================  ====  =======================  ======================================

The top bit of ``s_0`` is set only for ``s_0 = 65536``, when the other bits
are zero, so the multiplier takes the lower 16 bits and ``e << 16`` is used
in its place. From the product, three operands are registered at age 30:
``s_0 e``, ``(s_0 - 32768) e`` and ``(s_0 - 65536) e = -s_1 e``. The last two
take ``e`` off the product above bit 15 and bit 16, and the bits below pass
by.

The loop adds each operand to ``c`` side by side. The sign of
``c + (s_0 - 32768) e`` is the decision, since ``2c' >= 65536 e`` is the same
as ``c' - 32768 e >= 0``. A negative sum gives class 1 and the new credit
``c + s_0 e``, otherwise class 0 and ``c - s_1 e``. So the loop is one 42-bit
carry chain and a 2-to-1 choice, and it takes one cycle. It needs no spacing
of the grants, although the peak test puts them at least three samples
apart. The credit register loads only on a grant or a clear and is cleared by
``comp_rst``. For example, with ``s_1 = 32768`` and ``e = 100`` at every
grant, the first sum is ``0``, so the first grant is class 0 and ``c`` becomes
``-3,276,800``. The next sum is negative, so the second grant is class 1 and
``c`` returns to 0, and the classes alternate.

The credit is cleared when the commit marker or the resume marker is at age
27, after the decision of that cycle. That decision belongs to the sample
just before the marker's, and the marker's own sample, if it is a grant, is
decided in the next cycle from zero. This is the rule of the specification
(zero before the first grant at or after the marker's sample), and taking
the clear one cycle ahead keeps a gate out of the loop.

The class follows its sample to age 41 and chooses the weight of the split
(copies at age 39, choice at 40), the frequency words (copies at 37, choice
at 38 for the start phases, then delayed to 41) and the table bank (copies
at 40, choice at 41). The generator takes the class with the bank and the
words. ``class_pulse`` sets bit ``t`` for one cycle at age 30. With
``s_1 = 0`` the sum is ``32768 e >= 0`` at every grant and ``c`` stays 0, so
every grant is class 0 and takes the weight, words and bank of release 1.0.

No multiplier block is used. The two multipliers are written as gated rows
and adders, so yosys has no multiply to map to a MULT18X18D. In synthesis the
first level of each adds its pair of rows in one CCU2C chain whose LUTs also
form the gates, with ``INIT`` ``0x7888``, that is ``(A & B) ^ (C & D)``. The
carry chain takes its generate from the same LUT at ``C = D = 0``, which is
the gated first row, as an adder needs. This saves one LUT per row bit, 528
LUTs per pass (144 for the square and 384 for the product). Yosys's
black-box list has no ``CCU2C``, so ``rtl/common/CCU2C.sv`` declares its ports,
and ``synth_ecp5`` replaces the declaration with its own model. Simulation
uses the plain adders.

Proofs
~~~~~~

The class tasks of ``formal/allocator.sby`` put ``class_decision`` behind the
restructured allocator and compare its classes with ``grant_class`` of the
reference, which applies the rule with a multiply in the reference's own
candidate cycle. ``E``, the share and the clear are free in every cycle, and
delay lines give the reference ``e``, ``s_1`` and the clear of the grant's
own sample. The reset is held for the first ten cycles, until the pipeline
of ``class_decision``, which has no reset, holds only inputs that the
reference has seen. Besides the classes, the harness checks ``e``,
``s_0 e`` and the credit against the reference in every cycle, and the
credit against the bound ``32768 e_max`` scaled to the reduced widths, which
keeps induction away from credits that no run reaches.

The class tasks run at reduced widths with the shift of 6. ``classes`` takes
``E`` of 12 bits, so ``q`` has 6 bits, and a share of 8 bits, with 1.0 as
256. ``classes_short`` and ``classes_reach`` take ``q`` of 4 bits and a share
of 6 bits, which keeps the 40-cycle run near a minute. The proof covers the
structure of both multipliers, the clamp of ``s_1`` above 1.0, the case
``s_0 = 1.0``, the operands, the loop and the early clear, for candidates in
any cycle. It leaves out:

* the full widths (``E`` of 18 bits, ``s_1`` of 17 bits, the 42-bit credit),
  which are the same RTL with other parameters and are checked by the unit
  testbench against the model only,
* the ages in ``cfr_pass``, that is which grant delay, which marker age and
  which copy age feed ``class_decision``, and the use of the class for the
  weight, the words and the bank, which the unit testbench checks,
* the CCU2C form of the multipliers, since the proofs read the RTL without
  ``SYNTHESIS``.

``formal/fabric_multiplier.sby`` covers the last point. It proves the CCU2C
form of ``fabric_multiplier`` equal to the adders at both sizes of
``class_decision`` (24 x 16 and 12 x 12 bits), level by level. It reads
yosys's own model of ``CCU2C`` and two LUT models written for the proof,
because the file of yosys's LUT models does not parse in ``read_slang``. It
does not prove either form to be a multiplier at full width.

Each proof was seen to fail on a planted fault, given to ``formal/run.py``
with ``--replace``. A tie given to class 1 and a missing clear in
``class_decision`` fail ``classes_short`` at step 12 (the class and the credit
check) and leave ``classes`` without a proof, and one wrong bit in the
``INIT`` of the CCU2C chains fails both ``fabric_multiplier`` tasks at step 1.

Tests
~~~~~

The unit testbench compares the pass with the model bit for bit, and the
class of every grant, read from ``class_pulse``, with the credit rule written
once more in ``cases.py``. The class cases are:

==========================  ==========================================================
Case                        Content
==========================  ==========================================================
``pass_classes_random``     both classes with their own words, weights and banks, a
                            commit that changes all of them and two resume markers
``pass_classes_clear``      isolated peaks, commits and resume markers on a peak and
                            one sample after one, each where it changes a class, and
                            grants with ``e = 0``, one of them class 1
``pass_classes_preempt``    preemption in pass 3, class 1 pulses among the victims
``pass_classes_extremes``   ``s_1`` of 1.0, above 1.0 (taken as 1.0) and 1
``pass_release1``           ``s_1 = 0`` with random class 1 settings, commits on a
                            candidate and one sample after one, and a reset, against
                            release 1.0's pass built from its own commit
``pass_release1_p1``        as ``pass_release1`` in pass 1 over 40,000 samples, without
                            preemption and the reset
==========================  ==========================================================

Every case checks that its stimulus contains what it claims, for example
that each clear changes at least one class. The two release 1.0 cases run
``cfr_pass`` of release 1.0, taken with ``git archive``, on the same input
and require every output row to be equal, which shows that the upgrade with
``s_1 = 0`` is release 1.0 at the pass, whatever the class 1 settings.

Pulse generator
---------------

A generator keeps two 32-bit NCOs that start at ``-100 F`` and step by ``F``,
so both phases are zero at the centre tap. Each band has its own sine table
(``sine_rom``, one EBR). Each of its two ports returns ``S(p)`` three cycles
after the 12-bit phase ``p``, and the generator reads the cosine as
``S(p + 1024)`` on the second port. The pulse tables of both classes share
one EBR, addressed ``{class, bank, entry}``: class 0 has bank 0 at entries 0
to 100 and bank 1 at 128 to 228, and class 1 its banks at 256 and 384. The
table port writes through the second port of that EBR on ``ctrl_clk``, at
``{tab_class, tab_bank, tab_addr}``. The loader must write only a bank that
is not in use by its class, so the two ports never touch the same entry. At
configuration all four banks hold ``PULSE_FILE``.

A start while a pulse runs is a preemption. Every stage reloads from the
start that reaches it (phases and words at the start, the excess three
cycles later, table index, class and bank six cycles later), so the taps of
the old pulse already in the pipeline finish with their own excess, phase and
table entry, and the first output after them is the new pulse's first tap. The old
pulse keeps exactly the ``n1 - n0`` taps that left before, which is the cut
of the specification. The unit testbench's preemption cases compare this
with the model bit for bit.

Reset
-----

A composite reset stops every running pulse, clears the markers, the peak
test history and the credit of the class decision, and reloads every
configuration copy from ``cfg_committed``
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

The four-carrier upgrade was timed the same way on seeds 1 to 3, with
release 1.0's pass placed again beside it by the same tools, which gave its
figures above exactly. The run record of the pass out of context (four
carriers) has the commands and the paths.

==================================  ===========  =======  ======
Resource                            Release 1.0  Upgrade  Change
==================================  ===========  =======  ======
LUT4 (carry halves included)        8,846        9,908    +1,062
Flip-flops                          6,460        7,608    +1,148
EBR                                 10           10       0
MULT18X18D                          37           37       0
==================================  ===========  =======  ======

====  ===========  ==================  =======
Seed  Release 1.0  Upgrade, first run  Upgrade
====  ===========  ==================  =======
1     192.0        177.8               184.4
2     175.5        184.1               182.7
3     185.9        164.1               167.1
====  ===========  ==================  =======

Figures are ``comp_clk`` in MHz against the 163 MHz target. In the first
run the grant into the class decision limited seeds 1 and 3. It was taken
from the generators' grant pipeline through an OR, and 3.7 to 4.1 ns of
routing took it across the die to the enable of the credit register. The
grant now has a one-bit pipeline of its own from age 16, and the clear a
register of its own, so the placer can put both beside the loop. After that
change the class decision is on no critical path. Seeds 1 and 2 end at a
sine table's EBR output as in release 1.0, and seed 3 at the peak
detector's power sum, whose DSP output has 2.8 ns of routing to its adder.
That path is release 1.0's and passes, so it was left as it is.
