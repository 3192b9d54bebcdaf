// Polyphase filter: four taps per position, I and Q, rounded to the FFT width.
module part_filter #(
    parameter FFT_WIDTH = 14
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire [47:0]            coef_data,
    input  wire [63:0]            sample,        // capture registers, bank b in bits 16b+15..16b
    input  wire                   sample_valid,
    input  wire                   sample_first,
    input  wire                   lane_mute,
    output reg  [2*FFT_WIDTH-1:0] fft_in,
    output reg                    fft_in_first,
    output reg                    clamp
);

    localparam W     = FFT_WIDTH;
    localparam SHIFT = 19 - W;

    // COEFFICIENT OPERAND REGISTER
    // This is also the pin register of coef_data.

    reg [47:0] coef;

    always @(posedge clk) begin
        coef <= coef_data;
    end

    // TAGS

    reg [2:0] valid_pipe;
    reg [2:0] first_pipe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= 3'b000;
            first_pipe <= 3'b000;
        end else begin
            valid_pipe <= {valid_pipe[1:0], sample_valid};
            first_pipe <= {first_pipe[1:0], sample_first};
        end
    end

    // MULTIPLIERS
    // Operand k is byte k of the captured samples (odd k is I), with the
    // coefficient of bank k/2. Each coefficient splits into a signed upper and
    // an unsigned lower six bits, and the two partial products are joined in
    // the next stage.

    wire signed [19:0] product [0:7];

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : tap
            wire signed [7:0] value     = sample[8*k+7:8*k];
            wire signed [5:0] coef_high = coef[12*(k/2)+11:12*(k/2)+6];
            wire signed [6:0] coef_low  = {1'b0, coef[12*(k/2)+5:12*(k/2)]};

            reg signed [13:0] part_high;
            reg signed [13:0] part_low;
            reg signed [19:0] full;

            always @(posedge clk) begin
                part_high <= value * coef_high;
                part_low  <= value * coef_low;
            end

            wire signed [19:0] high_wide = {{6{part_high[13]}}, part_high};
            wire signed [19:0] low_wide  = {{6{part_low[13]}}, part_low};

            always @(posedge clk) begin
                full <= (high_wide <<< 6) + low_wide;
            end

            assign product[k] = full;
        end
    endgenerate

    // TAP SUM WITH THE ROUNDING CONSTANT

    localparam signed [21:0] ROUNDING = 1 << (SHIFT - 1);

    function signed [21:0] widen;
        input signed [19:0] value;
        begin
            widen = {{2{value[19]}}, value};
        end
    endfunction

    wire signed [21:0] total_i = widen(product[1]) + widen(product[3]) + widen(product[5]) + widen(product[7]) + ROUNDING;
    wire signed [21:0] total_q = widen(product[0]) + widen(product[2]) + widen(product[4]) + widen(product[6]) + ROUNDING;

    // Rounding drops the low SHIFT bits
    wire unused_fraction = &{1'b0, total_i[SHIFT-1:0], total_q[SHIFT-1:0]};

    reg [W+2:0] scaled_i;
    reg [W+2:0] scaled_q;

    always @(posedge clk) begin
        scaled_i <= total_i[21:SHIFT];
        scaled_q <= total_q[21:SHIFT];
    end

    // SATURATION TO THE FFT WIDTH

    wire fits_i = (scaled_i[W+2:W-1] == 4'b0000) || (scaled_i[W+2:W-1] == 4'b1111);
    wire fits_q = (scaled_q[W+2:W-1] == 4'b0000) || (scaled_q[W+2:W-1] == 4'b1111);

    function [W-1:0] clip;
        input [W+2:0] value;
        input         fits;
        begin
            if (fits)
                clip = value[W-1:0];
            else if (value[W+2])
                clip = {1'b1, {(W-1){1'b0}}};
            else
                clip = {1'b0, {(W-1){1'b1}}};
        end
    endfunction

    // FFT INPUT REGISTER

    always @(posedge clk) begin
        if (lane_mute)
            fft_in <= {2*W{1'b0}};
        else
            fft_in <= {clip(scaled_i, fits_i), clip(scaled_q, fits_q)};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_in_first <= 1'b0;
            clamp        <= 1'b0;
        end else begin
            fft_in_first <= first_pipe[2];
            clamp        <= valid_pipe[2] & !(fits_i & fits_q);
        end
    end

endmodule
