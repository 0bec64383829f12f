module reset_sync (
    input  wire clk,
    input  wire async_rst_n,
    output wire sync_rst_n
);

reg first_stage;
reg second_stage;

always @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
        first_stage <= 1'b0;
        second_stage <= 1'b0;
    end else begin
        first_stage <= 1'b1;
        second_stage <= first_stage;
    end
end

assign sync_rst_n = second_stage;

endmodule
