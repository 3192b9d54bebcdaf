// Channel partition: sample history, polyphase filter and 64-point FFT of one lane.
module pfb_part #(
    parameter FFT_WIDTH = 14
) (
    input  wire                   clk,
    input  wire                   ring_clk,
    input  wire                   rst_n,
    input  wire                   ring_rst_n,
    input  wire [15:0]            smp_data,
    input  wire                   smp_valid,
    input  wire [9:0]             smp_index,
    input  wire                   rd_valid,
    input  wire                   rd_first,
    input  wire [9:0]             rd_base,
    input  wire [47:0]            coef_data,
    output wire [2*FFT_WIDTH-1:0] fft_data,
    output wire                   fft_valid,
    output wire                   fft_first,
    input  wire                   ctl_run,
    input  wire                   bist_en,
    input  wire                   bist_write,
    input  wire                   bist_read,
    input  wire [7:0]             bist_addr,
    input  wire                   bist_invert,
    output wire [3:0]             bist_fail,
    input  wire                   ring_si,
    output wire                   ring_so,
    input  wire                   ring_shift,
    input  wire                   ring_update,
    input  wire                   scan_en,
    input  wire                   scan_mode,
    input  wire [2:0]             scan_in,
    output wire [2:0]             scan_out
);

    // CLOCK

    wire gclk;

    part_clock u_clock (
        .clk       (clk),
        .rst_n     (rst_n),
        .ctl_run   (ctl_run),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gclk      (gclk)
    );

    // BIST

    wire        bist_active;
    wire        bist_write_q;
    wire        bist_read_q;
    wire [7:0]  bist_addr_q;
    wire        bist_pattern;
    wire [63:0] sample;

    part_bist u_bist (
        .clk         (gclk),
        .rst_n       (rst_n),
        .bist_en     (bist_en),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_invert (bist_invert),
        .capture     (sample),
        .active      (bist_active),
        .write       (bist_write_q),
        .read        (bist_read_q),
        .addr        (bist_addr_q),
        .pattern     (bist_pattern),
        .bist_fail   (bist_fail)
    );

    // HISTORY

    wire sample_valid;
    wire sample_first;

    part_history u_history (
        .clk          (gclk),
        .rst_n        (rst_n),
        .smp_data     (smp_data),
        .smp_valid    (smp_valid),
        .smp_index    (smp_index),
        .rd_valid     (rd_valid),
        .rd_first     (rd_first),
        .rd_base      (rd_base),
        .bist_active  (bist_active),
        .bist_write   (bist_write_q),
        .bist_read    (bist_read_q),
        .bist_addr    (bist_addr_q),
        .bist_pattern (bist_pattern),
        .sample       (sample),
        .sample_valid (sample_valid),
        .sample_first (sample_first)
    );

    // FILTER

    wire [2*FFT_WIDTH-1:0] fft_in;
    wire                   fft_in_first;
    wire                   filter_clamp;
    wire                   lane_mute;

    part_filter #(
        .FFT_WIDTH (FFT_WIDTH)
    ) u_filter (
        .clk          (gclk),
        .rst_n        (rst_n),
        .coef_data    (coef_data),
        .sample       (sample),
        .sample_valid (sample_valid),
        .sample_first (sample_first),
        .lane_mute    (lane_mute),
        .fft_in       (fft_in),
        .fft_in_first (fft_in_first),
        .clamp        (filter_clamp)
    );

    // FFT

    wire fft_clamp;

    part_fft #(
        .FFT_WIDTH (FFT_WIDTH)
    ) u_fft (
        .clk         (gclk),
        .rst_n       (rst_n),
        .test_enable (scan_en | scan_mode),
        .data_in     (fft_in),
        .first_in    (fft_in_first),
        .fft_data    (fft_data),
        .fft_valid   (fft_valid),
        .fft_first   (fft_first),
        .clamp       (fft_clamp)
    );

    // RING

    part_ring u_ring (
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .clk          (clk),
        .rst_n        (rst_n),
        .ring_si      (ring_si),
        .ring_shift   (ring_shift),
        .ring_update  (ring_update),
        .ring_so      (ring_so),
        .filter_clamp (filter_clamp),
        .fft_clamp    (fft_clamp),
        .lane_mute    (lane_mute)
    );

    // SCAN
    // The chains are stitched in the layout.

    assign scan_out = 3'b000;

    wire unused_scan = &{1'b0, scan_in};

    // ASSERTIONS
    // Both are written as plain expressions, with !== so that the unknown
    // state before the first reset edge passes in four-state simulation.

    // A read at the pins is in the operand registers three edges later, so
    // coef_data must follow rd_base by two cycles at the pins.
    assert property (@(posedge gclk) !rst_n || (sample_valid !== 1'b1 || $past(rd_valid, 3)));

    // fft_first comes exactly 83 cycles after rd_first. Verilator takes $past
    // only up to ten cycles deep, so the delay is nested as 8 x 10 + 3.
    assert property (@(posedge clk)
        !rst_n || (fft_first !== 1'b1 || $past($past($past($past($past($past($past($past($past(rd_first, 3), 10), 10), 10), 10), 10), 10), 10), 10)));

endmodule
