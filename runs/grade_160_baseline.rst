The 2.1 layouts judged at 6.25 ns
=================================

Release 3.0 signs off the same layouts at 7.14 ns and at 6.25 ns. Before
anything was changed, the routed partition and top of release 2.1 were timed
in the configurations of the 160 MHz grade, to see which paths fail at
6.25 ns and by how much. Every change of the grade is to be taken from this
list.

The configurations are those of commit 2e7ee55 (``signoff/pfb_part_160.toml``
and ``signoff/pfb_top_160.toml``, with the functional SDC
``constraints/pfb_*_func160.sdc``). The layouts are those of the 2.1 release
build of commit ffa09c0: the final DEF and netlist of both levels and the
partition's Liberty views that the runs read are byte for byte those of that
build (``cmp``). The runs were:

::

    signoff run signoff/pfb_part_160.toml --only timing -j 4 --out /var/cache/pfb-step2/pfb_part_160
    signoff run signoff/pfb_top_160.toml --only timing -j 4 --out /var/cache/pfb-step2/pfb_top_160

``--only timing`` runs the parasitics, corners, electrical, slack,
exceptions, constrained, clocks and sdc checks. Every 7.14 ns figure below is
from the sign-off of the same layouts in the 2.1 release build (``make
signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean checkout of ffa09c0,
runs/release_2_1.rst), and every 6.25 ns figure from the two runs above.
Slack is at the slow corner for setup, recovery and output setup, and at the
fast corner for hold and removal.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Slack items
     - Worst setup or recovery
     - Worst hold
   * - ``pfb_part_160``
     - SIGNOFF PARTIAL, 8 checks passed
     - 42 of 42 passed
     - +0.224 ns
     - +0.061 ns
   * - ``pfb_top_160``
     - SIGNOFF FAIL, 7 checks passed, slack failed
     - 46 of 48 passed
     - -0.038 ns
     - +0.094 ns

The exceptions, constrained, clocks and sdc checks pass on both levels, so
the grade's SDC, with its period stated once and every derived figure
following it, is read by sign-off as intended. From the log of
``pfb_top_160``::

    FAIL  slack        46 of 48 items passed, 56 s
            fail recovery/func/slow_1p08V_125C: -0.038353 ns (at least 0), u_reset.core_rst_n$_DFF_PN0_/Q
              to u_reorder.bist_mismatch[1]$_DFF_PN0_/RESET_B; 1 of 346 endpoints miss, by 0.03835 ns in all
            fail setup/func/slow_1p08V_125C: -0.036431 ns (at least 0), u_reset.core_rst_n$_DFF_PN0_/Q
              to u_framer.u_output_gate.u_gate/GATE; 1 of 4184 endpoints miss, by 0.03643 ns in all
    figures: period_ns=6.25 setup_slack_ns=-0.038353 hold_slack_ns=0.093987 timed_endpoints=9224

and of ``pfb_part_160``::

    PASS  slack        42 of 42 items passed, 125 s
    figures: period_ns=6.25 setup_slack_ns=0.22374 hold_slack_ns=0.060541 timed_endpoints=14810

Runs 43 and 44 in runs/runs.csv take their slack from these runs, with
recovery counted as setup, as sign-off's figure counts it, and TNS the sum of
the two misses. Their cells, area, utilization, overflow and DRC count are
those of the 2.1 release build's routing reports, since the layouts are the
same.

Slack by path group
-------------------

A path that starts and ends on ``clk`` loses 7.14 - 6.25 = 0.89 ns. A path
from a port loses less, because the port budget is a share of the period:
0.534 ns where the budget is 40% of the period (``rst_n`` and the ``func``
scan ports of the top) and 0.445 ns where it is 50% (every ``clk`` port of
the partition). Hold and removal do not depend on the period, and the ring
and ``shift`` paths run at 50 ns in both grades.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Worst path
     - 7.14 ns
     - 6.25 ns
   * - ``pfb_part``
     - setup, stage-0 line write
     - ``u_filter.fft_in[2]`` to ``u_fft.stage[0]...u_line.entry[2].value[12]``
     - +1.114
     - +0.224
   * - ``pfb_part``
     - recovery, ``rst_n``
     - ``rst_n`` to ``u_history.read_first``
     - +1.190
     - +0.745
   * - ``pfb_part``
     - ``rst_n`` to the ring node's core reset synchronizer (bound)
     - ``rst_n`` to ``u_ring.u_core_reset.stage2``
     - +1.857
     - +1.412
   * - ``pfb_part``
     - ``clk`` to ``ring_clk`` crossing (bound of one ``clk`` period)
     - ``u_ring.u_link.stat_hold[1]`` to ``u_ring.u_link.stat_snap[1]``
     - +6.147
     - +5.257
   * - ``pfb_part``
     - output setup
     - ``u_fft.stage[1]...ahead_word[2]`` to ``scan_out[1]``
     - +2.373
     - +1.928
   * - ``pfb_part``
     - hold
     - ``u_history.write_data[2]`` to A_DIN[2] of ``u_history.u_bank3``
     - +0.061
     - +0.061
   * - ``pfb_part``
     - removal
     - ``ring_rst_n`` to ``u_ring.segment[7]``
     - +0.131
     - +0.131
   * - ``pfb_top``
     - recovery, ``rst_n`` (bound of one period)
     - ``rst_n`` to ``u_reset.part_rst_n[0]``
     - +0.622
     - +0.088
   * - ``pfb_top``
     - recovery, ``rst_n`` (bound of one period)
     - ``rst_n`` to ``u_reset.core_rst_n``
     - +0.755
     - +0.221
   * - ``pfb_top``
     - recovery, core reset
     - ``u_reset.core_rst_n`` to ``u_reorder.bist_mismatch[1]``
     - +0.852
     - **-0.038**
   * - ``pfb_top``
     - recovery, core reset
     - ``u_reset.core_rst_n`` to ``u_reorder.slot_used[1]``
     - +0.897
     - +0.007
   * - ``pfb_top``
     - setup, core reset to the framer's output gate enable
     - ``u_reset.core_rst_n`` to ``u_framer.u_output_gate.u_gate``
     - +0.854
     - **-0.036**
   * - ``pfb_top``
     - setup, SRAM read
     - ``u_reorder.u_buffer1`` to ``u_reorder.read_data[59]``
     - +0.967
     - +0.077
   * - ``pfb_top``
     - output setup (3.6 ns)
     - ``u_framer.out_data[25]`` to ``out_data[25]``
     - +1.989
     - +1.099
   * - ``pfb_top``
     - partition clock pin, the views' minimum period of 6.027 ns
     - ``u_part0/clk``
     - +1.113
     - +0.223
   * - ``pfb_top``
     - hold
     - ``scan_in[2]`` to ``u_coef.memory_data[30]``
     - +0.094
     - +0.094
   * - ``pfb_top``
     - removal
     - ``u_reset.ring_node_rst_n`` to ``u_ring.u_link.ctl_pending``
     - +0.243
     - +0.243
   * - ``pfb_top``
     - ``shift``, setup and hold
     - ``rst_n`` to ``u_reset.part_rst_n[0]``, ``scan_in[2]`` to
       ``u_coef.memory_data[30]``
     - +26.338, +0.094
     - +26.338, +0.094

Every figure in the table drops by what its budget predicts, to within 1 ps.
The top's worst SRAM read reads +0.967 ns in sign-off at 7.14 ns, where
``make sram-paths`` gives the same path +0.959 ns (release 2.1 record). The
top is timed with the partition's 2.1 Liberty views, not flat. Their minimum
period on ``u_part0/clk``, 6.027 ns, is the partition's stage-0 line write
path, which ``pfb_part_160`` judges with its parasitics.

Cause
-----

Both failing paths and the two smallest passing ones in the top start at the
core reset distribution:

- ``u_reset.core_rst_n`` sits with the ``clk`` synchronizer in the north
  margin near the middle of the die (x = 1,303 um, y = 2,003 um) and clears
  every unit of the top, west and east. Its net reaches the reorder's
  ``bist_mismatch[1]`` (x = 2,646 um, y = 1,213 um) through 45 buffers and
  the framer's output gate (x = 2,747 um, y = 1,172 um) through 39 buffers
  and a ``nand3``, 5.66 ns and 5.22 ns from the register's clock pin. Both
  are full-period paths and lose all of the 0.89 ns.

  ::

      7.8643   data arrival time      (u_reorder.bist_mismatch[1]/RESET_B)
      7.8259   data required time
     -0.0384   slack (VIOLATED)

      7.4205   data arrival time      (u_framer.u_output_gate.u_gate/GATE)
      7.3841   data required time
     -0.0364   slack (VIOLATED)

- The ``rst_n`` pin clears ``u_reset.core_rst_n`` and
  ``u_reset.part_rst_n[3:0]`` directly. ``part_rst_n[0]`` and ``[1]`` sit in
  the south margin at x = 1,416 to 1,437 um, 2.4 mm (Manhattan distance)
  from the pin at the middle of the west edge. The bound of one period counts from
  the clock edge, so the budget's reference (the mean clock arrival,
  2.18 ns), the 1.27 ns from the pin to the register and its recovery time
  of 0.21 ns add up to 3.66 ns. After the input budget, the bound leaves
  3.75 ns for that at 6.25 ns and 4.28 ns at 7.14 ns.

  ::

      2.5000    4.6844 ^ input external delay
                5.9524   data arrival time   (u_reset.part_rst_n[0]/RESET_B)
      6.2500    6.2500   max_delay
                6.0403   data required time
                0.0879   slack (MET)

The partition passes every item with its 2.1 layout, and its smallest margin
is the stage-0 line write at +0.224 ns. Its ``rst_n`` recovery keeps
+0.745 ns. An estimate that took the whole 0.89 ns from it gave about
+0.3 ns, but the partition's input budget is half the period, so 0.445 ns of
it comes back.

The top's SRAM read keeps +0.077 ns, with the reorder buffers' clock pins
leading their registers by 0.135 to 0.217 ns at slow (release 2.1 record)
against the 0.3 ns that the plan allows.

Fix
---

The top's reset distribution is changed at its cause (design review, B2;
commit 4d3f2db). The ``rst_n`` pin reaches only the two synchronizers
(``u_reset.u_core_sync`` on ``clk`` and ``u_reset.u_core_ring_sync`` on
``ring_clk``). The distribution registers are cleared by the ``clk``
synchronizer's output, so assertion stays asynchronous and release is a
full-period path from the synchronizer, and the top and all four partitions
still leave reset on the same edge. ``u_reset.core_rst_n`` keeps the west
units, ``u_reset.output_rst_n`` serves the requantizer and the reorder, and
``u_reset.framer_rst_n`` the framer with its output gate enable, so each can
be placed beside the logic that it clears.

The partition needs no new layout for timing. The read capture registers of
the top's SRAMs stay at the buffers' output pins, and the SRAM clock lead may
use the whole 0.3 ns if the rebuilt top reads less than the +0.077 ns seen
here.

What failed or went unchecked
-----------------------------

- ``pfb_top_160`` fails two slack items, by -0.038 ns (recovery) and
  -0.036 ns (setup), both at the slow corner in ``func``.
- Only sign-off's timing checks ran. The bench at 6.25 ns, the gate-level
  runs, power, IR drop, the goals (throughput of 160 MS/s per input included)
  and the physical checks were not run in either configuration. The layouts
  are those of a signed-off 2.1 release, and their layout checks do not
  depend on the clock.
- The flat timing, the partition budget check and the clock insertion check
  were not run at 6.25 ns. From the 2.1 flat timing, the least late margin
  of a partition pin is 1.215 ns (``scan_in[1]`` of ``u_part1`` at slow)
  against the 3.57 ns budget. The budget at 6.25 ns is 3.125 ns, so that
  margin should become about +0.77 ns. This is an estimate.
- The top at 6.25 ns was timed with the partition's views of the 2.1 build,
  written from the 140 MHz constraints. The 160 configuration of the top
  names the 160 partition report, which this run did not read.
