IR drop of both levels from the workload
========================================

A partition cell sees the top's drop at that partition's TopMetal1 pins plus
the partition's own drop, and the requirements give the two levels 3% per rail
together, 1.5% each. Sign-off judges each level alone. ``make ir-drop`` adds
them, and until now it took an estimated activity of 0.2 toggles per cycle on
every net, which gave 0.40% on VSS.

What changed
------------

The check now takes the bench's sustained workload on the final netlists of
both levels, over its streaming window (318,861.7 to 333,484.4 ns), which is
the window that sign-off's power check uses. The dump is the one that
``make check-idle-power`` writes, so ``ir-drop`` has that check as a
prerequisite. In ``make signoff`` the project checks run as
``make -k signoff-checks verification-checks``, and make therefore runs the
idle-power check once, ahead of the IR drop, and finds it done when it reaches
``verification-checks``. If the idle-power check fails, the IR drop is not run
and make reports both.

- Each partition copy is solved with its own lane's activity
  (``pfb_tb/dut/u_part0`` to ``u_part3``), and the top draws each copy's power
  at that copy's pins.
- The run fails when the dump sets the activity of fewer than 95% of the pins
  of the level's own cells and SRAMs, as the idle-power check does. Here it
  set all of them: 74,432 pins in each copy and 30,600 in the top.
- The report gives the worst drop per rail of both levels together against
  3%, and each level's share against 1.5%.

The first workload run changed the figure very little (VSS 0.401% to 0.390%),
because the worst cells are clock buffers, which toggle the same under either
activity. The grid itself was the larger error. The routed database carries
the platform's estimated layer resistances, in which Metal1 is ten times the
kit's, Metal2 five times and every via a tenth. The check now sets each layer's
and via's resistance from the technology LEF before the grid is solved, as the
extraction has done since commit 2fb4be8.

Results
-------

Run on copies of the layouts of commit 14788d7, with the scripts of commit
0fa25e2 and the check corners of 2fb4be8. The workload was simulated again in
the same make call. The report::

    VSS      where          top mV    part mV   total mV  total %
    VSS      top             1.203          -      1.203    0.100
    VSS      u_part0         0.053      0.694      0.747    0.062
    VSS      u_part1         0.060      0.695      0.755    0.063
    VSS      u_part2         0.054      0.696      0.750    0.062
    VSS      u_part3         0.061      0.693      0.754    0.063
    VSS worst 1.203 mV (0.100%) at top's own cells (clkbuf_leaf_56_clk); top's share 0.100%, partition's 0.058%
    ir_drop_combined_pct 0.100
    IR DROP PASSED

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate (0.2 toggles)
     - Workload, database resistances
     - Workload, kit resistances
   * - power per partition copy
     - 40.9 mW
     - 45.4 to 45.5 mW
     - 45.4 to 45.5 mW
   * - top's own power
     - 31.7 mW
     - 37.2 mW
     - 37.2 mW
   * - VDD, top's own cells
     - 2.45 mV (0.20%)
     - 2.28 mV (0.19%)
     - 1.00 mV (0.083%)
   * - VDD, partition cells (top at pins + partition)
     - 0.01 + 1.77 mV (0.15%)
     - 0.01 + 1.79 mV (0.15%)
     - 0.06 + 0.64 mV (0.058%)
   * - VSS, top's own cells
     - 4.81 mV (0.40%)
     - 4.68 mV (0.39%)
     - 1.20 mV (0.100%)
   * - VSS, partition cells (top at pins + partition)
     - 0.01 + 2.23 mV (0.19%)
     - 0.01 + 2.23 mV (0.19%)
     - 0.06 + 0.70 mV (0.063%)
   * - ``ir_drop_combined_pct``
     - 0.401
     - 0.390
     - 0.100

The worst drop is in the top's own cells on both rails, 0.083% on VDD and
0.100% on VSS. The top's share is 0.100% and the partition's 0.058%, against
1.5% each. For comparison, sign-off gives 0.063% for the partition and 0.091%
for the top, each level alone.

Power
-----

The layout tool gives 45.5 mW for a partition copy from this activity, where
sign-off gives 53.6 mW and OpenROAD 53.8 mW from the same dump. The difference
is in the flops' internal power. For a flop whose data stays still, the
Liberty's clock-pin energy is about 0.0105 pJ on each edge, or 2.9 uW at
140 MHz. The layout tool gives 3.0 uW for such a flop (``u_bist.addr[0]``) and
OpenROAD 6.0 uW. We have not settled which figure is right. The drop is linear
in the currents, so at sign-off's power (18% more per partition, 10% more in
the top) the worst drop would still be at most 0.12%.

Not checked
-----------

- The drop is static. Current density is not checked.
- The run used the layouts of 14788d7. The rebuild of commit 6e36e2c (boundary
  buffers and scan chain tails) has not been measured.
- The extraction corners of 2fb4be8 are not the ones that made the 0.40%
  estimate, so the power in the first column comes from other parasitics.
