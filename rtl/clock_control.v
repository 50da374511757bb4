// Clock and reset control

module clock_control (
    input  wire clk,
    input  wire rst_n,
    input  wire ctrl_rst_n,
    input  wire ctrl_phase,
    input  wire scan_en,
    input  wire dsp_active,
    input  wire post_active,
    output wire ctrl_clk,
    output wire dsp_clk,
    output wire post_clk,
    output reg  rst_sync_n,
    output reg  ctrl_rst_sync_n
);

    reg ctrl_phase_q;

    // register the phase and the core reset
    always @(posedge clk) begin
        ctrl_phase_q <= ctrl_phase;
        rst_sync_n <= rst_n;
    end

    // control clock
    clock_gate u_ctrl_gate (
        .clk       (clk),
        .enable    (ctrl_phase_q),
        .scan_en   (scan_en),
        .gated_clk (ctrl_clk)
    );

    // register the control reset on its own clock
    always @(posedge ctrl_clk) begin
        ctrl_rst_sync_n <= ctrl_rst_n;
    end

    // Hold the unit gates open during the core reset, because every flip-flop
    // behind them has a synchronous reset.
    wire dsp_enable = dsp_active | ~rst_sync_n;
    wire post_enable = post_active | ~rst_sync_n;

    clock_gate u_dsp_gate (
        .clk       (clk),
        .enable    (dsp_enable),
        .scan_en   (scan_en),
        .gated_clk (dsp_clk)
    );

    clock_gate u_post_gate (
        .clk       (clk),
        .enable    (post_enable),
        .scan_en   (scan_en),
        .gated_clk (post_clk)
    );

endmodule
