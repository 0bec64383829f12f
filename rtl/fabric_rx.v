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

// tlp assembly and completion of a tlp cut short
reg         in_tlp;
reg         filling;
reg  [5:0]  word_count;
reg  [5:0]  expected_words;
reg  [1:0]  tlp_class;
reg  [1:0]  tlp_dest;
reg         tlp_ro;
reg         tlp_ido;
reg  [15:0] tlp_requester;
reg         tlp_ep;
wire        cut;
wire        accept;
wire        fill_write;
wire        fill_end;
wire        sender_active;

// once the sender drops active inside a tlp, zero words are written up to the header length even if active returns
assign cut = in_tlp & (filling | ~rx_active);
assign accept = rx_valid & rx_active & ~cut;
assign fill_write = cut & (word_count < expected_words);
assign fill_end = cut & ~((word_count + 6'd1) < expected_words);
assign sender_active = rx_active & ~cut;

always @(posedge clk) begin
    if (!rst_n) begin
        in_tlp <= 1'b0;
        filling <= 1'b0;
        tlp_received <= 1'b0;
    end else begin
        if (accept & rx_sop)
            in_tlp <= ~rx_eop;
        else if ((accept & rx_eop) | fill_end)
            in_tlp <= 1'b0;

        filling <= cut & ~fill_end;
        tlp_received <= (accept & rx_eop & (rx_sop | in_tlp)) | fill_end;
    end

    if (accept & rx_sop) begin
        word_count <= 6'd1;
        expected_words <= header_expected;
        tlp_class <= rx_class;
        tlp_dest <= rx_dest;
        tlp_ro <= rx_data[22];
        tlp_ido <= rx_data[23];
        tlp_requester <= rx_data[47:32];
        tlp_ep <= 1'b0;
    end else if (accept | fill_write) begin
        word_count <= word_count + 6'd1;
    end

    if (fill_end)
        tlp_ep <= 1'b1;
end

// posted ordering state per destination
reg  [4:0]  posted_arrived;
reg  [4:0]  posted_granted;
reg  [4:0]  posted_last [0:3];
reg  [15:0] posted_requester [0:3];
reg  [3:0]  posted_uniform;
wire [4:0]  posted_waiting;
wire [3:0]  posted_pending;
wire        posted_push;
wire        posted_grant;

assign posted_waiting = posted_arrived - posted_granted;
assign posted_push = tlp_received & (tlp_class == POSTED);
assign posted_grant = grant_valid & (grant_class == POSTED);

genvar d;
generate
    for (d = 0; d < 4; d = d + 1) begin : posted
        wire [4:0] distance = posted_last[d] - posted_granted;

        assign posted_pending[d] = (distance < posted_waiting);

        always @(posedge clk) begin
            if (!rst_n) begin
                posted_last[d] <= 5'd0;
                posted_uniform[d] <= 1'b0;
            end else if (posted_push & (tlp_dest == d)) begin
                posted_last[d] <= posted_arrived;
                posted_uniform[d] <= ~posted_pending[d] | (posted_uniform[d] & (posted_requester[d] == tlp_requester));
            end
        end

        always @(posedge clk) begin
            if (posted_push & (tlp_dest == d))
                posted_requester[d] <= tlp_requester;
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

// an np or cpl waits for the youngest pending posted request to its destination, unless ro allows passing, or ido
// with a requester that differs from every pending posted request there
wire       passing;
wire       blocking;
wire [4:0] stamp;

assign passing = tlp_ido & posted_uniform[tlp_dest] & (posted_requester[tlp_dest] != tlp_requester);
assign blocking = posted_pending[tlp_dest] & ~tlp_ro & ~passing;
assign stamp = posted_last[tlp_dest];

// header queues
wire [2:0]  queue_empty;
wire [2:0]  queue_pop;
wire [2:0]  issued_full;
wire [2:0]  blocked;
wire [44:0] queue_head;

generate
    for (d = 0; d < 3; d = d + 1) begin : header
        wire [14:0] head;
        wire        push = tlp_received & (tlp_class == d);

        if (d == 0) begin : posted_queue
            wire [8:0] posted_head;

            sync_fifo #(.WIDTH(9), .DEPTH(HDR_QUEUE_DEPTH)) queue (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .push        (push),
                .push_data   ({tlp_ep, tlp_dest, word_count}),
                .pop         (queue_pop[d]),
                .head        (posted_head),
                .second      (),
                .count       (),
                .empty       (queue_empty[d]),
                .full        ()
            );

            assign head = {6'd0, posted_head};
            assign blocked[d] = 1'b0;
        end else begin : ordered_queue
            wire [14:0] ordered_head;
            wire [4:0] distance;

            sync_fifo #(.WIDTH(15), .DEPTH(HDR_QUEUE_DEPTH)) queue (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .push        (push),
                .push_data   ({blocking, stamp, tlp_ep, tlp_dest, word_count}),
                .pop         (queue_pop[d]),
                .head        (ordered_head),
                .second      (),
                .count       (),
                .empty       (queue_empty[d]),
                .full        ()
            );

            assign head = ordered_head;
            assign distance = ordered_head[13:9] - posted_granted;
            assign blocked[d] = ordered_head[14] & (distance < posted_waiting);
        end

        // requests into the switch, two per class at most
        assign req_valid[d] = ~queue_empty[d] & ~issued_full[d] & ~blocked[d];
        assign queue_pop[d] = req_valid[d];
        assign req_dest[2*d +: 2] = head[7:6];
        assign req_words[6*d +: 6] = head[5:0];
        assign queue_head[15*d +: 15] = head;
    end
endgenerate

// header credits
generate
    for (d = 0; d < 3; d = d + 1) begin : header_credit
        credit_return #(.CAPACITY(HDR_QUEUE_DEPTH)) credits (
            .clk           (clk),
            .rst_n         (rst_n),
            .sender_active (sender_active),
            .consume       (accept & rx_sop & (rx_class == d)),
            .free          (queue_pop[d]),
            .allow         (1'b1),
            .credit        (in_hdr_credit[d])
        );
    end
endgenerate

// issued requests, popped at each grant
wire [20:0] issued_head;

generate
    for (d = 0; d < 3; d = d + 1) begin : issued
        switch_request_queue #(.WIDTH(7)) queue (
            .clk        (clk),
            .rst_n      (rst_n),
            .push       (req_valid[d]),
            .push_data  ({queue_head[15*d+8], queue_head[15*d +: 6]}),
            .pop        (grant_valid & (grant_class == d)),
            .head       (issued_head[7*d +: 7]),
            .head_valid (),
            .full       (issued_full[d])
        );
    end
endgenerate

// granted tlp, read one edge after each word enable
reg       read_enable;
wire      read_skipped;
reg [1:0] current_class;
reg [5:0] current_remaining;
reg       current_first;
reg       current_ep;
wire [6:0] granted;
wire       read_sop;
wire       read_eop;

assign granted = issued_head[7*grant_class +: 7];
assign read_sop = current_first;
assign read_eop = (current_remaining == 6'd1);

always @(posedge clk) begin
    if (!rst_n)
        read_enable <= 1'b0;
    else
        read_enable <= word_en;

    if (grant_valid) begin
        current_class <= grant_class;
        current_remaining <= granted[5:0];
        current_ep <= granted[6];
        current_first <= 1'b1;
    end else if (read_enable && !read_skipped) begin
        current_remaining <= current_remaining - 6'd1;
        current_first <= 1'b0;
    end
end

// payload buffer
wire [255:0] read_data;
wire [2:0]   release_class;

assign release_class[0] = read_enable & read_eop & (current_class == 2'd0);
assign release_class[1] = read_enable & read_eop & (current_class == 2'd1);
assign release_class[2] = read_enable & read_eop & (current_class == 2'd2);

payload_buffer buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .sender_active (sender_active),
    .wr_valid      (accept | fill_write),
    .wr_class      (accept ? rx_class : tlp_class),
    .wr_data       (rx_data & {256{rx_active}}),
    .rd_en         (read_enable),
    .rd_class      (current_class),
    .rd_discard    (1'b0),
    .rd_skipped    (read_skipped),
    .rd_data       (read_data),
    .rd_rewind     (3'd0),
    .rd_release    (release_class),
    .skip_risk     (skip_risk),
    .level         (),
    .data_credit   (in_data_credit)
);

// output register, three edges after the word enable
// A skipped read sends an empty slot and is reported at once, one edge before the slot reaches the crossbar.
reg data_valid;
reg data_sop;
reg data_eop;
reg data_ep;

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
    data_ep <= current_ep & read_sop;
    word_data <= {read_data[255:22], read_data[21] | data_ep, read_data[20:0]};
end

endmodule
