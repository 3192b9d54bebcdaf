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
first and third BIST runs, so the streams stay clean. The expected fail bits
are given as ``+bist_fail=MASK`` in hex.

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
       ``clear_status`` clears it. An overrun is seen by an update 8
       ``ring_clk`` cycles later. An update one cycle after another is refused
       with ``update_refused`` in every node, which ``clear_status`` keeps.
     - R4, S3
   * - ``+test=bist``
     - BIST after an idle with a fault in one bank of every partition, in the
       coefficient store and in the reorder buffer of lanes 2-3: exactly those
       fail bits, ``bist_done``, and ``bist_discard`` from 120 samples sent
       during the run. A second run without faults clears the result at its
       start and rejects a coefficient write. The filler runs from its middle
       on, and the first block after it gives the cycle of the first sample
       taken. A third run with the faults, after the passing one, starts a
       whole number of common clock periods later, and sample 0 of bist seg1
       comes in that same cycle after it. The sample must be taken and must
       not set ``bist_discard``. Case bist seg1 then goes on after reloading
       the coefficients, bit-exact with its suppressed blocks.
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
       value.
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

The ``bist`` run takes ``+test=bist
+sram_fault=u_coef.u_store.:17,u_reorder.u_buffer1.:30:1:254:255,u_part0.u_history.u_bank0.:15:0,u_part1.u_history.u_bank3.:2:1:254:255,u_part2.u_history.u_bank1.:5,u_part3.u_history.u_bank2.:9:0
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
clock-gate model. The root gate of partition i is the only counting gate whose
instance path holds ``u_part<i>.``, and a run with more than one there, or
with gates in some partitions only, fails.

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
cell. Elsewhere the run prints ``gated clocks: NOT JUDGED`` and goes on.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Simulation
     - Model of the clock-gate cell
     - Gated clocks
   * - ``make test-bench`` (four-state, RTL)
     - the bench's
     - judged
   * - sign-off's bench, mutants and coverage (RTL), and its gate-level runs
     - sign-off's own, unless its configuration names the bench's model
       as a simulation model
     - not judged at commit 3ad7816
   * - the netlist runs of ``make check-idle-power``
     - the kit's
     - not judged; the idle-power figure covers it

With ``tb/models/sg13g2_slgcp_1.v`` named as a simulation model in both
sign-off configurations (tried on a copy of commit 3ad7816), sign-off's bench
and gate-level runs judge the check on the RTL and on the synthesized and
final netlists of both levels, and every run passes. The configurations do not
name it, because sign-off takes its own simulation models only for delay
lines, oscillators and the project's own cells, and the clock gate is a kit
cell. In sign-off's draws the held-open gate therefore still survives, and the
project's own four-state run is where it is caught. CI fails its bench step if
the RTL idle run does not print that it judged the gated clocks.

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
- ``ring_rst_n`` is started 5 ns into each cycle. Other phases within a cycle
  are not tried.
- The scan chains are not exercised here, since they exist only in the layout.
- The third BIST run needs the two clocks to return to the same phase. At
  7.14 ns, 357 ``ring_clk`` cycles are exactly 2500 ``clk`` cycles. A ``clk``
  period with no common period within 5000 ``ring_clk`` cycles fails the run.
- Whether a partition's clock stops at its root is not seen at the ports. The
  idle run sees it through the clock-gate model (see Gated clocks), and only
  the idle-power measurement covers it where that model is not simulated.

Mutants
-------

Sign-off draws mutants over all the RTL at the top level and over the
partition's RTL alone, and runs this bench on each. It must catch 26 of the
30 drawn over all modules and 14 of the 20 drawn in control logic.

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

The root gate held open (the partition's run register stuck at 1, and in the
top's draw the same at the gate pin of ``u_part0``) is caught by the idle run
wherever the clock-gate model counts edges. The other survivors change nothing
that a stated requirement can see:

- The second stage of the partition's core reset synchronizer on
  ``ring_clk`` without its reset. The ring side then sees ``rst_n`` at the
  first ``ring_clk`` edge of the reset instead of at its start. Only an update
  at that edge behaves differently. The node takes it and drops it before its
  request toggles, where the design refuses it. The specification lets an
  update within one ``ring_clk`` cycle of the start of a reset be taken or
  refused, and the core's copies return to their reset values either way.
- The history's ``rd_valid`` pin register without its reset. The partition's
  clock runs during the reset, and the top's ``rd_valid`` register, which
  drives it, is held at 0 by the same reset. The register is therefore cleared
  at the first edge of every reset. Until then it can start one bank read,
  whose data no valid flag carries.
- In the top, ``start`` inverted in the logic of ``sweep_first_output``. The
  register is read only as a sweep's tag is pushed, in the cycle after the
  sweep's start. The design then holds the block count of the start cycle and
  the mutant that of the cycle before. The count changes only at a block end,
  so it is the same in both cycles, and the mutant is equivalent at the ports.
  Sign-off's proof did not finish in its time.
- In the top, ``capture_first`` of the requantizer without its reset. It is
  read only together with ``capture_valid``, which is reset, and from the
  first edge of a reset it copies ``u_part0``'s ``fft_first``, which the
  partition's reset clears at the same time.
