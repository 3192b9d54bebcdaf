Interface specification
=======================

Ladispolite-PFB takes four complex inputs of 8-bit I/Q, each at 27 samples in
every 32 cycles of ``clk``, and splits each input into 64 channels with a
polyphase filter bank of 4 taps per branch, advanced by 54 samples per block
(oversampled by 32/27). One 64-bit word leaves per cycle, carrying one channel
of all four inputs. This page gives everything that is seen at the ports and in
the register ring, fully enough to verify from. The numbers here are the ones
that the reference model (``model/pfb_model.py``) and the testbench use.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 7.14 ns (140 MHz grade) or 6.25 ns (160 MHz grade) in ``func``, 50 ns
       in ``shift``
     - datapath, BIST, core side of every ring node
   * - ``ring_clk``
     - 50 ns (20 MHz)
     - register ring

The two clocks are asynchronous in both modes. Mode ``shift`` is scan shift
(``scan_en`` = 1, ``scan_mode`` = 1). In ``func`` both scan inputs are 0.

The block has two grades, which differ only in the period of ``clk`` in
``func``. Everything on this page that is counted in cycles holds in both,
and ``ring_clk`` and scan shift run at 20 MHz in both.

Top ports (``pfb_top``)
-----------------------

Every synchronous input is sampled on the rising edge of its clock, and every
output changes only after a rising edge of its clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_data``
     - in
     - 64
     - clk
     - lane i in bits 16i+15..16i, I in the upper byte, Q in the lower, two's complement
   * - ``in_valid``
     - in
     - 1
     - clk
     - one sample of every lane is on ``in_data``
   * - ``out_data``
     - out
     - 64
     - clk
     - one channel of all four lanes, same layout as ``in_data``
   * - ``out_channel``
     - out
     - 6
     - clk
     - channel number m of ``out_data``, natural order
   * - ``out_first``
     - out
     - 1
     - clk
     - ``out_data`` holds channel 0 of a block
   * - ``out_valid``
     - out
     - 1
     - clk
     - a word is offered
   * - ``out_ready``
     - in
     - 1
     - clk
     - the correlator takes the word; a transfer is a cycle with ``out_valid`` and ``out_ready`` both high
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_si``
     - in
     - 1
     - ring_clk
     - ring serial input
   * - ``ring_shift``
     - in
     - 1
     - ring_clk
     - shift the ring by one place
   * - ``ring_update``
     - in
     - 1
     - ring_clk
     - load control from the ring and status into it
   * - ``ring_so``
     - out
     - 1
     - ring_clk
     - ring serial output
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, opens every clock gate
   * - ``scan_in``
     - in
     - 9
     - clk (8 bits), ring_clk (bit 8)
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - clk (8 bits), ring_clk (bit 8)
     - scan chain outputs

Port timing
-----------

Every budget counts from the mean clock arrival at the block's registers, as
for a neighbour on the same balanced chip clock tree. The table gives the
time outside the block in ns: for an input, its latest arrival after the
clock edge (input delay), and for an output, the time that the logic outside
takes before the next clock edge (output delay). Every input may arrive as early as the clock edge, and
every output needs no hold time outside. Each port is timed with a
``sg13g2_buf_4`` driver and a 20 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay
     - 140 MHz grade
     - 160 MHz grade
     - ``shift``
   * - ``in_data``, ``in_valid``
     - ``clk``
     - input
     - 3.2
     - 3.2
     - 20
   * - ``out_data``, ``out_channel``, ``out_first``, ``out_valid``
     - ``clk``
     - output
     - 3.6
     - 3.6
     - 20
   * - ``out_ready``
     - ``clk``
     - input
     - 3.6
     - 3.6
     - 20
   * - ``rst_n``
     - ``clk``
     - input
     - 2.856
     - 2.50
     - 20
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``
     - ``clk``
     - input
     - 2.856
     - 2.50
     - 20
   * - ``scan_out[7:0]``
     - ``clk``
     - output
     - 2.856
     - 2.50
     - 20
   * - ``ring_rst_n``, ``ring_si``, ``ring_shift``, ``ring_update``,
       ``scan_in[8]``
     - ``ring_clk``
     - input
     - 20
     - 20
     - 20
   * - ``ring_so``, ``scan_out[8]``
     - ``ring_clk``
     - output
     - 20
     - 20
     - 20

- The sample input and the correlator side are fixed in ns and are the same
  in both grades.
- ``rst_n`` and the ``clk`` scan ports have 40% of the ``clk`` period, and
  the ring ports and ``scan_in[8]``, ``scan_out[8]`` 40% of the ``ring_clk``
  period. In ``shift`` both clocks run at 50 ns, and every port has 40% of it.
- ``rst_n`` and ``ring_rst_n`` are asserted asynchronously. Their budget
  applies to the release, and each is also bound to one period of its own
  clock from its budget to the reset synchronizers: 7.14 ns or 6.25 ns for
  ``rst_n`` in ``func``, and 50 ns for ``ring_rst_n``.

Partition ports (``pfb_part``)
------------------------------

Every partition port except clocks, resets, scan and the ring wires is
registered next to its pin on both sides of the boundary. ``FFT_WIDTH`` is
written W below. It is 14, chosen from the first synthesis (see the plan,
Fixed-point formats).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``ring_clk``
     - in
     - 1
     - clocks, ungated
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1
     - resets, already synchronized by the top (asserted asynchronously, released on the clock's rising edge)
   * - ``smp_data``
     - in
     - 16
     - one sample of this lane, I in bits 15..8
   * - ``smp_valid``
     - in
     - 1
     - write ``smp_data`` as sample ``smp_index``
   * - ``smp_index``
     - in
     - 10
     - sample index s modulo 1024
   * - ``rd_valid``
     - in
     - 1
     - read one FFT input position
   * - ``rd_first``
     - in
     - 1
     - the read is position 0 of a sweep
   * - ``rd_base``
     - in
     - 10
     - sample index of tap 0 of the read
   * - ``coef_data``
     - in
     - 48
     - coefficient for bank b in bits 12b+11..12b, two's complement
   * - ``fft_data``
     - out
     - 2W
     - FFT output, I in the upper W bits
   * - ``fft_valid``
     - out
     - 1
     - ``fft_data`` holds an FFT output
   * - ``fft_first``
     - out
     - 1
     - the output is the first of a block (output position 0, channel 0)
   * - ``ctl_run``
     - in
     - 1
     - run the partition clock
   * - ``bist_en``
     - in
     - 1
     - BIST owns the banks; its rising edge clears ``bist_fail``
   * - ``bist_write``
     - in
     - 1
     - write ``bist_invert`` into all 16 bits of every bank at ``bist_addr``
   * - ``bist_read``
     - in
     - 1
     - read every bank at ``bist_addr`` and compare all 16 bits with ``bist_invert``
   * - ``bist_addr``
     - in
     - 8
     - bank row
   * - ``bist_invert``
     - in
     - 1
     - data background of the access
   * - ``bist_fail``
     - out
     - 4
     - sticky, one bit per bank
   * - ``ring_si``, ``ring_so``
     - in, out
     - 1
     - ring segment input and output (``ring_so`` is the last segment flop)
   * - ``ring_shift``, ``ring_update``
     - in
     - 1
     - ring commands, already registered by the top
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - chains 0 and 1 on ``clk``, chain 2 on ``ring_clk``

The ring wires between the top and the partitions and between partitions are
not registered in the top, because the ring runs at 20 MHz and an extra
register would add a place to the ring.

Data path
---------

Sample numbering and blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample index s counts valid input samples from the end of the core reset
(or of a BIST run), starting at 0, modulo 1024. A cycle with ``in_valid`` high
carries sample s of all four lanes. Block n (n = 1, 2, ...) ends with sample
e = 54n - 1. Its window is the 256 samples e - 255 to e. A block whose window
reaches before sample 0 (n = 1 to 4) is computed but not output. Blocks
n >= 5 are output, one after another, unless dropped (see Overrun and Back-pressure).

The input is expected to carry exactly 27 valid samples in every 32 cycles,
so blocks end every 64 cycles. Any other pattern is accepted, with the
outcomes given under Overrun.

Filter and circular shift
~~~~~~~~~~~~~~~~~~~~~~~~~

The prototype filter has 256 coefficients h[k], 12-bit two's complement. Word q
(q = 0 to 63) of the coefficient store holds h[q] in bits 11..0, h[q+64] in
bits 23..12, h[q+128] in bits 35..24 and h[q+192] in bits 47..36.

For FFT input position p (p = 0 to 63) of block n, let r = 54n mod 64 and
q = (p - r) mod 64. The four samples of the position are
s_t = e - 255 + q + 64t (t = 0 to 3), and the filter output is

   acc = sum over t of h[q + 64t] * x(s_t)

computed exactly, separately for I and for Q, where x is the 8-bit input
sample. The FFT input is

   v[p] = sat_W((acc + 2^(S-1)) >> S),  S = 19 - W

where >> is an arithmetic shift and sat_W clamps to -2^(W-1) .. 2^(W-1)-1. In
other words the fold u[q] = sum h[q+64t] x(e-255+q+64t) enters the FFT rotated
right by r places: v[p] = u[(p - r) mod 64]. With ``lane_mute`` set in a
partition's ring segment, that partition's v[p] is 0. The filter still runs,
and a clamp in it still sets ``filter_sat``.

FFT
~~~

The FFT is a 64-point radix-2^2 decimation-in-frequency transform of v, with
every value held as W-bit I and Q. It runs three stage pairs k = 0, 1, 2, each on
blocks of length L = 64 / 4^k of the working array a (initially a = v):

1. First butterfly, for each block start b and i = 0 to L/2 - 1:
   a[b+i], a[b+i+L/2] become R(a[b+i] + a[b+i+L/2]) and R(a[b+i] - a[b+i+L/2]).
2. Second butterfly, for each half h = 0, 1 and i = 0 to L/4 - 1, with
   c = b + hL/2 + i and d = c + L/4: when h = 1, a[d] is first multiplied by -j
   (I, Q become Q, -I, exactly, at W+1 bits). Then a[c], a[d] become
   R(a[c] + a[d]) and R(a[c] - a[d]).
3. Twiddle, for k = 0 and 1 only: a[b + g L/4 + m] (g = 0 to 3, m = 0 to L/4 - 1)
   is multiplied by the twiddle of exponent m * rev2(g) in W_L, where rev2
   swaps the two bits of g (0, 2, 1, 3).

R(z) is the rounded half, applied to I and Q alike: sat_W((z + 1) >> 1), from
an exact sum of W+1 bits. Only z = 2^W - 1 clamps (to 2^(W-1) - 1), and that
clamp sets ``fft_sat`` like a twiddle clamp.

The twiddle of exponent x in W_L is cr + j ci with cr = round(1024 cos(2 pi x / L))
and ci = round(-1024 sin(2 pi x / L)), rounded half away from zero (12-bit
two's complement, 1.0 = 1024). The product of a = ar + j ai is

   I = sat_W((ar cr - ai ci + 512) >> 10),  Q = sat_W((ar ci + ai cr + 512) >> 10)

computed exactly. A saturation in any twiddle product sets ``fft_sat``.

After the last stage pair, a[j] is channel m = rev6(j), where rev6 reverses the
six bits of j. The partition puts a[0] to a[63] out in that order, one per
cycle, so channels leave in bit-reversed order with ``fft_first`` on a[0]. The
transform is scaled by 1/64 in all.

FFT delay lines
~~~~~~~~~~~~~~~

The partition computes the transform in six butterfly stages (s = 0 to 5) of a
single-path delay feedback pipeline. Each stage holds a delay line of D words
of 2W bits (table below), whose output ``line_out`` is the word that entered D
edges of the partition's gated clock earlier. From release 2.0 on, the lines of stages 0
to 3 are addressed words, and those of stages 4 and 5 stay shift registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - D
     - Line
     - ``line_out`` from
   * - 0
     - 32
     - addressed
     - 2W-bit output register, loaded one word ahead
   * - 1
     - 16
     - addressed
     - 2W-bit output register, loaded one word ahead
   * - 2
     - 8
     - addressed
     - read tree
   * - 3
     - 4
     - addressed
     - read tree
   * - 4
     - 2
     - shift register
     - last word
   * - 5
     - 1
     - shift register
     - its one word

In an addressed line a one-hot select register of D flops is reset to word 0
and moves on by one word at every edge of the partition's gated clock. Each
word has its own clock gate, a ``cell_clock_gate`` whose enable is the word's
select bit and whose test enable is ``scan_en | scan_mode``, so in shift every
word gate is open. The same select bit picks the word for ``line_out``
through an AND-OR read tree. The word read is the one written D edges earlier,
and it is written again at that edge. In stages 0 and 1 each edge loads the
output register with the word that the select register moves to at that edge.
That edge does not write the word, so the register gives ``line_out`` as a direct read would, cycle for
cycle. The words have no reset and no enable multiplexer.

In stages 0 and 1 each write group of eight words takes ``line_in`` through
its own copy, gated by one bit of a one-hot group register that moves with the
select register and held low while another group is written, whereas stages 2
and 3 feed their words directly. The write groups change nothing at the ports
or at ``line_out``.

A partition has 60 word gates. They sit below its root gate and stop with it.

Because the select register stops with the words, ``line_out`` equals that of
a D-word shift register in every cycle across idles of the root gate. After a
core reset it equals the shift register's for every word that the stage's
control reads, from the first group after the reset on (a group is 2D
positions, and the first starts at a block's position 0). In the first D - 1
edges after a reset the words not yet read may differ, which no port shows. A
comparison against a shift register (a shadow model in the testbench, an
equivalence proof) must therefore start at the first group after the reset.

Requantization
~~~~~~~~~~~~~~

Each I and Q value y of channel m is requantized to 8 bits with the shift
``requant_shift`` (sh, 0 to 7) from the ring:

   out = sat_8(y) when sh = 0, else sat_8((y + 2^(sh-1)) >> sh)

A clamp in a block that is not suppressed sets ``saturation``, and from release
1.2 on the ``input_saturation`` bit of its input (see the status layout). The reset value of
``requant_shift`` is W - 8 (6 at the chosen W of 14).

Output
~~~~~~

Each output block is 64 transfers in natural channel order 0 to 63, with
``out_first`` on channel 0 and ``out_channel`` = m. Lane i of ``out_data``
holds channel m of partition i as {I[7:0], Q[7:0]}. ``out_valid`` stays high,
and ``out_data``, ``out_channel`` and ``out_first`` stay unchanged, while a
word is offered and ``out_ready`` is low. ``out_valid`` is low in every other
cycle.

Fixed latency
~~~~~~~~~~~~~

Without back-pressure, the last channel (m = 63) of block n is on ``out_data``
with ``out_valid`` high exactly 205 cycles after the cycle in which sample
e = 54n - 1 is on ``in_data`` with ``in_valid`` high. This holds for every
output block, so the latency spread is 0. The requirement is at most 224.
The steps are:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle after the last sample
   * - input register, block end seen
     - 1
   * - first sweep position: coefficient address and ``rd_base`` registers
     - 2
   * - coefficient: SRAM address latched 3, DOUT captured 4, top port register 5, partition operand register 6
     - 6
   * - history: top port register 3, partition input register 4, SRAM address latched 5, DOUT captured into the operand register 6
     - 6
   * - multiply (two stages), sum and round: first FFT input
     - 10
   * - last FFT input
     - 73
   * - first FFT output at the top's capture register, requantized: first reorder write
     - 89
   * - last channel read address (first write + 50 + 63)
     - 202
   * - SRAM, capture, output register
     - 205

A coefficient word therefore reaches the multipliers' operand register exactly
4 cycles after the top's address register issues its address (cycles 2 to 6).
RTL assertions check this depth.

At the partition's pins, ``fft_first`` is high exactly 83 cycles after the
cycle in which ``rd_first`` is high (cycle 3 to cycle 86 above). The top
captures the FFT output in cycle 87, requantizes it in cycle 88 and writes the
reorder buffer in cycle 89. Channel m of a block is read 50 + m cycles after
the block's first write.

``ctl_run`` follows ``in_valid`` at the pin: the top's ``ctl_run`` port
register is set in cycle 1 of a sample, the partition's ungated ``ctl_run``
register in cycle 2, and the partition's first gated edge (the end of cycle 2)
captures the sample into the partition's input register in cycle 3.

Reorder and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~

Two reorder buffers (lanes 0-1 and 2-3) hold four slots of 64 words. A new
block is written into the lowest-numbered free slot, never into the slot that
is being sent. Its read, in natural order, starts exactly 50 cycles after its
first write. When the previous block's last word has not been transferred
before the cycle in which the new block's channel 0 is due on ``out_data``
(``out_ready`` was low), the new block is dropped whole: its slot is freed,
``overflow`` is set and ``drop_count`` is incremented (saturating at 255), and
the block after it starts on its own schedule. Every delivered block is
therefore complete, in order, and has the fixed latency unless an ``out_ready``
low delayed its own words. With ``out_ready`` high, no block is dropped.

Overrun
~~~~~~~

A sweep takes 64 cycles. If a block ends while the previous block's sweep is
still running, the new block is not computed (its sweep is skipped) and
``overrun`` is set. Exactly, block n is skipped when its last sample comes
fewer than 64 cycles after the last sample of the previous block that was not
skipped (a suppressed block counts as not skipped). Nothing else changes: the sample index and later blocks
keep their places. At 27 samples in every 32 cycles this never happens.

Idle
~~~~

``in_valid`` may stay low for any time. The sample index does not move, the
history keeps its contents, and output resumes with the next block, bit-exact,
as if the idle had not been there. The partitions' clocks stop at their root
once the datapath has drained, at most 256 cycles after the last valid sample
or sweep, and restart in time to capture the first sample after the idle.
These rules are judged on the root gate in each partition's clock unit
(``part_clock``) alone.

Register ring
-------------

The ring is 92 bits R[91:0] = {top[59:0], part0[7:0], part1[7:0], part2[7:0],
part3[7:0]}. ``ring_shift``, ``ring_update`` and ``ring_si`` are sampled into
input registers, and act at the following ``ring_clk`` edge. A shift makes
R[91:0] = {si, R[91:1]}, where si is the ``ring_si`` value sampled with the
``ring_shift``. ``ring_so`` is R[0]. In a run of shifts starting in cycle c,
``ring_so`` carries the old R[j] in cycle c + 1 + j. ``ring_shift`` and
``ring_update`` must not be high in the same cycle. If they are, the update
is taken and the shift is ignored.

An update (``ring_update`` high for one cycle, acting at the next edge)
makes every node copy its segment into its held control register and start a
transfer to ``clk``. The node then loads its status snapshot into the segment.
Control fields not shown in the status layout read 0. A refused update loads
the status like any other, with ``update_refused`` as it was before that
update. During a core reset every core status field loads as 0.

Top segment, control (written by an update)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Function
   * - 59:54
     - ``coef_addr``
     - -
     - coefficient word address q
   * - 53:6
     - ``coef_word``
     - -
     - coefficient word (h[q] in bits 17..6 of the segment)
   * - 5
     - ``coef_write``
     - 0
     - command: write ``coef_word`` at ``coef_addr``
   * - 4:2
     - ``requant_shift``
     - W - 8
     - level: requantization shift
   * - 1
     - ``bist_start``
     - 0
     - command: start BIST
   * - 0
     - ``clear_status``
     - 0
     - command: clear the top's sticky status bits

Top segment, status (loaded by an update)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 59:39
     - unused
     - 0
   * - 38:35
     - ``input_saturation``
     - sticky, one bit an input: bit 35 + i is set when requantization clamps a
       value of input i (below); release 1.2 on, 0 before
   * - 34:16
     - ``bist_fail``
     - sticky fail bit of each SRAM (below), cleared when a BIST start is accepted
   * - 15
     - ``bist_done``
     - the last accepted BIST run has ended; cleared when a BIST start is accepted
   * - 14
     - ``bist_busy``
     - BIST is running
   * - 13
     - ``update_refused``
     - ring-side sticky: an update came during a core reset or a handshake in flight
   * - 12
     - ``cmd_rejected``
     - sticky: a coefficient write or BIST start came while the datapath was busy
   * - 11
     - ``bist_discard``
     - sticky: samples arrived during BIST and were discarded
   * - 10
     - ``saturation``
     - sticky: requantization clamped
   * - 9
     - ``overrun``
     - sticky: a sweep was skipped
   * - 8
     - ``overflow``
     - sticky: a block was dropped for back-pressure
   * - 7:0
     - ``drop_count``
     - blocks dropped for back-pressure, saturating at 255

``bist_fail`` bit 0 is the coefficient store, bit 1 the reorder buffer of lanes
0-1, bit 2 that of lanes 2-3, and bit 3 + 4i + b is bank b of partition i.
``clear_status`` clears bits 12 to 0 of the core's status (``drop_count``
included) and ``input_saturation``. It does not touch ``bist_fail``,
``bist_done`` or ``update_refused``. The ring reset clears ``update_refused``.

``saturation`` (bit 10) and ``input_saturation`` (bits 38:35) are set by the
same events. A word of the reorder buffer is written with the requantized
values of one channel of all four inputs: lane i, from partition i, holds
input i's I and Q. When that word is written and the requantization clamped
input i's I value, its Q value or both, bit 35 + i is set, and bit 10 is set
whenever any of the four is. Every block that is not suppressed is written,
one dropped later for back-pressure included, so its clamps count; a clamp
in a suppressed block sets neither. The words written in the cycle in which
an update's commands act and in the next cycle are requantized with the
previous ``requant_shift``, and a clamp in either is kept: the bit reads 1
after that update's ``clear_status``, and only a later one clears it. The core reset clears
all five bits and the ring reset keeps them. The status that an update loads
carries these bits with the same age as the rest (never older than 8
``ring_clk`` cycles at the update's edge). Releases 1.0 and 1.1 have no
``input_saturation`` and read bits 38:35 as 0, like the other unused bits.

Partition segment (8 bits)

.. list-table::
   :header-rows: 1

   * - Bits
     - Control field (update writes)
     - Status field (update loads)
   * - 7:3
     - unused
     - 0
   * - 2
     - unused
     - ``update_refused`` (ring-side sticky, as in the top)
   * - 1
     - ``lane_mute`` (level, reset 0): FFT input of this partition is 0
     - ``fft_sat`` (sticky): a twiddle product clamped
   * - 0
     - ``clear_status`` (command): clears ``filter_sat`` and ``fft_sat``
     - ``filter_sat`` (sticky): a filter output clamped

The partition's sticky bits are set by every computed block, suppressed ones
included, so the host clears them once output has started.

Commands and levels
~~~~~~~~~~~~~~~~~~~

Each update transfers the whole control register of every node. A level field
(``requant_shift``, ``lane_mute``) takes the new value. A command bit that is 1
acts once, when the update reaches ``clk``. A coefficient write and a BIST
start are accepted only while the datapath is empty: no sweep running, FFTs
drained, no reorder slot in use and the framer idle. Otherwise the command is
dropped and ``cmd_rejected`` is set. A coefficient write or a BIST start during
a BIST run is rejected too. A sample that does not end a block keeps no command
out. Coefficient writes take effect for sweeps that start after them. A level
may change inside a block: ``requant_shift`` from one channel on, in FFT output
order, and ``lane_mute`` from one FFT input position on.

Transfer to and from ``clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Control goes to ``clk`` by a toggle handshake: the node holds the segment in a
register without reset, toggles a request, and the core loads the held value
once the toggle has passed a two-stage synchronizer, then returns an
acknowledge toggle. An update's commands act and its levels take effect in one
``clk`` cycle, between one and two ``ring_clk`` cycles after the edge at which
the update acts. An update that comes while the previous handshake of the node
is still in flight is refused and sets ``update_refused``. After ``ring_update``
is high in cycle c, it may be high again from cycle c + 8 on.

Status comes back by a second handshake that runs all the time: the core
captures a snapshot, the ring side loads it once the request has passed its
synchronizer, and the core captures the next snapshot when the acknowledge
returns. The status that an update loads is never older than 8 ``ring_clk``
cycles at the update's edge. An event that happened at least 8 ``ring_clk``
cycles before the update's edge is therefore seen. An update's
``clear_status`` also clears every event that happened after the snapshot that
it loads, so such events are never read. A host that reads and clears
``drop_count`` in one update counts too few by those events.

Resets
------

Both resets are active low, may be asserted asynchronously and are released
through a two-stage synchronizer on their own clock. ``rst_n`` is also synchronized into
the ``ring_clk`` domain, where it holds the ring side of both handshakes idle.
``ring_rst_n`` is taken on one ``ring_clk`` edge for all five ring nodes. The
ring ignores ``ring_shift`` and ``ring_update`` from the second ``ring_clk``
edge after ``ring_rst_n`` falls (the third, where the fall meets the first
edge), and at that edge every node's segment and ``update_refused`` are
cleared, so ``ring_clk`` must run while ``ring_rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - 
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - minimum low time
     - 3 ``ring_clk`` periods (150 ns)
     - 3 ``ring_clk`` periods
   * - first ``in_valid`` taken
     - sampled at the fifth ``clk`` rising edge after the release, and at every
       later one; at earlier edges it may be ignored
     - not affected
   * - first ring access
     - ``ring_update`` sampled at the fifth ``ring_clk`` rising edge after the
       release, and at every later one; at earlier edges the update may be
       refused
     - ``ring_shift`` or ``ring_update`` sampled at the fifth ``ring_clk``
       rising edge after the release, and at every later one; at earlier edges
       it may be ignored
   * - datapath
     - emptied; sample index, block count and start-up suppression restart
     - not affected
   * - control copies in the core
     - return to their reset values
     - keep their values
   * - core sticky status, ``bist_fail``, ``bist_done``
     - cleared
     - kept
   * - ring segments and ``update_refused``
     - kept (the ring is on its own reset)
     - cleared
   * - both handshakes
     - both ends return to idle; an update in flight is lost
     - not affected: an update in flight completes
   * - coefficient store, history
     - kept (SRAM contents)
     - kept

No port accepts a transfer while the logic behind it is in reset: ``in_valid``
is ignored and ``out_valid`` is low while the core is in reset, ``ring_shift``
and ``ring_update`` are ignored from the edge given above, and an update
during the core reset is refused and sets ``update_refused``. An update within one
``ring_clk`` cycle of the start of either reset is taken whole or refused
whole; which one is free. The coefficient store is not cleared by any reset,
so the host loads it after power-up and after every BIST run.

BIST
----

A BIST start runs a March C- test on all 19 SRAMs at once, through their
functional ports, with solid backgrounds (all bits 0 or all bits 1):
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0), over
addresses 0 to 255 (0 to 63 for the coefficient store). During the run,
``bist_busy`` is 1 and every partition clock runs. Samples that arrive are
discarded, do not advance the sample index, and set ``bist_discard``. At the end,
``bist_done`` is set and ``bist_fail`` shows each SRAM that read a wrong bit.
The march makes no access but those listed, so the result of a fault-free
SRAM does not depend on what it held at the start. The run takes fewer than
2,700 cycles.

After BIST the coefficient store and history hold march data. The sample index
and block count restart from 0 as after a core reset, so blocks 1 to 4 after
BIST are again computed and not output. The host reloads the coefficients
before streaming.

Scan
----

Full mux-D scan, stitched in the layout. In ``pfb_part``, chains 0 and 1 are
on ``clk`` and chain 2 on ``ring_clk``. In ``pfb_top``, chain c (0 to 7) is a
top segment followed by chain c mod 2 of partition c / 2, and chain 8 is the
top's ``ring_clk`` segment followed by chain 2 of partitions 0 to 3 in order.
In the RTL the scan outputs are tied low, and the chains appear only in the
layout.

Every clock gate of both levels is a ``cell_clock_gate`` whose test enable is
``scan_en | scan_mode``. The top has five (input, reorder and BIST groups,
framer skid and framer output), and each partition has its root gate and the
60 word gates of its delay lines. While ``scan_mode`` is asserted every gate
passes its clock whatever its enable, so the gate's output (``gclk`` of the
wrapper) has exactly one rising edge in every ``clk`` cycle. ``scan_en``
opens the gates as well and, in the layout's netlist, switches every scan
flop to its chain input. In ``shift`` both are asserted.

With ``scan_mode`` high and ``scan_en`` low the flops still take functional
data, but the levels do not stay in step. In an idle, with the root gates
otherwise closed, the partitions' FFT counters and select registers move at
every edge while the top's schedule waits for samples, so the FFT output no
longer lines up with the top's block tags. Nothing at the ports is specified
while ``scan_mode`` is asserted. After ``scan_mode`` returns low, from
``shift`` or not, ``rst_n`` must be held low for at least its minimum low time
(Resets) before functional traffic resumes, and the first ``in_valid`` and
ring access then follow the waits of that table.
