// Detector chain unit testbench

`timescale 1ns/1ps

module detector_tb;

    reg  [127:0] vectors [0:65535];
    reg  [31:0]  cycle_count [0:0];

    reg          clk = 1'b0;
    reg          rst_sync_n = 1'b0;
    reg          gate_rise = 1'b0;
    reg  [7:0]   eq_out0 = 8'd0;
    reg  [7:0]   eq_out1 = 8'd0;
    reg          eq_valid0 = 1'b0;
    reg          eq_valid1 = 1'b0;
    reg  [3:0]   cfg_np_coef = 4'd0;
    reg  [15:0]  cfg_sync_pattern = 16'd0;
    reg  [1:0]   cfg_sync_tolerance = 2'd0;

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

    symbol_packer u_packer (
        .clk        (clk),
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

    viterbi_detector u_detector (
        .clk         (clk),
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

    servo_field_decoder u_decoder (
        .clk                (clk),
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

    always #0.5 clk = ~clk;

    wire [78:0] observed = {track_id, id_valid, id_done, sync_index, sync_found,
                            dec_index, dec_valid, dec_bit,
                            pair_index, pair_valid, pair_y1, pair_y0};

    integer cycle;
    integer errors;
    integer bits_out;
    reg [127:0] word;
    reg [78:0]  expected;

    initial begin
        $readmemh("build/u_detect/unit/count.hex", cycle_count);
        $readmemh("build/u_detect/unit/vectors.hex", vectors, 0, cycle_count[0] - 1);
        errors = 0;
        bits_out = 0;
        $display("detector_tb: %0d cycles", cycle_count[0]);
        for (cycle = 0; cycle < cycle_count[0]; cycle = cycle + 1) begin
            @(negedge clk);
            word = vectors[cycle];

            // compare the registered outputs with the model
            expected = word[126:48];
            if (observed !== expected) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("detector_tb: cycle %0d mismatch", cycle);
                    $display("  pair   rtl %h %h %b %0d  model %h %h %b %0d", pair_y0, pair_y1, pair_valid, pair_index,
                             expected[7:0], expected[15:8], expected[16], expected[28:17]);
                    $display("  dec    rtl %b %b %0d  model %b %b %0d", dec_bit, dec_valid, dec_index,
                             expected[30:29], expected[31], expected[43:32]);
                    $display("  field  rtl %b %0d %b %b %h  model %b %0d %b %b %h", sync_found, sync_index, id_done,
                             id_valid, track_id, expected[44], expected[56:45], expected[57], expected[58], expected[78:59]);
                end
            end
            if (dec_valid === 1'b1) begin
                bits_out = bits_out + 2;
            end
            if (id_done === 1'b1) begin
                $display("detector_tb: cycle %0d id_done sync_found %b sync_index %0d id_valid %b track_id %h",
                         cycle, sync_found, sync_index, id_valid, track_id);
            end

            // drive the next inputs
            rst_sync_n = word[0];
            gate_rise = word[1];
            eq_out0 = word[9:2];
            eq_out1 = word[17:10];
            eq_valid0 = word[18];
            eq_valid1 = word[19];
            cfg_np_coef = word[23:20];
            cfg_sync_pattern = word[39:24];
            cfg_sync_tolerance = word[41:40];
        end
        $display("detector_tb: %0d decided bits compared", bits_out);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d mismatching cycles", errors);
        end
        $finish;
    end

endmodule
