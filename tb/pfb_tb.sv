`timescale 1ns/1ps

module pfb_tb;

    // TIMING
    localparam real RING_PERIOD = 50.0;
    localparam real RING_PHASE = 17.3;          // keeps ring_clk edges off the clk grid
    localparam real RING_DRIVE = 10.0;
    localparam real RESET_NS = 150.0;           // minimum low time of either reset
    localparam real WATCHDOG_NS = 4.0e6;
    localparam int START_WAIT = 4;              // cycles from a reset release to the first access
    localparam int LATENCY = 205;
    localparam int FIRST_OFFER = LATENCY - 63;
    localparam int FIRST_WRITE = 89;        // reorder write of a block's first FFT output
    localparam int MAX_ERRORS = 30;

    // CASE LIMITS
    localparam int MAX_LINES = 16384;
    localparam int MAX_BLOCKS = 128;

    real clk_period;
    real drive_ns;
    string test_name;

    // PORTS
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n;
    logic ring_rst_n;
    logic [63:0] in_data = '0;
    logic in_valid = 1'b0;
    logic out_ready = 1'b1;
    logic ring_si = 1'b0;
    logic ring_shift = 1'b0;
    logic ring_update = 1'b0;
    logic scan_mode = 1'b0;
    wire [63:0] out_data;
    wire [5:0] out_channel;
    wire out_first;
    wire out_valid;
    wire ring_so;
    wire [8:0] scan_out;

    pfb_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_data     (in_data),
        .in_valid    (in_valid),
        .out_data    (out_data),
        .out_channel (out_channel),
        .out_first   (out_first),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .ring_si     (ring_si),
        .ring_shift  (ring_shift),
        .ring_update (ring_update),
        .ring_so     (ring_so),
        .scan_en     (1'b0),
        .scan_mode   (scan_mode),
        .scan_in     (9'd0),
        .scan_out    (scan_out)
    );

    // CLOCKS
    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 7.14;
        drive_ns = 0.15 * clk_period;
        forever #(clk_period / 2.0) clk = ~clk;
    end

    initial begin
        #(RING_PHASE);
        forever begin
            ring_clk = 1'b1;
            #(RING_PERIOD / 2.0);
            ring_clk = 1'b0;
            #(RING_PERIOD / 2.0);
        end
    end

    int cycle = 0;
    int ring_cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge ring_clk)
        ring_cycle <= ring_cycle + 1;

    // ERRORS
    int errors = 0;

    task automatic finish_fail(input string reason);
        $display("BENCH FAIL: %s", reason);
        $error("pfb_tb %s: %s", test_name, reason);
        $finish;
    endtask

    int max_errors = MAX_ERRORS;

    task automatic fail(input string message);
        errors++;
        if (errors <= max_errors)
            $display("ERROR cycle %0d (%0t ps): %s", cycle, $time, message);
        if (errors == max_errors)
            finish_fail($sformatf("%0d errors, stopped", errors));
    endtask

    initial begin
        #(WATCHDOG_NS);
        finish_fail($sformatf("watchdog at %0.0f ns", WATCHDOG_NS));
    end

    // CASE DATA
    string case_name;
    int segment;
    logic [31:0] config_words [0:9];
    logic [31:0] peek_words [0:9];
    logic [67:0] stim [0:MAX_LINES-1];
    logic [31:0] blocks [0:MAX_BLOCKS-1];
    logic [7:0] block_clamps [0:MAX_BLOCKS-1];  // lanes clamped in every channel, lanes clamped at all
    logic [63:0] expect_words [0:MAX_BLOCKS*64-1];
    logic [47:0] coef_file [0:63];
    logic [47:0] coef_loaded [0:63];
    bit coef_known = 1'b0;
    int stim_length;
    int block_count;
    logic [2:0] config_shift;
    logic [3:0] config_mute;
    bit config_restart;
    bit config_overrun;
    bit config_saturation;
    logic [3:0] config_filter;
    logic [3:0] config_fft;
    logic [3:0] config_input_saturation;

`ifndef CASES_DIR
`define CASES_DIR "tests/cases"
`endif

    function automatic string case_file(input string name, input int number, input string file);
        return $sformatf("%s/%s/seg%0d/%s", `CASES_DIR, name, number, file);
    endfunction

    task automatic need_file(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            finish_fail($sformatf("cannot read %s", path));
        $fclose(handle);
    endtask

    task automatic peek_config(input string name, input int number);
        need_file(case_file(name, number, "config.hex"));
        $readmemh(case_file(name, number, "config.hex"), peek_words);
    endtask

    task automatic load_case(input string name, input int number);
        case_name = name;
        segment = number;
        foreach (config_words[i])
            config_words[i] = 'x;
        foreach (blocks[i])
            blocks[i] = 'x;
        foreach (block_clamps[i])
            block_clamps[i] = 'x;
        need_file(case_file(name, number, "config.hex"));
        need_file(case_file(name, number, "coef.hex"));
        need_file(case_file(name, number, "stim.hex"));
        need_file(case_file(name, number, "blocks.hex"));
        need_file(case_file(name, number, "expect.hex"));
        need_file(case_file(name, number, "clamps.hex"));
        $readmemh(case_file(name, number, "config.hex"), config_words);
        $readmemh(case_file(name, number, "coef.hex"), coef_file);
        $readmemh(case_file(name, number, "stim.hex"), stim);
        $readmemh(case_file(name, number, "blocks.hex"), blocks);
        $readmemh(case_file(name, number, "expect.hex"), expect_words);
        $readmemh(case_file(name, number, "clamps.hex"), block_clamps);
        if ($isunknown(config_words[9]))
            finish_fail($sformatf("%s seg%0d: config.hex is short", name, number));
        stim_length = config_words[0];
        block_count = config_words[1];
        config_shift = config_words[2][2:0];
        config_mute = config_words[3][3:0];
        config_restart = config_words[4][0];
        config_overrun = config_words[5][0];
        config_saturation = config_words[6][0];
        config_filter = config_words[7][3:0];
        config_fft = config_words[8][3:0];
        config_input_saturation = config_words[9][3:0];
        if (stim_length > MAX_LINES || block_count > MAX_BLOCKS || block_count < 1)
            finish_fail($sformatf("%s seg%0d: %0d lines and %0d blocks do not fit the bench", name, number, stim_length, block_count));
        if ($isunknown(blocks[block_count - 1]))
            finish_fail($sformatf("%s seg%0d: blocks.hex is short", name, number));
        if ($isunknown(block_clamps[block_count - 1]))
            finish_fail($sformatf("%s seg%0d: clamps.hex is short", name, number));
        $display("case %s seg%0d: %0d cycles, %0d blocks, shift %0d, mute %b, restart %0d",
                 name, number, stim_length, block_count, config_shift, config_mute, config_restart);
    endtask

    function automatic int block_line(input int index);
        return int'(blocks[index][15:0]);
    endfunction

    function automatic int first_valid_line();
        for (int i = 0; i < stim_length; i++)
            if (stim[i][64])
                return i;
        return 0;
    endfunction

    // STIMULUS
    int line_cycle [0:MAX_LINES-1];
    bit play_on = 1'b0;
    int play_first;
    int play_end;
    int play_start;
    int play_line;
    bit filler_on = 1'b0;
    int filler_phase = 0;
    int burst_left = 0;
    int samples = 0;
    logic [63:0] noise = 64'h9e37_79b9_7f4a_7c15;
    int stall_count = 0;
    bit record_samples = 1'b0;
    int sample_cycles [$];                  // cycles of the filler's samples while recorded
    int stall_from [0:31];
    int stall_length [0:31];

    function automatic bit stalled(input int at);
        for (int s = 0; s < stall_count; s++)
            if (at >= stall_from[s] && at < stall_from[s] + stall_length[s])
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic next_noise();
        noise = noise ^ (noise << 13);
        noise = noise ^ (noise >> 7);
        noise = noise ^ (noise << 17);
    endtask

    always @(posedge clk) begin
        #(drive_ns);
        out_ready = !stalled(cycle);
        if (play_on && cycle >= play_start) begin
            play_line = play_first + cycle - play_start;
            in_valid = stim[play_line][64];
            in_data = stim[play_line][63:0];
            line_cycle[play_line] = cycle;
            if (stim[play_line][64])
                samples++;
            if (play_line + 1 >= play_end)
                play_on = 1'b0;
        end else if (play_on) begin
            in_valid = 1'b0;
        end else if (burst_left > 0) begin
            next_noise();
            in_valid = 1'b1;
            in_data = noise;
            burst_left--;
            samples++;
        end else if (filler_on) begin
            next_noise();
            in_valid = (filler_phase + 1) * 27 / 32 > filler_phase * 27 / 32;
            in_data = noise;
            filler_phase = (filler_phase + 1) % 32;
            if (in_valid)
                samples++;
            if (in_valid && record_samples)
                sample_cycles.push_back(cycle);
        end else begin
            in_valid = 1'b0;
        end
    end

    // Line first of the stim goes out in cycle start. Lines before the current cycle are skipped, and must be idle.
    task automatic play(input int first, input int last, input int start);
        while (start <= cycle) begin
            if (stim[first][64])
                finish_fail($sformatf("bench: line %0d is due before cycle %0d", first, cycle + 1));
            first++;
            start++;
        end
        play_first = first;
        play_end = last;
        play_start = start;
        play_on = 1'b1;
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // SCOREBOARD
    int sb_mode = 0;                        // 0 off, 1 every block in order, 2 whole blocks may be missing, 3 shift switch
    bit sb_mute_allowed = 1'b0;             // a lane may read all zero instead of its expected data
    int sb_next;
    int sb_word;
    int sb_delivered;
    int sb_missing;
    int sb_offer_cycle;
    int first_offer_cycle = -1;             // first channel 0 offered since the bench cleared it
    int last_stall_cycle = -1000;
    int sb_block_start;
    logic [63:0] sb_words [0:63];
    bit lane_exact [0:3];
    bit lane_zero [0:3];
    logic [3:0] block_mute [0:MAX_BLOCKS-1];
    int latency_min = 1 << 30;
    int latency_max = -1;
    int first_word_cycle;
    int last_word_cycle;
    int quiet_cycles = 0;
    int reset_low_cycles = 0;
    bit held = 1'b0;
    logic [63:0] held_data;
    logic [5:0] held_channel;
    logic held_first;

    task automatic scoreboard_start(input int mode, input bit mute_allowed);
        sb_mode = mode;
        sb_mute_allowed = mute_allowed;
        sb_next = 0;
        sb_word = 0;
        sb_delivered = 0;
        sb_missing = 0;
    endtask

    function automatic string lanes_text(input logic [63:0] word);
        return $sformatf("%h_%h_%h_%h", word[63:48], word[47:32], word[31:16], word[15:0]);
    endfunction

    // SHIFT SWITCH
    // In mode 3 updates switch requant_shift between 0, at which the case is computed, and 7, which never clamps.
    // No word of the case is the same at both, so every written word tells its shift. The write cycles at which
    // the shift changed are kept in order.
    bit switch_exact;                       // the last word judged was at shift 0
    int switch_cycles [$];

    function automatic bit at_limit(input logic [15:0] lane);
        return lane[15:8] == 8'h7f || lane[15:8] == 8'h80 || lane[7:0] == 8'h7f || lane[7:0] == 8'h80;
    endfunction

    // Channel written at position j of a block
    function automatic int written_channel(input int position);
        logic [5:0] forward;
        logic [5:0] reversed;
        forward = 6'(position);
        for (int b = 0; b < 6; b++)
            reversed[b] = forward[5 - b];
        return int'(reversed);
    endfunction

    task automatic judge_switch(input int found);
        logic [63:0] word;
        bit exact;
        for (int j = 0; j < 64; j++) begin
            word = sb_words[written_channel(j)];
            exact = word === expect_words[found * 64 + written_channel(j)];
            for (int lane = 0; lane < 4; lane++)
                if (!exact && at_limit(word[16 * lane +: 16]))
                    fail($sformatf("%s seg%0d block n = %0d channel %0d: lane %0d at its limit in a word not at shift 0",
                                   case_name, segment, blocks[found][31:16], written_channel(j), lane));
            if (exact != switch_exact)
                switch_cycles.push_back(line_cycle[block_line(found)] + FIRST_WRITE + j);
            switch_exact = exact;
        end
    endtask

    task automatic finish_block();
        int found;
        int latency;
        int offer;
        logic [3:0] mute;
        found = -1;
        if (sb_mode != 2) begin
            found = sb_next;
        end else begin
            for (int b = sb_next; b < block_count && found < 0; b++) begin
                found = b;
                for (int w = 0; w < 64; w++)
                    if (sb_words[w] !== expect_words[b * 64 + w])
                        found = -1;
            end
            if (found < 0) begin
                fail($sformatf("%s seg%0d: a delivered block (channel 0 %s) matches no expected block from n = %0d on",
                               case_name, segment, lanes_text(sb_words[0]), blocks[sb_next][31:16]));
                return;
            end
            sb_missing += found - sb_next;
        end
        if (sb_mode == 3)
            judge_switch(found);
        mute = '0;
        if (sb_mute_allowed) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (!lane_exact[lane] && lane_zero[lane])
                    mute[lane] = 1'b1;
                else if (!lane_exact[lane])
                    fail($sformatf("%s seg%0d block n = %0d: lane %0d is neither its expected data nor muted",
                                   case_name, segment, blocks[found][31:16], lane));
            end
        end
        block_mute[found] = mute;
        latency = cycle - line_cycle[block_line(found)];
        offer = sb_offer_cycle - line_cycle[block_line(found)];
        // A stall reaches a block through the read pipeline from three cycles before its first offer.
        if (last_stall_cycle < line_cycle[block_line(found)] + FIRST_OFFER - 3) begin
            if (offer != FIRST_OFFER)
                fail($sformatf("%s seg%0d block n = %0d: channel 0 offered %0d cycles after the last sample, expected %0d",
                               case_name, segment, blocks[found][31:16], offer, FIRST_OFFER));
            if (latency != LATENCY)
                fail($sformatf("%s seg%0d block n = %0d: latency %0d cycles, expected %0d",
                               case_name, segment, blocks[found][31:16], latency, LATENCY));
            latency_min = latency < latency_min ? latency : latency_min;
            latency_max = latency > latency_max ? latency : latency_max;
        end
        if (sb_delivered == 0)
            first_word_cycle = sb_block_start;
        last_word_cycle = cycle;
        sb_delivered++;
        sb_next = found + 1;
    endtask

    task automatic take_word();
        logic [63:0] want;
        if (sb_mode == 0)
            return;
        if (sb_word == 0 && sb_next >= block_count) begin
            fail($sformatf("%s seg%0d: word %s on channel %0d after the last expected block",
                           case_name, segment, lanes_text(out_data), out_channel));
            return;
        end
        if (out_first === 1'b1 && sb_word != 0) begin
            fail($sformatf("%s seg%0d: block cut short after %0d words", case_name, segment, sb_word));
            sb_word = 0;
        end
        if (out_channel !== 6'(sb_word) || out_first !== (sb_word == 0)) begin
            fail($sformatf("%s seg%0d: channel %0d with out_first %b, expected channel %0d",
                           case_name, segment, out_channel, out_first, sb_word));
            if (out_first !== 1'b1 && sb_word == 0)
                return;
        end
        if (sb_word == 0) begin
            sb_block_start = cycle;
            for (int lane = 0; lane < 4; lane++) begin
                lane_exact[lane] = 1'b1;
                lane_zero[lane] = 1'b1;
            end
        end
        sb_words[sb_word] = out_data;
        if (sb_mode == 1) begin
            want = expect_words[sb_next * 64 + sb_word];
            for (int lane = 0; lane < 4; lane++) begin
                lane_exact[lane] &= out_data[16 * lane +: 16] === want[16 * lane +: 16];
                lane_zero[lane] &= out_data[16 * lane +: 16] === 16'h0000;
            end
            if (!sb_mute_allowed && out_data !== want)
                fail($sformatf("%s seg%0d block n = %0d channel %0d: out_data %s, expected %s",
                               case_name, segment, blocks[sb_next][31:16], sb_word, lanes_text(out_data), lanes_text(want)));
        end
        sb_word++;
        if (sb_word == 64) begin
            finish_block();
            sb_word = 0;
        end
    endtask

    // MONITOR
    bit ports_checked = 1'b1;

    always @(posedge clk)
        reset_low_cycles <= rst_n === 1'b1 ? 0 : reset_low_cycles + 1;

    always @(negedge clk) begin
        if (!ports_checked) begin
            held = 1'b0;
            sb_word = 0;
        end else if (rst_n !== 1'b1) begin
            if (reset_low_cycles > 1 && out_valid !== 1'b0)
                fail("out_valid is not low during the core reset");
            held = 1'b0;
            sb_word = 0;
        end else if (out_valid === 1'b1) begin
            quiet_cycles = 0;
            if (held && (out_data !== held_data || out_channel !== held_channel || out_first !== held_first))
                fail("the offered word changed while out_ready was low");
            if (!held && out_first === 1'b1) begin
                sb_offer_cycle = cycle;
                if (first_offer_cycle < 0)
                    first_offer_cycle = cycle;
            end
            if (out_ready !== 1'b1)
                last_stall_cycle = cycle;
            if (out_ready === 1'b1)
                take_word();
            held = out_ready !== 1'b1;
            held_data = out_data;
            held_channel = out_channel;
            held_first = out_first;
        end else begin
            if (out_valid !== 1'b0 && reset_low_cycles == 0 && cycle > 4)
                fail("out_valid is unknown");
            if (held)
                fail("out_valid fell before its word was taken");
            held = 1'b0;
            quiet_cycles++;
        end
    end

    // GATED CLOCKS
    // A partition's clock must stop at most DRAIN_LIMIT cycles after the last sample or the end of the last
    // sweep, and its first edge after the idle must end cycle 2 of the next sample. Both are judged on the
    // partition's root gate, the one in its clock unit, and gates below it may stop more often. The clock-gate
    // model counts the edges, so where the simulator has another model of the cell the run says it is not judged.
    localparam int DRAIN_LIMIT = 256;
    localparam int SWEEP_LAST = 65;         // last sweep position issued, after the block's last sample

    bit watch_on = 1'b0;
    int part_gate [0:3];                    // entry of each partition's root gate in gate_watch_pkg
    int last_sample_cycle = -1;
    int last_sweep_cycle = -1;
    bit watch_open = 1'b0;
    int watch_from;
    int resume_cycle = -1;
    longint watch_edges [0:3];
    int idles_watched = 0;

    function automatic longint new_edges(input int part);
        return gate_watch_pkg::edges[part_gate[part]] - watch_edges[part];
    endfunction

    task automatic mark_edges();
        for (int part = 0; part < 4; part++)
            watch_edges[part] = gate_watch_pkg::edges[part_gate[part]];
    endtask

    // ROOT GATES
    // A gate is in partition N when its path holds u_partN., and is the root gate when u_clock. follows. A flat
    // netlist escapes the rest of the path (u_partN.\u_clock.u_gate.u_gate ), so a backslash may come first.

    function automatic int find_text(input string text, input string pattern);
        for (int at = 0; at + pattern.len() <= text.len(); at++)
            if (text.substr(at, at + pattern.len() - 1) == pattern)
                return at;
        return -1;
    endfunction

    function automatic bit starts_with(input string text, input int at, input string pattern);
        if (at + pattern.len() > text.len())
            return 1'b0;
        return text.substr(at, at + pattern.len() - 1) == pattern;
    endfunction

    function automatic bit in_clock_unit(input string path, input int at);
        return starts_with(path, at, "u_clock.") || starts_with(path, at, "\\u_clock.");
    endfunction

    task automatic find_part_gates();
        string name;
        string path;
        int at;
        int roots;
        int below;
        if (gate_watch_pkg::where.size() == 0) begin
            $display("gated clocks: NOT JUDGED, no clock-gate model counts its edges");
            return;
        end
        for (int part = 0; part < 4; part++) begin
            name = $sformatf("u_part%0d.", part);
            roots = 0;
            below = 0;
            foreach (gate_watch_pkg::where[g]) begin
                path = gate_watch_pkg::where[g];
                at = find_text(path, name);
                if (at >= 0 && in_clock_unit(path, at + name.len())) begin
                    part_gate[part] = g;
                    roots++;
                end else if (at >= 0) begin
                    below++;
                end
            end
            if (roots == 0)
                finish_fail($sformatf("gated clocks: no root gate in u_part%0d", part));
            else if (roots > 1)
                finish_fail($sformatf("gated clocks: %0d clock gates in u_part%0d.u_clock, expected the root gate alone", roots, part));
            else
                $display("gated clocks: u_part%0d root gate %s, %0d gate%s below it", part, gate_watch_pkg::where[part_gate[part]],
                         below, below == 1 ? "" : "s");
        end
        watch_on = 1'b1;
    endtask

    always @(negedge clk) begin
        bit stopped;
        if (watch_on && rst_n === 1'b1) begin
            if (in_valid === 1'b1) begin
                if (watch_open) begin
                    watch_open = 1'b0;
                    resume_cycle = cycle;
                end
                last_sample_cycle = cycle;
                if (samples % 54 == 0)
                    last_sweep_cycle = cycle + SWEEP_LAST;
            end else if (!watch_open && resume_cycle < 0 && last_sample_cycle >= 0
                         && cycle > (last_sweep_cycle > last_sample_cycle ? last_sweep_cycle : last_sample_cycle) + DRAIN_LIMIT) begin
                watch_open = 1'b1;
                watch_from = cycle;
                mark_edges();
            end

            // The first gated edge after the idle ends cycle 2 of the first sample.
            if (resume_cycle >= 0 && cycle == resume_cycle + 2) begin
                stopped = 1'b1;
                for (int part = 0; part < 4; part++)
                    if (new_edges(part) != 0) begin
                        fail($sformatf("u_part%0d: %0d gated clock edges from cycle %0d to %0d, after the drain limit",
                                       part, new_edges(part), watch_from, cycle));
                        stopped = 1'b0;
                    end
                if (stopped)
                    $display("gated clocks stopped from cycle %0d to %0d", watch_from, cycle);
                mark_edges();
            end
            if (resume_cycle >= 0 && cycle == resume_cycle + 3) begin
                for (int part = 0; part < 4; part++)
                    if (new_edges(part) != 1)
                        fail($sformatf("u_part%0d: %0d gated clock edges at the end of cycle %0d, expected 1 for the sample in cycle %0d",
                                       part, new_edges(part), cycle - 1, resume_cycle));
                idles_watched++;
                resume_cycle = -1;
            end
        end
    end

    // The idle that ends the run, and a count of the others
    task automatic watch_last_idle();
        bit stopped;
        if (!watch_on)
            return;
        if (!watch_open) begin
            fail($sformatf("gated clocks: the run ends %0d cycles after its last sample, too soon to see the clocks stop",
                           cycle - last_sample_cycle));
        end else begin
            stopped = 1'b1;
            for (int part = 0; part < 4; part++)
                if (new_edges(part) != 0) begin
                    fail($sformatf("u_part%0d: %0d gated clock edges from cycle %0d to the end of the run in cycle %0d, after the drain limit",
                                   part, new_edges(part), watch_from, cycle));
                    stopped = 1'b0;
                end
            if (stopped)
                $display("gated clocks stopped from cycle %0d to %0d, the end of the run", watch_from, cycle);
        end
        if (idles_watched == 0)
            fail("gated clocks: no idle of the run was long enough to see the clocks stop and restart");
        $display("gated clocks: %0d idles watched to their restart, and the idle that ends the run", idles_watched);
    endtask

    // RESET RELEASE
    // After every core reset the seven distribution registers of the top and the rst_n pin of every partition
    // must rise on one clk edge. A partition released one edge late loads only reset values until its first
    // gated edge, so nothing at the ports shows it. The levels come from the reset watches in reset_watch_pkg,
    // which only the four-state runs of the RTL bind. A run without them says that it did not judge the
    // releases, as the gated clocks do.
    localparam int RELEASE_WAIT = 8;        // clk edges after rst_n rises by which every watched reset has risen
    localparam int RESETS_WATCHED = 11;

    bit release_watched = 1'b0;
    int releases_judged = 0;

    function automatic bit ends_with(input string text, input string pattern);
        return text.len() >= pattern.len() && starts_with(text, text.len() - pattern.len(), pattern);
    endfunction

    task automatic find_reset_watches();
        string names [$];
        int found;
        names = '{"u_reset.core_rst_n", "u_reset.output_rst_n", "u_reset.framer_rst_n"};
        for (int part = 0; part < 4; part++) begin
            names.push_back($sformatf("u_reset.part_rst_n[%0d]", part));
            names.push_back($sformatf("u_part%0d.rst_n", part));
        end
        foreach (names[n]) begin
            found = 0;
            foreach (reset_watch_pkg::where[w])
                if (ends_with(reset_watch_pkg::where[w], {".", names[n]}))
                    found++;
            if (found != 1)
                finish_fail($sformatf("reset release: %0d reset watches on %s, expected 1", found, names[n]));
        end
        if (reset_watch_pkg::where.size() != RESETS_WATCHED)
            finish_fail($sformatf("reset release: %0d reset watches, expected %0d", reset_watch_pkg::where.size(),
                                  RESETS_WATCHED));
        $display("reset release: %0d resets watched, the distribution registers of u_reset and the rst_n pins of u_part0 to u_part3",
                 RESETS_WATCHED);
        release_watched = 1'b1;
    endtask

    // Each watched reset must be seen low during the core reset and then rise once, within RELEASE_WAIT edges
    // of rst_n, on the same edge as the others. A rise is dated by the cycle that its clk edge starts.
    task automatic judge_release();
        bit low [$];
        int rose [$];
        int waited;
        int first;
        int together;
        string leader;
        bit judged;
        foreach (reset_watch_pkg::where[w]) begin
            low.push_back(1'b0);
            rose.push_back(-1);
        end
        waited = 0;
        while (waited < RELEASE_WAIT) begin
            @(negedge clk);
            if (rst_n === 1'b1)
                waited++;
            foreach (reset_watch_pkg::level[w]) begin
                if (reset_watch_pkg::level[w] === 1'b0 && rose[w] >= 0)
                    fail($sformatf("reset release: %s fell again in cycle %0d after rising in cycle %0d",
                                   reset_watch_pkg::where[w], cycle, rose[w]));
                if (reset_watch_pkg::level[w] === 1'b0)
                    low[w] = 1'b1;
                else if (reset_watch_pkg::level[w] === 1'b1 && low[w] && rose[w] < 0)
                    rose[w] = cycle;
            end
        end

        first = -1;
        foreach (rose[w])
            if (rose[w] >= 0 && (first < 0 || rose[w] < first))
                first = rose[w];
        together = 0;
        foreach (rose[w])
            if (rose[w] == first) begin
                if (together == 0)
                    leader = reset_watch_pkg::where[w];
                together++;
            end
        judged = 1'b1;
        foreach (rose[w]) begin
            if (!low[w])
                fail($sformatf("reset release: %s was not low during the core reset", reset_watch_pkg::where[w]));
            else if (rose[w] < 0)
                fail($sformatf("reset release: %s still low %0d clk edges after rst_n rose", reset_watch_pkg::where[w],
                               RELEASE_WAIT));
            else if (rose[w] != first)
                fail($sformatf("reset release: %s rose at the start of cycle %0d, %0d clk edge%s after %s and %0d more",
                               reset_watch_pkg::where[w], rose[w], rose[w] - first, rose[w] - first == 1 ? "" : "s",
                               leader, together - 1));
            judged &= low[w] && rose[w] == first;
        end
        if (judged)
            $display("reset release: all %0d watched resets rose at the start of cycle %0d", rose.size(), first);
        releases_judged++;
    endtask

    always @(negedge rst_n) begin
        if (reset_watch_pkg::where.size() > 0) begin
            if (!release_watched)
                find_reset_watches();
            judge_release();
        end
    end

    task automatic report_releases();
        if (reset_watch_pkg::where.size() == 0) begin
            $display("reset release: NOT JUDGED, no reset watch is bound");
            return;
        end
        $display("reset release: %0d release%s judged", releases_judged, releases_judged == 1 ? "" : "s");
        if (releases_judged == 0)
            fail("reset release: no core reset was judged");
    endtask

    // REGISTER RING
    localparam logic [2:0] SHIFT_RESET = 3'd6;  // FFT_WIDTH - 8
    logic [2:0] level_shift = SHIFT_RESET;
    logic [3:0] level_mute = 4'd0;
    int toggles = 0;                        // updates accepted since the last core reset
    bit lanes_armed = 1'b0;                 // the ring holds a clear of the partitions' sticky bits
    bit clear_pending = 1'b0;
    bit ring_busy = 1'b0;                   // another process drives the ring
    realtime update_not_before = 0;
    realtime last_update_edge = 0;
    int last_update_ring;                   // ring_clk cycle in which the last ring_update was driven
    logic [18:0] expect_fail = '0;
    bit expect_done = 1'b0;
    bit expect_rejected = 1'b0;
    bit expect_discard = 1'b0;
    bit expect_refused = 1'b0;

    function automatic logic [91:0] control(input logic [5:0] address, input logic [47:0] word, input logic write,
                                           input logic [2:0] shift, input logic bist, input logic clear,
                                           input logic [3:0] mute, input logic [3:0] clear_lanes);
        logic [91:0] ring;
        ring = '0;
        ring[91:86] = address;
        ring[85:38] = word;
        ring[37] = write;
        ring[36:34] = shift;
        ring[33] = bist;
        ring[32] = clear;
        for (int i = 0; i < 4; i++) begin
            ring[25 - 8 * i] = mute[i];
            ring[24 - 8 * i] = clear_lanes[i];
        end
        return ring;
    endfunction

    function automatic logic [91:0] idle_control();
        return control(6'd0, 48'd0, 1'b0, level_shift, 1'b0, 1'b0, level_mute, 4'd0);
    endfunction

    function automatic logic [91:0] status_word(input logic [3:0] input_saturation,
                                               input logic [18:0] bist_fail, input logic bist_done, input logic bist_busy,
                                               input logic refused, input logic rejected, input logic discard,
                                               input logic saturation, input logic overrun, input logic overflow,
                                               input logic [7:0] drops, input logic [3:0] lane_refused,
                                               input logic [3:0] fft_sat, input logic [3:0] filter_sat);
        logic [91:0] ring;
        ring = '0;
        ring[70:67] = input_saturation;
        ring[66:48] = bist_fail;
        ring[47] = bist_done;
        ring[46] = bist_busy;
        ring[45] = refused;
        ring[44] = rejected;
        ring[43] = discard;
        ring[42] = saturation;
        ring[41] = overrun;
        ring[40] = overflow;
        ring[39:32] = drops;
        for (int i = 0; i < 4; i++) begin
            ring[26 - 8 * i] = lane_refused[i];
            ring[25 - 8 * i] = fft_sat[i];
            ring[24 - 8 * i] = filter_sat[i];
        end
        return ring;
    endfunction

    function automatic string status_fields(input logic [91:0] wrong);
        string text;
        text = "";
        if (wrong[91:71] !== '0) text = {text, " top-unused"};
        for (int i = 0; i < 4; i++)
            if (wrong[67 + i] !== 1'b0) text = {text, $sformatf(" input_saturation[%0d]", i)};
        if (wrong[66:48] !== '0) text = {text, " bist_fail"};
        if (wrong[47] !== 1'b0) text = {text, " bist_done"};
        if (wrong[46] !== 1'b0) text = {text, " bist_busy"};
        if (wrong[45] !== 1'b0) text = {text, " update_refused"};
        if (wrong[44] !== 1'b0) text = {text, " cmd_rejected"};
        if (wrong[43] !== 1'b0) text = {text, " bist_discard"};
        if (wrong[42] !== 1'b0) text = {text, " saturation"};
        if (wrong[41] !== 1'b0) text = {text, " overrun"};
        if (wrong[40] !== 1'b0) text = {text, " overflow"};
        if (wrong[39:32] !== '0) text = {text, " drop_count"};
        for (int i = 0; i < 4; i++) begin
            if (wrong[31 - 8 * i -: 5] !== '0) text = {text, $sformatf(" part%0d-unused", i)};
            if (wrong[26 - 8 * i] !== 1'b0) text = {text, $sformatf(" part%0d.update_refused", i)};
            if (wrong[25 - 8 * i] !== 1'b0) text = {text, $sformatf(" part%0d.fft_sat", i)};
            if (wrong[24 - 8 * i] !== 1'b0) text = {text, $sformatf(" part%0d.filter_sat", i)};
        end
        return text;
    endfunction

    task automatic check_status(input logic [91:0] got, input logic [91:0] want, input logic [91:0] care, input string what);
        logic [91:0] wrong;
        wrong = (got ^ want) & care;
        if (wrong !== '0)
            fail($sformatf("%s: ring %h, expected %h under %h, wrong:%s", what, got, want, care, status_fields(wrong)));
    endtask

    task automatic ring_next();
        @(posedge ring_clk);
        #(RING_DRIVE);
    endtask

    // Returns in cycle target - 1, so that the next ring_next() drives in cycle target.
    task automatic ring_wait_until(input int target);
        while (ring_cycle < target - 1)
            ring_next();
    endtask

    // In a run of shifts from cycle c, ring_so carries the old R[j] in cycle c + 1 + j.
    task automatic ring_shift_word(input logic [91:0] data_in, output logic [91:0] data_out);
        lanes_armed = 1'b0;
        for (int j = 0; j < 92; j++) begin
            ring_next();
            ring_shift = 1'b1;
            ring_si = data_in[j];
            if (j > 0) begin
                @(negedge ring_clk);
                data_out[j - 1] = ring_so;
            end
        end
        ring_next();
        ring_shift = 1'b0;
        ring_si = 1'b0;
        @(negedge ring_clk);
        data_out[91] = ring_so;
    endtask

    // One update in the next ring_clk cycle, or later if update_not_before asks. It acts at the edge ending the cycle after.
    task automatic ring_pulse(input bit counted);
        ring_next();
        while ($realtime - RING_DRIVE + 2 * RING_PERIOD < update_not_before)
            ring_next();
        ring_update = 1'b1;
        last_update_edge = $realtime - RING_DRIVE + 2 * RING_PERIOD;
        last_update_ring = ring_cycle;
        ring_next();
        ring_update = 1'b0;
        if (counted)
            toggles++;
    endtask

    task automatic ring_access(input logic [91:0] data_in, input bit update, output logic [91:0] data_out);
        ring_shift_word(data_in, data_out);
        if (update)
            ring_pulse(1'b1);
    endtask

    // The snapshot that an update loads, shifted out behind it.
    task automatic read_status(output logic [91:0] status);
        logic [91:0] ignored;
        ring_access(idle_control(), 1'b1, ignored);
        ring_shift_word(idle_control(), status);
    endtask

    task automatic set_levels(input logic [2:0] shift, input logic [3:0] mute, input bit clear);
        logic [91:0] ignored;
        level_shift = shift;
        level_mute = mute;
        ring_access(control(6'd0, 48'd0, 1'b0, shift, 1'b0, clear, mute, {4{clear}}), 1'b1, ignored);
        if (clear) begin
            expect_rejected = 1'b0;
            expect_discard = 1'b0;
        end
    endtask

    task automatic load_coefficients();
        logic [91:0] ignored;
        for (int q = 0; q < 64; q++)
            ring_access(control(6'(q), coef_file[q], 1'b1, level_shift, 1'b0, 1'b0, level_mute, 4'd0), 1'b1, ignored);
        foreach (coef_loaded[q])
            coef_loaded[q] = coef_file[q];
        coef_known = 1'b1;
    endtask

    // RESETS
    int core_release;
    int ring_core_release;
    int ring_release;

    task automatic core_reset_done();
        core_release = cycle;
        ring_core_release = ring_cycle;
        samples = 0;
        toggles = 0;
        level_shift = SHIFT_RESET;
        level_mute = 4'd0;
        expect_fail = '0;
        expect_done = 1'b0;
        expect_rejected = 1'b0;
        expect_discard = 1'b0;
    endtask

    task automatic ring_reset_done();
        ring_release = ring_cycle;
        expect_refused = 1'b0;
    endtask

    task automatic core_reset(input real low_ns);
        rst_n = 1'b0;
        #(low_ns);
        rst_n = 1'b1;
        core_reset_done();
    endtask

    task automatic ring_reset(input real low_ns);
        ring_rst_n = 1'b0;
        #(low_ns);
        ring_rst_n = 1'b1;
        ring_reset_done();
    endtask

    task automatic both_resets(input real low_ns);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(low_ns);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        core_reset_done();
        ring_reset_done();
    endtask

    task automatic power_up(input real low_ns);
        both_resets(low_ns);
        ring_wait_until(ring_release + START_WAIT);
    endtask

    // SEGMENTS
    task automatic prepare_segment(input string name, input int number);
        bit loading;
        bit differs;
        logic [91:0] status;
        load_case(name, number);
        if (expect_rejected)
            set_levels(level_shift, level_mute, 1'b1);
        differs = !coef_known;
        foreach (coef_file[q])
            differs |= coef_file[q] !== coef_loaded[q];
        loading = differs;
        if (loading)
            load_coefficients();
        set_levels(config_shift, config_mute, 1'b1);
        ring_shift_word(control(6'd0, 48'd0, 1'b0, level_shift, 1'b0, 1'b0, level_mute, {4{config_restart}}), status);
        lanes_armed = config_restart;
        clear_pending = config_restart;
        if (loading && status[44] !== 1'b0)
            fail($sformatf("%s seg%0d: a coefficient write was rejected", name, number));
    endtask

    // The partitions' sticky bits also follow the suppressed blocks, so they are cleared once output has started.
    // The clear is shifted in ahead of the stream where it can be, since a short segment is over before 92 shifts.
    task automatic clear_lanes_after_first_block();
        logic [91:0] ignored;
        if (!lanes_armed)
            ring_shift_word(control(6'd0, 48'd0, 1'b0, level_shift, 1'b0, 1'b0, level_mute, 4'hf), ignored);
        while (sb_word == 0 && sb_delivered == 0 && (play_on || cycle < line_cycle[block_line(0)] + LATENCY + 100))
            @(posedge clk);
        ring_pulse(1'b1);
        clear_pending = 1'b0;
    endtask

    function automatic int total_stall();
        int total;
        total = 0;
        for (int s = 0; s < stall_count; s++)
            total += stall_length[s];
        return total;
    endfunction

    task automatic finish_segment(input int mode);
        int deadline;
        if (clear_pending)
            clear_lanes_after_first_block();
        while (play_on)
            @(posedge clk);
        deadline = line_cycle[block_line(block_count - 1)] + LATENCY + 20 + total_stall();
        while (cycle < deadline && !(mode != 2 && sb_next >= block_count))
            @(posedge clk);
        while (quiet_cycles < 40)
            @(posedge clk);
        if (mode != 2 && sb_next < block_count)
            fail($sformatf("%s seg%0d: %0d of %0d blocks delivered", case_name, segment, sb_next, block_count));
        if (mode == 2)
            sb_missing += block_count - sb_next;
        $display("%s seg%0d: %0d blocks delivered, %0d missing, latency %0d to %0d",
                 case_name, segment, sb_delivered, sb_missing, latency_min, latency_max);
    endtask

    // Sample 215 ends block 4, the last suppressed one. An idle after it lets the partitions' sticky bits be cleared
    // between the suppressed and the output blocks, and changes nothing else where block 5 is computed.
    function automatic int suppressed_end_line();
        int count;
        count = 0;
        for (int i = 0; i < stim_length; i++) begin
            count += stim[i][64];
            if (count == 216)
                return i;
        end
        return -1;
    endfunction

    task automatic clear_lanes_in_idle();
        logic [91:0] ignored;
        while (ring_busy)
            @(posedge clk);
        if (!lanes_armed)
            ring_shift_word(control(6'd0, 48'd0, 1'b0, level_shift, 1'b0, 1'b0, level_mute, 4'hf), ignored);
        ring_pulse(1'b1);
        repeat (6) ring_next();
        clear_pending = 1'b0;
    endtask

    task automatic play_segment(input int start, input bit shift_more, input logic [91:0] more, input int from = 0);
        int pause_line;
        logic [91:0] ignored;
        pause_line = suppressed_end_line();
        if (!clear_pending || blocks[0][31:16] != 16'd5 || pause_line < from) begin
            play(from, stim_length, start);
            return;
        end
        play(from, pause_line + 1, start);
        while (play_on)
            @(posedge clk);
        wait_cycles(200);
        clear_lanes_in_idle();
        if (shift_more)
            ring_shift_word(more, ignored);
        play(pause_line + 1, stim_length, cycle + 2);
    endtask

    task automatic stream_segment(input int mode);
        scoreboard_start(mode, 1'b0);
        play_segment(cycle + 2, 1'b0, '0);
        finish_segment(mode);
    endtask

    function automatic logic [91:0] segment_status();
        return status_word(config_input_saturation, expect_fail, expect_done, 1'b0, expect_refused, expect_rejected, expect_discard,
                           config_saturation, config_overrun, sb_missing > 0, 8'(sb_missing), {4{expect_refused}},
                           config_fft, config_filter);
    endfunction

    task automatic check_segment_status(input logic [91:0] care);
        logic [91:0] status;
        read_status(status);
        check_status(status, segment_status(), care, $sformatf("%s seg%0d end", case_name, segment));
    endtask

    // Requantization clamps, all lanes and each lane
    function automatic logic [91:0] saturation_flags();
        return (92'd1 << 42) | (92'hf << 67);
    endfunction

    function automatic logic [91:0] lane_flags();
        logic [91:0] mask;
        mask = '0;
        for (int i = 0; i < 4; i++) begin
            mask[25 - 8 * i] = 1'b1;
            mask[24 - 8 * i] = 1'b1;
        end
        return mask;
    endfunction

    // Time of the first and last delivered word, for a power window over the stream
    task automatic print_window();
        $display("FIGURE stream_from_ns %0.1f", (first_word_cycle + 0.5) * clk_period);
        $display("FIGURE stream_to_ns %0.1f", (last_word_cycle + 1.5) * clk_period);
    endtask

    task automatic print_latency_figures();
        if (latency_max < 0)
            fail("no block latency was measured");
        $display("FIGURE block_latency_cycles %0d", latency_max);
        $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    endtask

    // LONE SAMPLES
    // A coefficient write or BIST start needs an empty datapath, and a sample that does not end a block starts no
    // sweep. A command that reaches clk with such a sample in the input register must therefore be accepted. The
    // transfer's latency in clk cycles is not given, so a sweep sends one command per position, each with one
    // sample in cycle LONE_FIRST to LONE_LAST after its update's edge and the datapath otherwise empty.
    localparam int LONE_FIRST = 4;
    localparam int LONE_LAST = 16;
    localparam int LONE_POSITIONS = LONE_LAST - LONE_FIRST + 1;
    localparam int BIST_CYCLES = 2700;      // a BIST run takes fewer
    localparam int FIRST_OUTPUT_SAMPLE = 269;

    // in_valid high in cycle at alone, with the filler's noise
    task automatic lone_noise(input int at);
        if (at <= cycle + 1)
            finish_fail($sformatf("bench: a lone sample due in cycle %0d in cycle %0d", at, cycle));
        fork
            begin
                automatic int target = at;
                @(posedge clk);
                #(drive_ns / 2.0);
                while (cycle < target) begin
                    @(posedge clk);
                    #(drive_ns / 2.0);
                end
                burst_left = 1;
            end
        join_none
    endtask

    // Blocks 1 to 5 after a BIST run, the samples in bursts of 54 started every BURST_SPACING cycles, so that no
    // block is skipped. Sets probe_last_sample to the cycle of the last sample once it is known.
    localparam int BURST_SPACING = 66;
    int probe_last_sample;

    task automatic probe_blocks();
        probe_last_sample = -1;
        fork
            begin
                @(posedge clk);
                #(drive_ns / 2.0);
                for (int b = 0; b < 5; b++) begin
                    burst_left = 54;
                    if (b == 4) begin
                        probe_last_sample = cycle + 53;
                    end else begin
                        repeat (BURST_SPACING) @(posedge clk);
                        #(drive_ns / 2.0);
                    end
                end
            end
        join_none
    endtask

    // Ring seg1 loads set B. Its first block ends with its 54th sample, so the writes of LONE_POSITIONS words go
    // last, each with the next of seg1's first samples, and the stream of seg1 judges every word. Returns the
    // line after the last sample sent.
    task automatic load_with_lone_samples(output int next_line);
        logic [91:0] ignored;
        logic [91:0] status;
        bit lone [0:63];
        int address;
        int line;
        int rejected;
        foreach (lone[q])
            lone[q] = 1'b0;
        for (int k = 0; k < LONE_POSITIONS; k++)
            lone[5 * k] = 1'b1;

        // Every other word
        for (int q = 0; q < 64; q++)
            if (!lone[q])
                ring_access(control(6'(q), coef_file[q], 1'b1, level_shift, 1'b0, 1'b0, level_mute, 4'd0), 1'b1, ignored);

        line = 0;
        rejected = 0;
        for (int k = 0; k < LONE_POSITIONS; k++) begin
            address = 5 * k;
            if (coef_file[address] === coef_loaded[address])
                finish_fail($sformatf("%s seg%0d: word %0d is the same in both sets, so its write would not show",
                                      case_name, segment, address));
            while (line < stim_length && stim[line][64] !== 1'b1)
                line++;
            if (line >= block_line(0))
                finish_fail($sformatf("%s seg%0d: fewer than %0d samples before its first block ends", case_name, segment,
                                      LONE_POSITIONS + 1));
            ring_access(control(6'(address), coef_file[address], 1'b1, level_shift, 1'b0, 1'b0, level_mute, 4'd0), 1'b1, ignored);
            play(line, line + 1, edge_cycle(last_update_edge) + LONE_FIRST + k);
            read_status(status);
            check_status(status, '0, '1, $sformatf("coefficient write %0d with a lone sample %0d cycles after its update edge",
                                                   address, LONE_FIRST + k));
            if (status[44] !== 1'b0) begin
                rejected++;
                set_levels(level_shift, level_mute, 1'b1);
            end
            line++;
        end
        $display("%s seg%0d: %0d of %0d coefficient writes with a lone sample %0d to %0d cycles after their update edge accepted",
                 case_name, segment, LONE_POSITIONS - rejected, LONE_POSITIONS, LONE_FIRST, LONE_LAST);
        foreach (coef_loaded[q])
            coef_loaded[q] = coef_file[q];
        coef_known = 1'b1;
        next_line = line;
    endtask

    // Each start, from the idle with no fault armed, must clear the result and show bist_busy and then bist_done
    // with no fail bit. The lone sample is taken if it comes before the start acts and discarded if it comes
    // after, so along the sweep the samples are taken up to one position and discarded from the next on, and
    // bist_discard is cleared after each run. After each run blocks 1 to 5 are sent, and the first block offered
    // must be the one that sample 269 ends, as with a sample index that restarted at the end of the run. Returns
    // with the index at 270.
    task automatic bist_with_lone_samples();
        logic [91:0] ignored;
        logic [91:0] status;
        logic [91:0] want;
        logic [91:0] care;
        logic [91:0] start_control;
        realtime update_edge;
        logic discarded;
        int accepted;
        int lone;
        int taken_last;
        int discarded_first;
        string what;

        sb_mode = 0;
        care = ~lane_flags() & ~saturation_flags();
        start_control = control(6'd0, 48'd0, 1'b0, level_shift, 1'b1, 1'b0, level_mute, 4'd0);
        accepted = 0;
        taken_last = -1;
        discarded_first = -1;
        set_levels(level_shift, level_mute, 1'b1);
        ring_shift_word(start_control, ignored);
        for (int k = 0; k < LONE_POSITIONS; k++) begin
            lone = LONE_FIRST + k;
            what = $sformatf("BIST start with a lone sample %0d cycles after its update edge", lone);
            ring_pulse(1'b1);
            update_edge = last_update_edge;
            lone_noise(edge_cycle(update_edge) + lone);

            // During the run
            read_status(status);
            discarded = status[43];
            accepted += status[46] === 1'b1 && status[44] === 1'b0;
            want = status_word(4'd0, '0, 1'b0, 1'b1, 1'b0, 1'b0, discarded, 1'b0, 1'b0, 1'b0, 8'd0, 4'd0, 4'd0, 4'd0);
            check_status(status, want, care, {what, ", during the run"});
            if (status[43] === 1'b1 && discarded_first < 0)
                discarded_first = lone;
            else if (status[43] === 1'b0 && discarded_first >= 0)
                fail($sformatf("%s: the sample was taken, where the one %0d cycles after the edge was discarded", what,
                               discarded_first));
            else if (status[43] === 1'b0)
                taken_last = lone;

            // After the run, with the next start shifted in behind the status
            while ($realtime < update_edge + 2 * RING_PERIOD + BIST_CYCLES * clk_period)
                @(posedge clk);
            first_offer_cycle = -1;
            probe_blocks();
            ring_access(control(6'd0, 48'd0, 1'b0, level_shift, 1'b0, 1'b1, level_mute, 4'd0), 1'b1, ignored);
            ring_shift_word(k < LONE_POSITIONS - 1 ? start_control : idle_control(), status);
            want = status_word(4'd0, '0, 1'b1, 1'b0, 1'b0, 1'b0, discarded, 1'b0, 1'b0, 1'b0, 8'd0, 4'd0, 4'd0, 4'd0);
            check_status(status, want, care, {what, ", after the run"});
            while (probe_last_sample < 0 || (first_offer_cycle < 0 && cycle < probe_last_sample + FIRST_OFFER + 64))
                @(posedge clk);
            if (first_offer_cycle != probe_last_sample + FIRST_OFFER)
                fail($sformatf("%s: channel 0 first offered after the run in cycle %0d, expected %0d, %0d cycles after sample %0d",
                               what, first_offer_cycle, probe_last_sample + FIRST_OFFER, FIRST_OFFER, FIRST_OUTPUT_SAMPLE));
        end
        if (discarded_first < 0)
            fail($sformatf("BIST starts with lone samples: none of the samples %0d to %0d cycles after the update edge was discarded, so the sweep does not reach the cycle in which a start acts",
                           LONE_FIRST, LONE_LAST));
        else if (taken_last < 0)
            fail($sformatf("BIST starts with lone samples: every sample from %0d cycles after the update edge on was discarded, so the sweep starts too late",
                           LONE_FIRST));
        else
            $display("BIST starts with lone samples: %0d of %0d accepted, the sample taken up to %0d cycles after the update edge and discarded from %0d on",
                     accepted, LONE_POSITIONS, taken_last, discarded_first);
        expect_fail = '0;
        expect_done = 1'b1;
        expect_discard = 1'b0;
        coef_known = 1'b0;
        samples = FIRST_OUTPUT_SAMPLE + 1;
    endtask

    // RUNS
    task automatic test_workload();
        real elapsed_ns;
        power_up(200.0);
        prepare_segment("workload", 0);
        stream_segment(1);
        print_window();
        check_segment_status('1);
        elapsed_ns = (last_word_cycle - first_word_cycle + 1) * clk_period;
        $display("FIGURE channel_msps %0.3f", 64.0 * sb_delivered / elapsed_ns * 1000.0);
        print_latency_figures();
    endtask

    task automatic test_idle();
        power_up(200.0);
        find_part_gates();
        prepare_segment("idle", 0);
        stream_segment(1);
        print_window();
        check_segment_status('1);
        print_latency_figures();
        watch_last_idle();
    endtask

    task automatic test_pattern();
        power_up(200.0);
        prepare_segment("pattern", 0);
        if (!config_overrun)
            fail("the pattern case expects no overrun");
        stream_segment(1);
        check_segment_status('1);
        print_latency_figures();
    endtask

    task automatic add_stall(input int block, input int offset, input int length, input int start);
        if (block >= block_count)
            return;
        stall_from[stall_count] = start + block_line(block) + FIRST_OFFER + offset;
        stall_length[stall_count] = length;
        stall_count++;
    endtask

    task automatic test_backpressure();
        int start;
        power_up(200.0);
        prepare_segment("backpressure", 0);
        start = cycle + 2;
        stall_count = 0;
        add_stall(1, 0, 1, start);
        add_stall(3, 20, 4, start);
        add_stall(5, 63, 1, start);
        add_stall(7, 35, 10, start);
        add_stall(9, 62, 2, start);
        add_stall(11, 20, 310, start);
        add_stall(19, 5, 7, start);
        add_stall(22, 40, 450, start);
        add_stall(33, 50, 3, start);
        add_stall(36, 0, 9, start);
        add_stall(39, 30, 6, start);
        add_stall(block_count - 1, 100, 50, start);
        scoreboard_start(2, 1'b0);
        play(0, stim_length, start);
        finish_segment(2);
        if (sb_missing == 0)
            fail("no block was dropped, so the back-pressure run proves nothing");
        check_segment_status('1);
        stall_count = 0;
    endtask

    // Seg2 and seg3 clamp the filter away from and at the last position of a sweep, whose values the
    // datapath keeps computing between sweeps. Seg4 and seg5 clamp the FFT in one place of every lane.
    // They share seg0's coefficients, so they run before seg1. Each segment leaves flags set, which the
    // updates during the next rst_n must read cleared.
    task automatic test_saturate();
        int order [6] = '{0, 2, 3, 4, 5, 1};
        power_up(200.0);
        foreach (order[i]) begin
            if (i > 0) begin
                core_reset_with_updates(idle_control(), $sformatf("update during rst_n after saturate seg%0d", order[i - 1]));
                ring_wait_until(ring_core_release + START_WAIT);
            end
            prepare_segment("saturate", order[i]);
            if (order[i] == 0 && (!config_saturation || config_filter == 0 || config_fft == 0))
                fail("saturate seg0 does not expect every flag");
            if (order[i] >= 4 && config_fft != 4'hf)
                fail($sformatf("saturate seg%0d does not expect fft_sat in every partition", order[i]));
            stream_segment(1);
            check_segment_status('1);
        end
    endtask

    task automatic test_ring();
        int line;
        logic [91:0] first;
        logic [91:0] second;
        logic [91:0] ignored;
        logic [91:0] status;
        logic [91:0] probe;
        int start;
        int next_end;
        int gap;
        realtime event_time;

        // Shifts, ring length and the status layout
        power_up(200.0);
        probe = {$urandom, $urandom, $urandom} | 92'd1;
        ring_shift_word(probe, first);
        check_status(first, '0, '1, "ring after its reset");
        ring_shift_word(~probe, second);
        check_status(second, probe, '1, "92-bit shift");
        probe = control(6'h3f, '1, 1'b0, 3'd7, 1'b0, 1'b0, 4'hf, 4'd0);
        for (int i = 0; i < 4; i++)
            probe[31 - 8 * i -: 6] = '1;
        ring_access(probe, 1'b1, ignored);
        level_shift = 3'd7;
        level_mute = 4'hf;
        ring_shift_word(idle_control(), status);
        check_status(status, '0, '1, "status after power-up");

        // Set A, a coefficient write while streaming
        prepare_segment("ring", 0);
        scoreboard_start(1, 1'b0);
        play_segment(cycle + 2, 1'b1, control(6'd5, ~coef_loaded[5], 1'b1, level_shift, 1'b0, 1'b0, level_mute, 4'd0));
        while (sb_word == 0 && sb_delivered == 0)
            @(posedge clk);
        ring_pulse(1'b1);
        finish_segment(1);
        expect_rejected = 1'b1;
        check_segment_status('1);

        // Set B, written with lone samples of seg1 (see LONE SAMPLES), new levels, a BIST start while streaming
        set_levels(level_shift, level_mute, 1'b1);
        load_case("ring", 1);
        if (config_restart)
            fail("ring seg1 should continue seg0");
        load_with_lone_samples(line);
        prepare_segment("ring", 1);
        scoreboard_start(1, 1'b0);
        play(line, stim_length, cycle + 2);
        ring_shift_word(control(6'd0, 48'd0, 1'b0, level_shift, 1'b1, 1'b0, level_mute, 4'd0), ignored);
        while (sb_delivered < 2)
            @(posedge clk);
        ring_pulse(1'b1);
        finish_segment(1);
        expect_rejected = 1'b1;
        check_segment_status('1);

        // Status age: an overrun at a known cycle, seen by an update 8 ring_clk cycles later
        set_levels(level_shift, level_mute, 1'b1);
        ring_shift_word(idle_control(), ignored);
        ring_pulse(1'b1);
        ring_shift_word(idle_control(), status);
        check_status(status, '0, '1, "ring after clear_status");
        sb_mode = 0;
        next_end = (samples / 54 + 1) * 54 - 1;
        gap = next_end - samples;
        @(posedge clk);
        #(drive_ns / 2.0);
        start = cycle;
        burst_left = gap + 55;
        event_time = $realtime + (gap + 54) * clk_period;
        update_not_before = event_time + 5 * clk_period + 8 * RING_PERIOD;
        ring_pulse(1'b1);
        update_not_before = 0;
        $display("skipped block ends in cycle %0d, the update edge follows %0.1f ns later", start + gap + 54,
                 last_update_edge - event_time);
        ring_shift_word(idle_control(), status);
        check_status(status, 92'd1 << 41, ~lane_flags() & ~saturation_flags(), "ring 8 ring_clk cycles after an overrun");

        // An update too soon after another
        wait_cycles(400);
        ring_next();
        ring_update = 1'b1;
        ring_next();
        ring_next();
        ring_update = 1'b0;
        toggles++;
        repeat (10) ring_next();
        expect_refused = 1'b1;
        read_status(status);
        probe = (92'd1 << 45) | (92'd1 << 26) | (92'd1 << 18) | (92'd1 << 10) | (92'd1 << 2);
        check_status(status, probe, probe, "ring after an update too soon");
        set_levels(level_shift, level_mute, 1'b1);
        read_status(status);
        if (status[45] !== 1'b1)
            fail("clear_status cleared update_refused");
    endtask

    // Traffic during a BIST run
    localparam int BIST_QUIET = 0;
    localparam int BIST_BURST = 1;          // more samples than a block holds, so that a block would end if they counted
    localparam int BIST_FILLER = 2;         // the paced filler, running on past the end of the run

    int bist_start_ring;

    // The start is driven in ring_clk cycle at_ring if it is positive. Line first_valid_line() of the loaded case
    // goes out in cycle first_sample if that is not negative.
    task automatic run_bist(input int traffic, input bit write_while_busy, input int at_ring, input int first_sample,
                            output logic [91:0] status);
        logic [91:0] ignored;
        int polls;
        ring_shift_word(control(6'd0, 48'd0, 1'b0, level_shift, 1'b1, 1'b0, level_mute, 4'd0), ignored);
        if (at_ring > 0)
            ring_wait_until(at_ring);
        ring_pulse(1'b1);
        bist_start_ring = last_update_ring;
        if (at_ring > 0 && bist_start_ring != at_ring)
            finish_fail($sformatf("bench: BIST start due in ring_clk cycle %0d, driven in %0d", at_ring, bist_start_ring));
        coef_known = 1'b0;
        first_offer_cycle = -1;
        if (first_sample >= 0)
            play(0, first_valid_line() + 1, first_sample - first_valid_line());
        if (traffic != BIST_QUIET) begin
            wait_cycles(200);
            expect_discard = 1'b1;
            if (traffic == BIST_BURST) begin
                burst_left = 2 * 54 + 12;
            end else begin
                sample_cycles.delete();
                record_samples = 1'b1;
                filler_on = 1'b1;
            end
        end
        ring_access(control(6'd1, coef_loaded[1], write_while_busy, level_shift, 1'b0, 1'b0, level_mute, 4'd0), 1'b1, ignored);
        ring_shift_word(idle_control(), status);
        if (status[46] !== 1'b1 || status[47] !== 1'b0)
            fail($sformatf("BIST: busy %b and done %b during the run", status[46], status[47]));
        if (status[66:48] !== '0 && !sram_fault_pkg::armed)
            fail($sformatf("BIST: fail bits %h during a run with no fault", status[66:48]));
        if (status[43] !== expect_discard)
            fail($sformatf("BIST: bist_discard %b during the run", status[43]));
        polls = 0;
        while (status[47] !== 1'b1 && polls < 8) begin
            read_status(status);
            polls++;
        end
        samples = 0;
        expect_done = 1'b1;
        if (write_while_busy)
            expect_rejected = 1'b1;
    endtask

    // Block 5 after BIST ends with sample 269, and its channel 0 is offered FIRST_OFFER cycles after that sample.
    // This gives the cycle of sample 0 in a filler stream that started during the run.
    task automatic first_sample_after_bist(output int first);
        int deadline;
        int index;
        deadline = cycle + 4000;
        while (first_offer_cycle < 0 && cycle < deadline)
            @(posedge clk);
        filler_on = 1'b0;
        record_samples = 1'b0;
        if (first_offer_cycle < 0)
            finish_fail("no block was offered after the BIST run with the filler");
        index = -1;
        foreach (sample_cycles[i])
            if (sample_cycles[i] == first_offer_cycle - FIRST_OFFER)
                index = i;
        if (index < 270)
            finish_fail($sformatf("the first block after BIST, offered in cycle %0d, ends on no filler sample after a discarded one",
                                  first_offer_cycle));
        first = sample_cycles[index - 269];
        $display("BIST: the first sample after the run was taken in cycle %0d", first);
    endtask

    // The ring_clk cycles after which both clocks return to the same phase, and the clk cycles in them
    function automatic int phase_period(output int clk_cycles);
        longint clk_ps;
        longint ring_ps;
        clk_ps = 2 * longint'($rtoi(clk_period * 500.0 + 0.5));
        ring_ps = longint'($rtoi(RING_PERIOD * 1000.0 + 0.5));
        for (int n = 1; n <= 5000; n++)
            if (n * ring_ps % clk_ps == 0) begin
                clk_cycles = int'(n * ring_ps / clk_ps);
                return n;
            end
        return 0;
    endfunction

    task automatic test_bist();
        logic [91:0] status;
        logic [91:0] want;
        string faults;
        logic [18:0] fail_mask;
        int started;
        int first_taken;
        int period_ring;
        int period_clk;
        int steps;
        if (!$value$plusargs("sram_fault=%s", faults) || !$value$plusargs("bist_fail=%h", fail_mask))
            finish_fail("the bist run needs +sram_fault=PATH:BIT,... and +bist_fail=MASK");
        power_up(200.0);
        prepare_segment("bist", 0);
        stream_segment(1);
        check_segment_status('1);

        // After an idle, with faults, and samples arriving
        wait_cycles(400);
        sram_fault_pkg::armed = 1'b1;
        run_bist(BIST_BURST, 1'b0, 0, -1, status);
        sram_fault_pkg::armed = 1'b0;
        expect_fail = fail_mask;
        want = status_word(4'd0, fail_mask, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 8'd0, 4'd0, 4'd0, 4'd0);
        check_status(status, want, ~lane_flags() & ~saturation_flags(), "BIST with faults");

        // Starts with a lone sample, from the idle at sample index 0 (see LONE SAMPLES)
        bist_with_lone_samples();

        // Without faults: the next start clears the result, and a coefficient write is rejected. The filler runs
        // from mid-run on, and the first block after the run tells the cycle of its first sample.
        set_levels(level_shift, level_mute, 1'b1);
        sb_mode = 0;
        run_bist(BIST_FILLER, 1'b1, 0, -1, status);
        started = bist_start_ring;
        first_sample_after_bist(first_taken);
        expect_fail = '0;
        want = status_word(4'd0, '0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 8'd0, 4'd0, 4'd0, 4'd0);
        check_status(status, want, ~lane_flags() & ~saturation_flags(), "BIST without faults");
        wait_cycles(600);

        // The same faults after a passing run. It starts a whole number of common clock periods after the run before,
        // so it ends on the same cycle relative to its start. Sample 0 of bist seg1 comes in the first cycle that
        // took a sample then, and must be neither discarded nor lost.
        set_levels(level_shift, level_mute, 1'b1);
        period_ring = phase_period(period_clk);
        if (period_ring == 0)
            finish_fail($sformatf("clk at %0.3f ns never returns to the phase of ring_clk", clk_period));
        steps = (ring_cycle + 100 - started) / period_ring + 1;
        load_case("bist", 1);
        sram_fault_pkg::armed = 1'b1;
        run_bist(BIST_QUIET, 1'b0, started + steps * period_ring, first_taken + steps * period_clk, status);
        sram_fault_pkg::armed = 1'b0;
        read_status(status);
        expect_fail = fail_mask;
        want = status_word(4'd0, fail_mask, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 8'd0, 4'd0, 4'd0, 4'd0);
        check_status(status, want, ~lane_flags() & ~saturation_flags(), "BIST with faults after a passing run");

        // The rest of bist seg1 after the coefficients are loaded again, with its suppressed blocks
        prepare_segment("bist", 1);
        if (!config_restart)
            fail("bist seg1 should restart");
        scoreboard_start(1, 1'b0);
        play_segment(cycle + 2, 1'b0, '0, first_valid_line() + 1);
        finish_segment(1);
        check_segment_status('1);

        // Start after streaming, seg1's coefficients and blocks still in the top's SRAMs
        // Word 0 must differ from the background 0, so that a read of address 0 ahead of the march would fail.
        if (!coef_known || coef_loaded[0] === '0)
            finish_fail("bist seg1: coefficient word 0 is not loaded or is zero, so the start after streaming would find the store at its background");
        set_levels(level_shift, level_mute, 1'b1);
        run_bist(BIST_QUIET, 1'b0, 0, -1, status);
        want = status_word(4'd0, '0, 1'b1, 1'b0, expect_refused, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 8'd0, {4{expect_refused}}, 4'd0, 4'd0);
        check_status(status, want, ~lane_flags() & ~saturation_flags(), "BIST start after streaming with loaded coefficients");
        $display("BIST start after streaming with loaded coefficients (word 0 %h): done %b, fail bits %h",
                 coef_loaded[0], status[47], status[66:48]);
    endtask

    // A reset keeps the coefficient store, so the cases after one use the loaded set.
    task automatic same_coefficients();
        foreach (coef_file[q])
            if (coef_file[q] !== coef_loaded[q])
                finish_fail($sformatf("%s seg%0d: other coefficients than the loaded ones", case_name, segment));
    endtask

    function automatic logic [2:0] other_shift(input logic [2:0] avoid);
        for (int s = 1; s < 8; s++)
            if (3'(s) != avoid && s != 4)
                return 3'(s);
        return 3'd1;
    endfunction

    // The status that an update loads while the core is in reset or has just left it: every core bit cleared.
    function automatic logic [91:0] reset_status();
        return status_word(4'd0, '0, 1'b0, 1'b0, expect_refused, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 8'd0, {4{expect_refused}}, 4'd0, 4'd0);
    endfunction

    // Two updates during rst_n, both refused. The second comes more than 8 ring_clk cycles into the reset, so
    // the status that it loads is that of the core in reset, and the ring is left holding held.
    task automatic core_reset_with_updates(input logic [91:0] held, input string what);
        logic [91:0] status;
        rst_n = 1'b0;
        repeat (2) ring_next();
        ring_pulse(1'b0);
        repeat (8) ring_next();
        ring_pulse(1'b0);
        expect_refused = 1'b1;
        ring_shift_word(held, status);
        check_status(status, reset_status(), '1, what);
        repeat (3) ring_next();
        rst_n = 1'b1;
        core_reset_done();
    endtask

    task automatic test_reset_core();
        logic [91:0] ignored;
        logic [91:0] status;
        logic [91:0] held;
        logic [2:0] next_shift;
        logic [3:0] next_mute;
        logic [2:0] bad_shift;
        bit defaults;

        power_up(200.0);
        prepare_segment("reset", 0);
        stream_segment(1);
        check_segment_status('1);
        peek_config("reset", 1);
        next_shift = peek_words[2][2:0];
        next_mute = peek_words[3][3:0];
        defaults = next_shift == SHIFT_RESET && next_mute == 4'd0;
        bad_shift = other_shift(next_shift);

        // Odd count: the last command before rst_n is a coefficient write that would corrupt the store if replayed.
        // It is rejected while the filler streams, so cmd_rejected is set until the reset.
        sb_mode = 0;
        filler_on = 1'b1;
        wait_cycles(300);
        if (toggles % 2 == 1)
            ring_access(idle_control(), 1'b1, ignored);
        ring_access(control(6'd9, ~coef_loaded[9], 1'b1, bad_shift, 1'b0, 1'b0, 4'b1001, 4'd0), 1'b1, ignored);
        ring_shift_word(control(6'd0, 48'd0, 1'b0, next_shift, 1'b0, 1'b0, next_mute, 4'd0), ignored);
        $display("rst_n after %0d updates, mid-traffic", toggles);
        core_reset(RESET_NS);
        filler_on = 1'b0;
        load_case("reset", 1);
        same_coefficients();
        clear_pending = config_restart;
        scoreboard_start(1, 1'b0);
        ring_busy = 1'b1;
        fork
            play_segment(core_release + START_WAIT - first_valid_line(), 1'b0, '0);
            begin
                ring_wait_until(ring_core_release + START_WAIT);
                ring_pulse(1'b1);
                ring_shift_word(control(6'd0, 48'd0, 1'b0, next_shift, 1'b0, 1'b0, next_mute, 4'd0), status);
                check_status(status, reset_status(), '1, "update at the minimum wait after rst_n");
                ring_busy = 1'b0;
            end
        join
        level_shift = next_shift;
        level_mute = next_mute;
        finish_segment(1);
        check_segment_status('1);

        // Even count: a BIST start before rst_n, and two updates during it
        sb_mode = 0;
        filler_on = 1'b1;
        wait_cycles(300);
        if (toggles % 2 == 0)
            ring_access(idle_control(), 1'b1, ignored);
        ring_access(control(6'd0, 48'd0, 1'b0, bad_shift, 1'b1, 1'b0, 4'b0110, 4'd0), 1'b1, ignored);
        held = control(6'd9, ~coef_loaded[9], 1'b1, bad_shift, 1'b0, 1'b0, 4'b0110, 4'd0);
        ring_shift_word(held, ignored);
        $display("rst_n after %0d updates, mid-traffic, with updates during it", toggles);
        core_reset_with_updates(held, "update during rst_n");
        filler_on = 1'b0;
        scoreboard_start(1, 1'b0);
        if (defaults) begin
            // No update until the stream is out, since any update would carry the levels that the reset must restore.
            clear_pending = 1'b0;
            play_segment(core_release + START_WAIT - first_valid_line(), 1'b0, '0);
        end else begin
            $display("reset seg1 has other levels than the reset values, so an update precedes it");
            ring_wait_until(ring_core_release + START_WAIT);
            set_levels(next_shift, next_mute, 1'b0);
            clear_pending = 1'b0;
            play_segment(cycle + 2, 1'b0, '0);
        end
        finish_segment(1);
        check_segment_status(~lane_flags());

        // Odd count again, with every lane muted by the last update and no update after rst_n, so that a replay
        // stays in place for the whole stream. Counted from power-up, this reset and the second one follow an even
        // and an odd number of updates, so a request toggle that kept its state through a reset replays before one.
        if (!defaults)
            finish_fail("reset seg1 must use the reset levels for a stream with no update after rst_n");
        sb_mode = 0;
        filler_on = 1'b1;
        wait_cycles(300);
        if (toggles % 2 == 1)
            ring_access(idle_control(), 1'b1, ignored);
        ring_access(control(6'd9, ~coef_loaded[9], 1'b1, bad_shift, 1'b0, 1'b0, 4'b1111, 4'd0), 1'b1, ignored);
        repeat (8) ring_next();
        $display("rst_n after %0d updates, mid-traffic, with no update after it", toggles);
        core_reset(RESET_NS);
        filler_on = 1'b0;
        scoreboard_start(1, 1'b0);
        clear_pending = 1'b0;
        play_segment(core_release + START_WAIT - first_valid_line(), 1'b0, '0);
        finish_segment(1);
        check_segment_status(~lane_flags());
    endtask

    task automatic test_reset_both();
        logic [91:0] probe;
        logic [91:0] first;
        logic [91:0] second;
        logic [91:0] ignored;
        bit defaults;

        power_up(RESET_NS);
        prepare_segment("reset", 0);
        stream_segment(1);
        check_segment_status('1);
        sb_mode = 0;
        filler_on = 1'b1;
        wait_cycles(300);
        both_resets(RESET_NS);
        filler_on = 1'b0;
        load_case("reset", 2);
        same_coefficients();
        clear_pending = config_restart;
        defaults = config_shift == SHIFT_RESET && config_mute == 4'd0;
        scoreboard_start(1, 1'b0);
        ring_busy = 1'b1;
        fork
            if (defaults)
                play_segment(core_release + START_WAIT - first_valid_line(), 1'b0, '0);
            begin
                ring_wait_until(ring_release + START_WAIT);
                probe = {$urandom, $urandom, $urandom} | 92'd1;
                ring_shift_word(probe, first);
                check_status(first, '0, '1, "ring after both resets");
                ring_shift_word(control(6'd0, 48'd0, 1'b0, config_shift, 1'b0, 1'b0, config_mute, 4'd0), second);
                check_status(second, probe, '1, "ring shift at the minimum wait");
                ring_pulse(1'b1);
                level_shift = config_shift;
                level_mute = config_mute;
                ring_busy = 1'b0;
            end
        join
        if (!defaults)
            play_segment(cycle + 2, 1'b0, '0);
        finish_segment(1);
        check_segment_status('1);
    endtask

    task automatic play_until_block(input int index, input int from_line, output int next_line);
        next_line = block_line(index) + 1;
        play(from_line, next_line, cycle + 2);
        while (play_on)
            @(posedge clk);
        while (sb_next <= index && cycle < line_cycle[block_line(index)] + LATENCY + 40)
            @(posedge clk);
        if (sb_next <= index)
            fail($sformatf("block n = %0d was not delivered", blocks[index][31:16]));
    endtask

    // RING RESET SPLIT
    // An update within one ring_clk cycle of the start of the ring reset must be taken whole or refused whole,
    // by every node, and one sampled more than a cycle after the start must be ignored. Each node clears its
    // own copy of the ring reset, so one copy falling after the request edge while the others fall before it
    // must not split an update. The four-state runs bind tb/ring_reset_skew.sv, which makes one node's copy
    // fall SKEW_NS late and shows every node's core-side control in ring_skew_pkg. Other runs say that they
    // did not judge this. Times are given from the edge that samples ring_update, and the request edge, at
    // which every node that accepted the update toggles its request, is two periods later.
    localparam realtime SKEW_NS = 75.0;
    localparam int SPLIT_STEPS = 28;
    localparam realtime SPLIT_STEP_NS = RING_PERIOD / 8.0;
    localparam realtime SPLIT_FIRST_NS = -1.5 * RING_PERIOD + 2.1;  // no fall on a ring_clk edge
    localparam logic [5:0] SPLIT_ADDRESS = 6'd63;

    function automatic string signed_ns(input realtime value);
        return $sformatf("%s%0.1f", value < 0 ? "-" : "+", value < 0 ? -value : value);
    endfunction

    function automatic string node_name(input int node);
        return node == 0 ? "top" : $sformatf("u_part%0d", node - 1);
    endfunction

    // Core-side control of every node: 0 kept, 1 took the whole update, 2 anything else
    function automatic int split_outcome(input int node, input int writes, input int clears [0:3], output string seen);
        bit kept;
        bit took;
        if (node == 0) begin
            seen = $sformatf("requant_shift %0d, %0d coefficient writes", ring_skew_pkg::requant_shift,
                             ring_skew_pkg::coef_writes - writes);
            kept = ring_skew_pkg::requant_shift === 3'd3 && ring_skew_pkg::coef_writes == writes;
            took = ring_skew_pkg::requant_shift === 3'd4 && ring_skew_pkg::coef_writes == writes + 1
                   && ring_skew_pkg::coef_address === SPLIT_ADDRESS && ring_skew_pkg::coef_word === coef_loaded[SPLIT_ADDRESS];
        end else begin
            seen = $sformatf("lane_mute %b, %0d clears", ring_skew_pkg::lane_mute[node - 1],
                             ring_skew_pkg::lane_clears[node - 1] - clears[node - 1]);
            kept = ring_skew_pkg::lane_mute[node - 1] === 1'b0 && ring_skew_pkg::lane_clears[node - 1] == clears[node - 1];
            took = ring_skew_pkg::lane_mute[node - 1] === 1'b1 && ring_skew_pkg::lane_clears[node - 1] == clears[node - 1] + 1;
        end
        return kept ? 0 : took ? 1 : 2;
    endfunction

    task automatic restore_split_levels(input logic [91:0] old_control, input string what);
        logic [91:0] ignored;
        int clears [0:3];
        string seen;
        ring_access(old_control, 1'b1, ignored);
        repeat (4) ring_next();
        foreach (clears[i])
            clears[i] = ring_skew_pkg::lane_clears[i];
        for (int node = 0; node < 5; node++)
            if (split_outcome(node, ring_skew_pkg::coef_writes, clears, seen) != 0)
                finish_fail($sformatf("ring reset split: %s: %s does not hold the old control (%s)", what, node_name(node), seen));
    endtask

    task automatic ring_reset_split();
        logic [91:0] old_control;
        logic [91:0] new_control;
        logic [91:0] ignored;
        realtime offset;
        realtime sample_edge;
        realtime request_edge;
        int late;
        int drive;
        int writes;
        int clears [0:3];
        int outcome [0:4];
        string seen [0:4];
        string falls;
        string outcomes;
        int early;
        int judged;
        int taken;
        int exposed;
        bit split;

        if (!ring_skew_pkg::bound) begin
            $display("ring reset split: NOT JUDGED, no node's ring reset is skewed");
            return;
        end
        old_control = control(6'd0, 48'd0, 1'b0, 3'd3, 1'b0, 1'b0, 4'b0000, 4'd0);
        new_control = control(SPLIT_ADDRESS, coef_loaded[SPLIT_ADDRESS], 1'b1, 3'd4, 1'b0, 1'b0, 4'b1111, 4'b1111);
        restore_split_levels(old_control, "before the first update");
        judged = 0;
        taken = 0;
        exposed = 0;
        for (int k = 0; k < SPLIT_STEPS; k++) begin
            late = k % 5;
            offset = SPLIT_FIRST_NS + k * SPLIT_STEP_NS;
            ring_skew_pkg::node = late;
            ring_skew_pkg::late_ns = SKEW_NS;
            -> ring_skew_pkg::arm;
            ring_shift_word(new_control, ignored);
            writes = ring_skew_pkg::coef_writes;
            foreach (clears[i])
                clears[i] = ring_skew_pkg::lane_clears[i];

            // The update is driven in ring_clk cycle drive, and so sampled by the edge that starts cycle drive + 1.
            drive = ring_cycle + 3;
            sample_edge = RING_PHASE + drive * RING_PERIOD;
            request_edge = sample_edge + 2 * RING_PERIOD;
            fork
                begin
                    ring_wait_until(drive);
                    ring_next();
                    ring_update = 1'b1;
                    ring_next();
                    ring_update = 1'b0;
                end
                begin
                    #(sample_edge + offset - $realtime);
                    ring_reset(RESET_NS);
                end
            join
            ring_wait_until(ring_release + START_WAIT);

            // Judged at the minimum wait, well after the request edge
            falls = "";
            early = 0;
            for (int node = 0; node < 5; node++) begin
                falls = {falls, " ", signed_ns(ring_skew_pkg::fell[node] - sample_edge)};
                if (node != late && ring_skew_pkg::fell[node] < request_edge - 0.5)
                    early++;
                outcome[node] = split_outcome(node, writes, clears, seen[node]);
            end
            if (early == 4 && ring_skew_pkg::fell[late] > request_edge + 0.5)
                exposed++;
            split = 1'b0;
            outcomes = "";
            for (int node = 0; node < 5; node++) begin
                split |= outcome[node] != outcome[0];
                outcomes = {outcomes, $sformatf("%s%s %s", node == 0 ? "" : ", ", node_name(node),
                                                outcome[node] == 0 ? "kept the old control" :
                                                outcome[node] == 1 ? "took the update" : $sformatf("holds %s", seen[node]))};
            end
            falls = $sformatf("ring_rst_n at %s ns, %s late, node resets at%s ns (request edge %s)", signed_ns(offset),
                              node_name(late), falls, signed_ns(request_edge - sample_edge));
            if (split || outcome[0] == 2)
                fail($sformatf("ring reset split: %s: %s", falls, outcomes));
            else if (offset < -RING_PERIOD && outcome[0] != 0)
                fail($sformatf("ring reset split: %s: an update sampled more than one ring_clk cycle after the reset started was taken",
                               falls));
            else
                $display("ring reset split: %s: %s by every node", falls, outcome[0] == 1 ? "taken whole" : "ignored");
            judged++;
            taken += !split && outcome[0] == 1;
            if (outcome[0] != 0 || split)
                restore_split_levels(old_control, $sformatf("after the update with ring_rst_n at %s ns", signed_ns(offset)));
        end
        ring_skew_pkg::node = -1;
        -> ring_skew_pkg::arm;
        level_shift = 3'd3;
        level_mute = 4'd0;
        $display("ring reset split: %0d updates judged, %0d taken whole by every node, %0d with one node's reset after the request edge and the other four before it",
                 judged, taken, exposed);
        if (exposed == 0)
            fail("ring reset split: no update had one node's reset after the request edge and the other four before it");
    endtask

    task automatic test_reset_ring();
        logic [91:0] probe;
        logic [91:0] first;
        logic [91:0] second;
        logic [2:0] shift_of [0:1];
        logic [3:0] mute_of [0:1];
        logic [3:0] seen;
        int state;
        int target;
        int offset;
        int line;
        int block;

        power_up(200.0);
        prepare_segment("workload", 0);
        if (block_count < 24)
            finish_fail("the reset_ring run needs 24 blocks of the workload case");

        // ring_rst_n alone while blocks stream
        scoreboard_start(1, 1'b1);
        clear_pending = 1'b0;
        play(0, block_line(9) + 1, cycle + 2);
        while (sb_delivered < 2)
            @(posedge clk);
        #(3.3);
        ring_reset(RESET_NS);
        ring_wait_until(ring_release + START_WAIT);
        probe = {$urandom, $urandom, $urandom} | 92'd1;
        ring_shift_word(probe, first);
        check_status(first, '0, '1, "ring after ring_rst_n");
        ring_shift_word(idle_control(), second);
        check_status(second, probe, '1, "ring shift at the minimum wait");
        ring_pulse(1'b1);
        while ((play_on || sb_next < 10) && cycle < line_cycle[block_line(0)] + 14 * 64 + LATENCY)
            @(posedge clk);
        for (int b = 0; b < 10; b++)
            if (block_mute[b] !== 4'd0)
                fail($sformatf("block n = %0d has lanes %b muted", blocks[b][31:16], block_mute[b]));

        // ring_rst_n starting in each ring_clk cycle of an update handshake, twice, so that a taken update is seen
        // in both directions. All bits of requant_shift change, and all lanes muted hide its new value.
        shift_of[0] = level_shift;
        mute_of[0] = 4'b0000;
        shift_of[1] = ~level_shift;
        mute_of[1] = 4'b1111;
        state = 0;
        line = block_line(9) + 1;
        block = 10;
        for (int i = 0; i < 12; i++) begin
            offset = i / 2;
            target = 1 - state;
            ring_shift_word(control(6'd0, 48'd0, 1'b0, shift_of[target], 1'b0, 1'b0, mute_of[target], 4'd0), first);
            if (i > 0)
                check_status(first, probe, '1, "ring shift at the minimum wait");
            ring_next();
            ring_update = 1'b1;
            fork
                begin
                    ring_next();
                    ring_update = 1'b0;
                end
                begin
                    repeat (offset) @(posedge ring_clk);
                    #(offset > 0 ? RING_DRIVE + 5.0 : 5.0);
                    ring_reset(RESET_NS);
                end
            join
            ring_wait_until(ring_release + START_WAIT);
            probe = {$urandom, $urandom, $urandom} | 92'd1;
            ring_shift_word(probe, first);
            check_status(first, '0, '1, "ring after ring_rst_n");
            play_until_block(block, line, line);
            seen = block_mute[block];
            if (seen === mute_of[0])
                state = 0;
            else if (seen === mute_of[1])
                state = 1;
            else
                fail($sformatf("ring_rst_n %0d ring_clk cycles after the update cycle: lanes muted %b", offset, seen));
            $display("ring_rst_n %0d ring_clk cycles after the update cycle: the core %s", offset,
                     state == target ? "took the update" : "kept the old value");
            level_shift = shift_of[state];
            level_mute = mute_of[state];
            block++;
        end
        play(line, stim_length, cycle + 2);
        finish_segment(1);
        for (int b = block; b < block_count; b++)
            if (block_mute[b] !== mute_of[state])
                fail($sformatf("block n = %0d has lanes %b muted, expected %b", blocks[b][31:16], block_mute[b], mute_of[state]));
        check_segment_status(~lane_flags() & ~saturation_flags());

        // An update split by one node's late ring reset, from the idle (see RING RESET SPLIT)
        ring_reset_split();
    endtask

    // INPUT SATURATION
    localparam int LAST_WRITE = FIRST_WRITE + 63;
    localparam int STATUS_AGE = 8;          // ring_clk cycles from an event to an update that must see it
    localparam int CLEAR_MARGIN = 20;       // clk cycles from an update's edge by which its command has acted
    localparam int CHIRP_ROWS = 1040;       // samples after which every history row holds the chirp

    function automatic int clamping_block(input int lane, input bit last);
        int found;
        found = -1;
        for (int b = 0; b < block_count; b++)
            if (block_clamps[b][lane] === 1'b1 && (last || found < 0))
                found = b;
        return found;
    endfunction

    // The block by which every lane that the segment clamps has clamped
    function automatic int all_lanes_block();
        logic [3:0] seen;
        seen = '0;
        for (int b = 0; b < block_count; b++) begin
            seen |= block_clamps[b][3:0];
            if (seen == config_input_saturation)
                return b;
        end
        return -1;
    endfunction

    // Lanes at their limit in the word written in cycle at of the loaded case played from cycle start, or -1
    function automatic int written_lanes(input int start, input int at);
        int position;
        int lanes;
        for (int b = 0; b < block_count; b++) begin
            position = at - (start + block_line(b) + FIRST_WRITE);
            if (position >= 0 && position < 64) begin
                lanes = 0;
                for (int lane = 0; lane < 4; lane++)
                    if (at_limit(expect_words[b * 64 + written_channel(position)][16 * lane +: 16]))
                        lanes |= 1 << lane;
                return lanes;
            end
        end
        return -1;
    endfunction

    function automatic int edge_cycle(input realtime at);
        return int'($floor(at / clk_period + 0.5));
    endfunction

    // An update whose edge comes at least STATUS_AGE ring_clk cycles after cycle at ends
    task automatic update_after(input int at);
        while (cycle <= at)
            @(posedge clk);
        update_not_before = $realtime + STATUS_AGE * RING_PERIOD;
        ring_pulse(1'b1);
        update_not_before = 0;
    endtask

    function automatic logic [91:0] clamp_status(input logic [3:0] lanes, input logic [7:0] drops);
        return status_word(lanes, '0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, lanes != 4'd0, 1'b0, drops != 8'd0, drops,
                           4'd0, 4'd0, 4'd0);
    endfunction

    // Seg0: each lane clamps alone, and the update after it reads the status and clears it while the stream
    // goes on. The blocks that lane 3 clamps are all dropped for back-pressure and must count all the same.
    // Seg1: an update reaches clk in one cycle, in which clear_status acts, and requant_shift is new from the
    // next cycle, which requantizes the word written in the cycle after. The first word at a new shift is
    // therefore written two cycles after the clear. A first update measures the cycles from an update's edge to
    // that word, and a later one is placed so that its clear acts in the cycle of a lone clamp.
    task automatic test_input_saturation();
        logic [91:0] status;
        logic [91:0] clear_all;
        int first [0:3];
        int last [0:3];
        int start;
        int dropped;
        int target;
        int update_cycle;
        int lag;
        realtime edge_time;

        power_up(200.0);
        prepare_segment("input_saturation", 0);
        for (int lane = 0; lane < 4; lane++) begin
            first[lane] = clamping_block(lane, 1'b0);
            last[lane] = clamping_block(lane, 1'b1);
            if (first[lane] < 1)
                finish_fail($sformatf("input_saturation seg0: lane %0d clamps in no block after the first", lane));
        end
        clear_all = control(6'd0, 48'd0, 1'b0, level_shift, 1'b0, 1'b1, level_mute, 4'hf);
        ring_shift_word(clear_all, status);
        clear_pending = 1'b0;
        start = cycle + 2;

        // Block first[3] - 1 is held from its channel 10 until 34 cycles before the block after last[3] starts.
        dropped = last[3] - first[3] + 1;
        stall_count = 0;
        add_stall(first[3] - 1, 10, dropped * 64 - 34, start);
        scoreboard_start(2, 1'b0);
        play(0, stim_length, start);
        for (int lane = 0; lane < 4; lane++) begin
            update_after(start + block_line(last[lane]) + LAST_WRITE);
            update_cycle = edge_cycle(last_update_edge);
            if (lane < 3 && start + block_line(first[lane + 1]) + FIRST_WRITE < update_cycle + CLEAR_MARGIN)
                finish_fail($sformatf("input_saturation seg0: lane %0d clamps before the clear in cycle %0d has acted",
                                      lane + 1, update_cycle));
            ring_shift_word(lane < 3 ? clear_all : idle_control(), status);
            check_status(status, clamp_status(4'd1 << lane, lane == 3 ? 8'(dropped) : 8'd0),
                         lane == 0 ? ~lane_flags() : '1, $sformatf("input_saturation seg0, lane %0d clamping alone", lane));
        end
        finish_segment(2);
        stall_count = 0;
        if (sb_missing != dropped)
            fail($sformatf("input_saturation seg0: %0d blocks dropped, expected the %0d that lane 3 clamps",
                           sb_missing, dropped));
        read_status(status);
        check_status(status, clamp_status(4'd0, 8'd0), '1, "input_saturation seg0 end");

        // Seg1, first update: clear_status and shift 7 in the middle of the blocks that clamp everywhere. Its
        // first word at the new shift gives the cycles from an update's edge to that word.
        prepare_segment("input_saturation", 1);
        target = -1;
        for (int b = 0; b < block_count && target < 0; b++)
            if (block_clamps[b][7:4] != 4'd0 && block_clamps[b + 1][7:4] != 4'd0 && block_clamps[b + 2][7:4] != 4'd0)
                target = b + 1;
        if (target < 0)
            finish_fail("input_saturation seg1: no three blocks in a row clamp in every channel");
        ring_shift_word(control(6'd0, 48'd0, 1'b0, 3'd7, 1'b0, 1'b1, level_mute, 4'd0), status);
        start = cycle + 2;
        switch_exact = 1'b1;
        switch_cycles.delete();
        scoreboard_start(3, 1'b0);
        play(0, stim_length, start);
        update_not_before = (start + block_line(target) + FIRST_WRITE + 28 - 0.5) * clk_period;
        ring_pulse(1'b1);
        update_not_before = 0;
        level_shift = 3'd7;
        update_cycle = edge_cycle(last_update_edge);
        ring_shift_word(control(6'd0, 48'd0, 1'b0, 3'd0, 1'b0, 1'b1, level_mute, 4'd0), status);
        while (switch_cycles.size() == 0 && cycle < update_cycle + 2 * LATENCY)
            @(posedge clk);
        if (switch_cycles.size() == 0)
            finish_fail("input_saturation seg1: no word was written at requant_shift 7");
        lag = switch_cycles[0] - update_cycle;
        $display("input_saturation seg1: update edge in cycle %0d, first word at the new shift written in cycle %0d",
                 update_cycle, switch_cycles[0]);

        // Second update: reads the first one's outcome, clears, and returns to shift 0
        update_after(switch_cycles[0]);
        level_shift = 3'd0;
        ring_shift_word(control(6'd0, 48'd0, 1'b0, 3'd7, 1'b0, 1'b1, level_mute, 4'd0), status);
        check_status(status, clamp_status(written_lanes(start, switch_cycles[0] - 2) | written_lanes(start, switch_cycles[0] - 1), 8'd0),
                     '1, "input_saturation seg1, clamps in the cycle of clear_status and after it");

        // Third update: clear_status and shift 7 on the edge whose clear acts in the cycle of a lone clamp
        update_cycle = -1;
        for (int n = int'($ceil(($realtime + 3 * RING_PERIOD - RING_PHASE) / RING_PERIOD)); update_cycle < 0; n++) begin
            edge_time = RING_PHASE + n * RING_PERIOD;
            if (edge_cycle(edge_time) + lag >= start + stim_length)
                finish_fail("input_saturation seg1: no update edge puts clear_status in the cycle of a lone clamp");
            if (written_lanes(start, edge_cycle(edge_time) + lag - 2) > 0 && written_lanes(start, edge_cycle(edge_time) + lag - 1) == 0)
                update_cycle = edge_cycle(edge_time);
        end
        update_not_before = edge_time - 1.0;
        ring_pulse(1'b1);
        update_not_before = 0;
        if (edge_cycle(last_update_edge) != update_cycle)
            finish_fail($sformatf("bench: the update edge came in cycle %0d, not %0d", edge_cycle(last_update_edge), update_cycle));
        while (switch_cycles.size() < 3 && cycle < update_cycle + 2 * LATENCY)
            @(posedge clk);
        if (switch_cycles.size() != 3 || switch_cycles[2] != update_cycle + lag)
            finish_fail($sformatf("input_saturation seg1: %0d shift changes, the last in cycle %0d, expected the third in cycle %0d",
                                  switch_cycles.size(), switch_cycles[$], update_cycle + lag));
        $display("input_saturation seg1: clear_status acts in cycle %0d, in which lanes %b clamp, and lanes %b clamp in the next",
                 switch_cycles[2] - 2, 4'(written_lanes(start, switch_cycles[2] - 2)), 4'(written_lanes(start, switch_cycles[2] - 1)));

        // Fourth update reads the lone clamp and clears it, and the fifth sees it cleared
        ring_shift_word(control(6'd0, 48'd0, 1'b0, 3'd7, 1'b0, 1'b1, level_mute, 4'd0), status);
        update_after(switch_cycles[2]);
        ring_shift_word(idle_control(), status);
        check_status(status, clamp_status(4'(written_lanes(start, switch_cycles[2] - 2)), 8'd0), '1,
                     "input_saturation seg1, a lone clamp in the cycle of clear_status");
        read_status(status);
        check_status(status, clamp_status(4'd0, 8'd0), '1, "input_saturation seg1, clear_status after the last clamp");
        finish_segment(3);
        if (switch_cycles.size() != 3)
            fail($sformatf("input_saturation seg1: %0d shift changes, expected 3", switch_cycles.size()));
    endtask

    // Run after test_input_saturation, from a new power-up, since sign-off takes twelve runs at most.
    // Every lane clamps, then rst_n alone in mid-traffic: the first update allowed after it must load the bits
    // cleared. Seg3 restarts with lane 2 clamping in its suppressed blocks alone, which must set nothing. Seg4
    // sets every lane again, then ring_rst_n alone keeps the bits and both resets at the minimum length clear them.
    task automatic test_input_saturation_reset();
        logic [91:0] status;
        logic [91:0] ignored;
        int start;
        int pause_line;

        // RST_N ALONE
        power_up(200.0);
        prepare_segment("input_saturation", 2);
        if (all_lanes_block() < 0 || config_input_saturation != 4'hf)
            finish_fail("input_saturation seg2: not every lane clamps");
        start = cycle + 2;
        clear_pending = 1'b0;
        scoreboard_start(1, 1'b0);
        play(0, stim_length, start);
        update_after(start + block_line(all_lanes_block()) + LAST_WRITE);
        ring_shift_word(idle_control(), status);
        check_status(status, clamp_status(4'hf, 8'd0), ~lane_flags(), "input_saturation seg2, every lane clamped");
        while (play_on && samples < CHIRP_ROWS)
            @(posedge clk);
        if (!play_on)
            finish_fail("input_saturation seg2 ends before rst_n");
        $display("rst_n in mid-traffic, sample %0d", samples);
        core_reset(RESET_NS);
        play_on = 1'b0;
        sb_mode = 0;

        // The ring still holds shift 0 for the suppressed blocks. Output blocks run at the segment's shift.
        load_case("input_saturation", 3);
        same_coefficients();
        pause_line = suppressed_end_line();
        scoreboard_start(1, 1'b0);
        play(0, pause_line + 1, core_release + START_WAIT - first_valid_line());
        ring_wait_until(ring_core_release + START_WAIT);
        ring_pulse(1'b1);
        level_shift = 3'd0;
        ring_shift_word(control(6'd0, 48'd0, 1'b0, config_shift, 1'b0, 1'b0, config_mute, 4'hf), status);
        check_status(status, reset_status(), '1, "input_saturation, update at the minimum wait after rst_n");
        while (play_on)
            @(posedge clk);
        while (cycle <= line_cycle[pause_line] + LAST_WRITE)
            @(posedge clk);
        ring_pulse(1'b1);
        repeat (6) ring_next();
        level_shift = config_shift;
        level_mute = config_mute;
        play(pause_line + 1, stim_length, cycle + 2);
        finish_segment(1);
        check_segment_status('1);

        // RING_RST_N ALONE, THEN BOTH
        prepare_segment("input_saturation", 4);
        if (config_shift != 3'd0 || config_mute != 4'd0 || config_input_saturation != 4'hf)
            finish_fail("input_saturation seg4 must clamp every lane with the levels that a cleared ring loads");
        start = cycle + 2;
        clear_pending = 1'b0;
        scoreboard_start(1, 1'b0);
        play(0, stim_length, start);
        update_after(start + block_line(all_lanes_block()) + LAST_WRITE);
        ring_shift_word(idle_control(), status);
        check_status(status, clamp_status(4'hf, 8'd0), '1, "input_saturation seg4, every lane clamped");
        if (!play_on)
            finish_fail("input_saturation seg4 ends before ring_rst_n");
        ring_reset(RESET_NS);
        ring_wait_until(ring_release + START_WAIT);
        ring_pulse(1'b1);
        ring_shift_word(idle_control(), status);
        check_status(status, clamp_status(4'hf, 8'd0), '1, "input_saturation, update at the minimum wait after ring_rst_n");
        if (!play_on)
            finish_fail("input_saturation seg4 ends before both resets");
        both_resets(RESET_NS);
        play_on = 1'b0;
        sb_mode = 0;
        ring_wait_until(ring_release + START_WAIT);
        ring_pulse(1'b1);
        ring_shift_word(idle_control(), status);
        check_status(status, reset_status(), '1, "input_saturation, update at the minimum wait after both resets");
        $display("input_saturation seg4: %0d blocks delivered before both resets", sb_delivered);
    endtask

    // SCAN MODE
    // scan_mode alone opens every clock gate, while the flops still take functional data. Every gate must pass
    // every clk edge of the stretch, judged cycle by cycle at the gate's clock output, which is its wrapper's
    // gclk. A word gate of stage 0 also opens on its own select bit once in 32 edges, so the stretch is longer
    // than that and no cycle goes unjudged. The edges are those that the bench's clock-gate model counts (see
    // GATED CLOCKS). Where the simulator has another model of the cell the gates are not judged and the run says
    // so, but the core reset and the checked segment after the stretch still are.
    localparam int SCAN_CYCLES = 100;
    localparam int SCAN_STOPPED = 4;        // cycles without an edge that count a gate as stopped before the stretch
    localparam int TOP_GATES = 5;           // input, reorder and BIST groups, framer skid and output
    localparam int PART_GATES = 61;         // root gate and 60 word gates

    bit scan_judged = 1'b0;
    longint scan_marks [$];

    // The wrapper holds the cell as u_gate, so the wrapper's own path is the cell's without its last name.
    function automatic string gate_name(input string path);
        for (int at = path.len() - 1; at > 0; at--)
            if (path[at] == ".")
                return path.substr(0, at - 1);
        return path;
    endfunction

    // Partition 0 to 3, or 4 for the top
    function automatic int gate_region(input string path);
        for (int part = 0; part < 4; part++)
            if (find_text(path, $sformatf(".u_part%0d.", part)) >= 0)
                return part;
        return 4;
    endfunction

    task automatic find_scan_gates();
        int found [0:4];
        int expected;
        string counts;
        if (gate_watch_pkg::where.size() == 0) begin
            $display("scan mode: NOT JUDGED, no clock-gate model counts its edges");
            return;
        end
        foreach (found[r])
            found[r] = 0;
        foreach (gate_watch_pkg::where[g])
            found[gate_region(gate_watch_pkg::where[g])]++;
        counts = "";
        for (int r = 0; r < 5; r++) begin
            expected = r == 4 ? TOP_GATES : PART_GATES;
            counts = {counts, $sformatf(", %s %0d", r == 4 ? "top" : $sformatf("u_part%0d", r), found[r])};
            if (found[r] < expected)
                finish_fail($sformatf("scan mode: %0d clock gates found in %s, the design holds %0d", found[r],
                                      r == 4 ? "the top" : $sformatf("u_part%0d", r), expected));
        end
        $display("scan mode: %0d clock gates judged%s", gate_watch_pkg::where.size(), counts);
        scan_judged = 1'b1;
    endtask

    task automatic mark_scan_gates();
        foreach (gate_watch_pkg::edges[g])
            scan_marks[g] = gate_watch_pkg::edges[g];
    endtask

    // Returns at the falling edge after the last edge of the stretch, with scan_mode low again.
    task automatic scan_stretch(input int length);
        int wrong [$];
        int first_cycle [$];
        longint first_edges [$];
        longint edges;
        int stopped;
        int failed;

        // Gates stopped before the stretch
        foreach (gate_watch_pkg::where[g]) begin
            wrong.push_back(0);
            first_cycle.push_back(-1);
            first_edges.push_back(0);
            scan_marks.push_back(0);
        end
        @(negedge clk);
        mark_scan_gates();
        repeat (SCAN_STOPPED) @(negedge clk);
        if (scan_judged) begin
            stopped = 0;
            foreach (gate_watch_pkg::edges[g])
                if (gate_watch_pkg::edges[g] == scan_marks[g])
                    stopped++;
            $display("scan mode: %0d of %0d clock gates stopped before the stretch", stopped, gate_watch_pkg::where.size());
            if (stopped == 0)
                fail("scan mode: no clock gate was stopped before the stretch, so it shows no test enable");
        end

        // Stretch
        @(posedge clk);
        #(drive_ns);
        ports_checked = 1'b0;
        sb_mode = 0;
        scan_mode = 1'b1;
        $display("scan_mode high from cycle %0d for %0d cycles", cycle + 1, length);
        @(negedge clk);
        mark_scan_gates();
        repeat (length) begin
            @(negedge clk);
            foreach (gate_watch_pkg::edges[g]) begin
                edges = gate_watch_pkg::edges[g] - scan_marks[g];
                if (edges != 1) begin
                    if (wrong[g] == 0) begin
                        first_cycle[g] = cycle;
                        first_edges[g] = edges;
                    end
                    wrong[g]++;
                end
            end
            mark_scan_gates();
        end
        scan_mode = 1'b0;

        if (!scan_judged)
            return;
        failed = 0;
        foreach (wrong[g])
            if (wrong[g] > 0) begin
                failed++;
                fail($sformatf("scan mode: clock gate %s passed %0d clk edges in cycle %0d, expected 1, and was wrong in %0d of %0d cycles",
                               gate_name(gate_watch_pkg::where[g]), first_edges[g], first_cycle[g], wrong[g], length));
            end
        if (failed == 0)
            $display("scan mode: all %0d clock gates passed every clk edge of the %0d cycles", gate_watch_pkg::where.size(), length);
    endtask

    // The stretch comes in an idle, with every partition clock stopped at its root. The FFT counters and select
    // registers move during it while the top's schedule does not, so the core reset at its minimum length must
    // bring them back in step before the next checked segment.
    task automatic test_scan_mode();
        logic [91:0] ignored;
        logic [91:0] status;
        logic [2:0] next_shift;
        logic [3:0] next_mute;

        power_up(200.0);
        find_scan_gates();
        prepare_segment("reset", 0);
        stream_segment(1);
        check_segment_status('1);
        peek_config("reset", 1);
        next_shift = peek_words[2][2:0];
        next_mute = peek_words[3][3:0];
        ring_shift_word(control(6'd0, 48'd0, 1'b0, next_shift, 1'b0, 1'b0, next_mute, 4'd0), ignored);
        wait_cycles(DRAIN_LIMIT + SWEEP_LAST);

        scan_stretch(SCAN_CYCLES);
        ports_checked = 1'b1;
        core_reset(RESET_NS);

        load_case("reset", 1);
        same_coefficients();
        clear_pending = config_restart;
        scoreboard_start(1, 1'b0);
        ring_busy = 1'b1;
        fork
            play_segment(core_release + START_WAIT - first_valid_line(), 1'b0, '0);
            begin
                ring_wait_until(ring_core_release + START_WAIT);
                ring_pulse(1'b1);
                ring_shift_word(control(6'd0, 48'd0, 1'b0, next_shift, 1'b0, 1'b0, next_mute, 4'd0), status);
                check_status(status, reset_status(), '1, "update at the minimum wait after scan mode and rst_n");
                ring_busy = 1'b0;
            end
        join
        level_shift = next_shift;
        level_mute = next_mute;
        finish_segment(1);
        check_segment_status('1);
    endtask

    // MAIN
    // Both resets fall just after the start, so that they act from any start state.
    initial begin
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #0.5;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        if ($value$plusargs("max_errors=%d", max_errors))
            $display("pfb_tb: stops after %0d errors", max_errors);
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        $display("pfb_tb: run %s, clk period %0.3f ns", test_name, clk_period);
        if (test_name == "workload")
            test_workload();
        else if (test_name == "idle")
            test_idle();
        else if (test_name == "backpressure")
            test_backpressure();
        else if (test_name == "pattern")
            test_pattern();
        else if (test_name == "ring")
            test_ring();
        else if (test_name == "bist")
            test_bist();
        else if (test_name == "reset_core")
            test_reset_core();
        else if (test_name == "reset_ring")
            test_reset_ring();
        else if (test_name == "reset_both")
            test_reset_both();
        else if (test_name == "saturate")
            test_saturate();
        else if (test_name == "input_saturation") begin
            test_input_saturation();
            test_input_saturation_reset();
        end
        else if (test_name == "scan_mode")
            test_scan_mode();
        else
            finish_fail({"unknown run ", test_name});
        wait_cycles(10);
        report_releases();
        if (errors > 0)
            finish_fail($sformatf("%0d errors", errors));
        $display("BENCH PASS");
        $finish;
    end

endmodule
