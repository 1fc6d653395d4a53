// Scan shift flush of the top's stitched netlist with the partitions' netlists inside
module uakari_pre_scan_tb;

    logic       clock;
    logic [7:0] scan_in;
    logic [7:0] scan_out;

    scan_flush_check #(.CHAINS(8)) u_check (
        .clock    (clock),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Both clocks run from the same 10 ns clock, so chain 2 shifts on pclk in step with the others
    uakari_pre dut (
        .clk           (clock),
        .rst_n         (1'b0),
        .s_axis_tdata  (64'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (),
        .s_axis_tlast  (1'b0),
        .m_axis_tdata  (),
        .m_axis_tvalid (),
        .m_axis_tready (1'b0),
        .m_axis_tlast  (),
        .pclk          (clock),
        .presetn       (1'b0),
        .psel          (1'b0),
        .penable       (1'b0),
        .pwrite        (1'b0),
        .paddr         (12'd0),
        .pwdata        (32'd0),
        .prdata        (),
        .pready        (),
        .pslverr       (),
        .irq           (),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

endmodule
