// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int PERIOD = 40;
    // Cycles compared after the longest chain has filled. A lag that matches this many
    // pseudo-random bits is taken as the chain's length.
    localparam int WINDOW = 256;

    `include "chain_lengths.svh"

    logic              sclk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    always #(PERIOD / 2) sclk = ~sclk;

    // Both roots select sclk, the regional gates are forced on and both resets are held off
    phb_buffer dut (
        .hclk          (1'b0),
        .pclk          (1'b0),
        .sclk          (sclk),
        .hreset_n      (1'b1),
        .preset_n      (1'b1),
        .scan_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    localparam int CYCLES = LONGEST + WINDOW;

    logic [31:0]       lfsr [CHAINS];
    logic [CHAINS-1:0] stimulus [CYCLES];
    logic [CHAINS-1:0] response [CYCLES];

    // Shift
    // scan_in changes and scan_out is sampled at the falling edge, so a bit driven at falling
    // edge t leaves a chain of n flops at falling edge t + n.
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
        end

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge sclk);
            response[cycle] = scan_out;
            for (int chain = 0; chain < CHAINS; chain++) begin
                lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h04c1_1db7 : 32'h0);
                stimulus[cycle][chain] = lfsr[chain][0];
            end
            scan_in = stimulus[cycle];
        end
        check;
        $finish;
    end

    // Lengths
    task automatic check;
        int failures;
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int measured;
            int unknown;
            int errors;
            measured = -1;
            for (int lag = 0; lag <= CYCLES - WINDOW && measured < 0; lag++) begin
                bit match;
                match = 1'b1;
                for (int cycle = lag; cycle < CYCLES && match; cycle++) begin
                    match = response[cycle][chain] === stimulus[cycle - lag][chain];
                end
                if (match) measured = lag;
            end
            unknown = 0;
            errors = 0;
            for (int cycle = expected_length(chain); cycle < CYCLES; cycle++) begin
                if (response[cycle][chain] !== 1'b0 && response[cycle][chain] !== 1'b1) begin
                    unknown++;
                end else if (response[cycle][chain] !== stimulus[cycle - expected_length(chain)][chain]) begin
                    errors++;
                end
            end
            if (measured != expected_length(chain) || unknown != 0 || errors != 0) failures++;
            $display("chain %0d  expected %0d  measured %0d  unknown %0d  wrong %0d  %s", chain,
                expected_length(chain), measured, unknown, errors,
                measured == expected_length(chain) && unknown == 0 && errors == 0 ? "ok" : "FAIL");
        end
        $display("scan shift: %0d cycles, %s", CYCLES, failures == 0 ? "PASS" : "FAIL");
    endtask

endmodule
