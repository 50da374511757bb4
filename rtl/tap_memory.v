// Tap memory wrapper

module tap_memory (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         dp_req,
    input  wire         dp_we,
    input  wire [7:0]   dp_addr,
    input  wire [127:0] dp_wdata,
    output reg  [127:0] dp_rdata,
    output reg          dp_rvalid,
    input  wire         bridge_req,
    input  wire         bridge_we,
    input  wire [7:0]   bridge_addr,
    input  wire [127:0] bridge_wdata,
    output wire         bridge_grant,
    output wire [127:0] bridge_rdata,
    output reg          bridge_rvalid
);

    reg          ce_q;
    reg          we_q;
    reg  [7:0]   addr_q;
    reg  [127:0] wd_q;
    reg          dp_read_q;
    reg          bridge_read_q;
    reg          dp_access_q;
    wire [127:0] rd_out;

    // datapath first
    assign bridge_grant = bridge_req & ~dp_req;

    // register the request at the pins
    always @(posedge clk) begin
        ce_q <= dp_req | bridge_req;
        we_q <= dp_req ? dp_we : bridge_we;
        dp_read_q <= dp_req & ~dp_we;
        bridge_read_q <= bridge_grant & ~bridge_we;
        if (dp_req) begin
            addr_q <= dp_addr;
            wd_q <= dp_wdata;
        end else if (bridge_req) begin
            addr_q <= bridge_addr;
            wd_q <= bridge_wdata;
        end
    end

    // both halves of one word
    fakeram_256x64 u_tap0 (
        .clk     (clk),
        .ce_in   (ce_q & ~scan_en),
        .we_in   (we_q),
        .addr_in (addr_q),
        .wd_in   (wd_q[63:0]),
        .rd_out  (rd_out[63:0])
    );

    fakeram_256x64 u_tap1 (
        .clk     (clk),
        .ce_in   (ce_q & ~scan_en),
        .we_in   (we_q),
        .addr_in (addr_q),
        .wd_in   (wd_q[127:64]),
        .rd_out  (rd_out[127:64])
    );

    // mark the cycle with read data
    always @(posedge clk) begin
        dp_access_q <= dp_read_q;
        bridge_rvalid <= bridge_read_q;
        dp_rvalid <= dp_access_q;
    end

    // capture datapath reads
    always @(posedge clk) begin
        if (dp_access_q)
            dp_rdata <= rd_out;
    end

    assign bridge_rdata = rd_out;

endmodule
