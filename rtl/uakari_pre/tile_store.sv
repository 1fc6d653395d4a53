// Tile store: sixteen banks in eight pair channels, with the request and collection registers of the band
//
// Word (row r, group g) lives in bank (r + g) mod 16 at address {r, g[4]}. A read request passes the band register
// and the pair's input register on the early enable, the bank returns the word a cycle later, and the pair's capture
// and the band's one-hot collection follow on the enable, so a word reaches the collection register three enabled
// cycles after its address was at the bank. Writes pass the band and pair registers on the enable.
module tile_store #(
    parameter int TAG_WIDTH = 6
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 advance_next,

    // Read request
    input  logic                 read_valid,
    input  logic [6:0]           read_row,
    input  logic [4:0]           read_group,
    input  logic [TAG_WIDTH-1:0] read_tag,

    // Write request
    input  logic                 write_valid,
    input  logic [6:0]           write_row,
    input  logic [4:0]           write_group,
    input  logic [127:0]         write_data,

    // Collected word
    output logic                 collected_valid,
    output logic [TAG_WIDTH-1:0] collected_tag,
    output logic [127:0]         collected_data
);

    // Local enables, and the band's control clocks, which also run in reset
    logic advance;
    logic advance_q;
    logic early_clk;
    logic enable_clk;

    always_ff @(posedge clk) begin
        advance <= advance_next;
        advance_q <= advance;
    end

    clock_gate u_early_gate (
        .clk         (clk),
        .enable      (advance || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (early_clk)
    );

    clock_gate u_enable_gate (
        .clk         (clk),
        .enable      (advance_q || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (enable_clk)
    );

    // Read requests in the band
    logic [3:0]           read_bank;
    logic [15:0]          read_select;
    logic [7:0]           read_address;
    logic [7:0]           read_pair_select;
    logic                 read_valid_q;
    logic [TAG_WIDTH-1:0] read_tag_q;

    assign read_bank = read_row[3:0] + read_group[3:0];

    always_ff @(posedge early_clk) begin
        if (!rst_n) begin
            read_select <= 16'd0;
            read_valid_q <= 1'b0;
        end else begin
            read_select <= read_valid ? 16'd1 << read_bank : 16'd0;
            read_valid_q <= read_valid;
        end
    end

    always_ff @(posedge early_clk) begin
        read_address <= {read_row, read_group[4]};
        read_tag_q <= read_tag;
    end

    for (genvar p = 0; p < 8; p++) begin : gen_pair_select
        assign read_pair_select[p] = read_select[2*p] | read_select[2*p+1];
    end

    // Tag of the word at the bank input, at the bank output and in the captures
    logic [7:0]           bank_pair;
    logic [7:0]           data_pair;
    logic [7:0]           capture_pair;
    logic                 bank_valid;
    logic                 data_valid;
    logic                 capture_valid;
    logic [TAG_WIDTH-1:0] bank_tag;
    logic [TAG_WIDTH-1:0] data_tag;
    logic [TAG_WIDTH-1:0] capture_tag;

    always_ff @(posedge early_clk) begin
        if (!rst_n) begin
            bank_pair <= 8'd0;
            data_pair <= 8'd0;
            bank_valid <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            bank_pair <= read_pair_select;
            data_pair <= bank_pair;
            bank_valid <= read_valid_q;
            data_valid <= bank_valid;
        end
    end

    always_ff @(posedge early_clk) begin
        bank_tag <= read_tag_q;
        data_tag <= bank_tag;
    end

    always_ff @(posedge enable_clk) begin
        if (!rst_n) begin
            capture_pair <= 8'd0;
            capture_valid <= 1'b0;
        end else begin
            capture_pair <= data_pair;
            capture_valid <= data_valid;
        end
    end

    always_ff @(posedge enable_clk) begin
        capture_tag <= data_tag;
    end

    // Write requests in the band
    logic [3:0]   write_bank;
    logic [15:0]  write_select;
    logic [7:0]   write_address;
    logic [127:0] write_data_q;
    logic         write_clk;

    assign write_bank = write_row[3:0] + write_group[3:0];

    always_ff @(posedge enable_clk) begin
        if (!rst_n) begin
            write_select <= 16'd0;
        end else begin
            write_select <= write_valid ? 16'd1 << write_bank : 16'd0;
        end
    end

    always_ff @(posedge enable_clk) begin
        write_address <= {write_row, write_group[4]};
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (advance_q && write_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_data_q <= write_data;
    end

    // Pair channels
    logic [127:0] pair_data [8];

    for (genvar p = 0; p < 8; p++) begin : gen_pair
        store_pair u_pair (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .advance_next  (advance_next),
            .read_select   (read_select[2*p +: 2]),
            .read_address  (read_address),
            .write_select  (write_select[2*p +: 2]),
            .write_address (write_address),
            .write_data    (write_data_q),
            .read_data     (pair_data[p])
        );
    end

    // One-hot collection
    logic [127:0] collected;
    logic         collect_clk;

    always_comb begin
        collected = 128'd0;
        for (int p = 0; p < 8; p++) begin
            collected = collected | (pair_data[p] & {128{capture_pair[p]}});
        end
    end

    clock_gate u_collect_gate (
        .clk         (clk),
        .enable      (advance_q && capture_valid),
        .test_enable (scan_en),
        .gated_clk   (collect_clk)
    );

    always_ff @(posedge collect_clk) begin
        collected_data <= collected;
    end

    always_ff @(posedge enable_clk) begin
        if (!rst_n) begin
            collected_valid <= 1'b0;
        end else begin
            collected_valid <= capture_valid;
        end
    end

    always_ff @(posedge enable_clk) begin
        collected_tag <= capture_tag;
    end

endmodule
