module addr_route (
    input  wire         clk,
    input  wire [63:0]  address,
    input  wire [7:0]   destination_segment,
    input  wire [31:0]  ctrl_segment,
    input  wire [255:0] window_base,
    input  wire [255:0] window_limit,
    output reg  [3:0]   window_hit
);

// window compares
wire [3:0] in_window;

genvar n;
generate
    for (n = 0; n < 4; n = n + 1) begin : window
        assign in_window[n] = (window_base[64*n+63:64*n] <= address)
                            & (address <= window_limit[64*n+63:64*n])
                            & (ctrl_segment[8*n+7:8*n] == destination_segment);
    end
endgenerate

always @(posedge clk) begin
    window_hit <= in_window;
end

endmodule
