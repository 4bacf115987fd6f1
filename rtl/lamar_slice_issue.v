// S0 of the slice: the probe and update queues, the reset initialiser and
// the choice of one operation per cycle. The initialiser runs alone after
// reset. Then completions go first, replays next, and updates and probes
// alternate when both can issue. An operation whose set matches the one in
// S1 skips its read and takes the words of that operation instead.
module lamar_slice_issue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Probes from the spine
    input  wire        spn_prb_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    // Zero fields are ignored, and A[2:0] follows from the tag and slice_id
    input  wire [63:0] spn_prb_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         spn_prb_credit,

    // Updates from the bank
    input  wire        clu_upd_valid,
    output reg         clu_upd_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [55:0] clu_upd_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // Completion candidate
    input  wire        comp_request,
    input  wire [4:0]  comp_index,
    input  wire [36:0] comp_line,
    input  wire [1:0]  comp_kind,
    input  wire [9:0]  comp_id,
    output wire        comp_issue,

    // Replay candidate
    input  wire        replay_ready,
    input  wire [2:0]  replay_slot,
    input  wire [50:0] replay_payload,
    output wire        replay_issue,
    input  wire [3:0]  replay_in_use,

    // Pipeline and buffer state
    input  wire        response_free,
    input  wire        s1_valid,
    input  wire [7:0]  s1_set,
    input  wire        s1_new_op,
    input  wire        s2_new_op,
    input  wire        s3_new_op,
    input  wire        post_block,

    // Issued operation
    output wire        issue_valid,
    output wire [50:0] issue_payload,
    output wire [4:0]  issue_index,
    output wire [2:0]  issue_slot,
    output wire        issue_replay,
    output wire        issue_new,
    output wire        issue_reserved,
    output wire        issue_read,

    // SRAM control
    output wire        sram_read,
    output wire [7:0]  read_set,
    output wire        init_write,
    output wire [7:0]  init_set,
    output reg         init_done,
    output reg         init_finish
);

    localparam [1:0] CLASS_UPDATE     = 2'd0;
    localparam [1:0] CLASS_PROBE      = 2'd1;
    localparam [1:0] CLASS_COMPLETION = 2'd2;
    localparam [1:0] KIND_BINV        = 2'd2;

    // Initialiser
    reg [7:0] init_count;

    assign init_write = !init_done;
    assign init_set   = init_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            init_count  <= 8'd0;
            init_done   <= 1'b0;
            init_finish <= 1'b0;
        end else begin
            init_finish <= init_write && (init_count == 8'hff);
            if (init_write) begin
                init_count <= init_count + 8'd1;
                if (init_count == 8'hff) begin
                    init_done <= 1'b1;
                end
            end
        end
    end

    // Probe queue, written straight from the port
    wire        probe_empty;
    wire [47:0] probe_head;
    wire        probe_pop;

    // Unused FIFO outputs are left open
    /* verilator lint_off PINCONNECTEMPTY */
    lamar_fifo #(
        .WIDTH       (48),
        .DEPTH       (6),
        .INDEX_WIDTH (3),
        .COUNT_WIDTH (3)
    ) u_probes (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .push        (spn_prb_valid),
        .push_data   ({spn_prb_data[40], spn_prb_data[50:41], spn_prb_data[39:3]}),
        .pop         (probe_pop),
        .head        (probe_head),
        .empty       (probe_empty),
        .count       (),
        .entries     (),
        .entry_valid ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Update queue, written straight from the port
    wire         update_empty;
    wire [42:0]  update_head;
    wire [2:0]   update_count;
    // Only the line of each queued update is compared
    /* verilator lint_off UNUSEDSIGNAL */
    wire [171:0] update_entries;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]   update_valid;
    wire         update_pop;
    wire         update_push = clu_upd_valid && clu_upd_ready;

    // Unused FIFO outputs are left open
    /* verilator lint_off PINCONNECTEMPTY */
    lamar_fifo #(
        .WIDTH       (43),
        .DEPTH       (4),
        .INDEX_WIDTH (2),
        .COUNT_WIDTH (3)
    ) u_updates (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .push        (update_push),
        .push_data   ({clu_upd_data[41:40], clu_upd_data[45:42], clu_upd_data[39:3]}),
        .pop         (update_pop),
        .head        (update_head),
        .empty       (update_empty),
        .count       (update_count),
        .entries     (update_entries),
        .entry_valid (update_valid)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Ready is a register: high while the queue will have room next cycle
    wire [2:0] update_count_next = update_count + {2'd0, update_push} - {2'd0, update_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            clu_upd_ready <= 1'b0;
        end else begin
            clu_upd_ready <= init_done && (update_count_next < 3'd4);
        end
    end

    // Candidate operations
    wire [50:0] probe_payload  = {CLASS_PROBE, 1'b0, probe_head[47], probe_head[46:37], probe_head[36:0]};
    wire [50:0] update_payload = {CLASS_UPDATE, update_head[42:41], 6'd0, update_head[40:37], update_head[36:0]};
    wire [50:0] comp_payload   = {CLASS_COMPLETION, comp_kind, comp_id, comp_line};

    wire comp_skip   = s1_valid && (comp_line[7:0] == s1_set);
    wire replay_skip = s1_valid && (replay_payload[7:0] == s1_set);
    wire update_skip = s1_valid && (update_head[7:0] == s1_set);
    wire probe_skip  = s1_valid && (probe_head[7:0] == s1_set);

    // A probe waits while an update of its line is queued
    wire [3:0] update_same_line;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_update
            assign update_same_line[entry] = update_valid[entry] &&
                                             (update_entries[entry*43 +: 37] == probe_head[36:0]);
        end
    endgenerate

    // New operations need a replay slot each, counting those in S1 to S3
    wire [3:0] replay_free   = 4'd8 - replay_in_use;
    wire [3:0] new_in_flight = {3'd0, s1_new_op} + {3'd0, s2_new_op} + {3'd0, s3_new_op};
    wire       new_allowed   = init_done && (replay_free > new_in_flight);

    wire comp_response   = (comp_kind != KIND_BINV);
    wire replay_response = (replay_payload[50:49] == CLASS_PROBE);

    wire comp_can   = init_done && comp_request && (!comp_response || response_free) &&
                      (!post_block || comp_skip);
    wire replay_can = init_done && replay_ready && (!replay_response || response_free) &&
                      (!post_block || replay_skip);
    wire update_can = new_allowed && !update_empty && (!post_block || update_skip);
    wire probe_can  = new_allowed && !probe_empty && response_free &&
                      (update_same_line == 4'd0) && (!post_block || probe_skip);

    // Alternate between updates and probes when both can go
    reg last_probe;

    wire pick_comp   = comp_can;
    wire pick_replay = !comp_can && replay_can;
    wire open_choice = !comp_can && !replay_can;
    wire pick_update = open_choice && update_can && (!probe_can || last_probe);
    wire pick_probe  = open_choice && probe_can && (!update_can || !last_probe);

    always @(posedge clk) begin
        if (!rst_n) begin
            last_probe <= 1'b0;
        end else if (pick_update || pick_probe) begin
            last_probe <= pick_probe;
        end
    end

    assign comp_issue   = pick_comp;
    assign replay_issue = pick_replay;
    assign update_pop   = pick_update;
    assign probe_pop    = pick_probe;

    assign issue_valid    = pick_comp || pick_replay || pick_update || pick_probe;
    assign issue_payload  = pick_comp   ? comp_payload :
                            pick_replay ? replay_payload :
                            pick_update ? update_payload :
                            probe_payload;
    assign issue_index    = comp_index;
    assign issue_slot     = replay_slot;
    assign issue_replay   = pick_replay;
    assign issue_new      = pick_update || pick_probe;
    assign issue_reserved = (pick_comp && comp_response) || (pick_replay && replay_response) || pick_probe;

    wire skip = (pick_comp && comp_skip) || (pick_replay && replay_skip) ||
                (pick_update && update_skip) || (pick_probe && probe_skip);

    assign issue_read = issue_valid && !skip;
    assign sram_read  = issue_read;
    assign read_set   = issue_payload[7:0];

    // Probe-input credits: six after initialisation, then one per probe
    // taken, returned in the cycle that takes it
    reg  [2:0] probe_grants;
    wire [2:0] grants_due = probe_grants + {2'd0, probe_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            probe_grants   <= 3'd0;
            spn_prb_credit <= 1'b0;
        end else begin
            spn_prb_credit <= (grants_due != 3'd0);
            if (init_finish) begin
                probe_grants <= 3'd6;
            end else begin
                probe_grants <= grants_due - {2'd0, grants_due != 3'd0};
            end
        end
    end

endmodule
