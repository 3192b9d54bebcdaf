// The ring node of the design and of the mutant side by side, from a reset of both with each clock ticking in it.
module ring_node_miter (
    input  wire ring_clk,
    input  wire ring_rst_n,
    input  wire clk,
    input  wire rst_n,
    input  wire ring_si,
    input  wire ring_shift,
    input  wire ring_update,
    input  wire filter_clamp,
    input  wire fft_clamp
);

    wire design_so;
    wire design_mute;
    wire mutant_so;
    wire mutant_mute;

    design_node u_design (
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .clk          (clk),
        .rst_n        (rst_n),
        .ring_si      (ring_si),
        .ring_shift   (ring_shift),
        .ring_update  (ring_update),
        .ring_so      (design_so),
        .filter_clamp (filter_clamp),
        .fft_clamp    (fft_clamp),
        .lane_mute    (design_mute)
    );

    mutant_node u_mutant (
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .clk          (clk),
        .rst_n        (rst_n),
        .ring_si      (ring_si),
        .ring_shift   (ring_shift),
        .ring_update  (ring_update),
        .ring_so      (mutant_so),
        .filter_clamp (filter_clamp),
        .fft_clamp    (fft_clamp),
        .lane_mute    (mutant_mute)
    );

    // START
    // Both resets are held for the first six solver steps, in which each clock rises three times.

    reg  [2:0] step = 3'd0;
    wire       started = step == 3'd6;

    always @($global_clock) begin
        if (!started)
            step <= step + 3'd1;
    end

    always @(*) begin
        if (!started)
            assume (!rst_n && !ring_rst_n && clk == step[0] && ring_clk == step[0]);
    end

    // PORTS

    always @(*) begin
        if (started)
            assert (design_so == mutant_so && design_mute == mutant_mute);
    end

endmodule
