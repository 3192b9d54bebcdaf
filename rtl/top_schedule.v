// Sample counting, block ends and the read sweep that runs all four partitions in lock step.
module top_schedule (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,        // pin, raises ctl_run
    input  wire        sample_valid,
    input  wire [63:0] sample_data,
    input  wire        bist_busy,
    input  wire        clear_status,

    // coefficient address register
    output wire        sweep_next_read,
    output wire [5:0]  sweep_next_branch,
    output wire [1:0]  sweep_bank,      // rd_base[7:6] of the position in the address register

    // reorder tag
    output wire        sweep_start,
    output wire        sweep_output,

    // partition ports
    output reg  [3:0]  smp_valid,
    output reg  [39:0] smp_index,
    output reg  [63:0] smp_data,
    output reg  [3:0]  rd_valid,
    output reg  [3:0]  rd_first,
    output reg  [39:0] rd_base,
    output reg  [3:0]  ctl_run,

    output wire        busy,
    output reg         overrun
);

    localparam BLOCK_LAST     = 6'd53;
    localparam FIRST_ROTATION = 6'd10;   // (-54) mod 64, branch of position 0 in block 1
    localparam ROTATION_STEP  = 6'd10;
    localparam WINDOW_OFFSET  = 10'd769; // -255 mod 1024
    localparam SUPPRESSED     = 3'd4;

    // Holding ctl_run for this many cycles after the last sample stops the partition clocks
    // 256 cycles after it, well after the last FFT output of a sweep has left.
    localparam DRAIN_CYCLES   = 8'd253;

    // SAMPLE AND BLOCK COUNTERS

    reg  [9:0] sample_index;
    reg  [5:0] block_phase;
    reg  [5:0] block_rotation;
    reg  [2:0] blocks_ended;

    wire block_end = sample_valid & (block_phase == BLOCK_LAST);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_index   <= 10'd0;
            block_phase    <= 6'd0;
            block_rotation <= FIRST_ROTATION;
            blocks_ended   <= 3'd0;
        end else if (bist_busy) begin
            sample_index   <= 10'd0;
            block_phase    <= 6'd0;
            block_rotation <= FIRST_ROTATION;
            blocks_ended   <= 3'd0;
        end else if (sample_valid) begin
            sample_index <= sample_index + 10'd1;
            if (block_end) begin
                block_phase    <= 6'd0;
                block_rotation <= block_rotation + ROTATION_STEP;
                if (blocks_ended != SUPPRESSED)
                    blocks_ended <= blocks_ended + 3'd1;
            end else begin
                block_phase <= block_phase + 6'd1;
            end
        end
    end

    // SWEEP

    reg        sweep_valid;
    reg  [5:0] sweep_position;
    reg  [5:0] sweep_branch;
    reg  [3:0] sweep_high;
    reg        sweep_first;
    reg        sweep_first_output;

    wire       sweep_last = sweep_position == 6'd63;
    wire       sweep_free = !sweep_valid | sweep_last;
    wire       start      = block_end & sweep_free;
    wire       skip       = block_end & !sweep_free;
    wire [9:0] window_base = sample_index + WINDOW_OFFSET + {4'd0, block_rotation};

    assign sweep_next_read   = start | (sweep_valid & !sweep_last);
    assign sweep_next_branch = start ? block_rotation : sweep_branch + 6'd1;
    assign sweep_bank        = sweep_high[1:0];
    assign sweep_start       = sweep_first;
    assign sweep_output      = sweep_first_output;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_valid        <= 1'b0;
            sweep_position     <= 6'd0;
            sweep_branch       <= 6'd0;
            sweep_high         <= 4'd0;
            sweep_first        <= 1'b0;
            sweep_first_output <= 1'b0;
        end else begin
            sweep_valid <= sweep_next_read;
            sweep_first <= start;
            if (start) begin
                sweep_position     <= 6'd0;
                sweep_branch       <= block_rotation;
                sweep_high         <= window_base[9:6];
                sweep_first_output <= blocks_ended == SUPPRESSED;
            end else if (sweep_valid & !sweep_last) begin
                sweep_position <= sweep_position + 6'd1;
                sweep_branch   <= sweep_branch + 6'd1;
                // rd_base drops back one row of 64 where the branch wraps
                if (sweep_branch == 6'd63)
                    sweep_high <= sweep_high - 4'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            overrun <= 1'b0;
        else if (skip)
            overrun <= 1'b1;
        else if (clear_status)
            overrun <= 1'b0;
    end

    // A sample that does not end a block starts no sweep, so only a block end or a running sweep keeps the
    // datapath busy for the ring's commands.
    assign busy = block_end | sweep_valid;

    // CTL_RUN

    reg  [7:0] drain;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drain <= 8'd0;
        else if (sample_valid | bist_busy)
            drain <= DRAIN_CYCLES;
        else if (drain != 8'd0)
            drain <= drain - 8'd1;
    end

    // The input register stage bridges the cycle before drain is loaded, so a lone sample after an
    // idle that ends a block still finds the partition clocks running for its sweep.
    wire run = in_valid | sample_valid | bist_busy | (drain != 8'd0);

    // PARTITION PORT REGISTERS

    integer lane;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_valid <= 4'd0;
            rd_valid  <= 4'd0;
            rd_first  <= 4'd0;
            ctl_run   <= 4'd0;
        end else begin
            smp_valid <= {4{sample_valid}};
            rd_valid  <= {4{sweep_valid}};
            rd_first  <= {4{sweep_first}};
            ctl_run   <= {4{run}};
        end
    end

    always @(posedge clk) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            smp_index[10*lane +: 10] <= sample_index;
            smp_data[16*lane +: 16]  <= sample_data[16*lane +: 16];
            rd_base[10*lane +: 10]   <= {sweep_high, sweep_position};
        end
    end

    // ASSERTIONS

    // Position p of a sweep reads rd_base with p in its low six bits.
    assert property (@(posedge clk) !rst_n || (!start || window_base[5:0] == 6'd0));

    assert property (@(posedge clk) !rst_n || (!bist_busy || (!sample_valid && !sweep_valid)));

endmodule
