Closure under the limits locked at the RTL freeze
=================================================

Both levels were signed off at commit 14788d7. The limits locked at the RTL
freeze added the outlines as goals and set the top's ceiling at 11,000 cells,
and new project checks were added: every partition pin against its budget in
each placed context, antennas on the nets that cross a partition edge, the
scan chains in the floorplan rules, and the IR drop of both levels together
from the workload's activity. This record covers what those checks found on
the layouts of 14788d7, what was changed, and the runs that led to the
layouts of commit 6e36e2c (runs 23 to 29 in runs/runs.csv).

What the new checks found
-------------------------

- Partition budgets (runs/partition_budgets.rst): 2,036 pin misses over the
  four contexts. Every switching input saw a slower transition than the
  ``sg13g2_buf_4`` that the partition assumed (up to 0.68 ns against
  0.04 ns), because the top drove the pins from its own registers across
  long wires. 78 outputs carried up to 147 fF against 20 fF. ``scan_out[0]``
  and ``scan_out[1]`` of every instance were late in ``func`` by up to
  1.01 ns, because the top's chains ran from them straight to its
  ``scan_out`` ports, whose own output delay left too little of the period.
- Layout below the die: the top's first row sat on the south edge, so its
  Metal1 rail and the TopMetal1 straps reached 0.63 um below the die.
- Extraction: the flow extracted with the platform's correlation RC, which
  lowers every cut's resistance tenfold, and the project's RC corners scaled
  resistance as well as capacitance. Net by net, the layout tool's
  extraction gave the partition 5.2% more capacitance than sign-off's.
- Channels (runs/channels.rst): the middle channel held 343 cells, mostly the
  reorder's control logic, although the plan keeps the channels free of
  logic.
- Antennas (runs/boundary_antennas.rst): the strict antenna deck found no
  marker on the top's GDS, but only because each of the ten gates that would
  break the rule happened to have a diode placed beside it.

Changes
-------

- Boundary buffers (``flow/boundary_buffers.tcl``): every switching pin of
  each partition gets a ``sg13g2_buf_4`` of the top beside it, ahead of an
  input and behind an output, and a diode on the short net between them. The
  top's long wires then join only top cells.
- The partition's SDC states what its inputs see in the top: a
  ``sg13g2_buf_4`` fed by an edge of up to 1.0 ns, with 5 fF of wire and
  diode.
- Each top ``clk`` chain ends on a top flop beside the scan outputs.
- The channels are hard keep-outs until the logic has been legalized.
- The top's core starts one row above the south edge.
- Both levels extract with the technology LEF's resistances. The RC corners
  of the project's checks, the partition's timing views and the hand-off are
  extracted in OpenROAD from the routed DEF, which equals sign-off's
  extraction net by net, with the capacitance scaled by 1.12 and 0.88 and the
  resistance unscaled.
- A partition chain keeps a synchronizer's two stages together when the
  west/east split would part them. The new placement of run 23 split one for
  the first time, and the stitch stopped on it.

Runs
----

Run 24 took the boundary buffers with a transition limit of 0.5 ns over the
whole top, so that no boundary buffer would see a slow edge. It routed with
+0.759 ns. Run 26, the same flow on the partition views of run 25, missed by
0.656 ns: the limit had turned the ``rst_n`` net into a chain of 20
``sg13g2_buf_16`` from the west pin to the reset registers beside the
partitions, and its recovery path to ``u_reset.part_rst_n`` lost 2.3 ns in
them. The limit was dropped (run 27, +0.492 ns). The worst edge into a
boundary buffer was then 0.81 ns, and the partition's transition check still
missed on 9 pins, by up to 9 ps, against a driver fed by 0.6 ns. The
partition's assumed edge went to 1.0 ns, which covers the worst edge found
(runs 28 and 29).

.. list-table::
   :header-rows: 1

   * - Figure
     - Layouts of 14788d7
     - Layouts of 6e36e2c
   * - partition budget misses (pins, four contexts)
     - 2,036
     - 0
   * - flat setup, ``func`` slow (ns)
     - +0.499
     - +0.855
   * - flat hold, ``func`` fast (ns)
     - +0.062
     - +0.055
   * - ``clk`` insertion, slow (ns)
     - 2.42 to 2.65
     - 2.15 to 2.41
   * - ``clk`` skew window, slow (ns)
     - 0.226
     - 0.261
   * - strict antenna markers on the top's GDS
     - 0
     - 0
   * - top cells after routing
     - 8,770
     - 9,257
   * - partition cells after routing
     - 20,392
     - 20,221

The 14788d7 flat figures are those with the extraction of commit 2fb4be8, so
that both columns are extracted alike. The top has 586 boundary buffers and
diodes more than before, and fewer repair buffers.

What is not covered here
------------------------

- The release build of commit 9fe2290, from a clean checkout, has the same
  partition as run 28 but another top than run 29, whose placement had been
  kept from an earlier run (the placement stamp left out the partition's
  views). Its sign-off and project-check figures are in runs/release.rst.
- Global routing of the top ends with one track of overflow on one gcell
  edge, and detailed routing then ends with no violation.
