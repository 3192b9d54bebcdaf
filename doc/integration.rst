Integration notes
=================

``pfb_top`` is a hard block that sits behind the digital down-converter and
feeds the correlator. It takes the converter's four lanes on one valid-only
64-bit link and sends one channel of all four lanes per cycle on a
valid/ready link. A host sets it up and reads its status through a serial
register ring on its own clock. The outline is 2,925 x 2,040 um, and the
placement of its parts is in the plan (Floorplan).

Release 3.2 is commit bfd5855, the release to integrate. Every figure below
comes from its release build, a clean checkout built with ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` (runs/release_3_2.rst), unless it says
otherwise. One layout of each level is signed off in two grades, 140 MHz
(7.14 ns) and 160 MHz (6.25 ns).

Release 3.2
-----------

Release 3.2 mends two faults of the ring's commands and lays both levels out
again. For the chip this means:

- A coefficient write or a BIST start is no longer rejected when a single
  sample, not the last of its block, enters the input register as the
  command reaches ``clk``.
- The ring reset is taken on one ``ring_clk`` edge for all five ring nodes,
  so ``ring_clk`` must run while ``ring_rst_n`` is low. An update that the
  nodes have accepted completes through a ring reset. The interface
  specification (Resets) gives the edges at which the ring ignores its inputs
  and clears its segments.
- The GDS, abstracts, Liberty views, routed netlists and parasitics of both
  levels are new. The pins, the pin plan, the outlines, the strap ends and
  feed points, the partition budgets and the constraints of both grades are
  those of release 3.1.
- The clock insertion has moved, by up to 0.63 ns at slow, so the chip's
  tree must be balanced to the table under Insertion delay. Every other
  timing and power figure below is that of the 3.2 layouts.

Grades
------

The chip may clock the block at up to 160 MHz (6.25 ns) with the same pins,
pin plan, outline and strap ends, and with ``ring_clk`` and scan shift at
20 MHz. The function, the cycle latencies and the ring procedure are the same
in both grades.

- Two port budgets follow the period. ``rst_n`` and the ``clk`` scan ports
  have 2.856 ns outside the block at 140 MHz and 2.50 ns at 160 MHz (Timing
  at the pins). A chip that keeps its 140 MHz reset timing at 160 MHz misses
  by about 0.27 ns. The sample input keeps 3.2 ns, the correlator side
  3.6 ns and the ring ports 20 ns.
- The supply must carry more current at 160 MHz. At the testbench's
  sustained workload and the typical corner, sign-off's power check gives
  206.17 mW for the block at 140 MHz (41.06 mW a partition) and 235.50 mW at
  160 MHz (46.92 mW a partition), about 436 pJ per input sample in both
  grades.
- The abstract, the Liberty views, the GDS, the netlists and the parasitics
  serve both grades. The stand-alone SDC, the budgets and the flat timing
  results come for each grade. The ``func`` SDC of a level and corner is
  ``pfb_<level>_func_<corner>.sdc`` for the 140 MHz grade and
  ``pfb_<level>_func160_<corner>.sdc`` for the 160 MHz grade, and the
  ``shift`` SDC is common to both.

Power in the views
------------------

- Each of the three views of ``pfb_top`` gives the block's leakage at its
  corner as ``cell_leakage_power``, and ``clk`` and ``ring_clk`` each carry an
  internal power table. The rise and fall energies of a table add up to the
  block's energy per cycle of that clock at the testbench's sustained
  workload, leakage taken out, since a power tool charges a clock pin at both
  transitions with their mean. The power at either grade is then the energy
  times the frequency plus the leakage. SRAM power is inside, glitch power is
  not.
- The partition's views stay timing only, and must stay so. The top's own
  flow and sign-off read them and add each copy's own power, so power in
  them would count every copy twice.
- The views hold the functional workload. They are not an upper bound: the
  block draws about 4.0% of it per ``clk`` cycle when idle, and about
  1.5 times as much per cycle in scan shift, where every word gate is
  open (see the table below).
- The typical view is taken from sign-off's power of both levels. Sign-off
  gives the typical corner only, so the slow and fast views come from the
  project's own power run at each corner with sign-off's activity and that
  corner's cell and SRAM Liberty and parasitics. The fast view gives the
  highest power.

The block at the sustained workload, as the views give it (the energies are
those of the 140 MHz grade, and the 160 MHz grade's differ by 0.02%):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` energy per cycle (pJ)
     - ``ring_clk`` energy per cycle (pJ)
     - Leakage (mW)
     - Block at 140 MHz (mW)
     - Block at 160 MHz (mW)
   * - slow (1.08 V, 125 C)
     - 1,230.23
     - 18.38
     - 0.112
     - 172.78
     - 197.35
   * - typical (1.20 V, 25 C)
     - 1,468.63
     - 22.66
     - 0.025
     - 206.17
     - 235.50
   * - fast (1.32 V, -40 C)
     - 1,817.86
     - 27.61
     - 0.056
     - 255.21
     - 291.52

The typical figures are sign-off's, and the others come from the project's
runs. ``ring_clk`` runs at 20 MHz in both grades.

Idle and scan shift, which the views do not hold, from the project's power
runs on the idle bench run (``in_valid`` held low after the pipeline has
drained) and on a window of steady shifting in the scan shift simulation,
with a random pattern. Shift runs at 50 ns in both grades, and its figure
holds both clocks, since one shift cycle moves every chain.

.. list-table::
   :header-rows: 1

   * - Corner
     - Idle, ``clk`` energy per cycle (pJ), 140 / 160 MHz
     - Scan shift, energy per 50 ns cycle (pJ)
     - Workload, ``clk`` energy per cycle (pJ)
   * - slow
     - 47.52 / 47.48
     - 1,898.56
     - 1,230.23
   * - typical
     - 59.10 / 59.05
     - 2,262.72
     - 1,468.63
   * - fast
     - 72.00 / 71.94
     - 2,782.12
     - 1,817.86

When idle the ``ring_clk`` domain keeps its energy per ring cycle, and the
leakage is that of the table above. In shift the block draws about
45 mW at the typical corner (2,262.72 pJ per 50 ns), well below the workload's power, but a
chip that budgets energy per cycle must take the shift figure. These figures
come from ``make block-energy`` and the view figures from ``make handoff``
(runs/block_energy.rst, runs/power_views.rst).

Ports and clocks
----------------

The ports, their widths, clocks and formats are listed in the interface
specification (Top ports), and the ring map in its section Register ring. The
pins are grouped by edge. Positions are pin centers from the block's lower
left corner, in um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position
     - Pitch (um)
   * - west, facing the converter
     - ``in_data``, lane i beside ``u_part<i>``
     - Metal3
     - lane 0 from y = 206.64, each lane 499.8 above the one before
     - 8.4
   * - west
     - ``in_valid``, ``clk``, ``rst_n``
     - Metal3
     - y = 1,011.36 to 1,028.16, at mid-height
     - 8.4
   * - east, facing the correlator
     - ``out_valid``, ``out_ready``, ``out_first``, ``out_channel``,
       ``out_data``
     - Metal3
     - y = 989.52 to 1,050.00, at mid-height
     - 0.84
   * - south
     - ``ring_clk``, ``ring_rst_n``, ``ring_si``, ``ring_shift``,
       ``ring_update``, ``ring_so``
     - Metal4
     - x = 159.84 to 183.84
     - 4.8
   * - north
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - Metal4
     - x = 99.84 to 191.04
     - 4.8

Every signal pin is 0.2 um wide and reaches 1 um into the block. The pin plan
lists every pin of both levels with its edge, layer, center, size and bus
pitch. It is generated from the routed DEF by ``make pin-plan`` and checked
against the abstract that the chip reads.

Nothing of the block lies outside its outline. The top's core starts one row
(3.78 um) above the south edge, and the bounding box of the assembled GDS is
exactly the die, from (0, 0) to (2,925, 2,040).

In functional use ``scan_en`` and ``scan_mode`` are tied to 0. Scan shift sets
both to 1 and runs both clocks at 50 ns.

Ring procedure
--------------

The ring is 92 bits long. A shift moves ``ring_si`` into the top segment's
most significant bit, and ``ring_so`` carries the least significant bit of
the last partition's segment, so the host shifts an image in starting with
R[0] and reads the old contents out in the same order. Every update transfers
the whole control register of every node, so each image must carry the level
fields that the host wants (``requant_shift``, ``lane_mute``) and a 1 only in
the command bits that should act. ``ring_shift`` and ``ring_update`` are never
high in the same cycle.

Start-up:

#. Start ``clk`` and ``ring_clk`` and hold ``in_valid`` low.
#. Assert ``rst_n`` and ``ring_rst_n`` together for at least their minimum
   length, and release them. Wait the minimum time before the first ring
   access. Both are given in the interface specification (Resets).
#. Load the 64 coefficient words. For each word, shift in an image with
   ``coef_addr``, ``coef_word`` and ``coef_write`` = 1, then pulse
   ``ring_update`` for one cycle. The 92 shifts between updates already
   exceed the required spacing of updates. A full load takes about 6,000
   ``ring_clk`` cycles (0.3 ms).
#. Send one more update with every command bit 0, then shift the status out.
   ``cmd_rejected`` and ``update_refused`` must both be 0.
#. Start the input. The first four blocks after a reset are computed but not
   output. Once output has started, send an update with
   ``clear_status`` set in the top and in every partition segment, since the
   partitions' sticky bits are also set by the suppressed blocks.

Streaming:

- The input is expected at exactly 27 valid samples in every 32 cycles.
  Other patterns are accepted with the outcomes in the interface
  specification (Overrun).
- ``out_ready`` may drop at any time. A block whose start comes while the
  previous block is still being sent is dropped whole and counted in
  ``drop_count``. Every delivered block is complete.
- ``in_valid`` may stay low for any time. Output resumes with the next block
  as if the idle had not been there.

Reading status:

#. Shift in an image with every command bit 0 and the current levels.
#. Pulse ``ring_update``. Every node loads its status into its segment.
#. Shift 92 times, with the next image going in. The top's status is
   R[66:32] (R[70:32] from release 1.2 on) and partition i's is
   R[31 - 8i : 24 - 8i]. An event is seen if it happened at least 8
   ``ring_clk`` cycles before the update's edge.
#. From release 1.2 on, R[67 + i] is ``input_saturation`` of input i. When
   ``saturation`` is set, these bits tell the gain control which inputs
   clipped. Releases 1.0 and 1.1 read them as 0.

BIST and reload:

#. Stop the input and let the last block leave with ``out_ready`` high. BIST
   is accepted only while the datapath is empty.
#. Send an update with ``bist_start`` = 1. A status read that shows
   ``cmd_rejected`` means that the datapath was still busy. Clear the status
   and try again.
#. Read the status until ``bist_busy`` is 0 and ``bist_done`` is 1, then read
   ``bist_fail`` (one bit per SRAM, mapped in the interface specification).
   Samples sent during BIST are discarded and set ``bist_discard``.
#. Reload the 64 coefficient words, which BIST overwrote.
#. Restart the input. As after reset, the first four blocks are not output,
   and the status is cleared once output has started.

Clocks and resets
-----------------

``clk`` runs at up to 160 MHz: 7.14 ns in the 140 MHz grade and 6.25 ns in
the 160 MHz grade. ``ring_clk`` runs at 20 MHz in both. The two clocks are
asynchronous to each other, and the block needs no phase relation between
them. Both clocks must run while a reset is released, since each reset is
released through a synchronizer inside the block, and ``ring_clk`` must also
run while ``ring_rst_n`` is low, since the ring reset acts on its edges.

Both resets are active low and may be asserted asynchronously, together or
alone. Their minimum low times and the waits before the first transfer after
release are given in the interface specification (Resets), together with what
each reset alone does. No port accepts a transfer while the logic behind it
is in reset.

``clk`` should be delivered to the block's pin as to any other sink of the
chip's balanced tree, so that the block's registers see the same mean clock
arrival as those of the converter and the correlator. The chip's tree should
therefore reach the ``clk`` pin earlier than its own flops by the mean
insertion delay below.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the arrival of the active edge at every register and SRAM
clock pin of both levels, counted from the edge at the clock pin, in ns. The
``clk`` sinks are 1,622 in the top and 3,459 in each partition, and the
``ring_clk`` sinks are 180 in the top and 24 in each partition.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Top, min / mean / max
     - Partitions, min / mean / max
   * - ``clk``
     - slow
     - 2.214 / 2.492 / 2.703
     - 2.456 / 2.561 / 2.652
   * - ``clk``
     - typical
     - 1.408 / 1.583 / 1.651
     - 1.542 / 1.602 / 1.658
   * - ``clk``
     - fast
     - 0.937 / 1.073 / 1.121
     - 1.002 / 1.058 / 1.103
   * - ``ring_clk``
     - slow
     - 0.991 / 1.025 / 1.070
     - 1.002 / 1.027 / 1.058
   * - ``ring_clk``
     - typical
     - 0.628 / 0.660 / 0.686
     - 0.656 / 0.667 / 0.681
   * - ``ring_clk``
     - fast
     - 0.423 / 0.453 / 0.468
     - 0.452 / 0.463 / 0.471

- All three corners come from the flat timing sessions of
  ``make clock-insertion`` (see Flat timing below), in mode ``func``, which
  prints these figures for the top and the partitions apart. The slow and
  fast sessions are those of ``make flat-timing``, and mode ``shift`` gives
  the same arrivals. The typical session uses the nominal RC and is judged
  only for insertion and skew.
- The ``clk`` sinks span 2.214 to 2.703 ns at slow, a window of 0.489 ns.
  The earliest are the top's SRAM clock pins, which lead the read capture
  registers by design (plan, Clocking).
- The flat figures are late arrivals. They include the 5% late derate and the
  ``sg13g2_buf_4`` driver that the constraints put at every input, with the
  wire behind the clock pin up to the first clock buffer. Divided by 1.05 the
  figures give the arrival without derate.
- The timing views, which are what a chip's tools read, hold the insertion as
  the min and max clock tree path arcs of each clock pin, with neither derate
  nor driver. Each corner's view is written with that corner's own RC
  (max, nominal, min), as the flat run and sign-off use them. The table
  below gives the arcs of the hand-off views for a rising edge with zero
  transition at the pin, in ns.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Min arc
     - Max arc
   * - ``clk``
     - slow
     - 2.003
     - 2.469
   * - ``clk``
     - typical
     - 1.284
     - 1.522
   * - ``clk``
     - fast
     - 0.861
     - 1.036
   * - ``ring_clk``
     - slow
     - 0.823
     - 0.899
   * - ``ring_clk``
     - typical
     - 0.531
     - 0.586
   * - ``ring_clk``
     - fast
     - 0.366
     - 0.413

The hand-off also checks every clock-to-output arc of each view against the
mean clock arrival at the top's registers in sign-off's timing. The fastest,
``out_channel[4]`` on ``clk`` and ``scan_out[8]`` on ``ring_clk``, are
2.799 ns and 2.450 ns at slow, against mean arrivals of 2.374 ns and
0.976 ns (``timing/views_check.txt`` in the package).

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Its supply pins
are the TopMetal2 straps of the top's grid, which run east-west across the
block and carry nothing else. Positions are strap centers from the block's
lower left corner.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Width (um)
     - Centers, y (um)
     - Straps
     - Extent, x (um)
   * - VSS
     - TopMetal2
     - 6.0
     - 13.78 + 40k, 13.78 to 2,013.78
     - 51
     - 1.44 to 2,923.20
   * - VDD
     - TopMetal2
     - 6.0
     - 33.78 + 40k, 33.78 to 1,993.78, and 2,026.00
     - 51
     - 1.44 to 2,923.20

The straps alternate every 20 um, with 14 um of space between neighbours,
except at the north edge, where the last VDD strap (y = 2,026.00) lies
6.22 um above the last VSS strap. Below the straps, TopVia2 lands them on the
partitions' TopMetal1 supply pins (3.0 um wide at a 50.4 um pitch, running
north-south), on the top's own TopMetal1 straps in its columns, margins and
channels (the same width and pitch) and on the TopMetal1 straps over the top's
SRAMs (3.0 um at 16.8 um).

TopMetal2 is the top metal of the PDK, and the block's abstract obstructs
every layer, TopMetal2 included, over the whole outline. The chip's grid can
therefore reach the straps only at their ends:

- Join every strap at both ends, with TopMetal2 at least 6 um wide that runs
  in line with it. Each strap stops 1.44 um inside the west edge and 1.80 um
  inside the east edge, so the chip's metal has to reach that far into the
  outline to meet it.
- ``signoff/pfb_top_both.sources.toml`` lists the joins as sign-off takes
  them: the center of each strap's last 6 x 6 um, at both ends, 102 points a
  net. ``make power-sources`` writes it from the routed DEF, and the IR
  figures below are fed there and nowhere else.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of the supply per rail (36 mV) for the block, and it is
shared between the levels because their drops add. The chip's own drop up to
the ends of the straps comes on top of it. Every figure uses the testbench's
sustained workload at sign-off's power (206.17 mW for the block at 140 MHz,
41.06 mW for each partition copy) and gives the worse rail.

.. list-table::
   :header-rows: 1

   * - Share
     - Limit
     - Counted from
     - Sign-off, each level alone
     - Project check, both levels
   * - ``pfb_part``
     - 1.5% (18 mV)
     - its TopMetal1 pins
     - 0.045% (0.541 mV, VSS)
     - 0.062% (0.747 mV, VSS)
   * - ``pfb_top``
     - 1.5% (18 mV)
     - both ends of its TopMetal2 straps
     - 0.229% (2.75 mV, VSS)
     - 0.277% (3.329 mV, VSS, at the pins of ``u_part1``)
   * - both levels together
     - 3% (36 mV)
     - both ends of the top's straps
     - not judged
     - 0.340% (4.076 mV, VSS, a cell of ``u_part1``)
   * - ``pfb_top``, west ends alone
     - 
     - the west ends of its straps
     - not run
     - 1.136% (13.631 mV, VSS, the top's own cells); 1.298% at 160 MHz

- At 160 MHz the drop of both levels together is 0.388% (VSS; top's share
  0.317%, partition's 0.071%).
- The project's check (``make ir-drop-140``, ``-160``) solves each level with
  sign-off's power of every instance, fed at the same points. Each partition
  copy draws the partition's own sign-off power at its pins in the top, and a
  partition cell sees the top's drop at its copy's pins plus the partition's
  own.
- Sign-off reads the top's drop lower than the check does (2.75 mV against
  3.329 mV). Its solver draws a partition copy's current through the TopVia2
  arrays at the copy's west and east edges, as if the copy's supply pins were
  one node, while the check draws it evenly over all of them, as the
  north-south pins carry it. We take the check's figure as the block's.
- The west-only row is ``make ir-drop-west``, for a chip that joins one side
  only. It is a figure for planning, not a sign-off.

Current density
~~~~~~~~~~~~~~~

``make current-density`` holds every supply segment and via array of both
levels to the technology LEF's DC limits, at the currents of sign-off's IR
run of each level: the figure times the wire or pin width on a metal, and the
figure times the cuts on a via (0.4 mA for Via1 to Via4, 1.4 mA for TopVia1,
10 mA for TopVia2). The SG13G2 Process Specification (section 2.15, Maximum
Current Densities) gives the same figures per via and per um, rated for
11 years at 105 C. The check applies them at the typical corner's currents
without derating. No element of either level is over its limit. At 140 MHz:

.. list-table::
   :header-rows: 1

   * - Place
     - Worst element
     - Current (mA)
     - Share of its limit
   * - anywhere
     - a Metal1 VSS segment of the top, 0.26 um
     - 0.048
     - 18.3%
   * - partition supply pins
     - TopMetal1 pin of a partition (VSS)
     - 2.120
     - 4.7%
   * - strap ends
     - TopMetal2 at a west end (VSS, y = 773.78 um)
     - 2.405
     - 2.5%
   * - SRAM hookups
     - Metal4 VDD pin of a reorder buffer
     - 0.205
     - 3.6%
   * - the partition alone
     - a Metal1 VSS rail, 0.165 um
     - 0.022
     - 13.2%

At 160 MHz the worst element is the same Metal1 segment at 20.9%. The
current density with the west ends alone was not run. The check leaves out
signal nets, AC, RMS and peak current, the currents inside cells and macros,
and self-heating.

Timing at the pins
------------------

All budgets count from the mean clock arrival at the block's registers, as for
a neighbour on the same balanced chip clock tree. Every port is timed with a
``sg13g2_buf_4`` driver and a 20 fF load. The budget outside the block is
given as its latest time, and the earliest arrival of every input and the
hold time outside every output are 0, at the clock edge. The table is that of
the interface specification (Port timing), by grade.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, 140 MHz (ns)
     - ``func``, 160 MHz (ns)
     - ``shift`` (ns)
   * - ``in_data``, ``in_valid``
     - ``clk``
     - input delay 3.2
     - input delay 3.2
     - 20
   * - ``out_data``, ``out_channel``, ``out_first``, ``out_valid``
     - ``clk``
     - output delay 3.6
     - output delay 3.6
     - 20
   * - ``out_ready``
     - ``clk``
     - input delay 3.6
     - input delay 3.6
     - 20
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - ``clk``
     - 2.856 (40% of the period)
     - 2.50 (40% of the period)
     - 20
   * - ``ring_rst_n``, ``ring_si``, ``ring_shift``, ``ring_update``,
       ``ring_so``, ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 20 (40% of the period)
     - 20 (40% of the period)
     - 20

In ``shift`` both clocks run at 50 ns, and every port has 40% of that period.
``rst_n`` is also bound to one ``clk`` period from its budget to the reset
synchronizers, 7.14 ns or 6.25 ns, and ``ring_rst_n`` to 50 ns.

The mean ``clk`` arrival at the top's registers, from which these budgets
count, is 2.374 ns at slow, 1.507 ns at typical and 1.022 ns at fast in
sign-off's timing of the handed-off top, and that of ``ring_clk`` 0.976 ns,
0.628 ns and 0.431 ns.

Partition budgets
~~~~~~~~~~~~~~~~~

The partition has one budget set for each grade, a 50/50 split of the period
on every registered port, and the rule by which each placed copy is held to
it is in the plan (Partition port budgets). ``make partition-budgets`` checks
every pin of ``u_part0`` to ``u_part3`` from the flat timing, in both modes
at both corners, and passes in both grades. The split gives each side of a
``clk`` port 3.57 ns at 140 MHz and 3.125 ns at 160 MHz, and 25 ns to each
side of a ring port in both grades. The table gives the worst late and early
margin of each copy over both modes and corners of the 140 MHz grade, in ns.

.. list-table::
   :header-rows: 1

   * - Pins
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
   * - ``clk`` inputs
     - 2.432 / 0.170
     - 2.667 / 0.180
     - 2.676 / 0.159
     - 2.130 / 0.129
   * - ``clk`` outputs
     - 2.230 / 0.132
     - 2.464 / 0.159
     - 2.313 / 0.189
     - 2.543 / 0.194
   * - resets
     - 2.972 / 0.083
     - 3.035 / 0.083
     - 3.011 / 0.087
     - 3.130 / 0.033
   * - scan
     - 1.643 / 0.221
     - 1.578 / 0.246
     - 1.818 / 0.198
     - 1.614 / 0.194
   * - ``ring_clk`` inputs
     - 22.378 / 0.408
     - 22.754 / 0.347
     - 21.975 / 0.374
     - 22.110 / 0.343
   * - ``ring_clk`` outputs
     - 23.988 / 0.286
     - 23.902 / 0.312
     - 23.931 / 0.281
     - 2.393 / 0.818

- At 160 MHz every ``clk`` late margin is 0.445 ns less, and the least is
  1.133 ns (``u_part1``'s scan pins). The ring margins are those above.
- The late margin of ``u_part3``'s ring outputs is small because they run to
  ports of the top, whose output delay of 20 ns takes most of the
  partition's outside half.
- The least late margin is that of ``u_part1``'s ``scan_out[0]`` at slow,
  1.578 ns, and the least early margin that of ``u_part3``'s resets,
  0.033 ns.
- ``scan_en`` and ``scan_mode`` are constant in each mode and are not timed.
  ``fft_first`` and ``fft_valid`` of ``u_part1`` to ``u_part3`` drive nothing,
  since the top takes both from ``u_part0``.
- Every switching partition pin has a ``sg13g2_buf_4`` of the top beside it,
  ahead of an input and behind an output, with an antenna diode on the short
  net between them. The partition is signed off with each input driven by a
  ``sg13g2_buf_4`` fed by an edge of 1.0 ns with 5 fF outside the pin, and
  each output loaded with 20 fF. In the four contexts every input transition
  stays within what the partition saw alone, and no output carries more
  than 12.65 fF (``fft_data[27]`` of ``u_part2``). The least transition
  margin is 0.006 ns, at ``ring_si`` of ``u_part0`` at slow.

Constraints
-----------

The SDC of each level and mode is in constraints/. It takes each clock's
budget reference from sign-off's helper, which finds the register nearest the
mean clock arrival once the tree is built, and the chip's tools do not have
that helper. The hand-off therefore carries a stand-alone SDC for each level,
mode, corner and grade, in which every port delay is a number against the
clock's own edge. Each file is written in a session that reads the hand-off
netlist and the parasitics of its corner, and the committed SDC as sign-off
reads it. The reference register's late arrival goes with each ``-max`` delay
and its early arrival with each ``-min`` delay. Comments and the reasons of
the timing exceptions are kept, and every file names its reference register
and ends with ``set_propagated_clock``.

Each file is then read alone in a fresh session, and its WNS and TNS must
equal those of the committed SDC and of sign-off's report within 1 ps. All
18 files do, against 24 sign-off figures of the four configurations, with
TNS 0 in every run.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS, slow
     - Hold WNS, fast
   * - ``pfb_part``
     - ``func``
     - +0.991
     - +0.064
   * - ``pfb_part``
     - ``func160``
     - +0.101
     - +0.064
   * - ``pfb_part``
     - ``shift``
     - +22.451
     - +0.064
   * - ``pfb_top``
     - ``func``
     - +0.932
     - +0.095
   * - ``pfb_top``
     - ``func160``
     - +0.042
     - +0.095
   * - ``pfb_top``
     - ``shift``
     - +26.369
     - +0.095

Flat timing
-----------

The flat timing run times both levels together, as the chip will see them.
``make flat-timing`` runs ``scripts/flat_timing.tcl`` in the layout tool:

- Both levels' routed netlists are linked into one ``pfb_top``. The
  partition's netlist defines the module that the top instantiates four
  times.
- The partition's parasitics are read once for each instance
  (``read_spef -path u_part0`` to ``u_part3``), and the top's for the rest.
- Each mode (``func``, ``func160``, ``shift``) at each corner gets a session of its own:
  slow with the max RC and fast with the min RC. A session reads the mode's
  SDC with its 5% derates, propagates the clocks and reads the parasitics
  again after the SDC, since a load that the SDC sets is otherwise timed
  without them.
- A session stops with an error if any driver with loads has no parasitics.
- Each session writes the worst setup and hold slack, every partition pin
  with the figures that its budget is judged on, and the arrival at every
  register and SRAM clock pin.

The RC corners come from ``scripts/extract_corners.tcl``. It extracts each
level's routed DEF in OpenROAD with the resistance of every layer and cut
taken from the technology LEF, as sign-off does, and the parasitics equal
sign-off's net by net. That extraction is the nominal corner. The max and min
corners scale its capacitance by 1.12 and 0.88 and keep the resistance, as
sign-off's corners do.

Results in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - slow
     - +0.931
     - +0.242
   * - ``func``
     - fast
     - +2.528
     - +0.064
   * - ``func160``
     - slow
     - +0.041
     - +0.242
   * - ``func160``
     - fast
     - +1.638
     - +0.064
   * - ``shift``
     - slow
     - +26.307
     - +0.242
   * - ``shift``
     - fast
     - +28.506
     - +0.064

No path has negative slack, and TNS is 0 in every session. Each level alone,
sign-off gives setup +0.991 ns for the partition and +0.932 ns for the top
at slow at 140 MHz (+0.101 ns and +0.042 ns at 160 MHz), and hold +0.064 ns
and +0.095 ns at fast.

At slow the worst path is the read of the reorder buffer
``u_reorder.u_buffer1`` into its capture register
(``u_reorder.read_data[49]``), in the flat run as in the top's own sign-off.
At fast it is the hold of a history bank's write address inside each
partition (``u_history.write_index[8]`` to ``u_history.u_bank2``), which
the partition's own sign-off gives too. Before the top's ECO stage, the flat
run at 160 MHz missed by 0.015 ns on ``out_ready`` into the framer's output
gate, since the flat budget reference lies later than the top's own. The
ECO stage mends it (runs/release_3_2.rst).

Hand-off
--------

``make handoff`` collects what integration takes in ``build/handoff``, with a
manifest of each file's SHA-256 and size. A missing, empty or unlisted file
stops it. The readback compares with the sign-off reports and runs only when
the report of the handed-off top says PASS, so ``make signoff`` builds the
package after the sign-off runs of all four configurations. The package of
the release 3.2 build holds 56 files and names commit bfd5855.

.. list-table::
   :header-rows: 1

   * - Path
     - Contents
   * - ``layout/``
     - the assembled top GDS and the top's abstract (LEF)
   * - ``timing/``
     - the top's Liberty views at slow, typical and fast with the block's
       power, the check of their clock arcs, the power figures
       (``power.json``) and the check of the views' power with its runs on
       faulty views
   * - ``netlist/``
     - both levels' routed netlists
   * - ``parasitics/``
     - each level's SPEF at max, nominal and min RC
   * - ``partition/``
     - the partition's abstract and Liberty views, which the top's own timing
       reads
   * - ``constraints/``
     - the stand-alone SDC of each level, mode and corner, and their readback
   * - ``budgets.json``
     - the port budgets by level, mode and pin group, and the worst margins of
       each partition context
   * - ``pin_plan.rst``
     - every pin of both levels with edge, layer, position and pitch
   * - ``flat_timing/``
     - slack by mode and corner, the partition budget check with its per-pin
       table, clock insertion and skew, and the worst paths of each session
   * - ``MANIFEST``
     - the commit, and each file's checksum and size

Open points
-----------

- A core reset loses an update that is still in flight, and the host is not
  told by ``update_refused``. After any core reset the host repeats the
  updates that it issued in the 8 ``ring_clk`` cycles before it, and reloads
  the control levels.

What was not run, or rests on an estimate:

- Sign-off judges the IR drop of each level alone. The figure of both levels
  together comes from the project's own check, with sign-off's power.
- The current-density check takes sign-off's currents, which crowd each
  partition copy's current onto its edge vias (see Static IR drop). Those
  vias are therefore judged at more than their share, and the pins between
  them at less.
- The current density with the straps fed at their west ends alone was not
  run.
