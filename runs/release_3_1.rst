Release 3.1: power in the hand-off views
========================================

Release 3.1 puts the block's power into the top's three Liberty views and
closes the verification items that the 3.0 lock left open (design review
C1 to C5). No layout changes. The bench is not locked for this release, and
every limit of both grades stays.

Release 3.1 is commit 5a9da8a. Every figure below comes from its release
build, a clean clone built with ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` with an empty HOME, unless it names another run.

Verdicts
--------

The build ran in a clean clone with ``build/`` under /var/cache and took
6,761 s: both layouts, sign-off of the four configurations with the release
bars, then the hand-off and every project check at both grades.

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
     - HAND-OFF PACKAGE of 56 files naming 5a9da8a; SDC readback passed
       (18 runs against 24 sign-off figures), views check passed (3 views in
       ``func`` and ``func160``), power check passed (6 readbacks within 1%),
       and its 3 faulty views failed as expected
   * - ``make release-checks``
     - every check passed: flat timing and partition budgets of both grades,
       clock insertion, floorplan and chain rules of both levels, scan shift
       through 3 and 9 chains, antennas, power sources, line paths
       (+1.113 ns), and for each grade the IR drop, current density, idle
       power and the four-state reset runs on RTL and netlists; then the
       block's idle and shift energy, whose 4 bad inputs failed as expected
   * - ``signoff lock``
     - LOCK PASS (each run's lock check passed too)
   * - CI dry run (``.ci/run``, empty HOME) on 5a9da8a, on 6 cores beside the
       release build
     - 11 passed, 0 failed, 868 s

From the sign-off logs::

    SIGNOFF PASS pfb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfb_part_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfb_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pfb_top_160: 31 passed; not applicable: frozen, rebuilt, faults

The same layouts
----------------

The release build's DEF, GDS and netlists of both levels are those of the
release 3.0 build byte for byte, and so are the parasitics once the
extraction's ``*DATE`` line is left out (MD5):

.. list-table::
   :header-rows: 1

   * - File
     - MD5, 3.0 and 3.1
   * - ``pfb_part/final.def``
     - 0406b0afb423854c4562a459cc8926dc
   * - ``pfb_part/final.gds``
     - cca8c31ecf2b8b27d910fe726f2da9d3
   * - ``pfb_part/final.v``
     - 23778c0bcb8d5bfa2077626b44066355
   * - ``pfb_top/final.def``
     - f6959c97c5148691aa8c2705953d8ef0
   * - ``pfb_top/final.gds``
     - 029fa8fec57fb5a1ced7343b63e20705
   * - ``pfb_top/final.v``
     - 34a7e62c4e1044024688280a2c9593c5
   * - ``pfb_part`` SPEF max / nominal / min, without ``*DATE``
     - c3b9a52e3a3b35c37db72f5ae9130e35 / 015c53c3e68a654a1e58c0e86f77f058 /
       0bf30855faab6985cdbd3836000718fd
   * - ``pfb_top`` SPEF max / nominal / min, without ``*DATE``
     - 357807c0d40d318691d9bc42aa42eb10 / 282b192997f1e66dcd9adc0084966e1e /
       f7983fd11d78647a9712b346efeef52b

Sign-off's parasitics of every corner and the layout tool's own SPEF match
in the same way. Every figure of the four sign-off reports equals the 3.0
release build's except ``rtl_simulation_s``, the time of the bench run.
Among them:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pfb_part``
     - ``pfb_part_160``
     - ``pfb_top``
     - ``pfb_top_160``
   * - setup / hold (ns)
     - +1.114 / +0.061
     - +0.224 / +0.061
     - +0.996 / +0.076
     - +0.106 / +0.076
   * - power (mW)
     - 41.06
     - 46.91
     - 205.87
     - 235.17
   * - mutants, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - lines / branches covered
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%

The survivors are those of 3.0. The four that the documents call equivalent
are proved by ``make mutant-proofs`` (runs/mutant_proofs.rst), and the two
gate survivors are caught by the four-state runs, which sign-off cannot
make (doc/verification.rst).

The project's checks give the 3.0 figures too: flat setup +0.995 ns and
+0.105 ns, flat hold +0.061 ns, clock insertion up to 2.076 ns with a window
of 0.433 ns, combined IR drop 0.341% and 0.390%, the worst current-density
element at 28.8% and 32.9% of its limit, and idle power at 5.42% and 5.38%.

Power in the views
------------------

``make handoff`` writes the power into the top's views
(runs/power_views.rst). From ``build/handoff/timing/power_views.txt``::

     grade corner   block mW     clk pJ  ring_clk pJ  leakage mW
       140   slow    172.568    1228.96       16.664    0.111378
       140    typ    205.870    1466.81       20.528    0.024595
       140   fast    254.761    1815.03       24.943    0.055476
       160   slow    197.112    1229.17       16.661    0.111378
       160    typ    235.165    1467.06       20.524    0.024595
       160   fast    291.011    1815.35       24.937    0.055476
    POWER VIEWS WRITTEN from grade 140

The typical rows add up to sign-off's block power of each grade, which the
script requires. The readback then gives::

    HAND-OFF POWER CHECK PASSED, 6 readbacks within 1%
    HAND-OFF POWER CHECK FAULTS: 3 faulty views failed as expected

The worst error of the six readbacks is 0.022%, the ``ring_clk`` energy of
the 160 MHz grade, since the views hold the 140 MHz grade's energies.

Idle and scan shift
-------------------

``make block-energy`` (runs/block_energy.rst), from the release build's idle
runs and a window of its scan shift simulation::

     grade corner    idle pJ   shift pJ  leakage mW  workload pJ  idle %  shift %
       140   slow      45.83    1862.61    0.112591      1228.96    3.73    151.6
       140    typ      57.09    2218.79    0.024636      1466.81    3.89    151.3
       140   fast      69.62    2727.01    0.055513      1815.03    3.84    150.2
       160   slow      45.79    1862.61    0.112591      1229.17    3.73    151.5
       160    typ      57.04    2218.79    0.024636      1467.06    3.89    151.2
       160   fast      69.56    2727.01    0.055513      1815.35    3.83    150.2
    SHIFT ABOVE WORKLOAD: 6 of 6 partition comparisons

A partition takes 466.89 to 480.02 pJ per shift cycle at the typical corner,
against 292.94 pJ per ``clk`` cycle at the workload, so C5's case holds.

Reset release and the four-state reset runs
-------------------------------------------

The bench's reset release check judged 25 releases in each grade in CI's
``test-bench`` and ``test-bench-160``, and ``make test-bench-faults`` saw the
copy ``part_reset_late`` fail it (runs/reset_release_c4.rst). The release
checks gave, for each grade and for the RTL and the netlists::

    RESET X PASS: control outputs known in all 527 checks after 150 ns of both resets, clk 7.140 ns
    RESET X PASS: control outputs known in all 527 checks after 150 ns of both resets, clk 6.250 ns

West strap ends alone
---------------------

``make ir-drop-west`` ran on the 3.0 layout, with the release 3.0 build's
sign-off reports, in a development build whose layouts are those of 3.0
byte for byte. It is not part of the release checks::

    VSS worst 13.495 mV (1.125%) at top's own cells (_05869_); top's share 1.125%, partition's 0.064%
    IR DROP 140 MHz PASSED
    VSS worst 15.418 mV (1.285%) at top's own cells (_05879_); top's share 1.285%, partition's 0.073%
    IR DROP 160 MHz PASSED

The 140 MHz figure equals the 2.1 layout's (1.125%) to the third decimal.
The straps and their feed points are those of 2.1, and the block's power rose
by 0.2%.

What failed or went unchecked
-----------------------------

- Nothing failed in the release build.
- Sign-off cannot judge the reset release or the clock gates, since its
  design check refuses ``bind``. Its runs print that they were not judged.
- Two of the mutant proofs rest on stated conditions: ``read_valid`` with
  clears taken at the clock edge, and ``stage2`` by the open tools' prover,
  which stands in where the equivalence checker stayed undecided.
- The current density with the west strap ends alone was not run.
- The power of the views and of the energy table leaves out glitch power,
  and the shift figure is that of a random pattern.
