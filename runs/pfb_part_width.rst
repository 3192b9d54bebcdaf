Partition width from the first synthesis
========================================

Runs 1 and 2 placed the full partition RTL for the first time, first in the
planned outline of 2,340 x 460 um and then in the width that the plan's formula
gives from the synthesized area.

Cause
-----

The outline was a first cut from an estimate of 330,000 um² of cells. The first
synthesis of the full RTL gave 15,801 cells and 3,009 registers. After the scan
swap the floorplan counts 313,958 um² of standard cells beside the 230,082 um²
of the four banks::

    STAGE 2_floorplan cells 15797 cell_area 313958 macro_area 230082 core_area 1068952 utilization 50.89

At 2,340 um the partition sat at 50.9% before placement, under the 52% that the
routed partition must reach.

Fix
---

We set the width again with the plan's formula, counting the cell area after the
scan swap:

    W = (313,958 + 230,082) / (0.52 x 460) = 2,274.4 um, so 2,275 um.

The core then holds 52.4% before placement and 53.7% after repair. The tree,
hold repair and routing will add to that, so the routed figure stays above 52%.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Setup WNS (ns)
     - TNS (ns)
     - Utilization
     - Cells
   * - 1
     - 2,340 x 460
     - 1.179
     - 0.000
     - 52.27%
     - 17,845
   * - 2
     - 2,275 x 460
     - 0.772
     - 0.000
     - 53.69%
     - 17,842

Both are slow-corner figures at placement with ideal clocks, 5% derates and
0.2 ns of setup uncertainty. In run 1 the worst path is the bank read into its
capture register (B_DOUT at 5.41 ns, 1.17 ns to spare), then the stage 1 twiddle
multiplier (1.18 ns). In run 2 the worst path is the ``scan_en`` tree into the
twiddle registers' SCE pins, 0.77 ns to spare::

    3.57    3.57 ^ input external delay
    0.00    3.57 ^ scan_en (in)
    ...
    0.00    5.73 ^ u_fft.stage[1].twiddle.u_rotator.im_sin_low[16]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
    0.77   slack (MET)

That path exists only in the flow, which leaves the scan controls free so that
``scan_en`` gets a buffer tree. Both sign-off modes hold ``scan_en`` constant.
The worst register-to-register path of run 2 is the stage 3 twiddle multiplier
at 0.96 ns, and the worst reset recovery path 1.36 ns.

Checks
------

- The placement routes by the global route of a copy (tightest place at 97%,
  nothing over 100%).
- The placed netlist is equivalent to the RTL with ``scan_en`` at 0 and the
  scan outputs removed on both sides.
- The floorplan rules pass on run 2. The check was seen to fail, with exit
  status 1, on a copy of the placed DEF with ``smp_data[0]`` moved to the north
  edge (``pin smp_data[0] is on no edge, not on the west edge``) and on one with
  the south-west bank unmirrored (``is R0, so its pins face away from the
  channel``).
- The early sign-off run (lock, constrained, sdc, exceptions) passes on run 2.

Not checked yet: the clock tree, hold, routing and anything extracted. The RTL
was still changing when these runs were made.
