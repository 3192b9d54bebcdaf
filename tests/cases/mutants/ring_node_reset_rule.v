// The partition's ring node under the update and reset rules of the interface specification.
module ring_node_reset_rule (
    input  wire ring_clk,
    input  wire ring_rst_n,
    input  wire clk,
    input  wire rst_n,
    input  wire ring_si,
    input  wire ring_shift,
    input  wire ring_update,
    output wire ring_so,
    input  wire filter_clamp,
    input  wire fft_clamp,
    output wire lane_mute
);

    // FIRST RING_CLK EDGE OF A CORE RESET
    // first_edge is high from a fall of rst_n up to and including the next ring_clk edge.

    reg reset_seen_n;           // rst_n at the last ring_clk edge
    reg reset_quiet_n;          // low from a fall of rst_n until a ring_clk edge with rst_n high

    always @(posedge ring_clk) begin
        reset_seen_n <= rst_n;
    end

    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n)
            reset_quiet_n <= 1'b0;
        else
            reset_quiet_n <= 1'b1;
    end

    wire first_edge = reset_seen_n & !reset_quiet_n;

    // RULES
    // No update takes that edge, and a core reset lasts until that edge at least, as the minimum length of
    // 3 ring_clk periods ensures.

    wire node_update = ring_update & !first_edge;
    wire node_rst_n  = rst_n & !first_edge;

    part_ring u_ring (
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .clk          (clk),
        .rst_n        (node_rst_n),
        .ring_si      (ring_si),
        .ring_shift   (ring_shift),
        .ring_update  (node_update),
        .ring_so      (ring_so),
        .filter_clamp (filter_clamp),
        .fft_clamp    (fft_clamp),
        .lane_mute    (lane_mute)
    );

endmodule
