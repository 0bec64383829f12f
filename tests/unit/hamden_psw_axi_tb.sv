`timescale 1ns/1ps

module hamden_psw_axi_tb;

logic clk;
logic axi_clk;
logic rst_n;
logic axi_rst_n;

logic link0_rx_valid;
logic link0_rx_sop;
logic link0_rx_eop;
logic [255:0] link0_rx_data;
logic link0_rx_active;
logic link0_rx_ready;
logic [2:0] link0_rx_hdr_credit;
logic [2:0] link0_rx_data_credit;

logic link0_tx_valid;
logic link0_tx_sop;
logic link0_tx_eop;
logic [255:0] link0_tx_data;
logic link0_tx_active;
logic link0_tx_ready;
logic [2:0] link0_tx_hdr_credit;
logic [2:0] link0_tx_data_credit;

logic link1_rx_valid;
logic link1_rx_sop;
logic link1_rx_eop;
logic [255:0] link1_rx_data;
logic link1_rx_active;
logic link1_rx_ready;
logic [2:0] link1_rx_hdr_credit;
logic [2:0] link1_rx_data_credit;

logic link1_tx_valid;
logic link1_tx_sop;
logic link1_tx_eop;
logic [255:0] link1_tx_data;
logic link1_tx_active;
logic link1_tx_ready;
logic [2:0] link1_tx_hdr_credit;
logic [2:0] link1_tx_data_credit;

logic link2_rx_valid;
logic link2_rx_sop;
logic link2_rx_eop;
logic [255:0] link2_rx_data;
logic link2_rx_active;
logic link2_rx_ready;
logic [2:0] link2_rx_hdr_credit;
logic [2:0] link2_rx_data_credit;

logic link2_tx_valid;
logic link2_tx_sop;
logic link2_tx_eop;
logic [255:0] link2_tx_data;
logic link2_tx_active;
logic link2_tx_ready;
logic [2:0] link2_tx_hdr_credit;
logic [2:0] link2_tx_data_credit;

logic link3_rx_valid;
logic link3_rx_sop;
logic link3_rx_eop;
logic [255:0] link3_rx_data;
logic link3_rx_active;
logic link3_rx_ready;
logic [2:0] link3_rx_hdr_credit;
logic [2:0] link3_rx_data_credit;

logic link3_tx_valid;
logic link3_tx_sop;
logic link3_tx_eop;
logic [255:0] link3_tx_data;
logic link3_tx_active;
logic link3_tx_ready;
logic [2:0] link3_tx_hdr_credit;
logic [2:0] link3_tx_data_credit;

logic fab0_in_valid;
logic fab0_in_sop;
logic fab0_in_eop;
logic [1:0] fab0_in_class;
logic [1:0] fab0_in_dest;
logic [255:0] fab0_in_data;
logic fab0_in_active;
logic fab0_in_ready;
logic [2:0] fab0_in_hdr_credit;
logic [2:0] fab0_in_data_credit;

logic fab0_out_valid;
logic fab0_out_sop;
logic fab0_out_eop;
logic [1:0] fab0_out_class;
logic [255:0] fab0_out_data;
logic fab0_out_active;
logic fab0_out_ready;
logic [2:0] fab0_out_hdr_credit;
logic [2:0] fab0_out_data_credit;

logic fab1_in_valid;
logic fab1_in_sop;
logic fab1_in_eop;
logic [1:0] fab1_in_class;
logic [1:0] fab1_in_dest;
logic [255:0] fab1_in_data;
logic fab1_in_active;
logic fab1_in_ready;
logic [2:0] fab1_in_hdr_credit;
logic [2:0] fab1_in_data_credit;

logic fab1_out_valid;
logic fab1_out_sop;
logic fab1_out_eop;
logic [1:0] fab1_out_class;
logic [255:0] fab1_out_data;
logic fab1_out_active;
logic fab1_out_ready;
logic [2:0] fab1_out_hdr_credit;
logic [2:0] fab1_out_data_credit;

logic fab2_in_valid;
logic fab2_in_sop;
logic fab2_in_eop;
logic [1:0] fab2_in_class;
logic [1:0] fab2_in_dest;
logic [255:0] fab2_in_data;
logic fab2_in_active;
logic fab2_in_ready;
logic [2:0] fab2_in_hdr_credit;
logic [2:0] fab2_in_data_credit;

logic fab2_out_valid;
logic fab2_out_sop;
logic fab2_out_eop;
logic [1:0] fab2_out_class;
logic [255:0] fab2_out_data;
logic fab2_out_active;
logic fab2_out_ready;
logic [2:0] fab2_out_hdr_credit;
logic [2:0] fab2_out_data_credit;

logic fab3_in_valid;
logic fab3_in_sop;
logic fab3_in_eop;
logic [1:0] fab3_in_class;
logic [1:0] fab3_in_dest;
logic [255:0] fab3_in_data;
logic fab3_in_active;
logic fab3_in_ready;
logic [2:0] fab3_in_hdr_credit;
logic [2:0] fab3_in_data_credit;

logic fab3_out_valid;
logic fab3_out_sop;
logic fab3_out_eop;
logic [1:0] fab3_out_class;
logic [255:0] fab3_out_data;
logic fab3_out_active;
logic fab3_out_ready;
logic [2:0] fab3_out_hdr_credit;
logic [2:0] fab3_out_data_credit;

logic s_axi_awvalid;
logic s_axi_awready;
logic [15:0] s_axi_awaddr;
logic s_axi_wvalid;
logic s_axi_wready;
logic [31:0] s_axi_wdata;
logic [3:0] s_axi_wstrb;
logic s_axi_bvalid;
logic s_axi_bready;
logic [1:0] s_axi_bresp;
logic s_axi_arvalid;
logic s_axi_arready;
logic [15:0] s_axi_araddr;
logic s_axi_rvalid;
logic s_axi_rready;
logic [31:0] s_axi_rdata;
logic [1:0] s_axi_rresp;
logic irq;

logic scan_en;
logic [53:0] scan_in;
logic [53:0] scan_out;

hamden_psw dut (.*);

localparam OKAY = 2'b00;
localparam SLVERR = 2'b10;

integer errors = 0;
logic [31:0] read_data;
logic [1:0] read_resp;

// clocks
// both clocks change in one process so that their aligned rising edges fall
// in the same time step without a race between the domains.
initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
        #0.5;
        clk = 1'b1;
        axi_clk = !axi_clk;
        #0.5;
        clk = 1'b0;
    end
end

initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
end

task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
        $display("BENCH FAIL %s: got 0x%08x, expected 0x%08x", what, seen, expected);
        errors = errors + 1;
    end
endtask

// axi master
// requests change and responses are sampled on the falling edge of axi_clk,
// so the bench never races the rising edge at which the design samples.
task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                         output logic [1:0] response);
    integer cycles;
    logic address_taken;
    logic data_taken;
    @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    cycles = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
        address_taken = s_axi_awvalid && s_axi_awready;
        data_taken = s_axi_wvalid && s_axi_wready;
        @(negedge axi_clk);
        if (address_taken) s_axi_awvalid = 1'b0;
        if (data_taken) s_axi_wvalid = 1'b0;
        cycles = cycles + 1;
        if (cycles > 200) begin
            $display("BENCH FAIL write 0x%04x not accepted", address);
            $finish;
        end
    end
    s_axi_bready = 1'b1;
    while (!s_axi_bvalid) begin
        @(negedge axi_clk);
        cycles = cycles + 1;
        if (cycles > 400) begin
            $display("BENCH FAIL write 0x%04x without response", address);
            $finish;
        end
    end
    response = s_axi_bresp;
    @(negedge axi_clk);
    s_axi_bready = 1'b0;
endtask

task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    integer cycles;
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    cycles = 0;
    while (!s_axi_arready) begin
        @(negedge axi_clk);
        cycles = cycles + 1;
        if (cycles > 200) begin
            $display("BENCH FAIL read 0x%04x not accepted", address);
            $finish;
        end
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (!s_axi_rvalid) begin
        @(negedge axi_clk);
        cycles = cycles + 1;
        if (cycles > 400) begin
            $display("BENCH FAIL read 0x%04x without response", address);
            $finish;
        end
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
endtask

task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [1:0] expected_resp);
    axi_read(address, read_data, read_resp);
    check($sformatf("read 0x%04x data", address), read_data, expected);
    check($sformatf("read 0x%04x resp", address), {30'b0, read_resp}, {30'b0, expected_resp});
endtask

task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input logic [1:0] expected_resp);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    check($sformatf("write 0x%04x resp", address), {30'b0, response}, {30'b0, expected_resp});
endtask

task automatic wait_clk_ready;
    integer polls;
    polls = 0;
    do begin
        axi_read(16'h0004, read_data, read_resp);
        polls = polls + 1;
        if (polls > 50) begin
            $display("BENCH FAIL clk domain stays in reset");
            $finish;
        end
    end while (read_data[0]);
endtask

// access latency
// counts the axi_clk edges after the one that takes the address up to the one
// that raises the response, on an idle station
task automatic expect_latency(input logic write, input logic [15:0] address, input logic [31:0] data,
                              input integer expected);
    integer edges;
    @(negedge axi_clk);
    if (!(write ? s_axi_awready && s_axi_wready : s_axi_arready)) begin
        $display("BENCH FAIL slave busy before the latency access to 0x%04x", address);
        $finish;
    end
    s_axi_awvalid = write;
    s_axi_awaddr = address;
    s_axi_wvalid = write;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = !write;
    s_axi_araddr = address;
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = write;
    s_axi_rready = !write;
    edges = 0;
    while (!(write ? s_axi_bvalid : s_axi_rvalid) && edges < 100) begin
        @(negedge axi_clk);
        edges = edges + 1;
    end
    check($sformatf("latency of %s 0x%04x", write ? "write" : "read", address), edges, expected);
    check($sformatf("latency %s 0x%04x resp", write ? "write" : "read", address),
          {30'b0, write ? s_axi_bresp : s_axi_rresp}, {30'b0, OKAY});
    @(negedge axi_clk);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
endtask

// link and lane stimulus
logic [2:0] link0_hdr_credits;
logic [2:0] link0_data_credits;
logic [2:0] lane0_hdr_credits;
logic [2:0] lane0_data_credits;

always @(posedge clk) begin
    if (!rst_n) begin
        link0_hdr_credits <= 3'b0;
        link0_data_credits <= 3'b0;
        lane0_hdr_credits <= 3'b0;
        lane0_data_credits <= 3'b0;
    end else begin
        link0_hdr_credits <= link0_hdr_credits | link0_rx_hdr_credit;
        link0_data_credits <= link0_data_credits | link0_rx_data_credit;
        lane0_hdr_credits <= lane0_hdr_credits | fab0_in_hdr_credit;
        lane0_data_credits <= lane0_data_credits | fab0_in_data_credit;
    end
end

// one header-only memory read on link 0, then a stray word that is a framing error
// words change on the falling edge of clk, away from the gated word registers.
task automatic send_link_words;
    integer cycles;
    logic [255:0] header;
    header = '0;
    header[17:8] = 10'd1;
    header[47:32] = 16'h0100;
    header[61:48] = 14'd5;
    cycles = 0;
    while (!(link0_hdr_credits[1] && link0_data_credits[1] && link0_data_credits[0])) begin
        @(negedge clk);
        cycles = cycles + 1;
        if (cycles > 500) begin
            $display("BENCH FAIL no NP credit on link0_rx");
            $finish;
        end
    end
    @(negedge clk);
    link0_rx_valid = 1'b1;
    link0_rx_sop = 1'b1;
    link0_rx_eop = 1'b1;
    link0_rx_data = header;
    @(negedge clk);
    link0_rx_valid = 1'b0;
    link0_rx_sop = 1'b0;
    link0_rx_eop = 1'b0;
    repeat (4) @(negedge clk);
    link0_rx_valid = 1'b1;
    link0_rx_data = 256'b0;
    @(negedge clk);
    link0_rx_valid = 1'b0;
endtask

// one header-only posted TLP on inbound lane 0 to port 1
task automatic send_lane_word;
    integer cycles;
    cycles = 0;
    while (!(lane0_hdr_credits[0] && lane0_data_credits[0])) begin
        @(negedge clk);
        cycles = cycles + 1;
        if (cycles > 500) begin
            $display("BENCH FAIL no P credit on fab0_in");
            $finish;
        end
    end
    @(negedge clk);
    fab0_in_valid = 1'b1;
    fab0_in_sop = 1'b1;
    fab0_in_eop = 1'b1;
    fab0_in_class = 2'd0;
    fab0_in_dest = 2'd1;
    fab0_in_data = {248'b0, 8'h30};
    @(negedge clk);
    fab0_in_valid = 1'b0;
    fab0_in_sop = 1'b0;
    fab0_in_eop = 1'b0;
endtask

// slave outputs while axi_rst_n is low
// sampled every 0.25 ns, off the clock edges, and reported once per pulse
integer reset_samples_high = 0;

initial begin
    #0.1;
    forever begin
        if (!axi_rst_n && (s_axi_awready || s_axi_wready || s_axi_arready
                           || s_axi_bvalid || s_axi_rvalid || irq)) begin
            reset_samples_high = reset_samples_high + 1;
        end
        #0.25;
    end
end

always @(posedge axi_rst_n) begin
    if (reset_samples_high != 0) begin
        $display("BENCH FAIL ready, valid or irq high in %0d samples while axi_rst_n was low", reset_samples_high);
        errors = errors + 1;
        reset_samples_high = 0;
    end
end

// responses that the master does not wait for
// the pulse cases mark their own access outstanding and drop it with the master's reset
logic watch_responses = 1'b0;
logic write_outstanding = 1'b0;
logic read_outstanding = 1'b0;
integer unasked_responses = 0;

always @(posedge axi_clk) begin
    if (watch_responses && axi_rst_n) begin
        if ((s_axi_bvalid && !write_outstanding) || (s_axi_rvalid && !read_outstanding)) begin
            unasked_responses = unasked_responses + 1;
        end
        if (s_axi_bvalid && s_axi_bready) begin
            write_outstanding <= 1'b0;
        end
        if (s_axi_rvalid && s_axi_rready) begin
            read_outstanding <= 1'b0;
        end
    end
end

task automatic check_unasked(input string what);
    if (unasked_responses != 0) begin
        $display("BENCH FAIL %0d responses with nothing outstanding after %s", unasked_responses, what);
        errors = errors + 1;
    end
    unasked_responses = 0;
    watch_responses = 1'b0;
endtask

// short axi_rst_n pulse, with the master reset for its length
// the pin changes 1.2 ns after an axi_clk edge, so a pulse of 0.6 ns covers no edge
task automatic axi_reset_pulse(input realtime width);
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    #(width);
    axi_rst_n = 1'b1;
endtask

// read presented at the first axi_clk edge after a pulse, answered within 50 cycles
// arready is read between edges, and holds its value up to the next one
task automatic read_after_pulse(input logic [15:0] address, input realtime width,
                                output logic [31:0] data, output logic [1:0] response);
    integer cycles;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    read_outstanding = 1'b1;
    cycles = 0;
    while (!s_axi_arready && cycles < 50) begin
        @(negedge axi_clk);
        cycles = cycles + 1;
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid && cycles < 50) begin
        @(negedge axi_clk);
        cycles = cycles + 1;
    end
    if (!s_axi_rvalid) begin
        $display("BENCH FAIL read 0x%04x after a %0.1f ns axi_rst_n pulse not answered", address, width);
        errors = errors + 1;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
    s_axi_arvalid = 1'b0;
endtask

// write of PROXY_ID 3 taken at an edge, a pulse from one clk cycle later, then a read of ID
task automatic pulse_after_write(input realtime width);
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] before_value;
    logic [31:0] written_value;
    axi_read(16'h0164, before_value, response);
    written_value = {16'b0, 8'h5A, before_value[7:0] + 8'd1};
    @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 16'h0164;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = written_value;
    s_axi_wstrb = 4'hF;
    write_outstanding = 1'b1;
    watch_responses = 1'b1;
    if (!(s_axi_awready && s_axi_wready)) begin
        $display("BENCH FAIL slave busy before the pulse after a write");
        $finish;
    end
    @(posedge axi_clk);
    #1.2;
    axi_reset_pulse(width);
    read_after_pulse(16'h0000, width, data, response);
    check($sformatf("ID after a %0.1f ns pulse", width), data, 32'h50535701);
    check($sformatf("ID resp after a %0.1f ns pulse", width), {30'b0, response}, {30'b0, OKAY});
    repeat (20) @(posedge axi_clk);
    check_unasked($sformatf("a %0.1f ns pulse after a write", width));
    // the write is done if it reached the clk domain before the pulse, and lost otherwise
    axi_read(16'h0164, data, response);
    if (data !== before_value) begin
        check("PROXY_ID 3 after the pulse", data, written_value);
    end
    expect_read(16'h0000, 32'h50535701, OKAY);
endtask

// an access, then a pulse some axi_clk cycles after its handshake, with the master's
// ready high before and after it
task automatic pulse_after_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                  input integer delay, input realtime width);
    @(negedge axi_clk);
    if (!(write ? s_axi_awready && s_axi_wready : s_axi_arready)) begin
        $display("BENCH FAIL slave busy before the pulse after 0x%04x", address);
        $finish;
    end
    s_axi_awvalid = write;
    s_axi_awaddr = address;
    s_axi_wvalid = write;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = !write;
    s_axi_araddr = address;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    write_outstanding = write;
    read_outstanding = !write;
    watch_responses = 1'b1;
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (delay) @(posedge axi_clk);
    #1.2;
    axi_reset_pulse(width);
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    repeat (30) @(posedge axi_clk);
    @(negedge axi_clk);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    check_unasked($sformatf("a %0.1f ns pulse %0d cycles after the access to 0x%04x", width, delay, address));
    expect_read(16'h0000, 32'h50535701, OKAY);
endtask

// link 0 word without sop, a framing error
task automatic send_stray_word;
    @(negedge clk);
    link0_rx_valid = 1'b1;
    link0_rx_data = 256'b0;
    @(negedge clk);
    link0_rx_valid = 1'b0;
    repeat (20) @(negedge clk);
endtask

initial begin
    logic [1:0] write_resp;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    {link0_rx_valid, link0_rx_sop, link0_rx_eop, link0_rx_data} = '0;
    {link1_rx_valid, link1_rx_sop, link1_rx_eop, link1_rx_data} = '0;
    {link2_rx_valid, link2_rx_sop, link2_rx_eop, link2_rx_data} = '0;
    {link3_rx_valid, link3_rx_sop, link3_rx_eop, link3_rx_data} = '0;
    {link0_rx_active, link1_rx_active, link2_rx_active, link3_rx_active} = 4'hF;
    {link0_tx_ready, link1_tx_ready, link2_tx_ready, link3_tx_ready} = 4'hF;
    {link0_tx_hdr_credit, link0_tx_data_credit, link1_tx_hdr_credit, link1_tx_data_credit} = '0;
    {link2_tx_hdr_credit, link2_tx_data_credit, link3_tx_hdr_credit, link3_tx_data_credit} = '0;
    {fab0_in_valid, fab0_in_sop, fab0_in_eop, fab0_in_class, fab0_in_dest, fab0_in_data} = '0;
    {fab1_in_valid, fab1_in_sop, fab1_in_eop, fab1_in_class, fab1_in_dest, fab1_in_data} = '0;
    {fab2_in_valid, fab2_in_sop, fab2_in_eop, fab2_in_class, fab2_in_dest, fab2_in_data} = '0;
    {fab3_in_valid, fab3_in_sop, fab3_in_eop, fab3_in_class, fab3_in_dest, fab3_in_data} = '0;
    {fab0_in_active, fab1_in_active, fab2_in_active, fab3_in_active} = 4'hF;
    {fab0_out_ready, fab1_out_ready, fab2_out_ready, fab3_out_ready} = 4'hF;
    {fab0_out_hdr_credit, fab0_out_data_credit, fab1_out_hdr_credit, fab1_out_data_credit} = '0;
    {fab2_out_hdr_credit, fab2_out_data_credit, fab3_out_hdr_credit, fab3_out_data_credit} = '0;

    repeat (10) @(posedge axi_clk);
    #0.2;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // access in the first cycle after both resets
    @(posedge axi_clk);
    expect_read(16'h0000, 32'h50535701, OKAY);
    wait_clk_ready();
    expect_read(16'h0010, 32'd24, OKAY);

    // station registers
    expect_read(16'h0004, 32'h0, OKAY);
    expect_write(16'h0000, 32'h12345678, 4'hF, OKAY);
    expect_read(16'h0000, 32'h50535701, OKAY);
    expect_write(16'h000C, 32'h0000_1001, 4'hF, OKAY);
    expect_read(16'h000C, 32'h0000_1001, OKAY);
    expect_write(16'h000C, 32'h0000_FFFF, 4'h3, SLVERR);
    expect_read(16'h000C, 32'h0000_1001, OKAY);
    expect_write(16'h0010, 32'd10, 4'hF, OKAY);
    expect_read(16'h0010, 32'd10, OKAY);

    // per-port registers
    for (int n = 0; n < 4; n++) begin
        expect_read(16'h0100 + 16'(n * 32), 32'h200, OKAY);
    end
    expect_write(16'h0140, 32'h0000_0105, 4'hF, OKAY);
    expect_read(16'h0140, 32'h0000_0105, OKAY);
    expect_read(16'h0120, 32'h0000_0200, OKAY);
    expect_write(16'h0164, 32'h0000_BEEF, 4'hF, OKAY);
    expect_read(16'h0164, 32'h0000_BEEF, OKAY);
    expect_read(16'h0104, 32'h0, OKAY);
    expect_write(16'h0128, 32'h0000_0042, 4'hF, OKAY);
    expect_read(16'h0128, 32'h0000_0042, OKAY);

    // windows
    expect_read(16'h0210, 32'hFFFF_FFFF, OKAY);
    expect_read(16'h021C, 32'h0, OKAY);
    expect_write(16'h0210, 32'h0001_0000, 4'hF, OKAY);
    expect_read(16'h0210, 32'h0001_0000, OKAY);

    // bus-range table
    expect_read(16'h1028, 32'h0, OKAY);
    expect_write(16'h1028, 32'h1122_3344, 4'hF, OKAY);
    expect_write(16'h102C, 32'h5566_7788, 4'hF, OKAY);
    expect_read(16'h1028, 32'h1122_3344, OKAY);
    expect_read(16'h102C, 32'h5566_7788, OKAY);
    expect_write(16'h1800, 32'h0000_0005, 4'hF, OKAY);
    expect_read(16'h1028, 32'h0, OKAY);
    expect_read(16'h102C, 32'h0, OKAY);

    // switch credits
    expect_read(16'h0508, 32'd512, OKAY);
    expect_read(16'h0524, 32'd12, OKAY);
    expect_write(16'h0508, 32'd3, 4'hF, OKAY);
    expect_read(16'h0508, 32'd512, OKAY);

    // access latency of each kind
    expect_latency(1'b0, 16'h0000, 32'h0, 1);
    expect_latency(1'b0, 16'h0400, 32'h0, 3);
    expect_latency(1'b1, 16'h0008, 32'h0, 3);
    expect_latency(1'b0, 16'h0010, 32'h0, 5);
    expect_latency(1'b1, 16'h0104, 32'h0, 5);
    expect_latency(1'b0, 16'h0508, 32'h0, 5);
    expect_latency(1'b0, 16'h1028, 32'h0, 6);
    expect_latency(1'b1, 16'h102C, 32'h0, 6);
    expect_latency(1'b1, 16'h1800, 32'h5, 5);
    expect_latency(1'b1, 16'h0120, 32'h200, 7);

    // refused accesses
    expect_read(16'h0014, 32'h0, SLVERR);
    expect_read(16'h0002, 32'h0, SLVERR);
    expect_read(16'h010C, 32'h0, SLVERR);
    expect_read(16'h041C, 32'h0, SLVERR);
    expect_read(16'h0490, 32'h0, SLVERR);
    expect_read(16'h0510, 32'h0, SLVERR);
    expect_read(16'h1804, 32'h0, SLVERR);
    expect_write(16'h2000, 32'h1, 4'hF, SLVERR);
    expect_write(16'h0010, 32'd7, 4'h1, SLVERR);
    expect_read(16'h0010, 32'd10, OKAY);

    // counters and interrupt
    expect_read(16'h0400, 32'h0, OKAY);
    send_link_words();
    send_lane_word();
    repeat (20) @(posedge axi_clk);
    expect_read(16'h0400, 32'd1, OKAY);
    expect_read(16'h0418, 32'd1, OKAY);
    expect_read(16'h0480, 32'd1, OKAY);
    expect_read(16'h0008, 32'h0000_1000, OKAY);
    check("irq after framing error", {31'b0, irq}, 32'd1);
    expect_write(16'h0400, 32'h0, 4'hF, OKAY);
    expect_read(16'h0400, 32'h0, OKAY);
    expect_read(16'h0418, 32'd1, OKAY);
    expect_write(16'h0480, 32'h0, 4'hF, OKAY);
    expect_read(16'h0480, 32'h0, OKAY);
    expect_write(16'h0008, 32'h0000_1000, 4'hF, OKAY);
    expect_read(16'h0008, 32'h0, OKAY);
    @(posedge axi_clk);
    check("irq after clear", {31'b0, irq}, 32'd0);

    // write and read waiting together, write first
    fork
        axi_write(16'h000C, 32'h0000_00A5, 4'hF, write_resp);
        axi_read(16'h000C, read_data, read_resp);
    join
    check("read after simultaneous write", read_data, 32'h0000_00A5);

    // rst_n alone
    @(posedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge axi_clk);
    expect_read(16'h0004, 32'h1, OKAY);
    expect_read(16'h0000, 32'h50535701, OKAY);
    expect_read(16'h000C, 32'h0000_00A5, OKAY);
    expect_read(16'h0008, 32'h0, OKAY);
    expect_write(16'h0008, 32'hFFFF, 4'hF, OKAY);
    expect_read(16'h0010, 32'h0, SLVERR);
    expect_write(16'h0010, 32'd9, 4'hF, SLVERR);
    expect_read(16'h1028, 32'h0, SLVERR);
    // the first access after release is refused only while STATUS still shows reset.
    rst_n = 1'b1;
    @(posedge axi_clk);
    axi_read(16'h0010, read_data, read_resp);
    if (read_resp == SLVERR) begin
        check("refused read after rst_n", read_data, 32'h0);
    end else begin
        check("first read after rst_n", read_data, 32'd24);
    end
    wait_clk_ready();
    expect_read(16'h0010, 32'd24, OKAY);
    expect_read(16'h0400, 32'h0, OKAY);

    // rst_n during an access in the clk domain
    fork
        axi_read(16'h1028, read_data, read_resp);
        begin
            @(posedge s_axi_arvalid);
            @(posedge axi_clk);
            @(posedge clk);
            rst_n = 1'b0;
        end
    join
    check("access cut by rst_n", {30'b0, read_resp}, {30'b0, SLVERR});
    repeat (3) @(posedge axi_clk);
    rst_n = 1'b1;
    wait_clk_ready();
    expect_read(16'h0140, 32'h200, OKAY);

    // axi_rst_n alone, during a write that has reached the clk domain
    expect_write(16'h0010, 32'd12, 4'hF, OKAY);
    expect_write(16'h000C, 32'h0000_F00F, 4'hF, OKAY);
    @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 16'h0010;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'd17;
    s_axi_wstrb = 4'hF;
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (2) @(negedge axi_clk);
    // the write is in the clk domain when the pin falls
    axi_rst_n = 1'b0;
    repeat (4) @(negedge axi_clk);
    check("awready in axi reset", {31'b0, s_axi_awready}, 32'd0);
    check("arready in axi reset", {31'b0, s_axi_arready}, 32'd0);
    check("bvalid in axi reset", {31'b0, s_axi_bvalid}, 32'd0);
    axi_rst_n = 1'b1;
    @(posedge axi_clk);
    expect_read(16'h0010, 32'd17, OKAY);
    expect_read(16'h000C, 32'h0, OKAY);
    expect_read(16'h0004, 32'h0, OKAY);
    expect_read(16'h0140, 32'h200, OKAY);

    // readies, valids and irq in axi_rst_n
    send_stray_word();
    expect_read(16'h0008, 32'h0000_1000, OKAY);
    expect_write(16'h000C, 32'h0000_1000, 4'hF, OKAY);
    @(negedge axi_clk);
    check("irq before the pulse", {31'b0, irq}, 32'd1);

    // a read address held across the fall
    watch_responses = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 16'h0008;
    s_axi_rready = 1'b1;
    #0.2;
    axi_rst_n = 1'b0;
    #4;
    axi_rst_n = 1'b1;
    s_axi_arvalid = 1'b0;
    repeat (20) @(posedge axi_clk);
    check_unasked("a read address held across the fall");
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
    check("irq after the pulse", {31'b0, irq}, 32'd0);
    expect_read(16'h000C, 32'h0, OKAY);

    // a response valid raised before the fall
    expect_write(16'h000C, 32'h0000_1000, 4'hF, OKAY);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 16'h0000;
    read_outstanding = 1'b1;
    watch_responses = 1'b1;
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    @(negedge axi_clk);
    check("rvalid before the pulse", {31'b0, s_axi_rvalid}, 32'd1);
    #0.2;
    axi_reset_pulse(3.0);
    s_axi_rready = 1'b1;
    repeat (20) @(posedge axi_clk);
    check_unasked("a pulse over a raised rvalid");
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
    expect_read(16'h000C, 32'h0, OKAY);

    // a read presented at the first edge after a pulse that follows a write
    pulse_after_write(0.6);
    pulse_after_write(1.0);
    pulse_after_write(2.0);

    // no response after a pulse for an access in progress
    pulse_after_access(1'b1, 16'h0120, 32'h0000_0200, 5, 3.0);
    pulse_after_access(1'b1, 16'h0164, 32'h0000_0003, 3, 4.0);
    pulse_after_access(1'b0, 16'h1028, 32'h0, 4, 3.0);
    pulse_after_access(1'b0, 16'h0400, 32'h0, 1, 3.0);
    pulse_after_access(1'b0, 16'h0508, 32'h0, 3, 4.0);
    pulse_after_access(1'b0, 16'h0100, 32'h0, 4, 3.0);
    pulse_after_access(1'b1, 16'h0120, 32'h0000_0201, 1, 5.0);
    expect_read(16'h0120, 32'h201, OKAY);
    expect_read(16'h0164, 32'h3, OKAY);

    if (errors == 0) begin
        $display("BENCH PASS");
    end else begin
        $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
end

endmodule
