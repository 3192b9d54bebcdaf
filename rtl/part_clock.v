// Root clock gate of the partition.
module part_clock (
    input  wire clk,
    input  wire rst_n,
    input  wire ctl_run,
    input  wire scan_en,
    input  wire scan_mode,
    output wire gclk
);

    // RUN REGISTER
    // Clocked ahead of the gate, so a raised ctl_run opens it on the next edge. The gate stays open during
    // reset, so the registers behind it are clocked while their reset is held whatever their start state.

    reg run;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            run <= 1'b1;
        else
            run <= ctl_run;
    end

    // GATE

    cell_clock_gate u_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en | scan_mode),
        .gclk        (gclk)
    );

endmodule
