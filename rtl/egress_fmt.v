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
    output reg          sw_np_fifo_credit,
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
    input  wire         alloc_available,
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
reg  [260:0] slot_word [0:11];
reg  [8:0]   slot_link [0:11];
reg  [11:0]  slot_free;
reg  [3:0]   push_slot;
reg  [3:0]   fifo_count;
reg  [8:0]   np_head;
reg  [8:0]   other_head;
reg  [11:0]  np_head_select;
reg  [11:0]  other_head_select;
reg  [11:0]  np_second_select;
reg  [11:0]  other_second_select;
reg  [3:0]   np_tail;
reg  [3:0]   other_tail;
reg          np_empty;
reg          other_empty;
reg          np_older;
reg  [4:0]   arrival_stamp;
reg          arrival_np;
reg          out_busy;
reg          out_np;
reg          np_hold;
reg          choose_np;
reg          bypass;
reg  [260:0] slot_read;

wire         fifo_empty;
wire         storage_clk;
wire [1:0]   arrival_class;
wire         in_np;
wire         out_busy_next;
wire         out_np_next;
wire         np_hold_next;
wire         np_empty_next;
wire         other_empty_next;
wire         np_older_next;
wire [11:0]  candidate_select;
wire         push;
wire         pop;
wire [11:0]  push_select;
wire [8:0]   push_entry;
wire         np_push;
wire         other_push;
wire         np_pop;
wire         other_pop;
wire [8:0]   np_second;
wire [8:0]   other_second;
wire         np_last;
wire         other_last;
wire         np_advance;
wire         other_advance;
wire         np_restart;
wire         other_restart;
wire         candidate_valid;
wire         candidate_np;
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

// egress fifo
// The twelve words are held in shared slots. Non-posted requests and the other classes link their slots in two
// queues, so that posted requests and completions can pass a request that waits for a tracker entry. Otherwise the
// older TLP leaves first, by the arrival stamp kept with each slot number.
port_type_decode arrival_decode (
    .fmt_type      (in_data[7:0]),
    .tlp_class     (arrival_class),
    .has_data      (),
    .completion    (),
    .id_routed     (),
    .type1         (),
    .message       (),
    .message_route ()
);

assign in_np = in_sop ? (arrival_class == 2'd1) : arrival_np;

always @(posedge clk) begin
    if (!rst_n) begin
        arrival_np <= 1'b0;
        arrival_stamp <= 5'd0;
    end else if (in_valid) begin
        arrival_np <= in_np;
        arrival_stamp <= arrival_stamp + {4'd0, in_eop & in_np};
    end
end

// next word
// Inside a TLP the words come from its own queue or, while that is empty, from the input register, which also
// serves when both queues are empty between TLPs. The choice is registered from the state of the next cycle, so the
// word select starts at a register as it does with a single fifo.
assign fifo_empty = np_empty & other_empty;
assign candidate_select = choose_np ? np_head_select : other_head_select;

always @* begin : read_slot
    integer slot;
    slot_read = 261'd0;
    for (slot = 0; slot < 12; slot = slot + 1)
        slot_read = slot_read | ({261{candidate_select[slot]}} & slot_word[slot]);
end

assign candidate_valid = bypass ? in_valid : 1'b1;
assign candidate_np = bypass ? in_np : choose_np;
assign candidate_sop = bypass ? in_sop : slot_read[256];
assign candidate_eop = bypass ? in_eop : slot_read[257];
assign candidate = bypass ? in_data : slot_read[255:0];
assign candidate_return_port = bypass ? in_return_port : slot_read[260:258];

// slots
assign push = in_valid & ~(bypass & leave);
assign pop = ~bypass & leave;
assign push_select = slot_free & ~(slot_free - 12'd1);
assign push_entry = {arrival_stamp, push_slot};

always @* begin : first_free
    integer slot;
    push_slot = 4'd0;
    for (slot = 11; slot >= 0; slot = slot - 1)
        if (slot_free[slot])
            push_slot = slot[3:0];
end

clock_gate storage_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_enable),
    .gated_clk   (storage_clk)
);

always @(posedge storage_clk) begin
    slot_word[push_slot] <= {in_return_port, in_eop, in_sop, in_data};
end

always @(posedge clk) begin
    if (!rst_n) begin
        slot_free <= 12'hFFF;
        fifo_count <= 4'd0;
    end else begin
        slot_free <= (slot_free & ~({12{push}} & push_select)) | ({12{pop}} & candidate_select);
        fifo_count <= fifo_count + {3'd0, push} - {3'd0, pop};
    end
end

// queues
// A push links the slot to the tail of its queue, and a pop moves the head to the linked slot. Each head is kept as a
// slot number and as a one-hot select, so that the word read passes no decoder.
assign np_push = push & in_np;
assign other_push = push & ~in_np;
assign np_pop = pop & choose_np;
assign other_pop = pop & ~choose_np;
assign np_second = slot_link[np_head[3:0]];
assign other_second = slot_link[other_head[3:0]];
assign np_last = (np_head[3:0] == np_tail);
assign other_last = (other_head[3:0] == other_tail);
assign np_advance = np_pop & ~np_last;
assign other_advance = other_pop & ~other_last;
assign np_restart = np_push & (np_empty | (np_pop & np_last));
assign other_restart = other_push & (other_empty | (other_pop & other_last));

always @* begin : second_select
    integer slot;
    for (slot = 0; slot < 12; slot = slot + 1) begin
        np_second_select[slot] = (np_second[3:0] == slot[3:0]);
        other_second_select[slot] = (other_second[3:0] == slot[3:0]);
    end
end

always @(posedge clk) begin
    if (np_push & ~np_restart)
        slot_link[np_tail] <= push_entry;
    if (other_push & ~other_restart)
        slot_link[other_tail] <= push_entry;
    if (np_push)
        np_tail <= push_slot;
    if (other_push)
        other_tail <= push_slot;
    if (np_advance) begin
        np_head <= np_second;
        np_head_select <= np_second_select;
    end else if (np_restart) begin
        np_head <= push_entry;
        np_head_select <= push_select;
    end
    if (other_advance) begin
        other_head <= other_second;
        other_head_select <= other_second_select;
    end else if (other_restart) begin
        other_head <= push_entry;
        other_head_select <= push_select;
    end
end

// order of the heads
// A stamp counts the non-posted requests that arrived before its word, so a non-posted request is older than a TLP of
// another class exactly when that TLP's stamp is the larger. Every non-posted request that arrived between the two
// still waits in the fifo, because none passes an older TLP, so the stamps differ by at most twelve and the sign of
// their five-bit difference decides. Posted requests and completions that pass a waiting request do not count, so
// any number of them can pass it. A pushed word is younger than both heads, and at most one head moves in a cycle.
// The orders of the heads and of their successors come from registers, and the late pops only choose among them.
function older;
    input [8:0] request;
    input [8:0] other;
    reg   [4:0] lead;
    begin
        lead = other[8:4] - request[8:4];
        older = ~lead[4] & (lead != 5'd0);
    end
endfunction

assign np_older_next = np_restart ? 1'b0
                     : other_restart ? 1'b1
                     : np_advance ? older(np_second, other_head)
                     : other_advance ? older(np_head, other_second)
                     : older(np_head, other_head);

always @(posedge clk) begin
    np_older <= np_older_next;
end

// sending state
// A non-posted request that fails to get a tracker entry lets the other queue go first until the tracker can take an
// allocation again.
assign out_busy_next = ~flush_window & (leave ? ~candidate_eop : out_busy);
assign out_np_next = (leave & candidate_sop) ? candidate_np : out_np;
assign np_hold_next = (candidate_valid & ~drop_word & remap & ~alloc_grant) | (np_hold & ~alloc_available);
assign np_empty_next = (np_empty | (np_pop & np_last)) & ~np_push;
assign other_empty_next = (other_empty | (other_pop & other_last)) & ~other_push;

always @(posedge clk) begin
    if (!rst_n) begin
        out_busy <= 1'b0;
        out_np <= 1'b0;
        np_hold <= 1'b0;
        np_empty <= 1'b1;
        other_empty <= 1'b1;
        choose_np <= 1'b0;
        bypass <= 1'b1;
    end else begin
        out_busy <= out_busy_next;
        out_np <= out_np_next;
        np_hold <= np_hold_next;
        np_empty <= np_empty_next;
        other_empty <= other_empty_next;
        choose_np <= out_busy_next ? out_np_next
                   : ~np_empty_next & (other_empty_next | (np_older_next & ~np_hold_next));
        bypass <= out_busy_next ? (out_np_next ? np_empty_next : other_empty_next) : (np_empty_next & other_empty_next);
    end
end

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
        sw_np_fifo_credit <= 1'b0;
        sw_hdr_credit <= 3'd0;
        sw_data_credit <= 3'd0;
    end else begin
        link_tx_valid <= send & link_tx_ready;
        link_tx_word <= send;
        link_tx_active <= 1'b1;
        sw_link_active <= link_tx_ready;
        link_up <= link_tx_ready;
        sw_fifo_credit <= leave;
        sw_np_fifo_credit <= leave & candidate_np;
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
