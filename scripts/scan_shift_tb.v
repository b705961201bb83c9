`timescale 1ns / 1ps
module scan_shift_tb;

`include "scan_dut.vh"

localparam PATTERN = 2 * LONGEST;
localparam CYCLES = PATTERN + LONGEST + 2;

reg [23:0] chain_table [0:CHAINS-1];
reg pattern [0:CHAINS*PATTERN-1];
integer length [0:CHAINS-1];
reg inverted [0:CHAINS-1];
integer mismatches [0:CHAINS-1];
integer first_mismatch [0:CHAINS-1];
integer checked [0:CHAINS-1];
reg [31:0] lfsr;
reg expected;
integer chain;
integer bit_index;
integer cycle;
integer failed;

initial begin
    $readmemh("chains.hex", chain_table);

    // pattern from a 32-bit Galois LFSR, its own seed per chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length[chain] = chain_table[chain][23:4];
        inverted[chain] = chain_table[chain][0];
        mismatches[chain] = 0;
        first_mismatch[chain] = -1;
        checked[chain] = 0;
        lfsr = 32'h1d872b41 ^ (chain * 32'h9e3779b9);
        if (lfsr == 0)
            lfsr = 1;
        for (bit_index = 0; bit_index < PATTERN; bit_index = bit_index + 1) begin
            pattern[chain * PATTERN + bit_index] = lfsr[0];
            lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h80200003 : lfsr >> 1;
        end
    end

    // sample before each rising edge, then present the next bit
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
        #1;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            bit_index = cycle - length[chain];
            if (bit_index >= 0 && bit_index < PATTERN) begin
                expected = pattern[chain * PATTERN + bit_index] ^ inverted[chain];
                checked[chain] = checked[chain] + 1;
                if (scan_out[chain] !== expected) begin
                    if (first_mismatch[chain] < 0)
                        first_mismatch[chain] = bit_index;
                    mismatches[chain] = mismatches[chain] + 1;
                end
            end
            scan_in[chain] = cycle < PATTERN ? pattern[chain * PATTERN + cycle] : 1'b0;
        end
        #4 tester_clk = 1'b1;
        #5 tester_clk = 1'b0;
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (mismatches[chain] != 0 || checked[chain] != PATTERN) begin
            failed = failed + 1;
            $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at bit %0d", chain, length[chain],
                     mismatches[chain], checked[chain], first_mismatch[chain]);
        end else begin
            if (inverted[chain])
                $display("chain %0d: %0d flops, %0d bits through, inverted", chain, length[chain], checked[chain]);
            else
                $display("chain %0d: %0d flops, %0d bits through", chain, length[chain], checked[chain]);
        end
    end
    if (failed != 0)
        $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else
        $display("SCAN SHIFT PASS: %0d chains, %0d bits each, %0d cycles", CHAINS, PATTERN, CYCLES);
    $finish;
end

endmodule
