// Engine testbench: tiles from the model's cases, stream and register checks, resets and throughput
module uakari_pre_tb;

    localparam int BEATS_IN = 4096;
    localparam int BEATS_OUT = 2304;
    localparam int MAX_BEATS = 4112;
    localparam int MAX_CASES = 40;
    localparam int TABLE_WORDS = 1105;
    localparam int QUEUE = 64;
    localparam int APB_TIMEOUT = 200;
    localparam int TILE_LIMIT = 18000;

    localparam logic [11:0] REG_ID = 12'h000;
    localparam logic [11:0] REG_CTRL = 12'h004;
    localparam logic [11:0] REG_STATUS = 12'h008;
    localparam logic [11:0] REG_FRAME_ERRORS = 12'h00c;
    localparam logic [11:0] REG_TILE_COUNT = 12'h010;
    localparam logic [11:0] REG_TABLE_ADDR = 12'h014;
    localparam logic [11:0] REG_TABLE_LO = 12'h018;
    localparam logic [11:0] REG_TABLE_HI = 12'h01c;
    localparam logic [11:0] REG_TILE_EXP = 12'h020;
    localparam logic [11:0] REG_PIXEL_CEILING = 12'h024;
    localparam logic [11:0] REG_CLAMPED_PIXELS = 12'h028;

    localparam logic [31:0] ID_VALUE = 32'h5541_5052;
    localparam logic [31:0] CTRL_RUN = 32'h1;
    localparam logic [31:0] CTRL_IRQ_DONE = 32'h2;
    localparam logic [31:0] CTRL_IRQ_ERR = 32'h4;
    localparam logic [31:0] CTRL_IRQ_DARK = 32'h8;
    localparam logic [31:0] CTRL_IRQ_CONTRAST = 32'h10;
    localparam int STATUS_DONE = 0;
    localparam int STATUS_LANE_SAT = 1;
    localparam int STATUS_LOG_ERR = 2;
    localparam int STATUS_FRAME_ERR = 3;
    localparam int STATUS_SHIFT_SAT = 4;
    localparam int STATUS_DARK = 5;
    localparam int STATUS_CONTRAST = 6;
    localparam logic [31:0] STATUS_STICKY = 32'h7f;
    localparam logic [15:0] CEILING_RESET = 16'hffff;
    localparam int STATUS_BUSY = 8;

    // Stream behaviour, chosen per tile
    localparam int SOURCE_FULL = 0;
    localparam int SOURCE_RANDOM = 1;
    localparam int SOURCE_GAPS = 2;
    localparam int SOURCE_BURSTS = 3;
    localparam int SINK_READY = 0;
    localparam int SINK_RANDOM = 1;
    localparam int SINK_TOGGLE = 2;
    localparam int SINK_GAPS = 3;
    localparam int SINK_DRAIN_HOLD = 4;
    localparam int SINK_BURSTS = 5;

    // Clocks: clk from +period_ns, pclk at 10 ns, with offsets so that their edges never meet at time 0

    real period_ns;
    logic clk;
    logic pclk;

    initial begin
        period_ns = 0.909;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk = 1'b0;
        #0.3;
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        pclk = 1'b0;
        #1.7;
        forever begin
            #5.0;
            pclk = ~pclk;
        end
    end

    // Device under test

    logic        rst_n;
    logic [63:0] s_axis_tdata;
    logic        s_axis_tvalid;
    logic        s_axis_tready;
    logic        s_axis_tlast;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tready;
    logic        m_axis_tlast;
    logic        presetn;
    logic        psel;
    logic        penable;
    logic        pwrite;
    logic [11:0] paddr;
    logic [31:0] pwdata;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        irq;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    uakari_pre dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (s_axis_tlast),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .pclk          (pclk),
        .presetn       (presetn),
        .psel          (psel),
        .penable       (penable),
        .pwrite        (pwrite),
        .paddr         (paddr),
        .pwdata        (pwdata),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .irq           (irq),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Error reporting

    int error_count = 0;
    int max_errors = 20;

    task automatic fail(input string message);
        error_count++;
        $display("ERROR %0.3f ns: %s", $realtime, message);
        if (error_count >= max_errors) begin
            $display("too many errors");
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    // Random numbers (xorshift, the same sequence in every simulator)

    int unsigned rng = 32'h1f12_3bb5;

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

    task automatic find_meta(input string name, input string key, input bit hexadecimal, output int value,
                             output bit present);
        int fd;
        int found;
        int split;
        string line;
        string rest;
        present = 1'b0;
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
        present = (found == 1);
    endtask

    task automatic read_meta(input string name, input string key, input bit hexadecimal, output int value);
        bit present;
        find_meta(name, key, hexadecimal, value, present);
        if (!present) begin
            fail({"no ", key, " in tests/cases/", name, ".meta"});
            value = 0;
        end
    endtask

    task automatic read_meta_text(input string name, input string key, output string value);
        int fd;
        int split;
        string line;
        value = "";
        fd = $fopen({"tests/cases/", name, ".meta"}, "r");
        if (fd == 0) begin
            fail({"cannot read tests/cases/", name, ".meta"});
            return;
        end
        while (value == "" && !$feof(fd)) begin
            line = "";
            void'($fgets(line, fd));
            while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r")) begin
                line = line.substr(0, line.len() - 2);
            end
            split = -1;
            for (int i = 0; i < line.len(); i++) begin
                if (split < 0 && line[i] == "=") begin
                    split = i;
                end
            end
            if (split > 0 && split < line.len() - 1 && line.substr(0, split - 1) == key) begin
                value = line.substr(split + 1, line.len() - 1);
            end
        end
        $fclose(fd);
        if (value == "") begin
            fail({"no ", key, " in tests/cases/", name, ".meta"});
        end
    endtask

    logic [63:0] case_input [MAX_CASES * MAX_BEATS];
    logic [63:0] case_output [MAX_CASES * BEATS_OUT];
    string       case_name [MAX_CASES];
    int          case_beats [MAX_CASES];
    int          case_tlast [MAX_CASES];
    logic [7:0]  case_exponent [MAX_CASES];
    logic [6:0]  case_status [MAX_CASES];
    logic [15:0] case_ceiling [MAX_CASES];
    int          case_clamped [MAX_CASES];
    string       case_table [MAX_CASES];
    bit          case_flat [MAX_CASES];
    int          case_flat_result [MAX_CASES];
    int          case_count = 0;
    logic [63:0] table_words [TABLE_WORDS];
    logic [63:0] allpass_words [TABLE_WORDS];

    // CONTRAST from a case's own pixels: P and m after the ceiling, with the zeros that follow an early tlast and
    // without the beats dropped after a late one
    function automatic bit contrast_of_case(input int index);
        int high;
        int low;
        int pixel;
        high = 0;
        low = 32'hffff;
        for (int beat = 0; beat < BEATS_IN; beat++) begin
            for (int lane = 0; lane < 4; lane++) begin
                pixel = (beat < case_beats[index]) ? int'(case_input[index * MAX_BEATS + beat][16 * lane +: 16]) : 0;
                pixel = (pixel > int'(case_ceiling[index])) ? int'(case_ceiling[index]) : pixel;
                high = (pixel > high) ? pixel : high;
                low = (pixel < low) ? pixel : low;
            end
        end
        return low == 0 || high > 18 * low;
    endfunction

    task automatic load_case(input string name, output int index);
        logic [67:0] input_lines [MAX_BEATS + 1];
        logic [67:0] output_lines [BEATS_OUT + 1];
        int value;
        bit present;
        bit contrast;
        for (int i = 0; i < case_count; i++) begin
            if (case_name[i] == name) begin
                index = i;
                return;
            end
        end
        index = case_count;
        if (case_count >= MAX_CASES) begin
            fail("bench: too many cases");
            $finish;
        end
        case_count++;
        case_name[index] = name;
        for (int i = 0; i <= MAX_BEATS; i++) begin
            input_lines[i] = {4'hf, 64'h0};
        end
        for (int i = 0; i <= BEATS_OUT; i++) begin
            output_lines[i] = {4'hf, 64'h0};
        end
        $readmemh({"tests/cases/", name, ".in.hex"}, input_lines);
        $readmemh({"tests/cases/", name, ".out.hex"}, output_lines);
        read_meta(name, "beats", 1'b0, case_beats[index]);
        read_meta(name, "tlast_beat", 1'b0, case_tlast[index]);
        read_meta(name, "tile_exp", 1'b1, value);
        case_exponent[index] = 8'(value);
        case_status[index] = 7'b0000001;
        read_meta(name, "lane_sat", 1'b0, value);
        case_status[index][STATUS_LANE_SAT] = (value != 0);
        read_meta(name, "log_err", 1'b0, value);
        case_status[index][STATUS_LOG_ERR] = (value != 0);
        read_meta(name, "frame_err", 1'b0, value);
        case_status[index][STATUS_FRAME_ERR] = (value != 0);
        read_meta(name, "shift_sat", 1'b0, value);
        case_status[index][STATUS_SHIFT_SAT] = (value != 0);
        read_meta(name, "dark", 1'b0, value);
        case_status[index][STATUS_DARK] = (value != 0);
        read_meta(name, "ceiling", 1'b1, value);
        case_ceiling[index] = 16'(value);
        read_meta(name, "clamped", 1'b0, case_clamped[index]);
        read_meta_text(name, "table", case_table[index]);
        if (case_beats[index] <= 0 || case_beats[index] > MAX_BEATS || case_tlast[index] != case_beats[index] - 1) begin
            fail($sformatf("case %s: %0d beats with tlast on %0d", name, case_beats[index], case_tlast[index]));
            case_beats[index] = 1;
        end
        for (int i = 0; i < case_beats[index]; i++) begin
            if (input_lines[i][67:64] != 4'h0) begin
                fail($sformatf("case %s: the input ends at line %0d", name, i));
                break;
            end
            case_input[index * MAX_BEATS + i] = input_lines[i][63:0];
        end
        if (input_lines[case_beats[index]][67:64] == 4'h0) begin
            fail({"case ", name, ": the input is longer than its beats"});
        end
        for (int i = 0; i < BEATS_OUT; i++) begin
            if (output_lines[i][67:64] != 4'h0) begin
                fail($sformatf("case %s: the output ends at line %0d", name, i));
                break;
            end
            case_output[index * BEATS_OUT + i] = output_lines[i][63:0];
        end
        if (output_lines[BEATS_OUT][67:64] == 4'h0) begin
            fail({"case ", name, ": the output is longer than a tile"});
        end

        // CONTRAST from the model's key, which must agree with the tile's pixels. A case without the key takes the
        // value of the pixels.
        contrast = contrast_of_case(index);
        find_meta(name, "contrast", 1'b0, value, present);
        if (present && (value != 0) != contrast) begin
            fail($sformatf("case %s: contrast=%0d, its pixels give %0d", name, value, contrast));
        end else if (!present) begin
            $display("case %s: no contrast key, %0d from the pixels", name, contrast);
        end
        case_status[index][STATUS_CONTRAST] = present ? (value != 0) : contrast;

        // A flat tile has a known result, -ln of the pixel in Q4.11 within 1 LSB, which the bench checks on its own.
        // A lane holds a pixel p as rnd(min(rnd(p, 1), 32764), 2) internal LSB of 8 pixel LSB each. On a tile with
        // DARK set that step is far more than 1 LSB of the result, so there the result is -ln of the held value
        // (a flat tile of 3 reads as 8).
        case_flat[index] = (case_beats[index] == BEATS_IN);
        for (int i = 0; i < case_beats[index] && case_flat[index]; i++) begin
            if (case_input[index * MAX_BEATS + i] != {4{case_input[index * MAX_BEATS][15:0]}}) begin
                case_flat[index] = 1'b0;
            end
        end
        if (case_flat[index]) begin
            real pixel;
            real result;
            int held;
            pixel = real'(case_input[index * MAX_BEATS][15:0]) / 32768.0;
            if (case_status[index][STATUS_DARK]) begin
                held = (int'(case_input[index * MAX_BEATS][15:0]) + 1) >> 1;
                held = (held > 32764) ? 32764 : held;
                held = (held + 2) >> 2;
                pixel = real'(8 * held) / 32768.0;
            end
            if (pixel == 0.0) begin
                case_flat_result[index] = 32767;
            end else begin
                result = $floor(-$ln(pixel) * 2048.0 + 0.5);
                if (result > 32767.0) begin
                    result = 32767.0;
                end
                if (result < -32768.0) begin
                    result = -32768.0;
                end
                case_flat_result[index] = int'(result);
            end
            $display("case %s: flat at %h%s, expected output %0d", name, case_input[index * MAX_BEATS][15:0],
                     case_status[index][STATUS_DARK] ? " with DARK" : "", case_flat_result[index]);
        end
    endtask

    task automatic read_table_file(input string file, output logic [63:0] words [TABLE_WORDS]);
        logic [67:0] lines [TABLE_WORDS + 1];
        for (int i = 0; i <= TABLE_WORDS; i++) begin
            lines[i] = {4'hf, 64'h0};
        end
        $readmemh({"tests/cases/", file}, lines);
        for (int i = 0; i < TABLE_WORDS; i++) begin
            if (lines[i][67:64] != 4'h0) begin
                fail($sformatf("%s ends at line %0d", file, i));
                return;
            end
            words[i] = lines[i][63:0];
        end
        if (lines[TABLE_WORDS][67:64] == 4'h0) begin
            fail({file, " is longer than the table"});
        end
    endtask

    task automatic load_table_file();
        read_table_file("coef_table.hex", table_words);
        read_table_file("coef_allpass.hex", allpass_words);
        for (int i = 0; i < TABLE_WORDS; i++) begin
            table_image[i] = table_words[i];
        end
    endtask

    // Reference engine: the specification's arithmetic over a whole tile, for tiles that the bench makes itself.
    // It runs on the table image, the words the bench has loaded into the engine.

    localparam int POINTS = 128;
    localparam int LANE_WIDTH = 14;
    localparam int PASS3_LIMIT = 32640;
    localparam int DARK_SHIFT = 6;
    localparam int LN2_Q20 = 726817;

    logic [63:0] table_image [TABLE_WORDS];
    logic [15:0] ceiling_image = CEILING_RESET;
    longint      twiddle_re [2][7][64];
    longint      twiddle_im [2][7][64];
    int          log_table [65];
    logic [15:0] tile_pixels [POINTS][POINTS];
    longint      store_re [POINTS][POINTS];
    longint      store_im [POINTS][POINTS];
    longint      frame_re [POINTS];
    longint      frame_im [POINTS];
    logic [63:0] reference_output [BEATS_OUT];
    logic [7:0]  reference_exponent;
    logic [6:0]  reference_status;
    int          reference_clamped;
    longint      reference_column_sum;
    bit          saturated_flag;
    bit          shift_saturated_flag;

    task automatic reference_setup();
        real angle;
        for (int inverse = 0; inverse < 2; inverse++) begin
            for (int stage = 0; stage < 7; stage++) begin
                for (int n = 0; n < (1 << stage); n++) begin
                    angle = 2.0 * 3.14159265358979323846 * real'(n) / real'(2 << stage);
                    twiddle_re[inverse][stage][n] = longint'($floor($cos(angle) * 16384.0 + 0.5));
                    twiddle_im[inverse][stage][n] = longint'($floor((inverse != 0 ? $sin(angle) : -$sin(angle))
                                                                     * 16384.0 + 0.5));
                end
            end
        end
        for (int i = 0; i <= 64; i++) begin
            log_table[i] = int'($floor($ln(1.0 + real'(i) / 64.0) * 1048576.0 + 0.5));
        end
        if (log_table[64] != LN2_Q20) begin
            fail("bench: logarithm table");
        end
    endtask

    function automatic longint round_shift(input longint value, input int shift);
        if (shift == 0) begin
            return value;
        end
        return (value + (64'sd1 <<< (shift - 1))) >>> shift;
    endfunction

    localparam int IN_FILTER = 0;
    localparam int IN_LANE = 1;
    localparam int IN_SHIFT = 2;

    // Clamps to the signed width-bit range and notes a saturation in a lane or the read shift
    function automatic longint clamp(input longint value, input int width, input int place);
        longint high;
        high = (64'sd1 <<< (width - 1)) - 1;
        if (value > high || value < -high - 1) begin
            saturated_flag |= (place == IN_LANE);
            shift_saturated_flag |= (place == IN_SHIFT);
            return (value > high) ? high : -high - 1;
        end
        return value;
    endfunction

    function automatic longint magnitude(input longint value);
        return (value < 0) ? -value : value;
    endfunction

    function automatic int shift_for(input longint value, input longint limit);
        int shift;
        if (value == 0) begin
            return 15;
        end
        shift = 0;
        while (shift < 15 && (value <<< (shift + 1)) <= limit) begin
            shift++;
        end
        return shift;
    endfunction

    function automatic int bit_length(input longint value);
        int length;
        length = 0;
        while (length < 63 && (value >>> length) != 0) begin
            length++;
        end
        return length;
    endfunction

    function automatic int reverse_bits(input int value, input int width);
        int result;
        result = 0;
        for (int i = 0; i < width; i++) begin
            result = (result << 1) | ((value >> i) & 1);
        end
        return result;
    endfunction

    // x / 2 in a forward stage: half up, or half to even where round_even is high
    function automatic longint halve(input longint value, input bit even);
        longint quotient;
        if (!even) begin
            return round_shift(value, 1);
        end
        quotient = value >>> 1;
        return quotient + (value & quotient & 1);
    endfunction

    // Lane input conversion: a store mantissa above 2^15 - 2^(16 - W) is clamped to it before the rounding shift
    function automatic longint lane_input(input longint value);
        longint limit;
        limit = (64'sd1 <<< 15) - (64'sd1 <<< (16 - LANE_WIDTH));
        return clamp(round_shift((value > limit) ? limit : value, 16 - LANE_WIDTH), LANE_WIDTH, IN_LANE);
    endfunction

    function automatic longint read_shift(input longint value, input int shift);
        if (shift < 0) begin
            return round_shift(value, -shift);
        end
        return clamp(value <<< shift, 16, IN_SHIFT);
    endfunction

    // One lane frame in place: forward is decimation in frequency with every stage halving, inverse decimation in
    // time with no stage halving
    task automatic lane_frame(input bit inverse, input bit even);
        int span;
        int low;
        int high;
        int stage_index;
        longint a_re;
        longint a_im;
        longint b_re;
        longint b_im;
        longint w_re;
        longint w_im;
        longint x_re;
        longint x_im;
        for (int i = 0; i < POINTS; i++) begin
            frame_re[i] = lane_input(frame_re[i]);
            frame_im[i] = lane_input(frame_im[i]);
        end
        for (int stage = 0; stage < 7; stage++) begin
            stage_index = inverse ? stage : 6 - stage;
            span = 1 << stage_index;
            for (int pair = 0; pair < POINTS / 2; pair++) begin
                low = (pair / span) * 2 * span + pair % span;
                high = low + span;
                a_re = frame_re[low];
                a_im = frame_im[low];
                b_re = frame_re[high];
                b_im = frame_im[high];
                w_re = twiddle_re[inverse][stage_index][pair % span];
                w_im = twiddle_im[inverse][stage_index][pair % span];
                if (!inverse) begin
                    frame_re[low] = clamp(halve(a_re + b_re, even), LANE_WIDTH, IN_LANE);
                    frame_im[low] = clamp(halve(a_im + b_im, even), LANE_WIDTH, IN_LANE);
                    x_re = clamp(halve(a_re - b_re, even), LANE_WIDTH, IN_LANE);
                    x_im = clamp(halve(a_im - b_im, even), LANE_WIDTH, IN_LANE);
                    frame_re[high] = clamp(round_shift(x_re * w_re - x_im * w_im, 14), LANE_WIDTH, IN_LANE);
                    frame_im[high] = clamp(round_shift(x_re * w_im + x_im * w_re, 14), LANE_WIDTH, IN_LANE);
                end else begin
                    x_re = clamp(round_shift(b_re * w_re - b_im * w_im, 14), LANE_WIDTH, IN_LANE);
                    x_im = clamp(round_shift(b_re * w_im + b_im * w_re, 14), LANE_WIDTH, IN_LANE);
                    frame_re[low] = clamp(a_re + x_re, LANE_WIDTH, IN_LANE);
                    frame_im[low] = clamp(a_im + x_im, LANE_WIDTH, IN_LANE);
                    frame_re[high] = clamp(a_re - x_re, LANE_WIDTH, IN_LANE);
                    frame_im[high] = clamp(a_im - x_im, LANE_WIDTH, IN_LANE);
                end
            end
        end
        for (int i = 0; i < POINTS; i++) begin
            frame_re[i] = frame_re[i] <<< (16 - LANE_WIDTH);
            frame_im[i] = frame_im[i] <<< (16 - LANE_WIDTH);
        end
    endtask

    // Pass 2 coefficient of frame position j in frame g, lane i
    function automatic longint reference_coefficient(input int position, input int frame, input int lane);
        int ky;
        int fy;
        int m;
        ky = reverse_bits(position, 7);
        fy = (ky < POINTS - ky) ? ky : POINTS - ky;
        m = reverse_bits(frame, 5);
        if (m <= 16) begin
            return longint'(table_image[fy * 17 + m][16 * lane +: 16]);
        end
        return longint'(table_image[fy * 17 + 32 - m][16 * (3 - lane) +: 16]);
    endfunction

    function automatic longint filter_multiply(input longint value, input longint coefficient);
        return clamp(round_shift(value * coefficient, 15), 16, IN_FILTER);
    endfunction

    // -ln(y * 2^(exponent - 15)) in Q4.11; bit 16 of the result is log_error
    function automatic logic [16:0] negative_log(input longint y, input int exponent);
        int k;
        int fraction;
        longint interpolated;
        longint quotient;
        if (y <= 0) begin
            return {1'b1, 16'h7fff};
        end
        k = bit_length(y) - 1;
        fraction = int'((y <<< (14 - k)) - 16384);
        interpolated = longint'(log_table[fraction >> 8])
            + round_shift(longint'(log_table[(fraction >> 8) + 1] - log_table[fraction >> 8]) * (fraction & 255), 8);
        quotient = round_shift(-longint'(k + exponent - 15) * LN2_Q20 - interpolated, 9);
        if (quotient > 32767) begin
            return {1'b1, 16'h7fff};
        end
        if (quotient < -32768) begin
            return {1'b1, 16'h8000};
        end
        return {1'b0, quotient[15:0]};
    endfunction

    // Whole tile from tile_pixels into reference_output, reference_exponent, reference_status (without FRAME_ERR)
    // and reference_clamped, with the given PIXEL_CEILING
    task automatic reference_tile(input logic [15:0] ceiling);
        longint largest;
        longint pixel_peak;
        longint pixel_floor;
        longint column_sum;
        int exponent;
        int shift;
        int headroom;
        logic [16:0] result;
        bit log_error;
        bit dark;
        saturated_flag = 1'b0;
        shift_saturated_flag = 1'b0;
        log_error = 1'b0;

        // Pass 1: rows from the stream, pixels above the ceiling replaced by it first, halving half to even
        largest = 0;
        pixel_peak = 0;
        pixel_floor = 65535;
        reference_clamped = 0;
        for (int row = 0; row < POINTS; row++) begin
            for (int x = 0; x < POINTS; x++) begin
                if (tile_pixels[row][x] > ceiling) begin
                    tile_pixels[row][x] = ceiling;
                    reference_clamped++;
                end
                pixel_peak = (longint'(tile_pixels[row][x]) > pixel_peak) ? longint'(tile_pixels[row][x]) : pixel_peak;
                pixel_floor = (longint'(tile_pixels[row][x]) < pixel_floor) ? longint'(tile_pixels[row][x])
                                                                            : pixel_floor;
                frame_re[x] = round_shift(longint'(tile_pixels[row][x]), 1);
                frame_re[x] = (frame_re[x] > 32767) ? 32767 : frame_re[x];
                frame_im[x] = 0;
            end
            lane_frame(1'b0, 1'b1);
            for (int n = 0; n < POINTS; n++) begin
                store_re[row][n] = frame_re[n];
                store_im[row][n] = frame_im[n];
                largest = (magnitude(frame_re[n]) > largest) ? magnitude(frame_re[n]) : largest;
                largest = (magnitude(frame_im[n]) > largest) ? magnitude(frame_im[n]) : largest;
            end
        end
        exponent = 8;

        // Pass 2: columns, forward and filtered, halving half up
        shift = shift_for(largest, 16383);
        dark = (shift >= DARK_SHIFT);
        largest = 0;
        for (int column = 0; column < POINTS; column++) begin
            for (int j = 0; j < POINTS; j++) begin
                frame_re[j] = read_shift(store_re[j][column], shift);
                frame_im[j] = read_shift(store_im[j][column], shift);
            end
            lane_frame(1'b0, 1'b0);
            column_sum = 0;
            for (int j = 0; j < POINTS; j++) begin
                store_re[j][column] = filter_multiply(frame_re[j], reference_coefficient(j, column / 4, column % 4));
                store_im[j][column] = filter_multiply(frame_im[j], reference_coefficient(j, column / 4, column % 4));
                column_sum += magnitude(store_re[j][column]) + magnitude(store_im[j][column]);
            end
            largest = (column_sum > largest) ? column_sum : largest;
        end
        exponent = exponent - shift + 7;
        reference_column_sum = largest;

        // Pass 3: columns, inverse
        shift = shift_for(largest, PASS3_LIMIT);
        largest = 0;
        for (int column = 0; column < POINTS; column++) begin
            for (int j = 0; j < POINTS; j++) begin
                frame_re[j] = read_shift(store_re[j][column], shift);
                frame_im[j] = read_shift(store_im[j][column], shift);
            end
            lane_frame(1'b1, 1'b0);
            for (int j = 0; j < POINTS; j++) begin
                store_re[j][column] = frame_re[j];
                store_im[j][column] = frame_im[j];
                largest = (magnitude(frame_re[j]) > largest) ? magnitude(frame_re[j]) : largest;
                largest = (magnitude(frame_im[j]) > largest) ? magnitude(frame_im[j]) : largest;
            end
        end
        exponent = exponent - shift - 7;

        // Pass 4: rows 16 to 111, inverse, then -ln of every point and the crop
        headroom = exponent - 7 - (bit_length(pixel_peak) - 14);
        headroom = (headroom < -15) ? -15 : ((headroom > 15) ? 15 : headroom);
        shift = shift_for(largest, 32767);
        shift = (headroom < shift) ? headroom : shift;
        exponent = exponent - shift - 7;
        for (int row = 16; row < 112; row++) begin
            for (int n = 0; n < POINTS; n++) begin
                frame_re[n] = read_shift(store_re[row][n], shift);
                frame_im[n] = read_shift(store_im[row][n], shift);
            end
            lane_frame(1'b1, 1'b0);
            for (int x = 0; x < POINTS; x++) begin
                result = negative_log(frame_re[x], exponent);
                log_error |= result[16];
                if (x >= 16 && x < 112) begin
                    reference_output[96 * ((row - 16) / 4) + x - 16][16 * (row % 4) +: 16] = result[15:0];
                end
            end
        end
        reference_exponent = 8'(exponent);
        reference_status = {pixel_floor == 0 || pixel_peak > 18 * pixel_floor, dark, shift_saturated_flag, 1'b0,
                            log_error, saturated_flag, 1'b1};
    endtask

    // The simulator inlines a task at each of its calls, and with reference_tile inlined at every call the bench's C++
    // build ran for over 20 minutes. One process therefore runs it for every caller, in zero time.
    bit          reference_pending = 1'b0;
    logic [15:0] reference_ceiling;

    initial begin
        forever begin
            wait (reference_pending);
            reference_tile(reference_ceiling);
            reference_pending = 1'b0;
        end
    end

    task automatic compute_reference(input logic [15:0] ceiling);
        reference_ceiling = ceiling;
        reference_pending = 1'b1;
        wait (!reference_pending);
    endtask

    // The tile of a loaded case as pixels: beats after an early tlast are zeros, beats after beat 4095 are dropped
    task automatic pixels_of_case(input int index);
        for (int beat = 0; beat < BEATS_IN; beat++) begin
            for (int lane = 0; lane < 4; lane++) begin
                tile_pixels[4 * (beat / POINTS) + lane][beat % POINTS] = (beat < case_beats[index])
                    ? case_input[index * MAX_BEATS + beat][16 * lane +: 16] : 16'h0;
            end
        end
    endtask

    // The bench's arithmetic against a case of the model, on the table image now loaded
    task automatic reference_check(input string name);
        int index;
        int mismatches;
        load_case(name, index);
        pixels_of_case(index);
        compute_reference(case_ceiling[index]);
        mismatches = 0;
        for (int beat = 0; beat < BEATS_OUT; beat++) begin
            if (reference_output[beat] !== case_output[index * BEATS_OUT + beat]) begin
                if (mismatches < 4) begin
                    fail($sformatf("reference of %s beat %0d: %h, the case says %h", name, beat, reference_output[beat],
                                   case_output[index * BEATS_OUT + beat]));
                end
                mismatches++;
            end
        end
        if (reference_exponent !== case_exponent[index] || reference_status !== (case_status[index] & 7'b1110111)
            || reference_clamped != case_clamped[index]) begin
            fail($sformatf("reference of %s: TILE_EXP %h status %b clamped %0d, the case says %h %b %0d", name,
                           reference_exponent, reference_status, reference_clamped, case_exponent[index],
                           case_status[index] & 7'b1110111, case_clamped[index]));
        end
        if (mismatches == 0) begin
            $display("bench reference agrees with case %s", name);
        end
    endtask

    // A case from tile_pixels, with the reference's results
    task automatic make_case(input string name, output int index);
        index = case_count;
        if (case_count >= MAX_CASES) begin
            fail("bench: too many cases");
            $finish;
        end
        case_count++;
        case_name[index] = name;
        for (int beat = 0; beat < BEATS_IN; beat++) begin
            for (int lane = 0; lane < 4; lane++) begin
                case_input[index * MAX_BEATS + beat][16 * lane +: 16] = tile_pixels[4 * (beat / POINTS) + lane][beat % POINTS];
            end
        end
        case_beats[index] = BEATS_IN;
        case_tlast[index] = BEATS_IN - 1;
        case_flat[index] = 1'b0;
        case_ceiling[index] = ceiling_image;
        case_table[index] = "";
        compute_reference(ceiling_image);
        case_clamped[index] = reference_clamped;
        for (int beat = 0; beat < BEATS_OUT; beat++) begin
            case_output[index * BEATS_OUT + beat] = reference_output[beat];
        end
        case_exponent[index] = reference_exponent;
        case_status[index] = reference_status;
        if (reference_status[STATUS_CONTRAST] !== contrast_of_case(index)) begin
            fail($sformatf("bench: %s gives CONTRAST %b in the reference and %b from its pixels", name,
                           reference_status[STATUS_CONTRAST], contrast_of_case(index)));
        end
        $display("case %s made by the bench: S_2 %0d, TILE_EXP %h, status %b, %0d pixels clamped", name,
                 reference_column_sum, reference_exponent, reference_status, reference_clamped);
    endtask

    // Table word through the registers, kept in the image
    task automatic write_table_word(input int address, input logic [63:0] word);
        apb_write(REG_TABLE_ADDR, address);
        apb_write(REG_TABLE_LO, word[31:0]);
        apb_write(REG_TABLE_HI, word[63:32]);
        table_image[address] = word;
    endtask

    // Cycle counter

    longint cycle = 0;
    bit     started = 1'b0;
    bit     sink_random_idle = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Stream source: a queue of tiles, each with its case and its stall pattern

    int  source_case [QUEUE];
    int  source_mode [QUEUE];
    int  source_percent [QUEUE];
    int  source_head = 0;
    int  source_tail = 0;
    int  source_beat = 0;
    int  source_gap_done = -1;
    int  source_hold = 0;
    bit  source_flush = 1'b0;
    int  beats_accepted = 0;
    int  tiles_sent = 0;
    int  clamped_expected = 0;
    longint first_beat_cycle [QUEUE];
    longint last_beat_cycle [QUEUE];
    int  closed_tile = -1;
    int  tiles_output_started = 0;

    function automatic bit input_gap(input int beat);
        // One gap in each row quad at positions q, q + 32, q + 64 and q + 96, so a tile covers every position
        return (beat % 128) % 32 == (beat / 128) % 32;
    endfunction

    always @(posedge clk) begin
        int index;
        bit offer;
        if (source_flush) begin
            closed_tile = -1;
            source_head = source_tail;
            source_beat = 0;
            source_flush = 1'b0;
            s_axis_tvalid <= 1'b0;
            s_axis_tlast <= 1'b0;
        end else begin
            if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
                index = source_head % QUEUE;
                // The engine takes no input from the tlast of a tile until the tile's output is under way
                if (closed_tile >= 0 && tiles_output_started <= closed_tile) begin
                    fail($sformatf("beat %0d of tile %0d taken before tile %0d had given any output", source_beat,
                                   source_head, closed_tile));
                    closed_tile = -1;
                end
                if (source_beat == 0) begin
                    first_beat_cycle[index] = cycle;
                end
                beats_accepted++;
                source_beat++;
                if (source_beat == case_beats[source_case[index]]) begin
                    last_beat_cycle[index] = cycle;
                    clamped_expected += case_clamped[source_case[index]];
                    clamped_expected = (clamped_expected > 16'hffff) ? 16'hffff : clamped_expected;
                    closed_tile = source_head;
                    source_head++;
                    source_beat = 0;
                    source_gap_done = -1;
                    source_hold = 0;
                    tiles_sent++;
                end
            end
            if (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1) begin
                offer = 1'b1;
            end else if (source_head == source_tail) begin
                offer = 1'b0;
            end else begin
                index = source_head % QUEUE;
                case (source_mode[index])
                    SOURCE_RANDOM: offer = int'(random32() % 100) >= source_percent[index];
                    SOURCE_GAPS: begin
                        offer = 1'b1;
                        if (input_gap(source_beat) && source_gap_done != source_beat) begin
                            offer = 1'b0;
                            source_gap_done = source_beat;
                        end
                    end
                    // Gaps of 2 to 8 cycles at the same positions, long enough to empty any input buffer
                    SOURCE_BURSTS: begin
                        offer = 1'b1;
                        if (source_hold > 0) begin
                            offer = 1'b0;
                            source_hold--;
                        end else if (input_gap(source_beat) && source_gap_done != source_beat) begin
                            offer = 1'b0;
                            source_hold = 1 + source_beat % 7;
                            source_gap_done = source_beat;
                        end
                    end
                    default: offer = 1'b1;
                endcase
            end
            if (offer && source_head != source_tail) begin
                index = source_head % QUEUE;
                s_axis_tvalid <= 1'b1;
                s_axis_tdata <= case_input[source_case[index] * MAX_BEATS + source_beat];
                s_axis_tlast <= (source_beat == case_tlast[source_case[index]]);
            end else begin
                s_axis_tvalid <= 1'b0;
                s_axis_tdata <= {random32(), random32()};
                s_axis_tlast <= random32() % 2 == 0;
            end
        end
    end

    // Stream sink: checks every beat against the expected tile at the head of its queue

    int  sink_case [QUEUE];
    int  sink_mode [QUEUE];
    int  sink_percent [QUEUE];
    int  sink_head = 0;
    int  sink_tail = 0;
    int  sink_beat = 0;
    int  sink_gap_done = -1;
    int  sink_hold = 0;
    bit  sink_flush = 1'b0;
    int  tiles_received = 0;
    int  beats_checked = 0;
    int  tlast_count = 0;
    int  flat_dark_checked = 0;
    longint first_output_cycle [QUEUE];
    longint last_output_cycle [QUEUE];
    bit          held_valid = 1'b0;
    logic [63:0] held_data;
    logic        held_last;

    function automatic bit output_gap(input int beat);
        return (beat % 96) % 24 == (beat / 96) % 24;
    endfunction

    task automatic check_beat();
        int index;
        int tile_case;
        logic [63:0] expected;
        int difference;
        index = sink_head % QUEUE;
        if (sink_head == sink_tail) begin
            fail($sformatf("output beat %h with no tile expected", m_axis_tdata));
            return;
        end
        tile_case = sink_case[index];
        expected = case_output[tile_case * BEATS_OUT + sink_beat];
        if ($isunknown(m_axis_tdata) || $isunknown(m_axis_tlast)) begin
            fail($sformatf("tile %0d (%s) beat %0d: unknown data %h last %b", sink_head, case_name[tile_case],
                           sink_beat, m_axis_tdata, m_axis_tlast));
        end else if (m_axis_tdata !== expected) begin
            fail($sformatf("tile %0d (%s) beat %0d (rows %0d..%0d, column %0d): %h, expected %h", sink_head,
                           case_name[tile_case], sink_beat, 16 + 4 * (sink_beat / 96), 19 + 4 * (sink_beat / 96),
                           16 + sink_beat % 96, m_axis_tdata, expected));
        end
        if (m_axis_tlast !== (sink_beat == BEATS_OUT - 1)) begin
            fail($sformatf("tile %0d (%s) beat %0d: tlast %b", sink_head, case_name[tile_case], sink_beat,
                           m_axis_tlast));
        end
        if (m_axis_tlast === 1'b1) begin
            tlast_count++;
        end
        if (case_flat[tile_case]) begin
            for (int lane = 0; lane < 4; lane++) begin
                difference = int'($signed(m_axis_tdata[16 * lane +: 16])) - case_flat_result[tile_case];
                if (difference > 1 || difference < -1) begin
                    fail($sformatf("flat tile %s beat %0d lane %0d: %h, -ln of the pixel is %0d", case_name[tile_case],
                                   sink_beat, lane, m_axis_tdata[16 * lane +: 16], case_flat_result[tile_case]));
                end
            end
        end
        if (case_flat[tile_case] && case_status[tile_case][STATUS_DARK] && sink_beat == BEATS_OUT - 1) begin
            flat_dark_checked++;
        end
        if (sink_beat == 0) begin
            first_output_cycle[index] = cycle;
            tiles_output_started++;
        end
        beats_checked++;
        sink_beat++;
        if (sink_beat == BEATS_OUT) begin
            last_output_cycle[index] = cycle;
            sink_beat = 0;
            sink_head++;
            sink_gap_done = -1;
            sink_hold = 0;
            tiles_received++;
        end
    endtask

    always @(posedge clk) begin
        int index;
        bit ready;
        if (sink_flush) begin
            tiles_output_started = sink_tail;
            sink_head = sink_tail;
            sink_beat = 0;
            sink_flush = 1'b0;
            held_valid = 1'b0;
        end else begin
            if (rst_n !== 1'b1) begin
                held_valid = 1'b0;
            end
            if (held_valid) begin
                if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tlast !== held_last) begin
                    fail($sformatf("m_axis changed while stalled: valid %b data %h last %b, held %h %b", m_axis_tvalid,
                                   m_axis_tdata, m_axis_tlast, held_data, held_last));
                end
            end
            held_valid = (m_axis_tvalid === 1'b1) && (m_axis_tready !== 1'b1);
            held_data = m_axis_tdata;
            held_last = m_axis_tlast;
            // The sink shares rst_n, so it takes no beat while rst_n is low. In the first two clk edges after
            // rst_n falls, m_axis_tvalid still shows the state from before the reset, which the specification allows
            // (the reset passes a two-stage synchronizer); the check of reset values below covers the rest.
            if (rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
                check_beat();
            end
        end

        index = sink_head % QUEUE;
        ready = 1'b1;
        if (sink_head != sink_tail) begin
            case (sink_mode[index])
                SINK_RANDOM: ready = int'(random32() % 100) >= sink_percent[index];
                SINK_TOGGLE: ready = !m_axis_tready;
                SINK_GAPS: begin
                    if (output_gap(sink_beat) && sink_gap_done != sink_beat) begin
                        ready = 1'b0;
                        sink_gap_done = sink_beat;
                    end
                end
                // Holds of 3 to 8 cycles at every output position, long enough to fill the skid buffer so that
                // the engine stalls at each phase of the pass 4 reads
                SINK_BURSTS: begin
                    if (sink_hold > 0) begin
                        ready = 1'b0;
                        sink_hold--;
                    end else if (output_gap(sink_beat) && sink_gap_done != sink_beat) begin
                        ready = 1'b0;
                        sink_hold = 2 + sink_beat % 6;
                        sink_gap_done = sink_beat;
                    end
                end
                // The hold at beat 2300 keeps the last three beats in the skid buffer for 150 cycles, past the end
                // of pass 4, so the engine also stalls in the last positions of its drain, where the lanes turn
                // back to forward
                SINK_DRAIN_HOLD: begin
                    if (sink_hold > 0) begin
                        ready = 1'b0;
                        sink_hold--;
                    end else if ((sink_beat == 2200 || sink_beat == 2290) && sink_gap_done != sink_beat) begin
                        ready = 1'b0;
                        sink_hold = 40;
                        sink_gap_done = sink_beat;
                    end else if (sink_beat == 2300 && sink_gap_done != sink_beat) begin
                        ready = 1'b0;
                        sink_hold = 150;
                        sink_gap_done = sink_beat;
                    end
                end
                default: ready = 1'b1;
            endcase
        end else if (sink_random_idle) begin
            ready = random32() % 2 == 0;
        end
        m_axis_tready <= ready;
    end

    // Ports held while their logic is in reset: s_axis_tready and m_axis_tvalid low from the second clk edge after
    // rst_n falls until two edges after it rises; pready and irq low from the third pclk edge after presetn falls

    int core_reset_edges = 0;
    int core_release_edges = 0;
    int apb_reset_edges = 0;

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            core_reset_edges++;
            core_release_edges = 0;
        end else if (core_reset_edges > 0) begin
            core_release_edges++;
            if (core_release_edges > 2) begin
                core_reset_edges = 0;
                core_release_edges = 0;
            end
        end
        if (core_reset_edges >= 3) begin
            if (s_axis_tready !== 1'b0) begin
                fail($sformatf("s_axis_tready %b in core reset", s_axis_tready));
            end
            if (m_axis_tvalid !== 1'b0) begin
                fail($sformatf("m_axis_tvalid %b in core reset", m_axis_tvalid));
            end
        end else if (core_reset_edges == 0 && started) begin
            if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
                fail($sformatf("stream handshake unknown: tready %b tvalid %b", s_axis_tready, m_axis_tvalid));
            end
        end
    end

    always @(posedge pclk) begin
        if (presetn !== 1'b1) begin
            apb_reset_edges++;
        end else begin
            apb_reset_edges = 0;
        end
        if (apb_reset_edges >= 4 && (pready !== 1'b0 || irq !== 1'b0)) begin
            fail($sformatf("pready %b irq %b in APB reset", pready, irq));
        end
        if (apb_reset_edges == 0 && started && ($isunknown(pready) || $isunknown(irq))) begin
            fail($sformatf("pready %b irq %b unknown", pready, irq));
        end
    end

    // APB master

    bit apb_abort = 1'b0;

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit error, output bit completed);
        int waited;
        @(posedge pclk);
        psel <= 1'b1;
        penable <= 1'b0;
        pwrite <= write;
        paddr <= address;
        pwdata <= write ? data : random32();
        @(posedge pclk);
        penable <= 1'b1;
        completed = 1'b0;
        error = 1'b0;
        read_data = '0;
        waited = 0;
        while (!completed) begin
            @(posedge pclk);
            if (apb_abort) begin
                break;
            end
            waited++;
            if (pready === 1'b1) begin
                completed = 1'b1;
                read_data = prdata;
                error = pslverr;
                if ($isunknown(pslverr) || (!write && !pslverr && $isunknown(prdata))) begin
                    fail($sformatf("APB %s of %h: unknown response %b %h", write ? "write" : "read", address, pslverr,
                                   prdata));
                end
            end else if (waited > APB_TIMEOUT) begin
                fail($sformatf("APB %s of %h does not complete", write ? "write" : "read", address));
                break;
            end
        end
        psel <= 1'b0;
        penable <= 1'b0;
        pwrite <= random32() % 2 == 0;
        paddr <= 12'(random32());
        pwdata <= random32();
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        bit error;
        bit completed;
        apb_transfer(1'b1, address, data, ignored, error, completed);
        if (completed && error) begin
            fail($sformatf("APB write of %h to %h: PSLVERR", data, address));
        end
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        bit error;
        bit completed;
        apb_transfer(1'b0, address, 32'h0, data, error, completed);
        if (completed && error) begin
            fail($sformatf("APB read of %h: PSLVERR", address));
        end
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                              input string what);
        logic [31:0] data;
        apb_read(address, data);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
        end
    endtask

    task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    input string what);
        logic [31:0] ignored;
        bit error;
        bit completed;
        apb_transfer(write, address, data, ignored, error, completed);
        if (completed && !error) begin
            fail($sformatf("%s: %s of %h completes without PSLVERR", what, write ? "write" : "read", address));
        end
    endtask

    // Sequencing tasks

    task automatic wait_clk(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_pclk(input int count);
        repeat (count) @(negedge pclk);
    endtask

    // The table and PIXEL_CEILING that a case names must be the ones in the engine
    task automatic check_case_setting(input int index);
        int differences;
        if (case_ceiling[index] !== ceiling_image) begin
            fail($sformatf("bench: case %s is for PIXEL_CEILING %h, the register holds %h", case_name[index],
                           case_ceiling[index], ceiling_image));
        end
        if (case_table[index] == "") begin
            return;
        end
        differences = 0;
        for (int i = 0; i < TABLE_WORDS; i++) begin
            if (case_table[index] == "coef_table.hex") begin
                differences += (table_image[i] !== table_words[i]);
            end else if (case_table[index] == "coef_allpass.hex") begin
                differences += (table_image[i] !== allpass_words[i]);
            end else begin
                differences++;
            end
        end
        if (differences != 0) begin
            fail($sformatf("bench: case %s is for table %s, %0d words of the loaded table differ", case_name[index],
                           case_table[index], differences));
        end
    endtask

    task automatic send_tile(input string name, input int mode, input int percent, input int out_mode,
                             input int out_percent);
        int index;
        load_case(name, index);
        check_case_setting(index);
        if (source_tail - source_head >= QUEUE || sink_tail - sink_head >= QUEUE) begin
            fail("bench: tile queue full");
            return;
        end
        source_case[source_tail % QUEUE] = index;
        source_mode[source_tail % QUEUE] = mode;
        source_percent[source_tail % QUEUE] = percent;
        sink_case[sink_tail % QUEUE] = index;
        sink_mode[sink_tail % QUEUE] = out_mode;
        sink_percent[sink_tail % QUEUE] = out_percent;
        @(negedge clk);
        source_tail++;
        sink_tail++;
    endtask

    task automatic wait_tiles(input int count, input int limit_cycles);
        longint start;
        start = cycle;
        while (tiles_received < count) begin
            wait_clk(1);
            if (cycle - start > limit_cycles) begin
                fail($sformatf("%0d of %0d tiles out after %0d cycles (%0d beats in, %0d out)", tiles_received, count,
                               limit_cycles, beats_accepted, beats_checked));
                return;
            end
        end
    endtask

    // Waits until STATUS shows DONE and BUSY low, then checks the sticky bits and TILE_EXP
    task automatic check_tile_registers(input logic [6:0] status, input logic [7:0] exponent, input int count,
                                        input string what);
        logic [31:0] data;
        int tries;
        tries = 0;
        do begin
            apb_read(REG_STATUS, data);
            tries++;
        end while ((data[STATUS_DONE] !== 1'b1 || data[STATUS_BUSY] !== 1'b0) && tries < 50);
        if (data !== {25'h0, status}) begin
            fail($sformatf("%s: STATUS %h, expected bits %b and BUSY 0", what, data, status));
        end
        apb_expect(REG_TILE_EXP, 32'hffff_ffff, {24'h0, exponent}, what);
        apb_expect(REG_TILE_COUNT, 32'hffff_ffff, count, what);
        apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, clamped_expected, {what, ", CLAMPED_PIXELS"});
    endtask

    function automatic logic [6:0] status_of(input string name);
        for (int i = 0; i < case_count; i++) begin
            if (case_name[i] == name) begin
                return case_status[i];
            end
        end
        return 7'b1111111;
    endfunction

    function automatic logic [7:0] exponent_of(input string name);
        for (int i = 0; i < case_count; i++) begin
            if (case_name[i] == name) begin
                return case_exponent[i];
            end
        end
        return 8'hxx;
    endfunction

    task automatic expect_tile(input string name, input logic [6:0] earlier, input int count, input string what);
        check_tile_registers(status_of(name) | earlier, exponent_of(name), count, what);
    endtask

    task automatic clear_status();
        apb_write(REG_STATUS, STATUS_STICKY);
    endtask

    task automatic write_ceiling(input logic [15:0] value);
        apb_write(REG_PIXEL_CEILING, {16'h0, value});
        ceiling_image = value;
    endtask

    task automatic clear_clamped();
        apb_write(REG_CLAMPED_PIXELS, random32());
        clamped_expected = 0;
    endtask

    // Loads the table through the address, low and high registers; words below 'wrong_words' get 'wrong' instead
    task automatic load_table(input bit unpaired_lows, input int wrong_words, input logic [63:0] wrong);
        logic [63:0] word;
        apb_write(REG_TABLE_ADDR, 32'h0);
        for (int i = 0; i < TABLE_WORDS; i++) begin
            word = (i < wrong_words) ? wrong : table_words[i];
            if (unpaired_lows && i % 7 == 3) begin
                apb_write(REG_TABLE_LO, random32());
            end
            apb_write(REG_TABLE_LO, word[31:0]);
            if (unpaired_lows && i % 97 == 5) begin
                apb_expect(REG_TABLE_LO, 32'hffff_ffff, word[31:0], "TABLE_LO read back");
                apb_expect(REG_TABLE_ADDR, 32'hffff_ffff, i, "TABLE_ADDR during the load");
            end
            apb_write(REG_TABLE_HI, word[63:32]);
            table_image[i] = word;
        end
        apb_expect(REG_TABLE_ADDR, 32'hffff_ffff, TABLE_WORDS, "TABLE_ADDR after the load");
    endtask

    task automatic load_allpass_table();
        apb_write(REG_TABLE_ADDR, 32'h0);
        for (int i = 0; i < TABLE_WORDS; i++) begin
            apb_write(REG_TABLE_LO, allpass_words[i][31:0]);
            apb_write(REG_TABLE_HI, allpass_words[i][63:32]);
            table_image[i] = allpass_words[i];
        end
    endtask

    // A case's own field, as the bench expects it for the test that uses the case
    task automatic expect_case_bit(input string name, input int bit_index, input bit value, input string what);
        int index;
        logic [6:0] status;
        load_case(name, index);
        status = case_status[index];
        if (status[bit_index] !== value) begin
            fail($sformatf("%s.meta gives %s %b, a test of %b was meant", name, what, status[bit_index], value));
        end
    endtask

    // Both resets from the start, each for the given length
    task automatic power_up(input int core_cycles, input int apb_cycles);
        rst_n = 1'b0;
        presetn = 1'b0;
        fork
            begin
                wait_clk(core_cycles);
                #0.1;
                rst_n = 1'b1;
            end
            begin
                wait_pclk(apb_cycles);
                #0.2;
                presetn = 1'b1;
            end
        join
        wait_pclk(2);
        started = 1'b1;
    endtask

    task automatic core_reset(input int cycles);
        #0.13;
        rst_n = 1'b0;
        wait_clk(1);
        source_flush = 1'b1;
        sink_flush = 1'b1;
        wait_clk(cycles);
        #0.11;
        rst_n = 1'b1;
        wait_clk(4);
        tiles_received = 0;
        tiles_sent = 0;
    endtask

    task automatic apb_reset(input int cycles);
        #0.17;
        presetn = 1'b0;
        apb_abort = 1'b1;
        ceiling_image = CEILING_RESET;
        clamped_expected = 0;
        wait_pclk(cycles);
        #0.19;
        presetn = 1'b1;
        apb_abort = 1'b0;
    endtask

    task automatic check_reset_values(input string what);
        apb_expect(REG_ID, 32'hffff_ffff, ID_VALUE, what);
        apb_expect(REG_CTRL, 32'hffff_ffff, 32'h0, what);
        apb_expect(REG_STATUS, 32'hffff_ffff, 32'h0, what);
        apb_expect(REG_FRAME_ERRORS, 32'hffff_ffff, 32'h0, what);
        apb_expect(REG_TILE_COUNT, 32'hffff_ffff, 32'h0, what);
        apb_expect(REG_TABLE_ADDR, 32'hffff_ffff, 32'h0, what);
        apb_expect(REG_TABLE_LO, 32'hffff_ffff, 32'h0, what);
        apb_expect(REG_TABLE_HI, 32'hffff_ffff, 32'h0, what);
        apb_expect(REG_TILE_EXP, 32'hffff_ffff, 32'h0, what);
        apb_expect(REG_PIXEL_CEILING, 32'hffff_ffff, {16'h0, CEILING_RESET}, what);
        apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, 32'h0, what);
    endtask

    task automatic check_irq(input logic expected, input string what);
        wait_pclk(6);
        if (irq !== expected) begin
            fail($sformatf("%s: irq %b, expected %b", what, irq, expected));
        end
    endtask

    // Waits for the given cycle count after the first beat of the tile at the head of the source
    task automatic wait_into_tile(input int tile, input int cycles);
        while (tiles_sent < tile || (tiles_sent == tile && source_beat == 0)) begin
            wait_clk(1);
        end
        wait_clk(cycles);
    endtask

    // One access whose psel rises 'offset' clk cycles after rst_n (negative: before), after a core reset of 20
    task automatic access_at_core_release(input bit write, input logic [11:0] address, input logic [31:0] value,
                                          input int offset, output logic [31:0] data, output bit error,
                                          output bit completed);
        #0.13;
        rst_n = 1'b0;
        wait_clk(20);
        @(posedge pclk);
        // psel rises two pclk edges from here
        fork
            begin
                #(20.0 - 0.2 - real'(offset) * period_ns);
                rst_n = 1'b1;
            end
            begin
                @(posedge pclk);
                apb_transfer(write, address, value, data, error, completed);
            end
        join
        if (!completed) begin
            fail($sformatf("access %0d cycles after rst_n rose did not complete", offset));
        end
        wait_clk(5);
    endtask

    // Aimed writes: an APB write placed at a chosen clk edge relative to an event of a tile. The write's arrival is
    // predicted from the clock edges, the event's edge from a calibration tile, and the probe confirms both.

    int          probe_writes = 0;
    longint      probe_write_cycle = -1;
    logic [3:0]  probe_write_word;
    logic [31:0] probe_write_data;
    longint      probe_event_cycle [7];
    int          probe_event_count [7];
    longint      probe_clamp_cycle = -1;
    int          probe_clamp_count = 0;
    longint      probe_clamp_before_cycle = -1;
    int          probe_clamp_before_count = 0;

`ifdef UAKARI_PRE_PROBE
    `include "uakari_pre_probe.svh"
    localparam bit PROBE = 1'b1;
`else
    localparam bit PROBE = 1'b0;
`endif

    localparam int EVENT_STATUS = 0;
    localparam int EVENT_CLAMP = 1;

    longint clk_first_ps = -1;
    longint clk_period_ps = 0;
    longint pclk_first_ps = -1;
    longint pclk_period_ps = 0;
    longint pclk_cycle = 0;

    // Through a variable: the simulator gave wrong values for $realtime in the cast's own expression
    function automatic longint now_ps();
        real now;
        now = $realtime;
        return longint'(now * 1000.0);
    endfunction

    always @(posedge clk) begin
        if (cycle == 0) begin
            clk_first_ps = now_ps();
        end else if (cycle == 1) begin
            clk_period_ps = now_ps() - clk_first_ps;
        end
    end

    always @(posedge pclk) begin
        pclk_cycle = cycle;
        if (pclk_first_ps < 0) begin
            pclk_first_ps = now_ps();
        end else if (pclk_period_ps == 0) begin
            pclk_period_ps = now_ps() - pclk_first_ps;
        end
    end


    // The value of cycle at a pclk edge at time t: the clk edges strictly before it
    function automatic longint cycle_at(input longint time_ps);
        return (time_ps - clk_first_ps - 1) / clk_period_ps + 1;
    endfunction

    // Calibration of one aim: the event's edge after the tile's first beat, the first beat after the call of
    // send_tile, and the write's edge after the pclk edge at which the block samples psel
    longint aim_event_delay;
    longint aim_launch_delay;
    longint aim_write_delay;

    task automatic clear_probe();
        for (int i = 0; i < 7; i++) begin
            probe_event_cycle[i] = -1;
            probe_event_count[i] = 0;
        end
        probe_clamp_cycle = -1;
        probe_clamp_before_cycle = -1;
        probe_write_cycle = -1;
    endtask

    function automatic longint probe_event(input int kind, input int selector);
        return (kind == EVENT_STATUS) ? probe_event_cycle[selector] : probe_clamp_cycle;
    endfunction

    // Sends one tile with both streams free and no write, and takes the event's delay from its first beat
    task automatic calibrate_aim(input string name, input int kind, input int selector, input int tiles);
        longint call;
        longint edge_cycle;
        wait_clk(1);
        clear_probe();
        call = cycle;
        send_tile(name, SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(tiles, 40000);
        wait_clk(400);
        aim_launch_delay = first_beat_cycle[(source_head - 1) % QUEUE] - call;
        edge_cycle = probe_event(kind, selector);
        aim_event_delay = edge_cycle - first_beat_cycle[(source_head - 1) % QUEUE];
        if (edge_cycle < 0) begin
            fail($sformatf("aim on %s: the probe saw no event %0d.%0d", name, kind, selector));
        end
        $display("aim on %s: event %0d.%0d %0d cycles after the first beat, first beat %0d cycles after the call",
                 name, kind, selector, aim_event_delay, aim_launch_delay);
    endtask

    // The write's edge after psel is sampled, from one plain write
    task automatic calibrate_write();
        longint sampled;
        wait_pclk(1);
        fork
            begin
                @(posedge pclk);
                @(posedge pclk);
                #0.001;
                sampled = pclk_cycle;
            end
            apb_write(REG_CTRL, CTRL_RUN);
        join
        wait_clk(4);
        aim_write_delay = probe_write_cycle - sampled;
        $display("aim: a write takes effect %0d clk edges after psel is sampled (clk %0d ps, pclk %0d ps)",
                 aim_write_delay, clk_period_ps, pclk_period_ps);
    endtask

    // One tile with a write to 'address' whose edge is 'offset' edges after the tile's last event of the given
    // kind. Tries up to five tiles, correcting the aim by what the probe saw.
    task automatic aimed_write(input string name, input int kind, input int selector, input int offset,
                               input logic [11:0] address, input logic [31:0] value, inout int tiles, output bit hit,
                               output longint write_edge, output longint event_edge);
        longint start;
        longint first;
        longint target;
        longint edge_time;
        longint sampled_cycle;
        longint predicted;
        int delay;
        logic [31:0] ignored;
        bit error;
        bit completed;
        hit = 1'b0;
        for (int attempt = 0; attempt < 5 && !hit; attempt++) begin
            wait_clk(1);
            clear_probe();
            start = cycle;

            // A start delay and a pclk edge that bring the write's edge onto the target
            delay = -1;
            edge_time = 0;
            for (int d = 0; d < 80 && delay < 0; d++) begin
                target = start + d + aim_launch_delay + aim_event_delay + offset - aim_write_delay;
                edge_time = pclk_first_ps + ((clk_first_ps + (target - 1) * clk_period_ps - pclk_first_ps)
                                             / pclk_period_ps + 1) * pclk_period_ps;
                if (cycle_at(edge_time) == target && edge_time - 2 * pclk_period_ps > now_ps()) begin
                    delay = d;
                end
            end
            if (delay < 0) begin
                fail("aim: no start delay reaches the target edge");
                return;
            end
            predicted = target;

            // The write may have to start before the tile when the event comes early in it. psel is driven at the
            // pclk edge before the sampling edge.
            fork
                begin
                    wait_clk(delay);
                    send_tile(name, SOURCE_FULL, 0, SINK_READY, 0);
                end
                begin
                    #(real'(edge_time - pclk_period_ps - pclk_period_ps / 2 - now_ps()) / 1000.0);
                    fork
                        begin
                            @(posedge pclk);
                            @(posedge pclk);
                            #0.001;
                            sampled_cycle = pclk_cycle;
                        end
                        apb_transfer(1'b1, address, value, ignored, error, completed);
                    join
                end
            join
            if (!completed || error) begin
                fail($sformatf("aimed write to %h: completed %b, PSLVERR %b", address, completed, error));
            end
            tiles++;
            wait_tiles(tiles, 40000);
            wait_clk(400);

            first = first_beat_cycle[(source_head - 1) % QUEUE];
            event_edge = probe_event(kind, selector);
            write_edge = probe_write_cycle;
            hit = (write_edge >= 0 && event_edge >= 0 && write_edge - event_edge == offset
                   && probe_write_word == address[5:2]);
            $display("aim on %s, offset %0d, attempt %0d: write at edge %0d (psel sampled at %0d, predicted %0d), event at %0d (first beat %0d), %0s",
                     name, offset, attempt, write_edge, sampled_cycle, predicted, event_edge, first,
                     hit ? "hit" : "missed");

            // Corrections for the next attempt
            if (!hit && write_edge >= 0 && event_edge >= 0) begin
                aim_launch_delay = first - start - delay;
                aim_event_delay = event_edge - first;
                aim_write_delay = write_edge - sampled_cycle;
                clear_status();
            end
        end
        if (!hit) begin
            fail($sformatf("aim on %s, offset %0d: five tiles missed the edge", name, offset));
        end
    endtask

    // Tests

    task automatic test_workload();
        longint spacing [4];
        int tile_cycles;
        load_table(1'b0, 0, 64'h0);
        apb_write(REG_CTRL, CTRL_RUN);
        $display("FIGURE tiles_start_ns %0d", longint'($realtime));
        send_tile("textured", SOURCE_FULL, 0, SINK_READY, 0);
        send_tile("disk", SOURCE_FULL, 0, SINK_READY, 0);
        send_tile("half_dark", SOURCE_FULL, 0, SINK_READY, 0);
        send_tile("textured", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(4, 4 * 40000);
        $display("FIGURE tiles_end_ns %0d", longint'($realtime));
        for (int i = 0; i < 4; i++) begin
            $display("tile %0d: input beats %0d..%0d, output %0d..%0d", i, first_beat_cycle[i], last_beat_cycle[i],
                     first_output_cycle[i], last_output_cycle[i]);
        end
        for (int i = 1; i < 4; i++) begin
            spacing[i] = last_output_cycle[i] - last_output_cycle[i - 1];
        end
        tile_cycles = int'(spacing[3]);
        $display("tile spacing %0d %0d %0d cycles, first beats %0d %0d cycles apart", spacing[1], spacing[2],
                 spacing[3], first_output_cycle[3] - first_output_cycle[2], first_beat_cycle[3] - first_beat_cycle[2]);
        $display("FIGURE tile_cycles %0d", tile_cycles);
        if (tile_cycles > TILE_LIMIT) begin
            fail($sformatf("%0d cycles a tile, over the specification's %0d", tile_cycles, TILE_LIMIT));
        end
        expect_tile("textured", status_of("disk") | status_of("half_dark"), 4, "workload");
    endtask

    task automatic test_stalls();
        load_table(1'b0, 0, 64'h0);
        apb_write(REG_CTRL, CTRL_RUN);
        send_tile("textured", SOURCE_GAPS, 0, SINK_READY, 0);
        send_tile("disk", SOURCE_FULL, 0, SINK_GAPS, 0);
        send_tile("half_dark", SOURCE_FULL, 0, SINK_TOGGLE, 0);
        send_tile("open_beam", SOURCE_RANDOM, 30, SINK_RANDOM, 40);
        send_tile("half_dark", SOURCE_BURSTS, 0, SINK_BURSTS, 0);
        send_tile("textured", SOURCE_RANDOM, 10, SINK_DRAIN_HOLD, 0);
        wait_tiles(6, 6 * 60000);
        if (beats_accepted != 6 * BEATS_IN) begin
            fail($sformatf("%0d input beats taken", beats_accepted));
        end
        if (tlast_count != 6 || beats_checked != 6 * BEATS_OUT) begin
            fail($sformatf("%0d output beats and %0d tlast for 6 tiles", beats_checked, tlast_count));
        end
        expect_tile("textured", status_of("disk") | status_of("half_dark") | status_of("open_beam"), 6, "stalls");
    endtask

    task automatic test_numbers();
        string names [10];
        string range_cases [8];
        string name;
        int index;
        logic [15:0] flat_pixels [3];
        logic [15:0] flat_coefficients [3];
        names = '{"flat_0p5", "flat_0p25", "flat_0p7", "open_beam", "full_scale", "near_black", "zero", "disk",
                  "half_dark", "textured"};
        load_table(1'b0, 0, 64'h0);
        apb_write(REG_CTRL, CTRL_RUN);
        for (int i = 0; i < 10; i++) begin
            send_tile(names[i], SOURCE_FULL, 0, SINK_READY, 0);
            wait_tiles(i + 1, 40000);
            expect_tile(names[i], 6'b000000, i + 1, names[i]);
            clear_status();
        end

        // The bench's own arithmetic must agree with the model's cases before it judges tiles of its own
        for (int i = 0; i < 10; i++) begin
            reference_check(names[i]);
        end
        reference_check("early_tlast");

        // Flat tiles with their own DC coefficient (word 0, lane 0), chosen so that the column sum S_2 lies just above
        // a threshold 32640 >> s of the pass 3 shift: 8161 and 16349 against 8160 and 16320, and 16383, which leaves
        // no room for one more bit of shift in pass 3.
        flat_pixels = '{16'h41ce, 16'h7185, 16'h7f00};
        flat_coefficients = '{16'h7c00, 16'h9000, 16'h8100};
        for (int i = 0; i < 3; i++) begin
            name = $sformatf("flat_%h_dc_%h", flat_pixels[i], flat_coefficients[i]);
            write_table_word(0, {table_words[0][63:16], flat_coefficients[i]});
            for (int row = 0; row < POINTS; row++) begin
                for (int x = 0; x < POINTS; x++) begin
                    tile_pixels[row][x] = flat_pixels[i];
                end
            end
            make_case(name, index);
            send_tile(name, SOURCE_FULL, 0, SINK_READY, 0);
            wait_tiles(11 + i, 40000);
            expect_tile(name, 6'b000000, 11 + i, name);
            clear_status();
        end

        // A tile of period 4 in rows and columns, so that only words 0, 544 and 1088 (fold(ky) of 0, 32 and 64, m = 0)
        // are read. They set a horizontal kernel with negative side taps (H of 0.25, 1.0 and 1.75 at fold(kx) of 0,
        // 32 and 64), and the bright pixels at rows 4q+2 and columns 4x+2 leave results of 0 or less, and log
        // errors, only beside them: in rows 4q+2, which lane 2 carries in pass 4, and at odd columns, the points that
        // lane 2 takes from its hold register.
        for (int fy = 0; fy <= 64; fy += 32) begin
            write_table_word(fy * 17, {16'h8000, 16'h8000, 16'he000, 16'h2000});
        end
        for (int row = 0; row < POINTS; row++) begin
            for (int x = 0; x < POINTS; x++) begin
                tile_pixels[row][x] = (row % 4 == 2 && x % 4 == 2) ? 16'h6000 : 16'h2000;
            end
        end
        make_case("lane2_log_errors", index);
        if (!case_status[index][STATUS_LOG_ERR]) begin
            fail("bench: the tile lane2_log_errors gives no log error");
        end
        send_tile("lane2_log_errors", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(14, 40000);
        expect_tile("lane2_log_errors", 6'b000000, 14, "lane2_log_errors");
        clear_status();
        for (int fy = 0; fy <= 64; fy += 32) begin
            write_table_word(fy * 17, table_words[fy * 17]);
        end

        // The dark end of the brightness ladder, single hot pixels and a real stage overflow, each against the
        // model word for word with its status bits
        range_cases = '{"textured_div16", "textured_div32", "textured_div64", "dark_16_48", "flat_3lsb", "hot_fffb",
                       "hot_ffff", "stage_overflow"};
        for (int i = 0; i < 8; i++) begin
            send_tile(range_cases[i], SOURCE_FULL, 0, SINK_READY, 0);
            wait_tiles(15 + i, 40000);
            expect_tile(range_cases[i], 6'b000000, 15 + i, range_cases[i]);
            clear_status();
        end
        expect_case_bit("textured_div16", STATUS_DARK, 1'b0, "DARK");
        expect_case_bit("textured_div32", STATUS_DARK, 1'b0, "DARK");
        expect_case_bit("textured_div64", STATUS_DARK, 1'b1, "DARK");
        expect_case_bit("dark_16_48", STATUS_DARK, 1'b1, "DARK");
        expect_case_bit("flat_3lsb", STATUS_DARK, 1'b1, "DARK");
        expect_case_bit("hot_fffb", STATUS_LANE_SAT, 1'b0, "LANE_SAT");
        expect_case_bit("hot_ffff", STATUS_LANE_SAT, 1'b0, "LANE_SAT");
        expect_case_bit("full_scale", STATUS_LANE_SAT, 1'b0, "LANE_SAT");
        expect_case_bit("stage_overflow", STATUS_LANE_SAT, 1'b1, "LANE_SAT");
        for (int i = 0; i < 8; i++) begin
            reference_check(range_cases[i]);
        end
        reference_check("margin_fffa");
        reference_check("margin_fffa_ceiling");

        // Pass 3 clipped by an all-pass table: LANE_SAT is set, and the output is still the model's
        load_allpass_table();
        reference_check("pass3_allpass");
        send_tile("pass3_allpass", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(23, 40000);
        expect_tile("pass3_allpass", 6'b000000, 23, "pass3_allpass");
        expect_case_bit("pass3_allpass", STATUS_LANE_SAT, 1'b1, "LANE_SAT");
    endtask

    task automatic test_framing();
        logic [31:0] data;
        load_table(1'b0, 0, 64'h0);
        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_ERR);
        send_tile("early_tlast", SOURCE_FULL, 0, SINK_READY, 0);
        send_tile("textured", SOURCE_FULL, 0, SINK_READY, 0);
        send_tile("disk", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(3, 3 * 40000);
        apb_expect(REG_FRAME_ERRORS, 32'hffff_ffff, 32'd1, "after an early tlast");
        expect_tile("disk", status_of("early_tlast") | status_of("textured"), 3, "after an early tlast");
        data[6:0] = status_of("early_tlast");
        if (!data[STATUS_FRAME_ERR]) begin
            fail("early_tlast.meta does not give frame_err");
        end
        check_irq(1'b1, "framing error with IRQ_ERR_EN");
        apb_write(REG_STATUS, STATUS_STICKY & ~32'h1);
        apb_expect(REG_STATUS, STATUS_STICKY, 32'h01, "errors cleared");
        check_irq(1'b0, "errors cleared, DONE without IRQ_DONE_EN");
        send_tile("late_tlast", SOURCE_FULL, 0, SINK_READY, 0);
        send_tile("textured", SOURCE_FULL, 0, SINK_READY, 0);
        send_tile("half_dark", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(6, 3 * 40000);
        apb_expect(REG_FRAME_ERRORS, 32'hffff_ffff, 32'd2, "after a late tlast");
        expect_tile("half_dark", status_of("late_tlast") | status_of("textured"), 6, "after a late tlast");
        apb_write(REG_FRAME_ERRORS, random32());
        apb_expect(REG_FRAME_ERRORS, 32'hffff_ffff, 32'd0, "FRAME_ERRORS after a write");
        apb_read(REG_STATUS, data);
        if (data[STATUS_FRAME_ERR] !== 1'b1) begin
            fail("clearing FRAME_ERRORS cleared STATUS.FRAME_ERR");
        end
        if (beats_accepted != 4001 + 4106 + 4 * BEATS_IN) begin
            fail($sformatf("%0d input beats taken", beats_accepted));
        end
    endtask

    task automatic test_apb();
        logic [31:0] data;
        bit error;
        bit completed;
        int index;
        int zero_index;
        check_reset_values("after reset");

        // Plain registers; reserved bits read 0
        apb_write(REG_CTRL, 32'hffff_ffff);
        apb_expect(REG_CTRL, 32'hffff_ffff, 32'h1f, "CTRL");
        apb_write(REG_CTRL, 32'h7);
        apb_expect(REG_CTRL, 32'hffff_ffff, 32'h7, "CTRL");
        apb_write(REG_CTRL, 32'h8);
        apb_expect(REG_CTRL, 32'hffff_ffff, 32'h8, "CTRL");
        apb_write(REG_CTRL, 32'h2);
        apb_expect(REG_CTRL, 32'hffff_ffff, 32'h2, "CTRL");
        apb_write(REG_CTRL, 32'h0);
        apb_expect(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL");
        apb_write(REG_TABLE_ADDR, 32'hffff_ffff);
        apb_expect(REG_TABLE_ADDR, 32'hffff_ffff, 32'h7ff, "TABLE_ADDR");
        apb_write(REG_TABLE_ADDR, 32'h2a5);
        apb_expect(REG_TABLE_ADDR, 32'hffff_ffff, 32'h2a5, "TABLE_ADDR");
        apb_write(REG_TABLE_LO, 32'hdead_beef);
        apb_expect(REG_TABLE_LO, 32'hffff_ffff, 32'hdead_beef, "TABLE_LO");
        apb_write(REG_TABLE_LO, 32'h1234_5678);
        apb_expect(REG_TABLE_LO, 32'hffff_ffff, 32'h1234_5678, "TABLE_LO");
        apb_expect(REG_TABLE_HI, 32'hffff_ffff, 32'h0, "TABLE_HI reads 0");
        apb_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "ID");

        // Read-only registers keep their values when written
        apb_transfer(1'b1, REG_ID, 32'h0, data, error, completed);
        apb_transfer(1'b1, REG_TILE_COUNT, 32'hffff, data, error, completed);
        apb_transfer(1'b1, REG_TILE_EXP, 32'h55, data, error, completed);
        apb_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");
        apb_expect(REG_TILE_COUNT, 32'hffff_ffff, 32'h0, "TILE_COUNT after a write");
        apb_expect(REG_TILE_EXP, 32'hffff_ffff, 32'h0, "TILE_EXP after a write");
        apb_write(REG_CLAMPED_PIXELS, 32'hffff_ffff);
        apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, 32'h0, "CLAMPED_PIXELS after a write");
        apb_write(REG_STATUS, 32'h0);
        apb_expect(REG_STATUS, 32'hffff_ffff, 32'h0, "STATUS");

        // Unmapped and unaligned addresses
        apb_expect_error(1'b0, 12'h02c, 32'h0, "unmapped");
        apb_expect_error(1'b1, 12'h030, 32'h1, "unmapped");
        apb_expect_error(1'b1, 12'h02c, 32'h1, "unmapped");
        apb_expect_error(1'b1, 12'h026, 32'h1, "unaligned");
        apb_expect_error(1'b0, 12'h100, 32'h0, "unmapped");
        apb_expect_error(1'b1, 12'h804, 32'h7, "unmapped");
        apb_expect_error(1'b0, 12'hffc, 32'h0, "unmapped");
        apb_expect_error(1'b1, 12'h005, 32'h7, "unaligned");
        apb_expect_error(1'b0, 12'h002, 32'h0, "unaligned");
        apb_expect_error(1'b1, 12'h016, 32'h7ff, "unaligned");
        apb_expect(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL after unmapped writes");
        apb_expect(REG_PIXEL_CEILING, 32'hffff_ffff, {16'h0, CEILING_RESET}, "PIXEL_CEILING after unmapped writes");
        apb_expect(REG_TABLE_ADDR, 32'hffff_ffff, 32'h2a5, "TABLE_ADDR after unmapped writes");

        // Table commits beyond the last word are refused and leave TABLE_ADDR alone
        apb_write(REG_TABLE_ADDR, TABLE_WORDS);
        apb_expect_error(1'b1, REG_TABLE_HI, 32'h0, "TABLE_HI at word 1105");
        apb_expect(REG_TABLE_ADDR, 32'hffff_ffff, TABLE_WORDS, "TABLE_ADDR after a refused commit");
        apb_write(REG_TABLE_ADDR, 32'h7ff);
        apb_expect_error(1'b1, REG_TABLE_HI, 32'h0, "TABLE_HI at word 2047");
        apb_expect(REG_TABLE_ADDR, 32'hffff_ffff, 32'h7ff, "TABLE_ADDR after a refused commit");

        // Whole table with unpaired low halves on the way and one at the end
        load_table(1'b1, 0, 64'h0);
        apb_write(REG_TABLE_LO, 32'h0bad_0bad);
        apb_expect(REG_TABLE_ADDR, 32'hffff_ffff, TABLE_WORDS, "TABLE_ADDR after an unpaired low half");

        // A tile with table writes refused while it runs
        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_DONE);
        send_tile("textured", SOURCE_FULL, 0, SINK_READY, 0);
        wait_into_tile(0, 3000);
        apb_expect(REG_STATUS, 32'h100, 32'h100, "BUSY during a tile");
        apb_write(REG_TABLE_ADDR, 32'h0);
        apb_write(REG_TABLE_LO, 32'h0);
        apb_expect_error(1'b1, REG_TABLE_HI, 32'h0, "TABLE_HI while busy");
        apb_expect(REG_TABLE_ADDR, 32'hffff_ffff, 32'h0, "TABLE_ADDR after a refused commit");
        apb_expect(REG_TABLE_LO, 32'hffff_ffff, 32'h0, "TABLE_LO after a refused commit");
        wait_tiles(1, 40000);
        expect_tile("textured", 6'b000000, 1, "first tile");
        check_irq(1'b1, "DONE with IRQ_DONE_EN");
        apb_write(REG_STATUS, 32'h1e);
        check_irq(1'b1, "DONE kept by a write of its zero");
        apb_write(REG_STATUS, 32'h01);
        apb_expect(REG_STATUS, 32'hffff_ffff, {25'h0, status_of("textured") & 7'b1111110}, "DONE cleared");
        check_irq(1'b0, "DONE cleared");

        // The refused words did not land
        send_tile("disk", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(2, 40000);
        expect_tile("disk", 6'b000000, 2, "second tile");

        // With RUN low no tile is taken
        apb_write(REG_CTRL, CTRL_IRQ_ERR);
        wait_pclk(5);
        send_tile("textured", SOURCE_FULL, 0, SINK_READY, 0);
        wait_clk(3000);
        if (beats_accepted != 2 * BEATS_IN) begin
            fail($sformatf("%0d beats taken with RUN low", beats_accepted - 2 * BEATS_IN));
        end
        apb_expect(REG_STATUS, 32'h100, 32'h0, "BUSY with RUN low");
        check_irq(1'b0, "DONE without IRQ_DONE_EN");
        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_ERR);
        wait_tiles(3, 40000);
        check_irq(1'b0, "no error with IRQ_ERR_EN");

        // Sticky error bits, cleared one at a time
        clear_status();
        send_tile("near_black", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(4, 40000);
        expect_tile("near_black", 6'b000000, 4, "near-black tile");
        data[6:0] = status_of("near_black");
        if (!data[STATUS_LOG_ERR]) begin
            fail("near_black.meta does not give log_err");
        end
        check_irq(1'b1, "LOG_ERR with IRQ_ERR_EN");
        apb_write(REG_STATUS, 32'h04);
        apb_expect(REG_STATUS, STATUS_STICKY, {25'h0, status_of("near_black") & 7'b1111011}, "LOG_ERR cleared");
        apb_write(REG_STATUS, STATUS_STICKY);
        apb_expect(REG_STATUS, STATUS_STICKY, 32'h0, "STATUS cleared");
        check_irq(1'b0, "errors cleared");
        apb_expect(REG_CTRL, 32'hffff_ffff, CTRL_RUN | CTRL_IRQ_ERR, "CTRL at the end");

        // DARK is no error: it raises irq only through IRQ_DARK_EN, and only its own W1C clears it
        expect_case_bit("textured_div32", STATUS_DARK, 1'b0, "DARK");
        expect_case_bit("textured_div64", STATUS_DARK, 1'b1, "DARK");
        expect_case_bit("flat_3lsb", STATUS_DARK, 1'b1, "DARK");
        if ((status_of("textured_div64") & 6'b011110) != 0 || (status_of("flat_3lsb") & 6'b011110) != 0) begin
            fail("bench: the DARK tiles are meant to set no error bit");
        end
        send_tile("textured_div32", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(5, 40000);
        expect_tile("textured_div32", 6'b000000, 5, "tile just above the dark range");
        check_irq(1'b0, "no DARK");
        send_tile("textured_div64", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(6, 40000);
        expect_tile("textured_div64", 6'b000000, 6, "dark tile");
        check_irq(1'b0, "DARK with IRQ_ERR_EN and without IRQ_DARK_EN");
        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_DARK);
        check_irq(1'b1, "DARK with IRQ_DARK_EN");
        apb_write(REG_STATUS, STATUS_STICKY & ~(32'h1 << STATUS_DARK));
        apb_expect(REG_STATUS, 32'hffff_ffff, 32'h1 << STATUS_DARK, "DARK kept by a write of its zero");
        check_irq(1'b1, "DARK kept");
        apb_write(REG_STATUS, 32'h1 << STATUS_DARK);
        apb_expect(REG_STATUS, 32'hffff_ffff, 32'h0, "DARK cleared");
        check_irq(1'b0, "DARK cleared");
        send_tile("textured_div32", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(7, 40000);
        expect_tile("textured_div32", 6'b000000, 7, "tile above the dark range after DARK was cleared");
        check_irq(1'b0, "no DARK with IRQ_DARK_EN");
        clear_status();
        send_tile("flat_3lsb", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(8, 40000);
        expect_tile("flat_3lsb", 6'b000000, 8, "dark flat tile");
        check_irq(1'b1, "DARK with IRQ_DARK_EN");
        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_ERR | CTRL_IRQ_DONE);
        apb_write(REG_STATUS, 32'h1);
        check_irq(1'b0, "DARK with IRQ_DARK_EN cleared");
        clear_status();

        // PIXEL_CEILING: its field, the margin tile with the ceiling off and on, and CLAMPED_PIXELS counting
        apb_write(REG_CTRL, CTRL_RUN);
        apb_expect(REG_PIXEL_CEILING, 32'hffff_ffff, {16'h0, CEILING_RESET}, "PIXEL_CEILING before a write");
        apb_write(REG_PIXEL_CEILING, 32'habcd_07ff);
        ceiling_image = 16'h07ff;
        apb_expect(REG_PIXEL_CEILING, 32'hffff_ffff, 32'h07ff, "PIXEL_CEILING");
        write_ceiling(16'h5a5a);
        apb_expect(REG_PIXEL_CEILING, 32'hffff_ffff, 32'h5a5a, "PIXEL_CEILING");
        write_ceiling(CEILING_RESET);
        apb_expect(REG_PIXEL_CEILING, 32'hffff_ffff, {16'h0, CEILING_RESET}, "PIXEL_CEILING");
        send_tile("margin_fffa", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(9, 40000);
        expect_tile("margin_fffa", 6'b000000, 9, "margin pixel of 0xFFFA, ceiling off");
        clear_status();
        write_ceiling(16'h07ff);
        send_tile("margin_fffa_ceiling", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(10, 40000);
        expect_tile("margin_fffa_ceiling", 6'b000000, 10, "margin pixel of 0xFFFA, ceiling 0x07FF");
        send_tile("margin_fffa_ceiling", SOURCE_GAPS, 0, SINK_READY, 0);
        wait_tiles(11, 40000);
        expect_tile("margin_fffa_ceiling", 6'b000000, 11, "second tile with the ceiling");
        if (clamped_expected != 2) begin
            fail($sformatf("bench: %0d clamped pixels expected after two tiles of one each", clamped_expected));
        end
        clear_clamped();
        apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, 32'h0, "CLAMPED_PIXELS after a write");
        clear_status();

        // A write to PIXEL_CEILING while busy, in pass 1 and in pass 4, is refused and leaves the tile alone
        write_ceiling(CEILING_RESET);
        send_tile("margin_fffa", SOURCE_FULL, 0, SINK_READY, 0);
        wait_into_tile(11, 1500);
        apb_expect_error(1'b1, REG_PIXEL_CEILING, 32'h07ff, "PIXEL_CEILING in pass 1");
        apb_expect(REG_PIXEL_CEILING, 32'hffff_ffff, {16'h0, CEILING_RESET}, "PIXEL_CEILING after a refused write");
        wait_clk(12000);
        apb_expect(REG_STATUS, 32'h100, 32'h100, "BUSY in pass 4");
        apb_expect_error(1'b1, REG_PIXEL_CEILING, 32'h0000, "PIXEL_CEILING in pass 4");
        wait_tiles(12, 40000);
        expect_tile("margin_fffa", 6'b000000, 12, "tile after refused PIXEL_CEILING writes");
        apb_expect(REG_PIXEL_CEILING, 32'hffff_ffff, {16'h0, CEILING_RESET}, "PIXEL_CEILING after refused writes");
        clear_status();

        // CLAMPED_PIXELS saturates: a ceiling of 0 replaces every pixel of a flat tile, 16,384 a tile, which also
        // turns it into the zero tile
        write_ceiling(16'h0000);
        for (int row = 0; row < POINTS; row++) begin
            for (int x = 0; x < POINTS; x++) begin
                tile_pixels[row][x] = 16'h4000;
            end
        end
        make_case("flat_0p5_ceiling_0", index);
        load_case("zero", zero_index);
        for (int beat = 0; beat < BEATS_OUT; beat++) begin
            if (case_output[index * BEATS_OUT + beat] !== case_output[zero_index * BEATS_OUT + beat]) begin
                fail($sformatf("bench: flat 0.5 under a ceiling of 0 differs from the zero tile at beat %0d", beat));
                break;
            end
        end
        if (case_status[index] !== case_status[zero_index] || case_exponent[index] !== case_exponent[zero_index]
            || case_clamped[index] != POINTS * POINTS) begin
            fail("bench: flat 0.5 under a ceiling of 0 is not the zero tile");
        end
        for (int i = 0; i < 3; i++) begin
            send_tile("flat_0p5_ceiling_0", SOURCE_FULL, 0, SINK_READY, 0);
        end
        wait_tiles(15, 3 * 40000);
        expect_tile("flat_0p5_ceiling_0", 6'b000000, 15, "three tiles under a ceiling of 0");
        apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, 3 * POINTS * POINTS, "CLAMPED_PIXELS after three tiles");
        send_tile("flat_0p5_ceiling_0", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(16, 40000);
        expect_tile("flat_0p5_ceiling_0", 6'b000000, 16, "a fourth tile under a ceiling of 0");
        apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, 32'hffff, "CLAMPED_PIXELS saturated");
        clear_clamped();
        apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, 32'h0, "CLAMPED_PIXELS cleared after saturating");
        write_ceiling(CEILING_RESET);
    endtask

    // Core reset: mid-tile in each pass, accesses around it, reads and writes cut by it, and a table word
    // committed right before it
    task automatic test_core_reset();
        logic [31:0] data;
        logic [31:0] ctrl_value;
        bit error;
        bit completed;
        int read_cycles;
        int tiles;
        logic [31:0] table_address;
        longint start;

        load_table(1'b0, 12, 64'h0);
        apb_write(REG_CTRL, CTRL_RUN);
        write_ceiling(16'h1234);

        // Words 0 to 11, the lowest frequencies, were loaded as 0. Each correct word is committed, and rst_n falls
        // 0 to 11 clk cycles after the commit completes and stays low for the minimum length.
        for (int word = 0; word < 12; word++) begin
            apb_write(REG_TABLE_ADDR, word);
            apb_write(REG_TABLE_LO, table_words[word][31:0]);
            apb_write(REG_TABLE_HI, table_words[word][63:32]);
            table_image[word] = table_words[word];
            #(real'(word) * period_ns);
            core_reset(16);
            apb_expect(REG_TABLE_ADDR, 32'hffff_ffff, word + 1, "TABLE_ADDR after a core reset");
        end
        apb_expect(REG_CTRL, 32'hffff_ffff, CTRL_RUN, "CTRL after a core reset");
        apb_expect(REG_PIXEL_CEILING, 32'hffff_ffff, 32'h1234, "PIXEL_CEILING after a core reset");
        write_ceiling(CEILING_RESET);
        send_tile("textured", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(1, 40000);
        expect_tile("textured", 6'b000000, 1, "tile after the table write");
        tiles = 1;

        // Mid-tile in pass 1, pass 2 and pass 4
        for (int phase = 0; phase < 3; phase++) begin
            send_tile("disk", SOURCE_FULL, 0, SINK_READY, 0);
            wait_into_tile(0, phase == 0 ? 1500 : (phase == 1 ? 6000 : 13600));
            core_reset(phase == 0 ? 16 : 40);
            apb_expect(REG_TILE_COUNT, 32'hffff_ffff, tiles, "TILE_COUNT after a core reset");
            apb_expect(REG_STATUS, 32'h100, 32'h0, "BUSY after a core reset");
            apb_expect(REG_CTRL, 32'hffff_ffff, CTRL_RUN, "CTRL after a core reset");
            send_tile(phase == 2 ? "textured" : "half_dark", SOURCE_FULL, 0, SINK_READY, 0);
            wait_tiles(1, 40000);
            tiles++;
            apb_expect(REG_TILE_COUNT, 32'hffff_ffff, tiles, "TILE_COUNT after the next tile");
        end

        // An access wholly inside a core reset is refused
        #0.13;
        rst_n = 1'b0;
        wait_clk(30);
        apb_expect_error(1'b1, REG_CTRL, 32'h6, "write during core reset");
        apb_expect_error(1'b0, REG_ID, 32'h0, "read during core reset");
        wait_clk(10);
        rst_n = 1'b1;
        wait_clk(5);
        apb_expect(REG_CTRL, 32'hffff_ffff, CTRL_RUN, "CTRL after a write during reset");

        // Accesses starting from 8 clk cycles before to 12 after rst_n rises: OKAY with effect, or PSLVERR without
        ctrl_value = CTRL_RUN;
        for (int offset = -8; offset <= 12; offset++) begin
            logic [31:0] value;
            value = (ctrl_value == 32'h3) ? 32'h5 : 32'h3;
            access_at_core_release(1'b1, REG_CTRL, value, offset, data, error, completed);
            if (completed && !error) begin
                ctrl_value = value;
            end
            apb_expect(REG_CTRL, 32'hffff_ffff, ctrl_value, $sformatf("CTRL after a write %0d cycles after rst_n rose (%s)",
                                                                offset, error ? "PSLVERR" : "OKAY"));
            access_at_core_release(1'b0, REG_CTRL, 32'h0, offset, data, error, completed);
            if (completed && !error && data[2:0] !== ctrl_value[2:0]) begin
                fail($sformatf("read %0d cycles after rst_n rose: OKAY with %h, CTRL is %h", offset, data, ctrl_value));
            end
            access_at_core_release(1'b0, REG_ID, 32'h0, offset, data, error, completed);
            if (completed && !error && data !== ID_VALUE) begin
                fail($sformatf("read %0d cycles after rst_n rose: OKAY with %h", offset, data));
            end
        end

        // rst_n falling in each clk cycle of an access, from psel to past its completion (design-review case)
        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_ERR);
        ctrl_value = CTRL_RUN | CTRL_IRQ_ERR;
        apb_read(REG_TABLE_ADDR, table_address);
        start = cycle;
        apb_read(REG_CTRL, data);
        read_cycles = int'(cycle - start);
        $display("a read takes %0d clk cycles from its first edge", read_cycles);
        for (int offset = 0; offset <= read_cycles + 12; offset++) begin
            for (int target = 0; target < 3; target++) begin
                logic [11:0] address;
                logic [31:0] expected;
                logic [31:0] value;
                address = (target == 0) ? REG_CTRL : ((target == 1) ? REG_ID : REG_TABLE_ADDR);
                expected = (target == 0) ? ctrl_value : ID_VALUE;
                value = 32'h100 + offset;
                @(posedge pclk);
                fork
                    begin
                        #(10.0 + 0.2 + real'(offset) * period_ns);
                        rst_n = 1'b0;
                        wait_clk(20);
                        rst_n = 1'b1;
                    end
                    apb_transfer(target == 2, address, value, data, error, completed);
                join
                wait_clk(8);
                if (!completed) begin
                    fail($sformatf("access cut by rst_n at cycle %0d did not complete", offset));
                end else if (target < 2 && !error && data !== expected) begin
                    fail($sformatf("read of %h cut by rst_n at cycle %0d: OKAY with %h, expected %h", address, offset,
                                   data, expected));
                end
                if (target == 2) begin
                    if (completed && !error) begin
                        table_address = value;
                    end
                    apb_expect(REG_TABLE_ADDR, 32'hffff_ffff, table_address,
                               $sformatf("TABLE_ADDR after a write cut at cycle %0d (%s)", offset,
                                         error ? "PSLVERR" : "OKAY"));
                end
            end
        end
        apb_expect(REG_CTRL, 32'hffff_ffff, ctrl_value, "CTRL after the sweep");

        // Both resets together, minimum length, mid-tile
        apb_write(REG_CTRL, CTRL_RUN);
        send_tile("disk", SOURCE_FULL, 0, SINK_READY, 0);
        wait_into_tile(0, 9000);
        fork
            core_reset(16);
            apb_reset(4);
        join
        wait_pclk(3);
        check_reset_values("after both resets");
        apb_write(REG_CTRL, CTRL_RUN);
        send_tile("textured", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(1, 40000);
        expect_tile("textured", 6'b000000, 1, "tile after both resets");
    endtask

    // APB reset: mid-tile (the tile completes), at minimum length, accesses in the first pclk cycles after it
    // (design-review case) and in each cycle of a transfer
    task automatic test_apb_reset();
        logic [31:0] data;
        bit error;
        bit completed;

        load_table(1'b0, 0, 64'h0);
        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_DONE);

        // Mid-tile, minimum length: this tile completes, the next waits for RUN
        send_tile("textured", SOURCE_FULL, 0, SINK_READY, 0);
        send_tile("disk", SOURCE_FULL, 0, SINK_READY, 0);
        wait_into_tile(0, 6000);
        apb_reset(4);
        wait_pclk(2);
        apb_expect(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL after an APB reset");
        wait_tiles(1, 40000);
        wait_clk(3000);
        if (tiles_sent != 1 || beats_accepted != BEATS_IN) begin
            fail($sformatf("%0d beats taken after an APB reset cleared RUN", beats_accepted - BEATS_IN));
        end
        expect_tile("textured", 6'b000000, 1, "tile across an APB reset");
        check_irq(1'b0, "DONE after an APB reset cleared IRQ_DONE_EN");
        apb_write(REG_CTRL, CTRL_RUN);
        wait_tiles(2, 40000);

        // In pass 4, with the output running
        send_tile("half_dark", SOURCE_FULL, 0, SINK_READY, 0);
        wait_into_tile(2, 14000);
        apb_reset(6);
        wait_tiles(3, 40000);

        // half_dark set CONTRAST when pass 2 loaded its shift, before the reset, and the reset cleared it
        expect_case_bit("half_dark", STATUS_CONTRAST, 1'b1, "CONTRAST");
        check_tile_registers(status_of("half_dark") & ~7'(1 << STATUS_CONTRAST), exponent_of("half_dark"), 1,
                             "tile across an APB reset in pass 4");

        // irq raised by DONE, then presetn falling 0.3 ns ahead of a pclk edge: irq must be low by the third edge,
        // before the synchronizer behind it could have brought the register file's reset across
        apb_write(REG_CTRL, CTRL_IRQ_DONE);
        check_irq(1'b1, "DONE with IRQ_DONE_EN before an APB reset");
        @(posedge pclk);
        #9.53;
        apb_reset(4);
        check_irq(1'b0, "after an APB reset with irq high");
        apb_expect(REG_STATUS, 32'hffff_ffff, 32'h0, "STATUS after an APB reset");

        // PIXEL_CEILING and CLAMPED_PIXELS back at their reset values after an APB reset
        apb_write(REG_CTRL, CTRL_RUN);
        write_ceiling(16'h07ff);
        send_tile("margin_fffa_ceiling", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(4, 40000);
        expect_tile("margin_fffa_ceiling", 6'b000000, 1, "tile with a pixel ceiling");
        apb_reset(4);
        wait_pclk(2);
        apb_expect(REG_PIXEL_CEILING, 32'hffff_ffff, {16'h0, CEILING_RESET}, "PIXEL_CEILING after an APB reset");
        apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, 32'h0, "CLAMPED_PIXELS after an APB reset");

        // First access in each of the first four pclk cycles after presetn rises
        for (int delay = 0; delay < 4; delay++) begin
            for (int kind = 0; kind < 2; kind++) begin
                @(negedge pclk);
                apb_reset(4);
                repeat (delay) @(posedge pclk);
                if (kind == 0) begin
                    apb_transfer(1'b1, REG_CTRL, 32'h6, data, error, completed);
                    if (!completed || error) begin
                        fail($sformatf("write %0d pclk cycles after presetn: completed %b, PSLVERR %b", delay,
                                       completed, error));
                    end
                    apb_expect(REG_CTRL, 32'hffff_ffff, 32'h6, $sformatf("CTRL written %0d cycles after presetn", delay));
                end else begin
                    apb_transfer(1'b0, REG_ID, 32'h0, data, error, completed);
                    if (!completed || error || data !== ID_VALUE) begin
                        fail($sformatf("read %0d pclk cycles after presetn: completed %b, PSLVERR %b, %h", delay,
                                       completed, error, data));
                    end
                end
            end
        end

        // presetn falling in each pclk cycle of a write and of a read; the next accesses are clean
        for (int offset = 0; offset < 12; offset++) begin
            for (int kind = 0; kind < 2; kind++) begin
                apb_write(REG_CTRL, 32'h3);
                @(posedge pclk);
                fork
                    begin
                        #(10.0 * real'(offset) + 3.1);
                        apb_reset(4);
                    end
                    begin
                        if (kind == 0) begin
                            apb_transfer(1'b1, REG_TABLE_ADDR, 32'h155, data, error, completed);
                        end else begin
                            apb_transfer(1'b0, REG_ID, 32'h0, data, error, completed);
                        end
                        if (completed && kind == 1 && !error && data !== ID_VALUE) begin
                            fail($sformatf("read cut by presetn at cycle %0d: OKAY with %h", offset, data));
                        end
                    end
                join
                wait_pclk(1);
                apb_expect(REG_CTRL, 32'hffff_ffff, 32'h0, $sformatf("CTRL after presetn at cycle %0d", offset));
                apb_expect(REG_ID, 32'hffff_ffff, ID_VALUE, $sformatf("ID after presetn at cycle %0d", offset));
                apb_write(REG_TABLE_ADDR, 32'h0aa);
                apb_expect(REG_TABLE_ADDR, 32'hffff_ffff, 32'h0aa, $sformatf("TABLE_ADDR after presetn at cycle %0d",
                                                                       offset));
                apb_expect(REG_TILE_COUNT, 32'hffff_ffff, 32'h0, "TILE_COUNT after presetn");
            end
        end

        // The table survives APB resets
        apb_write(REG_CTRL, CTRL_RUN);
        send_tile("textured", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(5, 40000);
        expect_tile("textured", 6'b000000, 1, "tile after the APB reset sweep");
    endtask

    task automatic test_random_start();
        check_reset_values("after reset from a random start");
        load_table(1'b0, 0, 64'h0);
        apb_write(REG_CTRL, CTRL_RUN);
        send_tile("textured", SOURCE_FULL, 0, SINK_READY, 0);
        send_tile("near_black", SOURCE_RANDOM, 5, SINK_RANDOM, 5);
        wait_tiles(2, 2 * 40000);
        expect_tile("near_black", status_of("textured"), 2, "random start");
    endtask

    // W1C of each STATUS bit that an input can set, and a FRAME_ERRORS write, one edge before, in and one edge after
    // the edge of the tile's last event that sets the bit. SHIFT_SAT is left out: the shift rules bound every left
    // shift, so no tile sets it.
    task automatic test_status_collision();
        string names [5];
        int bits [5];
        int tiles;
        bit hit;
        longint write_edge;
        longint event_edge;
        logic [31:0] data;
        bit expected;
        if (!PROBE) begin
            fail("status_collision needs the timing probe (UAKARI_PRE_PROBE)");
            return;
        end
        names = '{"textured", "stage_overflow", "near_black", "early_tlast", "textured_div64"};
        bits = '{STATUS_DONE, STATUS_LANE_SAT, STATUS_LOG_ERR, STATUS_FRAME_ERR, STATUS_DARK};
        load_table(1'b0, 0, 64'h0);
        apb_write(REG_CTRL, CTRL_RUN);
        calibrate_write();
        tiles = 0;
        for (int i = 0; i < 5; i++) begin
            expect_case_bit(names[i], bits[i], 1'b1, "the collision's status bit");
            tiles++;
            calibrate_aim(names[i], EVENT_STATUS, bits[i], tiles);
            for (int offset = -1; offset <= 1; offset++) begin
                clear_status();
                aimed_write(names[i], EVENT_STATUS, bits[i], offset, REG_STATUS, 32'h1 << bits[i], tiles, hit,
                            write_edge, event_edge);
                apb_read(REG_STATUS, data);
                expected = (offset <= 0);
                if (data[bits[i]] !== expected) begin
                    fail($sformatf("W1C of STATUS[%0d] (%s) at edge %0d, set at edge %0d: STATUS reads %h, bit %0d expected %b",
                                   bits[i], names[i], write_edge, event_edge, data, bits[i], expected));
                end else begin
                    $display("W1C of STATUS[%0d] (%s) %0d edges from the set: bit reads %b", bits[i], names[i],
                             write_edge - event_edge, expected);
                end
            end
        end

        // FRAME_ERRORS written in the edge of a framing error: the count becomes 1
        tiles++;
        calibrate_aim("early_tlast", EVENT_STATUS, STATUS_FRAME_ERR, tiles);
        for (int offset = -1; offset <= 1; offset++) begin
            apb_read(REG_FRAME_ERRORS, data);
            if (data == 0) begin
                fail("bench: FRAME_ERRORS is 0 before its collision");
            end
            aimed_write("early_tlast", EVENT_STATUS, STATUS_FRAME_ERR, offset, REG_FRAME_ERRORS, random32(), tiles,
                        hit, write_edge, event_edge);
            apb_expect(REG_FRAME_ERRORS, 32'hffff_ffff, (offset <= 0) ? 32'd1 : 32'd0,
                       $sformatf("FRAME_ERRORS written at edge %0d, framing error at edge %0d", write_edge, event_edge));
        end
        apb_expect(REG_TILE_COUNT, 32'hffff_ffff, tiles, "TILE_COUNT after the collisions");
    endtask

    // CLAMPED_PIXELS written in the edge in which clamp_pair's second beat counts 3, the edge before (its first beat
    // counts 2) and the edge after
    task automatic test_clamp_collision();
        int tiles;
        int offsets [3];
        int expected [3];
        bit hit;
        longint write_edge;
        longint event_edge;
        int index;
        logic [31:0] data;
        if (!PROBE) begin
            fail("clamp_collision needs the timing probe (UAKARI_PRE_PROBE)");
            return;
        end
        load_table(1'b0, 0, 64'h0);
        apb_write(REG_CTRL, CTRL_RUN);
        write_ceiling(16'h07ff);
        calibrate_write();
        load_case("clamp_pair", index);
        if (case_clamped[index] != 5) begin
            fail($sformatf("clamp_pair.meta gives %0d clamped pixels, 5 were meant", case_clamped[index]));
        end
        tiles = 1;
        calibrate_aim("clamp_pair", EVENT_CLAMP, 0, tiles);
        expect_tile("clamp_pair", 6'b000000, tiles, "clamp_pair");
        if (probe_clamp_count != 3 || probe_clamp_before_count != 2 || probe_clamp_before_cycle != probe_clamp_cycle - 1)
        begin
            fail($sformatf("bench: clamp_pair counts %0d at edge %0d and %0d at edge %0d, not 2 and 3 in neighbouring edges",
                           probe_clamp_before_count, probe_clamp_before_cycle, probe_clamp_count, probe_clamp_cycle));
        end

        // Written in the edge that counts n, the count becomes n, and the next beat's 3 follow
        offsets = '{0, -1, 1};
        expected = '{3, 5, 0};
        for (int i = 0; i < 3; i++) begin
            aimed_write("clamp_pair", EVENT_CLAMP, 0, offsets[i], REG_CLAMPED_PIXELS, random32(), tiles, hit,
                        write_edge, event_edge);
            if (hit && offsets[i] == -1 && write_edge != probe_clamp_before_cycle) begin
                fail("bench: the write before the last count missed the first count");
            end
            apb_read(REG_CLAMPED_PIXELS, data);
            if (data !== expected[i]) begin
                fail($sformatf("CLAMPED_PIXELS written at edge %0d, 3 counted at edge %0d: reads %0d, expected %0d",
                               write_edge, event_edge, data, expected[i]));
            end else begin
                $display("CLAMPED_PIXELS written %0d edges from the count of 3: reads %0d", write_edge - event_edge,
                         data);
            end
            clamped_expected = expected[i];
            expect_tile("clamp_pair", 6'b000000, tiles, "clamp_pair after an aimed write");
        end
        write_ceiling(CEILING_RESET);
    endtask

    // CLAMPED_PIXELS lives in the APB domain: a core reset keeps it, idle or in any pass, an access during the core
    // reset is refused, and the APB reset clears it
    task automatic test_clamp_reset();
        int tile_count;
        load_table(1'b0, 0, 64'h0);
        apb_write(REG_CTRL, CTRL_RUN);
        write_ceiling(16'h07ff);
        send_tile("clamp_pair", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(1, 40000);
        tile_count = 1;
        expect_tile("clamp_pair", 6'b000000, tile_count, "clamp_pair");

        // Core reset while idle
        core_reset(16);
        apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, 5, "CLAMPED_PIXELS after a core reset while idle");
        apb_expect(REG_PIXEL_CEILING, 32'hffff_ffff, 32'h07ff, "PIXEL_CEILING after a core reset");

        // In pass 1 after beats 5 and 6, and in pass 4
        send_tile("clamp_pair", SOURCE_FULL, 0, SINK_READY, 0);
        wait_into_tile(0, 1500);
        core_reset(16);
        clamped_expected = 10;
        apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, clamped_expected, "CLAMPED_PIXELS after a core reset in pass 1");
        send_tile("clamp_pair", SOURCE_FULL, 0, SINK_READY, 0);
        wait_into_tile(0, 13600);
        core_reset(40);
        apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, 15, "CLAMPED_PIXELS after a core reset in pass 4");
        if (clamped_expected != 15) begin
            fail($sformatf("bench: %0d clamped pixels expected after the pass 4 reset", clamped_expected));
        end

        // A clear during the core reset is refused
        #0.13;
        rst_n = 1'b0;
        wait_clk(30);
        apb_expect_error(1'b1, REG_CLAMPED_PIXELS, 32'h0, "CLAMPED_PIXELS written during a core reset");
        apb_expect_error(1'b0, REG_CLAMPED_PIXELS, 32'h0, "CLAMPED_PIXELS read during a core reset");
        wait_clk(10);
        rst_n = 1'b1;
        wait_clk(5);
        apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, 15, "CLAMPED_PIXELS after a write during a core reset");

        // Counting goes on from the kept value
        send_tile("clamp_pair", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(1, 40000);
        tile_count++;
        expect_tile("clamp_pair", 6'b000000, tile_count, "clamp_pair after core resets");
        if (clamped_expected != 20) begin
            fail($sformatf("bench: %0d clamped pixels expected after four tiles", clamped_expected));
        end

        // Both resets together, mid-tile
        send_tile("clamp_pair", SOURCE_FULL, 0, SINK_READY, 0);
        wait_into_tile(0, 1500);
        fork
            core_reset(16);
            apb_reset(4);
        join
        wait_pclk(3);
        check_reset_values("after both resets with clamped pixels counted");

        // APB reset alone, after a tile
        apb_write(REG_CTRL, CTRL_RUN);
        write_ceiling(16'h07ff);
        send_tile("clamp_pair", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(1, 40000);
        expect_tile("clamp_pair", 6'b000000, 1, "clamp_pair after both resets");
        apb_reset(4);
        wait_pclk(2);
        apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, 32'h0, "CLAMPED_PIXELS after an APB reset alone");
        apb_expect(REG_PIXEL_CEILING, 32'hffff_ffff, {16'h0, CEILING_RESET}, "PIXEL_CEILING after an APB reset alone");
    endtask

    // DARK tiles, and one just above the dark range, under input gaps and output backpressure: every beat against the
    // model, DARK and irq with IRQ_DARK_EN after each
    task automatic test_dark_stalls();
        string names [7];
        int source_modes [7];
        int sink_modes [7];
        bit dark;
        names = '{"textured_div32", "dark_16_48", "textured_div64", "flat_3lsb", "flat_19lsb", "flat_505lsb", "zero"};
        source_modes = '{SOURCE_BURSTS, SOURCE_BURSTS, SOURCE_RANDOM, SOURCE_GAPS, SOURCE_RANDOM, SOURCE_BURSTS,
                         SOURCE_GAPS};
        sink_modes = '{SINK_BURSTS, SINK_BURSTS, SINK_TOGGLE, SINK_DRAIN_HOLD, SINK_RANDOM, SINK_GAPS, SINK_BURSTS};
        load_table(1'b0, 0, 64'h0);
        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_DARK);
        for (int i = 0; i < 7; i++) begin
            dark = (i > 0);
            expect_case_bit(names[i], STATUS_DARK, dark, "DARK");
            send_tile(names[i], source_modes[i], 30, sink_modes[i], 40);
            wait_tiles(i + 1, 60000);
            expect_tile(names[i], 6'b000000, i + 1, {names[i], " under stalls"});
            check_irq(dark, {names[i], " under stalls, IRQ_DARK_EN"});
            apb_write(REG_STATUS, 32'h1 << STATUS_DARK);
            apb_expect(REG_STATUS, 32'h1 << STATUS_DARK, 32'h0, {names[i], ": DARK cleared"});
            check_irq(1'b0, {names[i], ": DARK cleared"});
            clear_status();
        end
        if (beats_accepted != 7 * BEATS_IN || beats_checked != 7 * BEATS_OUT || tlast_count != 7) begin
            fail($sformatf("%0d beats in, %0d beats and %0d tlast out for 7 tiles", beats_accepted, beats_checked,
                           tlast_count));
        end
        if (flat_dark_checked != 4) begin
            fail($sformatf("bench: %0d flat DARK tiles checked on their own, 4 were sent", flat_dark_checked));
        end
    endtask

    // Bench tiles for CONTRAST: a flat tile of 'level' with one pixel of 'value' at 'row' and 'column'
    task automatic spot_tile(input int level, input int value, input int row, input int column);
        for (int r = 0; r < POINTS; r++) begin
            for (int x = 0; x < POINTS; x++) begin
                tile_pixels[r][x] = 16'(level);
            end
        end
        tile_pixels[row][column] = 16'(value);
    endtask

    // The same made into a case whose CONTRAST must be the one the test means
    task automatic make_spot_case(input string name, input int level, input int value, input int row, input int column,
                                  input bit contrast);
        int index;
        spot_tile(level, value, row, column);
        make_case(name, index);
        if (case_status[index][STATUS_CONTRAST] !== contrast) begin
            fail($sformatf("bench: %s gives CONTRAST %b, a test of %b was meant", name,
                           case_status[index][STATUS_CONTRAST], contrast));
        end
    endtask

    // A flat tile whose first eight rows (beats 0 to 255), or whose column 0 (beat 128q of every row quad), hold
    // 'value' instead. The column tiles break the condition in every row quad and every lane, and serve the tests of
    // resets, irq and stalls, so that those do not hang on where in the tile the extreme pixels lie.
    task automatic make_band_case(input string name, input int level, input int value, input bit column,
                                  input bit contrast);
        int index;
        spot_tile(level, level, 0, 0);
        for (int row = 0; row < POINTS; row++) begin
            for (int x = 0; x < POINTS; x++) begin
                if (column ? (x == 0) : (row < 8)) begin
                    tile_pixels[row][x] = 16'(value);
                end
            end
        end
        make_case(name, index);
        if (case_status[index][STATUS_CONTRAST] !== contrast) begin
            fail($sformatf("bench: %s gives CONTRAST %b, a test of %b was meant", name,
                           case_status[index][STATUS_CONTRAST], contrast));
        end
    endtask

    // A tile at 1001 with m = 1000 in lane 'small_lane' of its beat and P = 18m + 1 in lane 'large_lane' of
    // another, the rest of that beat at 18000. Every pixel beside an extreme is one step from it, so a compare of two
    // pixels that picks the wrong one moves m up or P down and clears CONTRAST.
    task automatic make_lane_case(input string name, input int small_lane, input int large_lane);
        int index;
        spot_tile(1001, 1000, 80 + small_lane, 30);
        for (int lane = 0; lane < 4; lane++) begin
            tile_pixels[40 + lane][70] = (lane == large_lane) ? 16'd18001 : 16'd18000;
        end
        make_case(name, index);
        if (case_status[index][STATUS_CONTRAST] !== 1'b1) begin
            fail($sformatf("bench: %s gives no CONTRAST", name));
        end
    endtask

    // One tile with both streams free, checked word for word with its STATUS, then STATUS cleared
    task automatic send_checked(input string name, inout int count, input string what);
        send_tile(name, SOURCE_FULL, 0, SINK_READY, 0);
        count++;
        wait_tiles(tiles_received + 1, 40000);
        expect_tile(name, 7'b0, count, what);
        clear_status();
    endtask

    // irq high at a pclk edge while irq_watch is set
    bit irq_watch = 1'b0;
    int irq_high_edges = 0;

    always @(posedge pclk) begin
        if (irq_watch && irq === 1'b1) begin
            irq_high_edges++;
        end
    end

    // CONTRAST on each side of P = 18m, with m of 0, the darkest and the brightest pixel in the cropped margin,
    // m and P in each lane of their beats, early and late tlast, and PIXEL_CEILING below P and below m; then irq
    // through IRQ_CONTRAST_EN, and ten tiles under stalls
    task automatic test_contrast();
        string names [13];
        int levels [13];
        int values [13];
        int rows [13];
        int columns [13];
        bit contrasts [13];
        int count;
        int index;
        longint spacing [3];

        names = '{"m1000_p18001", "m1000_p18000", "m3640_p65521", "m3640_p65520", "m100_p1801", "m100_p1800",
                  "m1_p19", "m1_p18", "m0_centre", "m0_margin", "margin_m999", "margin_m1000", "margin_p18001"};
        levels = '{1000, 1000, 3640, 3640, 100, 100, 1, 1, 1000, 1000, 18000, 18000, 1000};
        values = '{18001, 18000, 65521, 65520, 1801, 1800, 19, 18, 0, 0, 999, 1000, 18001};
        rows = '{64, 64, 40, 40, 64, 64, 64, 64, 64, 3, 120, 120, 2};
        columns = '{64, 64, 90, 90, 64, 64, 64, 64, 64, 120, 5, 5, 2};
        contrasts = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1};
        load_table(1'b0, 0, 64'h0);

        // CTRL is RW on [4:0]
        apb_write(REG_CTRL, CTRL_IRQ_CONTRAST);
        apb_expect(REG_CTRL, 32'hffff_ffff, CTRL_IRQ_CONTRAST, "CTRL with IRQ_CONTRAST_EN alone");
        apb_write(REG_CTRL, 32'hffff_ffe0);
        apb_expect(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL above bit 4");
        apb_write(REG_CTRL, CTRL_RUN);
        for (int i = 0; i < 13; i++) begin
            make_spot_case(names[i], levels[i], values[i], rows[i], columns[i], contrasts[i]);
        end
        make_band_case("zero_rows", 1000, 0, 1'b0, 1'b1);
        make_band_case("zero_column", 1000, 0, 1'b1, 1'b1);

        // Three tiles back to back: the rate stays at 16,050 cycles a tile
        send_tile("m1000_p18000", SOURCE_FULL, 0, SINK_READY, 0);
        send_tile("m1000_p18001", SOURCE_FULL, 0, SINK_READY, 0);
        send_tile("m0_margin", SOURCE_FULL, 0, SINK_READY, 0);
        wait_tiles(3, 3 * 40000);
        for (int i = 1; i < 3; i++) begin
            spacing[i] = last_output_cycle[i] - last_output_cycle[i - 1];
            if (spacing[i] != 16050) begin
                fail($sformatf("CONTRAST tiles %0d cycles apart, 16050 expected", spacing[i]));
            end
        end
        expect_tile("m0_margin", status_of("m1000_p18000") | status_of("m1000_p18001"), 3, "three tiles back to back");
        clear_status();
        count = 3;

        // Each tile alone
        for (int i = 0; i < 13; i++) begin
            send_checked(names[i], count, names[i]);
        end

        // m and P in each lane of their beats
        for (int lane = 0; lane < 4; lane++) begin
            make_lane_case($sformatf("lanes_m%0d_p%0d", lane, 3 - lane), lane, 3 - lane);
            send_checked($sformatf("lanes_m%0d_p%0d", lane, 3 - lane), count,
                         $sformatf("m in lane %0d and P in lane %0d", lane, 3 - lane));
        end

        // Zeros after an early tlast are pixels of the tile, beats dropped after a late tlast are not. Both tiles
        // are flat at 1000 with one pixel of 18000, so only the zeros can set CONTRAST.
        spot_tile(1000, 18000, 64, 64);
        for (int beat = 4001; beat < BEATS_IN; beat++) begin
            for (int lane = 0; lane < 4; lane++) begin
                tile_pixels[4 * (beat / POINTS) + lane][beat % POINTS] = 16'h0;
            end
        end
        make_case("early_m1000_cut", index);
        case_beats[index] = 4001;
        case_tlast[index] = 4000;
        case_status[index][STATUS_FRAME_ERR] = 1'b1;
        if (case_status[index][STATUS_CONTRAST] !== 1'b1) begin
            fail("bench: the early tlast tile gives no CONTRAST");
        end
        send_checked("early_m1000_cut", count, "early tlast after beat 4000 of a tile at 1000");
        make_spot_case("late_m1000", 1000, 18000, 64, 64, 1'b0);
        load_case("late_m1000", index);
        case_beats[index] = BEATS_IN + 10;
        case_tlast[index] = BEATS_IN + 9;
        for (int beat = BEATS_IN; beat < BEATS_IN + 10; beat++) begin
            case_input[index * MAX_BEATS + beat] = 64'h0;
        end
        case_status[index][STATUS_FRAME_ERR] = 1'b1;
        if (contrast_of_case(index)) begin
            fail("bench: the dropped beats count as pixels of late_m1000");
        end
        send_checked("late_m1000", count, "ten zero beats dropped after a late tlast");
        send_checked("m1000_p18000", count, "tile after the late tlast");
        send_checked("zero_rows", count, "eight rows of 0 in a tile at 1000");
        send_checked("zero_column", count, "column 0 at 0 in a tile at 1000");

        // The ceiling lowers P (18001 to 18000), lowers m as well when it lies below m (1000 and 60000 to 500),
        // and at 0 makes every tile break the condition
        write_ceiling(16'd18000);
        make_spot_case("ceiling_18000", 1000, 18001, 64, 64, 1'b0);
        send_checked("ceiling_18000", count, "P lowered by the ceiling");
        write_ceiling(16'd500);
        make_spot_case("ceiling_500", 1000, 60000, 64, 64, 1'b0);
        send_checked("ceiling_500", count, "P and m lowered by the ceiling");
        write_ceiling(16'd0);
        make_spot_case("ceiling_0", 16384, 16384, 0, 0, 1'b1);
        send_checked("ceiling_0", count, "every pixel 0 under the ceiling");
        clear_clamped();
        write_ceiling(CEILING_RESET);

        // irq through IRQ_CONTRAST_EN only: CONTRAST is neither an error nor DARK
        if ((status_of("zero_column") & 7'b0111110) != 0) begin
            fail("bench: zero_column is meant to set no bit but DONE and CONTRAST");
        end
        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_ERR | CTRL_IRQ_DARK);
        send_tile("zero_column", SOURCE_FULL, 0, SINK_READY, 0);
        count++;
        wait_tiles(tiles_received + 1, 40000);
        expect_tile("zero_column", 7'b0, count, "CONTRAST tile for irq");
        check_irq(1'b0, "CONTRAST with IRQ_ERR_EN and IRQ_DARK_EN");
        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_CONTRAST);
        check_irq(1'b1, "CONTRAST with IRQ_CONTRAST_EN");
        apb_write(REG_STATUS, STATUS_STICKY & ~(32'h1 << STATUS_CONTRAST));
        apb_expect(REG_STATUS, 32'hffff_ffff, 32'h1 << STATUS_CONTRAST, "CONTRAST kept by a write of its zero");
        check_irq(1'b1, "CONTRAST kept");
        apb_write(REG_CTRL, CTRL_RUN);
        check_irq(1'b0, "CONTRAST with IRQ_CONTRAST_EN cleared");
        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_CONTRAST);
        check_irq(1'b1, "CONTRAST with IRQ_CONTRAST_EN set again");
        apb_write(REG_STATUS, 32'h1 << STATUS_CONTRAST);
        apb_expect(REG_STATUS, 32'hffff_ffff, 32'h0, "CONTRAST cleared");
        check_irq(1'b0, "CONTRAST cleared");
        send_tile("m1000_p18000", SOURCE_FULL, 0, SINK_READY, 0);
        count++;
        wait_tiles(tiles_received + 1, 40000);
        expect_tile("m1000_p18000", 7'b0, count, "tile at P = 18m with IRQ_CONTRAST_EN");
        check_irq(1'b0, "no CONTRAST with IRQ_CONTRAST_EN");
        clear_status();
        send_tile("zero_column", SOURCE_FULL, 0, SINK_READY, 0);
        count++;
        wait_tiles(tiles_received + 1, 40000);
        expect_tile("zero_column", 7'b0, count, "CONTRAST set with IRQ_CONTRAST_EN");
        check_irq(1'b1, "CONTRAST set with IRQ_CONTRAST_EN");
        apb_write(REG_STATUS, 32'h1 << STATUS_CONTRAST);
        check_irq(1'b0, "CONTRAST cleared after a tile");
        clear_status();

        // A tile that sets DARK and CONTRAST together: each W1C and each enable acts on its own bit
        expect_case_bit("near_black", STATUS_DARK, 1'b1, "DARK");
        expect_case_bit("near_black", STATUS_CONTRAST, 1'b1, "CONTRAST");
        send_tile("near_black", SOURCE_FULL, 0, SINK_READY, 0);
        count++;
        wait_tiles(tiles_received + 1, 40000);
        expect_tile("near_black", 7'b0, count, "DARK and CONTRAST");
        apb_write(REG_STATUS, STATUS_STICKY & ~((32'h1 << STATUS_DARK) | (32'h1 << STATUS_CONTRAST)));
        check_irq(1'b1, "DARK and CONTRAST with IRQ_CONTRAST_EN");
        apb_write(REG_STATUS, 32'h1 << STATUS_CONTRAST);
        apb_expect(REG_STATUS, STATUS_STICKY, 32'h1 << STATUS_DARK, "DARK left by a W1C of CONTRAST");
        check_irq(1'b0, "DARK without IRQ_DARK_EN");
        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_DARK);
        check_irq(1'b1, "DARK with IRQ_DARK_EN");
        apb_write(REG_STATUS, 32'h1 << STATUS_DARK);
        check_irq(1'b0, "DARK cleared");
        clear_status();
        apb_expect(REG_TILE_COUNT, 32'hffff_ffff, count, "TILE_COUNT before the stalls");

        // The same kinds of tile under stalls
        test_contrast_stalls(count);
    endtask

    // Core reset in mid-tile (before and after pass 2 loads its shift) and while idle, accesses around the end of a
    // core reset, APB reset in mid-tile and accesses in the first pclk cycles after it
    task automatic test_contrast_reset();
        int cuts [5];
        string cut_names [5];
        string next_names [5];
        bit kept [5];
        int count;
        int sent;
        bit contrast;
        logic [31:0] ctrl_value;
        logic [31:0] value;
        logic [31:0] data;
        bit error;
        bit completed;
        int offsets [8];

        load_table(1'b0, 0, 64'h0);
        make_spot_case("m1000_p18000", 1000, 18000, 64, 64, 1'b0);
        make_spot_case("m3640_flat", 3640, 3640, 0, 0, 1'b0);
        make_band_case("zero_column", 1000, 0, 1'b1, 1'b1);
        make_band_case("bright_column", 3640, 65535, 1'b1, 1'b1);
        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_CONTRAST);

        // Kept through a core reset while idle
        count = 0;
        send_tile("zero_column", SOURCE_FULL, 0, SINK_READY, 0);
        count++;
        wait_tiles(1, 40000);
        expect_tile("zero_column", 7'b0, count, "CONTRAST tile before a core reset");
        check_irq(1'b1, "CONTRAST with IRQ_CONTRAST_EN");
        core_reset(16);
        apb_expect(REG_STATUS, 32'hffff_ffff, {25'h0, status_of("zero_column")},
                   "STATUS after a core reset while idle");
        apb_expect(REG_CTRL, 32'hffff_ffff, CTRL_RUN | CTRL_IRQ_CONTRAST, "CTRL after a core reset while idle");
        check_irq(1'b1, "CONTRAST and IRQ_CONTRAST_EN after a core reset");

        // A tile cut in pass 1 after pixels of 0 or of 0xFFFF, after its last beat, after pass 2 loaded its shift,
        // and in pass 4. The last beat comes 4,095 cycles after the first and the shift needs the lanes' last
        // output, at least 156 cycles later, so 4,150 lies between the two. Each next tile is judged on its own
        // pixels, which give no CONTRAST.
        cuts = '{1500, 1500, 4150, 4400, 13600};
        cut_names = '{"zero_column", "bright_column", "zero_column", "zero_column", "bright_column"};
        next_names = '{"m1000_p18000", "m3640_flat", "m1000_p18000", "m3640_flat", "m1000_p18000"};
        kept = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
        for (int i = 0; i < 5; i++) begin
            clear_status();
            sent = tiles_sent;
            send_tile(cut_names[i], SOURCE_FULL, 0, SINK_READY, 0);
            wait_into_tile(sent, cuts[i]);
            if (cuts[i] > BEATS_IN && tiles_sent != sent + 1) begin
                fail($sformatf("bench: %0d cycles into %s, the last beat is not in", cuts[i], cut_names[i]));
            end
            core_reset(i < 2 ? 16 : 40);
            apb_expect(REG_STATUS, 32'hffff_ffff, {25'h0, kept[i], 6'h0},
                       $sformatf("STATUS after a core reset %0d cycles into %s", cuts[i], cut_names[i]));
            check_irq(kept[i], $sformatf("irq after a core reset %0d cycles into %s", cuts[i], cut_names[i]));
            clear_status();
            send_tile(next_names[i], SOURCE_FULL, 0, SINK_READY, 0);
            count++;
            wait_tiles(1, 40000);
            expect_tile(next_names[i], 7'b0, count, $sformatf("%s after the cut %0d cycles into %s", next_names[i],
                                                               cuts[i], cut_names[i]));
            check_irq(1'b0, {next_names[i], " after a cut tile"});
        end

        // Accesses whose psel rises from 2 cycles before to 4 after rst_n rises, and 12 after: a W1C of CONTRAST,
        // a CTRL write of IRQ_CONTRAST_EN and a read of STATUS are each OKAY with effect or PSLVERR without it.
        // At 12 cycles every access must be OKAY.
        offsets = '{-2, -1, 0, 1, 2, 3, 4, 12};
        ctrl_value = CTRL_RUN | CTRL_IRQ_CONTRAST;
        for (int i = 0; i < 8; i++) begin
            apb_read(REG_STATUS, data);
            if (data[STATUS_CONTRAST] !== 1'b1) begin
                send_tile("zero_column", SOURCE_FULL, 0, SINK_READY, 0);
                count++;
                wait_tiles(tiles_received + 1, 40000);
                expect_tile("zero_column", 7'b0, count, "CONTRAST set again");
                apb_write(REG_STATUS, 32'h1);
            end
            access_at_core_release(1'b1, REG_STATUS, 32'h1 << STATUS_CONTRAST, offsets[i], data, error, completed);
            contrast = !(completed && !error);
            if (offsets[i] == 12 && error) begin
                fail("W1C of CONTRAST 12 cycles after rst_n rose: PSLVERR");
            end
            apb_expect(REG_STATUS, 32'hffff_ffff, {25'h0, contrast, 6'h0},
                       $sformatf("STATUS after a W1C of CONTRAST %0d cycles after rst_n rose (%s)", offsets[i],
                                 error ? "PSLVERR" : "OKAY"));
            value = ctrl_value ^ CTRL_IRQ_CONTRAST;
            access_at_core_release(1'b1, REG_CTRL, value, offsets[i], data, error, completed);
            if (completed && !error) begin
                ctrl_value = value;
            end
            if (offsets[i] == 12 && error) begin
                fail("CTRL write 12 cycles after rst_n rose: PSLVERR");
            end
            apb_expect(REG_CTRL, 32'hffff_ffff, ctrl_value,
                       $sformatf("CTRL after a write %0d cycles after rst_n rose (%s)", offsets[i],
                                 error ? "PSLVERR" : "OKAY"));
            access_at_core_release(1'b0, REG_STATUS, 32'h0, offsets[i], data, error, completed);
            if (completed && !error && data !== {25'h0, contrast, 6'h0}) begin
                fail($sformatf("STATUS read %0d cycles after rst_n rose: OKAY with %h, CONTRAST is %b", offsets[i],
                               data, contrast));
            end
            if (offsets[i] == 12 && error) begin
                fail("STATUS read 12 cycles after rst_n rose: PSLVERR");
            end
            check_irq(contrast && ctrl_value[4], $sformatf("irq after accesses %0d cycles after rst_n rose",
                                                            offsets[i]));
        end

        // APB reset after pass 2 loaded the shift: CONTRAST and IRQ_CONTRAST_EN cleared, the tile completes
        // without CONTRAST
        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_CONTRAST);
        send_tile("zero_column", SOURCE_FULL, 0, SINK_READY, 0);
        wait_into_tile(tiles_sent, 6000);
        apb_reset(4);
        wait_pclk(2);
        apb_expect(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL after an APB reset in mid-tile");
        apb_expect(REG_STATUS, STATUS_STICKY, 32'h0, "STATUS after an APB reset in mid-tile");
        check_irq(1'b0, "irq after an APB reset in mid-tile");
        wait_tiles(tiles_received + 1, 40000);
        check_tile_registers(status_of("zero_column") & ~7'(1 << STATUS_CONTRAST), exponent_of("zero_column"), 1,
                             "tile across an APB reset after its shift load");
        check_irq(1'b0, "irq after a tile across an APB reset");

        // APB reset in pass 1: the tile sets CONTRAST after it, and irq waits for IRQ_CONTRAST_EN
        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_CONTRAST);
        send_tile("zero_column", SOURCE_FULL, 0, SINK_READY, 0);
        wait_into_tile(tiles_sent, 1500);
        apb_reset(4);
        wait_pclk(2);
        apb_expect(REG_STATUS, STATUS_STICKY, 32'h0, "STATUS after an APB reset in pass 1");
        wait_tiles(tiles_received + 1, 40000);
        check_tile_registers(status_of("zero_column"), exponent_of("zero_column"), 1,
                             "tile across an APB reset in pass 1");
        check_irq(1'b0, "CONTRAST after the APB reset cleared IRQ_CONTRAST_EN");
        apb_write(REG_CTRL, CTRL_IRQ_CONTRAST);
        check_irq(1'b1, "CONTRAST with IRQ_CONTRAST_EN after an APB reset");

        // The first access in each of the first four pclk cycles after presetn rises, with CONTRAST and
        // IRQ_CONTRAST_EN set before the reset: a read of STATUS or a CTRL write
        for (int delay = 0; delay < 4; delay++) begin
            apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_CONTRAST);
            send_tile("zero_column", SOURCE_FULL, 0, SINK_READY, 0);
            wait_tiles(tiles_received + 1, 40000);
            check_tile_registers(status_of("zero_column"), exponent_of("zero_column"), (delay == 0) ? 2 : 1,
                                 $sformatf("CONTRAST before an APB reset (%0d)", delay));
            check_irq(1'b1, "CONTRAST before an APB reset");
            @(negedge pclk);
            apb_reset(4);
            repeat (delay) @(posedge pclk);
            if (delay % 2 == 0) begin
                apb_transfer(1'b0, REG_STATUS, 32'h0, data, error, completed);
                if (!completed || error || data !== 32'h0) begin
                    fail($sformatf("STATUS read %0d pclk cycles after presetn: completed %b, PSLVERR %b, %h", delay,
                                   completed, error, data));
                end
                apb_write(REG_CTRL, CTRL_IRQ_CONTRAST);
            end else begin
                apb_transfer(1'b1, REG_CTRL, CTRL_IRQ_CONTRAST, data, error, completed);
                if (!completed || error) begin
                    fail($sformatf("CTRL write %0d pclk cycles after presetn: completed %b, PSLVERR %b", delay,
                                   completed, error));
                end
                apb_expect(REG_STATUS, 32'hffff_ffff, 32'h0, $sformatf("STATUS %0d pclk cycles after presetn", delay));
            end
            apb_expect(REG_CTRL, 32'hffff_ffff, CTRL_IRQ_CONTRAST,
                       $sformatf("CTRL written %0d pclk cycles after presetn", delay));
            check_irq(1'b0, $sformatf("IRQ_CONTRAST_EN without CONTRAST, %0d pclk cycles after presetn", delay));
        end
    endtask

    // CONTRAST tiles and tiles just clear of it under input gaps and output backpressure: every beat against the
    // reference, STATUS, and irq with IRQ_CONTRAST_EN. The source drives random data between its beats. The part
    // follows test_contrast in the same run, which has loaded the table, made the spot cases and sent 'count' tiles.
    task automatic test_contrast_stalls(input int count);
        string names [10];
        int source_modes [10];
        int sink_modes [10];
        bit contrasts [10];
        int tiles_before;
        int beats_in_before;
        int beats_out_before;
        int tlast_before;
        tiles_before = tiles_received;
        beats_in_before = beats_accepted;
        beats_out_before = beats_checked;
        tlast_before = tlast_count;
        make_band_case("bright_column", 3640, 65535, 1'b1, 1'b1);
        names = '{"m1000_p18001", "m1000_p18000", "margin_m999", "margin_m1000", "m0_margin", "disk", "textured",
                  "near_black", "zero_column", "bright_column"};
        source_modes = '{SOURCE_BURSTS, SOURCE_RANDOM, SOURCE_GAPS, SOURCE_BURSTS, SOURCE_RANDOM, SOURCE_GAPS,
                         SOURCE_BURSTS, SOURCE_RANDOM, SOURCE_GAPS, SOURCE_BURSTS};
        sink_modes = '{SINK_BURSTS, SINK_TOGGLE, SINK_DRAIN_HOLD, SINK_RANDOM, SINK_GAPS, SINK_BURSTS, SINK_TOGGLE,
                       SINK_RANDOM, SINK_TOGGLE, SINK_DRAIN_HOLD};
        contrasts = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1};
        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_CONTRAST);
        for (int i = 0; i < 10; i++) begin
            expect_case_bit(names[i], STATUS_CONTRAST, contrasts[i], "CONTRAST");
            send_tile(names[i], source_modes[i], 30, sink_modes[i], 40);
            wait_tiles(tiles_before + i + 1, 60000);
            expect_tile(names[i], 7'b0, count + i + 1, {names[i], " under stalls"});
            check_irq(contrasts[i], {names[i], " under stalls, IRQ_CONTRAST_EN"});
            apb_write(REG_STATUS, 32'h1 << STATUS_CONTRAST);
            apb_expect(REG_STATUS, 32'h1 << STATUS_CONTRAST, 32'h0, {names[i], ": CONTRAST cleared"});
            check_irq(1'b0, {names[i], ": CONTRAST cleared"});
            clear_status();
        end
        if (beats_accepted - beats_in_before != 10 * BEATS_IN || beats_checked - beats_out_before != 10 * BEATS_OUT
                || tlast_count - tlast_before != 10) begin
            fail($sformatf("%0d beats in, %0d beats and %0d tlast out for 10 tiles under stalls",
                           beats_accepted - beats_in_before, beats_checked - beats_out_before,
                           tlast_count - tlast_before));
        end
    endtask

    // W1C of STATUS[6] and CTRL writes of IRQ_CONTRAST_EN one edge before, on and one edge after the edge at
    // which a tile sets CONTRAST. That edge must be DARK's on a dark tile and come at the same point of a tile
    // that is not dark, once a tile (the streams are free, so pass 2 loads its shift at the same point).
    task automatic test_contrast_collision();
        int tiles;
        int tiles_before;
        bit hit;
        bit expected;
        longint write_edge;
        longint event_edge;
        longint dark_delay;
        logic [31:0] data;
        logic [31:0] ctrl_before;
        logic [31:0] ctrl_after;
        string names [2];
        if (!PROBE) begin
            fail("contrast_collision needs the timing probe (UAKARI_PRE_PROBE)");
            return;
        end
        names = '{"disk", "half_dark"};
        load_table(1'b0, 0, 64'h0);
        apb_write(REG_CTRL, CTRL_RUN);
        calibrate_write();
        expect_case_bit("near_black", STATUS_DARK, 1'b1, "DARK");
        expect_case_bit("near_black", STATUS_CONTRAST, 1'b1, "CONTRAST");
        expect_case_bit("disk", STATUS_DARK, 1'b0, "DARK");
        expect_case_bit("disk", STATUS_CONTRAST, 1'b1, "CONTRAST");
        expect_case_bit("half_dark", STATUS_DARK, 1'b0, "DARK");
        expect_case_bit("half_dark", STATUS_CONTRAST, 1'b1, "CONTRAST");
        expect_case_bit("textured", STATUS_CONTRAST, 1'b0, "CONTRAST");

        // Dark tile: CONTRAST in DARK's edge, and a W1C of CONTRAST leaves DARK
        tiles = 1;
        calibrate_aim("near_black", EVENT_STATUS, STATUS_CONTRAST, tiles);
        dark_delay = aim_event_delay;
        if (probe_event_cycle[STATUS_CONTRAST] != probe_event_cycle[STATUS_DARK]
            || probe_event_count[STATUS_CONTRAST] != 1) begin
            fail($sformatf("near_black: CONTRAST set %0d times, last at edge %0d, DARK at edge %0d",
                           probe_event_count[STATUS_CONTRAST], probe_event_cycle[STATUS_CONTRAST],
                           probe_event_cycle[STATUS_DARK]));
        end
        for (int offset = -1; offset <= 1; offset++) begin
            clear_status();
            aimed_write("near_black", EVENT_STATUS, STATUS_CONTRAST, offset, REG_STATUS, 32'h1 << STATUS_CONTRAST,
                        tiles, hit, write_edge, event_edge);
            apb_read(REG_STATUS, data);
            expected = (offset <= 0);
            if (data[STATUS_CONTRAST] !== expected || data[STATUS_DARK] !== 1'b1) begin
                fail($sformatf("W1C of STATUS[6] (near_black) at edge %0d, set at edge %0d: STATUS reads %h, CONTRAST %b and DARK 1 expected",
                               write_edge, event_edge, data, expected));
            end else begin
                $display("W1C of STATUS[6] (near_black) %0d edges from the set: CONTRAST reads %b, DARK 1",
                         write_edge - event_edge, expected);
            end
        end

        // No event on a tile that keeps the condition, one on each of two that break it, at the dark tile's point
        tiles++;
        calibrate_aim("textured", EVENT_STATUS, STATUS_DONE, tiles);
        if (probe_event_count[STATUS_CONTRAST] != 0) begin
            fail($sformatf("textured: CONTRAST set %0d times", probe_event_count[STATUS_CONTRAST]));
        end
        for (int i = 0; i < 2; i++) begin
            tiles++;
            calibrate_aim(names[i], EVENT_STATUS, STATUS_CONTRAST, tiles);
            if (aim_event_delay != dark_delay || probe_event_count[STATUS_CONTRAST] != 1) begin
                fail($sformatf("%s: CONTRAST set %0d times, last %0d cycles after the first beat, DARK of near_black %0d",
                               names[i], probe_event_count[STATUS_CONTRAST], aim_event_delay, dark_delay));
            end
        end

        // W1C of STATUS[6] on a tile that is not dark. The aims need the calibration above to have seen the event.
        if (probe_event_count[STATUS_CONTRAST] != 1) begin
            fail("half_dark: no aim without its CONTRAST event");
            return;
        end
        for (int offset = -1; offset <= 1; offset++) begin
            clear_status();
            aimed_write("half_dark", EVENT_STATUS, STATUS_CONTRAST, offset, REG_STATUS, 32'h1 << STATUS_CONTRAST,
                        tiles, hit, write_edge, event_edge);
            apb_read(REG_STATUS, data);
            expected = (offset <= 0);
            if (data[STATUS_CONTRAST] !== expected) begin
                fail($sformatf("W1C of STATUS[6] (half_dark) at edge %0d, set at edge %0d: STATUS reads %h, bit 6 expected %b",
                               write_edge, event_edge, data, expected));
            end else begin
                $display("W1C of STATUS[6] (half_dark) %0d edges from the set: bit reads %b", write_edge - event_edge,
                         expected);
            end
        end

        // CTRL writes that set and then clear IRQ_CONTRAST_EN: both the write and CONTRAST take effect. Only the
        // first tile of an aim starts from the intended CTRL value, so an aim that needs a second tile fails.
        // irq must stay low throughout where the enable is cleared no later than CONTRAST is set; one edge later
        // a pulse of one clk cycle may reach irq through the synchronizer.
        for (int direction = 0; direction < 2; direction++) begin
            ctrl_before = (direction == 0) ? CTRL_RUN : CTRL_RUN | CTRL_IRQ_CONTRAST;
            ctrl_after = (direction == 0) ? CTRL_RUN | CTRL_IRQ_CONTRAST : CTRL_RUN;
            for (int offset = -1; offset <= 1; offset++) begin
                apb_write(REG_CTRL, ctrl_before);
                clear_status();
                check_irq(1'b0, "irq before a CTRL collision");
                tiles_before = tiles;
                irq_high_edges = 0;
                irq_watch = 1'b1;
                aimed_write("half_dark", EVENT_STATUS, STATUS_CONTRAST, offset, REG_CTRL, ctrl_after, tiles, hit,
                            write_edge, event_edge);
                irq_watch = 1'b0;
                if (tiles != tiles_before + 1) begin
                    fail($sformatf("bench: the CTRL aim at offset %0d took %0d tiles", offset, tiles - tiles_before));
                end
                apb_expect(REG_CTRL, 32'hffff_ffff, ctrl_after,
                           $sformatf("CTRL written at edge %0d, CONTRAST set at edge %0d", write_edge, event_edge));
                apb_expect(REG_STATUS, 32'h1 << STATUS_CONTRAST, 32'h1 << STATUS_CONTRAST,
                           $sformatf("CONTRAST set at edge %0d, CTRL written at edge %0d", event_edge, write_edge));
                check_irq(direction == 0, $sformatf("irq after CTRL %h written %0d edges from the set", ctrl_after,
                                                    write_edge - event_edge));
                if (direction == 1 && offset <= 0 && irq_high_edges != 0) begin
                    fail($sformatf("irq high at %0d pclk edges with IRQ_CONTRAST_EN cleared %0d edges from the set",
                                   irq_high_edges, write_edge - event_edge));
                end
                $display("CTRL %h written %0d edges from the set of CONTRAST: CTRL, STATUS and irq as expected",
                         ctrl_after, write_edge - event_edge);
            end
        end
        apb_expect(REG_TILE_COUNT, 32'hffff_ffff, tiles, "TILE_COUNT after the collisions");
    endtask

    // Watchdog

    initial begin
        #5000000;
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL");
        $finish;
    end

    // Each test runs in a process of its own. The simulator inlines every task into the process that calls it, and
    // with all tests in one process the bench's C++ build took 18 minutes.
    string test_name = "workload";
    bit    test_running = 1'b0;

    initial begin
        wait (test_running);
        if (test_name == "workload") begin
            test_workload();
            test_running = 1'b0;
        end
    end

    initial begin
        wait (test_running);
        if (test_name == "stalls") begin
            test_stalls();
            test_running = 1'b0;
        end
    end

    initial begin
        wait (test_running);
        if (test_name == "numbers") begin
            test_numbers();
            test_running = 1'b0;
        end
    end

    initial begin
        wait (test_running);
        if (test_name == "framing") begin
            test_framing();
            test_running = 1'b0;
        end
    end

    initial begin
        wait (test_running);
        if (test_name == "apb") begin
            test_apb();
            test_running = 1'b0;
        end
    end

    initial begin
        wait (test_running);
        if (test_name == "core_reset") begin
            test_core_reset();
            test_running = 1'b0;
        end
    end

    initial begin
        wait (test_running);
        if (test_name == "apb_reset") begin
            test_apb_reset();
            test_running = 1'b0;
        end
    end

    initial begin
        wait (test_running);
        if (test_name == "random_start") begin
            test_random_start();
            test_running = 1'b0;
        end
    end

    initial begin
        wait (test_running);
        if (test_name == "status_collision") begin
            test_status_collision();
            test_running = 1'b0;
        end
    end

    initial begin
        wait (test_running);
        if (test_name == "clamp_collision") begin
            test_clamp_collision();
            test_running = 1'b0;
        end
    end

    initial begin
        wait (test_running);
        if (test_name == "clamp_reset") begin
            test_clamp_reset();
            test_running = 1'b0;
        end
    end

    initial begin
        wait (test_running);
        if (test_name == "dark_stalls") begin
            test_dark_stalls();
            test_running = 1'b0;
        end
    end

    initial begin
        wait (test_running);
        if (test_name == "contrast") begin
            test_contrast();
            test_running = 1'b0;
        end
    end

    initial begin
        wait (test_running);
        if (test_name == "contrast_reset") begin
            test_contrast_reset();
            test_running = 1'b0;
        end
    end

    initial begin
        wait (test_running);
        if (test_name == "contrast_collision") begin
            test_contrast_collision();
            test_running = 1'b0;
        end
    end

    initial begin
        int unsigned seed;
        void'($value$plusargs("test=%s", test_name));
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("max_errors=%d", max_errors));
        rng = rng ^ (seed * 32'h9e37_79b9);
        void'(random32());

        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
        s_axis_tdata = '0;
        m_axis_tready = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = '0;
        pwdata = '0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        load_table_file();
        reference_setup();
        if (test_name == "random_start") begin
            power_up(16, 4);
        end else begin
            power_up(40, 6);
        end
        $display("test %s, seed %0d, clk %0.3f ns", test_name, seed, period_ns);

        case (test_name)
            "workload", "stalls", "numbers", "framing", "apb", "core_reset", "apb_reset", "random_start",
            "status_collision", "clamp_collision", "clamp_reset", "dark_stalls", "contrast", "contrast_reset",
            "contrast_collision": begin
                test_running = 1'b1;
                wait (!test_running);
            end
            default: fail({"unknown test ", test_name});
        endcase

        wait_clk(200);
        if (sink_head != sink_tail || source_head != source_tail) begin
            fail($sformatf("tiles left in the queues: %0d to send, %0d to receive", source_tail - source_head,
                           sink_tail - sink_head));
        end
        $display("%0d beats in, %0d beats out checked, %0d cycles", beats_accepted, beats_checked, cycle);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
