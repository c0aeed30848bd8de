// Single-port 512x32 macro model

module RM_IHPSG13_1P_512x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM
);

    wire [31:0] stored;

    // Kit behaviour
    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH(32),
        .P_ADDR_WIDTH(9)
    ) u_array (
        .A_CLK      (A_CLK),
        .A_MEN      (A_MEN),
        .A_WEN      (A_WEN),
        .A_REN      (A_REN),
        .A_ADDR     (A_ADDR),
        .A_DLY      (A_DLY),
        .A_DIN      (A_DIN),
        .A_DOUT     (stored),
        .A_BM       (A_BM),
        .A_BIST_CLK (A_BIST_CLK),
        .A_BIST_EN  (A_BIST_EN),
        .A_BIST_MEN (A_BIST_MEN),
        .A_BIST_WEN (A_BIST_WEN),
        .A_BIST_REN (A_BIST_REN),
        .A_BIST_ADDR(A_BIST_ADDR),
        .A_BIST_DIN (A_BIST_DIN),
        .A_BIST_BM  (A_BIST_BM)
    );

    // Apply the bench's stuck bit
    assign A_DOUT = {stored[31:1], (stored[0] | memory_faults::sp512x32_stuck_at_one) & ~memory_faults::sp512x32_stuck_at_zero};

    // Skip the BIST checks in scan shift
    // Shift mode has no BIST multicycle, and the shifting flops drive the BIST pins at random.
    bit bist_checked;

    initial bist_checked = !$test$plusargs("scan_shift");

    // Check that BIST write data is two cycles old
    // The constraints time the BIST data into A_BIST_DIN over two cycles, so a
    // BIST write must find the data that the pins held one edge earlier.
    logic [31:0] bist_din_before;
    always @(posedge A_BIST_CLK) begin
        if (bist_checked && A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1 && A_BIST_WEN === 1'b1 && A_BIST_DIN !== bist_din_before)
            $display("BENCH FAIL: %m: BIST write with data that changed at the edge before");
        bist_din_before <= A_BIST_DIN;
    end

endmodule
