module credit_return #(
    parameter CAPACITY = 16
) (
    input  wire clk,
    input  wire rst_n,
    input  wire sender_active,
    input  wire consume,
    input  wire free,
    input  wire allow,
    output reg  credit
);

localparam COUNT_WIDTH = $clog2(CAPACITY + 1);
localparam [31:0] CAPACITY_WORD = CAPACITY;
localparam [COUNT_WIDTH:0] LIMIT = CAPACITY_WORD[COUNT_WIDTH:0];

reg  [COUNT_WIDTH-1:0] occupied_before;
reg                    freed;
reg  [COUNT_WIDTH-1:0] outstanding;
wire [COUNT_WIDTH-1:0] occupied;
wire [COUNT_WIDTH:0]   committed;
wire                   owed;
wire                   give;
wire                   taken;

// A free can come from a grant late in the cycle, so it is registered and taken off the count in the next cycle.
assign occupied = occupied_before - {{(COUNT_WIDTH-1){1'b0}}, freed};
assign committed = occupied + outstanding;
assign owed = (committed < LIMIT);
assign give = sender_active & allow & owed;

// a consume beyond the outstanding count is a word that was credited before the sender dropped active
assign taken = consume & (outstanding != 0);

always @(posedge clk) begin
    if (!rst_n) begin
        occupied_before <= {COUNT_WIDTH{1'b0}};
        freed <= 1'b0;
        outstanding <= {COUNT_WIDTH{1'b0}};
        credit <= 1'b0;
    end else begin
        credit <= give;

        occupied_before <= occupied + {{(COUNT_WIDTH-1){1'b0}}, consume};
        freed <= free;

        if (!sender_active)
            outstanding <= {COUNT_WIDTH{1'b0}};
        else if (give && !taken)
            outstanding <= outstanding + 1'b1;
        else if (taken && !give)
            outstanding <= outstanding - 1'b1;
    end
end

endmodule
