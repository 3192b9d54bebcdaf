Antennas across the partition edges
===================================

Sign-off's antenna check runs on each level's routed database, and at the top
it sees a partition only through its abstract. A net that joins a gate on one
side of a partition edge to its driver on the other is therefore never judged
whole. The kit's antenna deck on the merged GDS does not catch it either,
because it credits a gate with every diffusion on its net, even a driver that
only a higher metal joins. Such a gate can collect a long wire on the lower
layers before its driver is connected.

``make antenna-check`` runs a stricter copy of the kit's deck on the assembled
top GDS, made from the kit's own at run time as sign-off's notes on closing
(section ihp-sg13g2) describe. A layer counts against a gate unless a diode or
a driver is joined to it on that layer or below, and every gate is held to the
limit without a diode (200 for cumulative metal, 20 for cumulative via). The
check lists each marker with its ratio and the instance and net under it. The
notes let a cumulative metal ratio up to 220 stand with this copy of the deck,
so such a marker is listed as standing. Every other marker fails the check,
and via, contact and poly markers always do.

Runs
----

Every run was on the top GDS of commit 14788d7 (run 19 for the top, with the
partition of run 18). The check itself is at commit c1e5fa9.

.. list-table::
   :header-rows: 1

   * - Layout
     - Markers
     - Gates
     - Top gates on partition outputs
     - Partition input gates
     - Wall time
   * - run 19 with every boundary diode taken out of the GDS
     - 98
     - 10
     - 7
     - 3
     - 8 min 27 s (3 threads)
   * - run 19 as routed
     - 0
     - 0
     - 0
     - 0
     - 10 min 25 s (4 threads)

The deck keeps about one core busy whatever thread count it is given, and
peaks at 1.9 GB. A first run of the same deck by hand on the same GDS took
6 min 45 s and also found nothing.

The layout as routed passes::

    antenna check: 0 markers, 0 violations on 0 instances, 0 metal ratios above 200 up to 220; every marker in .../checks/antenna/markers.txt
    ANTENNA CHECK PASS

Cause
-----

To see what the check would find on these nets, every ``sg13g2_antennanp``
was taken out of the GDS of run 19 (112 in the partition, 140 in the top,
all of them the boundary diodes of the two route scripts) and the deck run
again::

    VIOLATION Ant.b_Metal2 at (2670.36, 1426.08) ratio 421.7 hold4968 (sg13g2_buf_1) A=_00274_
    VIOLATION Ant.b_Metal3 at (1009.57, 2034.68) ratio 460.4 rebuffer1268 (sg13g2_buf_1) A=net1268
    VIOLATION Ant.b_Metal4 at (230.03, 263.72) ratio 328.5 u_part0/input2694 (sg13g2_dlygate4sd2_1) A=rd_base[9]
    Ant.b_Metal2: 4 violations, 0 within the allowance
    Ant.b_Metal3: 14 violations, 0 within the allowance
    Ant.b_Metal4: 20 violations, 0 within the allowance
    Ant.b_Metal5: 20 violations, 0 within the allowance
    Ant.b_TopMetal1: 20 violations, 0 within the allowance
    Ant.b_TopMetal2: 20 violations, 0 within the allowance
    antenna check: 98 markers, 98 violations on 10 instances, 0 metal ratios above 200 up to 220

Each gate gives two markers (its n and p gate) for every layer from the first
one it breaks upwards, since the ratio is cumulative. All 98 markers fall on
ten gates, every one on a net that crosses a partition edge:

.. list-table::
   :header-rows: 1

   * - Gate
     - Net from
     - First rule broken
     - Worst ratio
   * - ``hold4962`` (top)
     - ``u_part3`` ``fft_data[21]``
     - Ant.b_Metal2
     - 243.0
   * - ``hold4968`` (top)
     - ``u_part3`` ``fft_data[27]``
     - Ant.b_Metal2
     - 421.7
   * - ``load_slew3983``, ``load_slew3952`` (top)
     - ``u_part2`` ``scan_out[0]``, ``scan_out[1]``
     - Ant.b_Metal3
     - 392.9
   * - ``rebuffer1267`` to ``rebuffer1269`` (top)
     - ``u_part3`` ``scan_out[0]`` to ``scan_out[2]``
     - Ant.b_Metal3
     - 460.4
   * - ``u_part0/input2694``
     - ``u_schedule.rd_base[9]``
     - Ant.b_Metal4
     - 328.5
   * - ``u_part0/input2635``
     - ``u_bist.bist_write[0]``
     - Ant.b_Metal4
     - 256.2
   * - ``u_part0/input2689``
     - ``u_schedule.rd_base[4]``
     - Ant.b_Metal4
     - 248.3

The seven top gates hang on long top wires from a partition output pin, and
none of them is joined to its driver inside the partition on the layer where
it first breaks or below. The three partition input buffers of ``u_part0``
sit behind Metal3 pins, and their nets in the top reach the top's registers
only through Metal5. Nothing inside a partition or inside the top alone was
marked.

Fix
---

No change to the layout was needed. Both route scripts already put a diode
beside each gate at a partition edge before global routing: the partition's
beside each input pin (112 per partition) and the top's beside each top gate
that a partition output drives (140). With them in place none of the ten
gates is marked. The partition's abstract shows that diode at each input pin as
a diffusion area of 2.0154 um², and the router's antenna repair at the top
added no diode of its own.

Not checked
-----------

- Sign-off was not run again, since no layout changed.
- The allowance up to 220 was never used: no marker in either run lay between
  200 and 220.
- The deck's rules for poly, contact and diode size and well (Ant.a, Ant.c,
  Ant.g to Ant.i) are the kit's own and found nothing.
- The seven top gates above are buffers that timing repair added after the
  diodes were placed. Repair put each one where the gate it drives had been,
  beside that gate's diode, so they are covered in run 19. Nothing in the
  flow keeps a later repair from placing such a buffer away from the diode.
- The check was run on the GDS of run 19 only. A later layout must run it
  again.

Sign-off 1.6d tried again
-------------------------

The pending row for these antennas says that sign-off cannot see them. With
sign-off 1.6d we ran its antenna check (``signoff run signoff/pfb_top.toml
--only antenna``) on two layouts, each in a scratch checkout with its own
output folder:

.. list-table::
   :header-rows: 1

   * - Layout
     - Sign-off's antenna check
     - ``make antenna-check``
   * - run 19 top (commit 14788d7), all 140 top diodes taken out of the DEF
     - FAIL, 7 nets: the seven top gates of the table above (``hold4962``
       241.5, ``hold4968`` 421.0, ``load_slew3983`` 392.3 and four more)
     - 98 markers on 10 gates (above, on the GDS with the partition's diodes
       also taken out)
   * - 1.1 top (ECO of the release top), all 586 top diodes taken out
     - PASS, 0 nets
     - PASS, 0 markers

Sign-off 1.6d therefore judges a top gate on a net that a partition output
drives, on the top's own wires. It does not judge the partition's input gates,
whose nets it sees only up to the abstract's pins: the three ``u_part0``
input buffers of run 19 are not in its report. The pending row now names that
part alone, and ``make antenna-check`` still stands in for it.

On the 1.1 top even the diode-free layout passes both checks, because every
switching partition pin has had a ``sg13g2_buf_4`` beside it since the
boundary buffers were added, so no long top wire hangs on a gate at the edge.
The partition's 112 input diodes were left in place in that run.

Sign-off 1.6d tried a third time (release 1.2)
----------------------------------------------

The row rested on the abstract carrying no antenna figures. The abstract that
the layout tool writes for the partition does carry them: each of its 112
input pins has an ``ANTENNAGATEAREA``, an ``ANTENNADIFFAREA`` (the boundary
diode, 2.0154 um²) and partial metal areas, and each of its 38 outputs a
diffusion area. We ran sign-off's antenna check on the 1.2 main build's top
(the 1.1 routed top, ``build/pfb_top/final.def``) with scratch copies of the
configuration whose ``[[macro]]`` entry pointed at an altered copy of the
partition's LEF, each with its own output folder:

.. list-table::
   :header-rows: 1

   * - Partition LEF given to sign-off
     - Sign-off's antenna check
   * - every ``ANTENNADIFFAREA`` taken out
     - PASS, 0 nets, 23 s
   * - ``rd_base[9]``: diffusion taken out, partial metal areas times 10,000
     - PASS, 0 nets
   * - ``rd_base[9]``: diffusion taken out, gate area 1e-6 um²
     - FAIL, 4 nets, one for each partition copy

The failing run reads::

    fail nets: 4 nets break an antenna rule: boundary_in_net4057 on Metal3 at u_part0/rd_base[9]
    (ratio 3485000.00, at most 68580.00), boundary_in_net4203 on Metal3 at u_part1/rd_base[9] ...

Sign-off therefore judges the partition's input gates from the gate area in the
abstract, with the top's own wires on the pin's net. In the passing runs every
such net is short and protected by the diffusion of the ``sg13g2_buf_4`` that
drives it beside the pin (cumulative ratio 19.3 for ``u_part0`` ``rd_base[9]``
on Metal3, against 68,580 allowed with that driver). The partial metal areas
inside the partition did not change the top's ratio, and the wires inside the
partition are judged by the partition's own sign-off, where the boundary diode
sits in the layout. The 1.1 probe above took the partition's diodes out of its
GDS but not out of its abstract, which still declared them, so sign-off's pass
there followed the abstract as it should.

The 'tool:' row is withdrawn. ``make antenna-check`` stays in ``make signoff``
as an extra check: its deck is stricter than the kit's and than sign-off's
rule, since it gives no credit to a driver that only a higher metal joins.
