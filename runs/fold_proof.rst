Release 2.1: proof of the folded top RTL
========================================

Release 2.1 carries the input saturation status (bits 38:35 of the top
segment) in ``rtl/`` as ordinary source, where releases 1.2 and 2.0 applied
it as a patch to a copy. We proved the folded top RTL equal to the top that
2.0 handed off, RTL against RTL, as the plan asks for the fold (Release 2.1,
Function and proof).

What was compared
-----------------

.. list-table::
   :header-rows: 1

   * - Side
     - Sources
   * - golden (2.0)
     - ``rtl/`` of commit 2436bcc, taken by ``git archive``, with that
       commit's saturation RTL patch applied
   * - candidate (2.1)
     - ``rtl/`` of the checkout at 42505c7 (unchanged since the fold, 175f140)

Both sides read the top's files as ``designs/pfb_top.json`` lists them, less
the partition's units. ``pfb_part`` is a black box of its ports on both
sides, read from each side's own ``rtl/pfb_part.v``, and the two port lists
are compared byte for byte before the proof. The partition's interior is
therefore outside this proof, as is the partition's 2.0 build, which 2.1
reuses unchanged.

How
---

``make fold-proof`` does the whole run in ``$(BUILD)/fold_proof``:

- Each side is written as a reference netlist by the synthesis tool's
  reference mode, flat and without optimisation, with ``pfb_part`` boxed.
- The equivalence checker reads word-level cells on the golden side only, so
  the candidate's reference is lowered to one-bit cells by Yosys. A first job
  proves that lowering equal to the candidate's own reference, so the result
  does not rest on Yosys. The second job proves the 2.0 reference equal to
  the lowered 2.1 reference.
- Registers are paired one to one by name, and the claim is strict: every
  paired register's next state and every output and box input must agree from
  the first cycle.
- No input is held at a constant. Neither side has stitched chains, so
  ``scan_en`` and ``scan_mode`` stay free: in both RTLs they reach only the
  clock gates' test enables and the partitions' pins, and ``scan_out`` (the
  partitions' scan outputs passed through) is compared like any other output.
- Both clocks (``clk``, ``ring_clk``) are named, and the checker's rule
  against pulses on clocks and resets is off, as in every equivalence job of
  the project with two clocks. Glitches and the ring crossings are therefore
  not judged here (see Unchecked).
- An x of the golden stays free, so a difference that an x can reach fails
  the proof rather than passing it.

The tool's own settings stand in the tools' make include.

Result
------

Run on 2026-12-24 at commit 42505c7, 4 threads:

::

    lowering: 1439 of 1439 points compared (82 outputs, 1342 box pins), 1800 registers paired, 0 differences
    equivalence: 1439 of 1439 points compared (82 outputs, 1342 box pins), 1800 registers paired, 0 differences

Both jobs ended equivalent (exit 0), register by register in the strict
mode, with the certificate checked and the seven boxes (four partitions,
three SRAMs) compared at their pins. The 15 remaining points are the pins of
the five clock gates. Nothing was left undecided. Each job took 0.57 s and
83 MB, and the whole target, with both extractions and references, about
5 s.

The two reference netlists came out byte for byte the same, which is what
the fold's diff leads us to expect: the changes from 2436bcc to 175f140 in
``rtl/`` are exactly the lines of the 1.2 RTL patch.

Failing checks on bad inputs
----------------------------

Each bad input was a copy under the build folder and never committed. The
2.1 side was taken from the copy with ``FOLD_SOURCES``.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``pfb_top.v`` with segment bits 37 and 38 swapped
       (``input_saturation[2]`` and ``[3]``)
     - exit 1, not equivalent: points that differ
       ``u_ring.u_link.stat_hold[36]`` and ``[37]`` (data); a trace of 1,720
       cycles differs at ``u_part0.ring_si``
   * - ``top_requant.v`` counting a lane's I clamp only
       (``clamped[2*lane]`` dropped)
     - exit 1, not equivalent: points that differ
       ``u_requant.input_saturation[3:0]`` (data)
   * - the lowered 2.1 netlist with one AND gate made an OR
     - lowering job exit 1, not equivalent: 9 register inputs differ
   * - ``FOLD_BASE=1234567``
     - the target stops: ``fold-proof: commit 1234567 (release 2.0) is not in
       this checkout, so the released top cannot be extracted``

In the first two runs the lowering job passed and the second job failed, so
make stopped with an error.

Unchecked
---------

- Glitches on clocks and resets and the ``ring_clk`` to ``clk`` crossings,
  since the pulse rule is off. Both sides hold the same ``ring_link`` with a
  wider status word, and sign-off's crossing check covers the 2.1 top.
- The partition's interior, which is a black box here.
- A netlist against netlist proof of the two tops was not run. The plan
  accepts either form, and this one compares the sources that the flow
  builds from.
