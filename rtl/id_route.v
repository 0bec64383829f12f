module id_route (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        lookup,
    input  wire [7:0]  lookup_segment,
    input  wire [7:0]  lookup_bus,
    output wire        id_hit,
    output wire [1:0]  id_port,

    input  wire        table_request,
    input  wire        table_write,
    input  wire        table_high,
    input  wire [7:0]  table_segment,
    input  wire [63:0] table_wdata,
    output reg         table_done,
    output wire [31:0] table_rdata,
    input  wire        invalidate,
    input  wire [7:0]  invalidate_segment
);

reg  [255:0] entry_valid;
reg          lookup_entry_valid;
reg  [7:0]   lookup_bus_held;
reg          access_read;
reg          access_high;
reg          access_entry_valid;
wire         access;
wire [63:0]  entry;
wire [3:0]   claim;

// A configuration access takes the table only at an edge with no lookup, so a lookup never sees half an entry.
assign access = table_request & ~lookup & ~table_done;

sram_256x64 range_table (
    .clk   (clk),
    .ce    (lookup | access),
    .we    (access & table_write),
    .addr  (lookup ? lookup_segment : table_segment),
    .wdata (table_wdata),
    .rdata (entry)
);

// valid vector
always @(posedge clk) begin
    if (!rst_n) begin
        entry_valid <= 256'd0;
    end else begin
        if (invalidate)
            entry_valid[invalidate_segment] <= 1'b0;
        if (access && table_write)
            entry_valid[table_segment] <= 1'b1;
    end
end

always @(posedge clk) begin
    lookup_entry_valid <= entry_valid[lookup_segment];
    lookup_bus_held <= lookup_bus;
end

// bus ranges of the four ports
genvar n;
generate
    for (n = 0; n < 4; n = n + 1) begin : port_range
        assign claim[n] = lookup_entry_valid
                        & (entry[16*n+7:16*n] <= lookup_bus_held)
                        & (lookup_bus_held <= entry[16*n+15:16*n+8]);
    end
endgenerate

assign id_hit = |claim;
assign id_port = claim[0] ? 2'd0 : (claim[1] ? 2'd1 : (claim[2] ? 2'd2 : 2'd3));

// configuration access
always @(posedge clk) begin
    if (!rst_n) begin
        table_done <= 1'b0;
    end else begin
        table_done <= access;
    end
end

always @(posedge clk) begin
    if (access) begin
        access_read <= ~table_write;
        access_high <= table_high;
        access_entry_valid <= entry_valid[table_segment];
    end
end

assign table_rdata = (~access_read | ~access_entry_valid) ? 32'd0 : (access_high ? entry[63:32] : entry[31:0]);

endmodule
