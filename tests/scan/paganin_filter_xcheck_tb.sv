// Control outputs of the filter known after reset, from an unknown start with unknown sample and table data
module paganin_filter_xcheck_tb;

    real period_ns;
    int  rst_cycles;
    int  check_cycles;
    int  unknowns;
    int  checks;
    bit  checking;
    logic clk;

    initial begin
        period_ns = 0.909;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk = 1'b0;
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    logic        rst_n;
    logic        advance;
    logic [3:0]  out_valid;
    logic [63:0] out_re;
    logic [63:0] out_im;
    logic        log_error;
    logic [0:0]  scan_out;

    paganin_filter dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .advance    (advance),
        .mode       (2'b00),
        .lane_valid (4'd0),
        .lane_first (4'd0),
        .lane_re    ('x),
        .lane_im    ('x),
        .tile_exp   ('x),
        .coef_write (1'b0),
        .coef_addr  ('x),
        .coef_wdata ('x),
        .out_valid  (out_valid),
        .out_re     (out_re),
        .out_im     (out_im),
        .log_error  (log_error),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    ('x),
        .scan_out   (scan_out)
    );

    // Reset, then the pipeline moves on every cycle
    initial begin
        rst_cycles = 16;
        check_cycles = 512;
        void'($value$plusargs("rst_cycles=%d", rst_cycles));
        void'($value$plusargs("check_cycles=%d", check_cycles));
        rst_n = rst_cycles > 0 ? 1'b0 : 1'b1;
        advance = 1'b0;
        unknowns = 0;
        checks = 0;
        checking = 1'b0;
        repeat (rst_cycles) @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        advance = 1'b1;
        checking = 1'b1;
        repeat (check_cycles) @(posedge clk);
        $display("%0d checks, %0d unknown", checks, unknowns);
        if (unknowns == 0 && checks >= check_cycles - 1) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    always @(negedge clk) begin
        if (checking) begin
            checks++;
            if ($isunknown({out_valid, log_error})) begin
                unknowns++;
                if (unknowns <= 8) begin
                    $display("unknown at %0.3f ns: out_valid %b log_error %b", $realtime, out_valid, log_error);
                end
            end
        end
    end

endmodule
