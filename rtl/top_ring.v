// Top ring segment, its transfers to clk and the command decode.
module top_ring #(
    parameter FFT_WIDTH = 14
) (
    input  wire        ring_clk,
    input  wire        ring_rst_n,       // top ring node
    input  wire        ring_live,        // ring reset taken on ring_clk, one edge ahead of ring_rst_n
    input  wire        core_rst_ring_n,
    input  wire        clk,
    input  wire        rst_n,

    // ring pins and partition ring wires
    input  wire        ring_si,
    input  wire        ring_shift,
    input  wire        ring_update,
    output reg         node_shift,
    output reg         node_update,
    output wire        segment_out,      // to u_part0.ring_si

    // core side
    input  wire        datapath_busy,
    input  wire        bist_busy,
    input  wire [37:0] status,
    output reg  [2:0]  requant_shift,
    output wire        coef_write_go,
    output wire [5:0]  coef_write_addr,
    output wire [47:0] coef_write_word,
    output wire        bist_start_go,
    output wire        clear_status,
    output reg         cmd_rejected
);

    localparam REQUANT_RESET = FFT_WIDTH - 8;

    // RING INPUT REGISTERS
    // node_update is the update of all five nodes. It takes ring_update only while ring_live is high, so it
    // changes on ring_clk edges alone and every node reads the same value. The nodes' reset registers sample
    // ring_live on the same edge as these registers, so the last update let through is accepted by every node
    // at the edge at which their ring reset asserts, ahead of the clear.

    reg ring_si_in;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            node_shift  <= 1'b0;
            node_update <= 1'b0;
            ring_si_in  <= 1'b0;
        end else begin
            node_shift  <= ring_live & ring_shift & !ring_update;
            node_update <= ring_live & ring_update;
            ring_si_in  <= ring_si;
        end
    end

    // SEGMENT

    reg  [59:0] segment;
    reg         update_refused;
    wire        refused;
    wire [37:0] snapshot;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            segment <= 60'd0;
        else if (node_update)
            segment <= {21'd0, snapshot[37:13], update_refused, snapshot[12:0]};
        else if (node_shift)
            segment <= {ring_si_in, segment[59:1]};
    end

    assign segment_out = segment[0];

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            update_refused <= 1'b0;
        else if (refused)
            update_refused <= 1'b1;
    end

    // TRANSFERS

    wire        control_load;
    wire [59:0] control;

    ring_link #(
        .CTL_W  (60),
        .STAT_W (38)
    ) u_link (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .core_rst_ring_n (core_rst_ring_n),
        .clk             (clk),
        .rst_n           (rst_n),
        .upd             (node_update),
        .seg_ctl         (segment),
        .refused         (refused),
        .stat_snap       (snapshot),
        .ctl_load        (control_load),
        .ctl_data        (control),
        .stat_core       (status)
    );

    // COMMANDS

    // Held control data is read only in the cycle of control_load.
    wire idle   = !datapath_busy & !bist_busy;
    wire write  = control_load & control[5];
    wire bist   = control_load & control[1];

    assign coef_write_go   = write & idle;
    assign coef_write_addr = control[59:54];
    assign coef_write_word = control[53:6];
    assign bist_start_go   = bist & idle;
    assign clear_status    = control_load & control[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            requant_shift <= REQUANT_RESET;
            cmd_rejected  <= 1'b0;
        end else begin
            if (control_load)
                requant_shift <= control[4:2];
            if ((write | bist) & !idle)
                cmd_rejected <= 1'b1;
            else if (clear_status)
                cmd_rejected <= 1'b0;
        end
    end

endmodule
