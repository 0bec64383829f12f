module port_sched #(
    parameter HDR_QUEUE_DEPTH = 6
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         entry_valid,
    input  wire [1:0]   entry_class,
    input  wire [2:0]   entry_dest,
    input  wire         entry_drop,
    input  wire         entry_broadcast,
    input  wire [3:0]   entry_mask,
    input  wire [5:0]   entry_words,
    input  wire [3:0]   entry_sequence,
    input  wire         entry_ro,
    input  wire [38:0]  entry_restore,

    output wire [2:0]   push,
    output wire [64:0]  push_entry,
    output wire [2:0]   pop,
    input  wire [194:0] head,
    input  wire [194:0] second,
    input  wire [194:0] third,
    input  wire [3*$clog2(HDR_QUEUE_DEPTH+1)-1:0] count,

    output wire         rd_en,
    output wire [1:0]   rd_class,
    output wire         rd_discard,
    input  wire         rd_skipped,
    input  wire         skip_risk,
    output wire [2:0]   rd_rewind,
    output wire [2:0]   rd_release,
    input  wire [255:0] rd_data,

    input  wire         header_valid,
    input  wire [1:0]   header_class,
    input  wire [3:0]   header_sequence,
    input  wire         poison_valid,
    input  wire [1:0]   poison_class,
    input  wire [3:0]   poison_sequence,

    output reg  [2:0]   sw_req_valid,
    output reg  [5:0]   sw_req_dest,
    output reg  [17:0]  sw_req_words,
    output reg          sw_hold,
    output reg          sw_word_valid,
    output reg          sw_word_skip,
    output reg          sw_word_sop,
    output reg          sw_word_eop,
    output reg  [255:0] word_data,
    input  wire         xb_grant_valid,
    input  wire [1:0]   xb_grant_class,
    input  wire         xb_word_en,

    output reg          fab_out_valid,
    output reg          fab_out_sop,
    output reg          fab_out_eop,
    output reg  [1:0]   fab_out_class,
    output reg          fab_out_active,
    input  wire         fab_out_ready,
    input  wire [2:0]   fab_out_hdr_credit,
    input  wire [2:0]   fab_out_data_credit,

    output wire         fabric_tlp
);

localparam COUNT_WIDTH = $clog2(HDR_QUEUE_DEPTH + 1);

// ordering state
reg  [5:0]  posted_arrived;
reg  [5:0]  posted_done_before;
reg         posted_completed;
reg  [4:0]  last_valid_before;
reg  [4:0]  last_cleared;
wire [5:0]  posted_done;
wire [4:0]  last_valid;
reg  [29:0] last_sequence;
wire [5:0]  posted_window;
wire        posted_complete;
wire [4:0]  posted_targets;

// request slots and broadcast copies
reg  [5:0]  requested;
reg  [3:0]  copies_done;
reg         copy_requested;

// transfer on the read port
reg         active_fabric;
reg         active_discard;
reg         active_copy;
reg  [1:0]  active_class;
reg  [5:0]  remaining_kept_before;
reg  [5:0]  remaining_taken_before;
reg         first_before;
reg         taken_before;
wire [5:0]  active_remaining;
wire        active_first;
reg  [3:0]  active_sequence;
reg  [38:0] active_restore;

// fabric credits
reg         fabric_ready;
reg         fabric_ready_before;
reg  [2:0]  fabric_hdr_return;
reg  [2:0]  fabric_data_return;
reg  [23:0] fabric_hdr_credits;
reg  [35:0] fabric_data_credits;

// entries queued before a fall of fabric ready
reg  [3*COUNT_WIDTH-1:0] fabric_stale;
wire [3*COUNT_WIDTH-1:0] stale_kept;
wire [3*COUNT_WIDTH-1:0] stale_less;
wire [2:0]               stale_head;
wire                     fabric_fall;

// hold towards the switch and transfers decided a cycle ahead
reg  [1:0]  hold_count;
reg         guarded;
reg         follow;
reg  [1:0]  follow_class;
reg         local_before;

// header queue entries written at the last two edges
reg  [2:0]  written_last;
reg  [2:0]  written_before;

// poisoned TLPs
reg  [2:0]  poison_flag;
reg  [11:0] poison_tag;

// word pipeline
reg         read_valid;
reg         read_sop;
reg         read_eop;
reg         read_fabric;
reg  [1:0]  read_class;

wire [2:0]  slot_open;
wire [2:0]  local_ready;
wire [2:0]  start_ready;
wire [2:0]  follow_ready;
wire [2:0]  head_local;
wire [2:0]  head_three_words;
wire [2:0]  head_two_words;
wire [2:0]  request_now;
wire [2:0]  request_pending;
wire [2:0]  request_at_word;
wire [2:0]  follow_request;
wire [2:0]  timed_local;
wire [2:0]  timed_switch;
wire        request_open;
wire [17:0] head_words;
wire [17:0] head_less;
wire [2:0]  head_single;
wire [5:0]  candidate_dest;
wire [17:0] candidate_words;
wire [5:0]  requested_kept;
wire [5:0]  requested_popped;

// P stamps still waiting for their grant
assign posted_window = posted_arrived - posted_done;

// An NP or CPL request may be presented once every older P to its destination has been presented, because the switch
// holds it behind those P requests. The requested P entries are the first requested[1:0] entries of the P queue.
wire [3:0] posted_unpresented;

genvar n;
generate
    for (n = 0; n < 4; n = n + 1) begin : presented
        wire [5:0] distance = last_sequence[6*n +: 6] - posted_done;

        assign posted_unpresented[n] = last_valid[n] & (distance >= {4'd0, requested[1:0]});
    end
endgenerate

// per class queue state
genvar c;
generate
    for (c = 0; c < 3; c = c + 1) begin : queue
        wire [64:0]            first = head[65*c+64:65*c];
        wire [64:0]            next = second[65*c+64:65*c];
        wire [64:0]            after_next = third[65*c+64:65*c];
        wire [COUNT_WIDTH-1:0] entries = count[COUNT_WIDTH*c+COUNT_WIDTH-1:COUNT_WIDTH*c];
        wire [1:0]             slots = requested[2*c+1:2*c];
        wire [COUNT_WIDTH-1:0] slots_wide = {{(COUNT_WIDTH-2){1'b0}}, slots};
        wire [64:0]            candidate = (slots == 2'd0) ? first : ((slots == 2'd1) ? next : after_next);
        wire [64:0]            beyond = (slots == 2'd0) ? next : after_next;
        wire                   candidate_exists = (entries > slots_wide);
        wire                   beyond_exists = (slots != 2'd2) & (entries > slots_wide + 1'b1);
        wire [5:0]             candidate_distance = candidate[25:20] - posted_done;
        wire [5:0]             beyond_distance = beyond[25:20] - posted_done;
        wire                   candidate_blocked = candidate[19] & (candidate_distance < posted_window) & (candidate_distance >= {4'd0, requested[1:0]});
        wire                   beyond_blocked = beyond[19] & (beyond_distance < posted_window) & (beyond_distance >= {4'd0, requested[1:0]});
        wire                   head_blocked = first[19] & ((first[25:20] - posted_done) < posted_window);
        wire                   head_fabric = first[14] ? ((first[18:15] & ~copies_done) == 4'd0) & ~copy_requested & ~(active_copy & (active_remaining != 6'd0))
                                                       : (first[9] | first[8]);
        wire                   credits_ok = (fabric_hdr_credits[8*c+7:8*c] != 8'd0) & (fabric_data_credits[12*c+11:12*c] >= {6'd0, first[5:0]});
        wire [COUNT_WIDTH-1:0] stale = fabric_stale[COUNT_WIDTH*c +: COUNT_WIDTH];
        wire [COUNT_WIDTH-1:0] queued = entries + {{(COUNT_WIDTH-1){1'b0}}, push[c]};
        wire                   arriving = entry_valid & (entry_class == c) & ~entry_drop & ~entry_broadcast & ~entry_dest[2]
                                        & ((c == 0) | ((c == 2) & entry_ro) | ~posted_unpresented[entry_dest[1:0]]);
        wire                   candidate_ready = (candidate_exists & ~candidate[9] & ~candidate[14] & ~candidate[8] & ~candidate_blocked)
                                               | (arriving & (entries == slots_wide));
        wire                   beyond_ready = (beyond_exists & ~beyond[9] & ~beyond[14] & ~beyond[8] & ~beyond_blocked)
                                            | (arriving & (slots != 2'd2) & (entries == slots_wide + 1'b1));

        // An entry behind a transfer of the port's own is presented only in the cycle before that transfer starts or in
        // the cycle in which it starts, so that its grant cannot arrive before the transfer's last word.
        assign head_local[c] = (entries != 0) & (first[9] | first[8] | first[14]);
        assign request_now[c] = head_local[c] ? beyond_ready & (follow_request[c] | timed_local[c]) : candidate_ready & request_open;
        assign request_at_word[c] = head_local[c] & beyond_ready & timed_switch[c];
        assign request_pending[c] = ~head_local[c] & ((candidate_exists & ~candidate[9] & ~candidate[14] & ~candidate[8])
                                                      | (entry_valid & (entry_class == c) & ~entry_drop & ~entry_broadcast & ~entry_dest[2]));
        assign slot_open[c] = (slots != 2'd2);
        assign requested_kept[2*c+1:2*c] = slots + {1'b0, request_now[c] & slot_open[c]};
        assign requested_popped[2*c+1:2*c] = slots + {1'b0, request_now[c]} - 2'd1;
        assign local_ready[c] = (entries != 0) & head_fabric & ~head_blocked
                              & (first[9] | stale_head[c] | (fabric_ready & credits_ok));

        // A head that leaves on fab_out may start two cycles after its entry is written, and a start decided a cycle
        // ahead may pick it one cycle after. Its header is then read at edge 6 at the earliest, as a granted header is,
        // so a framing fault seen up to that edge still sets ep.
        wire                   head_sent = ~first[9] & ~stale_head[c];
        wire [COUNT_WIDTH-1:0] newest = {{(COUNT_WIDTH-1){1'b0}}, written_last[c]};
        wire [COUNT_WIDTH-1:0] recent = newest + {{(COUNT_WIDTH-1){1'b0}}, written_before[c]};

        assign start_ready[c] = local_ready[c] & ~(head_sent & (entries <= recent));
        assign follow_ready[c] = local_ready[c] & ~(head_sent & (entries <= newest));

        assign stale_head[c] = (stale != 0) | fabric_fall;
        assign stale_kept[COUNT_WIDTH*c +: COUNT_WIDTH] = fabric_fall ? queued : stale;
        assign stale_less[COUNT_WIDTH*c +: COUNT_WIDTH] = fabric_fall ? queued - 1'b1 : stale - {{(COUNT_WIDTH-1){1'b0}}, stale_head[c]};
        assign head_words[6*c+5:6*c] = first[5:0];
        assign head_less[6*c+5:6*c] = first[5:0] - 6'd1;
        assign head_single[c] = (first[5:0] == 6'd1);
        assign head_three_words[c] = (first[5:0] <= 6'd3);
        assign head_two_words[c] = (first[5:0] <= 6'd2);
        assign candidate_dest[2*c+1:2*c] = head_local[c] ? (beyond_exists ? beyond[7:6] : entry_dest[1:0])
                                                        : (candidate_exists ? candidate[7:6] : entry_dest[1:0]);
        assign candidate_words[6*c+5:6*c] = head_local[c] ? (beyond_exists ? beyond[5:0] : entry_words)
                                                         : (candidate_exists ? candidate[5:0] : entry_words);
    end
endgenerate

// broadcast copies, one local port at a time
wire [64:0] posted_head = head[64:0];
wire [3:0]  copies_left = posted_head[18:15] & ~copies_done;
wire        copy_request = (requested[1:0] == 2'd0) & (count[COUNT_WIDTH-1:0] != 0) & posted_head[14]
                         & (copies_left != 4'd0) & ~copy_requested & ~(active_copy & (active_remaining != 6'd0))
                         & request_open;
wire [1:0]  copy_dest = copies_left[0] ? 2'd0 : (copies_left[1] ? 2'd1 : (copies_left[2] ? 2'd2 : 2'd3));

// header queue push
// only a completion may pass a posted request on ro
wire       dest_pending = entry_dest[2] ? last_valid[4] : last_valid[{1'b0, entry_dest[1:0]}];
wire       relaxed = entry_ro & (entry_class == 2'd2);
wire       blocker = (entry_class != 2'd0) & ~relaxed & ~entry_drop & dest_pending;
wire [5:0] blocker_sequence = entry_dest[2] ? last_sequence[29:24] : last_sequence[6*entry_dest[1:0] +: 6];

assign push = {entry_valid & (entry_class == 2'd2), entry_valid & (entry_class == 2'd1), entry_valid & (entry_class == 2'd0)};
assign push_entry = {entry_restore, blocker_sequence, blocker, entry_mask, entry_broadcast, entry_sequence, entry_drop, entry_dest, entry_words};

// local transfers: fabric TLPs, broadcast fabric copies and drops
// A transfer starts as soon as its head may when no request of the port is queued in the switch, and after two
// cycles of hold otherwise. A short one can also be decided in the cycle of the last word before it.
wire       any_local = |local_ready;
wire       any_start = |start_ready;
wire       active_busy = (active_remaining != 6'd0);
wire       active_local = active_fabric | active_discard;
wire       idle = (requested == 6'd0) & ~copy_requested;
wire       owner = sw_hold & (hold_count == 2'd2);
wire       start = ~active_busy & any_start & (idle | follow | owner);
wire [1:0] ready_class = start_ready[0] ? 2'd0 : (start_ready[1] ? 2'd1 : 2'd2);
wire [1:0] start_class = follow ? follow_class : ready_class;
wire [64:0] start_entry = head[65*start_class +: 65];
wire       start_discard = start_entry[9] | stale_head[start_class];

// transfer decided for the next cycle
// With no request queued and no skip possible for three cycles, a local head of at most three words follows the last
// word of the current transfer directly. The entry behind a head of at most two words is presented in the same cycle.
// At the end of a granted TLP this rests on the word enable, which only completes terms prepared from registers.
wire [2:0] ready_select = {follow_ready[2] & ~follow_ready[1] & ~follow_ready[0], follow_ready[1] & ~follow_ready[0], follow_ready[0]};
wire [1:0] follow_pick = follow_ready[0] ? 2'd0 : (follow_ready[1] ? 2'd1 : 2'd2);
wire [2:0] follow_fits = ready_select & (head_two_words | (head_three_words & {3{local_before}}));
wire       follow_base = idle & ~skip_risk & active_busy & (active_remaining == 6'd1);
wire       follow_local = follow_base & active_local;
wire       follow_switch = follow_base & ~active_local;
wire       follow_next = |follow_fits & (follow_local | (follow_switch & xb_word_en));
wire [2:0] follow_select = {follow_class == 2'd2, follow_class == 2'd1, follow_class == 2'd0};

assign timed_local = {3{follow_local}} & ready_select & head_two_words;
assign timed_switch = {3{follow_switch}} & ready_select & head_two_words;
assign follow_request = {3{follow & ~skip_risk}} & follow_select;

// Other requests wait in the cycle after a local head was ready and while a transfer of the port's own has more than
// three words to go, so that no grant arrives before its last word. A head that is ready for the first time can start
// beside such a request, and then holds the switch to its end unless it is short enough.
wire       tail_short = (active_remaining <= 6'd3) & ~skip_risk;
wire       start_short = (start_entry[5:0] <= 6'd3) & ~skip_risk;
wire       request_other = request_open & (|request_pending | copy_request);

assign request_open = ~local_before & ~(active_busy & active_local & ~tail_short);

// grant from the switch
// The grant and the word enable arrive late. Every value that they steer is prepared per class before them, so they
// only select at the end of each path.
wire [2:0]  grant_select = {3{xb_grant_valid}} & {xb_grant_class == 2'd2, xb_grant_class == 2'd1, xb_grant_class == 2'd0};
wire        grant = xb_grant_valid;
wire        copy_grant = grant_select[0] & copy_requested;
wire [2:0]  grant_pop = grant_select & {2'b11, ~copy_requested};
wire [64:0] grant_entry = head[65*xb_grant_class +: 65];

// local read port state without a grant
wire [1:0]  local_class = start ? start_class : active_class;
wire [2:0]  local_select = {3{~grant}} & {local_class == 2'd2, local_class == 2'd1, local_class == 2'd0};
wire [5:0]  local_remaining = start ? start_entry[5:0] : active_remaining;
wire [5:0]  local_less = local_remaining - 6'd1;
wire        local_single = (local_remaining == 6'd1);
wire        local_copy = ~start & active_copy;

// read port
wire        local_read = start | (active_busy & (active_fabric | active_discard));
wire        read = xb_word_en | local_read;
wire        taken = read & ~rd_skipped;
wire        current_single = |(grant_select & head_single) | (~grant & local_single);
wire [5:0]  remaining_kept = ({6{grant_select[0]}} & head_words[5:0])
                           | ({6{grant_select[1]}} & head_words[11:6])
                           | ({6{grant_select[2]}} & head_words[17:12])
                           | ({6{~grant}} & local_remaining);
wire [5:0]  remaining_taken = ({6{grant_select[0]}} & head_less[5:0])
                            | ({6{grant_select[1]}} & head_less[11:6])
                            | ({6{grant_select[2]}} & head_less[17:12])
                            | ({6{~grant}} & local_less);
wire        current_first = grant | start | active_first;
wire        current_discard = start ? start_discard : (active_discard | (active_fabric & ~fabric_ready));
// Every word is released as it is read, so its data credit returns at once. A broadcast copy other than the last
// releases nothing and rewinds at its last word, because its words are read again.
wire [2:0]  release_select = grant_pop | (local_select & {3{~local_copy}});
wire [2:0]  rewind_select = {2'b00, copy_grant & head_single[0]} | (local_select & {3{local_single & local_copy}});

assign rd_en = read;
assign rd_class = grant ? xb_grant_class : local_class;
assign rd_discard = local_read & current_discard;
assign rd_release = {3{read}} & release_select;
assign rd_rewind = {3{read}} & rewind_select;

// queue pop, at grant or at the start of a local transfer
wire [2:0] start_pop = {3{start}} & {start_class == 2'd2, start_class == 2'd1, start_class == 2'd0};

assign pop = grant_pop | start_pop;
assign posted_complete = grant_pop[0] | start_pop[0];
assign fabric_tlp = start & ~start_discard;

// requests into the switch
// Requests leave from registers, one edge after the decision, because the tracker and table read data cannot reach the
// switch's queue in the same cycle. A grant of the same cycle frees its slot at once, so the request loop stays at three
// cycles.
always @(posedge clk) begin
    if (!rst_n)
        sw_req_valid <= 3'd0;
    else
        sw_req_valid <= (request_now & (slot_open | grant_pop)) | {2'b00, copy_request} | (request_at_word & {3{xb_word_en}});
end

always @(posedge clk) begin
    sw_req_dest <= {candidate_dest[5:2], copy_request ? copy_dest : candidate_dest[1:0]};
    sw_req_words <= {candidate_words[17:6], copy_request ? posted_head[5:0] : candidate_words[5:0]};
end

// targets of a posted entry
assign posted_targets = entry_drop ? 5'd0 :
                        entry_broadcast ? {1'b1, entry_mask} :
                        (5'd1 << entry_dest);

// A grant completes a posted entry late in the cycle, so the completion is registered and counted in the next cycle.
assign posted_done = posted_done_before + {5'd0, posted_completed};
assign last_valid = last_valid_before & ~last_cleared;

always @(posedge clk) begin : posted_order
    integer d;
    if (!rst_n) begin
        posted_arrived <= 6'd0;
        posted_done_before <= 6'd0;
        posted_completed <= 1'b0;
        last_valid_before <= 5'd0;
        last_cleared <= 5'd0;
    end else begin
        if (push[0])
            posted_arrived <= posted_arrived + 6'd1;
        posted_done_before <= posted_done;
        posted_completed <= posted_complete;
        for (d = 0; d < 5; d = d + 1) begin
            last_valid_before[d] <= (push[0] & posted_targets[d]) | last_valid[d];
            last_cleared[d] <= posted_complete & ~(push[0] & posted_targets[d]) & (last_sequence[6*d +: 6] == posted_done);
        end
    end
end

always @(posedge clk) begin : posted_stamps
    integer d;
    for (d = 0; d < 5; d = d + 1) begin
        if (push[0] && posted_targets[d])
            last_sequence[6*d +: 6] <= posted_arrived;
    end
end

// request slots
always @(posedge clk) begin : request_slots
    integer d;
    if (!rst_n) begin
        requested <= 6'd0;
        copies_done <= 4'd0;
        copy_requested <= 1'b0;
    end else begin
        // a request at the word enable comes only with no slot taken and no grant, so it is added last
        for (d = 0; d < 3; d = d + 1) begin
            requested[2*d +: 2] <= grant_pop[d] ? requested_popped[2*d +: 2] : requested_kept[2*d +: 2] | {1'b0, request_at_word[d] & xb_word_en};
        end

        if (start_pop[0])
            copies_done <= 4'd0;
        else if (copy_request)
            copies_done <= copies_done | (4'd1 << copy_dest);

        if (copy_request)
            copy_requested <= 1'b1;
        else if (copy_grant)
            copy_requested <= 1'b0;
    end
end

// transfer state
// Whether the read was taken is known only late in the cycle, so both outcomes are registered and it picks one in the
// next cycle.
assign active_remaining = taken_before ? remaining_taken_before : remaining_kept_before;
assign active_first = first_before & ~taken_before;

always @(posedge clk) begin
    if (!rst_n) begin
        remaining_kept_before <= 6'd0;
        remaining_taken_before <= 6'd0;
        first_before <= 1'b0;
        taken_before <= 1'b0;
        active_fabric <= 1'b0;
        active_discard <= 1'b0;
        active_copy <= 1'b0;
    end else begin
        remaining_kept_before <= remaining_kept;
        remaining_taken_before <= remaining_taken;
        first_before <= current_first;
        taken_before <= taken;
        if (grant) begin
            active_fabric <= 1'b0;
            active_discard <= 1'b0;
            active_copy <= copy_grant;
        end else if (start) begin
            active_fabric <= ~start_discard;
            active_discard <= start_discard;
            active_copy <= 1'b0;
        end else if (active_fabric && !fabric_ready) begin
            active_fabric <= 1'b0;
            active_discard <= 1'b1;
        end
    end
end

always @(posedge clk) begin
    if (grant) begin
        active_class <= xb_grant_class;
        active_sequence <= grant_entry[13:10];
        active_restore <= grant_entry[64:26];
    end else if (start) begin
        active_class <= start_class;
        active_sequence <= start_entry[13:10];
        active_restore <= start_entry[64:26];
    end
end

// hold and ownership of the read port
// A local head that waits while requests are queued raises hold. Grants decided before the switch saw it can still
// arrive for two cycles, so the port reads for itself only after two quiet cycles. Such a transfer, and a long one
// that starts beside a new request, keeps hold to its last word. That test leaves the late grant out, because a local
// read never meets one.
wire guarded_now = start ? ~(idle | follow) | (request_other & ~start_short) : guarded;

always @(posedge clk) begin
    if (!rst_n) begin
        sw_hold <= 1'b0;
        hold_count <= 2'd0;
        guarded <= 1'b0;
        follow <= 1'b0;
        follow_class <= 2'd0;
        local_before <= 1'b0;
    end else begin
        sw_hold <= (any_local & ~idle & ~follow) | (local_read & guarded_now & (~local_single | rd_skipped));
        if (!sw_hold || grant)
            hold_count <= 2'd0;
        else if (hold_count != 2'd2)
            hold_count <= hold_count + 2'd1;
        guarded <= guarded_now;
        follow <= follow_next;
        follow_class <= follow_pick;
        local_before <= any_local;
    end
end

// header queue entries by age
always @(posedge clk) begin
    if (!rst_n) begin
        written_last <= 3'd0;
        written_before <= 3'd0;
    end else begin
        written_last <= push;
        written_before <= written_last;
    end
end

// fabric credits
wire [2:0] fabric_take = {3{start & ~start_discard}} & {start_class == 2'd2, start_class == 2'd1, start_class == 2'd0};

always @(posedge clk) begin : fabric_credit_count
    integer d;
    if (!rst_n) begin
        fabric_ready <= 1'b0;
        fabric_ready_before <= 1'b0;
        fab_out_active <= 1'b0;
        fabric_hdr_return <= 3'd0;
        fabric_data_return <= 3'd0;
        fabric_hdr_credits <= 24'd0;
        fabric_data_credits <= 36'd0;
    end else begin
        fabric_ready <= fab_out_ready;
        fabric_ready_before <= fabric_ready;
        fab_out_active <= 1'b1;
        fabric_hdr_return <= fab_out_hdr_credit;
        fabric_data_return <= fab_out_data_credit;
        for (d = 0; d < 3; d = d + 1) begin
            if (!fabric_ready) begin
                fabric_hdr_credits[8*d +: 8] <= 8'd0;
                fabric_data_credits[12*d +: 12] <= 12'd0;
            end else begin
                fabric_hdr_credits[8*d +: 8] <= fabric_hdr_credits[8*d +: 8] + {7'd0, fabric_hdr_return[d]} - {7'd0, fabric_take[d]};
                fabric_data_credits[12*d +: 12] <= fabric_data_credits[12*d +: 12] + {11'd0, fabric_data_return[d]} - (fabric_take[d] ? {6'd0, start_entry[5:0]} : 12'd0);
            end
        end
    end
end

// TLPs for the fabric queued before ready fell
// A fabric TLP that is in a queue at the fall, or pushed in that cycle, is discarded when it reaches the head, even once
// ready is back. The count runs up to the last such entry, and local TLPs among them leave as usual. Fabric TLPs pushed
// later wait at the head for the credits that the fabric returns after ready rises.
assign fabric_fall = fabric_ready_before & ~fabric_ready;

always @(posedge clk) begin : fabric_stale_count
    integer d;
    if (!rst_n) begin
        fabric_stale <= {(3*COUNT_WIDTH){1'b0}};
    end else begin
        for (d = 0; d < 3; d = d + 1) begin
            fabric_stale[COUNT_WIDTH*d +: COUNT_WIDTH] <= pop[d] ? stale_less[COUNT_WIDTH*d +: COUNT_WIDTH] : stale_kept[COUNT_WIDTH*d +: COUNT_WIDTH];
        end
    end
end

// poisoned TLPs, by class and arrival sequence
always @(posedge clk) begin : poison_flags
    integer d;
    if (!rst_n) begin
        poison_flag <= 3'd0;
    end else begin
        for (d = 0; d < 3; d = d + 1) begin
            if (poison_valid && poison_class == d[1:0])
                poison_flag[d] <= 1'b1;
            else if (header_valid && header_class == d[1:0] && header_sequence == poison_tag[4*d +: 4])
                poison_flag[d] <= 1'b0;
        end
    end
end

always @(posedge clk) begin : poison_tags
    integer d;
    for (d = 0; d < 3; d = d + 1) begin
        if (poison_valid && poison_class == d[1:0])
            poison_tag[4*d +: 4] <= poison_sequence;
    end
end

// word pipeline: read, then output register
always @(posedge clk) begin
    if (!rst_n) begin
        read_valid <= 1'b0;
        sw_word_skip <= 1'b0;
    end else begin
        read_valid <= taken & ~rd_discard;
        sw_word_skip <= xb_word_en & rd_skipped;
    end
end

always @(posedge clk) begin
    read_sop <= current_first;
    read_eop <= current_single;
    read_fabric <= local_read;
    read_class <= rd_class;
end

// header changes on the way out
wire         poisoned = poison_flag[active_class] & (poison_tag[4*active_class +: 4] == active_sequence);
wire         restore = read_sop & active_restore[0];
wire [255:0] outgoing;

assign outgoing[20:0] = rd_data[20:0];
assign outgoing[21] = rd_data[21] | (read_sop & poisoned);
assign outgoing[31:22] = rd_data[31:22];
assign outgoing[47:32] = restore ? active_restore[16:1] : rd_data[47:32];
assign outgoing[61:48] = restore ? active_restore[38:25] : rd_data[61:48];
assign outgoing[63:62] = rd_data[63:62];
assign outgoing[71:64] = restore ? active_restore[24:17] : rd_data[71:64];
assign outgoing[79:72] = restore ? active_restore[24:17] : rd_data[79:72];
assign outgoing[255:80] = rd_data[255:80];

always @(posedge clk) begin
    if (!rst_n) begin
        sw_word_valid <= 1'b0;
        fab_out_valid <= 1'b0;
    end else begin
        sw_word_valid <= read_valid & ~read_fabric;
        fab_out_valid <= read_valid & read_fabric;
    end
end

always @(posedge clk) begin
    sw_word_sop <= read_sop;
    sw_word_eop <= read_eop;
    fab_out_sop <= read_sop;
    fab_out_eop <= read_eop;
    fab_out_class <= read_class;
    word_data <= outgoing;
end

endmodule
