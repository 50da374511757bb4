// Control unit testbench

`timescale 1ns/1ps

module control_tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          ctrl_rst_n = 1'b0;
    reg          ctrl_phase = 1'b0;
    reg          scan_en = 1'b0;

    reg  [15:0]  awaddr = 16'd0;
    reg          awvalid = 1'b0;
    reg  [31:0]  wdata = 32'd0;
    reg  [3:0]   wstrb = 4'd0;
    reg          wvalid = 1'b0;
    reg          bready = 1'b0;
    reg  [15:0]  araddr = 16'd0;
    reg          arvalid = 1'b0;
    reg          rready = 1'b0;
    wire         awready;
    wire         wready;
    wire [1:0]   bresp;
    wire         bvalid;
    wire         arready;
    wire [31:0]  rdata;
    wire [1:0]   rresp;
    wire         rvalid;

    reg          dp_rro_req = 1'b0;
    reg  [10:0]  dp_rro_addr = 11'd0;
    reg          dp_tap_req = 1'b0;
    reg          dp_tap_we = 1'b0;
    reg  [7:0]   dp_tap_addr = 8'd0;
    reg  [127:0] dp_tap_wdata = 128'd0;
    reg          dp_log_req = 1'b0;
    reg  [8:0]   dp_log_addr = 9'd0;
    reg  [63:0]  dp_log_wdata = 64'd0;
    wire [38:0]  dp_rro_rdata;
    wire         dp_rro_rvalid;
    wire [127:0] dp_tap_rdata;
    wire         dp_tap_rvalid;

    reg  [15:0]  status_count = 16'd0;
    reg          wedge_taken = 1'b0;

    wire ctrl_clk;
    wire dsp_clk;
    wire post_clk;
    wire rst_sync_n;
    wire ctrl_rst_sync_n;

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
    wire [8:0]   cfg_wedge_next;
    wire         cfg_wedge_pending;
    wire         cfg_probe_arm;
    wire         cfg_rro_corrected_clear;

    wire         tap_req;
    wire         tap_we;
    wire [7:0]   tap_addr;
    wire [127:0] tap_wdata;
    wire         tap_grant;
    wire [127:0] tap_rdata;
    wire         tap_rvalid;
    wire         rro_req;
    wire         rro_we;
    wire [10:0]  rro_addr;
    wire [38:0]  rro_wdata;
    wire         rro_grant;
    wire [38:0]  rro_rdata;
    wire         rro_rvalid;
    wire         log_req;
    wire [8:0]   log_addr;
    wire         log_grant;
    wire [63:0]  log_rdata;
    wire         log_rvalid;

    // units under test
    clock_control u_clock_control (
        .clk (clk), .rst_n (rst_n), .ctrl_rst_n (ctrl_rst_n), .ctrl_phase (ctrl_phase),
        .scan_en (scan_en), .dsp_active (1'b0), .post_active (1'b0),
        .ctrl_clk (ctrl_clk), .dsp_clk (dsp_clk), .post_clk (post_clk),
        .rst_sync_n (rst_sync_n), .ctrl_rst_sync_n (ctrl_rst_sync_n)
    );

    axi_lite_slave u_axi_lite_slave (
        .ctrl_clk (ctrl_clk), .ctrl_rst_sync_n (ctrl_rst_sync_n),
        .s_axi_awaddr (awaddr), .s_axi_awvalid (awvalid), .s_axi_awready (awready),
        .s_axi_wdata (wdata), .s_axi_wstrb (wstrb), .s_axi_wvalid (wvalid), .s_axi_wready (wready),
        .s_axi_bresp (bresp), .s_axi_bvalid (bvalid), .s_axi_bready (bready),
        .s_axi_araddr (araddr), .s_axi_arvalid (arvalid), .s_axi_arready (arready),
        .s_axi_rdata (rdata), .s_axi_rresp (rresp), .s_axi_rvalid (rvalid), .s_axi_rready (rready),
        .access_addr (access_addr), .access_wdata (access_wdata), .access_wstrb (access_wstrb),
        .reg_write (reg_write), .reg_rdata (reg_rdata),
        .window_read (window_read), .window_write (window_write),
        .read_wait (read_wait), .write_wait (write_wait),
        .window_ready (window_ready), .window_done (window_done), .window_rdata (window_rdata)
    );

    register_file u_register_file (
        .clk (clk), .ctrl_clk (ctrl_clk), .ctrl_rst_sync_n (ctrl_rst_sync_n),
        .access_addr (access_addr), .access_wdata (access_wdata), .access_wstrb (access_wstrb),
        .reg_write (reg_write), .reg_rdata (reg_rdata),
        .diag_clear (diag_clear), .rro_diag (rro_diag),
        .status_wedge_active (status_count[0]), .status_wedge_known (status_count[1]),
        .status_fifo_entries (status_count[3:2]),
        .rro_corrected_count (status_count), .rro_uncorrectable_count (~status_count),
        .result_dropped_count ({status_count[7:0], status_count[15:8]}),
        .probe_count (status_count[7:0]), .probe_done (status_count[15]),
        .wedge_taken (wedge_taken),
        .cfg_lane_enable (), .cfg_rro_enable (), .cfg_log_enable (), .cfg_tap_store_enable (),
        .cfg_lms_allowed (), .cfg_gain (), .cfg_shift (), .cfg_kp (), .cfg_ki (), .cfg_freq_init (),
        .cfg_lms_shift (), .cfg_np_coef (), .cfg_sync_pattern (), .cfg_sync_tolerance (),
        .cfg_zone (), .cfg_head (), .cfg_track_base (),
        .cfg_wedge_next (cfg_wedge_next), .cfg_wedge_pending (cfg_wedge_pending),
        .cfg_probe_arm (cfg_probe_arm), .cfg_probe_threshold (),
        .cfg_rro_corrected_clear (cfg_rro_corrected_clear),
        .cfg_rro_uncorrectable_clear (), .cfg_result_dropped_clear ()
    );

    memory_bridge u_memory_bridge (
        .clk (clk), .ctrl_clk (ctrl_clk), .ctrl_rst_sync_n (ctrl_rst_sync_n), .rst_sync_n (rst_sync_n),
        .access_addr (access_addr), .access_wdata (access_wdata), .access_wstrb (access_wstrb),
        .window_read (window_read), .window_write (window_write),
        .read_wait (read_wait), .write_wait (write_wait),
        .window_ready (window_ready), .window_done (window_done), .window_rdata (window_rdata),
        .rro_diag (rro_diag), .diag_clear (diag_clear), .rro_data (rro_data), .rro_check (rro_check),
        .tap_req (tap_req), .tap_we (tap_we), .tap_addr (tap_addr), .tap_wdata (tap_wdata),
        .tap_grant (tap_grant), .tap_rdata (tap_rdata), .tap_rvalid (tap_rvalid),
        .rro_req (rro_req), .rro_we (rro_we), .rro_addr (rro_addr), .rro_wdata (rro_wdata),
        .rro_grant (rro_grant), .rro_rdata (rro_rdata), .rro_rvalid (rro_rvalid),
        .log_req (log_req), .log_addr (log_addr), .log_grant (log_grant),
        .log_rdata (log_rdata), .log_rvalid (log_rvalid)
    );

    hsiao_encoder u_hsiao_encoder (
        .data (rro_data), .check (rro_check)
    );

    rro_memory u_rro_memory (
        .clk (clk), .scan_en (scan_en),
        .dp_req (dp_rro_req), .dp_addr (dp_rro_addr), .dp_rdata (dp_rro_rdata), .dp_rvalid (dp_rro_rvalid),
        .bridge_req (rro_req), .bridge_we (rro_we), .bridge_addr (rro_addr), .bridge_wdata (rro_wdata),
        .bridge_grant (rro_grant), .bridge_rdata (rro_rdata), .bridge_rvalid (rro_rvalid)
    );

    tap_memory u_tap_memory (
        .clk (clk), .scan_en (scan_en),
        .dp_req (dp_tap_req), .dp_we (dp_tap_we), .dp_addr (dp_tap_addr), .dp_wdata (dp_tap_wdata),
        .dp_rdata (dp_tap_rdata), .dp_rvalid (dp_tap_rvalid),
        .bridge_req (tap_req), .bridge_we (tap_we), .bridge_addr (tap_addr), .bridge_wdata (tap_wdata),
        .bridge_grant (tap_grant), .bridge_rdata (tap_rdata), .bridge_rvalid (tap_rvalid)
    );

    log_memory u_log_memory (
        .clk (clk), .scan_en (scan_en),
        .dp_req (dp_log_req), .dp_addr (dp_log_addr), .dp_wdata (dp_log_wdata),
        .bridge_req (log_req), .bridge_addr (log_addr), .bridge_grant (log_grant),
        .bridge_rdata (log_rdata), .bridge_rvalid (log_rvalid)
    );

    // core clock, SoC control clock and control phase
    localparam CORE_PERIOD = 10;

    always #(CORE_PERIOD / 2) clk = ~clk;

    integer cycle = 0;
    reg     settled = 1'b0;
    reg     soc_ctrl_clk = 1'b0;

    // The SoC launches the AXI inputs at the rise of its control clock and drives
    // ctrl_phase high in the first core cycle after it.
    always @(posedge clk) begin
        cycle <= cycle + 1;
        soc_ctrl_clk <= ~soc_ctrl_clk;
        ctrl_phase <= ~soc_ctrl_clk;
    end

    // check the control clock edges
    localparam CLOCK_ERRORS_SHOWN = 10;

    reg      clock_armed = 1'b0;
    reg      phase_q = 1'b0;
    reg      pass_expected = 1'b0;
    reg      shift_latched = 1'b0;
    reg      shift_edge = 1'b0;
    realtime clk_rise = 0.0;
    realtime soc_rise = -1.0;
    realtime ctrl_rise = -1.0;
    realtime previous_ctrl_rise = -1.0;
    integer  ctrl_rises = 0;
    integer  control_edges = 0;
    integer  shift_edges = 0;
    integer  clock_errors = 0;

    task clock_error;
        input [8*80-1:0] message;
        begin
            clock_errors = clock_errors + 1;
            if (clock_errors <= CLOCK_ERRORS_SHOWN)
                $display("ERROR ctrl_clk %0s at clk edge %0d", message, cycle);
        end
    endtask

    // register the phase and scan_en as the gate sees them
    always @(posedge clk) begin
        clk_rise = $realtime;
        phase_q <= ctrl_phase;
        pass_expected <= phase_q;
        shift_edge <= shift_latched;
        if (rst_sync_n === 1'b1 && ctrl_rst_sync_n === 1'b1)
            clock_armed <= 1'b1;
    end

    always @(posedge soc_ctrl_clk)
        soc_rise = $realtime;

    always @(posedge ctrl_clk) begin
        ctrl_rises = ctrl_rises + 1;
        ctrl_rise = $realtime;
    end

    // Judge each clk edge half a cycle later, when the gate output has settled.
    always @(negedge clk) begin
        if (clock_armed && shift_edge) begin
            if (ctrl_rises != 1 || ctrl_rise != clk_rise)
                clock_error("missed in shift");
            shift_edges = shift_edges + 1;
        end else if (clock_armed) begin
            if (ctrl_rises != 0 && !pass_expected)
                clock_error("rose after a core cycle with the registered phase low");
            if (ctrl_rises == 0 && pass_expected)
                clock_error("did not rise after a core cycle with the registered phase high");
            if (ctrl_rises > 1 || (ctrl_rises == 1 && ctrl_rise != clk_rise))
                clock_error("rose away from the clk edge");
            if (ctrl_rises != 0 && ctrl_rise != soc_rise)
                clock_error("rose away from the SoC control clock edge");
            if (ctrl_rises != 0 && previous_ctrl_rise >= 0.0 && ctrl_rise - previous_ctrl_rise != 2 * CORE_PERIOD)
                clock_error("edges not two core periods apart");
            if (ctrl_rises != 0)
                control_edges = control_edges + 1;
        end

        // restart the spacing check in shift and when the phase stops alternating
        if (!clock_armed || shift_edge || ctrl_phase == phase_q)
            previous_ctrl_rise = -1.0;
        else if (ctrl_rises != 0)
            previous_ctrl_rise = ctrl_rise;
        ctrl_rises = 0;
        shift_latched = scan_en;
    end

    // log every datapath read
    always @(posedge clk) begin
        if (dp_rro_rvalid)
            $display("DPREAD rro %0d %h", cycle, dp_rro_rdata);
        if (dp_tap_rvalid)
            $display("DPREAD tap %0d %h", cycle, dp_tap_rdata);
    end

    // log every core-side pulse
    always @(posedge clk) begin
        if (cfg_probe_arm)
            $display("PULSE probe %0d", cycle);
        if (cfg_rro_corrected_clear && settled)
            $display("PULSE clear %0d", cycle);
    end

    // master
    integer file;
    integer fields;
    integer errors = 0;
    integer op;
    reg [15:0] cmd_addr;
    reg [127:0] cmd_data;
    reg [3:0] cmd_strb;
    integer style;
    integer wdelay;
    integer dp_target;
    integer dp_start;
    integer dp_length;
    reg [15:0] dp_addr;
    integer conflict_target;
    integer conflict_start;
    integer conflict_length;
    reg [15:0] conflict_addr;
    reg [63:0] conflict_data;
    integer handshake_cycle;
    integer valid_cycle;
    integer wait_count;
    integer index;
    reg arready_seen;
    reg awready_seen;
    reg wready_seen;
    reg rvalid_seen;
    reg bvalid_seen;
    reg ar_done;
    reg aw_done;
    reg w_done;
    reg early_write;

    // sample the slave just after each control edge
    task control_edge;
        begin
            @(posedge ctrl_clk);
            #1;
        end
    endtask

    task sample;
        begin
            arready_seen = arready;
            awready_seen = awready;
            wready_seen = wready;
            rvalid_seen = rvalid;
            bvalid_seen = bvalid;
        end
    endtask

    // drive the datapath request of a conflict, counted in core cycles from the handshake
    task start_conflict;
        begin
            conflict_target = dp_target;
            conflict_start = dp_start;
            conflict_length = dp_length;
            conflict_addr = dp_addr;
            conflict_data = cmd_data[127:64];
            if (dp_target != 0)
                fork
                    begin : conflict
                        repeat (conflict_start - 1) begin
                            @(posedge clk);
                            #1;
                        end
                        if (conflict_target == 1) begin
                            dp_rro_req = 1'b1;
                            dp_rro_addr = conflict_addr[10:0];
                        end else if (conflict_target == 2) begin
                            dp_tap_req = 1'b1;
                            dp_tap_we = 1'b0;
                            dp_tap_addr = conflict_addr[7:0];
                        end else begin
                            dp_log_req = 1'b1;
                            dp_log_addr = conflict_addr[8:0];
                            dp_log_wdata = conflict_data;
                        end
                        repeat (conflict_length) begin
                            @(posedge clk);
                            #1;
                        end
                        dp_rro_req = 1'b0;
                        dp_tap_req = 1'b0;
                        dp_log_req = 1'b0;
                    end
                join_none
        end
    endtask

    // response ready: 0 held high, 1 toggled, 2 raised two edges after valid
    task respond_read;
        begin
            rready = style == 0 || style == 1;
            wait_count = 0;
            while (!(rvalid_seen && rready)) begin
                control_edge;
                if (rvalid && !rvalid_seen)
                    valid_cycle = cycle;
                if (style == 1)
                    rready = ~rready;
                if (style == 2 && rvalid)
                    wait_count = wait_count + 1;
                if (style == 2)
                    rready = wait_count >= 2;
                sample;
            end
            $display("READ %h %h %0d %0d", cmd_addr, rdata, rresp, valid_cycle - handshake_cycle);
            control_edge;
            rready = 1'b0;
            if (rvalid) begin
                $display("ERROR read %h answered twice", cmd_addr);
                errors = errors + 1;
            end
            sample;
        end
    endtask

    task respond_write;
        begin
            bready = style == 0 || style == 1;
            wait_count = 0;
            while (!(bvalid_seen && bready)) begin
                control_edge;
                if (bvalid && !bvalid_seen)
                    valid_cycle = cycle;
                if (style == 1)
                    bready = ~bready;
                if (style == 2 && bvalid)
                    wait_count = wait_count + 1;
                if (style == 2)
                    bready = wait_count >= 2;
                sample;
            end
            $display("WRITE %h %0d %0d", cmd_addr, bresp, valid_cycle - handshake_cycle);
            control_edge;
            bready = 1'b0;
            if (bvalid) begin
                $display("ERROR write %h answered twice", cmd_addr);
                errors = errors + 1;
            end
            sample;
        end
    endtask

    task do_read;
        begin
            araddr = cmd_addr;
            arvalid = 1'b1;
            rvalid_seen = 1'b0;
            ar_done = 1'b0;
            while (!ar_done) begin
                control_edge;
                if (arvalid && arready_seen) begin
                    handshake_cycle = cycle;
                    arvalid = 1'b0;
                    ar_done = 1'b1;
                    start_conflict;
                    valid_cycle = rvalid ? cycle : -1;
                end
                sample;
            end
            respond_read;
        end
    endtask

    task do_write;
        begin
            awaddr = cmd_addr;
            awvalid = 1'b1;
            wdata = cmd_data[31:0];
            wstrb = cmd_strb;
            wvalid = wdelay <= 0;
            aw_done = 1'b0;
            w_done = 1'b0;
            bvalid_seen = 1'b0;
            while (!w_done) begin
                control_edge;
                if (awvalid && awready_seen) begin
                    awvalid = 1'b0;
                    aw_done = 1'b1;
                end
                if (wvalid && wready_seen) begin
                    wvalid = 1'b0;
                    w_done = 1'b1;
                    handshake_cycle = cycle;
                    start_conflict;
                    valid_cycle = -1;
                end
                if (!w_done && !wvalid) begin
                    wdelay = wdelay - 1;
                    wvalid = wdelay <= 0;
                end
                sample;
            end
            respond_write;
        end
    endtask

    // read and write offered together at an idle slave
    task do_both;
        begin
            awaddr = cmd_data[47:32];
            awvalid = 1'b1;
            wdata = cmd_data[31:0];
            wstrb = 4'hF;
            wvalid = 1'b1;
            early_write = 1'b0;
            do_read;
            if (!awvalid) begin
                $display("ERROR write accepted before the read finished");
                errors = errors + 1;
            end
            awvalid = 1'b0;
            wvalid = 1'b0;
            cmd_addr = cmd_data[47:32];
            wdelay = 0;
            do_write;
        end
    endtask

    reg [8*256-1:0] command_path;

    initial begin
        if (!$value$plusargs("commands=%s", command_path))
            command_path = "build/u_ctrl/control_unit/commands.txt";
        file = $fopen(command_path, "r");
        if (file == 0) begin
            $display("ERROR no command file");
            $finish;
        end

        // reset both domains
        repeat (8) @(posedge clk);
        #1;
        rst_n = 1'b1;
        control_edge;
        control_edge;
        ctrl_rst_n = 1'b1;
        control_edge;
        control_edge;
        sample;
        settled = 1'b1;

        while (!$feof(file)) begin
            fields = $fscanf(file, "%d %h %h %h %d %d %d %d %d %h\n", op, cmd_addr, cmd_data, cmd_strb, style,
                             wdelay, dp_target, dp_start, dp_length, dp_addr);
            if (fields == 10) begin
                case (op)
                    0: do_read;
                    1: do_write;
                    2: do_both;
                    // datapath log write at a quiet time
                    3: begin
                        @(posedge clk);
                        #1;
                        dp_log_req = 1'b1;
                        dp_log_addr = cmd_addr[8:0];
                        dp_log_wdata = cmd_data[63:0];
                        @(posedge clk);
                        #1;
                        dp_log_req = 1'b0;
                        repeat (4) @(posedge clk);
                        #1;
                    end
                    // status inputs
                    4: begin
                        status_count = cmd_addr;
                        control_edge;
                        sample;
                    end
                    // control reset of style cycles, dp_start edges after a read handshake
                    5: begin
                        araddr = cmd_addr;
                        arvalid = 1'b1;
                        ar_done = 1'b0;
                        while (!ar_done) begin
                            control_edge;
                            if (arvalid && arready_seen) begin
                                handshake_cycle = cycle;
                                arvalid = 1'b0;
                                ar_done = 1'b1;
                                start_conflict;
                            end
                            sample;
                        end
                        repeat (wdelay) control_edge;
                        settled = 1'b0;
                        ctrl_rst_n = 1'b0;
                        repeat (style) control_edge;
                        ctrl_rst_n = 1'b1;
                        for (index = 0; index < 6; index = index + 1) begin
                            if (rvalid || arready || awready || wready || bvalid) begin
                                $display("ERROR AXI output high after the control reset");
                                errors = errors + 1;
                            end
                            control_edge;
                        end
                        sample;
                        settled = 1'b1;
                        $display("CTRLRESET");
                    end
                    // core reset held while a window read waits, then a register read
                    6: begin
                        rst_n = 1'b0;
                        repeat (3) control_edge;
                        araddr = cmd_addr;
                        arvalid = 1'b1;
                        for (index = 0; index < 6; index = index + 1) begin
                            control_edge;
                            if (arready) begin
                                $display("ERROR window read accepted during rst_n");
                                errors = errors + 1;
                            end
                        end
                        arvalid = 1'b0;
                        control_edge;
                        sample;
                        cmd_addr = 16'h0000;
                        do_read;
                        rst_n = 1'b1;
                        $display("COREHELD");
                    end
                    // core reset pulse right after a window read handshake
                    7: begin
                        araddr = cmd_addr;
                        arvalid = 1'b1;
                        rvalid_seen = 1'b0;
                        ar_done = 1'b0;
                        while (!ar_done) begin
                            control_edge;
                            if (arvalid && arready_seen) begin
                                handshake_cycle = cycle;
                                arvalid = 1'b0;
                                ar_done = 1'b1;
                                rst_n = 1'b0;
                                valid_cycle = -1;
                            end
                            sample;
                        end
                        repeat (style) @(posedge clk);
                        #1;
                        rst_n = 1'b1;
                        style = 0;
                        respond_read;
                    end
                    // wedge number taken by the sequencer
                    8: begin
                        @(posedge clk);
                        #1;
                        wedge_taken = 1'b1;
                        @(posedge clk);
                        #1;
                        wedge_taken = 1'b0;
                        control_edge;
                        sample;
                    end
                    default: begin
                        $display("ERROR unknown command %0d", op);
                        errors = errors + 1;
                    end
                endcase
            end
        end

        // shift with every gate open, then back to the functional phase
        @(posedge clk);
        #1;
        scan_en = 1'b1;
        repeat (16) @(posedge clk);
        #1;
        scan_en = 1'b0;
        repeat (8) @(posedge clk);
        #1;

        if (clock_errors > CLOCK_ERRORS_SHOWN)
            $display("ERROR ctrl_clk %0d more errors not shown", clock_errors - CLOCK_ERRORS_SHOWN);
        $display("CLOCK %0d control edges %0d shift edges %0d errors", control_edges, shift_edges, clock_errors);
        $display("DONE %0d", errors);
        $finish;
    end

    // watchdog
    initial begin
        #2000000;
        $display("ERROR watchdog");
        $finish;
    end

endmodule
