module xseg_tracker (
  input clk,
  input rst_n,
  input test_enable,
  input [15:0] proxy_id,
  input [7:0] segment,
  input [4:0] epoch_shift,
  input lookup_valid,
  input [13:0] lookup_tag,
  input compare_valid,
  input [15:0] compare_requester_id,
  input [7:0] compare_requester_segment,
  input [2:0] compare_status,
  input [12:0] compare_payload_bytes,
  input compare_no_data,
  output compare_tracked,
  output compare_unexpected,
  output [2:0] compare_return_port,
  output [15:0] compare_original_requester_id,
  output [7:0] compare_original_segment,
  output [13:0] compare_original_tag,
  output compare_last,
  input alloc_request,
  input [15:0] alloc_requester_id,
  input [7:0] alloc_requester_segment,
  input [13:0] alloc_tag,
  input [2:0] alloc_return_port,
  input [12:0] alloc_byte_count,
  output alloc_grant,
  output alloc_available,
  output [13:0] alloc_new_tag,
  input withdraw_valid,
  input [8:0] withdraw_entry,
  output reg [1:0] entry_free_count,
  output reg aged_out,
  output reg unexpected
);

  reg [35:0] cycle_count;
  reg [4:0] generation;
  reg [1:0] compare_pending;
  reg [1:0] compare_staged;
  reg [1:0] compare_held;
  reg [8:0] compare_entry;
  reg [4:0] compare_generation;
  reg compare_allocated;
  reg [1:0] stage_valid;
  reg [7:0] stage_index0;
  reg [7:0] stage_index1;
  reg [58:0] stage_word0;
  reg [58:0] stage_word1;
  reg [1:0] held_valid;
  reg [7:0] held_index0;
  reg [7:0] held_index1;
  reg [58:0] held_word0;
  reg [58:0] held_word1;
  reg [1:0] scan_pending;
  reg scan_turn;
  reg prefer_bank1;

  wire [63:0] rdata0;
  wire [63:0] rdata1;
  wire [1:0] lookup_allocated;
  wire [1:0] scan_allocated;
  wire [7:0] scan_pointer0;
  wire [7:0] scan_pointer1;
  wire [7:0] scan_index0;
  wire [7:0] scan_index1;
  wire [1:0] offer_valid;
  wire [7:0] offer_index0;
  wire [7:0] offer_index1;
  wire [8:0] free_count0;
  wire [8:0] free_count1;

  // epoch count
  wire [35:0] epoch_count = cycle_count >> epoch_shift;

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 36'd0;
      generation <= 5'd0;
    end else begin
      cycle_count <= cycle_count + 36'd1;
      generation <= epoch_count[4:0];
    end
  end

  // entry word
  //   bits   field
  //   15:0   original requester_id
  //   23:16  original requester_segment
  //   37:24  original tag
  //   40:38  return port
  //   53:41  remaining byte count
  //   58:54  generation
  //   63:59  zero
  // A staged or held entry is read from its register. The selects are registered at the read edge, so the SRAM output
  // passes only one 2:1 mux on its way to the compare.
  wire [1:0] compare_bypass = compare_staged | compare_held;
  wire [58:0] bypass0 = compare_staged[0] ? stage_word0 : held_word0;
  wire [58:0] bypass1 = compare_staged[1] ? stage_word1 : held_word1;
  wire [58:0] read0 = compare_bypass[0] ? bypass0 : rdata0[58:0];
  wire [58:0] read1 = compare_bypass[1] ? bypass1 : rdata1[58:0];
  wire [58:0] entry = compare_entry[8] ? read1 : read0;

  // compare
  // Both banks are checked and the result is selected last, so the bank
  // select, with its high fanout, stays off the path from the SRAM outputs.
  wire identity_match = (compare_requester_id == proxy_id) & (compare_requester_segment == segment);
  wire bank0_stale = (read0[58:54] != compare_generation) | (read0[40] & (read0[39] | read0[38]));
  wire bank1_stale = (read1[58:54] != compare_generation) | (read1[40] & (read1[39] | read1[38]));
  wire bank0_covered = compare_payload_bytes >= read0[53:41];
  wire bank1_covered = compare_payload_bytes >= read1[53:41];
  wire entry_stale = ~compare_allocated | (compare_entry[8] ? bank1_stale : bank0_stale);

  assign compare_tracked = compare_valid & identity_match;
  assign compare_unexpected = compare_tracked & entry_stale;
  assign compare_return_port = entry[40:38];
  assign compare_original_requester_id = entry[15:0];
  assign compare_original_segment = entry[23:16];
  assign compare_original_tag = entry[37:24];
  assign compare_last = (compare_status != 3'd0) | compare_no_data | (compare_entry[8] ? bank1_covered : bank0_covered);

  wire completion_hit = compare_tracked & ~entry_stale;
  wire completion_free = completion_hit & compare_last;
  wire completion_update = completion_hit & ~compare_last;

  // write-back words
  // Each bank writes back only its own entry, so the new count is taken from that bank's output and the bank select stays
  // off the path from the SRAM read to the SRAM write.
  wire [63:0] update_word0 = {5'd0, read0[58:54], read0[53:41] - compare_payload_bytes, read0[40:0]};
  wire [63:0] update_word1 = {5'd0, read1[58:54], read1[53:41] - compare_payload_bytes, read1[40:0]};

  // completion release
  // The free of a last completion is registered and reaches the bitmap one
  // edge after the compare, because the compare settles too late for the
  // 256-bit bitmap update. Scan and withdraw keep off the bank at that edge.
  reg release_pending;
  reg [8:0] release_entry;
  wire [1:0] release_bank = {release_pending & release_entry[8], release_pending & ~release_entry[8]};

  always @(posedge clk) begin
    if (!rst_n)
      release_pending <= 1'b0;
    else
      release_pending <= completion_free;
  end

  always @(posedge clk)
    release_entry <= compare_entry;

  // allocation
  // An allocation takes the offered entry at once and leaves its word in the bank's staging register, because
  // completions every two cycles keep the SRAM busy at every edge. The staged word takes the next edge without a read
  // in the bank. At a compare edge the completion's update then waits in the write-back register, unless the
  // completion is of the staged entry, which writes the word itself, or of an entry from the SRAM while the write-back
  // register holds another one. A bank whose staged word is still waiting takes no second allocation.
  wire [1:0] lookup_bank = {lookup_valid & lookup_tag[8], lookup_valid & ~lookup_tag[8]};
  wire [1:0] stage_slot = ~lookup_bank & (~compare_pending | compare_held | (~compare_staged & ~held_valid));
  wire [1:0] stage_write = stage_valid & stage_slot;
  wire [1:0] hold_update = stage_write & compare_pending & ~compare_held;
  wire [1:0] alloc_ready = offer_valid & (~stage_valid | stage_write);
  wire alloc_bank1 = alloc_ready[1] & (~alloc_ready[0] | prefer_bank1);
  wire [1:0] alloc_bank = {alloc_request & alloc_bank1, alloc_request & alloc_ready[0] & ~alloc_bank1};
  wire [7:0] alloc_index = alloc_bank1 ? offer_index1 : offer_index0;
  wire [63:0] alloc_word = {5'd0, generation, alloc_byte_count, alloc_return_port, alloc_tag, alloc_requester_segment, alloc_requester_id};

  assign alloc_grant = alloc_request & (|alloc_ready);
  assign alloc_available = |alloc_ready;
  assign alloc_new_tag = {generation, alloc_bank1, alloc_index};

  always @(posedge clk) begin
    if (!rst_n)
      prefer_bank1 <= 1'b0;
    else
      prefer_bank1 <= free_count1 > free_count0;
  end

  // withdrawn entries
  // A remapped request that never reached the link partner gives its entry
  // back. The entry is freed at an edge with no completion or scan free in its
  // bank, and the scan of that bank pauses meanwhile. Two requests can be lost
  // at one fall of ready, in consecutive cycles: the one with a word on the
  // pins and the one whose header follows it. The second waits in
  // withdraw_next until the first is freed. The next loss needs credits from
  // the restarted partner first, so a third withdraw never meets two held ones.
  reg withdraw_pending;
  reg withdraw_waiting;
  reg [8:0] withdraw_held;
  reg [8:0] withdraw_next;
  wire [1:0] withdraw_bank = {withdraw_pending & withdraw_held[8], withdraw_pending & ~withdraw_held[8]};
  wire [1:0] withdraw_free = withdraw_bank & ~compare_pending & ~scan_pending & ~release_bank;
  wire withdraw_kept = withdraw_pending & ~(|withdraw_free);

  always @(posedge clk) begin
    if (!rst_n) begin
      withdraw_pending <= 1'b0;
      withdraw_waiting <= 1'b0;
    end else begin
      withdraw_pending <= withdraw_valid | withdraw_waiting | withdraw_kept;
      withdraw_waiting <= withdraw_kept & (withdraw_valid | withdraw_waiting);
    end
  end

  always @(posedge clk) begin
    if (!withdraw_kept & (withdraw_valid | withdraw_waiting))
      withdraw_held <= withdraw_waiting ? withdraw_next : withdraw_entry;
    if (withdraw_valid)
      withdraw_next <= withdraw_entry;
  end

  // age scan
  // A bank steps its scan pointer only at an edge with no read, write-back,
  // staged or held word, completion free or withdraw of its own. A completion
  // and the scan therefore never free an entry of one bank at the same edge, an
  // entry under examination cannot be freed and allocated again before the scan
  // decides, and the scan never reads an entry whose word is still in a register.
  wire [1:0] bank_idle = ~lookup_bank & ~compare_pending & ~stage_valid & ~held_valid & ~withdraw_bank & ~release_bank;
  wire [1:0] scan_read = bank_idle & scan_allocated;
  wire [4:0] entry_age0 = generation - rdata0[58:54];
  wire [4:0] entry_age1 = generation - rdata1[58:54];
  wire [1:0] scan_aged = scan_pending & {entry_age1[4:1] != 4'd0, entry_age0[4:1] != 4'd0};

  // Only one entry is freed by age per cycle, so aged_out stays one pulse per
  // entry. The bank that loses rewinds its pointer and reads the entry again.
  wire [1:0] scan_free = {scan_aged[1] & (~scan_aged[0] | scan_turn), scan_aged[0] & (~scan_aged[1] | ~scan_turn)};
  wire [1:0] scan_rewind = scan_aged & ~scan_free;

  always @(posedge clk) begin
    if (!rst_n) begin
      scan_pending <= 2'd0;
      scan_turn <= 1'b0;
    end else begin
      scan_pending <= scan_read & ~scan_rewind;
      scan_turn <= scan_turn ^ (&scan_aged);
    end
  end

  // lookup pipeline
  // The entry state is sampled at the read edge, less a free at that same edge
  // and less a completion free that is still on its way to the bitmap.
  wire lookup_state = lookup_tag[8] ? lookup_allocated[1] : lookup_allocated[0];
  wire completion_frees_lookup = (completion_free & (compare_entry == lookup_tag[8:0]))
                               | (release_pending & (release_entry == lookup_tag[8:0]));
  wire scan_frees_lookup0 = scan_free[0] & lookup_bank[0] & (scan_index0 == lookup_tag[7:0]);
  wire scan_frees_lookup1 = scan_free[1] & lookup_bank[1] & (scan_index1 == lookup_tag[7:0]);
  wire withdraw_frees_lookup = |(withdraw_free & lookup_bank) & (withdraw_held[7:0] == lookup_tag[7:0]);

  wire stage_match0 = stage_valid[0] & (stage_index0 == lookup_tag[7:0]);
  wire stage_match1 = stage_valid[1] & (stage_index1 == lookup_tag[7:0]);
  wire held_match0 = held_valid[0] & (held_index0 == lookup_tag[7:0]);
  wire held_match1 = held_valid[1] & (held_index1 == lookup_tag[7:0]);

  always @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 2'd0;
      compare_staged <= 2'd0;
      compare_held <= 2'd0;
      compare_allocated <= 1'b0;
    end else begin
      compare_pending <= lookup_bank;
      compare_staged <= lookup_bank & {stage_match1, stage_match0};
      compare_held <= lookup_bank & {held_match1, held_match0};
      compare_allocated <= lookup_valid & lookup_state & ~completion_frees_lookup & ~scan_frees_lookup0 & ~scan_frees_lookup1 & ~withdraw_frees_lookup;
    end
  end

  always @(posedge clk) begin
    compare_entry <= lookup_tag[8:0];
    compare_generation <= lookup_tag[13:9];
  end

  // events
  always @(posedge clk) begin
    if (!rst_n) begin
      entry_free_count <= 2'd0;
      aged_out <= 1'b0;
      unexpected <= 1'b0;
    end else begin
      entry_free_count <= {1'b0, completion_free} + {1'b0, |scan_free} + {1'b0, |withdraw_free};
      aged_out <= |scan_free;
      unexpected <= compare_unexpected;
    end
  end

  // bank controls
  // A write-back that meets a read of its bank is dropped. Only a completion
  // that breaks the link's header spacing can cause it.
  wire [1:0] update_bank = {2{completion_update}} & compare_pending & ~lookup_bank & ~compare_held & ~hold_update;
  wire [1:0] held_write = held_valid & ~stage_valid & ~lookup_bank & ~compare_pending;
  wire [1:0] free_bank = release_bank | scan_free | withdraw_free;
  wire [1:0] bitmap_wake = {2{alloc_request}} | release_bank | scan_pending | withdraw_bank;
  wire [7:0] free_index0 = release_bank[0] ? release_entry[7:0] : withdraw_free[0] ? withdraw_held[7:0] : scan_index0;
  wire [7:0] free_index1 = release_bank[1] ? release_entry[7:0] : withdraw_free[1] ? withdraw_held[7:0] : scan_index1;
  wire [7:0] address0 = lookup_bank[0] ? lookup_tag[7:0] : stage_write[0] ? stage_index0 : compare_pending[0] ? compare_entry[7:0] : held_valid[0] ? held_index0 : scan_pointer0;
  wire [7:0] address1 = lookup_bank[1] ? lookup_tag[7:0] : stage_write[1] ? stage_index1 : compare_pending[1] ? compare_entry[7:0] : held_valid[1] ? held_index1 : scan_pointer1;
  wire [58:0] stored_word0 = stage_write[0] ? stage_word0 : held_word0;
  wire [58:0] stored_word1 = stage_write[1] ? stage_word1 : held_word1;

  // staging registers
  // A staged word is cleared once it is written, or when a completion of its entry frees the entry or writes it back.
  wire [1:0] stage_done = stage_write | (compare_staged & ({2{completion_free}} | update_bank));

  always @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 2'd0;
    else
      stage_valid <= alloc_bank | (stage_valid & ~stage_done);
  end

  always @(posedge clk) begin
    if (alloc_bank[0]) begin
      stage_index0 <= offer_index0;
      stage_word0 <= alloc_word[58:0];
    end
    if (alloc_bank[1]) begin
      stage_index1 <= offer_index1;
      stage_word1 <= alloc_word[58:0];
    end
  end

  // write-back registers
  // A completion served from the write-back register leaves its update there. The register is written to the SRAM at
  // an edge with no read, compare or staged word, and is dropped when its entry is freed, so that its word can never
  // overwrite the entry's next allocation.
  wire [1:0] held_update = {2{completion_update}} & compare_held;
  wire [1:0] held_freed = free_bank & {free_index1 == held_index1, free_index0 == held_index0};
  wire [1:0] held_done = held_write | held_freed;

  always @(posedge clk) begin
    if (!rst_n)
      held_valid <= 2'd0;
    else
      held_valid <= (hold_update & {2{completion_update}}) | (held_valid & ~held_done);
  end

  always @(posedge clk) begin
    if (hold_update[0])
      held_index0 <= compare_entry[7:0];
    if (hold_update[0] | held_update[0])
      held_word0 <= update_word0[58:0];
    if (hold_update[1])
      held_index1 <= compare_entry[7:0];
    if (hold_update[1] | held_update[1])
      held_word1 <= update_word1[58:0];
  end

  xseg_bank_state state0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .wake(bitmap_wake[0]),
    .allocate(alloc_bank[0]),
    .free_entry(free_bank[0]),
    .free_index(free_index0),
    .lookup_index(lookup_tag[7:0]),
    .lookup_allocated(lookup_allocated[0]),
    .scan_step(bank_idle[0]),
    .scan_rewind(scan_rewind[0]),
    .scan_pointer(scan_pointer0),
    .scan_index(scan_index0),
    .scan_allocated(scan_allocated[0]),
    .offer_valid(offer_valid[0]),
    .offer_index(offer_index0),
    .free_count(free_count0)
  );

  xseg_bank_state state1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .wake(bitmap_wake[1]),
    .allocate(alloc_bank[1]),
    .free_entry(free_bank[1]),
    .free_index(free_index1),
    .lookup_index(lookup_tag[7:0]),
    .lookup_allocated(lookup_allocated[1]),
    .scan_step(bank_idle[1]),
    .scan_rewind(scan_rewind[1]),
    .scan_pointer(scan_pointer1),
    .scan_index(scan_index1),
    .scan_allocated(scan_allocated[1]),
    .offer_valid(offer_valid[1]),
    .offer_index(offer_index1),
    .free_count(free_count1)
  );

  sram_256x64 bank0 (
    .clk(clk),
    .ce(lookup_bank[0] | update_bank[0] | stage_write[0] | held_write[0] | scan_read[0]),
    .we(update_bank[0] | stage_write[0] | held_write[0]),
    .addr(address0),
    .wdata(compare_pending[0] & ~stage_write[0] ? update_word0 : {5'd0, stored_word0}),
    .rdata(rdata0)
  );

  sram_256x64 bank1 (
    .clk(clk),
    .ce(lookup_bank[1] | update_bank[1] | stage_write[1] | held_write[1] | scan_read[1]),
    .we(update_bank[1] | stage_write[1] | held_write[1]),
    .addr(address1),
    .wdata(compare_pending[1] & ~stage_write[1] ? update_word1 : {5'd0, stored_word1}),
    .rdata(rdata1)
  );

endmodule
