// Loop front end chain for unit tests

module front_end_chain #(
    parameter EQ_TAPS = 10
) (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire [11:0]  adc_data,
    input  wire         adc_servo_gate,
    input  wire [15:0]  cfg_gain,
    input  wire [2:0]   cfg_shift,
    input  wire [7:0]   cfg_kp,
    input  wire [7:0]   cfg_ki,
    input  wire [23:0]  cfg_freq_init,
    input  wire [1:0]   cfg_lms_shift,
    input  wire         cfg_lms_allowed,
    input  wire [5:0]   cfg_probe_threshold,
    input  wire         cfg_probe_arm,
    input  wire         tap_load,
    input  wire [127:0] tap_word,
    input  wire         lms_enable,
    input  wire         loop_hold,
    output wire [11:0]  sample_q,
    output wire [11:0]  sample_d1,
    output wire [11:0]  sample_d2,
    output wire [5:0]   sample_d3_late,
    output wire         gate_q,
    output wire         gate_d,
    output wire         gate_rise,
    output wire         gate_fall,
    output wire [7:0]   probe_count,
    output wire         probe_done,
    output wire [15:0]  interp0,
    output wire [15:0]  interp1,
    output wire         interp_valid0,
    output wire         interp_valid1,
    output wire [7:0]   gain_out0,
    output wire [7:0]   gain_out1,
    output wire         gain_valid0,
    output wire         gain_valid1,
    output wire [7:0]   eq_out0,
    output wire [7:0]   eq_out1,
    output wire         eq_valid0,
    output wire         eq_valid1,
    output wire [1:0]   decision0,
    output wire [1:0]   decision1,
    output wire [119:0] taps_flat,
    output wire [47:0]  coef,
    output wire         skip,
    output wire         loop_update
);

    adc_capture u_adc_capture (
        .clk                 (clk),
        .rst_sync_n          (rst_sync_n),
        .adc_data            (adc_data),
        .adc_servo_gate      (adc_servo_gate),
        .cfg_probe_arm       (cfg_probe_arm),
        .cfg_probe_threshold (cfg_probe_threshold),
        .loop_update         (loop_update),
        .sample_q            (sample_q),
        .sample_d1           (sample_d1),
        .sample_d2           (sample_d2),
        .sample_d3_late      (sample_d3_late),
        .gate_q              (gate_q),
        .gate_d              (gate_d),
        .gate_rise           (gate_rise),
        .gate_fall           (gate_fall),
        .probe_count         (probe_count),
        .probe_done          (probe_done)
    );

    interpolator u_interpolator (
        .clk            (clk),
        .rst_sync_n     (rst_sync_n),
        .sample_q       (sample_q),
        .sample_d1      (sample_d1),
        .sample_d2      (sample_d2),
        .sample_d3_late (sample_d3_late),
        .gate_q         (gate_q),
        .gate_d         (gate_d),
        .coef           (coef),
        .skip           (skip),
        .interp0        (interp0),
        .interp1        (interp1),
        .interp_valid0  (interp_valid0),
        .interp_valid1  (interp_valid1)
    );

    gain_stage u_gain_stage (
        .clk           (clk),
        .rst_sync_n    (rst_sync_n),
        .gate_rise     (gate_rise),
        .cfg_gain      (cfg_gain),
        .cfg_shift     (cfg_shift),
        .interp0       (interp0),
        .interp1       (interp1),
        .interp_valid0 (interp_valid0),
        .interp_valid1 (interp_valid1),
        .gain_out0     (gain_out0),
        .gain_out1     (gain_out1),
        .gain_valid0   (gain_valid0),
        .gain_valid1   (gain_valid1)
    );

    equalizer #(
        .EQ_TAPS (EQ_TAPS)
    ) u_equalizer (
        .clk             (clk),
        .rst_sync_n      (rst_sync_n),
        .gate_rise       (gate_rise),
        .cfg_lms_shift   (cfg_lms_shift),
        .cfg_lms_allowed (cfg_lms_allowed),
        .gain_out0       (gain_out0),
        .gain_out1       (gain_out1),
        .gain_valid0     (gain_valid0),
        .gain_valid1     (gain_valid1),
        .tap_load        (tap_load),
        .tap_word        (tap_word),
        .lms_enable      (lms_enable),
        .eq_out0         (eq_out0),
        .eq_out1         (eq_out1),
        .eq_valid0       (eq_valid0),
        .eq_valid1       (eq_valid1),
        .decision0       (decision0),
        .decision1       (decision1),
        .taps_flat       (taps_flat)
    );

    timing_loop u_timing_loop (
        .clk           (clk),
        .rst_sync_n    (rst_sync_n),
        .gate_rise     (gate_rise),
        .gate_q        (gate_q),
        .cfg_kp        (cfg_kp),
        .cfg_ki        (cfg_ki),
        .cfg_freq_init (cfg_freq_init),
        .eq_out0       (eq_out0),
        .eq_out1       (eq_out1),
        .eq_valid0     (eq_valid0),
        .eq_valid1     (eq_valid1),
        .decision0     (decision0),
        .decision1     (decision1),
        .loop_hold     (loop_hold),
        .coef          (coef),
        .skip          (skip),
        .loop_update   (loop_update)
    );

endmodule
