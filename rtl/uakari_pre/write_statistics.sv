// Write statistics: largest magnitude of a pass's store writes and, in column passes, the largest column sum
//
// Only the bit length of the largest component magnitude is used, so the magnitudes are ORed. Each lane's column
// accumulates |re| + |im| over its 128 points, and at the column's end the four sums are compared one per cycle with
// the running maximum.
module write_statistics (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         advance_next,
    input  logic         clear,

    input  logic         columns,
    input  logic         word_valid,
    input  logic         word_column_last,
    input  logic [127:0] word_data,

    output logic [4:0]   magnitude_bits,
    output logic [23:0]  column_sum_max
);

    // Local enable
    logic advance;
    logic advance_q;

    always_ff @(posedge clk) begin
        advance <= advance_next;
        advance_q <= advance;
    end

    function automatic logic [15:0] magnitude(input logic [15:0] value);
        return value[15] ? 16'(-value) : value;
    endfunction

    // |re| + |im| with the negations' increments as carries into one sum
    function automatic logic [16:0] point_sum(input logic [15:0] re, input logic [15:0] im);
        return 17'(re ^ {16{re[15]}}) + 17'(im ^ {16{im[15]}}) + 17'(re[15]) + 17'(im[15]);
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

    // Magnitudes and point sums
    logic [127:0] magnitudes;
    logic [15:0]  word_or;
    logic [15:0]  word_or_q;
    logic [67:0]  point_sums;
    logic         sum_valid;
    logic         sum_last;
    logic         sum_clk;

    always_comb begin
        word_or = 16'd0;
        for (int c = 0; c < 8; c++) begin
            magnitudes[16*c +: 16] = magnitude(word_data[16*c +: 16]);
            word_or = word_or | magnitudes[16*c +: 16];
        end
    end

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (advance_q && word_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        word_or_q <= word_or;
        for (int c = 0; c < 4; c++) begin
            point_sums[17*c +: 17] <= point_sum(word_data[32*c +: 16], word_data[32*c+16 +: 16]);
        end
        sum_last <= word_column_last;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else if (advance_q) begin
            sum_valid <= word_valid;
        end
    end

    // Largest magnitude as an OR
    logic [15:0] magnitude_or;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            magnitude_or <= 16'd0;
        end else if (advance_q && clear) begin
            magnitude_or <= 16'd0;
        end else if (advance_q && sum_valid) begin
            magnitude_or <= magnitude_or | word_or_q;
        end
        magnitude_bits <= bit_length(magnitude_or);
    end

    // Column accumulators, cleared behind each column's last point and at the pass's start
    logic [95:0] column_sums;
    logic [95:0] column_totals;
    logic        column_clk;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            column_totals[24*c +: 24] = column_sums[24*c +: 24] + 24'(point_sums[17*c +: 17]);
        end
    end

    clock_gate u_column_gate (
        .clk         (clk),
        .enable      (advance_q && ((sum_valid && columns) || clear)),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
        column_sums <= column_totals & {96{!(sum_last || clear)}};
    end

    // Running maximum: each column sum is compared in one cycle and taken in the next
    logic [95:0] pending;
    logic [3:0]  pending_count;
    logic        comparing;
    logic        taking;
    logic        greater;
    logic        column_done;
    logic        pending_clk;

    assign column_done = sum_valid && sum_last;
    assign comparing = pending_count != 4'd0 && !pending_count[0];
    assign taking = pending_count[0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_count <= 4'd0;
            greater <= 1'b0;
            column_sum_max <= 24'd0;
        end else if (advance_q) begin
            if (clear) begin
                column_sum_max <= 24'd0;
            end else if (taking && greater) begin
                column_sum_max <= pending[23:0];
            end

            greater <= comparing && pending[23:0] > column_sum_max;

            if (column_done) begin
                pending_count <= 4'd8;
            end else if (pending_count != 4'd0) begin
                pending_count <= pending_count - 4'd1;
            end
        end
    end

    clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (advance_q && (column_done || taking)),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
        pending <= column_done ? column_totals : {24'd0, pending[95:24]};
    end

endmodule
