// Control outputs of the lane known after reset, from an unknown start with unknown sample data
module fft_lane_xcheck_tb;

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
    logic        out_valid;
    logic        out_first;
    logic [15:0] out_re;
    logic [15:0] out_im;
    logic        saturated;
    logic [0:0]  scan_out;

    fft_lane dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .advance   (advance),
        .inverse   (1'b0),
        .in_valid  (1'b0),
        .in_first  (1'b0),
        .in_re     ('x),
        .in_im     ('x),
        .out_valid (out_valid),
        .out_first (out_first),
        .out_re    (out_re),
        .out_im    (out_im),
        .saturated (saturated),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   ('x),
        .scan_out  (scan_out)
    );

    // Reset, then the pipeline moves on every cycle for longer than its latency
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
            if ($isunknown({out_valid, out_first, saturated})) begin
                unknowns++;
                if (unknowns <= 8) begin
                    $display("unknown at %0.3f ns: out_valid %b out_first %b saturated %b", $realtime, out_valid,
                             out_first, saturated);
                end
            end
        end
    end

endmodule
