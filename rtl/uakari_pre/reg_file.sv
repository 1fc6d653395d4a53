// Engine registers in the clk domain
//
// An access is executed in the single cycle in which access is high. A refused access (unmapped address, core in
// reset, a table commit while the engine is busy or beyond the table, or a pixel ceiling write while busy) changes
// nothing and reads 0. The core's event pulses, pixel counts and idle are registered at the port and set the sticky
// status bits and counters, which win over a clear in the same cycle. Everything here is reset by the APB reset
// alone.
module reg_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_rst_n,

    // Access
    input  logic        access,
    input  logic [11:0] address,
    input  logic        write,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,
    output logic        error,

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
    output logic [63:0] coef_wdata,
    output logic        irq_core
);

    localparam logic [31:0] ID_VALUE = 32'h5541_5052;
    localparam logic [10:0] TABLE_LAST = 11'd1104;

    localparam logic [3:0] ID = 4'd0;
    localparam logic [3:0] CTRL = 4'd1;
    localparam logic [3:0] STATUS = 4'd2;
    localparam logic [3:0] FRAME_ERRORS = 4'd3;
    localparam logic [3:0] TILE_COUNT = 4'd4;
    localparam logic [3:0] TABLE_ADDR = 4'd5;
    localparam logic [3:0] TABLE_LO = 4'd6;
    localparam logic [3:0] TABLE_HI = 4'd7;
    localparam logic [3:0] TILE_EXP = 4'd8;
    localparam logic [3:0] PIXEL_CEILING = 4'd9;
    localparam logic [3:0] CLAMPED_PIXELS = 4'd10;

    logic        idle_q;
    logic [6:0]  events_q;
    logic [2:0]  clamped_q;

    logic [4:0]  ctrl;
    logic [6:0]  status;
    logic [15:0] frame_errors;
    logic [31:0] tile_count;
    logic [10:0] table_addr;
    logic [31:0] table_lo;
    logic [7:0]  tile_exp;
    logic [15:0] clamped_count;

    logic [3:0]  word;
    logic        mapped;
    logic        refused_busy;
    logic        refused_table;
    logic        refused;
    logic        accepted;
    logic        write_enable;
    logic [31:0] register_data;
    logic [6:0]  status_clear;

    // Port registers
    always_ff @(posedge clk) begin
        idle_q <= idle;
        events_q <= {contrast, dark, shift_sat, frame_err, log_err, lane_sat, tile_done};
        clamped_q <= clamped_pixels;
    end

    // Decode
    assign word = address[5:2];
    assign mapped = address[11:6] == 6'd0 && address[1:0] == 2'd0 && word <= CLAMPED_PIXELS;
    assign refused_busy = (word == TABLE_HI || word == PIXEL_CEILING) && !idle_q;
    assign refused_table = word == TABLE_HI && table_addr > TABLE_LAST;
    assign refused = write && (refused_busy || refused_table);
    assign error = !mapped || !core_rst_n || refused;
    assign accepted = access && !error;
    assign write_enable = accepted && write;

    // Read
    always_comb begin
        case (word)
            ID: register_data = ID_VALUE;
            CTRL: register_data = {27'd0, ctrl};
            STATUS: register_data = {23'd0, !idle_q, 1'd0, status};
            FRAME_ERRORS: register_data = {16'd0, frame_errors};
            TILE_COUNT: register_data = tile_count;
            TABLE_ADDR: register_data = {21'd0, table_addr};
            TABLE_LO: register_data = table_lo;
            TILE_EXP: register_data = {24'd0, tile_exp};
            PIXEL_CEILING: register_data = {16'd0, pixel_ceiling};
            CLAMPED_PIXELS: register_data = {16'd0, clamped_count};
            default: register_data = '0;
        endcase
    end

    assign read_data = (write || error) ? '0 : register_data;

    // Control and table staging
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ctrl <= '0;
            table_addr <= '0;
            table_lo <= '0;
            pixel_ceiling <= 16'hFFFF;
        end else if (write_enable) begin
            if (word == CTRL) begin
                ctrl <= write_data[4:0];
            end
            if (word == TABLE_ADDR) begin
                table_addr <= write_data[10:0];
            end
            if (word == TABLE_LO) begin
                table_lo <= write_data;
            end
            if (word == TABLE_HI) begin
                table_addr <= table_addr + 11'd1;
            end
            if (word == PIXEL_CEILING) begin
                pixel_ceiling <= write_data[15:0];
            end
        end
    end

    assign run = ctrl[0];

    // Table word to the filter
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            coef_write <= 1'b0;
        end else begin
            coef_write <= write_enable && word == TABLE_HI;
        end
    end

    always_ff @(posedge clk) begin
        if (write_enable && word == TABLE_HI) begin
            coef_addr <= table_addr;
            coef_wdata <= {write_data, table_lo};
        end
    end

    // Sticky status
    assign status_clear = (write_enable && word == STATUS) ? write_data[6:0] : 7'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status <= '0;
        end else begin
            status <= (status & ~status_clear) | events_q;
        end
    end

    // Framing error count, saturating
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_errors <= '0;
        end else if (write_enable && word == FRAME_ERRORS) begin
            frame_errors <= {15'd0, events_q[3]};
        end else if (events_q[3] && frame_errors != 16'hFFFF) begin
            frame_errors <= frame_errors + 16'd1;
        end
    end

    // Clamped pixel count, saturating. A clear takes the pixels counted in its own cycle.
    logic [16:0] clamped_total;

    assign clamped_total = 17'(clamped_count) + 17'(clamped_q);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clamped_count <= '0;
        end else if (write_enable && word == CLAMPED_PIXELS) begin
            clamped_count <= 16'(clamped_q);
        end else begin
            clamped_count <= clamped_total[16] ? 16'hFFFF : clamped_total[15:0];
        end
    end

    // Tile count and exponent, the exponent taken a cycle after tile_done so that it may change with the pulse
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tile_count <= '0;
            tile_exp <= '0;
        end else if (events_q[0]) begin
            tile_count <= tile_count + 32'd1;
            tile_exp <= tile_exp_last;
        end
    end

    // Interrupt
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            irq_core <= 1'b0;
        end else begin
            irq_core <= (status[0] && ctrl[1]) || (|status[4:1] && ctrl[2]) || (status[5] && ctrl[3])
                || (status[6] && ctrl[4]);
        end
    end

endmodule
