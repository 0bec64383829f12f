module cfg_bridge (
    input  wire         clk,
    input  wire         rst_n,
    output wire         clk_ready,

    input  wire         request_toggle,
    input  wire         access_write,
    input  wire [15:0]  access_address,
    input  wire [31:0]  access_wdata,
    output reg          accept_toggle,
    output reg          response_toggle,
    output reg  [31:0]  response_data,

    output reg  [3:0]   port_cfg_req,
    output reg          switch_cfg_req,
    output reg          cfg_write,
    output reg  [11:0]  cfg_addr,
    output reg  [31:0]  cfg_wdata,
    input  wire [3:0]   port_cfg_ack,
    input  wire [127:0] port_cfg_rdata,
    input  wire         switch_cfg_ack,
    input  wire [31:0]  switch_cfg_rdata,

    output reg  [5:0]   counter_select,
    output reg          counter_clear,
    input  wire [31:0]  counter_value,
    output reg          status_clear
);

reg reset_hold;

// Keep stops synthesis from merging this register with the equal ones of the
// other top blocks, which would spread its loads across the die.
(* keep *)
always @(posedge clk) begin
    reset_hold <= rst_n;
end

assign clk_ready = reset_hold;

// station address decode
// the access registers on axi_clk hold still from the request toggle until the
// response toggle, so they are decoded here without a copy in the 1 ns window.
wire [1:0] port = access_address[6:5];
wire [3:0] port_onehot = 4'b0001 << port;
wire is_irq_status = access_address == 16'h0008;
wire is_epoch = access_address[15:4] == 12'h001;
wire is_port = access_address[15:8] == 8'h01;
wire is_port_ctrl = is_port && access_address[4:2] == 3'd0;
wire is_window = access_address[15:8] == 8'h02;
wire is_counter = access_address[15:8] == 8'h04;
wire is_switch = access_address[15:8] == 8'h05;
wire is_table = access_address[15:12] == 4'h1;
wire is_all_ports = is_epoch || is_window || is_table;

reg [11:0] local_address;

always @(*) begin
    if (is_epoch) begin
        local_address = 12'h00C;
    end else if (is_window) begin
        local_address = {6'b000001, access_address[5:0]};
    end else if (is_table) begin
        local_address = access_address[11] ? 12'h100 : {1'b1, access_address[10:0]};
    end else if (is_port_ctrl) begin
        local_address = access_write ? {8'h01, port, 2'b00} : 12'h000;
    end else if (is_port) begin
        local_address = {7'b0, access_address[4:0]};
    end else begin
        local_address = {6'b0, access_address[5:0]};
    end
end

reg [3:0] port_targets;

always @(*) begin
    if (is_all_ports || (is_port_ctrl && access_write)) begin
        port_targets = access_write ? 4'b1111 : 4'b0001;
    end else if (is_port) begin
        port_targets = port_onehot;
    end else begin
        port_targets = 4'b0000;
    end
end

// access sequencing
// a PORT_CTRL write goes to the copy at 0x010+4n in every port first and to
// 0x000 of port n once all four have acknowledged.
reg [4:0] pending;
reg second_phase;
reg local_pending;

wire start = request_toggle != accept_toggle && accept_toggle == response_toggle;
wire [4:0] acks = {switch_cfg_ack, port_cfg_ack} & pending;
wire [4:0] pending_after = pending & ~acks;
wire phase_done = pending != 5'b0 && pending_after == 5'b0;
wire remote_done = phase_done && !second_phase;
wire issue_second = phase_done && second_phase;
wire [31:0] ack_data = ({32{acks[0]}} & port_cfg_rdata[31:0])
                     | ({32{acks[1]}} & port_cfg_rdata[63:32])
                     | ({32{acks[2]}} & port_cfg_rdata[95:64])
                     | ({32{acks[3]}} & port_cfg_rdata[127:96])
                     | ({32{acks[4]}} & switch_cfg_rdata);

always @(posedge clk) begin
    if (!reset_hold) begin
        accept_toggle <= 1'b0;
        response_toggle <= 1'b0;
        port_cfg_req <= 4'b0;
        switch_cfg_req <= 1'b0;
        counter_clear <= 1'b0;
        status_clear <= 1'b0;
        pending <= 5'b0;
        second_phase <= 1'b0;
        local_pending <= 1'b0;
    end else begin
        port_cfg_req <= 4'b0;
        switch_cfg_req <= 1'b0;
        counter_clear <= 1'b0;
        status_clear <= 1'b0;
        local_pending <= 1'b0;

        if (start) begin
            accept_toggle <= request_toggle;
            port_cfg_req <= port_targets;
            switch_cfg_req <= is_switch;
            pending <= {is_switch, port_targets};
            second_phase <= is_port_ctrl && access_write;
            counter_clear <= is_counter && access_write;
            status_clear <= is_irq_status;
            local_pending <= is_counter || is_irq_status;
        end else if (issue_second) begin
            port_cfg_req <= port_onehot;
            pending <= {1'b0, port_onehot};
            second_phase <= 1'b0;
        end else begin
            pending <= pending_after;
        end

        if (remote_done || local_pending) begin
            response_toggle <= accept_toggle;
        end
    end
end

// bus and response data
always @(posedge clk) begin
    if (start) begin
        cfg_write <= access_write;
        cfg_addr <= local_address;
        cfg_wdata <= access_wdata;
        counter_select <= access_address[7:2];
    end else if (issue_second) begin
        cfg_addr <= 12'h000;
    end
end

always @(posedge clk) begin
    if (start) begin
        response_data <= 32'b0;
    end else if (local_pending && !cfg_write) begin
        response_data <= counter_value;
    end else if (acks != 5'b0 && !cfg_write) begin
        response_data <= ack_data;
    end
end

endmodule
