// Output register and skid buffer of the correlator link.
module top_framer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        read_valid,
    input  wire        read_first,
    input  wire [5:0]  read_channel,
    input  wire [63:0] read_data,
    output reg         transfer,
    output reg         discard,
    output reg         late,

    output reg  [63:0] out_data,
    output reg  [5:0]  out_channel,
    output reg         out_first,
    output reg         out_valid,
    input  wire        out_ready
);

    localparam DEPTH = 3'd4;

    // SKID BUFFER

    // Words already on their way from the buffers when the link stalls wait here. The reorder
    // read holds back once the words in flight fill the output register and these entries.
    // Every incoming word is written at skid_write, and the pointer moves on only when the word
    // has to wait, so the entries do not depend on out_ready.
    reg  [70:0] skid [0:3];
    reg  [1:0]  skid_read;
    reg  [1:0]  skid_write;
    reg  [2:0]  skid_count;
    reg         discarding;
    wire        skid_clk;

    cell_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (test_enable),
        .gclk        (skid_clk)
    );

    wire [70:0] incoming  = {read_first, read_channel, read_data};
    wire        waiting   = skid_count != 3'd0;
    wire [70:0] next_word = waiting ? skid[skid_read] : incoming;

    always @(posedge skid_clk) begin
        skid[skid_write] <= incoming;
    end

    // NEXT STATE

    // The state is worked out for both values of out_ready, and the pin only selects between
    // them at the end, because its input delay leaves little of the period. Channel 0 of a block
    // must go straight into the output register. If a word of the previous block is still there
    // or waiting, the block is late: it is dropped and its words are discarded up to the next block.
    function [11:0] step;
        input take;
        reg   late_first;
        reg   dropped;
        reg   kept;
        reg   push;
        reg   pop;
        begin
            late_first = read_valid & read_first & !(take & !waiting);
            dropped    = read_valid & (late_first | (discarding & !read_first));
            kept       = read_valid & !dropped;
            push       = kept & (waiting | !take);
            pop        = take & waiting;
            step = {take & (waiting | kept),                           // load
                    take ? (waiting | kept) : out_valid,               // out_valid
                    (read_valid & read_first) ? late_first : discarding,
                    dropped,
                    late_first,
                    skid_read + {1'b0, pop},
                    skid_write + {1'b0, push},
                    skid_count + {2'd0, push} - {2'd0, pop}};
        end
    endfunction

    wire [11:0] when_ready = step(1'b1);
    wire [11:0] when_held  = step(!out_valid);
    wire [11:0] next_state = out_ready ? when_ready : when_held;
    wire        load       = next_state[11];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            discarding <= 1'b0;
            discard    <= 1'b0;
            late       <= 1'b0;
            skid_read  <= 2'd0;
            skid_write <= 2'd0;
            skid_count <= 3'd0;
            transfer   <= 1'b0;
        end else begin
            {out_valid, discarding, discard, late, skid_read, skid_write, skid_count} <= next_state[10:0];
            transfer <= out_valid & out_ready;
        end
    end

    // OUTPUT REGISTER

    // out_ready reaches the output register through its clock gate alone, which keeps the pin
    // off the 71 data enables. The gate is open during reset, so out_valid is clocked while its
    // reset is held.
    wire output_clk;

    cell_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load | !rst_n),
        .test_enable (test_enable),
        .gclk        (output_clk)
    );

    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_first   <= 1'b0;
            out_channel <= 6'd0;
        end else begin
            {out_first, out_channel} <= next_word[70:64];
        end
    end

    always @(posedge output_clk) begin
        out_data <= next_word[63:0];
    end

    // ASSERTIONS

    assert property (@(posedge clk) !rst_n || (next_state[2:0] <= DEPTH));

    // A word offered and not taken stays as it is. Only a reset can withdraw it.
    assert property (@(posedge clk)
        !rst_n || (!($past(out_valid && !out_ready) && out_valid)
        || ({out_first, out_channel, out_data} == $past({out_first, out_channel, out_data}))));

endmodule
