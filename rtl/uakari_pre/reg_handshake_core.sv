// Register handshake, clk half
//
// The synchronized request loads the held address and data into local registers, the register file executes the
// access in the next cycle, and the acknowledge rises with the read data and error of that cycle. The acknowledge
// drops once the request has dropped. This half is reset by the APB reset alone, so a core reset never disturbs
// an access that has been acknowledged.
module reg_handshake_core (
    input  logic        clk,
    input  logic        rst_n,

    // From the pclk half
    input  logic        request,
    input  logic [11:0] request_address,
    input  logic        request_write,
    input  logic [31:0] request_write_data,
    output logic        acknowledge,
    output logic [31:0] acknowledge_read_data,
    output logic        acknowledge_error,

    // To the register file
    output logic        access,
    output logic [11:0] address,
    output logic        write,
    output logic [31:0] write_data,
    input  logic [31:0] read_data,
    input  logic        error
);

    logic request_sync;
    logic start;

    // Crossing from pclk
    sync_bit u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    assign start = request_sync && !acknowledge && !access;

    // Held access, qualified by the synchronized request
    always_ff @(posedge clk) begin
        if (start) begin
            address <= request_address;
            write <= request_write;
            write_data <= request_write_data;
        end
    end

    // The acknowledge resets high, so the pclk half treats the handshake as still closing and waits for it to drop.
    // A request left over from before the reset is then never taken for a new one, whichever half leaves reset first.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access <= 1'b0;
            acknowledge <= 1'b1;
        end else begin
            access <= start;
            if (access) begin
                acknowledge <= 1'b1;
            end else if (!request_sync) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // Response, held until the next access
    always_ff @(posedge clk) begin
        if (access) begin
            acknowledge_read_data <= read_data;
            acknowledge_error <= error;
        end
    end

endmodule
