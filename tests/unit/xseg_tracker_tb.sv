`timescale 1ns / 1ps

module xseg_tracker_tb;

  localparam [15:0] PROXY_ID = 16'h0a10;
  localparam [7:0] SEGMENT = 8'h03;

  // cycles that an allocation may wait while a bank has a free entry and room in its staging register, which covers
  // the offer register's lag after a free
  localparam int READY_WAIT_LIMIT = 6;

  typedef struct {
    logic [13:0] tag;
    logic [15:0] requester_id;
    logic [7:0] requester_segment;
    logic [2:0] status;
    logic [12:0] payload_bytes;
    logic no_data;
    int gap;
  } completion_t;

  typedef struct {
    logic [15:0] requester_id;
    logic [7:0] requester_segment;
    logic [13:0] tag;
    logic [2:0] return_port;
    logic [12:0] byte_count;
  } request_t;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [4:0] epoch_shift = 5'd24;
  reg lookup_valid = 1'b0;
  reg [13:0] lookup_tag = 14'd0;
  reg compare_valid = 1'b0;
  reg [15:0] compare_requester_id = 16'd0;
  reg [7:0] compare_requester_segment = 8'd0;
  reg [2:0] compare_status = 3'd0;
  reg [12:0] compare_payload_bytes = 13'd0;
  reg compare_no_data = 1'b0;
  reg alloc_request = 1'b0;
  reg [15:0] alloc_requester_id = 16'd0;
  reg [7:0] alloc_requester_segment = 8'd0;
  reg [13:0] alloc_tag = 14'd0;
  reg [2:0] alloc_return_port = 3'd0;
  reg [12:0] alloc_byte_count = 13'd0;

  wire compare_tracked;
  wire compare_unexpected;
  wire [2:0] compare_return_port;
  wire [15:0] compare_original_requester_id;
  wire [7:0] compare_original_segment;
  wire [13:0] compare_original_tag;
  wire compare_last;
  wire alloc_grant;
  wire [13:0] alloc_new_tag;
  wire [1:0] entry_free_count;
  wire aged_out;
  wire unexpected;

  xseg_tracker dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .proxy_id(PROXY_ID),
    .segment(SEGMENT),
    .epoch_shift(epoch_shift),
    .lookup_valid(lookup_valid),
    .lookup_tag(lookup_tag),
    .compare_valid(compare_valid),
    .compare_requester_id(compare_requester_id),
    .compare_requester_segment(compare_requester_segment),
    .compare_status(compare_status),
    .compare_payload_bytes(compare_payload_bytes),
    .compare_no_data(compare_no_data),
    .compare_tracked(compare_tracked),
    .compare_unexpected(compare_unexpected),
    .compare_return_port(compare_return_port),
    .compare_original_requester_id(compare_original_requester_id),
    .compare_original_segment(compare_original_segment),
    .compare_original_tag(compare_original_tag),
    .compare_last(compare_last),
    .alloc_request(alloc_request),
    .alloc_requester_id(alloc_requester_id),
    .alloc_requester_segment(alloc_requester_segment),
    .alloc_tag(alloc_tag),
    .alloc_return_port(alloc_return_port),
    .alloc_byte_count(alloc_byte_count),
    .alloc_grant(alloc_grant),
    .alloc_new_tag(alloc_new_tag),
    .entry_free_count(entry_free_count),
    .aged_out(aged_out),
    .unexpected(unexpected)
  );

  always #0.5 clk = ~clk;

  // reference state
  bit entry_valid [512];
  logic [15:0] entry_requester_id [512];
  logic [7:0] entry_segment [512];
  logic [13:0] entry_tag [512];
  logic [2:0] entry_port [512];
  logic [12:0] entry_remaining [512];
  longint entry_epoch [512];

  longint cycles_since_reset;
  longint epoch_now;
  int errors;
  int checks;
  int pending_aged;
  int aged_total;
  int unexpected_total;
  int completion_frees;
  int update_total;
  int stalled_total;
  bit expect_unexpected;
  bit expect_free;
  bit expect_all_aged;
  bit previous_lookup_bank_valid;
  bit previous_lookup_bank;
  bit lookup_now [2];
  bit compare_now [2];
  bit stage_write [2];
  bit hold_update [2];
  bit held_write [2];
  bit held_done [2];
  bit held_taken [2];
  bit held_release [2];
  bit held_release_next [2];
  bit stage_done [2];
  bit stage_taken [2];
  int pointer0_now;
  int pointer0_next;
  bit scan_reads_first;

  // staging registers
  bit stage_valid [2];
  int stage_index [2];
  bit lookup_staged;
  bit compare_staged;

  // write-back registers
  bit held_valid [2];
  int held_index [2];
  bit lookup_held;
  bit compare_held;
  int held_hits;
  int held_updates;
  bit lookup_meets_alloc;
  bit compare_meets_alloc;
  int staged_hits;
  int ready_wait;
  int longest_ready_wait;

  completion_t completion_queue [$];
  request_t request_queue [$];
  logic [13:0] granted_tags [$];
  completion_t launched;
  bit launched_valid;
  completion_t comparing;
  bit comparing_valid;
  int launch_wait;
  bit last_needs_gap;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  function automatic int bank_free(input int bank);
    int count;
    count = 0;
    for (int index = 0; index < 256; index++)
      if (!entry_valid[256*bank + index])
        count++;
    return count;
  endfunction

  function automatic int live_entries();
    int count;
    count = 0;
    for (int index = 0; index < 512; index++)
      if (entry_valid[index])
        count++;
    return count;
  endfunction

  function automatic int aged_candidates();
    int count;
    count = 0;
    for (int index = 0; index < 512; index++)
      if (entry_valid[index] && epoch_now - entry_epoch[index] >= 2)
        count++;
    return count;
  endfunction

  function automatic void clear_model();
    for (int index = 0; index < 512; index++)
      entry_valid[index] = 1'b0;
    pending_aged = 0;
    expect_unexpected = 1'b0;
    expect_free = 1'b0;
    previous_lookup_bank_valid = 1'b0;
    pointer0_next = 0;
    scan_reads_first = 1'b0;
    stage_valid[0] = 1'b0;
    stage_valid[1] = 1'b0;
    lookup_staged = 1'b0;
    compare_staged = 1'b0;
    held_valid[0] = 1'b0;
    held_valid[1] = 1'b0;
    held_release_next[0] = 1'b0;
    held_release_next[1] = 1'b0;
    lookup_held = 1'b0;
    compare_held = 1'b0;
    lookup_meets_alloc = 1'b0;
    compare_meets_alloc = 1'b0;
    ready_wait = 0;
  endfunction

  // epoch mirror
  always @(posedge clk) begin
    if (!rst_n) begin
      cycles_since_reset = 0;
      epoch_now = 0;
    end else begin
      epoch_now = cycles_since_reset >> epoch_shift;
      cycles_since_reset = cycles_since_reset + 1;
    end
  end

  // drivers
  always @(posedge clk) begin
    #0.1;
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      compare_valid <= 1'b0;
      alloc_request <= 1'b0;
      launched_valid = 1'b0;
      comparing_valid = 1'b0;
      launch_wait = 0;
      last_needs_gap = 1'b0;
    end else begin
      comparing = launched;
      comparing_valid = launched_valid;
      compare_valid <= comparing_valid;
      compare_requester_id <= comparing.requester_id;
      compare_requester_segment <= comparing.requester_segment;
      compare_status <= comparing.status;
      compare_payload_bytes <= comparing.payload_bytes;
      compare_no_data <= comparing.no_data;
      launch_wait = launch_wait + 1;
      if (completion_queue.size() > 0 && launch_wait >= completion_queue[0].gap && (!last_needs_gap || launch_wait >= 2)) begin
        launched = completion_queue.pop_front();
        launched_valid = 1'b1;
        lookup_valid <= 1'b1;
        lookup_tag <= launched.tag;
        last_needs_gap = ~launched.no_data;
        launch_wait = 0;
      end else begin
        launched_valid = 1'b0;
        lookup_valid <= 1'b0;
      end
      alloc_request <= request_queue.size() > 0;
      if (request_queue.size() > 0) begin
        alloc_requester_id <= request_queue[0].requester_id;
        alloc_requester_segment <= request_queue[0].requester_segment;
        alloc_tag <= request_queue[0].tag;
        alloc_return_port <= request_queue[0].return_port;
        alloc_byte_count <= request_queue[0].byte_count;
      end
    end
  end

  // checker and reference model
  always @(negedge clk) begin
    if (!rst_n) begin
      clear_model();
    end else begin
      checks = checks + 1;
      pointer0_now = pointer0_next;
      for (int bank = 0; bank < 2; bank++)
        if (dut.stage_valid[bank] !== stage_valid[bank] || dut.held_valid[bank] !== held_valid[bank])
          fail($sformatf("bank %0d staged %b held %b, expected %b and %b", bank, dut.stage_valid[bank],
                         dut.held_valid[bank], stage_valid[bank], held_valid[bank]));
      compare_staged = lookup_staged;
      compare_held = lookup_held;
      compare_meets_alloc = lookup_meets_alloc;
      lookup_meets_alloc = 1'b0;
      // a staged word takes any edge without a read, except the write-back of its own entry or of an entry read from
      // the SRAM while the write-back register is full
      for (int bank = 0; bank < 2; bank++) begin
        lookup_now[bank] = lookup_valid && lookup_tag[8] == bank;
        compare_now[bank] = previous_lookup_bank_valid && previous_lookup_bank == bank;
        stage_write[bank] = stage_valid[bank] && !lookup_now[bank]
                            && (!compare_now[bank] || compare_held || (!compare_staged && !held_valid[bank]));
        hold_update[bank] = stage_write[bank] && compare_now[bank] && !compare_held;
        held_write[bank] = held_valid[bank] && !stage_valid[bank] && !lookup_now[bank] && !compare_now[bank];
        stage_done[bank] = stage_write[bank];
        stage_taken[bank] = 1'b0;
        // a freed entry leaves the write-back register at the edge that frees it in the bitmap
        held_release[bank] = held_release_next[bank];
        held_release_next[bank] = 1'b0;
        held_done[bank] = held_write[bank] || held_release[bank];
        held_taken[bank] = 1'b0;
      end

      // events of the previous cycle
      if (aged_out) begin
        aged_total++;
        pending_aged++;
        if (aged_candidates() < pending_aged)
          fail("aged_out with no entry two epochs old");
      end
      if (unexpected !== expect_unexpected)
        fail($sformatf("unexpected is %b, expected %b", unexpected, expect_unexpected));
      if (entry_free_count !== {1'b0, expect_free} + {1'b0, aged_out})
        fail($sformatf("entry_free_count is %0d, expected %0d", entry_free_count, expect_free + aged_out));
      expect_unexpected = 1'b0;
      expect_free = 1'b0;

      // compare
      if (compare_tracked !== (compare_valid && compare_requester_id == PROXY_ID && compare_requester_segment == SEGMENT))
        fail("compare_tracked wrong");
      if (compare_valid && compare_tracked) begin
        int index;
        bit live;
        bit stale;
        bit last;
        index = comparing.tag[8:0];
        // a read at the edge that allocates its entry sees the entry free
        live = entry_valid[index] && !compare_meets_alloc;
        stale = !live || comparing.tag[13:9] != alloc_generation(index) || entry_port[index] > 4;
        if (!stale && compare_unexpected && epoch_now - entry_epoch[index] >= 2 && pending_aged > 0) begin
          entry_valid[index] = 1'b0;
          pending_aged--;
          live = 1'b0;
        end else if (!stale && !compare_unexpected && expect_all_aged && epoch_now - entry_epoch[index] >= 2) begin
          fail($sformatf("entry %0d not freed by age", index));
        end
        stale = !live || comparing.tag[13:9] != alloc_generation(index) || entry_port[index] > 4;
        if (compare_unexpected !== stale)
          fail($sformatf("compare_unexpected is %b for tag %h, expected %b", compare_unexpected, comparing.tag, stale));
        if (stale) begin
          expect_unexpected = 1'b1;
          unexpected_total++;
        end else begin
          last = compare_status != 0 || compare_no_data || compare_payload_bytes >= entry_remaining[index];
          if (compare_last !== last)
            fail($sformatf("compare_last is %b for tag %h, expected %b", compare_last, comparing.tag, last));
          if (compare_return_port !== entry_port[index] || compare_original_requester_id !== entry_requester_id[index] || compare_original_segment !== entry_segment[index] || compare_original_tag !== entry_tag[index])
            fail($sformatf("entry fields wrong for tag %h", comparing.tag));
          if (last) begin
            entry_valid[index] = 1'b0;
            expect_free = 1'b1;
            completion_frees++;
            if (held_valid[index[8]] && held_index[index[8]] == index[7:0])
              held_release_next[index[8]] = 1'b1;
          end else begin
            entry_remaining[index] = entry_remaining[index] - compare_payload_bytes;
            update_total++;
            if (hold_update[index[8]]) begin
              held_taken[index[8]] = 1'b1;
              held_index[index[8]] = index[7:0];
              held_updates++;
            end
          end
          if (compare_held)
            held_hits++;
          // a staged entry is done when freed or written back
          if (compare_staged) begin
            staged_hits++;
            if (last || !(lookup_valid && lookup_tag[8] == index[8]))
              stage_done[index[8]] = 1'b1;
          end
        end
      end else if (compare_unexpected !== 1'b0) begin
        fail("compare_unexpected without a tracked completion");
      end

      // allocation
      if (alloc_grant && !alloc_request)
        fail("alloc_grant without a request");
      if (alloc_request && alloc_grant) begin
        int index;
        int bank;
        index = alloc_new_tag[8:0];
        bank = alloc_new_tag[8];
        if (alloc_new_tag[13:9] != epoch_now[4:0])
          fail($sformatf("generation %0d, expected %0d", alloc_new_tag[13:9], epoch_now[4:0]));
        if (stage_valid[bank] && !stage_write[bank])
          fail($sformatf("allocation into bank %0d while its staged entry %0d is not written", bank, stage_index[bank]));
        stage_taken[bank] = 1'b1;
        stage_index[bank] = index[7:0];
        if (lookup_valid && lookup_tag[8:0] == index)
          lookup_meets_alloc = 1'b1;
        if (entry_valid[index]) begin
          if (pending_aged > 0 && epoch_now - entry_epoch[index] >= 2)
            pending_aged--;
          else
            fail($sformatf("entry %0d allocated twice", index));
        end
        entry_valid[index] = 1'b1;
        entry_requester_id[index] = alloc_requester_id;
        entry_segment[index] = alloc_requester_segment;
        entry_tag[index] = alloc_tag;
        entry_port[index] = alloc_return_port;
        entry_remaining[index] = alloc_byte_count;
        entry_epoch[index] = epoch_now;
        granted_tags.push_back(alloc_new_tag);
        if (request_queue.size() > 0)
          void'(request_queue.pop_front());
      end else if (alloc_request) begin
        stalled_total++;
      end

      // an allocation waits only while no bank has both a free entry and room to stage it
      if (alloc_request && !alloc_grant
          && ((bank_free(0) > 0 && (!stage_valid[0] || stage_write[0])) || (bank_free(1) > 0 && (!stage_valid[1] || stage_write[1])))) begin
        ready_wait++;
        if (ready_wait > longest_ready_wait)
          longest_ready_wait = ready_wait;
        if (ready_wait == READY_WAIT_LIMIT + 1)
          fail($sformatf("allocation waits over %0d cycles with a free entry and an empty staging register", READY_WAIT_LIMIT));
      end else begin
        ready_wait = 0;
      end
      // bank 0 scan pointer, valid while no two aged entries meet
      begin
        bit idle0;
        idle0 = !lookup_now[0] && !compare_now[0] && !stage_valid[0] && !held_valid[0];
        scan_reads_first = idle0 && pointer0_now == 0;
        pointer0_next = idle0 ? (pointer0_now + 1) % 256 : pointer0_now;
      end

      // staging and write-back registers for the next cycle
      lookup_staged = lookup_valid && stage_valid[lookup_tag[8]] && stage_index[lookup_tag[8]] == lookup_tag[7:0];
      lookup_held = lookup_valid && held_valid[lookup_tag[8]] && held_index[lookup_tag[8]] == lookup_tag[7:0];
      for (int bank = 0; bank < 2; bank++) begin
        stage_valid[bank] = stage_taken[bank] || (stage_valid[bank] && !stage_done[bank]);
        held_valid[bank] = held_taken[bank] || (held_valid[bank] && !held_done[bank]);
      end

      previous_lookup_bank_valid = lookup_valid;
      previous_lookup_bank = lookup_tag[8];
    end
  end

  function automatic logic [4:0] alloc_generation(input int index);
    return entry_epoch[index][4:0];
  endfunction

  // stimulus helpers
  task automatic cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((completion_queue.size() > 0 || request_queue.size() > 0 || launched_valid || comparing_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("queues not drained: %0d completions, %0d requests", completion_queue.size(), request_queue.size()));
    cycles(3);
  endtask

  task automatic request(input logic [2:0] port, input logic [12:0] bytes);
    request_t item;
    item.requester_id = $urandom;
    item.requester_segment = $urandom;
    item.tag = $urandom;
    item.return_port = port;
    item.byte_count = bytes;
    request_queue.push_back(item);
  endtask

  task automatic allocate(input logic [2:0] port, input logic [12:0] bytes, output logic [13:0] tag);
    request(port, bytes);
    drain(40);
    tag = granted_tags[$];
  endtask

  task automatic complete(input logic [13:0] tag, input logic [12:0] payload, input logic [2:0] status, input bit no_data, input int gap);
    completion_t item;
    item.tag = tag;
    item.requester_id = PROXY_ID;
    item.requester_segment = SEGMENT;
    item.status = status;
    item.payload_bytes = payload;
    item.no_data = no_data;
    item.gap = gap;
    completion_queue.push_back(item);
  endtask

  task automatic foreign(input logic [13:0] tag, input bit wrong_segment);
    completion_t item;
    item.tag = tag;
    item.requester_id = wrong_segment ? PROXY_ID : PROXY_ID ^ 16'h0100;
    item.requester_segment = wrong_segment ? SEGMENT ^ 8'h40 : SEGMENT;
    item.status = 3'd0;
    item.payload_bytes = 13'd64;
    item.no_data = 1'b0;
    item.gap = 2;
    completion_queue.push_back(item);
  endtask

  task automatic apply_reset(input int length);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    completion_queue.delete();
    request_queue.delete();
    granted_tags.delete();
    cycles(length);
    #0.2;
    rst_n = 1'b1;
  endtask

  function automatic logic [13:0] live_tag(input int index);
    return {entry_epoch[index][4:0], index[8:0]};
  endfunction

  // tests
  logic [13:0] tag_a;
  logic [13:0] tag_b;
  logic [13:0] tag_c;
  int phase_errors;

  task automatic test_single();
    allocate(3'd2, 13'd128, tag_a);
    complete(tag_a, 13'd128, 3'd0, 1'b0, 2);
    drain(20);
    if (entry_valid[tag_a[8:0]])
      fail("single completion left the entry allocated");
    complete(tag_a, 13'd64, 3'd0, 1'b0, 2);
    drain(20);
  endtask

  task automatic test_split();
    int baseline;
    allocate(3'd1, 13'd192, tag_a);
    complete(tag_a, 13'd64, 3'd0, 1'b0, 2);
    complete(tag_a, 13'd64, 3'd0, 1'b0, 2);
    complete(tag_a, 13'd64, 3'd0, 1'b0, 2);
    drain(30);

    // two entries in one bank, interleaved at the header rate
    baseline = completion_frees;
    request(3'd0, 13'd256);
    request(3'd3, 13'd256);
    request(3'd4, 13'd256);
    drain(40);
    tag_a = granted_tags[$ - 2];
    tag_b = granted_tags[$ - 1];
    tag_c = granted_tags[$];
    if (tag_a[8] != tag_b[8] && tag_a[8] == tag_c[8])
      tag_b = tag_c;
    if (tag_a[8] != tag_b[8])
      tag_a = tag_c;
    complete(tag_a, 13'd128, 3'd0, 1'b0, 2);
    complete(tag_b, 13'd64, 3'd0, 1'b0, 2);
    complete(tag_a, 13'd128, 3'd0, 1'b0, 2);
    complete(tag_b, 13'd192, 3'd0, 1'b0, 2);
    drain(30);
    if (completion_frees - baseline != 2)
      fail("split completions did not free both entries");
  endtask

  task automatic test_no_data_and_status();
    allocate(3'd0, 13'd0, tag_a);
    allocate(3'd0, 13'd512, tag_b);
    allocate(3'd4, 13'd512, tag_c);
    complete(tag_a, 13'd0, 3'd0, 1'b1, 2);
    complete(tag_b, 13'd0, 3'd0, 1'b1, 1);
    complete(tag_c, 13'd64, 3'd4, 1'b0, 1);
    drain(30);
    if (entry_valid[tag_a[8:0]] || entry_valid[tag_b[8:0]] || entry_valid[tag_c[8:0]])
      fail("completion without data or unsuccessful status kept its entry");

    // a repeated completion in the next cycle finds the entry free
    allocate(3'd3, 13'd0, tag_a);
    complete(tag_a, 13'd0, 3'd0, 1'b1, 2);
    complete(tag_a, 13'd0, 3'd0, 1'b1, 1);
    drain(20);
  endtask

  task automatic test_unexpected();
    int baseline;
    baseline = unexpected_total;
    allocate(3'd1, 13'd256, tag_a);
    allocate(3'd6, 13'd256, tag_b);
    complete({tag_a[13:9] + 5'd1, tag_a[8:0]}, 13'd64, 3'd0, 1'b0, 2);
    complete(tag_a ^ 14'd1, 13'd64, 3'd0, 1'b0, 2);
    complete(tag_b, 13'd256, 3'd0, 1'b0, 2);
    foreign(tag_a, 1'b0);
    foreign(tag_a, 1'b1);
    complete(tag_a, 13'd256, 3'd0, 1'b0, 2);
    drain(30);
    if (unexpected_total - baseline != 3)
      fail($sformatf("%0d unexpected completions, expected 3", unexpected_total - baseline));
    if (!entry_valid[tag_b[8:0]])
      fail("unexpected completion changed its entry");
  endtask

  task automatic test_fill();
    int stalled;
    // bank 1 kept busy by lookups, so bank 0 fills alone
    for (int index = 0; index < 300; index++)
      request(3'd0, 13'd4);
    for (int index = 0; index < 700; index++)
      foreign({5'd0, 1'b1, index[7:0]}, 1'b0);
    for (int index = 0; index < 700; index++)
      completion_queue[index].gap = 1;
    for (int index = 0; index < 700; index++)
      completion_queue[index].no_data = 1'b1;
    drain(2000);
    if (bank_free(0) != 0)
      fail($sformatf("bank 0 has %0d free entries after filling", bank_free(0)));

    // then both
    for (int index = 0; index < 600; index++)
      request(3'd1, 13'd4);
    cycles(700);
    if (live_entries() != 512)
      fail($sformatf("%0d entries live, expected 512", live_entries()));
    stalled = stalled_total;
    cycles(20);
    if (stalled_total - stalled != 20)
      fail("alloc_grant while full");

    // one free entry is offered again
    complete(live_tag(17), 13'd4, 3'd0, 1'b0, 2);
    cycles(10);
    if (!entry_valid[17])
      fail("freed entry not allocated again");
    request_queue.delete();
    cycles(3);
  endtask

  task automatic test_collision();
    int stalled;
    logic [13:0] split_tags [$];
    int picked;
    // bank 1 is full, so every allocation goes to bank 0
    picked = 0;
    for (int index = 0; index < 256 && picked < 16; index++)
      if (entry_valid[index] && entry_port[index] <= 4) begin
        if (picked < 8)
          complete(live_tag(index), entry_remaining[index], 3'd0, 1'b0, 2);
        else
          split_tags.push_back(live_tag(index));
        picked++;
      end
    drain(40);

    // write-backs on bank 0 every two cycles for eight entries in turn: after the first two, one allocation is granted
    // each time the entry in the write-back register comes round again, every 16 cycles
    for (int round = 0; round < 3; round++)
      for (int index = 0; index < 8; index++)
        complete(split_tags[index], 13'd0, 3'd0, 1'b0, 2);
    cycles(4);
    for (int index = 0; index < 8; index++)
      request(3'd2, 13'd64);
    stalled = stalled_total;
    cycles(30);
    if (request_queue.size() < 5 || request_queue.size() > 6)
      fail($sformatf("%0d of 8 allocations granted in 30 cycles into a bank busy at every edge, expected 2 or 3",
                     8 - request_queue.size()));

    // every third edge is idle
    for (int round = 0; round < 8; round++)
      complete(split_tags[round], 13'd0, 3'd0, 1'b0, 3);
    drain(200);
    if (stalled_total == stalled)
      fail("no allocation waited");

    // mixed: allocations and completions on the same bank
    for (int index = 0; index < 8; index++)
      complete(split_tags[index], entry_remaining[split_tags[index][8:0]], 3'd0, 1'b0, 2);
    for (int index = 0; index < 8; index++)
      complete(granted_tags[granted_tags.size() - 1 - index], 13'd64, 3'd0, 1'b0, 2);
    drain(200);
  endtask

  // completions for a few entries of bank 0 in turn every two cycles, fed as the driver takes them
  logic [13:0] stream_tags [8];
  int stream_count;
  int stream_left;
  int stream_sent;
  bit stream_pause;

  always @(posedge clk) begin
    if (rst_n && stream_left > 0 && !stream_pause && completion_queue.size() < 2) begin
      complete(stream_tags[stream_sent % stream_count], 13'd4, 3'd0, 1'b0, 2);
      stream_sent++;
      stream_left--;
    end
  end

  task automatic wait_grant(input int limit, output int waited);
    int count;
    count = granted_tags.size();
    waited = 0;
    while (granted_tags.size() == count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // an allocation waits at most until the entry in the write-back register is completed again, two cycles for each
  // entry in turn and two more for the write-back edge
  function automatic int held_wait_limit(input int entries);
    return 2 * entries + 2;
  endfunction

  task automatic test_busy_bank();
    int picked;
    int waited;
    int longest;
    int hits;
    int held;
    int kept;
    int frees;
    logic [13:0] staged;
    logic [13:0] in_register;
    apply_reset(3);
    cycles(2);

    // a full tracker, then eight entries of bank 0 freed
    for (int index = 0; index < 512; index++)
      request(3'd1, 13'd4096);
    drain(2000);
    picked = 0;
    for (int index = 0; index < 256 && picked < 12; index++) begin
      if (picked < 8)
        complete(live_tag(index), 13'd4096, 3'd0, 1'b0, 2);
      else
        stream_tags[picked - 8] = live_tag(index);
      picked++;
    end
    drain(40);

    // allocations while four entries in turn read and write back bank 0 at every edge
    stream_count = 4;
    stream_sent = 0;
    stream_left = 400;
    cycles(20);
    hits = staged_hits;
    held = held_hits;
    longest = 0;
    for (int round = 0; round < 3; round++) begin
      request(3'd3, 13'd256);
      wait_grant(900, waited);
      if (waited > longest)
        longest = waited;
    end
    $display("busy bank: three allocations granted, longest wait %0d cycles", longest);
    if (longest > held_wait_limit(4))
      fail($sformatf("allocation into a busy bank waited %0d cycles, limit %0d", longest, held_wait_limit(4)));
    if (held_hits == held)
      fail("no completion met the write-back register");
    staged = granted_tags[$];

    // the held entry drops out of turn, so the staged word and the next allocation wait
    in_register = 14'd0;
    kept = 0;
    for (int index = 0; index < 4; index++)
      if (stream_tags[index][7:0] == held_index[0])
        in_register = stream_tags[index];
      else
        stream_tags[kept++] = stream_tags[index];
    if (!held_valid[0] || in_register == 14'd0) begin
      fail("write-back register empty or not holding a streamed entry");
      return;
    end
    stream_count = 3;
    request(3'd0, 13'd128);
    cycles(40);
    if (request_queue.size() != 1)
      fail("allocation granted while the held entry had no completion and the staged entry none");

    // a completion of the staged entry is served from its staging register and writes the word back
    complete(staged, 13'd64, 3'd0, 1'b0, 2);
    wait_grant(40, waited);
    if (request_queue.size() != 0)
      fail("staged entry written back, allocation still waiting");
    if (staged_hits - hits != 1)
      fail($sformatf("%0d completions met a staged entry, expected 1", staged_hits - hits));
    staged = granted_tags[$];

    // the held entry in turn again
    stream_tags[3] = in_register;
    stream_count = 4;
    request(3'd2, 13'd64);
    wait_grant(40, waited);
    if (waited > held_wait_limit(4))
      fail($sformatf("allocation waited %0d cycles after the held entry was back in turn", waited));

    // a stale tag and the last completion of the held entry, which leaves the register
    frees = completion_frees;
    stream_count = 3;
    complete({in_register[13:9] + 5'd1, in_register[8:0]}, 13'd64, 3'd0, 1'b0, 2);
    complete(in_register, entry_remaining[in_register[8:0]], 3'd0, 1'b0, 2);
    cycles(30);
    if (completion_frees != frees + 1 || held_valid[0] && held_index[0] == in_register[7:0])
      fail("held entry not freed by its last completion");
    if (stream_left == 0)
      fail("completion stream ended before the held cases");

    // the rest of the stream, then every entry completes from its word in the SRAM
    drain(1000);
    stream_left = 0;
    for (int index = 0; index < 3; index++)
      complete(stream_tags[index], entry_remaining[stream_tags[index][8:0]], 3'd0, 1'b0, 2);
    complete(staged, entry_remaining[staged[8:0]], 3'd0, 1'b0, 2);
    drain(40);
    if (entry_valid[staged[8:0]])
      fail("staged entry not freed");
    $display("busy bank: %0d completions met the write-back register, %0d updates held", held_hits - held,
             held_updates);
  endtask

  // random completions of fresh entries while bank 0 is kept busy, with pauses in which staged entries are written
  task automatic test_staged_random(input int count);
    int waited;
    int picked;
    int choice;
    logic [13:0] tag;
    apply_reset(3);
    cycles(2);
    for (int index = 0; index < 200; index++)
      request(3'd2, 13'd4096);
    drain(1000);
    picked = 0;
    for (int index = 0; index < 256 && picked < 4; index++)
      if (entry_valid[index]) begin
        stream_tags[picked] = live_tag(index);
        picked++;
      end
    stream_sent = 0;
    stream_count = 4;
    stream_left = 100000;
    stream_pause = 1'b0;
    for (int step = 0; step < count; step++) begin
      stream_pause = $urandom_range(0, 7) == 0;
      request($urandom_range(0, 4), 4 * $urandom_range(0, 64));
      wait_grant(40, waited);
      if (waited >= 40) begin
        fail("allocation not granted within 40 cycles");
        break;
      end
      tag = granted_tags[$];
      choice = $urandom_range(0, 5);
      if (choice == 0)
        complete(tag, entry_remaining[tag[8:0]], 3'd0, 1'b0, 2);
      else if (choice == 1)
        complete(tag, 4 * $urandom_range(0, 64), 3'd0, 1'b0, 2);
      else if (choice == 2)
        complete(tag, 13'd0, 3'd0, 1'b1, 2);
      else if (choice == 3)
        complete({tag[13:9] + 5'd1, tag[8:0]}, 13'd16, 3'd0, 1'b0, 2);
      else if (choice == 4)
        complete(tag, 13'd16, 3'd2, 1'b0, 2);
      cycles($urandom_range(0, 6));
    end
    stream_left = 0;
    stream_pause = 1'b0;
    drain(400);
  endtask

  task automatic test_random(input int count);
    for (int step = 0; step < count; step++) begin
      int choice;
      int index;
      choice = $urandom_range(0, 9);
      index = $urandom_range(0, 511);
      if (choice < 3 && live_entries() + request_queue.size() < 500) begin
        request(($urandom_range(0, 15) == 0) ? 3'd5 + $urandom_range(0, 2) : $urandom_range(0, 4), 4 * $urandom_range(0, 64));
      end else if (choice < 8) begin
        int start;
        start = index;
        for (int probe = 0; probe < 512 && !entry_valid[index]; probe++)
          index = (start + probe) % 512;
        complete(entry_valid[index] ? live_tag(index) : index, 4 * $urandom_range(0, 40), ($urandom_range(0, 7) == 0) ? 3'd1 : 3'd0, $urandom_range(0, 7) == 0, $urandom_range(1, 3));
      end else if (choice < 9) begin
        complete($urandom, 13'd16, 3'd0, 1'b0, 1);
      end else begin
        foreign($urandom, $urandom_range(0, 1));
      end
      if (completion_queue.size() > 6 || request_queue.size() > 4)
        cycles($urandom_range(1, 6));
    end
    drain(2000);
  endtask

  task automatic test_ageing();
    int baseline;
    int early;
    baseline = aged_total;
    epoch_shift = 5'd4;
    apply_reset(4);
    cycles(2);

    // same indices in both banks, so the two scans meet
    for (int index = 0; index < 24; index++)
      request(3'd0, 13'd256);
    drain(200);

    // a completion within one epoch is still tracked
    early = completion_frees;
    complete(granted_tags[0], 13'd256, 3'd0, 1'b0, 1);
    complete(granted_tags[1], 13'd128, 3'd0, 1'b0, 2);
    drain(20);
    if (completion_frees - early != 1)
      fail("early completion not tracked");

    // a late completion is unexpected
    cycles(1200);
    expect_all_aged = 1'b1;
    for (int index = 1; index < 24; index++)
      complete(granted_tags[index], 13'd128, 3'd0, 1'b0, 2);
    drain(200);
    expect_all_aged = 1'b0;
    if (aged_total - baseline != 23)
      fail($sformatf("%0d entries freed by age, expected 23", aged_total - baseline));
    if (pending_aged != 0)
      fail($sformatf("%0d aged entries not accounted for", pending_aged));
    epoch_shift = 5'd24;
  endtask

  task automatic test_scan_meets_lookup();
    int baseline;
    epoch_shift = 5'd4;
    apply_reset(3);
    allocate(3'd2, 13'd64, tag_a);
    if (tag_a[8:0] != 9'd0)
      fail("first allocation after reset not at entry 0");

    // look the entry up in the cycle in which the scan frees it
    baseline = unexpected_total;
    cycles(40);
    while (!scan_reads_first)
      @(posedge clk);
    expect_all_aged = 1'b1;
    complete(tag_a, 13'd64, 3'd0, 1'b0, 1);
    drain(20);
    expect_all_aged = 1'b0;
    if (unexpected_total - baseline != 1 || pending_aged != 0 || entry_valid[0])
      fail("completion met by the age scan was not unexpected");
    epoch_shift = 5'd24;
  endtask

  task automatic test_random_ageing(input int count);
    epoch_shift = 5'd5;
    apply_reset(3);
    test_random(count);

    // everything left must age out
    cycles(1200);
    expect_all_aged = 1'b1;
    for (int index = 0; index < 512; index++)
      if (entry_valid[index])
        complete(live_tag(index), 13'd0, 3'd0, 1'b1, 1);
    drain(800);
    expect_all_aged = 1'b0;

    // entries with a bad return port answer every probe as unexpected
    for (int index = 0; index < 512; index++)
      if (entry_valid[index] && entry_port[index] > 4 && pending_aged > 0) begin
        entry_valid[index] = 1'b0;
        pending_aged--;
      end
    if (live_entries() != 0 || pending_aged != 0)
      fail($sformatf("%0d entries live and %0d aged entries unaccounted after ageing", live_entries(), pending_aged));
    epoch_shift = 5'd24;
  endtask

  task automatic test_reset();
    int baseline;
    // reset in the middle of traffic
    for (int index = 0; index < 200; index++)
      request(3'd3, 13'd64);
    cycles(150);
    for (int index = 0; index < 20; index++)
      complete(live_tag(2 * index + 1), 13'd16, 3'd0, 1'b0, 2);
    cycles(7);
    apply_reset(3);

    // first cycle after reset
    request(3'd1, 13'd32);
    drain(40);
    baseline = unexpected_total;
    for (int index = 0; index < 512; index++)
      if (!entry_valid[index])
        complete({epoch_now[4:0], index[8:0]}, 13'd0, 3'd0, 1'b1, 1);
    drain(800);
    if (unexpected_total - baseline != 511)
      fail($sformatf("%0d unexpected after reset, expected 511", unexpected_total - baseline));
  endtask

  // watchdog
  initial begin
    #200000;
    $display("FAIL: watchdog");
    $finish;
  end

  initial begin
    errors = 0;
    checks = 0;
    aged_total = 0;
    unexpected_total = 0;
    completion_frees = 0;
    update_total = 0;
    stalled_total = 0;
    staged_hits = 0;
    longest_ready_wait = 0;
    stream_left = 0;
    stream_sent = 0;
    stream_count = 4;
    held_hits = 0;
    held_updates = 0;
    stream_pause = 1'b0;
    expect_all_aged = 1'b0;
    clear_model();
    apply_reset(4);
    cycles(2);

    phase_errors = errors;
    test_single();
    $display("single completion: %0d errors", errors - phase_errors);
    phase_errors = errors;
    test_split();
    $display("split completions: %0d errors", errors - phase_errors);
    phase_errors = errors;
    test_no_data_and_status();
    $display("no data and unsuccessful status: %0d errors", errors - phase_errors);
    phase_errors = errors;
    test_unexpected();
    $display("unexpected completions: %0d errors", errors - phase_errors);
    phase_errors = errors;
    test_fill();
    $display("fill one bank and both: %0d errors", errors - phase_errors);
    phase_errors = errors;
    test_collision();
    $display("allocation against reads and write-backs: %0d errors", errors - phase_errors);
    phase_errors = errors;
    test_busy_bank();
    $display("allocation into a bank busy at every edge, staged and held entries: %0d errors", errors - phase_errors);
    phase_errors = errors;
    test_staged_random(600);
    $display("random completions of staged entries: %0d errors", errors - phase_errors);
    phase_errors = errors;
    apply_reset(2);
    test_random(4000);
    $display("random traffic: %0d errors", errors - phase_errors);
    phase_errors = errors;
    test_ageing();
    $display("ageing: %0d errors", errors - phase_errors);
    phase_errors = errors;
    test_scan_meets_lookup();
    $display("scan frees an entry while it is looked up: %0d errors", errors - phase_errors);
    phase_errors = errors;
    test_random_ageing(4000);
    $display("random traffic with ageing: %0d errors", errors - phase_errors);
    phase_errors = errors;
    test_reset();
    $display("reset in traffic: %0d errors", errors - phase_errors);

    $display("%0d cycles checked, %0d completion frees, %0d write-backs, %0d unexpected, %0d aged, %0d stalled requests", checks, completion_frees, update_total, unexpected_total, aged_total, stalled_total);
    $display("%0d completions met a staged entry, %0d met a held one, longest wait with a bank ready %0d cycles", staged_hits,
             held_hits, longest_ready_wait);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
