// Paganin filter partition: the Lorentzian multiply on column spectra and the -ln of the final real part
//
// Four lanes pass through six register ranks that move together on the registered advance, so every sample reaches
// the out pins exactly six enabled cycles after it was on the lane pins, whatever the mode. In filter mode the frame
// counters pick one word of the folded coefficient table for each column point, and one read serves all four lanes.
// Pass-through uses the same multiplier with a coefficient of 1.0, and log mode takes each lane's -ln path.
module paganin_filter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        advance,
    input  logic [1:0]  mode,
    input  logic [3:0]  lane_valid,
    input  logic [3:0]  lane_first,
    input  logic [63:0] lane_re,
    input  logic [63:0] lane_im,
    input  logic [7:0]  tile_exp,
    input  logic        coef_write,
    input  logic [10:0] coef_addr,
    input  logic [63:0] coef_wdata,
    output logic [3:0]  out_valid,
    output logic [63:0] out_re,
    output logic [63:0] out_im,
    output logic        log_error,
    input  logic        scan_en,
    // Scan chains are stitched in the layout flow
    // verilator lint_off UNUSEDSIGNAL
    input  logic        test_mode,
    input  logic [0:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [0:0]  scan_out
);

    localparam logic [1:0]         MODE_FILTER = 2'b01;
    localparam logic [1:0]         MODE_LOG    = 2'b10;
    localparam logic signed [20:0] LN2         = 21'sd726817;

    assign scan_out = 1'b0;

    // Reset and enable port registers
    logic rst_n_q;
    logic advance_q;

    always_ff @(posedge clk) begin
        rst_n_q   <= rst_n;
        advance_q <= advance;
    end

    logic gated_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (advance_q),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Control ranks
    logic [3:0] valid_stage1;
    logic [3:0] valid_stage2;
    logic [3:0] valid_stage3;
    logic [3:0] valid_stage4;
    logic [3:0] valid_stage5;
    logic       first_stage1;
    logic [1:0] mode_stage1;
    logic [1:0] mode_stage2;
    logic [1:0] mode_stage3;
    logic [1:0] mode_stage4;
    logic [1:0] mode_stage5;
    logic [3:0] log_fault;
    logic       log_stage5;

    assign log_stage5 = mode_stage5 == MODE_LOG;

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            valid_stage1 <= 4'd0;
            valid_stage2 <= 4'd0;
            valid_stage3 <= 4'd0;
            valid_stage4 <= 4'd0;
            valid_stage5 <= 4'd0;
            out_valid    <= 4'd0;
            first_stage1 <= 1'b0;
            mode_stage1  <= 2'b00;
            mode_stage2  <= 2'b00;
            mode_stage3  <= 2'b00;
            mode_stage4  <= 2'b00;
            mode_stage5  <= 2'b00;
            log_error    <= 1'b0;
        end else if (advance_q) begin
            valid_stage1 <= lane_valid;
            valid_stage2 <= valid_stage1;
            valid_stage3 <= valid_stage2;
            valid_stage4 <= valid_stage3;
            valid_stage5 <= valid_stage4;
            out_valid    <= valid_stage5;
            first_stage1 <= lane_first[0];
            mode_stage1  <= mode;
            mode_stage2  <= mode_stage1;
            mode_stage3  <= mode_stage2;
            mode_stage4  <= mode_stage3;
            mode_stage5  <= mode_stage4;
            log_error    <= log_stage5 & |(valid_stage5 & log_fault);
        end
    end

    // Column passes move the four lanes in step, so the frame counters follow lane 0 alone. The lanes' outputs are
    // arbitrary until a reset has reached them, so the check starts once a reset of eight cycles has been seen. From
    // a random start the registered reset can be low for up to three cycles on its own, before the synchronizers
    // ahead of it have flushed, and the shortest core reset is sixteen cycles. The counter serves only this assertion.
    logic [3:0] reset_cycles = 4'd0;
    logic       reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (rst_n_q) begin
            reset_cycles <= 4'd0;
        end else if (reset_cycles != 4'd15) begin
            reset_cycles <= reset_cycles + 4'd1;
        end
        if (reset_cycles >= 4'd8) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_seen && rst_n_q && advance_q && mode == MODE_FILTER) begin
            assert (lane_valid == {4{lane_valid[0]}} && lane_first == {4{lane_first[0]}});
        end
    end

    // Tile exponent as a multiple of ln 2
    logic signed [7:0]  exponent_stage1;
    logic signed [8:0]  exponent_offset;
    logic signed [27:0] exponent_term_stage2;

    assign exponent_offset = 9'(exponent_stage1) - 9'sd15;

    always_ff @(posedge gated_clk) begin
        exponent_stage1      <= tile_exp;
        exponent_term_stage2 <= exponent_offset * LN2;
    end

    // Coefficient addressing and table
    logic [10:0] coef_address_stage2;
    logic        coef_reverse_stage2;
    logic [63:0] coefficients;

    coef_address u_address (
        .clk         (clk),
        .gated_clk   (gated_clk),
        .rst_n       (rst_n_q),
        .enable      (advance_q),
        .filter_mode (mode_stage1 == MODE_FILTER),
        .valid       (valid_stage1[0]),
        .first       (first_stage1),
        .address     (coef_address_stage2),
        .reverse     (coef_reverse_stage2)
    );

    coef_table u_table (
        .clk           (clk),
        .gated_clk     (gated_clk),
        .rst_n         (rst_n_q),
        .advance       (advance),
        .enable        (advance_q),
        .address       (coef_address_stage2),
        .reverse       (coef_reverse_stage2),
        .filter_stage2 (mode_stage2 == MODE_FILTER),
        .filter_stage3 (mode_stage3 == MODE_FILTER),
        .write         (coef_write),
        .write_address (coef_addr),
        .write_data    (coef_wdata),
        .coefficients  (coefficients)
    );

    // Lanes
    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
        filter_lane u_lane (
            .clk           (clk),
            .enable        (advance_q),
            .test_enable   (scan_en),
            .in_re         (lane_re[16 * lane +: 16]),
            .in_im         (lane_im[16 * lane +: 16]),
            .exponent_term (exponent_term_stage2),
            .coefficient   (coefficients[16 * lane +: 16]),
            .log_mode      (log_stage5),
            .out_re        (out_re[16 * lane +: 16]),
            .out_im        (out_im[16 * lane +: 16]),
            .log_fault     (log_fault[lane])
        );
    end

endmodule
