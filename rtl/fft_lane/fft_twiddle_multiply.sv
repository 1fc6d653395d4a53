// Complex multiply by the twiddle factors of a 2 x SPAN block, rounded to WIDTH bits
//
// The lower half of each block is multiplied by 1 (16384, 0), which returns the sample unchanged, so no bypass is
// needed. We take the product with three multiplies, x * w = (k1 - k3, k1 + k2) with k1 = wr (xr + xi),
// k2 = xr (wi - wr) and k3 = xi (wr + wi), which is exact before the rounding. The operands are registered, then the
// sum xr + xi and the twiddle terms, then the products, then the rounded and clamped result: four enabled cycles.
module fft_twiddle_multiply #(
    parameter int WIDTH = 16,
    parameter int SPAN = 64,
    localparam int SPAN_BITS = $clog2(SPAN)
) (
    input  logic               clk,
    input  logic               advance_q,
    input  logic               scan_en,
    input  logic               inverse,
    input  logic [SPAN_BITS:0] position,
    input  logic [WIDTH-1:0]   in_re,
    input  logic [WIDTH-1:0]   in_im,
    input  logic               in_flag,
    output logic [WIDTH-1:0]   out_re,
    output logic [WIDTH-1:0]   out_im,
    output logic               out_flag
);

    localparam int PRODUCT = WIDTH + 17;

    // Round half up by 14 bits, then clamp; returns {saturated, value}
    function automatic logic [WIDTH:0] round_product(input logic signed [PRODUCT:0] total);
        logic signed [PRODUCT:0]   rounded;
        logic [PRODUCT-WIDTH-13:0] top;
        rounded = (total + (PRODUCT+1)'(1 << 13)) >>> 14;
        top = rounded[PRODUCT-14:WIDTH-1];
        if (top == '0 || top == '1) begin
            round_product = {1'b0, rounded[WIDTH-1:0]};
        end else begin
            round_product = {1'b1, rounded[PRODUCT-14], {(WIDTH - 1){~rounded[PRODUCT-14]}}};
        end
    endfunction

    logic [5:0] twiddle_index;

    // Twiddle k of the upper half is W128^(k x 64 / SPAN)
    if (SPAN_BITS == 6) begin : full_index
        assign twiddle_index = position[SPAN_BITS] ? position[SPAN_BITS-1:0] : 6'd0;
    end else begin : strided_index
        assign twiddle_index = position[SPAN_BITS] ? {position[SPAN_BITS-1:0], (6 - SPAN_BITS)'(0)} : 6'd0;
    end

    logic gated_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (advance_q),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    logic signed [WIDTH-1:0]   sample_re_q;
    logic signed [WIDTH-1:0]   sample_im_q;
    logic                      sample_flag_q;
    logic [5:0]                twiddle_index_q;
    logic signed [15:0]        twiddle_re;
    logic signed [15:0]        twiddle_sum;
    logic signed [15:0]        twiddle_difference;
    logic signed [WIDTH-1:0]   operand_re_q;
    logic signed [WIDTH-1:0]   operand_im_q;
    logic signed [WIDTH:0]     operand_sum_q;
    logic                      operand_flag_q;
    logic signed [15:0]        twiddle_re_q;
    logic signed [15:0]        twiddle_sum_q;
    logic signed [15:0]        twiddle_difference_q;
    logic signed [PRODUCT-1:0] product_1_q;
    logic signed [PRODUCT-1:0] product_2_q;
    logic signed [PRODUCT-1:0] product_3_q;
    logic                      product_flag_q;
    logic [WIDTH:0]            result_re;
    logic [WIDTH:0]            result_im;
    logic [WIDTH-1:0]          out_re_q;
    logic [WIDTH-1:0]          out_im_q;
    logic                      out_flag_q;

    // Sample and twiddle index
    always_ff @(posedge gated_clk) begin
        sample_re_q <= in_re;
        sample_im_q <= in_im;
        sample_flag_q <= in_flag;
        twiddle_index_q <= twiddle_index;
    end

    twiddle_rom u_rom (
        .inverse            (inverse),
        .index              (twiddle_index_q),
        .twiddle_re         (twiddle_re),
        .twiddle_sum        (twiddle_sum),
        .twiddle_difference (twiddle_difference)
    );

    // Operands of the three products
    always_ff @(posedge gated_clk) begin
        operand_re_q <= sample_re_q;
        operand_im_q <= sample_im_q;
        operand_sum_q <= (WIDTH+1)'(sample_re_q) + (WIDTH+1)'(sample_im_q);
        operand_flag_q <= sample_flag_q;
        twiddle_re_q <= twiddle_re;
        twiddle_sum_q <= twiddle_sum;
        twiddle_difference_q <= twiddle_difference;
    end

    // Products
    always_ff @(posedge gated_clk) begin
        product_1_q <= operand_sum_q * twiddle_re_q;
        product_2_q <= operand_re_q * twiddle_difference_q;
        product_3_q <= operand_im_q * twiddle_sum_q;
        product_flag_q <= operand_flag_q;
    end

    // Sums, rounding and clamp
    assign result_re = round_product((PRODUCT+1)'(product_1_q) - (PRODUCT+1)'(product_3_q));
    assign result_im = round_product((PRODUCT+1)'(product_1_q) + (PRODUCT+1)'(product_2_q));

    always_ff @(posedge gated_clk) begin
        out_re_q <= result_re[WIDTH-1:0];
        out_im_q <= result_im[WIDTH-1:0];
        out_flag_q <= product_flag_q | result_re[WIDTH] | result_im[WIDTH];
    end

    assign out_re = out_re_q;
    assign out_im = out_im_q;
    assign out_flag = out_flag_q;

endmodule
