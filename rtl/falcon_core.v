// Switched-domain core

module falcon_core #(
    parameter SM_W = 9
) (
    input clk,
    input rst_n,
    input port_en,
    input drain_req,
    input [3:0] cfg_bm_shift,
    input cfg_ext_clip,
    input cfg_upd_req,
    input mbist_start,
    input smp_valid,
    input smp_head,
    input [31:0] smp_data,
    input apr_valid,
    input apr_first,
    input [23:0] apr_data,
    input ext_ready,
    input scan_en,
    input test_mode,
    input [7:0] scan_in,
    output smp_ready,
    output apr_ready,
    output ext_valid,
    output ext_first,
    output ext_last,
    output [11:0] ext_data,
    output [7:0] scan_out,
    output core_busy,
    output ext_held,
    output ext_block_end,
    output core_drained,
    output frame_err,
    output cfg_upd_gnt,
    output mbist_busy,
    output mbist_done,
    output [14:0] mbist_fail
);

    // Unit latencies
    // Pass control times the arrays and the beat flags from these, so they must equal the localparams
    // of bm_unit and ext_unit.
    localparam BM_LATENCY = 4;
    localparam EXT_LATENCY = 5;
    localparam BW = 16 * SM_W;

    // Chains are stitched in the layout flow
    assign scan_out = 8'd0;

    // Gate every pipeline unit with the registered stall
    wire stall;
    wire pipe_clk;
    wire bmu_clk;
    wire bwd_clk;
    wire fwd_clk;
    wire ext_clk;

    clock_gate u_pipe_gate (
        .clk(clk),
        .enable(~stall),
        .test_enable(scan_en),
        .gated_clk(pipe_clk)
    );

    clock_gate u_bmu_gate (
        .clk(clk),
        .enable(~stall),
        .test_enable(scan_en),
        .gated_clk(bmu_clk)
    );

    clock_gate u_bwd_gate (
        .clk(clk),
        .enable(~stall),
        .test_enable(scan_en),
        .gated_clk(bwd_clk)
    );

    clock_gate u_fwd_gate (
        .clk(clk),
        .enable(~stall),
        .test_enable(scan_en),
        .gated_clk(fwd_clk)
    );

    clock_gate u_ext_gate (
        .clk(clk),
        .enable(~stall),
        .test_enable(scan_en),
        .gated_clk(ext_clk)
    );

    // Sample ingress
    wire release_en;
    wire release_buf;
    wire [1:0] buf_full;
    wire in_block;
    wire [31:0] est0;
    wire [31:0] est1;
    wire smp_wr_en;
    wire [1:0] smp_wr_macro;
    wire [8:0] smp_wr_row;
    wire [63:0] smp_wr_data;

    wire smp_complete;
    wire smp_skid_busy;

    smp_ingress u_smp_ingress (
        .clk(clk),
        .rst_n(rst_n),
        .port_en(port_en),
        .smp_valid(smp_valid),
        .smp_head(smp_head),
        .smp_data(smp_data),
        .smp_ready(smp_ready),
        .frame_err(frame_err),
        .release_en(release_en),
        .release_buf(release_buf),
        .buf_full(buf_full),
        .in_block(in_block),
        .complete(smp_complete),
        .skid_busy(smp_skid_busy),
        .est0(est0),
        .est1(est1),
        .wr_en(smp_wr_en),
        .wr_macro(smp_wr_macro),
        .wr_row(smp_wr_row),
        .wr_data(smp_wr_data)
    );

    // A-priori ingress
    wire ring_open;
    wire ext_first_taken;
    wire apr_resync;
    wire apr_wr_req;
    wire apr_wr_macro;
    wire [7:0] apr_wr_row;
    wire [23:0] apr_wr_data;
    wire apr_wr_grant;
    wire [9:0] apr_count;

    apr_ingress u_apr_ingress (
        .clk(clk),
        .rst_n(rst_n),
        .port_en(port_en),
        .apr_valid(apr_valid),
        .apr_first(apr_first),
        .apr_data(apr_data),
        .apr_ready(apr_ready),
        .ring_open(ring_open),
        .first_taken(ext_first_taken),
        .resync(apr_resync),
        .wr_req(apr_wr_req),
        .wr_macro(apr_wr_macro),
        .wr_row(apr_wr_row),
        .wr_data(apr_wr_data),
        .wr_grant(apr_wr_grant),
        .wr_count(apr_count)
    );

    // Pass control
    wire pass_busy;
    wire [3:0] smp_rd_en;
    wire [8:0] smp_rd_row;
    wire [1:0] ap_men;
    wire [1:0] ap_wen;
    wire [8:0] ap_addr0;
    wire [8:0] ap_addr1;
    wire [31:0] ap_din0;
    wire [31:0] ap_din1;
    wire [31:0] ap_dout0;
    wire [31:0] ap_dout1;
    wire ext_almost_full;
    wire ext_empty;
    wire feed_valid;
    wire feed_buf;
    wire [1:0] feed_smp_sel;
    wire feed_apr_macro;
    wire feed_apr_odd;
    wire feed_apr_zero;
    wire cross_buf;
    wire cross_load;
    wire bwd_load;
    wire [BW - 1:0] bwd_init;
    wire bwd_step;
    wire [BW - 1:0] bwd_metrics;
    wire bm_wr_en;
    wire [7:0] bm_wr_row;
    wire beta_wr_en;
    wire [7:0] beta_wr_row;
    wire fwd_rd_en;
    wire [7:0] fwd_rd_row;
    wire fwd_load;
    wire fwd_step;
    wire ext_in_valid;
    wire ext_push;
    wire ext_push_first;
    wire ext_push_last;
    wire ext_push_block_end;
    wire ext_push_clip;

    pass_ctrl #(
        .SM_W(SM_W),
        .BM_LATENCY(BM_LATENCY),
        .EXT_LATENCY(EXT_LATENCY)
    ) u_pass_ctrl (
        .clk(clk),
        .pipe_clk(pipe_clk),
        .rst_n(rst_n),
        .drain_req(drain_req),
        .cfg_upd_req(cfg_upd_req),
        .mbist_busy(mbist_busy),
        .stall(stall),
        .cfg_upd_gnt(cfg_upd_gnt),
        .core_drained(core_drained),
        .pass_busy(pass_busy),
        .buf_full(buf_full),
        .release_en(release_en),
        .release_buf(release_buf),
        .smp_rd_en(smp_rd_en),
        .smp_rd_row(smp_rd_row),
        .apr_count(apr_count),
        .apr_wr_req(apr_wr_req),
        .apr_wr_macro(apr_wr_macro),
        .apr_wr_row(apr_wr_row),
        .apr_wr_data(apr_wr_data),
        .apr_wr_grant(apr_wr_grant),
        .apr_resync(apr_resync),
        .ap_men(ap_men),
        .ap_wen(ap_wen),
        .ap_addr0(ap_addr0),
        .ap_addr1(ap_addr1),
        .ap_din0(ap_din0),
        .ap_din1(ap_din1),
        .ap_dout0(ap_dout0),
        .ap_dout1(ap_dout1),
        .ext_almost_full(ext_almost_full),
        .ext_pass_done(ring_open),
        .feed_valid(feed_valid),
        .feed_buf(feed_buf),
        .feed_smp_sel(feed_smp_sel),
        .feed_apr_macro(feed_apr_macro),
        .feed_apr_odd(feed_apr_odd),
        .feed_apr_zero(feed_apr_zero),
        .cross_buf(cross_buf),
        .cross_load(cross_load),
        .bwd_load(bwd_load),
        .bwd_init(bwd_init),
        .bwd_step(bwd_step),
        .bwd_metrics(bwd_metrics),
        .bm_wr_en(bm_wr_en),
        .bm_wr_row(bm_wr_row),
        .beta_wr_en(beta_wr_en),
        .beta_wr_row(beta_wr_row),
        .fwd_rd_en(fwd_rd_en),
        .fwd_rd_row(fwd_rd_row),
        .fwd_load(fwd_load),
        .fwd_step(fwd_step),
        .ext_in_valid(ext_in_valid),
        .ext_push(ext_push),
        .ext_out_first(ext_push_first),
        .ext_out_last(ext_push_last),
        .ext_out_block_end(ext_push_block_end),
        .cfg_ext_clip(cfg_ext_clip),
        .ext_out_clip(ext_push_clip)
    );

    // Memory BIST controller
    wire bist_wen;
    wire bist_ren;
    wire bist_wen_half;
    wire bist_ren_half;
    wire [8:0] bist_addr;
    wire bist_data;
    wire bist_check;
    wire bist_check_half;
    wire bist_expect;

    mbist_ctrl u_mbist_ctrl (
        .clk(clk),
        .rst_n(rst_n),
        .start(mbist_start),
        .busy(mbist_busy),
        .done(mbist_done),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_wen_half(bist_wen_half),
        .bist_ren_half(bist_ren_half),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .check(bist_check),
        .check_half(bist_check_half),
        .expect_one(bist_expect)
    );

    // Read data behind the capture registers
    wire [63:0] smp_dout0;
    wire [63:0] smp_dout1;
    wire [63:0] smp_dout2;
    wire [63:0] smp_dout3;
    wire [127:0] bm_read;
    wire [159:0] beta_read;

    // Write data registers for the two-port macros
    wire [127:0] bm_word;
    reg [127:0] bm_wr_word;
    reg [159:0] beta_wr_word;

    // Decode the sample write
    wire [3:0] smp_wr_sel = {4{smp_wr_en}} & (4'd1 << smp_wr_macro);

    // Sample macros SMP0 to SMP3
    sram_sp512x64 u_smp0 (
        .clk(clk),
        .capture_clk(pipe_clk),
        .men(smp_rd_en[0] | smp_wr_sel[0]),
        .wen(smp_wr_sel[0]),
        .addr(smp_wr_sel[0] ? smp_wr_row : smp_rd_row),
        .din(smp_wr_data),
        .dout_q(smp_dout0),
        .bist_en(mbist_busy),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din({64{bist_data}})
    );

    sram_sp512x64 u_smp1 (
        .clk(clk),
        .capture_clk(pipe_clk),
        .men(smp_rd_en[1] | smp_wr_sel[1]),
        .wen(smp_wr_sel[1]),
        .addr(smp_wr_sel[1] ? smp_wr_row : smp_rd_row),
        .din(smp_wr_data),
        .dout_q(smp_dout1),
        .bist_en(mbist_busy),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din({64{bist_data}})
    );

    sram_sp512x64 u_smp2 (
        .clk(clk),
        .capture_clk(pipe_clk),
        .men(smp_rd_en[2] | smp_wr_sel[2]),
        .wen(smp_wr_sel[2]),
        .addr(smp_wr_sel[2] ? smp_wr_row : smp_rd_row),
        .din(smp_wr_data),
        .dout_q(smp_dout2),
        .bist_en(mbist_busy),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din({64{bist_data}})
    );

    sram_sp512x64 u_smp3 (
        .clk(clk),
        .capture_clk(pipe_clk),
        .men(smp_rd_en[3] | smp_wr_sel[3]),
        .wen(smp_wr_sel[3]),
        .addr(smp_wr_sel[3] ? smp_wr_row : smp_rd_row),
        .din(smp_wr_data),
        .dout_q(smp_dout3),
        .bist_en(mbist_busy),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din({64{bist_data}})
    );

    // A-priori and boundary macros AP0 and AP1
    sram_sp512x32 u_ap0 (
        .clk(clk),
        .capture_clk(pipe_clk),
        .men(ap_men[0]),
        .wen(ap_wen[0]),
        .addr(ap_addr0),
        .din(ap_din0),
        .dout_q(ap_dout0),
        .bist_en(mbist_busy),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din({32{bist_data}})
    );

    sram_sp512x32 u_ap1 (
        .clk(clk),
        .capture_clk(pipe_clk),
        .men(ap_men[1]),
        .wen(ap_wen[1]),
        .addr(ap_addr1),
        .din(ap_din1),
        .dout_q(ap_dout1),
        .bist_en(mbist_busy),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din({32{bist_data}})
    );

    // Branch-metric macros BM0 to BM3
    sram_tp256x32 u_bm0 (
        .clk(clk),
        .capture_clk(pipe_clk),
        .write_en(bm_wr_en),
        .write_addr(bm_wr_row),
        .din(bm_wr_word[31:0]),
        .read_en(fwd_rd_en),
        .read_addr(fwd_rd_row),
        .dout_q(bm_read[31:0]),
        .bist_en(mbist_busy),
        .bist_wen(bist_wen_half),
        .bist_ren(bist_ren_half),
        .bist_addr(bist_addr[7:0]),
        .bist_din({32{bist_data}})
    );

    sram_tp256x32 u_bm1 (
        .clk(clk),
        .capture_clk(pipe_clk),
        .write_en(bm_wr_en),
        .write_addr(bm_wr_row),
        .din(bm_wr_word[63:32]),
        .read_en(fwd_rd_en),
        .read_addr(fwd_rd_row),
        .dout_q(bm_read[63:32]),
        .bist_en(mbist_busy),
        .bist_wen(bist_wen_half),
        .bist_ren(bist_ren_half),
        .bist_addr(bist_addr[7:0]),
        .bist_din({32{bist_data}})
    );

    sram_tp256x32 u_bm2 (
        .clk(clk),
        .capture_clk(pipe_clk),
        .write_en(bm_wr_en),
        .write_addr(bm_wr_row),
        .din(bm_wr_word[95:64]),
        .read_en(fwd_rd_en),
        .read_addr(fwd_rd_row),
        .dout_q(bm_read[95:64]),
        .bist_en(mbist_busy),
        .bist_wen(bist_wen_half),
        .bist_ren(bist_ren_half),
        .bist_addr(bist_addr[7:0]),
        .bist_din({32{bist_data}})
    );

    sram_tp256x32 u_bm3 (
        .clk(clk),
        .capture_clk(pipe_clk),
        .write_en(bm_wr_en),
        .write_addr(bm_wr_row),
        .din(bm_wr_word[127:96]),
        .read_en(fwd_rd_en),
        .read_addr(fwd_rd_row),
        .dout_q(bm_read[127:96]),
        .bist_en(mbist_busy),
        .bist_wen(bist_wen_half),
        .bist_ren(bist_ren_half),
        .bist_addr(bist_addr[7:0]),
        .bist_din({32{bist_data}})
    );

    // Beta macros B0 to B4
    sram_tp256x32 u_b0 (
        .clk(clk),
        .capture_clk(pipe_clk),
        .write_en(beta_wr_en),
        .write_addr(beta_wr_row),
        .din(beta_wr_word[31:0]),
        .read_en(fwd_rd_en),
        .read_addr(fwd_rd_row),
        .dout_q(beta_read[31:0]),
        .bist_en(mbist_busy),
        .bist_wen(bist_wen_half),
        .bist_ren(bist_ren_half),
        .bist_addr(bist_addr[7:0]),
        .bist_din({32{bist_data}})
    );

    sram_tp256x32 u_b1 (
        .clk(clk),
        .capture_clk(pipe_clk),
        .write_en(beta_wr_en),
        .write_addr(beta_wr_row),
        .din(beta_wr_word[63:32]),
        .read_en(fwd_rd_en),
        .read_addr(fwd_rd_row),
        .dout_q(beta_read[63:32]),
        .bist_en(mbist_busy),
        .bist_wen(bist_wen_half),
        .bist_ren(bist_ren_half),
        .bist_addr(bist_addr[7:0]),
        .bist_din({32{bist_data}})
    );

    sram_tp256x32 u_b2 (
        .clk(clk),
        .capture_clk(pipe_clk),
        .write_en(beta_wr_en),
        .write_addr(beta_wr_row),
        .din(beta_wr_word[95:64]),
        .read_en(fwd_rd_en),
        .read_addr(fwd_rd_row),
        .dout_q(beta_read[95:64]),
        .bist_en(mbist_busy),
        .bist_wen(bist_wen_half),
        .bist_ren(bist_ren_half),
        .bist_addr(bist_addr[7:0]),
        .bist_din({32{bist_data}})
    );

    sram_tp256x32 u_b3 (
        .clk(clk),
        .capture_clk(pipe_clk),
        .write_en(beta_wr_en),
        .write_addr(beta_wr_row),
        .din(beta_wr_word[127:96]),
        .read_en(fwd_rd_en),
        .read_addr(fwd_rd_row),
        .dout_q(beta_read[127:96]),
        .bist_en(mbist_busy),
        .bist_wen(bist_wen_half),
        .bist_ren(bist_ren_half),
        .bist_addr(bist_addr[7:0]),
        .bist_din({32{bist_data}})
    );

    sram_tp256x32 u_b4 (
        .clk(clk),
        .capture_clk(pipe_clk),
        .write_en(beta_wr_en),
        .write_addr(beta_wr_row),
        .din(beta_wr_word[159:128]),
        .read_en(fwd_rd_en),
        .read_addr(fwd_rd_row),
        .dout_q(beta_read[159:128]),
        .bist_en(mbist_busy),
        .bist_wen(bist_wen_half),
        .bist_ren(bist_ren_half),
        .bist_addr(bist_addr[7:0]),
        .bist_din({32{bist_data}})
    );

    // Compare each macro's reads beside it
    mbist_cmp #(
        .W(64)
    ) u_smp0_cmp (
        .clk(clk),
        .rst_n(rst_n),
        .clear(mbist_start),
        .check(bist_check),
        .expect_one(bist_expect),
        .data(smp_dout0),
        .fail(mbist_fail[0])
    );

    mbist_cmp #(
        .W(64)
    ) u_smp1_cmp (
        .clk(clk),
        .rst_n(rst_n),
        .clear(mbist_start),
        .check(bist_check),
        .expect_one(bist_expect),
        .data(smp_dout1),
        .fail(mbist_fail[1])
    );

    mbist_cmp #(
        .W(64)
    ) u_smp2_cmp (
        .clk(clk),
        .rst_n(rst_n),
        .clear(mbist_start),
        .check(bist_check),
        .expect_one(bist_expect),
        .data(smp_dout2),
        .fail(mbist_fail[2])
    );

    mbist_cmp #(
        .W(64)
    ) u_smp3_cmp (
        .clk(clk),
        .rst_n(rst_n),
        .clear(mbist_start),
        .check(bist_check),
        .expect_one(bist_expect),
        .data(smp_dout3),
        .fail(mbist_fail[3])
    );

    mbist_cmp #(
        .W(32)
    ) u_ap0_cmp (
        .clk(clk),
        .rst_n(rst_n),
        .clear(mbist_start),
        .check(bist_check),
        .expect_one(bist_expect),
        .data(ap_dout0),
        .fail(mbist_fail[4])
    );

    mbist_cmp #(
        .W(32)
    ) u_ap1_cmp (
        .clk(clk),
        .rst_n(rst_n),
        .clear(mbist_start),
        .check(bist_check),
        .expect_one(bist_expect),
        .data(ap_dout1),
        .fail(mbist_fail[5])
    );

    mbist_cmp #(
        .W(32)
    ) u_bm0_cmp (
        .clk(clk),
        .rst_n(rst_n),
        .clear(mbist_start),
        .check(bist_check_half),
        .expect_one(bist_expect),
        .data(bm_read[31:0]),
        .fail(mbist_fail[6])
    );

    mbist_cmp #(
        .W(32)
    ) u_bm1_cmp (
        .clk(clk),
        .rst_n(rst_n),
        .clear(mbist_start),
        .check(bist_check_half),
        .expect_one(bist_expect),
        .data(bm_read[63:32]),
        .fail(mbist_fail[7])
    );

    mbist_cmp #(
        .W(32)
    ) u_bm2_cmp (
        .clk(clk),
        .rst_n(rst_n),
        .clear(mbist_start),
        .check(bist_check_half),
        .expect_one(bist_expect),
        .data(bm_read[95:64]),
        .fail(mbist_fail[8])
    );

    mbist_cmp #(
        .W(32)
    ) u_bm3_cmp (
        .clk(clk),
        .rst_n(rst_n),
        .clear(mbist_start),
        .check(bist_check_half),
        .expect_one(bist_expect),
        .data(bm_read[127:96]),
        .fail(mbist_fail[9])
    );

    mbist_cmp #(
        .W(32)
    ) u_b0_cmp (
        .clk(clk),
        .rst_n(rst_n),
        .clear(mbist_start),
        .check(bist_check_half),
        .expect_one(bist_expect),
        .data(beta_read[31:0]),
        .fail(mbist_fail[10])
    );

    mbist_cmp #(
        .W(32)
    ) u_b1_cmp (
        .clk(clk),
        .rst_n(rst_n),
        .clear(mbist_start),
        .check(bist_check_half),
        .expect_one(bist_expect),
        .data(beta_read[63:32]),
        .fail(mbist_fail[11])
    );

    mbist_cmp #(
        .W(32)
    ) u_b2_cmp (
        .clk(clk),
        .rst_n(rst_n),
        .clear(mbist_start),
        .check(bist_check_half),
        .expect_one(bist_expect),
        .data(beta_read[95:64]),
        .fail(mbist_fail[12])
    );

    mbist_cmp #(
        .W(32)
    ) u_b3_cmp (
        .clk(clk),
        .rst_n(rst_n),
        .clear(mbist_start),
        .check(bist_check_half),
        .expect_one(bist_expect),
        .data(beta_read[127:96]),
        .fail(mbist_fail[13])
    );

    mbist_cmp #(
        .W(32)
    ) u_b4_cmp (
        .clk(clk),
        .rst_n(rst_n),
        .clear(mbist_start),
        .check(bist_check_half),
        .expect_one(bist_expect),
        .data(beta_read[159:128]),
        .fail(mbist_fail[14])
    );

    // Select the branch-metric unit inputs
    reg bmu_valid;
    reg [63:0] smp_word;
    reg [31:0] est;
    reg [11:0] apr;
    reg [11:0] apr_high;
    reg [3:0] bm_shift;

    wire [31:0] apr_beat = feed_apr_macro ? ap_dout1 : ap_dout0;
    reg [63:0] smp_selected;

    always @(*) begin
        case (feed_smp_sel)
            2'd0: smp_selected = smp_dout0;
            2'd1: smp_selected = smp_dout1;
            2'd2: smp_selected = smp_dout2;
            default: smp_selected = smp_dout3;
        endcase
    end

    always @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n)
            bmu_valid <= 1'b0;
        else
            bmu_valid <= feed_valid;
    end

    // An a-priori beat holds two steps, so its upper half waits one cycle
    always @(posedge pipe_clk) begin
        smp_word <= smp_selected;
        est <= feed_buf ? est1 : est0;
        bm_shift <= cfg_bm_shift;
        if (feed_apr_zero)
            apr <= 12'd0;
        else if (feed_apr_odd)
            apr <= apr_high;
        else
            apr <= apr_beat[11:0];
        if (~feed_apr_odd)
            apr_high <= apr_beat[23:12];
    end

    // Branch-metric unit
    bm_unit #(
        .SM_W(SM_W)
    ) u_bm_unit (
        .clk(bmu_clk),
        .in_valid(bmu_valid),
        .smp_word(smp_word),
        .est(est),
        .apr(apr),
        .bm_shift(bm_shift),
        .out_valid(),
        .bm_word(bm_word)
    );

    // Cross-term table of the next block
    // A configuration load can land just before a first pass starts, so the table must settle within
    // seven cycles, the time from a start to the first load of the backward array.
    wire [95:0] cross_table;

    cross_unit #(
        .SM_W(SM_W)
    ) u_cross_unit (
        .clk(clk),
        .rst_n(rst_n),
        .est(cross_buf ? est1 : est0),
        .bm_shift(cfg_bm_shift),
        .cross_table(cross_table)
    );

    // Hold a table for each array, taken as each side starts a block
    reg [95:0] bwd_cross;
    reg [95:0] fwd_cross;

    always @(posedge pipe_clk) begin
        if (cross_load)
            bwd_cross <= cross_table;
        if (fwd_load)
            fwd_cross <= bwd_cross;
    end

    // Backward array
    acs_array #(
        .SM_W(SM_W),
        .BACKWARD(1)
    ) u_bwd_array (
        .clk(bwd_clk),
        .load(bwd_load),
        .init(bwd_init),
        .step(bwd_step),
        .bm_word(bm_word),
        .cross_table(bwd_cross),
        .metrics(bwd_metrics)
    );

    // Register write data for the two-port macros
    always @(posedge pipe_clk) begin
        bm_wr_word <= bm_word;
        beta_wr_word <= {{(160 - BW){1'b0}}, bwd_metrics};
    end

    // Register read data at the forward array and the extrinsic unit
    reg [127:0] fwd_word;
    reg [BW - 1:0] fwd_beta;
    reg [127:0] ext_word;
    reg [BW - 1:0] ext_beta;

    always @(posedge pipe_clk) begin
        fwd_word <= bm_read;
        fwd_beta <= beta_read[BW - 1:0];
        ext_word <= fwd_word;
        ext_beta <= fwd_beta;
    end

    // Forward array
    wire [BW - 1:0] fwd_metrics;

    acs_array #(
        .SM_W(SM_W),
        .BACKWARD(0)
    ) u_fwd_array (
        .clk(fwd_clk),
        .load(fwd_load),
        .init({BW{1'b0}}),
        .step(fwd_step),
        .bm_word(fwd_word),
        .cross_table(fwd_cross),
        .metrics(fwd_metrics)
    );

    // Extrinsic unit
    wire [11:0] ext_llr;

    ext_unit #(
        .SM_W(SM_W)
    ) u_ext_unit (
        .clk(ext_clk),
        .in_valid(ext_in_valid),
        .alpha(fwd_metrics),
        .beta(ext_beta),
        .bm_word(ext_word),
        .cross_table(fwd_cross),
        .out_valid(),
        .ext(ext_llr)
    );

    // Clip the extrinsics that leave the block
    // With EXT_CLIP set, each LLR becomes clamp(Le, -8, 7). A 6-bit LLR lies in
    // [-8, 7] when its bits 5 to 3 agree; otherwise bits 4 and 3 take the sign
    // and bits 2 to 0 its inverse.
    function [5:0] clip_llr;
        input [5:0] llr;
        begin
            if (llr[5:3] == 3'b000 || llr[5:3] == 3'b111)
                clip_llr = llr;
            else
                clip_llr = {{3{llr[5]}}, {3{~llr[5]}}};
        end
    endfunction

    wire [11:0] ext_out = ext_push_clip ? {clip_llr(ext_llr[11:6]), clip_llr(ext_llr[5:0])} : ext_llr;

    // Extrinsic port on the ungated clock
    ext_port u_ext_port (
        .clk(clk),
        .rst_n(rst_n),
        .push(ext_push),
        .push_data(ext_out),
        .push_first(ext_push_first),
        .push_last(ext_push_last),
        .push_block_end(ext_push_block_end),
        .ext_ready(ext_ready),
        .ext_valid(ext_valid),
        .ext_first(ext_first),
        .ext_last(ext_last),
        .ext_data(ext_data),
        .almost_full(ext_almost_full),
        .empty(ext_empty),
        .pass_done(ring_open),
        .block_end(ext_block_end),
        .first_taken(ext_first_taken)
    );

    // Report a held block or a running pass, apart from the extrinsic port
    // Both are the state after the last edge: the sequencer takes a block's last
    // beat at the port from the port itself.
    assign core_busy = (|buf_full) | in_block | smp_complete | smp_skid_busy | pass_busy;
    assign ext_held = ~ext_empty;

endmodule
