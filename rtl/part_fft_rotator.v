// Twiddle multiplier between two stage pairs of the FFT.
module part_fft_rotator #(
    parameter WIDTH = 12,
    parameter PAIR  = 0
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               starting,  // data_in takes position 0 of a block at this edge
    input  wire [2*WIDTH-1:0] data_in,
    input  wire               first_in,
    output reg  [2*WIDTH-1:0] data_out,
    output reg                first_out,
    output reg                clamp
);

    localparam PART = WIDTH + 6;
    localparam FULL = WIDTH + 12;

    // TAGS

    reg  [5:0] count;
    reg        run;
    reg  [1:0] valid_pipe;
    reg  [1:0] first_pipe;
    wire [5:0] in_position = first_in ? 6'd0 : count;
    wire       in_valid    = first_in | run;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count      <= 6'd0;
            run        <= 1'b0;
            valid_pipe <= 2'b00;
            first_pipe <= 2'b00;
            first_out  <= 1'b0;
        end else begin
            count      <= in_position + 6'd1;
            run        <= in_valid & (in_position != 6'd63);
            valid_pipe <= {valid_pipe[0], in_valid};
            first_pipe <= {first_pipe[0], first_in};
            first_out  <= first_pipe[1];
        end
    end

    // TWIDDLE REGISTER
    // The table is read one cycle ahead, so it is loaded together with data_in.

    wire        [5:0]  next_position = starting ? 6'd0 : in_position + 6'd1;
    wire signed [11:0] cos_value;
    wire signed [11:0] sin_value;
    reg  signed [11:0] cos_q;
    reg  signed [11:0] sin_q;

    part_fft_twiddle #(
        .PAIR (PAIR)
    ) u_twiddle (
        .position  (next_position),
        .cos_value (cos_value),
        .sin_value (sin_value)
    );

    always @(posedge clk) begin
        cos_q <= cos_value;
        sin_q <= sin_value;
    end

    // PARTIAL PRODUCTS
    // Each twiddle splits into a signed upper and an unsigned lower six bits.

    wire signed [WIDTH-1:0] re = data_in[2*WIDTH-1:WIDTH];
    wire signed [WIDTH-1:0] im = data_in[WIDTH-1:0];

    wire signed [5:0] cos_high = cos_q[11:6];
    wire signed [5:0] sin_high = sin_q[11:6];
    wire signed [6:0] cos_low  = {1'b0, cos_q[5:0]};
    wire signed [6:0] sin_low  = {1'b0, sin_q[5:0]};

    reg signed [PART-1:0] re_cos_high;
    reg signed [PART-1:0] re_cos_low;
    reg signed [PART-1:0] im_sin_high;
    reg signed [PART-1:0] im_sin_low;
    reg signed [PART-1:0] re_sin_high;
    reg signed [PART-1:0] re_sin_low;
    reg signed [PART-1:0] im_cos_high;
    reg signed [PART-1:0] im_cos_low;

    always @(posedge clk) begin
        re_cos_high <= re * cos_high;
        re_cos_low  <= re * cos_low;
        im_sin_high <= im * sin_high;
        im_sin_low  <= im * sin_low;
        re_sin_high <= re * sin_high;
        re_sin_low  <= re * sin_low;
        im_cos_high <= im * cos_high;
        im_cos_low  <= im * cos_low;
    end

    // PRODUCTS

    function signed [FULL-1:0] join_parts;
        input signed [PART-1:0] high;
        input signed [PART-1:0] low;
        reg   signed [FULL-1:0] high_wide;
        reg   signed [FULL-1:0] low_wide;
        begin
            high_wide  = {{6{high[PART-1]}}, high};
            low_wide   = {{6{low[PART-1]}}, low};
            join_parts = (high_wide <<< 6) + low_wide;
        end
    endfunction

    reg signed [FULL-1:0] re_cos;
    reg signed [FULL-1:0] im_sin;
    reg signed [FULL-1:0] re_sin;
    reg signed [FULL-1:0] im_cos;

    always @(posedge clk) begin
        re_cos <= join_parts(re_cos_high, re_cos_low);
        im_sin <= join_parts(im_sin_high, im_sin_low);
        re_sin <= join_parts(re_sin_high, re_sin_low);
        im_cos <= join_parts(im_cos_high, im_cos_low);
    end

    // ROUND AND SATURATE

    localparam signed [FULL:0] HALF_LSB = 512;

    wire signed [FULL:0] real_sum = {re_cos[FULL-1], re_cos} - {im_sin[FULL-1], im_sin} + HALF_LSB;
    wire signed [FULL:0] imag_sum = {re_sin[FULL-1], re_sin} + {im_cos[FULL-1], im_cos} + HALF_LSB;

    // The scaled sum fits when its bits from WIDTH+9 up all equal the sign
    function fits;
        input [FULL-WIDTH-9:0] upper;
        begin
            fits = (upper == {(FULL-WIDTH-8){1'b0}}) || (upper == {(FULL-WIDTH-8){1'b1}});
        end
    endfunction

    function [WIDTH-1:0] clip;
        input [FULL-10:0] scaled;
        begin
            if (fits(scaled[FULL-10:WIDTH-1]))
                clip = scaled[WIDTH-1:0];
            else if (scaled[FULL-10])
                clip = {1'b1, {(WIDTH-1){1'b0}}};
            else
                clip = {1'b0, {(WIDTH-1){1'b1}}};
        end
    endfunction

    wire real_fits = fits(real_sum[FULL:WIDTH+9]);
    wire imag_fits = fits(imag_sum[FULL:WIDTH+9]);

    // Rounding drops the ten fraction bits
    wire unused_fraction = &{1'b0, real_sum[9:0], imag_sum[9:0]};

    always @(posedge clk) begin
        data_out <= {clip(real_sum[FULL:10]), clip(imag_sum[FULL:10])};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            clamp <= 1'b0;
        else
            clamp <= valid_pipe[1] & !(real_fits & imag_fits);
    end

endmodule
