// Scan shift flush of the filter's stitched netlist
module paganin_filter_scan_tb;

    logic       clock;
    logic [0:0] scan_in;
    logic [0:0] scan_out;

    scan_flush_check #(.CHAINS(1)) u_check (
        .clock    (clock),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    paganin_filter dut (
        .clk        (clock),
        .rst_n      (1'b0),
        .advance    (1'b0),
        .mode       (2'b00),
        .lane_valid (4'd0),
        .lane_first (4'd0),
        .lane_re    (64'd0),
        .lane_im    (64'd0),
        .tile_exp   (8'd0),
        .coef_write (1'b0),
        .coef_addr  (11'd0),
        .coef_wdata (64'd0),
        .out_valid  (),
        .out_re     (),
        .out_im     (),
        .log_error  (),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

endmodule
