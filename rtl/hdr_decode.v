module hdr_decode (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         header_valid,
    input  wire [255:0] header,
    input  wire [5:0]   header_words,
    input  wire [3:0]   header_sequence,

    input  wire [7:0]   port_segment,
    input  wire         port_upstream,
    input  wire [31:0]  ctrl_segment,
    input  wire [3:0]   ctrl_upstream,

    output wire         table_lookup,
    output wire [7:0]   table_segment,
    output wire [7:0]   table_bus,
    output wire         tracker_lookup,
    output wire [13:0]  tracker_tag,

    input  wire [3:0]   window_hit,
    input  wire         id_hit,
    input  wire [1:0]   id_port,

    output wire         compare_valid,
    output wire [15:0]  compare_requester_id,
    output wire [7:0]   compare_requester_segment,
    output wire [2:0]   compare_status,
    output wire [12:0]  compare_payload_bytes,
    output wire         compare_no_data,
    input  wire         compare_tracked,
    input  wire         compare_unexpected,
    input  wire [2:0]   compare_return_port,
    input  wire [15:0]  compare_original_requester_id,
    input  wire [7:0]   compare_original_segment,
    input  wire [13:0]  compare_original_tag,

    output reg          entry_valid,
    output reg  [1:0]   entry_class,
    output reg  [2:0]   entry_dest,
    output reg          entry_drop,
    output reg          entry_broadcast,
    output reg  [3:0]   entry_mask,
    output reg  [5:0]   entry_words,
    output reg  [3:0]   entry_sequence,
    output reg          entry_ro,
    output reg  [38:0]  entry_restore,

    output wire         msg_terminated,
    output wire         framing
);

wire [1:0] decoded_class;
wire       has_data;
wire       completion;
wire       id_routed;
wire       message;
wire [2:0] message_route;
wire [7:0] destination_segment;
wire [3:0] segment_match;

reg         stage_valid;
reg [1:0]   stage_class;
reg         stage_completion;
reg         stage_id;
reg         stage_root;
reg         stage_broadcast;
reg         stage_terminate;
reg         stage_has_data;
reg [5:0]   stage_words;
reg [3:0]   stage_sequence;
reg         stage_ro;
reg [15:0]  stage_requester_id;
reg [7:0]   stage_requester_segment;
reg [2:0]   stage_status;
reg [9:0]   stage_length;
reg [3:0]   stage_upstream_ports;
reg [3:0]   stage_downstream_ports;
reg         stage_own_root;
reg         stage_port_upstream;

// header type
port_type_decode type_decode (
    .fmt_type      (header[7:0]),
    .tlp_class     (decoded_class),
    .has_data      (has_data),
    .completion    (completion),
    .id_routed     (id_routed),
    .type1         (),
    .message       (message),
    .message_route (message_route)
);

// table and tracker reads
assign destination_segment = header[79:72];
assign table_lookup = header_valid & id_routed;
assign table_segment = destination_segment;
assign table_bus = completion ? header[47:40] : header[95:88];
assign tracker_lookup = header_valid & completion;
assign tracker_tag = header[61:48];

// ports of the destination segment
genvar n;
generate
    for (n = 0; n < 4; n = n + 1) begin : segment_ports
        assign segment_match[n] = (ctrl_segment[8*n+7:8*n] == destination_segment);
    end
endgenerate

always @(posedge clk) begin
    if (!rst_n)
        stage_valid <= 1'b0;
    else
        stage_valid <= header_valid;
end

always @(posedge clk) begin
    stage_class <= decoded_class;
    stage_completion <= completion;
    stage_id <= id_routed & ~completion;
    stage_root <= message & (message_route[2:1] == 2'b11 || message_route == 3'd0 || message_route == 3'd5);
    stage_broadcast <= message & (message_route == 3'd3);
    stage_terminate <= message & (message_route == 3'd4);
    stage_has_data <= has_data;
    stage_words <= header_words;
    stage_sequence <= header_sequence;
    stage_ro <= header[22];
    stage_requester_id <= header[47:32];
    stage_requester_segment <= header[71:64];
    stage_status <= header[98:96];
    stage_length <= header[17:8];
    stage_upstream_ports <= segment_match & ctrl_upstream;
    stage_downstream_ports <= segment_match & ~ctrl_upstream;
    stage_own_root <= port_upstream & (port_segment == destination_segment);
    stage_port_upstream <= port_upstream;
end

// tracker compare
assign compare_valid = stage_valid & stage_completion;
assign compare_requester_id = stage_requester_id;
assign compare_requester_segment = stage_requester_segment;
assign compare_status = stage_status;
assign compare_payload_bytes = stage_has_data ? {1'b0, stage_length, 2'b00} : 13'd0;
assign compare_no_data = ~stage_has_data;

// destination
wire [2:0] upstream_dest;
wire [2:0] root_dest;
wire [2:0] window_dest;
wire [2:0] address_dest;
wire [2:0] id_dest;
wire [2:0] completion_dest;
wire [2:0] decided_dest;
wire       address_kind;
wire       tracked_drop;
wire       broadcast_drop;

assign upstream_dest = stage_upstream_ports[0] ? 3'd0 :
                       stage_upstream_ports[1] ? 3'd1 :
                       stage_upstream_ports[2] ? 3'd2 :
                       stage_upstream_ports[3] ? 3'd3 : 3'd4;
assign root_dest = stage_own_root ? 3'd4 : upstream_dest;

assign window_dest = window_hit[0] ? 3'd0 :
                     window_hit[1] ? 3'd1 :
                     window_hit[2] ? 3'd2 : 3'd3;
assign address_dest = (|window_hit) ? window_dest : (stage_port_upstream ? 3'd4 : upstream_dest);

assign id_dest = id_hit ? {1'b0, id_port} : 3'd4;
assign completion_dest = compare_tracked ? compare_return_port : id_dest;

assign address_kind = ~stage_completion & ~stage_id & ~stage_root & ~stage_broadcast & ~stage_terminate;
assign tracked_drop = stage_completion & compare_unexpected;
assign broadcast_drop = stage_broadcast & ~stage_port_upstream;

assign decided_dest = stage_completion ? completion_dest :
                      stage_id ? id_dest :
                      stage_root ? root_dest :
                      address_kind ? address_dest : 3'd4;

// route register
// The entry is registered once more before the header queue and the request logic, because the table and tracker read
// data leave too little of cycle 1 to 2 for the compare and the fan-out of the destination into the queues.
always @(posedge clk) begin
    if (!rst_n)
        entry_valid <= 1'b0;
    else
        entry_valid <= stage_valid;
end

always @(posedge clk) begin
    entry_class <= stage_class;
    entry_dest <= decided_dest;
    entry_drop <= tracked_drop | broadcast_drop | stage_terminate;
    entry_broadcast <= stage_broadcast & stage_port_upstream;
    entry_mask <= stage_downstream_ports;
    entry_words <= stage_words;
    entry_sequence <= stage_sequence;
    entry_ro <= stage_ro;
    entry_restore <= {compare_original_tag, compare_original_segment, compare_original_requester_id, stage_completion & compare_tracked};
end

// events
assign msg_terminated = stage_valid & stage_terminate;
assign framing = stage_valid & broadcast_drop;

endmodule
