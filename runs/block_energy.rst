Block energy when idle and in scan shift, release 3.1
=====================================================

The top's power views give the block's energy per ``clk`` cycle at the
sustained workload. The integration notes also need the energy per ``clk``
cycle with ``in_valid`` held low and the energy per shift cycle in scan
shift, each with the leakage apart (design review, Release 3.1, C5). This
record gives both figures for each grade and corner, from the project's own
power run on VCD windows of its benches.

How the figures are made
------------------------

``make block-energy`` runs ``scripts/block_power.tcl`` once for the top's own
cells and once for each partition copy, at each corner, on a VCD window:

- Idle: the window of each grade's idle run, which ``make
  check-idle-power-140`` and ``-160`` dump on the routed netlists at the
  grade's own period (679 cycles of ``in_valid`` low after the drain, in both
  grades). The top reads scope ``pfb_tb/dut``, each copy its own scope
  (``pfb_tb/dut/u_part0`` to ``u_part3``), with the grade's functional
  constraints. The figure is the ``clk`` domain's energy per ``clk`` cycle.
- Shift: a window of 128 shift cycles (96.7 to 103.1 us) of the top's scan
  shift simulation, scope ``scan_shift_tb/level/dut`` and its copies, with the
  shift constraints. The figure is the energy of both clock domains per
  50 ns shift cycle, since a shift cycle moves every chain, the ring chain
  included. Both grades shift at 50 ns on the same layouts, so shift is run
  once.
- Every run takes the corner's cell and SRAM Liberty (the copies with
  combinational read arcs) and sign-off's parasitics of that corner, as the
  workload's corner runs for the views do. The block is the top's run plus
  the four copies' runs. Leakage comes from the idle runs.

The scan shift testbench dumps its window only when given ``+window_file``
and ``+window_cycles``. The window opens once the longest chain (1,927 flops)
holds only the pattern, and every chain goes on shifting through it. In that
mode the functional inputs are held low instead of X. The two-port SRAM
models give the stored word on a read of the row that the other port writes
when given ``+sram_collision_stored``, where they otherwise give X. Without
that option our first 64-cycle window held 3,036 X changes on 528 signals,
all behind the history banks' read data (``u_history.sample[*]``), because
random enables collide about once in 20 cycles per bank. ``make check-scan``
gives the same logs as before these changes.

The window is then checked for any change to or from X or Z::

    build/checks/scan/pfb_top_window.vcd.new: 96700.0 to 103100.0 ns, 128.00 cycles of 50 ns, 353932 signals
    unknown through the whole window: 357 signals
    VCD CHECK PASSED: no X or Z change in the window

The 357 signals that stay unknown never change. They are the unread port A
outputs of the two-port SRAMs (320 netlist bits, and the same 18 outputs seen
inside the models) and 19 wires that the top's netlist declares and never
uses.

Changes to block_power.tcl
--------------------------

The VCD branch of ``scripts/block_power.tcl`` did not run. It read the
window after ``delete_clock [all_clocks]``, and the timer's VCD reader stops
where no clock is defined::

    [ERROR STA-0820] No clocks have been defined.
    Error: block_power.tcl, 78 STA-0820

We changed two things, both in the VCD branch only:

- ``read_vcd`` now comes just before ``delete_clock``. The activities that it
  sets keep origin ``vcd`` after the clocks are deleted, and an idle window
  of ``u_part0`` sets 100% of the partition's 83,463 pins.
- The reader's own count of set pins (``Annotated N pin activities``) is held
  to ``LEAST_ANNOTATED_PCT`` before any activity is propagated. A window that
  sets none or only part of the pins made the timer crash (signal 11 in
  ``sta::Power::findActivity``) at the first activity query, before the
  script's own share check could run.

The ``ACTIVITY`` branch is unchanged, and ``make block-power`` gives the same
figures as at 499e3ff in all twelve runs.

Figures
-------

All runs annotated 100.00% of their pins, and none gave power outside the
two clock domains. Energies are in pJ per cycle, and the workload is the
views' ``clk`` energy per cycle from ``power.json``.

=====  ======  =========  ==========  ==========  ===========  ======  =======
Grade  Corner  Idle (pJ)  Shift (pJ)  Leak. (mW)  Workl. (pJ)  Idle %  Shift %
=====  ======  =========  ==========  ==========  ===========  ======  =======
140    slow        45.83     1862.61    0.112591      1228.96    3.73    151.6
140    typ         57.09     2218.79    0.024636      1466.81    3.89    151.3
140    fast        69.62     2727.01    0.055513      1815.03    3.84    150.2
160    slow        45.79     1862.61    0.112591      1229.17    3.73    151.5
160    typ         57.04     2218.79    0.024636      1467.06    3.89    151.2
160    fast        69.56     2727.01    0.055513      1815.35    3.83    150.2
=====  ======  =========  ==========  ==========  ===========  ======  =======

- The idle energy is the top's own: 52.30 pJ of the 57.09 at 140 MHz typ,
  against 1.20 pJ in each copy, whose root gate holds its clock. The four
  copies give the same dynamic power to six digits in idle.
- The ``ring_clk`` domain keeps running when idle: 20.43 pJ per ``ring_clk``
  cycle at typ (0.2916 mW in the top, 0.0293 mW in each copy), close to the
  views' 20.53 pJ. It is not in the idle column.
- In shift the top draws 324.19 pJ per shift cycle at typ, and the copies
  466.89 to 480.02 pJ. The ring domain gives 36.0 pJ of the block's 2218.79.
- The shift runs' leakage is within 1.2% of the idle runs' (0.113845,
  0.024832 and 0.055523 mW at slow, typ and fast).

Shift against the workload for a partition
------------------------------------------

The design review expects a partition in shift to draw more per cycle than
the views' workload figure (at least 308 pJ against 293 pJ at typ). It holds
at every corner and in both grades, by 58% to 64%:

======  =====================  =================================
Corner  Shift, four copies     Workload, one partition (140/160)
======  =====================  =================================
slow    388.57 to 399.66 pJ    245.56 / 245.60 pJ
typ     466.89 to 480.02 pJ    292.94 / 292.99 pJ
fast    573.15 to 589.59 pJ    362.31 / 362.38 pJ
======  =====================  =================================

The margin is wider than the review's estimate, which counted only the line
flops' clock. With a random pattern every scan flop's output also toggles
about once in two cycles, and so does the logic behind it. Summed by cell
name from the runs' instance tables at typ, flops give 291 pJ per shift
cycle against 137 pJ per workload cycle, and the SRAMs 28 pJ against 54 pJ
(``u_part0``, and the workload's own partition run).

Bad inputs
----------

``make block-energy-faults`` feeds each check one bad input, and each run
stopped with its own line::

    Error: block_power.tcl, 57 block power: build/checks/power/idle.vcd sets 0 pins under pfb_tb/dut/u_part4, of 83463
    wrong_scope: failed as expected
    Error: block_power.tcl, 57 block power: build/checks/power/idle.vcd sets 1180 pins under pfb_tb/dut, of 83463
    top_scope: failed as expected
    Error: block_power.tcl, 57 cannot read file build/block_energy/faults/missing.vcd.
    missing_window: failed as expected
    VCD CHECK FAILED: 2 X or Z changes on 1 signals
    x_change: failed as expected
    BLOCK ENERGY FAULTS: 4 bad inputs failed as expected

The last input is ``tests/cases/faults/shift_window_x.vcd``, a two-cycle
window with one signal through X.

Runs and times
--------------

All runs were made at commit 9fada33 on a copy of the release 3.0 build
(85f7e51), with at most four processes at a time.

=====================================================  ==========
Command                                                Time
=====================================================  ==========
``make -j4 block-power`` (workload, for the table)     2 min 6 s
``make power-views`` (``power.json``)                  29 s
``make build/checks/scan/pfb_top_window.vcd``          2 min 42 s
``make block-energy`` (45 runs, 4 at a time)           7 min 35 s
``make block-energy-faults``                           1 min 13 s
``make check-scan`` (unchanged check, at 63247a2)      55 s
=====================================================  ==========

Open points
-----------

- The idle windows were not simulated again. They are those of the release
  build's ``check-idle-power`` runs, whose netlist copies are equal to the
  routed netlists here, which ``make block-energy`` checks before each idle
  run.
- The shift figure holds for a random pattern with the functional inputs
  low. A test pattern set with a quieter fill would give less.
- Glitch power is not counted, as in sign-off.
