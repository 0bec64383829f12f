module xbar (
    input  wire          clk,
    input  wire          rst_n,
    input  wire [3:0]    port_valid,
    input  wire [3:0]    port_sop,
    input  wire [3:0]    port_eop,
    input  wire [1023:0] port_data,
    input  wire [3:0]    lane_valid,
    input  wire [3:0]    lane_sop,
    input  wire [3:0]    lane_eop,
    input  wire [1023:0] lane_data,
    input  wire [31:0]   select,
    output reg  [3:0]    out_valid,
    output reg  [3:0]    out_sop,
    output reg  [3:0]    out_eop,
    output reg  [1023:0] out_data,
    output reg  [11:0]   out_src
);

// port input register
reg [3:0]    in_valid;
reg [3:0]    in_sop;
reg [3:0]    in_eop;
reg [1023:0] in_data;

always @(posedge clk) begin
    if (!rst_n) begin
        in_valid <= 4'd0;
        in_sop <= 4'd0;
        in_eop <= 4'd0;
    end else begin
        in_valid <= port_valid;
        in_sop <= port_sop;
        in_eop <= port_eop;
    end
    in_data <= port_data;
end

// sources 0 to 3 are the ports, 4 to 7 the lanes
wire [7:0]    source_valid;
wire [7:0]    source_sop;
wire [7:0]    source_eop;
wire [2047:0] source_data;

assign source_valid = {lane_valid, in_valid};
assign source_sop = {lane_sop, in_sop};
assign source_eop = {lane_eop, in_eop};
assign source_data = {lane_data, in_data};

// one-hot select per destination, registered output
reg [255:0] data_mux [0:3];
integer     destination;
integer     index;

always @(*) begin
    for (destination = 0; destination < 4; destination = destination + 1) begin
        data_mux[destination] = 256'd0;
        for (index = 0; index < 8; index = index + 1)
            data_mux[destination] = data_mux[destination] | ({256{select[8*destination+index]}} & source_data[256*index +: 256]);
    end
end

genvar d;
generate
    for (d = 0; d < 4; d = d + 1) begin : output_register
        wire [7:0] chosen;

        assign chosen = select[8*d +: 8];

        always @(posedge clk) begin
            if (!rst_n) begin
                out_valid[d] <= 1'b0;
                out_sop[d] <= 1'b0;
                out_eop[d] <= 1'b0;
                out_src[3*d +: 3] <= 3'd0;
            end else begin
                out_valid[d] <= |(chosen & source_valid);
                out_sop[d] <= |(chosen & source_valid & source_sop);
                out_eop[d] <= |(chosen & source_valid & source_eop);
                out_src[3*d +: 3] <= {|chosen[7:4], chosen[7] | chosen[6] | chosen[3] | chosen[2], chosen[7] | chosen[5] | chosen[3] | chosen[1]};
            end
            out_data[256*d +: 256] <= data_mux[d];
        end
    end
endgenerate

endmodule
