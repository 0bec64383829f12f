module psw_switch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [9:0]   scan_in,
    output wire [9:0]   scan_out,
    input  wire [2:0]   p0_req_valid,
    input  wire [5:0]   p0_req_dest,
    input  wire [17:0]  p0_req_words,
    input  wire         p0_hold,
    input  wire         p0_word_valid,
    input  wire         p0_word_skip,
    input  wire         p0_word_sop,
    input  wire         p0_word_eop,
    input  wire [255:0] p0_word_data,
    input  wire [2:0]   p0_hdr_credit,
    input  wire [2:0]   p0_data_credit,
    input  wire         p0_link_active,
    input  wire         p0_fifo_credit,
    input  wire         p0_np_fifo_credit,
    input  wire         p0_entry_credit,
    input  wire         p0_skip_risk,
    output wire         p0_grant_valid,
    output wire [1:0]   p0_grant_class,
    output wire         p0_word_en,
    output wire         p0_valid,
    output wire         p0_sop,
    output wire         p0_eop,
    output wire [255:0] p0_data,
    output wire [2:0]   p0_src,
    input  wire [2:0]   p1_req_valid,
    input  wire [5:0]   p1_req_dest,
    input  wire [17:0]  p1_req_words,
    input  wire         p1_hold,
    input  wire         p1_word_valid,
    input  wire         p1_word_skip,
    input  wire         p1_word_sop,
    input  wire         p1_word_eop,
    input  wire [255:0] p1_word_data,
    input  wire [2:0]   p1_hdr_credit,
    input  wire [2:0]   p1_data_credit,
    input  wire         p1_link_active,
    input  wire         p1_fifo_credit,
    input  wire         p1_np_fifo_credit,
    input  wire         p1_entry_credit,
    input  wire         p1_skip_risk,
    output wire         p1_grant_valid,
    output wire [1:0]   p1_grant_class,
    output wire         p1_word_en,
    output wire         p1_valid,
    output wire         p1_sop,
    output wire         p1_eop,
    output wire [255:0] p1_data,
    output wire [2:0]   p1_src,
    input  wire [2:0]   p2_req_valid,
    input  wire [5:0]   p2_req_dest,
    input  wire [17:0]  p2_req_words,
    input  wire         p2_hold,
    input  wire         p2_word_valid,
    input  wire         p2_word_skip,
    input  wire         p2_word_sop,
    input  wire         p2_word_eop,
    input  wire [255:0] p2_word_data,
    input  wire [2:0]   p2_hdr_credit,
    input  wire [2:0]   p2_data_credit,
    input  wire         p2_link_active,
    input  wire         p2_fifo_credit,
    input  wire         p2_np_fifo_credit,
    input  wire         p2_entry_credit,
    input  wire         p2_skip_risk,
    output wire         p2_grant_valid,
    output wire [1:0]   p2_grant_class,
    output wire         p2_word_en,
    output wire         p2_valid,
    output wire         p2_sop,
    output wire         p2_eop,
    output wire [255:0] p2_data,
    output wire [2:0]   p2_src,
    input  wire [2:0]   p3_req_valid,
    input  wire [5:0]   p3_req_dest,
    input  wire [17:0]  p3_req_words,
    input  wire         p3_hold,
    input  wire         p3_word_valid,
    input  wire         p3_word_skip,
    input  wire         p3_word_sop,
    input  wire         p3_word_eop,
    input  wire [255:0] p3_word_data,
    input  wire [2:0]   p3_hdr_credit,
    input  wire [2:0]   p3_data_credit,
    input  wire         p3_link_active,
    input  wire         p3_fifo_credit,
    input  wire         p3_np_fifo_credit,
    input  wire         p3_entry_credit,
    input  wire         p3_skip_risk,
    output wire         p3_grant_valid,
    output wire [1:0]   p3_grant_class,
    output wire         p3_word_en,
    output wire         p3_valid,
    output wire         p3_sop,
    output wire         p3_eop,
    output wire [255:0] p3_data,
    output wire [2:0]   p3_src,
    input  wire         fab0_in_valid,
    input  wire         fab0_in_sop,
    input  wire         fab0_in_eop,
    input  wire [1:0]   fab0_in_class,
    input  wire [1:0]   fab0_in_dest,
    input  wire [255:0] fab0_in_data,
    input  wire         fab0_in_active,
    output wire         fab0_in_ready,
    output wire [2:0]   fab0_in_hdr_credit,
    output wire [2:0]   fab0_in_data_credit,
    input  wire         fab1_in_valid,
    input  wire         fab1_in_sop,
    input  wire         fab1_in_eop,
    input  wire [1:0]   fab1_in_class,
    input  wire [1:0]   fab1_in_dest,
    input  wire [255:0] fab1_in_data,
    input  wire         fab1_in_active,
    output wire         fab1_in_ready,
    output wire [2:0]   fab1_in_hdr_credit,
    output wire [2:0]   fab1_in_data_credit,
    input  wire         fab2_in_valid,
    input  wire         fab2_in_sop,
    input  wire         fab2_in_eop,
    input  wire [1:0]   fab2_in_class,
    input  wire [1:0]   fab2_in_dest,
    input  wire [255:0] fab2_in_data,
    input  wire         fab2_in_active,
    output wire         fab2_in_ready,
    output wire [2:0]   fab2_in_hdr_credit,
    output wire [2:0]   fab2_in_data_credit,
    input  wire         fab3_in_valid,
    input  wire         fab3_in_sop,
    input  wire         fab3_in_eop,
    input  wire [1:0]   fab3_in_class,
    input  wire [1:0]   fab3_in_dest,
    input  wire [255:0] fab3_in_data,
    input  wire         fab3_in_active,
    output wire         fab3_in_ready,
    output wire [2:0]   fab3_in_hdr_credit,
    output wire [2:0]   fab3_in_data_credit,
    input  wire         cfg_req,
    input  wire         cfg_write,
    input  wire [11:0]  cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output reg          cfg_ack,
    output reg  [31:0]  cfg_rdata,
    output wire [3:0]   evt_lane_tlp
);

localparam HDR_QUEUE_DEPTH = 6;

// partition reset
reg reset_hold;

always @(posedge clk) begin
    reset_hold <= rst_n;
end

assign scan_out = 10'd0;

// requests of sources 0 to 3 (ports) and 4 to 7 (inbound lanes), queue 3s+c
wire [11:0] lane_req_valid;
wire [23:0] lane_req_dest;
wire [71:0] lane_req_words;
wire [23:0] push;
wire [47:0] push_dest;
wire [143:0] push_words;
wire [23:0] pop;
wire [23:0] head_valid;
wire [23:0] full;
wire [191:0] head;
wire [191:0] second;

assign push = {lane_req_valid, {p3_req_valid, p2_req_valid, p1_req_valid, p0_req_valid}};
assign push_dest = {lane_req_dest, {p3_req_dest, p2_req_dest, p1_req_dest, p0_req_dest}};
assign push_words = {lane_req_words, {p3_req_words, p2_req_words, p1_req_words, p0_req_words}};

genvar q;
generate
    for (q = 0; q < 24; q = q + 1) begin : request_queue
        switch_request_queue #(.WIDTH(8)) queue (
            .clk        (clk),
            .rst_n      (reset_hold),
            .push       (push[q]),
            .push_data  ({push_dest[2*q +: 2], push_words[6*q +: 6]}),
            .pop        (pop[q]),
            .head       (head[8*q +: 8]),
            .second     (second[8*q +: 8]),
            .head_valid (head_valid[q]),
            .full       (full[q])
        );
    end
endgenerate

// order of a port's NP and CPL requests behind its P requests
// A port presents an NP or CPL request before the older P requests to its destination are granted. The entry counts the
// P requests of its source and destination still queued at its push and is offered only when all have been granted.
// Lanes apply the rule before they push, so their queues are never held.
wire [23:0] head_ready;

genvar o;
genvar t;
generate
    for (o = 0; o < 8; o = o + 1) begin : order
        localparam POSTED = 3 * (o / 2);
        localparam QUEUE = POSTED + 1 + o % 2;

        reg  [1:0] head_ahead;
        reg  [1:0] second_ahead;
        reg        ready;
        wire [1:0] posted_head_dest = head[8*POSTED+7 -: 2];
        wire [1:0] posted_second_dest = second[8*POSTED+7 -: 2];
        wire       posted_take = pop[POSTED] & head_valid[POSTED];
        wire [1:0] push_target = push_dest[2*QUEUE +: 2];
        wire [1:0] head_target = head[8*QUEUE+7 -: 2];
        wire [1:0] second_target = second[8*QUEUE+7 -: 2];
        wire [7:0] ahead_by_dest;
        wire [3:0] clear_by_dest;
        wire [1:0] push_ahead = ahead_by_dest[2*push_target +: 2];
        wire       head_passed = posted_take & (posted_head_dest == head_target) & (head_ahead != 2'd0);
        wire       second_passed = posted_take & (posted_head_dest == second_target) & (second_ahead != 2'd0);
        wire [1:0] head_left = head_ahead - {1'b0, head_passed};
        wire [1:0] second_left = second_ahead - {1'b0, second_passed};
        wire       take = pop[QUEUE] & head_valid[QUEUE];
        wire       single = head_valid[QUEUE] & ~full[QUEUE];
        wire       load_head = push[QUEUE] & (~head_valid[QUEUE] | (take & single));
        wire       load_second = push[QUEUE] & ~load_head;
        wire [1:0] head_next = load_head ? push_ahead : (take ? second_left : head_left);
        wire       clear_next = load_head ? clear_by_dest[push_target] : (take ? (second_left == 2'd0) : (head_left == 2'd0));
        wire       filled_next = push[QUEUE] | full[QUEUE] | (single & ~take);

        // counts for each destination from registers, so the request input only selects one
        for (t = 0; t < 4; t = t + 1) begin : by_dest
            wire behind_head = head_valid[POSTED] & ~pop[POSTED] & (posted_head_dest == t);
            wire behind_second = full[POSTED] & (posted_second_dest == t);

            assign ahead_by_dest[2*t +: 2] = {1'b0, behind_head} + {1'b0, behind_second};
            assign clear_by_dest[t] = ~behind_head & ~behind_second;
        end

        always @(posedge clk) begin
            if (!reset_hold) begin
                head_ahead <= 2'd0;
                second_ahead <= 2'd0;
                ready <= 1'b0;
            end else begin
                head_ahead <= head_next;
                second_ahead <= load_second ? push_ahead : second_left;
                ready <= filled_next & clear_next;
            end
        end

        assign head_ready[QUEUE] = ready;
    end
endgenerate

assign head_ready[0] = head_valid[0];
assign head_ready[3] = head_valid[3];
assign head_ready[6] = head_valid[6];
assign head_ready[9] = head_valid[9];
assign head_ready[23:12] = head_valid[23:12];

// hold, skips and skip warnings from the ports, registered
// The lanes' own registers are used directly: a lane reads one edge later than a port, which evens out the timing.
reg  [3:0] port_hold;
reg  [3:0] port_skip;
reg  [3:0] port_risk;
wire [3:0] lane_skip;
wire [3:0] lane_risk;
wire [7:0] source_skip;
wire [7:0] source_risk;

always @(posedge clk) begin
    if (!reset_hold) begin
        port_hold <= 4'd0;
        port_skip <= 4'd0;
        port_risk <= 4'd0;
    end else begin
        port_hold <= {p3_hold, p2_hold, p1_hold, p0_hold};
        port_skip <= {p3_word_skip, p2_word_skip, p1_word_skip, p0_word_skip};
        port_risk <= {p3_skip_risk, p2_skip_risk, p1_skip_risk, p0_skip_risk};
    end
end

assign source_skip = {lane_skip, port_skip};
assign source_risk = {lane_risk, port_risk};

// destination state from the arbiters
wire [11:0] class_ready;
wire [3:0]  free;
wire [3:0]  holding;
wire [31:0] choice_source;
wire [7:0]  choice_class;
wire [31:0] serving;
wire [3:0]  word_enable;
wire [31:0] select;
wire [39:0] entry_count;
wire [15:0] fifo_count;

// each source is offered to one destination per cycle, chosen by a rotating priority among those that can take it
reg  [1:0]  rotation;
wire [31:0] offer;
wire [7:0]  source_ready;
wire [7:0]  source_holding;
wire [7:0]  source_hold;
reg  [7:0]  source_granted;
reg  [15:0] source_grant_class;

always @(posedge clk) begin
    if (!reset_hold)
        rotation <= 2'd0;
    else
        rotation <= rotation + 2'd1;
end

assign source_hold = {4'd0, port_hold};

genvar s;
genvar d;
generate
    for (s = 0; s < 8; s = s + 1) begin : source
        wire [3:0] want;
        wire [7:0] want_twice;
        wire [3:0] rotated;
        wire [3:0] first;
        wire [7:0] first_twice;

        for (d = 0; d < 4; d = d + 1) begin : target
            wire [2:0] ready;

            assign ready[0] = head_ready[3*s] & (head[8*(3*s)+7 -: 2] == d) & class_ready[3*d];
            assign ready[1] = head_ready[3*s+1] & (head[8*(3*s+1)+7 -: 2] == d) & class_ready[3*d+1];
            assign ready[2] = head_ready[3*s+2] & (head[8*(3*s+2)+7 -: 2] == d) & class_ready[3*d+2];
            assign want[d] = free[d] & (|ready);
        end

        assign want_twice = {want, want};
        assign rotated = want_twice[{1'b0, rotation} +: 4];
        assign first = rotated & ~{|rotated[2:0], |rotated[1:0], rotated[0], 1'b0};
        assign first_twice = {first, first};
        assign offer[4*s +: 4] = first_twice[(3'd4 - {1'b0, rotation}) +: 4];

        assign source_holding[s] = |({serving[24+s], serving[16+s], serving[8+s], serving[s]} & holding);
        assign source_ready[s] = ~source_holding[s] & ~source_granted[s] & ~source_hold[s];
    end
endgenerate

// grants per source, registered; the queue pops one edge later while the source is held off
wire [7:0]  grant_next;
wire [15:0] grant_class_next;
wire [7:0]  source_word_en;

generate
    for (s = 0; s < 8; s = s + 1) begin : grant
        wire [3:0] chosen;

        assign chosen = {choice_source[24+s], choice_source[16+s], choice_source[8+s], choice_source[s]};
        assign grant_next[s] = |chosen;
        assign grant_class_next[2*s +: 2] = ({2{chosen[0]}} & choice_class[1:0]) | ({2{chosen[1]}} & choice_class[3:2]) | ({2{chosen[2]}} & choice_class[5:4]) | ({2{chosen[3]}} & choice_class[7:6]);
        assign pop[3*s] = source_granted[s] & (source_grant_class[2*s +: 2] == 2'd0);
        assign pop[3*s+1] = source_granted[s] & (source_grant_class[2*s +: 2] == 2'd1);
        assign pop[3*s+2] = source_granted[s] & (source_grant_class[2*s +: 2] == 2'd2);
        assign source_word_en[s] = |({serving[24+s], serving[16+s], serving[8+s], serving[s]} & word_enable);
    end
endgenerate

always @(posedge clk) begin
    if (!reset_hold)
        source_granted <= 8'd0;
    else
        source_granted <= grant_next;
    source_grant_class <= grant_class_next;
end

// arbiters
wire [143:0] request_words;
wire [3:0]   link_active;
wire [11:0]  hdr_credit;
wire [11:0]  data_credit;
wire [3:0]   fifo_credit;
wire [3:0]   np_fifo_credit;
wire [3:0]   entry_credit;

assign link_active = {p3_link_active, p2_link_active, p1_link_active, p0_link_active};
assign hdr_credit = {p3_hdr_credit, p2_hdr_credit, p1_hdr_credit, p0_hdr_credit};
assign data_credit = {p3_data_credit, p2_data_credit, p1_data_credit, p0_data_credit};
assign fifo_credit = {p3_fifo_credit, p2_fifo_credit, p1_fifo_credit, p0_fifo_credit};
assign np_fifo_credit = {p3_np_fifo_credit, p2_np_fifo_credit, p1_np_fifo_credit, p0_np_fifo_credit};
assign entry_credit = {p3_entry_credit, p2_entry_credit, p1_entry_credit, p0_entry_credit};

genvar c;
generate
    for (c = 0; c < 3; c = c + 1) begin : words
        for (s = 0; s < 8; s = s + 1) begin : by_source
            assign request_words[6*(8*c+s) +: 6] = head[8*(3*s+c) +: 6];
        end
    end

    for (d = 0; d < 4; d = d + 1) begin : destination
        wire [23:0] request;

        for (c = 0; c < 3; c = c + 1) begin : by_class
            for (s = 0; s < 8; s = s + 1) begin : by_source
                assign request[8*c+s] = head_ready[3*s+c] & (head[8*(3*s+c)+7 -: 2] == d) & offer[4*s+d];
            end
        end

        egress_arb arbiter (
            .clk            (clk),
            .rst_n          (reset_hold),
            .request        (request),
            .request_words  (request_words),
            .source_ready   (source_ready),
            .source_skip    (source_skip),
            .source_risk    (source_risk),
            .link_active    (link_active[d]),
            .hdr_credit     (hdr_credit[3*d +: 3]),
            .data_credit    (data_credit[3*d +: 3]),
            .fifo_credit    (fifo_credit[d]),
            .np_fifo_credit (np_fifo_credit[d]),
            .entry_credit   (entry_credit[d]),
            .class_ready    (class_ready[3*d +: 3]),
            .free           (free[d]),
            .holding        (holding[d]),
            .choice_valid   (),
            .choice_source  (choice_source[8*d +: 8]),
            .choice_class   (choice_class[2*d +: 2]),
            .source         (serving[8*d +: 8]),
            .word_en        (word_enable[d]),
            .select_source  (select[8*d +: 8]),
            .entry_count    (entry_count[10*d +: 10]),
            .fifo_count     (fifo_count[4*d +: 4])
        );
    end
endgenerate

assign p0_grant_valid = source_granted[0];
assign p0_grant_class = source_grant_class[1:0];
assign p0_word_en = source_word_en[0];

assign p1_grant_valid = source_granted[1];
assign p1_grant_class = source_grant_class[3:2];
assign p1_word_en = source_word_en[1];

assign p2_grant_valid = source_granted[2];
assign p2_grant_class = source_grant_class[5:4];
assign p2_word_en = source_word_en[2];

assign p3_grant_valid = source_granted[3];
assign p3_grant_class = source_grant_class[7:6];
assign p3_word_en = source_word_en[3];

// inbound fabric lanes
wire [3:0]    lane_in_valid;
wire [3:0]    lane_in_sop;
wire [3:0]    lane_in_eop;
wire [7:0]    lane_in_class;
wire [7:0]    lane_in_dest;
wire [1023:0] lane_in_data;
wire [3:0]    lane_in_active;
wire [3:0]    lane_in_ready;
wire [11:0]   lane_hdr_credit;
wire [11:0]   lane_data_credit;
wire [3:0]    lane_word_valid;
wire [3:0]    lane_word_sop;
wire [3:0]    lane_word_eop;
wire [1023:0] lane_word_data;

assign lane_in_valid = {fab3_in_valid, fab2_in_valid, fab1_in_valid, fab0_in_valid};
assign lane_in_sop = {fab3_in_sop, fab2_in_sop, fab1_in_sop, fab0_in_sop};
assign lane_in_eop = {fab3_in_eop, fab2_in_eop, fab1_in_eop, fab0_in_eop};
assign lane_in_class = {fab3_in_class, fab2_in_class, fab1_in_class, fab0_in_class};
assign lane_in_dest = {fab3_in_dest, fab2_in_dest, fab1_in_dest, fab0_in_dest};
assign lane_in_data = {fab3_in_data, fab2_in_data, fab1_in_data, fab0_in_data};
assign lane_in_active = {fab3_in_active, fab2_in_active, fab1_in_active, fab0_in_active};

genvar l;
generate
    for (l = 0; l < 4; l = l + 1) begin : lane
        fabric_rx #(.HDR_QUEUE_DEPTH(HDR_QUEUE_DEPTH)) receiver (
            .clk            (clk),
            .rst_n          (reset_hold),
            .test_enable    (scan_en),
            .in_valid       (lane_in_valid[l]),
            .in_sop         (lane_in_sop[l]),
            .in_eop         (lane_in_eop[l]),
            .in_class       (lane_in_class[2*l +: 2]),
            .in_dest        (lane_in_dest[2*l +: 2]),
            .in_data        (lane_in_data[256*l +: 256]),
            .in_active      (lane_in_active[l]),
            .in_ready       (lane_in_ready[l]),
            .in_hdr_credit  (lane_hdr_credit[3*l +: 3]),
            .in_data_credit (lane_data_credit[3*l +: 3]),
            .req_valid      (lane_req_valid[3*l +: 3]),
            .req_dest       (lane_req_dest[6*l +: 6]),
            .req_words      (lane_req_words[18*l +: 18]),
            .grant_valid    (source_granted[4+l]),
            .grant_class    (source_grant_class[2*(4+l) +: 2]),
            .word_en        (source_word_en[4+l]),
            .word_valid     (lane_word_valid[l]),
            .word_skip      (lane_skip[l]),
            .skip_risk      (lane_risk[l]),
            .word_sop       (lane_word_sop[l]),
            .word_eop       (lane_word_eop[l]),
            .word_data      (lane_word_data[256*l +: 256]),
            .tlp_received   (evt_lane_tlp[l])
        );
    end
endgenerate

assign fab0_in_ready = lane_in_ready[0];
assign fab0_in_hdr_credit = lane_hdr_credit[2:0];
assign fab0_in_data_credit = lane_data_credit[2:0];

assign fab1_in_ready = lane_in_ready[1];
assign fab1_in_hdr_credit = lane_hdr_credit[5:3];
assign fab1_in_data_credit = lane_data_credit[5:3];

assign fab2_in_ready = lane_in_ready[2];
assign fab2_in_hdr_credit = lane_hdr_credit[8:6];
assign fab2_in_data_credit = lane_data_credit[8:6];

assign fab3_in_ready = lane_in_ready[3];
assign fab3_in_hdr_credit = lane_hdr_credit[11:9];
assign fab3_in_data_credit = lane_data_credit[11:9];

// crossbar
wire [3:0]    out_valid;
wire [3:0]    out_sop;
wire [3:0]    out_eop;
wire [1023:0] out_data;
wire [11:0]   out_src;

xbar crossbar (
    .clk        (clk),
    .rst_n      (reset_hold),
    .port_valid ({p3_word_valid, p2_word_valid, p1_word_valid, p0_word_valid}),
    .port_sop   ({p3_word_sop, p2_word_sop, p1_word_sop, p0_word_sop}),
    .port_eop   ({p3_word_eop, p2_word_eop, p1_word_eop, p0_word_eop}),
    .port_data  ({p3_word_data, p2_word_data, p1_word_data, p0_word_data}),
    .lane_valid (lane_word_valid),
    .lane_sop   (lane_word_sop),
    .lane_eop   (lane_word_eop),
    .lane_data  (lane_word_data),
    .select     (select),
    .out_valid  (out_valid),
    .out_sop    (out_sop),
    .out_eop    (out_eop),
    .out_data   (out_data),
    .out_src    (out_src)
);

assign p0_valid = out_valid[0];
assign p0_sop = out_sop[0];
assign p0_eop = out_eop[0];
assign p0_data = out_data[255:0];
assign p0_src = out_src[2:0];

assign p1_valid = out_valid[1];
assign p1_sop = out_sop[1];
assign p1_eop = out_eop[1];
assign p1_data = out_data[511:256];
assign p1_src = out_src[5:3];

assign p2_valid = out_valid[2];
assign p2_sop = out_sop[2];
assign p2_eop = out_eop[2];
assign p2_data = out_data[767:512];
assign p2_src = out_src[8:6];

assign p3_valid = out_valid[3];
assign p3_sop = out_sop[3];
assign p3_eop = out_eop[3];
assign p3_data = out_data[1023:768];
assign p3_src = out_src[11:9];

// configuration registers, read only
reg        cfg_pending;
reg [11:0] cfg_address;
reg [31:0] cfg_value;

always @(posedge clk) begin
    if (!reset_hold)
        cfg_pending <= 1'b0;
    else
        cfg_pending <= cfg_req;
    cfg_address <= cfg_addr;
end

always @(*) begin
    cfg_value = 32'd0;
    if (cfg_address[11:4] == 8'h00)
        cfg_value[9:0] = entry_count[10*cfg_address[3:2] +: 10];
    else if (cfg_address[11:4] == 8'h02)
        cfg_value[3:0] = fifo_count[4*cfg_address[3:2] +: 4];
end

always @(posedge clk) begin
    if (!reset_hold) begin
        cfg_ack <= 1'b0;
        cfg_rdata <= 32'd0;
    end else begin
        cfg_ack <= cfg_pending;
        cfg_rdata <= cfg_value;
    end
end

endmodule
