// Clock gate wrapper

module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    ICGx2_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
