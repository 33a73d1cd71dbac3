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
``k`` on lane 0 to the first bit of the I word of aligned sample ``16k``. Every
frame of the testbench starts on the IDDRX2F word boundary, so the measured
latencies cover that bit position only.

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
Capture readback                               every entry read back from the arm on equal to
                                               the model's sample at its tap's point (with the
                                               host trigger from index 16380 - N, the first
                                               entry written), one placement for the three
                                               taps, and the trigger sample where its rule
                                               puts it
Link-ups and commits                           numbers as stated in the scenario
``LINK_PHASE`` at each anchor                  the quarter in which the link clock rises after
                                               the radio reference at the pins, where the case
                                               asks for it, and never within 400 ps of a
                                               quarter boundary
``PASSn_PULSES0``, ``PASSn_PULSES1``           between the model's counts of grants of that
                                               class surely and possibly decided before the
                                               read, and exact for at least one read of each
                                               register read
``ACTIVE`` after a composite reset             bits 0 and 2 equal to the banks committed last
``GAP_POWER`` across resets                    every read equal to the model's block published
                                               last, each start placed by a search (below)
Histograms in traffic                          every bin of both histograms in each frozen
                                               spell equal to the model's count of the live
                                               samples of the counting spells since the last
                                               clear, each spell edge placed by a search
Deposited ``PASSn_PULSESt``                    the deposit plus the model's grants of that
                                               class before the read, modulo ``2**32``, and one
                                               counter read as 0xFFFFFFFF and then as 0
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

Monitors across resets
~~~~~~~~~~~~~~~~~~~~~~

The monitors take their settings through synchronizers, so the sample at which
a write or a reset takes effect is known only to a few cycles from the logged
time. The checks therefore place each such event by a search from 16 cycles
before to 48 cycles after its estimate, and a read passes when some placement
gives every read the model's value. Events are placed one after another, and
every placement that fits is carried on to the next.

For ``GAP_POWER`` (key ``gap_power_resets``) a start is a change of GAP_FREQ,
the end of a composite reset, or a control reset that clears a nonzero
GAP_FREQ. A composite reset starts the phase from zero. After a control reset
or a write the phase carries on from the one reached at the start before, and
while GAP_FREQ is zero it stands still. The model's ``monitors.gap_power``
takes a phase origin and one GAP_FREQ, so the checker finds the origin that
gives the carried phase (the step's inverse modulo ``2**32``). It cannot turn
a held phase that is not zero, so a case must write GAP_FREQ again before the
first block of a control reset's start is published. Every later write is
placed within 3 cycles of the offset that the first write fitted, because all
writes come through the same synchronizer. The model keeps the frames up to
eight past ``MUTE_INDEX / 16`` of a link-up that a composite reset ends, while
the reset clears them from the path, so the checker sets the model's pass 3
output to zero from the sample at that output when the reset started up to the
first 64 zero samples after it. Without this the first block after the reset
in ``monitor_gap_comp_reset`` reads 81,371 against 81,380 in the model.

For the histograms (key ``ccdf_traffic``) a frozen spell runs from a freeze to
the next change of MONITOR_CTRL. A counting spell starts at configuration, at
an unfreeze, 256 cycles after a clear, or at a control reset that releases the
freeze, and ends at a freeze. Both histograms are placed at the same cycle, so
``CCDF_OUT`` is counted 492 aligned samples (three pass delays) behind
``CCDF_IN``. At most two edges may be new at each frozen spell, and every edge
must lie in traffic, or the case does not show what it claims. A histogram
read outside a frozen spell cannot be judged and fails the case.

Four carriers
~~~~~~~~~~~~~

A four-carrier case takes its bands from ``fawnmodel.stimulus.carrier_pair``
with the carriers of a reference plan from ``fawnmodel.host`` (stimulus kind
``carriers``, ``plan = "4c30"`` or ``"4c20"``, optionally at another band
level). A ``setup`` entry does what a host does for a plan. It takes the plan
by any name of ``fawnmodel.host.plan_by_name``, so ``"4c30"`` and ``"4c20"``
are the shipping configuration of release 2.1 and ``"release2:4c30"`` and
``"release2:4c20"`` are release 2.0's. It writes every register that
``fawnmodel.host.registers`` gives (the band words, the four offsets, the
weights and shares of every pass and, where the plan has its own, the three
thresholds), 2 us apart, optionally reads each one back
with its value checked, loads the plan's table of each class listed in
``tables`` through ``TABLE0`` or ``TABLE1`` (84 us per table at 10 MHz), and
commits with the swap bit of every loaded class. A ``values`` table adds or
replaces registers, for example a lower threshold. Table loads of a case carry
``class = 1`` to use the ``TABLE1`` window, and release 1.0's name ``TABLE``
stands for ``TABLE0``.

The checker keeps the shadow registers and the four banks. A table write goes
to its class's bank that is not in use, ``COMMIT`` bits 1 and 2 swap class 0
and class 1, and every epoch carries the offsets, shares, class 1 weights and
both classes' bank pairs into ``run_path``. It reports the grants of each
class per pass, and compares ``PASSn_PULSESt`` reads with the model's grants.
A grant is counted between ages 15 and 41 of its peak (*CFR pass*, latency
table), placed in time by the measured latency, and a read may take its value
anywhere in its transaction, so a read in traffic gives a range and a read
after the traffic an exact count. A composite reset removes the grants whose
peaks were still in a pass, while grants decided before it stay counted
although their pulses never reach the output. Since the model keeps only the
frames of such a link-up that reach the output, those grants come from a
second model run in which the link-up goes on to its ``LAST_SEQ``.

Scenario checks that a case can ask for:

=============================  ==============================================================
Check                          Pass criterion
=============================  ==============================================================
``pulses_from_model``          every ``PASSn_PULSESt`` read as above
``classes_each_epoch``         each configuration with a class 1 share has class 1 grants,
                               and each that leaves class 0 a share has class 0 grants
``pulses_across_commit``       pulses of both classes run over each commit sample
``class1_bank_visible``        class 1 on its other bank from the last commit on changes
                               the model's words, so the case can see a wrong swap
``class1_swap_invisible``      some commit swapped class 1, and with every share at zero the
                               words equal those with class 1 left on bank 0
``class1_victims_min``         the model run cuts at least this many class 1 pulses per pass
``early_cuts_min``             the model run cuts at least this many pulses per pass within
                               five samples of their start, each by a pulse whose class and
                               bank give other table words at the kept taps
``class1_every_generator``     every generator of every pass takes class 1 peaks
``assertion_classes``          every isolated-peak message falls on a grant of its generator
                               in the model run, and with ``expect_assertion`` at least one
                               falls on a class 1 grant
``class_grants_min``           the model run grants at least this many pulses of each class
                               per pass from the last commit on
``reset_in_commit_pass``       a composite reset starts while the last commit marker is in
                               pass p, at age 42 to 161, after the last configuration copy of
                               the pass has reloaded (age 40) and before the marker reaches
                               pass p + 1 (age 164), by the commit probe and by the latency
                               of the DAC words alike (within 2 cycles), and the model's words
                               change with the passes after p left on the old configuration
=============================  ==============================================================

Verilator takes no ``defparam`` into a generate block, and the top level sets
only ``PASS`` on ``cfr_pass``. A case with the define ``GEN_SAMPLE_SKEW`` or
``GEN_PHASE_SKEW`` is therefore built from a copy of ``cfr_pass.sv`` whose
parameter defaults to 1 in pass 1, which puts generator 0 of pass 1 one sample
late or one NCO step high. The copy goes to the build folder, and the build
fails when the parameter line is not found. Such a case passes only when the
assertion fires, and its DAC words must differ from the model.

Unit testbenches
----------------

CFR pass
~~~~~~~~

``tb/unit/cfr_pass/`` drives one ``cfr_pass`` from files, one sample and
marker per composite cycle, and writes the pulse tables of both banks of both
classes through the table port on the control clock before the samples start.
The four tables have different shapes, so a pulse built from the wrong class
or bank shows in the output. Its output must
equal ``fawnmodel.cfr.run_pass`` on the same input exactly ``D = 164`` cycles
later, and the markers must leave exactly ``D`` cycles after they entered. The
counts of candidate, drop and preemption pulses must equal the model's, and a
drop and a preemption never pulse in the same cycle. When a case sets PREEMPT
in its pass, the model is ``run_pass`` with the allocator option
``Preemption(rule="peak", level=0, cut=True)``, and PREEMPT must then stay
the same over the run. With
``FAWN_ASSERT`` defined, the isolated-peak assertion is active, and the cases
that set ``GEN_SAMPLE_SKEW`` or ``GEN_PHASE_SKEW`` pass only when it fires.

The preemption cases build their input from clusters of single peaks on a
quiet composite, 800 samples apart, so every cluster starts with the three
generators free. Keys are chosen from ``|x|``: two peaks whose ``|x|`` differ
by 2 LSB near 58,000 can share a key, and one key more takes about 2 LSB of
``|x|`` there. Each of these cases also checks its own model run, so that it
holds the preemptions and drops it claims (``min_preempted``,
``min_dropped``), and the cut case checks that a victim left to run to its end
would give a different output for every one of its cuts.

With four carriers the configuration file also carries the offsets, the
class 1 shares and weights and both classes' bank bits, and the model is
``run_pass`` with each class's tables, generator words and the commit and
resume samples as clears. The pass puts out a class pulse 30 cycles after
each peak, with the class of its grant. Every class must equal the model's
and also the credit rule written once more in the case script (``c' = c +
s_0 e``, class 0 when ``2 c' >= 65536 e``, the credit zero before the first
grant at or after each commit or resume marker). Each class case checks its
own model run as well: the least number of grants of each class it asks for,
grants with ``e = 0`` (some of them class 1), class 1 victims of preemption,
and, with ``clears_visible``, that removing any one of its commits or resume
markers would change some class.

``pass_release1`` and ``pass_release1_p1`` compare the pass with release 1.0
instead of the model. They extract ``rtl/`` and ``tb/unit/cfr_pass/`` of
commit ``23e3a06`` with ``git archive``, build release 1.0's testbench, and
run it on the same input with the same configurations written in release
1.0's file format and class 0's tables. ``PASSn_SHARE1`` is zero, while the
offsets, class 1 weights and class 1 bank are random and change at the two
commits, one on a candidate sample and one a sample after a candidate. Every
output row (sample, marker, drop, candidate and preemption pulses) must be
equal, and every grant must be class 0.

Grant counter wrap
~~~~~~~~~~~~~~~~~~

``PASSn_PULSESt`` would take 39 minutes of traffic to reach ``2**32``, and the
image has no port that sets it. ``tb/unit/pulse_wrap/run.py`` therefore builds
the top-level testbench under a small top, ``tb_pulse_wrap``, which forces each
counter to a value from the case for one composite cycle and releases it. A
released variable keeps the forced value until its next assignment, so this is
a deposit, and the counter logic and the read path are those of the image. The
case is ``tests/cases/pulse_wrap/pulse_wrap.toml``. It deposits every counter
a few grants below ``2**32`` at 2 us, before the link comes up, sets
``PASS2_SHARE1`` and ``PASS3_SHARE1`` to 32768 so that both classes of passes
2 and 3 take grants, and reads the four counters of passes 2 and 3 every 10 us
each and all six after the traffic. The checker (key ``pulses_deposit``)
compares every read with the deposit plus the model's grants of that class
decided before it, with the read windows of the ``PASSn_PULSESt`` check. The
runner then changes the first read of 0 that follows a read of 0xFFFFFFFF to
0xFFFFFFFF, as a counter that saturates would read, and passes only when the
checker reports it.

The runner is not part of ``tb/run.py``, because its build differs from the
top-level testbench's. CI runs it as a stage of its own (grant counter wrap),
and ``make release`` as ``make pulse-wrap``, which passed in 52 s in the release
2.1 run (run record *Release 2.1*) and in 45 s in the release 2.2 run (run
record *Release 2.2*). On the working tree over commit
``27359d4`` it built in 114 s and simulated 0.98 ms in 11 s. All 374 reads
equalled the model, 81 to 92 of the 93 reads of each counter of passes 2 and 3
where the model's count is exact. ``PASS3_PULSES1`` read 0xFFFFFFFF and at its
next read 0 with one grant of class 1 between them, ``PASS1_PULSES0`` ended at
0x00000181 (0xFFFFFF9B and 486 grants), and ``PASS1_PULSES1`` kept 0xFFFFFFFF,
since pass 1's share is zero. The 119,824 DAC words equalled the model.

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

=======================  =====  ================================================================
Case                     Suite  What it shows
=======================  =====  ================================================================
short_traffic            ci     traffic from power-up with a wandering link phase (150 ps over
                                40 us), bit-exact, ID and STATUS over QSPI, RESUME_SEQ over QSPI
                                equal to the latched value
pin_latency              ci     pin-to-pin latency against the specification's latency figure
crc_errors               ci     single and paired CRC errors released as zero frames, four bad
                                frames drop lock, relock and resume, bit-exact throughout
dropout_relink           ci     clock and lanes stop for 60 frames: zero within 1 us, resume
                                without host action, same latency, bit-exact
clock_stop               ci     only the forwarded clock stops while the lanes keep toggling
                                (the link PLL coasts): loss, mute and relink as above
second_dropout           ci     a second dropout about 3 us after a relink, before that
                                link-up's resume marker reaches the output
reset_link               ci     link domain reset alone in mid-traffic, access in its first cycle
reset_comp               ci     composite domain reset alone in mid-traffic, access after it
reset_ctrl               ci     control domain reset alone (board reset), data path untouched,
                                access in its first cycle
phase_sweep_short        ci     two link phases, a link reset and a dropout at each
phase_sweep                     16 link phases over one composite cycle, a link reset, a dropout
                                and a composite reset at each, one latency per phase (automatic
                                edge mode)
phase_forced_edge               the ambiguous phase with the capture edge set by ``LINK_CFG``,
                                two link resets and a dropout, one latency
reference_stop_phase     ci     six link phases inside quarters 0 and 3, the radio reference
                                stopped five times for 3 to 6 us with the link running on:
                                ``LINK_PHASE`` at every anchor equal to the quarter at the pins,
                                one latency across the six link-ups
dropout_phases                  two dropouts at each of four link phases
long_traffic                    2 ms of traffic with drift (0.5 ppm) and wander, speed figure
band_retune                     band B retuned from +30 to +25 MHz by a commit in mid-traffic
table_change                    shorter pulse loaded into the bank not in use under traffic and
                                committed with a bank swap, table read back over QSPI
commit_comp_reset               composite reset about 3 us after a commit
commit_busy                     table writes and a second commit while a commit is busy are
                                refused (ERROR bits), a later load and commit are taken
isolated_peaks                  loud traffic (-8 dBFS per band) so that every generator of every
                                pass takes peaks (counted in the model run, which the RTL must
                                match), with the isolated-peak assertion active
capture_short            ci     host-triggered capture of taps at points 0, 2 and 4, a read
                                while it runs refused, 256-sample stretches of every tap read in
                                bursts and compared with the model
capture_host                    host trigger, all 16,384 samples of three taps (points 0, 1 and
                                4) read back and compared
capture_threshold               threshold trigger on the pass 1 input, trigger sample exactly
                                the model's first sample over the threshold, three full taps
capture_threshold_whole         kept count 0 taken as 16,384, trigger at index -1
capture_alarm                   alarm trigger at a link loss, trigger at MUTE_INDEX - 1, three
                                full taps across the dropout
capture_dropout_crc             as capture_alarm with the link-up ended by CRC errors on a whole
                                frame
capture_reset_link              capture after a link domain reset, one full tap and two
                                1024-sample stretches
capture_reset_comp              the same after a composite domain reset
capture_reset_ctrl              the same after a control domain reset
capture_stop                    capture stopped by the host, newest sample at the stop
capture_first_entries    ci     host trigger with 64 kept, every tap moved from its point at
                                configuration and then from the first capture's, the three
                                entries below the trigger index compared
capture_read_bounds      ci     single reads above the taps after a capture that filled the
                                buffer, each zero with ERROR.BAD_ADDRESS, the last tap word
                                without it
monitor_long                    all 512 CCDF bins and every GAP_POWER read equal to the model,
                                ALARM.4 clear
monitor_gap_narrow              GAP_POWER at -5 MHz and rate 128
monitor_gap_rate256             GAP_POWER at rate 256, at 0 Hz and at -12.5 MHz
monitor_gap_rate512             width code 8 changed to 9 in traffic at 0 Hz, the block in
                                progress dropped and the last block kept, then rate 512 at
                                +10 MHz
monitor_gap_rate1024            rate 1024 at 0 Hz, then width code 15 (taken as 10, read back
                                as written) at -17.5 MHz
monitor_gap_start_early  ci     GAP_FREQ written at rate 64 while the last 0 Hz output is still
                                being squared, that output dropped and the four outputs after
                                the change skipped
monitor_gap_start_late          the same with the write 520 ns later, one output period on
monitor_gap_reset               GAP_POWER held through a composite reset, blocks restarted
monitor_gap_comp_reset          the same with the composite reset in mid-traffic, halfway through
                                a block, the block in progress dropped
monitor_gap_ctrl_reset          control reset in traffic: GAP_POWER kept, the mixer phase held
                                while GAP_FREQ is zero and carried on from the next write, the
                                histogram freeze released
monitor_ccdf_traffic            histograms cleared, frozen, unfrozen and frozen again in
                                traffic, and cleared while frozen, all 512 bins of each frozen
                                spell equal to the model
monitor_saturation              hot bands: ALARM.4, clip counters, a saturation capture and the
                                histograms against the model
monitor_clock_stop              histograms over a link-up that ends in a forwarded clock loss
clips_short              ci     COMBINER_CLIPS and OUTPUT_CLIPS through a dropout, a composite
                                and a control reset
clips_saturate                  both clip counters stop at 65535
table_banks                     two full tables loaded into alternate banks under traffic and
                                committed with the swap, pulses bit-exact
table_busy_refused              each refusal while a commit is busy with its own ERROR bit and
                                irq_n
clockloss_turn           ci     link clock, then the reference stopped: STATUS, ALARM, alarm_out
                                and irq_n, resume without host action
clockloss_ctrl_reset            control reset while the link clock is stopped, alarm pins kept
register_config          ci     reset values, every shadow register written, read back and
                                committed, PASSn_DROPS against the model
register_status          ci     CRC_ERRORS, LINK_CFG and relink, latched sequence registers,
                                LOSS_COUNT, refusals during a composite reset
register_retune_gap             two retunes by commit, gap power of the DAC words at most 0.5 dB
                                in each stretch
preempt_pass3            ci     PASS1_CTRL and PASS3_CTRL at their reset values (PREEMPT clear
                                in pass 1, set in pass 3), pass 3 threshold lowered to 45,000 by a
                                commit so that pass 3 preempts at least 20 times, bit-exact, both
                                halves of PASSn_DROPS against the model's drops and preemptions
preempt_off                     the same traffic with PREEMPT written clear in pass 3 and read
                                back: at least 20 drops, bit-exact, PASS3_DROPS[31:16] zero and
                                PASS3_DROPS[15:0] equal to the model's drops
rate_10ms                       10 ms at the stated rates with drift and wander, no loss, every
                                DAC word bit-exact (run record *Top-level testbench: 10 ms at
                                the stated rates*)
fourc_4c30               ci     VERSION 2.2 and the reset values of the new registers, then plan
                                4c30 written, read back and committed with both tables (COMMIT
                                0x7, ACTIVE 0x7 then 0x5), bit-exact, ``PASSn_PULSESt`` in and
                                after traffic and ``PASSn_DROPS`` against the model
fourc_4c20                      release 2.0's configuration of plan 4c20 with the 10 MHz and
                                5 MHz tables, bit-exact, counts against the model (the shipping
                                configuration gives class 1 no share at this plan)
fourc_table1_swap               the 5 MHz table into class 1's bank 1 and COMMIT 0x5, then the
                                10 MHz table into its bank 0 and COMMIT 0x5 again, class 0 left
                                on bank 0 (ACTIVE 0x4, then 0x0), a TABLE1 read returns zero
fourc_table1_busy               a TABLE1 write while a commit is busy is refused with
                                ERROR.TABLE_REFUSED alone, and class 1's pulses from the bank it
                                aimed at show the entry unchanged
fourc_reload_class0      ci     design review finding U2: both tables into bank 1 and COMMIT
                                0x7, then table 0 alone into bank 0 and COMMIT 0x3, class 1 stays
                                on bank 1 (ACTIVE 0x4), and class 1 on bank 0 would change the
                                words
fourc_commit_midpulse           one commit changes shares, weights of both classes (one written
                                as 0x1FFFF, taken as 1.0) and all four offsets while pulses of
                                both classes run over its sample, from release 2.0's
                                configuration so that class 0's centre moves too
fourc_reset_comp         ci     composite reset alone in four-carrier traffic, ACTIVE in its
                                first cycle shows both banks, counts across the reset
fourc_reset_ctrl                control reset alone in four-carrier traffic, ACTIVE read after it
                                still 0x4, counts across the reset against the model
fourc_loss_reset                design review finding U4: link loss, a composite reset 7 us into
                                it, relink, credits cleared at the anchor
fourc_preempt_class1     ci     pass 3 threshold 45,000 under release 2.0's configuration of
                                plan 4c30 with its class 1 share in pass 3 too: at least 20
                                preemptions, at least 5 of them cut class 1 pulses, both halves
                                of ``PASSn_DROPS`` and the counts against the model
preempt_early_cut        ci     the 5 MHz table in class 1's bank 1 and pass 1 at threshold
                                48,000, ``PASS1_SHARE1`` 32768 and ``PASS1_CTRL`` 0x23 (W = 2)
                                under -9 dBFS OFDM: at least 4 victims cut within five samples
                                of their start by a pulse on other table words, bit-exact, both
                                halves of ``PASSn_DROPS`` against the model
fourc_commit7            ci     design review finding U8: a release 1.0 host loads ``TABLE`` and
                                writes COMMIT 0x7, ACTIVE 0x7 then 0x5, the words equal the
                                model's with class 1 left on bank 0, ``PASSn_PULSES1`` zero
fourc_isolated_class1           -8 dBFS plan 4c30 traffic with every ``PASSn_SHARE1`` at 65536
                                (0x1FFFF in pass 3, taken as 65536), so every grant with
                                ``e > 0`` is class 1, every generator takes class 1 peaks,
                                assertion quiet
fourc_skew_sample               fourc_isolated_class1 with generator 0 of pass 1 one sample
                                late: the assertion fires, on class 1 grants among others
fourc_skew_phase                the same with that generator one NCO step high
fourc_phase_sweep               plan 4c30 committed at each of the 16 link phases of
                                ``phase_sweep``, a link reset, a dropout and a composite reset at
                                each, one latency per phase inside the specification's table
fourc_phase_sweep_r15           the same with R = 15 (``LINK_CFG`` 0xF0 before the first
                                link-up), latency 7 cycles above the table
fourc_ship_4c30                 plan 4c30's shipping configuration (class 0 at the band centre,
                                the per-pass shares with pass 3 at class 0, the plan's
                                thresholds) written, read back and committed with both tables,
                                20.8 ms of traffic with at least 1,000 grants of each class in
                                passes 1 and 2, bit-exact, counts and drops against the model
fourc_ship_4c20                 the same at plan 4c20 over 7.3 ms, where the formula gives
                                class 1 no share: at least 1,000 class 0 grants in passes 1 and
                                2, every ``PASSn_PULSES1`` zero
fourc_commit_reset_r4           design review finding R4: a commit from plan 4c30 to 4c20 in
                                traffic and a composite reset while its marker is in pass 1,
                                after the last configuration copy, placed by the commit probe
                                and by the latency, ACTIVE in the first cycle after the reset,
                                every later word under plan 4c20
fourc_release2_4c30             release 2.0's configuration of plan 4c30 as a release 2.0 host
                                writes it (thresholds at their reset values), read back,
                                bit-exact, counts and drops against the model
fourc_release2_4c20             the same at plan 4c20
=======================  =====  ================================================================

Release 1.0's cases run unchanged on the upgrade with its reset defaults,
except that ``register_config`` expects the upgrade's VERSION (0x00020300
from release 2.3 on).

Release 2.1 changes only what the host writes. The setup of plans 4c30 and
4c20 therefore writes the shipping configuration, the plan's thresholds
included, in every four-carrier case that names them. Three cases need release 2.0's class
configuration for what they show and name ``release2:4c30`` or
``release2:4c20``: ``fourc_4c20`` (class 1 grants at 4c20),
``fourc_commit_midpulse`` (a commit that moves class 0's centre) and
``fourc_preempt_class1`` (class 1 victims in pass 3 at release 2.0's share).
Release 2.0's configuration writes no threshold, as its host wrote none.
The three threshold writes make a setup of the shipping configuration 6 us
longer, so the reads and writes that follow it moved by that much (12 us
after a read-back).

The figures below come from our run of the 21 four-carrier cases on the
working tree over commit ``27359d4``, with the release 2.1 host of that tree
(``python3 tb/run.py --jobs 4`` with every ``fourc_`` case named, all
passing, four jobs on a machine shared with other runs). The full suite of the
release 2.1 run on commit ``b8d625a`` passed all of them again (run record
*Release 2.1*), and so did the release 2.2 runs on commits ``a7b71e7`` and
``489d24b`` (run record *Release 2.2*). Every DAC word and
every register read of these cases equalled the model, except the words of the
two skewed cases, which must differ. Grants are those of the model run, and
the ``PASSn_PULSESt`` reads matched the model's counters exactly after the
traffic. The time of a case is its wall
time (stimulus, simulation, model run and check), and the simulation alone is
given for the long cases.

=======================  ==============================================================
Case                     Figures
=======================  ==============================================================
fourc_4c30               grants of class 0 and 1 by pass 184/40, 27/17, 7/0, and 67/57
                         of all passes after the commit
fourc_4c20               142/46, 20/20, 7/0, and 54/66 after the commit, as on commit
                         ``fff2ddd``
fourc_table1_swap        40/37 and 44/54 under the two class 1 tables, 5,577 words would
                         change with class 1 on its other bank
fourc_table1_busy        5/5 after the first commit and 57/39 after the second
fourc_reload_class0      38/33 under both new tables and 31/35 after the class 0 reload,
                         4,080 words would change with class 1 on bank 0
fourc_commit_midpulse    7 pulses of class 0 and 2 of class 1 over the first commit, 2 and
                         4 over the second, 101 preemptions in pass 3
fourc_reset_comp         ``PASS1_PULSES`` 126/22 against 126/19 grants in the model's
                         output, the three more decided before the reset on peaks that
                         it removed, which the model's counters count too
fourc_reset_ctrl         112/48, 17/22, 1/0, every DAC word across the reset equal to the
                         model, ACTIVE 0x4 at 206.2 us after the reset
fourc_preempt_class1     140 preemptions and 119 drops in pass 3, 66 of the victims class 1,
                         220/141 grants in pass 3, as on commit ``fff2ddd``
fourc_commit7            114/0, 11/0, 3/0, the words equal with class 1 on either bank
fourc_skew_sample        212 assertion messages, on all 212 grants of the skewed generator,
                         143 of them class 1
fourc_skew_phase         the same
fourc_phase_sweep        587.37 to 588.31 cycles over the 16 phases, every frame on the
                         IDDRX2F word boundary, as in the run on commit ``fff2ddd``
fourc_phase_sweep_r15    594.37 to 595.31 cycles, 7.00 cycles above R = 8 at every phase
fourc_ship_4c30          from the commit on 6,174/4,840 grants in pass 1, 1,228/1,879 in
                         pass 2 and 609/0 in pass 3, ``PASSn_PULSESt`` 6,305/4,840,
                         1,250/1,879 and 613/0 with the 157 grants before the commit,
                         2,563,024 DAC words compared, 395 s (234 s simulated)
fourc_ship_4c20          from the commit on 3,851, 1,526 and 428 class 0 grants and no
                         class 1 grant, ``PASSn_PULSES0`` 3,958, 1,550 and 429, every
                         ``PASSn_PULSES1`` zero, 899,024 words, 155 s (85 s simulated)
fourc_commit_reset_r4    reset at age 99.3 of pass 1 by the commit probe and 100 by the
                         latency, ACTIVE 0x2 in its first cycle (banks of the second
                         commit, busy), 132/0 grants under plan 4c20 after the relink,
                         3,973 words would change with passes 2 and 3 on plan 4c30,
                         73,007 words, 17 s
fourc_release2_4c30      195/51, 26/26, 7/0, and 56/77 after the commit, 57,424 words, 16 s
fourc_release2_4c20      174/49, 30/23, 4/0, and 75/72 after the commit, 57,424 words, 11 s
=======================  ==============================================================

``tools/rtl_compare.py`` ran ``phase_sweep`` on release 1.0 (``23e3a06``) and
on this tree, and every DAC word of the 16 phases arrived at the same time
with the same value, so the four-carrier latency is release 1.0's at every
phase. Release 1.0's record gives 586.98 to 588.31 cycles for the same case,
where the checker of this tree measures 587.37 on the same words, and the
difference was not traced.

The three monitor cases below were added later and ran on their own with
``python3 tb/run.py --case NAME`` on the working tree over commit ``27359d4``.
Every DAC word and every register read equalled the model. Offsets are those of
the fitting placements from the estimates, and times are wall-clock times with
the Verilator build in place, on four cores shared with other runs.

===========================  ==========================================================
Case                         Figures
===========================  ==========================================================
monitor_gap_comp_reset       GAP_POWER 0, then 87,524 four times across the reset, then
                             81,371 and 86,305, the write placed at +5 cycles and the
                             reset at -2, 151 samples of the model's pass 3 output
                             cleared, 241,600 DAC words, 46 s
monitor_gap_ctrl_reset       0, 89,934 and 82,563 before the reset, 82,563 twice after
                             it, 88,860 and 86,155 after GAP_FREQ is written again (one
                             placement fits), 85,626 and 85,134 samples counted up to
                             the first freeze and 122,690 and 122,198 at the second,
                             the release placed at -8 cycles, 305,600 DAC words, 263 s
monitor_ccdf_traffic         24,314, 37,826, 0 and 14,741 samples in each histogram in
                             the four frozen spells, one placement each (end of the
                             clear -5, freezes -11, unfreezes -6 and -7 cycles),
                             240,000 DAC words, 176 s
===========================  ==========================================================

The gap monitor at width codes 8 to 10 runs in three cases of its own. Each
starts at 0 Hz with GAP_FREQ at zero and changes the width code in traffic
before it writes GAP_FREQ. Besides the GAP_FREQ write and the composite resets
after it, the gap check (key ``gap_power``) takes as a start every change of the
rate as the monitor takes it (the width code clamped to 6..10) between the last
composite reset and the last GAP_FREQ write, as long as GAP_FREQ stays zero
there, so the phase is known to be zero. The first output after such a start
has its newest input at ``n0 - 16`` (*Interface*, Monitors), and ``n0`` is
searched from -16 to +48 samples around the estimate of the write, as for a
GAP_FREQ write. Every GAP_POWER read after the first start is checked against
the model, so the cases carry no expected GAP_POWER values. The check refuses a
case whose first start comes later than one block at ``R = 64`` (535 us) after
configuration or the last composite reset, because a block from before the
start could then be read.

A 0 Hz block alone pins its start only loosely. In ``monitor_gap_rate256`` the
first block is 70,285 at +5 samples only, but 70,286 fits every placement from
+9 to +30. Because MONITOR_CTRL and GAP_FREQ pass through synchronizers of the
same depth, the first write whose reads fit fixes the offsets, and every later
write (width code or GAP_FREQ) is searched only within 3 samples of them. In
all three cases every write fitted +5. An earlier probe of the decimation ticks
and of every published block, added to a scratch copy of ``gap_monitor.sv`` and
not kept, put the first output of every start at exactly these samples, and
every block that the three runs published, read or not, equalled the model's.

Each case writes MONITOR_CTRL 10 us into the run. The composite domain leaves
the reset of configuration at about 3.7 us in the testbench, and a width code
written before that is already in force when the reset ends, so the start is
then the end of the reset and not a width code change. The check still takes
such a write as a width code change, which matters only if a read falls
between it and the next start (none does in ``monitor_gap_narrow``).

The figures below come from our run of the three cases on the working tree
over commit ``05a5856`` (``python3 tb/run.py --suite full`` with the gap cases
named, ``--jobs 3``, on a machine shared with a release run, times wall-clock
with the Verilator build in place). That run still had the expected GAP_POWER
values and the gap check of the last GAP_FREQ write only, and all three passed.
We then ran the extended check on copies of the three finished runs with the
expected GAP_POWER values taken out, as the cases now stand, and all three
passed. The cases were not simulated again after that edit, which touched only
the expected values and the descriptions. The figures in dB compare each block
with the same block of the uncorrected composite. At 0 Hz they measure a slice
of ``122.88 MHz / R`` in the middle of the gap, not the gap power of the gap
target.

===========================  ==========================================================
Case                         Figures
===========================  ==========================================================
monitor_gap_rate256          MONITOR_CTRL 0x800, GAP_POWER 0, then 70,285 for the first
                             block at 0 Hz (+1.19 dB) and 19,483 at -12.5 MHz
                             (+0.01 dB), 800,000 DAC words, 129 s (63 s simulated)
monitor_gap_rate512          MONITOR_CTRL 0x800 and 0x900, GAP_POWER 0, 71,833 for the
                             first code 8 block (+1.23 dB) and 71,833 again after the
                             change, 64,770 for the first code 9 block (+1.31 dB) and
                             19,014 at +10 MHz (-0.04 dB), 1,984,000 words, 382 s
                             (175 s simulated)
monitor_gap_rate1024         MONITOR_CTRL 0xA00 and 0xF00, GAP_POWER 0, 62,570 at 0 Hz
                             (+1.36 dB) and 19,412 at -17.5 MHz with code 15
                             (+0.02 dB), 3,166,400 words, 567 s (279 s simulated)
===========================  ==========================================================

Before the fix in ``gap_monitor.sv``, a change of GAP_FREQ or of the rate that
reached the monitor while the last output of the old setting was still being
squared let that output count as the first of the four skipped outputs, so
only three new outputs were skipped and every block took one output of the old
setting. A sweep of one GAP_FREQ write at 32 placements 20 ns apart, in scratch
copies of a rate 64 case (7,700 frames, seed 44), found the fault at six of
them, the first three and three more one output period (64 samples) later. The squarer now drops an
output in flight at a change. Two cases keep the fault covered with the write
at the second and the 28th placement of the sweep (30.020 and 30.540 us), both
at +1 MHz with two reads of the first block after the write.
``monitor_gap_start_early`` runs in CI.

We ran both on the working tree over commit ``05a5856`` with the fix, and on a
scratch copy of the same tree with ``gap_monitor.sv`` taken from ``05a5856``
(``python3 tb/run.py --suite full --case monitor_gap_start_early --case
monitor_gap_start_late --jobs 2`` in each, with its own build folder). Both
pass with the fix and both fail without it, every DAC word equal to the model
in all four runs.

=======================  ======================================  ======================================
Case                     With the fix                            Without it
=======================  ======================================  ======================================
monitor_gap_start_early  89,969 twice, equal to the model at +5  89,987 twice, the model 89,969 at +5
                         (+0.02 dB), 123,200 DAC words, 18 s     and no placement from -16 to +48 fits
monitor_gap_start_late   90,038 twice, equal to the model at +5  90,179 twice, the model 90,038 at +5
                         (+0.06 dB), 123,200 DAC words, 18 s     and no placement from -16 to +48 fits
=======================  ======================================  ======================================

Release 2.2 adds the composite gain and the operating range. A case at a
point of the range takes stimulus kind ``operating`` with the plan and the
point as ``fawnmodel.host.operating_point`` takes it: ``levels_db`` gives
each band's level with every carrier of the plan on, ``off`` lists the
carriers switched off (both carriers of a band off leave it empty) and
``ratio_db`` raises carrier 1 of each band against the plan's ratio. A
four-carrier plan gets its bands from ``fawnmodel.stimulus.carrier_band``, and
the plans of one carrier per band get release 1.0's band OFDM at each band's
level. The stimulus can step in traffic: each ``[[stimulus.steps]]`` entry
names a frame and the keys that change there, every point is a whole record
from the case's seed, and the stream takes each point's samples from the
first band sample of its frame on. A step at frame ``F`` first reaches
composite sample ``16 F``, and the last band sample before it reaches up to
sample ``16 F + 42``. A ``setup`` entry with ``levels_db``, ``off`` or
``ratio_db`` writes what the host writes at that point, the derived
``PASSn_THRESHOLD`` and ``COMPOSITE_GAIN`` included, and with ``tables = []``
it loads no table and commits with ``COMMIT = 1``. The checker builds the
model epoch of each commit from the shadow registers as written, so every DAC
word after a commit is compared with the model under that commit's
configuration, and it takes each DAC word at ``2**(1 + g)`` composite LSB with
its own sample's gain where it measures gap power.

=============================  ==============================================================
Check                          Pass criterion
=============================  ==============================================================
stimulus of each point         every band sample from a step's frame to the next step equals
                               that point's record, and each band is within 1.0 dB of its
                               configured power, or zero when empty
``order``                      with ``first = "commit"`` no sample of the new baseband
                               (``16 F`` on) comes before the commit sample, with ``first =
                               "step"`` the commit sample comes after the last sample that
                               the old baseband reaches
``epoch_grants_min``           the model run grants at least this many pulses, all passes
                               together, under each configuration
=============================  ==============================================================

=======================  =====  ================================================================
Case                     Suite  What it shows
=======================  =====  ================================================================
gain_steps               ci     ``COMPOSITE_GAIN`` 1, 2 and 0 committed in traffic at -21 dBFS
                                with the reset thresholds, read back, bit-exact
range_level_rise         ci     plan 4c20 raised from -21 to -11 dBFS in traffic: the host
                                commits the -11 dBFS configuration (thresholds, gain 0, shares)
                                first and the baseband steps up after the commit sample,
                                ``COMMIT_INDEX``, ``COMPOSITE_GAIN`` and the thresholds read back
range_level_fall                the reverse: the baseband steps down first, then the host
                                commits the -21 dBFS configuration (gain 1)
range_carrier_off_on            plan 4c20 with B1 switched off (baseband first, then the
                                commit) and back on (commit first, then baseband), counts by
                                class against the model
range_band_alone                plan 4c30 with band B empty and band A alone at -11 dBFS for
                                the model run's 2,457,600 samples, derived thresholds, counts
                                and drops against the model
range_low                       plan 4c20 with both bands at -21 dBFS, the derived thresholds
                                and gain 1, ``COMPOSITE_GAIN``, counts, drops and clip counts
                                against the model, gap power of the DAC words on both sides of
                                the commit
range_off_low                   plan 4c20 at -21/-21 dBFS with B1 off (gain 1), committed
                                before the first grant, gain and thresholds read back after
                                the traffic, counts, drops and clip counts against the model
range_ratio_unequal             plan 4c30 from the reference to band A at -11 dBFS with A1 3 dB
                                up and band B at -21 dBFS, the baseband first because the
                                composite power falls, thresholds, weights and shares read back,
                                counts by class and drops against the model
range_inside                    plan 20 from -11/-11 to -15/-15 dBFS (gain 0) and back, the
                                baseband first on the way down and the commit first on the way
                                up, counts and drops against the model
range_gain_two                  plan 4c30 at -21/-21 dBFS with B0 switched off in traffic, the
                                host's gain going from 1 to 2, counts by class, drops and clip
                                counts against the model
=======================  =====  ================================================================

The figures below come from our run of these cases on the working tree over
commit ``5f4bc1a`` (``python3 tb/run.py --suite full --case NAME ... --jobs
3``, on a machine shared with other runs; times are wall-clock with the
Verilator build in place). Every DAC word and every register read equalled the
model.

=======================  ==============================================================
Case                     Figures
=======================  ==============================================================
gain_steps               211, 168 and 119 grants in passes 1 to 3, 76,800 words, 39 s
range_level_rise         commits at n=26,448 (gain 1, thresholds 36,524, 36,556 and
                         36,588) and n=34,320 (gain 0, 57,750, 57,800 and 57,850), the
                         step's first sample 2,544 samples (20.7 us) after the second,
                         0, 55 and 121 grants under the three configurations, 52,800
                         words, 9 s
range_level_fall         second commit at n=36,288, 5,525 samples (45.0 us) after the
                         last sample that the -11 dBFS baseband reaches, 111, 26 and 102
                         grants, 52,800 words, 11 s
range_carrier_off_on     B1-off commit at n=35,056, 5,509 samples after the step, B1 back
                         1,936 samples after the commit at n=47,840, thresholds 52,718,
                         52,764 and 52,810 with B1 off and the reference's shares, 124,
                         25, 79 and 102 grants, ``PASSn_PULSES0`` 233, 80 and 17 and every
                         ``PASSn_PULSES1`` zero, 66,607 words, 39 s
range_band_alone         thresholds 40,906, 40,941 and 40,977, grants 3,407/2,643,
                         432/773 and 125/0, drops 69, 6 and 0 with one preemption in
                         pass 3, 2,492,624 words, 422 s (223 s simulated)
range_low                1,504, 646 and 193 class 0 grants, drops 112, 38 and 1 with 8
                         preemptions in pass 3, no clipped sample, gap power of the DAC
                         words +0.000 dB before the commit and -0.915 dB after it (the
                         figure includes the rounding's DC bin, see *Model run: operating
                         range*), 387,024 words, 67 s
=======================  ==============================================================

The new checks were seen to fail on bad inputs. With the stimulus built with
every step one frame late while the case names its own frame,
``range_level_rise`` reports 8 band samples that differ from the -11 dBFS
record and ``range_carrier_off_on`` 4 at each of its steps, while every DAC
word still equals the model. Against band powers 1.76 dB above the configured
ones every stretch is reported, and with band B taken as empty both stretches
are reported as carrying samples. With the step of ``range_level_rise`` one
frame early the order check reports the new baseband 16 samples ahead of the
commit, and with the step of ``range_level_fall`` one frame late the commit
falls 11 samples before the last sample that the old baseband reaches.
``epoch_grants_min`` asking for 100 grants under the gain 1 configuration of
``range_level_rise`` fails against its 55. With ``PASS1_THRESHOLD`` one higher
in the model epoch of gain 1, 228 DAC words of ``range_level_rise`` differ,
and with ``COMPOSITE_GAIN`` left out of the model epochs, 4,898. With +-1 LSB
added to every I word of ``range_low`` from 400 us on, the gap check reports
+1.200 dB after the commit, where words taken at two composite LSB each would
read -4.821 dB and pass. With the combiner's gain loaded from the late marker,
``gain_steps`` fails on the front's assertion and on 3 of its DAC words.

``tools/release1_digests.py`` runs the release 1.0 model on the class 0 part
of every case and leaves out the writes that release 1.0 does not have, such
as ``COMPOSITE_GAIN``, so a case with a gain runs at gain 0 there and its
derived thresholds stand above every release 1.0 peak (``gain_steps`` and
``range_low`` have no grant in that run). The unchanged generator added the
six new cases and kept every other entry.

Four more cases run what the six leave out: a carrier off at a lowered level,
a ratio step with the bands at different levels, a point between the corners
at a plan of one carrier per band, and the host's own gain of 2. With every
carrier on, ``g = 2`` needs ``P_A + P_B`` at most ``P_ref / 16`` (-20.03
dBFS), which both bands reach only at -23.04 dBFS, below the range. Inside the range the host chooses ``g = 2`` with one band empty at
-20.03 dBFS or lower, or at plan 4c30 at -21/-21 dBFS with A0 or B0 off, where
the point lies on the step. ``range_gain_two`` takes the second, so both bands
carry traffic. Before it only ``gain_steps`` ran ``g = 2``, written by hand.
Note that ``range_off_low`` and ``range_gain_two`` put band B below -21 dBFS
(at -22.76 and -27.02 dBFS), because the carrier switched off takes its power
out of a band configured at -21 dBFS.

In ``range_ratio_unequal`` band A keeps its power, so A1 rises by 2.04 dB
while the composite falls by 2.60 dB. The order rule speaks of power without
saying whose. We took the composite power, which the thresholds follow, so the
baseband steps first there.

The figures below come from our run of the four cases on the working tree over
commit ``991214c`` (``python3 tb/run.py --suite full --case range_off_low
--case range_ratio_unequal --case range_inside --case range_gain_two --jobs
3``, on a machine shared with a release run, with wall-clock times and the
Verilator build in place). Every DAC word and every register read equalled the
model.

=======================  ==============================================================
Case                     Figures
=======================  ==============================================================
range_off_low            commit at n=31,120 (gain 1, thresholds 33,342, 33,371 and
                         33,400), no grant before it and 2,661 after, class 0 grants
                         1,712, 718 and 231, drops 63, 19 and 0 with 5 preemptions in
                         pass 3, no clipped sample, 483,024 words, 73 s
range_ratio_unequal      second commit at n=36,288, 5,525 samples (45.0 us) after the
                         last sample that the reference baseband reaches, grants of
                         class 0 and 1 148/0, 11/7 and 1,116/981 under the three
                         configurations, ``PASSn_PULSESt`` 946/739, 258/249 and 71/0,
                         drops 68, 5 and 0, 451,024 words, 54 s
range_inside             commits at n=26,448, n=36,288 (thresholds 36,406, 36,438 and
                         36,469) and n=250,592, the second 5,525 samples after the last
                         sample of the -11 dBFS baseband and the step back up 2,848
                         samples (23.2 us) after the third, 156, 30, 1,289 and 1,032
                         grants, all of class 0, drops 120, 5 and 0, 419,024 words, 63 s
range_gain_two           commits at n=26,448 (gain 1, thresholds 36,588, 36,619 and
                         36,651) and n=36,288 (gain 2, 57,850, 57,900 and 57,950), the
                         second 5,525 samples after the last sample of the old baseband,
                         0, 19 and 2,521 grants, 986/778, 255/357 and 145/0 by class
                         under gain 2, drops 71, 7 and 0, no clipped sample, 483,024
                         words, 73 s
=======================  ==============================================================

Each of the four was seen to fail on a bad input in a scratch copy of its
file. With the host writing ``PASS2_THRESHOLD`` one high (33,372),
``range_off_low`` still matches the model in every DAC word, because the model
epoch is built from the registers as written, and pass 2 grants 715 pulses
instead of 718. Only the read of ``PASS2_THRESHOLD`` against the host's 33,371
fails. ``range_ratio_unequal`` expecting ``PASS1_WEIGHT_A1`` 48,640, the
weight at the same levels with the plan's ratio, fails on that read (52,480).
With the step back up of ``range_inside`` at frame 15650, the order check
reports the raised baseband 192 samples ahead of the third commit. With the host
writing ``COMPOSITE_GAIN`` 1 at the B0-off point of ``range_gain_two``, both
reads of the gain fail. The thresholds derived for gain 2 then stand 6 dB too
high for the composite at gain 1, so the model grants no pulse under that
commit and the grant floors fail as well. The release 1.0 digests of the four
cases are not generated yet, so ``test_every_case_has_a_digest`` fails until
``tools/release1_digests.py`` is run again.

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
pass_preempt                     ci     PREEMPT set in pass 3: the victim is the generator
                                        with the smallest key (generators 0, 1 and 2 in
                                        turn), cut before and after its centre tap, three
                                        preemptions in a row, a peak below every key held
                                        dropped, the preempting pulse keeps its generator
                                        for a whole L, a new key one above the smallest
pass_preempt_off                 ci     the input of pass_preempt with PREEMPT clear: the
                                        10 candidates that find every generator busy are
                                        dropped, as without preemption
pass_preempt_tie                 ci     PREEMPT set in pass 1: a new key equal to the
                                        smallest held is dropped, with equal ``|x|`` and
                                        with a larger ``|x|`` of the same key, one key
                                        more preempts
pass_preempt_equal_victims       ci     PREEMPT set in pass 2: among generators with equal
                                        keys the lowest-numbered is the victim, also when
                                        the equal keys come from different ``|x|``
pass_preempt_cut                 ci     a large victim on generator 0 cut after 30, 99,
                                        100, 101, 102, 150 and 200 taps, pass 3
pass_preempt_random                     Gaussian composite with PREEMPT set in pass 3, at
                                        least 20 preemptions
pass_classes_random              ci     Gaussian composite in pass 1, both classes with their
                                        own words (plan 4c30 offsets), weights and banks, a
                                        commit that changes all of them (4c20 offsets, banks
                                        swapped, share 45,000, lower threshold), a resume
                                        marker before and after it, at least 40 grants of each
                                        class
pass_classes_clear               ci     isolated peaks 67 samples apart in pass 2, a commit on
                                        a peak sample, a resume marker on a peak sample, a
                                        resume marker and a commit one sample after a peak,
                                        each where the clear changes the next class, every
                                        sixth peak a few LSB above T so that ``e = 0``,
                                        assertion active
pass_classes_preempt             ci     the input of pass_preempt in pass 3 with share
                                        40,000, at least 5 grants of each class and at least
                                        one class 1 victim
pass_classes_extremes            ci     pass 2 with share 65,536, then 100,000 (taken as
                                        1.0), then 1: with a full share every grant with
                                        ``e > 0`` is class 1 and every grant with ``e = 0``
                                        class 0
pass_release1                    ci     release 1.0's pass beside this one in pass 3 with
                                        PREEMPT, a composite reset and two commits, every
                                        output row equal
pass_release1_p1                        the same in pass 1 over 40,000 samples without the
                                        reset
===============================  =====  ======================================================

The run of the unit suite on the upgrade's RTL before it was committed passed
all 26 pass cases. The class cases decided 55, 19, 24 and 63 grants as class 1
(of 118, 57, 29 and 98), and the release 1.0 cases found all 12,400 and
40,400 output rows equal, with 132 and 349 grants, every one of class 0.

Three faults were planted in copies of ``cfr_pass.sv``, one changed line
each, and run on ``pass_classes_random``, ``pass_classes_clear`` and
``pass_release1``. Class 1 taking class 0's bank failed both class cases
(7,477 and 333 samples differ), the split weight always taken from class 0
failed both (6,917 and 2,079 samples), and the clear taken one cycle late
failed ``pass_classes_clear`` with 90 samples and 2 of 57 classes wrong,
while ``pass_classes_random`` passed with it. ``pass_release1`` passed with
each fault, as it must, since share 1 is zero there.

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
selftest_top_quarter            the phase quarter of the last anchor moved on by one
selftest_link_checker    ci     one bit of one released payload word
=======================  =====  ============================================================

Checkers seen to fail
---------------------

Each checker has a case that plants a fault in a finished run and passes only
when the check catches it, with the message of the check that is meant to
catch it. The pass checker gets one output bit flipped, the top-level checker
one DAC word with a flipped bit and, in the full suite, a run in which every
word after one point arrives one cycle early (a one-sample latency change), a
nonzero word inside the mute window and one anchor whose phase quarter differs
from the pins, and the link checker one payload bit of one released frame.
The isolated-peak assertion is seen to fire on a generator that is one sample
late, one sample early, one NCO step high and one NCO step low.

The remaining checks were seen to fail on hand-edited copies of finished runs
(not kept as cases): a required commit count of 2 on a run with one commit, a
resume bound of 0.5 us, a nonzero DAC word before the first frame, a missing
scheduled read, a reference phase that put the link clock 200 ps from a quarter
boundary, and one slot line removed from a link-path log (strobe
interval). The DAC eye and framing check, the QSPI read-back check, the
deframer comparison, the link-up count and the anchor-to-loss window check have
each failed on real runs during development.

The preemption cases were run once on the RTL as it was before the allocator
preempted, with the ``preempt`` field of the pass configuration and the
preemption pulse of ``cfr_pass`` present but unused, against the model with
the preemption rule:

=============================  ==============================================================
Case                           Result on the allocator without preemption
=============================  ==============================================================
pass_preempt                   fails: 1,348 of 5,400 samples differ, 10 drop pulses against
                               2, no preemption pulse against 8
pass_preempt_tie               fails: 155 samples differ, 4 drops against 3, 0 preemptions
                               against 1
pass_preempt_equal_victims     fails: 980 samples differ, 6 drops against 0
pass_preempt_cut               fails: 1,396 samples differ, 7 drops against 0
pass_preempt_random            fails: 4,747 of 20,000 samples differ, 39 drops against 14
pass_preempt_off               passes, as it must
preempt_pass3                  fails: 5,460 of 11,200 DAC words differ, PASS3_CTRL reads
                               0x81 against 0x83, PASS3_DROPS reads 76 drops and 0
                               preemptions against 41 and 44
preempt_off                    every DAC word equal, fails only on the reset value of
                               PASS3_CTRL (0x81 against 0x83)
=============================  ==============================================================

The new checks were also seen to fail on copies of finished runs. A
preemption pulse added beside a drop pulse in a pass output file is reported
twice, as a count that differs from the model and as a drop and a preemption
in one cycle. A PASS3_DROPS read edited to hold 5 in bits 31:16, or one drop
more in bits 15:0, is reported against the model's count. A case that asks
for more drops or preemptions than its model run holds (``drops_min``,
``preemptions_min``) fails, and so does the cut case when its model output is
replaced by the output with every victim run to its end. The register
coverage check fails with ``no case reads PASSn_CTRL.PREEMPT back as set``
when the two preemption cases are left out. ``test_preempt`` was run against
copies of the model with one fault each: a tie that preempts, the
highest-numbered victim among equal keys, a cut one tap late, PREEMPT taken
from the first configuration only, a key that keeps 17 low bits and a free
generator passed over. Each fault failed between two and eight of its tests.

The four-carrier checks were seen to fail on copies of finished runs. A
``PASS1_PULSES1`` read edited one higher is reported against the model's 47
grants, and the ``ACTIVE`` read after the composite reset of
``fourc_reset_comp`` with bit 2 cleared is reported against the committed
banks. Every ``PASSn_SHARE1`` write of ``fourc_4c30`` edited to 1 gives 8,269
words and every count different from the model. With every grant of the model
run of ``fourc_reload_class0`` taken as class 0, all six counts and
``classes_each_epoch`` fail. Asked of runs that do not hold them,
``class1_bank_visible`` fails on ``fourc_commit7`` (no share is set), and
``class1_swap_invisible``, ``class1_every_generator``, ``class1_victims_min``
and ``pulses_across_commit`` fail on ``fourc_4c30``. With the refused TABLE1
write of ``fourc_table1_busy`` moved after the busy time in the log, so that
the checker takes it, 110 words differ. A skewed run whose assertion messages
after the commit are removed fails with ``no isolated-peak assertion fired on
a class 1 grant``.

The checks added with the release 2.1 cases were seen to fail on copies of
the runs above. With the composite reset of ``fourc_commit_reset_r4`` moved 80
cycles later in its event log, the marker is at age 179 and
``reset_in_commit_pass`` finds no reset in the window, and with the commit
event moved 6 cycles earlier the probe (105.3) and the latency (100) disagree.
With the pass 2 and pass 3 writes of that case's second setup replaced in the
QSPI log by plan 4c30's, the checker keeps passes 2 and 3 on plan 4c30, 3,973
of the RTL's words differ from that model, and the check reports that the old
configuration leaves the model's words unchanged. ``class_grants_min`` asking
for 1,600 class 0 grants in pass 2 of ``fourc_ship_4c20`` fails against its
1,526, and a ``PASS2_PULSES1`` read of that case edited to 1 fails both its
expected zero and the model's count.

A start reaches the generator's table index six cycles after the generator
starts, and with W = 2 the allocator can grant the same generator again three
cycles after a grant. ``preempt_early_cut`` is there to see a victim that
takes the class or bank of the pulse that cut it. In its model run 26 of the
714 preemptions of pass 1 cut a victim within five samples, and 7 of those
cuts meet a pulse of the other class. With class 1's table in the QSPI log of
a copy of that run replaced by the default table, the classes read the same
words at the kept taps, ``early_cuts_min`` reports 0 such cuts against the 4
asked, and 48,954 DAC words differ. Asked for 8, it fails on the run itself.

A ``PASSn_DROPS`` read after the traffic pads the model's bands as a
``PASSn_PULSESt`` read does, because the last frames' tails can still give
candidates. Without them the model of ``preempt_early_cut`` counts 1,237 drops
in pass 1 where the counter reads 1,238.

``fourc_loss_reset`` and both phase sweeps failed on the model as it first
stood, which cleared the credits only at a link-up after one that a composite
reset had ended. From the first relink on, 1,645 of 39,407 words of
``fourc_loss_reset`` and five of its six counts differed from the model, and
with the credit cleared at every anchor, as the specification states, every
word and count equalled it. The count check itself failed on real runs while
it was written, once for a grant in the tail of the last frames, which the
model run now covers, and once for the grants of a link-up that a composite
reset ended. The first ``fourc_commit_midpulse`` found no pulse running over
its commit samples at the default thresholds, and now lowers them.
``tools/register_coverage.py`` failed with 19 problems before the four-carrier
cases were added, among them ``no case writes COMMIT.SWAP1 as set``, ``no case
reads ACTIVE.BANK1 back as set with a checked value`` and one line for each of
the 17 new registers, and its parser of the map first failed on the
``PASSn_SHARE1 ..`` rows that copy the second PASS1 block.

The monitor and deposit checks were seen to fail on copies of finished runs.
One GAP_POWER read after the composite reset of ``monitor_gap_comp_reset``
edited one higher (81,372) is reported at every placement of the reset, and so
is the last but one read of ``monitor_gap_ctrl_reset`` (86,156). With the phase
taken as cleared at every start, the reads after GAP_FREQ is written again in
``monitor_gap_ctrl_reset`` differ from the model (88,860 and 86,155 against
86,081 and 89,594), so the case tells a held phase from a cleared one. One bin
of ``CCDF_OUT`` in the second frozen spell of ``monitor_ccdf_traffic`` edited
one higher is reported, with that bin named at the nearest placement. The
deposit check failed on a first run of ``tb/unit/pulse_wrap/run.py`` in which
no deposit took effect, because Verilator takes an unsized ``-G`` value above
``2**31`` as negative, and it reported all 374 reads and the missing wrap. The
runner's planted saturation is reported as well.

The cases at width codes 8 to 10 were seen to fail on bad inputs before the
gap check took the reads before the GAP_FREQ write. With the read-back of code
15 expected as 0xA00, the scheduled read check reports it. With the width code of the last MONITOR_CTRL write changed in the QSPI log, the
gap check reports the read after the GAP_FREQ write at every phase origin: code
9 for 8 in ``monitor_gap_rate512`` gives 19,014 against the model's 19,629,
code 9 for 15 in ``monitor_gap_rate1024`` gives 19,412 against 19,319, and
code 9 for 8 in ``monitor_gap_rate256`` leaves no block published before the
read. A copy of ``monitor_gap_rate256`` that writes code 9 and keeps its
expected values was simulated as well. Its first 0 Hz read gave 0 against
70,285, and the gap check found no read after a published block.

The check of the reads before the GAP_FREQ write was seen to fail on copies of
the finished ``monitor_gap_rate256`` run. With its first MONITOR_CTRL write
changed from code 8 to code 9 in the QSPI log, the check reports the 0 Hz read
(70,285 against 0, since no code 9 block is published by 3,200 us) and the
read after the GAP_FREQ write at every phase origin. With the 0 Hz read of the
first block edited one higher (70,286), that read fits placements from +9 to
+30, and the check then reports the read after the GAP_FREQ write, which fits
only +5, outside 3 samples of them (19,483 against 19,402 at +6). Before the
search was tied to the offsets of the first write, this copy passed at +9, so
the tie is what catches it.

``monitor_gap_start_early`` and ``monitor_gap_start_late`` fail on
``gap_monitor.sv`` without the fix, as the table above shows.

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
``ACTIVE`` bank bits after a swapping commit   the swapped banks from the accepted ``COMMIT``
                                               write on, as release 1.0's bit 0 shows
Skewed generator at the top level              generator 0 of pass 1
=============================================  ==============================================

Model tests
-----------

The model tests check the bit-exact model against the rules of this
specification. They are written from the specification and not from the
model, so every figure they expect is computed either by hand or by a small
reference in ``tests/model/spec_reference.py`` that types the arithmetic in
again (bitwise CRC, frame layout, sine table, peak test, CORDIC, split,
allocation, class rule, generator, pass and placement NCO). Run them from the
repository root with ``python3 -m pytest``. Our run of ``python3 -m pytest
-q tests/model`` on the sources of commit ``b0f682f`` took 46 s, with
674 tests passed and the one listed miss below failing as expected (xfail).

Each test was seen to fail once on a bad input. We planted one fault at a
time in a scratch copy of the model or of the stimulus (for example an
initial CRC value of zero, lock after two frames, a generator one sample
late, a resume marker that survives a loss, or a commit that reaches each
pass a frame later) and checked that the run failed.

========================================================  ====================================================  ==========================
Test                                                      What it shows                                         Rule
========================================================  ====================================================  ==========================
``test_link``: CRC check value, frame CRC                 CRC-32/BZIP2 gives ``0xFC891918`` for ``123456789``,  Link
                                                          and the model's CRC of random frames equals a
                                                          bitwise CRC from the polynomial
``test_link``: lane words, wire order                     sync word, header flags and ``seq``, lanes 0 to 3 in  Link
                                                          slot order, CRC in lane 4, most significant bit
                                                          first, ``seq`` wraps at 4096
``test_link``: hunt at offsets 0 to 79                    lock behind random filler at every bit offset, slots  Link
                                                          and positions of the written frames
``test_link``: lock, no lock, invalid frame, unlock       lock on the third good frame and none after two, a    Link
                                                          bad frame in lock is four invalid zero slots, three
                                                          bad frames keep lock and four drop it
``test_link``: band flags                                 a band whose flag is clear is written as zero         Link
``test_nco``: sine table, symmetry, truncation            quarter-wave table, quadrant rules, ``C(0) =          Sine table
                                                          131071``, ``S(0) = 0``, ``p = ph >> 20``
``test_nco``: generator phase                             phase zero at ``k = 100`` for both band plans and     CFR pass (generator)
                                                          arbitrary words, whole pulse bit-exact
``test_nco``: placement phase                             phase zero at every ``16 * k_anchor``, combiner       Placement NCO, Combiner
                                                          output bit-exact
``test_isolated_peak``: CORDIC and split                  excess and split bit-exact, the parts add to alpha    CFR pass (excess, split)
``test_isolated_peak``: tolerance over the excess range   a lone peak ends within the isolated-peak tolerance   CFR pass
                                                          for ``T`` from 4096 to 150000 and an excess up to
                                                          79593 LSB
``test_isolated_peak``: every generator                   the same for generators 0, 1 and 2 of a pass, both    CFR pass (allocation)
                                                          band plans, weights 0 to 1.0
``test_isolated_peak``: every pass                        the same through the whole path for every generator   CFR pass
                                                          of passes 1, 2 and 3
``test_isolated_peak``: faults                            a generator one sample early or late, or one NCO      CFR pass
                                                          step off, misses the check at both band plans from
                                                          an excess of 30 LSB, and a fault in another
                                                          generator does not
``test_peak_detect``: beating peak                        a two-band peak gives one candidate for ``W = 2..8``  CFR pass (peak test)
                                                          (``W = 3..8`` at -20/+20 MHz), also through the
                                                          upsamplers, while a three-sample test splits it
``test_peak_detect``: random data, per-sample values      candidates equal the reference and lie at least ``W   CFR pass (peak test)
                                                          + 1`` apart
``test_peak_detect``: ties, threshold                     the earlier of equal samples wins, and ``m > T*T``    CFR pass (peak test)
                                                          is strict
``test_allocation``                                       a fourth candidate within ``L`` is dropped, a         CFR pass (allocation)
                                                          candidate at ``n0 + 201`` goes to generator 0, the
                                                          lowest free generator wins, ``L`` holds through a
                                                          shorter and a longer table, a dropped peak is left
                                                          in place, a short pulse is centred
``test_latency``                                          five link histories (clock stop, lanes low, link      Link, Mute, Composite path
                                                          reset, CRC errors) with the same anchor give equal
                                                          DAC words at equal indices wherever both depend only
                                                          on frames both released, also across a ``seq`` wrap,
                                                          and the output depends on released frames only
``test_mute``                                             muted until the first anchor and from ``MUTE_INDEX``  Mute, Output stage
                                                          to the next ``16 * k_anchor``, a second loss keeps
                                                          the mute, output rounding and saturation
``test_commit``                                           each pass switches at the commit index for a band B   Commit, CFR pass
                                                          retune, threshold, window, weight, enable and table   (configuration of a pulse)
                                                          bank, pulses keep the configuration of their peak,
                                                          the placement phase stays continuous
``test_preempt``: the rule                                the busy generator with the smallest key (the power   CFR pass (allocation)
                                                          without its low 18 bits) is the victim when the new
                                                          key is strictly larger, a tie is dropped, the
                                                          lowest-numbered generator among equal keys is the
                                                          victim, a free generator is always taken first, and
                                                          ``allocate_by_power`` equals a reference of the rule
                                                          on random streams with many equal keys
``test_preempt``: the pass                                ``run_pass`` with PREEMPT set equals a reference      CFR pass (allocation,
                                                          pass built from the reference generator, with each    generator)
                                                          victim cut before the new pulse's first tap, one tap
                                                          more or less or the whole pulse differs, the new
                                                          pulse is not moved, a preemption is not a drop
``test_preempt``: PREEMPT clear, commit, defaults         PREEMPT clear is the sequential rule, the bit is      CFR pass, Commit
                                                          taken with the candidate's own sample at a commit,
                                                          reset defaults preempt in pass 3 only, and in the
                                                          whole path only the passes that set it preempt
``test_classes``: the rule                                ``grant_classes`` equals a sequential reference of    Class decision
                                                          the rule on random grants, ``e`` is ``(E >> 6)**2``
                                                          of the clamped excess, share 0 gives release 1.0's
                                                          pulses, a full and a half share give the stated
                                                          sequences, a share above 1.0 counts as 1.0, the
                                                          credit stays within half of ``65536 e_max``
``test_classes``: clears, preemption, classes             a commit of any field, even unchanged, and every      Class decision, Tables and
                                                          anchor clear the credit, preemption picks the         banks, Preemption
                                                          victim by key whatever its class, each class uses
                                                          its own words, weight and bank, class 1 keeps its
                                                          bank when class 0 is reloaded alone
``test_host``                                             the registers of both plans in release 2.1 and in     Reference plans, and the
                                                          release 2.0's configuration, release 2.0's worked     host formula of the
                                                          examples and formula, each carrier's share of the     interface
                                                          correction within 10 % of the prediction in a short
                                                          run, and release 2.0's share without its class cost
                                                          failing that tolerance
``test_minimax``                                          the host formula at its limits (ties, an empty band,  Host formula of the
                                                          a carrier without power, a zero allowance, unlike     interface
                                                          bands against a search of the grid, the share
                                                          against a dense scan, pass shares), each carrier's
                                                          energy against an FFT of its table, and each
                                                          carrier's correction share within 10 % of the
                                                          prediction. The example with B1 at zero power misses
                                                          it (strict expected failure)
``test_carriers``                                         carrier stimulus (levels, channel, own symbols),      Reference plans
                                                          per-carrier EVM and correction, the gap between the
                                                          inner band edges, the carrier tables against their
                                                          design and spill limits
``test_release1_digests``                                 with every share zero the model's words on every      Field upgrade: four
                                                          top-level case, and on four of them with class 1      carriers
                                                          set up as well, match the digests of release 1.0's
                                                          model
========================================================  ====================================================  ==========================

Choices where the specification is silent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency and mute tests need a ``MUTE_INDEX`` for each loss. The latency
tests latch the loss of frame ``k`` at ``16 k - 324``, the latest index at
which the output before it can still depend only on released frames, because
the pass 3 output at ``n`` needs the combiner output up to
``n + 3 (H_max + 8)``. The case of a link lost again 3 us (23 frames) after it
came back uses a lag of 35 frames between a frame's release slot and the
output stage, so the anchor's resume marker is still in the pipeline at the
second loss.

The isolated-peak check is taken to hold for ``T >= 4096`` and for an excess
up to ``262143 / (2 K) = 79593`` LSB, the most that ``E`` can hold. A larger
excess is clamped and its remainder is left to the next pass.

At the -20/+20 MHz band plan the envelope of a two-band peak beats every 3.07
samples, so ``W = 2`` splits the peak there and ``W`` must be at least 3. A
two-band peak with an envelope twice as wide as that of a 20 MHz band (a
narrow carrier) and its maximum half-way between two samples gives two
candidates 5 samples apart for ``W = 2..4`` at the -30/+30 MHz plan. That case
stays in as a failing test (``test_wide_beating_peak_gives_one_candidate``).

Formal verification
-------------------

Allocator proof
~~~~~~~~~~~~~~~

The allocator that the pass uses in synthesis (``allocator``) is restructured
so that its decision loop closes at 122.88 MHz. It must still hand every
candidate to exactly the generator that the rules of the specification
(CFR pass, Allocation and Preemption) pick, and drop and preempt exactly
where those rules do. We prove this with SymbiYosys on the harness
``formal/allocator_equiv.sv``, which runs three machines side by side from one
reset and one input stream (``candidate``, ``key`` and ``preempt_enable``):

==========================  ================================================================
Machine                     Form
==========================  ================================================================
``allocator``               the restructured allocator, with its free mask a cycle ahead and
                            the victim and its key in registers
``allocator_reference``     the rule as busy counters, a lowest-free pick and a key per
                            generator, with the victim picked directly from the stored
                            keys, from the design sources (simulation and formal only)
rule model in the harness   the rule written once more from the specification: a count of
                            samples since each generator took its last peak, the key of that
                            peak and the victim picked directly. A generator is free once
                            its count reaches ``L``
==========================  ================================================================

Every cycle the grant vectors, the drop flags and the preempt flags of all
three must be equal. Each machine registers these outputs one cycle after the
candidate, so the comparison is cycle by cycle with no alignment. The rule
model is there because the reference and the restructured form were written
together, and a misreading of the rule shared by both would otherwise pass.

Assumptions
^^^^^^^^^^^

The proof starts with ``comp_rst`` asserted in the first cycle. After that the
reset is a free input, so a composite reset at any point of a stream is
covered. ``key`` and ``preempt_enable`` are free in every cycle. The
``spaced``, ``short`` and ``reach`` tasks assume what the peak test
guarantees:

    A candidate is never followed by another candidate in the next two cycles.

This is ``W + 1 >= 3`` for the smallest window ``W = 2``. It also holds across a
window change at a commit, because a sample that passes a test with ``W >= 2``
is larger than the two samples before it, while a candidate two or fewer
samples earlier was not smaller than it. The spacing history is not cleared by
a reset.

The ``classes_short`` and ``classes_reach`` tasks assume it as well, and
``classes`` takes the candidates of ``unconstrained``.

The ``unconstrained`` task lets candidates come in any cycle, except that a
candidate with ``preempt_enable`` set must come at least three samples after
the candidate before it. The restructured allocator needs this much. It
stores the key of a grant from the registered grant and registers the victim
a cycle later, so the victim and its key are current only three cycles after
a grant, and a candidate that may preempt any earlier would be compared with
a stale victim. With ``preempt_enable`` clear the candidates are free in
every cycle, so without preemption the allocator still makes the decisions
of the rule for any candidate stream.

Proof method
^^^^^^^^^^^^

Plain k-induction cannot prove this at any depth. An unreachable state in
which a restructured generator is marked taken while its counter is already
zero never frees that generator again, and with no candidates the outputs
still agree for any number of cycles before the first candidate shows the
difference. The harness therefore adds invariants (switch ``INVARIANTS``)
that tie the three states together. Each holds in every reachable state and
is itself checked as an assertion, so a wrong invariant makes the proof fail
and cannot make it pass. With ``busy`` the reference counter of a generator
and ``held_key`` the reference's stored key:

==========================================  ==============================================
State                                       Must equal
==========================================  ==============================================
``busy``                                    at most ``L - 1``
samples since the peak (model)              ``L`` when ``busy = 0``, else ``L - busy``
``free`` bit (restructured)                 ``busy = 0``
``expire`` bit (restructured)               ``busy = 1``
grant bit (reference)                       ``busy = L - 1``
``remaining`` (restructured)                ``busy - 1`` for ``2 <= busy <= L - 2``, else
                                            0, except in the cycle of the reference's
                                            grant
key of the peak (model)                     ``held_key``
``held_key`` (restructured)                 ``held_key``, except in the cycle of its
                                            grant, when ``key_granted`` holds it
``victim``, ``victim_key`` (restructured)   ``smallest``, ``smallest_key`` (the victim
                                            worked out from the stored keys), unless a
                                            grant came in the cycle before
==========================================  ==============================================

The exception for ``remaining`` is a preempted generator, which still counts
down its old pulse in the cycle of its grant. Two further invariants tie the
grants to the spacing history: a grant of the restructured allocator follows
a candidate in the cycle before, and a grant in the cycle before follows a
candidate two cycles before.

The invariants name internal signals of both designs (``free``, ``expire``,
``remaining``, ``held_key``, ``key_granted``, ``victim``, ``victim_key``,
``smallest`` and ``smallest_key`` of ``allocator``, ``busy`` and
``held_key`` of the reference). A renamed or restructured signal makes the
proof fail to elaborate or fail outright, never pass. With the invariants,
induction closes at depth 4 for the full ``L = 201``, three generators and
18-bit keys.

========================  =======  ======  ==========================================
Task                      Mode     Depth   Content
========================  =======  ======  ==========================================
``spaced``                prove    4       ``L = 201``, spacing assumed, invariants
``unconstrained``         prove    4       ``L = 201``, spacing assumed only for a
                                           candidate with preemption enabled,
                                           invariants
``short``                 bmc      40      ``L = 12``, keys below 4, spacing
                                           assumed, no invariants, outputs only
``reach``                 cover    40      ``L = 12``, keys below 4, spacing
                                           assumed, must reach a drop, a preemption
                                           and a preemption of a generator on its
                                           last busy sample
``classes``               prove    12      as ``unconstrained``, with the class
                                           decision at ``E`` of 12 bits and shares
                                           of 8 bits
``classes_short``         bmc      40      as ``short``, with the class decision at
                                           ``E`` of 10 bits and shares of 6 bits
``classes_reach``         cover    40      as ``classes_short``, must also reach the
                                           five class covers below
========================  =======  ======  ==========================================

The ``short`` task does not depend on the invariants. With ``L = 12`` a
fourth spaced candidate already finds every generator busy, and a bounded
run of 40 cycles reuses every generator several times. Four key values give
every order of three stored keys and a new one, ties included, and keep the
bounded runs fast. The ``reach`` task shows that these runs get as far as the
preemption logic. Its three cover statements must each be reached within 40
cycles, and the last of them is the case that the two gates on the expiry
flag are for (*CFR pass*, Allocator).

Before preemption was added, we also tried two other routes on the
allocator. IC3 (``abc pdr``) without invariants was still running after 30
minutes, and a bounded run to depth 210 at ``L = 201`` (enough to reuse a
generator once) did not finish within 10 minutes. Both were stopped.
k-induction to depth 30 without the invariants ends undecided, as argued
above. None of these is part of the checked-in proof.

Class decision
~~~~~~~~~~~~~~

The three ``classes`` tasks (switch ``CLASSES``) put ``class_decision``
behind the restructured allocator, driven by its grants, and give
``allocator_reference`` the credit rule of the specification in direct form.
The reference decides the class in the cycle of the grant, class 0 when
``2 c' >= 2**SHARE_BITS e`` with ``c' = c + s_0 e`` (the specification's rule
at the share width of the task), and a clear input empties the credit before
the candidate. ``E``, ``PASSn_SHARE1`` and the clear are free in
every cycle. ``class_decision`` takes ``E`` nine cycles before its grant and
the share six cycles before, so the harness hands both to the reference
through delay lines. Its pipeline has no reset, so the reset is held for the
first ten cycles, until that pipeline holds only inputs that the reference
sees as well.

Every cycle the decision flag and the class of ``class_decision`` must equal
the reference's of one cycle before. The square ``e``, the product ``s_0 e``
and the credit are compared every cycle too, so that each step of a bounded
run starts from equal credits, and the reference's credit must stay within
half of 1.0 times the largest ``e``. That bound keeps induction away from
credits that no run reaches and that would overflow ``class_decision``.
``classes_reach`` must reach, within 40 cycles, a class 1 decision, a class 0
decision with a nonzero credit, a clear in the cycle of a grant with a credit
to clear, a preempting grant of class 1, and a class 1 grant with ``e = 0``.

Fabric multiplier
~~~~~~~~~~~~~~~~~

``class_decision`` forms ``e = q * q`` (12 by 12 bits) and ``s_0 e`` (24 by
16 bits) with ``fabric_multiplier``, which adds gated rows in four registered
levels so that no MULT18X18D is used. In synthesis its first level adds each
pair of rows in one CCU2C chain whose LUTs also form the gates
(``CARRY_CELLS``), while simulation and the class tasks above use plain
adders. ``formal/fabric_multiplier.sby`` proves the two forms equal by
k-induction at depth 2 at both sizes (tasks ``product``, 24 by 16, and
``square``, 12 by 12). The first-level registers must agree one cycle after
the inputs, each later level one cycle after the level before, and the
products after four cycles. The carry cells are read with yosys's CCU2C model
(``ecp5/ccu2c_sim.vh`` of its share folder), and its LUT4 and LUT2 with our own
models in ``formal/ecp5_luts.sv``, because read_slang refuses the flip-flop
timing checks of yosys's ``common_sim.vh``.

Output stage mute
~~~~~~~~~~~~~~~~~

The output stage decides the mute of each sample one cycle ahead, from the
inputs of its loss stage, and holds it in the register (``mute_ahead``) that
drives the output registers' reset. ``formal/output_mute.sby`` (task
``mute``) proves by k-induction at depth 2 that it equals, on every cycle from
the initial state, the decision that release 1.0 made from the registered
loss flag, reset and pad word, with the loss flag, the composite reset, the
samples and their markers free in every cycle. The bounded task ``mute_bmc``
checks the same for 24 cycles with a pad of 2 and an upstream latency of 3,
short enough for the output to unmute within the run, so that a fault gives a
counterexample. Every simulation with ``FAWN_ASSERT`` checks the same
equality.

Running the proofs
~~~~~~~~~~~~~~~~~~

``python3 formal/run.py`` runs every task of every ``.sby`` file in
``formal/``, each in its own folder under ``build/formal/FILE/TASK/`` with
its own time limit of 300 s, three tasks side by side (``--jobs``).
``FAWN_FORMAL_BUILD`` names another folder in place of ``build/formal/``, and
``--task NAME`` runs only the named tasks, where a name that no file has is a
failure. The script prints one line per task and closes with ``N passed, N
failed``. A task passes only when SymbiYosys writes ``PASS``. A missing tool
(``sby``, ``yosys``, ``yosys-config``, ``yosys-smtbmc``, ``yices-smt2``), a
missing source, a time-out, or any other status (``FAIL``, ``UNKNOWN``,
``ERROR``) is a failure, and the exit code is then non-zero.

The table gives our run of ``python3 formal/run.py`` on the sources of
commit ``fff2ddd`` (yosys 0.69), three tasks at a time on the shared
15-core machine while place and route and the full testbench suite ran
beside it. All ten tasks passed. Each time is the wall-clock time of the
task while two others ran beside it.

======================================  ======  ====
Task                                    Result  Time
======================================  ======  ====
``allocator:spaced``                    PASS    2 s
``allocator:unconstrained``             PASS    2 s
``allocator:short``                     PASS    47 s
``allocator:reach``                     PASS    2 s
``allocator:classes``                   PASS    90 s
``allocator:classes_short``             PASS    75 s
``allocator:classes_reach``             PASS    24 s
``fabric_multiplier:product``           PASS    64 s
``fabric_multiplier:square``            PASS    4 s
``output_mute:mute``                    PASS    1 s
======================================  ======  ====

``--replace RTL=COPY`` proves a copy in place of one repository source, which
is how the faults below were planted without touching the design. A
replacement that no proof names is a failure.

Seen to fail
~~~~~~~~~~~~

Each fault was planted in a copy outside the repository (not committed), one changed
line each, and run with ``--replace``. The first three rows were run before
preemption was added, when the proof had three tasks (``spaced``,
``unconstrained`` with no assumption, and ``short`` with ``L = 7``). The last
three allocator rows were run on the allocator with preemption and its four
tasks. The class decision faults were run on the tasks ``classes`` and
``classes_short`` (``--task``), the multiplier fault on both multiplier
tasks, and the output stage faults on ``mute`` and ``mute_bmc``.

==================================  ===============================================  ==========================================
Copy of                             Changed line                                     Result
==================================  ===============================================  ==========================================
``allocator``                       ``COUNT_START = PULSE_LEN - 2`` (busy one        all three tasks fail, ``short`` with
                                    sample too long)                                 ``grant_dut != grant_ref`` at step 9
``allocator``                       ``pick = free & ~(free << 1)`` (wrong            ``spaced`` and ``unconstrained``
                                    priority pick)                                   undecided (induction step fails on the
                                                                                     grant comparison), ``short`` fails at step 9
``allocator_reference``             busy counter loaded with ``PULSE_LEN``           all three tasks fail, ``short`` with both
                                    instead of ``PULSE_LEN - 1``                     ``grant_dut != grant_ref`` and
                                                                                     ``grant_rule != grant_ref``
``allocator``                       expiry not gated by the grant of a preempted     ``spaced`` and ``unconstrained``
                                    generator                                        undecided, ``short`` fails
``allocator``                       ``key >= victim_key`` (a tie preempts)           ``spaced`` and ``unconstrained``
                                                                                     undecided, ``short`` fails
``allocator``                       the highest-numbered generator as the victim     ``spaced``, ``unconstrained`` and
                                    among equal keys                                 ``short`` fail
``class_decision``                  a tie (``trial`` zero) given to class 1, in the  ``classes_short`` fails at step 12 on the
                                    class and in the credit                          class, ``classes`` ends UNKNOWN
``class_decision``                  the clear of the credit left out                 ``classes_short`` fails at step 12 on the
                                                                                     credit, ``classes`` ends UNKNOWN
``fabric_multiplier``               one INIT bit of the carry cell (``INIT0``        ``product`` and ``square`` fail at step 1
                                    ``16'h6888`` for ``16'h7888``)
``output_stage``                    ``ignore_done`` for ``ignore_done_d`` in the     ``mute`` ends UNKNOWN (induction step
                                    decision ahead (one cycle late)                  fails), ``mute_bmc`` fails
``output_stage``                    the decision ahead without the loss term         ``mute`` ends UNKNOWN, ``mute_bmc`` fails
==================================  ===============================================  ==========================================

In every case ``formal/run.py`` reported the failing tasks and returned 1.
It also fails with ``FAIL tools`` when the tools are not on the path, and
with ``missing`` when an ``.sby`` file names a source that does not exist.

Limits
~~~~~~

The proof covers ``GENERATORS = 3``, the only count the design uses, and
``L = 201`` (``L = 12`` in the bounded and cover tasks). Keys take every
18-bit value in the three k-induction tasks and only the values 0 to 3 in the
bounded ones. The candidate input is the allocator's own input. That the
peak detector really keeps candidates three samples apart is left to the pass
testbench and the model. The proof needs it for every candidate that may
preempt, and without preemption it does not.

The class decision is proved at reduced widths only. The design runs ``E`` at
18 bits (``q`` of 12 bits), shares of 16 bits and a 42-bit credit, while
``classes`` runs ``E`` at 12 bits and shares of 8 bits, and ``classes_short``
and ``classes_reach`` ``q`` at 4 bits and shares of 6 bits. The base case of
``classes`` (depth 12) reaches only two cycles past the 10-cycle reset, so a
fault that needs a longer run shows there only as a failed induction step and
the task ends UNKNOWN, not FAIL. Both planted class faults ended so, and only
the bounded ``classes_short`` gave a counterexample. The proof does not cover
the ages and wiring inside ``cfr_pass`` (which ``E``, share and clear reach
``class_decision``, and how the class picks the weight, words and bank),
which are left to the pass testbench. The multiplier proof shows the two
forms equal at the full sizes, but not that either of them multiplies at
full width. Only simulation of the adder form covers that, on the values it
meets. The multiplier proof also relies on two LUT models of our own (LUT4
and LUT2 in ``formal/ecp5_luts.sv``), so the carry-cell form is proved only
as far as they and yosys's CCU2C model match the device.

The mute proof's base case covers the first two cycles only, so a fault that
shows later, as both planted output stage faults do, ends ``mute`` UNKNOWN
and not FAIL, which ``formal/run.py`` counts as a failure. ``mute_bmc`` runs
at a pad of 2 and an upstream latency of 3, not the design's 20 and 527, so
it shows a fault only where the short run reaches it.

Control unit testbench
----------------------

The control unit (``control_unit``) is tested on its own in
``tb/unit/control/``, through its QSPI pins only, against the register map of
the control port. The composite side of a commit is the design's own
``config_commit``, with a frame boundary every 16 composite cycles and the
commit marker leaving the output stage 2,000 cycles after the commit is
applied, so a commit stays busy for about 17 us. Everything else on the
composite and link side is a simple stimulus: fixed status values, single
pulses for CRC errors, losses and saturation, and capture points that carry a
sample count and their point number.

``python3 tb/unit/control/run.py`` builds the testbench with Verilator 5
(``--binary --timing``, four build jobs) in ``build/tb-control/``
(``--work`` or ``FAWN_TB_BUILD`` names another folder), runs it and prints one
line per test, the failed checks under a failed test, and
``N passed, N failed``. The exit code is non-zero when any test fails. A test
that the simulation never reports, a missing source, a missing Verilator, a
failed build or a time-out counts as failed. On the shared 15-core machine
under load the build took 5 minutes, and the simulation (2 ms of simulated
time) 1.5 s.

For the upgrade the composite side also carries the generator words that
``config_commit`` forms from FREQ and the offsets (``words_committed``), and
the table port carries the class. A monitor compares ``words_committed`` with
the words formed from ``cfg_committed`` on every composite cycle, so a word
loaded a cycle early or late is counted. The pulse counts of the composite
status are a fixed pattern with the top bit set, so a sign extension would
show, except in ``pulse_snapshot_consistent``, which replaces them (and
``PASS1_DROPS``) with values that move every composite cycle and are tied to
one base value.

QSPI host
~~~~~~~~~

The host model runs mode 0 as the register map describes it. For reads it
models the figures that the SCK limit assumes: the device's IO reaches the
host 12 ns after it changes (10 ns pad and 2 ns board), and the host samples
5 ns before its rising SCK edge. The control clock is 50 MHz and the link and
composite clocks 122.88 MHz, with no fixed phase between them. At 10 MHz the
host reads ID at seven SCK phases spread over a control clock period. At
20 MHz the same seven reads must all come back wrong, which shows that the
limit is real and not an artefact of an ideal host. In this model, without
metastability, the device needs at most 60 ns from the SCK edge to its new
nibble. A sweep over 20 phases passed every read at 12.5 MHz (80 ns) and
failed some at 13.2 MHz (76 ns) and nearly all from 13.9 MHz (72 ns) upwards.
The register map's 97 ns adds a control clock period for a synchronizer that
resolves late, and the margins of the pad, board and host.

Choices where the register map is silent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture buffer is read in time order. Index 0 of a tap is the oldest
sample kept and index 16383 the newest. With ``N`` samples kept after the
trigger, the trigger sample is at index ``16383 - N``. With the host trigger,
the first sample written after the arm is three samples older than the
trigger sample.

``CAPTURE_STATUS`` has no field table. The tests read the capture state from
``STATUS`` bits 4 and 5 instead.

Tests
~~~~~

======================================  ==============================================================
Test                                    Checks
======================================  ==============================================================
id_version                              ID and VERSION (0x00020300)
reset_values                            every RW register and the shadow at its reset value, the
                                        offsets, shares and class 1 weights included, committed
                                        words equal to FREQ_A and FREQ_B, both banks 0, the link
                                        setting ports, irq_n released
status_fields                           STATUS bits, LINK_PHASE, RESUME_SEQ, LAST_SEQ, MUTE_INDEX,
                                        COMMIT_INDEX, LOSS_COUNT, PASSn_DROPS, GAP_POWER and CCDF
                                        words as the composite side presents them
shadow_write_read                       FREQ, PASSn fields and widths by single and burst writes,
                                        read back and seen on ``cfg_shadow``
shadow_later_write_wins                 two writes to one shadow register
commit_handshake                        ``commit_req`` toggles, ACTIVE.BUSY and STATUS.3 while busy,
                                        committed copy equals the shadow, busy ends
commit_bank_swap                        COMMIT bit 1 swaps ACTIVE.0, bit 0 alone does not
commit_refused_busy                     COMMIT while busy: no toggle, ERROR.COMMIT_REFUSED, shadow
                                        kept and taken by the next commit
shadow_write_in_flight                  a shadow write after an accepted COMMIT does not reach
                                        that commit
table_write                             ``tab_we`` with address, 18-bit data and the bank not
                                        committed, before and after a swap
table_refused_busy                      TABLE write while busy: no ``tab_we``, ERROR.TABLE_REFUSED
table_read_zero                         TABLE reads as zero without an error
capture_host_trigger                    arm, STATUS.4, read while running gives 0x80000000 and
                                        ERROR.CAPTURE_READ, done, three taps on chosen points,
                                        consecutive newest samples, sign extension, trigger sample
capture_stop                            threshold that never fires, stop, done
capture_threshold_trigger               a single spike above CAPTURE_THRESHOLD at index 16283 with
                                        100 samples kept
capture_alarm_trigger                   a link loss as trigger, at index 16333 with 50 kept
bad_address                             unlisted reads and writes set ERROR.BAD_ADDRESS, reads
                                        return zero, RW1C clears
single_read_side_effects                a single read of the last register before a gap sets no
                                        error
comp_reset_refused                      composite registers read 0x80000000 with
                                        ERROR.DOMAIN_RESET and STATUS.9, single reads of control
                                        and link registers served without an error
commit_in_comp_reset                    COMMIT refused in composite reset with ERROR.DOMAIN_RESET,
                                        no request reaches the composite side
table_in_comp_reset                     TABLE writes refused in composite reset in the same way
first_access_after_comp_reset           read of COMMIT_INDEX starting in the first control cycle
                                        after the composite reset ends
comp_reset_during_commit                composite reset while a commit is busy: the commit is
                                        applied once, busy ends, the next commit is accepted
link_reset_refused                      CRC_ERRORS refused with STATUS.8, kept link settings served
first_access_after_link_reset           CRC_ERRORS in the first control cycle after the link reset,
                                        count kept over the reset
kept_over_ctrl_reset                    LINK_CTRL, LINK_CFG, FREQ_A, PASS2_THRESHOLD and their
                                        ports steady through a control reset, ALARM, ERROR and
                                        IRQ_ENABLE cleared, no commit
first_access_after_ctrl_reset           control reset in the middle of a write (word dropped), ID
                                        read from the first cycle after the reset
ctrl_reset_during_commit                control reset while a commit is busy: a new commit is still
                                        refused until busy ends, one commit applied
irq                                     ERROR and ALARM bits assert irq_n only when enabled, RW1C
                                        releases it, CRC_ERRORS counts
alarm_clear_with_loss                   a link loss one cycle before, in the cycle of and one cycle
                                        after the write that clears ALARM: cleared only when it came
                                        before the write
alarm_clear_with_crc                    the same with a CRC error
alarm_clear_with_saturation             the same with a saturation
irq_registered                          irq_n falls one cycle after its ALARM bit is set, holds when
                                        one edge swaps or adds enabled bits, and rises once when one
                                        edge clears them all
clock_loss                              link and composite clocks stopped: ``alarm_out``, STATUS.6
                                        and 7, sticky ALARM bits, ``alarm_out`` kept over a control
                                        reset, released when the clock returns
link_ctrl                               relink is one pulse and reads back as 0, LINK_CFG ports
ignored_command                         an unknown command never drives IO
cut_short_write                         CS_N rising after seven nibbles drops the word
monitor_ctrl                            MONITOR_CTRL clear bit is a one-cycle pulse and reads back
                                        as 0, MONITOR_CTRL and GAP_FREQ on their ports
clip_counts                             COMBINER_CLIPS and OUTPUT_CLIPS read without sign extension
                                        and follow a change, refused in composite reset
ctrl_reset_during_read                  control reset while the device drives IO: IO released,
                                        next read served
crc_errors_saturate                     CRC_ERRORS stops at 0xFFFF after 66,000 errors
sck_10mhz_phases                        ID read at 10 MHz at seven phases
sck_20mhz_fails                         ID read at 20 MHz is wrong at all seven phases
carrier_shadow_write_read               offsets, shares and class 1 weights by single and burst
                                        writes (a burst over the read-only pulse counts leaves them),
                                        read back, a share keeps its 17 bits, ``cfg_shadow`` changed
                                        in exactly those fields, no ERROR bit
words_committed                         plan 4c30 committed: the four generator words are FREQ plus
                                        offset modulo 2**32 (two of them wrap), an offset written
                                        after COMMIT waits for the next commit, the words change once
                                        per commit and match ``cfg_committed`` in every composite
                                        cycle
commit_class1_swap                      COMMIT 0x5 swaps ACTIVE.2 only, 0x3 ACTIVE.0 only, 0x7 both,
                                        0x1 neither, 0x4 starts no commit, a COMMIT 0x5 while busy is
                                        refused with ERROR.COMMIT_REFUSED and swaps nothing
release1_host_commit_7                  VERSION, then a host that knows only FREQ, PASSn and COMMIT
                                        writes COMMIT 0x7: both banks swap, no
                                        ERROR.COMMIT_REFUSED, every share stays zero and the class 1
                                        words equal FREQ_A and FREQ_B
table1_write                            TABLE1 strobes with class 1, address, 18-bit data and class
                                        1's bank not in use, TABLE0 with class 0 and its own bank, a
                                        burst of three, and a swap of one class moves only that
                                        class's write bank
table1_refused_busy                     TABLE1 write while busy: no strobe, ERROR.TABLE_REFUSED
table1_read_zero                        TABLE1 reads as zero without an error
carrier_bad_address                     the unlisted words around the new registers and the TABLE1
                                        window read zero with ERROR.BAD_ADDRESS, writes below and
                                        past TABLE1 reach no table
carrier_single_read                     single reads of the last word before a gap (OFFSET_B1,
                                        PASS3_PULSES1, TABLE1[100]) set no error
carrier_comp_reset_refused              every PASSn_PULSESt reads 0x80000000 with
                                        ERROR.DOMAIN_RESET in composite reset, a TABLE1 write and
                                        COMMIT 0x5 are refused with it, offsets, shares and weights
                                        (control domain) are served
carrier_first_access_after_comp_reset   PASS1_PULSES1 read and a TABLE1 write in the first control
                                        cycle after the composite reset
carrier_kept_over_ctrl_reset            offsets, shares, weights, ACTIVE.2 and the shadow steady
                                        through a control reset, and a later COMMIT 0x1 leaves
                                        class 1's bank alone
pulse_snapshot_consistent               with the counts moving every composite cycle, no snapshot
                                        word in the control domain is torn from the others over
                                        2,000 control cycles, the snapshot refreshes, and
                                        PASS1_PULSES0 advances between two reads
======================================  ==============================================================

Results
~~~~~~~

Our run of ``python3 tb/unit/control/run.py`` on the sources of commit
``b0f682f`` (Verilator 5.046) passed all 56 tests. The five misses that the
first version of this testbench listed were settled before release 1.0. The
QSPI slave still fetches a word ahead, but sets the error bits of a read only
when the host clocks that word out, unlisted addresses read as zero, and the
register map now places COMMIT and TABLE (and TABLE1) in the composite domain,
so the tests expect them refused during a composite reset.

Seen to fail
~~~~~~~~~~~~

Faults were planted in copies of ``ctrl_regs`` and ``config_commit`` under
``build/`` (not committed) and run with ``--replace RTL=COPY``, one changed
line each. The first three were run on the first version of the testbench, in
addition to its five misses of the time, and the last four on the upgrade's
testbench, where every other test passed.

=========================================================  ==============================================
Changed line                                               Tests that failed
=========================================================  ==============================================
commit accepted while busy (``if (busy)`` made false)      commit_refused_busy, ctrl_reset_during_commit
table write to the committed bank                          table_write
LINK_CFG cleared by the control reset                      kept_over_ctrl_reset
TABLE1 written to class 0's bank not in use                table1_write
``words_committed`` one cycle late (``config_commit``)     words_committed (the words differed from
                                                           ``cfg_committed`` in 3 composite cycles)
COMMIT bit 2 ignored for the class 1 shadow bank           commit_class1_swap, release1_host_commit_7,
                                                           table1_write
PASSn_PULSESt reads not refused during a composite reset   carrier_comp_reset_refused
=========================================================  ==============================================

Not covered
~~~~~~~~~~~

The testbench is two-state (Verilator), so it says nothing about unknown
values after reset. It does not cover the CCDF freeze and clear bits beyond
their read-back, the gap monitor, the LINK_CFG rule that release offsets below
8 are taken as 8 (the unit passes the written value on), or an SCK that
drifts against the control clock. The composite and link sides are stimulus,
not the real units, so the values they report are only checked for their
path through the snapshot, not for their meaning.

Sign-off simulation
-------------------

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
~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~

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
front's ``mark_out``). The link and composite reset requests are forced on the
Q output of their flops, because the escaped net names would run into a
following semicolon.

Without ``--case`` the script runs ``short_traffic``, the plain traffic case of
the CI suite that the checker cases also use. ``--case`` may be given more than
once, and the cases then run one after another on the same netlist build.
``make netlist-smoke`` runs ``reset_comp``, ``reset_link`` and ``reset_ctrl``
on the netlist of its build folder. The smoke test passes when the checker of
the top-level testbench passes on the netlist, which compares every DAC word
with the model exactly as it does for the RTL. The checker is then run once
more on a copy of the finished run with one DAC word flipped, and this second
entry passes only when the checker reports the word.

Four-state run
~~~~~~~~~~~~~~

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
~~~~~~~

The runs below are those of ``make release`` on release 1.0, commit
``23e3a06``, from a clean checkout (yosys 0.69, Verilator 5.046, Icarus Verilog
13.0). Run times are wall-clock times on a 15-core machine that was also
running the four place-and-route seeds.

========================================  ==========================================  ==========
Run                                       Result                                      Time
========================================  ==========================================  ==========
full suite, 78 unit and top-level cases   78 pass, every DAC word equal to the        894 s
                                          model
coverage, full suite                      96.8% (1782 of 1840 lines), passes          880 s
netlist smoke, ``reset_comp``             pass, 16,000 DAC words equal to the model,  435 s
                                          latency offset 588 cycles as in the RTL
                                          run
netlist smoke, planted DAC word           caught (1 of 16,000 words differ)           in the above
four-state run                            pass, no unknown output, 2,392 DAC words,   86 s
                                          two mute entries, ID read correctly
four-state, planted X and loud word       both caught                                 in the above
========================================  ==========================================  ==========

The netlist time is mostly the Verilator build of the netlist (363 s), since
the ``synth`` target is up to date by then. An earlier coverage run of the ci
suite alone (10 cases, before the cases of every unit were added) reached
88.1% and failed the threshold, as the script must.

In the full suite only ``clock_start.sv`` (89.1%) and ``placement_nco.sv``
(82.1%) stay below 90%: the start-up's retry branches after a failed check
and the NCO's saturation branch are never reached.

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

The three reset cases ran on the netlist of the working tree over commit
``27359d4`` with ``make netlist-smoke`` in a build folder of their own, on four
cores shared with other runs. The ``synth`` target ran inside the target with
the ABC script that runs ``&mfs -d`` ahead of ``&mfs``, and its log holds no
ABC assertion.

========================================  ==========================================  ==========
Run                                       Result                                      Time
========================================  ==========================================  ==========
synthesis and ``write_verilog``           38,905 flip-flops, 16,721 LUT4, 12,366      282 s
                                          CCU2C (yosys)
netlist build at ``-O0``                  every primitive matches its model           521 s
netlist smoke, ``reset_comp``             pass, 16,000 DAC words, offset 588 cycles   71 s
netlist smoke, ``reset_link``             pass, 16,000 DAC words, two link-ups        68 s
netlist smoke, ``reset_ctrl``             pass, 12,800 DAC words                      49 s
netlist smoke, planted DAC word           caught in the ``reset_comp`` run            in the above
whole target                              5 passed, 0 failed                          995 s
========================================  ==========================================  ==========

In the release 2.1 run on commit ``b8d625a`` the target passed again in 530 s
(cases 41, 41 and 36 s, run record *Release 2.1*), and in the release 2.2 run
on commit ``a7b71e7`` in 430 s (cases 38, 44 and 30 s), and in the release
2.2 run on commit ``489d24b`` in 426 s (cases 38, 39 and 26 s, run record
*Release 2.2*).

An earlier run of the same three cases used the netlist of the synthesis
script before that change, whose log holds ABC's assertion inside ``&mfs``
(``Assertion `Lit >= 0' failed``, return code 134), after which yosys read
back the mapping that ABC had written before that step (16,825 LUT4 and 12,556
CCU2C). It passed as well, 5 passed and 0 failed in 1,076 s with the synthesis
already done (build 689 s, cases 133, 157 and 82 s).

Not run: the full suite on the netlist, and a four-state run longer than 21 us
or with resets of single domains.

RTL against RTL
---------------

With two carriers configured, which is the reset default, the four-carrier
upgrade must give exactly the DAC words of release 1.0. ``make rtl-compare``
checks this against release 1.0's own RTL instead of the model, so an error
that the model and the upgrade share cannot hide. It runs
``tools/rtl_compare.py``, which extracts the tree of commit ``23e3a06`` with
``git archive`` into ``build/rtlcmp/trees/`` (once per commit), builds that
tree's top-level testbench with its own ``tb/top_case.py``, builds this tree's
testbench the same way, and runs both on ``long_traffic``, every run of
``phase_sweep``, ``dropout_relink``, ``second_dropout`` and ``reset_link``.
Other cases can be named with ``--case``, and ``--all`` takes every top-level
case of release 1.0.

Both trees write the stimulus of each run with their own ``tb/scenario.py``.
The script compares the two lists of plusargs, with every input file they name
(link frames, link modes, host schedule, reference stops) compared by SHA-256
and every other plusarg by value, and a difference fails the case before it is
simulated. Both simulations then read the files that release 1.0 wrote, and
each side writes its outputs into its own folder. Note that each side drives
and samples the pins with its own testbench models, so the script also prints
whether ``tb/top/`` differs between the trees.

Three outputs of every run are compared:

* every DAC word together with its time at the receiver, so a word that comes
  one cycle late is a mismatch,
* every register read in time, address and data, except VERSION, which reads
  ``0x00010000`` in release 1.0 and ``0x00020300`` in release 2.3 by design
  (its reads are printed with both values and not compared),
* the event log, which holds the anchors with ``RESUME_SEQ`` and the measured
  phase, the losses with ``LAST_SEQ`` and ``MUTE_INDEX``, the commits, the
  alarm and interrupt pins and the end of the run.

One difference is allowed. The phase meter of this tree starts its windows
when the composite domain leaves reset, and release 1.0's ran on through the
composite start-up, so the first link-up after the composite domain leaves
reset (at the start of a run, or after a composite reset) may anchor on
another frame, and its words then follow that anchor. Such an anchor line may
differ in time, frame and phase, provided that after a composite reset this
tree anchors at least one meter window (128 composite cycles) after the reset
ends. The words of that link-up, from the earlier of the two anchors to the
event that ends the link-up plus 6 us, are counted apart and not compared.
Every other event line must be identical, and so must every other word.

The script prints the words compared and ``identical`` or the first mismatch
with both words for every run. It exits with 1 on a mismatch, a missing or
unparsed output, a run that did not reach its end or exited with an error, a
difference in the number of assertion messages, and a testbench that fails to
build. At most four simulations run at once (``--jobs``), and the Verilator
builds are held to as many cores. ``--self`` compares release 1.0 with itself.

The table gives the run of ``make rtl-compare`` on the upgrade's working tree
once ``make lint`` passed on it (Verilator 5.046), four simulations at a time
on the shared 15-core machine. The whole target took 100 s, of which 49 s was
the Verilator build of the upgrade.

================  ====  ==================  ==============  =========  ===================
Case              Runs  DAC words per run   Register reads  Result     Simulation time,
                                            per run                    release 1.0 /
                                                                       upgrade
================  ====  ==================  ==============  =========  ===================
``long_traffic``  1     256,533             0               identical  32 s / 31 s
``phase_sweep``   16    21,333              2               identical  40 s / 45 s over
                                                                       the 16 runs
================  ====  ==================  ==============  =========  ===================

A run of ``--all`` on the same sources found all 47 cases of release 1.0
identical in 66 runs, with 57.5 million DAC words and 529,378 register reads
compared, and the VERSION read of ``register_config`` listed apart. It took 35
minutes, most of it in the capture cases with their full readback. An earlier
``--all`` run, on the upgrade's sources before ``make lint`` passed on them,
gave the same result.

The script was seen to fail on each of these faults, all on ``short_traffic``
and with release 1.0 on both sides except for the fault:

=======================  =============================================================
Fault                    Report
=======================  =============================================================
``--plant word``         one DAC word of the second side's output changed by one LSB gives
                         ``11733 compared, 1 differ, first at word 5866: release ff4b
                         24e8 at 51396686000 fs, current ff4a 24e8 at 51396686000 fs``
``--plant missing``      the second side's DAC output removed gives ``dac_raw.txt is
                         missing``
broken copy              a syntax error in ``dac_tx.sv`` of a copy given with
                         ``--current`` gives ``testbench build failed``, and the case
                         fails as not simulated
other seed               another seed in the copy's case file gives ``the two trees
                         write different stimulus``, naming ``frames.txt`` and
                         ``+seed``
unknown commit           ``commit ... is not in this clone``
=======================  =============================================================

``tests/tools/test_rtl_compare.py`` checks the comparison on written files
without simulating: a changed word, a short or empty output, an unparsed line,
a differing read and event, the VERSION rule, the stimulus rules, and the rule
on moved anchors (a moved first link-up and one after a composite reset pass,
an anchor moved after a link reset, one inside the first meter window and a
word changed outside the moved link-up fail).

Only release 1.0's own cases are compared, with the registers that they write,
since release 1.0 cannot run a four-carrier case. ``long_traffic`` reads no
register and ``phase_sweep`` reads two per run (``CRC_ERRORS`` and
``ACTIVE``), so the register comparison rests mostly on ``--all``. A result
holds for the sources it was run on and must be repeated after every RTL
change.
