Scan controls in the flow
=========================

Run 5, the first top placement with every channel under 40 um, missed setup by
0.47 ns. All failing paths ran from the ``scan_en`` port into the partitions::

    2.86    2.86 ^ input external delay
    0.02    2.88 ^ scan_en (in)
    ...                       (16 inverters across the die)
    0.03    4.78 ^ u_part0/scan_en (pfb_part)
   -2.63    4.31   library setup time
   -0.47   slack (VIOLATED)

Diagnosis
---------

The flow times the functional mode with ``scan_en`` and ``scan_mode`` free, so
that the shift paths (Q to SCD) get hold repair together with the functional
ones. That also timed both controls as if they changed in every 7.14 ns cycle.
The partition's view carries the depth of its own ``scan_en`` tree as a setup
time of 2.63 ns at its pin, and the top added 1.9 ns of wire and inverters from
the north edge to ``u_part0``. Neither sign-off mode has such a path: ``func``
holds both controls at 0 and ``shift`` at 1. In the partition the same tree was
its worst path in run 2 (0.77 ns to spare), ahead of any functional path.

Fix
---

The flow now bounds paths from both controls by one shift period, 50 ns, and
takes them out of hold. They change only between test phases, at least one
shift period ahead of the next capturing edge. Their trees are still built for
fanout and slew by the design repair. The sign-off constraints are unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Block
     - Setup WNS (ns)
     - TNS (ns)
     - Worst path
   * - 2
     - pfb_part
     - 0.772
     - 0.000
     - ``scan_en`` tree to SCE
   * - 6
     - pfb_part
     - 1.264
     - 0.000
     - bank 2 read into its capture register
   * - 5
     - pfb_top
     - -0.469
     - -1.760
     - ``scan_en`` to ``u_part0``
   * - 7
     - pfb_top
     - 0.729
     - 0.000
     - core reset to the ring's ``requant_shift`` (recovery)

In run 7 the top's worst register path is the reorder buffer read into its
capture register (0.94 ns to spare), and the coefficient capture to the port
registers beside the partitions still has 3.27 ns. The partition views behind
run 7 were written from the placement of run 6, with the flow's constraints.

Not checked: the clock tree, routing and hold after the tree at either level.
