Design plan
===========

Ladispolite-PFB is a coarse channelizer for the front-end chip of a radio
telescope station. It takes four complex inputs of 8-bit I/Q, each at
118.125 MS/s (27 samples in every 32 cycles of the 140 MHz core clock), and
splits each into 64 channels with a polyphase filter bank of 4 taps per
branch. The bank advances by 54 samples per block, so the channels are
oversampled by 32/27. One 64-bit word leaves per cycle, holding one channel of
all four inputs, and a block of 64 channels leaves every 64 cycles.

The design is built in IHP SG13G2 as four copies of one hardened partition,
``pfb_part`` (instances ``u_part0`` to ``u_part3``, input lane i in
``u_part<i>``), under the top level ``pfb_top``. We expect about 17,000 cells
in each partition and 5,500 in the top's own logic (first estimated at 13,000;
see Planned sizes), with 19 SRAMs. A
register ring on its own 20 MHz clock carries control and status. Ports,
formats, the ring map, resets and latency are those of the interface
specification.

Data flow and units
-------------------

The input word is registered at the west edge of the top. The top counts
valid samples, writes each lane into its partition's history and, once per
block, starts a 64-cycle read sweep in all four partitions at once. Each
partition filters and transforms its own lane. The four FFT outputs meet in
the east column, where they are requantized to 8-bit I/Q, put back into
natural channel order and framed.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Level
     - Unit
     - Function
   * - top
     - ``top_input``
     - input register, lane split
   * - top
     - ``top_schedule``
     - sample counter, block end, sweep, coefficient address, ``ctl_run``,
       start-up suppression, overrun
   * - top
     - ``top_coef``
     - coefficient store, host writes from the ring, tap rotation,
       distribution to the four partitions
   * - top
     - ``top_requant``
     - rounding and saturation to 8-bit I/Q with the ring's shift
   * - top
     - ``top_reorder``
     - two reorder buffers, four block slots, drop of late blocks
   * - top
     - ``top_framer``
     - output skid buffer, ``out_channel``, ``out_first``
   * - top
     - ``top_bist``
     - March controller for all 19 SRAMs
   * - top
     - ``top_ring``
     - top ring segment and its crossings to ``clk``
   * - top
     - ``top_reset``
     - reset synchronizers and distribution
   * - partition
     - ``part_history``
     - four banks, write decode, read addressing, read capture
   * - partition
     - ``part_filter``
     - eight 8x12 multipliers, adder tree, rounding to ``FFT_WIDTH``
   * - partition
     - ``part_fft``
     - 64-point radix-2\ :sup:`2` single-path delay feedback FFT with two
       twiddle multipliers. From release 2.0 the delay lines of stages 0 to 3
       are addressed words (``part_fft_line``), and stages 4 and 5 keep shift
       registers.
   * - partition
     - ``part_bist``
     - expansion of the BIST commands to the banks, compare
   * - partition
     - ``part_ring``
     - partition ring segment and its crossings
   * - partition
     - ``part_clock``
     - root clock gate

SRAMs, clock gates and synchronizers are reached only through their wrappers
(``sram_2p_256x16``, ``sram_1p_64x64``, ``sram_2p_256x32``,
``cell_clock_gate``, ``cell_sync``, ``reset_sync``).

Every partition port except clocks, resets, scan and the ring wires is
registered next to its pin on both sides of the boundary, so each path across
it is flop, wire, flop. Two of these registers do double duty. The
``coef_data`` input register is the multipliers' coefficient operand register,
and the bank read capture register is their sample operand register. The
``ctl_run`` input register and the core side of ``part_ring`` are clocked
ahead of the root clock gate.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Place
     - Size (um)
     - Clock to DOUT (ns)
   * - sample history
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 4 per partition (16)
     - partition west end, 2x2, write on port A, read on port B
     - 419.95 x 136.97
     - 5.14
   * - coefficient store
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - top west column, mid-height, 48 of 64 bits used
     - 784.48 x 64.36
     - 5.22
   * - reorder buffers
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2
     - top east column, around mid-height, lanes 0-1 and 2-3, write on port A,
       read on port B
     - 702.83 x 136.97
     - 5.32

Sizes are from the kit's LEF views. Clock to DOUT is read from the slow-corner
Liberty at a clock slew of 0.11 ns and a 10 fF load. It leaves too little of
the period for logic, so DOUT goes straight into a register placed at the
pins (see the read path budget below).

- Every macro has all its signal pins on one long edge, on Metal2. The history
  banks face a central channel, so the bottom row is mirrored.
- The top's SRAMs are turned a quarter so their pins face the partitions (R90
  in the west column, R270 in the east). Their LEF allows it, but the Metal2
  pins then lie across the layer's preferred direction, so we check pin access
  at the first placement.
- BIST overwrites the coefficient store, and the host reloads it afterwards.

Sample history and the circular shift
-------------------------------------

Sample s (the index modulo 1024) is written once, into bank s[7:6] at row
{s[9:8], s[5:0]}. The four banks of a partition therefore hold the last 1,024
samples of its lane, against a window of 256.

- Block n ends with sample e = 54n - 1. FFT input position p reads
  ``rd_base`` + 64t for t = 0 to 3, where ``rd_base`` = e - 255 + q and
  q = (p - 54n) mod 64. Adding 64 to an index adds one to s[7:6] modulo 4, so
  the four reads of a position always fall in four different banks. Each bank
  has one read per cycle on port B, and the sample write uses port A.
- A sample is overwritten only by the sample 1,024 places later. The oldest
  window sample, e - 255, is therefore first overwritten by sample e + 769.
  The sweep of block n has read its last position about 70 cycles after
  sample e, and at most one sample arrives per cycle, so no window sample is
  overwritten before it is read. During an idle the index does not move.
- The sample path is the top's input register (cycle 1), the top port register
  (2), the partition input register (3) and the bank write (4). Sample e is
  read at position p = e mod 64. Since 54n is even, e is odd, so p is odd and
  never 0. The earliest read of sample e is then position 1, whose address is
  latched at cycle 6, two edges after the write.
- Coefficient word q holds h[q], h[q+64], h[q+128] and h[q+192], so the word
  address of position p is q. Tap t comes from bank (``rd_base``\ [7:6] + t)
  mod 4, and the top rotates the word into bank order before distribution.
- Reading by absolute sample phase gives the window fold rotated right by
  r = 54n mod 64, as the interface specification states in its section Filter
  and circular shift. This is the per-block circular shift, and it needs no
  storage of its own.

Fixed-point formats
-------------------

The formulas are in the interface specification (Data path). The widths below
are per I and per Q, with W = ``FFT_WIDTH``.

.. list-table::
   :header-rows: 1

   * - Step
     - Width
     - W = 14
   * - input sample, coefficient
     - 8, 12
     - 8, 12
   * - product
     - 20
     - 20
   * - sum of four products
     - 22
     - 22
   * - FFT input after rounding by S = 19 - W and saturation
     - W
     - 14 (S = 5)
   * - butterfly sum before the rounded half
     - W + 1
     - 15
   * - twiddle product, sum of two products
     - W + 12, W + 13
     - 26, 27
   * - twiddle output after rounding by 10 and saturation
     - W
     - 14
   * - FFT output (``fft_data``, I and Q)
     - 2W
     - 28
   * - requantized output
     - 8
     - 8

W was planned at 12 and is accepted from 11 to 14 (S from 8 down to 5). The filter
is the same for every W, only its final shift changes. In the FFT every stored
value is W bits wide, so each bit of W adds 126 flops to the delay lines (63
complex words), one bit to every butterfly adder and to the data operand of
both twiddle multipliers, and two bits to ``fft_data`` and to each of the
top's four capture registers. The delay lines hold 1,386 flops at W = 11,
1,512 at 12 and 1,764 at 14. At 69 um² per scan flop, they alone add about
8,700 um² per bit, which widens the partition by about 36 um through the width
formula under Floorplan. Throughput does not depend on W.

We set W from the first synthesis of the partition, to come nearest the
requirements' 17,000 cells. The counts were 14,978 cells at W = 11, 15,801 at
12, 16,588 at 13 and 17,384 at 14 (run ``fft_width`` in runs/), so W is 14.
The reset value of ``requant_shift`` follows it as W - 8, which keeps the
same output scale as 4 did at W = 12.

FFT delay lines
---------------

Up to release 1.2 the six delay lines are shift registers of 63 words, 1,764
flops or more than half of the partition's, and every one of them is clocked
in every gated cycle. At the workload they draw 17.55 mW of the partition's
53.64 mW, most of it in their clock pins (run record Power by unit and class,
release 1.2).
Release 2.0 changes only these lines, in ``part_fft_line``, and the interface
specification (FFT delay lines) gives their structure and what they must
show.

- Stages 0 to 3 hold their 60 words (1,680 flops) behind one word gate each,
  so in each cycle only the word being written and the select register are
  clocked. The select registers add 60 flops.
- The read tree and the select fanout do not fit the setup slack of the
  butterfly's path into the line (design review, Z1). Stages 0 and 1 therefore
  read one word ahead into a 28-bit output register each, which adds 56
  flops. Stages 2 and 3 read through the tree directly, and read ahead too
  only if placed timing calls for it.
- Stages 4 and 5 keep shift registers (84 flops). With two words or one, the
  gates, the select register and the tree would cost about what they save.
- The word flops take no reset and no enable multiplexer, as before.
- A flop's data pin draws power even while its clock is stopped, so in stages
  0 and 1 the write data do not go to every word. Each group of eight words
  takes them through its own copy, an AND with one bit of a one-hot group
  register, and a group's copy is held low while another group is written.
  The group register moves with the select register, names the group of the
  word being written and is reset to group 0. It adds 6 flops (4 in stage 0,
  2 in stage 1). Stages 2 and 3 hold a single group (8 and 4 words) and feed
  their words directly.
- In sign-off's power check on the build of d544613 the partition drew
  43.24 mW with the words fed directly and 41.06 mW with the write groups,
  against the target of 42.0 mW (53.64 mW in release 1.2).

The function bit for bit, the 205-cycle latency, every port, the pin plan,
the partition outline, the budget set and ``FFT_WIDTH`` stay as they are. The
top's RTL does not change, and the top is built again around the new
partition views. The new line has other state than the shift register, so the
equivalence checker cannot map the 1.2 netlist onto it. The new RTL must be
shown bit-exact against the model by the testbench, over idles and restarts
of the gated clock and after core resets, and each netlist is proved equal to
its own RTL as before.

Planned sizes
-------------

The specification's ceiling on synthesized size is twice each level's
estimate, since synthesis settings alone move the count by half: 34,000 cells
for ``pfb_part`` (estimate 17,000) and 11,000 for the top's own logic
(estimate 5,500).

The first estimate of the top's own logic was 13,000 cells. It was taken
before the units were written, from the requirements' figure, and counted the
top as if it held a share of the filter and transform datapath. At the frozen
RTL every datapath register of the filter and transform is inside the
partitions, and the top holds only the input register and lane split, the
sample counter and write addressing, the read sweep and coefficient address,
the capture and requantization of the four FFT outputs, the reorder buffer
and framing, the ring and the BIST control, each at full function. These
synthesize to 5,493 cells (sign-off of ``pfb_top`` at commit 14788d7), so the
estimate is now 5,500. Nothing was padded or removed to reach either figure.

The partition's estimate stays at 17,000; it synthesizes to 17,345 cells
(sign-off of ``pfb_part`` at commit 14788d7). Over all levels the design is
72,287 cells against the requirements' total of about 81,000, of which the
difference is the top's first estimate.

Latency budget
--------------

The steps and their cycles are in the interface specification (Fixed
latency). The last channel of a block is on ``out_data`` 205 cycles after the
block's last sample, against the requirement's 224, so 19 cycles remain for
stages that layout may need. A stage added on the main path delays every block
alike, so the latency spread stays 0.

The coefficient path has no such reserve. It takes exactly the 4 cycles that
the requirement allows, from the address register in the west column to the
partition's operand register. The capture register feeds a 4:1 rotation and
then a top port register beside each partition, up to about 1.2 mm away with
a fanout of four, and that wire must fit one cycle. We check it at the first
top placement.

Reorder and back-pressure
-------------------------

FFT output j of a block is channel rev6(j) and is written j cycles after the
block's first write. Channel m is read, in natural order, 50 + m cycles after
the first write. Every read must come after its write, so the start must
exceed rev6(m) - m for every m. That difference peaks at 49 for m = 7
(rev6(7) = 56), so 50 is the earliest start, and channel 7 is read in the cycle
after it is written.

- The read side keeps a fixed schedule. Each block starts exactly 50 cycles
  after its first write. While streaming, the output link is busy in every
  cycle, so a stall can never be made up. If the framer is still sending the
  previous block at a block's start, the new block is dropped whole and
  counted, and the one after it starts on its own schedule. Every delivered
  block is then complete and has the fixed latency.
- A slot is held from its block's first write until its last word has been
  read, or until the block is dropped at its start. A new block goes into the
  lowest-numbered free slot, never into the slot that is being sent.
- At most one block is being sent, because a block that would start during a
  send is dropped. At most one block is between its first write and its
  start, because first writes are at least 64 cycles apart and the start comes
  50 cycles after the first write. At most two slots are therefore held at
  once, or three if a slot were kept until its last word had left the framer.
  Four slots leave a spare, so a new block always finds a free slot however
  long ``out_ready`` stays low. At full rate two are in use.

Clocks, resets and crossings
----------------------------

``clk`` enters at the middle of the west edge and drives one tree for both
levels. Each partition gates its own clock at its root (``part_clock``) from
``ctl_run``. The top gates its input register group (the ``in_valid``
register itself is never gated) and its reorder, framer and BIST groups. Every
gate is a ``cell_clock_gate`` whose test enable is ``scan_mode`` or
``scan_en``.

- ``ctl_run`` is high while streaming or while BIST is busy, and drops after
  the FFT has drained. The top raises it from the ``in_valid`` pin, not from
  the input register, so the first gated edge in the partition captures the
  first sample after an idle.
- The partition's clock pin is at the middle of its south edge, so its own
  tree spans half its width. The top's tree reaches the pin through the
  channel below the partition.
- The limits are an insertion delay of at most 5.1 ns to every flop and SRAM
  clock pin and a skew within 0.7 ns over both levels. We aim at about 3 ns,
  with every sink of both levels inside one 0.7 ns window. The root gates sit
  on this path. We build the partition tree first and give its insertion from
  the pin to the top's tree as the pin's latency, so the top balances the
  partition pins against its own registers and SRAMs.
- From release 2.0 each partition has 60 word gates in its FFT delay lines,
  below the root gate. The flops behind them are sinks like any other, so the
  tree balances them with the root gate's other sinks inside the same window.
  The history banks, the port registers and every other register stay on the
  root gate's tree with no word gate, so the clock arrival at the partition's
  pins and its budgets do not move.
- SRAM clock pins may arrive up to 0.3 ns ahead of the registers within the
  window. The early clock adds to the read path and to the hold margin at the
  SRAM inputs, and costs setup only on the short paths into the SRAMs.
- Port budgets at both levels count from the mean clock arrival at the
  block's registers, as for a neighbour on the same balanced chip clock tree,
  so insertion delay does not eat into them.
- ``ring_clk`` enters on the south edge and has its own small tree. The two
  clocks are asynchronous in both modes, and in ``shift`` both run at 50 ns.

The top holds one ``reset_sync`` per reset. The synchronized ``rst_n``
reaches all four partitions through one register stage each, so they leave
reset in lock step. ``ring_rst_n`` goes through a two-stage synchronizer on
``ring_clk`` whose second stage has no reset, so the ring reset asserts as
well as releases on a ``ring_clk`` edge. That stage feeds the top's ring
input registers and one reset register a node, the top's own included, and
all of them sample it on the same edge. Every node therefore enters and
leaves ring reset on the same edge, and an update that the input registers
took before it is accepted by every node before its segment is cleared. The
interface specification (Resets) gives the edges. ``rst_n`` is also
synchronized into the ``ring_clk`` domain, where it holds the ring side of
both handshakes idle.

The only crossings are between ``ring_clk`` and ``clk``, inside each ring
node. Control goes to ``clk`` by a toggle handshake. The node keeps the
segment in a held data register without reset, toggles a request, and the
core loads the held value once the toggle has passed a ``cell_sync``, then
returns an acknowledge toggle. A pending stage on the ring side, cleared by
the core reset alone, sits between the held data and the request toggle. An
accepted update therefore completes in every node through a ring reset, and
one that meets the start of a core reset is lost in every node. Status comes
back by a second handshake that runs all the time, so the status that an
update loads is always recent.

- The core reset clears both ends of each handshake, returns the core's
  control copies to their reset values, empties the datapath and clears the
  core's sticky status. An update that comes during it is refused and sets
  ``update_refused``.
- The ring reset clears the ring segments and ``update_refused``. It stays off
  the handshakes, whose pending stage, toggles, held data and core end keep
  their state, so an update that has been accepted completes.
- The minimum reset lengths, the waits before the first access and the
  spacing of updates are given in the interface specification (Resets, and
  Transfer to and from ``clk``).

SRAM read path budget
---------------------

The reorder buffers have the slowest DOUT, so they set the budget for every
SRAM read at the slow corner.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - ``clk`` period
     - 7.14
   * - clock to DOUT
     - -5.32
   * - setup uncertainty
     - -0.20
   * - 5% late derate on the clock to DOUT
     - -0.27
   * - capture flop setup (scan flop, slow corner)
     - -0.35
   * - left for the wire and its 5% derate
     - 1.00
   * - wire allowance (1.00 / 1.05)
     - 0.95

That is room for a capture register at the pins and nothing else. The SRAM
and its capture register share the clock tree down to its last branches, so
the clock derates on the two sides mostly cancel, and the early SRAM clock of
up to 0.3 ns is kept as reserve. The coefficient store and the banks have 0.10 and
0.18 ns more.

Floorplan
---------

The outline is sized from the synthesis at ``FFT_WIDTH`` = 14. The partitions are
stacked south to north, ``u_part0`` to ``u_part3``, all unmirrored, so each
copy has the same pins and one budget set serves all four placed contexts.

Partition:

- Height. The banks form a 2x2 block at the west end, 2 x 136.97 = 273.94 um
  tall, with a central channel of about 150 um between the rows for read
  capture and the filter. This gives 423.94 um, and about 18 um above and
  below for halos and pin access make 460 um.
- Width. The four banks take 4 x 419.95 x 136.97 = 230,082 um². At 52%
  utilization on the 460 um height, W = (cell area + 230,082) / (0.52 x 460).
  The first cut took 330,000 um² of cells from an estimate and gave
  2,340 um. Synthesis at ``FFT_WIDTH`` = 14 gives 17,384 cells, which hold
  347,349 um² once the flops are swapped for scan flops, so
  W = (347,349 + 230,082) / (0.52 x 460) = 2,414.0 um and the partition is
  2,415 x 460 um (1.11 mm²).
- Rows. The core starts one row (3.78 um) above the south edge and ends at
  least one row below the north edge. A rail on the die edge would reach past
  the die, and the partition's abstract would then block the approach to its
  south pins.
- Utilization is (standard cells + macros) / core area on the routed
  partition, fill excluded, and must be at least 52%.
- The bank block is 839.9 um wide. The FFT runs east from it along the
  partition, and its outputs leave on the east edge.
- Pins. The 100 input pins (sample, read, coefficient, ``ctl_run`` and BIST
  commands) and ``bist_fail`` are on the west edge. ``fft_*`` is on the east
  edge. The clock and resets are at the middle of the south edge. ``ring_si``
  and ``scan_in[2]`` enter on the south edge and ``ring_so`` and
  ``scan_out[2]`` leave on the north edge, so the ring runs straight up from
  ``u_part0`` to ``u_part3``. The other scan pins are on the north edge.

Top:

- Die height is 4 x 460 um of partitions, 3 x 40 um of channels and 40 um
  margins in the south (ring pins) and the north (scan pins), which gives
  2,040 um. The top's core starts one row above the south edge and ends at
  least one row below the north edge, so that no rail or strap reaches past
  the die. Die width is 220 um (west column) + 2,415 um +
  290 um (east column) = 2,925 um, an aspect ratio of 1.43.
- West column. The ``in_*`` pins are grouped by lane beside their partition,
  with the input registers, the schedule and the coefficient store at
  mid-height (64.36 um wide when turned). The capture, rotation and one port
  register group beside each partition follow it. ``clk`` and ``rst_n`` enter
  at mid-height. The top's ring node sits at the foot of the column beside
  the ring pins, and the BIST controller beside the coefficient store.
- East column. The FFT output capture sits beside each partition, followed by
  requantization, the two reorder buffers stacked around mid-height (each
  136.97 um wide and 702.83 um tall when turned, 1,406 um together), the
  framer and the ``out_*`` pins at mid-height.
- The channels between partitions are plain and 40 um wide and hold no
  logic. Their rows take the clock tree's buffers, repair buffers and the
  boundary buffers of the partitions' south and north pins. The placer puts
  cells into a soft keep-out, so the channels are hard keep-outs until the
  logic has been legalized and soft again for the buffers after it.
- Every switching partition pin has a ``sg13g2_buf_4`` of the top beside it,
  ahead of an input and behind an output, with an antenna diode on the short
  net between them. An input then sees the driver that the partition is
  signed off with, an output drives about 10 fF, and the top's long wires
  join only top cells, whose gates and drivers the top's antenna repair
  sees.
- The partitions block every layer, so every wire between the two columns
  runs through the channels or margins. Besides the clock branch and reset to
  each partition and the ring hops, these are the clock trunk and the core
  reset to the east column; ``ring_shift``, ``ring_update`` and
  ``ring_rst_n`` from the top's ring node to each partition's south pins; the
  ring node's control to the east column (``requant_shift``,
  ``clear_status``) and its status back (``saturation``, ``overflow``,
  ``drop_count`` and the reorder's busy flag), because one node serves the
  whole top; the BIST commands to the reorder buffers and ``bist_mismatch``
  back, because one controller in the west column tests all 19 SRAMs; the
  sweep tags from the schedule to the reorder; and ``scan_en``, ``scan_mode``
  and the chain hops to and from the partitions' scan pins. The record of
  what crosses each channel is runs/channels.rst.
- The top's ``ring_so`` pin is on the south edge, so the ring comes back from
  the north edge of ``u_part3`` through a column. At 20 MHz this wire is not
  critical.

Routing layers:

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - ``pfb_part``
     - Metal1 to Metal5
     - Metal1 rails, TopMetal1 straps (the supply pins), Metal5 straps over the banks
   * - ``pfb_top``
     - Metal1 to TopMetal1, in its columns, margins and channels
     - Metal1 rails and TopMetal1 straps in the columns, margins and channels,
       TopMetal2 straps over the whole die

Power grid
----------

The block has one supply pair, VDD and VSS, at 1.2 V nominal. The SRAMs'
array supply pins join VDD.

- Partition. TopMetal1 straps run north-south over the Metal1 rails and are
  the partition's supply pins. The banks' supply pins are north-south Metal4
  stripes, so Metal5 straps in a macro grid cross them and join them to the
  TopMetal1 straps. Metal5 straps over the cells were tried first and left the
  via stacks from the rails to TopMetal1 incomplete, so the core grid has none.
- Top. The columns, margins and channels get Metal1 rails and TopMetal1
  straps. The top's SRAMs are turned,
  so their Metal4 stripes run east-west, and TopMetal1 straps cross them
  instead. TopMetal2 straps run east-west over the whole die, land on the
  partitions' TopMetal1 pins and the top's TopMetal1 straps, and carry nothing
  but power.
- The top's TopMetal1 straps in the channels and margins stop 3.28 um short of
  each partition, and a rail nearer than that gets no via. The top's rows
  therefore end 3.3 um clear of every macro above and below them, which
  leaves 7 rows in the channel above ``u_part0``, 8 in the other two and 9 in
  each margin.
- Static IR drop is limited to 3% per rail. The drop in the top and the drop
  in a partition add, so each level gets 1.5% (18 mV). The partition's share
  counts from its TopMetal1 pins, and the top's from its TopMetal2 straps to
  the partition pins and its own cells.

Partition port budgets
----------------------

Every registered partition port is flop, wire, flop across the boundary. We
start with a 50/50 split of the period, counted from the mean clock arrival,
and change it only where one side is seen to need more.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the partition
     - Inside the partition
   * - sample, read, coefficient, ``ctl_run``, BIST inputs
     - ``clk``
     - 3.57 ns
     - 3.57 ns
   * - ``fft_*``, ``bist_fail``
     - ``clk``
     - 3.57 ns
     - 3.57 ns
   * - ``ring_*``
     - ``ring_clk``
     - 25 ns
     - 25 ns
   * - every port in ``shift``
     - 50 ns clocks
     - 25 ns
     - 25 ns

The partition is signed off with each input driven by a ``sg13g2_buf_4`` fed
by an edge of up to 1.0 ns, with 5 fF of wire and diode outside the pin, and
each output loaded with 20 fF. The top's boundary buffers give it exactly
that driver. The worst edge into one of them was 0.81 ns in the first build
with them (runs/closure.rst), and the outputs see about 10 fF.

The same budget set must hold in each of the four placed contexts.
``make partition-budgets`` checks every pin of ``u_part0`` to ``u_part3``
from the flat, extracted timing, in both modes at both corners. An input's
latest arrival must lie within 50% of its clock's period after the mean clock
arrival at that instance's own registers, and its earliest arrival not before
it. An output's outside path to its capturing register, with that register's
setup and clock arrival counted against the same mean, must fit in 50% of the
period and cover the register's hold. The transition at each input and the
load on each output are held to what the partition is signed off with.

The worst margin of each copy over both modes and corners is below, from the
release build of commit 9fe2290 (runs/release.rst). Every pin is within its
budget.

.. list-table::
   :header-rows: 1

   * - Instance
     - Late (ns)
     - Early (ns)
     - Input transition (ns)
     - Output load (fF)
   * - ``u_part0``
     - 0.124
     - 0.087
     - 0.009
     - 10.2
   * - ``u_part1``
     - 0.250
     - 0.142
     - 0.018
     - 11.1
   * - ``u_part2``
     - 0.963
     - 0.116
     - 0.013
     - 9.9
   * - ``u_part3``
     - 0.513
     - 0.125
     - 0.008
     - 11.5

The least late margin, 0.124 ns, is on a ``clk`` input of ``u_part0``, driven
from the west column.

The first run of the check, on the layouts of commit 14788d7, found 2,036
misses: every input's transition (up to 0.68 ns against 0.04 ns), outputs
loaded with up to 147 fF, and ``scan_out[0]`` and ``scan_out[1]`` late in
``func`` by up to 1.01 ns, because the top's chains ran from them straight to
its ports. The boundary buffers and the chain tails below removed them.

Power plan
----------

With ``in_valid`` low, the top drops ``ctl_run`` once the datapath has
drained, and the four partition root gates close. The top's input, reorder,
framer and BIST groups are gated too. What keeps running is the clock tree
from the pin to the root gates, the ``in_valid`` register and the schedule,
the ring nodes (the ``ring_clk`` side and the ungated core side with its
status handshake), and leakage. The word gates of the FFT delay lines sit
below the root gates and stop with them, and the idle rules judge the root
gates alone. The target is standard-cell power at most 15%
of the sustained workload's. Both figures are measured on the final netlist
from the testbench's idle and workload activity by the project's own script.

At the workload, release 1.2 draws 53.64 mW in each partition and 256.0 mW in
the block in sign-off's power check (typical corner). Release 2.0 clocks only
the written word of each addressed delay line, and its targets in the same
check are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0 target
   * - ``pfb_part`` power
     - 53.64 mW
     - at most 42.0 mW
   * - block power (``pfb_top``, and the configuration of the saturation ECO)
     - 255.8 mW, 256.0 mW
     - at most 210.0 mW
   * - idle standard-cell power ratio
     - 4.11%
     - at most 15%

The release 2.0 figures will stand in the release 2.0 record.

Scan plan
---------

Full mux-D scan, with chains as in the interface specification (Scan). Up to
release 1.2, at ``FFT_WIDTH`` = 14, the partition has 3,351 scan flops. Chains 0
and 1 each take half of the 3,329 ``clk`` flops, split at the median x (1,664
and 1,665), and chain 2 takes the 22 ``ring_clk`` flops.

Release 2.0 adds 122 ``clk`` flops in the FFT delay lines (60 select, 56
read-ahead and 6 group flops), and its word flops replace the shift flops one
for one. The partition then has 3,473 scan flops, 3,451 on ``clk`` and 22 on
``ring_clk``, so chains 0 and 1 hold about 1,725 flops each. In both releases
the 2 reset-source flops stay plain and off the chains. Every word gate is
open in shift, so the chains pass through the words as through the shift
registers before. No chain mixes clocks or ends on a synchronizer's first
stage. The RTL ties the scan outputs low, so the scan
flops are put in during layout and the chains are stitched by location after
the first global placement by an odb script.
``scan_en`` gets its own buffer tree.

At the top, chain c (0 to 7) runs through a segment of top flops near
``u_part(c/2)``, the partition's chain c mod 2, and one top flop beside the
scan outputs, so that a partition's scan output is captured in the top within
its own budget. Chain 8 runs through the top's 167 ``ring_clk`` flops and
chain 2 of every partition in turn. The lengths planned for release 1.2,
from the build of commit 6e36e2c, are:

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Top flops
     - 107
     - 43
     - 325
     - 402
     - 285
     - 313
     - 73
     - 52
     - 167
   * - Total
     - 1,771
     - 1,708
     - 1,989
     - 2,067
     - 1,949
     - 1,978
     - 1,737
     - 1,717
     - 255

In release 1.2 the longest chain sets the shift time, 2,067 cycles or 103 us
at 20 MHz. The release 2.0 flops add about 61 to each ``clk`` chain of a
partition, and so to chains 0 to 7 of the top. The lengths of the 2.0 build
will stand in the release 2.0 record.

The floorplan check takes no typed lengths. It traces each chain in the
layout and the clock of each scan flop to its port, and holds the flops that
a chain holds in its own level to an even share of that level's scan flops
on its clock:

- A partition chain must be within 10% of its share.
- Up to release 2.0 each top ``clk`` flop joins the segment of the partition
  nearest in height, so a top segment may differ from its even share of 200
  flops by one average segment (100%). From release 2.1 the top's segments
  are balanced by count and held to 10% as well (Release 2.1, Scan). The
  partition's part of a top chain is held by the partition's own check.
- Every sequential cell, latches included, must be a scan flop on exactly one
  chain or a listed reset source. The latch inside a clock gate belongs to
  the gate.

Sign-off plan
-------------

``signoff`` runs on ``pfb_part`` and on ``pfb_top``. ``pfb_part`` has no bench
of its own and is tested in place by the top's bench, so its power comes from
the workload run. The design is done when the top and all four placed
partitions sign off together.

The project's own scripts cover what the command does not judge:

- flat timing across both levels, with each level's parasitics, in both modes
  at both corners
- insertion delay and skew over every sink of both levels, SRAM clock pins and
  partition registers included
- utilization and the floorplan rules (keep-outs, pin sides, macro
  orientation, scan chains, routing layers), also run in CI on the placed
  partition
- every partition pin against its budget in each of the four placed
  contexts
- scan shift through every chain
- a four-state simulation in which no control output is unknown after reset
- the idle-power ratio
- static IR drop of both levels together, from the workload's activity
- antennas on the nets that cross a partition edge, on the assembled GDS,
  which sign-off cannot see through the partition's abstract

Until a run passes, each miss stands in ``signoff/pending`` with its figure.

RTL freeze
----------

The RTL is frozen at commit 913e064, the last commit before release 2.0 that
changed rtl/. With
this RTL the bench passes every run with coverage of 99.5% of lines and 99.4%
of branches, the mutant draws pass at both levels, both levels go to GDS, and
the partition signs off. From here an RTL change needs a reason from a
report, a review or a failing test, and the change names it.

Release 2.0 changes the partition's RTL in two commits, for the partition's
power target: the addressed delay lines (8b11cdc) and their write groups
(d544613). The top's RTL was unchanged from the freeze to release 2.0.
Release 2.1 folds the saturation status of release 1.2 into it in one commit
(175f140).

The last changes before the freeze each came from a run: reset-aware
assertions and the pin-cleared reset distribution from gate simulation from
random starts, and the clock gates held open during reset from the same
check. The scan chain fix that followed (reset sources kept out of the chains)
is in the layout flow, not the RTL.

Release 2.1
-----------

Release 2.0 (commit 2436bcc) hands off a top that is the frozen RTL with two
ECOs on its routed database: the metal-only strap ECO of release 1.1 and the
saturation ECO of release 1.2, each a stage of its own after routing.
Release 2.1 builds the top again from RTL that holds the saturation status
and from a grid script that lays the straps as the chip joins them, so one
make run gives the handed-off top with no ECO stage. The partition does not
change, and its 2.0 build is reused byte for byte. We took the chance to fix
four things that the 2.0 top showed: the SRAMs' clock and the hold margin at
their inputs, the depth of the ``ring_clk`` tree, the place of the reorder's
control and the balance of the top's scan segments.

Function and proof
~~~~~~~~~~~~~~~~~~

- The 1.2 patches go into ``rtl/``, ``model/`` and ``tb/`` as ordinary
  source (commit 175f140). Status bits 38:35 (``input_saturation``) are
  sticky per input, as the interface specification gives them.
- ``make fold-proof`` proves the 2.1 top RTL equal to the 2.0 top RTL with
  the saturation patch applied, with ``pfb_part`` a black box of the same
  ports on both sides (runs/fold_proof.rst). An undecided proof fails.
- ``signoff/pfb_top.toml`` keeps its limits, its outline goal and
  ``power_mw`` at most 210.0 mW. It loses ``[frozen]`` and with it the four
  ECO goals that only the frozen check measures (``cells_added``,
  ``cells_removed``, ``cells_moved``, ``nets_rerouted``). The saturation
  ECO's configuration and patches and both ECO stages leave main. Releases
  1.1, 1.2 and 2.0 are built from their own commits.

Power straps
~~~~~~~~~~~~

The TopMetal2 straps at a 40 um pitch leave the north margin's TopMetal1
straps without a VDD strap above them. The grid generator would mend that with
a strap that ends inside the outline, where the chip cannot join it, and the
1.1 ECO drew that strap out to the die edges. From 2.1
``flow/pfb_top/pdn.tcl`` lays that VDD strap itself, at y = 2,026 um across
the whole core, ahead of the generator. Its TopMetal2 and TopVia2 shapes
equal those that the ECO left, so every strap can be joined at both ends
and the top's last stage is routing. The power-sources check and sign-off's
IR drop, fed at both ends, run on the 2.1 top, and the project's IR run fed
at the west ends only is repeated.

SRAM clock and hold
~~~~~~~~~~~~~~~~~~~

At 2.0 the top's tree balanced the SRAM clock pins with the registers, and
the routes into the SRAMs' pin edges then made them late. The clock of
``u_reorder.u_buffer0`` arrived 73 ps after its address register, and the
worst hold path of the top (``u_reorder.read_address[5]`` to B_ADDR[5] of
that SRAM) ended at +0.0317 ns in sign-off against +0.0745 ns after the
routing stage's repair (design review, A3).

- After the tree is built, each reorder and coefficient SRAM clock pin is
  hung on the latest net of its own branch that reaches it 0.10 to 0.25 ns
  ahead of the mean arrival at its unit's registers, at the slow corner on
  the placed estimate. That is within the 0.3 ns that Clocks, resets and
  crossings allows. The lead adds hold at the SRAM inputs and time on the
  read paths, and costs setup only on the short paths into the SRAMs.
- In a development run the leads measured 0.126 to 0.215 ns at the slow
  corner and 0.060 to 0.085 ns at the fast corner after routing.
  ``make sram-paths`` gives the worst paths into and out of each top SRAM
  and its clock lead, per corner.
- The 0.043 ns between the flow's hold and sign-off's on that path comes
  from parasitics alone. Timed with sign-off's parasitics per corner, the
  2.0 routed database gives +0.0317 ns, as sign-off does. Sign-off extracts
  the fast corner at minimum RC, where the flow has one nominal extraction.
- Sign-off's worst hold at the top must be at least +0.060 ns, as at 1.2.
  That needs about +0.103 ns at the flow's extraction, so the hold margin of
  the tree and routing stages goes from 0.1 to 0.15 ns.
- Detailed routing takes up to 0.05 ns of the hold that the estimates
  promised on the short paths into the SRAMs. The flow's constraints
  therefore give the five SRAM clock pins a hold uncertainty of 0.10 ns,
  0.05 ns above the others. A margin of 0.2 ns on every path did the same
  at the cost of many more repair cells.

``ring_clk`` tree
~~~~~~~~~~~~~~~~~

At 2.0 the top's ``ring_clk`` tree was 9 to 10 levels deep, with 1.42 to
1.58 ns of latency in the tree builder's report, against 6 to 7 levels and
0.82 to 0.98 ns at 1.2 with the same RTL and sinks. When the builder judges
the ways to the registers unlike, it keeps every tree to one buffer family,
and its message in the 2.0 clock tree log says so. The 1.2 tree had used
inverters as well. Neither the new partition views nor the insertion delay
set this off alone, only the 2.0 placement and views together. The clock tree
script now names the tree cells, the kit's buffers and inverters, for the
builder.

Reorder control
~~~~~~~~~~~~~~~

At 2.0 the placer drew 28 flops of ``u_reorder`` into the west column, after
the schedule and the BIST controller that start them, while the buffers, the
write and read addresses and the datapath are east. The write position
(``shift_position``) and the word strobe (``word_write``) feed only east
logic, so the die was crossed by a 6-bit position and its strobes where one
tag bit and its push would do.

- A placement region in the east column beside the buffers holds 24 control
  registers of the reorder (tag queue, write position, word strobe, block
  flag, read position and BIST access) through global placement, and their
  logic follows them.
- The drop counter and ``overflow`` (9 flops) stay west, beside the status
  that they feed. Only the tag push, the BIST access and the status then
  cross the die.
- In a development run the wire length after routing was 854 mm, against
  945 mm at 2.0.

Scan
~~~~

At 2.0 each top ``clk`` flop joined the segment of the partition nearest in
height, so the segments held 51 to 380 flops against an even share of
about 200. From 2.1 the top's ``clk`` flops are split into four bands of
equal count by height, south to north as the partitions are stacked, and
each band at its median x into a west and an east segment. Each of the
eight segments then holds 201 of the top's 1,608 ``clk`` scan flops. The floorplan
check holds the chains of both levels to 10% of their share, and it fails
on the 2.0 top with 8 misses.

Verification
~~~~~~~~~~~~

The bench, the cases and the model are not locked for this release. The
bench gains a run with ``scan_mode`` high and ``scan_en`` low, in which every
clock gate of both levels must follow its clock in every cycle, judged at
``cell_clock_gate`` (interface specification, Scan). The run checks no port
while ``scan_mode`` is high and ends with a core reset of the minimum length
before checked traffic resumes (design review, A1 and A2). A faulty copy with
the test enable of entry 0 of stage 0's word gates held at 0 must fail it.
That gate still opens on ``select[0]`` once in 32 edges, so a check that each
gate passed some edge would miss it.

Every target of the requirements and every 2.0 figure is held, and the
partition's figures stay those of its 2.0 build. The release 2.1 figures will
stand in the release 2.1 record.

Release 3.0: a 160 MHz grade
----------------------------

A station whose down-converter gives 135 MS/s per input (27 samples in every
32 cycles at 160 MHz) takes the same block with ``clk`` at 6.25 ns. Release
3.0 keeps one design for both: the same function, ports, pins, outlines,
memories and cycle latencies, and one layout of each level that is signed
off at 7.14 ns (the 140 MHz grade) and at 6.25 ns (the 160 MHz grade). Scan
shift and ``ring_clk`` stay at 20 MHz. The 140 MHz grade keeps every target
of the requirements and the 2.0 power goals, and the 160 MHz grade holds
every target at 6.25 ns.

Configurations and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``signoff/pfb_part_160.toml`` and ``signoff/pfb_top_160.toml`` judge the
  same layouts as ``pfb_part.toml`` and ``pfb_top.toml``. Their locked
  limits are those of 2.1 with ``clk`` at 6.25 ns in ``func`` and a
  throughput goal of at least 160 MS/s. The 160 top names the 160
  partition's report.
- The functional SDC of each level states the period once per grade
  (``constraints/pfb_<level>_func.sdc`` at 7.14 ns,
  ``constraints/pfb_<level>_func160.sdc`` at 6.25 ns) and sources
  ``constraints/pfb_<level>_func_mode.sdc``, which derives every figure that
  follows the period. The ``shift`` SDC serves both grades.
- The bench runs at 6.25 ns through its period plusarg, with nothing else
  changed. The bench, the cases and the model are locked for this release.

Where the time goes at 6.25 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A path that starts and ends on ``clk`` loses 7.14 - 6.25 = 0.89 ns. A path
from or to a port whose budget is a share of the period loses less, because
the budget outside shrinks with the period: 0.534 ns with a budget of 40%,
and 0.445 ns with one of 50%. Budgets given in ns do not move, so a path behind one loses the whole
0.89 ns. Hold and removal do not depend on the period.

The 2.1 layouts were timed in the 160 configurations before any change (run
record, The 2.1 layouts judged at 6.25 ns). The partition passes every item,
and the top fails two:

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - 7.14 ns
     - 6.25 ns
   * - ``pfb_part``
     - stage-0 line write, ``u_filter.fft_in`` to the line entries
     - +1.114
     - +0.224
   * - ``pfb_part``
     - ``rst_n`` recovery (50% budget)
     - +1.190
     - +0.745
   * - ``pfb_top``
     - ``rst_n`` recovery to ``u_reset.part_rst_n[0]`` (40% budget)
     - +0.622
     - +0.088
   * - ``pfb_top``
     - ``u_reset.core_rst_n`` recovery at ``u_reorder.bist_mismatch[1]``
     - +0.852
     - -0.038
   * - ``pfb_top``
     - ``u_reset.core_rst_n`` to the framer's output gate enable
     - +0.854
     - -0.036
   * - ``pfb_top``
     - SRAM read, ``u_reorder.u_buffer1`` to its capture register
     - +0.967
     - +0.077
   * - ``pfb_top``
     - ``u_framer.out_data`` to its port (3.6 ns budget)
     - +1.989
     - +1.099

The partition is laid out again only for what fails in its own
configuration, and at 2.1 nothing does. Every fix of the top is taken at its
cause, and an RTL change needs a path report as its reason, keeps every
cycle latency of the interface specification, passes the locked bench, and
is proved equal to 2.1 by the equivalence checker where it keeps the
registers.

Port budgets
~~~~~~~~~~~~

The top's port budgets are of three kinds, and the interface specification
(Port timing) gives each of them for both grades:

- Budgets in ns stay in ns. The sample input keeps 3.2 ns, because the
  converter abuts, and the correlator side keeps 3.6 ns on the outputs and on
  ``out_ready``. Inside the block the input register then has
  6.25 - 3.2 = 3.05 ns from the mean clock arrival, before uncertainty
  (3.94 ns at 7.14 ns), and the output registers have 6.25 - 3.6 = 2.65 ns
  (3.54 ns).
- ``rst_n`` and the ``func`` scan ports (``scan_en``, ``scan_mode``,
  ``scan_in[7:0]``, ``scan_out[7:0]``) have 40% of the period: 2.856 ns at
  7.14 ns and 2.50 ns at 6.25 ns. ``rst_n`` is also bound by one period from
  its budget to the synchronizers.
- The ring ports, ``ring_rst_n``, ``scan_in[8]`` and ``scan_out[8]`` have 40%
  of the 50 ns ring period, 20 ns in both grades, and every port has 20 ns in
  ``shift``.

The bounds on the crossings between ``clk`` and ``ring_clk`` are one ``clk``
period, 7.14 ns or 6.25 ns. In the partition the worst of them keeps
+5.26 ns at 6.25 ns.

Partition budgets
~~~~~~~~~~~~~~~~~

The partition keeps the 50/50 split of the period on every ``clk`` port, so
each side has 3.57 ns at 7.14 ns and 3.125 ns at 6.25 ns. The ring ports keep
25 ns a side. There is one budget set for each grade, derived from the top's
placement at that grade, and it must be met in all four placed contexts,
which the partition budget check must show at both grades.

In the 2.1 flat timing the least late margin of any partition pin is
1.215 ns (``scan_in[1]`` of ``u_part1`` at slow). The outside half shrinks by
0.445 ns, so that margin should be about +0.77 ns at 6.25 ns.

Resets
~~~~~~

Up to 2.1 the ``rst_n`` pin cleared the distribution registers
``u_reset.core_rst_n`` and ``u_reset.part_rst_n[3:0]`` directly, besides the
synchronizers. Each of those paths had to fit its 40% budget, and
``u_reset.core_rst_n`` drove the reset trees of both columns. From 3.0
(design review, B2):

- The raw ``rst_n`` reaches only the synchronizers ``u_reset.u_core_sync``
  on ``clk`` and ``u_reset.u_core_ring_sync`` on ``ring_clk``.
- The distribution registers are cleared by the output of
  ``u_reset.u_core_sync``. Assertion therefore still reaches every register
  asynchronously from the pin's fall, through the synchronizer's clear, and
  release is a full-period path from the synchronizer.
- ``u_reset.core_rst_n`` keeps the west units (input, schedule,
  coefficients, BIST and the ring node). ``u_reset.output_rst_n`` serves the
  requantizer and the reorder, and ``u_reset.framer_rst_n`` is the framer's
  local copy, which also clears its output gate enable. Each is placed by
  the logic that it clears, and ``u_reset.part_rst_n[3:0]`` by its
  partition.
- Every distribution register loads 1 on the same edge, so the top and the
  four partitions still leave reset together, on the third ``clk`` edge
  after the pin rises, as before.

SRAM read path at 6.25 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

The read path budget of the reorder buffers (SRAM read path budget) leaves
little at 6.25 ns:

.. list-table::
   :header-rows: 1

   * - Item
     - 7.14 ns grade
     - 6.25 ns grade
   * - ``clk`` period
     - 7.14
     - 6.25
   * - clock to DOUT, its 5% derate, setup uncertainty, capture setup
     - -6.14
     - -6.14
   * - left for the wire and its derate
     - 1.00
     - 0.11
   * - wire allowance (divided by 1.05)
     - 0.95
     - 0.10

That is room for a capture register at the SRAM's output pins and little
else. The read capture registers therefore stay at the
buffers' output pins, and the SRAM clock lead, kept as reserve at 7.14 ns,
is now part of the budget. It may use the whole 0.3 ns that Clocks, resets
and crossings allows. At 2.1 the leads are 0.135 to 0.217 ns at slow, and
the worst read keeps +0.077 ns at 6.25 ns. The coefficient store and the
banks have 0.10 and 0.18 ns more.

Power
~~~~~

At the same activity per cycle, power at the workload scales with the clock.
The cells' leakage is below 0.01 mW a level in sign-off's power check, so
nearly all of the figure scales. From the 2.1 figures at 7.14 ns, with the ratio
7.14 / 6.25 = 1.142:

.. list-table::
   :header-rows: 1

   * - Figure
     - 140 MHz grade (2.1, measured)
     - 160 MHz grade (estimate)
   * - ``pfb_part`` power at the workload
     - 41.06 mW
     - about 46.9 mW
   * - block power at the workload
     - 205.39 mW
     - about 234.6 mW
   * - energy per input sample
     - 434.7 pJ
     - 434.7 pJ

Sign-off's power check of the release 3.0 build gives 46.91 mW a partition
and 235.17 mW for the block at 160 MHz, and 41.06 mW and 205.87 mW at
140 MHz on the same layout, 435.5 pJ and 435.7 pJ per input sample. The
top's cells added for the 160 MHz grade cost 0.48 mW at 140 MHz. The 160 MHz grade has no power
goal. The combined IR drop, the current density and the idle ratio are
measured in both grades, and the 160 MHz workload sets the worst current.
Scaled in the same way (an estimate), the combined IR drop of 2.1 (0.341%)
becomes about 0.39%, and the top's drop with the west strap ends alone
(1.125%) about 1.29%, within the top's 1.5% share. The release 3.0 build
measures 0.341% at 140 MHz and 0.390% at 160 MHz.

The 140 MHz grade keeps the 2.0 goals on the same layout: ``pfb_part`` at
most 42.0 mW and the block at most 210.0 mW. At 2.1 that leaves 0.94 mW a
partition and 4.61 mW for the block, so any upsizing for the 160 MHz grade is
paid against those margins at 140 MHz. A partition change that adds more
than 0.94 mW at 7.14 ns fails its goal, whatever it gains at 6.25 ns.

Checks run once
~~~~~~~~~~~~~~~

On one layout, hold, clock insertion and skew, scan shift, antennas and the
floorplan rules do not depend on the grade, and they run once. Setup, the
flat timing and the partition budgets run in both grades, both modes and
both corners.

If 160 MHz is not met
~~~~~~~~~~~~~~~~~~~~~

A miss after three different, well-founded attempts stays in
``signoff/pending`` of the 160 configurations with the best period reached
and what limits it. The 140 MHz grade stays signed off and released, and the
rest of the release goes on.

Release 3.1: power in the hand-off views
----------------------------------------

Up to 3.0 the hand-off views carry timing only, and the chip's power tool
sees the block draw nothing. Release 3.1 puts the block's power into the
views and closes the verification items that the 3.0 lock left open. No
layout changes: the DEF, GDS, netlists and SPEF of both levels stay those of
3.0 byte for byte, and every limit of both grades stays.

Power tables
~~~~~~~~~~~~

- Only the top's three views carry power, since the chip reads them for the
  whole block. The partition's views stay timing only, because the top's own
  flow and sign-off read them and sign-off adds each copy's own run (design
  review, C1).
- Each top view gets the block's leakage at its corner as
  ``cell_leakage_power``. ``clk`` gets an internal power table whose rise and
  fall energies add up to the block's energy per ``clk`` cycle at the
  testbench's sustained workload, leakage taken out, and ``ring_clk`` gets
  the ``ring_clk`` domain's energy per ring cycle in the same way. A power
  tool charges a clock pin at both transitions with their mean, so either
  grade's power is the energy times the frequency plus the leakage. SRAM
  power is inside and glitch power is not, as in sign-off.
- The typical view comes from sign-off's power of both levels. Sign-off
  gives the typical corner only, so the slow and fast views come from our
  own power run at each corner, with sign-off's activity and that corner's
  cell and SRAM Liberty and parasitics (C2). Each cell is counted in the
  domain of the clock that it switches with.
- The integration notes give the idle energy per cycle (``in_valid`` held
  low) and the scan shift energy per cycle from the scan shift simulation's
  activity, and say that the views hold the functional workload, which is
  not a bound in shift (C5).
- The hand-off reads each view back in a one-instance wrapper at each
  grade's ``clk`` and at ``ring_clk``, and holds the ``clk`` energy, the
  ``ring_clk`` energy and the leakage each to its own source within 1%. It
  must be seen failing on a view without the ``ring_clk`` table, one with the
  leakage in the wrong unit and one with the energy in both transitions
  (C3). The block's figures must equal 3.0's.

Verification left open in 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The four-state bench asserts that every partition's reset pin and every
  reset distribution register release on the same ``clk`` edge. A faulty
  copy with one ``part_rst_n`` delayed by one register must fail it in
  ``make test-bench-faults``. A port-level check is added only if one is seen
  failing on that copy (C4).
- The four-state reset testbench runs at both grades.
- Sign-off's survivors that the documents call equivalent at the ports get a
  bench check that kills them or a proof of the mutated RTL against the
  design under the stated conditions. An undecided proof is listed.
- ``make ir-drop-west`` runs on the 3.0 layout.
- The bench is not locked. Sign-off's mutants and coverage stay at or above
  3.0's on both levels.

Release 3.2: ring commands and the ring reset
---------------------------------------------

Release 3.2 mends two faults of the 3.1 RTL (design review, D1 and D2) and
lays both levels out again with the same scripts, outlines, pins, budgets and
constraints. Every limit of both grades stays.

- The schedule reports the datapath busy for a block end or a running sweep,
  not for every sample in the input register, so a lone sample keeps no
  coefficient write or BIST start out (D1).
- The ring reset passes a two-stage synchronizer whose second stage has no
  reset. The top's ring input registers and the five node reset registers
  sample that stage on the same edge, over timed ``ring_clk`` paths, so all
  nodes enter and leave ring reset on one edge. The pending stage of each
  handshake answers to the core reset alone (D2). The reset crossing entry
  of the top names the synchronizer's first stage only.
- The bench gets a lone sample swept over the cycles around each command's
  arrival in its ``ring`` and ``bist`` runs, and a four-state check of an
  update met by a ring reset with one node's copy skewed past the request
  edge. A faulty copy of each fault must fail in ``make test-bench-faults``.
- A scripted ECO stage on the routed top may mend the last misses that only
  flat timing sees, and is listed with its reason in the run table.
