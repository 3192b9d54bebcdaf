--- a/tb/pfb_tb.sv
+++ b/tb/pfb_tb.sv
@@ -11,6 +11,7 @@
     localparam int START_WAIT = 4;              // cycles from a reset release to the first access
     localparam int LATENCY = 205;
     localparam int FIRST_OFFER = LATENCY - 63;
+    localparam int FIRST_WRITE = 89;        // reorder write of a block's first FFT output
     localparam int MAX_ERRORS = 30;
 
     // CASE LIMITS
@@ -115,10 +116,11 @@
     // CASE DATA
     string case_name;
     int segment;
-    logic [31:0] config_words [0:8];
-    logic [31:0] peek_words [0:8];
+    logic [31:0] config_words [0:9];
+    logic [31:0] peek_words [0:9];
     logic [67:0] stim [0:MAX_LINES-1];
     logic [31:0] blocks [0:MAX_BLOCKS-1];
+    logic [7:0] block_clamps [0:MAX_BLOCKS-1];  // lanes clamped in every channel, lanes clamped at all
     logic [63:0] expect_words [0:MAX_BLOCKS*64-1];
     logic [47:0] coef_file [0:63];
     logic [47:0] coef_loaded [0:63];
@@ -132,9 +134,14 @@
     bit config_saturation;
     logic [3:0] config_filter;
     logic [3:0] config_fft;
+    logic [3:0] config_input_saturation;
+
+`ifndef CASES_DIR
+`define CASES_DIR "tests/cases"
+`endif
 
     function automatic string case_file(input string name, input int number, input string file);
-        return $sformatf("tests/cases/%s/seg%0d/%s", name, number, file);
+        return $sformatf("%s/%s/seg%0d/%s", `CASES_DIR, name, number, file);
     endfunction
 
     task automatic need_file(input string path);
@@ -157,17 +164,21 @@
             config_words[i] = 'x;
         foreach (blocks[i])
             blocks[i] = 'x;
+        foreach (block_clamps[i])
+            block_clamps[i] = 'x;
         need_file(case_file(name, number, "config.hex"));
         need_file(case_file(name, number, "coef.hex"));
         need_file(case_file(name, number, "stim.hex"));
         need_file(case_file(name, number, "blocks.hex"));
         need_file(case_file(name, number, "expect.hex"));
+        need_file(case_file(name, number, "clamps.hex"));
         $readmemh(case_file(name, number, "config.hex"), config_words);
         $readmemh(case_file(name, number, "coef.hex"), coef_file);
         $readmemh(case_file(name, number, "stim.hex"), stim);
         $readmemh(case_file(name, number, "blocks.hex"), blocks);
         $readmemh(case_file(name, number, "expect.hex"), expect_words);
-        if ($isunknown(config_words[8]))
+        $readmemh(case_file(name, number, "clamps.hex"), block_clamps);
+        if ($isunknown(config_words[9]))
             finish_fail($sformatf("%s seg%0d: config.hex is short", name, number));
         stim_length = config_words[0];
         block_count = config_words[1];
@@ -178,10 +189,13 @@
         config_saturation = config_words[6][0];
         config_filter = config_words[7][3:0];
         config_fft = config_words[8][3:0];
+        config_input_saturation = config_words[9][3:0];
         if (stim_length > MAX_LINES || block_count > MAX_BLOCKS || block_count < 1)
             finish_fail($sformatf("%s seg%0d: %0d lines and %0d blocks do not fit the bench", name, number, stim_length, block_count));
         if ($isunknown(blocks[block_count - 1]))
             finish_fail($sformatf("%s seg%0d: blocks.hex is short", name, number));
+        if ($isunknown(block_clamps[block_count - 1]))
+            finish_fail($sformatf("%s seg%0d: clamps.hex is short", name, number));
         $display("case %s seg%0d: %0d cycles, %0d blocks, shift %0d, mute %b, restart %0d",
                  name, number, stim_length, block_count, config_shift, config_mute, config_restart);
     endtask
@@ -281,7 +295,7 @@
     endtask
 
     // SCOREBOARD
-    int sb_mode = 0;                        // 0 off, 1 every block in order, 2 whole blocks may be missing
+    int sb_mode = 0;                        // 0 off, 1 every block in order, 2 whole blocks may be missing, 3 shift switch
     bit sb_mute_allowed = 1'b0;             // a lane may read all zero instead of its expected data
     int sb_next;
     int sb_word;
@@ -319,13 +333,50 @@
         return $sformatf("%h_%h_%h_%h", word[63:48], word[47:32], word[31:16], word[15:0]);
     endfunction
 
+    // SHIFT SWITCH
+    // In mode 3 updates switch requant_shift between 0, at which the case is computed, and 7, which never clamps.
+    // No word of the case is the same at both, so every written word tells its shift. The write cycles at which
+    // the shift changed are kept in order.
+    bit switch_exact;                       // the last word judged was at shift 0
+    int switch_cycles [$];
+
+    function automatic bit at_limit(input logic [15:0] lane);
+        return lane[15:8] == 8'h7f || lane[15:8] == 8'h80 || lane[7:0] == 8'h7f || lane[7:0] == 8'h80;
+    endfunction
+
+    // Channel written at position j of a block
+    function automatic int written_channel(input int position);
+        logic [5:0] forward;
+        logic [5:0] reversed;
+        forward = 6'(position);
+        for (int b = 0; b < 6; b++)
+            reversed[b] = forward[5 - b];
+        return int'(reversed);
+    endfunction
+
+    task automatic judge_switch(input int found);
+        logic [63:0] word;
+        bit exact;
+        for (int j = 0; j < 64; j++) begin
+            word = sb_words[written_channel(j)];
+            exact = word === expect_words[found * 64 + written_channel(j)];
+            for (int lane = 0; lane < 4; lane++)
+                if (!exact && at_limit(word[16 * lane +: 16]))
+                    fail($sformatf("%s seg%0d block n = %0d channel %0d: lane %0d at its limit in a word not at shift 0",
+                                   case_name, segment, blocks[found][31:16], written_channel(j), lane));
+            if (exact != switch_exact)
+                switch_cycles.push_back(line_cycle[block_line(found)] + FIRST_WRITE + j);
+            switch_exact = exact;
+        end
+    endtask
+
     task automatic finish_block();
         int found;
         int latency;
         int offer;
         logic [3:0] mute;
         found = -1;
-        if (sb_mode == 1) begin
+        if (sb_mode != 2) begin
             found = sb_next;
         end else begin
             for (int b = sb_next; b < block_count && found < 0; b++) begin
@@ -341,6 +392,8 @@
             end
             sb_missing += found - sb_next;
         end
+        if (sb_mode == 3)
+            judge_switch(found);
         mute = '0;
         if (sb_mute_allowed) begin
             for (int lane = 0; lane < 4; lane++) begin
@@ -641,13 +694,15 @@
         return control(6'd0, 48'd0, 1'b0, level_shift, 1'b0, 1'b0, level_mute, 4'd0);
     endfunction
 
-    function automatic logic [91:0] status_word(input logic [18:0] bist_fail, input logic bist_done, input logic bist_busy,
+    function automatic logic [91:0] status_word(input logic [3:0] input_saturation,
+                                               input logic [18:0] bist_fail, input logic bist_done, input logic bist_busy,
                                                input logic refused, input logic rejected, input logic discard,
                                                input logic saturation, input logic overrun, input logic overflow,
                                                input logic [7:0] drops, input logic [3:0] lane_refused,
                                                input logic [3:0] fft_sat, input logic [3:0] filter_sat);
         logic [91:0] ring;
         ring = '0;
+        ring[70:67] = input_saturation;
         ring[66:48] = bist_fail;
         ring[47] = bist_done;
         ring[46] = bist_busy;
@@ -669,7 +724,9 @@
     function automatic string status_fields(input logic [91:0] wrong);
         string text;
         text = "";
-        if (wrong[91:67] !== '0) text = {text, " top-unused"};
+        if (wrong[91:71] !== '0) text = {text, " top-unused"};
+        for (int i = 0; i < 4; i++)
+            if (wrong[67 + i] !== 1'b0) text = {text, $sformatf(" input_saturation[%0d]", i)};
         if (wrong[66:48] !== '0) text = {text, " bist_fail"};
         if (wrong[47] !== 1'b0) text = {text, " bist_done"};
         if (wrong[46] !== 1'b0) text = {text, " bist_busy"};
@@ -874,11 +931,11 @@
         while (play_on)
             @(posedge clk);
         deadline = line_cycle[block_line(block_count - 1)] + LATENCY + 20 + total_stall();
-        while (cycle < deadline && !(mode == 1 && sb_next >= block_count))
+        while (cycle < deadline && !(mode != 2 && sb_next >= block_count))
             @(posedge clk);
         while (quiet_cycles < 40)
             @(posedge clk);
-        if (mode == 1 && sb_next < block_count)
+        if (mode != 2 && sb_next < block_count)
             fail($sformatf("%s seg%0d: %0d of %0d blocks delivered", case_name, segment, sb_next, block_count));
         if (mode == 2)
             sb_missing += block_count - sb_next;
@@ -935,7 +992,7 @@
     endtask
 
     function automatic logic [91:0] segment_status();
-        return status_word(expect_fail, expect_done, 1'b0, expect_refused, expect_rejected, expect_discard,
+        return status_word(config_input_saturation, expect_fail, expect_done, 1'b0, expect_refused, expect_rejected, expect_discard,
                            config_saturation, config_overrun, sb_missing > 0, 8'(sb_missing), {4{expect_refused}},
                            config_fft, config_filter);
     endfunction
@@ -946,6 +1003,11 @@
         check_status(status, segment_status(), care, $sformatf("%s seg%0d end", case_name, segment));
     endtask
 
+    // Requantization clamps, all lanes and each lane
+    function automatic logic [91:0] saturation_flags();
+        return (92'd1 << 42) | (92'hf << 67);
+    endfunction
+
     function automatic logic [91:0] lane_flags();
         logic [91:0] mask;
         mask = '0;
@@ -1133,7 +1195,7 @@
         $display("skipped block ends in cycle %0d, the update edge follows %0.1f ns later", start + gap + 54,
                  last_update_edge - event_time);
         ring_shift_word(idle_control(), status);
-        check_status(status, 92'd1 << 41, ~lane_flags() & ~(92'd1 << 42), "ring 8 ring_clk cycles after an overrun");
+        check_status(status, 92'd1 << 41, ~lane_flags() & ~saturation_flags(), "ring 8 ring_clk cycles after an overrun");
 
         // An update too soon after another
         wait_cycles(400);
@@ -1268,8 +1330,8 @@
         run_bist(BIST_BURST, 1'b0, 0, -1, status);
         sram_fault_pkg::armed = 1'b0;
         expect_fail = fail_mask;
-        want = status_word(fail_mask, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 8'd0, 4'd0, 4'd0, 4'd0);
-        check_status(status, want, ~lane_flags() & ~(92'd1 << 42), "BIST with faults");
+        want = status_word(4'd0, fail_mask, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 8'd0, 4'd0, 4'd0, 4'd0);
+        check_status(status, want, ~lane_flags() & ~saturation_flags(), "BIST with faults");
 
         // Without faults: the next start clears the result, and a coefficient write is rejected. The filler runs
         // from mid-run on, and the first block after the run tells the cycle of its first sample.
@@ -1279,8 +1341,8 @@
         started = bist_start_ring;
         first_sample_after_bist(first_taken);
         expect_fail = '0;
-        want = status_word('0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 8'd0, 4'd0, 4'd0, 4'd0);
-        check_status(status, want, ~lane_flags() & ~(92'd1 << 42), "BIST without faults");
+        want = status_word(4'd0, '0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 8'd0, 4'd0, 4'd0, 4'd0);
+        check_status(status, want, ~lane_flags() & ~saturation_flags(), "BIST without faults");
         wait_cycles(600);
 
         // The same faults after a passing run. It starts a whole number of common clock periods after the run before,
@@ -1297,8 +1359,8 @@
         sram_fault_pkg::armed = 1'b0;
         read_status(status);
         expect_fail = fail_mask;
-        want = status_word(fail_mask, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 8'd0, 4'd0, 4'd0, 4'd0);
-        check_status(status, want, ~lane_flags() & ~(92'd1 << 42), "BIST with faults after a passing run");
+        want = status_word(4'd0, fail_mask, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 8'd0, 4'd0, 4'd0, 4'd0);
+        check_status(status, want, ~lane_flags() & ~saturation_flags(), "BIST with faults after a passing run");
 
         // The rest of bist seg1 after the coefficients are loaded again, with its suppressed blocks
         prepare_segment("bist", 1);
@@ -1326,7 +1388,7 @@
 
     // The status that an update loads while the core is in reset or has just left it: every core bit cleared.
     function automatic logic [91:0] reset_status();
-        return status_word('0, 1'b0, 1'b0, expect_refused, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 8'd0, {4{expect_refused}}, 4'd0, 4'd0);
+        return status_word(4'd0, '0, 1'b0, 1'b0, expect_refused, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 8'd0, {4{expect_refused}}, 4'd0, 4'd0);
     endfunction
 
     // Two updates during rst_n, both refused. The second comes more than 8 ring_clk cycles into the reset, so
@@ -1591,7 +1653,278 @@
         for (int b = block; b < block_count; b++)
             if (block_mute[b] !== mute_of[state])
                 fail($sformatf("block n = %0d has lanes %b muted, expected %b", blocks[b][31:16], block_mute[b], mute_of[state]));
-        check_segment_status(~lane_flags() & ~(92'd1 << 42));
+        check_segment_status(~lane_flags() & ~saturation_flags());
+    endtask
+
+    // INPUT SATURATION
+    localparam int LAST_WRITE = FIRST_WRITE + 63;
+    localparam int STATUS_AGE = 8;          // ring_clk cycles from an event to an update that must see it
+    localparam int CLEAR_MARGIN = 20;       // clk cycles from an update's edge by which its command has acted
+    localparam int CHIRP_ROWS = 1040;       // samples after which every history row holds the chirp
+
+    function automatic int clamping_block(input int lane, input bit last);
+        int found;
+        found = -1;
+        for (int b = 0; b < block_count; b++)
+            if (block_clamps[b][lane] === 1'b1 && (last || found < 0))
+                found = b;
+        return found;
+    endfunction
+
+    // The block by which every lane that the segment clamps has clamped
+    function automatic int all_lanes_block();
+        logic [3:0] seen;
+        seen = '0;
+        for (int b = 0; b < block_count; b++) begin
+            seen |= block_clamps[b][3:0];
+            if (seen == config_input_saturation)
+                return b;
+        end
+        return -1;
+    endfunction
+
+    // Lanes at their limit in the word written in cycle at of the loaded case played from cycle start, or -1
+    function automatic int written_lanes(input int start, input int at);
+        int position;
+        int lanes;
+        for (int b = 0; b < block_count; b++) begin
+            position = at - (start + block_line(b) + FIRST_WRITE);
+            if (position >= 0 && position < 64) begin
+                lanes = 0;
+                for (int lane = 0; lane < 4; lane++)
+                    if (at_limit(expect_words[b * 64 + written_channel(position)][16 * lane +: 16]))
+                        lanes |= 1 << lane;
+                return lanes;
+            end
+        end
+        return -1;
+    endfunction
+
+    function automatic int edge_cycle(input realtime at);
+        return int'($floor(at / clk_period + 0.5));
+    endfunction
+
+    // An update whose edge comes at least STATUS_AGE ring_clk cycles after cycle at ends
+    task automatic update_after(input int at);
+        while (cycle <= at)
+            @(posedge clk);
+        update_not_before = $realtime + STATUS_AGE * RING_PERIOD;
+        ring_pulse(1'b1);
+        update_not_before = 0;
+    endtask
+
+    function automatic logic [91:0] clamp_status(input logic [3:0] lanes, input logic [7:0] drops);
+        return status_word(lanes, '0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, lanes != 4'd0, 1'b0, drops != 8'd0, drops,
+                           4'd0, 4'd0, 4'd0);
+    endfunction
+
+    // Seg0: each lane clamps alone, and the update after it reads the status and clears it while the stream
+    // goes on. The blocks that lane 3 clamps are all dropped for back-pressure and must count all the same.
+    // Seg1: an update reaches clk in one cycle, in which clear_status acts, and requant_shift is new from the
+    // next cycle, which requantizes the word written in the cycle after. The first word at a new shift is
+    // therefore written two cycles after the clear. A first update measures the cycles from an update's edge to
+    // that word, and a later one is placed so that its clear acts in the cycle of a lone clamp.
+    task automatic test_input_saturation();
+        logic [91:0] status;
+        logic [91:0] clear_all;
+        int first [0:3];
+        int last [0:3];
+        int start;
+        int dropped;
+        int target;
+        int update_cycle;
+        int lag;
+        realtime edge_time;
+
+        power_up(200.0);
+        prepare_segment("input_saturation", 0);
+        for (int lane = 0; lane < 4; lane++) begin
+            first[lane] = clamping_block(lane, 1'b0);
+            last[lane] = clamping_block(lane, 1'b1);
+            if (first[lane] < 1)
+                finish_fail($sformatf("input_saturation seg0: lane %0d clamps in no block after the first", lane));
+        end
+        clear_all = control(6'd0, 48'd0, 1'b0, level_shift, 1'b0, 1'b1, level_mute, 4'hf);
+        ring_shift_word(clear_all, status);
+        clear_pending = 1'b0;
+        start = cycle + 2;
+
+        // Block first[3] - 1 is held from its channel 10 until 34 cycles before the block after last[3] starts.
+        dropped = last[3] - first[3] + 1;
+        stall_count = 0;
+        add_stall(first[3] - 1, 10, dropped * 64 - 34, start);
+        scoreboard_start(2, 1'b0);
+        play(0, stim_length, start);
+        for (int lane = 0; lane < 4; lane++) begin
+            update_after(start + block_line(last[lane]) + LAST_WRITE);
+            update_cycle = edge_cycle(last_update_edge);
+            if (lane < 3 && start + block_line(first[lane + 1]) + FIRST_WRITE < update_cycle + CLEAR_MARGIN)
+                finish_fail($sformatf("input_saturation seg0: lane %0d clamps before the clear in cycle %0d has acted",
+                                      lane + 1, update_cycle));
+            ring_shift_word(lane < 3 ? clear_all : idle_control(), status);
+            check_status(status, clamp_status(4'd1 << lane, lane == 3 ? 8'(dropped) : 8'd0),
+                         lane == 0 ? ~lane_flags() : '1, $sformatf("input_saturation seg0, lane %0d clamping alone", lane));
+        end
+        finish_segment(2);
+        stall_count = 0;
+        if (sb_missing != dropped)
+            fail($sformatf("input_saturation seg0: %0d blocks dropped, expected the %0d that lane 3 clamps",
+                           sb_missing, dropped));
+        read_status(status);
+        check_status(status, clamp_status(4'd0, 8'd0), '1, "input_saturation seg0 end");
+
+        // Seg1, first update: clear_status and shift 7 in the middle of the blocks that clamp everywhere. Its
+        // first word at the new shift gives the cycles from an update's edge to that word.
+        prepare_segment("input_saturation", 1);
+        target = -1;
+        for (int b = 0; b < block_count && target < 0; b++)
+            if (block_clamps[b][7:4] != 4'd0 && block_clamps[b + 1][7:4] != 4'd0 && block_clamps[b + 2][7:4] != 4'd0)
+                target = b + 1;
+        if (target < 0)
+            finish_fail("input_saturation seg1: no three blocks in a row clamp in every channel");
+        ring_shift_word(control(6'd0, 48'd0, 1'b0, 3'd7, 1'b0, 1'b1, level_mute, 4'd0), status);
+        start = cycle + 2;
+        switch_exact = 1'b1;
+        switch_cycles.delete();
+        scoreboard_start(3, 1'b0);
+        play(0, stim_length, start);
+        update_not_before = (start + block_line(target) + FIRST_WRITE + 28 - 0.5) * clk_period;
+        ring_pulse(1'b1);
+        update_not_before = 0;
+        level_shift = 3'd7;
+        update_cycle = edge_cycle(last_update_edge);
+        ring_shift_word(control(6'd0, 48'd0, 1'b0, 3'd0, 1'b0, 1'b1, level_mute, 4'd0), status);
+        while (switch_cycles.size() == 0 && cycle < update_cycle + 2 * LATENCY)
+            @(posedge clk);
+        if (switch_cycles.size() == 0)
+            finish_fail("input_saturation seg1: no word was written at requant_shift 7");
+        lag = switch_cycles[0] - update_cycle;
+        $display("input_saturation seg1: update edge in cycle %0d, first word at the new shift written in cycle %0d",
+                 update_cycle, switch_cycles[0]);
+
+        // Second update: reads the first one's outcome, clears, and returns to shift 0
+        update_after(switch_cycles[0]);
+        level_shift = 3'd0;
+        ring_shift_word(control(6'd0, 48'd0, 1'b0, 3'd7, 1'b0, 1'b1, level_mute, 4'd0), status);
+        check_status(status, clamp_status(written_lanes(start, switch_cycles[0] - 2) | written_lanes(start, switch_cycles[0] - 1), 8'd0),
+                     '1, "input_saturation seg1, clamps in the cycle of clear_status and after it");
+
+        // Third update: clear_status and shift 7 on the edge whose clear acts in the cycle of a lone clamp
+        update_cycle = -1;
+        for (int n = int'($ceil(($realtime + 3 * RING_PERIOD - RING_PHASE) / RING_PERIOD)); update_cycle < 0; n++) begin
+            edge_time = RING_PHASE + n * RING_PERIOD;
+            if (edge_cycle(edge_time) + lag >= start + stim_length)
+                finish_fail("input_saturation seg1: no update edge puts clear_status in the cycle of a lone clamp");
+            if (written_lanes(start, edge_cycle(edge_time) + lag - 2) > 0 && written_lanes(start, edge_cycle(edge_time) + lag - 1) == 0)
+                update_cycle = edge_cycle(edge_time);
+        end
+        update_not_before = edge_time - 1.0;
+        ring_pulse(1'b1);
+        update_not_before = 0;
+        if (edge_cycle(last_update_edge) != update_cycle)
+            finish_fail($sformatf("bench: the update edge came in cycle %0d, not %0d", edge_cycle(last_update_edge), update_cycle));
+        while (switch_cycles.size() < 3 && cycle < update_cycle + 2 * LATENCY)
+            @(posedge clk);
+        if (switch_cycles.size() != 3 || switch_cycles[2] != update_cycle + lag)
+            finish_fail($sformatf("input_saturation seg1: %0d shift changes, the last in cycle %0d, expected the third in cycle %0d",
+                                  switch_cycles.size(), switch_cycles[$], update_cycle + lag));
+        $display("input_saturation seg1: clear_status acts in cycle %0d, in which lanes %b clamp, and lanes %b clamp in the next",
+                 switch_cycles[2] - 2, 4'(written_lanes(start, switch_cycles[2] - 2)), 4'(written_lanes(start, switch_cycles[2] - 1)));
+
+        // Fourth update reads the lone clamp and clears it, and the fifth sees it cleared
+        ring_shift_word(control(6'd0, 48'd0, 1'b0, 3'd7, 1'b0, 1'b1, level_mute, 4'd0), status);
+        update_after(switch_cycles[2]);
+        ring_shift_word(idle_control(), status);
+        check_status(status, clamp_status(4'(written_lanes(start, switch_cycles[2] - 2)), 8'd0), '1,
+                     "input_saturation seg1, a lone clamp in the cycle of clear_status");
+        read_status(status);
+        check_status(status, clamp_status(4'd0, 8'd0), '1, "input_saturation seg1, clear_status after the last clamp");
+        finish_segment(3);
+        if (switch_cycles.size() != 3)
+            fail($sformatf("input_saturation seg1: %0d shift changes, expected 3", switch_cycles.size()));
+    endtask
+
+    // Every lane clamps, then rst_n alone in mid-traffic: the first update allowed after it must load the bits
+    // cleared. Seg3 restarts with lane 2 clamping in its suppressed blocks alone, which must set nothing. Seg4
+    // sets every lane again, then ring_rst_n alone keeps the bits and both resets at the minimum length clear them.
+    task automatic test_input_saturation_reset();
+        logic [91:0] status;
+        logic [91:0] ignored;
+        int start;
+        int pause_line;
+
+        // RST_N ALONE
+        power_up(200.0);
+        prepare_segment("input_saturation", 2);
+        if (all_lanes_block() < 0 || config_input_saturation != 4'hf)
+            finish_fail("input_saturation seg2: not every lane clamps");
+        start = cycle + 2;
+        clear_pending = 1'b0;
+        scoreboard_start(1, 1'b0);
+        play(0, stim_length, start);
+        update_after(start + block_line(all_lanes_block()) + LAST_WRITE);
+        ring_shift_word(idle_control(), status);
+        check_status(status, clamp_status(4'hf, 8'd0), ~lane_flags(), "input_saturation seg2, every lane clamped");
+        while (play_on && samples < CHIRP_ROWS)
+            @(posedge clk);
+        if (!play_on)
+            finish_fail("input_saturation seg2 ends before rst_n");
+        $display("rst_n in mid-traffic, sample %0d", samples);
+        core_reset(RESET_NS);
+        play_on = 1'b0;
+        sb_mode = 0;
+
+        // The ring still holds shift 0 for the suppressed blocks. Output blocks run at the segment's shift.
+        load_case("input_saturation", 3);
+        same_coefficients();
+        pause_line = suppressed_end_line();
+        scoreboard_start(1, 1'b0);
+        play(0, pause_line + 1, core_release + START_WAIT - first_valid_line());
+        ring_wait_until(ring_core_release + START_WAIT);
+        ring_pulse(1'b1);
+        level_shift = 3'd0;
+        ring_shift_word(control(6'd0, 48'd0, 1'b0, config_shift, 1'b0, 1'b0, config_mute, 4'hf), status);
+        check_status(status, reset_status(), '1, "input_saturation, update at the minimum wait after rst_n");
+        while (play_on)
+            @(posedge clk);
+        while (cycle <= line_cycle[pause_line] + LAST_WRITE)
+            @(posedge clk);
+        ring_pulse(1'b1);
+        repeat (6) ring_next();
+        level_shift = config_shift;
+        level_mute = config_mute;
+        play(pause_line + 1, stim_length, cycle + 2);
+        finish_segment(1);
+        check_segment_status('1);
+
+        // RING_RST_N ALONE, THEN BOTH
+        prepare_segment("input_saturation", 4);
+        if (config_shift != 3'd0 || config_mute != 4'd0 || config_input_saturation != 4'hf)
+            finish_fail("input_saturation seg4 must clamp every lane with the levels that a cleared ring loads");
+        start = cycle + 2;
+        clear_pending = 1'b0;
+        scoreboard_start(1, 1'b0);
+        play(0, stim_length, start);
+        update_after(start + block_line(all_lanes_block()) + LAST_WRITE);
+        ring_shift_word(idle_control(), status);
+        check_status(status, clamp_status(4'hf, 8'd0), '1, "input_saturation seg4, every lane clamped");
+        if (!play_on)
+            finish_fail("input_saturation seg4 ends before ring_rst_n");
+        ring_reset(RESET_NS);
+        ring_wait_until(ring_release + START_WAIT);
+        ring_pulse(1'b1);
+        ring_shift_word(idle_control(), status);
+        check_status(status, clamp_status(4'hf, 8'd0), '1, "input_saturation, update at the minimum wait after ring_rst_n");
+        if (!play_on)
+            finish_fail("input_saturation seg4 ends before both resets");
+        both_resets(RESET_NS);
+        play_on = 1'b0;
+        sb_mode = 0;
+        ring_wait_until(ring_release + START_WAIT);
+        ring_pulse(1'b1);
+        ring_shift_word(idle_control(), status);
+        check_status(status, reset_status(), '1, "input_saturation, update at the minimum wait after both resets");
+        $display("input_saturation seg4: %0d blocks delivered before both resets", sb_delivered);
     endtask
 
     // MAIN
@@ -1627,6 +1960,10 @@
             test_reset_both();
         else if (test_name == "saturate")
             test_saturate();
+        else if (test_name == "input_saturation")
+            test_input_saturation();
+        else if (test_name == "input_saturation_reset")
+            test_input_saturation_reset();
         else
             finish_fail({"unknown run ", test_name});
         wait_cycles(10);
