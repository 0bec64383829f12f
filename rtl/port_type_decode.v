module port_type_decode (
    input  wire [7:0] fmt_type,
    output wire [1:0] tlp_class,
    output wire       has_data,
    output wire       completion,
    output wire       id_routed,
    output wire       type1,
    output wire       message,
    output wire [2:0] message_route
);

wire configuration;
wire known_request;

// decoded types
assign completion = (fmt_type == 8'h0A) | (fmt_type == 8'h4A);
assign configuration = ({fmt_type[7], fmt_type[5:1]} == 6'b000010);
assign type1 = configuration & fmt_type[0];
assign message = ({fmt_type[7], fmt_type[5:3]} == 4'b0110);
assign message_route = fmt_type[2:0];
assign known_request = configuration | completion | message;

// unknown types fall back to memory write or read by bit 6
assign has_data = fmt_type[6];
assign tlp_class = completion ? 2'd2 : ((configuration | (~known_request & ~fmt_type[6])) ? 2'd1 : 2'd0);
assign id_routed = completion | configuration | (message & (message_route == 3'd2));

endmodule
