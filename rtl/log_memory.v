// Log memory wrapper

module log_memory (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        dp_req,
    input  wire [8:0]  dp_addr,
    input  wire [63:0] dp_wdata,
    input  wire        bridge_req,
    input  wire [8:0]  bridge_addr,
    output wire        bridge_grant,
    output wire [63:0] bridge_rdata,
    output reg         bridge_rvalid
);

    reg         ce0_q;
    reg         ce1_q;
    reg         we0_q;
    reg         we1_q;
    reg  [7:0]  addr0_q;
    reg  [7:0]  addr1_q;
    reg  [63:0] wd_q;
    reg         bridge_read_q;
    reg         bridge_high_q;
    reg         bridge_select_q;
    wire [63:0] rd_out0;
    wire [63:0] rd_out1;

    // The datapath only writes and the bridge only reads, and u_log1 holds
    // wedges 256 to 511, so a read of one macro need not wait for a write of
    // the other.
    wire dp_high = dp_addr[8];
    wire bridge_high = bridge_addr[8];
    assign bridge_grant = bridge_req & ~(dp_req & (dp_high == bridge_high));

    wire bridge_read0 = bridge_grant & ~bridge_high;
    wire bridge_read1 = bridge_grant & bridge_high;
    wire dp_write0 = dp_req & ~dp_high;
    wire dp_write1 = dp_req & dp_high;

    // register the requests at the pins
    always @(posedge clk) begin
        ce0_q <= dp_write0 | bridge_read0;
        ce1_q <= dp_write1 | bridge_read1;
        we0_q <= dp_write0;
        we1_q <= dp_write1;
        bridge_read_q <= bridge_grant;
        bridge_high_q <= bridge_high;
        if (dp_write0)
            addr0_q <= dp_addr[7:0];
        else if (bridge_read0)
            addr0_q <= bridge_addr[7:0];
        if (dp_write1)
            addr1_q <= dp_addr[7:0];
        else if (bridge_read1)
            addr1_q <= bridge_addr[7:0];
        if (dp_req)
            wd_q <= dp_wdata;
    end

    // wedges 0 to 255
    fakeram_256x64 u_log0 (
        .clk     (clk),
        .ce_in   (ce0_q & ~scan_en),
        .we_in   (we0_q),
        .addr_in (addr0_q),
        .wd_in   (wd_q),
        .rd_out  (rd_out0)
    );

    // wedges 256 to 511
    fakeram_256x64 u_log1 (
        .clk     (clk),
        .ce_in   (ce1_q & ~scan_en),
        .we_in   (we1_q),
        .addr_in (addr1_q),
        .wd_in   (wd_q),
        .rd_out  (rd_out1)
    );

    // mark the cycle with read data
    always @(posedge clk) begin
        bridge_rvalid <= bridge_read_q;
        if (bridge_read_q)
            bridge_select_q <= bridge_high_q;
    end

    assign bridge_rdata = bridge_select_q ? rd_out1 : rd_out0;

endmodule
