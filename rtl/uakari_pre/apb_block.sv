// APB block: reset synchronizers, APB slave, register handshake and the engine registers
//
// The APB slave runs on pclk and passes every access to the registers in clk through a four-phase handshake. The
// clk half of the handshake and the registers are reset by presetn brought into clk, never by rst_n, so the outcome
// of an access is decided in clk alone. penable is not used, because an access starts on psel and pready rises in
// its sixth cycle at the earliest, well into the access phase. scan_en is not used either, as the block has no
// clock gates.
module apb_block (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    // APB
    input  logic        pclk,
    input  logic        presetn,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    output logic        irq,

    // Synchronized resets in clk
    output logic        core_rst_n,
    output logic        apb_rst_n_clk,

    // Core status
    input  logic        idle,
    input  logic        tile_done,
    input  logic        lane_sat,
    input  logic        log_err,
    input  logic        frame_err,
    input  logic        shift_sat,
    input  logic        dark,
    input  logic        contrast,
    input  logic [2:0]  clamped_pixels,
    input  logic [7:0]  tile_exp_last,

    // Core control
    output logic        run,
    output logic [15:0] pixel_ceiling,
    output logic        coef_write,
    output logic [10:0] coef_addr,
    output logic [63:0] coef_wdata
);

    logic        apb_rst_n_pclk;

    logic        request;
    logic [11:0] request_address;
    logic        request_write;
    logic [31:0] request_write_data;
    logic        acknowledge;
    logic [31:0] acknowledge_read_data;
    logic        acknowledge_error;

    logic        access;
    logic [11:0] access_address;
    logic        access_write;
    logic [31:0] access_write_data;
    logic [31:0] access_read_data;
    logic        access_error;

    logic        irq_core;

    // Resets
    reset_distribution u_reset_distribution (
        .clk            (clk),
        .pclk           (pclk),
        .rst_n          (rst_n),
        .presetn        (presetn),
        .test_mode      (test_mode),
        .core_rst_n     (core_rst_n),
        .apb_rst_n_clk  (apb_rst_n_clk),
        .apb_rst_n_pclk (apb_rst_n_pclk)
    );

    // pclk half
    apb_slave u_apb_slave (
        .pclk        (pclk),
        .rst_n       (apb_rst_n_pclk),
        .psel        (psel),
        .pwrite      (pwrite),
        .paddr       (paddr),
        .pwdata      (pwdata),
        .prdata      (prdata),
        .pready      (pready),
        .pslverr     (pslverr),
        .request     (request),
        .address     (request_address),
        .write       (request_write),
        .write_data  (request_write_data),
        .acknowledge (acknowledge),
        .read_data   (acknowledge_read_data),
        .error       (acknowledge_error),
        .irq_core    (irq_core),
        .irq         (irq)
    );

    // clk half
    reg_handshake_core u_reg_handshake_core (
        .clk                   (clk),
        .rst_n                 (apb_rst_n_clk),
        .request               (request),
        .request_address       (request_address),
        .request_write         (request_write),
        .request_write_data    (request_write_data),
        .acknowledge           (acknowledge),
        .acknowledge_read_data (acknowledge_read_data),
        .acknowledge_error     (acknowledge_error),
        .access                (access),
        .address               (access_address),
        .write                 (access_write),
        .write_data            (access_write_data),
        .read_data             (access_read_data),
        .error                 (access_error)
    );

    // Registers
    reg_file u_reg_file (
        .clk            (clk),
        .rst_n          (apb_rst_n_clk),
        .core_rst_n     (core_rst_n),
        .access         (access),
        .address        (access_address),
        .write          (access_write),
        .write_data     (access_write_data),
        .read_data      (access_read_data),
        .error          (access_error),
        .idle           (idle),
        .tile_done      (tile_done),
        .lane_sat       (lane_sat),
        .log_err        (log_err),
        .frame_err      (frame_err),
        .shift_sat      (shift_sat),
        .dark           (dark),
        .contrast       (contrast),
        .clamped_pixels (clamped_pixels),
        .tile_exp_last  (tile_exp_last),
        .run            (run),
        .pixel_ceiling  (pixel_ceiling),
        .coef_write     (coef_write),
        .coef_addr      (coef_addr),
        .coef_wdata     (coef_wdata),
        .irq_core       (irq_core)
    );

endmodule
