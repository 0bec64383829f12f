module fabric_pipe (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire [3:0]    port_out_valid,
    input  wire [3:0]    port_out_sop,
    input  wire [3:0]    port_out_eop,
    input  wire [7:0]    port_out_class,
    input  wire [1023:0] port_out_data,
    input  wire [3:0]    port_out_active,
    output reg  [3:0]    port_out_ready,
    output reg  [11:0]   port_out_hdr_credit,
    output reg  [11:0]   port_out_data_credit,

    output reg  [3:0]    lane_out_valid,
    output wire [3:0]    lane_out_sop,
    output wire [3:0]    lane_out_eop,
    output wire [7:0]    lane_out_class,
    output wire [1023:0] lane_out_data,
    output reg  [3:0]    lane_out_active,
    input  wire [3:0]    lane_out_ready,
    input  wire [11:0]   lane_out_hdr_credit,
    input  wire [11:0]   lane_out_data_credit,

    input  wire [3:0]    lane_in_valid,
    input  wire [3:0]    lane_in_sop,
    input  wire [3:0]    lane_in_eop,
    input  wire [7:0]    lane_in_class,
    input  wire [7:0]    lane_in_dest,
    input  wire [1023:0] lane_in_data,
    input  wire [3:0]    lane_in_active,
    output reg  [3:0]    lane_in_ready,
    output reg  [11:0]   lane_in_hdr_credit,
    output reg  [11:0]   lane_in_data_credit,

    output reg  [3:0]    switch_in_valid,
    output wire [3:0]    switch_in_sop,
    output wire [3:0]    switch_in_eop,
    output wire [7:0]    switch_in_class,
    output wire [7:0]    switch_in_dest,
    output wire [1023:0] switch_in_data,
    output reg  [3:0]    switch_in_active,
    input  wire [3:0]    switch_in_ready,
    input  wire [11:0]   switch_in_hdr_credit,
    input  wire [11:0]   switch_in_data_credit
);

reg reset_hold;

// Keep stops synthesis from merging this register with the equal ones of the
// other top blocks, which would spread its loads across the die.
(* keep *)
always @(posedge clk) begin
    reset_hold <= rst_n;
end

// outbound valid after a fall of ready
// The port sees lane_out_ready through this stage and its own register, so words that it decided before it saw a
// fall reach the pins up to four cycles after the first cycle with ready low. They belong to TLPs that the port
// discards, so valid is held low in the four cycles after every cycle with ready low, and a partner whose ready
// was low for a single cycle sees none of them.
reg [3:0] ready_low [0:2];

always @(posedge clk) begin
    if (!reset_hold) begin
        ready_low[0] <= 4'b0;
        ready_low[1] <= 4'b0;
        ready_low[2] <= 4'b0;
    end else begin
        ready_low[0] <= ~lane_out_ready;
        ready_low[1] <= ready_low[0];
        ready_low[2] <= ready_low[1];
    end
end

// control and credits
always @(posedge clk) begin
    if (!reset_hold) begin
        lane_out_valid <= 4'b0;
        lane_out_active <= 4'b0;
        port_out_ready <= 4'b0;
        port_out_hdr_credit <= 12'b0;
        port_out_data_credit <= 12'b0;
        switch_in_valid <= 4'b0;
        switch_in_active <= 4'b0;
        lane_in_ready <= 4'b0;
        lane_in_hdr_credit <= 12'b0;
        lane_in_data_credit <= 12'b0;
    end else begin
        lane_out_valid <= port_out_valid & lane_out_ready & ~ready_low[0] & ~ready_low[1] & ~ready_low[2];
        lane_out_active <= port_out_active;
        port_out_ready <= lane_out_ready;
        port_out_hdr_credit <= lane_out_hdr_credit;
        port_out_data_credit <= lane_out_data_credit;
        switch_in_valid <= lane_in_valid;
        switch_in_active <= lane_in_active;
        lane_in_ready <= switch_in_ready;
        lane_in_hdr_credit <= switch_in_hdr_credit;
        lane_in_data_credit <= switch_in_data_credit;
    end
end

// word registers
// the gates also open during reset so that the sideband bits leave reset known.
genvar lane;
generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : word_stage
        wire outbound_clk;
        wire inbound_clk;

        clock_gate u_outbound_gate (
            .clk         (clk),
            .enable      (port_out_valid[lane] | !reset_hold),
            .test_enable (scan_en),
            .gated_clk   (outbound_clk)
        );

        clock_gate u_inbound_gate (
            .clk         (clk),
            .enable      (lane_in_valid[lane] | !reset_hold),
            .test_enable (scan_en),
            .gated_clk   (inbound_clk)
        );

        reg outbound_sop;
        reg outbound_eop;
        reg [1:0] outbound_class;
        reg [255:0] outbound_data;
        reg inbound_sop;
        reg inbound_eop;
        reg [1:0] inbound_class;
        reg [1:0] inbound_dest;
        reg [255:0] inbound_data;

        always @(posedge outbound_clk) begin
            if (!reset_hold) begin
                outbound_sop <= 1'b0;
                outbound_eop <= 1'b0;
                outbound_class <= 2'b0;
            end else begin
                outbound_sop <= port_out_sop[lane];
                outbound_eop <= port_out_eop[lane];
                outbound_class <= port_out_class[2*lane +: 2];
            end
        end

        always @(posedge outbound_clk) begin
            outbound_data <= port_out_data[256*lane +: 256];
        end

        always @(posedge inbound_clk) begin
            if (!reset_hold) begin
                inbound_sop <= 1'b0;
                inbound_eop <= 1'b0;
                inbound_class <= 2'b0;
                inbound_dest <= 2'b0;
            end else begin
                inbound_sop <= lane_in_sop[lane];
                inbound_eop <= lane_in_eop[lane];
                inbound_class <= lane_in_class[2*lane +: 2];
                inbound_dest <= lane_in_dest[2*lane +: 2];
            end
        end

        always @(posedge inbound_clk) begin
            inbound_data <= lane_in_data[256*lane +: 256];
        end

        assign lane_out_sop[lane] = outbound_sop;
        assign lane_out_eop[lane] = outbound_eop;
        assign lane_out_class[2*lane +: 2] = outbound_class;
        assign lane_out_data[256*lane +: 256] = outbound_data;
        assign switch_in_sop[lane] = inbound_sop;
        assign switch_in_eop[lane] = inbound_eop;
        assign switch_in_class[2*lane +: 2] = inbound_class;
        assign switch_in_dest[2*lane +: 2] = inbound_dest;
        assign switch_in_data[256*lane +: 256] = inbound_data;
    end
endgenerate

endmodule
