// Wedge sequencer

module wedge_sequencer (
  input  wire         clk,
  input  wire         rst_sync_n,
  input  wire         gate_rise,
  input  wire         gate_fall,

  input  wire         cfg_lane_enable,
  input  wire         cfg_rro_enable,
  input  wire         cfg_log_enable,
  input  wire         cfg_tap_store_enable,
  input  wire         cfg_lms_allowed,
  input  wire [7:0]   cfg_head_zone,
  input  wire [19:0]  cfg_track_base,
  input  wire [8:0]   wedge_next_value,
  input  wire         wedge_next_pending,
  output reg          wedge_next_taken,

  input  wire         pair_valid,
  input  wire [11:0]  pair_index,
  input  wire         sync_found,
  input  wire [11:0]  sync_index,
  input  wire         id_done,
  input  wire         id_valid,
  input  wire [19:0]  track_id,
  input  wire [23:0]  burst_i0,
  input  wire [23:0]  burst_q0,
  input  wire [23:0]  burst_i1,
  input  wire [23:0]  burst_q1,
  input  wire [23:0]  burst_i2,
  input  wire [23:0]  burst_q2,
  input  wire [23:0]  burst_i3,
  input  wire [23:0]  burst_q3,
  input  wire [119:0] taps_flat,

  output wire         dsp_active,
  output wire         post_active,
  output wire         tap_load,
  output wire [127:0] tap_word,
  output reg          lms_enable,
  output reg          loop_hold,

  output wire         cordic_start,
  output reg  [23:0]  cordic_in_i,
  output reg  [23:0]  cordic_in_q,
  input  wire         cordic_done,
  input  wire [11:0]  cordic_amplitude,
  input  wire [11:0]  cordic_phase,
  output wire         pes_start,
  output wire [11:0]  pes_amp_a,
  output wire [11:0]  pes_amp_b,
  input  wire         pes_done,
  input  wire [15:0]  pes_value,
  input  wire         pes_saturated,

  output wire         dp_tap_read,
  output wire         dp_tap_write,
  output wire [7:0]   dp_tap_addr,
  output wire [127:0] dp_tap_wdata,
  input  wire [127:0] tap_rdata,
  input  wire         tap_rvalid,
  output wire         dp_rro_read,
  output wire [10:0]  dp_rro_addr,
  input  wire [38:0]  rro_rdata,
  input  wire         rro_rvalid,
  output wire         dp_log_write,
  output wire [8:0]   dp_log_addr,
  output wire [63:0]  dp_log_wdata,

  output wire [95:0]  wedge_data,
  output wire         wedge_valid,
  input  wire         wedge_ready,

  output wire         wedge_active,
  output reg          wedge_known,
  output wire [1:0]   fifo_level,
  input  wire         count_clear_corrected,
  input  wire         count_clear_uncorrectable,
  input  wire         count_clear_dropped,
  output reg  [15:0]  rro_corrected_count,
  output reg  [15:0]  rro_uncorrectable_count,
  output reg  [15:0]  result_dropped_count
);

  localparam [2:0] IDLE   = 3'd0;
  localparam [2:0] GATE   = 3'd1;
  localparam [2:0] DRAIN  = 3'd2;
  localparam [2:0] BURSTS = 3'd3;
  localparam [2:0] DIVIDE = 3'd4;
  localparam [2:0] ADD    = 3'd5;
  localparam [2:0] PUSH   = 3'd6;

  reg [2:0]  state;
  reg [5:0]  drain_count;
  reg [1:0]  burst_select;

  reg        rro_enable_q;
  reg        log_enable_q;
  reg        tap_store_enable_q;
  reg        lms_allowed_q;
  reg [7:0]  head_zone_q;
  reg [19:0] track_base_q;

  reg [8:0]  wedge_number;
  reg        tap_wait;
  reg        id_seen;
  reg        id_valid_q;
  reg [19:0] track_id_q;
  reg        rro_read;
  reg [10:0] rro_addr;
  reg        rro_wait;
  reg        rro_corrected;
  reg        rro_uncorrectable;
  reg [15:0] rro_read_correction;
  reg [15:0] rro_write_correction;

  reg [11:0] amp_a;
  reg [11:0] amp_b;
  reg [11:0] amp_c;
  reg [11:0] amp_d;
  reg [11:0] phase_a;
  reg [15:0] pes_raw;
  reg        pes_clamped;
  reg [15:0] pes_read;
  reg [15:0] pes_write;
  reg        rro_add_saturated;
  reg        dropped_pending;

  wire        accept;
  wire        drain_last;
  wire        in_bursts;
  wire        burst_done;
  wire [1:0]  start_index;
  wire        in_gate;
  wire        lms_start;
  wire [12:0] hold_index;
  wire        hold_start;
  wire        id_capture;
  wire [19:0] track_offset;
  wire        rro_request;
  wire        rro_capture;
  wire [31:0] rro_data;
  wire        rro_single;
  wire        rro_double;
  wire [16:0] read_sum;
  wire [16:0] write_sum;
  wire        read_clamp;
  wire        write_clamp;
  wire        push;
  wire        full;
  wire [95:0] result;
  wire        corrected_step;
  wire        uncorrectable_step;
  wire        dropped_step;

  // Wedge start and post-processing handshakes
  assign accept = rst_sync_n & gate_rise & cfg_lane_enable & (state == IDLE);
  assign drain_last = (state == DRAIN) & (drain_count == 6'd63);
  assign in_bursts = state == BURSTS;
  assign burst_done = in_bursts & cordic_done;
  assign start_index = in_bursts ? burst_select + 2'd1 : 2'd0;
  assign push = state == PUSH;
  assign full = fifo_level[1];

  // Clock-gate enables
  assign dsp_active = accept | (state == GATE) | (state == DRAIN);
  assign post_active = drain_last | in_bursts | (state == DIVIDE);

  // Select the burst for the CORDIC
  always @(*) begin
    case (start_index)
      2'd0: begin
        cordic_in_i = burst_i0;
        cordic_in_q = burst_q0;
      end
      2'd1: begin
        cordic_in_i = burst_i1;
        cordic_in_q = burst_q1;
      end
      2'd2: begin
        cordic_in_i = burst_i2;
        cordic_in_q = burst_q2;
      end
      default: begin
        cordic_in_i = burst_i3;
        cordic_in_q = burst_q3;
      end
    endcase
  end

  assign cordic_start = drain_last | (burst_done & (burst_select != 2'd3));
  assign pes_start = burst_done & (burst_select == 2'd3);
  assign pes_amp_a = amp_a;
  assign pes_amp_b = amp_b;

  // Tap load and store
  assign dp_tap_read = accept;
  assign dp_tap_write = push & tap_store_enable_q & sync_found & id_valid_q;
  assign dp_tap_addr = (state == IDLE) ? cfg_head_zone : head_zone_q;
  assign dp_tap_wdata = {8'd0, taps_flat};
  assign tap_load = tap_wait & tap_rvalid;
  assign tap_word = tap_rdata;

  // Adaptation window and loop hold
  assign in_gate = (state == GATE) & ~gate_fall;
  assign lms_start = pair_valid & (pair_index >= 12'd224) & ~id_seen & lms_allowed_q;
  assign hold_index = {1'b0, sync_index} + 13'd96;
  assign hold_start = pair_valid & sync_found & ({1'b0, pair_index} >= hold_index);

  // RRO address from the track ID
  assign id_capture = id_done & ((state == GATE) | (state == DRAIN)) & ~id_seen;
  assign track_offset = track_id - track_base_q;
  assign rro_request = rro_enable_q & id_valid & wedge_known & (track_offset[19:2] == 18'd0);
  assign rro_capture = rro_wait & rro_rvalid;

  hsiao_decoder u_hsiao_decoder (
    .word          (rro_rdata),
    .data          (rro_data),
    .corrected     (rro_single),
    .uncorrectable (rro_double)
  );

  assign dp_rro_read = rro_read;
  assign dp_rro_addr = rro_addr;

  // Saturating RRO add
  assign read_sum = {pes_raw[15], pes_raw} + {rro_read_correction[15], rro_read_correction};
  assign write_sum = {pes_raw[15], pes_raw} + {rro_write_correction[15], rro_write_correction};
  assign read_clamp = read_sum[16] ^ read_sum[15];
  assign write_clamp = write_sum[16] ^ write_sum[15];

  // Result word and log word
  assign result = {dropped_pending, rro_add_saturated, pes_clamped, rro_uncorrectable,
                   rro_corrected, id_valid_q, sync_found, phase_a, pes_write, pes_read,
                   pes_raw, track_id_q & {20{id_valid_q}}, wedge_number & {9{wedge_known}}};

  assign dp_log_write = push & wedge_known & log_enable_q;
  assign dp_log_addr = wedge_number;
  assign dp_log_wdata = {amp_d, amp_c, amp_b, amp_a, pes_raw};

  assign wedge_active = state != IDLE;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      state <= IDLE;
      drain_count <= 6'd0;
      burst_select <= 2'd0;
      rro_enable_q <= 1'b0;
      log_enable_q <= 1'b0;
      tap_store_enable_q <= 1'b0;
      lms_allowed_q <= 1'b0;
      head_zone_q <= 8'd0;
      track_base_q <= 20'd0;
      wedge_number <= 9'd0;
      wedge_known <= 1'b0;
      wedge_next_taken <= 1'b0;
      tap_wait <= 1'b0;
      lms_enable <= 1'b0;
      loop_hold <= 1'b0;
      id_seen <= 1'b0;
      id_valid_q <= 1'b0;
      track_id_q <= 20'd0;
      rro_read <= 1'b0;
      rro_addr <= 11'd0;
      rro_wait <= 1'b0;
      rro_corrected <= 1'b0;
      rro_uncorrectable <= 1'b0;
      rro_read_correction <= 16'd0;
      rro_write_correction <= 16'd0;
      amp_a <= 12'd0;
      amp_b <= 12'd0;
      amp_c <= 12'd0;
      amp_d <= 12'd0;
      phase_a <= 12'd0;
      pes_raw <= 16'd0;
      pes_clamped <= 1'b0;
      pes_read <= 16'd0;
      pes_write <= 16'd0;
      rro_add_saturated <= 1'b0;
      dropped_pending <= 1'b0;
    end else begin
      // Advance the wedge state
      case (state)
        IDLE:    if (accept) state <= GATE;
        GATE:    if (gate_fall) state <= DRAIN;
        DRAIN:   if (drain_count == 6'd63) state <= BURSTS;
        BURSTS:  if (cordic_done && burst_select == 2'd3) state <= DIVIDE;
        DIVIDE:  if (pes_done) state <= ADD;
        ADD:     state <= PUSH;
        PUSH:    state <= IDLE;
        default: state <= IDLE;
      endcase

      if (state == DRAIN) begin
        drain_count <= drain_count + 6'd1;
      end
      if (burst_done) begin
        burst_select <= burst_select + 2'd1;
      end

      // Latch the configuration and the wedge number
      if (accept) begin
        rro_enable_q <= cfg_rro_enable;
        log_enable_q <= cfg_log_enable;
        tap_store_enable_q <= cfg_tap_store_enable;
        lms_allowed_q <= cfg_lms_allowed;
        head_zone_q <= cfg_head_zone;
        track_base_q <= cfg_track_base;
        if (wedge_next_pending) begin
          wedge_number <= wedge_next_value;
          wedge_known <= 1'b1;
        end else if (wedge_known) begin
          wedge_number <= wedge_number + 9'd1;
        end
      end
      wedge_next_taken <= accept & wedge_next_pending;

      // Wait for the tap word
      if (accept) begin
        tap_wait <= 1'b1;
      end else if (tap_rvalid) begin
        tap_wait <= 1'b0;
      end

      // Set and clear the adaptation and hold levels
      lms_enable <= in_gate & ~id_done & (lms_enable | lms_start);
      loop_hold <= in_gate & (loop_hold | hold_start);

      // Capture the track ID and request the RRO word
      rro_read <= id_capture & rro_request;
      if (accept) begin
        id_seen <= 1'b0;
        id_valid_q <= 1'b0;
        track_id_q <= 20'd0;
      end else if (id_capture) begin
        id_seen <= 1'b1;
        id_valid_q <= id_valid;
        track_id_q <= track_id;
        rro_addr <= {track_offset[1:0], wedge_number};
      end

      // Check the RRO word
      if (accept) begin
        rro_wait <= 1'b0;
        rro_corrected <= 1'b0;
        rro_uncorrectable <= 1'b0;
        rro_read_correction <= 16'd0;
        rro_write_correction <= 16'd0;
      end else if (id_capture & rro_request) begin
        rro_wait <= 1'b1;
      end else if (rro_capture) begin
        rro_wait <= 1'b0;
        rro_corrected <= rro_single;
        rro_uncorrectable <= rro_double;
        rro_read_correction <= rro_double ? 16'd0 : rro_data[15:0];
        rro_write_correction <= rro_double ? 16'd0 : rro_data[31:16];
      end

      // Collect the burst amplitudes
      if (burst_done) begin
        case (burst_select)
          2'd0: begin
            amp_a <= cordic_amplitude;
            phase_a <= cordic_phase;
          end
          2'd1: amp_b <= cordic_amplitude;
          2'd2: amp_c <= cordic_amplitude;
          default: amp_d <= cordic_amplitude;
        endcase
      end

      // Take the PES and add the RRO corrections
      if ((state == DIVIDE) && pes_done) begin
        pes_raw <= pes_value;
        pes_clamped <= pes_saturated;
      end
      if (state == ADD) begin
        pes_read <= read_clamp ? {read_sum[16], {15{~read_sum[16]}}} : read_sum[15:0];
        pes_write <= write_clamp ? {write_sum[16], {15{~write_sum[16]}}} : write_sum[15:0];
        rro_add_saturated <= read_clamp | write_clamp;
      end

      // Note a dropped result for the next one
      if (push) begin
        dropped_pending <= full;
      end
    end
  end

  // Saturating event counters, cleared only by their clear inputs
  assign corrected_step = rst_sync_n & rro_capture & rro_single;
  assign uncorrectable_step = rst_sync_n & rro_capture & rro_double;
  assign dropped_step = rst_sync_n & push & full;

  always @(posedge clk) begin
    if (count_clear_corrected) begin
      rro_corrected_count <= 16'd0;
    end else if (corrected_step && rro_corrected_count != 16'hffff) begin
      rro_corrected_count <= rro_corrected_count + 16'd1;
    end
    if (count_clear_uncorrectable) begin
      rro_uncorrectable_count <= 16'd0;
    end else if (uncorrectable_step && rro_uncorrectable_count != 16'hffff) begin
      rro_uncorrectable_count <= rro_uncorrectable_count + 16'd1;
    end
    if (count_clear_dropped) begin
      result_dropped_count <= 16'd0;
    end else if (dropped_step && result_dropped_count != 16'hffff) begin
      result_dropped_count <= result_dropped_count + 16'd1;
    end
  end

  result_fifo u_result_fifo (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .push        (push),
    .push_data   (result),
    .wedge_ready (wedge_ready),
    .wedge_data  (wedge_data),
    .wedge_valid (wedge_valid),
    .fifo_level  (fifo_level)
  );

endmodule
