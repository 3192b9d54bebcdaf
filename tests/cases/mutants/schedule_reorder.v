// The schedule with the reorder unit that reads its sweep tags, joined as in pfb_top.
module schedule_reorder (
    input  wire        clk,
    input  wire        schedule_rst_n,
    input  wire        reorder_rst_n,
    input  wire        test_enable,

    // schedule
    input  wire        in_valid,
    input  wire        sample_valid,
    input  wire [63:0] sample_data,
    input  wire        clear_status,
    output wire        sweep_next_read,
    output wire [5:0]  sweep_next_branch,
    output wire [1:0]  sweep_bank,
    output wire [3:0]  smp_valid,
    output wire [39:0] smp_index,
    output wire [63:0] smp_data,
    output wire [3:0]  rd_valid,
    output wire [3:0]  rd_first,
    output wire [39:0] rd_base,
    output wire [3:0]  ctl_run,
    output wire        schedule_busy,
    output wire        overrun,

    // reorder
    output wire        gclk,
    input  wire        capture_valid,
    input  wire        capture_first,
    input  wire        shift_valid,
    input  wire [63:0] word,
    output wire        word_write,
    output wire        read_valid,
    output wire        read_first,
    output wire [5:0]  read_channel,
    output wire [63:0] read_data,
    input  wire        transfer,
    input  wire        discard,
    input  wire        late,
    input  wire        bist_busy,
    input  wire        bist_valid,
    input  wire        bist_write,
    input  wire [7:0]  bist_addr,
    input  wire        bist_background,
    output wire [1:0]  bist_mismatch,
    output wire        overflow,
    output wire [7:0]  drop_count,
    output wire        reorder_busy
);

    wire sweep_start;
    wire sweep_output;

    top_schedule u_schedule (
        .clk               (clk),
        .rst_n             (schedule_rst_n),
        .in_valid          (in_valid),
        .sample_valid      (sample_valid),
        .sample_data       (sample_data),
        .bist_busy         (bist_busy),
        .clear_status      (clear_status),
        .sweep_next_read   (sweep_next_read),
        .sweep_next_branch (sweep_next_branch),
        .sweep_bank        (sweep_bank),
        .sweep_start       (sweep_start),
        .sweep_output      (sweep_output),
        .smp_valid         (smp_valid),
        .smp_index         (smp_index),
        .smp_data          (smp_data),
        .rd_valid          (rd_valid),
        .rd_first          (rd_first),
        .rd_base           (rd_base),
        .ctl_run           (ctl_run),
        .busy              (schedule_busy),
        .overrun           (overrun)
    );

    top_reorder u_reorder (
        .clk             (clk),
        .rst_n           (reorder_rst_n),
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
