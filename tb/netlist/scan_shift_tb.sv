// Netlist scan shift through every chain
`timescale 1ns/1ps

// Shift both clocks at 25 MHz, in phase
`define DET_PERIOD_NS 40.0
`define BUS_PERIOD_NS 40.0
`define BUS_OFFSET_NS 0.0

module scan_shift_tb;

    `include "harness.svh"

    localparam int CHAINS = 10;
    localparam int CHECK_BITS = 64;
    localparam int MAX_SHIFTS = 40000;

    int chain_length [0:CHAINS-1];
    bit pattern [0:CHAINS-1][1:MAX_SHIFTS];
    int checked [0:CHAINS-1];
    int wrong [0:CHAINS-1];
    int unknown [0:CHAINS-1];

    // Read each chain's length, as the scan stage wrote it
    task automatic read_lengths(output int shifts);
        int length;
        shifts = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length = 0;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length < 1) begin
                fail($sformatf("no length for chain %0d", chain));
                finish_run();
            end
            chain_length[chain] = length;
            if (chain_length[chain] > shifts) begin
                shifts = chain_length[chain];
            end
        end
        shifts = shifts + CHECK_BITS;
        if (shifts > MAX_SHIFTS) begin
            fail($sformatf("%0d shifts needed, the bench holds %0d", shifts, MAX_SHIFTS));
            finish_run();
        end
    endtask

    // Make a pseudo-random pattern for each chain
    task automatic make_patterns(input int shifts);
        logic [31:0] state;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h2545_F491 ^ (32'h9E37_79B9 * (chain + 1));
            for (int shift = 1; shift <= shifts; shift++) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                pattern[chain][shift] = state[7];
            end
        end
    endtask

    initial begin : main
        int shifts;
        test_name = "scan";
        cycle_limit = MAX_SHIFTS + 200;
        read_lengths(shifts);
        make_patterns(shifts);
        for (int chain = 0; chain < CHAINS; chain++) begin
            note($sformatf("chain %0d: %0d flops", chain, chain_length[chain]));
        end

        // Reset in function, then enter shift
        reset_both();
        @(negedge det_clk);
        test_mode = 1'b1;
        scan_en = 1'b1;
        repeat (2) @(negedge det_clk);
        if (pwr_en !== 1'b1) begin
            fail("pwr_en low in test_mode");
        end
        note($sformatf("shifting %0d cycles at %.1f ns", shifts, det_period_ns));

        // Bit k enters before rising edge k and shows at scan_out before edge k + length
        for (int shift = 1; shift <= shifts; shift++) begin
            @(negedge det_clk);
            #1.0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (shift > chain_length[chain]) begin
                    checked[chain] = checked[chain] + 1;
                    if (`UNKNOWN(scan_out[chain])) begin
                        unknown[chain] = unknown[chain] + 1;
                        if (unknown[chain] <= 2) begin
                            fail($sformatf("chain %0d: scan_out unknown at shift %0d", chain, shift));
                        end
                    end else if (scan_out[chain] !== pattern[chain][shift - chain_length[chain]]) begin
                        wrong[chain] = wrong[chain] + 1;
                        if (wrong[chain] <= 2) begin
                            fail($sformatf("chain %0d: scan_out %b at shift %0d, bit %0d was %b", chain, scan_out[chain], shift,
                                           shift - chain_length[chain], pattern[chain][shift - chain_length[chain]]));
                        end
                    end
                end
                scan_in[chain] = pattern[chain][shift];
            end
            if (shift % 1000 == 0) begin
                note($sformatf("%0d shifts", shift));
            end
        end

        // Report each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            note($sformatf("chain %0d: length %0d, %0d bits compared, %0d wrong, %0d unknown", chain, chain_length[chain],
                           checked[chain], wrong[chain], unknown[chain]));
        end
        test_mode = 1'b0;
        scan_en = 1'b0;
        finish_run();
    end

endmodule
