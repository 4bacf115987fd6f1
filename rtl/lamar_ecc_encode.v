// Hsiao (55,48) check bits of one directory entry
module lamar_ecc_encode (
    input  wire [47:0] data,
    output wire [6:0]  check
);

    // Data bits covered by each check bit. Data bits 0 to 34 have the
    // weight-3 columns and bits 35 to 47 the first thirteen weight-5 ones.
    localparam [47:0] COVER0 = 48'hdef8_44b1_2cb7;
    localparam [47:0] COVER1 = 48'hef78_8952_555b;
    localparam [47:0] COVER2 = 48'h77b9_1264_9a6d;
    localparam [47:0] COVER3 = 48'hbbda_2388_e38e;
    localparam [47:0] COVER4 = 48'h3dec_3c0f_03f0;
    localparam [47:0] COVER5 = 48'hc1f7_c00f_fc00;
    localparam [47:0] COVER6 = 48'hfe07_fff0_0000;

    assign check[0] = ^(data & COVER0);
    assign check[1] = ^(data & COVER1);
    assign check[2] = ^(data & COVER2);
    assign check[3] = ^(data & COVER3);
    assign check[4] = ^(data & COVER4);
    assign check[5] = ^(data & COVER5);
    assign check[6] = ^(data & COVER6);

endmodule
