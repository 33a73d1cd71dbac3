Pins, banks and I/O timing
==========================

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

I/O timing budgets
------------------

nextpnr does not time I/O, so each interface is budgeted here. Figures marked
(assumed) are not from a data sheet of this board's parts and must be
confirmed when the parts are fixed. The receive and transmit figures of the
FPGA are the example values that the ECP5 and ECP5-5G High-Speed I/O Interface
technical note gives for its generic x2 interfaces at 800 Mb/s, which are
pessimistic at our 491.52 Mb/s.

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
two-flop synchronizers, and the slave acts on a rising SCK edge once it has
seen it. A read nibble is launched after the rising edge that took the
previous one and must be valid at the host's next rising edge.

==========================================================  ==========
Item (read, SCK rise to data valid at the host)             ns
==========================================================  ==========
Wait for the first control clock edge                       20
Two synchronizer stages                                     40
Output register to pad, LVCMOS33 (assumed)                  5
One extra cycle for a metastable first stage                20
Board flight time (assumed)                                 2
Host setup time (assumed)                                   5
Total, shortest SCK period                                  92
==========================================================  ==========

SCK must therefore be 10 MHz or slower, which leaves 8 ns at 10 MHz. Writes
are looser: SCK and data pass through identical synchronizers, so data must
only hold for one control clock period after the rising edge, and each SCK
level must last at least 40 ns so that it is seen, which limits writes to
12.5 MHz.
