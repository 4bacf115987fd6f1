// Register FIFO with every entry visible for address checks
module lamar_fifo #(
    parameter WIDTH       = 8,
    parameter DEPTH       = 4,
    parameter INDEX_WIDTH = 2,
    parameter COUNT_WIDTH = 3
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,
    input  wire                     push,
    input  wire [WIDTH-1:0]         push_data,
    input  wire                     pop,
    output wire [WIDTH-1:0]         head,
    output wire                     empty,
    output reg  [COUNT_WIDTH-1:0]   count,
    output wire [DEPTH*WIDTH-1:0]   entries,
    output reg  [DEPTH-1:0]         entry_valid
);

    localparam integer           LAST_ENTRY = DEPTH - 1;
    localparam [INDEX_WIDTH-1:0] LAST = LAST_ENTRY[INDEX_WIDTH-1:0];

    wire [DEPTH*WIDTH-1:0] storage;
    reg [INDEX_WIDTH-1:0] write_index;
    reg [INDEX_WIDTH-1:0] read_index;

    wire [INDEX_WIDTH-1:0] write_next = (write_index == LAST) ? {INDEX_WIDTH{1'b0}} : write_index + 1'b1;
    wire [INDEX_WIDTH-1:0] read_next  = (read_index == LAST) ? {INDEX_WIDTH{1'b0}} : read_index + 1'b1;

    assign entries = storage;
    assign empty   = (count == {COUNT_WIDTH{1'b0}});

    // Pointers and occupancy
    always @(posedge clk) begin
        if (!rst_n) begin
            write_index <= {INDEX_WIDTH{1'b0}};
            read_index  <= {INDEX_WIDTH{1'b0}};
            count       <= {COUNT_WIDTH{1'b0}};
        end else begin
            if (push) begin
                write_index <= write_next;
            end
            if (pop) begin
                read_index <= read_next;
            end
            if (push && !pop) begin
                count <= count + 1'b1;
            end else if (pop && !push) begin
                count <= count - 1'b1;
            end
        end
    end

    // Entries, and the head as an AND-OR select
    wire [WIDTH-1:0] head_chain [0:DEPTH];

    assign head_chain[0] = {WIDTH{1'b0}};
    assign head          = head_chain[DEPTH];

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            localparam [INDEX_WIDTH-1:0] ENTRY_INDEX = entry;

            wire             entry_load = push && (write_index == ENTRY_INDEX);
            wire             entry_clk;
            reg  [WIDTH-1:0] word_q;

            // Entry word; the gate is its load enable
            lamar_clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_load),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word_q <= push_data;
            end

            assign storage[entry*WIDTH +: WIDTH] = word_q;

            always @(posedge clk) begin
                if (!rst_n) begin
                    entry_valid[entry] <= 1'b0;
                end else if (entry_load) begin
                    entry_valid[entry] <= 1'b1;
                end else if (pop && read_index == ENTRY_INDEX) begin
                    entry_valid[entry] <= 1'b0;
                end
            end

            assign head_chain[entry + 1] = head_chain[entry] |
                                           ({WIDTH{read_index == ENTRY_INDEX}} & storage[entry*WIDTH +: WIDTH]);
        end
    endgenerate

endmodule
