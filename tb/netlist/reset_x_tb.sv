// Netlist reset check
`timescale 1ns/1ps

module reset_x_tb;

    `include "harness.svh"

    // Sample every output before each det_clk edge
    task automatic check_outputs(input int cycles, input string phase);
        int unknown_cycles;
        int control_cycles;
        logic [62:0] unknown;
        unknown_cycles = 0;
        control_cycles = 0;
        repeat (cycles) begin
            @(negedge det_clk);
            #0.5;
            unknown = unknown_outputs();
            if (unknown != 0) begin
                unknown_cycles = unknown_cycles + 1;
                control_cycles = control_cycles + ((unknown & CONTROL_OUTPUTS) != 0);
                report_unknown_outputs(phase);
            end
        end
        note($sformatf("%s: %0d cycles, %0d with an unknown output, %0d with an unknown control output", phase, cycles,
                       unknown_cycles, control_cycles));
    endtask

    // Check hreadyout and irq, which the interface fixes in bus reset
    task automatic check_bus_reset(input string phase);
        if (hreadyout !== 1'b1 || irq !== 1'b0) begin
            fail($sformatf("%s: hreadyout %b and irq %b in bus reset", phase, hreadyout, irq));
        end
    endtask

    // Read every register, which must be known and at its reset value
    // The power state must read off, and the other STATUS bits only follow crossings.
    task automatic check_registers(input string phase);
        reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {"ID ", phase});
        reg_check(ADDR_CMD, 0, 32'hFFFF_FFFF, {"CMD ", phase});
        reg_check(ADDR_STATUS, 0, STATUS_STATE, {"STATUS ", phase});
        reg_check(ADDR_IRQ_STATUS, 0, 32'hFFFF_FFFF, {"IRQ_STATUS ", phase});
        reg_check(12'h010, 0, 32'hFFFF_FFFF, {"IRQ_ENABLE ", phase});
        reg_check(ADDR_CFG_DET, 32'h0000_000B, 32'hFFFF_FFFF, {"CFG_DET ", phase});
        reg_check(12'h018, 32'h0400_0040, 32'hFFFF_FFFF, {"CFG_PWR ", phase});
        reg_check(ADDR_BLOCK_COUNT, 0, 32'hFFFF_FFFF, {"BLOCK_COUNT ", phase});
        reg_check(ADDR_MBIST_RESULT, 0, 32'hFFFF_FFFF, {"MBIST_RESULT ", phase});
    endtask

    initial begin : main
        test_name = "reset";
        cycle_limit = 3000;
        note("both resets with every input defined");
        repeat (4) @(negedge det_clk);
        check_outputs(8, "in both resets");
        check_bus_reset("in both resets");
        reset_both();
        check_outputs(64, "after both resets");
        reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after reset");
        reg_check(ADDR_STATUS, 0, 32'h0FF, "STATUS after reset");

        // Pulse the detector reset alone
        note("det_rst_n alone");
        @(posedge det_clk);
        #1.3;
        det_rst_n = 1'b0;
        check_outputs(6, "in det_rst_n");
        #0.05;
        det_rst_n = 1'b1;
        check_outputs(64, "after det_rst_n");
        check_registers("after det_rst_n");

        // Pulse the bus reset alone
        note("hresetn alone");
        @(posedge hclk);
        #2.1;
        hresetn = 1'b0;
        check_outputs(8, "in hresetn");
        check_bus_reset("in hresetn");
        @(negedge hclk);
        #0.05;
        hresetn = 1'b1;
        check_outputs(64, "after hresetn");
        check_registers("after hresetn");

        // Power up, with the switched outputs behind open clamps
        power_up();
        check_outputs(64, "after power-up");
        reg_check(ADDR_STATUS, STATE_ON | STATUS_PWR_GOOD, 32'h1FF, "STATUS when on");
        finish_run();
    end

endmodule
