// Input stage: stream FIFO, tile framing, pixel conversion and the lane stagger of pass 1
//
// Beats enter a four-entry FIFO whose write side counts 4,096 beats a tile and resynchronizes on tlast. An early
// tlast marks its beat as the tile's last; beat 4,095 without tlast is marked last, and the beats up to and
// including the next tlast are dropped. Pass 1 takes one beat per early enabled cycle until a marked beat and zeros
// after it, and lane i sees its pixel i enabled cycles after lane 0. A pixel above the tile's ceiling is replaced by
// the ceiling before the statistics and the conversion see it, and counted. The largest and smallest pixel of the
// tile, after the ceiling, decide the contrast flag.
module input_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        run,
    input  logic        idle,
    input  logic [15:0] pixel_ceiling,

    // Input stream
    input  logic [63:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic        s_axis_tlast,

    // Sequencer
    input  logic        advance_next,
    input  logic        take,
    input  logic        take_first,
    input  logic        tile_start,
    output logic        beat_needed,
    output logic [2:0]  fifo_count,

    // Status and statistics
    output logic        frame_error,
    output logic [4:0]  pixel_bits,
    output logic [2:0]  clamped_pixels,
    output logic        high_contrast,

    // Lane samples
    output logic [3:0]  sample_valid,
    output logic [3:0]  sample_first,
    output logic [63:0] sample_re
);

    localparam int DEPTH = 4;

    // Local enables
    logic advance;
    logic advance_q;

    always_ff @(posedge clk) begin
        advance <= advance_next;
        advance_q <= advance;
    end

    function automatic logic [15:0] convert(input logic [15:0] pixel);
        if (&pixel) begin
            return 16'h7FFF;
        end
        return {1'b0, pixel[15:1]} + 16'(pixel[0]);
    endfunction

    function automatic logic [4:0] bit_length(input logic [15:0] value);
        logic [4:0] length;
        length = 5'd0;
        for (int i = 0; i < 16; i++) begin
            if (value[i]) begin
                length = 5'(i + 1);
            end
        end
        return length;
    endfunction

    // Framing
    logic        ready_q;
    logic        accept;
    logic        push;
    logic        dropping;
    logic        dropping_next;
    logic [11:0] beat_count;
    logic [11:0] beat_count_next;
    logic        final_beat;
    logic        marked_last;

    assign s_axis_tready = ready_q & rst_n;
    assign accept = s_axis_tvalid & s_axis_tready;
    assign final_beat = beat_count == 12'd4095;
    assign marked_last = s_axis_tlast | final_beat;
    assign push = accept & !dropping;

    always_comb begin
        dropping_next = dropping;
        beat_count_next = beat_count;
        if (accept && dropping) begin
            dropping_next = !s_axis_tlast;
        end else if (accept && marked_last) begin
            dropping_next = !s_axis_tlast;
            beat_count_next = 12'd0;
        end else if (accept) begin
            beat_count_next = beat_count + 12'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dropping <= 1'b0;
            beat_count <= 12'd0;
            frame_error <= 1'b0;
        end else begin
            dropping <= dropping_next;
            beat_count <= beat_count_next;
            frame_error <= push && (s_axis_tlast != final_beat);
        end
    end

    // FIFO
    logic [64:0]      entry [DEPTH];
    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic [2:0]       count_next;
    logic [2:0]       count_held;
    logic             room_held;
    logic             room_pushed;
    logic             ready_next;
    logic             pop;
    logic             ended;
    logic [64:0]      head;

    assign head = entry[read_pointer];
    assign beat_needed = take & !ended;
    assign pop = beat_needed & advance;
    assign count_held = fifo_count - 3'(pop);
    assign count_next = count_held + 3'(push);
    assign room_held = count_held < 3'(DEPTH);
    assign room_pushed = count_held < 3'(DEPTH - 1);

    // Ready for the next cycle, with the late handshake and tlast chosen last. A dropping state always has a beat
    // count of zero, and a beat that is not marked last leaves a count above zero. The first beat of a tile is taken
    // only while RUN is set and the sequencer is idle, so no beat of the next tile waits in the FIFO while the
    // passes run.
    logic start_allowed;

    assign start_allowed = run && idle;

    always_comb begin
        if (!accept) begin
            ready_next = dropping || (room_held && (beat_count != 12'd0 || start_allowed));
        end else if (dropping) begin
            ready_next = !s_axis_tlast || (room_held && start_allowed);
        end else if (marked_last) begin
            ready_next = !s_axis_tlast || (room_pushed && start_allowed);
        end else begin
            ready_next = room_pushed;
        end
    end

    for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
        logic        entry_clk;
        logic [64:0] stored;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (push && write_pointer == 2'(k)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= {marked_last, s_axis_tdata};
        end

        assign entry[k] = stored;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            fifo_count <= 3'd0;
            ready_q <= 1'b0;
        end else begin
            write_pointer <= write_pointer + 2'(push);
            read_pointer <= read_pointer + 2'(pop);
            fifo_count <= count_next;
            ready_q <= ready_next;
        end
    end

    // Beat register, one beat or a zero beat per early enabled cycle, and zero outside pass 1
    logic        beat_clk;
    logic        beat_valid;
    logic        beat_first;
    logic [63:0] beat;
    logic [63:0] converted;
    logic [15:0] pixel_or;

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat <= head[63:0] & {64{beat_needed}};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_first <= 1'b0;
            ended <= 1'b0;
        end else if (advance) begin
            beat_valid <= take;
            beat_first <= take & take_first;
            ended <= take & (ended | (beat_needed & head[64]));
        end
    end

    // Pixel ceiling
    // The tile's copy is loaded in the cycle after the tile starts, the first in which its first beat can be in the
    // beat register. That cycle uses the register itself, so that a write taken in the last idle cycle still reaches
    // the tile, and the copy holds the ceiling through the tile whatever an APB reset does to the register.
    logic        ceiling_load;
    logic [15:0] ceiling_q;
    logic [15:0] ceiling;
    logic [15:0] ceiling_converted;
    logic [3:0]  above;
    logic [63:0] clamped;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ceiling_load <= 1'b0;
            ceiling_q <= 16'hFFFF;
        end else begin
            ceiling_load <= tile_start;
            ceiling_q <= ceiling;
        end
    end

    assign ceiling = ceiling_load ? pixel_ceiling : ceiling_q;
    assign ceiling_converted = convert(ceiling);

    // Clamp and convert. The pixel and the ceiling are both converted and the compare picks one, so that the compare
    // runs beside the rounding and not ahead of it.
    for (genvar i = 0; i < 4; i++) begin : gen_convert
        assign above[i] = beat[16*i +: 16] > ceiling;
        assign clamped[16*i +: 16] = above[i] ? ceiling : beat[16*i +: 16];
        assign converted[16*i +: 16] = above[i] ? ceiling_converted : convert(beat[16*i +: 16]);
    end

    // Clamped pixels of each new beat
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clamped_pixels <= 3'd0;
        end else if (advance_q) begin
            clamped_pixels <= 3'(above[0]) + 3'(above[1]) + 3'(above[2]) + 3'(above[3]);
        end else begin
            clamped_pixels <= 3'd0;
        end
    end

    // Largest pixel, kept as the OR of all pixels since only its bit length is used
    logic [15:0] beat_or;

    assign beat_or = clamped[15:0] | clamped[31:16] | clamped[47:32] | clamped[63:48];

    always_ff @(posedge clk) begin
        if (advance) begin
            pixel_or <= tile_start ? 16'd0 : pixel_or | beat_or;
        end
        pixel_bits <= bit_length(pixel_or);
    end

    // Contrast of the tile
    // The largest and smallest pixel are kept before the ceiling and limited by it once the tile is in. The ceiling
    // is the same for every beat of a tile, so this gives the largest and smallest clamped pixel. Each stage makes
    // one comparison, split into byte halves so that they run side by side, and the flag settles six cycles after
    // the last beat, long before pass 2 loads its shift.
    function automatic logic greater(input logic [15:0] a, input logic [15:0] b);
        logic high_greater;
        logic high_equal;
        logic low_greater;
        high_greater = a[15:8] > b[15:8];
        high_equal = a[15:8] == b[15:8];
        low_greater = a[7:0] > b[7:0];
        return high_greater || (high_equal && low_greater);
    endfunction

    function automatic logic [15:0] larger(input logic [15:0] a, input logic [15:0] b);
        return greater(a, b) ? a : b;
    endfunction

    function automatic logic [15:0] smaller(input logic [15:0] a, input logic [15:0] b);
        return greater(a, b) ? b : a;
    endfunction

    logic        tile_restart;
    logic        pairs_valid;
    logic        pairs_first;
    logic [31:0] pairs_largest;
    logic [31:0] pairs_smallest;
    logic        extremes_valid;
    logic        extremes_first;
    logic [15:0] beat_largest;
    logic [15:0] beat_smallest;
    logic [15:0] tile_largest;
    logic [15:0] tile_smallest;
    logic [15:0] largest_clamped;
    logic [15:0] smallest_clamped;
    logic [20:0] contrast_limit;

    // The next beat is the tile's first from the start of a tile until a beat is taken. The beat's own first flag
    // marks the start of each lane frame, not of the tile.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tile_restart <= 1'b1;
        end else if (advance && tile_start) begin
            tile_restart <= 1'b1;
        end else if (advance_q && beat_valid) begin
            tile_restart <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pairs_valid <= 1'b0;
            extremes_valid <= 1'b0;
        end else begin
            pairs_valid <= advance_q & beat_valid;
            extremes_valid <= pairs_valid;
        end
    end

    // Pixels 0 and 1, 2 and 3 of the beat, then the beat
    always_ff @(posedge clk) begin
        pairs_first <= tile_restart;
        pairs_largest <= {larger(beat[63:48], beat[47:32]), larger(beat[31:16], beat[15:0])};
        pairs_smallest <= {smaller(beat[63:48], beat[47:32]), smaller(beat[31:16], beat[15:0])};
    end

    always_ff @(posedge clk) begin
        extremes_first <= pairs_first;
        beat_largest <= larger(pairs_largest[31:16], pairs_largest[15:0]);
        beat_smallest <= smaller(pairs_smallest[31:16], pairs_smallest[15:0]);
    end

    // Tile
    always_ff @(posedge clk) begin
        if (extremes_valid) begin
            tile_largest <= extremes_first ? beat_largest : larger(tile_largest, beat_largest);
            tile_smallest <= extremes_first ? beat_smallest : smaller(tile_smallest, beat_smallest);
        end
    end

    always_ff @(posedge clk) begin
        largest_clamped <= smaller(tile_largest, ceiling_q);
        smallest_clamped <= smaller(tile_smallest, ceiling_q);
    end

    // P > 18 m, and a tile whose smallest pixel is 0 always has it
    always_ff @(posedge clk) begin
        contrast_limit <= {1'b0, smallest_clamped, 4'd0} + {4'd0, smallest_clamped, 1'b0};
    end

    always_ff @(posedge clk) begin
        high_contrast <= contrast_limit == 21'd0 || 21'(largest_clamped) > contrast_limit;
    end

    // Lane stagger
    logic         stagger_clk;
    logic [3:1]   stagger_valid;
    logic [3:1]   stagger_first;
    logic [63:16] stage1_re;
    logic [63:32] stage2_re;
    logic [63:48] stage3_re;

    clock_gate u_stagger_gate (
        .clk         (clk),
        .enable      (advance_q),
        .test_enable (scan_en),
        .gated_clk   (stagger_clk)
    );

    always_ff @(posedge stagger_clk) begin
        stage1_re <= converted[63:16];
        stage2_re <= stage1_re[63:32];
        stage3_re <= stage2_re[63:48];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stagger_valid <= 3'd0;
            stagger_first <= 3'd0;
        end else if (advance_q) begin
            stagger_valid <= {stagger_valid[2:1], beat_valid};
            stagger_first <= {stagger_first[2:1], beat_first};
        end
    end

    assign sample_valid = {stagger_valid, beat_valid};
    assign sample_first = {stagger_first, beat_first};
    assign sample_re = {stage3_re, stage2_re[47:32], stage1_re[31:16], converted[15:0]};

    // The FIFO never overflows and is never read empty
    always_ff @(posedge clk) begin
        if (rst_n === 1'b1) begin
            assert (!(push === 1'b1 && fifo_count == 3'(DEPTH)));
            assert (!(pop === 1'b1 && fifo_count == 3'd0));
        end
    end

endmodule
