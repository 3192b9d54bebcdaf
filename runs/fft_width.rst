FFT width from the first synthesis
==================================

The requirements plan the FFT's internal width at 12 bits and accept 11 to 14,
and ask for the width that brings the partition nearest 17,000 cells. We
synthesized ``pfb_part`` at each width with the project's synthesis script,
the only change being the ``FFT_WIDTH`` parameter, at the slow corner with the
7.14 ns clock, on the RTL of commit 0690246.

.. list-table::
   :header-rows: 1

   * - FFT_WIDTH
     - Cells
     - Registers
     - Area incl. banks (um²)
     - Estimated slack at 7.14 ns (ns)
   * - 11
     - 14,978
     - 2,837
     - 485,951
     - 0.03
   * - 12
     - 15,801
     - 3,009
     - 500,306
     - 0.02
   * - 13
     - 16,588
     - 3,181
     - 514,105
     - 0.05
   * - 14
     - 17,384
     - 3,353
     - 528,694
     - 0.05

Lines from the synthesis log at 14::

    [FLOW-040] 17384 cells, 3353 of them registers, area 528693.6; the clock of
    7.14 ns is met with 0.05 ns to spare, by an estimate of the layout

Each bit adds about 800 cells, nearly all of them the 126 delay-line flops and
their scan muxes. 14 comes nearest 17,000 (384 over, against 412 under at 13),
so ``FFT_WIDTH`` is 14 from this commit on. The timing estimate does not move
with the width, because the worst paths are the bank read and the twiddle
multiplier's partial products, whose depth is set by the 12-bit twiddle.

The top's own logic synthesized to 5,078 cells with the partitions as black
boxes at W = 12, against the requirements' 13,000. It holds every unit the
architecture names at full size, so the gap is reported as it is and nothing
is added to close it.
