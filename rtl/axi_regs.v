module axi_regs (
    input  wire        axi_clk,
    input  wire        axi_rst_n,

    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [15:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output reg  [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [15:0] s_axi_araddr,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,

    input  wire        clk_ready,
    output reg         request_toggle,
    output reg         access_write,
    output reg  [15:0] access_address,
    output reg  [31:0] access_wdata,
    input  wire        accept_toggle,
    input  wire        response_toggle,
    input  wire [31:0] response_data,

    input  wire [15:0] irq_status,
    input  wire [15:0] irq_enable,
    output wire        enable_write,
    output wire [15:0] enable_wdata
);

localparam IDLE = 2'd0;
localparam CLK_WAIT = 2'd1;
localparam RESPOND = 2'd2;

localparam OKAY = 2'b00;
localparam SLVERR = 2'b10;

// axi_rst_n is the synchronizer's output, which falls with the pin and stays
// low up to the second edge after the release. The readies and valids are
// gated with it and the slave clears at the edges it covers, so that a pulse
// between two edges still leaves the slave idle before its next access.
reg bvalid;
reg rvalid;

assign s_axi_bvalid = axi_rst_n && bvalid;
assign s_axi_rvalid = axi_rst_n && rvalid;

// address and data holding
reg aw_full;
reg w_full;
reg ar_full;
reg [15:0] aw_address;
reg [31:0] w_data;
reg [3:0] w_strobe;
reg [15:0] ar_address;

assign s_axi_awready = axi_rst_n && !aw_full;
assign s_axi_wready = axi_rst_n && !w_full;
assign s_axi_arready = axi_rst_n && !ar_full;

wire aw_take = s_axi_awvalid && s_axi_awready;
wire w_take = s_axi_wvalid && s_axi_wready;
wire ar_take = s_axi_arvalid && s_axi_arready;

always @(posedge axi_clk) begin
    if (aw_take) begin
        aw_address <= s_axi_awaddr;
    end
    if (w_take) begin
        w_data <= s_axi_wdata;
        w_strobe <= s_axi_wstrb;
    end
    if (ar_take) begin
        ar_address <= s_axi_araddr;
    end
end

// access selection, writes first
reg [1:0] state;
reg serving_write;

wire choose_write = aw_full && w_full;
wire choose_read = ar_full && !choose_write;
wire [15:0] address = choose_write ? aw_address : ar_address;

// address map
wire aligned = address[1:0] == 2'b00;
wire map_global = address[15:5] == 11'h000 && address[4:2] <= 3'd4;
wire map_port = address[15:7] == 9'h002 && address[4:2] <= 3'd2;
wire map_window = address[15:6] == 10'h008;
wire map_port_counter = address[15:7] == 9'h008 && address[4:2] != 3'd7;
wire map_lane_counter = address[15:4] == 12'h048;
wire map_switch = address[15:4] == 12'h050 || address[15:4] == 12'h052;
wire map_table = address[15:11] == 5'h02 || address == 16'h1800;
wire mapped = aligned && (map_global || map_port || map_window || map_port_counter
                          || map_lane_counter || map_switch || map_table);

// ID, STATUS, IRQ_STATUS and IRQ_ENABLE are served without clk, except an
// IRQ_STATUS clear while the clk domain runs.
wire is_irq_status = address[4:2] == 3'd2;
wire is_irq_enable = address[4:2] == 3'd3;
wire local_access = map_global && address[4:2] != 3'd4 && !(is_irq_status && choose_write && clk_ready);
wire bad_strobe = choose_write && w_strobe != 4'hF;

// clk_ready is the reset register of the clk domain, taken without a
// synchronizer. It stays low for at least two clk cycles, so an axi_clk edge
// always sees a reset.
wire refused = !mapped || bad_strobe || (!local_access && !clk_ready);

reg [31:0] local_data;

always @(*) begin
    case (address[3:2])
        2'd0: local_data = 32'h50535701;
        2'd1: local_data = {31'b0, !clk_ready};
        2'd2: local_data = {16'b0, irq_status};
        default: local_data = {16'b0, irq_enable};
    endcase
end

wire bridge_idle = response_toggle == request_toggle;
wire pick = state == IDLE && (choose_write || choose_read);
wire answer_now = pick && (refused || local_access);
wire send = pick && !refused && !local_access && bridge_idle;
wire clk_answer = state == CLK_WAIT && (!clk_ready || bridge_idle);
wire finish = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);

assign enable_write = answer_now && !refused && choose_write && is_irq_enable;
assign enable_wdata = w_data[15:0];

always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
        state <= IDLE;
        aw_full <= 1'b0;
        w_full <= 1'b0;
        ar_full <= 1'b0;
        bvalid <= 1'b0;
        rvalid <= 1'b0;
    end else begin
        if (aw_take) begin
            aw_full <= 1'b1;
        end
        if (w_take) begin
            w_full <= 1'b1;
        end
        if (ar_take) begin
            ar_full <= 1'b1;
        end

        case (state)
            IDLE: begin
                if (answer_now) begin
                    state <= RESPOND;
                    bvalid <= choose_write;
                    rvalid <= !choose_write;
                end else if (send) begin
                    state <= CLK_WAIT;
                end
            end
            CLK_WAIT: begin
                if (clk_answer) begin
                    state <= RESPOND;
                    bvalid <= serving_write;
                    rvalid <= !serving_write;
                end
            end
            default: begin
                if (finish) begin
                    state <= IDLE;
                    bvalid <= 1'b0;
                    rvalid <= 1'b0;
                    if (serving_write) begin
                        aw_full <= 1'b0;
                        w_full <= 1'b0;
                    end else begin
                        ar_full <= 1'b0;
                    end
                end
            end
        endcase
    end
end

// response
always @(posedge axi_clk) begin
    if (pick) begin
        serving_write <= choose_write;
    end
end

always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
        s_axi_bresp <= OKAY;
        s_axi_rresp <= OKAY;
    end else if (answer_now) begin
        s_axi_bresp <= refused ? SLVERR : OKAY;
        s_axi_rresp <= refused ? SLVERR : OKAY;
    end else if (clk_answer) begin
        s_axi_bresp <= clk_ready ? OKAY : SLVERR;
        s_axi_rresp <= clk_ready ? OKAY : SLVERR;
    end
end

always @(posedge axi_clk) begin
    if (answer_now) begin
        s_axi_rdata <= refused || choose_write ? 32'b0 : local_data;
    end else if (clk_answer) begin
        s_axi_rdata <= clk_ready && !serving_write ? response_data : 32'b0;
    end
end

// request to the clk domain
// while either domain is in reset the toggle follows what the bridge has
// accepted, so neither side sees a request that the other did not make.
always @(posedge axi_clk) begin
    if (!clk_ready) begin
        request_toggle <= 1'b0;
    end else if (!axi_rst_n) begin
        request_toggle <= accept_toggle;
    end else if (send) begin
        request_toggle <= !request_toggle;
    end
end

always @(posedge axi_clk) begin
    if (send) begin
        access_write <= choose_write;
        access_address <= address;
        access_wdata <= w_data;
    end
end

endmodule
