// Two-flop synchroniser for a level signal, with a synchronous reset and an
// asynchronous clear that takes the output low at once
module lamar_spine_sync_clear (
    input  wire clk,
    input  wire rst_n,
    input  wire clear_n,
    input  wire async_in,
    output wire sync_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= async_in;
            stage2 <= stage1;
        end
    end

    assign sync_out = stage2;

endmodule
