Integration notes
=================

``pfb_top`` is a hard block that sits behind the digital down-converter and
feeds the correlator. It takes the converter's four lanes on one valid-only
64-bit link and sends one channel of all four lanes per cycle on a
valid/ready link. A host sets it up and reads its status through a serial
register ring on its own clock. The outline and the placement of its parts
are in the plan (Floorplan).

Ports and clocks
----------------

The ports, their widths, clocks and formats are listed in the interface
specification (Top ports), and the ring map in its section Register ring. The
pins are grouped by edge:

- west, ``clk``, ``rst_n`` and the ``in_*`` link, which should face the
  converter
- east, the ``out_*`` link (``out_ready`` included), which should face the
  correlator
- south, ``ring_clk``, ``ring_rst_n`` and the ``ring_*`` ports
- north, ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out``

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
arrival as those of the converter and the correlator. The block's own
insertion delay will be stated in its timing views.

Power
-----

The block has one supply pair, VDD and VSS. Its supply pins are TopMetal2
straps that run east-west across the whole block, and TopMetal2 carries
nothing else. Inside, they land on the partitions' TopMetal1 supply pins and
on the top's own TopMetal1 straps. No layer lies above them, so the chip's
grid joins the straps where they meet the block's west and east edges. Their
pitch and width will come with the LEF view.

The block's static IR-drop limit is counted from its TopMetal2 straps, and the
plan (Power grid) shares it between the two levels. The chip's own drop up to
the straps comes on top of it.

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

Hand-off and open points
------------------------

``make handoff`` collects what integration takes in ``build/handoff``: the
assembled top GDS, the top's abstract and one timing view per corner, both
levels' netlists and parasitics, and the SDC of each level and mode. The
timing views are written from the routed top with extracted parasitics.

- ``pfb_part`` has passed sign-off. The top's own run and its open rows are
  in signoff/pending.
- The port budgets above are met in flat timing across both levels in both
  modes at both corners (``make flat-timing``), and the partition's one
  budget set is met in each of its four placed contexts.
- A core reset loses an update that is still in flight, and the host is not
  told by ``update_refused``. After any core reset the host repeats the
  updates that it issued in the 8 ``ring_clk`` cycles before it, and reloads
  the control levels.
