// Reorder buffers: bit-reversed FFT order in, natural channel order out on a fixed schedule.
module top_reorder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    output wire        gclk,             // reorder group

    // sweep tags
    input  wire        sweep_start,
    input  wire        sweep_output,

    // requantized words
    input  wire        capture_valid,
    input  wire        capture_first,
    input  wire        shift_valid,
    input  wire [63:0] word,
    output reg         word_write,

    // framer
    output reg         read_valid,
    output reg         read_first,
    output reg  [5:0]  read_channel,
    output reg  [63:0] read_data,
    input  wire        transfer,         // registered out_valid & out_ready
    input  wire        discard,          // registered: a word of a dropped block left the pipeline
    input  wire        late,             // registered: channel 0 found the output busy

    // BIST
    input  wire        bist_busy,
    input  wire        bist_valid,
    input  wire        bist_write,
    input  wire [7:0]  bist_addr,
    input  wire        bist_background,
    output reg  [1:0]  bist_mismatch,

    input  wire        clear_status,
    output reg         overflow,
    output reg  [7:0]  drop_count,
    output wire        busy
);

    localparam READ_START = 6'd50;   // bitrev(m) - m peaks at 49
    localparam CAPACITY   = 3'd5;    // words between the read address register and the link

    function [5:0] reverse;
        input [5:0] value;
        reverse = {value[0], value[1], value[2], value[3], value[4], value[5]};
    endfunction

    // CLOCK GATE

    reg  [1:0] tag_count;
    reg        access_valid;

    wire group_enable = (tag_count != 2'd0) | capture_valid | shift_valid | access_valid | bist_busy;

    cell_clock_gate u_reorder_gate (
        .clk         (clk),
        .enable      (group_enable),
        .test_enable (test_enable),
        .gclk        (gclk)
    );

    // SWEEP TAGS

    // Each sweep leaves a tag that says whether its block is output; the FFT returns the blocks in order.
    reg  [1:0] tags;
    reg        block_output;
    reg  [5:0] shift_position;

    wire tag_push = sweep_start;
    wire tag_pop  = capture_valid & capture_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_count <= 2'd0;
            tags      <= 2'b00;
        end else begin
            case ({tag_push, tag_pop})
                2'b10: begin
                    tags[tag_count[0]] <= sweep_output;
                    tag_count          <= tag_count + 2'd1;
                end
                2'b01: begin
                    tags[0]   <= tags[1];
                    tag_count <= tag_count - 2'd1;
                end
                2'b11: begin
                    if (tag_count == 2'd1) begin
                        tags[0] <= sweep_output;
                    end else begin
                        tags[0] <= tags[1];
                        tags[1] <= sweep_output;
                    end
                end
                default: ;
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_output   <= 1'b0;
            word_write     <= 1'b0;
            shift_position <= 6'd0;
        end else begin
            if (tag_pop)
                block_output <= tags[0];
            word_write <= capture_valid & (capture_first ? tags[0] : block_output);
            if (capture_valid)
                shift_position <= capture_first ? 6'd0 : shift_position + 6'd1;
        end
    end

    // SLOTS

    reg  [3:0] slot_used;
    reg  [1:0] write_slot;
    reg  [1:0] free_slot;
    integer    slot;

    always @(*) begin
        free_slot = 2'd3;
        for (slot = 3; slot >= 0; slot = slot - 1)
            if (!slot_used[slot])
                free_slot = slot[1:0];
    end

    wire       block_begin = word_write & (shift_position == 6'd0);
    wire [1:0] block_slot  = block_begin ? free_slot : write_slot;
    wire       read_start  = word_write & (shift_position == READ_START);

    // WRITE REGISTERS

    reg        write_enable;
    reg  [7:0] write_address;
    reg [63:0] write_data;

    wire bist_store = bist_valid & bist_write;
    wire bist_load  = bist_valid & !bist_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            write_slot   <= 2'd0;
        end else begin
            write_enable <= word_write | bist_store;
            if (block_begin)
                write_slot <= free_slot;
        end
    end

    always @(posedge clk) begin
        if (bist_store)
            write_address <= bist_addr;
        else
            write_address <= {block_slot, reverse(shift_position)};
    end

    always @(posedge gclk) begin
        write_data <= bist_store ? {64{bist_background}} : word;
    end

    // READ SCHEDULE

    // A block starts READ_START cycles after its first write, and its channel 0 is due at the
    // output register three cycles later. A block that cannot keep that time is dropped whole:
    // at its start if the previous block still has channels to read or words to send, else by
    // the framer when channel 0 finds the output register still busy (late). The words of a
    // late block already in flight are discarded and return their credit.
    reg        read_active;
    reg  [1:0] read_slot;
    reg  [5:0] read_next;
    reg  [2:0] outstanding;

    wire [3:0] returned    = {3'd0, transfer} + {3'd0, discard};
    wire       credit      = {1'b0, outstanding} < {1'b0, CAPACITY} + returned;
    wire       early       = read_start & (read_active | !credit);
    wire       drop        = early | late;
    wire       run         = (read_active & !late) | (read_start & !early);
    wire [1:0] run_slot    = read_active ? read_slot : write_slot;
    wire [5:0] run_channel = read_active ? read_next : 6'd0;
    wire       issue       = run & credit;
    wire       last        = issue & (run_channel == 6'd63);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_slot   <= 2'd0;
            read_next   <= 6'd0;
            outstanding <= 3'd0;
        end else begin
            read_active <= run & !last;
            read_slot   <= run_slot;
            read_next   <= issue ? run_channel + 6'd1 : run_channel;
            outstanding <= outstanding + {2'd0, issue} - returned[2:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_used <= 4'd0;
        end else begin
            slot_used <= (slot_used | ({3'd0, block_begin} << free_slot))
                       & ~({3'd0, last} << run_slot)
                       & ~({3'd0, early} << write_slot)
                       & ~({3'd0, late} << read_slot);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow   <= 1'b0;
            drop_count <= 8'd0;
        end else begin
            if (drop)
                overflow <= 1'b1;
            else if (clear_status)
                overflow <= 1'b0;
            if (clear_status)
                drop_count <= {7'd0, drop};
            else if (drop && drop_count != 8'd255)
                drop_count <= drop_count + 8'd1;
        end
    end

    // READ ADDRESS REGISTER

    reg        address_valid;
    reg        address_bist;
    reg        address_first;
    reg  [5:0] address_channel;
    reg  [7:0] read_address;
    reg        address_background;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_valid <= 1'b0;
            address_bist  <= 1'b0;
        end else begin
            address_valid <= issue;
            address_bist  <= bist_load;
        end
    end

    always @(posedge clk) begin
        if (bist_load)
            read_address <= bist_addr;
        else
            read_address <= {run_slot, run_channel};
        address_first      <= run_channel == 6'd0;
        address_channel    <= run_channel;
        address_background <= bist_background;
    end

    // BUFFERS

    wire        memory_read = address_valid | address_bist;
    wire [63:0] memory_out;

    sram_2p_256x32 u_buffer0 (
        .clk     (clk),
        .wr_en   (write_enable),
        .wr_addr (write_address),
        .wr_data (write_data[31:0]),
        .rd_en   (memory_read),
        .rd_addr (read_address),
        .rd_data (memory_out[31:0])
    );

    sram_2p_256x32 u_buffer1 (
        .clk     (clk),
        .wr_en   (write_enable),
        .wr_addr (write_address),
        .wr_data (write_data[63:32]),
        .rd_en   (memory_read),
        .rd_addr (read_address),
        .rd_data (memory_out[63:32])
    );

    // DOUT CAPTURE

    reg        access_bist;
    reg        access_first;
    reg  [5:0] access_channel;
    reg        access_background;
    reg        capture_bist;
    reg        capture_background;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_bist  <= 1'b0;
            read_valid   <= 1'b0;
            capture_bist <= 1'b0;
        end else begin
            access_valid <= address_valid;
            access_bist  <= address_bist;
            read_valid   <= access_valid;
            capture_bist <= access_bist;
        end
    end

    always @(posedge clk) begin
        access_first       <= address_first;
        access_channel     <= address_channel;
        access_background  <= address_background;
        read_first         <= access_first;
        read_channel       <= access_channel;
        capture_background <= access_background;
    end

    always @(posedge gclk) begin
        read_data <= memory_out;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bist_mismatch <= 2'b00;
        else
            bist_mismatch <= {capture_bist & (read_data[63:32] != {32{capture_background}}),
                              capture_bist & (read_data[31:0] != {32{capture_background}})};
    end

    assign busy = (tag_count != 2'd0) | capture_valid | shift_valid | write_enable
                | (slot_used != 4'd0) | (outstanding != 3'd0);

    // ASSERTIONS

    assert property (@(posedge clk) !rst_n || (!tag_pop || tag_count != 2'd0));

    assert property (@(posedge clk) !rst_n || (!(tag_push && !tag_pop) || tag_count != 2'd2));

    assert property (@(posedge clk) !rst_n || (!block_begin || slot_used != 4'hf));

    assert property (@(posedge clk) !rst_n || (outstanding <= CAPACITY));

    assert property (@(posedge clk) !rst_n || (!late || (read_active && !read_start)));

    // A read in the cycle that writes the same slot must find its channel already written:
    // bit-reversed position rev(m) before the position being written now.
    assert property (@(posedge clk)
        !rst_n || (!(address_valid && write_enable && read_address[7:6] == write_address[7:6])
        || reverse(read_address[5:0]) < reverse(write_address[5:0])));

    assert property (@(posedge clk) !rst_n || (!bist_busy || (!run && !word_write)));

endmodule
