// Probe dispatch: one credit counter and one dispatch register per slice
module lamar_spine_dispatch (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [7:0]   candidate_valid,
    input  wire [407:0] candidate_data,
    output wire [7:0]   dispatch_take,

    input  wire [7:0]   credit_return,
    output reg  [7:0]   probe_valid,
    output reg  [407:0] probe_data,

    output reg  [7:0]   slice_granted,
    output reg          all_granted
);

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : gen_slice
            reg [2:0] credits;

            assign dispatch_take[n] = candidate_valid[n] && (credits != 3'd0);

            // Credit counter, zero until the slice grants its six
            always @(posedge clk) begin
                if (!rst_n) begin
                    credits <= 3'd0;
                end else if (credit_return[n] && !dispatch_take[n]) begin
                    credits <= credits + 3'd1;
                end else if (dispatch_take[n] && !credit_return[n]) begin
                    credits <= credits - 3'd1;
                end
            end

            // No probe can be sent before every slice has granted, so a full
            // counter marks the grant.
            always @(posedge clk) begin
                if (!rst_n) begin
                    slice_granted[n] <= 1'b0;
                end else if (credits == 3'd6) begin
                    slice_granted[n] <= 1'b1;
                end
            end

            // Dispatch register
            always @(posedge clk) begin
                if (!rst_n) begin
                    probe_valid[n] <= 1'b0;
                end else begin
                    probe_valid[n] <= dispatch_take[n];
                end
            end

            always @(posedge clk) begin
                if (dispatch_take[n]) begin
                    probe_data[n*51 +: 51] <= candidate_data[n*51 +: 51];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            all_granted <= 1'b0;
        end else begin
            all_granted <= &slice_granted;
        end
    end

endmodule
