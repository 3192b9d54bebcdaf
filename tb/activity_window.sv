`timescale 1ns/1ps

module activity_window;

    localparam int LEAST_IDLE = 256;    // cycles of in_valid low worth reporting

    real from_ns;
    real to_ns;
    string file;

    // DUMP
    // The dump starts at the window, so that its first values are the state there, and is cut at its end.
    initial begin
        if ($value$plusargs("window_file=%s", file)) begin
            if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns))
                $fatal(1, "activity_window: +window_file needs +window_from_ns and +window_to_ns");
            if (to_ns <= from_ns)
                $fatal(1, "activity_window: empty window %0.1f to %0.1f ns", from_ns, to_ns);
            $dumpfile(file);
            #(from_ns);
            $dumpvars(0, pfb_tb.dut);
            #(to_ns - from_ns);
            $dumpoff;
        end
    end

    // IDLE STRETCHES
    int low_cycles = 0;
    real low_from_ns;

    always @(posedge pfb_tb.clk) begin
        if (pfb_tb.dut.in_valid === 1'b0) begin
            if (low_cycles == 0)
                low_from_ns = $realtime;
            low_cycles++;
        end else begin
            if (low_cycles >= LEAST_IDLE)
                $display("IDLE from_ns %0.1f to_ns %0.1f cycles %0d", low_from_ns, $realtime, low_cycles);
            low_cycles = 0;
        end
    end

endmodule
