module fabric_rx #(
    parameter HDR_QUEUE_DEPTH = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         in_valid,
    input  wire         in_sop,
    input  wire         in_eop,
    input  wire [1:0]   in_class,
    input  wire [1:0]   in_dest,
    input  wire [255:0] in_data,
    input  wire         in_active,
    output reg          in_ready,
    output wire [2:0]   in_hdr_credit,
    output wire [2:0]   in_data_credit,
    output wire [2:0]   req_valid,
    output wire [5:0]   req_dest,
    output wire [17:0]  req_words,
    input  wire         grant_valid,
    input  wire [1:0]   grant_class,
    input  wire         word_en,
    output reg          word_valid,
    output reg          word_skip,
    output wire         skip_risk,
    output reg          word_sop,
    output reg          word_eop,
    output reg  [255:0] word_data,
    output reg          tlp_received
);

localparam POSTED = 2'd0;

// A credit given in cycle t is on the top's pins at t + 2 (credit register, fabric pipeline), and the sender's activity
// on the pins reaches rx_active two edges later, so the lane sees whether the sender kept a credit four cycles after it
// gave it.
localparam CREDIT_LOOP = 4;

// input register
reg         rx_valid;
reg         rx_sop;
reg         rx_eop;
reg  [1:0]  rx_class;
reg  [1:0]  rx_dest;
reg  [255:0] rx_data;
reg         rx_active;

always @(posedge clk) begin
    if (!rst_n) begin
        rx_valid <= 1'b0;
        rx_active <= 1'b0;
        in_ready <= 1'b0;
    end else begin
        rx_valid <= in_valid;
        rx_active <= in_active;
        in_ready <= 1'b1;
    end
    rx_sop <= in_sop;
    rx_eop <= in_eop;
    rx_class <= in_class;
    rx_dest <= in_dest;
    rx_data <= in_data;
end

// header fields
wire [10:0] length_rounded;
wire [5:0]  payload_words;
wire [5:0]  header_expected;

assign length_rounded = {1'b0, rx_data[17:8]} + 11'd7;
assign payload_words = (length_rounded[10:3] > 8'd32) ? 6'd32 : length_rounded[8:3];
assign header_expected = rx_data[6] ? payload_words + 6'd1 : 6'd1;

// word positions of the tlp
// Every position up to the header length is written in consecutive cycles, so a read that follows the header never
// overtakes the write of its word. From a missing word or a sop inside the TLP, and from the position after an early
// eop, every position is written as zero up to the header length, because the later words of the sender no longer
// belong to those positions. Once active falls inside a TLP the zero words run to its end even if active returns.
reg        in_tlp;
reg        filling;
reg        zeroing;
reg  [5:0] remaining;
reg  [1:0] tlp_class;
reg  [3:0] tlp_sequence;
reg  [3:0] write_sequence [0:2];
wire       start;
wire       cut;
wire       present;
wire       blank;
wire       last;
wire       write;
wire [1:0] write_class;
wire [3:0] header_sequence;

assign start = rx_valid & rx_active & rx_sop & ~in_tlp;
assign cut = in_tlp & (filling | ~rx_active);
assign present = rx_valid & ~cut;
assign blank = in_tlp & (~present | rx_sop | zeroing);
assign last = (remaining == 6'd1);
assign write = start | in_tlp;
assign write_class = start ? rx_class : tlp_class;
assign header_sequence = write_sequence[rx_class];

always @(posedge clk) begin
    if (!rst_n) begin
        in_tlp <= 1'b0;
        filling <= 1'b0;
        zeroing <= 1'b0;
        tlp_received <= 1'b0;
        write_sequence[0] <= 4'd0;
        write_sequence[1] <= 4'd0;
        write_sequence[2] <= 4'd0;
    end else begin
        if (start)
            in_tlp <= (header_expected != 6'd1);
        else if (last)
            in_tlp <= 1'b0;

        filling <= cut & ~last;
        tlp_received <= start;

        if (start)
            zeroing <= rx_eop;
        else if (in_tlp)
            zeroing <= blank | rx_eop;

        if (start)
            write_sequence[rx_class] <= header_sequence + 4'd1;
    end

    if (start) begin
        remaining <= header_expected - 6'd1;
        tlp_class <= rx_class;
        tlp_sequence <= header_sequence;
    end else if (in_tlp) begin
        remaining <= remaining - 6'd1;
    end
end

// poisoned tlps, one per class, by arrival sequence
// A TLP is poisoned at a zero word, a sop inside it, or an eop that is not on its last position, header included.
reg  [2:0]  poison_flag;
reg  [11:0] poison_tag;
wire        poison;
wire [3:0]  poison_sequence;

assign poison = (in_tlp & (~present | rx_sop | (rx_eop ^ last))) | (start & (rx_eop ^ (header_expected == 6'd1)));
assign poison_sequence = start ? header_sequence : tlp_sequence;

genvar d;
generate
    for (d = 0; d < 3; d = d + 1) begin : poisoned
        always @(posedge clk) begin
            if (!rst_n)
                poison_flag[d] <= 1'b0;
            else if (poison && write_class == d)
                poison_flag[d] <= 1'b1;
            else if (start && rx_class == d && header_sequence == poison_tag[4*d +: 4])
                poison_flag[d] <= 1'b0;
        end

        always @(posedge clk) begin
            if (poison && write_class == d)
                poison_tag[4*d +: 4] <= poison_sequence;
        end
    end
endgenerate

// posted ordering state per destination
wire [15:0] requester;
reg  [4:0]  posted_arrived;
reg  [4:0]  posted_granted;
reg  [4:0]  posted_last [0:3];
reg  [15:0] posted_requester [0:3];
reg  [3:0]  posted_uniform;
reg  [3:0]  posted_live;
wire [4:0]  posted_waiting;
wire [3:0]  posted_pending;
wire        posted_push;
wire        posted_grant;

assign requester = rx_data[47:32];
assign posted_waiting = posted_arrived - posted_granted;
assign posted_push = start & (rx_class == POSTED);
assign posted_grant = grant_valid & (grant_class == POSTED);

generate
    for (d = 0; d < 4; d = d + 1) begin : posted
        wire [4:0] distance = posted_last[d] - posted_granted;

        assign posted_pending[d] = posted_live[d] & (distance < posted_waiting);

        // The stamp of a granted request stays behind, and the five-bit count comes round to it again, so the
        // destination's last posted request is marked live until its grant.
        always @(posedge clk) begin
            if (!rst_n) begin
                posted_last[d] <= 5'd0;
                posted_uniform[d] <= 1'b0;
                posted_live[d] <= 1'b0;
            end else if (posted_push & (rx_dest == d)) begin
                posted_last[d] <= posted_arrived;
                posted_uniform[d] <= ~posted_pending[d] | (posted_uniform[d] & (posted_requester[d] == requester));
                posted_live[d] <= 1'b1;
            end else if (posted_grant & (distance == 5'd0)) begin
                posted_live[d] <= 1'b0;
            end
        end

        always @(posedge clk) begin
            if (posted_push & (rx_dest == d))
                posted_requester[d] <= requester;
        end
    end
endgenerate

always @(posedge clk) begin
    if (!rst_n) begin
        posted_arrived <= 5'd0;
        posted_granted <= 5'd0;
    end else begin
        if (posted_push)
            posted_arrived <= posted_arrived + 5'd1;
        if (posted_grant)
            posted_granted <= posted_granted + 5'd1;
    end
end

// an np or cpl waits for the youngest pending posted request to its destination, unless a cpl has ro, or ido with an
// id that differs from the requester of every pending posted request there (a cpl's completer id, a request's own)
wire        passing;
wire        blocking;
wire        relaxed;
wire [15:0] passing_id;
wire [4:0]  stamp;

assign passing_id = (rx_class == 2'd2) ? rx_data[95:80] : requester;
assign passing = rx_data[23] & posted_uniform[rx_dest] & (posted_requester[rx_dest] != passing_id);
assign relaxed = rx_data[22] & (rx_class == 2'd2);
assign blocking = posted_pending[rx_dest] & ~relaxed & ~passing;
assign stamp = posted_last[rx_dest];

// header queues, pushed with the header word
localparam COUNT_WIDTH = $clog2(HDR_QUEUE_DEPTH + 1);

wire [2:0]  queue_empty;
wire [3*COUNT_WIDTH-1:0] queue_count;
wire [2:0]  queue_pop;
wire [2:0]  issued_full;
wire [2:0]  blocked;
wire [23:0] queue_head;

generate
    for (d = 0; d < 3; d = d + 1) begin : header
        wire [7:0] head;
        wire       push = start & (rx_class == d);

        if (d == 0) begin : posted_queue
            sync_fifo #(.WIDTH(8), .DEPTH(HDR_QUEUE_DEPTH)) queue (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .push        (push),
                .push_data   ({rx_dest, header_expected}),
                .pop         (queue_pop[d]),
                .head        (head),
                .second      (),
                .third       (),
                .count       (queue_count[COUNT_WIDTH*d +: COUNT_WIDTH]),
                .empty       (queue_empty[d]),
                .full        ()
            );

            assign blocked[d] = 1'b0;
        end else begin : ordered_queue
            wire [13:0] ordered_head;
            wire [4:0]  distance;

            sync_fifo #(.WIDTH(14), .DEPTH(HDR_QUEUE_DEPTH)) queue (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .push        (push),
                .push_data   ({blocking, stamp, rx_dest, header_expected}),
                .pop         (queue_pop[d]),
                .head        (ordered_head),
                .second      (),
                .third       (),
                .count       (queue_count[COUNT_WIDTH*d +: COUNT_WIDTH]),
                .empty       (queue_empty[d]),
                .full        ()
            );

            // A waiting request goes out in the cycle that shows the grant of its blocking posted request. Waiting
            // for the count one edge later left the destination idle after every two-word posted TLP.
            assign head = ordered_head[7:0];
            assign distance = ordered_head[12:8] - posted_granted;
            assign blocked[d] = ordered_head[13] & (distance < posted_waiting) & ~(posted_grant & (distance == 5'd0));
        end

        // requests into the switch, two per class at most
        assign req_valid[d] = ~queue_empty[d] & ~issued_full[d] & ~blocked[d];
        assign queue_pop[d] = req_valid[d];
        assign req_dest[2*d +: 2] = head[7:6];
        assign req_words[6*d +: 6] = head[5:0];
        assign queue_head[8*d +: 8] = head;
    end
endgenerate

reg         drain;

// header credits
// Credits are held back while a cut TLP is filled, even once active is back, because the fill still takes its words.
generate
    for (d = 0; d < 3; d = d + 1) begin : header_credit
        credit_return #(.CAPACITY(HDR_QUEUE_DEPTH), .LOOP(CREDIT_LOOP)) credits (
            .clk           (clk),
            .rst_n         (rst_n),
            .sender_active (rx_active),
            .consume       (start & (rx_class == d)),
            .free          (queue_pop[d]),
            .allow         (~cut),
            .pause         (drain),
            .credit        (in_hdr_credit[d])
        );
    end
endgenerate

// issued requests, popped at each grant
wire [17:0] issued_head;
wire [2:0]  issued_valid;

generate
    for (d = 0; d < 3; d = d + 1) begin : issued
        switch_request_queue #(.WIDTH(6)) queue (
            .clk        (clk),
            .rst_n      (rst_n),
            .push       (req_valid[d]),
            .push_data  (queue_head[8*d +: 6]),
            .pop        (grant_valid & (grant_class == d)),
            .head       (issued_head[6*d +: 6]),
            .head_valid (issued_valid[d]),
            .full       (issued_full[d])
        );
    end
endgenerate

// granted tlp, read one edge after each word enable
reg        read_enable;
wire       read_skipped;
reg  [1:0] current_class;
reg  [5:0] current_remaining;
reg        current_first;
reg  [3:0] read_sequence [0:2];
wire       read_sop;
wire       read_eop;
wire       header_read;

assign read_sop = current_first;
assign read_eop = (current_remaining == 6'd1);
assign header_read = read_enable & ~read_skipped & read_sop;

always @(posedge clk) begin
    if (!rst_n) begin
        read_enable <= 1'b0;
        read_sequence[0] <= 4'd0;
        read_sequence[1] <= 4'd0;
        read_sequence[2] <= 4'd0;
    end else begin
        read_enable <= word_en;
        if (header_read)
            read_sequence[current_class] <= read_sequence[current_class] + 4'd1;
    end

    if (grant_valid) begin
        current_class <= grant_class;
        current_remaining <= issued_head[6*grant_class +: 6];
        current_first <= 1'b1;
    end else if (read_enable && !read_skipped) begin
        current_remaining <= current_remaining - 6'd1;
        current_first <= 1'b0;
    end
end

// payload buffer
// Each word is released as it is read, so its data credit returns without waiting for the end of the TLP.
wire [255:0] read_data;
wire [2:0]   release_class;
wire [2:0]   word_freed;
wire [20:0]  level;

assign release_class[0] = read_enable & (current_class == 2'd0);
assign release_class[1] = read_enable & (current_class == 2'd1);
assign release_class[2] = read_enable & (current_class == 2'd2);

payload_buffer buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .sender_active (1'b0),
    .credit_hold   (1'b0),
    .wr_valid      (write),
    .wr_class      (write_class),
    .wr_data       (rx_data & {256{~blank}}),
    .rd_en         (read_enable),
    .rd_class      (current_class),
    .rd_discard    (1'b0),
    .rd_skipped    (read_skipped),
    .rd_data       (read_data),
    .rd_rewind     (3'd0),
    .rd_release    (release_class),
    .skip_risk     (skip_risk),
    .ring_risk     (),
    .ring_full     (),
    .level         (level),
    .freed         (word_freed),
    .data_credit   ()
);

// backlog
// A lane drains a backlog as a port does. Its headers wait in its header queue and in the two request slots of the
// switch.
localparam [7:0] BACKLOG_LIMIT = HDR_QUEUE_DEPTH;

wire [2:0] share = {|level[20:15], |level[13:8], |level[6:1]};
wire [6:0] beyond [0:2];
reg  [7:0] backlog;
reg  [2:0] stuck;
wire [2:0] granted;
wire [2:0] recent;
reg  [1:0] quiet;

generate
    for (d = 0; d < 3; d = d + 1) begin : class_backlog
        wire [6:0] waiting = {{(7-COUNT_WIDTH){1'b0}}, queue_count[COUNT_WIDTH*d +: COUNT_WIDTH]}
                           + {5'd0, issued_full[d], issued_valid[d] & ~issued_full[d]};

        reg  [3:0] read_age;

        assign beyond[d] = level[7*d +: 7] - waiting;
        assign granted[d] = grant_valid & (grant_class == d);
        assign recent[d] = (read_age != 4'd15);

        always @(posedge clk) begin
            if (!rst_n)
                read_age <= 4'd15;
            else if (release_class[d])
                read_age <= 4'd0;
            else if (read_age != 4'd15)
                read_age <= read_age + 4'd1;
        end
    end
endgenerate

always @(posedge clk) begin
    if (!rst_n) begin
        drain <= 1'b0;
        backlog <= 8'd0;
        stuck <= 3'b000;
        quiet <= 2'd0;
    end else begin
        backlog <= {1'b0, beyond[0]} + {1'b0, beyond[1]} + {1'b0, beyond[2]};
        if (release_class != 3'b000)
            quiet <= 2'd0;
        else if (quiet != 2'd3 && !skip_risk)
            quiet <= quiet + 2'd1;
        if (drain)
            drain <= (share != 3'b000) & (quiet != 2'd3);
        else
            drain <= (backlog > BACKLOG_LIMIT) & (quiet != 2'd3) & (stuck == 3'b000);
        stuck <= (stuck | (share & {3{drain & (quiet == 2'd3)}})) & share & ~(granted & recent);
    end
end

// data credits
// The lane counts its own data credits instead of using the buffer's counters, which assume a port's shorter loop. The
// freed words come from the buffer, which holds some back while their class is crowded.

generate
    for (d = 0; d < 3; d = d + 1) begin : data_credit
        localparam REGION = (d == 0) ? 48 : ((d == 1) ? 16 : 64);

        credit_return #(.CAPACITY(REGION), .LOOP(CREDIT_LOOP)) credits (
            .clk           (clk),
            .rst_n         (rst_n),
            .sender_active (rx_active),
            .consume       (write & (write_class == d)),
            .free          (word_freed[d]),
            .allow         (~cut),
            .pause         (1'b0),
            .credit        (in_data_credit[d])
        );
    end
endgenerate

// output register, three edges after the word enable
// A skipped read sends an empty slot and is reported at once, one edge before the slot reaches the crossbar. The
// header takes ep when its TLP was poisoned at or before the edge that read it.
reg       data_valid;
reg       data_sop;
reg       data_eop;
reg [1:0] data_class;
reg [3:0] data_sequence;
wire      data_ep;

assign data_ep = data_sop & poison_flag[data_class] & (poison_tag[4*data_class +: 4] == data_sequence);

always @(posedge clk) begin
    if (!rst_n) begin
        data_valid <= 1'b0;
        word_valid <= 1'b0;
        word_sop <= 1'b0;
        word_eop <= 1'b0;
        word_skip <= 1'b0;
    end else begin
        data_valid <= read_enable & ~read_skipped;
        word_skip <= read_enable & read_skipped;
        word_valid <= data_valid;
        word_sop <= data_valid & data_sop;
        word_eop <= data_valid & data_eop;
    end
    data_sop <= read_sop;
    data_eop <= read_eop;
    data_class <= current_class;
    data_sequence <= read_sequence[current_class];
    word_data <= {read_data[255:22], read_data[21] | data_ep, read_data[20:0]};
end

endmodule
