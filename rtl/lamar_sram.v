// One directory SRAM, 256 words of 128 bits, single port
module lamar_sram (
    input  wire         clk,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata
);

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
