`timescale 1ns/1ps

package psw_model_pkg;

  localparam int FABRIC = 4;
  localparam int HDR_QUEUE_DEPTH = 6;
  localparam int ENTRIES = 512;
  localparam int FIFO_WORDS = 12;

  localparam int CLASS_P = 0;
  localparam int CLASS_NP = 1;
  localparam int CLASS_CPL = 2;

  localparam int KIND_MEMORY = 0;
  localparam int KIND_CONFIG0 = 1;
  localparam int KIND_CONFIG1 = 2;
  localparam int KIND_COMPLETION = 3;
  localparam int KIND_MESSAGE = 4;

  localparam int DROP_NONE = 0;
  localparam int DROP_TERMINATED = 1;
  localparam int DROP_FRAMING = 2;
  localparam int DROP_UNEXPECTED = 3;

  // counter slots of a port
  localparam int COUNT_RECEIVED = 0;
  localparam int COUNT_SENT = 1;
  localparam int COUNT_UNEXPECTED = 2;
  localparam int COUNT_TERMINATED = 3;
  localparam int COUNT_AGED = 4;
  localparam int COUNT_FABRIC = 5;
  localparam int COUNT_FRAMING = 6;

  // static methods, so that verilator calls them instead of copying them into every caller
  class tlp_format;

    static function int kind(logic [255:0] header);
      case (header[7:0])
        8'h04, 8'h44: return KIND_CONFIG0;
        8'h05, 8'h45: return KIND_CONFIG1;
        8'h0A, 8'h4A: return KIND_COMPLETION;
        default: begin
          if (header[7:3] == 5'b00110 || header[7:3] == 5'b01110)
            return KIND_MESSAGE;
          return KIND_MEMORY;
        end
      endcase
    endfunction

    static function int traffic_class(logic [255:0] header);
      case (kind(header))
        KIND_CONFIG0, KIND_CONFIG1: return CLASS_NP;
        KIND_COMPLETION: return CLASS_CPL;
        KIND_MESSAGE: return CLASS_P;
        default: return header[6] ? CLASS_P : CLASS_NP;
      endcase
    endfunction

    static function int payload_words(logic [255:0] header);
      if (!header[6])
        return 0;
      return (int'(header[17:8]) + 7) / 8;
    endfunction

    static function int words(logic [255:0] header);
      return 1 + payload_words(header);
    endfunction

    static function logic [255:0] payload_word(logic [31:0] number, int index);
      logic [255:0] word;
      logic [31:0] lane;
      for (int k = 0; k < 8; k++) begin
        lane = number * 32'h9E3779B1 + 32'(index) * 32'h85EBCA77 + 32'(k) * 32'hC2B2AE3D;
        lane = lane ^ (lane >> 15);
        word[32*k +: 32] = lane;
      end
      return word;
    endfunction

  endclass

  // header fields
  function automatic logic [7:0] fmt_type(logic [255:0] header);
    return header[7:0];
  endfunction

  function automatic int length_dw(logic [255:0] header);
    return int'(header[17:8]);
  endfunction

  function automatic logic [15:0] requester_id(logic [255:0] header);
    return header[47:32];
  endfunction

  function automatic logic [13:0] tag(logic [255:0] header);
    return header[61:48];
  endfunction

  function automatic logic [7:0] requester_segment(logic [255:0] header);
    return header[71:64];
  endfunction

  function automatic logic [7:0] destination_segment(logic [255:0] header);
    return header[79:72];
  endfunction

  function automatic logic [15:0] target_id(logic [255:0] header);
    return header[95:80];
  endfunction

  function automatic logic [2:0] cpl_status(logic [255:0] header);
    return header[98:96];
  endfunction

  function automatic logic [63:0] address(logic [255:0] header);
    return header[191:128];
  endfunction

  function automatic logic [31:0] serial(logic [255:0] header);
    return header[239:208];
  endfunction

  function automatic bit has_data(logic [255:0] header);
    return header[6];
  endfunction

  function automatic int kind(logic [255:0] header);
    return tlp_format::kind(header);
  endfunction

  function automatic int traffic_class(logic [255:0] header);
    return tlp_format::traffic_class(header);
  endfunction

  function automatic int payload_words(logic [255:0] header);
    return tlp_format::payload_words(header);
  endfunction

  function automatic int words(logic [255:0] header);
    return tlp_format::words(header);
  endfunction

  // payload pattern of word index (1 up) of a TLP
  function automatic logic [255:0] payload_word(logic [31:0] number, int index);
    return tlp_format::payload_word(number, index);
  endfunction

  class psw_model;

    bit [31:0] port_ctrl [4];
    bit [15:0] proxy_id [4];
    bit [7:0] secondary_bus [4];
    bit [63:0] window_base [4];
    bit [63:0] window_limit [4];
    bit table_valid [256];
    bit [63:0] table_entry [256];
    bit [31:0] table_staged;
    bit [4:0] epoch_shift;
    bit [15:0] irq_status;
    bit [15:0] irq_enable;
    bit [31:0] counter [4][7];
    bit [31:0] lane_tlps [4];

    // tracker entries by port and tag bits 8 to 0
    bit entry_valid [4][ENTRIES];
    bit [13:0] entry_issued_tag [4][ENTRIES];
    bit [15:0] entry_requester_id [4][ENTRIES];
    bit [7:0] entry_segment [4][ENTRIES];
    bit [13:0] entry_tag [4][ENTRIES];
    int entry_return_port [4][ENTRIES];
    int entry_remaining [4][ENTRIES];
    longint entry_time [4][ENTRIES];
    int entry_count [4];

    // result of the last route call
    int route_dest [$];
    int route_drop;
    bit route_tracked;
    bit [255:0] route_header;

    // result of the last egress call
    bit egress_allocates;
    bit [255:0] egress_header;

    string fault;

    function new();
      reset();
      irq_enable = 0;
    endfunction

    function void reset();
      for (int n = 0; n < 4; n++) begin
        port_ctrl[n] = 32'h200;
        proxy_id[n] = 0;
        secondary_bus[n] = 0;
        window_base[n] = '1;
        window_limit[n] = 0;
        lane_tlps[n] = 0;
        entry_count[n] = 0;
        for (int k = 0; k < 7; k++)
          counter[n][k] = 0;
        for (int e = 0; e < ENTRIES; e++)
          entry_valid[n][e] = 0;
      end
      for (int s = 0; s < 256; s++)
        table_valid[s] = 0;
      table_staged = 0;
      epoch_shift = 24;
      irq_status = 0;
    endfunction

    function void axi_reset();
      irq_enable = 0;
    endfunction

    function void copy_config(psw_model from);
      for (int n = 0; n < 4; n++) begin
        port_ctrl[n] = from.port_ctrl[n];
        proxy_id[n] = from.proxy_id[n];
        secondary_bus[n] = from.secondary_bus[n];
        window_base[n] = from.window_base[n];
        window_limit[n] = from.window_limit[n];
      end
      for (int s = 0; s < 256; s++) begin
        table_valid[s] = from.table_valid[s];
        table_entry[s] = from.table_entry[s];
      end
    endfunction

    function bit [7:0] segment(int n);
      return port_ctrl[n][7:0];
    endfunction

    function bit upstream(int n);
      return port_ctrl[n][8];
    endfunction

    function bit seg_present(int n);
      return port_ctrl[n][9];
    endfunction

    function bit irq();
      return (irq_status & irq_enable) != 0;
    endfunction

    function void event_count(int n, int slot);
      counter[n][slot]++;
      case (slot)
        COUNT_UNEXPECTED: irq_status[n] = 1;
        COUNT_AGED: irq_status[4 + n] = 1;
        COUNT_TERMINATED: irq_status[8 + n] = 1;
        COUNT_FRAMING: irq_status[12 + n] = 1;
        default: ;
      endcase
    endfunction

    // lowest local port of a segment with UPSTREAM set, else the fabric
    function int upstream_port(bit [7:0] seg);
      for (int n = 0; n < 4; n++)
        if (upstream(n) && segment(n) == seg)
          return n;
      return FABRIC;
    endfunction

    function int id_route(bit [7:0] seg, bit [7:0] bus);
      bit [7:0] low;
      bit [7:0] high;
      if (!table_valid[seg])
        return FABRIC;
      for (int n = 0; n < 4; n++) begin
        low = table_entry[seg][16*n +: 8];
        high = table_entry[seg][16*n + 8 +: 8];
        if (low <= bus && bus <= high)
          return n;
      end
      return FABRIC;
    endfunction

    function int address_route(int q, bit [7:0] seg, bit [63:0] addr);
      for (int n = 0; n < 4; n++)
        if (window_base[n] <= addr && addr <= window_limit[n] && segment(n) == seg)
          return n;
      if (upstream(q))
        return FABRIC;
      return upstream_port(seg);
    endfunction

    // header as the station sees it after the link input register
    function bit [255:0] ingress_header(int q, bit [255:0] header);
      if (!seg_present(q)) begin
        header[71:64] = segment(q);
        header[79:72] = segment(q);
      end
      return header;
    endfunction

    function bit tracked(int q, bit [255:0] header);
      return kind(header) == KIND_COMPLETION && requester_id(header) == proxy_id[q]
             && requester_segment(header) == segment(q);
    endfunction

    // routing of a TLP received on link q, tracker unchanged
    function void route(int q, bit [255:0] raw);
      bit [255:0] header;
      bit [7:0] seg;
      int index;
      int up;
      header = ingress_header(q, raw);
      seg = destination_segment(header);
      route_dest.delete();
      route_drop = DROP_NONE;
      route_tracked = 0;
      case (kind(header))
        KIND_COMPLETION: begin
          if (tracked(q, header)) begin
            route_tracked = 1;
            index = int'(tag(header) & 14'h1FF);
            if (!entry_valid[q][index] || entry_issued_tag[q][index][13:9] != tag(header)[13:9]
                || entry_return_port[q][index] > FABRIC) begin
              route_drop = DROP_UNEXPECTED;
            end else begin
              header[47:32] = entry_requester_id[q][index];
              header[71:64] = entry_segment[q][index];
              header[79:72] = entry_segment[q][index];
              header[61:48] = entry_tag[q][index];
              route_dest.push_back(entry_return_port[q][index]);
            end
          end else begin
            route_dest.push_back(id_route(seg, requester_id(header)[15:8]));
          end
        end
        KIND_CONFIG0, KIND_CONFIG1:
          route_dest.push_back(id_route(seg, target_id(header)[15:8]));
        KIND_MESSAGE: begin
          case (header[2:0])
            3'd1: route_dest.push_back(address_route(q, seg, address(header)));
            3'd2: route_dest.push_back(id_route(seg, target_id(header)[15:8]));
            3'd3: begin
              if (upstream(q)) begin
                for (int n = 0; n < 4; n++)
                  if (segment(n) == seg && !upstream(n))
                    route_dest.push_back(n);
                route_dest.push_back(FABRIC);
              end else begin
                route_drop = DROP_FRAMING;
              end
            end
            3'd4: route_drop = DROP_TERMINATED;
            default: begin
              up = upstream_port(seg);
              route_dest.push_back(up == q ? FABRIC : up);
            end
          endcase
        end
        default: route_dest.push_back(address_route(q, seg, address(header)));
      endcase
      route_header = header;
    endfunction

    // tracker update of a completion that route() found tracked and expected
    function void complete(int q, bit [255:0] raw);
      bit [255:0] header;
      int index;
      int bytes;
      header = ingress_header(q, raw);
      index = int'(tag(header) & 14'h1FF);
      bytes = has_data(header) ? 4 * length_dw(header) : 0;
      if (cpl_status(header) != 0 || !has_data(header) || bytes >= entry_remaining[q][index]) begin
        entry_valid[q][index] = 0;
        entry_count[q]--;
      end else begin
        entry_remaining[q][index] -= bytes;
      end
    endfunction

    // header expected on link p tx
    function void egress(int p, bit [255:0] header);
      egress_allocates = 0;
      if (kind(header) != KIND_COMPLETION && requester_segment(header) != segment(p)) begin
        header[47:32] = proxy_id[p];
        header[71:64] = segment(p);
        if (traffic_class(header) == CLASS_NP)
          egress_allocates = 1;
      end
      if (kind(header) == KIND_CONFIG1 && target_id(header)[15:8] == secondary_bus[p])
        header[0] = 1'b0;
      egress_header = header;
    endfunction

    // entry seen allocated by a crossing request on link p tx
    function bit allocate(int p, bit [255:0] original, bit [13:0] new_tag, int return_port, longint now);
      int index;
      index = int'(new_tag & 14'h1FF);
      if (entry_valid[p][index]) begin
        fault = $sformatf("port %0d allocated tracker entry %0d that is still in use", p, index);
        return 0;
      end
      entry_valid[p][index] = 1;
      entry_count[p]++;
      entry_issued_tag[p][index] = new_tag;
      entry_requester_id[p][index] = requester_id(original);
      entry_segment[p][index] = requester_segment(original);
      entry_tag[p][index] = tag(original);
      entry_return_port[p][index] = return_port;
      entry_remaining[p][index] = has_data(original) ? 0 : 4 * length_dw(original);
      entry_time[p][index] = now;
      return 1;
    endfunction

    // an entry is surely freed after two epochs and the scan, and never before one epoch
    function longint epoch_cycles();
      return longint'(1) << epoch_shift;
    endfunction

    function bit age_uncertain(int p, int index, longint now);
      longint age;
      age = now - entry_time[p][index];
      return entry_valid[p][index] && age >= epoch_cycles() - 16 && age <= 2 * epoch_cycles() + 600;
    endfunction

    function void age_entries(longint now);
      for (int p = 0; p < 4; p++)
        for (int e = 0; e < ENTRIES; e++)
          if (entry_valid[p][e] && now - entry_time[p][e] > 2 * epoch_cycles() + 600) begin
            entry_valid[p][e] = 0;
            entry_count[p]--;
            event_count(p, COUNT_AGED);
          end
    endfunction

    // register write, 1 for SLVERR
    function bit write_register(bit [15:0] addr, bit [31:0] data, bit [3:0] strobe, bit clk_in_reset);
      int n;
      if (strobe != 4'hF || addr[1:0] != 0)
        return 1;
      if (addr == 16'h0008) begin
        if (!clk_in_reset)
          irq_status &= ~data[15:0];
        return 0;
      end
      if (addr == 16'h000C) begin
        irq_enable = data[15:0];
        return 0;
      end
      if (clk_in_reset)
        return 1;
      if (addr == 16'h0010) begin
        epoch_shift = data[4:0];
        return 0;
      end
      if (addr >= 16'h0100 && addr < 16'h0180) begin
        n = (addr - 16'h0100) / 32;
        case (addr[4:0])
          5'h00: port_ctrl[n] = data & 32'h3FF;
          5'h04: proxy_id[n] = data[15:0];
          5'h08: secondary_bus[n] = data[7:0];
          default: return 1;
        endcase
        return 0;
      end
      if (addr >= 16'h0200 && addr < 16'h0240) begin
        n = (addr - 16'h0200) / 16;
        case (addr[3:0])
          4'h0: window_base[n][31:0] = data;
          4'h4: window_base[n][63:32] = data;
          4'h8: window_limit[n][31:0] = data;
          4'hC: window_limit[n][63:32] = data;
          default: ;
        endcase
        return 0;
      end
      if (addr >= 16'h0400 && addr < 16'h0480) begin
        n = (addr - 16'h0400) / 32;
        if (addr[4:0] > 5'h18)
          return 1;
        counter[n][addr[4:0] / 4] = 0;
        return 0;
      end
      if (addr >= 16'h0480 && addr < 16'h0490) begin
        lane_tlps[(addr - 16'h0480) / 4] = 0;
        return 0;
      end
      if (addr >= 16'h1000 && addr < 16'h1800) begin
        n = (addr - 16'h1000) / 8;
        if (!addr[2]) begin
          table_staged = data;
        end else begin
          table_entry[n] = {data, table_staged};
          table_valid[n] = 1;
        end
        return 0;
      end
      if (addr == 16'h1800) begin
        table_valid[data[7:0]] = 0;
        return 0;
      end
      return 1;
    endfunction

    // expected read data, 1 for SLVERR
    function bit read_register(bit [15:0] addr, output bit [31:0] data, input bit clk_in_reset);
      int n;
      data = 0;
      if (addr[1:0] != 0)
        return 1;
      case (addr)
        16'h0000: begin
          data = 32'h50535701;
          return 0;
        end
        16'h0004: begin
          data = {31'd0, clk_in_reset};
          return 0;
        end
        16'h0008: begin
          data = clk_in_reset ? 0 : {16'd0, irq_status};
          return 0;
        end
        16'h000C: begin
          data = {16'd0, irq_enable};
          return 0;
        end
        default: ;
      endcase
      if (clk_in_reset)
        return 1;
      if (addr == 16'h0010) begin
        data = {27'd0, epoch_shift};
        return 0;
      end
      if (addr >= 16'h0100 && addr < 16'h0180) begin
        n = (addr - 16'h0100) / 32;
        case (addr[4:0])
          5'h00: data = port_ctrl[n];
          5'h04: data = {16'd0, proxy_id[n]};
          5'h08: data = {24'd0, secondary_bus[n]};
          default: return 1;
        endcase
        return 0;
      end
      if (addr >= 16'h0200 && addr < 16'h0240) begin
        n = (addr - 16'h0200) / 16;
        case (addr[3:0])
          4'h0: data = window_base[n][31:0];
          4'h4: data = window_base[n][63:32];
          4'h8: data = window_limit[n][31:0];
          default: data = window_limit[n][63:32];
        endcase
        return 0;
      end
      if (addr >= 16'h0400 && addr < 16'h0480) begin
        n = (addr - 16'h0400) / 32;
        if (addr[4:0] > 5'h18)
          return 1;
        data = counter[n][addr[4:0] / 4];
        return 0;
      end
      if (addr >= 16'h0480 && addr < 16'h0490) begin
        data = lane_tlps[(addr - 16'h0480) / 4];
        return 0;
      end
      if (addr >= 16'h0500 && addr < 16'h0510) begin
        data = ENTRIES - entry_count[(addr - 16'h0500) / 4];
        return 0;
      end
      if (addr >= 16'h0520 && addr < 16'h0530) begin
        data = FIFO_WORDS;
        return 0;
      end
      if (addr >= 16'h1000 && addr < 16'h1800) begin
        n = (addr - 16'h1000) / 8;
        if (table_valid[n])
          data = addr[2] ? table_entry[n][63:32] : table_entry[n][31:0];
        return 0;
      end
      return 1;
    endfunction

  endclass

endpackage
