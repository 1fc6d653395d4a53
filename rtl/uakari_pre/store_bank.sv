// Store bank: one 256 x 128 macro, its read and write requests sharing the single port
module store_bank (
    input  logic         clk,
    input  logic         read_request,
    input  logic         write_request,
    input  logic [7:0]   read_address,
    input  logic [7:0]   write_address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (read_request | write_request),
        .we_in   (write_request),
        .addr_in (write_request ? write_address : read_address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

    // The bank schedule leaves at most one request a cycle
    always_ff @(posedge clk) begin
        assert (!(read_request === 1'b1 && write_request === 1'b1));
    end

endmodule
