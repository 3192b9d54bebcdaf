// Reset synchronizers and the reset stages that release every node on one edge.
module top_reset (
    input  wire       clk,
    input  wire       ring_clk,
    input  wire       rst_n,
    input  wire       ring_rst_n,
    output reg        core_rst_n,       // input, schedule, coefficients, BIST and ring node
    output reg        output_rst_n,     // requantizer and reorder
    output reg        framer_rst_n,
    output reg  [3:0] part_rst_n,
    output reg        ring_node_rst_n,  // top ring segment
    output reg  [3:0] part_ring_rst_n,
    output wire       core_rst_ring_n   // rst_n released on ring_clk
);

    // SYNCHRONIZERS

    wire core_sync_n;
    wire ring_sync_n;

    reset_sync u_core_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .rst_out_n (core_sync_n)
    );

    reset_sync u_ring_sync (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .rst_out_n (ring_sync_n)
    );

    reset_sync u_core_ring_sync (
        .clk       (ring_clk),
        .rst_in_n  (rst_n),
        .rst_out_n (core_rst_ring_n)
    );

    // DISTRIBUTION STAGES

    // One register per destination, so the top's units and all four partitions leave reset on the same edge
    // without one register driving reset trees across the die. Only the synchronizers see the pin: these
    // registers are cleared by the synchronized reset, so each can sit beside the logic it serves while
    // assertion stays asynchronous and release is a full-period path from the synchronizer.
    always @(posedge clk or negedge core_sync_n) begin
        if (!core_sync_n) begin
            core_rst_n   <= 1'b0;
            output_rst_n <= 1'b0;
            framer_rst_n <= 1'b0;
            part_rst_n   <= 4'b0000;
        end else begin
            core_rst_n   <= 1'b1;
            output_rst_n <= 1'b1;
            framer_rst_n <= 1'b1;
            part_rst_n   <= 4'b1111;
        end
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_node_rst_n <= 1'b0;
            part_ring_rst_n <= 4'b0000;
        end else begin
            ring_node_rst_n <= ring_sync_n;
            part_ring_rst_n <= {4{ring_sync_n}};
        end
    end

endmodule
