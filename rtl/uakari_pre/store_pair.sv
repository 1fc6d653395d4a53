// Store pair channel: the input registers and read capture of two banks facing one channel
//
// Read requests move on the early enable (advance), so a bank is read only when the capture will load in the next
// cycle; write requests move on the enable (advance_q) and fire in the enabled cycle, so each is written once. The
// capture register loads only in the cycle after one of the two banks was read.
module store_pair (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         advance_next,

    // Requests from the band
    input  logic [1:0]   read_select,
    input  logic [7:0]   read_address,
    input  logic [1:0]   write_select,
    input  logic [7:0]   write_address,
    input  logic [127:0] write_data,

    output logic [127:0] read_data
);

    // Local enables
    logic advance;
    logic advance_q;

    always_ff @(posedge clk) begin
        advance <= advance_next;
        advance_q <= advance;
    end

    // Input registers, on control clocks that also run in reset
    logic [1:0]   read_select_q;
    logic [7:0]   read_address_q;
    logic [1:0]   write_select_q;
    logic [7:0]   write_address_q;
    logic [127:0] write_data_q;
    logic         early_clk;
    logic         enable_clk;
    logic         write_clk;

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

    always_ff @(posedge early_clk) begin
        if (!rst_n) begin
            read_select_q <= 2'd0;
        end else begin
            read_select_q <= read_select;
        end
        read_address_q <= read_address;
    end

    always_ff @(posedge enable_clk) begin
        if (!rst_n) begin
            write_select_q <= 2'd0;
        end else begin
            write_select_q <= write_select;
        end
        write_address_q <= write_address;
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (advance_q && write_select != 2'd0),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_data_q <= write_data;
    end

    // Banks
    logic [1:0]   read_request;
    logic [1:0]   write_request;
    logic [127:0] bank_data [2];

    assign read_request = read_select_q & {2{advance}};
    assign write_request = write_select_q & {2{advance_q}};

    for (genvar b = 0; b < 2; b++) begin : gen_bank
        store_bank u_bank (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .read_request  (read_request[b]),
            .write_request (write_request[b]),
            .read_address  (read_address_q),
            .write_address (write_address_q),
            .write_data    (write_data_q),
            .read_data     (bank_data[b])
        );
    end

    // Read capture
    logic [1:0] read_done;
    logic       capture_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_done <= 2'd0;
        end else begin
            read_done <= read_request;
        end
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_done != 2'd0),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        read_data <= read_done[1] ? bank_data[1] : bank_data[0];
    end

endmodule
