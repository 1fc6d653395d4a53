// Read shift: every mantissa of a collected word shifted by the pass's shift, left with saturation to 16 bits or,
// in pass 4, right with rounding half up
module read_shift #(
    parameter int TAG_WIDTH = 6
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 advance_next,
    input  logic [3:0]           shift_left,
    input  logic [3:0]           shift_right,

    input  logic                 in_valid,
    input  logic [TAG_WIDTH-1:0] in_tag,
    input  logic [127:0]         in_data,

    output logic                 out_valid,
    output logic [TAG_WIDTH-1:0] out_tag,
    output logic [127:0]         out_data,
    output logic                 saturated
);

    // Local enable
    logic advance;
    logic advance_q;

    always_ff @(posedge clk) begin
        advance <= advance_next;
        advance_q <= advance;
    end

    logic [127:0] shifted;
    logic [7:0]   overflow;

    // Each component has its own copy of the shift, which is still for a pass, to keep the shifters' fan-out small.
    // The copy lags the sequencer by a cycle and is in place before the pass's first word arrives.
    for (genvar c = 0; c < 8; c++) begin : gen_component
        logic [3:0]  left_amount;
        logic [3:0]  right_amount;
        logic        down;
        logic [15:0] value;
        logic [30:0] wide;
        logic [15:0] left;
        logic [16:0] halved;
        logic [15:0] right;

        always_ff @(posedge clk) begin
            left_amount <= shift_left;
            right_amount <= shift_right;
            down <= shift_right != 4'd0;
        end

        assign value = in_data[16*c +: 16];

        // Left, saturating
        assign wide = {{15{value[15]}}, value} << left_amount;
        assign overflow[c] = !down && !(&wide[30:15] || !(|wide[30:15]));
        assign left = overflow[c] ? {value[15], {15{!value[15]}}} : wide[15:0];

        // Right by n: the value shifted by n - 1, then halved with its last bit added back
        assign halved = signed'({value, 1'b0}) >>> right_amount;
        assign right = halved[16:1] + 16'(halved[0]);

        assign shifted[16*c +: 16] = down ? right : left;
    end

    logic shift_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (advance_q && in_valid),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    logic [7:0] overflow_q;

    always_ff @(posedge shift_clk) begin
        out_data <= shifted;
    end

    // The status pulse follows the word by a cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            overflow_q <= 8'd0;
        end else if (advance_q) begin
            overflow_q <= in_valid ? overflow : 8'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (advance_q) begin
            out_tag <= in_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            saturated <= 1'b0;
        end else begin
            if (advance_q) begin
                out_valid <= in_valid;
            end
            saturated <= advance_q && overflow_q != 8'd0;
        end
    end

endmodule
