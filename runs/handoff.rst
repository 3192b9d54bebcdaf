Hand-off package
================

``make handoff`` at commit 35ff9f5 built the package in ``build/handoff`` from
the signed-off layouts of commit 14788d7. The layout scripts had changed after
that sign-off, so the run held the routed databases and GDS of both levels as
they stood (``make -o``) rather than let ``make top`` rebuild them. Everything
else ran as the target runs it, with three jobs, in 2 min 7 s: the RC corners
and the four flat timing sessions, 24 SDC sessions (74 s) and the collection.
The top's views were already current and were not written again.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Path
     - Contents
   * - ``layout/``
     - the assembled top GDS and the top's abstract (LEF)
   * - ``timing/``
     - the top's Liberty at slow, typical and fast, and the check of their clock arcs
   * - ``netlist/``
     - both levels' routed netlists
   * - ``parasitics/``
     - each level's SPEF at max, nominal and min RC
   * - ``partition/``
     - the partition's abstract and Liberty views, which the top's own timing reads
   * - ``constraints/``
     - stand-alone SDC for each level, mode and corner (12 files) and their readback
   * - ``budgets.json``
     - port budgets by level, mode and pin group, and the partition's worst margins in each context
   * - ``pin_plan.rst``
     - every pin of both levels with edge, layer, position and pitch
   * - ``flat_timing/``
     - slack by mode and corner, the partition budget check with its per-pin table, clock insertion and skew,
       and the worst paths of each run
   * - ``MANIFEST``
     - the commit, and each file's SHA-256 and size

The package is 148 MB. A missing, empty or unlisted file stops the target
before the manifest is written.

Stand-alone SDC
---------------

The committed SDC takes each clock's budget reference from sign-off's helper,
which names the register nearest the mean clock arrival once the tree is
built. That arrival moves with the corner (``clk`` at the top's registers:
2.430 ns slow, 1.502 ns typical, 0.985 ns fast), so we write one file per
level, mode and corner. Each is made in a session that reads the hand-off
netlist and that corner's parasitics, reads the committed SDC as sign-off does
and keeps the register that the helper chose. The SDC is then read a second
time command by command, and every port delay is written as a number against
the clock's own edge. The register's late arrival goes with each ``-max``
delay and its early arrival with each ``-min`` delay, which is how the timer
treats a reference pin. Comments, exception reasons and section headings are
copied in place. Each file also names the register and its arrivals, and ends
with ``set_propagated_clock``.

Each file is then read alone in a fresh session on the hand-off netlist and
parasitics. Nothing was printed while it was read, ``check_setup`` was empty,
and every WNS and TNS equals both the committed SDC in the same setting and
sign-off's report within 1 ps (WNS in ns, TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup, alone
     - Setup, sign-off
     - Hold, alone
     - Hold, sign-off
   * - ``pfb_part``
     - func
     - slow / typ / fast
     - 0.921727 / 2.118611 / 2.523943
     - 0.921727 / 2.118611 / 2.523943
     - 0.217439 / 0.127987 / 0.061855
     - 0.217439 / 0.127987 / 0.061855
   * - ``pfb_part``
     - shift
     - slow / typ / fast
     - 22.793817 / 23.548609 / 23.953944
     - 22.793818 / 23.548608 / 23.953943
     - 0.217434 / 0.127967 / 0.061877
     - 0.217434 / 0.127967 / 0.061877
   * - ``pfb_top``
     - func
     - slow / typ / fast
     - 0.502042 / 1.783049 / 2.372430
     - 0.502042 / 1.783049 / 2.372430
     - 0.186278 / 0.148133 / 0.081368
     - 0.186278 / 0.148133 / 0.081368
   * - ``pfb_top``
     - shift
     - slow / typ / fast
     - 26.329007 / 27.732288 / 28.502504
     - 26.329007 / 27.732288 / 28.502503
     - 0.186521 / 0.148108 / 0.081396
     - 0.186521 / 0.148108 / 0.081396

Before commit 2fb4be8 the RC corners came from the router's own extraction,
with the resistance scaled as well. On those files the stand-alone SDC still
matched the committed SDC exactly, but not sign-off:

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off
     - Router's RC corners
     - Corners of 2fb4be8
   * - ``pfb_part`` func slow, setup
     - 0.922
     - 0.846
     - 0.922
   * - ``pfb_part`` func fast, hold
     - 0.062
     - 0.058
     - 0.062
   * - ``pfb_top`` func slow, setup
     - 0.502
     - 0.478
     - 0.502
   * - ``pfb_top`` func fast, hold
     - 0.081
     - 0.076
     - 0.081

Now that the corners are extracted from the routed DEF as sign-off extracts
them, the hand-off parasitics give sign-off's slack, and the readback holds
them to it.

Timing views
------------

Each corner's view of the top is written in its own session with that
corner's RC file and propagated clocks. Every clock-to-output arc holds the
insertion delay. The fastest ``clk`` arc (``out_data[37]``, least slew and
load) is 2.801 ns at slow against a mean arrival of 2.430 ns and a flat
insertion of 2.433 to 2.633 ns, 1.741 ns at typical against 1.502 ns, and
1.154 ns at fast against 0.985 ns. ``ring_clk`` to ``scan_out[8]`` is 3.137,
1.900 and 1.234 ns against 1.415, 0.891 and 0.596 ns.

Flat timing and budgets
-----------------------

The flat figures in the package are those of the same run: setup 0.499 ns
(func, slow), hold 0.062 ns (func, fast), clock insertion 2.433 to 2.633 ns
over 14,960 ``clk`` sinks at slow (window 0.200 ns). The partition budget check
fails, as recorded in runs/partition_budgets.rst (2,036 pins outside over the
four runs), and the package carries its margins as they are: the worst late
margin is -1.009 ns on ``u_part1/scan_out[1]`` in func at slow. That miss does
not stop the hand-off. Only a check that cannot run does.

Not covered
-----------

- The package needs sign-off reports of the same layout and constraints,
  since the readback compares against them. ``make signoff`` therefore builds
  the hand-off after both sign-off runs. A layout that has not been signed off
  gets no package.
- The partition's views were written with nominal RC at every corner. They
  are handed off as the top's sign-off read them.
- The top's views are written from the functional SDC with the scan controls
  left free, as the flow times the top. No view is written for scan shift.
- The flat results give each boundary pin's margins and the worst paths of
  each run, but no full path report of the worst path through each
  partition's pins.
- The LEF and GDS are copied as built. The package checks their presence and
  checksums, not their content.
