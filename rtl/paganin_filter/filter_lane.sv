// One filter lane: the coefficient multiply and the -ln of the real part
//
// A sample passes six register ranks, from the port registers at the lane pins to the output registers, and every rank
// moves on the partition's enable. The multiply by the coefficient is split by the coefficient's two bytes over the two
// stages after rank 4, and pass-through samples take the same path with a coefficient of 1.0. The -ln path normalizes
// the real part, interpolates ln(1 + f) in a 65-entry table, adds the exponent's multiple of ln 2 and saturates the
// Q4.11 result.
module filter_lane (
    input  logic               clk,
    input  logic               enable,
    input  logic               test_enable,
    input  logic [15:0]        in_re,
    input  logic [15:0]        in_im,
    input  logic signed [27:0] exponent_term,
    input  logic [15:0]        coefficient,
    input  logic               log_mode,
    output logic [15:0]        out_re,
    output logic [15:0]        out_im,
    output logic               log_fault
);

    localparam logic [23:0] LN2 = 24'd726817;

    function automatic logic [15:0] saturate16(input logic signed [17:0] value);
        if (value > 18'sd32767) begin
            return 16'h7fff;
        end
        if (value < -18'sd32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    logic gated_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // Rank 1: port registers
    logic signed [15:0] re_stage1;
    logic signed [15:0] im_stage1;

    always_ff @(posedge gated_clk) begin
        re_stage1 <= in_re;
        im_stage1 <= in_im;
    end

    // Normalize the real part
    logic        nonpositive;
    logic [3:0]  leading_one;
    logic [13:0] fraction;

    assign nonpositive = re_stage1[15] | (re_stage1 == 16'sd0);

    always_comb begin
        leading_one = 4'd0;
        for (int position = 1; position < 15; position++) begin
            if (re_stage1[position]) begin
                leading_one = 4'(position);
            end
        end
    end

    assign fraction = 14'(re_stage1[14:0] << (4'd14 - leading_one));

    // Rank 2
    logic signed [15:0] re_stage2;
    logic signed [15:0] im_stage2;
    logic               nonpositive_stage2;
    logic [3:0]         leading_one_stage2;
    logic [13:0]        fraction_stage2;

    always_ff @(posedge gated_clk) begin
        re_stage2          <= re_stage1;
        im_stage2          <= im_stage1;
        nonpositive_stage2 <= nonpositive;
        leading_one_stage2 <= leading_one;
        fraction_stage2    <= fraction;
    end

    // Table look-up and exponent
    logic [19:0]        base;
    logic [12:0]        slope;
    logic [23:0]        leading_one_log;
    logic signed [27:0] exponent_log;

    log_table u_table (
        .index (fraction_stage2[13:8]),
        .base  (base),
        .slope (slope)
    );

    assign leading_one_log = leading_one_stage2 * LN2;
    assign exponent_log    = signed'({4'd0, leading_one_log}) + exponent_term;

    // Rank 3
    logic signed [15:0] re_stage3;
    logic signed [15:0] im_stage3;
    logic               nonpositive_stage3;
    logic [19:0]        base_stage3;
    logic [12:0]        slope_stage3;
    logic [7:0]         weight_stage3;
    logic signed [27:0] exponent_log_stage3;

    always_ff @(posedge gated_clk) begin
        re_stage3           <= re_stage2;
        im_stage3           <= im_stage2;
        nonpositive_stage3  <= nonpositive_stage2;
        base_stage3         <= base;
        slope_stage3        <= slope;
        weight_stage3       <= fraction_stage2[7:0];
        exponent_log_stage3 <= exponent_log;
    end

    // Interpolation product and logarithm sum
    logic signed [27:0] log_sum;
    logic [21:0]        interpolation;

    assign log_sum       = exponent_log_stage3 + signed'({8'd0, base_stage3});
    assign interpolation = {1'b1, slope_stage3} * weight_stage3;

    // Rank 4
    logic signed [15:0] re_stage4;
    logic signed [15:0] im_stage4;
    logic               nonpositive_stage4;
    logic signed [27:0] log_sum_stage4;
    logic [21:0]        interpolation_stage4;

    always_ff @(posedge gated_clk) begin
        re_stage4            <= re_stage3;
        im_stage4            <= im_stage3;
        nonpositive_stage4   <= nonpositive_stage3;
        log_sum_stage4       <= log_sum;
        interpolation_stage4 <= interpolation;
    end

    // Coefficient products, one per byte
    logic signed [8:0]  coefficient_low;
    logic signed [8:0]  coefficient_high;
    logic signed [23:0] re_low_product;
    logic signed [23:0] re_high_product;
    logic signed [23:0] im_low_product;
    logic signed [23:0] im_high_product;

    assign coefficient_low  = signed'({1'b0, coefficient[7:0]});
    assign coefficient_high = signed'({1'b0, coefficient[15:8]});
    assign re_low_product   = re_stage4 * coefficient_low;
    assign re_high_product  = re_stage4 * coefficient_high;
    assign im_low_product   = im_stage4 * coefficient_low;
    assign im_high_product  = im_stage4 * coefficient_high;

    // Rounded logarithm
    // The table sum, the interpolation and both roundings fold into one total, since
    // q = floor((65663 - 256 * log_sum - interpolation) / 2^17) equals rnd_shr(-(e ln2 + lnf), 9).
    logic signed [36:0] log_scaled;
    logic signed [36:0] log_total;

    assign log_scaled = 37'(log_sum_stage4) <<< 8;
    assign log_total  = 37'sd65663 - log_scaled - signed'({15'd0, interpolation_stage4});

    // Rank 5
    // Only bits 23:8 of a low product can reach the rounded result, because nothing else is added below bit 8.
    logic signed [15:0] re_low_stage5;
    logic signed [23:0] re_high_stage5;
    logic signed [15:0] im_low_stage5;
    logic signed [23:0] im_high_stage5;
    logic               nonpositive_stage5;
    logic signed [19:0] quotient_stage5;

    always_ff @(posedge gated_clk) begin
        re_low_stage5      <= 16'(re_low_product >>> 8);
        re_high_stage5     <= re_high_product;
        im_low_stage5      <= 16'(im_low_product >>> 8);
        im_high_stage5     <= im_high_product;
        nonpositive_stage5 <= nonpositive_stage4;
        quotient_stage5    <= 20'(log_total >>> 17);
    end

    // Rounded and saturated products
    logic signed [24:0] re_sum;
    logic signed [24:0] im_sum;
    logic [15:0]        filtered_re;
    logic [15:0]        filtered_im;

    assign re_sum      = 25'(re_high_stage5) + 25'(re_low_stage5) + 25'sd64;
    assign im_sum      = 25'(im_high_stage5) + 25'(im_low_stage5) + 25'sd64;
    assign filtered_re = saturate16(18'(re_sum >>> 7));
    assign filtered_im = saturate16(18'(im_sum >>> 7));

    // Saturated logarithm
    logic        log_high;
    logic        log_low;
    logic [15:0] log_result;

    assign log_high   = !quotient_stage5[19] && (quotient_stage5[18:15] != 4'h0);
    assign log_low    = quotient_stage5[19] && (quotient_stage5[18:15] != 4'hf);
    assign log_fault  = nonpositive_stage5 | log_high | log_low;
    assign log_result = (nonpositive_stage5 | log_high) ? 16'h7fff : log_low ? 16'h8000 : quotient_stage5[15:0];

    // Rank 6: output registers
    always_ff @(posedge gated_clk) begin
        out_re <= log_mode ? log_result : filtered_re;
        out_im <= log_mode ? 16'h0000 : filtered_im;
    end

endmodule
