// APB slave, pclk half of the register handshake
//
// An access starts on psel alone, so one that was already in its access phase when the block left reset is still
// taken. Address, data and direction are latched then and held until the access completes. The request is raised
// one cycle later, once the acknowledge of the previous access has dropped, and the response is captured when the
// synchronized acknowledge arrives. pready, prdata, pslverr and irq come from flops.
module apb_slave (
    input  logic        pclk,
    input  logic        rst_n,

    // APB
    input  logic        psel,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // Handshake with the clk half
    output logic        request,
    output logic [11:0] address,
    output logic        write,
    output logic [31:0] write_data,
    input  logic        acknowledge,
    input  logic [31:0] read_data,
    input  logic        error,

    // Interrupt
    input  logic        irq_core,
    output logic        irq
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] REQUEST = 2'd1;
    localparam logic [1:0] RESPOND = 2'd2;

    logic [1:0] state;
    logic       acknowledge_sync;
    logic       irq_sync;

    // Crossings from clk
    sync_bit u_acknowledge_sync (
        .clk (pclk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    sync_bit u_irq_sync (
        .clk (pclk),
        .d   (irq_core),
        .q   (irq_sync)
    );

    // Access control
    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            state <= IDLE;
            request <= 1'b0;
            pready <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (psel) begin
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (!request && !acknowledge_sync) begin
                        request <= 1'b1;
                    end
                    if (request && acknowledge_sync) begin
                        request <= 1'b0;
                        pready <= 1'b1;
                        state <= RESPOND;
                    end
                end
                default: begin
                    pready <= 1'b0;
                    state <= IDLE;
                end
            endcase
        end
    end

    // Latched access
    always_ff @(posedge pclk) begin
        if (state == IDLE && psel) begin
            address <= paddr;
            write <= pwrite;
            write_data <= pwdata;
        end
    end

    // Response
    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            prdata <= '0;
            pslverr <= 1'b0;
        end else if (state == REQUEST && request && acknowledge_sync) begin
            prdata <= read_data;
            pslverr <= error;
        end
    end

    // Interrupt level
    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_sync;
        end
    end

endmodule
