module rx_stage #(
    parameter HDR_QUEUE_DEPTH = 6
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         link_rx_valid,
    input  wire         link_rx_sop,
    input  wire         link_rx_eop,
    input  wire [255:0] link_rx_data,
    input  wire         link_rx_active,
    output reg          link_rx_ready,
    output wire [2:0]   link_rx_hdr_credit,

    input  wire [7:0]   port_segment,
    input  wire         seg_present,
    input  wire [2:0]   header_free,
    input  wire         header_pause,

    output reg          sender_active,
    output reg          credit_hold,
    output wire [2:0]   tlp_open,
    output wire         word_valid,
    output wire [1:0]   word_class,
    output wire [255:0] word_data,
    output wire         header_valid,
    output wire [5:0]   header_words,
    output wire [3:0]   header_sequence,
    output wire         poison_valid,
    output wire [1:0]   poison_class,
    output wire [3:0]   poison_sequence,
    output wire         framing
);

reg         input_valid;
reg         input_sop;
reg         input_eop;
reg [255:0] input_data;
reg         in_tlp;
reg [5:0]   remaining;
reg [1:0]   tlp_class;
reg [3:0]   tlp_sequence;
reg         tlp_poisoned;
reg         framing_seen;
reg         zeroing;
reg [3:0]   sequence_posted;
reg [3:0]   sequence_non_posted;
reg [3:0]   sequence_completion;

wire [15:0] segment_field;
wire [1:0]  decoded_class;
wire        has_data;
wire [9:0]  length;
wire [5:0]  payload_words;
wire        start;
wire        fill;
wire        stray;
wire        early_eop;
wire        late_eop;
wire        sop_inside;
wire        gap;
wire        zero_word;
wire        framing_event;
wire        poison_event;
wire        in_tlp_next;

// input register
assign segment_field = (link_rx_sop & ~seg_present) ? {port_segment, port_segment} : link_rx_data[79:64];

// When active falls inside a TLP, credit_hold stays high until the zero words of that TLP are written, even if active
// is back before, because credits returned earlier would count buffer space that the fill still takes. The credit
// counters see active as it is, so a pulse that reaches a sender which is active again stays outstanding.
always @(posedge clk) begin
    if (!rst_n) begin
        input_valid <= 1'b0;
        sender_active <= 1'b0;
        credit_hold <= 1'b0;
        link_rx_ready <= 1'b0;
    end else begin
        input_valid <= link_rx_valid & link_rx_ready;
        sender_active <= link_rx_active;
        credit_hold <= in_tlp_next & (credit_hold | ~sender_active);
        link_rx_ready <= 1'b1;
    end
end

always @(posedge clk) begin
    input_sop <= link_rx_sop;
    input_eop <= link_rx_eop;
    input_data <= {link_rx_data[255:80], segment_field, link_rx_data[63:0]};
end

// header length
port_type_decode type_decode (
    .fmt_type      (input_data[7:0]),
    .tlp_class     (decoded_class),
    .has_data      (has_data),
    .completion    (),
    .id_routed     (),
    .type1         (),
    .message       (),
    .message_route ()
);

// A length above 256 doublewords is cut to 32 payload words so that the queue entry stays in range.
assign length = input_data[17:8];
assign payload_words = ~has_data ? 6'd0 : ((length > 10'd256) ? 6'd32 : length[8:3] + {5'd0, |length[2:0]});
assign header_words = payload_words + 6'd1;

// word framing
// Every position of an accepted TLP is written, so reads never overtake writes. From a missing word or a sop inside the
// TLP, and from the position after an early eop, every position is written as zero up to the header length, because the
// words that the sender sends later no longer belong to those positions.
assign start = input_valid & input_sop & ~in_tlp;
assign fill = in_tlp & ~input_valid;
assign stray = input_valid & ~input_sop & ~in_tlp;
assign early_eop = input_valid & input_eop & ((in_tlp & (remaining != 6'd1)) | (start & (payload_words != 6'd0)));
assign late_eop = input_valid & ~input_eop & ((in_tlp & (remaining == 6'd1)) | (start & (payload_words == 6'd0)));
assign sop_inside = in_tlp & input_valid & input_sop;
assign gap = fill & sender_active & ~credit_hold;
assign in_tlp_next = start ? (payload_words != 6'd0) : (in_tlp & (remaining != 6'd1));

assign word_valid = start | in_tlp;
assign word_class = start ? decoded_class : tlp_class;
assign zero_word = in_tlp & (~input_valid | input_sop | zeroing);
assign word_data = zero_word ? 256'd0 : input_data;
assign header_valid = start;
assign header_sequence = decoded_class[1] ? sequence_completion : (decoded_class[0] ? sequence_non_posted : sequence_posted);
assign tlp_open = {3{in_tlp}} & {tlp_class == 2'd2, tlp_class == 2'd1, tlp_class == 2'd0};

// A TLP is poisoned at the first word that breaks its framing: a missing word, an eop or sop inside it, or a missing eop.
assign poison_event = fill | early_eop | late_eop | sop_inside;
assign poison_valid = poison_event & (start | ~tlp_poisoned);
assign poison_class = start ? decoded_class : tlp_class;
assign poison_sequence = start ? header_sequence : tlp_sequence;

// one framing error per TLP, and one per run of stray words
assign framing_event = stray | early_eop | late_eop | sop_inside | gap;
assign framing = framing_event & (start | ~framing_seen);

always @(posedge clk) begin
    if (!rst_n) begin
        in_tlp <= 1'b0;
        remaining <= 6'd0;
        tlp_class <= 2'd0;
        tlp_sequence <= 4'd0;
        tlp_poisoned <= 1'b0;
        framing_seen <= 1'b0;
        zeroing <= 1'b0;
        sequence_posted <= 4'd0;
        sequence_non_posted <= 4'd0;
        sequence_completion <= 4'd0;
    end else begin
        in_tlp <= in_tlp_next;

        if (start) begin
            remaining <= payload_words;
            tlp_class <= decoded_class;
            tlp_sequence <= header_sequence;
            tlp_poisoned <= poison_event;
            zeroing <= input_eop;
        end else if (in_tlp) begin
            remaining <= remaining - 6'd1;
            tlp_poisoned <= tlp_poisoned | poison_event;
            zeroing <= zero_word | input_eop;
        end

        if (start)
            framing_seen <= framing_event;
        else
            framing_seen <= framing_seen | framing_event;

        if (start && decoded_class == 2'd0)
            sequence_posted <= sequence_posted + 4'd1;
        if (start && decoded_class == 2'd1)
            sequence_non_posted <= sequence_non_posted + 4'd1;
        if (start && decoded_class == 2'd2)
            sequence_completion <= sequence_completion + 4'd1;
    end
end

// header credits
genvar c;
generate
    for (c = 0; c < 3; c = c + 1) begin : header_credit
        credit_return #(.CAPACITY(HDR_QUEUE_DEPTH)) queue_credit (
            .clk           (clk),
            .rst_n         (rst_n),
            .sender_active (sender_active),
            .consume       (start && decoded_class == c),
            .free          (header_free[c]),
            .allow         (~credit_hold),
            .pause         (header_pause),
            .credit        (link_rx_hdr_credit[c])
        );
    end
endgenerate

endmodule
