// Twiddle factors of the 128-point transform in Q1.14, e^(-j 2 pi index / 128) forward and e^(+j ...) inverse,
// as the real part and the sum and difference of the parts that a three-multiply complex product takes
module twiddle_rom (
    input  logic               inverse,
    input  logic [5:0]         index,
    output logic signed [15:0] twiddle_re,
    output logic signed [15:0] twiddle_sum,
    output logic signed [15:0] twiddle_difference
);

    // Quarter wave: round(16384 sin(2 pi k / 128)) for k = 0 to 32
    function automatic int quarter_wave(input int k);
        case (k)
            0:       return 0;
            1:       return 804;
            2:       return 1606;
            3:       return 2404;
            4:       return 3196;
            5:       return 3981;
            6:       return 4756;
            7:       return 5520;
            8:       return 6270;
            9:       return 7005;
            10:      return 7723;
            11:      return 8423;
            12:      return 9102;
            13:      return 9760;
            14:      return 10394;
            15:      return 11003;
            16:      return 11585;
            17:      return 12140;
            18:      return 12665;
            19:      return 13160;
            20:      return 13623;
            21:      return 14053;
            22:      return 14449;
            23:      return 14811;
            24:      return 15137;
            25:      return 15426;
            26:      return 15679;
            27:      return 15893;
            28:      return 16069;
            29:      return 16207;
            30:      return 16305;
            31:      return 16364;
            default: return 16384;
        endcase
    endfunction

    function automatic int cosine(input int k);
        return k <= 32 ? quarter_wave(32 - k) : -quarter_wave(k - 32);
    endfunction

    function automatic int sine(input int k);
        return k <= 32 ? quarter_wave(k) : quarter_wave(64 - k);
    endfunction

    // Both signs of the imaginary part are tabled, so the lookup is a plain constant table. The sum and difference
    // of the parts stay within 16 bits, at most 23,170 in magnitude.
    logic signed [15:0] table_re [64];
    logic signed [15:0] table_sum [128];
    logic signed [15:0] table_difference [128];

    for (genvar k = 0; k < 64; k++) begin : entry
        assign table_re[k] = 16'(cosine(k));
        assign table_sum[k] = 16'(cosine(k) - sine(k));
        assign table_sum[64+k] = 16'(cosine(k) + sine(k));
        assign table_difference[k] = 16'(-sine(k) - cosine(k));
        assign table_difference[64+k] = 16'(sine(k) - cosine(k));
    end

    assign twiddle_re = table_re[index];
    assign twiddle_sum = table_sum[{inverse, index}];
    assign twiddle_difference = table_difference[{inverse, index}];

endmodule
