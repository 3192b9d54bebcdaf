Supply rails beside the partitions
==================================

The top routed in run 14 failed the project's IR drop check on both rails.
The partitions and their pins were well inside the budget, but the top's own
cells in the channels were not::

    VDD: top's own worst 342.86 mV (28.57%) at u_reorder.address_valid$_DFF_PN0_
    MISS: VDD drop to the top's own cells is 28.57% at u_reorder.address_valid$_DFF_PN0_, over 3.0%
    VSS: top's own worst 147.42 mV (12.28%) at clkbuf_10_1_0_clk
    MISS: VSS drop to the top's own cells is 12.28% at clkbuf_10_1_0_clk, over 3.0%
    ir_drop_combined_pct 28.571

Sign-off's own drop check, which uses the workload's power, failed on VDD
too::

    fail drop/VDD: 1.9403 % (at most 1.5), 23.3 mV at u_reorder.read_next[0]$_DFF_PN0_ (1444.37, 1002.19)

Diagnosis
---------

Every cell of the top that dropped more than the level's 18 mV share sat in
one of four rows beside a partition, VDD in two and VSS in the other two. In
the channel from y 499.9 to 539.7 um the TopMetal1 straps ran from y 507.0 to
533.6 um (VDD) and 505.9 to 533.0 um (VSS). Untrimmed, the grid cuts them 3.28
um short of each partition, at 503.18 and 536.42 um. The rails of that channel
lie every 3.78 um from 502.74 to 536.76 um, so the VDD rail at 502.74 um and
the VSS rail at 536.76 um had no via at all. They were fed only along Metal1
from the columns at both ends, about 2,400 um away.

The default row cut had left four rows within 3 um of a partition across its
whole width:

.. list-table::
   :header-rows: 1

   * - Row (y, um)
     - Place
     - Gap to the partition (um)
     - Rail without a via
     - Cells (run 14)
   * - 34.02 to 37.80
     - south margin, below ``u_part0``
     - 2.10
     - VSS at 37.80
     - 45
   * - 502.74 to 506.52
     - above ``u_part0``
     - 2.84
     - VDD at 502.74
     - 14
   * - 532.98 to 536.76
     - below ``u_part1``
     - 2.94
     - VSS at 536.76
     - 26
   * - 1001.70 to 1005.48
     - above ``u_part1``
     - 2.00
     - VDD at 1001.70
     - 167

The upper channel and the north margin already started 3.78 um or more from
the partitions.

Fix
---

The floorplan now cuts the rows 3.3 um clear of every macro above and below,
so the four rows above are gone and every remaining rail lies under the
straps' reach. Two short rows beside the reorder buffers went too, both inside
the buffers' keep-outs. The grid, the partitions and the channels (39.8 um)
are unchanged. The channels keep 7, 8 and 8 rows over the partitions' width,
and each margin keeps 9. The grid now reports a via on every rail beside the
partitions.

Run 15 is the top rebuilt from the floorplan with the RTL of commit ec6b605,
on the same partition views. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - top's own drop, VDD (project check, activity 0.2)
     - 342.86 mV (28.57%)
     - 2.07 mV (0.17%)
   * - top's own drop, VSS
     - 147.42 mV (12.28%)
     - 4.76 mV (0.40%)
   * - partition pins and partition, VDD / VSS
     - 2.04 / 1.67 mV
     - 2.04 / 1.67 mV
   * - ``ir_drop_combined_pct``
     - 28.571
     - 0.396
   * - sign-off drop, VDD / VSS (workload power)
     - 1.94% / 1.05%
     - 0.075% / 0.11%
   * - setup / hold WNS after routing (ns)
     - 0.862 / 0.052
     - 0.979 / 0.061
   * - flat setup / hold slack, both levels (ns)
     - 0.843 / 0.021
     - 0.860 / 0.054
   * - cells, utilization
     - 8,972, 81.74%
     - 8,846, 81.72%
   * - detailed route wire length
     - 923,482 um
     - 876,873 um
   * - router violations
     - 0
     - 0

The top's own worst drop is now in the west column, well inside the level's
1.5% share on both rails. Sign-off
passes slack, electrical, grid, IR, routing and antenna on run 15. The flat
timing and the routed floorplan rules also pass.

Antenna diodes at the partition boundary
----------------------------------------

The partition's abstract carries antenna figures for its pins, unlike an
abstract written by OpenROAD. Each partition input already has a diode beside
its pin inside the partition, which its abstract shows as a diffusion area of
2.0154 um², and the top puts a diode beside each gate that a partition output
drives (140 in run 15). No further diodes were added. The kit's antenna deck,
made stricter as the sign-off notes on closing describe for ihp-sg13g2 (a
driver that only a higher metal joins does not count), found nothing in the
merged GDS of run 15.

Not checked
-----------

The drop figures are static, and the project's check takes an activity
estimate of 0.2. The kit's DRC, LVS and the full sign-off were not run on run
15. The top's first row still has its VSS rail on the south edge of the die,
and the VSS straps that feed it reach 0.63 um below the die, as in run 14. RTL
committed after ec6b605 is not in this layout.
