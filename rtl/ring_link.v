// Control and status handshakes between a ring node and the core clock.
module ring_link #(
    parameter CTL_W  = 8,
    parameter STAT_W = 8
) (
    input  wire              ring_clk,
    input  wire              ring_rst_n,
    input  wire              core_rst_ring_n,  // core reset, released on ring_clk
    input  wire              clk,
    input  wire              rst_n,
    input  wire              upd,
    input  wire [CTL_W-1:0]  seg_ctl,
    output reg               refused,
    output reg  [STAT_W-1:0] stat_snap,
    output reg               ctl_load,
    output wire [CTL_W-1:0]  ctl_data,
    input  wire [STAT_W-1:0] stat_core
);

    // CONTROL, RING SIDE

    reg  [CTL_W-1:0] ctl_hold;
    reg              ctl_pending;
    reg              ctl_req;
    reg              core_ready;
    wire             ctl_ack_ring;
    wire             ctl_busy;
    wire             ctl_accept;

    // An accepted update is in flight: the ring reset does not stop it, so every node that accepted it on
    // one edge toggles its request on the next. Only a core reset drops it.
    always @(posedge ring_clk or negedge core_rst_ring_n) begin
        if (!core_rst_ring_n)
            core_ready <= 1'b0;
        else
            core_ready <= 1'b1;
    end

    assign ctl_busy   = ctl_pending | (ctl_req != ctl_ack_ring);
    assign ctl_accept = upd & core_ready & !ctl_busy;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            refused <= 1'b0;
        else
            refused <= upd & !(core_ready & !ctl_busy);
    end

    always @(posedge ring_clk) begin
        if (ctl_accept)
            ctl_hold <= seg_ctl;
    end

    always @(posedge ring_clk or negedge core_rst_ring_n) begin
        if (!core_rst_ring_n)
            ctl_pending <= 1'b0;
        else
            ctl_pending <= ctl_accept;
    end

    always @(posedge ring_clk or negedge core_rst_ring_n) begin
        if (!core_rst_ring_n)
            ctl_req <= 1'b0;
        else if (ctl_pending)
            ctl_req <= !ctl_req;
    end

    // CONTROL, CORE SIDE

    wire ctl_req_core;
    reg  ctl_ack;

    cell_sync u_ctl_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ctl_req),
        .q     (ctl_req_core)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctl_ack  <= 1'b0;
            ctl_load <= 1'b0;
        end else begin
            ctl_ack  <= ctl_req_core;
            ctl_load <= ctl_req_core != ctl_ack;
        end
    end

    assign ctl_data = ctl_hold;

    cell_sync u_ctl_ack_sync (
        .clk   (ring_clk),
        .rst_n (core_rst_ring_n),
        .d     (ctl_ack),
        .q     (ctl_ack_ring)
    );

    // STATUS, CORE SIDE

    reg  [STAT_W-1:0] stat_hold;
    reg               stat_req;
    reg               stat_ack;
    wire              stat_ack_core;
    wire              stat_req_ring;
    wire              stat_capture;

    assign stat_capture = stat_ack_core == stat_req;

    always @(posedge clk) begin
        if (stat_capture)
            stat_hold <= stat_core;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stat_req <= 1'b0;
        else if (stat_capture)
            stat_req <= !stat_req;
    end

    cell_sync u_stat_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (stat_ack),
        .q     (stat_ack_core)
    );

    // STATUS, RING SIDE

    cell_sync u_stat_req_sync (
        .clk   (ring_clk),
        .rst_n (core_rst_ring_n),
        .d     (stat_req),
        .q     (stat_req_ring)
    );

    always @(posedge ring_clk or negedge core_rst_ring_n) begin
        if (!core_rst_ring_n) begin
            stat_ack  <= 1'b0;
            stat_snap <= {STAT_W{1'b0}};
        end else if (stat_req_ring != stat_ack) begin
            stat_ack  <= !stat_ack;
            stat_snap <= stat_hold;
        end
    end

endmodule
