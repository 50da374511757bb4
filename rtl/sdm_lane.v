// Servo wedge demodulator lane

module sdm_lane #(
    parameter EQ_TAPS = 12
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ctrl_phase,
    input  wire         ctrl_rst_n,
    input  wire [11:0]  adc_data,
    input  wire         adc_servo_gate,
    input  wire [143:0] fmt_in_data,
    output wire [143:0] dram_out_data,
    input  wire [143:0] dram_in_data,
    output wire [143:0] fmt_out_data,
    output wire [95:0]  wedge_data,
    output wire         wedge_valid,
    input  wire         wedge_ready,
    input  wire [15:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [15:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // clocks and resets
    wire ctrl_clk;
    wire dsp_clk;
    wire post_clk;
    wire rst_sync_n;
    wire ctrl_rst_sync_n;
    wire dsp_active;
    wire post_active;

    // configuration
    wire         cfg_lane_enable;
    wire         cfg_rro_enable;
    wire         cfg_log_enable;
    wire         cfg_tap_store_enable;
    wire         cfg_lms_allowed;
    wire [15:0]  cfg_gain;
    wire [2:0]   cfg_shift;
    wire [7:0]   cfg_kp;
    wire [7:0]   cfg_ki;
    wire [23:0]  cfg_freq_init;
    wire [1:0]   cfg_lms_shift;
    wire [3:0]   cfg_np_coef;
    wire [15:0]  cfg_sync_pattern;
    wire [1:0]   cfg_sync_tolerance;
    wire [3:0]   cfg_zone;
    wire [3:0]   cfg_head;
    wire [19:0]  cfg_track_base;
    wire [8:0]   cfg_wedge_next;
    wire         cfg_wedge_pending;
    wire         cfg_probe_arm;
    wire [5:0]   cfg_probe_threshold;
    wire         cfg_rro_corrected_clear;
    wire         cfg_rro_uncorrectable_clear;
    wire         cfg_result_dropped_clear;

    // status
    wire         wedge_next_taken;
    wire         wedge_active;
    wire         wedge_known;
    wire [1:0]   fifo_level;
    wire [15:0]  rro_corrected_count;
    wire [15:0]  rro_uncorrectable_count;
    wire [15:0]  result_dropped_count;
    wire [7:0]   probe_count;
    wire         probe_done;

    // front end
    wire [11:0]  sample_q;
    wire [11:0]  sample_d1;
    wire [11:0]  sample_d2;
    wire [5:0]   sample_d3_late;
    wire         gate_q;
    wire         gate_d;
    wire         gate_rise;
    wire         gate_fall;
    wire         loop_update;
    wire [47:0]  coef;
    wire         skip;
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
    wire         tap_load;
    wire [127:0] tap_word;
    wire         lms_enable;
    wire         loop_hold;

    // detector
    wire [7:0]   pair_y0;
    wire [7:0]   pair_y1;
    wire         pair_valid;
    wire [11:0]  pair_index;
    wire [1:0]   dec_bit;
    wire         dec_valid;
    wire [11:0]  dec_index;
    wire         sync_found;
    wire [11:0]  sync_index;
    wire         id_done;
    wire         id_valid;
    wire [19:0]  track_id;

    // back end
    wire [23:0]  burst_i0;
    wire [23:0]  burst_q0;
    wire [23:0]  burst_i1;
    wire [23:0]  burst_q1;
    wire [23:0]  burst_i2;
    wire [23:0]  burst_q2;
    wire [23:0]  burst_i3;
    wire [23:0]  burst_q3;
    wire         cordic_start;
    wire [23:0]  cordic_in_i;
    wire [23:0]  cordic_in_q;
    wire         cordic_done;
    wire [11:0]  cordic_amplitude;
    wire [11:0]  cordic_phase;
    wire         pes_start;
    wire [11:0]  pes_amp_a;
    wire [11:0]  pes_amp_b;
    wire         pes_done;
    wire [15:0]  pes_value;
    wire         pes_saturated;

    // datapath memory ports
    wire         dp_tap_read;
    wire         dp_tap_write;
    wire [7:0]   dp_tap_addr;
    wire [127:0] dp_tap_wdata;
    wire [127:0] tap_rdata;
    wire         tap_rvalid;
    wire         dp_rro_read;
    wire [10:0]  dp_rro_addr;
    wire [38:0]  rro_rdata;
    wire         rro_rvalid;
    wire         dp_log_write;
    wire [8:0]   dp_log_addr;
    wire [63:0]  dp_log_wdata;

    // control side
    wire [15:0]  access_addr;
    wire [31:0]  access_wdata;
    wire [3:0]   access_wstrb;
    wire         reg_write;
    wire [31:0]  reg_rdata;
    wire         window_read;
    wire         window_write;
    wire         read_wait;
    wire         write_wait;
    wire         window_ready;
    wire         window_done;
    wire [31:0]  window_rdata;
    wire [38:0]  rro_diag;
    wire         diag_clear;
    wire [31:0]  rro_data;
    wire [6:0]   rro_check;

    // bridge memory ports
    wire         bridge_tap_req;
    wire         bridge_tap_we;
    wire [7:0]   bridge_tap_addr;
    wire [127:0] bridge_tap_wdata;
    wire         bridge_tap_grant;
    wire [127:0] bridge_tap_rdata;
    wire         bridge_tap_rvalid;
    wire         bridge_rro_req;
    wire         bridge_rro_we;
    wire [10:0]  bridge_rro_addr;
    wire [38:0]  bridge_rro_wdata;
    wire         bridge_rro_grant;
    wire [38:0]  bridge_rro_rdata;
    wire         bridge_rro_rvalid;
    wire         bridge_log_req;
    wire [8:0]   bridge_log_addr;
    wire         bridge_log_grant;
    wire [63:0]  bridge_log_rdata;
    wire         bridge_log_rvalid;

    // chains are stitched at scan insertion
    assign scan_out = 16'd0;

    clock_control u_clock_control (
        .clk             (clk),
        .rst_n           (rst_n),
        .ctrl_rst_n      (ctrl_rst_n),
        .ctrl_phase      (ctrl_phase),
        .scan_en         (scan_en),
        .dsp_active      (dsp_active),
        .post_active     (post_active),
        .ctrl_clk        (ctrl_clk),
        .dsp_clk         (dsp_clk),
        .post_clk        (post_clk),
        .rst_sync_n      (rst_sync_n),
        .ctrl_rst_sync_n (ctrl_rst_sync_n)
    );

    bus_crossing u_bus_crossing (
        .clk           (clk),
        .fmt_in_data   (fmt_in_data),
        .dram_in_data  (dram_in_data),
        .dram_out_data (dram_out_data),
        .fmt_out_data  (fmt_out_data)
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
        .clk            (dsp_clk),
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
        .clk           (dsp_clk),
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
        .clk             (dsp_clk),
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
        .clk           (dsp_clk),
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

    symbol_packer u_symbol_packer (
        .clk        (dsp_clk),
        .rst_sync_n (rst_sync_n),
        .gate_rise  (gate_rise),
        .eq_out0    (eq_out0),
        .eq_out1    (eq_out1),
        .eq_valid0  (eq_valid0),
        .eq_valid1  (eq_valid1),
        .pair_y0    (pair_y0),
        .pair_y1    (pair_y1),
        .pair_valid (pair_valid),
        .pair_index (pair_index)
    );

    viterbi_detector u_viterbi_detector (
        .clk         (dsp_clk),
        .rst_sync_n  (rst_sync_n),
        .gate_rise   (gate_rise),
        .cfg_np_coef (cfg_np_coef),
        .pair_y0     (pair_y0),
        .pair_y1     (pair_y1),
        .pair_valid  (pair_valid),
        .pair_index  (pair_index),
        .dec_bit     (dec_bit),
        .dec_valid   (dec_valid),
        .dec_index   (dec_index)
    );

    servo_field_decoder u_servo_field_decoder (
        .clk                (dsp_clk),
        .rst_sync_n         (rst_sync_n),
        .gate_rise          (gate_rise),
        .cfg_sync_pattern   (cfg_sync_pattern),
        .cfg_sync_tolerance (cfg_sync_tolerance),
        .dec_bit            (dec_bit),
        .dec_valid          (dec_valid),
        .dec_index          (dec_index),
        .sync_found         (sync_found),
        .sync_index         (sync_index),
        .id_done            (id_done),
        .id_valid           (id_valid),
        .track_id           (track_id)
    );

    burst_correlator #(
        .BURST (0)
    ) u_burst_correlator0 (
        .clk        (dsp_clk),
        .rst_sync_n (rst_sync_n),
        .gate_rise  (gate_rise),
        .pair_y0    (pair_y0),
        .pair_y1    (pair_y1),
        .pair_valid (pair_valid),
        .pair_index (pair_index),
        .sync_found (sync_found),
        .sync_index (sync_index),
        .burst_i    (burst_i0),
        .burst_q    (burst_q0)
    );

    burst_correlator #(
        .BURST (1)
    ) u_burst_correlator1 (
        .clk        (dsp_clk),
        .rst_sync_n (rst_sync_n),
        .gate_rise  (gate_rise),
        .pair_y0    (pair_y0),
        .pair_y1    (pair_y1),
        .pair_valid (pair_valid),
        .pair_index (pair_index),
        .sync_found (sync_found),
        .sync_index (sync_index),
        .burst_i    (burst_i1),
        .burst_q    (burst_q1)
    );

    burst_correlator #(
        .BURST (2)
    ) u_burst_correlator2 (
        .clk        (dsp_clk),
        .rst_sync_n (rst_sync_n),
        .gate_rise  (gate_rise),
        .pair_y0    (pair_y0),
        .pair_y1    (pair_y1),
        .pair_valid (pair_valid),
        .pair_index (pair_index),
        .sync_found (sync_found),
        .sync_index (sync_index),
        .burst_i    (burst_i2),
        .burst_q    (burst_q2)
    );

    burst_correlator #(
        .BURST (3)
    ) u_burst_correlator3 (
        .clk        (dsp_clk),
        .rst_sync_n (rst_sync_n),
        .gate_rise  (gate_rise),
        .pair_y0    (pair_y0),
        .pair_y1    (pair_y1),
        .pair_valid (pair_valid),
        .pair_index (pair_index),
        .sync_found (sync_found),
        .sync_index (sync_index),
        .burst_i    (burst_i3),
        .burst_q    (burst_q3)
    );

    cordic u_cordic (
        .clk              (post_clk),
        .rst_sync_n       (rst_sync_n),
        .cordic_start     (cordic_start),
        .cordic_in_i      (cordic_in_i),
        .cordic_in_q      (cordic_in_q),
        .cordic_done      (cordic_done),
        .cordic_amplitude (cordic_amplitude),
        .cordic_phase     (cordic_phase)
    );

    pes_unit u_pes_unit (
        .clk           (post_clk),
        .rst_sync_n    (rst_sync_n),
        .pes_start     (pes_start),
        .pes_amp_a     (pes_amp_a),
        .pes_amp_b     (pes_amp_b),
        .pes_done      (pes_done),
        .pes_value     (pes_value),
        .pes_saturated (pes_saturated)
    );

    wedge_sequencer u_wedge_sequencer (
        .clk                       (clk),
        .rst_sync_n                (rst_sync_n),
        .gate_rise                 (gate_rise),
        .gate_fall                 (gate_fall),
        .cfg_lane_enable           (cfg_lane_enable),
        .cfg_rro_enable            (cfg_rro_enable),
        .cfg_log_enable            (cfg_log_enable),
        .cfg_tap_store_enable      (cfg_tap_store_enable),
        .cfg_lms_allowed           (cfg_lms_allowed),
        .cfg_head_zone             ({cfg_head, cfg_zone}),
        .cfg_track_base            (cfg_track_base),
        .wedge_next_value          (cfg_wedge_next),
        .wedge_next_pending        (cfg_wedge_pending),
        .wedge_next_taken          (wedge_next_taken),
        .pair_valid                (pair_valid),
        .pair_index                (pair_index),
        .sync_found                (sync_found),
        .sync_index                (sync_index),
        .id_done                   (id_done),
        .id_valid                  (id_valid),
        .track_id                  (track_id),
        .burst_i0                  (burst_i0),
        .burst_q0                  (burst_q0),
        .burst_i1                  (burst_i1),
        .burst_q1                  (burst_q1),
        .burst_i2                  (burst_i2),
        .burst_q2                  (burst_q2),
        .burst_i3                  (burst_i3),
        .burst_q3                  (burst_q3),
        .taps_flat                 (taps_flat),
        .dsp_active                (dsp_active),
        .post_active               (post_active),
        .tap_load                  (tap_load),
        .tap_word                  (tap_word),
        .lms_enable                (lms_enable),
        .loop_hold                 (loop_hold),
        .cordic_start              (cordic_start),
        .cordic_in_i               (cordic_in_i),
        .cordic_in_q               (cordic_in_q),
        .cordic_done               (cordic_done),
        .cordic_amplitude          (cordic_amplitude),
        .cordic_phase              (cordic_phase),
        .pes_start                 (pes_start),
        .pes_amp_a                 (pes_amp_a),
        .pes_amp_b                 (pes_amp_b),
        .pes_done                  (pes_done),
        .pes_value                 (pes_value),
        .pes_saturated             (pes_saturated),
        .dp_tap_read               (dp_tap_read),
        .dp_tap_write              (dp_tap_write),
        .dp_tap_addr               (dp_tap_addr),
        .dp_tap_wdata              (dp_tap_wdata),
        .tap_rdata                 (tap_rdata),
        .tap_rvalid                (tap_rvalid),
        .dp_rro_read               (dp_rro_read),
        .dp_rro_addr               (dp_rro_addr),
        .rro_rdata                 (rro_rdata),
        .rro_rvalid                (rro_rvalid),
        .dp_log_write              (dp_log_write),
        .dp_log_addr               (dp_log_addr),
        .dp_log_wdata              (dp_log_wdata),
        .wedge_data                (wedge_data),
        .wedge_valid               (wedge_valid),
        .wedge_ready               (wedge_ready),
        .wedge_active              (wedge_active),
        .wedge_known               (wedge_known),
        .fifo_level                (fifo_level),
        .count_clear_corrected     (cfg_rro_corrected_clear),
        .count_clear_uncorrectable (cfg_rro_uncorrectable_clear),
        .count_clear_dropped       (cfg_result_dropped_clear),
        .rro_corrected_count       (rro_corrected_count),
        .rro_uncorrectable_count   (rro_uncorrectable_count),
        .result_dropped_count      (result_dropped_count)
    );

    axi_lite_slave u_axi_lite_slave (
        .ctrl_clk        (ctrl_clk),
        .ctrl_rst_sync_n (ctrl_rst_sync_n),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .access_wstrb    (access_wstrb),
        .reg_write       (reg_write),
        .reg_rdata       (reg_rdata),
        .window_read     (window_read),
        .window_write    (window_write),
        .read_wait       (read_wait),
        .write_wait      (write_wait),
        .window_ready    (window_ready),
        .window_done     (window_done),
        .window_rdata    (window_rdata)
    );

    register_file u_register_file (
        .clk                         (clk),
        .ctrl_clk                    (ctrl_clk),
        .ctrl_rst_sync_n             (ctrl_rst_sync_n),
        .access_addr                 (access_addr),
        .access_wdata                (access_wdata),
        .access_wstrb                (access_wstrb),
        .reg_write                   (reg_write),
        .reg_rdata                   (reg_rdata),
        .diag_clear                  (diag_clear),
        .rro_diag                    (rro_diag),
        .status_wedge_active         (wedge_active),
        .status_wedge_known          (wedge_known),
        .status_fifo_entries         (fifo_level),
        .rro_corrected_count         (rro_corrected_count),
        .rro_uncorrectable_count     (rro_uncorrectable_count),
        .result_dropped_count        (result_dropped_count),
        .probe_count                 (probe_count),
        .probe_done                  (probe_done),
        .wedge_taken                 (wedge_next_taken),
        .cfg_lane_enable             (cfg_lane_enable),
        .cfg_rro_enable              (cfg_rro_enable),
        .cfg_log_enable              (cfg_log_enable),
        .cfg_tap_store_enable        (cfg_tap_store_enable),
        .cfg_lms_allowed             (cfg_lms_allowed),
        .cfg_gain                    (cfg_gain),
        .cfg_shift                   (cfg_shift),
        .cfg_kp                      (cfg_kp),
        .cfg_ki                      (cfg_ki),
        .cfg_freq_init               (cfg_freq_init),
        .cfg_lms_shift               (cfg_lms_shift),
        .cfg_np_coef                 (cfg_np_coef),
        .cfg_sync_pattern            (cfg_sync_pattern),
        .cfg_sync_tolerance          (cfg_sync_tolerance),
        .cfg_zone                    (cfg_zone),
        .cfg_head                    (cfg_head),
        .cfg_track_base              (cfg_track_base),
        .cfg_wedge_next              (cfg_wedge_next),
        .cfg_wedge_pending           (cfg_wedge_pending),
        .cfg_probe_arm               (cfg_probe_arm),
        .cfg_probe_threshold         (cfg_probe_threshold),
        .cfg_rro_corrected_clear     (cfg_rro_corrected_clear),
        .cfg_rro_uncorrectable_clear (cfg_rro_uncorrectable_clear),
        .cfg_result_dropped_clear    (cfg_result_dropped_clear)
    );

    memory_bridge u_memory_bridge (
        .clk             (clk),
        .ctrl_clk        (ctrl_clk),
        .ctrl_rst_sync_n (ctrl_rst_sync_n),
        .rst_sync_n      (rst_sync_n),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .access_wstrb    (access_wstrb),
        .window_read     (window_read),
        .window_write    (window_write),
        .read_wait       (read_wait),
        .write_wait      (write_wait),
        .window_ready    (window_ready),
        .window_done     (window_done),
        .window_rdata    (window_rdata),
        .rro_diag        (rro_diag),
        .diag_clear      (diag_clear),
        .rro_data        (rro_data),
        .rro_check       (rro_check),
        .tap_req         (bridge_tap_req),
        .tap_we          (bridge_tap_we),
        .tap_addr        (bridge_tap_addr),
        .tap_wdata       (bridge_tap_wdata),
        .tap_grant       (bridge_tap_grant),
        .tap_rdata       (bridge_tap_rdata),
        .tap_rvalid      (bridge_tap_rvalid),
        .rro_req         (bridge_rro_req),
        .rro_we          (bridge_rro_we),
        .rro_addr        (bridge_rro_addr),
        .rro_wdata       (bridge_rro_wdata),
        .rro_grant       (bridge_rro_grant),
        .rro_rdata       (bridge_rro_rdata),
        .rro_rvalid      (bridge_rro_rvalid),
        .log_req         (bridge_log_req),
        .log_addr        (bridge_log_addr),
        .log_grant       (bridge_log_grant),
        .log_rdata       (bridge_log_rdata),
        .log_rvalid      (bridge_log_rvalid)
    );

    // check bits of AXI writes to the RRO window
    hsiao_encoder u_hsiao_encoder (
        .data  (rro_data),
        .check (rro_check)
    );

    rro_memory u_rro_memory (
        .clk           (clk),
        .scan_en       (scan_en),
        .dp_req        (dp_rro_read),
        .dp_addr       (dp_rro_addr),
        .dp_rdata      (rro_rdata),
        .dp_rvalid     (rro_rvalid),
        .bridge_req    (bridge_rro_req),
        .bridge_we     (bridge_rro_we),
        .bridge_addr   (bridge_rro_addr),
        .bridge_wdata  (bridge_rro_wdata),
        .bridge_grant  (bridge_rro_grant),
        .bridge_rdata  (bridge_rro_rdata),
        .bridge_rvalid (bridge_rro_rvalid)
    );

    tap_memory u_tap_memory (
        .clk           (clk),
        .scan_en       (scan_en),
        .dp_req        (dp_tap_read | dp_tap_write),
        .dp_we         (dp_tap_write),
        .dp_addr       (dp_tap_addr),
        .dp_wdata      (dp_tap_wdata),
        .dp_rdata      (tap_rdata),
        .dp_rvalid     (tap_rvalid),
        .bridge_req    (bridge_tap_req),
        .bridge_we     (bridge_tap_we),
        .bridge_addr   (bridge_tap_addr),
        .bridge_wdata  (bridge_tap_wdata),
        .bridge_grant  (bridge_tap_grant),
        .bridge_rdata  (bridge_tap_rdata),
        .bridge_rvalid (bridge_tap_rvalid)
    );

    log_memory u_log_memory (
        .clk           (clk),
        .scan_en       (scan_en),
        .dp_req        (dp_log_write),
        .dp_addr       (dp_log_addr),
        .dp_wdata      (dp_log_wdata),
        .bridge_req    (bridge_log_req),
        .bridge_addr   (bridge_log_addr),
        .bridge_grant  (bridge_log_grant),
        .bridge_rdata  (bridge_log_rdata),
        .bridge_rvalid (bridge_log_rvalid)
    );

endmodule
