module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output reg  [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [7:0]  B_ADDR,
    input  wire [31:0] B_DIN,
    input  wire        B_DLY,
    output reg  [31:0] B_DOUT,
    input  wire [31:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [7:0]  B_BIST_ADDR,
    input  wire [31:0] B_BIST_DIN,
    input  wire [31:0] B_BIST_BM
);

    reg [31:0] memory [0:255];
    logic [63:0] fault_mask;
    logic [63:0] fault_value;
    int coupled_bit;
    logic coupled_value;
    int aggressor;
    int victim;
    bit collision_stored;               // a collision read gives the stored word, not X

    // With +sram_collision_stored a read of the row that the other port writes gives the stored word. Activity
    // dumps take it, since every X that a collision leaves would count as toggles in the power runs.
    initial begin
        collision_stored = $test$plusargs("sram_collision_stored");
        sram_fault_pkg::lookup($sformatf("%m"), 32, fault_mask, fault_value, coupled_bit, coupled_value, aggressor, victim);
        for (int i = 0; i < 256; i++)
            memory[i] = $urandom;
    end

    function automatic [31:0] stuck(input [31:0] word);
        stuck = sram_fault_pkg::armed ? (word & ~fault_mask[31:0]) | (fault_value[31:0] & fault_mask[31:0]) : word;
    endfunction

    function automatic bit coupled(input int row, input [31:0] old_word, input [31:0] new_word);
        coupled = sram_fault_pkg::armed && coupled_bit >= 0 && row == aggressor
                  && old_word[coupled_bit] != new_word[coupled_bit] && new_word[coupled_bit] != coupled_value;
    endfunction

    // PORT A
    always @(posedge A_CLK) begin
        if (A_MEN && !A_BIST_EN) begin
            if (A_WEN) begin
                memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
                if (coupled(A_ADDR, memory[A_ADDR], (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM)))
                    memory[victim][coupled_bit] <= coupled_value;
            end
            if (A_REN && A_WEN)
                A_DOUT <= A_DIN;
            else if (A_REN)
                A_DOUT <= (B_MEN && B_WEN && !B_BIST_EN && B_ADDR == A_ADDR && !collision_stored)
                          ? 32'bx : stuck(memory[A_ADDR]);
        end
    end

    // PORT B
    always @(posedge B_CLK) begin
        if (B_MEN && !B_BIST_EN) begin
            if (B_WEN) begin
                memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
                if (coupled(B_ADDR, memory[B_ADDR], (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM)))
                    memory[victim][coupled_bit] <= coupled_value;
            end
            if (B_REN && B_WEN)
                B_DOUT <= B_DIN;
            else if (B_REN) begin
                // The macro has no conflict handling, so a read of the row that port A writes gives X.
                if (A_MEN && A_WEN && !A_BIST_EN && A_ADDR == B_ADDR) begin
                    B_DOUT <= collision_stored ? stuck(memory[B_ADDR]) : 32'bx;
                    $display("SRAM collision: %m row %0d read and written in one cycle", B_ADDR);
                end else begin
                    B_DOUT <= stuck(memory[B_ADDR]);
                end
            end
        end
    end

endmodule
