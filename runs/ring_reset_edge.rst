Documents: the ring_clk edge at which the ring reset clears the segments
=========================================================================

Release 3.2 (commit bfd5855) takes the ring reset on one ``ring_clk`` edge for
all five ring nodes (design review, D2). Its documents said that the ring
ignores ``ring_shift`` and ``ring_update`` from the second ``ring_clk`` edge
after ``ring_rst_n`` falls and clears the segments one edge later. The RTL
does otherwise: the top's ring input registers (``u_ring.node_shift``,
``u_ring.node_update``) and the five node reset registers
(``u_reset.ring_node_rst_n``, ``u_reset.part_ring_rst_n``) all sample
``u_reset.ring_live``, so the segments and ``update_refused`` are cleared just
after the same edge from which the inputs are ignored. An update sampled on
the edge before is still accepted by every node on that edge, ahead of the
clear. That serves the host, since the ring is then in reset, so the design
stays and the documents change.

Changed
-------

- Interface specification, Resets: the segments and ``update_refused`` are
  cleared at the edge from which the inputs are ignored, and the paragraph
  after the table refers to that edge in place of "during the ring reset".
- Integration notes, Release 3.2: the edges are no longer restated; the notes
  refer to the interface specification (Resets).
- Plan (Resets, and Release 3.2), design review (D2, fix), README (Release
  3.2), the comments of ``top_reset`` and ``top_ring``, and the reason of the
  ring reset's crossing entry in signoff/pfb_top.common.toml no longer say
  that the node reset registers act one edge after the input registers.

The run records of release 3.2 (runs/release_3_2.rst,
runs/bench_ring_commands.rst) keep their wording as written at the time.

Runs
----

Probe of the edge. A scratch testbench, not part of the bench, instantiated
``top_reset`` and ``top_ring`` of commit ba29bf3 (the RTL of bfd5855) with
``ring_link``, ``reset_sync`` and ``cell_sync``, and ran in the four-state
simulator with seed 1. ``ring_clk`` had a 20 ns period. After both resets
were released, 62 shifts of ones filled the top's 60-bit segment. The probe
then dropped ``ring_rst_n`` 5 ns after a rising edge E0, raised
``ring_shift`` at the same time, and printed the state 1 ns after each of the
next three edges:

.. code-block:: text

   before: so=1 seg=fffffffffffffff
   after E1: so=1 node_shift=1 live=0 node_rst=1 seg=fffffffffffffff
   after E2: so=0 node_shift=0 live=0 node_rst=0 seg=000000000000000 refused=0
   after E3: so=0 node_shift=0

``ring_live`` fell at E1, which also took ``ring_shift`` (``node_shift`` = 1).
At E2 the input registers stopped taking ``ring_shift`` and the node reset
register fell, clearing the segment: the clear comes at the edge from which
the inputs are ignored, not one edge later. The probe looked at the top's
node only; the four partitions' nodes take ``part_ring_rst_n``, which is
written by the same statement on the same edge. The probe is not kept: no
bench run checks the edge of the clear at the ports, and the README lists
that.

Netlist. The comments changed in ``rtl/top_reset.v`` and ``rtl/top_ring.v``,
so the top was synthesized again (``make synth-top THREADS=8``) in a copy of
the release 3.2 build folder. The netlist was byte for byte that of the
release 3.2 build, so the top's layout stages, which take it by content, are
not redone, and the release 3.2 layouts, figures and hand-off stand for
this commit.
