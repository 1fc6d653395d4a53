// Coefficient table: five 256x64 banks, the write port and the read that feeds rank 4
//
// Word a lives in bank a >> 8 at row a & 255. A read is issued with the next cycle's enable (the advance pin) for the
// sample that will hold rank 3 in that cycle, and its data is taken into the rank-4 coefficient register at the next
// edge, the only one at which the bank's output is valid. Samples that need no read take a coefficient of 1.0.
module coef_table (
    input  logic        clk,
    input  logic        gated_clk,
    input  logic        rst_n,
    input  logic        advance,
    input  logic        enable,
    input  logic [10:0] address,
    input  logic        reverse,
    input  logic        filter_stage2,
    input  logic        filter_stage3,
    input  logic        write,
    input  logic [10:0] write_address,
    input  logic [63:0] write_data,
    output logic [63:0] coefficients
);

    localparam int          BANKS = 5;
    localparam logic [15:0] UNITY = 16'h8000;

    // Write port registers
    // These take no reset and no enable, so that a word accepted just before a core reset still reaches its bank.
    logic        write_q;
    logic [10:0] write_address_q;
    logic [63:0] write_data_q;

    always_ff @(posedge clk) begin
        write_q         <= write;
        write_address_q <= write_address;
        write_data_q    <= write_data;
    end

    // Rank 3
    logic [10:0] address_stage3;
    logic        reverse_stage3;

    always_ff @(posedge gated_clk) begin
        address_stage3 <= address;
        reverse_stage3 <= reverse;
    end

    // Read issue
    // The read serves rank 3's next content, which is rank 2 when the pipeline moves and rank 3 when it holds.
    // A write to the same bank in the same cycle wins and the read is dropped, so that sample takes 1.0. Writes are
    // accepted only while the engine is idle, so the two never meet in operation.
    logic [10:0] read_address;
    logic        read_request;
    logic        write_blocks_read;
    logic        read_done;

    assign read_address      = enable ? address : address_stage3;
    assign read_request      = advance & (enable ? filter_stage2 : filter_stage3);
    assign write_blocks_read = write_q & (write_address_q[10:8] == read_address[10:8]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= read_request & !write_blocks_read;
        end
    end

    // Banks
    logic [63:0] bank_data [BANKS];

    for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
        logic       write_hit;
        logic       read_hit;
        logic [7:0] row;

        assign write_hit = write_q && (write_address_q[10:8] == 3'(bank));
        assign read_hit  = read_request && (read_address[10:8] == 3'(bank));
        assign row       = write_hit ? write_address_q[7:0] : read_address[7:0];

        coef_bank u_bank (
            .clk          (clk),
            .enable       (write_hit | read_hit),
            .write_enable (write_hit),
            .address      (row),
            .write_data   (write_data_q),
            .read_data    (bank_data[bank])
        );
    end

    // Bank select and lane order
    logic [63:0] word;
    logic [63:0] ordered;

    always_comb begin
        case (address_stage3[10:8])
            3'd0:    word = bank_data[0];
            3'd1:    word = bank_data[1];
            3'd2:    word = bank_data[2];
            3'd3:    word = bank_data[3];
            default: word = bank_data[4];
        endcase
    end

    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_order
        assign ordered[16 * lane +: 16] = reverse_stage3 ? word[16 * (3 - lane) +: 16] : word[16 * lane +: 16];
    end

    // Rank 4 coefficient register
    always_ff @(posedge gated_clk) begin
        coefficients <= read_done ? ordered : {4{UNITY}};
    end

endmodule
