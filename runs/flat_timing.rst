Flat timing and the partition budgets
=====================================

``make flat-timing`` links both levels' routed netlists at commit 14788d7 into
one ``pfb_top``, reads the top's parasitics and each partition's by instance
path (``read_spef -path u_part0`` to ``u_part3``), and times each mode at each
corner in a session of its own with the mode's SDC and its 5% derates. The
max and min parasitics are the nominal extraction scaled by the spread of the
kit's own rule sets (capacitance 1.12 and 0.88, resistance 1.09 and 0.91).

::

    mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
    func   slow        0.477      0.000      0.182      0.000
    func   fast        2.384      0.000      0.058      0.000
    shift  slow       26.368      0.000      0.182      0.000
    shift  fast       28.550      0.000      0.058      0.000
    FLAT TIMING PASSED

The partition has one budget set, a 50/50 split of the period on every
registered port (signoff/pfb_part.toml). Each placed context is checked by the
worst flat slack of the paths that cross that instance's pins, inward and
outward, in ns:

.. list-table::
   :header-rows: 1

   * - Instance
     - Into, setup (func slow)
     - Into, hold (func fast)
     - Out of, setup (func slow)
     - Out of, hold (func fast)
   * - ``u_part0``
     - 4.552
     - 0.199
     - 1.847
     - 0.242
   * - ``u_part1``
     - 4.577
     - 0.185
     - 1.564
     - 0.262
   * - ``u_part2``
     - 2.612
     - 0.196
     - 1.786
     - 0.249
   * - ``u_part3``
     - 4.534
     - 0.203
     - 1.741
     - 0.226

``u_part2`` has the least inward setup margin; its worst path was not
analysed further, since it keeps 2.6 ns. Every context meets the budget. The same run
gives the clock insertion over all 14,960 ``clk`` sinks of both levels, 2.421
to 2.648 ns at the slow corner (mean 2.510, window 0.226 ns), and 1.388 to
1.468 ns over the 272 ``ring_clk`` sinks.
