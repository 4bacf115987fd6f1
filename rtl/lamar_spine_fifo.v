// Flop FIFO with a registered occupancy count
module lamar_spine_fifo #(
    parameter WIDTH      = 8,
    parameter DEPTH      = 4,
    parameter INDEX_BITS = 2,
    parameter COUNT_BITS = 3
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  push,
    input  wire [WIDTH-1:0]      push_data,
    input  wire                  pop,
    output wire [WIDTH-1:0]      head,
    output reg  [COUNT_BITS-1:0] count
);

    localparam integer          LAST       = DEPTH - 1;
    localparam [INDEX_BITS-1:0] LAST_INDEX = LAST[INDEX_BITS-1:0];
    localparam [COUNT_BITS-1:0] COUNT_ONE  = 1;

    reg  [INDEX_BITS-1:0]  write_index;
    reg  [INDEX_BITS-1:0]  read_index;
    wire [DEPTH*WIDTH-1:0] storage;

    // Entries
    genvar g;
    generate
        for (g = 0; g < DEPTH; g = g + 1) begin : gen_entry
            localparam [INDEX_BITS-1:0] SLOT = g;

            reg [WIDTH-1:0] value;

            always @(posedge clk) begin
                if (push && write_index == SLOT) begin
                    value <= push_data;
                end
            end

            assign storage[g*WIDTH +: WIDTH] = value;
        end
    endgenerate

    assign head = storage[read_index*WIDTH +: WIDTH];

    // Pointers and count
    always @(posedge clk) begin
        if (!rst_n) begin
            write_index <= {INDEX_BITS{1'b0}};
        end else if (push) begin
            if (write_index == LAST_INDEX) begin
                write_index <= {INDEX_BITS{1'b0}};
            end else begin
                write_index <= write_index + 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_index <= {INDEX_BITS{1'b0}};
        end else if (pop) begin
            if (read_index == LAST_INDEX) begin
                read_index <= {INDEX_BITS{1'b0}};
            end else begin
                read_index <= read_index + 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= {COUNT_BITS{1'b0}};
        end else if (push && !pop) begin
            count <= count + COUNT_ONE;
        end else if (pop && !push) begin
            count <= count - COUNT_ONE;
        end
    end

endmodule
