Bench: ring commands with a lone sample, and an update met by a skewed ring reset
==================================================================================

Commit cde1cf6 mends two faults of the top. A coefficient write or BIST start
that reached ``clk`` with one sample in the input register was rejected,
because ``top_schedule`` counted any valid sample as a busy datapath, where
only a block end starts a sweep. And each ring node cleared its accepted
update (``ctl_pending``) from its own copy of the ring reset, so a ring reset
near the request edge could let some nodes take an update and others drop
it. No bench run saw either: the commands of the ring and bist runs met the
datapath full or empty, and a zero-delay simulation drops all five node
resets at one instant.

Checks added
------------

- The ring run writes 13 words of coefficient set B, and the bist run gives
  13 BIST starts, each with a lone sample in cycle 4 to 16 after the update's
  edge. Every command must be accepted, seg1 must be bit-exact on the written
  words, and each BIST run must show busy, done, no fail bit, the sample
  taken or discarded on the right side of the start, and blocks 1 to 5 after
  it. These checks use the ports only and run in sign-off's runs too.
- The four-state reset_ring run ends with 28 updates met by the ring reset,
  from 72.9 ns before the edge that samples ``ring_update`` to 95.8 ns after
  it, with one node's reset 75 ns late. Every node must take the whole update
  or keep its old control, and an update sampled more than one period after
  the reset started must be kept.

The verification notes give the details (Commands with a lone sample, Ring
reset split).

Runs
----

All runs in the four-state simulator on 3 threads at 7.14 ns and at 6.25 ns,
the bench of this commit on three sets of RTL: the full RTL of e53c674 in a
scratch folder, the two faulty copies of ``make test-bench-faults``, and the
mended RTL of cde1cf6.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Run
     - e53c674
     - Faulty copy
     - cde1cf6
   * - ring
     - fails, 12 of 13 writes accepted, the one at 9 (7.14 ns) or 10
       (6.25 ns) rejected, then seg1 wrong
     - ``busy_lone_sample``: the same
     - passes, 13 of 13
   * - bist
     - fails, 12 of 13 starts accepted, the one at 9 or 10 rejected, and its
       blocks after the run on the old sample index
     - ``busy_lone_sample``: the same
     - passes, 13 of 13, samples taken up to 9 and discarded from 10 on
       (10 and 11 at 6.25 ns)
   * - reset_ring
     - fails, 8 updates split, ``ring_rst_n`` at +52.1 to +95.8 ns
     - ``ring_pending_reset``: fails, 8 updates split, ``ring_rst_n`` at
       -47.9 to -4.2 ns
     - passes, 24 updates taken whole by every node and 4 ignored

The first error of each failing run at 7.14 ns; the 6.25 ns runs print the same
lines with position 10 and address 30 in place of 9 and 25::

    ERROR cycle 96294 (687542000 ps): coefficient write 25 with a lone sample 9 cycles after its update edge: ring 00000000000100000000000, expected 00000000000000000000000 under fffffffffffffffffffffff, wrong: cmd_rejected
    ERROR cycle 74502 (531942000 ps): BIST start with a lone sample 9 cycles after its update edge, during the run: ring 00000000000900000000000, expected 00000000000400000000000 under fffff87fffffbfffcfcfcfc, wrong: bist_done bist_busy cmd_rejected
    ERROR cycle 77219 (551342000 ps): BIST start with a lone sample 9 cycles after its update edge: channel 0 first offered after the run in cycle 76099, expected 76364, 142 cycles after sample 269

The reset_ring run of e53c674, whose node resets follow the pin at once::

    ERROR cycle 83540 (596477000 ps): ring reset split: ring_rst_n at +52.1 ns, top late, node resets at +127.1 +52.1 +52.1 +52.1 +52.1 ns (request edge +100.0): top took the update, u_part0 kept the old control, u_part1 kept the old control, u_part2 kept the old control, u_part3 kept the old control
    ring reset split: 28 updates judged, 0 taken whole by every node, 12 with one node's reset after the request edge and the other four before it
    BENCH FAIL: 8 errors

The reset_ring run of ``ring_pending_reset``, whose node resets fall on the
update's accepting edge::

    ERROR cycle 72042 (514377000 ps): ring reset split: ring_rst_n at -47.9 ns, u_part3 late, node resets at +50.0 +50.0 +50.0 +50.0 +125.0 ns (request edge +100.0): top kept the old control, u_part0 kept the old control, u_part1 kept the old control, u_part2 kept the old control, u_part3 took the update
    ring reset split: 28 updates judged, 16 taken whole by every node, 8 with one node's reset after the request edge and the other four before it
    BENCH FAIL: 8 errors

``make test-bench`` and ``make test-bench-160`` passed all 12 runs on
cde1cf6 (17.2 s and 18.6 s). ``make test-bench-faults`` passed, with every
copy failing as required. Sign-off's bench check (``--only lock,design,bench``)
passed in Verilator on ``pfb_top``, ``pfb_top_160`` and ``pfb_part``, where
the reset_ring run prints ``ring reset split: NOT JUDGED``.

Run times
---------

Wall time of each run alone, the shortest of several, before (bench of
cde1cf6) and after (this bench), on the mended RTL. The four-state times
include the build of the simulation.

.. list-table::
   :header-rows: 1

   * - Run
     - Four-state, 7.14 ns
     - Four-state, 6.25 ns
     - Verilator, 7.14 ns
     - Verilator, 6.25 ns
   * - ring
     - 0.68 to 0.76 s
     - 0.72 to 0.80 s
     - 1.26 to 1.38 s
     - 1.30 to 1.49 s
   * - bist
     - 0.85 to 1.66 s
     - 0.92 to 1.87 s
     - 1.29 to 2.21 s
     - 1.45 to 2.34 s
   * - reset_ring
     - 0.61 to 0.91 s
     - 0.69 to 1.01 s
     - 0.88 to 0.77 s
     - 0.87 to 0.93 s

The times vary by about 0.2 s from one run to the next, so the Verilator
reset_ring run, which does not change, reads shorter after. The ring run
simulates 860 us in place of 738 us, and the bist run about 1.2 ms in place
of 800 us. In the four-state reset_ring run the 28 updates add about 0.3 ms.
Sign-off's bench check, three runs at a time, gave 12.6 s of simulation in
all before and 10.7 s after, where the other runs' times moved by more than
the added work. The design file's budget for all runs is 40 s.

Unchecked
---------

- The late node reset is 75 ns, longer than a ``ring_clk`` period, which
  the top's reset stages cannot give. The check holds the nodes to the rule
  for any arrival of their resets after the accepting edge. A node reset
  that arrives before the accepting edge while another node still accepts
  the update is not tried; with the mended stages it cannot occur.
- The ring run cannot see at the ports in which cycle a write acts. Its
  sweep rests on the latency that the bist run measures for a start, which
  travels by the same handshake.
- Sign-off cannot bind the skew module, so its mutants of ``ring_link`` are
  judged without the ring reset split check.
