Sign-off simulation
===================

Three runs complete the top-level testbench for a release. The line coverage
shows how much of the RTL the testbench reaches, the netlist smoke test runs a
traffic case on the synthesized netlist instead of the RTL, and the four-state
run shows that no control output is unknown once reset ends. Each has its own
entry point, and each prints ``N passed, N failed`` or a pass line and returns a
non-zero exit code on a failure or when it cannot run.

=======================================================  ================================================  ======================
Command                                                  Runs                                              Work files
=======================================================  ================================================  ======================
``python3 tools/coverage.py --suite ci --threshold 90``  the top-level cases of the suite with line        ``build/coverage/``
                                                         coverage
``python3 tb/netlist/run.py``                            ``short_traffic`` on the netlist, and a planted   ``build/netlist/``
                                                         word
``python3 tb/fourstate/run.py``                          a 21 us traffic run in Icarus, and two plants     ``build/fourstate/``
=======================================================  ================================================  ======================

Line coverage
-------------

``tools/coverage.py`` builds the top-level testbench exactly as
``tb/verilate.py`` does, with ``--coverage-line`` added, in its own folder. It
runs the top-level cases of the chosen suite through the functions of
``tb/run.py`` (the checker cases are left out, because they repeat a case with
a planted fault), and every simulation writes its own coverage file. The files
are merged with ``verilator_coverage`` and written as an lcov record, from
which the script counts the lines of ``rtl/`` only.

A line counts as reached when any coverage point on it was hit, as lcov counts
it. Verilator puts coverage points on procedural code only, so continuous
assignments and instances carry none, and a file made only of them
(``band_upsampler.sv``, ``link_path.sv``, ``link_rx.sv``) is listed as having
no coverage points instead of getting a figure. Lines inside
`` `ifndef SYNTHESIS`` blocks are simulation checks and are not counted (45
lines at present). A function that is only evaluated at elaboration, such as
``crc_row`` of the deframer, shows as never reached.

The script prints a table per file and the total, then every file below 90%
with its unreached line ranges, so that the test writers know what to add. It
exits with 1 when the total is below ``--threshold`` and with 2 when it cannot
run (a missing tool, a case that does not finish, fewer coverage files than
cases, an unparsed lcov line, an RTL file that changed during the run). A case that fails its own checks is listed, and
its coverage is still counted.

Netlist smoke test
------------------

``tb/netlist/run.py`` calls the Makefile's ``synth`` target, so the netlist is
the one that place and route gets, and writes it as Verilog with ``read_json``
and ``write_verilog -noattr``. The top-level testbench is then built in
Verilator on that netlist with these models:

===============================  ============================================
Cells                            Model
===============================  ============================================
LUT4, CCU2C, TRELLIS_FF,         yosys's own ``ecp5/common_sim.vh`` and
TRELLIS_DPR16X4                  ``ecp5/ccu2c_sim.vh``, read from
                                 ``yosys-config --datdir`` at run time
``$_TBUF_`` (QSPI lines, IRQ)    yosys's own ``simcells.v``
DP16KD                           ``tb/netlist/DP16KD.v`` (see below)
MULT18X18D                       ``tb/netlist/MULT18X18D.v`` (see below)
EHXPLLL, CLKDIVF, ECLKSYNCB,     the project's ``sim/ecp5/`` models
IDDRX2F, ODDRX2F, DELAYG
===============================  ============================================

Before the build the script checks every instance of the netlist against its
model. Every parameter and port name that the netlist uses must exist in the
model, and a cell without a model, or whose only model is a black box, fails
the run.

The ECP5 simulation library of the yosys release in use (0.69) cannot simulate
two of the cells the netlist uses. Its ``cells_sim.v`` has no MULT18X18D at
all, and it declares DP16KD with every parameter and port but as a black box
without behaviour, so every block RAM reads zero. Note that a build with
``cells_sim.v`` still compiles and runs, and the DAC words are all zero. The
script therefore reads the two files that ``cells_sim.v`` includes for the
logic cells, and two models of our own that live in ``tb/netlist/`` and not in
``sim/ecp5/``. They are our reading of the primitives, not vendor models, and
each stops the run on a setting it does not cover.

``MULT18X18D.v`` models the A, B and C input registers, the pipeline register
and the output register, each with its clock, clock enable and reset
selection, synchronous or asynchronous reset, signed and unsigned operands and
the shift-chain inputs, with every register cleared at configuration.
``registered_multiplier`` sets ``REG_INPUTA_CLK``, ``REG_INPUTB_CLK`` and
``REG_OUTPUT_CLK`` to ``CLK0``, so a product leaves two cycles after its
operands, as in the RTL's behavioural branch. A missing or extra register
would move every product by one cycle, and the DAC words would no longer
match the model.

``DP16KD.v`` holds 1024 words of 18 bits, loaded from ``INITVAL_00`` to
``INITVAL_3F`` in the layout that yosys writes (word ``w`` is bits
``20 * (w % 16)`` upwards of row ``w / 16``). It covers the three uses in the
netlist: 9 bits on both ports (the capture taps), 18 bits on both ports with
byte enables on AD1 and AD0 (the pulse tables and sine ROMs), and the 36-bit mode in
which port A writes DIA and DIB with byte enables on AD3 to AD0 and port B
reads DOA and DOB (the pass delay lines, the link FIFO and the CCDF
histograms). Reads are
synchronous without the output register, the write modes NORMAL,
WRITETHROUGH and READBEFOREWRITE are honoured, and a reset clears the output
latch. A short Icarus check of a ROM word, a 36-bit write and read and a
9-bit read-before-write gave the expected words.

The netlist has about 60,000 cells, and gcc had not finished compiling
Verilator's output at ``-O2`` after 30 minutes. The smoke build therefore compiles at ``-O0``,
which takes about six minutes in all, and the simulation of ``short_traffic``
then takes under a minute.

The testbench probes internal nets for the events that the checker needs.
The netlist is flattened, so ``tb/netlist/tb_probes.svh`` replaces the RTL
probes with the names the netlist keeps (the commit marker is the composite
front's ``mark_out``). The probes of the link and composite reset requests are
left out, because their names are escaped identifiers that a following
semicolon would run into, so a case with a link or composite reset cannot run
on the netlist.

The case is ``short_traffic``, the plain traffic case of the CI suite that the
checker cases also use (``--case`` picks another, and ``pin_latency`` is the
shortest at 500 frames against 700). The smoke test passes when the checker of
the top-level testbench passes on the netlist, which compares every DAC word
with the model exactly as it does for the RTL. The checker is then run once
more on a copy of the finished run with one DAC word flipped, and this second
entry passes only when the checker reports the word.

Four-state run
--------------

Icarus Verilog 13 cannot compile the RTL. These constructs fail:

=========================================  =============================================  ==============================
Construct                                  Where                                          Icarus message
=========================================  =============================================  ==============================
assignment pattern with member names       ``rtl/top/fawn_cfr.sv`` lines 277 and 294,     syntax error
(``'{live: a, resume: b, ...}``)           ``rtl/dsp/output_stage.sv`` line 72,
                                           ``rtl/dsp/composite_front.sv`` line 145
packed two-dimensional ``localparam``      ``rtl/dsp/gap_monitor.sv`` line 26             packed array parameters are
                                                                                          not supported yet
variable index into an outer dimension of  ``rtl/dsp/halfband.sv`` lines 85, 87, 93 and   array index expressions must
a multi-dimensional packed array           326 (``history[c][...]``)                      be constant here, then a crash
unpacked array with a ``'{default: ...}``  ``tb/top/link_tx_model.sv`` line 24            syntax error
initializer
=========================================  =============================================  ==============================

The list comes from compiling copies with the earlier constructs rewritten by
hand. The third construct is used widely, so rewriting the source stops being a
small change. The four-state run therefore lets yosys elaborate the RTL
(``read_slang`` with ``SYNTHESIS`` undefined, then ``proc``, ``bwmuxmap`` and
``write_verilog -noattr``) into one flattened module of plain Verilog, which
Icarus runs with the ``sim/ecp5/`` models. No optimization runs, initial values
are kept, and the behavioural multiplier is used. Note that the translation is
more pessimistic than the RTL. An ``if`` on an unknown condition takes the else
branch in the RTL, while the translated multiplexer merges both inputs into an
unknown value, so an unknown select can stick where the RTL would recover.

The testbench (``tb/fourstate/tb_fourstate.sv``) drives the link from the
frames of ``tests/cases/fourstate/traffic_dropout.toml`` with its own sender
(``link_sender.sv``), decodes the DAC with the top-level testbench's
``dac_rx_model`` and reads ID and STATUS with its ``qspi_host_model``. Traffic
runs from power-up and the link stops at frame 110 (14.3 us), so the run covers
the mute from configuration, live output and the mute after a loss.

At configuration the device asserts every reset at once. In simulation a reset
that is high from time 0 gives its flops no edge, so flops with an asynchronous
reset stay unknown until their first clock edge. The board reset therefore
falls 1 ns after time 0, and the asynchronous inputs of the link and composite
reset synchronizers (held high by the clock start-up) are pulled low for the
first picosecond. Without this the run fails as follows. The
composite reset stays unknown until the composite clock first ticks (about
1.8 us, after the PLL locks), ``relink_sync`` samples the unknown
``relink_req`` at that edge, and its toggle stays unknown because the
translated toggle multiplexer merges both inputs. The unknown relink pulse
drives the link clock start-up state unknown at 1.83 us, the link domain
follows, and the DAC data goes unknown when the output unmutes (7.4 us), while
STATUS reads ``000000cX``. On the device every flop is cleared at
configuration, and in the RTL the ``if`` of ``event_sync`` would not toggle on
an unknown event, so we record it as an artifact of the reset race and the
translation, not as a design fault.

==================================  ===========================================
Check (from both resets released)   Pass criterion
==================================  ===========================================
``dac_data_out``, ``dac_clk_out``,  never unknown or high impedance (IRQ with
``dac_frame_out``, ``irq_n``,       its board pull-up)
``alarm_out``, ``qspi_io_oe``
``qspi_io`` while driven            never unknown
DAC data while muted                zero once ``muted`` has been high for 8
                                    composite cycles (mute register to pins)
traffic                             DAC words decoded, nonzero data, no receiver
                                    error, two mute entries
register reads                      ID ``0x46435231``, STATUS without unknown
                                    bits
==================================  ===========================================

Two more runs plant a fault and pass only when the check reports it: an
unknown ``dac_i`` for 40 ns at 10 us, and a nonzero ``dac_i`` for 40 ns at
17 us, when the output is muted after the dropout.

Results
-------

The runs below were made on the working tree as this part was written (yosys
0.69, Verilator 5.046, Icarus Verilog 13.0). Run times are wall-clock times on
a 15-core machine that was running other jobs at the same time.

========================================  ==========================================  ==========
Run                                       Result                                      Time
========================================  ==========================================  ==========
coverage, ci suite (10 cases)             88.1% (1569 of 1780 lines), fails the       53 s
                                          90% threshold
coverage, full suite (19 cases)           91.7% (1632 of 1780 lines), passes          120 s
netlist smoke, ``short_traffic``          pass, 11,200 DAC words equal to the         10.4 min
                                          model, latency offset 587 cycles and
                                          pin-to-pin latency 4,773,817 to
                                          4,774,117 ps as in the RTL run
netlist smoke, planted DAC word           caught (1 of 11,200 words differ)           in the above
four-state run                            pass, no unknown output, 2,392 DAC words,   98 s
                                          two mute entries, ID read correctly
four-state, planted X and loud word       both caught                                 in the above
========================================  ==========================================  ==========

The netlist time is 242 s of synthesis (skipped when the ``synth`` target is up
to date, as it is after the CI synthesis stage), 347 s of Verilator build and
32 s of simulation. With both up to date a repeat run takes 51 s. The
instrumented coverage build takes about a minute and is kept between runs, and
the four-state run takes 67 to 98 s, of which 30 to 56 s are the translation
and the Icarus compile.

These files are below 90% in the ci suite: ``clock_start.sv`` (81.5%),
``capture_buffer.sv`` (68.2%), ``ctrl_regs.sv`` (54.5%), ``qspi_slave.sv``
(87.8%), ``ccdf_histogram.sv`` (87.3%), ``composite_front.sv`` (87.5%),
``config_commit.sv`` (71.4%), ``placement_nco.sv`` (82.1%) and
``link_deframer.sv`` (89.5%). The script lists their unreached lines. Most are
register writes and reads that no ci case makes (capture, monitors, IRQ enable,
pass configuration, unknown addresses), the commit path, the clock start-up's
retry and timeout branches, the saturation branches of the composite front and
the NCO, and the CCDF clear. In neither suite does a relink request reach
``clock_start.sv`` while its PLL stays locked (the RUN branch on ``restart``).
In the full suite ``clock_start.sv``, ``capture_buffer.sv``, ``ctrl_regs.sv``
(75.8%), ``ccdf_histogram.sv``, ``composite_front.sv`` (89.6%),
``placement_nco.sv`` and ``link_deframer.sv`` stay below 90%.

Each check was seen to fail:

* The coverage script exits with 1 at the ci figure against the 90% threshold,
  and with 2 when it cannot run (an older Verilator first in the path, a case
  name that does not exist).
* The model check of the netlist fails with yosys's own ``cells_sim.v``
  (``DP16KD: no simulation model``) and on a hand-made netlist with an unknown
  parameter, an unknown port and a cell without a model. A first smoke run with
  the black-box DP16KD compiled and failed with 10,127 of 11,200 DAC words
  differing from the model (all zero).
* The planted DAC word is reported by the checker.
* With the output register of ``MULT18X18D.v`` left out (a copy of the model
  outside the tree), the smoke run fails with 9,249 of 11,200 DAC words
  differing from the model.
* The four-state run fails without the configuration reset edge (unknown
  ``dac_data_out`` and ``qspi_io``), and it reports both planted faults.

Not run: the reset cases of the top-level testbench on the netlist (no reset
probes), the full suite on the netlist, and a four-state run longer than 21 us
or with resets of single domains.
