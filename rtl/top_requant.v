// FFT output capture and requantization to 8-bit I/Q.
module top_requant #(
    parameter FFT_WIDTH = 14
) (
    input  wire                     clk,
    input  wire                     gclk,           // reorder group
    input  wire                     rst_n,
    input  wire [2:0]               requant_shift,
    input  wire                     clear_status,

    // partition pins
    input  wire [8*FFT_WIDTH-1:0]   fft_data,
    input  wire                     fft_valid,      // u_part0
    input  wire                     fft_first,

    output reg                      capture_valid,
    output reg                      capture_first,
    output reg                      shift_valid,
    output wire [63:0]              word,
    input  wire                     word_write,     // the word in the shift stage is written
    output reg                      saturation,
    output reg  [3:0]               input_saturation // per input: lane i is partition i's I and Q
);

    localparam W = FFT_WIDTH;

    // CAPTURE

    reg  [8*W-1:0] capture;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_first <= 1'b0;
            shift_valid   <= 1'b0;
        end else begin
            capture_valid <= fft_valid;
            capture_first <= fft_first;
            shift_valid   <= capture_valid;
        end
    end

    always @(posedge gclk) begin
        capture <= fft_data;
    end

    // SHIFT

    // (y + 2^(sh-1)) >> sh equals ((2y >> sh) + 1) >> 1, which also gives y for sh = 0. The shift
    // keeps one fraction bit, and the next stage adds it back as the rounding carry.
    reg  [8*(W+1)-1:0] shift_next;
    reg  [8*(W+1)-1:0] shifted;
    integer            value;

    always @(*) begin
        for (value = 0; value < 8; value = value + 1)
            shift_next[(W+1)*value +: W+1] = $signed({capture[W*value +: W], 1'b0}) >>> requant_shift;
    end

    always @(posedge gclk) begin
        shifted <= shift_next;
    end

    // ROUNDING AND SATURATION

    // Values are ordered I above Q within a lane, as in the output word.
    reg  [63:0]  saturated;
    reg  [7:0]   clamped;
    reg  [W-1:0] rounded;
    integer      item;

    always @(*) begin
        for (item = 0; item < 8; item = item + 1) begin
            rounded = shifted[(W+1)*item+1 +: W] + {{(W-1){1'b0}}, shifted[(W+1)*item]};
            clamped[item] = rounded[W-1:7] != {(W-7){rounded[W-1]}};
            if (clamped[item])
                saturated[8*item +: 8] = {rounded[W-1], {7{!rounded[W-1]}}};
            else
                saturated[8*item +: 8] = rounded[7:0];
        end
    end

    assign word = saturated;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            saturation <= 1'b0;
        else if (word_write & (clamped != 8'd0))
            saturation <= 1'b1;
        else if (clear_status)
            saturation <= 1'b0;
    end

    // Items 2i (Q) and 2i + 1 (I) are lane i, which carries input i. As for the summary bit, a clamp in a
    // written word wins over clear_status in the same cycle.
    integer lane;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            input_saturation <= 4'd0;
        else
            for (lane = 0; lane < 4; lane = lane + 1)
                if (word_write & (clamped[2*lane] | clamped[2*lane+1]))
                    input_saturation[lane] <= 1'b1;
                else if (clear_status)
                    input_saturation[lane] <= 1'b0;
    end

endmodule
