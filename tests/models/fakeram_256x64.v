module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

reg [63:0] contents [0:255];

always @(posedge clk) begin
    if (ce_in && we_in)
        contents[addr_in] <= wd_in;
    if (ce_in && !we_in)
        rd_out <= contents[addr_in];
end

endmodule
