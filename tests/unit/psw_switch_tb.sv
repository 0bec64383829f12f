`timescale 1ns/1ps

// word layout used by every source model
//   255:248 word index, 247:240 words of the tlp, 239:224 serial within source and class,
//   223:222 class, 221:219 source, 218:217 destination, 127:64 pattern of the fields above
function automatic logic [255:0] make_word(int source, int klass, int serial, int index, int words, int destination);
    logic [255:0] word;
    word = '0;
    word[255:248] = index[7:0];
    word[247:240] = words[7:0];
    word[239:224] = serial[15:0];
    word[223:222] = klass[1:0];
    word[221:219] = source[2:0];
    word[218:217] = destination[1:0];
    word[127:64] = {word[255:217], 25'h1a5a5a5} ^ {64{index[0]}};
    return word;
endfunction

module port_source #(
    parameter SOURCE = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    output logic [2:0]   req_valid,
    output logic [5:0]   req_dest,
    output logic [17:0]  req_words,
    output logic         hold,
    output logic         word_valid,
    output logic         word_sop,
    output logic         word_eop,
    output logic [255:0] word_data,
    input  logic         grant_valid,
    input  logic [1:0]   grant_class,
    input  logic         word_en,
    output logic         word_skip,
    output logic         skip_risk
);

    int tlp_dest [3][2048];
    int tlp_words [3][2048];
    int total [3];
    int pushed [3];
    int granted [3];
    int errors;
    int skips;
    int risk_cycles;
    int skip_percent;
    bit risk_enable;
    bit risk_before1;
    bit risk_before2;
    int current_class;
    int current_index;
    int current_word;
    logic         stage_valid;
    logic         stage_sop;
    logic         stage_eop;
    logic [255:0] stage_data;

    task automatic add(int klass, int destination, int words);
        tlp_dest[klass][total[klass]] = destination;
        tlp_words[klass][total[klass]] = words;
        total[klass]++;
    endtask

    initial begin
        for (int c = 0; c < 3; c++) begin
            total[c] = 0;
            pushed[c] = 0;
            granted[c] = 0;
        end
        errors = 0;
        skips = 0;
        risk_cycles = 0;
        skip_percent = 0;
        risk_enable = 0;
        current_class = -1;
        hold = 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            req_valid <= '0;
            word_valid <= 1'b0;
            word_sop <= 1'b0;
            word_eop <= 1'b0;
            stage_valid <= 1'b0;
            word_skip <= 1'b0;
            skip_risk <= 1'b0;
            risk_before1 = 0;
            risk_before2 = 0;
        end else begin
            // grant first: a word enable of the same cycle belongs to the new tlp
            if (grant_valid) begin
                if (current_class >= 0 && current_word != tlp_words[current_class][current_index]) begin
                    $display("source %0d: grant before the last word enable", SOURCE);
                    errors++;
                end
                if (granted[grant_class] >= pushed[grant_class]) begin
                    $display("source %0d: grant of class %0d without a request", SOURCE, grant_class);
                    errors++;
                end
                current_class = grant_class;
                current_index = granted[grant_class];
                current_word = 0;
                granted[grant_class]++;
            end

            // a read may be skipped only while the warning has been high in this cycle and the two before
            stage_valid <= 1'b0;
            word_skip <= 1'b0;
            if (word_en) begin
                if (current_class < 0 || current_word >= tlp_words[current_class][current_index]) begin
                    $display("source %0d: word enable without a word", SOURCE);
                    errors++;
                end else if (skip_risk && risk_before1 && risk_before2 && $urandom_range(0, 99) < skip_percent) begin
                    word_skip <= 1'b1;
                    skips++;
                end else begin
                    stage_valid <= 1'b1;
                    stage_sop <= (current_word == 0);
                    stage_eop <= (current_word == tlp_words[current_class][current_index] - 1);
                    stage_data <= make_word(SOURCE, current_class, current_index, current_word, tlp_words[current_class][current_index], tlp_dest[current_class][current_index]);
                    current_word++;
                end
            end

            risk_before2 = risk_before1;
            risk_before1 = skip_risk;
            skip_risk <= risk_enable;
            risk_cycles += skip_risk;

            // the word reaches the switch input register three edges after its word enable
            word_valid <= stage_valid;
            word_sop <= stage_valid & stage_sop;
            word_eop <= stage_valid & stage_eop;
            word_data <= stage_data;

            for (int c = 0; c < 3; c++) begin
                if (pushed[c] < total[c] && pushed[c] - granted[c] < 2) begin
                    req_valid[c] <= 1'b1;
                    req_dest[2*c +: 2] <= tlp_dest[c][pushed[c]][1:0];
                    req_words[6*c +: 6] <= tlp_words[c][pushed[c]][5:0];
                    pushed[c]++;
                end else begin
                    req_valid[c] <= 1'b0;
                end
            end
        end
    end

endmodule

module lane_source #(
    parameter LANE = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    output logic         valid,
    output logic         sop,
    output logic         eop,
    output logic [1:0]   klass,
    output logic [1:0]   dest,
    output logic [255:0] data,
    output logic         active,
    input  logic         ready,
    input  logic [2:0]   hdr_credit,
    input  logic [2:0]   data_credit
);

    int tlp_class [512];
    int tlp_dest [512];
    int tlp_words [512];
    int tlp_attribute [512];
    int tlp_requester [512];
    int tlp_cut [512];
    int tlp_drop [512];
    int tlp_sequence [512];
    int sop_cycle [512];
    int class_count [3];
    int total;
    int sent;
    int hdr [3];
    int words_credit [3];
    int word;
    int cycle;
    int inactive;
    int quiet_until;
    int excess;
    bit sending;
    bit enable;

    function automatic int region(int klass_value);
        return (klass_value == 0) ? 48 : ((klass_value == 1) ? 16 : 64);
    endfunction

    // a cut with a drop of n cycles brings active back by itself and starts nothing before the cut tlp would have ended
    task automatic add(int klass_value, int destination, int words, int attribute = 0, int requester = 0, int cut = 0, int drop = 0);
        tlp_class[total] = klass_value;
        tlp_dest[total] = destination;
        tlp_words[total] = words;
        tlp_attribute[total] = attribute;
        tlp_requester[total] = requester;
        tlp_cut[total] = cut;
        tlp_drop[total] = drop;
        tlp_sequence[total] = class_count[klass_value];
        class_count[klass_value]++;
        total++;
    endtask

    initial begin
        total = 0;
        sent = 0;
        cycle = 0;
        inactive = 0;
        quiet_until = 0;
        excess = 0;
        sending = 0;
        enable = 1;
        for (int c = 0; c < 3; c++) begin
            class_count[c] = 0;
            hdr[c] = 0;
            words_credit[c] = 0;
        end
    end

    always @(posedge clk) begin
        cycle++;
        if (!rst_n) begin
            valid <= 1'b0;
            active <= 1'b0;
        end else begin
            // a credit pulse counts only in a cycle in which active was high
            for (int c = 0; c < 3; c++) begin
                hdr[c] += hdr_credit[c];
                words_credit[c] += data_credit[c];
            end
            if (!ready || !active) begin
                for (int c = 0; c < 3; c++) begin
                    hdr[c] = 0;
                    words_credit[c] = 0;
                end
            end
            for (int c = 0; c < 3; c++) begin
                if (hdr[c] > 6 || words_credit[c] > region(c)) begin
                    $display("lane %0d cycle %0d: class %0d credits reached %0d headers and %0d words", LANE, cycle, c, hdr[c], words_credit[c]);
                    excess++;
                    hdr[c] = (hdr[c] > 6) ? 6 : hdr[c];
                    words_credit[c] = (words_credit[c] > region(c)) ? region(c) : words_credit[c];
                end
            end

            if (inactive > 0) begin
                inactive--;
                if (inactive == 0)
                    enable = 1;
            end
            active <= enable;

            valid <= 1'b0;
            if (!sending && sent < total && enable && ready && cycle >= quiet_until) begin
                if (hdr[tlp_class[sent]] >= 1 && words_credit[tlp_class[sent]] >= tlp_words[sent]) begin
                    hdr[tlp_class[sent]]--;
                    words_credit[tlp_class[sent]] -= tlp_words[sent];
                    sending = 1;
                    word = 0;
                end
            end
            if (sending) begin
                if (tlp_cut[sent] != 0 && word == tlp_cut[sent]) begin
                    // sender goes inactive inside the tlp
                    if (tlp_drop[sent] > 0) begin
                        inactive = tlp_drop[sent];
                        quiet_until = cycle + tlp_words[sent] - word;
                    end
                    enable = 0;
                    active <= 1'b0;
                    sending = 0;
                    sent++;
                end else begin
                    valid <= 1'b1;
                    sop <= (word == 0);
                    eop <= (word == tlp_words[sent] - 1);
                    klass <= tlp_class[sent][1:0];
                    dest <= tlp_dest[sent][1:0];
                    data <= make_word(4 + LANE, tlp_class[sent], tlp_sequence[sent], word, tlp_words[sent], tlp_dest[sent]);
                    if (word == 0) begin
                        sop_cycle[sent] = cycle;
                        data[6] <= (tlp_words[sent] > 1);
                        data[17:8] <= 10'((tlp_words[sent] - 1) * 8);
                        data[22] <= tlp_attribute[sent][0];
                        data[23] <= tlp_attribute[sent][1];
                        data[47:32] <= tlp_requester[sent][15:0];
                        // a completion carries the given id as its completer and another requester, so that an ido
                        // compare of the wrong field shows
                        if (tlp_class[sent] == 2) begin
                            data[47:32] <= tlp_requester[sent][15:0] ^ 16'h8000;
                            data[95:80] <= tlp_requester[sent][15:0];
                        end
                    end
                    word++;
                    if (word == tlp_words[sent]) begin
                        sending = 0;
                        sent++;
                    end
                end
            end
        end
    end

endmodule

module egress_model #(
    parameter DEST = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         valid,
    input  logic         sop,
    input  logic         eop,
    input  logic [255:0] data,
    input  logic [2:0]   src,
    output logic [2:0]   hdr_credit,
    output logic [2:0]   data_credit,
    output logic         link_active,
    output logic         fifo_credit,
    output logic         np_fifo_credit,
    output logic         entry_credit,
    output logic         word_en_seen
);

    int owed_hdr [3];
    int owed_data [3];
    int owed_entry;
    int owed_fifo;
    int owed_np_fifo;
    int fifo_delay [$];
    int np_fifo_delay [$];
    int last_sequence [8][3];
    int arrival [8][3][2048];
    int received;
    int words_seen;
    int errors;
    int first_cycle;
    int last_cycle;
    int cycle;
    int sops;
    int fill_words;
    bit auto_link;
    bit auto_entry;
    bit hold_fifo;
    bit link_enable;
    bit expect_ep;
    bit expect_fill;
    int current_source;
    int current_class;
    int current_words;
    int next_index;
    bit filler;

    task automatic give(int klass, int headers, int words);
        owed_hdr[klass] += headers;
        owed_data[klass] += words;
    endtask

    initial begin
        for (int c = 0; c < 3; c++) begin
            owed_hdr[c] = 0;
            owed_data[c] = 0;
        end
        for (int s = 0; s < 8; s++)
            for (int c = 0; c < 3; c++) begin
                last_sequence[s][c] = -1;
                for (int n = 0; n < 2048; n++)
                    arrival[s][c][n] = -1;
            end
        owed_entry = 0;
        owed_fifo = 0;
        owed_np_fifo = 0;
        received = 0;
        words_seen = 0;
        errors = 0;
        cycle = 0;
        sops = 0;
        fill_words = 0;
        auto_link = 1;
        auto_entry = 1;
        hold_fifo = 0;
        link_enable = 1;
        expect_ep = 0;
        expect_fill = 0;
        next_index = -1;
    end

    always @(posedge clk) begin
        cycle++;
        if (!rst_n) begin
            hdr_credit <= '0;
            data_credit <= '0;
            link_active <= 1'b0;
            fifo_credit <= 1'b0;
            np_fifo_credit <= 1'b0;
            entry_credit <= 1'b0;
        end else begin
            link_active <= link_enable;

            if (valid) begin
                int source;
                int klass;
                int index;
                int words;
                int serial;
                int destination;

                source = data[221:219];
                klass = data[223:222];
                index = data[255:248];
                words = data[247:240];
                serial = data[239:224];
                destination = data[218:217];
                words_seen++;
                if (words_seen == 1)
                    first_cycle = cycle;
                last_cycle = cycle;
                fifo_delay.push_back(cycle + 2);

                if (sop) begin
                    sops++;
                    filler = 0;
                    if (index != 0 || next_index >= 0) begin
                        $display("dest %0d: header out of place (index %0d)", DEST, index);
                        errors++;
                    end
                    if (int'(src) != source || destination != DEST) begin
                        $display("dest %0d: word of source %0d for %0d arrived with src %0d", DEST, source, destination, src);
                        errors++;
                    end
                    if (serial <= last_sequence[source][klass]) begin
                        $display("dest %0d: source %0d class %0d serial %0d after %0d", DEST, source, klass, serial, last_sequence[source][klass]);
                        errors++;
                    end
                    if (data[21] != expect_ep) begin
                        $display("dest %0d: ep %0d, expected %0d", DEST, data[21], expect_ep);
                        errors++;
                    end
                    last_sequence[source][klass] = serial;
                    arrival[source][klass][serial] = cycle;
                    current_source = source;
                    current_class = klass;
                    current_words = words;
                    next_index = 1;
                end else if (data == '0 && (expect_ep || expect_fill) && next_index > 0) begin
                    filler = 1;
                    fill_words++;
                    next_index++;
                end else if (filler || index != next_index || source != current_source || klass != current_class || data != make_word(source, klass, serial, index, words, destination)) begin
                    $display("dest %0d: word %0d of source %0d class %0d is wrong (expected %0d)", DEST, index, source, klass, next_index);
                    errors++;
                    next_index++;
                end else begin
                    next_index++;
                end

                if (current_class == 1)
                    np_fifo_delay.push_back(cycle + 2);

                if (eop) begin
                    if (next_index != current_words) begin
                        $display("dest %0d: tlp of source %0d ended after %0d of %0d words", DEST, current_source, next_index, current_words);
                        errors++;
                    end
                    received++;
                    if (auto_link)
                        give(current_class, 1, current_words);
                    if (auto_entry && current_class == 1)
                        owed_entry++;
                    next_index = -1;
                end
            end

            while (fifo_delay.size() > 0 && fifo_delay[0] <= cycle) begin
                void'(fifo_delay.pop_front());
                owed_fifo++;
            end
            while (np_fifo_delay.size() > 0 && np_fifo_delay[0] <= cycle) begin
                void'(np_fifo_delay.pop_front());
                owed_np_fifo++;
            end

            for (int c = 0; c < 3; c++) begin
                hdr_credit[c] <= (owed_hdr[c] > 0) && link_enable;
                data_credit[c] <= (owed_data[c] > 0) && link_enable;
                if (owed_hdr[c] > 0 && link_enable)
                    owed_hdr[c]--;
                if (owed_data[c] > 0 && link_enable)
                    owed_data[c]--;
            end
            fifo_credit <= (owed_fifo > 0) && !hold_fifo;
            if (owed_fifo > 0 && !hold_fifo)
                owed_fifo--;
            np_fifo_credit <= (owed_np_fifo > 0) && !hold_fifo;
            if (owed_np_fifo > 0 && !hold_fifo)
                owed_np_fifo--;
            entry_credit <= (owed_entry > 0);
            if (owed_entry > 0)
                owed_entry--;
        end
    end

endmodule

module psw_switch_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;

    always #0.5 clk = ~clk;

    always @(posedge clk)
        cycle++;

    // watchdog
    initial begin
        #400000;
        $display("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    logic [2:0]   req_valid [4];
    logic [5:0]   req_dest [4];
    logic [17:0]  req_words [4];
    logic         hold [4];
    logic         word_valid [4];
    logic         word_sop [4];
    logic         word_eop [4];
    logic [255:0] word_data [4];
    logic [2:0]   hdr_credit [4];
    logic [2:0]   data_credit [4];
    logic         link_active [4];
    logic         fifo_credit [4];
    logic         np_fifo_credit [4];
    logic         entry_credit [4];
    logic         grant_valid [4];
    logic [1:0]   grant_class [4];
    logic         word_en [4];
    logic         word_skip [4];
    logic         skip_risk [4];
    logic         out_valid [4];
    logic         out_sop [4];
    logic         out_eop [4];
    logic [255:0] out_data [4];
    logic [2:0]   out_src [4];
    logic         lane_valid [4];
    logic         lane_sop [4];
    logic         lane_eop [4];
    logic [1:0]   lane_class [4];
    logic [1:0]   lane_dest [4];
    logic [255:0] lane_data [4];
    logic         lane_active [4];
    logic         lane_ready [4];
    logic [2:0]   lane_hdr_credit [4];
    logic [2:0]   lane_data_credit [4];
    logic         unused_seen [4];
    logic         cfg_req = 1'b0;
    logic         cfg_write = 1'b0;
    logic [11:0]  cfg_addr = '0;
    logic         cfg_ack;
    logic [31:0]  cfg_rdata;
    logic [3:0]   evt_lane_tlp;
    logic [9:0]   scan_out;
    int           lane_events;

    port_source #(.SOURCE(0)) port0 (clk, rst_n, req_valid[0], req_dest[0], req_words[0], hold[0], word_valid[0], word_sop[0], word_eop[0], word_data[0], grant_valid[0], grant_class[0], word_en[0], word_skip[0], skip_risk[0]);
    port_source #(.SOURCE(1)) port1 (clk, rst_n, req_valid[1], req_dest[1], req_words[1], hold[1], word_valid[1], word_sop[1], word_eop[1], word_data[1], grant_valid[1], grant_class[1], word_en[1], word_skip[1], skip_risk[1]);
    port_source #(.SOURCE(2)) port2 (clk, rst_n, req_valid[2], req_dest[2], req_words[2], hold[2], word_valid[2], word_sop[2], word_eop[2], word_data[2], grant_valid[2], grant_class[2], word_en[2], word_skip[2], skip_risk[2]);
    port_source #(.SOURCE(3)) port3 (clk, rst_n, req_valid[3], req_dest[3], req_words[3], hold[3], word_valid[3], word_sop[3], word_eop[3], word_data[3], grant_valid[3], grant_class[3], word_en[3], word_skip[3], skip_risk[3]);

    // the top's fabric pipeline, one register each way between the fabric and the lanes
    logic         fabric_valid [4];
    logic         fabric_sop [4];
    logic         fabric_eop [4];
    logic [1:0]   fabric_class [4];
    logic [1:0]   fabric_dest [4];
    logic [255:0] fabric_data [4];
    logic         fabric_active [4];
    logic         fabric_ready [4];
    logic [2:0]   fabric_hdr_credit [4];
    logic [2:0]   fabric_data_credit [4];

    lane_source #(.LANE(0)) lane0 (clk, rst_n, fabric_valid[0], fabric_sop[0], fabric_eop[0], fabric_class[0], fabric_dest[0], fabric_data[0], fabric_active[0], fabric_ready[0], fabric_hdr_credit[0], fabric_data_credit[0]);
    lane_source #(.LANE(1)) lane1 (clk, rst_n, fabric_valid[1], fabric_sop[1], fabric_eop[1], fabric_class[1], fabric_dest[1], fabric_data[1], fabric_active[1], fabric_ready[1], fabric_hdr_credit[1], fabric_data_credit[1]);
    lane_source #(.LANE(2)) lane2 (clk, rst_n, fabric_valid[2], fabric_sop[2], fabric_eop[2], fabric_class[2], fabric_dest[2], fabric_data[2], fabric_active[2], fabric_ready[2], fabric_hdr_credit[2], fabric_data_credit[2]);
    lane_source #(.LANE(3)) lane3 (clk, rst_n, fabric_valid[3], fabric_sop[3], fabric_eop[3], fabric_class[3], fabric_dest[3], fabric_data[3], fabric_active[3], fabric_ready[3], fabric_hdr_credit[3], fabric_data_credit[3]);

    always @(posedge clk) begin
        for (int l = 0; l < 4; l++) begin
            if (!rst_n) begin
                lane_valid[l] <= 1'b0;
                lane_active[l] <= 1'b0;
                fabric_ready[l] <= 1'b0;
                fabric_hdr_credit[l] <= '0;
                fabric_data_credit[l] <= '0;
            end else begin
                lane_valid[l] <= fabric_valid[l];
                lane_active[l] <= fabric_active[l];
                fabric_ready[l] <= lane_ready[l];
                fabric_hdr_credit[l] <= lane_hdr_credit[l];
                fabric_data_credit[l] <= lane_data_credit[l];
            end
            lane_sop[l] <= fabric_sop[l];
            lane_eop[l] <= fabric_eop[l];
            lane_class[l] <= fabric_class[l];
            lane_dest[l] <= fabric_dest[l];
            lane_data[l] <= fabric_data[l];
        end
    end

    egress_model #(.DEST(0)) egress0 (clk, rst_n, out_valid[0], out_sop[0], out_eop[0], out_data[0], out_src[0], hdr_credit[0], data_credit[0], link_active[0], fifo_credit[0], np_fifo_credit[0], entry_credit[0], unused_seen[0]);
    egress_model #(.DEST(1)) egress1 (clk, rst_n, out_valid[1], out_sop[1], out_eop[1], out_data[1], out_src[1], hdr_credit[1], data_credit[1], link_active[1], fifo_credit[1], np_fifo_credit[1], entry_credit[1], unused_seen[1]);
    egress_model #(.DEST(2)) egress2 (clk, rst_n, out_valid[2], out_sop[2], out_eop[2], out_data[2], out_src[2], hdr_credit[2], data_credit[2], link_active[2], fifo_credit[2], np_fifo_credit[2], entry_credit[2], unused_seen[2]);
    egress_model #(.DEST(3)) egress3 (clk, rst_n, out_valid[3], out_sop[3], out_eop[3], out_data[3], out_src[3], hdr_credit[3], data_credit[3], link_active[3], fifo_credit[3], np_fifo_credit[3], entry_credit[3], unused_seen[3]);

    psw_switch dut (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .scan_in (10'd0), .scan_out (scan_out),
        .p0_req_valid (req_valid[0]), .p0_req_dest (req_dest[0]), .p0_req_words (req_words[0]), .p0_hold (hold[0]),
        .p0_word_valid (word_valid[0]), .p0_word_skip (word_skip[0]), .p0_word_sop (word_sop[0]), .p0_word_eop (word_eop[0]), .p0_word_data (word_data[0]),
        .p0_hdr_credit (hdr_credit[0]), .p0_data_credit (data_credit[0]), .p0_link_active (link_active[0]), .p0_fifo_credit (fifo_credit[0]), .p0_np_fifo_credit (np_fifo_credit[0]), .p0_entry_credit (entry_credit[0]), .p0_skip_risk (skip_risk[0]),
        .p0_grant_valid (grant_valid[0]), .p0_grant_class (grant_class[0]), .p0_word_en (word_en[0]),
        .p0_valid (out_valid[0]), .p0_sop (out_sop[0]), .p0_eop (out_eop[0]), .p0_data (out_data[0]), .p0_src (out_src[0]),
        .p1_req_valid (req_valid[1]), .p1_req_dest (req_dest[1]), .p1_req_words (req_words[1]), .p1_hold (hold[1]),
        .p1_word_valid (word_valid[1]), .p1_word_skip (word_skip[1]), .p1_word_sop (word_sop[1]), .p1_word_eop (word_eop[1]), .p1_word_data (word_data[1]),
        .p1_hdr_credit (hdr_credit[1]), .p1_data_credit (data_credit[1]), .p1_link_active (link_active[1]), .p1_fifo_credit (fifo_credit[1]), .p1_np_fifo_credit (np_fifo_credit[1]), .p1_entry_credit (entry_credit[1]), .p1_skip_risk (skip_risk[1]),
        .p1_grant_valid (grant_valid[1]), .p1_grant_class (grant_class[1]), .p1_word_en (word_en[1]),
        .p1_valid (out_valid[1]), .p1_sop (out_sop[1]), .p1_eop (out_eop[1]), .p1_data (out_data[1]), .p1_src (out_src[1]),
        .p2_req_valid (req_valid[2]), .p2_req_dest (req_dest[2]), .p2_req_words (req_words[2]), .p2_hold (hold[2]),
        .p2_word_valid (word_valid[2]), .p2_word_skip (word_skip[2]), .p2_word_sop (word_sop[2]), .p2_word_eop (word_eop[2]), .p2_word_data (word_data[2]),
        .p2_hdr_credit (hdr_credit[2]), .p2_data_credit (data_credit[2]), .p2_link_active (link_active[2]), .p2_fifo_credit (fifo_credit[2]), .p2_np_fifo_credit (np_fifo_credit[2]), .p2_entry_credit (entry_credit[2]), .p2_skip_risk (skip_risk[2]),
        .p2_grant_valid (grant_valid[2]), .p2_grant_class (grant_class[2]), .p2_word_en (word_en[2]),
        .p2_valid (out_valid[2]), .p2_sop (out_sop[2]), .p2_eop (out_eop[2]), .p2_data (out_data[2]), .p2_src (out_src[2]),
        .p3_req_valid (req_valid[3]), .p3_req_dest (req_dest[3]), .p3_req_words (req_words[3]), .p3_hold (hold[3]),
        .p3_word_valid (word_valid[3]), .p3_word_skip (word_skip[3]), .p3_word_sop (word_sop[3]), .p3_word_eop (word_eop[3]), .p3_word_data (word_data[3]),
        .p3_hdr_credit (hdr_credit[3]), .p3_data_credit (data_credit[3]), .p3_link_active (link_active[3]), .p3_fifo_credit (fifo_credit[3]), .p3_np_fifo_credit (np_fifo_credit[3]), .p3_entry_credit (entry_credit[3]), .p3_skip_risk (skip_risk[3]),
        .p3_grant_valid (grant_valid[3]), .p3_grant_class (grant_class[3]), .p3_word_en (word_en[3]),
        .p3_valid (out_valid[3]), .p3_sop (out_sop[3]), .p3_eop (out_eop[3]), .p3_data (out_data[3]), .p3_src (out_src[3]),
        .fab0_in_valid (lane_valid[0]), .fab0_in_sop (lane_sop[0]), .fab0_in_eop (lane_eop[0]), .fab0_in_class (lane_class[0]), .fab0_in_dest (lane_dest[0]), .fab0_in_data (lane_data[0]), .fab0_in_active (lane_active[0]),
        .fab0_in_ready (lane_ready[0]), .fab0_in_hdr_credit (lane_hdr_credit[0]), .fab0_in_data_credit (lane_data_credit[0]),
        .fab1_in_valid (lane_valid[1]), .fab1_in_sop (lane_sop[1]), .fab1_in_eop (lane_eop[1]), .fab1_in_class (lane_class[1]), .fab1_in_dest (lane_dest[1]), .fab1_in_data (lane_data[1]), .fab1_in_active (lane_active[1]),
        .fab1_in_ready (lane_ready[1]), .fab1_in_hdr_credit (lane_hdr_credit[1]), .fab1_in_data_credit (lane_data_credit[1]),
        .fab2_in_valid (lane_valid[2]), .fab2_in_sop (lane_sop[2]), .fab2_in_eop (lane_eop[2]), .fab2_in_class (lane_class[2]), .fab2_in_dest (lane_dest[2]), .fab2_in_data (lane_data[2]), .fab2_in_active (lane_active[2]),
        .fab2_in_ready (lane_ready[2]), .fab2_in_hdr_credit (lane_hdr_credit[2]), .fab2_in_data_credit (lane_data_credit[2]),
        .fab3_in_valid (lane_valid[3]), .fab3_in_sop (lane_sop[3]), .fab3_in_eop (lane_eop[3]), .fab3_in_class (lane_class[3]), .fab3_in_dest (lane_dest[3]), .fab3_in_data (lane_data[3]), .fab3_in_active (lane_active[3]),
        .fab3_in_ready (lane_ready[3]), .fab3_in_hdr_credit (lane_hdr_credit[3]), .fab3_in_data_credit (lane_data_credit[3]),
        .cfg_req (cfg_req), .cfg_write (cfg_write), .cfg_addr (cfg_addr), .cfg_wdata (32'd0), .cfg_ack (cfg_ack), .cfg_rdata (cfg_rdata),
        .evt_lane_tlp (evt_lane_tlp)
    );

    always @(posedge clk)
        lane_events += $countones(evt_lane_tlp);

    int lane_skips = 0;

    always @(posedge clk)
        lane_skips += dut.lane[0].receiver.word_skip + dut.lane[1].receiver.word_skip + dut.lane[2].receiver.word_skip + dut.lane[3].receiver.word_skip;

    // helpers
    // freed words whose credits lane 3 holds back, and whether its sender is active meanwhile
    int lane_held = 0;
    int lane_held_inactive = 0;
    int lane_crowded_free = 0;
    wire lane_credits_held = (dut.lane[3].receiver.buffer.posted_ring.pending != 0 && !dut.lane[3].receiver.buffer.posted_ring.free_valid)
                           || (dut.lane[3].receiver.buffer.completion_ring.pending != 0 && !dut.lane[3].receiver.buffer.completion_ring.free_valid);

    always @(posedge clk)
        if (rst_n && lane_credits_held) begin
            lane_held++;
            lane_held_inactive += !lane_active[3];
        end

    // credits beyond the margin of the other ring return while the class is still crowded
    always @(posedge clk)
        if (rst_n && dut.lane[3].receiver.buffer.posted_ring.crowded && dut.lane[3].receiver.buffer.posted_ring.free_valid)
            lane_crowded_free++;

    int failures = 0;

    function automatic int delivered_total();
        return egress0.received + egress1.received + egress2.received + egress3.received;
    endfunction

    function automatic int model_errors();
        return port0.errors + port1.errors + port2.errors + port3.errors + egress0.errors + egress1.errors + egress2.errors + egress3.errors;
    endfunction

    task automatic check(bit condition, string what);
        if (!condition) begin
            $display("FAIL: %s (cycle %0d)", what, cycle);
            failures++;
        end else begin
            $display("ok: %s", what);
        end
    endtask

    task automatic wait_delivered(int count, int limit);
        int start;
        start = cycle;
        while (delivered_total() < count && cycle - start < limit)
            @(posedge clk);
    endtask

    task automatic idle(int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic cfg_read(logic [11:0] address, output logic [31:0] value);
        @(posedge clk);
        cfg_req <= 1'b1;
        cfg_addr <= address;
        @(posedge clk);
        cfg_req <= 1'b0;
        while (!cfg_ack)
            @(posedge clk);
        value = cfg_rdata;
    endtask

    // a destination link restarts with exactly the given credits
    task automatic restart_link(int destination, int hdr_p, int data_p, int hdr_np, int data_np, int hdr_cpl, int data_cpl);
        case (destination)
            0: begin egress0.link_enable = 0; idle(3); egress0.link_enable = 1; egress0.give(0, hdr_p, data_p); egress0.give(1, hdr_np, data_np); egress0.give(2, hdr_cpl, data_cpl); end
            1: begin egress1.link_enable = 0; idle(3); egress1.link_enable = 1; egress1.give(0, hdr_p, data_p); egress1.give(1, hdr_np, data_np); egress1.give(2, hdr_cpl, data_cpl); end
            2: begin egress2.link_enable = 0; idle(3); egress2.link_enable = 1; egress2.give(0, hdr_p, data_p); egress2.give(1, hdr_np, data_np); egress2.give(2, hdr_cpl, data_cpl); end
            default: begin egress3.link_enable = 0; idle(3); egress3.link_enable = 1; egress3.give(0, hdr_p, data_p); egress3.give(1, hdr_np, data_np); egress3.give(2, hdr_cpl, data_cpl); end
        endcase
    endtask

    function automatic int random_words();
        int pick;
        pick = $urandom_range(0, 9);
        if (pick < 4)
            return 1;
        if (pick < 7)
            return 2;
        if (pick < 9)
            return $urandom_range(3, 8);
        return 33;
    endfunction

    initial begin
        logic [31:0] value;
        int expected;
        int start_count;
        int words_before;
        int skips_before;
        int stream_first [4];
        real stream_rate [4];
        real stream_least;
        int drop_lengths [4] = '{1, 2, 3, 5};
        int cut_sizes [2] = '{2, 33};

        lane_events = 0;
        void'($urandom(7));
        idle(5);
        rst_n = 1'b1;
        idle(3);

        cfg_read(12'h020, value);
        check(value == 32'd12, "fifo credits read 12 after reset");
        cfg_read(12'h00c, value);
        check(value == 32'd512, "entry credits read 512 after reset");

        egress0.give(0, 16, 96); egress0.give(1, 16, 96); egress0.give(2, 16, 96);
        egress1.give(0, 16, 96); egress1.give(1, 16, 96); egress1.give(2, 16, 96);
        egress2.give(0, 16, 96); egress2.give(1, 16, 96); egress2.give(2, 16, 96);
        egress3.give(0, 16, 96); egress3.give(1, 16, 96); egress3.give(2, 16, 96);
        idle(100);

        // mixed traffic from every source
        expected = 0;
        for (int n = 0; n < 40; n++) begin
            for (int c = 0; c < 3; c++) begin
                port0.add(c, $urandom_range(0, 3), random_words());
                port1.add(c, $urandom_range(0, 3), random_words());
                port2.add(c, $urandom_range(0, 3), random_words());
                port3.add(c, $urandom_range(0, 3), random_words());
                expected += 4;
            end
            lane0.add($urandom_range(0, 2), $urandom_range(0, 3), $urandom_range(1, 2));
            lane1.add($urandom_range(0, 2), $urandom_range(0, 3), $urandom_range(1, 2));
            lane2.add($urandom_range(0, 2) == 1 ? 1 : 2, $urandom_range(0, 3), $urandom_range(1, 2));
            lane3.add($urandom_range(0, 2), $urandom_range(0, 3), $urandom_range(1, 2));
            expected += 4;
        end
        wait_delivered(expected, 20000);
        idle(50);
        check(delivered_total() == expected && model_errors() == 0, $sformatf("mixed traffic: %0d of %0d tlps delivered intact and in order", delivered_total(), expected));
        check(lane_events == 160, $sformatf("lane tlp events %0d of 160 (sent %0d %0d %0d %0d)", lane_events, lane0.sent, lane1.sent, lane2.sent, lane3.sent));

        // one source, two-word tlps
        egress1.words_seen = 0;
        egress1.sops = 0;
        for (int n = 0; n < 40; n++)
            port0.add(0, 1, 2);
        expected += 40;
        wait_delivered(expected, 2000);
        idle(20);
        check(egress1.words_seen == 80 && egress1.sops == 40 && egress1.last_cycle - egress1.first_cycle == 79, $sformatf("one source: 80 words and 40 headers in %0d cycles", egress1.last_cycle - egress1.first_cycle + 1));

        // two sources alternating into one destination
        egress3.words_seen = 0;
        for (int n = 0; n < 20; n++) begin
            port0.add(0, 3, 2);
            port2.add(0, 3, 2);
        end
        expected += 40;
        wait_delivered(expected, 2000);
        idle(20);
        check(egress3.words_seen == 80 && egress3.last_cycle - egress3.first_cycle == 79, $sformatf("two sources: 80 words in %0d cycles", egress3.last_cycle - egress3.first_cycle + 1));

        // link header credits
        egress2.auto_link = 0;
        restart_link(2, 3, 100, 0, 0, 0, 0);
        idle(120);
        start_count = egress2.received;
        for (int n = 0; n < 5; n++)
            port1.add(0, 2, 2);
        expected += 5;
        idle(200);
        check(egress2.received - start_count == 3, $sformatf("link header credits stop grants (%0d of 3)", egress2.received - start_count));
        egress2.give(0, 2, 0);
        wait_delivered(expected, 500);
        check(egress2.received - start_count == 5, "link header credits resume grants");

        // link data credits
        restart_link(2, 0, 0, 0, 0, 10, 10);
        idle(30);
        start_count = egress2.received;
        for (int n = 0; n < 3; n++)
            port3.add(2, 2, 4);
        expected += 3;
        idle(200);
        check(egress2.received - start_count == 2, $sformatf("link data credits stop grants (%0d of 2)", egress2.received - start_count));
        egress2.give(2, 0, 2);
        wait_delivered(expected, 500);
        check(egress2.received - start_count == 3, "link data credits resume grants");

        // link down holds grants
        egress2.link_enable = 0;
        idle(5);
        start_count = egress2.received;
        port1.add(2, 2, 1);
        expected += 1;
        egress2.give(2, 4, 4);
        idle(100);
        check(egress2.received == start_count, "no grant while the link is down");
        egress2.link_enable = 1;
        egress2.auto_link = 1;
        egress2.give(0, 16, 96);
        egress2.give(1, 16, 96);
        egress2.give(2, 16, 96);
        wait_delivered(expected, 500);
        check(egress2.received == start_count + 1, "grant after the link returns");

        // egress fifo credits
        egress0.hold_fifo = 1;
        egress0.words_seen = 0;
        for (int n = 0; n < 10; n++)
            port1.add(0, 0, 3);
        expected += 10;
        idle(150);
        check(egress0.words_seen == 12, $sformatf("fifo credits stop word enables (%0d words of 12)", egress0.words_seen));
        cfg_read(12'h020, value);
        check(value == 32'd0, "fifo credits read 0 while the fifo is full");
        egress0.hold_fifo = 0;
        wait_delivered(expected, 1000);
        check(egress0.words_seen == 30, "fifo credits resume word enables");

        // non-posted words held in the fifo leave three words to the other classes
        idle(20);
        egress0.hold_fifo = 1;
        egress0.words_seen = 0;
        for (int n = 0; n < 12; n++)
            port1.add(1, 0, 1);
        expected += 12;
        idle(150);
        check(egress0.words_seen == 9, $sformatf("non-posted words stop at 9 fifo words (%0d words)", egress0.words_seen));
        port2.add(0, 0, 3);
        expected += 1;
        idle(100);
        check(egress0.words_seen == 12, $sformatf("a posted write passes held non-posted words (%0d words of 12)", egress0.words_seen));
        egress0.hold_fifo = 0;
        wait_delivered(expected, 1000);

        // tracker entry credits
        egress1.auto_entry = 0;
        start_count = egress1.received;
        for (int n = 0; n < 515; n++)
            port2.add(1, 1, 1);
        expected += 515;
        wait_delivered(expected - 3, 5000);
        idle(200);
        check(egress1.received - start_count == 512, $sformatf("entry credits stop np grants (%0d of 512)", egress1.received - start_count));
        cfg_read(12'h004, value);
        check(value == 32'd0, "entry credits read 0");
        egress1.owed_entry = 3;
        egress1.auto_entry = 1;
        wait_delivered(expected, 500);
        check(egress1.received - start_count == 515, "entry credits resume np grants");

        // lanes deliver by their destination sideband
        start_count = delivered_total();
        for (int d = 0; d < 4; d++)
            for (int c = 0; c < 3; c++) begin
                lane0.add(c, d, 1 + d % 2);
                lane1.add(c, d, 2);
                lane2.add(c, 3 - d, 1);
                lane3.add(c, d, 1);
            end
        expected += 48;
        wait_delivered(expected, 2000);
        idle(20);
        check(delivered_total() == expected && model_errors() == 0, "lanes deliver every tlp to its destination");

        // lane ordering: np waits for an older posted request to the same destination
        egress3.auto_link = 0;
        restart_link(3, 0, 0, 4, 16, 4, 16);
        idle(30);
        lane1.add(0, 3, 2, 0, 16'h0100);
        lane1.add(2, 3, 1, 1, 16'h0100);
        lane1.add(1, 3, 1, 2, 16'h0200);
        lane1.add(2, 3, 1, 2, 16'h0100);
        lane1.add(1, 3, 1, 0, 16'h0100);
        expected += 5;
        idle(200);
        check(egress3.arrival[5][2][lane1.tlp_sequence[lane1.total - 4]] >= 0, "lane: a completion with ro passes a blocked posted request");
        check(egress3.arrival[5][1][lane1.tlp_sequence[lane1.total - 3]] >= 0, "lane: an np with ido and another requester passes");
        check(egress3.arrival[5][2][lane1.tlp_sequence[lane1.total - 2]] < 0, "lane: a completion with ido whose completer is the posted requester waits");
        check(egress3.arrival[5][1][lane1.tlp_sequence[lane1.total - 1]] < 0, "lane: an np waits for the older posted request");
        egress3.give(0, 4, 16);
        egress3.auto_link = 1;
        wait_delivered(expected, 500);
        check(egress3.arrival[5][1][lane1.tlp_sequence[lane1.total - 1]] > egress3.arrival[5][0][lane1.tlp_sequence[lane1.total - 5]], "lane: the np leaves after the posted request");
        egress3.give(0, 16, 96);
        egress3.give(1, 16, 96);
        egress3.give(2, 16, 96);

        // lanes with 33-word posted and completion tlps
        start_count = delivered_total();
        for (int n = 0; n < 12; n++) begin
            lane0.add(n % 3, n % 4, (n % 3 == 1) ? 1 : 33);
            lane1.add(2, (n + 1) % 4, 33);
            lane2.add(0, (n + 2) % 4, 33);
            lane3.add(n % 2 == 0 ? 0 : 2, (n + 3) % 4, (n % 4 == 3) ? 2 : 33);
        end
        expected += 48;
        wait_delivered(expected, 6000);
        idle(20);
        check(delivered_total() == expected && model_errors() == 0, $sformatf("lanes: 33-word tlps delivered intact (%0d of 48)", delivered_total() - start_count));

        // lanes stream 33-word posted tlps back to back, each to its own destination
        start_count = delivered_total();
        stream_first[0] = lane0.total;
        stream_first[1] = lane1.total;
        stream_first[2] = lane2.total;
        stream_first[3] = lane3.total;
        for (int n = 0; n < 40; n++) begin
            lane0.add(0, 0, 33);
            lane1.add(0, 1, 33);
            lane2.add(0, 2, 33);
            lane3.add(0, 3, 33);
        end
        expected += 160;
        wait_delivered(expected, 4000);
        idle(20);

        // words per cycle between the headers of tlps 5 and 35 of each lane
        stream_rate[0] = 990.0 / real'(lane0.sop_cycle[stream_first[0] + 35] - lane0.sop_cycle[stream_first[0] + 5]);
        stream_rate[1] = 990.0 / real'(lane1.sop_cycle[stream_first[1] + 35] - lane1.sop_cycle[stream_first[1] + 5]);
        stream_rate[2] = 990.0 / real'(lane2.sop_cycle[stream_first[2] + 35] - lane2.sop_cycle[stream_first[2] + 5]);
        stream_rate[3] = 990.0 / real'(lane3.sop_cycle[stream_first[3] + 35] - lane3.sop_cycle[stream_first[3] + 5]);
        stream_least = stream_rate[0];
        for (int l = 1; l < 4; l++)
            if (stream_rate[l] < stream_least)
                stream_least = stream_rate[l];
        check(delivered_total() - start_count == 160 && model_errors() == 0, $sformatf("lane streams: %0d of 160 tlps delivered intact", delivered_total() - start_count));
        check(stream_least >= 1.0, $sformatf("lane streams: %.3f %.3f %.3f %.3f words per cycle", stream_rate[0], stream_rate[1], stream_rate[2], stream_rate[3]));
        $display("FIGURE lane_words_per_cycle %.3f", stream_least);

        // skips reported by a port, with the warning always high
        port1.risk_enable = 1;
        port1.skip_percent = 30;
        idle(5);
        start_count = delivered_total();
        skips_before = port1.skips;
        for (int n = 0; n < 60; n++) begin
            port1.add(n % 3, $urandom_range(0, 3), random_words());
            port3.add(n % 3, $urandom_range(0, 3), random_words());
        end
        expected += 120;
        wait_delivered(expected, 8000);
        idle(50);
        check(delivered_total() == expected && model_errors() == 0 && port1.skips > skips_before, $sformatf("skipped reads: %0d tlps delivered whole and in order after %0d skips", delivered_total() - start_count, port1.skips - skips_before));
        port1.risk_enable = 0;
        idle(10);
        for (int d = 0; d < 4; d++) begin
            cfg_read(12'h020 + 12'(4 * d), value);
            check(value == 32'd12, $sformatf("fifo credits of destination %0d read %0d after skips", d, value));
        end

        // skips at the earliest cycle that the warning allows, with the warning switching often
        port2.skip_percent = 100;
        start_count = delivered_total();
        skips_before = port2.skips;
        for (int n = 0; n < 80; n++)
            port2.add(n % 3, n % 4, (n % 5 == 4) ? 9 : 1 + n % 3);
        expected += 80;
        words_before = cycle;
        fork
            begin
                while (delivered_total() < expected && cycle - words_before < 4000) begin
                    port2.risk_enable = ~port2.risk_enable;
                    idle($urandom_range(1, 6));
                end
                port2.risk_enable = 0;
            end
            wait_delivered(expected, 4000);
        join
        idle(20);
        check(delivered_total() == expected && model_errors() == 0 && port2.skips > skips_before, $sformatf("warning edges: %0d tlps delivered whole after %0d skips", delivered_total() - start_count, port2.skips - skips_before));

        // the warning alone holds the destination until the word enables are confirmed
        port0.risk_enable = 1;
        idle(5);
        egress1.words_seen = 0;
        egress1.sops = 0;
        for (int n = 0; n < 40; n++)
            port0.add(0, 1, 2);
        expected += 40;
        wait_delivered(expected, 2000);
        idle(20);
        check(egress1.words_seen == 80 && egress1.sops == 40, $sformatf("one source with the warning high: 80 words in %0d cycles", egress1.last_cycle - egress1.first_cycle + 1));
        $display("FIGURE warning_two_word_cycles %0d", egress1.last_cycle - egress1.first_cycle + 1);
        port0.risk_enable = 0;
        idle(10);

        // lane backlog: a full buffer drains while its sender keeps writing
        egress0.auto_link = 0;
        restart_link(0, 0, 0, 0, 0, 0, 0);
        idle(10);
        start_count = delivered_total();
        for (int n = 0; n < 150; n++)
            lane3.add((n < 6) ? 0 : ((n < 14) ? 2 : n % 3), 0, (n >= 14 && n % 3 == 1) ? 1 : 8);
        expected += 150;
        idle(400);
        egress0.auto_link = 1;
        egress0.give(0, 16, 96);
        egress0.give(1, 16, 96);
        egress0.give(2, 16, 96);
        wait_delivered(expected, 4000);
        idle(20);
        check(delivered_total() == expected && model_errors() == 0, $sformatf("lane backlog drains intact (%0d of 150, %0d lane skips)", delivered_total() - start_count, lane_skips));

        // lane cut short by its sender at position 4, seen at edge 5, which reads the header of an uncontended tlp
        egress0.expect_ep = 1;
        lane2.add(0, 0, 8, 0, 0, 4);
        expected += 1;
        wait_delivered(expected, 500);
        idle(20);
        check(delivered_total() == expected && model_errors() == 0 && egress0.fill_words == 4, $sformatf("lane: a tlp cut at position 4 arrives with ep set and %0d zero words of 4", egress0.fill_words));
        egress0.expect_ep = 0;

        // cut at position 5, after its header was read: the header keeps ep clear and zero words run to the end
        egress1.expect_fill = 1;
        lane1.add(2, 1, 33, 0, 0, 5);
        expected += 1;
        wait_delivered(expected, 500);
        idle(20);
        check(delivered_total() == expected && model_errors() == 0 && egress1.fill_words == 28, $sformatf("lane: a tlp cut at position 5 arrives with ep clear and %0d zero words of 28", egress1.fill_words));
        egress1.expect_fill = 0;

        // the lane returns every credit once its sender is active again
        lane1.enable = 1;
        idle(100);
        lane1.add(0, 1, 33);
        lane1.add(2, 1, 33);
        lane1.add(1, 1, 2);
        expected += 3;
        wait_delivered(expected, 500);
        idle(100);
        check(delivered_total() == expected && model_errors() == 0 && lane1.hdr[0] == 6 && lane1.words_credit[0] == 48 && lane1.words_credit[1] == 16 && lane1.words_credit[2] == 64, $sformatf("lane: credits after the cut, data %0d %0d %0d", lane1.words_credit[0], lane1.words_credit[1], lane1.words_credit[2]));

        // short losses of activity right after the header, while the tlps ahead still free words and queue slots, so
        // credits are on their way when active falls
        egress3.expect_ep = 1;
        foreach (drop_lengths[n]) begin
            foreach (cut_sizes[k]) begin
                lane0.add(1, 2, 2);
                lane0.add(1, 2, 2);
                lane0.add(0, 2, 9);
                lane0.add(2, 2, 3);
                lane0.add((cut_sizes[k] == 2) ? 1 : 0, 3, cut_sizes[k], 0, 0, 1, drop_lengths[n]);
                lane0.add(1, 2, 2);
                expected += 6;
                wait_delivered(expected, 1000);
                idle(80);
                check(delivered_total() == expected && model_errors() == 0 && lane0.excess == 0
                      && lane0.hdr[0] == 6 && lane0.hdr[1] == 6 && lane0.hdr[2] == 6
                      && lane0.words_credit[0] == 48 && lane0.words_credit[1] == 16 && lane0.words_credit[2] == 64,
                      $sformatf("lane: %0d cycles inactive inside a %0d-word tlp, credits %0d %0d %0d (headers %0d %0d %0d), %0d over",
                                drop_lengths[n], cut_sizes[k], lane0.words_credit[0], lane0.words_credit[1], lane0.words_credit[2],
                                lane0.hdr[0], lane0.hdr[1], lane0.hdr[2], lane0.excess));
                lane0.excess = 0;
            end
        end
        egress3.expect_ep = 0;

        // lane 3's posted class crowds behind link 0, which has no credits, and the fabric drops active inside a
        // completion at several delays after link 0 is back, while the lane holds freed posted credits back; every
        // credit of the lane returns each time
        lane_held = 0;
        lane_held_inactive = 0;
        lane_crowded_free = 0;
        for (int delay = 2; delay <= 30; delay += 4) begin
            egress0.auto_link = 0;
            restart_link(0, 0, 0, 0, 0, 0, 0);
            idle(10);
            for (int n = 0; n < 6; n++)
                lane3.add(0, 0, 8);
            expected += 6;
            idle(120);
            egress0.auto_link = 1;
            egress0.give(0, 16, 96);
            egress0.give(1, 16, 96);
            egress0.give(2, 16, 96);
            idle(delay);
            egress1.expect_ep = 1;
            lane3.add(2, 1, 9, 0, 0, 1, 3);
            for (int n = 0; n < 4; n++)
                lane3.add(0, 0, 8);
            expected += 5;
            wait_delivered(expected, 1000);
            idle(100);
            egress1.expect_ep = 0;
            check(delivered_total() == expected && model_errors() == 0 && lane3.excess == 0
                  && lane3.hdr[0] == 6 && lane3.hdr[1] == 6 && lane3.hdr[2] == 6
                  && lane3.words_credit[0] == 48 && lane3.words_credit[1] == 16 && lane3.words_credit[2] == 64,
                  $sformatf("lane: active falls %0d cycles after a crowded class is released, credits at rest %0d %0d %0d (headers %0d %0d %0d), %0d over",
                            delay, lane3.words_credit[0], lane3.words_credit[1], lane3.words_credit[2],
                            lane3.hdr[0], lane3.hdr[1], lane3.hdr[2], lane3.excess));
        end
        // the crowded posted class holds freed credits back, also while the sender is inactive
        check(lane_held > 0 && lane_held_inactive > 0,
              $sformatf("lane: credits held in %0d cycles, %0d of them with the sender inactive", lane_held, lane_held_inactive));
        $display("FIGURE lane_crowded_free %0d", lane_crowded_free);

        check(model_errors() == 0, $sformatf("no model errors (%0d)", model_errors()));
        $display("FIGURE port_skips %0d", port0.skips + port1.skips + port2.skips + port3.skips);
        $display("FIGURE lane_skips %0d", lane_skips);
        $display("FIGURE cycles %0d", cycle);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
