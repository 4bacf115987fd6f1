// Reset synchroniser: asserts at once, releases two edges after its input
module lamar_reset_sync (
    input  wire clk,
    input  wire async_rst_n,
    input  wire test_mode,
    output wire sync_rst_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Test mode takes the reset straight from the pin, so scan controls it
    assign sync_rst_n = test_mode ? async_rst_n : stage2;

endmodule
