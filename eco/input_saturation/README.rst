Input saturation ECO
====================

Release 1.2 adds one sticky status bit per input to the top (``input_saturation``,
top status bits 38:35, see the interface specification, Top segment, status) as a
functional ECO on the routed release 1.1 top. The sources of release 1.1 stay as
they are, so that ``make top`` still builds the 1.1 top, and the change lives
here as patches.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - the four sticky bits in ``top_requant`` and the 38-bit status transfer in
       ``top_ring``
   * - ``model.patch``
     - the reference model's per-input bits and the cases it writes
   * - ``tb.patch``
     - the testbench's checks of the new bits and its two new runs
   * - ``pfb_top.json``
     - the design description of the patched sources, for sign-off
   * - ``eco.mk``
     - the make rules below

Make applies the patches to a copy of ``rtl/``, ``tb/``, ``model/`` and
``constraints/`` under ``build/input_saturation/src`` (``make eco-source``),
writes the cases again with the patched model, and synthesizes the patched top
(``make synth-eco``). ``scripts/eco_patch.py`` then finds what the patched
netlist has that the routed 1.1 netlist lacks, and the ECO stage
(``flow/pfb_top/eco_input_saturation.tcl``) edits the routed 1.1 database into
``build/pfb_top_input_saturation`` (``make eco``). The layout is judged by
``signoff/pfb_top_input_saturation.toml`` and by the project's checks
(``make eco-checks``).
