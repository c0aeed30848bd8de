// Pass control

module pass_ctrl #(
    parameter SM_W = 9,
    parameter BM_LATENCY = 4,
    parameter EXT_LATENCY = 5
) (
    input clk,
    input pipe_clk,
    input rst_n,
    input drain_req,
    input cfg_upd_req,
    input mbist_busy,
    output reg stall,
    output reg cfg_upd_gnt,
    output reg core_drained,
    output pass_busy,

    // Sample buffers
    input [1:0] buf_full,
    output reg release_en,
    output reg release_buf,
    output [3:0] smp_rd_en,
    output [8:0] smp_rd_row,

    // A-priori ring and boundary metrics
    input [9:0] apr_count,
    input apr_wr_req,
    input apr_wr_macro,
    input [7:0] apr_wr_row,
    input [23:0] apr_wr_data,
    output apr_wr_grant,
    output reg apr_resync,
    output [1:0] ap_men,
    output [1:0] ap_wen,
    output [8:0] ap_addr0,
    output [8:0] ap_addr1,
    output [31:0] ap_din0,
    output [31:0] ap_din1,
    input [31:0] ap_dout0,
    input [31:0] ap_dout1,

    // Extrinsic port
    input ext_almost_full,
    input ext_pass_done,

    // Branch-metric feed
    output feed_valid,
    output feed_buf,
    output [1:0] feed_smp_sel,
    output feed_apr_macro,
    output feed_apr_odd,
    output feed_apr_zero,

    // Cross-term table of the next block
    output cross_buf,
    output cross_load,

    // Backward side
    output bwd_load,
    output [16 * SM_W - 1:0] bwd_init,
    output bwd_step,
    input [16 * SM_W - 1:0] bwd_metrics,
    output bm_wr_en,
    output [7:0] bm_wr_row,
    output beta_wr_en,
    output [7:0] beta_wr_row,

    // Forward side
    output fwd_rd_en,
    output [7:0] fwd_rd_row,
    output fwd_load,
    output fwd_step,
    output ext_in_valid,
    output ext_push,
    output ext_out_first,
    output ext_out_last,
    output ext_out_block_end,
    input cfg_ext_clip,
    output reg ext_out_clip
);

    localparam BW = 16 * SM_W;

    // Token taps behind the issue stage
    // Registers on pipe_clk hold while the pass is stalled, so taps count cycles without stall.
    localparam LOAD_TAP = 2 + BM_LATENCY;
    localparam STEP_TAP = 3 + BM_LATENCY;
    localparam WRITE_TAP = 4 + BM_LATENCY;
    localparam BETA_TAP = 5 + BM_LATENCY;
    localparam TW = 14;

    wire advance = ~stall;

    // Issue stage: window w read in slot w, step k of 129
    // Step 128 of each slot is idle, because the backward array needs one cycle to load a window's start metrics.
    reg iss_act;
    reg [1:0] iss_pass;
    reg iss_buf;
    reg [2:0] iss_w;
    reg [7:0] iss_k;

    // Block state
    reg blk_open;
    reg [1:0] next_pass;
    reg ext_wait;
    reg rd_buf;

    wire iss_slot_end = iss_act & (iss_k == 8'd128);
    wire iss_last = iss_slot_end & (iss_w == 3'd7);
    wire bmu_free = ~iss_act | iss_last;
    wire start_first = advance & ~blk_open & buf_full[rd_buf] & bmu_free & ~cfg_upd_req & ~drain_req & ~mbist_busy;
    wire start_next = advance & blk_open & ~ext_wait & (apr_count != 10'd0) & ~drain_req;
    wire start = start_first | start_next;
    wire cut = advance & drain_req & iss_slot_end;

    // Work out the issue stage's next token
    reg iss_act_next;
    reg [1:0] iss_pass_next;
    reg [2:0] iss_w_next;
    reg [7:0] iss_k_next;

    always @(*) begin
        iss_act_next = iss_act;
        iss_pass_next = iss_pass;
        iss_w_next = iss_w;
        iss_k_next = iss_k;
        if (start) begin
            iss_act_next = 1'b1;
            iss_pass_next = start_first ? 2'd0 : next_pass;
            iss_w_next = 3'd0;
            iss_k_next = 8'd0;
        end else if (advance & iss_act) begin
            if (iss_k == 8'd128) begin
                iss_k_next = 8'd0;
                if ((iss_w == 3'd7) | drain_req)
                    iss_act_next = 1'b0;
                else
                    iss_w_next = iss_w + 3'd1;
            end else begin
                iss_k_next = iss_k + 8'd1;
            end
        end
    end

    // Stall when the port buffer fills or the next a-priori beat is missing
    wire apr_read_next = iss_act_next & ~iss_k_next[7] & ~iss_k_next[0] & (iss_pass_next != 2'd0);
    wire apr_missing = apr_read_next & (apr_count <= {1'b0, iss_w_next, iss_k_next[6:1]});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stall <= 1'b0;
        else
            stall <= ~mbist_busy & (ext_almost_full | apr_missing);
    end

    // Update the issue stage and its a-priori macro claim
    reg [1:0] apr_claim;

    always @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
            iss_act <= 1'b0;
            iss_pass <= 2'd0;
            iss_buf <= 1'b0;
            iss_w <= 3'd0;
            iss_k <= 8'd0;
            apr_claim <= 2'b00;
        end else begin
            iss_act <= iss_act_next;
            iss_pass <= iss_pass_next;
            iss_w <= iss_w_next;
            iss_k <= iss_k_next;
            if (start)
                iss_buf <= rd_buf;
            apr_claim <= {apr_read_next & iss_w_next[0], apr_read_next & ~iss_w_next[0]};
        end
    end

    // Sequence the passes of a block
    // A buffer is freed two cycles after its last read, once the feed stage has taken its samples and estimates.
    reg [1:0] release_delay;
    reg release_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blk_open <= 1'b0;
            next_pass <= 2'd0;
            ext_wait <= 1'b0;
            rd_buf <= 1'b0;
            release_en <= 1'b0;
            release_buf <= 1'b0;
            release_delay <= 2'b00;
            release_next <= 1'b0;
            apr_resync <= 1'b0;
        end else begin
            release_en <= 1'b0;
            apr_resync <= 1'b0;

            if (advance) begin
                release_delay <= {release_delay[0], 1'b0};
                if (release_delay[1]) begin
                    release_en <= 1'b1;
                    release_buf <= release_next;
                end
            end

            if (ext_pass_done)
                ext_wait <= 1'b0;

            if (start_first) begin
                blk_open <= 1'b1;
                next_pass <= 2'd1;
                ext_wait <= 1'b1;
            end

            if (start_next) begin
                next_pass <= next_pass + 2'd1;
                ext_wait <= 1'b1;
                if (next_pass == 2'd3) begin
                    blk_open <= 1'b0;
                    rd_buf <= ~rd_buf;
                end
            end

            // Free the buffer after the last pass has read it
            if (advance & iss_last & (iss_pass == 2'd3)) begin
                release_delay[0] <= 1'b1;
                release_next <= iss_buf;
            end

            // Drop the block when a drain cuts its pass
            if (cut) begin
                blk_open <= 1'b0;
                ext_wait <= 1'b0;
                rd_buf <= ~iss_buf;
                release_delay[0] <= 1'b1;
                release_next <= iss_buf;
                apr_resync <= 1'b1;
            end
        end
    end

    // Shift tokens down the backward side
    wire [TW - 1:0] iss_token = {iss_pass, iss_buf, iss_w, iss_k};
    reg [BETA_TAP:1] tap_act;
    reg [TW * BETA_TAP - 1:0] tap_token;

    always @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n)
            tap_act <= {BETA_TAP{1'b0}};
        else
            tap_act <= {tap_act[BETA_TAP - 1:1], iss_act};
    end

    always @(posedge pipe_clk)
        tap_token <= {tap_token[TW * (BETA_TAP - 1) - 1:0], iss_token};

    // Read samples: step t = 128w + 127 - k at row {w[1:0], t[6:0]} of macro {buf, w[2]}
    wire smp_read = iss_act & ~iss_k[7] & advance;

    assign smp_rd_en[0] = smp_read & ~iss_buf & ~iss_w[2];
    assign smp_rd_en[1] = smp_read & ~iss_buf & iss_w[2];
    assign smp_rd_en[2] = smp_read & iss_buf & ~iss_w[2];
    assign smp_rd_en[3] = smp_read & iss_buf & iss_w[2];
    assign smp_rd_row = {iss_w[1:0], ~iss_k[6:0]};

    // Select the branch-metric unit inputs
    wire [TW - 1:0] feed_token = tap_token[TW +: TW];

    assign feed_valid = tap_act[2] & ~feed_token[7];
    assign feed_buf = feed_token[11];
    assign feed_smp_sel = {feed_token[11], feed_token[10]};
    assign feed_apr_macro = feed_token[8];
    assign feed_apr_odd = feed_token[0];
    assign feed_apr_zero = feed_token[13:12] == 2'd0;

    // Boundary metrics: one register for saving and fetching, one for the next window's start
    // Fetching a window's start metrics two slots ahead keeps boundary traffic off the macro that the BMU reads.
    reg [BW - 1:0] bnd;
    reg [BW - 1:0] init;
    wire [159:0] bnd_wide = {{(160 - BW){1'b0}}, bnd};

    // Load a window's start metrics: zero on a first pass and for window 7
    wire [TW - 1:0] load_token = tap_token[TW * (LOAD_TAP - 1) +: TW];
    wire load_zero = (load_token[13:12] == 2'd0) | (load_token[10:8] == 3'd7);

    assign bwd_load = tap_act[LOAD_TAP] & (load_token[7:0] == 8'd0);
    assign bwd_init = load_zero ? {BW{1'b0}} : init;

    // Take a block's cross-term table as its first pass loads window 0
    // The block's estimates have been held for at least 1,024 cycles by then, so the table has settled.
    assign cross_buf = rd_buf;
    assign cross_load = tap_act[LOAD_TAP] & (load_token[13:12] == 2'd0) & (load_token[10:0] == 11'd0);

    // Step the backward array
    wire [TW - 1:0] step_token = tap_token[TW * (STEP_TAP - 1) +: TW];

    assign bwd_step = tap_act[STEP_TAP] & ~step_token[7];

    // Write branch words and betas, the row direction flipping with w[1]
    wire [TW - 1:0] write_token = tap_token[TW * (WRITE_TAP - 1) +: TW];
    wire [TW - 1:0] beta_token = tap_token[TW * (BETA_TAP - 1) +: TW];

    assign bm_wr_en = tap_act[WRITE_TAP] & ~write_token[7] & advance;
    assign bm_wr_row = {write_token[8], write_token[9] ? write_token[6:0] : ~write_token[6:0]};
    assign beta_wr_en = tap_act[BETA_TAP] & ~beta_token[7] & advance;
    assign beta_wr_row = {beta_token[8], beta_token[9] ? beta_token[6:0] : ~beta_token[6:0]};

    // Plan boundary traffic at the end of each window
    // After window c the end metrics of c are saved and the start metrics of window c + 3, which are the
    // end metrics of c + 4 in the previous pass, are fetched. After window 7 the next pass's first two are fetched.
    wire window_end = tap_act[WRITE_TAP] & (write_token[7:0] == 8'd128);
    wire [2:0] end_window = write_token[10:8];
    wire [1:0] end_pass = write_token[13:12];
    wire save_event = window_end & (end_window != 3'd0);
    wire fetch_ahead = (end_window <= 3'd3) & (end_pass != 2'd0);
    wire fetch_next_pass = (end_window == 3'd7) & (end_pass != 2'd3);
    wire fetch_event = window_end & (fetch_ahead | fetch_next_pass);
    wire first_fetch = tap_act[STEP_TAP] & (step_token[10:0] == 11'd0) & (step_token[13:12] != 2'd0);

    // Boundary engine: a save, then up to two fetches
    reg save_busy;
    reg fetch_busy;
    reg fetch_wait;
    reg fetch_again;
    reg fetch_to_init;
    reg [2:0] save_window;
    reg [2:0] fetch_window;
    reg [2:0] word;

    wire engine_req = save_busy | fetch_busy;
    wire [2:0] engine_window = save_busy ? save_window : fetch_window;
    wire engine_macro = engine_window[0];
    wire engine_blocked = engine_macro ? apr_claim[1] : apr_claim[0];
    wire engine_step = engine_req & ~engine_blocked;
    wire [8:0] engine_addr = {3'b100, engine_window, word};
    wire [31:0] engine_din = bnd_wide[32 * word +: 32];
    wire last_word = word == 3'd4;

    always @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
            save_busy <= 1'b0;
            fetch_busy <= 1'b0;
            fetch_wait <= 1'b0;
            fetch_again <= 1'b0;
            fetch_to_init <= 1'b0;
            save_window <= 3'd0;
            fetch_window <= 3'd0;
            word <= 3'd0;
        end else begin
            if (engine_step) begin
                word <= last_word ? 3'd0 : word + 3'd1;
                if (last_word & save_busy) begin
                    save_busy <= 1'b0;
                    fetch_busy <= fetch_wait;
                    fetch_wait <= 1'b0;
                end
                if (last_word & ~save_busy) begin
                    fetch_busy <= fetch_again;
                    fetch_again <= 1'b0;
                    fetch_to_init <= 1'b0;
                    fetch_window <= 3'd2;
                end
            end

            if (save_event) begin
                save_busy <= 1'b1;
                save_window <= end_window;
                word <= 3'd0;
            end

            if (fetch_event) begin
                fetch_wait <= save_event;
                fetch_busy <= ~save_event;
                fetch_again <= fetch_next_pass;
                fetch_to_init <= fetch_next_pass;
                fetch_window <= fetch_next_pass ? 3'd1 : end_window + 3'd4;
            end

            if (first_fetch) begin
                fetch_busy <= 1'b1;
                fetch_to_init <= 1'b0;
                fetch_window <= 3'd3;
                word <= 3'd0;
            end
        end
    end

    // Return fetched words two cycles after their read
    reg [1:0] fetch_valid;
    reg [2:0] fetch_word_1;
    reg [2:0] fetch_word_2;
    reg fetch_macro_1;
    reg fetch_macro_2;
    reg fetch_init_1;
    reg fetch_init_2;

    always @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n)
            fetch_valid <= 2'b00;
        else
            fetch_valid <= {fetch_valid[0], engine_step & ~save_busy};
    end

    always @(posedge pipe_clk) begin
        fetch_word_1 <= word;
        fetch_word_2 <= fetch_word_1;
        fetch_macro_1 <= engine_macro;
        fetch_macro_2 <= fetch_macro_1;
        fetch_init_1 <= fetch_to_init;
        fetch_init_2 <= fetch_init_1;
    end

    // Capture end metrics, assemble fetched ones and pass them on at each load
    // Place each fetched word by a fixed mask. Yosys writes a variable part-select on the left as a select
    // at a negative offset, and Verilator drops that offset, so the written netlist would lose words 1 to 4.
    wire [31:0] fetched = fetch_macro_2 ? ap_dout1 : ap_dout0;
    wire [4:0] fetch_hit = 5'b00001 << fetch_word_2;
    wire [159:0] fetch_mask = {{32{fetch_hit[4]}}, {32{fetch_hit[3]}}, {32{fetch_hit[2]}}, {32{fetch_hit[1]}}, {32{fetch_hit[0]}}};
    wire [159:0] fetch_wide = {5{fetched}};
    wire [159:0] init_wide = {{(160 - BW){1'b0}}, init};
    wire [159:0] bnd_next = (bnd_wide & ~fetch_mask) | (fetch_wide & fetch_mask);
    wire [159:0] init_next = (init_wide & ~fetch_mask) | (fetch_wide & fetch_mask);

    always @(posedge pipe_clk) begin
        if (save_event)
            bnd <= bwd_metrics;
        else if (fetch_valid[1] & ~fetch_init_2)
            bnd <= bnd_next[BW - 1:0];

        if (bwd_load)
            init <= bnd;
        else if (fetch_valid[1] & fetch_init_2)
            init <= init_next[BW - 1:0];
    end

    // Share the a-priori macros: branch-metric reads first, boundary traffic next, ingress last
    wire bmu_0 = apr_claim[0] & advance;
    wire bmu_1 = apr_claim[1] & advance;
    wire engine_0 = engine_step & ~engine_macro & advance;
    wire engine_1 = engine_step & engine_macro & advance;
    wire busy_0 = apr_claim[0] | (engine_req & ~engine_macro);
    wire busy_1 = apr_claim[1] | (engine_req & engine_macro);
    wire ingress_go = apr_wr_req & (stall | ~(apr_wr_macro ? busy_1 : busy_0));
    wire ingress_0 = ingress_go & ~apr_wr_macro;
    wire ingress_1 = ingress_go & apr_wr_macro;
    wire [8:0] bmu_addr = {1'b0, iss_w[2:1], iss_k[6:1]};
    wire [8:0] ingress_addr = {1'b0, apr_wr_row};
    wire [31:0] ingress_din = {8'd0, apr_wr_data};

    assign apr_wr_grant = ingress_go;
    assign ap_men = {bmu_1 | engine_1 | ingress_1, bmu_0 | engine_0 | ingress_0};
    assign ap_wen = {(engine_1 & save_busy) | ingress_1, (engine_0 & save_busy) | ingress_0};
    assign ap_addr0 = ingress_0 ? ingress_addr : apr_claim[0] ? bmu_addr : engine_addr;
    assign ap_addr1 = ingress_1 ? ingress_addr : apr_claim[1] ? bmu_addr : engine_addr;
    assign ap_din0 = ingress_0 ? ingress_din : engine_din;
    assign ap_din1 = ingress_1 ? ingress_din : engine_din;

    // Forward side: window w read in slot w + 1, one cycle after its last beta is written
    reg fwd_act;
    reg [1:0] fwd_pass;
    reg [2:0] fwd_w;
    reg [7:0] fwd_j;

    wire fwd_start = tap_act[STEP_TAP] & (step_token[10:0] == {3'd1, 8'd0});
    wire fwd_kill = cut & (iss_w != 3'd0);

    always @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
            fwd_act <= 1'b0;
            fwd_pass <= 2'd0;
            fwd_w <= 3'd0;
            fwd_j <= 8'd0;
        end else if (fwd_start) begin
            fwd_act <= 1'b1;
            fwd_pass <= step_token[13:12];
            fwd_w <= 3'd0;
            fwd_j <= 8'd0;
        end else if (fwd_kill) begin
            fwd_act <= 1'b0;
        end else if (fwd_act) begin
            if (fwd_j == 8'd128) begin
                fwd_j <= 8'd0;
                if (fwd_w == 3'd7)
                    fwd_act <= 1'b0;
                else
                    fwd_w <= fwd_w + 3'd1;
            end else begin
                fwd_j <= fwd_j + 8'd1;
            end
        end
    end

    // Read branch words and betas: step t = 128w + j
    assign fwd_rd_en = fwd_act & ~fwd_j[7] & advance;
    assign fwd_rd_row = {fwd_w[0], fwd_w[1] ? ~fwd_j[6:0] : fwd_j[6:0]};

    // Shift tokens down the forward side
    localparam FWD_TAPS = 4;
    wire [TW - 1:0] fwd_token = {fwd_pass, 1'b0, fwd_w, fwd_j};
    reg [FWD_TAPS:1] ftap_act;
    reg [TW * FWD_TAPS - 1:0] ftap_token;

    always @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n)
            ftap_act <= {FWD_TAPS{1'b0}};
        else
            ftap_act <= {ftap_act[FWD_TAPS - 1:1], fwd_act & ~fwd_kill};
    end

    always @(posedge pipe_clk)
        ftap_token <= {ftap_token[TW * (FWD_TAPS - 1) - 1:0], fwd_token};

    // Start alpha at zero and step the forward array
    wire [TW - 1:0] fwd_load_token = ftap_token[TW +: TW];
    wire [TW - 1:0] fwd_step_token = ftap_token[TW * 2 +: TW];
    wire [TW - 1:0] ext_token = ftap_token[TW * 3 +: TW];

    assign fwd_load = ftap_act[2] & (fwd_load_token[10:0] == 11'd0);
    assign fwd_step = ftap_act[3] & ~fwd_step_token[7];

    // Feed the extrinsic unit and carry the beat flags through its latency
    // The first beat of a block's first pass is the only one marked first at the port.
    wire ext_first_in = (ext_token[10:0] == 11'd0) & (ext_token[13:12] == 2'd0);
    wire ext_last_in = ext_token[10:0] == {3'd7, 8'd127};
    wire ext_block_end_in = ext_last_in & (ext_token[13:12] == 2'd3);
    reg [4 * EXT_LATENCY - 1:0] ext_flags;

    assign ext_in_valid = ftap_act[4] & ~ext_token[7];

    always @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n)
            ext_flags <= {(4 * EXT_LATENCY){1'b0}};
        else
            ext_flags <= {ext_flags[4 * (EXT_LATENCY - 1) - 1:0], ext_block_end_in, ext_last_in, ext_first_in, ext_in_valid};
    end

    // Take EXT_CLIP from the shadow as a block's first beat enters the last stage
    // The shadow cannot load from a block's first pass to the end of its fourth
    // pass's issue, so every beat of a block leaves with the setting of its first
    // pass, while the last beats of the block before keep theirs.
    always @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n)
            ext_out_clip <= 1'b0;
        else if (ext_flags[4 * (EXT_LATENCY - 2) + 1])
            ext_out_clip <= cfg_ext_clip;
    end

    assign ext_push = ext_flags[4 * (EXT_LATENCY - 1)] & advance;
    assign ext_out_first = ext_flags[4 * (EXT_LATENCY - 1) + 1];
    assign ext_out_last = ext_flags[4 * (EXT_LATENCY - 1) + 2];
    assign ext_out_block_end = ext_flags[4 * (EXT_LATENCY - 1) + 3];

    // Report status
    wire bmu_busy = iss_act | (|tap_act[STEP_TAP:1]);

    // A pass is busy until its last token has left for the extrinsic port.
    reg ext_pipe_act;
    integer stage;

    always @(*) begin
        ext_pipe_act = |ftap_act;
        for (stage = 0; stage < EXT_LATENCY; stage = stage + 1)
            ext_pipe_act = ext_pipe_act | ext_flags[4 * stage];
    end

    assign pass_busy = blk_open | iss_act | fwd_act | ext_pipe_act;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_upd_gnt <= 1'b0;
            core_drained <= 1'b0;
        end else begin
            cfg_upd_gnt <= cfg_upd_req & ~blk_open & ~bmu_busy;
            core_drained <= drain_req & ~iss_act & ~fwd_act;
        end
    end

endmodule
