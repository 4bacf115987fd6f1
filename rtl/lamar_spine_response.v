// Response arbiter: a queue of six responses per slice, round robin over the
// eight slices into a four-entry socket queue, and the socket port register.
// A response that finds its slice queue empty can be granted in the cycle it
// arrives. Each slice holds six response credits, granted one per cycle after
// reset and then returned one for each response granted.
module lamar_spine_response (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,

    input  wire [7:0]   slice_valid,
    input  wire [135:0] slice_data,
    output reg  [7:0]   slice_credit,

    output wire         sock_rsp_valid,
    input  wire         sock_rsp_ready,
    output reg  [16:0]  sock_rsp_data,
    output wire         response_sent
);

    wire [7:0]   request;
    wire [135:0] request_data;
    reg  [7:0]   grant;
    reg  [2:0]   grant_index;
    reg  [2:0]   last_index;
    wire [2:0]   socket_count;
    wire         socket_room = (socket_count != 3'd4);

    // Slice queues and credits
    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : gen_slice
            wire [2:0]  count;
            wire [16:0] head;
            wire        empty  = (count == 3'd0);
            wire        bypass = empty && grant[n];
            reg  [2:0]  owed;

            lamar_spine_fifo #(
                .WIDTH      (17),
                .DEPTH      (6),
                .INDEX_BITS (3),
                .COUNT_BITS (3)
            ) u_queue (
                .clk       (clk),
                .rst_n     (rst_n),
                .push      (slice_valid[n] && !bypass),
                .push_data (slice_data[n*17 +: 17]),
                .pop       (grant[n] && !empty),
                .head      (head),
                .count     (count)
            );

            assign request[n]                = !empty || slice_valid[n];
            assign request_data[n*17 +: 17]  = empty ? slice_data[n*17 +: 17] : head;

            // Credits owed to the slice, six after reset. A grant with
            // nothing owed is returned at once.
            always @(posedge clk) begin
                if (!rst_n) begin
                    owed <= 3'd6;
                end else if (!grant[n] && owed != 3'd0) begin
                    owed <= owed - 3'd1;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    slice_credit[n] <= 1'b0;
                end else begin
                    slice_credit[n] <= grant[n] || (owed != 3'd0);
                end
            end
        end
    endgenerate

    // Round robin: the lowest request above the last slice granted, else the
    // lowest request
    wire [7:0] upper_request = request & (8'hFE << last_index);
    wire [7:0] pick_from     = (upper_request != 8'd0) ? upper_request : request;
    wire [7:0] lowest        = pick_from & (~pick_from + 8'd1);

    integer    slice;
    reg [16:0] grant_data;

    always @(*) begin
        grant       = socket_room ? lowest : 8'd0;
        grant_index = 3'd0;
        grant_data  = 17'd0;
        for (slice = 0; slice < 8; slice = slice + 1) begin
            if (grant[slice]) begin
                grant_index = slice[2:0];
            end
            grant_data = grant_data | ({17{grant[slice]}} & request_data[slice*17 +: 17]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            last_index <= 3'd7;
        end else if (grant != 8'd0) begin
            last_index <= grant_index;
        end
    end

    // Socket queue and port register
    reg         port_valid;
    wire [16:0] socket_head;
    wire        socket_pop = (socket_count != 3'd0) && (!port_valid || sock_rsp_ready);

    lamar_spine_fifo #(
        .WIDTH      (17),
        .DEPTH      (4),
        .INDEX_BITS (2),
        .COUNT_BITS (3)
    ) u_socket_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (grant != 8'd0),
        .push_data (grant_data),
        .pop       (socket_pop),
        .head      (socket_head),
        .count     (socket_count)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else if (socket_pop) begin
            port_valid <= 1'b1;
        end else if (sock_rsp_ready) begin
            port_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (socket_pop) begin
            sock_rsp_data <= socket_head;
        end
    end

    assign sock_rsp_valid = port_valid && port_rst_n;
    assign response_sent  = sock_rsp_valid && sock_rsp_ready;

endmodule
