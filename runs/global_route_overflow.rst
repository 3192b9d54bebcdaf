Global route overflow of the top
================================

At release 2.1 the top's global route took six extra rounds to clear its
overflow. The last overflow figure in its log is 129 tracks on 129 gcell
edges, and 128 edges had no track left in every round from the first to the
fifth. The final congestion report then shows no overflow on any layer.

The two do not disagree. The router prints an overflow figure for a round
only when another round follows, so the round that clears the last track
leaves no figure and the log goes straight on to layer assignment::

    [INFO GRT-0102] Start extra iteration 5/50
    (overflow after round 5: 129 tracks, 128 edges with no track left)
    [INFO GRT-0102] Start extra iteration 6/50
    [INFO GRT-0111] Final number of vias: 68010

The 129 tracks are what round 5 left, and round 6 removed them. With the
rounds capped at 5 on the same database, the route ends with one edge over
and the final report counts it (``0 / 1 / 1``), so the final report counts the
same overflow as the rounds. The tightest area of 106% is a different figure,
the share of what detailed routing can fill in a window of 4 by 4 gcells, and
no overflow. No congestion file was written at 2.1, since the router writes
one only where overflow is left.

Cause
-----

We reran the global route on the 2.1 database with a congestion report after
every round. In round 5, 128 of the 129 edges belong to one net, ``net611``,
and each of them has no track at all::

    violation type: Vertical congestion
        srcs: net:net611
        comment: capacity:0 usage:1 congestion:1
        bbox = (1231.2000, 1036.8000) - (1238.4000, 1044.0000) on Layer -

They form one upright run at x = 1,231 um from the channel between
``u_part1`` and ``u_part2`` to the north margin, straight over ``u_part2``
and ``u_part3``, which block every layer. ``net611`` joins a buffer at the
west end of that channel, a buffer at its east end and the D pin of
``u_reset.u_core_sync.stage1``, placed in the north margin at (1253, 2003).
Its only legal way from the channel up to the flop runs through the west or
east column, about 1 mm to either side of the straight run, and the router
takes it only in round 6. The detailed route then gives it 4,500 um of wire
for a constant.

The net is part of the constant one of synthesis. A single tie-high cell
drives about 1,600 pins: the reset pins of registers without a reset, the
SRAMs' delay and mask pins and the first stage of each reset synchronizer.
The placement script gave ties their own cells only after global placement,
and timing-driven global placement had by then buffered that net like any
other. After placement one tie-high cell fed 1,453 pins through 359 buffers
spread over the whole die, with 36,400 um of routed wire, and the split of
the ties saw only the buffers.

Fix
---

``flow/pfb_top/place.tcl`` now gives every constant pin its own tie cell
before global placement, by moving the two ``repair_tie_fanout`` lines from
behind the scan stitch to just ahead of ``global_placement``. The placer puts
each tie beside its pin, and the repair after placement merges neighbours
(1,239 removed), which leaves 344 tie-high and 579 tie-low cells and no
buffer behind any tie. The scan stitch removes its own ties as before.

From the first round on no edge is left without a track, and what is left
after round 5 is four tracks of ordinary crowding in the west column beside
``u_part1`` (capacity 11 to 22), which round 6 clears.

Figures
-------

The 2.1 column is the release build, which ``make top THREADS=4`` at 2e7ee55
gives again byte for byte. The new column was built the same way. Setup is at
the slow corner and hold at the fast one, from the stage report.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - Ties before placement
   * - Global route, overflow after rounds 1 to 5 (tracks)
     - 289, 170, 137, 131, 129
     - 153, 42, 10, 4, 4
   * - Edges with no track left, rounds 1 to 5
     - 128 in each
     - 0
   * - Global route final report, overflow
     - 0
     - 0
   * - Global route wire length (um)
     - 1,082,999
     - 1,046,368
   * - Incremental global route after the repairs
     - no overflow
     - 1 edge one track over its adjusted capacity, with free tracks
   * - Detailed route violations
     - 0
     - 0
   * - Detailed route wire length (um)
     - 873,379
     - 842,938
   * - Vias
     - 73,144
     - 70,516
   * - Antenna violations after detailed routing (``check_antennas``)
     - 0
     - 0
   * - Strict antenna deck on the assembled GDS (``make antenna-check``)
     - 0 markers
     - 0 markers
   * - Nets given jumpers by the router's antenna repair
     - 112
     - 120
   * - Setup WNS, placement / clock tree / route (ns)
     - 0.280 / 0.467 / 0.711
     - 0.461 / -0.949 / 0.999
   * - Hold WNS after routing (ns)
     - 0.114
     - 0.105
   * - Standard cells / cell area (um²) after routing
     - 9,381 / 187,642
     - 9,278 / 186,613
   * - Tie-high / tie-low cells
     - 134 / 579
     - 344 / 579
   * - Clock ``clk`` latency and skew in the top, rising (ns)
     - 1.72 to 2.18, 0.45
     - 1.57 to 2.12, 0.55
   * - Flat timing, both levels: setup (slow), hold (fast) (ns)
     - +0.647, +0.061
     - +0.905, +0.061
   * - Clock insertion over all sinks at slow, window (ns)
     - 1.983 to 2.257, 0.275
     - 1.794 to 2.172, 0.378
   * - SRAM clock lead over its unit's registers, slow / fast (ns)
     - 0.135 to 0.217 / 0.063 to 0.084
     - 0.176 to 0.246 / 0.090 to 0.103

The worst route-stage setup path is the recovery check from ``rst_n`` to
``u_reset.part_rst_n[0]`` in both builds. The clock tree stage now ends at
-0.949 ns on ``rst_n`` to ``u_reset.part_rst_n[2]``, which sits in the north
margin, and the route stage's repair closes it. The worst hold path is the
reorder's read address into ``u_buffer1``'s B_ADDR in both builds, 9 ps
lower than at 2.1.

Not checked
-----------

- The incremental global route after the route stage's repairs now ends with
  one edge one track over its adjusted capacity, at (187.2, 928.8) um in the
  west column (``reports/6_route.congestion``). The router notes that the
  edge still has free tracks, and detailed routing is clean, but at 2.1 that
  route ended with none.
- The clock insertion check passes, but its window at slow widens by 0.10 ns
  to 0.378 ns (limit 0.7 ns), because the SRAM clock pins lead further. The
  lead was taken from the flat session's sink table, not from the SRAM path
  report of the release checks, and stays within the 0.3 ns allowance.
- Sign-off, the partition budgets and the IR drop check were not run on this
  layout.
