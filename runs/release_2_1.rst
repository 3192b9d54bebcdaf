Release 2.1: the top from one RTL and one set of scripts
========================================================

Release 2.1 builds the top again from RTL that holds the saturation status and
from layout scripts that lay the straps as the chip joins them, so one make
run gives the handed-off top with no ECO stage. The partition's sources and
scripts do not change, and its rebuilt DEF and GDS are byte for byte those of
2.0. Besides the fold, the top's layout changes at four points that release
2.0 left open: the SRAM clock lead and the hold target behind it, the depth of
the ``ring_clk`` tree, where the reorder's control registers sit, and the
balance of the top's scan chains.

Release 2.1 is commit ffa09c0. Every figure below comes from its release
build, a clean clone built with ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``, unless it names another run. The 2.0 figures are
those of the handed-off 2.0 top (the saturation ECO layout of 2436bcc).

Verdicts
--------

The build ran in a clean clone with ``build/`` under /var/cache, and took
4,836 s: both layouts in 3 minutes, sign-off of ``pfb_part`` in 14 and of
``pfb_top`` in 20, both with the release bars, then the hand-off and every
project check in 44.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make power-sources-check``
     - POWER SOURCES PASS, both feeds equal to the committed lists
   * - ``signoff run signoff/pfb_part.toml --release``
     - SIGNOFF PASS, 30 passed, 4 not applicable
   * - ``signoff run signoff/pfb_top.toml --release``
     - SIGNOFF PASS, 31 passed, 3 not applicable
   * - ``make handoff``
     - HAND-OFF PACKAGE of 41 files naming ffa09c0; SDC readback passed
       (12 runs), views check passed (3 views)
   * - ``make release-checks``
     - every check passed (below)
   * - ``signoff lock``
     - LOCK PASS
   * - CI dry run (``.ci/run``, empty HOME) on 83dbc84, whose sources are
       those of ffa09c0
     - 8 passed, 0 failed, about 800 s

From the sign-off logs::

    SIGNOFF PASS pfb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfb_top: 31 passed; not applicable: frozen, rebuilt, faults
    figures: synth_cells=5534 ... wire_length_um=8.7338e+05 power_mw=205.39 period_ns=7.14
      setup_slack_ns=0.62187 hold_slack_ns=0.093987 timed_endpoints=9224

The release build's DEF, GDS and netlists of both levels are byte for byte
those of the development build that runs/signoff.csv was written from, so
the record check compared like with like. Sign-off's mutants: ``pfb_part`` 27
of 30 and 19 of 20, ``pfb_top`` 29 of 30 and 18 of 20; coverage 100% of lines
and branches on both.

Function and proof
------------------

The 1.2 patches went into ``rtl/``, ``model/`` and ``tb/`` as they were
(commit 175f140), and the cases were written again by the model. ``make
fold-proof`` proves the 2.1 top's RTL equal to the 2.0 top's RTL with the
saturation patch applied, with ``pfb_part`` a black box of the same ports
(runs/fold_proof.rst): 1,439 of 1,439 points compared, 1,800 registers paired,
no difference, and it fails on a copy with two status bits swapped. The proof
runs with the checker's pulse rule off, so glitches and the crossings between
``clk`` and ``ring_clk`` are not part of it; a netlist-against-netlist proof of
the two tops was not run. The top's synthesis gives 5,534 cells, the count of
the 2.0 patched synthesis.

``signoff/pfb_top.toml`` lost ``[frozen]`` and the four ECO goals with it
(design review, A4), and ``signoff/pfb_top_input_saturation.toml``, the
patches, the patch generator and the two ECO stages left main.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (handed off)
     - 2.1
   * - Top cells at synthesis
     - 5,534 (patched)
     - 5,534
   * - Top cells placed (sign-off)
     - 10,026
     - 9,967
   * - Repair cells (hold, slew, rebuffer)
     - 499, 205, 1,564
     - 576, 167, 1,539
   * - Wire length (sign-off)
     - 981.6 mm
     - 873.4 mm
   * - Setup, hold (sign-off, ``pfb_top``)
     - +0.841 ns, +0.032 ns
     - +0.622 ns, +0.094 ns
   * - Setup, hold (flat, both levels)
     - +0.841 ns, +0.032 ns
     - +0.647 ns, +0.061 ns
   * - Clock insertion, all sinks (slow)
     - 2.326 to 2.560 ns, window 0.234 ns
     - 1.983 to 2.257 ns, window 0.275 ns
   * - ``ring_clk`` mean arrival at the top's registers (slow)
     - 1.513 ns
     - 1.001 ns
   * - SRAM clock lead over its unit's registers, slow / fast
     - 0.038 to 0.057 / 0.021 to 0.025 ns
     - 0.135 to 0.217 / 0.063 to 0.085 ns
   * - Worst SRAM input hold (fast, min RC)
     - +0.032 ns (``u_buffer0`` B_ADDR[5])
     - +0.139 ns (``u_buffer1`` B_ADDR[2])
   * - Worst SRAM input setup (slow, max RC)
     - +2.581 ns
     - +4.665 ns
   * - Worst SRAM read path setup (slow, max RC)
     - +0.841 ns
     - +0.959 ns
   * - Worst setup out of the reorder's registers (slow)
     - +1.493 ns
     - +2.221 ns
   * - Block power at the workload (typical)
     - 206.23 mW
     - 205.39 mW
   * - Top's clock tree power
     - 4.76 mW
     - 4.24 mW
   * - IR drop, both ends fed: sign-off top, combined
     - 0.164%, 0.342%
     - 0.163%, 0.341%
   * - IR drop, west ends alone (project's check)
     - 1.40% (1.2)
     - 1.125% (VSS, top's share)
   * - Top's scan flops on each ``clk`` chain
     - 51 to 380
     - 201 (1,926 or 1,927 with the partition's)

The worst paths into and out of the three top SRAMs, in ns, slow with max RC
and fast with min RC (``make sram-paths``):

=====================  ===========  ===========  ===========  ===========
Path                   2.0 slow     2.1 slow     2.0 fast     2.1 fast
=====================  ===========  ===========  ===========  ===========
Input setup            +2.581       +4.665       +5.327       +6.006
Input hold             +0.176       +0.370       +0.032       +0.139
Read setup             +0.841       +0.959       +4.715       +4.778
Read hold              +4.910       +4.692       +1.758       +1.693
=====================  ===========  ===========  ===========  ===========

SRAM and reorder paths come from ``make sram-paths`` (both corners, each with
its own RC corner), run on the 2.0 handed-off top and on the 2.1 top. The
worst top hold in sign-off is no longer at an SRAM: it is ``scan_in[2]`` into
``u_coef.memory_data[30]`` (+0.094 ns). The worst setup, +0.622 ns, is the
recovery of the partitions' reset registers from the ``rst_n`` port, whose net
crosses the die height to them; 2.0 had +0.841 ns there.

Power straps
------------

``flow/pfb_top/pdn.tcl`` lays one VDD TopMetal2 strap at y = 2,026 um across
the whole core ahead of the generator, which otherwise mends the north margin
with a strap that ends inside the outline. The TopMetal2 and TopVia2 shapes of
the routed 2.1 top equal those of the 2.0 handed-off top line for line (6,511
shapes, 58 TopVia2 arrays on that strap), and ``make power-sources-check``
finds the committed feed points of both ends and of the west ends alone equal
to the routed top's, so the strap ends are those of 2.0.

SRAM clock lead and hold (A3)
-----------------------------

At 2.0 the routing stage ended its hold repair at +0.074 ns on the worst path
and sign-off read it at +0.032 ns. Timing the 2.0 routed database in the layout
tool with sign-off's per-corner parasitics gives +0.0317 ns on that path, so
all of the 0.043 ns gap is parasitics: sign-off extracts the fast corner at
minimum RC, where the flow has one nominal extraction. The data path lost
0.075 ns and the two clock paths 0.039 and 0.042 ns.

The tree stage now hangs each SRAM clock pin on the latest net of its own
branch that reaches it 0.10 to 0.25 ns ahead of the mean arrival at its unit's
registers (slow, placed estimate), and removes a leaf buffer left without
loads. Hold is repaired with 0.15 ns in hand (0.1 ns at 2.0), and the flow's
constraints give the five SRAM clock pins 0.10 ns of hold uncertainty, since
detailed routing took up to 0.05 ns of the estimated hold on those short
paths. A global margin of 0.2 ns did the same in a development run but added
979 cells; the pin uncertainty added 33. The lead costs the paths into the
SRAMs nothing that matters: their worst setup is +4.665 ns.

``ring_clk`` tree
-----------------

The tree builder keeps every tree to one buffer family when it judges the
ways from a clock to its registers unlike, unless the tree's cells are named.
Only the 2.0 clock-tree log has that message, and every 2.0 clock cell is a
buffer where 1.2 used 219 inverters. Runs of the tree stage on mixed inputs
showed that the 2.0 placement and partition views together set it off, and
neither alone; zeroing or doubling the views' ``ring_clk`` insertion left it
set. The tree stage now names the buffers and inverters, and ``ring_clk``
reaches the top's registers at 1.001 ns on average (slow, flat check) against
1.513 ns at 2.0 and 0.891 ns at 1.2. The rest of the gap to 1.2 was not
closed: the tree's root cell sits about 315 um up the west column rather than
at the port.

Reorder placement
-----------------

A region beside the reorder buffers holds the tag queue, the write position,
the word strobe, the block flag, the read position and the BIST access
registers (24) through global placement, so their logic follows them. Of the
28 ``u_reorder`` registers that 2.0 placed in the west column, 9 stay there:
the drop counter and the overflow flag, beside the status they feed, so that
only the tag push, the BIST access and the status cross the die. The top's
wire length fell by 11%, and the worst setup out of the reorder's registers
rose from +1.493 to +2.221 ns.

Scan
----

The top's ``clk`` flops are split into four bands of equal count by height
and each band at its median x, so each of the eight ``clk`` chains holds 201
of the top's 1,608 scan flops. The floorplan check holds the top to 10%, as
the partition; on the 2.0 top it fails with 8 misses (51 to 380 flops a
chain). The scan shift check passes through all 9 chains.

Scan-mode run (A1, A2)
----------------------

The bench's ``scan_mode`` run judges 249 clock gates (5 in the top and 61 in
each partition) in the four-state simulator, and the faulty copy with entry 0
of stage 0 alone held at 0 fails it (``make test-bench-faults``). In
sign-off's runs the gates cannot be judged: the bench may not reach inside the
design, the netlist runs flatten the netlist and lose every instance name, and
sign-off takes simulation models only for delay lines, oscillators and the
project's own cells. The run passes there on its port checks and prints that
it did not judge the gates, and the survivor of 2.0 survives sign-off's draws
on both levels (doc/verification.rst, Mutants and coverage).

Partition
---------

The partition's sources, scripts and stamps are those of 2.0, and the release
build rebuilt it from nothing: its final DEF, GDS, netlist and database are
byte for byte those of the 2.0 build (``cmp``), and its sign-off figures
equal its 2.0 rows in runs/signoff.csv (41.06 mW, setup +1.114 ns, hold
+0.061 ns). Its mutants (27 of 30 and 19 of 20) and their survivors are those
of 2.0.

Utilization of the partition: the routing stage's report gives 58.72% and
sign-off 58.78%. The difference is the 112 antenna diodes (609.6 um²), which
the stage report leaves out with the fill and sign-off counts.

Project checks
--------------

``make release-checks`` ran every project check on the 2.1 layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, both levels, both modes, slow and fast
     - passed; setup +0.647 ns, hold +0.061 ns (inside a partition)
   * - partition budgets in the four placed contexts
     - passed, every pin within
   * - clock insertion and skew over all sinks
     - passed; 1.983 to 2.257 ns at slow, window 0.275 ns
   * - combined IR drop, both ends fed
     - passed; 0.341% (VSS; top's share 0.278%, partition's 0.064%)
   * - floorplan and chain rules, both levels
     - passed; channels of 39.8 um, top chains at +0.0%
   * - four-state reset, RTL and netlists
     - passed; 527 checks after 150 ns of both resets
   * - scan shift
     - passed; 3 chains of the partition and 9 of the top, 256 bits each
   * - idle power
     - passed; 5.30% of the workload's standard-cell power
   * - antennas on the assembled GDS (strict deck)
     - passed; no marker
   * - current density
     - passed; worst element at 17.1% of its limit (a Metal1 VSS segment
       of the top)
   * - power sources
     - passed; the committed feed points are the routed top's
   * - line paths
     - passed; worst 1.113 ns at slow

The IR drop with the west ends alone (``make ir-drop-west``, development
build of the same layout) is 1.125%, within the top's 1.5% share (1.2:
1.40%). Sign-off's own run fed from the west alone was not repeated.

What failed or went unchecked
-----------------------------

- The stage-0 word gate survivor stays alive in sign-off's mutant draws on
  both levels, for the reason above.
- The ``ring_clk`` tree is 0.11 ns deeper than at 1.2 on average; its cause
  is the root cell's place, which was not changed.
- The top's setup slack fell from +0.841 to +0.622 ns, on the ``rst_n``
  recovery paths; no target is near.
- The fold proof leaves out glitches and the clock crossings, and no netlist
  proof of the two tops was run.
