module egress_arb (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [23:0]  request,
    input  wire [143:0] request_words,
    input  wire [7:0]   source_ready,
    input  wire [7:0]   source_skip,
    input  wire [7:0]   source_risk,
    input  wire         link_active,
    input  wire [2:0]   hdr_credit,
    input  wire [2:0]   data_credit,
    input  wire         fifo_credit,
    input  wire         np_fifo_credit,
    input  wire         entry_credit,
    output wire [2:0]   class_ready,
    output wire         free,
    output wire         holding,
    output wire         choice_valid,
    output wire [7:0]   choice_source,
    output wire [1:0]   choice_class,
    output reg  [7:0]   source,
    output wire         word_en,
    output reg  [7:0]   select_source,
    output reg  [9:0]   entry_count,
    output reg  [3:0]   fifo_count
);

localparam NONPOSTED = 1;
localparam NP_WORDS = 9;

// credit inputs
reg        link_up;
reg  [2:0] hdr_pulse;
reg  [2:0] data_pulse;
reg        fifo_pulse;
reg        np_fifo_pulse;
reg        entry_pulse;

always @(posedge clk) begin
    if (!rst_n) begin
        link_up <= 1'b0;
        hdr_pulse <= 3'd0;
        data_pulse <= 3'd0;
        fifo_pulse <= 1'b0;
        np_fifo_pulse <= 1'b0;
        entry_pulse <= 1'b0;
    end else begin
        link_up <= link_active;
        hdr_pulse <= hdr_credit;
        data_pulse <= data_credit;
        fifo_pulse <= fifo_credit;
        np_fifo_pulse <= np_fifo_credit;
        entry_pulse <= entry_credit;
    end
end

// grant register
reg        grant_valid;
reg  [1:0] grant_class;
reg  [7:0] grant_source;
reg  [5:0] grant_words;

// link credits, taken one edge after the grant register
reg  [7:0]  hdr_count [0:2];
reg  [11:0] data_count [0:2];
reg  [2:0]  hdr_ok;
reg         entry_ok;
reg         fifo_ok;
wire [2:0]  take;
wire [9:0]  entry_next;
wire [3:0]  fifo_next;

genvar c;
genvar s;
generate
    for (c = 0; c < 3; c = c + 1) begin : credit
        wire [7:0]  hdr_next;
        wire [11:0] data_next;

        assign take[c] = grant_valid & (grant_class == c);
        assign hdr_next = hdr_count[c] - {7'd0, take[c]} + {7'd0, hdr_pulse[c]};
        assign data_next = data_count[c] - (take[c] ? {6'd0, grant_words} : 12'd0) + {11'd0, data_pulse[c]};

        always @(posedge clk) begin
            if (!rst_n || !link_up) begin
                hdr_count[c] <= 8'd0;
                data_count[c] <= 12'd0;
                hdr_ok[c] <= 1'b0;
            end else begin
                hdr_count[c] <= hdr_next;
                data_count[c] <= data_next;
                hdr_ok[c] <= (hdr_next != 8'd0);
            end
        end
    end
endgenerate

// egress fifo and tracker entry credits
reg  [7:0]  stage_source [0:1];
reg         entry_refund;
wire        skipped;
wire        returned;

// A skipped or flushed word never enters the FIFO, so its word credit comes back two cycles after its word enable.
assign entry_next = entry_count - {9'd0, take[NONPOSTED]} + {9'd0, entry_pulse} + {9'd0, entry_refund};
assign fifo_next = fifo_count - {3'd0, word_en} + {3'd0, fifo_pulse} + {3'd0, returned};

always @(posedge clk) begin
    if (!rst_n) begin
        entry_count <= 10'd512;
        entry_ok <= 1'b1;
        fifo_count <= 4'd12;
        fifo_ok <= 1'b1;
    end else begin
        entry_count <= entry_next;
        entry_ok <= (entry_next != 10'd0);
        fifo_count <= fifo_next;
        fifo_ok <= (fifo_next != 4'd0);
    end
end

// non-posted words in the fifo
// A non-posted request is granted only while the non-posted words granted and not yet gone from the fifo stay within
// NP_WORDS with its own, so that requests waiting for a tracker entry leave 3 words to the other classes. A longer
// request is granted alone. The return pulse counts in its own cycle, because the second word of a two-word request
// returns ten cycles after its grant, and only then do 9 words keep such requests at one word a cycle.
reg  [5:0] np_words;
reg  [5:0] np_room;
reg  [5:0] np_room_freed;
wire       np_returned;
wire [5:0] np_taken;
wire [5:0] np_words_next;

function [5:0] room;
    input [5:0] words;
    begin
        if (words == 6'd0)
            room = 6'd63;
        else if (words < NP_WORDS)
            room = NP_WORDS - words;
        else
            room = 6'd0;
    end
endfunction

assign np_taken = take[NONPOSTED] ? grant_words : 6'd0;
assign np_words_next = np_words + np_taken - {5'd0, np_fifo_pulse} - {5'd0, np_returned};

always @(posedge clk) begin
    if (!rst_n) begin
        np_words <= 6'd0;
        np_room <= 6'd63;
        np_room_freed <= 6'd63;
    end else begin
        np_words <= np_words_next;
        np_room <= room(np_words_next);
        np_room_freed <= room(np_words_next - 6'd1);
    end
end

assign class_ready[0] = link_up & hdr_ok[0];
assign class_ready[1] = link_up & hdr_ok[1] & entry_ok;
assign class_ready[2] = link_up & hdr_ok[2];

// eligibility
wire [23:0] eligible;
wire [23:0] single;

generate
    for (c = 0; c < 3; c = c + 1) begin : check
        wire upper = |data_count[c][11:6];

        for (s = 0; s < 8; s = s + 1) begin : by_source
            wire [5:0] words = request_words[6*(8*c+s) +: 6];
            wire       fits = (c != NONPOSTED) | ((np_fifo_pulse ? np_room_freed : np_room) >= words);

            assign eligible[8*c+s] = request[8*c+s] & source_ready[s] & class_ready[c] & (upper | (data_count[c][5:0] >= words)) & fits;
            assign single[8*c+s] = (words == 6'd1);
        end
    end
endgenerate

// round robin within each class and over the classes
reg  [7:0]  source_after [0:2];
reg  [2:0]  class_after;
wire [23:0] class_winner;
wire [2:0]  class_any;
wire [2:0]  class_choice;
reg  [17:0] class_words;
wire [2:0]  class_single;
integer     class_index;
integer     source_index;

generate
    for (c = 0; c < 3; c = c + 1) begin : pick
        switch_round_robin #(.WIDTH(8)) source_pick (
            .request (eligible[8*c +: 8]),
            .after   (source_after[c]),
            .grant   (class_winner[8*c +: 8])
        );

        assign class_any[c] = |eligible[8*c +: 8];
        assign class_single[c] = |(class_winner[8*c +: 8] & single[8*c +: 8]);
    end
endgenerate

always @(*) begin
    class_words = 18'd0;
    for (class_index = 0; class_index < 3; class_index = class_index + 1)
        for (source_index = 0; source_index < 8; source_index = source_index + 1)
            class_words[6*class_index +: 6] = class_words[6*class_index +: 6] | ({6{class_winner[8*class_index+source_index]}} & request_words[6*(8*class_index+source_index) +: 6]);
end

switch_round_robin #(.WIDTH(3)) class_pick (
    .request (class_any),
    .after   (class_after),
    .grant   (class_choice)
);

wire [5:0] choice_words;
wire       choice_single;

assign choice_valid = |class_any;
assign choice_class = {class_choice[2], class_choice[1]};
assign choice_source = ({8{class_choice[0]}} & class_winner[7:0]) | ({8{class_choice[1]}} & class_winner[15:8]) | ({8{class_choice[2]}} & class_winner[23:16]);
assign choice_words = ({6{class_choice[0]}} & class_words[5:0]) | ({6{class_choice[1]}} & class_words[11:6]) | ({6{class_choice[2]}} & class_words[17:12]);
assign choice_single = |(class_choice & class_single);

// word enables of the granted tlp
// A skip is reported two cycles after its word enable and adds one word enable. The destination is released at the
// last word enable only while the source cannot skip (fast), and otherwise once every word enable is confirmed (idle).
reg       busy;
reg       last;
reg [5:0] remaining;
reg       fast;
reg       idle;
reg       enabled;
wire      busy_next;
wire      fast_next;

assign word_en = busy & fifo_ok;
assign free = (idle | (last & fast & fifo_ok)) & ~grant_valid;
assign holding = ~(idle | (last & fast & fifo_ok));
assign skipped = |(stage_source[1] & source_skip);
assign busy_next = choice_valid | (busy & ~(word_en & last & ~skipped)) | skipped;
assign fast_next = ~|(source_risk & source);

always @(posedge clk) begin
    grant_class <= choice_class;
    grant_source <= choice_source;
    grant_words <= choice_words;

    if (choice_valid) begin
        source <= choice_source;
        remaining <= choice_words;
        last <= choice_single;
    end else if (word_en && !skipped) begin
        remaining <= remaining - 6'd1;
        last <= (remaining == 6'd2);
    end else if (skipped && !word_en) begin
        remaining <= remaining + 6'd1;
        last <= (remaining == 6'd0);
    end
end

// pointers move one edge after the grant, while the destination is held off
wire [7:0] source_above;
wire [2:0] class_above;

assign source_above = {|grant_source[6:0], |grant_source[5:0], |grant_source[4:0], |grant_source[3:0], |grant_source[2:0], |grant_source[1:0], grant_source[0], 1'b0};
assign class_above = {take[1] | take[0], take[0], 1'b0};

always @(posedge clk) begin
    if (!rst_n) begin
        grant_valid <= 1'b0;
        busy <= 1'b0;
        enabled <= 1'b0;
        fast <= 1'b0;
        idle <= 1'b1;
        class_after <= 3'd0;
        source_after[0] <= 8'd0;
        source_after[1] <= 8'd0;
        source_after[2] <= 8'd0;
    end else begin
        grant_valid <= choice_valid;
        busy <= busy_next;
        enabled <= word_en;
        fast <= fast_next;
        idle <= ~busy_next & (fast_next | ~(word_en | enabled));

        if (grant_valid) begin
            class_after <= class_above;
            source_after[grant_class] <= source_above;
        end
    end
end

// words granted before a fall of the link
// Every word of a TLP granted before a cycle with link_up low is flushed here instead of being selected, so the port
// never sends it on the new credits. The egress drops the words that passed this point before the fall. A non-posted
// request whose header is flushed returns its tracker entry credit from here.
reg        lost;
reg        current_np;
reg        current_first;
reg  [1:0] stage_lost;
reg  [1:0] stage_np;
reg  [1:0] stage_first;
reg        header_seek;
wire       staged;
wire       flushed;
wire       header_read;

assign staged = |stage_source[1];
assign flushed = stage_lost[1] | ~link_up;
assign returned = skipped | (staged & flushed);
assign header_read = staged & ~skipped & (stage_first[1] | header_seek);
assign np_returned = staged & flushed & ~skipped & stage_np[1];

always @(posedge clk) begin
    if (choice_valid)
        current_np <= (choice_class == NONPOSTED);
    stage_np[0] <= current_np;
    stage_np[1] <= stage_np[0];
end

// crossbar select, three edges after the word enable
always @(posedge clk) begin
    if (!rst_n) begin
        stage_source[0] <= 8'd0;
        stage_source[1] <= 8'd0;
        select_source <= 8'd0;
        lost <= 1'b0;
        current_first <= 1'b0;
        stage_lost <= 2'd0;
        stage_first <= 2'd0;
        header_seek <= 1'b0;
        entry_refund <= 1'b0;
    end else begin
        stage_source[0] <= source & {8{word_en}};
        stage_source[1] <= stage_source[0];
        select_source <= stage_source[1] & {8{~flushed}};
        lost <= ~choice_valid & (lost | ~link_up);
        current_first <= choice_valid | (current_first & ~word_en);
        stage_lost[0] <= lost | ~link_up;
        stage_lost[1] <= stage_lost[0] | ~link_up;
        stage_first[0] <= current_first & word_en;
        stage_first[1] <= stage_first[0];
        if (staged)
            header_seek <= (stage_first[1] | header_seek) & skipped;
        entry_refund <= header_read & flushed & stage_np[1];
    end
end

endmodule
