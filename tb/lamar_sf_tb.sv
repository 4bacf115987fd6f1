// Self-checking top-level testbench of lamar_sf
`timescale 1ns/1ps

module lamar_sf_tb;
  import lamar_sf_ref_pkg::*;

  // Run control
  string   test_name = "workload";
  int      seed = 1;
  real     period_ns = 1.111;
  longint  cycle = 0;
  int      bench_errors = 0;
  int      error_limit = 20;
  bit      checks_on = 1'b0;
  bit      finished = 1'b0;
  lamar_directory_model model;

  // Clocks and resets
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("error_limit=%d", error_limit)) model.print_limit = error_limit;
    if ($value$plusargs("trace_line=%h", model.trace_line)) model.tracing = 1'b1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #5 clk_reg = ~clk_reg;

  // Design
  logic        sock_prb_valid = 1'b0;
  logic        sock_prb_ready;
  logic [63:0] sock_prb_data = 64'h0;
  logic        sock_rsp_valid;
  logic        sock_rsp_ready = 1'b0;
  logic [23:0] sock_rsp_data;
  logic [7:0]  upd_valid = 8'h0;
  logic [7:0]  upd_ready;
  logic [55:0] upd_data [8];
  logic [7:0]  prb_valid;
  logic [63:0] prb_data [8];
  logic [7:0]  prb_credit = 8'h0;
  logic [7:0]  rsp_valid = 8'h0;
  logic [15:0] rsp_data [8];
  logic [7:0]  rsp_credit;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [69:0] scan_in = 70'h0;
  logic [69:0] scan_out;

  initial begin
    for (int p = 0; p < 8; p++) begin
      upd_data[p] = 56'h0;
      rsp_data[p] = 16'h0;
    end
  end

  lamar_sf dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .clk_reg           (clk_reg),
        .rst_reg_n         (rst_reg_n),
        .sock_prb_valid    (sock_prb_valid),
        .sock_prb_ready    (sock_prb_ready),
        .sock_prb_data     (sock_prb_data),
        .sock_rsp_valid    (sock_rsp_valid),
        .sock_rsp_ready    (sock_rsp_ready),
        .sock_rsp_data     (sock_rsp_data),
        .clu0_upd_valid  (upd_valid[0]),
        .clu0_upd_ready  (upd_ready[0]),
        .clu0_upd_data   (upd_data[0]),
        .clu0_prb_valid  (prb_valid[0]),
        .clu0_prb_data   (prb_data[0]),
        .clu0_prb_credit (prb_credit[0]),
        .clu0_rsp_valid  (rsp_valid[0]),
        .clu0_rsp_data   (rsp_data[0]),
        .clu0_rsp_credit (rsp_credit[0]),
        .clu1_upd_valid  (upd_valid[1]),
        .clu1_upd_ready  (upd_ready[1]),
        .clu1_upd_data   (upd_data[1]),
        .clu1_prb_valid  (prb_valid[1]),
        .clu1_prb_data   (prb_data[1]),
        .clu1_prb_credit (prb_credit[1]),
        .clu1_rsp_valid  (rsp_valid[1]),
        .clu1_rsp_data   (rsp_data[1]),
        .clu1_rsp_credit (rsp_credit[1]),
        .clu2_upd_valid  (upd_valid[2]),
        .clu2_upd_ready  (upd_ready[2]),
        .clu2_upd_data   (upd_data[2]),
        .clu2_prb_valid  (prb_valid[2]),
        .clu2_prb_data   (prb_data[2]),
        .clu2_prb_credit (prb_credit[2]),
        .clu2_rsp_valid  (rsp_valid[2]),
        .clu2_rsp_data   (rsp_data[2]),
        .clu2_rsp_credit (rsp_credit[2]),
        .clu3_upd_valid  (upd_valid[3]),
        .clu3_upd_ready  (upd_ready[3]),
        .clu3_upd_data   (upd_data[3]),
        .clu3_prb_valid  (prb_valid[3]),
        .clu3_prb_data   (prb_data[3]),
        .clu3_prb_credit (prb_credit[3]),
        .clu3_rsp_valid  (rsp_valid[3]),
        .clu3_rsp_data   (rsp_data[3]),
        .clu3_rsp_credit (rsp_credit[3]),
        .clu4_upd_valid  (upd_valid[4]),
        .clu4_upd_ready  (upd_ready[4]),
        .clu4_upd_data   (upd_data[4]),
        .clu4_prb_valid  (prb_valid[4]),
        .clu4_prb_data   (prb_data[4]),
        .clu4_prb_credit (prb_credit[4]),
        .clu4_rsp_valid  (rsp_valid[4]),
        .clu4_rsp_data   (rsp_data[4]),
        .clu4_rsp_credit (rsp_credit[4]),
        .clu5_upd_valid  (upd_valid[5]),
        .clu5_upd_ready  (upd_ready[5]),
        .clu5_upd_data   (upd_data[5]),
        .clu5_prb_valid  (prb_valid[5]),
        .clu5_prb_data   (prb_data[5]),
        .clu5_prb_credit (prb_credit[5]),
        .clu5_rsp_valid  (rsp_valid[5]),
        .clu5_rsp_data   (rsp_data[5]),
        .clu5_rsp_credit (rsp_credit[5]),
        .clu6_upd_valid  (upd_valid[6]),
        .clu6_upd_ready  (upd_ready[6]),
        .clu6_upd_data   (upd_data[6]),
        .clu6_prb_valid  (prb_valid[6]),
        .clu6_prb_data   (prb_data[6]),
        .clu6_prb_credit (prb_credit[6]),
        .clu6_rsp_valid  (rsp_valid[6]),
        .clu6_rsp_data   (rsp_data[6]),
        .clu6_rsp_credit (rsp_credit[6]),
        .clu7_upd_valid  (upd_valid[7]),
        .clu7_upd_ready  (upd_ready[7]),
        .clu7_upd_data   (upd_data[7]),
        .clu7_prb_valid  (prb_valid[7]),
        .clu7_prb_data   (prb_data[7]),
        .clu7_prb_credit (prb_credit[7]),
        .clu7_rsp_valid  (rsp_valid[7]),
        .clu7_rsp_data   (rsp_data[7]),
        .clu7_rsp_credit (rsp_credit[7]),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
  );

  // Bench records
  localparam int ST_I = 0;
  localparam int ST_S = 1;
  localparam int ST_E = 2;
  localparam int ST_M = 3;
  localparam bit [31:0] ID_VALUE = 32'h4C53_4601;
  // Assumption: bits of STATUS that carry no field read zero
  localparam bit [31:0] STATUS_READY = 32'h0000_FF01;
  localparam int MISS_LATENCY_LIMIT = 11;

  typedef struct packed {
    bit [39:0] line;
    bit [1:0]  kind;
    bit [3:0]  core;
    bit        modified;
  } update_item_t;

  typedef struct packed {
    bit [39:0] line;
    bit        inv;
    bit [9:0]  id;
  } probe_item_t;

  typedef struct packed {
    bit [39:0] line;
    bit [1:0]  kind;
    bit [4:0]  index;
    bit [15:0] mask;
    longint    take_at;
  } bank_probe_t;

  typedef struct packed {
    bit [39:0] line;
    bit [1:0]  kind;
    bit [4:0]  index;
    bit [3:0]  core;
    longint    due;
  } answer_t;

  // One directory way, kept for the sets whose victims are predicted
  typedef struct packed {
    bit        valid;
    bit        bad;
    bit        nru;
    bit [15:0] mask;
    bit [39:0] line;
  } way_entry_t;

  way_entry_t way_table [int];
  int         victim_pointer [8];

  // Cluster-cache banks
  bit [31:0]    core_bits [bit [39:0]];
  update_item_t upd_queue [8][$];
  update_item_t upd_offer [8];
  bit           upd_offered [8];
  longint       upd_offered_at [8];
  longint       upd_wait_max [8];
  longint       upd_accepted [8];
  bank_probe_t  bank_probes [8][$];
  answer_t      answers [8][$];
  longint       credit_due [8][$];
  int           probe_credits [8];
  int           answer_credits [8];
  bit           seen_ready [8];
  bit           answer_sent [8];
  answer_t      answer_last [8];
  int           answer_result [8];
  bit           answer_kept [8];
  bit           hold_answers [8];
  bit           hold_probes [8];
  int           probe_pool [8];
  int           stream_mode [8];
  int           stream_step [8];
  int           update_pct [8];
  longint       first_upd_ready [8];
  longint       first_upd_accept [8];
  bit [39:0]    pool [8][$];
  bit           freed_lines [8][bit [39:0]];
  longint       multicast_at [bit [39:0]];

  // Traffic knobs
  int  answer_delay_max = 6;
  int  take_delay_max = 2;
  int  credit_delay_max = 4;
  bit  fast_grant = 1'b0;
  int  probe_pct = 0;
  int  inv_pct = 40;
  int  miss_pct = 30;
  int  drop_permille = 0;
  int  stall_pct = 0;
  bit  hold_rsp_ready = 1'b0;
  bit  probe_stream = 1'b0;
  int  probe_stream_slice = -1;
  bit  stream_misses = 1'b1;
  int  round_robin = 0;
  int  walk_set = -1;
  int  held_slice = -1;
  bit [39:0] held_queue [$];

  // Socket link
  probe_item_t sock_queue [$];
  bit [9:0]    next_id = 10'h0;
  bit          id_busy [int];
  int          latency_of [int];
  longint      probes_in = 0;
  longint      responses_out = 0;
  longint      slice_done [8];
  longint      slice_in [8];
  longint      first_prb_ready = 0;
  longint      first_prb_accept = 0;
  bit          prb_ready_low_seen = 1'b0;
  bit          rsp_valid_seen = 1'b0;
  longint      answered_at [int];
  bit          late_reported [int];
  longint      hold_seen_at = 0;

  // Register values each slice must hold at the end of a run
  bit [31:0]   expected_sbe [8];
  bit [31:0]   expected_dbe [8];

  // Edge bookkeeping
  bit reset_low_last_edge = 1'b0;
  bit in_reset = 1'b0;

  initial begin
    for (int p = 0; p < 8; p++) begin
      upd_offer[p] = '0;
      upd_offered[p] = 1'b0;
      upd_offered_at[p] = 0;
      upd_wait_max[p] = 0;
      upd_accepted[p] = 0;
      probe_credits[p] = 0;
      answer_credits[p] = 0;
      seen_ready[p] = 1'b0;
      answer_sent[p] = 1'b0;
      answer_last[p] = '0;
      answer_result[p] = 0;
      answer_kept[p] = 1'b0;
      hold_answers[p] = 1'b0;
      hold_probes[p] = 1'b0;
      probe_pool[p] = 12;
      stream_mode[p] = 0;
      stream_step[p] = 0;
      update_pct[p] = 0;
      first_upd_ready[p] = 0;
      first_upd_accept[p] = 0;
      slice_done[p] = 0;
      slice_in[p] = 0;
    end
  end

  function automatic void bench_error(string text);
    bench_errors++;
    if (bench_errors + model.errors <= error_limit)
      $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic int total_errors();
    return bench_errors + model.errors;
  endfunction

  // Per-core MESI state of every line, two bits a core
  function automatic int core_state(bit [39:0] line, int core);
    if (!core_bits.exists(line)) return ST_I;
    return int'(core_bits[line][2 * core +: 2]);
  endfunction

  function automatic bit [15:0] holders(bit [39:0] line);
    bit [15:0] mask = 16'h0;
    for (int c = 0; c < 16; c++) mask[c] = core_state(line, c) != ST_I;
    return mask;
  endfunction

  function automatic bit [15:0] writers(bit [39:0] line);
    bit [15:0] mask = 16'h0;
    for (int c = 0; c < 16; c++) mask[c] = core_state(line, c) >= ST_E;
    return mask;
  endfunction

  function automatic void set_core_state(bit [39:0] line, int core, int state);
    bit [31:0] bits = core_bits.exists(line) ? core_bits[line] : 32'h0;
    bit [15:0] holding;
    bit [15:0] writing;
    bits[2 * core +: 2] = state[1:0];
    core_bits[line] = bits;
    model.trace(line, $sformatf("core %0d now in state %0d", core, state));
    model.core_changed(line, core, state == ST_I ? 0 : state == ST_S ? 1 : 2);
    holding = holders(line);
    writing = writers(line);
    if (writing != 16'h0 && holding != writing)
      bench_error($sformatf("bank model broke single writer on line %010h: holders %04h writers %04h", line, holding, writing));
    if ($countones(writing) > 1)
      bench_error($sformatf("bank model has two writers on line %010h", line));
  endfunction

  function automatic int writer_of(bit [39:0] line);
    for (int c = 0; c < 16; c++) if (core_state(line, c) >= ST_E) return c;
    return -1;
  endfunction

  // Bank rules: fills need an invalid core and no modified copy elsewhere,
  // exclusive permission needs the other copies dropped first
  function automatic bit prepare_update(update_item_t item);
    int state = core_state(item.line, item.core);
    int owner = writer_of(item.line);
    case (int'(item.kind))
      UPD_FILL_S, UPD_FILL_E: begin
        if (state != ST_I) return 1'b0;
        if (owner >= 0 && core_state(item.line, owner) == ST_M) return 1'b0;
        for (int c = 0; c < 16; c++) begin
          if (c == int'(item.core)) continue;
          if (item.kind == UPD_FILL_E && core_state(item.line, c) != ST_I) set_core_state(item.line, c, ST_I);
          if (item.kind == UPD_FILL_S && core_state(item.line, c) == ST_E) set_core_state(item.line, c, ST_I);
        end
      end
      UPD_UPGRADE: begin
        if (state != ST_S) return 1'b0;
        for (int c = 0; c < 16; c++)
          if (c != int'(item.core) && core_state(item.line, c) != ST_I) set_core_state(item.line, c, ST_I);
      end
      default: begin
        if (state != ST_M) return 1'b0;
      end
    endcase
    return 1'b1;
  endfunction

  function automatic bit random_update(int port, output update_item_t item);
    int state;
    int owner;
    item = '0;
    if (pool[port].size() == 0) return 1'b0;
    item.line = pool[port][$urandom_range(pool[port].size() - 1)];
    item.core = 4'($urandom_range(15));
    item.modified = 1'($urandom_range(1));
    state = core_state(item.line, item.core);
    owner = writer_of(item.line);
    case (state)
      ST_I: begin
        if (owner >= 0 && core_state(item.line, owner) == ST_M) begin
          item.core = 4'(owner);
          item.kind = 2'(UPD_EVICT);
        end else begin
          item.kind = $urandom_range(1) != 0 ? 2'(UPD_FILL_E) : 2'(UPD_FILL_S);
        end
      end
      ST_S: begin
        if ($urandom_range(2) != 0) return 1'b0;
        item.kind = 2'(UPD_UPGRADE);
      end
      ST_E: begin
        set_core_state(item.line, item.core, ST_M);
        return 1'b0;
      end
      default: item.kind = 2'(UPD_EVICT);
    endcase
    return prepare_update(item);
  endfunction

  // Fill and evict streams: four lines of one set, or 64 sets
  function automatic update_item_t stream_update(int port);
    update_item_t item = '0;
    int step = stream_step[port];
    int owner;
    stream_step[port]++;
    item.modified = 1'b1;
    if (stream_mode[port] == 1) begin
      item.line = make_line(3'(port), 8'd200, 29'h100 + 29'(step % 4));
      item.kind = ((step / 4) % 2 == 0) ? 2'(UPD_FILL_E) : 2'(UPD_EVICT);
      item.core = 4'((step / 8) % 16);
    end else if (stream_mode[port] == 2) begin
      item.line = make_line(3'(port), 8'(step % 64), 29'h200);
      item.kind = ((step / 64) % 2 == 0) ? 2'(UPD_FILL_E) : 2'(UPD_EVICT);
      item.core = 4'((step / 128) % 16);
    end else begin
      // Walk the pool: the owner evicts a held line, else a free core takes it
      item.line = pool[port][step % pool[port].size()];
      owner = writer_of(item.line);
      if (owner >= 0) begin
        if (core_state(item.line, owner) == ST_E) set_core_state(item.line, owner, ST_M);
        item.kind = 2'(UPD_EVICT);
        item.core = 4'(owner);
      end else begin
        item.kind = 2'(UPD_FILL_E);
        item.core = 4'(step % 16);
        for (int c = 0; c < 16 && core_state(item.line, int'(item.core)) != ST_I; c++) item.core = 4'(step + c);
      end
    end
    return item;
  endfunction

  function automatic bit [39:0] miss_line(int slice);
    return make_line(3'(slice), 8'($urandom_range(255)), 29'h100_0000 + 29'($urandom_range(32'hFFFF)));
  endfunction

  function automatic bit [9:0] take_id();
    int tries = 0;
    do begin
      next_id = next_id + 10'd1;
      tries++;
    end while ((id_busy.exists(int'(next_id)) || model.probe_open(int'(next_id))) && tries <= 1024);
    if (tries > 1024) bench_error("every probe ID is waiting for its response");
    id_busy[int'(next_id)] = 1'b1;
    return next_id;
  endfunction

  function automatic probe_item_t make_probe(bit [39:0] line, bit inv);
    probe_item_t item;
    item.line = line;
    item.inv = inv;
    item.id = take_id();
    return item;
  endfunction

  function automatic probe_item_t random_probe();
    int slice;
    bit [39:0] line;
    if (probe_stream && probe_stream_slice >= 0) slice = probe_stream_slice;
    else if (probe_stream) begin
      slice = round_robin;
      round_robin = (round_robin + 1) % 8;
    end else slice = $urandom_range(7);
    // A walk over sets 0 to 127 never repeats the set of the probe ahead,
    // so every probe of the stream reads the SRAMs
    if (probe_stream && walk_set >= 0) begin
      line = make_line(3'(slice), 8'(walk_set), 29'h100_0000 + 29'($urandom_range(32'hFFFF)));
      walk_set = (walk_set + 1) % 128;
    end else if ((probe_stream && stream_misses) || pool[slice].size() == 0 || $urandom_range(99) < miss_pct)
      line = miss_line(slice);
    else
      line = pool[slice][$urandom_range(pool[slice].size() - 1)];
    return make_probe(line, $urandom_range(99) < inv_pct);
  endfunction

  // Stream over all slices while one is held: the held slice's turns take
  // its listed lines until none is left, then pass to the next slice
  function automatic probe_item_t probe_beside_hold();
    int slice = round_robin;
    bit [39:0] line;
    round_robin = (round_robin + 1) % 8;
    if (slice == held_slice) begin
      if (held_queue.size() > 0) return make_probe(held_queue.pop_front(), 1'(held_queue.size() % 2));
      slice = round_robin;
      round_robin = (round_robin + 1) % 8;
    end
    if (stream_misses || pool[slice].size() == 0 || $urandom_range(99) < miss_pct)
      line = miss_line(slice);
    else
      line = pool[slice][$urandom_range(pool[slice].size() - 1)];
    return make_probe(line, $urandom_range(99) < inv_pct);
  endfunction

  // A core answers from its state when the answer leaves
  function automatic void compute_answer(int port, answer_t item, output int result, output bit kept);
    int state = core_state(item.line, item.core);
    bit evicting = upd_offered[port] && upd_offer[port].kind == UPD_EVICT &&
                   upd_offer[port].line == item.line && upd_offer[port].core == item.core;
    kept = 1'b0;
    result = state == ST_I ? RES_MISS : state == ST_M ? RES_DIRTY : RES_CLEAN;
    if (state != ST_I) begin
      // A core whose eviction is still offered gives up the line, so the eviction stays legal
      if (item.kind == PRB_SHR && !evicting && $urandom_range(3) != 0) begin
        kept = 1'b1;
        if (state != ST_S) set_core_state(item.line, item.core, ST_S);
      end else begin
        set_core_state(item.line, item.core, ST_I);
      end
    end
  endfunction

  function automatic void reset_bench_state();
    model.clear();
    core_bits.delete();
    sock_queue.delete();
    id_busy.delete();
    probes_in = 0;
    responses_out = 0;
    first_prb_ready = 0;
    first_prb_accept = 0;
    for (int p = 0; p < 8; p++) begin
      upd_queue[p].delete();
      upd_offered[p] = 1'b0;
      bank_probes[p].delete();
      answers[p].delete();
      credit_due[p].delete();
      probe_credits[p] = 0;
      answer_credits[p] = 0;
      seen_ready[p] = 1'b0;
      answer_sent[p] = 1'b0;
      slice_done[p] = 0;
      slice_in[p] = 0;
      first_upd_ready[p] = 0;
      first_upd_accept[p] = 0;
      expected_sbe[p] = 32'h0;
      expected_dbe[p] = 32'h0;
      freed_lines[p].delete();
    end
    late_reported.delete();
    way_table.delete();
    for (int p = 0; p < 8; p++) victim_pointer[p] = 0;
  endfunction

  function automatic bit quiet();
    if (sock_queue.size() != 0 || model.open_probe_count() != 0 || model.open_multicast_count() != 0) return 1'b0;
    for (int p = 0; p < 8; p++)
      if (upd_offered[p] || upd_queue[p].size() != 0 || bank_probes[p].size() != 0 ||
          answers[p].size() != 0 || answer_sent[p]) return 1'b0;
    return 1'b1;
  endfunction

  // Victim prediction. Only valid while every operation on the slice is
  // issued alone, so that each write buffer is empty when a fill looks up.
  function automatic int way_key(bit [39:0] line, int way);
    return (int'(slice_of(line)) * 256 + int'(set_of(line))) * 8 + way;
  endfunction

  function automatic way_entry_t way_get(bit [39:0] line, int way);
    int key = way_key(line, way);
    return way_table.exists(key) ? way_table[key] : way_entry_t'(0);
  endfunction

  function automatic void way_write(bit [39:0] line, int way, way_entry_t entry);
    way_entry_t mate = way_get(line, way ^ 1);
    entry.nru = 1'b1;
    way_table[way_key(line, way)] = entry;
    if (!mate.bad) begin
      mate.nru = 1'b0;
      way_table[way_key(line, way ^ 1)] = mate;
    end
  endfunction

  function automatic int way_of(bit [39:0] line);
    way_entry_t entry;
    for (int w = 0; w < 8; w++) begin
      entry = way_get(line, w);
      if (entry.valid && !entry.bad && entry.line == line) return w;
    end
    return -1;
  endfunction

  // Way that a fill of an untracked line takes; replaces is set for a victim
  function automatic int way_choice(bit [39:0] line, output bit replaces);
    way_entry_t entry;
    int pointer = victim_pointer[slice_of(line)];
    replaces = 1'b0;
    for (int w = 0; w < 8; w++) begin
      entry = way_get(line, w);
      if (!entry.bad && !entry.valid) return w;
    end
    replaces = 1'b1;
    for (int i = 0; i < 8; i++) begin
      entry = way_get(line, (pointer + i) % 8);
      if (!entry.bad && !entry.nru) return (pointer + i) % 8;
    end
    entry = way_get(line, pointer);
    return entry.bad ? -1 : pointer;
  endfunction

  // Apply an update to the way model; returns the way written, or -1
  function automatic int way_update(bit [39:0] line, int kind, int core, bit make_bad = 1'b0);
    int slice = int'(slice_of(line));
    int way = way_of(line);
    bit replaces;
    way_entry_t entry;
    if (way >= 0) begin
      entry = way_get(line, way);
      if (kind == UPD_EVICT) entry.mask[core] = 1'b0;
      else entry.mask[core] = 1'b1;
      if (entry.mask == 16'h0) entry.valid = 1'b0;
      way_write(line, way, entry);
      return way;
    end
    if (kind == UPD_EVICT) return -1;
    way = way_choice(line, replaces);
    if (way < 0) begin
      bench_error($sformatf("no way can take line %010h", line));
      return -1;
    end
    if (replaces) begin
      entry = way_get(line, way);
      model.expect_victim(slice, entry.line);
      victim_pointer[slice] = (victim_pointer[slice] + 1) % 8;
    end
    entry = '0;
    entry.valid = 1'b1;
    entry.bad = make_bad;
    entry.line = line;
    entry.mask[core] = 1'b1;
    way_write(line, way, entry);
    return way;
  endfunction

  // Probe IDs waiting too long, counted from acceptance or from the end of
  // the last deliberate hold of answers, credits or responses
  localparam int ID_WAIT_LIMIT = 2000;

  function automatic bit holding();
    if (hold_rsp_ready) return 1'b1;
    for (int p = 0; p < 8; p++) if (hold_answers[p] || hold_probes[p]) return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    longint start;
    if (checks_on && !finished && rst_n) begin
      if (holding()) hold_seen_at = cycle;
      if (cycle % 50 == 0)
        foreach (model.probes[id]) begin
          start = model.probes[id].accepted > hold_seen_at ? model.probes[id].accepted : hold_seen_at;
          if (cycle - start > ID_WAIT_LIMIT && !late_reported.exists(id)) begin
            late_reported[id] = 1'b1;
            bench_error($sformatf("probe ID %0d (line %010h) has no response %0d cycles after the port took it",
                                  id, model.probes[id].line, cycle - model.probes[id].accepted));
          end
        end
    end
  end

  // Port observation at each edge: transfers are judged on the values
  // before the edge, then the next inputs are computed and driven
  function automatic void check_reset_outputs();
    if (sock_prb_ready) bench_error("sock_prb_ready high during rst_n");
    if (sock_rsp_valid) bench_error("sock_rsp_valid high during rst_n");
    if (upd_ready != 8'h0) bench_error($sformatf("cluN_upd_ready %02h during rst_n", upd_ready));
    if (prb_valid != 8'h0) bench_error($sformatf("cluN_prb_valid %02h during rst_n", prb_valid));
    if (rsp_credit != 8'h0) bench_error($sformatf("cluN_rsp_credit %02h during rst_n", rsp_credit));
  endfunction

  function automatic void take_multicast(int port);
    bit [63:0] data = prb_data[port];
    bank_probe_t item;
    if (data[63]) bench_error($sformatf("multicast probe of slice %0d has bit 63 set", port));
    if (probe_credits[port] <= 0) bench_error($sformatf("slice %0d sent a multicast probe without a credit", port));
    else probe_credits[port]--;
    item.line = data[39:0];
    item.mask = data[55:40];
    item.kind = data[57:56];
    item.index = data[62:58];
    item.take_at = cycle + longint'($urandom_range(take_delay_max));
    bank_probes[port].push_back(item);
    multicast_at[item.line] = cycle;
    model.multicast_seen(port, int'(item.index), item.line, int'(item.kind), item.mask);
  endfunction

  function automatic void accept_update(int port);
    update_item_t item = upd_offer[port];
    longint waited = cycle - upd_offered_at[port];
    upd_offered[port] = 1'b0;
    if (waited > upd_wait_max[port]) upd_wait_max[port] = waited;
    if (first_upd_accept[port] == 0) first_upd_accept[port] = cycle;
    case (int'(item.kind))
      UPD_FILL_S: set_core_state(item.line, item.core, ST_S);
      UPD_FILL_E: set_core_state(item.line, item.core, item.modified ? ST_M : ST_E);
      UPD_UPGRADE: set_core_state(item.line, item.core, ST_M);
      default: set_core_state(item.line, item.core, ST_I);
    endcase
    model.update_accepted(item.line, int'(item.kind), int'(item.core));
    upd_accepted[port]++;
  endfunction

  function automatic void observe();
    probe_item_t probe;
    int latency;

    if (sock_prb_ready && first_prb_ready == 0) first_prb_ready = cycle;
    if (!sock_prb_ready && first_prb_ready != 0) prb_ready_low_seen = 1'b1;
    if (sock_rsp_valid) rsp_valid_seen = 1'b1;

    // Socket probe taken
    if (sock_prb_valid && sock_prb_ready) begin
      probe = sock_queue.pop_front();
      if (first_prb_accept == 0) first_prb_accept = cycle;
      model.probe_accepted(int'(probe.id), probe.line, probe.inv, holders(probe.line), writers(probe.line));
      probes_in++;
      slice_in[slice_of(probe.line)]++;
    end

    // Multicast probes, then the answers that left the banks
    for (int p = 0; p < 8; p++) if (prb_valid[p]) take_multicast(p);
    for (int p = 0; p < 8; p++)
      if (rsp_valid[p])
        model.answer_seen(p, int'(answer_last[p].index), int'(answer_last[p].core), answer_result[p], answer_kept[p]);

    // Socket response taken
    if (sock_rsp_valid && sock_rsp_ready) begin
      latency = model.response_seen(sock_rsp_data);
      latency_of[int'(sock_rsp_data[9:0])] = latency;
      if (latency >= 0) begin
        answered_at[int'(sock_rsp_data[9:0])] = cycle;
        late_reported.delete(int'(sock_rsp_data[9:0]));
        id_busy.delete(int'(sock_rsp_data[9:0]));
        responses_out++;
        slice_done[sock_rsp_data[16:14]]++;
      end
    end

    // Updates taken, after the probes of the same edge
    for (int p = 0; p < 8; p++) if (upd_valid[p] && upd_ready[p]) accept_update(p);

    // Credits
    for (int p = 0; p < 8; p++) begin
      if (prb_credit[p]) probe_credits[p]++;
      if (rsp_credit[p]) begin
        answer_credits[p]++;
        if (answer_credits[p] > 4) bench_error($sformatf("slice %0d granted more than four response credits", p));
      end
      if (upd_ready[p] && !seen_ready[p]) begin
        seen_ready[p] = 1'b1;
        first_upd_ready[p] = cycle;
        for (int k = 0; k < probe_pool[p]; k++)
          credit_due[p].push_back(fast_grant ? cycle : cycle + longint'($urandom_range(6)));
      end
    end
  endfunction

  function automatic void generate_traffic();
    update_item_t item;
    bank_probe_t taken;
    answer_t answer;
    bit [39:0] line;
    int core;
    int state;

    for (int p = 0; p < 8; p++) begin
      // Silent drops of clean copies and silent E to M
      if (drop_permille > 0 && pool[p].size() > 0 && $urandom_range(999) < drop_permille) begin
        line = pool[p][$urandom_range(pool[p].size() - 1)];
        core = $urandom_range(15);
        state = core_state(line, core);
        if (state == ST_S || (state == ST_E && $urandom_range(1) == 0)) set_core_state(line, core, ST_I);
        else if (state == ST_E) set_core_state(line, core, ST_M);
      end

      // Next update offer
      if (!upd_offered[p]) begin
        if (upd_queue[p].size() > 0) begin
          item = upd_queue[p].pop_front();
          if (!prepare_update(item))
            bench_error($sformatf("directed update %0d of core %0d to line %010h is illegal for the bank", item.kind, item.core, item.line));
          upd_offer[p] = item;
          upd_offered[p] = 1'b1;
          upd_offered_at[p] = cycle;
        end else if (stream_mode[p] != 0) begin
          item = stream_update(p);
          if (!prepare_update(item)) bench_error($sformatf("stream update to line %010h is illegal", item.line));
          upd_offer[p] = item;
          upd_offered[p] = 1'b1;
          upd_offered_at[p] = cycle;
        end else if (update_pct[p] > 0 && $urandom_range(99) < update_pct[p]) begin
          if (random_update(p, item)) begin
            upd_offer[p] = item;
            upd_offered[p] = 1'b1;
            upd_offered_at[p] = cycle;
          end
        end
      end

      // The bank takes a multicast probe out of its queue
      if (!hold_probes[p] && bank_probes[p].size() > 0 && bank_probes[p][0].take_at <= cycle) begin
        taken = bank_probes[p].pop_front();
        for (int c = 0; c < 16; c++) begin
          if (!taken.mask[c]) continue;
          answer.line = taken.line;
          answer.kind = taken.kind;
          answer.index = taken.index;
          answer.core = 4'(c);
          answer.due = cycle + longint'($urandom_range(answer_delay_max));
          answers[p].push_back(answer);
        end
        credit_due[p].push_back(cycle + longint'($urandom_range(1, credit_delay_max)));
      end
    end

    // Socket probes
    if (probe_stream) begin
      while (sock_queue.size() < 3) sock_queue.push_back(held_slice >= 0 ? probe_beside_hold() : random_probe());
    end else if (probe_pct > 0 && sock_queue.size() < 2 && $urandom_range(99) < probe_pct) begin
      sock_queue.push_back(random_probe());
    end
  endfunction

  always @(posedge clk) begin
    bit [7:0]  next_rsp_valid;
    bit [7:0]  next_credit;
    bit        found;
    int        result;
    bit        kept;

    cycle = cycle + 1;
    model.cycle = cycle;
    next_rsp_valid = 8'h0;
    next_credit = 8'h0;

    if (!rst_n) begin
      if (reset_low_last_edge && checks_on) check_reset_outputs();
      reset_low_last_edge = 1'b1;
      checks_on = 1'b1;
      if (!in_reset) reset_bench_state();
      in_reset = 1'b1;
      sock_prb_valid <= 1'b0;
      sock_rsp_ready <= 1'b0;
      upd_valid <= 8'h0;
    end else begin
      reset_low_last_edge = 1'b0;
      in_reset = 1'b0;
      if (checks_on && !finished) begin
        observe();
        generate_traffic();
      end

      // Answers go out one a cycle while the bank holds a response credit
      for (int p = 0; p < 8; p++) begin
        answer_sent[p] = 1'b0;
        if (answer_credits[p] > 0) begin
          found = 1'b0;
          foreach (answers[p][k]) begin
            if (!found && answers[p][k].due <= cycle &&
                (!hold_answers[p] || freed_lines[p].exists(answers[p][k].line))) begin
              answer_last[p] = answers[p][k];
              answers[p].delete(k);
              found = 1'b1;
              break;
            end
          end
          if (found) begin
            compute_answer(p, answer_last[p], result, kept);
            answer_result[p] = result;
            answer_kept[p] = kept;
            answer_credits[p]--;
            answer_sent[p] = 1'b1;
            next_rsp_valid[p] = 1'b1;
          end
        end
        if (!hold_probes[p]) begin
          foreach (credit_due[p][k]) begin
            if (credit_due[p][k] <= cycle) begin
              credit_due[p].delete(k);
              next_credit[p] = 1'b1;
              break;
            end
          end
        end
      end

      sock_prb_valid <= sock_queue.size() > 0;
      sock_prb_data <= sock_queue.size() > 0 ? {13'h0, sock_queue[0].id, sock_queue[0].inv, sock_queue[0].line} : 64'h0;
      sock_rsp_ready <= !hold_rsp_ready && (stall_pct == 0 || $urandom_range(99) >= stall_pct);
      for (int p = 0; p < 8; p++) begin
        upd_valid[p] <= upd_offered[p];
        upd_data[p] <= upd_offered[p] ? {10'h0, upd_offer[p].core, upd_offer[p].kind, upd_offer[p].line} : 56'h0;
        rsp_data[p] <= next_rsp_valid[p] ? {4'h0, answer_kept[p], 2'(answer_result[p]), answer_last[p].core, answer_last[p].index} : 16'h0;
      end
    end
    rsp_valid <= next_rsp_valid;
    prb_credit <= next_credit;
  end

  // Register port during rst_reg_n. Assumption: reg_ack may need one clk_reg
  // edge to fall after rst_reg_n asserts, so the check starts at the second.
  bit reg_reset_low_last_edge = 1'b0;

  always @(posedge clk_reg) begin
    if (reg_reset_low_last_edge && !rst_reg_n && checks_on && reg_ack)
      bench_error("reg_ack high during rst_reg_n");
    reg_reset_low_last_edge = !rst_reg_n;
  end

  // Test steps, run between edges
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic end_run();
    int errors = total_errors();
    finished = 1'b1;
    $display("SUMMARY test %s seed %0d: %0d cycles, %0d probes in, %0d responses, %0d multicasts, %0d back-invalidations, %0d shortcut responses, %0d errors",
             test_name, seed, cycle, probes_in, responses_out, model.multicast_count, model.binv_count,
             model.shortcut_count, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Stop early once the run has clearly failed
  always @(negedge clk) if (!finished && total_errors() >= error_limit) end_run();

  task automatic wait_quiet(int limit = 20000, int calm_cycles = 20);
    int calm = 0;
    int waited = 0;
    while (calm < calm_cycles) begin
      @(negedge clk);
      waited++;
      calm = quiet() ? calm + 1 : 0;
      if (waited > limit) begin
        bench_error($sformatf("traffic did not drain in %0d cycles: %0d probes and %0d multicasts open, %0d probes queued",
                              limit, model.open_probe_count(), model.open_multicast_count(), sock_queue.size()));
        end_run();
      end
    end
  endtask

  task automatic wait_ready(int limit = 2000);
    int waited = 0;
    while (!(sock_prb_ready && upd_ready == 8'hFF)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        bench_error("ports did not become ready after reset");
        end_run();
      end
    end
    wait_cycles(20);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    wait_cycles(10);
    rst_reg_n = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_ready();
  endtask

  // Asserted between edges, as a reset from outside would be
  task automatic pulse_core_reset(int cycles);
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < 8; p++) begin
      update_pct[p] = 0;
      stream_mode[p] = 0;
      hold_answers[p] = 1'b0;
      hold_probes[p] = 1'b0;
    end
    probe_pct = 0;
    probe_stream = 1'b0;
    walk_set = -1;
    held_slice = -1;
    held_queue.delete();
    drop_permille = 0;
    stall_pct = 0;
    hold_rsp_ready = 1'b0;
  endtask

  task automatic walk_stream(int slice);
    walk_set = 0;
    stream_misses = 1'b1;
    probe_stream_slice = slice;
    probe_stream = 1'b1;
  endtask

  task automatic send_probe(bit [39:0] line, bit inv, output int id);
    probe_item_t item = make_probe(line, inv);
    id = int'(item.id);
    sock_queue.push_back(item);
  endtask

  task automatic send_update(bit [39:0] line, int kind, int core, bit modified = 1'b1);
    update_item_t item;
    item.line = line;
    item.kind = 2'(kind);
    item.core = 4'(core);
    item.modified = modified;
    upd_queue[slice_of(line)].push_back(item);
  endtask

  task automatic wait_response(int id, int limit = 4000);
    int waited = 0;
    while (id_busy.exists(id)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("probe %0d got no response in %0d cycles", id, limit));
        end_run();
      end
    end
  endtask

  // Probe every listed line once; the scoreboard checks each against the cores
  task automatic sweep(bit [39:0] lines[$]);
    int id;
    foreach (lines[i]) begin
      send_probe(lines[i], 1'b0, id);
      if (i % 256 == 255) wait_quiet();
    end
    wait_quiet();
  endtask

  task automatic fill_pool(int sets, int tags);
    for (int p = 0; p < 8; p++) begin
      pool[p].delete();
      for (int s = 0; s < sets; s++)
        for (int t = 0; t < tags; t++)
          pool[p].push_back(make_line(3'(p), 8'(16 + 37 * s), 29'(t + 1)));
    end
  endtask

  task automatic sweep_pool();
    bit [39:0] lines[$];
    for (int p = 0; p < 8; p++) foreach (pool[p][i]) lines.push_back(pool[p][i]);
    sweep(lines);
  endtask

  task automatic finish_run();
    stop_traffic();
    wait_quiet();
    for (int p = 0; p < 8; p++)
      if (model.victim_pending(p)) bench_error($sformatf("expected victim of slice %0d was never taken", p));
    check_slice_counters();
    end_run();
  endtask

  // Register requester, four-phase on clk_reg
  int reg_wait_last = 0;
  realtime reg_ack_time = 0.0;

  task automatic reg_access(bit write, bit [7:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
                            input int limit = 400);
    int waited = 0;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    while (!reg_ack) begin
      @(negedge clk_reg);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("register access to %02h not acknowledged", addr));
        reg_req = 1'b0;
        rdata = 32'hDEAD_DEAD;
        return;
      end
    end
    rdata = reg_rdata;
    reg_wait_last = waited;
    reg_ack_time = $realtime;
    reg_req = 1'b0;
    while (reg_ack) begin
      @(negedge clk_reg);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("reg_ack for %02h did not fall", addr));
        return;
      end
    end
  endtask

  task automatic reg_write_value(bit [7:0] addr, bit [31:0] value);
    bit [31:0] unused;
    reg_access(1'b1, addr, value, unused);
  endtask

  task automatic reg_expect(bit [7:0] addr, bit [31:0] expected, string name, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    reg_access(1'b0, addr, 32'h0, value);
    if ((value & mask) != (expected & mask))
      bench_error($sformatf("register %s (%02h) reads %08h, expected %08h under mask %08h", name, addr, value, expected, mask));
  endtask

  task automatic reg_read(bit [7:0] addr, output bit [31:0] value);
    reg_access(1'b0, addr, 32'h0, value);
  endtask

  function automatic bit [7:0] slice_reg(int slice, int register);
    return 8'h80 | 8'(slice << 4) | 8'(register);
  endfunction

  // Directed race scenarios from tests/cases
  bit [63:0] scenario [0:1023];

  // Each step's slice is moved up by rotation, so that repeated passes give
  // every slice every scenario
  task automatic run_scenarios(string file, int rotation);
    bit [63:0] word;
    bit [39:0] line;
    bit [39:0] used[$];
    bit [2:0] slice;
    int op;
    int id;
    int count = 0;
    for (int i = 0; i < 1024; i++) scenario[i] = 64'h0;
    $readmemh(file, scenario);
    if (scenario[0] == 64'h0) begin
      bench_error($sformatf("scenario file %s is missing or empty", file));
      return;
    end
    for (int i = 0; i < 1024; i++) begin
      word = scenario[i];
      op = int'(word[63:60]);
      if (op == 0) break;
      count++;
      wait_cycles(int'(word[59:52]));
      slice = 3'(int'(word[46:44]) + rotation);
      line = make_line(slice, word[35:28], 29'(word[27:0]));
      case (op)
        1: begin
          send_update(line, int'(word[41:40]), int'(word[39:36]), word[48]);
          used.push_back(line);
        end
        2: begin
          send_probe(line, word[40], id);
          used.push_back(line);
        end
        4: wait_quiet();
        5: hold_answers[slice] = word[48];
        6: begin
          sweep(used);
          used.delete();
        end
        7: model.expect_victim(int'(slice), line);
        8: $display("scenario %0d at cycle %0d", word[27:0], cycle);
        default: ;
      endcase
    end
    $display("%0d scenario steps run with the slices moved up by %0d", count, rotation);
  endtask

  task automatic measure_probe_rate(int cycles, output int pct);
    longint start;
    wait_cycles(50);
    start = probes_in;
    wait_cycles(cycles);
    pct = int'((probes_in - start) * 100 / cycles);
  endtask

  task automatic start_mixed_traffic(int updates, int probes);
    for (int p = 0; p < 8; p++) update_pct[p] = updates;
    probe_pct = probes;
    drop_permille = 30;
  endtask

  // Spine registers read during traffic must stay exact
  bit register_reader_on = 1'b0;
  bit register_reader_busy = 1'b0;

  task automatic register_reader();
    bit [31:0] value;
    bit [31:0] last_probes = 32'h0;
    int slice = 0;
    register_reader_busy = 1'b1;
    while (register_reader_on) begin
      reg_expect(8'h00, ID_VALUE, "ID");
      reg_expect(8'h01, STATUS_READY, "STATUS");
      reg_read(8'h03, value);
      if (value < last_probes) bench_error($sformatf("PROBES_IN went back from %0d to %0d", last_probes, value));
      last_probes = value;
      reg_expect(slice_reg(slice, 0), {11'h0, 5'h0, 3'h0, 4'h0, 5'h0, 1'b1, 3'(slice)}, "SLICE_STATUS", 32'h0000_000F);
      slice = (slice + 1) % 8;
    end
    register_reader_busy = 1'b0;
  endtask

  // Every slice's error registers hold what the run injected, and each
  // slice counted exactly the probes it answered
  task automatic check_slice_counters();
    while (register_reader_busy) wait_cycles(1);
    for (int s = 0; s < 8; s++) begin
      reg_expect(slice_reg(s, 1), expected_sbe[s], $sformatf("SBE_COUNT of slice %0d at the end", s));
      reg_expect(slice_reg(s, 2), expected_dbe[s], $sformatf("DBE_LOG of slice %0d at the end", s));
      reg_expect(slice_reg(s, 4), 32'(slice_done[s]), $sformatf("PROBES_DONE of slice %0d at the end", s));
    end
  endtask

  task automatic measure_miss_latency(output int worst);
    int id;
    worst = 0;
    for (int s = 0; s < 8; s++) begin
      wait_quiet();
      send_probe(miss_line(s), 1'b0, id);
      wait_response(id);
      if (latency_of[id] > worst) worst = latency_of[id];
      if (latency_of[id] > MISS_LATENCY_LIMIT)
        bench_error($sformatf("uncontended miss at slice %0d took %0d cycles", s, latency_of[id]));
    end
  endtask

  task automatic test_workload();
    int latency;
    int rate;
    power_on();
    fill_pool(3, 10);
    measure_miss_latency(latency);
    $display("FIGURE miss_latency_cycles %0d", latency);

    register_reader_on = 1'b1;
    fork
      register_reader();
    join_none
    start_mixed_traffic(30, 45);
    wait_cycles(2500);

    // One probe offered every cycle, spread over the slices
    for (int p = 0; p < 8; p++) update_pct[p] = 0;
    probe_pct = 0;
    wait_quiet();
    miss_pct = 50;
    probe_stream = 1'b1;
    stream_misses = 1'b0;
    probe_stream_slice = -1;
    measure_probe_rate(1000, rate);
    probe_stream = 1'b0;
    $display("FIGURE probe_rate_pct %0d", rate);
    if (rate < 100) bench_error($sformatf("socket probe rate %0d per 100 cycles, expected one a cycle", rate));

    start_mixed_traffic(30, 45);
    wait_cycles(1000);
    register_reader_on = 1'b0;
    stop_traffic();
    wait_quiet();
    sweep_pool();
    finish_run();
  endtask

  // Update streams run on every slice at once, since slices share nothing
  // on the update side
  task automatic measure_all_update_rates(int mode, output int worst);
    longint start[8];
    int rate;
    string kind = mode == 1 ? "same-set" : "different-set";
    for (int p = 0; p < 8; p++) begin
      stream_step[p] = 0;
      stream_mode[p] = mode;
    end
    wait_cycles(100);
    for (int p = 0; p < 8; p++) start[p] = upd_accepted[p];
    wait_cycles(1000);
    worst = 100;
    for (int p = 0; p < 8; p++) begin
      rate = int'((upd_accepted[p] - start[p]) / 10);
      stream_mode[p] = 0;
      $display("slice %0d %s update rate %0d per 100 cycles", p, kind, rate);
      if (mode == 1 && rate != 100)
        bench_error($sformatf("same-set update rate of slice %0d is %0d per 100 cycles, expected 100", p, rate));
      if (mode == 2 && rate < 75)
        bench_error($sformatf("different-set update rate of slice %0d is %0d per 100 cycles, expected at least 75", p, rate));
      if (rate < worst) worst = rate;
    end
    wait_quiet();
  endtask

  task automatic test_streams();
    int rate;
    longint start;
    power_on();

    measure_all_update_rates(1, rate);
    $display("FIGURE same_set_update_rate_pct %0d", rate);
    measure_all_update_rates(2, rate);
    $display("FIGURE diff_set_update_rate_pct %0d", rate);

    // Every probe to one slice, all missing, one offered every cycle
    for (int s = 0; s < 8; s++) begin
      probe_stream = 1'b1;
      stream_misses = 1'b1;
      probe_stream_slice = s;
      wait_cycles(50);
      start = probes_in;
      wait_cycles(400);
      probe_stream = 1'b0;
      $display("slice %0d alone takes %0d probes in 400 cycles", s, probes_in - start);
      if (probes_in - start != 400)
        bench_error($sformatf("probes to slice %0d alone taken at %0d in 400 cycles, expected one a cycle", s, probes_in - start));
      wait_quiet();
    end

    // Different-set updates on every slice, mixed with probes of the same
    // lines, so that write-buffer words are drained, replaced and bypassed
    // while multicast masks are checked
    for (int p = 0; p < 8; p++) begin
      pool[p].delete();
      for (int i = 0; i < 96; i++) pool[p].push_back(make_line(3'(p), 8'((i % 48) * 37 + 5), 29'h300 + 29'(i / 48)));
    end
    miss_pct = 10;
    inv_pct = 40;
    probe_pct = 40;
    for (int p = 0; p < 8; p++) begin
      stream_step[p] = 0;
      stream_mode[p] = 3;
    end
    wait_cycles(1500);
    stop_traffic();
    wait_quiet();
    sweep_pool();
    finish_run();
  endtask

  task automatic test_races();
    answer_delay_max = 4;
    for (int rotation = 0; rotation < 8; rotation++) begin
      power_on();
      run_scenarios("tests/cases/lamar_races.hex", rotation);
      wait_quiet();
      for (int p = 0; p < 8; p++)
        if (model.victim_pending(p)) bench_error($sformatf("expected victim of slice %0d was never taken", p));
    end
    finish_run();
  endtask

  // Six full sets of owned lines, then the bank keeps its two credits, so
  // every table entry and replay entry of the slice is taken
  task automatic full_table(int slice, int ptt);
    bit [39:0] lines[$];
    bit [31:0] status;
    int id;
    for (int s = 0; s < 6; s++)
      for (int t = 0; t < 8; t++) begin
        lines.push_back(make_line(3'(slice), 8'(10 + s), 29'(16 + t)));
        send_update(lines[$], UPD_FILL_E, (s * 8 + t) % 16, 1'b1);
      end
    wait_quiet();

    hold_probes[slice] = 1'b1;
    prb_ready_low_seen = 1'b0;
    foreach (lines[i]) send_probe(lines[i], 1'b1, id);
    wait_cycles(100);
    for (int t = 0; t < 3; t++) send_update(make_line(3'(slice), 8'(10 + t), 29'(40 + t)), UPD_FILL_S, t, 1'b0);
    wait_cycles(150);
    reg_read(slice_reg(slice, 0), status);
    $display("slice %0d with credits withheld: %0d of %0d table entries, %0d replay entries",
             slice, status[8:4], status[20:16], status[12:9]);
    if (status[8:4] != 5'(ptt))
      bench_error($sformatf("slice %0d has only %0d of %0d table entries in use", slice, status[8:4], ptt));
    if (status[12:9] != 4'd8) bench_error($sformatf("slice %0d has only %0d of 8 replay entries in use", slice, status[12:9]));
    if (!prb_ready_low_seen) bench_error($sformatf("sock_prb_ready never fell with slice %0d full", slice));
    hold_probes[slice] = 1'b0;
    wait_quiet();
    sweep(lines);
  endtask

  // The table is full and its answers are held. Probes wait behind it in
  // the listed order: a probe of a line with no entry waits for a free
  // entry, one of a line in the table waits for that line. The lines are
  // then freed one at a time, out of order.
  localparam int WAITER_BOUND = 16;

  task automatic replay_round(int slice, int ptt, int queue_lines[8], int freed_order[4]);
    bit [39:0] owned[$];
    bit [31:0] status;
    int first[$];
    int queued[8];
    int entry_waiters[$];
    int id;
    int gap;
    int waited;
    string gaps = "";
    for (int i = 0; i < ptt + 3; i++) begin
      int core = i % 16;
      owned.push_back(make_line(3'(slice), 8'(100 + i), 29'h700 + 29'(i)));
      while (core_state(owned[i], core) != ST_I) core = (core + 1) % 16;
      send_update(owned[i], UPD_FILL_E, core, 1'b1);
    end
    wait_quiet();

    hold_answers[slice] = 1'b1;
    freed_lines[slice].delete();
    for (int i = 0; i < ptt; i++) begin
      send_probe(owned[i], 1'b1, id);
      first.push_back(id);
    end
    wait_cycles(40);
    foreach (queue_lines[i]) begin
      send_probe(owned[queue_lines[i]], 1'(i % 2), queued[i]);
      if (queue_lines[i] >= ptt) entry_waiters.push_back(queue_lines[i]);
    end
    wait_cycles(30);
    reg_read(slice_reg(slice, 0), status);
    if (status[8:4] != 5'(ptt) || status[12:9] != 4'd8)
      bench_error($sformatf("slice %0d holds %0d table entries and %0d replay entries, expected %0d and 8",
                            slice, status[8:4], status[12:9], ptt));

    // Each waiter of a freed line gets through at once, and the oldest
    // probe waiting for an entry takes the entry that retired
    foreach (freed_order[k]) begin
      int line_index = freed_order[k];
      freed_lines[slice][owned[line_index]] = 1'b1;
      wait_response(first[line_index], 400);
      foreach (queue_lines[i]) begin
        if (queue_lines[i] != line_index) continue;
        wait_response(queued[i], 200);
        gap = int'(answered_at[queued[i]] - answered_at[first[line_index]]);
        gaps = {gaps, $sformatf(" %0d", gap)};
        if (gap > WAITER_BOUND)
          bench_error($sformatf("slice %0d answered probe %0d, waiting for line %010h, %0d cycles after the line was freed",
                                slice, queued[i], owned[line_index], gap));
      end
      if (entry_waiters.size() > 0) begin
        bit [39:0] line = owned[entry_waiters.pop_front()];
        waited = 0;
        while (!multicast_at.exists(line) && waited < 200) begin
          wait_cycles(1);
          waited++;
        end
        gap = multicast_at.exists(line) ? int'(multicast_at[line] - answered_at[first[line_index]]) : 9999;
        gaps = {gaps, $sformatf("/%0d", gap)};
        if (gap > WAITER_BOUND)
          bench_error($sformatf("slice %0d sent the multicast of the oldest probe waiting for an entry %0d cycles after one retired",
                                slice, gap));
      end
    end
    $display("slice %0d: waiters answered, and entry waiters multicast, this many cycles after their line or entry was freed:%s",
             slice, gaps);
    hold_answers[slice] = 1'b0;
    freed_lines[slice].delete();
    wait_quiet();
    sweep(owned);
  endtask

  // A second waiter of a line becomes ready only after the first is done,
  // by which time an older probe has taken the freed entry
  task automatic replay_order(int slice, int ptt);
    replay_round(slice, ptt, '{ptt, 0, 1, ptt + 1, 2, 3, ptt + 2, 3}, '{3, 1, 2, 0});
    replay_round(slice, ptt, '{0, 1, 0, 1, 2, 3, 2, 3}, '{2, 0, 3, 1});
  endtask

  // With sock_rsp_ready low, every slice's response queue fills behind the
  // spine's queues. Each round moves the queue pointers on by one.
  task automatic response_rounds(int rounds);
    int id;
    for (int r = 0; r < rounds; r++) begin
      hold_rsp_ready = 1'b1;
      rsp_valid_seen = 1'b0;
      prb_ready_low_seen = 1'b0;
      for (int i = 0; i < 33; i++)
        for (int s = 0; s < 8; s++) send_probe(miss_line(s), 1'($urandom_range(1)), id);
      wait_cycles(250);
      if (!rsp_valid_seen) bench_error("no socket response was offered while sock_rsp_ready was low");
      if (!prb_ready_low_seen) bench_error("sock_prb_ready stayed high with sock_rsp_ready held low");
      hold_rsp_ready = 1'b0;
      wait_quiet();
    end
  endtask

  // The replay queue takes, in arrival order: two probes that wait for an
  // entry, two that wait for table lines, and two probes of one more line,
  // the younger waiting only for the older. Freeing the two table lines lets
  // the first four leave with the table still full. The younger probe of the
  // last line is not ready, so a stream of misses must still issue one a cycle.
  // The younger probe lands in replay slot younger_slot (3 to 7): the pair
  // moves ahead of the line waiters, or waiters of lines that stay in the
  // table go first.
  task automatic replay_dependency(int slice, int ptt, bit reset_after, int younger_slot = 5);
    bit [39:0] owned[$];
    bit [31:0] status;
    int first[$];
    int order[$];
    int blocked;
    bit younger;
    int id;
    longint start;
    for (int i = 0; i < ptt + 3; i++) begin
      owned.push_back(make_line(3'(slice), 8'(60 + i), 29'h780 + 29'(i)));
      send_update(owned[i], UPD_FILL_E, i % 16, 1'b1);
    end
    wait_quiet();

    hold_answers[slice] = 1'b1;
    freed_lines[slice].delete();
    for (int i = 0; i < ptt; i++) begin
      send_probe(owned[i], 1'b1, id);
      first.push_back(id);
    end
    wait_cycles(40);

    // Arrival order by line index; the pair's older probe stays younger than
    // both entry waiters, so it is the one left without an entry
    blocked = (younger_slot > 5) ? younger_slot - 5 : 0;
    for (int b = 0; b < blocked; b++) order.push_back(3 + b);
    case (younger_slot)
      3:       order = '{ptt, ptt + 1, ptt + 2, ptt + 2, 1, 2};
      4:       order = '{ptt, 1, ptt + 1, ptt + 2, ptt + 2, 2};
      default: order = {order, ptt, 1, ptt + 1, 2, ptt + 2, ptt + 2};
    endcase
    foreach (order[i]) begin
      younger = (i > 0) && (order[i] == order[i - 1]);
      send_probe(owned[order[i]], (order[i] >= ptt) && !younger, id);
    end
    wait_cycles(30);
    reg_read(slice_reg(slice, 0), status);
    if (status[8:4] != 5'(ptt) || status[12:9] != 4'(6 + blocked))
      bench_error($sformatf("slice %0d holds %0d table entries and %0d replay entries, expected %0d and %0d",
                            slice, status[8:4], status[12:9], ptt, 6 + blocked));
    for (int k = 1; k <= 2; k++) begin
      freed_lines[slice][owned[k]] = 1'b1;
      wait_response(first[k], 400);
      wait_cycles(30);
    end
    reg_read(slice_reg(slice, 0), status);
    if (status[8:4] != 5'(ptt) || status[12:9] != 4'(2 + blocked))
      bench_error($sformatf("slice %0d holds %0d table entries and %0d replay entries after two lines were freed, expected %0d and %0d",
                            slice, status[8:4], status[12:9], ptt, 2 + blocked));

    walk_stream(slice);
    wait_cycles(50);
    start = probes_in;
    wait_cycles(200);
    probe_stream = 1'b0;
    walk_set = -1;
    if (probes_in - start != 200)
      bench_error($sformatf("slice %0d took %0d probes in 200 cycles with two replay entries waiting, expected one a cycle",
                            slice, probes_in - start));
    if (reset_after) begin
      pulse_core_reset(20);
      stop_traffic();
      wait_ready();
      return;
    end
    hold_answers[slice] = 1'b0;
    freed_lines[slice].delete();
    wait_quiet();
    sweep(owned);
  endtask

  task automatic test_full();
    bit [31:0] status;
    int ptt;
    for (int p = 0; p < 8; p++) probe_pool[p] = 2;
    power_on();
    reg_read(slice_reg(0, 0), status);
    ptt = int'(status[20:16]);
    for (int s = 0; s < 8; s++) full_table(s, ptt);
    for (int s = 0; s < 8; s++) replay_order(s, ptt);

    // Slice 0 first takes a core reset with its replay queue occupied
    replay_dependency(0, ptt, 1'b1);
    for (int s = 0; s < 8; s++) replay_dependency(s, ptt, 1'b0, 3 + s % 5);
    response_rounds(8);
    finish_run();
  endtask

  function automatic bit [31:0] inject_word(int first, int second, bit invert_first, bit invert_second);
    return (32'(1) << 14) | (32'(invert_second) << 13) | (32'(invert_first) << 12) | 32'(second << 6) | 32'(first);
  endfunction

  // A fill issued alone, with its victim taken from the way model
  task automatic fill_alone(bit [39:0] line, int kind, int core, bit make_bad = 1'b0);
    void'(way_update(line, kind, core, make_bad));
    send_update(line, kind, core, kind == UPD_FILL_E);
    wait_quiet(20000, 8);
    if (model.victim_pending(slice_of(line)))
      bench_error($sformatf("fill of line %010h did not take the predicted victim", line));
  endtask

  task automatic ecc_slice(int slice);
    bit [39:0] line;
    bit [39:0] set_lines[$];
    bit [31:0] word;
    bit [7:0]  dbe_set = 8'h5A + 8'(slice * 8'h2F);
    bit [7:0]  spread_set = dbe_set ^ 8'h40;
    bit [7:0]  nru_set = dbe_set ^ 8'h80;
    int bad_way = (slice + 4) % 8;
    int pointer;
    int core;
    int id;

    // Single-bit error in a tag bit: corrected, counted once, scrubbed.
    // Assumption: the scrub of an idle set lands before its next lookup.
    line = make_line(3'(slice), 8'd40, 29'h321);
    word = inject_word(3 + slice, 0, 1'b1, 1'b0);
    reg_write_value(slice_reg(slice, 3), word);
    reg_expect(slice_reg(slice, 3), word, "ECC_INJECT armed");
    send_update(line, UPD_FILL_S, 2, 1'b0);
    wait_quiet();
    reg_expect(slice_reg(slice, 3), word & ~32'h4000, "ECC_INJECT after use");
    reg_expect(slice_reg(slice, 1), 32'd0, "SBE_COUNT before lookup");
    send_probe(line, 1'b0, id);
    wait_quiet();
    reg_expect(slice_reg(slice, 1), 32'd1, "SBE_COUNT after one lookup");
    send_probe(line, 1'b0, id);
    wait_quiet();
    reg_expect(slice_reg(slice, 1), 32'd1, "SBE_COUNT after scrub");

    // Single-bit error in a core-valid bit of another core
    line = make_line(3'(slice), 8'd41, 29'h322);
    reg_write_value(slice_reg(slice, 3), inject_word(31 + (slice + 5) % 16, 0, 1'b1, 1'b0));
    send_update(line, UPD_FILL_E, 4, 1'b1);
    wait_quiet();
    send_probe(line, 1'b1, id);
    wait_quiet();
    expected_sbe[slice] = 32'd2;
    reg_expect(slice_reg(slice, 1), 32'd2, "SBE_COUNT after the mask error");
    reg_expect(slice_reg(slice, 2), 32'd0, "DBE_LOG after single-bit errors");

    // Double-bit error in way bad_way of a set, logged with its way and set
    for (int w = 0; w < bad_way; w++) begin
      set_lines.push_back(make_line(3'(slice), dbe_set, 29'h500 + 29'(w)));
      fill_alone(set_lines[$], UPD_FILL_S, w);
    end
    line = make_line(3'(slice), dbe_set, 29'h5F0);
    reg_write_value(slice_reg(slice, 3), inject_word(48, 50, 1'b1, 1'b1));
    fill_alone(line, UPD_FILL_S, 15, 1'b1);
    model.mark_bad(line);
    send_probe(line, 1'b0, id);
    wait_quiet();
    expected_dbe[slice] = 32'h8000_0000 | 32'(bad_way << 16) | 32'(dbe_set);
    reg_expect(slice_reg(slice, 2), expected_dbe[slice], $sformatf("DBE_LOG of slice %0d", slice));

    // The good ways fill, then every further fill takes the predicted victim
    for (int t = 0; t < 13 - bad_way; t++) begin
      set_lines.push_back(make_line(3'(slice), dbe_set, 29'h510 + 29'(t)));
      fill_alone(set_lines[$], UPD_FILL_S, t % 15);
    end

    // Three bad ways two apart from the pointer put the first clear NRU bit
    // up to seven ways from it. Fills of this empty set go to ways 0 to 7 in turn.
    pointer = victim_pointer[slice];
    for (int k = 0; k < 8; k++) begin
      line = make_line(3'(slice), spread_set, 29'h600 + 29'(k));
      if (k == pointer || k == (pointer + 2) % 8 || k == (pointer + 4) % 8) begin
        reg_write_value(slice_reg(slice, 3), inject_word(48, 50, 1'b1, 1'b1));
        fill_alone(line, UPD_FILL_S, k, 1'b1);
        model.mark_bad(line);
      end else begin
        fill_alone(line, UPD_FILL_S, k);
        set_lines.push_back(line);
      end
    end
    for (int t = 0; t < 16; t++) begin
      if ($urandom_range(99) < 35) begin
        line = way_get(make_line(3'(slice), spread_set, 29'h0), (pointer + 6 + $urandom_range(1)) % 8).line;
        core = $urandom_range(15);
        if (core_state(line, core) == ST_I && way_of(line) >= 0) begin
          fill_alone(line, UPD_FILL_S, core);
          continue;
        end
      end
      set_lines.push_back(make_line(3'(slice), spread_set, 29'h610 + 29'(t)));
      fill_alone(set_lines[$], UPD_FILL_S, t % 16);
    end

    // Every word of set nru_set holds one bad way, so a second hit on each
    // good way leaves every usable NRU bit set. The next fill then falls
    // back to the way at the pointer, which has the good parity.
    pointer = victim_pointer[slice];
    for (int k = 0; k < 8; k++) begin
      line = make_line(3'(slice), nru_set, 29'h680 + 29'(k));
      if (k % 2 != pointer % 2) begin
        reg_write_value(slice_reg(slice, 3), inject_word(48, 50, 1'b1, 1'b1));
        fill_alone(line, UPD_FILL_S, k, 1'b1);
        model.mark_bad(line);
      end else begin
        fill_alone(line, UPD_FILL_S, k);
        set_lines.push_back(line);
      end
    end
    for (int k = pointer % 2; k < 8; k += 2) fill_alone(make_line(3'(slice), nru_set, 29'h680 + 29'(k)), UPD_FILL_S, k + 8);
    set_lines.push_back(make_line(3'(slice), nru_set, 29'h690));
    fill_alone(set_lines[$], UPD_FILL_S, 1);

    // Every way of one set bad: a probe of a new line finds no usable way
    // and is broadcast
    if (slice == 0) begin
      for (int k = 0; k < 8; k++) begin
        line = make_line(3'(slice), dbe_set ^ 8'h20, 29'h6A0 + 29'(k));
        reg_write_value(slice_reg(slice, 3), inject_word(48, 50, 1'b1, 1'b1));
        fill_alone(line, UPD_FILL_S, k, 1'b1);
        model.mark_bad(line);
      end
      send_probe(make_line(3'(slice), dbe_set ^ 8'h20, 29'h6B0), 1'b0, id);
      wait_quiet();
    end
    sweep(set_lines);
  endtask

  // A probe stream reads every cycle, so nothing drains and the word of set
  // E0 stays in the first slot of buffer 0 while ECC_INJECT is armed. The
  // injected fill of set E1 then takes the second slot, even or odd way, and
  // a second fill of the held line replaces the first slot's word before
  // either drains.
  task automatic buffered_injection(int slice, bit odd);
    bit [39:0] held = make_line(3'(slice), 8'hE0, 29'h4A0);
    bit [39:0] mate = make_line(3'(slice), 8'hE1, 29'h4A1);
    bit [39:0] line = make_line(3'(slice), 8'hE1, 29'h4A2);
    string side = "even";
    int id;
    if (odd) side = "odd";
    if (odd) fill_alone(mate, UPD_FILL_S, 3);
    walk_stream(slice);
    wait_cycles(30);
    send_update(held, UPD_FILL_S, 4, 1'b0);
    wait_cycles(20);
    reg_write_value(slice_reg(slice, 3), inject_word(48, 50, 1'b1, 1'b1));
    send_update(line, UPD_FILL_S, 5, 1'b0);
    wait_cycles(12);
    send_update(held, UPD_FILL_S, 6, 1'b0);
    wait_cycles(12);
    probe_stream = 1'b0;
    walk_set = -1;
    wait_quiet();

    model.mark_bad(line);
    send_probe(line, 1'b0, id);
    wait_quiet();
    expected_dbe[slice] = 32'h8000_0000 | 32'(odd) << 16 | 32'hE1;
    reg_expect(slice_reg(slice, 2), expected_dbe[slice],
               $sformatf("DBE_LOG of slice %0d after an injection into the %s way of a second buffered word", slice, side));
    reg_expect(slice_reg(slice, 1), 32'd0, "SBE_COUNT after a double-bit injection");
  endtask

  // Ways 0 to 5 of set D0 are valid, and a fill into way 6 carries a
  // single-bit error. Hits on ways 0 to 5 follow it back to back, so they
  // skip their reads while the word drains. None of them found the error,
  // so none may scrub it, and the first lookup afterwards counts it.
  task automatic skipped_read_chain();
    bit [39:0] lines[8][$];
    int id;
    for (int w = 0; w < 7; w++) begin
      for (int s = 0; s < 8; s++) begin
        lines[s].push_back(make_line(3'(s), 8'hD0, 29'h4C0 + 29'(w)));
        if (w == 6) reg_write_value(slice_reg(s, 3), inject_word(5 + s, 0, 1'b1, 1'b0));
      end
      for (int s = 0; s < 8; s++) begin
        void'(way_update(lines[s][w], UPD_FILL_S, 0));
        send_update(lines[s][w], UPD_FILL_S, 0, 1'b0);
        if (w == 6)
          for (int k = 0; k < 12; k++) begin
            void'(way_update(lines[s][k % 6], UPD_FILL_S, 1 + k));
            send_update(lines[s][k % 6], UPD_FILL_S, 1 + k, 1'b0);
          end
      end
      wait_quiet(20000, 8);
    end
    for (int s = 0; s < 8; s++) reg_expect(slice_reg(s, 1), 32'd0, $sformatf("SBE_COUNT of slice %0d before set D0 is read", s));
    for (int s = 0; s < 8; s++) send_probe(lines[s][6], 1'b0, id);
    wait_quiet();
    for (int s = 0; s < 8; s++) send_probe(lines[s][6], 1'b0, id);
    wait_quiet();
    for (int s = 0; s < 8; s++) begin
      expected_sbe[s] = 32'd1;
      reg_expect(slice_reg(s, 1), 32'd1, $sformatf("SBE_COUNT of slice %0d after a chain of skipped reads", s));
    end
  endtask

  task automatic test_ecc();
    power_on();
    for (int s = 0; s < 8; s++) buffered_injection(s, 1'b0);

    // DBE_LOG keeps the first entry found until a reset
    power_on();
    for (int s = 0; s < 8; s++) buffered_injection(s, 1'b1);
    skipped_read_chain();

    // Victims are predicted exactly from here on, so every fill is issued alone
    power_on();
    model.victim_strict = 1'b1;
    victim_steps();
    for (int s = 0; s < 8; s++) ecc_slice(s);
    finish_run();
  endtask

  // One step of a slice's own set: a new line, a fill hit by another core,
  // or an owner's eviction, each applied to the way model first
  task automatic victim_step(int slice, int step, ref bit [39:0] used[$]);
    bit [39:0] set_line = make_line(3'(slice), 8'h21 + 8'(slice * 8'h35), 29'h0);
    bit [39:0] line;
    way_entry_t entry;
    int choice = step < 8 ? 0 : $urandom_range(99);
    int core = $urandom_range(15);
    int way = $urandom_range(7);
    entry = way_get(set_line, way);
    if (choice >= 55 && entry.valid) begin
      line = entry.line;
      if (choice < 85 && writer_of(line) < 0 && core_state(line, core) == ST_I) begin
        void'(way_update(line, UPD_FILL_S, core));
        send_update(line, UPD_FILL_S, core, 1'b0);
        return;
      end
      if (choice >= 85 && writer_of(line) >= 0) begin
        core = writer_of(line);
        if (core_state(line, core) == ST_E) set_core_state(line, core, ST_M);
        void'(way_update(line, UPD_EVICT, core));
        send_update(line, UPD_EVICT, core, 1'b1);
        return;
      end
    end
    line = make_line(3'(slice), set_of(set_line), 29'h800 + 29'(step));
    used.push_back(line);
    if ($urandom_range(9) < 3) begin
      void'(way_update(line, UPD_FILL_E, core));
      send_update(line, UPD_FILL_E, core, 1'b1);
    end else begin
      void'(way_update(line, UPD_FILL_S, core));
      send_update(line, UPD_FILL_S, core, 1'b0);
    end
  endtask

  // For each set-index bit, two sets that differ only in that bit take the
  // same tag back to back: two fills from one port, then a fill of one and
  // a probe of the other, at gaps of 0 to 3 cycles
  task automatic set_bit_pairs(ref bit [39:0] used[$]);
    bit [7:0] first_set;
    bit [7:0] second_set;
    bit [28:0] tag;
    bit taken [int];
    int id;
    for (int s = 0; s < 8; s++) begin
      taken[8'h21 + 8'(s * 8'h35)] = 1'b1;
      taken[8'h5A + 8'(s * 8'h2F)] = 1'b1;
      taken[(8'h5A + 8'(s * 8'h2F)) ^ 8'h40] = 1'b1;
      taken[(8'h5A + 8'(s * 8'h2F)) ^ 8'h80] = 1'b1;
    end
    taken[40] = 1'b1;
    taken[41] = 1'b1;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      for (int direction = 0; direction < 2; direction++) begin
        bit [7:0] low = 8'(bit_index * 29 + direction * 101 + 7);
        low[bit_index] = 1'b0;
        while (taken.exists(low) || taken.exists(low | 8'(1 << bit_index))) begin
          low = low + 8'd1;
          low[bit_index] = 1'b0;
        end
        taken[low] = 1'b1;
        taken[low | 8'(1 << bit_index)] = 1'b1;
        first_set = direction == 0 ? low : low | 8'(1 << bit_index);
        second_set = first_set ^ 8'(1 << bit_index);
        for (int k = 0; k < 4; k++) begin
          tag = 29'hA00 + 29'((bit_index * 2 + direction) * 8 + k);
          for (int s = 0; s < 8; s++) begin
            send_update(make_line(3'(s), first_set, tag), UPD_FILL_E, 1 + k, 1'b1);
            send_update(make_line(3'(s), second_set, tag), UPD_FILL_E, 5 + k, 1'b1);
            used.push_back(make_line(3'(s), first_set, tag));
            used.push_back(make_line(3'(s), second_set, tag));
          end
          wait_quiet(20000, 8);

          // The probe must miss: its line is filled only afterwards
          tag = tag + 29'h100;
          for (int t = 0; t < 8 + k; t++) begin
            for (int s = 0; s < 8; s++) begin
              if (t == s) send_probe(make_line(3'(s), second_set, tag), 1'b0, id);
              if (t == s + k) send_update(make_line(3'(s), first_set, tag), UPD_FILL_S, 9 + k, 1'b0);
            end
            wait_cycles(1);
          end
          wait_quiet(20000, 8);
          for (int s = 0; s < 8; s++) begin
            send_update(make_line(3'(s), second_set, tag), UPD_FILL_S, 13, 1'b0);
            used.push_back(make_line(3'(s), first_set, tag));
            used.push_back(make_line(3'(s), second_set, tag));
          end
          wait_quiet(20000, 8);
        end
      end
  endtask

  task automatic victim_steps();
    bit [39:0] used[$];
    for (int step = 0; step < 64; step++) begin
      for (int s = 0; s < 8; s++) victim_step(s, step, used);
      wait_quiet(20000, 8);
      for (int s = 0; s < 8; s++)
        if (model.victim_pending(s)) bench_error($sformatf("slice %0d did not take the predicted victim at step %0d", s, step));
    end
    set_bit_pairs(used);
    sweep(used);
  endtask

  // A probe stream to one slice takes every other issue slot, so its update
  // queue is full when rst_n asserts. Nothing it held may reach the directory.
  task automatic reset_with_updates_queued(int slice);
    bit [39:0] lines[$];
    int id;
    walk_stream(slice);
    wait_cycles(20);
    for (int k = 0; k < 16; k++) begin
      lines.push_back(make_line(3'(slice), 8'hC0 + 8'(k), 29'h5B0 + 29'(k)));
      send_update(lines[k], k % 2 == 0 ? UPD_FILL_S : UPD_FILL_E, k, 1'(k % 4 == 1));
    end
    wait_cycles(12);
    pulse_core_reset(20);
    stop_traffic();
    wait_ready();
    foreach (lines[k]) send_probe(lines[k], 1'(k % 4 == 3), id);
    wait_quiet();
  endtask

  // After a core reset the slice's first choice between an update and a
  // probe goes to the probe, whichever went last before the reset. The probe
  // is queued at once; the update is offered at each delay in turn after its
  // port opens, so that one round meets the probe at S0. The probe must be
  // answered at the same cycle after the reset either way.
  task automatic reset_first_choice(int slice);
    longint answer_delay[2];
    longint released;
    int id;
    for (int offer_delay = 0; offer_delay < 20; offer_delay++) begin
      for (int last_probe = 0; last_probe < 2; last_probe++) begin
        if (last_probe == 1) send_probe(make_line(3'(slice), 8'h35, 29'h6C0), 1'b0, id);
        else send_update(make_line(3'(slice), 8'h34, 29'h6C0), UPD_FILL_S, 2, 1'b0);
        wait_quiet();
        pulse_core_reset(20);
        released = cycle;
        send_probe(make_line(3'(slice), 8'h37, 29'h6C0), 1'b0, id);
        while (!upd_ready[slice]) wait_cycles(1);
        wait_cycles(offer_delay);
        send_update(make_line(3'(slice), 8'h36, 29'h6C0), UPD_FILL_S, 3, 1'b0);
        wait_quiet();
        answer_delay[last_probe] = answered_at.exists(id) ? answered_at[id] - released : -1;
      end
      if (answer_delay[0] != answer_delay[1] || answer_delay[0] < 0)
        bench_error($sformatf("slice %0d answered the first probe after a core reset %0d cycles after it with an update last before the reset, %0d with a probe last (update offered %0d cycles after its port opened)",
                              slice, answer_delay[0], answer_delay[1], offer_delay));
    end
  endtask

  task automatic test_reset_core();
    bit [39:0] owned;
    int open_at_reset;
    int first_id;
    int second_id;
    power_on();
    fill_pool(3, 10);
    start_mixed_traffic(40, 50);
    wait_cycles(700);

    // Core reset alone, in the middle of traffic; probes open now are never answered
    fast_grant = 1'b1;
    open_at_reset = model.open_probe_count();
    $display("%0d socket probes open when rst_n asserts", open_at_reset);
    if (open_at_reset == 0) bench_error("no socket probe was open when rst_n asserted");
    pulse_core_reset(40);
    stop_traffic();
    owned = make_line(3'd3, 8'd50, 29'h77);
    send_update(owned, UPD_FILL_E, 1, 1'b1);
    send_probe(miss_line(0), 1'b0, first_id);
    send_probe(owned, 1'b0, second_id);
    wait_ready();
    if (first_prb_accept != first_prb_ready)
      bench_error($sformatf("first probe after reset taken at cycle %0d, ready rose at %0d", first_prb_accept, first_prb_ready));
    if (first_upd_accept[3] != first_upd_ready[3])
      bench_error($sformatf("first update after reset taken at cycle %0d, ready rose at %0d", first_upd_accept[3], first_upd_ready[3]));
    wait_quiet();
    reg_expect(8'h03, 32'd2, "PROBES_IN after core reset");
    reg_expect(8'h04, 32'd2, "RESPONSES_OUT after core reset");

    start_mixed_traffic(40, 50);
    wait_cycles(800);
    stop_traffic();
    wait_quiet();
    sweep_pool();
    for (int s = 0; s < 8; s++) reset_with_updates_queued(s);
    reset_first_choice(5);

    // Test mode bypasses the reset synchronisers and must change nothing else
    @(negedge clk);
    rst_n = 1'b0;
    test_mode = 1'b1;
    wait_cycles(20);
    rst_n = 1'b1;
    wait_ready();
    start_mixed_traffic(40, 50);
    wait_cycles(500);
    stop_traffic();
    wait_quiet();
    sweep_pool();
    finish_run();
  endtask

  // Core reset alone at each moment of a register access. An access that is
  // not acknowledged when the register engine leaves reset is carried out
  // again, so a write takes effect and a read returns a value from after the
  // reset. An access acknowledged before rst_n asserts is not repeated. The
  // slice registers behind the row stations take the same rule.
  task automatic reset_core_access_window();
    bit [31:0] value;
    bit [31:0] written;
    bit [31:0] scratch;
    realtime asserted;
    realtime engine_out;
    realtime acked;
    realtime reset_delay;
    int id;
    int kind;
    int slice;
    int late = 0;
    stop_traffic();
    wait_quiet();
    for (int offset = 0; offset < 64; offset++) begin
      kind = offset % 4;
      slice = (offset / 4) % 8;
      written = 32'hC0DE_0000 | 32'(offset);
      reset_delay = kind == 3 ? 12.3 + (offset / 4) * 1.5 : offset * 1.0 + 0.3;
      send_probe(miss_line(kind == 3 ? slice : offset % 8), 1'b0, id);
      wait_quiet();
      fork
        begin
          if (kind == 0) reg_access(1'b1, 8'h02, written, value, 2000);
          else if (kind == 1) reg_access(1'b0, 8'h03, 32'h0, value, 2000);
          else if (kind == 2) reg_access(1'b0, 8'h01, 32'h0, value, 2000);
          else reg_access(1'b0, 8'h84 | 8'(slice << 4), 32'h0, value, 2000);
        end
        begin
          @(posedge reg_req);
          // A slice read finishes later, so its resets come from 12.3 ns on
          #(reset_delay);
          asserted = $realtime;
          rst_n = 1'b0;
          wait_cycles(2 + offset % 7);
          rst_n = 1'b1;
          // The register engine leaves reset at the third edge after rst_n
          repeat (3) @(posedge clk);
          engine_out = $realtime;
        end
      join

      // reg_ack rose at the clk_reg edge before the falling edge that saw it
      acked = reg_ack_time - 5.0;
      if (acked > engine_out) late++;
      wait_ready();
      reg_read(8'h02, scratch);
      if (kind == 0 && acked < asserted && scratch != 32'h0)
        bench_error($sformatf("SCRATCH write acknowledged before rst_n was repeated after it (reads %08h)", scratch));
      if (kind == 0 && acked > engine_out && scratch != written)
        bench_error($sformatf("SCRATCH write with rst_n %0.1f ns into it, acknowledged after the engine left reset, reads %08h, not %08h",
                              reset_delay, scratch, written));
      if (kind == 1 && acked > engine_out && value != 32'h0)
        bench_error($sformatf("PROBES_IN read with rst_n %0.1f ns into it, acknowledged after the engine left reset, returned %08h from before the reset",
                              reset_delay, value));
      if (kind == 2 && acked > engine_out && value[0])
        bench_error($sformatf("STATUS read with rst_n %0.1f ns into it, acknowledged after the engine left reset, returned %08h from before the reset",
                              reset_delay, value));
      if (kind == 3 && acked > engine_out && value != 32'h0)
        bench_error($sformatf("slice %0d PROBES_DONE read with rst_n %0.1f ns into it, acknowledged after the engine left reset, returned %08h from before the reset",
                              slice, reset_delay, value));
    end
    $display("%0d of 64 register accesses across rst_n were acknowledged after the engine left reset", late);
    if (late < 8) bench_error("too few register accesses were acknowledged after the engine left reset");
  endtask

  task automatic test_reset_reg();
    bit [31:0] held_patterns[3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_A5A5};
    bit [31:0] value;
    realtime released;
    int waited;
    power_on();
    fill_pool(2, 8);
    start_mixed_traffic(20, 30);
    reg_write_value(8'h02, 32'h1234_5678);
    reg_expect(8'h02, 32'h1234_5678, "SCRATCH");

    // Register reset alone: before the acknowledge, then while it is high
    for (int phase = 0; phase < 2; phase++) begin
      @(negedge clk_reg);
      reg_write = 1'b0;
      reg_addr = 8'h00;
      reg_req = 1'b1;
      waited = 0;
      if (phase == 1) while (!reg_ack && waited < 200) begin
        @(negedge clk_reg);
        waited++;
      end
      @(negedge clk_reg);
      #2;
      rst_reg_n = 1'b0;
      reg_req = 1'b0;
      repeat (5) @(negedge clk_reg);
      // Released just after a rising edge, so that the next request, raised
      // at the falling edge, is already high at the first edge after release
      @(posedge clk_reg);
      #1;
      rst_reg_n = 1'b1;
      reg_expect(8'h00, ID_VALUE, "ID in the first access after rst_reg_n");
      reg_expect(8'h01, STATUS_READY, "STATUS after rst_reg_n");
    end

    // Core reset alone while a read waits at several phases of the handshake
    for (int offset = 0; offset < 6; offset++) begin
      fork
        begin
          reg_access(1'b0, 8'h00, 32'h0, value, 2000);
          $display("ID read with rst_n pulsed %0d ns after the request: acknowledged after %0d clk_reg cycles",
                   offset * 13 + 1, reg_wait_last);
          if (value != ID_VALUE) bench_error($sformatf("ID read across rst_n returned %08h", value));
        end
        begin
          @(posedge reg_req);
          #(offset * 13.0 + 1.0);
          rst_n = 1'b0;
          wait_cycles(30);
          rst_n = 1'b1;
        end
      join
      wait_ready();
    end
    // A read requested during a long core reset waits for its end
    fork
      begin
        reg_access(1'b0, 8'h00, 32'h0, value, 2000);
        if (value != ID_VALUE) bench_error($sformatf("ID read during rst_n returned %08h", value));
      end
      begin
        rst_n = 1'b0;
        wait_cycles(300);
        released = $realtime;
        rst_n = 1'b1;
      end
    join
    if (reg_ack_time < released)
      bench_error($sformatf("a register access was acknowledged at %0.1f ns while rst_n was asserted until %0.1f ns", reg_ack_time, released));
    wait_ready();
    reg_expect(8'h00, ID_VALUE, "ID after the core resets");
    reset_core_access_window();

    // A SCRATCH write requested during a long core reset is carried out
    // after it, from the data held since the request
    foreach (held_patterns[i]) begin
      fork
        reg_write_value(8'h02, held_patterns[i]);
        begin
          rst_n = 1'b0;
          wait_cycles(300);
          rst_n = 1'b1;
        end
      join
      wait_ready();
      reg_expect(8'h02, held_patterns[i], "SCRATCH written during rst_n");
    end
    wait_cycles(300);
    finish_run();
  endtask

  task automatic test_regs();
    bit [31:0] status;
    bit [31:0] value;
    int ptt;
    bit [31:0] patterns[5] = '{32'hA5A5_5A5A, 32'hFFFF_FFFF, 32'h0000_0001, 32'h8000_0000, 32'h0};
    bit [7:0] spine_unlisted[6] = '{8'h05, 8'h06, 8'h0F, 8'h10, 8'h40, 8'h7F};
    int slice_unlisted[4] = '{5, 6, 9, 15};
    power_on();
    fill_pool(2, 8);

    // Spine registers after reset
    reg_expect(8'h00, ID_VALUE, "ID");
    reg_expect(8'h01, STATUS_READY, "STATUS");
    reg_expect(8'h02, 32'h0, "SCRATCH");
    reg_expect(8'h03, 32'h0, "PROBES_IN");
    reg_expect(8'h04, 32'h0, "RESPONSES_OUT");
    foreach (patterns[i]) begin
      reg_write_value(8'h02, patterns[i]);
      reg_expect(8'h02, patterns[i], "SCRATCH");
    end
    for (int b = 0; b < 32; b++) begin
      reg_write_value(8'h02, 32'(1) << b);
      reg_expect(8'h02, 32'(1) << b, $sformatf("SCRATCH with only bit %0d set", b));
      reg_write_value(8'h02, ~(32'(1) << b));
      reg_expect(8'h02, ~(32'(1) << b), $sformatf("SCRATCH with only bit %0d clear", b));
    end
    reg_write_value(8'h00, 32'h0);
    reg_expect(8'h00, ID_VALUE, "ID after a write");
    reg_write_value(8'h03, 32'h55);
    reg_expect(8'h03, 32'h0, "PROBES_IN after a write");
    reg_write_value(8'h05, 32'hFFFF_FFFF);
    foreach (spine_unlisted[i]) reg_expect(spine_unlisted[i], 32'h0, "unlisted spine address");

    // Slice registers
    reg_read(slice_reg(0, 0), status);
    ptt = int'(status[20:16]);
    if (ptt < 12 || ptt > 24) bench_error($sformatf("SLICE_STATUS reports %0d table entries", ptt));
    for (int s = 0; s < 8; s++) begin
      // Assumption: bits of a listed register that carry no field read zero
      reg_expect(slice_reg(s, 0), 32'(ptt << 16) | 32'h8 | 32'(s), "SLICE_STATUS");
      reg_expect(slice_reg(s, 1), 32'h0, "SBE_COUNT");
      reg_expect(slice_reg(s, 2), 32'h0, "DBE_LOG");
      reg_expect(slice_reg(s, 3), 32'h0, "ECC_INJECT");
      reg_expect(slice_reg(s, 4), 32'h0, "PROBES_DONE");
      reg_write_value(slice_reg(s, 6), 32'hFFFF_FFFF);
      foreach (slice_unlisted[i]) reg_expect(slice_reg(s, slice_unlisted[i]), 32'h0, "unlisted slice address");
      value = 32'h3000 | 32'((s + 10) << 6) | 32'(s + 20);
      reg_write_value(slice_reg(s, 3), value);
      reg_expect(slice_reg(s, 3), value, "ECC_INJECT unarmed");

      // No update runs now, so arming bit 14 injects nothing
      reg_write_value(slice_reg(s, 3), 32'hFFFF_FFFF);
      reg_expect(slice_reg(s, 3), 32'h0000_7FFF, $sformatf("ECC_INJECT of slice %0d after all ones", s));
      reg_write_value(slice_reg(s, 3), 32'h0);
      reg_expect(slice_reg(s, 3), 32'h0, $sformatf("ECC_INJECT of slice %0d after all zeros", s));
      for (int b = 0; b < 15; b++) begin
        reg_write_value(slice_reg(s, 3), 32'(1) << b);
        reg_expect(slice_reg(s, 3), 32'(1) << b, $sformatf("ECC_INJECT of slice %0d with only bit %0d set", s, b));
      end
      reg_write_value(slice_reg(s, 3), 32'h0000_3FFF);
      reg_write_value(slice_reg(s, 3), 32'hFFFF_8000);
      reg_expect(slice_reg(s, 3), 32'h0, $sformatf("ECC_INJECT of slice %0d after a write of unnamed bits", s));
      reg_write_value(slice_reg(s, 0), 32'hFFFF_FFFF);
      reg_expect(slice_reg(s, 0), 32'(ptt << 16) | 32'h8 | 32'(s), "SLICE_STATUS after a write");
    end

    // Counters after traffic
    start_mixed_traffic(25, 40);
    wait_cycles(1500);
    stop_traffic();
    wait_quiet();
    reg_expect(8'h03, 32'(probes_in), "PROBES_IN");
    reg_expect(8'h04, 32'(responses_out), "RESPONSES_OUT");
    for (int s = 0; s < 8; s++) begin
      reg_expect(slice_reg(s, 4), 32'(slice_done[s]), "PROBES_DONE");
      reg_expect(slice_reg(s, 0), 32'(ptt << 16) | 32'h8 | 32'(s), "SLICE_STATUS when idle");
    end
    finish_run();
  endtask

  task automatic test_starve();
    bit [39:0] owned;
    longint released;
    longint answered;
    int id;
    // Assumption: 64 cycles stands for the bounded wait; the stream runs 600
    int bound = 64;
    power_on();
    for (int s = 0; s < 8; s++) begin
      owned = make_line(3'(s), 8'd9, 29'h77);
      send_update(owned, UPD_FILL_E, 3, 1'b1);
      wait_quiet();

      hold_answers[s] = 1'b1;
      send_probe(owned, 1'b0, id);
      wait_cycles(40);
      probe_stream = 1'b1;
      stream_misses = 1'b1;
      probe_stream_slice = s;
      wait_cycles(100);

      // Completion and updates must get through while the stream continues
      hold_answers[s] = 1'b0;
      released = cycle;
      upd_wait_max[s] = 0;
      for (int k = 0; k < 8; k++) send_update(make_line(3'(s), 8'(100 + k), 29'h90), UPD_FILL_S, k, 1'b0);
      while (id_busy.exists(id) && cycle < released + 600) wait_cycles(1);
      answered = cycle;
      $display("slice %0d: completion response %0d cycles after the answers were released, update wait at most %0d cycles",
               s, answered - released, upd_wait_max[s]);
      if (answered - released > bound)
        bench_error($sformatf("completion of slice %0d held %0d cycles by a probe stream", s, answered - released));
      wait_cycles(100);
      if (upd_wait_max[s] > bound)
        bench_error($sformatf("an update of slice %0d waited %0d cycles behind a probe stream", s, upd_wait_max[s]));
      probe_stream = 1'b0;
      wait_quiet();
    end
    finish_run();
  endtask

  // One slice's bank is held while the link streams one probe a cycle over
  // all slices. The held slice takes probes of owned lines until its table,
  // its replay queue and its probe queue are full and one waits in its spine
  // queue. The ready counts the probe in the port register against every
  // queue, so one waiting probe leaves the port open and a second would slow
  // it by design. The link then offers only to the other seven, which must go
  // on at the port's full rate.
  localparam int HOLD_REPLAY_ENTRIES = 8;
  localparam int HOLD_SLICE_QUEUE = 6;
  localparam int HOLD_SPINE_WAITING = 1;

  // Each window gives every free slice 100 turns. With misses alone the
  // port takes one probe a cycle, and the free slices answer all but those
  // still inside the 14-cycle latency limit when the window closes: a
  // seventh of that each, and one more for where the turns fall. In both
  // windows no probe of a free slice may stay open for 100 cycles, several
  // times the longest round trip through the bench's banks.
  localparam int HOLD_WINDOW = 700;
  localparam int HOLD_LATENCY_ALLOWANCE = 14;
  localparam int HOLD_SLICE_ALLOWANCE = 3;
  localparam int HOLD_AGE_LIMIT = 100;

  // After the release the seven free slices still fill the socket response
  // port, and the round-robin arbiter gives the held slice one response in
  // eight cycles. 40 cycles more cover the first answers and the
  // completion path.
  localparam int HOLD_RESPONSE_SHARE = 8;
  localparam int HOLD_RELEASE_START = 40;

  // Probes of the free slices still open after HOLD_AGE_LIMIT cycles
  function automatic void check_free_probes(int held);
    foreach (model.probes[id])
      if (int'(slice_of(model.probes[id].line)) != held && cycle - model.probes[id].accepted > HOLD_AGE_LIMIT) begin
        bench_error($sformatf("probe %0d to free slice %0d open for %0d cycles while slice %0d is held",
                              id, slice_of(model.probes[id].line), cycle - model.probes[id].accepted, held));
        return;
      end
  endfunction

  task automatic hold_window(int held, string traffic, bit misses_only);
    longint start_in;
    longint start_held;
    longint start_done[8];
    longint answered;
    longint least = HOLD_WINDOW;
    int share = HOLD_WINDOW / 7;
    string counts = "";

    // Count from a falling edge, since a register access ends on clk_reg
    wait_cycles(1);
    start_in = probes_in;
    start_held = slice_in[held];
    foreach (start_done[s]) start_done[s] = slice_done[s];
    wait_cycles(HOLD_WINDOW);

    answered = 0;
    for (int s = 0; s < 8; s++) begin
      if (s == held) continue;
      answered += slice_done[s] - start_done[s];
      if (slice_done[s] - start_done[s] < least) least = slice_done[s] - start_done[s];
      counts = {counts, $sformatf(" %0d", slice_done[s] - start_done[s])};
    end
    $display("slice %0d held, %s: port took %0d probes in %0d cycles, the other slices answered%s",
             held, traffic, probes_in - start_in, HOLD_WINDOW, counts);

    if (probes_in - start_in != HOLD_WINDOW)
      bench_error($sformatf("port took %0d probes in %0d cycles with slice %0d held, expected one a cycle",
                            probes_in - start_in, HOLD_WINDOW, held));
    if (slice_in[held] != start_held)
      bench_error($sformatf("the link sent slice %0d more probes than its queues hold", held));
    if (slice_done[held] != start_done[held])
      bench_error($sformatf("held slice %0d answered %0d probes without its bank", held, slice_done[held] - start_done[held]));
    if (misses_only && answered < HOLD_WINDOW - HOLD_LATENCY_ALLOWANCE)
      bench_error($sformatf("the other slices answered %0d misses in %0d cycles with slice %0d held, expected at least %0d",
                            answered, HOLD_WINDOW, held, HOLD_WINDOW - HOLD_LATENCY_ALLOWANCE));
    if (misses_only && least < share - HOLD_SLICE_ALLOWANCE)
      bench_error($sformatf("a free slice answered only %0d misses in %0d cycles with slice %0d held, expected at least %0d",
                            least, HOLD_WINDOW, held, share - HOLD_SLICE_ALLOWANCE));
    check_free_probes(held);
  endtask

  task automatic hold_round(int held, bit hold_credits, int ptt);
    bit [39:0] lines[$];
    bit [31:0] status;
    longint start_in;
    longint start_done;
    longint released;
    int capacity = ptt + HOLD_REPLAY_ENTRIES + HOLD_SLICE_QUEUE + HOLD_SPINE_WAITING;
    int bound = HOLD_RESPONSE_SHARE * capacity + HOLD_RELEASE_START;
    int waited;
    string kind = hold_credits ? "probe credits" : "core answers";

    // Owned lines of the held slice
    for (int i = 0; i < capacity; i++) begin
      lines.push_back(make_line(3'(held), 8'(140 + i), 29'hB00 + 29'(i)));
      send_update(lines[i], UPD_FILL_E, i % 16, 1'b1);
    end
    wait_quiet();

    // Hold the bank, then stream misses over every slice
    if (hold_credits) hold_probes[held] = 1'b1;
    else hold_answers[held] = 1'b1;
    foreach (lines[i]) held_queue.push_back(lines[i]);
    start_in = slice_in[held];
    start_done = slice_done[held];
    held_slice = held;
    stream_misses = 1'b1;
    probe_stream = 1'b1;
    waited = 0;
    while (slice_in[held] - start_in < capacity && waited < 8 * capacity + 200) begin
      wait_cycles(1);
      waited++;
    end
    if (slice_in[held] - start_in != capacity)
      bench_error($sformatf("port took %0d of %0d probes to slice %0d, held by its %s, in %0d cycles",
                            slice_in[held] - start_in, capacity, held, kind, waited));
    wait_cycles(60);
    reg_read(slice_reg(held, 0), status);
    $display("slice %0d held by its %s: %0d of %0d table entries, %0d replay entries",
             held, kind, status[8:4], ptt, status[12:9]);
    if (status[8:4] != 5'(ptt) || status[12:9] != 4'(HOLD_REPLAY_ENTRIES))
      bench_error($sformatf("held slice %0d has %0d table and %0d replay entries in use, expected %0d and %0d",
                            held, status[8:4], status[12:9], ptt, HOLD_REPLAY_ENTRIES));

    // Misses alone, then hits and updates as well
    hold_window(held, "misses", 1'b1);
    stream_misses = 1'b0;
    for (int p = 0; p < 8; p++) update_pct[p] = p == held ? 0 : 20;
    hold_window(held, "hits, misses and updates", 1'b0);

    // Release with the stream still running
    hold_answers[held] = 1'b0;
    hold_probes[held] = 1'b0;
    released = cycle;
    while (slice_done[held] - start_done < capacity && cycle - released < 4 * bound) wait_cycles(1);
    $display("slice %0d answered its %0d held probes %0d cycles after the release", held, capacity, cycle - released);
    if (slice_done[held] - start_done != capacity)
      bench_error($sformatf("slice %0d answered %0d of its %0d held probes after the release",
                            held, slice_done[held] - start_done, capacity));
    else if (cycle - released > bound)
      bench_error($sformatf("slice %0d took %0d cycles to answer its held probes, expected at most %0d",
                            held, cycle - released, bound));
    wait_cycles(100);

    probe_stream = 1'b0;
    held_slice = -1;
    for (int p = 0; p < 8; p++) update_pct[p] = 0;
    wait_quiet();
    sweep(lines);
  endtask

  task automatic test_hold_slice();
    bit [31:0] status;
    int ptt;
    for (int p = 0; p < 8; p++) probe_pool[p] = 4;
    power_on();
    reg_read(slice_reg(0, 0), status);
    ptt = int'(status[20:16]);
    for (int p = 0; p < 8; p++) begin
      pool[p].delete();
      for (int i = 0; i < 24; i++) begin
        pool[p].push_back(make_line(3'(p), 8'(8 + i % 12), 29'h900 + 29'(i / 12)));
        send_update(pool[p][i], i % 3 == 0 ? UPD_FILL_S : UPD_FILL_E, i % 16, 1'(i % 2));
      end
    end
    wait_quiet();
    miss_pct = 40;
    inv_pct = 40;
    for (int s = 0; s < 8; s++) hold_round(s, 1'(s % 2), ptt);
    finish_run();
  endtask

  task automatic test_random();
    int phase_cycles;
    void'($urandom(seed));
    power_on();
    fill_pool(1 + $urandom_range(2), 9 + $urandom_range(4));
    answer_delay_max = $urandom_range(12);
    take_delay_max = $urandom_range(4);
    credit_delay_max = 1 + $urandom_range(6);
    inv_pct = 20 + $urandom_range(40);
    register_reader_on = 1'b1;
    fork
      register_reader();
    join_none
    for (int phase = 0; phase < 4; phase++) begin
      start_mixed_traffic(10 + $urandom_range(50), 20 + $urandom_range(60));
      stall_pct = $urandom_range(2) == 0 ? 0 : $urandom_range(40);
      phase_cycles = 500 + $urandom_range(300);
      if (phase == 2) begin
        probe_stream = 1'b1;
        stream_misses = 1'b0;
        probe_stream_slice = -1;
      end
      wait_cycles(phase_cycles);
      probe_stream = 1'b0;
    end
    register_reader_on = 1'b0;
    stop_traffic();
    wait_quiet();
    sweep_pool();
    finish_run();
  endtask

  // Watchdog
  initial begin
    #150000;
    if (!finished) begin
      bench_error("watchdog: run did not finish");
      end_run();
    end
  end

  initial begin
    case (test_name)
      "workload":   test_workload();
      "streams":    test_streams();
      "races":      test_races();
      "full":       test_full();
      "ecc":        test_ecc();
      "reset_core": test_reset_core();
      "reset_reg":  test_reset_reg();
      "regs":       test_regs();
      "starve":     test_starve();
      "hold_slice": test_hold_slice();
      "random":     test_random();
      default: begin
        bench_error($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
  end

endmodule
