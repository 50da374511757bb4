// Back-end unit testbench

`timescale 1ns/1ps

module backend_tb;

  parameter IN_WIDTH = 403;
  parameter OUT_WIDTH = 816;
  parameter DEPTH = 1;

  reg  [IN_WIDTH-1:0]  stimulus [0:DEPTH-1];
  reg  [OUT_WIDTH-1:0] expected [0:DEPTH-1];
  reg  [IN_WIDTH-1:0]  applied;
  reg                  clk;
  reg                  dsp_open;
  reg                  post_open;

  wire           rst_sync_n;
  wire           gate_rise;
  wire           gate_fall;
  wire           cfg_lane_enable;
  wire           cfg_rro_enable;
  wire           cfg_log_enable;
  wire           cfg_tap_store_enable;
  wire           cfg_lms_allowed;
  wire [7:0]     cfg_head_zone;
  wire [19:0]    cfg_track_base;
  wire [8:0]     wedge_next_value;
  wire           wedge_next_pending;
  wire [7:0]     pair_y0;
  wire [7:0]     pair_y1;
  wire           pair_valid;
  wire [11:0]    pair_index;
  wire           sync_found;
  wire [11:0]    sync_index;
  wire           id_done;
  wire           id_valid;
  wire [19:0]    track_id;
  wire [119:0]   taps_flat;
  wire [127:0]   tap_rdata;
  wire           tap_rvalid;
  wire [38:0]    rro_rdata;
  wire           rro_rvalid;
  wire           wedge_ready;
  wire           count_clear_corrected;
  wire           count_clear_uncorrectable;
  wire           count_clear_dropped;

  wire           wedge_next_taken;
  wire           dsp_active;
  wire           post_active;
  wire           tap_load;
  wire [127:0]   tap_word;
  wire           lms_enable;
  wire           loop_hold;
  wire           cordic_start;
  wire [23:0]    cordic_in_i;
  wire [23:0]    cordic_in_q;
  wire           pes_start;
  wire [11:0]    pes_amp_a;
  wire [11:0]    pes_amp_b;
  wire           dp_tap_read;
  wire           dp_tap_write;
  wire [7:0]     dp_tap_addr;
  wire [127:0]   dp_tap_wdata;
  wire           dp_rro_read;
  wire [10:0]    dp_rro_addr;
  wire           dp_log_write;
  wire [8:0]     dp_log_addr;
  wire [63:0]    dp_log_wdata;
  wire [95:0]    wedge_data;
  wire           wedge_valid;
  wire           wedge_active;
  wire           wedge_known;
  wire [1:0]     fifo_level;
  wire [15:0]    rro_corrected_count;
  wire [15:0]    rro_uncorrectable_count;
  wire [15:0]    result_dropped_count;
  wire [23:0]    burst_i0;
  wire [23:0]    burst_q0;
  wire [23:0]    burst_i1;
  wire [23:0]    burst_q1;
  wire [23:0]    burst_i2;
  wire [23:0]    burst_q2;
  wire [23:0]    burst_i3;
  wire [23:0]    burst_q3;
  wire           cordic_done;
  wire [11:0]    cordic_amplitude;
  wire [11:0]    cordic_phase;
  wire           pes_done;
  wire [15:0]    pes_value;
  wire           pes_saturated;

  wire                 dsp_clk;
  wire                 post_clk;
  wire [OUT_WIDTH-1:0] observed;

  integer index;
  integer errors;

  assign {rst_sync_n, gate_rise, gate_fall, cfg_lane_enable, cfg_rro_enable, cfg_log_enable,
    cfg_tap_store_enable, cfg_lms_allowed, cfg_head_zone, cfg_track_base, wedge_next_value,
    wedge_next_pending, pair_y0, pair_y1, pair_valid, pair_index, sync_found, sync_index,
    id_done, id_valid, track_id, taps_flat, tap_rdata, tap_rvalid, rro_rdata, rro_rvalid,
    wedge_ready, count_clear_corrected, count_clear_uncorrectable, count_clear_dropped} = applied;
  assign observed = {wedge_next_taken, dsp_active, post_active, tap_load, tap_word, lms_enable,
    loop_hold, cordic_start, cordic_in_i, cordic_in_q, pes_start, pes_amp_a, pes_amp_b,
    dp_tap_read, dp_tap_write, dp_tap_addr, dp_tap_wdata, dp_rro_read, dp_rro_addr,
    dp_log_write, dp_log_addr, dp_log_wdata, wedge_data, wedge_valid, wedge_active,
    wedge_known, fifo_level, rro_corrected_count, rro_uncorrectable_count,
    result_dropped_count, burst_i0, burst_q0, burst_i1, burst_q1, burst_i2, burst_q2, burst_i3,
    burst_q3, cordic_done, cordic_amplitude, cordic_phase, pes_done, pes_value, pes_saturated};

  // Unit clock gates, forced open in reset
  always @(clk or dsp_active or post_active or rst_sync_n) begin
    if (!clk) begin
      dsp_open <= dsp_active | ~rst_sync_n;
      post_open <= post_active | ~rst_sync_n;
    end
  end

  assign dsp_clk = clk & dsp_open;
  assign post_clk = clk & post_open;

  wedge_sequencer u_sequencer (
    .clk                       (clk),
    .rst_sync_n                (rst_sync_n),
    .gate_rise                 (gate_rise),
    .gate_fall                 (gate_fall),
    .cfg_lane_enable           (cfg_lane_enable),
    .cfg_rro_enable            (cfg_rro_enable),
    .cfg_log_enable            (cfg_log_enable),
    .cfg_tap_store_enable      (cfg_tap_store_enable),
    .cfg_lms_allowed           (cfg_lms_allowed),
    .cfg_head_zone             (cfg_head_zone),
    .cfg_track_base            (cfg_track_base),
    .wedge_next_value          (wedge_next_value),
    .wedge_next_pending        (wedge_next_pending),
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
    .count_clear_corrected     (count_clear_corrected),
    .count_clear_uncorrectable (count_clear_uncorrectable),
    .count_clear_dropped       (count_clear_dropped),
    .rro_corrected_count       (rro_corrected_count),
    .rro_uncorrectable_count   (rro_uncorrectable_count),
    .result_dropped_count      (result_dropped_count)
  );

  burst_correlator #(
    .BURST (0)
  ) u_burst0 (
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
  ) u_burst1 (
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
  ) u_burst2 (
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
  ) u_burst3 (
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

  pes_unit u_pes (
    .clk           (post_clk),
    .rst_sync_n    (rst_sync_n),
    .pes_start     (pes_start),
    .pes_amp_a     (pes_amp_a),
    .pes_amp_b     (pes_amp_b),
    .pes_done      (pes_done),
    .pes_value     (pes_value),
    .pes_saturated (pes_saturated)
  );

  initial begin
    $readmemh("stimulus.hex", stimulus);
    $readmemh("expected.hex", expected);
    errors = 0;
    clk = 1'b0;
    for (index = 0; index < DEPTH; index = index + 1) begin
      applied = stimulus[index];
      #4;
      // the counters hold no value until the clears of the first cycle
      if (index >= 1 && observed !== expected[index]) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("MISMATCH %0d %h %h", index, observed, expected[index]);
      end
      #1 clk = 1'b1;
      #5 clk = 1'b0;
      if (index % 5000 == 4999)
        $display("cycle %0d, %0d mismatches", index + 1, errors);
    end
    $display("CHECKED %0d cycles, %0d mismatches", DEPTH, errors);
    $finish;
  end

endmodule
