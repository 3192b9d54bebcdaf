`timescale 1ns/1ps

module ring_reset_skew;

    // NODE RESETS
    // The chosen node's ring reset net is forced to a copy of its register that falls late_ns later and rises
    // with it. The register itself is not forced, so it still gives the level to copy.
    wire natural_n [0:4];
    logic source_n;
    logic late_n = 1'b1;

    assign natural_n[0] = pfb_tb.dut.u_reset.ring_node_rst_n;
    assign natural_n[1] = pfb_tb.dut.u_reset.part_ring_rst_n[0];
    assign natural_n[2] = pfb_tb.dut.u_reset.part_ring_rst_n[1];
    assign natural_n[3] = pfb_tb.dut.u_reset.part_ring_rst_n[2];
    assign natural_n[4] = pfb_tb.dut.u_reset.part_ring_rst_n[3];

    always @* begin
        source_n = 1'b1;
        for (int node = 0; node < 5; node++)
            if (node == ring_skew_pkg::node)
                source_n = natural_n[node];
    end

    always @(posedge source_n)
        late_n = 1'b1;

    always @(negedge source_n)
        fork
            begin
                #(ring_skew_pkg::late_ns);
                if (source_n === 1'b0)
                    late_n = 1'b0;
            end
        join_none

    always @(ring_skew_pkg::arm) begin
        release pfb_tb.dut.u_ring.ring_rst_n;
        release pfb_tb.dut.u_part0.ring_rst_n;
        release pfb_tb.dut.u_part1.ring_rst_n;
        release pfb_tb.dut.u_part2.ring_rst_n;
        release pfb_tb.dut.u_part3.ring_rst_n;
        late_n = source_n;
        case (ring_skew_pkg::node)
            0: force pfb_tb.dut.u_ring.ring_rst_n = late_n;
            1: force pfb_tb.dut.u_part0.ring_rst_n = late_n;
            2: force pfb_tb.dut.u_part1.ring_rst_n = late_n;
            3: force pfb_tb.dut.u_part2.ring_rst_n = late_n;
            4: force pfb_tb.dut.u_part3.ring_rst_n = late_n;
            default: ;
        endcase
    end

    // RESETS AS THE NODES SEE THEM
    always @(negedge pfb_tb.dut.u_ring.ring_rst_n)
        ring_skew_pkg::fell[0] = $realtime;
    always @(negedge pfb_tb.dut.u_part0.ring_rst_n)
        ring_skew_pkg::fell[1] = $realtime;
    always @(negedge pfb_tb.dut.u_part1.ring_rst_n)
        ring_skew_pkg::fell[2] = $realtime;
    always @(negedge pfb_tb.dut.u_part2.ring_rst_n)
        ring_skew_pkg::fell[3] = $realtime;
    always @(negedge pfb_tb.dut.u_part3.ring_rst_n)
        ring_skew_pkg::fell[4] = $realtime;

    // CORE-SIDE CONTROL
    always @*
        ring_skew_pkg::requant_shift = pfb_tb.dut.u_ring.requant_shift;

    always @* begin
        ring_skew_pkg::lane_mute[0] = pfb_tb.dut.u_part0.u_ring.lane_mute;
        ring_skew_pkg::lane_mute[1] = pfb_tb.dut.u_part1.u_ring.lane_mute;
        ring_skew_pkg::lane_mute[2] = pfb_tb.dut.u_part2.u_ring.lane_mute;
        ring_skew_pkg::lane_mute[3] = pfb_tb.dut.u_part3.u_ring.lane_mute;
    end

    // Both are single-cycle pulses, seen before the edge that ends them.
    always @(posedge pfb_tb.clk) begin
        if (pfb_tb.dut.coef_write_go === 1'b1) begin
            ring_skew_pkg::coef_writes++;
            ring_skew_pkg::coef_address = pfb_tb.dut.coef_write_addr;
            ring_skew_pkg::coef_word = pfb_tb.dut.coef_write_word;
        end
        ring_skew_pkg::lane_clears[0] += pfb_tb.dut.u_part0.u_ring.clear_status === 1'b1;
        ring_skew_pkg::lane_clears[1] += pfb_tb.dut.u_part1.u_ring.clear_status === 1'b1;
        ring_skew_pkg::lane_clears[2] += pfb_tb.dut.u_part2.u_ring.clear_status === 1'b1;
        ring_skew_pkg::lane_clears[3] += pfb_tb.dut.u_part3.u_ring.clear_status === 1'b1;
    end

    initial begin
        foreach (ring_skew_pkg::lane_clears[i])
            ring_skew_pkg::lane_clears[i] = 0;
        ring_skew_pkg::bound = 1'b1;
    end

endmodule

// Only the four-state runs of the RTL bind this, as the reset watches.
bind pfb_tb ring_reset_skew u_ring_reset_skew ();
