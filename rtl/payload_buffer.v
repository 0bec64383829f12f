module payload_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         sender_active,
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
    output wire [20:0]  level,
    output wire [2:0]   data_credit
);

localparam [6:0] RISK_LEVEL = 7'd58;

wire [6:0]   read_entry [0:2];
wire [6:0]   unread [0:2];
wire [2:0]   free_valid;
wire [6:0]   free_entry [0:2];
wire [2:0]   class_write;
wire [2:0]   class_select;
wire [2:0]   class_read;
wire [2:0]   read_select;
wire [2:0]   entry_bank;
wire [2:0]   blocked;
wire [2:0]   passed;
wire [2:0]   write_side;
wire [2:0]   read_side0;
wire [2:0]   read_side1;
wire [2:0]   enable0;
wire [2:0]   enable1;
wire [17:0]  address0;
wire [17:0]  address1;
wire         read_bank;
wire         reading;
wire         read0;
wire         read1;
wire         emptier;
wire         idle_bank;
wire         write_bank;
wire         write0;
wire         write1;
wire [6:0]   write_entry;
wire [2:0]   retire;
wire [2:0]   rewind;
wire [5:0]   next_address0;
wire [5:0]   next_address1;
wire         space0;
wire         space1;
wire [6:0]   used0;
wire [6:0]   used1;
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

// bank choice of each class, from registered state and the write
// The write always wins a bank. When the bank that the read leaves free has no free word, the write takes the read's
// bank and the read is skipped, so the reader must repeat it.
assign entry_bank = {read_entry[2][6], read_entry[1][6], read_entry[0][6]};
assign emptier = (used1 < used0);
assign idle_bank = ~space0 | (space1 & emptier);

genvar c;
generate
    for (c = 0; c < 3; c = c + 1) begin : class_bank
        assign blocked[c] = wr_valid & (entry_bank[c] ? ~space0 : ~space1);
        assign passed[c] = rd_discard | ~blocked[c];
        assign write_side[c] = entry_bank[c] ^ ~blocked[c];
        assign read_side0[c] = ~entry_bank[c] & ~blocked[c];
        assign read_side1[c] = entry_bank[c] & ~blocked[c];
        assign enable0[c] = read_side0[c] | (wr_valid & ~write_side[c]);
        assign enable1[c] = read_side1[c] | (wr_valid & write_side[c]);
        assign address0[6*c+5:6*c] = read_side0[c] ? read_entry[c][5:0] : next_address0;
        assign address1[6*c+5:6*c] = read_side1[c] ? read_entry[c][5:0] : next_address1;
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
assign read_bank = |(class_select & entry_bank);
assign write_bank = reading ? |(class_select & write_side) : idle_bank;
assign write0 = wr_valid & ~write_bank;
assign write1 = wr_valid & write_bank;
assign write_entry = {write_bank, write_bank ? next_address1 : next_address0};

assign class_read = {3{rd_en}} & class_select & passed;
assign retire = rd_release & passed;
assign rewind = rd_rewind & passed;

// banks
assign bank_enable0 = |(read_select & enable0) | (~reading & wr_valid & ~idle_bank);
assign bank_enable1 = |(read_select & enable1) | (~reading & wr_valid & idle_bank);
assign bank_address0 = ({6{read_select[0]}} & address0[5:0])
                     | ({6{read_select[1]}} & address0[11:6])
                     | ({6{read_select[2]}} & address0[17:12])
                     | ({6{~reading}} & next_address0);
assign bank_address1 = ({6{read_select[0]}} & address1[5:0])
                     | ({6{read_select[1]}} & address1[11:6])
                     | ({6{read_select[2]}} & address1[17:12])
                     | ({6{~reading}} & next_address1);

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

// word order of each class
payload_order #(.DEPTH(48)) posted_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (class_write[0]),
    .write_entry (write_entry),
    .read        (class_read[0]),
    .rewind      (rewind[0]),
    .retire      (retire[0]),
    .read_entry  (read_entry[0]),
    .unread      (unread[0]),
    .free_valid  (free_valid[0]),
    .free_entry  (free_entry[0])
);

payload_order #(.DEPTH(16)) non_posted_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (class_write[1]),
    .write_entry (write_entry),
    .read        (class_read[1]),
    .rewind      (rewind[1]),
    .retire      (retire[1]),
    .read_entry  (read_entry[1]),
    .unread      (unread[1]),
    .free_valid  (free_valid[1]),
    .free_entry  (free_entry[1])
);

payload_order #(.DEPTH(64)) completion_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (class_write[2]),
    .write_entry (write_entry),
    .read        (class_read[2]),
    .rewind      (rewind[2]),
    .retire      (retire[2]),
    .read_entry  (read_entry[2]),
    .unread      (unread[2]),
    .free_valid  (free_valid[2]),
    .free_entry  (free_entry[2])
);

assign level = {unread[2], unread[1], unread[0]};

// free addresses of each bank
payload_free_list bank0_free (
    .clk           (clk),
    .rst_n         (rst_n),
    .allocate      (write0),
    .free_valid    (free_valid & ~{free_entry[2][6], free_entry[1][6], free_entry[0][6]}),
    .free_address0 (free_entry[0][5:0]),
    .free_address1 (free_entry[1][5:0]),
    .free_address2 (free_entry[2][5:0]),
    .next_address  (next_address0),
    .next_valid    (space0),
    .used          (used0)
);

payload_free_list bank1_free (
    .clk           (clk),
    .rst_n         (rst_n),
    .allocate      (write1),
    .free_valid    (free_valid & {free_entry[2][6], free_entry[1][6], free_entry[0][6]}),
    .free_address0 (free_entry[0][5:0]),
    .free_address1 (free_entry[1][5:0]),
    .free_address2 (free_entry[2][5:0]),
    .next_address  (next_address1),
    .next_valid    (space1),
    .used          (used1)
);

// skip warning
// A bank without a free word holds at least 61 words, since up to three words freed at the last edge are not offered yet, and a bank gains at most one word a cycle. At 58 the flag is therefore high in the cycle of every skip and in the two cycles before it.
always @(posedge clk) begin
    if (!rst_n)
        skip_risk <= 1'b0;
    else
        skip_risk <= (used0 >= RISK_LEVEL) | (used1 >= RISK_LEVEL);
end

// data credits, one per freed word up to the class region
credit_return #(.CAPACITY(48)) posted_credit (
    .clk           (clk),
    .rst_n         (rst_n),
    .sender_active (sender_active),
    .consume       (class_write[0]),
    .free          (free_valid[0]),
    .allow         (1'b1),
    .credit        (data_credit[0])
);

credit_return #(.CAPACITY(16)) non_posted_credit (
    .clk           (clk),
    .rst_n         (rst_n),
    .sender_active (sender_active),
    .consume       (class_write[1]),
    .free          (free_valid[1]),
    .allow         (1'b1),
    .credit        (data_credit[1])
);

credit_return #(.CAPACITY(64)) completion_credit (
    .clk           (clk),
    .rst_n         (rst_n),
    .sender_active (sender_active),
    .consume       (class_write[2]),
    .free          (free_valid[2]),
    .allow         (1'b1),
    .credit        (data_credit[2])
);

endmodule
