// Radix-2 butterfly with its feedback delay line, one stage of the SDF FFT.
module part_fft_butterfly #(
    parameter WIDTH = 12,
    parameter DELAY = 32,
    parameter ADDRESSED  = 0,  // delay line as addressed words behind word clock gates
    parameter READ_AHEAD = 0   // addressed line read one word ahead into an output register
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_enable,  // opens the word clock gates in scan
    input  wire [2*WIDTH-1:0] data_in,
    input  wire               combine,  // second half of a group: delay line meets its partner
    input  wire               rotate,   // multiply data_in by -j first
    output reg  [2*WIDTH-1:0] data_out,
    output reg                clamp
);

    localparam SPAN = 2 * WIDTH;

    // DELAY LINE
    // Either a shift register or an addressed line; both give at line_out what line_in was DELAY edges earlier.

    wire [SPAN-1:0] line_in;
    wire [SPAN-1:0] line_out;

    generate
        if (ADDRESSED) begin : addressed
            part_fft_line #(
                .WIDTH      (SPAN),
                .DELAY      (DELAY),
                .READ_AHEAD (READ_AHEAD)
            ) u_line (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .line_in     (line_in),
                .line_out    (line_out)
            );
        end else begin : shift
            reg [SPAN*DELAY-1:0] line;

            if (DELAY == 1) begin : single
                always @(posedge clk) begin
                    line <= line_in;
                end
            end else begin : chain
                always @(posedge clk) begin
                    line <= {line[SPAN*(DELAY-1)-1:0], line_in};
                end
            end

            assign line_out = line[SPAN*DELAY-1 -: SPAN];

            wire unused_shift = &{1'b0, test_enable};
        end
    endgenerate

    // OPERANDS

    wire signed [WIDTH+1:0] early_i = {{2{line_out[SPAN-1]}}, line_out[SPAN-1:WIDTH]};
    wire signed [WIDTH+1:0] early_q = {{2{line_out[WIDTH-1]}}, line_out[WIDTH-1:0]};
    wire signed [WIDTH+1:0] late_i  = {{2{data_in[SPAN-1]}}, data_in[SPAN-1:WIDTH]};
    wire signed [WIDTH+1:0] late_q  = {{2{data_in[WIDTH-1]}}, data_in[WIDTH-1:0]};

    // -j maps (I, Q) to (Q, -I), so the Q sum and difference trade places
    wire signed [WIDTH+1:0] partner_i = rotate ? late_q : late_i;
    wire signed [WIDTH+1:0] partner_q = rotate ? late_i : late_q;

    // SUMS WITH THE ROUNDING ONE

    localparam signed [WIDTH+1:0] ONE = 1;

    wire signed [WIDTH+1:0] plus_i  = early_i + partner_i + ONE;
    wire signed [WIDTH+1:0] minus_i = early_i - partner_i + ONE;
    wire signed [WIDTH+1:0] plus_q  = early_q + partner_q + ONE;
    wire signed [WIDTH+1:0] minus_q = early_q - partner_q + ONE;

    wire [WIDTH:0] sum_q_half  = rotate ? minus_q[WIDTH+1:1] : plus_q[WIDTH+1:1];
    wire [WIDTH:0] diff_q_half = rotate ? plus_q[WIDTH+1:1] : minus_q[WIDTH+1:1];

    // Halving 2^W gives 2^(W-1), one above the largest W-bit value, so that
    // single case is clamped.
    function over;
        input [1:0] top;
        begin
            over = top == 2'b01;
        end
    endfunction

    function [WIDTH-1:0] halve;
        input [WIDTH:0] value;
        begin
            if (over(value[WIDTH:WIDTH-1]))
                halve = {1'b0, {(WIDTH-1){1'b1}}};
            else
                halve = value[WIDTH-1:0];
        end
    endfunction

    wire [SPAN-1:0] sum  = {halve(plus_i[WIDTH+1:1]), halve(sum_q_half)};
    wire [SPAN-1:0] diff = {halve(minus_i[WIDTH+1:1]), halve(diff_q_half)};

    wire clamped = combine & (over(plus_i[WIDTH+1:WIDTH]) | over(minus_i[WIDTH+1:WIDTH])
                            | over(plus_q[WIDTH+1:WIDTH]) | over(minus_q[WIDTH+1:WIDTH]));

    // Rounding drops bit 0 of every sum
    wire unused_round = &{1'b0, plus_i[0], minus_i[0], plus_q[0], minus_q[0]};

    // OUTPUT

    assign line_in = combine ? diff : data_in;

    always @(posedge clk) begin
        data_out <= combine ? sum : line_out;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            clamp <= 1'b0;
        else
            clamp <= clamped;
    end

endmodule
