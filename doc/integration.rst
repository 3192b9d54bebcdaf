Integration notes
=================

``pfb_top`` is a hard block that sits behind the digital down-converter and
feeds the correlator. It takes the converter's four lanes on one valid-only
64-bit link and sends one channel of all four lanes per cycle on a
valid/ready link. A host sets it up and reads its status through a serial
register ring on its own clock. The outline is 2,925 x 2,040 um, and the
placement of its parts is in the plan (Floorplan).

Both levels signed off at commit 14788d7, and every figure below comes from
the layouts of that commit unless it says otherwise.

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
   R[66:32] and partition i's is R[31 - 8i : 24 - 8i]. An event is seen if
   it happened at least 8 ``ring_clk`` cycles before the update's edge.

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

``clk`` runs at 140 MHz (7.14 ns) and ``ring_clk`` at 20 MHz. They are
asynchronous to each other, and the block needs no phase relation between
them. Both clocks must run while a reset is released, since each reset is
released through a synchronizer inside the block.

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
``clk`` sinks are 1,612 in the top and 3,337 in each partition, and the
``ring_clk`` sinks are 176 in the top and 24 in each partition.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Top, min / mean / max
     - Partitions, min / mean / max
     - Timing view, min / max
   * - ``clk``
     - slow
     - 2.421 / 2.539 / 2.648
     - 2.450 / 2.507 / 2.583
     - 2.083 / 2.264
   * - ``clk``
     - typical
     - 1.475 / 1.549 / 1.597
     - 1.514 / 1.550 / 1.588
     - 1.314 / 1.430
   * - ``clk``
     - fast
     - 0.955 / 0.998 / 1.036
     - 0.981 / 1.010 / 1.033
     - 0.888 / 0.971
   * - ``ring_clk``
     - slow
     - 1.400 / 1.457 / 1.468
     - 1.388 / 1.418 / 1.467
     - 1.235 / 1.304
   * - ``ring_clk``
     - typical
     - 0.860 / 0.895 / 0.901
     - 0.866 / 0.881 / 0.905
     - 0.793 / 0.836
   * - ``ring_clk``
     - fast
     - 0.556 / 0.579 / 0.585
     - 0.567 / 0.575 / 0.586
     - 0.539 / 0.566

- The slow and fast figures come from the flat timing run
  (``make flat-timing``, see Flat timing below), in mode ``func``. Mode
  ``shift`` gives the same arrivals.
- The typical figures come from one more session of the same flat timing
  script at the typical corner with the nominal extraction. We ran it for
  these notes, and it is not part of the make target.
- The flat figures are late arrivals. They include the 5% late derate and the
  ``sg13g2_buf_4`` driver that the constraints put at every input (0.09 ns at
  slow, 0.05 ns at typical, 0.03 ns at fast, derated). Divided by 1.05 they
  give the arrival without derate.
- The timing views, which are what a chip's tools read, hold the insertion as
  the min and max clock tree path arcs of each clock pin, with neither derate
  nor driver. The table gives them at zero input transition. They are written
  with the nominal extraction at every corner, while the flat run takes the
  max and min RC. Once derate and driver are taken off, the views lie about
  0.1 ns below the flat figures at slow and within 0.05 ns of them at typical
  and fast.

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Its supply pins
are the TopMetal2 straps of the top's grid, which run east-west across the
whole block and carry nothing else. Positions are strap centers from the
block's lower left corner.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Width (um)
     - Pitch (um)
     - Centers, y (um)
     - Straps
     - Extent, x (um)
   * - VSS
     - TopMetal2
     - 6.0
     - 40.0
     - 10 + 40k, 10 to 2,010
     - 51
     - 1.44 to 2,923.20
   * - VDD
     - TopMetal2
     - 6.0
     - 40.0
     - 30 + 40k, 30 to 2,030
     - 51
     - 1.44 to 2,923.20

VDD and VSS alternate every 20 um, with 14 um of space between neighbours.
The straps are set in flow/pfb_top/pdn.tcl (core grid), and the
positions are read from the routed DEF. Below them, TopVia2 lands them on the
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
- Feeding both ends keeps the drop along the straps small. A strap is
  2,921.76 um long, which at 0.0145 ohm per square (the PDK's technology LEF)
  is 7.06 ohm. At the sign-off power of the workload, 255.7 mW (0.213 A on
  each net, 4.2 mA per strap, taken as drawn evenly along it), the worst drop
  along a strap is 3.7 mV (0.31%) when both ends are fed and 14.8 mV (1.23%)
  when only one is. These two figures are estimates by hand and no analysis
  tool has checked them.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of the supply per rail (36 mV) for the block, and it is
shared between the levels because their drops add. The chip's own drop up to
the ends of the straps comes on top of it.

.. list-table::
   :header-rows: 1

   * - Share
     - Limit
     - Counted from
     - Sign-off, workload activity
     - Project check, estimated activity
   * - ``pfb_part``
     - 1.5% (18 mV)
     - its TopMetal1 pins
     - 0.063% (0.76 mV)
     - 0.19% (2.23 mV, VSS)
   * - ``pfb_top``
     - 1.5% (18 mV)
     - its TopMetal2 straps
     - 0.091% (1.10 mV)
     - 0.40% (4.81 mV, VSS)
   * - drop along the TopMetal2 straps, in the top's share
     -
     - the straps' ends
     - 0.31% (3.7 mV), estimate above
     -
   * - both levels together
     - 3% (36 mV)
     - the top's TopMetal2 straps
     - not run
     - 0.40% (4.81 mV, VSS, the top's own cells)

- Sign-off analyses each level alone at the typical corner with the power of
  the testbench's workload, and feeds it along the whole of its top supply
  layer. The drop along the TopMetal2 straps is therefore in neither level's
  figure, and we count it in the top's share.
- The project's own check (``make ir-drop``) adds the top's drop at each
  partition's pins to the partition's own worst drop. It rests on an estimated
  activity of 0.2 transitions per ``clk`` cycle on every net that is no clock
  (195.3 mW for the whole block), not on the workload.

.. The figure of both levels together from the workload's activity goes in
   the last row once that run has been made.

Timing at the pins
------------------

All budgets count from the mean clock arrival at the block's registers, as for
a neighbour on the same balanced chip clock tree. Every port is timed with a
``sg13g2_buf_4`` driver and a 20 fF load, and the earliest arrival is at the
clock edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``in_data``, ``in_valid``
     - ``clk``
     - input delay 3.2 ns
   * - ``out_data``, ``out_channel``, ``out_first``, ``out_valid``
     - ``clk``
     - output delay 3.6 ns
   * - ``out_ready``
     - ``clk``
     - input delay 3.6 ns
   * - ``ring_si``, ``ring_shift``, ``ring_update``, ``ring_so``
     - ``ring_clk``
     - 40% of the period (20 ns)
   * - ``scan_*`` in functional mode
     - the clock of their chain
     - 40% of that clock's period
   * - every port in scan shift
     - ``clk`` or ``ring_clk``, both 50 ns
     - 40% of the period (20 ns)

The partition's one budget set, a 50/50 split of the period on every
registered port, is given in the plan (Partition port budgets).

.. The budget tables of the hand-off go here, or a pointer to them, once they
   are written.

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
  slow with the max RC set and fast with the min RC set. A session reads the
  mode's SDC with its 5% derates, propagates the clocks and reads the
  parasitics again after the SDC, since a load that the SDC sets is otherwise
  timed without them.
- A session stops with an error if any driver with loads has no parasitics.
- Each session writes the worst setup and hold slack, the worst slack of the
  paths through each partition instance's data pins, into it and out of it,
  and the arrival at every register and SRAM clock pin.

The RC sets come from ``scripts/extract_corners.tcl``. It extracts each routed
level once in the layout tool with the platform's rule file, which is the
same file as the PDK's own extraction rules, and writes that as the nominal
set. The max and min sets are the nominal set with its units scaled:
capacitance by 1.12 and resistance by 1.09 for max, 0.88 and 0.91 for min.

Results on the layouts of commit 14788d7, in ns (the run record Flat timing
and the partition budgets has the slack of each partition instance):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - slow
     - +0.477
     - +0.182
   * - ``func``
     - fast
     - +2.384
     - +0.058
   * - ``shift``
     - slow
     - +26.368
     - +0.182
   * - ``shift``
     - fast
     - +28.550
     - +0.058

No path has negative slack. Over the same sessions the ``clk`` sinks spread
over 0.226 ns at slow (``make clock-insertion``).

The parasitics differ from those of the sign-off timing in three ways:

- Sign-off extracts each level again in OpenROAD with the same rule file,
  after setting the via resistances to those of the technology LEF (22 ohm
  for a contact, 20 ohm for Via1 to Via4, 4 ohm for TopVia1 and 2.2 ohm for
  TopVia2).
- Sign-off scales the capacitance alone, by 1.12 at slow and 0.88 at fast,
  and keeps the resistance nominal.
- Sign-off times each level alone, and the top reads the partition by its
  timing views.

We compared the two nominal sets net by net. The layout tool's extraction
gives each net a resistance that is a median 5.4 times (top) and 6.3 times
(partition) lower than sign-off's, which suggests that it leaves out the via
resistance. A top input net of one segment has 5.2 ohm against 41.0 ohm.
Its capacitance is 1.8% (top) and 5.2% (partition) higher in total. To see
what this costs, we ran the flat timing script once more in ``func`` with
sign-off's own slow and fast parasitics of both levels in place of the
scaled sets:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS, slow
     - Hold WNS, fast
     - ``clk`` insertion, slow
     - ``clk`` insertion, fast
   * - scaled nominal (``make flat-timing``)
     - +0.477
     - +0.058
     - 2.421 to 2.648
     - 0.955 to 1.036
   * - sign-off's
     - +0.499
     - +0.062
     - 2.433 to 2.633
     - 0.990 to 1.108

Setup and hold change by less than 0.03 ns and the insertion by at most
0.08 ns, so the results above stand. The ``shift`` mode was not run with
sign-off's parasitics.

Hand-off and open points
------------------------

``make handoff`` collects what integration takes in ``build/handoff``: the
assembled top GDS, the top's abstract and one timing view per corner, both
levels' netlists and parasitics, and the SDC of each level and mode. The
timing views are written from the routed top with extracted parasitics.

- The port budgets above are met in flat timing across both levels in both
  modes at both corners, and the partition's one budget set is met in each of
  its four placed contexts.
- The top's layout reaches 0.63 um below its south edge. Its TopMetal1 straps
  start at y = -0.63 um and the Metal1 rail of its first row at -0.22 um, and
  the abstract's obstructions take in the same strip. The chip must keep that
  strip below the block clear.
- A core reset loses an update that is still in flight, and the host is not
  told by ``update_refused``. After any core reset the host repeats the
  updates that it issued in the 8 ``ring_clk`` cycles before it, and reloads
  the control levels.

What was not run, or rests on an estimate:

- The IR drop of both levels together has not been run with the workload's
  activity. The project's figure uses an estimated activity, and sign-off's
  workload figures are for each level alone.
- The drop along the TopMetal2 straps is a hand estimate from the sheet
  resistance and an even load.
- The typical-corner insertion delays come from a single flat session outside
  the make targets.
- The flat timing's own extraction appears to leave out the via resistance.
  The rerun with sign-off's parasitics covered ``func`` only.
