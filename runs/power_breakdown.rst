Power by unit and class, release 1.2
====================================

At the sustained workload, sign-off gives the release 1.2 block 256.0 mW at
its typical corner (1.20 V, 25 C): 53.64 mW in each of the four partitions and
41.44 mW in the top's own cells. Every partition copy draws the partition run's
figure, which takes the activity of ``u_part0`` in the top's bench. This
record splits both figures by unit and by class, ranks the causes, and weighs
a fix at each of the largest. No fix was built.

How the power is split
----------------------

``make power-breakdown`` (``scripts/power_breakdown.py``) reads sign-off's
power of every instance (``$(BUILD)/signoff/NAME/power/instances.tsv``), the
level's routed netlist and the typical cell Liberty, and writes
``$(BUILD)/checks/power_breakdown/NAME.txt`` and ``.tsv``. ``NAME`` selects
one level, and by default it runs ``pfb_part``, ``pfb_top`` (the 1.1 top) and
``pfb_top_input_saturation`` (the 1.2 top).

- Flops are the cells with an ``ff`` or ``latch`` group in the Liberty, and
  clock gates the integrated clock-gating cells. Cells without an output
  (fill, antenna diodes such as ``boundary_diode_*``) form the physical row.
- The clock tree is traced from ``clk`` and ``ring_clk`` through buffers,
  inverters and gates down to the sinks. Its cells are the row "clock tree".
  The gates with a hierarchical name (``u_clock.u_gate.u_gate`` in the
  partition, the five unit gates of the top) keep their unit and are counted
  in the clock class.
- Any other cell with a hierarchical name takes the unit of that name, and a
  cell that drives a net with a hierarchical name takes that net's unit. The
  rest, mostly anonymous logic (``_12345_``) and repair buffers, go to the unit
  to which most of the registers and SRAMs of their output cone belong, a tie
  going to the unit listed first. Where the output cone holds none, as for
  output buffers, the input cone decides. Logic that drives or reads an SRAM
  counts in its unit's other row, so that the SRAM rows hold the macros and
  their tie cells alone. In the top, 34 buffers join the partitions' pins to
  the top's ports or to each other with no register between, and form the
  row "partition feeds".
- Each clock-tree cell's power is also shared evenly over the sinks below it,
  which gives every unit's share of the tree.
- The script fails with a one-line reason on a missing or empty report, a
  line it cannot read, a line whose total is not the sum of its parts, a cell
  that no rule places, and sums that differ from the report's. Each of these
  was seen once (The project's own checks on bad inputs, section Power
  breakdown).

Run
---

The tables below come from the sign-off reports of the release 1.2 build made
from a clean checkout of commit f48a73f with ``make signoff THREADS=8``, and
were made at commit 663cf4a.

Sign-off passed at every level of that run (``SIGNOFF PASS pfb_part: 30
passed``, ``SIGNOFF PASS pfb_top: 32 passed``, ``SIGNOFF PASS
pfb_top_input_saturation: 32 passed``), with ``power_mw`` 53.642, 255.8 and
256.01. Its three power reports and the routed netlists are byte for byte
those of the development build of the same layouts. The reports were read
where that run wrote them, and the tables written to a folder of our own::

    make power-breakdown BUILD=<that build folder> \
      POWER_BREAKDOWN_DIR=build/checks/power_breakdown_rel12b

    POWER BREAKDOWN pfb_part: 53.642 mW in 32 units, the report's sum
    POWER BREAKDOWN pfb_top: 41.227 mW in 18 units, the report's sum
    POWER BREAKDOWN pfb_top_input_saturation: 41.437 mW in 18 units, the report's sum

In the partition 3,927 cells are placed by their own names, 15,748 by their
output cones, 38 by their input cones and 512 as the clock tree, and 40,505
are physical cells. The 1.2 top places 2,520 by name, 6,033 by output cones,
555 by input cones, 445 in the clock tree and 34 as partition feeds.

Partition
---------

``pfb_part``, in mW. The internal power is split into four classes (flops,
clock buffers and gates, other logic, SRAMs).

=======================  =====  =========  ==========  ==========  =========  =========  =======  ======
Unit                     Flops  Flop int.  Clock int.  Logic int.  SRAM int.  Switching  Leakage   Total
=======================  =====  =========  ==========  ==========  =========  =========  =======  ======
u_history banks              0      0.000       0.000       0.000      7.494      0.015    0.000   7.510
u_history other            107      0.857       0.000       0.101      0.000      0.313    0.000   1.270
u_filter taps              384      3.264       0.000       0.690      0.000      1.814    0.001   5.768
u_filter other             118      0.925       0.000       0.179      0.000      0.372    0.000   1.477
u_fft stage 0 line         896      7.885       0.000       0.053      0.000      0.546    0.001   8.485
u_fft stage 0 butterfly     29      0.255       0.000       0.026      0.000      0.079    0.000   0.360
u_fft stage 0 control        8      0.058       0.000       0.003      0.000      0.006    0.000   0.068
u_fft stage 1 line         448      3.975       0.000       0.051      0.000      0.336    0.000   4.363
u_fft stage 1 butterfly     29      0.254       0.000       0.049      0.000      0.107    0.000   0.410
u_fft stage 1 rotator      305      2.511       0.000       0.671      0.000      1.503    0.001   4.685
u_fft stage 1 twiddle       24      0.182       0.000       0.037      0.000      0.111    0.000   0.330
u_fft stage 1 control        8      0.060       0.000       0.002      0.000      0.007    0.000   0.070
u_fft stage 2 line         224      2.008       0.000       0.054      0.000      0.221    0.000   2.283
u_fft stage 2 butterfly     29      0.260       0.000       0.026      0.000      0.079    0.000   0.365
u_fft stage 2 control        8      0.057       0.000       0.003      0.000      0.006    0.000   0.066
u_fft stage 3 line         112      0.990       0.000       0.057      0.000      0.176    0.000   1.224
u_fft stage 3 butterfly     29      0.255       0.000       0.050      0.000      0.112    0.000   0.417
u_fft stage 3 rotator      305      2.531       0.000       0.640      0.000      1.398    0.001   4.571
u_fft stage 3 twiddle       24      0.196       0.000       0.012      0.000      0.047    0.000   0.255
u_fft stage 3 control        8      0.061       0.000       0.002      0.000      0.005    0.000   0.068
u_fft stage 4 line          56      0.506       0.000       0.058      0.000      0.151    0.000   0.715
u_fft stage 4 butterfly     29      0.261       0.000       0.030      0.000      0.091    0.000   0.382
u_fft stage 4 control        8      0.057       0.000       0.002      0.000      0.006    0.000   0.066
u_fft stage 5 line          28      0.245       0.000       0.071      0.000      0.165    0.000   0.481
u_fft stage 5 butterfly     29      0.260       0.000       0.059      0.000      0.126    0.000   0.444
u_fft stage 5 control        8      0.056       0.000       0.001      0.000      0.004    0.000   0.061
u_fft other                 37      0.320       0.000       0.014      0.000      0.055    0.000   0.389
u_bist                      25      0.156       0.000       0.004      0.000      0.004    0.000   0.164
u_ring                      37      0.105       0.000       0.001      0.000      0.001    0.000   0.107
u_clock                      1      0.007       0.004       0.000      0.000      0.004    0.000   0.015
clock tree                   0      0.000       3.112       0.000      0.000      3.663    0.000   6.775
physical                     0      0.000       0.000       0.000      0.000      0.000    0.000   0.000
total                     3353     28.559       3.116       2.946      7.494     11.522    0.005  53.642
=======================  =====  =========  ==========  ==========  =========  =========  =======  ======

- The six FFT delay lines hold 1,764 of the 3,353 flops. Their flops alone
  draw 16.60 mW (15.61 internal, 0.99 switching), and their rows 17.55 mW.
  Their share of the clock tree is 3.30 mW of 6.78 mW.
- Every line flop draws 8.8 to 9.0 uW of internal power. A flop on ``clk``
  whose output never moves draws 6.12 uW (the median of the 55 such flops),
  so about 70% of a line flop's power is its clock pin alone, and the line
  would draw it even if the data stood still.
- The history banks draw 7.49 mW, all of it in the SRAMs' own accesses. The
  IHP macros draw energy only on an enabled clock edge (14.19 pJ a read,
  18.46 pJ a write at typical), and the banks are enabled only for a read of
  the sweep or the write of a sample.
- The clock tree's leaf buffers draw 5.26 mW and its trunk 1.51 mW.

Top
---

The top's own cells in the 1.2 configuration (``pfb_top_input_saturation``),
in mW. The partitions are macros in this report and draw nothing here. Their
power is the partition report's.

=========================  =====  =========  ==========  ==========  =========  =========  =======  ======
Unit                       Flops  Flop int.  Clock int.  Logic int.  SRAM int.  Switching  Leakage   Total
=========================  =====  =========  ==========  ==========  =========  =========  =======  ======
u_input                       66      0.476       0.005       0.062      0.000      0.083    0.000   0.626
u_schedule                   213      1.426       0.000       0.116      0.000      0.262    0.000   1.804
u_coef SRAM                    0      0.000       0.000       0.000      5.118      0.008    0.000   5.126
u_coef other                 342      2.266       0.000       0.175      0.000      0.558    0.001   3.000
u_requant                    240      2.143       0.000       0.498      0.000      0.654    0.000   3.294
u_reorder SRAMs                0      0.000       0.000       0.000     16.517      0.036    0.000  16.553
u_reorder other              216      1.728       0.004       0.344      0.000      0.690    0.000   2.766
u_framer                     367      2.628       0.008       0.113      0.000      0.474    0.000   3.223
u_bist                       115      0.210       0.002       0.001      0.000      0.001    0.000   0.214
u_ring                       220      0.448       0.000       0.003      0.000      0.011    0.000   0.462
u_reset                       16      0.074       0.000       0.000      0.000      0.000    0.000   0.074
u_part0 (pfb_part report)      0      0.000       0.000       0.000      0.000      0.000    0.000   0.000
u_part1 (pfb_part report)      0      0.000       0.000       0.000      0.000      0.000    0.000   0.000
u_part2 (pfb_part report)      0      0.000       0.000       0.000      0.000      0.000    0.000   0.000
u_part3 (pfb_part report)      0      0.000       0.000       0.000      0.000      0.000    0.000   0.000
partition feeds                0      0.000       0.000       0.000      0.000      0.000    0.000   0.000
clock tree                     0      0.000       1.485       0.000      0.000      2.811    0.000   4.296
physical                       0      0.000       0.000       0.000      0.000      0.000    0.000   0.000
total                       1795     11.397       1.505       1.313     21.634      5.585    0.003  41.437
=========================  =====  =========  ==========  ==========  =========  =========  =======  ======

- The three SRAMs draw 21.68 mW of 41.44 mW. The reorder buffers write one
  word and read one word in every cycle of a stream (33.45 and 26.01 pJ), and
  the coefficient store is read once in every sweep cycle (39.05 pJ).
- The skid buffer of the framer (``u_framer.skid``, 4 entries of 71 bits)
  draws 1.99 mW. Its gate opens with every word from the reorder buffers, and
  all 284 flops are clocked, though only the entry at ``skid_write`` is
  loaded. While the link is not stalled that pointer stays put, so entries 1 to
  3 draw 1.34 mW with outputs that never move.
- 121 flops on the top's ungated clock load only on a ring command or during
  a BIST run: ``u_coef.memory_data`` (64), ``u_ring.u_link.stat_hold`` (38) and
  ``u_bist.fail`` (19). They draw 0.75 mW, and 0.20 mW more in their clock
  leaves, in the workload and in the idle alike.
- The 1.1 top gives 41.23 mW. The 1.2 change adds 0.21 mW: 0.11 mW in
  ``u_requant`` and 0.03 mW each in ``u_ring``, ``u_reorder`` other and the
  clock tree.

Causes, ranked
--------------

For the whole block (four partitions and the top's own cells, 256.0 mW):

====  ==========================================  ==============  ========  =====
Rank  Cause                                       Per partition   Block     Share
====  ==========================================  ==============  ========  =====
1     FFT delay lines (shift registers)           17.55           70.2      27.4%
2     rotators and twiddle tables, stages 1, 3    9.84            39.4      15.4%
3     clock trees                                 6.78            31.4      12.3%
4     history banks (SRAM accesses)               7.51            30.0      11.7%
5     filters                                     7.25            29.0      11.3%
6     top's three SRAMs                           (top)           21.7      8.5%
7     top's datapath registers and logic          (top)           14.7      5.7%
8     butterflies                                 2.38            9.5       3.7%
====  ==========================================  ==============  ========  =====

The clock rows count each unit's own cells, and the clock tree stands apart.
Shared out by sinks, the delay lines' flops take 3.30 mW of each partition's
tree, the rotators 1.37 mW and the filter 1.12 mW. The top's datapath row is
``u_input``, ``u_schedule``, ``u_coef`` other, ``u_requant``, ``u_reorder``
other and ``u_framer``.

Fixes
-----

Every fix below keeps the function, the latency and the ports exactly as they
are. The outputs stay bit for bit those of the model, and a block's last
channel still leaves exactly 205 cycles after its last sample (interface
specification, Fixed latency).

FFT delay lines
~~~~~~~~~~~~~~~

A stage of delay D holds D words of 2 x FFT_WIDTH = 28 bits in a shift
register (D = 32, 16, 8, 4, 2, 1 for stages 0 to 5, 63 words in all), and
every flop is clocked in every gated cycle, whether its data moves or not.
That is the cause: 1,764 clock pins at about 6 uW each, and the data of
every word moving D times.

The fix is an addressed buffer in the long lines. Each word gets its own
``cell_clock_gate``, and a one-hot select register, moved on by one word in
every gated cycle, both opens the gate of one word and selects the same word
for ``line_out`` through an AND-OR tree. The word read is the one written D
gated edges earlier, and it is written again at the same edge, so
``line_out`` is the same as the shift register's in every cycle. Only 28
flops of the line are clocked in a cycle, with the select register. The write
data are shared among groups of eight words, and each group's copy is held
low while another group is written, because a flop's data pin draws power
(about 0.02 pJ a transition in the Liberty) even with its clock stopped.

The estimate per stage, from sign-off's figures of each instance, in mW per
partition:

- A line flop after the change draws its data part divided by the number of
  groups, and its clock part, 6.12 uW, divided by D. The data part (2.7 to
  2.8 uW) is taken to stay wholly at the data pin, which is the higher case.
- A word gate draws 2.11 uW with its output at rest (``u_bist.u_bist_gate``
  in the top) and 5.09 uW open in every cycle (``u_input.u_input_gate``), and
  a word's clock net toggles once in D cycles, 28 sinks at about 5 fF each.
- The line's clock leaves drive one gate where they drove 28 flops.
- The AND-OR tree toggles about 1.7 nodes per bit and cycle, at 0.011 pJ a
  transition, the mean of the partition's ``sg13g2_a22oi_1`` cells in the
  report. The select register adds D flops at 6.12 uW, and the write data
  0.05 to 0.1 mW for buffers and group gates.
- The line rows' other logic (0.14 to 0.16 mW) is kept as it is.

.. list-table::
   :header-rows: 1

   * - Stage
     - D
     - Now: row and clock leaves
     - Line flops after
     - Gates, leaves, tree, select, write data
     - Other logic, kept
     - Saving
   * - 0
     - 32
     - 9.78
     - 0.79
     - 0.54
     - 0.14
     - 8.31
   * - 1
     - 16
     - 5.03
     - 0.80
     - 0.39
     - 0.14
     - 3.70
   * - 2
     - 8
     - 2.61
     - 0.82
     - 0.31
     - 0.15
     - 1.33
   * - 3
     - 4
     - 1.39
     - 0.50
     - 0.22
     - 0.16
     - 0.52

That is 13.9 mW per partition, and 55.4 mW over the block. The partition's
clock tree falls from 6.78 to about 4.4 mW within this. Its trunk, which
would also shrink with about 1,560 fewer sinks, is not counted. Stages 4 and
5 stay shift registers. With two words and one word the gates, the select and
the read tree cost about as much as they save (about 0.2 mW for stage 4), and
a line of one word is a single register.

An SRAM pays less. The smallest two-port macro of the kit that holds 28
bits, ``RM_IHPSG13_2P_64x32`` (52,621 um², about the area of stage 0's 896
flops), needs a write and a read in every cycle, 26.46 + 20.36 pJ, or
6.6 mW. That is 3.2 mW below stage 0 now but 5.1 mW above the flop array, and
more than stage 1 draws now. The macro has no BIST port, and its DOUT comes
5.2 ns after the edge at the slow corner, so the read would have to be issued
ahead and captured in a register, as for the banks. A latch array would halve
the area of the words, but a transparent latch passes the word being written
to the read tree in the same cycle, so the read would need an output register
of its own, and the latches would be outside the scan chains.

Cost, per partition:

- Cells: 60 clock gates, 60 select flops, about 1,120 cells of AND-OR trees
  (``sg13g2_a22oi_1`` and ``sg13g2_nand4_1`` mostly), 168 group gates, about
  180 select buffers, and a buffer per word in the clock tree, about 1,650
  cells and 21,500 um² in all. The partition's cell area rises from
  373,917 um² by 5.7%, and its utilization from 55.7% to about 57.6% in the
  same outline.
- Wiring: every select net spans one line's 28 bits, and every bit's tree
  gathers its D words, where the shift register joined neighbours. We expect
  a few percent more wire, which we have not measured.
- Timing: the tree adds about three cell delays, about 0.5 ns at the slow
  corner, between a word and the butterfly's adders. Those paths have 2.35 ns
  (into ``data_out``) and at least 1.43 ns (into the line's input) of setup
  slack now. The partition's worst path (1.116 ns, into the stage 1 rotator)
  is not on them. The word gates add one cell to 1,680 clock paths, which the
  clock tree must balance within the 0.7 ns window, against 0.278 ns now and
  an insertion delay of 2.2 to 2.5 ns of the 5.1 ns allowed.
- Test: the word gates take ``scan_en | scan_mode`` as their test enable, as
  every gate does, so in shift mode all words are clocked and the chains pass
  through them as now. The 60 select flops join the chains. The select
  register is reset to word 0. The bench's gated-clock rules already take
  gates below the partition's root gate (Verification, Gated clocks).
- Verification: the new line has other state than the shift register, so
  equivalence checking cannot map the 1.2 netlist onto it. Its RTL must be
  proved bit-exact by the testbench against the model, over idles and
  restarts of the gated clock, and the four-state reset check must pass with
  it.

The change is to ``part_fft_butterfly``, so the partition is synthesized and
laid out again, and every check of both levels runs again.

Framer skid buffer
~~~~~~~~~~~~~~~~~~

The skid buffer has one gate for all four entries. Four gates, one for each
entry and each opened by ``read_valid`` with ``skid_write`` equal to its
number, clock only the entry that is loaded. ``skid_write`` is a register, so
the enables do not depend on ``out_ready``, and each entry holds exactly
what it holds now. Entries 1 to 3 save 1.34 mW of flop power and 0.23 mW of
their leaf buffers, and the three added gates cost about 0.01 mW at rest, a
saving of 1.56 mW. The 284 enable multiplexers of the entries can go. The
idle power does not change, since the skid gate is closed in an idle.

Registers loaded from the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_coef.memory_data``, ``u_ring.u_link.stat_hold`` and ``u_bist.fail`` each
get a ``cell_clock_gate`` opened by their load enable, in place of their
enable multiplexers. This saves 0.75 mW of flop power and 0.20 mW of leaf
buffers, 0.94 mW net of the three gates, and the same in the idle, since
these flops are clocked there too. It costs three gates and one clock-tree
branch each, and the loads keep their cycles.

Left as they are
~~~~~~~~~~~~~~~~

- History banks and the top's SRAMs (30.0 and 21.7 mW). Their power is the
  accesses that the function needs: four bank reads in every sweep cycle, one
  write for each sample, one coefficient read in every sweep cycle, and one
  write and one read of each reorder buffer in every cycle of a stream. We
  found no access that the data does not need. Other macros would change the
  BIST's 19 SRAMs and the ring's status bits, which are seen at the ports.
- Rotators and filters (39.4 and 29.0 mW). Both are multipliers split into
  registered partial products for the 7.14 ns period, with new data in every
  sweep cycle. In the rotators, 19 of 64 twiddles in stage 1 and 28 of 64 in
  stage 3 are exactly 1. Holding the multipliers' operands still in those
  cycles would save at most their data-dependent power there, 0.84 and
  1.19 mW, but the output then needs a copy of the data delayed through the
  product pipeline, 84 flops clocked in every cycle (about 0.74 mW). We do not
  propose it. Merging the partial products would remove a pipeline stage,
  which changes the latency unless a stage is added elsewhere.
- The clock tree falls with the delay lines, as above.
- Butterflies (9.5 mW): adders with new data in every cycle.

Which flop power
----------------

The estimates rest on sign-off's internal power of each flop. The record "IR
drop of both levels from the workload" (section The power gap) found that
sign-off counts a flop's clock-pin energy about twice per cycle (6.12 uW for
``u_bist.addr[0]``), where the layout tool counts it once (3.08 uW). The
Liberty gives ``sg13g2_sdfrbpq_1`` 0.0105 to 0.0107 pJ on each clock edge at
typical, 0.021 pJ a cycle, or 3.0 uW at 140 MHz. Sign-off's figure is the one
that the release is judged by. The idle-power check runs OpenROAD, which
counts the clock pin as sign-off does.

In the layout tool's measure, every clock edge that a fix removes from a flop
is worth 3.04 uW less. The delay lines remove 1,568 flop clocks per cycle in
a partition, so their saving is about 9.1 mW there instead of 13.9 mW. The
skid buffer saves about 0.91 mW and the ring-loaded registers about 0.57 mW
instead of 1.56 and 0.94 mW.

Not checked
-----------

- No fix was built, so none of the estimates is measured. The layout tool
  was not run, and sign-off was not run on a changed design.
- After the change, a line flop's data power is taken to stay wholly at its
  data pin, the higher case. By the Liberty's energies about 70% of it is
  there.
- Sign-off's activity comes from a simulation without cell delays, so glitch
  power is in none of these figures, neither in the adders nor in the new
  trees.
- Every partition copy takes ``u_part0``'s activity, as sign-off does.
- The clock trunk's saving and the wire added by the trees are not counted.

Targets
-------

We propose these for the release that takes the three fixes, at the workload
and at sign-off's typical corner, with every other target held: timing in
every mode at both corners, insertion delay and skew, partition utilization
(at least 52%), IR drop (which falls with the power), the output bit-exact
with the model and the latency of 205 cycles.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, workload, typical corner)
     - Release 1.2
     - Estimate
     - Target
   * - ``pfb_part``
     - 53.64 mW
     - 39.8 mW
     - at most 42 mW
   * - top's own cells
     - 41.44 mW
     - 38.9 mW
     - at most 40.5 mW
   * - block (4 x ``pfb_part`` + top)
     - 256.0 mW
     - 198.1 mW
     - at most 208.5 mW
   * - idle-power ratio (the check's own measure)
     - 4.11%
     - 5.1%
     - at most 15%, as now

The targets leave about 2 mW per partition and 1.5 mW in the top for the
estimates' errors: the trees' activity, the repair buffers that the layout
will add, and the share of the data part that stays at the data pins.

The idle-power ratio follows from the check's own figures of release 1.2:
204.06 mW of standard-cell power at the workload and 8.38 mW in the idle. The
ratio stays 4.11% with the idle window that now starts 321 cycles into the
idle (Verification, Checks and a changed partition).
The workload falls by the standard-cell savings, 4 x 13.9 + 1.56 + 0.94 mW,
to about 146.1 mW. In an idle the partitions' clocks stop at their roots, so
neither the new gates nor the lines draw anything, and 0.21 mW per partition
remains as now. The skid gate is closed in an idle as before. Only the
ring-loaded registers change the idle, by 0.94 mW, to about 7.44 mW. The
ratio becomes about 5.1%, since the workload falls far more than the idle.
With the partition's fix alone it would be 5.6%.
