module payload_free_list (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       allocate,
    input  wire [2:0] free_valid,
    input  wire [5:0] free_address0,
    input  wire [5:0] free_address1,
    input  wire [5:0] free_address2,
    output wire [5:0] next_address,
    output wire       next_valid,
    output wire [6:0] used
);

// allocate settles late in the cycle, so it is registered and applied in the next cycle to the state of this one
reg         allocated;
reg  [5:0]  offered_address;
reg         offered_valid;
reg  [6:0]  used_before;
reg  [5:0]  found_address;
reg         found;
reg  [63:0] available;
wire        loaded;
wire        offered_held;
wire [63:0] offered_bit;
wire [63:0] searchable;
wire [7:0]  group_any;
wire [23:0] group_first;
wire [2:0]  group;
wire [2:0]  offset;
wire [5:0]  search_address;
wire        search_found;
wire [63:0] freed;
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

// offered address
assign loaded = allocated | ~offered_valid;
assign next_address = loaded ? found_address : offered_address;
assign next_valid = loaded ? found : offered_valid;
assign used = used_before + {6'd0, allocated};

// The address loaded at the last edge leaves the bitmap one edge late, so the search skips it until then.
assign offered_held = loaded & found;
assign offered_bit = {63'd0, offered_held} << next_address;
assign searchable = available & ~offered_bit;

// lowest free address, in groups of eight
genvar g;
generate
    for (g = 0; g < 8; g = g + 1) begin : groups
        assign group_any[g] = |searchable[8*g+7:8*g];
        assign group_first[3*g+2:3*g] = first_of_eight(searchable[8*g+7:8*g]);
    end
endgenerate

assign group = first_of_eight(group_any);
assign offset = group_first[3*group +: 3];
assign search_address = {group, offset};
assign search_found = |group_any;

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

always @(posedge clk) begin
    if (!rst_n) begin
        allocated <= 1'b0;
        offered_valid <= 1'b0;
        found <= 1'b0;
        available <= {64{1'b1}};
        used_before <= 7'd0;
    end else begin
        allocated <= allocate;
        offered_valid <= next_valid;
        found <= search_found;
        available <= searchable | freed;
        used_before <= used - {5'd0, free_count};
    end
end

always @(posedge clk) begin
    offered_address <= next_address;
    found_address <= search_address;
end

endmodule
