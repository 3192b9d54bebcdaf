Design review
=============

The plan was reviewed before design work in three independent passes against
the requirements alone. One pass worked through ordinary operation, one through
limits, errors and mode changes, and one recomputed the budgets. Each pass
reported only faults that it could show with a failing case. The plan was then
fixed (R1 to R7). A second reading of the fixed plan found three more cases
(S1 to S3), and the plan was fixed again.

The passes also recomputed the bank mapping, the circular shift, the overwrite
distance of a window, the position of a block's last sample, the 50-cycle
reorder start and the SRAM clock-to-DOUT figures, and found them right. The
plan gives those derivations.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 26 20 6

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1. Coefficient path one cycle over its bound
     - With a register on both sides of every boundary, the coefficient needs
       address, SRAM, capture, top port register, partition input register and
       operand register. That is 5 cycles against the bound of 4, and one
       cycle behind the history data.
     - high
     - The rotation sits between the capture register and a top port register
       beside each partition, and the partition's ``coef_data`` input register
       is the multipliers' operand register. The path is 4 cycles, from cycle
       2 to cycle 6.
     - RTL assertions of the 4-cycle depth from the address register to the
       operand register, the bit-exact runs (``+test=workload``,
       ``+test=pattern``), and placed top timing of the
       capture-to-port-register wire at the first top placement.
     - closed
   * - R2. One-sided resets break the ring-to-core handshake
     - ``rst_n`` alone after an odd number of updates replays the last
       command, and after an even number restores nothing. Two updates during
       ``rst_n`` cancel and lose a coefficient write without an error. Ring
       nodes that leave ring reset on different edges shift every field.
     - high
     - The core reset returns both ends of each handshake to idle and the
       core's control copies to their defaults. Updates during the core reset
       are refused and set ``update_refused``. The held data register has no
       reset. All nodes leave ring reset on one edge, and the interface
       specification gives the minimum wait before the first ring access. The
       ring reset's part was changed again by S2.
     - ``+test=reset_core`` (``rst_n`` alone after odd and even update counts,
       updates during ``rst_n`` refused), ``+test=reset_ring`` (``ring_rst_n``
       in each cycle of a handshake), both with a ring access at exactly the
       specified minimum wait.
     - closed
   * - R3. First sample after an idle lost
     - ``ctl_run`` taken from the input register opens the partition's gate one
       cycle after sample 0 reaches the partition input register. Sample 0 is
       lost, its row keeps a sample from 1,024 earlier, and five blocks go out
       with one stale sample. If that sample ends a block, the sweep start is
       lost too.
     - high
     - ``ctl_run`` is raised from the ``in_valid`` pin, the partition's
       ``ctl_run`` register is ungated, and the first gated edge captures
       sample 0. The ``in_valid`` register is never gated.
     - ``+test=idle``, bit-exact, including a resume whose first sample ends a
       block.
     - closed
   * - R4. BIST with stopped partition clocks, and march data in the history
     - BIST is accepted only when idle, when every partition gate is closed,
       so 16 of the 19 SRAMs report good untested. Once BIST reaches the
       banks, the next five blocks go out with march data in their windows.
       Samples during the march collide with BIST accesses, and the gated ring
       core side stops refreshing status.
     - high
     - ``ctl_run`` is high while streaming or while BIST is busy. The core side
       of ``part_ring`` is ungated. BIST start and coefficient writes are
       accepted only with the datapath empty. Samples during BIST are
       discarded with a sticky bit, and output is suppressed after BIST as
       after reset.
     - ``+test=bist`` (faults injected in a partition bank and in a top SRAM,
       BIST after an idle, streaming after BIST with the suppressed blocks,
       ``in_valid`` during BIST).
     - closed
   * - R5. A stall over 19 cycles breaks the latency bound for good
     - The output link is busy in every cycle while streaming. A 20-cycle
       ``out_ready`` low makes every later block leave at cycle 225, and the
       lag never shrinks.
     - medium
     - The reorder read keeps a fixed schedule, 50 cycles after each block's
       first write. A block whose start comes while the previous one is still
       being sent is dropped whole and counted. Delivered blocks are complete
       and keep the fixed latency.
     - ``+test=backpressure`` (short and long stalls, whole-block drops, fixed
       latency of delivered blocks, drop count).
     - closed
   * - R6. Partition outline below 52% utilization
     - (300,000 + 230,082) / (2,290 x 450) = 51.4%, and the cell area was
       undercounted, since about 2,900 scan flops give 330,000 to 340,000 um².
     - medium
     - First cut 2,340 x 460 um. The width is derived again from the first
       synthesis as W = (cell area + 230,082) / (0.52 x height).
     - The project's floorplan check on the placed and routed partition.
     - closed
   * - R7. Output delay against insertion delay
     - Counted from the ``clk`` port, the 3.6 ns output delay leaves at most
       2.7 ns for insertion, against an aim of 3.5 to 4.5 ns. The aim's 1.0 ns
       window was also wider than the 0.7 ns skew limit.
     - none (reported high)
     - No fault under the stated budgets. Port budgets count from the mean
       clock arrival at the registers, as for a neighbour on the same
       balanced chip tree, so insertion cancels. The plan now says so and aims
       the tree at about 3 ns with every sink inside the 0.7 ns window.
     - ``signoff`` timing (sdc, slack, clocks) on both levels, and the
       project's insertion and skew script.
     - closed
   * - S1. A long stall lets a new block overwrite the slot being sent
     - With four slots used in turn, block N is first written at cycle 0 and
       read from 50. ``out_ready`` goes low after about 10 words and stays low
       until 310. Block N+4 starts writing into N's slot at 256 and replaces
       about 54 of its 64 words before ``out_ready`` returns.
     - medium
     - A new block is written into the lowest-numbered free slot, never the one
       being sent. A dropped block frees its slot at its scheduled start, so
       four slots suffice.
     - ``+test=backpressure`` with a stall of more than 300 cycles.
     - closed
   * - S2. A ring reset during an update loses it or loads a mixed value
     - ``requant_shift`` goes from 3 to 4 while the core's load strobe is high
       as ``ring_rst_n`` falls. The update is lost, or 011 to 100 loads as 111
       or 000, and the ring reset leaves the wrong value in place.
     - high
     - The ring reset stays off the control and status handshakes. Their
       pending stage, toggles, held data and core end keep their state, so an
       accepted update completes. Only the core reset clears both ends of
       each handshake. The ring reset is taken on one ``ring_clk`` edge for
       all nodes (D2), so an update within one ``ring_clk`` cycle of its start
       is taken whole or refused whole.
     - ``+test=reset_ring`` (``ring_rst_n`` in each cycle of a handshake).
     - closed
   * - S3. Stale status hides a failed BIST
     - While status came back by the same handshake as the control, the
       snapshot that ``ring_update`` loaded dated from the previous update. A
       BIST run that failed in between read as clean.
     - medium
     - The status handshake runs all the time, and a snapshot is never older
       than 8 ``ring_clk`` cycles at an update's edge. ``bist_done`` and
       ``bist_fail`` are cleared when a BIST start is accepted.
     - ``+test=ring`` (status age), ``+test=bist`` (a second run after a
       passing one, with a fault).
     - closed

A row stays open until the run that covers it has passed on the design. The
closed rows rest on the bench runs at commit c3dcf2b and later, on the
project's floorplan check of the routed partition (55.6% utilization) and on
the flat timing of both routed levels. R7 is closed by sign-off's timing checks
on both levels (both signed off at commit 14788d7) and by the project's
insertion and skew script.

Release 2.0: addressed FFT delay lines
--------------------------------------

Release 2.0 changes only ``pfb_part``. The delay lines of FFT stages 0 to 3
become addressed words behind their own clock gates, to cut the partition's
power at the workload. The change was reviewed in one more pass, given the
requirements, the plan with its release 2.0 changes and the run record Power
by unit and class, release 1.2. The pass read it for ordinary operation, for
limits and mode changes, and for the budgets, and found the two faults below.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 26 20 6

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - Z1. Read tree and select fanout over the line's setup slack
     - Stage 0 at the slow corner with the 5% derate. The 32:1 AND-OR tree
       (``a22oi``, ``nand4``, ``or4`` into the adders) takes about 1.03 ns,
       where about 0.5 ns had been counted. A select bit drives 28 tree inputs,
       its word gate and the input of its group register, so it needs a
       buffer stage of about 0.36 ns, and the write data fanning out to the
       group copies and their words take about 0.48 ns. The line's input had
       1.43 ns of setup slack, so a path from a select flop ends near
       -0.44 ns and one from a word flop near -0.08 ns. Stage 1 ends near
       -0.3 ns.
     - high
     - Stages 0 and 1 read one word ahead into a 28-bit output register. The
       word that the select register moves to at an edge is not written at
       that edge, so the register can load it then, and ``line_out`` is
       unchanged cycle for cycle. The tree and the select fanout end at that
       register, and only the write side stays on the butterfly's path, with
       about 0.95 ns left. Stages 2 and 3 read directly, and read ahead too
       only if placed timing calls for it. The two registers cost 56 flops
       and an estimated 0.5 mW a partition. The group copies and the group
       register are in stages 0 and 1, on the write side, and their AND gate
       adds one cell to the write path.
     - ``make line-paths`` on the routed partition of the release 2.0 build:
       the worst slow-corner setup path into, out of and after each line of
       stages 0 to 3 keeps at least 1.113 ns (release 2.0 record, Line
       paths). The bench on the RTL and sign-off's gate-level runs on both
       levels' netlists passed in the release runs.
     - closed
   * - Z2. After a core reset the line differs from a shift register for up
       to D - 1 edges
     - Stage 3 (D = 4) holds a, b, c, d with its select register at word 2
       when ``rst_n`` falls. The root gate is open during reset, so a shift
       register would fill with the inputs of the reset cycles. The select
       register is held at word 0, and only word 0 is written. For three
       gated edges after the release, ``line_out`` is not what a shift
       register would give. No port shows it, because the stage's control
       starts again on the first group, and every combine reads a word
       written earlier in that group.
     - low
     - The claim is narrowed in the interface specification (FFT delay
       lines). ``line_out`` equals a shift register's for every word that the
       stage's control reads from the first group after the reset on, and in
       every cycle across idles of the root gate. A comparison against a
       shift register, such as a shadow model in the bench or an equivalence
       proof, starts at the first group after the reset.
     - ``+test=reset_core`` and ``+test=reset_both`` (core reset in
       mid-stream, bit-exact after the reset) on the RTL and on the netlists
       in sign-off, and the four-state reset run.
     - closed

Both rows were closed by the release 2.0 build and its sign-off runs
(runs/release_2_0.rst).

Release 2.1: the top built again from one RTL and one set of scripts
--------------------------------------------------------------------

Release 2.1 changes only ``pfb_top``. The saturation status of release 1.2
goes into the top's RTL as ordinary source, the power grid script lays the
straps that the 1.1 ECO drew, and one make run gives the handed-off top with
no ECO stage. The change was reviewed in one more pass, given the
requirements, the whole plan with its release 2.1 changes and read access to
the released project. The pass read it for what breaks between the parts at
limits, at mode changes and against the budgets, and found the four faults
below.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 26 20 6

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - A1. A scan-mode run with ``scan_en`` asserted cannot pass on the
       final netlists
     - With ``scan_en`` high, the mux-D flops of the final netlist load their
       chain predecessors and ``scan_out`` toggles, while the RTL and the
       synthesized netlist load functional data and tie ``scan_out`` low. A
       port check in such a run passes on the RTL and fails on the final
       netlist. The gates are also forced open while ``ctl_run`` is low, so
       each partition's FFT counters and select registers move while the
       top's schedule does not, and ``fft_first`` no longer lines up with the
       top's tags afterwards.
     - high
     - The run asserts ``scan_mode`` alone, with ``scan_en`` low, so every
       netlist still takes functional data. It judges only the gated clocks
       and checks no port while ``scan_mode`` is high, and it ends with a core
       reset of the specified minimum length before checked traffic resumes.
       The interface specification (Scan) states that reset. The ``scan_en``
       leg stays with the scan shift simulation.
     - ``+test=scan_mode`` passing on the RTL and, in sign-off, on both
       netlists of both levels.
     - closed
   * - A2. A check that each gate passed some clock edge misses the 2.0
       survivor
     - The survivor is entry 0 of stage 0 with its test enable held at 0. Its
       gate opens on ``select[0]``, which the reset sets and which returns
       every 32 edges, so the gate passes edges in any run from reset and in
       any run of 32 edges or more. A copy with every gate of stage 0 held at
       0 is caught only by a run shorter than 32 cycles, and the real
       survivor not at all.
     - medium
     - While ``scan_mode`` is asserted, every gate's output must follow its
       clock in every cycle, so that its edge count equals that of the root
       clock. It is judged at the project's gate wrapper, so that the check
       also holds where sign-off supplies the kit cell's model. The faulty
       copies gain one with entry 0 alone held at 0, run from reset.
     - ``make test-bench-faults`` (the new copy must fail
       ``+test=scan_mode``), and sign-off's mutants on both levels at 2.1.
     - partly closed (see below)
   * - A3. The hold target is out of the repair's reach while the SRAM's
       clock lags its address register
     - At 2.0 the routing stage's hold repair stopped at +0.074 ns, short of
       its 0.1 ns margin, and sign-off read the worst path
       (``u_reorder.read_address[5]`` to B_ADDR[5] of
       ``u_reorder.u_buffer0``) lower still, at +0.032 ns. With that gap,
       +0.060 ns in sign-off needs more than +0.10 ns in the flow. The SRAM's
       clock leaf also arrives 73 ps after the launching register, where the
       plan lets SRAM clock pins lead the registers by up to 0.3 ns.
     - high
     - Each reorder and coefficient SRAM clock pin is hung on the latest net
       of its own branch that reaches it 0.10 to 0.25 ns ahead of the mean
       arrival at its unit's registers (slow corner, placed estimate). The
       gap comes from parasitics alone. Sign-off extracts the fast corner at
       minimum RC, where the flow has one nominal extraction, and timing the
       2.0 routed top with sign-off's parasitics per corner gives the same
       +0.0317 ns. The hold margin of the tree and routing stages goes from
       0.1 to 0.15 ns to cover that gap. Detailed routing takes up to
       0.05 ns more from the estimates on the paths into the SRAMs, so the
       flow's constraints ask those paths for 0.05 ns more hold than the
       others.
     - Sign-off's hold on ``pfb_top`` at 2.1 (at least +0.060 ns), the worst
       SRAM input and read paths at both corners in the release record
       (``make sram-paths``), and the project's insertion and skew check.
     - closed
   * - A4. Dropping ``[frozen]`` leaves the ECO goals without figures
     - signoff/pfb_top.toml holds goals on ``cells_added``,
       ``cells_removed``, ``cells_moved`` and ``nets_rerouted``, which only
       the frozen check measures. Once the table is gone these goals have no
       figure, and the goals check fails.
     - low
     - The four ECO goals and their comments leave with ``[frozen]``. The
       rows of ``pfb_top`` in runs/signoff.csv are written again from the 2.1
       build.
     - SIGNOFF PASS on ``pfb_top`` at 2.1, with its goals and record checks.
     - closed

The release 2.1 build (clean checkout of ffa09c0, runs/release_2_1.rst)
closed A1, A3 and A4. The ``scan_mode`` run passes in the four-state
simulator with all 249 gates judged, and in sign-off's bench and netlist runs
of both levels. Sign-off's hold on ``pfb_top`` is +0.094 ns, the SRAM clock
pins lead their units' registers by 0.135 to 0.217 ns (slow) and 0.063 to
0.085 ns (fast), and the clock insertion check passes. ``pfb_top`` gives
SIGNOFF PASS with its goals and record checks.

A2 is closed for the project's own runs and open for sign-off's. The new
faulty copy fails ``make test-bench-faults``, but the gate's output cannot be
judged in sign-off's runs: the bench may not reach inside the design, the
netlist runs flatten the netlist and lose the gates' names, and sign-off
takes simulation models only for delay lines, oscillators and the project's
own cells. The survivor therefore still survives sign-off's mutants on both
levels (doc/verification.rst, Mutants and coverage).

Release 3.0: a 160 MHz grade
----------------------------

Release 3.0 adds a 160 MHz grade to the same design. One layout of each level
is signed off with ``clk`` at 7.14 ns and at 6.25 ns, with the same function,
ports, pins, outlines, memories and cycle latencies, and with scan shift and
``ring_clk`` at 20 MHz in both grades. The change was reviewed in one more
pass, given the requirements, the whole plan with its release 3.0 changes and
the locked limits of both grades. The pass worked the grade through the plan
for ordinary operation, for limits and mode changes, and for the budgets, and
found the three faults below.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 26 20 6

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - B1. One set of port budgets in ns for both grades, where two of them
       follow the period
     - The top's ``rst_n`` input budget is 40% of the period, 2.856 ns at
       7.14 ns and 2.50 ns at 6.25 ns. At 7.14 ns the path from the pin to
       ``u_reset.part_rst_n[0]`` ends at +0.622 ns, so the block takes
       3.66 ns of the period. A chip that keeps its 140 MHz reset timing at
       160 MHz is left with 6.25 - 2.856 - 3.66 = -0.27 ns. The ``func``
       scan ports (``scan_en``, ``scan_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``) lose the same 0.356 ns outside the block. The
       block also draws about 235 mW at the workload at 160 MHz, where the
       chip's grid was planned for 205 mW.
     - medium
     - The interface specification and the integration notes give every port
       budget for each grade, with ``rst_n`` and the ``func`` scan ports at
       2.856 ns and 2.50 ns. The integration notes also give the workload's
       supply power for each grade.
     - The hand-off SDC of each grade read back on the hand-off netlist
       against sign-off's slack, and the budget table of the integration
       notes (Timing at the pins).
     - closed by the release 3.0 build: the hand-off SDC of both grades read
       back on the hand-off netlist (18 runs, against 24 sign-off figures),
       and the budgets of both grades in the integration notes
   * - B2. Placing the reset distribution registers by their loads
       lengthens the pin's +0.09 ns path
     - The ``rst_n`` pin clears ``u_reset.part_rst_n`` directly, and at
       6.25 ns that path keeps +0.088 ns (run record, The 2.1 layouts judged
       at 6.25 ns). The plan places the distribution registers by the logic
       that they serve and gives a gate enable far from ``u_reset`` a local
       reset register. Cleared by the pin, a register at the framer,
       2,635 um east of it, or any register moved further from it makes the
       raw net longer, and the 160 MHz grade fails.
     - medium
     - Only the synchronizers ``u_reset.u_core_sync`` and
       ``u_reset.u_core_ring_sync`` see the pin. Every other reset register
       of the top, the distribution registers and any local copy included,
       is cleared by the synchronized core reset. Assertion stays
       asynchronous, release is a full-period path from the synchronizer,
       and the top and the four partitions still leave reset in the same
       cycle.
     - Sign-off's recovery and removal on ``pfb_top`` in both grades,
       ``+test=reset_core`` and ``+test=reset_both`` on the RTL and the
       netlists, and the four-state reset run.
     - closed by the release 3.0 build: recovery and removal pass on
       ``pfb_top`` and ``pfb_top_160`` (worst recovery +0.567 ns at 6.25 ns,
       removal +0.169 ns), the bench's reset runs pass at both periods, and
       the four-state reset runs pass on the RTL and the netlists
   * - B3. The 160 MHz throughput goal has no margin
     - One word leaves per cycle, so the best figure at 6.25 ns is
       160.000 MS/s, against a goal of at least 160.0 MS/s. One idle cycle
       in the bench's measuring window, or a time precision of 10 ps, would
       put the figure below the goal.
     - low
     - None needed. The 2.1 bench reports 140.056 MS/s at 7.14 ns, which is
       1/7.14 ns exactly, so its window holds no idle cycle, and it measures
       time to 1 ps. The same bench is expected to give 160.000 MS/s at
       6.25 ns.
     - Sign-off's goals check of ``pfb_top_160`` on the bench's workload
       run.
     - closed by the release 3.0 build: sign-off's goals check of
       ``pfb_top_160`` reads 160.000 MS/s

The RTL change of B2 is commit 4d3f2db (``u_reset.core_rst_n`` for the west
units, ``u_reset.output_rst_n`` for the requantizer and the reorder,
``u_reset.framer_rst_n`` for the framer). ``make reset-proof`` proves it
against 2.1 from reset in two steps, and the locked bench cannot see a
partition released one cycle late, which only that proof catches
(runs/reset_release.rst). The release record is runs/release_3_0.rst.

Release 3.1: power in the hand-off views
----------------------------------------

Release 3.1 puts the block's power into the top's hand-off views and closes
the verification items that the 3.0 lock left open. The layouts, netlists,
GDS and SPEF of both levels stay those of 3.0, and so does every limit of both
grades. The change was reviewed in one more pass, given the requirements and
the whole plan with its release 3.1 section. The pass worked the power views
and the open verification items through concrete cases: how a power tool
charges a clock pin, both grades, the three corners, idle and scan shift, and
the reset fault that the 3.0 bench missed. It found the five faults below.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 26 20 6

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - C1. Power in the partition's views would count every copy twice
     - The top's flow and sign-off read the partition's views. Sign-off
       builds the block's power from the top's own report, in which
       ``u_part0`` to ``u_part3`` draw nothing, plus each copy's own run
       (41.62 + 4 x 41.06 = 205.87 mW at 140 MHz). With a ``clk`` energy in
       the partition's view every copy would also draw 41.06 mW in the top's
       own report, so the block would read about 370 mW against its goal of
       210.0 mW (423 mW at 160 MHz), and the combined IR check, which takes
       each instance's power from that report, would double as well.
     - high
     - Only the top's views, which the chip reads for the whole block, carry
       power. The partition's views stay timing only.
     - Sign-off's power on ``pfb_top`` and ``pfb_top_160`` in the 3.1
       release build, and the combined IR check at both grades.
     - closed by the release 3.1 build: 205.87 and 235.17 mW, combined IR
       drop 0.341% and 0.390%, as at 3.0
   * - C2. The slow and fast views have no sign-off figure to be held to
     - Sign-off gives power at the typical corner only. A scan flop's clock
       energy is 0.80 times the typical one at slow (1.08 V) and 1.22 times
       at fast (1.32 V), and its leakage at 125 C is 4.6 times the typical
       one. Views computed per corner would miss sign-off's typical figure by
       about 20%, and the typical energy copied into all three would make the
       fast view understate the block by about a fifth.
     - high
     - The typical view is held to sign-off's figures. The slow and fast views
       come from the project's own power run at each corner, with sign-off's
       activity and that corner's cell and SRAM Liberty and parasitics. The
       integration notes give all three.
     - The hand-off power check at each corner and grade.
     - closed by the release 3.1 build: 6 readbacks within 1%, the slow
       and fast views from the project's corner runs
   * - C3. A 1% check of the total cannot see the ``ring_clk`` table or the
       leakage
     - The ring nodes draw about 0.9 mW of the block's 206 mW and
       the leakage about 0.02 mW, so a missing ``ring_clk`` table, or the
       leakage in the wrong unit, passes a 1% check of the total. A power
       tool charges a clock pin at both transitions of a cycle with their
       mean, so a per-cycle energy written into both transitions doubles the
       power (411.7 mW), which a check of the total does catch.
     - medium
     - The check holds the ``clk`` energy, the ``ring_clk`` energy and the
       leakage each to its own source, and is seen failing on a view without
       the ``ring_clk`` table, on one with the leakage in the wrong unit and
       on one with the energy in both transitions.
     - The hand-off power check and its recorded failing runs.
     - closed by the release 3.1 build: the three faulty views fail
       with their own misses
   * - C4. A port-level bench check cannot see a partition released one
       cycle late
     - With ``in_valid`` high in the first cycle after the distribution
       registers release at edge R, the top's port register sets at R+1, the
       partition's run register at R+2 and its first gated edge comes at R+3.
       Until R+2 the partition's ungated registers load only reset values,
       so a copy released at R+1 holds the same state as the others from R+2
       on. Only its ring-side reset synchronizer differs, by one ``ring_clk``
       cycle in about 14% of clock phases.
     - medium
     - The four-state bench, which already reaches inside for the clock
       gates, asserts that every partition's reset pin and every
       distribution register release on the same ``clk`` edge. A faulty copy
       with one ``part_rst_n`` delayed by one register must fail it. A
       port-level check is added only if it is seen failing on that copy.
     - ``make test-bench-faults`` in CI, with the new copy failing.
     - closed: ``part_reset_late`` fails the reset release check, and no
       port check fails on it, so none was added
   * - C5. In scan shift the view's energy is not an upper bound
     - In shift every word gate is open, so the 1,568 line flops of a
       partition that the workload clocks once in D edges are clocked in
       every cycle. That is about 68.5 pJ a cycle more, against the 53.5 pJ
       of all bank accesses, so at least 308 pJ a cycle against the view's
       293 pJ for a partition.
     - low
     - The integration notes say that the views give the functional
       workload, and give the shift energy per cycle from the scan shift
       simulation's activity as a figure, with the idle figure beside it.
     - The integration notes' power table, from the project's power runs on
       the idle and scan shift activity.
     - closed by the release 3.1 build: a partition takes 467 to 480 pJ
       per shift cycle at typical, against 293 pJ at the workload

The release 3.1 build (clean checkout of 5a9da8a, runs/release_3_1.rst)
closed C1 to C5. The views are written and checked by ``make handoff``
(runs/power_views.rst), the idle and shift figures come from ``make
block-energy`` (runs/block_energy.rst), and the reset release check from the
bench (runs/reset_release_c4.rst).

Release 3.2: commands beside a lone sample, and the ring reset
--------------------------------------------------------------

Two faults of the 3.1 RTL were found after its release, by working single
samples and a ring reset near an update's edges through the RTL. Both are
mended in the RTL, and both levels were laid out again in both grades.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 26 20 6

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - D1. A command is rejected because one sample sits in the input
       register
     - With no block in flight and the framer idle, a coefficient write or a
       BIST start reaches ``clk`` in the cycle in which a single sample, not
       the last of its block, enters the input register (8 ``clk`` cycles
       after the update's edge at 140 MHz, 9 at 160 MHz). The schedule counted
       that register's valid as a busy datapath, so ``cmd_rejected`` was set
       and the command had no effect.
     - medium
     - Only a block end starts a sweep, so the schedule's busy term is the
       block end or a running sweep. A BIST start accepted in that cycle
       leaves the sample to the history, which the march overwrites, and the
       sample index restarts after the run.
     - The ``ring`` and ``bist`` bench runs, with a lone sample swept over
       the cycles around each command's arrival, and the faulty copy
       ``busy_lone_sample`` in ``make test-bench-faults``.
     - closed by the release 3.2 build
   * - D2. A ring reset at the request edge splits one update between the
       nodes
     - All five nodes accept an update at one edge, and ``ring_rst_n`` falls
       near the next edge, at which each node toggles its request from its
       pending stage. Each node's pending stage was cleared by its own copy of
       the ring reset, cleared straight from the pin and placed beside its
       node, so some nodes dropped the update while others took it. A
       zero-delay simulation clears all five at once and shows one outcome.
     - high
     - The pending stage is cleared by the core reset alone. The ring reset
       pin reaches only the first stage of a synchronizer whose second stage
       has no reset. The top's ring input registers and the five node reset
       registers sample that stage on the same edge, over timed paths, so
       every node accepts an update with its segment whole or none does.
     - The ``reset_ring`` bench run in the four-state simulator, with one
       node's reset copy skewed past the request edge and the ring reset
       swept around an update, and the faulty copy ``ring_pending_reset`` in
       ``make test-bench-faults``.
     - closed by the release 3.2 build
