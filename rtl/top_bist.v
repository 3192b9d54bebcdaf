// March C- controller for all 19 SRAMs.
module top_bist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        start,

    // top SRAM accesses
    output reg         op_valid,
    output reg         op_write,
    output reg  [7:0]  op_addr,
    output reg         op_background,
    input  wire        coef_mismatch,
    input  wire [1:0]  reorder_mismatch,

    // partition ports
    output reg  [3:0]  bist_en,
    output reg  [3:0]  bist_write,
    output reg  [3:0]  bist_read,
    output reg  [31:0] bist_addr,
    output reg  [3:0]  bist_invert,
    input  wire [15:0] part_fail,

    output reg         busy,
    output reg         done,
    output reg  [18:0] fail
);

    localparam IDLE   = 2'd0;
    localparam SPINUP = 2'd1;
    localparam RUN    = 2'd2;
    localparam DRAIN  = 2'd3;

    localparam SPINUP_CYCLES = 5'd7;   // partition clocks start from ctl_run first
    localparam ENABLE_LEAD   = 5'd3;   // bist_en rises with this many spin-up cycles left
    localparam DRAIN_CYCLES  = 5'd23;  // last compare back from the partitions

    localparam LAST_ELEMENT  = 3'd5;

    // CLOCK GATE
    // Open during reset too, so the sequence register is clocked while its reset is held.

    wire gclk;

    cell_clock_gate u_bist_gate (
        .clk         (clk),
        .enable      (busy | start | !rst_n),
        .test_enable (test_enable),
        .gclk        (gclk)
    );

    // MARCH SEQUENCE

    // Elements: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0).
    reg  [1:0] phase;
    reg  [4:0] wait_count;
    reg  [2:0] element;
    reg  [7:0] address;
    reg        step;

    wire pair       = (element != 3'd0) & (element != LAST_ELEMENT);
    wire descending = (element == 3'd3) | (element == 3'd4);
    wire read_one   = (element == 3'd2) | (element == 3'd4);
    wire access_write = (element == 3'd0) | step;
    wire access_background = access_write ? (pair & !read_one) : read_one;
    wire address_last = address == 8'd255;
    wire element_done = address_last & (step | !pair);
    wire finish     = (phase == DRAIN) & (wait_count == 5'd0);

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            phase      <= IDLE;
            wait_count <= 5'd0;
            element    <= 3'd0;
            address    <= 8'd0;
            step       <= 1'b0;
            op_valid   <= 1'b0;
        end else if (start) begin
            phase      <= SPINUP;
            wait_count <= SPINUP_CYCLES;
            element    <= 3'd0;
            address    <= 8'd0;
            step       <= 1'b0;
            op_valid   <= 1'b0;
        end else begin
            op_valid <= phase == RUN;
            case (phase)
                SPINUP: begin
                    wait_count <= wait_count - 5'd1;
                    if (wait_count == 5'd0)
                        phase <= RUN;
                end
                RUN: begin
                    if (pair & !step) begin
                        step <= 1'b1;
                    end else begin
                        step    <= 1'b0;
                        address <= address + 8'd1;
                        if (element_done) begin
                            element <= element + 3'd1;
                            if (element == LAST_ELEMENT) begin
                                phase      <= DRAIN;
                                wait_count <= DRAIN_CYCLES;
                            end
                        end
                    end
                end
                DRAIN: begin
                    wait_count <= wait_count - 5'd1;
                    if (wait_count == 5'd0)
                        phase <= IDLE;
                end
                default: ;
            endcase
        end
    end

    always @(posedge gclk) begin
        op_write      <= access_write;
        op_addr       <= descending ? ~address : address;
        op_background <= access_background;
    end

    // PARTITION PORT REGISTERS

    wire enable_partitions = busy & !((phase == SPINUP) & (wait_count > ENABLE_LEAD));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en    <= 4'd0;
            bist_write <= 4'd0;
            bist_read  <= 4'd0;
        end else begin
            bist_en    <= {4{enable_partitions}};
            bist_write <= {4{op_valid & op_write}};
            bist_read  <= {4{op_valid & !op_write}};
        end
    end

    reg  [15:0] part_fail_port;

    always @(posedge gclk) begin
        bist_addr      <= {4{op_addr}};
        bist_invert    <= {4{op_background}};
        part_fail_port <= part_fail;
    end

    // STATUS

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            fail <= 19'd0;
        end else if (start) begin
            busy <= 1'b1;
            done <= 1'b0;
            fail <= 19'd0;
        end else if (busy) begin
            fail[2:0] <= fail[2:0] | {reorder_mismatch, coef_mismatch};
            if (finish) begin
                busy       <= 1'b0;
                done       <= 1'b1;
                fail[18:3] <= part_fail_port;
            end
        end
    end

endmodule
