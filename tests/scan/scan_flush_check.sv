// Scan shift flush: drives every scan input and checks each scan output against its chain's length and parity
//
// Each chain's bit stream is 0011 repeated, with a marker bit inverted at the triangular numbers offset by five
// positions a chain. The gaps between markers grow, so no shifted copy of a stream matches it, and a chain that is
// one flop longer or shorter, or wired to another chain's input, fails. Lengths and parities come from plusargs
// (+lengthK, +parityK) that the chain tracer writes from the netlist.
module scan_flush_check #(
    parameter int CHAINS = 1
) (
    output logic              clock,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    localparam int REPORT_LIMIT = 8;
    localparam int MARGIN = 256;

    real period_ns;
    int  length [CHAINS];
    int  parity [CHAINS];
    int  checked [CHAINS];
    int  mismatches [CHAINS];
    int  unknowns [CHAINS];
    int  shifts;
    int  longest;
    int  chain_count;
    int  step;
    int  triangle;
    bit  failed;

    bit  marker [];

    function automatic bit stream_bit(int chain, int position);
        bit base;
        base = position[1];
        if (position - 5 * chain >= 0 && marker[position - 5 * chain]) begin
            base = !base;
        end
        return base;
    endfunction

    initial begin
        clock = 1'b0;
        scan_in = '0;
        failed = 1'b0;
        period_ns = 10.0;
        void'($value$plusargs("scan_period_ns=%f", period_ns));

        // Chain lengths from the netlist
        if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
            $display("BENCH FAIL: +chains must give %0d chains", CHAINS);
            failed = 1'b1;
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string length_arg;
            string parity_arg;
            length_arg = $sformatf("length%0d=%%d", chain);
            parity_arg = $sformatf("parity%0d=%%d", chain);
            length[chain] = 0;
            parity[chain] = -1;
            void'($value$plusargs(length_arg, length[chain]));
            void'($value$plusargs(parity_arg, parity[chain]));
            if (length[chain] <= 0) begin
                $display("BENCH FAIL: chain %0d has length %0d", chain, length[chain]);
                failed = 1'b1;
            end
            if (parity[chain] != 0 && parity[chain] != 1) begin
                $display("BENCH FAIL: chain %0d has no parity", chain);
                failed = 1'b1;
            end
            checked[chain] = 0;
            mismatches[chain] = 0;
            unknowns[chain] = 0;
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        if (failed) begin
            $display("BENCH FAIL");
            $finish;
        end

        // Markers at the triangular numbers
        shifts = 2 * longest + MARGIN;
        marker = new[shifts + 1];
        step = 0;
        triangle = 0;
        while (triangle <= shifts) begin
            marker[triangle] = 1'b1;
            step++;
            triangle += step;
        end

        // Shift: a new bit on every scan input while the clock is low, the outputs read just before the next edge
        for (int shift = 0; shift <= shifts; shift++) begin
            #(period_ns / 4.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (shift >= length[chain]) begin
                    logic expected;
                    expected = stream_bit(chain, shift - length[chain]) ^ parity[chain][0];
                    checked[chain]++;
                    if ($isunknown(scan_out[chain])) begin
                        unknowns[chain]++;
                        if (unknowns[chain] + mismatches[chain] <= REPORT_LIMIT) begin
                            $display("chain %0d: unknown output after %0d shifts", chain, shift);
                        end
                    end else if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        if (unknowns[chain] + mismatches[chain] <= REPORT_LIMIT) begin
                            $display("chain %0d: %b after %0d shifts, expected %b", chain, scan_out[chain], shift,
                                     expected);
                        end
                    end
                end
                scan_in[chain] = stream_bit(chain, shift);
            end
            #(period_ns / 4.0);
            clock = 1'b1;
            #(period_ns / 2.0);
            clock = 1'b0;
        end

        // Verdict
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: length %0d, parity %0d, %0d bits checked, %0d mismatches, %0d unknown", chain,
                     length[chain], parity[chain], checked[chain], mismatches[chain], unknowns[chain]);
            if (mismatches[chain] != 0 || unknowns[chain] != 0 || checked[chain] < length[chain] + MARGIN) begin
                failed = 1'b1;
            end
        end
        $display("%0d shifts at %0.1f ns", shifts, period_ns);
        if (failed) begin
            $display("BENCH FAIL");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
