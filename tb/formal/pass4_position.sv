// Pass 4 position bound: the row read decode of pass 4 relies on bit 12 of the position staying clear

module pass4_position (
    input logic [2:0]  pass,
    input logic [12:0] position
);

    always_comb begin
        assert (pass <= 3'd4);
        assert (pass != 3'd4 || position <= `PASS4_LAST);
    end

endmodule

bind pass_sequencer pass4_position u_pass4_position (
    .pass     (pass),
    .position (position)
);
