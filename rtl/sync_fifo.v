module sync_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 4
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         test_enable,
    input  wire                         push,
    input  wire [WIDTH-1:0]             push_data,
    input  wire                         pop,
    output wire [WIDTH-1:0]             head,
    output wire [WIDTH-1:0]             second,
    output reg  [$clog2(DEPTH+1)-1:0]   count,
    output wire                         empty,
    output wire                         full
);

localparam INDEX_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
localparam [31:0] LAST_ENTRY = DEPTH - 1;
localparam [31:0] FULL_COUNT = DEPTH;
localparam [INDEX_WIDTH-1:0] LAST = LAST_ENTRY[INDEX_WIDTH-1:0];

reg  [WIDTH-1:0]       entries [0:DEPTH-1];
reg  [INDEX_WIDTH-1:0] read_index;
reg  [INDEX_WIDTH-1:0] write_index;
wire [INDEX_WIDTH-1:0] read_following;
wire [INDEX_WIDTH-1:0] write_following;
wire                   storage_clk;
wire                   take;

assign read_following = (read_index == LAST) ? {INDEX_WIDTH{1'b0}} : read_index + 1'b1;
assign write_following = (write_index == LAST) ? {INDEX_WIDTH{1'b0}} : write_index + 1'b1;

// storage
clock_gate storage_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_enable),
    .gated_clk   (storage_clk)
);

always @(posedge storage_clk) begin
    entries[write_index] <= push_data;
end

assign head = entries[read_index];
assign second = entries[read_following];

// a pop on an empty fifo is ignored, also beside a push
assign take = pop & ~empty;

// pointers and count
always @(posedge clk) begin
    if (!rst_n) begin
        read_index <= {INDEX_WIDTH{1'b0}};
        write_index <= {INDEX_WIDTH{1'b0}};
        count <= 0;
    end else begin
        if (take)
            read_index <= read_following;
        if (push)
            write_index <= write_following;
        if (push && !take)
            count <= count + 1'b1;
        else if (take && !push)
            count <= count - 1'b1;
    end
end

assign empty = (count == 0);
assign full = (count == FULL_COUNT[$clog2(DEPTH+1)-1:0]);

endmodule
