module switch_round_robin #(
    parameter WIDTH = 8
) (
    input  wire [WIDTH-1:0] request,
    input  wire [WIDTH-1:0] after,
    output wire [WIDTH-1:0] grant
);

wire [WIDTH-1:0] masked;
reg  [WIDTH-1:0] masked_below;
reg  [WIDTH-1:0] request_below;
integer i;

// requests after the last winner go first, then the rest from the bottom
assign masked = request & after;

always @(*) begin
    masked_below[0] = 1'b0;
    request_below[0] = 1'b0;
    for (i = 1; i < WIDTH; i = i + 1) begin
        masked_below[i] = masked_below[i-1] | masked[i-1];
        request_below[i] = request_below[i-1] | request[i-1];
    end
end

assign grant = (|masked) ? (masked & ~masked_below) : (request & ~request_below);

endmodule
