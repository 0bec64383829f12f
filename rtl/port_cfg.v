module port_cfg (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         cfg_req,
    input  wire         cfg_write,
    input  wire [11:0]  cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output reg          cfg_ack,
    output reg  [31:0]  cfg_rdata,

    output wire [7:0]   port_segment,
    output wire         port_upstream,
    output wire         seg_present,
    output reg  [15:0]  proxy_id,
    output reg  [7:0]   secondary_bus,
    output reg  [4:0]   epoch_shift,
    output wire [31:0]  ctrl_segment,
    output wire [3:0]   ctrl_upstream,
    output reg  [255:0] window_base,
    output reg  [255:0] window_limit,

    output reg          table_request,
    output wire         table_write,
    output wire         table_high,
    output wire [7:0]   table_segment,
    output wire [63:0]  table_wdata,
    input  wire         table_done,
    input  wire [31:0]  table_rdata,
    output wire         invalidate,
    output wire [7:0]   invalidate_segment,

    input  wire         rx_tlp,
    input  wire         tx_tlp,
    input  wire         msg_terminated,
    input  wire         fabric_tlp,
    input  wire         framing_link,
    input  wire         framing_route,
    output reg          evt_rx_tlp,
    output reg          evt_tx_tlp,
    output reg          evt_msg_terminated,
    output reg          evt_fab_tlp,
    output reg          evt_framing
);

reg        request;
reg        write;
reg [11:0] address;
reg [31:0] wdata;
reg [9:0]  port_ctrl;
reg [35:0] ctrl_copy;
reg [31:0] staged_low;
reg [1:0]  framing_pending;

wire       table_space;
wire       table_access;
wire       register_write;
wire [1:0] window_index;
wire [31:0] register_data;
wire [1:0] framing_total;

// request register
always @(posedge clk) begin
    if (!rst_n) begin
        request <= 1'b0;
    end else begin
        request <= cfg_req;
    end
end

always @(posedge clk) begin
    if (cfg_req) begin
        write <= cfg_write;
        address <= cfg_addr;
        wdata <= cfg_wdata;
    end
end

// Table reads and TABLE_HI writes go to the table and finish when it reports done, other accesses finish at once.
assign table_space = address[11];
assign table_access = request & table_space & ~(write & ~address[2]);
assign register_write = request & write & ~table_space;
assign window_index = address[5:4];

always @(posedge clk) begin
    if (!rst_n) begin
        table_request <= 1'b0;
    end else if (table_access) begin
        table_request <= 1'b1;
    end else if (table_done) begin
        table_request <= 1'b0;
    end
end

assign table_write = write;
assign table_high = address[2];
assign table_segment = address[10:3];
assign table_wdata = {wdata, staged_low};

always @(posedge clk) begin
    if (request && write && table_space && !address[2])
        staged_low <= wdata;
end

assign invalidate = register_write & (address == 12'h100);
assign invalidate_segment = wdata[7:0];

// local registers
always @(posedge clk) begin : local_registers
    integer index;
    if (!rst_n) begin
        port_ctrl <= 10'h200;
        proxy_id <= 16'd0;
        secondary_bus <= 8'd0;
        epoch_shift <= 5'd24;
        ctrl_copy <= 36'd0;
        window_base <= {256{1'b1}};
        window_limit <= 256'd0;
    end else if (register_write) begin
        if (address == 12'h000)
            port_ctrl <= wdata[9:0];
        if (address == 12'h004)
            proxy_id <= wdata[15:0];
        if (address == 12'h008)
            secondary_bus <= wdata[7:0];
        if (address == 12'h00C)
            epoch_shift <= wdata[4:0];

        // Copies and windows are written through constant part-selects, one index at a time. A variable base here
        // comes out of Yosys as a part-select with a negative base, which Verilator reads as base zero.
        for (index = 0; index < 4; index = index + 1) begin
            if (address[11:4] == 8'h01 && address[3:2] == index[1:0] && address[1:0] == 2'd0)
                ctrl_copy[9*index +: 9] <= wdata[8:0];
            if (address[11:6] == 6'h01 && window_index == index[1:0] && address[3:0] == 4'h0)
                window_base[64*index +: 32] <= wdata;
            if (address[11:6] == 6'h01 && window_index == index[1:0] && address[3:0] == 4'h4)
                window_base[64*index+32 +: 32] <= wdata;
            if (address[11:6] == 6'h01 && window_index == index[1:0] && address[3:0] == 4'h8)
                window_limit[64*index +: 32] <= wdata;
            if (address[11:6] == 6'h01 && window_index == index[1:0] && address[3:0] == 4'hC)
                window_limit[64*index+32 +: 32] <= wdata;
        end
    end
end

assign port_segment = port_ctrl[7:0];
assign port_upstream = port_ctrl[8];
assign seg_present = port_ctrl[9];

genvar p;
generate
    for (p = 0; p < 4; p = p + 1) begin : copies
        assign ctrl_segment[8*p+7:8*p] = ctrl_copy[9*p+7:9*p];
        assign ctrl_upstream[p] = ctrl_copy[9*p+8];
    end
endgenerate

// read data
wire [63:0] window_base_selected = window_base[64*window_index +: 64];
wire [63:0] window_limit_selected = window_limit[64*window_index +: 64];
wire [8:0]  ctrl_selected = ctrl_copy[9*address[3:2] +: 9];

assign register_data = (address == 12'h000) ? {22'd0, port_ctrl} :
                       (address == 12'h004) ? {16'd0, proxy_id} :
                       (address == 12'h008) ? {24'd0, secondary_bus} :
                       (address == 12'h00C) ? {27'd0, epoch_shift} :
                       (address[11:4] == 8'h01 && address[1:0] == 2'd0) ? {23'd0, ctrl_selected} :
                       (address[11:6] == 6'h01 && address[1:0] == 2'd0) ?
                           (address[3] ? (address[2] ? window_limit_selected[63:32] : window_limit_selected[31:0])
                                       : (address[2] ? window_base_selected[63:32] : window_base_selected[31:0])) :
                       32'd0;

always @(posedge clk) begin
    if (!rst_n) begin
        cfg_ack <= 1'b0;
    end else begin
        cfg_ack <= (request & ~table_access) | table_done;
    end
end

always @(posedge clk) begin
    if (table_done)
        cfg_rdata <= table_rdata;
    else if (request)
        cfg_rdata <= write ? 32'd0 : register_data;
end

// events
// Framing errors from the link and from routing can meet in one cycle, so the extra one is pulsed a cycle later.
assign framing_total = framing_pending + {1'b0, framing_link} + {1'b0, framing_route};

always @(posedge clk) begin
    if (!rst_n) begin
        evt_rx_tlp <= 1'b0;
        evt_tx_tlp <= 1'b0;
        evt_msg_terminated <= 1'b0;
        evt_fab_tlp <= 1'b0;
        evt_framing <= 1'b0;
        framing_pending <= 2'd0;
    end else begin
        evt_rx_tlp <= rx_tlp;
        evt_tx_tlp <= tx_tlp;
        evt_msg_terminated <= msg_terminated;
        evt_fab_tlp <= fabric_tlp;
        evt_framing <= (framing_total != 2'd0);
        framing_pending <= framing_total - {1'b0, framing_total != 2'd0};
    end
end

endmodule
