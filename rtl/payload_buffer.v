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
wire [2:0]   class_read;
wire [2:0]   blocked;
wire [6:0]   selected;
wire         blocked_read;
wire         read_bank;
wire         reading;
wire         read_sram;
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
wire [255:0] bank_data0;
wire [255:0] bank_data1;
reg          data_bank;

assign class_write[0] = wr_valid & (wr_class == 2'd0);
assign class_write[1] = wr_valid & (wr_class == 2'd1);
assign class_write[2] = wr_valid & (wr_class == 2'd2);

// bank choice
// The write always wins a bank. When the bank that the read leaves free has no free word, the write takes the read's bank and the read is skipped, so the reader must repeat it.
assign blocked[0] = wr_valid & (read_entry[0][6] ? ~space0 : ~space1);
assign blocked[1] = wr_valid & (read_entry[1][6] ? ~space0 : ~space1);
assign blocked[2] = wr_valid & (read_entry[2][6] ? ~space0 : ~space1);

// rd_en and rd_class arrive late, so only registered read locations and bank state sit between them and the macro pins.
assign selected = rd_class[1] ? read_entry[2] : (rd_class[0] ? read_entry[1] : read_entry[0]);
assign blocked_read = rd_class[1] ? blocked[2] : (rd_class[0] ? blocked[1] : blocked[0]);
assign read_bank = selected[6];
assign reading = rd_en & ~rd_discard;
assign rd_skipped = reading & blocked_read;
assign read_sram = reading & ~blocked_read;
assign read0 = read_sram & ~read_bank;
assign read1 = read_sram & read_bank;

assign emptier = (used1 < used0);
assign idle_bank = ~space0 | (space1 & emptier);
assign write_bank = reading ? (read_bank ^ ~blocked_read) : idle_bank;
assign write0 = wr_valid & ~write_bank;
assign write1 = wr_valid & write_bank;
assign write_entry = {write_bank, write_bank ? next_address1 : next_address0};

assign class_read[0] = rd_en & (rd_class == 2'd0) & ~rd_skipped;
assign class_read[1] = rd_en & (rd_class == 2'd1) & ~rd_skipped;
assign class_read[2] = rd_en & (rd_class == 2'd2) & ~rd_skipped;
assign retire = rd_release & {3{~rd_skipped}};
assign rewind = rd_rewind & {3{~rd_skipped}};

// banks
sram_64x256 bank0 (
    .clk   (clk),
    .ce    (read0 | write0),
    .we    (~read0),
    .addr  (read0 ? selected[5:0] : next_address0),
    .wdata (wr_data),
    .rdata (bank_data0)
);

sram_64x256 bank1 (
    .clk   (clk),
    .ce    (read1 | write1),
    .we    (~read1),
    .addr  (read1 ? selected[5:0] : next_address1),
    .wdata (wr_data),
    .rdata (bank_data1)
);

always @(posedge clk) begin
    if (read_sram)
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
