// Uakari-PRE engine: tile store, pass sequencer, stream stages, four FFT lanes, the Paganin filter and the APB block
//
// A tile streams into the lanes in pass 1 and makes three more passes through the store, lanes and filter, one
// word a cycle, before pass 4 streams the cropped phase map out. Everything in the core moves on one enable, which
// the sequencer computes a cycle ahead and registers for each destination.
module uakari_pre (
    input  logic        clk,
    input  logic        rst_n,

    // Input stream
    input  logic [63:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic        s_axis_tlast,

    // Output stream
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast,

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

    // Test
    input  logic        scan_en,
    input  logic        test_mode,
    // Chains 0 to 2 are stitched in the layout flow
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]  scan_out
);

    localparam int TAG_WIDTH = 6;

    // Control block
    //
    // To the core, in clk: run (CTRL.RUN), pixel_ceiling, the table word coef_write, coef_addr and coef_wdata
    // (registered and reset by the APB reset), and core_rst_n, the synchronized core reset. The stream ports gate
    // their handshake with core_rst_n, so it must come straight from its synchronizer. From the core: idle, the
    // one-cycle event pulses tile_done, lane_sat, log_err, frame_err, shift_sat, dark and contrast, the count of
    // clamped pixels in each cycle, and tile_exp_last, valid when tile_done is high.
    logic        core_rst_n;
    logic        run;
    logic [15:0] pixel_ceiling;
    logic        coef_write;
    logic [10:0] coef_addr;
    logic [63:0] coef_wdata;
    logic        idle;
    logic        tile_done;
    logic        lane_sat;
    logic        log_err;
    logic        frame_err;
    logic        shift_sat;
    logic        dark;
    logic        contrast;
    logic [2:0]  clamped_pixels;
    logic [7:0]  tile_exp_last;

    apb_block u_control (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .pclk           (pclk),
        .presetn        (presetn),
        .psel           (psel),
        .penable        (penable),
        .pwrite         (pwrite),
        .paddr          (paddr),
        .pwdata         (pwdata),
        .prdata         (prdata),
        .pready         (pready),
        .pslverr        (pslverr),
        .irq            (irq),
        .core_rst_n     (core_rst_n),
        .apb_rst_n_clk  (),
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
        .coef_wdata     (coef_wdata)
    );

    // Sequencer
    logic        advance_next;
    logic        beat_needed;
    logic [2:0]  fifo_count;
    logic [2:0]  buffer_count;
    logic [4:0]  magnitude_bits;
    logic [4:0]  pixel_bits;
    logic        high_contrast;
    logic [23:0] column_sum_max;
    logic        last_pushed;
    logic        read_valid;
    logic [6:0]  read_row;
    logic [4:0]  read_group;
    logic        read_first;
    logic        read_column;
    logic [3:0]  read_unpack;
    logic        take;
    logic        take_first;
    logic        tile_start;
    logic [3:0]  shift_left;
    logic [3:0]  shift_right;
    logic        write_rows;
    logic        write_columns;
    logic        write_stream;
    logic        write_start;
    logic [3:0]  lane_advance;
    logic [3:0]  lane_rst_n;
    logic [3:0]  lane_inverse;
    logic [3:0]  lane_round_even;
    logic        filter_advance;
    logic        filter_rst_n;
    logic [1:0]  filter_mode;
    logic [7:0]  filter_tile_exp;

    pass_sequencer u_sequencer (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .beat_needed     (beat_needed),
        .fifo_count      (fifo_count),
        .buffer_count    (buffer_count),
        .magnitude_bits  (magnitude_bits),
        .pixel_bits      (pixel_bits),
        .column_sum_max  (column_sum_max),
        .last_pushed     (last_pushed),
        .high_contrast   (high_contrast),
        .advance_next    (advance_next),
        .read_valid      (read_valid),
        .read_row        (read_row),
        .read_group      (read_group),
        .read_first      (read_first),
        .read_column     (read_column),
        .read_unpack     (read_unpack),
        .take            (take),
        .take_first      (take_first),
        .tile_start      (tile_start),
        .shift_left      (shift_left),
        .shift_right     (shift_right),
        .write_rows      (write_rows),
        .write_columns   (write_columns),
        .write_stream    (write_stream),
        .write_start     (write_start),
        .lane_advance    (lane_advance),
        .lane_rst_n      (lane_rst_n),
        .lane_inverse    (lane_inverse),
        .lane_round_even (lane_round_even),
        .filter_advance  (filter_advance),
        .filter_rst_n    (filter_rst_n),
        .filter_mode     (filter_mode),
        .filter_tile_exp (filter_tile_exp),
        .idle            (idle),
        .dark            (dark),
        .contrast        (contrast),
        .tile_exp_last   (tile_exp_last)
    );

    // Input stream
    logic [3:0]  sample_valid;
    logic [3:0]  sample_first;
    logic [63:0] sample_re;

    input_stage u_input (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .run            (run),
        .idle           (idle),
        .pixel_ceiling  (pixel_ceiling),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tlast   (s_axis_tlast),
        .advance_next   (advance_next),
        .take           (take),
        .take_first     (take_first),
        .tile_start     (tile_start),
        .beat_needed    (beat_needed),
        .fifo_count     (fifo_count),
        .frame_error    (frame_err),
        .pixel_bits     (pixel_bits),
        .clamped_pixels (clamped_pixels),
        .high_contrast  (high_contrast),
        .sample_valid   (sample_valid),
        .sample_first   (sample_first),
        .sample_re      (sample_re)
    );

    // Store
    logic                 write_valid;
    logic [6:0]           write_row;
    logic [4:0]           write_group;
    logic                 write_column_last;
    logic [127:0]         write_data;
    logic                 collected_valid;
    logic [TAG_WIDTH-1:0] collected_tag;
    logic [127:0]         collected_data;

    tile_store #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_store (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .advance_next    (advance_next),
        .read_valid      (read_valid),
        .read_row        (read_row),
        .read_group      (read_group),
        .read_tag        ({read_first, read_column, read_unpack}),
        .write_valid     (write_valid),
        .write_row       (write_row),
        .write_group     (write_group),
        .write_data      (write_data),
        .collected_valid (collected_valid),
        .collected_tag   (collected_tag),
        .collected_data  (collected_data)
    );

    // Read shift and lane feed
    logic                 shifted_valid;
    logic [TAG_WIDTH-1:0] shifted_tag;
    logic [127:0]         shifted_data;
    logic [3:0]           lane_in_valid;
    logic [3:0]           lane_in_first;
    logic [63:0]          lane_in_re;
    logic [63:0]          lane_in_im;

    read_shift #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_shift (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .advance_next (advance_next),
        .shift_left   (shift_left),
        .shift_right  (shift_right),
        .in_valid  (collected_valid),
        .in_tag    (collected_tag),
        .in_data   (collected_data),
        .out_valid (shifted_valid),
        .out_tag   (shifted_tag),
        .out_data  (shifted_data),
        .saturated (shift_sat)
    );

    lane_feed u_feed (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .advance_next (advance_next),
        .word_valid   (shifted_valid),
        .word_tag     (shifted_tag),
        .word_data    (shifted_data),
        .sample_valid (sample_valid),
        .sample_first (sample_first),
        .sample_re    (sample_re),
        .lane_valid   (lane_in_valid),
        .lane_first   (lane_in_first),
        .lane_re      (lane_in_re),
        .lane_im      (lane_in_im)
    );

    // Lanes
    logic [3:0]  lane_out_valid;
    logic [3:0]  lane_out_first;
    logic [63:0] lane_out_re;
    logic [63:0] lane_out_im;
    logic [3:0]  lane_saturated;

    fft_lane u_lane0 (
        .clk        (clk),
        .rst_n      (lane_rst_n[0]),
        .advance    (lane_advance[0]),
        .inverse    (lane_inverse[0]),
        .round_even (lane_round_even[0]),
        .in_valid   (lane_in_valid[0]),
        .in_first   (lane_in_first[0]),
        .in_re      (lane_in_re[15:0]),
        .in_im      (lane_in_im[15:0]),
        .out_valid  (lane_out_valid[0]),
        .out_first  (lane_out_first[0]),
        .out_re     (lane_out_re[15:0]),
        .out_im     (lane_out_im[15:0]),
        .saturated  (lane_saturated[0]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[3]),
        .scan_out   (scan_out[3])
    );

    fft_lane u_lane1 (
        .clk        (clk),
        .rst_n      (lane_rst_n[1]),
        .advance    (lane_advance[1]),
        .inverse    (lane_inverse[1]),
        .round_even (lane_round_even[1]),
        .in_valid   (lane_in_valid[1]),
        .in_first   (lane_in_first[1]),
        .in_re      (lane_in_re[31:16]),
        .in_im      (lane_in_im[31:16]),
        .out_valid  (lane_out_valid[1]),
        .out_first  (lane_out_first[1]),
        .out_re     (lane_out_re[31:16]),
        .out_im     (lane_out_im[31:16]),
        .saturated  (lane_saturated[1]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[4]),
        .scan_out   (scan_out[4])
    );

    fft_lane u_lane2 (
        .clk        (clk),
        .rst_n      (lane_rst_n[2]),
        .advance    (lane_advance[2]),
        .inverse    (lane_inverse[2]),
        .round_even (lane_round_even[2]),
        .in_valid   (lane_in_valid[2]),
        .in_first   (lane_in_first[2]),
        .in_re      (lane_in_re[47:32]),
        .in_im      (lane_in_im[47:32]),
        .out_valid  (lane_out_valid[2]),
        .out_first  (lane_out_first[2]),
        .out_re     (lane_out_re[47:32]),
        .out_im     (lane_out_im[47:32]),
        .saturated  (lane_saturated[2]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[5]),
        .scan_out   (scan_out[5])
    );

    fft_lane u_lane3 (
        .clk        (clk),
        .rst_n      (lane_rst_n[3]),
        .advance    (lane_advance[3]),
        .inverse    (lane_inverse[3]),
        .round_even (lane_round_even[3]),
        .in_valid   (lane_in_valid[3]),
        .in_first   (lane_in_first[3]),
        .in_re      (lane_in_re[63:48]),
        .in_im      (lane_in_im[63:48]),
        .out_valid  (lane_out_valid[3]),
        .out_first  (lane_out_first[3]),
        .out_re     (lane_out_re[63:48]),
        .out_im     (lane_out_im[63:48]),
        .saturated  (lane_saturated[3]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[6]),
        .scan_out   (scan_out[6])
    );

    // Filter
    logic        coef_write_q;
    logic [10:0] coef_addr_q;
    logic [63:0] coef_wdata_q;
    logic [3:0]  filter_out_valid;
    logic [63:0] filter_out_re;
    logic [63:0] filter_out_im;
    logic        log_error;

    // Table writes reach the filter whatever the core reset and the enable do
    always_ff @(posedge clk) begin
        coef_write_q <= coef_write;
        coef_addr_q <= coef_addr;
        coef_wdata_q <= coef_wdata;
    end

    paganin_filter u_filter (
        .clk        (clk),
        .rst_n      (filter_rst_n),
        .advance    (filter_advance),
        .mode       (filter_mode),
        .lane_valid (lane_out_valid),
        .lane_first (lane_out_first),
        .lane_re    (lane_out_re),
        .lane_im    (lane_out_im),
        .tile_exp   (filter_tile_exp),
        .coef_write (coef_write_q),
        .coef_addr  (coef_addr_q),
        .coef_wdata (coef_wdata_q),
        .out_valid  (filter_out_valid),
        .out_re     (filter_out_re),
        .out_im     (filter_out_im),
        .log_error  (log_error),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[7]),
        .scan_out   (scan_out[7])
    );

    // Write path
    write_path u_write (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .advance_next      (advance_next),
        .rows              (write_rows),
        .columns           (write_columns),
        .write_start       (write_start),
        .filter_valid      (filter_out_valid),
        .filter_re         (filter_out_re),
        .filter_im         (filter_out_im),
        .word_valid        (write_valid),
        .word_row          (write_row),
        .word_group        (write_group),
        .word_column_last  (write_column_last),
        .word_data         (write_data)
    );

    write_statistics u_statistics (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .advance_next      (advance_next),
        .clear             (write_start),
        .columns           (write_columns),
        .word_valid        (write_valid),
        .word_column_last  (write_column_last),
        .word_data         (write_data),
        .magnitude_bits    (magnitude_bits),
        .column_sum_max    (column_sum_max)
    );

    // Output stream
    output_stage u_output (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .advance_next  (advance_next),
        .stream_mode   (write_stream),
        .filter_valid  (filter_out_valid[3]),
        .filter_re     (filter_out_re),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .buffer_count  (buffer_count),
        .last_pushed   (last_pushed),
        .tile_done     (tile_done)
    );

    // Status events
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            lane_sat <= 1'b0;
            log_err <= 1'b0;
        end else begin
            lane_sat <= lane_saturated != 4'd0;
            log_err <= log_error;
        end
    end

    assign scan_out[2:0] = 3'd0;

endmodule
