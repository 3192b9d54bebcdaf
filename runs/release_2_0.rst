Release 2.0: addressed FFT delay lines
======================================

Release 2.0 changes the partition's RTL alone. FFT stages 0 to 3 hold their
delay lines as addressed words, each behind its own clock gate below the
root gate, with a one-hot select register, an AND-OR read tree and, in
stages 0 and 1, a one-word read-ahead register and write groups (design
review, Z1 and Z2). The top's RTL, the testbench, the cases, the model and
the saturation ECO's patches are unchanged. The partition was laid out again
in the same outline, and the top, its strap ECO and the saturation ECO were
built again around the new partition views by the same scripts.

Release 2.0 is commit 2436bcc. Every figure below comes from its release
build, a clean clone built with ``make signoff THREADS=8``, unless it names
another run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``make signoff THREADS=8``, clean clone of 5b06321
     - exit 2: ``SIGNOFF PASS pfb_part: 30 passed``, ``SIGNOFF PASS pfb_top: 32 passed``,
       ``SIGNOFF FAIL pfb_top_input_saturation (not signed off): 31 passed; failed: frozen``
       (``8 frozen.except names that match no change: _06363_, ...``); the target stopped
       there, before the hand-off
     - 4,336 s
   * - project checks of that build (``make -k handoff eco-checks``)
     - every check passed; the hand-off stopped, since the configuration's report said FAIL
     - about 2,550 s
   * - ``make signoff THREADS=8``, clean clone of 2436bcc
     - exit 0: ``SIGNOFF PASS pfb_part: 30 passed``, ``SIGNOFF PASS pfb_top: 32 passed``,
       ``SIGNOFF PASS pfb_top_input_saturation: 32 passed``; ``HAND-OFF SDC READBACK
       PASSED: 12 runs``, ``HAND-OFF VIEWS PASSED: 3 views``, ``HAND-OFF PACKAGE: 41 files
       from commit 2436bcc``; every project check passed (below)
     - 7,187 s, the last 2,600 s beside the release runs
   * - ``make power-breakdown``, same checkout
     - the tables below, equal to those of the development build
     - under a minute
   * - ``signoff run signoff/pfb_part.toml --release -j 8``, same checkout, own ``--out``
     - ``SIGNOFF PASS pfb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults``
     - 741 s
   * - ``signoff run signoff/pfb_top.toml --release -j 8``
     - ``SIGNOFF PASS pfb_top: 32 passed; not applicable: rebuilt, faults``
     - 1,411 s
   * - ``signoff run signoff/pfb_top_input_saturation.toml --release -j 8``
     - ``SIGNOFF PASS pfb_top_input_saturation: 32 passed; not applicable: rebuilt, faults``
     - 867 s
   * - CI dry run (``.ci/run``, empty HOME), clean clone of 2436bcc
     - ``9 passed, 0 failed``
     - 1,202 s, beside the release build

The first build's frozen check failed because its exceptions named the gates
that the 1.2 patch removed, ``_06363_`` to ``_06372_``. The top's synthesis
reads the partition's slow Liberty view, so the new partition changed the
top's mapping (5,510 cells at synthesis against 5,493) and its gate numbers.
The same four ``a22oi`` and ``inv`` pairs, which form the update value of
segment bits 35 to 38, are ``_06397_`` to ``_06404_`` in the 2.0 top, as the
patch's record lists them. Commit 2436bcc changes that list and its comment
alone. Every other check of the first build passed, with the figures of the
release build.

Power
-----

Sign-off's power check on the partition, at the workload and the typical
corner:

========================================  =========  ==========
Run                                       power_mw   Goal
========================================  =========  ==========
Release 1.2 (f48a73f)                     53.64
2.0, words fed directly (RTL of 6a045b4)  43.24      at most 42
2.0, write groups (RTL of d544613)        41.06      at most 42
========================================  =========  ==========

The first layout missed the goal by 1.24 mW. The breakdown showed stage 0's
line at 3.81 mW, of which 3.03 mW was flop internal power on 956 flops, about
3.2 uW each against 0.2 uW for a clock pin that toggles once in 32 cycles.
The data pins of the words still toggled in every cycle. The fix the power
breakdown record had proposed was then built: in stages 0 and 1 each group of
eight words takes a copy of the write data that is held low while another
group is written, which adds six group flops and 168 AND gates. Stage 0's
line fell to 1.94 mW and stage 1's to 1.82 mW, and the partition met its
goal.

Units and classes of the partition (``make power-breakdown``, from the two
sign-off reports), in mW. A line's clock leaves are its share of the clock
tree by sinks.

==========  ===========  ===========  ================  ==========
Stage       1.2 line     2.0 line     2.0 line and      Estimate,
            and leaves   row          leaves            line and leaves
==========  ===========  ===========  ================  ==========
0 (D = 32)  9.78         1.94         2.39              1.47
1 (D = 16)  5.03         1.82         2.12              1.33
2 (D = 8)   2.61         1.25         1.40              1.28
3 (D = 4)   1.39         0.91         1.02              0.87
==========  ===========  ===========  ================  ==========

=======================  =======  =======
Class                    1.2      2.0
=======================  =======  =======
Flop internal            28.56    17.61
Clock cell internal      3.12     2.42
Other logic internal     2.95     3.17
SRAM internal            7.49     7.49
Switching                11.52    10.37
Total                    53.64    41.06
=======================  =======  =======

The clock tree (row "clock tree") fell from 6.78 to 4.99 mW. The lines of
stages 0 to 3 came out 0.92, 0.79, 0.12 and 0.15 mW above the estimate. The
estimate left out the read-ahead registers of stages 0 and 1, which Z1 added
later (28 flops each, about 0.28 mW a stage), and counted the select and group
registers at a clock pin's power alone, while each of their 66 flops changes
state in one or two cycles of every pass and drives the word gates, the tree
and the group copies. Stages 2 and 3 have no write groups, as the estimate
assumed.

The block's figure (``pfb_top``, goal at most 210 mW) is sign-off's top power
with each partition copy at 41.06 mW: 206.07 mW for ``pfb_top`` and 206.23
mW for ``pfb_top_input_saturation`` (1.2: 255.8 and 256.0), from the
release runs, as runs/signoff.csv holds them. The project's idle-power check on the saturation ECO
layout gave 8.413 mW idle against 154.353 mW at the workload, 5.45%
(limit 15%, plan estimate 5.6%; 1.2: 4.11%).

Line paths (Z1)
---------------

``make line-paths`` on the routed partition of the release build, slow corner, max RC,
5% derate, worst setup path of each kind:

=====  ======  ============  =================================================
Stage  Path    Slack (ns)    Start and end
=====  ======  ============  =================================================
0      write   1.113         ``u_filter.fft_in[2]`` to word 2, bit 12
0      read    2.944         ``select[23]`` to ``ahead_word[17]``
0      ahead   1.132         ``ahead_word[1]`` through the butterfly to word 2
1      write   1.258         ``stage[1].count[4]`` to word 1, bit 12
1      read    3.572         ``select[15]`` to ``ahead_word[20]``
1      ahead   1.684         ``ahead_word[2]`` through the butterfly to word 9
2      write   1.353         ``select[0]`` to word 7, bit 7
2      read    1.292         ``select[3]`` through the tree to ``data_out[26]``
3      write   1.193         ``stage[2].first_next`` to word 1, bit 18
3      read    1.406         ``select[0]`` through the tree to word 1, bit 18
=====  ======  ============  =================================================

The tree adds about 0.3 ns to the direct reads of stages 2 and 3, which keep
more than 1.29 ns, so they need no read-ahead. No ECO was needed on the
routed partition: its worst setup slack is 1.114 ns and its hold slack
0.061 ns in sign-off.

Layout
------

============================  =========  =========
Partition                     1.2        2.0
============================  =========  =========
Cells after routing           20,221     22,895
Utilization, routing stage    55.61%     58.72%
Utilization, sign-off         55.7%      58.78%
Flops (sign-off report)       3,353      3,475
Setup WNS at routing (ns)     1.166      1.136
Wire length (um, sign-off)    768,237    918,210
============================  =========  =========

The placement stage finds each line by query between its butterfly's input
registers and output register, and fails otherwise. In the release build
(x in um, means of each group): stage 0's 896 word flops at 1,137.7 between
1,098.4 and 1,325.3; stage 1's 448 at 1,420.5 between 1,325.3 and 1,444.5;
stage 2's 224 at 1,758.2 between 1,710.8 and 1,825.7; stage 3's 112 at
1,884.6 between 1,825.7 and 1,947.3. Global routing had no overflow (Metal2
30.5%, Metal3 27.5% used), and detailed routing ended with no violation.
Sign-off counts 23,007 placed cells and 407,607 um² of cell area, against
the routing stage's 22,895 cells and 406,997 um², hence 58.78% against
58.72%. Which cells make the difference was not traced.

Clock insertion over every sink of both levels, from the project's check on
the saturation ECO layout: at most 2.560 ns (limit 5.1), window 0.234 ns
(limit 0.7; 1.2: 2.195 to 2.473 ns, 0.278 ns). The partition's own tree
spreads its sinks over 0.25 ns at the slow corner.

Scan: 3,473 scan flops in the partition (3,451 on ``clk``, 22 on
``ring_clk``), chains of about 1,725 each on ``clk``. The floorplan check now
holds chains to an even share of the traced scan flops instead of lengths
typed from the 1.2 layout, and passed on both levels.

The top and its ECOs built again
--------------------------------

The top's synthesis reads the partition's slow Liberty view as the partition
instances' timing, so the new arcs moved the top's mapping: 5,510 cells at
synthesis against 5,493 at 1.2, with the same RTL. The strap ECO then ran on
the routed top as before; sign-off's frozen check of ``pfb_top`` held every
layer below TopMetal2 and TopVia2 to the routed database, with 0 cells added,
removed or moved.

The saturation patch is the difference between the patched synthesis and the
released top, so it follows the new mapping. Its figures, against the goals,
which did not change:

======================================  =========  =========  =========
Saturation ECO                          1.2        2.0        Goal
======================================  =========  =========  =========
Registers added                         12         12
Gates added by the patch                86         77
Clock leaf buffers added                1          3          3
Repair cells added                      52         34         55
Cells added (sign-off)                  151        126        156
Cells removed (sign-off)                8          8          8
Cells moved (sign-off)                  0          0          0
Points where the patch joins top nets   104        88
======================================  =========  =========  =========

At 1.2 the requantizer and status hold flops joined existing ``clk`` leaves
with room for them, and only the four snapshot flops got a new ``ring_clk``
leaf. In the rebuilt top no ``clk`` leaf within 40 um of those flops drove fewer
than eight sinks, so the ECO script gave the requantizer and status hold groups a leaf each, and two of the snapshot
flops joined an existing leaf while the other two got the third. The goal
allows one leaf a group. With fewer join points
there are fewer new nets to repair. The gates that the patch removes have new
names in the 2.0 top (``_06397_`` to ``_06404_``), so the frozen exceptions
were renamed in commit 2436bcc (Verdicts).

The top's worst hold path in sign-off is +0.032 ns at the fast corner (1.2:
+0.060 ns). It runs from ``u_reorder.read_address[5]`` through two inverters
to the B_ADDR pin of ``u_reorder.u_buffer0``, whose clock leaf arrives 73 ps
after the register's, against the SRAM's hold time of 0.305 ns. The routing
stage's own repair ended at +0.074 ns (1.2: +0.079 ns), under its 0.1 ns
margin, and sign-off's extraction reads this path 0.042 ns lower than the
flow did, where the gap at 1.2's worst path was 0.019 ns. It passes, and no
ECO was made for it.

The top's ``ring_clk`` tree arrives later than at 1.2: the mean arrival at the
top's registers at the slow corner is 1.513 ns against 0.891 ns in sign-off,
and the flat run gives 1.520 to 1.656 ns over every ``ring_clk`` sink of
both levels (1.2: 0.885 to 0.968 ns). The tree is 9 to 10 levels deep against
6 to 7. It is within the insertion and skew limits, and ``ring_clk`` runs at
50 ns. Why the tree builder made it deeper was not examined.

Project checks
--------------

The project's checks of the saturation ECO layout in the release build
(``make eco-checks``, run by ``make signoff``), the last lines of each::

    FLAT TIMING PASSED                 (setup +0.841 ns func slow, hold +0.032 ns func fast)
    PARTITION BUDGETS PASSED
    CLOCK INSERTION PASSED             (clock_insertion_max_ns 2.560, clock_skew_window_ns 0.234)
    IR DROP PASSED                     (VSS worst 4.107 mV, 0.342%; top's share 0.279%, partition's 0.064%)
    FLOORPLAN CHECK PASSED: pfb_part
    FLOORPLAN CHECK PASSED: pfb_top
    RESET X PASS: control outputs known in all 527 checks after 150 ns of both resets   (RTL and netlists)
    SCAN SHIFT PASS: 3 chains, 256 bits each
    SCAN SHIFT PASS: 9 chains, 256 bits each
    FIGURE idle_power_ratio_pct 5.45
    antenna check: 0 markers, 0 violations on 0 instances, 0 metal ratios above 200 up to 220
    ANTENNA CHECK PASS
    PASS current density: 0 over the limit, 0 input faults, worst pfb_top VSS Metal1 ... (20.8%, 0.26 um)
    POWER SOURCES PASS: the committed feed points are the routed top's
    LINE PATHS PASS: worst slack 1.113 ns at the slow corner

The combined IR drop fell from 0.425% at 1.2 to 0.342%, with the partition
copies' power. Sign-off gives 0.049% for the partition and 0.164% for the top
alone (1.2: 0.046% and 0.210%). The IR drop with only the west ends of the
straps fed was not run on the 2.0 layout.

Mutants and open points
-----------------------

Sign-off's mutants caught 27 of 30 and 19 of 20 on ``pfb_part``, and 29 of
30 and 18 of 20 on each top configuration, above every bar. The partition's
survivors are the held-open root gate and the two reset survivors, as at 1.2,
and a new one, the word gates' test enable of stage 0 held at 0. The tops'
draws hold the same new survivor in ``u_part3``, with ``start`` inverted in the
logic of ``sweep_first_output`` and ``capture_first`` without its reset, as at
1.2. The bench never shifts scan, so it cannot see a word gate that stays
closed in shift, and the project's scan shift check runs on the netlists, not
on RTL mutants. The bench is locked for this release, so the survivor is
listed in doc/verification.rst and stays open.

Other open points of this release:

- The top's hold margin of +0.032 ns and the deeper ``ring_clk`` tree (The top
  and its ECOs built again).
- The timing views of both levels hold no power tables; the integration
  notes give the power as figures.
- The chain rule at the top allows a segment one whole even share away from
  its share, since the top's chains run through the partition copies
  unevenly.

Sign-off excerpts
-----------------

``signoff run signoff/pfb_part.toml --release -j 8`` on 2436bcc::

    PASS  equiv        6 of 6 items passed, 61 s
    PASS  slack        42 of 42 items passed, 210 s
    PASS  bench        14 of 14 items passed, 386 s
    PASS  lvs          10 of 10 items passed, 531 s
    PASS  power        4 of 4 items passed, 570 s
    PASS  drc          3 of 3 items passed, 687 s
    PASS  mutants      2 of 2 items passed, 734 s
            note: survivor 13 (all): rtl/pfb_part.v:130: u_fft.stage[0].u_butterfly.addressed.u_line.entry[0].u_gate.test_enable stuck at 0
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pfb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/pfb_top_input_saturation.toml --release -j 8`` on 2436bcc::

    PASS  slack        48 of 48 items passed, 93 s
    PASS  frozen       6 of 6 items passed, 126 s
            note: placement: frozen.except allows 8 changes
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  rtl          6 of 6 items passed, 170 s
    PASS  power        4 of 4 items passed, 479 s
            note: each pfb_part counts with the 41.06 mW of its own run
    PASS  ir           2 of 2 items passed, 630 s
    PASS  drc          3 of 3 items passed, 688 s
    PASS  mutants      2 of 2 items passed, 864 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=5534 cell_area_um2=1.9239e+05 wire_length_um=9.8159e+05 power_mw=206.23
      setup_slack_ns=0.84122 hold_slack_ns=0.031849 timed_endpoints=9224 ...
    SIGNOFF PASS pfb_top_input_saturation: 32 passed; not applicable: rebuilt, faults

runs/signoff.csv holds the figures of these runs; the record check compared
them and passed in all three configurations.
