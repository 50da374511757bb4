// ADC capture and loop probe

module adc_capture (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire [11:0] adc_data,
    input  wire        adc_servo_gate,
    input  wire        cfg_probe_arm,
    input  wire [5:0]  cfg_probe_threshold,
    input  wire        loop_update,
    output reg  [11:0] sample_q,
    output reg  [11:0] sample_d1,
    output reg  [11:0] sample_d2,
    output reg  [5:0]  sample_d3_late,
    output reg         gate_q,
    output reg         gate_d,
    output wire        gate_rise,
    output wire        gate_fall,
    output reg  [7:0]  probe_count,
    output reg         probe_done
);

    reg        probe_armed;
    reg        probe_running;
    reg  [5:0] probe_threshold;

    // measure the newest pair
    wire [5:0] early = sample_q[5:0];
    wire [5:0] late = sample_q[11:6];
    wire [6:0] early_magnitude = early[5] ? 7'd0 - {early[5], early} : {1'b0, early};
    wire [6:0] late_magnitude = late[5] ? 7'd0 - {late[5], late} : {1'b0, late};
    wire       probe_hit = early_magnitude >= {1'b0, probe_threshold} || late_magnitude >= {1'b0, probe_threshold};

    assign gate_rise = gate_q & ~gate_d;
    assign gate_fall = ~gate_q & gate_d;

    // shift the sample delay line
    always @(posedge clk) begin
        sample_q <= adc_data;
        sample_d1 <= sample_q;
        sample_d2 <= sample_d1;
        sample_d3_late <= sample_d2[11:6];
    end

    // Reset both gate flops to 1, so that a gate already high when the reset ends
    // gives no gate rise and the lane waits for the next wedge.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            gate_q <= 1'b1;
            gate_d <= 1'b1;
        end else begin
            gate_q <= adc_servo_gate;
            gate_d <= gate_q;
        end
    end

    // count the loop probe
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            probe_armed <= 1'b0;
            probe_running <= 1'b0;
            probe_done <= 1'b0;
            probe_count <= 8'd0;
            probe_threshold <= 6'd0;
        end else if (cfg_probe_arm) begin
            probe_armed <= 1'b1;
            probe_running <= 1'b0;
            probe_done <= 1'b0;
            probe_count <= 8'd0;
            probe_threshold <= cfg_probe_threshold;
        end else if (probe_armed && probe_hit) begin
            probe_armed <= 1'b0;
            probe_running <= ~loop_update;
            probe_done <= loop_update;
            probe_count <= 8'd1;
        end else if (probe_running) begin
            if (probe_count != 8'd255) begin
                probe_count <= probe_count + 8'd1;
            end
            if (loop_update) begin
                probe_running <= 1'b0;
                probe_done <= 1'b1;
            end
        end
    end

endmodule
