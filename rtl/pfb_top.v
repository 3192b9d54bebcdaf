// Four-input polyphase channelizer: four channel partitions and the shared top logic.
module pfb_top #(
    parameter FFT_WIDTH = 14
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] in_data,
    input  wire        in_valid,
    output wire [63:0] out_data,
    output wire [5:0]  out_channel,
    output wire        out_first,
    output wire        out_valid,
    input  wire        out_ready,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_si,
    input  wire        ring_shift,
    input  wire        ring_update,
    output wire        ring_so,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out
);

    localparam W = FFT_WIDTH;

    wire test_enable = scan_en | scan_mode;

    // RESETS

    wire       core_rst_n;
    wire       output_rst_n;
    wire       framer_rst_n;
    wire [3:0] part_rst_n;
    wire       ring_node_rst_n;
    wire [3:0] part_ring_rst_n;
    wire       core_rst_ring_n;
    wire       ring_live;

    top_reset u_reset (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .core_rst_n      (core_rst_n),
        .output_rst_n    (output_rst_n),
        .framer_rst_n    (framer_rst_n),
        .part_rst_n      (part_rst_n),
        .ring_node_rst_n (ring_node_rst_n),
        .part_ring_rst_n (part_ring_rst_n),
        .ring_live       (ring_live),
        .core_rst_ring_n (core_rst_ring_n)
    );

    // CONTROL AND STATUS NETS

    wire        clear_status;
    wire [2:0]  requant_shift;
    wire        coef_write_go;
    wire [5:0]  coef_write_addr;
    wire [47:0] coef_write_word;
    wire        bist_start_go;
    wire        cmd_rejected;
    wire        bist_busy;
    wire        bist_done;
    wire [18:0] bist_fail;
    wire        bist_discard;
    wire        saturation;
    wire [3:0]  input_saturation;
    wire        overrun;
    wire        overflow;
    wire [7:0]  drop_count;
    wire        schedule_busy;
    wire        reorder_busy;

    // INPUT

    wire        sample_valid;
    wire [63:0] sample_data;

    top_input u_input (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_enable  (test_enable),
        .in_data      (in_data),
        .in_valid     (in_valid),
        .bist_hold    (bist_busy | bist_start_go),
        .clear_status (clear_status),
        .sample_valid (sample_valid),
        .sample_data  (sample_data),
        .bist_discard (bist_discard)
    );

    // SCHEDULE

    wire        sweep_next_read;
    wire [5:0]  sweep_next_branch;
    wire [1:0]  sweep_bank;
    wire        sweep_start;
    wire        sweep_output;
    wire [3:0]  smp_valid;
    wire [39:0] smp_index;
    wire [63:0] smp_data;
    wire [3:0]  rd_valid;
    wire [3:0]  rd_first;
    wire [39:0] rd_base;
    wire [3:0]  ctl_run;

    top_schedule u_schedule (
        .clk               (clk),
        .rst_n             (core_rst_n),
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

    // COEFFICIENTS

    wire         bist_op_valid;
    wire         bist_op_write;
    wire [7:0]   bist_op_addr;
    wire         bist_op_background;
    wire         coef_mismatch;
    wire [191:0] coef_data;

    top_coef u_coef (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .sweep_next_read   (sweep_next_read),
        .sweep_next_branch (sweep_next_branch),
        .sweep_bank        (sweep_bank),
        .write_go          (coef_write_go),
        .write_addr        (coef_write_addr),
        .write_word        (coef_write_word),
        .bist_valid        (bist_op_valid),
        .bist_write        (bist_op_write),
        .bist_addr         (bist_op_addr),
        .bist_background   (bist_op_background),
        .bist_mismatch     (coef_mismatch),
        .coef_data         (coef_data)
    );

    // PARTITIONS

    wire [2*W-1:0] fft_data0;
    wire [2*W-1:0] fft_data1;
    wire [2*W-1:0] fft_data2;
    wire [2*W-1:0] fft_data3;
    wire [3:0]     fft_valid;
    wire [3:0]     fft_first;
    wire [3:0]     bist_en;
    wire [3:0]     bist_write;
    wire [3:0]     bist_read;
    wire [31:0]    bist_addr;
    wire [3:0]     bist_invert;
    wire [15:0]    part_fail;
    wire           node_shift;
    wire           node_update;
    wire [3:0]     part_ring_so;
    wire           segment_out;
    wire [2:0]     part_scan_out0;
    wire [2:0]     part_scan_out1;
    wire [2:0]     part_scan_out2;
    wire [2:0]     part_scan_out3;

    pfb_part u_part0 (
        .clk         (clk),
        .rst_n       (part_rst_n[0]),
        .ring_clk    (ring_clk),
        .ring_rst_n  (part_ring_rst_n[0]),
        .smp_data    (smp_data[15:0]),
        .smp_valid   (smp_valid[0]),
        .smp_index   (smp_index[9:0]),
        .rd_valid    (rd_valid[0]),
        .rd_first    (rd_first[0]),
        .rd_base     (rd_base[9:0]),
        .coef_data   (coef_data[47:0]),
        .fft_data    (fft_data0),
        .fft_valid   (fft_valid[0]),
        .fft_first   (fft_first[0]),
        .ctl_run     (ctl_run[0]),
        .bist_en     (bist_en[0]),
        .bist_write  (bist_write[0]),
        .bist_read   (bist_read[0]),
        .bist_addr   (bist_addr[7:0]),
        .bist_invert (bist_invert[0]),
        .bist_fail   (part_fail[3:0]),
        .ring_si     (segment_out),
        .ring_shift  (node_shift),
        .ring_update (node_update),
        .ring_so     (part_ring_so[0]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     ({scan_in[8], scan_in[1:0]}),
        .scan_out    (part_scan_out0)
    );

    pfb_part u_part1 (
        .clk         (clk),
        .rst_n       (part_rst_n[1]),
        .ring_clk    (ring_clk),
        .ring_rst_n  (part_ring_rst_n[1]),
        .smp_data    (smp_data[31:16]),
        .smp_valid   (smp_valid[1]),
        .smp_index   (smp_index[19:10]),
        .rd_valid    (rd_valid[1]),
        .rd_first    (rd_first[1]),
        .rd_base     (rd_base[19:10]),
        .coef_data   (coef_data[95:48]),
        .fft_data    (fft_data1),
        .fft_valid   (fft_valid[1]),
        .fft_first   (fft_first[1]),
        .ctl_run     (ctl_run[1]),
        .bist_en     (bist_en[1]),
        .bist_write  (bist_write[1]),
        .bist_read   (bist_read[1]),
        .bist_addr   (bist_addr[15:8]),
        .bist_invert (bist_invert[1]),
        .bist_fail   (part_fail[7:4]),
        .ring_si     (part_ring_so[0]),
        .ring_shift  (node_shift),
        .ring_update (node_update),
        .ring_so     (part_ring_so[1]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     ({part_scan_out0[2], scan_in[3:2]}),
        .scan_out    (part_scan_out1)
    );

    pfb_part u_part2 (
        .clk         (clk),
        .rst_n       (part_rst_n[2]),
        .ring_clk    (ring_clk),
        .ring_rst_n  (part_ring_rst_n[2]),
        .smp_data    (smp_data[47:32]),
        .smp_valid   (smp_valid[2]),
        .smp_index   (smp_index[29:20]),
        .rd_valid    (rd_valid[2]),
        .rd_first    (rd_first[2]),
        .rd_base     (rd_base[29:20]),
        .coef_data   (coef_data[143:96]),
        .fft_data    (fft_data2),
        .fft_valid   (fft_valid[2]),
        .fft_first   (fft_first[2]),
        .ctl_run     (ctl_run[2]),
        .bist_en     (bist_en[2]),
        .bist_write  (bist_write[2]),
        .bist_read   (bist_read[2]),
        .bist_addr   (bist_addr[23:16]),
        .bist_invert (bist_invert[2]),
        .bist_fail   (part_fail[11:8]),
        .ring_si     (part_ring_so[1]),
        .ring_shift  (node_shift),
        .ring_update (node_update),
        .ring_so     (part_ring_so[2]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     ({part_scan_out1[2], scan_in[5:4]}),
        .scan_out    (part_scan_out2)
    );

    pfb_part u_part3 (
        .clk         (clk),
        .rst_n       (part_rst_n[3]),
        .ring_clk    (ring_clk),
        .ring_rst_n  (part_ring_rst_n[3]),
        .smp_data    (smp_data[63:48]),
        .smp_valid   (smp_valid[3]),
        .smp_index   (smp_index[39:30]),
        .rd_valid    (rd_valid[3]),
        .rd_first    (rd_first[3]),
        .rd_base     (rd_base[39:30]),
        .coef_data   (coef_data[191:144]),
        .fft_data    (fft_data3),
        .fft_valid   (fft_valid[3]),
        .fft_first   (fft_first[3]),
        .ctl_run     (ctl_run[3]),
        .bist_en     (bist_en[3]),
        .bist_write  (bist_write[3]),
        .bist_read   (bist_read[3]),
        .bist_addr   (bist_addr[31:24]),
        .bist_invert (bist_invert[3]),
        .bist_fail   (part_fail[15:12]),
        .ring_si     (part_ring_so[2]),
        .ring_shift  (node_shift),
        .ring_update (node_update),
        .ring_so     (part_ring_so[3]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     ({part_scan_out2[2], scan_in[7:6]}),
        .scan_out    (part_scan_out3)
    );

    assign ring_so  = part_ring_so[3];
    assign scan_out = {part_scan_out3[2],
                       part_scan_out3[1:0], part_scan_out2[1:0], part_scan_out1[1:0], part_scan_out0[1:0]};

    // REQUANTIZATION

    wire        reorder_clk;
    wire        capture_valid;
    wire        capture_first;
    wire        shift_valid;
    wire [63:0] word;
    wire        word_write;

    top_requant #(
        .FFT_WIDTH (W)
    ) u_requant (
        .clk           (clk),
        .gclk          (reorder_clk),
        .rst_n         (output_rst_n),
        .requant_shift (requant_shift),
        .clear_status  (clear_status),
        .fft_data      ({fft_data3, fft_data2, fft_data1, fft_data0}),
        .fft_valid     (fft_valid[0]),
        .fft_first     (fft_first[0]),
        .capture_valid (capture_valid),
        .capture_first (capture_first),
        .shift_valid   (shift_valid),
        .word          (word),
        .word_write    (word_write),
        .saturation    (saturation),
        .input_saturation (input_saturation)
    );

    // REORDER

    wire        read_valid;
    wire        read_first;
    wire [5:0]  read_channel;
    wire [63:0] read_data;
    wire        transfer;
    wire        discard;
    wire        late;
    wire [1:0]  reorder_mismatch;

    top_reorder u_reorder (
        .clk             (clk),
        .rst_n           (output_rst_n),
        .test_enable     (test_enable),
        .gclk            (reorder_clk),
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
        .bist_valid      (bist_op_valid),
        .bist_write      (bist_op_write),
        .bist_addr       (bist_op_addr),
        .bist_background (bist_op_background),
        .bist_mismatch   (reorder_mismatch),
        .clear_status    (clear_status),
        .overflow        (overflow),
        .drop_count      (drop_count),
        .busy            (reorder_busy)
    );

    // FRAMER

    top_framer u_framer (
        .clk          (clk),
        .rst_n        (framer_rst_n),
        .test_enable  (test_enable),
        .read_valid   (read_valid),
        .read_first   (read_first),
        .read_channel (read_channel),
        .read_data    (read_data),
        .transfer     (transfer),
        .discard      (discard),
        .late         (late),
        .out_data     (out_data),
        .out_channel  (out_channel),
        .out_first    (out_first),
        .out_valid    (out_valid),
        .out_ready    (out_ready)
    );

    // BIST

    top_bist u_bist (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_enable      (test_enable),
        .start            (bist_start_go),
        .op_valid         (bist_op_valid),
        .op_write         (bist_op_write),
        .op_addr          (bist_op_addr),
        .op_background    (bist_op_background),
        .coef_mismatch    (coef_mismatch),
        .reorder_mismatch (reorder_mismatch),
        .bist_en          (bist_en),
        .bist_write       (bist_write),
        .bist_read        (bist_read),
        .bist_addr        (bist_addr),
        .bist_invert      (bist_invert),
        .part_fail        (part_fail),
        .busy             (bist_busy),
        .done             (bist_done),
        .fail             (bist_fail)
    );

    // RING

    top_ring #(
        .FFT_WIDTH (W)
    ) u_ring (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_node_rst_n),
        .ring_live       (ring_live),
        .core_rst_ring_n (core_rst_ring_n),
        .clk             (clk),
        .rst_n           (core_rst_n),
        .ring_si         (ring_si),
        .ring_shift      (ring_shift),
        .ring_update     (ring_update),
        .node_shift      (node_shift),
        .node_update     (node_update),
        .segment_out     (segment_out),
        .datapath_busy   (schedule_busy | reorder_busy),
        .bist_busy       (bist_busy),
        .status          ({input_saturation, bist_fail, bist_done, bist_busy, cmd_rejected, bist_discard,
                           saturation, overrun, overflow, drop_count}),
        .requant_shift   (requant_shift),
        .coef_write_go   (coef_write_go),
        .coef_write_addr (coef_write_addr),
        .coef_write_word (coef_write_word),
        .bist_start_go   (bist_start_go),
        .clear_status    (clear_status),
        .cmd_rejected    (cmd_rejected)
    );

    // ASSERTIONS

    // The four partitions run in lock step, and u_part0 stands for all of them.
    assert property (@(posedge clk)
        !core_rst_n || (fft_valid == {4{fft_valid[0]}} && fft_first == {4{fft_first[0]}}));

endmodule
