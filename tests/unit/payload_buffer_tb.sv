`timescale 1ns/1ps

module payload_buffer_tb;

localparam HISTORY = 16384;

reg          clk = 0;
reg          rst_n = 0;
reg          sender_active;
reg          wr_valid;
reg  [1:0]   wr_class;
reg  [255:0] wr_data;
reg          rd_en;
reg  [1:0]   rd_class;
reg          rd_skip;
reg  [2:0]   rd_rewind;
reg  [2:0]   rd_release;
wire [255:0] rd_data;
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
    .rd_skip       (rd_skip),
    .rd_data       (rd_data),
    .rd_rewind     (rd_rewind),
    .rd_release    (rd_release),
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

// results
integer cycle;
integer errors;
integer write_cycles;
integer read_cycles;
integer window_cycles;
integer rewinds;
integer skips;
integer tlps_read;
integer tlps_sent;
integer inactive_credits;
reg     active_before;
integer c;
integer k;

// per class: P two words with every fifth three, NP one word, CPL two words with every third three
function integer tlp_length;
    input integer class_number;
    input integer n;
    begin
        if (class_number == 1)
            tlp_length = 1;
        else if (class_number == 0)
            tlp_length = (n % 5 == 4) ? 3 : 2;
        else
            tlp_length = (n % 3 == 2) ? 3 : 2;
    end
endfunction

// mode 0 normal, 1 broadcast of two copies, 2 dropped with skips
function integer tlp_mode;
    input integer class_number;
    input integer n;
    begin
        if (class_number == 0 && n % 6 == 2)
            tlp_mode = 1;
        else if (class_number == 2 && n % 5 == 4)
            tlp_mode = 2;
        else
            tlp_mode = 0;
    end
endfunction

function integer credit_total;
    input integer unused;
    begin
        credit_total = credits[0] + credits[1] + credits[2];
    end
endfunction

initial begin
    sender_active = 0;
    wr_valid = 0;
    wr_class = 0;
    wr_data = 0;
    rd_en = 0;
    rd_class = 0;
    rd_skip = 0;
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
    cycle = 0;
    errors = 0;
    write_cycles = 0;
    read_cycles = 0;
    window_cycles = 0;
    rewinds = 0;
    skips = 0;
    tlps_read = 0;
    tlps_sent = 0;
    inactive_credits = 0;
    active_before = 0;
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
        end

        if (rd_en)
            read_point[rd_class] = read_point[rd_class] + 1;
        for (c = 0; c < 3; c = c + 1) begin
            if (rd_rewind[c])
                read_point[c] = release_point[c];
            else if (rd_release[c])
                release_point[c] = read_point[c];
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

        // phases
        if (cycle == 5)
            sender_active = 1;
        if (cycle == 40 || cycle == 3200) begin
            if (credit_total(0) != 64) begin
                $display("payload_buffer cycle %0d: sender holds %0d %0d %0d credits, expected 64 in all", cycle, credits[0], credits[1], credits[2]);
                errors = errors + 1;
            end
            writer_enabled = 1;
        end
        if (cycle == 60)
            reader_enabled = 1;
        if (cycle == 3000 || cycle == 6000)
            writer_enabled = 0;
        if (cycle == 3020)
            sender_active = 0;
        if (cycle == 3100)
            sender_active = 1;

        // sender: each class has its own queue, and a TLP takes all its credits at its first word
        wr_valid = 0;
        if (sending_left == 0 && writer_enabled && sender_active) begin
            for (k = 0; k < 4; k = k + 1) begin
                c = preference[(2 * (preference_turn + k)) +: 2];
                if (sending_left == 0 && credits[c] >= tlp_length(c, class_tlps[c])) begin
                    credits[c] = credits[c] - tlp_length(c, class_tlps[c]);
                    sending_class = c;
                    sending_left = tlp_length(c, class_tlps[c]);
                    queued_length[c * HISTORY + queue_tail[c] % HISTORY] = sending_left;
                    queued_mode[c * HISTORY + queue_tail[c] % HISTORY] = tlp_mode(c, class_tlps[c]);
                    queue_tail[c] = queue_tail[c] + 1;
                    class_tlps[c] = class_tlps[c] + 1;
                    tlps_sent = tlps_sent + 1;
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

        // reader: one TLP at a time, a word as soon as it is written
        rd_en = 0;
        rd_skip = 0;
        rd_rewind = 0;
        rd_release = 0;
        check_pending = 0;
        if (reading_left == 0 && reader_enabled) begin
            for (k = 0; k < 3; k = k + 1) begin
                c = (turn + k) % 3;
                if (reading_left == 0 && queue_head[c] != queue_tail[c] && written[c] > read_point[c]) begin
                    reading_class = c;
                    reading_length = queued_length[c * HISTORY + queue_head[c] % HISTORY];
                    reading_mode = queued_mode[c * HISTORY + queue_head[c] % HISTORY];
                    reading_left = reading_length;
                    reading_copy = 0;
                    queue_head[c] = queue_head[c] + 1;
                end
            end
            turn = (turn + 1) % 3;
        end
        if (reading_left != 0 && written[reading_class] > read_point[reading_class]) begin
            rd_en = 1;
            rd_class = reading_class;
            rd_skip = (reading_mode == 2);
            check_pending = !rd_skip;
            check_word = history[reading_class * HISTORY + read_point[reading_class] % HISTORY];
            if (rd_skip)
                skips = skips + 1;
            reading_left = reading_left - 1;
            if (reading_left == 0) begin
                if (reading_mode == 1 && reading_copy == 0) begin
                    rd_rewind[reading_class] = 1;
                    reading_copy = 1;
                    reading_left = reading_length;
                    rewinds = rewinds + 1;
                end else begin
                    rd_release[reading_class] = 1;
                    tlps_read = tlps_read + 1;
                end
            end
        end

        // throughput window
        if (cycle > 200 && cycle <= 2900) begin
            window_cycles = window_cycles + 1;
            write_cycles = write_cycles + wr_valid;
            read_cycles = read_cycles + rd_en;
        end

        if (cycle == 6400) begin
            if (credit_total(0) != 64 || tlps_read != tlps_sent || level != 21'd0) begin
                $display("payload_buffer: at the end %0d credits held, %0d of %0d TLPs read, level %h", credit_total(0), tlps_read, tlps_sent, level);
                errors = errors + 1;
            end
            if (inactive_credits != 0) begin
                $display("payload_buffer: %0d credits returned while the sender was inactive", inactive_credits);
                errors = errors + 1;
            end
            if (rewinds == 0 || skips == 0) begin
                $display("payload_buffer: %0d rewinds and %0d skipped words", rewinds, skips);
                errors = errors + 1;
            end
            $display("payload_buffer: %0d TLPs, %0d rewinds, %0d skipped words", tlps_sent, rewinds, skips);
            if (write_cycles * 100 < window_cycles * 90 || read_cycles * 100 < window_cycles * 90) begin
                $display("payload_buffer: %0d writes and %0d reads in %0d cycles", write_cycles, read_cycles, window_cycles);
                errors = errors + 1;
            end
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

endmodule
