// Servo field decoder

module servo_field_decoder (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire        gate_rise,
    input  wire [15:0] cfg_sync_pattern,
    input  wire [1:0]  cfg_sync_tolerance,
    input  wire [1:0]  dec_bit,
    input  wire        dec_valid,
    input  wire [11:0] dec_index,
    output reg         sync_found,
    output reg  [11:0] sync_index,
    output reg         id_done,
    output reg         id_valid,
    output reg  [19:0] track_id
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] SEARCH = 2'd1;
    localparam [1:0] COLLECT = 2'd2;
    localparam [1:0] DONE = 2'd3;

    // number of ones in a 16-bit word
    function [4:0] ones;
        input [15:0] word;
        integer i;
        begin
            ones = 5'd0;
            for (i = 0; i < 16; i = i + 1) begin
                ones = ones + {4'd0, word[i]};
            end
        end
    endfunction

    wire run = rst_sync_n && !gate_rise;

    reg  [15:0] sync_pattern;
    reg  [1:0]  sync_tolerance;
    reg  [16:0] bit_history;
    reg         history_valid;
    reg  [11:0] history_index;
    reg         match_early;
    reg         match_late;
    reg  [1:0]  match_bits;
    reg  [11:0] match_index;
    reg         match_valid;
    reg  [1:0]  decode_state;
    reg  [39:0] id_bits;
    reg  [5:0]  id_count;
    reg         id_full;

    // latch the pattern at the gate rise
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            sync_pattern <= 16'd0;
            sync_tolerance <= 2'd0;
        end else if (gate_rise) begin
            sync_pattern <= cfg_sync_pattern;
            sync_tolerance <= cfg_sync_tolerance;
        end
    end

    // shift the decided pair in, later symbol at bit 0
    always @(posedge clk) begin
        if (!rst_sync_n || gate_rise) begin
            history_valid <= 1'b0;
        end else begin
            history_valid <= dec_valid;
        end
    end

    always @(posedge clk) begin
        if (run && dec_valid) begin
            bit_history <= {bit_history[14:0], dec_bit[0], dec_bit[1]};
            history_index <= dec_index + 12'd1;
        end
    end

    // compare the windows ending at history_index and one symbol earlier
    wire [4:0] late_errors = ones(bit_history[15:0] ^ sync_pattern);
    wire [4:0] early_errors = ones(bit_history[16:1] ^ sync_pattern);
    wire       late_open = history_index >= 12'd143 && history_index <= 12'd447;
    wire       early_open = history_index >= 12'd144 && history_index <= 12'd448;

    always @(posedge clk) begin
        if (!rst_sync_n || gate_rise) begin
            match_valid <= 1'b0;
        end else begin
            match_valid <= history_valid;
        end
    end

    always @(posedge clk) begin
        if (run && history_valid) begin
            match_late <= late_open && late_errors <= {3'd0, sync_tolerance};
            match_early <= early_open && early_errors <= {3'd0, sync_tolerance};
            match_bits <= bit_history[1:0];
            match_index <= history_index;
        end
    end

    // search for the mark, then collect the 40 ID bits
    wire searching = match_valid && decode_state == SEARCH;
    wire collecting = match_valid && decode_state == COLLECT;
    wire last_single = id_count == 6'd39;
    wire [5:0] count_next = last_single ? 6'd40 : id_count + 6'd2;
    wire timeout = searching && !match_early && !match_late && match_index >= 12'd447;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            decode_state <= IDLE;
        end else if (gate_rise) begin
            decode_state <= SEARCH;
        end else if (searching && (match_early || match_late)) begin
            decode_state <= COLLECT;
        end else if (timeout || (collecting && count_next == 6'd40)) begin
            decode_state <= DONE;
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n || gate_rise) begin
            id_count <= 6'd0;
        end else if (searching && match_early) begin
            id_count <= 6'd1;
        end else if (searching && match_late) begin
            id_count <= 6'd0;
        end else if (collecting) begin
            id_count <= count_next;
        end
    end

    always @(posedge clk) begin
        if (run && searching && match_early) begin
            id_bits <= {id_bits[38:0], match_bits[0]};
        end else if (run && collecting && last_single) begin
            id_bits <= {id_bits[38:0], match_bits[1]};
        end else if (run && collecting) begin
            id_bits <= {id_bits[37:0], match_bits};
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n || gate_rise) begin
            id_full <= 1'b0;
        end else begin
            id_full <= collecting && count_next == 6'd40;
        end
    end

    // mark found
    always @(posedge clk) begin
        if (!rst_sync_n || gate_rise) begin
            sync_found <= 1'b0;
            sync_index <= 12'd0;
        end else if (searching && match_early) begin
            sync_found <= 1'b1;
            sync_index <= match_index;
        end else if (searching && match_late) begin
            sync_found <= 1'b1;
            sync_index <= match_index + 12'd1;
        end
    end

    // undo the Manchester pairs and the Gray code, first pair in bits 39:38
    wire [19:0] id_gray;
    wire [19:0] id_binary;
    wire [19:0] pair_ok;

    genvar i;
    generate
        for (i = 0; i < 20; i = i + 1) begin : manchester
            assign id_gray[i] = id_bits[2*i+1];
            assign pair_ok[i] = id_bits[2*i+1] ^ id_bits[2*i];
        end
        for (i = 0; i < 19; i = i + 1) begin : gray
            assign id_binary[i] = id_binary[i+1] ^ id_gray[i];
        end
    endgenerate

    assign id_binary[19] = id_gray[19];

    wire id_ok = &pair_ok;

    // report the track ID
    always @(posedge clk) begin
        if (!rst_sync_n || gate_rise) begin
            id_done <= 1'b0;
            id_valid <= 1'b0;
            track_id <= 20'd0;
        end else if (id_full) begin
            id_done <= 1'b1;
            id_valid <= id_ok;
            track_id <= id_ok ? id_binary : 20'd0;
        end else if (timeout) begin
            id_done <= 1'b1;
            id_valid <= 1'b0;
            track_id <= 20'd0;
        end else begin
            id_done <= 1'b0;
        end
    end

endmodule
