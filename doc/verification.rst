Verification
============

The top-level testbench (``tb/pfb_tb.sv``) drives ``pfb_top`` through its ports
only and checks it against the reference model's cases in ``tests/cases``. We
wrote it from the interface specification, not from the RTL. It runs in
Verilator (``--binary --timing``) and in the project's four-state simulator from
the file list ``tb/pfb_tb.f``. ``tools/`` says which simulator runs each step.

Bench
-----

``clk`` runs at the period given by ``+period_ns`` (7.14 ns by default) and
``ring_clk`` at 50 ns, started 17.3 ns late, so the two clocks never share an
edge. Inputs change shortly after a rising edge and outputs are sampled at the
falling edge. Cycle k of the bench is the one that follows the k-th rising
edge, so a latency is a plain difference of cycle numbers.

Each run plays one or more case segments. A segment's ``stim.hex`` is applied
one line per cycle, and every transfer (``out_valid`` and ``out_ready`` high)
is compared with ``expect.hex``, together with ``out_channel`` and
``out_first``. For every block the bench measures the cycles from the one that
carries its last sample (``blocks.hex``) to the transfer of channel 63, which
must be 205, and checks that channel 0 is offered 142 cycles after that
sample. It also checks that an offered word stays unchanged while
``out_ready`` is low, and that ``out_valid`` is low during the core reset.

The ring is driven as the specification describes it: 92 shifts, then a
one-cycle ``ring_update``. Status is the word shifted out behind an update, and
it is always compared as a whole 92-bit word, so the unused bits and the
layout are checked with every read. At the end of a segment the bench compares
``overrun``, ``saturation``, ``filter_sat`` and ``fft_sat`` with the segment's
``config.hex``, and ``drop_count`` and ``overflow`` with the blocks it counted
as missing.

The partitions' sticky bits are also set by the suppressed blocks, which
compute on whatever the history held before. We therefore stop the input
after sample 215, which ends block 4, clear the partitions' bits through the
ring and resume. An idle is allowed anywhere and changes nothing else where
block 5 is computed, so the partition flags are exact over the output blocks.
Where this is not possible (block 5 skipped, or a stream that must start at the
minimum wait after a reset) the flags are cleared later, which can only miss a
flag, or are not judged.

Models
------

``tb/models`` holds behavioural models of the three SRAM macros, written from
the macros' datasheets. ``DOUT`` holds the last read, a write-through returns
``DIN``, writes follow the bit mask, and the contents start random. A read of
the row that the other port writes in the same cycle returns X, since the
macros have no conflict handling. The BIST ports are ignored, since they are
tied off.

A fault is given as ``+sram_fault=PATH:BIT[:VALUE],...``. It makes data bit
BIT of every read stuck at VALUE (1 by default) in each macro whose instance
path contains PATH. An entry ``PATH:BIT:VALUE:AGGRESSOR:VICTIM`` is an
idempotent coupling fault instead: a write that takes bit BIT of row AGGRESSOR
to the opposite of VALUE sets that bit of row VICTIM to VALUE. With aggressor
254, victim 255 and VALUE 1, March C- reads the wrong bit only in its very last
read, so the fault also checks that the result waits for the last compare.
Faults act only while the bench arms them, which the ``bist`` run does for its
first BIST run and for the one after the passing run, so the streams stay
clean. The expected fail bits are given as ``+bist_fail=MASK`` in hex.

A model of the kit's clock-gate cell (``sg13g2_slgcp_1``) is there for
simulators that have no cell library. It also counts the rising edges of its
output, by instance path, in the package ``gate_watch_pkg``, which sits beside
the fault hooks in ``tb/models/sram_fault_pkg.sv``. The bench reads the gated
clocks from there, so it needs no path into the design.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Run
     - Checks
     - Finding covered
   * - ``+test=workload``
     - Case workload at 27 samples in 32 cycles with ``out_ready`` high: every
       word bit-exact, latency 205 on every block. Prints the throughput, the
       latency figures and the stream window for power.
     - Requirement 7, R1
   * - ``+test=idle``
     - Case idle: idles of 400 cycles after a block end, 1000 cycles in
       mid-block, and one whose first sample ends a block. Bit-exact, latency
       205. Every partition clock stops after the drain and restarts for the
       first sample (see Gated clocks).
     - R3, idle power
   * - ``+test=backpressure``
     - Case backpressure with stalls of 1 to 10 cycles and of 310 and 450
       cycles. Delivered blocks are identified by their data and must be
       complete, in order and bit-exact. The missing blocks must equal
       ``drop_count``, with ``overflow`` set. A block that no stall reached
       keeps latency 205.
     - R5, S1
   * - ``+test=pattern``
     - Case pattern, which breaks the 27-in-32 pattern. Two blocks end 85
       cycles apart, so that the later sweep starts (cycle 2) as the top
       captures the earlier block's first FFT output (cycle 87). Bit-exact on
       every computed block, latency 205, ``overrun`` set.
     - R1
   * - ``+test=ring``
     - Ring cleared by its reset, exactly 92 places long, status layout after
       power-up. Coefficient set A, then set B with ``requant_shift`` 2 and
       ``lane_mute`` 0100 after an idle (case ring). A coefficient write and a
       BIST start while streaming are rejected with ``cmd_rejected``.
       ``clear_status`` clears it. Thirteen words of set B are written each
       with a lone sample in the input register, and every write must be
       accepted (see Commands with a lone sample). An overrun is seen by an
       update 8 ``ring_clk`` cycles later. An update one cycle after another
       is refused with ``update_refused`` in every node, which
       ``clear_status`` keeps.
     - R4, S3
   * - ``+test=bist``
     - BIST after an idle with a fault in one bank of every partition, in the
       coefficient store and in the reorder buffer of lanes 2-3: exactly those
       fail bits, ``bist_done``, and ``bist_discard`` from 120 samples sent
       during the run. Thirteen runs from the idle follow, each started with a
       lone sample in the input register, and every start must be accepted
       (see Commands with a lone sample). A run without faults clears the
       result at its start and rejects a coefficient write. The filler runs
       from its middle on, and the first block after it gives the cycle of
       the first sample taken. A run with the faults, after the passing
       one, starts a whole number of common clock periods later, and sample 0
       of bist seg1 comes in that same cycle after it. The sample must be taken and must
       not set ``bist_discard``. Case bist seg1 then goes on after reloading
       the coefficients, bit-exact with its suppressed blocks. A last run
       without faults starts after that stream, with seg1's coefficients in
       the store and its blocks in the reorder buffers. It must show
       ``bist_busy`` and then ``bist_done`` with no fail bit, and the bench
       stops if seg1's coefficient word 0 is zero (see BIST start after
       streaming).
     - R4, S3
   * - ``+test=reset_core``
     - ``rst_n`` alone in mid-traffic, at its minimum length after an odd
       number of updates, then after an even number, then after an odd number
       again. The last update before each carries a command and levels that a
       replay would expose, every lane muted before the third. Two updates
       during the second reset are refused with ``update_refused``, and the
       status that the second one loads, more than 8 ``ring_clk`` cycles into
       the reset, shows every core bit cleared although ``cmd_rejected`` was
       set before. After each reset ``in_valid`` starts in the first allowed
       cycle. The first reset is followed by an update at the minimum wait,
       whose status must be cleared too. The second and third are followed by
       no update at all, so that their streams run on the reset values of the
       levels. Counted from power-up, the second and third resets follow an
       odd and an even number of updates, so a request toggle that kept its
       state through a reset would replay before one of them. Case reset
       seg1, bit-exact, each time.
     - R2
   * - ``+test=reset_ring``
     - ``ring_rst_n`` alone in mid-traffic, with the stream bit-exact and a
       shift at the minimum wait read back whole. ``ring_rst_n`` starting in
       each of the six ``ring_clk`` cycles from an update onwards, twice each.
       The update changes every bit of ``requant_shift`` and mutes or unmutes
       all lanes, and the next block must show exactly the old or the new
       value. In the four-state runs, 28 updates with one node's ring reset
       late must each be taken or refused by every node (see Ring reset
       split).
     - R2, S2
   * - ``+test=reset_both``
     - Both resets together at the minimum length, at power-up and in
       mid-traffic. The ring reads all zero at the minimum wait, and case reset
       seg2 is bit-exact.
     - R2
   * - ``+test=saturate``
     - Case saturate: seg0 sets ``saturation``, ``filter_sat`` and ``fft_sat``
       in every partition, and seg1, after ``rst_n`` and with
       ``requant_shift`` 7, sets none. Between sweeps the filter and the FFT
       go on computing the last position (p = 63). In seg2 every lane clamps
       the filter at position 17 alone, and in seg3 at position 63 alone, at
       I = 8191 and Q = -8192. Both must set ``filter_sat`` in every partition
       and ``fft_sat`` in none. Seg4 and seg5 clamp the FFT exactly once per
       block in every lane (see FFT clamps), and ``fft_sat`` must be set in
       every partition. Seg2 to seg5 run between seg0 and seg1, since they use
       seg0's coefficients. Every ``rst_n`` between segments comes with two
       refused updates, and the status loaded by the second one, more than 8
       ``ring_clk`` cycles into the reset, must show the flags of the segment
       before it cleared.
     - Status layout
   * - ``+test=input_saturation``
     - Case input_saturation: status bits 38:35 set by each lane alone,
       cleared in mid-traffic, kept through a dropped block and through
       ``ring_rst_n``, and cleared by ``rst_n`` and by both resets. A clear
       in the cycle of a lone clamp must lose to the clamp. The second part
       (seg2 to seg4) starts from a fresh power-up in the same run (see
       Input saturation). Top configuration only.
     - Status layout
   * - ``+test=scan_mode``
     - A checked segment and an idle, then ``scan_mode`` high with
       ``scan_en`` low for 100 cycles, in which every clock gate of both
       levels must pass exactly one edge in every ``clk`` cycle and no port
       is checked. A core reset of the minimum length follows, and the next
       segment must be bit-exact with the status read at the minimum wait
       (see Scan mode).
     - A1, A2

Sign-off takes at most 12 bench runs per configuration. ``pfb_top`` runs all
twelve and ``pfb_part`` the eleven without ``input_saturation``, since the
partition has no part in it. Every run is in ``tb/pfb_tb.sv`` and its cases
in ``tests/cases``.

The ``bist`` run takes ``+test=bist
+sram_fault=u_coef*u_store.:17,u_reorder*u_buffer1.:30:1:254:255,u_part0.*u_history.u_bank0.:15:0,u_part1.*u_history.u_bank3.:2:1:254:255,u_part2.*u_history.u_bank1.:5,u_part3.*u_history.u_bank2.:9:0
+bist_fail=2140d``.

FFT clamps
----------

Saturate seg4 and seg5 use coefficients that are all 2047, so FFT input p
is made from the samples with s = p mod 64 alone, and a level put on those
samples reaches position p of every block. The other samples are noise from
-8 to 7. The generator checks with the model that every output block has
exactly the one clamp below in each lane and no other. An overflowing
butterfly sum occurs in seg4 alone, and every other case is kept clear of
it. The clamped filter outputs of seg4 also set ``filter_sat``.

.. list-table::
   :header-rows: 1
   :widths: 10 8 46 36

   * - Segment
     - Lane
     - Samples
     - Clamp
   * - seg4
     - 0
     - I = 127 at p = 0 and 32, I = -128 at p = 16 and 48
     - second butterfly of stage pair 0, an I difference of 2^W - 1
   * - seg4
     - 1
     - the same levels on Q
     - the same, on Q
   * - seg4
     - 2
     - I = 127 at p = 0, I = -128 at p = 32
     - first butterfly of stage pair 0, an I difference of 2^W - 1
   * - seg4
     - 3
     - the same levels on Q
     - the same, on Q
   * - seg5
     - 0
     - I = Q = 23 at p = 1 mod 8, I = Q = -23 at p = 5 mod 8
     - twiddle of stage pair 1 on a[5] (exponent 2 in W_16), on I
   * - seg5
     - 1
     - (I, Q) = (-23, 23) at p = 1 mod 8, (23, -23) at p = 5 mod 8
     - the same, on Q
   * - seg5
     - 2
     - I = Q = 23 at p = 4 and 36, I = Q = -23 at p = 20 and 52
     - twiddle of stage pair 0 on a[20] (exponent 8 in W_64), on I
   * - seg5
     - 3
     - (I, Q) = (-23, 23) at p = 4 and 36, (23, -23) at p = 20 and 52
     - the same, on Q

Gated clocks
------------

The interface specification (section Idle) stops each partition's clock at
its root at most 256 cycles after the last valid sample or sweep, and restarts
it in time to capture the first sample after the idle. That first edge ends
cycle 2 of the sample (section Latency). Neither is seen at the ports, so the
idle run counts the edges of each partition's root gate through the
clock-gate model. The root gate of partition i is the counting gate in its
clock unit, whose instance path holds ``u_part<i>.u_clock.`` (``\u_clock.``
in a flat netlist). Any number of gates may sit elsewhere in the partition,
below the root, since the specification asks only that the clock stop at its
root. The run fails when a partition has no gate in its clock unit or more
than one there, and prints once for each partition its root gate's path and
the number of gates below it. Every idle rule is judged on the root gate's
edges alone.

We take a sweep to end with its last position, issued 65 cycles after its
block's last sample. In each idle, the watch starts in the cycle 257 cycles
after the later of the last sample and the end of the last sweep. From there
to cycle 2 of the next sample no partition may show an edge, and each must
then show exactly one, at the end of that cycle. The idle that ends the run
must show no edge from the same point on, and the run fails if no idle was
long enough to watch up to its restart.

The idle case gives three such idles and the end of the run. At commit 3ad7816
the run prints:

.. code-block:: text

    gated clocks stopped from cycle 45030 to 45111
    gated clocks stopped from cycle 45877 to 46590
    gated clocks stopped from cycle 47452 to 47496
    gated clocks stopped from cycle 48520 to 49768, the end of the run
    gated clocks: 3 idles watched to their restart, and the idle that ends the run

The RTL counts its drain from the last sample alone, and its last edge ends
the 256th cycle after it. In each idle of the case a sweep ends after the last
sample, so the watch starts later and the RTL passes with at least 2 cycles to
spare. The same run with a limit of 253 cycles fails.

The check is judged only where the simulator runs the bench's model of the
cell. Where no gate at all is counted, the run prints ``gated clocks: NOT
JUDGED`` and goes on. A run that counts the top's gates but finds none in a
partition's clock unit fails.

``make test-bench-faults`` runs the bench on nine faulty copies of the RTL,
each a patch in ``tests/cases/faults`` applied to a copy under the build
folder. Each run takes the plusargs that ``designs/pfb_top.json`` gives it.
It passes only when each copy gives the expected result:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Copy
     - Change
     - Run and result
   * - ``root_gate_held_open``
     - root gate's enable tied high
     - idle run fails: ``u_part0: 81 gated clock edges from cycle 45030 to
       45111, after the drain limit``
   * - ``root_gate_removed``
     - ``gclk`` wired to ``clk``
     - idle run fails: ``gated clocks: no root gate in u_part0``
   * - ``root_gate_late``
     - root gate held shut one more cycle after 511 cycles of
       ``ctl_run`` low
     - idle run fails: ``u_part0: 0 gated clock edges at the end of cycle
       46590, expected 1 for the sample in cycle 46588``
   * - ``gate_below_root``
     - the history's write pin registers on a gate of their own below the
       root, enabled by ``smp_valid``
     - idle run passes, with ``1 gate below it`` for each partition; the
       workload run passes too (140.056 MS/s, latency 205 cycles)
   * - ``word_gate_entry0_test_enable``
     - test enable of word 0 of stage 0's delay line held at 0, so that
       gate opens only on ``select[0]``
     - scan_mode run fails in each partition, for example: ``scan mode:
       clock gate pfb_tb.dut.u_part0.u_fft.stage[0].u_butterfly.addressed.u_line.entry[0].u_gate
       passed 0 clk edges in cycle 47385, expected 1, and was wrong in 97
       of 100 cycles``
   * - ``part_reset_late``
     - ``part_rst_n[2]`` loads a new register, cleared with it and loading
       1, so partition 2 leaves the core reset one ``clk`` edge after the
       other destinations
     - reset_core run fails at each of its 4 releases, at the pin and at the
       register and nowhere else, for example: ``reset release:
       pfb_tb.dut.u_part2.rst_n rose at the start of cycle 32, 1 clk edge
       after pfb_tb.dut.u_reset.core_rst_n and 8 more`` (see Reset release)
   * - ``busy_lone_sample``
     - the datapath counts as busy while the input register holds any
       sample (``busy = sample_valid | sweep_valid``)
     - ring run fails with exactly one write rejected, ``coefficient write 25
       with a lone sample 9 cycles after its update edge: ... wrong:
       cmd_rejected``, and bist run with exactly one start rejected, at the
       same position (see Commands with a lone sample)
   * - ``ring_pending_reset``
     - each node's ring reset clears its accepted update
       (``ctl_pending``) before the request toggles
     - reset_ring run fails at each of its 8 updates with one node's reset
       after the request edge and the other four before it, and nowhere
       else (see Ring reset split)
   * - ``bist_start_access``
     - the BIST controller sets ``op_valid`` with a start, so the top's
       SRAMs get one more access in the next cycle, with the element and
       address left by the run before
     - bist run fails at its last start alone, with exactly two errors:
       ``BIST: fail bits 00007 during a run with no fault`` and ``BIST start
       after streaming with loaded coefficients: ... wrong: bist_fail`` (see
       BIST start after streaming)

The write pin registers of ``gate_below_root`` load on every edge in the RTL.
They are read only under ``write_valid``, the registered ``smp_valid``, so
loading them with a valid sample alone keeps every output and the latency.
The bench of release 1.2 rejects that copy with ``gated clocks: 2 clock gates
in u_part0, expected its root gate alone``, and passes the removed root gate,
since it then counted no partition gate and printed NOT JUDGED. The
``root_gate_late`` copy keeps the short idles exact, so the idle run reaches
its second long idle and fails there on the resume rule.

By hand we also ran a copy with a second gate beside the root in
``part_clock`` (fails, ``2 clock gates in u_part0.u_clock, expected the root
gate alone``), the bench with the kit's model of the cell (NOT JUDGED, passes),
and the final netlists of both levels with the bench's model of the cell,
where the simulator prints the escaped root gate as
``pfb_tb.dut.u_part0.u_clock.u_gate.u_gate`` and every run passes.

Scan mode
~~~~~~~~~

While ``scan_mode`` is asserted every clock gate of both levels must pass
its clock (interface specification, Scan). The ``scan_mode`` run checks this
on the gates that the clock-gate model counts. At its start it needs 5 gates
at the top and 61 in each partition (the root gate and 60 word gates), and it
fails on fewer. It plays case reset seg0, lets the partitions' clocks stop in
an idle, and fails if no gate is stopped before the stretch, since the
stretch would then show no test enable at work. Then ``scan_mode`` is held high for 100 cycles
with ``scan_en`` low, and each gate's edges are counted in every cycle at its
output, the wrapper's ``gclk``. Any cycle with other than one edge is an
error. A word gate of stage 0 also opens on its own select bit, once in 32
edges, so the stretch is longer than that. No port is checked during the
stretch. A core reset of the minimum length follows, and reset seg1 must be
bit-exact, with the status read at the minimum wait after the reset equal to
the reset value (design review, A1 and A2).

The four-state run of the RTL prints:

.. code-block:: text

    scan mode: 249 clock gates judged, u_part0 61, u_part1 61, u_part2 61, u_part3 61, top 5
    scan mode: 249 of 249 clock gates stopped before the stretch
    scan_mode high from cycle 47385 for 100 cycles
    scan mode: all 249 clock gates passed every clk edge of the 100 cycles

The copy ``word_gate_entry0_test_enable`` holds the test enable of word 0 of
stage 0 at 0, the survivor of the release 2.0 mutants. ``make
test-bench-faults`` runs it from reset and requires exactly four failures,
that gate in each partition and no other, with as many gates judged as in
the design's own passing run. It also fails if the design's run judged no
gate. A check that each gate passed some edge would miss this copy, because
``select[0]`` still opens the gate every 32 edges.

Where the gates are judged
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 26 19 19

   * - Simulation
     - Model of the clock-gate cell
     - Idle run
     - ``scan_mode`` run
   * - ``make test-bench`` (four-state, RTL)
     - the bench's
     - judged
     - judged, 249 gates
   * - sign-off's bench, mutants and coverage (RTL)
     - sign-off's own
     - not judged
     - not judged
   * - sign-off's gate-level runs (synthesized and final netlists)
     - sign-off's own, on a flattened netlist
     - not judged
     - not judged
   * - the netlist runs of ``make check-idle-power``
     - the kit's
     - not judged; the idle-power figure covers it
     - not run

Sign-off's runs cannot judge the gates, for three reasons:

- The bench may not reach inside the design. Sign-off's design check refuses
  hierarchical references and ``bind``, so the bench sees the gates only
  through the model of the cell.
- Sign-off accepts simulation models only for delay lines, oscillators and
  the project's own cells. The clock gate is a kit cell, so sign-off
  simulates its own model of it, which counts nothing.
- Its netlist runs flatten the netlist and lose the instance names by which
  the bench tells a partition's gates from the top's.

Sign-off's runs therefore print ``scan mode: NOT JUDGED`` and pass on their
port checks, the checked segments before and after the stretch. In a copy of
commit 3ad7816 whose sign-off configurations named the bench's model, the
idle run was judged on the RTL and on both netlists of both levels, but the
configurations cannot name a kit cell's model. A mutant that only a gate
count shows (the root gate held open, a word gate without its test enable)
therefore survives sign-off's draws, and the project's four-state runs and
``make test-bench-faults`` are where it is caught. CI fails its bench step if
the RTL idle run does not print that it judged the gated clocks, and
``make test-bench-faults`` fails if the ``scan_mode`` run judged none.

Reset release
-------------

After every core reset the seven distribution registers of ``u_reset``
(``core_rst_n``, ``output_rst_n``, ``framer_rst_n`` and ``part_rst_n[3:0]``)
and the ``rst_n`` pin of every partition must rise on the same ``clk`` edge
(design plan, Clocks, resets and crossings). A partition released one edge
late is not seen at the ports. Its first gated edge comes two edges after
the release, and until then its ungated registers load only reset values
(design review, C4). The bench therefore watches the eleven resets from
inside, in every run.

``tb/reset_watch.sv`` binds a small watch module to each of them in
``top_reset`` and ``pfb_part``. The watch keeps the reset's level by path in
the package ``reset_watch_pkg``, beside ``gate_watch_pkg``. From each fall of
``rst_n`` until 8 ``clk`` edges after it rises, the bench reads the levels at
every falling edge of ``clk``. Each watched reset must be low during the
reset and then rise once, on the same edge as the other ten. A missing or
doubled watch stops the run. At its end the run prints how many releases it
judged.

Every run judges its power-up, so each of the 12 runs judges at least one
release, 25 in all at each period:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Runs
     - Releases judged
   * - workload, idle, backpressure, pattern, ring, bist, reset_ring
     - 1 each
   * - reset_both, scan_mode
     - 2 each
   * - reset_core, input_saturation
     - 4 each
   * - saturate
     - 6

The reset_core run of the RTL prints:

.. code-block:: text

    reset release: 11 resets watched, the distribution registers of u_reset and the rst_n pins of u_part0 to u_part3
    reset release: all 11 watched resets rose at the start of cycle 31
    reset release: all 11 watched resets rose at the start of cycle 48713
    reset release: all 11 watched resets rose at the start of cycle 54447
    reset release: all 11 watched resets rose at the start of cycle 58368
    reset release: 4 releases judged

Only the four-state runs of the RTL from ``tb/pfb_tb.f`` bind the watches.
Sign-off's design check refuses ``bind``, and a netlist has no
``top_reset``, so sign-off's runs and the netlist runs of ``make
check-idle-power`` print ``reset release: NOT JUDGED, no reset watch is
bound`` and pass on their other checks, as with the gated clocks. ``make
test-bench`` and ``make test-bench-160`` fail any run that does not print a
count of at least one. Left without ``tb/reset_watch.sv`` in its file list,
``make test-bench`` stops after the workload run with ``the workload run
judged no release of the core reset``.

The copy ``part_reset_late`` gives ``part_rst_n[2]`` a register of its own
in front of it. Its reset_core run fails with 8 errors, the pin and the
register of partition 2 at each of the 4 releases, and ``make
test-bench-faults`` requires exactly that. A copy with partitions 1 and 2
both late fails that count with ``part_reset_late: other errors than
partition 2 late at each of '4' releases``.

With the watches left out of the copy's file list, all 12 runs pass on it at
7.14 ns and at 6.25 ns, the gated clocks and the 249 gates of the
``scan_mode`` run judged as on the design. No port check of the bench fails
on the copy, so none was added. The one difference that the review found
lies in the partition's ``ring_clk`` synchronizer of the core reset. It
leaves reset one ``ring_clk`` cycle later when a ``ring_clk`` edge falls
between the two release edges. From the release cycles that the design
runs print, this happens in none of the 25 releases at 7.14 ns, and in 12 of
the 25 at 6.25 ns (the power-up of every run and the second release of
reset_both, each 1.68 ns before a ``ring_clk`` edge). Those runs pass on the
copy too. Note that this count comes from the edge times, not from a look at
the synchronizer in the simulation. The record is runs/reset_release_c4.rst.

Commands with a lone sample
---------------------------

A coefficient write or a BIST start is accepted only while the datapath is
empty, and a sample that does not end a block starts no sweep (interface
specification, Commands and levels). A command that reaches ``clk`` while
the input register holds such a sample must therefore be accepted. The
specification gives no latency in ``clk`` cycles from an update's edge to
its command, so the bench sweeps the sample over the cycles 4 to 16 after
the edge, one command for each cycle, with ``in_valid`` high in that cycle
alone and the datapath otherwise empty. The edge is the ``ring_clk`` edge at
which the update acts, and the cycle is counted from the one that holds it.

- The ring run writes 13 words of set B this way (addresses 0, 5, ..., 60),
  after the other 51, with the first 13 samples of ring seg1 as the lone
  samples. Seg1's first block ends with its 54th sample, so none of them ends
  a block. After each write the status must read all zero, and seg1 then
  runs bit-exact on the written words.
- The bist run gives 13 BIST starts from the idle, at sample index 0 for the
  first and 270 for the others, so no lone sample ends a block. During each
  run the status must show ``bist_busy``, ``bist_done`` cleared, no fail bit
  and no ``cmd_rejected``, and after it ``bist_done``. A sample that comes
  before the start acts is taken and one that comes after it is discarded,
  so ``bist_discard`` must be clear up to one position of the sweep and set
  from the next on, and both must occur, which shows that the sweep covers
  the cycle in which the start acts. ``clear_status`` follows each run.
  After each run the bench sends 270 samples in bursts of 54 spaced 66
  cycles apart, so that no block is skipped, and the first block offered
  must be the one that sample 269 ends, 142 cycles after it, as with a
  sample index that restarted at the end of the run.

The design prints, at 7.14 ns and at 6.25 ns:

.. code-block:: text

    ring seg1: 13 of 13 coefficient writes with a lone sample 4 to 16 cycles after their update edge accepted
    BIST starts with lone samples: 13 of 13 accepted, the sample taken up to 9 cycles after the update edge and discarded from 10 on
    BIST starts with lone samples: 13 of 13 accepted, the sample taken up to 10 cycles after the update edge and discarded from 11 on

A start thus acts in cycle 10 after the edge at 7.14 ns and in cycle 11 at
6.25 ns, where the sample sent one cycle earlier sits in the input register.
The copy ``busy_lone_sample`` rejects exactly that write and that start at
each period (positions 9 and 10), and ``make test-bench-faults`` requires one
rejected write in its ring run and one rejected start in its bist run. The
checks use the ports alone and run in sign-off's runs too.

BIST start after streaming
--------------------------

At the end of a BIST run ``bist_fail`` shows each SRAM that read a wrong bit
(interface specification, BIST), so a run on good memories must end with no
fail bit whatever they held at its start. The first start of the bist run
is the first since power-up, and every later one comes after another BIST
run. A run leaves 0 in every word, and the blocks computed on its data with
no coefficients loaded leave 0 in the reorder buffers too. A start that also
read a word before the march had written it would still pass at each of
them, as long as it expected 0.

The last start of the bist run comes after bist seg1 instead, with its
coefficients loaded and its blocks passed through the reorder buffers.
``clear_status`` goes first. During the run the status must show
``bist_busy`` with ``bist_done`` cleared and no fail bit, and after it
``bist_done`` with ``bist_busy`` and every fail bit cleared. A read of
address 0 against the background 0 can only fail if the store holds other
data there, so the run stops with ``bist seg1: coefficient word 0 is not loaded or is
zero, so the start after streaming would find the store at its background``
when seg1's word 0 is 0. It did so on a scratch copy of the cases with that
word cleared. The design prints, at 7.14 ns and at 6.25 ns:

.. code-block:: text

    BIST start after streaming with loaded coefficients (word 0 ff96f4007000): done 1, fail bits 00000

The copy ``bist_start_access`` sets ``op_valid`` with the start, so the
three top SRAMs get one more access in the next cycle from the element and
address where the run before stopped. After a finished run that is a read of
address 0 expecting 0, and after power-up it is the march's first write.
Every other start of the bist run passes on the copy, and without this start
the whole run does. Here all three top SRAMs are reported failing and no
partition bank, and ``make test-bench-faults`` requires exactly these two
errors:

.. code-block:: text

    ERROR cycle 168654 (1204192000 ps): BIST: fail bits 00007 during a run with no fault
    ERROR cycle 171287 (1222992000 ps): BIST start after streaming with loaded coefficients: ring 00000000007800000000000, expected 00000000000800000000000 under fffff87fffffbfffcfcfcfc, wrong: bist_fail

Ring reset split
----------------

Each update transfers the whole control register of every node, and an
update within one ``ring_clk`` cycle of the start of the ring reset is taken
whole or refused whole (interface specification, Commands and levels, and
Resets). The five nodes (the top and ``u_part0`` to ``u_part3``) clear their
ring logic each from its own copy of the ring reset, and in the layout these
copies arrive at different times. A zero-delay simulation drops all five at
one instant, so the bench makes one of them late.

``tb/ring_reset_skew.sv`` is bound to the bench in the four-state runs, like
the reset watches. It forces the ring reset input of one node
(``u_ring.ring_rst_n`` or ``u_partN.ring_rst_n``) to a copy of its register
in ``u_reset`` that falls 75 ns (1.5 ``ring_clk`` periods) later and rises
with it, and it shows each node's core-side control in the package
``ring_skew_pkg``: ``requant_shift`` and the coefficient write strobe of the
top, and ``lane_mute`` and the ``clear_status`` strobe of each partition.

At its end the reset_ring run gives 28 updates from the idle. Each carries
``requant_shift`` 3 to 4 with a coefficient write in the top segment and
``lane_mute`` 0 to 1 with ``clear_status`` in every partition segment.
``ring_rst_n`` falls from 72.9 ns before the edge that samples
``ring_update`` to 95.8 ns after it, in steps of 6.25 ns, so that no fall
meets a ``ring_clk`` edge. The request edge, at which every node that
accepted the update toggles its request, is 100 ns after that edge. The late
node moves on by one at each update. Every node must either hold its whole
new control or keep the old one, and an update sampled more than one
``ring_clk`` period after the reset started must be kept by every node. Each
update prints a line, for example:

.. code-block:: text

    ring reset split: ring_rst_n at -22.9 ns, u_part2 late, node resets at +50.0 +50.0 +50.0 +125.0 +50.0 ns (request edge +100.0): taken whole by every node
    ring reset split: 28 updates judged, 24 taken whole by every node, 8 with one node's reset after the request edge and the other four before it

The node resets are listed for the top and ``u_part0`` to ``u_part3``. The
run fails if no update had one node's reset after the request edge and the
other four before it. ``make test-bench`` and ``make test-bench-160`` fail if
the reset_ring run did not judge at least one update. Sign-off's runs
cannot bind the module and print ``ring reset split: NOT JUDGED, no node's
ring reset is skewed``. Left without ``tb/ring_reset_skew.sv`` in its file
list, ``make test-bench`` stops after all 12 runs with ``the reset_ring run
judged no update against a skewed ring reset``.

The copy ``ring_pending_reset`` puts back the clear of ``ctl_pending`` by the
node's ring reset in ``ring_link``. The four nodes whose reset falls with the
update's accepting edge then drop it, and the late one takes it. Its
reset_ring run fails at each of the 8 updates with one node's reset after the
request edge and the other four before it, and ``make test-bench-faults``
requires exactly those errors, for example:

.. code-block:: text

    ring reset split: ring_rst_n at -22.9 ns, u_part2 late, node resets at +50.0 +50.0 +50.0 +125.0 +50.0 ns (request edge +100.0): top kept the old control, u_part0 kept the old control, u_part1 kept the old control, u_part2 took the update, u_part3 kept the old control

Note that the late copy is one that the top's reset stages cannot give by
themselves, since they drop all five node registers on one ``ring_clk`` edge.
The check holds the nodes to the rule whatever the arrival of their resets,
as a layout with skew between them needs.

Figures
-------

The workload run prints ``channel_msps`` (words delivered over the time from
the first word to one cycle after the last, using the real ``clk`` period),
``block_latency_cycles`` (the largest block latency) and
``latency_spread_cycles``. The idle and pattern runs print the latency figures
too. The workload and idle runs print ``stream_from_ns`` and ``stream_to_ns``,
the window of delivered words, for the power measurement.

Limits
------

- When the core takes the update from the muted state, the new
  ``requant_shift`` is hidden, so a mixed value is caught only on the way back.
- In the handshake part of the reset_ring run ``ring_rst_n`` is started 5 ns
  into each cycle. Other phases within a cycle are tried only by the ring
  reset split updates, in steps of 6.25 ns and in the four-state runs alone.
- The lone-sample sweeps cover cycles 4 to 16 after the update's edge. They
  rest on the design's latency from that edge, which the bist run shows to
  lie inside the sweep.
- The scan chains are not exercised here, since they exist only in the layout.
  The ``scan_mode`` run leaves ``scan_en`` low, and the scan shift simulation
  covers it.
- The ``scan_mode`` run judges the clock gates only where the bench's model
  of the cell is simulated, which sign-off's runs cannot do (see Gated
  clocks).
- The BIST run with the faults after the passing one needs the two clocks
  to return to the same phase. At 7.14 ns, 357 ``ring_clk`` cycles are
  exactly 2500 ``clk`` cycles. A ``clk`` period with no common period within
  5000 ``ring_clk`` cycles fails the run.
- Whether a partition's clock stops at its root is not seen at the ports. The
  idle run sees it through the clock-gate model (see Gated clocks), and only
  the idle-power measurement covers it where that model is not simulated.

Mutants and coverage
--------------------

Sign-off draws mutants over all the RTL at the top level and over the
partition's RTL alone, and runs this bench on each. It must catch 26 of the
30 drawn over all modules and 14 of the 20 drawn in control logic (85% and
70%). Coverage must reach 90% of lines and of branches.

Release 2.1
~~~~~~~~~~~

The figures come from the release 2.1 build (clean checkout of ffa09c0,
runs/release_2_1.rst), where both levels gave SIGNOFF PASS with the release
bars. The development runs of the same layouts, from which runs/signoff.csv
was written, gave the same counts and survivors.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Configuration
     - Mutants, all modules
     - Mutants, control logic
     - Lines
     - Branches
   * - ``pfb_part``
     - 27 of 30
     - 19 of 20
     - 100% (383 of 383)
     - 100% (190 of 190)
   * - ``pfb_top``
     - 29 of 30
     - 18 of 20
     - 100% (833 of 833)
     - 100% (355 of 355)

In the top's draw over all modules sign-off also proved 3 mutants
equivalent and set 1 aside (``u_reorder.write_enable`` stuck at 1 at the
A_WEN pin of ``u_reorder.u_buffer0``). It set aside and redrew 25 more by its
rule, since each changes only an SRAM's idle pins, unused reads or the order
of words, or scan mode. Coverage leaves out the 3 points that the top's
configuration gives reasons for (the BIST controller's idle state and the
reorder's third tag).

The survivors, as sign-off's notes name them:

.. list-table::
   :header-rows: 1
   :widths: 12 36 28 24

   * - Draw
     - Survivor
     - Why the bench in sign-off misses it
     - Covered by
   * - ``pfb_part``, all
     - 9: ``rtl/part_clock.v:17: u_clock.run stuck at 1``
     - root gate held open (see below)
     - the four-state idle run
   * - ``pfb_part``, all
     - 13: ``rtl/pfb_part.v:130:
       u_fft.stage[0].u_butterfly.addressed.u_line.entry[0].u_gate.test_enable
       stuck at 0``
     - word 0 of stage 0 without its test enable (see below)
     - the four-state ``scan_mode`` run, ``make test-bench-faults``
   * - ``pfb_part``, all
     - 15: ``rtl/reset_sync.v:11: u_ring.u_core_reset.stage2 is never reset``
     - reset synchronizer stage (see below)
     - ``make mutant-proof-ring-reset``, proved
   * - ``pfb_part``, control
     - 109: ``rtl/part_history.v:30: u_history.read_valid is never reset``
     - the history's read pin register (see below)
     - ``make mutant-proof-read-valid``, proved with clears at the clock edge
   * - ``pfb_top``, all
     - 26: ``rtl/pfb_part.v:130:
       u_part3.u_fft.stage[0].u_butterfly.addressed.u_line.entry[0].u_gate.test_enable
       stuck at 0``
     - word 0 of stage 0 without its test enable, in ``u_part3``
     - as 13
   * - ``pfb_top``, control
     - 96: ``rtl/top_schedule.v:108: u_schedule.start inverted as the
       condition of 'if (start) begin', in the logic of
       u_schedule.sweep_first_output``
     - equivalent at the ports (see below)
     - ``make mutant-proof-sweep-output``, proved
   * - ``pfb_top``, control
     - 98: ``rtl/top_requant.v:31: u_requant.capture_first is never reset``
     - read only with a reset flag (see below)
     - ``make mutant-proof-capture-first``, proved

Why each survives:

- Root gate held open. The partition's run register stuck at 1 (in the top's
  draw, the same at the gate pin of a partition copy) keeps the partition's
  clock running through idles. Nothing at the ports changes. The idle run
  catches it wherever the clock-gate model counts edges, which is the
  project's four-state run and not sign-off's (see Gated clocks).
- Word 0 of stage 0 without its test enable. Only that one word gate's test
  enable is held at 0, and ``scan_mode`` and ``scan_en`` are 0 in function,
  so no functional cycle changes. With ``scan_mode`` high the gate opens only
  on ``select[0]``, once in 32 edges. The ``scan_mode`` run catches it in the
  four-state simulator, and ``make test-bench-faults`` holds the same fault
  as the copy ``word_gate_entry0_test_enable``. Sign-off's runs print ``scan
  mode: NOT JUDGED`` and pass (see Where the gates are judged). The
  project's scan shift check would also fail on such a netlist, but it runs
  on the built netlists, not on sign-off's RTL mutants.
- The second stage of the partition's core reset synchronizer on
  ``ring_clk`` without its reset. The ring side then sees ``rst_n`` at the
  first ``ring_clk`` edge of the reset instead of at its start. Only an update
  at that edge behaves differently. The node takes it and drops it before its
  request toggles, where the design refuses it. The specification lets an
  update within one ``ring_clk`` cycle of the start of a reset be taken or
  refused, and the core's copies return to their reset values either way.
  ``make mutant-proof-ring-reset`` proves the mutant equal to the design at
  the ring node's ports from a reset, with no update taken at the first
  ``ring_clk`` edge of a core reset and every core reset lasting past that
  edge, as the minimum length ensures. Without either condition the proof
  fails. The equivalence checker leaves it undecided, so the open tools'
  prover stands in (runs/mutant_proofs.rst).
- The history's ``read_valid`` pin register (the registered ``rd_valid``)
  without its reset. The partition's clock runs during the reset, and the
  top's ``rd_valid`` register, which drives it, is held at 0 by the same
  reset. The register is therefore cleared at the first edge of every reset.
  Until then it can start one bank read, whose data no valid flag carries.
  ``make mutant-proof-read-valid`` proves the history equal to the design at
  every pin, the banks' included, with ``rd_valid`` low in reset and every
  clear taken to act at the next clock edge. With clears acting at once the
  same proof fails on that one read, so the part of a cycle before a reset's
  first edge is shown, not proved.
- In the top, ``start`` inverted in the logic of ``sweep_first_output``. The
  register is read only as a sweep's tag is pushed, in the cycle after the
  sweep's start. The design then holds the block count of the start cycle and
  the mutant that of the cycle before. The count changes only at a block end,
  so it is the same in both cycles, and the mutant is equivalent at the ports,
  although sign-off's proof does not show it. ``make mutant-proof-sweep-output``
  proves it from a reset, with the schedule and the reorder unit together.
- In the top, ``capture_first`` of the requantizer without its reset. It is
  read only together with ``capture_valid``, which is reset, and from the
  first edge of a reset it copies ``u_part0``'s ``fft_first``, which the
  partition's reset clears at the same time. ``make mutant-proof-capture-first``
  proves it from a reset, with the requantizer and the reorder unit together
  and ``fft_first`` free, so the proof does not need that clear.

The four proofs run with ``make mutant-proofs`` in about 20 s, and CI runs them on every landing.
The patches, wrappers and conditions are in tests/cases/mutants, and the run
record with the failing runs on bad inputs is runs/mutant_proofs.rst.

The top's draw at 2.1 did not pick the root gate held open. The two survivors
that only a gate count shows stay listed, since sign-off cannot judge the
gates. Each is caught by the project's four-state runs, which CI runs on
every landing.

Earlier releases
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Draw
     - Sign-off at commit 14788d7
     - Commit 3ad7816, sign-off as configured
     - Commit 3ad7816, clock-gate model named
   * - ``pfb_part``, all modules
     - 28 of 30
     - 28 of 30
     - 29 of 30
   * - ``pfb_part``, control logic
     - 19 of 20
     - 19 of 20
     - 19 of 20
   * - ``pfb_top``, all modules
     - 29 of 30
     - 29 of 30
     - 30 of 30
   * - ``pfb_top``, control logic
     - 18 of 20
     - 18 of 20
     - 18 of 20

The columns for commit 3ad7816 come from ``signoff run`` with ``--only
design,bench,mutants,coverage`` on ``pfb_top`` and ``--only
design,bench,mutants`` on ``pfb_part``. Coverage stays at 100% of lines and
branches. The last column is the same run on a copy of the project whose two
sign-off configurations name the bench's clock-gate model (see Gated clocks).

Once the bench found root gates by their clock unit (commit 0249cf9), the same
checks on ``pfb_part``, ``pfb_top`` and ``pfb_top_input_saturation`` gave the
same counts (28 of 30 and 19 of 20, 29 of 30 and 18 of 20, 29 of 30 and 18 of
20), the same survivors and 100% of lines and branches.

The survivors of those draws were the root gate held open, the core reset
synchronizer stage and the history's read pin register in the partition, and
in the top ``start`` inverted in the logic of ``sweep_first_output`` and
``capture_first`` without its reset, for the reasons above.

In the release 2.0 build (commit 2436bcc, ``make signoff``), the bench
caught 27 of 30 mutants over all modules and 19 of 20 in control logic on
``pfb_part``, and 29 of 30 and 18 of 20 on each top configuration. The
partition's survivors were the root gate held open, the two reset survivors
and one new: the test enable of entry 0 of stage 0's word gates alone held at
0 (``entry[0].u_gate.test_enable`` stuck at 0). The other 31 word gates of
stage 0 kept theirs. In shift that gate opens only when ``select[0]`` is set,
so its word does not shift with the chain, but the 2.0 bench never asserted
``scan_mode`` or ``scan_en`` and saw nothing. The tops' draws held the same
survivor in ``u_part3``, and ``start`` inverted in the logic of
``sweep_first_output`` and ``capture_first`` without its reset. The bench was
locked for release 2.0, so the survivor stayed listed. Release 2.1 adds the
``scan_mode`` run and the faulty copy that catch it.

Release 1.2: input saturation
-----------------------------

Release 1.2 added ``input_saturation``, one sticky status bit per input in
top status bits 38:35 (interface specification, section Top segment, status).
It came as an ECO, and the bench, model and case generator changes were
patches that make applied to a copy of the sources with the RTL patch. Since
release 2.1 they are ordinary source in ``tb/`` and ``model/`` (commit
175f140), the generator writes the cases into ``tests/cases``, and the runs
below are in the top configuration.

Changes to the bench and the cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The bench reads its cases from the folder named by the define
  ``CASES_DIR``, ``tests/cases`` when it is not defined. At 1.2 the ECO's
  design description pointed it at the patched copy's cases. Every run now
  reads ``tests/cases``.
- ``config.hex`` has a tenth word, the lanes that clamp in some output block
  of the segment. Every segment also has ``clamps.hex``, one line per output
  block, whose upper digit is the lanes that clamp in every channel and whose
  lower digit is the lanes that clamp at all.
- Every status read still compares the whole ring word, so bits 38:35 are
  judged wherever the other status bits are. At the end of a segment they must
  equal the tenth config word. Where ``saturation`` (bit 10) is not judged,
  bits 38:35 are not judged either.
- Among the 1.1 cases only saturate seg0 clamps in the requantizer, in all
  four lanes. Every other run expects bits 38:35 to stay 0, the workload run
  included.

Case input_saturation
~~~~~~~~~~~~~~~~~~~~~

Every segment uses coefficient set A at ``requant_shift`` 0, except the
output blocks of seg3. At shift 0 four signals place the clamps where we want
them:

- Noise from -4 to 3 clamps in no channel.
- A full-scale chirp of period 64, whose spectrum is flat, clamps in every
  channel.
- A level of 8 for one block of samples, on I alone or on Q alone, clamps
  that part of channel 0 in one block and nothing else.
- Tones at the centres of channels 0 to 31 clamp in exactly those channels.
  Channel m is written at position rev6(m) of its block, so these are the
  even write positions.

The generator checks with the model that each segment clamps where the table
says.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Segment
     - Stream
     - Clamps
   * - seg0
     - 72 blocks, restart
     - each lane alone: lane 0 in Q of one block (n = 11), lane 1 in I of
       one block (n = 27), lanes 2 and 3 in every channel of blocks 42 to 44
       and 58 to 60
   * - seg1
     - 50 blocks, continues seg0
     - lane 2 in every channel of six blocks, later in channels 0 to 31 alone
       of 17 blocks. Lane 1 carries the chirp at a tenth of full scale,
       which clamps nowhere and makes every word differ between shifts 0 and
       7. A value at 127 or -128 occurs only where the lane clamps.
   * - seg2
     - 28 blocks, restart
     - every lane in blocks 7 to 9, and lane 2 throughout, since it carries
       the chirp in every sample
   * - seg3
     - 12 blocks, restart
     - none in its output blocks (shift 7). Lane 2 carries the chirp in
       samples 0 to 215, so its suppressed blocks clamp at shift 0.
   * - seg4
     - 44 blocks, continues seg3
     - every lane in three blocks near its start, none after

Seg3 needs the history that seg2 leaves. Seg2 is cut by ``rst_n`` after
sample 1040, when every history row of lane 2 holds the chirp at its own index
modulo 64. The suppressed blocks after the reset then read a chirp in their
whole window, so the model can show that they clamp.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Checks
   * - ``+test=input_saturation``, first part
     - Seg0: after each lane's clamps an update reads the status and carries
       ``clear_status`` while the stream goes on. Each read must show that
       lane's bit and bit 10 alone, so the clear before it worked in
       mid-traffic. The blocks that lane 3 clamps are all dropped by holding
       the block before them, and bit 38 must still be set, with
       ``overflow`` and ``drop_count`` equal to the dropped blocks. Seg1:
       ``clear_status`` in the cycle of a lone clamp of lane 2 (see below),
       after which bit 37 and bit 10 must read 1, and a later
       ``clear_status`` must clear them.
   * - ``+test=input_saturation``, second part
     - After a fresh power-up, seg2 sets every lane, which a read confirms,
       then ``rst_n`` alone at its minimum length in mid-traffic. The update in the first cycle allowed
       after it must load every core bit cleared. It also sets shift 0 for
       seg3's suppressed blocks, and shift 7 follows before block 5, so seg3
       must end with bits 38:35 and bit 10 clear. Seg4 sets every lane
       again, then ``ring_rst_n`` alone in mid-traffic. The update in the
       first cycle allowed after it must load all four bits still set. Last,
       both resets together at their minimum length in mid-traffic, and the
       update in the first allowed cycle must load them cleared. Seg4 runs at
       the levels that a cleared ring loads, so its stream stays bit-exact
       through the ring reset.

Until release 2.0 the second part was a run of its own,
``input_saturation_reset``. Sign-off takes at most 12 runs per configuration,
so since 2.1 it follows the first part in the same run, from its own
power-up.

Every delivered block is checked for its latency of 205 cycles, and word by
word wherever it was requantized at the case's shift. After ``ring_rst_n`` the
update comes before any shift, since the ring then holds zeros, which is why
seg4 runs at shift 0 with no lane muted.

Clear in the cycle of a clamp
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports do not show the cycle in which ``clear_status`` acts, and a design
in which the clear wins differs from a correct one only when the last clamp
is written in that very cycle. We take the cycle from ``requant_shift``,
which the same update carries. An update reaches ``clk`` in one cycle, in
which its command acts, and its levels hold the new value from the next
cycle. Requantization comes one cycle before the write (cycles 88 and 89 of
the interface specification, section Fixed latency), so the first word
written at a new shift follows the clear by two cycles.

Seg1 runs in the bench's scoreboard mode 3. Since no word of the segment is
the same at shifts 0 and 7, every written word tells which shift it was
requantized at, and the bench records the write cycles at which the shift
changes. The first update (``clear_status``, shift 7) comes in the middle of
the blocks that clamp everywhere and gives the number of cycles from an
update's edge to the first word at the new shift. Both clocks are run by the
bench without jitter, so that number holds for every later update. A second
update reads the outcome, clears and returns to shift 0. For the third
(``clear_status``, shift 7) the bench picks the ``ring_clk`` edge after which
the word written two cycles before the first new word clamps and the word
after it does not. It then checks that the shift changed in the predicted
cycle. The run prints the same cycles as it did on the 1.2 patched sources:

.. code-block:: text

    input_saturation seg1: update edge in cycle 53504, first word at the new shift written in cycle 53517
    input_saturation seg1: clear_status acts in cycle 54894, in which lanes 0100 clamp, and lanes 0000 clamp in the next

Figures
~~~~~~~

Sign-off's bench in Verilator:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Simulated
     - Wall time
     - Sources
   * - ``+test=input_saturation``
     - 412 us
     - 0.55 s
     - 1.2, patched
   * - ``+test=input_saturation_reset``
     - 371 us
     - 0.56 s
     - 1.2, patched
   * - all 12 runs
     - 5.8 ms
     - 8.4 s
     - 1.2, patched
   * - ``+test=input_saturation``, both parts
     - 478 us
     - 2.3 s
     - 2.1
   * - all 12 runs
     - 5.8 ms
     - 24.6 s
     - 2.1

The 2.1 rows come from the development sign-off run of ``pfb_top`` on the
layout that the release build reproduced byte for byte. Their wall times were taken in the full run, beside sign-off's other
checks, and do not compare with those of 1.2. All 12 runs of 2.1 also pass
in the four-state simulator (``make test-bench``).

At 1.2, ``signoff run`` with ``--only bench,mutants,coverage`` on the ECO's
configuration, which CI ran as ``make test-signoff-eco`` until release 2.1,
gave 100% of lines (820 of 820) and of branches (349 of 349). It caught 29
of 30 mutants over all modules and 18 of 20 in control logic. One mutant of
the draw fell in the new logic (``clamped[0]`` inverted in the setting of
``input_saturation``) and was caught. The survivors were the root gate held
open in ``u_part0``, ``start`` inverted in the logic of
``sweep_first_output`` and ``capture_first`` without its reset. Sign-off's
2.1 draws are in Mutants and coverage.

Seen failing
~~~~~~~~~~~~

At 1.2 we ran the bench on scratch copies of the patched RTL, each with one
fault, and on a scratch copy of the model. None of them is kept. The run
named ``input_saturation_reset`` in the table is the second part of
``input_saturation`` since 2.1.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Caught by
   * - ``clear_status`` wins over a clamp in bits 38:35
     - ``input_saturation``: bit 37 reads 0 after the lone clamp
   * - ``clear_status`` wins over a clamp in bit 10
     - ``input_saturation``: bit 10 reads 0 after the lone clamp
   * - lanes 1 and 2 swapped in the status (a clamp of lane 2 sets bit 36)
     - ``input_saturation``: the reads of lanes 1 and 2 in seg0 and both
       reads after lane 2 clamps in seg1
   * - bits 38:35 without the core reset
     - ``input_saturation_reset`` and ``reset_core``
   * - bits 38:35 set by a clamp in a word that is not written
     - ``input_saturation`` (the first read of seg0 shows every lane) and
       ``input_saturation_reset`` (seg3 ends with bit 37 set)
   * - a clamp of I alone, or of Q alone, does not set bits 38:35
     - ``input_saturation``: the read after lane 1 (I alone) or lane 0
       (Q alone) in seg0
   * - ``clear_status`` does not clear bits 38:35
     - ``input_saturation``: the reads of lanes 1 to 3 in seg0
   * - model: clamps credited to the neighbouring lane, or Q clamps ignored
     - the model's self-check

Limits
~~~~~~

- The lone-clamp check rests on the reading above, that a level which an
  update carries is first used in the cycle after its command acts. A design
  that used the new shift one cycle earlier would fail the check although its
  clear is correct. The run prints the cycles, so such a failure can be told
  apart.
- The clamps of a dropped block are tried for lane 3 alone.
- ``ring_rst_n`` is not started in each cycle of a handshake here, since the
  1.1 ``reset_ring`` run does that and the new bits are carried by the same
  snapshot.

Checks and a changed partition
------------------------------

A later release may cut power inside ``pfb_part`` while its ports, its outputs
and the 205-cycle latency stay as they are: delay lines as addressed buffers,
clock gates below the root gate, fewer flops or latches. We read the bench and
the project's own checks for figures that such a change could move although
the interface specification does not. Where the specification fixes a figure
(the latency, the drain limit, the ports' timing, the reset length, the chain
count and clocks) it stays. Where the figure came from today's partition, the
check now takes it from the specification or from the built layout.

Changed
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Before
     - Now
   * - Four-state reset (``tb/reset_x_tb.sv``)
     - 200 cycles watched after release. This was enough only because the
       partition stops its clock at the first edge after the reset, so
       nothing inside it moves.
     - 526 cycles: the drain allowance after a sweep (65 + 256 cycles,
       interface specification, Fixed latency and Idle) and then the fixed
       latency of 205 cycles. An unknown that a partition's clock can still
       move reaches a control output inside the watch.
   * - Clock insertion and skew (``scripts/flat_timing.tcl``)
     - Sinks were the edge-triggered registers and SRAM clock pins.
     - Latches count too, at the edge that opens them, so that storage built
       from latches is held to 5.1 ns and 0.7 ns. Latches inside clock gates
       stay out. Each session prints its number of latch sinks.
   * - Idle power (``scripts/idle_power.py``)
     - The idle window started 256 cycles after the last sample, which is
       the drain of today's RTL.
     - It starts 321 cycles into the idle. The specification lets a
       partition's clock run until 256 cycles after the later of its last
       sample and its last sweep, and a sweep ends 65 cycles after the sample
       that ends its block.

Each change was seen to fail on a bad input:

- A stand-in top whose ``out_valid`` turns unknown 300 cycles after the core
  reset fails ``make check-reset-x`` with ``RESET X FAIL: a control output was
  unknown in 227 of 527 checks``. The previous testbench passed it in 201
  checks.
- The new sink query, run on a small netlist with a clock gate, a flop and two
  latches, lists the flop and both latch enables but not the gate. The
  previous query listed the flop alone. A sink table with one latch 1 ns later
  than the latest flop fails with ``MISS: clk sinks spread over 1.216 ns in
  func_slow, over 0.7 ns``. No flat session was run on a netlist that holds a
  latch, since neither routed level has one.
- An idle run whose longest idle is 700 cycles fails the window with ``379
  idle cycles after the drain, fewer than 400``. The previous rule took it.

On the 1.2 layout every figure stays as the release recorded it:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Release 1.2
     - After the change
   * - four-state reset, RTL and netlists
     - pass, 201 checks
     - pass, 527 checks
   * - flat timing, func slow setup / func fast hold
     - +0.752 / +0.055 ns
     - +0.752 / +0.055 ns
   * - clock insertion at slow / window
     - 2.195 to 2.473 ns / 0.278 ns
     - the same, 15,244 sinks and no latch
   * - partition budgets
     - pass
     - pass, the same pin table
   * - idle power
     - 4.11%
     - 4.11% (idle window 679 cycles instead of 744)

Scan shift was run again unchanged and gave the same chains.

Found elsewhere
~~~~~~~~~~~~~~~

- The bench's gated-clock check took the only clock gate in a partition as
  its root gate and failed with ``expected its root gate alone`` when there
  was another. It now finds the root gate in the partition's clock unit (see
  Gated clocks).
- The floorplan check held each chain within 10% of a length typed in from
  the 1.2 layout, and its scan rule looked at flops only, so a latch array
  would have passed it. It now takes its figures from the layout. A cell whose
  master has a clock or latch enable pin is sequential, except a clock gate,
  and every such cell must be a scan flop on exactly one chain or a reset
  source, which stays plain and is listed as left off the chains (2 in the
  partition, 16 at the top). A latch is therefore a miss. The clock of every
  scan flop is traced to its port, and the flops that a chain holds in its
  own level are held to an even share of the level's scan flops on its clock
  (the scan flops of the clock over its chains). A partition chain may differ
  from its share by 10%. A top segment may differ by 100%, one average
  segment, because each top flop joins the segment of the partition nearest
  in height, and the partition's part of the chain is held by the partition's
  own check. The chain count and clocks, the order in the chain file, the
  single clock of a chain and the synchronizer rule stay as they were. On the
  1.2 layouts the partition's chains hold 1,664, 1,665 and 22 flops against
  shares of 1,664.5 and 22, and the top segments 48 to 398 flops against 200,
  so top chain 3 lies 2 flops inside its limit. The 2.0 placed partition has
  3,451 ``clk`` and 22 ``ring_clk`` scan flops and 61 clock gates, with
  chains of 1,725, 1,726 and 22 flops. The bad inputs that fail each rule are
  in runs/own_checks_failing.rst.
- The ``bist`` run names its faults by instance paths inside the partition
  (``u_partN.*u_history.u_bankB.``). A path that matches nothing arms no
  fault, and the run then fails on its expected fail bits, so a renamed bank
  shows at once.

The bench places its same-cycle clamp and clear (from release 1.2) from the
first reorder write in cycle 89 and from a lag that it measures on the design. The
cycle rests on ``fft_first`` 83 cycles after ``rd_first`` at the partition's
pins, which the specification fixes, and the two cycles from a clear to the
first word at a new shift lie in the top. It stays as it is.

Release 3.0: a 160 MHz grade
----------------------------

Release 3.0 signs off the same layouts with ``clk`` at 7.14 ns and at
6.25 ns (design plan, Release 3.0: a 160 MHz grade). The bench, the cases and
the model are locked for this release, so the 160 MHz grade runs the same
bench with only the ``clk`` period changed. ``ring_clk`` stays at 50 ns.

Bench in each grade
~~~~~~~~~~~~~~~~~~~

Sign-off's bench check adds ``+period_ns`` with the period of the design
file's ``clk``. ``pfb_part`` and ``pfb_top`` therefore run at 7.14 ns and
``pfb_part_160`` and ``pfb_top_160`` at 6.25 ns. The 160 MHz design files are
written by ``scripts/grade_designs.py`` from the 140 MHz ones, with only the
``clk`` period and the functional SDC changed, so each grade takes the same
runs (twelve at the top, eleven in the partition). ``make
test-grade-designs`` fails when a committed 160 MHz file differs from what
the script writes.

In the four-state simulator ``make test-bench`` runs every run at the
bench's default of 7.14 ns. ``make test-bench-160`` runs the same ones with
``+period_ns`` taken from the ``clk`` entry of the 160 MHz top design file,
and fails when that file gives no period. Its logs go to a folder of their
own, and the idle run must judge the gated clocks at both periods. At
6.25 ns one ``ring_clk`` period is exactly 8 ``clk`` periods, which the third
BIST run needs (see Limits).

All 12 runs gave BENCH PASS at both periods on the 3.0 top RTL
(runs/reset_release.rst). The whole bench took about 32 s at each period.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 7.14 ns
     - 6.25 ns
   * - ``channel_msps``, ``make test-bench`` and ``make test-bench-160``
     - 140.056 MS/s
     - 160.000 MS/s
   * - ``channel_msps``, sign-off's bench check of ``pfb_part_160``
     -
     - 160.0 MS/s
   * - block latency, spread
     - 205 cycles, 0
     - 205 cycles, 0

One word leaves per cycle, so 160.000 MS/s is the most that 6.25 ns allows
and the goal of at least 160 MS/s has no margin (design review, B3). Sign-off
judges it by its goals check of ``pfb_top_160`` on the workload run.

Reset distribution
~~~~~~~~~~~~~~~~~~

From commit 4d3f2db the ``rst_n`` pin reaches only the two synchronizers,
and the seven distribution registers (``u_reset.core_rst_n``, the new
``u_reset.output_rst_n`` and ``u_reset.framer_rst_n``, and
``u_reset.part_rst_n[3:0]``) are cleared by the ``clk`` synchronizer's
output and load 1 (design plan, Release 3.0: a 160 MHz grade, Resets). Every
destination still leaves reset on the third ``clk`` edge after the pin
rises, so nothing changes at the ports, and the bench's reset runs stay as
they are.

``make reset-proof`` proves the checkout's top RTL equal to release 2.1
(``rtl/`` of ffa09c0), with ``pfb_part`` a black box of its ports on both
sides. The distribution registers cannot be paired with those of 2.1,
because their clear moved and two are new, so the proof has two steps:

- Top, register by register. The checkout's top with the 2.1 reset block
  put back, in which ``output_rst_n`` and ``framer_rst_n`` are assigned from
  ``core_rst_n``, is proved against 2.1. Make stops unless that block
  differs from the released one by exactly the two ports and their assigns.
- Reset block, from a reset. That 2.1 block is proved against the
  checkout's ``top_reset``. Both sides start with ``rst_n`` and
  ``ring_rst_n`` low, both pins are free inputs after that, and all 13
  outputs must agree in every cycle.

The two tops differ only in the reset block, whose inputs are top pins, so
the steps together give the checkout's top equal to 2.1 from reset. Each
step first proves the lowering of its own candidate. At 4d3f2db:

.. list-table::
   :header-rows: 1
   :widths: 25 35 20 20

   * - Step
     - Points compared
     - Registers
     - Result
   * - top
     - 1439 of 1439 (82 outputs, 1342 box pins)
     - 1800 paired
     - equivalent
   * - reset block
     - 13 of 13 outputs
     - 16 of 2.1 against 18, not paired
     - equivalent

The reset block step assumes that a clear which ends at a clock edge does
not act on that edge. Without it the checker lets the distribution
registers load 1 on the edge where ``core_sync_n`` rises, and the job fails.
In silicon ``core_sync_n`` rises a clock-to-output delay after the edge,
and the removal check on the distribution registers keeps it so. The proof
therefore holds only where sign-off's removal check on ``u_reset`` passes in
both grades.

Each of three faulty copies of ``rtl/top_reset.v`` fails the reset block
step: partition 2 never released, partition 2 released one cycle late
(``part_rst_n[2]`` loading ``core_rst_n``), and the distribution registers
without their clear. The last shows that a reset asserted in mid-run is
covered too. The runs that did not decide, and the copies, are in
runs/reset_release.rst.

``make fold-proof`` now takes its 2.1 side from ffa09c0 itself, since the
checkout no longer pairs with 2.0 on the distribution registers. It proves
1439 of 1439 points with 1800 registers paired.

The four-state reset runs pass on the 3.0 RTL and on synthesized netlists
of both levels:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - ``make check-reset-x``
     - RESET X PASS, 527 checks
   * - ``make check-reset-x-netlist CHECK_STAGE=1_synth``
     - RESET X PASS, 527 checks

In the bench, ``reset_core``, ``reset_ring`` and ``reset_both`` pass at both
periods. A copy in which ``part_rst_n`` loads ``4'b1011`` fails ``make
test-bench-160`` at its first run (workload, 30 errors).

Weakness: a partition released late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We probed the bench with the copy in which partition 2 leaves reset one
cycle after the others. It passes all 12 runs at 6.25 ns. The locked bench
does not see this fault, and only the reset block step of ``make
reset-proof`` catches it. The bench stays as it is for this release, so the
gap stays open. Note that ``make reset-proof`` is not a CI step, so CI alone
would pass such a change. Release 3.1 closes the gap in the bench (see
Reset release).

CI
~~

Release 3.0 adds these steps to ``make test``:

- ``test-grade-designs``, the 160 MHz design files against the generator.
- ``test-bench-160``, every bench run at 6.25 ns, beside ``test-bench`` at
  7.14 ns.
- In ``test-early``, sign-off's early checks of ``pfb_part_160`` on the
  placed partition and of ``pfb_top_160`` on the synthesized top, beside
  those of ``pfb_part`` and ``pfb_top``.

``test-signoff-top`` and ``test-signoff-part`` still run sign-off's bench in
Verilator on the 140 MHz configurations alone. The 160 MHz configurations
get it in ``make signoff``. Release 3.1 adds ``mutant-proofs``, the proofs of
sign-off's four equivalent survivors (about 20 s), after
``test-bench-faults``. ``make reset-proof``, ``make fold-proof`` and the
four-state reset runs are outside CI.

Unchecked
~~~~~~~~~

- The release 3.0 build passed sign-off's recovery and removal on
  ``pfb_top`` and ``pfb_top_160``, the removal into the distribution
  registers included (the top's worst removal is +0.169 ns at fast, on
  another path), so the proof's assumption holds on that layout. The build's
  four-state reset runs passed on the RTL and on its netlists, and sign-off
  ran the bench in Verilator on the RTL and the netlists of both grades
  (runs/release_3_0.rst).
- The four-state reset testbench runs at 7.14 ns only, since its period is
  fixed in the locked testbench. Release 3.1 runs it at both grades.
- The proof leaves out glitches on clocks and resets, the ``ring_clk``
  crossings and the partition's interior, which is a black box.

Release 3.1: power in the hand-off views
----------------------------------------

The bench is not locked for this release (design plan, Release 3.1,
Verification left open in 3.0). It gains the reset release check in every
run (see Reset release), and ``make test-bench-faults``, which CI runs, gains
the copy ``part_reset_late``. The cases and the model are unchanged.

Four-state reset in each grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/reset_x_tb.sv`` takes the ``clk`` period from ``+period_ns`` (7.14 ns by
default) and prints it in its result line. Each grade has its own targets,
``check-reset-x-140`` and ``check-reset-x-160`` for the RTL and
``check-reset-x-netlist-140`` and ``check-reset-x-netlist-160`` for the
netlists. Each runs at the ``clk`` period of its top design file
(``designs/pfb_top.json``, ``designs/pfb_top_160.json``), as ``make
test-bench-160`` does, and fails when that file gives none. The 140 MHz
grade keeps the folder ``checks/reset_x`` and the 160 MHz grade writes to
``checks/reset_x_160``. ``make check-reset-x`` and ``make
check-reset-x-netlist`` run both grades, and ``make release-checks`` runs all
four targets.

Run on the 3.1 RTL and on the final netlists of the release 3.0 build:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Run
     - Result
   * - ``make check-reset-x-140``
     - RESET X PASS, 527 checks, clk 7.140 ns
   * - ``make check-reset-x-160``
     - RESET X PASS, 527 checks, clk 6.250 ns
   * - ``make check-reset-x-netlist-140 CHECK_STAGE=final``
     - RESET X PASS, 527 checks, clk 7.140 ns
   * - ``make check-reset-x-netlist-160 CHECK_STAGE=final``
     - RESET X PASS, 527 checks, clk 6.250 ns

A copy of the RTL whose framer leaves ``out_valid`` out of its reset fails
both RTL targets with ``RESET X FAIL: a control output was unknown in 4 of
527 checks``, and the 160 MHz run samples at 6.25 ns steps (156.25 ns,
162.50 ns). A grade without a design file stops with ``designs/pfb_top_170.json
gives no period for clk``.
