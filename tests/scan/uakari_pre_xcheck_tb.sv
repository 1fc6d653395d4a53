// Control outputs of the engine known after reset, from an unknown start with unknown data on the inputs
module uakari_pre_xcheck_tb;

    real period_ns;
    int  rst_cycles;
    int  preset_cycles;
    int  check_cycles;
    int  unknowns;
    int  clk_checks;
    int  pclk_checks;
    int  unknown_count [string];
    bit  checking;
    logic clk;
    logic pclk;

    initial begin
        period_ns = 0.909;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk = 1'b0;
        #0.3;
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        pclk = 1'b0;
        #1.7;
        forever begin
            #5.0;
            pclk = ~pclk;
        end
    end

    logic        rst_n;
    logic        presetn;
    logic        s_axis_tready;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        irq;
    logic [7:0]  scan_out;

    // Handshake inputs idle, data and address unknown
    uakari_pre dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  ('x),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (1'b0),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .m_axis_tlast  (m_axis_tlast),
        .pclk          (pclk),
        .presetn       (presetn),
        .psel          (1'b0),
        .penable       (1'b0),
        .pwrite        (1'b0),
        .paddr         ('x),
        .pwdata        ('x),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .irq           (irq),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       ('x),
        .scan_out      (scan_out)
    );

    // Both resets from time 0, each for its own minimum length unless a plusarg shortens it
    initial begin
        rst_cycles = 16;
        preset_cycles = 4;
        check_cycles = 512;
        void'($value$plusargs("rst_cycles=%d", rst_cycles));
        void'($value$plusargs("preset_cycles=%d", preset_cycles));
        void'($value$plusargs("check_cycles=%d", check_cycles));
        rst_n = rst_cycles > 0 ? 1'b0 : 1'b1;
        presetn = preset_cycles > 0 ? 1'b0 : 1'b1;
        unknowns = 0;
        clk_checks = 0;
        pclk_checks = 0;
        checking = 1'b0;
        fork
            begin
                repeat (rst_cycles) @(posedge clk);
                #(period_ns / 4.0);
                rst_n = 1'b1;
            end
            begin
                repeat (preset_cycles) @(posedge pclk);
                #2.5;
                presetn = 1'b1;
            end
        join
        checking = 1'b1;
        $display("resets released at %0.3f ns", $realtime);
        repeat (check_cycles) @(posedge clk);
        $display("%0d clk and %0d pclk checks, %0d unknown", clk_checks, pclk_checks, unknowns);
        foreach (unknown_count[name]) begin
            $display("%s unknown in %0d checks", name, unknown_count[name]);
        end
        if (unknowns == 0 && clk_checks >= check_cycles - 1 && pclk_checks > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Each domain's outputs read halfway between its edges

    function automatic void note(string name, logic value);
        if ($isunknown(value)) begin
            unknowns++;
            unknown_count[name] = unknown_count.exists(name) ? unknown_count[name] + 1 : 1;
            if (unknown_count[name] <= 4) begin
                $display("unknown at %0.3f ns: %s", $realtime, name);
            end
        end
    endfunction

    always @(negedge clk) begin
        if (checking) begin
            clk_checks++;
            note("s_axis_tready", s_axis_tready);
            note("m_axis_tvalid", m_axis_tvalid);
            note("m_axis_tlast", m_axis_tlast);
        end
    end

    always @(negedge pclk) begin
        if (checking) begin
            pclk_checks++;
            note("pready", pready);
            note("pslverr", pslverr);
            note("irq", irq);
        end
    end

endmodule
