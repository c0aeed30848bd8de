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

    // Cycles a pass may take from the end of the one before
    localparam int PASS_TIMEOUT = 2000;

    // EXT_CLIP field of CFG_DET
    localparam logic [31:0] CFG_DET_EXT_CLIP = 32'h10;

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

    // Registers without a reset that nothing reads before their first load
    // The crossings' hold registers and the status snapshot are unknown from
    // power-up until they first load, and must stay known from then on.
    bit load_first [0:ALWAYS_ON_FLOPS-1];
    bit loaded [0:ALWAYS_ON_FLOPS-1];

    function automatic bit names_part(input string name, input string part);
        for (int start = 0; start + part.len() <= name.len(); start++) begin
            if (name.substr(start, start + part.len() - 1) == part) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    initial begin
        for (int index = 0; index < ALWAYS_ON_FLOPS; index++) begin
            load_first[index] = names_part(always_on_name(index), "src_hold") ||
                                names_part(always_on_name(index), "u_pwr_seq.snapshot");
        end
    end

    task automatic check_flops_known(input string when);
        for (int index = 0; index < ALWAYS_ON_FLOPS; index++) begin
            if (!`UNKNOWN(always_on_q[index])) begin
                loaded[index] = 1'b1;
            end
        end
        if (`UNKNOWN(always_on_q)) begin
            flop_events = flop_events + 1;
            for (int index = 0; index < ALWAYS_ON_FLOPS; index++) begin
                if (`UNKNOWN(always_on_q[index]) && !flop_reported[index] && !(load_first[index] && !loaded[index])) begin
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

    // Sample source
    bit sending = 1'b0;
    int sample_index = 0;
    int sample_end = 0;
    longint last_sample = 0;

    // Pass progress
    int passes_done = 0;
    longint pass_start [1:4] = '{0, 0, 0, 0};
    longint pass_end [1:4] = '{0, 0, 0, 0};

    // Extrinsic progress
    bit expecting = 1'b0;
    int extrinsic_pass = 1;
    int extrinsic_index = 0;

    // A-priori source (the LDPC stand-in)
    // Beats of a dropped pass, with apr_first low, wait at the port ahead of pass 2 from the off time on. The
    // ingress must take and discard them once the ports open, ahead of the block's first extrinsic beat, and
    // start the ring at the beat with apr_first high.
    localparam int STALE_BEATS = 3;
    localparam int TURNAROUND = 38;
    int apriori_pass = 0;
    int apriori_index = 0;
    longint apriori_from = 0;
    int stale_taken = 0;
    int apriori_taken [2:4] = '{0, 0, 0};

    // Pick the beat at the port, stale beats first
    function automatic logic [24:0] offered_apriori();
        if (apriori_index < 0) begin
            return {1'b0, apriori_beat(3, 8 + apriori_index)};
        end
        return {apriori_index == 0, apriori_beat(apriori_pass, apriori_index)};
    endfunction

    // Record one a-priori beat
    task automatic take_apriori();
        if (apriori_index < 0 && expecting && (extrinsic_pass > 1 || extrinsic_index > 0)) begin
            fail($sformatf("stale a-priori beat %0d taken after the block's first extrinsic beat", apriori_index));
        end
        if (apriori_index >= 0 && passes_done < apriori_pass - 1) begin
            fail($sformatf("a-priori beat %0d of pass %0d taken before the last extrinsic beat of pass %0d", apriori_index,
                           apriori_pass, apriori_pass - 1));
        end
        if (apriori_index < 0) begin
            stale_taken = stale_taken + 1;
        end else begin
            apriori_taken[apriori_pass] = apriori_taken[apriori_pass] + 1;
            if (apriori_index == 0) begin
                pass_start[apriori_pass] = cycle;
                note($sformatf("pass %0d: first a-priori beat taken, %0d cycles after the last extrinsic beat of pass %0d",
                               apriori_pass, cycle - pass_end[apriori_pass - 1], apriori_pass - 1));
                if (apriori_pass == 2) begin
                    note($sformatf("pass 2: %0d stale beats taken ahead of the one with apr_first", stale_taken));
                end
                if (apriori_pass == 2 && stale_taken != STALE_BEATS) begin
                    fail($sformatf("pass 2 started after %0d of %0d stale a-priori beats", stale_taken, STALE_BEATS));
                end
            end
        end
        apriori_index = apriori_index + 1;
        if (apriori_index == APRIORI_BEATS) begin
            apriori_pass = 0;
        end
    endtask

    // Offer the next pass's beats a turnaround after the last extrinsic beat
    task automatic queue_apriori(input int pass, input longint from);
        apriori_pass = pass;
        apriori_index = 0;
        apriori_from = from;
    endtask

    // Extrinsic sink, checked against the model with EXT_CLIP set on every pass
    int mismatches [1:4] = '{0, 0, 0, 0};
    int stray_beats = 0;

    // Check one extrinsic beat
    task automatic take_extrinsic();
        logic [11:0] expected;
        if (!expecting) begin
            stray_beats = stray_beats + 1;
            if (stray_beats <= 3) begin
                fail($sformatf("extrinsic beat 0x%03x with no pass expected", ext_data));
            end
            return;
        end
        expected = model_beat(extrinsic_pass, extrinsic_index, 1'b1);
        if (ext_data !== expected || ext_first !== (extrinsic_index == 0 && extrinsic_pass == 1) || ext_last !== (extrinsic_index == EXTRINSIC_BEATS - 1)) begin
            mismatches[extrinsic_pass] = mismatches[extrinsic_pass] + 1;
            if (mismatches[extrinsic_pass] <= 5) begin
                fail($sformatf("pass %0d beat %0d: ext_data 0x%03x first %b last %b, model 0x%03x (0x%03x with EXT_CLIP clear)", extrinsic_pass,
                               extrinsic_index, ext_data, ext_first, ext_last, expected, model_beat(extrinsic_pass, extrinsic_index)));
            end
        end
        extrinsic_index = extrinsic_index + 1;
        if (extrinsic_index % 512 == 0 && extrinsic_index < EXTRINSIC_BEATS) begin
            note($sformatf("%0d extrinsic beats of pass %0d taken", extrinsic_index, extrinsic_pass));
        end
        if (extrinsic_index == EXTRINSIC_BEATS) begin
            end_pass();
        end
    endtask

    // Close a pass, and answer with the next pass's a-priori values
    task automatic end_pass();
        pass_end[extrinsic_pass] = cycle;
        passes_done = extrinsic_pass;
        if (extrinsic_pass > 1 && apriori_taken[extrinsic_pass] != APRIORI_BEATS) begin
            fail($sformatf("pass %0d ended after %0d of %0d a-priori beats", extrinsic_pass, apriori_taken[extrinsic_pass],
                           APRIORI_BEATS));
        end
        if (extrinsic_pass == 1) begin
            note($sformatf("pass 1 done, %0d cycles after the last sample beat, %0d of %0d beats differ from the model",
                           cycle - last_sample, mismatches[1], EXTRINSIC_BEATS));
        end else begin
            note($sformatf("pass %0d done, %0d cycles from its first a-priori beat, %0d of %0d beats differ from the model",
                           extrinsic_pass, cycle - pass_start[extrinsic_pass] + 1, mismatches[extrinsic_pass], EXTRINSIC_BEATS));
        end
        if (extrinsic_pass == 4) begin
            expecting = 1'b0;
        end else begin
            if (extrinsic_pass > 1) begin
                queue_apriori(extrinsic_pass + 1, cycle + TURNAROUND);
            end
            extrinsic_pass = extrinsic_pass + 1;
            extrinsic_index = 0;
        end
    endtask

    // Drive after each falling det_clk edge, decide the beats of the next rising edge
    always @(negedge det_clk) begin
        logic [35:0] beat;
        logic [24:0] apriori;
        #0.1;
        if (sending && sample_index < sample_end) begin
            beat = sample_beat(sample_index);
            smp_valid = 1'b1;
            smp_head = beat[32];
            smp_data = beat[31:0];
        end else begin
            smp_valid = 1'b0;
        end
        // Offer the block's own beats only once its first extrinsic beat has been taken
        if (apriori_pass != 0 && (apriori_index < 0 || (extrinsic_pass > 1 || extrinsic_index > 0) && (apriori_index != 0 || cycle >= apriori_from))) begin
            apriori = offered_apriori();
            apr_valid = 1'b1;
            apr_first = apriori[24];
            apr_data = apriori[23:0];
        end else begin
            apr_valid = 1'b0;
            apr_first = 1'b0;
        end
        #0.4;
        if (smp_valid && smp_ready === 1'b1) begin
            if (!rail_on || (!expecting && sample_index >= DROPPED_BEATS)) begin
                fail("sample beat taken while it should be held");
            end
            sample_index = sample_index + 1;
            last_sample = cycle;
        end
        if (apr_valid && apr_ready === 1'b1) begin
            take_apriori();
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
        logic [31:0] block_count;
        int clipped;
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

        // Set EXT_CLIP before the first power-up, and count the beats that it changes
        clipped = 0;
        for (int pass = 1; pass <= 4; pass++) begin
            for (int beat = 0; beat < EXTRINSIC_BEATS; beat++) begin
                clipped = clipped + int'(model_beat(pass, beat, 1'b1) != model_beat(pass, beat));
            end
        end
        note($sformatf("EXT_CLIP set: %0d of %0d beats of the block differ from the model with it clear", clipped, 4 * EXTRINSIC_BEATS));
        if (clipped == 0) begin
            fail("ext_clip.hex equals ext.hex for this block");
        end
        wait_status(STATUS_CFG_PENDING, 0, 40, "configuration reload after reset");
        reg_write(ADDR_CFG_DET, case_shift | CFG_DET_EXT_CLIP);

        // First power-up, and part of a block that power-down drops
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
        note($sformatf("off for %0d cycles with smp_valid and apr_valid high (%0d stale beats, then pass 2)", OFF_CYCLES,
                       STALE_BEATS));
        started = cycle;
        sample_index = 0;
        sample_end = SAMPLE_BEATS;
        sending = 1'b1;
        queue_apriori(2, 0);
        apriori_index = -STALE_BEATS;
        reg_check(ADDR_STATUS, 0, STATUS_STATE, "STATUS while off");
        reg_write(ADDR_CFG_DET, case_shift | CFG_DET_EXT_CLIP);
        wait_status(STATUS_CFG_PENDING, 0, 40, "configuration load while off");
        reg_check(ADDR_CFG_DET, case_shift | CFG_DET_EXT_CLIP, 32'hFFFF_FFFF, "CFG_DET while off");
        while (cycle < started + OFF_CYCLES) begin
            reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID while off");
            reg_check(ADDR_MBIST_RESULT, 0, 32'hFFFF_FFFF, "MBIST_RESULT while off");
            reg_check(ADDR_BLOCK_COUNT, 0, 32'h0000_FFFF, "BLOCK_COUNT while off");
        end

        // Power up with the header beat held, and check all four passes against the model
        expecting = 1'b1;
        power_up();
        wait_samples(4000);
        note("block sent, waiting for pass 1");
        while (passes_done < 4) begin
            @(negedge det_clk);
            if (cycle > ((passes_done == 0) ? last_sample : pass_end[passes_done]) + PASS_TIMEOUT) begin
                fail($sformatf("pass %0d: only %0d of %0d extrinsic beats after %0d cycles", extrinsic_pass, extrinsic_index,
                               EXTRINSIC_BEATS, PASS_TIMEOUT));
                finish_run();
            end
        end

        // Check the idle ports and the block count
        repeat (50) @(negedge det_clk);
        if (apriori_pass != 0) begin
            fail($sformatf("a-priori beat %0d of pass %0d never taken", apriori_index, apriori_pass));
        end
        reg_read(ADDR_BLOCK_COUNT, block_count);
        note($sformatf("BLOCK_COUNT 0x%08x: %0d done, %0d dropped", block_count, block_count[15:0], block_count[31:16]));
        if (block_count[15:0] !== 16'd1) begin
            fail("BLOCK_COUNT does not count the block as done");
        end
        check_outputs_known("end");
        check_flops_known("end");
        if (unknown_outputs() != 0) begin
            note($sformatf("still unknown at the end: %s", output_names(unknown_outputs())));
        end
        for (int pass = 1; pass <= 4; pass++) begin
            note($sformatf("pass %0d: %0d beats, %0d differ from the model with EXT_CLIP set", pass, EXTRINSIC_BEATS, mismatches[pass]));
        end
        note($sformatf("unknowns: %0d output changes with an unknown output {%s}, %0d flop changes with an unknown always-on flop",
                       output_events, output_names(unknown_seen), flop_events));
        finish_run();
    end

endmodule
