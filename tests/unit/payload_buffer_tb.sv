`timescale 1ns/1ps

module payload_buffer_tb;

localparam HISTORY = 16384;

// phases
localparam MIXED = 1;
localparam REFILL = 2;
localparam POSTED_LONG = 3;
localparam LONG_MIXED = 4;
localparam ONE_BANK = 5;
localparam DRAIN = 6;
localparam DONE = 7;

reg          clk = 0;
reg          rst_n = 0;
reg          sender_active;
reg          wr_valid;
reg  [1:0]   wr_class;
reg  [255:0] wr_data;
reg          rd_en;
reg  [1:0]   rd_class;
reg          rd_discard;
wire         rd_skipped;
reg  [2:0]   rd_rewind;
reg  [2:0]   rd_release;
wire [255:0] rd_data;
wire         skip_risk;
wire [20:0]  level;
wire [2:0]   data_credit;

always #0.5 clk = ~clk;

payload_buffer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .sender_active (sender_active),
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
    .skip_risk     (skip_risk),
    .level         (level),
    .data_credit   (data_credit)
);

// words written per class, and the reader's view of them
reg [255:0] history [0:3*HISTORY-1];
integer written [0:2];
integer read_point [0:2];
integer release_point [0:2];

// TLPs waiting for the reader, per class
integer queued_length [0:3*HISTORY-1];
integer queued_mode [0:3*HISTORY-1];
integer queue_head [0:2];
integer queue_tail [0:2];

// sender
integer credits [0:2];
integer sending_class;
integer sending_left;
integer class_tlps [0:2];
integer preference_turn;
reg [15:0] preference;
integer word_number;
reg     writer_enabled;

// reader
integer reading_class;
integer reading_left;
integer reading_length;
integer reading_mode;
integer reading_copy;
integer turn;
reg     reader_enabled;
reg     check_pending;
reg [255:0] check_word;

// phase control
integer phase;
integer phase_start;
integer phase_sent;
integer phase_target;
integer phase_limit;

// results
integer cycle;
integer errors;
integer write_cycles;
integer read_cycles;
integer window_cycles;
integer rewinds;
integer discards;
integer skips;
integer skips_seen [0:7];
integer long_tlps [0:2];
integer tlps_read;
integer tlps_sent;
integer inactive_credits;
integer risk_misses;
integer homeless_writes;
reg     active_before;
reg     risk_before1;
reg     risk_before2;
integer c;
integer k;

// P two words with every fifth three, NP one word, CPL two words with every third three, except in the long and one-bank phases
function integer tlp_length;
    input integer class_number;
    input integer n;
    begin
        if (phase == POSTED_LONG || phase == LONG_MIXED)
            tlp_length = (class_number == 1) ? 1 : 33;
        else if (phase == ONE_BANK)
            tlp_length = (class_number == 1 || n % 4 != 3) ? 1 : 2;
        else if (class_number == 1)
            tlp_length = 1;
        else if (class_number == 0)
            tlp_length = (n % 5 == 4) ? 3 : 2;
        else
            tlp_length = (n % 3 == 2) ? 3 : 2;
    end
endfunction

// mode 0 normal, 1 broadcast of two copies, 2 discarded
function integer tlp_mode;
    input integer class_number;
    input integer n;
    begin
        if (phase != MIXED)
            tlp_mode = 0;
        else if (class_number == 0 && n % 6 == 2)
            tlp_mode = 1;
        else if (class_number == 2 && n % 5 == 4)
            tlp_mode = 2;
        else
            tlp_mode = 0;
    end
endfunction

function integer class_enabled;
    input integer class_number;
    begin
        if (phase == POSTED_LONG)
            class_enabled = (class_number == 0);
        else
            class_enabled = 1;
    end
endfunction

function integer credit_total;
    input integer unused;
    begin
        credit_total = credits[0] + credits[1] + credits[2];
    end
endfunction

// the class that the reader takes next: in the one-bank phase, a class whose next word is in bank 0 goes first
function integer reader_choice;
    input integer unused;
    integer n;
    integer choice;
    begin
        choice = -1;
        if (phase == ONE_BANK) begin
            if (queue_head[0] != queue_tail[0] && written[0] > read_point[0] && !dut.posted_order.read_entry[6])
                choice = 0;
            else if (queue_head[2] != queue_tail[2] && written[2] > read_point[2] && !dut.completion_order.read_entry[6])
                choice = 2;
            else if (queue_head[1] != queue_tail[1] && written[1] > read_point[1] && !dut.non_posted_order.read_entry[6])
                choice = 1;
        end
        for (n = 0; n < 3; n = n + 1) begin
            if (choice < 0 && queue_head[(turn + n) % 3] != queue_tail[(turn + n) % 3] && written[(turn + n) % 3] > read_point[(turn + n) % 3])
                choice = (turn + n) % 3;
        end
        reader_choice = choice;
    end
endfunction

task start_phase;
    input integer next_phase;
    input integer target;
    input integer limit;
    begin
        phase = next_phase;
        phase_start = cycle;
        phase_sent = 0;
        phase_target = target;
        phase_limit = limit;
    end
endtask

task check_credits;
    input integer unused;
    begin
        if (credits[0] != 48 || credits[1] != 16 || credits[2] != 64) begin
            $display("payload_buffer cycle %0d: sender holds %0d %0d %0d credits, expected 48 16 64", cycle, credits[0], credits[1], credits[2]);
            errors = errors + 1;
        end
    end
endtask

initial begin
    sender_active = 0;
    wr_valid = 0;
    wr_class = 0;
    wr_data = 0;
    rd_en = 0;
    rd_class = 0;
    rd_discard = 0;
    rd_rewind = 0;
    rd_release = 0;
    for (c = 0; c < 3; c = c + 1) begin
        written[c] = 0;
        read_point[c] = 0;
        release_point[c] = 0;
        queue_head[c] = 0;
        queue_tail[c] = 0;
        credits[c] = 0;
        class_tlps[c] = 0;
        long_tlps[c] = 0;
    end
    for (c = 0; c < 8; c = c + 1)
        skips_seen[c] = 0;
    sending_left = 0;
    sending_class = 0;
    preference_turn = 0;
    preference = 16'b10_00_01_00_10_00_01_00;
    word_number = 0;
    writer_enabled = 0;
    reading_left = 0;
    reading_class = 0;
    reading_length = 0;
    reading_mode = 0;
    reading_copy = 0;
    turn = 0;
    reader_enabled = 0;
    check_pending = 0;
    check_word = 0;
    phase = 0;
    phase_start = 0;
    phase_sent = 0;
    phase_target = 0;
    phase_limit = 0;
    cycle = 0;
    errors = 0;
    write_cycles = 0;
    read_cycles = 0;
    window_cycles = 0;
    rewinds = 0;
    discards = 0;
    skips = 0;
    tlps_read = 0;
    tlps_sent = 0;
    inactive_credits = 0;
    risk_misses = 0;
    homeless_writes = 0;
    active_before = 0;
    risk_before1 = 0;
    risk_before2 = 0;
end

// reference state at each edge
always @(posedge clk) begin
    if (rst_n) begin
        for (c = 0; c < 3; c = c + 1) begin
            if (data_credit[c] && sender_active)
                credits[c] = credits[c] + 1;
            if (!sender_active)
                credits[c] = 0;
        end

        if (wr_valid) begin
            history[wr_class * HISTORY + written[wr_class] % HISTORY] = wr_data;
            written[wr_class] = written[wr_class] + 1;
            if (!dut.space0 && !dut.space1)
                homeless_writes = homeless_writes + 1;
        end

        // a skip needs the warning in its own cycle and in the two before it
        check_pending = 0;
        if (rd_en && rd_skipped) begin
            skips = skips + 1;
            if (phase >= 1 && phase <= 7)
                skips_seen[phase] = skips_seen[phase] + 1;
            if (!(skip_risk && risk_before1 && risk_before2)) begin
                $display("payload_buffer cycle %0d: skip with warnings %b %b %b", cycle, risk_before2, risk_before1, skip_risk);
                risk_misses = risk_misses + 1;
            end
        end
        risk_before2 = risk_before1;
        risk_before1 = skip_risk;

        // throughput of the mixed phase, in which the reader is the bottleneck and the buffer stays nearly full
        if (cycle > 200 && cycle <= 2900) begin
            window_cycles = window_cycles + 1;
            write_cycles = write_cycles + wr_valid;
            read_cycles = read_cycles + (rd_en && !rd_skipped);
        end

        // a skipped read is repeated, and its release with it
        if (rd_en && !rd_skipped) begin
            check_pending = !rd_discard;
            read_point[rd_class] = read_point[rd_class] + 1;
            if (rd_rewind[rd_class])
                read_point[rd_class] = release_point[rd_class];
            else if (rd_release[rd_class])
                release_point[rd_class] = read_point[rd_class];
            if (rd_discard)
                discards = discards + 1;
            reading_left = reading_left - 1;
            if (reading_left == 0) begin
                if (reading_mode == 1 && reading_copy == 0) begin
                    reading_copy = 1;
                    reading_left = reading_length;
                    rewinds = rewinds + 1;
                end else begin
                    tlps_read = tlps_read + 1;
                    if (reading_length == 33)
                        long_tlps[reading_class] = long_tlps[reading_class] + 1;
                end
            end
        end
    end
end

always @(negedge clk) begin
    if (rst_n) begin
        cycle = cycle + 1;

        // read data of the last cycle, level and credit checks
        if (check_pending && rd_data !== check_word) begin
            $display("payload_buffer cycle %0d: read %h, expected %h", cycle, rd_data[63:0], check_word[63:0]);
            errors = errors + 1;
        end
        for (c = 0; c < 3; c = c + 1) begin
            if (level[7*c +: 7] !== written[c] - read_point[c]) begin
                $display("payload_buffer cycle %0d: level of class %0d is %0d, expected %0d", cycle, c, level[7*c +: 7], written[c] - read_point[c]);
                errors = errors + 1;
            end
        end
        if (data_credit != 3'b000 && !sender_active && !active_before)
            inactive_credits = inactive_credits + 1;
        active_before = sender_active;

        // mixed traffic, loss of activity, then the long and one-bank phases
        if (cycle == 5)
            sender_active = 1;
        if (cycle == 80) begin
            check_credits(0);
            start_phase(MIXED, 0, 2920);
            writer_enabled = 1;
        end
        if (cycle == 100)
            reader_enabled = 1;
        if (phase == MIXED && cycle == 3000) begin
            writer_enabled = 0;
            start_phase(REFILL, 0, 300);
        end
        if (cycle == 3020)
            sender_active = 0;
        if (cycle == 3100)
            sender_active = 1;

        if (phase == REFILL && cycle - phase_start >= phase_limit) begin
            check_credits(0);
            start_phase(POSTED_LONG, 24, 1400);
            writer_enabled = 1;
        end else if (phase == POSTED_LONG && (phase_sent == phase_target || cycle - phase_start >= phase_limit)) begin
            if (phase_sent != phase_target) begin
                $display("payload_buffer cycle %0d: only %0d of %0d 33-word posted TLPs got their credits", cycle, phase_sent, phase_target);
                errors = errors + 1;
            end
            start_phase(LONG_MIXED, 48, 3000);
        end else if (phase == LONG_MIXED && (phase_sent == phase_target || cycle - phase_start >= phase_limit)) begin
            if (phase_sent != phase_target) begin
                $display("payload_buffer cycle %0d: only %0d of %0d TLPs sent with 33-word P and CPL", cycle, phase_sent, phase_target);
                errors = errors + 1;
            end
            start_phase(ONE_BANK, 0, 3000);
        end else if (phase == ONE_BANK && cycle - phase_start >= phase_limit) begin
            writer_enabled = 0;
            start_phase(DRAIN, 0, 400);
        end else if (phase == DRAIN && cycle - phase_start >= phase_limit) begin
            start_phase(DONE, 0, 0);
        end

        // sender: each class has its own queue, and a TLP takes all its credits at its first word
        wr_valid = 0;
        if (sending_left == 0 && writer_enabled && sender_active) begin
            for (k = 0; k < 4; k = k + 1) begin
                c = preference[(2 * (preference_turn + k)) +: 2];
                if (sending_left == 0 && class_enabled(c) && credits[c] >= tlp_length(c, class_tlps[c])
                    && (phase_target == 0 || phase_sent < phase_target)) begin
                    credits[c] = credits[c] - tlp_length(c, class_tlps[c]);
                    sending_class = c;
                    sending_left = tlp_length(c, class_tlps[c]);
                    queued_length[c * HISTORY + queue_tail[c] % HISTORY] = sending_left;
                    queued_mode[c * HISTORY + queue_tail[c] % HISTORY] = tlp_mode(c, class_tlps[c]);
                    queue_tail[c] = queue_tail[c] + 1;
                    class_tlps[c] = class_tlps[c] + 1;
                    tlps_sent = tlps_sent + 1;
                    phase_sent = phase_sent + 1;
                end
            end
            preference_turn = (preference_turn + 1) % 4;
        end
        if (sending_left != 0) begin
            wr_valid = 1;
            wr_class = sending_class;
            wr_data = {$random, $random, $random, $random, $random, $random, 32'(word_number), 32'(sending_class)};
            word_number = word_number + 1;
            sending_left = sending_left - 1;
        end

        // reader: one TLP at a time, a word as soon as it is written; in the one-bank phase it idles one cycle in three
        rd_en = 0;
        rd_discard = 0;
        rd_rewind = 0;
        rd_release = 0;
        if (reading_left == 0 && reader_enabled) begin
            c = reader_choice(0);
            if (c >= 0) begin
                reading_class = c;
                reading_length = queued_length[c * HISTORY + queue_head[c] % HISTORY];
                reading_mode = queued_mode[c * HISTORY + queue_head[c] % HISTORY];
                reading_left = reading_length;
                reading_copy = 0;
                queue_head[c] = queue_head[c] + 1;
            end
            turn = (turn + 1) % 3;
        end
        if (reading_left != 0 && written[reading_class] > read_point[reading_class] && !(phase == ONE_BANK && cycle % 3 == 0)) begin
            rd_en = 1;
            rd_class = reading_class;
            rd_discard = (reading_mode == 2);
            check_word = history[reading_class * HISTORY + read_point[reading_class] % HISTORY];
            if (reading_left == 1) begin
                if (reading_mode == 1 && reading_copy == 0)
                    rd_rewind[reading_class] = 1;
                else
                    rd_release[reading_class] = 1;
            end
        end


        if (phase == DONE) begin
            check_credits(0);
            if (tlps_read != tlps_sent || level != 21'd0) begin
                $display("payload_buffer: at the end %0d of %0d TLPs read, level %h", tlps_read, tlps_sent, level);
                errors = errors + 1;
            end
            if (inactive_credits != 0) begin
                $display("payload_buffer: %0d credits returned while the sender was inactive", inactive_credits);
                errors = errors + 1;
            end
            if (rewinds == 0 || discards == 0) begin
                $display("payload_buffer: %0d rewinds and %0d discarded words", rewinds, discards);
                errors = errors + 1;
            end
            if (long_tlps[0] == 0 || long_tlps[2] == 0) begin
                $display("payload_buffer: %0d posted and %0d completion TLPs of 33 words read", long_tlps[0], long_tlps[2]);
                errors = errors + 1;
            end
            if (skips_seen[ONE_BANK] == 0) begin
                $display("payload_buffer: no read was skipped in the one-bank phase");
                errors = errors + 1;
            end
            if (risk_misses != 0 || homeless_writes != 0) begin
                $display("payload_buffer: %0d skips without warning, %0d writes with both banks full", risk_misses, homeless_writes);
                errors = errors + 1;
            end
            if (write_cycles * 100 < window_cycles * 85 || read_cycles * 100 < window_cycles * 85) begin
                $display("payload_buffer: %0d writes and %0d reads in %0d cycles", write_cycles, read_cycles, window_cycles);
                errors = errors + 1;
            end
            $display("payload_buffer: %0d TLPs, %0d of 33 words, %0d rewinds, %0d discarded words", tlps_sent, long_tlps[0] + long_tlps[2], rewinds, discards);
            $display("payload_buffer: skipped reads %0d in the mixed phase, %0d in the long phases, %0d in the one-bank phase", skips_seen[MIXED], skips_seen[POSTED_LONG] + skips_seen[LONG_MIXED], skips_seen[ONE_BANK]);
            $display("FIGURE write_cycles_percent %0d", write_cycles * 100 / window_cycles);
            $display("FIGURE read_cycles_percent %0d", read_cycles * 100 / window_cycles);
            if (errors != 0) begin
                $display("payload_buffer_tb FAIL");
                $fatal(1);
            end
            $display("payload_buffer_tb PASS");
            $finish;
        end
    end
end

initial begin
    repeat (4) @(negedge clk);
    rst_n = 1;
end

// a deadlocked phase ends the run
initial begin
    #20000;
    $display("payload_buffer: time limit at cycle %0d in phase %0d", cycle, phase);
    $display("payload_buffer_tb FAIL");
    $fatal(1);
end

endmodule
