Release 2.0: addressed FFT delay lines
======================================

Release 2.0 changes the partition's RTL alone. FFT stages 0 to 3 hold their
delay lines as addressed words, each behind its own clock gate below the
root gate, with a one-hot select register, an AND-OR read tree and, in
stages 0 and 1, a one-word read-ahead register (design review, Z1 and Z2).
The top's RTL, the testbench, the cases, the model and the saturation ECO's
patches are unchanged. The partition was laid out again in the same outline,
and the top, its strap ECO and the saturation ECO were built again around the
new partition views by the same scripts.

Status
------

The release is **not yet signed off as a whole at one commit**. A clean
``make signoff`` from a fresh checkout (about 1 h 50 min) has not been run on
the 2.0 sources. What was run, on the working build of commit d544613 (the
last RTL change; later commits change documents, checks and records only):

- ``signoff run signoff/pfb_part.toml``, whole: SIGNOFF PASS, 30 passed, in
  1,603 s. Its figures are in runs/signoff.csv, and the record check passed
  against them.
- ``pfb_top`` and ``pfb_top_input_saturation``: sign-off's lock, design,
  bench, size, placement, routing, power, slack, constrained, exceptions,
  parasitics and levels checks, run with ``--only`` and ``--record`` after
  the partition's whole run, so runs/signoff.csv holds their figures. Their
  DRC, LVS, antenna, equivalence, mutants, coverage, gate-level simulation,
  crossings, frozen and IR checks were **not run** on the 2.0 tops.
- The project's checks of the saturation ECO layout (``make eco-checks``):
  flat timing, partition budgets, clock insertion, floorplan rules on both
  levels, both four-state reset runs, scan shift through the 3 and 9 chains,
  idle power, the antenna check, power sources and line paths passed. The
  combined IR drop and current density checks **failed to run**, because
  the partition's sign-off power report they read was still that of the
  first 2.0 layout, and were not run again.
- The equivalence check of the placed partition netlist against its RTL
  (``make equiv-part``): equivalent. The testbench and the faulty copies
  (``make test-bench test-bench-faults``) passed on the RTL.
- ``signoff run --release`` and the hand-off package were not run.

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
``--only`` runs above, in runs/signoff.csv. The project's idle-power check on the saturation ECO
layout gave 8.413 mW idle against 154.353 mW at the workload, 5.45%
(limit 15%, plan estimate 5.6%; 1.2: 4.11%).

Line paths (Z1)
---------------

``make line-paths`` on the routed partition of d544613, slow corner, max RC,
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
Utilization                   55.61%     58.72%
Flops (sign-off report)       3,353      3,475
Setup WNS at routing (ns)     1.166      1.136
Wire length (um, sign-off)    768,237    918,210
============================  =========  =========

The placement stage finds each line by query between its butterfly's input
registers and output register, and fails otherwise (x in um: stage 0 words at
1,103 between 1,042 and 1,285; stage 1 at 1,387 between 1,285 and 1,432;
stage 2 at 1,725 between 1,709 and 1,750; stage 3 at 1,833 between 1,750 and
1,906, in the first layout). Global routing had no overflow (Metal2 30%,
Metal3 27% used), and detailed routing ended with no violation.

Clock insertion over every sink of both levels, from the project's check on
the saturation ECO layout: at most 2.560 ns (limit 5.1), window 0.234 ns
(limit 0.7; 1.2: 2.195 to 2.473 ns, 0.278 ns). The partition's own tree
spreads its sinks over 0.25 ns at the slow corner.

Scan: 3,473 scan flops in the partition (3,451 on ``clk``, 22 on
``ring_clk``), chains of about 1,725 each on ``clk``. The floorplan check now
holds chains to an even share of the traced scan flops instead of lengths
typed from the 1.2 layout, and passed on both levels.

Mutants and open points
-----------------------

Sign-off's mutants on ``pfb_part`` caught 27 of 30 and 19 of 20, with four
survivors: the held-open
root gate and two reset survivors as at 1.2, and a new one, the word gates'
test enable of stage 0 held at 0. The bench never shifts scan, so it cannot
see a word gate that stays closed in shift. The project's scan shift check
runs on the netlists, not on RTL mutants. This is listed in
doc/verification.rst and stays open.

Sign-off excerpt
----------------

The whole run on ``pfb_part`` (working build of d544613), verdict lines:

::

    PASS  bench        14 of 14 items passed, 332 s
    PASS  drc          3 of 3 items passed, 1596 s
    PASS  equiv        6 of 6 items passed, 66 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  lvs          10 of 10 items passed, 462 s
    PASS  mutants      2 of 2 items passed, 858 s
    PASS  power        4 of 4 items passed, 620 s
    PASS  record       20 of 20 items passed, 0 s
    PASS  slack        42 of 42 items passed, 594 s
    SIGNOFF PASS pfb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
