module payload_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         sender_active,
    input  wire         credit_hold,
    input  wire         wr_valid,
    input  wire [1:0]   wr_class,
    input  wire [255:0] wr_data,
    input  wire         rd_en,
    input  wire [1:0]   rd_class,
    input  wire         rd_discard,
    output wire         rd_skipped,
    output wire [255:0] rd_data,
    input  wire [2:0]   rd_rewind,
    input  wire [2:0]   rd_release,
    output reg          skip_risk,
    output wire [2:0]   ring_risk,
    output wire [2:0]   ring_full,
    output wire [20:0]  level,
    output wire [2:0]   freed,
    output wire [2:0]   data_credit
);

wire [2:0]   class_write;
wire [2:0]   class_select;
wire [2:0]   class_read;
wire [2:0]   read_select;
wire [2:0]   read_banks;
wire [5:0]   read_address [0:2];
wire [5:0]   write_address0 [0:2];
wire [5:0]   write_address1 [0:2];
wire [2:0]   room0;
wire [2:0]   room1;
wire [2:0]   prefer1;
wire [2:0]   risk;
wire [6:0]   unread [0:2];
wire [2:0]   free_valid;
wire [2:0]   blocked;
wire [2:0]   passed;
wire [2:0]   write_side;
wire [2:0]   read_side0;
wire [2:0]   read_side1;
wire [2:0]   enable0;
wire [2:0]   enable1;
wire [17:0]  address0;
wire [17:0]  address1;
wire         write_room0;
wire         write_room1;
wire         write_prefer1;
wire [5:0]   write_slot0;
wire [5:0]   write_slot1;
wire         read_bank;
wire         reading;
wire         read0;
wire         read1;
wire         write_bank;
wire [2:0]   retire;
wire [2:0]   rewind;
wire         bank_enable0;
wire         bank_enable1;
wire [5:0]   bank_address0;
wire [5:0]   bank_address1;
wire [255:0] bank_data0;
wire [255:0] bank_data1;
reg          data_bank;

assign class_write[0] = wr_valid & (wr_class == 2'd0);
assign class_write[1] = wr_valid & (wr_class == 2'd1);
assign class_write[2] = wr_valid & (wr_class == 2'd2);

// rings of the written class
assign write_room0 = |(class_write & room0);
assign write_room1 = |(class_write & room1);
assign write_prefer1 = |(class_write & prefer1);
assign write_slot0 = wr_class[1] ? write_address0[2] : (wr_class[0] ? write_address0[1] : write_address0[0]);
assign write_slot1 = wr_class[1] ? write_address1[2] : (wr_class[0] ? write_address1[1] : write_address1[0]);

// bank pins for a read of each class
// The write always wins a bank. When its ring in the bank that the read leaves free is full, the write takes the read's
// bank and the read is skipped, so the reader must repeat it.
genvar c;
generate
    for (c = 0; c < 3; c = c + 1) begin : class_bank
        assign blocked[c] = wr_valid & (read_banks[c] ? ~write_room0 : ~write_room1);
        assign passed[c] = rd_discard | ~blocked[c];
        assign write_side[c] = read_banks[c] ^ ~blocked[c];
        assign read_side0[c] = ~read_banks[c] & ~blocked[c];
        assign read_side1[c] = read_banks[c] & ~blocked[c];
        assign enable0[c] = read_side0[c] | (wr_valid & ~write_side[c]);
        assign enable1[c] = read_side1[c] | (wr_valid & write_side[c]);
        assign address0[6*c+5:6*c] = read_side0[c] ? read_address[c] : write_slot0;
        assign address1[6*c+5:6*c] = read_side1[c] ? read_address[c] : write_slot1;
    end
endgenerate

// read of this cycle
// rd_en and rd_class arrive late, so they only pick among the per-class pin values above. rd_release and rd_rewind
// name the class of the read of the same cycle.
assign class_select = {rd_class == 2'd2, rd_class == 2'd1, rd_class == 2'd0};
assign reading = rd_en & ~rd_discard;
assign read_select = {3{reading}} & class_select;
assign rd_skipped = |(read_select & blocked);
assign read0 = |(read_select & read_side0);
assign read1 = |(read_select & read_side1);
assign read_bank = |(class_select & read_banks);
assign write_bank = reading ? |(class_select & write_side) : write_prefer1;

assign class_read = {3{rd_en}} & class_select & passed;
assign retire = rd_release & passed;
assign rewind = rd_rewind & passed;

// banks
assign bank_enable0 = |(read_select & enable0) | (~reading & wr_valid & ~write_prefer1);
assign bank_enable1 = |(read_select & enable1) | (~reading & wr_valid & write_prefer1);
assign bank_address0 = ({6{read_select[0]}} & address0[5:0])
                     | ({6{read_select[1]}} & address0[11:6])
                     | ({6{read_select[2]}} & address0[17:12])
                     | ({6{~reading}} & write_slot0);
assign bank_address1 = ({6{read_select[0]}} & address1[5:0])
                     | ({6{read_select[1]}} & address1[11:6])
                     | ({6{read_select[2]}} & address1[17:12])
                     | ({6{~reading}} & write_slot1);

sram_64x256 bank0 (
    .clk   (clk),
    .ce    (bank_enable0),
    .we    (~read0),
    .addr  (bank_address0),
    .wdata (wr_data),
    .rdata (bank_data0)
);

sram_64x256 bank1 (
    .clk   (clk),
    .ce    (bank_enable1),
    .we    (~read1),
    .addr  (bank_address1),
    .wdata (wr_data),
    .rdata (bank_data1)
);

always @(posedge clk) begin
    if (read0 | read1)
        data_bank <= read_bank;
end

assign rd_data = data_bank ? bank_data1 : bank_data0;

// class regions of each bank: words 0 to 23 (P), 24 to 31 (NP), 32 to 63 (CPL)
payload_ring #(.SIZE(24), .BASE(6'd0)) posted_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .write          (class_write[0]),
    .write_bank     (write_bank),
    .read           (class_read[0]),
    .rewind         (rewind[0]),
    .retire         (retire[0]),
    .read_bank      (read_banks[0]),
    .read_address   (read_address[0]),
    .write_address0 (write_address0[0]),
    .write_address1 (write_address1[0]),
    .room0          (room0[0]),
    .room1          (room1[0]),
    .prefer1        (prefer1[0]),
    .risk           (risk[0]),
    .unread         (unread[0]),
    .free_valid     (free_valid[0])
);

payload_ring #(.SIZE(8), .BASE(6'd24)) non_posted_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .write          (class_write[1]),
    .write_bank     (write_bank),
    .read           (class_read[1]),
    .rewind         (rewind[1]),
    .retire         (retire[1]),
    .read_bank      (read_banks[1]),
    .read_address   (read_address[1]),
    .write_address0 (write_address0[1]),
    .write_address1 (write_address1[1]),
    .room0          (room0[1]),
    .room1          (room1[1]),
    .prefer1        (prefer1[1]),
    .risk           (risk[1]),
    .unread         (unread[1]),
    .free_valid     (free_valid[1])
);

payload_ring #(.SIZE(32), .BASE(6'd32)) completion_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .write          (class_write[2]),
    .write_bank     (write_bank),
    .read           (class_read[2]),
    .rewind         (rewind[2]),
    .retire         (retire[2]),
    .read_bank      (read_banks[2]),
    .read_address   (read_address[2]),
    .write_address0 (write_address0[2]),
    .write_address1 (write_address1[2]),
    .room0          (room0[2]),
    .room1          (room1[2]),
    .prefer1        (prefer1[2]),
    .risk           (risk[2]),
    .unread         (unread[2]),
    .free_valid     (free_valid[2])
);

assign level = {unread[2], unread[1], unread[0]};
assign freed = free_valid;

// skip warning
// A port registers its own warning from ring_risk and ring_full, because only the port knows whether a word of a class
// can still arrive.
assign ring_risk = risk;
assign ring_full = ~(room0 & room1);

always @(posedge clk) begin
    if (!rst_n)
        skip_risk <= 1'b0;
    else
        skip_risk <= |risk;
end

// data credits, one per freed word up to the class region
credit_return #(.CAPACITY(48)) posted_credit (
    .clk           (clk),
    .rst_n         (rst_n),
    .sender_active (sender_active),
    .consume       (class_write[0]),
    .free          (free_valid[0]),
    .allow         (~credit_hold),
    .pause         (1'b0),
    .credit        (data_credit[0])
);

credit_return #(.CAPACITY(16)) non_posted_credit (
    .clk           (clk),
    .rst_n         (rst_n),
    .sender_active (sender_active),
    .consume       (class_write[1]),
    .free          (free_valid[1]),
    .allow         (~credit_hold),
    .pause         (1'b0),
    .credit        (data_credit[1])
);

credit_return #(.CAPACITY(64)) completion_credit (
    .clk           (clk),
    .rst_n         (rst_n),
    .sender_active (sender_active),
    .consume       (class_write[2]),
    .free          (free_valid[2]),
    .allow         (~credit_hold),
    .pause         (1'b0),
    .credit        (data_credit[2])
);

endmodule
