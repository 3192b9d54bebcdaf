Release 1.0
===========

Release 1.0 is commit 9fe2290. A clean clone of that commit, beside the
locked limits so that sign-off's lock check compares them, was built with
``make signoff THREADS=6``. That rebuilt both levels from nothing, ran
``signoff run`` on ``pfb_part`` and then on ``pfb_top``, built the hand-off
package and ran every project check. ``signoff run --release`` then ran on
both levels in the same checkout, one after the other.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``make signoff THREADS=6``, the whole target
     - exit 0
     - 2,569 s
   * - ``signoff run signoff/pfb_part.toml``
     - ``SIGNOFF PASS pfb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults``
     - within the target
   * - ``signoff run signoff/pfb_top.toml``
     - ``SIGNOFF PASS pfb_top: 31 passed; not applicable: frozen, rebuilt, faults``
     - within the target
   * - ``signoff run signoff/pfb_part.toml --release -j 7``
     - ``SIGNOFF PASS pfb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults``
     - 392 s
   * - ``signoff run signoff/pfb_top.toml --release -j 7``
     - ``SIGNOFF PASS pfb_top: 31 passed; not applicable: frozen, rebuilt, faults``
     - 381 s
   * - ``make handoff THREADS=6``, after both release runs
     - ``HAND-OFF SDC READBACK PASSED: 12 runs``, ``HAND-OFF PACKAGE: 41 files from commit 9fe2290``
     - 94 s

Excerpts of the sign-off reports of the ``make signoff`` run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 113 s
    PASS  lvs          10 of 10 items passed, 159 s
    PASS  ir           2 of 2 items passed, 311 s
    PASS  drc          3 of 3 items passed, 658 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pfb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  slack        48 of 48 items passed, 57 s
    PASS  ir           2 of 2 items passed, 216 s
    PASS  lvs          12 of 12 items passed, 272 s
    PASS  drc          3 of 3 items passed, 587 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pfb_top: 31 passed; not applicable: frozen, rebuilt, faults

Project checks, the last lines of each::

    FLAT TIMING PASSED                 (setup +0.755 ns func slow, hold +0.055 ns func fast)
    PARTITION BUDGETS PASSED
    CLOCK INSERTION PASSED             (clk 2.186 to 2.470 ns at slow, window 0.285 ns)
    IR DROP PASSED                     (VSS worst 1.309 mV, 0.109%, at the top's own cells)
    FLOORPLAN CHECK PASSED: pfb_part
    FLOORPLAN CHECK PASSED: pfb_top
    RESET X PASS: control outputs known in all 201 checks after 150 ns of both resets
    SCAN SHIFT PASS: 3 chains, 256 bits each
    SCAN SHIFT PASS: 9 chains, 256 bits each
    FIGURE idle_power_ratio_pct 4.07
    ANTENNA CHECK PASS                 (0 markers)
    HAND-OFF SDC READBACK PASSED: 12 runs
    HAND-OFF PACKAGE: 41 files from commit 9fe2290, listed in build/handoff/MANIFEST

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pfb_part``
     - ``pfb_top``
   * - setup slack, sign-off (ns)
     - +1.116
     - +0.749
   * - hold slack, sign-off (ns)
     - +0.055
     - +0.062
   * - cells at synthesis
     - 17,345
     - 5,493 (72,300 over all levels)
   * - cells after routing
     - 20,221
     - 9,441
   * - utilization (routed, fill excluded)
     - 55.7%
     - 82.2%
   * - power, workload, typical (mW)
     - 53.6
     - 255.8
   * - static IR drop, sign-off
     - 0.046%
     - 0.107%
   * - outline (um)
     - 2,415 x 460
     - 2,925 x 2,040

The stand-alone SDC of each level, mode and corner gave sign-off's WNS within
5 fs in every run (``constraints/readback.txt`` of the package). The top chains
hold 1,771, 1,715, 1,990, 2,063, 1,949, 1,978, 1,737, 1,713 and 255 flops, all
within 10% of the plan's lengths.

Against the recorded figures of the development build (runs 28 and 29), the
partition is the same and the top's setup slack is 0.118 ns lower, within the
record check's 2% of the period. ``signoff run signoff/pfb_top.toml --record``
on the release layouts (SIGNOFF PASS, 638 s) then recorded the release top's
figures in runs/signoff.csv; the partition's recorded figures are already
those of the release.

After the release
-----------------

Commit e99296b listed the antenna item that sign-off cannot serve in
signoff/pending (a project row whose reason starts with 'tool:'). To see that
the row leaves the release bars as they were, ``signoff run --release`` ran
again on both levels from a clean clone of e99296b, on the same layouts, with
its own output folder: ``SIGNOFF PASS pfb_part`` (402 s) and
``SIGNOFF PASS pfb_top`` (440 s). Apart from that row, no commit after
9fe2290 changes what the build or sign-off does, except the top's placement
stamp in the Makefile, which a clean build does not use.

What was not run
----------------

- The drop along the TopMetal2 straps to their ends is a hand estimate.
- The typical-corner insertion delays in the integration notes come from one
  flat session outside the make targets.
