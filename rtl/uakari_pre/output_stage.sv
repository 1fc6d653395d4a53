// Output stage: pass 4 results de-staggered into beats, cropped, buffered and sent on the output stream
//
// Lane i's -ln results arrive i enabled cycles after lane 0's, so lanes 0 to 2 are delayed until lane 3's result of
// the same column arrives. Columns 16 to 111 of each row quad are pushed into a four-entry buffer on the enable. The
// buffer's read side and the output register move only on the stream handshake, and the sequencer keeps enough
// entries free for the results already on their way.
module output_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        advance_next,
    input  logic        stream_mode,

    // Filter outputs, valid of lane 3
    input  logic        filter_valid,
    input  logic [63:0] filter_re,

    // Output stream
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast,

    // Sequencer and status
    output logic [2:0]  buffer_count,
    output logic        last_pushed,
    output logic        tile_done
);

    // Local enable
    logic advance;
    logic advance_q;

    always_ff @(posedge clk) begin
        advance <= advance_next;
        advance_q <= advance;
    end

    localparam int DEPTH = 4;

    // De-stagger
    logic        delay_clk;
    logic [47:0] delay1;
    logic [31:0] delay2;
    logic [15:0] delay3;

    clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (advance_q && stream_mode),
        .test_enable (scan_en),
        .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
        delay1 <= filter_re[47:0];
        delay2 <= delay1[31:0];
        delay3 <= delay2[15:0];
    end

    // Crop
    logic [6:0] column;
    logic [4:0] quad;
    logic       column_valid;
    logic       push;
    logic       beat_last;

    assign column_valid = stream_mode && filter_valid;
    assign push = advance_q && column_valid && column >= 7'd16 && column <= 7'd111;
    assign beat_last = quad == 5'd23 && column == 7'd111;

    always_ff @(posedge clk) begin
        if (!rst_n || !stream_mode) begin
            column <= 7'd0;
            quad <= 5'd0;
        end else if (advance_q && column_valid) begin
            column <= column + 7'd1;
            if (column == 7'd127) begin
                quad <= quad + 5'd1;
            end
        end
    end

    // Buffer
    logic [64:0] entry [DEPTH];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic        load;
    logic        valid_q;

    for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
        logic        entry_clk;
        logic [64:0] stored;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (push && write_pointer == 2'(k)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= {beat_last, filter_re[63:48], delay1[47:32], delay2[31:16], delay3};
        end

        assign entry[k] = stored;
    end

    assign load = buffer_count != 3'd0 && (!valid_q || m_axis_tready);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            write_pointer <= write_pointer + 2'(push);
            read_pointer <= read_pointer + 2'(load);
            buffer_count <= buffer_count + 3'(push) - 3'(load);
        end
    end

    // Output register
    logic output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // The last flag has no reset of its own, so it is shown only with a valid beat; after reset it reads 0.
    logic last_q;

    always_ff @(posedge output_clk) begin
        {last_q, m_axis_tdata} <= entry[read_pointer];
    end

    assign m_axis_tlast = last_q & valid_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else if (load) begin
            valid_q <= 1'b1;
        end else if (m_axis_tready) begin
            valid_q <= 1'b0;
        end
    end

    assign m_axis_tvalid = valid_q & rst_n;

    // Status pulses
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_pushed <= 1'b0;
            tile_done <= 1'b0;
        end else begin
            last_pushed <= push && beat_last;
            tile_done <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
        end
    end

    // The sequencer leaves room for every push
    always_ff @(posedge clk) begin
        if (rst_n === 1'b1) begin
            assert (!(push === 1'b1 && buffer_count == 3'(DEPTH)));
        end
    end

endmodule
