// Always-on domain

module falcon_aon (
    input  wire        det_clk,
    input  wire        det_rst_n,
    input  wire        hclk,
    input  wire        hresetn,

    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire        hresp,
    output wire [31:0] hrdata,
    output wire        irq,

    output wire        pwr_en,
    input  wire        pwr_good,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [9:8]  scan_in,
    output wire [9:0]  scan_out,

    output wire        smp_ready,
    output wire        apr_ready,
    output wire        ext_valid,
    output wire        ext_first,
    output wire        ext_last,
    output wire [11:0] ext_data,

    output wire        core_clk,
    output wire        core_rst_n,
    output wire        port_en,
    output wire        drain_req,
    output wire [3:0]  cfg_bm_shift,
    output wire        cfg_ext_clip,
    output wire        cfg_upd_req,
    output wire        mbist_start,

    input  wire        core_smp_ready,
    input  wire        core_apr_ready,
    input  wire        core_ext_valid,
    input  wire        core_ext_first,
    input  wire        core_ext_last,
    input  wire [11:0] core_ext_data,
    input  wire [7:0]  core_scan_out,
    input  wire        core_busy,
    input  wire        core_drained,
    input  wire        core_ext_held,
    input  wire        core_ext_block_end,
    input  wire        ext_ready,
    input  wire        core_frame_err,
    input  wire        core_cfg_upd_gnt,
    input  wire        core_mbist_busy,
    input  wire        core_mbist_done,
    input  wire [14:0] core_mbist_fail
);

    wire        det_reset_n;
    wire        bus_reset_n;
    wire        pwr_good_seen;
    wire        bus_reset_seen_n;
    wire        bus_reset_late_n;
    wire        det_reset_bus_n;
    wire        det_power_up;
    wire        bus_power_up;
    reg         det_reset_q;
    reg  [1:0]  det_epoch;
    wire [1:0]  det_epoch_seen;

    wire [2:0]  command;
    wire        command_load;
    wire        command_idle;
    wire        command_valid;
    wire [2:0]  command_taken;
    wire        command_ready;

    wire [36:0] cfg_data;
    wire        cfg_load;
    wire        cfg_idle;
    wire        cfg_offer;
    wire        cfg_ready;
    wire        cfg_valid;
    wire        cfg_current;
    wire [1:0]  shadow_epoch;
    wire [36:0] shadow;
    wire        shadow_valid;
    wire        shadow_valid_seen;

    wire        status_idle;
    wire [55:0] snapshot;
    wire        status_valid;
    wire [55:0] status_data;
    wire [3:0]  level_status;
    wire [3:0]  level_seen;

    wire        sequencer_pwr_en;
    wire        sequencer_rst_n;
    wire        sequencer_clk_en;
    wire        sequencer_isolate_n;
    wire        isolate_n;

    wire        clamped_busy;
    wire        clamped_drained;
    wire        clamped_ext_held;
    wire        clamped_ext_block_end;
    wire        block_end_taken;
    wire        clamped_frame_err;
    wire        clamped_cfg_upd_gnt;
    wire        clamped_mbist_busy;
    wire        clamped_mbist_done;
    wire [14:0] clamped_mbist_fail;

    // Synchronise the detector reset release
    reset_sync u_det_reset_sync (
        .clk      (det_clk),
        .rst_n_in (det_rst_n),
        .test_mode(test_mode),
        .rst_n_out(det_reset_n)
    );

    // Take the bus reset as it is
    // The bus system releases hresetn on hclk, as AHB-Lite requires, and a
    // synchroniser would lose a transfer in the first cycle after the release.
    assign bus_reset_n = hresetn;

    // Synchronise the rail status
    sync_2ff #(
        .WIDTH      (1),
        .RESET_VALUE(0)
    ) u_pwr_good_sync (
        .clk     (det_clk),
        .rst_n   (det_reset_n),
        .data_in (pwr_good),
        .data_out(pwr_good_seen)
    );

    // Synchronise the bus reset for the event flags
    sync_2ff #(
        .WIDTH      (1),
        .RESET_VALUE(0)
    ) u_bus_reset_sync (
        .clk     (det_clk),
        .rst_n   (1'b1),
        .data_in (bus_reset_n),
        .data_out(bus_reset_seen_n)
    );

    // Synchronise the bus reset for the status handshake
    // The handshake's acknowledge has no reset, so it needs the hold as a
    // synchronous level; the bus registers take hresetn directly.
    sync_2ff #(
        .WIDTH      (1),
        .RESET_VALUE(0)
    ) u_bus_reset_late_sync (
        .clk     (hclk),
        .rst_n   (1'b1),
        .data_in (bus_reset_n),
        .data_out(bus_reset_late_n)
    );

    // Synchronise the detector reset into the bus domain
    sync_2ff #(
        .WIDTH      (1),
        .RESET_VALUE(0)
    ) u_det_reset_bus_sync (
        .clk     (hclk),
        .rst_n   (1'b1),
        .data_in (det_reset_n),
        .data_out(det_reset_bus_n)
    );

    // Detect both resets at once in each domain
    // Both resets asserted together clear the handshakes and the status copy.
    assign det_power_up = !det_reset_n && !bus_reset_seen_n;
    assign bus_power_up = !bus_reset_late_n && !det_reset_bus_n;

    // Count detector resets
    // The two-bit Gray count steps as det_reset_n asserts and clears only with
    // both resets. A configuration load carries the count that the bus side saw
    // when it started, so the sequencer takes as its reload only a load
    // started after the bus side saw the latest detector reset.
    always @(posedge det_clk) begin
        if (det_power_up) begin
            det_reset_q <= 1'b0;
            det_epoch <= 2'b00;
        end else begin
            det_reset_q <= det_reset_n;
            if (det_reset_q && !det_reset_n) begin
                det_epoch <= {det_epoch[0], !det_epoch[1]};
            end
        end
    end

    // Synchronise the reset count into the bus domain
    // One bit changes at a time, so each synchronised value is a count.
    sync_2ff #(
        .WIDTH      (2),
        .RESET_VALUE(0)
    ) u_det_epoch_sync (
        .clk     (hclk),
        .rst_n   (1'b1),
        .data_in (det_epoch),
        .data_out(det_epoch_seen)
    );

    // Bus registers
    ahb_regs u_ahb_regs (
        .hclk             (hclk),
        .rst_n            (bus_reset_n),
        .hsel             (hsel),
        .haddr            (haddr),
        .htrans           (htrans),
        .hwrite           (hwrite),
        .hsize            (hsize),
        .hwdata           (hwdata),
        .hready           (hready),
        .hreadyout        (hreadyout),
        .hresp            (hresp),
        .hrdata           (hrdata),
        .irq              (irq),
        .command          (command),
        .command_load     (command_load),
        .command_idle     (command_idle),
        .cfg_data         (cfg_data),
        .cfg_load         (cfg_load),
        .cfg_idle         (cfg_idle),
        .shadow_valid_seen(shadow_valid_seen),
        .det_reset_seen_n (det_reset_bus_n),
        .status_valid     (status_valid),
        .status_data      (status_data),
        .level_seen       (level_seen)
    );

    // Send commands to the sequencer
    handshake_sync #(
        .WIDTH      (3),
        .RESET_VALUE(0)
    ) u_command_sync (
        .src_clk  (hclk),
        .src_load (command_load),
        .src_data (command),
        .src_idle (command_idle),
        .dst_clk  (det_clk),
        .dst_rst_n(det_reset_n),
        .dst_hold (!det_reset_n),
        .dst_clear(det_power_up),
        .dst_ready(command_ready),
        .dst_offer(),
        .dst_valid(command_valid),
        .dst_data (command_taken)
    );

    // Load the configuration shadow
    // The reset value is the reset count, then the register defaults:
    // EXT_CLIP, DRAIN_COUNT, GOOD_COUNT, BM_SHIFT.
    handshake_sync #(
        .WIDTH      (39),
        .RESET_VALUE({2'b00, 1'b0, 16'h0400, 16'h0040, 4'hb})
    ) u_cfg_sync (
        .src_clk  (hclk),
        .src_load (cfg_load),
        .src_data ({det_epoch_seen, cfg_data}),
        .src_idle (cfg_idle),
        .dst_clk  (det_clk),
        .dst_rst_n(det_reset_n),
        .dst_hold (!det_reset_n),
        .dst_clear(det_power_up),
        .dst_ready(cfg_ready),
        .dst_offer(cfg_offer),
        .dst_valid(cfg_valid),
        .dst_data ({shadow_epoch, shadow})
    );

    // Take as the reload only a load of the current reset count
    // A load started before the latest detector reset still updates the
    // shadow, but leaves it invalid, so the bus side loads the registers again.
    assign cfg_current = cfg_valid && (shadow_epoch == det_epoch);

    // Report a valid shadow to the bus side
    // The synchroniser resets to 1, so that a bus reset alone never starts a load.
    sync_2ff #(
        .WIDTH      (1),
        .RESET_VALUE(1)
    ) u_shadow_valid_sync (
        .clk     (hclk),
        .rst_n   (bus_reset_n),
        .data_in (shadow_valid),
        .data_out(shadow_valid_seen)
    );

    // Send counters, events and power state to the bus side
    // The snapshot register holds the data, and no reset reaches it. The bus
    // side's copy clears only while both resets are asserted, as at power-up,
    // so it survives hresetn alone.
    handshake_sync #(
        .WIDTH      (56),
        .RESET_VALUE(0),
        .HOLD       (0),
        .DATA_RESET (0)
    ) u_status_sync (
        .src_clk  (det_clk),
        .src_load (1'b1),
        .src_data (snapshot),
        .src_idle (status_idle),
        .dst_clk  (hclk),
        .dst_rst_n(bus_reset_n),
        .dst_hold (!bus_reset_late_n),
        .dst_clear(bus_power_up),
        .dst_ready(1'b1),
        .dst_offer(),
        .dst_valid(status_valid),
        .dst_data (status_data)
    );

    // Synchronise status levels
    // No reset, so the levels read their real state in the first cycle after hresetn.
    sync_2ff #(
        .WIDTH      (4),
        .RESET_VALUE(0)
    ) u_level_sync (
        .clk     (hclk),
        .rst_n   (1'b1),
        .data_in (level_status),
        .data_out(level_seen)
    );

    // Power sequencer
    pwr_seq u_pwr_seq (
        .clk          (det_clk),
        .rst_n        (det_reset_n),
        .bus_reset_seen_n(bus_reset_seen_n),
        .pwr_good_seen(pwr_good_seen),
        .command_valid(command_valid),
        .command      (command_taken),
        .command_ready(command_ready),
        .good_count   (shadow[19:4]),
        .drain_count  (shadow[35:20]),
        .cfg_offer    (cfg_offer),
        .cfg_valid    (cfg_current),
        .cfg_ready    (cfg_ready),
        .shadow_valid (shadow_valid),
        .status_idle  (status_idle),
        .snapshot     (snapshot),
        .level_status (level_status),
        .core_busy    (clamped_busy),
        .core_drained (clamped_drained),
        .ext_held     (clamped_ext_held),
        .block_end_taken(block_end_taken),
        .frame_err    (clamped_frame_err),
        .cfg_upd_gnt  (clamped_cfg_upd_gnt),
        .mbist_busy   (clamped_mbist_busy),
        .mbist_done   (clamped_mbist_done),
        .mbist_fail   (clamped_mbist_fail),
        .pwr_en       (sequencer_pwr_en),
        .core_rst_n   (sequencer_rst_n),
        .core_clk_en  (sequencer_clk_en),
        .isolate_n    (sequencer_isolate_n),
        .port_en      (port_en),
        .drain_req    (drain_req),
        .cfg_upd_req  (cfg_upd_req),
        .mbist_start  (mbist_start)
    );

    assign cfg_bm_shift = shadow[3:0];
    assign cfg_ext_clip = shadow[36];

    // Override the sequencer in scan test
    assign pwr_en = sequencer_pwr_en || test_mode;
    assign core_rst_n = test_mode ? det_reset_n : sequencer_rst_n;
    assign isolate_n = sequencer_isolate_n || test_mode;

    // Gate the switched clock
    clock_gate u_core_clock_gate (
        .clk        (det_clk),
        .enable     (sequencer_clk_en),
        .test_enable(test_mode),
        .gated_clk  (core_clk)
    );

    // Clamp the switched outputs to the ports
    iso_clamp #(
        .WIDTH(17)
    ) u_port_clamp (
        .data_in  ({core_ext_data, core_ext_last, core_ext_first,
                    core_ext_valid, core_apr_ready, core_smp_ready}),
        .isolate_n(isolate_n),
        .data_out ({ext_data, ext_last, ext_first,
                    ext_valid, apr_ready, smp_ready})
    );

    // Clamp the switched chain outputs outside scan test
    // The chains end on registers without a reset, so in function mode their
    // outputs would carry unknown values from power-up to the ports.
    iso_clamp #(
        .WIDTH(8)
    ) u_scan_clamp (
        .data_in  (core_scan_out),
        .isolate_n(test_mode),
        .data_out (scan_out[7:0])
    );

    // Clamp the switched status
    iso_clamp #(
        .WIDTH(23)
    ) u_status_clamp (
        .data_in  ({core_mbist_fail, core_mbist_done, core_mbist_busy, core_cfg_upd_gnt,
                    core_frame_err, core_ext_block_end, core_ext_held, core_drained, core_busy}),
        .isolate_n(isolate_n),
        .data_out ({clamped_mbist_fail, clamped_mbist_done, clamped_mbist_busy, clamped_cfg_upd_gnt,
                    clamped_frame_err, clamped_ext_block_end, clamped_ext_held, clamped_drained, clamped_busy})
    );

    // See a block's last extrinsic beat move at the port
    // The decoder holds the block once this beat moves, also at the edge where the clamps close.
    assign block_end_taken = ext_valid && ext_ready && ext_last && clamped_ext_block_end;

    // Tie the always-on chain outputs
    // Chains 8 and 9 are stitched after synthesis, so scan_en and scan_in are read there.
    assign scan_out[9:8] = 2'b00;

endmodule
