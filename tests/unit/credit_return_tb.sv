`timescale 1ns/1ps

module credit_return_check #(
    parameter CAPACITY = 7,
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
wire credit;

credit_return #(.CAPACITY(CAPACITY)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sender_active (sender_active),
    .consume       (consume),
    .free          (free),
    .allow         (allow),
    .credit        (credit)
);

localparam FILLED = CAPACITY + 20;
localparam REISSUED = 2050 + CAPACITY + 10;

// receiver reference and sender view
integer occupied;
integer outstanding;
integer held;
reg     expected_credit;
integer seed;
integer cycle;
integer phase_start;
integer inactive_credits;

initial begin
    seed = SEED;
    failed = 0;
    done = 0;
    sender_active = 0;
    consume = 0;
    free = 0;
    allow = 0;
    occupied = 0;
    outstanding = 0;
    held = 0;
    expected_credit = 0;
    cycle = 0;
    inactive_credits = 0;
end

always @(posedge clk) begin
    if (!rst_n) begin
        occupied = 0;
        outstanding = 0;
        held = 0;
        expected_credit = 0;
    end else begin
        expected_credit = sender_active && allow && (occupied + outstanding < CAPACITY);
        if (credit && sender_active)
            held = held + 1;
        if (consume) begin
            if (held > 0)
                held = held - 1;
            occupied = occupied + 1;
            if (outstanding > 0)
                outstanding = outstanding - 1;
        end
        if (free)
            occupied = occupied - 1;
        if (!sender_active) begin
            outstanding = 0;
            held = 0;
        end else if (expected_credit) begin
            outstanding = outstanding + 1;
        end
    end
end

// phases: fill, random traffic, sender inactive, reactivation, random traffic
always @(negedge clk) begin
    if (rst_n) begin
        cycle = cycle + 1;
        if (credit !== expected_credit) begin
            $display("credit_return capacity %0d cycle %0d: credit %b, expected %b", CAPACITY, cycle, credit, expected_credit);
            failed = 1;
        end
        if (credit && !sender_active)
            inactive_credits = inactive_credits + 1;
        if (held + occupied > CAPACITY) begin
            $display("credit_return capacity %0d cycle %0d: sender holds %0d with %0d occupied", CAPACITY, cycle, held, occupied);
            failed = 1;
        end

        consume = 0;
        free = 0;
        allow = 1;
        sender_active = 1;
        if (cycle < 10) begin
            sender_active = 0;
        end else if (cycle < FILLED) begin
            allow = 1;
        end else if (cycle == FILLED) begin
            if (held != CAPACITY) begin
                $display("credit_return capacity %0d: %0d credits returned after reset, expected %0d", CAPACITY, held, CAPACITY);
                failed = 1;
            end
        end else if (cycle < 2000) begin
            consume = (held > 0) && (($random(seed) & 1) != 0);
            free = (occupied > 0) && (($random(seed) & 3) == 0);
            allow = ($random(seed) & 3) != 0;
        end else if (cycle < 2050) begin
            sender_active = 0;
            free = (occupied > 0) && (($random(seed) & 1) != 0);
            consume = (cycle >= 2004) && (cycle < 2008) && (occupied < CAPACITY);
        end else if (cycle < REISSUED) begin
            allow = 1;
        end else if (cycle == REISSUED) begin
            if (held + occupied != CAPACITY) begin
                $display("credit_return capacity %0d: %0d credits held with %0d occupied after reactivation", CAPACITY, held, occupied);
                failed = 1;
            end
        end else if (cycle < 4000) begin
            consume = (held > 0) && (($random(seed) & 1) != 0);
            free = (occupied > 0) && (($random(seed) & 1) != 0);
            allow = ($random(seed) & 7) != 0;
        end else if (cycle == 4000) begin
            if (inactive_credits != 0) begin
                $display("credit_return capacity %0d: %0d credits returned while the sender was inactive", CAPACITY, inactive_credits);
                failed = 1;
            end
            done = 1;
        end
    end
end

endmodule

module credit_return_tb;

reg clk = 0;
reg rst_n = 0;
wire [2:0] failed;
wire [2:0] done;

always #0.5 clk = ~clk;

credit_return_check #(.CAPACITY(7),   .SEED(5))  capacity7   (.clk(clk), .rst_n(rst_n), .failed(failed[0]), .done(done[0]));
credit_return_check #(.CAPACITY(48),  .SEED(6))  capacity48  (.clk(clk), .rst_n(rst_n), .failed(failed[1]), .done(done[1]));
credit_return_check #(.CAPACITY(127), .SEED(7))  capacity127 (.clk(clk), .rst_n(rst_n), .failed(failed[2]), .done(done[2]));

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
