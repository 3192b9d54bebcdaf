// 64-point radix-2^2 single-path delay feedback FFT.
module part_fft #(
    parameter FFT_WIDTH = 14
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   test_enable,  // scan: opens the delay lines' word clock gates
    input  wire [2*FFT_WIDTH-1:0] data_in,
    input  wire                   first_in,
    output reg  [2*FFT_WIDTH-1:0] fft_data,
    output reg                    fft_valid,
    output reg                    fft_first,
    output wire                   clamp
);

    localparam SPAN = 2 * FFT_WIDTH;

    // Stage s works on data_in of stage s and passes data_out to stage s + 1,
    // through a rotator after stages 1 and 3.
    wire [SPAN-1:0] stage_data  [0:6];
    wire            stage_first [0:6];
    wire [5:0]      butterfly_clamp;
    wire [1:0]      rotator_clamp;

    assign stage_data[0]  = data_in;
    assign stage_first[0] = first_in;

    genvar s;
    generate
        for (s = 0; s < 6; s = s + 1) begin : stage
            localparam       DELAY = 32 >> s;
            localparam [5:0] HALF  = DELAY;
            localparam [5:0] UPPER = (s % 2 == 1) ? 2 * DELAY : 0;  // -j stages only

            // POSITION COUNTER
            // Positions restart on a first tag and run on through gaps, so the
            // tail of a block leaves the delay line with the right controls.

            reg  [5:0] count;
            reg        run;
            reg        first_next;
            wire [5:0] position = stage_first[s] ? 6'd0 : count;
            wire       active   = stage_first[s] | run;
            wire       combine  = active & ((position & HALF) != 6'd0);
            wire       rotate   = combine & ((position & UPPER) != 6'd0);
            wire       starting = active & (position == HALF);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count      <= 6'd0;
                    run        <= 1'b0;
                    first_next <= 1'b0;
                end else begin
                    count      <= position + 6'd1;
                    run        <= active & (position != 6'd63);
                    first_next <= starting;
                end
            end

            // BUTTERFLY

            wire [SPAN-1:0] result;

            part_fft_butterfly #(
                .WIDTH      (FFT_WIDTH),
                .DELAY      (DELAY),
                .ADDRESSED  (DELAY >= 4),
                .READ_AHEAD (DELAY >= 16)
            ) u_butterfly (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .data_in  (stage_data[s]),
                .combine  (combine),
                .rotate   (rotate),
                .data_out (result),
                .clamp    (butterfly_clamp[s])
            );

            // TWIDDLE

            if (s == 1 || s == 3) begin : twiddle
                part_fft_rotator #(
                    .WIDTH (FFT_WIDTH),
                    .PAIR  (s / 2)
                ) u_rotator (
                    .clk       (clk),
                    .rst_n     (rst_n),
                    .starting  (starting),
                    .data_in   (result),
                    .first_in  (first_next),
                    .data_out  (stage_data[s+1]),
                    .first_out (stage_first[s+1]),
                    .clamp     (rotator_clamp[s/2])
                );
            end else begin : direct
                assign stage_data[s+1]  = result;
                assign stage_first[s+1] = first_next;
            end
        end
    endgenerate

    assign clamp = |{butterfly_clamp, rotator_clamp};

    // OUTPUT REGISTER

    reg  [5:0] out_count;
    reg        out_run;
    wire [5:0] out_position = stage_first[6] ? 6'd0 : out_count;
    wire       out_active   = stage_first[6] | out_run;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_count <= 6'd0;
            out_run   <= 1'b0;
            fft_valid <= 1'b0;
            fft_first <= 1'b0;
        end else begin
            out_count <= out_position + 6'd1;
            out_run   <= out_active & (out_position != 6'd63);
            fft_valid <= out_active;
            fft_first <= stage_first[6];
        end
    end

    always @(posedge clk) begin
        fft_data <= stage_data[6];
    end

endmodule
