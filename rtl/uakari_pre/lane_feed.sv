// Lane feed: the lane input registers, fed by the stream in pass 1 and by the store in the other passes
//
// A column word gives point c to lane c. A row word belongs to one lane, which takes point 0 at once and the other
// three from its hold register in the next three enabled cycles, just in time for its next word.
module lane_feed (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 advance_next,

    // Store words: tag is {first, column word, row word for lane 3 to 0}
    input  logic                 word_valid,
    input  logic [5:0]           word_tag,
    input  logic [127:0]         word_data,

    // Stream samples
    input  logic [3:0]           sample_valid,
    input  logic [3:0]           sample_first,
    input  logic [63:0]          sample_re,

    // Lane input pins
    output logic [3:0]           lane_valid,
    output logic [3:0]           lane_first,
    output logic [63:0]          lane_re,
    output logic [63:0]          lane_im
);

    // Local enable
    logic advance;
    logic advance_q;

    always_ff @(posedge clk) begin
        advance <= advance_next;
        advance_q <= advance;
    end

    logic       word_first;
    logic       word_column;
    logic [3:0] word_unpack;

    assign word_first = word_tag[5];
    assign word_column = word_valid && word_tag[4];
    assign word_unpack = word_tag[3:0] & {4{word_valid}};

    logic data_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (advance_q),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    for (genvar i = 0; i < 4; i++) begin : gen_lane
        logic        unpack;
        logic        holding;
        logic [1:0]  held;
        logic [95:0] hold;
        logic        hold_clk;
        logic        valid_next;
        logic        first_next;
        logic [31:0] point_next;

        // The sources never overlap: samples in pass 1, column words in passes 2 and 3, and in pass 4 a row word
        // for this lane every fourth cycle with its hold register emptied in between.
        assign unpack = word_unpack[i];
        assign holding = held != 2'd0;
        assign valid_next = sample_valid[i] | unpack | holding | word_column;
        assign first_next = (sample_valid[i] & sample_first[i]) | ((unpack | word_column) & word_first);
        assign point_next = ({16'd0, sample_re[16*i +: 16]} & {32{sample_valid[i]}})
            | (word_data[31:0] & {32{unpack}})
            | (hold[31:0] & {32{holding}})
            | (word_data[32*i +: 32] & {32{word_column}});

        always_ff @(posedge clk) begin
            if (rst_n === 1'b1) begin
                assert ($onehot0({sample_valid[i], unpack, holding, word_column}));
            end
        end

        // Hold register of a row word
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                held <= 2'd0;
            end else if (advance_q) begin
                if (unpack) begin
                    held <= 2'd3;
                end else if (holding) begin
                    held <= held - 2'd1;
                end
            end
        end

        clock_gate u_hold_gate (
            .clk         (clk),
            .enable      (advance_q && (unpack || holding)),
            .test_enable (scan_en),
            .gated_clk   (hold_clk)
        );

        always_ff @(posedge hold_clk) begin
            hold <= unpack ? word_data[127:32] : {32'd0, hold[95:32]};
        end

        // Lane input registers
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                lane_valid[i] <= 1'b0;
                lane_first[i] <= 1'b0;
            end else if (advance_q) begin
                lane_valid[i] <= valid_next;
                lane_first[i] <= first_next;
            end
        end

        always_ff @(posedge data_clk) begin
            lane_re[16*i +: 16] <= point_next[15:0];
            lane_im[16*i +: 16] <= point_next[31:16];
        end
    end

endmodule
