// Register port: the four-phase handshake on clk_reg and its crossing into
// clk. The clk_reg side holds the request in its own registers and raises a
// request level, which is synchronised into clk. The core side reports each
// access with a done level, which comes back through a second synchroniser,
// and the read data is captured into clk_reg only after that done is seen.
// A reset of rst_n alone clears the done level and, at once, its synchroniser
// on the clk_reg side, so the clk_reg side waits for the access that the
// engine carries out after the reset.
module lamar_spine_reg_port (
    input  wire        clk_reg,
    input  wire        rst_reg_n,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire        test_mode,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output reg  [31:0] reg_rdata,

    output wire        access_request,
    output reg         access_finished,
    output reg         access_write,
    output reg  [7:0]  access_addr,
    output reg  [31:0] access_wdata,
    input  wire        access_done,
    input  wire [31:0] access_rdata
);

    wire reg_rst_n;
    wire handshake_rst_n;
    wire finished_clear_n;

    // Resets, one for each side
    lamar_reset_sync u_reg_reset_sync (
        .clk         (clk_reg),
        .async_rst_n (rst_reg_n),
        .test_mode   (test_mode),
        .sync_rst_n  (reg_rst_n)
    );

    lamar_reset_sync u_handshake_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_reg_n),
        .test_mode   (test_mode),
        .sync_rst_n  (handshake_rst_n)
    );

    // rst_n on the clk_reg side, for the done level's synchroniser
    lamar_reset_sync u_finished_reset_sync (
        .clk         (clk_reg),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (finished_clear_n)
    );

    reg        request_level;
    reg        ack;
    wire       finished_seen;
    reg [31:0] read_hold;

    // clk_reg side

    wire request_start = reg_req && !ack && !request_level && !finished_seen;
    wire request_end   = request_level && finished_seen;

    always @(posedge clk_reg) begin
        if (!reg_rst_n) begin
            request_level <= 1'b0;
        end else if (request_start) begin
            request_level <= 1'b1;
        end else if (request_end) begin
            request_level <= 1'b0;
        end
    end

    always @(posedge clk_reg) begin
        if (request_start) begin
            access_write <= reg_write;
            access_addr  <= reg_addr;
            access_wdata <= reg_wdata;
        end
    end

    always @(posedge clk_reg) begin
        if (!reg_rst_n) begin
            ack <= 1'b0;
        end else if (request_end) begin
            ack <= 1'b1;
        end else if (!reg_req) begin
            ack <= 1'b0;
        end
    end

    // Read data is stable in the core's hold register once finished_seen is
    // high, so this capture needs no synchroniser of its own. The hold
    // register loads only with a rise of the done level, and finished_seen
    // is low from then until two clk_reg edges later.
    always @(posedge clk_reg) begin
        if (!reg_rst_n) begin
            reg_rdata <= 32'd0;
        end else if (request_end) begin
            reg_rdata <= read_hold;
        end
    end

    assign reg_ack = ack && reg_rst_n;

    // Cleared while rst_n is asserted and for two clk_reg edges after its
    // release, by which time the core side has cleared access_finished
    lamar_spine_sync_clear u_finished_sync (
        .clk      (clk_reg),
        .rst_n    (reg_rst_n),
        .clear_n  (finished_clear_n),
        .async_in (access_finished),
        .sync_out (finished_seen)
    );

    // Core side
    lamar_sync u_request_sync (
        .clk      (clk),
        .rst_n    (handshake_rst_n),
        .async_in (request_level),
        .sync_out (access_request)
    );

    // The done level falls while rst_n holds the engine, so an access
    // finished before the reset is carried out again as a new one
    always @(posedge clk) begin
        if (!handshake_rst_n || !core_rst_n) begin
            access_finished <= 1'b0;
        end else if (!access_request) begin
            access_finished <= 1'b0;
        end else if (access_done) begin
            access_finished <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!handshake_rst_n) begin
            read_hold <= 32'd0;
        end else if (core_rst_n && access_request && access_done) begin
            read_hold <= access_rdata;
        end
    end

endmodule
