// Narrowing of a signed value: round half up, then clamp
module fft_round #(
    parameter int IN_WIDTH = 18,
    parameter int OUT_WIDTH = 16
) (
    input  logic [IN_WIDTH-1:0]  value,
    output logic [OUT_WIDTH-1:0] rounded,
    output logic                 saturated
);

    localparam int SHIFT = IN_WIDTH - OUT_WIDTH;

    logic signed [IN_WIDTH:0] total;
    logic signed [IN_WIDTH:0] shifted;
    logic [SHIFT+1:0]         top;

    assign total = $signed({value[IN_WIDTH-1], value}) + $signed((IN_WIDTH+1)'(1 << (SHIFT - 1)));
    assign shifted = total >>> SHIFT;
    assign top = shifted[IN_WIDTH:OUT_WIDTH-1];

    assign saturated = top != '0 && top != '1;
    assign rounded = saturated ? {shifted[IN_WIDTH], {(OUT_WIDTH - 1){~shifted[IN_WIDTH]}}} : shifted[OUT_WIDTH-1:0];

endmodule
