// Sample history: four banks, input registers and the read capture registers.
module part_history (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] smp_data,
    input  wire        smp_valid,
    input  wire [9:0]  smp_index,
    input  wire        rd_valid,
    input  wire        rd_first,
    input  wire [9:0]  rd_base,
    input  wire        bist_active,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [7:0]  bist_addr,
    input  wire        bist_pattern,
    output reg  [63:0] sample,        // capture registers, bank b in bits 16b+15..16b
    output reg         sample_valid,
    output reg         sample_first
);

    // PIN REGISTERS

    reg [15:0] write_data;
    reg [9:0]  write_index;
    reg        write_valid;
    reg [9:0]  read_base;
    reg        read_valid;
    reg        read_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            read_valid  <= 1'b0;
            read_first  <= 1'b0;
        end else begin
            write_valid <= smp_valid;
            read_valid  <= rd_valid;
            read_first  <= rd_first;
        end
    end

    always @(posedge clk) begin
        write_data  <= smp_data;
        write_index <= smp_index;
        read_base   <= rd_base;
    end

    // READ TAGS
    // Data read in one cycle is in the capture registers two edges later.

    reg issued_valid;
    reg issued_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_valid <= 1'b0;
            issued_first <= 1'b0;
            sample_valid <= 1'b0;
            sample_first <= 1'b0;
        end else begin
            issued_valid <= read_valid & !bist_active;
            issued_first <= read_first & !bist_active;
            sample_valid <= issued_valid;
            sample_first <= issued_first;
        end
    end

    // BANK PORTS
    // Sample s sits in bank s[7:6] at row {s[9:8], s[5:0]}. Tap t of a read
    // is sample rd_base + 64t, so bank b holds tap (b - rd_base[7:6]) mod 4,
    // one row block further on when b is below rd_base[7:6].

    wire [3:0]  wr_en;
    wire [7:0]  wr_addr = bist_active ? bist_addr : {write_index[9:8], write_index[5:0]};
    wire [15:0] wr_data = bist_active ? {16{bist_pattern}} : write_data;
    wire        rd_en   = bist_active ? bist_read : read_valid;
    wire [7:0]  rd_addr [0:3];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : port
            localparam [2:0] NUMBER = b;

            wire       wrap     = {1'b0, read_base[7:6]} > NUMBER;
            wire [1:0] row_high = read_base[9:8] + {1'b0, wrap};

            assign wr_en[b]   = bist_active ? bist_write : write_valid & ({1'b0, write_index[7:6]} == NUMBER);
            assign rd_addr[b] = bist_active ? bist_addr : {row_high, read_base[5:0]};
        end
    endgenerate

    // BANKS

    wire [63:0] read_data;

    sram_2p_256x16 u_bank0 (
        .clk     (clk),
        .wr_en   (wr_en[0]),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .rd_en   (rd_en),
        .rd_addr (rd_addr[0]),
        .rd_data (read_data[15:0])
    );

    sram_2p_256x16 u_bank1 (
        .clk     (clk),
        .wr_en   (wr_en[1]),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .rd_en   (rd_en),
        .rd_addr (rd_addr[1]),
        .rd_data (read_data[31:16])
    );

    sram_2p_256x16 u_bank2 (
        .clk     (clk),
        .wr_en   (wr_en[2]),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .rd_en   (rd_en),
        .rd_addr (rd_addr[2]),
        .rd_data (read_data[47:32])
    );

    sram_2p_256x16 u_bank3 (
        .clk     (clk),
        .wr_en   (wr_en[3]),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .rd_en   (rd_en),
        .rd_addr (rd_addr[3]),
        .rd_data (read_data[63:48])
    );

    // CAPTURE REGISTERS
    // DOUT settles late in the cycle, so it goes straight into these registers,
    // which are loaded on every edge and are the filter's sample operands.

    always @(posedge clk) begin
        sample <= read_data;
    end

endmodule
