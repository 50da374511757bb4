// Loop front end unit testbench

`timescale 1ns/1ps

module front_end_tb;

    parameter EQ_TAPS = 10;
    parameter DEPTH = 32768;

    reg          clk;
    reg  [255:0] stimulus [0:DEPTH-1];
    reg  [319:0] expected [0:DEPTH-1];
    reg  [511:0] internal [0:DEPTH-1];
    reg  [1023:0] internal_file;
    reg  [255:0] drive;
    reg  [1023:0] stimulus_file;
    reg  [1023:0] expected_file;
    integer      cycles;
    integer      cycle;
    integer      errors;

    // stimulus fields, LSB first
    wire         rst_sync_n = drive[0];
    wire [11:0]  adc_data = drive[12:1];
    wire         adc_servo_gate = drive[13];
    wire [15:0]  cfg_gain = drive[29:14];
    wire [2:0]   cfg_shift = drive[32:30];
    wire [7:0]   cfg_kp = drive[40:33];
    wire [7:0]   cfg_ki = drive[48:41];
    wire [23:0]  cfg_freq_init = drive[72:49];
    wire [1:0]   cfg_lms_shift = drive[74:73];
    wire         cfg_lms_allowed = drive[75];
    wire [5:0]   cfg_probe_threshold = drive[81:76];
    wire         cfg_probe_arm = drive[82];
    wire         tap_load = drive[83];
    wire [127:0] tap_word = drive[211:84];
    wire         lms_enable = drive[212];
    wire         loop_hold = drive[213];

    wire [11:0]  sample_q;
    wire [11:0]  sample_d1;
    wire [11:0]  sample_d2;
    wire [5:0]   sample_d3_late;
    wire         gate_q;
    wire         gate_d;
    wire         gate_rise;
    wire         gate_fall;
    wire [7:0]   probe_count;
    wire         probe_done;
    wire [15:0]  interp0;
    wire [15:0]  interp1;
    wire         interp_valid0;
    wire         interp_valid1;
    wire [7:0]   gain_out0;
    wire [7:0]   gain_out1;
    wire         gain_valid0;
    wire         gain_valid1;
    wire [7:0]   eq_out0;
    wire [7:0]   eq_out1;
    wire         eq_valid0;
    wire         eq_valid1;
    wire [1:0]   decision0;
    wire [1:0]   decision1;
    wire [119:0] taps_flat;
    wire [47:0]  coef;
    wire         skip;
    wire         loop_update;

    front_end_chain #(
        .EQ_TAPS (EQ_TAPS)
    ) u_chain (
        .clk                 (clk),
        .rst_sync_n          (rst_sync_n),
        .adc_data            (adc_data),
        .adc_servo_gate      (adc_servo_gate),
        .cfg_gain            (cfg_gain),
        .cfg_shift           (cfg_shift),
        .cfg_kp              (cfg_kp),
        .cfg_ki              (cfg_ki),
        .cfg_freq_init       (cfg_freq_init),
        .cfg_lms_shift       (cfg_lms_shift),
        .cfg_lms_allowed     (cfg_lms_allowed),
        .cfg_probe_threshold (cfg_probe_threshold),
        .cfg_probe_arm       (cfg_probe_arm),
        .tap_load            (tap_load),
        .tap_word            (tap_word),
        .lms_enable          (lms_enable),
        .loop_hold           (loop_hold),
        .sample_q            (sample_q),
        .sample_d1           (sample_d1),
        .sample_d2           (sample_d2),
        .sample_d3_late      (sample_d3_late),
        .gate_q              (gate_q),
        .gate_d              (gate_d),
        .gate_rise           (gate_rise),
        .gate_fall           (gate_fall),
        .probe_count         (probe_count),
        .probe_done          (probe_done),
        .interp0             (interp0),
        .interp1             (interp1),
        .interp_valid0       (interp_valid0),
        .interp_valid1       (interp_valid1),
        .gain_out0           (gain_out0),
        .gain_out1           (gain_out1),
        .gain_valid0         (gain_valid0),
        .gain_valid1         (gain_valid1),
        .eq_out0             (eq_out0),
        .eq_out1             (eq_out1),
        .eq_valid0           (eq_valid0),
        .eq_valid1           (eq_valid1),
        .decision0           (decision0),
        .decision1           (decision1),
        .taps_flat           (taps_flat),
        .coef                (coef),
        .skip                (skip),
        .loop_update         (loop_update)
    );

    // observed outputs, LSB first in the same order as run.py
    wire [319:0] observed = {
        20'd0,
        loop_update, skip, coef,
        taps_flat, decision1, decision0, eq_valid1, eq_valid0, eq_out1, eq_out0,
        gain_valid1, gain_valid0, gain_out1, gain_out0,
        interp_valid1, interp_valid0, interp1, interp0,
        probe_done, probe_count, gate_fall, gate_rise, gate_d, gate_q,
        sample_d3_late, sample_d2, sample_d1, sample_q
    };

    // registers that the ports do not show, in the same order as run.py
    wire [103:0] window_padded = u_chain.u_equalizer.window;
    wire [12:0]  data_sign_padded = u_chain.u_equalizer.data_sign;
    wire [511:0] registers = {
        52'd0,
        u_chain.u_timing_loop.last_symbol, u_chain.u_timing_loop.wrap, u_chain.u_timing_loop.phase,
        u_chain.u_timing_loop.phase_step, u_chain.u_timing_loop.integrator,
        u_chain.u_timing_loop.int_product, u_chain.u_timing_loop.prop_product,
        u_chain.u_timing_loop.mm_error,
        u_chain.u_equalizer.lms_valid, data_sign_padded, u_chain.u_equalizer.error_sign,
        u_chain.u_equalizer.eq_carry, u_chain.u_equalizer.eq_sum, window_padded,
        u_chain.u_gain_stage.gain_carry, u_chain.u_gain_stage.gain_sum
    };

    always #5 clk = ~clk;

    initial begin
        clk = 1'b0;
        drive = 256'd0;
        errors = 0;
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file) || !$value$plusargs("internal=%s", internal_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("FAIL missing +stimulus, +expected, +internal or +cycles");
            $finish;
        end
        $readmemh(stimulus_file, stimulus, 0, cycles - 1);
        $readmemh(expected_file, expected, 0, cycles - 1);
        $readmemh(internal_file, internal, 0, cycles - 1);

        // apply after each edge, compare just before the next
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            drive = stimulus[cycle];
            #4;
            // The sample and datapath registers have no reset, so skip the cycles
            // in which they still hold unknown values from power-up.
            if (cycle >= 16 && (observed !== expected[cycle] || registers !== internal[cycle])) begin
                errors = errors + 1;
                if (errors <= 10 && observed !== expected[cycle]) begin
                    $display("MISMATCH %0d %h %h", cycle, observed, expected[cycle]);
                end
                if (errors <= 10 && registers !== internal[cycle]) begin
                    $display("MISMATCH_REGISTERS %0d %h %h", cycle, registers, internal[cycle]);
                end
            end
            if (cycle % 1000 == 999) begin
                $display("cycle %0d, %0d mismatches", cycle + 1, errors);
            end
            @(posedge clk);
            #1;
        end

        if (errors == 0) begin
            $display("PASS %0d cycles", cycles);
        end else begin
            $display("FAIL %0d mismatching cycles", errors);
        end
        $finish;
    end

endmodule
