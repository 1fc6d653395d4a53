// Behavioural model of the 256 x 128 single-port store macro, with the pins of its abstract
//
// Read data is valid only in the cycle after a read; in every other cycle the output is unknown, so that a design
// that captures it at the wrong time fails in simulation. A write stores the data as given.
module fakeram_256x128 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [127:0] wd_in,
    output logic [127:0] rd_out
);

    logic [127:0] memory [0:255];

    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

    always_ff @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
