// Register engine: serves the spine registers in one cycle and forwards
// addresses 0x80 to 0xFF to the addressed slice, then waits for its done.
// It starts an access whenever the synchronised request is high and not yet
// finished. The register port clears the finished level while rst_n holds
// the engine, so an access not yet acknowledged when the engine leaves reset
// is carried out again.
module lamar_spine_reg_engine (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         access_request,
    input  wire         access_finished,
    input  wire         access_write,
    input  wire [7:0]   access_addr,
    input  wire [31:0]  access_wdata,
    output wire         access_done,
    output wire [31:0]  access_rdata,

    input  wire [7:0]   slice_granted,
    input  wire         all_granted,
    input  wire         probe_accepted,
    input  wire         response_sent,

    output reg  [7:0]   slice_reg_valid,
    output reg          slice_reg_write,
    output reg  [3:0]   slice_reg_addr,
    output reg  [31:0]  slice_reg_wdata,
    input  wire [7:0]   slice_reg_done,
    input  wire [127:0] row_reg_rdata
);

    localparam [31:0] ID_VALUE = 32'h4C53_4601;

    reg        waiting;
    reg [31:0] scratch;
    reg [31:0] probes_in;
    reg [31:0] responses_out;

    // The access words come from clk_reg registers, which hold still while
    // access_request is high, so they are read only under start. Nothing
    // starts while rst_n holds the engine, so an access waits out the reset.
    wire start       = rst_n && access_request && !access_finished && !waiting;

    wire slice_space = access_addr[7];
    wire slice_done  = waiting && (slice_reg_done != 8'd0);

    // Spine registers
    reg [31:0] spine_rdata;

    always @(*) begin
        case (access_addr)
            8'h00:   spine_rdata = ID_VALUE;
            8'h01:   spine_rdata = {16'd0, slice_granted, 7'd0, all_granted};
            8'h02:   spine_rdata = scratch;
            8'h03:   spine_rdata = probes_in;
            8'h04:   spine_rdata = responses_out;
            default: spine_rdata = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            scratch <= 32'd0;
        end else if (start && access_write && access_addr == 8'h02) begin
            scratch <= access_wdata;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            probes_in <= 32'd0;
        end else if (probe_accepted) begin
            probes_in <= probes_in + 32'd1;
        end
    end

    // The handshake comes straight from sock_rsp_ready, so it is registered
    // before the counter and the count follows one cycle later.
    reg response_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            response_seen <= 1'b0;
        end else begin
            response_seen <= response_sent;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            responses_out <= 32'd0;
        end else if (response_seen) begin
            responses_out <= responses_out + 32'd1;
        end
    end

    // Slice access
    reg [31:0] slice_rdata;
    integer    row;

    always @(*) begin
        slice_rdata = 32'd0;
        for (row = 0; row < 4; row = row + 1) begin
            if (slice_reg_done[2*row] || slice_reg_done[2*row+1]) begin
                slice_rdata = row_reg_rdata[row*32 +: 32];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            waiting <= 1'b0;
        end else if (start && slice_space) begin
            waiting <= 1'b1;
        end else if (slice_done) begin
            waiting <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            slice_reg_valid <= 8'd0;
        end else if (start && slice_space) begin
            slice_reg_valid <= 8'd1 << access_addr[6:4];
        end else begin
            slice_reg_valid <= 8'd0;
        end
    end

    always @(posedge clk) begin
        if (start && slice_space) begin
            slice_reg_write <= access_write;
            slice_reg_addr  <= access_addr[3:0];
            slice_reg_wdata <= access_wdata;
        end
    end

    assign access_done  = (start && !slice_space) || slice_done;
    assign access_rdata = waiting ? slice_rdata : spine_rdata;

endmodule
