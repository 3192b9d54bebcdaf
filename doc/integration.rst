Integration notes
=================

``pfb_top`` is a hard block that sits behind the digital down-converter and
feeds the correlator. It takes the converter's four lanes on one valid-only
64-bit link and sends one channel of all four lanes per cycle on a
valid/ready link. A host sets it up and reads its status through a serial
register ring on its own clock. The outline is 2,925 x 2,040 um, and the
placement of its parts is in the plan (Floorplan).

Release 2.0 is commit 2436bcc. Every figure below comes from its build, a
clean ``make signoff THREADS=8`` (runs/release_2_0.rst), unless it says
otherwise. The top that is handed off is the layout of the saturation ECO
(``pfb_top_input_saturation``), the functional ECO of release 1.2 (commit
fb2f5a9) that adds the per-input saturation bits to the top's status. The
project's checks below ran on that layout. What release 2.1 (commit
ffa09c0) changes for the chip is under Release 2.1, what release 3.0
(commit 85f7e51) changes is under Release 3.0, and what release 3.1 (commit
5a9da8a), the release to integrate, changes is under Release 3.1.

Release 2.0
-----------

Release 2.0 lays the partition out again to cut its power at the workload.
FFT stages 0 to 3 keep their delay lines as addressed words, each behind a
clock gate of its own, instead of shift registers (plan, FFT delay lines).
Function, latency and every port behave as in release 1.2. The top, its
strap ECO and the saturation ECO were built again around the new partition
views by the same scripts. For the chip this means:

- The pins, the pin plan, the outline, the partition budgets and the
  constraints are those of release 1.2. The pin plan generated from the 2.0
  routed DEFs differs only in the commit that it names.
- The GDS is new.
- The Liberty views of the top and of the partition are new. Their timing
  arcs and clock insertion have moved (see Insertion delay and Timing at the
  pins).
- Power has dropped. The views hold no power tables, so the figures are given
  here, from sign-off's power check at the testbench's sustained workload and
  the typical corner.

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - 1.2
     - 2.0
   * - ``pfb_part``, each of the four copies
     - 53.64
     - 41.06
   * - block, with the saturation ECO (handed off)
     - 256.0
     - 206.23
   * - block, ``pfb_top`` without the ECO
     - 255.8
     - 206.07

Release 2.1
-----------

Release 2.1 builds the top again from one RTL and one set of scripts. The
saturation status of release 1.2 is now in the top's RTL, and the power grid
script lays the north VDD strap that the 1.1 ECO drew, so one make run gives
the handed-off top with no ECO stage. The 2.1 top RTL is proved equal to the
2.0 top with the saturation patch (``make fold-proof``). Inside the top, the
SRAM clock pins now lead their units' registers, the ``ring_clk`` tree is
shallower, the reorder's control registers sit beside its buffers and the
top's scan segments are balanced (plan, Release 2.1). For the chip this
means:

- The top's GDS, abstract (LEF), Liberty views at the three corners, routed
  netlist and parasitics are new.
- The pins, the pin plan, the outline, the partition budgets and the
  constraints are those of release 2.0. The function is that of 1.2 and 2.0,
  with ``input_saturation`` in status bits 38:35.
- The straps end where they did. The committed feed points
  (``signoff/pfb_top_both.sources.toml`` and
  ``signoff/pfb_top_west.sources.toml``) are unchanged, and ``make
  power-sources-check`` found them equal to those written from the 2.1
  routed top.
- There is no ECO stage and no ECO configuration. The top that is handed off
  is ``pfb_top`` as routed.
- The partition is that of release 2.0 byte for byte, with the same GDS,
  abstract, Liberty views, netlist and parasitics.
- Each ``clk`` scan chain holds 201 of the top's flops, 1,926 or 1,927 flops
  with the partition's. At 2.0 the top's segments held 51 to 380. The chain
  count, the scan ports and the make-up of each chain (a top segment, then
  a partition chain) are unchanged.

The figures below come from the release 2.1 build (clean checkout of
ffa09c0, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``;
runs/release_2_1.rst), which gave SIGNOFF PASS on both levels, and from
``make sram-paths`` on the same top layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - block power at the workload, typical (mW)
     - 206.23
     - 205.39
   * - ``pfb_part`` power, each copy (mW)
     - 41.06
     - 41.06
   * - ``pfb_top`` alone, ``func`` setup WNS at slow (ns)
     - +0.841
     - +0.622
   * - ``pfb_top`` alone, ``func`` hold WNS at fast (ns)
     - +0.032
     - +0.094
   * - ``pfb_top`` alone, ``shift`` setup WNS at slow / hold WNS at fast (ns)
     - +26.287 / +0.032
     - +26.338 / +0.094
   * - ``pfb_part``, ``func`` setup WNS at slow / hold WNS at fast (ns)
     - +1.114 / +0.061
     - +1.114 / +0.061
   * - mean ``clk`` arrival at the top's registers, slow / typical / fast (ns)
     - 2.320 / 1.463 / 0.983
     - 2.080 / 1.318 / 0.885
   * - mean ``ring_clk`` arrival at the top's registers, slow (ns)
     - 1.521
     - 0.953
   * - static IR drop, ``pfb_top`` alone, sign-off, worse rail
     - 0.164% (1.963 mV, VSS)
     - 0.163% (1.95 mV, VDD)
   * - worst hold into a top SRAM at fast (ns)
     - +0.0317
     - +0.1387
   * - worst SRAM read into its capture register at slow (ns)
     - +0.8408
     - +0.9594

- The power is sign-off's power check at the testbench's sustained
  workload and the typical corner, with each partition copy at the 41.06 mW
  of its own run.
- The top's worst ``func`` figure at slow is now a recovery check, ``rst_n``
  to ``u_reset.part_rst_n[0]``. Its worst setup path proper is +0.854 ns. The
  worst hold at fast is ``scan_in[2]`` to ``u_coef.memory_data[30]``, and it
  meets the +0.060 ns that the plan asks of 2.1.
- The mean arrivals are sign-off's, the reference from which the port
  budgets count (see Timing at the pins). The ``clk`` figures are 0.10 to
  0.24 ns earlier than at 2.0, so the chip's clock tree must be balanced to
  the 2.1 insertion given below, not to the 2.0 table under Insertion delay.
- The SRAM rows come from ``make sram-paths`` (slow with max RC, fast with
  min RC). The worst hold at 2.0 was ``u_reorder.read_address[5]`` to B_ADDR
  of ``u_reorder.u_buffer0``, and at 2.1 it is ``u_reorder.read_address[2]``
  to B_ADDR of ``u_reorder.u_buffer1``. The SRAM clock pins lead their
  units' mean register arrival by 0.135 to 0.217 ns at slow and 0.063 to
  0.085 ns at fast, against 0.038 to 0.057 ns and 0.021 to 0.025 ns at 2.0.

The project's checks on the 2.1 layouts, from the same build:

- Flat timing across both levels: setup +0.647 ns (func, slow), hold
  +0.061 ns (func, fast, inside a partition).
- Clock insertion over every flop and SRAM of both levels: 1.983 to
  2.257 ns at slow, a window of 0.275 ns (2.0: 2.326 to 2.560 ns, 0.234 ns).
  The ``ring_clk`` tree reaches the top's registers at 1.001 ns on average at
  slow (2.0: 1.513 ns).
- IR drop of both levels together, both strap ends fed: 0.341% (VSS; top's
  share 0.278%, partition's 0.064%). The figure with the west ends alone is
  given for the 3.0 layout under Release 3.1.
- Current density: no element over its limit, the worst at 17.1% (a Metal1
  VSS segment of the top).
- The stand-alone SDC of every level, mode and corner reads back sign-off's
  slack on the hand-off netlists (HAND-OFF SDC READBACK PASSED, 12 runs), and
  the timing views pass their check (3 views).

The chip's clock tree must be balanced to these insertions, not to the 2.0
table under Insertion delay, which the sections below still give for
reference where no 2.1 table replaces it.

Release 3.0
-----------

Release 3.0 adds a 160 MHz grade. The chip may clock the block at up to
160 MHz (6.25 ns) with the same pins, pin plan, outline and strap ends, and
with ``ring_clk`` and scan shift at 20 MHz as before. One layout of each level
is signed off in both grades, and the function, the cycle latencies and the
ring procedure are the same in both. For the chip this means:

- Two port budgets follow the period. ``rst_n`` and the ``clk`` scan ports
  have 2.856 ns outside the block at 140 MHz and 2.50 ns at 160 MHz (Timing
  at the pins). A chip that keeps its 140 MHz reset timing at 160 MHz misses
  by about 0.27 ns. The sample input keeps 3.2 ns, the correlator side
  3.6 ns and the ring ports 20 ns.
- The supply must carry more current at 160 MHz. At the testbench's
  sustained workload and the typical corner, sign-off's power check of the
  release 3.0 build gives 205.87 mW for the block at 140 MHz (41.06 mW a
  partition) and 235.17 mW at 160 MHz (46.91 mW a partition), about 435.6 pJ
  per input sample in both grades. The combined static IR drop is 0.341% at
  140 MHz and 0.390% at 160 MHz, and the worst supply element carries 28.8%
  and 32.9% of its current limit.
- The abstract, the Liberty views, the GDS, the netlists and the parasitics
  serve both grades. The stand-alone SDC, the budgets and the flat timing
  results come for each grade. The ``func`` SDC of a level and corner is
  ``pfb_<level>_func_<corner>.sdc`` for the 140 MHz grade and
  ``pfb_<level>_func160_<corner>.sdc`` for the 160 MHz grade, and the
  ``shift`` SDC is common to both.

- The top's GDS, abstract, Liberty views, routed netlist and parasitics are
  new; the partition's are those of 2.0 and 2.1. The top's reset pin now
  reaches only its synchronizers, and the top's reset registers release on
  the same edge as before.
- Clock insertion over every flop and SRAM of both levels is 1.644 to
  2.076 ns at the slow corner, a window of 0.433 ns (2.1: 1.983 to
  2.257 ns, 0.275 ns). The earliest sinks are the top's SRAM clock pins,
  which lead the read capture registers by 0.19 to 0.27 ns.

These figures come from the release 3.0 build (clean checkout of 85f7e51,
``make signoff THREADS=8 SIGNOFF_FLAGS=--release``; runs/release_3_0.rst).

Release 3.1
-----------

Release 3.1 changes no layout. Its release build (clean checkout of
5a9da8a, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``;
runs/release_3_1.rst) gave SIGNOFF PASS on all four configurations with the
figures of 3.0. The GDS, abstracts, netlists and parasitics of both levels
are those of 3.0 byte for byte, and so are the pins, the budgets
and the constraints of both grades. What is new for the chip is power in the
top's Liberty views:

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
  block draws about 3.9% of it per ``clk`` cycle when idle, and about 1.5
  times as much per cycle in scan shift, where every word gate is open (see
  the table below).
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
     - 1,228.96
     - 16.66
     - 0.111
     - 172.57
     - 197.11
   * - typical (1.20 V, 25 C)
     - 1,466.81
     - 20.53
     - 0.025
     - 205.87
     - 235.17
   * - fast (1.32 V, -40 C)
     - 1,815.03
     - 24.94
     - 0.055
     - 254.76
     - 291.01

The typical figures are sign-off's (205.87 mW and 235.17 mW), and the others
come from the project's runs. ``ring_clk`` runs at 20 MHz in both grades.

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
     - 45.83 / 45.79
     - 1,862.61
     - 1,228.96
   * - typical
     - 57.09 / 57.04
     - 2,218.79
     - 1,466.81
   * - fast
     - 69.62 / 69.56
     - 2,727.01
     - 1,815.03

When idle the ``ring_clk`` domain keeps its 20.4 pJ per ring cycle, and the
leakage is that of the table above. In shift the block draws about 44 mW at
the typical corner (2,218.79 pJ per 50 ns), well below the workload's power,
but a chip that budgets energy per cycle must take the shift figure. These
figures come from ``make block-energy`` and the view figures from ``make
handoff``, both in the release build (runs/block_energy.rst,
runs/power_views.rst).

With the straps joined at their west ends alone, the IR drop of both levels
together on the 3.0 layout is 1.125% at 140 MHz and 1.285% at 160 MHz (VSS,
all of it the top's share), within the top's 1.5% (``make ir-drop-west``,
runs/release_3_1.rst). It is a figure for a chip that joins one side, not a
sign-off.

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
``clk`` sinks are 1,620 in the top and 3,459 in each partition, and the
``ring_clk`` sinks are 180 in the top and 24 in each partition.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Top, min / mean / max
     - Partitions, min / mean / max
   * - ``clk``
     - slow
     - 2.371 / 2.436 / 2.560
     - 2.326 / 2.405 / 2.484
   * - ``clk``
     - typical
     - 1.493 / 1.536 / 1.579
     - 1.462 / 1.528 / 1.585
   * - ``clk``
     - fast
     - 1.000 / 1.032 / 1.054
     - 0.974 / 1.030 / 1.073
   * - ``ring_clk``
     - slow
     - 1.578 / 1.597 / 1.656
     - 1.520 / 1.579 / 1.650
   * - ``ring_clk``
     - typical
     - 0.999 / 1.017 / 1.038
     - 0.949 / 0.998 / 1.034
   * - ``ring_clk``
     - fast
     - 0.679 / 0.694 / 0.710
     - 0.637 / 0.676 / 0.698

- All three corners come from the flat timing sessions of
  ``make clock-insertion`` (see Flat timing below), in mode ``func``, which
  prints these figures for the top and the partitions apart. The slow and
  fast sessions are those of ``make flat-timing``, and mode ``shift`` gives
  the same arrivals. The typical session uses the nominal RC and is judged
  only for insertion and skew.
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
     - 2.097
     - 2.319
   * - ``clk``
     - typical
     - 1.326
     - 1.443
   * - ``clk``
     - fast
     - 0.892
     - 0.986
   * - ``ring_clk``
     - slow
     - 1.414
     - 1.543
   * - ``ring_clk``
     - typical
     - 0.885
     - 0.968
   * - ``ring_clk``
     - fast
     - 0.596
     - 0.664

The hand-off also checks every clock-to-output arc of each view against the
mean clock arrival at the top's registers. The fastest, ``out_data[10]`` on
``clk`` and ``scan_out[8]`` on ``ring_clk``, are 2.738 ns and 3.469 ns at
slow, against mean arrivals of 2.320 ns and 1.521 ns.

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
- In release 1.0 the strap at y = 2,026.00 ran only from x = 188.94 to
  2,661.54 um and could not be joined. Release 1.1 redraws it across the core
  by a metal-only ECO (runs/release_1_1.rst), so every strap of both nets can
  now be joined at both ends.
- ``signoff/pfb_top_both.sources.toml`` lists the joins as sign-off takes
  them: the center of each strap's last 6 x 6 um, at both ends, 102 points a
  net. ``make power-sources`` writes it from the routed DEF, and the IR
  figures below are fed there and nowhere else.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of the supply per rail (36 mV) for the block, and it is
shared between the levels because their drops add. The chip's own drop up to
the ends of the straps comes on top of it. Every figure uses the testbench's
sustained workload at sign-off's power (206.2 mW for the block with the
saturation ECO, 41.06 mW for each partition copy) and gives the worse rail.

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
     - 0.049% (0.591 mV, VSS)
     - 0.064% (0.762 mV, VSS)
   * - ``pfb_top``
     - 1.5% (18 mV)
     - both ends of its TopMetal2 straps
     - 0.164% (1.963 mV, VSS)
     - 0.279% (3.345 mV, VSS, at the pins of ``u_part1``)
   * - both levels together
     - 3% (36 mV)
     - both ends of the top's straps
     - not judged
     - 0.342% (4.107 mV, VSS, a cell of ``u_part1``)
   * - ``pfb_top``, west ends alone
     - 
     - the west ends of its straps
     - not run for release 2.0
     - not run for release 2.0; 1.125% on the 3.0 layout (Release 3.1)

- The drop along the straps to their ends is in both columns now. In release
  1.0 sign-off fed the top over the whole of each strap, which gave 0.107%
  and left that drop out, and the integration notes estimated it by hand
  (0.31% fed at both ends).
- The west-only feed was not run for release 2.0. In release 1.1 a chip that
  could join only one side of the block paid about three times the drop of
  both ends: 1.397% (16.8 mV) in the project's check, within the top's 1.5%
  share by only 1.2 mV. A chip that joins one side only must have that case
  run again on this layout. It is a figure for planning, not a sign-off, and
  sign-off runs it with ``-D feed=west`` and an output folder of its own.
- The project's check (``make ir-drop``) solves each level with sign-off's
  power of every instance, fed at the same points. Each partition copy draws
  the partition's own sign-off power at its pins in the top, and a partition
  cell sees the top's drop at its copy's pins plus the partition's own.
- Sign-off reads the top's drop lower than the check does (1.963 mV against
  3.345 mV). Its solver draws a partition copy's current through the TopVia2
  arrays at the copy's west and east edges, as if the copy's supply pins were
  one node, while the check draws it evenly over all of them, as the
  north-south pins carry it. We take the check's figure as the block's.

Current density
~~~~~~~~~~~~~~~

``make current-density`` holds every supply segment and via array of both
levels to the technology LEF's DC limits, at the currents of sign-off's IR
run of each level: the figure times the wire or pin width on a metal, and the
figure times the cuts on a via (0.4 mA for Via1 to Via4, 1.4 mA for TopVia1,
10 mA for TopVia2). The SG13G2 Process Specification (section 2.15, Maximum
Current Densities) gives the same figures per via and per um, rated for
11 years at 105 C. The check applies them at the typical corner's currents
without derating. No element of either level is over its limit.

.. list-table::
   :header-rows: 1

   * - Place
     - Worst element
     - Current (mA)
     - Share of its limit
   * - anywhere
     - a Metal1 cell pin stub of the top, 0.26 um
     - 0.054
     - 20.8%
   * - partition supply pins
     - TopMetal1 pin of ``u_part1``
     - 2.122
     - 4.7%
   * - strap ends
     - TopMetal2 at a west end (y = 773.78 um)
     - 2.435
     - 2.5%
   * - SRAM hookups
     - Metal4 pin of ``u_reorder.u_buffer0``
     - 0.207
     - 3.7%
   * - the partition alone
     - a Metal1 rail, 0.44 um
     - 0.065
     - 14.7%

The west-only feed was not run for release 2.0. In release 1.1 it stayed
within the limits (12.6% at the partition pins, 6.0% at the strap ends). The
check leaves out signal nets, AC, RMS and peak current, the currents inside
cells and macros, and self-heating.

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
count, is 2.320 ns at slow, 1.463 ns at typical and 0.983 ns at fast in
sign-off's timing of the handed-off top.

Partition budgets
~~~~~~~~~~~~~~~~~

The partition has one budget set for each grade, a 50/50 split of the period
on every registered port, and the rule by which each placed copy is held to it is in
the plan (Partition port budgets). ``make partition-budgets`` checks every pin
of ``u_part0`` to ``u_part3`` from the flat timing, in both modes at both
corners, and passes. The table gives the budget outside the partition and the
worst late and early margin of each copy over both corners, in ns.

The split gives each side of a ``clk`` port 3.57 ns at 140 MHz and 3.125 ns
at 160 MHz, and 25 ns to each side of a ring port in both grades. The table
below is for the 140 MHz grade.

.. list-table::
   :header-rows: 1

   * - Pins
     - Mode
     - Outside, max / min
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
   * - ``clk`` inputs
     - ``func``
     - 3.57 / 0
     - 2.134 / 0.140
     - 2.565 / 0.142
     - 2.576 / 0.136
     - 2.026 / 0.146
   * - ``clk`` outputs
     - ``func``
     - 3.57 / 0
     - 1.177 / 0.088
     - 2.626 / 0.094
     - 2.319 / 0.089
     - 2.472 / 0.082
   * - resets
     - ``func``
     - 3.57 (``rst_n``), 25 (``ring_rst_n``) / 0
     - 0.215 / 0.201
     - 2.326 / 0.277
     - 2.414 / 0.275
     - 1.927 / 0.401
   * - scan
     - ``func``
     - 3.57 (``clk``), 25 (``ring_clk``) / 0
     - 1.746 / 0.295
     - 0.486 / 0.182
     - 1.690 / 0.203
     - 1.698 / 0.195
   * - ``clk`` inputs and outputs, resets, scan
     - ``shift``
     - 25 / 0
     - 21.645 / 0.088
     - 21.916 / 0.094
     - 23.120 / 0.089
     - 3.392 / 0.082
   * - ``ring_clk`` inputs
     - both
     - 25 / 0
     - 22.360 / 0.540
     - 22.578 / 0.410
     - 20.765 / 0.305
     - 20.721 / 0.379
   * - ``ring_so``
     - both
     - 25 / 0
     - 23.800 / 0.338
     - 23.990 / 0.226
     - 23.863 / 0.304
     - 2.498 / 0.744

- The late margins of ``u_part3``'s ``ring_so`` and, in ``shift``, its
  ``scan_out[2]`` are small because both run to ports of the top, whose
  output delay of 20 ns takes most of the partition's outside half.
- The least late margin in ``func`` is that of ``u_part0``'s ``rst_n`` at
  slow, 0.215 ns, and the next is ``u_part1``'s ``scan_in[0]`` at 0.486 ns.
- ``scan_en`` and ``scan_mode`` are constant in each mode and are not timed.
  ``fft_first`` and ``fft_valid`` of ``u_part1`` to ``u_part3`` drive nothing,
  since the top takes both from ``u_part0``.
- Every switching partition pin has a ``sg13g2_buf_4`` of the top beside it,
  ahead of an input and behind an output, with an antenna diode on the short
  net between them. The partition is signed off with each input driven by a
  ``sg13g2_buf_4`` fed by an edge of 1.0 ns with 5 fF outside the pin, and
  each output loaded with 20 fF. In the four contexts every input transition
  stays within what the partition saw alone, and no output carries more
  than 11.9 fF (``bist_fail[3]`` of ``u_part1``). The least transition margin
  is 0.0005 ns, at ``scan_in[2]`` of ``u_part0`` at slow.

Constraints
-----------

The SDC of each level and mode is in constraints/. It takes each clock's
budget reference from sign-off's helper, which finds the register nearest the
mean clock arrival once the tree is built, and the chip's tools do not have
that helper. The hand-off therefore carries a stand-alone SDC for each level,
mode and corner (12 files), in which every port delay is a number against the
clock's own edge. Each file is written in a session that reads the hand-off
netlist and the parasitics of its corner, and the committed SDC as sign-off
reads it. The reference register's late arrival goes with each ``-max`` delay
and its early arrival with each ``-min`` delay. Comments and the reasons of
the timing exceptions are kept, and every file names its reference register
and ends with ``set_propagated_clock``.

Each file is then read alone in a fresh session, and its WNS and TNS must
equal those of the committed SDC and of sign-off's report within 1 ps. In the
release build all 12 files do, with TNS 0 in every run.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS, slow
     - Hold WNS, fast
   * - ``pfb_part``
     - ``func``
     - +1.114
     - +0.061
   * - ``pfb_part``
     - ``shift``
     - +22.620
     - +0.061
   * - ``pfb_top``
     - ``func``
     - +0.841
     - +0.032
   * - ``pfb_top``
     - ``shift``
     - +26.287
     - +0.032

Flat timing
-----------

The flat timing run times both levels together, as the chip will see them.
``make flat-timing`` runs ``scripts/flat_timing.tcl`` in the layout tool:

- Both levels' routed netlists are linked into one ``pfb_top``. The
  partition's netlist defines the module that the top instantiates four
  times.
- The partition's parasitics are read once for each instance
  (``read_spef -path u_part0`` to ``u_part3``), and the top's for the rest.
- Each mode (``func``, ``shift``) at each corner gets a session of its own:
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
sign-off's corners do. Before commit 2fb4be8 the corners came from the
router's own extraction, whose cut resistances were a tenth of the kit's.

Results in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - slow
     - +0.841
     - +0.176
   * - ``func``
     - fast
     - +2.508
     - +0.032
   * - ``shift``
     - slow
     - +26.291
     - +0.176
   * - ``shift``
     - fast
     - +28.461
     - +0.032

No path has negative slack, and TNS is 0 in every session. The session at
the typical corner behind the insertion table (``make clock-insertion``)
gives setup +2.035 ns and hold +0.105 ns in ``func``. Over the same sessions
the ``clk`` sinks arrive from 2.326 to 2.560 ns at slow, a window of
0.234 ns, and from 0.974 to 1.073 ns at fast, a window of 0.099 ns
(``make clock-insertion``). Each level alone, sign-off gives setup +1.114 ns
for the partition and +0.841 ns for the top at slow, and hold +0.061 ns and
+0.032 ns at fast.

The top's worst paths are the same in the flat run and in its own sign-off.
At slow it is the read of the reorder buffer ``u_reorder.u_buffer1`` into
its capture register (``u_reorder.read_data[36]``). At fast it is the hold
of the read address of ``u_reorder.u_buffer0`` from its register
(``u_reorder.read_address[5]``), which has little margin left.

Hand-off
--------

``make handoff`` collects what integration takes in ``build/handoff``, with a
manifest of each file's SHA-256 and size. A missing, empty or unlisted file
stops it. The readback compares with the sign-off reports and runs only when
the report of the handed-off top says PASS, so ``make signoff`` builds the
package after the sign-off runs of all three configurations. The package of
the release 2.0 build holds 41 files besides its manifest, which names
commit 2436bcc. That of the release 3.1 build holds 56, with the power
figures and checks of the views, and names commit 5a9da8a.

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
  run after release 1.1. The IR drop of that case was run on the 3.0 layout
  (Release 3.1).
