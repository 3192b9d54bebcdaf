What runs through the channels
==============================

The plan keeps the three 40 um channels between the partitions plain. They
should carry the clock branch to each partition pin with its buffers, the
reset and the ring hops, and nothing else. We measured what the signed-off
top (run 19, layouts of commit 14788d7) actually routes through them with
``make channel-report`` (scripts of commit f0f3307). The report reads the
routed top DEF and the partition's abstract, finds the channel between each
pair of stacked partitions, and traces every net with wire in a channel
across its buffers and gates to the registers, SRAM pins and ports at its
ends. The groups follow the top's RTL units and ports. A net counts as
west-east when the paths through it start or end in both columns. Slack is
the worst flat slack of any path through the net, from both levels linked
flat with extracted parasitics, setup at the slow corner with max RC and hold
at the fast corner with min RC, as ``make flat-timing`` reads them. For a
clock net it is the worst path clocked through that net.

Channels of the signed-off top
------------------------------

The lower channel lies between ``u_part0`` and ``u_part1`` (y 499.90 to
539.70 um), the middle one between ``u_part1`` and ``u_part2`` (y 999.70 to
1039.50 um) and the upper one between ``u_part2`` and ``u_part3`` (y 1499.50
to 1539.30 um). All three span x 219.84 to 2634.84 um. Wire is in um, slack
in ns, func mode.

.. list-table:: Lower channel (90 nets)
   :header-rows: 1

   * - Group
     - Nets
     - West-east
     - Wire in channel
     - Wire in total
     - Setup, slow
     - Hold, fast
   * - clock
     - 26
     - 0
     - 3,020
     - 4,383
     - 0.477
     - 0.058
   * - reset
     - 28
     - 2
     - 6,738
     - 9,905
     - 0.477
     - 0.292
   * - scan
     - 16
     - 6
     - 9,899
     - 15,154
     - 1.847
     - 0.337
   * - ring hops
     - 4
     - 0
     - 2,431
     - 3,077
     - 43.640
     - 0.375
   * - ring control and status
     - 9
     - 9
     - 9,696
     - 10,574
     - 4.364
     - 0.267
   * - FFT outputs
     - 5
     - 0
     - 4,876
     - 6,048
     - 3.256
     - 0.800
   * - BIST, partition inputs
     - 2
     - 0
     - 40
     - 576
     - 5.341
     - 0.190
   * - all
     - 90
     - 17
     - 36,699
     - 49,717
     - 0.477
     - 0.058

.. list-table:: Middle channel (398 nets)
   :header-rows: 1

   * - Group
     - Nets
     - West-east
     - Wire in channel
     - Wire in total
     - Setup, slow
     - Hold, fast
   * - clock
     - 62
     - 12
     - 11,204
     - 14,408
     - 0.477
     - 0.058
   * - reset
     - 12
     - 0
     - 4,147
     - 4,449
     - 0.477
     - 0.675
   * - tie-off
     - 11
     - 1
     - 4,551
     - 4,900
     - none
     - none
   * - scan
     - 36
     - 24
     - 16,284
     - 20,177
     - 1.564
     - 0.144
   * - ring hops
     - 5
     - 0
     - 2,442
     - 4,317
     - 43.790
     - 0.407
   * - ring control and status
     - 18
     - 6
     - 11,195
     - 12,561
     - 1.219
     - 0.177
   * - BIST
     - 67
     - 16
     - 38,027
     - 44,685
     - 0.864
     - 0.191
   * - top ports
     - 2
     - 0
     - 1,507
     - 1,579
     - 0.760
     - 0.488
   * - requant, reorder, framer
     - 185
     - 73
     - 48,130
     - 53,290
     - 1.273
     - 0.135
   * - all
     - 398
     - 132
     - 137,487
     - 160,366
     - 0.477
     - 0.058

.. list-table:: Upper channel (66 nets)
   :header-rows: 1

   * - Group
     - Nets
     - West-east
     - Wire in channel
     - Wire in total
     - Setup, slow
     - Hold, fast
   * - clock
     - 23
     - 0
     - 2,757
     - 3,267
     - 0.845
     - 0.058
   * - reset
     - 17
     - 0
     - 6,054
     - 7,016
     - 0.871
     - 0.281
   * - scan
     - 17
     - 1
     - 11,898
     - 15,960
     - 1.786
     - 0.316
   * - ring hops
     - 5
     - 0
     - 2,486
     - 4,372
     - 43.790
     - 0.383
   * - ring control and status
     - 2
     - 1
     - 1,131
     - 1,497
     - 1.428
     - 0.590
   * - requant, reorder, framer
     - 2
     - 1
     - 1,378
     - 1,727
     - 1.428
     - 0.355
   * - all
     - 66
     - 3
     - 25,704
     - 33,838
     - 0.845
     - 0.058

In shift mode no group has less than 26.37 ns of setup slack, and hold is the
same as in func mode, so shift changes nothing here. The wire in the channels
is mostly on Metal3 and Metal5, which run along them, and TopMetal1 is not
used in any channel.

.. list-table:: Wire in the channels by layer (um)
   :header-rows: 1

   * - Channel
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - lower
     - 1,636
     - 196
     - 14,406
     - 466
     - 19,996
   * - middle
     - 11,986
     - 2,132
     - 60,130
     - 1,666
     - 61,574
   * - upper
     - 40
     - 138
     - 12,705
     - 390
     - 12,430

The dense band that the top's picture shows at mid-height is the middle
channel. It holds 137 mm of wire, nearly four times the lower channel, and
343 cells, most of them logic.

.. list-table:: Cells placed in the channels
   :header-rows: 1

   * - Cells
     - Lower
     - Middle
     - Upper
   * - clock tree buffers
     - 23
     - 54
     - 21
   * - other buffers
     - 40
     - 141
     - 21
   * - antenna diodes
     - 2
     - 2
     - 2
   * - ``u_reorder`` registers and gates
     - 0
     - 142
     - 0
   * - other registers and gates
     - 3
     - 4
     - 4
   * - all
     - 68
     - 343
     - 48

Why the wires cross
-------------------

The partitions block every layer, so a wire from the west column to the east
one must run through a channel or a margin. Of the groups above, some cross
because of where the RTL puts its units, and some only because of where the
placer put the cells.

The crossings that follow from the RTL and the floorplan are these.

- Clock. ``clk`` enters at mid-height on the west edge. Besides the branch to
  each partition's ``clk`` and ``ring_clk`` pin at the middle of its south
  edge, the tree's trunk to the east column (requant, reorder, framer and both
  reorder buffers) runs through the middle channel, which is where 12 of its
  clock nets end in both columns.
- Reset. The register stage of ``rst_n`` and ``ring_rst_n`` for each
  partition is placed in a channel near its pins, as planned, except that
  ``u_part2``'s ``rst_n`` stage went to the upper channel, so its output runs
  round through the west column to the pin in the middle channel. The core
  reset to the east column's registers also runs along the channels.
- Ring. The hops between stacked partitions are 40 um each. ``ring_shift``,
  ``ring_update`` and ``ring_rst_n`` come from the top's ring node, which is
  placed in the west column (209 registers) and not in the south margin as
  the plan draws it, so each runs about 1.2 mm along a channel to a
  partition's south pins. The node's control reaches the east column too.
  The core copy of ``requant_shift`` sits beside the requantizer and takes
  its value from the ring's held segment in the west, 9.7 mm of wire in the
  lower channel. The reorder's busy flag (``write_enable``, ``outstanding``,
  ``slot_used``) goes back to the ring node, where it gates coefficient
  writes and BIST starts.
- BIST. One controller in the west column tests all 19 SRAMs, so
  ``op_valid``, ``op_write``, ``op_addr`` and ``op_background`` cross to the
  reorder buffers' write data and address registers, and ``bist_mismatch``
  comes back.
- Scan. ``scan_en`` and ``scan_mode`` enter at the north-west corner and reach
  each partition's scan pins at the middle of its north edge (x 1,197 um)
  along the channel above it, and the east column's scan flops and clock
  gates through the middle channel. Each partition's ``scan_out[1:0]`` returns
  west to the ``scan_out`` pins, and chain segments that end in the east
  column hop to a partition's ``scan_in``.
- Sweep tags. ``sweep_start`` and ``sweep_output`` must cross from the
  schedule to the reorder. In this layout they do not, because the reorder's
  tag queue sits in the west column, and its outputs cross instead.

The rest is placement. The channels carry a soft placement keep-out, and the
placer put logic in them regardless.

- The reorder's read and write control (``read_next``, ``outstanding``,
  ``slot_used``, ``read_address``, ``write_address`` and their gates, 46
  registers and 96 gates) lies inside the middle channel, between the BIST
  controller in the west and the buffers in the east. It accounts for most of
  the 185 requant, reorder and framer nets and most of the 67 BIST nets there.
- The reorder's tag queue, drop counter and write-side state (``tags``,
  ``tag_count``, ``block_output``, ``word_write``, ``shift_position``,
  ``drop_count``, ``overflow``) and the requantizer's ``capture_valid``,
  ``capture_first`` and ``shift_valid`` sit in the west column beside the
  schedule and the ring node. ``u_part0``'s ``fft_valid`` and ``fft_first``
  therefore leave its east edge and run back west along the lower channel
  to their capture registers, 4.9 mm of wire.
- ``u_framer.transfer`` sits in the middle channel, 1.77 mm west of the
  ``out_ready`` pin.
- ``u_reset.core_rst_n`` sits in the lower channel at x 1,614 um.
- Constant nets that tie off the reset pins of registers without a reset
  carry buffers across the die, one of them 2.5 mm through the middle
  channel. They have no timing.

Keeping the logic out of the channels
-------------------------------------

We tried three placements on the floorplan and grid of run 19, with the flow
of commit 14788d7 changed only in the placement stage. These trials live
outside the repository and change no committed script.

- Trial A. The channel keep-outs were made hard for global placement only.
  The middle channel still held 160 registers and gates, so the global placer
  does not keep cells out of a placement blockage, hard or soft.
- Trial B. The keep-outs stayed hard through legalization and became soft
  again before the clock tree. The legalizer moved the cells out, up to
  985 um, and the channels kept only the clock tree's buffers, repair buffers
  and antenna diodes, with one reorder register that a later legalization
  put back. Fifteen reorder and three framer registers moved
  into the south margin.
- Trial C. As B, with the margins along the partitions hard as well. The
  margins stayed clear, but hold at the reorder buffers fell to 0.034 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Trial A
     - Trial B
     - Trial C
   * - registers and gates in the channels (lower / middle / upper)
     - 3 / 146 / 4
     - 8 / 160 / 0
     - 0 / 1 / 0
     - 0 / 3 / 0
   * - all cells in the channels
     - 68 / 343 / 48
     - 48 / 355 / 18
     - 18 / 36 / 10
     - 48 / 120 / 12
   * - wire in the channels (mm)
     - 36.7 / 137.5 / 25.7
     - 33.6 / 135.2 / 16.0
     - 29.3 / 69.7 / 15.9
     - 37.2 / 135.1 / 14.8
   * - routed wire in total (mm)
     - 859.6
     - 809.0
     - 929.5
     - 856.2
   * - cells
     - 8,770
     - 8,525
     - 8,952
     - 8,822
   * - global route overflow (tracks), router violations
     - 0, 0
     - 0, 0
     - 3, 0
     - 1, 0
   * - flat setup WNS, func slow (ns)
     - 0.477
     - 0.845
     - 0.758
     - 0.840
   * - flat hold WNS, func fast (ns)
     - 0.058
     - 0.058
     - 0.058
     - 0.034
   * - worst hold of the top's own logic (ns)
     - 0.076
     - 0.079
     - 0.069
     - 0.034

Trial B holds the channels to the plan at a cost of 182 cells and 8% more
wire. The long west-east wires stay, since the RTL puts their two ends in
different columns. They run through the middle channel or the margins
instead of through logic placed in the channel. Setup improved in every trial,
trial A included, which left the channels as full as before, so part of the
gain is the spread between placements, not the move. We recommend trial B's change, hard
keep-outs over the channels from global placement through legalization and
soft ones for the clock tree, for the next layout of the top. It is not
applied here, because the layouts are signed off and the flow is frozen.

Worst paths of the top
----------------------

Flat timing of run 19, func mode. The five worst paths of the whole design
come first, then the worst with one end in the top's own logic, one for each
startpoint, since one register heads many of the worst paths. Shift mode is
not worse. Its worst setup slack is 26.368 ns (``rst_n`` recovery at the
50 ns period) and its hold paths are those of func mode with the same slack.

.. list-table:: Setup, slow corner
   :header-rows: 1

   * - Slack (ns)
     - Check
     - Start, end
     - What it is
   * - 0.477
     - recovery
     - ``u_reset.core_rst_n``, ``u_reorder.outstanding[0]``
     - Core reset release to the reorder's read control in the middle
       channel. The reset leaves its register in the lower channel, runs west
       1.5 mm, up the west column and east again along the middle channel,
       through 33 buffers (5.7 ns), and these registers are its last loads.
   * - 0.477
     - recovery
     - ``u_reset.core_rst_n``, ``u_reorder.read_next[2]``
     - The same reset chain to the next read position register.
   * - 0.477
     - recovery
     - ``u_reset.core_rst_n``, ``u_reorder.read_next[4]``
     - The same.
   * - 0.477
     - recovery
     - ``u_reset.core_rst_n``, ``u_reorder.read_next[1]``
     - The same.
   * - 0.478
     - recovery
     - ``u_reset.core_rst_n``, ``u_reorder.read_next[0]``
     - The same.
   * - 0.652
     - recovery
     - ``rst_n`` pin, ``u_reset.part_rst_n[1]``
     - The reset pin's 2.86 ns input delay and 0.9 ns of buffers to the
       register stage of ``u_part1``, placed beside its pins in the lower
       channel.
   * - 0.760
     - setup
     - ``out_ready`` pin, ``u_framer.transfer``
     - The correlator's ready after its 3.6 ns input delay, to a register
       that the placer put in the middle channel 1.77 mm from the pin. One
       buffer drives 1.39 mm of it (0.67 ns).
   * - 0.864
     - setup
     - ``u_bist.op_valid``, ``u_reorder.write_data[40]``
     - The BIST write from the west column to a reorder write data register in
       the east column, 5.1 ns of gates and buffers across the die.
   * - 0.953
     - setup
     - ``u_reorder.u_buffer0``, ``u_reorder.read_data[29]``
     - The reorder buffer's read (5.59 ns with derate) into its capture
       register at the pins, as the plan's read path budget allows.

.. list-table:: Hold, fast corner
   :header-rows: 1

   * - Slack (ns)
     - Check
     - Start, end
     - What it is
   * - 0.058
     - hold
     - ``u_part0/u_history.write_data[9]``, ``u_part0/u_history.u_bank2``
     - Inside the partition, the sample write data to a history bank's
       ``A_DIN``. The bank's hold time is 0.27 ns. The same in every copy.
   * - 0.058
     - hold
     - ``u_part2/u_history.write_data[9]``, ``u_part2/u_history.u_bank2``
     - The same path in ``u_part2``.
   * - 0.058
     - hold
     - ``u_part1/u_history.write_data[9]``, ``u_part1/u_history.u_bank2``
     - The same path in ``u_part1``.
   * - 0.058
     - hold
     - ``u_part3/u_history.write_data[9]``, ``u_part3/u_history.u_bank2``
     - The same path in ``u_part3``.
   * - 0.060
     - hold
     - ``u_part0/u_history.write_data[9]``, ``u_part0/u_history.u_bank0``
     - The same data bit into another bank.
   * - 0.076
     - hold
     - ``u_reorder.write_data[41]``, ``u_reorder.u_buffer1``
     - The top's worst. A reorder write data register into its buffer's
       ``A_DIN``, whose hold time is 0.38 ns at the fast corner. Two delay
       cells already sit on the path.
   * - 0.079 to 0.089
     - hold
     - ``u_reorder.write_data[33]``, ``[28]``, ``[34]``, ``[47]``,
       ``u_reorder.u_buffer0`` and ``u_buffer1``
     - The same kind of path on four more bits.

None of the hold paths goes through a channel. Sign-off's own timing of the
top, with the partitions as timing views, finds the same paths: 0.502 ns for
the reset recovery, 0.731 ns for ``out_ready`` and 0.081 ns for the reorder
write data hold. Two of the top's worst setup paths, the reset recovery and
``out_ready``, come from logic that the placer put in the channels, and one
from the BIST crossing. None of the three is among trial B's worst, where the
reorder buffer read leads at 0.758 ns.

Not checked
-----------

- The trials were timed flat and routed without violations, but sign-off, the
  antenna check, DRC, LVS and IR drop were not run on them. Each setting was
  placed once.
- The figures rest on the parasitics as extracted at commit 14788d7. With
  the extraction of commit 2fb4be8, run 19 gives 0.499 ns of setup and
  0.062 ns of hold, with the same five worst setup paths of the top's own
  logic. The trials were not timed with it.
- The report counts wire by its centre line inside each channel's rectangle,
  so a wire along a partition's edge counts as in the channel.
- Wire in the margins is not tabled.
