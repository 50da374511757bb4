// SRAM model 2048x39

module fakeram7_2048x39 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [10:0] addr_in,
    input  wire [38:0] wd_in,
    output reg  [38:0] rd_out
);

    reg [38:0] mem [0:2047];

    // read the old word, then write
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in)
                mem[addr_in] <= wd_in;
        end else begin
            rd_out <= {39{1'bx}};
        end
    end

endmodule
