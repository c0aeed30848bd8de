// Netlist power cycle with the switched domain unknown while off
`timescale 1ns/1ps

module power_cycle_tb;

    `include "harness.svh"
    `include "case_data.svh"
    `include "switched_domain.svh"
    `include "always_on_flops.svh"

    // Beats of the first block, which power-down drops
    localparam int DROPPED_BEATS = 600;

    // Cycles the domain stays off
    localparam int OFF_CYCLES = 200;

    // Switched rail, which follows pwr_good
    // While the rail is off, every net that a switched cell drives is forced unknown. When it returns,
    // every switched flop, latch and macro word starts unknown, or at 0 where its reset is held.
    bit rail_on = 1'b0;
    logic notifier_level = 1'b0;
    int rail_offs = 0;

    task automatic rail_off();
        force_switched_unknown();
        notifier_level = !notifier_level;
        clear_switched_state(notifier_level);
        rail_on = 1'b0;
        rail_offs = rail_offs + 1;
        note($sformatf("switched rail off: %0d nets forced unknown, %0d flops and latches and %0d macros cleared to unknown",
                       SWITCHED_NETS, SWITCHED_SEQUENTIAL, SWITCHED_MACROS));
    endtask

    task automatic rail_up();
        notifier_level = !notifier_level;
        clear_switched_state(notifier_level);
        release_switched();
        rail_on = 1'b1;
        note("switched rail on: forces released, state unknown");
    endtask

    always @(pwr_good) begin
        if (pwr_good === 1'b1 && !rail_on) begin
            rail_up();
        end else if (pwr_good !== 1'b1 && rail_on) begin
            rail_off();
        end
    end

    // Unknown monitors, armed after reset
    // Each output and each flop is reported once, with the time it first turned unknown.
    bit armed = 1'b0;
    int output_events = 0;
    int flop_events = 0;
    bit flop_reported [0:ALWAYS_ON_FLOPS-1];

    task automatic check_outputs_known(input string when);
        if (`UNKNOWN(outputs)) begin
            output_events = output_events + 1;
            report_unknown_outputs($sformatf("%s, rail %0s", when, rail_on ? "on" : "off"));
        end
    endtask

    task automatic check_flops_known(input string when);
        if (`UNKNOWN(always_on_q)) begin
            flop_events = flop_events + 1;
            for (int index = 0; index < ALWAYS_ON_FLOPS; index++) begin
                if (`UNKNOWN(always_on_q[index]) && !flop_reported[index]) begin
                    flop_reported[index] = 1'b1;
                    fail($sformatf("%s, rail %0s: always-on flop %s unknown", when, rail_on ? "on" : "off", always_on_name(index)));
                end
            end
        end
    endtask

    always @(outputs) begin
        if (armed) begin
            check_outputs_known("output change");
        end
    end

    always @(always_on_q) begin
        if (armed) begin
            check_flops_known("flop change");
        end
    end

    // Sample source and extrinsic sink
    bit sending = 1'b0;
    int sample_index = 0;
    int sample_end = 0;
    bit expecting = 1'b0;
    int extrinsic_index = 0;
    int mismatches = 0;
    int stray_beats = 0;

    task automatic take_extrinsic();
        logic [11:0] expected;
        if (!expecting || extrinsic_index >= EXTRINSIC_BEATS) begin
            stray_beats = stray_beats + 1;
            if (stray_beats <= 3) begin
                fail($sformatf("extrinsic beat 0x%03x with no pass expected", ext_data));
            end
            return;
        end
        expected = first_pass_beat(extrinsic_index);
        if (ext_data !== expected || ext_first !== (extrinsic_index == 0) || ext_last !== (extrinsic_index == EXTRINSIC_BEATS - 1)) begin
            mismatches = mismatches + 1;
            if (mismatches <= 5) begin
                fail($sformatf("pass 1 beat %0d: ext_data 0x%03x first %b last %b, model 0x%03x", extrinsic_index, ext_data,
                               ext_first, ext_last, expected));
            end
        end
        extrinsic_index = extrinsic_index + 1;
        if (extrinsic_index % 256 == 0) begin
            note($sformatf("%0d extrinsic beats of pass 1 taken", extrinsic_index));
        end
    endtask

    // Drive after each falling det_clk edge, decide the beats of the next rising edge
    always @(negedge det_clk) begin
        logic [35:0] beat;
        #0.1;
        if (sending && sample_index < sample_end) begin
            beat = sample_beat(sample_index);
            smp_valid = 1'b1;
            smp_head = beat[32];
            smp_data = beat[31:0];
        end else begin
            smp_valid = 1'b0;
        end
        #0.4;
        if (smp_valid && smp_ready === 1'b1) begin
            if (!rail_on || (!expecting && sample_index >= DROPPED_BEATS)) begin
                fail("sample beat taken while it should be held");
            end
            sample_index = sample_index + 1;
        end
        if (apr_valid && apr_ready === 1'b1) begin
            fail("a-priori beat taken while the domain is off");
        end
        if (ext_valid === 1'b1 && ext_ready) begin
            take_extrinsic();
        end
    end

    task automatic wait_samples(input int limit);
        longint deadline;
        deadline = cycle + limit;
        while (sample_index < sample_end) begin
            @(negedge det_clk);
            if (cycle > deadline) begin
                fail($sformatf("only %0d of %0d sample beats taken", sample_index, sample_end));
                finish_run();
            end
        end
    endtask

    initial begin : main
        longint started;
        test_name = "power";
        cycle_limit = 12000;
        rail_off();
        load_case();
        ext_ready = 1'b1;
        reset_both();

        // Arm the monitors once the resets have settled
        repeat (4) @(negedge det_clk);
        armed = 1'b1;
        check_outputs_known("after reset");
        check_flops_known("after reset");
        note($sformatf("monitoring %0d outputs and %0d always-on flops", $bits(outputs), ALWAYS_ON_FLOPS));

        // First power-up, and part of a block that power-down drops
        if (case_shift != 11) begin
            reg_write(ADDR_CFG_DET, case_shift);
        end
        power_up();
        sample_index = 0;
        sample_end = DROPPED_BEATS;
        sending = 1'b1;
        wait_samples(4000);
        sending = 1'b0;
        note($sformatf("%0d sample beats taken", sample_index));
        power_down();

        // Check that the forcing holds while off
        wait (rail_offs == 2);
        repeat (2) @(negedge det_clk);
        if (switched_probe !== {SWITCHED_PROBES{1'bx}}) begin
            fail($sformatf("switched nets not unknown while off (probe %b)", switched_probe));
        end

        // Stay off with valid held on both inputs and the bus busy
        note($sformatf("off for %0d cycles with smp_valid and apr_valid high", OFF_CYCLES));
        started = cycle;
        sample_index = 0;
        sample_end = SAMPLE_BEATS;
        sending = 1'b1;
        apr_valid = 1'b1;
        apr_first = 1'b1;
        apr_data = 24'h5A_A5C3;
        reg_check(ADDR_STATUS, 0, STATUS_STATE, "STATUS while off");
        reg_write(ADDR_CFG_DET, case_shift);
        wait_status(STATUS_CFG_PENDING, 0, 40, "configuration load while off");
        while (cycle < started + OFF_CYCLES) begin
            reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID while off");
            reg_check(ADDR_MBIST_RESULT, 0, 32'hFFFF_FFFF, "MBIST_RESULT while off");
            reg_check(ADDR_BLOCK_COUNT, 0, 32'h0000_FFFF, "BLOCK_COUNT while off");
        end
        apr_valid = 1'b0;
        apr_first = 1'b0;

        // Power up with the header beat held, and check pass 1 against the model
        expecting = 1'b1;
        power_up();
        wait_samples(4000);
        note("block sent, waiting for pass 1");
        started = cycle;
        while (extrinsic_index < EXTRINSIC_BEATS) begin
            @(negedge det_clk);
            if (cycle > started + 2000) begin
                fail($sformatf("pass 1: only %0d of %0d extrinsic beats", extrinsic_index, EXTRINSIC_BEATS));
                finish_run();
            end
        end
        note($sformatf("pass 1 ended %0d cycles after the last sample beat", cycle - started));
        repeat (50) @(negedge det_clk);
        check_outputs_known("end");
        check_flops_known("end");
        if (unknown_outputs() != 0) begin
            note($sformatf("still unknown at the end: %s", output_names(unknown_outputs())));
        end
        note($sformatf("pass 1: %0d beats, %0d differ from the model", extrinsic_index, mismatches));
        note($sformatf("unknowns: %0d output changes with an unknown output {%s}, %0d flop changes with an unknown always-on flop",
                       output_events, output_names(unknown_seen), flop_events));
        finish_run();
    end

endmodule
