// Netlist memory BIST
`timescale 1ns/1ps

module mbist_tb;

    // Icarus takes a package variable as a target only once it is imported
    import memory_faults::*;

    `include "harness.svh"

    // MBIST_RESULT bits of each macro type
    localparam logic [31:0] RESULT_SP512X64 = 32'h000F;
    localparam logic [31:0] RESULT_SP512X32 = 32'h0030;
    localparam logic [31:0] RESULT_TP256X32 = 32'h7FC0;

    // Run March C- through CMD and check the result once MBIST_END is set
    task automatic run_mbist(input logic [31:0] expected, input string what);
        longint started;
        logic [31:0] result;
        note(what);
        reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
        reg_write(ADDR_CMD, CMD_MBIST);
        wait_status(STATUS_MBIST_RUN, STATUS_MBIST_RUN, 40, {what, ": start"});
        started = cycle;
        wait_status(STATUS_MBIST_RUN, 0, 8000, {what, ": end"});
        note($sformatf("March C- ran about %0d cycles", cycle - started));
        wait_irq(IRQ_MBIST_END, 20, {what, ": MBIST_END"});
        reg_check(ADDR_STATUS, STATE_ON | STATUS_MBIST_DONE | ((expected != 0) ? STATUS_MBIST_FAIL : 0),
                  STATUS_STATE | STATUS_MBIST_RUN | STATUS_MBIST_DONE | STATUS_MBIST_FAIL, what);
        reg_read(ADDR_MBIST_RESULT, result);
        note($sformatf("MBIST_RESULT 0x%04x, expected 0x%04x", result, expected));
        if (result !== expected) begin
            fail($sformatf("%s: MBIST_RESULT 0x%08x, expected 0x%08x", what, result, expected));
        end
    endtask

    initial begin : main
        test_name = "mbist";
        cycle_limit = 16000;
        reset_both();
        power_up();
        run_mbist(0, "March C- with no fault");

        // Stick bit 0 at 1 in every two-port macro and at 0 in every sample macro
        tp256x32_stuck_at_one = 1'b1;
        sp512x64_stuck_at_zero = 1'b1;
        run_mbist(RESULT_TP256X32 | RESULT_SP512X64, "March C- with bit 0 stuck at 1 in BM and B, stuck at 0 in SMP");
        finish_run();
    end

endmodule
