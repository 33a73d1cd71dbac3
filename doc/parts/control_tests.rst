Control unit testbench
======================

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
(``--binary --timing``) in ``build/tb-control/``, runs it and prints one
line per test, the failed checks under a failed test, and
``N passed, N failed``. The exit code is non-zero when any test fails. A test
that the simulation never reports, a missing source, a missing Verilator, a
failed build or a time-out counts as failed. The build takes about 45 s and
the simulation (about 1 ms of simulated time) under a second.

QSPI host
---------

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
----------------------------------------

The capture buffer is read in time order. Index 0 of a tap is the oldest
sample kept and index 16383 the newest. With ``N`` samples kept after the
trigger, the trigger sample is at index ``16383 - N``. With the host trigger,
the trigger sample is the first sample written after the arm.

``CAPTURE_STATUS`` has no field table. The tests read the capture state from
``STATUS`` bits 4 and 5 instead.

Tests
-----

===============================  ==============================================================
Test                             Checks
===============================  ==============================================================
id_version                       ID and VERSION
reset_values                     every RW register and the shadow at its reset value, the
                                 link setting ports, irq_n released
status_fields                    STATUS bits, LINK_PHASE, RESUME_SEQ, LAST_SEQ, MUTE_INDEX,
                                 COMMIT_INDEX, LOSS_COUNT, PASSn_DROPS, GAP_POWER and CCDF
                                 words as the composite side presents them
shadow_write_read                FREQ, PASSn fields and widths by single and burst writes,
                                 read back and seen on ``cfg_shadow``
shadow_later_write_wins          two writes to one shadow register
commit_handshake                 ``commit_req`` toggles, ACTIVE.BUSY and STATUS.3 while busy,
                                 committed copy equals the shadow, busy ends
commit_bank_swap                 COMMIT bit 1 swaps ACTIVE.0, bit 0 alone does not
commit_refused_busy              COMMIT while busy: no toggle, ERROR.COMMIT_REFUSED, shadow
                                 kept and taken by the next commit
shadow_write_in_flight           a shadow write after an accepted COMMIT does not reach
                                 that commit
table_write                      ``tab_we`` with address, 18-bit data and the bank not
                                 committed, before and after a swap
table_refused_busy               TABLE write while busy: no ``tab_we``, ERROR.TABLE_REFUSED
table_read_zero                  TABLE reads as zero without an error
capture_host_trigger             arm, STATUS.4, read while running gives 0x80000000 and
                                 ERROR.CAPTURE_READ, done, three taps on chosen points,
                                 consecutive newest samples, sign extension, trigger sample
capture_stop                     threshold that never fires, stop, done
capture_threshold_trigger        a single spike above CAPTURE_THRESHOLD at index 16283 with
                                 100 samples kept
capture_alarm_trigger            a link loss as trigger, at index 16333 with 50 kept
bad_address                      unlisted reads and writes set ERROR.BAD_ADDRESS, reads
                                 return zero, RW1C clears
single_read_side_effects         a single read of the last register before a gap sets no
                                 error
comp_reset_refused               composite registers read 0x80000000 with
                                 ERROR.DOMAIN_RESET and STATUS.9, control and link
                                 registers served
commit_in_comp_reset             COMMIT (a control register) accepted in composite reset
table_in_comp_reset              TABLE (a control register) accepted in composite reset
first_access_after_comp_reset    read of COMMIT_INDEX starting in the first control cycle
                                 after the composite reset ends
comp_reset_during_commit         composite reset while a commit is busy: the commit is
                                 applied once, busy ends, the next commit is accepted
link_reset_refused               CRC_ERRORS refused with STATUS.8, kept link settings served
first_access_after_link_reset    CRC_ERRORS in the first control cycle after the link reset,
                                 count kept over the reset
kept_over_ctrl_reset             LINK_CTRL, LINK_CFG, FREQ_A, PASS2_THRESHOLD and their
                                 ports steady through a control reset, ALARM, ERROR and
                                 IRQ_ENABLE cleared, no commit
first_access_after_ctrl_reset    control reset in the middle of a write (word dropped), ID
                                 read from the first cycle after the reset
ctrl_reset_during_commit         control reset while a commit is busy: a new commit is still
                                 refused until busy ends, one commit applied
irq                              ERROR and ALARM bits assert irq_n only when enabled, RW1C
                                 releases it, CRC_ERRORS counts
clock_loss                       link and composite clocks stopped: ``alarm_out``, STATUS.6
                                 and 7, sticky ALARM bits, ``alarm_out`` kept over a control
                                 reset, released when the clock returns
link_ctrl                        relink is one pulse and reads back as 0, LINK_CFG ports
ignored_command                  an unknown command never drives IO
cut_short_write                  CS_N rising after seven nibbles drops the word
monitor_ctrl                     MONITOR_CTRL clear bit is a one-cycle pulse and reads back
                                 as 0, MONITOR_CTRL and GAP_FREQ on their ports
ctrl_reset_during_read           control reset while the device drives IO: IO released,
                                 next read served
crc_errors_saturate              CRC_ERRORS stops at 0xFFFF after 66,000 errors
sck_10mhz_phases                 ID read at 10 MHz at seven phases
sck_20mhz_fails                  ID read at 20 MHz is wrong at all seven phases
===============================  ==============================================================

Known misses
------------

Five tests fail on the current RTL. Each is a disagreement between the RTL and
the register map and stays in the suite until one of them changes.

==============================  ===================================================================
Test                            Disagreement
==============================  ===================================================================
bad_address                     An unlisted address reads 0x80000000. The register map says it
                                reads as zero.
single_read_side_effects        The QSPI slave fetches ahead: a read of one word also reads the
                                next two addresses on the register bus before CS_N rises. A read
                                of IRQ_ENABLE, ACTIVE or CAPTURE_THRESHOLD therefore sets
                                ERROR.BAD_ADDRESS, and a read next to a register of a domain in
                                reset sets ERROR.DOMAIN_RESET, for words the host never read.
comp_reset_refused              Same cause: in composite reset, single reads of FREQ_A and
                                CRC_ERRORS set ERROR.DOMAIN_RESET through the fetches of COMMIT
                                and LOSS_COUNT that follow them.
commit_in_comp_reset            COMMIT is refused with ERROR.DOMAIN_RESET while the composite
                                domain is in reset. The register map puts COMMIT in the control
                                domain, so the access should be served.
table_in_comp_reset             TABLE writes are refused in composite reset for the same reason,
                                although the map puts TABLE in the control domain.
==============================  ===================================================================

For the last two the register map may be the one to change. The commit and the
table port both end in the composite domain, and refusing them in composite
reset is a defensible rule, but the map must then list them as composite.

Seen to fail
------------

Three faults were planted in copies of ``ctrl_regs`` under ``build/`` (not
committed) and run with ``--replace rtl/ctrl/ctrl_regs.sv=COPY``, one changed
line each. Each made its tests fail in addition to the five known misses.

=====================================================  ==============================================
Changed line                                           Tests that failed
=====================================================  ==============================================
commit accepted while busy (``if (busy)`` made false)  commit_refused_busy, ctrl_reset_during_commit
table write to the committed bank                      table_write
LINK_CFG cleared by the control reset                  kept_over_ctrl_reset
=====================================================  ==============================================

Not covered
-----------

The testbench is two-state (Verilator), so it says nothing about unknown
values after reset. It does not cover the CCDF freeze and clear bits beyond
their read-back, the gap monitor, the LINK_CFG rule that release offsets below
8 are taken as 8 (the unit passes the written value on), or an SCK that
drifts against the control clock. The composite and link sides are stimulus,
not the real units, so the values they report are only checked for their
path through the snapshot, not for their meaning.
