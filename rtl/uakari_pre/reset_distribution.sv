// Reset synchronizers of the core and APB resets, one per destination domain
module reset_distribution (
    input  logic clk,
    input  logic pclk,
    input  logic rst_n,
    input  logic presetn,
    input  logic test_mode,
    output logic core_rst_n,
    output logic apb_rst_n_clk,
    output logic apb_rst_n_pclk
);

    // Core reset in clk
    reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // APB reset in clk
    reset_sync u_apb_reset_sync_clk (
        .clk       (clk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_n_clk)
    );

    // APB reset in pclk
    reset_sync u_apb_reset_sync_pclk (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_n_pclk)
    );

endmodule
