// AXI memory window bridge

module memory_bridge (
    input  wire         clk,
    input  wire         ctrl_clk,
    input  wire         ctrl_rst_sync_n,
    input  wire         rst_sync_n,
    input  wire [15:0]  access_addr,
    input  wire [31:0]  access_wdata,
    input  wire [3:0]   access_wstrb,
    input  wire         window_read,
    input  wire         window_write,
    output wire         read_wait,
    output wire         write_wait,
    output wire         window_ready,
    output wire         window_done,
    output reg  [31:0]  window_rdata,
    input  wire [38:0]  rro_diag,
    output wire         diag_clear,
    output wire [31:0]  rro_data,
    input  wire [6:0]   rro_check,
    output wire         tap_req,
    output wire         tap_we,
    output wire [7:0]   tap_addr,
    output wire [127:0] tap_wdata,
    input  wire         tap_grant,
    input  wire [127:0] tap_rdata,
    input  wire         tap_rvalid,
    output wire         rro_req,
    output wire         rro_we,
    output wire [10:0]  rro_addr,
    output wire [38:0]  rro_wdata,
    input  wire         rro_grant,
    input  wire [38:0]  rro_rdata,
    input  wire         rro_rvalid,
    output wire         log_req,
    output wire [8:0]   log_addr,
    input  wire         log_grant,
    input  wire [63:0]  log_rdata,
    input  wire         log_rvalid
);

    reg          core_reset_q;
    reg          req_q;
    reg          req_write_q;
    reg  [127:0] staging_q;
    reg          ctrl_reset_core_q;
    reg          request_q;
    reg          wait_q;
    reg          done_q;
    reg  [127:0] tap_hold_q;
    reg  [63:0]  log_hold_q;
    reg  [31:0]  rro_read_q;

    // decode the window and the part
    wire       is_tap = access_addr[15:12] == 4'h1;
    wire       is_rro = access_addr[15:13] == 3'b001;
    wire       is_log = access_addr[15:12] == 4'h4;
    wire [1:0] tap_part = access_addr[3:2];
    wire       log_part = access_addr[2];

    assign read_wait = is_rro | (is_tap & tap_part == 2'd0) | (is_log & ~log_part);
    assign write_wait = is_rro | (is_tap & tap_part == 2'd3);

    // control side
    wire core_busy = request_q | wait_q | done_q;
    wire start = (window_read & read_wait) | (window_write & write_wait);

    assign window_ready = ~core_reset_q & ~req_q & ~core_busy;
    assign window_done = req_q & done_q;
    assign diag_clear = window_done & req_write_q & is_rro;

    // see the core reset one control edge late
    always @(posedge ctrl_clk) begin
        core_reset_q <= ~rst_sync_n;
    end

    // hold the request level until done
    always @(posedge ctrl_clk) begin
        if (!ctrl_rst_sync_n) begin
            req_q <= 1'b0;
            req_write_q <= 1'b0;
        end else if (start) begin
            req_q <= 1'b1;
            req_write_q <= window_write;
        end else if (window_done) begin
            req_q <= 1'b0;
        end
    end

    // merge the strobed bytes into the tap staging word
    wire [31:0] byte_mask = {{8{access_wstrb[3]}}, {8{access_wstrb[2]}}, {8{access_wstrb[1]}}, {8{access_wstrb[0]}}};
    reg  [31:0] staging_part;
    wire [31:0] staging_merged = (staging_part & ~byte_mask) | (access_wdata & byte_mask);

    always @(*) begin
        case (tap_part)
            2'd0: staging_part = staging_q[31:0];
            2'd1: staging_part = staging_q[63:32];
            2'd2: staging_part = staging_q[95:64];
            default: staging_part = staging_q[127:96];
        endcase
    end

    always @(posedge ctrl_clk) begin
        if (!ctrl_rst_sync_n) begin
            staging_q <= 128'd0;
        end else if (window_write & is_tap) begin
            case (tap_part)
                2'd0: staging_q[31:0] <= staging_merged;
                2'd1: staging_q[63:32] <= staging_merged;
                2'd2: staging_q[95:64] <= staging_merged;
                default: staging_q[127:96] <= staging_merged;
            endcase
        end
    end

    // read data for the slave
    reg [31:0] tap_hold_part;

    always @(*) begin
        case (tap_part)
            2'd0: tap_hold_part = tap_hold_q[31:0];
            2'd1: tap_hold_part = tap_hold_q[63:32];
            2'd2: tap_hold_part = tap_hold_q[95:64];
            default: tap_hold_part = tap_hold_q[127:96];
        endcase
    end

    always @(*) begin
        if (is_rro)
            window_rdata = rro_read_q;
        else if (is_tap)
            window_rdata = tap_hold_part;
        else
            window_rdata = log_part ? log_hold_q[63:32] : log_hold_q[31:0];
    end

    // core side, reset by the control reset alone
    always @(posedge clk) begin
        ctrl_reset_core_q <= ~ctrl_rst_sync_n;
    end

    wire granted = (tap_req & tap_grant) | (rro_req & rro_grant) | (log_req & log_grant);
    wire returned = (is_tap & tap_rvalid) | (is_rro & rro_rvalid) | (is_log & log_rvalid);

    always @(posedge clk) begin
        if (ctrl_reset_core_q) begin
            request_q <= 1'b0;
            wait_q <= 1'b0;
            done_q <= 1'b0;
        end else if (request_q) begin
            if (granted) begin
                request_q <= 1'b0;
                wait_q <= ~req_write_q;
                done_q <= req_write_q;
            end
        end else if (wait_q) begin
            if (returned) begin
                wait_q <= 1'b0;
                done_q <= 1'b1;
            end
        end else if (done_q) begin
            if (!req_q)
                done_q <= 1'b0;
        end else if (req_q) begin
            request_q <= 1'b1;
        end
    end

    // capture the read word
    wire capture = wait_q & returned;

    always @(posedge clk) begin
        if (ctrl_reset_core_q) begin
            tap_hold_q <= 128'd0;
            log_hold_q <= 64'd0;
            rro_read_q <= 32'd0;
        end else if (capture) begin
            if (is_tap)
                tap_hold_q <= tap_rdata;
            if (is_log)
                log_hold_q <= log_rdata;
            if (is_rro)
                rro_read_q <= rro_rdata[31:0];
        end
    end

    // SRAM requests
    assign tap_req = request_q & is_tap;
    assign tap_we = req_write_q;
    assign tap_addr = access_addr[11:4];
    assign tap_wdata = staging_q;

    assign rro_data = access_wdata;
    assign rro_req = request_q & is_rro;
    assign rro_we = req_write_q;
    assign rro_addr = access_addr[12:2];
    assign rro_wdata = {rro_check ^ rro_diag[38:32], access_wdata ^ rro_diag[31:0]};

    assign log_req = request_q & is_log;
    assign log_addr = access_addr[11:3];

endmodule
