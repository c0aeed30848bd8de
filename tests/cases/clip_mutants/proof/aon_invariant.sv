// Shadow load invariant of the always-on unit

module harness (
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
    input  wire        pwr_good,
    input  wire        scan_en,
    input  wire [9:8]  scan_in,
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

    // Rounds of both clocks that the reset must last
    // Two detector edges carry the reset through the reset synchroniser. After
    // that, each acknowledge needs two edges of the far clock to reach its
    // source, and the request clears on the third.
    localparam RESET_ROUNDS = 5;

    wire        hreadyout;
    wire        hresp;
    wire [31:0] hrdata;
    wire        irq;
    wire        pwr_en;
    wire [9:0]  scan_out;
    wire        smp_ready;
    wire        apr_ready;
    wire        ext_valid;
    wire        ext_first;
    wire        ext_last;
    wire [11:0] ext_data;
    wire        core_clk;
    wire        core_rst_n;
    wire        port_en;
    wire        drain_req;
    wire [3:0]  cfg_bm_shift;
    wire        cfg_ext_clip;
    wire        cfg_upd_req;
    wire        mbist_start;
    wire        det_reset_n;
    wire        take;

    // Unit in function mode
    // det_reset_n and u_cfg_sync.take are internal nets that the proof script
    // exposes as ports: the shadow register's reset and load enable.
    falcon_aon u_aon (
        .det_clk(det_clk), .det_rst_n(det_rst_n), .hclk(hclk), .hresetn(hresetn),
        .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize),
        .hwdata(hwdata), .hready(hready), .hreadyout(hreadyout), .hresp(hresp),
        .hrdata(hrdata), .irq(irq),
        .pwr_en(pwr_en), .pwr_good(pwr_good), .test_mode(1'b0), .scan_en(scan_en),
        .scan_in(scan_in), .scan_out(scan_out),
        .smp_ready(smp_ready), .apr_ready(apr_ready), .ext_valid(ext_valid),
        .ext_first(ext_first), .ext_last(ext_last), .ext_data(ext_data),
        .core_clk(core_clk), .core_rst_n(core_rst_n), .port_en(port_en),
        .drain_req(drain_req), .cfg_bm_shift(cfg_bm_shift), .cfg_ext_clip(cfg_ext_clip),
        .cfg_upd_req(cfg_upd_req), .mbist_start(mbist_start),
        .core_smp_ready(core_smp_ready), .core_apr_ready(core_apr_ready),
        .core_ext_valid(core_ext_valid), .core_ext_first(core_ext_first),
        .core_ext_last(core_ext_last), .core_ext_data(core_ext_data),
        .core_scan_out(core_scan_out), .core_busy(core_busy), .core_drained(core_drained),
        .core_ext_held(core_ext_held), .core_ext_block_end(core_ext_block_end),
        .ext_ready(ext_ready), .core_frame_err(core_frame_err),
        .core_cfg_upd_gnt(core_cfg_upd_gnt), .core_mbist_busy(core_mbist_busy),
        .core_mbist_done(core_mbist_done), .core_mbist_fail(core_mbist_fail),
        .det_reset_n(det_reset_n), .\u_cfg_sync.take (take)
    );

    // Follow the shadow's loads
    // This flag has the shadow register's clock, reset and enable, so it is 1
    // exactly when the shadow holds a value taken from the bus side since its
    // last reset. It starts from a free value, like every register.
    reg loaded;

    always @(posedge det_clk or negedge det_reset_n) begin
        if (!det_reset_n) begin
            loaded <= 1'b0;
        end else if (take) begin
            loaded <= 1'b1;
        end
    end

    // Keep the flag of the step before
    // A register that core_rst_n resets and that loads on the edge where
    // core_rst_n rises samples the shadow from the step before that edge.
    reg loaded_past = 1'b0;

    always @($global_clock) begin
        loaded_past <= loaded;
    end

    // Find rising clock edges
    // The past values start at 1, so the first step shows no edge, and the
    // count never runs ahead of the edges that the registers see.
    reg  det_clk_past = 1'b1;
    reg  hclk_past = 1'b1;
    wire det_edge = det_clk && !det_clk_past;
    wire bus_edge = hclk && !hclk_past;

    always @($global_clock) begin
        det_clk_past <= det_clk;
        hclk_past <= hclk;
    end

    // Count rounds with both resets low
    // A round ends at the step by which both clocks have risen since the last
    // round ended. An edge counts only when both resets were already low at the
    // step before, because the registers sample their inputs from that step.
    reg       resets_low_past = 1'b0;
    reg       det_edge_seen = 1'b0;
    reg       bus_edge_seen = 1'b0;
    reg [3:0] rounds = 4'd0;
    reg       reset_done = 1'b0;
    wire      resets_held = !det_rst_n && !hresetn && resets_low_past;
    wire      round_end = (det_edge_seen || det_edge) && (bus_edge_seen || bus_edge);

    always @($global_clock) begin
        resets_low_past <= !det_rst_n && !hresetn;
        if (!resets_held) begin
            rounds <= 4'd0;
            det_edge_seen <= 1'b0;
            bus_edge_seen <= 1'b0;
        end else if (round_end) begin
            rounds <= rounds + 4'd1;
            det_edge_seen <= 1'b0;
            bus_edge_seen <= 1'b0;
            if (rounds == RESET_ROUNDS - 1) begin
                reset_done <= 1'b1;
            end
        end else begin
            det_edge_seen <= det_edge_seen || det_edge;
            bus_edge_seen <= bus_edge_seen || bus_edge;
        end
    end

    // Let the core out of reset only with a loaded shadow
    always @* begin
        if (reset_done && core_rst_n) begin
            assert (loaded && loaded_past);
        end
    end

endmodule
