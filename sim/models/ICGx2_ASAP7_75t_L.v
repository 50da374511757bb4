// Integrated clock gate model

module ICGx2_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    // latch the enable while CLK is low
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
