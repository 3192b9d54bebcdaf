Placement density
=================

Run 2 leaves the eastern 150 um of the partition nearly empty and packs the
FFT in clumps, since the placer's target density of 0.68 is well above the
50% that the cells fill of the free core. Clumps that are full before the tree
and hold repair could be hard to legalize and route, so run 3 tried a target
of 0.60, which spreads the cells almost evenly.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Setup WNS (ns)
     - Worst register path (ns)
     - Tightest routing place
   * - 2
     - 0.68
     - 0.772
     - 0.96
     - 97%
   * - 3
     - 0.60
     - 0.385
     - 0.63
     - 94%

Spreading cost about 0.3 ns on the twiddle multipliers and on the ``scan_en``
tree, and the global route of run 2 already had no place over 100%. We kept
0.68. If the tree or hold repair fill the clumps, the density is the first
setting to look at again.
