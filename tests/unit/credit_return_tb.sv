`timescale 1ns/1ps

module credit_return_check #(
    parameter CAPACITY = 7,
    parameter LOOP = 2,
    parameter SEED = 1
) (
    input  wire clk,
    input  wire rst_n,
    output reg  failed,
    output reg  done
);

reg  sender_active;
reg  consume;
reg  free;
reg  allow;
reg  pause;
wire credit;

credit_return #(.CAPACITY(CAPACITY), .LOOP(LOOP)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sender_active (sender_active),
    .consume       (consume),
    .free          (free),
    .allow         (allow),
    .pause         (pause),
    .credit        (credit)
);

localparam FILLED = 2 * CAPACITY + 20;
localparam REST = 2 * CAPACITY + 40;
localparam LAST = 12000;

// The sender sees a credit LOOP - 1 cycles after it was given and its activity reaches sender_active one edge later.
// Its words reach consume one edge after it sends them, and a word cut off by a loss of activity is written by the
// receiver as a fill word with allow low.
reg     on_way [0:7];
reg     active_pin;
reg     word_pin;
reg     allow_before;
reg     pause_before;
reg     sender_active_before;
integer held;
integer occupied;
integer paid;
integer remaining;
integer inactive;
integer quiet_until;
integer fill_left;
integer rest_left;
integer drops;
integer pause_left;
integer pauses;
integer seed;
integer cycle;
integer stage;
integer words;
reg     arriving;

initial begin
    seed = SEED;
    failed = 0;
    done = 0;
    sender_active = 0;
    consume = 0;
    free = 0;
    allow = 1;
    pause = 0;
    active_pin = 0;
    word_pin = 0;
    allow_before = 1;
    pause_before = 0;
    sender_active_before = 0;
    held = 0;
    occupied = 0;
    paid = 0;
    remaining = 0;
    inactive = 0;
    quiet_until = 0;
    fill_left = 0;
    rest_left = 0;
    drops = 0;
    pause_left = 0;
    pauses = 0;
    cycle = 0;
    for (stage = 0; stage < 8; stage = stage + 1)
        on_way[stage] = 0;
end

always @(posedge clk) begin
    if (rst_n) begin
        cycle = cycle + 1;

        // a credit is only given while the sender is seen active, allow is high and pause is low
        if (credit && !(sender_active_before && allow_before)) begin
            $display("credit_return capacity %0d loop %0d cycle %0d: credit without an active sender", CAPACITY, LOOP, cycle);
            failed = 1;
        end
        if (credit && pause_before) begin
            $display("credit_return capacity %0d loop %0d cycle %0d: credit given while paused", CAPACITY, LOOP, cycle);
            failed = 1;
        end
        allow_before = allow;
        pause_before = pause;
        sender_active_before = sender_active;

        // credit reaching the sender in the cycle that ends here
        for (stage = 7; stage > 0; stage = stage - 1)
            on_way[stage] = on_way[stage-1];
        on_way[0] = credit;
        arriving = on_way[LOOP-2];
        if (!active_pin)
            held = 0;
        else if (arriving)
            held = held + 1;

        // words written in the cycle that ends here
        if (consume) begin
            occupied = occupied + 1;
            paid = paid - 1;
        end
        if (free)
            occupied = occupied - 1;

        if (held + occupied + paid > CAPACITY || paid < 0) begin
            $display("credit_return capacity %0d loop %0d cycle %0d: sender holds %0d with %0d written and %0d paid",
                     CAPACITY, LOOP, cycle, held, occupied, paid);
            failed = 1;
        end

        // receiver side for the next cycle
        sender_active <= active_pin;
        consume <= word_pin | (fill_left > 0);
        allow <= (fill_left == 0);
        free <= (occupied > 0) && (($random(seed) & 3) != 0);
        pause <= (pause_left > 0);
        if (fill_left > 0)
            fill_left = fill_left - 1;
        if (pause_left > 0)
            pause_left = pause_left - 1;

        // sender for the next cycle
        word_pin = 0;
        if (inactive > 0) begin
            inactive = inactive - 1;
            active_pin = (inactive == 0);
        end else if (cycle < 10) begin
            active_pin = 0;
        end else begin
            active_pin = 1;
        end

        if (cycle == FILLED) begin
            if (held != CAPACITY) begin
                $display("credit_return capacity %0d loop %0d: %0d credits returned after reset, expected %0d", CAPACITY, LOOP, held, CAPACITY);
                failed = 1;
            end
        end else if (cycle > FILLED && !done) begin
            if (rest_left > 0) begin
                rest_left = rest_left - 1;
                if (rest_left == 0 && held != CAPACITY) begin
                    $display("credit_return capacity %0d loop %0d cycle %0d: sender holds %0d at rest, expected %0d", CAPACITY, LOOP, cycle, held, CAPACITY);
                    failed = 1;
                end
                if (rest_left == 0 && cycle > LAST) begin
                    if (drops < 20 || pauses < 20) begin
                        $display("credit_return capacity %0d loop %0d: only %0d losses of activity and %0d pauses", CAPACITY, LOOP, drops, pauses);
                        failed = 1;
                    end
                    done = 1;
                end
            end else if (remaining == 0 && inactive == 0 && pause_left == 0 && (cycle > LAST || ($random(seed) & 255) == 0)) begin
                rest_left = REST;
            end else if (active_pin && inactive == 0) begin
                // pauses of a few cycles to a few dozen, which hold back every credit owed
                if (pause_left == 0 && ($random(seed) & 63) == 0) begin
                    pause_left = 1 + (($random(seed) & 32'h7fffffff) % 40);
                    pauses = pauses + 1;
                end

                // short loss of activity, often inside a tlp
                if (($random(seed) & 31) == 0) begin
                    inactive = 1 + (($random(seed) & 32'h7fffffff) % 6);
                    active_pin = 0;
                    drops = drops + 1;
                    if (remaining > 0) begin
                        fill_left = fill_left + remaining;
                        quiet_until = cycle + remaining;
                        remaining = 0;
                    end
                end else if (remaining > 0) begin
                    word_pin = 1;
                    remaining = remaining - 1;
                end else if (cycle >= quiet_until && fill_left == 0) begin
                    words = 1 + (($random(seed) & 32'h7fffffff) % 4);
                    if (held >= words && ($random(seed) & 1) != 0) begin
                        held = held - words;
                        paid = paid + words;
                        word_pin = 1;
                        remaining = words - 1;
                    end
                end
            end
        end
    end
end

endmodule

module credit_return_tb;

reg clk = 0;
reg rst_n = 0;
wire [4:0] failed;
wire [4:0] done;

always #0.5 clk = ~clk;

credit_return_check #(.CAPACITY(6),   .LOOP(2), .SEED(5)) header_link  (.clk(clk), .rst_n(rst_n), .failed(failed[0]), .done(done[0]));
credit_return_check #(.CAPACITY(6),   .LOOP(4), .SEED(6)) header_lane  (.clk(clk), .rst_n(rst_n), .failed(failed[1]), .done(done[1]));
credit_return_check #(.CAPACITY(16),  .LOOP(4), .SEED(7)) np_lane      (.clk(clk), .rst_n(rst_n), .failed(failed[2]), .done(done[2]));
credit_return_check #(.CAPACITY(48),  .LOOP(2), .SEED(8)) posted_link  (.clk(clk), .rst_n(rst_n), .failed(failed[3]), .done(done[3]));
credit_return_check #(.CAPACITY(127), .LOOP(3), .SEED(9)) wide         (.clk(clk), .rst_n(rst_n), .failed(failed[4]), .done(done[4]));

initial begin
    repeat (4) @(negedge clk);
    rst_n = 1;
    wait (&done);
    @(posedge clk);
    if (|failed) begin
        $display("credit_return_tb FAIL");
        $fatal(1);
    end
    $display("credit_return_tb PASS");
    $finish;
end

endmodule
