Interface
=========

This page is everything that is seen at the pins and through the control
port of fawn-cfr: the pins and I/O standards, the link and DAC wire formats,
the QSPI protocol, the register map, the outcome wherever two requests meet on
one register or memory, and the timing budget of each external interface,
which nextpnr does not time.

The link enters on the left side in bank 6 and the DAC bus leaves on the right
side in bank 3, both as LVDS at 2.5 V. The control port, the alarms and the
control clock sit on the top edge in banks 0 and 1 at 3.3 V. Every LVDS port
is placed on the true pad of a pair, and the complement pad next to it carries
the other leg. Balls were chosen from the device's I/O database for the
CABGA756 package, and the constraints file places every port explicitly.

Bank plan
---------

======  =====  ======  ====================================================
Bank    Side   VCCIO   Use
======  =====  ======  ====================================================
0       top    3.3 V   control clock on a PCLK pin, board reset
1       top    3.3 V   QSPI, interrupt, alarms
3       right  2.5 V   radio reference on LRC GPLL0, DAC data, clock, frame
6       left   2.5 V   forwarded link clock on LLC GPLL0, five link lanes
2, 7    sides  2.5 V   unused
======  =====  ======  ====================================================

nextpnr derives each bank's VCCIO from the I/O standards placed in it and
stops on a mixture, so the bank voltages follow from the table below. The
complement pads of the LVDS pairs (the B or D pad at the same row) must stay
free.

Port table
----------

==================  ======  ====  =========  =========  ===========
Port                Ball    Bank  Standard   Direction  Termination
==================  ======  ====  =========  =========  ===========
link_clk_in         AD1     6     LVDS25     in         100 ohm
link_data_in[0]     AB1     6     LVDS25     in         100 ohm
link_data_in[1]     W2      6     LVDS25     in         100 ohm
link_data_in[2]     AB3     6     LVDS25     in         100 ohm
link_data_in[3]     AD6     6     LVDS25     in         100 ohm
link_data_in[4]     Y4      6     LVDS25     in         100 ohm
ref_clk_in          AD32    3     LVDS25     in         100 ohm
dac_data_out[0]     AB32    3     LVDS25     out        at the DAC
dac_data_out[1]     AC30    3     LVDS25     out        at the DAC
dac_data_out[2]     W31     3     LVDS25     out        at the DAC
dac_data_out[3]     AB30    3     LVDS25     out        at the DAC
dac_data_out[4]     AB28    3     LVDS25     out        at the DAC
dac_data_out[5]     Y29     3     LVDS25     out        at the DAC
dac_data_out[6]     Y26     3     LVDS25     out        at the DAC
dac_data_out[7]     T32     3     LVDS25     out        at the DAC
dac_clk_out         AD27    3     LVDS25     out        at the DAC
dac_frame_out       R32     3     LVDS25     out        at the DAC
ctrl_clk_in         C17     0     LVCMOS33   in         none
board_rst_n         D17     0     LVCMOS33   in         pull-up
qspi_sck            A22     1     LVCMOS33   in         none
qspi_cs_n           C22     1     LVCMOS33   in         pull-up
qspi_io[0]          E22     1     LVCMOS33   inout      pull-up
qspi_io[1]          F22     1     LVCMOS33   inout      pull-up
qspi_io[2]          B22     1     LVCMOS33   inout      pull-up
qspi_io[3]          D22     1     LVCMOS33   inout      pull-up
irq_n               A23     1     LVCMOS33   out        pull-up, driven low only
alarm_out[0]        C23     1     LVCMOS33   out        none
alarm_out[1]        E23     1     LVCMOS33   out        none
==================  ======  ====  =========  =========  ===========

The two clock inputs use the dedicated PLL input pads, which are the C pads of
their rows (complements AE1 and AE32), so each PLL is reached without fabric
routing. The link lanes and the DAC pairs use A pads (true LVDS outputs exist
only on A pads of the side banks). The link lanes sit in the DQS groups next
to the lower-left PLL, and the DAC pairs in the rows next to the lower-right
PLL, with the DAC clock in the middle of the data pairs. ctrl_clk_in is on
PCLKT0_0 and drives a global clock directly. board_rst_n shares the row of the
control clock as its complement pad, which is a normal single-ended input.

Link wire format
----------------

Every lane carries 491.52 Mb/s, most significant bit first, and the
forwarded clock is 122.88 MHz, so each lane carries four bits per forwarded
clock period. A frame is 64 bits per lane (16 forwarded clock periods,
130.2 ns) and holds four slots of 16 bits. Lanes 0 to 3 carry band A I,
band A Q, band B I and band B Q. Lane 4 carries the sync word ``0xF98A``, the
header, and the CRC, high half first.

As an example, take sequence number ``0x123`` with both bands on and these
slots:

====  ====================  ====================
Slot  Band A (I, Q)         Band B (I, Q)
====  ====================  ====================
0     0x1000, 0x0800        0x0123, 0x4567
1     0xFFFE, 0x0003        0xFF77, 0x0ABC
2     0x0000, 0x0000        0x0001, 0xFFFF
3     0x7FFF, 0x8000        0x0000, 0x0000
====  ====================  ====================

The header is ``0xC123`` (``A_ON`` and ``B_ON`` set). The 36 bytes under the
CRC are ``F98A C123`` followed by the slots in order, lanes 0 to 3 within a
slot: ``1000 0800 0123 4567 FFFE 0003 FF77 0ABC 0000 0000 0001 FFFF 7FFF 8000
0000 0000``. Their CRC-32/BZIP2 is ``0x0F3571B1``. The five lane words are:

====  ======================
Lane  64 bits, first bit left
====  ======================
0     ``1000FFFE00007FFF``
1     ``0800000300008000``
2     ``0123FF7700010000``
3     ``45670ABCFFFF0000``
4     ``F98AC1230F3571B1``
====  ======================

DAC wire format
---------------

Each composite sample goes out as the I word and then the Q word, one 16-bit
word per 245.76 MHz DAC clock cycle. Pair ``i`` (0 to 7) carries bit ``i + 8``
while the DAC clock is high and bit ``i`` while it is low. The frame pair is
high during the I word. Per composite clock cycle the ten ODDRX2F outputs send
four bits each, first to last:

==========  ==========  ==========  ==========  ==========
Output      Bit 1       Bit 2       Bit 3       Bit 4
==========  ==========  ==========  ==========  ==========
pair i      I[i + 8]    I[i]        Q[i + 8]    Q[i]
frame       1           1           0           0
clock       1           0           1           0
==========  ==========  ==========  ==========  ==========

For example the sample I = ``0x1234``, Q = ``0xFEDC`` sends these four bits
on each pair:

=====  ============  ============
Pair   I[i+8], I[i]  Q[i+8], Q[i]
=====  ============  ============
0      0, 0          0, 0
1      1, 0          1, 0
2      0, 1          1, 1
3      0, 0          1, 1
4      1, 1          1, 1
5      0, 1          1, 0
6      0, 0          1, 1
7      0, 0          1, 1
=====  ============  ============

While the link is lost the output is muted and sends zero words with the DAC
clock and frame running. When the composite clock itself stops (the radio
reference is lost), the output gearing is reset asynchronously and every pair,
the frame and the DAC clock go low within a bit time, so the word in flight is
cut short. The DAC clock and frame restart with the composite clock, and the
words follow the link-up rules of the specification from there.

Control port
------------

The control processor reaches every register, the pulse tables and the
capture buffer over a quad SPI port. The port is sampled by the 50 MHz control
clock, so it adds no clock domain.

Protocol
~~~~~~~~

A transaction starts with CS_N falling and ends with CS_N rising. Every phase
uses all four IO lines, high nibble first. Mode 0 is used: the host drives IO
after the falling SCK edge and both sides sample on the rising edge.

=========  ===========  ==============================================
Phase      SCK cycles   Content
=========  ===========  ==============================================
Command    2            ``0x02`` write, ``0x0B`` read
Address    6            24-bit word address
Dummy      4            read only, IO released by the host
Data       8 per word   32-bit words, address increments per word
=========  ===========  ==============================================

Any other command byte is ignored until CS_N rises, and the device never
drives IO for it. A write takes effect when the eighth data cycle of its
word has been sampled. A transaction cut short by CS_N rising mid-word
discards that word.

During the read data phase the device launches each nibble as soon as it has
seen the rising SCK edge at which the host took the previous one, so the host
sees a whole SCK period for each nibble.

The SCK limit of 10 MHz is derived under I/O timing budgets below.

Register map
------------

Addresses are word addresses. Unlisted addresses read as zero and set
``ERROR.BAD_ADDRESS``, and a write to one is ignored and sets it too. Outside
a reset of its domain, a write to an RO register is ignored without an error,
and COMMIT reads as zero. The port reads one word ahead, and the error bits of
a read are set only when the host clocks that word out. COMMIT, TABLE0 and TABLE1 act
on the composite domain, so they are refused while it is in reset. The domain column says where the value lives. "Kept"
means the value survives a reset of any single clock domain and is cleared
only at configuration.

=========  ====================  =====  ============  ======  ========  ====================================
Address    Name                  Width  Reset value   Access  Domain    Takes effect, survives resets
=========  ====================  =====  ============  ======  ========  ====================================
0x000000   ID                    32     0x46435231    RO      ctrl      constant ("FCR1")
0x000001   VERSION               32     0x00020300    RO      ctrl      constant (2.3)
0x000002   STATUS                32     see below     RO      mixed     live, snapshots below
0x000003   ALARM                 8      0             RW1C    ctrl      sticky, cleared by ctrl reset
0x000004   ERROR                 8      0             RW1C    ctrl      sticky, cleared by ctrl reset
0x000005   IRQ_ENABLE            16     0             RW      ctrl      immediately, cleared by ctrl reset
0x000010   LINK_CTRL             2      0x1           RW      ctrl      immediately, kept
0x000011   LINK_CFG              8      0x80          RW      ctrl      at the next link-up, kept
0x000012   LINK_PHASE            8      0             RO      comp      measured at each link-up
0x000013   RESUME_SEQ            12     0             RO      comp      latched at each anchor
0x000014   LAST_SEQ              12     0             RO      comp      latched at each loss
0x000015   MUTE_INDEX            16     0             RO      comp      latched at each mute start
0x000016   COMMIT_INDEX          16     0             RO      comp      latched at each commit
0x000017   CRC_ERRORS            16     0             RO      link      counts, saturating, kept
0x000018   LOSS_COUNT            16     0             RO      comp      counts, saturating, kept
0x000020   FREQ_A                32     0xC1800000    RW      ctrl      shadow, applied by COMMIT, kept
0x000021   FREQ_B                32     0x3E800000    RW      ctrl      shadow, applied by COMMIT, kept
0x000022   COMMIT                3      0             WO      comp      see Commit
0x000023   ACTIVE                32     0             RO      comp      committed banks and state
0x000024   OFFSET_A0             32     0             RW      ctrl      shadow, applied by COMMIT, kept
0x000025   OFFSET_A1             32     0             RW      ctrl      shadow, applied by COMMIT, kept
0x000026   OFFSET_B0             32     0             RW      ctrl      shadow, applied by COMMIT, kept
0x000027   OFFSET_B1             32     0             RW      ctrl      shadow, applied by COMMIT, kept
0x000028   COMPOSITE_GAIN        2      0             RW      ctrl      shadow, applied by COMMIT, kept
0x000030   PASS1_CTRL            8      see defaults  RW      ctrl      shadow, applied by COMMIT, kept
0x000031   PASS1_THRESHOLD       18     see defaults  RW      ctrl      shadow, applied by COMMIT, kept
0x000032   PASS1_WEIGHT_A        17     0x08000       RW      ctrl      shadow, applied by COMMIT, kept
0x000033   PASS1_DROPS           32     0             RO      comp      counts, saturating, kept
0x000034   PASS2_CTRL ..         ..     ..            ..      ..        as PASS1 at 0x34 to 0x37
0x000038   PASS3_CTRL ..         ..     ..            ..      ..        as PASS1 at 0x38 to 0x3B
0x000040   PASS1_SHARE1          17     0             RW      ctrl      shadow, applied by COMMIT, kept
0x000041   PASS1_WEIGHT_A1       17     0x08000       RW      ctrl      shadow, applied by COMMIT, kept
0x000042   PASS1_PULSES0         32     0             RO      comp      counts, wrapping, kept
0x000043   PASS1_PULSES1         32     0             RO      comp      counts, wrapping, kept
0x000044   PASS2_SHARE1 ..       ..     ..            ..      ..        as PASS1 at 0x44 to 0x47
0x000048   PASS3_SHARE1 ..       ..     ..            ..      ..        as PASS1 at 0x48 to 0x4B
0x000100   TABLE0[0..100]        18     none          WO      comp      writes class 0's bank not in use
0x000180   TABLE1[0..100]        18     none          WO      comp      writes class 1's bank not in use
0x000200   CAPTURE_CTRL          32     0             RW      ctrl      see Capture
0x000201   CAPTURE_STATUS        32     0             RO      ctrl      live
0x000202   CAPTURE_THRESHOLD     18     0             RW      ctrl      immediately
0x000300   MONITOR_CTRL          32     0             RW      ctrl      see Monitors
0x000301   GAP_FREQ              32     0             RW      ctrl      gap monitor centre, immediately
0x000302   GAP_POWER             32     0             RO      comp      snapshot at the end of each block
0x000303   COMBINER_CLIPS        16     0             RO      comp      counts, saturating, kept
0x000304   OUTPUT_CLIPS          16     0             RO      comp      counts, saturating, kept
0x000400   CCDF_IN[0..255]       32     0             RO      comp      frozen while MONITOR_CTRL.FREEZE
0x000500   CCDF_OUT[0..255]      32     0             RO      comp      frozen while MONITOR_CTRL.FREEZE
0x100000   CAPTURE[tap][index]   18     none          RO      ctrl      tap t at 0x100000 + 0x8000 * t
=========  ====================  =====  ============  ======  ========  ====================================

Fields
~~~~~~

=================  ======  ====================================================================
Register           Bits    Field
=================  ======  ====================================================================
STATUS             0       link locked (link domain, synchronized)
                   1       composite side anchored
                   2       output muted
                   3       commit busy
                   4       capture running
                   5       capture done
                   6       link clock present (clock-loss monitor)
                   7       composite clock present (clock-loss monitor)
                   8       link domain in reset
                   9       composite domain in reset
ALARM              0       link clock lost
                   1       composite clock lost
                   2       link loss (mute started)
                   3       CRC error
                   4       output saturation
ERROR              0       commit refused (commit busy)
                   1       table write refused (commit busy)
                   2       capture read while capture runs
                   3       access to a domain in reset
                   4       bad address
IRQ_ENABLE         7:0     ALARM bits that assert irq_n
                   15:8    ERROR bits that assert irq_n
LINK_CTRL          0       link enable
                   1       relink (write 1, self-clearing)
LINK_CFG           1:0     capture edge: 0 automatic, 2 rising, 3 falling
                   7:4     release offset R in composite cycles (default 8, values below 8 are taken as 8)
LINK_PHASE         1:0     measured link-to-composite phase in quarter cycles
                   2       capture edge in use (0 rising, 1 falling)
COMMIT             0       commit the shadow configuration
                   1       with bit 0, also swap class 0's table bank
                   2       with bit 0, also swap class 1's table bank
ACTIVE             0       class 0's committed table bank
                   1       commit busy
                   2       class 1's committed table bank
COMPOSITE_GAIN     1:0     composite gain g: the combiner scales the composite by ``2**g``,
                           the output stage divides it out again; a value above 2 is stored
                           and read back as 2
PASSn_CTRL         0       pass enable
                   1       preempt: a candidate that finds every generator busy may take the one
                           holding the smallest peak
                   7:4     window W (2 to 8, other values are taken as 8)
PASSn_DROPS        15:0    candidates dropped because no generator was free
                   31:16   candidates that preempted a busy generator
PASSn_SHARE1       16:0    class 1 share s_1, 65536 is 1.0, values above 65536 are taken as 65536
PASSn_WEIGHT_A1    16:0    class 1 band A weight w_1, 65536 is 1.0, values above 65536 are taken as
                           65536
PASSn_PULSESt      31:0    grants of the pass that went to class t, including preemptions
CAPTURE_CTRL       0       arm (write 1, self-clearing), the capture runs until stopped or done
                   1       stop (write 1, self-clearing)
                   3:2     trigger: 0 host at arm, 1 threshold, 2 alarm
                   6:4     tap 0 point, 10:8 tap 1 point, 14:12 tap 2 point
                   31:16   samples kept after the trigger (0 means 16384)
CAPTURE_STATUS     0       capture running
                   1       capture done
MONITOR_CTRL       0       freeze the CCDF histograms for reading
                   1       clear the CCDF histograms (write 1, self-clearing)
                   11:8    gap monitor width code
=================  ======  ====================================================================

Unlisted bits of the registers in the table have no function. PASSn_CTRL
bits 3:2 read as zero, the other unlisted bits within an RW register's width
read back as written, and those of RO and RW1C registers read as zero.

The PASSn registers reset to the configuration below, which is also the one a
composite reset loads until the first commit. A window code outside 2 to 8 is
stored and read back as written, and the pass takes it as 8. Likewise a
``PASSn_SHARE1`` or ``PASSn_WEIGHT_A1`` above 65536 reads back as written and
is taken as 65536.

===============  ======  ======  ======
Field            Pass 1  Pass 2  Pass 3
===============  ======  ======  ======
enable           1       1       1
preempt          0       0       1
window W         8       8       8
threshold        57700   57750   57800
weight A         32768   32768   32768
share 1          0       0       0
weight A1        32768   32768   32768
===============  ======  ======  ======

Tap points are 0 the pass 1 input (uncorrected composite), 1 to 3 the pass
outputs, and 4 the DAC words. Index 0 of a stopped capture is the oldest
sample and index 16383 the newest, so with N samples kept after the trigger
the trigger sample is at index 16383 - N. A capture word holds one sample, I in bits
17:0 sign-extended to 32 bits at even addresses and Q at odd addresses, so a
tap covers 0x8000 words.

COMBINER_CLIPS counts the composite samples in which the combiner's sum of
the two placed bands, scaled by the composite gain, saturated to 18 bits in I,
Q or both, one count per sample. OUTPUT_CLIPS counts the unmuted DAC words (one I and Q pair per
composite sample) that the output stage's rounding to 16 bits saturated,
which are the samples that set ALARM.4. Both stop at 65535 and are cleared
only at configuration, like LOSS_COUNT and PASSn_DROPS, and a composite reset
neither clears nor advances them.

``PASSn_PULSES0`` and ``PASSn_PULSES1`` count every grant of the pass by its
class, preemptions included. They wrap at ``2**32`` (after 39 minutes at the
highest grant rate without preemption, three grants per 201 samples), are
cleared only at configuration, and a composite reset neither clears nor
advances them. The two are separate reads of a snapshot that is taken every
few control cycles, so under traffic they need not come from the same
instant. Their sum is the pass's grants once the traffic has stopped.

The two fields of PASSn_DROPS count the candidates of the pass that found
every generator busy. A candidate that took a busy generator by the
preemption rule of the specification (*CFR pass*, Preemption) is counted in
bits 31:16 and never in bits 15:0. Each field stops at 65535 on its own. The
preempt bit is a shadow field like the rest of PASSn_CTRL, applied by COMMIT
and taken with the commit marker, so it holds from the first sample made
under the new configuration.

Commit
~~~~~~

A write of 1 to ``COMMIT`` bit 0 takes the shadow registers (FREQ_A, FREQ_B,
the four OFFSET registers, COMPOSITE_GAIN and the PASSn registers) into the composite domain. They take effect at the
first composite sample of the next frame (its aligned index is latched in
``COMMIT_INDEX``) and travel with the data from there. While ``ACTIVE.BUSY``
is set, a commit is refused and sets ``ERROR.COMMIT_REFUSED``. Busy ends when
the commit marker has left the output stage and at least 128 further cycles
(131 in this image) have passed, so every pulse built under the old
configuration has ended.

Tables
~~~~~~

A write to ``TABLE0[h]`` writes entry ``h`` of class 0's bank that is not
committed into all nine generators at once, and ``TABLE1[h]`` does the same
for class 1. While a commit is busy the write is refused and sets
``ERROR.TABLE_REFUSED``, because the old bank may still be read by pulses in
pass 3. Table entries cannot be read back, and a read returns zero. A table
change is made by writing all 101 entries of the class and committing with
bit 1 (class 0) or bit 2 (class 1) set. Both swaps may be made by one commit.
``TABLE0`` is release 1.0's ``TABLE`` at the same addresses. At configuration
all four banks hold the default table. ``COMMIT`` bit 2 was unused in release
1.0. A host that sets it swaps class 1's bank, which leaves the DAC words
unchanged while every ``PASSn_SHARE1`` is zero, and ``ACTIVE`` bit 2 then
reads 1.

Four carriers
~~~~~~~~~~~~~

The rules of the two classes are in the specification (*Field upgrade: four
carriers*). A class is a pulse shape and a centre, both chosen by the host for
the plan in use. The host loads class ``t``'s table through ``TABLE0`` or
``TABLE1`` and writes the centre of class ``t``'s pulse, relative to the band
centre, to ``OFFSET_At`` and ``OFFSET_Bt``. The carriers' own positions are
not written to any register. The host needs them only for the formula below.
A host written for release 1.0 leaves ``PASSn_SHARE1`` at zero, so every pulse
is class 0 and the DAC words are release 1.0's. To serve four carriers the
host writes the offsets, the weights, the shares and the thresholds, loads both
tables and commits once with bits 1 and 2 set (``COMMIT = 0x7``).

At the reference plans the host configures the classes as follows.

=====  ========================  ==============================  =====================
Plan   Class 0 table, centres    Class 1 table, centres          ``PASSn_THRESHOLD``
=====  ========================  ==============================  =====================
4c30   band_4c30, 0 and 0        5mhz, +7.5 MHz and -7.5 MHz     57850, 57900, 57950
4c20   band_4c20, 0 and 0        5mhz_4c20, +5.0 and -5.0 MHz    57750, 57800, 57850
=====  ========================  ==============================  =====================

Class 0 is a pulse over the occupied span of each band at the band centre,
and class 1 is release 2.0's table of the carriers with the largest allowance
per unit of power, centred on them. Pass 3 is held at class 0
(``PASS3_SHARE1 = 0``), because a narrow pulse that preemption cuts in pass 3
spills its tail into the gap and nothing after pass 3 takes it back.

Host formula
^^^^^^^^^^^^

Each carrier ``c`` with power ``P_c > 0`` (any common unit) and EVM allowance
``a_c`` gets the target ``G_c = a_c**2 * P_c``. A carrier of zero power counts
as absent. A carrier with power and a zero allowance is refused, since no
correction meets it.

The host charges each class for the energy that its pulse puts on each
carrier's used subcarriers, and for nothing else, because energy on spectrum
that no carrier uses (guard bands, an empty part of a band) costs no EVM. With
``p_t(h) = tab_t(|h|) / tab_t(0)`` for ``h = -100..100`` and the composite rate
``R = 122.88 MHz``, the energy of table ``t`` between ``f1`` and ``f2``
relative to its centre is::

    E_t(f1, f2) = r_t(0) (f2 - f1) / R
                  + sum(r_t(d) (sin(2 pi f2 d / R) - sin(2 pi f1 d / R)) / (pi d), d = 1..200)
    r_t(d)      = sum(p_t(h) p_t(h + d))

which is exact for the 201 taps and gives ``K_t / tab_t(0)**2`` over the
whole composite band. ``E_t(c)`` is this energy over carrier ``c``'s used
subcarriers, each taken as its 15 kHz bin, with the carrier's centre taken
relative to class ``t``'s centre in the carrier's band. A carrier of ``N``
used subcarriers spans ``(N/2 + 0.5) * 15 kHz`` either side of its centre,
less the DC bin of ``+-7.5 kHz``. The band weight then gives
``k(t, c) = w_t**2 * E_t(c)`` for a carrier in band A and
``k(t, c) = (1 - w_t)**2 * E_t(c)`` for one in band B.

A grant of measure ``e`` costs about ``e * k(t, c)`` on carrier ``c``, so
with class 1 taking the share ``s_1`` of the measure, carrier ``c`` receives
about ``lambda ((1 - s_1) k(0, c) + s_1 k(1, c))``, with ``lambda`` common to
all carriers. The host takes the ``s_1``, ``w_0`` and ``w_1`` that minimise
the largest ratio ``((1 - s_1) k(0, c) + s_1 k(1, c)) / G_c`` over the
carriers:

1. ``s_1`` lies between 0 and ``S``, the fraction of the measure carried by
   the passes that may grant class 1. At the reference plans pass 3 is held
   at class 0, so ``S = f_1 + f_2``, with ``f_n`` pass ``n``'s fraction of
   the measure at the plan's thresholds, from the model.
2. For given weights each carrier's ratio is a line in ``s_1``, so the least
   largest ratio lies at ``s_1 = 0``, at ``s_1 = S`` or where two lines
   cross inside that range. The host evaluates all of them.
3. When every carrier is in band A, ``w_0 = w_1 = 1.0``, and when every
   carrier is in band B, ``w_0 = w_1 = 0``, so that the empty band gets no
   correction. Otherwise the host repeats step 2 for every pair of weights on
   the grid ``w = i / 256`` (``i = 0`` to 256) and takes the best pair. When
   band B mirrors band A, the best pair is ``w_0 = w_1 = 0.5``.
4. Results within a relative ``1e-9`` of the least ratio tie. A tie goes to
   the smallest ``s_1``, then to the pair with the smallest
   ``|w_0 - 0.5| + |w_1 - 0.5|``, and then to the smaller ``w_0`` and the
   smaller ``w_1``.

======================================  ======================================================
Register                                Value
======================================  ======================================================
``OFFSET_At``, ``OFFSET_Bt``            class ``t``'s centre relative to its band centre
``PASSn_WEIGHT_A``                      ``round(65536 w_0)`` in every pass
``PASSn_WEIGHT_A1``                     ``round(65536 w_1)`` in every pass
``PASSn_SHARE1``, class 1 passes        ``round(65536 s_1 / S)``, at most 65536
``PASSn_SHARE1``, other passes          0
======================================  ======================================================

The credit rule holds each pass's shares over its own grants, so the share
realised over the three passes is ``sum(f_n * PASSn_SHARE1 / 65536)``. A plan
of two carriers loads the same table at the same centre into both classes,
every ``s_1`` then ties, and the host writes ``s_1 = 0`` and weights of 32768,
which are release 1.0's registers. With the bands at different levels the two
classes' weights may differ, and ``s_1`` then blends two weights of the grid
into one that lies between them (plan 30 at -11/-21 dBFS writes
``PASSn_SHARE1 = 27400`` with weights 48640 and 48384). When every carrier has the same allowance
and class 0's pulse lands energy in proportion to power, ``s_1`` is zero as
well.

Worked examples
^^^^^^^^^^^^^^^

Take the two reference plans of the specification with each band at -11 dBFS
and ``P_c`` as a fraction of full-scale power. Both plans are mirrored, so
``w_0 = w_1 = 0.5`` and ``k(t, c) = E_t(c) / 4``. Energies are in units of
``tab_t(0)**2 = 131071**2``, and the ratios are ``k / G_c``.

=============================  =======================  =======================
Value                          Plan 4c30                Plan 4c20
=============================  =======================  =======================
``P_A0 = P_B0``                0.059575                 0.052955
``P_A1 = P_B1``                0.019858                 0.026478
``a_A0``, ``a_A1``             3.5 %, 8 %               3.5 %, 3.5 %
``G_A0 = G_B0``                7.297891e-05             6.487014e-05
``G_A1 = G_B1``                1.270925e-04             3.243507e-05
Table 0, ``K_0``               band_4c30, 6.8630        band_4c20, 7.2475
Table 1, ``K_1``               5mhz, 34.4513            5mhz_4c20, 17.7145
``E_0(A0)``, ``E_0(A1)``       4.3027, 2.1862           2.3140, 1.1604
``E_1(A0)``, ``E_1(A1)``       0.0000, 34.3348          0.1768, 14.1804
Ratios at ``s_1 = 0``          14739.7, 4300.5          8917.9, 8944.4
``f_1``, ``f_2``, ``f_3``      0.9469, 0.0476, 0.0055   0.9206, 0.0649, 0.0145
``S``                          0.9945                   0.9855
``s_1``                        0.133873 (crossing)      0 (end point)
Largest ratio                  12766.4 (every carrier)  8944.4 (A1, B1)
``PASSn_SHARE1``               8822, 8822, 0            0, 0, 0
``PASSn_WEIGHT_A``, ``_A1``    32768, 32768             32768, 32768
``OFFSET_A0``, ``OFFSET_B0``   0, 0                     0, 0
``OFFSET_A1``, ``OFFSET_B1``   0x0FA00000, 0xF0600000   0x0A6AAAAB, 0xF5955555
=============================  =======================  =======================

At plan 4c30 class 0 alone loads A0 3.4 times as much as A1 for its target,
so ``s_1`` moves measure to the 5 MHz pulse until the lines of A0 and A1
cross, at ``s_1 = (14739.7 - 4300.5) / (14739.7 - 4300.5 + 34.3348 / 4 /
1.270925e-04) = 0.133873``. Passes 1 and 2 then write
``round(65536 * 0.133873 / 0.9945) = 8822``. At plan 4c20 every carrier has
the same allowance and class 0 loads them nearly in proportion to power, and
any class 1 share adds to A1, which binds already, so ``s_1 = 0``.

With band B empty (plan 4c30 with A0 and A1 only), both weights are 1.0
(65536), every ``k(t, c)`` equals ``E_t(c)``, the ratios at ``s_1 = 0`` are
58958.7 and 17201.9, and the lines cross at the same ``s_1 = 0.133873``, so
the shares are again 8822, 8822 and 0.

With carrier B1 switched off (plan 4c20, the other carriers unchanged), B1
keeps its target, as *Host formula over the range* below describes, so the
host writes the reference's shares and weights. Release 2.1's host took B1 as
absent, searched the weights and wrote ``w_0 = 60416``, ``w_1 = 4352`` and
``PASSn_SHARE1 = 65529``, which put most of the correction on the spectrum
that B1 left free. In the model that setting missed PAPR, the gap at the DAC
words and the correction shares (run record *Model run: operating range*).

``python3 tools/model_run.py --plan four --registers`` prints every step and
register of the reference plans from the tables of this tree, and
``--plan examples --registers`` the two cases at the limits.

Release 2.0's host put class ``t`` on the carrier pair ``(A_t, B_t)`` at the
carriers' own offsets and wrote ``w_t = sqrt(G_At) / (sqrt(G_At) +
sqrt(G_Bt))`` and ``s_1 = (G_1 / k_1) / (G_0 / k_0 + G_1 / k_1)`` with
``k_t = K_t (w_t**2 + (1 - w_t)**2)``. The registers keep their meaning, so
that configuration still runs, and the model keeps it for comparison
(``fawnmodel.host.RELEASE2_PLANS``). It misses every carrier's EVM at both
plans (run record *Model run: EVM at the four-carrier plans*).


Operating range
~~~~~~~~~~~~~~~

The specification's targets hold over its operating range (*Operating
range*): each band from -11.0 down to -21.0 dBFS on its own, a carrier off,
the carriers of a band at another power ratio, or a band empty. The host sets
three things from the configured powers instead of writing the plan's
constants: the thresholds, the composite gain and the class shares and
weights. ``P_A`` and ``P_B`` below are the configured band powers as a
fraction of full-scale power (0 dBFS is 1.0), each the sum of the band's
carriers that are on.

The host takes the largest ``g`` of 0, 1 and 2 for which
``4**g (P_A + P_B)`` is at most the reference power ``P_ref = 2 * 10**-1.1``
(both bands at -11.0 dBFS), so the composite RMS after the gain stays at or
below the reference's -7.99 dBFS and the headroom for the uncorrected peaks is
kept. A product within a relative ``1e-12`` of ``P_ref`` counts as equal, so
a point that lies on a step (plan 4c30 at -21/-21 dBFS with A0 or B0 off) takes
the higher ``g``, and a power above ``P_ref`` takes ``g = 0``. The host writes
``COMPOSITE_GAIN = g``. The thresholds are then

::

    T_n = round(rho_n * 2**g * sqrt(P_A + P_B))
    rho_n = T_n,ref / sqrt(P_ref)

rounded half up, with ``T_n,ref`` the plan's reference thresholds (*Four carriers*, and the
reset defaults at the plans of one carrier per band), so at the reference the
host writes exactly the values of release 2.1 and every earlier case keeps its
DAC words. The shares and weights come from the host formula with the gap and
outer constraints of *Host formula over the range* below. Some operating
points:

============================  ===============  ====  ======================
Plan, band A / band B (dBFS)  Composite power  g     ``PASSn_THRESHOLD``
============================  ===============  ====  ======================
4c20, -11 / -11 (reference)   -7.99 dBFS       0     57750, 57800, 57850
4c20, -21 / -21               -17.99 dBFS      1     36524, 36556, 36588
4c20, -11 / -21               -10.59 dBFS      0     42829, 42866, 42903
4c20, -11 / -11, B1 off       -8.78 dBFS       0     52718, 52764, 52810
4c30, -21 / empty             -21.00 dBFS      2     51743, 51787, 51832
30, -21 / -21                 -17.99 dBFS      1     36493, 36524, 36556
20, -11 / empty               -11.00 dBFS      0     40800, 40835, 40871
============================  ===============  ====  ======================

Everything ahead of the output stage sees the scaled composite: the pass
thresholds, ``CAPTURE_THRESHOLD`` and capture tap points 0 to 3, the bins of
``CCDF_IN`` and ``CCDF_OUT``, ``GAP_POWER`` (which reads ``4**g`` times the
unscaled figure) and ``COMBINER_CLIPS``, which counts saturation of the scaled
sum. The DAC words, tap point 4 and ``OUTPUT_CLIPS`` are not scaled. The gain
takes effect at the commit's sample at the combiner and at the same sample at
the output stage, so no sample is scaled at one end and not at the other.

Host formula over the range
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Away from the reference the host solves the minimax of *Host formula* with
three changes.

A carrier switched off while the other carrier of its band is on keeps its
target ``G_c = a_c**2 P_c`` at the power it has at its band's level. Its slot
is free spectrum then, and without its target the minimax sends correction
there. Such a pulse lowers the peak at its own sample but leaves the
carriers' part of it, and its ringing comes back as regrowth. At plan 4c20
with B1 off, release 2.1's formula wrote ``s_1 = 0.985``, and with the
derived thresholds the model gave 7.47 to 7.51 dB of PAPR and A1 up to 33 %
over its predicted share. With the slot charged, a single carrier off gets
the shares and weights of its plan's reference. When both carriers of a band
are off the band is empty, and its weight goes to the other band as before.

With the bands at different levels, the pulses of one cluster of peaks add
in phase in the band whose signal made the peaks, because the excess turns
with that band's carrier from one peak to the next, while the other band's
copies turn against each other. Each ``k(t, c)`` is therefore multiplied by
its band's coherence factor

::

    c_b = (P_b / sqrt(P_A P_B)) ** 0.089

which is 1.0 with the bands at one level and has no effect with a band
empty, where only one band is loaded, so no reference configuration moves.
The exponent is the mean of the eight corners with the bands 10 dB apart in
the model, and it brought every carrier's share there from 13 to 19 % under
the prediction to within 5 % (run record *Model run: operating range*). The
bands' levels are the configured ones, so a carrier switched off leaves the
factor at 1.0.

Only settings whose predicted rise of the gap and of the outer region (the
spectrum beyond both outer channel edges, up to ``+-61.44 MHz``) is at most
+0.30 dB at the pass 3 output are taken. For each class and region the host
takes the pulse as the generator makes it, ``q_b(h) = tab_t(|h|) / tab_t(0)
(C + jS)(phi_b(h)) / 131071`` for ``h = -100..100``, with ``phi_b(h)`` the
top 12 bits of ``h F_b,t`` and the generator's own sine table, since at
+-20 MHz the 12-bit phase's spurs put about eight times the table's own
energy beyond +-30 MHz. The energy of a complex pulse between ``f1`` and
``f2`` follows from its autocorrelation ``r(d) = sum(q(h + d) conj(q(h)))``
as for the real tables. With ``a_t`` the energy of band A's copy in the
region, ``b_t`` that of band B's and ``x_t`` half of what their sum adds, a
class ``t`` pulse of unit measure at weight ``w`` puts
``h_t(w) = w**2 a_t + (1 - w)**2 b_t + 2 w (1 - w) x_t`` into the region.
Every power below is per composite sample over ``65536**2`` at the pass 1
input, after the gain, and a constant with a value for both bands and one for
a band alone is taken at ``c_alone + v (c_both - c_alone)`` with the band
balance ``v = 2 min(P_A, P_B) / (P_A + P_B)``.

=================================  ==============================================================
Term                               Value
=================================  ==============================================================
Correction measure ``M``           ``m 4**g (P_A + P_B)``
Correction leakage                 ``M ((1 - s_1) h_0(w_0) + s_1 h_1(w_1))``
Uncorrected power ``U``            ``4**g (u (P_A + P_B) + n F / 65536**2)``, ``n`` the bands
                                   with a carrier on
Passes' rounding ``N``             ``rho / 65536**2`` at every ``g``
Predicted rise                     ``10 log10(1 + (leakage + N) / U)``
=================================  ==============================================================

The thresholds follow the RMS, so the measure follows the power. The gain
scales the uncorrected composite and its rounding floor alike, while the
passes add the same rounding noise in LSB at any ``g``. The constants were
measured in the model on seeds 1 to 5 at each plan's reference, at -21/-21
dBFS and with band A alone (run record *Model run: operating range*).

====  ======  ===========  ============  =======  =============  =============  ==============
Plan  Region  ``m``, both  ``m``, alone  ``u``    ``F`` (LSB^2)  ``rho``, both  ``rho``, alone
====  ======  ===========  ============  =======  =============  =============  ==============
30    gap     5.29e-4      2.71e-4       7.78e-9  0.190          0.0620         0.0360
30    outer   4.91e-4      2.76e-4       7.79e-9  0.196          0.0378         0.0228
20    gap     5.11e-4      2.35e-4       6.08e-9  0.148          0.0569         0.0254
20    outer   5.07e-4      2.36e-4       9.63e-8  0.237          0.0651         0.0335
4c30  gap     4.77e-4      2.58e-4       1.31e-8  0.190          0.0797         0.0455
4c30  outer   5.08e-4      2.69e-4       1.34e-7  0.199          0.0440         0.0264
4c20  gap     8.80e-4      2.06e-4       5.46e-9  0.148          0.0724         0.0301
4c20  outer   6.33e-4      1.94e-4       9.58e-8  0.236          0.0717         0.0334
====  ======  ===========  ============  =======  =============  =============  ==============

The prediction is of the mean over seeds. It came within 0.01 dB of the
model's mean at the references, at -21/-21 dBFS and with one band alone, and
fell short by up to 0.09 dB with a wide carrier off. The +0.30 dB is 0.6 of
the 0.5 dB bar, and the rest covers the spread of single seeds (+0.242 dB worst
of 20 at the 4c20 reference against about +0.18 dB on average), that
shortfall, and saturated DAC words, which only the DAC-word figure sees. The
reference points lie inside it (4c30 at +0.118 dB with ``s_1 = 0.133873``, 4c20
at +0.176 dB with ``s_1 = 0``), so neither moves.

For each pair of weights both rises are lines in ``s_1``, so each region
bounds ``s_1`` from above or below, and step 2 of the minimax runs over what
is left of ``[0, S]``. A pair with nothing left is dropped. If every pair is
dropped, the host takes the setting of the least predicted rise (the larger
of the gap's and the outer region's) under the same tie rules and reports the
operating point as outside its prediction. No corner of the specification's
corner table is outside its prediction. The largest predicted rises there are
+0.195 dB (4c20 with carrier 1 of a band raised by 3 dB, -11/-11 dBFS) and
+0.186 dB (the same at -21/-21 dBFS). Between the corners the prediction is
highest just above a step of the gain, where the composite is almost 6 dB
under the reference and the passes' rounding weighs most. Plan 4c20 with both
bands between -17.5 and -16.5 dBFS (``g = 0``) predicts +0.30 to +0.33 dB with
the reference's setting and is outside its prediction. In the model, plan 4c20
at -17/-17 dBFS gave +0.29 to +0.38 dB at the pass 3 output over twenty seeds,
inside the bar (run record *Model run: operating range*).

As an example, take plan 4c20 with B1 off at -11 dBFS (``g = 0``). The
thresholds are 52718, 52764 and 52810, every carrier is in the minimax (B1
charged at 0.026478), and the setting is the reference's (``w_0 = w_1 = 0.5``,
``s_1 = 0``). Only class 0 enters, with ``h_0(0.5) = 1.564e-7`` in the gap.
The band balance is 0.8, so ``M = (2.06e-4 + 0.8 (8.80e-4 - 2.06e-4)) 0.132388
= 9.866e-5``, the leakage is ``1.543e-11``, ``N = 1.489e-11`` and ``U =
7.918e-10``, and the predicted gap rise is ``10 log10(1 + 3.032e-11 /
7.918e-10) = +0.163 dB``, against +0.116 to +0.171 dB in the model. With band B
empty instead, both weights are 1.0 and ``h_0(1) = 2.767e-7``, 1.8 times
``h_0(0.5)``, but a band alone needs far less correction per unit of power
(``m`` of 2.06e-4 against 8.80e-4), so the predicted rise is +0.106 dB.
``python3 tools/range_trace.py --predict`` prints the setting and predicted
rises at every corner, and ``python3 tools/model_run.py --registers`` every
step of a plan.

Order of a change
^^^^^^^^^^^^^^^^^

The order of a level change and its commit matters, because the thresholds
follow the configured power. If the baseband raises its level before the
host commits the higher thresholds, a 10 dB step leaves the thresholds about
3 dB under the RMS for the tens of microseconds until the commit, every
generator is busy and both bands' EVM is in the tens of percent. A carrier
switched on before its commit gets the correction that the configuration
without it sent into its empty slot. The host therefore follows this rule:

=============================================  =====================================================
Change                                         Order
=============================================  =====================================================
Power rises, or a carrier is switched on       commit first, change the baseband only after the
                                               commit's sample (``COMMIT_INDEX``)
Power falls, or a carrier is switched off      change the baseband first, then commit
=============================================  =====================================================

The power in this rule is the composite power ``P_A + P_B``, which the
thresholds follow. A ratio step that raises one carrier while the composite
falls (carrier 1 of band A up by 3 dB while band B drops 10 dB) is a fall, so
the baseband changes first.

Between the two events the committed thresholds are those of the higher of the
two powers, so the interval is corrected too little and its PAPR is that of
the lower stimulus against the higher thresholds. For a 10 dB step no sample
reaches them and the DAC words keep the uncorrected PAPR (9.4 to 9.8 dB at
4c20), and with B1 switched on or off the PAPR is 7.71 to 7.74 dB, while EVM
and gap stay at or below their steady figures. No order of two events at
different samples meets the PAPR in between, so the host keeps the interval
short: it changes the baseband right after ``COMMIT_INDEX`` on a rise, and
commits right after the baseband change on a fall. The model's figures for
both orders are in the run record *Model run: operating range* (section Order
of a change and its commit).

Capture
~~~~~~~

A write to CAPTURE_CTRL with bit 0 set arms a capture. The trigger, the tap
points, the kept count and CAPTURE_THRESHOLD are taken when the arm reaches the
composite domain, so the threshold must be written before the arm, and a change
while the capture runs only applies to the next arm. From then on the three
taps are written on the same composite cycles, each with the sample at its own
point. At one buffer index, taps at different points therefore hold samples
that lie apart by the pipeline between the points, 164 cycles per pass and 23
for the output stage (the specification's Deterministic latency table). For
example, with tap 0 at point 0 and tap 1 at point 4, index i of tap 1 holds the
DAC word of the sample 3 x 164 + 23 = 515 older than the one at index i of
tap 0.

The trigger is decided on tap 0's point:

============  =====================================================================
Trigger       Trigger sample
============  =====================================================================
0 host        the sample that tap 0's point holds 7 or 8 composite cycles after the
              control edge at which the arm write takes effect, or 9 when the arm's
              synchronizer into the composite domain goes metastable
1 threshold   the first sample whose I or Q magnitude, each compared on its own, is
              strictly greater than CAPTURE_THRESHOLD (-131072 counts as 131072)
2 alarm       the sample that tap 0 writes in the cycle that writes the last
              unmuted DAC word (MUTE_INDEX - 1) at point 4
3             none, the capture runs until the host stops it
============  =====================================================================

The control edge at which a write takes effect is the one at which the slave
acts on the last rising SCK edge of the word (see QSPI under I/O timing
budgets). The alarm trigger fires only on a link loss, the event that starts a
mute and sets ALARM.2. The other ALARM events do not trigger a capture
themselves, although a stopped link clock ends in a link loss. With tap 0 at
point 0, for example, the alarm trigger sample is MUTE_INDEX - 1 + 515.

The first sample written after an arm is three samples older than the one that
the host trigger would take, and no trigger can fire on those three. Buffer
entries older than that first sample are stale, left from an earlier capture or
from configuration. If the trigger sample comes ``d`` samples after the sample
that the host trigger would take, the indices below ``16380 - N - d`` are
stale. A kept count above 16384 is taken as 16384, like 0, so the trigger
sample itself is then not in the buffer. Tap point codes 5 to 7 select the pass 1 input, like code 0,
both for the samples and for the threshold trigger. A composite reset abandons
a running capture, and CAPTURE_STATUS then shows it neither running nor done.

Monitors
~~~~~~~~

The CCDF histograms and the gap power monitor are described in *Composite
front, commit, output stage and monitors* (section Monitors). This section adds
the rules that place the gap monitor's outputs and its phase.

The mixer phase carries on across a change of GAP_FREQ, which only changes the
step from the next sample on. The phase is cleared only by a composite reset.
In the mixer's CORDIC, a micro-rotation whose residual angle is exactly zero
turns in the positive direction, as for a positive angle, and the shift right
by two after the last micro-rotation is a floor (arithmetic) shift.

The monitors take the pass 1 input and the pass 3 output through one register
each, and a sample counts from the cycle in which it leaves that register.
A start is a change of GAP_FREQ or of the rate as the monitor takes it (the
width code clamped to 6..10, so a write of 15 after 10 is no start), or the end
of a composite reset. The width code reads back as written. A CIC output of the
old setting that is still being squared at a start is dropped, so the four
skipped outputs are always the first four after the start. Each start is placed by ``n0``, the first
sample that the monitor takes after it. After a GAP_FREQ change, ``n0`` is
turned with the phase reached under the old value, and sample ``n0 + k`` with
that phase plus ``k`` times the new GAP_FREQ. After a composite reset, ``n0`` is
turned with phase zero. The first CIC output after a start has its newest input
at the sample given below, and the outputs follow every ``R`` samples. The
first four are skipped as described in the composite document.

=============================================================  =================
Start                                                          Newest input
=============================================================  =================
GAP_FREQ change                                                ``n0 - 17``
End of a composite reset, GAP_FREQ nonzero, ``R = 64``         ``n0 - 17``
End of a composite reset, GAP_FREQ zero, ``R = 64``            ``n0 - 18``
End of a composite reset, ``R`` above 64                       ``n0 - 16``
Width code change                                              ``n0 - 16``
=============================================================  =================

The rows after a reset differ because the monitor compares its settings with
their reset values (GAP_FREQ zero and ``R = 64``) in its first cycles.

A control reset clears GAP_FREQ and MONITOR_CTRL like any register that is not
kept. The gap monitor takes the change to GAP_FREQ zero and ``R = 64`` as a
start, unless both were already in force. Its phase is not cleared and stays
where it was while GAP_FREQ is zero, so a later GAP_FREQ write starts from that
phase. ``MONITOR_CTRL.FREEZE`` is released by the same reset, so the histograms
count again. GAP_POWER keeps its last value. A composite reset during a
histogram clear stops the clear partway, so the host clears again once the
composite domain is out of reset.

Requests that meet
~~~~~~~~~~~~~~~~~~

==================================================  ================================================================
Case                                                Outcome
==================================================  ================================================================
Table write while a pulse reads the table           Never the same bank: writes go to the bank not committed
Table write while a commit is busy                  Refused, ``ERROR.TABLE_REFUSED``, table unchanged
Table write to a class whose pulses run             Goes to that class's bank not in use, which no pulse reads
Commit that swaps one class while the other's       Only the swapped class changes bank, from the commit sample on;
pulses run                                          pulses of the other class, running or new, keep their bank
Commit that changes shares, offsets or weights      Running pulses keep the class, words, bank and split taken at
while pulses run                                    their start; credits clear at the commit sample
Preemption of a class 1 pulse                       Victim chosen by key whatever its class and cut as in release
                                                    1.0; the new pulse's class follows the credit rule
Commit while a commit is busy                       Refused, ``ERROR.COMMIT_REFUSED``, shadow kept for a later commit
Shadow write while a commit is in flight            Allowed: the commit took a copy when it was accepted
Capture read while the capture runs                 Returns 0x80000000, sets ``ERROR.CAPTURE_READ``
Access to a register of a domain in reset           Read returns 0x80000000, a write is dropped, ``ERROR.DOMAIN_RESET``
CAPTURE_CTRL write while the composite is in reset  Dropped, ``ERROR.DOMAIN_RESET``; a read is served
Access in the first cycle after a reset ends        Served normally
Two writes to one shadow register before a commit   The later one wins
ALARM clearing write in the cycle of a new event    The new event's bit stays set, the other written bits clear
==================================================  ================================================================

I/O timing budgets
------------------

nextpnr does not time I/O, so each interface is budgeted here. Figures marked
(assumed) are not from a data sheet of this board's parts and must be
confirmed when the parts are fixed. The receive and transmit figures of the
FPGA are the example values that the ECP5 and ECP5-5G High-Speed I/O Interface
technical note gives for its generic x2 interfaces at 800 Mb/s, which are
pessimistic at our 491.52 Mb/s.

The LVCMOS33 buffer and flip-flop figures of the other budgets are those of
the Project Trellis timing database for speed grade 8, which is the delay
model that nextpnr-ecp5 reads.

======================================  ============
Figure, speed grade 8                   ns
======================================  ============
LVCMOS33 input buffer                   0.92 to 0.97
LVCMOS33 output buffer                  1.82 to 2.19
LVCMOS33 output enable                  2.11 to 2.54
Minimum pulse width at an LVCMOS33 pad  2.5
Flip-flop clock-to-output               0.33 to 0.40
Flip-flop sampling window               0.23
Flip-flop reset pulse width             0.57
Flip-flop reset recovery                0.29
======================================  ============

Route delays inside the FPGA are the routed figures of seed 1 of the third
full place and route (run record *Third full place and route, on the fixed
RTL*). nextpnr gives the global clock networks no delay, so a skew between
two control flip-flops is assumed wherever it matters.

Link receive window
~~~~~~~~~~~~~~~~~~~

One bit lasts 2,034.5 ps (UI). The sender launches data edge-aligned with the
forwarded clock, and our PLL places the edge clock half a VCO cycle (1,017 ps,
a quarter of the edge clock period) after the feedback output, which sits on
the input edge, so every edge of the edge clock falls in the middle of a bit.
All five lanes share one word alignment, so the lane-to-lane skew must fit in
the same eye as everything else.

===================================================================  ==========
Item                                                                 ps
===================================================================  ==========
Unit interval                                                        2,034
IDDRX2F setup and hold (320 + 320)                                   640
Sender data-to-clock skew, plus and minus 160                        320
Board lane and clock mismatch, plus and minus 50 (assumed)           100
Sender jitter and inter-symbol interference (assumed)                200
PLL static phase error, plus and minus 100 (assumed)                 200
PLL output jitter, peak to peak (assumed)                            150
Data path against clock path over PVT, plus and minus 100 (assumed)  200
Total used                                                           1,810
Margin                                                               224
===================================================================  ==========

The margin of 224 ps (112 ps each side) holds only if the eye is centred. Each
lane has a static input delay (DELAYG, 25 ps steps assumed), which is set per
board design to centre the eye. A lane-to-lane board skew above 100 ps
leaves no margin at all.

DAC transmit
~~~~~~~~~~~~

The DAC bus carries 491.52 Mb/s per pair. The DAC clock is forwarded
edge-aligned: it comes out of an ODDRX2F on the same edge clock as the data,
with the pattern 1, 0, 1, 0, so each DAC clock edge leaves together with a data
transition. We assume a DAC with a programmable data-clock input delay
(assumed), set to a quarter of its clock period so that it samples in the
middle of each bit.

==========================================================  ==========
Item                                                        ps
==========================================================  ==========
Unit interval                                               2,034
DAC setup and hold, 250 + 250 (assumed)                     500
ODDRX2F clock-to-data skew, plus and minus 160              320
Board pair-to-clock mismatch, plus and minus 50 (assumed)   100
Clock duty-cycle distortion, plus and minus 100 (assumed)   200
DAC input delay tolerance, plus and minus 150 (assumed)     300
Total used                                                  1,420
Margin                                                      614
==========================================================  ==========

The transmitter registers dac_i and dac_q once next to the pins, and the
ODDRX2F takes the word one cycle later, so the first bit of the I word leaves
the pins at the third comp_clk rising edge after the edge that presented the
sample to the transmitter. The DAC clock rises with that bit.

Edge alignment was chosen over a centre-aligned clock. A centre-aligned clock
needs a second 245.76 MHz PLL output shifted by 90 degrees and a second edge
clock in bank 3. That output's divider is outside the PLL's feedback loop, so
at each lock it can come up one VCO cycle early or late, which moves the
forwarded clock by a whole bit and swaps the edges that carry bits i + 8 and
i. It would also add the output-to-output skew of the PLL (plus and minus 150
ps, assumed) to the clock-to-data skew. With one edge clock for clock and data,
the clock-to-data relation is fixed by construction, and only the DAC's own
delay setting must be right.

QSPI
~~~~

The QSPI pins are sampled by the 50 MHz control clock (20 ns) through
two-flop synchronizers, so no figure here depends on the phase between SCK and
ctrl_clk, only on how many control edges each step takes. The slave acts on a
rising SCK edge at the control edge after its second synchronizer stage has
seen it, and launches the next read nibble at that same edge. A read nibble
must then be valid at the host's next rising edge. The clock insertion delay
of ctrl_clk cancels, because the synchronizer and the output register hang on
the same global network.

============================================================  ==========
Item (read, SCK rise at the host to data valid at the host)   ns
============================================================  ==========
Board flight time, SCK to the FPGA (assumed)                  1.00
LVCMOS33 input buffer                                         0.97
Route to the first synchronizer stage, qspi_sck               1.97
Wait for the first control clock edge                         20.00
One more edge if the first stage settles to the old level     20.00
Second stage and edge detect, two control edges               40.00
Clock skew, first stage to output register (assumed)          0.50
Output register clock-to-output and route, worst qspi_io      4.02
LVCMOS33 output buffer                                        2.19
Board flight time, IO to the host (assumed)                   1.00
Host setup time to its SCK rising edge (assumed)              5.00
Total, shortest SCK period                                    96.65
============================================================  ==========

SCK must therefore be 10 MHz or slower, which leaves 3.35 ns at 10 MHz. A host
that needs more than 8.35 ns of setup must run SCK slower. The previous nibble
stays on IO for at least 47 ns after the SCK rising edge (the first stage
taking the edge at once, with the shortest routes and buffers), so any host
hold time is met. The duty cycle of SCK does not enter the read path, since
the host samples one whole period after the edge that launched the nibble.

For a write, the slave takes IO at the control edge at which the first stage
of SCK took the rising edge, or at the next edge when that stage went
metastable and settled low. IO must therefore hold for two control periods
after SCK rises. The host launches IO after the falling edge, so the SCK high
time carries this hold.

=====================================================================  ==========
Item (write, IO hold after the SCK rising edge)                        ns
=====================================================================  ==========
Latest control edge that takes IO with the SCK edge, two periods       40.00
Flip-flop sampling window                                              0.23
IO path shorter than the SCK path, buffers and routes                  0.82
Board mismatch of SCK and IO (assumed)                                 0.50
Required                                                               41.55
SCK high time at 10 MHz with 45 % duty (host duty cycle, assumed)      45.00
Host IO hold after the falling SCK edge (assumed)                      0.00
Available                                                              45.00
Margin                                                                 3.45
=====================================================================  ==========

The set-up side is loose. The host's clock-to-output after the falling edge
(8 ns, assumed), the board mismatch, the IO path being up to 0.37 ns longer
than the SCK path and the sampling window take 9.1 ns of the 45 ns low time.
Each SCK level must also last long enough to be sampled at least once, which
the 45 ns low and high times of a 10 MHz SCK give with room to spare.

CS_N passes through the same kind of synchronizer, so it must settle on the
right side of every SCK edge by two control periods. After a read, the slave
releases IO only when it has seen CS_N high, so the host must not drive IO
again too early.

==============================================  ============
Rule at the host pins                           ns
==============================================  ============
CS_N falling to the first SCK rising edge       at least 41
Last SCK rising edge to CS_N rising             at least 41
CS_N high between transactions                  at least 21
CS_N rising to IO released, after a read        at most 92
==============================================  ============

The first two are two control periods plus the board mismatch (0.5 ns) and
the longer of the two FPGA paths (CS_N up to 0.18 ns longer than SCK, SCK up
to 0.44 ns longer than CS_N). The high time is one control period and the
sampling window. The release after a read takes the flight both ways (2 ns),
the CS_N buffer and route (2.80 ns), four control edges (80 ns), the skew
(0.5 ns), and the routed output enable (3.34 ns) and its buffer (2.54 ns). A
host that drives IO within 92 ns of raising CS_N after a read can fight the
last read nibble. The FPGA starts to drive IO at least 46 ns after the last
dummy edge, by which time the host released IO three and a half SCK periods
earlier.

Clock inputs
~~~~~~~~~~~~

The two 122.88 MHz clocks enter on the dedicated inputs of their PLLs
(link_clk_in on LLC GPLL0, ref_clk_in on LRC GPLL0), well inside the PLL input
range of 8 to 400 MHz (ECP5 and ECP5-5G Family Data Sheet, section sysCLOCK
PLL Timing). The PLLs regenerate the duty cycle, so the input duty cycle only
has to stay inside the PLL's input tolerance (40 to 60 %, assumed). Input
jitter passes through the PLL to the edge clocks. The link budget takes 150 ps
peak to peak at the PLL output, which holds for an input period jitter of at
most 100 ps peak to peak (assumed). The DAC clock and data leave on one edge
clock, so its jitter is common to both. link_clk_in also clocks the
forwarded-clock monitor straight from the pad, which only counts its edges.

link_clk_in must be frequency-locked to ref_clk_in. An offset ends link-ups in
overrun or underrun losses, and the DAC words around such a loss are not
specified. Both clocks are locked to the radio reference, so their phase is
fixed on a board. While the reader is anchored its capture edge is frozen, and
the phase may only wander by less than the distance of that edge from its
ambiguous point, which is at least about 1 ns in the routed image (*Link
receiver and release*). A larger wander can move the frame crossing by one
cycle and end in a loss and relink.

=======================================================================  ==========
Item (phase wander of link_clk_in against ref_clk_in while anchored)     ps
=======================================================================  ==========
Sender clock against the radio reference, over temperature (assumed)     400
Static phase error of the two PLLs over temperature, 2 x 100 (assumed)   200
Board clock traces over temperature (assumed)                            50
Total used                                                               650
Distance of the capture edge from its ambiguous point, at least          1,000
Margin                                                                   350
=======================================================================  ==========

ctrl_clk_in (50 MHz, LVCMOS33 on PCLKT0_0) drives the control clock's global
network directly. Only its rising edges are used, so its duty cycle matters
only through the 2.5 ns minimum pulse width of the pad. Every control-side
figure in these budgets is counted in its 20 ns period, and an oscillator
within 100 ppm (assumed) changes them by parts per million. The routed control
clock reaches 103.64 MHz on seed 1 of the third place and route, so a period
jitter of 0.2 ns peak to peak (assumed) still leaves 10.15 ns of the 20 ns
period unused.

Interrupt and alarms
~~~~~~~~~~~~~~~~~~~~

irq_n is driven low or left undriven (an open drain made from a tristate
output), so the board must fit a pull-up. It is a register on the control
clock that holds the decode of ALARM, ERROR and IRQ_ENABLE, so it changes only
on a control edge and never carries a decode pulse. alarm_out[0] and alarm_out[1] are
push-pull outputs, high while the clock-loss monitor finds link_clk or
comp_clk absent. They follow the monitor itself, not the sticky ALARM bits,
and have no reset. Neither output has a timing relation to any host clock, so
their budget is a set of latencies.

=======================================================================  ================
Path                                                                     Time
=======================================================================  ================
Control edge that sets an ALARM or ERROR bit to irq_n low at the pin     22.4 to 23.1 ns
Composite loss or saturation, or link CRC error, to its ALARM bit        40 to 86 ns
Last SCK rising edge of a clearing write to irq_n released               90 to 135 ns
Released irq_n to the pin above 2.0 V, 4.7 kohm and 20 pF (assumed)      about 90 ns
Last edge of link_clk or comp_clk to its alarm_out high                  1.31 to 1.39 us
First edge of a restarted clock to its alarm_out low                     53 to 121 ns
=======================================================================  ================

The irq_n figures are one control period for the register, its clock-to-output
time and route (not yet taken from a routed design of this version, 0.3 to
0.6 ns assumed) and the output enable of the pad. An event from another domain arrives as a toggle through a
two-flop synchronizer, whose route the crossing list bounds at 6 ns, and an
edge detect. The alarm figures count the monitor's 64-cycle quiet window and
three control edges of synchronizer and compare (1,340 ns), one more edge for
a metastable first stage, up to four periods of the watched clock between its
last divider toggle and the stop, and the routed output path of 4.5 to
8.0 ns.

The host should still treat irq_n as a level and read ALARM and ERROR while
it is low, since several events can share one assertion. After configuration
both alarm pins are high until the monitor has seen each clock, and link_clk
only runs once the forwarded clock is present and the link start-up has
started it. The monitor watches the
PLL-made clocks, so the pins also go high whenever the start-up sequence holds
a clock stopped for longer than the window, for example during a PLL relock.
For the same reason a link disabled through LINK_CTRL, which stops link_clk,
shows as a lost link clock on ALARM.0 and alarm_out[0]. ALARM.0 and ALARM.1
are sticky, so after configuration they read as set until the host clears
them once both clocks run.

Board reset
~~~~~~~~~~~

board_rst_n (LVCMOS33, weak pull-up, active low) resets the control domain
only. It sets both flip-flops of the control reset synchronizer
asynchronously, and ctrl_rst falls on the second ctrl_clk edge after the pin
rises.

=======================================================  ================
Item                                                     Time
=======================================================  ================
Pin to the synchronizer, buffer and routed path          2.58 to 2.95 ns
Pin falling to every control flip-flop in reset          at most 6.5 ns
Pin rising to ctrl_rst released                          23 to 64 ns
Shortest low pulse certain to reach the synchronizer     2.5 ns
Low pulse from the board's reset source (assumed)        at least 1 us
=======================================================  ================

The assertion adds the set of the synchronizer (0.5 ns, assumed, since the
timing database gives no figure) and the routed ctrl_rst fan-out to its 571
flip-flops (at most 3.01 ns) to the pin path. The release takes two control
edges after the pin path and the 0.29 ns recovery time of the flip-flop, or
three when the first stage goes metastable.

Any pulse that sets the synchronizer keeps the control domain in reset for at
least one full control period, because the release is synchronized. The
image's own limit is therefore the pad's 2.5 ns minimum pulse width (the
reset input of the flip-flop needs 0.57 ns). Pulses shorter than that may or
may not reset the control domain, and nothing filters the pin, so the board
must keep glitches off the net. The release path from ctrl_rst to its 571
flip-flops (1.05 to 3.01 ns routed) is timed by nextpnr within the control
period, like any other path. With ctrl_clk stopped, the reset stays asserted
until the second edge after the clock starts. A QSPI transaction may begin in
the first control cycle after the release (*Requests that meet*), with CS_N
timed as above.

The resets of the link and composite domains come from the clock start-up
sequencers, not from a pin (*Clocks and resets*).

Ports and budgets
~~~~~~~~~~~~~~~~~

Every port of the top level is covered by one of the budgets above.
tools/pin_plan.py reads this table, carries the budget into the pin plan and
fails on a port that has none.

==============================================  ======================================
Ports                                           Budget
==============================================  ======================================
link_clk_in                                     Link receive window, Clock inputs
link_data_in[4:0]                               Link receive window
ref_clk_in                                      Clock inputs, DAC transmit
ctrl_clk_in                                     Clock inputs
dac_data_out[7:0], dac_clk_out, dac_frame_out   DAC transmit
qspi_sck, qspi_cs_n, qspi_io[3:0]               QSPI
irq_n, alarm_out[1:0]                           Interrupt and alarms
board_rst_n                                     Board reset
==============================================  ======================================
