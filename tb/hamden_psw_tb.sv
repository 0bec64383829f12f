`timescale 1ns/1ps

module hamden_psw_tb;

  import psw_model_pkg::*;

  localparam logic [15:0] MARKER = 16'hB5A5;
  localparam int RECEIVE_HDR = HDR_QUEUE_DEPTH;
  localparam int RECEIVE_DATA [3] = '{48, 16, 64};

  // an asserted reset reaches the flops through the synchronizer and two registers, so outputs are judged idle
  // from the fourth edge of their clock
  localparam int RESET_ENTRY_EDGES = 3;

  // the station sees the fall of a partner's ready and routes a header some edges after they reach its pins, so a TLP
  // whose header arrives up to this many cycles after the fall may still go with those accepted before it
  localparam int ACCEPT_MARGIN = 6;

  // fab_out_ready reaches the port through the top's lane pipeline flops and the words return through them, so a
  // lane's words can go on for four cycles after the fall of ready, against one on a link
  localparam int LANE_READY_EDGES = 4;

  // constructors are static methods, so that verilator calls them instead of copying them into every caller
  class tlp_c;
    logic [255:0] header;
    int dest;
    bit cut;
    int cut_at;
    int cut_cycles;
    int stop_at;
    int eop_at;
    bit eop_missing;
    bit eop_on_header;
    bit age_race;
    int fault_at;
    tlp_c inner;
    longint order;
    longint sent_at;

    static int unsigned random_state = 1;
    static bit [13:0] next_tag = 0;

    static function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    static function string stream_name(int index, bit outbound);
      string direction;
      if (index < 4) begin
        direction = outbound ? "tx" : "rx";
        return $sformatf("link%0d_%s", index, direction);
      end
      direction = outbound ? "out" : "in";
      return $sformatf("fab%0d_%s", index - 4, direction);
    endfunction
    static function tlp_c new_tlp(logic [7:0] fmt, int length, logic [15:0] requester, logic [7:0] requester_seg,
                                     logic [7:0] destination_seg);
      tlp_c packet = new;
      logic [255:0] header = '0;
      header[7:0] = fmt;
      header[17:8] = 10'(length);
      header[20:18] = 3'(next_random());
      header[47:32] = requester;
      header[61:48] = next_tag;
      header[71:64] = requester_seg;
      header[79:72] = destination_seg;
      header[127:112] = 16'(next_random());
      header[207:200] = 8'(next_random());
      next_tag++;
      packet.header = header;
      packet.dest = 0;
      packet.cut = 0;
      packet.cut_at = 1;
      packet.cut_cycles = 12;
      packet.stop_at = 0;
      packet.eop_at = 0;
      packet.eop_missing = 0;
      packet.eop_on_header = 0;
      packet.age_race = 0;
      packet.fault_at = 0;
      packet.inner = null;
      packet.sent_at = -1;
      return packet;
    endfunction

    static function tlp_c memory_write(logic [15:0] requester, logic [7:0] requester_seg, logic [7:0] destination_seg,
                                          logic [63:0] addr, int length);
      tlp_c packet = new_tlp(8'h60, length, requester, requester_seg, destination_seg);
      packet.header[191:128] = addr;
      return packet;
    endfunction

    static function tlp_c memory_read(logic [15:0] requester, logic [7:0] requester_seg, logic [7:0] destination_seg,
                                         logic [63:0] addr, int length);
      tlp_c packet = new_tlp(8'h20, length, requester, requester_seg, destination_seg);
      packet.header[191:128] = addr;
      return packet;
    endfunction

    static function tlp_c config_request(logic [7:0] fmt, logic [15:0] requester, logic [7:0] requester_seg,
                                            logic [7:0] destination_seg, logic [15:0] target);
      tlp_c packet = new_tlp(fmt, 1, requester, requester_seg, destination_seg);
      packet.header[95:80] = target;
      packet.header[139:128] = 12'(next_random());
      return packet;
    endfunction

    static function tlp_c completion(logic [15:0] requester, logic [7:0] requester_seg, logic [13:0] request_tag,
                                        logic [15:0] completer, logic [2:0] status, int length, int byte_count);
      tlp_c packet = new_tlp(length > 0 ? 8'h4A : 8'h0A, length, requester, requester_seg, requester_seg);
      packet.header[61:48] = request_tag;
      packet.header[95:80] = completer;
      packet.header[98:96] = status;
      packet.header[111:100] = 12'(byte_count);
      return packet;
    endfunction

    static function tlp_c message(int subfield, int length, logic [15:0] requester, logic [7:0] requester_seg,
                                     logic [7:0] destination_seg, logic [15:0] target, logic [63:0] addr);
      tlp_c packet = new_tlp((length > 0 ? 8'h70 : 8'h30) | 8'(subfield), length, requester, requester_seg,
                             destination_seg);
      packet.header[95:80] = target;
      if (subfield == 1)
        packet.header[191:128] = addr;
      return packet;
    endfunction
  endclass

  // an array of queues indexed by a variable loses push_back, pop_front and delete in verilator 5.046, which
  // applies them to a stale copy, so every indexed queue of the bench sits in an object of its own
  class list_c #(type T = int);
    T items [$];

    function void push(T item);
      items.push_back(item);
    endfunction

    function T pop();
      return items.pop_front();
    endfunction

    function void remove(int index);
      items.delete(index);
    endfunction

    function void clear();
      items.delete();
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  class expect_c;
    int serial;
    int source;
    int dest;
    int cls;
    int words;
    int cut;
    int sibling;
    logic [255:0] header;
    bit ro;
    bit ido;
    bit ep;
    bit lossable;
    bit delivered;
    bit alternative;
    bit has_other;
    logic [255:0] other_header;
    logic [15:0] requester;
    longint created;
  endclass

  class release_c;
    longint due;
    int cls;
    int words;
  endclass

  class axi_access_c;
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0] strobe;
    int mode;
    bit error;
    logic [31:0] expected;
    logic [31:0] result;
    logic [1:0] resp;
    bit done;
    int ready_delay;

    static axi_access_c queue [$];

    static function axi_access_c post(bit write, logic [15:0] addr, logic [31:0] data, logic [3:0] strobe, int mode);
      axi_access_c access = new;
      access.write = write;
      access.addr = addr;
      access.data = data;
      access.strobe = strobe;
      access.mode = mode;
      access.done = 0;
      access.ready_delay = 0;
      queue.push_back(access);
      return access;
    endfunction
  endclass

  class response_c;
    longint due;
    tlp_c packet;
  endclass

  // clocks and resets
  logic clk = 0;
  logic axi_clk = 0;
  logic rst_n = 1;
  logic axi_rst_n = 1;
  real period_ns = 1.0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // link rx 0 to 3 and inbound lanes 4 to 7
  logic in_valid [8];
  logic in_sop [8];
  logic in_eop [8];
  logic [255:0] in_data [8];
  logic [1:0] in_class [8];
  logic [1:0] in_dest [8];
  logic in_active [8];
  wire in_ready [8];
  wire [2:0] in_hdr_credit [8];
  wire [2:0] in_data_credit [8];

  // link tx 0 to 3 and outbound lanes 4 to 7
  wire out_valid [8];
  wire out_sop [8];
  wire out_eop [8];
  wire [255:0] out_data [8];
  wire [1:0] out_class [8];
  wire out_active [8];
  logic out_ready [8];
  logic [2:0] out_hdr_credit [8];
  logic [2:0] out_data_credit [8];

  logic s_axi_awvalid = 0;
  wire s_axi_awready;
  logic [15:0] s_axi_awaddr = 0;
  logic s_axi_wvalid = 0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 0;
  wire s_axi_bvalid;
  logic s_axi_bready = 0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  wire s_axi_arready;
  logic [15:0] s_axi_araddr = 0;
  wire s_axi_rvalid;
  logic s_axi_rready = 0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire irq;
  wire [53:0] scan_out;


  hamden_psw dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .link0_rx_valid(in_valid[0]),
    .link0_rx_sop(in_sop[0]),
    .link0_rx_eop(in_eop[0]),
    .link0_rx_data(in_data[0]),
    .link0_rx_active(in_active[0]),
    .link0_rx_ready(in_ready[0]),
    .link0_rx_hdr_credit(in_hdr_credit[0]),
    .link0_rx_data_credit(in_data_credit[0]),
    .link0_tx_valid(out_valid[0]),
    .link0_tx_sop(out_sop[0]),
    .link0_tx_eop(out_eop[0]),
    .link0_tx_data(out_data[0]),
    .link0_tx_active(out_active[0]),
    .link0_tx_ready(out_ready[0]),
    .link0_tx_hdr_credit(out_hdr_credit[0]),
    .link0_tx_data_credit(out_data_credit[0]),
    .link1_rx_valid(in_valid[1]),
    .link1_rx_sop(in_sop[1]),
    .link1_rx_eop(in_eop[1]),
    .link1_rx_data(in_data[1]),
    .link1_rx_active(in_active[1]),
    .link1_rx_ready(in_ready[1]),
    .link1_rx_hdr_credit(in_hdr_credit[1]),
    .link1_rx_data_credit(in_data_credit[1]),
    .link1_tx_valid(out_valid[1]),
    .link1_tx_sop(out_sop[1]),
    .link1_tx_eop(out_eop[1]),
    .link1_tx_data(out_data[1]),
    .link1_tx_active(out_active[1]),
    .link1_tx_ready(out_ready[1]),
    .link1_tx_hdr_credit(out_hdr_credit[1]),
    .link1_tx_data_credit(out_data_credit[1]),
    .link2_rx_valid(in_valid[2]),
    .link2_rx_sop(in_sop[2]),
    .link2_rx_eop(in_eop[2]),
    .link2_rx_data(in_data[2]),
    .link2_rx_active(in_active[2]),
    .link2_rx_ready(in_ready[2]),
    .link2_rx_hdr_credit(in_hdr_credit[2]),
    .link2_rx_data_credit(in_data_credit[2]),
    .link2_tx_valid(out_valid[2]),
    .link2_tx_sop(out_sop[2]),
    .link2_tx_eop(out_eop[2]),
    .link2_tx_data(out_data[2]),
    .link2_tx_active(out_active[2]),
    .link2_tx_ready(out_ready[2]),
    .link2_tx_hdr_credit(out_hdr_credit[2]),
    .link2_tx_data_credit(out_data_credit[2]),
    .link3_rx_valid(in_valid[3]),
    .link3_rx_sop(in_sop[3]),
    .link3_rx_eop(in_eop[3]),
    .link3_rx_data(in_data[3]),
    .link3_rx_active(in_active[3]),
    .link3_rx_ready(in_ready[3]),
    .link3_rx_hdr_credit(in_hdr_credit[3]),
    .link3_rx_data_credit(in_data_credit[3]),
    .link3_tx_valid(out_valid[3]),
    .link3_tx_sop(out_sop[3]),
    .link3_tx_eop(out_eop[3]),
    .link3_tx_data(out_data[3]),
    .link3_tx_active(out_active[3]),
    .link3_tx_ready(out_ready[3]),
    .link3_tx_hdr_credit(out_hdr_credit[3]),
    .link3_tx_data_credit(out_data_credit[3]),
    .fab0_in_valid(in_valid[4]),
    .fab0_in_sop(in_sop[4]),
    .fab0_in_eop(in_eop[4]),
    .fab0_in_class(in_class[4]),
    .fab0_in_dest(in_dest[4]),
    .fab0_in_data(in_data[4]),
    .fab0_in_active(in_active[4]),
    .fab0_in_ready(in_ready[4]),
    .fab0_in_hdr_credit(in_hdr_credit[4]),
    .fab0_in_data_credit(in_data_credit[4]),
    .fab0_out_valid(out_valid[4]),
    .fab0_out_sop(out_sop[4]),
    .fab0_out_eop(out_eop[4]),
    .fab0_out_class(out_class[4]),
    .fab0_out_data(out_data[4]),
    .fab0_out_active(out_active[4]),
    .fab0_out_ready(out_ready[4]),
    .fab0_out_hdr_credit(out_hdr_credit[4]),
    .fab0_out_data_credit(out_data_credit[4]),
    .fab1_in_valid(in_valid[5]),
    .fab1_in_sop(in_sop[5]),
    .fab1_in_eop(in_eop[5]),
    .fab1_in_class(in_class[5]),
    .fab1_in_dest(in_dest[5]),
    .fab1_in_data(in_data[5]),
    .fab1_in_active(in_active[5]),
    .fab1_in_ready(in_ready[5]),
    .fab1_in_hdr_credit(in_hdr_credit[5]),
    .fab1_in_data_credit(in_data_credit[5]),
    .fab1_out_valid(out_valid[5]),
    .fab1_out_sop(out_sop[5]),
    .fab1_out_eop(out_eop[5]),
    .fab1_out_class(out_class[5]),
    .fab1_out_data(out_data[5]),
    .fab1_out_active(out_active[5]),
    .fab1_out_ready(out_ready[5]),
    .fab1_out_hdr_credit(out_hdr_credit[5]),
    .fab1_out_data_credit(out_data_credit[5]),
    .fab2_in_valid(in_valid[6]),
    .fab2_in_sop(in_sop[6]),
    .fab2_in_eop(in_eop[6]),
    .fab2_in_class(in_class[6]),
    .fab2_in_dest(in_dest[6]),
    .fab2_in_data(in_data[6]),
    .fab2_in_active(in_active[6]),
    .fab2_in_ready(in_ready[6]),
    .fab2_in_hdr_credit(in_hdr_credit[6]),
    .fab2_in_data_credit(in_data_credit[6]),
    .fab2_out_valid(out_valid[6]),
    .fab2_out_sop(out_sop[6]),
    .fab2_out_eop(out_eop[6]),
    .fab2_out_class(out_class[6]),
    .fab2_out_data(out_data[6]),
    .fab2_out_active(out_active[6]),
    .fab2_out_ready(out_ready[6]),
    .fab2_out_hdr_credit(out_hdr_credit[6]),
    .fab2_out_data_credit(out_data_credit[6]),
    .fab3_in_valid(in_valid[7]),
    .fab3_in_sop(in_sop[7]),
    .fab3_in_eop(in_eop[7]),
    .fab3_in_class(in_class[7]),
    .fab3_in_dest(in_dest[7]),
    .fab3_in_data(in_data[7]),
    .fab3_in_active(in_active[7]),
    .fab3_in_ready(in_ready[7]),
    .fab3_in_hdr_credit(in_hdr_credit[7]),
    .fab3_in_data_credit(in_data_credit[7]),
    .fab3_out_valid(out_valid[7]),
    .fab3_out_sop(out_sop[7]),
    .fab3_out_eop(out_eop[7]),
    .fab3_out_class(out_class[7]),
    .fab3_out_data(out_data[7]),
    .fab3_out_active(out_active[7]),
    .fab3_out_ready(out_ready[7]),
    .fab3_out_hdr_credit(out_hdr_credit[7]),
    .fab3_out_data_credit(out_data_credit[7]),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in(54'd0),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  longint watchdog_cycles = 100000;
  psw_model model;
  psw_model previous;
  longint config_window_end = -1;
  bit clk_domain_reset = 1;
  bit ignore_outputs = 0;
  int reset_edges = 0;
  bit reset_reported = 0;
  bit finished = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned random_next();
    return tlp_c::next_random();
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // senders
  int sender_hdr [8][3];
  int sender_data [8][3];
  bit sender_busy [8];
  tlp_c sender_tlp [8];
  int sender_index [8];
  list_c #(tlp_c) sender_queue [8][3];
  list_c #(tlp_c) sender_incoming [8];
  int sender_inactive [8];
  longint quiet_from [8];
  longint quiet_until [8];
  bit sender_paused [8];
  bit sender_faulted [8];
  bit credit_loose [8];

  // a sender with a credit lag adds each data credit to its count that many cycles late
  localparam int LAG_SLOTS = 64;
  int credit_lag [8];
  int lagged_data [8][3][LAG_SLOTS];
  longint push_order = 0;
  int next_serial = 1;

  // partners of the station's senders
  int partner_cap_hdr [8][3];
  int partner_cap_data [8][3];
  int partner_occ_hdr [8][3];
  int partner_occ_data [8][3];
  int partner_out_hdr [8][3];
  int partner_out_data [8][3];
  bit partner_hold [8][3];
  bit partner_withhold [8];
  int partner_delay [8];
  int partner_every [8];
  list_c #(release_c) partner_releases [8];
  bit receive_busy [8];
  list_c #(logic [255:0]) receive_words [8];
  int receive_expect [8];
  int receive_class [8];
  longint receive_start [8];
  longint ready_fell [8];
  longint lossy_until [8];
  // TLPs of each stream that a partner reset may have discarded and that never arrived
  int unsigned lost_tlps [8];
  int unsigned cut_counted [8];

  // scoreboard
  expect_c pending [longint];
  expect_c race_records [$];
  bit discarded [8][int];
  list_c #(expect_c) flow [8][8];
  int delivered = 0;
  int delivered_flow [8][8];
  bit arrived [int];
  longint left_at [int];
  longint arrival [longint];
  bit bench_idle = 1;
  int missing = 0;
  bit report_missing = 0;
  int traffic_phase = 0;
  longint mark_start = -1;
  longint mark_end = -1;

  // measurement
  longint words_in [8];
  longint headers_in [8];
  longint words_out [8];
  longint headers_out [8];
  bit latency_probe = 0;
  int latency_worst = 0;
  int latency_last = 0;

  // endpoints behind the links and the fabric
  bit respond_enable [4];
  bit respond_hold [4];
  int respond_delay [4];
  int respond_split [4];
  list_c #(response_c) responses [4];
  list_c #(logic [255:0]) request_log [4];
  bit fabric_respond [4];
  int fabric_lane [4];
  list_c #(response_c) fabric_responses [4];

  function automatic string stream_name(int index, bit outbound);
    return tlp_c::stream_name(index, outbound);
  endfunction

  // TLP construction
  function automatic tlp_c memory_write(logic [15:0] requester, logic [7:0] requester_seg, logic [7:0] destination_seg,
                                          logic [63:0] addr, int length);
    return tlp_c::memory_write(requester, requester_seg, destination_seg, addr, length);
  endfunction

  function automatic tlp_c memory_read(logic [15:0] requester, logic [7:0] requester_seg, logic [7:0] destination_seg,
                                         logic [63:0] addr, int length);
    return tlp_c::memory_read(requester, requester_seg, destination_seg, addr, length);
  endfunction

  function automatic tlp_c config_request(logic [7:0] fmt, logic [15:0] requester, logic [7:0] requester_seg,
                                            logic [7:0] destination_seg, logic [15:0] target);
    return tlp_c::config_request(fmt, requester, requester_seg, destination_seg, target);
  endfunction

  function automatic tlp_c completion(logic [15:0] requester, logic [7:0] requester_seg, logic [13:0] request_tag,
                                        logic [15:0] completer, logic [2:0] status, int length, int byte_count);
    return tlp_c::completion(requester, requester_seg, request_tag, completer, status, length, byte_count);
  endfunction

  function automatic tlp_c message(int subfield, int length, logic [15:0] requester, logic [7:0] requester_seg,
                                     logic [7:0] destination_seg, logic [15:0] target, logic [63:0] addr);
    return tlp_c::message(subfield, length, requester, requester_seg, destination_seg, target, addr);
  endfunction

  // completions of a request as the completer sends them
  function automatic void answer(logic [255:0] request, int split, logic [15:0] completer, ref tlp_c answers [$]);
    int remaining;
    int chunk;
    answers.delete();
    if (kind(request) == KIND_CONFIG0 || kind(request) == KIND_CONFIG1) begin
      if (has_data(request))
        answers.push_back(completion(requester_id(request), requester_segment(request), tag(request), completer, 0, 0, 0));
      else
        answers.push_back(completion(requester_id(request), requester_segment(request), tag(request), completer, 0, 1, 4));
      return;
    end
    remaining = length_dw(request) == 0 ? 1 : length_dw(request);
    while (remaining > 0) begin
      chunk = remaining < split ? remaining : split;
      answers.push_back(completion(requester_id(request), requester_segment(request), tag(request), completer, 0,
                                   chunk, 4 * remaining));
      remaining -= chunk;
    end
  endfunction

  function automatic void send(int source, tlp_c packet);
    packet.order = push_order++;
    sender_incoming[source].push(packet);
  endfunction

  function automatic void send_lane(int lane, int dest, tlp_c packet);
    packet.dest = dest;
    send(4 + lane, packet);
  endfunction

  function automatic int queued(int source);
    int total = sender_incoming[source].size() + (sender_busy[source] ? 1 : 0);
    for (int c = 0; c < 3; c++)
      total += sender_queue[source][c].size();
    return total;
  endfunction

  // scoreboard
  function automatic longint record_key(int serial_number, int dest);
    return longint'(serial_number) * 8 + dest;
  endfunction

  function automatic expect_c add_record(int source, int dest, logic [255:0] header, int cut, bit ep);
    expect_c record = new;
    record.serial = int'(serial(header));
    record.source = source;
    record.dest = dest;
    record.cls = traffic_class(header);
    record.words = words(header);
    record.cut = cut;
    record.sibling = -1;
    record.header = header;
    record.ro = header[22];
    record.ido = header[23];
    record.ep = ep;
    record.lossable = cycle <= lossy_until[dest];
    record.alternative = 0;
    record.has_other = 0;
    record.requester = requester_id(header);
    record.created = cycle;
    if (pending.exists(record_key(record.serial, dest)))
      fail($sformatf("bench: serial %0d routed twice to %s", record.serial, stream_name(dest, 1)));
    pending[record_key(record.serial, dest)] = record;
    flow[source][dest].push(record);
    return record;
  endfunction

  function automatic void remove_record(expect_c record);
    pending.delete(record_key(record.serial, record.dest));
    for (int i = 0; i < flow[record.source][record.dest].size(); i++)
      if (flow[record.source][record.dest].items[i] == record) begin
        flow[record.source][record.dest].remove(i);
        break;
      end
  endfunction

  // a header enters the station on stream source
  function automatic void accept(int source, tlp_c packet);
    logic [255:0] header = packet.header;
    int cut = packet.cut ? packet.cut_at : packet.eop_on_header ? 1 : packet.stop_at > 0 ? packet.stop_at
              : packet.eop_at > 0 ? packet.eop_at + 1 : packet.fault_at > 0 ? packet.fault_at : 1000;
    bit ep = packet.cut | packet.eop_missing | packet.eop_on_header | packet.stop_at > 0 | packet.eop_at > 0;
    int dests [$];
    logic [255:0] routed;
    expect_c first;
    expect_c second;
    int index;
    bit race;
    if (source >= 4) begin
      model.lane_tlps[source - 4]++;
      void'(add_record(source, packet.dest, header, cut, ep));
      return;
    end
    model.event_count(source, COUNT_RECEIVED);
    if (packet.eop_missing || packet.eop_on_header || packet.fault_at > 0 || packet.stop_at > 0 || packet.eop_at > 0)
      model.event_count(source, COUNT_FRAMING);
    model.age_entries(cycle);
    race = 0;
    if (model.tracked(source, model.ingress_header(source, header))) begin
      index = int'(tag(header) & 14'h1FF);
      race = model.age_uncertain(source, index, cycle);
      if (race && !packet.age_race)
        fail($sformatf("bench: completion for entry %0d of port %0d sent inside its ageing window", index, source));
    end
    model.route(source, header);
    case (model.route_drop)
      DROP_TERMINATED: model.event_count(source, COUNT_TERMINATED);
      DROP_FRAMING: model.event_count(source, COUNT_FRAMING);
      DROP_UNEXPECTED: model.event_count(source, COUNT_UNEXPECTED);
      default: ;
    endcase
    if (model.route_drop != DROP_NONE)
      return;
    dests = model.route_dest;
    routed = model.route_header;
    if (model.route_tracked)
      model.complete(source, header);
    if (cycle <= config_window_end && dests.size() == 1 && !model.route_tracked) begin
      previous.route(source, header);
      if (previous.route_drop == DROP_NONE && previous.route_dest.size() == 1
          && (previous.route_dest[0] != dests[0] || previous.route_header != routed)) begin
        first = add_record(source, dests[0] == FABRIC ? 4 + source : dests[0], routed, cut, ep);
        if (previous.route_dest[0] != dests[0]) begin
          second = add_record(source, previous.route_dest[0] == FABRIC ? 4 + source : previous.route_dest[0],
                              previous.route_header, cut, ep);
          first.sibling = second.dest;
          second.sibling = first.dest;
          second.alternative = 1;
        end else begin
          first.has_other = 1;
          first.other_header = previous.route_header;
        end
        first.alternative = 1;
        return;
      end
    end
    foreach (dests[i]) begin
      first = add_record(source, dests[i] == FABRIC ? 4 + source : dests[i], routed, cut, ep);
      if (race) begin
        first.lossable = 1;
        race_records.push_back(first);
      end
    end
  endfunction

  // a port presents its two oldest posted requests to the switch, and a completion with ro passes only those not yet
  // presented. One received 20 cycles before the completion is taken as presented
  function automatic bit presented(expect_c posted, expect_c later);
    int ahead = 0;
    if (posted.source >= 4 || later.created < posted.created + 20)
      return 0;
    for (int d = 0; d < 8; d++)
      foreach (flow[posted.source][d].items[i])
        if (flow[posted.source][d].items[i].cls == CLASS_P && flow[posted.source][d].items[i].serial < posted.serial)
          ahead++;
    return ahead < 2;
  endfunction

  // ido lets a TLP pass only on an inbound lane, and only posted requests of one requester that differs from its own
  // requester id, or from its completer id in target_id when it is a completion
  function automatic void check_order(expect_c record);
    expect_c older;
    expect_c lost [$];
    expect_c passed [$];
    bit allowed;
    logic [15:0] passing_id = record.cls == CLASS_CPL ? record.header[95:80] : record.requester;
    foreach (flow[record.source][record.dest].items[i]) begin
      older = flow[record.source][record.dest].items[i];
      if (older.serial >= record.serial)
        break;
      if (older.alternative)
        continue;
      if (older.cls == record.cls) begin
        if (older.lossable)
          lost.push_back(older);
        else
          fail($sformatf("%s: serial %0d (class %0d) from %s overtook serial %0d of the same class",
                         stream_name(record.dest, 1), record.serial, record.cls, stream_name(record.source, 0),
                         older.serial));
      end else if (older.cls == CLASS_P) begin
        passed.push_back(older);
      end
    end

    allowed = record.ro && record.cls == CLASS_CPL;
    if (!allowed && record.ido && record.source >= 4 && passed.size() > 0) begin
      allowed = passed[0].requester != passing_id;
      foreach (passed[i])
        if (passed[i].requester != passed[0].requester)
          allowed = 0;
    end
    foreach (passed[i])
      if (!allowed || (record.ro && record.cls == CLASS_CPL && presented(passed[i], record))) begin
        if (passed[i].lossable)
          lost.push_back(passed[i]);
        else
          fail($sformatf("%s: serial %0d (class %0d) from %s passed the older posted serial %0d",
                         stream_name(record.dest, 1), record.serial, record.cls, stream_name(record.source, 0),
                         passed[i].serial));
      end
    foreach (lost[i]) begin
      lost_tlps[lost[i].dest]++;
      remove_record(lost[i]);
    end
  endfunction

  function automatic void endpoint_request(int port, logic [255:0] header);
    tlp_c answers [$];
    response_c response;
    request_log[port].push(header);
    if (!respond_enable[port])
      return;
    answer(header, respond_split[port], {8'hC0 + 8'(port), 8'h00}, answers);
    foreach (answers[i]) begin
      response = new;
      response.due = cycle + respond_delay[port];
      response.packet = answers[i];
      responses[port].push(response);
    end
  endfunction

  function automatic void fabric_request(int port, logic [255:0] header);
    tlp_c answers [$];
    response_c response;
    if (!fabric_respond[port])
      return;
    answer(header, 8, 16'hF000, answers);
    foreach (answers[i]) begin
      response = new;
      response.due = cycle + 4;
      response.packet = answers[i];
      response.packet.dest = port;
      fabric_responses[port].push(response);
    end
  endfunction

  // a whole TLP left the station on stream dest
  function automatic void output_check(int dest, logic [255:0] received [$]);
    logic [255:0] header = received[0];
    logic [255:0] expected;
    logic [255:0] alternate;
    logic [255:0] word;
    bit allocates = 0;
    bit allocates_alternate = 0;
    bit matched;
    expect_c record;
    longint key;
    if (header[255:240] != MARKER) begin
      fail($sformatf("%s: TLP without the bench marker, header %h", stream_name(dest, 1), header));
      return;
    end
    key = record_key(int'(serial(header)), dest);
    if (discarded[dest].exists(int'(serial(header)))) begin
      fail($sformatf("%s: serial %0d was cut by the fall of ready and sent again", stream_name(dest, 1),
                     serial(header)));
      return;
    end
    if (!pending.exists(key)) begin
      fail($sformatf("%s: serial %0d was not expected here, header %h", stream_name(dest, 1), serial(header), header));
      return;
    end
    record = pending[key];
    expected = record.header;
    alternate = record.header;
    if (dest < 4) begin
      model.egress(dest, record.header);
      expected = model.egress_header;
      allocates = model.egress_allocates;
      alternate = expected;
      allocates_alternate = allocates;
      if (cycle <= config_window_end) begin
        previous.egress(dest, record.header);
        alternate = previous.egress_header;
        allocates_alternate = previous.egress_allocates;
      end
    end
    if (record.ep) begin
      expected[21] = 1'b1;
      alternate[21] = 1'b1;
    end
    if (allocates)
      expected[61:48] = header[61:48];
    if (allocates_alternate)
      alternate[61:48] = header[61:48];
    matched = header == expected;
    if (!matched && header == alternate) begin
      matched = 1;
      allocates = allocates_alternate;
    end
    if (!matched && record.has_other) begin
      expected = record.other_header;
      if (dest < 4) begin
        model.egress(dest, record.other_header);
        expected = model.egress_header;
        allocates = model.egress_allocates;
      end
      if (record.ep)
        expected[21] = 1'b1;
      if (allocates)
        expected[61:48] = header[61:48];
      matched = header == expected;
    end
    if (!matched)
      fail($sformatf("%s: serial %0d header differs\n  seen     %h\n  expected %h", stream_name(dest, 1),
                     record.serial, header, expected));
    if (received.size() != record.words)
      fail($sformatf("%s: serial %0d has %0d words, expected %0d", stream_name(dest, 1), record.serial,
                     received.size(), record.words));
    for (int i = 1; i < received.size() && i < record.words; i++) begin
      word = i >= record.cut ? '0 : payload_word(serial(header), i);
      if (received[i] != word) begin
        if (record.cut < 1000)
          fail($sformatf("%s: serial %0d payload word %0d differs, expected zero words from word %0d on",
                         stream_name(dest, 1), record.serial, i, record.cut));
        else
          fail($sformatf("%s: serial %0d payload word %0d differs", stream_name(dest, 1), record.serial, i));
        break;
      end
    end
    check_order(record);
    if (allocates && !model.allocate(dest, record.header, header[61:48], record.source < 4 ? record.source : FABRIC,
                                     cycle))
      fail(model.fault);
    if (dest < 4)
      model.event_count(dest, COUNT_SENT);
    else
      model.event_count(dest - 4, COUNT_FABRIC);
    if (latency_probe && record.cls == CLASS_CPL) begin
      // the header is driven one edge before the input register takes it, and the output register is seen one
      // edge after it is loaded
      latency_last = int'(receive_start[dest] - record.created) - 2;
      if (latency_last > latency_worst)
        latency_worst = latency_last;
    end
    if (record.cls == CLASS_NP) begin
      if (dest < 4)
        endpoint_request(dest, header);
      else
        fabric_request(dest - 4, header);
    end
    record.delivered = 1;
    delivered_flow[record.source][dest]++;
    arrived[record.serial] = 1;
    left_at[record.serial] = receive_start[dest];
    arrival[record_key(record.serial, dest)] = receive_start[dest];
    remove_record(record);
    if (record.sibling >= 0 && pending.exists(record_key(record.serial, record.sibling)))
      remove_record(pending[record_key(record.serial, record.sibling)]);
    delivered++;
  endfunction

  function automatic int unresolved();
    int total = 0;
    foreach (pending[key])
      if (!pending[key].lossable)
        total++;
    return total;
  endfunction

  // the fall of ready discards the TLP in progress and those that the stream's sender has already taken on, while
  // those that arrive later wait for the new credits. A TLP still queued for the stream at the fall may go either
  // way, because the bench can't see when the sender takes it on
  function automatic void ready_falls(int dest);
    foreach (pending[key])
      if (pending[key].dest == dest)
        pending[key].lossable = 1;
    lossy_until[dest] = cycle + ACCEPT_MARGIN;
  endfunction

  function automatic void flush_records();
    pending.delete();
    for (int s = 0; s < 8; s++)
      for (int d = 0; d < 8; d++)
        flow[s][d].clear();
  endfunction

  // partner of a station sender
  task automatic receive_word(int d);
    logic [255:0] word = out_data[d];
    int cls;
    int count;
    release_c entry;
    words_out[d]++;
    if (out_sop[d]) begin
      if (receive_busy[d])
        fail($sformatf("%s: start of a TLP inside another", stream_name(d, 1)));
      cls = d < 4 ? traffic_class(word) : int'(out_class[d]);
      if (cls > 2) begin
        fail($sformatf("%s: class %0d", stream_name(d, 1), cls));
        cls = 0;
      end
      if (d >= 4 && cls != traffic_class(word))
        fail($sformatf("%s: class %0d does not match header %h", stream_name(d, 1), cls, word));
      count = words(word);
      headers_out[d]++;
      if (partner_out_hdr[d][cls] < 1 || partner_out_data[d][cls] < count)
        fail($sformatf("%s: TLP of class %0d and %0d words sent with %0d header and %0d data credits",
                       stream_name(d, 1), cls, count, partner_out_hdr[d][cls], partner_out_data[d][cls]));
      partner_out_hdr[d][cls] = partner_out_hdr[d][cls] > 0 ? partner_out_hdr[d][cls] - 1 : 0;
      partner_out_data[d][cls] = partner_out_data[d][cls] > count ? partner_out_data[d][cls] - count : 0;
      partner_occ_hdr[d][cls]++;
      partner_occ_data[d][cls] += count;
      receive_words[d].clear();
      receive_words[d].push(word);
      receive_expect[d] = count;
      receive_start[d] = cycle;
      receive_class[d] = cls;
      receive_busy[d] = 1;
    end else if (!receive_busy[d]) begin
      fail($sformatf("%s: word outside a TLP", stream_name(d, 1)));
      return;
    end else begin
      receive_words[d].push(word);
      if (d >= 4 && int'(out_class[d]) != receive_class[d])
        fail($sformatf("%s: class changed inside a TLP", stream_name(d, 1)));
    end
    if (receive_words[d].size() == receive_expect[d]) begin
      if (!out_eop[d])
        fail($sformatf("%s: eop missing on the last word", stream_name(d, 1)));
      receive_busy[d] = 0;
      entry = new;
      entry.due = cycle + partner_delay[d];
      entry.cls = receive_class[d];
      entry.words = receive_expect[d];
      partner_releases[d].push(entry);
      output_check(d, receive_words[d].items);
    end else if (out_eop[d]) begin
      fail($sformatf("%s: eop after %0d of %0d words", stream_name(d, 1), receive_words[d].size(), receive_expect[d]));
      receive_busy[d] = 0;
    end
  endtask

  task automatic receive_step(int d);
    logic active = out_active[d];
    logic ready = out_ready[d];
    logic [2:0] hdr_pulse = 0;
    logic [2:0] data_pulse = 0;
    int i;
    if (!active || !ready) begin
      for (int c = 0; c < 3; c++) begin
        partner_out_hdr[d][c] = 0;
        partner_out_data[d][c] = 0;
      end
      if (receive_busy[d] && !ignore_outputs)
        discarded[d][int'(serial(receive_words[d].items[0]))] = 1;
      receive_busy[d] = 0;
    end
    if (out_valid[d] && !ignore_outputs) begin
      if (!ready) begin
        // a word before the power-up reset has reached the flops comes from their random start and is not judged
        if (cycle > ready_fell[d] + (d < 4 ? 1 : LANE_READY_EDGES) && cycle >= RESET_ENTRY_EDGES)
          fail($sformatf("%s: word sent while ready is low", stream_name(d, 1)));
      end else if (!active) begin
        fail($sformatf("%s: word sent while active is low", stream_name(d, 1)));
      end else begin
        receive_word(d);
      end
    end else if (ignore_outputs) begin
      receive_busy[d] = 0;
    end

    // consume
    i = 0;
    while (i < partner_releases[d].size()) begin
      if (partner_releases[d].items[i].due <= cycle && !partner_hold[d][partner_releases[d].items[i].cls]) begin
        partner_occ_hdr[d][partner_releases[d].items[i].cls]--;
        partner_occ_data[d][partner_releases[d].items[i].cls] -= partner_releases[d].items[i].words;
        partner_releases[d].remove(i);
      end else begin
        i++;
      end
    end

    // return credits
    for (int c = 0; c < 3; c++)
      if (ready && active && !partner_withhold[d] && (partner_every[d] < 2 || cycle % partner_every[d] == 0)) begin
        if (partner_cap_hdr[d][c] - partner_occ_hdr[d][c] - partner_out_hdr[d][c] > 0) begin
          hdr_pulse[c] = 1;
          partner_out_hdr[d][c]++;
        end
        if (partner_cap_data[d][c] - partner_occ_data[d][c] - partner_out_data[d][c] > 0) begin
          data_pulse[c] = 1;
          partner_out_data[d][c]++;
        end
      end
    out_hdr_credit[d] <= hdr_pulse;
    out_data_credit[d] <= data_pulse;
  endtask

  // sender into the station
  task automatic send_step(int s);
    logic ready = in_ready[s];
    logic active = in_active[s];
    tlp_c packet;
    int choice;
    longint oldest;
    while (sender_incoming[s].size() > 0) begin
      packet = sender_incoming[s].pop();
      sender_queue[s][traffic_class(packet.header)].push(packet);
    end
    for (int c = 0; c < 3; c++) begin
      if (!ready || !active) begin
        sender_hdr[s][c] = 0;
        sender_data[s][c] = 0;
        for (int k = 0; k < LAG_SLOTS; k++)
          lagged_data[s][c][k] = 0;
      end else begin
        sender_hdr[s][c] += int'(in_hdr_credit[s][c]);
        sender_data[s][c] += lagged_data[s][c][cycle % LAG_SLOTS];
        lagged_data[s][c][cycle % LAG_SLOTS] = 0;
        if (credit_lag[s] == 0)
          sender_data[s][c] += int'(in_data_credit[s][c]);
        else
          lagged_data[s][c][(cycle + credit_lag[s]) % LAG_SLOTS] += int'(in_data_credit[s][c]);
        if (sender_hdr[s][c] > RECEIVE_HDR || sender_data[s][c] > RECEIVE_DATA[c]) begin
          if (!credit_loose[s])
            fail($sformatf("%s: class %0d credits reached %0d headers and %0d words", stream_name(s, 0), c,
                           sender_hdr[s][c], sender_data[s][c]));
          sender_hdr[s][c] = sender_hdr[s][c] > RECEIVE_HDR ? RECEIVE_HDR : sender_hdr[s][c];
          sender_data[s][c] = sender_data[s][c] > RECEIVE_DATA[c] ? RECEIVE_DATA[c] : sender_data[s][c];
        end
      end
    end
    // no credit is issued during the zero fill of a cut TLP
    if (cycle >= quiet_from[s] && cycle <= quiet_until[s] && (in_hdr_credit[s] != 0 || in_data_credit[s] != 0))
      fail($sformatf("%s: credit returned during the zero fill of a cut TLP", stream_name(s, 0)));

    in_valid[s] <= 0;
    in_sop[s] <= 0;
    in_eop[s] <= 0;
    if (sender_inactive[s] > 0) begin
      sender_inactive[s]--;
      if (sender_inactive[s] == 0)
        in_active[s] <= 1;
      return;
    end
    if (!ready) begin
      sender_busy[s] = 0;
      return;
    end
    if (sender_busy[s]) begin
      packet = sender_tlp[s];
      if (packet.cut && sender_index[s] == packet.cut_at) begin
        in_active[s] <= 0;
        sender_inactive[s] = packet.cut_cycles;
        quiet_from[s] = cycle + 8;
        quiet_until[s] = cycle + words(packet.header) - packet.cut_at - 1;
        sender_busy[s] = 0;
        return;
      end

      // a sender that gives up on a TLP after a missing word or an early eop sends nothing until its length has passed
      if ((packet.stop_at > 0 && sender_index[s] >= packet.stop_at)
          || (packet.eop_at > 0 && sender_index[s] > packet.eop_at)) begin
        sender_index[s]++;
        if (sender_index[s] == words(packet.header))
          sender_busy[s] = 0;
        return;
      end

      // a late framing fault: one cycle without a word, or the next TLP starting inside this one
      if (packet.fault_at > 0 && sender_index[s] == packet.fault_at && !sender_faulted[s]) begin
        sender_faulted[s] = 1;
        if (packet.inner != null)
          start_tlp(s, packet.inner);
        return;
      end

      in_valid[s] <= 1;
      in_data[s] <= payload_word(serial(packet.header), sender_index[s]);
      in_eop[s] <= (sender_index[s] == words(packet.header) - 1 && !packet.eop_missing)
                   || sender_index[s] == packet.eop_at;
      in_class[s] <= 2'(traffic_class(packet.header));
      in_dest[s] <= 2'(packet.dest);
      words_in[s]++;
      sender_index[s]++;
      if (sender_index[s] == words(packet.header))
        sender_busy[s] = 0;
      return;
    end
    if (sender_paused[s] || !active)
      return;
    choice = -1;
    oldest = 0;
    for (int c = 0; c < 3; c++)
      if (sender_queue[s][c].size() > 0 && sender_hdr[s][c] >= 1
          && sender_data[s][c] >= words(sender_queue[s][c].items[0].header)
          && (choice < 0 || sender_queue[s][c].items[0].order < oldest)) begin
        choice = c;
        oldest = sender_queue[s][c].items[0].order;
      end
    if (choice < 0)
      return;
    packet = sender_queue[s][choice].pop();
    start_tlp(s, packet);
    accept(s, packet);
  endtask

  task automatic start_tlp(int s, tlp_c packet);
    int cls = traffic_class(packet.header);
    int count = words(packet.header);
    packet.header[255:240] = MARKER;
    packet.header[239:208] = next_serial;
    packet.sent_at = cycle;
    next_serial++;
    sender_hdr[s][cls]--;
    sender_data[s][cls] -= count;
    in_valid[s] <= 1;
    in_sop[s] <= 1;
    in_eop[s] <= (count == 1 && !packet.eop_missing) || packet.eop_on_header;
    in_data[s] <= packet.header;
    in_class[s] <= 2'(cls);
    in_dest[s] <= 2'(packet.dest);
    words_in[s]++;
    headers_in[s]++;
    sender_tlp[s] = packet;
    sender_index[s] = 1;
    sender_faulted[s] = 0;
    sender_busy[s] = count > 1 || packet.cut;
  endtask

  task automatic respond_step();
    for (int p = 0; p < 4; p++) begin
      while (responses[p].size() > 0 && !respond_hold[p] && responses[p].items[0].due <= cycle) begin
        send(p, responses[p].items[0].packet);
        void'(responses[p].pop());
      end
      while (fabric_responses[p].size() > 0 && fabric_responses[p].items[0].due <= cycle) begin
        send_lane(fabric_lane[p], fabric_responses[p].items[0].packet.dest, fabric_responses[p].items[0].packet);
        void'(fabric_responses[p].pop());
      end
    end
  endtask


  always @(posedge clk) begin
    for (int d = 0; d < 8; d++)
      receive_step(d);
    for (int s = 0; s < 8; s++)
      send_step(s);
    respond_step();
    traffic_step();

    // nothing moves while rst_n holds the station
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges > RESET_ENTRY_EDGES && !reset_reported)
      for (int k = 0; k < 8; k++)
        if (!reset_reported && (in_ready[k] || in_hdr_credit[k] != 0 || in_data_credit[k] != 0 || out_valid[k]
                                || out_active[k])) begin
          fail($sformatf("%s or %s not idle while rst_n is asserted", stream_name(k, 0), stream_name(k, 1)));
          reset_reported = 1;
        end
    if (rst_n)
      reset_reported = 0;

    if (cycle > watchdog_cycles) begin
      fail("watchdog expired");
      finish();
    end
    if (errors > 20)
      finish();
  end

  task automatic finish();
    if (finished)
      return;
    finished = 1;
    $display("scoreboard: %0d TLPs delivered and checked", delivered);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // bench processes drive between edges, so the station never samples a value on the edge that set it
  task automatic settle();
    #(period_ns * 0.1);
  endtask

  // one process serves every AXI access, so verilator compiles the handshake once
  localparam int ACCESS_CHECK = 0;
  localparam int ACCESS_CONFIG = 1;
  localparam int ACCESS_RAW = 2;

  bit axi_busy = 0;
  event axi_kick;

  function automatic axi_access_c axi_post(bit write, logic [15:0] addr, logic [31:0] data, logic [3:0] strobe,
                                           int mode);
    -> axi_kick;
    return axi_access_c::post(write, addr, data, strobe, mode);
  endfunction

  function automatic void write_check(logic [15:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF);
    void'(axi_post(1, addr, data, strobe, ACCESS_CHECK));
  endfunction

  function automatic void read_check(logic [15:0] addr);
    void'(axi_post(0, addr, 0, 4'hF, ACCESS_CHECK));
  endfunction

  // the master raises bready or rready only delay cycles after the response is offered
  function automatic void late_check(bit write, logic [15:0] addr, logic [31:0] data, int delay);
    axi_access_c access = axi_post(write, addr, data, 4'hF, ACCESS_CHECK);
    access.ready_delay = delay;
  endfunction

  // TLPs near a configuration write may be routed by the old or the new settings
  function automatic void config_write(logic [15:0] addr, logic [31:0] data);
    void'(axi_post(1, addr, data, 4'hF, ACCESS_CONFIG));
  endfunction

  task automatic axi_sync();
    while (axi_access_c::queue.size() > 0 || axi_busy)
      @(posedge axi_clk);
  endtask

  task automatic axi_raw_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axi_access_c access = axi_post(0, addr, 0, 4'hF, ACCESS_RAW);
    while (!access.done)
      @(posedge axi_clk);
    data = access.result;
    resp = access.resp;
  endtask

  function automatic void axi_expect(axi_access_c access);
    if (access.mode == ACCESS_CONFIG) begin
      previous.copy_config(model);
      config_window_end = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    access.expected = 0;
    if (access.mode == ACCESS_RAW)
      access.error = 0;
    else if (access.write)
      access.error = model.write_register(access.addr, access.data, access.strobe, clk_domain_reset);
    else
      access.error = model.read_register(access.addr, access.expected, clk_domain_reset);
  endfunction

  function automatic void axi_judge(axi_access_c access);
    if (access.mode == ACCESS_CONFIG)
      config_window_end = cycle + 10;
    if (access.mode == ACCESS_RAW)
      return;
    if (access.resp != (access.error ? 2'b10 : 2'b00) || (!access.write && access.result != access.expected))
      fail($sformatf("AXI %s of 0x%04h (strobe %h) gave %08h resp %0d, expected %08h resp %0d",
                     access.write ? "write" : "read", access.addr, access.strobe, access.write ? 0 : access.result,
                     access.resp, access.expected, access.error ? 2 : 0));
  endfunction

  initial begin
    axi_access_c access;
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int waited;
    forever begin
      if (axi_access_c::queue.size() == 0)
        @(axi_kick or posedge axi_clk);
      if (axi_access_c::queue.size() > 0) begin
        access = axi_access_c::queue[0];
        axi_busy = 1;
        settle();
        axi_expect(access);
        address_done = 0;
        data_done = access.write ? 0 : 1;
        waited = 0;
        s_axi_awvalid = access.write;
        s_axi_awaddr = access.addr;
        s_axi_wvalid = access.write;
        s_axi_wdata = access.data;
        s_axi_wstrb = access.strobe;
        s_axi_bready = access.write && access.ready_delay == 0;
        s_axi_arvalid = !access.write;
        s_axi_araddr = access.addr;
        s_axi_rready = !access.write && access.ready_delay == 0;
        while (!(address_done && data_done) && waited < 3000) begin
          @(posedge axi_clk);
          address_taken = access.write ? s_axi_awvalid && s_axi_awready : s_axi_arvalid && s_axi_arready;
          data_taken = s_axi_wvalid && s_axi_wready;
          settle();
          if (address_taken) begin
            address_done = 1;
            s_axi_awvalid = 0;
            s_axi_arvalid = 0;
          end
          if (data_taken) begin
            data_done = 1;
            s_axi_wvalid = 0;
          end
          waited++;
        end
        waited = 0;
        do begin
          @(posedge axi_clk);
          access.resp = access.write ? s_axi_bresp : s_axi_rresp;
          access.result = s_axi_rdata;
          waited++;
        end while (!(access.write ? s_axi_bvalid : s_axi_rvalid) && waited < 3000);
        if (access.ready_delay > 0 && waited < 3000) begin
          repeat (access.ready_delay) begin
            @(posedge axi_clk);
            if (!(access.write ? s_axi_bvalid : s_axi_rvalid)
                || (access.write ? s_axi_bresp : s_axi_rresp) != access.resp
                || (!access.write && s_axi_rdata != access.result))
              fail($sformatf("AXI response of 0x%04h withdrawn or changed before the master was ready", access.addr));
          end
          settle();
          s_axi_bready = access.write;
          s_axi_rready = !access.write;
          @(posedge axi_clk);
        end
        settle();
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_arvalid = 0;
        s_axi_bready = 0;
        s_axi_rready = 0;
        if (waited >= 3000) begin
          fail($sformatf("AXI access to 0x%04h not completed", access.addr));
          access.resp = 2'b11;
        end
        axi_judge(access);
        access.done = 1;
        void'(axi_access_c::queue.pop_front());
        axi_busy = 0;
      end
    end
  end

  function automatic void set_window(int n, logic [63:0] base, logic [63:0] limit);
    config_write(16'h0200 + 16'(16 * n), base[31:0]);
    config_write(16'h0204 + 16'(16 * n), base[63:32]);
    config_write(16'h0208 + 16'(16 * n), limit[31:0]);
    config_write(16'h020C + 16'(16 * n), limit[63:32]);
  endfunction

  function automatic void set_table(int seg, logic [63:0] entry);
    config_write(16'h1000 + 16'(8 * seg), entry[31:0]);
    config_write(16'h1004 + 16'(8 * seg), entry[63:32]);
  endfunction

  function automatic logic [15:0] bus_range(logic [7:0] secondary, logic [7:0] subordinate);
    return {subordinate, secondary};
  endfunction

  // host A and a device on ports 0 and 1 in segment 1, host B and a device on ports 2 and 3 in segment 2
  localparam logic [15:0] HOST_A = 16'h0008;
  localparam logic [15:0] DEVICE_1 = 16'h1000;
  localparam logic [15:0] HOST_B = 16'h0010;
  localparam logic [15:0] DEVICE_3 = 16'h2000;
  localparam logic [63:0] HOST_MEMORY = 64'h0000_0000_1000_0000;
  localparam logic [63:0] DEVICE_1_MEMORY = 64'h0000_0010_0000_0000;
  localparam logic [63:0] DEVICE_3_MEMORY = 64'h0000_0030_0000_0000;
  localparam logic [63:0] REMOTE_MEMORY = 64'h0000_7000_0000_0000;
  localparam logic [15:0] NO_BUSES = 16'h00FF;

  function automatic logic [7:0] port_segment(int n);
    return n < 2 ? 8'd1 : 8'd2;
  endfunction

  function automatic void setup_segments();
    config_write(16'h0100, 32'h301);
    config_write(16'h0120, 32'h001);
    config_write(16'h0140, 32'h302);
    config_write(16'h0160, 32'h002);
    for (int n = 0; n < 4; n++)
      config_write(16'h0104 + 16'(32 * n), {16'd0, 8'hE0 + 8'(n), 8'h00});
    config_write(16'h0128, 32'h10);
    config_write(16'h0168, 32'h20);
    set_window(0, 64'h0, 64'h0000_0000_FFFF_FFFF);
    set_window(1, DEVICE_1_MEMORY, DEVICE_1_MEMORY + 64'hFFFF_FFFF);
    set_window(2, 64'h0, 64'h0000_0000_FFFF_FFFF);
    set_window(3, DEVICE_3_MEMORY, DEVICE_3_MEMORY + 64'hFFFF_FFFF);
    set_table(1, {NO_BUSES, NO_BUSES, bus_range(8'h10, 8'h1F), bus_range(8'h00, 8'h0F)});
    set_table(2, {bus_range(8'h20, 8'h2F), bus_range(8'h00, 8'h0F), NO_BUSES, NO_BUSES});
  endfunction

  // every port in segment 1, none upstream, device n behind port n on bus 0x10 * (n + 1)
  function automatic logic [15:0] flat_device(int n);
    return {8'h10 * 8'(n + 1), 8'h00};
  endfunction

  function automatic logic [63:0] flat_memory(int n);
    return 64'(n + 1) << 36;
  endfunction

  function automatic void setup_flat();
    for (int n = 0; n < 4; n++) begin
      config_write(16'h0100 + 16'(32 * n), 32'h201);
      set_window(n, flat_memory(n), flat_memory(n) + 64'hFFFF_FFFF);
    end
    set_table(1, {bus_range(8'h40, 8'h4F), bus_range(8'h30, 8'h3F), bus_range(8'h20, 8'h2F), bus_range(8'h10, 8'h1F)});
  endfunction

  function automatic bit idle();
    for (int k = 0; k < 8; k++)
      if (queued(k) > 0 || receive_busy[k])
        return 0;
    for (int p = 0; p < 4; p++)
      if (responses[p].size() > 0 || fabric_responses[p].size() > 0)
        return 0;
    return unresolved() == 0;
  endfunction

  task automatic drain(int limit = 4000);
    longint start = cycle;
    @(posedge clk);
    @(posedge clk);
    while (!bench_idle && cycle - start < limit)
      @(posedge clk);
    if (!bench_idle) begin
      fail($sformatf("traffic did not drain: %0d TLPs missing", missing));
      report_missing = 1;
      @(posedge clk);
    end

    // TLPs that a partner reset may have discarded get time to come out before they are forgotten
    start = cycle;
    while (pending.size() > 0 && cycle - start < 300)
      @(posedge clk);
    foreach (pending[key])
      lost_tlps[pending[key].dest]++;
    flush_records();
    repeat (100)
      @(posedge clk);
  endtask

  // at rest every receive credit of the station is back with its sender
  task automatic check_credits();
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 3; c++)
        if (in_active[s] && (sender_hdr[s][c] != RECEIVE_HDR || sender_data[s][c] != RECEIVE_DATA[c]))
          fail($sformatf("%s at rest holds %0d header and %0d data credits of class %0d, expected %0d and %0d",
                         stream_name(s, 0), sender_hdr[s][c], sender_data[s][c], c, RECEIVE_HDR, RECEIVE_DATA[c]));
  endtask

  task automatic check_registers();
    model.age_entries(cycle);
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < 7; k++)
        read_check(16'h0400 + 16'(32 * n + 4 * k));
    for (int l = 0; l < 4; l++)
      read_check(16'h0480 + 16'(4 * l));
    for (int n = 0; n < 4; n++) begin
      read_check(16'h0500 + 16'(4 * n));
      read_check(16'h0520 + 16'(4 * n));
    end
    read_check(16'h0008);
    axi_sync();
    repeat (4)
      @(posedge axi_clk);
    if (irq != model.irq())
      fail($sformatf("irq is %0d, expected %0d", irq, model.irq()));
  endtask

  task automatic wait_clk_domain();
    logic [31:0] data;
    logic [1:0] resp;
    int tries = 0;
    do begin
      axi_raw_read(16'h0004, data, resp);
      tries++;
    end while (data[0] && tries < 100);
    if (data[0] || resp != 0)
      fail("STATUS still shows the clk domain in reset");
    clk_domain_reset = 0;
  endtask

  task automatic partner_defaults();
    for (int k = 0; k < 8; k++) begin
      partner_delay[k] = 2;
      partner_every[k] = 0;
      for (int c = 0; c < 3; c++) begin
        partner_cap_hdr[k][c] = 16;
        partner_cap_data[k][c] = 96;
        partner_hold[k][c] = 0;
      end
    end
    for (int p = 0; p < 4; p++) begin
      respond_enable[p] = 0;
      respond_hold[p] = 0;
      respond_delay[p] = 4;
      respond_split[p] = 16;
      fabric_respond[p] = 0;
      fabric_lane[p] = p;
    end
  endtask

  task automatic power_on(int late = 0);
    // the resets fall after time zero, because a synchronizer clears on the falling edge and a reset that is low from
    // the start would reach it only at the first clock edge
    #(period_ns * 0.1);
    rst_n = 0;
    axi_rst_n = 0;
    clk_domain_reset = 1;
    for (int k = 0; k < 8; k++) begin
      in_active[k] = 0;
      in_valid[k] = 0;
      in_sop[k] = 0;
      in_eop[k] = 0;
      in_data[k] = 0;
      in_class[k] = 0;
      in_dest[k] = 0;
      out_ready[k] = 0;
      out_hdr_credit[k] = 0;
      out_data_credit[k] = 0;
      ready_fell[k] = 0;
      lossy_until[k] = -1;
      quiet_until[k] = -1;
    end
    repeat (6)
      @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    axi_rst_n = 1;
    for (int k = 0; k < 8; k++)
      if (late == 0) begin
        in_active[k] = 1;
        out_ready[k] = 1;
      end
    wait_clk_domain();
  endtask

  function automatic int payload_dw(int most_words, bit full_size);
    if (full_size && random_range(0, 1) == 0)
      return 256;
    return 8 * random_range(1, most_words - 1);
  endfunction

  // sustained traffic in the flat configuration from link q to port d, or to the fabric for d = 4. Every TLP has
  // at least two words, because a source sends one header every two cycles at most
  function automatic tlp_c flat_tlp(int q, int d, int most_words, bit full_size = 0);
    logic [15:0] source_id = flat_device(q);
    logic [63:0] addr = d < 4 ? flat_memory(d) : REMOTE_MEMORY;
    logic [15:0] target = d < 4 ? flat_device(d) : 16'h8000;
    int pick = random_range(0, 7);
    addr[27:5] = 23'(random_next());
    if (pick < 4)
      return memory_write(source_id, 1, 1, addr, payload_dw(most_words, full_size));
    if (pick == 4)
      return config_request(8'h44, source_id, 1, 1, target);
    return completion(target | 16'h0008, 1, 14'(random_next()), source_id, 0, payload_dw(most_words, full_size), 0);
  endfunction

  // sustained traffic from inbound lane l to port d in the flat configuration
  function automatic tlp_c lane_tlp(int l, int d, int most_words, bit full_size = 0);
    logic [15:0] source_id = {8'h90 + 8'(l), 8'h00};
    logic [63:0] addr = flat_memory(d);
    int pick = random_range(0, 7);
    addr[27:5] = 23'(random_next());
    if (pick < 4)
      return memory_write(source_id, 1, 1, addr, payload_dw(most_words, full_size));
    if (pick == 4)
      return config_request(8'h44, source_id, 1, 1, flat_device(d));
    return completion(flat_device(d) | 16'h0008, 1, 14'(random_next()), source_id, 0, payload_dw(most_words, full_size),
                      0);
  endfunction

  // one source for every egress: links base and base + 1 send to each other, the other two links send to the
  // fabric, and the inbound lanes of those two cross over to feed them
  function automatic void offer_paired(int base, int s);
    int other = (base + 2) % 4;
    if (s == base || s == base + 1)
      send(s, flat_tlp(s, s ^ 1, 33, 1));
    else if (s < 4)
      send(s, flat_tlp(s, 4, 33, 1));
    else if (s - 4 == other || s - 4 == other + 1)
      send_lane(s - 4, (s - 4) ^ 1, lane_tlp(s - 4, (s - 4) ^ 1, 33, 1));
  endfunction

  // traffic in the segment configuration, crossings and the fabric included
  function automatic tlp_c mixed_tlp(int s, int most_words);
    int pick = random_range(0, 7);
    int length = 8 * random_range(1, most_words - 1);
    logic [63:0] offset = 64'(random_next() & 32'h0FFF_FFE0);
    logic [15:0] remote = {8'h90 + 8'(s), 8'h00};
    if (s == 0 || s == 2) begin
      logic [7:0] own = s == 0 ? 8'd1 : 8'd2;
      logic [7:0] other = s == 0 ? 8'd2 : 8'd1;
      logic [15:0] host = s == 0 ? HOST_A : HOST_B;
      logic [63:0] device = s == 0 ? DEVICE_1_MEMORY : DEVICE_3_MEMORY;
      logic [63:0] far_device = s == 0 ? DEVICE_3_MEMORY : DEVICE_1_MEMORY;
      case (pick)
        0: return memory_write(host, own, own, device + offset, length);
        1: return memory_read(host, own, own, device + offset, 32);
        2: return memory_read(host, own, other, far_device + offset, 16);
        3: return memory_write(host, own, other, HOST_MEMORY + offset, length);
        4: return config_request(8'h05, host, own, own, s == 0 ? DEVICE_1 : DEVICE_3);
        5: return memory_read(host, own, own, REMOTE_MEMORY + offset, 16);
        6: return message(0, 0, host, own, own, 0, 0);
        default: return memory_read(host, own, other, HOST_MEMORY + offset, 8);
      endcase
    end
    if (s == 1 || s == 3) begin
      logic [15:0] device_id = s == 1 ? DEVICE_1 : DEVICE_3;
      case (pick)
        0, 1, 2: return memory_write(device_id, 0, 0, HOST_MEMORY + offset, length);
        3, 4: return memory_read(device_id, 0, 0, HOST_MEMORY + offset, 16);
        5: return message(0, 8, device_id, 0, 0, 0, 0);
        default: return memory_write(device_id, 0, 0, REMOTE_MEMORY + offset, 8);
      endcase
    end
    case (pick)
      0, 1, 2: return memory_write(remote, 3, 1, DEVICE_1_MEMORY + offset, length);
      3: return memory_read(remote, 3, 2, DEVICE_3_MEMORY + offset, 16);
      4: return memory_read(remote, 3, 1, HOST_MEMORY + offset, 8);
      5: return config_request(8'h45, remote, 3, 1, DEVICE_1);
      default: return completion(HOST_B, 2, 14'(random_next()), remote, 0, length, 0);
    endcase
  endfunction

  function automatic int mixed_lane_dest(tlp_c packet);
    if (kind(packet.header) == KIND_COMPLETION)
      return 2;
    if (address(packet.header) >= DEVICE_3_MEMORY)
      return 3;
    if (address(packet.header) >= DEVICE_1_MEMORY || kind(packet.header) == KIND_CONFIG1)
      return 1;
    return 0;
  endfunction

  // one class from source s to port d in the flat configuration
  function automatic tlp_c class_tlp(int s, int d, int c, int most_words);
    logic [15:0] source_id = s < 4 ? flat_device(s) : {8'h90 + 8'(s - 4), 8'h00};
    logic [63:0] addr = d < 4 ? flat_memory(d) : REMOTE_MEMORY;
    addr[27:5] = 23'(random_next());
    case (c)
      CLASS_P: return memory_write(source_id, 1, 1, addr, payload_dw(most_words, 0));
      CLASS_NP: begin
        if (d < 4 && random_range(0, 1) == 0)
          return config_request(8'h44, source_id, 1, 1, flat_device(d));
        return memory_read(source_id, 1, 1, addr, 8);
      end
      default: return completion((d < 4 ? flat_device(d) : 16'h8000) | 16'h0008, 1, 14'(random_next()), source_id, 0,
                                 payload_dw(most_words, 0), 0);
    endcase
  endfunction

  function automatic logic [15:0] flat_source(int s);
    return s < 4 ? flat_device(s) : {8'h90 + 8'(s - 4), 8'h00};
  endfunction

  // a two-word TLP of any class from source s to port d in the flat configuration
  function automatic tlp_c two_word_tlp(int s, int d);
    logic [63:0] addr = flat_memory(d) + 64'(32 * random_range(0, 999));
    case (random_range(0, 2))
      CLASS_P: return memory_write(flat_source(s), 1, 1, addr, 8);
      CLASS_NP: return config_request(8'h44, flat_source(s), 1, 1, flat_device(d));
      default: return completion(flat_device(d) | 16'h0008, 1, 14'(random_next()), flat_source(s), 0, 8, 32);
    endcase
  endfunction

  // two-word TLPs of one class from one source to another port, beside a class stuck at link1_tx
  int steady_source = 0;
  int steady_dest = 2;
  int steady_class = CLASS_CPL;

  function automatic tlp_c steady_tlp(int s);
    if (steady_class == CLASS_P)
      return memory_write(flat_source(s), 1, 1, flat_memory(steady_dest) + 64'(32 * random_range(0, 999)), 8);
    return completion(flat_device(steady_dest) | 16'h0008, 1, 14'(random_next()), flat_source(s), 0, 8, 32);
  endfunction

  // one-word TLPs from source s to port d in the flat configuration, in turn a read of 1 DW, a message routed by ID
  // and a completion without data
  int one_word_turn [8];

  function automatic tlp_c one_word_tlp(int s, int d);
    int turn = one_word_turn[s];
    one_word_turn[s] = (turn + 1) % 3;
    case (turn)
      0: return memory_read(flat_source(s), 1, 1, flat_memory(d) + 64'(32 * random_range(0, 999)), 1);
      1: return message(2, 0, flat_source(s), 1, 1, flat_device(d), 0);
      default: return completion(flat_device(d) | 16'h0008, 1, 14'(random_next()), flat_source(s), 0, 0, 0);
    endcase
  endfunction

  int fair_dest = 0;
  int fair_class = 0;

  // eight-word posted writes from source s to its slow port, queued only while the sender holds the credits for one,
  // and four two-word completions to its completion port kept queued beside them
  int slow_port [8];
  int completion_port [8];

  function automatic void offer_slow_posted(int s);
    logic [63:0] offset = 64'(32 * random_range(0, 999));
    tlp_c packet;
    if (sender_queue[s][CLASS_P].size() == 0 && sender_hdr[s][CLASS_P] >= 1 && sender_data[s][CLASS_P] >= 8) begin
      packet = memory_write(flat_source(s), 1, 1, flat_memory(slow_port[s]) + offset, 56);
      if (s < 4)
        send(s, packet);
      else
        send_lane(s - 4, slow_port[s], packet);
    end
    if (sender_queue[s][CLASS_CPL].size() < 4) begin
      packet = completion(flat_device(completion_port[s]) | 16'h0008, 1, 14'(random_next()), flat_source(s), 0, 8, 32);
      if (s < 4)
        send(s, packet);
      else
        send_lane(s - 4, completion_port[s], packet);
    end
  endfunction

  // the same with the classes swapped: eight-word completions to the slow port and two-word posted writes to the
  // free port
  int slow_source = 0;
  int free_port [8];

  function automatic void offer_slow_completions(int s);
    if (sender_queue[s][CLASS_CPL].size() == 0 && sender_hdr[s][CLASS_CPL] >= 1 && sender_data[s][CLASS_CPL] >= 8)
      send(s, completion(flat_device(slow_port[s]) | 16'h0008, 1, 14'(random_next()), flat_source(s), 0, 56, 224));
    if (sender_queue[s][CLASS_P].size() < 4)
      send(s, memory_write(flat_source(s), 1, 1, flat_memory(free_port[s]) + 64'(32 * random_range(0, 999)), 8));
  endfunction

  function automatic void offer_class(int s, int d, int c);
    if (s < 4)
      send(s, class_tlp(s, d, c, 9));
    else
      send_lane(s - 4, d, class_tlp(s, d, c, 9));
  endfunction

  // every source to every destination, the classes mixed
  function automatic void offer_any(int s);
    int d = s < 4 ? (s + random_range(1, 4)) % 5 : random_range(0, 3);
    if (s < 4 && d == 4 && random_range(0, 1) == 0)
      d = (s + 1) % 4;
    offer_class(s, d, random_range(0, 2));
  endfunction

  // posted writes from link q in blocks of path_block, to port q + 1 and to the fabric in turn
  int path_block = 1;
  int path_length = 1;
  int path_sent [4];

  localparam int PATH_BLOCKS [4] = '{1, 2, 8, 32};

  function automatic logic [7:0] path_segment(int n);
    return n < 2 ? 8'h11 : 8'h22;
  endfunction

  function automatic tlp_c path_tlp(int q);
    int d = (q + 1) % 4;
    logic [63:0] offset = 64'(32 * random_range(0, 999));
    bit fabric = (path_sent[q] / path_block) % 2 == 1;
    path_sent[q]++;
    if (fabric)
      return memory_write(flat_device(q), path_segment(q), 8'h66, REMOTE_MEMORY + offset, path_length);
    return memory_write(flat_device(q), path_segment(q), path_segment(d), flat_memory(d) + offset, path_length);
  endfunction

  function automatic void offer(int phase, int s);
    tlp_c packet;
    case (phase)
      1: if (s < 4) send(s, flat_tlp(s, (s + 1) % 4, 33));
      2: if (s < 4) send(s, memory_write(flat_device(s), 1, 1, flat_memory((s + 1) % 4) + 64'(32 * random_range(0, 999)), 8));
      3: begin
        if (s < 4)
          send(s, flat_tlp(s, 4, 33));
        else
          send_lane(s - 4, s - 4, lane_tlp(s - 4, s - 4, 33));
      end
      5: begin
        if (s == 0 || s == 2)
          send(s, memory_write(flat_device(s), 1, 1, flat_memory((s + 1) % 4), 256));
        else if (s < 4)
          send(s, completion(flat_device((s + 1) % 4) | 16'h0008, 1, 14'(random_next()), flat_device(s), 0, 256, 0));
        else
          send_lane(s - 4, s - 4, memory_write({8'h90 + 8'(s - 4), 8'h00}, 1, 1, flat_memory(s - 4), 256));
      end
      6: offer_paired(0, s);
      7: offer_paired(2, s);
      8: if (s != fair_dest) offer_class(s, fair_dest, fair_class);
      9: offer_any(s);
      10: if (s == 0) send(0, config_request(8'h44, flat_device(0), 1, 1, flat_device(1)));
      11: if (s == 4) send_lane(0, 1, config_request(8'h44, 16'h9000, 1, 1, flat_device(1)));
      12: if (s < 4) send(s, two_word_tlp(s, (s + 1) % 4));
      13: if (s == 0 || s == 2 || s == 3)
        send(s, memory_write(flat_device(s), 1, 1, flat_memory(1) + 64'(1024 * random_range(0, 999)), 256));
      14: if (s == 2)
        send(2, memory_write(flat_device(2), 1, 1, REMOTE_MEMORY + 64'(1024 * random_range(0, 999)), 256));
      15: if (s < 4) send(s, one_word_tlp(s, (s + 1) % 4));
      16: if (s >= 4) send_lane(s - 4, (s - 3) % 4, one_word_tlp(s, (s - 3) % 4));
      17: if (s >= 4) send_lane(s - 4, (s - 3) % 4, two_word_tlp(s, (s - 3) % 4));
      18: if (s < 4) send(s, path_tlp(s));
      20: if (s < 4) send(s, completion(flat_device((s + 1) % 4) | 16'h0008, 1, 14'(random_next()), flat_device(s), 0,
                                        256, 0));
      21: if (s >= 4) send_lane(s - 4, (s - 3) % 4, completion(flat_device((s - 3) % 4) | 16'h0008, 1, 14'(random_next()),
                                                            flat_source(s), 0, 256, 0));
      22: if (s == 0 || s == 6) offer_slow_posted(s);
      23: if (s == slow_source) offer_slow_completions(s);
      19: if (s == steady_source) begin
        if (s < 4)
          send(s, steady_tlp(s));
        else
          send_lane(s - 4, steady_dest, steady_tlp(s));
      end
      default: begin
        packet = mixed_tlp(s, 9);
        if (s < 4)
          send(s, packet);
        else
          send_lane(s - 4, mixed_lane_dest(packet), packet);
      end
    endcase
  endfunction

  // every sender kept busy, rates taken between two marks
  real phase_words [8];
  real phase_headers [8];
  longint start_in [8];
  longint start_out [8];
  longint start_headers_in [8];
  longint start_headers_out [8];

  function automatic void traffic_step();
    if (cycle == mark_start)
      for (int k = 0; k < 8; k++) begin
        start_in[k] = words_in[k];
        start_out[k] = words_out[k];
        start_headers_in[k] = headers_in[k];
        start_headers_out[k] = headers_out[k];
      end
    if (cycle == mark_end)
      for (int k = 0; k < 4; k++) begin
        phase_words[k] = real'(words_in[k] - start_in[k]) / real'(mark_end - mark_start);
        phase_words[4 + k] = real'(words_out[k] - start_out[k]) / real'(mark_end - mark_start);
        phase_headers[k] = real'(headers_in[k] - start_headers_in[k]) / real'(mark_end - mark_start);
        phase_headers[4 + k] = real'(headers_out[k] - start_headers_out[k]) / real'(mark_end - mark_start);
      end
    // a deep queue keeps a TLP of every class ready, so a class out of credits never idles the sender
    if (traffic_phase != 0)
      for (int s = 0; s < 8; s++)
        if (queued(s) < 12)
          offer(traffic_phase, s);
    missing = unresolved();
    bench_idle = idle();
    if (report_missing) begin
      report_missing = 0;
      foreach (pending[key])
        if (!pending[key].lossable) begin
          $display("  missing serial %0d from %s to %s, class %0d, header %h", pending[key].serial,
                   stream_name(pending[key].source, 0), stream_name(pending[key].dest, 1), pending[key].cls,
                   pending[key].header);
          break;
        end
    end
  endfunction

  task automatic run_traffic(int phase, int length, int first_mark = -1, int last_mark = -1);
    mark_start = first_mark < 0 ? -1 : cycle + first_mark;
    mark_end = last_mark < 0 ? -1 : cycle + last_mark;
    traffic_phase = phase;
    repeat (length)
      @(posedge clk);
    traffic_phase = 0;
  endtask

  function automatic real least(real values [8]);
    real result = values[0];
    for (int k = 1; k < 8; k++)
      if (values[k] < result)
        result = values[k];
    return result;
  endfunction

  function automatic real lower(real so_far, real values [8]);
    return least(values) < so_far ? least(values) : so_far;
  endfunction

  task automatic show_rates(string label, real values [8]);
    $display("%s: rx %.3f %.3f %.3f %.3f  tx %.3f %.3f %.3f %.3f", label, values[0], values[1], values[2], values[3],
             values[4], values[5], values[6], values[7]);
  endtask

  task automatic enable_responders();
    for (int p = 0; p < 4; p++) begin
      respond_enable[p] = 1;
      fabric_respond[p] = 1;
    end
  endtask

  // seven busy sources share the grants of one class to one port, and each must get some of them
  task automatic contend(int d, int c);
    int at_start [8];
    int least_share = 1000;
    int weakest = 0;
    fair_dest = d;
    fair_class = c;
    traffic_phase = 8;
    repeat (150)
      @(posedge clk);
    for (int s = 0; s < 8; s++)
      at_start[s] = delivered_flow[s][d];
    repeat (500)
      @(posedge clk);
    traffic_phase = 0;
    for (int s = 0; s < 8; s++)
      if (s != d && delivered_flow[s][d] - at_start[s] < least_share) begin
        least_share = delivered_flow[s][d] - at_start[s];
        weakest = s;
      end
    if (least_share < 3)
      fail($sformatf("round robin: %s sent %0d TLPs of class %0d to %s in 500 cycles of contention",
                     stream_name(weakest, 0), least_share, c, stream_name(d, 1)));
    drain();
  endtask

  // a draw of random traffic starts from the run's seed and its own number, whatever ran before it
  function automatic void start_draw(int draw);
    tlp_c::random_state = (seed + 32'(draw) * 32'h9E3779B9) * 32'h2545F491 + 32'h6B43A9B5;
    if (tlp_c::random_state == 0)
      tlp_c::random_state = 1;
  endfunction

  // the flat configuration with partners that return credits within a cycle and endpoints that do not answer
  task automatic quick_partners();
    setup_flat();
    axi_sync();
    for (int p = 0; p < 4; p++)
      respond_enable[p] = 0;
    for (int k = 0; k < 8; k++) begin
      partner_delay[k] = 0;
      for (int c = 0; c < 3; c++) begin
        partner_cap_hdr[k][c] = 64;
        partner_cap_data[k][c] = 4095;
      end
    end
    repeat (100)
      @(posedge clk);
  endtask

  // a stream of one header every two cycles at most, with the partners of the stalled outputs withholding every credit
  // for stall_length cycles from stall_from cycles after its start. Its header rate, the least over the given inputs
  // and outputs (bit k for stream k), is taken over 2,000 cycles from 300 cycles after the stall, or from 400 cycles
  // after the start without one. The window also starts up to RATE_SLIDE cycles later, and the least of these counts,
  // so that a backlog that comes and goes shows in whatever phase it has
  localparam int RATE_SLIDE = 128;

  task automatic header_rate(int phase, int stall_from, int stall_length, bit [7:0] stalled, bit [7:0] inputs,
                             bit [7:0] outputs, string label, inout real worst);
    longint first_in [RATE_SLIDE][8];
    longint first_out [RATE_SLIDE][8];
    longint value;
    int least = 2000;
    string when = stall_length > 0 ? $sformatf("after a %0d-cycle stall", stall_length) : "without a stall";
    string weakest = "";
    real rate;
    traffic_phase = phase;
    repeat (stall_from)
      @(posedge clk);
    for (int k = 0; k < 8; k++)
      partner_withhold[k] = stalled[k];
    repeat (stall_length)
      @(posedge clk);
    for (int k = 0; k < 8; k++)
      partner_withhold[k] = 0;
    repeat (stall_length > 0 ? 300 : 400 - stall_from)
      @(posedge clk);
    for (int t = 0; t < 2000 + RATE_SLIDE; t++) begin
      for (int k = 0; k < 8; k++) begin
        if (t < RATE_SLIDE) begin
          first_in[t][k] = headers_in[k];
          first_out[t][k] = headers_out[k];
        end
        if (t >= 2000) begin
          value = headers_in[k] - first_in[t - 2000][k];
          if (inputs[k] && value < least) begin
            least = int'(value);
            weakest = stream_name(k, 0);
          end
          value = headers_out[k] - first_out[t - 2000][k];
          if (outputs[k] && value < least) begin
            least = int'(value);
            weakest = stream_name(k, 1);
          end
        end
      end
      @(posedge clk);
    end
    traffic_phase = 0;
    rate = real'(least) / 2000.0;
    $display("%s %s: %.4f headers per cycle (least %s)", label, when, rate, weakest);
    if (least < 999)
      fail($sformatf("%s %s: %0d headers on %s in 2,000 cycles, expected one every two cycles", label, when, least,
                     weakest));
    worst = rate < worst ? rate : worst;
    drain();
  endtask

  task automatic test_workload();
    real sustained;
    real two_word;
    setup_flat();
    axi_sync();

    // links in a ring
    run_traffic(1, 1300, 300, 1200);
    show_rates("ring words per cycle", phase_words);
    sustained = least(phase_words);
    drain();

    // two-word TLPs in a ring
    run_traffic(2, 700, 200, 600);
    show_rates("two-word headers per cycle", phase_headers);
    show_rates("two-word words per cycle", phase_words);
    two_word = least(phase_headers);
    sustained = lower(sustained, phase_words);
    if (two_word < 0.49)
      fail($sformatf("two-word TLPs: %.3f headers per cycle, expected one every two cycles on every link", two_word));
    drain();

    // lanes into the links, links out to the fabric
    run_traffic(3, 1100, 300, 1000);
    show_rates("fabric words per cycle", phase_words);
    sustained = lower(sustained, phase_words);
    drain();
    check_credits();
    check_registers();

    // two links paired, two through the fabric
    for (int phase = 6; phase <= 7; phase++) begin
      run_traffic(phase, 1100, 300, 1000);
      show_rates($sformatf("paired %0d words per cycle", phase - 6), phase_words);
      sustained = lower(sustained, phase_words);
      drain();
    end
    check_credits();

    // two sources for every link, one class of 33-word TLPs each
    run_traffic(5, 1100, 300, 1000);
    show_rates("contended 33-word words per cycle", phase_words);
    drain();
    check_credits();

    // every source to every destination
    run_traffic(9, 1500);
    drain();
    check_credits();

    // all sources but the port itself contend for one class of one port
    for (int d = 0; d < 4; d++)
      for (int c = 0; c < 3; c++)
        contend(d, c);
    check_credits();
    check_registers();

    // every kind of traffic with crossings and answers
    setup_segments();
    axi_sync();
    enable_responders();
    run_traffic(4, 1500);
    for (int p = 0; p < 4; p++)
      fabric_respond[p] = 0;
    drain(6000);
    check_credits();
    check_registers();

    // two-word streams after a stall of their destinations, with partners that return credits within a cycle
    quick_partners();
    header_rate(10, 0, 400, 8'h02, 8'h01, 8'h02, "configuration writes link0_rx to link1_tx", two_word);
    header_rate(11, 0, 400, 8'h02, 8'h10, 8'h02, "configuration writes fab0_in to link1_tx", two_word);
    header_rate(12, 0, 400, 8'h0F, 8'h0F, 8'h0F, "mixed classes from every link in a ring", two_word);

    // one-word TLPs, then mixed two-word TLPs at three draws with every link_tx partner stalled 100 cycles after the
    // start. The credits run does the same from the lanes
    header_rate(15, 0, 0, 8'h00, 8'h0F, 8'h0F, "one-word TLPs from every link in a ring", two_word);
    for (int draw = 5; draw <= 7; draw++) begin
      start_draw(draw);
      header_rate(12, 100, 400, 8'h0F, 8'h0F, 8'h0F, "mixed classes from every link in a ring", two_word);
    end
    check_credits();

    // the word figure takes the ring, two-word, fabric and paired phases, in which each egress has one source. The
    // contended and mixed phases offer some links more than one word a cycle and are left out
    $display("FIGURE words_per_cycle %.3f", sustained);
    $display("FIGURE headers_per_cycle %.3f", two_word);
  endtask

  task automatic wait_delivered(int limit = 400);
    longint start = cycle;
    @(posedge clk);
    @(posedge clk);
    while (!bench_idle && cycle - start < limit)
      @(posedge clk);
    if (!bench_idle)
      fail($sformatf("%0d TLPs not delivered within %0d cycles", missing, limit));
    repeat (20)
      @(posedge clk);
  endtask

  // one completion on an idle station
  task automatic measure_completion(string label, int source, tlp_c packet, bit counted = 1);
    repeat (40)
      @(posedge clk);
    latency_probe = 1;
    latency_last = -1;
    send(source, packet);
    wait_delivered();
    latency_probe = 0;
    $display("latency %-40s %0d cycles", label, latency_last);
    if (latency_last > 12)
      fail($sformatf("completion latency %0d cycles for %s", latency_last, label));
    if (counted && latency_last > latency_worst)
      latency_worst = latency_last;
  endtask

  task automatic crossing_read(int source, tlp_c request, int completer_port);
    int logged = request_log[completer_port].size();
    send(source, request);
    wait_delivered();
    if (request_log[completer_port].size() == logged)
      fail($sformatf("read from %s did not reach link%0d_tx", stream_name(source, 0), completer_port));
  endtask

  function automatic tlp_c answer_last(int port, int length);
    logic [255:0] request = request_log[port].items[request_log[port].size() - 1];
    return completion(requester_id(request), requester_segment(request), tag(request), {8'hC0 + 8'(port), 8'h00}, 0,
                      length, 4 * length_dw(request));
  endfunction

  task automatic test_latency();
    setup_segments();
    axi_sync();
    latency_worst = 0;

    // untracked
    measure_completion("untracked link1 to link0", 1, completion(HOST_A, 1, 14'h11, DEVICE_1, 0, 8, 32));
    measure_completion("untracked link1 to link0 without data", 1, completion(HOST_A, 1, 14'h12, DEVICE_1, 0, 0, 0));
    measure_completion("untracked link3 to link2", 3, completion(HOST_B, 2, 14'h13, DEVICE_3, 0, 8, 32));
    measure_completion("untracked link0 to link3", 0, completion(DEVICE_3, 2, 14'h14, HOST_A, 0, 8, 32));
    measure_completion("untracked link2 to link1", 2, completion(DEVICE_1, 1, 14'h15, HOST_B, 0, 64, 256));

    // tracked
    crossing_read(0, memory_read(HOST_A, 1, 2, DEVICE_3_MEMORY, 8), 3);
    measure_completion("tracked link3 to link0", 3, answer_last(3, 8));
    crossing_read(2, memory_read(HOST_B, 2, 1, DEVICE_1_MEMORY, 8), 1);
    measure_completion("tracked link1 to link2", 1, answer_last(1, 8));
    crossing_read(0, memory_read(HOST_A, 1, 2, HOST_MEMORY, 8), 2);
    measure_completion("tracked link2 to link0", 2, answer_last(2, 8));
    crossing_read(2, memory_read(HOST_B, 2, 1, HOST_MEMORY, 16), 0);
    measure_completion("tracked link0 to link2 without data", 0, answer_last(0, 0));

    // a requester of segment 3 behind link2 crosses into segment 2
    crossing_read(2, memory_read(HOST_B, 3, 2, DEVICE_3_MEMORY, 8), 3);
    measure_completion("tracked link3 to link2", 3, answer_last(3, 8));

    // to the fabric, not part of the figure
    send_lane(1, 3, memory_read(16'h9100, 3, 2, DEVICE_3_MEMORY, 8));
    wait_delivered();
    measure_completion("tracked link3 to fab3_out", 3, answer_last(3, 8), 0);

    // link3 with its segment present, so a requester of segment 3 behind it crosses into link2
    config_write(16'h0160, 32'h202);
    axi_sync();
    crossing_read(3, memory_read(DEVICE_3, 3, 2, HOST_MEMORY, 8), 2);
    measure_completion("tracked link2 to link3", 2, answer_last(2, 8));

    drain();
    check_credits();
    check_registers();
    $display("FIGURE cpl_latency_cycles %0d", latency_worst);
  endtask

  function automatic logic [255:0] last_request(int port, int back = 0);
    return request_log[port].items[request_log[port].size() - 1 - back];
  endfunction

  function automatic tlp_c answer_request(logic [255:0] request, logic [2:0] status, int length);
    return completion(requester_id(request), requester_segment(request), tag(request), DEVICE_3, status, length,
                      4 * length_dw(request));
  endfunction

  // an aged entry allocated again must not take the completion of its first request
  task automatic late_completion_after_reuse();
    logic [255:0] old;
    logic [255:0] fresh;
    int tries = 0;
    config_write(16'h0010, 32'd8);
    axi_sync();
    crossing_read(0, memory_read(HOST_A, 1, 2, DEVICE_3_MEMORY, 8), 3);
    old = last_request(3);
    repeat (2 * 256 + 700)
      @(posedge clk);
    model.age_entries(cycle);

    do begin
      crossing_read(0, memory_read(HOST_A, 1, 2, DEVICE_3_MEMORY + 64'(64 * tries), 8), 3);
      fresh = last_request(3);
      tries++;
      if (tag(fresh)[8:0] != tag(old)[8:0]) begin
        send(3, answer_request(fresh, 0, 8));
        wait_delivered();
      end
    end while (tag(fresh)[8:0] != tag(old)[8:0] && tries < 40);
    if (tag(fresh)[8:0] != tag(old)[8:0]) begin
      fail($sformatf("late completion case not reached: entry %0d not allocated again in %0d reads", tag(old)[8:0],
                     tries));
      return;
    end

    send(3, answer_request(old, 0, 8));
    wait_delivered();
    send(3, answer_request(fresh, 0, 8));
    wait_delivered();
  endtask

  // completions without data for two entries of one bank on consecutive cycles
  task automatic back_to_back_in_bank();
    logic [255:0] first;
    logic [255:0] second;
    int found = -1;
    int sent = 0;
    config_write(16'h0010, 32'd24);
    axi_sync();
    while (found < 0 && sent < 8) begin
      crossing_read(0, memory_read(HOST_A, 1, 2, DEVICE_3_MEMORY + 64'(64 * sent), 8), 3);
      sent++;
      for (int i = 1; i < sent && found < 0; i++)
        if (tag(last_request(3))[8] == tag(last_request(3, i))[8])
          found = i;
    end
    if (found < 0) begin
      fail("back-to-back case not reached: no two reads in one tracker bank");
      return;
    end

    first = last_request(3, found);
    second = last_request(3);
    send(3, answer_request(first, 0, 0));
    send(3, answer_request(second, 3'd1, 0));
    wait_delivered();

    for (int i = 1; i < sent; i++)
      if (i != found) begin
        send(3, answer_request(last_request(3, i), 0, 8));
        wait_delivered();
      end
    read_check(16'h050C);
    axi_sync();
  endtask

  // completions swept across the cycle in which the age scan frees their entries; either outcome is allowed, but
  // an entry is freed once, and a dropped completion counts as unexpected and as aged
  task automatic completions_at_age_limit();
    tlp_c packet;
    int dropped = 0;
    race_records.delete();
    config_write(16'h0010, 32'd4);
    axi_sync();
    for (int round = 0; round < 12; round++) begin
      for (int i = 0; i < 4; i++)
        send(0, memory_read(HOST_A, 1, 2, DEVICE_3_MEMORY + 64'(64 * i), 8));
      wait_delivered();
      repeat (4 + 9 * round)
        @(posedge clk);
      for (int i = 0; i < 4; i++) begin
        packet = answer_request(last_request(3, i), 0, 8);
        packet.age_race = 1;
        send(3, packet);
      end
      repeat (60)
        @(posedge clk);
    end
    repeat (400)
      @(posedge clk);

    foreach (race_records[i])
      if (!race_records[i].delivered) begin
        remove_record(race_records[i]);
        dropped++;
        model.event_count(3, COUNT_UNEXPECTED);
        model.event_count(3, COUNT_AGED);
      end
    $display("age limit: %0d of %0d completions dropped as unexpected", dropped, race_records.size());
    race_records.delete();

    config_write(16'h0010, 32'd24);
    read_check(16'h050C);
    read_check(16'h0408 + 16'h0060);
    read_check(16'h0410 + 16'h0060);
    axi_sync();
  endtask

  // Crossing reads into a tracker whose other bank is full, while completions of a few entries of their bank, one
  // every two cycles, use every edge there. The first read is staged at once and its word is written at the next
  // write-back edge, whose update waits in the write-back register. Each later read is staged when the word before it
  // is written, at most one turn later: two cycles for each entry in turn until the held entry is completed again, and
  // two for its write-back edge. Posted requests and completions behind a waiting read pass it, one cycle later than
  // on an idle egress. An uncontended TLP takes at most 12 cycles, and the bench sees it two cycles later than that.
  localparam int PATH_CYCLES = 14;
  localparam int PASS_LIMIT = PATH_CYCLES + 1;

  function automatic int turn_limit(int entries);
    return 2 * entries + 2;
  endfunction

  function automatic int read_limit(int index, int entries);
    return index == 0 ? PATH_CYCLES : PATH_CYCLES + 2 + (index - 1) * turn_limit(entries);
  endfunction

  // reads of 256 DW from one link until every entry of a port's tracker is taken; the requests that took entries
  // of bank 0 are returned in the order in which they left
  task automatic fill_tracker(int source, int port, logic [15:0] requester, logic [7:0] requester_seg,
                              logic [7:0] port_seg, logic [63:0] memory, output logic [255:0] bank0 [$]);
    int first = request_log[port].size();
    int issued = ENTRIES - model.entry_count[port];
    longint start;
    for (int i = 0; i < issued; i++)
      send(source, memory_read(requester, requester_seg, port_seg, memory + 64'(1024 * i), 256));
    start = cycle;
    while (model.entry_count[port] < ENTRIES && cycle - start < 5000)
      @(posedge clk);
    wait_delivered();
    bank0.delete();
    for (int i = first; i < request_log[port].size(); i++)
      if (tag(request_log[port].items[i])[8] == 0)
        bank0.push_back(request_log[port].items[i]);
  endtask

  // completions of 1 DW, none the last of its entry, for the given entries in turn
  task automatic complete_in_turn(int port, logic [15:0] completer, logic [255:0] entries [$], int first, int count);
    logic [255:0] request;
    for (int i = first; i < first + count; i++) begin
      request = entries[i % entries.size()];
      send(port, completion(requester_id(request), requester_segment(request), tag(request), completer, 0, 1,
                            1024 - 4 * (i / entries.size())));
    end
  endtask

  // the remaining entries of a port end with completions without data. An entry answered in part ends with one
  // completion of exactly its remaining bytes instead, which frees it only if the tracker kept every update of its
  // count, so a lost write-back leaves the entry and its credit behind. The log is read from its end, because an
  // older request can carry the same tag as the one that holds the entry now.
  task automatic close_entries(int port, logic [15:0] completer);
    logic [255:0] request;
    int index;
    int remaining;
    bit closed [ENTRIES];
    for (int i = request_log[port].size() - 1; i >= 0; i--) begin
      request = request_log[port].items[i];
      index = int'(tag(request) & 14'h1FF);
      if (requester_id(request) == {8'hE0 + 8'(port), 8'h00} && model.entry_valid[port][index]
          && model.entry_issued_tag[port][index] == tag(request) && !closed[index]) begin
        closed[index] = 1;
        remaining = model.entry_remaining[port][index];
        if (remaining > 0 && remaining < 4 * length_dw(request))
          send(port, completion(requester_id(request), requester_segment(request), tag(request), completer, 0,
                                remaining / 4, remaining));
        else
          send(port, completion(requester_id(request), requester_segment(request), tag(request), completer, 0, 0, 0));
      end
    end
    wait_delivered(6000);
    read_check(16'h0500 + 16'(4 * port));
    axi_sync();
  endtask

  // the completions on link_rx kept one header every two cycles since the reads were sent
  function automatic bit stream_kept(int port, longint headers_then, longint cycle_then);
    return 2 * (headers_in[port] - headers_then) + 2 >= cycle - cycle_then;
  endfunction

  function automatic longint waited(tlp_c packet);
    return left_at.exists(int'(serial(packet.header))) ? left_at[int'(serial(packet.header))] - packet.sent_at : -1;
  endfunction

  // port 0 in segment 0x11 reads from the window of port 2 or 3 in segment 0x22, and port 1 in 0x22 writes to it.
  // Four entries of bank 0 are completed in full, 400 completions go to four others, and two reads and then four
  // writes are sent while they go on.
  task automatic allocation_in_busy_bank(int port);
    logic [255:0] bank0 [$];
    logic [255:0] turn [$];
    tlp_c reads [$];
    tlp_c writes [$];
    longint stream_start;
    longint limit;
    longint during;
    longint at_reads;
    longint headers_at_reads;
    logic [63:0] memory = port == 3 ? DEVICE_3_MEMORY : HOST_MEMORY;
    string target = stream_name(port, 1);

    config_write(16'h0100, 32'h211);
    config_write(16'h0120, 32'h222);
    config_write(16'h0100 + 16'(32 * port), 32'h022);
    axi_sync();
    for (int p = 0; p < 4; p++) begin
      partner_delay[p] = 0;
      for (int c = 0; c < 3; c++) begin
        partner_cap_hdr[p][c] = 64;
        partner_cap_data[p][c] = 4095;
      end
    end

    fill_tracker(0, port, HOST_A, 8'h11, 8'h22, memory, bank0);
    if (model.entry_count[port] < ENTRIES || bank0.size() < 8) begin
      fail($sformatf("allocation case not reached: %0d entries of port %0d taken", model.entry_count[port], port));
      return;
    end
    for (int i = 0; i < 4; i++)
      send(port, completion(requester_id(bank0[i]), requester_segment(bank0[i]), tag(bank0[i]), DEVICE_3, 0, 256,
                            1024));
    wait_delivered();
    for (int i = 4; i < 8; i++)
      turn.push_back(bank0[i]);

    stream_start = headers_in[port];
    complete_in_turn(port, DEVICE_3, turn, 0, 400);
    while (headers_in[port] == stream_start)
      @(posedge clk);
    repeat (20)
      @(posedge clk);
    at_reads = cycle;
    headers_at_reads = headers_in[port];
    for (int i = 0; i < 2; i++) begin
      reads.push_back(memory_read(HOST_A, 8'h11, 8'h22, memory + 64'h0100_0000 + 64'(64 * i), 1));
      send(0, reads[i]);
    end
    repeat (20)
      @(posedge clk);
    for (int i = 0; i < 4; i++) begin
      writes.push_back(memory_write(16'h2100, 8'h22, 8'h22, memory + 64'h0200_0000 + 64'(64 * i), 8));
      send(1, writes[i]);
    end
    limit = read_limit(2, turn.size());
    while (writes[3].sent_at < 0 || cycle < writes[3].sent_at + limit)
      @(posedge clk);

    if (!stream_kept(port, headers_at_reads, at_reads))
      fail($sformatf("allocation case not reached: %0d completions on %s in the %0d cycles after the reads",
                     headers_in[port] - headers_at_reads, stream_name(port, 0), cycle - at_reads));
    foreach (reads[i])
      if (waited(reads[i]) < 0 || waited(reads[i]) > read_limit(i, turn.size()))
        fail($sformatf("%s: crossing read serial %0d from link0_rx not sent within %0d cycles %s", target,
                       serial(reads[i].header), read_limit(i, turn.size()),
                       "while completions use its tracker bank every two cycles"));
    foreach (writes[i])
      if (waited(writes[i]) < 0 || waited(writes[i]) > PASS_LIMIT)
        fail($sformatf("%s: posted write serial %0d from link1_rx not sent within %0d cycles %s", target,
                       serial(writes[i].header), PASS_LIMIT, "behind crossing reads into a busy tracker bank"));
    during = headers_in[port] - stream_start;

    wait_delivered(2000);
    $display("allocation in a busy bank of port %0d: reads sent after %0d and %0d cycles, writes after %0d to %0d, %0d %s",
             port, waited(reads[0]), waited(reads[1]), waited(writes[0]), waited(writes[3]), during, "completions");
    close_entries(port, DEVICE_3);
  endtask

  // port 1 in segment 0x22 reads from the window of port 0 in segment 0x11 while completions of 48 entries in turn
  // keep bank 0 of port 0's tracker busy, so the third read waits a whole turn for its entry. Posted writes and
  // completions sent from the same link after the reads leave port 0 ahead of it, and the non-posted requests sent
  // after them stay behind it. Posted writes from link 2 meet the waiting requests as they leave. A partner reset of
  // link0_tx then drops a few more waiting reads and the words queued with them. Last a read and the requests behind
  // it fill all twelve words of the egress fifo while the read waits, once until they leave and once until the
  // partner of link0_tx resets.
  localparam int LONG_TURN = 48;

  task automatic passing_a_waiting_read();
    logic [255:0] bank0 [$];
    logic [255:0] turn [$];
    tlp_c reads [$];
    tlp_c others [$];
    tlp_c behind [$];
    longint stream_start;
    longint limit;
    longint at_reads;
    longint headers_at_reads;
    longint third_left;
    tlp_c filling [$];
    longint at_fill;
    longint headers_at_fill;

    set_table(8'h11, {NO_BUSES, NO_BUSES, NO_BUSES, bus_range(8'h00, 8'h0F)});
    fill_tracker(1, 0, 16'h2100, 8'h22, 8'h11, HOST_MEMORY, bank0);
    if (model.entry_count[0] < ENTRIES || bank0.size() < LONG_TURN + 12) begin
      fail($sformatf("passing case not reached: %0d entries of port 0 taken", model.entry_count[0]));
      return;
    end
    for (int i = 0; i < 12; i++)
      send(0, completion(requester_id(bank0[i]), requester_segment(bank0[i]), tag(bank0[i]), HOST_A, 0, 256, 1024));
    wait_delivered(1000);
    for (int i = 12; i < LONG_TURN + 12; i++)
      turn.push_back(bank0[i]);

    stream_start = headers_in[0];
    complete_in_turn(0, HOST_A, turn, 0, 8 * LONG_TURN);
    while (headers_in[0] == stream_start)
      @(posedge clk);
    repeat (20)
      @(posedge clk);
    at_reads = cycle;
    headers_at_reads = headers_in[0];
    for (int i = 0; i < 3; i++) begin
      reads.push_back(memory_read(16'h2100, 8'h22, 8'h11, HOST_MEMORY + 64'h0100_0000 + 64'(64 * i), 1));
      send(1, reads[i]);
    end
    repeat (20)
      @(posedge clk);
    for (int i = 0; i < 4; i++) begin
      others.push_back(memory_write(16'h2100, 8'h22, 8'h11, HOST_MEMORY + 64'h0200_0000 + 64'(64 * i), 8));
      send(1, others[i]);
    end
    for (int i = 0; i < 2; i++) begin
      others.push_back(completion(HOST_A, 8'h11, 14'h40 + 14'(i), 16'h2100, 0, 8, 32));
      send(1, others[4 + i]);
    end
    repeat (20)
      @(posedge clk);
    for (int i = 0; i < 2; i++) begin
      behind.push_back(memory_read(16'h2100, 8'h11, 8'h11, HOST_MEMORY + 64'h0300_0000 + 64'(64 * i), 1));
      send(1, behind[i]);
    end
    behind.push_back(config_request(8'h44, 16'h2100, 8'h11, 8'h11, HOST_A));
    send(1, behind[2]);
    repeat (10)
      @(posedge clk);
    for (int i = 0; i < 40; i++)
      send(2, memory_write(HOST_B, 8'h02, 8'h11, HOST_MEMORY + 64'h0400_0000 + 64'(64 * i), 8));
    limit = read_limit(3, LONG_TURN);
    while (reads[2].sent_at < 0 || cycle < reads[2].sent_at + limit)
      @(posedge clk);

    if (!stream_kept(0, headers_at_reads, at_reads))
      fail($sformatf("passing case not reached: %0d completions on link0_rx in the %0d cycles after the reads",
                     headers_in[0] - headers_at_reads, cycle - at_reads));
    if (waited(reads[2]) >= 0 && reads[2].sent_at + waited(reads[2]) < others[5].sent_at + PASS_LIMIT)
      fail($sformatf("passing case not reached: the third read left %0d cycles after it was sent", waited(reads[2])));
    foreach (reads[i])
      if (waited(reads[i]) < 0 || waited(reads[i]) > read_limit(i, LONG_TURN))
        fail($sformatf("link0_tx: crossing read serial %0d from link1_rx not sent within %0d cycles %s",
                       serial(reads[i].header), read_limit(i, LONG_TURN),
                       "while completions use its tracker bank every two cycles"));
    foreach (others[i])
      if (waited(others[i]) < 0 || waited(others[i]) > PASS_LIMIT)
        fail($sformatf("link0_tx: serial %0d (class %0d) from link1_rx not sent within %0d cycles %s",
                       serial(others[i].header), traffic_class(others[i].header), PASS_LIMIT,
                       "while a crossing read waits for a tracker entry"));
    // the requests behind the read were granted before every posted write still queued when it leaves, so they
    // follow it on link0_tx at once, one word a cycle
    third_left = waited(reads[2]) < 0 ? cycle : reads[2].sent_at + waited(reads[2]);
    foreach (behind[i])
      if (waited(behind[i]) < 0)
        fail($sformatf("link0_tx: non-posted serial %0d from link1_rx not sent %0d cycles after it was sent",
                       serial(behind[i].header), cycle - behind[i].sent_at));
      else if (behind[i].sent_at + waited(behind[i]) != third_left + i + 1)
        fail($sformatf("link0_tx: non-posted serial %0d from link1_rx left %0d cycles after the waiting read serial %0d, %s %0d",
                       serial(behind[i].header), behind[i].sent_at + waited(behind[i]) - third_left,
                       serial(reads[2].header), "expected", i + 1));

    // more reads wait, and the partner of link0_tx resets
    for (int i = 0; i < 3; i++)
      send(1, memory_read(16'h2100, 8'h22, 8'h11, HOST_MEMORY + 64'h0500_0000 + 64'(64 * i), 1));
    for (int i = 0; i < 6; i++)
      send(2, memory_write(HOST_B, 8'h02, 8'h11, HOST_MEMORY + 64'h0600_0000 + 64'(64 * i), 8));
    repeat (40)
      @(posedge clk);
    if (!stream_kept(0, headers_at_reads, at_reads))
      fail("passing case not reached: the completions on link0_rx ended before the partner reset");
    partner_reset(0, 30);
    repeat (60)
      @(posedge clk);

    // two reads, the second of which waits, then five configuration writes and a read behind it: twelve words
    at_fill = cycle;
    headers_at_fill = headers_in[0];
    for (int i = 0; i < 2; i++) begin
      filling.push_back(memory_read(16'h2100, 8'h22, 8'h11, HOST_MEMORY + 64'h0700_0000 + 64'(64 * i), 1));
      send(1, filling[i]);
    end
    for (int i = 0; i < 5; i++)
      send(1, config_request(8'h44, 16'h2100, 8'h11, 8'h11, HOST_A));
    send(1, memory_read(16'h2100, 8'h11, 8'h11, HOST_MEMORY + 64'h0700_0080, 1));
    while (filling[1].sent_at < 0 || (waited(filling[1]) < 0 && cycle < filling[1].sent_at + read_limit(2, LONG_TURN)))
      @(posedge clk);
    if (!stream_kept(0, headers_at_fill, at_fill))
      fail($sformatf("passing case not reached: %0d completions on link0_rx in the %0d cycles of the full fifo",
                     headers_in[0] - headers_at_fill, cycle - at_fill));
    if (waited(filling[1]) < 0)
      fail($sformatf("link0_tx: crossing read serial %0d from link1_rx not sent within %0d cycles %s",
                     serial(filling[1].header), read_limit(2, LONG_TURN), "ahead of a full egress fifo"));

    // the same twelve words again, and the partner of link0_tx resets for two cycles while they wait, so that words
    // are left in the fifo at the end of the drop window
    repeat (20)
      @(posedge clk);
    for (int i = 0; i < 2; i++)
      send(1, memory_read(16'h2100, 8'h22, 8'h11, HOST_MEMORY + 64'h0800_0000 + 64'(64 * i), 1));
    for (int i = 0; i < 5; i++)
      send(1, config_request(8'h44, 16'h2100, 8'h11, 8'h11, HOST_A));
    send(1, memory_read(16'h2100, 8'h11, 8'h11, HOST_MEMORY + 64'h0800_0080, 1));
    repeat (30)
      @(posedge clk);
    partner_reset(0, 2);

    wait_delivered(2000);
    $display("passing a waiting read: reads sent after %0d, %0d and %0d cycles, writes and completions after %0d to %0d",
             waited(reads[0]), waited(reads[1]), waited(reads[2]), waited(others[0]), waited(others[5]));
    $display("passing a waiting read: requests behind it left %0d, %0d and %0d cycles after it",
             behind[0].sent_at + waited(behind[0]) - third_left, behind[1].sent_at + waited(behind[1]) - third_left,
             behind[2].sent_at + waited(behind[2]) - third_left);
    close_entries(0, HOST_A);
    partner_defaults();
  endtask

  // ports 0 and 2 are the upstream ports of segments 0x11 and 0x22. Link 0 fills port 3's tracker, and completions of
  // 200 entries in turn keep bank 0 busy while two of four crossing reads wait there for entries and ten reads within
  // segment 0x22 queue behind them. Four two-word posted writes from link 1 then pass them. The switch keeps the
  // non-posted words to 9 of the 12 fifo words, so the writes get three word enables in every 8-cycle credit loop.
  localparam int BUSY_TURN = 200;

  task automatic posted_past_held_requests();
    logic [255:0] bank0 [$];
    logic [255:0] turn [$];
    tlp_c crossing [$];
    tlp_c local_reads [$];
    tlp_c writes [$];
    longint stream_start;
    longint at_reads;
    longint headers_at_reads;
    longint limit;
    longint span;

    config_write(16'h0100, 32'h311);
    config_write(16'h0120, 32'h211);
    config_write(16'h0140, 32'h322);
    config_write(16'h0160, 32'h222);
    set_table(8'h11, {NO_BUSES, NO_BUSES, bus_range(8'h10, 8'h1F), bus_range(8'h00, 8'h0F)});
    set_table(8'h22, {bus_range(8'h20, 8'h2F), bus_range(8'h00, 8'h0F), NO_BUSES, NO_BUSES});
    axi_sync();
    for (int p = 0; p < 4; p++) begin
      partner_delay[p] = 0;
      for (int c = 0; c < 3; c++) begin
        partner_cap_hdr[p][c] = 64;
        partner_cap_data[p][c] = 4095;
      end
    end

    fill_tracker(0, 3, HOST_A, 8'h11, 8'h22, DEVICE_3_MEMORY, bank0);
    if (model.entry_count[3] < ENTRIES || bank0.size() < 16 + BUSY_TURN) begin
      fail($sformatf("held fifo case not reached: %0d entries of port 3 taken, %0d in bank 0", model.entry_count[3],
                     bank0.size()));
      return;
    end
    for (int i = 0; i < 16; i++)
      send(3, completion(requester_id(bank0[i]), requester_segment(bank0[i]), tag(bank0[i]), DEVICE_3, 0, 256, 1024));
    wait_delivered(1000);
    repeat (30)
      @(posedge clk);
    for (int i = 16; i < 16 + BUSY_TURN; i++)
      turn.push_back(bank0[i]);

    stream_start = headers_in[3];
    complete_in_turn(3, DEVICE_3, turn, 0, 6 * BUSY_TURN);
    while (headers_in[3] == stream_start)
      @(posedge clk);
    repeat (20)
      @(posedge clk);
    at_reads = cycle;
    headers_at_reads = headers_in[3];
    for (int i = 0; i < 4; i++) begin
      crossing.push_back(memory_read(HOST_A, 8'h11, 8'h22, DEVICE_3_MEMORY + 64'h0100_0000 + 64'(64 * i), 1));
      send(0, crossing[i]);
    end
    repeat (20)
      @(posedge clk);
    for (int i = 0; i < 10; i++) begin
      local_reads.push_back(memory_read(HOST_B, 8'h22, 8'h22, DEVICE_3_MEMORY + 64'h0200_0000 + 64'(64 * i), 1));
      send(2, local_reads[i]);
    end
    repeat (20)
      @(posedge clk);
    for (int i = 0; i < 4; i++) begin
      writes.push_back(memory_write(16'h2100, 8'h22, 8'h22, DEVICE_3_MEMORY + 64'h0300_0000 + 64'(64 * i), 8));
      send(1, writes[i]);
    end
    limit = PASS_LIMIT + 16;
    while (writes[3].sent_at < 0 || cycle < writes[3].sent_at + limit)
      @(posedge clk);

    if (!stream_kept(3, headers_at_reads, at_reads))
      fail($sformatf("held fifo case not reached: %0d completions on link3_rx in the %0d cycles after the reads",
                     headers_in[3] - headers_at_reads, cycle - at_reads));
    if (waited(crossing[2]) >= 0)
      fail($sformatf("held fifo case not reached: the third crossing read left %0d cycles after it was sent",
                     waited(crossing[2])));
    foreach (writes[i])
      if (waited(writes[i]) < 0 || waited(writes[i]) > PASS_LIMIT + 8 * (2 * i / 3))
        fail($sformatf("link3_tx: posted write serial %0d from link1_rx not sent within %0d cycles %s",
                       serial(writes[i].header), PASS_LIMIT + 8 * (2 * i / 3),
                       "while crossing reads and the reads behind them wait in the egress fifo"));

    wait_delivered(3000);
    span = writes[3].sent_at + waited(writes[3]) + 2 - writes[0].sent_at - waited(writes[0]);
    $display("posted past held requests: crossing reads sent after %0d, %0d, %0d and %0d cycles, local reads after %0d to %0d",
             waited(crossing[0]), waited(crossing[1]), waited(crossing[2]), waited(crossing[3]), waited(local_reads[0]),
             waited(local_reads[9]));
    $display("posted past held requests: writes sent after %0d, %0d, %0d and %0d cycles, their 8 words in %0d cycles",
             waited(writes[0]), waited(writes[1]), waited(writes[2]), waited(writes[3]), span);
    // all but eight of the entries in turn end without data, which keeps the close short
    for (int i = 8; i < BUSY_TURN; i++)
      send(3, completion(requester_id(turn[i]), requester_segment(turn[i]), tag(turn[i]), DEVICE_3, 0, 0, 0));
    wait_delivered();
    close_entries(3, DEVICE_3);
    partner_defaults();
  endtask

  // a crossing configuration write of 120 DW from link 1 waits at port 0 for a tracker entry behind two crossing
  // reads, while completions of 48 entries in turn keep bank 0 busy. The switch grants its 16 words alone, so the
  // first twelve take every slot of the egress fifo and stay there until the header gets its entry.
  task automatic long_write_fills_fifo();
    logic [255:0] bank0 [$];
    logic [255:0] turn [$];
    tlp_c reads [$];
    tlp_c write;
    longint stream_start;
    longint at_reads;
    longint headers_at_reads;
    longint read_left;
    longint write_left;

    config_write(16'h0100, 32'h211);
    config_write(16'h0120, 32'h222);
    set_table(8'h11, {NO_BUSES, NO_BUSES, NO_BUSES, bus_range(8'h00, 8'h0F)});
    axi_sync();
    for (int p = 0; p < 4; p++) begin
      partner_delay[p] = 0;
      for (int c = 0; c < 3; c++) begin
        partner_cap_hdr[p][c] = 64;
        partner_cap_data[p][c] = 4095;
      end
    end

    fill_tracker(1, 0, 16'h2100, 8'h22, 8'h11, HOST_MEMORY, bank0);
    if (model.entry_count[0] < ENTRIES || bank0.size() < LONG_TURN + 12) begin
      fail($sformatf("full fifo case not reached: %0d entries of port 0 taken", model.entry_count[0]));
      return;
    end
    for (int i = 0; i < 12; i++)
      send(0, completion(requester_id(bank0[i]), requester_segment(bank0[i]), tag(bank0[i]), HOST_A, 0, 256, 1024));
    wait_delivered(1000);
    for (int i = 12; i < LONG_TURN + 12; i++)
      turn.push_back(bank0[i]);

    stream_start = headers_in[0];
    complete_in_turn(0, HOST_A, turn, 0, 4 * LONG_TURN);
    while (headers_in[0] == stream_start)
      @(posedge clk);
    repeat (20)
      @(posedge clk);
    at_reads = cycle;
    headers_at_reads = headers_in[0];
    for (int i = 0; i < 2; i++) begin
      reads.push_back(memory_read(16'h2100, 8'h22, 8'h11, HOST_MEMORY + 64'h0900_0000 + 64'(64 * i), 1));
      send(1, reads[i]);
    end
    write = config_request(8'h44, 16'h2100, 8'h22, 8'h11, HOST_A);
    write.header[17:8] = 10'd120;
    send(1, write);
    while (write.sent_at < 0 || (waited(write) < 0 && cycle < write.sent_at + read_limit(3, LONG_TURN)))
      @(posedge clk);

    if (!stream_kept(0, headers_at_reads, at_reads))
      fail($sformatf("full fifo case not reached: %0d completions on link0_rx in the %0d cycles after the reads",
                     headers_in[0] - headers_at_reads, cycle - at_reads));
    if (waited(write) < 0) begin
      fail($sformatf("link0_tx: crossing configuration write serial %0d from link1_rx not sent within %0d cycles",
                     serial(write.header), read_limit(3, LONG_TURN)));
    end else begin
      // the write is granted once both reads have left the fifo, and its twelfth word is in before an uncontended
      // header would have left
      read_left = waited(reads[1]) < 0 ? cycle : reads[1].sent_at + waited(reads[1]);
      write_left = write.sent_at + waited(write);
      if (write_left - read_left <= PATH_CYCLES + 12)
        fail($sformatf("full fifo case not reached: the write left %0d cycles after the second read",
                       write_left - read_left));
      $display("long write fills fifo: reads sent after %0d and %0d cycles, the write %0d cycles after the second read",
               waited(reads[0]), waited(reads[1]), write_left - read_left);
    end

    wait_delivered(2000);
    close_entries(0, HOST_A);
    partner_defaults();
  endtask

  task automatic test_tracker();
    int issued [4];
    longint start;
    logic [255:0] request;
    tlp_c packet;
    setup_segments();
    axi_sync();
    config_write(16'h000C, 32'hFFFF);
    axi_sync();

    // two hosts read each other's memory until both trackers are full
    respond_enable[0] = 1;
    respond_enable[2] = 1;
    respond_hold[0] = 1;
    respond_hold[2] = 1;
    respond_delay[0] = 0;
    respond_delay[2] = 0;
    respond_split[0] = 8;
    respond_split[2] = 8;
    issued[0] = 0;
    issued[2] = 0;
    start = cycle;
    while ((model.entry_count[0] < ENTRIES || model.entry_count[2] < ENTRIES) && cycle - start < 4000) begin
      @(posedge clk);
      if (queued(0) < 6 && issued[0] < ENTRIES + 20) begin
        send(0, memory_read(HOST_A, 1, 2, HOST_MEMORY + 64'(64 * issued[0]), 16));
        issued[0]++;
      end
      if (queued(2) < 6 && issued[2] < ENTRIES + 20) begin
        send(2, memory_read(HOST_B, 2, 1, HOST_MEMORY + 64'(64 * issued[2]), 16));
        issued[2]++;
      end
    end
    if (model.entry_count[0] < ENTRIES || model.entry_count[2] < ENTRIES)
      fail($sformatf("trackers did not fill: %0d and %0d entries", model.entry_count[0], model.entry_count[2]));
    repeat (200)
      @(posedge clk);
    read_check(16'h0500);
    read_check(16'h0508);
    axi_sync();

    // answers in split completions of one word, one header every two cycles
    respond_hold[0] = 0;
    respond_hold[2] = 0;
    drain(10000);
    respond_enable[0] = 0;
    respond_enable[2] = 0;
    read_check(16'h0500);
    read_check(16'h0508);
    axi_sync();

    // unexpected for a free entry and a wrong generation
    send(0, completion(16'hE000, 1, 14'h0005, HOST_A, 0, 8, 32));
    crossing_read(0, memory_read(HOST_A, 1, 2, HOST_MEMORY, 16), 2);
    request = request_log[2].items[request_log[2].size() - 1];
    send(2, completion(requester_id(request), requester_segment(request), tag(request) ^ 14'h0200, HOST_B, 0, 16, 64));
    wait_delivered();
    send(2, completion(requester_id(request), requester_segment(request), tag(request), HOST_B, 0, 8, 64));
    send(2, completion(requester_id(request), requester_segment(request), tag(request), HOST_B, 0, 8, 32));
    send(2, completion(requester_id(request), requester_segment(request), tag(request), HOST_B, 0, 8, 32));
    wait_delivered();

    // unsuccessful completion ends its entry
    crossing_read(0, memory_read(HOST_A, 1, 2, DEVICE_3_MEMORY, 32), 3);
    request = request_log[3].items[request_log[3].size() - 1];
    send(3, completion(requester_id(request), requester_segment(request), tag(request), DEVICE_3, 3'd1, 8, 128));
    send(3, completion(requester_id(request), requester_segment(request), tag(request), DEVICE_3, 0, 8, 96));
    wait_delivered();

    // completion without data ends its entry
    crossing_read(0, memory_read(HOST_A, 1, 2, DEVICE_3_MEMORY, 32), 3);
    request = request_log[3].items[request_log[3].size() - 1];
    send(3, completion(requester_id(request), requester_segment(request), tag(request), DEVICE_3, 0, 0, 0));
    send(3, completion(requester_id(request), requester_segment(request), tag(request), DEVICE_3, 0, 8, 128));
    wait_delivered();

    // configuration write across segments, converted to Type 0
    crossing_read(0, config_request(8'h45, HOST_A, 1, 2, DEVICE_3), 3);
    request = request_log[3].items[request_log[3].size() - 1];
    send(3, completion(requester_id(request), requester_segment(request), tag(request), DEVICE_3, 0, 0, 0));
    wait_delivered();

    // split completions of one read at the header rate from two completers
    respond_enable[1] = 1;
    respond_enable[3] = 1;
    respond_delay[1] = 0;
    respond_delay[3] = 0;
    respond_split[1] = 8;
    respond_split[3] = 8;
    for (int i = 0; i < 24; i++) begin
      send(0, memory_read(HOST_A, 1, 2, DEVICE_3_MEMORY + 64'(256 * i), 64));
      send(2, memory_read(HOST_B, 2, 1, DEVICE_1_MEMORY + 64'(256 * i), 64));
    end
    drain();

    // reads of 1,024 bytes, the largest remaining count, into every port's tracker
    respond_enable[0] = 1;
    respond_enable[2] = 1;
    respond_delay[0] = 0;
    respond_delay[2] = 0;
    respond_split[0] = 32;
    respond_split[2] = 32;
    for (int i = 0; i < 4; i++) begin
      send(0, memory_read(HOST_A, 1, 2, DEVICE_3_MEMORY + 64'(1024 * i), 256));
      send(2, memory_read(HOST_B, 2, 1, DEVICE_1_MEMORY + 64'(1024 * i), 256 - i));
      send(0, memory_read(HOST_A, 1, 2, HOST_MEMORY + 64'(1024 * i), 256 - i));
      send(2, memory_read(HOST_B, 2, 1, HOST_MEMORY + 64'(1024 * i), 256));
    end
    drain();

    // reads between the hosts reach egress while a run of completions with stale tags, alternating between the banks,
    // keeps both banks of the tracker busy, so that their allocations must wait
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 4; i++) begin
        send(0, memory_read(HOST_A, 1, 2, HOST_MEMORY + 64'(64 * i), 16));
        send(2, memory_read(HOST_B, 2, 1, HOST_MEMORY + 64'(64 * i), 16));
      end
      repeat (round + 2)
        @(posedge clk);
      for (int i = 0; i < 16; i++) begin
        send(0, completion(16'hE000, 1, {5'h1F, 1'(i), 8'(i)}, HOST_B, 0, 0, 0));
        send(2, completion(16'hE200, 2, {5'h1F, 1'(i), 8'(i)}, HOST_A, 0, 0, 0));
      end
      repeat (60)
        @(posedge clk);
    end
    drain();
    for (int p = 0; p < 4; p++)
      respond_enable[p] = 0;

    // ageing with a short epoch
    config_write(16'h0010, 32'd6);
    axi_sync();
    repeat (300)
      @(posedge clk);
    crossing_read(0, memory_read(HOST_A, 1, 2, DEVICE_3_MEMORY, 8), 3);
    repeat (20)
      @(posedge clk);
    send(3, answer_last(3, 8));
    wait_delivered();
    for (int i = 0; i < 3; i++)
      crossing_read(0, memory_read(HOST_A, 1, 2, DEVICE_3_MEMORY + 64'(64 * i), 8), 3);
    repeat (2 * 64 + 700)
      @(posedge clk);
    model.age_entries(cycle);
    read_check(16'h050C);
    axi_sync();
    for (int i = 0; i < 3; i++) begin
      request = request_log[3].items[request_log[3].size() - 1 - i];
      send(3, completion(requester_id(request), requester_segment(request), tag(request), DEVICE_3, 0, 8, 32));
    end
    wait_delivered();
    late_completion_after_reuse();
    back_to_back_in_bank();
    completions_at_age_limit();
    config_write(16'h0010, 32'd24);
    axi_sync();
    allocation_in_busy_bank(3);
    passing_a_waiting_read();
    allocation_in_busy_bank(2);
    posted_past_held_requests();
    long_write_fills_fifo();

    drain();
    check_credits();
    check_registers();
  endtask

  // link0 to port 1, link1 to port 0, link2 to port 3 and link3 to port 2 in the segment configuration
  function automatic tlp_c stalled_tlp(int p, int c, int i);
    logic [15:0] requester = p == 0 ? HOST_A : (p == 1 ? DEVICE_1 : (p == 2 ? HOST_B : DEVICE_3));
    logic [15:0] completer = p == 0 ? DEVICE_1 : (p == 1 ? HOST_A : (p == 2 ? DEVICE_3 : HOST_B));
    logic [7:0] seg = p == 0 ? 8'd1 : (p == 2 ? 8'd2 : 8'd0);
    logic [63:0] addr = p == 0 ? DEVICE_1_MEMORY : (p == 2 ? DEVICE_3_MEMORY : HOST_MEMORY);
    case (c)
      CLASS_P: return memory_write(requester, seg, seg, addr + 64'(64 * i), 16);
      CLASS_NP: return memory_read(requester, seg, seg, addr + 64'(64 * i), 16);
      default: return completion(completer, seg, 14'h20 + 14'(i), requester, 0, 8, 32);
    endcase
  endfunction

  // link p to its own port in the segment configuration
  function automatic tlp_c hairpin_tlp(int p, int c, int i);
    logic [15:0] requester = p == 0 ? HOST_A : (p == 1 ? DEVICE_1 : (p == 2 ? HOST_B : DEVICE_3));
    logic [7:0] seg = port_segment(p);
    logic [63:0] addr = p == 1 ? DEVICE_1_MEMORY : (p == 3 ? DEVICE_3_MEMORY : HOST_MEMORY);
    case (c)
      CLASS_P: return memory_write(requester, seg, seg, addr + 64'(64 * i), 16);
      CLASS_NP: return memory_read(requester, seg, seg, addr + 64'(64 * i), 16);
      default: return completion(requester, seg, 14'h30 + 14'(i), {8'hD0, 8'(p)}, 0, 8, 32);
    endcase
  endfunction

  task automatic test_ordering();
    tlp_c packet;
    tlp_c passing [$];
    tlp_c broadcast;
    tlp_c behind;
    int stuck;
    for (int d = 0; d < 5; d++) begin
      partner_cap_hdr[d][CLASS_P] = 1;
      partner_hold[d][CLASS_P] = 1;
    end
    power_on();
    setup_segments();
    axi_sync();

    // the later writes of each link wait for the one posted credit of its destination, and the third to fifth of them
    // are not yet presented to the switch when the reads and completions behind them arrive. Only the completion with
    // ro may pass those not yet presented
    for (int p = 0; p < 4; p++)
      send(p, stalled_tlp(p, CLASS_P, 0));
    wait_delivered();
    for (int p = 0; p < 4; p++) begin
      for (int i = 1; i <= 5; i++)
        send(p, stalled_tlp(p, CLASS_P, i));
      packet = stalled_tlp(p, CLASS_NP, 1);
      packet.header[22] = 1;
      send(p, packet);
      send(p, stalled_tlp(p, CLASS_NP, 0));
      send(p, stalled_tlp(p, CLASS_CPL, 1));
      packet = stalled_tlp(p, CLASS_CPL, 2);
      packet.header[22] = 1;
      send(p, packet);
    end

    // ido reads from link0 wait as well, because a port ignores ido
    packet = memory_read(HOST_A | 16'h0001, 1, 1, DEVICE_1_MEMORY, 16);
    packet.header[23] = 1;
    send(0, packet);
    packet = memory_read(HOST_A, 1, 1, DEVICE_1_MEMORY, 16);
    packet.header[23] = 1;
    send(0, packet);

    // lane 2 to port 1, where ido may pass writes of one other requester
    send_lane(2, 1, memory_write(16'h9200, 1, 1, DEVICE_1_MEMORY, 8));
    send_lane(2, 1, memory_read(16'h9200, 1, 1, DEVICE_1_MEMORY, 8));
    send_lane(2, 1, completion(DEVICE_1, 1, 14'h23, 16'h9200, 0, 8, 32));
    packet = memory_read(16'h9201, 1, 1, DEVICE_1_MEMORY, 8);
    packet.header[23] = 1;
    send_lane(2, 1, packet);
    packet = memory_read(16'h9200, 1, 1, DEVICE_1_MEMORY, 8);
    packet.header[23] = 1;
    send_lane(2, 1, packet);
    send_lane(2, 1, memory_write(16'h9202, 1, 1, DEVICE_1_MEMORY, 8));
    packet = completion(DEVICE_1, 1, 14'h25, 16'h9203, 0, 8, 32);
    packet.header[23] = 1;
    send_lane(2, 1, packet);

    // the other lanes each stall one write to port 1. An ido completion of another completer must overtake it, a later
    // ido completion whose completer is the writer must wait behind it, an ido read of another requester must overtake
    // it, and a read with ro must wait
    for (int l = 0; l < 4; l++)
      if (l != 2) begin
        send_lane(l, 1, memory_write({8'h94, 8'(l)}, 1, 1, DEVICE_1_MEMORY + 64'h80, 8));
        packet = completion(DEVICE_1, 1, 14'h28, {8'h96, 8'(l)}, 0, 8, 32);
        packet.header[23] = 1;
        send_lane(l, 1, packet);
        passing.push_back(packet);
        packet = completion(DEVICE_1, 1, 14'h26, {8'h94, 8'(l)}, 0, 8, 32);
        packet.header[23] = 1;
        send_lane(l, 1, packet);
        packet = memory_read({8'h95, 8'(l)}, 1, 1, DEVICE_1_MEMORY + 64'h80, 8);
        packet.header[23] = 1;
        send_lane(l, 1, packet);
        passing.push_back(packet);
        packet = memory_read({8'h94, 8'(l)}, 1, 1, DEVICE_1_MEMORY + 64'h80, 8);
        packet.header[22] = 1;
        send_lane(l, 1, packet);
      end

    // link0 to the fabric, whose lane has one posted credit
    send(0, memory_write(HOST_A, 1, 1, REMOTE_MEMORY, 8));
    send(0, memory_write(HOST_A, 1, 1, REMOTE_MEMORY + 64'h40, 8));
    send(0, memory_read(HOST_A, 1, 1, REMOTE_MEMORY, 8));
    send(0, completion(16'h7000, 1, 14'h24, HOST_A, 0, 8, 32));
    repeat (400)
      @(posedge clk);
    stuck = missing;
    $display("ordering: %0d TLPs waiting behind posted writes without credit", stuck);
    if (stuck < 8)
      fail($sformatf("only %0d TLPs held back behind the stalled posted writes", stuck));
    foreach (passing[i])
      if (!arrived.exists(int'(serial(passing[i].header))))
        fail($sformatf("ido %s serial %0d did not pass a stalled write of one other requester",
                       traffic_class(passing[i].header) == CLASS_CPL ? "completion" : "read",
                       serial(passing[i].header)));

    // credits return
    for (int d = 0; d < 5; d++) begin
      partner_cap_hdr[d][CLASS_P] = 16;
      partner_hold[d][CLASS_P] = 0;
    end
    drain();

    // the same with every link routed back to its own port
    for (int p = 0; p < 4; p++) begin
      partner_cap_hdr[p][CLASS_P] = 1;
      partner_hold[p][CLASS_P] = 1;
      partner_reset(p, 4);
    end
    repeat (40)
      @(posedge clk);
    for (int p = 0; p < 4; p++)
      send(p, hairpin_tlp(p, CLASS_P, 0));
    wait_delivered();
    for (int p = 0; p < 4; p++) begin
      for (int i = 1; i <= 5; i++)
        send(p, hairpin_tlp(p, CLASS_P, i));
      packet = hairpin_tlp(p, CLASS_NP, 1);
      packet.header[22] = 1;
      send(p, packet);
      send(p, hairpin_tlp(p, CLASS_NP, 0));
      send(p, hairpin_tlp(p, CLASS_CPL, 1));
      packet = hairpin_tlp(p, CLASS_CPL, 2);
      packet.header[22] = 1;
      send(p, packet);
    end
    repeat (300)
      @(posedge clk);
    if (missing < 16)
      fail($sformatf("hairpin case not reached: only %0d TLPs held behind the stalled writes", missing));
    for (int p = 0; p < 4; p++) begin
      partner_cap_hdr[p][CLASS_P] = 16;
      partner_hold[p][CLASS_P] = 0;
    end
    drain();

    // every lane against every port in turn, each port left with one posted credit. An ido completion of another
    // completer and an ido read of another requester pass the stalled write, and an ido completion whose completer is
    // the writer waits behind it
    for (int round = 0; round < 4; round++) begin
      passing.delete();
      for (int d = 0; d < 4; d++) begin
        partner_cap_hdr[d][CLASS_P] = 1;
        partner_hold[d][CLASS_P] = 1;
        partner_reset(d, 4);
      end
      repeat (40)
        @(posedge clk);
      for (int d = 0; d < 4; d++)
        send_lane(d, d, memory_write(16'h9000, port_segment(d), port_segment(d), DEVICE_1_MEMORY, 8));
      wait_delivered();

      for (int l = 0; l < 4; l++) begin
        int d = (l + round) % 4;
        send_lane(l, d, memory_write({8'h94, 8'(l)}, port_segment(d), port_segment(d), DEVICE_1_MEMORY, 8));
        packet = completion(DEVICE_1, port_segment(d), 14'h29, {8'h96, 8'(l)}, 0, 8, 32);
        packet.header[23] = 1;
        send_lane(l, d, packet);
        passing.push_back(packet);
        packet = completion(DEVICE_1, port_segment(d), 14'h27, {8'h94, 8'(l)}, 0, 8, 32);
        packet.header[23] = 1;
        send_lane(l, d, packet);
        packet = memory_read({8'h95, 8'(l)}, port_segment(d), port_segment(d), DEVICE_1_MEMORY, 8);
        packet.header[23] = 1;
        send_lane(l, d, packet);
        passing.push_back(packet);
      end
      repeat (200)
        @(posedge clk);
      if (missing < 8)
        fail($sformatf("ido round %0d not reached: only %0d TLPs held behind the stalled writes", round, missing));
      foreach (passing[i])
        if (!arrived.exists(int'(serial(passing[i].header))))
          fail($sformatf("ido %s serial %0d did not pass a stalled write of one other requester",
                         traffic_class(passing[i].header) == CLASS_CPL ? "completion" : "read",
                         serial(passing[i].header)));

      for (int d = 0; d < 4; d++) begin
        partner_cap_hdr[d][CLASS_P] = 16;
        partner_hold[d][CLASS_P] = 0;
      end
      drain();
    end

    // port 0 is the upstream port of segment 1 with ports 1 and 2 below it, and port 1 has no posted credit. The copy
    // of a broadcast to port 1 waits, so its copy to port 2 is not presented, and a completion to port 2 queued behind
    // the broadcast must wait for that copy
    config_write(16'h0140, 32'h001);
    set_table(1, {NO_BUSES, bus_range(8'h20, 8'h2F), bus_range(8'h10, 8'h1F), bus_range(8'h00, 8'h0F)});
    axi_sync();
    partner_cap_hdr[1][CLASS_P] = 1;
    partner_hold[1][CLASS_P] = 1;
    partner_reset(1, 4);
    repeat (40)
      @(posedge clk);
    send(0, memory_write(HOST_A, 1, 1, DEVICE_1_MEMORY, 8));
    wait_delivered();
    broadcast = message(3, 8, HOST_A, 1, 1, 0, 0);
    send(0, broadcast);
    behind = completion({8'h20, 8'h00}, 1, 14'h2A, HOST_A, 0, 8, 32);
    send(0, behind);
    repeat (200)
      @(posedge clk);
    if (arrived.exists(int'(serial(broadcast.header))))
      fail("broadcast case not reached: a copy left while link1_tx had no posted credit");
    if (arrived.exists(int'(serial(behind.header))))
      fail($sformatf("completion serial %0d left on link2_tx before the broadcast copy that it queued behind",
                     serial(behind.header)));
    partner_cap_hdr[1][CLASS_P] = 16;
    partner_hold[1][CLASS_P] = 0;
    drain();

    // each port in turn is the upstream port of its pair, and the other port of the pair has no posted credit. The
    // only local copy of a broadcast waits in the switch, and the fabric copy must wait for it
    for (int q = 0; q < 4; q++) begin
      int below = q ^ 1;
      logic [7:0] segment = port_segment(q);
      logic [15:0] requester = {8'h40 + 8'(q), 8'h00};
      tlp_c copied;
      for (int n = 0; n < 4; n++)
        config_write(16'h0100 + 16'(32 * n), {22'd0, 1'b1, n == q || (n / 2 != q / 2 && n % 2 == 0), port_segment(n)});
      axi_sync();
      partner_cap_hdr[below][CLASS_P] = 1;
      partner_hold[below][CLASS_P] = 1;
      partner_reset(below, 4);
      repeat (40)
        @(posedge clk);
      send(q, memory_write(requester, segment, segment, below % 2 == 1 ? (below == 1 ? DEVICE_1_MEMORY : DEVICE_3_MEMORY)
                                                                      : HOST_MEMORY, 8));
      wait_delivered();
      copied = message(3, 8, requester, segment, segment, 0, 0);
      send(q, copied);
      repeat (200)
        @(posedge clk);
      if (arrival.exists(record_key(int'(serial(copied.header)), below)))
        fail($sformatf("broadcast case not reached: a copy left while link%0d_tx had no posted credit", below));
      if (arrival.exists(record_key(int'(serial(copied.header)), 4 + q)))
        fail($sformatf("fab%0d_out: the fabric copy of broadcast serial %0d left before its copy to port %0d", q,
                       serial(copied.header), below));
      partner_cap_hdr[below][CLASS_P] = 16;
      partner_hold[below][CLASS_P] = 0;
      drain();
    end

    check_credits();
    check_registers();
  endtask

  // a data credit of the station returns only once its word has left the buffer
  function automatic void check_held_credits(int s, int c);
    int held = 0;
    foreach (pending[key])
      if (pending[key].source == s && pending[key].cls == c && !pending[key].lossable)
        held += pending[key].words;
    if (sender_data[s][c] + held > RECEIVE_DATA[c])
      fail($sformatf("%s class %0d: %0d data credits returned while %0d words wait", stream_name(s, 0), c,
                     sender_data[s][c], held));
  endfunction

  // six eight-word writes fill the posted region of a port or lane exactly
  function automatic tlp_c starved_tlp(int s, int c, int t);
    logic [15:0] requester = s < 4 ? HOST_A : {8'h98, 8'(s - 4)};
    case (c)
      CLASS_P: return memory_write(requester, 1, 1, DEVICE_1_MEMORY, 56);
      CLASS_NP: return memory_read(requester, 1, 1, DEVICE_1_MEMORY, 16);
      default: return completion(DEVICE_1, 1, 14'(t), requester, 0, 64, 256);
    endcase
  endfunction

  // lane l sends five or six two-word configuration writes while link1_tx has no NP header credit, and then link1_tx
  // takes them. Once the first is granted, six leave seven words beyond the headers that still wait, one more than
  // HDR_QUEUE_DEPTH, so the lane holds its header credits while they leave, bar one that it returned before the drain
  // began. Five start no drain, and every header credit is back by the time four have left.
  task automatic lane_drain_edge(int l, int writes);
    int base = delivered_flow[4 + l][1];
    int held;
    partner_cap_hdr[1][CLASS_NP] = 0;
    partner_hold[1][CLASS_NP] = 1;
    partner_reset(1, 4);
    repeat (20)
      @(posedge clk);
    for (int i = 0; i < writes; i++)
      send_lane(l, 1, config_request(8'h44, {8'h9B, 8'(l)}, 1, 1, DEVICE_1));
    repeat (60)
      @(posedge clk);
    held = sender_hdr[4 + l][CLASS_NP];
    partner_cap_hdr[1][CLASS_NP] = 16;
    partner_hold[1][CLASS_NP] = 0;
    while (delivered_flow[4 + l][1] - base < 4)
      @(posedge clk);
    if (writes == 5 && sender_hdr[4 + l][CLASS_NP] != RECEIVE_HDR)
      fail($sformatf("%s holds %0d NP header credits after four of five configuration writes left, expected %0d",
                     stream_name(4 + l, 0), sender_hdr[4 + l][CLASS_NP], RECEIVE_HDR));
    if (writes == 6 && sender_hdr[4 + l][CLASS_NP] > held + 1)
      fail($sformatf("%s got %0d NP header credits back while six configuration writes drained, expected one at most",
                     stream_name(4 + l, 0), sender_hdr[4 + l][CLASS_NP] - held));
    drain();
  endtask

  // 8-word TLPs of class stuck from source s wait for link1_tx, which has no header credit of that class, while s
  // streams two-word TLPs of class flowing to port 2 (port 3 from link 2). The stuck backlog starts one drain, and
  // then the flowing class must keep a header every two cycles
  task automatic stuck_class_rate(int s, int stuck, int flowing);
    longint start;
    tlp_c packet;
    partner_cap_hdr[1][stuck] = 0;
    partner_hold[1][stuck] = 1;
    partner_reset(1, 4);
    steady_dest = s == 2 ? 3 : 2;

    // A lane counts its posted requests in five bits, so after one write to the steady port and 29 to port 3 the
    // third stuck write takes the count that the write to the steady port had. That write has been granted, and the
    // completions behind the stuck writes must not wait for them.
    if (s >= 4 && stuck == CLASS_P) begin
      send_lane(s - 4, steady_dest, memory_write(flat_source(s), 1, 1, flat_memory(steady_dest), 8));
      for (int i = 0; i < 29; i++)
        send_lane(s - 4, 3, memory_write(flat_source(s), 1, 1, flat_memory(3) + 64'(32 * i), 8));
      wait_delivered();
    end

    repeat (20)
      @(posedge clk);
    for (int i = 0; i < 8; i++) begin
      if (stuck == CLASS_P)
        packet = memory_write(flat_source(s), 1, 1, flat_memory(1) + 64'(256 * i), 56);
      else
        packet = completion(flat_device(1) | 16'h0008, 1, 14'(random_next()), flat_source(s), 0, 56, 224);
      if (s < 4)
        send(s, packet);
      else
        send_lane(s - 4, 1, packet);
    end
    steady_source = s;
    steady_class = flowing;
    traffic_phase = 19;
    repeat (300)
      @(posedge clk);
    start = headers_in[s];
    repeat (400)
      @(posedge clk);
    $display("class %0d beside stuck class %0d: %0d headers on %s in 400 cycles", flowing, stuck, headers_in[s] - start,
             stream_name(s, 0));
    if (headers_in[s] - start < 199)
      fail($sformatf("class %0d beside stuck class %0d: %0d headers on %s in 400 cycles, expected %s", flowing, stuck,
                     headers_in[s] - start, stream_name(s, 0), "one every two cycles"));
    traffic_phase = 0;
    partner_cap_hdr[1][stuck] = 64;
    partner_hold[1][stuck] = 0;
    drain();
  endtask

  // 33-word completions from every link to the next port, or from every lane to the port after its own, while each
  // sender uses a data credit partner_loop cycles after its pulse. A bench sender without a lag uses it in the next cycle
  task automatic completion_loop(bit lanes, int partner_loop);
    longint first [8];
    longint value;
    int least = 2000;
    string weakest = "";
    for (int k = 0; k < 8; k++)
      credit_lag[k] = partner_loop - 1;
    traffic_phase = lanes ? 21 : 20;
    repeat (600)
      @(posedge clk);
    for (int k = 0; k < 8; k++)
      first[k] = words_in[k];
    repeat (2000)
      @(posedge clk);
    for (int k = lanes ? 4 : 0; k < (lanes ? 8 : 4); k++) begin
      value = words_in[k] - first[k];
      if (value < least || weakest == "") begin
        least = int'(value);
        weakest = stream_name(k, 0);
      end
    end
    traffic_phase = 0;
    for (int k = 0; k < 8; k++)
      credit_lag[k] = 0;
    $display("33-word completions with a partner loop of %0d: %.4f words per cycle (least %s)", partner_loop,
             real'(least) / 2000.0, weakest);
    if (least < 2000)
      fail($sformatf("33-word completions with a partner loop of %0d: %0d words on %s in 2,000 cycles, expected one %s",
                     partner_loop, least, weakest, "every cycle"));
    drain();
  endtask

  // link 0 sends eight-word posted writes to port 1 and lane 2 to port 3, whose partners give one posted header credit
  // and return it delay cycles after each write. Both send two-word completions to a free port, link 0 to port 2
  // and lane 2 to port 0, in every cycle that the writes leave
  // least rate of the slow-class series, which sign-off holds to one word per cycle as a goal
  real slow_class_least = -1.0;

  task automatic slow_posted_rate(int delay);
    int sources [2] = '{0, 6};
    longint first [2];
    longint taken;
    slow_port[0] = 1;
    completion_port[0] = 2;
    slow_port[6] = 3;
    completion_port[6] = 0;
    foreach (sources[i]) begin
      partner_cap_hdr[slow_port[sources[i]]][CLASS_P] = 1;
      partner_delay[slow_port[sources[i]]] = delay;
    end
    partner_reset(1, 4);
    partner_reset(3, 4);
    traffic_phase = 22;
    repeat (600)
      @(posedge clk);
    foreach (sources[i])
      first[i] = words_in[sources[i]];
    repeat (2000)
      @(posedge clk);
    traffic_phase = 0;
    foreach (sources[i]) begin
      taken = words_in[sources[i]] - first[i];
      $display("posted writes released after %0d cycles beside completions: %.4f words per cycle on %s", delay,
               real'(taken) / 2000.0, stream_name(sources[i], 0));
      if (slow_class_least < 0.0 || real'(taken) / 2000.0 < slow_class_least)
        slow_class_least = real'(taken) / 2000.0;
    end
    drain();
    foreach (sources[i]) begin
      partner_cap_hdr[slow_port[sources[i]]][CLASS_P] = 64;
      partner_delay[slow_port[sources[i]]] = 0;
    end
  endtask

  // link s sends eight-word completions to port slow, whose partner takes one completion at a time and returns its
  // credit delay cycles after each, and two-word posted writes to port free. Unless a drain holds it, a posted header
  // credit is back before its write leaves on link_tx, so held counts the cycles in which more posted credits were
  // out than writes were on their way, and spans the times that this began
  task automatic slow_completion_credits(int s, int slow, int free, int delay, output int held, output int spans,
                                         output int completions);
    int excess;
    bit was_held = 0;
    longint first_header;
    longint first_word;
    held = 0;
    spans = 0;
    slow_port[s] = slow;
    free_port[s] = free;
    partner_cap_hdr[slow][CLASS_CPL] = 1;
    partner_delay[slow] = delay;
    partner_reset(slow, 4);
    slow_source = s;
    traffic_phase = 23;
    repeat (300)
      @(posedge clk);
    settle();
    first_header = headers_out[slow];
    first_word = words_in[s];
    for (int t = 0; t < 1000; t++) begin
      @(posedge clk);
      settle();
      excess = RECEIVE_HDR - sender_hdr[s][CLASS_P] - flow[s][free].size();
      if (excess > 0) begin
        held++;
        if (!was_held)
          spans++;
      end
      was_held = excess > 0;
    end
    completions = int'(headers_out[slow] - first_header);
    if (slow_class_least < 0.0 || real'(words_in[s] - first_word) / 1000.0 < slow_class_least)
      slow_class_least = real'(words_in[s] - first_word) / 1000.0;
    traffic_phase = 0;
    $display("completions to %s released after %0d cycles: %0d in 1,000 cycles, %.3f words per cycle on %s, %s",
             stream_name(slow, 1), delay, completions, real'(words_in[s] - first_word) / 1000.0, stream_name(s, 0),
             $sformatf("posted header credits held in %0d cycles (%0d times)", held, spans));
    drain();
    partner_cap_hdr[slow][CLASS_CPL] = 64;
    partner_delay[slow] = 0;
  endtask

  // four two-word configuration writes from lane l wait for link1_tx, which then takes one. The six words left keep
  // the class crowded, so the credits of the two freed words stay held
  task automatic crowded_lane(int l);
    partner_cap_hdr[1][CLASS_NP] = 0;
    partner_hold[1][CLASS_NP] = 1;
    partner_reset(1, 4);
    repeat (20)
      @(posedge clk);
    for (int i = 0; i < 4; i++)
      send_lane(l, 1, config_request(8'h44, {8'h99, 8'(l)}, 1, 1, DEVICE_1));
    repeat (60)
      @(posedge clk);
    partner_cap_hdr[1][CLASS_NP] = 1;
    repeat (80)
      @(posedge clk);
    if (missing != 3)
      fail($sformatf("crowded lane %0d not reached: %0d TLPs wait, expected 3", l, missing));
    if (sender_data[4 + l][CLASS_NP] != RECEIVE_DATA[CLASS_NP] - 8)
      fail($sformatf("%s holds %0d NP data credits with six words stored, expected %0d", stream_name(4 + l, 0),
                     sender_data[4 + l][CLASS_NP], RECEIVE_DATA[CLASS_NP] - 8));
    partner_cap_hdr[1][CLASS_NP] = 16;
    partner_hold[1][CLASS_NP] = 0;
    drain();
  endtask

  // six eight-word writes from link 0 wait for link1_tx, which has no posted header credit, so both posted rings of
  // port 0 stay full while the link idles with other data. Every word must still leave as it was written
  task automatic full_posted_rings();
    partner_cap_hdr[1][CLASS_P] = 0;
    partner_reset(1, 4);
    repeat (20)
      @(posedge clk);
    for (int i = 0; i < 6; i++)
      send(0, starved_tlp(0, CLASS_P, i));
    repeat (80)
      @(posedge clk);
    if (missing != 6 || sender_data[0][CLASS_P] != 0)
      fail($sformatf("full posted rings not reached: %0d TLPs wait and %s holds %0d posted data credits", missing,
                     stream_name(0, 0), sender_data[0][CLASS_P]));
    partner_cap_hdr[1][CLASS_P] = 16;
    drain();
  endtask

  // lane l sends a two-word configuration write and, after a gap, a read and another write, so that for one gap the
  // read is presented in the cycle in which the first write is granted. The grant is not seen at the pins, so the gap
  // is swept. Each request must leave with its own length
  task automatic lane_request_gaps(int l);
    logic [15:0] requester = {8'h9A, 8'(l)};
    for (int gap = 1; gap <= 4; gap++) begin
      send_lane(l, 1, config_request(8'h44, requester, 1, 1, DEVICE_1));
      repeat (gap)
        @(posedge clk);
      send_lane(l, 1, memory_read(requester, 1, 1, DEVICE_1_MEMORY + 64'(64 * gap), 16));
      send_lane(l, 1, config_request(8'h44, requester, 1, 1, DEVICE_1));
      repeat (24)
        @(posedge clk);
    end
  endtask

  // a configuration write of 120 DW takes 16 words, every NP data credit of a link or a lane, from every lane and
  // from link 0
  task automatic largest_requests();
    tlp_c packet;
    for (int l = 0; l < 4; l++) begin
      packet = config_request(8'h44, {8'h9C, 8'(l)}, 1, 1, DEVICE_1);
      packet.header[17:8] = 10'd120;
      send_lane(l, 1, packet);
    end
    packet = config_request(8'h44, HOST_A, 1, 1, DEVICE_1);
    packet.header[17:8] = 10'd120;
    send(0, packet);
    drain();
  endtask

  // class c starves on link1_tx and fab2_out while the other classes must keep moving
  task automatic starve(int c);
    longint start = cycle;
    expect_c late [$];
    int blocked [4] = '{0, 5, 6, 7};
    int settled [4];
    partner_hold[1][c] = 1;
    partner_hold[6][c] = 1;
    for (int t = 0; t < 700; t++) begin
      @(posedge clk);
      if (t == 600)
        foreach (blocked[i])
          settled[i] = delivered_flow[blocked[i]][1];
      if (queued(0) < 3)
        send(0, starved_tlp(0, c, t));
      for (int l = 1; l < 4; l++)
        if (queued(4 + l) < 3)
          send_lane(l, 1, starved_tlp(4 + l, c, t));
      if (queued(4) < 3 && t < 500) begin
        case ((c + 1 + t % 2) % 3)
          CLASS_P: send_lane(0, 1, memory_write(16'h9000, 1, 1, DEVICE_1_MEMORY, 32));
          CLASS_NP: send_lane(0, 1, memory_read(16'h9000, 1, 1, DEVICE_1_MEMORY, 16));
          default: send_lane(0, 1, completion(DEVICE_1, 1, 14'(t), 16'h9000, 0, 32, 128));
        endcase
      end
      if (queued(2) < 3 && t < 500) begin
        case (t % 3 == 0 ? c : (c + 1 + t % 2) % 3)
          CLASS_P: send(2, memory_write(HOST_B, 2, 2, REMOTE_MEMORY, 32));
          CLASS_NP: send(2, memory_read(HOST_B, 2, 2, REMOTE_MEMORY, 16));
          default: send(2, completion(16'h7000, 2, 14'(t), HOST_B, 0, 32, 128));
        endcase
      end
    end

    // words held for a blocked destination keep their credits
    foreach (blocked[i]) begin
      if (delivered_flow[blocked[i]][1] != settled[i])
        fail($sformatf("class %0d starvation case not reached: %s still delivers to link1_tx", c,
                       stream_name(blocked[i], 0)));
      check_held_credits(blocked[i], c);
    end

    // other classes from lane 0 and link 2 must be through
    foreach (pending[key])
      if (pending[key].cls != c && (pending[key].source == 4 || (pending[key].source == 2 && c != CLASS_P))
          && pending[key].created < start + 500)
        late.push_back(pending[key]);
    if (late.size() > 0)
      fail($sformatf("class %0d starved: %0d TLPs of other classes held, first serial %0d from %s to %s", c,
                     late.size(), late[0].serial, stream_name(late[0].source, 0), stream_name(late[0].dest, 1)));
    partner_hold[1][c] = 0;
    partner_hold[6][c] = 0;
    drain();
  endtask

  task automatic partner_reset(int d, int hold);
    settle();
    out_ready[d] = 0;
    ready_fell[d] = cycle;
    ready_falls(d);
    for (int c = 0; c < 3; c++) begin
      partner_occ_hdr[d][c] = 0;
      partner_occ_data[d][c] = 0;
    end
    partner_releases[d].clear();
    repeat (hold)
      @(posedge clk);
    settle();
    out_ready[d] = 1;
  endtask

  // a fault at word 8 of a 33-word write to port 1, seen after its header has left: a cycle without a word, or a
  // 9-word write starting there. The write leaves with its header unchanged, all its words, and zero words from word 8
  // on, and the write that starts inside it is taken as its payload and sent nowhere
  task automatic late_fault(int s, bit inner_sop);
    logic [15:0] requester = s < 4 ? HOST_A : 16'h9000;
    logic [15:0] counter_addr = s < 4 ? 16'h0400 + 16'(32 * s) : 16'h0480 + 16'(4 * (s - 4));
    tlp_c packet = memory_write(requester, 1, 1, DEVICE_1_MEMORY, 256);
    logic [31:0] data;
    logic [1:0] resp;
    bit [31:0] received;
    packet.fault_at = 8;
    if (inner_sop) begin
      packet.inner = memory_write(requester, 1, 1, DEVICE_1_MEMORY + 64'h400, 64);
      packet.inner.dest = 1;
    end
    credit_loose[s] = 1;
    if (s < 4)
      send(s, packet);
    else
      send_lane(s - 4, 1, packet);
    wait_delivered();

    // the sender drops active once, after which its credit counts and the receiver's agree again
    settle();
    in_active[s] = 0;
    repeat (4)
      @(posedge clk);
    settle();
    in_active[s] = 1;
    repeat (150)
      @(posedge clk);
    credit_loose[s] = 0;

    // whether the write that starts inside counts as received, and whether the word left over after a gap counts as
    // a second framing error, is not specified
    received = s < 4 ? model.counter[s][COUNT_RECEIVED] : model.lane_tlps[s - 4];
    axi_raw_read(counter_addr, data, resp);
    if (resp != 0 || data < received || data > received + 32'(inner_sop))
      fail($sformatf("%s: %0d TLPs received after a late fault, expected %0d%s", stream_name(s, 0), data, received,
                     inner_sop ? " or one more" : ""));
    if (s < 4) begin
      model.counter[s][COUNT_RECEIVED] = data;
      axi_raw_read(counter_addr + 16'h18, data, resp);
      if (resp != 0 || data < model.counter[s][COUNT_FRAMING] || data > model.counter[s][COUNT_FRAMING] + 1)
        fail($sformatf("%s: %0d framing errors after a late fault, expected %0d or one more", stream_name(s, 0), data,
                       model.counter[s][COUNT_FRAMING]));
      model.counter[s][COUNT_FRAMING] = data;
    end else begin
      model.lane_tlps[s - 4] = data;
    end
  endtask

  localparam int SLOW_RELEASES [5] = '{5, 10, 20, 40, 80};

  localparam int LARGE_CAPS [8] = '{4095, 512, 256, 1024, 256, 4095, 2048, 512};

  task automatic test_credits();
    tlp_c packet;
    int logged;
    real lane_rate = 1.0;
    int held;
    int spans;
    int completions;

    // partners that become active late
    power_on(1);
    for (int k = 0; k < 8; k++) begin
      repeat (7)
        @(posedge clk);
      settle();
      in_active[k] = 1;
      repeat (5)
        @(posedge clk);
      settle();
      out_ready[7 - k] = 1;
    end
    repeat (150)
      @(posedge clk);
    check_credits();
    setup_segments();
    axi_sync();
    enable_responders();
    run_traffic(4, 400);
    drain(5000);
    for (int p = 0; p < 4; p++) begin
      respond_enable[p] = 0;
      fabric_respond[p] = 0;
    end

    // starvation of each class
    for (int c = 0; c < 3; c++)
      starve(c);

    // twice per lane, so that the stored words sit on either side of the end of a bank's ring
    for (int l = 0; l < 8; l++)
      crowded_lane(l % 4);
    for (int l = 0; l < 4; l++) begin
      lane_drain_edge(l, 5);
      lane_drain_edge(l, 6);
    end
    full_posted_rings();
    for (int l = 0; l < 4; l++)
      lane_request_gaps(l);
    drain();
    largest_requests();

    // ready of link3_tx and fab1_out partners falls mid-traffic
    enable_responders();
    fork
      run_traffic(4, 600);
      begin
        repeat (150)
          @(posedge clk);
        partner_reset(3, 30);
        repeat (100)
          @(posedge clk);
        partner_reset(5, 25);
      end
    join
    drain(5000);
    write_check(16'h0464, 0);
    write_check(16'h0434, 0);
    axi_sync();
    for (int p = 0; p < 4; p++)
      fabric_respond[p] = 0;

    // remapped reads between the switch and link3_tx when its partner resets, a cycle later each time, so that the
    // request cut holds an entry of either tracker bank
    for (int late = 2; late <= 5; late++) begin
      respond_enable[3] = 1;
      logged = request_log[3].size();
      for (int i = 0; i < 16; i++)
        send(0, memory_read(HOST_A, 1, 2, DEVICE_3_MEMORY + 64'(64 * i), 16));
      while (request_log[3].size() == logged)
        @(posedge clk);
      repeat (late)
        @(posedge clk);
      partner_reset(3, 30);
      drain();
      respond_enable[3] = 0;
      read_check(16'h050C);
      write_check(16'h0464, 0);
      axi_sync();
    end

    // the same cut through remapped configuration writes, whose data word is withheld as well and returns no entry
    // credit of its own
    for (int late = 2; late <= 5; late++) begin
      respond_enable[3] = 1;
      logged = request_log[3].size();
      for (int i = 0; i < 16; i++)
        send(0, config_request(8'h45, HOST_A, 1, 2, DEVICE_3));
      while (request_log[3].size() == logged)
        @(posedge clk);
      repeat (late)
        @(posedge clk);
      partner_reset(3, 30);
      drain();
      respond_enable[3] = 0;
      read_check(16'h050C);
      write_check(16'h0464, 0);
      axi_sync();
    end

    // a two-cycle partner reset inside a 33-word TLP on link1_tx
    for (int i = 0; i < 4; i++)
      send(0, memory_write(HOST_A, 1, 1, DEVICE_1_MEMORY + 64'(1024 * i), 256));
    while (!(receive_busy[1] && receive_words[1].size() >= 6))
      @(posedge clk);
    partner_reset(1, 2);
    drain();
    if (discarded[1].size() == 0)
      fail("short partner reset case not reached: no TLP on link1_tx was cut");

    // whether a TLP cut or dropped at the fall of ready counts as sent is not specified
    write_check(16'h0424, 0);
    axi_sync();

    // partners that grant the largest credit counts or a power of two, so that the top bit of each count is needed
    for (int d = 0; d < 8; d++)
      for (int c = 0; c < 3; c++) begin
        partner_cap_hdr[d][c] = d == 0 || d == 5 ? 255 : 128;
        partner_cap_data[d][c] = LARGE_CAPS[d];
      end
    repeat (4200)
      @(posedge clk);
    enable_responders();
    run_traffic(4, 300);
    drain(5000);
    for (int d = 0; d < 8; d++)
      for (int c = 0; c < 3; c++) begin
        partner_cap_hdr[d][c] = 16;
        partner_cap_data[d][c] = 96;
      end
    for (int p = 0; p < 4; p++) begin
      respond_enable[p] = 0;
      fabric_respond[p] = 0;
    end

    // active falls right after a header
    packet = memory_write(DEVICE_1, 0, 0, HOST_MEMORY, 40);
    packet.cut = 1;
    send(1, packet);
    packet = memory_write(16'h9200, 3, 1, DEVICE_1_MEMORY, 24);
    packet.cut = 1;
    send_lane(2, 1, packet);
    wait_delivered();

    // every lane drops active after the header of a request and of a completion, both with data
    for (int l = 0; l < 4; l++) begin
      packet = config_request(8'h44, {8'h96, 8'(l)}, 1, 1, DEVICE_1);
      packet.cut = 1;
      send_lane(l, 1, packet);
      packet = completion(DEVICE_1 | 16'h0008, 1, 14'(l), {8'h96, 8'(l)}, 0, 16, 64);
      packet.cut = 1;
      send_lane(l, 1, packet);
    end
    wait_delivered();

    // every link leaves eop off the last word of a three-word write, which poisons it early enough to set ep
    packet = memory_write(HOST_A, 1, 1, DEVICE_1_MEMORY, 16);
    packet.eop_missing = 1;
    send(0, packet);
    packet = memory_write(DEVICE_1, 0, 0, HOST_MEMORY, 16);
    packet.eop_missing = 1;
    send(1, packet);
    packet = memory_write(HOST_B, 2, 2, DEVICE_3_MEMORY, 16);
    packet.eop_missing = 1;
    send(2, packet);
    packet = memory_write(DEVICE_3, 0, 0, HOST_MEMORY, 16);
    packet.eop_missing = 1;
    send(3, packet);
    wait_delivered();

    // every lane faults at a header: a four-word write with eop on its header, and a one-word read without eop
    for (int l = 0; l < 4; l++) begin
      packet = memory_write(16'h9300 | 16'(l), 1, 1, DEVICE_1_MEMORY + 64'(256 * l), 96);
      packet.eop_on_header = 1;
      send_lane(l, 1, packet);
      packet = memory_read(16'h9300 | 16'(l), 1, 1, DEVICE_1_MEMORY + 64'(256 * l), 16);
      packet.eop_missing = 1;
      send_lane(l, 1, packet);
    end
    wait_delivered();

    // faults at word 8 of a 33-word write, on link0 and on lane 0
    for (int inner = 0; inner < 2; inner++) begin
      late_fault(0, inner);
      late_fault(4, inner);
    end
    repeat (100)
      @(posedge clk);
    check_credits();
    run_traffic(4, 300);
    drain(5000);
    check_credits();
    check_registers();

    // the lanes' header rate: one-word TLPs, then mixed two-word TLPs at three draws with every link_tx partner
    // stalled 100 cycles after the start
    quick_partners();
    header_rate(16, 0, 0, 8'h00, 8'hF0, 8'h0F, "one-word TLPs from every lane", lane_rate);
    for (int draw = 5; draw <= 7; draw++) begin
      start_draw(draw);
      header_rate(17, 100, 400, 8'h0F, 8'hF0, 8'h0F, "mixed classes from every lane", lane_rate);
    end
    for (int s = 0; s < 8; s++)
      if (s != 1) begin
        stuck_class_rate(s, CLASS_P, CLASS_CPL);
        stuck_class_rate(s, CLASS_CPL, CLASS_P);
      end
    completion_loop(0, 23);
    completion_loop(1, 22);
    foreach (SLOW_RELEASES[i])
      slow_posted_rate(SLOW_RELEASES[i]);

    // completions of link 2 released 5 cycles late stay stuck, so the posted writes beside them keep their header
    // credits
    slow_completion_credits(2, 3, 0, 5, held, spans, completions);
    if (held > 0)
      fail($sformatf("posted header credits of link2_rx held in %0d cycles beside %0d completions released %s",
                     held, completions, "after 5 cycles, expected none"));

    // completions of link 0 released at once are granted within 15 cycles of their last read, so the class rejoins
    // the count at each grant and its unread words start a drain
    slow_completion_credits(0, 1, 2, 0, held, spans, completions);
    if (spans == 0)
      fail($sformatf("no drain held the posted header credits of link0_rx beside %0d completions released at once",
                     completions));
    $display("FIGURE slow_class_words_per_cycle %.3f", slow_class_least);
    check_credits();
  endtask

  // every lane drops active for low cycles, delay cycles after the station has taken the last word of its queued TLPs
  task automatic drop_after_tlp(int delay, int low);
    int step [4] = '{0, 0, 0, 0};
    int left [4];
    int done = 0;
    while (done < 4) begin
      @(posedge clk);
      settle();
      for (int l = 0; l < 4; l++)
        case (step[l])
          0: if (queued(4 + l) == 0) begin
            left[l] = delay;
            step[l] = 1;
          end
          1: begin
            if (left[l] == 0) begin
              in_active[4 + l] = 0;
              left[l] = low;
              step[l] = 2;
            end else begin
              left[l]--;
            end
          end
          2: begin
            left[l]--;
            if (left[l] == 0) begin
              in_active[4 + l] = 1;
              step[l] = 3;
              done++;
            end
          end
          default: ;
        endcase
    end
  endtask

  // each lane sends a long write and then drops active for two or three cycles inside a two-word request and inside a
  // completion, and for one or two cycles inside a three-word write, so active is high again soon after the zero fill
  // and each drop falls while credits of the TLPs before it are still returning
  task automatic test_short_active();
    tlp_c packet;
    setup_segments();
    axi_sync();
    repeat (150)
      @(posedge clk);
    check_credits();

    for (int l = 0; l < 4; l++) begin
      send_lane(l, 1, memory_write({8'h97, 8'(l)}, 1, 1, DEVICE_1_MEMORY, 256));
      packet = config_request(8'h44, {8'h97, 8'(l)}, 1, 1, DEVICE_1);
      packet.cut = 1;
      packet.cut_cycles = 2 + l % 2;
      send_lane(l, 1, packet);
      packet = completion(DEVICE_1 | 16'h0008, 1, 14'(l), {8'h97, 8'(l)}, 0, 16, 64);
      packet.cut = 1;
      packet.cut_cycles = 3 - l % 2;
      send_lane(l, 1, packet);
      packet = memory_write({8'h97, 8'(l)}, 1, 1, DEVICE_1_MEMORY, 16);
      packet.cut = 1;
      packet.cut_cycles = 1 + l % 2;
      send_lane(l, 1, packet);
    end
    wait_delivered();

    // every link and lane drops active for six cycles inside a 33-word write and must return no credit until the zero
    // fill ends
    for (int k = 0; k < 8; k++) begin
      packet = k < 4 ? stalled_tlp(k, CLASS_P, 0) : memory_write({8'h97, 8'(k - 4)}, port_segment(k - 4),
                                                                 port_segment(k - 4), DEVICE_1_MEMORY, 256);
      packet.header[17:8] = 10'd256;
      packet.cut = 1;
      packet.cut_cycles = 6;
      if (k < 4)
        send(k, packet);
      else
        send_lane(k - 4, k - 4, packet);
    end
    wait_delivered();

    // drops between TLPs, at several points of the return of a long write's credits
    for (int low = 1; low <= 3; low++)
      for (int delay = 0; delay < 12; delay += 3) begin
        for (int l = 0; l < 4; l++)
          send_lane(l, l, memory_write({8'h97, 8'(l)}, port_segment(l), port_segment(l), DEVICE_1_MEMORY, 256));
        drop_after_tlp(delay, low);
        wait_delivered();
      end

    // a two-cycle drop while credits stream back, then a rest, so that a credit counted wrongly at the drop shows
    // before another drop makes the counts agree again
    for (int delay = 0; delay < 6; delay += 3) begin
      for (int l = 0; l < 4; l++)
        send_lane(l, l, memory_write({8'h97, 8'(l)}, port_segment(l), port_segment(l), DEVICE_1_MEMORY, 256));
      drop_after_tlp(delay, 2);
      wait_delivered();
      repeat (100)
        @(posedge clk);
      check_credits();
    end

    drain();
    check_credits();
    check_registers();
  endtask

  task automatic test_config();
    logic [15:0] unmapped [7] = '{16'h0014, 16'h010C, 16'h0240, 16'h0600, 16'h1804, 16'h2000, 16'hFFFC};

    // reset values
    for (int a = 'h0000; a <= 'h0010; a += 4)
      read_check(16'(a));
    for (int n = 0; n < 4; n++) begin
      read_check(16'h0100 + 16'(32 * n));
      read_check(16'h0104 + 16'(32 * n));
      read_check(16'h0108 + 16'(32 * n));
      for (int k = 0; k < 16; k += 4)
        read_check(16'h0200 + 16'(16 * n + k));
    end
    read_check(16'h1000);
    read_check(16'h1004);
    read_check(16'h17FC);
    axi_sync();
    check_registers();

    // unmapped addresses and partial strobes
    foreach (unmapped[i])
      read_check(unmapped[i]);
    write_check(16'h0014, 32'h1);
    write_check(16'h2000, 32'h1);
    write_check(16'h0124, 32'hABCD, 4'h3);
    write_check(16'h0120, 32'h3FF, 4'hE);
    read_check(16'h0124);
    read_check(16'h0120);

    // responses that the master takes late, served in the AXI domain and in the clk domain
    late_check(0, 16'h0000, 0, 3);
    late_check(0, 16'h0124, 0, 1);
    late_check(1, 16'h0128, 32'h33, 2);
    late_check(0, 16'h0128, 0, 4);
    late_check(1, 16'h2000, 32'h1, 2);
    axi_sync();

    // write and read back
    setup_segments();
    axi_sync();
    config_write(16'h0010, 32'd9);
    config_write(16'h000C, 32'hFFFF);
    for (int a = 'h0008; a <= 'h0010; a += 4)
      read_check(16'(a));
    for (int n = 0; n < 4; n++) begin
      read_check(16'h0100 + 16'(32 * n));
      read_check(16'h0104 + 16'(32 * n));
      read_check(16'h0108 + 16'(32 * n));
      for (int k = 0; k < 16; k += 4)
        read_check(16'h0200 + 16'(16 * n + k));
    end
    config_write(16'h0010, 32'd24);
    for (int s = 0; s < 4; s++) begin
      read_check(16'h1000 + 16'(8 * s));
      read_check(16'h1004 + 16'(8 * s));
    end

    // staged half alone, then invalidation
    config_write(16'h1028, 32'h1234_5678);
    read_check(16'h1028);
    config_write(16'h102C, 32'h9ABC_DEF0);
    read_check(16'h1028);
    read_check(16'h102C);
    config_write(16'h1800, 32'd5);
    read_check(16'h1028);
    read_check(16'h102C);
    config_write(16'h1008, 32'h5555_5555);
    read_check(16'h1008);
    axi_sync();

    // routing settings change under traffic
    fork
      begin
        for (int t = 0; t < 1200; t++) begin
          @(posedge clk);
          if (queued(0) < 3) begin
            case (t % 4)
              0: send(0, config_request(8'h05, HOST_A, 1, 1, {8'h18, 8'h00}));
              1: send(0, memory_write(HOST_A, 1, 1, DEVICE_1_MEMORY + 64'h0001_0000, 8));
              2: send(0, config_request(8'h05, HOST_A, 1, 1, {8'h11, 8'h00}));
              default: send(0, memory_read(HOST_A, 1, 1, DEVICE_1_MEMORY + 64'h0000_0100, 8));
            endcase
          end
          if (queued(3) < 3)
            send(3, t % 2 == 0 ? memory_write(DEVICE_3, 0, 0, REMOTE_MEMORY, 8)
                                : memory_write(DEVICE_3, 0, 0, HOST_MEMORY, 8));
          if (queued(1) < 3)
            send(1, memory_write(DEVICE_1, 0, 0, HOST_MEMORY + 64'(32 * t), 16));
        end
      end
      begin
        repeat (100)
          @(posedge clk);
        set_table(1, {NO_BUSES, NO_BUSES, bus_range(8'h10, 8'h17), bus_range(8'h00, 8'h0F)});
        repeat (100)
          @(posedge clk);
        set_window(1, DEVICE_1_MEMORY, DEVICE_1_MEMORY + 64'hFFFF);
        repeat (100)
          @(posedge clk);
        config_write(16'h0160, 32'h102);
        repeat (100)
          @(posedge clk);
        config_write(16'h0128, 32'h11);
        repeat (100)
          @(posedge clk);
        set_table(1, {NO_BUSES, NO_BUSES, bus_range(8'h10, 8'h1F), bus_range(8'h00, 8'h0F)});
        config_write(16'h0160, 32'h002);
        repeat (100)
          @(posedge clk);
        set_window(1, DEVICE_1_MEMORY, DEVICE_1_MEMORY + 64'hFFFF_FFFF);
        axi_sync();
      end
    join
    drain();

    // every table entry written and read back, then invalidated, so that each valid bit is seen set and clear
    write_check(16'h1000, 32'h2F20_1F10);
    for (int seg = 0; seg < 256; seg++)
      write_check(16'h1004 + 16'(8 * seg), {8'(seg), 8'hA5 ^ 8'(seg), 8'(255 - seg), 8'h3C});
    for (int seg = 0; seg < 256; seg++)
      read_check(16'h1004 + 16'(8 * seg));
    for (int seg = 0; seg < 256; seg++)
      write_check(16'h1800, 32'(seg));
    setup_segments();
    for (int seg = 0; seg < 256; seg++)
      read_check(16'h1000 + 16'(8 * seg));
    axi_sync();

    check_credits();
    check_registers();
  endtask

  task automatic test_messages();
    setup_segments();
    config_write(16'h000C, 32'hFFFF);
    axi_sync();
    for (int round = 0; round < 6; round++) begin
      send(1, message(0, 0, DEVICE_1, 0, 0, 0, 0));
      send(3, message(5 + round % 3, 8, DEVICE_3, 0, 0, 0, 0));
      send(0, message(0, 0, HOST_A, 1, 1, 0, 0));
      send(0, message(1, 16, HOST_A, 1, 1, 0, DEVICE_1_MEMORY + 64'h80));
      send(2, message(2, 0, HOST_B, 2, 2, DEVICE_3, 0));
      send(2, message(2, 8, HOST_B, 2, 2, 16'h5500, 0));
      send(0, message(3, 8 * round, HOST_A, 1, 1, 0, 0));
      send(2, message(3, 0, HOST_B, 2, 2, 0, 0));
      send(1, message(4, 0, DEVICE_1, 0, 0, 0, 0));
      send(3, message(3, 8, DEVICE_3, 0, 0, 0, 0));
      send(1, memory_write(DEVICE_1, 0, 0, HOST_MEMORY, 64));
      send(0, memory_write(HOST_A, 1, 1, DEVICE_1_MEMORY, 32));
      send_lane(round % 4, 1, message(2, 8, 16'h9000, 3, 1, DEVICE_1, 0));
      repeat (60)
        @(posedge clk);
    end
    drain();

    // IRQ_STATUS bits are cleared by writing ones, and irq falls with the last enabled one
    check_registers();
    write_check(16'h0008, 32'h0000_0F00);
    read_check(16'h0008);
    axi_sync();
    repeat (4)
      @(posedge axi_clk);
    if (irq != model.irq())
      fail($sformatf("irq is %0d after a partial IRQ_STATUS clear, expected %0d", irq, model.irq()));
    write_check(16'h0008, 32'hFFFF_FFFF);
    read_check(16'h0008);
    axi_sync();
    check_credits();
    check_registers();
  endtask

  // Each link changes path between a local port and its own lane every n TLPs, with lane partners that return credits
  // every cycle or only every third cycle. The rate on link_rx is taken over whole periods of the blocks, and must be a
  // header every two cycles (a word every cycle) with the fast partner, or the third (two thirds) that the slow
  // partner's credits pay for, less one header or word at the window's edges.
  task automatic path_case(int length, int block, bit slow);
    bit two_word = length <= 8;
    int window = two_word ? (slow ? 192 : 256) : (slow ? 198 : 264);
    int warm = two_word ? (slow ? 250 : 150) : 400;
    int least_count = two_word ? (slow ? window / 3 : window / 2) : (slow ? 2 * window / 3 : window);
    longint start [4];
    int count;
    real worst = 2.0;
    string label = $sformatf("path changes every %0d TLPs of %0d words", block, two_word ? 2 : 33);
    string unit = "words";
    if (slow)
      label = {label, " with a slow lane partner"};
    if (two_word)
      unit = "headers";
    path_length = length;
    path_block = block;
    // a slow partner holds enough credits for the words that arrive during a local block, and no more
    for (int q = 0; q < 4; q++) begin
      path_sent[q] = 0;
      partner_every[4 + q] = slow ? 3 : 0;
      for (int c = 0; c < 3; c++)
        partner_cap_data[4 + q][c] = slow ? (two_word ? 32 : 64) : 4095;
    end
    traffic_phase = 18;
    repeat (warm)
      @(posedge clk);
    for (int q = 0; q < 4; q++)
      start[q] = two_word ? headers_in[q] : words_in[q];
    repeat (window)
      @(posedge clk);
    traffic_phase = 0;
    for (int q = 0; q < 4; q++)
      partner_every[4 + q] = 0;
    for (int q = 0; q < 4; q++) begin
      count = int'((two_word ? headers_in[q] : words_in[q]) - start[q]);
      worst = real'(count) / real'(window) < worst ? real'(count) / real'(window) : worst;
      if (count < least_count - 1)
        fail($sformatf("%s: link%0d_rx %.3f %s per cycle, expected %.3f", label, q, real'(count) / real'(window),
                       unit, real'(least_count) / real'(window)));
    end
    $display("%s: %.3f %s per cycle", label, worst, unit);
    drain();
  endtask

  task automatic path_changes();
    for (int n = 0; n < 4; n++) begin
      config_write(16'h0100 + 16'(32 * n), {22'd0, 1'b1, n == 0 || n == 2, path_segment(n)});
      set_window(n, flat_memory(n), flat_memory(n) + 64'hFFFF_FFFF);
    end
    set_table(8'h11, {bus_range(8'h40, 8'h4F), bus_range(8'h30, 8'h3F), bus_range(8'h20, 8'h2F), bus_range(8'h10, 8'h1F)});
    set_table(8'h22, {bus_range(8'h40, 8'h4F), bus_range(8'h30, 8'h3F), bus_range(8'h20, 8'h2F), bus_range(8'h10, 8'h1F)});
    axi_sync();
    for (int k = 0; k < 8; k++) begin
      partner_delay[k] = 0;
      for (int c = 0; c < 3; c++) begin
        partner_cap_hdr[k][c] = 64;
        partner_cap_data[k][c] = 4095;
      end
    end
    for (int slow = 1; slow >= 0; slow--) begin
      foreach (PATH_BLOCKS[i])
        path_case(1, PATH_BLOCKS[i], slow);
      path_case(256, 1, slow);
      path_case(256, 2, slow);
    end
    check_credits();
    check_registers();
  endtask

  // a framing fault at position 1 to 5 of a TLP that an idle port sends to its own lane is seen by edge 6, where a
  // local destination would read the header, so the TLP must leave with ep set. Kinds 0 to 2 drop active for one to
  // three cycles, 3 leaves out a word and 4 puts eop early, and after 3 and 4 the sender gives up on the TLP
  localparam int FAULT_KINDS = 5;

  // an uncontended header for the port's own lane is read at edge 6 and passes the port's output register and the
  // top's lane register, so it is on fab_out nine cycles after it was on link_rx
  localparam int OWN_LANE_CYCLES = 9;

  function automatic string fault_name(int kind);
    case (kind)
      0: return "active low for 1 cycle";
      1, 2: return $sformatf("active low for %0d cycles", kind + 1);
      3: return "a missing word";
      default: return "an early eop";
    endcase
  endfunction

  task automatic early_fault(int s, int out, tlp_c packet, int kind, int position, output bit ep, output int delay);
    longint seen = -1;
    longint start;
    repeat (100)
      @(posedge clk);
    if (kind < 3) begin
      packet.cut = 1;
      packet.cut_at = position;
      packet.cut_cycles = kind + 1;
    end else if (kind == 3) begin
      packet.stop_at = position;
    end else begin
      packet.eop_at = position;
    end
    credit_loose[s] = kind >= 3;
    if (s < 4)
      send(s, packet);
    else
      send_lane(s - 4, out, packet);

    start = cycle;
    ep = 0;
    while (seen < 0 && cycle - start < 200) begin
      @(posedge clk);
      settle();
      if (packet.sent_at >= 0 && out_valid[out] && out_sop[out]
          && out_data[out][255:208] == packet.header[255:208]) begin
        seen = cycle;
        ep = out_data[out][21];
      end
    end
    if (seen < 0)
      fail($sformatf("%s: serial %0d did not leave on %s", stream_name(s, 0), serial(packet.header),
                     stream_name(out, 1)));
    delay = int'(seen - packet.sent_at) - 1;
    wait_delivered();

    // the sender drops active once, after which its credit counts and the receiver's agree again
    if (kind >= 3) begin
      settle();
      in_active[s] = 0;
      repeat (4)
        @(posedge clk);
      settle();
      in_active[s] = 1;
      repeat (50)
        @(posedge clk);
      credit_loose[s] = 0;
    end
  endtask

  task automatic fault_series(int s, int out, int last, int length, bit broadcast, int first_kind, int last_kind);
    tlp_c packet;
    bit ep;
    int delay;
    string clear;
    string missed = "";
    int off_time = 0;
    int cases = 0;
    int wrong_delay = 0;
    string path = {stream_name(s, 0), " to ", stream_name(out, 1)};
    if (broadcast)
      path = {path, " (broadcast)"};
    for (int kind = first_kind; kind <= last_kind; kind++) begin
      clear = "";
      for (int position = 1; position <= last; position++) begin
        if (broadcast)
          packet = message(3, length, flat_device(s), path_segment(s), path_segment(s), 0, 0);
        else if (s < 4)
          packet = memory_write(flat_device(s), path_segment(s), 8'h66, REMOTE_MEMORY + 64'(1024 * random_range(0, 999)),
                                length);
        else
          packet = memory_write({8'h90 + 8'(s - 4), 8'h00}, 8'h11, path_segment(out), flat_memory(out), length);
        early_fault(s, out, packet, kind, position, ep, delay);
        cases++;
        if (!ep)
          clear = {clear, $sformatf(" %0d", position)};
        if (s < 4 && delay != OWN_LANE_CYCLES) begin
          off_time++;
          wrong_delay = delay;
        end
      end
      if (clear == "")
        clear = " none";
      else
        missed = {missed, $sformatf(" %s at%s;", fault_name(kind), clear)};
      $display("%s, %0d words, %s: header after %0d cycles, ep clear at positions:%s", path, 1 + (length + 7) / 8,
               fault_name(kind), delay, clear);
    end
    if (missed != "")
      fail($sformatf("%s: TLP left without ep after a fault seen by its header read:%s", path, missed));
    if (off_time > 0)
      fail($sformatf("%s: header left %0d cycles after it was on %s in %0d of %0d cases, expected %0d", path,
                     wrong_delay, stream_name(s, 0), off_time, cases, OWN_LANE_CYCLES));
  endtask

  task automatic early_faults();
    fault_series(1, 5, 5, 256, 0, 0, FAULT_KINDS - 1);
    fault_series(0, 4, 5, 128, 0, 1, 1);

    // a lane reads its header at edge 5 at the earliest, so a fault up to position 4 sets ep
    fault_series(5, 1, 4, 256, 0, 0, FAULT_KINDS - 1);

    // with port 1 upstream as well, a broadcast from port 0 has only its fabric copy
    config_write(16'h0120, {22'd0, 1'b1, 1'b1, path_segment(1)});
    axi_sync();
    fault_series(0, 4, 5, 256, 1, 0, FAULT_KINDS - 1);
    config_write(16'h0120, {22'd0, 1'b1, 1'b0, path_segment(1)});
    axi_sync();
    drain();
    check_credits();
    check_registers();
  endtask

  task automatic test_remote();
    setup_segments();
    axi_sync();
    fabric_respond[0] = 1;
    fabric_lane[0] = 2;
    respond_enable[1] = 1;
    respond_enable[3] = 1;

    // misses from the upstream port leave on its lane
    send(0, config_request(8'h04, HOST_A, 1, 1, 16'h6000));
    send(0, completion(16'h7000, 1, 14'h31, HOST_A, 0, 8, 32));
    send(0, memory_read(HOST_A, 1, 1, REMOTE_MEMORY, 32));
    send(0, memory_write(HOST_A, 1, 1, REMOTE_MEMORY, 32));
    send(0, memory_read(HOST_A, 1, 3, REMOTE_MEMORY, 8));

    // misses from a downstream port
    send(1, memory_write(DEVICE_1, 0, 0, REMOTE_MEMORY, 8));
    send(1, config_request(8'h44, DEVICE_1, 0, 0, 16'h6000));
    send(1, completion(16'h7100, 0, 14'h32, DEVICE_1, 0, 8, 32));
    wait_delivered(1000);

    // a remote host reaches local devices through the fabric
    for (int i = 0; i < 6; i++) begin
      send_lane(i % 4, 1, memory_read(16'h9000 | 16'(i), 3, 1, DEVICE_1_MEMORY + 64'(64 * i), 16));
      send_lane(i % 4, 3, config_request(8'h45, 16'h9000 | 16'(i), 3, 2, DEVICE_3));
      send_lane(i % 4, 1, memory_write(16'h9000 | 16'(i), 3, 1, DEVICE_1_MEMORY, 8));
    end
    wait_delivered(1000);

    // a segment without an upstream port sends everything unclaimed to the fabric
    config_write(16'h0140, 32'h202);
    axi_sync();
    send(3, memory_write(DEVICE_3, 0, 0, REMOTE_MEMORY, 8));
    send(3, message(0, 0, DEVICE_3, 0, 0, 0, 0));
    send(3, memory_read(DEVICE_3, 0, 0, HOST_MEMORY, 8));
    wait_delivered(1000);

    // ports 1 and 3 upstream above ports 0 and 2, so that the upstream port of a segment is not its lowest port
    config_write(16'h0100, 32'h201);
    config_write(16'h0120, 32'h101);
    config_write(16'h0140, 32'h202);
    config_write(16'h0160, 32'h102);
    axi_sync();
    send(0, message(0, 0, HOST_A, 1, 1, 0, 0));
    send(0, memory_write(HOST_A, 1, 1, REMOTE_MEMORY, 8));
    send(2, message(5, 8, HOST_B, 2, 2, 0, 0));
    send(2, memory_read(HOST_B, 2, 2, REMOTE_MEMORY, 8));
    send(1, message(0, 0, DEVICE_1, 0, 0, 0, 0));
    send(1, message(3, 8, DEVICE_1, 0, 0, 0, 0));
    send(3, message(3, 0, DEVICE_3, 0, 0, 0, 0));
    send(3, memory_write(DEVICE_3, 0, 0, REMOTE_MEMORY, 8));
    wait_delivered(1000);
    drain();
    check_credits();
    check_registers();
    path_changes();
    early_faults();
  endtask

  // the lane of upstream port 0 loses its partner twice: once with a write waiting for credits, which may be discarded
  // or sent later, and once inside a long write, which is cut. Four writes that arrive while ready is low must leave
  // once the partner returns credits
  task automatic lane_partner_reset();
    tlp_c waiting;
    tlp_c late [$];
    int left = 0;
    setup_segments();
    axi_sync();

    // the partner's posted region holds one 33-word write
    partner_cap_data[4][CLASS_P] = 34;
    partner_reset(4, 4);
    repeat (40)
      @(posedge clk);

    // a two-word write waits for credits behind a long write that the partner keeps
    partner_hold[4][CLASS_P] = 1;
    send(0, memory_write(HOST_A, 1, 1, REMOTE_MEMORY, 256));
    waiting = memory_write(HOST_A, 1, 1, REMOTE_MEMORY + 64'h400, 8);
    send(0, waiting);
    while (waiting.sent_at < 0 || cycle < waiting.sent_at + 40)
      @(posedge clk);
    if (arrived.exists(int'(serial(waiting.header))))
      fail("lane case not reached: a write left fab0_out without posted data credits");
    partner_reset(4, 20);
    repeat (150)
      @(posedge clk);
    partner_hold[4][CLASS_P] = 0;
    drain();

    // ready falls at cycle 0 inside a long write and rises at cycle 90, and four writes arrive from cycle 10
    send(0, memory_write(HOST_A, 1, 1, REMOTE_MEMORY + 64'h800, 256));
    while (!(receive_busy[4] && receive_words[4].size() >= 6))
      @(posedge clk);
    fork
      partner_reset(4, 90);
      begin
        repeat (10)
          @(posedge clk);
        for (int i = 0; i < 4; i++) begin
          late.push_back(memory_write(HOST_A, 1, 1, REMOTE_MEMORY + 64'h1000 + 64'(64 * i), 4));
          send(0, late[i]);
        end
      end
    join
    repeat (150)
      @(posedge clk);
    foreach (late[i])
      if (arrived.exists(int'(serial(late[i].header))))
        left++;
    if (left < 4)
      fail($sformatf("fab0_out: %0d of 4 posted writes that arrived while the partner was in reset sent %s", left,
                     "within 150 cycles of its return"));
    drain();
    partner_cap_data[4][CLASS_P] = 96;
    partner_reset(4, 4);
    repeat (100)
      @(posedge clk);
  endtask

  // links 0, 2 and 3 stream 33-word writes to port 1, whose partner resets for a few cycles at a time. A TLP granted
  // before a fall must not leave after it, so every TLP after a rise must fit the credits returned since
  task automatic short_link_resets();
    int lows [6] = '{5, 8, 14, 20, 30, 44};
    int cut = discarded[1].size();
    traffic_phase = 13;
    repeat (200)
      @(posedge clk);
    for (int i = 0; i < 26; i++) begin
      repeat (70 + random_range(0, 40))
        @(posedge clk);
      partner_reset(1, i < 20 ? 1 + i % 4 : lows[i - 20]);
    end
    traffic_phase = 0;
    drain();
    if (discarded[1].size() - cut < 10)
      fail($sformatf("short partner reset case not reached: %0d TLPs on link1_tx cut", discarded[1].size() - cut));
  endtask

  // port 2 streams 33-word writes to its lane, whose partner resets for 1 to 14 cycles at a time. Nothing of the TLP
  // cut by a fall may follow it
  task automatic short_lane_resets();
    int cut = discarded[6].size();
    traffic_phase = 14;
    repeat (200)
      @(posedge clk);
    for (int i = 0; i < 20; i++) begin
      repeat (70 + random_range(0, 40))
        @(posedge clk);
      partner_reset(6, i < 14 ? 1 + i : 8);
    end
    traffic_phase = 0;
    drain();
    if (discarded[6].size() - cut < 10)
      fail($sformatf("short partner reset case not reached: %0d TLPs on fab2_out cut", discarded[6].size() - cut));
  endtask

  // whether a TLP cut or discarded by the fall of ready counts as sent on the link or to the fabric is free, so each
  // such count may exceed the model's by the stream's TLPs that were cut or never arrived
  task automatic check_lost_counts();
    logic [31:0] data;
    logic [1:0] resp;
    int dest;
    int kind;
    int unsigned spare;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 2; i++) begin
        kind = i == 0 ? COUNT_SENT : COUNT_FABRIC;
        dest = i == 0 ? p : 4 + p;
        spare = lost_tlps[dest] + discarded[dest].size() - cut_counted[dest];
        axi_raw_read(16'h0400 + 16'(32 * p + 4 * kind), data, resp);
        if (resp != 0 || data < model.counter[p][kind] || data > model.counter[p][kind] + spare)
          fail($sformatf("%s: %0d TLPs counted as sent, expected %0d to %0d", stream_name(dest, 1), data,
                         model.counter[p][kind], model.counter[p][kind] + spare));
        model.counter[p][kind] = data;
        lost_tlps[dest] = 0;
        cut_counted[dest] = discarded[dest].size();
      end
  endtask

  // port q is the upstream port of segment 1 above the other three, and fab{q}_out_ready falls at an offset from the
  // cycle in which the header of a broadcast is on link{q}_rx. A write, a read and a completion to the other ports and
  // a read and a write for the fabric follow it. The copies to the other ports always leave, in order with the TLPs
  // behind them. A TLP for the fabric whose header came before the fall leaves only if it left before the fall, and
  // one whose header came later must leave after ready is back. The read and the completion behind the broadcast are
  // presented only once its fabric copy starts, so they leave after that copy whenever it leaves
  int broadcast_outcomes [4];
  int broadcast_overtaken;

  task automatic broadcast_fall(int q, int offset, int length, int hold);
    tlp_c broadcast = message(3, length, flat_device(q), 1, 1, 0, 0);
    tlp_c behind [$];
    tlp_c fabric [$];
    int others [$];
    longint fall;
    longint rise;
    longint header_at;
    longint copy_at;
    int wait_for = offset < -1 ? -1 - offset : 0;
    int copy_key;
    int outcome;
    for (int n = 0; n < 4; n++)
      if (n != q)
        others.push_back(n);
    behind.push_back(memory_write(flat_device(q), 1, 1, flat_memory(others[0]) + 64'h40, 8));
    behind.push_back(memory_read(flat_device(q), 1, 1, flat_memory(others[1]) + 64'h80, 16));
    behind.push_back(completion(flat_device(others[2]), 1, 14'(offset & 255), flat_device(q), 0, 8, 32));
    fabric.push_back(broadcast);
    fabric.push_back(memory_read(flat_device(q), 1, 1, REMOTE_MEMORY + 64'h100, 16));
    fabric.push_back(memory_write(flat_device(q), 1, 1, REMOTE_MEMORY + 64'h200, 8));

    sender_paused[q] = 1;
    send(q, broadcast);
    foreach (behind[i])
      send(q, behind[i]);
    send(q, fabric[1]);
    send(q, fabric[2]);
    @(posedge clk);
    fork
      begin
        repeat (wait_for)
          @(posedge clk);
        settle();
        sender_paused[q] = 0;
      end
      begin
        repeat (wait_for + 1 + offset)
          @(posedge clk);
        partner_reset(4 + q, hold);
      end
    join
    fall = ready_fell[4 + q];
    rise = fall + hold;
    while (cycle < rise + 200 && (queued(q) > 0 || unresolved() > 0))
      @(posedge clk);
    repeat (120)
      @(posedge clk);

    // a header is on the link in the cycle after the one in which the bench's sender starts it
    header_at = broadcast.sent_at + 1;
    copy_key = int'(serial(broadcast.header));
    foreach (fabric[i]) begin
      longint key = record_key(int'(serial(fabric[i].header)), 4 + q);
      if (fabric[i].sent_at + 1 < fall) begin
        if (arrival.exists(key) && arrival[key] >= fall)
          fail($sformatf("fab%0d_out: serial %0d, whose header was on link%0d_rx %0d cycles before ready fell, left %0d cycles after the fall",
                         q, serial(fabric[i].header), q, fall - fabric[i].sent_at - 1, arrival[key] - fall));
      end else if (!arrival.exists(key)) begin
        fail($sformatf("fab%0d_out: serial %0d, whose header was on link%0d_rx %0d cycles after ready fell, never left",
                       q, serial(fabric[i].header), q, fabric[i].sent_at + 1 - fall));
      end
    end
    foreach (others[i])
      if (!arrival.exists(record_key(copy_key, others[i])))
        fail($sformatf("link%0d_tx: the copy of broadcast serial %0d never left", others[i], copy_key));

    // outcome of the fabric copy: left before the fall, cut by it, discarded, or left after the rise
    if (arrival.exists(record_key(copy_key, 4 + q))) begin
      copy_at = arrival[record_key(copy_key, 4 + q)];
      outcome = copy_at < fall ? 0 : 3;
      for (int i = 1; i < 3; i++) begin
        longint key = record_key(int'(serial(behind[i].header)), others[i]);
        if (arrival.exists(key) && arrival[key] <= copy_at)
          fail($sformatf("link%0d_tx: serial %0d behind broadcast serial %0d left before the fabric copy", others[i],
                         serial(behind[i].header), copy_key));
      end
    end else begin
      outcome = discarded[4 + q].exists(copy_key) ? 1 : 2;
      for (int i = 1; i < 3; i++) begin
        longint key = record_key(int'(serial(behind[i].header)), others[i]);
        if (arrival.exists(key) && arrival[key] < rise)
          broadcast_overtaken++;
      end
    end
    broadcast_outcomes[outcome] += 1;
    if (header_at - fall != -offset)
      $display("broadcast serial %0d: header %0d cycles from the fall, %0d planned", copy_key, header_at - fall, -offset);
  endtask

  // broadcasts of three lengths from port 0, and of one length from port 2
  task automatic broadcast_falls();
    int offsets [18] = '{-3, -1, 0, 1, 2, 3, 4, 6, 9, 12, 16, 20, 25, 30, 36, 44, 52, 62};
    int lengths [4] = '{0, 16, 64, 16};
    int holds [3] = '{1, 3, 40};
    int q;
    for (int k = 0; k < 4; k++)
      broadcast_outcomes[k] = 0;
    broadcast_overtaken = 0;
    foreach (lengths[n]) begin
      q = n < 3 ? 0 : 2;
      config_write(16'h0100 + 16'(32 * q), 32'h301);
      axi_sync();
      foreach (offsets[i])
        broadcast_fall(q, offsets[i], lengths[n], holds[(i + n) % 3]);
      drain();
      config_write(16'h0100 + 16'(32 * q), 32'h201);
      axi_sync();
    end
    $display("broadcast fabric copies: %0d left before the fall, %0d cut, %0d discarded, %0d left after the rise",
             broadcast_outcomes[0], broadcast_outcomes[1], broadcast_outcomes[2], broadcast_outcomes[3]);
    $display("broadcast fabric copies discarded: %0d requests behind them left while ready was low",
             broadcast_overtaken);
    for (int k = 0; k < 4; k++)
      if (broadcast_outcomes[k] == 0)
        fail($sformatf("broadcast case %0d of 4 not reached", k));
  endtask

  task automatic test_partner_reset();
    lane_partner_reset();
    setup_flat();
    axi_sync();
    short_link_resets();
    short_lane_resets();
    broadcast_falls();
    drain();
    check_credits();
    check_lost_counts();
    check_registers();
  endtask

  task automatic enter_clk_reset();
    rst_n = 0;
    clk_domain_reset = 1;
    ignore_outputs = 1;
    flush_records();
    model.reset();
    for (int k = 0; k < 8; k++)
      lossy_until[k] = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int p = 0; p < 4; p++) begin
      responses[p].clear();
      fabric_responses[p].clear();
      respond_enable[p] = 0;
      fabric_respond[p] = 0;
    end
  endtask

  task automatic test_reset_clk();
    logic [31:0] data;
    logic [1:0] resp;
    axi_access_c caught;
    setup_segments();
    config_write(16'h000C, 32'hFFFF);
    axi_sync();
    enable_responders();
    send(1, message(4, 0, DEVICE_1, 0, 0, 0, 0));
    run_traffic(4, 400);

    // rst_n falls in the axi_clk cycle after a read of PORT_CTRL 1 is taken, while the read waits for the clk domain
    caught = axi_post(0, 16'h0120, 0, 4'hF, ACCESS_RAW);
    do
      @(posedge axi_clk);
    while (!(s_axi_arvalid && s_axi_arready));
    @(posedge axi_clk);

    // rst_n alone, between clock edges
    #(period_ns * 0.37);
    enter_clk_reset();
    read_check(16'h0000);
    read_check(16'h0004);
    read_check(16'h0008);
    read_check(16'h000C);
    read_check(16'h0100);
    read_check(16'h0410);
    write_check(16'h0104, 32'h1234);
    write_check(16'h000C, 32'hFFFF);
    axi_sync();
    if (caught.resp != 2'b10 || caught.result != 0)
      fail($sformatf("read of PORT_CTRL 1 caught by rst_n gave %08h resp %0d, expected zero and SLVERR",
                     caught.result, caught.resp));
    run_traffic(4, 30);

    // link traffic and an access in the first cycle after the release of the pin, which may still meet the clk
    // domain in reset and get SLVERR
    @(posedge clk);
    #(period_ns * 0.21);
    rst_n = 1;
    flush_records();
    model.reset();
    ignore_outputs = 0;
    for (int k = 0; k < 8; k++)
      lossy_until[k] = cycle;
    for (int p = 0; p < 4; p++)
      send(p, memory_write(16'h0100 * 16'(p), 0, 0, REMOTE_MEMORY, 16));
    axi_raw_read(16'h0120, data, resp);
    $display("PORT_CTRL 1 read right after rst_n: %08h resp %0d", data, resp);
    if (!((resp == 2'b10 && data == 0) || (resp == 2'b00 && data == 32'h200)))
      fail($sformatf("PORT_CTRL 1 read right after rst_n gave %08h resp %0d", data, resp));

    // an access in the first cycle after STATUS shows the clk domain out of reset
    wait_clk_domain();
    read_check(16'h0120);
    axi_sync();
    wait_delivered(600);
    read_check(16'h0000);
    setup_segments();
    axi_sync();
    enable_responders();
    run_traffic(4, 500);
    drain(6000);
    check_credits();
    check_registers();
  endtask

  // faults of the axi_rst_n pulses by kind, each with its first case, so that a sweep gives one line per kind
  int pulse_faults [string];
  string pulse_first [string];
  bit pulse_seen [string];
  bit axi_hung = 0;

  function automatic void pulse_fault(string kind, string detail);
    if (pulse_seen.exists(kind))
      return;
    pulse_seen[kind] = 1;
    if (!pulse_faults.exists(kind)) begin
      pulse_faults[kind] = 0;
      pulse_first[kind] = detail;
    end
    pulse_faults[kind]++;
  endfunction

  function automatic void report_pulse_faults(int cases);
    foreach (pulse_faults[kind])
      fail($sformatf("%s in %0d of %0d axi_rst_n pulses; first: %s", kind, pulse_faults[kind], cases,
                     pulse_first[kind]));
    pulse_faults.delete();
    pulse_first.delete();
  endfunction

  // the slave's readies, its response valids and irq are low from the fall of axi_rst_n
  function automatic void check_axi_in_reset(string label, int after);
    string high = "";
    if (s_axi_awready)
      high = {high, " awready"};
    if (s_axi_wready)
      high = {high, " wready"};
    if (s_axi_arready)
      high = {high, " arready"};
    if (s_axi_bvalid)
      high = {high, " bvalid"};
    if (s_axi_rvalid)
      high = {high, " rvalid"};
    if (irq)
      high = {high, " irq"};
    if (high != "")
      pulse_fault("slave output high while axi_rst_n is low",
                  $sformatf("%s high %0d clk edges after the fall, %s", high.substr(1, high.len() - 1), after,
                            label));
  endfunction

  // a master reset together with the slave issues a read of ID at the first axi_clk edge after the release. It must
  // get exactly that answer, and no response of an access from before the reset
  task automatic read_after_axi_reset(string label);
    bit taken = 0;
    bit answered = 0;
    int waited = 0;
    s_axi_araddr = 16'h0000;
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    s_axi_bready = 1;
    while (!answered && waited < 400) begin
      @(posedge axi_clk);
      if (s_axi_bvalid)
        pulse_fault("write response after the release with only a read outstanding", label);
      if (s_axi_rvalid && !taken)
        pulse_fault("read response after the release before the new read was taken", label);
      if (s_axi_rvalid && taken) begin
        answered = 1;
        if (s_axi_rdata != 32'h50535701 || s_axi_rresp != 0)
          pulse_fault("read of ID after the release answered wrongly",
                      $sformatf("%08h resp %0d, %s", s_axi_rdata, s_axi_rresp, label));
      end
      if (s_axi_arvalid && s_axi_arready)
        taken = 1;
      settle();
      if (taken)
        s_axi_arvalid = 0;
      waited++;
    end
    if (!answered) begin
      if (taken)
        pulse_fault("read of ID after the release taken but not answered in 400 axi_clk cycles", label);
      else
        pulse_fault("read of ID after the release not taken in 400 axi_clk cycles", label);
      axi_hung = 1;
    end

    // nothing else may follow
    repeat (12) begin
      @(posedge axi_clk);
      if (s_axi_bvalid || s_axi_rvalid)
        pulse_fault("response after the release with no access outstanding", label);
    end
    settle();
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    s_axi_bready = 0;
  endtask

  // axi_rst_n falls now, 0.3 of a cycle after a clk edge, and rises low clk cycles later
  task automatic axi_reset_pulse(int low, string label);
    pulse_seen.delete();
    axi_rst_n = 0;
    model.axi_reset();
    #(period_ns * 0.05);
    check_axi_in_reset(label, 0);
    for (int t = 1; t <= low; t++) begin
      @(posedge clk);
      settle();
      check_axi_in_reset(label, t);
    end
    #(period_ns * 0.2);
    axi_rst_n = 1;
  endtask

  localparam int PULSE_KINDS = 6;
  localparam logic [15:0] PULSE_ADDR [PULSE_KINDS] = '{16'h0120, 16'h0164, 16'h1008, 16'h0400, 16'h0500, 16'h0120};
  localparam bit PULSE_WRITE [PULSE_KINDS] = '{1, 1, 0, 0, 0, 0};

  // an access is taken, and axi_rst_n falls offset clk cycles after the edge that completes its handshake. A write
  // puts back the value that the register holds, so the outcome does not depend on whether it reaches the register
  task automatic axi_pulse_during_access(int kind, int offset, int low);
    bit write = PULSE_WRITE[kind];
    logic [15:0] addr = PULSE_ADDR[kind];
    logic [31:0] data;
    bit address_done = 0;
    bit data_done = !write;
    int waited = 0;
    string label = $sformatf("%s of 0x%04h, axi_rst_n low %0d clk cycles after its handshake for %0d",
                             write ? "write" : "read", addr, offset, low);
    void'(model.read_register(addr, data, 0));
    @(posedge axi_clk);
    settle();
    s_axi_awaddr = addr;
    s_axi_araddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = write;
    s_axi_wvalid = write;
    s_axi_arvalid = !write;
    s_axi_bready = 0;
    s_axi_rready = 0;
    while (!(address_done && data_done) && waited < 200) begin
      @(posedge axi_clk);
      if (write ? s_axi_awvalid && s_axi_awready : s_axi_arvalid && s_axi_arready)
        address_done = 1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1;
      settle();
      if (address_done) begin
        s_axi_awvalid = 0;
        s_axi_arvalid = 0;
      end
      if (data_done)
        s_axi_wvalid = 0;
      waited++;
    end
    if (!(address_done && data_done)) begin
      pulse_fault("access not taken in 200 axi_clk cycles", label);
      axi_hung = 1;
      return;
    end

    // the master is reset with the slave and forgets the access
    repeat (offset)
      @(posedge clk);
    #(period_ns * 0.3);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    axi_reset_pulse(low, label);
    read_after_axi_reset(label);
  endtask

  // with the slave idle and irq high, the master holds a read of ID across the fall, which must not be taken before
  // the release
  task automatic axi_pulse_idle(int phase, int low);
    string label = $sformatf("%s, axi_rst_n low %0d clk cycles from %0d.3 cycles after an axi_clk edge",
                             "idle slave, irq high, read held across the fall", low, phase);
    int waited = 0;
    write_check(16'h000C, 32'hFFFF);
    axi_sync();
    while (!irq && waited < 40) begin
      @(posedge axi_clk);
      waited++;
    end
    if (!irq)
      pulse_fault("irq case not reached: irq low with every status bit enabled", label);
    @(posedge axi_clk);
    settle();
    s_axi_araddr = 16'h0000;
    s_axi_arvalid = 1;
    #(period_ns * (0.2 + phase));
    axi_reset_pulse(low, label);
    read_after_axi_reset(label);
  endtask

  // every access kind, cut by pulses of 3 to 5 clk cycles one to eight axi_clk cycles after its handshake, then by
  // pulses of one or two clk cycles, which cover at most one axi_clk edge
  task automatic axi_reset_sweep();
    int lows [5] = '{3, 4, 5, 1, 2};
    int cases = 0;
    for (int phase = 0; phase < 2; phase++)
      for (int low = 1; low <= 6; low++) begin
        axi_pulse_idle(phase, low);
        cases++;
      end
    foreach (lows[i])
      for (int kind = 0; kind < PULSE_KINDS; kind++)
        for (int offset = 1; offset <= 16 && !axi_hung; offset++) begin
          axi_pulse_during_access(kind, offset, lows[i]);
          cases++;
        end
    report_pulse_faults(cases);

    // a hung slave answers nothing more, so the later checks would only time out
    if (axi_hung)
      finish();
  endtask

  task automatic test_reset_axi();
    logic [31:0] data;
    logic [1:0] resp;
    int waited;
    bit address_taken;
    bit data_taken;
    setup_segments();
    axi_sync();
    config_write(16'h000C, 32'hFFFF);
    axi_sync();
    send(1, message(4, 0, DEVICE_1, 0, 0, 0, 0));
    enable_responders();
    fork
      run_traffic(4, 900);
      begin
        repeat (200)
          @(posedge clk);

        // axi_rst_n during a write that has been handed over
        @(posedge axi_clk);
        settle();
        s_axi_awvalid = 1;
        s_axi_awaddr = 16'h0108;
        s_axi_wvalid = 1;
        s_axi_wdata = 32'h77;
        s_axi_wstrb = 4'hF;
        s_axi_bready = 0;
        waited = 0;
        while ((s_axi_awvalid || s_axi_wvalid) && waited < 100) begin
          @(posedge axi_clk);
          address_taken = s_axi_awready;
          data_taken = s_axi_wready;
          settle();
          if (address_taken)
            s_axi_awvalid = 0;
          if (data_taken)
            s_axi_wvalid = 0;
          waited++;
        end
        #(period_ns * 0.5);
        pulse_seen.delete();
        axi_rst_n = 0;
        model.axi_reset();
        #(period_ns * 0.05);
        check_axi_in_reset("with a write response waiting", 0);
        for (int t = 0; t < 11; t++) begin
          @(posedge axi_clk);
          settle();
          check_axi_in_reset("with a write response waiting", 1 + 2 * t);
          if (t == 3) begin
            s_axi_arvalid = 1;
            s_axi_araddr = 16'h0000;
            s_axi_awvalid = 1;
            s_axi_wvalid = 1;
          end
        end
        s_axi_arvalid = 0;
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        @(posedge axi_clk);
        #(period_ns * 0.4);
        axi_rst_n = 1;

        // first cycle after the release
        read_check(16'h0008);
        read_check(16'h000C);
        axi_sync();
        axi_raw_read(16'h0108, data, resp);
        if (resp != 0 || (data != 32'h0 && data != 32'h77))
          fail($sformatf("SECONDARY_BUS 0 reads %08h after axi_rst_n during its write", data));
        void'(model.write_register(16'h0108, data, 4'hF, 0));
        config_write(16'h000C, 32'hFFFF);
        read_check(16'h0108);
        axi_sync();
      end
    join
    report_pulse_faults(1);
    if (finished)
      return;

    // short pulses of axi_rst_n under traffic
    traffic_phase = 4;
    axi_reset_sweep();
    traffic_phase = 0;
    drain(6000);
    check_credits();
    check_registers();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    tlp_c::random_state = seed * 32'h2545F491 + 32'h6B43A9B5;
    if (tlp_c::random_state == 0)
      tlp_c::random_state = 1;
    model = new;
    previous = new;
    for (int k = 0; k < 8; k++) begin
      sender_incoming[k] = new;
      receive_words[k] = new;
      partner_releases[k] = new;
      for (int c = 0; c < 3; c++)
        sender_queue[k][c] = new;
      for (int d = 0; d < 8; d++)
        flow[k][d] = new;
    end
    for (int p = 0; p < 4; p++) begin
      responses[p] = new;
      fabric_responses[p] = new;
      request_log[p] = new;
    end
    partner_defaults();
    $display("test %s seed %0d", test_name, seed);
    if (test_name != "ordering" && test_name != "credits")
      power_on();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reset_clk": test_reset_clk();
      "reset_axi": test_reset_axi();
      "tracker": test_tracker();
      "ordering": test_ordering();
      "credits": test_credits();
      "short_active": test_short_active();
      "config": test_config();
      "messages": test_messages();
      "remote": test_remote();
      "partner_reset": test_partner_reset();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    $display("FIGURE cycles %0d", cycle);
    finish();
  end

endmodule
