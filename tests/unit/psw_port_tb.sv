`timescale 1ns/1ps

module psw_port_tb;

localparam PORT_SEGMENT = 8'd1;
localparam PROXY = 16'hABCD;
localparam SECONDARY = 8'd7;
localparam MAX_TLPS = 64;

logic clk = 1'b0;
logic rst_n = 1'b0;
always #0.5 clk = ~clk;

// port signals
logic         link_rx_valid;
logic         link_rx_sop;
logic         link_rx_eop;
logic [255:0] link_rx_data;
logic         link_rx_ready;
logic [2:0]   link_rx_hdr_credit;
logic [2:0]   link_rx_data_credit;
logic         link_tx_valid;
logic         link_tx_sop;
logic         link_tx_eop;
logic [255:0] link_tx_data;
logic         link_tx_active;
logic [2:0]   link_tx_hdr_credit;
logic [2:0]   link_tx_data_credit;
logic         fab_out_valid;
logic         fab_out_sop;
logic         fab_out_eop;
logic [1:0]   fab_out_class;
logic [255:0] fab_out_data;
logic         fab_out_active;
logic [2:0]   fab_out_hdr_credit;
logic [2:0]   fab_out_data_credit;
logic [2:0]   sw_req_valid;
logic [5:0]   sw_req_dest;
logic [17:0]  sw_req_words;
logic         sw_hold;
logic         sw_word_valid;
logic         sw_word_sop;
logic         sw_word_eop;
logic [255:0] sw_word_data;
logic [2:0]   sw_hdr_credit;
logic [2:0]   sw_data_credit;
logic         sw_link_active;
logic         sw_fifo_credit;
logic         sw_entry_credit;
logic         xb_grant_valid;
logic [1:0]   xb_grant_class;
logic         xb_word_en;
logic         xb_valid;
logic         xb_sop;
logic         xb_eop;
logic [255:0] xb_data;
logic [2:0]   xb_src;
logic         cfg_req;
logic         cfg_write;
logic [11:0]  cfg_addr;
logic [31:0]  cfg_wdata;
logic         cfg_ack;
logic [31:0]  cfg_rdata;
logic [6:0]   events;
logic [9:0]   scan_out;

psw_port dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .scan_in             (10'd0),
    .scan_out            (scan_out),
    .link_rx_valid       (link_rx_valid),
    .link_rx_sop         (link_rx_sop),
    .link_rx_eop         (link_rx_eop),
    .link_rx_data        (link_rx_data),
    .link_rx_active      (1'b1),
    .link_rx_ready       (link_rx_ready),
    .link_rx_hdr_credit  (link_rx_hdr_credit),
    .link_rx_data_credit (link_rx_data_credit),
    .link_tx_valid       (link_tx_valid),
    .link_tx_sop         (link_tx_sop),
    .link_tx_eop         (link_tx_eop),
    .link_tx_data        (link_tx_data),
    .link_tx_active      (link_tx_active),
    .link_tx_ready       (1'b1),
    .link_tx_hdr_credit  (link_tx_hdr_credit),
    .link_tx_data_credit (link_tx_data_credit),
    .fab_out_valid       (fab_out_valid),
    .fab_out_sop         (fab_out_sop),
    .fab_out_eop         (fab_out_eop),
    .fab_out_class       (fab_out_class),
    .fab_out_data        (fab_out_data),
    .fab_out_active      (fab_out_active),
    .fab_out_ready       (1'b1),
    .fab_out_hdr_credit  (fab_out_hdr_credit),
    .fab_out_data_credit (fab_out_data_credit),
    .sw_req_valid        (sw_req_valid),
    .sw_req_dest         (sw_req_dest),
    .sw_req_words        (sw_req_words),
    .sw_hold             (sw_hold),
    .sw_word_valid       (sw_word_valid),
    .sw_word_sop         (sw_word_sop),
    .sw_word_eop         (sw_word_eop),
    .sw_word_data        (sw_word_data),
    .sw_hdr_credit       (sw_hdr_credit),
    .sw_data_credit      (sw_data_credit),
    .sw_link_active      (sw_link_active),
    .sw_fifo_credit      (sw_fifo_credit),
    .sw_entry_credit     (sw_entry_credit),
    .xb_grant_valid      (xb_grant_valid),
    .xb_grant_class      (xb_grant_class),
    .xb_word_en          (xb_word_en),
    .xb_valid            (xb_valid),
    .xb_sop              (xb_sop),
    .xb_eop              (xb_eop),
    .xb_data             (xb_data),
    .xb_src              (xb_src),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .evt_rx_tlp          (events[0]),
    .evt_tx_tlp          (events[1]),
    .evt_unexpected      (events[2]),
    .evt_msg_terminated  (events[3]),
    .evt_timeout         (events[4]),
    .evt_fab_tlp         (events[5]),
    .evt_framing         (events[6])
);

int errors = 0;
int cycle = 0;

always @(posedge clk) cycle <= cycle + 1;

task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
endtask

// tlp table: what enters on link_rx and where it must leave
logic [255:0] tlp_header [MAX_TLPS];
logic [255:0] tlp_out_header [MAX_TLPS];
int           tlp_words [MAX_TLPS];
int           tlp_class [MAX_TLPS];
int           tlp_dest [MAX_TLPS];
bit           tlp_ro [MAX_TLPS];
bit           tlp_granted [MAX_TLPS];
int           tlp_count = 0;
int           tlp_sent = 0;

function automatic logic [255:0] payload(int index, int word);
    return {8{index[15:0], word[15:0]}} ^ 256'h5a5a_0000_a5a5_0000_3c3c_0000_c3c3_0000_5a5a_0000_a5a5_0000_3c3c_0000_c3c3_0000;
endfunction

function automatic logic [255:0] make_header(logic [7:0] fmt_type, int length, logic [15:0] requester,
                                             logic [13:0] tag, logic [7:0] requester_segment,
                                             logic [7:0] destination_segment, logic [15:0] target,
                                             logic [63:0] address, bit ro);
    logic [255:0] header;
    header = '0;
    header[7:0] = fmt_type;
    header[17:8] = length[9:0];
    header[22] = ro;
    header[47:32] = requester;
    header[61:48] = tag;
    header[71:64] = requester_segment;
    header[79:72] = destination_segment;
    header[95:80] = target;
    header[111:100] = 12'(length * 4);
    header[191:128] = address;
    header[255:224] = 32'hfeed0000 | tlp_count;
    return header;
endfunction

// dest 0 to 3 local, 4 fabric, 5 dropped
task automatic add_tlp(logic [255:0] header, int klass, int dest, bit ro);
    int length;
    length = header[17:8];
    tlp_header[tlp_count] = header;
    tlp_out_header[tlp_count] = header;
    tlp_words[tlp_count] = 1 + (header[6] ? (length + 7) / 8 : 0);
    tlp_class[tlp_count] = klass;
    tlp_dest[tlp_count] = dest;
    tlp_ro[tlp_count] = ro;
    tlp_granted[tlp_count] = 1'b0;
    tlp_count++;
endtask

// link_rx sender with header and data credits per class
int rx_hdr_credits [3];
int rx_data_credits [3];
int rx_word = 0;
int rx_index = -1;

always @(posedge clk) begin
    if (!rst_n) begin
        link_rx_valid <= 1'b0;
        link_rx_sop <= 1'b0;
        link_rx_eop <= 1'b0;
        link_rx_data <= '0;
        for (int c = 0; c < 3; c++) begin
            rx_hdr_credits[c] = 0;
            rx_data_credits[c] = 0;
        end
    end else begin
        for (int c = 0; c < 3; c++) begin
            rx_hdr_credits[c] += link_rx_hdr_credit[c];
            rx_data_credits[c] += link_rx_data_credit[c];
        end
        link_rx_valid <= 1'b0;
        if (rx_index < 0 && tlp_sent < tlp_count && link_rx_ready) begin
            if (rx_hdr_credits[tlp_class[tlp_sent]] > 0 && rx_data_credits[tlp_class[tlp_sent]] >= tlp_words[tlp_sent]) begin
                rx_hdr_credits[tlp_class[tlp_sent]]--;
                rx_data_credits[tlp_class[tlp_sent]] -= tlp_words[tlp_sent];
                rx_index = tlp_sent;
                rx_word = 0;
                tlp_sent++;
            end
        end
        if (rx_index >= 0) begin
            link_rx_valid <= 1'b1;
            link_rx_sop <= (rx_word == 0);
            link_rx_eop <= (rx_word == tlp_words[rx_index] - 1);
            link_rx_data <= (rx_word == 0) ? tlp_header[rx_index] : payload(rx_index, rx_word);
            rx_word++;
            if (rx_word == tlp_words[rx_index])
                rx_index = -1;
        end
    end
end

// switch model: two request slots per class, grants, word enables, word arrival three edges later
int  request_order [3][MAX_TLPS];
int  request_pushed [3];
int  request_granted [3];
int  switch_index = -1;
int  switch_enables = 0;
int  switch_turn = 0;
bit  posted_stall = 1'b0;
int  expect_cycle [$];
int  expect_index [$];
int  expect_word [$];
int  local_received = 0;

function automatic int next_local(int klass, int after);
    for (int i = after; i < tlp_count; i++)
        if (tlp_class[i] == klass && tlp_dest[i] < 4)
            return i;
    return -1;
endfunction

int next_request [3] = '{0, 0, 0};

always @(posedge clk) begin
    if (!rst_n) begin
        xb_grant_valid <= 1'b0;
        xb_grant_class <= 2'd0;
        xb_word_en <= 1'b0;
        for (int c = 0; c < 3; c++) begin
            request_pushed[c] = 0;
            request_granted[c] = 0;
            next_request[c] = 0;
        end
    end else begin
        // requests
        for (int c = 0; c < 3; c++) begin
            if (sw_req_valid[c]) begin
                int index;
                index = next_local(c, next_request[c]);
                if (index < 0) begin
                    fail($sformatf("unexpected request of class %0d", c));
                end else begin
                    next_request[c] = index + 1;
                    if (sw_req_dest[2*c +: 2] != tlp_dest[index][1:0])
                        fail($sformatf("tlp %0d requested dest %0d, expected %0d", index, sw_req_dest[2*c +: 2], tlp_dest[index]));
                    if (sw_req_words[6*c +: 6] != tlp_words[index])
                        fail($sformatf("tlp %0d requested %0d words, expected %0d", index, sw_req_words[6*c +: 6], tlp_words[index]));
                    if (request_pushed[c] - request_granted[c] >= 2)
                        fail($sformatf("third request of class %0d", c));
                    if (c != 0 && !tlp_ro[index])
                        for (int j = 0; j < index; j++)
                            if (tlp_class[j] == 0 && tlp_dest[j] == tlp_dest[index] && !tlp_granted[j])
                                fail($sformatf("tlp %0d requested before older posted tlp %0d was granted", index, j));
                    request_order[c][request_pushed[c]] = index;
                    request_pushed[c]++;
                end
            end
        end

        // grant and word enables
        xb_grant_valid <= 1'b0;
        xb_word_en <= 1'b0;
        if (switch_index < 0 && !sw_hold) begin
            for (int k = 0; k < 3; k++) begin
                int c;
                c = (switch_turn + k) % 3;
                if (switch_index < 0 && request_pushed[c] > request_granted[c] && !(c == 0 && posted_stall)) begin
                    switch_index = request_order[c][request_granted[c]];
                    request_granted[c]++;
                    tlp_granted[switch_index] = 1'b1;
                    switch_enables = 0;
                    switch_turn = c + 1;
                    xb_grant_valid <= 1'b1;
                    xb_grant_class <= 2'(c);
                end
            end
        end
        if (switch_index >= 0 && $urandom_range(3) != 0) begin
            xb_word_en <= 1'b1;
            expect_cycle.push_back(cycle + 3);
            expect_index.push_back(switch_index);
            expect_word.push_back(switch_enables);
            switch_enables++;
            if (switch_enables == tlp_words[switch_index])
                switch_index = -1;
        end

        // words from the port
        if (sw_word_valid) begin
            if (expect_cycle.size() == 0) begin
                fail("word without word enable");
            end else begin
                int index;
                int word;
                logic [255:0] expected;
                index = expect_index.pop_front();
                word = expect_word.pop_front();
                if (expect_cycle.pop_front() != cycle)
                    fail($sformatf("tlp %0d word %0d not three edges after its word enable", index, word));
                expected = (word == 0) ? tlp_out_header[index] : payload(index, word);
                if (sw_word_data !== expected)
                    fail($sformatf("tlp %0d word %0d data %h, expected %h", index, word, sw_word_data, expected));
                if (sw_word_sop != (word == 0) || sw_word_eop != (word == tlp_words[index] - 1))
                    fail($sformatf("tlp %0d word %0d framing", index, word));
                if (word == tlp_words[index] - 1)
                    local_received++;
            end
        end else if (expect_cycle.size() != 0 && expect_cycle[0] <= cycle) begin
            fail("missing word");
            void'(expect_cycle.pop_front());
            void'(expect_index.pop_front());
            void'(expect_word.pop_front());
        end
    end
end

// fabric receiver: credits after reset, returned again for every word and header taken
int fabric_hdr_owed [3];
int fabric_data_owed [3];
int fabric_next [3];
int fabric_index = -1;
int fabric_word = 0;
int fabric_received = 0;

always @(posedge clk) begin
    if (!rst_n) begin
        fab_out_hdr_credit <= 3'd0;
        fab_out_data_credit <= 3'd0;
        fabric_hdr_owed = '{8, 8, 8};
        fabric_data_owed = '{48, 16, 64};
        fabric_next = '{0, 0, 0};
    end else begin
        for (int c = 0; c < 3; c++) begin
            fab_out_hdr_credit[c] <= fab_out_active && fabric_hdr_owed[c] > 0;
            fab_out_data_credit[c] <= fab_out_active && fabric_data_owed[c] > 0;
            if (fab_out_active && fabric_hdr_owed[c] > 0)
                fabric_hdr_owed[c]--;
            if (fab_out_active && fabric_data_owed[c] > 0)
                fabric_data_owed[c]--;
        end
        if (fab_out_valid) begin
            int c;
            c = fab_out_class;
            if (fab_out_sop) begin
                fabric_index = -1;
                for (int i = fabric_next[c]; i < tlp_count && fabric_index < 0; i++)
                    if (tlp_class[i] == c && tlp_dest[i] == 4)
                        fabric_index = i;
                if (fabric_index < 0)
                    fail("unexpected fabric tlp");
                else
                    fabric_next[c] = fabric_index + 1;
                fabric_word = 0;
                fabric_hdr_owed[c]++;
            end
            if (fabric_index >= 0) begin
                logic [255:0] expected;
                expected = (fabric_word == 0) ? tlp_out_header[fabric_index] : payload(fabric_index, fabric_word);
                if (fab_out_data !== expected)
                    fail($sformatf("fabric tlp %0d word %0d data mismatch", fabric_index, fabric_word));
                if (fab_out_eop != (fabric_word == tlp_words[fabric_index] - 1))
                    fail($sformatf("fabric tlp %0d word %0d framing", fabric_index, fabric_word));
                if (fab_out_eop)
                    fabric_received++;
            end
            fabric_data_owed[c]++;
            fabric_word++;
        end
    end
end

// egress: words into the port from the switch, checked out on link_tx
logic [255:0] egress_word [$];
logic [2:0]   egress_src [$];
logic         egress_sop [$];
logic         egress_eop [$];
logic [255:0] link_expect [$];
logic         link_expect_remap [$];
logic [13:0]  remap_tag;
bit           remap_seen = 1'b0;
int           link_received = 0;

always @(posedge clk) begin
    if (!rst_n) begin
        xb_valid <= 1'b0;
        xb_sop <= 1'b0;
        xb_eop <= 1'b0;
        xb_data <= '0;
        xb_src <= 3'd0;
    end else begin
        xb_valid <= 1'b0;
        if (egress_word.size() != 0) begin
            xb_valid <= 1'b1;
            xb_data <= egress_word.pop_front();
            xb_src <= egress_src.pop_front();
            xb_sop <= egress_sop.pop_front();
            xb_eop <= egress_eop.pop_front();
        end
        if (link_tx_valid) begin
            if (link_expect.size() == 0) begin
                fail("unexpected link_tx word");
            end else begin
                logic [255:0] expected;
                logic         remap;
                expected = link_expect.pop_front();
                remap = link_expect_remap.pop_front();
                if (remap) begin
                    remap_tag = link_tx_data[61:48];
                    remap_seen = 1'b1;
                    expected[61:48] = link_tx_data[61:48];
                end
                if (link_tx_data !== expected)
                    fail($sformatf("link_tx word %h, expected %h", link_tx_data, expected));
                if (link_tx_eop)
                    link_received++;
            end
        end
    end
end

task automatic send_egress(logic [255:0] header, int words, int src, logic [255:0] expected, bit remap);
    for (int w = 0; w < words; w++) begin
        egress_word.push_back(w == 0 ? header : payload(100 + src, w));
        egress_src.push_back(3'(src));
        egress_sop.push_back(w == 0);
        egress_eop.push_back(w == words - 1);
        link_expect.push_back(w == 0 ? expected : payload(100 + src, w));
        link_expect_remap.push_back(w == 0 && remap);
    end
endtask

// event and credit counts
int event_count [7];
int entry_credits = 0;
int fifo_credits = 0;
int relayed_credits = 0;

always @(posedge clk) begin
    if (!rst_n) begin
        for (int e = 0; e < 7; e++)
            event_count[e] = 0;
    end else begin
        for (int e = 0; e < 7; e++)
            event_count[e] += events[e];
        entry_credits += sw_entry_credit;
        fifo_credits += sw_fifo_credit;
        relayed_credits += sw_hdr_credit[1] + sw_data_credit[2];
    end
end

// configuration bus
task automatic cfg_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(posedge clk);
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    @(posedge clk);
    cfg_req <= 1'b0;
    while (!cfg_ack)
        @(posedge clk);
    read_data = cfg_rdata;
endtask

task automatic cfg_write_word(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
endtask

task automatic cfg_check(logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    cfg_access(1'b0, address, 32'd0, value);
    if (value !== expected)
        fail($sformatf("cfg read %h gave %h, expected %h", address, value, expected));
endtask

task automatic wait_quiet(int cycles);
    repeat (cycles) @(posedge clk);
endtask

logic [255:0] header;
logic [255:0] expected;
logic [255:0] completion;

initial begin
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    link_tx_hdr_credit = 3'd0;
    link_tx_data_credit = 3'd0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // this port is downstream in segment 1 with the segment carried; port 0 is the host of segment 1, port 3 of segment 2
    cfg_write_word(12'h000, 32'h200 | PORT_SEGMENT);
    cfg_write_word(12'h004, PROXY);
    cfg_write_word(12'h008, SECONDARY);
    cfg_write_word(12'h010, 32'h101);
    cfg_write_word(12'h014, 32'h001);
    cfg_write_word(12'h018, 32'h001);
    cfg_write_word(12'h01C, 32'h102);
    cfg_write_word(12'h050, 32'h1000_0000);
    cfg_write_word(12'h054, 32'h0);
    cfg_write_word(12'h058, 32'h1fff_ffff);
    cfg_write_word(12'h05C, 32'h0);
    cfg_write_word(12'h070, 32'h3000_0000);
    cfg_write_word(12'h074, 32'h0);
    cfg_write_word(12'h078, 32'h3fff_ffff);
    cfg_write_word(12'h07C, 32'h0);
    cfg_write_word(12'h808, 32'h0302_0000);
    cfg_write_word(12'h80C, 32'h0001_0504);

    cfg_check(12'h000, 32'h201);
    cfg_check(12'h00C, 32'd24);
    cfg_check(12'h01C, 32'h102);
    cfg_check(12'h058, 32'h1fff_ffff);
    cfg_check(12'h808, 32'h0302_0000);
    cfg_check(12'h80C, 32'h0001_0504);
    cfg_check(12'h810, 32'h0);
    cfg_check(12'h200, 32'h0);

    // posted grants are held back first, so the ordering rule is exercised
    posted_stall = 1'b1;
    add_tlp(make_header(8'h60, 16, 16'h0400, 14'h11, 8'd1, 8'd1, 16'h0, 64'h1000_0040, 1'b0), 0, 1, 1'b0);
    add_tlp(make_header(8'h20, 1, 16'h0400, 14'h12, 8'd1, 8'd1, 16'h0, 64'h1000_0080, 1'b0), 1, 1, 1'b0);
    add_tlp(make_header(8'h20, 4, 16'h0400, 14'h13, 8'd1, 8'd1, 16'h0, 64'h5000_0000, 1'b0), 1, 0, 1'b0);
    add_tlp(make_header(8'h4A, 8, 16'h0200, 14'h14, 8'd1, 8'd1, 16'h0400, 64'h0, 1'b1), 2, 1, 1'b1);
    add_tlp(make_header(8'h45, 1, 16'h0000, 14'h15, 8'd1, 8'd1, 16'h0400, 64'h0, 1'b0), 1, 2, 1'b0);
    add_tlp(make_header(8'h60, 24, 16'h0400, 14'h16, 8'd1, 8'd2, 16'h0, 64'h3000_0100, 1'b0), 0, 3, 1'b0);
    add_tlp(make_header(8'h60, 8, 16'h0400, 14'h17, 8'd1, 8'd5, 16'h0, 64'h9000_0000, 1'b0), 0, 4, 1'b0);
    add_tlp(make_header(8'h0A, 0, 16'h0900, 14'h18, 8'd1, 8'd1, 16'h0400, 64'h0, 1'b0), 2, 4, 1'b0);
    add_tlp(make_header(8'h30, 0, 16'h0400, 14'h19, 8'd1, 8'd1, 16'h0, 64'h0, 1'b0), 0, 0, 1'b0);
    add_tlp(make_header(8'h34, 0, 16'h0400, 14'h1a, 8'd1, 8'd1, 16'h0, 64'h0, 1'b0), 0, 5, 1'b0);
    add_tlp(make_header(8'h73, 8, 16'h0400, 14'h1b, 8'd1, 8'd1, 16'h0, 64'h0, 1'b0), 0, 5, 1'b0);
    add_tlp(make_header(8'h20, 1, 16'h0400, 14'h1c, 8'd1, 8'd2, 16'h0, 64'h3000_0200, 1'b0), 1, 3, 1'b0);
    add_tlp(make_header(8'h40, 1, 16'h0400, 14'h1d, 8'd1, 8'd1, 16'h0, 64'h1000_1000, 1'b0), 0, 1, 1'b0);
    add_tlp(make_header(8'h4A, 64, 16'h0300, 14'h1e, 8'd1, 8'd1, 16'h0400, 64'h0, 1'b0), 2, 1, 1'b0);
    wait_quiet(60);
    posted_stall = 1'b0;
    wait_quiet(150);

    // egress: a posted write from a fabric lane, a crossing read from port 0, a Type 1 read at the secondary bus
    header = make_header(8'h60, 16, 16'h0100, 14'h21, 8'd1, 8'd1, 16'h0, 64'h2000_0000, 1'b0);
    send_egress(header, 3, 5, header, 1'b0);
    header = make_header(8'h20, 1, 16'h0100, 14'h0123, 8'd3, 8'd1, 16'h0, 64'h2000_0040, 1'b0);
    expected = header;
    expected[47:32] = PROXY;
    expected[71:64] = PORT_SEGMENT;
    send_egress(header, 1, 0, expected, 1'b1);
    header = make_header(8'h05, 1, 16'h0100, 14'h22, 8'd1, 8'd1, {SECONDARY, 8'h08}, 64'h0, 1'b0);
    expected = header;
    expected[7:0] = 8'h04;
    send_egress(header, 1, 1, expected, 1'b0);
    repeat (3) begin
        @(posedge clk);
        link_tx_hdr_credit <= 3'b010;
        link_tx_data_credit <= 3'b100;
        @(posedge clk);
        link_tx_hdr_credit <= 3'b000;
        link_tx_data_credit <= 3'b000;
    end
    wait_quiet(30);
    if (!remap_seen)
        fail("crossing read never left");

    // its completion returns on link_rx and is restored towards port 0
    completion = make_header(8'h4A, 1, PROXY, remap_tag, PORT_SEGMENT, PORT_SEGMENT, 16'h0400, 64'h0, 1'b0);
    add_tlp(completion, 2, 0, 1'b0);
    tlp_out_header[tlp_count - 1][47:32] = 16'h0100;
    tlp_out_header[tlp_count - 1][61:48] = 14'h0123;
    tlp_out_header[tlp_count - 1][71:64] = 8'd3;
    tlp_out_header[tlp_count - 1][79:72] = 8'd3;
    wait_quiet(40);

    // the same tag again finds its entry free and is dropped as unexpected
    add_tlp(completion, 2, 5, 1'b0);
    wait_quiet(60);

    // results
    if (local_received != 11)
        fail($sformatf("%0d tlps through the switch, expected 11", local_received));
    if (fabric_received != 2)
        fail($sformatf("%0d tlps to the fabric, expected 2", fabric_received));
    if (link_received != 3)
        fail($sformatf("%0d tlps on link_tx, expected 3", link_received));
    if (event_count[0] != tlp_count)
        fail($sformatf("evt_rx_tlp %0d, expected %0d", event_count[0], tlp_count));
    if (event_count[1] != 3)
        fail($sformatf("evt_tx_tlp %0d, expected 3", event_count[1]));
    if (event_count[2] != 1)
        fail($sformatf("evt_unexpected %0d, expected 1", event_count[2]));
    if (event_count[3] != 1)
        fail($sformatf("evt_msg_terminated %0d, expected 1", event_count[3]));
    if (event_count[5] != 2)
        fail($sformatf("evt_fab_tlp %0d, expected 2", event_count[5]));
    if (event_count[6] != 1)
        fail($sformatf("evt_framing %0d, expected 1", event_count[6]));
    if (entry_credits != 2)
        fail($sformatf("%0d entry credits, expected 2", entry_credits));
    if (fifo_credits != 5)
        fail($sformatf("%0d fifo credits, expected 5", fifo_credits));
    if (relayed_credits != 6)
        fail($sformatf("%0d relayed link credits, expected 6", relayed_credits));
    if (expect_cycle.size() != 0 || link_expect.size() != 0)
        fail("words still outstanding");
    if (scan_out !== 10'd0)
        fail("scan_out not tied low");

    if (errors == 0)
        $display("PASS psw_port_tb: %0d link tlps, %0d to the switch, %0d to the fabric, 3 out on link_tx", tlp_count, local_received, fabric_received);
    else
        $display("FAIL psw_port_tb: %0d errors", errors);
    $finish;
end

initial begin
    #20000;
    $display("FAIL psw_port_tb: timeout");
    $finish;
end

endmodule
