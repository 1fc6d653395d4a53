// Multiply by the twiddles of a 4-sample block: 1 or -j (forward), 1 or +j (inverse)
module fft_rotate #(
    parameter int WIDTH = 16
) (
    input  logic             clk,
    input  logic             advance_q,
    input  logic             scan_en,
    input  logic             inverse,
    input  logic [1:0]       position,
    input  logic [WIDTH-1:0] in_re,
    input  logic [WIDTH-1:0] in_im,
    input  logic             in_flag,
    output logic [WIDTH-1:0] out_re,
    output logic [WIDTH-1:0] out_im,
    output logic             out_flag
);

    localparam logic [WIDTH-1:0] MOST_NEGATIVE = {1'b1, {(WIDTH - 1){1'b0}}};
    localparam logic [WIDTH-1:0] MOST_POSITIVE = {1'b0, {(WIDTH - 1){1'b1}}};

    logic gated_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (advance_q),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    logic [WIDTH-1:0] sample_re_q;
    logic [WIDTH-1:0] sample_im_q;
    logic             sample_flag_q;
    logic             rotate_q;
    logic [WIDTH-1:0] negated_re;
    logic [WIDTH-1:0] negated_im;
    logic             re_saturated;
    logic             im_saturated;
    logic [WIDTH-1:0] out_re_q;
    logic [WIDTH-1:0] out_im_q;
    logic             out_flag_q;

    always_ff @(posedge gated_clk) begin
        sample_re_q <= in_re;
        sample_im_q <= in_im;
        sample_flag_q <= in_flag;
        rotate_q <= position == 2'd3;
    end

    // Forward negates the real part and inverse the imaginary part; only the most negative value saturates. Both
    // are formed, so the mode selects only at the end.
    assign re_saturated = sample_re_q == MOST_NEGATIVE;
    assign im_saturated = sample_im_q == MOST_NEGATIVE;
    assign negated_re = re_saturated ? MOST_POSITIVE : WIDTH'(0) - sample_re_q;
    assign negated_im = im_saturated ? MOST_POSITIVE : WIDTH'(0) - sample_im_q;

    always_ff @(posedge gated_clk) begin
        if (!rotate_q) begin
            out_re_q <= sample_re_q;
            out_im_q <= sample_im_q;
            out_flag_q <= sample_flag_q;
        end else if (inverse) begin
            out_re_q <= negated_im;
            out_im_q <= sample_re_q;
            out_flag_q <= sample_flag_q | im_saturated;
        end else begin
            out_re_q <= sample_im_q;
            out_im_q <= negated_re;
            out_flag_q <= sample_flag_q | re_saturated;
        end
    end

    assign out_re = out_re_q;
    assign out_im = out_im_q;
    assign out_flag = out_flag_q;

endmodule
