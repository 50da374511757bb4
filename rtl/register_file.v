// Control register file

module register_file (
    input  wire        clk,
    input  wire        ctrl_clk,
    input  wire        ctrl_rst_sync_n,
    input  wire [15:0] access_addr,
    input  wire [31:0] access_wdata,
    input  wire [3:0]  access_wstrb,
    input  wire        reg_write,
    output reg  [31:0] reg_rdata,
    input  wire        diag_clear,
    output wire [38:0] rro_diag,
    input  wire        status_wedge_active,
    input  wire        status_wedge_known,
    input  wire [1:0]  status_fifo_entries,
    input  wire [15:0] rro_corrected_count,
    input  wire [15:0] rro_uncorrectable_count,
    input  wire [15:0] result_dropped_count,
    input  wire [7:0]  probe_count,
    input  wire        probe_done,
    input  wire        wedge_taken,
    output wire        cfg_lane_enable,
    output wire        cfg_rro_enable,
    output wire        cfg_log_enable,
    output wire        cfg_tap_store_enable,
    output wire        cfg_lms_allowed,
    output wire [15:0] cfg_gain,
    output wire [2:0]  cfg_shift,
    output wire [7:0]  cfg_kp,
    output wire [7:0]  cfg_ki,
    output wire [23:0] cfg_freq_init,
    output wire [1:0]  cfg_lms_shift,
    output wire [3:0]  cfg_np_coef,
    output wire [15:0] cfg_sync_pattern,
    output wire [1:0]  cfg_sync_tolerance,
    output wire [3:0]  cfg_zone,
    output wire [3:0]  cfg_head,
    output wire [19:0] cfg_track_base,
    output reg  [8:0]  cfg_wedge_next,
    output reg         cfg_wedge_pending,
    output reg         cfg_probe_arm,
    output wire [5:0]  cfg_probe_threshold,
    output reg         cfg_rro_corrected_clear,
    output reg         cfg_rro_uncorrectable_clear,
    output reg         cfg_result_dropped_clear
);

    localparam [31:0] ID_VALUE = 32'h53444C01;
    localparam [4:0]  CONTROL_DEFAULT = 5'h1F;
    localparam [18:0] GAIN_DEFAULT = 19'h0_0750;
    localparam [15:0] LOOP_GAIN_DEFAULT = 16'hE0A0;
    localparam [23:0] FREQ_INIT_DEFAULT = 24'h01_0625;
    localparam [7:0]  EQ_CONFIG_DEFAULT = 8'h00;
    localparam [17:0] SYNC_CONFIG_DEFAULT = 18'h2_4D3A;

    reg  [4:0]  control_q;
    reg  [18:0] gain_q;
    reg  [15:0] loop_gain_q;
    reg  [23:0] freq_init_q;
    reg  [7:0]  eq_config_q;
    reg  [17:0] sync_config_q;
    reg  [7:0]  head_zone_q;
    reg  [8:0]  wedge_next_q;
    reg  [19:0] track_base_q;
    reg  [31:0] rro_diag_lo_q;
    reg  [6:0]  rro_diag_hi_q;
    reg  [5:0]  probe_threshold_q;
    reg         wedge_write_q;
    reg         probe_write_q;
    reg         corrected_write_q;
    reg         uncorrectable_write_q;
    reg         dropped_write_q;
    reg         wedge_write_seen_q;
    reg         probe_write_seen_q;
    reg         corrected_write_seen_q;
    reg         uncorrectable_write_seen_q;
    reg         dropped_write_seen_q;
    reg         wedge_write_last_q;

    // decode the register index
    wire [4:0] index = access_addr[6:2];
    wire       write_control = reg_write && index == 5'd1;
    wire       write_gain = reg_write && index == 5'd2;
    wire       write_loop_gain = reg_write && index == 5'd3;
    wire       write_freq_init = reg_write && index == 5'd4;
    wire       write_eq_config = reg_write && index == 5'd5;
    wire       write_sync_config = reg_write && index == 5'd6;
    wire       write_head_zone = reg_write && index == 5'd7;
    wire       write_wedge_next = reg_write && index == 5'd8;
    wire       write_track_base = reg_write && index == 5'd9;
    wire       write_diag_lo = reg_write && index == 5'd10;
    wire       write_diag_hi = reg_write && index == 5'd11;
    wire       write_corrected = reg_write && index == 5'd13;
    wire       write_uncorrectable = reg_write && index == 5'd14;
    wire       write_dropped = reg_write && index == 5'd15;
    wire       write_probe = reg_write && index == 5'd16;

    // merge the strobed bytes
    wire [31:0] byte_mask = {{8{access_wstrb[3]}}, {8{access_wstrb[2]}}, {8{access_wstrb[1]}}, {8{access_wstrb[0]}}};
    wire [31:0] control_merged = ({27'd0, control_q} & ~byte_mask) | (access_wdata & byte_mask);
    wire [31:0] gain_merged = ({13'd0, gain_q} & ~byte_mask) | (access_wdata & byte_mask);
    wire [31:0] loop_gain_merged = ({16'd0, loop_gain_q} & ~byte_mask) | (access_wdata & byte_mask);
    wire [31:0] freq_init_merged = ({8'd0, freq_init_q} & ~byte_mask) | (access_wdata & byte_mask);
    wire [31:0] eq_config_merged = ({24'd0, eq_config_q} & ~byte_mask) | (access_wdata & byte_mask);
    wire [31:0] sync_config_merged = ({14'd0, sync_config_q} & ~byte_mask) | (access_wdata & byte_mask);
    wire [31:0] head_zone_merged = ({24'd0, head_zone_q} & ~byte_mask) | (access_wdata & byte_mask);
    wire [31:0] wedge_next_merged = ({23'd0, wedge_next_q} & ~byte_mask) | (access_wdata & byte_mask);
    wire [31:0] track_base_merged = ({12'd0, track_base_q} & ~byte_mask) | (access_wdata & byte_mask);
    wire [31:0] diag_lo_merged = (rro_diag_lo_q & ~byte_mask) | (access_wdata & byte_mask);
    wire [31:0] diag_hi_merged = ({25'd0, rro_diag_hi_q} & ~byte_mask) | (access_wdata & byte_mask);
    wire [31:0] probe_merged = ({26'd0, probe_threshold_q} & ~byte_mask) | (access_wdata & byte_mask);

    // configuration registers
    always @(posedge ctrl_clk) begin
        if (!ctrl_rst_sync_n) begin
            control_q <= CONTROL_DEFAULT;
            gain_q <= GAIN_DEFAULT;
            loop_gain_q <= LOOP_GAIN_DEFAULT;
            freq_init_q <= FREQ_INIT_DEFAULT;
            eq_config_q <= EQ_CONFIG_DEFAULT;
            sync_config_q <= SYNC_CONFIG_DEFAULT;
            head_zone_q <= 8'd0;
            wedge_next_q <= 9'd0;
            track_base_q <= 20'd0;
            probe_threshold_q <= 6'd0;
        end else begin
            if (write_control)
                control_q <= control_merged[4:0];
            if (write_gain)
                gain_q <= gain_merged[18:0];
            if (write_loop_gain)
                loop_gain_q <= loop_gain_merged[15:0];
            if (write_freq_init)
                freq_init_q <= freq_init_merged[23:0];
            if (write_eq_config)
                eq_config_q <= eq_config_merged[7:0] & 8'hF3;
            if (write_sync_config)
                sync_config_q <= sync_config_merged[17:0];
            if (write_head_zone)
                head_zone_q <= head_zone_merged[7:0];
            if (write_wedge_next)
                wedge_next_q <= wedge_next_merged[8:0];
            if (write_track_base)
                track_base_q <= track_base_merged[19:0];
            if (write_probe)
                probe_threshold_q <= probe_merged[5:0];
        end
    end

    // Clear the mask when the masked RRO word has been written. No register
    // write can meet the clear, because the slave runs one access at a time.
    always @(posedge ctrl_clk) begin
        if (!ctrl_rst_sync_n || diag_clear) begin
            rro_diag_lo_q <= 32'd0;
            rro_diag_hi_q <= 7'd0;
        end else begin
            if (write_diag_lo)
                rro_diag_lo_q <= diag_lo_merged;
            if (write_diag_hi)
                rro_diag_hi_q <= diag_hi_merged[6:0];
        end
    end

    // note writes that the core side acts on
    always @(posedge ctrl_clk) begin
        if (!ctrl_rst_sync_n) begin
            wedge_write_q <= 1'b0;
            probe_write_q <= 1'b0;
            corrected_write_q <= 1'b0;
            uncorrectable_write_q <= 1'b0;
            dropped_write_q <= 1'b0;
        end else begin
            wedge_write_q <= write_wedge_next;
            probe_write_q <= write_probe;
            corrected_write_q <= write_corrected;
            uncorrectable_write_q <= write_uncorrectable;
            dropped_write_q <= write_dropped;
        end
    end

    // Turn each write into one core-cycle pulse. A control-clock level lasts
    // two core cycles, so the core side keeps the previous level to find the
    // first of them.
    always @(posedge clk) begin
        wedge_write_seen_q <= wedge_write_q;
        probe_write_seen_q <= probe_write_q;
        corrected_write_seen_q <= corrected_write_q;
        uncorrectable_write_seen_q <= uncorrectable_write_q;
        dropped_write_seen_q <= dropped_write_q;
    end

    wire wedge_write_pulse = wedge_write_q & ~wedge_write_seen_q;

    // core-side pulses, counters cleared through the control reset too
    always @(posedge clk) begin
        cfg_probe_arm <= probe_write_q & ~probe_write_seen_q;
        cfg_rro_corrected_clear <= (corrected_write_q & ~corrected_write_seen_q) | ~ctrl_rst_sync_n;
        cfg_rro_uncorrectable_clear <= (uncorrectable_write_q & ~uncorrectable_write_seen_q) | ~ctrl_rst_sync_n;
        cfg_result_dropped_clear <= (dropped_write_q & ~dropped_write_seen_q) | ~ctrl_rst_sync_n;
    end

    // Keep the pending wedge number on the core side. The sequencer samples
    // it at the gate rise and raises wedge_taken one cycle later, so a write
    // that lands in the cycle of the sample stays pending for the next gate.
    always @(posedge clk) begin
        wedge_write_last_q <= wedge_write_pulse;
    end

    always @(posedge clk) begin
        if (!ctrl_rst_sync_n) begin
            cfg_wedge_pending <= 1'b0;
            cfg_wedge_next <= 9'd0;
        end else if (wedge_write_pulse) begin
            cfg_wedge_pending <= 1'b1;
            cfg_wedge_next <= wedge_next_q;
        end else if (wedge_taken && !wedge_write_last_q) begin
            cfg_wedge_pending <= 1'b0;
        end
    end

    // read mux
    always @(*) begin
        case (index)
            5'd0:    reg_rdata = ID_VALUE;
            5'd1:    reg_rdata = {27'd0, control_q};
            5'd2:    reg_rdata = {13'd0, gain_q};
            5'd3:    reg_rdata = {16'd0, loop_gain_q};
            5'd4:    reg_rdata = {8'd0, freq_init_q};
            5'd5:    reg_rdata = {24'd0, eq_config_q};
            5'd6:    reg_rdata = {14'd0, sync_config_q};
            5'd7:    reg_rdata = {24'd0, head_zone_q};
            5'd8:    reg_rdata = {14'd0, status_wedge_known, cfg_wedge_pending, 7'd0, wedge_next_q};
            5'd9:    reg_rdata = {12'd0, track_base_q};
            5'd10:   reg_rdata = rro_diag_lo_q;
            5'd11:   reg_rdata = {25'd0, rro_diag_hi_q};
            5'd12:   reg_rdata = {28'd0, status_fifo_entries, status_wedge_known, status_wedge_active};
            5'd13:   reg_rdata = {16'd0, rro_corrected_count};
            5'd14:   reg_rdata = {16'd0, rro_uncorrectable_count};
            5'd15:   reg_rdata = {16'd0, result_dropped_count};
            5'd16:   reg_rdata = {probe_done, 23'd0, probe_count};
            default: reg_rdata = 32'd0;
        endcase
    end

    // configuration fields
    assign cfg_lane_enable = control_q[0];
    assign cfg_rro_enable = control_q[1];
    assign cfg_log_enable = control_q[2];
    assign cfg_tap_store_enable = control_q[3];
    assign cfg_lms_allowed = control_q[4];
    assign cfg_gain = gain_q[15:0];
    assign cfg_shift = gain_q[18:16];
    assign cfg_kp = loop_gain_q[7:0];
    assign cfg_ki = loop_gain_q[15:8];
    assign cfg_freq_init = freq_init_q;
    assign cfg_lms_shift = eq_config_q[1:0];
    assign cfg_np_coef = eq_config_q[7:4];
    assign cfg_sync_pattern = sync_config_q[15:0];
    assign cfg_sync_tolerance = sync_config_q[17:16];
    assign cfg_zone = head_zone_q[3:0];
    assign cfg_head = head_zone_q[7:4];
    assign cfg_track_base = track_base_q;
    assign cfg_probe_threshold = probe_threshold_q;
    assign rro_diag = {rro_diag_hi_q, rro_diag_lo_q};

endmodule
