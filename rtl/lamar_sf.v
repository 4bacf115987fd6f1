// Lamar-SF top: the spine and eight directory slices
module lamar_sf (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clk_reg,
    input  wire        rst_reg_n,

    input  wire        sock_prb_valid,
    output wire        sock_prb_ready,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [63:0] sock_prb_data,
    // verilator lint_on UNUSEDSIGNAL
    output wire        sock_rsp_valid,
    input  wire        sock_rsp_ready,
    output wire [23:0] sock_rsp_data,

    input  wire        clu0_upd_valid,
    output wire        clu0_upd_ready,
    input  wire [55:0] clu0_upd_data,
    output wire        clu0_prb_valid,
    output wire [63:0] clu0_prb_data,
    input  wire        clu0_prb_credit,
    input  wire        clu0_rsp_valid,
    input  wire [15:0] clu0_rsp_data,
    output wire        clu0_rsp_credit,

    input  wire        clu1_upd_valid,
    output wire        clu1_upd_ready,
    input  wire [55:0] clu1_upd_data,
    output wire        clu1_prb_valid,
    output wire [63:0] clu1_prb_data,
    input  wire        clu1_prb_credit,
    input  wire        clu1_rsp_valid,
    input  wire [15:0] clu1_rsp_data,
    output wire        clu1_rsp_credit,

    input  wire        clu2_upd_valid,
    output wire        clu2_upd_ready,
    input  wire [55:0] clu2_upd_data,
    output wire        clu2_prb_valid,
    output wire [63:0] clu2_prb_data,
    input  wire        clu2_prb_credit,
    input  wire        clu2_rsp_valid,
    input  wire [15:0] clu2_rsp_data,
    output wire        clu2_rsp_credit,

    input  wire        clu3_upd_valid,
    output wire        clu3_upd_ready,
    input  wire [55:0] clu3_upd_data,
    output wire        clu3_prb_valid,
    output wire [63:0] clu3_prb_data,
    input  wire        clu3_prb_credit,
    input  wire        clu3_rsp_valid,
    input  wire [15:0] clu3_rsp_data,
    output wire        clu3_rsp_credit,

    input  wire        clu4_upd_valid,
    output wire        clu4_upd_ready,
    input  wire [55:0] clu4_upd_data,
    output wire        clu4_prb_valid,
    output wire [63:0] clu4_prb_data,
    input  wire        clu4_prb_credit,
    input  wire        clu4_rsp_valid,
    input  wire [15:0] clu4_rsp_data,
    output wire        clu4_rsp_credit,

    input  wire        clu5_upd_valid,
    output wire        clu5_upd_ready,
    input  wire [55:0] clu5_upd_data,
    output wire        clu5_prb_valid,
    output wire [63:0] clu5_prb_data,
    input  wire        clu5_prb_credit,
    input  wire        clu5_rsp_valid,
    input  wire [15:0] clu5_rsp_data,
    output wire        clu5_rsp_credit,

    input  wire        clu6_upd_valid,
    output wire        clu6_upd_ready,
    input  wire [55:0] clu6_upd_data,
    output wire        clu6_prb_valid,
    output wire [63:0] clu6_prb_data,
    input  wire        clu6_prb_credit,
    input  wire        clu6_rsp_valid,
    input  wire [15:0] clu6_rsp_data,
    output wire        clu6_rsp_credit,

    input  wire        clu7_upd_valid,
    output wire        clu7_upd_ready,
    input  wire [55:0] clu7_upd_data,
    output wire        clu7_prb_valid,
    output wire [63:0] clu7_prb_data,
    input  wire        clu7_prb_credit,
    input  wire        clu7_rsp_valid,
    input  wire [15:0] clu7_rsp_data,
    output wire        clu7_rsp_credit,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    input  wire        test_mode,
    input  wire        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [69:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [69:0] scan_out
);

    // Core reset
    wire core_rst_n;

    lamar_reset_sync u_core_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_rst_n)
    );

    // Output gates. Each port group has a reset synchroniser of its own
    // beside it, so the gated ready, valid and credit outputs fall in the
    // cycle rst_n asserts without hanging on the spine's reset tree.
    wire       socket_gate_n;
    wire [7:0] cluster_gate_n;

    lamar_reset_sync u_socket_gate_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (socket_gate_n)
    );

    genvar gate;
    generate
        for (gate = 0; gate < 8; gate = gate + 1) begin : g_cluster_gate
            lamar_reset_sync u_sync (
                .clk         (clk),
                .async_rst_n (rst_n),
                .test_mode   (test_mode),
                .sync_rst_n  (cluster_gate_n[gate])
            );
        end
    endgenerate

    // Socket ingress and dispatch
    wire         probe_accepted;
    wire         all_granted;
    wire [7:0]   slice_granted;
    wire [7:0]   candidate_valid;
    wire [407:0] candidate_data;
    wire [7:0]   dispatch_take;
    wire [7:0]   probe_valid;
    wire [407:0] probe_data;
    wire [7:0]   probe_credit;

    lamar_spine_ingress u_ingress (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .port_rst_n      (socket_gate_n),
        .sock_prb_valid  (sock_prb_valid),
        .sock_prb_ready  (sock_prb_ready),
        .sock_prb_data   (sock_prb_data[50:0]),
        .all_granted     (all_granted),
        .probe_accepted  (probe_accepted),
        .candidate_valid (candidate_valid),
        .candidate_data  (candidate_data),
        .dispatch_take   (dispatch_take)
    );

    lamar_spine_dispatch u_dispatch (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .candidate_valid (candidate_valid),
        .candidate_data  (candidate_data),
        .dispatch_take   (dispatch_take),
        .credit_return   (probe_credit),
        .probe_valid     (probe_valid),
        .probe_data      (probe_data),
        .slice_granted   (slice_granted),
        .all_granted     (all_granted)
    );

    // Response arbiter
    wire [7:0]   response_valid;
    wire [135:0] response_data;
    wire [7:0]   response_credit;
    wire [16:0]  sock_rsp_fields;
    wire         response_sent;

    lamar_spine_response u_response (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .port_rst_n     (socket_gate_n),
        .slice_valid    (response_valid),
        .slice_data     (response_data),
        .slice_credit   (response_credit),
        .sock_rsp_valid (sock_rsp_valid),
        .sock_rsp_ready (sock_rsp_ready),
        .sock_rsp_data  (sock_rsp_fields),
        .response_sent  (response_sent)
    );

    assign sock_rsp_data = {7'd0, sock_rsp_fields};

    // Register port and engine
    wire         access_request;
    wire         access_finished;
    wire         access_write;
    wire [7:0]   access_addr;
    wire [31:0]  access_wdata;
    wire         access_done;
    wire [31:0]  access_rdata;
    wire [7:0]   slice_reg_valid;
    wire         slice_reg_write;
    wire [3:0]   slice_reg_addr;
    wire [31:0]  slice_reg_wdata;
    wire [7:0]   slice_reg_done;
    wire [127:0] row_reg_rdata;

    lamar_spine_reg_port u_reg_port (
        .clk_reg         (clk_reg),
        .rst_reg_n       (rst_reg_n),
        .clk             (clk),
        .rst_n           (rst_n),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .access_request  (access_request),
        .access_finished (access_finished),
        .access_write    (access_write),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .access_done     (access_done),
        .access_rdata    (access_rdata)
    );

    lamar_spine_reg_engine u_reg_engine (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .access_request  (access_request),
        .access_finished (access_finished),
        .access_write    (access_write),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .access_done     (access_done),
        .access_rdata    (access_rdata),
        .slice_granted   (slice_granted),
        .all_granted     (all_granted),
        .probe_accepted  (probe_accepted),
        .response_sent   (response_sent),
        .slice_reg_valid (slice_reg_valid),
        .slice_reg_write (slice_reg_write),
        .slice_reg_addr  (slice_reg_addr),
        .slice_reg_wdata (slice_reg_wdata),
        .slice_reg_done  (slice_reg_done),
        .row_reg_rdata   (row_reg_rdata)
    );

    // Row stations, slices 2r (west) and 2r+1 (east)
    wire [3:0]   slice_rst_n;
    wire [7:0]   slice_prb_valid;
    wire [407:0] slice_prb_data;
    wire [7:0]   slice_prb_credit;
    wire [7:0]   slice_rsp_valid;
    // verilator lint_off UNUSEDSIGNAL
    wire [191:0] slice_rsp_data;
    // verilator lint_on UNUSEDSIGNAL
    wire [7:0]   slice_rsp_credit;
    wire [7:0]   slice_reg_start;
    wire [3:0]   slice_reg_write_row;
    wire [15:0]  slice_reg_addr_row;
    wire [127:0] slice_reg_wdata_row;
    wire [7:0]   slice_reg_finish;
    wire [255:0] slice_reg_rdata;

    lamar_spine_row_station u_row0 (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .west_probe_valid     (probe_valid[0]),
        .west_probe_data      (probe_data[0 +: 51]),
        .east_probe_valid     (probe_valid[1]),
        .east_probe_data      (probe_data[51 +: 51]),
        .west_probe_credit    (probe_credit[0]),
        .east_probe_credit    (probe_credit[1]),
        .west_response_valid  (response_valid[0]),
        .west_response_data   (response_data[0 +: 17]),
        .east_response_valid  (response_valid[1]),
        .east_response_data   (response_data[17 +: 17]),
        .west_response_credit (response_credit[0]),
        .east_response_credit (response_credit[1]),
        .west_reg_valid       (slice_reg_valid[0]),
        .east_reg_valid       (slice_reg_valid[1]),
        .reg_write            (slice_reg_write),
        .reg_addr             (slice_reg_addr),
        .reg_wdata            (slice_reg_wdata),
        .west_reg_done        (slice_reg_done[0]),
        .east_reg_done        (slice_reg_done[1]),
        .reg_rdata            (row_reg_rdata[0 +: 32]),
        .spn_rst_n            (slice_rst_n[0]),
        .west_spn_prb_valid   (slice_prb_valid[0]),
        .west_spn_prb_data    (slice_prb_data[0 +: 51]),
        .east_spn_prb_valid   (slice_prb_valid[1]),
        .east_spn_prb_data    (slice_prb_data[51 +: 51]),
        .west_spn_prb_credit  (slice_prb_credit[0]),
        .east_spn_prb_credit  (slice_prb_credit[1]),
        .west_spn_rsp_valid   (slice_rsp_valid[0]),
        .west_spn_rsp_data    (slice_rsp_data[0 +: 17]),
        .east_spn_rsp_valid   (slice_rsp_valid[1]),
        .east_spn_rsp_data    (slice_rsp_data[24 +: 17]),
        .west_spn_rsp_credit  (slice_rsp_credit[0]),
        .east_spn_rsp_credit  (slice_rsp_credit[1]),
        .west_spn_reg_valid   (slice_reg_start[0]),
        .east_spn_reg_valid   (slice_reg_start[1]),
        .spn_reg_write        (slice_reg_write_row[0]),
        .spn_reg_addr         (slice_reg_addr_row[0 +: 4]),
        .spn_reg_wdata        (slice_reg_wdata_row[0 +: 32]),
        .west_spn_reg_done    (slice_reg_finish[0]),
        .west_spn_reg_rdata   (slice_reg_rdata[0 +: 32]),
        .east_spn_reg_done    (slice_reg_finish[1]),
        .east_spn_reg_rdata   (slice_reg_rdata[32 +: 32])
    );

    lamar_spine_row_station u_row1 (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .west_probe_valid     (probe_valid[2]),
        .west_probe_data      (probe_data[102 +: 51]),
        .east_probe_valid     (probe_valid[3]),
        .east_probe_data      (probe_data[153 +: 51]),
        .west_probe_credit    (probe_credit[2]),
        .east_probe_credit    (probe_credit[3]),
        .west_response_valid  (response_valid[2]),
        .west_response_data   (response_data[34 +: 17]),
        .east_response_valid  (response_valid[3]),
        .east_response_data   (response_data[51 +: 17]),
        .west_response_credit (response_credit[2]),
        .east_response_credit (response_credit[3]),
        .west_reg_valid       (slice_reg_valid[2]),
        .east_reg_valid       (slice_reg_valid[3]),
        .reg_write            (slice_reg_write),
        .reg_addr             (slice_reg_addr),
        .reg_wdata            (slice_reg_wdata),
        .west_reg_done        (slice_reg_done[2]),
        .east_reg_done        (slice_reg_done[3]),
        .reg_rdata            (row_reg_rdata[32 +: 32]),
        .spn_rst_n            (slice_rst_n[1]),
        .west_spn_prb_valid   (slice_prb_valid[2]),
        .west_spn_prb_data    (slice_prb_data[102 +: 51]),
        .east_spn_prb_valid   (slice_prb_valid[3]),
        .east_spn_prb_data    (slice_prb_data[153 +: 51]),
        .west_spn_prb_credit  (slice_prb_credit[2]),
        .east_spn_prb_credit  (slice_prb_credit[3]),
        .west_spn_rsp_valid   (slice_rsp_valid[2]),
        .west_spn_rsp_data    (slice_rsp_data[48 +: 17]),
        .east_spn_rsp_valid   (slice_rsp_valid[3]),
        .east_spn_rsp_data    (slice_rsp_data[72 +: 17]),
        .west_spn_rsp_credit  (slice_rsp_credit[2]),
        .east_spn_rsp_credit  (slice_rsp_credit[3]),
        .west_spn_reg_valid   (slice_reg_start[2]),
        .east_spn_reg_valid   (slice_reg_start[3]),
        .spn_reg_write        (slice_reg_write_row[1]),
        .spn_reg_addr         (slice_reg_addr_row[4 +: 4]),
        .spn_reg_wdata        (slice_reg_wdata_row[32 +: 32]),
        .west_spn_reg_done    (slice_reg_finish[2]),
        .west_spn_reg_rdata   (slice_reg_rdata[64 +: 32]),
        .east_spn_reg_done    (slice_reg_finish[3]),
        .east_spn_reg_rdata   (slice_reg_rdata[96 +: 32])
    );

    lamar_spine_row_station u_row2 (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .west_probe_valid     (probe_valid[4]),
        .west_probe_data      (probe_data[204 +: 51]),
        .east_probe_valid     (probe_valid[5]),
        .east_probe_data      (probe_data[255 +: 51]),
        .west_probe_credit    (probe_credit[4]),
        .east_probe_credit    (probe_credit[5]),
        .west_response_valid  (response_valid[4]),
        .west_response_data   (response_data[68 +: 17]),
        .east_response_valid  (response_valid[5]),
        .east_response_data   (response_data[85 +: 17]),
        .west_response_credit (response_credit[4]),
        .east_response_credit (response_credit[5]),
        .west_reg_valid       (slice_reg_valid[4]),
        .east_reg_valid       (slice_reg_valid[5]),
        .reg_write            (slice_reg_write),
        .reg_addr             (slice_reg_addr),
        .reg_wdata            (slice_reg_wdata),
        .west_reg_done        (slice_reg_done[4]),
        .east_reg_done        (slice_reg_done[5]),
        .reg_rdata            (row_reg_rdata[64 +: 32]),
        .spn_rst_n            (slice_rst_n[2]),
        .west_spn_prb_valid   (slice_prb_valid[4]),
        .west_spn_prb_data    (slice_prb_data[204 +: 51]),
        .east_spn_prb_valid   (slice_prb_valid[5]),
        .east_spn_prb_data    (slice_prb_data[255 +: 51]),
        .west_spn_prb_credit  (slice_prb_credit[4]),
        .east_spn_prb_credit  (slice_prb_credit[5]),
        .west_spn_rsp_valid   (slice_rsp_valid[4]),
        .west_spn_rsp_data    (slice_rsp_data[96 +: 17]),
        .east_spn_rsp_valid   (slice_rsp_valid[5]),
        .east_spn_rsp_data    (slice_rsp_data[120 +: 17]),
        .west_spn_rsp_credit  (slice_rsp_credit[4]),
        .east_spn_rsp_credit  (slice_rsp_credit[5]),
        .west_spn_reg_valid   (slice_reg_start[4]),
        .east_spn_reg_valid   (slice_reg_start[5]),
        .spn_reg_write        (slice_reg_write_row[2]),
        .spn_reg_addr         (slice_reg_addr_row[8 +: 4]),
        .spn_reg_wdata        (slice_reg_wdata_row[64 +: 32]),
        .west_spn_reg_done    (slice_reg_finish[4]),
        .west_spn_reg_rdata   (slice_reg_rdata[128 +: 32]),
        .east_spn_reg_done    (slice_reg_finish[5]),
        .east_spn_reg_rdata   (slice_reg_rdata[160 +: 32])
    );

    lamar_spine_row_station u_row3 (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .west_probe_valid     (probe_valid[6]),
        .west_probe_data      (probe_data[306 +: 51]),
        .east_probe_valid     (probe_valid[7]),
        .east_probe_data      (probe_data[357 +: 51]),
        .west_probe_credit    (probe_credit[6]),
        .east_probe_credit    (probe_credit[7]),
        .west_response_valid  (response_valid[6]),
        .west_response_data   (response_data[102 +: 17]),
        .east_response_valid  (response_valid[7]),
        .east_response_data   (response_data[119 +: 17]),
        .west_response_credit (response_credit[6]),
        .east_response_credit (response_credit[7]),
        .west_reg_valid       (slice_reg_valid[6]),
        .east_reg_valid       (slice_reg_valid[7]),
        .reg_write            (slice_reg_write),
        .reg_addr             (slice_reg_addr),
        .reg_wdata            (slice_reg_wdata),
        .west_reg_done        (slice_reg_done[6]),
        .east_reg_done        (slice_reg_done[7]),
        .reg_rdata            (row_reg_rdata[96 +: 32]),
        .spn_rst_n            (slice_rst_n[3]),
        .west_spn_prb_valid   (slice_prb_valid[6]),
        .west_spn_prb_data    (slice_prb_data[306 +: 51]),
        .east_spn_prb_valid   (slice_prb_valid[7]),
        .east_spn_prb_data    (slice_prb_data[357 +: 51]),
        .west_spn_prb_credit  (slice_prb_credit[6]),
        .east_spn_prb_credit  (slice_prb_credit[7]),
        .west_spn_rsp_valid   (slice_rsp_valid[6]),
        .west_spn_rsp_data    (slice_rsp_data[144 +: 17]),
        .east_spn_rsp_valid   (slice_rsp_valid[7]),
        .east_spn_rsp_data    (slice_rsp_data[168 +: 17]),
        .west_spn_rsp_credit  (slice_rsp_credit[6]),
        .east_spn_rsp_credit  (slice_rsp_credit[7]),
        .west_spn_reg_valid   (slice_reg_start[6]),
        .east_spn_reg_valid   (slice_reg_start[7]),
        .spn_reg_write        (slice_reg_write_row[3]),
        .spn_reg_addr         (slice_reg_addr_row[12 +: 4]),
        .spn_reg_wdata        (slice_reg_wdata_row[96 +: 32]),
        .west_spn_reg_done    (slice_reg_finish[6]),
        .west_spn_reg_rdata   (slice_reg_rdata[192 +: 32]),
        .east_spn_reg_done    (slice_reg_finish[7]),
        .east_spn_reg_rdata   (slice_reg_rdata[224 +: 32])
    );

    // Slices. The bank-facing ready, valid and credit outputs are gated by the
    // core reset, so they fall in the cycle rst_n asserts and do not wait for
    // the slice reset one row station later.

    wire clu0_upd_ready_raw;
    wire clu0_prb_valid_raw;
    wire clu0_rsp_credit_raw;

    lamar_sf_slice u_slice0 (
        .clk            (clk),
        .spn_rst_n      (slice_rst_n[0]),
        .spn_prb_valid  (slice_prb_valid[0]),
        .spn_prb_data   ({13'd0, slice_prb_data[0 +: 51]}),
        .spn_prb_credit (slice_prb_credit[0]),
        .spn_rsp_valid  (slice_rsp_valid[0]),
        .spn_rsp_data   (slice_rsp_data[0 +: 24]),
        .spn_rsp_credit (slice_rsp_credit[0]),
        .spn_reg_valid  (slice_reg_start[0]),
        .spn_reg_write  (slice_reg_write_row[0]),
        .spn_reg_addr   (slice_reg_addr_row[0 +: 4]),
        .spn_reg_wdata  (slice_reg_wdata_row[0 +: 32]),
        .spn_reg_done   (slice_reg_finish[0]),
        .spn_reg_rdata  (slice_reg_rdata[0 +: 32]),
        .clu_upd_valid  (clu0_upd_valid),
        .clu_upd_ready  (clu0_upd_ready_raw),
        .clu_upd_data   (clu0_upd_data),
        .clu_prb_valid  (clu0_prb_valid_raw),
        .clu_prb_data   (clu0_prb_data),
        .clu_prb_credit (clu0_prb_credit),
        .clu_rsp_valid  (clu0_rsp_valid),
        .clu_rsp_data   (clu0_rsp_data),
        .clu_rsp_credit (clu0_rsp_credit_raw),
        .slice_id       (3'd0),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[13:6]),
        .scan_out       (scan_out[13:6])
    );

    assign clu0_upd_ready  = clu0_upd_ready_raw && cluster_gate_n[0];
    assign clu0_prb_valid  = clu0_prb_valid_raw && cluster_gate_n[0];
    assign clu0_rsp_credit = clu0_rsp_credit_raw && cluster_gate_n[0];

    wire clu1_upd_ready_raw;
    wire clu1_prb_valid_raw;
    wire clu1_rsp_credit_raw;

    lamar_sf_slice u_slice1 (
        .clk            (clk),
        .spn_rst_n      (slice_rst_n[0]),
        .spn_prb_valid  (slice_prb_valid[1]),
        .spn_prb_data   ({13'd0, slice_prb_data[51 +: 51]}),
        .spn_prb_credit (slice_prb_credit[1]),
        .spn_rsp_valid  (slice_rsp_valid[1]),
        .spn_rsp_data   (slice_rsp_data[24 +: 24]),
        .spn_rsp_credit (slice_rsp_credit[1]),
        .spn_reg_valid  (slice_reg_start[1]),
        .spn_reg_write  (slice_reg_write_row[0]),
        .spn_reg_addr   (slice_reg_addr_row[0 +: 4]),
        .spn_reg_wdata  (slice_reg_wdata_row[0 +: 32]),
        .spn_reg_done   (slice_reg_finish[1]),
        .spn_reg_rdata  (slice_reg_rdata[32 +: 32]),
        .clu_upd_valid  (clu1_upd_valid),
        .clu_upd_ready  (clu1_upd_ready_raw),
        .clu_upd_data   (clu1_upd_data),
        .clu_prb_valid  (clu1_prb_valid_raw),
        .clu_prb_data   (clu1_prb_data),
        .clu_prb_credit (clu1_prb_credit),
        .clu_rsp_valid  (clu1_rsp_valid),
        .clu_rsp_data   (clu1_rsp_data),
        .clu_rsp_credit (clu1_rsp_credit_raw),
        .slice_id       (3'd1),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[21:14]),
        .scan_out       (scan_out[21:14])
    );

    assign clu1_upd_ready  = clu1_upd_ready_raw && cluster_gate_n[1];
    assign clu1_prb_valid  = clu1_prb_valid_raw && cluster_gate_n[1];
    assign clu1_rsp_credit = clu1_rsp_credit_raw && cluster_gate_n[1];

    wire clu2_upd_ready_raw;
    wire clu2_prb_valid_raw;
    wire clu2_rsp_credit_raw;

    lamar_sf_slice u_slice2 (
        .clk            (clk),
        .spn_rst_n      (slice_rst_n[1]),
        .spn_prb_valid  (slice_prb_valid[2]),
        .spn_prb_data   ({13'd0, slice_prb_data[102 +: 51]}),
        .spn_prb_credit (slice_prb_credit[2]),
        .spn_rsp_valid  (slice_rsp_valid[2]),
        .spn_rsp_data   (slice_rsp_data[48 +: 24]),
        .spn_rsp_credit (slice_rsp_credit[2]),
        .spn_reg_valid  (slice_reg_start[2]),
        .spn_reg_write  (slice_reg_write_row[1]),
        .spn_reg_addr   (slice_reg_addr_row[4 +: 4]),
        .spn_reg_wdata  (slice_reg_wdata_row[32 +: 32]),
        .spn_reg_done   (slice_reg_finish[2]),
        .spn_reg_rdata  (slice_reg_rdata[64 +: 32]),
        .clu_upd_valid  (clu2_upd_valid),
        .clu_upd_ready  (clu2_upd_ready_raw),
        .clu_upd_data   (clu2_upd_data),
        .clu_prb_valid  (clu2_prb_valid_raw),
        .clu_prb_data   (clu2_prb_data),
        .clu_prb_credit (clu2_prb_credit),
        .clu_rsp_valid  (clu2_rsp_valid),
        .clu_rsp_data   (clu2_rsp_data),
        .clu_rsp_credit (clu2_rsp_credit_raw),
        .slice_id       (3'd2),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[29:22]),
        .scan_out       (scan_out[29:22])
    );

    assign clu2_upd_ready  = clu2_upd_ready_raw && cluster_gate_n[2];
    assign clu2_prb_valid  = clu2_prb_valid_raw && cluster_gate_n[2];
    assign clu2_rsp_credit = clu2_rsp_credit_raw && cluster_gate_n[2];

    wire clu3_upd_ready_raw;
    wire clu3_prb_valid_raw;
    wire clu3_rsp_credit_raw;

    lamar_sf_slice u_slice3 (
        .clk            (clk),
        .spn_rst_n      (slice_rst_n[1]),
        .spn_prb_valid  (slice_prb_valid[3]),
        .spn_prb_data   ({13'd0, slice_prb_data[153 +: 51]}),
        .spn_prb_credit (slice_prb_credit[3]),
        .spn_rsp_valid  (slice_rsp_valid[3]),
        .spn_rsp_data   (slice_rsp_data[72 +: 24]),
        .spn_rsp_credit (slice_rsp_credit[3]),
        .spn_reg_valid  (slice_reg_start[3]),
        .spn_reg_write  (slice_reg_write_row[1]),
        .spn_reg_addr   (slice_reg_addr_row[4 +: 4]),
        .spn_reg_wdata  (slice_reg_wdata_row[32 +: 32]),
        .spn_reg_done   (slice_reg_finish[3]),
        .spn_reg_rdata  (slice_reg_rdata[96 +: 32]),
        .clu_upd_valid  (clu3_upd_valid),
        .clu_upd_ready  (clu3_upd_ready_raw),
        .clu_upd_data   (clu3_upd_data),
        .clu_prb_valid  (clu3_prb_valid_raw),
        .clu_prb_data   (clu3_prb_data),
        .clu_prb_credit (clu3_prb_credit),
        .clu_rsp_valid  (clu3_rsp_valid),
        .clu_rsp_data   (clu3_rsp_data),
        .clu_rsp_credit (clu3_rsp_credit_raw),
        .slice_id       (3'd3),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[37:30]),
        .scan_out       (scan_out[37:30])
    );

    assign clu3_upd_ready  = clu3_upd_ready_raw && cluster_gate_n[3];
    assign clu3_prb_valid  = clu3_prb_valid_raw && cluster_gate_n[3];
    assign clu3_rsp_credit = clu3_rsp_credit_raw && cluster_gate_n[3];

    wire clu4_upd_ready_raw;
    wire clu4_prb_valid_raw;
    wire clu4_rsp_credit_raw;

    lamar_sf_slice u_slice4 (
        .clk            (clk),
        .spn_rst_n      (slice_rst_n[2]),
        .spn_prb_valid  (slice_prb_valid[4]),
        .spn_prb_data   ({13'd0, slice_prb_data[204 +: 51]}),
        .spn_prb_credit (slice_prb_credit[4]),
        .spn_rsp_valid  (slice_rsp_valid[4]),
        .spn_rsp_data   (slice_rsp_data[96 +: 24]),
        .spn_rsp_credit (slice_rsp_credit[4]),
        .spn_reg_valid  (slice_reg_start[4]),
        .spn_reg_write  (slice_reg_write_row[2]),
        .spn_reg_addr   (slice_reg_addr_row[8 +: 4]),
        .spn_reg_wdata  (slice_reg_wdata_row[64 +: 32]),
        .spn_reg_done   (slice_reg_finish[4]),
        .spn_reg_rdata  (slice_reg_rdata[128 +: 32]),
        .clu_upd_valid  (clu4_upd_valid),
        .clu_upd_ready  (clu4_upd_ready_raw),
        .clu_upd_data   (clu4_upd_data),
        .clu_prb_valid  (clu4_prb_valid_raw),
        .clu_prb_data   (clu4_prb_data),
        .clu_prb_credit (clu4_prb_credit),
        .clu_rsp_valid  (clu4_rsp_valid),
        .clu_rsp_data   (clu4_rsp_data),
        .clu_rsp_credit (clu4_rsp_credit_raw),
        .slice_id       (3'd4),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[45:38]),
        .scan_out       (scan_out[45:38])
    );

    assign clu4_upd_ready  = clu4_upd_ready_raw && cluster_gate_n[4];
    assign clu4_prb_valid  = clu4_prb_valid_raw && cluster_gate_n[4];
    assign clu4_rsp_credit = clu4_rsp_credit_raw && cluster_gate_n[4];

    wire clu5_upd_ready_raw;
    wire clu5_prb_valid_raw;
    wire clu5_rsp_credit_raw;

    lamar_sf_slice u_slice5 (
        .clk            (clk),
        .spn_rst_n      (slice_rst_n[2]),
        .spn_prb_valid  (slice_prb_valid[5]),
        .spn_prb_data   ({13'd0, slice_prb_data[255 +: 51]}),
        .spn_prb_credit (slice_prb_credit[5]),
        .spn_rsp_valid  (slice_rsp_valid[5]),
        .spn_rsp_data   (slice_rsp_data[120 +: 24]),
        .spn_rsp_credit (slice_rsp_credit[5]),
        .spn_reg_valid  (slice_reg_start[5]),
        .spn_reg_write  (slice_reg_write_row[2]),
        .spn_reg_addr   (slice_reg_addr_row[8 +: 4]),
        .spn_reg_wdata  (slice_reg_wdata_row[64 +: 32]),
        .spn_reg_done   (slice_reg_finish[5]),
        .spn_reg_rdata  (slice_reg_rdata[160 +: 32]),
        .clu_upd_valid  (clu5_upd_valid),
        .clu_upd_ready  (clu5_upd_ready_raw),
        .clu_upd_data   (clu5_upd_data),
        .clu_prb_valid  (clu5_prb_valid_raw),
        .clu_prb_data   (clu5_prb_data),
        .clu_prb_credit (clu5_prb_credit),
        .clu_rsp_valid  (clu5_rsp_valid),
        .clu_rsp_data   (clu5_rsp_data),
        .clu_rsp_credit (clu5_rsp_credit_raw),
        .slice_id       (3'd5),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[53:46]),
        .scan_out       (scan_out[53:46])
    );

    assign clu5_upd_ready  = clu5_upd_ready_raw && cluster_gate_n[5];
    assign clu5_prb_valid  = clu5_prb_valid_raw && cluster_gate_n[5];
    assign clu5_rsp_credit = clu5_rsp_credit_raw && cluster_gate_n[5];

    wire clu6_upd_ready_raw;
    wire clu6_prb_valid_raw;
    wire clu6_rsp_credit_raw;

    lamar_sf_slice u_slice6 (
        .clk            (clk),
        .spn_rst_n      (slice_rst_n[3]),
        .spn_prb_valid  (slice_prb_valid[6]),
        .spn_prb_data   ({13'd0, slice_prb_data[306 +: 51]}),
        .spn_prb_credit (slice_prb_credit[6]),
        .spn_rsp_valid  (slice_rsp_valid[6]),
        .spn_rsp_data   (slice_rsp_data[144 +: 24]),
        .spn_rsp_credit (slice_rsp_credit[6]),
        .spn_reg_valid  (slice_reg_start[6]),
        .spn_reg_write  (slice_reg_write_row[3]),
        .spn_reg_addr   (slice_reg_addr_row[12 +: 4]),
        .spn_reg_wdata  (slice_reg_wdata_row[96 +: 32]),
        .spn_reg_done   (slice_reg_finish[6]),
        .spn_reg_rdata  (slice_reg_rdata[192 +: 32]),
        .clu_upd_valid  (clu6_upd_valid),
        .clu_upd_ready  (clu6_upd_ready_raw),
        .clu_upd_data   (clu6_upd_data),
        .clu_prb_valid  (clu6_prb_valid_raw),
        .clu_prb_data   (clu6_prb_data),
        .clu_prb_credit (clu6_prb_credit),
        .clu_rsp_valid  (clu6_rsp_valid),
        .clu_rsp_data   (clu6_rsp_data),
        .clu_rsp_credit (clu6_rsp_credit_raw),
        .slice_id       (3'd6),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[61:54]),
        .scan_out       (scan_out[61:54])
    );

    assign clu6_upd_ready  = clu6_upd_ready_raw && cluster_gate_n[6];
    assign clu6_prb_valid  = clu6_prb_valid_raw && cluster_gate_n[6];
    assign clu6_rsp_credit = clu6_rsp_credit_raw && cluster_gate_n[6];

    wire clu7_upd_ready_raw;
    wire clu7_prb_valid_raw;
    wire clu7_rsp_credit_raw;

    lamar_sf_slice u_slice7 (
        .clk            (clk),
        .spn_rst_n      (slice_rst_n[3]),
        .spn_prb_valid  (slice_prb_valid[7]),
        .spn_prb_data   ({13'd0, slice_prb_data[357 +: 51]}),
        .spn_prb_credit (slice_prb_credit[7]),
        .spn_rsp_valid  (slice_rsp_valid[7]),
        .spn_rsp_data   (slice_rsp_data[168 +: 24]),
        .spn_rsp_credit (slice_rsp_credit[7]),
        .spn_reg_valid  (slice_reg_start[7]),
        .spn_reg_write  (slice_reg_write_row[3]),
        .spn_reg_addr   (slice_reg_addr_row[12 +: 4]),
        .spn_reg_wdata  (slice_reg_wdata_row[96 +: 32]),
        .spn_reg_done   (slice_reg_finish[7]),
        .spn_reg_rdata  (slice_reg_rdata[224 +: 32]),
        .clu_upd_valid  (clu7_upd_valid),
        .clu_upd_ready  (clu7_upd_ready_raw),
        .clu_upd_data   (clu7_upd_data),
        .clu_prb_valid  (clu7_prb_valid_raw),
        .clu_prb_data   (clu7_prb_data),
        .clu_prb_credit (clu7_prb_credit),
        .clu_rsp_valid  (clu7_rsp_valid),
        .clu_rsp_data   (clu7_rsp_data),
        .clu_rsp_credit (clu7_rsp_credit_raw),
        .slice_id       (3'd7),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[69:62]),
        .scan_out       (scan_out[69:62])
    );

    assign clu7_upd_ready  = clu7_upd_ready_raw && cluster_gate_n[7];
    assign clu7_prb_valid  = clu7_prb_valid_raw && cluster_gate_n[7];
    assign clu7_rsp_credit = clu7_rsp_credit_raw && cluster_gate_n[7];

    // Spine chains are stitched by the flow
    assign scan_out[5:0] = 6'd0;

endmodule
