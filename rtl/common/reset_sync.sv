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
    logic functional_mode;

    sync_bit u_sync (
        .clk (clk),
        .d   (rst_n_in),
        .q   (synced)
    );

    // Test-mode select
    // The select is the kit's AND-OR cell, kept as it stands. Synthesis otherwise merges the select into the
    // logic that follows, with the raw reset in a term that test_mode does not block, and in functional mode the
    // raw reset would then keep a timed path past the synchronizer.
    assign functional_mode = ~test_mode;

    AO22x1_ASAP7_75t_R u_test_select (
        .A1 (test_mode),
        .A2 (rst_n_in),
        .B1 (functional_mode),
        .B2 (synced),
        .Y  (rst_n_out)
    );

endmodule
