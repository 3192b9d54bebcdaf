`timescale 1ns/1ps

module reset_x_tb;

    localparam real RING_PERIOD = 50.0;
    localparam real RING_PHASE = 17.3;
    localparam real RESET_NS = 3 * RING_PERIOD;   // minimum low time of both resets
    localparam int LATENCY = 205;                 // last sample to last channel
    localparam int SWEEP_LAST = 65;               // last sweep position after a block's last sample
    localparam int DRAIN_LIMIT = 256;             // partition clocks after the last sample or sweep

    // A partition's clock may run until 65 + 256 cycles after a block's last sample, and whatever it moves
    // reaches the outputs within the fixed latency. The watch covers both, so that an unknown left anywhere in
    // the datapath shows at the outputs before it ends.
    localparam int WATCH_CYCLES = SWEEP_LAST + DRAIN_LIMIT + LATENCY;

    real clk_period;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n;
    logic ring_rst_n;
    wire [63:0] out_data;
    wire [5:0] out_channel;
    wire out_first;
    wire out_valid;
    wire ring_so;
    wire [8:0] scan_out;

    // Data and scan inputs stay unknown throughout, so that they cannot hide an unknown control state.
    pfb_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_data     (64'bx),
        .in_valid    (1'b0),
        .out_data    (out_data),
        .out_channel (out_channel),
        .out_first   (out_first),
        .out_valid   (out_valid),
        .out_ready   (1'b1),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .ring_si     (1'bx),
        .ring_shift  (1'b0),
        .ring_update (1'b0),
        .ring_so     (ring_so),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (9'bx),
        .scan_out    (scan_out)
    );

    // CLOCKS
    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 7.14;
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

    // CHECKS
    int unknown = 0;
    int checked = 0;

    task automatic check_outputs(input string when);
        checked++;
        if ($isunknown({out_valid, out_first, out_channel, ring_so})) begin
            unknown++;
            if (unknown <= 10)
                $display("ERROR %s at %0.2f ns: out_valid %b out_first %b out_channel %b ring_so %b",
                         when, $realtime, out_valid, out_first, out_channel, ring_so);
        end
    endtask

    // Both resets come out of an unknown level, so that their falling edge acts on the all-X state.
    initial begin
        #0.5;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        check_outputs("at release");
        repeat (WATCH_CYCLES) begin
            @(negedge clk);
            check_outputs("after release");
        end
        if (checked != WATCH_CYCLES + 1)
            $error("reset_x_tb: %0d of %0d checks ran", checked, WATCH_CYCLES + 1);
        if (unknown > 0) begin
            $display("RESET X FAIL: a control output was unknown in %0d of %0d checks", unknown, checked);
            $error("reset_x_tb: unknown control output after reset");
        end else
            $display("RESET X PASS: control outputs known in all %0d checks after %0.0f ns of both resets, clk %0.3f ns",
                     checked, RESET_NS, clk_period);
        $finish;
    end

endmodule
