// Store bank: one 256 x 128 macro, its read and write requests sharing the single port
module store_bank (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         read_request,
    input  logic         write_request,
    input  logic [7:0]   read_address,
    input  logic [7:0]   write_address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    // The macro is clocked only in the cycles in which it is accessed. Free-running, its clock pin drew 47 mW of
    // the engine's 254 mW in the power workload, where each bank is accessed in about 2.5% of the cycles
    // (runs/recovery.rst).
    logic macro_clk;

    clock_gate u_macro_gate (
        .clk         (clk),
        .enable      (read_request | write_request),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (read_request | write_request),
        .we_in   (write_request),
        .addr_in (write_request ? write_address : read_address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

    // The bank schedule leaves at most one request a cycle. The requests are random until the reset has reached
    // them, so the check starts once a reset has been seen; the flag serves only this assertion.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_seen && rst_n) begin
            assert (!(read_request === 1'b1 && write_request === 1'b1));
        end
    end

endmodule
