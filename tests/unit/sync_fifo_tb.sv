`timescale 1ns/1ps

module sync_fifo_check #(
    parameter DEPTH = 3,
    parameter SEED = 1
) (
    input  wire clk,
    input  wire rst_n,
    output reg  failed,
    output reg  done
);

localparam WIDTH = 12;
localparam COUNT_WIDTH = $clog2(DEPTH + 1);

reg  push;
reg  pop;
reg  [WIDTH-1:0] push_data;
wire [WIDTH-1:0] head;
wire [WIDTH-1:0] second;
wire [COUNT_WIDTH-1:0] count;
wire empty;
wire full;

sync_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .push        (push),
    .push_data   (push_data),
    .pop         (pop),
    .head        (head),
    .second      (second),
    .count       (count),
    .empty       (empty),
    .full        (full)
);

// reference queue
reg [WIDTH-1:0] model [0:DEPTH];
integer model_count;
integer seed;
integer cycle;
integer i;
integer both_on_empty;
integer both_on_full;

initial begin
    seed = SEED;
    failed = 0;
    done = 0;
    push = 0;
    pop = 0;
    push_data = 0;
    model_count = 0;
    cycle = 0;
    both_on_empty = 0;
    both_on_full = 0;
end

always @(posedge clk) begin
    if (!rst_n) begin
        model_count = 0;
    end else begin
        if (pop && model_count > 0) begin
            for (i = 0; i < DEPTH - 1; i = i + 1)
                model[i] = model[i + 1];
            model_count = model_count - 1;
        end
        if (push) begin
            model[model_count] = push_data;
            model_count = model_count + 1;
        end
    end
end

// check, then drive the next cycle
always @(negedge clk) begin
    if (rst_n) begin
        cycle = cycle + 1;
        if (count !== model_count[COUNT_WIDTH-1:0] || empty !== (model_count == 0) || full !== (model_count == DEPTH)) begin
            $display("sync_fifo depth %0d cycle %0d: count %0d empty %b full %b, expected count %0d", DEPTH, cycle, count, empty, full, model_count);
            failed = 1;
        end
        if (model_count > 0 && head !== model[0]) begin
            $display("sync_fifo depth %0d cycle %0d: head %h, expected %h", DEPTH, cycle, head, model[0]);
            failed = 1;
        end
        if (model_count > 1 && second !== model[1]) begin
            $display("sync_fifo depth %0d cycle %0d: second %h, expected %h", DEPTH, cycle, second, model[1]);
            failed = 1;
        end

        push_data = $random(seed);
        pop = ($random(seed) & 3) != 0;
        push = ($random(seed) & 3) != 0;
        if (cycle > 1000 && cycle < 1100)
            pop = 0;
        if (cycle > 1100 && cycle < 1200)
            push = 0;
        if (model_count == DEPTH && !pop)
            push = 0;
        if (model_count == 0 && push && pop)
            both_on_empty = both_on_empty + 1;
        if (model_count == DEPTH && push && pop)
            both_on_full = both_on_full + 1;
        if (cycle == 3000) begin
            if (both_on_empty == 0 || both_on_full == 0) begin
                $display("sync_fifo depth %0d: corner cases not reached", DEPTH);
                failed = 1;
            end
            done = 1;
        end
    end
end

endmodule

module sync_fifo_tb;

reg clk = 0;
reg rst_n = 0;
wire [3:0] failed;
wire [3:0] done;

always #0.5 clk = ~clk;

sync_fifo_check #(.DEPTH(1),  .SEED(11)) depth1  (.clk(clk), .rst_n(rst_n), .failed(failed[0]), .done(done[0]));
sync_fifo_check #(.DEPTH(2),  .SEED(22)) depth2  (.clk(clk), .rst_n(rst_n), .failed(failed[1]), .done(done[1]));
sync_fifo_check #(.DEPTH(3),  .SEED(33)) depth3  (.clk(clk), .rst_n(rst_n), .failed(failed[2]), .done(done[2]));
sync_fifo_check #(.DEPTH(12), .SEED(44)) depth12 (.clk(clk), .rst_n(rst_n), .failed(failed[3]), .done(done[3]));

initial begin
    repeat (4) @(negedge clk);
    rst_n = 1;
    wait (&done);
    @(posedge clk);
    if (|failed) begin
        $display("sync_fifo_tb FAIL");
        $fatal(1);
    end
    $display("sync_fifo_tb PASS");
    $finish;
end

endmodule
