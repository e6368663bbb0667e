// Tester side of a scan shift: streams into every chain, checks what comes out
module scan_shift_driver #(
    parameter int CHAINS = 4,
    parameter realtime PERIOD = 50ns
) (
    output logic              clk,
    output logic              test_mode,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    logic [16:0] table_word [CHAINS];
    int length [CHAINS];
    bit inverted [CHAINS];
    int longest;
    int segment;
    int cycles;

    // Bit t of chain c: 0011 repeated, then zeros with a single one whose place depends on the chain,
    // so that the whole chain holds zeros at once and a swapped chain shows.
    function automatic logic stream(int c, int t);
        if (t >= segment && t < 2 * segment) return t == segment + 8 + c;
        return (t + c) % 4 >= 2;
    endfunction

    int errors [CHAINS];
    int measured [CHAINS];
    int zeros [CHAINS];

    initial begin
        string table_file;
        int bypass;
        if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "no +chains=FILE");
        for (int c = 0; c < CHAINS; c++) table_word[c] = 'x;
        // length | inversion << 16 of each chain
        $readmemh(table_file, table_word);
        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if ($isunknown(table_word[c])) $fatal(1, "%s has no entry for chain %0d", table_file, c);
            length[c] = table_word[c][15:0];
            inverted[c] = table_word[c][16];
            longest = length[c] > longest ? length[c] : longest;
        end
        segment = longest + CHAINS + 40;
        cycles = 3 * segment + longest;
        test_mode = $value$plusargs("test_mode=%d", bypass) ? bypass[0] : 1'b1;
        $display("shifting %0d chains, longest %0d, %0d cycles of %0.1f ns, test_mode %b", CHAINS, longest, cycles, PERIOD / 1ns, test_mode);

        clk = 1'b0;
        for (int c = 0; c < CHAINS; c++) begin
            errors[c] = 0;
            measured[c] = -1;
            zeros[c] = 0;
        end

        // bit k goes in before rising edge k + 1; after edge n the output holds bit n - length
        for (int n = 1; n <= cycles; n++) begin
            for (int c = 0; c < CHAINS; c++) scan_in[c] = stream(c, n - 1);
            #(PERIOD / 2) clk = 1'b1;
            #(PERIOD / 4);
            for (int c = 0; c < CHAINS; c++) begin
                logic seen;
                seen = scan_out[c] ^ inverted[c];
                if (n >= length[c] && seen !== stream(c, n - length[c])) begin
                    if (errors[c] < 3)
                        $display("chain %0d: after %0d shifts scan_out is %b, expected %b", c, n, scan_out[c],
                                 stream(c, n - length[c]) ^ inverted[c]);
                    errors[c]++;
                end
                if (seen === 1'b1 && zeros[c] >= 6 && measured[c] < 0 && n > segment)
                    measured[c] = n - (segment + 8 + c);
                zeros[c] = seen === 1'b0 ? zeros[c] + 1 : 0;
            end
            #(PERIOD / 4) clk = 1'b0;
        end

        begin
            int intact;
            int total;
            intact = 0;
            total = 0;
            for (int c = 0; c < CHAINS; c++) begin
                $display("chain %0d: traced %0d, shifted %0d, %0d bit errors", c, length[c], measured[c], errors[c]);
                if (errors[c] == 0 && measured[c] == length[c]) intact++;
                total += errors[c];
            end
            $display("FIGURE scan_shift_chains_intact %0d of %0d", intact, CHAINS);
            $display("FIGURE scan_shift_bit_errors %0d", total);
            if (intact != CHAINS) $error("SCAN SHIFT FAIL");
            else $display("SCAN SHIFT PASS");
        end
        $finish;
    end

endmodule
