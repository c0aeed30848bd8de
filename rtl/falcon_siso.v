// Falcon-SISO detector top

module falcon_siso #(
    parameter SM_W = 9
) (
    input  wire        det_clk,
    input  wire        det_rst_n,

    input  wire        smp_valid,
    output wire        smp_ready,
    input  wire        smp_head,
    input  wire [31:0] smp_data,

    input  wire        apr_valid,
    output wire        apr_ready,
    input  wire        apr_first,
    input  wire [23:0] apr_data,

    output wire        ext_valid,
    input  wire        ext_ready,
    output wire        ext_first,
    output wire        ext_last,
    output wire [11:0] ext_data,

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
    input  wire [9:0]  scan_in,
    output wire [9:0]  scan_out
);

    wire        core_clk;
    wire        core_rst_n;
    wire        port_en;
    wire        drain_req;
    wire [3:0]  cfg_bm_shift;
    wire        cfg_ext_clip;
    wire        cfg_upd_req;
    wire        mbist_start;

    wire        core_smp_ready;
    wire        core_apr_ready;
    wire        core_ext_valid;
    wire        core_ext_first;
    wire        core_ext_last;
    wire [11:0] core_ext_data;
    wire [7:0]  core_scan_out;
    wire        core_busy;
    wire        core_drained;
    wire        core_ext_held;
    wire        core_ext_block_end;
    wire        core_frame_err;
    wire        core_cfg_upd_gnt;
    wire        core_mbist_busy;
    wire        core_mbist_done;
    wire [14:0] core_mbist_fail;

    // Always-on domain
    falcon_aon u_aon (
        .det_clk         (det_clk),
        .det_rst_n       (det_rst_n),
        .hclk            (hclk),
        .hresetn         (hresetn),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hwdata          (hwdata),
        .hready          (hready),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .hrdata          (hrdata),
        .irq             (irq),
        .pwr_en          (pwr_en),
        .pwr_good        (pwr_good),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[9:8]),
        .scan_out        (scan_out),
        .smp_ready       (smp_ready),
        .apr_ready       (apr_ready),
        .ext_valid       (ext_valid),
        .ext_first       (ext_first),
        .ext_last        (ext_last),
        .ext_data        (ext_data),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .port_en         (port_en),
        .drain_req       (drain_req),
        .cfg_bm_shift    (cfg_bm_shift),
        .cfg_ext_clip    (cfg_ext_clip),
        .cfg_upd_req     (cfg_upd_req),
        .mbist_start     (mbist_start),
        .core_smp_ready  (core_smp_ready),
        .core_apr_ready  (core_apr_ready),
        .core_ext_valid  (core_ext_valid),
        .core_ext_first  (core_ext_first),
        .core_ext_last   (core_ext_last),
        .core_ext_data   (core_ext_data),
        .core_scan_out   (core_scan_out),
        .core_busy       (core_busy),
        .core_drained    (core_drained),
        .core_ext_held   (core_ext_held),
        .core_ext_block_end(core_ext_block_end),
        .ext_ready       (ext_ready),
        .core_frame_err  (core_frame_err),
        .core_cfg_upd_gnt(core_cfg_upd_gnt),
        .core_mbist_busy (core_mbist_busy),
        .core_mbist_done (core_mbist_done),
        .core_mbist_fail (core_mbist_fail)
    );

    // Switched domain
    falcon_core #(
        .SM_W(SM_W)
    ) u_core (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .port_en     (port_en),
        .drain_req   (drain_req),
        .cfg_bm_shift(cfg_bm_shift),
        .cfg_ext_clip(cfg_ext_clip),
        .cfg_upd_req (cfg_upd_req),
        .mbist_start (mbist_start),
        .smp_valid   (smp_valid),
        .smp_head    (smp_head),
        .smp_data    (smp_data),
        .apr_valid   (apr_valid),
        .apr_first   (apr_first),
        .apr_data    (apr_data),
        .ext_ready   (ext_ready),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[7:0]),
        .smp_ready   (core_smp_ready),
        .apr_ready   (core_apr_ready),
        .ext_valid   (core_ext_valid),
        .ext_first   (core_ext_first),
        .ext_last    (core_ext_last),
        .ext_data    (core_ext_data),
        .scan_out    (core_scan_out),
        .core_busy   (core_busy),
        .core_drained(core_drained),
        .ext_held    (core_ext_held),
        .ext_block_end(core_ext_block_end),
        .frame_err   (core_frame_err),
        .cfg_upd_gnt (core_cfg_upd_gnt),
        .mbist_busy  (core_mbist_busy),
        .mbist_done  (core_mbist_done),
        .mbist_fail  (core_mbist_fail)
    );

endmodule
