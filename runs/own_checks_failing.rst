The project's own checks on bad inputs
======================================

Each of the project's own checks was run once on the good input and once on
an input with one fault that a real mistake could leave behind, to see that
the fault makes it fail. Every run was at commit 3ad7816, on copies of the
routed levels of commit 14788d7 (as rebuilt by ``make signoff`` at ad02dff) in
a scratch build folder, ``make BUILD=<scratch> CHECK_THREADS=3
VERIFY_THREADS=3 <target>``. A changed constraint or RTL file was edited in a
scratch worktree of that commit, and a changed netlist or report was edited
in the scratch build folder. Each was put back after its run. None of these
inputs is kept as a test.

Results
-------

make exits with status 2 on every bad input, and its error line gives the
recipe's own status of 1. Every good input exits with 0.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Line printed
     - Exit status
     - Good input
   * - Flat timing (``make flat-timing``)
     - ``clk_period`` cut from 7.14 to 3.0 ns in ``constraints/pfb_top_func.sdc``
     - ``MISS: setup_wns is -3.6409 ns in func at slow``, then
       ``FLAT TIMING FAILED: 4 misses``
     - 2
     - ``FLAT TIMING PASSED``, setup 0.499 ns, hold 0.062 ns
   * - Clock insertion and skew (``make clock-insertion``)
     - In the func slow sink table, ``u_part2/u_history.u_bank0.u_macro/A_CLK``
       moved 1 ns late (2.528 to 3.528 ns)
     - ``MISS: clk sinks spread over 1.095 ns in func_slow, over 0.7 ns``, then
       ``CLOCK INSERTION FAILED: 1 misses``
     - 2
     - ``CLOCK INSERTION PASSED``, insertion 2.633 ns, window 0.200 ns
   * - Idle power (``make check-idle-power``)
     - Partition netlist with the root clock gate ``u_clock.u_gate.u_gate``
       held open (``GATE`` tied to 1)
     - ``idle power: idle power is 70.11% of the workload's, above 15.0%``
     - 2
     - Passes at 4.23%
   * - Scan shift, partition (``make check-scan-part``)
     - Partition netlist with the scan input of ``u_fft.fft_data[15]`` (flop
       832 of chain 1) left open
     - ``chain 1: 1665 flops, 256 of 256 bits wrong``, then
       ``SCAN SHIFT FAIL: 1 of 3 chains``
     - 2
     - ``SCAN SHIFT PASS: 3 chains, 256 bits each``
   * - Scan shift, top (``make check-scan-top``)
     - The same partition netlist, in all four copies
     - Chains 1, 3, 5 and 7 with 256 of 256 bits wrong, then
       ``SCAN SHIFT FAIL: 4 of 9 chains``
     - 2
     - ``SCAN SHIFT PASS: 9 chains, 256 bits each``
   * - Four-state reset, RTL (``make check-reset-x``)
     - ``rtl/part_ring.v`` resets ``segment[7:1]`` only, so ``segment[0]``,
       which drives ``ring_so`` from ``u_part3``, has no reset
     - ``ERROR at release at 150.50 ns: out_valid 0 out_first 0 out_channel
       000000 ring_so x``, then ``RESET X FAIL: a control output was unknown in
       201 of 201 checks``
     - 2
     - ``RESET X PASS``, 201 checks
   * - Four-state reset, netlist (``make check-reset-x-netlist``)
     - Partition netlist with ``RESET_B`` of ``u_ring.segment[0]`` tied to 1
     - The same two lines as the RTL run
     - 2
     - ``RESET X PASS``, 201 checks
   * - IR drop (``make ir-drop``, the version of 3ad7816)
     - The partition's nominal SPEF missing
     - ``missing input <scratch>/checks/parasitics/pfb_part_nominal.spef``,
       then ``scripts/ir_drop.tcl failed with status 1``
     - 2
     - ``IR DROP PASSED``, 0.396%
   * - Partition budgets (``make partition-budgets``), at efa1da8
     - ``clk_period`` cut from 7.14 to 1.5 ns in a copy of
       ``constraints/pfb_top_func.sdc``, one ``func`` slow session
     - ``MISS: func slow u_part0 clk inputs late: 10 of 100 pins outside, worst
       bist_addr[7] at 0.924 ns against 0.750 ns``, then ``PARTITION BUDGETS
       FAILED: 536 pins outside their budgets over 1 runs``
     - 1 (the report script)
     - ``PARTITION BUDGETS PASSED`` on the layouts of 6e36e2c; on those of
       14788d7 it failed with 2,036 real misses (runs/partition_budgets.rst)
   * - Partition budgets, a missing pin table
     - one session's table named but absent
     - ``PARTITION BUDGETS CANNOT RUN: no table .../shift_slow/missing.tsv``
     - 1
     -
   * - Antenna check (``make antenna-check``), at c1e5fa9
     - the top GDS of 14788d7 with every ``sg13g2_antennanp`` removed
     - ``antenna check: 98 markers, 98 violations on 10 instances, 0 metal
       ratios above 200 up to 220``
     - 1
     - ``ANTENNA CHECK PASS``, 0 markers (runs/boundary_antennas.rst)
   * - Antenna check, a small GDS with a load joined to its driver only
       through Metal3
     - two inverter pairs on a Metal2 stub (ratios 310.8 and 210.3)
     - ``VIOLATION Ant.b_Metal2 at (10.71, 0.96) ratio 310.8 load_0
       (sg13g2_inv_1) A=stub_0``
     - 2
     - the kit's own deck finds nothing on the same GDS
   * - Scan chain rules of the floorplan check, at 5b84197
     - partition DEF with the SCD pin of ``u_ring.u_link.ctl_ack`` cut
     - ``MISS: chain 0 is broken: an input of u_ring.u_link.ctl_ack$_DFF_PN0_
       is not connected``
     - 1
     - ``FLOORPLAN CHECK PASSED: pfb_part``
   * - Scan chain rules, a chain ending wrongly on a synchronizer
     - DEF with a first stage moved ahead of another flop
     - ``MISS: chain 0 hands the synchronizer first stage
       u_ring.u_link.u_ctl_req_sync.stage1$_DFF_PN0_ on to
       u_ring.u_link.ctl_ack$_DFF_PN0_, not to its second stage``
     - 1
     -
   * - Scan chain rules, a chain on two clocks
     - DEF with one chain-0 flop's CLK moved to ``ring_clk``
     - ``MISS: chain 0 is on clk, but 1 of its links are on ring_clk, such as
       u_ring.u_link.ctl_ack$_DFF_PN0_``
     - 1
     -
   * - Scan chain rules of the floorplan check, shares of a clock, at 4708466
     - 1.2 partition DEF with the first 300 flops of chain 1 moved to the end
       of chain 0
     - ``MISS: chain 0 holds 1964 of the level's 3329 scan flops on clk,
       +18.0% off an even share of 1664.5``, the same for chain 1 at -18.0%,
       then ``FLOORPLAN CHECK FAILED: pfb_part, 2 misses``
     - 1
     - ``FLOORPLAN CHECK PASSED: pfb_part``, chains of 1,664, 1,665 and 22
       flops against shares of 1,664.5 and 22
   * - Scan chain rules, a top segment too long
     - 1.2 top DEF with the 47 top flops ahead of ``u_part3`` on chain 7 moved
       into chain 3 ahead of ``u_part1``
     - ``MISS: chain 3 holds 445 of the level's 1600 scan flops on clk,
       +122.5% off an even share of 200.0``
     - 1
     - ``FLOORPLAN CHECK PASSED: pfb_top``, segments of 48 to 398 flops
       against 200
   * - Scan chain rules, the top held to 10% of an even share, at 1721989
     - the 2.0 handed-off top's DEF, whose segments held 51 to 380 of the
       top's 1,608 clk scan flops
     - ``MISS: chain 1 holds 51 of the level's 1608 scan flops on clk,
       -74.6% off an even share of 201.0`` and seven more, then
       ``FLOORPLAN CHECK FAILED: pfb_top, 8 misses``
     - 1
     - ``FLOORPLAN CHECK PASSED: pfb_top`` on the 2.1 development top, every
       clk chain at 201 flops
   * - Scan chain rules, a flop taken off its chain
     - partition DEF with flop 832 of chain 1 (``u_fft.fft_data[16]``) left
       out, its successor's scan input on its predecessor's output
     - ``MISS: 1 scan flops are on no chain, such as
       u_fft.fft_data\[16\]$_DFF_P_``
     - 1
     -
   * - Scan chain rules, a chain on two clocks, with clocks traced once per
       flop
     - partition DEF with one chain-0 flop's CLK moved to ``ring_clk``
     - ``MISS: chain 0 is on clk, but 1 of its links are on ring_clk, such as
       u_fft.stage\[1\].u_butterfly.line\[171\]$_DFF_P_``
     - 1
     -
   * - Scan chain rules, a scan flop on a clock without chains
     - partition DEF with one chain-0 flop's CLK on the ``scan_en`` net
     - ``MISS: 1 scan flops are clocked from scan_en, which has no chain, such
       as u_fft.stage\[0\].u_butterfly.line\[805\]$_DFF_P_``, then the
       two-clock line for chain 0
     - 1
     -
   * - Scan chain rules, latches
     - partition DEF with four ``sg13g2_dlhq_1`` (``u_fft.spare_word[0]`` to
       ``[3]``) enabled by ``clk``
     - ``MISS: u_fft.spare_word\[0\] is a latch (sg13g2_dlhq_1) on no chain``
       and three more, then ``FLOORPLAN CHECK FAILED: pfb_part, 4 misses``
     - 1
     - the check of 0c99a19 passed the same DEF
   * - Scan chain rules, a broken chain, with scan flops found by their pins
     - partition DEF with the SCD pin of flop 500 of chain 0
       (``u_filter.scaled_i[1]``) cut
     - ``MISS: chain 0 is broken: an input of u_filter.scaled_i\[1\]$_DFF_P_
       is not connected``, then ``MISS: 499 scan flops are on no chain``
     - 1
     -
   * - IR drop from the workload (``make ir-drop``), at 0fa25e2
     - activity dump with every second ``$var`` renamed
     - ``... half.vcd under pfb_tb/dut/u_part0 sets 50.0% of the pins of
       pfb_part, under 95%``
     - 2 (make)
     - ``IR DROP PASSED``, 0.100% (runs/combined_ir.rst)
   * - IR drop from the workload, a missing scope
     - the target asked for ``u_part9``
     - ``[ERROR STA-0800] .../workload.vcd the file has no scope
       pfb_tb/dut/u_part9``
     - 2 (make)
     -
   * - CI guard on the gated-clock check, at 2b1797d
     - the idle run's log without its ``gated clocks: N idles watched`` line
     - ``the idle run did not judge the partitions' gated clocks`` (the grep
       of the guard found nothing)
     - 1
     - passes on the four-state RTL run, 3 idles watched
   * - Strap feed points (``scripts/power_sources.py``), at 223eadc
     - the routed top DEF of release 1.0, whose VDD strap at y = 2,026 um ends
       inside the die
     - ``FAIL VDD strap at y 2026.00: west end 188.94 um inside the die edge,
       beyond 2.00 um``, then ``POWER SOURCES FAIL: 2 strap ends cannot be
       joined``
     - 1
     - ``POWER SOURCES PASS`` on the 1.1 top, 102 points a net
   * - Current density (``scripts/current_density.py``), at fd58923
     - the 1.1 top's VDD fed at one point, the west end of the strap at
       y = 993.78 um (sign-off's IR script run again with that one source)
     - ``FAIL pfb_top VDD TopMetal2 at (4.44, 993.78)-(16.44, 993.78): 169.500
       mA over its 96.000 mA limit (6 um, 176.6%)`` and nine more, then ``FAIL
       current density: 10 over the limit, 0 input faults``
     - 1
     - ``PASS current density``, worst 20.8% of a limit
   * - Current density, broken inputs
     - a missing CSV, an empty CSV, an unparsed row, a segment on no known
       shape, a via on a layer pair without a limit
     - a ``FAIL`` line naming the input each time
     - 1
     -
   * - IR drop with sign-off's power (``make ir-drop``), at 3d0ebec
     - the feed list with its first VDD point moved onto a VSS strap
       (y = 53.78 um)
     - ``feed point VDD TopMetal2 (4.44, 53.78) lies on no TopMetal2 wire of
       VDD``, then ``scripts/ir_drop.tcl failed with status 1``
     - 2 (make)
     - ``IR DROP PASSED``, 0.425%
   * - IR drop with sign-off's power, broken power files
     - the partition's ``instances.tsv`` missing, empty, or short of three
       instances
     - ``missing input .../instances.tsv``; ``empty input ...``; ``does not
       cover pfb_part: 3 instances without power (...)``
     - 2 (make)
     -

The rows from the budget check on are from the runs in which each check was
written, at the commit named, as their records give.

Notes
-----

- Idle power. The simulation ran the changed netlist, and the power analysis
  read the unchanged DEF and SPEF with that activity. Each partition's idle
  power rose from 0.235 mW to about 34 mW, and the total from 8.638 mW to
  143.147 mW against an unchanged workload of 204.165 mW. The bench's own
  gated-clock check prints "not judged" on netlists, because the kit's model
  of the clock gate counts no edges. The ratio alone caught this fault.
- Four-state reset. We first took the reset off ``u_framer.out_first`` in the
  top netlist, and the check passed. That register sits behind the output
  clock gate, which is open during reset, so it loads a known word while reset
  is held. The design handles that case correctly and the check was right to
  pass it. We then chose ``ring_so``, whose register holds its value while the
  ring neither shifts nor updates.
- Clock insertion and IR drop. Both targets remake their inputs on every run,
  so the bad input was held in place with make's ``-o`` on the four flat
  session summaries, and on both nominal SPEF files. For IR drop the
  partition's ``power.txt`` was also deleted, so that its session ran again.
- Flat timing. The cut period fails only the func mode, at both corners. The
  shift mode has its own SDC with a 50 ns period.
- Floorplan check at 4708466. Each bad input was made from the released 1.2
  placed DEF of its level by an odb script in a scratch folder, which wrote
  the DEF back with its chain file changed to match, so that the fault is the
  only difference. The same script with no fault gives a copy that passes.
  The check ran as ``make check-floorplan`` and ``make floorplan-routed-top``
  run it, with the 1.2 partition abstract beside the top.

The rows from the budget check on were added after the first table, each from
the run that proved its check.

Power breakdown
---------------

``make power-breakdown`` was run at commit 663cf4a with ``NAME=pfb_part`` on
inputs made in ``build/checks/power_breakdown_bad``, each the partition's
sign-off power report (``instances.tsv``) with one fault or no report at all,
selected with ``SIGNOFF_REPORTS=build/checks/power_breakdown_bad/<case>``.
For the stray cell the routed netlist was copied too and named with
``POWER_NETLIST_pfb_part``. The script exits with status 1 and one line, and
make with status 2. On the sign-off reports of the release 1.2 build all
three levels pass and print the report's sum (53.642, 41.227 and 41.437 mW).
The command lines::

    make power-breakdown NAME=pfb_part SIGNOFF_REPORTS=build/checks/power_breakdown_bad/<case>
    make power-breakdown NAME=pfb_part SIGNOFF_REPORTS=build/checks/power_breakdown_bad/stray \
      POWER_NETLIST_pfb_part=build/checks/power_breakdown_bad/stray/pfb_part/final.v

.. list-table::
   :header-rows: 1

   * - Bad input
     - Line printed
   * - no report at the path (``<case>`` = ``missing``)
     - ``power breakdown: missing report build/checks/power_breakdown_bad/missing/pfb_part/power/instances.tsv``
   * - the header line alone (``empty``)
     - ``power breakdown: .../empty/pfb_part/power/instances.tsv: empty report, header only``
   * - a file of no bytes (``blank``)
     - ``power breakdown: .../blank/pfb_part/power/instances.tsv: empty report or unknown header``
   * - an inverter ``_99999_`` on two nets of its own added to the netlist, and its line to
       the report (``stray``)
     - ``power breakdown: no rule places _99999_ (sg13g2_inv_1): no register,
       SRAM or named cell in either of its cones``
   * - ``n/a`` for the internal power of ``u_bist.addr[0]`` (``unparsed``)
     - ``power breakdown: .../unparsed/pfb_part/power/instances.tsv line 56806:
       not understood: u_bist.addr[0]$_DFF_P_ ...``
   * - the same flop's ``total_w`` ten times its parts (``total``)
     - ``power breakdown: .../total/pfb_part/power/instances.tsv line 56806:
       total_w of u_bist.addr[0]$_DFF_P_ is not the sum of its parts``
