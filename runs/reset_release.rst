Release 3.0: reset distribution cleared from the synchronizer
=============================================================

Commit 4d3f2db changes how the top distributes the core reset. The ``rst_n``
pin now reaches only the two synchronizers that take it (``u_reset.u_core_sync``
on ``clk`` and ``u_reset.u_core_ring_sync`` on ``ring_clk``). Every
distribution register is cleared by the ``clk`` synchronizer's second stage
(``core_sync_n``) and loads 1, where in 2.1 the pin cleared them and they
loaded ``core_sync_n``. Two registers are added, so that the east units no
longer share ``core_rst_n`` with the west ones.

.. list-table::
   :header-rows: 1

   * - Register
     - Serves
     - Clear, 2.1
     - Clear, 3.0
     - Loads, 2.1
     - Loads, 3.0
   * - ``u_reset.core_rst_n``
     - input, schedule, coefficients, BIST, ring node (2.1: also requantizer,
       reorder, framer)
     - ``rst_n``
     - ``core_sync_n``
     - ``core_sync_n``
     - 1
   * - ``u_reset.part_rst_n[3:0]``
     - one partition each
     - ``rst_n``
     - ``core_sync_n``
     - ``core_sync_n``
     - 1
   * - ``u_reset.output_rst_n`` (new)
     - requantizer, reorder
     -
     - ``core_sync_n``
     -
     - 1
   * - ``u_reset.framer_rst_n`` (new)
     - framer and its output gate enable
     -
     - ``core_sync_n``
     -
     - 1

Assertion stays asynchronous, now through two clears in series. A
distribution register can hold 1 only while ``core_sync_n`` is 1, so loading 1
gives the same value as loading ``core_sync_n``, and every destination leaves
reset on the third ``clk`` edge after the pin rises, as in 2.1. The release is
a full-period path from the synchronizer instead of a path from the pin.

Reason
------

We judged the 2.1 layout at 6.25 ns (configuration ``pfb_top_160``, ``func``,
slow corner). Two reset paths failed and the pin's path to the partitions'
registers kept too little margin to move those registers towards the logic
they serve:

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Slack (ns)
   * - ``u_reset.core_rst_n`` to ``u_framer.u_output_gate.u_gate``
     - clock gating setup
     - -0.036
   * - ``u_reset.core_rst_n`` to ``u_reorder.bist_mismatch[1]``
     - recovery
     - -0.038
   * - ``rst_n`` to ``u_reset.part_rst_n[0]``
     - input path (0.4 of the period)
     - +0.088

From the setup report::

    Startpoint: u_reset.core_rst_n$_DFF_PN0_
    Endpoint: u_reorder.bist_mismatch[1]$_DFF_PN0_
              (recovery check against rising-edge clock clk)
                                           -0.0384   slack (VIOLATED)
    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_reset.part_rst_n[0]$_DFF_PN0_
                                            0.0879   slack (MET)
    Startpoint: u_reset.core_rst_n$_DFF_PN0_
    Endpoint: u_framer.u_output_gate.u_gate
              (rising clock gating-check end-point clocked by clk)
                                           -0.0364   slack (VIOLATED)

One register drove reset trees in both columns, and the pin's budget did not
allow that register to be copied near its loads. With the pin ending at the
synchronizers, each destination gets its own register, cleared and released
from ``core_sync_n``. The layout of the new RTL has not been built yet, so the
figures after the change are still to come (see Unchecked).

Proof against 2.1
-----------------

``make reset-proof`` compares the checkout's top RTL with ``rtl/`` of ffa09c0
taken by ``git archive``, with ``pfb_part`` a black box of its ports on both
sides, as ``make fold-proof`` does. The distribution registers cannot be paired
one to one with those of 2.1, because their clear moved and two are new. The
proof therefore has two steps:

- Top. The checkout's top with the 2.1 reset block put back, in which
  ``output_rst_n`` and ``framer_rst_n`` are two ``assign`` lines from
  ``core_rst_n``, is proved against 2.1 register by register. Make writes
  that block from the archived file with ``sed`` and stops unless the diff is
  exactly the two ports and two assigns.
- Reset block. That 2.1 block is proved against the checkout's ``top_reset``
  from a reset, with registers free. Both sides start with ``rst_n`` and
  ``ring_rst_n`` low. After that both pins are free inputs, so assertion in
  mid-run is covered, and all 13 outputs must agree in every cycle.

The hybrid top differs from the checkout only in ``rtl/top_reset.v``, and the
reset block's inputs are top pins (``clk``, ``ring_clk``, ``rst_n``,
``ring_rst_n``), so the two steps give the checkout's top equal to 2.1 from
reset. Each step first proves the lowering of its own candidate, as in the
fold proof. Run at 4d3f2db, 4 threads, about 7 s for the whole target::

    reset-proof: top, register by register
    lowering: 1439 of 1439 points compared (82 outputs, 1342 box pins), 1800 registers paired, 0 differences
    equivalence: 1439 of 1439 points compared (82 outputs, 1342 box pins), 1800 registers paired, 0 differences
    reset-proof: reset block, from a reset
    lowering: 13 of 13 points compared (13 outputs, 0 box pins), 18 registers paired, 0 differences
    equivalence: 13 of 13 points compared (13 outputs, 0 box pins), registers not paired, 0 differences

All four jobs ended equivalent (exit 0) with the certificate checked. The top
step ran in the strict mode with the seven boxes compared at their pins. The
reset block step compared 16 registers of 2.1 against 18 of 3.0. Nothing was
left undecided in these jobs.

The reset block step takes it that a clear which ends at a clock edge does not
act on that edge. In silicon ``core_sync_n`` rises a clock-to-output delay
after the edge, and the removal check on the distribution registers keeps it
so. Without this assumption the same job fails (exit 1): the checker lets the
distribution registers load 1 on the edge where ``core_sync_n`` rises, one
cycle early. The proof therefore holds only where sign-off's removal check on
``u_reset`` passes.

Proofs that did not decide
--------------------------

We first tried to prove the whole top in one job. None of these is a pass.

.. list-table::
   :header-rows: 1

   * - Job (whole top, partition boxed)
     - Result
   * - register by register
     - exit 1, not equivalent: 10 points differ, the data and clear pins of
       the distribution registers, first seen at ``u_part0.rst_n``
   * - register by register, clear not acting on its edge, one sweep that
       lists the points left
     - exit 2, undecided: 76 points rest on the two new registers, which have
       no partner
   * - from a reset, registers free
     - exit 1, not equivalent: the early release above, seen at
       ``out_first`` ten frames after the reset
   * - from a reset, registers free, clear not acting on its edge
     - exit 2, undecided after 283 s: no relation between the registers
       found, 213 registers of 2.1 left unknown
   * - as above, registers without a reset chosen after it
     - exit 2, undecided after 253 s, the same reason
   * - registers settled after a few ticks
     - exit 2, undecided after 225 s, the same reason

The checker could not find on its own that a distribution register is 1 only
where ``core_sync_n`` is 1, which the reset block step does find on the small
design.

Failing on bad copies
---------------------

Each copy was made under the build folder and never committed, and passed to
the target with ``RESET_SOURCES``. In each, the top step passed (it does not
read the checkout's reset block) and the reset block step failed, so make
stopped with an error.

.. list-table::
   :header-rows: 1

   * - Copy of ``rtl/top_reset.v``
     - Result of the reset block step
   * - ``part_rst_n`` loads ``4'b1011`` (partition 2 never released)
     - exit 1, not equivalent, differs at ``part_rst_n[2]`` in frame 8 of
       the trace
   * - ``part_rst_n[2]`` loads ``core_rst_n`` (released one cycle late)
     - exit 1, not equivalent, differs at ``part_rst_n[2]``, suspect
       ``part_rst_n_reg[2]``
   * - distribution registers without their clear (``always @(posedge clk)``)
     - exit 1, not equivalent, differs at ``core_rst_n``: ``rst_n`` falls
       again after the release, and 2.1 clears at once where the copy waits
       for the edge

The third copy shows that the proof also covers a reset asserted in mid-run.

Bench
-----

Every run of the locked bench passed in the four-state simulator at both
periods (``make test-bench`` and ``make test-bench-160``, the latter with
``+period_ns=6.25`` from ``designs/pfb_top_160.json``). Each run's log states
the period that it used.

.. list-table::
   :header-rows: 1

   * - Run
     - 7.14 ns
     - 6.25 ns
   * - workload, idle, backpressure, pattern, ring, bist, reset_core,
       reset_ring, reset_both, saturate, input_saturation, scan_mode
     - 12 of 12 BENCH PASS
     - 12 of 12 BENCH PASS
   * - workload throughput per input
     - 140.056 MS/s
     - 160.000 MS/s
   * - block latency, spread
     - 205 cycles, 0
     - 205 cycles, 0

The whole bench took about 32 s at each period. A copy with ``part_rst_n``
loading ``4'b1011`` fails ``make test-bench-160`` at its first run
(workload, 30 errors, the lock-step assertion in ``pfb_top.v`` among them).

The copy with partition 2 released one cycle late passes all 12 runs at
6.25 ns. The bench does not tell a partition that leaves reset one cycle
after the others, and only the reset block step catches that fault.

Four-state reset
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make check-reset-x`` (RTL)
     - RESET X PASS, control outputs known in all 527 checks after 150 ns of
       both resets
   * - ``make check-reset-x-netlist CHECK_STAGE=1_synth`` (synthesized
       netlists of both levels)
     - RESET X PASS, the same 527 checks

The netlists came from ``make synth-top THREADS=4`` on 4d3f2db, which also
rebuilt the partition and its views with no change to its netlist. Synthesis
gave 5,552 cells for the top (5,534 in 2.1), with the seven distribution
registers cleared from ``u_reset.u_core_sync.stage2``.

Unchecked
---------

- The layout of the new RTL was not built, so recovery, removal and the
  framer's gate enable at 6.25 ns and 7.14 ns remain to be seen in sign-off.
  The proof rests on removal into the distribution registers being met.
- Glitches on clocks and resets, and the ``ring_clk`` crossings, since the
  checker's pulse rule is off with two clocks.
- The partition's interior, a black box in the proof.
- The four-state reset testbench runs at 7.14 ns only. Its period is fixed in
  the locked testbench, and the RTL and netlist runs are without delays.
- The netlist reset run used synthesized netlists, not the placed and routed
  ones, and the bench was not run in Verilator (sign-off does that).
- The bench runs that the reset change touches (reset_core, reset_both) do
  not see a partition released one cycle late. The bench is locked, so the
  gap stays with the reset block proof.
- ``make fold-proof`` compares the checkout with 2.0 and now fails on the same
  distribution registers. On the 2.1 sources it still passes.
