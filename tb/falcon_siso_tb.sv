// Falcon-SISO top-level testbench
`timescale 1ns/1ps

module falcon_siso_tb;

    // Register offsets
    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CMD = 12'h004;
    localparam logic [11:0] ADDR_STATUS = 12'h008;
    localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
    localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
    localparam logic [11:0] ADDR_CFG_DET = 12'h014;
    localparam logic [11:0] ADDR_CFG_PWR = 12'h018;
    localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h01C;
    localparam logic [11:0] ADDR_MBIST_RESULT = 12'h020;

    // Register values and fields
    localparam logic [31:0] ID_VALUE = 32'h4653_0001;
    localparam logic [31:0] CFG_DET_DEFAULT = 32'h0000_000B;
    localparam logic [31:0] CFG_DET_EXT_CLIP = 32'h0000_0010;
    localparam logic [31:0] CFG_PWR_DEFAULT = 32'h0400_0040;
    localparam logic [31:0] CMD_PWR_UP = 32'h1;
    localparam logic [31:0] CMD_PWR_DOWN = 32'h2;
    localparam logic [31:0] CMD_MBIST = 32'h4;
    localparam int STATE_OFF = 0;
    localparam int STATE_POWERING_UP = 1;
    localparam int STATE_ON = 2;
    localparam int STATE_POWERING_DOWN = 3;
    localparam logic [31:0] STATUS_STATE = 32'h003;
    localparam logic [31:0] STATUS_BUSY = 32'h004;
    localparam logic [31:0] STATUS_CMD_PENDING = 32'h008;
    localparam logic [31:0] STATUS_CFG_PENDING = 32'h010;
    localparam logic [31:0] STATUS_MBIST_RUN = 32'h020;
    localparam logic [31:0] STATUS_MBIST_DONE = 32'h040;
    localparam logic [31:0] STATUS_MBIST_FAIL = 32'h080;
    localparam logic [31:0] STATUS_PWR_GOOD = 32'h100;
    localparam logic [31:0] IRQ_BLOCK_DONE = 32'h01;
    localparam logic [31:0] IRQ_BLOCK_DROPPED = 32'h02;
    localparam logic [31:0] IRQ_PWR_ON = 32'h04;
    localparam logic [31:0] IRQ_PWR_OFF = 32'h08;
    localparam logic [31:0] IRQ_MBIST_END = 32'h10;
    localparam logic [31:0] IRQ_FRAME_ERR = 32'h20;
    localparam logic [31:0] IRQ_CMD_REJECTED = 32'h40;
    localparam logic [31:0] IRQ_ALL = 32'h7F;

    // MBIST_RESULT bits of each macro type
    localparam logic [31:0] RESULT_SP512X64 = 32'h000F;
    localparam logic [31:0] RESULT_SP512X32 = 32'h0030;
    localparam logic [31:0] RESULT_TP256X32 = 32'h7FC0;

    // Bus responses
    localparam int OKAY = 0;
    localparam int ERROR = 1;
    localparam int EITHER = 2;

    // Block geometry
    localparam int SAMPLE_BEATS = 2049;
    localparam int APRIORI_BEATS = 512;
    localparam int EXTRINSIC_BEATS = 1024;
    localparam int MAX_BLOCKS = 8;
    localparam int MAX_JOBS = 40;

    // Cases
    localparam int NOMINAL = 0;
    localparam int SATURATED = 1;
    localparam int STRONG = 2;

    // Throughput limits of the specification
    localparam int TURNAROUND = 38;
    localparam int PASS_LIMIT = 1200;
    localparam int BLOCK_LIMIT = 4915;

    // Status reads allowed for a configuration load while off
    localparam int LOAD_POLLS = 40;

    // Steps of the sweep of both resets after a write, about 5.6 ns apart
    localparam int RESET_SWEEP_STEPS = 72;

    // Blocks of the long run, enough for the done counter to pass 32
    localparam int LONG_BLOCKS = 33;

    // Case folder of the release copy, named from the project root
    localparam string CASE_ROOT = "tests/cases/";

    // Clocks and resets
    real det_period_ns = 8.333;
    real bus_period_ns = 13.333;
    logic det_clk = 1'b0;
    bit det_clock_held = 1'b0;
    logic hclk = 1'b0;
    logic det_rst_n = 1'b0;
    logic hresetn = 1'b0;

    // Streaming ports
    logic smp_valid = 1'b0;
    wire smp_ready;
    logic smp_head = 1'b0;
    logic [31:0] smp_data = 32'd0;
    logic apr_valid = 1'b0;
    wire apr_ready;
    logic apr_first = 1'b0;
    logic [23:0] apr_data = 24'd0;
    wire ext_valid;
    logic ext_ready = 1'b0;
    wire ext_first;
    wire ext_last;
    wire [11:0] ext_data;

    // Bus ports
    logic hsel = 1'b0;
    logic [11:0] haddr = 12'd0;
    logic [1:0] htrans = 2'd0;
    logic hwrite = 1'b0;
    logic [2:0] hsize = 3'd2;
    logic [31:0] hwdata = 32'd0;
    wire hready;
    wire hreadyout;
    wire hresp;
    wire [31:0] hrdata;
    wire irq;

    // Power and test ports
    wire pwr_en;
    logic pwr_good = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [9:0] scan_in = 10'd0;
    wire [9:0] scan_out;

    // Flag a scan shift to the macro models until the next detector reset
    // The shift has no BIST multicycle and leaves the BIST controller in any state, so the models pause their BIST checks.
    always @(posedge scan_en or negedge det_rst_n)
        bench_state::scan_shifted = scan_en;

    // The detector is the only slave, so HREADY is its own HREADYOUT
    assign hready = hreadyout;

    falcon_siso dut (
        .det_clk  (det_clk),
        .det_rst_n(det_rst_n),
        .smp_valid(smp_valid),
        .smp_ready(smp_ready),
        .smp_head (smp_head),
        .smp_data (smp_data),
        .apr_valid(apr_valid),
        .apr_ready(apr_ready),
        .apr_first(apr_first),
        .apr_data (apr_data),
        .ext_valid(ext_valid),
        .ext_ready(ext_ready),
        .ext_first(ext_first),
        .ext_last (ext_last),
        .ext_data (ext_data),
        .hclk     (hclk),
        .hresetn  (hresetn),
        .hsel     (hsel),
        .haddr    (haddr),
        .htrans   (htrans),
        .hwrite   (hwrite),
        .hsize    (hsize),
        .hwdata   (hwdata),
        .hready   (hready),
        .hreadyout(hreadyout),
        .hresp    (hresp),
        .hrdata   (hrdata),
        .irq      (irq),
        .pwr_en   (pwr_en),
        .pwr_good (pwr_good),
        .test_mode(test_mode),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Detector clock
    initial begin : detector_clock
        if (!$value$plusargs("period_ns=%f", det_period_ns)) begin
            det_period_ns = 8.333;
        end
        forever begin
            #(det_period_ns / 2.0);
            if (det_clk || !det_clock_held) begin
                det_clk = ~det_clk;
            end
        end
    end

    // Bus clock, with an offset so that its edges drift against det_clk
    initial begin : bus_clock
        #2.9;
        forever begin
            #(bus_period_ns / 2.0);
            hclk = ~hclk;
        end
    end

    // Board load switch
    real switch_on_ns = 300.0;
    real switch_off_ns = 60.0;
    logic switch_fault = 1'b0;
    real enable_high_ns = 0.0;
    real enable_low_ns = 0.0;

    initial begin : load_switch
        forever begin
            #1.0;
            if (pwr_en === 1'b1) begin
                enable_high_ns = enable_high_ns + 1.0;
                enable_low_ns = 0.0;
            end else begin
                enable_low_ns = enable_low_ns + 1.0;
                enable_high_ns = 0.0;
            end
            if (switch_fault) begin
                pwr_good = 1'b0;
            end else if (enable_high_ns >= switch_on_ns) begin
                pwr_good = 1'b1;
            end else if (enable_low_ns >= switch_off_ns) begin
                pwr_good = 1'b0;
            end
        end
    end

    // Run control
    string test_name = "";
    int seed = 1;
    bit trace = 1'b0;
    int errors = 0;
    longint cycle = 0;
    longint watchdog_cycles = 30000;

    task automatic finish_run();
        if (errors == 0) begin
            $display("[%0d] %s: all checks passed", cycle, test_name);
            $display("BENCH PASS");
        end else begin
            $display("[%0d] %s: %0d checks failed", cycle, test_name, errors);
        end
        $finish;
    endtask

    task automatic fail(input string reason);
        errors = errors + 1;
        $display("BENCH FAIL: %s (cycle %0d, %0t)", reason, cycle, $realtime);
        if (errors >= 10) begin
            $display("[%0d] stopping after %0d failures", cycle, errors);
            finish_run();
        end
    endtask

    task automatic note(input string message);
        $display("[%0d] %s", cycle, message);
    endtask

    // Random numbers of the bench's own, so that a run repeats from its seed
    logic [31:0] random_state = 32'h2545_F491;

    function automatic int random_below(input int limit);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        if (limit <= 1) begin
            return 0;
        end
        return int'(random_state % limit);
    endfunction

    // Case data
    string case_names [0:2] = '{"nominal", "saturated", "strong"};
    int case_blocks [0:2] = '{0, 0, 0};
    int case_shift [0:2] = '{0, 0, 0};
    int case_width [0:2] = '{0, 0, 0};
    int case_first_block [0:2] = '{0, 0, 0};
    int block_case [0:MAX_BLOCKS-1];
    int block_index [0:MAX_BLOCKS-1];
    logic [35:0] sample_memory [0:MAX_BLOCKS*SAMPLE_BEATS-1];
    logic [27:0] apriori_memory [0:MAX_BLOCKS*3*APRIORI_BEATS-1];
    logic [15:0] extrinsic_memory [0:MAX_BLOCKS*4*EXTRINSIC_BEATS-1];
    logic [15:0] clipped_memory [0:MAX_BLOCKS*4*EXTRINSIC_BEATS-1];
    logic [31:0] case_config [0:2];

    task automatic load_cases();
        int total;
        int blocks;
        int differing;
        string folder;
        total = 0;

        // Fill with markers that no hex line can write
        for (int index = 0; index < MAX_BLOCKS * SAMPLE_BEATS; index++) begin
            sample_memory[index] = '1;
        end
        for (int index = 0; index < MAX_BLOCKS * 3 * APRIORI_BEATS; index++) begin
            apriori_memory[index] = '1;
        end
        for (int index = 0; index < MAX_BLOCKS * 4 * EXTRINSIC_BEATS; index++) begin
            extrinsic_memory[index] = '1;
            clipped_memory[index] = '1;
        end

        // Read each case after the previous one
        for (int number = 0; number < 3; number++) begin
            folder = {CASE_ROOT, case_names[number], "/"};
            case_config[0] = '1;
            case_config[1] = '1;
            case_config[2] = '1;
            $readmemh({folder, "cfg.hex"}, case_config);
            blocks = case_config[0];
            if (blocks < 1 || total + blocks > MAX_BLOCKS || case_config[1] > 15) begin
                fail($sformatf("case %s: cfg.hex unreadable or too many blocks", case_names[number]));
                finish_run();
            end
            case_blocks[number] = blocks;
            case_shift[number] = case_config[1];
            case_width[number] = case_config[2];
            case_first_block[number] = total;
            for (int block = 0; block < blocks; block++) begin
                block_case[total + block] = number;
                block_index[total + block] = block;
            end
            $readmemh({folder, "smp.hex"}, sample_memory, total * SAMPLE_BEATS);
            $readmemh({folder, "apr.hex"}, apriori_memory, total * 3 * APRIORI_BEATS);
            $readmemh({folder, "ext.hex"}, extrinsic_memory, total * 4 * EXTRINSIC_BEATS);
            $readmemh({folder, "ext_clip.hex"}, clipped_memory, total * 4 * EXTRINSIC_BEATS);
            $display("case %s: %0d blocks, BM_SHIFT %0d, SM_W %0d", case_names[number], blocks, case_shift[number], case_width[number]);
            total = total + blocks;
        end

        // Check that every line was there
        for (int index = 0; index < total * SAMPLE_BEATS; index++) begin
            if (sample_memory[index][35:33] != 3'd0) begin
                fail($sformatf("smp.hex: beat %0d missing", index));
                finish_run();
            end
        end
        for (int index = 0; index < total * 3 * APRIORI_BEATS; index++) begin
            if (apriori_memory[index][27:24] != 4'd0) begin
                fail($sformatf("apr.hex: beat %0d missing", index));
                finish_run();
            end
        end
        for (int index = 0; index < total * 4 * EXTRINSIC_BEATS; index++) begin
            if (extrinsic_memory[index][15:12] != 4'd0) begin
                fail($sformatf("ext.hex: beat %0d missing", index));
                finish_run();
            end
            if (clipped_memory[index][15:12] != 4'd0) begin
                fail($sformatf("ext_clip.hex: beat %0d missing", index));
                finish_run();
            end
        end

        // Count the beats of each block that tell the two EXT_CLIP settings apart
        for (int block = 0; block < total; block++) begin
            differing = 0;
            for (int index = block * 4 * EXTRINSIC_BEATS; index < (block + 1) * 4 * EXTRINSIC_BEATS; index++) begin
                differing = differing + int'(extrinsic_memory[index] != clipped_memory[index]);
            end
            if (differing == 0) begin
                fail($sformatf("case %s block %0d: ext_clip.hex equals ext.hex", case_names[block_case[block]], block_index[block]));
            end
        end
    endtask

    function automatic int block_of(input int number, input int block);
        return case_first_block[number] + block;
    endfunction

    // Blocks sent to the detector
    int job_count = 0;
    int job_block [0:MAX_JOBS-1];
    longint job_first_sample [0:MAX_JOBS-1];
    longint job_last_sample [0:MAX_JOBS-1];
    realtime job_last_sample_time [0:MAX_JOBS-1];
    longint pass_start [0:MAX_JOBS-1][1:4];
    longint pass_end [0:MAX_JOBS-1][1:4];
    bit job_prepushed [0:MAX_JOBS-1][1:4];
    bit job_offer_at_first [0:MAX_JOBS-1];
    bit early_reported [0:MAX_JOBS-1][1:4];
    int job_beats [0:MAX_JOBS-1];

    // EXT_CLIP of each block, and of the blocks that start from now on
    bit job_clip [0:MAX_JOBS-1];
    bit block_clip = 1'b0;
    int clip_beats [0:1] = '{0, 0};

    function automatic string job_name(input int job);
        int block;
        block = job_block[job];
        return $sformatf("block %0d (%s %0d, EXT_CLIP %0d)", job, case_names[block_case[block]], block_index[block], job_clip[job]);
    endfunction

    task automatic clear_jobs();
        for (int job = 0; job < MAX_JOBS; job++) begin
            job_block[job] = 0;
            job_first_sample[job] = 0;
            job_last_sample[job] = 0;
            job_offer_at_first[job] = 1'b0;
            job_beats[job] = 0;
            job_clip[job] = 1'b0;
            for (int pass = 1; pass <= 4; pass++) begin
                pass_start[job][pass] = 0;
                pass_end[job][pass] = 0;
                job_prepushed[job][pass] = 1'b0;
                early_reported[job][pass] = 1'b0;
            end
        end
    endtask

    function automatic int new_job(input int block);
        int job;
        if (job_count >= MAX_JOBS) begin
            $display("BENCH FAIL: bench: more than %0d blocks in one run", MAX_JOBS);
            $finish;
        end
        job = job_count;
        job_count = job_count + 1;
        job_block[job] = block;
        job_clip[job] = block_clip;
        return job;
    endfunction

    // Stimulus settings, per pass
    int turnaround [1:4];
    int early_beat [1:4];
    int early_hold [1:4];
    int gap_max [1:4];
    int gap_from [1:4];
    int gap_to [1:4];
    int pause_beat [1:4];
    int pause_cycles [1:4];
    int ext_low_beat [1:4];
    int ext_low_cycles [1:4];
    int ext_random_from [1:4];
    int ext_random_to [1:4];

    task automatic clear_settings();
        for (int pass = 1; pass <= 4; pass++) begin
            turnaround[pass] = TURNAROUND;
            early_beat[pass] = -1;
            early_hold[pass] = 0;
            gap_max[pass] = 0;
            gap_from[pass] = 0;
            gap_to[pass] = APRIORI_BEATS - 1;
            pause_beat[pass] = -1;
            pause_cycles[pass] = 0;
            ext_low_beat[pass] = -1;
            ext_low_cycles[pass] = 0;
            ext_random_from[pass] = -1;
            ext_random_to[pass] = -1;
        end
    endtask

    // Sample source
    logic [35:0] sample_queue [$];
    int sample_delay_queue [$];
    int sample_tag_queue [$];
    bit sample_armed = 1'b0;
    int sample_wait = 0;
    bit sample_moved = 1'b0;
    int samples_taken = 0;

    task automatic push_sample(input logic [35:0] word, input int delay, input int tag);
        sample_queue.push_back(word);
        sample_delay_queue.push_back(delay);
        sample_tag_queue.push_back(tag);
    endtask

    // Queue a whole block; tags mark its header and its last beat
    task automatic send_samples(input int job, input int gap);
        int base;
        int tag;
        base = job_block[job] * SAMPLE_BEATS;
        for (int beat = 0; beat < SAMPLE_BEATS; beat++) begin
            tag = -1;
            if (beat == 0) begin
                tag = 2 * job;
            end
            if (beat == SAMPLE_BEATS - 1) begin
                tag = 2 * job + 1;
            end
            push_sample(sample_memory[base + beat], random_below(gap + 1), tag);
        end
    endtask

    // A-priori source (the LDPC stand-in's output)
    logic [24:0] apriori_queue [$];
    longint apriori_time_queue [$];
    int apriori_delay_queue [$];
    int apriori_tag_queue [$];
    bit apriori_armed = 1'b0;
    int apriori_wait = 0;
    bit apriori_moved = 1'b0;
    int apriori_taken = 0;
    int stale_taken = 0;
    longint stale_first_taken = 0;
    longint stale_last_taken = 0;

    task automatic push_apriori(input logic [24:0] word, input longint not_before, input int delay, input int tag);
        apriori_queue.push_back(word);
        apriori_time_queue.push_back(not_before);
        apriori_delay_queue.push_back(delay);
        apriori_tag_queue.push_back(tag);
    endtask

    // Queue the 512 beats of a pass, apr_first on beat 0
    task automatic push_apriori_pass(input int job, input int pass, input longint not_before);
        int base;
        int delay;
        base = (job_block[job] * 3 + pass - 2) * APRIORI_BEATS;
        for (int beat = 0; beat < APRIORI_BEATS; beat++) begin
            delay = 0;
            if (beat >= gap_from[pass] && beat <= gap_to[pass]) begin
                delay = random_below(gap_max[pass] + 1);
            end
            if (beat == pause_beat[pass]) begin
                delay = delay + pause_cycles[pass];
            end
            push_apriori({beat == 0, apriori_memory[base + beat][23:0]}, (beat == 0) ? not_before : 0, delay,
                         job * 4096 + (pass - 1) * 1024 + beat);
        end
    endtask

    // Queue beats of a dropped pass, which the ingress must discard
    task automatic push_stale_apriori(input int block, input int pass, input int from, input int count);
        int base;
        base = (block * 3 + pass - 2) * APRIORI_BEATS;
        for (int beat = from; beat < from + count; beat++) begin
            push_apriori({1'b0, apriori_memory[base + beat][23:0]}, 0, 0, -1);
        end
    endtask

    // Extrinsic sink (the LDPC stand-in's input)
    int expect_queue [$];
    int ext_pass = 1;
    int ext_beat = 0;
    bit ext_need_first = 1'b1;
    int blocks_done = 0;
    longint block_end_cycle [0:MAX_JOBS-1];
    bit ext_force_low = 1'b0;
    int ext_low_left = 0;
    int ext_random_left = 0;
    bit ext_random_level = 1'b1;
    bit ext_exempt = 1'b0;
    bit ext_held = 1'b0;
    logic [13:0] ext_held_value = 14'd0;
    int ext_beats_taken = 0;
    bit decoder_drop_expected = 1'b0;
    int decoder_drops = 0;

    task automatic expect_job(input int job);
        expect_queue.push_back(job);
    endtask

    // Forget every block in the detector after a power-down or a detector reset
    task automatic drop_blocks(input string reason);
        foreach (expect_queue[index]) begin
            note($sformatf("%s dropped by %s after %0d extrinsic beats", job_name(expect_queue[index]), reason, job_beats[expect_queue[index]]));
        end
        expect_queue.delete();
        ext_pass = 1;
        ext_beat = 0;
        ext_need_first = 1'b1;
        ext_low_left = 0;
        foreach (apriori_tag_queue[index]) begin
            apriori_tag_queue[index] = -1;
            apriori_queue[index][24] = 1'b0;
            apriori_time_queue[index] = 0;
        end
    endtask

    // Drop the partial block at the head, as the decoder does at the next block's ext_first
    task automatic decoder_drop();
        int job;
        int keep;
        job = expect_queue.pop_front();
        decoder_drops = decoder_drops + 1;
        note($sformatf("%s dropped by the decoder at the next ext_first, after %0d extrinsic beats", job_name(job), job_beats[job]));
        ext_pass = 1;
        ext_beat = 0;
        ext_low_left = 0;

        // Withdraw its a-priori beats, except one on offer, which stays until it moves
        keep = apr_valid ? 1 : 0;
        for (int index = apriori_queue.size() - 1; index >= keep; index--) begin
            if (apriori_tag_queue[index] >= 0 && apriori_tag_queue[index] / 4096 == job) begin
                apriori_queue.delete(index);
                apriori_time_queue.delete(index);
                apriori_delay_queue.delete(index);
                apriori_tag_queue.delete(index);
            end
        end
        if (keep == 1 && apriori_tag_queue[0] >= 0 && apriori_tag_queue[0] / 4096 == job) begin
            apriori_tag_queue[0] = -1;
        end
        if (!apr_valid) begin
            apriori_armed = 1'b0;
        end
    endtask

    // Withdraw the queued beats of both sources, except one on offer, which stays until it moves
    task automatic withdraw_sources();
        while (sample_queue.size() > (smp_valid ? 1 : 0)) begin
            void'(sample_queue.pop_back());
            void'(sample_delay_queue.pop_back());
            void'(sample_tag_queue.pop_back());
        end
        if (sample_tag_queue.size() > 0) begin
            sample_tag_queue[0] = -1;
        end
        while (apriori_queue.size() > (apr_valid ? 1 : 0)) begin
            void'(apriori_queue.pop_back());
            void'(apriori_time_queue.pop_back());
            void'(apriori_delay_queue.pop_back());
            void'(apriori_tag_queue.pop_back());
        end
        if (apriori_tag_queue.size() > 0) begin
            apriori_tag_queue[0] = -1;
        end
        if (!smp_valid) begin
            sample_armed = 1'b0;
        end
        if (!apr_valid) begin
            apriori_armed = 1'b0;
        end
    endtask

    // Check one extrinsic beat against the model
    task automatic take_extrinsic();
        int job;
        int index;
        logic [11:0] expected;
        ext_beats_taken = ext_beats_taken + 1;
        if (expect_queue.size() == 0) begin
            fail($sformatf("extrinsic beat 0x%03x with no block in the detector", ext_data));
            return;
        end
        job = expect_queue[0];

        // A new block in mid-block means the detector dropped the partial one
        if (ext_first === 1'b1 && !ext_need_first && (ext_pass != 1 || ext_beat != 0)) begin
            if (!decoder_drop_expected || expect_queue.size() < 2) begin
                fail($sformatf("%s pass %0d beat %0d: ext_first in mid-block", job_name(job), ext_pass, ext_beat));
            end else begin
                decoder_drop();
                decoder_drop_expected = 1'b0;
                job = expect_queue[0];
            end
        end
        if (ext_need_first && ext_first !== 1'b1) begin
            fail($sformatf("%s: the first beat of a new block lacks ext_first", job_name(job)));
        end
        ext_need_first = 1'b0;
        index = (job_block[job] * 4 + ext_pass - 1) * EXTRINSIC_BEATS + ext_beat;
        expected = job_clip[job] ? clipped_memory[index][11:0] : extrinsic_memory[index][11:0];
        clip_beats[job_clip[job]] = clip_beats[job_clip[job]] + 1;

        // Only step 0 of a block's first pass is marked first
        if (ext_first !== (ext_pass == 1 && ext_beat == 0)) begin
            fail($sformatf("%s pass %0d beat %0d: ext_first is %b", job_name(job), ext_pass, ext_beat, ext_first));
        end
        if (ext_last !== (ext_beat == EXTRINSIC_BEATS - 1)) begin
            fail($sformatf("%s pass %0d beat %0d: ext_last is %b", job_name(job), ext_pass, ext_beat, ext_last));
        end
        if (ext_data !== expected) begin
            fail($sformatf("%s pass %0d beat %0d: ext_data 0x%03x, model 0x%03x (0x%03x with the other EXT_CLIP)", job_name(job), ext_pass, ext_beat,
                           ext_data, expected, job_clip[job] ? extrinsic_memory[index][11:0] : clipped_memory[index][11:0]));
        end
        job_beats[job] = job_beats[job] + 1;

        // Check the start rules from the first beat of a pass
        if (ext_beat == 0) begin
            if (ext_pass == 1 && (job_last_sample[job] == 0 || cycle < job_last_sample[job] + 128)) begin
                fail($sformatf("%s: pass 1 sent its first extrinsic beat before its last sample word could be used", job_name(job)));
            end
            if (ext_pass > 1 && (pass_start[job][ext_pass] == 0 || cycle < pass_start[job][ext_pass] + 128)) begin
                fail($sformatf("%s: pass %0d sent its first extrinsic beat before its first a-priori beat could be used", job_name(job), ext_pass));
            end
        end

        // Offer pass 2 as soon as the block's first beat is taken
        if (ext_pass == 1 && ext_beat == 0 && job_offer_at_first[job] && !job_prepushed[job][2]) begin
            push_apriori_pass(job, 2, cycle + 1);
            job_prepushed[job][2] = 1'b1;
        end

        // Stall the output at a set beat
        if (ext_beat == ext_low_beat[ext_pass]) begin
            ext_low_left = ext_low_cycles[ext_pass];
        end

        // Offer the next pass early at a set beat, and hold back the rest of this pass
        if (ext_pass < 4 && ext_beat == early_beat[ext_pass + 1] && !job_prepushed[job][ext_pass + 1]) begin
            push_apriori_pass(job, ext_pass + 1, cycle + 1);
            job_prepushed[job][ext_pass + 1] = 1'b1;
            ext_low_left = early_hold[ext_pass + 1];
        end

        // Close the pass, and answer with the next pass's a-priori values
        if (ext_beat == EXTRINSIC_BEATS - 1) begin
            pass_end[job][ext_pass] = cycle;
            if (ext_pass < 4) begin
                if (!job_prepushed[job][ext_pass + 1]) begin
                    push_apriori_pass(job, ext_pass + 1, cycle + turnaround[ext_pass + 1]);
                end
                note($sformatf("%s pass %0d done", job_name(job), ext_pass));
                ext_pass = ext_pass + 1;
            end else begin
                note($sformatf("%s pass 4 done, block complete", job_name(job)));
                block_end_cycle[blocks_done] = cycle;
                blocks_done = blocks_done + 1;
                void'(expect_queue.pop_front());
                ext_pass = 1;
            end
            ext_beat = 0;
        end else begin
            ext_beat = ext_beat + 1;
        end
    endtask

    // Record one a-priori beat and check that it waited for the previous pass
    task automatic take_apriori();
        int tag;
        int job;
        int pass;
        int beat;
        tag = apriori_tag_queue.pop_front();
        void'(apriori_queue.pop_front());
        void'(apriori_time_queue.pop_front());
        void'(apriori_delay_queue.pop_front());
        apriori_armed = 1'b0;
        apriori_moved = 1'b1;
        apriori_taken = apriori_taken + 1;
        if (trace) begin
            note($sformatf("a-priori beat taken: tag %0d, apr_first %b, data 0x%06x", tag, apr_first, apr_data));
        end
        if (tag < 0) begin
            stale_taken = stale_taken + 1;
            stale_last_taken = cycle;
            if (stale_first_taken == 0) begin
                stale_first_taken = cycle;
            end
        end else begin
            job = tag / 4096;
            pass = (tag / 1024) % 4 + 1;
            beat = tag % 1024;
            if (beat == 0) begin
                pass_start[job][pass] = cycle;
            end
            if (pass_end[job][pass - 1] == 0 && !early_reported[job][pass]) begin
                fail($sformatf("%s: a-priori beat %0d of pass %0d taken before the last extrinsic beat of pass %0d (reported once a pass)", job_name(job), beat, pass, pass - 1));
                early_reported[job][pass] = 1'b1;
            end
        end
    endtask

    // Record one sample beat
    task automatic take_sample();
        int tag;
        tag = sample_tag_queue.pop_front();
        void'(sample_queue.pop_front());
        void'(sample_delay_queue.pop_front());
        sample_armed = 1'b0;
        sample_moved = 1'b1;
        samples_taken = samples_taken + 1;
        if (tag >= 0 && tag % 2 == 0) begin
            job_first_sample[tag / 2] = cycle;
        end
        if (tag >= 0 && tag % 2 == 1) begin
            job_last_sample[tag / 2] = cycle;
            job_last_sample_time[tag / 2] = $realtime + det_period_ns / 2.0 - 0.5;
            note($sformatf("%s: last sample beat taken", job_name(tag / 2)));
        end
    endtask

    // Present the next sample beat once its delay has run out
    task automatic drive_samples();
        if (sample_moved) begin
            smp_valid = 1'b0;
            sample_moved = 1'b0;
        end
        if (!smp_valid && sample_queue.size() > 0) begin
            if (!sample_armed) begin
                sample_wait = sample_delay_queue[0];
                sample_armed = 1'b1;
            end
            if (sample_wait > 0) begin
                sample_wait = sample_wait - 1;
            end else begin
                smp_valid = 1'b1;
                smp_head = sample_queue[0][32];
                smp_data = sample_queue[0][31:0];
            end
        end
    endtask

    // Present the next a-priori beat once its time and delay have come
    task automatic drive_apriori();
        if (apriori_moved) begin
            apr_valid = 1'b0;
            apriori_moved = 1'b0;
        end
        if (!apr_valid && apriori_queue.size() > 0 && cycle >= apriori_time_queue[0]) begin
            if (!apriori_armed) begin
                apriori_wait = apriori_delay_queue[0];
                apriori_armed = 1'b1;
            end
            if (apriori_wait > 0) begin
                apriori_wait = apriori_wait - 1;
            end else begin
                apr_valid = 1'b1;
                apr_first = apriori_queue[0][24];
                apr_data = apriori_queue[0][23:0];
            end
        end
    endtask

    // Choose ext_ready for this cycle
    task automatic drive_extrinsic_ready();
        bit random_window;
        random_window = expect_queue.size() > 0 && ext_random_from[ext_pass] >= 0
                        && ext_beat >= ext_random_from[ext_pass] && ext_beat <= ext_random_to[ext_pass];
        if (bench_state::settling) begin
            ext_ready = 1'b0;
        end else if (ext_force_low) begin
            ext_ready = 1'b0;
        end else if (ext_low_left > 0) begin
            ext_ready = 1'b0;
            ext_low_left = ext_low_left - 1;
        end else if (random_window) begin
            if (ext_random_left == 0) begin
                ext_random_level = !ext_random_level;
                if (ext_random_level) begin
                    ext_random_left = 1 + random_below(10);
                end else if (random_below(8) == 0) begin
                    ext_random_left = 20 + random_below(40);
                end else begin
                    ext_random_left = 1 + random_below(4);
                end
            end
            ext_random_left = ext_random_left - 1;
            ext_ready = ext_random_level;
        end else begin
            ext_ready = 1'b1;
        end
    endtask

    // Power events seen at the ports
    longint pwr_good_rise = 0;
    longint ports_open = 0;
    longint pwr_en_fall = 0;
    longint pwr_en_rise = 0;
    int pwr_en_falls = 0;
    bit pwr_good_seen = 1'b0;
    bit pwr_en_seen = 1'b0;
    int test_mode_cycles = 0;
    int smp_ready_cycles = 0;
    bit smp_ready_seen = 1'b0;
    longint smp_ready_rise = 0;

    // Count det_clk edges in det_rst_n, since the detector side resets through a synchroniser
    localparam int RESET_EDGES = 2;
    int reset_edges = 0;

    initial begin : reset_edge_count
        forever begin
            @(posedge det_clk);
            reset_edges = (det_rst_n === 1'b0) ? reset_edges + 1 : 0;
            if (reset_edges > RESET_EDGES) begin
                bench_state::settling = 1'b0;
            end
        end
    end

    // Check the clamps, the load switch and unknowns before each det_clk edge
    task automatic check_detector_ports();
        bit switched_on;
        logic [24:0] switched;
        switched = {smp_ready, apr_ready, ext_valid, ext_first, ext_last, ext_data, scan_out[7:0]};
        if (cycle > 2 && det_rst_n === 1'b1 && $isunknown({smp_ready, apr_ready, ext_valid, pwr_en})) begin
            fail("unknown value on smp_ready, apr_ready, ext_valid or pwr_en");
        end
        if (test_mode) begin
            test_mode_cycles = test_mode_cycles + 1;
            if (test_mode_cycles > 2 && pwr_en !== 1'b1) begin
                fail("pwr_en low in test_mode");
            end
        end else begin
            test_mode_cycles = 0;
            switched_on = pwr_en === 1'b1 && (det_rst_n === 1'b1 || reset_edges < RESET_EDGES);
            if (cycle > 2 && !switched_on && switched !== 25'd0) begin
                fail($sformatf("switched outputs not clamped while off (smp_ready %b apr_ready %b ext_valid %b ext_first %b ext_last %b ext_data 0x%03x scan_out 0x%02x)",
                               smp_ready, apr_ready, ext_valid, ext_first, ext_last, ext_data, scan_out[7:0]));
            end
            if (cycle > 2 && det_rst_n === 1'b0 && reset_edges >= RESET_EDGES && pwr_en !== 1'b0) begin
                fail("pwr_en high while det_rst_n is low");
            end

            // Check the switched chain outputs, clamped in function whether on or off
            if (cycle > 2 && scan_out[7:0] !== 8'd0) begin
                fail($sformatf("scan_out[7:0] 0x%02x outside test_mode", scan_out[7:0]));
            end
        end

        // Record the load switch edges
        if (pwr_good && !pwr_good_seen) begin
            pwr_good_rise = cycle;
            ports_open = 0;
        end
        pwr_good_seen = pwr_good;
        if (pwr_en_seen && pwr_en !== 1'b1) begin
            pwr_en_fall = cycle;
            pwr_en_falls = pwr_en_falls + 1;
        end
        if (!pwr_en_seen && pwr_en === 1'b1) begin
            pwr_en_rise = cycle;
        end
        pwr_en_seen = pwr_en === 1'b1;
        if (pwr_good && ports_open == 0 && (smp_ready === 1'b1 || apr_ready === 1'b1)) begin
            ports_open = cycle;
        end
        if (smp_ready === 1'b1) begin
            smp_ready_cycles = smp_ready_cycles + 1;
            if (!smp_ready_seen) begin
                smp_ready_rise = cycle;
            end
        end
        smp_ready_seen = smp_ready === 1'b1;
    endtask

    // Flag a switched output that changes between det_clk edges
    bit edge_monitor = 1'b0;
    realtime last_rise_time = 0.0;
    int edge_changes = 0;

    always @(posedge det_clk) begin
        last_rise_time = $realtime;
    end

    always @(smp_ready or apr_ready or ext_valid or ext_first or ext_last or ext_data) begin
        if (edge_monitor) begin
            edge_changes = edge_changes + 1;
            if ($realtime != last_rise_time) begin
                fail($sformatf("streaming output changed %.3f ns after a det_clk edge (smp_ready %b apr_ready %b ext_valid %b ext_first %b ext_last %b ext_data 0x%03x, det_rst_n %b)",
                               $realtime - last_rise_time, smp_ready, apr_ready, ext_valid, ext_first, ext_last, ext_data, det_rst_n));
            end
        end
    end

    // Hold an unaccepted extrinsic beat stable while the domain is on
    task automatic check_extrinsic_hold();
        bit on;
        on = pwr_en === 1'b1 && (det_rst_n === 1'b1 || reset_edges < RESET_EDGES) && !ext_exempt && !test_mode;
        if (ext_held && on) begin
            if (ext_valid !== 1'b1) begin
                fail("ext_valid fell before its beat was accepted");
            end else if ({ext_first, ext_last, ext_data} !== ext_held_value) begin
                fail($sformatf("extrinsic beat changed while waiting for ext_ready (0x%04x to 0x%04x)", ext_held_value, {ext_first, ext_last, ext_data}));
            end
        end
        ext_held = ext_valid === 1'b1 && ext_ready !== 1'b1;
        ext_held_value = {ext_first, ext_last, ext_data};
    endtask

    // Streaming engine: drive just after each falling det_clk edge, decide the beats of the next rising edge
    initial begin : stream_engine
        forever begin
            @(negedge det_clk);
            #0.1;
            cycle = cycle + 1;
            if (cycle > watchdog_cycles) begin
                fail($sformatf("watchdog: %s still running after %0d det_clk cycles", test_name, watchdog_cycles));
                finish_run();
            end
            drive_samples();
            drive_apriori();
            drive_extrinsic_ready();
            #0.4;
            if (bench_state::settling) begin
                continue;
            end
            check_detector_ports();
            check_extrinsic_hold();
            if (smp_valid && smp_ready === 1'b1) begin
                take_sample();
            end
            if (apr_valid && apr_ready === 1'b1) begin
                take_apriori();
            end
            if (ext_valid === 1'b1 && ext_ready) begin
                take_extrinsic();
            end
        end
    end

    // Bus transfer slots
    localparam int BUS_SLOTS = 256;
    bit bus_write_slot [0:BUS_SLOTS-1];
    logic [11:0] bus_address_slot [0:BUS_SLOTS-1];
    logic [2:0] bus_size_slot [0:BUS_SLOTS-1];
    logic [31:0] bus_wdata_slot [0:BUS_SLOTS-1];
    int bus_expected_slot [0:BUS_SLOTS-1];
    bit bus_chained_slot [0:BUS_SLOTS-1];
    logic [31:0] bus_rdata_slot [0:BUS_SLOTS-1];
    bit bus_done_slot [0:BUS_SLOTS-1];
    realtime bus_done_time_slot [0:BUS_SLOTS-1];
    int bus_issued = 0;
    int bus_started = 0;
    int bus_address_ticket = -1;
    int bus_data_ticket = -1;
    bit bus_error_first = 1'b0;
    int bus_wait_cycles = 0;
    bit bus_hold = 1'b0;
    int bus_cycles = 0;

    // Drive the address and data phases
    task automatic bus_drive();
        int slot;
        if (bus_data_ticket >= 0 && bus_write_slot[bus_data_ticket % BUS_SLOTS]) begin
            hwdata = bus_wdata_slot[bus_data_ticket % BUS_SLOTS];
        end
        if (bus_address_ticket < 0 && !bus_hold && !bus_error_first && bus_started < bus_issued) begin
            slot = bus_started % BUS_SLOTS;
            if (bus_data_ticket < 0 || bus_chained_slot[slot]) begin
                bus_address_ticket = bus_started;
                bus_started = bus_started + 1;
            end
        end
        if (bus_address_ticket >= 0) begin
            slot = bus_address_ticket % BUS_SLOTS;
            hsel = 1'b1;
            htrans = 2'b10;
            haddr = bus_address_slot[slot];
            hwrite = bus_write_slot[slot];
            hsize = bus_size_slot[slot];
        end else begin
            hsel = 1'b0;
            htrans = 2'b00;
            hwrite = 1'b0;
        end
    endtask

    // Close a data phase and check the response
    task automatic bus_complete(input int ticket);
        int slot;
        int allowed_waits;
        string kind;
        slot = ticket % BUS_SLOTS;
        kind = $sformatf("%s 0x%03x", bus_write_slot[slot] ? "write" : "read", bus_address_slot[slot]);

        // Only a CMD write takes a wait state, while the slave checks its data
        allowed_waits = (bus_write_slot[slot] && bus_address_slot[slot] == ADDR_CMD) ? 1 : 0;
        if ($isunknown({hresp, hrdata})) begin
            fail($sformatf("bus %s: unknown hresp or hrdata", kind));
        end
        if (hresp === 1'b1 && !bus_error_first) begin
            fail($sformatf("bus %s: ERROR response without its first cycle", kind));
        end
        if (hresp === 1'b0 && bus_error_first) begin
            fail($sformatf("bus %s: ERROR first cycle followed by OKAY", kind));
        end
        if (hresp === 1'b0 && bus_wait_cycles != allowed_waits) begin
            fail($sformatf("bus %s: OKAY after %0d wait states, expected %0d", kind, bus_wait_cycles, allowed_waits));
        end
        if (hresp === 1'b1 && bus_wait_cycles > allowed_waits) begin
            fail($sformatf("bus %s: ERROR after %0d wait states, at most %0d expected", kind, bus_wait_cycles, allowed_waits));
        end
        if (bus_expected_slot[slot] != EITHER && hresp !== bus_expected_slot[slot][0]) begin
            fail($sformatf("bus %s (size %0d, data 0x%08x): %s response, expected %s", kind, bus_size_slot[slot], bus_wdata_slot[slot],
                           hresp ? "ERROR" : "OKAY", bus_expected_slot[slot] == ERROR ? "ERROR" : "OKAY"));
        end
        bus_rdata_slot[slot] = hrdata;
        bus_done_time_slot[slot] = $realtime;
        bus_done_slot[slot] = 1'b1;
    endtask

    // Follow HREADYOUT and HRESP
    task automatic bus_evaluate();
        if (hresetn === 1'b0 && hreadyout !== 1'b1) begin
            fail("hreadyout low in bus reset");
        end
        if (bus_cycles > 2 && hresetn === 1'b0 && irq !== 1'b0) begin
            fail("irq high in bus reset");
        end
        if (bus_data_ticket >= 0) begin
            if (hreadyout === 1'b1) begin
                bus_complete(bus_data_ticket);
                bus_data_ticket = -1;
                bus_error_first = 1'b0;
                bus_wait_cycles = 0;
                if (bus_address_ticket >= 0) begin
                    bus_data_ticket = bus_address_ticket;
                    bus_address_ticket = -1;
                end
            end else if (hresp === 1'b1) begin
                if (bus_error_first) begin
                    fail("ERROR first cycle longer than one cycle");
                end
                bus_error_first = 1'b1;

                // Cancel the pipelined transfer, as a master may in the first ERROR cycle
                if (bus_address_ticket >= 0) begin
                    bus_started = bus_started - 1;
                    bus_address_ticket = -1;
                end
            end else begin
                bus_wait_cycles = bus_wait_cycles + 1;
                if (bus_wait_cycles > 32) begin
                    fail("bus data phase never completed");
                    finish_run();
                end
            end
        end else if (bus_address_ticket >= 0) begin
            if (hreadyout === 1'b1) begin
                bus_data_ticket = bus_address_ticket;
                bus_address_ticket = -1;
            end else begin
                fail("hreadyout low with no transfer in its data phase");
            end
        end
    endtask

    // Bus engine: drive just after each falling hclk edge, sample before the rising one
    initial begin : bus_engine
        forever begin
            @(negedge hclk);
            #0.1;
            bus_cycles = bus_cycles + 1;
            bus_drive();
            #0.4;
            bus_evaluate();
        end
    end

    // Abandon the transfers in flight, as the master does when hresetn asserts
    task automatic bus_abort();
        if (bus_data_ticket >= 0) begin
            bus_done_slot[bus_data_ticket % BUS_SLOTS] = 1'b1;
            note($sformatf("bus transfer to 0x%03x abandoned in its data phase", bus_address_slot[bus_data_ticket % BUS_SLOTS]));
        end
        if (bus_address_ticket >= 0) begin
            bus_done_slot[bus_address_ticket % BUS_SLOTS] = 1'b1;
            note($sformatf("bus transfer to 0x%03x abandoned in its address phase", bus_address_slot[bus_address_ticket % BUS_SLOTS]));
        end
        bus_data_ticket = -1;
        bus_address_ticket = -1;
        bus_error_first = 1'b0;
        bus_wait_cycles = 0;
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
    endtask

    // Bus access tasks
    task automatic bus_request(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                               input int expected, input bit chained, output int ticket);
        int slot;
        ticket = bus_issued;
        slot = ticket % BUS_SLOTS;
        bus_write_slot[slot] = write;
        bus_address_slot[slot] = address;
        bus_size_slot[slot] = size;
        bus_wdata_slot[slot] = data;
        bus_expected_slot[slot] = expected;
        bus_chained_slot[slot] = chained;
        bus_done_slot[slot] = 1'b0;
        bus_issued = bus_issued + 1;
    endtask

    task automatic bus_wait(input int ticket);
        int waited;
        waited = 0;
        while (!bus_done_slot[ticket % BUS_SLOTS]) begin
            @(negedge hclk);
            waited = waited + 1;
            if (waited > 200) begin
                fail($sformatf("bus transfer to 0x%03x never completed", bus_address_slot[ticket % BUS_SLOTS]));
                finish_run();
            end
        end
    endtask

    task automatic bus_idle();
        while (bus_started < bus_issued || bus_address_ticket >= 0 || bus_data_ticket >= 0) begin
            @(negedge hclk);
        end
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input int expected = OKAY, input logic [2:0] size = 3'd2);
        int ticket;
        bus_request(1'b1, address, data, size, expected, 1'b0, ticket);
        bus_wait(ticket);
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input int expected = OKAY, input logic [2:0] size = 3'd2);
        int ticket;
        bus_request(1'b0, address, 32'd0, size, expected, 1'b0, ticket);
        bus_wait(ticket);
        data = bus_rdata_slot[ticket % BUS_SLOTS];
    endtask

    task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x (mask 0x%08x)", what, address, data, expected, mask));
        end
    endtask

    // Read STATUS until its masked bits match
    logic [31:0] last_status = 32'd0;

    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int polls, input string what);
        logic [31:0] status;
        int count;
        count = 0;
        reg_read(ADDR_STATUS, status);
        while ((status & mask) != value) begin
            count = count + 1;
            if (count > polls) begin
                fail($sformatf("%s: STATUS still 0x%08x after %0d reads", what, status, polls));
                finish_run();
            end
            reg_read(ADDR_STATUS, status);
        end
        last_status = status;
    endtask

    // Read IRQ_STATUS a few times, since events reach it through crossings
    task automatic check_irq(input logic [31:0] set_bits, input logic [31:0] clear_bits, input string what);
        logic [31:0] data;
        int reads;
        reads = 0;
        reg_read(ADDR_IRQ_STATUS, data);
        while ((data & set_bits) != set_bits && reads < 12) begin
            reads = reads + 1;
            reg_read(ADDR_IRQ_STATUS, data);
        end
        if ((data & set_bits) != set_bits || (data & clear_bits) != 0) begin
            fail($sformatf("%s: IRQ_STATUS 0x%02x, expected bits 0x%02x set and 0x%02x clear", what, data, set_bits, clear_bits));
        end
    endtask

    // Configuration and power
    int good_count = 64;
    int drain_count = 1024;

    // Load CFG_DET and CFG_PWR while off; the blocks that follow expect its EXT_CLIP
    task automatic configure(input logic [31:0] detector, input logic [31:0] power);
        note($sformatf("configure BM_SHIFT %0d, EXT_CLIP %0d, CFG_PWR 0x%08x", detector[3:0], detector[4], power));
        wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, "configuration reload after reset");
        reg_write(ADDR_CFG_DET, detector);
        wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, "CFG_DET load while off");
        reg_write(ADDR_CFG_PWR, power);
        wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, "CFG_PWR load while off");
        reg_check(ADDR_CFG_DET, detector, 32'hFFFF_FFFF, "CFG_DET after write");
        reg_check(ADDR_CFG_PWR, power, 32'hFFFF_FFFF, "CFG_PWR after write");
        good_count = power[15:0];
        drain_count = power[31:16];
        block_clip = detector[4];
    endtask

    // Check that the ports opened GOOD_COUNT cycles after pwr_good rose
    task automatic check_ports_open(input int count);
        longint deadline;
        longint delay;
        deadline = cycle + count + 200;
        while (ports_open == 0) begin
            @(negedge det_clk);
            if (cycle > deadline) begin
                fail("no port ready after power-up");
                return;
            end
        end
        delay = ports_open - pwr_good_rise;
        note($sformatf("ports open %0d cycles after pwr_good rose (GOOD_COUNT %0d)", delay, count));
        if (delay < count || delay > count + 16) begin
            fail($sformatf("ports opened %0d cycles after pwr_good rose, GOOD_COUNT is %0d", delay, count));
        end
    endtask

    bit [3:0] states_seen = 4'd0;

    task automatic wait_power_state(input int state, input int polls, input string what);
        logic [31:0] status;
        int count;
        count = 0;
        states_seen = 4'd0;
        reg_read(ADDR_STATUS, status);
        states_seen[status[1:0]] = 1'b1;
        while (status[1:0] != state) begin
            if (state == STATE_ON && status[1:0] == STATE_POWERING_DOWN) begin
                fail($sformatf("%s: PWR_STATE powering down", what));
            end
            count = count + 1;
            if (count > polls) begin
                fail($sformatf("%s: PWR_STATE %0d after %0d reads, expected %0d", what, status[1:0], polls, state));
                finish_run();
            end
            reg_read(ADDR_STATUS, status);
            states_seen[status[1:0]] = 1'b1;
        end
        last_status = status;
    endtask

    task automatic power_up();
        note("power-up");
        reg_write(ADDR_CMD, CMD_PWR_UP);
        wait_power_state(STATE_ON, 400, "power-up");
        if (!states_seen[STATE_POWERING_UP]) begin
            fail("PWR_STATE never read powering up during power-up");
        end
        if (pwr_en !== 1'b1) begin
            fail("pwr_en low with PWR_STATE on");
        end
        if ((last_status & STATUS_PWR_GOOD) == 0) begin
            fail("STATUS.PWR_GOOD low with PWR_STATE on");
        end
        check_ports_open(good_count);
        check_irq(IRQ_PWR_ON, IRQ_CMD_REJECTED, "after power-up");
        reg_write(ADDR_IRQ_STATUS, IRQ_PWR_ON);
        check_irq(0, IRQ_PWR_ON, "after clearing PWR_ON");
        note("powered up");
    endtask

    // Drop the blocks once det_rst_n has reached the detector side, which takes a few edges
    task automatic drop_after_reset(input string reason);
        while (reset_edges < RESET_EDGES) begin
            @(posedge det_clk);
        end
        @(negedge det_clk);
        #1.0;
        drop_blocks(reason);
    endtask

    task automatic pulse_det_reset();
        @(posedge det_clk);
        #1.3;
        det_rst_n = 1'b0;
        drop_after_reset("det_rst_n");
        repeat (6) @(negedge det_clk);
        #0.05;
        det_rst_n = 1'b1;
        repeat (4) @(negedge hclk);
    endtask

    // Wait for a number of extrinsic beats of one block
    task automatic wait_job_beats(input int job, input int beats, input int limit);
        longint deadline;
        deadline = cycle + limit;
        while (job_beats[job] < beats) begin
            @(negedge det_clk);
            if (cycle > deadline) begin
                fail($sformatf("%s: only %0d of %0d extrinsic beats after %0d cycles", job_name(job), job_beats[job], beats, limit));
                finish_run();
            end
        end
    endtask

    task automatic wait_blocks(input int count, input int limit);
        longint deadline;
        deadline = cycle + limit;
        while (blocks_done < count) begin
            @(negedge det_clk);
            if (cycle > deadline) begin
                fail($sformatf("%0d of %0d blocks done after %0d cycles", blocks_done, count, limit));
                finish_run();
            end
        end
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge det_clk);
    endtask

    // Start a block: queue its samples and expect its four passes
    task automatic start_block(input int block, input int gap, output int job);
        job = new_job(block);
        send_samples(job, gap);
        expect_job(job);
    endtask

    // Check the block counters and the interrupt at the end of a run
    task automatic check_counts(input int done, input int dropped);
        logic [31:0] data;
        logic [31:0] status;
        logic [31:0] enable;

        // Allow for the counters' crossing
        wait_cycles(40);
        reg_read(ADDR_BLOCK_COUNT, data);
        if (done >= 0 && data[15:0] != done) begin
            fail($sformatf("BLOCK_COUNT done %0d, expected %0d", data[15:0], done));
        end
        if (dropped >= 0 && data[31:16] != dropped) begin
            fail($sformatf("BLOCK_COUNT dropped %0d, expected %0d", data[31:16], dropped));
        end
        reg_read(ADDR_IRQ_STATUS, status);
        reg_read(ADDR_IRQ_ENABLE, enable);
        @(negedge hclk);
        if (irq !== ((status & enable) != 0)) begin
            fail($sformatf("irq %b with IRQ_STATUS 0x%02x and IRQ_ENABLE 0x%02x", irq, status, enable));
        end
    endtask

    // Check that the bench's own queues emptied
    task automatic check_drained();
        if (expect_queue.size() != 0) begin
            fail($sformatf("%0d blocks still expected", expect_queue.size()));
        end
        if (sample_queue.size() != 0) begin
            fail($sformatf("%0d sample beats never taken", sample_queue.size()));
        end
        if (apriori_queue.size() != 0) begin
            fail($sformatf("%0d a-priori beats never taken", apriori_queue.size()));
        end
    endtask

    task automatic reset_and_check_id();
        note("reset");
        repeat (8) @(negedge hclk);
        #0.05;
        hresetn = 1'b1;
        @(negedge det_clk);
        #0.05;
        det_rst_n = 1'b1;
        repeat (4) @(negedge hclk);
        reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    endtask

    // Workload: back-to-back nominal blocks with the longest allowed decoder turnaround
    task automatic test_workload();
        int jobs [0:2];
        longint cycles;
        longint longest_pass;
        longint longest_block;
        note("workload: three nominal blocks back to back, turnaround 38 cycles");
        configure(case_shift[NOMINAL], CFG_PWR_DEFAULT);
        power_up();
        for (int block = 0; block < 3; block++) begin
            start_block(block_of(NOMINAL, block), 0, jobs[block]);
        end
        wait_blocks(3, 20000);

        // Measure passes 2 to 4 and the block interval
        longest_pass = 0;
        for (int block = 0; block < 3; block++) begin
            note($sformatf("%s: pass 1 ends %0d cycles after its last sample", job_name(jobs[block]),
                           pass_end[jobs[block]][1] - job_last_sample[jobs[block]]));
            for (int pass = 2; pass <= 4; pass++) begin
                cycles = pass_end[jobs[block]][pass] - pass_start[jobs[block]][pass] + 1;
                note($sformatf("%s pass %0d: %0d cycles, first a-priori beat %0d cycles after the last extrinsic beat", job_name(jobs[block]), pass, cycles,
                               pass_start[jobs[block]][pass] - pass_end[jobs[block]][pass - 1]));
                if (cycles > longest_pass) begin
                    longest_pass = cycles;
                end
            end
        end
        longest_block = 0;
        for (int block = 1; block < 3; block++) begin
            cycles = block_end_cycle[block] - block_end_cycle[block - 1];
            note($sformatf("block interval %0d cycles", cycles));
            if (cycles > longest_block) begin
                longest_block = cycles;
            end
        end
        $display("FIGURE pass_cycles %0d", longest_pass);
        $display("FIGURE block_cycles %0d", longest_block);
        if (longest_pass > PASS_LIMIT) begin
            fail($sformatf("a pass took %0d cycles, the limit is %0d", longest_pass, PASS_LIMIT));
        end
        if (longest_block > BLOCK_LIMIT) begin
            fail($sformatf("blocks came %0d cycles apart, the limit is %0d", longest_block, BLOCK_LIMIT));
        end
        check_irq(IRQ_BLOCK_DONE, IRQ_FRAME_ERR | IRQ_BLOCK_DROPPED, "after the workload");
        check_counts(3, 0);
    endtask

    // Back-pressure: random ext_ready and late, gapped a-priori beats in mid-window
    task automatic test_backpressure();
        int job;
        note($sformatf("backpressure: seed %0d", seed));
        for (int pass = 1; pass <= 4; pass++) begin
            ext_random_from[pass] = 64 + random_below(64);
            ext_random_to[pass] = 900 + random_below(100);
        end
        for (int pass = 2; pass <= 4; pass++) begin
            gap_max[pass] = 3 + random_below(4);
            gap_from[pass] = 32 + random_below(64);
            gap_to[pass] = 300 + random_below(150);
            pause_beat[pass] = 150 + random_below(100);
            pause_cycles[pass] = 60 + random_below(120);
        end
        turnaround[2] = 0;
        turnaround[3] = 60 + random_below(60);
        turnaround[4] = random_below(TURNAROUND + 1);
        configure(case_shift[NOMINAL], CFG_PWR_DEFAULT);
        power_up();
        start_block(block_of(NOMINAL, 0), 0, job);
        start_block(block_of(NOMINAL, 1), 1, job);
        wait_blocks(2, 24000);
        check_irq(IRQ_BLOCK_DONE, IRQ_FRAME_ERR | IRQ_BLOCK_DROPPED, "after back-pressure");
        check_counts(2, 0);
    endtask

    // Count det_clk edges from the release of det_rst_n until pwr_en is high
    int release_edges = 0;

    task automatic count_release_edges();
        release_edges = 0;
        while (release_edges < 1000) begin
            @(posedge det_clk);
            release_edges = release_edges + 1;
            @(negedge det_clk);
            if (pwr_en === 1'b1) begin
                break;
            end
        end
    endtask

    // Detector reset alone in mid-pass
    task automatic test_det_reset();
        int dropped;
        int done;
        int first;
        int second;
        int ticket;
        int leftover;
        logic [31:0] status;
        logic [31:0] power;
        power = 32'h0400_0064;
        note("det_reset: det_rst_n alone in mid-pass, EXT_CLIP set before and cleared by a load that the reset overtakes");
        configure(case_shift[STRONG] | CFG_DET_EXT_CLIP, power);
        power_up();

        // Drop one block by PWR_DOWN, so that the dropped counter is set before the reset
        note("a block dropped by PWR_DOWN before the reset");
        start_block(block_of(STRONG, 0), 0, dropped);
        wait_job_beats(dropped, 300, 5000);
        reg_write(ADDR_CMD, CMD_PWR_DOWN);
        wait_power_state(STATE_OFF, 200, "power-down before the reset");
        drop_blocks("PWR_DOWN");
        check_irq(IRQ_BLOCK_DROPPED | IRQ_PWR_OFF, IRQ_BLOCK_DONE, "after power-down");
        power_up();

        // Finish one block, so that the done counter is set too
        note("a block done before the reset");
        start_block(block_of(STRONG, 0), 0, done);
        start_block(block_of(STRONG, 0), 0, first);
        wait_blocks(1, 9000);
        check_counts(1, 1);
        reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
        check_irq(0, IRQ_ALL, "after clearing every event");

        // Slow the a-priori beats of pass 2 so that some are left over
        gap_max[2] = 2;
        wait_job_beats(first, EXTRINSIC_BEATS + 400, 6000);

        // Clear EXT_CLIP, a load that waits for the next block boundary
        // The reset comes first, so the reload after it must take the bus registers, not the shadow of before.
        note("CFG_DET written in pass 2: EXT_CLIP 0, its load still pending at the reset");
        reg_write(ADDR_CFG_DET, case_shift[STRONG]);
        reg_check(ADDR_STATUS, STATUS_CFG_PENDING, STATUS_CFG_PENDING, "CFG_PENDING after a write in mid-block");
        block_clip = 1'b0;

        // Assert det_rst_n between clock edges, with chained STATUS reads running on the bus
        bus_idle();
        for (int count = 0; count < 6; count++) begin
            bus_request(1'b0, ADDR_STATUS, 32'd0, 3'd2, OKAY, 1'b1, ticket);
        end
        @(negedge hclk);
        @(posedge det_clk);
        #1.3;
        det_rst_n = 1'b0;
        note("det_rst_n asserted");
        drop_after_reset("det_rst_n");
        leftover = apriori_queue.size();
        note($sformatf("%0d a-priori beats of the dropped pass left at the port", leftover));
        if (leftover == 0) begin
            fail("no a-priori beats left over to discard");
        end
        gap_max[2] = 0;

        // Hold the next block's header valid through reset and power-up
        start_block(block_of(STRONG, 0), 0, second);
        repeat (3) @(negedge hclk);

        // Write a command while the detector is in reset
        reg_write(ADDR_CMD, CMD_PWR_UP);
        repeat (6) @(negedge hclk);
        reg_read(ADDR_STATUS, status);
        if (status[1:0] != STATE_OFF || (status & STATUS_CMD_PENDING) == 0) begin
            fail($sformatf("STATUS 0x%08x in detector reset, expected off with CMD_PENDING", status));
        end

        // Release det_rst_n with a bus read in the first hclk cycle after it
        bus_hold = 1'b1;
        bus_request(1'b0, ADDR_STATUS, 32'd0, 3'd2, OKAY, 1'b0, ticket);
        @(negedge hclk);
        #0.05;
        det_rst_n = 1'b1;
        bus_hold = 1'b0;
        note("det_rst_n released");
        fork
            count_release_edges();
        join_none
        bus_wait(ticket);
        status = bus_rdata_slot[ticket % BUS_SLOTS];
        if (status[1:0] != STATE_OFF || (status & STATUS_CMD_PENDING) == 0) begin
            fail($sformatf("STATUS 0x%08x in the first cycle after detector reset, expected off with CMD_PENDING", status));
        end
        reg_check(ADDR_CFG_DET, case_shift[STRONG], 32'hFFFF_FFFF, "CFG_DET right after detector reset");

        // The pending command powers up after the shadow reload
        wait_power_state(STATE_ON, 400, "power-up from the command written in reset");
        note($sformatf("pwr_en rose on det_clk edge %0d after det_rst_n was released", release_edges));

        // Check that the command waited for the reset synchroniser and the shadow reload
        // The edges are three for the reset synchroniser, then the shadow load,
        // shadow_valid, the command and pwr_en, so an earlier rise means a stage
        // left reset early. Both requests were raised during the reset and have
        // passed their synchronisers by the release.
        if (release_edges < 7) begin
            fail($sformatf("pwr_en rose on det_clk edge %0d after det_rst_n was released, not before edge 7", release_edges));
        end
        check_ports_open(power[15:0]);
        reg_check(ADDR_CFG_DET, case_shift[STRONG], 32'hFFFF_FFFF, "CFG_DET kept through detector reset");
        reg_check(ADDR_CFG_PWR, power, 32'hFFFF_FFFF, "CFG_PWR kept through detector reset");

        // Check the counters once on has been read, since both cross in one transfer
        reg_check(ADDR_BLOCK_COUNT, 0, 32'hFFFF_FFFF, "BLOCK_COUNT after detector reset");

        // The block after the reset runs with EXT_CLIP clear, and no load is left pending
        wait_job_beats(second, 1, 4000);
        reg_check(ADDR_STATUS, 0, STATUS_CFG_PENDING, "CFG_PENDING once the block after the detector reset runs");

        // Check that the block lost in reset raised no BLOCK_DROPPED
        wait_blocks(2, 9000);
        check_irq(IRQ_BLOCK_DONE, IRQ_FRAME_ERR | IRQ_BLOCK_DROPPED, "after detector reset");
        check_counts(1, 0);
    endtask

    // Bus reset alone in mid-pass
    task automatic test_bus_reset();
        int first;
        int second;
        int third;
        int fourth;
        int ticket;
        int falls;
        logic [31:0] data;
        note("bus_reset: hresetn alone in mid-pass with EXT_CLIP set");
        configure(case_shift[STRONG] | CFG_DET_EXT_CLIP, CFG_PWR_DEFAULT);
        reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
        power_up();
        start_block(block_of(STRONG, 0), 0, first);
        start_block(block_of(STRONG, 0), 0, second);
        wait_job_beats(first, EXTRINSIC_BEATS + 300, 6000);
        falls = pwr_en_falls;

        // Assert hresetn between clock edges, in the wait state of a PWR_DOWN write
        // The slave takes a command at the edge that ends the wait state, so the reset
        // must leave the command unsent and the detector running.
        bus_idle();
        bus_request(1'b1, ADDR_CMD, CMD_PWR_DOWN, 3'd2, OKAY, 1'b0, ticket);
        do begin
            @(negedge hclk);
            #0.6;
        end while (bus_data_ticket != ticket || bus_wait_cycles != 1);
        #1.0;
        hresetn = 1'b0;
        bus_hold = 1'b1;
        bus_abort();
        note("hresetn asserted in the wait state of a PWR_DOWN write");
        repeat (6) @(negedge hclk);

        // Release hresetn with a read in the first hclk cycle after it
        bus_request(1'b0, ADDR_CFG_DET, 32'd0, 3'd2, OKAY, 1'b0, ticket);
        #0.05;
        hresetn = 1'b1;
        bus_hold = 1'b0;
        note("hresetn released");
        bus_wait(ticket);
        data = bus_rdata_slot[ticket % BUS_SLOTS];
        if (data !== CFG_DET_DEFAULT) begin
            fail($sformatf("CFG_DET reads 0x%08x in the first cycle after bus reset, expected its default", data));
        end

        // The bus registers read their defaults and STATUS the real state
        reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after bus reset");
        reg_check(ADDR_CMD, 0, 32'hFFFF_FFFF, "CMD after bus reset");
        reg_check(ADDR_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after bus reset");
        reg_check(ADDR_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE after bus reset");
        reg_check(ADDR_CFG_PWR, CFG_PWR_DEFAULT, 32'hFFFF_FFFF, "CFG_PWR after bus reset");
        reg_check(ADDR_STATUS, STATE_ON | STATUS_BUSY | STATUS_PWR_GOOD,
                  STATUS_STATE | STATUS_BUSY | STATUS_CMD_PENDING | STATUS_CFG_PENDING | STATUS_PWR_GOOD, "STATUS after bus reset");

        // Both blocks complete with the configuration copy of before the reset, and so does a block sent after it
        note("a block sent after the bus reset, with CFG_DET not written again");
        start_block(block_of(STRONG, 0), 0, third);
        wait_blocks(2, 14000);

        // Clear EXT_CLIP, which the next block takes from the new load
        wait_job_beats(third, 1, 4000);
        note("CFG_DET written again: BM_SHIFT 8, EXT_CLIP 0");
        reg_write(ADDR_CFG_DET, case_shift[STRONG]);
        reg_check(ADDR_STATUS, STATUS_CFG_PENDING, STATUS_CFG_PENDING, "CFG_PENDING after the write that follows a bus reset");
        block_clip = 1'b0;
        start_block(block_of(STRONG, 0), 0, fourth);
        wait_blocks(4, 12000);
        reg_check(ADDR_STATUS, 0, STATUS_CFG_PENDING, "CFG_PENDING after the block that took the new load");
        if (pwr_en_falls != falls) begin
            fail("pwr_en fell after a bus reset");
        end
        check_irq(IRQ_BLOCK_DONE, IRQ_FRAME_ERR | IRQ_BLOCK_DROPPED | IRQ_PWR_OFF, "after bus reset");
        check_counts(-1, 0);
    endtask

    // Configuration writes around block starts, and EXT_CLIP written in each pass of a block
    task automatic test_config();
        int jobs [0:4];
        int ticket;
        int status_ticket;
        logic [31:0] status;
        logic [31:0] power;
        logic [31:0] detector;
        power = 32'h0400_0030;
        note("config: writes around block starts, EXT_CLIP written in pass 1, 2, 3 and 4 of a block");
        configure(case_shift[NOMINAL], power);

        // Hold ext_ready low across each block boundary, from beat 1000 of pass 4
        ext_low_beat[4] = 1000;
        ext_low_cycles[4] = 300;
        power_up();

        // Write BM_SHIFT and EXT_CLIP just before the first sample, and again in the next cycle
        note("CFG_DET written just before the first sample: BM_SHIFT 8, EXT_CLIP 1");
        bus_request(1'b1, ADDR_CFG_DET, case_shift[STRONG] | CFG_DET_EXT_CLIP, 3'd2, OKAY, 1'b0, ticket);
        bus_request(1'b0, ADDR_STATUS, 32'd0, 3'd2, OKAY, 1'b1, ticket);
        status_ticket = ticket;
        bus_request(1'b1, ADDR_CFG_DET, 32'd5, 3'd2, ERROR, 1'b1, ticket);
        bus_wait(ticket);
        status = bus_rdata_slot[status_ticket % BUS_SLOTS];
        block_clip = 1'b1;
        start_block(block_of(STRONG, 0), 0, jobs[0]);
        if ((status & STATUS_CFG_PENDING) == 0) begin
            fail($sformatf("STATUS 0x%08x right after a configuration write while on, expected CFG_PENDING", status));
        end
        reg_check(ADDR_CFG_DET, case_shift[STRONG] | CFG_DET_EXT_CLIP, 32'hFFFF_FFFF, "CFG_DET after a write while its load was pending");

        // The load happens before the first pass
        wait_job_beats(jobs[0], 1, 4000);
        reg_check(ADDR_STATUS, 0, STATUS_CFG_PENDING, "CFG_PENDING once the first pass runs");

        // Write BM_SHIFT and EXT_CLIP in the first pass; the block keeps its configuration
        note("CFG_DET written in pass 1: BM_SHIFT 11, EXT_CLIP 0");
        reg_write(ADDR_CFG_DET, case_shift[NOMINAL]);
        reg_check(ADDR_STATUS, STATUS_CFG_PENDING, STATUS_CFG_PENDING, "CFG_PENDING after a write in mid-block");
        reg_write(ADDR_CFG_DET, 32'd5, ERROR);
        reg_write(ADDR_CFG_PWR, 32'h0400_0031, ERROR);
        reg_check(ADDR_CFG_DET, case_shift[NOMINAL], 32'hFFFF_FFFF, "CFG_DET after a rejected write");
        reg_check(ADDR_CFG_PWR, power, 32'hFFFF_FFFF, "CFG_PWR after a rejected write");

        // The next block starts with the new configuration
        block_clip = 1'b0;
        start_block(block_of(NOMINAL, 0), 0, jobs[1]);
        wait_job_beats(jobs[0], 3 * EXTRINSIC_BEATS, 8000);
        reg_check(ADDR_STATUS, STATUS_CFG_PENDING, STATUS_CFG_PENDING, "CFG_PENDING in the last pass of the block");

        // Toggle EXT_CLIP in pass 2 of the next block, pass 3 of the one after and pass 4 of the fourth
        // Each next block is sent as soon as the one before runs, so that it starts right at the boundary.
        for (int pass = 2; pass <= 4; pass++) begin
            wait_job_beats(jobs[pass - 1], 1, 8000);
            reg_check(ADDR_STATUS, 0, STATUS_CFG_PENDING, $sformatf("CFG_PENDING once %s runs", job_name(jobs[pass - 1])));
            block_clip = !job_clip[jobs[pass - 1]];
            start_block(block_of(NOMINAL, 4 - pass), 0, jobs[pass]);
            wait_job_beats(jobs[pass - 1], (pass - 1) * EXTRINSIC_BEATS + 100, 8000);
            detector = case_shift[NOMINAL] | (block_clip ? CFG_DET_EXT_CLIP : 32'd0);
            note($sformatf("CFG_DET written in pass %0d: EXT_CLIP %0d", pass, block_clip));
            reg_write(ADDR_CFG_DET, detector);
            reg_write(ADDR_CFG_DET, detector ^ CFG_DET_EXT_CLIP, ERROR);
            reg_check(ADDR_CFG_DET, detector, 32'hFFFF_FFFF, $sformatf("CFG_DET after a write in pass %0d and a rejected one", pass));
            wait_job_beats(jobs[pass - 1], 3 * EXTRINSIC_BEATS + 200, 8000);
            reg_check(ADDR_STATUS, STATUS_CFG_PENDING, STATUS_CFG_PENDING, $sformatf("CFG_PENDING in the last pass of %s", job_name(jobs[pass - 1])));
        end
        wait_blocks(5, 12000);
        reg_check(ADDR_STATUS, 0, STATUS_CFG_PENDING, "CFG_PENDING after the last block");
        note($sformatf("extrinsic beats checked: %0d with EXT_CLIP 0, %0d with EXT_CLIP 1", clip_beats[0], clip_beats[1]));
        check_irq(IRQ_BLOCK_DONE, IRQ_FRAME_ERR | IRQ_BLOCK_DROPPED, "after the configuration changes");
        check_counts(5, 0);
    endtask

    // Power-down during a stalled pass, and power-up with valid already high
    task automatic test_powerdown();
        int first;
        int second;
        int third;
        longint command_cycle;
        longint waited;
        int falls;
        int stale;
        logic [31:0] power;
        power = 32'h012C_0040;
        note("powerdown: PWR_DOWN while a pass is stalled on ext_ready");
        configure(case_shift[NOMINAL], power);
        power_up();
        start_block(block_of(NOMINAL, 0), 0, first);
        wait_job_beats(first, EXTRINSIC_BEATS + 200, 6000);

        // Stall the pass
        ext_force_low = 1'b1;
        wait_cycles(100);
        if (ext_valid !== 1'b1) begin
            fail("ext_valid low while the pass waits for ext_ready");
        end

        // Power down and time the bounded drain
        ext_exempt = 1'b1;
        falls = pwr_en_falls;
        reg_write(ADDR_CMD, CMD_PWR_DOWN);
        command_cycle = cycle;
        while (pwr_en_falls == falls) begin
            @(negedge det_clk);
            if (cycle > command_cycle + drain_count + 400) begin
                fail("pwr_en still high long after DRAIN_COUNT");
                finish_run();
            end
        end
        waited = pwr_en_fall - command_cycle;
        note($sformatf("pwr_en fell %0d cycles after PWR_DOWN (DRAIN_COUNT %0d)", waited, drain_count));
        if (waited > drain_count + 40) begin
            fail($sformatf("the stalled pass drained in %0d cycles, DRAIN_COUNT is %0d", waited, drain_count));
        end
        drop_blocks("PWR_DOWN");
        wait_power_state(STATE_OFF, 100, "power-down");
        check_irq(IRQ_BLOCK_DROPPED | IRQ_PWR_OFF, IRQ_BLOCK_DONE, "after power-down");
        check_counts(0, 1);
        reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
        ext_force_low = 1'b0;
        wait_cycles(100);

        // Write the configuration while off, which loads it at once
        reg_write(ADDR_CFG_DET, case_shift[NOMINAL]);
        wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, "CFG_DET load while off after PWR_DOWN");

        // Hold valid on both input ports before and through power-up
        note("power-up with smp_valid and apr_valid held high");
        second = new_job(block_of(NOMINAL, 1));
        job_offer_at_first[second] = 1'b1;
        send_samples(second, 0);
        push_stale_apriori(block_of(NOMINAL, 0), 3, 5, 3);
        expect_job(second);
        wait_cycles(20);
        if (smp_valid !== 1'b1 || apr_valid !== 1'b1) begin
            fail("bench: valid not held before power-up");
        end
        stale = apriori_queue.size();
        stale_taken = 0;
        stale_first_taken = 0;
        power_up();
        ext_exempt = 1'b0;
        if (job_first_sample[second] < ports_open) begin
            fail("a sample beat was taken before the ports opened");
        end
        wait_blocks(1, 9000);
        if (stale_taken != stale || stale_first_taken < ports_open) begin
            fail($sformatf("stale a-priori beats: %0d of %0d discarded, the first at cycle %0d, ports open at %0d", stale_taken, stale, stale_first_taken, ports_open));
        end
        check_irq(IRQ_BLOCK_DONE, IRQ_FRAME_ERR, "after power-up");
        check_counts(1, 1);

        // A fall of pwr_good while on drops the block at once
        note("pwr_good falls in mid-pass");
        start_block(block_of(NOMINAL, 2), 0, third);
        wait_job_beats(third, 300, 5000);
        ext_exempt = 1'b1;
        falls = pwr_en_falls;
        switch_fault = 1'b1;
        command_cycle = cycle;
        while (pwr_en_falls == falls) begin
            @(negedge det_clk);
            if (cycle > command_cycle + 50) begin
                fail("pwr_en still high 50 cycles after pwr_good fell");
                finish_run();
            end
        end
        note($sformatf("pwr_en fell %0d cycles after pwr_good", pwr_en_fall - command_cycle));
        if (pwr_en_fall - command_cycle > 8) begin
            fail($sformatf("the domain switched off %0d cycles after pwr_good fell", pwr_en_fall - command_cycle));
        end
        drop_blocks("pwr_good fall");
        wait_power_state(STATE_OFF, 50, "after pwr_good fell");
        switch_fault = 1'b0;
        ext_exempt = 1'b0;
        check_irq(IRQ_BLOCK_DROPPED, 0, "after pwr_good fell");
        check_counts(1, 2);

        // Write the configuration after the rail failure, which left the domain off
        reg_write(ADDR_CFG_PWR, power);
        wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, "CFG_PWR load while off after pwr_good fell");
    endtask

    // Saturated a-priori values, over enough blocks that BLOCK_COUNT passes 32, EXT_CLIP toggled every block
    task automatic test_saturated();
        int jobs [0:LONG_BLOCKS-1];
        logic [31:0] detector;
        note($sformatf("saturated: %0d blocks of saturated a-priori values back to back, bit-true, EXT_CLIP set on every second block", LONG_BLOCKS));
        configure(case_shift[SATURATED], CFG_PWR_DEFAULT);
        power_up();
        for (int count = 0; count < LONG_BLOCKS; count++) begin
            block_clip = count % 2;
            start_block(block_of(SATURATED, count % case_blocks[SATURATED]), 0, jobs[count]);
        end

        // Read the done counter after every block, while the next one runs
        // Each block's EXT_CLIP is written while the block before it runs.
        for (int count = 0; count < LONG_BLOCKS; count++) begin
            if (count > 0) begin
                wait_blocks(count, 9000);
                check_counts(count, 0);
            end
            if (count + 1 < LONG_BLOCKS) begin
                wait_job_beats(jobs[count], 1, 9000);
                reg_check(ADDR_STATUS, 0, STATUS_CFG_PENDING, $sformatf("CFG_PENDING once %s runs", job_name(jobs[count])));
                detector = case_shift[SATURATED] | (job_clip[jobs[count + 1]] ? CFG_DET_EXT_CLIP : 32'd0);
                reg_write(ADDR_CFG_DET, detector);
            end
        end
        wait_blocks(LONG_BLOCKS, 9000);
        check_counts(LONG_BLOCKS, 0);
        note($sformatf("extrinsic beats checked: %0d with EXT_CLIP 0, %0d with EXT_CLIP 1", clip_beats[0], clip_beats[1]));
        check_irq(IRQ_BLOCK_DONE, IRQ_FRAME_ERR | IRQ_BLOCK_DROPPED, "after the saturated case");
    endtask

    // Slow sample source with a long gap between blocks
    task automatic test_slow_source();
        int first;
        int second;
        longint deadline;
        note("slow_source: gapped samples, the next block still arriving when a block ends, EXT_CLIP set");
        configure(case_shift[NOMINAL] | CFG_DET_EXT_CLIP, CFG_PWR_DEFAULT);
        power_up();
        start_block(block_of(NOMINAL, 0), 2, first);
        deadline = cycle + 12000;
        while (pass_start[first][4] == 0) begin
            @(negedge det_clk);
            if (cycle > deadline) begin
                fail("pass 4 of the first block never started");
                finish_run();
            end
        end
        start_block(block_of(NOMINAL, 1), 3, second);
        wait_blocks(2, 16000);
        if (job_last_sample[second] <= pass_end[first][4]) begin
            fail("bench: the second block's samples were complete before the first block ended");
        end
        note($sformatf("second block: last sample %0d cycles after the first block ended, pass 1 ended %0d cycles after its last sample",
                       job_last_sample[second] - pass_end[first][4], pass_end[second][1] - job_last_sample[second]));
        check_irq(IRQ_BLOCK_DONE, IRQ_FRAME_ERR | IRQ_BLOCK_DROPPED, "after the slow source");
        check_counts(2, 0);
    endtask

    // Write PWR_DOWN while off, assert both resets delay_ns after its data phase ends, and check the reset state
    // The resets are held for ten hclk cycles, at least eight edges of each clock as at power-up.
    // The write's CMD_REJECTED may still wait in the status crossing when they assert.
    task automatic reset_both_after_rejection(input real delay_ns, input bit detector_first);
        logic [31:0] events;
        logic [31:0] status;
        logic [31:0] counts;
        string first;
        string what;

        // Name the case
        first = "hresetn";
        if (detector_first) begin
            first = "det_rst_n";
        end
        what = $sformatf("both resets %.1f ns after a PWR_DOWN write while off, %s released first", delay_ns, first);

        // Clear the events and write the command
        reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
        write_and_wait(ADDR_CMD, CMD_PWR_DOWN, delay_ns);

        // Assert both resets together
        hresetn = 1'b0;
        det_rst_n = 1'b0;
        bus_hold = 1'b1;
        bus_abort();
        repeat (10) @(negedge hclk);

        // Release det_rst_n first, or hresetn first
        if (detector_first) begin
            @(negedge det_clk);
            #0.05;
            det_rst_n = 1'b1;
            repeat (3) @(negedge hclk);
        end
        #0.05;
        hresetn = 1'b1;
        bus_hold = 1'b0;
        if (!detector_first) begin
            repeat (3) @(negedge det_clk);
            #0.05;
            det_rst_n = 1'b1;
        end

        // Wait for the reload and a few status rounds
        wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, what);
        wait_cycles(40);

        // Check the registers against their reset state
        reg_read(ADDR_IRQ_STATUS, events);
        reg_read(ADDR_STATUS, status);
        reg_read(ADDR_BLOCK_COUNT, counts);
        if (events != 0 || (status & 32'h1FF) != 0 || counts != 0) begin
            fail($sformatf("%s: IRQ_STATUS 0x%02x, STATUS 0x%08x, BLOCK_COUNT 0x%08x after the release, expected all 0",
                           what, events, status, counts));
        end
    endtask

    // Register map, access types, errors and the interrupt
    task automatic test_registers();
        logic [31:0] data;
        int ticket;
        int job;
        logic [11:0] read_only [0:3];
        logic [11:0] unmapped [0:5];
        logic [31:0] detector [0:3];
        real delay;
        read_only = '{ADDR_ID, ADDR_STATUS, ADDR_BLOCK_COUNT, ADDR_MBIST_RESULT};
        detector = '{32'h0000_0015, 32'hFFFF_FFE6, 32'hFFFF_FFFF, 32'h0000_0010};
        unmapped = '{12'h024, 12'h028, 12'h040, 12'h100, 12'h800, 12'hFFC};

        note("registers: reset values");
        reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID reset value");
        reg_check(ADDR_CMD, 0, 32'hFFFF_FFFF, "CMD reset value");

        // CFG_PENDING stays set after det_rst_n until the copy has been reloaded
        wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, "configuration reload after reset");
        reg_check(ADDR_STATUS, 0, 32'h1FF, "STATUS after reset");
        reg_check(ADDR_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
        reg_check(ADDR_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
        reg_check(ADDR_CFG_DET, CFG_DET_DEFAULT, 32'hFFFF_FFFF, "CFG_DET reset value");
        reg_check(ADDR_CFG_PWR, CFG_PWR_DEFAULT, 32'hFFFF_FFFF, "CFG_PWR reset value");
        reg_check(ADDR_BLOCK_COUNT, 0, 32'hFFFF_FFFF, "BLOCK_COUNT reset value");
        reg_check(ADDR_MBIST_RESULT, 0, 32'hFFFF_FFFF, "MBIST_RESULT reset value");
        if (irq !== 1'b0) begin
            fail("irq high after reset");
        end

        note("read-write registers");
        reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
        reg_check(ADDR_IRQ_ENABLE, IRQ_ALL, 32'hFFFF_FFFF, "IRQ_ENABLE written");
        reg_write(ADDR_IRQ_ENABLE, 32'h2A);
        reg_check(ADDR_IRQ_ENABLE, 32'h2A, 32'hFFFF_FFFF, "IRQ_ENABLE written");
        reg_write(ADDR_IRQ_ENABLE, 0);
        reg_write(ADDR_CFG_DET, 5);
        wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, "CFG_DET load while off");
        reg_check(ADDR_CFG_DET, 5, 32'hFFFF_FFFF, "CFG_DET written");

        // Check that EXT_CLIP reads as written and bits 31 to 5 read 0
        foreach (detector[index]) begin
            reg_write(ADDR_CFG_DET, detector[index]);
            wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, "CFG_DET load while off");
            reg_check(ADDR_CFG_DET, detector[index] & 32'h1F, 32'hFFFF_FFFF, $sformatf("CFG_DET written with 0x%08x", detector[index]));
        end
        reg_write(ADDR_CFG_PWR, 32'h0123_0045);
        wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, "CFG_PWR load while off");
        reg_check(ADDR_CFG_PWR, 32'h0123_0045, 32'hFFFF_FFFF, "CFG_PWR written");

        note("configuration write while a load is pending");
        bus_request(1'b1, ADDR_CFG_DET, case_shift[STRONG] | CFG_DET_EXT_CLIP, 3'd2, OKAY, 1'b0, ticket);
        bus_request(1'b1, ADDR_CFG_PWR, CFG_PWR_DEFAULT, 3'd2, ERROR, 1'b1, ticket);
        bus_wait(ticket);
        wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, "CFG_DET load while off");
        reg_check(ADDR_CFG_DET, case_shift[STRONG] | CFG_DET_EXT_CLIP, 32'hFFFF_FFFF, "CFG_DET written");
        block_clip = 1'b1;
        reg_check(ADDR_CFG_PWR, 32'h0123_0045, 32'hFFFF_FFFF, "CFG_PWR after a write while a load was pending");
        reg_write(ADDR_CFG_PWR, CFG_PWR_DEFAULT);
        wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, "CFG_PWR load while off");

        note("read-only registers");
        foreach (read_only[index]) begin
            reg_write(read_only[index], 32'hFFFF_FFFF, ERROR);
        end
        reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
        reg_check(ADDR_STATUS, 0, 32'h1FF, "STATUS after a write");
        reg_check(ADDR_BLOCK_COUNT, 0, 32'hFFFF_FFFF, "BLOCK_COUNT after a write");
        reg_check(ADDR_MBIST_RESULT, 0, 32'hFFFF_FFFF, "MBIST_RESULT after a write");

        note("command register");
        reg_check(ADDR_CMD, 0, 32'hFFFF_FFFF, "CMD reads 0");
        reg_write(ADDR_CMD, 0, ERROR);
        reg_write(ADDR_CMD, 3, ERROR);
        reg_write(ADDR_CMD, 5, ERROR);
        reg_write(ADDR_CMD, 6, ERROR);
        reg_write(ADDR_CMD, 7, ERROR);
        reg_write(ADDR_CMD, CMD_PWR_UP, ERROR, 3'd0);
        wait_cycles(40);
        reg_check(ADDR_STATUS, 0, 32'h1FF, "STATUS after rejected CMD writes");
        check_irq(0, IRQ_CMD_REJECTED, "after CMD writes with an ERROR response");

        note("unmapped offsets");
        foreach (unmapped[index]) begin
            reg_read(unmapped[index], data, ERROR);
            reg_write(unmapped[index], 32'hFFFF_FFFF, ERROR);
        end

        note("transfer sizes");
        reg_read(ADDR_ID, data, ERROR, 3'd0);
        reg_read(ADDR_ID, data, ERROR, 3'd1);
        reg_read(ADDR_ID, data, ERROR, 3'd3);
        reg_write(ADDR_CFG_DET, 3, ERROR, 3'd0);
        reg_write(ADDR_CFG_DET, 3, ERROR, 3'd1);
        reg_write(ADDR_IRQ_ENABLE, 1, ERROR, 3'd0);
        reg_check(ADDR_CFG_DET, case_shift[STRONG] | CFG_DET_EXT_CLIP, 32'hFFFF_FFFF, "CFG_DET after a byte write");
        reg_check(ADDR_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE after a byte write");

        note("commands that do not fit the state");
        reg_write(ADDR_CMD, CMD_PWR_DOWN);
        wait_status(STATUS_CMD_PENDING, 0, 20, "PWR_DOWN while off");
        check_irq(IRQ_CMD_REJECTED, IRQ_PWR_ON | IRQ_PWR_OFF, "after PWR_DOWN while off");
        reg_write(ADDR_IRQ_STATUS, IRQ_CMD_REJECTED);
        check_irq(0, IRQ_CMD_REJECTED, "after clearing CMD_REJECTED");
        reg_write(ADDR_CMD, CMD_MBIST);
        wait_status(STATUS_CMD_PENDING, 0, 20, "MBIST while off");
        check_irq(IRQ_CMD_REJECTED, IRQ_MBIST_END, "after MBIST while off");
        reg_check(ADDR_STATUS, 0, STATUS_STATE | STATUS_MBIST_RUN, "STATUS after MBIST while off");

        note("write-one-to-clear and irq");
        reg_write(ADDR_IRQ_STATUS, IRQ_ALL & ~IRQ_CMD_REJECTED);
        check_irq(IRQ_CMD_REJECTED, 0, "after clearing other bits");
        reg_write(ADDR_IRQ_ENABLE, IRQ_ALL & ~IRQ_CMD_REJECTED);
        repeat (2) @(negedge hclk);
        if (irq !== 1'b0) begin
            fail("irq high with CMD_REJECTED not enabled");
        end
        reg_write(ADDR_IRQ_ENABLE, IRQ_CMD_REJECTED);
        repeat (2) @(negedge hclk);
        if (irq !== 1'b1) begin
            fail("irq low with CMD_REJECTED set and enabled");
        end
        reg_write(ADDR_IRQ_STATUS, IRQ_CMD_REJECTED);
        repeat (2) @(negedge hclk);
        if (irq !== 1'b0) begin
            fail("irq high after CMD_REJECTED was cleared");
        end
        reg_write(ADDR_IRQ_ENABLE, 0);

        note("command while one is pending");
        bus_request(1'b1, ADDR_CMD, CMD_PWR_UP, 3'd2, OKAY, 1'b0, ticket);
        bus_request(1'b1, ADDR_CMD, CMD_PWR_DOWN, 3'd2, ERROR, 1'b1, ticket);
        bus_wait(ticket);
        wait_power_state(STATE_ON, 400, "power-up with a second command rejected");
        check_ports_open(good_count);
        check_irq(IRQ_PWR_ON, IRQ_CMD_REJECTED | IRQ_PWR_OFF, "after power-up");
        reg_write(ADDR_IRQ_STATUS, IRQ_PWR_ON);
        reg_check(ADDR_STATUS, STATE_ON | STATUS_PWR_GOOD, 32'h1FF, "STATUS when on and idle");
        reg_write(ADDR_CMD, CMD_PWR_UP);
        wait_status(STATUS_CMD_PENDING, 0, 20, "PWR_UP while on");
        check_irq(IRQ_CMD_REJECTED, 0, "after PWR_UP while on");
        reg_write(ADDR_IRQ_STATUS, IRQ_CMD_REJECTED);

        note("framing errors");
        push_sample({4'h0, sample_memory[block_of(STRONG, 0) * SAMPLE_BEATS + 1][31:0]}, 0, -1);
        wait_cycles(40);
        check_irq(IRQ_FRAME_ERR, 0, "after a data beat where a header was expected");
        reg_write(ADDR_IRQ_STATUS, IRQ_FRAME_ERR);
        check_irq(0, IRQ_FRAME_ERR, "after clearing FRAME_ERR");
        for (int beat = 0; beat <= 100; beat++) begin
            push_sample(sample_memory[block_of(STRONG, 0) * SAMPLE_BEATS + beat], 0, -1);
        end
        start_block(block_of(STRONG, 0), 0, job);
        wait_job_beats(job, 10, 5000);
        check_irq(IRQ_FRAME_ERR, 0, "after a header in mid-block");
        reg_check(ADDR_STATUS, STATE_ON | STATUS_BUSY, STATUS_STATE | STATUS_BUSY, "STATUS with a pass running");
        wait_blocks(1, 9000);
        wait_cycles(20);
        reg_check(ADDR_STATUS, STATE_ON, STATUS_STATE | STATUS_BUSY, "STATUS after the block");
        check_irq(IRQ_BLOCK_DONE, IRQ_BLOCK_DROPPED, "after the block");
        check_counts(1, 0);

        // Sweep both resets across the status transfer of a CMD_REJECTED
        // No event from before the resets may reach IRQ_STATUS after the release.
        note("both resets together, 0.5 to 400 ns after a PWR_DOWN write while off");
        power_off_wait("power-down before both resets");
        for (int step = 0; step < RESET_SWEEP_STEPS; step++) begin
            delay = 0.5 + step * 400.0 / RESET_SWEEP_STEPS;
            reset_both_after_rejection(delay, step % 2);
        end
    endtask

    // Check the MBIST result once MBIST_END is set
    // The result crosses with the events, while MBIST_DONE has a synchroniser of its own, so STATUS can show
    // MBIST_DONE a few cycles before MBIST_FAIL and MBIST_RESULT are current.
    task automatic check_mbist_result(input logic [31:0] expected, input string what);
        logic [31:0] failed;
        failed = (expected != 0) ? STATUS_MBIST_FAIL : 0;
        check_irq(IRQ_MBIST_END, IRQ_CMD_REJECTED, what);
        reg_check(ADDR_STATUS, STATE_ON | STATUS_MBIST_DONE | failed, STATUS_STATE | STATUS_MBIST_RUN | STATUS_MBIST_DONE | STATUS_MBIST_FAIL, what);
        reg_check(ADDR_MBIST_RESULT, expected, 32'hFFFF_FFFF, what);
        reg_write(ADDR_IRQ_STATUS, IRQ_MBIST_END);
    endtask

    // Remove every injected memory fault
    task automatic clear_faults();
        memory_faults::sp512x64_stuck_at_one = 1'b0;
        memory_faults::sp512x64_stuck_at_zero = 1'b0;
        memory_faults::sp512x32_stuck_at_one = 1'b0;
        memory_faults::sp512x32_stuck_at_zero = 1'b0;
        memory_faults::tp256x32_stuck_at_one = 1'b0;
        memory_faults::tp256x32_stuck_at_zero = 1'b0;
    endtask

    // Run March C- with the ports idle
    task automatic run_mbist(input logic [31:0] expected, input string what);
        note(what);
        reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
        reg_write(ADDR_CMD, CMD_MBIST);
        wait_status(STATUS_MBIST_RUN, STATUS_MBIST_RUN, 40, {what, ": start"});
        wait_status(STATUS_MBIST_RUN, 0, 8000, {what, ": end"});
        check_mbist_result(expected, what);
    endtask

    // Memory BIST through CMD
    task automatic test_mbist();
        int job;
        int polls;
        longint started;
        longint last_run;
        logic [31:0] status;
        note("mbist: March C- through CMD");
        configure(case_shift[STRONG], CFG_PWR_DEFAULT);
        power_up();
        reg_write(ADDR_CMD, CMD_MBIST);
        wait_status(STATUS_MBIST_RUN, STATUS_MBIST_RUN, 40, "MBIST start");
        started = cycle;

        // Offer a block and stale a-priori beats at the ports while March C- runs
        // Pass 2 is offered at the block's ext_first, since a decoder has no a-priori value of a block before it.
        job = new_job(block_of(STRONG, 0));
        job_offer_at_first[job] = 1'b1;
        send_samples(job, 0);
        push_stale_apriori(block_of(STRONG, 0), 4, 100, 4);
        expect_job(job);
        last_run = cycle;
        polls = 0;
        reg_read(ADDR_STATUS, status);
        while ((status & STATUS_MBIST_RUN) != 0) begin
            last_run = cycle;
            polls = polls + 1;
            if (polls > 8000) begin
                fail("MBIST still running after 8000 reads");
                finish_run();
            end
            reg_read(ADDR_STATUS, status);
        end
        note($sformatf("MBIST ran about %0d cycles", last_run - started));
        wait_status(STATUS_MBIST_DONE, STATUS_MBIST_DONE, 12, "MBIST_DONE after MBIST_RUN fell");
        if (job_first_sample[job] != 0 && job_first_sample[job] + 12 < last_run) begin
            fail("a sample beat was taken while MBIST ran");
        end
        if (stale_first_taken != 0 && stale_first_taken + 12 < last_run) begin
            fail("an a-priori beat was taken while MBIST ran");
        end
        if (stale_taken != 4) begin
            fail($sformatf("%0d of 4 stale a-priori beats taken and discarded after MBIST", stale_taken));
        end
        check_mbist_result(0, "after MBIST");

        // MBIST is rejected while a block is held
        wait_job_beats(job, 100, 6000);
        reg_write(ADDR_CMD, CMD_MBIST);
        wait_status(STATUS_CMD_PENDING, 0, 20, "MBIST with a block held");
        if ((last_status & STATUS_MBIST_RUN) != 0) begin
            fail("MBIST started with a block held");
        end
        check_irq(IRQ_CMD_REJECTED, IRQ_MBIST_END, "after MBIST with a block held");
        wait_blocks(1, 9000);
        check_irq(IRQ_BLOCK_DONE, IRQ_MBIST_END | IRQ_FRAME_ERR, "after the block");
        check_counts(1, 0);

        // Make two macro types fail in each run, every type once with bit 0 stuck at 1 and once at 0
        memory_faults::tp256x32_stuck_at_one = 1'b1;
        memory_faults::sp512x64_stuck_at_zero = 1'b1;
        run_mbist(RESULT_TP256X32 | RESULT_SP512X64, "MBIST with bit 0 stuck at 1 in BM and B, stuck at 0 in SMP");
        clear_faults();
        memory_faults::tp256x32_stuck_at_zero = 1'b1;
        memory_faults::sp512x32_stuck_at_one = 1'b1;
        run_mbist(RESULT_TP256X32 | RESULT_SP512X32, "MBIST with bit 0 stuck at 0 in BM and B, stuck at 1 in AP");
        clear_faults();
        memory_faults::sp512x64_stuck_at_one = 1'b1;
        memory_faults::sp512x32_stuck_at_zero = 1'b1;
        run_mbist(RESULT_SP512X64 | RESULT_SP512X32, "MBIST with bit 0 stuck at 1 in SMP, stuck at 0 in AP");
        clear_faults();

        // Start once more with no fault, which clears the result
        run_mbist(0, "MBIST with no fault");
    endtask

    // Scan test mode
    task automatic test_scan();
        int first;
        int second;
        logic [13:0] held;
        note("scan: test_mode and scan_en from reset");
        configure(case_shift[STRONG], CFG_PWR_DEFAULT);
        ext_force_low = 1'b1;
        @(negedge det_clk);
        test_mode = 1'b1;
        scan_en = 1'b1;
        for (int count = 0; count < 64; count++) begin
            @(negedge det_clk);
            scan_in = 10'(random_below(1024));
            #0.3;
            if ($isunknown({smp_ready, apr_ready, ext_valid, ext_first, ext_last, ext_data, pwr_en, scan_out, hreadyout, irq})) begin
                fail("unknown output in test_mode");
            end
        end
        if (pwr_en !== 1'b1) begin
            fail("pwr_en low in test_mode");
        end
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 10'd0;

        // Reset both domains and load the configuration again
        // In a scan-stitched netlist the shift replaces every register, the
        // bus registers too, so a pulse on det_rst_n alone leaves them random.
        note("scan: both resets after the shift");
        bus_idle();
        bus_hold = 1'b1;
        @(negedge hclk);
        #0.05;
        hresetn = 1'b0;
        det_rst_n = 1'b0;
        drop_blocks("scan shift");
        bus_hold = 1'b0;
        reset_and_check_id();
        configure(case_shift[STRONG], CFG_PWR_DEFAULT);
        ext_force_low = 1'b0;

        // Hold an extrinsic beat, enter test_mode and let the sequencer switch off
        // Shift stays off here, so that the registers keep their state.
        note("scan: test_mode with a beat held at the extrinsic port");
        power_up();
        start_block(block_of(STRONG, 0), 0, first);
        wait_job_beats(first, 300, 5000);
        ext_force_low = 1'b1;
        wait_cycles(200);
        if (ext_valid !== 1'b1) begin
            fail("no extrinsic beat held while ext_ready is low");
        end
        held = {ext_first, ext_last, ext_data};
        ext_exempt = 1'b1;
        @(negedge det_clk);
        test_mode = 1'b1;
        reg_write(ADDR_CMD, CMD_PWR_DOWN);
        wait_power_state(STATE_OFF, drain_count / 4 + 200, "PWR_DOWN in test_mode");
        wait_cycles(20);
        if (pwr_en !== 1'b1) begin
            fail("pwr_en low in test_mode with the sequencer off");
        end
        if (ext_valid !== 1'b1 || {ext_first, ext_last, ext_data} !== held) begin
            fail($sformatf("extrinsic port forced in test_mode (ext_valid %b, beat 0x%04x, held 0x%04x)", ext_valid, {ext_first, ext_last, ext_data}, held));
        end

        // Leave test_mode: the sequencer's state now closes the clamps
        @(negedge det_clk);
        test_mode = 1'b0;
        wait_cycles(4);
        if (pwr_en !== 1'b0) begin
            fail("pwr_en high after test_mode with the sequencer off");
        end
        drop_blocks("power-down in test_mode");
        pulse_det_reset();
        ext_force_low = 1'b0;
        ext_exempt = 1'b0;
        reg_write(ADDR_IRQ_STATUS, IRQ_ALL);

        // Function again
        note("scan: back to function");
        power_up();
        start_block(block_of(STRONG, 0), 0, second);
        wait_blocks(1, 9000);
        check_irq(IRQ_BLOCK_DONE, IRQ_FRAME_ERR, "after scan");
        check_counts(-1, -1);

        // Fail the rail in test_mode with a block started, then pulse det_rst_n with det_clk stopped
        // In test_mode det_rst_n reaches the sequencer without its synchroniser, and with
        // det_clk stopped only the asynchronous reset clears a register, so one that it
        // misses passes the drop of the cycle before on at the first edge after the pulse.
        note("scan: rail failure with a block started, then det_rst_n with det_clk stopped in test_mode");
        reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
        for (int beat = 0; beat < 16; beat++) begin
            push_sample(sample_memory[block_of(STRONG, 0) * SAMPLE_BEATS + beat], 0, -1);
        end
        wait_cycles(40);
        ext_exempt = 1'b1;
        @(negedge det_clk);
        test_mode = 1'b1;
        wait_cycles(4);

        // Drop pwr_good after an edge, so that after two synchroniser edges the third edge drops the block
        @(posedge det_clk);
        #1.0;
        switch_fault = 1'b1;
        repeat (3) @(posedge det_clk);
        det_clock_held = 1'b1;
        @(negedge det_clk);
        #1.0;
        det_rst_n = 1'b0;
        repeat (6) @(negedge hclk);
        det_rst_n = 1'b1;
        #1.0;
        det_clock_held = 1'b0;
        wait_cycles(4);
        @(negedge det_clk);
        test_mode = 1'b0;
        switch_fault = 1'b0;
        ext_exempt = 1'b0;

        // Check that the pulse cleared the drop's event and both counters
        check_counts(0, 0);
        check_irq(0, IRQ_BLOCK_DROPPED | IRQ_BLOCK_DONE, "after det_rst_n with det_clk stopped in test_mode");
    endtask

    // Early a-priori beats, long pauses in mid-window with ext_ready low at the same time
    task automatic test_interrupted();
        int job;
        note("interrupted: early a-priori beats, pauses in mid-window, ext_ready low at the same time");

        // Offer each next pass while the last beats of a pass wait for ext_ready
        for (int pass = 2; pass <= 4; pass++) begin
            early_beat[pass] = 1000;
            early_hold[pass] = 150;
        end

        // Pass 2: a-priori pause in window 3, ext_ready low from window 2, a-priori resumes last
        pause_beat[2] = 3 * 64 + 20;
        pause_cycles[2] = 800;
        ext_low_beat[2] = 2 * 128 + 10;
        ext_low_cycles[2] = 500;

        // Pass 3: the other order, ext_ready resumes last
        pause_beat[3] = 4 * 64 + 30;
        pause_cycles[3] = 600;
        ext_low_beat[3] = 3 * 128 + 20;
        ext_low_cycles[3] = 700;

        configure(case_shift[NOMINAL], CFG_PWR_DEFAULT);
        power_up();
        start_block(block_of(NOMINAL, 0), 0, job);
        wait_blocks(1, 12000);
        for (int pass = 2; pass <= 4; pass++) begin
            note($sformatf("pass %0d: %0d cycles", pass, pass_end[job][pass] - pass_start[job][pass] + 1));
        end
        check_irq(IRQ_BLOCK_DONE, IRQ_FRAME_ERR | IRQ_BLOCK_DROPPED, "after the interrupted passes");
        check_counts(1, 0);
    endtask

    // Detector reset a little before a det_clk edge, with samples, a-priori and extrinsic beats moving
    task automatic test_reset_edges();
        real lead_ns [0:7];
        int first;
        int second;
        int last;
        int moving [0:2];
        bit sample_moving;
        bit apriori_moving;
        bit extrinsic_moving;
        lead_ns = '{0.15, 0.3, 0.5, 0.8, 1.6, 3.2, 5.0, 7.6};
        moving = '{0, 0, 0};
        note("reset_edges: det_rst_n between det_clk edges with beats moving on every streaming port");
        configure(case_shift[NOMINAL], 32'h0400_0010);
        edge_monitor = 1'b1;
        gap_max[2] = 3;
        foreach (lead_ns[index]) begin
            power_up();
            start_block(block_of(NOMINAL, 0), 0, first);
            start_block(block_of(NOMINAL, 1), 1, second);
            wait_job_beats(first, EXTRINSIC_BEATS + 150 + 40 * index, 8000);

            // Assert det_rst_n lead_ns before the next rising edge
            @(posedge det_clk);
            #(det_period_ns - lead_ns[index]);
            sample_moving = smp_valid && smp_ready === 1'b1;
            apriori_moving = apr_valid && apr_ready === 1'b1;
            extrinsic_moving = ext_valid === 1'b1 && ext_ready;
            moving[0] = moving[0] + int'(sample_moving);
            moving[1] = moving[1] + int'(apriori_moving);
            moving[2] = moving[2] + int'(extrinsic_moving);
            det_rst_n = 1'b0;
            note($sformatf("det_rst_n asserted %.2f ns before an edge (sample %b, a-priori %b, extrinsic %b beat moving)", lead_ns[index],
                           sample_moving, apriori_moving, extrinsic_moving));
            drop_after_reset("det_rst_n");
            withdraw_sources();
            repeat (3) @(negedge det_clk);
            #0.05;
            det_rst_n = 1'b1;
            repeat (4) @(negedge hclk);
        end
        note($sformatf("resets with a beat moving: %0d sample, %0d a-priori, %0d extrinsic; %0d output changes seen", moving[0], moving[1], moving[2], edge_changes));
        if (moving[0] == 0 || moving[1] == 0 || moving[2] == 0) begin
            fail("bench: some port never had a beat moving at the reset");
        end

        // A block after the last reset, bit-true
        gap_max[2] = 0;
        power_up();
        start_block(block_of(NOMINAL, 2), 0, last);
        wait_blocks(1, 9000);
        edge_monitor = 1'b0;
        check_counts(1, 0);
    endtask

    // Power the domain down from any state, and wait until the rail is gone
    // Wait for a status round first, so that PWR_STATE is not one of before the last command.
    task automatic power_off_wait(input string what);
        logic [31:0] status;
        wait_status(STATUS_CMD_PENDING, 0, 40, what);
        wait_cycles(40);
        reg_read(ADDR_STATUS, status);
        if (status[1:0] == STATE_POWERING_UP || status[1:0] == STATE_ON) begin
            wait_power_state(STATE_ON, 400, what);
            reg_write(ADDR_CMD, CMD_PWR_DOWN);
        end
        wait_power_state(STATE_OFF, 400, what);
        while (pwr_good) begin
            @(negedge det_clk);
        end
    endtask

    function automatic string taken_word(input bit moved);
        if (moved) begin
            return "taken";
        end
        return "not taken";
    endfunction

    // PWR_DOWN timed to arrive as the ports open, with one beat on offer
    task automatic shutdown_sweep(input bit header, input int count);
        longint issue;
        longint open_delay;
        longint target;
        real fraction;
        int taken;
        int ready_count;
        int ticket;
        int close_hits;
        int moved_count;
        bit moved;
        logic [31:0] counts_before;
        logic [31:0] counts_after;
        logic [35:0] beat;
        string what;
        string kind;
        kind = "data beat";
        if (header) begin
            kind = "header";
        end
        beat = sample_memory[block_of(STRONG, 0) * SAMPLE_BEATS + (header ? 0 : 1)];
        close_hits = 0;
        moved_count = 0;

        // Measure from the PWR_UP write to the open ports
        @(negedge det_clk);
        issue = cycle;
        reg_write(ADDR_CMD, CMD_PWR_UP);
        wait_power_state(STATE_ON, 400, "power-up for the sweep");
        open_delay = ports_open - issue;
        note($sformatf("ports open %0d cycles after the PWR_UP write starts", open_delay));
        power_off_wait("power-down for the sweep");

        for (int step = 0; step < count; step++) begin
            what = $sformatf("%s sweep step %0d", kind, step);
            reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
            reg_read(ADDR_BLOCK_COUNT, counts_before);
            if (sample_queue.size() == 0) begin
                push_sample(beat, 0, -1);
            end
            taken = samples_taken;

            // Start PWR_DOWN as far after PWR_UP as the ports take to open, moved by half a cycle a step
            @(negedge det_clk);
            issue = cycle;
            ready_count = smp_ready_cycles;
            bus_request(1'b1, ADDR_CMD, CMD_PWR_UP, 3'd2, OKAY, 1'b0, ticket);
            target = issue + open_delay + (step - count / 2) / 2;
            fraction = (step % 2) * det_period_ns / 2.0 + (step % 5) * 0.9;
            while (cycle < target) begin
                @(negedge det_clk);
            end
            #(fraction);
            bus_request(1'b1, ADDR_CMD, CMD_PWR_DOWN, 3'd2, EITHER, 1'b0, ticket);
            bus_wait(ticket);
            wait_status(STATUS_CMD_PENDING, 0, 40, what);
            power_off_wait(what);
            ready_count = smp_ready_cycles - ready_count;
            moved = samples_taken != taken;
            moved_count = moved_count + int'(moved);
            if (moved && ready_count <= 2) begin
                close_hits = close_hits + 1;
                note($sformatf("%s: beat taken with the ports open %0d cycles", what, ready_count));
            end

            // A taken beat is framed before the domain shuts down
            reg_read(ADDR_BLOCK_COUNT, counts_after);
            if (header) begin
                if (moved) begin
                    check_irq(IRQ_BLOCK_DROPPED | IRQ_PWR_ON | IRQ_PWR_OFF, IRQ_FRAME_ERR | IRQ_BLOCK_DONE, what);
                end else begin
                    check_irq(IRQ_PWR_OFF, IRQ_BLOCK_DROPPED | IRQ_FRAME_ERR, what);
                end
                reg_read(ADDR_BLOCK_COUNT, counts_after);
                if (counts_after[31:16] != counts_before[31:16] + 16'(moved) || counts_after[15:0] != counts_before[15:0]) begin
                    fail($sformatf("%s: BLOCK_COUNT 0x%08x after 0x%08x, header %s", what, counts_after, counts_before, taken_word(moved)));
                end
            end else begin
                if (moved) begin
                    check_irq(IRQ_FRAME_ERR | IRQ_PWR_ON | IRQ_PWR_OFF, IRQ_BLOCK_DROPPED, what);
                end else begin
                    check_irq(IRQ_PWR_OFF, IRQ_FRAME_ERR | IRQ_BLOCK_DROPPED, what);
                end
            end
        end
        note($sformatf("%s sweep: beat taken in %0d of %0d steps, %0d of them as the ports closed", kind, moved_count, count, close_hits));
        if (close_hits == 0) begin
            fail("bench: no step took the beat as the ports closed");
        end
    endtask

    // Shutdown at the edges of the ports and of a block's last beat
    task automatic test_shutdown_edges();
        real phase_ns [0:1];
        int job;
        int done;
        bit moved;
        logic [31:0] counts_before;
        logic [31:0] counts_after;
        string what;
        phase_ns = '{1.2, 5.7};
        note("shutdown_edges: PWR_DOWN as the ports open with DRAIN_COUNT 0, and pwr_good falling as the last extrinsic beat moves");
        configure(case_shift[NOMINAL], 32'h0000_0004);
        shutdown_sweep(1'b0, 40);
        shutdown_sweep(1'b1, 40);
        withdraw_sources();

        // Hold the last extrinsic beat of pass 4, drop pwr_good and raise ext_ready 0 to 3 cycles later
        configure(case_shift[NOMINAL], 32'h0400_0010);
        ext_low_beat[4] = EXTRINSIC_BEATS - 2;
        ext_low_cycles[4] = 100000;
        for (int step = 0; step < 8; step++) begin
            what = $sformatf("pwr_good fall %.1f ns after an edge, ext_ready %0d cycles later", phase_ns[step % 2], step / 2);
            power_up();
            reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
            reg_read(ADDR_BLOCK_COUNT, counts_before);
            done = blocks_done;
            start_block(block_of(NOMINAL, step % 3), 0, job);
            wait_job_beats(job, 4 * EXTRINSIC_BEATS - 1, 9000);
            wait_cycles(4);
            if (ext_valid !== 1'b1 || ext_last !== 1'b1 || ext_ready !== 1'b0) begin
                fail($sformatf("%s: bench: the last beat is not held", what));
            end
            ext_exempt = 1'b1;
            @(posedge det_clk);
            #(phase_ns[step % 2]);
            switch_fault = 1'b1;
            repeat (step / 2) @(negedge det_clk);
            ext_low_left = 0;
            wait_power_state(STATE_OFF, 100, what);
            moved = blocks_done != done;
            if (!moved) begin
                drop_blocks("pwr_good fall");
            end
            switch_fault = 1'b0;
            ext_exempt = 1'b0;
            note($sformatf("%s: last beat %s", what, taken_word(moved)));

            // Exactly one of done and dropped
            if (moved) begin
                check_irq(IRQ_BLOCK_DONE, IRQ_BLOCK_DROPPED, what);
            end else begin
                check_irq(IRQ_BLOCK_DROPPED, IRQ_BLOCK_DONE, what);
            end
            reg_read(ADDR_BLOCK_COUNT, counts_after);
            if (counts_after[15:0] != counts_before[15:0] + 16'(moved) || counts_after[31:16] != counts_before[31:16] + 16'(!moved)) begin
                fail($sformatf("%s: BLOCK_COUNT 0x%08x after 0x%08x, last beat %s", what, counts_after, counts_before, taken_word(moved)));
            end
            while (pwr_good) begin
                @(negedge det_clk);
            end
        end
    endtask

    // MBIST against the end of a block's samples, and MBIST waiting for a running BIST
    task automatic test_mbist_race();
        real offset_cycles [0:4];
        real last_edge;
        real target;
        real data_end;
        int taken;
        int job;
        int ticket;
        longint started;
        longint reopened;
        logic [31:0] status;
        logic [31:0] events;
        string what;
        offset_cycles = '{4.0, 4.5, 5.0, 5.5, 6.0};
        note("mbist_race: MBIST written 4 to 6 cycles before a block's last sample beat, and while a BIST runs");
        configure(case_shift[STRONG], CFG_PWR_DEFAULT);
        power_up();

        // End the MBIST data phase a set time before the last sample beat moves
        // The write starts on the hclk edge whose data phase ends nearest the target, since the
        // clocks drift against each other and move that edge a little in each step.
        foreach (offset_cycles[index]) begin
            what = $sformatf("MBIST %.1f cycles before the last sample beat", offset_cycles[index]);
            reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
            taken = samples_taken;
            start_block(block_of(STRONG, 0), 0, job);
            while (samples_taken - taken < SAMPLE_BEATS - 24) begin
                @(negedge det_clk);
            end
            last_edge = $realtime - det_period_ns / 2.0 + (SAMPLE_BEATS - (samples_taken - taken)) * det_period_ns;
            target = last_edge - offset_cycles[index] * det_period_ns;
            @(negedge hclk);
            while ($realtime + 3.0 * bus_period_ns < target) begin
                @(negedge hclk);
            end
            bus_request(1'b1, ADDR_CMD, CMD_MBIST, 3'd2, OKAY, 1'b0, ticket);
            bus_wait(ticket);
            data_end = bus_done_time_slot[ticket % BUS_SLOTS] + bus_period_ns / 2.0 - 0.5;
            wait_status(STATUS_CMD_PENDING, 0, 40, what);
            if ((last_status & STATUS_MBIST_RUN) != 0) begin
                fail($sformatf("%s: MBIST started with a block held", what));
            end
            wait_blocks(index + 1, 9000);
            note($sformatf("%s: data phase ended %.2f cycles before the beat could move, which it did %.0f cycles later", what, (last_edge - data_end) / det_period_ns,
                           (job_last_sample_time[job] - last_edge) / det_period_ns));
            check_irq(IRQ_CMD_REJECTED | IRQ_BLOCK_DONE, IRQ_MBIST_END | IRQ_BLOCK_DROPPED, what);
        end

        // Write MBIST again while one runs, with a header held at the closed port
        what = "MBIST written while a BIST runs, header on offer";
        note(what);
        reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
        reg_write(ADDR_CMD, CMD_MBIST);
        wait_status(STATUS_MBIST_RUN, STATUS_MBIST_RUN, 40, what);
        started = cycle;
        start_block(block_of(STRONG, 0), 0, job);
        wait_cycles(100);
        reg_write(ADDR_CMD, CMD_MBIST);
        reg_check(ADDR_STATUS, STATUS_CMD_PENDING | STATUS_MBIST_RUN, STATUS_CMD_PENDING | STATUS_MBIST_RUN, {what, ": second command waits"});
        while (smp_ready_rise <= started) begin
            @(negedge det_clk);
            if (cycle > started + 12000) begin
                fail({what, ": the ports never reopened"});
                finish_run();
            end
        end
        reopened = smp_ready_rise;
        wait_blocks(5 + 1, 16000);
        reg_read(ADDR_IRQ_STATUS, events);
        note($sformatf("%s: ports reopened at cycle %0d, header taken at %0d, second MBIST %s", what, reopened, job_first_sample[job],
                       (events & IRQ_CMD_REJECTED) != 0 ? "rejected" : "accepted"));
        if ((events & IRQ_CMD_REJECTED) != 0 && job_first_sample[job] > reopened + 2) begin
            fail($sformatf("%s: second MBIST rejected, but the header moved %0d cycles after the ports reopened", what, job_first_sample[job] - reopened));
        end
        if ((events & IRQ_CMD_REJECTED) == 0 && job_first_sample[job] < reopened + 4000) begin
            fail($sformatf("%s: second MBIST accepted with the header taken %0d cycles after the ports reopened", what, job_first_sample[job] - reopened));
        end
        reg_read(ADDR_STATUS, status);
        if ((status & STATUS_MBIST_RUN) != 0) begin
            fail($sformatf("%s: STATUS 0x%08x after the block", what, status));
        end
        check_counts(5 + 1, 0);
    endtask

    // Drop a block between passes, by PWR_DOWN or det_rst_n, with the decoder still sending its values
    task automatic drop_realign_case(input int cut_pass, input bit by_reset, input int number);
        int dropped;
        int second;
        int third;
        int drops;
        int done;
        string what;
        what = $sformatf("PWR_DOWN after pass %0d's last extrinsic beat", cut_pass);
        if (by_reset) begin
            what = $sformatf("det_rst_n after pass %0d's last extrinsic beat", cut_pass);
        end
        note(what);
        reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
        drops = decoder_drops;
        done = blocks_done;

        // Slow decoder for the cut block
        if (cut_pass == 1) begin
            gap_max[2] = 16;
        end else begin
            turnaround[3] = 300;
        end
        start_block(block_of(NOMINAL, number % 3), 0, dropped);
        while (pass_end[dropped][cut_pass] == 0) begin
            @(negedge det_clk);
        end
        if (by_reset) begin
            @(posedge det_clk);
            #1.3;
            det_rst_n = 1'b0;
            repeat (4) @(negedge det_clk);
            #0.05;
            det_rst_n = 1'b1;
            repeat (4) @(negedge hclk);
        end else begin
            ext_exempt = 1'b1;
            reg_write(ADDR_CMD, CMD_PWR_DOWN);
            wait_power_state(STATE_OFF, 400, what);
            ext_exempt = 1'b0;
        end
        if (pass_start[dropped][cut_pass + 1] != 0) begin
            fail($sformatf("%s: bench: pass %0d started before the port closed", what, cut_pass + 1));
        end
        gap_max[2] = 0;
        turnaround[3] = TURNAROUND;

        // The decoder drops the partial block at the next block's ext_first
        decoder_drop_expected = 1'b1;
        power_up();
        start_block(block_of(NOMINAL, (number + 1) % 3), 0, second);
        start_block(block_of(NOMINAL, (number + 2) % 3), 0, third);
        wait_blocks(done + 2, 16000);
        if (decoder_drops != drops + 1) begin
            fail($sformatf("%s: the decoder dropped %0d blocks, expected 1", what, decoder_drops - drops));
        end
        if (by_reset) begin
            check_irq(IRQ_BLOCK_DONE, IRQ_BLOCK_DROPPED | IRQ_FRAME_ERR, what);
        end else begin
            check_irq(IRQ_BLOCK_DONE | IRQ_BLOCK_DROPPED, IRQ_FRAME_ERR, what);
        end
    endtask

    task automatic test_drop_realign();
        note("drop_realign: a block dropped between passes while the decoder sends its next pass, then two blocks bit-true");
        configure(case_shift[NOMINAL], 32'h0400_0010);
        power_up();
        drop_realign_case(1, 1'b0, 0);
        drop_realign_case(2, 1'b0, 1);
        drop_realign_case(1, 1'b1, 2);
        drop_realign_case(2, 1'b1, 0);
    endtask

    // Pulse hresetn for two hclk cycles, abandoning the transfers in flight, and release it after an hclk edge
    task automatic pulse_bus_reset();
        hresetn = 1'b0;
        bus_hold = 1'b1;
        bus_abort();
        repeat (2) @(negedge hclk);
        #0.05;
        hresetn = 1'b1;
        bus_hold = 1'b0;
    endtask

    // Pulse det_rst_n for one det_clk period
    task automatic pulse_det_reset_short();
        det_rst_n = 1'b0;
        #(det_period_ns);
        det_rst_n = 1'b1;
    endtask

    // Start a write and wait until a set time after its data phase ends
    task automatic write_and_wait(input logic [11:0] address, input logic [31:0] data, input real delay_ns);
        int ticket;
        real data_end;
        bus_request(1'b1, address, data, 3'd2, OKAY, 1'b0, ticket);
        wait (bus_done_slot[ticket % BUS_SLOTS]);
        data_end = bus_done_time_slot[ticket % BUS_SLOTS] + bus_period_ns / 2.0 - 0.5;
        if (data_end + delay_ns > $realtime) begin
            #(data_end + delay_ns - $realtime);
        end
    endtask

    // Write PWR_DOWN while off and require its CMD_REJECTED within 1 us
    task automatic check_rejected(input string what);
        logic [31:0] data;
        real deadline;
        reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
        reg_write(ADDR_CMD, CMD_PWR_DOWN);
        deadline = $realtime + 1000.0;
        reg_read(ADDR_IRQ_STATUS, data);
        while ((data & IRQ_CMD_REJECTED) == 0) begin
            if ($realtime > deadline) begin
                fail($sformatf("%s: CMD_REJECTED not set 1 us after PWR_DOWN while off (IRQ_STATUS 0x%02x)", what, data));
                return;
            end
            reg_read(ADDR_IRQ_STATUS, data);
        end
    endtask

    // Run both clocks off their nominal ratio, so that the sweeps meet every phase
    task automatic skew_clocks();
        det_period_ns = 8.236;
        bus_period_ns = 13.544;
        note($sformatf("det_clk %.3f ns, hclk %.3f ns", det_period_ns, bus_period_ns));
    endtask

    // Bus reset across the configuration, command and status handshakes
    task automatic test_handshake_resets_bus();
        logic [31:0] data;
        logic [31:0] status;
        real delay;
        string what;
        note("handshake_resets_bus: hresetn across the configuration, command and status handshakes");
        skew_clocks();
        configure(32'h0000_0019, 32'h0400_0008);

        // CFG_DET write with the domain on: the copy takes the old or the written word, never the defaults
        power_up();
        for (int step = 0; step < 60; step++) begin
            delay = step * 0.7;
            what = $sformatf("hresetn %.1f ns after a CFG_DET write with the domain on", delay);
            reg_write(ADDR_CFG_PWR, 32'h0400_0008);
            wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, what);
            reg_write(ADDR_CFG_DET, 32'h0000_0019);
            wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, what);
            write_and_wait(ADDR_CFG_DET, 32'h0000_000A, delay);
            pulse_bus_reset();
            wait_cycles(40);
            reg_write(ADDR_CMD, CMD_PWR_DOWN);
            wait_power_state(STATE_OFF, 400, what);
            reg_write(ADDR_CMD, CMD_PWR_UP);
            wait_power_state(STATE_ON, 400, what);
            check_ports_open(8);
        end
        power_off_wait("power-down after the CFG_DET sweep");

        // CFG_PWR write with the domain off: GOOD_COUNT never returns to 64
        for (int step = 0; step < 60; step++) begin
            delay = step * 0.7;
            what = $sformatf("hresetn %.1f ns after a CFG_PWR write with the domain off", delay);
            reg_write(ADDR_CFG_PWR, 32'h0400_0008);
            wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, what);
            write_and_wait(ADDR_CFG_PWR, 32'h0300_000C, delay);
            pulse_bus_reset();
            wait_cycles(40);
            reg_write(ADDR_CMD, CMD_PWR_UP);
            wait_power_state(STATE_ON, 400, what);
            check_ports_open(8);
            power_off_wait(what);
        end
        reg_write(ADDR_CFG_PWR, 32'h0400_0004);
        wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, "GOOD_COUNT 4");

        // PWR_UP write: the reset never turns it into another command
        for (int step = 0; step < 60; step++) begin
            delay = step * 0.7;
            what = $sformatf("hresetn %.1f ns after a PWR_UP write", delay);
            reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
            write_and_wait(ADDR_CMD, CMD_PWR_UP, delay);
            pulse_bus_reset();
            #1000.0;
            reg_read(ADDR_STATUS, status);
            reg_read(ADDR_IRQ_STATUS, data);
            if ((data & IRQ_CMD_REJECTED) != 0 || (status & STATUS_CMD_PENDING) != 0) begin
                fail($sformatf("%s: IRQ_STATUS 0x%02x, STATUS 0x%08x", what, data, status));
            end
            if (status[1:0] == STATE_ON && (data & IRQ_PWR_ON) == 0) begin
                fail($sformatf("%s: powered up without PWR_ON (IRQ_STATUS 0x%02x)", what, data));
            end
            power_off_wait(what);
        end

        // Status handshake: every event after the reset is seen
        for (int step = 0; step < 100; step++) begin
            delay = step * 1.4;
            what = $sformatf("hresetn %.1f ns after a status transfer", delay);
            check_rejected(what);
            #(delay);
            pulse_bus_reset();
            check_rejected({what, ", first command after it"});
            check_rejected({what, ", second command after it"});
        end
    endtask

    // Detector reset across the status, command and configuration handshakes
    task automatic test_handshake_resets_det();
        logic [31:0] power;
        real delay;
        string what;
        note("handshake_resets_det: det_rst_n across the status, command and configuration handshakes");
        skew_clocks();
        configure(CFG_DET_DEFAULT, 32'h0400_0004);

        // Status handshake: one-cycle pulses 0.35 ns apart
        for (int step = 0; step < 400; step++) begin
            delay = step * 0.35;
            what = $sformatf("det_rst_n %.2f ns after a status transfer", delay);
            check_rejected(what);
            #(delay);
            pulse_det_reset_short();
            for (int count = 0; count < 6; count++) begin
                check_rejected($sformatf("%s, command %0d after it", what, count + 1));
            end
        end

        // Command handshake: the command is taken or dropped, and later ones are delivered
        for (int step = 0; step < 120; step++) begin
            delay = step * 0.35;
            what = $sformatf("det_rst_n %.2f ns after a PWR_DOWN write", delay);
            reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
            write_and_wait(ADDR_CMD, CMD_PWR_DOWN, delay);
            pulse_det_reset_short();
            wait_status(STATUS_CMD_PENDING, 0, 80, what);

            // Let a rejection of the command taken after the reset arrive, so that the next check clears it
            #1000.0;
            check_rejected({what, ", first command after it"});
            check_rejected({what, ", second command after it"});
        end

        // Configuration handshake: the copy is reloaded, and a later load is delivered
        for (int step = 0; step < 40; step++) begin
            delay = step * 1.1;
            power = (step % 2) ? 32'h0400_001E : 32'h0400_0004;
            what = $sformatf("det_rst_n %.1f ns after a CFG_PWR write", delay);
            write_and_wait(ADDR_CFG_PWR, power, delay);
            pulse_det_reset_short();
            wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, what);
            reg_write(ADDR_CMD, CMD_PWR_UP);
            wait_power_state(STATE_ON, 400, what);
            check_ports_open(power[15:0]);
            power_off_wait(what);
            power = power ^ 32'h0000_001A;
            reg_write(ADDR_CFG_PWR, power);
            wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, {what, ", next load"});
            reg_write(ADDR_CMD, CMD_PWR_UP);
            wait_power_state(STATE_ON, 400, {what, ", next load"});
            check_ports_open(power[15:0]);
            power_off_wait({what, ", next load"});
        end
    endtask

    // Start a write four hclk cycles ahead and pulse det_rst_n so that the write's data phase ends delay_ns after it falls
    // A CMD write ends one wait state later than a configuration write. The pulse lasts hold_ns
    // and may end before the data phase does.
    realtime det_reset_fell = 0.0;
    bit det_reset_pulsed = 1'b0;

    task automatic write_in_det_reset(input logic [11:0] address, input logic [31:0] data, input real delay_ns, input real hold_ns,
                                      input string what);
        int ticket;
        real issue_time;
        real fall_time;
        real data_end;
        bus_idle();
        @(negedge hclk);
        issue_time = $realtime + 4.0 * bus_period_ns;
        fall_time = issue_time + ((address == ADDR_CMD) ? 2.5 : 1.5) * bus_period_ns - delay_ns;

        // Pulse det_rst_n on its own timeline
        det_reset_pulsed = 1'b0;
        fork
            begin
                #(fall_time - $realtime);
                det_rst_n = 1'b0;
                det_reset_fell = $realtime;
                #(hold_ns);
                det_rst_n = 1'b1;
                det_reset_pulsed = 1'b1;
            end
        join_none

        // Issue the write on its falling hclk edge
        while ($realtime < issue_time - bus_period_ns / 4.0) begin
            @(negedge hclk);
        end
        bus_request(1'b1, address, data, 3'd2, OKAY, 1'b0, ticket);
        bus_wait(ticket);
        wait (det_reset_pulsed);

        // Check the timing that the bench meant
        data_end = bus_done_time_slot[ticket % BUS_SLOTS] + bus_period_ns / 2.0 - 0.5;
        if (data_end - det_reset_fell < delay_ns - 0.02 || data_end - det_reset_fell > delay_ns + 0.02) begin
            fail($sformatf("%s: bench: the data phase ended %.3f ns after det_rst_n fell", what, data_end - det_reset_fell));
        end
    endtask

    // Configuration and command writes that end just after det_rst_n falls
    task automatic test_det_reset_writes();
        real hold_ns [0:3];
        real delay;
        int taken;
        logic [31:0] power;
        logic [31:0] status;
        logic [31:0] events;
        string what;
        hold_ns = '{30.0, 80.0, 220.0, 600.0};
        note("det_reset_writes: CFG_PWR and PWR_UP writes whose data phase ends 0 to 45 ns after det_rst_n falls");
        skew_clocks();
        configure(CFG_DET_DEFAULT, 32'h0400_0004);

        // Configuration: the detector runs with the written GOOD_COUNT
        for (int step = 0; step < 24; step++) begin
            delay = 0.5 + step * 1.2;
            power = (step % 2) ? 32'h0400_001E : 32'h0400_0006;
            what = $sformatf("CFG_PWR 0x%08x ending %.2f ns after det_rst_n fell, held %.0f ns", power, delay, hold_ns[step % 4]);
            note(what);
            write_in_det_reset(ADDR_CFG_PWR, power, delay, hold_ns[step % 4], what);
            wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, what);
            reg_check(ADDR_CFG_PWR, power, 32'hFFFF_FFFF, what);
            reg_write(ADDR_CMD, CMD_PWR_UP);
            wait_power_state(STATE_ON, 400, what);
            check_ports_open(power[15:0]);
            power_off_wait(what);
        end
        reg_write(ADDR_CFG_PWR, 32'h0400_0004);
        wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, "GOOD_COUNT 4");

        // Command: PWR_UP stays pending through the reset and powers up after it
        taken = 0;
        for (int step = 0; step < 128; step++) begin
            delay = 0.25 + step * 0.35;
            what = $sformatf("PWR_UP ending %.2f ns after det_rst_n fell, held %.0f ns", delay, hold_ns[step % 4]);
            note(what);
            reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
            write_in_det_reset(ADDR_CMD, CMD_PWR_UP, delay, hold_ns[step % 4], what);
            #3000.0;
            reg_read(ADDR_STATUS, status);
            reg_read(ADDR_IRQ_STATUS, events);
            if (status[1:0] != STATE_ON || (status & STATUS_CMD_PENDING) != 0 || (events & (IRQ_PWR_ON | IRQ_CMD_REJECTED)) != IRQ_PWR_ON || pwr_en !== 1'b1) begin
                fail($sformatf("%s: STATUS 0x%08x, IRQ_STATUS 0x%02x and pwr_en %b 3 us after the release, expected PWR_STATE on with PWR_ON",
                               what, status, events, pwr_en));
            end else begin
                taken = taken + 1;
            end
            power_off_wait(what);
        end
        note($sformatf("PWR_UP taken after the reset in %0d of 128 steps", taken));
    endtask

    // Queue reads of STATUS, BLOCK_COUNT and MBIST_RESULT, pulse hresetn and check what the reads return
    // The reads are the first three transfers after the release. The configuration registers are
    // written again after each pulse, so that each pulse returns them to their defaults.
    task automatic bus_reset_reads(input real delay_ns, input logic [31:0] status_expected, input logic [31:0] counts_expected,
                                   input logic [31:0] result_expected, input logic [31:0] detector, input logic [31:0] power,
                                   input string what);
        int tickets [0:2];
        logic [31:0] status;
        logic [31:0] counts;
        logic [31:0] result;

        // Assert hresetn delay_ns after a falling hclk edge, with the reads held back
        bus_idle();
        @(negedge hclk);
        #(delay_ns);
        bus_request(1'b0, ADDR_STATUS, 32'd0, 3'd2, OKAY, 1'b0, tickets[0]);
        bus_request(1'b0, ADDR_BLOCK_COUNT, 32'd0, 3'd2, OKAY, 1'b1, tickets[1]);
        bus_request(1'b0, ADDR_MBIST_RESULT, 32'd0, 3'd2, OKAY, 1'b1, tickets[2]);
        pulse_bus_reset();
        bus_wait(tickets[2]);
        status = bus_rdata_slot[tickets[0] % BUS_SLOTS];
        counts = bus_rdata_slot[tickets[1] % BUS_SLOTS];
        result = bus_rdata_slot[tickets[2] % BUS_SLOTS];

        // Check the detector's state as the first transfers return it
        if ((status & 32'h1FF) != status_expected) begin
            fail($sformatf("%s: STATUS reads 0x%08x in the first transfer after hresetn, expected 0x%08x", what, status, status_expected));
        end
        if (counts != counts_expected) begin
            fail($sformatf("%s: BLOCK_COUNT reads 0x%08x in the second transfer after hresetn, expected 0x%08x", what, counts, counts_expected));
        end
        if (result != result_expected) begin
            fail($sformatf("%s: MBIST_RESULT reads 0x%08x in the third transfer after hresetn, expected 0x%08x", what, result, result_expected));
        end

        // Check the bus registers' defaults, then write the configuration again
        reg_check(ADDR_CFG_DET, CFG_DET_DEFAULT, 32'hFFFF_FFFF, {what, ": CFG_DET after hresetn"});
        reg_check(ADDR_CFG_PWR, CFG_PWR_DEFAULT, 32'hFFFF_FFFF, {what, ": CFG_PWR after hresetn"});
        reg_check(ADDR_IRQ_ENABLE, 0, 32'hFFFF_FFFF, {what, ": IRQ_ENABLE after hresetn"});
        reg_write(ADDR_CFG_DET, detector);
        wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, {what, ": CFG_DET load"});
        reg_write(ADDR_CFG_PWR, power);
        wait_status(STATUS_CFG_PENDING, 0, LOAD_POLLS, {what, ": CFG_PWR load"});
    endtask

    // Bus reset alone with the domain on, a block done and a failed BIST
    task automatic test_bus_reset_status();
        int job;
        real delay;
        logic [31:0] detector;
        logic [31:0] power;
        logic [31:0] status;
        detector = case_shift[STRONG] | CFG_DET_EXT_CLIP;
        power = 32'h0400_0030;
        note("bus_reset_status: STATUS, BLOCK_COUNT and MBIST_RESULT in the first transfers after hresetn, with the domain on");
        skew_clocks();
        configure(detector, power);
        power_up();
        start_block(block_of(STRONG, 0), 0, job);
        wait_blocks(1, 9000);
        check_counts(1, 0);
        status = STATE_ON | STATUS_PWR_GOOD;
        reg_check(ADDR_STATUS, status, 32'h1FF, "STATUS before the bus resets");

        // Pulse hresetn at several phases with one block done
        for (int pulse = 0; pulse < 8; pulse++) begin
            delay = 0.3 + pulse * 1.63;
            bus_reset_reads(delay, status, 32'h0000_0001, 0, detector, power,
                            $sformatf("hresetn %.2f ns after an hclk fall, one block done", delay));
        end

        // Fail the BIST on the branch and backward metric macros
        memory_faults::tp256x32_stuck_at_one = 1'b1;
        run_mbist(RESULT_TP256X32, "MBIST with bit 0 stuck at 1 in BM and B");
        clear_faults();
        status = STATE_ON | STATUS_PWR_GOOD | STATUS_MBIST_DONE | STATUS_MBIST_FAIL;
        reg_check(ADDR_STATUS, status, 32'h1FF, "STATUS after the failed BIST");

        // Pulse hresetn again with the BIST result set
        for (int pulse = 0; pulse < 8; pulse++) begin
            delay = 12.1 - pulse * 1.55;
            bus_reset_reads(delay, status, 32'h0000_0001, RESULT_TP256X32, detector, power,
                            $sformatf("hresetn %.2f ns after an hclk fall, after a failed BIST", delay));
        end
        check_irq(0, IRQ_BLOCK_DONE | IRQ_BLOCK_DROPPED | IRQ_PWR_OFF, "after the bus resets");
        check_counts(1, 0);
    endtask

    // Data beats without a header in every cycle, then a rail loss with no block held
    task automatic test_stray_beats();
        real phase_ns [0:3];
        int base;
        int taken;
        int falls;
        int moving;
        int job;
        bit busy_seen;
        longint fall_cycle;
        logic [31:0] status;
        logic [31:0] counts_before;
        logic [31:0] counts_after;
        string what;
        phase_ns = '{0.4, 2.3, 4.9, 7.6};
        base = block_of(NOMINAL, 0) * SAMPLE_BEATS;
        moving = 0;
        note("stray_beats: data beats without a header in every cycle, then pwr_good falls with no block held");
        configure(case_shift[NOMINAL], 32'h0400_0010);
        for (int step = 0; step < 8; step++) begin
            what = $sformatf("pwr_good fall %.1f ns after an edge, %0d beats into the stray beats", phase_ns[step % 4], 120 + 9 * step);
            note(what);
            power_up();
            reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
            reg_read(ADDR_BLOCK_COUNT, counts_before);

            // Offer data beats of a block whose header never came
            taken = samples_taken;
            for (int beat = 1; beat <= 600; beat++) begin
                push_sample({4'h0, sample_memory[base + beat][31:0]}, 0, -1);
            end
            while (samples_taken - taken < 16) begin
                @(negedge det_clk);
            end

            // Read STATUS while only stray beats flow
            busy_seen = 1'b0;
            for (int count = 0; count < 4; count++) begin
                reg_read(ADDR_STATUS, status);
                if ((status & STATUS_BUSY) != 0 && !busy_seen) begin
                    fail($sformatf("%s: STATUS 0x%08x with only data beats without a header flowing, expected BUSY 0", what, status));
                    busy_seen = 1'b1;
                end
            end
            check_irq(IRQ_FRAME_ERR, IRQ_BLOCK_DROPPED | IRQ_BLOCK_DONE, {what, ", beats flowing"});

            // Drop pwr_good at a set phase while the beats move
            while (samples_taken - taken < 120 + 9 * step) begin
                @(negedge det_clk);
            end
            @(posedge det_clk);
            #(phase_ns[step % 4]);
            moving = moving + int'(smp_valid && smp_ready === 1'b1);
            ext_exempt = 1'b1;
            falls = pwr_en_falls;
            switch_fault = 1'b1;
            fall_cycle = cycle;
            while (pwr_en_falls == falls) begin
                @(negedge det_clk);
                if (cycle > fall_cycle + 50) begin
                    fail($sformatf("%s: pwr_en still high 50 cycles after pwr_good fell", what));
                    finish_run();
                end
            end
            withdraw_sources();
            wait_power_state(STATE_OFF, 50, what);
            switch_fault = 1'b0;
            ext_exempt = 1'b0;

            // Check that no block counts as dropped
            check_irq(IRQ_FRAME_ERR | IRQ_PWR_OFF, IRQ_BLOCK_DROPPED | IRQ_BLOCK_DONE, {what, ", after the rail loss"});
            wait_cycles(40);
            reg_read(ADDR_BLOCK_COUNT, counts_after);
            if (counts_after != counts_before) begin
                fail($sformatf("%s: BLOCK_COUNT 0x%08x after the rail loss, 0x%08x before it, with no block held", what, counts_after, counts_before));
            end
            while (pwr_good) begin
                @(negedge det_clk);
            end
        end
        note($sformatf("pwr_good fell with a stray beat moving in %0d of 8 steps", moving));
        if (moving == 0) begin
            fail("bench: no stray beat moving as pwr_good fell");
        end

        // A block after the stray beats, bit-true
        power_up();
        reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
        start_block(block_of(NOMINAL, 1), 0, job);
        wait_blocks(1, 9000);
        check_irq(IRQ_BLOCK_DONE, IRQ_BLOCK_DROPPED, "after the block that follows the stray beats");
        check_counts(1, 0);
    endtask

    // Points of the lost block at which det_rst_n is asserted
    localparam int RELOAD_MIDWAY = 0;
    localparam int RELOAD_SOON = 1;
    localparam int RELOAD_LATE = 2;

    // STATUS reads across the detector reset
    localparam int RELOAD_READS = 20;

    // Leave a configuration load in flight through hresetn, then reset the detector and check the reloaded copy
    // The written value has no model case, so a block that runs with it fails bit for bit. The next
    // block is checked against the registers' defaults, and GOOD_COUNT by the ports' opening.
    task automatic reload_try(input int number, input logic [11:0] address, input logic [31:0] written, input bit clip,
                              input logic [31:0] power, input int point);
        int lost;
        int job;
        int done;
        int bus_delay;
        int det_delay;
        int reset_beat;
        int pass;
        int expected_pass;
        int pending_reads;
        int tickets [0:RELOAD_READS-1];
        longint release_cycle;
        realtime fall_time;
        logic [31:0] detector;
        string where;
        string what;
        detector = case_shift[STRONG] | (clip ? CFG_DET_EXT_CLIP : 32'd0);
        bus_delay = 20 + random_below(181);
        case (point)
            RELOAD_SOON: begin
                // Assert det_rst_n no sooner than two cycles after hresetn's release. The detector side
                // sees the release by then, and both resets asserted at once would drop the load instead.
                det_delay = 2 + random_below(7);
                where = $sformatf("%0d cycles after it", det_delay);
                expected_pass = 2;
            end
            RELOAD_LATE: begin
                reset_beat = 64 + random_below(129);
                where = $sformatf("at beat %0d of pass 4", reset_beat);
                expected_pass = 4;
            end
            default: begin
                det_delay = 50 + random_below(351);
                where = $sformatf("%0d cycles after it", det_delay);
                expected_pass = 2;
            end
        endcase
        what = $sformatf("try %0d: %s 0x%08x written in pass 2, hresetn %0d cycles later, det_rst_n %s", number,
                         (address == ADDR_CFG_DET) ? "CFG_DET" : "CFG_PWR", written, bus_delay, where);
        note(what);

        // Load the starting configuration
        configure(detector, power);
        power_up();

        // Run a block into its second pass
        start_block(block_of(STRONG, 0), 0, lost);
        wait_job_beats(lost, EXTRINSIC_BEATS + 16, 6000);

        // Write the register, whose load waits for the block boundary
        reg_write(address, written);
        reg_check(ADDR_STATUS, STATUS_CFG_PENDING, STATUS_CFG_PENDING, {what, ": CFG_PENDING after the write"});

        // Pulse hresetn with the load still pending
        wait_cycles(bus_delay);
        reg_check(ADDR_STATUS, STATUS_CFG_PENDING, STATUS_CFG_PENDING, {what, ": CFG_PENDING before hresetn"});
        pulse_bus_reset();
        release_cycle = cycle;
        note("hresetn pulsed, the load still in flight");

        // Check the registers' defaults, unless det_rst_n comes first
        if (point != RELOAD_SOON) begin
            reg_check(ADDR_CFG_DET, CFG_DET_DEFAULT, 32'hFFFF_FFFF, {what, ": CFG_DET after hresetn"});
            reg_check(ADDR_CFG_PWR, CFG_PWR_DEFAULT, 32'hFFFF_FFFF, {what, ": CFG_PWR after hresetn"});
        end

        // Wait for the chosen point of the block
        if (point == RELOAD_LATE) begin
            wait_job_beats(lost, 3 * EXTRINSIC_BEATS + reset_beat, 6000);
        end else begin
            while (cycle < release_cycle + det_delay) begin
                @(negedge det_clk);
            end
        end
        pass = job_beats[lost] / EXTRINSIC_BEATS + 1;
        if (pass != expected_pass) begin
            fail($sformatf("%s: bench: %s in pass %0d at det_rst_n, not pass %0d", what, job_name(lost), pass, expected_pass));
        end

        // Queue chained STATUS reads to run across det_rst_n
        bus_idle();
        for (int read = 0; read < RELOAD_READS; read++) begin
            bus_request(1'b0, ADDR_STATUS, 32'd0, 3'd2, OKAY, 1'b1, tickets[read]);
        end

        // Assert det_rst_n for four det_clk cycles
        @(posedge det_clk);
        #1.3;
        fall_time = $realtime;
        det_rst_n = 1'b0;
        note($sformatf("det_rst_n asserted %0d cycles after hresetn was released, in pass %0d", cycle - release_cycle, pass));
        drop_after_reset("det_rst_n");
        #(fall_time + 4.0 * det_period_ns - $realtime);
        det_rst_n = 1'b1;
        note("det_rst_n released");

        // Check that CFG_PENDING rose across the reset
        bus_wait(tickets[RELOAD_READS - 1]);
        pending_reads = 0;
        for (int read = 0; read < RELOAD_READS; read++) begin
            if ((bus_rdata_slot[tickets[read] % BUS_SLOTS] & STATUS_CFG_PENDING) != 0) begin
                pending_reads = pending_reads + 1;
            end
        end
        note($sformatf("CFG_PENDING read 1 in %0d of %0d STATUS reads across det_rst_n", pending_reads, RELOAD_READS));
        if (pending_reads == 0) begin
            fail($sformatf("%s: CFG_PENDING never read 1 in %0d STATUS reads across det_rst_n", what, RELOAD_READS));
        end

        // Let the copy reload, then read the registers
        wait_cycles(2000);
        reg_check(ADDR_CFG_DET, CFG_DET_DEFAULT, 32'hFFFF_FFFF, {what, ": CFG_DET after det_rst_n"});
        reg_check(ADDR_CFG_PWR, CFG_PWR_DEFAULT, 32'hFFFF_FFFF, {what, ": CFG_PWR after det_rst_n"});
        reg_check(ADDR_STATUS, STATE_OFF, STATUS_STATE | STATUS_CMD_PENDING | STATUS_CFG_PENDING, {what, ": STATUS after det_rst_n"});

        // Power up with the defaults, which the copy must hold now
        good_count = CFG_PWR_DEFAULT[15:0];
        drain_count = CFG_PWR_DEFAULT[31:16];
        block_clip = CFG_DET_DEFAULT[4];
        power_up();

        // Send one block, checked against BM_SHIFT 11
        done = blocks_done;
        start_block(block_of(NOMINAL, number % 3), 0, job);
        wait_blocks(done + 1, 9000);
        check_irq(IRQ_BLOCK_DONE, IRQ_BLOCK_DROPPED | IRQ_FRAME_ERR, {what, ": after the block that follows det_rst_n"});
        check_counts(1, 0);
        power_off_wait(what);
        note($sformatf("try %0d done", number));
    endtask

    // Configuration reload after det_rst_n, with loads left in flight by hresetn
    task automatic test_cfg_reload_resets();
        note("cfg_reload_resets: det_rst_n after hresetn, with a configuration load in flight through both");

        // Reset in pass 2, 50 to 400 cycles after hresetn
        reload_try(0, ADDR_CFG_DET, 32'h0000_000A, 1'b0, CFG_PWR_DEFAULT, RELOAD_MIDWAY);
        reload_try(1, ADDR_CFG_DET, 32'h0000_001A, 1'b1, 32'h0300_0020, RELOAD_MIDWAY);
        reload_try(2, ADDR_CFG_PWR, 32'h0200_0100, 1'b0, 32'h0400_0020, RELOAD_MIDWAY);

        // Reset a few cycles after hresetn
        reload_try(3, ADDR_CFG_DET, 32'h0000_000A, 1'b0, CFG_PWR_DEFAULT, RELOAD_SOON);
        reload_try(4, ADDR_CFG_PWR, 32'h0200_0100, 1'b1, 32'h0400_0020, RELOAD_SOON);

        // Reset in pass 4, before the block boundary
        reload_try(5, ADDR_CFG_DET, 32'h0000_001A, 1'b0, 32'h0300_0020, RELOAD_LATE);
        reload_try(6, ADDR_CFG_PWR, 32'h0200_0100, 1'b0, 32'h0400_0020, RELOAD_LATE);
    endtask

    // The run that main_sequence selects, by its index in run_index
    int selected_run = -1;

    // The index of a named run, or -1
    function automatic int run_index(input string name);
        case (name)
            "workload": return 0;
            "backpressure": return 1;
            "det_reset": return 2;
            "bus_reset": return 3;
            "config": return 4;
            "powerdown": return 5;
            "saturated": return 6;
            "slow_source": return 7;
            "registers": return 8;
            "mbist": return 9;
            "scan": return 10;
            "interrupted": return 11;
            "reset_edges": return 12;
            "shutdown_edges": return 13;
            "mbist_race": return 14;
            "drop_realign": return 15;
            "handshake_resets_bus": return 16;
            "handshake_resets_det": return 17;
            "det_reset_writes": return 18;
            "bus_reset_status": return 19;
            "stray_beats": return 20;
            "cfg_reload_resets": return 21;
            default: return -1;
        endcase
    endfunction

    // Select the run
    task automatic main_sequence();
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state = random_state ^ (seed * 32'h9E37_79B9);
        trace = $test$plusargs("trace");
        note($sformatf("test %s, det_clk %.3f ns, hclk %.3f ns", test_name, det_period_ns, bus_period_ns));
        clear_jobs();
        clear_settings();
        load_cases();
        reset_and_check_id();
        selected_run = run_index(test_name);
        if (selected_run < 0) begin
            fail($sformatf("unknown test %s", test_name));
            check_drained();
            finish_run();
        end
    endtask

    initial begin : main
        main_sequence();
    end

    // Each run is a process of its own, started once main_sequence has
    // selected it. With every run called from the one main process, the
    // simulator's code for that process grew into a single function of
    // some 270,000 lines, whose C++ compile took over an hour.
`define BENCH_RUN(INDEX, CYCLES, TEST) \
    initial begin \
        wait (selected_run == INDEX); \
        watchdog_cycles = CYCLES; \
        TEST(); \
        check_drained(); \
        finish_run(); \
    end

    `BENCH_RUN(0, 24000, test_workload)
    `BENCH_RUN(1, 32000, test_backpressure)
    `BENCH_RUN(2, 32000, test_det_reset)
    `BENCH_RUN(3, 32000, test_bus_reset)
    `BENCH_RUN(4, 40000, test_config)
    `BENCH_RUN(5, 24000, test_powerdown)
    `BENCH_RUN(6, 170000, test_saturated)
    `BENCH_RUN(7, 28000, test_slow_source)
    `BENCH_RUN(8, 20000, test_registers)
    `BENCH_RUN(9, 45000, test_mbist)
    `BENCH_RUN(10, 20000, test_scan)
    `BENCH_RUN(11, 20000, test_interrupted)
    `BENCH_RUN(12, 50000, test_reset_edges)
    `BENCH_RUN(13, 90000, test_shutdown_edges)
    `BENCH_RUN(14, 60000, test_mbist_race)
    `BENCH_RUN(15, 90000, test_drop_realign)
    `BENCH_RUN(16, 200000, test_handshake_resets_bus)
    `BENCH_RUN(17, 400000, test_handshake_resets_det)
    `BENCH_RUN(18, 100000, test_det_reset_writes)
    `BENCH_RUN(19, 30000, test_bus_reset_status)
    `BENCH_RUN(20, 24000, test_stray_beats)
    `BENCH_RUN(21, 160000, test_cfg_reload_resets)

`undef BENCH_RUN

endmodule
