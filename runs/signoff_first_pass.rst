First sign-off pass
===================

Both levels were rebuilt with ``make part top`` at commit 756ad41 (runs 16
and 17 in runs.csv) and judged by whole ``signoff run`` calls, the partition
first. This record covers the partition's runs, the top's runs and the fixes between
them, up to both levels signing off.

Partition, first run (commit 01be753 layout, RTL of f7486f2)
------------------------------------------------------------

25 checks passed, DRC and LVS among them. Four failed::

    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 10 crossings with no [[crossing]] entry: rst_n (clk) to
            u_ring.u_core_reset.stage2 (ring_clk), u_ring.u_link.ctl_ack (clk) to ...
    FAIL  gatesim      0 of 20 items passed
            fail synth/test=workload: fails from seed2: %Error: top_reorder.v:332:
            Assertion failed in pfb_tb.dut.u_reorder
            fail synth/test=bist,...: fails from seed1, seed2, seed3, ones: BENCH FAIL
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    ERROR record       runs/signoff.csv has no row for pfb_part

Causes and fixes:

- Crossings. The ring node's four toggles, its two held words and the core
  reset into ``ring_clk`` were not listed. They are now, each with its scheme
  and reason (commit efd74ca).
- Gate simulation from random starts, first cause. The top's RTL assertions
  fired at the first clock edge, before reset had acted. They now hold only
  out of reset, and the reset distribution registers are also cleared by the
  pin (commit 49ef0ed).
- Gate simulation, second cause, seen in our own Verilator runs from random
  starts after that fix. A reset net that starts low sees no falling edge in
  the simulator, so registers behind a closed clock gate kept their random
  state through reset, and a partition put out a spurious ``fft_first``. The
  partition's root gate and the top's BIST and output gates now stay open
  during reset (commit 913e064).
- The BIST run failed on every netlist because the bench's fault path did not
  match the flattened instance names (``u_u_history.u_bank0.u_macro``). The
  fault paths now take ``*`` (commit c3dcf2b).
- The partition's power had been taken over the whole workload run, in which
  ``ctl_run`` is high 5.8% of the time (3.1 mW). It is now taken over the
  streaming window (commit d8e7f71 onwards).

Partition, second run (commit 756ad41)
--------------------------------------

::

    PASS  gatesim      20 of 20 items passed
    PASS  crossings    6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed, 834 s
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL pfb_part (not signed off): 27 passed; failed: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack, worst mode and corner (ns)
     - 0.900
     - 1.086
   * - hold slack (ns)
     - 0.067
     - 0.077
   * - utilization (%)
     - 55.8
     - 55.6
   * - static IR drop (%)
     - not read
     - 0.09
   * - power over the streaming window (mW)
     - 3.10 (whole run)
     - 53.5
   * - checks passed
     - 25
     - 27

The partition's mutant draw differs from the top's, since it is drawn over
the partition's RTL alone. Its survivors are the partition ring node's status
snapshot without reset, the root gate's run register stuck at 1, the second
stage of the partition's core-reset synchronizer without reset, the
butterfly's clamp detection stuck at 0, and a twiddle rotator's run flag
stuck at 0. The bench was then sharpened against them (commit 4615b8c): two saturate
segments clamp exactly one FFT operation per lane and block, and every reset
in the saturate run loads status during the reset. The partition's draw rose
to 28 of 30.

Top, first run (layout of 756ad41)
----------------------------------

::

    SIGNOFF FAIL pfb_top (not signed off): 26 passed; failed: equiv, rtl, crossings, levels
    FAIL  crossings    fail unlisted/func: 246 crossings with no [[crossing]] entry
    FAIL  equiv        fail macros: 9 of 1342 macro inputs differ from the synthesised netlist:
                       u_part3/scan_in[0], u_part3/scan_in[1], ...
    FAIL  levels       fail pfb_part: build/signoff/pfb_part/report.json says FAIL

- The top's crossings are listed (commit f692a35): the ring node's toggles
  and held words, both reset pins into their synchronizers and distribution
  registers, and the partitions' reset pins fed from those registers.
- The stitch inserts the top's segments ahead of each partition's scan
  inputs, so the equivalence checks hold those pins low, as they hold
  ``scan_en`` (commit 6daf7b3).
- The scan shift check then showed that reset synchronizer and distribution
  flops on the chains reset the flops behind them in shift. The scan swap now
  keeps them out (commits f692a35 and e99c1e4), and every chain of both levels
  shifts clean.

Top, second run (layout of 6daf7b3)
-----------------------------------

::

    FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between:
                       rst_n, scan_in[8]

The placement's port buffering had left out some constrained ports, and the
repair after global route split the ``rst_n`` net back onto the pin. The
route step now buffers such inputs again before detailed routing (commit
14788d7, five ports). The run was stopped there and started again.

Final runs
----------

The partition at the layout of e99c1e4 (unchanged at 14788d7: the same
synthesized netlist, DEF and GDS), the top at 14788d7, both recorded with
``--record`` in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pfb_part``
     - ``pfb_top``
   * - setup slack, worst mode and corner (ns)
     - 0.922
     - 0.502
   * - hold slack (ns)
     - 0.062
     - 0.081
   * - clock latency, skew (ns)
     - 1.25, 0.10
     - 2.43, 0.16
   * - utilization (%)
     - 55.8
     - 81.7
   * - static IR drop (%)
     - 0.06
     - 0.09
   * - power over the streaming window (mW)
     - 53.6
     - 255.7
   * - synthesized cells
     - 17,345
     - 5,493 (72,287 over all levels)

``pfb_part``, from its report:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    6 of 6 items passed, 10 s
    PASS  antenna      1 of 1 items passed, 19 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  grid         7 of 7 items passed, 31 s
    PASS  bench        14 of 14 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 32 s
    PASS  crossings    6 of 6 items passed, 34 s
    PASS  macros       7 of 7 items passed, 45 s
    PASS  parasitics   3 of 3 items passed, 46 s
    PASS  corners      12 of 12 items passed, 48 s
    PASS  electrical   19 of 19 items passed, 49 s
    PASS  slack        42 of 42 items passed, 50 s
    PASS  coverage     3 of 3 items passed, 61 s
    PASS  constrained  19 of 19 items passed, 86 s
    PASS  clocks       16 of 16 items passed, 87 s
    PASS  exceptions   3 of 3 items passed, 89 s
    PASS  sdc          21 of 21 items passed, 90 s
    PASS  gatesim      20 of 20 items passed, 114 s
    PASS  routing      6 of 6 items passed, 118 s
    PASS  power        4 of 4 items passed, 130 s
    PASS  mutants      2 of 2 items passed, 142 s
    PASS  ir           2 of 2 items passed, 149 s
    PASS  lvs          10 of 10 items passed, 176 s
    PASS  rtl          7 of 7 items passed, 200 s
    PASS  drc          3 of 3 items passed, 708 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pfb_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

``pfb_top``, from its report:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    6 of 6 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 10 s
    PASS  crossings    8 of 8 items passed, 14 s
    PASS  placement    3 of 3 items passed, 35 s
    PASS  parasitics   3 of 3 items passed, 35 s
    PASS  grid         7 of 7 items passed, 37 s
    PASS  electrical   19 of 19 items passed, 38 s
    PASS  slack        48 of 48 items passed, 39 s
    PASS  corners      12 of 12 items passed, 39 s
    PASS  antenna      1 of 1 items passed, 39 s
    PASS  clocks       16 of 16 items passed, 52 s
    PASS  constrained  19 of 19 items passed, 52 s
    PASS  exceptions   3 of 3 items passed, 52 s
    PASS  sdc          21 of 21 items passed, 52 s
    PASS  rtl          6 of 6 items passed, 53 s
    PASS  bench        14 of 14 items passed, 57 s
    PASS  gatesim      20 of 20 items passed, 89 s
    PASS  coverage     5 of 5 items passed, 89 s
    PASS  macros       15 of 15 items passed, 124 s
    PASS  power        4 of 4 items passed, 128 s
    PASS  routing      6 of 6 items passed, 151 s
    PASS  ir           2 of 2 items passed, 217 s
    PASS  mutants      2 of 2 items passed, 272 s
    PASS  lvs          12 of 12 items passed, 292 s
    PASS  drc          3 of 3 items passed, 592 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pfb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

