module payload_order #(
    parameter DEPTH = 48
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_enable,
    input  wire       write,
    input  wire [6:0] write_entry,
    input  wire       read,
    input  wire       rewind,
    input  wire       retire,
    output wire [6:0] read_entry,
    output wire [6:0] unread,
    output wire       free_valid,
    output wire [6:0] free_entry
);

localparam INDEX_WIDTH = $clog2(DEPTH);
localparam [31:0] LAST_ENTRY = DEPTH - 1;
localparam [INDEX_WIDTH-1:0] LAST = LAST_ENTRY[INDEX_WIDTH-1:0];

reg  [6:0]             entries [0:DEPTH-1];
reg  [INDEX_WIDTH-1:0] write_index;
reg  [INDEX_WIDTH-1:0] free_index;
wire [INDEX_WIDTH-1:0] write_following;
wire [INDEX_WIDTH-1:0] free_following;
wire                   storage_clk;

// The read side settles late in the cycle, since write_entry, read, rewind and retire all follow the read class. They
// are registered as they are, and the read state of a cycle is formed in the next cycle from them and the state of the
// cycle before.
reg                    stored;
reg  [INDEX_WIDTH-1:0] stored_index;
reg  [6:0]             stored_entry;
reg                    was_read;
reg                    was_rewound;
reg                    was_retired;
reg  [INDEX_WIDTH-1:0] read_index_before;
reg  [INDEX_WIDTH-1:0] release_index_before;
reg  [6:0]             read_count_before;
reg  [6:0]             pending_before;
reg  [6:0]             unread_before;
reg  [6:0]             read_entry_before;
wire [INDEX_WIDTH-1:0] read_index;
wire [INDEX_WIDTH-1:0] release_index;
wire [6:0]             read_count;
wire [6:0]             pending;

assign write_following = (write_index == LAST) ? {INDEX_WIDTH{1'b0}} : write_index + 1'b1;
assign free_following = (free_index == LAST) ? {INDEX_WIDTH{1'b0}} : free_index + 1'b1;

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
    stored_index <= write_index;
    stored_entry <= write_entry;
end

// entry storage, written one edge after the write
clock_gate storage_gate (
    .clk         (clk),
    .enable      (stored),
    .test_enable (test_enable),
    .gated_clk   (storage_clk)
);

always @(posedge storage_clk) begin
    entries[stored_index] <= stored_entry;
end

// read state of this cycle
// A rewind wins over a release in the same cycle, which then frees nothing. The storage holds the writes up to the
// cycle before last, which is what a lookup on behalf of the last cycle needs.
wire [INDEX_WIDTH-1:0] following_before = (read_index_before == LAST) ? {INDEX_WIDTH{1'b0}} : read_index_before + 1'b1;
wire [INDEX_WIDTH-1:0] read_after = was_read ? following_before : read_index_before;
wire                   released = was_retired & ~was_rewound;
wire                   freed_before = (pending_before != 7'd0);
wire [6:0]             unread_written = unread_before + {6'd0, stored};

assign read_index = was_rewound ? release_index_before : read_after;
assign release_index = released ? read_after : release_index_before;
assign read_count = (was_rewound | was_retired) ? 7'd0 : read_count_before + {6'd0, was_read};
assign unread = was_rewound ? unread_written + read_count_before : unread_written - {6'd0, was_read};
assign pending = pending_before - {6'd0, freed_before} + (released ? read_count_before + {6'd0, was_read} : 7'd0);

// The entry at the new read point is taken from the write of the cycle before when nothing later was stored, so a
// word can be read in the cycle after its write.
wire rewind_stored = (read_count_before != 7'd0) | (unread_before != 7'd0);
wire read_stored = (unread_before > 7'd1);
wire idle_empty = (unread_before == 7'd0);

assign read_entry = was_rewound ? (rewind_stored ? entries[release_index_before] : stored_entry) :
                    was_read ? (read_stored ? entries[following_before] : stored_entry) :
                    (idle_empty ? stored_entry : read_entry_before);

// words released for freeing
assign free_valid = (pending != 7'd0);
assign free_entry = entries[free_index];

always @(posedge clk) begin
    if (!rst_n) begin
        write_index <= {INDEX_WIDTH{1'b0}};
        free_index <= {INDEX_WIDTH{1'b0}};
        read_index_before <= {INDEX_WIDTH{1'b0}};
        release_index_before <= {INDEX_WIDTH{1'b0}};
        read_count_before <= 7'd0;
        pending_before <= 7'd0;
        unread_before <= 7'd0;
    end else begin
        if (write)
            write_index <= write_following;
        if (free_valid)
            free_index <= free_following;
        read_index_before <= read_index;
        release_index_before <= release_index;
        read_count_before <= read_count;
        pending_before <= pending;
        unread_before <= unread;
    end
end

always @(posedge clk) begin
    read_entry_before <= read_entry;
end

endmodule
