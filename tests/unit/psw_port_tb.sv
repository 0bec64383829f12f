`timescale 1ns/1ps

module psw_port_tb;

localparam PORT_SEGMENT = 8'd1;
localparam PROXY = 16'hABCD;
localparam SECONDARY = 8'd7;
localparam MAX_TLPS = 640;
localparam NONE = -1;

logic clk = 1'b0;
logic rst_n = 1'b0;
always #0.5 clk = ~clk;

// port signals
logic         link_rx_valid;
logic         link_rx_sop;
logic         link_rx_eop;
logic [255:0] link_rx_data;
logic         link_rx_active;
logic         link_rx_ready;
logic [2:0]   link_rx_hdr_credit;
logic [2:0]   link_rx_data_credit;
logic         link_tx_valid;
logic         link_tx_sop;
logic         link_tx_eop;
logic [255:0] link_tx_data;
logic         link_tx_active;
logic         link_tx_ready;
logic [2:0]   link_tx_hdr_credit;
logic [2:0]   link_tx_data_credit;
logic         fab_out_valid;
logic         fab_out_sop;
logic         fab_out_eop;
logic [1:0]   fab_out_class;
logic [255:0] fab_out_data;
logic         fab_out_active;
logic         fab_out_ready;
logic [2:0]   fab_out_hdr_credit;
logic [2:0]   fab_out_data_credit;
logic [2:0]   sw_req_valid;
logic [5:0]   sw_req_dest;
logic [17:0]  sw_req_words;
logic         sw_hold;
logic         sw_word_valid;
logic         sw_word_skip;
logic         sw_word_sop;
logic         sw_word_eop;
logic [255:0] sw_word_data;
logic [2:0]   sw_hdr_credit;
logic [2:0]   sw_data_credit;
logic         sw_link_active;
logic         sw_fifo_credit;
logic         sw_np_fifo_credit;
logic         sw_entry_credit;
logic         sw_skip_risk;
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
    .link_rx_active      (link_rx_active),
    .link_rx_ready       (link_rx_ready),
    .link_rx_hdr_credit  (link_rx_hdr_credit),
    .link_rx_data_credit (link_rx_data_credit),
    .link_tx_valid       (link_tx_valid),
    .link_tx_sop         (link_tx_sop),
    .link_tx_eop         (link_tx_eop),
    .link_tx_data        (link_tx_data),
    .link_tx_active      (link_tx_active),
    .link_tx_ready       (link_tx_ready),
    .link_tx_hdr_credit  (link_tx_hdr_credit),
    .link_tx_data_credit (link_tx_data_credit),
    .fab_out_valid       (fab_out_valid),
    .fab_out_sop         (fab_out_sop),
    .fab_out_eop         (fab_out_eop),
    .fab_out_class       (fab_out_class),
    .fab_out_data        (fab_out_data),
    .fab_out_active      (fab_out_active),
    .fab_out_ready       (fab_out_ready),
    .fab_out_hdr_credit  (fab_out_hdr_credit),
    .fab_out_data_credit (fab_out_data_credit),
    .sw_req_valid        (sw_req_valid),
    .sw_req_dest         (sw_req_dest),
    .sw_req_words        (sw_req_words),
    .sw_hold             (sw_hold),
    .sw_word_valid       (sw_word_valid),
    .sw_word_skip        (sw_word_skip),
    .sw_word_sop         (sw_word_sop),
    .sw_word_eop         (sw_word_eop),
    .sw_word_data        (sw_word_data),
    .sw_hdr_credit       (sw_hdr_credit),
    .sw_data_credit      (sw_data_credit),
    .sw_link_active      (sw_link_active),
    .sw_fifo_credit      (sw_fifo_credit),
    .sw_np_fifo_credit   (sw_np_fifo_credit),
    .sw_entry_credit     (sw_entry_credit),
    .sw_skip_risk        (sw_skip_risk),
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
string phase = "setup";

always @(posedge clk) cycle <= cycle + 1;

task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d (%s): %s", cycle, phase, message);
endtask

// tlp table: what enters on link_rx and what must leave
logic [255:0] tlp_header [MAX_TLPS];
logic [255:0] tlp_out_header [MAX_TLPS];
int           tlp_words [MAX_TLPS];
int           tlp_class [MAX_TLPS];
logic [3:0]   tlp_local [MAX_TLPS];
bit           tlp_fabric [MAX_TLPS];
bit           tlp_ro [MAX_TLPS];
logic [3:0]   tlp_requested [MAX_TLPS];
logic [3:0]   tlp_granted [MAX_TLPS];
logic [3:0]   tlp_delivered [MAX_TLPS];
bit           tlp_fabric_delivered [MAX_TLPS];
int           tlp_send_words [MAX_TLPS];
int           tlp_eop_word [MAX_TLPS];
int           tlp_drop_at [MAX_TLPS];
int           tlp_drop_cycles [MAX_TLPS];
int           tlp_zero_from [MAX_TLPS];
int           tlp_idle_after [MAX_TLPS];
int           tlp_count = 0;
int           tlp_sent = 0;

function automatic logic [255:0] payload(int index, int word);
    return {8{index[15:0], word[15:0]}} ^ 256'h5a5a_0000_a5a5_0000_3c3c_0000_c3c3_0000_5a5a_0000_a5a5_0000_3c3c_0000_c3c3_0000;
endfunction

function automatic logic [255:0] expected_word(int index, int word);
    if (word == 0)
        return tlp_out_header[index];
    if (word >= tlp_zero_from[index])
        return '0;
    return payload(index, word);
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
    tlp_local[tlp_count] = (dest < 4) ? 4'(1 << dest) : 4'd0;
    tlp_fabric[tlp_count] = (dest == 4);
    tlp_ro[tlp_count] = ro;
    tlp_requested[tlp_count] = 4'd0;
    tlp_granted[tlp_count] = 4'd0;
    tlp_delivered[tlp_count] = 4'd0;
    tlp_fabric_delivered[tlp_count] = 1'b0;
    tlp_send_words[tlp_count] = tlp_words[tlp_count];
    tlp_eop_word[tlp_count] = tlp_words[tlp_count] - 1;
    tlp_drop_at[tlp_count] = NONE;
    tlp_drop_cycles[tlp_count] = 0;
    tlp_zero_from[tlp_count] = tlp_words[tlp_count];
    tlp_idle_after[tlp_count] = 0;
    tlp_count++;
endtask

function automatic int last_tlp();
    return tlp_count - 1;
endfunction

// link_rx sender: header and data credits per class, cleared while it is inactive
int rx_hdr_credits [3];
int rx_data_credits [3];
int rx_word = 0;
int rx_index = NONE;
int rx_inactive = 0;
int rx_idle = 0;
int rx_quiet = 0;
logic rx_active = 1'b1;

function automatic int data_capacity(int klass);
    return (klass == 0) ? 48 : ((klass == 1) ? 16 : 64);
endfunction

assign link_rx_active = rx_active;

always @(posedge clk) begin
    if (!rst_n) begin
        link_rx_valid <= 1'b0;
        link_rx_sop <= 1'b0;
        link_rx_eop <= 1'b0;
        link_rx_data <= '0;
        rx_index = NONE;
        for (int c = 0; c < 3; c++) begin
            rx_hdr_credits[c] = 0;
            rx_data_credits[c] = 0;
        end
    end else begin
        if (rx_active) begin
            for (int c = 0; c < 3; c++) begin
                rx_hdr_credits[c] += link_rx_hdr_credit[c];
                rx_data_credits[c] += link_rx_data_credit[c];
            end
        end
        for (int c = 0; c < 3; c++) begin
            if (rx_hdr_credits[c] > dut.HDR_QUEUE_DEPTH || rx_data_credits[c] > data_capacity(c)) begin
                fail($sformatf("sender holds %0d header and %0d data credits of class %0d", rx_hdr_credits[c], rx_data_credits[c], c));
                rx_hdr_credits[c] = (rx_hdr_credits[c] > dut.HDR_QUEUE_DEPTH) ? dut.HDR_QUEUE_DEPTH : rx_hdr_credits[c];
                rx_data_credits[c] = (rx_data_credits[c] > data_capacity(c)) ? data_capacity(c) : rx_data_credits[c];
            end
        end
        link_rx_valid <= 1'b0;
        if (rx_quiet > 0)
            rx_quiet--;

        if (rx_inactive > 0) begin
            rx_inactive--;
            if (rx_inactive == 0)
                rx_active <= 1'b1;
        end else if (rx_idle > 0) begin
            rx_idle--;
        end else if (rx_index < 0 && tlp_sent < tlp_count && link_rx_ready && rx_quiet == 0) begin
            int c;
            c = tlp_class[tlp_sent];
            if (rx_hdr_credits[c] > 0 && rx_data_credits[c] >= tlp_words[tlp_sent]) begin
                rx_hdr_credits[c]--;
                rx_data_credits[c] -= tlp_words[tlp_sent];
                rx_index = tlp_sent;
                rx_word = 0;
                tlp_sent++;
            end
        end

        if (rx_index >= 0 && rx_word == tlp_drop_at[rx_index]) begin
            // the sender goes through a reset of its own and forgets the tlp and its credits, and starts nothing
            // before the cut tlp would have ended
            rx_active <= 1'b0;
            rx_inactive = tlp_drop_cycles[rx_index];
            rx_quiet = tlp_words[rx_index] - rx_word;
            rx_index = NONE;
            for (int c = 0; c < 3; c++) begin
                rx_hdr_credits[c] = 0;
                rx_data_credits[c] = 0;
            end
        end

        if (rx_index >= 0) begin
            link_rx_valid <= 1'b1;
            link_rx_sop <= (rx_word == 0);
            link_rx_eop <= (rx_word == tlp_eop_word[rx_index]);
            link_rx_data <= (rx_word == 0) ? tlp_header[rx_index] : payload(rx_index, rx_word);
            rx_word++;
            if (rx_word == tlp_send_words[rx_index]) begin
                rx_idle = tlp_idle_after[rx_index];
                rx_index = NONE;
            end
        end
    end
end

task automatic check_rx_credits(string where);
    for (int c = 0; c < 3; c++) begin
        if (rx_hdr_credits[c] != dut.HDR_QUEUE_DEPTH)
            fail($sformatf("%s: sender holds %0d header credits of class %0d, expected %0d", where, rx_hdr_credits[c], c, dut.HDR_QUEUE_DEPTH));
        if (rx_data_credits[c] != data_capacity(c))
            fail($sformatf("%s: sender holds %0d data credits of class %0d, expected %0d", where, rx_data_credits[c], c, data_capacity(c)));
    end
endtask

// switch model: two request slots per class, grants, word enables, skipped reads
// As in the switch, an np or cpl request waits while a posted request to its destination that was pushed before it is
// still pending.
int  request_index [$];
int  request_dest [$];
int  request_class [$];
int  pending_index [$];
int  pending_dest [$];
int  pending_class [$];
bit  class_stall [3] = '{0, 0, 0};
int  switch_index = NONE;
int  switch_dest = 0;
int  switch_owed = 0;
int  switch_arrived = 0;
int  arrive_index [$];
int  arrive_dest [$];
bit  arrive_released [$];
bit  fast_release = 1'b0;
int  fast_releases = 0;
bit  [2:0] risk_history = 3'b000;
int  switch_turn = 0;
int  expect_cycle [$];
int  local_received = 0;
int  skips = 0;

function automatic int pending_count(int klass);
    int count;
    count = 0;
    foreach (pending_class[k])
        if (pending_class[k] == klass)
            count++;
    return count;
endfunction

task automatic expect_request(int index);
    for (int d = 0; d < 4; d++) begin
        if (tlp_local[index][d]) begin
            request_index.push_back(index);
            request_dest.push_back(d);
            request_class.push_back(tlp_class[index]);
        end
    end
endtask

always @(posedge clk) begin
    if (!rst_n) begin
        xb_grant_valid <= 1'b0;
        xb_grant_class <= 2'd0;
        xb_word_en <= 1'b0;
        switch_index = NONE;
        switch_owed = 0;
        switch_arrived = 0;
        arrive_index.delete();
        arrive_dest.delete();
        arrive_released.delete();
        risk_history = 3'b000;
        expect_cycle.delete();
        pending_index.delete();
        pending_dest.delete();
        pending_class.delete();
    end else begin
        // requests
        for (int c = 0; c < 3; c++) begin
            if (sw_req_valid[c]) begin
                int found;
                found = NONE;
                for (int k = 0; k < request_index.size() && found < 0; k++)
                    if (request_class[k] == c)
                        found = k;
                if (found < 0) begin
                    fail($sformatf("unexpected request of class %0d to %0d", c, sw_req_dest[2*c +: 2]));
                end else begin
                    int index;
                    int dest;
                    index = request_index[found];
                    dest = request_dest[found];
                    request_index.delete(found);
                    request_dest.delete(found);
                    request_class.delete(found);
                    if (sw_req_dest[2*c +: 2] != dest)
                        fail($sformatf("tlp %0d requested dest %0d, expected %0d", index, sw_req_dest[2*c +: 2], dest));
                    if (sw_req_words[6*c +: 6] != tlp_words[index])
                        fail($sformatf("tlp %0d requested %0d words, expected %0d", index, sw_req_words[6*c +: 6], tlp_words[index]));
                    if (pending_count(c) >= 2)
                        fail($sformatf("third request of class %0d", c));
                    if (c != 0 && !tlp_ro[index])
                        for (int j = 0; j < index; j++)
                            if (tlp_class[j] == 0 && tlp_local[j][dest] && !tlp_requested[j][dest])
                                fail($sformatf("tlp %0d requested before older posted tlp %0d was requested", index, j));
                    tlp_requested[index][dest] = 1'b1;
                    pending_index.push_back(index);
                    pending_dest.push_back(dest);
                    pending_class.push_back(c);
                end
            end
        end

        // grant, once the previous transfer has fully arrived or was released at its last word enable
        xb_grant_valid <= 1'b0;
        xb_word_en <= 1'b0;
        if (switch_index < 0 && (expect_cycle.size() == 0 || fast_release) && !sw_hold) begin
            for (int k = 0; k < 3; k++) begin
                int c;
                int found;
                bit held;
                c = (switch_turn + k) % 3;
                found = NONE;
                held = 1'b0;
                for (int j = pending_class.size() - 1; j >= 0; j--)
                    if (pending_class[j] == c)
                        found = j;
                for (int j = 0; j < found; j++)
                    if (c != 0 && pending_class[j] == 0 && pending_dest[j] == pending_dest[found])
                        held = 1'b1;
                if (switch_index < 0 && found >= 0 && !held && !class_stall[c]) begin
                    switch_index = pending_index[found];
                    switch_dest = pending_dest[found];
                    pending_index.delete(found);
                    pending_dest.delete(found);
                    pending_class.delete(found);
                    tlp_granted[switch_index][switch_dest] = 1'b1;
                    switch_owed = tlp_words[switch_index];
                    arrive_index.push_back(switch_index);
                    arrive_dest.push_back(switch_dest);
                    arrive_released.push_back(1'b0);
                    switch_turn = c + 1;
                    xb_grant_valid <= 1'b1;
                    xb_grant_class <= 2'(c);
                end
            end
        end

        // words from the port
        if (sw_word_valid) begin
            if (expect_cycle.size() == 0 || arrive_index.size() == 0) begin
                fail("word without word enable");
            end else begin
                logic [255:0] expected;
                int index;
                index = arrive_index[0];
                if (expect_cycle.pop_front() != cycle)
                    fail($sformatf("tlp %0d word %0d not three edges after its word enable", index, switch_arrived));
                expected = expected_word(index, switch_arrived);
                if (sw_word_data !== expected)
                    fail($sformatf("tlp %0d word %0d data %h, expected %h", index, switch_arrived, sw_word_data, expected));
                if (sw_word_sop != (switch_arrived == 0) || sw_word_eop != (switch_arrived == tlp_words[index] - 1))
                    fail($sformatf("tlp %0d word %0d framing", index, switch_arrived));
                switch_arrived++;
                if (switch_arrived == tlp_words[index]) begin
                    tlp_delivered[index][arrive_dest[0]] = 1'b1;
                    local_received++;
                    if (!arrive_released[0])
                        switch_index = NONE;
                    switch_arrived = 0;
                    void'(arrive_index.pop_front());
                    void'(arrive_dest.pop_front());
                    void'(arrive_released.pop_front());
                end
            end
        end else if (expect_cycle.size() != 0 && expect_cycle[0] <= cycle) begin
            fail("missing word");
            void'(expect_cycle.pop_front());
        end

        // a skip reported now belongs to the word enable of two cycles ago, whose word is owed again
        // skip_risk must have been high in the cycle of that word enable and in the two before
        if (sw_word_skip) begin
            if (risk_history != 3'b111)
                fail($sformatf("skip with skip_risk %b in the three cycles up to its word enable", risk_history));
            if (fast_release)
                fail("skip while the model releases at the last word enable");
            if (expect_cycle.size() == 0 || expect_cycle[0] != cycle + 1) begin
                fail("skip without word enable");
            end else begin
                void'(expect_cycle.pop_front());
                switch_owed++;
                skips++;
            end
        end

        if (switch_index >= 0 && switch_owed > 0 && (fast_release || $urandom_range(3) != 0)) begin
            xb_word_en <= 1'b1;
            expect_cycle.push_back(cycle + 3);
            switch_owed--;

            // as in the switch, release at the last word enable when skip_risk was low two cycles before
            if (switch_owed == 0 && fast_release && !risk_history[0]) begin
                switch_index = NONE;
                arrive_released[arrive_released.size() - 1] = 1'b1;
                fast_releases++;
            end
        end

        risk_history = {risk_history[1:0], sw_skip_risk};
    end
end

// fabric receiver: credits after reset, returned again for every word and header taken
int fabric_hdr_owed [3];
int fabric_data_owed [3];
int fabric_index = NONE;
int fabric_word = 0;
int fabric_received = 0;

always @(posedge clk) begin
    if (!rst_n) begin
        fab_out_hdr_credit <= 3'd0;
        fab_out_data_credit <= 3'd0;
        fabric_hdr_owed = '{8, 8, 8};
        fabric_data_owed = '{48, 16, 64};
        fabric_index = NONE;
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
                fabric_index = NONE;
                for (int i = 0; i < tlp_count && fabric_index < 0; i++)
                    if (tlp_class[i] == c && tlp_fabric[i] && !tlp_fabric_delivered[i])
                        fabric_index = i;
                if (fabric_index < 0)
                    fail("unexpected fabric tlp");
                fabric_word = 0;
                fabric_hdr_owed[c]++;
            end
            if (fabric_index >= 0) begin
                logic [255:0] expected;
                expected = expected_word(fabric_index, fabric_word);
                if (fab_out_data !== expected)
                    fail($sformatf("fabric tlp %0d word %0d data %h, expected %h", fabric_index, fabric_word, fab_out_data, expected));
                if (fab_out_eop != (fabric_word == tlp_words[fabric_index] - 1))
                    fail($sformatf("fabric tlp %0d word %0d framing", fabric_index, fabric_word));
                if (fab_out_eop) begin
                    tlp_fabric_delivered[fabric_index] = 1'b1;
                    for (int d = 0; d < 4; d++)
                        if (tlp_local[fabric_index][d] && !tlp_delivered[fabric_index][d])
                            fail($sformatf("fabric copy of tlp %0d before its local copy to %0d", fabric_index, d));
                    fabric_received++;
                end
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
int           link_words = 0;
logic [2:0]   switch_link = 3'd0;
int           switch_flushed = 0;

always @(posedge clk) begin
    if (!rst_n) begin
        switch_link <= 3'd0;
        switch_flushed = 0;
        xb_valid <= 1'b0;
        xb_sop <= 1'b0;
        xb_eop <= 1'b0;
        xb_data <= '0;
        xb_src <= 3'd0;
        egress_word.delete();
        egress_src.delete();
        egress_sop.delete();
        egress_eop.delete();
        link_expect.delete();
        link_expect_remap.delete();
    end else begin
        // The switch flushes the words of TLPs granted before a fall of sw_link_active that are not on its crossbar
        // output two edges after the fall, and returns their FIFO word credits itself.
        switch_link <= {switch_link[1:0], sw_link_active};
        if (switch_link[2] && !switch_link[1]) begin
            switch_flushed += egress_word.size();
            egress_word.delete();
            egress_src.delete();
            egress_sop.delete();
            egress_eop.delete();
        end

        xb_valid <= 1'b0;
        if (egress_word.size() != 0) begin
            xb_valid <= 1'b1;
            xb_data <= egress_word.pop_front();
            xb_src <= egress_src.pop_front();
            xb_sop <= egress_sop.pop_front();
            xb_eop <= egress_eop.pop_front();
        end
        if (link_tx_valid) begin
            link_words++;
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

task automatic send_egress(logic [255:0] header, int words, int src, logic [255:0] expected, bit remap, bit leaves);
    for (int w = 0; w < words; w++) begin
        egress_word.push_back(w == 0 ? header : payload(100 + src, w));
        egress_src.push_back(3'(src));
        egress_sop.push_back(w == 0);
        egress_eop.push_back(w == words - 1);
        if (leaves) begin
            link_expect.push_back(w == 0 ? expected : payload(100 + src, w));
            link_expect_remap.push_back(w == 0 && remap);
        end
    end
endtask

// a crossing read from port 0 leaves with a tracker tag, and its expected header is returned
task automatic send_crossing_read(logic [13:0] tag, bit leaves);
    logic [255:0] header;
    logic [255:0] expected;
    header = make_header(8'h20, 1, 16'h0100, tag, 8'd3, 8'd1, 16'h0, 64'h2000_0040, 1'b0);
    expected = header;
    expected[47:32] = PROXY;
    expected[71:64] = PORT_SEGMENT;
    send_egress(header, 1, 0, expected, 1'b1, leaves);
endtask

// event and credit counts
int event_count [7];
int entry_credits = 0;
int fifo_credits = 0;
int np_fifo_credits = 0;
int relayed_credits = 0;

always @(posedge clk) begin
    if (!rst_n) begin
        for (int e = 0; e < 7; e++)
            event_count[e] = 0;
        entry_credits = 0;
        fifo_credits = 0;
        np_fifo_credits = 0;
        relayed_credits = 0;
    end else begin
        for (int e = 0; e < 7; e++)
            event_count[e] += events[e];
        entry_credits += sw_entry_credit;
        fifo_credits += sw_fifo_credit;
        np_fifo_credits += sw_np_fifo_credit;
        relayed_credits += sw_hdr_credit[1] + sw_data_credit[2];
    end
end

// withdraws of tracker entries that meet an entry still held in the tracker
int withdraw_meets_held = 0;

always @(posedge clk)
    if (rst_n && dut.u_xseg_tracker.withdraw_valid && dut.u_xseg_tracker.withdraw_pending &&
        dut.u_xseg_tracker.withdraw_free == 2'b00)
        withdraw_meets_held++;

// outputs that must stay quiet, during reset and while nothing is sent
bit quiet_check = 1'b0;

always @(posedge clk) begin
    if (quiet_check) begin
        if (link_rx_ready !== 1'b0 && !rst_n)
            fail("link_rx_ready not low in reset");
        if (link_rx_hdr_credit !== 3'd0 || link_rx_data_credit !== 3'd0)
            fail("link_rx credit while quiet");
        if (sw_req_valid !== 3'd0 || sw_word_valid !== 1'b0 || fab_out_valid !== 1'b0 || link_tx_valid !== 1'b0)
            fail("word or request while quiet");
        if (sw_entry_credit !== 1'b0 || sw_fifo_credit !== 1'b0 || sw_np_fifo_credit !== 1'b0 || events !== 7'd0)
            fail("credit or event while quiet");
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

// this port is downstream in segment 1 with the segment carried; port 0 is the host of segment 1, port 3 of segment 2
task automatic configure();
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
endtask

task automatic wait_quiet(int cycles);
    repeat (cycles) @(posedge clk);
endtask

// every tlp so far has left where it should, and nothing is in flight
task automatic check_drained(string where);
    for (int i = 0; i < tlp_count; i++) begin
        if (tlp_delivered[i] != tlp_local[i])
            fail($sformatf("%s: tlp %0d reached local ports %b, expected %b", where, i, tlp_delivered[i], tlp_local[i]));
        if (tlp_fabric_delivered[i] != tlp_fabric[i])
            fail($sformatf("%s: tlp %0d fabric copy %0d, expected %0d", where, i, tlp_fabric_delivered[i], tlp_fabric[i]));
    end
    if (request_index.size() != 0 || expect_cycle.size() != 0 || link_expect.size() != 0 || switch_index >= 0 || arrive_index.size() != 0)
        fail($sformatf("%s: requests or words still outstanding", where));
    check_rx_credits(where);
endtask

task automatic check_count(string what, int value, int expected);
    if (value != expected)
        fail($sformatf("%s %0d, expected %0d", what, value, expected));
endtask

// a completion to the tracked proxy identity
function automatic logic [255:0] tracked_completion(logic [13:0] tag, int length);
    return make_header(length != 0 ? 8'h4A : 8'h0A, length, PROXY, tag, PORT_SEGMENT, PORT_SEGMENT, 16'h0400, 64'h0, 1'b0);
endfunction

logic [255:0] header;
logic [255:0] expected;
logic [255:0] completion;
logic [13:0]  aged_tag;
logic [13:0]  stale_tag;
int           base_events [7];
int           base_entry;
int           base_fifo;
int           base_np_fifo;
int           base_local;
int           base_fabric;
int           base_link;
int           base_words;
int           cut_index;
int           early_credits;
int           drop_lengths [4] = '{1, 2, 3, 5};
int           cut_sizes [2] = '{2, 33};
int           stream_start;
int           base_owed;
int           stream_cycles;
int           risk_cycles;
bit           count_risk = 1'b0;

always @(posedge clk)
    if (count_risk && sw_skip_risk)
        risk_cycles++;

// a buffer class near a skip must raise skip_risk while the sender can still write it: it holds a header credit of the
// class or is sending a tlp of it
bit risk_owed = 1'b0;
int risk_owed_cycles = 0;

always @(posedge clk) begin
    if (!rst_n) begin
        risk_owed = 1'b0;
    end else begin
        if (risk_owed && !sw_skip_risk)
            fail("skip_risk low while the sender can still write a class near a skip");
        risk_owed = 1'b0;
        for (int c = 0; c < 3; c++)
            if (dut.u_ingress_buffer.payload.risk[c] && rx_active && (rx_hdr_credits[c] > 0 || (rx_index >= 0 && tlp_class[rx_index] == c)))
                risk_owed = 1'b1;
        risk_owed_cycles += risk_owed;
    end
end

// credits that the buffer holds back, header credits in a drain and freed data credits of a crowded class, and what
// the link does meanwhile
int held_cycles = 0;
int held_inactive = 0;
int held_fill = 0;
bit credits_held;

assign credits_held = dut.u_ingress_buffer.drain
                    || (dut.u_ingress_buffer.payload.posted_ring.pending != 0 && !dut.u_ingress_buffer.payload.posted_ring.free_valid)
                    || (dut.u_ingress_buffer.payload.non_posted_ring.pending != 0 && !dut.u_ingress_buffer.payload.non_posted_ring.free_valid)
                    || (dut.u_ingress_buffer.payload.completion_ring.pending != 0 && !dut.u_ingress_buffer.payload.completion_ring.free_valid);

always @(posedge clk)
    if (rst_n && credits_held) begin
        held_cycles++;
        held_inactive += !rx_active;
        held_fill += dut.u_rx_stage.in_tlp && dut.u_rx_stage.zero_word;
    end

// a type 1 configuration write to port 2 and a memory write to port 1
function automatic logic [255:0] np_write(logic [13:0] tag);
    return make_header(8'h45, 1, 16'h0000, tag, 8'd1, 8'd1, 16'h0400, 64'h0, 1'b0);
endfunction

function automatic logic [255:0] posted_write(logic [13:0] tag, int length, logic [63:0] address);
    return make_header(8'h60, length, 16'h0400, tag, 8'd1, 8'd1, 16'h0, address, 1'b0);
endfunction

task automatic mark_events();
    for (int e = 0; e < 7; e++)
        base_events[e] = event_count[e];
    base_entry = entry_credits;
    base_fifo = fifo_credits + switch_flushed;
    base_np_fifo = np_fifo_credits;
    base_local = local_received;
    base_fabric = fabric_received;
    base_link = link_received;
    base_words = link_words;
endtask

function automatic int events_since(int e);
    return event_count[e] - base_events[e];
endfunction

initial begin
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    link_tx_ready = 1'b1;
    fab_out_ready = 1'b1;
    link_tx_hdr_credit = 3'd0;
    link_tx_data_credit = 3'd0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    configure();
    cfg_check(12'h000, 32'h201);
    cfg_check(12'h00C, 32'd24);
    cfg_check(12'h01C, 32'h102);
    cfg_check(12'h058, 32'h1fff_ffff);
    cfg_check(12'h808, 32'h0302_0000);
    cfg_check(12'h80C, 32'h0001_0504);
    cfg_check(12'h810, 32'h0);
    cfg_check(12'h200, 32'h0);

    // routing and order, with posted grants held back first
    phase = "routing";
    mark_events();
    class_stall[0] = 1'b1;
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
    for (int i = 0; i < tlp_count; i++)
        expect_request(i);
    wait_quiet(60);
    if (tlp_requested[1] != 4'b0010 || tlp_granted[1] != 4'd0)
        fail("an np behind a presented posted request is not presented before the posted grant");
    class_stall[0] = 1'b0;
    wait_quiet(150);
    check_drained("routing");
    check_count("evt_rx_tlp", events_since(0), 14);
    check_count("evt_msg_terminated", events_since(3), 1);
    check_count("evt_fab_tlp", events_since(5), 2);
    check_count("evt_framing", events_since(6), 1);

    // egress: a posted write from a fabric lane, a crossing read from port 0, a Type 1 read at the secondary bus
    phase = "egress";
    mark_events();
    header = make_header(8'h60, 16, 16'h0100, 14'h21, 8'd1, 8'd1, 16'h0, 64'h2000_0000, 1'b0);
    send_egress(header, 3, 5, header, 1'b0, 1'b1);
    send_crossing_read(14'h0123, 1'b1);
    header = make_header(8'h05, 1, 16'h0100, 14'h22, 8'd1, 8'd1, {SECONDARY, 8'h08}, 64'h0, 1'b0);
    expected = header;
    expected[7:0] = 8'h04;
    send_egress(header, 1, 1, expected, 1'b0, 1'b1);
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
    check_count("tlps on link_tx", link_received - base_link, 3);
    check_count("evt_tx_tlp", events_since(1), 3);
    check_count("fifo credits", fifo_credits - base_fifo, 5);
    check_count("non-posted fifo credits", np_fifo_credits - base_np_fifo, 2);
    check_count("relayed link credits", relayed_credits, 6);
    check_count("entry credits", entry_credits - base_entry, 1);

    // its completion returns on link_rx and is restored towards port 0; the same tag again is unexpected
    phase = "tracked completion";
    mark_events();
    completion = tracked_completion(remap_tag, 1);
    add_tlp(completion, 2, 0, 1'b0);
    tlp_out_header[last_tlp()][47:32] = 16'h0100;
    tlp_out_header[last_tlp()][61:48] = 14'h0123;
    tlp_out_header[last_tlp()][71:64] = 8'd3;
    tlp_out_header[last_tlp()][79:72] = 8'd3;
    expect_request(last_tlp());
    wait_quiet(40);
    add_tlp(completion, 2, 5, 1'b0);
    wait_quiet(60);
    check_drained("tracked completion");
    check_count("evt_unexpected", events_since(2), 1);
    check_count("entry credits", entry_credits - base_entry, 1);

    // 33-word tlps (1,024-byte payload) into the switch and the fabric, and out on link_tx
    phase = "33-word tlps";
    mark_events();
    add_tlp(make_header(8'h60, 256, 16'h0400, 14'h31, 8'd1, 8'd1, 16'h0, 64'h1000_2000, 1'b0), 0, 1, 1'b0);
    expect_request(last_tlp());
    add_tlp(make_header(8'h4A, 256, 16'h0200, 14'h32, 8'd1, 8'd1, 16'h0400, 64'h0, 1'b0), 2, 1, 1'b0);
    expect_request(last_tlp());
    add_tlp(make_header(8'h60, 256, 16'h0400, 14'h33, 8'd1, 8'd5, 16'h0, 64'h9000_0000, 1'b0), 0, 4, 1'b0);
    add_tlp(make_header(8'h4A, 256, 16'h0900, 14'h34, 8'd1, 8'd1, 16'h0400, 64'h0, 1'b0), 2, 4, 1'b0);
    header = make_header(8'h60, 256, 16'h0100, 14'h35, 8'd1, 8'd1, 16'h0, 64'h2000_0000, 1'b0);
    send_egress(header, 33, 5, header, 1'b0, 1'b1);
    header = make_header(8'h4A, 256, 16'h0100, 14'h36, 8'd1, 8'd1, 16'h0800, 64'h0, 1'b0);
    send_egress(header, 33, 2, header, 1'b0, 1'b1);
    wait_quiet(300);
    check_drained("33-word tlps");
    check_count("tlps to the switch", local_received - base_local, 2);
    check_count("tlps to the fabric", fabric_received - base_fabric, 2);
    check_count("tlps on link_tx", link_received - base_link, 2);
    check_count("fifo credits", fifo_credits - base_fifo, 66);
    check_count("non-posted fifo credits", np_fifo_credits - base_np_fifo, 0);

    // data credits come back word by word while a 33-word posted write is still on its way to the switch
    phase = "credits during a read";
    add_tlp(make_header(8'h60, 256, 16'h0400, 14'h37, 8'd1, 8'd1, 16'h0, 64'h1000_2400, 1'b0), 0, 1, 1'b0);
    expect_request(last_tlp());
    early_credits = 0;
    do
        @(posedge clk);
    while (!(sw_word_valid && sw_word_sop));
    do begin
        @(posedge clk);
        early_credits += link_rx_data_credit[0];
    end while (!(sw_word_valid && sw_word_eop));
    wait_quiet(40);
    check_drained("credits during a read");
    if (early_credits < 24)
        fail($sformatf("%0d posted data credits returned before the last word reached the switch, expected 24 or more", early_credits));

    // broadcast from an upstream port: ports 1 and 2 are the downstream ports of segment 1, then the fabric
    phase = "broadcast";
    cfg_write_word(12'h000, 32'h300 | PORT_SEGMENT);
    mark_events();
    add_tlp(make_header(8'h73, 8, 16'h0400, 14'h41, 8'd1, 8'd1, 16'h0, 64'h0, 1'b0), 0, 1, 1'b0);
    tlp_local[last_tlp()] = 4'b0110;
    tlp_fabric[last_tlp()] = 1'b1;
    expect_request(last_tlp());
    add_tlp(make_header(8'h33, 0, 16'h0400, 14'h42, 8'd1, 8'd1, 16'h0, 64'h0, 1'b0), 0, 1, 1'b0);
    tlp_local[last_tlp()] = 4'b0110;
    tlp_fabric[last_tlp()] = 1'b1;
    expect_request(last_tlp());
    add_tlp(make_header(8'h40, 1, 16'h0400, 14'h43, 8'd1, 8'd1, 16'h0, 64'h1000_3000, 1'b0), 0, 1, 1'b0);
    expect_request(last_tlp());
    wait_quiet(120);
    check_drained("broadcast");
    check_count("local copies", local_received - base_local, 5);
    check_count("fabric copies", fabric_received - base_fabric, 2);
    check_count("evt_fab_tlp", events_since(5), 2);
    check_count("evt_framing", events_since(6), 0);
    cfg_write_word(12'h000, 32'h200 | PORT_SEGMENT);

    // ido gives no passing at a port: the read and the completion wait for the posted write to the same port, which
    // two stalled writes to port 0 keep from being presented
    phase = "ido";
    mark_events();
    class_stall[0] = 1'b1;
    add_tlp(make_header(8'h60, 8, 16'h0400, 14'h4e, 8'd1, 8'd1, 16'h0, 64'h5000_4000, 1'b0), 0, 0, 1'b0);
    add_tlp(make_header(8'h60, 8, 16'h0400, 14'h4f, 8'd1, 8'd1, 16'h0, 64'h5000_4100, 1'b0), 0, 0, 1'b0);
    add_tlp(make_header(8'h60, 8, 16'h0400, 14'h51, 8'd1, 8'd1, 16'h0, 64'h1000_4000, 1'b0), 0, 1, 1'b0);
    header = make_header(8'h20, 1, 16'h0500, 14'h52, 8'd1, 8'd1, 16'h0, 64'h1000_4100, 1'b0);
    header[23] = 1'b1;
    add_tlp(header, 1, 1, 1'b0);
    header = make_header(8'h4A, 8, 16'h0200, 14'h53, 8'd1, 8'd1, 16'h0500, 64'h0, 1'b0);
    header[23] = 1'b1;
    add_tlp(header, 2, 1, 1'b0);
    for (int i = tlp_count - 5; i < tlp_count; i++)
        expect_request(i);
    wait_quiet(60);
    if (tlp_requested[tlp_count - 2] != 4'd0 || tlp_requested[tlp_count - 1] != 4'd0)
        fail("ido request presented before an older posted write");
    class_stall[0] = 1'b0;
    wait_quiet(60);
    check_drained("ido");

    // tlps cut short before their header is read leave poisoned with zero words after the cut
    phase = "cut short";
    mark_events();
    class_stall[0] = 1'b1;
    class_stall[2] = 1'b1;
    add_tlp(make_header(8'h60, 64, 16'h0400, 14'h61, 8'd1, 8'd1, 16'h0, 64'h1000_5000, 1'b0), 0, 1, 1'b0);
    tlp_eop_word[last_tlp()] = 3;
    tlp_send_words[last_tlp()] = 4;
    tlp_zero_from[last_tlp()] = 4;
    tlp_idle_after[last_tlp()] = 6;
    tlp_out_header[last_tlp()][21] = 1'b1;
    expect_request(last_tlp());
    add_tlp(make_header(8'h4A, 8, 16'h0200, 14'h62, 8'd1, 8'd1, 16'h0400, 64'h0, 1'b0), 2, 1, 1'b0);
    tlp_send_words[last_tlp()] = 4;
    tlp_eop_word[last_tlp()] = 3;
    tlp_out_header[last_tlp()][21] = 1'b1;
    expect_request(last_tlp());
    add_tlp(make_header(8'h60, 8, 16'h0400, 14'h64, 8'd1, 8'd1, 16'h0, 64'h1000_5100, 1'b0), 0, 1, 1'b0);
    expect_request(last_tlp());
    wait_quiet(60);
    class_stall[0] = 1'b0;
    class_stall[2] = 1'b0;
    wait_quiet(80);
    add_tlp(make_header(8'h0A, 0, 16'h0200, 14'h63, 8'd1, 8'd1, 16'h0400, 64'h0, 1'b0), 2, 1, 1'b0);
    tlp_send_words[last_tlp()] = 1;
    tlp_eop_word[last_tlp()] = 1;
    tlp_out_header[last_tlp()][21] = 1'b1;
    expect_request(last_tlp());
    wait_quiet(40);
    check_drained("cut short");
    check_count("evt_framing", events_since(6), 3);

    // the sender drops active inside a tlp whose header has not been read, and comes back before the fill ends
    phase = "active falls";
    mark_events();
    class_stall[0] = 1'b1;
    add_tlp(make_header(8'h60, 256, 16'h0400, 14'h71, 8'd1, 8'd1, 16'h0, 64'h1000_6000, 1'b0), 0, 1, 1'b0);
    tlp_drop_at[last_tlp()] = 5;
    tlp_drop_cycles[last_tlp()] = 2;
    tlp_zero_from[last_tlp()] = 5;
    tlp_out_header[last_tlp()][21] = 1'b1;
    expect_request(last_tlp());
    add_tlp(make_header(8'h40, 1, 16'h0400, 14'h72, 8'd1, 8'd1, 16'h0, 64'h1000_6100, 1'b0), 0, 1, 1'b0);
    expect_request(last_tlp());
    add_tlp(make_header(8'h4A, 8, 16'h0200, 14'h73, 8'd1, 8'd1, 16'h0400, 64'h0, 1'b1), 2, 1, 1'b1);
    expect_request(last_tlp());
    wait_quiet(80);
    class_stall[0] = 1'b0;
    wait_quiet(150);
    check_drained("active falls");
    check_count("evt_framing", events_since(6), 0);

    // once the header has left, a cut is filled with zero words and the tlp keeps its length and header
    phase = "cut after header";
    mark_events();
    add_tlp(make_header(8'h60, 256, 16'h0400, 14'h74, 8'd1, 8'd1, 16'h0, 64'h1000_7000, 1'b0), 0, 1, 1'b0);
    tlp_drop_at[last_tlp()] = 20;
    tlp_drop_cycles[last_tlp()] = 3;
    tlp_zero_from[last_tlp()] = 20;
    expect_request(last_tlp());
    add_tlp(make_header(8'h60, 8, 16'h0400, 14'h75, 8'd1, 8'd5, 16'h0, 64'h9000_0000, 1'b0), 0, 4, 1'b0);
    wait_quiet(200);
    check_drained("cut after header");

    // short losses of activity right after the header, while the tlps ahead still free words and queue slots, so
    // credits are on their way when active falls and the sender may be active again when they arrive; the gap before
    // the cut tlp moves the fall against the grants and word enables of the tlps ahead
    foreach (drop_lengths[n]) begin
        foreach (cut_sizes[k]) begin
            for (int gap = 0; gap < 8; gap++) begin
                phase = $sformatf("%0d cycles inactive in a %0d-word tlp after a gap of %0d", drop_lengths[n], cut_sizes[k], gap);
                mark_events();
                add_tlp(np_write(14'h0a0), 1, 2, 1'b0);
                add_tlp(np_write(14'h0a1), 1, 2, 1'b0);
                add_tlp(posted_write(14'h0a2, 64, 64'h1000_9000), 0, 1, 1'b0);
                add_tlp(make_header(8'h4A, 16, 16'h0200, 14'h0a3, 8'd1, 8'd1, 16'h0400, 64'h0, 1'b0), 2, 1, 1'b0);
                tlp_idle_after[last_tlp()] = gap;
                if (cut_sizes[k] == 2)
                    add_tlp(np_write(14'h0a4), 1, 2, 1'b0);
                else
                    add_tlp(posted_write(14'h0a4, 256, 64'h1000_a000), 0, 1, 1'b0);
                tlp_drop_at[last_tlp()] = 1;
                tlp_drop_cycles[last_tlp()] = drop_lengths[n];
                tlp_zero_from[last_tlp()] = 1;
                tlp_out_header[last_tlp()][21] = 1'b1;
                add_tlp(np_write(14'h0a5), 1, 2, 1'b0);
                for (int i = tlp_count - 6; i < tlp_count; i++)
                    expect_request(i);
                wait_quiet(250);
                check_drained(phase);
                check_count("evt_framing", events_since(6), 0);
            end
        end
    end

    // the second cut comes while the port still returns every credit again, one of each kind and class per cycle
    foreach (drop_lengths[n]) begin
        phase = $sformatf("%0d cycles inactive in two 3-word tlps", drop_lengths[n]);
        mark_events();
        for (int i = 0; i < 2; i++) begin
            add_tlp(posted_write(14'h0a6 + 14'(i), 16, 64'h1000_c000 + 64'(i * 64)), 0, 1, 1'b0);
            tlp_drop_at[last_tlp()] = 1;
            tlp_drop_cycles[last_tlp()] = drop_lengths[n];
            tlp_zero_from[last_tlp()] = 1;
            tlp_out_header[last_tlp()][21] = 1'b1;
        end
        add_tlp(np_write(14'h0a8), 1, 2, 1'b0);
        for (int i = tlp_count - 3; i < tlp_count; i++)
            expect_request(i);
        wait_quiet(150);
        check_drained(phase);
        check_count("evt_framing", events_since(6), 0);
    end

    // posted and completion rings at their warning level while the sender still holds header credits of both
    phase = "rings near a skip";
    class_stall[0] = 1'b1;
    class_stall[2] = 1'b1;
    add_tlp(posted_write(14'h0d0, 256, 64'h1000_d000), 0, 1, 1'b0);
    add_tlp(posted_write(14'h0d1, 64, 64'h1000_d400), 0, 1, 1'b0);
    add_tlp(make_header(8'h4A, 256, 16'h0200, 14'h0d2, 8'd1, 8'd1, 16'h0400, 64'h0, 1'b0), 2, 1, 1'b0);
    add_tlp(make_header(8'h4A, 192, 16'h0200, 14'h0d3, 8'd1, 8'd1, 16'h0400, 64'h0, 1'b0), 2, 1, 1'b0);
    for (int i = tlp_count - 4; i < tlp_count; i++)
        expect_request(i);
    base_owed = risk_owed_cycles;
    wait_quiet(150);
    if (risk_owed_cycles - base_owed < 50)
        fail($sformatf("skip_risk owed in only %0d cycles", risk_owed_cycles - base_owed));
    class_stall[0] = 1'b0;
    class_stall[2] = 1'b0;
    wait_quiet(200);
    check_drained(phase);

    // six two-word np requests held at the switch fill the np header queue and keep both np rings above the warning
    // level, while 40 two-word posted writes pass and are released at their last word enable
    phase = "blocked np";
    mark_events();
    class_stall[1] = 1'b1;
    for (int i = 0; i < 6; i++) begin
        add_tlp(np_write(14'h0b0 + 14'(i)), 1, 2, 1'b0);
        expect_request(last_tlp());
    end
    wait_quiet(40);
    fast_release = 1'b1;
    fast_releases = 0;
    risk_cycles = 0;
    count_risk = 1'b1;
    stream_start = cycle;
    for (int i = 0; i < 40; i++) begin
        add_tlp(make_header(8'h40, 1, 16'h0400, 14'h0c0 + 14'(i), 8'd1, 8'd1, 16'h0, 64'h1000_b000 + 64'(i * 64), 1'b0), 0, 1, 1'b0);
        tlp_idle_after[last_tlp()] = 1;
        expect_request(last_tlp());
    end
    wait (local_received - base_local == 40 || cycle - stream_start > 1000);
    stream_cycles = cycle - stream_start;
    count_risk = 1'b0;
    fast_release = 1'b0;
    $display("blocked np: 40 posted writes in %0d cycles, %0d released at the last word enable, skip_risk high in %0d cycles",
             stream_cycles, fast_releases, risk_cycles);
    if (risk_cycles != 0 || fast_releases != 40 || stream_cycles > 140)
        fail($sformatf("40 posted writes took %0d cycles with %0d fast releases and skip_risk high in %0d cycles, expected at most 140, 40 and 0",
                       stream_cycles, fast_releases, risk_cycles));
    class_stall[1] = 1'b0;
    wait_quiet(100);
    check_drained("blocked np");

    // header credits held back while the buffer drains a backlog and freed data credits while the posted class is
    // crowded: the sender drops active inside a completion and a request, leaves a word out of one completion and ends
    // another early, and every credit is back at rest
    phase = "held credits";
    mark_events();
    held_cycles = 0;
    held_inactive = 0;
    held_fill = 0;
    class_stall[0] = 1'b1;
    for (int i = 0; i < 2; i++) begin
        add_tlp(posted_write(14'h0e0 + 14'(i), 64, 64'h1000_e000 + 64'(i * 512)), 0, 1, 1'b0);
        expect_request(last_tlp());
    end
    add_tlp(make_header(8'h4A, 256, 16'h0400, 14'h0e2, 8'd1, 8'd1, 16'h0200, 64'h0, 1'b0), 2, 2, 1'b0);
    expect_request(last_tlp());
    add_tlp(make_header(8'h4A, 128, 16'h0400, 14'h0e3, 8'd1, 8'd1, 16'h0200, 64'h0, 1'b0), 2, 2, 1'b0);
    tlp_drop_at[last_tlp()] = 1;
    tlp_drop_cycles[last_tlp()] = 3;
    tlp_zero_from[last_tlp()] = 1;
    tlp_out_header[last_tlp()][21] = 1'b1;
    expect_request(last_tlp());
    add_tlp(make_header(8'h4A, 64, 16'h0400, 14'h0e4, 8'd1, 8'd1, 16'h0200, 64'h0, 1'b0), 2, 2, 1'b0);
    tlp_send_words[last_tlp()] = 4;
    tlp_eop_word[last_tlp()] = NONE;
    tlp_zero_from[last_tlp()] = 4;
    tlp_idle_after[last_tlp()] = 40;
    tlp_out_header[last_tlp()][21] = 1'b1;
    expect_request(last_tlp());
    add_tlp(make_header(8'h4A, 64, 16'h0400, 14'h0e5, 8'd1, 8'd1, 16'h0200, 64'h0, 1'b0), 2, 2, 1'b0);
    tlp_send_words[last_tlp()] = 3;
    tlp_eop_word[last_tlp()] = 2;
    tlp_zero_from[last_tlp()] = 3;
    tlp_idle_after[last_tlp()] = 8;
    tlp_out_header[last_tlp()][21] = 1'b1;
    expect_request(last_tlp());
    stream_start = cycle;
    wait (tlp_delivered[last_tlp()] != 4'd0 || cycle - stream_start > 400);

    // a drain ends once nothing is read, so once the completions are read their credits return while the posted
    // backlog stays
    wait_quiet(80);
    if (dut.u_ingress_buffer.drain)
        fail("the drain still holds header credits behind a stalled posted backlog");
    if (rx_hdr_credits[2] != dut.HDR_QUEUE_DEPTH || rx_data_credits[2] != data_capacity(2))
        fail($sformatf("sender holds %0d completion header and %0d data credits behind a posted backlog, expected %0d and %0d",
                       rx_hdr_credits[2], rx_data_credits[2], dut.HDR_QUEUE_DEPTH, data_capacity(2)));
    class_stall[0] = 1'b0;
    wait_quiet(150);
    check_drained(phase);
    check_count("evt_framing", events_since(6), 2);

    // 42 posted words crowd their class, and the stall ends just as the sender drops active inside a request
    class_stall[0] = 1'b1;
    add_tlp(posted_write(14'h0e6, 256, 64'h1000_f000), 0, 1, 1'b0);
    expect_request(last_tlp());
    add_tlp(posted_write(14'h0e7, 64, 64'h1000_f400), 0, 1, 1'b0);
    expect_request(last_tlp());
    wait_quiet(80);
    class_stall[0] = 1'b0;
    wait_quiet(4);
    add_tlp(np_write(14'h0e8), 1, 2, 1'b0);
    tlp_drop_at[last_tlp()] = 1;
    tlp_drop_cycles[last_tlp()] = 2;
    tlp_zero_from[last_tlp()] = 1;
    tlp_out_header[last_tlp()][21] = 1'b1;
    expect_request(last_tlp());
    add_tlp(make_header(8'h4A, 64, 16'h0400, 14'h0e9, 8'd1, 8'd1, 16'h0200, 64'h0, 1'b0), 2, 2, 1'b0);
    tlp_send_words[last_tlp()] = 4;
    tlp_eop_word[last_tlp()] = NONE;
    tlp_zero_from[last_tlp()] = 4;
    tlp_idle_after[last_tlp()] = 40;
    tlp_out_header[last_tlp()][21] = 1'b1;
    expect_request(last_tlp());
    wait_quiet(250);
    check_drained("held credits, crowded class");
    $display("held credits: held in %0d cycles, %0d of them with the sender inactive and %0d with zero words written",
             held_cycles, held_inactive, held_fill);
    if (held_cycles < 40 || held_inactive == 0 || held_fill == 0)
        fail($sformatf("held credit case not reached: held %0d cycles, %0d inactive, %0d filling", held_cycles, held_inactive, held_fill));

    // link_tx_ready low: the rest of the tlp in progress and everything after it is discarded, credits return
    phase = "link_tx not ready";
    mark_events();
    header = make_header(8'h4A, 256, 16'h0100, 14'h81, 8'd1, 8'd1, 16'h0800, 64'h0, 1'b0);
    send_egress(header, 33, 2, header, 1'b0, 1'b1);
    wait (link_tx_valid && link_tx_sop);
    repeat (4) @(posedge clk);
    link_tx_ready <= 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    cut_index = link_words - base_words;
    if (cut_index < 2 || cut_index > 8)
        fail($sformatf("%0d words left after ready fell, expected 2 to 8", cut_index));
    repeat (33 - cut_index) begin
        void'(link_expect.pop_front());
        void'(link_expect_remap.pop_front());
    end
    repeat (3) @(posedge clk);
    send_crossing_read(14'h0082, 1'b0);
    header = make_header(8'h60, 16, 16'h0100, 14'h83, 8'd1, 8'd1, 16'h0, 64'h2000_0000, 1'b0);
    send_egress(header, 3, 5, header, 1'b0, 1'b0);
    wait_quiet(60);
    if (sw_link_active)
        fail("sw_link_active high while link_tx_ready is low");
    check_count("words on link_tx", link_words - base_words, cut_index);
    check_count("fifo credits", fifo_credits + switch_flushed - base_fifo, 37);
    check_count("entry credits", entry_credits - base_entry, 1);
    link_tx_ready <= 1'b1;
    wait_quiet(5);

    // ready returns inside a tlp: the rest of that tlp is still discarded, the next one leaves whole
    mark_events();
    header = make_header(8'h4A, 256, 16'h0100, 14'h85, 8'd1, 8'd1, 16'h0800, 64'h0, 1'b0);
    send_egress(header, 33, 2, header, 1'b0, 1'b1);
    wait (link_tx_valid && link_tx_sop);
    repeat (4) @(posedge clk);
    link_tx_ready <= 1'b0;
    repeat (2) @(posedge clk);
    link_tx_ready <= 1'b1;
    @(negedge clk);
    cut_index = link_words - base_words;
    if (cut_index < 2 || cut_index > 8)
        fail($sformatf("%0d words left after ready fell, expected 2 to 8", cut_index));
    repeat (33 - cut_index) begin
        void'(link_expect.pop_front());
        void'(link_expect_remap.pop_front());
    end
    repeat (3) @(posedge clk);
    send_crossing_read(14'h0084, 1'b1);
    wait_quiet(60);
    check_count("tlps on link_tx", link_received - base_link, 1);
    check_count("words on link_tx", link_words - base_words, cut_index + 1);
    check_count("entry credits", entry_credits - base_entry, 0);
    check_count("fifo credits", fifo_credits + switch_flushed - base_fifo, 34);

    // ageing with a short epoch: the entry frees itself, returns its credit, and the late completion is unexpected
    phase = "ageing";
    aged_tag = remap_tag;
    cfg_write_word(12'h00C, 32'd4);
    mark_events();
    wait_quiet(700);
    check_count("evt_timeout", events_since(4), 1);
    check_count("entry credits", entry_credits - base_entry, 1);
    add_tlp(tracked_completion(aged_tag, 1), 2, 5, 1'b0);
    wait_quiet(40);
    check_count("evt_unexpected", events_since(2), 1);
    check_drained("ageing");
    cfg_write_word(12'h00C, 32'd24);

    // rst_n in mid-traffic: a tracker entry is left allocated, a long tlp is arriving and egress words are flowing
    phase = "reset";
    send_crossing_read(14'h0091, 1'b1);
    wait_quiet(20);
    stale_tag = remap_tag;
    add_tlp(make_header(8'h60, 256, 16'h0400, 14'h92, 8'd1, 8'd1, 16'h0, 64'h1000_8000, 1'b0), 0, 1, 1'b0);
    expect_request(last_tlp());
    header = make_header(8'h60, 256, 16'h0100, 14'h93, 8'd1, 8'd1, 16'h0, 64'h2000_0000, 1'b0);
    send_egress(header, 33, 5, header, 1'b0, 1'b1);
    wait (link_rx_valid && link_rx_sop);
    repeat (12) @(posedge clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    quiet_check = 1'b1;
    tlp_sent = tlp_count;
    request_index.delete();
    request_dest.delete();
    request_class.delete();
    for (int i = 0; i < tlp_count; i++) begin
        tlp_local[i] = tlp_delivered[i];
        tlp_fabric[i] = tlp_fabric_delivered[i];
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (link_rx_ready)
        fail("link_rx_ready high before the port left reset");

    // the first cycle out of reset carries a configuration access
    quiet_check = 1'b0;
    cfg_req <= 1'b1;
    cfg_write <= 1'b0;
    cfg_addr <= 12'h000;
    @(posedge clk);
    cfg_req <= 1'b0;
    while (!cfg_ack)
        @(posedge clk);
    if (cfg_rdata !== 32'h200)
        fail($sformatf("first access after reset read %h, expected 200", cfg_rdata));
    cfg_check(12'h00C, 32'd24);
    configure();
    wait_quiet(80);
    check_count("evt_rx_tlp after reset", event_count[0], 0);
    check_count("entry credits after reset", entry_credits, 0);
    check_count("fifo credits after reset", fifo_credits, 0);
    check_count("non-posted fifo credits after reset", np_fifo_credits, 0);
    check_drained("reset");
    mark_events();
    add_tlp(tracked_completion(stale_tag, 0), 2, 5, 1'b0);
    add_tlp(make_header(8'h40, 1, 16'h0400, 14'h94, 8'd1, 8'd1, 16'h0, 64'h1000_8100, 1'b0), 0, 1, 1'b0);
    expect_request(last_tlp());
    wait_quiet(30);
    send_crossing_read(14'h0095, 1'b1);
    wait_quiet(60);
    check_drained("after reset");
    check_count("evt_unexpected", events_since(2), 1);
    check_count("tlps on link_tx", link_received - base_link, 1);

    // rst_n while the buffer holds freed credits back in a drain: every credit is returned again after the reset
    phase = "reset with held credits";
    class_stall[0] = 1'b1;
    for (int i = 0; i < 2; i++) begin
        add_tlp(posted_write(14'h0f0 + 14'(i), 64, 64'h1000_e000 + 64'(i * 512)), 0, 1, 1'b0);
        expect_request(last_tlp());
    end
    add_tlp(make_header(8'h4A, 256, 16'h0400, 14'h0f2, 8'd1, 8'd1, 16'h0200, 64'h0, 1'b0), 2, 2, 1'b0);
    expect_request(last_tlp());
    held_cycles = 0;
    wait (held_cycles >= 4);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    tlp_sent = tlp_count;
    request_index.delete();
    request_dest.delete();
    request_class.delete();
    for (int i = 0; i < tlp_count; i++) begin
        tlp_local[i] = tlp_delivered[i];
        tlp_fabric[i] = tlp_fabric_delivered[i];
    end
    repeat (4) @(posedge clk);
    class_stall[0] = 1'b0;
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    configure();
    wait_quiet(80);
    check_drained(phase);
    mark_events();
    add_tlp(posted_write(14'h0f3, 256, 64'h1000_e000), 0, 1, 1'b0);
    expect_request(last_tlp());
    add_tlp(make_header(8'h4A, 256, 16'h0400, 14'h0f4, 8'd1, 8'd1, 16'h0200, 64'h0, 1'b0), 2, 2, 1'b0);
    expect_request(last_tlp());
    wait_quiet(120);
    check_drained("after reset with held credits");

    // two remapped requests lost at one fall of ready, in consecutive cycles: a configuration write with its data
    // word on the pins and the request whose header follows it. Every other tracker entry is allocated, so the
    // age scan reads the first request's bank at the edge where the first withdraw arrives, and that entry is
    // still held when the second withdraw comes. Both entry credits return.
    phase = "two withdraws at one fall of ready";
    for (int i = 0; i < 510; i++) begin
        send_crossing_read(14'(12'h200 + i), 1'b1);
        if (i % 8 == 7)
            wait_quiet(12);
    end
    wait_quiet(40);
    check_count("tlps on link_tx before the cut", link_expect.size(), 0);
    mark_events();
    header = make_header(8'h44, 1, 16'h0100, 14'h0a1, 8'd3, 8'd1, 16'h0800, 64'h0, 1'b0);
    expected = header;
    expected[47:32] = PROXY;
    expected[71:64] = PORT_SEGMENT;
    send_egress(header, 2, 0, expected, 1'b1, 1'b1);
    header = make_header(8'h44, 1, 16'h0100, 14'h0a2, 8'd3, 8'd1, 16'h0800, 64'h0, 1'b0);
    send_egress(header, 2, 0, header, 1'b1, 1'b0);
    wait (link_tx_valid && link_tx_sop);
    @(posedge clk);
    link_tx_ready <= 1'b0;
    wait_quiet(30);
    link_tx_ready <= 1'b1;
    wait_quiet(30);
    check_count("words on link_tx", link_words - base_words, 2);
    check_count("withdraws that met a held entry", withdraw_meets_held, 1);
    check_count("entry credits", entry_credits - base_entry, 2);

    if (scan_out !== 10'd0)
        fail("scan_out not tied low");

    if (errors == 0)
        $display("PASS psw_port_tb: %0d link tlps, %0d to the switch (%0d skipped reads, skip_risk owed in %0d cycles), %0d to the fabric, %0d out on link_tx, %0d data credits during a 33-word read",
                 tlp_count, local_received, skips, risk_owed_cycles, fabric_received, link_received, early_credits);
    else
        $display("FAIL psw_port_tb: %0d errors", errors);
    $finish;
end

initial begin
    #60000;
    $display("FAIL psw_port_tb: timeout in %s", phase);
    $finish;
end

endmodule
