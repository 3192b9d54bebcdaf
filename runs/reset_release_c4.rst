Release 3.1: a partition released one edge late, seen by the bench
===================================================================

The top releases the core reset through seven distribution registers in
``u_reset``, one of them per partition (``part_rst_n[3:0]``), and every
destination must leave reset on the same ``clk`` edge. At 3.0 a copy in
which partition 2 left reset one edge late passed all 12 bench runs at
6.25 ns. Only the reset block step of ``make reset-proof`` caught it, and that
step is not in CI (design review, C4).

Cause
-----

The bench drives and checks the ports only. A partition's first gated edge
comes two edges after its release, and its ungated registers load only reset
values until then, so a partition released one edge late holds the same state
as the others from the next edge on. No port check can tell the two apart.

Fix
---

The bench now watches the eleven resets from inside, in the four-state runs
of the RTL. ``tb/reset_watch.sv`` binds a watch to each distribution register
in ``top_reset`` and to the ``rst_n`` pin of ``pfb_part``, and each watch
keeps its level in ``reset_watch_pkg``. After every fall of ``rst_n`` the
bench requires each watched reset to be low and then to rise once, on the same
edge as the others, within 8 edges of the pin. Each run prints how many
releases it judged. A run without the watches (sign-off's, a netlist) prints
``reset release: NOT JUDGED`` and passes, and ``make test-bench`` fails any
run that judged none.

The copy ``tests/cases/faults/part_reset_late.patch`` gives ``part_rst_n[2]``
a register of its own in front of it. ``make test-bench-faults`` requires its
reset_core run to fail with the pin and the register of partition 2 late at
every release and with no other error.

Runs
----

All runs in the four-state simulator on 4 threads. The design's reset_core
run at 7.14 ns (2.5 s)::

    reset release: 11 resets watched, the distribution registers of u_reset and the rst_n pins of u_part0 to u_part3
    reset release: all 11 watched resets rose at the start of cycle 31
    reset release: all 11 watched resets rose at the start of cycle 48713
    reset release: all 11 watched resets rose at the start of cycle 54447
    reset release: all 11 watched resets rose at the start of cycle 58368
    reset release: 4 releases judged
    BENCH PASS

The copy's reset_core run, from ``make test-bench-faults`` (19.5 s for all
six copies)::

    ERROR cycle 36 (257000 ps): reset release: pfb_tb.dut.u_reset.part_rst_n[2] rose at the start of cycle 32, 1 clk edge after pfb_tb.dut.u_reset.core_rst_n and 8 more
    ERROR cycle 36 (257000 ps): reset release: pfb_tb.dut.u_part2.rst_n rose at the start of cycle 32, 1 clk edge after pfb_tb.dut.u_reset.core_rst_n and 8 more
    ...
    ERROR cycle 58373 (416783000 ps): reset release: pfb_tb.dut.u_part2.rst_n rose at the start of cycle 58369, 1 clk edge after pfb_tb.dut.u_reset.core_rst_n and 8 more
    reset release: 4 releases judged
    BENCH FAIL: 8 errors
    part_reset_late: the reset_core run failed as expected

``make test-bench`` passed all 12 runs at 7.14 ns (31.6 s) and at 6.25 ns
(25.6 s), each run with at least one release judged, 25 in all at each
period. A reset_core run on the final netlists of the release 3.0 build
printed ``reset release: NOT JUDGED, no reset watch is bound`` and ``BENCH
PASS`` (5.6 s). The bench built in Verilator from the sign-off file list, with
the bench's model of the clock-gate cell, passed the reset_core and idle runs
and printed the same NOT JUDGED line.

Port checks on the copy
~~~~~~~~~~~~~~~~~~~~~~~

We ran all 12 runs on the copy with ``tb/reset_watch.sv`` left out of its file
list, so that only the bench's own checks judge it. All 24 runs passed, 12 at
7.14 ns and 12 at 6.25 ns, in 33 s. The idle runs judged the gated clocks and
the ``scan_mode`` runs all 249 gates, as on the design.

The review names one place where the copy differs after the release. The
partition's ``ring_clk`` synchronizer of the core reset leaves reset one
``ring_clk`` cycle later on the copy when a rising ``ring_clk`` edge falls
between the two release edges. From the release cycles printed by the design's
runs, that is the case in none of the 25 releases at 7.14 ns and in 12 of the
25 at 6.25 ns: the power-up release of every run (cycle 35, 215.63 ns, against
a ``ring_clk`` edge at 217.30 ns) and the second release of reset_both. These
runs passed on the copy too. No port check fails on the copy, so none was
added.

Checks seen failing
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Line printed
   * - reset release, in the bench
     - the copy ``part_reset_late``
     - ``reset release: pfb_tb.dut.u_part2.rst_n rose at the start of cycle
       32, 1 clk edge after pfb_tb.dut.u_reset.core_rst_n and 8 more``
   * - releases judged, ``make test-bench``
     - ``tb/reset_watch.sv`` left out of ``tb/pfb_tb.f``
     - ``the workload run judged no release of the core reset``
   * - errors on the copy, ``make test-bench-faults``
     - the copy with ``part_rst_n[1]`` late as well
     - ``part_reset_late: other errors than partition 2 late at each of '4'
       releases``

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - 3.0 bench
     - 3.1 bench
   * - design, ``make test-bench`` at 7.14 and 6.25 ns
     - 12 of 12 pass at each period
     - 12 of 12 pass at each period, 25 releases judged at each
   * - partition 2 one edge late, reset_core run
     - passes (the 3.0 probe, ``part_rst_n[2]`` loading ``core_rst_n``, passed
       all 12 runs at 6.25 ns)
     - fails on ``part_reset_late``, 8 errors, ``... u_part2.rst_n rose at the
       start of cycle 32, 1 clk edge after ...``
   * - ``part_reset_late``, the bench's port checks alone
     -
     - 24 of 24 runs pass (12 at each period)
   * - ``make test-bench-faults`` (in CI)
     - five copies
     - six copies, ``part_reset_late`` failing as required

Unchecked
---------

- The ring-side synchronizer's later release on the copy is inferred from the
  edge times. We did not look at it in the simulation.
- Sign-off's runs, its mutants included, do not judge the releases, since they
  cannot bind the watches. A fault that shows only in the release edge is
  caught by ``make test-bench`` and ``make reset-proof``, not by sign-off's
  draws.
- The bench was not built in Verilator on the netlists, and sign-off was not
  run on this change.
