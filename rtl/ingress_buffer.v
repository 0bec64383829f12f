module ingress_buffer #(
    parameter HDR_QUEUE_DEPTH = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         sender_active,
    input  wire         credit_hold,
    input  wire [2:0]   tlp_open,
    output reg          drain,

    input  wire         wr_valid,
    input  wire [1:0]   wr_class,
    input  wire [255:0] wr_data,
    input  wire         rd_en,
    input  wire [1:0]   rd_class,
    input  wire         rd_discard,
    output wire         rd_skipped,
    input  wire [2:0]   rd_rewind,
    input  wire [2:0]   rd_release,
    output wire [255:0] rd_data,
    output wire [2:0]   data_credit,
    output reg          skip_risk,

    input  wire [2:0]   push,
    input  wire [64:0]  push_entry,
    input  wire [2:0]   pop,
    output wire [194:0] head,
    output wire [194:0] second,
    output wire [194:0] third,
    output wire [3*$clog2(HDR_QUEUE_DEPTH+1)-1:0] count
);

localparam COUNT_WIDTH = $clog2(HDR_QUEUE_DEPTH + 1);

// Entry fields, low to high: words 5:0, dest 8:6, drop 9, sequence 13:10,
// broadcast 14, mask 18:15, blocker 25:19, restore 64:26. Each class queue
// keeps only the fields that its class uses.
wire [18:0] posted_head;
wire [18:0] posted_second;
wire [18:0] posted_third;
wire [20:0] non_posted_head;
wire [20:0] non_posted_second;
wire [20:0] non_posted_third;
wire [59:0] completion_head;
wire [59:0] completion_second;
wire [59:0] completion_third;
wire [2:0]  ring_risk;
wire [2:0]  ring_full;
wire [2:0]  queue_full;
wire [2:0]  arriving;
wire [20:0] level;

// payload words
payload_buffer payload (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .sender_active (sender_active),
    .credit_hold   (credit_hold),
    .wr_valid      (wr_valid),
    .wr_class      (wr_class),
    .wr_data       (wr_data),
    .rd_en         (rd_en),
    .rd_class      (rd_class),
    .rd_discard    (rd_discard),
    .rd_skipped    (rd_skipped),
    .rd_data       (rd_data),
    .rd_rewind     (rd_rewind),
    .rd_release    (rd_release),
    .skip_risk     (),
    .ring_risk     (ring_risk),
    .ring_full     (ring_full),
    .level         (level),
    .freed         (),
    .data_credit   (data_credit)
);

// backlog
// A stall of the destination leaves a backlog that a sender of TLPs of two words or more cannot catch up on, and a
// backlog that keeps a third of the header slots makes a sender of mixed classes wait for header credits now and then,
// which wears it down inside later traffic. A drain starts once the unread words beyond the queued headers exceed
// HDR_QUEUE_DEPTH, which one-word TLPs never do, and holds every header credit until no class has two words or more
// unread. It also ends after three cycles without a read. Cycles with the skip warning high are not counted, because
// the arbiter grants such a source again only three cycles after its last word enable. A class that still has two
// words or more unread then is stuck, and no drain starts until every stuck class has emptied or has a TLP granted
// within 15 cycles of its last read, which a destination that takes TLPs one at a time with a slow partner never does.
// Each TLP of a stuck class holds the read port while the other classes wait, and a drain at that point would only
// stop their sender. The count is registered before it is compared.
localparam [7:0] BACKLOG_LIMIT = HDR_QUEUE_DEPTH;

wire [2:0] share = {|level[20:15], |level[13:8], |level[6:1]};
wire [6:0] beyond [0:2];
reg  [7:0] backlog;
reg  [2:0] stuck;
reg  [2:0] read_seen;
reg  [2:0] granted;
wire [2:0] recent;
reg  [1:0] quiet;

genvar c;
generate
    for (c = 0; c < 3; c = c + 1) begin : class_backlog
        wire [6:0] waiting = {{(7-COUNT_WIDTH){1'b0}}, count[COUNT_WIDTH*c +: COUNT_WIDTH]};

        reg  [3:0] read_age;

        assign beyond[c] = level[7*c +: 7] - waiting;
        assign recent[c] = (read_age != 4'd15);

        always @(posedge clk) begin
            if (!rst_n)
                read_age <= 4'd15;
            else if (read_seen[c])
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
        read_seen <= 3'b000;
        granted <= 3'b000;
        quiet <= 2'd0;
    end else begin
        backlog <= {1'b0, beyond[0]} + {1'b0, beyond[1]} + {1'b0, beyond[2]};
        read_seen <= {3{rd_en}} & {rd_class == 2'd2, rd_class == 2'd1, rd_class == 2'd0};
        granted <= pop;
        if (read_seen != 3'b000)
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

// header queues
sync_fifo #(.WIDTH(19), .DEPTH(HDR_QUEUE_DEPTH), .LATE_POP(1)) posted_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (push[0]),
    .push_data   (push_entry[18:0]),
    .pop         (pop[0]),
    .head        (posted_head),
    .second      (posted_second),
    .third       (posted_third),
    .count       (count[COUNT_WIDTH-1:0]),
    .empty       (),
    .full        (queue_full[0])
);

sync_fifo #(.WIDTH(21), .DEPTH(HDR_QUEUE_DEPTH), .LATE_POP(1)) non_posted_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (push[1]),
    .push_data   ({push_entry[25:19], push_entry[13:0]}),
    .pop         (pop[1]),
    .head        (non_posted_head),
    .second      (non_posted_second),
    .third       (non_posted_third),
    .count       (count[2*COUNT_WIDTH-1:COUNT_WIDTH]),
    .empty       (),
    .full        (queue_full[1])
);

sync_fifo #(.WIDTH(60), .DEPTH(HDR_QUEUE_DEPTH), .LATE_POP(1)) completion_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (push[2]),
    .push_data   ({push_entry[64:19], push_entry[13:0]}),
    .pop         (pop[2]),
    .head        (completion_head),
    .second      (completion_second),
    .third       (completion_third),
    .count       (count[3*COUNT_WIDTH-1:2*COUNT_WIDTH]),
    .empty       (),
    .full        (queue_full[2])
);

// skip warning
// A class whose header queue is full has no header credit out. Unless a TLP of it is being written, its next word
// reaches the buffer no sooner than three cycles after the pop that frees a slot, and a ring that is not full by then
// cannot fill before that word. Such a class warns only while one of its rings is already full.
assign arriving = tlp_open | ~queue_full;

always @(posedge clk) begin
    if (!rst_n)
        skip_risk <= 1'b0;
    else
        skip_risk <= |(ring_risk & (arriving | ring_full));
end

assign head[64:0] = {46'd0, posted_head};
assign head[129:65] = {39'd0, non_posted_head[20:14], 5'd0, non_posted_head[13:0]};
assign head[194:130] = {completion_head[59:14], 5'd0, completion_head[13:0]};
assign second[64:0] = {46'd0, posted_second};
assign second[129:65] = {39'd0, non_posted_second[20:14], 5'd0, non_posted_second[13:0]};
assign second[194:130] = {completion_second[59:14], 5'd0, completion_second[13:0]};
assign third[64:0] = {46'd0, posted_third};
assign third[129:65] = {39'd0, non_posted_third[20:14], 5'd0, non_posted_third[13:0]};
assign third[194:130] = {completion_third[59:14], 5'd0, completion_third[13:0]};

endmodule
