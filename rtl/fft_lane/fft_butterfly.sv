// Radix-2 butterfly with its feedback delay line, one stage of the single-path delay feedback pipeline
//
// In the lower half of each block of 2 x SPAN samples the input goes into the delay line and the differences of the
// previous block leave from it. In the upper half the delayed sample a meets the input b, the sum leaves at once and
// the difference goes into the delay line, so the stage is an in-order delay of SPAN cycles. The 64-sample line sits in
// the register file, the shorter ones in flops. Every sample carries a flag that marks a saturation behind it.
module fft_butterfly #(
    parameter int WIDTH = 16,
    parameter int SPAN = 1,
    parameter bit HALVE_INVERSE = 1'b1
) (
    input  logic             clk,
    // Only the register file line reads these
    // verilator lint_off UNUSEDSIGNAL
    input  logic             rst_n,
    input  logic             advance,
    // verilator lint_on UNUSEDSIGNAL
    input  logic             advance_q,
    input  logic             scan_en,
    input  logic             inverse,
    input  logic             round_even,
    input  logic             upper,
    input  logic [WIDTH-1:0] in_re,
    input  logic [WIDTH-1:0] in_im,
    input  logic             in_flag,
    output logic [WIDTH-1:0] out_re,
    output logic [WIDTH-1:0] out_im,
    output logic             out_flag
);

    localparam int WORD = 2 * WIDTH + 1;

    // Rounding carry of a halving. Half up always adds it, half to even only on a tie with an odd quotient, where
    // the two low bits of the total are both set. It comes from the operands' two low bits, which are early, and
    // enters the adder as its carry in, so the even case puts no second carry chain behind the sum.
    function automatic logic round_carry(input logic [1:0] low, input logic halve, input logic even);
        return halve & (~even | &low);
    endfunction

    // Halve the rounded total on the halving stages, then clamp; returns {saturated, value}
    function automatic logic [WIDTH:0] scale(input logic signed [WIDTH+1:0] total, input logic halve);
        logic signed [WIDTH+1:0] scaled;
        scaled = halve ? total >>> 1 : total;
        if (scaled[WIDTH+1:WIDTH-1] == 3'b000 || scaled[WIDTH+1:WIDTH-1] == 3'b111) begin
            scale = {1'b0, scaled[WIDTH-1:0]};
        end else begin
            scale = {1'b1, scaled[WIDTH+1], {(WIDTH - 1){~scaled[WIDTH+1]}}};
        end
    endfunction

    logic             halve;
    logic             even;
    logic [WORD-1:0]  feedback_in;
    logic [WORD-1:0]  feedback_out;
    logic [WIDTH-1:0] delayed_re;
    logic [WIDTH-1:0] delayed_im;
    logic             delayed_flag;
    logic [WIDTH:0]   sum_re;
    logic [WIDTH:0]   sum_im;
    logic [WIDTH:0]   difference_re;
    logic [WIDTH:0]   difference_im;
    logic             sum_flag;
    logic             difference_flag;

    assign halve = HALVE_INVERSE | ~inverse;
    assign even = round_even & ~inverse;
    assign {delayed_flag, delayed_re, delayed_im} = feedback_out;

    // Butterfly
    logic signed [WIDTH+1:0] a_re;
    logic signed [WIDTH+1:0] a_im;
    logic signed [WIDTH+1:0] b_re;
    logic signed [WIDTH+1:0] b_im;
    logic [1:0]              sum_low_re;
    logic [1:0]              sum_low_im;
    logic [1:0]              difference_low_re;
    logic [1:0]              difference_low_im;

    assign a_re = (WIDTH+2)'($signed(delayed_re));
    assign a_im = (WIDTH+2)'($signed(delayed_im));
    assign b_re = (WIDTH+2)'($signed(in_re));
    assign b_im = (WIDTH+2)'($signed(in_im));

    // Low two bits of each total, for the rounding carry
    assign sum_low_re = delayed_re[1:0] + in_re[1:0];
    assign sum_low_im = delayed_im[1:0] + in_im[1:0];
    assign difference_low_re = delayed_re[1:0] - in_re[1:0];
    assign difference_low_im = delayed_im[1:0] - in_im[1:0];

    assign sum_re = scale(a_re + b_re + (WIDTH+2)'(round_carry(sum_low_re, halve, even)), halve);
    assign sum_im = scale(a_im + b_im + (WIDTH+2)'(round_carry(sum_low_im, halve, even)), halve);
    assign difference_re = scale(a_re - b_re + (WIDTH+2)'(round_carry(difference_low_re, halve, even)), halve);
    assign difference_im = scale(a_im - b_im + (WIDTH+2)'(round_carry(difference_low_im, halve, even)), halve);
    assign sum_flag = delayed_flag | in_flag | sum_re[WIDTH] | sum_im[WIDTH];
    assign difference_flag = delayed_flag | in_flag | difference_re[WIDTH] | difference_im[WIDTH];

    // Stage output and delay line input
    assign out_re = upper ? sum_re[WIDTH-1:0] : delayed_re;
    assign out_im = upper ? sum_im[WIDTH-1:0] : delayed_im;
    assign out_flag = upper ? sum_flag : delayed_flag;
    assign feedback_in = upper ? {difference_flag, difference_re[WIDTH-1:0], difference_im[WIDTH-1:0]}
                               : {in_flag, in_re, in_im};

    logic gated_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (advance_q),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    if (SPAN == 64) begin : ram_line

        // The loop holds SPAN samples: the write register, 62 in the register file and the capture register. A read
        // is issued with the next cycle's enable (the port advance), so its data is taken by the capture register in
        // exactly the enabled cycle that follows, and a stall never meets read data in flight.
        logic [WORD-1:0] write_q;
        logic [WORD-1:0] capture_q;
        logic [WORD-1:0] read_data;
        logic [5:0]      write_address;
        logic [5:0]      read_address;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                write_address <= '0;
            end else if (advance_q) begin
                write_address <= write_address + 6'd1;
            end
        end

        // Address of the next enabled cycle plus 2, so the word written 62 enabled cycles before it. Both sums come
        // from the pointer alone, so the late enable only selects.
        logic [5:0] address_plus_2;
        logic [5:0] address_plus_3;

        assign address_plus_2 = write_address + 6'd2;
        assign address_plus_3 = write_address + 6'd3;
        assign read_address = advance_q ? address_plus_3 : address_plus_2;

        always_ff @(posedge gated_clk) begin
            write_q <= feedback_in;
            capture_q <= read_data;
        end

        delay_ram #(
            .WIDTH (WORD)
        ) u_ram (
            .clk           (clk),
            .write_enable  (advance_q),
            .write_address (write_address),
            .write_data    (write_q),
            .read_enable   (advance),
            .read_address  (read_address),
            .read_data     (read_data)
        );

        assign feedback_out = capture_q;

    end else begin : flop_line

        logic [WORD-1:0] line_q [SPAN];

        always_ff @(posedge gated_clk) begin
            line_q[0] <= feedback_in;
            for (int i = 1; i < SPAN; i++) begin
                line_q[i] <= line_q[i-1];
            end
        end

        assign feedback_out = line_q[SPAN-1];

    end

endmodule
