// Row station: one register stage each way for the two slices of a row
module lamar_spine_row_station (
    input  wire        clk,
    input  wire        rst_n,

    // Spine side
    input  wire        west_probe_valid,
    input  wire [50:0] west_probe_data,
    input  wire        east_probe_valid,
    input  wire [50:0] east_probe_data,
    output reg         west_probe_credit,
    output reg         east_probe_credit,
    output reg         west_response_valid,
    output reg  [16:0] west_response_data,
    output reg         east_response_valid,
    output reg  [16:0] east_response_data,
    input  wire        west_response_credit,
    input  wire        east_response_credit,
    input  wire        west_reg_valid,
    input  wire        east_reg_valid,
    input  wire        reg_write,
    input  wire [3:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         west_reg_done,
    output reg         east_reg_done,
    output reg  [31:0] reg_rdata,

    // Slice side
    output reg         spn_rst_n,
    output reg         west_spn_prb_valid,
    output reg  [50:0] west_spn_prb_data,
    output reg         east_spn_prb_valid,
    output reg  [50:0] east_spn_prb_data,
    input  wire        west_spn_prb_credit,
    input  wire        east_spn_prb_credit,
    input  wire        west_spn_rsp_valid,
    input  wire [16:0] west_spn_rsp_data,
    input  wire        east_spn_rsp_valid,
    input  wire [16:0] east_spn_rsp_data,
    output reg         west_spn_rsp_credit,
    output reg         east_spn_rsp_credit,
    output reg         west_spn_reg_valid,
    output reg         east_spn_reg_valid,
    output reg         spn_reg_write,
    output reg  [3:0]  spn_reg_addr,
    output reg  [31:0] spn_reg_wdata,
    input  wire        west_spn_reg_done,
    input  wire [31:0] west_spn_reg_rdata,
    input  wire        east_spn_reg_done,
    input  wire [31:0] east_spn_reg_rdata
);

    // Slice reset
    always @(posedge clk) begin
        if (!rst_n) begin
            spn_rst_n <= 1'b0;
        end else begin
            spn_rst_n <= 1'b1;
        end
    end

    // Controls, both directions
    always @(posedge clk) begin
        if (!rst_n) begin
            west_spn_prb_valid  <= 1'b0;
            east_spn_prb_valid  <= 1'b0;
            west_probe_credit   <= 1'b0;
            east_probe_credit   <= 1'b0;
            west_response_valid <= 1'b0;
            east_response_valid <= 1'b0;
            west_spn_rsp_credit <= 1'b0;
            east_spn_rsp_credit <= 1'b0;
            west_spn_reg_valid  <= 1'b0;
            east_spn_reg_valid  <= 1'b0;
            west_reg_done       <= 1'b0;
            east_reg_done       <= 1'b0;
        end else begin
            west_spn_prb_valid  <= west_probe_valid;
            east_spn_prb_valid  <= east_probe_valid;
            west_probe_credit   <= west_spn_prb_credit;
            east_probe_credit   <= east_spn_prb_credit;
            west_response_valid <= west_spn_rsp_valid;
            east_response_valid <= east_spn_rsp_valid;
            west_spn_rsp_credit <= west_response_credit;
            east_spn_rsp_credit <= east_response_credit;
            west_spn_reg_valid  <= west_reg_valid;
            east_spn_reg_valid  <= east_reg_valid;
            west_reg_done       <= west_spn_reg_done;
            east_reg_done       <= east_spn_reg_done;
        end
    end

    // Probe and response data
    always @(posedge clk) begin
        if (west_probe_valid) begin
            west_spn_prb_data <= west_probe_data;
        end
    end

    always @(posedge clk) begin
        if (east_probe_valid) begin
            east_spn_prb_data <= east_probe_data;
        end
    end

    always @(posedge clk) begin
        if (west_spn_rsp_valid) begin
            west_response_data <= west_spn_rsp_data;
        end
    end

    always @(posedge clk) begin
        if (east_spn_rsp_valid) begin
            east_response_data <= east_spn_rsp_data;
        end
    end

    // Register access. Only one access is in flight at a time, so one return
    // register serves both slices.
    always @(posedge clk) begin
        if (west_reg_valid || east_reg_valid) begin
            spn_reg_write <= reg_write;
            spn_reg_addr  <= reg_addr;
            spn_reg_wdata <= reg_wdata;
        end
    end

    always @(posedge clk) begin
        if (west_spn_reg_done) begin
            reg_rdata <= west_spn_reg_rdata;
        end else if (east_spn_reg_done) begin
            reg_rdata <= east_spn_reg_rdata;
        end
    end

endmodule
