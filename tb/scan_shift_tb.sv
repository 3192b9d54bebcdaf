`timescale 1ns/1ps

module scan_shift_tb;

    parameter bit TOP = 1'b1;                   // pfb_top with its partitions, else pfb_part alone

    localparam int CHAINS = TOP ? 9 : 3;
    localparam int RING_CHAIN = CHAINS - 1;     // the last chain runs on ring_clk
    localparam int PATTERN = 256;               // bits checked at the output of every chain
    localparam real SHIFT_PERIOD = 50.0;
    localparam real RING_PHASE = 17.3;
    localparam real WATCHDOG_NS = 1.0e6;
    localparam int FILL_MARGIN = 4;             // shifts past the longest chain before a window opens

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = 'x;
    wire  [CHAINS-1:0] scan_out;
    logic input_value = 1'bx;                   // on every functional input

    // DESIGN
    // Functional inputs stay unknown, so that a chain cannot lean on them. Both resets are held off. A run that
    // dumps a window holds the functional inputs low instead, since an unknown input would toggle X through
    // the logic that it feeds.
    generate
        if (TOP) begin : level
            pfb_top dut (
                .clk         (clk),
                .rst_n       (1'b1),
                .in_data     ({64{input_value}}),
                .in_valid    (input_value),
                .out_data    (),
                .out_channel (),
                .out_first   (),
                .out_valid   (),
                .out_ready   (input_value),
                .ring_clk    (ring_clk),
                .ring_rst_n  (1'b1),
                .ring_si     (input_value),
                .ring_shift  (input_value),
                .ring_update (input_value),
                .ring_so     (),
                .scan_en     (1'b1),
                .scan_mode   (1'b1),
                .scan_in     (scan_in),
                .scan_out    (scan_out)
            );
        end else begin : level
            pfb_part dut (
                .clk         (clk),
                .rst_n       (1'b1),
                .ring_clk    (ring_clk),
                .ring_rst_n  (1'b1),
                .smp_data    ({16{input_value}}),
                .smp_valid   (input_value),
                .smp_index   ({10{input_value}}),
                .rd_valid    (input_value),
                .rd_first    (input_value),
                .rd_base     ({10{input_value}}),
                .coef_data   ({48{input_value}}),
                .fft_data    (),
                .fft_valid   (),
                .fft_first   (),
                .ctl_run     (input_value),
                .bist_en     (input_value),
                .bist_write  (input_value),
                .bist_read   (input_value),
                .bist_addr   ({8{input_value}}),
                .bist_invert (input_value),
                .bist_fail   (),
                .ring_si     (input_value),
                .ring_shift  (input_value),
                .ring_update (input_value),
                .ring_so     (),
                .scan_en     (1'b1),
                .scan_mode   (1'b1),
                .scan_in     (scan_in),
                .scan_out    (scan_out)
            );
        end
    endgenerate

    // CLOCKS
    always #(SHIFT_PERIOD / 2.0) clk = ~clk;

    initial begin
        #(RING_PHASE);
        forever begin
            ring_clk = 1'b1;
            #(SHIFT_PERIOD / 2.0);
            ring_clk = 1'b0;
            #(SHIFT_PERIOD / 2.0);
        end
    end

    initial begin
        #(WATCHDOG_NS);
        $error("scan_shift_tb: watchdog at %0.0f ns", WATCHDOG_NS);
        $finish;
    end

    // PATTERN
    function automatic bit pattern_bit(input int chain, input int index);
        logic [31:0] state;
        state = 32'h9e3779b9 * (chain + 1) + 32'h85ebca6b * index;
        state = state ^ (state >> 15);
        state = state * 32'h2c1b3c6d;
        state = state ^ (state >> 12);
        return state[7];
    endfunction

    // SHIFT
    // Each bit goes in at a falling edge and is taken at the next rising edge, so after k rising edges the
    // last flop of a chain of length L holds bit k - L, which is read at the falling edge that follows.
    int length [CHAINS];
    int shifts [CHAINS];
    int checked [CHAINS];
    int wrong [CHAINS];

    task automatic shift_chain(input int chain);
        logic expected;
        for (int k = 0; k < shifts[chain]; k++) begin
            if (chain == RING_CHAIN)
                @(negedge ring_clk);
            else
                @(negedge clk);
            if (k >= length[chain]) begin
                expected = pattern_bit(chain, k - length[chain]);
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    wrong[chain]++;
                    if (wrong[chain] <= 5)
                        $display("ERROR chain %0d: bit %0d is %b at scan_out after %0d shifts, expected %b",
                                 chain, k - length[chain], scan_out[chain], k, expected);
                end
            end
            scan_in[chain] = pattern_bit(chain, k);
        end
    endtask

    // WINDOW
    // With +window_file, every chain goes on shifting the pattern through a window of +window_cycles shift
    // cycles, which opens at a falling clk edge once the longest chain holds nothing but the pattern.
    string window_file = "";
    int window_cycles = 0;
    int longest = 0;

    task automatic dump_window();
        repeat (longest + FILL_MARGIN)
            @(negedge clk);
        $display("window from %0.1f to %0.1f ns, %0d shift cycles", $realtime,
                 $realtime + window_cycles * SHIFT_PERIOD, window_cycles);
        $dumpfile(window_file);
        $dumpvars(0, scan_shift_tb.level.dut);
        #(window_cycles * SHIFT_PERIOD);
        $dumpoff;
    endtask

    initial begin
        int failed;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1)
                $fatal(1, "scan_shift_tb: no length for chain %0d (+chain%0d=N)", chain, chain);
            checked[chain] = 0;
            wrong[chain] = 0;
            if (length[chain] > longest)
                longest = length[chain];
        end
        if ($value$plusargs("window_file=%s", window_file)) begin
            if (!$value$plusargs("window_cycles=%d", window_cycles) || window_cycles < 1)
                $fatal(1, "scan_shift_tb: +window_file needs +window_cycles=N");
            input_value = 1'b0;
        end
        for (int chain = 0; chain < CHAINS; chain++)
            shifts[chain] = window_file == "" ? length[chain] + PATTERN : longest + FILL_MARGIN + window_cycles + 2;

        // Test set-up. The reset synchronizers stay out of the chains and start unknown, so both clocks run
        // for four ring_clk cycles with the reset pins high before the first shift.
        repeat (4)
            @(posedge ring_clk);

        for (int chain = 0; chain < CHAINS; chain++)
            fork
                automatic int number = chain;
                shift_chain(number);
            join_none
        if (window_file != "")
            fork
                dump_window();
            join_none
        wait fork;

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], wrong[chain], checked[chain]);
            if (checked[chain] != shifts[chain] - length[chain] || wrong[chain] != 0)
                failed++;
        end
        if (failed) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
            $error("scan_shift_tb: %0d chains failed", failed);
        end else if (window_file == "")
            $display("SCAN SHIFT PASS: %0d chains, %0d bits each", CHAINS, PATTERN);
        else
            $display("SCAN SHIFT PASS: %0d chains, every bit out of a full chain checked", CHAINS);
        $finish;
    end

endmodule
