Composite front, commit, output stage and monitors
==================================================

The composite front turns the released slots of both bands into the 122.88 Msps
composite that enters pass 1. The two bands share one HB1 stage, each band has
its own HB2 stage and placement NCO, and a combiner adds the two. The slot flags
ride through the upsampler as a tag, so the ``live`` marker of slot ``j`` leaves
with composite samples ``4j`` to ``4j + 3`` (aligned index) and the ``resume``
marker with sample ``16 * k_anchor``, and the commit marker is added where the
commit takes effect, at the NCO input. After pass 3 the output stage rounds to
16 bits, holds the fixed pad and applies the mute. The monitors watch the
composite before and after CFR. All of this runs on ``comp_clk`` except the
control side of the commit crossing and the histogram read port.

Composite front
---------------

HB1 runs at 30.72 Msps in and has five coefficient pairs. Its five MULT18X18D
each own one pair and work through band A I, band A Q, band B I and band B Q in
the four cycles of a slot, so every multiplier sees a constant coefficient. We
chose that over one HB1 per band because a time-shared coefficient register ends
up shared between all multipliers after synthesis and its routing does not close
at 163 MHz. HB2 runs at 61.44 Msps in, and its three pairs are built as constant
shift-and-add terms (15 canonical signed digits), so it needs no multiplier. The
pre-added HB1 operand is 17 bits wide because the input is the slot shifted left
by one, which fits a MULT18X18D input. Each placement NCO uses four MULT18X18D and
one block RAM for its quarter-wave table (``sine_rom``). Every multiplier is a
``registered_multiplier``, which keeps its operands and product in the DSP block's
own registers.

``rtl/dsp/halfband_coef.svh`` is generated from the model's coefficient files by
``python3 rtl/dsp/gen_halfband_coef.py``; ``--check`` fails when the committed
file differs. The generator rejects a file that is not an odd-length symmetric
half-band with centre 131072.

.. table:: composite_front ports

   ===========================  ======  =====================================================
   Port                         Dir     Meaning
   ===========================  ======  =====================================================
   ``comp_clk``, ``comp_rst``    in      composite clock and reset
   ``slot_*``                   in      slot interface of the link path
   ``freq_a``, ``freq_b``       in      ``cfg_committed`` frequency words
   ``frame_next``               out     composite sample 16k reaches the NCO input next cycle
   ``commit_apply``             in      from ``config_commit``, with sample 16k at the NCO
   ``x_out``, ``mark_out``      out     composite sample and markers to pass 1
   ``commit_index``             out     ``COMMIT_INDEX``, kept through resets
   ===========================  ======  =====================================================

The placement phase follows the specification as ``phi(n+1) = phi(n) + F(n)``,
where ``F(n)`` is the word in effect for sample ``n``. A commit makes the new word
the one in effect from sample 16k, so the first step with the new word is from
16k to 16k+1 and ``phi(16k)`` itself is unchanged. The phase is cleared for the
sample that carries the resume marker. A 16-bit index counter runs at the NCO
input, is loaded with ``{seq, 4'b0}`` at the resume marker and is latched into
``COMMIT_INDEX`` at the commit. The counter has no reset. Because the latency is
the same after every relink, a reload at later anchors leaves it unchanged, and
it only aligns at the first anchor after configuration.

Latency
~~~~~~~

The count runs from the slot strobe of slot 0 of frame k to composite sample 16k
at ``x_out``. The total is checked in simulation by an assertion in
``composite_front`` and each half-band checks its own share.

=====================================================================================  ======
Stage                                                                                  Cycles
=====================================================================================  ======
HB1: operand select, staging, multiply, staging, pair sum, adder tree (3), round, out  14
HB2: pre-add, terms, adder tree (4), round, output                                     10
staging register, frame seen a cycle ahead                                             1
NCO input register                                                                     1
placement NCO: table (3), multiply (2), sum, round, saturate                           8
combiner                                                                               1
Total                                                                                  35
=====================================================================================  ======

Commit
------

``config_commit`` takes the toggle ``commit_req`` and ``cfg_shadow`` from the
register block. When the toggle moves, the control side copies the shadow into
a transfer register and one cycle later toggles a transfer flag, which crosses
into the composite domain through two flip-flops. The copy therefore stays
stable from a control cycle before the flag moves until the commit has finished,
because the register block refuses a new commit while busy. The composite side
takes the copy into ``cfg_committed`` on the next ``frame_next`` and raises
``commit_apply`` for one cycle, which ``composite_front`` turns into the commit
marker on sample 16k and into ``COMMIT_INDEX``.

The generator words of the two pulse classes are formed in the same copy. The
control side adds each band's word and the offset of the class's carrier in that
band, modulo ``2**32``, into ``transfer_words`` in the cycle that it copies the
shadow, and the composite side loads ``words_committed`` in the same cycle and
under the same enable as ``cfg_committed``. The four 32-bit adders therefore sit
on the 50 MHz control clock, and the crossing stays a plain register copy under
the handshake above. For example, plan 4c30 has ``FREQ_A = 0xC1800000`` and
``OFFSET_A0 = 0xFACAAAAB``, which gives ``0xBC4AAAAB`` for class 0 in band A. The
placement NCOs keep taking ``freq_a`` and ``freq_b`` from ``cfg_committed``.

``commit_busy`` (composite domain) is high from the arrival of the request until
the marker has left the output stage (``commit_done``) and the drain counter has
run. It drops 131 cycles after ``commit_done``, the specification's 128 plus
three cycles of registering, the last of them the output register that keeps
the flag free of glitches before the control domain synchronizes it.
``active_bank`` is ``cfg_committed.table_bank`` (class 0) and ``active_bank1`` is
``cfg_committed.table_bank1`` (class 1). Each crosses to the register block
through its own two flip-flops. A bank changes only while a commit is busy and
busy drops at least 131 cycles later, so the register block sees the new bank
before it accepts the next table write or commit.

The handshake toggles, the transfer copies, ``cfg_committed`` and
``words_committed`` have no reset and start from the defaults of
``rtl/cfg_defaults.svh``, so the words start as ``FREQ_A`` and ``FREQ_B``. A composite reset drops the
marker, so a commit in flight then ends 128 cycles after the reset is released.
A request that arrives during a composite reset waits and is taken at the first
``frame_next`` after it. Note that ``frame_next`` stops within two cycles of a
reset assertion, so a commit can only be taken in those two cycles, and the
reset then loads the new configuration into every stage anyway. The update of
``cfg_committed`` does not depend on the reset at all, which keeps an
asynchronous reset assertion from tearing it.

Output stage
------------

The output stage computes ``sat16(round1(y))``, delays it by the fixed 20-cycle
pad and by the loss stage, and then writes zero or the word into the DAC
register. The loss stage is one register for the padded word and one for the
loss flag from the link path, so the flag's route across the device ends at a
flop. The mute of each sample is decided one cycle ahead, from the inputs of
the loss stage, and held in one register, so the DAC registers' reset comes
straight from a flop instead of through a LUT from the loss flag. Its latency from ``y_in`` to ``dac_i``/``dac_q`` is 23
cycles.

.. table:: output_stage ports

   ========================  ======  =====================================================
   Port                      Dir     Meaning
   ========================  ======  =====================================================
   ``y_in``, ``mark_in``     in      pass 3 output
   ``link_loss``             in      loss pulse of the link path
   ``anchor_seq``            in      ``RESUME_SEQ`` of the latest anchor
   ``dac_i``, ``dac_q``      out     DAC words
   ``muted``                 out     the word in the DAC register is muted
   ``mute_index``            out     ``MUTE_INDEX``, kept through resets
   ``loss_count``            out     losses, saturating at 65535, kept through resets
   ``mute_start``            out     pulse when the output goes from live to muted
   ``commit_done``           out     pulse when the commit marker is in the DAC register
   ``saturation``            out     pulse when an unmuted word was clipped
   ========================  ======  =====================================================

The output is muted from configuration, from every ``link_loss`` pulse and
while the composite reset is seen, until a resume marker arrives that was
launched after the latest of these events. A marker reaches the mute register
``RESUME_FLIGHT`` = 35 + 3 x 164 + 1 + 20 = 548 cycles after its slot strobe, so
every resume marker that arrives within 548 cycles of a loss was launched before
it and is discarded. The upstream part of that figure is the parameter
``UPSTREAM_LATENCY`` (front plus three passes, 527). The sample that carries an
accepted resume marker is the first unmuted one, so the mute ends at
``n = 16 * k_anchor`` as the specification requires.

An index counter at the mute register is loaded with ``{anchor_seq, 4'b0}`` by
an accepted resume marker. ``MUTE_INDEX`` is latched from it at every loss and
at the first cycle of a composite reset, even when the output was muted already.
This matters when a link comes back and is lost again before its resume marker
reached the output (second review, case 2). That link-up then gets a
``MUTE_INDEX`` below ``16 * k_anchor``, which is the model's way of saying that it
never unmuted.

The output stage samples ``comp_rst`` through its own two flip-flops rather than
using it as an asynchronous reset. The first sample muted by a reset and the
``MUTE_INDEX`` latched for it then come from one clock edge. The mute therefore
starts two to three cycles after the reset is asserted.

Monitors
--------

``monitors`` holds two CCDF histograms, one of the composite before pass 1 and
one after pass 3, and the gap power monitor on the pass 3 output. It uses four
block RAMs and no multiplier.

.. table:: monitors ports

   ===========================================  ======  ==========================================
   Port                                         Dir     Meaning
   ===========================================  ======  ==========================================
   ``uncorrected``, ``uncorrected_mark``        in      composite before pass 1
   ``corrected``, ``corrected_mark``            in      pass 3 output
   ``monitor_ctrl``, ``gap_freq``               in      control registers (control domain)
   ``monitor_read``, ``monitor_addr[8:0]``      in      histogram read, bit 8 selects after CFR
   ``monitor_rdata``                            out     count, valid from the cycle after the read
   ``gap_power``                                out     ``GAP_POWER`` (control domain)
   ===========================================  ======  ==========================================

Histogram bins
~~~~~~~~~~~~~~

A sample is counted when its ``live`` marker is set. The bin comes from an
8-iteration CORDIC magnitude in 18-bit arithmetic, starting from
``X = |I| >> 2`` and ``Y = |Q| >> 2``. For ``i = 0..7``, if ``Y >= 0`` then
``(X, Y) = (X + (Y >>> i), Y - (X >>> i))``, otherwise
``(X, Y) = (X - (Y >>> i), Y + (X >>> i))``. With ``M = X`` after the last step
and ``e`` the position of its leading one, the bin is ``32 (e - 9)`` plus bits
``e-1 .. e-5`` of ``M`` for ``e >= 9``, and 0 otherwise. ``M`` is about
``1.6465 |x| / 4``, so the bins cover eight octaves of magnitude with 32 bins each
(0.14 to 0.27 dB). The top octave starts near -2 dB of composite full scale and
bin 0 also collects every magnitude below about -43 dB. A count saturates at
2^32 - 1.

Each count is held twice. The composite side reads, increments and writes one
block RAM, with the four updates still in flight forwarded, and mirrors every
write into a second block RAM whose other port is read on ``ctrl_clk``. Setting
``MONITOR_CTRL.FREEZE`` pauses both copies, so reads are coherent while it is
set. A read while counting runs can meet a write to the same word and is not
defined. ``MONITOR_CTRL.CLEAR`` walks all 256 bins of both histograms in 256
cycles, even while frozen, and counting pauses meanwhile.

Gap power
~~~~~~~~~

The mixer phase advances by ``GAP_FREQ`` every sample and is zero after a
composite reset. The sample is turned by minus that phase: first by the quarter
turns in phase bits 31:30, then by a 16-iteration CORDIC on 22-bit values
(the sample shifted left by two) against the angle ``-phase[29:12]`` in units of
2^-20 turn. Each micro-rotation ``i`` moves the angle by ``atan(2^-i)`` rounded
to those units. The result, shifted right by two, feeds a third-order CIC
decimator of rate ``R = 2^w`` in 50-bit modulo arithmetic, where ``w`` is
``MONITOR_CTRL`` bits 11:8 clamped to 6..10. The noise bandwidth of the window is
about ``0.55 x 122.88 MHz / R``, 1.06 MHz at ``w = 6`` and 66 kHz at ``w = 10``.

Each CIC output ``c`` is scaled to ``s = c >>> (3w - 8)``, which keeps 8 bits
below the composite LSB, and squared bit-serially into ``p = s_I^2 + s_Q^2``.
After a change of ``GAP_FREQ`` or of the width code, and after a composite
reset, the first four outputs are skipped. An output of the old setting that
the squarer has not finished at the change is dropped and is not one of the
four. Then ``GAP_POWER`` is published at the
end of every block of 1024 outputs as ``min(floor(sum p / 1024), 2^32 - 1)``, in
units of 2^-16 composite LSB squared. The value includes the CORDIC gain
``K^2 = 2.712``. It is kept through resets of either domain.

Crossings
~~~~~~~~~

=========================  ============  ===================================================
Signal                     Direction     Method
=========================  ============  ===================================================
``FREEZE``                 ctrl to comp  two flip-flops
``CLEAR``                  ctrl to comp  two flip-flops on the one-cycle pulse (20 ns, seen
                                         on at least two composite edges), then an edge
``GAP_FREQ``, width code   ctrl to comp  two flip-flops per bit, taken when two successive
                                         samples agree (the register changes at one edge)
``GAP_POWER``              comp to ctrl  toggle through two flip-flops, value stable for a
                                         block (at least 65,536 cycles)
histogram counts           comp to ctrl  dual-clock block RAM, coherent while frozen
``transfer_toggle``        ctrl to comp  two flip-flops (``config_commit``)
``transfer_cfg``           ctrl to comp  stable from a control cycle before the toggle
``transfer_words``         ctrl to comp  as ``transfer_cfg``
``active_bank``            comp to ctrl  two flip-flops, changes only while a commit is busy
``active_bank1``           comp to ctrl  as ``active_bank``
``comp_rst``               into output   two flip-flops (``output_stage``)
=========================  ============  ===================================================

Decisions
---------

The specification leaves these points open. We took them as follows.

* The slot strobe must come every four cycles. HB1's schedule restarts at every
  strobe, so an irregular strobe spoils the samples in flight. Around a reset or
  a re-anchor those samples are zero anyway.
* A composite reset clears the half-band histories, so the stream after a
  re-anchor starts from zeros as in the model.
* ``COMMIT_INDEX``, ``MUTE_INDEX``, ``LOSS_COUNT`` and both index counters
  survive resets of any domain. They are cleared only at configuration.
* ``MUTE_INDEX`` is latched at every loss and at the start of every composite
  reset, as described above.
* Histograms count live samples only. The gap monitor takes every sample of the
  pass 3 output.

Resources and timing
--------------------

Each unit was placed and routed alone with ``nextpnr-ecp5 --out-of-context --85k
--package CABGA756 --speed 8 --placer static`` at 163 MHz, seeds 1 to 3, after
``synth_ecp5 -nowidelut``. The run record gives the figures per seed.

===============  ======  ===========  ===  ==========  =======================  =====================
Unit             LUT4    Flip-flops   EBR  MULT18X18D  comp_clk (MHz)           ctrl_clk (MHz)
===============  ======  ===========  ===  ==========  =======================  =====================
composite_front  4,297   6,672        2    13          194.6, 192.6, 190.8
output_stage     223     832          0    0           196.7, 190.3, 200.1
config_commit    33      387          0    0           316.4, 311.5, 328.5      473.3, 457.5, 485.7
monitors         6,202   3,645        4    0           180.0, 177.0, 177.1      455.8, 620.7, 523.8
===============  ======  ===========  ===  ==========  =======================  =====================

LUT4 is the ``TRELLIS_COMB`` count of the nextpnr utilisation, in which each carry
bit counts as one LUT4. Fmax is the routed figure for seeds 1, 2 and 3. The
figures are those of release 1.0. Release 2.0 adds the class words to
``config_commit`` (four 32-bit adders on the control clock and 256 flip-flops),
and the unit has not been placed alone again since.

The composite front stays inside its share of the specification's estimate
(3,000 LUT4 and 8 MULT18X18D per band) but uses two block RAMs where the
estimate has none. The monitors and the output stage together need about
6,400 LUT4 against 2,500 in the specification's estimate. Most of that is
the gap monitor's mixer. Its 16 micro-rotations on 22-bit values keep the
mixer's own phase error and rounding well below a gap floor 70 dB under the
in-band density, and without a multiplier each of them costs about 110 LUT4.

Checks
------

The RTL was compared with the model in short Verilator runs that are not part of
the repository's test suite. ``composite_front`` matched ``fawnmodel.path``
(``x1``) bit for bit on random slots with saturation, two link-ups and a retune
commit. The front, a plain 3 x 164 delay in place of the passes, the output
stage and ``config_commit`` together matched the model's DAC words through two
losses, a relink lost again before its marker arrived, and a composite reset.
The same front run was repeated with an HB1 padded by a zero tap at each end,
which swaps its copy and filter phases, to cover the other polyphase order of
the generator. The monitors have no counterpart in the model. They matched a reference written
from the arithmetic above, bin for bin and ``GAP_POWER`` for ``GAP_POWER``. Each
check was seen to fail on a planted fault: a commit index moved by 16, one HB2
tap changed by one LSB, a discard window too short, a missing forwarding path
and a wrong decimation rate.
