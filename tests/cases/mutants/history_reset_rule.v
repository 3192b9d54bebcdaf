// The sample history with rd_valid held low during reset, as the top's rd_valid register holds it.
module history_reset_rule (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] smp_data,
    input  wire        smp_valid,
    input  wire [9:0]  smp_index,
    input  wire        rd_valid,
    input  wire        rd_first,
    input  wire [9:0]  rd_base,
    input  wire        bist_active,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [7:0]  bist_addr,
    input  wire        bist_pattern,
    output wire [63:0] sample,
    output wire        sample_valid,
    output wire        sample_first
);

    wire read_request = rd_valid & rst_n;

    part_history u_history (
        .clk          (clk),
        .rst_n        (rst_n),
        .smp_data     (smp_data),
        .smp_valid    (smp_valid),
        .smp_index    (smp_index),
        .rd_valid     (read_request),
        .rd_first     (rd_first),
        .rd_base      (rd_base),
        .bist_active  (bist_active),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_addr    (bist_addr),
        .bist_pattern (bist_pattern),
        .sample       (sample),
        .sample_valid (sample_valid),
        .sample_first (sample_first)
    );

endmodule
