// Socket response queue of the slice and its port register
module lamar_slice_response (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [2:0]  slice_id,

    // Reservation at S0, release and push at S3
    input  wire        reserve,
    input  wire        release_slot,
    input  wire        push,
    input  wire [13:0] push_data,
    output wire        slot_free,

    // Spine
    output reg         spn_rsp_valid,
    output reg  [23:0] spn_rsp_data,
    input  wire        spn_rsp_credit,
    output wire        sent
);

    reg  [2:0]  reserved;
    reg  [2:0]  credits;
    reg         credit_in;

    wire        queue_empty;
    wire [2:0]  queue_count;
    wire [13:0] queue_head;

    // Every reservation covers one queue entry
    assign slot_free = ({1'b0, queue_count} + {1'b0, reserved}) < 4'd4;

    // The head goes out while the spine has a credit; a response from S3
    // goes straight to the port register when the queue is empty. A sampled
    // credit is usable at once to keep the credit loop short.
    wire credit_available = (credits != 3'd0) || credit_in;

    assign sent = credit_available && (!queue_empty || push);

    wire queue_pop  = sent && !queue_empty;
    wire queue_push = push && !(sent && queue_empty);

    // Unused FIFO outputs are left open
    /* verilator lint_off PINCONNECTEMPTY */
    lamar_fifo #(
        .WIDTH       (14),
        .DEPTH       (4),
        .INDEX_WIDTH (2),
        .COUNT_WIDTH (3)
    ) u_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .push        (queue_push),
        .push_data   (push_data),
        .pop         (queue_pop),
        .head        (queue_head),
        .empty       (queue_empty),
        .count       (queue_count),
        .entries     (),
        .entry_valid ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire [13:0] out_data = queue_empty ? push_data : queue_head;

    always @(posedge clk) begin
        if (!rst_n) begin
            reserved      <= 3'd0;
            credits       <= 3'd0;
            credit_in     <= 1'b0;
            spn_rsp_valid <= 1'b0;
        end else begin
            reserved      <= reserved + {2'd0, reserve} - {2'd0, release_slot};
            credit_in     <= spn_rsp_credit;
            credits       <= credits + {2'd0, credit_in} - {2'd0, sent};
            spn_rsp_valid <= sent;
        end
    end

    always @(posedge clk) begin
        if (sent) begin
            spn_rsp_data <= {7'd0, slice_id, out_data};
        end
    end

endmodule
