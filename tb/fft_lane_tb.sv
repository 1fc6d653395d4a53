// Testbench of the FFT lane against the specification's fixed-point arithmetic
module fft_lane_tb;

    localparam int POINTS = 128;
    localparam int LATENCY = 156;
    localparam int MAX_FRAMES = 1024;
    localparam int MAX_SLOTS = 131072;
    localparam int HISTORY = 1024;
    localparam int CASE_POINTS = 64 * 128;

    // Clock and run options

    real period_ns;
    string test_name;
    int unsigned seed;
    logic clk;

    initial begin
        period_ns = 0.909;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk = 1'b0;
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // Device under test

    logic        rst_n;
    logic        advance;
    logic        inverse;
    logic        round_even;
    logic        in_valid;
    logic        in_first;
    logic [15:0] in_re;
    logic [15:0] in_im;
    logic        out_valid;
    logic        out_first;
    logic [15:0] out_re;
    logic [15:0] out_im;
    logic        saturated;
    logic        scan_en;
    logic        test_mode;
    logic [0:0]  scan_in;
    logic [0:0]  scan_out;

    fft_lane dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .advance   (advance),
        .inverse   (inverse),
        .round_even(round_even),
        .in_valid  (in_valid),
        .in_first  (in_first),
        .in_re     (in_re),
        .in_im     (in_im),
        .out_valid (out_valid),
        .out_first (out_first),
        .out_re    (out_re),
        .out_im    (out_im),
        .saturated (saturated),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Error reporting

    int error_count = 0;
    int max_errors = 20;

    task automatic fail(input string message);
        error_count++;
        $display("ERROR %0t: %s", $time, message);
        if (error_count >= max_errors) begin
            $display("too many errors");
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    // Random numbers (xorshift, the same sequence in every simulator)

    int unsigned rng = 32'h2545_f491;

    function automatic int unsigned random32();
        rng = rng ^ (rng << 13);
        rng = rng ^ (rng >> 17);
        rng = rng ^ (rng << 5);
        return rng;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(random32() % (high - low + 1));
    endfunction

    // Case files

    // Internal width and inverse halving stages, as the case files declare them
    int lane_width = 16;
    int halving_stages = 3;

    task automatic read_meta(input string name, input string key, input bit hexadecimal, output int value);
        int fd;
        int found;
        int split;
        string line;
        string rest;
        fd = $fopen({"tests/cases/", name, ".meta"}, "r");
        if (fd == 0) begin
            fail({"cannot read tests/cases/", name, ".meta"});
            value = 0;
            return;
        end
        found = 0;
        while (found == 0 && !$feof(fd)) begin
            line = "";
            void'($fgets(line, fd));
            split = -1;
            for (int i = 0; i < line.len(); i++) begin
                if (split < 0 && line[i] == "=") begin
                    split = i;
                end
            end
            if (split > 0 && line.substr(0, split - 1) == key) begin
                rest = line.substr(split + 1, line.len() - 1);
                if (hexadecimal) begin
                    found = $sscanf(rest, "%h", value);
                end else begin
                    found = $sscanf(rest, "%d", value);
                end
            end
        end
        $fclose(fd);
        if (found != 1) begin
            fail({"no ", key, " in tests/cases/", name, ".meta"});
            value = 0;
        end
    endtask

    // Reference arithmetic

    longint work_re [POINTS];
    longint work_im [POINTS];
    bit     work_saturated;

    function automatic longint round_shift(input longint value, input int shift);
        if (shift == 0) begin
            return value;
        end
        return (value + (64'sd1 <<< (shift - 1))) >>> shift;
    endfunction

    function automatic longint saturate(input longint value, input int width);
        longint high;
        longint low;
        high = (64'sd1 <<< (width - 1)) - 1;
        low = -(64'sd1 <<< (width - 1));
        if (value > high) begin
            work_saturated = 1'b1;
            return high;
        end
        if (value < low) begin
            work_saturated = 1'b1;
            return low;
        end
        return value;
    endfunction

    // x / 2, half to even where the forward halving rounds that way, half up otherwise
    function automatic longint halve(input longint value, input bit even);
        longint quotient;
        if (!even) begin
            return round_shift(value, 1);
        end
        quotient = value >>> 1;
        return quotient + (value & quotient & 1);
    endfunction

    // Port value to the internal width. A value above 2^15 - 2^(16 - W) is clamped to that first, which rounds to the
    // largest internal value, so the conversion never saturates on the positive side.
    function automatic longint to_internal(input longint value);
        longint limit;
        limit = (64'sd1 <<< 15) - (64'sd1 <<< (16 - lane_width));
        return saturate(round_shift((value > limit) ? limit : value, 16 - lane_width), lane_width);
    endfunction

    function automatic longint twiddle_re(input int k, input int n);
        real angle;
        angle = 2.0 * 3.14159265358979323846 * real'(k) / real'(n);
        return longint'($floor($cos(angle) * 16384.0 + 0.5));
    endfunction

    function automatic longint twiddle_im(input int k, input int n, input bit inverse_sign);
        real angle;
        real value;
        angle = 2.0 * 3.14159265358979323846 * real'(k) / real'(n);
        value = inverse_sign ? $sin(angle) : -$sin(angle);
        return longint'($floor(value * 16384.0 + 0.5));
    endfunction

    longint product_re;
    longint product_im;

    task automatic complex_multiply(input longint xr, input longint xi, input longint wr, input longint wi);
        product_re = saturate(round_shift(xr * wr - xi * wi, 14), lane_width);
        product_im = saturate(round_shift(xr * wi + xi * wr, 14), lane_width);
    endtask

    // Forward: decimation in frequency, natural order in, bit-reversed order out, every stage halving (half to even
    // with round_even). Inverse: decimation in time, bit-reversed order in, natural order out, halving half up only in
    // the first halving_stages stages.
    task automatic transform(input bit inverse_mode, input bit even_mode);
        int stage;
        int pair;
        int span;
        int low;
        int high;
        int twiddle_index;
        longint a_re;
        longint a_im;
        longint b_re;
        longint b_im;
        longint diff_re;
        longint diff_im;
        work_saturated = 1'b0;
        for (int i = 0; i < POINTS; i++) begin
            if (lane_width >= 16) begin
                work_re[i] = work_re[i] <<< (lane_width - 16);
                work_im[i] = work_im[i] <<< (lane_width - 16);
            end else begin
                work_re[i] = to_internal(work_re[i]);
                work_im[i] = to_internal(work_im[i]);
            end
        end
        // One butterfly a step, stage by stage; a flat loop keeps simulators from unrolling the transform
        for (int step = 0; step < 7 * (POINTS / 2); step++) begin
            stage = step / (POINTS / 2);
            pair = step % (POINTS / 2);
            span = inverse_mode ? (1 << stage) : ((POINTS / 2) >> stage);
            low = (pair / span) * 2 * span + pair % span;
            high = low + span;
            twiddle_index = pair % span;
            a_re = work_re[low];
            a_im = work_im[low];
            b_re = work_re[high];
            b_im = work_im[high];
            if (!inverse_mode) begin
                work_re[low] = saturate(halve(a_re + b_re, even_mode), lane_width);
                work_im[low] = saturate(halve(a_im + b_im, even_mode), lane_width);
                diff_re = saturate(halve(a_re - b_re, even_mode), lane_width);
                diff_im = saturate(halve(a_im - b_im, even_mode), lane_width);
                complex_multiply(diff_re, diff_im, twiddle_re(twiddle_index, 2 * span),
                                 twiddle_im(twiddle_index, 2 * span, 1'b0));
                work_re[high] = product_re;
                work_im[high] = product_im;
            end else begin
                complex_multiply(b_re, b_im, twiddle_re(twiddle_index, 2 * span),
                                 twiddle_im(twiddle_index, 2 * span, 1'b1));
                if (stage < halving_stages) begin
                    work_re[low] = saturate(round_shift(a_re + product_re, 1), lane_width);
                    work_im[low] = saturate(round_shift(a_im + product_im, 1), lane_width);
                    work_re[high] = saturate(round_shift(a_re - product_re, 1), lane_width);
                    work_im[high] = saturate(round_shift(a_im - product_im, 1), lane_width);
                end else begin
                    work_re[low] = saturate(a_re + product_re, lane_width);
                    work_im[low] = saturate(a_im + product_im, lane_width);
                    work_re[high] = saturate(a_re - product_re, lane_width);
                    work_im[high] = saturate(a_im - product_im, lane_width);
                end
            end
        end
        for (int i = 0; i < POINTS; i++) begin
            if (lane_width > 16) begin
                work_re[i] = saturate(round_shift(work_re[i], lane_width - 16), 16);
                work_im[i] = saturate(round_shift(work_im[i], lane_width - 16), 16);
            end else begin
                work_re[i] = work_re[i] <<< (16 - lane_width);
                work_im[i] = work_im[i] <<< (16 - lane_width);
            end
        end
    endtask

    // Frames and the schedule of input slots

    logic [15:0] frame_in_re  [MAX_FRAMES * POINTS];
    logic [15:0] frame_in_im  [MAX_FRAMES * POINTS];
    logic [15:0] frame_out_re [MAX_FRAMES * POINTS];
    logic [15:0] frame_out_im [MAX_FRAMES * POINTS];
    bit          frame_saturates [MAX_FRAMES];
    bit          frame_inverse [MAX_FRAMES];
    bit          frame_even [MAX_FRAMES];
    bit          frame_fixed_output [MAX_FRAMES];
    int          frame_count = 0;

    int slot_frame [MAX_SLOTS];
    int slot_position [MAX_SLOTS];
    bit slot_stall [MAX_SLOTS];
    int slot_count = 0;

    // Fills the reference output of a frame whose input is in place, for the round_even level now on the pin
    task automatic finish_frame(input int frame, input bit inverse_mode);
        for (int i = 0; i < POINTS; i++) begin
            work_re[i] = longint'($signed(frame_in_re[frame * POINTS + i]));
            work_im[i] = longint'($signed(frame_in_im[frame * POINTS + i]));
        end
        transform(inverse_mode, round_even);
        for (int i = 0; i < POINTS; i++) begin
            if (frame_fixed_output[frame]) begin
                if (frame_out_re[frame * POINTS + i] !== work_re[i][15:0]
                    || frame_out_im[frame * POINTS + i] !== work_im[i][15:0]) begin
                    fail($sformatf("case file and bench arithmetic disagree: frame %0d point %0d file %h %h bench %h %h",
                                   frame, i, frame_out_re[frame * POINTS + i], frame_out_im[frame * POINTS + i],
                                   work_re[i][15:0], work_im[i][15:0]));
                end
            end
            frame_out_re[frame * POINTS + i] = work_re[i][15:0];
            frame_out_im[frame * POINTS + i] = work_im[i][15:0];
        end
        frame_saturates[frame] = work_saturated;
        frame_inverse[frame] = inverse_mode;
        frame_even[frame] = round_even;
    endtask

    // Random frame in one of several shapes; amplitude in bits
    task automatic make_frame(input bit inverse_mode, input int amplitude_bits);
        int frame;
        int shape;
        int amplitude;
        int value_re;
        int value_im;
        int spike;
        frame = frame_count;
        frame_count++;
        if (frame_count > MAX_FRAMES) begin
            fail("frame store full");
            $finish;
        end
        frame_fixed_output[frame] = 1'b0;
        shape = random_range(0, 5);
        amplitude = 1 << (amplitude_bits - 1);
        spike = random_range(0, POINTS - 1);
        for (int i = 0; i < POINTS; i++) begin
            case (shape)
                0: begin
                    value_re = random_range(-amplitude, amplitude - 1);
                    value_im = random_range(-amplitude, amplitude - 1);
                end
                1: begin
                    value_re = random_range(-amplitude, amplitude - 1);
                    value_im = 0;
                end
                2: begin
                    value_re = (i == spike) ? amplitude - 1 : 0;
                    value_im = (i == (spike + 77) % POINTS) ? -amplitude : 0;
                end
                3: begin
                    value_re = int'($floor(real'(amplitude - 1) * $cos(2.0 * 3.14159265358979 * 5.0 * real'(i) / 128.0)));
                    value_im = int'($floor(real'(amplitude - 1) * $sin(2.0 * 3.14159265358979 * 5.0 * real'(i) / 128.0)));
                end
                4: begin
                    value_re = (random32() & 1) ? amplitude - 1 : -amplitude;
                    value_im = (random32() & 1) ? amplitude - 1 : -amplitude;
                end
                default: begin
                    value_re = amplitude - 1;
                    value_im = -(amplitude / 2);
                end
            endcase
            frame_in_re[frame * POINTS + i] = 16'(value_re);
            frame_in_im[frame * POINTS + i] = 16'(value_im);
        end
        finish_frame(frame, inverse_mode);
    endtask

    task automatic schedule_frame(input int frame, input int stall_position);
        if (slot_count + POINTS > MAX_SLOTS) begin
            fail("bench: schedule full");
            $finish;
        end
        for (int i = 0; i < POINTS; i++) begin
            slot_frame[slot_count] = frame;
            slot_position[slot_count] = i;
            slot_stall[slot_count] = (i == stall_position);
            slot_count++;
        end
    endtask

    task automatic schedule_gap(input int frames);
        if (slot_count + frames * POINTS > MAX_SLOTS) begin
            fail("bench: schedule full");
            $finish;
        end
        for (int i = 0; i < frames * POINTS; i++) begin
            slot_frame[slot_count] = -1;
            slot_position[slot_count] = 0;
            slot_stall[slot_count] = 1'b0;
            slot_count++;
        end
    endtask

    // Frames of a lane case: one point a line, {im, re}, input and expected output at the same line
    task automatic load_case_frames(input string name, input bit inverse_mode, output int first, output int count);
        logic [35:0] input_words [CASE_POINTS];
        logic [35:0] output_words [CASE_POINTS];
        int frames;
        int declared_inverse;
        int declared_even;
        int saturates;
        // Lines that the file does not fill keep the marker in bits 35:32
        for (int i = 0; i < CASE_POINTS; i++) begin
            input_words[i] = {4'hf, 32'h0};
            output_words[i] = {4'hf, 32'h0};
        end
        $readmemh({"tests/cases/", name, ".in.hex"}, input_words);
        $readmemh({"tests/cases/", name, ".out.hex"}, output_words);
        read_meta(name, "frames", 1'b0, frames);
        read_meta(name, "inverse", 1'b0, declared_inverse);
        read_meta(name, "round_even", 1'b0, declared_even);
        first = frame_count;
        count = 0;
        if (declared_inverse != int'(inverse_mode)) begin
            fail({"case ", name, " is for the other direction"});
        end
        // round_even does nothing in inverse mode, so an inverse case may run with either level
        if (!inverse_mode && declared_even != int'(round_even)) begin
            fail($sformatf("case %s is for round_even %0d, the pin is %b", name, declared_even, round_even));
        end
        if (frames <= 0 || frames * POINTS > CASE_POINTS || frame_count + frames > MAX_FRAMES) begin
            fail($sformatf("case %s: %0d frames", name, frames));
            return;
        end
        if (input_words[frames * POINTS][35:32] == 4'h0) begin
            fail({"case ", name, " holds more lines than its frames"});
        end
        for (int f = 0; f < frames; f++) begin
            for (int i = 0; i < POINTS; i++) begin
                if (input_words[f * POINTS + i][35:32] != 4'h0 || output_words[f * POINTS + i][35:32] != 4'h0) begin
                    fail($sformatf("case %s frame %0d is short", name, f));
                    return;
                end
                frame_in_re[frame_count * POINTS + i] = input_words[f * POINTS + i][15:0];
                frame_in_im[frame_count * POINTS + i] = input_words[f * POINTS + i][31:16];
                frame_out_re[frame_count * POINTS + i] = output_words[f * POINTS + i][15:0];
                frame_out_im[frame_count * POINTS + i] = output_words[f * POINTS + i][31:16];
            end
            frame_fixed_output[frame_count] = 1'b1;
            finish_frame(frame_count, inverse_mode);
            read_meta(name, $sformatf("sat_frame_%02d", f), 1'b0, saturates);
            if (saturates != int'(frame_saturates[frame_count])) begin
                fail($sformatf("case %s frame %0d: the file says saturating %0d, the bench arithmetic %0d", name, f,
                               saturates, frame_saturates[frame_count]));
            end
            frame_count++;
        end
        count = frames;
        $display("case %s: %0d frames, round_even %b", name, frames, round_even);
    endtask

    // Driver and checker
    //
    // A cycle is enabled when advance was high in the cycle before it. Slots go to the pins in enabled cycles only;
    // in the other cycles the pins carry noise, which the lane must ignore.

    int  slot_next = 0;
    bit  running = 1'b0;
    bit  hold_advance = 1'b1;
    int  stall_percent = 0;
    bit  stall_done = 1'b0;
    bit  cycle_enabled = 1'b0;
    int  cycle_slot = -1;
    int  enabled_count = 0;
    int  last_input_cycle = -1;
    bit  in_reset = 1'b1;

    bit          history_valid [HISTORY];
    bit          history_first [HISTORY];
    logic [15:0] history_re [HISTORY];
    logic [15:0] history_im [HISTORY];
    int          history_frame [HISTORY];
    int          history_position [HISTORY];

    int frame_first_cycle [MAX_FRAMES];
    int frame_last_cycle [MAX_FRAMES];
    bit frame_flag_seen [MAX_FRAMES];
    bit frame_aborted [MAX_FRAMES];
    int recent_frames [4];

    int outputs_checked = 0;
    int reset_edges = 0;

    task automatic clear_history();
        for (int i = 0; i < HISTORY; i++) begin
            history_valid[i] = 1'b0;
            history_first[i] = 1'b0;
            history_frame[i] = -1;
        end
        for (int i = 0; i < 4; i++) begin
            recent_frames[i] = -1;
        end
        enabled_count = 0;
        last_input_cycle = -1;
    endtask

    task automatic check_output();
        int index;
        index = (enabled_count - LATENCY + HISTORY) % HISTORY;
        if (enabled_count < LATENCY) begin
            if (out_valid !== 1'b0 || out_first !== 1'b0) begin
                fail($sformatf("out_valid %b out_first %b with nothing in the lane (enabled cycle %0d)", out_valid,
                               out_first, enabled_count));
            end
            return;
        end
        if (out_valid !== history_valid[index] || out_first !== history_first[index]) begin
            fail($sformatf("enabled cycle %0d: out_valid %b out_first %b, expected %b %b (frame %0d point %0d)",
                           enabled_count, out_valid, out_first, history_valid[index], history_first[index],
                           history_frame[index], history_position[index]));
        end else if (history_valid[index]) begin
            outputs_checked++;
            if (out_re !== history_re[index] || out_im !== history_im[index]) begin
                fail($sformatf("frame %0d point %0d (%s, round_even %b): out %h %h, expected %h %h",
                               history_frame[index], history_position[index],
                               frame_inverse[history_frame[index]] ? "inverse" : "forward",
                               frame_even[history_frame[index]], out_re, out_im, history_re[index], history_im[index]));
            end
        end
    endtask

    task automatic record_input();
        int index;
        int frame;
        index = enabled_count % HISTORY;
        if (cycle_slot < 0 || slot_frame[cycle_slot] < 0) begin
            history_valid[index] = 1'b0;
            history_first[index] = 1'b0;
            history_frame[index] = -1;
            return;
        end
        frame = slot_frame[cycle_slot];
        history_valid[index] = 1'b1;
        history_first[index] = (slot_position[cycle_slot] == 0);
        history_re[index] = frame_out_re[frame * POINTS + slot_position[cycle_slot]];
        history_im[index] = frame_out_im[frame * POINTS + slot_position[cycle_slot]];
        history_frame[index] = frame;
        history_position[index] = slot_position[cycle_slot];
        if (slot_position[cycle_slot] == 0) begin
            frame_first_cycle[frame] = enabled_count;
            frame_last_cycle[frame] = -1;
            frame_flag_seen[frame] = 1'b0;
            frame_aborted[frame] = 1'b0;
            for (int i = 3; i > 0; i--) begin
                recent_frames[i] = recent_frames[i - 1];
            end
            recent_frames[0] = frame;
        end
        if (slot_position[cycle_slot] == POINTS - 1) begin
            frame_last_cycle[frame] = enabled_count;
        end
        last_input_cycle = enabled_count;
    endtask

    // The saturation flag may rise only while a saturating frame is inside the lane, with a little slack
    task automatic check_saturation_flag();
        bit allowed;
        int frame;
        if (saturated === 1'b0) begin
            return;
        end
        if (saturated !== 1'b1) begin
            fail("saturated is unknown");
            return;
        end
        allowed = 1'b0;
        for (int i = 0; i < 4; i++) begin
            frame = recent_frames[i];
            if (frame >= 0 && !frame_aborted[frame] && frame_saturates[frame]
                && enabled_count >= frame_first_cycle[frame]
                && (frame_last_cycle[frame] < 0 || enabled_count <= frame_last_cycle[frame] + LATENCY + 3)) begin
                frame_flag_seen[frame] = 1'b1;
                allowed = 1'b1;
            end
        end
        if (!allowed) begin
            fail($sformatf("saturated high with no saturating frame in the lane (enabled cycle %0d, frames %0d %0d %0d %0d)",
                           enabled_count, recent_frames[0], recent_frames[1], recent_frames[2], recent_frames[3]));
        end
    endtask

    always @(posedge clk) begin
        bit next_enabled;
        bit next_advance;

        if (in_reset) begin
            if (rst_n === 1'b0 && out_valid !== 1'b0 && reset_edges > 1) begin
                fail($sformatf("out_valid %b during reset", out_valid));
            end
            reset_edges++;
        end else begin
            check_saturation_flag();
        end

        // Cycle now ending
        if (cycle_enabled && !in_reset) begin
            check_output();
            record_input();
            enabled_count++;
        end

        // Cycle now starting
        next_enabled = (advance === 1'b1) && !in_reset;
        cycle_slot = -2;
        if (next_enabled) begin
            cycle_slot = -1;
            if (running && slot_next < slot_count) begin
                cycle_slot = slot_next;
                slot_next++;
                stall_done = 1'b0;
            end
        end
        if (cycle_slot >= 0 && slot_frame[cycle_slot] >= 0) begin
            in_valid <= 1'b1;
            in_first <= (slot_position[cycle_slot] == 0);
            in_re <= frame_in_re[slot_frame[cycle_slot] * POINTS + slot_position[cycle_slot]];
            in_im <= frame_in_im[slot_frame[cycle_slot] * POINTS + slot_position[cycle_slot]];
        end else if (next_enabled) begin
            in_valid <= 1'b0;
            in_first <= 1'b0;
            in_re <= 16'(random32());
            in_im <= 16'(random32());
        end else begin
            in_valid <= random32() % 2 == 0;
            in_first <= random32() % 2 == 0;
            in_re <= 16'(random32());
            in_im <= 16'(random32());
        end

        next_advance = 1'b1;
        if (stall_percent > 0 && int'(random32() % 100) < stall_percent) begin
            next_advance = 1'b0;
        end
        if (running && slot_next < slot_count && slot_stall[slot_next] && !stall_done) begin
            next_advance = 1'b0;
            stall_done = 1'b1;
        end
        if (hold_advance) begin
            next_advance = 1'b0;
        end
        advance <= next_advance;
        cycle_enabled = next_enabled;
    end

    // Sequencing, always at the falling edge so that the driver has settled

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic apply_reset(input int cycles);
        @(negedge clk);
        running = 1'b0;
        hold_advance = 1'b1;
        rst_n = 1'b0;
        in_reset = 1'b1;
        reset_edges = 0;
        for (int i = 0; i < 4; i++) begin
            if (recent_frames[i] >= 0) begin
                frame_aborted[recent_frames[i]] = 1'b1;
            end
        end
        wait_cycles(cycles);
        rst_n = 1'b1;
        wait_cycles(1);
        clear_history();
        in_reset = 1'b0;
        wait_cycles(2);
    endtask

    // Runs every scheduled slot, then drains the lane with advance high
    task automatic run_schedule(input int percent);
        int timeout;
        stall_percent = percent;
        running = 1'b1;
        hold_advance = 1'b0;
        timeout = 0;
        while (slot_next < slot_count) begin
            wait_cycles(1);
            timeout++;
            if (timeout > 50 * MAX_SLOTS) begin
                fail("schedule does not finish");
                return;
            end
        end
        while (enabled_count < last_input_cycle + LATENCY + 8) begin
            wait_cycles(1);
        end
        stall_percent = 0;
        wait_cycles(4);
    endtask

    task automatic check_flags(input int first_frame, input int last_frame);
        for (int f = first_frame; f <= last_frame; f++) begin
            if (frame_saturates[f] && !frame_aborted[f] && !frame_flag_seen[f]) begin
                fail($sformatf("frame %0d saturates but the saturated flag never rose", f));
            end
        end
    endtask

    // Both mode pins change only while the lane is empty
    task automatic set_mode(input bit inverse_value, input bit even_value);
        @(negedge clk);
        if (slot_next != slot_count || (last_input_cycle >= 0 && enabled_count < last_input_cycle + LATENCY + 2)) begin
            fail("bench: mode change while the lane holds data");
        end
        inverse = inverse_value;
        round_even = even_value;
        wait_cycles(3);
    endtask

    // Tests

    task automatic test_case_file(input string name, input bit inverse_mode, input bit even_mode);
        int first;
        int count;
        set_mode(inverse_mode, even_mode);
        load_case_frames(name, inverse_mode, first, count);
        for (int f = first; f < first + count; f++) begin
            schedule_frame(f, -1);
        end
        run_schedule(0);
        check_flags(first, first + count - 1);
        for (int f = first; f < first + count; f++) begin
            schedule_frame(f, -1);
            schedule_gap(f % 3 == 0 ? 1 : 0);
        end
        run_schedule(25);
        check_flags(first, first + count - 1);
    endtask

    task automatic test_random_frames(input bit inverse_mode, input bit even_mode, input int frames, input int percent);
        int first;
        set_mode(inverse_mode, even_mode);
        $display("%0d random frames, inverse %b, round_even %b", frames, inverse_mode, even_mode);
        first = frame_count;
        for (int f = 0; f < frames; f++) begin
            make_frame(inverse_mode, inverse_mode ? random_range(6, 10) : random_range(8, 16));
            schedule_frame(first + f, -1);
            if (random_range(0, 7) == 0) begin
                schedule_gap(random_range(1, 2));
            end
        end
        run_schedule(percent);
        check_flags(first, frame_count - 1);
    endtask

    // One frame for each position of a one-cycle stall, back to back
    task automatic test_stall_sweep(input bit inverse_mode, input bit even_mode);
        int first;
        set_mode(inverse_mode, even_mode);
        $display("stall sweep, inverse %b, round_even %b", inverse_mode, even_mode);
        first = frame_count;
        for (int f = 0; f < POINTS; f++) begin
            make_frame(inverse_mode, inverse_mode ? 9 : 16);
            schedule_frame(first + f, f);
        end
        run_schedule(0);
        check_flags(first, frame_count - 1);
    endtask

    // A saturating frame between clean ones: the flag must rise for it and for no other
    task automatic test_saturation(input bit inverse_mode, input bit even_mode);
        int first;
        int tries;
        set_mode(inverse_mode, even_mode);
        $display("saturating frame, inverse %b, round_even %b", inverse_mode, even_mode);
        first = frame_count;
        make_frame(inverse_mode, 8);
        schedule_frame(first, -1);
        schedule_gap(2);
        tries = 0;
        do begin
            frame_count = first + 1;
            make_frame(inverse_mode, 16);
            tries++;
        end while (!frame_saturates[first + 1] && tries < 50);
        if (!frame_saturates[first + 1]) begin
            fail("bench: no saturating frame found");
        end
        schedule_frame(first + 1, -1);
        schedule_gap(2);
        make_frame(inverse_mode, 8);
        schedule_frame(first + 2, -1);
        if (frame_saturates[first] || frame_saturates[first + 2]) begin
            fail("bench: clean frames saturate");
        end
        run_schedule(10);
        check_flags(first, first + 2);
    endtask

    // Forward frames with inputs of 32,765 to 32,767, each followed by its twin with those inputs at 32,764. Both give
    // the same output and neither may raise the flag, since the conversion clamps before it rounds.
    task automatic test_input_clamp(input bit even_mode);
        int first;
        int frame;
        int tries;
        int position;
        int big;
        set_mode(1'b0, even_mode);
        $display("input clamp pairs, round_even %b", even_mode);
        first = frame_count;
        for (int pair = 0; pair < 8; pair++) begin
            tries = 0;
            do begin
                frame_count = first + 2 * pair;
                frame = frame_count;
                frame_count += 2;
                if (frame_count > MAX_FRAMES) begin
                    fail("frame store full");
                    $finish;
                end
                frame_fixed_output[frame] = 1'b0;
                frame_fixed_output[frame + 1] = 1'b0;
                for (int i = 0; i < POINTS; i++) begin
                    case (pair)
                        // every point at the top of the range, real or imaginary
                        0: begin
                            frame_in_re[frame * POINTS + i] = 16'(32765 + i % 3);
                            frame_in_im[frame * POINTS + i] = 16'h0;
                        end
                        1: begin
                            frame_in_re[frame * POINTS + i] = 16'h8000;
                            frame_in_im[frame * POINTS + i] = 16'(32765 + (i / 5) % 3);
                        end
                        default: begin
                            frame_in_re[frame * POINTS + i] = 16'(random_range(-4096, 4095));
                            frame_in_im[frame * POINTS + i] = 16'(random_range(-4096, 4095));
                        end
                    endcase
                end
                if (pair >= 2) begin
                    for (int k = 0; k < 6; k++) begin
                        position = random_range(0, POINTS - 1);
                        big = 32765 + k % 3;
                        if (pair % 2 == 0 || k % 2 == 0) begin
                            frame_in_re[frame * POINTS + position] = 16'(big);
                        end
                        if (pair % 2 == 1) begin
                            frame_in_im[frame * POINTS + position] = 16'(big);
                        end
                    end
                end
                for (int i = 0; i < POINTS; i++) begin
                    frame_in_re[(frame + 1) * POINTS + i] = (frame_in_re[frame * POINTS + i] > 16'd32764
                        && frame_in_re[frame * POINTS + i] < 16'h8000) ? 16'd32764 : frame_in_re[frame * POINTS + i];
                    frame_in_im[(frame + 1) * POINTS + i] = (frame_in_im[frame * POINTS + i] > 16'd32764
                        && frame_in_im[frame * POINTS + i] < 16'h8000) ? 16'd32764 : frame_in_im[frame * POINTS + i];
                end
                finish_frame(frame, 1'b0);
                finish_frame(frame + 1, 1'b0);
                tries++;
            end while ((frame_saturates[frame] || frame_saturates[frame + 1]) && tries < 20);
            if (frame_saturates[frame] || frame_saturates[frame + 1]) begin
                fail($sformatf("bench: clamp pair %0d saturates a stage", pair));
            end
            for (int i = 0; i < POINTS; i++) begin
                if (frame_out_re[frame * POINTS + i] !== frame_out_re[(frame + 1) * POINTS + i]
                    || frame_out_im[frame * POINTS + i] !== frame_out_im[(frame + 1) * POINTS + i]) begin
                    fail($sformatf("bench: clamp pair %0d differs at point %0d", pair, i));
                    break;
                end
            end
            schedule_frame(frame, -1);
            schedule_frame(frame + 1, -1);
            schedule_gap(pair % 2);
        end
        run_schedule(15);
        check_flags(first, frame_count - 1);
    endtask

    task automatic test_reset_midframe(input bit inverse_mode);
        int first;
        set_mode(inverse_mode, 1'b0);
        first = frame_count;
        for (int f = 0; f < 3; f++) begin
            make_frame(inverse_mode, inverse_mode ? 9 : 16);
            schedule_frame(first + f, -1);
        end
        stall_percent = 5;
        running = 1'b1;
        hold_advance = 1'b0;
        wait_cycles(POINTS + 70);
        apply_reset(3);
        slot_next = slot_count;
        inverse = ~inverse_mode;
        wait_cycles(2);
        set_mode(inverse_mode, 1'b0);
        first = frame_count;
        for (int f = 0; f < 2; f++) begin
            make_frame(inverse_mode, inverse_mode ? 9 : 16);
            schedule_frame(first + f, -1);
        end
        run_schedule(5);
        check_flags(first, frame_count - 1);
    endtask

    // Watchdog

    initial begin
        #2000000;
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        test_name = "all";
        void'($value$plusargs("test=%s", test_name));
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("max_errors=%d", max_errors));
        rng = rng ^ (seed * 32'h9e37_79b9);
        void'(random32());
        read_meta("lane_inv", "h", 1'b0, halving_stages);
        read_meta("lane_inv", "fft_width", 1'b0, lane_width);
        $display("lane width %0d, inverse halving stages %0d", lane_width, halving_stages);

        rst_n = 1'b0;
        advance = 1'b0;
        inverse = 1'b0;
        round_even = 1'b0;
        in_valid = 1'b0;
        in_first = 1'b0;
        in_re = '0;
        in_im = '0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        clear_history();
        wait_cycles(2);
        apply_reset(4);

        case (test_name)
            // forward and inverse run every part; a part alone runs under its own name
            "forward", "forward_half_up", "forward_even", "input_clamp": begin
                if (test_name == "forward" || test_name == "forward_half_up") begin
                    test_case_file("lane_fwd", 1'b0, 1'b0);
                    test_random_frames(1'b0, 1'b0, 40, 0);
                    test_random_frames(1'b0, 1'b0, 40, 30);
                    test_saturation(1'b0, 1'b0);
                end
                if (test_name == "forward" || test_name == "forward_even") begin
                    test_case_file("lane_fwd_even", 1'b0, 1'b1);
                    test_random_frames(1'b0, 1'b1, 40, 20);
                    test_saturation(1'b0, 1'b1);
                end
                if (test_name == "forward" || test_name == "input_clamp") begin
                    test_case_file("lane_clamp", 1'b0, 1'b1);
                    test_input_clamp(1'b0);
                    test_input_clamp(1'b1);
                end
            end
            "inverse", "inverse_even": begin
                if (test_name == "inverse") begin
                    test_case_file("lane_inv", 1'b1, 1'b0);
                    test_random_frames(1'b1, 1'b0, 40, 0);
                    test_random_frames(1'b1, 1'b0, 40, 30);
                    test_saturation(1'b1, 1'b0);
                end
                test_case_file("lane_inv", 1'b1, 1'b1);
                test_random_frames(1'b1, 1'b1, 20, 20);
            end
            "stall_sweep": begin
                test_stall_sweep(1'b0, 1'b0);
                test_stall_sweep(1'b1, 1'b0);
                test_stall_sweep(1'b0, 1'b1);
            end
            "mixed": begin
                for (int round = 0; round < 3; round++) begin
                    test_random_frames(1'b0, 1'b0, 6, 40);
                    test_random_frames(1'b1, 1'b0, 6, 40);
                    test_random_frames(1'b0, 1'b1, 6, 40);
                    test_random_frames(1'b1, 1'b1, 3, 40);
                end
                test_reset_midframe(1'b0);
                test_reset_midframe(1'b1);
                test_saturation(1'b1, 1'b0);
                test_random_frames(1'b0, 1'b0, 4, 0);
            end
            default: begin
                fail({"unknown test ", test_name});
            end
        endcase

        wait_cycles(10);
        $display("%0d output points checked", outputs_checked);
        if (outputs_checked == 0) begin
            fail("nothing was checked");
        end
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
