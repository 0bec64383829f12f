module payload_ring #(
    parameter SIZE = 24,
    parameter [5:0] BASE = 6'd0
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_enable,
    input  wire       write,
    input  wire       write_bank,
    input  wire       read,
    input  wire       rewind,
    input  wire       retire,
    output wire       read_bank,
    output wire [5:0] read_address,
    output wire [5:0] write_address0,
    output wire [5:0] write_address1,
    output wire       room0,
    output wire       room1,
    output wire       prefer1,
    output wire       risk,
    output wire [6:0] unread,
    output wire       free_valid
);

localparam DEPTH = 2 * SIZE;
localparam INDEX_WIDTH = $clog2(SIZE);
localparam ORDER_WIDTH = $clog2(DEPTH);
localparam POINTER_WIDTH = INDEX_WIDTH + 1;
localparam [31:0] LAST_SLOT = SIZE - 1;
localparam [31:0] LAST_ENTRY = DEPTH - 1;
localparam [31:0] RISK_WORD = SIZE - 3;
localparam [31:0] SIZE_WORD = SIZE;
localparam [INDEX_WIDTH-1:0] LAST = LAST_SLOT[INDEX_WIDTH-1:0];
localparam [ORDER_WIDTH-1:0] LAST_ORDER = LAST_ENTRY[ORDER_WIDTH-1:0];
localparam [POINTER_WIDTH-1:0] RING_SIZE = SIZE_WORD[POINTER_WIDTH-1:0];
localparam [POINTER_WIDTH-1:0] RISK_LEVEL = RISK_WORD[POINTER_WIDTH-1:0];
localparam [31:0] CROWD_WORD = SIZE - 2;

// ring pointers carry a lap bit above the slot index, so equal slots with different laps mean a full ring
function [POINTER_WIDTH-1:0] following;
    input [POINTER_WIDTH-1:0] pointer;
    begin
        if (pointer[INDEX_WIDTH-1:0] == LAST)
            following = {~pointer[INDEX_WIDTH], {INDEX_WIDTH{1'b0}}};
        else
            following = pointer + 1'b1;
    end
endfunction

function [ORDER_WIDTH-1:0] order_following;
    input [ORDER_WIDTH-1:0] index;
    begin
        order_following = (index == LAST_ORDER) ? {ORDER_WIDTH{1'b0}} : index + 1'b1;
    end
endfunction

function [5:0] slot_address;
    input [INDEX_WIDTH-1:0] slot;
    begin
        slot_address = BASE | {{(6 - INDEX_WIDTH){1'b0}}, slot};
    end
endfunction

// write_bank, read, rewind and retire settle late in the cycle. They are registered as they are, and the state of a
// cycle is formed in the next cycle from them and the state of the cycle before.
reg                    stored;
reg                    stored_bank;
reg                    was_read;
reg                    was_rewound;
reg                    was_retired;
reg  [ORDER_WIDTH-1:0] stored_index;
reg  [ORDER_WIDTH-1:0] write_index;
reg  [ORDER_WIDTH-1:0] read_index_before;
reg  [ORDER_WIDTH-1:0] release_index_before;
reg  [6:0]             read_count_before;
reg  [6:0]             pending_before;
reg                    freed_before;
reg  [6:0]             unread_before;
reg                    read_bank_before;
reg  [DEPTH-1:0]       order;
wire                   storage_clk;
wire                   released;

assign released = was_retired & ~was_rewound;

always @(posedge clk) begin
    if (!rst_n) begin
        stored <= 1'b0;
        was_read <= 1'b0;
        was_rewound <= 1'b0;
        was_retired <= 1'b0;
    end else begin
        stored <= write;
        was_read <= read;
        was_rewound <= rewind;
        was_retired <= retire;
    end
end

always @(posedge clk) begin
    stored_bank <= write_bank;
    stored_index <= write_index;
end

// rings, one per bank
// A rewind wins over a release in the same cycle, which then frees nothing.
wire [2*INDEX_WIDTH-1:0]   read_slots;
wire [2*INDEX_WIDTH-1:0]   write_slots;
wire [2*POINTER_WIDTH-1:0] used;
wire [1:0]                 full;
wire [1:0]                 near_full;

genvar b;
generate
    for (b = 0; b < 2; b = b + 1) begin : ring
        reg  [POINTER_WIDTH-1:0] write_before;
        reg  [POINTER_WIDTH-1:0] read_before;
        reg  [POINTER_WIDTH-1:0] release_before;
        wire [POINTER_WIDTH-1:0] write_pointer;
        wire [POINTER_WIDTH-1:0] read_moved;
        wire [POINTER_WIDTH-1:0] read_pointer;
        wire [POINTER_WIDTH-1:0] release_pointer;
        wire [POINTER_WIDTH-1:0] span;
        wire                     lapped;

        assign write_pointer = (stored & (stored_bank == b)) ? following(write_before) : write_before;
        assign read_moved = (was_read & (read_bank_before == b)) ? following(read_before) : read_before;
        assign read_pointer = was_rewound ? release_before : read_moved;
        assign release_pointer = released ? read_moved : release_before;

        always @(posedge clk) begin
            if (!rst_n) begin
                write_before <= {POINTER_WIDTH{1'b0}};
                read_before <= {POINTER_WIDTH{1'b0}};
                release_before <= {POINTER_WIDTH{1'b0}};
            end else begin
                write_before <= write_pointer;
                read_before <= read_pointer;
                release_before <= release_pointer;
            end
        end

        // words held from the release point up to the write point
        assign lapped = write_pointer[INDEX_WIDTH] ^ release_pointer[INDEX_WIDTH];
        assign span = {1'b0, write_pointer[INDEX_WIDTH-1:0]} - {1'b0, release_pointer[INDEX_WIDTH-1:0]};
        assign used[POINTER_WIDTH*b +: POINTER_WIDTH] = lapped ? span + RING_SIZE : span;
        assign full[b] = lapped & (write_pointer[INDEX_WIDTH-1:0] == release_pointer[INDEX_WIDTH-1:0]);
        assign near_full[b] = (used[POINTER_WIDTH*b +: POINTER_WIDTH] >= RISK_LEVEL);

        assign read_slots[INDEX_WIDTH*b +: INDEX_WIDTH] = read_pointer[INDEX_WIDTH-1:0];
        assign write_slots[INDEX_WIDTH*b +: INDEX_WIDTH] = write_pointer[INDEX_WIDTH-1:0];
    end
endgenerate

assign room0 = ~full[0];
assign room1 = ~full[1];
assign prefer1 = (used[2*POINTER_WIDTH-1:POINTER_WIDTH] < used[POINTER_WIDTH-1:0]);

assign read_address = slot_address(read_bank ? read_slots[2*INDEX_WIDTH-1:INDEX_WIDTH] : read_slots[INDEX_WIDTH-1:0]);
assign write_address0 = slot_address(write_slots[INDEX_WIDTH-1:0]);
assign write_address1 = slot_address(write_slots[2*INDEX_WIDTH-1:INDEX_WIDTH]);

// bank of each word in class order, stored one edge after the write
clock_gate storage_gate (
    .clk         (clk),
    .enable      (stored),
    .test_enable (test_enable),
    .gated_clk   (storage_clk)
);

always @(posedge storage_clk) begin
    order[stored_index] <= stored_bank;
end

// order state of this cycle
wire [ORDER_WIDTH-1:0] following_before = order_following(read_index_before);
wire [ORDER_WIDTH-1:0] read_after = was_read ? following_before : read_index_before;
wire [ORDER_WIDTH-1:0] read_index = was_rewound ? release_index_before : read_after;
wire [ORDER_WIDTH-1:0] release_index = released ? read_after : release_index_before;
wire [6:0]             unread_written = unread_before + {6'd0, stored};
wire [6:0]             read_count = (was_rewound | was_retired) ? 7'd0 : read_count_before + {6'd0, was_read};
wire [6:0]             pending = pending_before - {6'd0, freed_before} + (released ? read_count_before + {6'd0, was_read} : 7'd0);

assign unread = was_rewound ? unread_written + read_count_before : unread_written - {6'd0, was_read};

// skip warning and credit release
// A ring that is full three cycles on holds SIZE - 3 words or more now, since it gains at most one word a cycle. Only
// words of the region that are neither stored nor freed and held here can still arrive, so a near-full ring can overflow
// only while the other ring and the held words come to less than SIZE. Freed words are held while the class is crowded
// and short of that margin, so a backlog drains below the warning level instead of keeping it up.
wire [7:0] stored0 = {{(8-POINTER_WIDTH){1'b0}}, used[POINTER_WIDTH-1:0]};
wire [7:0] stored1 = {{(8-POINTER_WIDTH){1'b0}}, used[2*POINTER_WIDTH-1:POINTER_WIDTH]};
wire [7:0] kept0 = stored1 + {1'b0, pending};
wire [7:0] kept1 = stored0 + {1'b0, pending};
wire       crowded = (stored0 + stored1 >= CROWD_WORD[7:0]);
wire [1:0] exposed = near_full & {kept1 < SIZE_WORD[7:0], kept0 < SIZE_WORD[7:0]};
wire [1:0] tight = (near_full | {2{crowded}}) & {kept1 <= SIZE_WORD[7:0], kept0 <= SIZE_WORD[7:0]};

assign risk = |exposed;
assign free_valid = (pending != 7'd0) & ~|tight;

// The bank of the next word is taken from the write of the cycle before when nothing later was stored, so a word can
// be read in the cycle after its write. The order bits hold the writes up to the cycle before last.
wire rewind_stored = (read_count_before != 7'd0) | (unread_before != 7'd0);
wire read_stored = (unread_before > 7'd1);
wire idle_empty = (unread_before == 7'd0);

assign read_bank = was_rewound ? (rewind_stored ? order[release_index_before] : stored_bank) :
                   was_read ? (read_stored ? order[following_before] : stored_bank) :
                   (idle_empty ? stored_bank : read_bank_before);

always @(posedge clk) begin
    if (!rst_n) begin
        write_index <= {ORDER_WIDTH{1'b0}};
        read_index_before <= {ORDER_WIDTH{1'b0}};
        release_index_before <= {ORDER_WIDTH{1'b0}};
        read_count_before <= 7'd0;
        pending_before <= 7'd0;
        freed_before <= 1'b0;
        unread_before <= 7'd0;
    end else begin
        if (write)
            write_index <= order_following(write_index);
        read_index_before <= read_index;
        release_index_before <= release_index;
        read_count_before <= read_count;
        pending_before <= pending;
        freed_before <= free_valid;
        unread_before <= unread;
    end
end

always @(posedge clk) begin
    read_bank_before <= read_bank;
end

endmodule
