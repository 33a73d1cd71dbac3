Link wire format
---------------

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
