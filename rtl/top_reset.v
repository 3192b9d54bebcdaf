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
    output reg        ring_live,        // ring_rst_n sampled on ring_clk: gates the top's ring input registers
    output wire       core_rst_ring_n   // rst_n released on ring_clk
);

    // SYNCHRONIZERS

    wire core_sync_n;

    reset_sync u_core_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .rst_out_n (core_sync_n)
    );

    // The ring reset is taken on one ring_clk edge for every ring node. Only ring_stage1 sees the pin; its
    // second stage, ring_live, has no reset, so it changes on ring_clk edges alone, in assertion as in release.
    // The top's ring input registers and the five node reset registers all sample it on the same edge. From
    // the edge at which they take its fall, the ring's inputs are ignored and every node is cleared, so an
    // update that the input registers took on the edge before is accepted by every node at that edge with
    // its segment still whole, and one that comes later is ignored by all of them.
    reg ring_stage1;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            ring_stage1 <= 1'b0;
        else
            ring_stage1 <= 1'b1;
    end

    always @(posedge ring_clk) begin
        ring_live <= ring_stage1;
    end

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

    // The ring node registers are cleared and released by ring_live over timed paths, so every node's ring
    // reset asserts and releases on the same ring_clk edge.
    always @(posedge ring_clk) begin
        ring_node_rst_n <= ring_live;
        part_ring_rst_n <= {4{ring_live}};
    end

endmodule
