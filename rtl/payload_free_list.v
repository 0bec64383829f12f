module payload_free_list (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       allocate,
    input  wire [2:0] free_valid,
    input  wire [5:0] free_address0,
    input  wire [5:0] free_address1,
    input  wire [5:0] free_address2,
    output reg  [5:0] next_address,
    output reg        next_valid,
    output reg  [6:0] used
);

// free addresses other than next_address
reg  [63:0] available;
wire [7:0]  group_any;
wire [23:0] group_first;
wire [2:0]  group;
wire [2:0]  offset;
wire [5:0]  search_address;
wire        search_found;
wire [63:0] search_bit;
wire [63:0] freed;
wire        load;
wire [1:0]  free_count;

function [2:0] first_of_eight;
    input [7:0] bits;
    begin
        casez (bits)
            8'b???????1: first_of_eight = 3'd0;
            8'b??????10: first_of_eight = 3'd1;
            8'b?????100: first_of_eight = 3'd2;
            8'b????1000: first_of_eight = 3'd3;
            8'b???10000: first_of_eight = 3'd4;
            8'b??100000: first_of_eight = 3'd5;
            8'b?1000000: first_of_eight = 3'd6;
            default:     first_of_eight = 3'd7;
        endcase
    end
endfunction

// lowest free address, in groups of eight
genvar g;
generate
    for (g = 0; g < 8; g = g + 1) begin : groups
        assign group_any[g] = |available[8*g+7:8*g];
        assign group_first[3*g+2:3*g] = first_of_eight(available[8*g+7:8*g]);
    end
endgenerate

assign group = first_of_eight(group_any);
assign offset = group_first[3*group +: 3];
assign search_address = {group, offset};
assign search_found = |group_any;
assign search_bit = {63'd0, search_found} << search_address;

// returned addresses
genvar a;
generate
    for (a = 0; a < 64; a = a + 1) begin : returns
        assign freed[a] = (free_valid[0] & (free_address0 == a))
                        | (free_valid[1] & (free_address1 == a))
                        | (free_valid[2] & (free_address2 == a));
    end
endgenerate
assign free_count = {1'b0, free_valid[0]} + {1'b0, free_valid[1]} + {1'b0, free_valid[2]};

assign load = allocate | ~next_valid;

always @(posedge clk) begin
    if (!rst_n) begin
        available <= {64{1'b1}};
        next_valid <= 1'b0;
        used <= 7'd0;
    end else begin
        if (load) begin
            available <= (available & ~search_bit) | freed;
            next_valid <= search_found;
        end else begin
            available <= available | freed;
        end

        used <= used + {6'd0, allocate} - {5'd0, free_count};
    end
end

always @(posedge clk) begin
    if (load)
        next_address <= search_address;
end

endmodule
