Formal verification
===================

Allocator proof
---------------

The allocator that the pass uses in synthesis (``allocator``) is restructured
so that its decision loop closes at 122.88 MHz. It must still hand every
candidate to exactly the generator that the sequential rule of the
specification (CFR pass, Allocation) picks, and drop exactly the candidates
that the rule drops. We prove this with SymbiYosys on the harness
``formal/allocator_equiv.sv``, which runs three machines side by side from one
candidate input and one reset:

==========================  ================================================================
Machine                     Form
==========================  ================================================================
``allocator``               the restructured allocator, with its free mask a cycle ahead
``allocator_reference``     the rule as busy counters and a lowest-free pick, from the
                            design sources (simulation and formal only)
rule model in the harness   the rule written once more from the specification: a count of
                            samples since each generator took its last peak, and a generator
                            is free once that count reaches ``L``
==========================  ================================================================

Every cycle the grant vectors and the drop flags of all three must be equal.
The grant and drop of each machine are registered one cycle after the
candidate, so the comparison is cycle by cycle with no alignment. The rule
model is there because the reference and the restructured form were written
together, and a misreading of the rule shared by both would otherwise pass.
Reading the reference found nothing wrong, and the proof shows that both
agree with the model.

Assumptions
~~~~~~~~~~~

The proof starts with ``comp_rst`` asserted in the first cycle. After that the
reset is a free input, so a composite reset at any point of a stream is
covered. The candidate input is free except in the ``spaced`` task, which
assumes what the peak test guarantees:

    A candidate is never followed by another candidate in the next two cycles.

This is ``W + 1 >= 3`` for the smallest window ``W = 2``. It also holds across a
window change at a commit, because a sample that passes a test with ``W >= 2``
is larger than the two samples before it, while a candidate two or fewer
samples earlier was not smaller than it. The spacing history is not cleared by
a reset. The ``unconstrained`` task drops the assumption, and it also passes,
so the restructured allocator does not lean on the spacing at all.

Proof method
~~~~~~~~~~~~

Plain k-induction cannot prove this at any depth. An unreachable state in
which a restructured generator is marked taken while its counter is already
zero never frees that generator again, and with no candidates the outputs
still agree for any number of cycles before the first candidate shows the
difference. The harness therefore adds invariants (switch ``INVARIANTS``)
that tie the three states together. Each holds in every reachable state and
is itself checked as an assertion, so a wrong invariant makes the proof fail
and cannot make it pass. With ``busy`` the reference counter of a generator:

=================================  ==============================================
State                              Must equal
=================================  ==============================================
``busy``                           at most ``L - 1``
samples since the peak (model)     ``L`` when ``busy = 0``, else ``L - busy``
``free`` bit (restructured)        ``busy = 0``
``expire`` bit (restructured)      ``busy = 1``
grant bit (reference)              ``busy = L - 1``
``remaining`` (restructured)       ``busy - 1`` for ``2 <= busy <= L - 2``, else 0
=================================  ==============================================

The invariants name internal signals of both designs (``free``, ``expire``,
``remaining``, ``busy``). A renamed or restructured signal makes the proof
fail to elaborate or fail outright, never pass. With the invariants,
induction closes at depth 4 for the full ``L = 201`` and three generators.

========================  =======  ======  ==========================================
Task                      Mode     Depth   Content
========================  =======  ======  ==========================================
``spaced``                prove    4       ``L = 201``, spacing assumed, invariants
``unconstrained``         prove    4       ``L = 201``, any candidate stream,
                                           invariants
``short``                 bmc      40      ``L = 7``, spacing assumed, no invariants,
                                           outputs only
========================  =======  ======  ==========================================

The ``short`` task does not depend on the invariants. With ``L = 7`` a bounded
run of 40 cycles reuses every generator several times, so a fault in the
busy time or in the pick shows up as a difference at the outputs from reset.

We also tried two other routes. IC3 (``abc pdr``) without invariants was still
running after 30 minutes, and a bounded run to depth 210 at ``L = 201``
(enough to reuse a generator once) did not finish within 10 minutes. Both were
stopped. k-induction to depth 30 without the invariants ends undecided, as
argued above. None of these is part of the checked-in proof.

Running the proofs
------------------

``python3 formal/run.py`` runs every ``.sby`` file in ``formal/``, each task in
its own folder under ``build/formal/``. It prints one line per task and
closes with ``N passed, N failed``. A task passes only when SymbiYosys writes
``PASS``. A missing tool (``sby``, ``yosys``, ``yosys-smtbmc``,
``yices-smt2``), a missing source, a time-out (300 s per file), or any other
status (``FAIL``, ``UNKNOWN``, ``ERROR``) is a failure, and the exit code is
then non-zero. The three allocator tasks take about 7 s together.

``--replace RTL=COPY`` proves a copy in place of one repository source, which
is how the faults below were planted without touching the design.

Seen to fail
------------

Each fault was planted in a copy under ``build/`` (not committed), one changed
line each, and run with ``--replace``.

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
==================================  ===============================================  ==========================================

In every case ``formal/run.py`` printed ``0 passed, 3 failed`` and returned 1.
It also fails with ``FAIL tools`` when the tools are not on the path, and
with ``missing`` when an ``.sby`` file names a source that does not exist.

Limits
~~~~~~

The proof covers ``GENERATORS = 3``, the only count the design uses, and
``L = 201`` (``L = 7`` in the bounded task). The candidate input is the
allocator's own input. That the peak detector really keeps candidates three
samples apart is left to the pass testbench and the model, and the proof does
not need it anyway.
