// Reference model cases

    localparam int SAMPLE_BEATS = 2049;
    localparam int APRIORI_BEATS = 512;
    localparam int EXTRINSIC_BEATS = 1024;
    localparam int MAX_BLOCKS = 8;

    string case_name = "nominal";
    int case_block = 0;
    int case_blocks = 0;
    int case_shift = 0;
    logic [31:0] case_config [0:2];
    logic [35:0] sample_memory [0:MAX_BLOCKS*SAMPLE_BEATS-1];
    logic [27:0] apriori_memory [0:MAX_BLOCKS*3*APRIORI_BEATS-1];
    logic [15:0] extrinsic_memory [0:MAX_BLOCKS*4*EXTRINSIC_BEATS-1];
    logic [15:0] clipped_memory [0:MAX_BLOCKS*4*EXTRINSIC_BEATS-1];

    // Read one case and check that every line was there
    // The cases lie in tests/cases of the tree that the simulation runs in, or in the folder that +cases names.
    task automatic load_case();
        string folder;
        string cases;
        cases = "tests/cases/";
        void'($value$plusargs("cases=%s", cases));
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("block=%d", case_block));
        folder = {cases, case_name, "/"};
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
        case_config[0] = '1;
        $readmemh({folder, "cfg.hex"}, case_config);
        case_blocks = case_config[0];
        case_shift = case_config[1];
        if (case_blocks < 1 || case_blocks > MAX_BLOCKS || case_shift > 15 || case_block >= case_blocks) begin
            fail($sformatf("case %s: cfg.hex unreadable, or no block %0d", case_name, case_block));
            finish_run();
        end
        $readmemh({folder, "smp.hex"}, sample_memory);
        $readmemh({folder, "apr.hex"}, apriori_memory);
        $readmemh({folder, "ext.hex"}, extrinsic_memory);
        $readmemh({folder, "ext_clip.hex"}, clipped_memory);
        for (int index = 0; index < case_blocks * SAMPLE_BEATS; index++) begin
            if (sample_memory[index][35:33] != 3'd0) begin
                fail($sformatf("case %s: smp.hex beat %0d missing", case_name, index));
                finish_run();
            end
        end
        for (int index = 0; index < case_blocks * 3 * APRIORI_BEATS; index++) begin
            if (apriori_memory[index][27:24] != 4'd0) begin
                fail($sformatf("case %s: apr.hex beat %0d missing", case_name, index));
                finish_run();
            end
        end
        for (int index = 0; index < case_blocks * 4 * EXTRINSIC_BEATS; index++) begin
            if (extrinsic_memory[index][15:12] != 4'd0) begin
                fail($sformatf("case %s: ext.hex beat %0d missing", case_name, index));
                finish_run();
            end
            if (clipped_memory[index][15:12] != 4'd0) begin
                fail($sformatf("case %s: ext_clip.hex beat %0d missing", case_name, index));
                finish_run();
            end
        end
        note($sformatf("case %s block %0d of %0d, BM_SHIFT %0d", case_name, case_block, case_blocks, case_shift));
    endtask

    function automatic logic [35:0] sample_beat(input int beat);
        return sample_memory[case_block * SAMPLE_BEATS + beat];
    endfunction

    // A-priori beat of passes 2 to 4, in port order
    function automatic logic [23:0] apriori_beat(input int pass, input int beat);
        return apriori_memory[(case_block * 3 + pass - 2) * APRIORI_BEATS + beat][23:0];
    endfunction

    // Expected extrinsic beat of passes 1 to 4, with EXT_CLIP clear or set
    function automatic logic [11:0] model_beat(input int pass, input int beat, input bit clip = 1'b0);
        if (clip) begin
            return clipped_memory[(case_block * 4 + pass - 1) * EXTRINSIC_BEATS + beat][11:0];
        end
        return extrinsic_memory[(case_block * 4 + pass - 1) * EXTRINSIC_BEATS + beat][11:0];
    endfunction
