First top placement
===================

Run 4 placed the top around the four partitions, each read as the abstract and
the per-corner timing views of the placed partition of run 2. Its figures are
estimates: the partition views come from a placement with ideal clocks, not from
a routed partition.

The die is 2,785 x 2,040 um: a west column of 220 um, the partition width of
2,275 um and an east column of 290 um, with the four partitions stacked south to
north and margins of 40 um. Each partition origin was snapped to the Metal3
track grid on its own, which left the channel between u_part1 and u_part2 at
40.22 um, over the limit of 40 um. From run 5 on, each partition is placed from
the one below it and snapped down, so every channel is 39.8 um. The coefficient store is at
mid-height in the west column (R90) and the two reorder buffers around
mid-height at the east edge (R270), all with their pins towards the partitions.

Coefficient path
----------------

The plan leaves no cycle spare on the coefficient path, so the capture,
rotation and port register wire was to be checked at the first placement. With
the port registers placed by timing, the worst of them has 3.27 ns to spare at
the slow corner::

    u_coef.coef_data[157]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.39    3.12    3.27 (MET)

Other paths
-----------

- The worst setup path (0.41 ns to spare) is the flow-only ``scan_en`` tree
  into the partitions.
- The reorder buffer read into its capture register has 0.78 ns to spare.
- The partitions' ``coef_data`` inputs have 5.3 ns to spare against their
  half-period budget.
- Hold at the fast corner reads -0.267 ns with ideal clocks. It is repaired
  after the tree.

Not checked: the clock tree, routing, the grid's IR drop and any flat timing.
The grid builder warned 73 times that it found no room for a TopMetal1 to
TopMetal2 via near the east edge of the die, which the grid check does not
count as a fault, since every shape is connected. It is still to be looked at.
