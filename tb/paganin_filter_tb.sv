// Testbench of the filter partition against the specification's arithmetic and the model's vectors
module paganin_filter_tb;

    localparam int LANES = 4;
    localparam int POINTS = 128;
    localparam int LATENCY = 6;
    localparam int TABLE_WORDS = 1105;
    localparam int MAX_SLOTS = 65536;
    localparam int HISTORY = 64;
    localparam int MAX_ERRORS = 20;
    localparam int LN2_Q20 = 726817;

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
    logic [1:0]  mode;
    logic [3:0]  lane_valid;
    logic [3:0]  lane_first;
    logic [63:0] lane_re;
    logic [63:0] lane_im;
    logic [7:0]  tile_exp;
    logic        coef_write;
    logic [10:0] coef_addr;
    logic [63:0] coef_wdata;
    logic [3:0]  out_valid;
    logic [63:0] out_re;
    logic [63:0] out_im;
    logic        log_error;
    logic        scan_en;
    logic        test_mode;
    logic [0:0]  scan_in;
    logic [0:0]  scan_out;

    paganin_filter dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .advance    (advance),
        .mode       (mode),
        .lane_valid (lane_valid),
        .lane_first (lane_first),
        .lane_re    (lane_re),
        .lane_im    (lane_im),
        .tile_exp   (tile_exp),
        .coef_write (coef_write),
        .coef_addr  (coef_addr),
        .coef_wdata (coef_wdata),
        .out_valid  (out_valid),
        .out_re     (out_re),
        .out_im     (out_im),
        .log_error  (log_error),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Error reporting

    int error_count = 0;

    task automatic fail(input string message);
        error_count++;
        $display("ERROR %0t: %s", $time, message);
        if (error_count >= MAX_ERRORS) begin
            $display("too many errors");
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    // Random numbers (xorshift, the same sequence in every simulator)

    int unsigned rng = 32'h6b8b_4567;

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

    logic [63:0] table_words [TABLE_WORDS];
    int          log_table [65];

    function automatic longint round_shift(input longint value, input int shift);
        return (value + (64'sd1 <<< (shift - 1))) >>> shift;
    endfunction

    function automatic int reverse_bits(input int value, input int width);
        int result;
        result = 0;
        for (int i = 0; i < width; i++) begin
            result = (result << 1) | ((value >> i) & 1);
        end
        return result;
    endfunction

    function automatic int coefficient_address(input int position, input int frame);
        int ky;
        int fy;
        int m;
        ky = reverse_bits(position, 7);
        fy = (ky < 128 - ky) ? ky : 128 - ky;
        m = reverse_bits(frame, 5);
        return (m <= 16) ? fy * 17 + m : fy * 17 + 32 - m;
    endfunction

    function automatic logic [15:0] coefficient(input int position, input int frame, input int lane);
        int field;
        field = (reverse_bits(frame, 5) <= 16) ? lane : 3 - lane;
        return table_words[coefficient_address(position, frame)][16 * field +: 16];
    endfunction

    function automatic logic [15:0] filter_value(input logic [15:0] x, input logic [15:0] h);
        longint product;
        product = round_shift(longint'($signed(x)) * longint'({48'h0, h}), 15);
        if (product > 32767) begin
            return 16'h7fff;
        end
        if (product < -32768) begin
            return 16'h8000;
        end
        return product[15:0];
    endfunction

    logic [15:0] log_result;
    bit          log_flag;

    task automatic log_value(input logic [15:0] y_bits, input logic [7:0] exponent_bits);
        int y;
        int exponent;
        int k;
        int fraction;
        int index;
        int weight;
        longint interpolated;
        longint accumulator;
        longint quotient;
        y = int'($signed(y_bits));
        exponent = int'($signed(exponent_bits));
        log_flag = 1'b0;
        if (y <= 0) begin
            log_result = 16'h7fff;
            log_flag = 1'b1;
            return;
        end
        k = 0;
        while ((y >> (k + 1)) != 0) begin
            k++;
        end
        fraction = (y << (14 - k)) - 16384;
        index = fraction >> 8;
        weight = fraction & 255;
        interpolated = longint'(log_table[index])
            + round_shift(longint'(log_table[index + 1] - log_table[index]) * weight, 8);
        accumulator = -longint'(k + exponent - 15) * LN2_Q20 - interpolated;
        quotient = round_shift(accumulator, 9);
        if (quotient > 32767) begin
            log_result = 16'h7fff;
            log_flag = 1'b1;
        end else if (quotient < -32768) begin
            log_result = 16'h8000;
            log_flag = 1'b1;
        end else begin
            log_result = quotient[15:0];
        end
    endtask

    // Schedule: one slot for each enabled cycle, with the expected output it leads to

    logic [3:0]  slot_valid [MAX_SLOTS];
    logic [3:0]  slot_first [MAX_SLOTS];
    logic [63:0] slot_re [MAX_SLOTS];
    logic [63:0] slot_im [MAX_SLOTS];
    logic [63:0] slot_expect_re [MAX_SLOTS];
    logic [63:0] slot_expect_im [MAX_SLOTS];
    logic [3:0]  slot_expect_error [MAX_SLOTS];
    logic [3:0]  slot_alternative [MAX_SLOTS];
    logic [63:0] slot_alternative_re [MAX_SLOTS];
    logic [63:0] slot_alternative_im [MAX_SLOTS];
    bit          slot_write [MAX_SLOTS];
    int          slot_write_address [MAX_SLOTS];
    int          slot_count = 0;

    task automatic add_slot();
        if (slot_count >= MAX_SLOTS) begin
            fail("bench: schedule full");
            $finish;
        end
        slot_valid[slot_count] = 4'h0;
        slot_first[slot_count] = 4'h0;
        slot_re[slot_count] = {random32(), random32()};
        slot_im[slot_count] = {random32(), random32()};
        slot_expect_re[slot_count] = '0;
        slot_expect_im[slot_count] = '0;
        slot_expect_error[slot_count] = 4'h0;
        slot_alternative[slot_count] = 4'h0;
        slot_write[slot_count] = 1'b0;
        slot_count++;
    endtask

    // Puts a point of one lane into a slot, making slots as needed, and fills in the expected result
    task automatic place(input int slot, input int lane, input logic [15:0] re, input logic [15:0] im,
                         input bit first, input logic [15:0] expect_re, input logic [15:0] expect_im,
                         input bit expect_error);
        while (slot_count <= slot) begin
            add_slot();
        end
        slot_valid[slot][lane] = 1'b1;
        slot_first[slot][lane] = first;
        slot_re[slot][16 * lane +: 16] = re;
        slot_im[slot][16 * lane +: 16] = im;
        slot_expect_re[slot][16 * lane +: 16] = expect_re;
        slot_expect_im[slot][16 * lane +: 16] = expect_im;
        slot_expect_error[slot][lane] = expect_error;
    endtask

    // Driver and checker. A cycle is enabled when advance was high in the cycle before it; the pins carry noise in
    // every other cycle.

    int  slot_next = 0;
    bit  running = 1'b0;
    bit  hold_advance = 1'b1;
    int  stall_percent = 0;
    bit  cycle_enabled = 1'b0;
    int  cycle_slot = -1;
    int  enabled_count = 0;
    int  last_input_cycle = -100;
    bit  in_reset = 1'b1;
    int  reset_edges = 0;
    int  points_checked = 0;
    bit  slot_writes_on = 1'b0;

    bit [3:0]    history_valid [HISTORY];
    logic [63:0] history_re [HISTORY];
    logic [63:0] history_im [HISTORY];
    logic [3:0]  history_error [HISTORY];
    logic [3:0]  history_alternative [HISTORY];
    logic [63:0] history_alternative_re [HISTORY];
    logic [63:0] history_alternative_im [HISTORY];
    int          history_slot [HISTORY];

    task automatic clear_history();
        for (int i = 0; i < HISTORY; i++) begin
            history_valid[i] = 4'h0;
            history_error[i] = 4'h0;
            history_alternative[i] = 4'h0;
            history_slot[i] = -1;
        end
        enabled_count = 0;
        last_input_cycle = -100;
    endtask

    task automatic check_output();
        int index;
        bit error_expected;
        index = (enabled_count - LATENCY + HISTORY) % HISTORY;
        if (enabled_count < LATENCY) begin
            if (out_valid !== 4'h0) begin
                fail($sformatf("out_valid %b with nothing inside (enabled cycle %0d)", out_valid, enabled_count));
            end
            return;
        end
        if (out_valid !== history_valid[index]) begin
            fail($sformatf("enabled cycle %0d: out_valid %b, expected %b (slot %0d)", enabled_count, out_valid,
                           history_valid[index], history_slot[index]));
            return;
        end
        error_expected = |(history_valid[index] & history_error[index]);
        if (log_error !== error_expected) begin
            fail($sformatf("slot %0d: log_error %b, expected %b", history_slot[index], log_error, error_expected));
        end
        for (int lane = 0; lane < LANES; lane++) begin
            if (history_valid[index][lane]) begin
                bit alternative;
                points_checked++;
                alternative = history_alternative[index][lane]
                    && out_re[16 * lane +: 16] === history_alternative_re[index][16 * lane +: 16]
                    && out_im[16 * lane +: 16] === history_alternative_im[index][16 * lane +: 16];
                if ((out_re[16 * lane +: 16] !== history_re[index][16 * lane +: 16]
                     || out_im[16 * lane +: 16] !== history_im[index][16 * lane +: 16]) && !alternative) begin
                    fail($sformatf("slot %0d lane %0d (mode %b): out %h %h, expected %h %h", history_slot[index],
                                   lane, mode, out_re[16 * lane +: 16], out_im[16 * lane +: 16],
                                   history_re[index][16 * lane +: 16], history_im[index][16 * lane +: 16]));
                end
            end
        end
    endtask

    task automatic record_input();
        int index;
        index = enabled_count % HISTORY;
        if (cycle_slot < 0) begin
            history_valid[index] = 4'h0;
            history_error[index] = 4'h0;
            history_alternative[index] = 4'h0;
            history_slot[index] = -1;
            return;
        end
        history_valid[index] = slot_valid[cycle_slot];
        history_re[index] = slot_expect_re[cycle_slot];
        history_im[index] = slot_expect_im[cycle_slot];
        history_error[index] = slot_expect_error[cycle_slot];
        history_alternative[index] = slot_alternative[cycle_slot];
        history_alternative_re[index] = slot_alternative_re[cycle_slot];
        history_alternative_im[index] = slot_alternative_im[cycle_slot];
        history_slot[index] = cycle_slot;
        if (slot_valid[cycle_slot] != 4'h0) begin
            last_input_cycle = enabled_count;
        end
    endtask

    always @(posedge clk) begin
        bit next_enabled;
        bit next_advance;

        if (in_reset) begin
            if (rst_n === 1'b0 && out_valid !== 4'h0 && reset_edges > 1) begin
                fail($sformatf("out_valid %b during reset", out_valid));
            end
            reset_edges++;
        end

        if (cycle_enabled && !in_reset) begin
            check_output();
            record_input();
            enabled_count++;
        end

        next_enabled = (advance === 1'b1) && !in_reset;
        cycle_slot = -2;
        if (next_enabled) begin
            cycle_slot = -1;
            if (running && slot_next < slot_count) begin
                cycle_slot = slot_next;
                slot_next++;
            end
        end
        if (cycle_slot >= 0) begin
            lane_valid <= slot_valid[cycle_slot];
            lane_first <= slot_first[cycle_slot];
            lane_re <= slot_re[cycle_slot];
            lane_im <= slot_im[cycle_slot];
        end else if (next_enabled) begin
            lane_valid <= 4'h0;
            lane_first <= 4'h0;
            lane_re <= {random32(), random32()};
            lane_im <= {random32(), random32()};
        end else begin
            lane_valid <= 4'(random32());
            lane_first <= 4'(random32());
            lane_re <= {random32(), random32()};
            lane_im <= {random32(), random32()};
        end

        // The coefficient port, when the slots drive it, rewrites words with their own contents
        if (slot_writes_on) begin
            if (cycle_slot >= 0 && slot_write[cycle_slot]) begin
                coef_write <= 1'b1;
                coef_addr <= 11'(slot_write_address[cycle_slot]);
                coef_wdata <= table_words[slot_write_address[cycle_slot]];
            end else begin
                coef_write <= 1'b0;
                coef_addr <= 11'(random32());
                coef_wdata <= {random32(), random32()};
            end
        end

        next_advance = 1'b1;
        if (stall_percent > 0 && int'(random32() % 100) < stall_percent) begin
            next_advance = 1'b0;
        end
        if (hold_advance) begin
            next_advance = 1'b0;
        end
        advance <= next_advance;
        cycle_enabled = next_enabled;
    end

    // Sequencing at the falling edge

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
        wait_cycles(cycles);
        rst_n = 1'b1;
        wait_cycles(1);
        clear_history();
        slot_next = slot_count;
        in_reset = 1'b0;
        wait_cycles(2);
    endtask

    task automatic run_schedule(input int percent);
        int timeout;
        stall_percent = percent;
        running = 1'b1;
        hold_advance = 1'b0;
        timeout = 0;
        while (slot_next < slot_count || enabled_count < last_input_cycle + LATENCY + 4) begin
            wait_cycles(1);
            timeout++;
            if (timeout > 20 * MAX_SLOTS) begin
                fail("schedule does not finish");
                return;
            end
        end
        stall_percent = 0;
    endtask

    // Mode and exponent change only while the filter is empty, and a few enabled cycles pass before new data
    task automatic set_mode(input logic [1:0] new_mode, input logic [7:0] new_exponent);
        @(negedge clk);
        if (slot_next != slot_count || enabled_count < last_input_cycle + LATENCY + 2) begin
            fail("bench: mode change while the filter holds data");
        end
        mode = new_mode;
        tile_exp = new_exponent;
        running = 1'b1;
        hold_advance = 1'b0;
        repeat (4) begin
            add_slot();
        end
        run_schedule(0);
    endtask

    // Coefficient port: one word a cycle, whatever the reset and the enable do
    task automatic write_table_word(input int address, input logic [63:0] word);
        @(negedge clk);
        coef_write = 1'b1;
        coef_addr = 11'(address);
        coef_wdata = word;
        table_words[address] = word;
        @(negedge clk);
        coef_write = 1'b0;
        coef_addr = 11'(random32());
        coef_wdata = {random32(), random32()};
    endtask

    task automatic load_table_file();
        logic [67:0] words [TABLE_WORDS + 1];
        for (int i = 0; i <= TABLE_WORDS; i++) begin
            words[i] = {4'hf, 64'h0};
        end
        $readmemh("tests/cases/coef_table.hex", words);
        for (int i = 0; i < TABLE_WORDS; i++) begin
            if (words[i][67:64] != 4'h0) begin
                fail($sformatf("coef_table.hex ends at line %0d", i));
                return;
            end
        end
        if (words[TABLE_WORDS][67:64] == 4'h0) begin
            fail("coef_table.hex is longer than the table");
        end
        for (int i = 0; i < TABLE_WORDS; i++) begin
            write_table_word(i, words[i][63:0]);
        end
    endtask

    task automatic load_table_random();
        for (int i = 0; i < TABLE_WORDS; i++) begin
            write_table_word(i, {random32(), random32()});
        end
    endtask

    // Tests

    // Pass-through: the model's vectors, then random data; lane i runs i slots behind lane 0
    task automatic test_pass(input logic [1:0] pass_mode, input int percent);
        logic [131:0] inputs [1025];
        logic [131:0] outputs [1025];
        int base;
        set_mode(pass_mode, 8'(random32()));
        for (int i = 0; i <= 1024; i++) begin
            inputs[i] = {4'hf, 128'h0};
            outputs[i] = {4'hf, 128'h0};
        end
        $readmemh("tests/cases/filter_pass.in.hex", inputs);
        $readmemh("tests/cases/filter_pass.out.hex", outputs);
        if (inputs[1023][131:128] != 4'h0 || outputs[1023][131:128] != 4'h0 || inputs[1024][131:128] == 4'h0) begin
            fail("filter_pass files do not hold 1,024 lines");
        end
        base = slot_count;
        for (int n = 0; n < 1024; n++) begin
            if (outputs[n][127:0] !== inputs[n][127:0]) begin
                fail($sformatf("filter_pass line %0d: the file's output differs from its input", n));
            end
            for (int lane = 0; lane < LANES; lane++) begin
                place(base + n + lane, lane, inputs[n][16 * lane +: 16], inputs[n][64 + 16 * lane +: 16],
                      (n % POINTS) == 0, outputs[n][16 * lane +: 16], outputs[n][64 + 16 * lane +: 16], 1'b0);
            end
        end
        base = slot_count + 3;
        for (int n = 0; n < 600; n++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (random_range(0, 3) != 0) begin
                    logic [15:0] re;
                    logic [15:0] im;
                    re = 16'(random32());
                    im = 16'(random32());
                    place(base + n, lane, re, im, random_range(0, 20) == 0, re, im, 1'b0);
                end
            end
        end
        run_schedule(percent);
    endtask

    // Filter mode over a whole pass of 32 frames in step
    task automatic test_multiply_file(input int percent);
        logic [131:0] inputs [4097];
        logic [131:0] outputs [4097];
        int base;
        logic [15:0] expect_re;
        logic [15:0] expect_im;
        for (int i = 0; i <= 4096; i++) begin
            inputs[i] = {4'hf, 128'h0};
            outputs[i] = {4'hf, 128'h0};
        end
        $readmemh("tests/cases/filter_mul.in.hex", inputs);
        $readmemh("tests/cases/filter_mul.out.hex", outputs);
        if (inputs[4095][131:128] != 4'h0 || outputs[4095][131:128] != 4'h0 || inputs[4096][131:128] == 4'h0) begin
            fail("filter_mul files do not hold 4,096 lines");
        end
        set_mode(2'b01, 8'(random32()));
        base = slot_count;
        for (int n = 0; n < 32 * POINTS; n++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                expect_re = filter_value(inputs[n][16 * lane +: 16], coefficient(n % POINTS, n / POINTS, lane));
                expect_im = filter_value(inputs[n][64 + 16 * lane +: 16], coefficient(n % POINTS, n / POINTS, lane));
                if (expect_re !== outputs[n][16 * lane +: 16] || expect_im !== outputs[n][64 + 16 * lane +: 16]) begin
                    fail($sformatf("filter_mul line %0d lane %0d: the file says %h %h, the bench arithmetic %h %h", n,
                                   lane, outputs[n][16 * lane +: 16], outputs[n][64 + 16 * lane +: 16], expect_re,
                                   expect_im));
                end
                place(base + n, lane, inputs[n][16 * lane +: 16], inputs[n][64 + 16 * lane +: 16], (n % POINTS) == 0,
                      outputs[n][16 * lane +: 16], outputs[n][64 + 16 * lane +: 16], 1'b0);
            end
        end
        run_schedule(percent);
        set_mode(2'b00, 8'h00);
    endtask

    // Filter mode on random points, including the extremes, with whatever table is loaded
    task automatic test_multiply_random(input int frames, input int percent);
        int base;
        logic [15:0] re;
        logic [15:0] im;
        logic [15:0] h;
        set_mode(2'b01, 8'(random32()));
        base = slot_count;
        for (int n = 0; n < frames * POINTS; n++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                case (random_range(0, 3))
                    0: re = 16'h8000;
                    1: re = 16'h7fff;
                    default: re = 16'(random32());
                endcase
                im = 16'(random32());
                h = coefficient(n % POINTS, n / POINTS, lane);
                place(base + n, lane, re, im, (n % POINTS) == 0, filter_value(re, h), filter_value(im, h), 1'b0);
            end
        end
        run_schedule(percent);
        set_mode(2'b00, 8'h00);
    endtask

    // Table writes during a filtered pass, each one rewriting a word with its own contents. A write to the macro that a
    // read needs in the same cycle wins, so that sample takes 1.0, and a read of another macro is not disturbed. The
    // read for a sample is issued in the cycle after the write driven beside it, and samples within two slots of
    // either end of a burst may take either coefficient.
    task automatic test_table_collisions();
        localparam int MARGIN = 2;
        int base;
        int macro;
        int length;
        int start;
        int slot;
        int address;
        int near_same;
        int certain_same;
        int certain_other;
        logic [15:0] re;
        logic [15:0] im;
        logic [15:0] h;
        set_mode(2'b01, 8'(random32()));
        base = slot_count;
        for (int n = 0; n < 32 * POINTS; n++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                re = 16'(random32());
                im = 16'(random32());
                h = coefficient(n % POINTS, n / POINTS, lane);
                place(base + n, lane, re, im, (n % POINTS) == 0, filter_value(re, h), filter_value(im, h), 1'b0);
            end
        end

        // Bursts of 6 to 28 writes, each burst to one macro
        for (int burst = 0; burst < 40; burst++) begin
            macro = burst % 5;
            length = 6 + (burst * 7) % 23;
            start = base + 40 + burst * 100;
            for (int s = start; s < start + length; s++) begin
                slot_write[s] = 1'b1;
                slot_write_address[s] = macro * 256 + random_range(0, (macro == 4) ? TABLE_WORDS - 1 - 1024 : 255);
            end
        end

        certain_same = 0;
        certain_other = 0;
        for (int n = 0; n < 32 * POINTS; n++) begin
            slot = base + n;
            address = coefficient_address(n % POINTS, n / POINTS);
            near_same = 0;
            for (int s = slot + 1 - MARGIN; s <= slot + 1 + MARGIN; s++) begin
                if (slot_write[s] && slot_write_address[s] / 256 == address / 256) begin
                    near_same++;
                end
            end
            if (near_same == 2 * MARGIN + 1) begin
                certain_same++;
                slot_expect_re[slot] = slot_re[slot];
                slot_expect_im[slot] = slot_im[slot];
            end else if (near_same > 0) begin
                slot_alternative[slot] = 4'hf;
                slot_alternative_re[slot] = slot_re[slot];
                slot_alternative_im[slot] = slot_im[slot];
            end else if (slot_write[slot + 1 - MARGIN] && slot_write[slot + 1 + MARGIN]) begin
                certain_other++;
            end
        end
        $display("table writes: %0d samples meet a write to their own macro, %0d one to another", certain_same,
                 certain_other);
        if (certain_same < 40 || certain_other < 200) begin
            fail($sformatf("bench: only %0d samples meet a write to their macro and %0d a write to another",
                           certain_same, certain_other));
        end

        slot_writes_on = 1'b1;
        run_schedule(0);
        slot_writes_on = 1'b0;
        @(negedge clk);
        coef_write = 1'b0;
        set_mode(2'b00, 8'h00);
    endtask

    // Log mode: the model's frames, each with its own exponent, lanes staggered as in the last pass
    task automatic test_log_file(input int percent);
        logic [135:0] inputs [3073];
        logic [131:0] outputs [3073];
        int frames;
        int exponent;
        int base;
        for (int i = 0; i <= 3072; i++) begin
            inputs[i] = {8'hff, 128'h0};
            outputs[i] = {4'hf, 128'h0};
        end
        $readmemh("tests/cases/filter_log.in.hex", inputs);
        $readmemh("tests/cases/filter_log.out.hex", outputs);
        read_meta("filter_log", "frames", 1'b0, frames);
        if (frames * POINTS > 3072 || frames <= 0) begin
            fail($sformatf("filter_log: %0d frames", frames));
            return;
        end
        for (int f = 0; f < frames; f++) begin
            read_meta("filter_log", $sformatf("tile_exp_%02d", f), 1'b1, exponent);
            set_mode(2'b10, 8'(exponent));
            base = slot_count;
            for (int n = 0; n < POINTS; n++) begin
                int line;
                line = f * POINTS + n;
                if (inputs[line][135:128] !== 8'(exponent)) begin
                    fail($sformatf("filter_log line %0d: exponent %h, the frame's is %h", line, inputs[line][135:128],
                                   8'(exponent)));
                end
                if (outputs[line][131:128] === 4'hf && outputs[line][127:0] === 128'h0) begin
                    fail("filter_log.out.hex is short");
                    return;
                end
                for (int lane = 0; lane < LANES; lane++) begin
                    log_value(inputs[line][16 * lane +: 16], 8'(exponent));
                    if (log_result !== outputs[line][16 * lane +: 16] || log_flag !== outputs[line][128 + lane]
                        || outputs[line][64 + 16 * lane +: 16] !== 16'h0) begin
                        fail($sformatf("filter_log line %0d lane %0d: the file says %h error %b, the bench %h %b", line,
                                       lane, outputs[line][16 * lane +: 16], outputs[line][128 + lane], log_result,
                                       log_flag));
                    end
                    place(base + n + lane, lane, inputs[line][16 * lane +: 16], inputs[line][64 + 16 * lane +: 16],
                          n == 0, outputs[line][16 * lane +: 16], 16'h0, outputs[line][128 + lane]);
                end
            end
            run_schedule(percent);
        end
        set_mode(2'b00, 8'h00);
    endtask

    // Log mode on random values over the whole exponent range
    task automatic test_log_random(input int passes, input int percent);
        int base;
        logic [15:0] y;
        logic [7:0] exponent;
        for (int pass = 0; pass < passes; pass++) begin
            case (pass % 4)
                0: exponent = 8'h00;
                1: exponent = 8'h80;
                2: exponent = 8'h7f;
                default: exponent = 8'(random32());
            endcase
            set_mode(2'b10, exponent);
            base = slot_count;
            for (int n = 0; n < 2 * POINTS; n++) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    case (random_range(0, 5))
                        0: y = 16'(random_range(-3, 0));
                        1: y = 16'(random_range(1, 20));
                        2: y = 16'h7fff;
                        3: y = 16'(random32());
                        default: y = 16'(random_range(1, 32767));
                    endcase
                    log_value(y, exponent);
                    if (random_range(0, 9) != 0) begin
                        place(base + n + lane, lane, y, 16'(random32()), n == 0, log_result, 16'h0, log_flag);
                    end
                end
            end
            run_schedule(percent);
        end
        set_mode(2'b00, 8'h00);
    endtask

    // One tile's sequence of modes: rows through, columns filtered, columns through, rows to the logarithm
    task automatic test_tile_sequence(input int percent);
        test_pass(2'b00, percent);
        test_multiply_random(32, percent);
        test_pass(2'b11, percent);
        test_log_random(1, percent);
    endtask

    // Table words written during a core reset and with the enable low must land
    task automatic test_table_in_reset();
        logic [63:0] word;
        @(negedge clk);
        rst_n = 1'b0;
        in_reset = 1'b1;
        reset_edges = 0;
        running = 1'b0;
        hold_advance = 1'b1;
        for (int i = 0; i < TABLE_WORDS; i += 3) begin
            word = {random32(), random32()};
            write_table_word(i, word);
        end
        rst_n = 1'b1;
        wait_cycles(1);
        clear_history();
        slot_next = slot_count;
        in_reset = 1'b0;
        wait_cycles(2);
        for (int i = 1; i < TABLE_WORDS; i += 3) begin
            word = {random32(), random32()};
            write_table_word(i, word);
        end
    endtask

    task automatic test_reset_midstream();
        int base;
        logic [15:0] y;
        set_mode(2'b10, 8'h05);
        base = slot_count;
        for (int n = 0; n < 300; n++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                y = 16'(random32());
                log_value(y, 8'h05);
                place(base + n + lane, lane, y, 16'h0, n == 0, log_result, 16'h0, log_flag);
            end
        end
        stall_percent = 20;
        running = 1'b1;
        hold_advance = 1'b0;
        wait_cycles(150);
        apply_reset(3);
        mode = 2'b00;
        tile_exp = 8'h00;
    endtask

    // Watchdog

    initial begin
        #1000000;
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        test_name = "all";
        void'($value$plusargs("test=%s", test_name));
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        rng = rng ^ (seed * 32'h9e37_79b9);
        void'(random32());
        for (int i = 0; i <= 64; i++) begin
            log_table[i] = int'($floor($ln(1.0 + real'(i) / 64.0) * 1048576.0 + 0.5));
        end
        if (log_table[64] != LN2_Q20) begin
            fail("bench: logarithm table");
        end

        rst_n = 1'b0;
        advance = 1'b0;
        mode = 2'b00;
        tile_exp = 8'h00;
        lane_valid = 4'h0;
        lane_first = 4'h0;
        lane_re = '0;
        lane_im = '0;
        coef_write = 1'b0;
        coef_addr = '0;
        coef_wdata = '0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        clear_history();
        wait_cycles(2);
        apply_reset(4);

        case (test_name)
            "pass": begin
                test_pass(2'b00, 0);
                test_pass(2'b11, 0);
                test_pass(2'b00, 35);
                test_pass(2'b11, 35);
            end
            "multiply": begin
                load_table_file();
                test_multiply_file(0);
                test_multiply_file(30);
                load_table_random();
                test_multiply_random(32, 20);
                test_table_collisions();
            end
            "log": begin
                test_log_file(0);
                test_log_file(30);
                test_log_random(8, 25);
            end
            "mixed": begin
                load_table_random();
                test_table_in_reset();
                test_tile_sequence(30);
                test_reset_midstream();
                test_tile_sequence(0);
            end
            default: begin
                fail({"unknown test ", test_name});
            end
        endcase

        wait_cycles(10);
        $display("%0d output points checked", points_checked);
        if (points_checked == 0) begin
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
