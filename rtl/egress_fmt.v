module egress_fmt (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         xb_valid,
    input  wire         xb_sop,
    input  wire         xb_eop,
    input  wire [255:0] xb_data,
    input  wire [2:0]   xb_src,

    output reg          link_tx_valid,
    output reg          link_tx_sop,
    output reg          link_tx_eop,
    output reg  [255:0] link_tx_data,
    output reg          link_tx_active,
    input  wire         link_tx_ready,
    input  wire [2:0]   link_tx_hdr_credit,
    input  wire [2:0]   link_tx_data_credit,

    output reg  [2:0]   sw_hdr_credit,
    output reg  [2:0]   sw_data_credit,
    output reg          sw_link_active,
    output reg          sw_fifo_credit,
    output reg          sw_entry_credit,

    input  wire [7:0]   port_segment,
    input  wire [15:0]  proxy_id,
    input  wire [7:0]   secondary_bus,

    output wire         alloc_request,
    output wire [15:0]  alloc_requester_id,
    output wire [7:0]   alloc_requester_segment,
    output wire [13:0]  alloc_tag,
    output wire [2:0]   alloc_return_port,
    output wire [12:0]  alloc_byte_count,
    input  wire         alloc_grant,
    input  wire [13:0]  alloc_new_tag,
    input  wire [1:0]   entry_free_count,
    output reg          withdraw_valid,
    output reg  [8:0]   withdraw_entry,

    output wire         tx_tlp
);

reg          in_valid;
reg          in_sop;
reg          in_eop;
reg  [255:0] in_data;
reg  [2:0]   in_return_port;
reg  [2:0]   link_down;
reg  [3:0]   flush_count;
reg  [9:0]   entry_pending;

wire [260:0] fifo_head;
wire [3:0]   fifo_count;
wire         fifo_empty;
wire         candidate_valid;
wire         candidate_sop;
wire         candidate_eop;
wire [255:0] candidate;
wire [2:0]   candidate_return_port;
wire [1:0]   tlp_class;
wire         has_data;
wire         type1;
wire         crossing;
wire         remap;
wire         drop_word;
wire         leave;
wire         send;
wire         to_type0;
wire         entry_return;
wire [9:0]   entry_total;
wire [255:0] formatted;

// egress input register
always @(posedge clk) begin
    if (!rst_n) begin
        in_valid <= 1'b0;
    end else begin
        in_valid <= xb_valid;
    end
end

always @(posedge clk) begin
    in_sop <= xb_sop;
    in_eop <= xb_eop;
    in_data <= xb_data;
    in_return_port <= xb_src[2] ? 3'd4 : xb_src;
end

// egress fifo, bypassed when empty
sync_fifo #(.WIDTH(261), .DEPTH(12)) egress_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (in_valid & ~(fifo_empty & leave)),
    .push_data   ({in_return_port, in_eop, in_sop, in_data}),
    .pop         (~fifo_empty & leave),
    .head        (fifo_head),
    .second      (),
    .count       (fifo_count),
    .empty       (fifo_empty),
    .full        ()
);

assign candidate_valid = fifo_empty ? in_valid : 1'b1;
assign candidate_sop = fifo_empty ? in_sop : fifo_head[256];
assign candidate_eop = fifo_empty ? in_eop : fifo_head[257];
assign candidate = fifo_empty ? in_data : fifo_head[255:0];
assign candidate_return_port = fifo_empty ? in_return_port : fifo_head[260:258];

// header checks
port_type_decode type_decode (
    .fmt_type      (candidate[7:0]),
    .tlp_class     (tlp_class),
    .has_data      (has_data),
    .completion    (),
    .id_routed     (),
    .type1         (type1),
    .message       (),
    .message_route ()
);

assign crossing = candidate_sop & (tlp_class != 2'd2) & (candidate[71:64] != port_segment);
assign remap = crossing & (tlp_class == 2'd1);
assign to_type0 = candidate_sop & type1 & (candidate[95:88] == secondary_bus);

// words granted before a fall of ready
// From the cycle after sw_link_active is low, the switch flushes the words of every TLP granted before instead of
// passing them to the crossbar. Words that it passed earlier arrive here up to three cycles later, so they are dropped
// in that window together with every word still waiting in the FIFO at its end.
// link_up is a copy of sw_link_active for the drop and withdraw logic here, so that the partition output keeps a
// register of its own. Keep stops synthesis from merging the two.
(* keep *)
reg  link_up;
wire flush_window = ~link_up | (|link_down);

assign drop_word = candidate_valid & (flush_window | (flush_count != 4'd0));

always @(posedge clk) begin
    if (!rst_n) begin
        link_down <= 3'd0;
        flush_count <= 4'd0;
    end else begin
        link_down <= {link_down[1:0], ~link_up};
        if (flush_window)
            flush_count <= fifo_empty ? 4'd0 : fifo_count - 4'd1 + {3'd0, in_valid};
        else if (flush_count != 4'd0)
            flush_count <= flush_count - 4'd1;
    end
end

// crossing non-posted requests wait here for a tracker entry
assign alloc_request = candidate_valid & ~drop_word & remap;
assign alloc_requester_id = candidate[47:32];
assign alloc_requester_segment = candidate[71:64];
assign alloc_tag = candidate[61:48];
assign alloc_return_port = candidate_return_port;
assign alloc_byte_count = has_data ? 13'd0 : {1'b0, candidate[17:8], 2'b00};

assign leave = candidate_valid & (drop_word | ~remap | alloc_grant);
assign send = leave & ~drop_word;
assign tx_tlp = send & candidate_sop;

// header rewrite
assign formatted[0] = candidate[0] & ~to_type0;
assign formatted[31:1] = candidate[31:1];
assign formatted[47:32] = crossing ? proxy_id : candidate[47:32];
assign formatted[61:48] = remap ? alloc_new_tag : candidate[61:48];
assign formatted[63:62] = candidate[63:62];
assign formatted[71:64] = crossing ? port_segment : candidate[71:64];
assign formatted[255:72] = candidate[255:72];

// link output register
// A word decided in a cycle with ready low is not raised on the pins, so a partner whose ready was low
// for one cycle never sees a word of a TLP cut by it. link_tx_word keeps the word for the bookkeeping below.
reg link_tx_word;

always @(posedge clk) begin
    if (!rst_n) begin
        link_tx_valid <= 1'b0;
        link_tx_word <= 1'b0;
        link_tx_active <= 1'b0;
        sw_link_active <= 1'b0;
        link_up <= 1'b0;
        sw_fifo_credit <= 1'b0;
        sw_hdr_credit <= 3'd0;
        sw_data_credit <= 3'd0;
    end else begin
        link_tx_valid <= send & link_tx_ready;
        link_tx_word <= send;
        link_tx_active <= 1'b1;
        sw_link_active <= link_tx_ready;
        link_up <= link_tx_ready;
        sw_fifo_credit <= leave;
        sw_hdr_credit <= link_tx_hdr_credit;
        sw_data_credit <= link_tx_data_credit;
    end
end

always @(posedge clk) begin
    link_tx_sop <= candidate_sop;
    link_tx_eop <= candidate_eop;
    link_tx_data <= formatted;
end

// remapped requests lost at the fall of ready
// A remapped request is lost when any of its words is on the pins while ready is low, is held off the pins because
// ready was low in the cycle before (link_up low), or is dropped after that, so its tracker entry is withdrawn.
// Its credit then returns through the tracker's free count.
reg       link_tx_remap;
reg       tx_open;
reg [8:0] tx_entry;
wire      tx_header;

assign tx_header = link_tx_word & link_tx_sop & link_tx_remap;
wire   tx_lost = ~link_tx_ready | ~link_up;

always @(posedge clk) begin
    if (!rst_n) begin
        link_tx_remap <= 1'b0;
        tx_open <= 1'b0;
        withdraw_valid <= 1'b0;
    end else begin
        link_tx_remap <= send & remap;
        tx_open <= ~tx_lost & ((tx_header & ~link_tx_eop) | (tx_open & ~(link_tx_word & link_tx_eop)));
        withdraw_valid <= tx_lost & (tx_header | tx_open);
    end
end

always @(posedge clk) begin
    if (tx_header)
        tx_entry <= link_tx_data[56:48];
    withdraw_entry <= tx_header ? link_tx_data[56:48] : tx_entry;
end

// entry credits
// A non-posted request that leaves without an entry, or is discarded, hands its entry credit straight back.
assign entry_return = leave & candidate_sop & (tlp_class == 2'd1) & (drop_word | ~remap);
assign entry_total = entry_pending + {8'd0, entry_free_count} + {9'd0, entry_return};

always @(posedge clk) begin
    if (!rst_n) begin
        entry_pending <= 10'd0;
        sw_entry_credit <= 1'b0;
    end else begin
        sw_entry_credit <= (entry_total != 10'd0);
        entry_pending <= entry_total - {9'd0, entry_total != 10'd0};
    end
end

endmodule
