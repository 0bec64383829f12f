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
    output reg  [6:0] read_entry,
    output reg  [6:0] unread,
    output wire       free_valid,
    output wire [6:0] free_entry
);

localparam INDEX_WIDTH = $clog2(DEPTH);
localparam [31:0] LAST_ENTRY = DEPTH - 1;
localparam [INDEX_WIDTH-1:0] LAST = LAST_ENTRY[INDEX_WIDTH-1:0];

reg  [6:0]             entries [0:DEPTH-1];
reg  [INDEX_WIDTH-1:0] write_index;
reg  [INDEX_WIDTH-1:0] read_index;
reg  [INDEX_WIDTH-1:0] release_index;
reg  [INDEX_WIDTH-1:0] free_index;
reg  [6:0]             read_count;
reg  [6:0]             pending;
wire [INDEX_WIDTH-1:0] write_following;
wire [INDEX_WIDTH-1:0] read_following;
wire [INDEX_WIDTH-1:0] free_following;
wire [INDEX_WIDTH-1:0] read_after;
wire [6:0]             read_total;
wire                   release_now;
wire                   storage_clk;

assign write_following = (write_index == LAST) ? {INDEX_WIDTH{1'b0}} : write_index + 1'b1;
assign read_following = (read_index == LAST) ? {INDEX_WIDTH{1'b0}} : read_index + 1'b1;
assign free_following = (free_index == LAST) ? {INDEX_WIDTH{1'b0}} : free_index + 1'b1;

// entry storage
clock_gate storage_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (storage_clk)
);

always @(posedge storage_clk) begin
    entries[write_index] <= write_entry;
end

assign free_valid = (pending != 7'd0);
assign free_entry = entries[free_index];

// a rewind wins over a release in the same cycle, which then frees nothing
assign release_now = retire & ~rewind;
assign read_after = read ? read_following : read_index;
assign read_total = read_count + {6'd0, read};

// pointers and counts
always @(posedge clk) begin
    if (!rst_n) begin
        write_index <= {INDEX_WIDTH{1'b0}};
        read_index <= {INDEX_WIDTH{1'b0}};
        release_index <= {INDEX_WIDTH{1'b0}};
        free_index <= {INDEX_WIDTH{1'b0}};
        read_count <= 7'd0;
        pending <= 7'd0;
        unread <= 7'd0;
    end else begin
        if (write)
            write_index <= write_following;

        if (rewind)
            read_index <= release_index;
        else
            read_index <= read_after;

        if (rewind)
            unread <= unread + read_count + {6'd0, write};
        else
            unread <= unread + {6'd0, write} - {6'd0, read};

        if (rewind || retire)
            read_count <= 7'd0;
        else
            read_count <= read_total;

        if (release_now)
            release_index <= read_after;

        if (free_valid)
            free_index <= free_following;

        if (release_now)
            pending <= pending + read_total - {6'd0, free_valid};
        else if (free_valid)
            pending <= pending - 7'd1;
    end
end

// next read location
// The entry at the new read point is taken from the write of this cycle when nothing later is stored yet, so a word can be read in the cycle after its write.
always @(posedge clk) begin
    if (rewind) begin
        if (read_count != 7'd0 || unread != 7'd0)
            read_entry <= entries[release_index];
        else
            read_entry <= write_entry;
    end else if (read) begin
        if (unread > 7'd1)
            read_entry <= entries[read_following];
        else
            read_entry <= write_entry;
    end else if (unread == 7'd0) begin
        read_entry <= write_entry;
    end
end

endmodule
