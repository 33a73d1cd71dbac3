Link receiver and release
=========================

``link_path`` (``rtl/link/``) takes the five link lanes at the pins and hands
the composite domain one slot every four comp_clk cycles. It has five parts:
the lane receiver (``link_rx``), the deframer with its CRC (``link_deframer``),
the dual-clock frame FIFO (``link_fifo``), the composite-side reader
(``link_reader``) and two small monitors, one for the forwarded clock
(``link_clock_monitor``) and one for the link-to-composite phase
(``link_phase_meter``).

In normal operation the deframer finds the sync word, locks after three good
frames and from then on writes every frame into the FIFO, four slots of 64 bits
each, followed by a status word. A frame becomes visible to the composite side
when its status is stored and the write pointer takes one Gray step. The reader
anchors on the first new frame it sees and releases it R cycles later, then one
slot every four cycles, one frame every 16 cycles, for as long as every frame
is there in time.

Ports
-----

======================  ===  =======  ====================================================
Port                    Dir  Domain   Meaning
======================  ===  =======  ====================================================
link_eclk               in   link     245.76 MHz link edge clock, IDDRX2F only
link_clk                in   link     122.88 MHz, CLKDIVF of link_eclk
link_rst                in   link     active high, asynchronous assert
link_data_pin[4:0]      in   pins     lanes 0 to 4, straight from the pads
fwd_clk_pin             in   pins     forwarded clock pad, also the PLL input
comp_clk                in   comp     122.88 MHz
comp_clk_90             in   comp     comp_clk a quarter period later, phase meter only
comp_rst                in   comp     active high, asynchronous assert
release_offset[5:0]     in   static   R in comp_clk cycles, values below 8 are taken as 8
capture_edge_sel[1:0]   in   static   0 or 1 automatic, 2 rising, 3 falling
slot_strobe             out  comp     one cycle in four, see below
slot_first              out  comp     with slot_strobe, slot 0 of a frame
slot_live               out  comp     slot of a released valid frame
slot_resume             out  comp     with slot_first, slot 0 of the anchor frame
slot_seq[11:0]          out  comp     with slot_first, sequence number of the frame
slot_a_i .. slot_b_q    out  comp     16-bit payload, zero unless live and band on
link_loss               out  comp     one-cycle pulse when a loss is declared
relink_req              out  comp     level, asks the top to restart the link clocks
locked                  out  link     deframer in lock
crc_error               out  link     one-cycle pulse per bad frame in lock
frame_count[31:0]       out  link     good frames written, wraps
anchored                out  comp     reader anchored
capture_falling         out  comp     capture edge in use (1 falling)
phase_quarter[1:0]      out  comp     link-to-composite phase, latched at the anchor
resume_seq[11:0]        out  comp     ``RESUME_SEQ``, sequence number of the anchor frame
last_seq[11:0]          out  comp     ``LAST_SEQ``, last frame released before a loss
======================  ===  =======  ====================================================

The parameter ``DELAY_TAPS`` (7 bits per lane, lane 0 in bits 6:0) sets the
static input delay of each lane in DELAYG taps. The two static inputs come
from the control domain and pass through two comp_clk flops each. They must
be written before the link is enabled, because a change that lands while a
frame is being anchored can be seen half old and half new.

Receiver and deframer
---------------------

Each lane has a DELAYG and an IDDRX2F. The IDDRX2F gives four bits per
link_clk cycle with the earliest bit on Q0, so the lane's bit stream reads most
significant bit first. The deframer keeps the last 19 bits of each lane and
compares lane 4 against the sync word ``0xF98A`` at all four offsets of the
newest 4-bit group every cycle, which covers every bit position of a frame
within 16 cycles. When it finds the sync word, that offset is used for all five
lanes, and a frame counter takes slot 0 as captured. Slots 1 to 3 follow every
four cycles at the same offset.

The CRC engine takes 32 bits per cycle in the order the specification gives:
sync and header, then lanes 0 to 3 of slot 0, and so on to slot 3. Because the
header arrives in slot 1, slot 0 waits in a one-frame store of 320 flops. The
expected sync word enters the CRC in place of the received one, which changes
nothing, since a frame whose sync word is wrong is bad anyway. The verdict
comes three cycles into the next frame.

The lock rules follow the model's deframer exactly.

* Three good frames in a row at one offset give lock. The third of them is the
  first frame written.
* In lock every frame is written. A bad frame carries an invalid status, and
  the reader releases it as four zero slots with slot_live low.
* The fourth bad frame in a row drops lock and is not written.
* After a failed frame the hunt resumes at the end of that frame. The deframer
  has already moved three cycles on when it knows, so at the verdict it also
  takes a sync word that starts at or after the failed frame's end and ends in
  that cycle. Otherwise a link that comes back right after four bad frames
  would lock one frame later than the model.

A frame's payload goes into the FIFO as it arrives, before the verdict, into
the FIFO entry that the next commit will make visible. A bad frame is not
zeroed in the EBR. Its status says invalid, and the reader zeroes it at the
output, so the composite side sees exactly four zero slots marked not live.
Band flags work the same way: a frame with ``A_ON`` clear is live, and its band
A payload leaves the reader as zero.

``crc_error`` pulses for every bad frame in lock, including the one that drops
lock. ``frame_count`` counts good frames written.

Frame FIFO
----------

The FIFO holds 16 frames. Payload (four slots of 64 bits per frame) is an
inferred 64 x 64 dual-clock memory that yosys places in two DP16KD, written on
link_clk and read on comp_clk. The 15-bit status of each frame (valid, A_ON,
B_ON, sequence number) is a 16-entry LUT RAM with two asynchronous read
ports. A commit stores the status, and the write pointer steps one link_clk
cycle later. The last payload slot was written three cycles before the step and
the next frame's slot 0 is written one cycle after it. The composite side sees
the step two cycles later at the earliest, by which time status and payload
have long settled.

The write pointer and the read pointer have no reset and are cleared only at
configuration, so a reset of either domain never makes a pointer jump and only
single Gray steps ever cross. The write pointer is held in Gray code alone (the
binary count is decoded from it), so a step that an asynchronous link_rst cuts
short leaves either the old or the new value. The write side is driven by flops
that link_rst clears, so nothing is written during a link reset, and a reset
that lands on a status store also cancels the pointer step that would follow
it. The payload is read through two registers so that the EBR's slow
clock-to-output (about 4.3 ns) drives a bare flop.

The Gray pointer is synchronized on comp_clk in two ways at once:

=========  ==============================================  ========================
Edge       Flops                                           Ambiguous when the step
                                                           falls near
=========  ==============================================  ========================
Rising     two rising-edge flops                           a comp_clk rising edge
Falling    one falling-edge flop, then two rising-edge     a comp_clk falling edge
=========  ==============================================  ========================

The selected copy is converted to binary in one more register, and a frame is
visible from the first cycle in which that register includes it.

Anchor and release
------------------

The reader runs a slot strobe all the time, one cycle in four, from the end of
comp_rst on. ``slot_first`` marks every fourth strobe, also while no frame is
released, so that the composite side keeps a frame rhythm while muted.

While unanchored, the reader follows the synchronized pointer. The first frame
that becomes visible (the pointer steps by one) and whose status is valid
becomes the anchor, provided the forwarded clock is running, no relink is
pending, the capture edge has been stable for seven cycles and the phase
meter has a valid result for the current link-up. An invalid frame is skipped,
because its sequence number is unknown. Taking the anchor discards every older
frame in the FIFO, so the reader flushes by taking the synchronized write
pointer as its own.

The strobe of the anchor's slot 0 is placed exactly R cycles after the cycle
in which the anchor became visible (``slot_strobe`` is high in that cycle), and
it carries ``slot_first``, ``slot_resume`` and ``slot_seq``. Moving the strobe
to this point makes one strobe interval of 4 to 7 cycles. The free-running
strobes of the three cycles before it are held back, so no interval is ever
shorter than four cycles (checked by an assertion under ``FAWN_ASSERT``). From
then on each frame's slot 0 comes 16 cycles after the previous one.

At every slot 0 of an anchored reader the next frame must be visible. If it is
not, the reader declares a loss. It does the same when more than 14 frames are
waiting (an overrun, which only a frequency offset between the link and the
radio reference can cause) and when the forwarded clock stops. At a loss:

* ``link_loss`` pulses once, aligned with the slot that would have carried the
  missing frame's slot 0 (for a stopped clock, four cycles after the
  detection, in step with the slot stream),
* the reader goes unanchored and every following slot is zero and not live,
* ``LAST_SEQ`` takes the sequence number of the last frame released, valid or
  not.

``slot_seq`` is the frame's own sequence number for a valid frame and the
previous frame's plus one for an invalid one. ``RESUME_SEQ`` and
``phase_quarter`` are latched at each anchor.

R must be at least 8, the reader's own read pipeline (4 cycles) plus four, so
that the strobe can be moved without a short interval. Smaller values are taken
as 8. The register map's 4-bit field reaches 15.

Capture edge and phase
----------------------

The link and composite clocks have the same frequency and a phase that is
fixed on a given board, so the write pointer always steps at the same point of
the comp_clk cycle. If that point lies in a synchronizer's window, a frame can
become visible one cycle earlier or later from one link-up to the next. The
reader therefore chooses between the two capture edges.

The phase meter samples a link_clk toggle on the rising and falling edges of
comp_clk and comp_clk_90, which places four samples a quarter period apart in
every comp_clk cycle. The quarter in which the toggle changes is the phase:
quarter q means the link_clk rising edge comes between q/4 and (q+1)/4 of a
period after the comp_clk rising edge. The meter takes the majority over
windows of 128 cycles and always holds the latest result. A window counts only
if it began after both the link and the composite domain left reset and the
toggle changed in every cycle of it. A link_clk that is not running yet leaves
all four samples equal, which reads as quarter 3, and the composite start-up
runs comp_clk in the phases that it then rejects. Without that rule the first
anchor after a start-up could use a stale quarter and the other edge, one cycle
off the latency of every later anchor. The reader latches the result as
``phase_quarter`` at each anchor.

In automatic mode the capture edge follows the latest result while the reader
is unanchored and is frozen while it is anchored.

=======  ==========================  ============  =============================
Quarter  Link edge after comp edge   Capture edge  Visible edge after the step
=======  ==========================  ============  =============================
0        0 to 1/4 period             falling       3.00 to 2.75 periods
1        1/4 to 1/2                  rising        2.75 to 2.50
2        1/2 to 3/4                  rising        2.50 to 2.25
3        3/4 to 1                    falling       3.25 to 3.00
=======  ==========================  ============  =============================

The chosen edge is always at least a quarter period from its own ambiguous
point. Across the boundary between quarters 3 and 0 and between quarters 0
and 1 the visibility time is continuous, so a measurement that wavers there
does no harm. The single ambiguous phase of the automatic choice is the
boundary between quarters 2 and 3, a link_clk rising edge three quarters of a
period after the comp_clk rising edge. There both edges are safe, but the
falling edge sees the frame one cycle later than the rising edge, so a
measurement that wavers between 2 and 3 moves the latency by one cycle from
one link-up to the next. A board whose phase reads 2 or 3 at different
link-ups must set the edge by register. Either edge will do, because at this
phase both are a quarter period from their own ambiguous points.

Note that the quarter boundaries are those of the meter's sampling flops. In
the routed image comp_clk_90 runs on local routing and lags by about 1 ns more
than a quarter period (the clocks and resets part gives the figure), which
moves the boundaries of quarters 0/1 and 2/3 about 1 ns later and leaves at
least about 1 ns between a chosen edge and its ambiguous point. The routes of
the Gray pointer and of the meter's toggle also differ. Both are cross-domain
paths that the crossing check has to bound.

Forwarded clock loss
--------------------

When the forwarded clock stops, the link PLL coasts and link_clk keeps
running, so nothing on link_clk notices. A 3-bit counter clocked straight from
``fwd_clk_pin`` toggles its top bit every four forwarded clock cycles, and the
toggle is synchronized into comp_clk. Sixteen comp_clk cycles (130 ns) without
a change declare the clock stopped. Three changes after a stop, or after
comp_rst, declare it present again. A divider is needed because a 122.88 MHz
clock sampled by a 122.88 MHz clock of fixed phase would alias to a constant.

A stopped clock is a loss at once. It also sets a hold-off that blocks every
anchor until a link reset has ended while the forwarded clock runs. This keeps
the reader from anchoring on frames that the deframer may still write from
lanes sampled with the coasting PLL. ``relink_req`` is high while the hold-off
is set and the link domain is not in reset, so it drops when the top starts the
relink and rises again if the link comes out of reset with the clock still
missing.

Resets
------

================  ==========================================  =========================================
Reset             What it does                                What survives
================  ==========================================  =========================================
link_rst          deframer back to hunting, nothing is        write pointer, FIFO payload and status,
                  written, the reader sees the link           everything on comp_clk except the
                  restart (this is the relink) and the        phase meter's window
                  phase meter starts a new window
comp_rst          reader unanchored and silent (no strobe,    read pointer, capture edge in use,
                  all slot outputs and link_loss low),        ``RESUME_SEQ``, ``LAST_SEQ``,
                  clock monitor restarted, hold-off cleared,  ``phase_quarter``, the pointer
                  phase meter's window and result cleared     synchronizers
================  ==========================================  =========================================

A link reset in mid-traffic stops the writes, so the reader finds a frame
missing and declares a loss. After the reset the deframer relocks and the
reader anchors on the first new frame. A composite reset alone is not a loss
(``link_loss`` does not pulse and ``LAST_SEQ`` is kept). In the first cycle
after it ends the strobe counter restarts, and the reader may anchor on the
next frame that becomes visible once the phase meter has a result from a
window that began after the reset, at least 128 cycles later. The frames already
in the FIFO are never released, because the anchor must be a frame whose
pointer step the reader sees, so the latency is the same as before the reset.

Latency
-------

The latency from the first bit of frame k on the lane pins to the comp_clk
edge that takes ``slot_strobe`` of its slot 0 is the sum below.

=====================================================  ================  ===================
Stage                                                  link_clk cycles   comp_clk cycles
=====================================================  ================  ===================
frame on the wire (64 bits per lane)                   16
IDDRX2F gearing, history, word select, frame store,    8.6 to 10.15
CRC tail, verdict, status store and pointer step
pointer step to the visible edge (automatic edge)                        2.25 to 3.25
visible edge to ``slot_strobe`` high                                     R
``slot_strobe`` register to the taking edge                              1
=====================================================  ================  ===================

The link-side figure was measured in simulation with the behavioural IDDRX2F
model and depends on where the frame starts within the IDDRX2F's 4-bit group.
With R = 8 and a frame on the word boundary the simulated total is 36.4 to
37.4 comp_clk cycles, depending on the phase (36.44 just below the quarter 2/3
boundary, 37.37 just above it). A frame whose first bit comes one bit after
the boundary waits three more bits for its last 4-bit group, so the bit
position moves the total by up to three bits (0.75 cycle) more.
On a given board the phase and the bit position are fixed, so the latency is a
constant. Simulation across link resets, composite resets, forwarded clock
stops and dropouts gave one value per run at each of 16 phases.

Checks done
-----------

During design the unit was simulated in Verilator and Icarus with the
project's IDDRX2F and DELAYG models and a standalone testbench that is not part
of the repository (the unit testbench of the verification plan replaces it).
It serialized frames onto the lanes at all four bit alignments, with CRC
errors, band flags, dropouts of 4 and more frames, false sync words, link and
composite resets in mid-traffic, a stopped forwarded clock, a link clock that
starts late, release offsets of 7 to 63 and 16 phases with each capture mode.
Every live slot was checked against the frame sent, every not-live slot for
zero, the latency for one value per run, the strobe interval, and every output
for unknown values after reset (Icarus). The frames written by the deframer
matched ``fawnmodel.link.Deframer`` on three streams with false syncs and
error bursts. Each of these checks was seen to fail on a planted fault, and
both ``FAWN_ASSERT`` assertions (strobe interval, commit order) fired on a
planted fault.

Not checked: the IDDRX2F reset and gearing start against the device's own
sequence (only the behavioural model was used), hold timing, and the
cross-domain routed delays, which are left to the full image.
