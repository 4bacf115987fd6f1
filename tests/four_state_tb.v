`timescale 1ps/1ps
// Four-state reset check: no control output of lamar_sf may be unknown
module four_state_tb;
    reg clk = 1'b0;
    reg clk_reg = 1'b0;
    reg rst_n = 1'b0;
    reg rst_reg_n = 1'b0;

    always #556 clk = ~clk;
    always #1500 clk_reg = ~clk_reg;

    wire sock_prb_ready;
    wire sock_rsp_valid;
    wire [23:0] sock_rsp_data;
    wire clu0_upd_ready;
    wire clu0_prb_valid;
    wire [63:0] clu0_prb_data;
    wire clu0_rsp_credit;
    wire clu1_upd_ready;
    wire clu1_prb_valid;
    wire [63:0] clu1_prb_data;
    wire clu1_rsp_credit;
    wire clu2_upd_ready;
    wire clu2_prb_valid;
    wire [63:0] clu2_prb_data;
    wire clu2_rsp_credit;
    wire clu3_upd_ready;
    wire clu3_prb_valid;
    wire [63:0] clu3_prb_data;
    wire clu3_rsp_credit;
    wire clu4_upd_ready;
    wire clu4_prb_valid;
    wire [63:0] clu4_prb_data;
    wire clu4_rsp_credit;
    wire clu5_upd_ready;
    wire clu5_prb_valid;
    wire [63:0] clu5_prb_data;
    wire clu5_rsp_credit;
    wire clu6_upd_ready;
    wire clu6_prb_valid;
    wire [63:0] clu6_prb_data;
    wire clu6_rsp_credit;
    wire clu7_upd_ready;
    wire clu7_prb_valid;
    wire [63:0] clu7_prb_data;
    wire clu7_rsp_credit;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [69:0] scan_out;

    lamar_sf dut (
        .clk(clk),
        .rst_n(rst_n),
        .clk_reg(clk_reg),
        .rst_reg_n(rst_reg_n),
        .sock_prb_valid(1'b0),
        .sock_prb_ready(sock_prb_ready),
        .sock_prb_data(64'd0),
        .sock_rsp_valid(sock_rsp_valid),
        .sock_rsp_ready(1'b0),
        .sock_rsp_data(sock_rsp_data),
        .clu0_upd_valid(1'b0),
        .clu0_upd_ready(clu0_upd_ready),
        .clu0_upd_data(56'd0),
        .clu0_prb_valid(clu0_prb_valid),
        .clu0_prb_data(clu0_prb_data),
        .clu0_prb_credit(1'b0),
        .clu0_rsp_valid(1'b0),
        .clu0_rsp_data(16'd0),
        .clu0_rsp_credit(clu0_rsp_credit),
        .clu1_upd_valid(1'b0),
        .clu1_upd_ready(clu1_upd_ready),
        .clu1_upd_data(56'd0),
        .clu1_prb_valid(clu1_prb_valid),
        .clu1_prb_data(clu1_prb_data),
        .clu1_prb_credit(1'b0),
        .clu1_rsp_valid(1'b0),
        .clu1_rsp_data(16'd0),
        .clu1_rsp_credit(clu1_rsp_credit),
        .clu2_upd_valid(1'b0),
        .clu2_upd_ready(clu2_upd_ready),
        .clu2_upd_data(56'd0),
        .clu2_prb_valid(clu2_prb_valid),
        .clu2_prb_data(clu2_prb_data),
        .clu2_prb_credit(1'b0),
        .clu2_rsp_valid(1'b0),
        .clu2_rsp_data(16'd0),
        .clu2_rsp_credit(clu2_rsp_credit),
        .clu3_upd_valid(1'b0),
        .clu3_upd_ready(clu3_upd_ready),
        .clu3_upd_data(56'd0),
        .clu3_prb_valid(clu3_prb_valid),
        .clu3_prb_data(clu3_prb_data),
        .clu3_prb_credit(1'b0),
        .clu3_rsp_valid(1'b0),
        .clu3_rsp_data(16'd0),
        .clu3_rsp_credit(clu3_rsp_credit),
        .clu4_upd_valid(1'b0),
        .clu4_upd_ready(clu4_upd_ready),
        .clu4_upd_data(56'd0),
        .clu4_prb_valid(clu4_prb_valid),
        .clu4_prb_data(clu4_prb_data),
        .clu4_prb_credit(1'b0),
        .clu4_rsp_valid(1'b0),
        .clu4_rsp_data(16'd0),
        .clu4_rsp_credit(clu4_rsp_credit),
        .clu5_upd_valid(1'b0),
        .clu5_upd_ready(clu5_upd_ready),
        .clu5_upd_data(56'd0),
        .clu5_prb_valid(clu5_prb_valid),
        .clu5_prb_data(clu5_prb_data),
        .clu5_prb_credit(1'b0),
        .clu5_rsp_valid(1'b0),
        .clu5_rsp_data(16'd0),
        .clu5_rsp_credit(clu5_rsp_credit),
        .clu6_upd_valid(1'b0),
        .clu6_upd_ready(clu6_upd_ready),
        .clu6_upd_data(56'd0),
        .clu6_prb_valid(clu6_prb_valid),
        .clu6_prb_data(clu6_prb_data),
        .clu6_prb_credit(1'b0),
        .clu6_rsp_valid(1'b0),
        .clu6_rsp_data(16'd0),
        .clu6_rsp_credit(clu6_rsp_credit),
        .clu7_upd_valid(1'b0),
        .clu7_upd_ready(clu7_upd_ready),
        .clu7_upd_data(56'd0),
        .clu7_prb_valid(clu7_prb_valid),
        .clu7_prb_data(clu7_prb_data),
        .clu7_prb_credit(1'b0),
        .clu7_rsp_valid(1'b0),
        .clu7_rsp_data(16'd0),
        .clu7_rsp_credit(clu7_rsp_credit),
        .reg_req(1'b0),
        .reg_write(1'b0),
        .reg_addr(8'd0),
        .reg_wdata(32'd0),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(70'd0),
        .scan_out(scan_out)
    );

    wire [26:0] control = {sock_prb_ready, sock_rsp_valid, reg_ack, clu0_upd_ready, clu0_prb_valid, clu0_rsp_credit, clu1_upd_ready, clu1_prb_valid, clu1_rsp_credit, clu2_upd_ready, clu2_prb_valid, clu2_rsp_credit, clu3_upd_ready, clu3_prb_valid, clu3_rsp_credit, clu4_upd_ready, clu4_prb_valid, clu4_rsp_credit, clu5_upd_ready, clu5_prb_valid, clu5_rsp_credit, clu6_upd_ready, clu6_prb_valid, clu6_rsp_credit, clu7_upd_ready, clu7_prb_valid, clu7_rsp_credit};

    integer cycle;
    integer bad_cycles = 0;
    integer bit_index;
    reg released = 1'b0;
    reg [8*24-1:0] names [0:26];

    initial begin
        names[26] = "sock_prb_ready";
        names[25] = "sock_rsp_valid";
        names[24] = "reg_ack";
        names[23] = "clu0_upd_ready";
        names[22] = "clu0_prb_valid";
        names[21] = "clu0_rsp_credit";
        names[20] = "clu1_upd_ready";
        names[19] = "clu1_prb_valid";
        names[18] = "clu1_rsp_credit";
        names[17] = "clu2_upd_ready";
        names[16] = "clu2_prb_valid";
        names[15] = "clu2_rsp_credit";
        names[14] = "clu3_upd_ready";
        names[13] = "clu3_prb_valid";
        names[12] = "clu3_rsp_credit";
        names[11] = "clu4_upd_ready";
        names[10] = "clu4_prb_valid";
        names[9] = "clu4_rsp_credit";
        names[8] = "clu5_upd_ready";
        names[7] = "clu5_prb_valid";
        names[6] = "clu5_rsp_credit";
        names[5] = "clu6_upd_ready";
        names[4] = "clu6_prb_valid";
        names[3] = "clu6_rsp_credit";
        names[2] = "clu7_upd_ready";
        names[1] = "clu7_prb_valid";
        names[0] = "clu7_rsp_credit";
        // Inputs hold at zero, so only the reset can make the outputs known.
        // The first ten cycles let it reach every flop on both clocks.
        repeat (10) @(negedge clk);
        repeat (10) begin
            @(negedge clk);
            if (^control === 1'bx) begin
                bad_cycles = bad_cycles + 1;
                $display("X/Z during reset: control = %b", control);
            end
        end
        rst_n = 1'b1;
        rst_reg_n = 1'b1;
        released = 1'b1;
        for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
            @(negedge clk);
            if (^control === 1'bx) begin
                bad_cycles = bad_cycles + 1;
                if (bad_cycles <= 10) begin
                    for (bit_index = 0; bit_index < 27; bit_index = bit_index + 1) begin
                        if (control[bit_index] === 1'bx || control[bit_index] === 1'bz) begin
                            $display("X/Z cycle %0d after release: %0s = %b", cycle, names[bit_index], control[bit_index]);
                        end
                    end
                end
            end
        end
        $display("at the end: sock_prb_ready=%b clu0_upd_ready=%b clu0_prb_data=%h sock_rsp_data=%h", sock_prb_ready, clu0_upd_ready, clu0_prb_data, sock_rsp_data);
        if (bad_cycles == 0) begin
            $display("FOUR-STATE PASS: no X or Z on %0d control outputs in reset or in 400 cycles after it", 27);
            $finish;
        end else begin
            $display("FOUR-STATE FAIL: X or Z on control outputs in %0d cycles", bad_cycles);
            $fatal(1);
        end
    end

endmodule
