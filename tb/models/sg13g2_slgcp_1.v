module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always_latch begin
        if (!CLK)
            enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

    // EDGE COUNT

    int watch = -1;

    initial
        watch = gate_watch_pkg::enrol($sformatf("%m"));

    always @(posedge GCLK)
        if (watch >= 0)
            gate_watch_pkg::edges[watch]++;

endmodule
