// Streaming 128-point FFT and IFFT lane, one complex point per enabled cycle
//
// Seven radix-2 single-path delay feedback stages (spans 64 to 1) alternate with twiddle multipliers. Forward runs
// decimation in frequency, natural order in and bit-reversed out; inverse runs decimation in time, bit-reversed in and
// natural out, by taking the same units in the opposite order through the muxes at their inputs. Data moves only in
// enabled cycles (advance_q), and a sample on the input pins in enabled cycle k leaves on the output pins in enabled
// cycle k + 156, with its valid and first flags beside it.
module fft_lane #(
    parameter int FFT_WIDTH = 14
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        advance,
    input  logic        inverse,
    input  logic        round_even,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic [15:0] in_re,
    input  logic [15:0] in_im,
    output logic        out_valid,
    output logic        out_first,
    output logic [15:0] out_re,
    output logic [15:0] out_im,
    output logic        saturated,
    input  logic        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic        test_mode,
    input  logic [0:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [0:0]  scan_out
);

    localparam int WIDTH = FFT_WIDTH;
    localparam int INVERSE_HALVING_STAGES = 0;
    localparam int LANE_LATENCY = 156;
    localparam int UNITS = 13;
    localparam int INPUT_LATENCY = 2;
    localparam int MULTIPLY_LATENCY = 4;
    localparam int ROTATE_LATENCY = 2;
    localparam int ROTATE_UNIT = 11;

    // Units in forward order: even ones are butterflies of span 64 >> (i / 2), odd ones the multipliers behind them
    function automatic int unit_span(input int unit);
        return 64 >> (unit / 2);
    endfunction

    function automatic int unit_latency(input int unit);
        if (unit % 2 == 0) begin
            return unit_span(unit);
        end else if (unit == ROTATE_UNIT) begin
            return ROTATE_LATENCY;
        end else begin
            return MULTIPLY_LATENCY;
        end
    endfunction

    // Enabled cycles from the input pins to a unit's input
    function automatic int forward_offset(input int unit);
        int offset;
        offset = INPUT_LATENCY;
        for (int j = 0; j < unit; j++) begin
            offset += unit_latency(j);
        end
        return offset;
    endfunction

    function automatic int inverse_offset(input int unit);
        int offset;
        offset = INPUT_LATENCY;
        for (int j = UNITS - 1; j > unit; j--) begin
            offset += unit_latency(j);
        end
        return offset;
    endfunction

    // The chain leaves a gap to the lane latency, which the output delay fills
    localparam int CHAIN_END = forward_offset(UNITS - 1) + unit_latency(UNITS - 1);
    localparam int OUTPUT_DELAY = LANE_LATENCY - CHAIN_END - 1;

    // Port registers
    logic advance_q;
    logic rst_n_q;
    logic inverse_q;
    logic round_even_q;

    always_ff @(posedge clk) begin
        advance_q <= advance;
        rst_n_q <= rst_n;
        inverse_q <= inverse;
        round_even_q <= round_even;
    end

    // Datapath flops move on the enable; control flops also in reset
    logic data_clk;
    logic control_clk;
    logic control_enable;

    assign control_enable = advance_q | ~rst_n_q;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (advance_q),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // Valid and first flags, one register per enabled cycle of latency
    logic [LANE_LATENCY:1] valid_q;
    logic [LANE_LATENCY:1] first_q;

    always_ff @(posedge control_clk) begin
        if (!rst_n_q) begin
            valid_q <= '0;
            first_q <= '0;
        end else begin
            valid_q <= {valid_q[LANE_LATENCY-1:1], in_valid};
            first_q <= {first_q[LANE_LATENCY-1:1], in_first};
        end
    end

    // Input conversion
    logic [15:0]      in_re_q;
    logic [15:0]      in_im_q;
    logic [WIDTH-1:0] converted_re;
    logic [WIDTH-1:0] converted_im;
    logic [WIDTH-1:0] converted_re_q;
    logic [WIDTH-1:0] converted_im_q;

    always_ff @(posedge data_clk) begin
        in_re_q <= in_re;
        in_im_q <= in_im;
    end

    if (WIDTH > 16) begin : widen_input
        assign converted_re = {in_re_q, (WIDTH - 16)'(0)};
        assign converted_im = {in_im_q, (WIDTH - 16)'(0)};
    end else if (WIDTH == 16) begin : keep_input
        assign converted_re = in_re_q;
        assign converted_im = in_im_q;
    end else begin : narrow_input
        localparam int SHIFT = 16 - WIDTH;
        localparam logic [WIDTH-1:0] TOP_CODE = {1'b0, {(WIDTH - 1){1'b1}}};

        // Clamp to 2^15 - 2^SHIFT, which rounds to the largest code, so that only a stage overflow sets the flag.
        // The values above it share its upper bits, so clearing their rounding bits clamps them.
        logic [15:0] clamped_re;
        logic [15:0] clamped_im;

        assign clamped_re = in_re_q[15:SHIFT] == TOP_CODE ? {in_re_q[15:SHIFT], SHIFT'(0)} : in_re_q;
        assign clamped_im = in_im_q[15:SHIFT] == TOP_CODE ? {in_im_q[15:SHIFT], SHIFT'(0)} : in_im_q;

        // Round half up, which cannot leave the range after the clamp
        assign converted_re = clamped_re[15:SHIFT] + WIDTH'(clamped_re[SHIFT-1]);
        assign converted_im = clamped_im[15:SHIFT] + WIDTH'(clamped_im[SHIFT-1]);
    end

    always_ff @(posedge data_clk) begin
        converted_re_q <= converted_re;
        converted_im_q <= converted_im;
    end

    // Units
    logic [WIDTH-1:0] unit_in_re [UNITS];
    logic [WIDTH-1:0] unit_in_im [UNITS];
    logic             unit_in_flag [UNITS];
    logic [WIDTH-1:0] unit_out_re [UNITS];
    logic [WIDTH-1:0] unit_out_im [UNITS];
    logic             unit_out_flag [UNITS];

    for (genvar i = 0; i < UNITS; i++) begin : unit

        localparam int SPAN = unit_span(i);
        localparam int POSITION_BITS = $clog2(SPAN) + 1;
        localparam int FORWARD_OFFSET = forward_offset(i);
        localparam int INVERSE_OFFSET = inverse_offset(i);

        // Each unit takes its own copy of the mode, which keeps the mux selects off one heavily loaded net. The
        // copy lags the port register by one cycle, well inside the time the lane is empty at a mode change.
        logic unit_inverse_q;

        always_ff @(posedge clk) begin
            unit_inverse_q <= inverse_q;
        end

        // Input mux: the previous unit in forward order, the next one in inverse order. The input conversion never
        // saturates, so a sample enters the chain with a clear flag.
        if (i == 0) begin : first_unit
            assign unit_in_re[i] = unit_inverse_q ? unit_out_re[i+1] : converted_re_q;
            assign unit_in_im[i] = unit_inverse_q ? unit_out_im[i+1] : converted_im_q;
            assign unit_in_flag[i] = unit_inverse_q ? unit_out_flag[i+1] : 1'b0;
        end else if (i == UNITS - 1) begin : last_unit
            assign unit_in_re[i] = unit_inverse_q ? converted_re_q : unit_out_re[i-1];
            assign unit_in_im[i] = unit_inverse_q ? converted_im_q : unit_out_im[i-1];
            assign unit_in_flag[i] = unit_inverse_q ? 1'b0 : unit_out_flag[i-1];
        end else begin : inner_unit
            assign unit_in_re[i] = unit_inverse_q ? unit_out_re[i+1] : unit_out_re[i-1];
            assign unit_in_im[i] = unit_inverse_q ? unit_out_im[i+1] : unit_out_im[i-1];
            assign unit_in_flag[i] = unit_inverse_q ? unit_out_flag[i+1] : unit_out_flag[i-1];
        end

        // Frame position of the sample at the unit's input, restarted by the first flag a cycle ahead of it. The
        // tap is chosen by the port register, since the first unit restarts one cycle before its copy of the mode
        // has turned.
        logic                     restart;
        logic [POSITION_BITS-1:0] position_q;

        assign restart = inverse_q ? first_q[INVERSE_OFFSET-1] : first_q[FORWARD_OFFSET-1];

        always_ff @(posedge control_clk) begin
            if (!rst_n_q) begin
                position_q <= '0;
            end else if (restart) begin
                position_q <= '0;
            end else begin
                position_q <= position_q + 1'b1;
            end
        end

        if (i % 2 == 0) begin : butterfly
            // The rounding mode is copied per butterfly like the direction
            logic unit_round_even_q;

            always_ff @(posedge clk) begin
                unit_round_even_q <= round_even_q;
            end

            fft_butterfly #(
                .WIDTH         (WIDTH),
                .SPAN          (SPAN),
                .HALVE_INVERSE ($clog2(SPAN) < INVERSE_HALVING_STAGES)
            ) u_butterfly (
                .clk        (clk),
                .rst_n      (rst_n_q),
                .advance    (advance),
                .advance_q  (advance_q),
                .scan_en    (scan_en),
                .inverse    (unit_inverse_q),
                .round_even (unit_round_even_q),
                .upper      (position_q[POSITION_BITS-1]),
                .in_re      (unit_in_re[i]),
                .in_im      (unit_in_im[i]),
                .in_flag    (unit_in_flag[i]),
                .out_re     (unit_out_re[i]),
                .out_im     (unit_out_im[i]),
                .out_flag   (unit_out_flag[i])
            );
        end else if (i == ROTATE_UNIT) begin : rotate
            fft_rotate #(
                .WIDTH (WIDTH)
            ) u_rotate (
                .clk       (clk),
                .advance_q (advance_q),
                .scan_en   (scan_en),
                .inverse   (unit_inverse_q),
                .position  (position_q),
                .in_re     (unit_in_re[i]),
                .in_im     (unit_in_im[i]),
                .in_flag   (unit_in_flag[i]),
                .out_re    (unit_out_re[i]),
                .out_im    (unit_out_im[i]),
                .out_flag  (unit_out_flag[i])
            );
        end else begin : multiply
            fft_twiddle_multiply #(
                .WIDTH (WIDTH),
                .SPAN  (SPAN)
            ) u_multiply (
                .clk       (clk),
                .advance_q (advance_q),
                .scan_en   (scan_en),
                .inverse   (unit_inverse_q),
                .position  (position_q),
                .in_re     (unit_in_re[i]),
                .in_im     (unit_in_im[i]),
                .in_flag   (unit_in_flag[i]),
                .out_re    (unit_out_re[i]),
                .out_im    (unit_out_im[i]),
                .out_flag  (unit_out_flag[i])
            );
        end

    end

    // Output delay: the chain's last unit is registered, then delayed up to the lane latency
    logic [2*WIDTH:0] result_q [OUTPUT_DELAY];
    logic [WIDTH-1:0] result_re;
    logic [WIDTH-1:0] result_im;
    logic             result_flag;

    logic output_inverse_q;

    always_ff @(posedge clk) begin
        output_inverse_q <= inverse_q;
    end

    always_ff @(posedge data_clk) begin
        if (output_inverse_q) begin
            result_q[0] <= {unit_out_flag[0], unit_out_re[0], unit_out_im[0]};
        end else begin
            result_q[0] <= {unit_out_flag[UNITS-1], unit_out_re[UNITS-1], unit_out_im[UNITS-1]};
        end
        for (int i = 1; i < OUTPUT_DELAY; i++) begin
            result_q[i] <= result_q[i-1];
        end
    end

    assign {result_flag, result_re, result_im} = result_q[OUTPUT_DELAY-1];

    // Output conversion
    logic [15:0] narrowed_re;
    logic [15:0] narrowed_im;
    logic        narrowed_flag;
    logic [15:0] out_re_q;
    logic [15:0] out_im_q;
    logic        saturated_q;

    if (WIDTH > 16) begin : narrow_output
        logic saturated_re;
        logic saturated_im;

        fft_round #(
            .IN_WIDTH  (WIDTH),
            .OUT_WIDTH (16)
        ) u_round_re (
            .value     (result_re),
            .rounded   (narrowed_re),
            .saturated (saturated_re)
        );

        fft_round #(
            .IN_WIDTH  (WIDTH),
            .OUT_WIDTH (16)
        ) u_round_im (
            .value     (result_im),
            .rounded   (narrowed_im),
            .saturated (saturated_im)
        );

        assign narrowed_flag = result_flag | saturated_re | saturated_im;
    end else if (WIDTH == 16) begin : keep_output
        assign narrowed_re = result_re;
        assign narrowed_im = result_im;
        assign narrowed_flag = result_flag;
    end else begin : widen_output
        assign narrowed_re = {result_re, (16 - WIDTH)'(0)};
        assign narrowed_im = {result_im, (16 - WIDTH)'(0)};
        assign narrowed_flag = result_flag;
    end

    always_ff @(posedge data_clk) begin
        out_re_q <= narrowed_re;
        out_im_q <= narrowed_im;
    end

    // Pulses with each output sample that a saturation in its frame reached
    always_ff @(posedge control_clk) begin
        if (!rst_n_q) begin
            saturated_q <= 1'b0;
        end else begin
            saturated_q <= valid_q[LANE_LATENCY-1] & narrowed_flag;
        end
    end

    assign out_valid = valid_q[LANE_LATENCY];
    assign out_first = first_q[LANE_LATENCY];
    assign out_re = out_re_q;
    assign out_im = out_im_q;
    assign saturated = saturated_q;

    // Scan chains are stitched in the layout
    assign scan_out = 1'b0;

endmodule
