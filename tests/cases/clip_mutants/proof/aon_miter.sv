// Miter of the always-on unit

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

    wire [72:0] others_gold;
    wire [72:0] others_mutant;
    wire        clip_gold;
    wire        clip_mutant;

    // Same inputs to both copies, function mode
    `define AON_PORTS(others, clip) \
        .det_clk(det_clk), .det_rst_n(det_rst_n), .hclk(hclk), .hresetn(hresetn), \
        .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), \
        .hwdata(hwdata), .hready(hready), .pwr_good(pwr_good), .test_mode(1'b0), \
        .scan_en(scan_en), .scan_in(scan_in), \
        .core_smp_ready(core_smp_ready), .core_apr_ready(core_apr_ready), \
        .core_ext_valid(core_ext_valid), .core_ext_first(core_ext_first), \
        .core_ext_last(core_ext_last), .core_ext_data(core_ext_data), \
        .core_scan_out(core_scan_out), .core_busy(core_busy), .core_drained(core_drained), \
        .core_ext_held(core_ext_held), .core_ext_block_end(core_ext_block_end), \
        .ext_ready(ext_ready), .core_frame_err(core_frame_err), \
        .core_cfg_upd_gnt(core_cfg_upd_gnt), .core_mbist_busy(core_mbist_busy), \
        .core_mbist_done(core_mbist_done), .core_mbist_fail(core_mbist_fail), \
        .hreadyout(others[0]), .hresp(others[1]), .hrdata(others[33:2]), .irq(others[34]), \
        .pwr_en(others[35]), .scan_out(others[45:36]), .smp_ready(others[46]), \
        .apr_ready(others[47]), .ext_valid(others[48]), .ext_first(others[49]), \
        .ext_last(others[50]), .ext_data(others[62:51]), .core_clk(others[63]), \
        .core_rst_n(others[64]), .port_en(others[65]), .drain_req(others[66]), \
        .cfg_bm_shift(others[70:67]), .cfg_upd_req(others[71]), .mbist_start(others[72]), \
        .cfg_ext_clip(clip)

    aon_gold u_gold (
        `AON_PORTS(others_gold, clip_gold)
    );

    aon_mutant u_mutant (
        `AON_PORTS(others_mutant, clip_mutant)
    );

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

    // Compare the copies after the reset
    // cfg_ext_clip differs while the core is in reset, where it is not read.
    always @* begin
        if (reset_done) begin
            assert ((others_gold == others_mutant) && (!others_gold[64] || clip_gold == clip_mutant));
        end
    end

endmodule
