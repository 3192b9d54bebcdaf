// Sample input register at the west edge.
module top_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire [63:0] in_data,
    input  wire        in_valid,
    input  wire        bist_hold,     // BIST accepted or running
    input  wire        clear_status,
    output reg         sample_valid,
    output reg  [63:0] sample_data,
    output reg         bist_discard
);

    // INPUT REGISTER GROUP

    wire input_clk;

    cell_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_enable),
        .gclk        (input_clk)
    );

    always @(posedge input_clk) begin
        sample_data <= in_data;
    end

    // VALID AND DISCARD

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            bist_discard <= 1'b0;
        end else begin
            sample_valid <= in_valid & !bist_hold;
            if (in_valid & bist_hold)
                bist_discard <= 1'b1;
            else if (clear_status)
                bist_discard <= 1'b0;
        end
    end

endmodule
