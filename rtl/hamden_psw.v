module hamden_psw (
    input  wire          clk,
    input  wire          axi_clk,
    input  wire          rst_n,
    input  wire          axi_rst_n,

    input  wire          link0_rx_valid,
    input  wire          link0_rx_sop,
    input  wire          link0_rx_eop,
    input  wire [255:0]  link0_rx_data,
    input  wire          link0_rx_active,
    output wire          link0_rx_ready,
    output wire [2:0]    link0_rx_hdr_credit,
    output wire [2:0]    link0_rx_data_credit,

    output wire          link0_tx_valid,
    output wire          link0_tx_sop,
    output wire          link0_tx_eop,
    output wire [255:0]  link0_tx_data,
    output wire          link0_tx_active,
    input  wire          link0_tx_ready,
    input  wire [2:0]    link0_tx_hdr_credit,
    input  wire [2:0]    link0_tx_data_credit,

    input  wire          link1_rx_valid,
    input  wire          link1_rx_sop,
    input  wire          link1_rx_eop,
    input  wire [255:0]  link1_rx_data,
    input  wire          link1_rx_active,
    output wire          link1_rx_ready,
    output wire [2:0]    link1_rx_hdr_credit,
    output wire [2:0]    link1_rx_data_credit,

    output wire          link1_tx_valid,
    output wire          link1_tx_sop,
    output wire          link1_tx_eop,
    output wire [255:0]  link1_tx_data,
    output wire          link1_tx_active,
    input  wire          link1_tx_ready,
    input  wire [2:0]    link1_tx_hdr_credit,
    input  wire [2:0]    link1_tx_data_credit,

    input  wire          link2_rx_valid,
    input  wire          link2_rx_sop,
    input  wire          link2_rx_eop,
    input  wire [255:0]  link2_rx_data,
    input  wire          link2_rx_active,
    output wire          link2_rx_ready,
    output wire [2:0]    link2_rx_hdr_credit,
    output wire [2:0]    link2_rx_data_credit,

    output wire          link2_tx_valid,
    output wire          link2_tx_sop,
    output wire          link2_tx_eop,
    output wire [255:0]  link2_tx_data,
    output wire          link2_tx_active,
    input  wire          link2_tx_ready,
    input  wire [2:0]    link2_tx_hdr_credit,
    input  wire [2:0]    link2_tx_data_credit,

    input  wire          link3_rx_valid,
    input  wire          link3_rx_sop,
    input  wire          link3_rx_eop,
    input  wire [255:0]  link3_rx_data,
    input  wire          link3_rx_active,
    output wire          link3_rx_ready,
    output wire [2:0]    link3_rx_hdr_credit,
    output wire [2:0]    link3_rx_data_credit,

    output wire          link3_tx_valid,
    output wire          link3_tx_sop,
    output wire          link3_tx_eop,
    output wire [255:0]  link3_tx_data,
    output wire          link3_tx_active,
    input  wire          link3_tx_ready,
    input  wire [2:0]    link3_tx_hdr_credit,
    input  wire [2:0]    link3_tx_data_credit,

    input  wire          fab0_in_valid,
    input  wire          fab0_in_sop,
    input  wire          fab0_in_eop,
    input  wire [1:0]    fab0_in_class,
    input  wire [1:0]    fab0_in_dest,
    input  wire [255:0]  fab0_in_data,
    input  wire          fab0_in_active,
    output wire          fab0_in_ready,
    output wire [2:0]    fab0_in_hdr_credit,
    output wire [2:0]    fab0_in_data_credit,

    output wire          fab0_out_valid,
    output wire          fab0_out_sop,
    output wire          fab0_out_eop,
    output wire [1:0]    fab0_out_class,
    output wire [255:0]  fab0_out_data,
    output wire          fab0_out_active,
    input  wire          fab0_out_ready,
    input  wire [2:0]    fab0_out_hdr_credit,
    input  wire [2:0]    fab0_out_data_credit,

    input  wire          fab1_in_valid,
    input  wire          fab1_in_sop,
    input  wire          fab1_in_eop,
    input  wire [1:0]    fab1_in_class,
    input  wire [1:0]    fab1_in_dest,
    input  wire [255:0]  fab1_in_data,
    input  wire          fab1_in_active,
    output wire          fab1_in_ready,
    output wire [2:0]    fab1_in_hdr_credit,
    output wire [2:0]    fab1_in_data_credit,

    output wire          fab1_out_valid,
    output wire          fab1_out_sop,
    output wire          fab1_out_eop,
    output wire [1:0]    fab1_out_class,
    output wire [255:0]  fab1_out_data,
    output wire          fab1_out_active,
    input  wire          fab1_out_ready,
    input  wire [2:0]    fab1_out_hdr_credit,
    input  wire [2:0]    fab1_out_data_credit,

    input  wire          fab2_in_valid,
    input  wire          fab2_in_sop,
    input  wire          fab2_in_eop,
    input  wire [1:0]    fab2_in_class,
    input  wire [1:0]    fab2_in_dest,
    input  wire [255:0]  fab2_in_data,
    input  wire          fab2_in_active,
    output wire          fab2_in_ready,
    output wire [2:0]    fab2_in_hdr_credit,
    output wire [2:0]    fab2_in_data_credit,

    output wire          fab2_out_valid,
    output wire          fab2_out_sop,
    output wire          fab2_out_eop,
    output wire [1:0]    fab2_out_class,
    output wire [255:0]  fab2_out_data,
    output wire          fab2_out_active,
    input  wire          fab2_out_ready,
    input  wire [2:0]    fab2_out_hdr_credit,
    input  wire [2:0]    fab2_out_data_credit,

    input  wire          fab3_in_valid,
    input  wire          fab3_in_sop,
    input  wire          fab3_in_eop,
    input  wire [1:0]    fab3_in_class,
    input  wire [1:0]    fab3_in_dest,
    input  wire [255:0]  fab3_in_data,
    input  wire          fab3_in_active,
    output wire          fab3_in_ready,
    output wire [2:0]    fab3_in_hdr_credit,
    output wire [2:0]    fab3_in_data_credit,

    output wire          fab3_out_valid,
    output wire          fab3_out_sop,
    output wire          fab3_out_eop,
    output wire [1:0]    fab3_out_class,
    output wire [255:0]  fab3_out_data,
    output wire          fab3_out_active,
    input  wire          fab3_out_ready,
    input  wire [2:0]    fab3_out_hdr_credit,
    input  wire [2:0]    fab3_out_data_credit,

    input  wire          s_axi_awvalid,
    output wire          s_axi_awready,
    input  wire [15:0]   s_axi_awaddr,
    input  wire          s_axi_wvalid,
    output wire          s_axi_wready,
    input  wire [31:0]   s_axi_wdata,
    input  wire [3:0]    s_axi_wstrb,
    output wire          s_axi_bvalid,
    input  wire          s_axi_bready,
    output wire [1:0]    s_axi_bresp,
    input  wire          s_axi_arvalid,
    output wire          s_axi_arready,
    input  wire [15:0]   s_axi_araddr,
    output wire          s_axi_rvalid,
    input  wire          s_axi_rready,
    output wire [31:0]   s_axi_rdata,
    output wire [1:0]    s_axi_rresp,
    output wire          irq,

    input  wire          scan_en,
    input  wire [53:0]   scan_in,
    output wire [53:0]   scan_out
);

// reset synchronizers and distribution flops
wire clk_reset_sync;
wire axi_reset_sync;
reg clk_reset_dist;

reset_sync u_clk_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (clk_reset_sync)
);

reset_sync u_axi_reset (
    .clk         (axi_clk),
    .async_rst_n (axi_rst_n),
    .sync_rst_n  (axi_reset_sync)
);

always @(posedge clk) begin
    clk_reset_dist <= clk_reset_sync;
end

// own chains are stitched by the flow
assign scan_out[53:50] = 4'b0;

// ports to switch
wire [2:0] p0_req_valid;
wire [5:0] p0_req_dest;
wire [17:0] p0_req_words;
wire p0_hold;
wire p0_word_valid;
wire p0_word_skip;
wire p0_word_sop;
wire p0_word_eop;
wire [255:0] p0_word_data;
wire [2:0] p0_hdr_credit;
wire [2:0] p0_data_credit;
wire p0_link_active;
wire p0_fifo_credit;
wire p0_np_fifo_credit;
wire p0_entry_credit;
wire p0_skip_risk;

wire [2:0] p1_req_valid;
wire [5:0] p1_req_dest;
wire [17:0] p1_req_words;
wire p1_hold;
wire p1_word_valid;
wire p1_word_skip;
wire p1_word_sop;
wire p1_word_eop;
wire [255:0] p1_word_data;
wire [2:0] p1_hdr_credit;
wire [2:0] p1_data_credit;
wire p1_link_active;
wire p1_fifo_credit;
wire p1_np_fifo_credit;
wire p1_entry_credit;
wire p1_skip_risk;

wire [2:0] p2_req_valid;
wire [5:0] p2_req_dest;
wire [17:0] p2_req_words;
wire p2_hold;
wire p2_word_valid;
wire p2_word_skip;
wire p2_word_sop;
wire p2_word_eop;
wire [255:0] p2_word_data;
wire [2:0] p2_hdr_credit;
wire [2:0] p2_data_credit;
wire p2_link_active;
wire p2_fifo_credit;
wire p2_np_fifo_credit;
wire p2_entry_credit;
wire p2_skip_risk;

wire [2:0] p3_req_valid;
wire [5:0] p3_req_dest;
wire [17:0] p3_req_words;
wire p3_hold;
wire p3_word_valid;
wire p3_word_skip;
wire p3_word_sop;
wire p3_word_eop;
wire [255:0] p3_word_data;
wire [2:0] p3_hdr_credit;
wire [2:0] p3_data_credit;
wire p3_link_active;
wire p3_fifo_credit;
wire p3_np_fifo_credit;
wire p3_entry_credit;
wire p3_skip_risk;

// switch to ports
wire p0_grant_valid;
wire [1:0] p0_grant_class;
wire p0_word_en;
wire p0_valid;
wire p0_sop;
wire p0_eop;
wire [255:0] p0_data;
wire [2:0] p0_src;

wire p1_grant_valid;
wire [1:0] p1_grant_class;
wire p1_word_en;
wire p1_valid;
wire p1_sop;
wire p1_eop;
wire [255:0] p1_data;
wire [2:0] p1_src;

wire p2_grant_valid;
wire [1:0] p2_grant_class;
wire p2_word_en;
wire p2_valid;
wire p2_sop;
wire p2_eop;
wire [255:0] p2_data;
wire [2:0] p2_src;

wire p3_grant_valid;
wire [1:0] p3_grant_class;
wire p3_word_en;
wire p3_valid;
wire p3_sop;
wire p3_eop;
wire [255:0] p3_data;
wire [2:0] p3_src;

// fabric pipeline
wire [3:0] port_out_valid;
wire [3:0] port_out_sop;
wire [3:0] port_out_eop;
wire [7:0] port_out_class;
wire [1023:0] port_out_data;
wire [3:0] port_out_active;
wire [3:0] port_out_ready;
wire [11:0] port_out_hdr_credit;
wire [11:0] port_out_data_credit;

wire [3:0] switch_in_valid;
wire [3:0] switch_in_sop;
wire [3:0] switch_in_eop;
wire [7:0] switch_in_class;
wire [7:0] switch_in_dest;
wire [1023:0] switch_in_data;
wire [3:0] switch_in_active;
wire [3:0] switch_in_ready;
wire [11:0] switch_in_hdr_credit;
wire [11:0] switch_in_data_credit;

// configuration bus, bridge side and partition side, and events
wire [3:0] bridge_port_req;
wire bridge_switch_req;
wire bridge_write;
wire [11:0] bridge_addr;
wire [31:0] bridge_wdata;
wire [3:0] bridge_port_ack;
wire [127:0] bridge_port_rdata;
wire bridge_switch_ack;
wire [31:0] bridge_switch_rdata;

wire [3:0] port_cfg_req;
wire [3:0] port_cfg_write;
wire [47:0] port_cfg_addr;
wire [127:0] port_cfg_wdata;
wire [3:0] port_cfg_ack;
wire [127:0] port_cfg_rdata;
wire switch_cfg_req;
wire switch_cfg_write;
wire [11:0] switch_cfg_addr;
wire switch_cfg_ack;
wire [31:0] switch_cfg_rdata;

wire [27:0] port_events;
wire [3:0] lane_events;

psw_port u_port0 (
    .clk                 (clk),
    .rst_n               (clk_reset_dist),
    .scan_en             (scan_en),
    .scan_in             (scan_in[9:0]),
    .scan_out            (scan_out[9:0]),

    .link_rx_valid       (link0_rx_valid),
    .link_rx_sop         (link0_rx_sop),
    .link_rx_eop         (link0_rx_eop),
    .link_rx_data        (link0_rx_data),
    .link_rx_active      (link0_rx_active),
    .link_rx_ready       (link0_rx_ready),
    .link_rx_hdr_credit  (link0_rx_hdr_credit),
    .link_rx_data_credit (link0_rx_data_credit),

    .link_tx_valid       (link0_tx_valid),
    .link_tx_sop         (link0_tx_sop),
    .link_tx_eop         (link0_tx_eop),
    .link_tx_data        (link0_tx_data),
    .link_tx_active      (link0_tx_active),
    .link_tx_ready       (link0_tx_ready),
    .link_tx_hdr_credit  (link0_tx_hdr_credit),
    .link_tx_data_credit (link0_tx_data_credit),

    .fab_out_valid       (port_out_valid[0]),
    .fab_out_sop         (port_out_sop[0]),
    .fab_out_eop         (port_out_eop[0]),
    .fab_out_class       (port_out_class[1:0]),
    .fab_out_data        (port_out_data[255:0]),
    .fab_out_active      (port_out_active[0]),
    .fab_out_ready       (port_out_ready[0]),
    .fab_out_hdr_credit  (port_out_hdr_credit[2:0]),
    .fab_out_data_credit (port_out_data_credit[2:0]),

    .sw_req_valid        (p0_req_valid),
    .sw_req_dest         (p0_req_dest),
    .sw_req_words        (p0_req_words),
    .sw_hold             (p0_hold),
    .sw_word_valid       (p0_word_valid),
    .sw_word_skip        (p0_word_skip),
    .sw_word_sop         (p0_word_sop),
    .sw_word_eop         (p0_word_eop),
    .sw_word_data        (p0_word_data),
    .sw_hdr_credit       (p0_hdr_credit),
    .sw_data_credit      (p0_data_credit),
    .sw_link_active      (p0_link_active),
    .sw_fifo_credit      (p0_fifo_credit),
    .sw_np_fifo_credit   (p0_np_fifo_credit),
    .sw_entry_credit     (p0_entry_credit),
    .sw_skip_risk        (p0_skip_risk),

    .xb_grant_valid      (p0_grant_valid),
    .xb_grant_class      (p0_grant_class),
    .xb_word_en          (p0_word_en),
    .xb_valid            (p0_valid),
    .xb_sop              (p0_sop),
    .xb_eop              (p0_eop),
    .xb_data             (p0_data),
    .xb_src              (p0_src),

    .cfg_req             (port_cfg_req[0]),
    .cfg_write           (port_cfg_write[0]),
    .cfg_addr            (port_cfg_addr[11:0]),
    .cfg_wdata           (port_cfg_wdata[31:0]),
    .cfg_ack             (port_cfg_ack[0]),
    .cfg_rdata           (port_cfg_rdata[31:0]),

    .evt_rx_tlp          (port_events[0]),
    .evt_tx_tlp          (port_events[1]),
    .evt_unexpected      (port_events[2]),
    .evt_msg_terminated  (port_events[3]),
    .evt_timeout         (port_events[4]),
    .evt_fab_tlp         (port_events[5]),
    .evt_framing         (port_events[6])
);

psw_port u_port1 (
    .clk                 (clk),
    .rst_n               (clk_reset_dist),
    .scan_en             (scan_en),
    .scan_in             (scan_in[19:10]),
    .scan_out            (scan_out[19:10]),

    .link_rx_valid       (link1_rx_valid),
    .link_rx_sop         (link1_rx_sop),
    .link_rx_eop         (link1_rx_eop),
    .link_rx_data        (link1_rx_data),
    .link_rx_active      (link1_rx_active),
    .link_rx_ready       (link1_rx_ready),
    .link_rx_hdr_credit  (link1_rx_hdr_credit),
    .link_rx_data_credit (link1_rx_data_credit),

    .link_tx_valid       (link1_tx_valid),
    .link_tx_sop         (link1_tx_sop),
    .link_tx_eop         (link1_tx_eop),
    .link_tx_data        (link1_tx_data),
    .link_tx_active      (link1_tx_active),
    .link_tx_ready       (link1_tx_ready),
    .link_tx_hdr_credit  (link1_tx_hdr_credit),
    .link_tx_data_credit (link1_tx_data_credit),

    .fab_out_valid       (port_out_valid[1]),
    .fab_out_sop         (port_out_sop[1]),
    .fab_out_eop         (port_out_eop[1]),
    .fab_out_class       (port_out_class[3:2]),
    .fab_out_data        (port_out_data[511:256]),
    .fab_out_active      (port_out_active[1]),
    .fab_out_ready       (port_out_ready[1]),
    .fab_out_hdr_credit  (port_out_hdr_credit[5:3]),
    .fab_out_data_credit (port_out_data_credit[5:3]),

    .sw_req_valid        (p1_req_valid),
    .sw_req_dest         (p1_req_dest),
    .sw_req_words        (p1_req_words),
    .sw_hold             (p1_hold),
    .sw_word_valid       (p1_word_valid),
    .sw_word_skip        (p1_word_skip),
    .sw_word_sop         (p1_word_sop),
    .sw_word_eop         (p1_word_eop),
    .sw_word_data        (p1_word_data),
    .sw_hdr_credit       (p1_hdr_credit),
    .sw_data_credit      (p1_data_credit),
    .sw_link_active      (p1_link_active),
    .sw_fifo_credit      (p1_fifo_credit),
    .sw_np_fifo_credit   (p1_np_fifo_credit),
    .sw_entry_credit     (p1_entry_credit),
    .sw_skip_risk        (p1_skip_risk),

    .xb_grant_valid      (p1_grant_valid),
    .xb_grant_class      (p1_grant_class),
    .xb_word_en          (p1_word_en),
    .xb_valid            (p1_valid),
    .xb_sop              (p1_sop),
    .xb_eop              (p1_eop),
    .xb_data             (p1_data),
    .xb_src              (p1_src),

    .cfg_req             (port_cfg_req[1]),
    .cfg_write           (port_cfg_write[1]),
    .cfg_addr            (port_cfg_addr[23:12]),
    .cfg_wdata           (port_cfg_wdata[63:32]),
    .cfg_ack             (port_cfg_ack[1]),
    .cfg_rdata           (port_cfg_rdata[63:32]),

    .evt_rx_tlp          (port_events[7]),
    .evt_tx_tlp          (port_events[8]),
    .evt_unexpected      (port_events[9]),
    .evt_msg_terminated  (port_events[10]),
    .evt_timeout         (port_events[11]),
    .evt_fab_tlp         (port_events[12]),
    .evt_framing         (port_events[13])
);

psw_port u_port2 (
    .clk                 (clk),
    .rst_n               (clk_reset_dist),
    .scan_en             (scan_en),
    .scan_in             (scan_in[29:20]),
    .scan_out            (scan_out[29:20]),

    .link_rx_valid       (link2_rx_valid),
    .link_rx_sop         (link2_rx_sop),
    .link_rx_eop         (link2_rx_eop),
    .link_rx_data        (link2_rx_data),
    .link_rx_active      (link2_rx_active),
    .link_rx_ready       (link2_rx_ready),
    .link_rx_hdr_credit  (link2_rx_hdr_credit),
    .link_rx_data_credit (link2_rx_data_credit),

    .link_tx_valid       (link2_tx_valid),
    .link_tx_sop         (link2_tx_sop),
    .link_tx_eop         (link2_tx_eop),
    .link_tx_data        (link2_tx_data),
    .link_tx_active      (link2_tx_active),
    .link_tx_ready       (link2_tx_ready),
    .link_tx_hdr_credit  (link2_tx_hdr_credit),
    .link_tx_data_credit (link2_tx_data_credit),

    .fab_out_valid       (port_out_valid[2]),
    .fab_out_sop         (port_out_sop[2]),
    .fab_out_eop         (port_out_eop[2]),
    .fab_out_class       (port_out_class[5:4]),
    .fab_out_data        (port_out_data[767:512]),
    .fab_out_active      (port_out_active[2]),
    .fab_out_ready       (port_out_ready[2]),
    .fab_out_hdr_credit  (port_out_hdr_credit[8:6]),
    .fab_out_data_credit (port_out_data_credit[8:6]),

    .sw_req_valid        (p2_req_valid),
    .sw_req_dest         (p2_req_dest),
    .sw_req_words        (p2_req_words),
    .sw_hold             (p2_hold),
    .sw_word_valid       (p2_word_valid),
    .sw_word_skip        (p2_word_skip),
    .sw_word_sop         (p2_word_sop),
    .sw_word_eop         (p2_word_eop),
    .sw_word_data        (p2_word_data),
    .sw_hdr_credit       (p2_hdr_credit),
    .sw_data_credit      (p2_data_credit),
    .sw_link_active      (p2_link_active),
    .sw_fifo_credit      (p2_fifo_credit),
    .sw_np_fifo_credit   (p2_np_fifo_credit),
    .sw_entry_credit     (p2_entry_credit),
    .sw_skip_risk        (p2_skip_risk),

    .xb_grant_valid      (p2_grant_valid),
    .xb_grant_class      (p2_grant_class),
    .xb_word_en          (p2_word_en),
    .xb_valid            (p2_valid),
    .xb_sop              (p2_sop),
    .xb_eop              (p2_eop),
    .xb_data             (p2_data),
    .xb_src              (p2_src),

    .cfg_req             (port_cfg_req[2]),
    .cfg_write           (port_cfg_write[2]),
    .cfg_addr            (port_cfg_addr[35:24]),
    .cfg_wdata           (port_cfg_wdata[95:64]),
    .cfg_ack             (port_cfg_ack[2]),
    .cfg_rdata           (port_cfg_rdata[95:64]),

    .evt_rx_tlp          (port_events[14]),
    .evt_tx_tlp          (port_events[15]),
    .evt_unexpected      (port_events[16]),
    .evt_msg_terminated  (port_events[17]),
    .evt_timeout         (port_events[18]),
    .evt_fab_tlp         (port_events[19]),
    .evt_framing         (port_events[20])
);

psw_port u_port3 (
    .clk                 (clk),
    .rst_n               (clk_reset_dist),
    .scan_en             (scan_en),
    .scan_in             (scan_in[39:30]),
    .scan_out            (scan_out[39:30]),

    .link_rx_valid       (link3_rx_valid),
    .link_rx_sop         (link3_rx_sop),
    .link_rx_eop         (link3_rx_eop),
    .link_rx_data        (link3_rx_data),
    .link_rx_active      (link3_rx_active),
    .link_rx_ready       (link3_rx_ready),
    .link_rx_hdr_credit  (link3_rx_hdr_credit),
    .link_rx_data_credit (link3_rx_data_credit),

    .link_tx_valid       (link3_tx_valid),
    .link_tx_sop         (link3_tx_sop),
    .link_tx_eop         (link3_tx_eop),
    .link_tx_data        (link3_tx_data),
    .link_tx_active      (link3_tx_active),
    .link_tx_ready       (link3_tx_ready),
    .link_tx_hdr_credit  (link3_tx_hdr_credit),
    .link_tx_data_credit (link3_tx_data_credit),

    .fab_out_valid       (port_out_valid[3]),
    .fab_out_sop         (port_out_sop[3]),
    .fab_out_eop         (port_out_eop[3]),
    .fab_out_class       (port_out_class[7:6]),
    .fab_out_data        (port_out_data[1023:768]),
    .fab_out_active      (port_out_active[3]),
    .fab_out_ready       (port_out_ready[3]),
    .fab_out_hdr_credit  (port_out_hdr_credit[11:9]),
    .fab_out_data_credit (port_out_data_credit[11:9]),

    .sw_req_valid        (p3_req_valid),
    .sw_req_dest         (p3_req_dest),
    .sw_req_words        (p3_req_words),
    .sw_hold             (p3_hold),
    .sw_word_valid       (p3_word_valid),
    .sw_word_skip        (p3_word_skip),
    .sw_word_sop         (p3_word_sop),
    .sw_word_eop         (p3_word_eop),
    .sw_word_data        (p3_word_data),
    .sw_hdr_credit       (p3_hdr_credit),
    .sw_data_credit      (p3_data_credit),
    .sw_link_active      (p3_link_active),
    .sw_fifo_credit      (p3_fifo_credit),
    .sw_np_fifo_credit   (p3_np_fifo_credit),
    .sw_entry_credit     (p3_entry_credit),
    .sw_skip_risk        (p3_skip_risk),

    .xb_grant_valid      (p3_grant_valid),
    .xb_grant_class      (p3_grant_class),
    .xb_word_en          (p3_word_en),
    .xb_valid            (p3_valid),
    .xb_sop              (p3_sop),
    .xb_eop              (p3_eop),
    .xb_data             (p3_data),
    .xb_src              (p3_src),

    .cfg_req             (port_cfg_req[3]),
    .cfg_write           (port_cfg_write[3]),
    .cfg_addr            (port_cfg_addr[47:36]),
    .cfg_wdata           (port_cfg_wdata[127:96]),
    .cfg_ack             (port_cfg_ack[3]),
    .cfg_rdata           (port_cfg_rdata[127:96]),

    .evt_rx_tlp          (port_events[21]),
    .evt_tx_tlp          (port_events[22]),
    .evt_unexpected      (port_events[23]),
    .evt_msg_terminated  (port_events[24]),
    .evt_timeout         (port_events[25]),
    .evt_fab_tlp         (port_events[26]),
    .evt_framing         (port_events[27])
);

psw_switch u_switch (
    .clk                 (clk),
    .rst_n               (clk_reset_dist),
    .scan_en             (scan_en),
    .scan_in             (scan_in[49:40]),
    .scan_out            (scan_out[49:40]),

    .p0_req_valid        (p0_req_valid),
    .p0_req_dest         (p0_req_dest),
    .p0_req_words        (p0_req_words),
    .p0_hold             (p0_hold),
    .p0_word_valid       (p0_word_valid),
    .p0_word_skip        (p0_word_skip),
    .p0_word_sop         (p0_word_sop),
    .p0_word_eop         (p0_word_eop),
    .p0_word_data        (p0_word_data),
    .p0_hdr_credit       (p0_hdr_credit),
    .p0_data_credit      (p0_data_credit),
    .p0_link_active      (p0_link_active),
    .p0_fifo_credit      (p0_fifo_credit),
    .p0_np_fifo_credit   (p0_np_fifo_credit),
    .p0_entry_credit     (p0_entry_credit),
    .p0_skip_risk        (p0_skip_risk),
    .p0_grant_valid      (p0_grant_valid),
    .p0_grant_class      (p0_grant_class),
    .p0_word_en          (p0_word_en),
    .p0_valid            (p0_valid),
    .p0_sop              (p0_sop),
    .p0_eop              (p0_eop),
    .p0_data             (p0_data),
    .p0_src              (p0_src),

    .p1_req_valid        (p1_req_valid),
    .p1_req_dest         (p1_req_dest),
    .p1_req_words        (p1_req_words),
    .p1_hold             (p1_hold),
    .p1_word_valid       (p1_word_valid),
    .p1_word_skip        (p1_word_skip),
    .p1_word_sop         (p1_word_sop),
    .p1_word_eop         (p1_word_eop),
    .p1_word_data        (p1_word_data),
    .p1_hdr_credit       (p1_hdr_credit),
    .p1_data_credit      (p1_data_credit),
    .p1_link_active      (p1_link_active),
    .p1_fifo_credit      (p1_fifo_credit),
    .p1_np_fifo_credit   (p1_np_fifo_credit),
    .p1_entry_credit     (p1_entry_credit),
    .p1_skip_risk        (p1_skip_risk),
    .p1_grant_valid      (p1_grant_valid),
    .p1_grant_class      (p1_grant_class),
    .p1_word_en          (p1_word_en),
    .p1_valid            (p1_valid),
    .p1_sop              (p1_sop),
    .p1_eop              (p1_eop),
    .p1_data             (p1_data),
    .p1_src              (p1_src),

    .p2_req_valid        (p2_req_valid),
    .p2_req_dest         (p2_req_dest),
    .p2_req_words        (p2_req_words),
    .p2_hold             (p2_hold),
    .p2_word_valid       (p2_word_valid),
    .p2_word_skip        (p2_word_skip),
    .p2_word_sop         (p2_word_sop),
    .p2_word_eop         (p2_word_eop),
    .p2_word_data        (p2_word_data),
    .p2_hdr_credit       (p2_hdr_credit),
    .p2_data_credit      (p2_data_credit),
    .p2_link_active      (p2_link_active),
    .p2_fifo_credit      (p2_fifo_credit),
    .p2_np_fifo_credit   (p2_np_fifo_credit),
    .p2_entry_credit     (p2_entry_credit),
    .p2_skip_risk        (p2_skip_risk),
    .p2_grant_valid      (p2_grant_valid),
    .p2_grant_class      (p2_grant_class),
    .p2_word_en          (p2_word_en),
    .p2_valid            (p2_valid),
    .p2_sop              (p2_sop),
    .p2_eop              (p2_eop),
    .p2_data             (p2_data),
    .p2_src              (p2_src),

    .p3_req_valid        (p3_req_valid),
    .p3_req_dest         (p3_req_dest),
    .p3_req_words        (p3_req_words),
    .p3_hold             (p3_hold),
    .p3_word_valid       (p3_word_valid),
    .p3_word_skip        (p3_word_skip),
    .p3_word_sop         (p3_word_sop),
    .p3_word_eop         (p3_word_eop),
    .p3_word_data        (p3_word_data),
    .p3_hdr_credit       (p3_hdr_credit),
    .p3_data_credit      (p3_data_credit),
    .p3_link_active      (p3_link_active),
    .p3_fifo_credit      (p3_fifo_credit),
    .p3_np_fifo_credit   (p3_np_fifo_credit),
    .p3_entry_credit     (p3_entry_credit),
    .p3_skip_risk        (p3_skip_risk),
    .p3_grant_valid      (p3_grant_valid),
    .p3_grant_class      (p3_grant_class),
    .p3_word_en          (p3_word_en),
    .p3_valid            (p3_valid),
    .p3_sop              (p3_sop),
    .p3_eop              (p3_eop),
    .p3_data             (p3_data),
    .p3_src              (p3_src),

    .fab0_in_valid       (switch_in_valid[0]),
    .fab0_in_sop         (switch_in_sop[0]),
    .fab0_in_eop         (switch_in_eop[0]),
    .fab0_in_class       (switch_in_class[1:0]),
    .fab0_in_dest        (switch_in_dest[1:0]),
    .fab0_in_data        (switch_in_data[255:0]),
    .fab0_in_active      (switch_in_active[0]),
    .fab0_in_ready       (switch_in_ready[0]),
    .fab0_in_hdr_credit  (switch_in_hdr_credit[2:0]),
    .fab0_in_data_credit (switch_in_data_credit[2:0]),

    .fab1_in_valid       (switch_in_valid[1]),
    .fab1_in_sop         (switch_in_sop[1]),
    .fab1_in_eop         (switch_in_eop[1]),
    .fab1_in_class       (switch_in_class[3:2]),
    .fab1_in_dest        (switch_in_dest[3:2]),
    .fab1_in_data        (switch_in_data[511:256]),
    .fab1_in_active      (switch_in_active[1]),
    .fab1_in_ready       (switch_in_ready[1]),
    .fab1_in_hdr_credit  (switch_in_hdr_credit[5:3]),
    .fab1_in_data_credit (switch_in_data_credit[5:3]),

    .fab2_in_valid       (switch_in_valid[2]),
    .fab2_in_sop         (switch_in_sop[2]),
    .fab2_in_eop         (switch_in_eop[2]),
    .fab2_in_class       (switch_in_class[5:4]),
    .fab2_in_dest        (switch_in_dest[5:4]),
    .fab2_in_data        (switch_in_data[767:512]),
    .fab2_in_active      (switch_in_active[2]),
    .fab2_in_ready       (switch_in_ready[2]),
    .fab2_in_hdr_credit  (switch_in_hdr_credit[8:6]),
    .fab2_in_data_credit (switch_in_data_credit[8:6]),

    .fab3_in_valid       (switch_in_valid[3]),
    .fab3_in_sop         (switch_in_sop[3]),
    .fab3_in_eop         (switch_in_eop[3]),
    .fab3_in_class       (switch_in_class[7:6]),
    .fab3_in_dest        (switch_in_dest[7:6]),
    .fab3_in_data        (switch_in_data[1023:768]),
    .fab3_in_active      (switch_in_active[3]),
    .fab3_in_ready       (switch_in_ready[3]),
    .fab3_in_hdr_credit  (switch_in_hdr_credit[11:9]),
    .fab3_in_data_credit (switch_in_data_credit[11:9]),

    .cfg_req             (switch_cfg_req),
    .cfg_write           (switch_cfg_write),
    .cfg_addr            (switch_cfg_addr),
    .cfg_wdata           (port_cfg_wdata[31:0]),
    .cfg_ack             (switch_cfg_ack),
    .cfg_rdata           (switch_cfg_rdata),
    .evt_lane_tlp        (lane_events)
);

fabric_pipe u_fabric_pipe (
    .clk                   (clk),
    .rst_n                 (clk_reset_dist),
    .scan_en               (scan_en),

    .port_out_valid        (port_out_valid),
    .port_out_sop          (port_out_sop),
    .port_out_eop          (port_out_eop),
    .port_out_class        (port_out_class),
    .port_out_data         (port_out_data),
    .port_out_active       (port_out_active),
    .port_out_ready        (port_out_ready),
    .port_out_hdr_credit   (port_out_hdr_credit),
    .port_out_data_credit  (port_out_data_credit),

    .lane_out_valid        ({fab3_out_valid, fab2_out_valid, fab1_out_valid, fab0_out_valid}),
    .lane_out_sop          ({fab3_out_sop, fab2_out_sop, fab1_out_sop, fab0_out_sop}),
    .lane_out_eop          ({fab3_out_eop, fab2_out_eop, fab1_out_eop, fab0_out_eop}),
    .lane_out_class        ({fab3_out_class, fab2_out_class, fab1_out_class, fab0_out_class}),
    .lane_out_data         ({fab3_out_data, fab2_out_data, fab1_out_data, fab0_out_data}),
    .lane_out_active       ({fab3_out_active, fab2_out_active, fab1_out_active, fab0_out_active}),
    .lane_out_ready        ({fab3_out_ready, fab2_out_ready, fab1_out_ready, fab0_out_ready}),
    .lane_out_hdr_credit   ({fab3_out_hdr_credit, fab2_out_hdr_credit, fab1_out_hdr_credit, fab0_out_hdr_credit}),
    .lane_out_data_credit  ({fab3_out_data_credit, fab2_out_data_credit, fab1_out_data_credit, fab0_out_data_credit}),

    .lane_in_valid         ({fab3_in_valid, fab2_in_valid, fab1_in_valid, fab0_in_valid}),
    .lane_in_sop           ({fab3_in_sop, fab2_in_sop, fab1_in_sop, fab0_in_sop}),
    .lane_in_eop           ({fab3_in_eop, fab2_in_eop, fab1_in_eop, fab0_in_eop}),
    .lane_in_class         ({fab3_in_class, fab2_in_class, fab1_in_class, fab0_in_class}),
    .lane_in_dest          ({fab3_in_dest, fab2_in_dest, fab1_in_dest, fab0_in_dest}),
    .lane_in_data          ({fab3_in_data, fab2_in_data, fab1_in_data, fab0_in_data}),
    .lane_in_active        ({fab3_in_active, fab2_in_active, fab1_in_active, fab0_in_active}),
    .lane_in_ready         ({fab3_in_ready, fab2_in_ready, fab1_in_ready, fab0_in_ready}),
    .lane_in_hdr_credit    ({fab3_in_hdr_credit, fab2_in_hdr_credit, fab1_in_hdr_credit, fab0_in_hdr_credit}),
    .lane_in_data_credit   ({fab3_in_data_credit, fab2_in_data_credit, fab1_in_data_credit, fab0_in_data_credit}),

    .switch_in_valid       (switch_in_valid),
    .switch_in_sop         (switch_in_sop),
    .switch_in_eop         (switch_in_eop),
    .switch_in_class       (switch_in_class),
    .switch_in_dest        (switch_in_dest),
    .switch_in_data        (switch_in_data),
    .switch_in_active      (switch_in_active),
    .switch_in_ready       (switch_in_ready),
    .switch_in_hdr_credit  (switch_in_hdr_credit),
    .switch_in_data_credit (switch_in_data_credit)
);

// register access
wire clk_ready;
wire request_toggle;
wire access_write;
wire [15:0] access_address;
wire [31:0] access_wdata;
wire accept_toggle;
wire response_toggle;
wire [31:0] response_data;
wire [5:0] counter_select;
wire counter_clear;
wire [31:0] counter_value;
wire status_clear;
wire [15:0] irq_status;
wire [15:0] irq_enable;
wire enable_write;
wire [15:0] enable_wdata;

axi_regs u_axi_regs (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_reset_sync),

    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),

    .clk_ready       (clk_ready),
    .request_toggle  (request_toggle),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .accept_toggle   (accept_toggle),
    .response_toggle (response_toggle),
    .response_data   (response_data),

    .irq_status      (irq_status),
    .irq_enable      (irq_enable),
    .enable_write    (enable_write),
    .enable_wdata    (enable_wdata)
);

cfg_bridge u_cfg_bridge (
    .clk              (clk),
    .rst_n            (clk_reset_dist),
    .clk_ready        (clk_ready),

    .request_toggle   (request_toggle),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .accept_toggle    (accept_toggle),
    .response_toggle  (response_toggle),
    .response_data    (response_data),

    .port_cfg_req     (bridge_port_req),
    .switch_cfg_req   (bridge_switch_req),
    .cfg_write        (bridge_write),
    .cfg_addr         (bridge_addr),
    .cfg_wdata        (bridge_wdata),
    .port_cfg_ack     (bridge_port_ack),
    .port_cfg_rdata   (bridge_port_rdata),
    .switch_cfg_ack   (bridge_switch_ack),
    .switch_cfg_rdata (bridge_switch_rdata),

    .counter_select   (counter_select),
    .counter_clear    (counter_clear),
    .counter_value    (counter_value),
    .status_clear     (status_clear)
);

// configuration bus stages
// Every partition gets one register stage each way, placed between it and the
// bridge, because the bus cannot cross the die and its logic in one cycle.
genvar port;
generate
    for (port = 0; port < 4; port = port + 1) begin : port_cfg
        cfg_stage u_stage (
            .clk          (clk),

            .bridge_req   (bridge_port_req[port]),
            .bridge_write (bridge_write),
            .bridge_addr  (bridge_addr),
            .bridge_wdata (bridge_wdata),
            .bridge_ack   (bridge_port_ack[port]),
            .bridge_rdata (bridge_port_rdata[32*port +: 32]),

            .cfg_req      (port_cfg_req[port]),
            .cfg_write    (port_cfg_write[port]),
            .cfg_addr     (port_cfg_addr[12*port +: 12]),
            .cfg_wdata    (port_cfg_wdata[32*port +: 32]),
            .cfg_ack      (port_cfg_ack[port]),
            .cfg_rdata    (port_cfg_rdata[32*port +: 32])
        );
    end
endgenerate

// The switch's registers are read-only counts of at most 10 bits, so its stage
// carries no write data and only the low read bits, and synthesis drops the rest.
// The switch's write-data pins take port 0's copy, because a constant there puts
// tie cells against the partition's edge before placement.
cfg_stage #(
    .WRITE_DATA   (0)
) u_switch_cfg_stage (
    .clk          (clk),

    .bridge_req   (bridge_switch_req),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (32'b0),
    .bridge_ack   (bridge_switch_ack),
    .bridge_rdata (bridge_switch_rdata),

    .cfg_req      (switch_cfg_req),
    .cfg_write    (switch_cfg_write),
    .cfg_addr     (switch_cfg_addr),
    .cfg_wdata    (),
    .cfg_ack      (switch_cfg_ack),
    .cfg_rdata    ({22'b0, switch_cfg_rdata[9:0]})
);

psw_counters u_counters (
    .clk               (clk),
    .rst_n             (clk_reset_dist),
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_reset_sync),
    .scan_en           (scan_en),

    .port_events       (port_events),
    .lane_events       (lane_events),

    .counter_select    (counter_select),
    .counter_clear     (counter_clear),
    .counter_value     (counter_value),
    .status_clear      (status_clear),
    .status_clear_mask (bridge_wdata[15:0]),
    .irq_status        (irq_status),

    .enable_write      (enable_write),
    .enable_wdata      (enable_wdata),
    .irq_enable        (irq_enable),
    .irq               (irq)
);

endmodule
