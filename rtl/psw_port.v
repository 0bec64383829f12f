module psw_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [9:0]   scan_in,
    output wire [9:0]   scan_out,

    input  wire         link_rx_valid,
    input  wire         link_rx_sop,
    input  wire         link_rx_eop,
    input  wire [255:0] link_rx_data,
    input  wire         link_rx_active,
    output wire         link_rx_ready,
    output wire [2:0]   link_rx_hdr_credit,
    output wire [2:0]   link_rx_data_credit,

    output wire         link_tx_valid,
    output wire         link_tx_sop,
    output wire         link_tx_eop,
    output wire [255:0] link_tx_data,
    output wire         link_tx_active,
    input  wire         link_tx_ready,
    input  wire [2:0]   link_tx_hdr_credit,
    input  wire [2:0]   link_tx_data_credit,

    output wire         fab_out_valid,
    output wire         fab_out_sop,
    output wire         fab_out_eop,
    output wire [1:0]   fab_out_class,
    output wire [255:0] fab_out_data,
    output wire         fab_out_active,
    input  wire         fab_out_ready,
    input  wire [2:0]   fab_out_hdr_credit,
    input  wire [2:0]   fab_out_data_credit,

    output wire [2:0]   sw_req_valid,
    output wire [5:0]   sw_req_dest,
    output wire [17:0]  sw_req_words,
    output wire         sw_hold,
    output wire         sw_word_valid,
    output wire         sw_word_skip,
    output wire         sw_word_sop,
    output wire         sw_word_eop,
    output wire [255:0] sw_word_data,
    output wire [2:0]   sw_hdr_credit,
    output wire [2:0]   sw_data_credit,
    output wire         sw_link_active,
    output wire         sw_fifo_credit,
    output wire         sw_np_fifo_credit,
    output wire         sw_entry_credit,
    output wire         sw_skip_risk,

    input  wire         xb_grant_valid,
    input  wire [1:0]   xb_grant_class,
    input  wire         xb_word_en,
    input  wire         xb_valid,
    input  wire         xb_sop,
    input  wire         xb_eop,
    input  wire [255:0] xb_data,
    input  wire [2:0]   xb_src,

    input  wire         cfg_req,
    input  wire         cfg_write,
    input  wire [11:0]  cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output wire         cfg_ack,
    output wire [31:0]  cfg_rdata,

    output wire         evt_rx_tlp,
    output wire         evt_tx_tlp,
    output wire         evt_unexpected,
    output wire         evt_msg_terminated,
    output wire         evt_timeout,
    output wire         evt_fab_tlp,
    output wire         evt_framing
);

localparam HDR_QUEUE_DEPTH = 6;
localparam COUNT_WIDTH = $clog2(HDR_QUEUE_DEPTH + 1);

// The flow stitches the chains, so the RTL ties them low.
assign scan_out = 10'd0;

// partition reset
reg reset_hold;

always @(posedge clk) begin
    reset_hold <= rst_n;
end

// configuration
wire [7:0]   port_segment;
wire         port_upstream;
wire         seg_present;
wire [15:0]  proxy_id;
wire [7:0]   secondary_bus;
wire [4:0]   epoch_shift;
wire [31:0]  ctrl_segment;
wire [3:0]   ctrl_upstream;
wire [255:0] window_base;
wire [255:0] window_limit;
wire         table_request;
wire         table_write;
wire         table_high;
wire [7:0]   table_segment;
wire [63:0]  table_wdata;
wire         table_done;
wire [31:0]  table_rdata;
wire         invalidate;
wire [7:0]   invalidate_segment;

// link input
wire         sender_active;
wire         credit_hold;
wire [2:0]   tlp_open;
wire         drain;
wire         word_valid;
wire [1:0]   word_class;
wire [255:0] word_data;
wire         header_valid;
wire [5:0]   header_words;
wire [3:0]   header_sequence;
wire         poison_valid;
wire [1:0]   poison_class;
wire [3:0]   poison_sequence;
wire         framing_link;

// routing
wire         table_lookup;
wire [7:0]   lookup_segment;
wire [7:0]   lookup_bus;
wire         tracker_lookup;
wire [13:0]  tracker_tag;
wire [3:0]   window_hit;
wire         id_hit;
wire [1:0]   id_port;
wire         compare_valid;
wire [15:0]  compare_requester_id;
wire [7:0]   compare_requester_segment;
wire [2:0]   compare_status;
wire [12:0]  compare_payload_bytes;
wire         compare_no_data;
wire         compare_tracked;
wire         compare_unexpected;
wire [2:0]   compare_return_port;
wire [15:0]  compare_original_requester_id;
wire [7:0]   compare_original_segment;
wire [13:0]  compare_original_tag;
wire         msg_terminated;
wire         framing_route;

// queue entries
wire         entry_valid;
wire [1:0]   entry_class;
wire [2:0]   entry_dest;
wire         entry_drop;
wire         entry_broadcast;
wire [3:0]   entry_mask;
wire [5:0]   entry_words;
wire [3:0]   entry_sequence;
wire         entry_ro;
wire [38:0]  entry_restore;
wire [2:0]   queue_push;
wire [64:0]  push_entry;
wire [2:0]   queue_pop;
wire [194:0] queue_head;
wire [194:0] queue_second;
wire [194:0] queue_third;
wire [3*COUNT_WIDTH-1:0] queue_count;

// payload reads
wire         rd_en;
wire [1:0]   rd_class;
wire         rd_discard;
wire         rd_skipped;
wire [2:0]   rd_rewind;
wire [2:0]   rd_release;
wire [255:0] rd_data;
wire [255:0] word_out;
wire         fabric_tlp;

// egress and tracker allocation
wire         alloc_request;
wire [15:0]  alloc_requester_id;
wire [7:0]   alloc_requester_segment;
wire [13:0]  alloc_tag;
wire [2:0]   alloc_return_port;
wire [12:0]  alloc_byte_count;
wire         alloc_grant;
wire         alloc_available;
wire [13:0]  alloc_new_tag;
wire [1:0]   entry_free_count;
wire         withdraw_valid;
wire [8:0]   withdraw_entry;
wire         tx_tlp;

port_cfg u_port_cfg (
    .clk                (clk),
    .rst_n              (reset_hold),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .port_segment       (port_segment),
    .port_upstream      (port_upstream),
    .seg_present        (seg_present),
    .proxy_id           (proxy_id),
    .secondary_bus      (secondary_bus),
    .epoch_shift        (epoch_shift),
    .ctrl_segment       (ctrl_segment),
    .ctrl_upstream      (ctrl_upstream),
    .window_base        (window_base),
    .window_limit       (window_limit),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_high         (table_high),
    .table_segment      (table_segment),
    .table_wdata        (table_wdata),
    .table_done         (table_done),
    .table_rdata        (table_rdata),
    .invalidate         (invalidate),
    .invalidate_segment (invalidate_segment),
    .rx_tlp             (header_valid),
    .tx_tlp             (tx_tlp),
    .msg_terminated     (msg_terminated),
    .fabric_tlp         (fabric_tlp),
    .framing_link       (framing_link),
    .framing_route      (framing_route),
    .evt_rx_tlp         (evt_rx_tlp),
    .evt_tx_tlp         (evt_tx_tlp),
    .evt_msg_terminated (evt_msg_terminated),
    .evt_fab_tlp        (evt_fab_tlp),
    .evt_framing        (evt_framing)
);

rx_stage #(.HDR_QUEUE_DEPTH(HDR_QUEUE_DEPTH)) u_rx_stage (
    .clk                (clk),
    .rst_n              (reset_hold),
    .link_rx_valid      (link_rx_valid),
    .link_rx_sop        (link_rx_sop),
    .link_rx_eop        (link_rx_eop),
    .link_rx_data       (link_rx_data),
    .link_rx_active     (link_rx_active),
    .link_rx_ready      (link_rx_ready),
    .link_rx_hdr_credit (link_rx_hdr_credit),
    .port_segment       (port_segment),
    .seg_present        (seg_present),
    .header_free        (queue_pop),
    .header_pause       (drain),
    .sender_active      (sender_active),
    .credit_hold        (credit_hold),
    .tlp_open           (tlp_open),
    .word_valid         (word_valid),
    .word_class         (word_class),
    .word_data          (word_data),
    .header_valid       (header_valid),
    .header_words       (header_words),
    .header_sequence    (header_sequence),
    .poison_valid       (poison_valid),
    .poison_class       (poison_class),
    .poison_sequence    (poison_sequence),
    .framing            (framing_link)
);

hdr_decode u_hdr_decode (
    .clk                           (clk),
    .rst_n                         (reset_hold),
    .header_valid                  (header_valid),
    .header                        (word_data),
    .header_words                  (header_words),
    .header_sequence               (header_sequence),
    .port_segment                  (port_segment),
    .port_upstream                 (port_upstream),
    .ctrl_segment                  (ctrl_segment),
    .ctrl_upstream                 (ctrl_upstream),
    .table_lookup                  (table_lookup),
    .table_segment                 (lookup_segment),
    .table_bus                     (lookup_bus),
    .tracker_lookup                (tracker_lookup),
    .tracker_tag                   (tracker_tag),
    .window_hit                    (window_hit),
    .id_hit                        (id_hit),
    .id_port                       (id_port),
    .compare_valid                 (compare_valid),
    .compare_requester_id          (compare_requester_id),
    .compare_requester_segment     (compare_requester_segment),
    .compare_status                (compare_status),
    .compare_payload_bytes         (compare_payload_bytes),
    .compare_no_data               (compare_no_data),
    .compare_tracked               (compare_tracked),
    .compare_unexpected            (compare_unexpected),
    .compare_return_port           (compare_return_port),
    .compare_original_requester_id (compare_original_requester_id),
    .compare_original_segment      (compare_original_segment),
    .compare_original_tag          (compare_original_tag),
    .entry_valid                   (entry_valid),
    .entry_class                   (entry_class),
    .entry_dest                    (entry_dest),
    .entry_drop                    (entry_drop),
    .entry_broadcast               (entry_broadcast),
    .entry_mask                    (entry_mask),
    .entry_words                   (entry_words),
    .entry_sequence                (entry_sequence),
    .entry_ro                      (entry_ro),
    .entry_restore                 (entry_restore),
    .msg_terminated                (msg_terminated),
    .framing                       (framing_route)
);

addr_route u_addr_route (
    .clk                 (clk),
    .address             (word_data[191:128]),
    .destination_segment (word_data[79:72]),
    .ctrl_segment        (ctrl_segment),
    .window_base         (window_base),
    .window_limit        (window_limit),
    .window_hit          (window_hit)
);

id_route u_id_route (
    .clk                (clk),
    .rst_n              (reset_hold),
    .lookup             (table_lookup),
    .lookup_segment     (lookup_segment),
    .lookup_bus         (lookup_bus),
    .id_hit             (id_hit),
    .id_port            (id_port),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_high         (table_high),
    .table_segment      (table_segment),
    .table_wdata        (table_wdata),
    .table_done         (table_done),
    .table_rdata        (table_rdata),
    .invalidate         (invalidate),
    .invalidate_segment (invalidate_segment)
);

xseg_tracker u_xseg_tracker (
    .clk                           (clk),
    .rst_n                         (reset_hold),
    .test_enable                   (scan_en),
    .proxy_id                      (proxy_id),
    .segment                       (port_segment),
    .epoch_shift                   (epoch_shift),
    .lookup_valid                  (tracker_lookup),
    .lookup_tag                    (tracker_tag),
    .compare_valid                 (compare_valid),
    .compare_requester_id          (compare_requester_id),
    .compare_requester_segment     (compare_requester_segment),
    .compare_status                (compare_status),
    .compare_payload_bytes         (compare_payload_bytes),
    .compare_no_data               (compare_no_data),
    .compare_tracked               (compare_tracked),
    .compare_unexpected            (compare_unexpected),
    .compare_return_port           (compare_return_port),
    .compare_original_requester_id (compare_original_requester_id),
    .compare_original_segment      (compare_original_segment),
    .compare_original_tag          (compare_original_tag),
    .compare_last                  (),
    .alloc_request                 (alloc_request),
    .alloc_requester_id            (alloc_requester_id),
    .alloc_requester_segment       (alloc_requester_segment),
    .alloc_tag                     (alloc_tag),
    .alloc_return_port             (alloc_return_port),
    .alloc_byte_count              (alloc_byte_count),
    .alloc_grant                   (alloc_grant),
    .alloc_available               (alloc_available),
    .alloc_new_tag                 (alloc_new_tag),
    .withdraw_valid                (withdraw_valid),
    .withdraw_entry                (withdraw_entry),
    .entry_free_count              (entry_free_count),
    .aged_out                      (evt_timeout),
    .unexpected                    (evt_unexpected)
);

ingress_buffer #(.HDR_QUEUE_DEPTH(HDR_QUEUE_DEPTH)) u_ingress_buffer (
    .clk           (clk),
    .rst_n         (reset_hold),
    .test_enable   (scan_en),
    .sender_active (sender_active),
    .credit_hold   (credit_hold),
    .tlp_open      (tlp_open),
    .drain         (drain),
    .wr_valid      (word_valid),
    .wr_class      (word_class),
    .wr_data       (word_data),
    .rd_en         (rd_en),
    .rd_class      (rd_class),
    .rd_discard    (rd_discard),
    .rd_skipped    (rd_skipped),
    .rd_rewind     (rd_rewind),
    .rd_release    (rd_release),
    .rd_data       (rd_data),
    .data_credit   (link_rx_data_credit),
    .skip_risk     (sw_skip_risk),
    .push          (queue_push),
    .push_entry    (push_entry),
    .pop           (queue_pop),
    .head          (queue_head),
    .second        (queue_second),
    .third         (queue_third),
    .count         (queue_count)
);

port_sched #(.HDR_QUEUE_DEPTH(HDR_QUEUE_DEPTH)) u_port_sched (
    .clk                 (clk),
    .rst_n               (reset_hold),
    .entry_valid         (entry_valid),
    .entry_class         (entry_class),
    .entry_dest          (entry_dest),
    .entry_drop          (entry_drop),
    .entry_broadcast     (entry_broadcast),
    .entry_mask          (entry_mask),
    .entry_words         (entry_words),
    .entry_sequence      (entry_sequence),
    .entry_ro            (entry_ro),
    .entry_restore       (entry_restore),
    .push                (queue_push),
    .push_entry          (push_entry),
    .pop                 (queue_pop),
    .head                (queue_head),
    .second              (queue_second),
    .third               (queue_third),
    .count               (queue_count),
    .rd_en               (rd_en),
    .rd_class            (rd_class),
    .rd_discard          (rd_discard),
    .rd_skipped          (rd_skipped),
    .skip_risk           (sw_skip_risk),
    .rd_rewind           (rd_rewind),
    .rd_release          (rd_release),
    .rd_data             (rd_data),
    .header_valid        (header_valid),
    .header_class        (word_class),
    .header_sequence     (header_sequence),
    .poison_valid        (poison_valid),
    .poison_class        (poison_class),
    .poison_sequence     (poison_sequence),
    .sw_req_valid        (sw_req_valid),
    .sw_req_dest         (sw_req_dest),
    .sw_req_words        (sw_req_words),
    .sw_hold             (sw_hold),
    .sw_word_valid       (sw_word_valid),
    .sw_word_skip        (sw_word_skip),
    .sw_word_sop         (sw_word_sop),
    .sw_word_eop         (sw_word_eop),
    .word_data           (word_out),
    .xb_grant_valid      (xb_grant_valid),
    .xb_grant_class      (xb_grant_class),
    .xb_word_en          (xb_word_en),
    .fab_out_valid       (fab_out_valid),
    .fab_out_sop         (fab_out_sop),
    .fab_out_eop         (fab_out_eop),
    .fab_out_class       (fab_out_class),
    .fab_out_active      (fab_out_active),
    .fab_out_ready       (fab_out_ready),
    .fab_out_hdr_credit  (fab_out_hdr_credit),
    .fab_out_data_credit (fab_out_data_credit),
    .fabric_tlp          (fabric_tlp)
);

// One output register serves both word streams, because the read port sends to only one of them at a time.
assign sw_word_data = word_out;
assign fab_out_data = word_out;

egress_fmt u_egress_fmt (
    .clk                     (clk),
    .rst_n                   (reset_hold),
    .test_enable             (scan_en),
    .xb_valid                (xb_valid),
    .xb_sop                  (xb_sop),
    .xb_eop                  (xb_eop),
    .xb_data                 (xb_data),
    .xb_src                  (xb_src),
    .link_tx_valid           (link_tx_valid),
    .link_tx_sop             (link_tx_sop),
    .link_tx_eop             (link_tx_eop),
    .link_tx_data            (link_tx_data),
    .link_tx_active          (link_tx_active),
    .link_tx_ready           (link_tx_ready),
    .link_tx_hdr_credit      (link_tx_hdr_credit),
    .link_tx_data_credit     (link_tx_data_credit),
    .sw_hdr_credit           (sw_hdr_credit),
    .sw_data_credit          (sw_data_credit),
    .sw_link_active          (sw_link_active),
    .sw_fifo_credit          (sw_fifo_credit),
    .sw_np_fifo_credit       (sw_np_fifo_credit),
    .sw_entry_credit         (sw_entry_credit),
    .port_segment            (port_segment),
    .proxy_id                (proxy_id),
    .secondary_bus           (secondary_bus),
    .alloc_request           (alloc_request),
    .alloc_requester_id      (alloc_requester_id),
    .alloc_requester_segment (alloc_requester_segment),
    .alloc_tag               (alloc_tag),
    .alloc_return_port       (alloc_return_port),
    .alloc_byte_count        (alloc_byte_count),
    .alloc_grant             (alloc_grant),
    .alloc_available         (alloc_available),
    .alloc_new_tag           (alloc_new_tag),
    .entry_free_count        (entry_free_count),
    .withdraw_valid          (withdraw_valid),
    .withdraw_entry          (withdraw_entry),
    .tx_tlp                  (tx_tlp)
);

endmodule
