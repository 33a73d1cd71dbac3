Design review
=============

The architecture was reviewed before design work began, by reviewers who
worked concrete cases through it and reported only faults they could show. A
second reading of the architecture added six cases, verifying the image found
nine more, and a planned change for the EVM target was reviewed before any RTL
was written. Each row names the test or run that covers it and its state. A
row stays open until that test exists and passes. The states are those of
release 1.0, commit ``23e3a06`` (run record *Release 1.0*), except in the
table of the four-carrier upgrade, whose states are those of the sources of
commit ``b0f682f``.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - At band centres of -30 and +30 MHz the composite is only 1.54 times
       oversampled, so peaks between samples return at the DAC (8.70 dB on a
       four-times interpolated copy against 7.08 dB on the samples).
     - high
     - PAPR is defined on the 122.88 Msps output, and the interpolated figure
       is reported beside it in every run as a listed limitation.
     - full-length model run at both band plans (*Model run: default
       configuration*): 6.97 dB on samples, 8.72 dB interpolated
     - done, regrowth listed
   * - 2
     - Two bands 60 MHz apart make the envelope peak every 2.05 samples, so a
       three-sample test gives two or three candidates for one peak.
     - high
     - A candidate must be the largest within W samples each side (W from 2
       to 8, earlier sample wins a tie), and the look-ahead is in the pass
       delay.
     - model tests ``test_beating_peak_gives_one_candidate`` and
       ``test_candidates_in_random_data``, full-length dropped-peak counts
     - done; a wide peak with W up to 4 is a listed miss
   * - 3
     - A link reset clears the write pointer from 45 to 0, changing five Gray
       bits at once, and a composite reset anchors on a stale frame.
     - high
     - Pointers are cleared only at configuration, and the reader flushes by
       taking the synchronized write pointer at each re-anchor.
     - top-level cases ``reset_link`` and ``reset_comp``
     - passes
   * - 4
     - Two relinks of one sender release different first frames, and a model
       that sees only the link stream cannot tell which.
     - high
     - The sequence number of the first released frame is latched and given
       to the model as the resume point.
     - top-level cases ``dropout_relink`` and ``dropout_phases``, model test
       ``test_latency``
     - passes
   * - 5
     - With equal clock frequencies, a pointer change inside the
       synchronizer's window is seen at cycle k or k + 1 at random.
     - high
     - The pointer is captured on the rising or falling composite edge, chosen
       from the measured phase, with one ambiguous phase stated.
     - top-level cases ``phase_sweep`` (16 phases) and ``phase_forced_edge``
     - passes; one ambiguous phase stated
   * - 6
     - The counted lead from peak to first correction sample exceeds the
       architecture's 45 cycles, and a reserve used only by the upgrade would
       move the latency.
     - medium
     - D - H_max is taken from the counted pipeline and the upgrade reserve is
       a fixed 20-cycle pad inside the shipping latency.
     - the specification's latency table (586.85 to 589.40 cycles),
       top-level cases ``pin_latency`` and ``phase_sweep`` (586.98 to
       588.31 cycles over 16 phases, every frame on the IDDRX2F word
       boundary)
     - passes
   * - 7
     - A composite reset returns the active bank and NCO words to zero, and a
       control reset relinks through the link enable.
     - medium
     - Committed configuration, bank, link enable, capture-edge select and
       monitor outputs are cleared only at configuration.
     - top-level cases ``commit_comp_reset`` and ``reset_ctrl``, control unit
       testbench ``first_access_after_*_reset`` and ``kept_over_ctrl_reset``
     - passes
   * - 8
     - One commit instant for all passes builds pass 3 pulses at a new centre
       for about 4.6 us while its input holds the old one.
     - medium
     - The commit travels with the data as a marker, and pulses latch the
       configuration of their peak sample.
     - top-level cases ``band_retune`` and ``register_retune_gap`` (gap
       power of the DAC words in each stretch of two retunes), model tests
       ``test_commit`` and ``test_retune``
     - passes
   * - 9
     - A one-LSB threshold check fails on correct RTL because of word-width
       rounding.
     - medium
     - The tolerance is derived from the word widths, and the check still
       fires on a generator one sample or one NCO step off.
     - model test ``test_isolated_peak``, RTL assertion in ``isolated_peaks``
       and the pass unit cases with ``GEN_SAMPLE_SKEW`` and ``GEN_PHASE_SKEW``
     - passes, seen to fail at each offset
   * - 10
     - Four extra composite bits buy nothing against a 70 dB gap floor and
       cost EBRs and adder width.
     - medium
     - The composite is 18 bits, and each pass delay is one EBR.
     - full-length model run: floor -81.2 dB, gap change +0.06 dB
     - done

Second reading of the architecture
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - The forwarded clock stops but the link PLL coasts, so frames of zeros
       keep arriving and the mute waits for loss of lock, beyond 1 us.
     - high
     - A divider clocked straight from the forwarded clock pin is watched from
       the composite domain. When it stops, the output mutes at once and the
       link restarts. The mute sample is latched for the model.
     - top-level case ``clock_stop``: zero at the DAC 0.31 us after the last
       forwarded clock edge, the frame under release sent whole
     - passes
   * - S2
     - A second loss before the first resume marker reaches the output lets
       that old marker lift the mute while the link is dead.
     - high
     - Every loss discards the resume markers in flight.
     - top-level case ``second_dropout``, model test ``test_mute``
     - passes
   * - S3
     - A PLL closed from its 245.76 MHz output may lock its 122.88 MHz output
       in either phase, so the divider check passes in both.
     - high
     - Both PLLs are closed from their 122.88 MHz output, and the testbench PLL
       model randomizes every divider outside the loop.
     - ``phase_sweep`` under the PLL model that randomizes every divider
       outside the loop
     - passes in simulation; the reference routes to the probe samplers are
       read from the routed SDF and bounded, on fixed sites, but the
       insertion delay of the sampling clocks is not modelled, so the margin
       on silicon is measured at bring-up (listed)
   * - S4
     - With L taken from the loaded table, a longer table committed mid-pulse
       books one generator for two overlapping pulses.
     - medium
     - L is fixed at 201 by H_max whatever table is loaded.
     - model test ``test_allocation``, top-level case ``table_change``
     - passes
   * - S5
     - A composite reset soon after a commit leaves passes on different
       configurations for good.
     - medium
     - A composite reset loads the committed configuration into every stage.
     - top-level case ``commit_comp_reset``
     - passes
   * - S6
     - The next table load can overwrite the bank pass 3 still reads.
     - medium
     - A commit stays busy until its marker has left the output and every old
       pulse has ended, and table writes and commits are refused meanwhile.
     - top-level case ``commit_busy``, control unit testbench
       ``commit_refused_busy`` and ``table_write``
     - passes

Found while verifying the image
-------------------------------

The top-level cases of every unit, the place-and-route runs and the model runs
over twenty seeds found the faults below in the image itself.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - V1
     - A link-up ended by a stopped forwarded clock cut the frame under
       release after its first slot, while LAST_SEQ named it released.
     - medium
     - The loss waits for the next frame boundary.
     - top-level cases ``capture_alarm`` and ``monitor_clock_stop``
     - passes
   * - V2
     - STATUS showed a stopped link as locked and a stopped composite side as
       anchored and unmuted.
     - medium
     - STATUS masks those bits with the synchronized domain resets.
     - top-level case ``clockloss_turn``
     - passes
   * - V3
     - An ALARM event in the cycle of a clearing write was lost, and irq_n was
       an unregistered decode that could pulse.
     - medium
     - The write keeps the cycle's events, and irq_n is a flop.
     - control unit testbench ``alarm_clear_with_*`` and ``irq_registered``
     - passes
   * - V4
     - A capture armed during a composite reset was lost and CAPTURE_STATUS
       stayed running.
     - low
     - The CAPTURE_CTRL write is refused with ERROR.DOMAIN_RESET.
     - top-level case ``capture_arm_in_reset``
     - passes
   * - V5
     - The gap at the DAC words misses 0.5 dB on seed 7 of 20 at -30/+30 MHz
       (+4.21 dB) and on seed 18 at -20/+20 MHz (+1.13 dB), from words
       saturated at peaks that every pass dropped.
     - high
     - Preemption in pass 3: a candidate that finds every generator busy
       takes the one holding the smallest peak if its own is larger, and the
       victim's pulse is cut (*Specification*, CFR pass).
     - model run over twenty seeds (run record *Model run: preemption in pass
       3 as the default*: -0.056 and -0.063 dB, no saturated word), unit
       cases ``pass_preempt*``, top-level cases ``preempt_pass3`` and
       ``preempt_off``, allocator proof
     - passes
   * - V6
     - The reader's loss flag reaches the reset pins of the DAC output
       registers across the die in one cycle and missed comp_clk by 284 ps
       on one seed of the fifth place and route.
     - medium
     - The output stage's loss stage registers the flag beside the mute
       logic, with the padded word and the reset a cycle later alike, which
       adds one cycle to the latency table.
     - ``make pnr`` on four seeds (run record *Release 1.0*: the flag into
       the loss stage and the loss stage into the DAC registers with room
       on every routed seed), ``pin_latency`` and ``phase_sweep`` against
       the new table
     - passes
   * - V7
     - On the committed seed of the release candidate, pass 3's peak test
       missed comp_clk by 244 ps from the multiplier that squares the
       threshold through the 36-bit compare of the power against it, and the
       corrected-signal monitor's input stage into the gap monitor by 127 ps.
     - medium
     - The square leaves its DSP block through a fabric register, with the
       threshold copy reloaded one age earlier, and each monitor takes its
       stream through a register of its own.
     - ``make pnr`` on four seeds (run record *Release 1.0*), every top-level
       case bit-exact
     - passes
   * - V8
     - The phase meter's 180 and 270 degree samplers were fixed in logic
       tiles with rising-edge flops. nextpnr reported one failed validity
       check as an error and carried on, the routed configuration set each
       tile's clock inversion twice, and ecppack packed it, so on the device
       both samplers would have taken the rising edge. Every earlier place
       and route run has it, and the crossing and timing checks, which read
       the netlist's edges, could not see it.
     - high
     - Each clock and edge of the fixed flops gets a tile of its own
       (*Floorplan*, Fixed sites). ``make pnr`` fails a seed with any
       ``ERROR`` line in nextpnr's log or a tile that sets one setting to two
       values (``tools/tile_config.py``, which fails on the routed
       configurations of the earlier runs).
     - ``make pnr`` on four seeds (run record *Release 1.0*: no ``ERROR``
       line and no tile set two ways on any seed)
     - passes
   * - V9
     - The output stage's rounding adder was shared by synthesis with the
       corrected-signal histogram's first stage, and one seed placed the
       shared carry chain between the two and missed comp_clk at 103.65 MHz.
     - medium
     - Each monitor takes its stream through a register of its own, and the
       output stage decides its clip from ``y`` itself, before the rounding
       adder.
     - ``make pnr`` on four seeds (run record *Release 1.0*), ``clips_*``
       and ``monitor_*`` cases bit-exact
     - passes
   * - V10
     - With the multipliers held to their rows, one seed of the upgrade put
       the link probe's toggle away from its sampler (1.445 ns against a
       1.2 ns bound) and another split the link clock monitor's divider,
       which runs on the forwarded clock pin, over two tiles and missed hold
       by 111 ps.
     - medium
     - The probes' toggles and the divider get fixed sites beside their pins,
       and each such flop's LUT is fixed in the same slice position.
     - ``make pnr`` on four seeds (run record *First place and route of the
       upgrade*, run D: 1,970 crossings within bounds and hold met on every
       seed)
     - passes
   * - V11
     - On the committed seed of the upgrade the output stage's loss flag
       reached the synchronous reset of the 32 DAC word registers through
       the mute LUT and missed comp_clk by 982 ps, while the other three
       seeds had room on the same path.
     - medium
     - The mute is decided one cycle ahead from the loss stage's inputs and
       held in a register of its own, so the reset comes straight from a
       flop.
     - ``formal/output_mute.sby`` and the ``FAWN_ASSERT`` assertion in every
       top-level case (the same mute on every cycle), ``make pnr`` on four
       seeds (run record *Release 2.0*)
     - passes
   * - V12
     - The class decision's fabric multipliers were placed across the die
       from the CORDIC that gives them ``E``, and the route took 6.59 ns of
       the cycle: 71 ps to spare on seed 2 of the fifth upgrade run, and the
       worst path of seed 1 of the second.
     - medium
     - ``E`` reaches the class decision through two registers of its own,
       and the decision and the share copy move two ages later, six cycles
       before the class is first used.
     - unit cases of the pass with the class pulse two cycles later, every
       top-level case bit-exact, ``make pnr`` on four seeds (run record
       *Release 2.0*)
     - passes
   * - V13
     - ABC aborted inside ``&mfs`` on release 2.0's sources, and Yosys went on
       with the mapping written before that step, with only a warning, so
       release 2.0's netlist lost ``&mfs`` (580 LUT4 after packing) and CI
       passed over it.
     - medium
     - ``make synth`` and the fallback's synthesis fail on any ABC call that
       stops, and abc9 runs a redundancy-removal pass of ``&mfs`` ahead of the
       full one, which completes.
     - ``tests/tools/test_synth_log_check.py`` (an excerpt of the aborted log
       fails), every ``make synth`` (run record *Synthesis: ABC aborts in
       &mfs*)
     - worked around
   * - V14
     - Router1 spent 2.7 hours of seed 4 of the release 2.0 run on GND arcs
       into the multipliers' reset pins, all from the GND cell that the placer
       had left in the top left corner.
     - low
     - The GND and VCC cells are held to a region between the multiplier rows
       (``constraints/constant_drivers.py``).
     - the same netlist and seed in 604 s, the four seeds of the release 2.1
       run in 518 to 607 s (run records *Router1's tail on seed 4* and
       *Release 2.1*)
     - passes on five seeds

Excess unit and long pass 1 pulse
---------------------------------

The run record *Model run: EVM with a shorter excess unit and longer pulses*
proposes a change that replaces the CORDIC by a reciprocal square root excess
unit, which has ``alpha`` ready 20 cycles earlier, and spends those cycles on a
418-tap pass 1 pulse (187 taps before the peak, 230 after, ``D = 231``, busy
418). Passes 2 and 3 get 201-tap least-squares pulses with ``D = 144``. The
record reaches 6.96 dB, 3.37 % and -0.096 dB at the reference plan over seeds
1 to 5, with 612.4 to 613.6 cycles of latency. The change was reviewed before
any RTL was written, by working cases through it and by model runs beyond
those of the record. Nothing of it is built, so every row is open.

The review runs used ``tools/model_run.py`` with the record's options
(``--excess rsqrt --span 187 230 100 100 100 100 --least-squares 0.2 1e6``,
the planned configuration below) and with no option (the present image).
Cases that the tool's options cannot express ran ``long_pulse.run_plain_span``
with ``excess_unit.excess`` on the same stimulus and metrics. These were a busy
length in pass 1 alone and a fourth generator in pass 1, for which
``cfr.allocate`` was called with four generators. The channel-edge figures
of E5 are Welch spectra (8192 points) of the pass 3 output and of its
difference from the pass 1 input. The excess cases ran ``excess_unit.excess`` and
``excess_unit.peak_errors`` on 1.37 million random peaks. No RTL, synthesis or
place and route was run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - E1
     - The gap at the DAC words rests on the few peaks that all three passes
       drop. Over seeds 1 to 20 at the reference plan, the planned
       configuration misses 0.5 dB on seed 11 (+4.64 dB, 5 saturated words)
       and seed 18 (+5.00 dB, 3 words), and at -20/+20 MHz on 11 of 20 seeds
       (worst +8.21 dB). Pass 1 drops 1,955 peaks per run against 443 today,
       and the saturated words over 20 seeds rise from 2 to 11 (reference
       plan) and from 3 to 34 (-20/+20 MHz). With the band level 0.5 dB
       higher and the thresholds scaled with it, 3 of 10 seeds miss. Every
       saturated word of seeds 11 and 18 sits at a peak of 65,957 to
       82,493 LSB that all three passes dropped. The 0.01 % PAPR stays at
       6.96 dB on every seed because a few hundred samples per run set it, so
       the drops show only at the DAC. The worst EVM over the 20 seeds is
       3.45 % (seed 10). The same runs show the present image missing the
       DAC-word gap on seed 7 (+4.21 dB, 2 words, both at peaks that every
       pass dropped).
     - high
     - Not built until the DAC-word gap holds over seeds 1 to 20 at both
       plans and at levels 0.5 dB either side, with saturated words reported.
       A fourth generator in pass 1 is not enough on its own (780 drops per
       run, still 3 of 20 seeds over 0.5 dB at the reference plan), so an
       allocator that gives a busy generator to a larger peak, or a shorter
       post-peak half, must be modelled first.
     - full-length model run over seeds 1 to 20 at both plans and at
       -10.5 and -11.5 dBFS with scaled thresholds
     - open
   * - E2
     - The latency has 0.8 cycle (6.5 ns) of margin at R = 8, and the margin
       is taken from today's measured range (585.4 to 586.6 cycles). The
       release offset in ``LINK_CFG`` accepts 8 to 15, so R = 15 gives 620.6
       cycles (5.050 us). The rows of the specification's latency table, each
       at its worst and with every bit position of the frame in the IDDRX2F
       group, add to 589.40 cycles, which with the planned passes is
       616.40. Up to six extra stages in the excess unit fit in each pass's
       6-cycle spare with ``D`` unchanged, but a register added anywhere
       outside the passes now breaks the limit, and the output stage's loss
       stage of release 1.0 is such a register.
     - high
     - R is held at 8 in this image (or the pass 1 pre-peak half shortened by
       the largest offset allowed), and the latency table made to add up to
       a figure measured over every phase and bit position. ``D`` stays a
       synthesis constant per pass, so the latency is the same after every
       reset, relink and commit.
     - ``pin_latency`` at R = 8 and at the largest accepted R,
       ``phase_sweep`` and ``phase_forced_edge`` at all four bit positions,
       against 614.4 cycles
     - open
   * - E3
     - At -20/+20 MHz the long pulse lifts the DAC-word gap to +4.38 dB, and
       the host's only remedy is to load another pulse. With ``D`` fixed for
       a 187-tap pre-peak half, we loaded the default pulse into pass 1 and
       ran seeds 1 to 5. With the busy length left at 418, 3 seeds miss
       0.5 dB at -20/+20 MHz and 2 at the reference plan. With the generator
       still starting 187 samples ahead of the peak (busy 288), seeds 4 and 5
       miss (+2.86 and +0.77 dB). Even with start and busy following the
       table (201), the 201-tap least-squares pulse in passes 2 and 3 misses
       on seeds 3 and 5 (+5.43 and +0.80 dB), where today's image meets all
       five. A ``D`` chosen per plan would move the latency by 87 cycles on a
       retune.
     - high
     - The pass 1 busy length and generator start offset become per-pass
       configuration, latched at the grant with the table bank, so each
       pulse keeps its own. The allocator proof is redone with the length as
       an input. Every pass must accept the default pulse again, and the
       specification's rule that ``L`` does not depend on the table is
       restated.
     - model test of a busy length committed in mid-pulse, allocator proof
       with a variable length, top-level ``table_change`` with a busy change,
       model runs at -20/+20 MHz with the default pulses
     - open
   * - E4
     - A 418-entry table at ``TABLE`` (0x100) runs to 0x2A1 and covers
       ``CAPTURE_CTRL``, ``CAPTURE_STATUS`` and ``CAPTURE_THRESHOLD``.
       Writes go to all nine generators, so passes cannot hold different
       tables. With per-pass tables and one swap bit, a host that rewrites
       only pass 1 and swaps puts passes 2 and 3 on whatever their shadow
       bank held, the reset-default pulse after configuration. A host that
       writes the 101 folded entries of today puts the centre tap at entry 0,
       187 samples ahead of the peak in pass 1, and entries 101 to 417 keep
       old values.
     - medium
     - A table window per pass outside the register map's other addresses,
       a whole-table format with the centre entry per pass stated, a new
       ``VERSION``, a reset-default file per pass, and a stated outcome for a
       swap after a partial load. Two banks of 418 entries fit one EBR (0 to
       417 and 512 to 929).
     - control unit testbench on the new addresses, top-level case that loads
       different tables per pass, a case that rewrites pass 1 only and swaps
     - open
   * - E5
     - The EVM gain comes from correction moved into the channel edge. On
       seed 1 at the reference plan the correction density from 9.5 to
       10 MHz is 32.5 dB below the in-band density against 61.6 dB today, and
       the correction power from 9 to 10 MHz is half of that within 9 MHz
       against 0.2 % today. In both bands the correction within 9 MHz falls
       from 3.81 % to 3.36 % of the signal, but within 10 MHz it rises from
       3.81 % to 4.10 %, so the channel carries more error than today. No
       requirement covers 9 to 10 MHz, since the EVM counts subcarriers
       within 9 MHz and the gap starts at the inner channel edge.
     - high
     - The product owner decides whether error in the channel edge counts
       against the EVM target before the change is built. Every model run
       reports the correction within 10 MHz and the output density from 9 to
       10 MHz beside the EVM.
     - full-length model run with the channel-edge figures at both plans
     - open
   * - E6
     - Per pass the unit adds five multipliers and drops two, so the image
       needs 133 of 156 with two rows (Y 34 and 58) already full. That leaves
       23, where the architecture expected at least 38 free for the field
       upgrade (32 today). The EBRs go to 137. The leading pair count of a
       36-bit power and the normalizing shift by 0 to 34 bits are one cycle
       each, as are a subtract followed by a clamp in ``S`` and ``y1``, the
       pattern that limited the pass out of context. comp_clk misses by
       49 ps on the committed seed today. ``registered_multiplier`` ties both
       inputs to one signedness, but ``I * S`` needs a signed 18-bit input
       times an unsigned ``S`` up to 262,143, and ``M``, ``y0``, ``y0**2``,
       ``Ts`` and ``y1`` are unsigned 18-bit values.
     - medium
     - The unit is closed out of context at 163 MHz on four seeds before the
       top level, extra stages are taken from the 6-cycle spare, and the
       multiplier wrapper gets a signedness per input.
     - pass out of context with the unit on four seeds, full place and route
       with multiplier-row use reported
     - open
   * - E7
     - The 12 LSB isolated-peak tolerance is derived from CORDIC terms that
       the unit removes. The unit itself stays well inside it: from -2.07 to
       +1.67 LSB for an excess of up to 4 LSB, from -1.41 to +3.06 LSB for
       70,000 to 79,500, and at most +4.05 LSB for any excess up to 181,300.
       Without the clamp the check's limit of 79,500 LSB leaves the largest
       peaks unchecked, the centre gain term grows to 2.8 LSB, and an
       ``alpha`` above 131,071 (a threshold below 54,292 and a peak near full
       scale) saturates the generator's band sum away from the centre, which
       the centre check cannot see. A one-sample or one-step fault still
       fires from 16 and 30 LSB with the 418-tap pulse.
     - low
     - A new bound for the unit in the model document, the check applied to
       every excess, and a model test with ``alpha`` above 131,071.
     - tolerance script with the unit, ``test_isolated_peak`` and the RTL
       assertion seen to fail once with each offset on the 418-tap pulse
     - open
   * - E8
     - The record asks for a commit hold longer than 230 cycles. The last
       table read of an old pass 1 pulse comes at age 438 of its peak, at
       least 104 cycles before the commit marker leaves the output stage.
       Only pass 3 reads after that, for about 54 cycles, as today, so the
       present hold of 131 cycles still covers the change.
     - low
     - The specification derives the hold from the last table read of each
       pass and keeps 128 cycles.
     - top-level ``commit_busy`` with the long pulse and a table write in the
       first cycle after busy drops
     - open

The latency of the planned change at R = 8 and the worst phase is below. The
rows outside the passes are those of the specification, taken at their worst,
so the total is 2.80 cycles above the record's figure for the reason given
in E2.

==============================================================  ===============
Stage                                                           Composite cycles
==============================================================  ===============
Frame on the lanes, IDDRX2F, alignment, deframer, CRC, store    26.15
Crossing to the first visible cycle (quarter 3, falling edge)   3.25
Release offset R = 8 and the taking edge                        9
Composite front                                                 35
Pass 1, ``D = 187 + 38 + 6``                                    231
Passes 2 and 3, ``D = 100 + 38 + 6`` each                       288
Output stage with the pad of 20                                 23
DAC register, ODDRX2F and output buffer                         about 1
Total                                                           616.40
Limit (5 us)                                                    614.4
==============================================================  ===============

The gap figures of E1 come from these runs of ``tools/model_run.py``. Each
cell gives the seeds whose gap change at the DAC words is above 0.5 dB and
the saturated DAC words summed over all seeds of the row.

==================================  =====  ===========================  ==========================
Plan, band level                    Seeds  Present image                Planned configuration
==================================  =====  ===========================  ==========================
-30/+30 MHz, -11.0 dBFS             1-20   seed 7 (+4.21 dB), 2 words   seeds 11 and 18, 11 words
-20/+20 MHz, -11.0 dBFS             1-20   seed 18 (+1.13 dB), 3 words  11 seeds, 34 words
-30/+30 MHz, -10.5 dBFS, T +0.5 dB  1-10   seed 7 (+6.57 dB), 2 words   seeds 3, 4 and 9, 10 words
-30/+30 MHz, -11.5 dBFS, T -0.5 dB  1-10   seed 7 (+1.53 dB), 2 words   none, 0 words
==================================  =====  ===========================  ==========================

Field upgrade: four carriers
----------------------------

The architecture's four-carrier plan came with two findings, U1 and U2, which
were fixed in the plan before the specification was written. The
specification (*Specification*, Field upgrade: four carriers, and
*Interface*, Four carriers) was then read by a reviewer who had not written
it, with only the requirements beside it. The reviewer worked credits, banks,
rates, latency, the register map and the reference plans through by hand and
with a floating-point model of the credit rule on release 1.0's pass
candidates, ran no RTL or place and route, and found U3 to U9. Every fix
below is in the specification before any RTL of the upgrade was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - U1
     - The credits charge each class the measure ``e``, but a pulse's
       correction energy is ``e`` times ``K_t (w_t**2 + (1 - w_t)**2)``. At
       -20/+20 MHz with every carrier at 3.5 % and ``s_0 = 2/3``, the 5 MHz
       table's doubled energy puts the 5 MHz carriers near 4.3 % where 3.5 %
       was planned, and a class with one band empty costs twice per unit of
       ``e``.
     - high
     - The host formula divides each class's target energy by ``k_t``.
     - model test ``test_each_carrier_takes_its_share_of_the_correction``
       (each carrier's share of the correction energy within 10 % of
       ``G_c / sum(G)`` at plans 4c30 and 4c20, an asymmetric plan and a plan
       with one band empty), which the share without ``k_t`` fails
       (``test_share_without_the_class_cost_misses_the_tolerance``), and the
       run record *Model run: EVM at the four-carrier plans* (every carrier
       within 2.0 % of its share at 4c30 and 5.3 % at 4c20 over 20 seeds)
     - passes; every carrier's EVM was still over its allowance at both
       plans (listed in that record). Release 2.1 replaces this formula by the
       minimax of R1 to R3, and the test now compares each carrier's
       correction energy with the formula's prediction
   * - U2
     - One bank bit swapped both classes' tables. Loading both tables into
       bank 1 and swapping, then reloading table 0 alone into bank 0 and
       swapping, puts class 1 on bank 0's default 20 MHz pulse.
     - high
     - A bank, a ``COMMIT`` swap bit and an ``ACTIVE`` bit per class, with
       release 1.0's bits kept for class 0.
     - top-level case ``fourc_reload_class0`` (class 1 on bank 0 would
       change 5,796 DAC words), model test
       ``test_class_1_keeps_its_own_bank_when_class_0_is_reloaded_alone``
     - passes
   * - U3
     - The rule was written twice and the two forms disagree. The prose
       compared the two credits, the formula compared ``c'`` with zero. With
       ``s_1 = 32768`` and ``e = 5`` the formula gave classes 0, 0, 1, 0, 1
       where the prose gives 0, 1, 0, 1, and in pass 2 of seed 1 at
       ``s_1 = 0.2`` class 1 got 0.143 of ``e``.
     - high
     - One rule: class 0 when ``2 c' >= 65536 e``. The consequences listed
       with it were worked again, and ``c`` is cleared once before the first
       grant at or after the commit sample.
     - model tests ``test_rule_matches_the_reference_on_random_grants``
       (against the sequential reference), the stated sequences
       (``test_half_share_with_equal_energy_alternates_class_0_first``,
       ``test_full_share_gives_the_stated_sequence``) and
       ``test_commit_clears_the_credit``, allocator proof tasks ``classes``
       and ``classes_short``
     - passes; the proof runs at reduced widths (listed in *Verification*,
       Formal verification)
   * - U4
     - The RTL cleared ``c`` at every composite reset, the model only at the
       anchor of a link-up that a reset ended. A reset during a link loss
       ends no link-up, so after ``s_1 = 13107`` and a grant with ``e =
       1000`` the first grant after the relink was class 0 in the RTL and
       class 1 in the model.
     - medium
     - ``c`` is also cleared at the anchor of every link-up, by the resume
       marker, so the model needs only the epochs and the link-ups.
     - model test ``test_every_anchor_clears_the_credit`` (after a composite
       reset and after a link loss), top-level cases ``fourc_loss_reset`` and
       ``fourc_reset_comp``
     - passes
   * - U5
     - The host formula had no value for a class without carriers or
       allowance (two-carrier operation included): ``w_1 = 0/0`` and ``s_1``
       undefined.
     - medium
     - ``s_t = 0`` when ``G_t = 0``, and its weight is written as 32768.
     - model tests ``test_class_one_without_target_takes_no_share`` (no
       allowance, no power, no carriers),
       ``test_class_zero_without_target_takes_every_pulse_to_class_one`` and
       ``test_release_plans_give_the_reset_defaults``
     - passes
   * - U6
     - At plan 4c30 the 5 MHz carriers end 0.25 MHz from the gap. A 5 MHz
       Kaiser table with a 2.0 MHz cutoff puts 7.7e-4 of its energy beyond
       2.5 MHz, which at 8 % EVM would lift the gap by about 20 dB.
     - medium
     - Table 1 is designed against the gap at that plan, with its energy
       beyond the channel edge derived and given in the run record *Model
       run: EVM at the four-carrier plans*, and the worked examples use its
       actual energy.
     - run record *Model run: EVM at the four-carrier plans* (attempt 1,
       tables designed against the gap budget, 5 MHz table -70.2 dB in the
       gap, gap change at 4c30 at most +0.190 dB at pass 3 and +0.091 dB at
       the DAC words over 20 seeds), model tests
       ``test_carrier_table_keeps_its_spill_within_the_limits`` and
       ``test_gap_budget_of_the_tables``
     - passes in the model at 4c30
   * - U7
     - The share's tolerance was not stated, and in pass 3 the few grants
       per run let the charged share stray far from ``s_1`` (0.10 against
       0.367 in one run).
     - low
     - ``|S_t - s_t S| <= e_max / 2`` is stated, and the correction-energy
       test weighs all passes by energy.
     - model test ``test_each_carrier_takes_its_share_of_the_correction``
       (correction energy at the pass 3 output, all passes together,
       tolerance 10 %), ``test_credit_stays_inside_41_bits_on_a_long_random_run``
       (credit within half of ``65536 e_max``)
     - passes
   * - U8
     - A release 1.0 host that writes ``COMMIT = 0x7`` now swaps class 1's
       bank and reads ``ACTIVE`` bit 2 set. The age at which a grant is
       counted in ``PASSn_PULSESt`` was not given, so counts across a reset
       could not be predicted.
     - low
     - Both are stated: the swap has no effect on the DAC words while
       ``PASSn_SHARE1`` is zero, and a grant is counted when its class is
       decided.
     - top-level case ``fourc_commit7`` (ACTIVE 0x7 then 0x5, the words equal
       with class 1 on either bank, ``PASSn_PULSES1`` zero), control unit test
       ``release1_host_commit_7``, counts across a reset in
       ``fourc_reset_comp``
     - passes
   * - U9
     - The reference plans gave no frequency words (2.5, 5 and 20 MHz are
       not exact), no rule for building a carrier off the band's grid, and
       no gap edges. Three sentences still said the upgrade spends the
       20-cycle pad or adds 9 EBRs.
     - low
     - The words, the carrier construction and the gap are given, and the
       sentences are corrected.
     - model tests ``test_plan_words`` and
       ``test_frequency_words_are_those_of_the_design_scripts``, and for the
       carrier construction and the gap
       ``test_carrier_subcarriers_carry_its_symbols`` and
       ``test_gap_of_a_four_carrier_plan_lies_between_the_inner_band_edges``
     - passes

Release 2.1: class tables chosen per plan
-----------------------------------------

Release 2.0 missed every carrier's EVM at both four-carrier plans because a
class was a carrier pair and every peak was cancelled by a pulse as narrow as
one carrier. The plan for release 2.1 keeps the RTL and lets the host choose a
pulse shape and a centre for each class per plan, with a minimax host formula.
A reviewer who had no part in it, given the requirements and the plan, worked
both plans through the new formula and found R1 to R5. R1 to R3 and R5 changed
the plan, and R4 was already covered by the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - With release 2.0's tables, moving ``s_1`` trades one carrier against
       the other. At plan 4c30, calibrated on release 2.0's 1.23 times at
       ``s_1 = 0.31``, A0's load is about ``1.21 - 1.13 s_1`` and A1's about
       ``0.20 + 4.68 s_1``. They cross at ``s_1 = 0.17`` with both near 1.01
       times the allowance (3.52 % and 8.04 %), so no share meets both.
     - high
     - Class 0's table is designed per plan for the minimax, over the band's
       occupied span and within release 2.0's gap and outside budgets,
       raised where it mirrors the carrier with the larger allowance. A table
       that followed each allowance exactly would be complex and need 18
       more multipliers, outside the upgrade's budget, so it is not taken.
     - run record *Model run: class tables chosen per plan* (20 seeds: 4c30
       at 3.376 % and 7.820 %, 4c20 at 3.053 %), model tests
       ``test_minimax_plans_match_a_search_of_the_grid`` and
       ``test_minimax_share_is_the_best_of_a_dense_scan`` in
       ``tests/model/test_minimax.py``
     - met in the model at both plans
   * - R2
     - The minimax has no unique answer with one band empty (every load is
       zero at ``w = 0`` for any ``s_1``), divides by zero for a carrier of
       zero allowance, and is not found by end points and crossings when the
       bands differ.
     - medium
     - An empty band's weight gives it no correction, a zero-power carrier is
       absent, a zero allowance is refused, ties go to the smallest ``s_1``
       and then to the weights nearest 0.5, and unlike bands are searched on
       the grid ``i / 256`` (*Interface*, Host formula).
     - model tests in ``tests/model/test_minimax.py``:
       ``test_minimax_band_without_carriers_gets_no_correction``,
       ``test_minimax_band_of_carriers_without_power_gets_no_correction``,
       ``test_minimax_carrier_without_power_is_absent``,
       ``test_minimax_zero_allowance_with_power_is_rejected``,
       ``test_minimax_ties_go_to_the_smallest_share``,
       ``test_minimax_ties_go_to_the_weight_nearest_one_half`` and
       ``test_minimax_unlike_bands_match_a_search_of_the_grid``, and the
       worked examples with band B empty and with B1 at zero power
       (*Interface*, Worked examples)
     - the rules pass; the B1 example misses the correction-energy test
       (26 % and 39 % off on seeds 1 and 2 of its short run, tolerance 10 %)
       and, in a full-length run, PAPR and the DAC-word gap
   * - R3
     - The plans hold pass 3 at class 0, so one ``s_1`` written to passes 1
       and 2 realises ``s_1 (1 - f)`` overall, with ``f`` pass 3's fraction
       of the measure. At ``f = 0.2`` the realised share is 0.14 instead of
       0.17, A0's load rises to about 1.05 and the correction-energy test
       misses by 4 % and 16 %.
     - medium
     - The formula is solved per pass, ``s_1`` at most the class 1 passes'
       fraction ``S`` and each of those passes writing ``s_1 / S``, at most
       1.0, with the fractions from the model at the plan's thresholds.
     - model tests ``test_minimax_pass_shares_at_the_plans``,
       ``test_minimax_pass_shares_by_hand``, ``test_minimax_pass_share_is_capped``
       and ``test_correction_energy_follows_the_prediction`` in
       ``tests/model/test_minimax.py``, and the run record (each carrier's
       correction energy within 3.1 % of the prediction at the realised
       shares over 20 seeds, tolerance 10 %)
     - passes at both plans and with band B empty; fails for B1 at zero power
       (R2)
   * - R4
     - A commit from 4c30 to 4c20 in traffic followed by a composite reset
       while the commit marker is between pass 1 and pass 2 could leave
       passes 2 and 3 on the old plan.
     - medium
     - None needed. The specification already says that a composite reset
       loads the committed configuration into every stage, drops the marker
       and clears the credits.
     - top-level case ``fourc_commit_reset_r4`` (the reset at age 99 to 100
       of pass 1, checked from the commit probe and from the DAC words'
       latency, and an ACTIVE read in the first control cycle after it ends)
     - passes: every later DAC word from plan 4c20, and with passes 2 and 3
       left on 4c30 the model's words would differ in 3,973 places
   * - R5
     - At plan 4c20 the uncorrected gap floor is 1.7 dB below release 1.0's
       -20/+20 MHz plan (-81.0 against -79.3 dB), so the same pulse leakage
       counts about 1.5 times as much against the +0.5 dB target.
     - low
     - The 4c20 class 0 table is designed against that floor (gap share
       -77.9 dB of its energy against a limit of -77.7 dB).
     - run record *Model run: class tables chosen per plan* (20 seeds: at
       most +0.242 dB at the pass 3 output and +0.455 dB at the DAC words)
     - met, with 0.045 dB to spare at the DAC words on seed 15

Release 2.2: operating range
----------------------------

Every figure up to release 2.1 was taken at one point per plan. The plan for
release 2.2 makes the targets hold over an operating range of band levels,
carriers switched off, carrier ratios and empty bands, with thresholds derived
from the configured powers, a composite gain and the gap and outer region as
constraints of the host formula. A reviewer who had no part in it, given the
requirements and the plan, worked it at its limits and its mode changes and
found P1 to P3, each of which changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - P1
     - Plan 4c20 with both bands at -21 dBFS: the DAC's rounding noise is
       about 85 dB under the in-band density, 4 dB under the -81 dB
       uncorrected gap floor, and each busy pass rounds at a quarter of it, so
       three passes lift the pass 3 gap by 0.4 to 1.2 dB before any table
       leakage. No table fixes rounding, and the host's gap prediction did not
       see it.
     - high
     - Composite gain ``2**g`` (``COMPOSITE_GAIN``, 0 to 2, committed, reset
       0) in the combiner's saturation, undone in the output stage's rounding
       with no added cycle; the host takes the largest ``g`` that keeps the RMS
       at the reference's; the passes' rounding is a term of the host's gap
       prediction; the uncorrected reference stays the pass 1 input.
     - run record *Model run: operating range* (every corner at -21/-21 dBFS
       within +0.03 dB of its -11 dBFS counterpart at the pass 3 output, 20
       seeds), top-level cases ``gain_steps`` and ``range_low``, model tests
       in ``tests/model/test_operating_range.py``
     - met at the pass 3 output. At the DAC words the gain makes the corrected
       output's rounding noisier than the reference's, which the DC bin hides
       (listed in the known issues)
   * - P2
     - One band empty: the weight is forced to 1, the band table's gap share
       doubles and the floor halves, so the predicted rise doubles and the
       constrained minimax can have no feasible point. Release 2.1's 4c30
       point (``s_1 > 0``) was not checked against the new constraint.
     - high
     - An infeasible point takes the least predicted rise under the tie rules
       and is reported as outside the prediction; feasibility is checked at
       every corner; a band-alone table where needed; release 2.1's reference
       points checked against the constraint.
     - host prediction at all 56 corners (none outside, a band alone at
       +0.05 to +0.13 dB because a band alone needs far less correction per
       unit of power), both reference points inside (+0.118 and +0.176 dB,
       registers unchanged, no digest moved), band-alone corners at 20 seeds,
       top-level case ``range_band_alone`` (2,492,624 words), host tests of
       the infeasible rule and the constraint in
       ``tests/model/test_host_range.py``
     - met at 4c20, 30 and 20; at 4c30 a band alone misses EVM (8.10 to
       8.20 % against 8 %), and the band-alone table was not built
   * - P3
     - The level raised 10 dB at the baseband before the commit of the higher
       thresholds leaves them 3 dB under the RMS for tens of microseconds,
       with every generator busy and both bands' EVM at tens of percent; a
       carrier switched on before its commit gets the correction aimed at its
       empty slot.
     - medium
     - Host rule in the interface: commit first when power rises or a carrier
       comes on, change the baseband first when it falls or a carrier goes
       off.
     - run record *Model run: operating range* (wrong order: 8.50 to 8.89 dB
       and 30 to 33 % EVM over the interval, B1 at 27 to 29 %; on twenty
       seeds, three spacings and both directions the wrong order misses every
       carrier's EVM), top-level cases ``range_level_rise``,
       ``range_level_fall``, ``range_carrier_off_on``, ``range_inside`` and
       ``range_ratio_unequal`` with the step and the commit at different
       samples in both orders
     - met for EVM, gap and outer emission. In the rule's order the interval
       between the two events carries the higher power's thresholds and
       misses the PAPR (9.38 to 9.78 dB for a 10 dB step, 7.71 to 7.74 dB
       for B1), which no order avoids (listed in the known issues)
