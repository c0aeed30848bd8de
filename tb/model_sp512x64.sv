// Single-port 512x64 macro model

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

    wire [63:0] stored;

    // Kit behaviour
    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH(64),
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
    assign A_DOUT = {stored[63:1], (stored[0] | memory_faults::sp512x64_stuck_at_one) & ~memory_faults::sp512x64_stuck_at_zero};

    // Skip the BIST checks after a scan shift
    // Shift mode has no BIST multicycle, and the shift leaves the BIST pins random until the next
    // detector reset. The main testbench flags that span, and the netlist scan simulation passes +scan_shift.
    bit scan_plusarg;
    wire bist_checked = !scan_plusarg && !bench_state::scan_shifted && !bench_state::settling;

    initial scan_plusarg = $test$plusargs("scan_shift");

    // Check that BIST write data is two cycles old
    // The constraints time the BIST data into A_BIST_DIN over two cycles, so a
    // BIST write must find the data that the pins held one edge earlier.
    logic [63:0] bist_din_before;
    always @(posedge A_BIST_CLK) begin
        if (bist_checked && A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1 && A_BIST_WEN === 1'b1 && A_BIST_DIN !== bist_din_before)
            $display("BENCH FAIL: %m: BIST write with data that changed at the edge before");
        bist_din_before <= A_BIST_DIN;
    end

    // Check the row order of each March element
    // An element visits every row once, upwards from row 0 or downwards from the
    // last row, reading and then writing a row, so an access anywhere else means a wrong BIST address.
    logic [8:0] bist_row = '0;
    logic bist_row_write = 1'b1;
    logic bist_in_element = 1'b0;
    logic bist_down = 1'b0;
    int bist_order_errors = 0;

    always @(posedge A_BIST_CLK) begin : row_order
        logic down;
        logic wrong;
        if (!bist_checked) begin
            bist_in_element <= 1'b0;
            bist_row_write <= 1'b1;
        end else if (A_BIST_EN !== 1'b1) begin
            if (bist_in_element || !bist_row_write) begin
                if (bist_in_element)
                    $display("BENCH FAIL: %m: BIST ended inside a March element, after row %0d", bist_row);
                bist_in_element <= 1'b0;
                bist_row_write <= 1'b1;
            end
        end else if (A_BIST_MEN === 1'b1) begin
            if (A_BIST_ADDR === bist_row && !bist_row_write && A_BIST_WEN === 1'b1) begin
                bist_row_write <= 1'b1;
            end else begin
                down = bist_in_element ? bist_down : A_BIST_ADDR === '1;
                if (bist_in_element)
                    wrong = A_BIST_ADDR !== (down ? bist_row - 1'b1 : bist_row + 1'b1);
                else
                    wrong = A_BIST_ADDR !== '0 && A_BIST_ADDR !== '1;

                // Report the first few, and follow on from the wrong row
                if (wrong) begin
                    bist_order_errors = bist_order_errors + 1;
                    if (bist_order_errors <= 3 && bist_in_element)
                        $display("BENCH FAIL: %m: BIST row %0d after row %0d in a March element going %0s", A_BIST_ADDR, bist_row,
                                 down ? "down" : "up");
                    if (bist_order_errors <= 3 && !bist_in_element)
                        $display("BENCH FAIL: %m: March element starting at BIST row %0d", A_BIST_ADDR);
                end
                bist_down <= down;
                bist_in_element <= A_BIST_ADDR !== (down ? '0 : '1);
                bist_row <= A_BIST_ADDR;
                bist_row_write <= A_BIST_WEN === 1'b1;
            end
        end
    end

endmodule
