module psw_counters (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        axi_clk,
    input  wire        axi_rst_n,
    input  wire        scan_en,

    input  wire [27:0] port_events,
    input  wire [3:0]  lane_events,

    input  wire [5:0]  counter_select,
    input  wire        counter_clear,
    output wire [31:0] counter_value,

    input  wire        status_clear,
    input  wire [15:0] status_clear_mask,
    output reg  [15:0] irq_status,

    input  wire        enable_write,
    input  wire [15:0] enable_wdata,
    output reg  [15:0] irq_enable,
    output wire        irq
);

reg status_reset_hold;

// slot events
// port n event k sits in slot 8n+k and lane l in the spare slot 8l+7,
// so one 5-bit index addresses every counter.
wire [31:0] slot_events = {lane_events[3], port_events[27:21],
                           lane_events[2], port_events[20:14],
                           lane_events[1], port_events[13:7],
                           lane_events[0], port_events[6:0]};

wire [4:0] slot_select = counter_select[5] ? {counter_select[1:0], 3'b111} : counter_select[4:0];
wire [31:0] event_slot;
wire [31:0] counter_word [0:31];

// Every counter slot and the status register take their own copy of the reset,
// so that each copy drives only its own gate, counter and event flops. The keep
// attribute stops synthesis from merging the equal copies back into one.
genvar slot;
generate
    for (slot = 0; slot < 32; slot = slot + 1) begin : counter
        wire clear = counter_clear && slot_select == slot;
        wire counter_clk;
        reg reset_hold;
        reg event_seen;
        reg [31:0] value;

        (* keep *)
        always @(posedge clk) begin
            reset_hold <= rst_n;
        end

        // event register
        always @(posedge clk) begin
            if (!reset_hold) begin
                event_seen <= 1'b0;
            end else begin
                event_seen <= slot_events[slot];
            end
        end

        clock_gate u_gate (
            .clk         (clk),
            .enable      (event_seen | clear | !reset_hold),
            .test_enable (scan_en),
            .gated_clk   (counter_clk)
        );

        // an event in the cycle of a clear is counted after it
        always @(posedge counter_clk) begin
            if (!reset_hold) begin
                value <= 32'b0;
            end else if (clear) begin
                value <= {31'b0, event_seen};
            end else begin
                value <= value + 32'd1;
            end
        end

        assign event_slot[slot] = event_seen;
        assign counter_word[slot] = value;
    end
endgenerate

assign counter_value = counter_word[slot_select];

// interrupt status
wire [15:0] status_set = {event_slot[30], event_slot[22], event_slot[14], event_slot[6],
                          event_slot[27], event_slot[19], event_slot[11], event_slot[3],
                          event_slot[28], event_slot[20], event_slot[12], event_slot[4],
                          event_slot[26], event_slot[18], event_slot[10], event_slot[2]};

(* keep *)
always @(posedge clk) begin
    status_reset_hold <= rst_n;
end

always @(posedge clk) begin
    if (!status_reset_hold) begin
        irq_status <= 16'b0;
    end else if (status_clear) begin
        irq_status <= (irq_status & ~status_clear_mask) | status_set;
    end else begin
        irq_status <= irq_status | status_set;
    end
end

// interrupt enable and output on axi_clk
reg irq_level;

always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
        irq_enable <= 16'b0;
    end else if (enable_write) begin
        irq_enable <= enable_wdata;
    end
end

always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
        irq_level <= 1'b0;
    end else begin
        irq_level <= |(irq_status & irq_enable);
    end
end

// irq is gated with axi_rst_n, the synchronizer's output, because the
// register clears only at the next edge after the pin falls.
assign irq = axi_rst_n && irq_level;

endmodule
