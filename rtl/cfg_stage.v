module cfg_stage #(
    parameter WRITE_DATA = 1
) (
    input  wire        clk,

    input  wire        bridge_req,
    input  wire        bridge_write,
    input  wire [11:0] bridge_addr,
    input  wire [31:0] bridge_wdata,
    output reg         bridge_ack,
    output reg  [31:0] bridge_rdata,

    output reg         cfg_req,
    output reg         cfg_write,
    output reg  [11:0] cfg_addr,
    output reg  [31:0] cfg_wdata,
    input  wire        cfg_ack,
    input  wire [31:0] cfg_rdata
);

// The pulses have no reset of their own. The bridge and the partition both hold
// theirs low in reset, and these registers copy that within one edge.

// request to the partition
// Every stage holds its own copy of the shared fields, which keep stops
// synthesis from merging across the stages.
(* keep *)
always @(posedge clk) begin
    cfg_req <= bridge_req;
    cfg_write <= bridge_write;
    cfg_addr <= bridge_addr;
end

generate
    if (WRITE_DATA) begin : write_data
        (* keep *)
        always @(posedge clk) begin
            cfg_wdata <= bridge_wdata;
        end
    end else begin : no_write_data
        always @(*) begin
            cfg_wdata = 32'b0;
        end
    end
endgenerate

// acknowledge back to the bridge
always @(posedge clk) begin
    bridge_ack <= cfg_ack;
    bridge_rdata <= cfg_rdata;
end

endmodule
