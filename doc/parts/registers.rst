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

SCK limit
~~~~~~~~~

SCK, CS_N and IO pass through two-flop synchronizers on the 50 MHz control
clock (20 ns), and the edge detector adds one cycle. For a read, a nibble is
valid at the host after at most three cycles to see the edge, one output
register cycle, the output buffer and the board:

``T_SCK >= 4 * 20 ns + 10 ns (LVCMOS33 clock-to-out, assumed)
+ 2 ns (board, assumed) + 5 ns (host setup, assumed) = 97 ns``

so SCK must not exceed 10 MHz. For writes each SCK level must be seen by at
least one control clock edge after the synchronizer, which holds with a wide
margin at 10 MHz (50 ns high and low, against 20 ns).

Register map
------------

Addresses are word addresses. Unlisted addresses read as zero and set
``ERROR.BAD_ADDRESS``. The port reads one word ahead, and the error bits of a
read are set only when the host clocks that word out. COMMIT and TABLE act
on the composite domain, so they are refused while it is in reset. The domain column says where the value lives. "Kept"
means the value survives a reset of any single clock domain and is cleared
only at configuration.

=========  ====================  =====  ============  ======  ========  ====================================
Address    Name                  Width  Reset value   Access  Domain    Takes effect, survives resets
=========  ====================  =====  ============  ======  ========  ====================================
0x000000   ID                    32     0x46435231    RO      ctrl      constant ("FCR1")
0x000001   VERSION               32     0x00010000    RO      ctrl      constant (1.0)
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
0x000022   COMMIT                2      0             WO      comp      see Commit
0x000023   ACTIVE                32     0             RO      comp      committed bank and state
0x000030   PASS1_CTRL            8      see defaults  RW      ctrl      shadow, applied by COMMIT, kept
0x000031   PASS1_THRESHOLD       18     see defaults  RW      ctrl      shadow, applied by COMMIT, kept
0x000032   PASS1_WEIGHT_A        17     0x08000       RW      ctrl      shadow, applied by COMMIT, kept
0x000033   PASS1_DROPS           16     0             RO      comp      counts, saturating, kept
0x000034   PASS2_CTRL ..         ..     ..            ..      ..        as PASS1 at 0x34 to 0x37
0x000038   PASS3_CTRL ..         ..     ..            ..      ..        as PASS1 at 0x38 to 0x3B
0x000100   TABLE[0..100]         18     none          WO      comp      writes the bank not in use
0x000200   CAPTURE_CTRL          32     0             RW      ctrl      see Capture
0x000201   CAPTURE_STATUS        32     0             RO      ctrl      live
0x000202   CAPTURE_THRESHOLD     18     0             RW      ctrl      immediately
0x000300   MONITOR_CTRL          32     0             RW      ctrl      see Monitors
0x000301   GAP_FREQ              32     0             RW      ctrl      gap monitor centre, immediately
0x000302   GAP_POWER             32     0             RO      comp      snapshot at the end of each block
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
                   1       with bit 0, also swap the pulse table bank
ACTIVE             0       committed table bank
                   1       commit busy
PASSn_CTRL         0       pass enable
                   7:4     window W (2 to 8, other values are taken as 8)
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

Tap points are 0 the pass 1 input (uncorrected composite), 1 to 3 the pass
outputs, and 4 the DAC words. Index 0 of a stopped capture is the oldest
sample and index 16383 the newest, so with N samples kept after the trigger
the trigger sample is at index 16383 - N. A capture word holds one sample, I in bits
17:0 sign-extended to 32 bits at even addresses and Q at odd addresses, so a
tap covers 0x8000 words.

Commit
~~~~~~

A write of 1 to ``COMMIT`` bit 0 takes the shadow registers (FREQ_A, FREQ_B
and the PASSn registers) into the composite domain. They take effect at the
first composite sample of the next frame (its aligned index is latched in
``COMMIT_INDEX``) and travel with the data from there. While ``ACTIVE.BUSY``
is set, a commit is refused and sets ``ERROR.COMMIT_REFUSED``. Busy ends when
the commit marker has left the output stage and 128 further cycles have
passed, so every pulse built under the old configuration has ended.

Tables
~~~~~~

A write to ``TABLE[h]`` writes entry ``h`` of the bank that is not committed
into all nine generators at once. While a commit is busy the write is refused
and sets ``ERROR.TABLE_REFUSED``, because the old bank may still be read by
pulses in pass 3. Table entries cannot be read back, and a read returns zero.
A table change is made by writing all 101 entries and committing with bit 1
set.

Requests that meet
~~~~~~~~~~~~~~~~~~

==================================================  ================================================================
Case                                                Outcome
==================================================  ================================================================
Table write while a pulse reads the table           Never the same bank: writes go to the bank not committed
Table write while a commit is busy                  Refused, ``ERROR.TABLE_REFUSED``, table unchanged
Commit while a commit is busy                       Refused, ``ERROR.COMMIT_REFUSED``, shadow kept for a later commit
Shadow write while a commit is in flight            Allowed: the commit took a copy when it was accepted
Capture read while the capture runs                 Returns 0x80000000, sets ``ERROR.CAPTURE_READ``
Access to a register of a domain in reset           Read returns 0x80000000, a write is dropped, ``ERROR.DOMAIN_RESET``
Access in the first cycle after a reset ends        Served normally
Two writes to one shadow register before a commit   The later one wins
==================================================  ================================================================
