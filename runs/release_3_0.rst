Release 3.0: a 160 MHz grade on the same layouts
=================================================

Release 3.0 signs off one layout of each level in two grades: 140 MHz
(``clk`` at 7.14 ns, configurations ``pfb_part`` and ``pfb_top``) and 160 MHz
(6.25 ns, ``pfb_part_160`` and ``pfb_top_160``). Function, ports, pins,
outlines, memories and cycle latencies are those of 2.1. The partition is
byte for byte that of 2.0 and 2.1. The top's reset distribution changed in
the RTL, and the top was laid out again for 6.25 ns.

Release 3.0 is commit 85f7e51. Every 3.0 figure below comes from its release
build, a clean clone built with ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``, unless it names another run. The 2.1 figures at
6.25 ns come from sign-off's timing groups on the 2.1 release layouts
(runs/grade_160_baseline.rst).

Verdicts
--------

The build ran in a clean clone with ``build/`` under /var/cache and took
7,083 s: both layouts, sign-off of the four configurations with the release
bars, then the hand-off and every project check at both grades.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make power-sources-check``
     - POWER SOURCES PASS, both feeds equal to the committed lists
   * - ``signoff run signoff/pfb_part.toml --release``
     - SIGNOFF PASS, 30 passed, 4 not applicable
   * - ``signoff run signoff/pfb_part_160.toml --release``
     - SIGNOFF PASS, 30 passed, 4 not applicable
   * - ``signoff run signoff/pfb_top.toml --release``
     - SIGNOFF PASS, 31 passed, 3 not applicable
   * - ``signoff run signoff/pfb_top_160.toml --release``
     - SIGNOFF PASS, 31 passed, 3 not applicable
   * - ``make handoff``
     - HAND-OFF PACKAGE of 52 files naming 85f7e51; SDC readback passed
       (18 runs against 24 sign-off figures of the four configurations),
       views check passed (3 views in ``func`` and ``func160``)
   * - ``make release-checks``
     - every check passed: flat timing and partition budgets of both grades,
       clock insertion, floorplan and chain rules of both levels, four-state
       reset on RTL and netlists, scan shift through 3 and 9 chains, antennas
       (0 markers), power sources, line paths (+1.113 ns), and the IR drop,
       current density and idle power of each grade
   * - ``signoff lock``
     - LOCK PASS (each run's lock check passed too)
   * - CI dry run (``.ci/run``, empty HOME) on cc6a740, whose sources are
       those of 85f7e51 but for ``make sram-paths``
     - 10 passed, 0 failed, 1,052 s, beside the release build

From the sign-off logs::

    SIGNOFF PASS pfb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfb_part_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfb_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pfb_top_160: 31 passed; not applicable: frozen, rebuilt, faults
    pfb_top_160 figures: bench_channel_msps=160 bench_block_latency_cycles=205 synth_cells=5512
      power_mw=235.17 setup_slack_ns=0.106414 hold_slack_ns=0.07582 period_ns=6.25

The release build's DEF, GDS and netlists of both levels, and both
synthesized netlists, are byte for byte those of the development build that
runs/signoff.csv was written from, and the partition's are those of 2.1.
Sign-off's mutants are those of 2.1 in both grades: ``pfb_part`` 27 of 30
and 19 of 20, ``pfb_top`` 29 of 30 and 18 of 20; coverage 100% of lines and
branches on both levels.

Where the time went at 6.25 ns
------------------------------

On the 2.1 layouts the partition passed at 6.25 ns as laid out (setup
+0.224 ns, hold +0.061 ns), so it was not laid out again. The top failed
two items, both on the core reset register ``u_reset.core_rst_n``, which sat
in the north margin halfway across the die and drove reset trees in both
columns. Slack in ns at the slow corner (setup, recovery) and the fast corner
(hold, removal), from sign-off and, for single endpoints, from a timing
session on sign-off's database and parasitics:

.. list-table::
   :header-rows: 1

   * - Path group
     - 2.1 at 6.25 ns
     - 3.0 at 7.14 ns
     - 3.0 at 6.25 ns
   * - ``u_reset.core_rst_n`` to ``u_framer.u_output_gate`` enable
     - -0.036
     - +1.48 (``framer_rst_n``)
     - +0.59 (``framer_rst_n``)
   * - Reset recovery inside the top (worst)
     - -0.038 (``core_rst_n`` to ``u_reorder.bist_mismatch[1]``)
     - +1.457
     - +0.567 (synchronizer to ``framer_rst_n``)
   * - ``rst_n`` pin to its registers
     - +0.088 (to ``part_rst_n[0]``)
     - +2.028
     - +1.494 (synchronizers only)
   * - Worst SRAM read (reorder buffer to capture register)
     - +0.077
     - +0.996
     - +0.106
   * - ``u_framer.out_data`` to its port (3.6 ns budget)
     - +1.099
     - +1.832
     - +0.942
   * - Hold (fast, min RC)
     - +0.094
     - +0.076
     - +0.076
   * - Removal (fast)
     - +0.243 (ring node reset)
     - +0.169 (``output_rst_n`` to the requantizer)
     - +0.169
   * - Partition: stage 0 line write data (``pfb_part_160``)
     - +0.224
     - +1.114 (``pfb_part``)
     - +0.224

Flat timing of both levels, both modes and both corners gives setup
+0.995 ns and hold +0.061 ns at 140 MHz, and +0.105 ns and +0.061 ns at
160 MHz (``make flat-timing``). Both budget sets pass in all four placed
contexts, with worst late margins of 1.459 ns at 140 MHz and 1.014 ns at
160 MHz (``make partition-budgets``).

Reset
-----

The raw ``rst_n`` pin now reaches only the two synchronizers
(``u_reset.u_core_sync`` on ``clk`` and ``u_reset.u_core_ring_sync`` on
``ring_clk``). The distribution registers ``core_rst_n`` (input, schedule,
coefficients, BIST, ring node), ``output_rst_n`` (requantizer and reorder),
``framer_rst_n`` (framer, with its output gate enable) and ``part_rst_n[3:0]``
are cleared by the ``clk`` synchronizer's output and load 1. Assertion stays
asynchronous, release is a full-period path from the synchronizer, and every
destination leaves reset on the third edge after the pin rises, as in 2.1.
``make reset-proof`` proves the top against 2.1 from reset in two steps, and
the whole-top proofs that were tried were undecided or differed at the
changed registers (runs/reset_release.rst). The bench's reset runs pass at
both periods, and the four-state reset runs pass on the RTL and on the
netlists of the release build.

Placement puts each ``part_rst_n`` register on the channel row beside its
partition's reset pin, the other three at the mean of the pins they clear,
and gives each its own buffer beside the synchronizer. A first run with one
net from the synchronizer to all seven had that net's tree estimated straight
over the partitions and buffered along that line: 30 buffers in series and
recovery -0.069 ns into ``core_rst_n`` at the routing stage.

SRAM reads
----------

The 128 read capture registers (``u_reorder.read_data``,
``u_coef.capture``) are placed at their SRAM data pins after global
placement, with any repeater that the timing-driven placer had put on the
pin. The clock tree hangs each SRAM's clock pins together on the lowest net
of their branch that leads the unit's read capture registers by 0.20 ns, one
net higher while the pins together fall short, and through a buffer of their
own where that net leads by more than 0.30 ns. The capture registers sit
behind the reorder's clock gate, which clocks them earlier than the rest of
the unit, so the lead is counted from them. ``make sram-paths
SRAM_PATH_MODE=func160`` on the release layout:

=====================  ===========  ===========  ===========  ===========
Path                   2.1 slow     3.0 slow     2.1 fast     3.0 fast
=====================  ===========  ===========  ===========  ===========
Read setup, 7.14 ns    +0.959       +0.995       +4.778       +4.762
Read setup, 6.25 ns    +0.077 (1)   +0.105       -            +3.872
Input setup, 6.25 ns   -            +3.303       -            +5.021
Input hold             +0.370       +0.369       +0.139       +0.076
Read hold              +4.692       +4.662       +1.693       +1.674
=====================  ===========  ===========  ===========  ===========

(1) sign-off's figure on the 2.1 layout at 6.25 ns (baseline record). The
clock pins lead the read capture registers by 0.186 to 0.266 ns at slow and
the units' registers by 0.215 to 0.270 ns (2.1: 0.135 to 0.217 ns), within
the plan's 0.3 ns. The worst input hold, +0.076 ns on ``u_buffer1``'s write
address, is the top's worst hold in sign-off, above the +0.060 ns that the
release asks of it.

Global routing
--------------

At 2.1 the router's log ended at 129 tracks over on 129 edges, 128 of them
without any track, before the final report showed none: the router prints an
overflow line only for a round that another round follows, and its sixth
round cleared the last one. The 128 edges belonged to one net of synthesis's
single tie-high net, which timing-driven placement had buffered into a tree
of 359 buffers across the die, one branch of which ran over ``u_part2`` and
``u_part3``. The tie cells are now placed before global placement
(runs/global_route_overflow.rst). Two later layout changes brought such nets
back and were fixed at their causes: the moved reset registers' tie cells,
which now move with them, and the reorder's BIST background registers, which
the placer drew into the north margin halfway across, where the scan-enable
tree joined them to a channel across ``u_part3``; they are now held in the
east region with the other BIST access registers.

On the release layout the first round has one edge without a track, on a
scan-enable net that joins the buffer of ``u_part1``'s ``scan_en`` in a channel
to a buffer in the south margin, and none after it. The rounds end with no
overflow, the incremental route after repair writes no congestion file, and
detailed routing ends with no violation.

Cells, wire and power
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 3.0
   * - Top cells at synthesis
     - 5,534
     - 5,512
   * - Top cells placed (sign-off)
     - 9,967
     - 10,184
   * - Repair cells (hold, slew, rebuffer)
     - 576, 167, 1,539
     - 537, 322, 1,297
   * - Wire length (sign-off)
     - 873.4 mm
     - 935.5 mm
   * - Block power, 140 MHz / 160 MHz (typical)
     - 205.39 mW / -
     - 205.87 mW / 235.17 mW
   * - Partition power, 140 MHz / 160 MHz
     - 41.06 mW / -
     - 41.06 mW / 46.91 mW
   * - Top's clock tree power, 160 MHz
     - -
     - 5.11 mW
   * - Combined IR drop, 140 / 160 MHz
     - 0.341% / -
     - 0.341% / 0.390%
   * - Worst current density, 140 / 160 MHz
     - 17.1% / -
     - 28.8% / 32.9%
   * - Idle ratio, 140 / 160 MHz
     - 5.30% / -
     - 5.42% / 5.38%
   * - Clock insertion (slow), window
     - 1.983 to 2.257 ns, 0.275 ns
     - 1.644 to 2.076 ns, 0.433 ns
   * - ``ring_clk`` mean arrival at the top's registers (slow)
     - 1.001 ns
     - 1.067 ns

The wire grew by 62 mm. The tie cells before placement took 30 mm off (run
record of the global route), and the new placement of the reset and capture
registers, the buffers of the synchronizer's star and the SRAM clock
buffers gave more back. The current density's worst element is a Metal1 VSS
rail segment under a dense group of logic and repair buffers in the west
column. The clock window grew because the SRAM clock pins, the earliest
sinks, now lead further.

The energy per input sample is the block's power over four inputs at
118.125 MS/s (140 MHz) or 135 MS/s (160 MHz): 435.7 pJ and 435.5 pJ, so the
block's power follows the clock and its leakage is negligible at the typical
corner.

What failed or went unchecked
-----------------------------

- Sign-off's mutant survivors are those of 2.1, and the bench is locked for
  this release, so none got a better test: in the partition the root gate's
  run held at 1, stage 0's entry 0 word gate test enable held at 0,
  ``u_ring.u_core_reset.stage2`` and ``u_history.read_valid`` without reset;
  in the top the same word gate in ``u_part3``, ``u_schedule.start`` inverted
  in the logic of ``sweep_first_output``, and ``u_requant.capture_first``
  without reset.
- The locked bench does not see a partition that leaves reset a cycle late;
  only ``make reset-proof`` does, outside CI (runs/reset_release.rst).
- ``make ir-drop-west`` was not run on the 3.0 layout; its last figure,
  1.125%, is that of the 2.1 layout.
- The 160 MHz grade's thinnest margin is the reorder's SRAM read,
  +0.106 ns. Several read capture registers stay up to about 200 um from
  their data pins after legalization in the crowded east column.
- The global router's first round has one edge without a track on a
  scan-enable net across ``u_part1``; the second round routes it round.
- The figures for single endpoints in the first table come from a timing
  session of our own on sign-off's database and parasitics, not from
  sign-off's reports.
