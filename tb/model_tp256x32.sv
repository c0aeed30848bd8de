// Two-port 256x32 macro model

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [7:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [7:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    wire [31:0] stored_a;
    wire [31:0] stored_b;

    // Kit behaviour
    SRAM_2P_behavioral_bm_bist #(
        .P_DATA_WIDTH(32),
        .P_ADDR_WIDTH(8)
    ) u_array (
        .A_CLK      (A_CLK),
        .A_MEN      (A_MEN),
        .A_WEN      (A_WEN),
        .A_REN      (A_REN),
        .A_ADDR     (A_ADDR),
        .A_DLY      (A_DLY),
        .A_DIN      (A_DIN),
        .A_DOUT     (stored_a),
        .A_BM       (A_BM),
        .A_BIST_CLK (A_BIST_CLK),
        .A_BIST_EN  (A_BIST_EN),
        .A_BIST_MEN (A_BIST_MEN),
        .A_BIST_WEN (A_BIST_WEN),
        .A_BIST_REN (A_BIST_REN),
        .A_BIST_ADDR(A_BIST_ADDR),
        .A_BIST_DIN (A_BIST_DIN),
        .A_BIST_BM  (A_BIST_BM),
        .B_CLK      (B_CLK),
        .B_MEN      (B_MEN),
        .B_WEN      (B_WEN),
        .B_REN      (B_REN),
        .B_ADDR     (B_ADDR),
        .B_DLY      (B_DLY),
        .B_DIN      (B_DIN),
        .B_DOUT     (stored_b),
        .B_BM       (B_BM),
        .B_BIST_CLK (B_BIST_CLK),
        .B_BIST_EN  (B_BIST_EN),
        .B_BIST_MEN (B_BIST_MEN),
        .B_BIST_WEN (B_BIST_WEN),
        .B_BIST_REN (B_BIST_REN),
        .B_BIST_ADDR(B_BIST_ADDR),
        .B_BIST_DIN (B_BIST_DIN),
        .B_BIST_BM  (B_BIST_BM)
    );

    // Select each port's functional or BIST inputs, as the macro does
    wire       clock_a = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire       clock_b = B_BIST_EN ? B_BIST_CLK : B_CLK;
    wire       enable_a = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire       enable_b = B_BIST_EN ? B_BIST_MEN : B_MEN;
    wire       write_a = enable_a & (A_BIST_EN ? A_BIST_WEN : A_WEN);
    wire       write_b = enable_b & (B_BIST_EN ? B_BIST_WEN : B_WEN);
    wire       read_a = enable_a & ~write_a & (A_BIST_EN ? A_BIST_REN : A_REN);
    wire       read_b = enable_b & ~write_b & (B_BIST_EN ? B_BIST_REN : B_REN);
    wire [7:0] row_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [7:0] row_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;

    // Spoil a read of the row that the other port writes in the same cycle
    // The macro has no conflict handling, so such a read is undefined. The inverted word stands in for it,
    // since it is never the right one. Both ports are taken to share one clock, as they do in this design.
    reg collided_a = 1'b0;
    reg collided_b = 1'b0;

    always @(posedge clock_a) begin
        if (read_a) begin
            collided_a <= write_b && (row_b == row_a);
        end
    end

    always @(posedge clock_b) begin
        if (read_b) begin
            collided_b <= write_a && (row_a == row_b);
        end
    end

    // Apply the bench's stuck bit
    wire [31:0] word_a = stored_a ^ {32{collided_a}};
    wire [31:0] word_b = stored_b ^ {32{collided_b}};
    wire        bit_a = (word_a[0] | memory_faults::tp256x32_stuck_at_one) & ~memory_faults::tp256x32_stuck_at_zero;
    wire        bit_b = (word_b[0] | memory_faults::tp256x32_stuck_at_one) & ~memory_faults::tp256x32_stuck_at_zero;

    assign A_DOUT = {word_a[31:1], bit_a};
    assign B_DOUT = {word_b[31:1], bit_b};

    // Skip the BIST checks after a scan shift
    // Shift mode has no BIST multicycle, and the shift leaves the BIST pins random until the next
    // detector reset. The main testbench flags that span, and the netlist scan simulation passes +scan_shift.
    bit scan_plusarg;
    wire bist_checked = !scan_plusarg && !bench_state::scan_shifted && !bench_state::settling;

    initial scan_plusarg = $test$plusargs("scan_shift");

    // Check that BIST write data is two cycles old
    // The constraints time the BIST data into A_BIST_DIN over two cycles, so a
    // BIST write must find the data that the pins held one edge earlier.
    logic [31:0] bist_din_before;
    always @(posedge A_BIST_CLK) begin
        if (bist_checked && A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1 && A_BIST_WEN === 1'b1 && A_BIST_DIN !== bist_din_before)
            $display("BENCH FAIL: %m: BIST write with data that changed at the edge before");
        bist_din_before <= A_BIST_DIN;
    end

    // Check the row order of each March element at each port
    // An element visits every row once, upwards from row 0 or downwards from the
    // last row, reading and then writing a row, so an access anywhere else means a wrong BIST address.
    genvar port;
    generate
        for (port = 0; port < 2; port = port + 1) begin : g_order
            wire clock = port ? B_BIST_CLK : A_BIST_CLK;
            wire enable = port ? B_BIST_EN : A_BIST_EN;
            wire select = port ? B_BIST_MEN : A_BIST_MEN;
            wire write = port ? B_BIST_WEN : A_BIST_WEN;
            wire [7:0] address = port ? B_BIST_ADDR : A_BIST_ADDR;
            logic [7:0] bist_row = '0;
            logic bist_row_write = 1'b1;
            logic bist_in_element = 1'b0;
            logic bist_down = 1'b0;
            int bist_order_errors = 0;

            always @(posedge clock) begin : row_order
                logic down;
                logic wrong;
                if (!bist_checked) begin
                    bist_in_element <= 1'b0;
                    bist_row_write <= 1'b1;
                end else if (enable !== 1'b1) begin
                    if (bist_in_element || !bist_row_write) begin
                        if (bist_in_element)
                            $display("BENCH FAIL: %m: port %0s: BIST ended inside a March element, after row %0d", port ? "B" : "A", bist_row);
                        bist_in_element <= 1'b0;
                        bist_row_write <= 1'b1;
                    end
                end else if (select === 1'b1) begin
                    if (address === bist_row && !bist_row_write && write === 1'b1) begin
                        bist_row_write <= 1'b1;
                    end else begin
                        down = bist_in_element ? bist_down : address === '1;
                        if (bist_in_element)
                            wrong = address !== (down ? bist_row - 1'b1 : bist_row + 1'b1);
                        else
                            wrong = address !== '0 && address !== '1;

                        // Report the first few, and follow on from the wrong row
                        if (wrong) begin
                            bist_order_errors = bist_order_errors + 1;
                            if (bist_order_errors <= 3 && bist_in_element)
                                $display("BENCH FAIL: %m: port %0s: BIST row %0d after row %0d in a March element going %0s", port ? "B" : "A",
                                         address, bist_row, down ? "down" : "up");
                            if (bist_order_errors <= 3 && !bist_in_element)
                                $display("BENCH FAIL: %m: port %0s: March element starting at BIST row %0d", port ? "B" : "A", address);
                        end
                        bist_down <= down;
                        bist_in_element <= address !== (down ? '0 : '1);
                        bist_row <= address;
                        bist_row_write <= write === 1'b1;
                    end
                end
            end
        end
    endgenerate

endmodule
