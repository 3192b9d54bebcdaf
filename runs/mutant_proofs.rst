Sign-off's surviving mutants proved against the design
======================================================

Sign-off's mutation check leaves four survivors that the verification notes
hold equivalent at the ports under stated conditions (Mutants and coverage,
Release 2.1). We proved each against the design instead of adding a bench
check, because the interface specification allows what each mutant does, and
a check that failed on it would fail a correct design too.

``make mutant-proofs`` (``scripts/mutant_proof.mk``) copies ``rtl/``, applies
the mutant's patch from ``tests/cases/mutants`` and proves the copy against
the checkout. The patches reproduce sign-off's mutations: an inverted
condition in the logic of one register, or a register moved out of its
asynchronous reset into a plain clocked block, which is Yosys's ``$dff`` where
the design has an ``$adff``. Each scope is the mutated register's module and
the module that reads it, joined by a wrapper in ``tests/cases/mutants`` as
their parent joins them. Every other input of the wrapper is free, which
covers whatever the rest of the design drives. The wrapper also holds the
conditions, so that the claim is exactly "equal at every output and macro pin,
for every input sequence that meets them".

Every proof starts from a reset with registers free. The resets are held low
for one clock tick and are free inputs afterwards, so a reset asserted in
mid-run is covered. Registers without a reset start at any value. Each job has
a wall-clock budget of 600 s, and only an equivalent verdict passes.

Results
-------

Run at commit 450082f, 4 threads, 22.9 s for the whole target.

.. list-table::
   :header-rows: 1
   :widths: 22 22 34 12 10

   * - Mutant (sign-off's number)
     - Scope
     - Conditions
     - Result
     - Time
   * - ``start`` inverted in the logic of ``u_schedule.sweep_first_output``
       (top, 96)
     - ``top_schedule`` and ``top_reorder``
     - from a reset of both units (separate inputs)
     - proved
     - 5.3 s
   * - ``u_requant.capture_first`` never reset (top, 98)
     - ``top_requant`` and ``top_reorder``
     - from a reset. ``fft_valid`` and ``fft_first`` free, during reset too
     - proved
     - 0.9 s
   * - ``u_history.read_valid`` never reset (partition, 109)
     - ``part_history``, banks compared at their pins
     - from a reset. ``rd_valid`` low while ``rst_n`` is low. Clears act at
       the next clock edge
     - proved
     - 0.2 s
   * - ``u_ring.u_core_reset.stage2`` never reset (partition, 15)
     - ``part_ring``
     - from a reset of both, with both clocks ticking. No ``ring_update`` at
       the first ``ring_clk`` edge of a core reset. A core reset spans at least
       that edge. A clear that ends at a clock edge does not act on it
     - proved by the open tools' prover, undecided in the equivalence checker
     - 7.3 s

Lines from the run::

    equivalence: 876 of 876 points compared (257 outputs, 616 box pins), 0 differences, 5.3 s
    equivalence: 776 of 776 points compared (157 outputs, 616 box pins), 0 differences, 0.9 s
    equivalence: 1007 of 1007 points compared (66 outputs, 720 box pins), 0 differences, 0.2 s
    miter: DONE (PASS, rc=0)

Each equivalence job is preceded by a proof that the Yosys lowering of the
mutant's reference equals that reference (and for the history, the same for
the design's), so no result rests on Yosys.

Start inverted for ``sweep_first_output``
-----------------------------------------

The mutant loads ``blocks_ended == SUPPRESSED`` in every cycle except a
sweep's start, where it holds. The reorder unit reads the register only while
``sweep_start`` pushes a tag, one cycle after the start. It then holds the
block count of the cycle before the start, and the design that of the start
cycle. A block end, a BIST cycle or a reset in the cycle before would set
``block_phase`` to 0, so no start follows it, and the two counts are equal.
The scope gives the schedule and the reorder unit separate resets. In
``pfb_top`` they come from ``u_reset.core_rst_n`` and ``u_reset.output_rst_n``,
which this covers.

We first tried the whole top with the partitions as black boxes. The checker
ended undecided after about two minutes (no relation between the registers
found, 213 registers of the design left unknown), and again after about 85 s
with every unit but the reset block, the schedule and the reorder unit boxed.
The smaller scope decides in 5 s.

Bad input: ``start`` inverted in the logic of ``sweep_high`` instead, the same
operator on the same line of ``rtl/top_schedule.v``. Exit 1, not equivalent,
first difference at ``rd_base[18]``, in 0.7 s.

``capture_first`` without its reset
-----------------------------------

The reorder unit reads ``capture_first`` only with ``capture_valid``, which
keeps its reset. From the first edge after a reset both copy ``fft_first``,
and before it ``capture_valid`` is 0. The proof holds with the partition's
``fft_valid`` and ``fft_first`` free, so it does not rest on the partition
being reset at the same time.

Bad input: ``fft_first`` inverted in the logic of ``capture_first``. Exit 1,
not equivalent, first difference at ``word_write``, in 0.5 s.

The history's ``read_valid`` without its reset
----------------------------------------------

``rd_valid`` comes from the top's port register, which the same reset clears,
so the wrapper holds ``rd_valid`` low while ``rst_n`` is low. With clears
acting at once, as in silicon, the proof fails (``READ_VALID_CLEARS=once``,
exit 1 in 0.2 s, first difference at ``u_history.u_bank0.u_macro.B_REN``).
From the assertion of a reset to the next clock edge the design's
``read_valid`` is already 0, while the mutant's still holds its last value.
In the trace this is the power-up case, with ``rst_n`` low, no edge yet and
the mutant's register at 1. A reset asserted during a sweep does the same, and
each bank then reads one more row at that edge. ``issued_valid`` is in reset,
so no valid flag carries the data, and the specification says nothing of the
banks' read pins. That difference is allowed, so no check should catch it.

The nearest claim that holds, and the one that ``make mutant-proof-read-valid``
proves, takes every clear to act at its register's next clock edge. It shows
that the mutant and the design agree at every pin, the banks' included, in
every cycle except the part of a cycle between a reset's assertion and the
first edge after it.

Bad input: the wrapper with ``rd_valid`` free during reset. Exit 1, not
equivalent, first difference at ``B_REN``: ``rd_valid`` is high at an edge in
reset, the mutant's ``read_valid`` takes it, and the mutant reads while the
design does not.

We also tried to prove the mutant with clears acting at once, under a further
condition that no reset starts in a cycle after ``rd_valid`` was high (a
wrapper register that holds the reset off for one cycle). The checker ended
undecided after 98 s, and the same where registers without a reset were taken
to start alike on both sides or were chosen after the reset. With a hint that
the mutant's ``read_valid`` equals the
wrapper's copy of ``rd_valid``, the checker proved the step of the relation
but could not show that the relation holds after the reset, since neither
register has a reset. That proof is not part of the target.

The ring-side core reset synchronizer without the reset of ``stage2``
---------------------------------------------------------------------

The mutant's ``core_rst_ring_n`` falls at the first ``ring_clk`` edge of a
core reset instead of at its assertion, and rises on the same edge as the
design's. Until that edge the mutant's ring side of both handshakes runs on.
Two conditions make it equal at the ports, and the wrapper holds both:

- No ``ring_update`` at the partition's pin is taken at that edge. The
  interface specification (Resets) lets an update within one ``ring_clk``
  cycle of a reset's start be taken or refused. The wrapper drops it.
- A core reset lasts at least until that edge. The specification's minimum
  is 3 ``ring_clk`` periods. The wrapper holds a shorter pulse low until the
  edge.

The equivalence checker ended undecided after 82 s
(``RING_RESET_PROVER=checker``), with a clear that ends at a clock edge taken
not to act on it, as in the reset proof of 3.0. Without that assumption it
found a difference through a reset pulse that ends on a ``ring_clk`` edge, so
that the wrapper's own reset-length rule counts the edge as after the reset.
The open tools stand in for this proof, since the checker failed at it. Yosys
flattens both wrappers, and
``tests/cases/mutants/ring_node_miter.sv`` joins them. It holds both resets
low for six solver steps, in which each clock rises three times, and then
asserts ``ring_so`` and ``lane_mute`` equal. SymbiYosys proves the assertion
for runs of any length by property-directed reachability. Both clocks are
free inputs, so every order of their edges is covered. Its model takes a clear
that ends on a clock edge as not acting on that edge, the same assumption as
the checker's job above, which sign-off's recovery and removal checks
cover.

Bad inputs, each a copy of the wrapper under the build folder:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Wrapper
     - Result
   * - without the update rule
     - FAIL at step 21 (2.2 s). An update acts at the first ``ring_clk``
       edge of a core reset. The design refuses it and sets
       ``update_refused``, the mutant takes it and drops it, and a later
       update shifts the sticky bit out on ``ring_so``.
   * - without the reset-length rule
     - FAIL at step 34 (3.3 s). A core reset pulse with no ``ring_clk`` edge
       in it meets an update in flight. The design drops it, the mutant's
       ``ctl_req`` outlives the pulse, and the core loads ``lane_mute``.

Failing runs of the target
--------------------------

The bad inputs were made under the build folder and never committed, and were
passed to the targets by their variables. For the top's two proofs the lowering
job passed and the equivalence job failed. ``make mutant-proofs`` with one bad
patch (``CAPTURE_FIRST_PATCH``) ran the other three to the end and stopped
with ``mutant-proofs: not proved: mutant-proof-capture-first``.

.. code-block:: text

    make mutant-proof-sweep-output SWEEP_OUTPUT_PATCH=build/mutant_bad/sweep_high_start_inverted.patch
    make mutant-proof-capture-first CAPTURE_FIRST_PATCH=build/mutant_bad/capture_first_inverted.patch
    make mutant-proof-read-valid READ_VALID_CLEARS=once
    make mutant-proof-read-valid READ_VALID_SCOPE=build/mutant_bad/history_free_rd_valid.v
    make mutant-proof-ring-reset RING_RESET_SCOPE=build/mutant_bad/ring_node_any_update.v
    make mutant-proof-ring-reset RING_RESET_SCOPE=build/mutant_bad/ring_node_short_reset.v
    make mutant-proof-ring-reset RING_RESET_PROVER=checker

Unchecked
---------

- The history's ``read_valid`` with clears acting at once. The extra bank
  read in the first cycle of a reset is shown, not proved harmless. That its
  data never reaches a port flagged valid rests on ``issued_valid`` being in
  reset, which the proof with clears at the edge covers, and not on a proof
  at the partition's ports. ``fft_data`` while ``fft_valid`` is low is not
  compared anywhere.
- The ring node's proof is the open tools', not the equivalence checker's.
- The scopes stop at the readers of each register. That the wrappers join the
  two units as ``pfb_top`` or ``pfb_part`` does was checked by reading the
  instances, not by a tool.
- Glitches on clocks and resets and the crossings between ``clk`` and
  ``ring_clk`` are not judged, as in every equivalence job of the project
  with two clocks.
- The patches apply to the whole RTL. The stage2 patch changes ``reset_sync``,
  which the top's three synchronizers also use, so it stands for sign-off's
  mutant only with the partition's files, as the target reads them.
