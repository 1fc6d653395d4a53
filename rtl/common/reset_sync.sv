// Reset synchronizer, both edges
//
// The flops of this design have synchronous resets, so an asynchronous assertion could reach some of them a cycle
// before others. We bring both edges through two plain flops and distribute the result as an ordinary timed signal.
// In test mode the raw reset passes, so that scan capture controls it directly.
module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic synced;

    sync_bit u_sync (
        .clk (clk),
        .d   (rst_n_in),
        .q   (synced)
    );

    assign rst_n_out = test_mode ? rst_n_in : synced;

endmodule
