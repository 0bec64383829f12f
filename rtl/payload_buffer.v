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
    input  wire         rd_skip,
    output wire [255:0] rd_data,
    input  wire [2:0]   rd_rewind,
    input  wire [2:0]   rd_release,
    output wire [20:0]  level,
    output wire [2:0]   data_credit
);

wire [6:0]   read_entry [0:2];
wire [6:0]   unread [0:2];
wire [2:0]   free_valid;
wire [6:0]   free_entry [0:2];
wire [2:0]   class_write;
wire [2:0]   class_read;
wire [6:0]   selected;
wire         read_bank;
wire         read_sram;
wire         read0;
wire         read1;
wire         emptier;
wire         write_bank;
wire         write0;
wire         write1;
wire [6:0]   write_entry;
wire [5:0]   next_address0;
wire [5:0]   next_address1;
wire [6:0]   used0;
wire [6:0]   used1;
wire [255:0] bank_data0;
wire [255:0] bank_data1;
reg          data_bank;

assign class_write[0] = wr_valid & (wr_class == 2'd0);
assign class_write[1] = wr_valid & (wr_class == 2'd1);
assign class_write[2] = wr_valid & (wr_class == 2'd2);
assign class_read[0] = rd_en & (rd_class == 2'd0);
assign class_read[1] = rd_en & (rd_class == 2'd1);
assign class_read[2] = rd_en & (rd_class == 2'd2);

// bank choice
// rd_en and rd_class arrive late, so only registered read locations and bank counts sit between them and the macro pins.
assign selected = rd_class[1] ? read_entry[2] : (rd_class[0] ? read_entry[1] : read_entry[0]);
assign read_bank = selected[6];
assign read_sram = rd_en & ~rd_skip;
assign read0 = read_sram & ~read_bank;
assign read1 = read_sram & read_bank;
assign emptier = (used1 < used0);
assign write_bank = read_sram ? ~read_bank : emptier;
assign write0 = wr_valid & ~write_bank;
assign write1 = wr_valid & write_bank;
assign write_entry = {write_bank, write_bank ? next_address1 : next_address0};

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
    .rewind      (rd_rewind[0]),
    .retire      (rd_release[0]),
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
    .rewind      (rd_rewind[1]),
    .retire      (rd_release[1]),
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
    .rewind      (rd_rewind[2]),
    .retire      (rd_release[2]),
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
    .used          (used1)
);

// credit rule
// Every credit that the sender holds may land in the same bank, so a credit is returned only while the fuller bank plus all outstanding credits stays within 64 words.
reg  [6:0] outstanding;
reg  [2:0] turn;
wire [1:0] in_flight;
wire [7:0] load0;
wire [7:0] load1;
wire       room1;
wire       room2;
wire       room3;
wire [2:0] turn_next;
wire [2:0] allow;

assign in_flight = {1'b0, data_credit[0]} + {1'b0, data_credit[1]} + {1'b0, data_credit[2]};
assign load0 = {1'b0, used0} + {1'b0, outstanding} + {6'd0, in_flight};
assign load1 = {1'b0, used1} + {1'b0, outstanding} + {6'd0, in_flight};
assign room1 = (load0 <= 8'd63) & (load1 <= 8'd63);
assign room2 = (load0 <= 8'd62) & (load1 <= 8'd62);
assign room3 = (load0 <= 8'd61) & (load1 <= 8'd61);
assign turn_next = {turn[1:0], turn[2]};

// With room for fewer than three credits, the classes take turns so that none waits forever.
assign allow = room3 ? 3'b111 : (room2 ? (turn | turn_next) : (room1 ? turn : 3'b000));

always @(posedge clk) begin
    if (!rst_n) begin
        outstanding <= 7'd0;
        turn <= 3'b001;
    end else begin
        turn <= turn_next;
        if (!sender_active)
            outstanding <= 7'd0;
        else if (wr_valid && (outstanding != 7'd0 || in_flight != 2'd0))
            outstanding <= outstanding + {5'd0, in_flight} - 7'd1;
        else
            outstanding <= outstanding + {5'd0, in_flight};
    end
end

credit_return #(.CAPACITY(48)) posted_credit (
    .clk           (clk),
    .rst_n         (rst_n),
    .sender_active (sender_active),
    .consume       (class_write[0]),
    .free          (free_valid[0]),
    .allow         (allow[0]),
    .credit        (data_credit[0])
);

credit_return #(.CAPACITY(16)) non_posted_credit (
    .clk           (clk),
    .rst_n         (rst_n),
    .sender_active (sender_active),
    .consume       (class_write[1]),
    .free          (free_valid[1]),
    .allow         (allow[1]),
    .credit        (data_credit[1])
);

credit_return #(.CAPACITY(64)) completion_credit (
    .clk           (clk),
    .rst_n         (rst_n),
    .sender_active (sender_active),
    .consume       (class_write[2]),
    .free          (free_valid[2]),
    .allow         (allow[2]),
    .credit        (data_credit[2])
);

endmodule
