// Hsiao (55,48) syndrome and single-bit correction of one directory entry
module lamar_ecc_decode (
    input  wire [54:0] stored,
    output wire [54:0] corrected,
    output wire        single_error,
    output wire        bad
);

    // Syndrome column of data bits 47 down to 0, seven bits each
    localparam [335:0] COLUMNS = 336'hd79ef5db75e7be7aedbaf3fc3464c586c54a54664a931a2c370d193158a94a64a8ce1a3258a931c34587;

    wire [6:0]  recomputed;
    wire [6:0]  syndrome;
    wire [54:0] flip;

    lamar_ecc_encode u_encode (
        .data  (stored[47:0]),
        .check (recomputed)
    );

    assign syndrome = recomputed ^ stored[54:48];

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 48; bit_index = bit_index + 1) begin : g_data
            assign flip[bit_index] = (syndrome == COLUMNS[7*bit_index +: 7]);
        end
        for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : g_check
            assign flip[48 + bit_index] = (syndrome == (7'd1 << bit_index));
        end
    endgenerate

    // An uncorrectable entry matches no column, so flip is zero and the raw
    // bits pass through unchanged
    assign corrected    = stored ^ flip;
    assign single_error = |flip;
    assign bad          = (syndrome != 7'd0) && !single_error;

endmodule
