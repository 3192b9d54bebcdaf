module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [5:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output reg  [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [5:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    reg [63:0] memory [0:63];
    logic [63:0] fault_mask;
    logic [63:0] fault_value;
    int coupled_bit;
    logic coupled_value;
    int aggressor;
    int victim;

    initial begin
        sram_fault_pkg::lookup($sformatf("%m"), 64, fault_mask, fault_value, coupled_bit, coupled_value, aggressor, victim);
        for (int i = 0; i < 64; i++)
            memory[i] = {$urandom, $urandom};
    end

    function automatic [63:0] stuck(input [63:0] word);
        stuck = sram_fault_pkg::armed ? (word & ~fault_mask) | (fault_value & fault_mask) : word;
    endfunction

    function automatic bit coupled(input int row, input [63:0] old_word, input [63:0] new_word);
        coupled = sram_fault_pkg::armed && coupled_bit >= 0 && row == aggressor
                  && old_word[coupled_bit] != new_word[coupled_bit] && new_word[coupled_bit] != coupled_value;
    endfunction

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
                A_DOUT <= stuck(memory[A_ADDR]);
        end
    end

endmodule
