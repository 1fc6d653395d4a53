// Coefficient word for the column point in rank 1: frame counters, bit reversals and the fold
module coef_address (
    input  logic        clk,
    input  logic        gated_clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic        filter_mode,
    input  logic        valid,
    input  logic        first,
    output logic [10:0] address,
    output logic        reverse
);

    // Frame position and frame index
    // The index rests at 31 outside filter mode, so that the first frame start brings it to 0.
    logic [6:0] position;
    logic [4:0] frame;
    logic [6:0] next_position;
    logic [4:0] frame_count;

    assign position = first ? 7'd0 : next_position;
    assign frame    = first ? frame_count + 5'd1 : frame_count;

    always_ff @(posedge clk) begin
        if (!rst_n || !filter_mode) begin
            next_position <= 7'd0;
            frame_count   <= 5'd31;
        end else if (enable && valid) begin
            next_position <= position + 7'd1;
            frame_count   <= frame;
        end
    end

    // Folded frequencies
    logic [6:0]  row_frequency;
    logic [6:0]  row_fold;
    logic [4:0]  column;
    logic        upper;
    logic [4:0]  column_fold;
    logic [10:0] word_address;

    for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : gen_row_reverse
        assign row_frequency[bit_index] = position[6 - bit_index];
    end

    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : gen_column_reverse
        assign column[bit_index] = frame[4 - bit_index];
    end

    assign row_fold     = (row_frequency > 7'd64) ? 7'd0 - row_frequency : row_frequency;
    assign upper        = column > 5'd16;
    assign column_fold  = upper ? 5'd0 - column : column;
    assign word_address = {row_fold, 4'd0} + 11'(row_fold) + 11'(column_fold);

    // Rank 2
    always_ff @(posedge gated_clk) begin
        address <= word_address;
        reverse <= upper;
    end

endmodule
