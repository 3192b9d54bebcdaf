// Memory test access to the four history banks.
module part_bist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bist_en,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [7:0]  bist_addr,
    input  wire        bist_invert,
    input  wire [63:0] capture,      // bank read capture registers, bank b in bits 16b+15..16b
    output reg         active,
    output reg         write,
    output reg         read,
    output reg  [7:0]  addr,
    output reg         pattern,
    output reg  [3:0]  bist_fail
);

    // PIN REGISTERS

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            write  <= 1'b0;
            read   <= 1'b0;
        end else begin
            active <= bist_en;
            write  <= bist_write;
            read   <= bist_read;
        end
    end

    always @(posedge clk) begin
        addr    <= bist_addr;
        pattern <= bist_invert;
    end

    // EXPECTED DATA
    // A read issued from the pin registers reaches the capture registers two
    // edges later.

    reg       was_active;
    reg [1:0] check;
    reg [1:0] expected;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            was_active <= 1'b0;
            check      <= 2'b00;
        end else begin
            was_active <= active;
            check      <= {check[0], active & read};
        end
    end

    always @(posedge clk) begin
        expected <= {expected[0], pattern};
    end

    // COMPARE AND STICKY FAIL

    wire       start = active & !was_active;
    wire [3:0] mismatch;
    reg  [3:0] fail;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            assign mismatch[b] = check[1] & (capture[16*b+15:16*b] != {16{expected[1]}});
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail      <= 4'b0000;
            bist_fail <= 4'b0000;
        end else begin
            fail      <= (start ? 4'b0000 : fail) | mismatch;
            bist_fail <= fail;
        end
    end

endmodule
