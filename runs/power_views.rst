Power in the top's hand-off views
=================================

Up to release 3.0 the top's Liberty views carried timing only, so a chip's
power tool saw the block draw nothing. For release 3.1 the hand-off writes
the block's power into the top's three views (design review C1 to C3).
The figures here come from ``make handoff`` at commit 499e3ff on a copy of
the release 3.0 build, whose layouts, parasitics and sign-off reports are
those of 85f7e51. The release build repeats them (runs/release_3_1.rst).

What the views hold
-------------------

Each top view gets the block's leakage at its corner as
``cell_leakage_power``, and an internal power table on ``clk`` and on
``ring_clk``. The rise and fall energies of a table add up to the block's
energy per cycle of that clock at the testbench's sustained workload,
leakage taken out, because a power tool charges a clock pin at both
transitions with their mean. The partition's views stay timing only (C1).

The energies come from two sources (C2):

- Typical: sign-off's own instance power of both levels, the top's cells
  plus four times the partition's. The instances add up to sign-off's block
  power, 205.870 mW at 140 MHz and 235.165 mW at 160 MHz, and the script
  stops if they do not.
- Slow and fast: the project's power run of each level at that corner
  (``scripts/block_power.tcl``), with sign-off's activity of the grade, that
  corner's cell and SRAM Liberty, and sign-off's parasitics of the corner.

Each instance is put in the domain of the clock that its outputs carry or
that launches every arrival at them. Cells that see both clocks count with
``clk``: 4 in the partition and 463 in the top, most of them core logic
behind the ring nodes' held data. The cells with no clock at all switch
less than 0.00001 mW.

The same script, run at the typical corner, gives the partition
41.0627 mW and the top's own cells 41.6197 mW, equal to sign-off's figures
to the fourth decimal. Two things were needed for that:

- The timer takes an SRAM's read data, and the partition view's outputs, as
  launched by a clock edge. It then left the pins that they drive without
  activity (192 register inputs of the partition, 0.15 mW). The power runs
  read copies whose clock-to-output arcs are combinational.
- With those copies a clock reaches through the macros, and the pins behind
  them took the clock's activity, not the one set (the top's own cells read
  45.98 mW). The domains are therefore found with the clocks defined, and
  the power is taken after the clocks are deleted.

The figures (``build/handoff/timing/power_views.txt``)::

     grade corner   block mW     clk pJ  ring_clk pJ  leakage mW
       140   slow    172.568    1228.96       16.664    0.111378
       140    typ    205.870    1466.81       20.528    0.024595
       140   fast    254.761    1815.03       24.943    0.055476
       160   slow    197.112    1229.17       16.661    0.111378
       160    typ    235.165    1467.06       20.524    0.024595
       160   fast    291.011    1815.35       24.937    0.055476

The views hold the 140 MHz grade's energies. The 160 MHz grade's differ by
0.018% for ``clk`` and 0.022% for ``ring_clk``.

The check
---------

``make power-views`` reads each view back in the layout tool, with one
instance of ``pfb_top`` in a wrapper and every input but the clock in
question still, at each grade's ``clk`` period and at ``ring_clk``. The
internal power times the period is the energy that the view gives. The
``clk`` energy, the ``ring_clk`` energy and the leakage are each held to
their own source within 1% (C3)::

     grade corner             figure           view         source      error
       140    typ      clk energy pJ    1466.808058    1466.808115    -0.000% ok
       140    typ ring_clk energy pJ      20.528051      20.528050    +0.000% ok
       140    typ         leakage mW       0.024595       0.024595    +0.000% ok
       160   fast      clk energy pJ    1815.034375    1815.353532    -0.018% ok
       160   fast ring_clk energy pJ      24.942539      24.937016    +0.022% ok
    HAND-OFF POWER CHECK PASSED, 6 readbacks within 1%

Each of three faulty copies of the typical view fails it
(``build/handoff/timing/power_check_faults.txt``):

.. list-table::
   :header-rows: 1

   * - Faulty view
     - Read back
     - Miss
   * - no ``ring_clk`` table
     - ``ring_clk`` 0 pJ
     - ``MISS grade 140, typ: ring_clk energy pJ 0.000000 against 20.528050``
   * - leakage written in mW where the library counts pW
     - leakage 0.000000 mW
     - ``MISS grade 140, typ: leakage mW 0.000000 against 0.024595``
   * - energy per cycle in both transitions
     - ``clk`` 2,933.6 pJ, ``ring_clk`` 41.06 pJ
     - ``MISS grade 140, typ: clk energy pJ 2933.616116 against 1466.808115``
       and the same for ``ring_clk``

The first two change the block's power at 140 MHz by 0.41 mW and 0.02 mW,
0.2% and 0.01% of 205.87 mW, so a check of the total alone would have passed
them.

What was not checked
--------------------

- Glitch power is left out, as in sign-off, since the activity comes from a
  run without cell delays.
- The power tables hold the functional workload. Idle and scan shift are
  given as figures in the integration notes, not in the views (C5).
- The layout tool's own power analysis was not used for the corner runs.
  It gave the partition 35.33 mW at the typical corner on the same activity
  (tools/README.rst).
