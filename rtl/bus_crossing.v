// Buffer-DRAM bus crossing

module bus_crossing (
    input  wire         clk,
    input  wire [143:0] fmt_in_data,
    input  wire [143:0] dram_in_data,
    output reg  [143:0] dram_out_data,
    output reg  [143:0] fmt_out_data
);

    reg [143:0] bus_a_stage1;
    reg [143:0] bus_b_stage1;

    // two stages each way, no reset
    always @(posedge clk) begin
        bus_a_stage1 <= fmt_in_data;
        dram_out_data <= bus_a_stage1;
        bus_b_stage1 <= dram_in_data;
        fmt_out_data <= bus_b_stage1;
    end

endmodule
