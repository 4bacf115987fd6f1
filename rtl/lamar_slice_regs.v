// Slice registers behind the spine's register engine
module lamar_slice_regs #(
    parameter PTT_ENTRIES = 16
) (
    input  wire        clk,
    input  wire        rst_n,

    // Access from the spine
    input  wire        spn_reg_valid,
    input  wire        spn_reg_write,
    input  wire [3:0]  spn_reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    // Only ECC_INJECT is writable, and it has fifteen bits
    input  wire [31:0] spn_reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         spn_reg_done,
    output reg  [31:0] spn_reg_rdata,

    // Status and events
    input  wire [2:0]  slice_id,
    input  wire        init_done,
    input  wire [4:0]  ptt_in_use,
    input  wire [3:0]  replay_in_use,
    input  wire [3:0]  sbe_add,
    input  wire        dbe_event,
    input  wire [2:0]  dbe_way,
    input  wire [7:0]  dbe_set,
    input  wire        probe_done,

    // Error injection
    output wire        inject_armed,
    input  wire        inject_consume,
    output wire [54:0] inject_pattern
);

    localparam [3:0] ADDR_STATUS      = 4'h0;
    localparam [3:0] ADDR_SBE_COUNT   = 4'h1;
    localparam [3:0] ADDR_DBE_LOG     = 4'h2;
    localparam [3:0] ADDR_ECC_INJECT  = 4'h3;
    localparam [3:0] ADDR_PROBES_DONE = 4'h4;

    localparam integer ENTRIES       = PTT_ENTRIES;
    localparam [4:0]   ENTRIES_BUILT = ENTRIES[4:0];

    // Access request, sampled from the port
    reg        request;
    reg        request_write;
    reg [3:0]  request_addr;
    reg [14:0] request_wdata;

    always @(posedge clk) begin
        if (!rst_n) begin
            request <= 1'b0;
        end else begin
            request <= spn_reg_valid;
        end
    end

    always @(posedge clk) begin
        request_write <= spn_reg_write;
        request_addr  <= spn_reg_addr;
        request_wdata <= spn_reg_wdata[14:0];
    end

    // Counters and logs
    reg [15:0] sbe_count;
    reg        dbe_logged;
    reg [2:0]  dbe_log_way;
    reg [7:0]  dbe_log_set;
    reg [31:0] probes_done;
    reg [14:0] inject;
    reg [13:0] inject_record;

    wire [16:0] sbe_sum = {1'b0, sbe_count} + {13'd0, sbe_add};

    always @(posedge clk) begin
        if (!rst_n) begin
            sbe_count   <= 16'd0;
            dbe_logged  <= 1'b0;
            dbe_log_way <= 3'd0;
            dbe_log_set <= 8'd0;
            probes_done <= 32'd0;
        end else begin
            sbe_count <= sbe_sum[16] ? 16'hffff : sbe_sum[15:0];
            if (dbe_event && !dbe_logged) begin
                dbe_logged  <= 1'b1;
                dbe_log_way <= dbe_way;
                dbe_log_set <= dbe_set;
            end
            if (probe_done) begin
                probes_done <= probes_done + 32'd1;
            end
        end
    end

    // ECC_INJECT. The positions are kept from the write that used them until
    // the buffered word carrying the injection reaches the SRAM.
    wire inject_write = request && request_write && (request_addr == ADDR_ECC_INJECT);

    always @(posedge clk) begin
        if (!rst_n) begin
            inject        <= 15'd0;
            inject_record <= 14'd0;
        end else begin
            if (inject_write) begin
                inject <= request_wdata;
            end else if (inject_consume) begin
                inject[14] <= 1'b0;
            end
            if (inject_consume) begin
                inject_record <= inject[13:0];
            end
        end
    end

    assign inject_armed = inject[14];

    // Positions above 54 name no stored bit and shift out of the pattern
    wire [54:0] first_bit  = inject_record[12] ? (55'd1 << inject_record[5:0]) : 55'd0;
    wire [54:0] second_bit = inject_record[13] ? (55'd1 << inject_record[11:6]) : 55'd0;

    assign inject_pattern = first_bit | second_bit;

    // Read data
    reg [31:0] read_value;

    always @(*) begin
        case (request_addr)
            ADDR_STATUS:      read_value = {11'd0, ENTRIES_BUILT, 3'd0, replay_in_use, ptt_in_use, init_done, slice_id};
            ADDR_SBE_COUNT:   read_value = {16'd0, sbe_count};
            ADDR_DBE_LOG:     read_value = {dbe_logged, 12'd0, dbe_log_way, 8'd0, dbe_log_set};
            ADDR_ECC_INJECT:  read_value = {17'd0, inject};
            ADDR_PROBES_DONE: read_value = probes_done;
            default:          read_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            spn_reg_done  <= 1'b0;
            spn_reg_rdata <= 32'd0;
        end else begin
            spn_reg_done  <= request;
            spn_reg_rdata <= request ? read_value : 32'd0;
        end
    end

endmodule
