// AXI4-Lite slave

module axi_lite_slave (
    input  wire        ctrl_clk,
    input  wire        ctrl_rst_sync_n,
    input  wire [15:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output reg         s_axi_wready,
    output reg  [1:0]  s_axi_bresp,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [15:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [15:0] access_addr,
    output reg  [31:0] access_wdata,
    output reg  [3:0]  access_wstrb,
    output wire        reg_write,
    input  wire [31:0] reg_rdata,
    output wire        window_read,
    output wire        window_write,
    input  wire        read_wait,
    input  wire        write_wait,
    input  wire        window_ready,
    input  wire        window_done,
    input  wire [31:0] window_rdata
);

    localparam [2:0] IDLE       = 3'd0;
    localparam [2:0] READ_ADDR  = 3'd1;
    localparam [2:0] READ_WAIT  = 3'd2;
    localparam [2:0] READ_RESP  = 3'd3;
    localparam [2:0] WRITE_DATA = 3'd4;
    localparam [2:0] WRITE_EXEC = 3'd5;
    localparam [2:0] WRITE_WAIT = 3'd6;
    localparam [2:0] WRITE_RESP = 3'd7;

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    reg [2:0] state;

    // classify the incoming addresses
    wire ar_window = s_axi_araddr[15:12] >= 4'h1 && s_axi_araddr[15:12] <= 4'h4;
    wire aw_window = s_axi_awaddr[15:12] >= 4'h1 && s_axi_awaddr[15:12] <= 4'h4;
    wire take_read = s_axi_arvalid && (!ar_window || window_ready);
    wire take_write = s_axi_awvalid && (!aw_window || window_ready);

    // classify the accepted address
    wire is_register = access_addr[15:7] == 9'd0 && access_addr[6:2] <= 5'd16;
    wire is_window = access_addr[15:12] >= 4'h1 && access_addr[15:12] <= 4'h4;
    wire is_log = access_addr[15:12] == 4'h4;
    wire is_rro = access_addr[15:13] == 3'b001;
    wire read_error = !is_register && !is_window;
    wire write_error = (!is_register && !is_window) || is_log || (is_rro && access_wstrb != 4'hF);

    // strobes to the register file and the bridge
    assign reg_write = state == WRITE_EXEC && is_register;
    assign window_read = state == READ_ADDR && is_window;
    assign window_write = state == WRITE_EXEC && is_window && !write_error;

    always @(posedge ctrl_clk) begin
        if (!ctrl_rst_sync_n) begin
            state <= IDLE;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= OKAY;
            s_axi_rvalid <= 1'b0;
            s_axi_rresp <= OKAY;
            s_axi_rdata <= 32'd0;
            access_addr <= 16'd0;
        end else begin
            case (state)
                // the read goes first
                IDLE: begin
                    if (take_read) begin
                        s_axi_arready <= 1'b1;
                        access_addr <= s_axi_araddr;
                        state <= READ_ADDR;
                    end else if (take_write) begin
                        s_axi_awready <= 1'b1;
                        s_axi_wready <= 1'b1;
                        access_addr <= s_axi_awaddr;
                        state <= WRITE_DATA;
                    end
                end

                // address handshake, then answer or wait for the SRAM
                READ_ADDR: begin
                    s_axi_arready <= 1'b0;
                    if (is_window && read_wait) begin
                        state <= READ_WAIT;
                    end else begin
                        s_axi_rvalid <= 1'b1;
                        s_axi_rresp <= read_error ? SLVERR : OKAY;
                        s_axi_rdata <= read_error ? 32'd0 : (is_window ? window_rdata : reg_rdata);
                        state <= READ_RESP;
                    end
                end

                READ_WAIT: begin
                    if (window_done) begin
                        s_axi_rvalid <= 1'b1;
                        s_axi_rresp <= OKAY;
                        s_axi_rdata <= window_rdata;
                        state <= READ_RESP;
                    end
                end

                READ_RESP: begin
                    if (s_axi_rready) begin
                        s_axi_rvalid <= 1'b0;
                        state <= IDLE;
                    end
                end

                // address handshake, then wait for the data beat
                WRITE_DATA: begin
                    s_axi_awready <= 1'b0;
                    if (s_axi_wvalid && s_axi_wready) begin
                        s_axi_wready <= 1'b0;
                        state <= WRITE_EXEC;
                    end
                end

                WRITE_EXEC: begin
                    if (is_window && !write_error && write_wait) begin
                        state <= WRITE_WAIT;
                    end else begin
                        s_axi_bvalid <= 1'b1;
                        s_axi_bresp <= write_error ? SLVERR : OKAY;
                        state <= WRITE_RESP;
                    end
                end

                WRITE_WAIT: begin
                    if (window_done) begin
                        s_axi_bvalid <= 1'b1;
                        s_axi_bresp <= OKAY;
                        state <= WRITE_RESP;
                    end
                end

                WRITE_RESP: begin
                    if (s_axi_bready) begin
                        s_axi_bvalid <= 1'b0;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // capture the data beat
    always @(posedge ctrl_clk) begin
        if (s_axi_wvalid && s_axi_wready) begin
            access_wdata <= s_axi_wdata;
            access_wstrb <= s_axi_wstrb;
        end
    end

endmodule
