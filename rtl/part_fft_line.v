// Addressed delay line of an FFT stage: DELAY words, each behind its own clock gate.
//
// A one-hot select register, reset to word 0, moves on by one word at every edge of clk (the partition's
// gated clock). The selected word's gate opens, so that word alone takes line_in, and the same word is read
// out through an AND-OR tree. The word read is the one written DELAY edges earlier, and it is written again at
// that edge, so line_out equals a DELAY-word shift register's oldest word, also across stops of clk, since the
// select register stops with the words. After a reset the words that the select register has not yet passed
// differ from a shift register's for up to DELAY - 1 edges.
//
// With READ_AHEAD set, the tree reads the word selected at the next edge into an output register. That word is
// not written at this edge, so the register holds at the next edge what the tree would give then, and the tree
// and the select fanout stay off the path of the line's reader.
module part_fft_line #(
    parameter WIDTH      = 28,
    parameter DELAY      = 32,
    parameter READ_AHEAD = 0,
    parameter GROUP_WORDS = 8   // words that share one copy of the write data
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_enable,  // opens every word gate in scan
    input  wire [WIDTH-1:0] line_in,
    output wire [WIDTH-1:0] line_out
);

    // SELECT REGISTER

    reg  [DELAY-1:0] select;
    wire [DELAY-1:0] select_next = {select[DELAY-2:0], select[DELAY-1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            select <= {{(DELAY-1){1'b0}}, 1'b1};
        else
            select <= select_next;
    end

    // WRITE GROUPS
    // Each group of words takes the write data through a copy that is held low while another group is written,
    // because a flop's data pin draws power even with its clock stopped. The group register moves with the
    // select register and names the group of the word being written.

    localparam GROUPS = DELAY > GROUP_WORDS ? DELAY / GROUP_WORDS : 1;

    wire [WIDTH*GROUPS-1:0] group_data;

    genvar g;
    generate
        if (GROUPS > 1) begin : grouped
            reg  [GROUPS-1:0] group_select;
            wire [GROUPS-1:0] group_next;

            for (g = 0; g < GROUPS; g = g + 1) begin : group
                assign group_next[g] = |select_next[g*GROUP_WORDS +: GROUP_WORDS];
                assign group_data[g*WIDTH +: WIDTH] = line_in & {WIDTH{group_select[g]}};
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    group_select <= {{(GROUPS-1){1'b0}}, 1'b1};
                else
                    group_select <= group_next;
            end
        end else begin : shared
            assign group_data = line_in;
        end
    endgenerate

    // WORDS
    // The words take no reset and no enable: each is clocked only at the edge that writes it. Bit b of every
    // word is gathered into column b (bits b*DELAY up) for the read tree.

    wire [WIDTH*DELAY-1:0] columns;

    genvar w, b;
    generate
        for (w = 0; w < DELAY; w = w + 1) begin : entry
            wire             word_clk;
            reg  [WIDTH-1:0] value;

            cell_clock_gate u_gate (
                .clk         (clk),
                .enable      (select[w]),
                .test_enable (test_enable),
                .gclk        (word_clk)
            );

            always @(posedge word_clk) begin
                value <= group_data[(GROUPS > 1 ? w / GROUP_WORDS : 0)*WIDTH +: WIDTH];
            end

            for (b = 0; b < WIDTH; b = b + 1) begin : bit_of
                assign columns[b*DELAY+w] = value[b];
            end
        end
    endgenerate

    // READ TREE
    // Each output bit is the OR over the words of the bit AND its select.

    wire [DELAY-1:0] select_read = READ_AHEAD ? select_next : select;
    wire [WIDTH-1:0] tree_out;

    generate
        for (b = 0; b < WIDTH; b = b + 1) begin : tree
            assign tree_out[b] = |(columns[b*DELAY +: DELAY] & select_read);
        end

        if (READ_AHEAD) begin : ahead
            reg [WIDTH-1:0] ahead_word;

            always @(posedge clk) begin
                ahead_word <= tree_out;
            end

            assign line_out = ahead_word;
        end else begin : direct
            assign line_out = tree_out;
        end
    endgenerate

endmodule
