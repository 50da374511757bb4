// Timing loop

module timing_loop (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire        gate_rise,
    input  wire        gate_q,
    input  wire [7:0]  cfg_kp,
    input  wire [7:0]  cfg_ki,
    input  wire [23:0] cfg_freq_init,
    input  wire [7:0]  eq_out0,
    input  wire [7:0]  eq_out1,
    input  wire        eq_valid0,
    input  wire        eq_valid1,
    // The loop decides by sign, so the slicer decisions are not used here. The
    // ports stay until the lane top drops their connections.
    input  wire [1:0]  decision0,
    input  wire [1:0]  decision1,
    input  wire        loop_hold,
    output reg  [47:0] coef,
    output reg         skip,
    output wire        loop_update
);

    reg  [7:0]  last_symbol;
    reg  [9:0]  mm_error;
    reg  [7:0]  kp;
    reg  [7:0]  ki;
    reg  [17:0] prop_product;
    reg  [17:0] int_product;
    reg  [23:0] integrator;
    reg  [19:0] phase_step;
    reg  [19:0] phase;
    reg         wrap;

    // scale y by a sign decision, +1 for zero and above
    function [9:0] scaled;
        input [7:0] symbol;
        input       negative;
        begin
            if (negative) begin
                scaled = 10'd0 - {{2{symbol[7]}}, symbol};
            end else begin
                scaled = {{2{symbol[7]}}, symbol};
            end
        end
    endfunction

    // form the Mueller-Muller error, lane 1 after a valid lane 0
    wire [7:0] previous_symbol1 = eq_valid0 ? eq_out0 : last_symbol;
    wire [9:0] error0 = scaled(last_symbol, eq_out0[7]) - scaled(eq_out0, last_symbol[7]);
    wire [9:0] error1 = scaled(previous_symbol1, eq_out1[7]) - scaled(eq_out1, previous_symbol1[7]);
    wire [9:0] mm_next = (eq_valid0 ? error0 : 10'd0) + (eq_valid1 ? error1 : 10'd0);

    // multiply by the loop gains
    wire signed [9:0]  error_value = mm_error;
    wire signed [7:0]  kp_value = kp;
    wire signed [7:0]  ki_value = ki;
    wire signed [17:0] prop_next = error_value * kp_value;
    wire signed [17:0] int_next = error_value * ki_value;

    // sum the PI paths and integrate
    wire signed [24:0] integrator_sum = {integrator[23], integrator} + {{7{int_product[17]}}, int_product};
    wire               integrator_high = integrator_sum[24:23] == 2'b01;
    wire               integrator_low = integrator_sum[24:23] == 2'b10;
    wire [23:0]        integrator_next = integrator_high ? 24'h7FFFFF : (integrator_low ? 24'h800000 : integrator_sum[23:0]);
    wire signed [20:0] step_sum = {{3{prop_product[17]}}, prop_product} + {integrator[23], integrator[23:4]};
    wire               step_high = step_sum[20:19] == 2'b01;
    wire               step_low = step_sum[20:19] == 2'b10;
    wire [19:0]        step_next = step_high ? 20'h7FFFF : (step_low ? 20'h80000 : step_sum[19:0]);

    // accumulate the phase, clamp at 0, wrap at one sample
    wire [21:0] phase_sum = {2'b00, phase} + {{2{phase_step[19]}}, phase_step};
    wire        phase_negative = phase_sum[21];
    wire        phase_over = ~phase_sum[21] & phase_sum[20];

    // select coefficients, centre phase at the gate rise and in reset
    wire [4:0]  phase_index = (gate_rise || !rst_sync_n) ? 5'd16 : phase[19:15];
    wire [47:0] coef_select;
    wire        skip_select = gate_rise ? 1'b0 : wrap;

    interp_coef_rom u_coef_rom (
        .phase_index  (phase_index),
        .coefficients (coef_select)
    );

    assign loop_update = (coef_select != coef) || (skip_select != skip);

    // register the error at edge 8
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            mm_error <= 10'd0;
            last_symbol <= 8'd0;
        end else begin
            mm_error <= loop_hold ? 10'd0 : mm_next;
            if (gate_rise) begin
                last_symbol <= 8'd0;
            end else if (eq_valid1) begin
                last_symbol <= eq_out1;
            end else if (eq_valid0) begin
                last_symbol <= eq_out0;
            end
        end
    end

    // register products, integrator and step
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            prop_product <= 18'd0;
            int_product <= 18'd0;
            integrator <= 24'd0;
            phase_step <= 20'd0;
        end else begin
            prop_product <= prop_next;
            int_product <= int_next;
            integrator <= gate_rise ? cfg_freq_init : integrator_next;
            phase_step <= step_next;
        end
    end

    // Hold the phase while the gate is low, so that an idle lane keeps its state
    // whether or not its clock gate is open.
    always @(posedge clk) begin
        if (!rst_sync_n || gate_rise) begin
            phase <= 20'h80000;
            wrap <= 1'b0;
        end else if (!gate_q) begin
            wrap <= 1'b0;
        end else if (phase_negative) begin
            phase <= 20'd0;
            wrap <= 1'b0;
        end else begin
            phase <= phase_sum[19:0];
            wrap <= phase_over;
        end
    end

    // load coefficients and skip
    always @(posedge clk) begin
        coef <= coef_select;
        if (!rst_sync_n) begin
            skip <= 1'b0;
        end else begin
            skip <= skip_select;
        end
    end

    // latch loop gains at the gate rise
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            kp <= 8'd0;
            ki <= 8'd0;
        end else if (gate_rise) begin
            kp <= cfg_kp;
            ki <= cfg_ki;
        end
    end

endmodule
