// Coefficient store, its host and BIST access, and the rotated word for each partition.
module top_coef (
    input  wire         clk,
    input  wire         rst_n,

    // sweep, values for the address register
    input  wire         sweep_next_read,
    input  wire [5:0]   sweep_next_branch,
    input  wire [1:0]   sweep_bank,        // beside the address register

    // host write
    input  wire         write_go,
    input  wire [5:0]   write_addr,
    input  wire [47:0]  write_word,

    // BIST
    input  wire         bist_valid,
    input  wire         bist_write,
    input  wire [7:0]   bist_addr,
    input  wire         bist_background,
    output reg          bist_mismatch,

    // partition ports
    output reg  [191:0] coef_data
);

    // ADDRESS REGISTER

    reg         memory_enable;
    reg         memory_write;
    reg  [5:0]  memory_address;
    reg  [63:0] memory_data;
    reg         read_sweep;
    reg         read_bist;
    reg         read_background;

    wire bist_access = bist_valid & (bist_addr[7:6] == 2'b00);
    wire bist_store  = bist_access & bist_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            memory_write  <= 1'b0;
            read_sweep    <= 1'b0;
            read_bist     <= 1'b0;
        end else begin
            memory_enable <= sweep_next_read | write_go | bist_access;
            memory_write  <= write_go | bist_store;
            read_sweep    <= sweep_next_read;
            read_bist     <= bist_access & !bist_write;
        end
    end

    always @(posedge clk) begin
        if (sweep_next_read)
            memory_address <= sweep_next_branch;
        else if (write_go)
            memory_address <= write_addr;
        else
            memory_address <= bist_addr[5:0];
        if (write_go)
            memory_data <= {16'd0, write_word};
        else if (bist_store)
            memory_data <= {64{bist_background}};
        read_background <= bist_background;
    end

    // STORE

    wire [63:0] memory_out;

    sram_1p_64x64 u_store (
        .clk     (clk),
        .en      (memory_enable),
        .write   (memory_write),
        .addr    (memory_address),
        .wr_data (memory_data),
        .rd_data (memory_out)
    );

    // DOUT CAPTURE

    reg         access_read;
    reg         access_bist;
    reg  [1:0]  access_bank;
    reg         access_background;
    reg  [63:0] capture;
    reg         capture_read;
    reg         capture_bist;
    reg  [1:0]  capture_bank;
    reg         capture_background;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_read  <= 1'b0;
            access_bist  <= 1'b0;
            capture_read <= 1'b0;
            capture_bist <= 1'b0;
        end else begin
            access_read  <= read_sweep | read_bist;
            access_bist  <= read_bist;
            capture_read <= access_read;
            capture_bist <= access_bist;
        end
    end

    always @(posedge clk) begin
        access_bank        <= sweep_bank;
        access_background  <= read_background;
        capture            <= memory_out;
        capture_bank       <= access_bank;
        capture_background <= access_background;
    end

    // BIST COMPARE

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bist_mismatch <= 1'b0;
        else
            bist_mismatch <= capture_read & capture_bist & (capture != {64{capture_background}});
    end

    // ROTATION AND PORT REGISTERS

    // Tap t goes to bank (first bank + t) mod 4, so bank b takes tap (b - first bank) mod 4.
    reg  [47:0] rotated;
    integer     bank;
    integer     lane;

    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1)
            rotated[12*bank +: 12] = capture[12*((bank - {30'd0, capture_bank}) & 3) +: 12];
    end

    always @(posedge clk) begin
        for (lane = 0; lane < 4; lane = lane + 1)
            coef_data[48*lane +: 48] <= rotated;
    end

    // ASSERTIONS

    assert property (@(posedge clk)
        !rst_n || (!(sweep_next_read && write_go) && !(sweep_next_read && bist_access) && !(write_go && bist_access)));

    // The bank select travels beside the word and tags it. A word that reaches the port register was
    // read by the address register three cycles earlier, with that cycle's select.
    assert property (@(posedge clk)
        !rst_n || (!(capture_read && !capture_bist) || ($past(read_sweep, 2) && capture_bank == $past(sweep_bank, 2))));

endmodule
