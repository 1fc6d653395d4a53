// Write path: packing of the filter's outputs into store words, and the write addresses counted from them
//
// In column passes the four lanes are in step and each output cycle gives one word, point c from lane c. In row
// passes each lane collects four consecutive points of its row, and the stagger lets exactly one lane complete a
// word per cycle. Words are numbered from the pass's mode switch, and the number gives the row and group.
module write_path (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         advance_next,
    input  logic         rows,
    input  logic         columns,
    input  logic         write_start,

    // Filter outputs
    input  logic [3:0]   filter_valid,
    input  logic [63:0]  filter_re,
    input  logic [63:0]  filter_im,

    // Store word
    output logic         word_valid,
    output logic [6:0]   word_row,
    output logic [4:0]   word_group,
    output logic         word_column_last,
    output logic [127:0] word_data
);

    // Local enable
    logic advance;
    logic advance_q;

    always_ff @(posedge clk) begin
        advance <= advance_next;
        advance_q <= advance;
    end

    // Row packing
    // A row frame is 128 contiguous points, so a lane whose third point of a word is on the pins will have the fourth
    // there in the next enabled cycle. We register that as the lane's word select, which keeps the wide selects off
    // the filter's valid pins.
    logic [3:0]   complete;
    logic [127:0] packed_words [4];
    logic [127:0] row_word;

    for (genvar i = 0; i < 4; i++) begin : gen_lane
        logic [1:0]   point_count;
        logic [31:0]  point;
        logic [95:0]  hold;
        logic         hold_clk;

        assign point = {filter_im[16*i +: 16], filter_re[16*i +: 16]};
        assign packed_words[i] = {point, hold};

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                point_count <= 2'd0;
                complete[i] <= 1'b0;
            end else if (advance_q) begin
                if (write_start) begin
                    point_count <= 2'd0;
                end else if (rows && filter_valid[i]) begin
                    point_count <= point_count + 2'd1;
                end
                complete[i] <= rows && filter_valid[i] && point_count == 2'd2;
            end
        end

        clock_gate u_hold_gate (
            .clk         (clk),
            .enable      (advance_q && rows && filter_valid[i]),
            .test_enable (scan_en),
            .gated_clk   (hold_clk)
        );

        always_ff @(posedge hold_clk) begin
            hold <= {point, hold[95:32]};
        end

        always_ff @(posedge clk) begin
            if (rst_n === 1'b1 && complete[i] === 1'b1) begin
                assert (filter_valid[i] && point_count == 2'd3);
            end
        end
    end

    always_comb begin
        row_word = 128'd0;
        for (int i = 0; i < 4; i++) begin
            row_word = row_word | (packed_words[i] & {128{complete[i]}});
        end
    end

    // Column packing
    logic [127:0] column_word;
    logic [127:0] next_word;
    logic         column_complete;

    for (genvar c = 0; c < 4; c++) begin : gen_column
        assign column_word[32*c +: 32] = {filter_im[16*c +: 16], filter_re[16*c +: 16]};
    end

    assign column_complete = columns && filter_valid[0];
    assign next_word = columns ? column_word : row_word;

    // Word register and its number in the pass
    logic        word_next;
    logic [11:0] word_count;
    logic [11:0] word_index;
    logic        word_rows;
    logic        word_clk;

    assign word_next = complete != 4'd0 || column_complete;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_count <= 12'd0;
        end else if (advance_q) begin
            word_valid <= word_next;
            if (write_start) begin
                word_count <= 12'd0;
            end else if (word_next) begin
                word_count <= word_count + 12'd1;
            end
        end
    end

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (advance_q && word_next),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_data <= next_word;
        word_index <= word_count;
        word_rows <= rows;
    end

    assign word_row = word_rows ? {word_index[11:7], word_index[1:0]} : word_index[6:0];
    assign word_group = word_rows ? word_index[6:2] : word_index[11:7];
    assign word_column_last = !word_rows && word_index[6:0] == 7'd127;

    // The row stagger completes at most one word a cycle
    always_ff @(posedge clk) begin
        if (rst_n === 1'b1 && rows === 1'b1) begin
            assert ($onehot0(complete));
        end
    end

endmodule
