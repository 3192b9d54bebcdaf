// The requantizer with the reorder unit that reads its capture flags, joined as in pfb_top.
module requant_reorder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // requantizer
    input  wire [2:0]   requant_shift,
    input  wire         clear_status,
    input  wire [111:0] fft_data,
    input  wire         fft_valid,
    input  wire         fft_first,
    output wire         capture_valid,
    output wire         shift_valid,
    output wire [63:0]  word,
    output wire         saturation,
    output wire [3:0]   input_saturation,

    // reorder
    input  wire         sweep_start,
    input  wire         sweep_output,
    output wire         gclk,
    output wire         word_write,
    output wire         read_valid,
    output wire         read_first,
    output wire [5:0]   read_channel,
    output wire [63:0]  read_data,
    input  wire         transfer,
    input  wire         discard,
    input  wire         late,
    input  wire         bist_busy,
    input  wire         bist_valid,
    input  wire         bist_write,
    input  wire [7:0]   bist_addr,
    input  wire         bist_background,
    output wire [1:0]   bist_mismatch,
    output wire         overflow,
    output wire [7:0]   drop_count,
    output wire         reorder_busy
);

    wire capture_first;

    top_requant #(
        .FFT_WIDTH (14)
    ) u_requant (
        .clk              (clk),
        .gclk             (gclk),
        .rst_n            (rst_n),
        .requant_shift    (requant_shift),
        .clear_status     (clear_status),
        .fft_data         (fft_data),
        .fft_valid        (fft_valid),
        .fft_first        (fft_first),
        .capture_valid    (capture_valid),
        .capture_first    (capture_first),
        .shift_valid      (shift_valid),
        .word             (word),
        .word_write       (word_write),
        .saturation       (saturation),
        .input_saturation (input_saturation)
    );

    top_reorder u_reorder (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .gclk            (gclk),
        .sweep_start     (sweep_start),
        .sweep_output    (sweep_output),
        .capture_valid   (capture_valid),
        .capture_first   (capture_first),
        .shift_valid     (shift_valid),
        .word            (word),
        .word_write      (word_write),
        .read_valid      (read_valid),
        .read_first      (read_first),
        .read_channel    (read_channel),
        .read_data       (read_data),
        .transfer        (transfer),
        .discard         (discard),
        .late            (late),
        .bist_busy       (bist_busy),
        .bist_valid      (bist_valid),
        .bist_write      (bist_write),
        .bist_addr       (bist_addr),
        .bist_background (bist_background),
        .bist_mismatch   (bist_mismatch),
        .clear_status    (clear_status),
        .overflow        (overflow),
        .drop_count      (drop_count),
        .busy            (reorder_busy)
    );

endmodule
