Verification
============

Every check in this part compares the RTL with the bit-exact model or with a
rule of the specification, and every one is run by ``python3 tb/run.py``.
``--suite ci`` runs the short subset that CI runs (``--suite unit`` and
``--suite top`` run its unit-level and top-level halves), ``--suite full`` runs
every case at full length, and ``--case NAME`` runs single cases. The runner prints
one line per case and closes with ``N passed, N failed``. Its exit code is
non-zero when any case fails, and a case that cannot run (a missing tool, file,
module or report line, a crash or a time-out) counts as failed. Work files go to
``build/tb/``.

Top-level testbench
-------------------

The top-level testbench simulates the real top level ``fawn_cfr`` in Verilator
5 with ``--timing``, together with the project's behavioural ECP5 models from
``sim/ecp5/``. We chose an event-driven SystemVerilog testbench over a C++
harness because the PLL, edge clock, CLKDIVF and gearing models are timed
behavioural code, and the link lanes must be placed to the femtosecond with
phase, drift and wander. The testbench has been run in Verilator only.

The testbench is built from four models.

==================  =====================================================================
Model               Job
==================  =====================================================================
link_tx_model       drives the forwarded clock and the five lanes at 491.52 Mb/s from the
                    model's frame file, with link phase, frequency offset (ppm),
                    triangular phase wander, per-lane skew and per-frame modes
dac_rx_model        samples the eight data pairs and the frame pair on both edges of the
                    DAC clock, assembles I and Q words, checks the data eye and framing
qspi_host_model     quad SPI host in mode 0 for single reads, writes and burst writes
tb_fawn_cfr         clocks, board reset, domain resets, the host schedule, and the log of
                    the registers that the model takes as inputs
==================  =====================================================================

Timing conventions
~~~~~~~~~~~~~~~~~~

Bit ``b`` of the sender leaves at ``b * 390625000 / 192`` fs plus the link
phase, the drift and the wander, so the bit rate is exactly 491.52 Mb/s. The
radio reference has its edges on the same grid plus its own phase. The sender
launches the lanes edge-aligned with the forwarded clock, as the link timing
budget assumes (the link PLL places the edge clock half a VCO cycle later).
The DAC clock is forwarded edge-aligned, so the receiver samples each bit a
quarter of the DAC clock period (1,017 ps) after the clock edge, as the assumed
DAC input delay does. The eye check counts a sample closer than 250 ps to a data
or frame change on either side as a violation (the assumed DAC setup and hold).

Stimulus and check
~~~~~~~~~~~~~~~~~~

A case is a scenario file in ``tests/cases/tb/`` (TOML). ``tb/scenario.py``
turns it into the testbench's inputs. The band streams are the model's seeded
OFDM (``fawnmodel.stimulus``), framed by ``fawnmodel.link`` with CRC errors
and dropouts applied, and written with ``fawnmodel.tbio.write_frames``.

After the run, ``tools/check_case.py`` rebuilds the model's inputs from what
the RTL latched: every anchor gives ``RESUME_SEQ`` (read when the composite side
anchors), every link loss or composite reset gives ``LAST_SEQ`` and
``MUTE_INDEX``, and every commit marker gives ``COMMIT_INDEX``. The 12-bit and 16-bit values are unwrapped to
the frame and sample nearest to the time of the event. Configuration epochs
come from the host's register writes, paired with the commit events (a
``COMMIT`` write that no commit marker follows was refused). The checker writes
``observed.txt`` in the model's testbench format, reads it back with
``fawnmodel.tbio.read_observed``, runs ``fawnmodel.path.run_path`` and compares.

The DAC words arrive one per composite cycle on the reference clock grid. The
checker numbers them in composite cycles from the first word, places the first
word against the first bit of frame 0 at the link pins, and searches for the
single whole-cycle offset (0 to 1,200) that best matches the model's aligned
output. One offset must then fit every word of the run, so a latency
that moved by one sample at a reset or relink shows up as mismatches after
that event. The pin-to-pin latency is measured from the first bit of frame
``k`` on lane 0 to the first bit of the I word of aligned sample ``16k``.

=============================================  ==============================================
Check                                          Pass criterion
=============================================  ==============================================
DAC words                                      every word equal to the model, muted ones too
DAC pins                                       no eye or framing violation, one word per
                                               composite cycle without gaps
Nonzero output before the first frame          none
Pin-to-pin latency                             at most 5 us, and equal to the specification's
                                               figure where the case asks for it
Mute after a dropout                           every DAC word zero from 1 us after the last
                                               link clock edge (0.5 us window checked), the
                                               measured delay reported
Resume after a dropout                         an unmuted word within 40 us of the link
                                               restarting, without host action
Register access after a reset                  served (not 0x80000000)
Scheduled reads                                value as stated in the scenario
Link-ups and commits                           numbers as stated in the scenario
Assertions                                     no assertion message in the log (every
                                               top-level build defines ``FAWN_ASSERT``)
=============================================  ==============================================

The link and composite domains are reset alone by forcing the hold request of
the domain's clock start-up for the reset length (``tb/top/tb_probes.svh``).
That request feeds the domain's own reset synchronizer, so the release stays
synchronous to the domain clock, and the start-up writes the request again in
the next control cycle after the release. The control domain is reset through
``board_rst_n``. The first register access after a reset starts in the first
control clock cycle after the testbench sees the domain's reset end, and reads a
register of the domain that was reset (``CRC_ERRORS``, ``ACTIVE`` or
``STATUS``).

A link-up opens at each anchor (``RESUME_SEQ`` read 64 cycles after the anchor)
and closes at the next link loss or composite reset, when ``LAST_SEQ`` and
``MUTE_INDEX`` are read 8 cycles later. The phase quarter and the capture edge
are logged with every anchor, and the checker reports them.

In automatic edge mode the capture edge can differ between link-ups whose phase
reads 2 and 3, the single ambiguous phase that the link design states. The
phase sweep allows a one-cycle step between link-ups only in exactly that
situation and reports it. The case ``phase_forced_edge`` runs at that phase with
the edge set by ``LINK_CFG`` and must keep one latency.

Unit testbenches
----------------

CFR pass
~~~~~~~~

``tb/unit/cfr_pass/`` drives one ``cfr_pass`` from files, one sample and
marker per composite cycle, and writes the pulse tables of both banks through
the table port on the control clock before the samples start. Its output must
equal ``fawnmodel.cfr.run_pass`` on the same input exactly ``D = 164`` cycles
later, and the markers must leave exactly ``D`` cycles after they entered. The
counts of candidate and drop pulses must equal the model's. With
``FAWN_ASSERT`` defined, the isolated-peak assertion is active, and the cases
that set ``GEN_SAMPLE_SKEW`` or ``GEN_PHASE_SKEW`` pass only when it fires.

Link path
~~~~~~~~~

``tb/unit/link_path/`` drives ``link_path`` from the same sender model, with the
link and composite clocks made by the top level's own ``gearing_clock`` from the
forwarded clock and from an ideal radio reference. The checker holds every
released frame against the frame that was sent, and the deframer's FIFO writes
against ``fawnmodel.link.Deframer`` fed with the same bits from each link
restart.

=============================================  ==============================================
Check                                          Pass criterion
=============================================  ==============================================
Payload                                        every live slot equal to the frame sent with
                                               its sequence number
Not-live frames                                all-zero payload, no resume flag
Frame latency to the slot interface            the same composite cycle for every frame of
                                               the run, across relinks and resets
Order                                          consecutive frames between a resume and a loss
Resume                                         exactly one resume slot per anchor, on the
                                               frame named by ``RESUME_SEQ``
FIFO writes                                    valid and invalid frames as the model's
                                               deframer records them
``LAST_SEQ``                                   the last frame released before the loss,
                                               frames released as not live included
Loss                                           declared within 2 us of a dropout or of the
                                               forwarded clock stopping
Slot strobe                                    every fourth cycle, moved only at an anchor
                                               or a composite reset
IDDRX2F                                        no setup or hold violation in any lane
=============================================  ==============================================

Cases
-----

The suite column says where a case runs: ``ci`` cases run in CI and in the full
suite, the others only in the full suite. Unless a case sets its own, the link
and the radio reference start in phase and the stimulus is the model's OFDM at
its default level.

Top level (``tests/cases/tb/``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ================================================================
Case                   Suite  What it shows
=====================  =====  ================================================================
short_traffic          ci     traffic from power-up with a wandering link phase (150 ps over
                              40 us), bit-exact, ID and STATUS over QSPI, RESUME_SEQ over QSPI
                              equal to the latched value
pin_latency            ci     pin-to-pin latency against the specification's latency figure
crc_errors             ci     single and paired CRC errors released as zero frames, four bad
                              frames drop lock, relock and resume, bit-exact throughout
dropout_relink         ci     clock and lanes stop for 60 frames: zero within 1 us, resume
                              without host action, same latency, bit-exact
clock_stop             ci     only the forwarded clock stops while the lanes keep toggling
                              (the link PLL coasts): loss, mute and relink as above
second_dropout         ci     a second dropout about 3 us after a relink, before that
                              link-up's resume marker reaches the output
reset_link             ci     link domain reset alone in mid-traffic, access in its first cycle
reset_comp             ci     composite domain reset alone in mid-traffic, access after it
reset_ctrl             ci     control domain reset alone (board reset), data path untouched,
                              access in its first cycle
phase_sweep_short      ci     two link phases, a link reset and a dropout at each
phase_sweep                   16 link phases over one composite cycle, a link reset, a dropout
                              and a composite reset at each, one latency per phase (automatic
                              edge mode)
phase_forced_edge             the ambiguous phase with the capture edge set by ``LINK_CFG``,
                              two link resets and a dropout, one latency
dropout_phases                two dropouts at each of four link phases
long_traffic                  2 ms of traffic with drift (0.5 ppm) and wander, speed figure
band_retune                   band B retuned from +30 to +25 MHz by a commit in mid-traffic
table_change                  shorter pulse loaded into the bank not in use under traffic and
                              committed with a bank swap, table read back over QSPI
commit_comp_reset             composite reset about 3 us after a commit
commit_busy                   table writes and a second commit while a commit is busy are
                              refused (ERROR bits), a later load and commit are taken
isolated_peaks                loud traffic (-8 dBFS per band) so that every generator of every
                              pass takes peaks (counted in the model run, which the RTL must
                              match), with the isolated-peak assertion active
=====================  =====  ================================================================

CFR pass (``tb/unit/cfr_pass/``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============================  =====  ======================================================
Case                             Suite  What it shows
===============================  =====  ======================================================
pass_random                      ci     Gaussian composite with many peaks, pass 1
pass_random_long                        200,000 samples, pass 2
pass_ofdm                        ci     the model's combiner output on OFDM, pass 1
pass_directed                    ci     generator limit (fourth peak dropped, peak at
                                        n0 + 201 taken again), tie rule, beating two-band
                                        peak, full-scale corners, pass 3
pass_commit                      ci     mid-traffic commit of threshold, window, weight,
                                        band B frequency and table bank (shorter pulse in
                                        bank 1), pass 2
pass_reset_config                       a composite reset loads a new committed
                                        configuration without a marker, pass 1
pass_isolated_p1, _p2, _p3       ci/-   isolated peaks at every angle for all three
                                        generators, assertion quiet
pass_isolated_sample_skew        ci     generator 0 one sample late: assertion fires
pass_isolated_phase_skew         ci     generator 0 one NCO step high: assertion fires
pass_isolated_sample_skew_early         generator 2 of pass 3 one sample early: fires
pass_isolated_phase_skew_down           generator 1 of pass 2 one NCO step low: fires
===============================  =====  ======================================================

Link path (``tb/unit/link_path/``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ==================================================================
Case               Suite  What it shows
=================  =====  ==================================================================
link_offsets       ci     four link phases with whole-bit and sub-bit offsets
link_crc           ci     CRC errors in lock, four in a row drop lock, relock
link_dropout       ci     a dropout of clock and lanes and a stopped forwarded clock
link_resets        ci     link and composite domain resets in mid-traffic
link_lanes_low            lanes held low while the clock runs (bad frames, unlock)
link_lane_skew            lane-to-lane skew of up to 700 ps
link_phase_sweep          16 reference phases over one cycle, a link reset at each
=================  =====  ==================================================================

Checker cases
~~~~~~~~~~~~~

=======================  =====  ============================================================
Case                     Suite  Planted fault
=======================  =====  ============================================================
selftest_pass_checker    ci     one bit of one pass output sample
selftest_top_word        ci     one bit of one DAC word
selftest_top_slip               every DAC word after one point one cycle early
selftest_top_mute               one nonzero DAC word 1.2 us after the link clock stopped
selftest_link_checker    ci     one bit of one released payload word
=======================  =====  ============================================================

Checkers seen to fail
---------------------

Each checker has a case that plants a fault in a finished run and passes only
when the check catches it, with the message of the check that is meant to
catch it. The pass checker gets one output bit flipped, the top-level checker
one DAC word with a flipped bit and, in the full suite, a run in which every
word after one point arrives one cycle early (a one-sample latency change) and
a nonzero word inside the mute window, and the link checker one payload bit of
one released frame.
The isolated-peak assertion is seen to fire on a generator that is one sample
late, one sample early, one NCO step high and one NCO step low.

The remaining checks were seen to fail on hand-edited copies of finished runs
(not kept as cases): a required commit count of 2 on a run with one commit, a
resume bound of 0.5 us, a nonzero DAC word before the first frame, a missing
scheduled read, and one slot line removed from a link-path log (strobe
interval). The DAC eye and framing check, the QSPI read-back check, the
deframer comparison, the link-up count and the anchor-to-loss window check have
each failed on real runs during development.

Decisions where the specification is silent
-------------------------------------------

=============================================  ==============================================
Question                                       What the testbench assumes
=============================================  ==============================================
Forwarded clock against the data               edge-aligned, rising edge at the first bit of
                                               every 4-bit group (the link timing budget)
DAC sampling point                             a quarter of the DAC clock period after each
                                               edge of the edge-aligned DAC clock
Pin-to-pin latency                             first bit of frame ``k`` on lane 0 to the
                                               start of the I word of sample ``16k`` (frame
                                               pair rising)
Zero at the DAC within 1 us                    measured from the time the next link clock
                                               edge was due
Bound on the resume time                       40 us from the link restarting, from the
                                               simulated relink time (PLL lock, start-up,
                                               three good frames) with margin
Pulse tables at configuration                  both banks hold the default pulse
Table writes during a busy commit              refused if they end within the busy time,
                                               taken as 5.5 us after the commit marker; a
                                               write within 1.5 us of that edge is refused
                                               by the checker as ambiguous
=============================================  ==============================================

