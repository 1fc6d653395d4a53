// Pass sequencer: the four passes of a tile, the engine-wide enable and the settings of each pass
//
// A position counter steps once per early enabled cycle through each pass and its drain, and the store reads, stream
// takes and setting changes are decoded from it. Each drain is a fixed count, long enough for the pass's last write
// to reach its bank and for the statistics to settle before the next pass loads its shift. The enable is computed a
// cycle ahead (advance_next) and drops only while pass 1 is short of input beats or the output buffer of space.
module pass_sequencer (
    input  logic        clk,
    input  logic        rst_n,

    // Stall sources
    input  logic        beat_needed,
    input  logic [2:0]  fifo_count,
    input  logic [2:0]  buffer_count,

    // Statistics of the tile
    input  logic [4:0]  magnitude_bits,
    input  logic [4:0]  pixel_bits,
    input  logic [23:0] column_sum_max,
    input  logic        last_pushed,
    input  logic        high_contrast,

    // Enable
    output logic        advance_next,

    // Store reads
    output logic        read_valid,
    output logic [6:0]  read_row,
    output logic [4:0]  read_group,
    output logic        read_first,
    output logic        read_column,
    output logic [3:0]  read_unpack,

    // Stream takes
    output logic        take,
    output logic        take_first,
    output logic        tile_start,

    // Read shift, left or right, and write side
    output logic [3:0]  shift_left,
    output logic [3:0]  shift_right,
    output logic        write_rows,
    output logic        write_columns,
    output logic        write_stream,
    output logic        write_start,

    // Partition settings
    output logic [3:0]  lane_advance,
    output logic [3:0]  lane_rst_n,
    output logic [3:0]  lane_inverse,
    output logic [3:0]  lane_round_even,
    output logic        filter_advance,
    output logic        filter_rst_n,
    output logic [1:0]  filter_mode,
    output logic [7:0]  filter_tile_exp,

    // Status
    output logic        idle,
    output logic        dark,
    output logic        contrast,
    output logic [7:0]  tile_exp_last
);

    localparam int INVERSE_HALVING_STAGES = 0;

    // Latencies in enabled cycles
    localparam int LANE_LATENCY = 156;
    localparam int FILTER_LATENCY = 6;
    localparam int STORE_READ_LATENCY = 7;
    localparam int STREAM_READ_LATENCY = 2;
    localparam int WRITE_LATENCY = 3;
    localparam int ROW_STAGGER = 3;
    localparam int WORD_POINTS = 4;

    // From a word's bank write to the settled shift it feeds, for the largest magnitude and the column sums
    localparam int MAGNITUDE_SETTLE = 3;
    localparam int COLUMN_SUM_SETTLE = 10;

    // The shift is loaded at this position and copied by the shifter a cycle later, in time for the pass's first word
    localparam int SHIFT_LOAD = 3;
    localparam int MODE_SWITCH = 100;

    localparam int LAST_ROW_WRITE = 4095 + STREAM_READ_LATENCY + ROW_STAGGER + LANE_LATENCY + FILTER_LATENCY
        + WRITE_LATENCY;
    localparam int LAST_COLUMN_WRITE = 4095 + STORE_READ_LATENCY + LANE_LATENCY + FILTER_LATENCY + WRITE_LATENCY;
    localparam int LAST_LANE_OUTPUT = 3071 + STORE_READ_LATENCY + WORD_POINTS - 1 + LANE_LATENCY;

    localparam int PASS1_END = LAST_ROW_WRITE + MAGNITUDE_SETTLE - SHIFT_LOAD;
    localparam int PASS2_END = LAST_COLUMN_WRITE + COLUMN_SUM_SETTLE - SHIFT_LOAD;
    localparam int PASS3_END = LAST_COLUMN_WRITE + MAGNITUDE_SETTLE - SHIFT_LOAD;
    // The lanes turn to forward at the end of pass 4, a few cycles after they have emptied
    localparam int PASS4_END = LAST_LANE_OUTPUT + 3;

    localparam logic [1:0] MODE_PASS   = 2'b00;
    localparam logic [1:0] MODE_FILTER = 2'b01;
    localparam logic [1:0] MODE_LOG    = 2'b10;

    // A pass 2 shift from here up shows a tile below the input range of the stated accuracy
    localparam logic signed [4:0] DARK_SHIFT = 5'sd6;

    // Largest s with sum * 2^s <= 32640 * 2^h, one threshold per s
    function automatic logic [23:0] column_threshold(input int amount);
        return 24'((32640 << INVERSE_HALVING_STAGES) >> amount);
    endfunction

    // Early enable and enable, a cycle and two behind advance_next
    logic advance;
    logic advance_q;

    // Pass and position
    logic [2:0]  pass;
    logic [12:0] position;
    logic        pass_end;
    logic        tile_waiting;

    always_comb begin
        case (pass)
            3'd1:    pass_end = position == 13'(PASS1_END - 1);
            3'd2:    pass_end = position == 13'(PASS2_END - 1);
            3'd3:    pass_end = position == 13'(PASS3_END - 1);
            default: pass_end = position == 13'(PASS4_END - 1);
        endcase
    end

    assign tile_waiting = fifo_count != 3'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pass <= 3'd0;
            position <= 13'd0;
        end else if (advance) begin
            if (pass == 3'd0) begin
                if (tile_waiting) begin
                    pass <= 3'd1;
                end
                position <= 13'd0;
            end else if (pass_end) begin
                if (pass != 3'd4) begin
                    pass <= pass + 3'd1;
                end else if (tile_waiting) begin
                    pass <= 3'd1;
                end else begin
                    pass <= 3'd0;
                end
                position <= 13'd0;
            end else begin
                position <= position + 13'd1;
            end
        end
    end

    assign idle = pass == 3'd0;

    // Stream takes in pass 1
    assign take = pass == 3'd1 && !position[12];
    assign take_first = position[6:0] == 7'd0;
    assign tile_start = pass == 3'd1 && position == 13'd0;

    // Store reads: columns in passes 2 and 3, row quads 4 to 27 in pass 4
    logic       column_pass;
    logic       row_pass;
    logic [4:0] quad;

    assign column_pass = pass == 3'd2 || pass == 3'd3;
    assign row_pass = pass == 3'd4;
    assign quad = position[11:7] + 5'd4;

    always_comb begin
        if (row_pass) begin
            read_valid = !position[12] && !(position[11] && position[10]);
            read_row = {quad, position[1:0]};
            read_group = position[6:2];
            read_first = position[6:2] == 5'd0;
        end else begin
            read_valid = column_pass && !position[12];
            read_row = position[6:0];
            read_group = position[11:7];
            read_first = position[6:0] == 7'd0;
        end
    end

    // Lanes that take the word: all four for a column word, one for a row word
    assign read_column = column_pass;
    assign read_unpack = row_pass ? 4'd1 << position[1:0] : 4'd0;

    // Shift candidates from the statistics
    logic signed [7:0] exponent;
    logic [14:0]       column_fits;
    logic [3:0]        column_shift;
    logic [3:0]        forward_shift;
    logic [3:0]        magnitude_shift;
    logic [3:0]        magnitude_shift_q;
    logic signed [8:0] pixel_headroom;
    logic signed [4:0] pixel_shift;
    logic signed [4:0] pixel_shift_q;
    logic signed [4:0] next_shift;

    always_comb begin
        if (magnitude_bits == 5'd0) begin
            forward_shift = 4'd15;
        end else if (magnitude_bits >= 5'd14) begin
            forward_shift = 4'd0;
        end else begin
            forward_shift = 4'(5'd14 - magnitude_bits);
        end

        if (magnitude_bits >= 5'd15) begin
            magnitude_shift = 4'd0;
        end else begin
            magnitude_shift = 4'(5'd15 - magnitude_bits);
        end

        // Pass 4 may shift right, down to -15
        pixel_headroom = 9'(exponent) + 9'(INVERSE_HALVING_STAGES + 7) - 9'(pixel_bits);
        if (pixel_headroom < -9'sd15) begin
            pixel_shift = -5'sd15;
        end else if (pixel_headroom > 9'sd15) begin
            pixel_shift = 5'sd15;
        end else begin
            pixel_shift = pixel_headroom[4:0];
        end

        column_shift = 4'd0;
        for (int s = 1; s <= 15; s++) begin
            if (column_fits[s-1]) begin
                column_shift = 4'(s);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 1; s <= 15; s++) begin
            column_fits[s-1] <= column_sum_max <= column_threshold(s);
        end
        magnitude_shift_q <= magnitude_shift;
        pixel_shift_q <= pixel_shift;

        case (pass)
            3'd2:    next_shift <= 5'(forward_shift);
            3'd3:    next_shift <= 5'(column_shift);
            default: next_shift <= signed'({1'b0, magnitude_shift_q}) < pixel_shift_q ? 5'(magnitude_shift_q)
                : pixel_shift_q;
        endcase
    end

    // Shift and exponent of each pass
    logic shift_load;
    logic forward;

    assign shift_load = pass >= 3'd2 && position == 13'(SHIFT_LOAD);
    assign forward = pass == 3'd2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            shift_left <= 4'd0;
            shift_right <= 4'd0;
            exponent <= 8'sd8;
        end else if (advance) begin
            if (tile_start) begin
                shift_left <= 4'd0;
                shift_right <= 4'd0;
                exponent <= 8'sd8;
            end else if (shift_load) begin
                shift_left <= next_shift[4] ? 4'd0 : next_shift[3:0];
                shift_right <= next_shift[4] ? 4'(-next_shift) : 4'd0;
                if (forward) begin
                    exponent <= exponent - 8'(next_shift) + 8'sd7;
                end else begin
                    exponent <= exponent - 8'(next_shift) + 8'(INVERSE_HALVING_STAGES - 7);
                end
            end
        end
    end

    // Dark tile, a pulse as pass 2 loads its shift
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dark <= 1'b0;
        end else begin
            dark <= advance && shift_load && forward && next_shift >= DARK_SHIFT;
        end
    end

    // High contrast, a pulse in the same cycle as dark
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            contrast <= 1'b0;
        end else begin
            contrast <= advance && shift_load && forward && high_contrast;
        end
    end

    // Filter and write side settings, switched while neither pass has samples there
    logic mode_switch;

    assign mode_switch = pass != 3'd0 && position == 13'(MODE_SWITCH);

    // A registered pulse, high in exactly the cycle of the enabled edge that follows the switch
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_start <= 1'b0;
        end else begin
            write_start <= advance && mode_switch;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            filter_mode <= MODE_PASS;
            write_rows <= 1'b0;
            write_columns <= 1'b0;
            write_stream <= 1'b0;
        end else if (advance && mode_switch) begin
            filter_mode <= pass == 3'd2 ? MODE_FILTER : pass == 3'd4 ? MODE_LOG : MODE_PASS;
            write_rows <= pass == 3'd1;
            write_columns <= column_pass;
            write_stream <= pass == 3'd4;
        end
    end

    // The exponent is that of the pass's outputs from its shift load on
    always_ff @(posedge clk) begin
        if (advance && mode_switch) begin
            filter_tile_exp <= exponent;
        end
    end

    always_ff @(posedge clk) begin
        if (last_pushed) begin
            tile_exp_last <= filter_tile_exp;
        end
    end

    // Lane direction, changed at pass entry while the lanes are empty
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_inverse <= 4'd0;
        end else if (advance && pass_end && pass == 3'd2) begin
            lane_inverse <= 4'hF;
        end else if (advance && pass_end && pass == 3'd4) begin
            lane_inverse <= 4'h0;
        end
    end

    // Half to even rounding in pass 1 only. It follows the pass a cycle late, which is harmless because the lanes
    // are empty whenever the pass changes.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_round_even <= 4'd0;
        end else begin
            lane_round_even <= {4{pass == 3'd1}};
        end
    end

    // Enable
    logic stall_input;
    logic stall_output;

    assign stall_input = beat_needed && (advance ? fifo_count <= 3'd1 : fifo_count == 3'd0);
    assign stall_output = 4'(buffer_count) + 4'(advance) + 4'(advance_q) >= 4'd4;
    assign advance_next = rst_n && !stall_input && !stall_output;

    always_ff @(posedge clk) begin
        advance <= advance_next;
        advance_q <= advance;
    end

    // One enable and reset register for each partition
    always_ff @(posedge clk) begin
        lane_advance <= {4{advance_next}};
        filter_advance <= advance_next;
        lane_rst_n <= {4{rst_n}};
        filter_rst_n <= rst_n;
    end

endmodule
