Release 1.2
===========

Release 1.2 adds one sticky saturation bit per input to the top's status
(``input_saturation``, bits 38:35), so that the station's gain control can
tell which input clipped. It is a functional ECO on the routed release 1.1
top. The 1.1 sources, flow and layout stay as they are: ``make top`` still
builds the 1.1 top, and the change lives as patches under
``eco/input_saturation/`` that make applies to a copy. The partition is not
touched, and no port of either level changes.

The layout of release 1.2 was built from a clean clone of commit bdba276,
beside the locked limits, with ``make signoff THREADS=6``. Later commits add
no layout change: the model patch's sharper input_saturation case, the
documents, the picture rule and the sign-off record. Release 1.2 is commit
fb2f5a9, which adds the record rows that sign-off's record check compares
with; the release runs below ran on that commit in the same checkout.

The change
----------

The RTL patch gives ``top_requant`` a 4-bit register set like ``saturation``
but per lane (lane i is input i, items 2i and 2i + 1 of the written word),
widens the top ring node's status transfer from 34 to 38 bits and loads the
new bits into segment bits 38:35. The interface specification (Top segment,
status) defines the bits, the clamp winning over ``clear_status`` in the same
cycle, and that 1.0 and 1.1 read them as 0.

ECO on the routed database
--------------------------

The patched top is synthesized as the 1.1 top was. ``scripts/eco_patch.py``
then compares that netlist with the routed 1.1 netlist. Both are simulated
from the same values on every register, macro and input, 8,192 patterns in
blocks that each draw every source with its own bias, since uniform values
almost always clamp and hide the per-lane conditions. A register whose input
has no 1.1 net of the same signature is new or changed. Its input cone is
copied from the patched netlist back to 1.1 nets that an SMT solver proves to
compute the same function. A first version without the proofs matched nets
by signature alone and gave a different, wrong patch for each seed. With the
proofs, 24 of 252 signature matches were refuted.

.. list-table::
   :header-rows: 1

   * - Patch (``build/pfb_top_input_saturation/patch.txt``)
     - Count
   * - registers added (``input_saturation[3:0]``, ``stat_hold[37:34]``, ``stat_snap[37:34]``)
     - 12
   * - register inputs changed (``u_ring.segment[38:35]``/D)
     - 4
   * - gates copied from the patched synthesis
     - 86
   * - points where the patch joins 1.1 nets (228 nets proved equal)
     - 104
   * - 1.1 cells left driving nothing, removed
     - 8

``flow/pfb_top/eco_input_saturation.tcl`` (``make eco``) starts from the 1.1
``7_eco`` database and writes ``8_eco``, the final DEF, netlist, chain file,
GDS and views into ``build/pfb_top_input_saturation``:

- New registers go beside their 1.1 sibling bits (``stat_hold``,
  ``stat_snap``) or, for ``input_saturation``, beside ``u_requant.saturation``.
  Gates go to the mean of what they join; a pin on a point takes the 1.1 net
  that passes nearest, avoiding nets at the fanout limit of 8.
- Clocks: a new flop joins the nearest leaf of its clock with fewer than 8
  sinks within 40 um. The eight ``clk`` flops found such leaves
  (``clknet_leaf_48/50/55/68/69/71_clk``). The four ``stat_snap`` flops got
  one new ``sg13g2_buf_8`` leaf on ``clknet_5_4__f_ring_clk``, beside
  ``clknet_leaf_17_ring_clk``.
- Scan: each new flop is spliced ahead of the nearest top flop of a chain on
  its clock. The ``input_saturation`` flops went into chain 2 ahead of
  ``u_requant.saturation``, the ``stat_hold`` flops into chain 2 ahead of
  ``u_coef.coef_data[81]``, and the ``stat_snap`` flops into chain 8 ahead of
  ``u_ring.segment[24]``.
- Every 1.1 cell is locked and marked don't-touch, fill is taken out, the
  new nets are repaired (52 buffers and inverters) and the new cells legalized.
  The script stops if any 1.1 cell moved or changed size. Then the touched
  nets lose their wires and are routed again, antennas are repaired, and fill
  is laid again.

A first placement put the ``input_saturation`` flops in the channel above
``u_part0``, at the driver of their data. Only clock trunks run there, so the
copied leaf buffers came 0.54 ns late: the project's clock check read a skew
of 0.806 ns against 0.7, and ``u_part1/scan_in[1]`` missed its budget by
57 ps on the loaded trunk. Placing them beside the summary bit fixed both.

.. image:: ../doc/images/pfb_top_input_saturation.png
   :width: 500
   :alt: west column beside u_part1 with the added cells highlighted

Chain lengths (``scan_chains.txt``), all other chains unchanged:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - 1.1
     - 1.2
   * - 2
     - clk
     - 1,990
     - 1,998
   * - 8
     - ring_clk
     - 255
     - 259
   * - 0, 1, 3 to 7
     - clk
     - 1,771, 1,715, 2,063, 1,949, 1,978, 1,737, 1,713
     - the same

Targets and frozen figures
--------------------------

The bound on cells added was set before the release build: the patch's 98
cells, at most one clock leaf buffer for each of the three groups of new flops,
no scan cell, and at most 55 repair cells, 156 in all. The repair part is not
derived from first principles: the development runs needed 48 to 52, because
the per-lane flags run from the lanes' requantization logic in the east
column and the channels to the status registers in the west column. Read
strictly as the patch's synthesis plus scan and clock cells, the bound would
be 101, which this ECO exceeds by 50 (listed in the README's open items).

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - 1.2 layout
   * - cells moved
     - 0
     - 0
   * - cells removed
     - at most 8
     - 8
   * - cells added
     - at most 156
     - 151 (98 patch, 1 clock, 52 repair)
   * - cells resized
     - (no goal)
     - 0
   * - nets rerouted
     - (no goal)
     - 469

The metal-only 1.1 ECO has its own goals in ``signoff/pfb_top.toml``: cells
added, removed and moved 0, nets rerouted at most 1. Its figures in the same
build: 0, 0, 0 and 1.

The partition's files in the 1.2 build have the SHA-256 of the 1.1 release
record (``final.gds`` ``33fdedde...``, ``pfb_part.lef`` ``949f23cb...``, the
slow, typical and fast Liberty ``502c9b19...``, ``4c28b874...``,
``7d9349c2...``), and the ECO stage gave the same DEF at 4 and at 6 threads.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``make signoff THREADS=6``, clean clone of bdba276
     - exit 2: ``SIGNOFF PASS pfb_part: 30 passed``, ``SIGNOFF PASS pfb_top: 32 passed``,
       ``SIGNOFF FAIL pfb_top_input_saturation (not signed off): 31 passed; failed: record``
       (``runs/signoff.csv has no row for pfb_top_input_saturation``); the target stopped
       there, before the hand-off and the project's checks
     - 4,392 s
   * - ``signoff run ... --record --only`` in the development checkout (bench, size,
       placement, routing, slack, exceptions, power, goals; then constrained, sdc, clocks)
     - 19 figures written to runs/signoff.csv, committed as fb2f5a9
     - 170 s and about 60 s
   * - ``signoff run signoff/pfb_top_input_saturation.toml --release -j 12``, fb2f5a9
     - ``SIGNOFF PASS pfb_top_input_saturation: 32 passed; not applicable: rebuilt, faults``
     - 663 s
   * - project checks of the 1.2 layout (``make eco-check-...`` for every target of
       ``make eco-checks``), fb2f5a9
     - all passed (below)
     - 1,280 s, 53 s, antenna 1,252 s
   * - ``make handoff THREADS=6``, fb2f5a9
     - ``HAND-OFF SDC READBACK PASSED: 12 runs``, ``HAND-OFF PACKAGE: 41 files from commit fb2f5a9``
     - 225 s
   * - ``signoff run signoff/pfb_part.toml --release -j 12``, fb2f5a9
     - ``SIGNOFF PASS pfb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults``
     - 489 s
   * - ``signoff run signoff/pfb_top.toml --release -j 12``, fb2f5a9
     - ``SIGNOFF PASS pfb_top: 32 passed; not applicable: rebuilt, faults``
     - 652 s
   * - CI dry run (``.ci/run``, empty HOME), clean clone of bdba276
     - ``8 passed, 0 failed`` (``test-signoff-eco``: lock, design, bench, coverage, mutants pass)
     - 947 s, beside the release build

Excerpts of the 1.2 configuration's release run::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  frozen       6 of 6 items passed, 146 s
            note: placement: frozen.except allows 8 changes
    PASS  slack        48 of 48 items passed, 50 s
    PASS  ir           2 of 2 items passed, 522 s
    PASS  mutants      2 of 2 items passed, 590 s
            note: survivor 18 (all): ... u_part0.u_clock.run stuck at 1 at pin GATE of u_part0.u_clock.u_gate.u_gate
            note: survivor 96 (control): ... u_schedule.start inverted ... in the logic of u_schedule.sweep_first_output
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=5527 ... cell_area_um2=1.9325e+05 wire_length_um=9.5731e+05 power_mw=256.01
      setup_slack_ns=0.74066 hold_slack_ns=0.060136 timed_endpoints=9224 ...
    SIGNOFF PASS pfb_top_input_saturation: 32 passed; not applicable: rebuilt, faults

Project checks of the 1.2 layout, the last lines of each::

    FLAT TIMING PASSED                 (setup +0.752 ns func slow, hold +0.055 ns func fast)
    PARTITION BUDGETS PASSED
    CLOCK INSERTION PASSED             (clk 2.195 to 2.473 ns at slow, window 0.278 ns)
    FLOORPLAN CHECK PASSED: pfb_part
    FLOORPLAN CHECK PASSED: pfb_top
    RESET X PASS: control outputs known in all 201 checks after 150 ns of both resets   (RTL and netlists)
    SCAN SHIFT PASS: 3 chains, 256 bits each
    SCAN SHIFT PASS: 9 chains, 256 bits each
    FIGURE idle_power_ratio_pct 4.11
    POWER SOURCES PASS: every strap joinable at both ends
    IR DROP PASSED                     (VSS worst 5.101 mV, 0.425%; top's share 0.361%, partition's 0.064%)
    PASS current density: 0 over the limit, 0 input faults, worst pfb_top VSS Metal1 ... (20.9%)
    ANTENNA CHECK PASS


Figures that moved
------------------

Every figure of sign-off and of the project's checks that differs from the
release 1.1 record:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - top setup slack, sign-off (worst path ``rst_n`` to ``u_reset.part_rst_n[1]``)
     - +0.749 ns
     - +0.741 ns (8 ps less, within the 20 ps that would need a cause)
   * - top hold slack, sign-off
     - +0.062 ns
     - +0.060 ns
   * - flat timing, func slow setup / func fast hold
     - +0.755 / +0.055 ns
     - +0.752 / +0.055 ns
   * - clock insertion at slow, both levels / window
     - 2.186 to 2.470 ns / 0.285 ns
     - 2.195 to 2.473 ns / 0.278 ns
   * - cells at synthesis, top
     - 5,493
     - 5,527 (patched synthesis; the layout holds the 1.1 cells and the patch)
   * - cell area, top
     - 191,300 um²
     - 193,250 um²
   * - wire length, top
     - 916,130 um
     - 957,306 um
   * - power, top (sign-off, workload)
     - 255.8 mW
     - 256.0 mW
   * - timed endpoints / excepted endpoints
     - 9,160 / 764
     - 9,224 / 796
   * - idle power
     - 4.07%
     - 4.11%
   * - current density, worst element
     - 20.8%
     - 20.9%
   * - chains 2 and 8
     - 1,990 and 255
     - 1,998 and 259

Unchanged: the sign-off IR drop of the top (0.210%) and the combined IR drop
(0.425%), the partition and all its figures, the outline, pins and ports, and
the bench figures (140.06 MS/s, 205 cycles, spread 0).


Worst paths of the 1.2 top
--------------------------

From the 1.2 configuration's sign-off reports (``make eco-check-worst-paths``),
setup at the slow corner and hold at the fast one, both modes. None ends on a
cell that the ECO added.

==========  ====  =====  ===============================  ===================================
Slack (ns)  Mode  Group  Startpoint                       Endpoint
==========  ====  =====  ===============================  ===================================
0.741       func  path   ``rst_n``                        ``u_reset.part_rst_n[1]$_DFF_PN0_``
0.758       func  clk    ``u_reorder.u_buffer0.u_macro``  ``u_reorder.read_data[30]$_DFF_P_``
0.783       func  clk    ``u_reorder.u_buffer1.u_macro``  ``u_reorder.read_data[34]$_DFF_P_``
0.791       func  clk    ``u_reorder.u_buffer1.u_macro``  ``u_reorder.read_data[35]$_DFF_P_``
0.791       func  clk    ``u_reorder.u_buffer1.u_macro``  ``u_reorder.read_data[32]$_DFF_P_``
==========  ====  =====  ===============================  ===================================

==========  =====  =====  ==============  ====================================
Slack (ns)  Mode   Group  Startpoint      Endpoint
==========  =====  =====  ==============  ====================================
0.060       func   clk    ``scan_in[6]``  ``u_input.sample_data[60]$_DFF_P_``
0.060       shift  clk    ``scan_in[6]``  ``u_input.sample_data[60]$_DFF_P_``
0.062       func   clk    ``scan_in[4]``  ``u_coef.memory_data[63]$_DFFE_PP_``
0.062       shift  clk    ``scan_in[4]``  ``u_coef.memory_data[63]$_DFFE_PP_``
0.080       func   clk    ``in_data[4]``  ``u_input.sample_data[4]$_DFF_P_``
==========  =====  =====  ==============  ====================================


Pending row
-----------

signoff/pending keeps its one 'tool:' row (antennas on a partition's input
gates). The sign-off command on this machine is still version 1.6d, the
version that the row was tried with at release 1.1 (runs/boundary_antennas.rst),
and its notes (closing, ihp-sg13g2) still say that it does not see those
antennas. ``make antenna-check`` stands in and found no marker on the 1.2 GDS.

Not run
-------

- ``make signoff`` was not repeated on commit fb2f5a9 from a new clone; the
  layout of that commit is the one built from bdba276, since the commits
  between change no layout input (the ECO stage's DEF is also the same at 4
  and 6 threads).
- The one-sided (west) IR runs were not repeated on the 1.2 layout. The
  ECO changes no supply wire, and the sign-off IR drop with both ends fed is
  unchanged (0.210%).
- The CI dry run ran on bdba276; the model patch of fb2f5a9's parent only
  sharpens the input_saturation case, and the release run of the 1.2
  configuration on fb2f5a9 passed the same bench, coverage and mutant checks.

After the release
-----------------

Two more clean checkouts were built with ``make signoff THREADS=8``, each
from nothing, one at a time:

.. list-table::
   :header-rows: 1

   * - Commit
     - Changes against fb2f5a9
     - Wall time
     - Result
   * - f48a73f
     - records and documents
     - 6,909 s
     - SIGNOFF PASS on ``pfb_part`` (30 passed), ``pfb_top`` (32) and
       ``pfb_top_input_saturation`` (32); every project check passed;
       hand-off built
   * - 3594e21
     - power breakdown, bench with root gates found by their clock unit,
       three own checks that follow the specification, the pending row
       withdrawn; no layout input
     - 6,306 s
     - SIGNOFF PASS on all three, with the same counts; every project check
       passed; hand-off built (42 files)

The 3594e21 run gives the figures of the release again: flat timing +0.752 ns
setup (func, slow) and +0.055 ns hold (func, fast), idle power 4.11% (204.063
and 8.384 mW of standard-cell power), worst current density 20.9%, antenna
check 0 markers, scan shift through all 3 and 9 chains. The four-state reset
check now watches 527 cycles of each run instead of 201 (doc/verification.rst,
Checks and a changed partition). The sign-off power reports of both runs are
byte for byte the same, and ``make power-breakdown`` gives 53.642, 41.227 and
41.437 mW on each. signoff/pending is empty from 0cb27d2 on, since its
'tool:' row was withdrawn (runs/boundary_antennas.rst), so the Pending row
section above describes the release as it was built.
