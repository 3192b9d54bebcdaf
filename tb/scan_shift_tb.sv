`timescale 1ns/1ps

module scan_shift_tb;

    parameter bit TOP = 1'b1;                   // pfb_top with its partitions, else pfb_part alone

    localparam int CHAINS = TOP ? 9 : 3;
    localparam int RING_CHAIN = CHAINS - 1;     // the last chain runs on ring_clk
    localparam int PATTERN = 256;               // bits checked at the output of every chain
    localparam real SHIFT_PERIOD = 50.0;
    localparam real RING_PHASE = 17.3;
    localparam real WATCHDOG_NS = 1.0e6;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = 'x;
    wire  [CHAINS-1:0] scan_out;

    // DESIGN
    // Functional inputs stay unknown, so that a chain cannot lean on them. Both resets are held off.
    generate
        if (TOP) begin : level
            pfb_top dut (
                .clk         (clk),
                .rst_n       (1'b1),
                .in_data     (64'bx),
                .in_valid    (1'bx),
                .out_data    (),
                .out_channel (),
                .out_first   (),
                .out_valid   (),
                .out_ready   (1'bx),
                .ring_clk    (ring_clk),
                .ring_rst_n  (1'b1),
                .ring_si     (1'bx),
                .ring_shift  (1'bx),
                .ring_update (1'bx),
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
                .smp_data    (16'bx),
                .smp_valid   (1'bx),
                .smp_index   (10'bx),
                .rd_valid    (1'bx),
                .rd_first    (1'bx),
                .rd_base     (10'bx),
                .coef_data   (48'bx),
                .fft_data    (),
                .fft_valid   (),
                .fft_first   (),
                .ctl_run     (1'bx),
                .bist_en     (1'bx),
                .bist_write  (1'bx),
                .bist_read   (1'bx),
                .bist_addr   (8'bx),
                .bist_invert (1'bx),
                .bist_fail   (),
                .ring_si     (1'bx),
                .ring_shift  (1'bx),
                .ring_update (1'bx),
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
    int checked [CHAINS];
    int wrong [CHAINS];

    task automatic shift_chain(input int chain);
        logic expected;
        for (int k = 0; k < length[chain] + PATTERN; k++) begin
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

    initial begin
        int failed;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1)
                $fatal(1, "scan_shift_tb: no length for chain %0d (+chain%0d=N)", chain, chain);
            checked[chain] = 0;
            wrong[chain] = 0;
        end

        // Test set-up. The reset synchronizers stay out of the chains and start unknown, so both clocks run
        // for four ring_clk cycles with the reset pins high before the first shift.
        repeat (4)
            @(posedge ring_clk);

        for (int chain = 0; chain < CHAINS; chain++)
            fork
                automatic int number = chain;
                shift_chain(number);
            join_none
        wait fork;

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], wrong[chain], checked[chain]);
            if (checked[chain] != PATTERN || wrong[chain] != 0)
                failed++;
        end
        if (failed) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
            $error("scan_shift_tb: %0d chains failed", failed);
        end else
            $display("SCAN SHIFT PASS: %0d chains, %0d bits each", CHAINS, PATTERN);
        $finish;
    end

endmodule
