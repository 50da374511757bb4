// SRAM model 256x64

module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] mem [0:255];

    // read the old word, then write
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in)
                mem[addr_in] <= wd_in;
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
