First routing of both levels
============================

Runs 9 to 14 take both levels at ``FFT_WIDTH`` = 14 (commit f7486f2) through
scan stitching, the clock trees, hold repair, routing and fill to a merged
GDS. The partition is routed first. Its abstract and its timing views per
corner, written from the routed and extracted partition, then stand for the
four copies at the top.

South pins of the partitions
----------------------------

The partition (run 9) routed clean, but the top (run 10) ended with 32 shorts
on Metal4, eight at each partition, all on the south pins::

    violation type: Short
        srcs: net:net3079 inst:u_part0
        bbox = (1398.1400, 39.2700) - (1398.3400, 40.9000) on Layer Metal4
    [WARNING DRT-9910] 32 violations are left after 4 rounds; this layout does not close.

The partition's core started at its south edge, so the Metal1 rail of the
first row and the grid's via stacks reached 0.22 to 0.63 um below the die.
The abstract blocks every layer that the partition uses over its whole extent,
so its obstructions began below the pins, and the top's wires could not reach
them::

    LAYER Metal4 ;
     RECT  0 -0.63 2415 460 ;

The core now starts one row above the south edge, which keeps every shape of
the partition inside its die. The abstract's obstructions then start at 0, and
the top routed without a violation. The partition loses two rows and is 0.9
points fuller.

Crowding in the west column
---------------------------

Run 10 also ended its global route with 7 tracks of overflow on 6 gcell edges,
all upright edges at the west column's east side beside the channel mouth
between ``u_part1`` and ``u_part2`` (x 187 to 223 um, y 965 to 1037 um)::

    violation type: Vertical congestion
        srcs: net:_01696_ net:_03954_ net:net1303 ... net:u_schedule.sample_index\[9\]
        comment: capacity:8 usage:10 congestion:2
        bbox = (187.2000, 979.2000) - (194.4000, 986.4000) on Layer -

The partitions block every routing layer, so the coefficient, sample and read
buses run north and south in the 220 um west column alone, and at mid-height
they meet the clock root and the schedule's wires that turn east into the
channel. We judged the choices at global route on the same tree:

.. list-table::
   :header-rows: 1

   * - Placement density
     - Adjustment Metal2 / Metal3 / above
     - Overflow (tracks)
     - Tightest place
   * - 0.68
     - 0.65 / 0.5 / 0.15
     - 7
     - 97%
   * - 0.60
     - 0.65 / 0.5 / 0.15
     - 6
     - 97%
   * - 0.68
     - 0.5 / 0.4 / 0.1
     - 0
     - 100%
   * - 0.68
     - 0.55 / 0.5 / 0.0
     - 0
     - 102%

Spreading the cells does not help, because the column is full of macro and
bus. The top now keeps 0.5, 0.4 and 0.1 of the tracks in hand. The partition
keeps 0.65, 0.5 and 0.15, where it had no overflow.

Results
-------

Runs 12 (partition) and 14 (top). Sign-off's slack and electrical checks pass
on both, with extracted parasitics at each corner in both modes. The top is
timed by the partition's views, not flat.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
   * - pfb_part
     - func
     - 0.900 / 1.869 / 2.383
     - 0.257 / 0.137 / 0.067
   * - pfb_part
     - shift
     - 22.330 / 23.299 / 23.813
     - 0.257 / 0.137 / 0.067
   * - pfb_top
     - func
     - 0.864 / 1.965 / 2.477
     - 0.036 / 0.123 / 0.049
   * - pfb_top
     - shift
     - 26.941 / 28.114 / 28.759
     - 0.036 / 0.123 / 0.049

TNS is 0 everywhere. The partition's worst setup path is ``rst_n`` into the
FFT's output registers (recovery), and the top's is the reorder buffer read
into its capture register, at 0.86 ns as the plan's read budget foretold. The
top's worst hold is at the slow corner, into the reorder buffer's data pins
(0.036 ns), since the flow repairs hold at the fast corner only.

.. list-table::
   :header-rows: 1

   * - Level
     - Global route overflow
     - Router violations
     - Antenna violations
     - Utilization
     - Cells
   * - pfb_part
     - 0
     - 0
     - 0
     - 55.80%
     - 20,423
   * - pfb_top
     - 0
     - 0
     - 0
     - 81.74% (macros and partitions included)
     - 8,972

Clock trees
-----------

The partition's root gate sits just inside its clock pin, and the tree below
it has 508 buffers for 3,337 sinks, the bank clock pins included. The top's
tree has 448 buffers and reaches the four partition pins early by the
partitions' own insertion, which their views give. Latencies at the slow
corner, with the 5% derates, from the extracted layouts:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow (ns)
     - Fast (ns)
   * - partition, from its pin
     - 1.09 to 1.31
     - 0.47 to 0.57
   * - partition pins in the top
     - 0.84 to 0.98
     - 0.37 to 0.43
   * - partition registers and banks, from the top's clk
     - 1.93 to 2.29
     - 0.84 to 1.00
   * - top registers and SRAMs
     - 1.95 to 2.36
     - 0.82 to 1.01
   * - all sinks of both levels
     - 1.93 to 2.36 (0.43 window)
     - 0.82 to 1.01 (0.19 window)

Insertion is about 2.1 ns, under the plan's aim of 3 ns and well inside the
5.1 ns limit, and every sink lies in a window of 0.43 ns against 0.7 ns. The
partition rows are sums of the two levels, since nothing but our own reading
times the levels together yet.

Scan
----

The chains are stitched after global placement by ``flow/scan_stitch.tcl``.
The partition's chains 0 and 1 hold 1,664 and 1,665 flops and chain 2 the 24
``ring_clk`` flops. At the top the clk segments hold 27 to 385 flops ahead of
the partition chains, and chain 8 holds 176 top ``ring_clk`` flops ahead of the
four partitions' chain 2. Every synchronizer's first stage sits just ahead of
its second stage. The order of every chain is written to ``scan_chains.txt``
in each level's build folder. The placed partition is still equivalent to the
RTL with ``scan_en`` at 0, and its floorplan rules pass.

Not checked
-----------

Sign-off was run for slack and electrical only. The decks (DRC, LVS),
routing, antennas, the grid and IR drop, power, clocks and the rest are not run
yet, nor is flat timing across the levels, a scan shift simulation or the
idle-power ratio. The partition's figures at the top rest on its abstract and
views.
