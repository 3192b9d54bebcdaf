// Ring segment of the partition and its control and status copies in the core.
module part_ring (
    input  wire ring_clk,
    input  wire ring_rst_n,
    input  wire clk,            // ungated
    input  wire rst_n,
    input  wire ring_si,
    input  wire ring_shift,
    input  wire ring_update,
    output wire ring_so,
    input  wire filter_clamp,
    input  wire fft_clamp,
    output reg  lane_mute
);

    // CORE RESET IN RING_CLK

    wire core_rst_ring_n;

    reset_sync u_core_reset (
        .clk       (ring_clk),
        .rst_in_n  (rst_n),
        .rst_out_n (core_rst_ring_n)
    );

    // HANDSHAKES

    wire       refused;
    wire [1:0] status_snap;
    wire       ctl_load;
    wire [1:0] ctl_data;
    reg  [7:0] segment;
    reg        filter_sat;
    reg        fft_sat;

    ring_link #(
        .CTL_W  (2),
        .STAT_W (2)
    ) u_link (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .core_rst_ring_n (core_rst_ring_n),
        .clk             (clk),
        .rst_n           (rst_n),
        .upd             (ring_update),
        .seg_ctl         (segment[1:0]),
        .refused         (refused),
        .stat_snap       (status_snap),
        .ctl_load        (ctl_load),
        .ctl_data        (ctl_data),
        .stat_core       ({fft_sat, filter_sat})
    );

    // SEGMENT
    // An update wins over a shift in the same cycle.

    reg update_refused;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            segment <= 8'h00;
        else if (ring_update)
            segment <= {5'b00000, update_refused, status_snap};
        else if (ring_shift)
            segment <= {ring_si, segment[7:1]};
    end

    assign ring_so = segment[0];

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            update_refused <= 1'b0;
        else if (refused)
            update_refused <= 1'b1;
    end

    // CONTROL COPIES

    reg clear_status;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_mute    <= 1'b0;
            clear_status <= 1'b0;
        end else begin
            if (ctl_load)
                lane_mute <= ctl_data[1];
            clear_status <= ctl_load & ctl_data[0];
        end
    end

    // STICKY STATUS
    // These run on the ungated clock so that a clear is never missed while
    // the datapath clock is stopped. An event in the clear cycle is kept.

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_sat <= 1'b0;
            fft_sat    <= 1'b0;
        end else begin
            filter_sat <= (filter_sat & !clear_status) | filter_clamp;
            fft_sat    <= (fft_sat & !clear_status) | fft_clamp;
        end
    end

endmodule
