// Table of ln(1 + i/64) in Q.20 for the -ln path, with the step to the next entry
module log_table (
    input  logic [5:0]  index,
    output logic [19:0] base,
    output logic [12:0] slope
);

    // Entry i is round(ln(1 + i/64) * 2^20); entry 64 is round(ln 2 * 2^20).
    localparam logic [19:0] LN_TABLE [65] = '{
        20'd0, 20'd16257, 20'd32266, 20'd48035, 20'd63570, 20'd78877, 20'd93965, 20'd108839,
        20'd123504, 20'd137968, 20'd152234, 20'd166309, 20'd180198, 20'd193905, 20'd207435, 20'd220793,
        20'd233983, 20'd247009, 20'd259875, 20'd272585, 20'd285143, 20'd297552, 20'd309817, 20'd321939,
        20'd333923, 20'd345771, 20'd357487, 20'd369074, 20'd380534, 20'd391870, 20'd403085, 20'd414181,
        20'd425161, 20'd436027, 20'd446782, 20'd457427, 20'd467966, 20'd478400, 20'd488731, 20'd498961,
        20'd509092, 20'd519126, 20'd529065, 20'd538911, 20'd548665, 20'd558330, 20'd567906, 20'd577395,
        20'd586800, 20'd596120, 20'd605359, 20'd614517, 20'd623596, 20'd632596, 20'd641520, 20'd650369,
        20'd659144, 20'd667846, 20'd676476, 20'd685036, 20'd693527, 20'd701949, 20'd710304, 20'd718593,
        20'd726817
    };

    // Every step lies between 8192 and 16383, so its bit 13 is always set and only the low 13 bits are given.
    logic [19:0] base_entry  [64];
    logic [12:0] slope_entry [64];

    for (genvar entry = 0; entry < 64; entry++) begin : gen_entry
        assign base_entry[entry]  = LN_TABLE[entry];
        assign slope_entry[entry] = 13'(LN_TABLE[entry + 1] - LN_TABLE[entry]);
    end

    assign base  = base_entry[index];
    assign slope = slope_entry[index];

endmodule
