fawn-cfr specification
======================

fawn-cfr takes two 20 MHz bands from the baseband link, places them on one
122.88 Msps composite, cancels the peaks above a threshold in three passes and
sends the result to the DAC. This page fixes every format, rule and number that
the model, the RTL and the testbench share. Where a number here differs from
the architecture it was derived from, the number here wins and the arithmetic
behind it is given.

Conventions
-----------

Every value is an integer. Signed values are two's complement.

``round_s(v)`` is ``(v + 2**(s-1)) >> s`` with an arithmetic (floor) shift, so
halves round towards plus infinity. ``sat_n(v)`` clamps to
``[-2**(n-1), 2**(n-1) - 1]``. ``>>>`` is an arithmetic shift right.

The composite index ``n`` counts composite samples (122.88 Msps). Band sample
``j`` (30.72 Msps) of frame ``k`` and slot ``s`` is ``j = 4k + s`` and maps to
composite index ``n = 4j``. Every stage of the model is written in this aligned
index. The RTL adds a fixed number of cycles per stage, counted in the latency
table, and never changes which index a value belongs to.

Formats
-------

=====================  ================  =============================================
Point                  Width             Scale
=====================  ================  =============================================
Link payload           16-bit I, Q       band full scale is -32768..32767
Upsampler internals    18-bit I, Q       composite LSB (input is shifted left by 1)
Composite              18-bit I, Q       LSB is half a DAC LSB, DAC full scale is
                                         -65536..65535
Peak power ``m``       37-bit unsigned   ``I*I + Q*Q``
Threshold ``T``        18-bit unsigned   composite LSB, compared with ``|x|``
Sine and cosine        18-bit signed     amplitude 131071
Pulse table entry      18-bit signed     centre entry ``p(0)`` is 131071
Excess ``alpha``       18-bit I, Q       composite LSB
Band weight ``w_A``    17-bit unsigned   65536 is 1.0
Generator output       21-bit I, Q       a quarter of a composite LSB
DAC word               16-bit            two's complement
=====================  ================  =============================================

Sine table
----------

One quarter-wave table ``Q[a] = round(131071 * sin(2*pi*a/4096))`` for
``a = 0..1023`` is stored (one EBR, 1024 x 18, both ports used). Rounding is to
the nearest integer (no entry is a tie). For a 12-bit phase ``p`` with quadrant
``q = p[11:10]`` and ``a = p[9:0]``:

====  =====================================
q     ``S(p)``
====  =====================================
0     ``Q[a]``
1     ``Q[1024 - a]``, and 131071 when ``a = 0``
2     ``-Q[a]``
3     ``-Q[1024 - a]``, and -131071 when ``a = 0``
====  =====================================

``C(p) = S((p + 1024) mod 4096)``. A 32-bit phase ``ph`` uses ``p = ph >> 20``
(truncation). ``C(0) = 131071`` and ``S(0) = 0`` exactly, which the peak
alignment relies on.

Link
----

Each of the five lanes runs at 491.52 Mb/s, most significant bit first. A slot
is 16 bits per lane (one 30.72 Msps sample period, 4 link clock cycles) and a
frame is four slots (16 link clock cycles, 130.2 ns).

====  ======================================================
Lane  Content per slot
====  ======================================================
0     band A I
1     band A Q
2     band B I
3     band B Q
4     slot 0 sync word, slot 1 header, slot 2 CRC[31:16],
      slot 3 CRC[15:0]
====  ======================================================

The sync word is ``0xF98A``. The header holds ``A_ON`` in bit 15, ``B_ON`` in
bit 14, zero in bits 13:12 and the sequence number ``seq`` (frame count modulo
4096) in bits 11:0. A band whose flag is clear is written to the FIFO as zero.
The sender increments ``seq`` every frame period, including periods in which it
does not drive the link, so ``seq`` is a time stamp.

The CRC is CRC-32 with polynomial ``0x04C11DB7``, initial value
``0xFFFFFFFF``, no reflection of input or output and a final XOR of
``0xFFFFFFFF`` (the catalogue's CRC-32/BZIP2, check value ``0xFC891918`` for
the ASCII string ``123456789``). It covers 36 bytes taken most significant bit
first: the sync word, the header, then for slots 0 to 3 in turn the words of
lanes 0, 1, 2 and 3, each high byte first.

The deframer hunts for the sync word on lane 4 at every bit offset. A frame is
good when its sync word matches and its CRC checks. Three good frames in a row
at one alignment give lock, and the third one is the first frame written to
the FIFO. In lock, a bad frame is written to the FIFO as four zero slots
marked invalid, and four bad frames in a row drop lock. The fourth bad frame
is not written. Out of lock nothing is written, and after a bad frame the hunt
resumes at the end of that frame. Header bits 13:12 are not checked.

Only a valid frame can become the anchor. A loss is declared when the
composite side finds no frame at a release slot, when the forwarded clock
stops, or when more than 14 frames wait in the FIFO (an overrun). The details
of the receiver, the FIFO and the release are in *Link receiver and release*.

Composite path
--------------

Upsampler (per band)
~~~~~~~~~~~~~~~~~~~~

Input ``x(j)`` is the 16-bit slot shifted left by one bit (18 bits). Both
half-band stages interpolate by two with the gain of two folded into the
coefficients, so the centre coefficient is exactly 1.0 and every other output
is a delayed copy of the input.

For a stage with odd-length coefficients ``h[t]``, ``t = 0..N-1`` (18-bit
signed, scale ``2**17``, ``h[(N-1)/2] = 131072`` is not stored and is applied
as a shift), and zero-stuffed input ``z(2m) = u(m)``, ``z(2m+1) = 0``::

    v(r) = sat18(round17(sum_t h[t] * z(r - t)))

Stage 1 (HB1) takes ``x`` at 30.72 Msps, stage 2 (HB2) takes HB1 output at
61.44 Msps. Samples before the start of the stream are zero. The coefficient
files are ``model/coef/hb1.txt`` and ``model/coef/hb2.txt``.

Placement NCO
~~~~~~~~~~~~~

For band ``b`` with 32-bit frequency word ``F_b``, the phase is
``phi(n+1) = (phi(n) + F_b) mod 2**32`` and is cleared to zero at
``n = 16 * k_anchor`` where ``k_anchor`` is the first frame released after
each link-up::

    P_I(n) = sat18(round17(u_I(n) * C(p) - u_Q(n) * S(p)))
    P_Q(n) = sat18(round17(u_I(n) * S(p) + u_Q(n) * C(p)))

with ``p = phi(n) >> 20``. A change of ``F_b`` keeps the phase continuous.

Combiner
~~~~~~~~

``x_1(n) = sat18((P_A(n) + P_B(n)) * 2**g(n))`` for I and Q, with ``g(n)``
the composite gain (``COMPOSITE_GAIN``, 0 to 2) in effect for sample ``n``.
``x_1`` is the input of pass 1. The gain is a committed register like the pass
settings, so it changes at a commit's sample and travels with the commit
marker. At ``g = 0`` (reset) the combiner is release 1.0's.

CFR pass
~~~~~~~~

Constants: ``H_max = 100``, pulse length ``L = 2 * H_max + 1 = 201``, three
generators per pass.

Peak test. ``m(n) = I(n)**2 + Q(n)**2`` of the pass input. Sample ``n`` is a
candidate when ``m(n) > T*T`` and, for every ``k = 1..W``,
``m(n) > m(n - k)`` and ``m(n) >= m(n + k)``. Ties therefore go to the earlier
sample, and two candidates are at least ``W + 1`` apart. ``W`` is 2 to 8.

Excess. For a candidate ``x = (I, Q)`` a 16-iteration CORDIC with two guard
bits computes ``alpha = x * (1 - T / |x|)``:

1. If ``I < 0`` then ``(X, Y) = (-I << 2, -Q << 2)`` and ``flip = 1``,
   otherwise ``(X, Y) = (I << 2, Q << 2)`` and ``flip = 0``.
2. For ``i = 0..15``: if ``Y >= 0`` then ``d_i = 1``,
   ``(X, Y) = (X + (Y >>> i), Y - (X >>> i))``, otherwise ``d_i = 0``,
   ``(X, Y) = (X - (Y >>> i), Y + (X >>> i))``. Both updates use the old
   ``X`` and ``Y``.
3. ``TK = (T * 107922 + 2**13) >> 14`` (``107922 = round(K * 2**16)``,
   ``K = 1.64676025787``). ``E = clamp((X - TK) >>> 1, 0, 262143)``.
4. ``Z = (E * 96667 + 2**16) >> 17`` (``96667 = round(2**18 / K**2)``).
5. ``(X, Y) = (Z, 0)``. For ``i = 0..15``: if ``d_i = 1`` then
   ``(X, Y) = (X - (Y >>> i), Y + (X >>> i))``, otherwise
   ``(X, Y) = (X + (Y >>> i), Y - (X >>> i))``.
6. If ``flip`` then ``(X, Y) = (-X, -Y)``.
   ``alpha = (sat18(round2(X)), sat18(round2(Y)))``.

Registers in the CORDIC are 22 bits signed, which holds every intermediate
value for 18-bit input.

The CORDIC clamp on ``E`` limits the excess that one pass can remove to about
79,500 LSB. Larger peaks are only partly cancelled and are left to the next
pass.

Split. ``alpha_A = round16(w_A * alpha)`` per component and
``alpha_B = alpha - alpha_A``, so the two always add to ``alpha``. A weight
register above 65536 is taken as 65536, so neither part needs more than 18
bits.

Allocation. Candidates are taken in order of ``n``. A generator is busy for
the ``L`` samples ``n0 .. n0 + L - 1`` after it takes the candidate at ``n0``.
When a candidate arrives, the lowest-numbered free generator takes it. When
none is free, the candidate is dropped and counted, unless it preempts. ``L``
is fixed by ``H_max`` and does not depend on the loaded table.

Preemption. The key of a candidate is ``m(n) >> 18``, an 18-bit value, and a
generator keeps the key of the candidate it took. When a candidate at ``n1``
finds every generator busy and ``PREEMPT`` is set for its sample, the victim
is the generator holding the smallest key, and among equal keys the
lowest-numbered one. If the candidate's key is strictly larger than the
victim's, the victim takes ``n1`` and is busy for ``n1 .. n1 + L - 1``, and
the candidate is counted as a preemption, not as a drop. Otherwise it is
dropped. The victim's pulse from ``n0`` is cut. It keeps its taps
``k = 0 .. n1 - n0 - 1`` (samples ``n0 - 100 .. n1 - 101``) and the rest is
never added, while the new pulse runs its whole window from ``n1 - 100``. No
pulse moves. For example, with generators 0, 1 and 2 holding peaks of 58,700,
58,000 and 60,300 LSB at 300, 330 and 360 (keys 13,144, 12,832 and 13,870), a
peak of 72,800 LSB at 470 (key 20,217) takes generator 1, whose pulse keeps
its first 140 taps. A second peak of 58,000 LSB in its place would be
dropped, since its key only equals the victim's.

Preemption is meant for pass 3 only, which is the default. The victims there
are residuals a little above the threshold, so the cut costs almost nothing,
while in passes 1 and 2 the victims are real peaks whose cut pulses raise the
gap power.

The restructured allocator of the RTL is proven to make exactly the
decisions of these rules. The proof assumes what the peak test guarantees,
that a candidate that may preempt comes at least three samples after the
one before (``W + 1`` with ``W >= 2``). The RTL relies on this, because it
picks the victim in the two cycles after each grant. The details are in
*CFR pass*.

Generator. A generator that takes candidate ``n0`` contributes for
``n = n0 - 100 .. n0 + 100``, with ``k = n - n0 + 100`` running from 0 to 200.
For band ``b``::

    ph_b(k) = (-100 * F_b + k * F_b) mod 2**32        (zero at k = 100)
    p       = ph_b(k) >> 20
    uI_b    = aI_b * C(p) - aQ_b * S(p)
    uQ_b    = aI_b * S(p) + aQ_b * C(p)
    vI      = sat18(round17(uI_A + uI_B))             (likewise vQ)
    cI(n)   = round15(vI * tab(|k - 100|))            (likewise cQ)

``tab(h)`` is entry ``h`` of the table bank in use, for ``h = 0..100``. A
pulse shorter than 201 taps has zeros in its outer entries, so it sits in the
middle of the fixed window and the latency never depends on the table.

Subtract. ``s(n)`` is the sum of ``c(n)`` over the three generators of the
pass and ``y(n) = sat18(x(n) - round2(s(n)))``. ``y`` is the input of the next
pass. In the RTL the input is delayed by ``D`` cycles and each generator
starts ``D - H_max`` cycles after its peak entered the pass.

Configuration of a pulse. The threshold, window and ``PREEMPT`` used to test
and allocate sample ``n``, and the weight, frequency words and table bank used
for a pulse at ``n0``, are those in effect for sample ``n`` (``n0``). The RTL
carries the commit marker with the data to get this.

Output stage
~~~~~~~~~~~~

``dac(n) = 0`` while muted, otherwise ``sat16(round_(1+g(n))(y_3(n)))`` for I
and Q, with the same ``g(n)`` as the combiner gave sample ``n``. The gain is
undone in the rounding that the stage makes anyway, so it adds no register and
no cycle. At ``g = 1`` only ``y >= 131070`` saturates, and at ``g = 2`` nothing
does.

Isolated-peak check
~~~~~~~~~~~~~~~~~~~

With a single peak ``x(n0)`` above ``T`` and nothing else in the pass, the
pass output at ``n0`` must satisfy

``(T - 12)**2 <= yI(n0)**2 + yQ(n0)**2 <= (T + 12)**2``

The 12 LSB come from the word widths: the CORDIC rotation and vectoring
truncations (5.3 and 2.4 LSB), the generator roundings (1.6 LSB), the centre
gain of ``(2**17 - 1)**2 / 2**34`` (1.2 LSB) and the rounding of ``alpha``
and of the split (0.7 LSB), with 0.6 LSB from the rest. The bound holds for
``T >= 4096`` and an excess of at most 79,500 LSB, and 23 million random peaks
in the model stayed between -3.7 and +5.4 LSB. The RTL asserts the same check
on each generator's own centre output against the delayed peak sample, so it
also holds when pulses overlap. A peak whose generator was taken by a later
candidate within ``H_max`` samples has lost its centre tap to the new pulse,
so it is exempt, and the RTL check reports how many peaks it exempted. The
model check needs no exemption, since it only looks at peaks with no other
pulse within ``H_max``. A generator one sample or one NCO step off
fails the check on every peak with an excess of at least 16 LSB at band
centres -30/+30 MHz and 32 LSB at -20/+20 MHz. The derivation is in
*Bit-exact model*.

Mute
~~~~

The output is muted from configuration until the first anchor, and from each
loss of the link until the sample ``n = 16 * k_anchor`` of the first frame
released after the next link-up. A loss is declared when the composite side
finds no frame at a release slot, or when the forwarded clock stops toggling.
Both mute at once, at the output stage. Resume markers already in the
pipeline at a loss are discarded, so only a marker launched after the latest
loss lifts the mute. The composite side latches the aligned index of the
first muted sample (``MUTE_INDEX``), the sequence number of the last frame
released before the loss (``LAST_SEQ``) and that of the anchor frame
(``RESUME_SEQ``). The model takes them as inputs.

Frames that were never released (before lock, lost, or after a loss) enter the
upsamplers as zero slots, so every pipeline keeps its timing.

Commit
~~~~~~

Configuration is written to shadow registers and committed. The commit takes
effect at the first composite sample of the next frame to enter the placement
NCO (``n = 16k``), and that index is latched (``COMMIT_INDEX``). A marker
carries the commit through the passes and the output stage. A commit stays
busy until the marker has left the output stage and at least 128 more cycles
have passed (longer than ``H_max``, so every pulse built from the old bank
has ended). This image holds it for 131. While busy, a further commit and any table write are refused with a
defined error. A reset of the composite domain loads the committed
configuration into every stage and drops the marker.

Deterministic latency
---------------------

Pin-to-pin latency is the same, to the composite sample, after every reset
and relink. We hold to four rules.

1. Every divided clock starts in a checked phase. After the PLL locks, the
   start-up sequence stops the edge clock, resets CLKDIVF, restarts it and
   checks the divided clock against the PLL's own 122.88 MHz output, and it
   repeats until the check passes. Both PLLs are closed from that 122.88 MHz
   output, so the reference of the check is itself locked to the input edge.
   The sequence is described in *Clocks and resets*.
2. No latency depends on when a reset ends. The composite side anchors on the
   first new valid frame after link-up and releases it ``R`` cycles after it
   becomes visible. Its sequence number is latched as ``RESUME_SEQ`` and is the
   model's resume point.
3. The pass delay is fixed by ``H_max``. Every pulse runs in the same 201-tap
   window whatever table is loaded, so a table change never moves the latency.
4. The only decision left is the composite cycle that first sees a new frame.
   The write pointer is captured on the rising or the falling composite edge.
   The link-to-composite phase is measured to a quarter cycle at each link-up
   (``LINK_PHASE``) and the automatic choice takes the falling edge for
   quarters 0 and 3 and the rising edge for quarters 1 and 2. Its single
   ambiguous phase is a link clock rising edge three quarters of a period
   after the composite clock rising edge: a board whose phase reads 2 at one
   link-up and 3 at another sees the latency move by one cycle, and must set
   the edge in ``LINK_CFG`` once with the timing advance. Either edge is safe
   there.

The latency is counted from the first bit of frame ``k`` on lane 0 at the link
pins to the first bit of the I word of aligned sample ``16k`` at the DAC pins.

==============================================================  ===============
Stage                                                           Composite cycles
==============================================================  ===============
Frame on the lanes, IDDRX2F, alignment, deframer, CRC, store    24.6 to 26.15
Crossing to the first visible cycle                             2.25 to 3.25
Release offset R (default 8) and the taking edge                9
Composite front: HB1, HB2, placement NCO, combiner              35
Three passes, ``D = H_max + 64 = 164`` each                     492
Output stage: round, saturate, pad of 20, loss stage, mute      23
DAC register, ODDRX2F and output buffer                         about 1
Total                                                           586.85 to 589.40
==============================================================  ===============

The first row takes in every bit position of the frame within the IDDRX2F's
4-bit group, up to three bits (0.75 cycle) later than a frame on the word
boundary (*Link receiver and release*, Latency). The top-level testbench
measures 586.98 to 588.31 cycles (4.777 to 4.788 us) over the 16 link phases
of one cycle (``phase_sweep``) with every frame on the word boundary, inside
the total of the table, against the limit of 614 cycles (5 us). On a given
board it is a single value. The field upgrade must keep exactly this latency.
Its reserve is the 20-cycle pad in the output stage, which release 1.0 holds
as registers. Release 2.0 does
not need it, because the class decision fits between the grant and the
generator start. The pass delay splits as 100 cycles of half pulse and 64
cycles of lead, of which the counted pipeline uses 58 (look-ahead 8, power and
test 6, CORDIC 39, split 4, generator 12 overlapping the CORDIC, sum and
subtract 4), as detailed in *CFR pass*.

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously. No port accepts a transfer while the logic behind it is in
reset.

=============  ==================================================  ==========================================
Reset          What it does                                        What survives
=============  ==================================================  ==========================================
Link           Relink: the deframer hunts again and nothing is     FIFO pointers, RESUME_SEQ, LAST_SEQ,
               written. The composite side declares a loss at      capture edge in use, link enable,
               the next release slot and re-anchors after lock.    CRC error count
Composite      Output muted at once, markers dropped, every        Committed configuration and table banks,
               stage reloads the committed configuration, the      COMMIT_INDEX, MUTE_INDEX (taken at the
               reader re-anchors on the next new frame.            reset), LAST_SEQ (taken at the reset),
               The DAC clock and frame keep running.               FIFO pointers, loss count
Control        QSPI and register file restart, sticky ALARM and    Shadow configuration, link enable,
               ERROR bits clear. The data path runs on its last    LINK_CFG, committed configuration,
               committed configuration.                            clock-loss monitor outputs
=============  ==================================================  ==========================================

State that survives has no reset and is cleared only at configuration.

A composite reset clears the data path, so frames still in it never reach the
output and leave nothing in the filter or pass history. The model follows
this by keeping, of a link-up that a composite reset ends, only the frames up
to eight past ``MUTE_INDEX / 16``, because outputs before the mute look up to
108 samples ahead. The testbench reports such an end as a reset, not a loss.
A composite reset does not reset the ODDRX2F gearing, so the DAC clock and
frame keep running and the DAC sees zero words. The gearing restarts only with
the clocks.

Gap floor and rounding noise
----------------------------

The gap is measured between the inner channel edges (from -20 to +20 MHz at
band centres of -30 and +30 MHz), as a mean power density against the mean
density over the occupied subcarriers. HB1 has 19 taps (stopband -72.8 dB) and
HB2 11 taps (-85.0 dB), which put the uncorrected floor at -81.2 dB at the
reference plan and -79.3 dB at centres of -20 and +20 MHz, both inside the
70 dB requirement. The placement NCO words of the reference plan are
multiples of ``2**20``, so its 12-bit phase is exact there. At -20/+20 MHz the
truncation spurs (-70.6 dBc) land inside the other band, not in the gap.

==============================================  ============  ============
Rounding after the uncorrected composite        -30/+30 MHz   -20/+20 MHz
==============================================  ============  ============
Three pass roundings (``round2``), -97.0 dB     +0.086 dB     +0.052 dB
DAC word rounding (``round1``), -96.7 dB        +0.092 dB     +0.056 dB
Mean of ``round1``, a tone at DC                +0.277 dB     +0.332 dB
==============================================  ============  ============

These are upper bounds, since a pass rounds only while a generator runs. The
DC tone of ``round1`` is always in the gap, so the DAC-word gap figure
compares the DAC words with the uncorrected composite rounded the same way.
Note that the relative gap target only measures the CFR while the
uncorrected floor stays well above the rounding noise. A 23-tap HB1 would put
the floor at -90.6 dB, where the pass roundings alone would lift the gap
change to +0.52 dB. The filter design and the sums are in *Filters, tables
and model figures*.

Resource estimate
-----------------

The estimate below was made per unit before the RTL was written, and the run
records compare each routed image with it. It is not a limit. The limits are
the device's 83,640 LUT4s, 208 EBRs and 156 multipliers, with room left for the
field upgrade. Each row counts every instance of its unit. Flip-flops were not
estimated, so that column is empty, and the run records give the counts that
were measured.

==============================================  =====  ======  ===  ===  ==========
Unit                                            Count  LUT4    FF   EBR  MULT18X18D
==============================================  =====  ======  ===  ===  ==========
Link receiver, deframer, CRC, FIFO              1      1,800   -    2    0
Band upsampler and placement NCO                2      6,000   -    0    16
Peak detector and pulse allocator               3      7,500   -    0    6, or 12 with the split
Dual-band pulse generator                       9      19,800  -    27   90
Pass delay and subtract                         3      1,800   -    3    0
Combiner, saturation, CCDF and gap monitor      1      2,500   -    4    0
Capture, three taps of 16K samples              1      1,500   -    96   0
DAC transmitter                                 1      1,200   -    0    0
Register bus, table loader, clock-loss monitor  1      2,000   -    0    0
Total                                                  44,100  -    132  112 to 118
==============================================  =====  ======  ===  ===  ==========

Two of the four PLLs are used. The estimate leaves at least 38 multipliers
free. The requirements budget the field upgrade at about 4,400 more LUT4s
and 9 more EBRs, and its own estimate is in *Field upgrade: four carriers*.
Preemption was added after the estimate and needs no EBR or
multiplier. In one pass placed alone it added 163 LUT4s and 132 flip-flops
(*CFR pass*, Resources and timing).

Field upgrade: four carriers
----------------------------

Release 2.0 lets each band carry two carriers of different widths, so the
image serves four carriers, A0 and A1 in band A and B0 and B1 in band B. It is
the next release of the same sources. Every pin, clock, unit and latency of
release 1.0 stays, and with two carriers configured (the reset defaults) it
makes exactly the DAC words of release 1.0, except in the first link-up after
the composite domain leaves reset. The reader anchors that link-up only on a
phase measurement whose window began after the reset (*Link receiver and
release*), where release 1.0 could take a window that spanned the composite
start-up, so the link-up can begin on another frame, and its words follow that
anchor. This section gives the rules that
the model, the RTL and the testbench share. The registers are in *Interface*
(Four carriers), together with the host formula that turns each carrier's EVM
allowance into register values.

Classes
~~~~~~~

Pulses are served in two classes. A class is a pulse shape and a centre in
each band, both chosen by the host for the plan in use: class ``t`` (0 or 1)
has its own pulse table ``tab_t`` with its own two banks, its own pair of
generator frequency words, which place its pulse's centre in each band, and
its own band weight per pass. A class is not tied to a carrier. At the
reference plans class 0 is a pulse over the occupied span of each band at the
band centre, and class 1 a narrow pulse on the carriers with the largest
allowance per unit of power (*Interface*, Four carriers). A pulse still
carries both bands and still cancels its whole excess at the peak, because the
split is unchanged: ``alpha_A = round16(w_t * alpha)`` and
``alpha_B = alpha - alpha_A``, with ``w_0`` from ``PASSn_WEIGHT_A`` and
``w_1`` from ``PASSn_WEIGHT_A1``, each taken as at most 65536. A weight of
65536 or 0 gives one band no correction from that class.

``OFFSET_At`` holds the centre of class ``t``'s pulse in band A relative to
the band centre, and ``OFFSET_Bt`` the same in band B. The generator
frequency words of class ``t`` are

``F_A,t = (FREQ_A + OFFSET_At) mod 2**32`` and
``F_B,t = (FREQ_B + OFFSET_Bt) mod 2**32``,

formed once from the committed registers, never per pulse. The placement NCOs
keep using ``FREQ_A`` and ``FREQ_B``, and no register holds a carrier's own
position. The offsets reset to zero, so class 0's words are release 1.0's
words.

The generator keeps its arithmetic. For a pulse of class ``t``::

    ph_b(k) = (-100 * F_b,t + k * F_b,t) mod 2**32
    cI(n)   = round15(sat18(round17(uI_A + uI_B)) * tab_t(|k - 100|))

with ``tab_t`` read from class ``t``'s bank in use. The generator takes the
class, that class's bank and its frequency words at the pulse's start, with
the values in effect for the peak sample ``n0``, and holds them until the
pulse ends.

Class decision
~~~~~~~~~~~~~~

The allocator keeps its generator rule (lowest free generator, preemption
where enabled), so every grant of release 1.0 stands, and adds one decision
per grant, the class. A grant is a candidate that takes a generator, whether
free or preempted.

The energy measure of a grant is ``e = q * q`` with ``q = E >> 6``, where
``E`` is the clamped excess of step 3 of the excess (0 to 262,143, about 3.29
times ``|x| - T``). So ``q`` is 0 to 4095 and ``e`` is 0 to 16,769,025,
roughly proportional to the energy of the pulse's excess. The share of class 1
is ``s_1 = min(PASSn_SHARE1, 65536)`` (65536 is 1.0) and ``s_0 = 65536 - s_1``.

Each pass keeps two credits, ``c_0`` and ``c_1``, in units of ``e / 65536``.
At every grant both grow, ``c_t`` by ``s_t * e``, the class with the larger
credit takes the pulse, class 0 on a tie, and the winner's credit drops by
``65536 * e``. The two credits start at zero and always add to zero after a
grant, so one signed value ``c = c_0`` holds them (``c_1 = -c``), and a grant
is::

    c' = c + s_0 * e                  (class 1's credit is 65536 * e - c')
    if 2 * c' >= 65536 * e:  class 0,  c = c' - 65536 * e
    else:                    class 1,  c = c'

By induction ``|c| <= 32768 * e_max`` with ``e_max = 16,769,025``, which is
below ``2**39``, and ``|c'|`` stays below ``1.5 * 65536 * e_max < 2**41``, so
42-bit signed arithmetic holds every value exactly. Since
``c = s_0 * S - 65536 * S_0`` with ``S`` the sum of ``e`` since the last
clear and ``S_0`` the part of it charged to class 0, the charged sums never
stray from their shares by more than ``e_max / 2``:
``|S_t - s_t * S / 65536| <= e_max / 2``. A class ``t`` pulse puts about
``e * k(t, c)`` of correction energy on carrier ``c``, where ``k(t, c)`` is
the energy of table ``t``'s spectrum, at class ``t``'s centre, over the
carrier's used subcarriers, times ``w_t**2`` in band A or ``(1 - w_t)**2`` in
band B. The host therefore chooses ``s_1`` and the weights so that the
largest ratio of a carrier's energy to ``a_c**2 P_c`` is least (*Interface*,
Host formula). Each pass holds its own share over its own grants, so a pass
with ``PASSn_SHARE1 = 0`` takes no class 1 pulse whatever the others do.

``c`` is zero at configuration. It is set to zero once before the first grant
whose peak is at or after each commit sample (``COMMIT_INDEX``), and once
before the first grant at or after the anchor sample ``16 * k_anchor`` of
every link-up, with or without a composite reset before it. The RTL clears it
when the commit marker or the resume marker passes the decision. A composite
reset also clears it, which changes nothing that can be seen, since no grant
lies between a reset and the next anchor. So the model needs only the
configuration epochs and the link-ups.

The share, the weight, the frequency words and the table bank of a pulse are
those in effect for its peak sample ``n0``, as in release 1.0. The decision
uses only values that exist at the grant and never changes which generator
takes a peak or when, so no pulse moves.

Some consequences of the rule, which the tests use:

* With ``s_1 = 0``, ``c' = 65536 * e`` at every grant and ``c`` stays 0, so
  class 0 takes every pulse, ``e = 0`` included, and the image is release
  1.0.
* A grant with ``e = 0`` leaves ``c`` unchanged and goes to class 0 when
  ``c >= 0``, and to class 1 otherwise.
* With ``s_1 = 65536``, ``c`` stays 0, so every grant with ``e > 0`` goes to
  class 1 and every grant with ``e = 0`` to class 0 (the tie).
* With ``s_1 = 32768`` and equal ``e > 0``, the classes alternate, class 0
  first.

Preemption
~~~~~~~~~~

The victim is chosen by key alone, whatever its class, and its pulse is cut
as in release 1.0. The preempting candidate is a grant, so its class comes
from the credit rule. The credit charged for the cut pulse is not returned.

Tables and banks
~~~~~~~~~~~~~~~~

Each generator holds ``2 classes x 2 banks x 101`` entries of 18 bits in its
table EBR, which fits the 1024 x 18 block that release 1.0 already uses, so no
EBR is added. Every bank holds the default table from configuration, and no
reset changes a table. Each class has its own
bank in use, its own swap bit in ``COMMIT`` and its own bit in ``ACTIVE``, so
reloading one class's table never puts the other class on a stale bank.
Release 1.0's ``COMMIT`` bit 1 and ``ACTIVE`` bit 0 keep their meaning for
class 0. A write to ``TABLE0[h]`` or ``TABLE1[h]`` goes to the bank of that
class that is not in use, in all nine generators, and is refused while a
commit is busy, as in release 1.0. The table length stays 201 taps for every
class, so the pass delay and the latency never depend on the tables.

Pulse counts
~~~~~~~~~~~~

Each pass counts its grants by class in ``PASSn_PULSES0`` and
``PASSn_PULSES1``, modulo ``2**32``, in the cycle in which the class is
decided. Together with the shares they let the host see how the pulses were
shared. They are cleared only at configuration, like the drop counts, and a
composite reset neither clears nor advances them. A grant whose class is not
yet decided when a composite reset starts is not counted, like its pulse,
which the reset also removes.

Latency and resources
~~~~~~~~~~~~~~~~~~~~~

The class decision lies between the grant (age 15) and the generator start
(age 41), and ``E`` is ready at age 19 (*CFR pass*, Latency), so it adds no
stage and
the latency of every link phase and release offset is release 1.0's, 586.85 to
589.40 cycles. The 20-cycle pad of the output stage is not spent.

No multiplier block is added. A second table multiply per generator would
take 18 more MULT18X18D blocks on the rows that are already the routing hot
spot, so the class only selects the table words. The product ``s_0 * e`` is
built from fabric adders.

==========================================  ======  ===  ==========
Addition of the upgrade                     LUT4    EBR  MULT18X18D
==========================================  ======  ===  ==========
Class decision, per pass (x3)               2,100   0    0
Per-class words and weights, per pass (x3)  450     0    0
Generator class select (x9)                 100     0    0
Registers, offsets and table window         600     0    0
Pulse counts and their snapshot             400     0    0
Total                                       3,650   0    0
Budget of the requirements                  4,400   9    0
==========================================  ======  ===  ==========

The estimate was made before the RTL. The device pack of the upgrade
(``make device-pack`` in the CI run of commit ``97a4830``) uses 45,831 LUT4s,
38,832 flip-flops, 134 EBRs and 124 multipliers, against release 1.0's 41,779,
34,116, 134 and 124. The upgrade therefore adds 4,052 LUT4s and 4,716
flip-flops and no EBR or multiplier, within the budget of the requirements.
Each pass placed alone grew by 1,062 LUT4s and 1,148 flip-flops (run record
*cfr_pass out of context*, Four carriers), so the passes take 3,186 of the
4,052, against 2,650 in the three pass rows of the estimate, and the
registers, counters and their snapshot take the other 866, against 1,000.

Two timing fixes came after that pack, the output stage's mute decided one
cycle ahead and two registers on the class decision's input. The release 2.0
run (commit ``570087c``) used 46,432 LUT4s, but its synthesis had lost ABC's
``&mfs`` step to an abort inside ABC. With that step completing, the release
2.1 run (commit ``b8d625a``, every seed) uses 45,852 LUT4s and 38,905
flip-flops, so the upgrade adds 4,073 LUT4s (9.7% of release 1.0), within the
budget, and 4,789 flip-flops. The two fixes account for 21 of the LUT4s (run
record *Synthesis: ABC aborts in &mfs*).

Release 2.2's composite gain, VERSION and the gap monitor's start rule (run
record *Release 2.2*, commit ``489d24b``, every seed) bring the image to
46,145 LUT4s and 38,882 flip-flops, 293 LUT4s more than release 2.1, so the
upgrade adds 4,366 LUT4s (10.4% of release 1.0), within the budget, with no
EBR or multiplier added. The earlier build of commit ``a7b71e7``, without the
start rule, had 45,974 LUT4s. The rule adds one condition to the squarer, and
the rest of the 171 LUT4s is the mapping's, which was not compared unit by
unit.

Reference plans
~~~~~~~~~~~~~~~

Two four-carrier plans are fixed here before any tuning and are never
changed. In both, every carrier is an LTE-like OFDM at its own width on
15 kHz subcarriers at the band's 30.72 Msps (300, 600 and 900 used
subcarriers for 5, 10 and 15 MHz, DC unused). Each carrier is built on its
own 2048-point grid with the normal cyclic prefix, shaped to stay inside its
own channel, and moved to its offset by a mixer whose phase is zero at band
sample 0, and the symbols of all carriers start at the same samples. The
carriers of a band have equal power spectral density, and each band carries
release 1.0's band power (-11 dBFS). The host's tables and class centres at
each plan are given in *Interface* (Four carriers).

Plan 4c30, band centres -30/+30 MHz:

=======  =====  =========  ==========  ==============  =========
Carrier  Width  Centre     Offset      Power in band   Allowance
=======  =====  =========  ==========  ==============  =========
A0       15     -32.5 MHz  -2.5 MHz    3/4 (-1.25 dB)  3.5 %
A1       5      -22.5 MHz  +7.5 MHz    1/4 (-6.02 dB)  8 %
B1       5      +22.5 MHz  -7.5 MHz    1/4 (-6.02 dB)  8 %
B0       15     +32.5 MHz  +2.5 MHz    3/4 (-1.25 dB)  3.5 %
=======  =====  =========  ==========  ==============  =========

Plan 4c20, band centres -20/+20 MHz:

=======  =====  =========  ==========  ==============  =========
Carrier  Width  Centre     Offset      Power in band   Allowance
=======  =====  =========  ==========  ==============  =========
A0       10     -22.5 MHz  -2.5 MHz    2/3 (-1.76 dB)  3.5 %
A1       5      -15.0 MHz  +5.0 MHz    1/3 (-4.77 dB)  3.5 %
B1       5      +15.0 MHz  -5.0 MHz    1/3 (-4.77 dB)  3.5 %
B0       10     +22.5 MHz  +2.5 MHz    2/3 (-1.76 dB)  3.5 %
=======  =====  =========  ==========  ==============  =========

The band words and the words of each carrier's offset from its band centre,
rounded to the nearest integer, are below. Release 2.0 wrote the carrier
offsets to the ``OFFSET`` registers, and release 2.1 writes the class
centres there instead.

=====  ==========  ==========  ==========  ==========  ==========  ==========
Plan   FREQ_A      FREQ_B      A0          A1          B0          B1
=====  ==========  ==========  ==========  ==========  ==========  ==========
4c30   0xC1800000  0x3E800000  0xFACAAAAB  0x0FA00000  0x05355555  0xF0600000
4c20   0xD6555555  0x29AAAAAB  0xFACAAAAB  0x0A6AAAAB  0x05355555  0xF5955555
=====  ==========  ==========  ==========  ==========  ==========  ==========

The 8 % and 3.5 % allowances are the base-station EVM limits for 64QAM and
256QAM. The gap is release 1.0's, between the inner channel edges of the two
bands (-20 to +20 MHz in plan 4c30 and -10 to +10 MHz in plan 4c20). In plan
4c30 the 5 MHz carriers fill the inner edge of their bands, so their occupied
subcarriers end 0.25 MHz from the gap and table 1 must keep its energy inside
the channel far more tightly than the default table (*Filters, tables and
model figures*). In plan 4c20 they end 2.75 MHz from it. The targets at each
plan are the image's own: PAPR 7.0 dB at 0.01 %, each carrier's EVM from CFR
within its allowance, measured over its own occupied subcarriers, and gap
power at most 0.5 dB over the uncorrected composite.

Operating range
---------------

Every target holds over the operating range below, not only at the reference
point of each plan (both bands at -11.0 dBFS, every carrier on, the plan's
power ratio). A band's configured power is the sum of its carriers' powers,
and the stimulus is at full load at that power.

==========================  =======================================================================
Setting                     Range
==========================  =======================================================================
Band power                  -11.0 dBFS (reference) down to -21.0 dBFS, chosen for each band on its
                            own, so the bands can differ by up to 10 dB
Carrier on or off           at the four-carrier plans any one carrier can be off
Carrier power ratio         at the four-carrier plans the two carriers of a band can differ from the
                            plan's ratio by up to 3 dB either way, the band's power kept
Empty band                  at each of the four plans either band can be empty
==========================  =======================================================================

The targets over the range are those of the reference: PAPR at 0.01 % of at
most 7.0 dB against the output's own RMS, each carrier's EVM from CFR within
its allowance, gap power at most 0.5 dB over the uncorrected composite at the
pass 3 output and at the DAC words, each carrier's correction energy within
10 % of the host formula's prediction, and the emission outside the two bands
(the spectrum beyond each band's outer channel edge, up to the composite's
Nyquist frequency) measured like the gap and held to the same 0.5 dB. The
uncorrected composite is always the pass 1 input, and at the DAC words that
input rounded to DAC words. It is never a copy put through the passes'
roundings, which would ease the target.

The model checks the corners below at each plan, twenty seeds each, with the
host's configuration of each corner (*Interface*, Operating range).

==========================================================  =========  =========
Corner (band A, band B in dBFS)                             30, 20     4c30, 4c20
==========================================================  =========  =========
-11/-11 (reference), -21/-21, -11/-21, -21/-11               4          4
Band A alone at -11 and -21, band B alone at -11 and -21     4          4
One carrier off at -11/-11                                   none       4
Carrier 1 of band A, then of band B, at +3 and -3 dB,        none       8
at -11/-11 and at -21/-21
Corners per plan                                             8          20
==========================================================  =========  =========

A second set of points has levels between the corners, and carriers off or a
ratio step together with unequal or lowered levels. The model runs it like the
corners, with the same targets and twenty seeds per point. A point's name
gives each band's level with every carrier on, and a carrier that is off takes
its part out of its band's power. The 16 points with a carrier off in a band at
-21 dBFS therefore lie below the range (with A0 off at -21/-21, band A of 4c30
carries -27.0 dBFS). They are run for their margin, and their figures are
reported apart from those of the range.

==========================================================  =========  =========
Point (band A, band B in dBFS)                              30, 20     4c30, 4c20
==========================================================  =========  =========
-13/-13, -15/-15, -19/-19, -11/-16, -16/-11                  5          5
Band A alone at -16, band B alone at -16                     2          2
One carrier off at -21/-21, at -11/-21 and at -21/-11        none       12
Carrier 1 of band A, then of band B, at +3 and -3 dB,        none       4
at -11/-21
A0 off with carrier 1 of band B at +3 and -3 dB, and B0      none       4
off with carrier 1 of band A at +3 and -3 dB, at -11/-11
Points per plan                                              7          27
==========================================================  =========  =========

Backing off lowers the signal against fixed LSBs while the roundings stay. With
the composite at -18 dBFS the DAC's rounding noise is about 85 dB under the
in-band density, 4 dB under plan 4c20's uncorrected gap floor, and each pass
that is busy adds a rounding of a quarter of that power. The composite gain
``2**g`` raises the composite ahead of pass 1 and the output stage takes it
out again, so every pass rounding costs 6 dB less per step of ``g`` while the
DAC words stay where they were. The host chooses ``g`` so that the composite
RMS after the gain stays at or below the reference's, which keeps the
headroom for the uncorrected peaks (*Interface*, Operating range).

Unit documents
--------------

==========================================================  ================================================
Document                                                    Content
==========================================================  ================================================
*Interface*                                                 pins, wire formats, QSPI, registers, I/O budgets
*Clocks and resets*                                         PLLs, checked-phase start-up, reset structure
*Link receiver and release*                                 receiver, deframer, FIFO, anchor, release, loss
*Composite front, commit, output stage and monitors*        upsamplers, placement NCOs, commit, mute, monitors
*CFR pass*                                                  peak detector, CORDIC, allocator, generators
*Filters, tables and model figures*                         filter and pulse design, stimulus, metrics
*Bit-exact model*                                           model rules, tolerance derivation, model API
*Verification*                                              testbenches, model tests, proofs, sign-off runs
*Floorplan*                                                 fixed sites, hard-block rows, placement
*Design review*                                             review findings and the tests that cover them
==========================================================  ================================================
