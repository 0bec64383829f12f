module credit_return #(
    parameter CAPACITY = 16,
    parameter LOOP = 2
) (
    input  wire clk,
    input  wire rst_n,
    input  wire sender_active,
    input  wire consume,
    input  wire free,
    input  wire allow,
    input  wire pause,
    output wire credit
);

localparam COUNT_WIDTH = $clog2(CAPACITY + 1);
localparam [31:0] CAPACITY_WORD = CAPACITY;
localparam [COUNT_WIDTH:0] LIMIT = CAPACITY_WORD[COUNT_WIDTH:0];

reg  [COUNT_WIDTH-1:0] occupied_before;
reg                    freed;
reg  [COUNT_WIDTH-1:0] outstanding;
reg  [LOOP-2:0]        on_way;
wire [COUNT_WIDTH-1:0] occupied;
wire [COUNT_WIDTH:0]   committed;
wire [COUNT_WIDTH-1:0] in_flight;
wire                   owed;
wire                   give;
wire                   taken;

function [COUNT_WIDTH-1:0] ones;
    input [LOOP-2:0] bits;
    integer k;
    begin
        ones = {COUNT_WIDTH{1'b0}};
        for (k = 0; k < LOOP - 1; k = k + 1)
            ones = ones + bits[k];
    end
endfunction

// A free can come from a grant late in the cycle, so it is registered and taken off the count in the next cycle.
assign occupied = occupied_before - {{(COUNT_WIDTH-1){1'b0}}, freed};
assign committed = occupied + outstanding;
assign owed = (committed < LIMIT);
assign give = sender_active & allow & ~pause & owed;

// words written while allow is low were paid for before the sender dropped active, and so was a consume beyond the
// outstanding count
assign taken = consume & allow & (outstanding != 0);

// credits on their way
// LOOP is the number of cycles from a give to the cycle in which sender_active shows the sender's activity as that credit
// reaches it. A sender that is inactive holds nothing, but the credits given in the last LOOP - 1 cycles reach it later
// and are kept if it is active again by then, so they stay outstanding.
assign credit = on_way[0];
assign in_flight = ones(on_way);

integer stage;

always @(posedge clk) begin
    if (!rst_n) begin
        occupied_before <= {COUNT_WIDTH{1'b0}};
        freed <= 1'b0;
        outstanding <= {COUNT_WIDTH{1'b0}};
        on_way <= {(LOOP-1){1'b0}};
    end else begin
        on_way[0] <= give;
        for (stage = 1; stage < LOOP - 1; stage = stage + 1)
            on_way[stage] <= on_way[stage-1];

        occupied_before <= occupied + {{(COUNT_WIDTH-1){1'b0}}, consume};
        freed <= free;

        if (!sender_active)
            outstanding <= in_flight;
        else if (give && !taken)
            outstanding <= outstanding + 1'b1;
        else if (taken && !give)
            outstanding <= outstanding - 1'b1;
    end
end

endmodule
