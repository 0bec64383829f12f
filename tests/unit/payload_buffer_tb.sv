`timescale 1ns/1ps

module payload_buffer_tb;

localparam HISTORY = 16384;

// phases
localparam MIXED = 1;
localparam REFILL = 2;
localparam POSTED_LONG = 3;
localparam LONG_MIXED = 4;
localparam ONE_BANK = 5;
localparam FILL_POSTED = 6;
localparam FILL_NON_POSTED = 7;
localparam FILL_COMPLETION = 8;
localparam DRAIN = 9;
localparam DONE = 10;
localparam FILL_START = 300;

reg          clk = 0;
reg          rst_n = 0;
reg          sender_active;
reg          credit_hold;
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
wire [2:0]   ring_risk;
wire [2:0]   ring_full;
wire [20:0]  level;
wire [2:0]   data_credit;

always #0.5 clk = ~clk;

payload_buffer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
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
    .skip_risk     (skip_risk),
    .ring_risk     (ring_risk),
    .ring_full     (ring_full),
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
integer misses;
integer write_cycles;
integer read_cycles;
integer window_cycles;
integer rewinds;
integer discards;
integer skips;
integer skips_seen [0:10];
integer held_skips [0:10];
integer risk_cycles [0:10];
integer held_cycles [0:10];
integer phase_cycles [0:10];
integer long_tlps [0:2];
integer tlps_read;
integer tlps_sent;
integer inactive_credits;
integer held_credits;
integer ring_misses;
integer risk_misses;
integer homeless_writes;
integer credit_excess;
integer early_credits [0:2];
integer early_tlps [0:2];
reg     early_seen;
integer region [0:2];
reg     active_before;
reg     risk_before1;
reg     risk_before2;
reg     [2:0] ring_risk_before;
integer c;
integer k;

// P two words with every fifth three, NP one word, CPL two words with every third three, except in the long and one-bank phases
function integer tlp_length;
    input integer class_number;
    input integer n;
    begin
        if (phase == POSTED_LONG || phase == LONG_MIXED)
            tlp_length = (class_number == 1) ? 1 : 33;
        else if (phase >= FILL_POSTED && phase <= FILL_COMPLETION)
            tlp_length = 1;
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

// mode 0 freed word by word, 1 broadcast of two copies, 2 discarded, 3 freed at its last word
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
        else if (class_number == 0 && n % 6 == 4)
            tlp_mode = 3;
        else
            tlp_mode = 0;
    end
endfunction

// A fill phase drains the buffer and writes a backlog of one-word carrier TLPs, which alternate between the banks.
// Then the held class, which is never read, is written whenever the carrier word being read is in bank 0, so it goes
// to bank 1, and the carrier otherwise, so it goes to bank 0. Last the held class alone is written against the run of
// carrier words in bank 0, so its ring in bank 1 fills one word a cycle up to the first skip.
function integer held_class;
    input integer unused;
    begin
        if (cycle - phase_start < FILL_START)
            held_class = -1;
        else if (phase == FILL_POSTED)
            held_class = 0;
        else if (phase == FILL_NON_POSTED)
            held_class = 1;
        else if (phase == FILL_COMPLETION)
            held_class = 2;
        else
            held_class = -1;
    end
endfunction

function integer carrier_class;
    input integer unused;
    begin
        carrier_class = (phase == FILL_POSTED) ? 2 : 0;
    end
endfunction

function integer next_bank;
    input integer class_number;
    begin
        if (class_number == 0)
            next_bank = dut.posted_ring.read_bank;
        else if (class_number == 1)
            next_bank = dut.non_posted_ring.read_bank;
        else
            next_bank = dut.completion_ring.read_bank;
    end
endfunction

function integer backlog;
    input integer unused;
    begin
        if (phase == FILL_POSTED)
            backlog = 28;
        else if (phase == FILL_NON_POSTED)
            backlog = 10;
        else
            backlog = 36;
    end
endfunction

function integer fill_order;
    input integer k;
    begin
        if (cycle - phase_start < FILL_START + backlog(0))
            fill_order = carrier_class(0);
        else if (cycle - phase_start < FILL_START + 2 * backlog(0))
            fill_order = ((k == 0) == (next_bank(carrier_class(0)) == 0)) ? held_class(0) : carrier_class(0);
        else
            fill_order = (k == 0) ? held_class(0) : carrier_class(0);
    end
endfunction

function integer class_enabled;
    input integer class_number;
    begin
        if (phase == POSTED_LONG)
            class_enabled = (class_number == 0);
        else if (held_class(0) >= 0)
            class_enabled = (class_number == held_class(0) || class_number == carrier_class(0));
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
            if (queue_head[0] != queue_tail[0] && written[0] > read_point[0] && !dut.posted_ring.read_bank)
                choice = 0;
            else if (queue_head[2] != queue_tail[2] && written[2] > read_point[2] && !dut.completion_ring.read_bank)
                choice = 2;
            else if (queue_head[1] != queue_tail[1] && written[1] > read_point[1] && !dut.non_posted_ring.read_bank)
                choice = 1;
        end
        for (n = 0; n < 3; n = n + 1) begin
            if (choice < 0 && (turn + n) % 3 != held_class(0) && queue_head[(turn + n) % 3] != queue_tail[(turn + n) % 3] && written[(turn + n) % 3] > read_point[(turn + n) % 3])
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
    credit_hold = 0;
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
    for (c = 0; c < 11; c = c + 1) begin
        skips_seen[c] = 0;
        held_skips[c] = 0;
        risk_cycles[c] = 0;
        held_cycles[c] = 0;
        phase_cycles[c] = 0;
    end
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
    misses = 0;
    write_cycles = 0;
    read_cycles = 0;
    window_cycles = 0;
    rewinds = 0;
    discards = 0;
    skips = 0;
    tlps_read = 0;
    tlps_sent = 0;
    inactive_credits = 0;
    held_credits = 0;
    ring_misses = 0;
    risk_misses = 0;
    homeless_writes = 0;
    credit_excess = 0;
    early_seen = 0;
    region[0] = 48;
    region[1] = 16;
    region[2] = 64;
    for (c = 0; c < 3; c = c + 1) begin
        early_credits[c] = 0;
        early_tlps[c] = 0;
    end
    active_before = 0;
    risk_before1 = 0;
    risk_before2 = 0;
    ring_risk_before = 0;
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
            if (!dut.write_room0 && !dut.write_room1)
                homeless_writes = homeless_writes + 1;
        end

        // a skip needs the warning in its own cycle and in the two before it
        check_pending = 0;
        if (rd_en && rd_skipped) begin
            skips = skips + 1;
            if (phase >= 1 && phase <= 10)
                skips_seen[phase] = skips_seen[phase] + 1;
            if (phase >= 1 && phase <= 10 && wr_class == held_class(0))
                held_skips[phase] = held_skips[phase] + 1;
            if (!(skip_risk && risk_before1 && risk_before2)) begin
                $display("payload_buffer cycle %0d: skip with warnings %b %b %b", cycle, risk_before2, risk_before1, skip_risk);
                risk_misses = risk_misses + 1;
            end
            if (!ring_full[wr_class]) begin
                $display("payload_buffer cycle %0d: skip for a write of class %0d without ring_full", cycle, wr_class);
                ring_misses = ring_misses + 1;
            end
        end
        risk_before2 = risk_before1;
        risk_before1 = skip_risk;

        // a port registers its own warning from ring_risk, which must give the same flag as the buffer's own
        if (skip_risk !== |ring_risk_before) begin
            $display("payload_buffer cycle %0d: skip_risk %b after ring_risk %b", cycle, skip_risk, ring_risk_before);
            ring_misses = ring_misses + 1;
        end
        ring_risk_before = ring_risk;

        // credits held by the sender never exceed the words that the reader has released, so a skipped read frees nothing
        for (c = 0; c < 3; c = c + 1) begin
            if (credits[c] + written[c] - release_point[c] > region[c]) begin
                if (credit_excess == 0)
                    $display("payload_buffer cycle %0d: class %0d has %0d credits out and %0d words unreleased", cycle, c, credits[c], written[c] - release_point[c]);
                credit_excess = credit_excess + 1;
            end
        end
        if (phase >= 1 && phase <= 10) begin
            phase_cycles[phase] = phase_cycles[phase] + 1;
            risk_cycles[phase] = risk_cycles[phase] + skip_risk;
        end

        // freed words whose credits the buffer keeps back
        if (phase >= 1 && phase <= 10) begin
            held_cycles[phase] = held_cycles[phase] + (dut.posted_ring.pending != 0 && !dut.freed[0])
                               + (dut.non_posted_ring.pending != 0 && !dut.freed[1])
                               + (dut.completion_ring.pending != 0 && !dut.freed[2]);
        end

        // throughput of the mixed phase, in which the reader is the bottleneck and the buffer stays nearly full
        if (cycle > 200 && cycle <= 2900) begin
            window_cycles = window_cycles + 1;
            write_cycles = write_cycles + wr_valid;
            read_cycles = read_cycles + (rd_en && !rd_skipped);
        end

        // A credit of a 33-word TLP that comes while 16 or fewer of its words are left to read belongs to one of its
        // own words, because the words of the TLP before were freed long before.
        if (reading_left != 0 && reading_left <= 16 && reading_length == 33 && data_credit[reading_class] && sender_active) begin
            early_credits[reading_class] = early_credits[reading_class] + 1;
            early_seen = 1;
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
                    if (reading_length == 33 && early_seen)
                        early_tlps[reading_class] = early_tlps[reading_class] + 1;
                    early_seen = 0;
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
        if (data_credit != 3'b000 && credit_hold)
            held_credits = held_credits + 1;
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

        // the sender is back while the port still fills a cut TLP, and every credit waits for the hold to end
        if (cycle == 3100)
            credit_hold = 1;
        if (cycle == 3112)
            credit_hold = 0;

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
            start_phase(FILL_POSTED, 0, 900);
        end else if (phase == FILL_POSTED && cycle - phase_start >= phase_limit) begin
            writer_enabled = 0;
            start_phase(FILL_NON_POSTED, 0, 900);
        end else if (phase == FILL_NON_POSTED && cycle - phase_start >= phase_limit) begin
            writer_enabled = 0;
            start_phase(FILL_COMPLETION, 0, 900);
        end else if (phase == FILL_COMPLETION && cycle - phase_start >= phase_limit) begin
            writer_enabled = 0;
            start_phase(DRAIN, 0, 400);
        end else if (phase == DRAIN && cycle - phase_start >= phase_limit) begin
            start_phase(DONE, 0, 0);
        end

        if (phase >= FILL_POSTED && phase <= FILL_COMPLETION && cycle - phase_start == FILL_START) begin
            check_credits(0);
            writer_enabled = 1;
        end

        // sender: each class has its own queue, and a TLP takes all its credits at its first word
        wr_valid = 0;
        if (sending_left == 0 && writer_enabled && sender_active) begin
            for (k = 0; k < 4; k = k + 1) begin
                c = (held_class(0) >= 0) ? fill_order(k) : preference[(2 * (preference_turn + k)) +: 2];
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

        // reader: one TLP at a time, a word as soon as it is written; in the one-bank phase it idles one cycle in three,
        // and in the fill phases it waits for the backlog, then reads only bank 0 while the held class is written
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
        if (reading_left != 0 && written[reading_class] > read_point[reading_class] && !(phase == ONE_BANK && cycle % 3 == 0)
            && !(held_class(0) >= 0 && cycle - phase_start < FILL_START + backlog(0))
            && !(held_class(0) >= 0 && wr_valid && wr_class == held_class(0) && next_bank(reading_class) != 0)) begin
            rd_en = 1;
            rd_class = reading_class;
            rd_discard = (reading_mode == 2);
            check_word = history[reading_class * HISTORY + read_point[reading_class] % HISTORY];
            if (reading_mode == 1 && reading_copy == 0)
                rd_rewind[reading_class] = (reading_left == 1);
            else if (reading_mode != 3 || reading_left == 1)
                rd_release[reading_class] = 1;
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
            if (held_credits != 0) begin
                $display("payload_buffer: %0d credits returned in a cycle after credit_hold was high", held_credits);
                errors = errors + 1;
            end
            if (ring_misses != 0) begin
                $display("payload_buffer: %0d cycles in which ring_risk or ring_full disagree with the skips and the warning", ring_misses);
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
            // the one-bank reader would fill the rings in bank 1, so the buffer must keep credits back there
            if (held_cycles[ONE_BANK] == 0) begin
                $display("payload_buffer: no credit was kept back in the one-bank phase");
                errors = errors + 1;
            end
            for (c = FILL_POSTED; c <= FILL_COMPLETION; c = c + 1) begin
                if (held_skips[c] == 0) begin
                    $display("payload_buffer: no read was skipped for a write of the held class in fill phase %0d", c);
                    errors = errors + 1;
                end
            end
            if (credit_excess != 0) begin
                $display("payload_buffer: %0d cycles with more credits out than released words", credit_excess);
                errors = errors + 1;
            end
            if (early_tlps[0] != long_tlps[0] || early_tlps[2] != long_tlps[2]) begin
                $display("payload_buffer: %0d of %0d posted and %0d of %0d completion TLPs of 33 words got credits back while still being read",
                         early_tlps[0], long_tlps[0], early_tlps[2], long_tlps[2]);
                errors = errors + 1;
            end
            if (risk_misses != 0 || homeless_writes != 0) begin
                $display("payload_buffer: %0d skips without warning, %0d writes with both rings of the class full", risk_misses, homeless_writes);
                errors = errors + 1;
            end
            if (write_cycles * 100 < window_cycles * 85 || read_cycles * 100 < window_cycles * 85) begin
                $display("payload_buffer_tb MISS backlog_rate: %0d writes and %0d reads in %0d cycles, below 85%%", write_cycles, read_cycles, window_cycles);
                misses = misses + 1;
            end
            $display("payload_buffer: %0d TLPs, %0d of 33 words, %0d rewinds, %0d discarded words", tlps_sent, long_tlps[0] + long_tlps[2], rewinds, discards);
            $display("payload_buffer: skipped reads %0d in the mixed phase, %0d in the long phases, %0d in the one-bank phase", skips_seen[MIXED], skips_seen[POSTED_LONG] + skips_seen[LONG_MIXED], skips_seen[ONE_BANK]);
            $display("payload_buffer: skipped reads %0d in the P fill phase, %0d in the NP fill phase, %0d in the CPL fill phase", skips_seen[FILL_POSTED], skips_seen[FILL_NON_POSTED], skips_seen[FILL_COMPLETION]);
            $display("payload_buffer: warning high in %0d%% of the mixed phase, %0d%% of the one-bank phase, %0d%% %0d%% %0d%% of the fill phases",
                     risk_cycles[MIXED] * 100 / phase_cycles[MIXED], risk_cycles[ONE_BANK] * 100 / phase_cycles[ONE_BANK],
                     risk_cycles[FILL_POSTED] * 100 / phase_cycles[FILL_POSTED], risk_cycles[FILL_NON_POSTED] * 100 / phase_cycles[FILL_NON_POSTED],
                     risk_cycles[FILL_COMPLETION] * 100 / phase_cycles[FILL_COMPLETION]);
            $display("payload_buffer: %0d posted and %0d completion credits returned in the second half of a 33-word TLP's read", early_credits[0], early_credits[2]);
            $display("payload_buffer: credits kept back in %0d class cycles of the mixed phase and %0d of the one-bank phase", held_cycles[MIXED], held_cycles[ONE_BANK]);
            $display("FIGURE write_cycles_percent %0d", write_cycles * 100 / window_cycles);
            $display("FIGURE read_cycles_percent %0d", read_cycles * 100 / window_cycles);
            if (errors != 0) begin
                $display("payload_buffer_tb FAIL");
                $fatal(1);
            end
            if (misses != 0)
                $display("payload_buffer_tb OPEN");
            else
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
