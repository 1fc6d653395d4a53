// Scan shift flush of the lane's stitched netlist
module fft_lane_scan_tb;

    logic       clock;
    logic [0:0] scan_in;
    logic [0:0] scan_out;

    scan_flush_check #(.CHAINS(1)) u_check (
        .clock    (clock),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    fft_lane dut (
        .clk       (clock),
        .rst_n     (1'b0),
        .advance   (1'b0),
        .inverse   (1'b0),
        .in_valid  (1'b0),
        .in_first  (1'b0),
        .in_re     (16'd0),
        .in_im     (16'd0),
        .out_valid (),
        .out_first (),
        .out_re    (),
        .out_im    (),
        .saturated (),
        .scan_en   (1'b1),
        .test_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

endmodule
