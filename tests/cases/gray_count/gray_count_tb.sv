// Detector reset count harness

`timescale 1ns / 1ps

module gray_count_tb;

    localparam real DET_PERIOD  = 8.333;
    localparam real HCLK_PERIOD = 13.333;
    localparam int  EVENTS      = 240;

    logic        det_clk = 1'b0;
    logic        hclk = 1'b0;
    logic        det_rst_n = 1'b0;
    logic        hresetn = 1'b0;

    wire         hreadyout;
    wire         hresp;
    wire  [31:0] hrdata;
    wire         irq;
    wire         pwr_en;
    wire  [9:0]  scan_out;
    wire         smp_ready;
    wire         apr_ready;
    wire         ext_valid;
    wire         ext_first;
    wire         ext_last;
    wire  [11:0] ext_data;
    wire         core_clk;
    wire         core_rst_n;
    wire         port_en;
    wire         drain_req;
    wire  [3:0]  cfg_bm_shift;
    wire         cfg_ext_clip;
    wire         cfg_upd_req;
    wire         mbist_start;

    integer      seed = 1;

    falcon_aon u_aon (
        .det_clk           (det_clk),
        .det_rst_n         (det_rst_n),
        .hclk              (hclk),
        .hresetn           (hresetn),
        .hsel              (1'b0),
        .haddr             (12'h000),
        .htrans            (2'b00),
        .hwrite            (1'b0),
        .hsize             (3'b010),
        .hwdata            (32'h0000_0000),
        .hready            (1'b1),
        .hreadyout         (hreadyout),
        .hresp             (hresp),
        .hrdata            (hrdata),
        .irq               (irq),
        .pwr_en            (pwr_en),
        .pwr_good          (1'b0),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (2'b00),
        .scan_out          (scan_out),
        .smp_ready         (smp_ready),
        .apr_ready         (apr_ready),
        .ext_valid         (ext_valid),
        .ext_first         (ext_first),
        .ext_last          (ext_last),
        .ext_data          (ext_data),
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .port_en           (port_en),
        .drain_req         (drain_req),
        .cfg_bm_shift      (cfg_bm_shift),
        .cfg_ext_clip      (cfg_ext_clip),
        .cfg_upd_req       (cfg_upd_req),
        .mbist_start       (mbist_start),
        .core_smp_ready    (1'b0),
        .core_apr_ready    (1'b0),
        .core_ext_valid    (1'b0),
        .core_ext_first    (1'b0),
        .core_ext_last     (1'b0),
        .core_ext_data     (12'h000),
        .core_scan_out     (8'h00),
        .core_busy         (1'b0),
        .core_drained      (1'b0),
        .core_ext_held     (1'b0),
        .core_ext_block_end(1'b0),
        .ext_ready         (1'b0),
        .core_frame_err    (1'b0),
        .core_cfg_upd_gnt  (1'b0),
        .core_mbist_busy   (1'b0),
        .core_mbist_done   (1'b0),
        .core_mbist_fail   (15'h0000)
    );

    // Report the first broken rule and stop
    task automatic fail(input string message);
        $display("GRAY COUNT FAIL: %s", message);
        $finish;
    endtask

    // Draw a number from low to high
    function automatic int pick(input int low, input int high);
        pick = low + ({$random(seed)} % (high - low + 1));
    endfunction

    // Wait a number of picoseconds
    task automatic wait_ps(input int picoseconds);
        #(picoseconds / 1000.0);
    endtask

    // Step a count in Gray code
    function automatic logic [1:0] next_gray(input logic [1:0] count);
        next_gray = {count[0], !count[1]};
    endfunction

    // Clocks
    always #(DET_PERIOD / 2) det_clk = !det_clk;


    // Count checks on det_clk
    // Reading at the edge gives the values from before it, so the count read
    // here is the one that the previous edge wrote, under the power-up
    // condition read at that previous edge.
    logic [1:0] epoch_before;
    bit         epoch_known = 1'b0;
    bit         power_up_before = 1'b0;
    bit         clearing = 1'b0;
    realtime    clear_time = 0.0;
    int         steps [0:3];
    int         clears = 0;

    always @(posedge det_clk) begin
        logic [1:0] epoch;
        epoch = u_aon.det_epoch;

        // Allow the next Gray code, or 00 after power-up
        if (epoch_known) begin
            if ($isunknown(epoch)) begin
                fail($sformatf("det_epoch became %b at %0.3f ns", epoch, $realtime));
            end else if (epoch !== epoch_before) begin
                if (power_up_before && epoch === 2'b00) begin
                    clears++;
                end else if (epoch === next_gray(epoch_before)) begin
                    steps[epoch_before]++;
                end else begin
                    fail($sformatf("det_epoch stepped from %b to %b at %0.3f ns, not to the next Gray code",
                                   epoch_before, epoch, $realtime));
                end
            end
        end

        // Record the count and the power-up condition at this edge
        epoch_known = !$isunknown(epoch);
        epoch_before = epoch;
        power_up_before = u_aon.det_power_up === 1'b1;
        if (power_up_before) begin
            clearing = 1'b1;
            clear_time = $realtime;
        end
    end

    // Copy checks on hclk
    // The copy read at an edge is the count that the first stage sampled two
    // edges before. A clear may move both bits, so a jump to 00 stays allowed
    // until the copy reads 00 sampled after the latest power-up edge.
    logic [1:0] seen_before;
    int         seen_edges = 0;
    int         copy_changes = 0;
    realtime    edge_before = 0.0;
    realtime    edge_two_before = 0.0;

    always @(posedge hclk) begin
        logic [1:0] seen;
        seen = u_aon.det_epoch_seen;

        // Allow one bit at a time, or a jump to 00 after power-up
        if (seen_edges > 2) begin
            if ($isunknown(seen)) begin
                fail($sformatf("det_epoch_seen became %b at %0.3f ns", seen, $realtime));
            end else if (seen !== seen_before) begin
                if ($countones(seen ^ seen_before) > 1 && !(clearing && seen === 2'b00)) begin
                    fail($sformatf("det_epoch_seen changed from %b to %b at %0.3f ns, more than one bit",
                                   seen_before, seen, $realtime));
                end
                copy_changes++;
            end
        end

        // End the clear once the copy has caught up with it
        if (seen === 2'b00 && seen_edges > 2 && edge_two_before > clear_time) begin
            clearing = 1'b0;
        end

        seen_edges = $isunknown(seen) ? 0 : seen_edges + 1;
        seen_before = seen;
        edge_two_before = edge_before;
        edge_before = $realtime;
    end

    // Reset sequence
    int detector_resets = 0;
    int bus_resets = 0;
    int power_ups = 0;

    // Assert det_rst_n alone
    task automatic detector_reset(input int length);
        det_rst_n = 1'b0;
        detector_resets++;
        wait_ps(length);
        det_rst_n = 1'b1;
    endtask

    // Release hresetn just after an hclk edge
    // The bus system releases hresetn on hclk, so the release is placed there.
    task automatic bus_release();
        @(posedge hclk);
        wait_ps(pick(100, 2000));
        hresetn = 1'b1;
    endtask

    // Assert hresetn alone
    task automatic bus_reset(input int length);
        hresetn = 1'b0;
        bus_resets++;
        wait_ps(length);
        bus_release();
    endtask

    // Overlap both resets, either one first
    task automatic overlapping_resets();
        if (pick(0, 1) == 0) begin
            det_rst_n = 1'b0;
            detector_resets++;
            wait_ps(pick(1000, 60000));
            hresetn = 1'b0;
            bus_resets++;
            wait_ps(pick(1000, 80000));
            if (pick(0, 1) == 0) begin
                det_rst_n = 1'b1;
                wait_ps(pick(0, 40000));
                bus_release();
            end else begin
                bus_release();
                wait_ps(pick(0, 40000));
                det_rst_n = 1'b1;
            end
        end else begin
            hresetn = 1'b0;
            bus_resets++;
            wait_ps(pick(1000, 60000));
            det_rst_n = 1'b0;
            detector_resets++;
            wait_ps(pick(1000, 80000));
            if (pick(0, 1) == 0) begin
                det_rst_n = 1'b1;
                wait_ps(pick(0, 40000));
                bus_release();
            end else begin
                bus_release();
                wait_ps(pick(0, 40000));
                det_rst_n = 1'b1;
            end
        end
    endtask

    // Assert both resets at once
    task automatic power_up(input int length);
        det_rst_n = 1'b0;
        hresetn = 1'b0;
        detector_resets++;
        bus_resets++;
        power_ups++;
        wait_ps(length);
        det_rst_n = 1'b1;
        bus_release();
    endtask

    initial begin
        int kind;
        int pulses;

        // Take the seed, then start hclk at a random phase
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        $display("gray count: seed %0d, %0d reset events", seed, EVENTS);
        fork
            begin
                wait_ps(pick(0, 13333));
                forever #(HCLK_PERIOD / 2) hclk = !hclk;
            end
        join_none

        // Start from power-up
        power_ups++;
        wait_ps(pick(200000, 300000));
        det_rst_n = 1'b1;
        bus_release();

        for (int event_number = 1; event_number <= EVENTS; event_number++) begin
            wait_ps(pick(0, 400000));
            kind = pick(0, 99);
            if (kind < 20) begin
                detector_reset(pick(500, 6000));
            end else if (kind < 40) begin
                detector_reset(pick(6000, 300000));
            end else if (kind < 55) begin
                // Send pulses back to back
                pulses = pick(2, 5);
                for (int pulse = 0; pulse < pulses; pulse++) begin
                    detector_reset(pick(500, 40000));
                    wait_ps(pick(500, 30000));
                end
            end else if (kind < 70) begin
                bus_reset(pick(1000, 200000));
            end else if (kind < 85) begin
                overlapping_resets();
            end else begin
                power_up(pick(30000, 400000));
            end

            if (event_number % 40 == 0) begin
                $display("gray count: event %0d at %0.1f us, %0d detector resets, %0d bus resets, %0d power-ups",
                         event_number, $realtime / 1000.0, detector_resets, bus_resets, power_ups);
                $display("gray count:   steps 00>01 %0d, 01>11 %0d, 11>10 %0d, 10>00 %0d, clears %0d, copy changes %0d",
                         steps[0], steps[1], steps[3], steps[2], clears, copy_changes);
            end
        end

        // Let the copy settle
        repeat (6) @(posedge hclk);
        if (u_aon.det_epoch_seen !== u_aon.det_epoch) begin
            fail($sformatf("det_epoch_seen reads %b after the resets, det_epoch %b",
                           u_aon.det_epoch_seen, u_aon.det_epoch));
        end

        // Require every step and several clears
        if (steps[0] == 0 || steps[1] == 0 || steps[3] == 0 || steps[2] == 0) begin
            fail($sformatf("not every Gray step was seen (00>01 %0d, 01>11 %0d, 11>10 %0d, 10>00 %0d)",
                           steps[0], steps[1], steps[3], steps[2]));
        end
        if (clears < 3) begin
            fail($sformatf("only %0d power-up clears from a nonzero count were seen", clears));
        end
        if (copy_changes < 20) begin
            fail($sformatf("the copy changed only %0d times", copy_changes));
        end
        $display("gray count: %0d detector resets, %0d bus resets, %0d power-ups, %0d Gray steps, %0d clears",
                 detector_resets, bus_resets, power_ups, steps[0] + steps[1] + steps[2] + steps[3], clears);
        $display("GRAY COUNT PASS");
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #1000000;
        fail("no end within 1 ms");
    end

endmodule
