module sync_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 4,
    parameter LATE_POP = 0
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         test_enable,
    input  wire                         push,
    input  wire [WIDTH-1:0]             push_data,
    input  wire                         pop,
    output wire [WIDTH-1:0]             head,
    output wire [WIDTH-1:0]             second,
    output wire [WIDTH-1:0]             third,
    output wire [$clog2(DEPTH+1)-1:0]   count,
    output wire                         empty,
    output wire                         full
);

localparam INDEX_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
localparam COUNT_WIDTH = $clog2(DEPTH + 1);
localparam [31:0] LAST_ENTRY = DEPTH - 1;
localparam [31:0] FULL_COUNT = DEPTH;
localparam [INDEX_WIDTH-1:0] LAST = LAST_ENTRY[INDEX_WIDTH-1:0];

reg  [WIDTH-1:0]       entries [0:DEPTH-1];
reg  [INDEX_WIDTH-1:0] read_index_before;
reg  [COUNT_WIDTH-1:0] count_before;
reg                    popped;
reg  [INDEX_WIDTH-1:0] write_index;
wire [INDEX_WIDTH-1:0] read_index;
wire [INDEX_WIDTH-1:0] read_following;
wire [INDEX_WIDTH-1:0] read_third;
wire [INDEX_WIDTH-1:0] write_following;
wire                   storage_clk;
wire                   take;
wire                   take_now;

function [INDEX_WIDTH-1:0] after;
    input [INDEX_WIDTH-1:0] index;
    begin
        after = (index == LAST) ? {INDEX_WIDTH{1'b0}} : index + 1'b1;
    end
endfunction

// With LATE_POP set, a pop is registered and moves the read side in the next cycle, so a pop that settles late in the
// cycle reaches no more than one flop. The outputs are the same in both forms.
assign read_index = popped ? after(read_index_before) : read_index_before;
assign count = count_before - {{(COUNT_WIDTH-1){1'b0}}, popped};

assign read_following = after(read_index);
assign read_third = after(read_following);
assign write_following = after(write_index);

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
assign third = entries[read_third];

// a pop on an empty fifo is ignored, also beside a push
assign take = pop & ~empty;
assign take_now = (LATE_POP == 0) & take;

// pointers and count
always @(posedge clk) begin
    if (!rst_n) begin
        read_index_before <= {INDEX_WIDTH{1'b0}};
        write_index <= {INDEX_WIDTH{1'b0}};
        count_before <= {COUNT_WIDTH{1'b0}};
        popped <= 1'b0;
    end else begin
        read_index_before <= take_now ? read_following : read_index;
        if (push)
            write_index <= write_following;
        count_before <= count + {{(COUNT_WIDTH-1){1'b0}}, push} - {{(COUNT_WIDTH-1){1'b0}}, take_now};
        popped <= (LATE_POP != 0) & take;
    end
end

assign empty = (count == 0);
assign full = (count == FULL_COUNT[COUNT_WIDTH-1:0]);

endmodule
