Clocks and resets
=================

The image runs on four clock sources: the forwarded link clock, the radio
reference, and the PLL outputs made from each, plus the 50 MHz control
oscillator. The link clock and the composite clock are both 122.88 MHz and
both locked to the radio reference, so their phase is fixed on a given board.
That fixed phase is what keeps the pin-to-pin latency the same after every
reset, provided each divided clock comes up in the same phase every time. The
start-up sequence below makes sure that it does.

Clocks
------

=============  ===========  ================================================  =====================================
Clock          Frequency    Source                                            Used by
=============  ===========  ================================================  =====================================
link_clk       122.88 MHz   lower-left PLL, link edge clock, CLKDIVF /2       link receiver, deframer, FIFO write
link edge      245.76 MHz   lower-left PLL CLKOP through ECLKSYNCB (bank 6)   IDDRX2F of the five lanes
comp_clk       122.88 MHz   lower-right PLL, DAC edge clock, CLKDIVF /2       FIFO read through to the DAC gearing
DAC edge       245.76 MHz   lower-right PLL CLKOP through ECLKSYNCB (bank 3)  ODDRX2F of the ten DAC pairs
ctrl_clk       50 MHz       ctrl_clk_in on a PCLK pin, used directly          QSPI, registers, loader, start-up
=============  ===========  ================================================  =====================================

Both PLLs are set up alike. The input is the 122.88 MHz pin clock on the
PLL's dedicated input pad, and the VCO runs at 491.52 MHz.

==============  ======  ======  ======  ==========================================
Output          DIV     CPHASE  FPHASE  Use
==============  ======  ======  ======  ==========================================
CLKOS           4       3       0       122.88 MHz feedback and phase reference
CLKOP           2       1       4       245.76 MHz edge clock and probe clock
==============  ======  ======  ======  ==========================================

The loop is closed on CLKOS (FEEDBK_PATH CLKOS), so CLKOS sits on the input
edge and is a phase reference that no divider start can move. CLKOP comes from
its own divider outside the loop. FPHASE 4 delays it by half a VCO cycle
(1,017 ps), so the edge clock falls in the middle of each link bit, and no
edge of CLKOP or of the divided clock ever coincides with an edge of CLKOS.
The ECP5 zero-phase setting is CPHASE = DIV - 1, so only the FPHASE step
moves CLKOP.

The composite side also gives comp_clk_90, comp_clk delayed by a quarter
period, for the link receiver's phase meter. It is a flop on the falling edge
of CLKOP that samples comp_clk, so it rises on the CLKOP falling edge after
each comp_clk rising edge. A fourth PLL output would have been simpler, but
its divider would start in a random VCO cycle at each lock. In the routed
image this clock runs on local routing, so its delay behind comp_clk is a
quarter period plus the flop's clock-to-output time and the route, about 1 ns
more than in simulation.

The table below is the clock plan for board bring-up. It lists every clock
net of the constraints file with its pin, the PLL output behind it, its phase
and the network it runs on. The networks are those of seed 1 of the third full
place and route, where nextpnr promoted link_clk, ctrl_clk and comp_clk to
primary clock networks (named as in its timing report) and the two edge clocks
to ECLK0 of banks 6 and 3.

.. list-table::
   :header-rows: 1
   :widths: 18 22 9 25 16 20

   * - Clock net
     - Source
     - MHz
     - Phase
     - Network
     - Domain and reset
   * - ctrl_clk_in
     - ball C17 (PCLKT0_0), 50 MHz board oscillator, no PLL
     - 50
     - asynchronous to every other clock
     - primary, ``$glbnet$ctrl_clk_in$TRELLIS_IO_IN``
     - control, ctrl_rst
   * - link_clk_in
     - ball AD1 (LLC_GPLL0T_IN), forwarded by the sender
     - 122.88
     - edge-aligned with the lane data
     - PLL input, local routing to the forwarded-clock monitor
     - forwarded-clock monitor divider, no reset
   * - link_clocks.ref_clk
     - link PLL CLKOS (DIV 4, CPHASE 3)
     - 122.88
     - on the input edge, since the loop is closed on it
     - PLL feedback, local routing to the probe
     - phase probe (sampled as data)
   * - link_clocks.fast_clk
     - link PLL CLKOP (DIV 2, CPHASE 1, FPHASE 4)
     - 245.76
     - 1,017 ps after the CLKOS edge
     - dedicated route to ECLKSYNCB, local routing to the probe
     - probe falling-edge flops, no reset
   * - link_eclk
     - ECLKSYNCB of bank 6, from link_clocks.fast_clk
     - 245.76
     - as CLKOP, stopped by the start-up sequence
     - ECLK0 of bank 6
     - IDDRX2F of the five lanes, link_rst
   * - link_clk
     - CLKDIVF /2 of link_eclk
     - 122.88
     - rises 1,017 ps after a CLKOS rising edge (quarter 0, checked at every start)
     - primary, ``$glbnet$link_clk``
     - link, link_rst
   * - ref_clk_in
     - ball AD32 (LRC_GPLL0T_IN), radio reference
     - 122.88
     - the reference of the whole radio
     - PLL input
     - none
   * - comp_clocks.ref_clk
     - composite PLL CLKOS (DIV 4, CPHASE 3)
     - 122.88
     - on the input edge
     - PLL feedback, local routing to the probe
     - phase probe (sampled as data)
   * - comp_clocks.fast_clk
     - composite PLL CLKOP (DIV 2, CPHASE 1, FPHASE 4)
     - 245.76
     - 1,017 ps after the CLKOS edge
     - dedicated route to ECLKSYNCB, local routing to the probe and the comp_clk_90 flop
     - probe and comp_clk_90 falling-edge flops, no reset
   * - comp_eclk
     - ECLKSYNCB of bank 3, from comp_clocks.fast_clk
     - 245.76
     - as CLKOP, stopped by the start-up sequence
     - ECLK0 of bank 3
     - ODDRX2F of the ten DAC pairs, gear_rst
   * - comp_clk
     - CLKDIVF /2 of comp_eclk
     - 122.88
     - rises 1,017 ps after a CLKOS rising edge (quarter 0, checked at every start)
     - primary, ``$glbnet$comp_clk``
     - composite, comp_rst (gear_rst for the DAC gearing)
   * - comp_clk_90
     - flop on the falling edge of comp_clocks.fast_clk that samples comp_clk
     - 122.88
     - 2,034 ps after comp_clk, plus about 1 ns of flop and route
     - local routing
     - phase meter samples only, no reset

The link and composite clocks have the same frequency and a phase that is
fixed on a board, because both are locked to the radio reference. The receiver
measures that phase to a quarter cycle at each link-up and reports it in
LINK_PHASE. The constraints file gives every net above its frequency, and
tools/check_lpf.py checks each one against the list it keeps.

The field upgrade adds no pin and no clock. ``make pnr`` runs
``tools/check_lpf.py --release 23e3a06`` before the seeds, which reads
release 1.0's constraints file from its commit and fails on any pin, I/O
setting or clock frequency that differs from it, or that either file lacks.

Checked-phase start-up
----------------------

A divided clock can come up in any of four positions against the input edge,
a quarter of its period (2,034 ps) apart. CLKDIVF picks one of two edge clock
cycles when its reset ends, and the CLKOP divider picks one of two VCO cycles
when the PLL locks. We want exactly one of the four, so that the link clock,
the composite clock and the sampling edges have the same phase after every
start. The sequence, run by clock_start on the control clock for each side,
is:

1. Reset the PLL and hold the edge clock stopped, CLKDIVF in reset and the
   domain in reset.
2. Wait for LOCK to stay high for 16 control cycles.
3. Stop the edge clock (ECLKSYNCB STOP), reset CLKDIVF, release it, and start
   the edge clock again, with eight control cycles per step.
4. Wait 16 cycles, then read the probe until it gives the same quarter for 16
   cycles in a row.
5. If the quarter is the target (quarter 0 on both sides), release the domain
   reset. If it is off by two quarters, CLKDIVF came up in the wrong half, so
   go back to step 3. If it is off by one or three quarters, the CLKOP divider
   came up in the wrong VCO cycle, which only a relock changes, so go back to
   step 1.

One attempt takes about 1 us, and both retry paths are counted
(divider_retries and pll_relocks). The domain reset is released two
divided-clock edges after the sequence reaches its running state.

The probe (phase_probe) samples CLKOS twice per divided clock cycle: once at
the rising edge of the divided clock, and once on the next falling edge of
CLKOP, half an edge clock period (2,034 ps) later. The CLKOP sample is taken
only on the falling edge that follows a change of a toggle on the divided
clock, so it belongs to that divided edge. The two samples form a Gray code.

===========================  =====================  =======
Divided clock rises after    Samples (edge, later)  Quarter
the CLKOS rising edge
===========================  =====================  =======
1,017 ps                     1, 1                   0
3,051 ps                     1, 0                   1
5,086 ps                     0, 0                   2
7,120 ps                     0, 1                   3
===========================  =====================  =======

Each sample point lies 1,017 ps from the nearest CLKOS edge. The check holds
while the routed skew between the CLKOS net (used as data) and the sampling
clocks stays inside that distance, less the flop's setup and hold and the
PLL's jitter, about 800 ps. A skew beyond that but still away from the edges
rotates the code by one quarter. The mapping then stays one-to-one, so the
accepted phase is still unique for a given routed image, only shifted. A skew
within about 200 ps of 1,017 ps (plus or minus whole quarters) would make the
samples flip and the accepted phase differ between starts. The samplers sit
on fixed sites two rows from their PLL, and ``constraints/probe_routes.py``
(nextpnr ``--pre-route``) routes CLKOS to each of them by the fastest path of
nextpnr's delay model and locks it, so the route is the same on every seed.
The crossing list bounds it at 0.8 ns and ``make pnr`` fails a release if any
seed exceeds that. nextpnr models the primary clock trees, ECLKSYNCB and
CLKDIVF with no delay, so the insertion delay of the divided clock, which the
skew depends on, is missing from these figures, and the check's margin on
silicon is therefore not shown. If it proves too small, the probe
can instead sample a toggle flop clocked by CLKOS (an ordinary timed path) with
CLKOP at FPHASE 0, and the link lanes then take half a bit of static input
delay to stay centred.

Restarts
--------

The link side restarts the sequence at step 3 on a relink request from the
link receiver (the forwarded clock has stopped), on a relink command from the
control port, and while the link enable is low it waits at step 3 with the
link domain in reset. A loss of PLL lock on either side restarts at step 1.
When the forwarded clock stops, the PLL's VCO keeps running for a while, so
link_clk does not stop at once. LOCK drops within a few input cycles and the
link domain goes into reset, and the link receiver's own detector on the
forwarded-clock pin reports the loss to the composite side independently.

Resets
------

Each domain has one reset, asserted asynchronously and released on the
domain's own clock through two flops.

==========  ===============================================================  ==========================
Reset       Asserted by                                                      Released
==========  ===============================================================  ==========================
ctrl_rst    board_rst_n low                                                  two ctrl_clk edges later
link_rst    link start-up not running (start, relink, disable, lock lost)    two link_clk edges later
comp_rst    composite start-up not running (start, lock lost)                two comp_clk edges later
==========  ===============================================================  ==========================

The start-up sequencers have no reset, only initial values, because a reset of
the control domain must leave the data path running. board_rst_n therefore
resets only the control domain. The IDDRX2F reset is the link domain reset.
The ODDRX2F reset (gear_rst) follows only the composite start-up, so a reset of
the composite logic alone would leave the DAC clock and frame running while the
output stage mutes. Both are asserted through every edge clock stop. The register map has no reset of the composite domain alone, so
that reset happens only when the composite start-up runs again, after the
radio reference has been lost.

The reset plan below adds, for each reset, the synchronizer that releases it
and what it clears. The registers that survive each domain's reset are listed
in the specification (*fawn-cfr specification*, Resets), and everything that
survives has no reset at all and is cleared only at configuration.

.. list-table::
   :header-rows: 1
   :widths: 11 22 20 25 22

   * - Reset
     - Source
     - Synchronizer
     - Clears
     - Keeps
   * - ctrl_rst
     - board_rst_n (ball D17), low
     - ctrl_reset on ctrl_clk
     - QSPI slave, register read pipeline, ALARM, ERROR, IRQ_ENABLE, capture
       and monitor controls, control sides of the commit, snapshot and
       capture handshakes
     - shadow configuration, LINK_CTRL, LINK_CFG, start-up sequencers,
       clock-loss monitor, the whole link and composite domains
   * - link_rst
     - link start-up not running: configuration, start, relink, link
       disabled, PLL lock lost
     - link_clocks.domain_reset on link_clk
     - IDDRX2F, deframer (alignment, lock, CRC) and with it the FIFO write
       strobes
     - FIFO pointers and memory, CRC error count, everything on comp_clk and
       ctrl_clk
   * - comp_rst
     - composite start-up not running: configuration, start, PLL lock lost
     - comp_clocks.domain_reset on comp_clk
     - reader and release, phase meter window and result, composite front,
       passes, output stage (muted), composite sides of the commit, monitors
       and capture
     - committed configuration, class generator words and the table banks
       of both classes, FIFO pointers, the indices and counts the
       specification names (pulse counts included), DAC gearing
   * - gear_rst
     - composite start-up not running
     - comp_clocks.gearing_reset on comp_clk
     - ODDRX2F of the DAC pairs, clock and frame
     - everything else
   * - PLL RST, ECLKSYNCB STOP, CLKDIVF RST
     - clock_start of each side, on ctrl_clk
     - none, each level is held for eight control cycles
     - the PLL, the edge clock and the divided clock of that side
     - the other side's clocks
   * - configuration
     - end of FPGA configuration
     - none
     - every flop to its initial value, including the kept state above
     - nothing

In the first cycle after any of these resets ends, the logic behind it
accepts a transfer again. The timing of board_rst_n at the pin is budgeted in
*Interface* (Board reset).

Crossings made by the clocking
------------------------------

=============================================  ===========================================================
Crossing                                       Method
=============================================  ===========================================================
PLL LOCK to ctrl_clk                           two-flop synchronizer
probe code (divided clock) to ctrl_clk         two-flop synchronizer per bit, Gray code, 16 equal readings
CLKOS into the divided and CLKOP domains       sampled as data by design, the subject of the probe
CLKOP falling edge to the divided clock        three CLKOP half-cycles (6.1 ns) after the capture
start-up controls to PLL, ECLKSYNCB, CLKDIVF   asynchronous inputs of the primitives, held for 8 cycles
hold_rst to link_rst and comp_rst              reset synchronizer
relink request, composite to ctrl_clk          toggle and two-flop synchronizer
comp_clk into the CLKOP falling-edge flop      sampled as data, 2,034 ps from either comp_clk edge
=============================================  ===========================================================

Crossing classes
----------------

Every crossing of the image falls into one of the classes below. The complete
list is constraints/crossings.tsv, one row per group of crossings with its
method and the bound on its routed delay. tools/crossings.py (``make
crossings``) traces every register input of the routed netlist back through
logic to the registers that feed it, calls a path between two clocks a
crossing, and fails on a crossing that matches no row, on a row that matches
no crossing and on a route above its row's bound. ``make pnr`` and
``make release`` run it on every routed seed. CI stops at nextpnr's pack step
and routes nothing.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Class
     - Crossings
     - How they are held
   * - Two-flop synchronizer
     - status flags, event toggles, clock activity, PLL lock and probe code,
       domain resets seen from ctrl_clk, the QSPI pins
     - one bit each, a toggle where the event is a pulse, route bounded
   * - Gray pointer
     - frame FIFO write pointer into comp_clk, taken on either composite edge
     - one-bit Gray steps only, because no single domain's reset clears the
       pointers, with a tighter bound on the bit-to-bit skew
   * - Reset synchronizer
     - board_rst_n into ctrl_clk, each start-up's hold reset into its domain
     - asserted asynchronously, released on the second edge
   * - Handshake
     - status snapshots (the pulse counts among them), gap power, the
       configuration commit with the class generator words
     - data held still from before the request until after the acknowledge
   * - Static setting
     - capture controls, gap monitor centre and width, release offset,
       capture edge
     - not changed while the other side uses them, or resynchronized
   * - Dual-clock memory
     - frame FIFO, capture buffer, pulse tables
     - read only after a synchronized pointer or flag says the data is
       complete, or from the bank that is not in use
   * - Phase measurement
     - link_clk toggle sampled on four composite phases, and the samples
       taken from comp_clk_90 into comp_clk
     - sampled as data by design, majority over 128 cycles in windows that
       begin after both the link and the composite domain leave reset, routes
       bounded, samplers on fixed sites next to the composite divider
   * - Clock as data
     - the PLL's 122.88 MHz output and the divided clock sampled by the
       start-up probe, comp_clk sampled by the comp_clk_90 flop
     - sampled at a known distance from the clock edge, as described under
       Checked-phase start-up, samplers on fixed sites, routes bounded from
       the routed SDF

Bring-up
--------

The clocks and resets come up in the order below, and each step can be seen
from the control port once the first one works. The start-up retry counts
(divider_retries, pll_relocks) are not in the register map of this image, so a
sequence that keeps retrying shows only as a domain that stays in reset.

=====  ===========================================  ================================================
Step   What must work                               What shows it
=====  ===========================================  ================================================
1      ctrl_clk_in and board_rst_n                  ID reads 0x46435231 over QSPI at 10 MHz or less
2      ref_clk_in and the composite start-up        STATUS bit 7 set and bit 9 clear, alarm_out[1] low
3      link_clk_in and the link start-up            STATUS bit 6 set and bit 8 clear, alarm_out[0] low
4      link lock                                    STATUS bit 0 set, CRC_ERRORS steady
5      anchor and release                           STATUS bit 1 set and bit 2 clear, LINK_PHASE, RESUME_SEQ
=====  ===========================================  ================================================

If LINK_PHASE reads quarter 2 at one link-up and quarter 3 at another, the
board sits at the one ambiguous phase of the automatic capture edge, and the
edge must be set once in LINK_CFG (*Link receiver and release*).

Behavioural models of the ECP5 primitives
-----------------------------------------

The simulations use our own models in sim/ecp5/, written from the behaviour
that the ECP5 sysCLOCK PLL and high-speed I/O technical notes describe. They
run in Verilator (with --timing) and Icarus. The settings are plusargs.

==========  =====================================================================
Model       Behaviour
==========  =====================================================================
EHXPLLL     measures the input period, locks after 32 steady input edges
            (+ecp5_pll_lock_edges), aligns the feedback output to the input edge,
            starts every other output divider in a random VCO cycle at each lock
            (+ecp5_seed), drops LOCK within 2.5 input periods of a missing edge,
            lets the VCO coast at its last frequency for 5 us
            (+ecp5_pll_coast_ns) and then stops the outputs. RST acts only with
            PLLRST_ENA set. Odd dividers are modelled at 50 % duty.
ECLKSYNCB   STOP is synchronized by two falling edges and gates the clock only
            while it is low, so no runt pulse leaves.
CLKDIVF     DIV 2.0 only. The output is low during RST and starts on the first
            or second rising input edge after RST falls, at random.
IDDRX2F     samples D on both ECLK edges, Q0 first in time, the word boundary at
            the ECLK rising edge that meets an SCLK rising edge. A word appears
            on Q at the SCLK edge after it is complete. A D change within 320 ps
            before or after a sampling edge randomizes the bit and is counted.
ODDRX2F     takes D0 to D3 at an SCLK rising edge and sends them from the next
            SCLK rising edge, D0 first, one per ECLK edge.
DELAYG      transport delay of DEL_VALUE taps of 25 ps (assumed tap size).
DELAYF      as DELAYG, with LOADN, MOVE and DIRECTION (0 adds a tap), 0 to 127.
==========  =====================================================================

Together, an ODDRX2F and an IDDRX2F looped on one edge clock give three SCLK
cycles from the fabric register to the fabric register, with every bit moved
by one position because it is sampled at the end of its own bit time.
ALIGNWD is not modelled and stops the simulation with an error if it is
raised. The self-checks in sim/ecp5/tests (run_checks.sh) cover the models and
the start-up sequence in both simulators over three seeds.
