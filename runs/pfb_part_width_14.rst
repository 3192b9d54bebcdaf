Partition width at FFT_WIDTH = 14
=================================

Both levels had been placed at ``FFT_WIDTH`` = 12. At 14 each bit of the
width adds 126 delay-line flops with their scan multiplexers, so the partition
outline was derived again from the synthesis of commit f7486f2.

Cause
-----

Synthesis gives 17,384 cells and 3,353 registers. After the scan swap the
floorplan counts 347,349 um² of standard cells beside the 230,082 um² of the
four banks::

    [FLOW-040] 17384 cells, 3353 of them registers, area 528693.6; the clock of
    7.14 ns is met with 0.05 ns to spare, by an estimate of the layout
    STAGE 2_floorplan cells 17380 cell_area 347349 macro_area 230082 core_area 1039094 utilization 55.57

The last line is the old outline of 2,275 um, which the new cells fill to
55.6% before placement.

Fix
---

The plan's formula with the cell area after the scan swap gives

    W = (347,349 + 230,082) / (0.52 x 460) = 2,414.0 um, so 2,415 um.

The top's die follows at 220 + 2,415 + 290 = 2,925 um wide and 2,040 um tall
(1.43:1). The east and west columns are unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Utilization
     - Cells
   * - 6
     - 2,275 x 460 (W = 12)
     - 1.264
     - -0.056
     - 53.64%
     - 17,790
   * - 8
     - 2,415 x 460
     - 1.197
     - -0.060
     - 53.73%
     - 19,387

Run 8 places the partition with its scan chains stitched after global
placement, at the slow corner with ideal clocks. It is well inside the target
of -0.36 ns. The routing of this outline moved the core up by one row, which
is run 11 in the record ``first_route``.
