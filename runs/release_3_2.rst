Release 3.2: ring commands and the ring reset, both levels laid out again
=========================================================================

Release 3.2 mends two faults of the 3.1 RTL (design review, D1 and D2) and
lays both levels out again, at both grades, from the same scripts with one
new ECO stage on the routed top. Every limit of both grades stays.

Release 3.2 is commit bfd5855. Every figure below comes from its release
build, a clean clone built with ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` with an empty HOME, unless it names another run.

Verdicts
--------

The build took 3,046 s: both layouts, sign-off of the four configurations
with the release bars, then the hand-off and every project check at both
grades.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make power-sources-check``
     - POWER SOURCES PASS, both feeds equal to the committed lists
   * - ``signoff run signoff/pfb_part.toml --release``
     - SIGNOFF PASS, 30 passed, 4 not applicable
   * - ``signoff run signoff/pfb_part_160.toml --release``
     - SIGNOFF PASS, 30 passed, 4 not applicable
   * - ``signoff run signoff/pfb_top.toml --release``
     - SIGNOFF PASS, 31 passed, 3 not applicable
   * - ``signoff run signoff/pfb_top_160.toml --release``
     - SIGNOFF PASS, 31 passed, 3 not applicable
   * - ``make handoff``
     - HAND-OFF PACKAGE of 56 files naming bfd5855; SDC readback passed
       (18 runs against 24 sign-off figures), views check passed (3 views in
       ``func`` and ``func160``), power check passed (6 readbacks within 1%,
       worst 0.021%), and its 3 faulty views failed as expected
   * - ``make release-checks``
     - every check passed: flat timing and partition budgets of both grades,
       clock insertion, floorplan and chain rules of both levels, scan shift
       through 3 and 9 chains, antennas, power sources, line paths
       (+1.231 ns), and for each grade the IR drop, current density, idle
       power and the four-state reset runs on RTL and netlists; then the
       block's idle and shift energy, whose 4 bad inputs failed as expected
   * - ``signoff lock``
     - LOCK PASS
   * - CI dry run (``.ci/run``, empty HOME) on bfd5855, on 5 cores beside the
       release build
     - 11 passed, 0 failed, 527 s

From the sign-off logs::

    SIGNOFF PASS pfb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfb_part_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfb_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pfb_top_160: 31 passed; not applicable: frozen, rebuilt, faults

The faults
----------

D1. A coefficient write or BIST start that reached ``clk`` in the cycle in
which a lone sample (not the last of its block) entered the input register
was rejected, since ``top_schedule`` counted the input register's valid as a
busy datapath. Only a block end starts a sweep, so the busy term is now
``block_end | sweep_valid`` (commit cde1cf6).

D2. Each ring node cleared its pending stage asynchronously from its own copy
of the ring reset, and that stage enables the request toggle, which the ring
reset does not clear. A ring reset near the request edge could therefore let
some nodes take an update and others drop it. The pending stage now answers
to the core reset alone, and the ring reset pin reaches only
``u_reset.ring_stage1``. Its second stage, ``ring_live``, has no reset: it
gates the top's ring input registers and the five node reset registers
follow it one edge later over timed ``ring_clk`` paths, so every node
accepts an update with its segment whole, or none does (commit cde1cf6). The
release still reaches the nodes on the third ``ring_clk`` edge.

The bench runs, the faulty copies and their failing lines, and the runs on
the old RTL are in runs/bench_ring_commands.rst.

Layout
------

Both levels were laid out again by the unchanged scripts (runs 50 and 51).
Synthesis of the changed RTL gave the partition 19,340 cells (3.1: 19,168)
and the top 5,580 (5,512). Both routed with no overflow and no DRC.

- Sign-off's record check failed on the first sign-off of the new tops: the
  top's excepted endpoints fell from 776 to 752, since the ring reset pin's
  bound now reaches one register instead of seven. runs/signoff.csv was
  written again from the new reports by ``scripts/signoff_record.py``.
- Sign-off's crossing check failed on the old entry for ``ring_rst_n``,
  which named the node registers and a second stage cleared by the pin. The
  entry now names ``u_reset.ring_stage1`` alone, and the check passes.
- ``make flat-timing`` failed at 160 MHz, with setup -0.015 ns at slow on
  ``out_ready`` into the framer's output gate enable. The path held a
  ``sg13g2_dlygate4sd3_1`` from hold repair, which gave the framer's skid
  registers 0.271 ns of hold at fast against the 0.15 ns margin. The flat
  run's budget reference lies later than the top's own, so the top's
  sign-off read the same path at +0.044 ns. Timed with sign-off's parasitics
  and constraints, the ``sd1``, ``sd2`` and ``buf_2`` cells in its place gave
  hold of 0.114, 0.154 and 0.058 ns at fast and setup of +0.452, +0.356 and
  +0.605 ns at slow, so ``sd2`` is the smallest change that keeps the hold
  margin. Stage ``7_eco`` (``flow/pfb_top/eco.tcl``, run 52) swaps it on the
  routed top, fills the freed site and routes the two nets again. Flat
  timing at 160 MHz then read +0.041 ns, the reorder SRAM read, and the
  top's sign-off figures stayed as they were.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.1
     - 3.2
   * - ``pfb_part`` setup / hold, 140 MHz (ns)
     - +1.114 / +0.061
     - +0.991 / +0.064
   * - ``pfb_part`` setup, 160 MHz (ns)
     - +0.224
     - +0.101
   * - ``pfb_top`` setup / hold, 140 MHz (ns)
     - +0.996 / +0.076
     - +0.932 / +0.095
   * - ``pfb_top`` setup, 160 MHz (ns)
     - +0.106
     - +0.042
   * - flat setup, 140 / 160 MHz (ns)
     - +0.995 / +0.105
     - +0.931 / +0.041
   * - ``clk`` insertion at slow, all sinks (ns)
     - 1.644 to 2.076 (0.433)
     - 2.214 to 2.703 (0.489)
   * - power, partition / block, 140 MHz (mW)
     - 41.06 / 205.87
     - 41.06 / 206.17
   * - power, partition / block, 160 MHz (mW)
     - 46.91 / 235.17
     - 46.92 / 235.50
   * - IR drop of both levels, 140 / 160 MHz
     - 0.341% / 0.390%
     - 0.340% / 0.388%
   * - IR drop with the west ends alone, 140 / 160 MHz
     - 1.125% / 1.285%
     - 1.136% / 1.298%
   * - current density, worst element, 140 / 160 MHz
     - 28.8% / 32.9%
     - 18.3% / 20.9%
   * - idle power, 140 / 160 MHz
     - 5.42% / 5.38%
     - 5.63% / 5.59%
   * - mutants, ``pfb_part`` / ``pfb_top`` (all, control)
     - 27/30, 19/20 / 29/30, 18/20
     - 27/30, 19/20 / 29/30, 18/20
   * - coverage, lines and branches
     - 100%
     - 100%

The west-ends figure is ``make ir-drop-west`` in the release clone after the
build, and the SRAM clock leads come from ``make sram-paths`` there: 0.169 to
0.260 ns over the read capture registers at slow (3.1: 0.186 to 0.266 ns).

The top's ``clk`` tree came out with 19 levels, against 16 at 3.1, from the
same tree settings on the new placement, and its sinks arrive 0.57 to
0.63 ns later at slow. Insertion and skew stay within their limits, and the
tree was not tuned. The partition's worst setup path at 160 MHz is a filter
tap into ``u_filter.scaled_q[16]``; the next is 0.12 ns better.

The outputs of the release build, identical to those of the development
build of the same sources::

    d2fc1b4500a152778fc5611356e4ab3c  build/pfb_part/final.def
    5384fea2bb1914cb16638c6f25b825c7  build/pfb_part/final.gds
    8c93df562968f9f80344a89f6bd35906  build/pfb_part/final.v
    c3764c8f36799fca93ebf2a06467d973  build/pfb_top/final.def
    66d0fe55746f848c49e3c4619074d0e1  build/pfb_top/final.gds
    4fd75602a6ee0ee69a66b07dd6a7028a  build/pfb_top/final.v

Not run, and left open
----------------------

- The ring reset split check runs in the four-state simulator alone, since
  sign-off refuses ``bind``. Its skew is larger than the mended stages can
  produce, so a node reset arriving before the accepting edge is not tried.
- The new bench checks were not run on the netlists.
- ``make reset-proof`` fails on the 3.2 sources, whose ``top_reset`` has a
  new port, and was run on the sources of 5a9da8a (``RESET_SOURCES``), where
  both steps were proved equivalent.
- The current density with the west ends alone was not run.
