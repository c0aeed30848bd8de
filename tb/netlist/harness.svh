// Netlist testbench harness

    // Tell an unknown or floating bit
    // The reduction stays clear of $isunknown, which Icarus gets wrong on a concatenation.
    `define UNKNOWN(value) ((^(value)) === 1'bx)

    // Register offsets
    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CMD = 12'h004;
    localparam logic [11:0] ADDR_STATUS = 12'h008;
    localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
    localparam logic [11:0] ADDR_CFG_DET = 12'h014;
    localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h01C;
    localparam logic [11:0] ADDR_MBIST_RESULT = 12'h020;

    // Register values and fields
    localparam logic [31:0] ID_VALUE = 32'h4653_0001;
    localparam logic [31:0] CMD_PWR_UP = 32'h1;
    localparam logic [31:0] CMD_PWR_DOWN = 32'h2;
    localparam logic [31:0] CMD_MBIST = 32'h4;
    localparam logic [31:0] STATUS_STATE = 32'h003;
    localparam logic [31:0] STATUS_CFG_PENDING = 32'h010;
    localparam logic [31:0] STATUS_MBIST_RUN = 32'h020;
    localparam logic [31:0] STATUS_MBIST_DONE = 32'h040;
    localparam logic [31:0] STATUS_MBIST_FAIL = 32'h080;
    localparam logic [31:0] STATUS_PWR_GOOD = 32'h100;
    localparam logic [31:0] IRQ_PWR_ON = 32'h04;
    localparam logic [31:0] IRQ_PWR_OFF = 32'h08;
    localparam logic [31:0] IRQ_MBIST_END = 32'h10;
    localparam logic [31:0] IRQ_ALL = 32'h7F;
    localparam int STATE_OFF = 0;
    localparam int STATE_ON = 2;

    // Clocks and resets
    // A testbench may define other periods before it includes this file.
`ifndef DET_PERIOD_NS
    `define DET_PERIOD_NS 8.333
    `define BUS_PERIOD_NS 13.333
    `define BUS_OFFSET_NS 2.9
`endif
    real det_period_ns = `DET_PERIOD_NS;
    real bus_period_ns = `BUS_PERIOD_NS;
    real bus_offset_ns = `BUS_OFFSET_NS;
    logic det_clk = 1'b0;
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

    // Every output port, for the unknown checks
    wire [62:0] outputs = {smp_ready, apr_ready, ext_valid, ext_first, ext_last, ext_data,
                           hreadyout, hresp, hrdata, irq, pwr_en, scan_out};

    // The detector is the only slave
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

    // Run control
    int errors = 0;
    longint cycle = 0;
    longint cycle_limit = 100000;
    string test_name = "netlist";

    task automatic note(input string message);
        $display("[%0d] %s", cycle, message);
        $fflush();
    endtask

    task automatic finish_run();
        if (errors == 0) begin
            $display("[%0d] %s: all checks passed", cycle, test_name);
            $display("PASS");
        end else begin
            $display("[%0d] %s: %0d checks failed", cycle, test_name, errors);
            $display("FAIL");
        end
        $fflush();
        $finish;
    endtask

    task automatic fail(input string reason);
        errors = errors + 1;
        $display("ERROR: %s (cycle %0d, %0t)", reason, cycle, $realtime);
        $fflush();
        if (errors >= 20) begin
            note("stopping after 20 errors");
            finish_run();
        end
    endtask

    // Control outputs: handshakes, bus response, interrupt and load switch
    localparam logic [62:0] CONTROL_OUTPUTS = {5'b11111, 12'd0, 2'b11, 32'd0, 2'b11, 10'd0};

    // Name the outputs of a mask
    function automatic string output_names(input logic [62:0] mask);
        string names [0:62];
        string text;
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
            names[bit_index] = $sformatf("scan_out[%0d]", bit_index);
        end
        names[10] = "pwr_en";
        names[11] = "irq";
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            names[12 + bit_index] = $sformatf("hrdata[%0d]", bit_index);
        end
        names[44] = "hresp";
        names[45] = "hreadyout";
        for (int bit_index = 0; bit_index < 12; bit_index++) begin
            names[46 + bit_index] = $sformatf("ext_data[%0d]", bit_index);
        end
        names[58] = "ext_last";
        names[59] = "ext_first";
        names[60] = "ext_valid";
        names[61] = "apr_ready";
        names[62] = "smp_ready";
        text = "";
        for (int bit_index = 0; bit_index < 63; bit_index++) begin
            if (mask[bit_index]) begin
                text = {text, (text == "") ? "" : " ", names[bit_index]};
            end
        end
        return text;
    endfunction

    // Mark the outputs that are unknown or floating
    function automatic logic [62:0] unknown_outputs();
        logic [62:0] mask;
        for (int bit_index = 0; bit_index < 63; bit_index++) begin
            mask[bit_index] = `UNKNOWN(outputs[bit_index]);
        end
        return mask;
    endfunction

    // Report outputs that turn unknown, each once
    logic [62:0] unknown_seen = 63'd0;

    task automatic report_unknown_outputs(input string when);
        logic [62:0] fresh;
        string kind;
        fresh = unknown_outputs() & ~unknown_seen;
        if (fresh != 0) begin
            unknown_seen = unknown_seen | fresh;
            kind = "data";
            if ((fresh & CONTROL_OUTPUTS) != 0) begin
                kind = "control";
            end
            fail($sformatf("%s: unknown %s output %s", when, kind, output_names(fresh)));
        end
    endtask

    // Clocks
    initial begin : detector_clock
        forever begin
            #(det_period_ns / 2.0);
            det_clk = ~det_clk;
        end
    end

    initial begin : bus_clock
        #(bus_offset_ns);
        forever begin
            #(bus_period_ns / 2.0);
            hclk = ~hclk;
        end
    end

    // Count detector cycles and stop a run that hangs
    always @(negedge det_clk) begin
        cycle = cycle + 1;
        if (cycle > cycle_limit) begin
            fail($sformatf("watchdog: still running after %0d det_clk cycles", cycle_limit));
            finish_run();
        end
    end

    // Board load switch
    real switch_on_ns = 300.0;
    real switch_off_ns = 60.0;

    always @(posedge pwr_en) begin
        #(switch_on_ns);
        if (pwr_en === 1'b1) begin
            pwr_good = 1'b1;
        end
    end

    always @(negedge pwr_en) begin
        #(switch_off_ns);
        if (pwr_en !== 1'b1) begin
            pwr_good = 1'b0;
        end
    end

    // One AHB-Lite transfer: address phase after a falling hclk edge, data phase until HREADYOUT
    task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit error);
        int waits;
        @(negedge hclk);
        #0.1;
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = address;
        hwrite = write;
        hsize = 3'd2;
        @(negedge hclk);
        #0.1;
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        if (write) begin
            hwdata = wdata;
        end
        waits = 0;
        forever begin
            #0.4;
            if (`UNKNOWN({hreadyout, hresp})) begin
                fail($sformatf("bus 0x%03x: unknown hreadyout or hresp", address));
            end
            if (hreadyout === 1'b1) begin
                break;
            end
            waits = waits + 1;
            if (waits > 16) begin
                fail($sformatf("bus 0x%03x: data phase never completed", address));
                finish_run();
            end
            @(negedge hclk);
            #0.1;
        end
        rdata = hrdata;
        error = hresp === 1'b1;
        if (!write && `UNKNOWN(hrdata)) begin
            fail($sformatf("bus read 0x%03x: hrdata 0x%08x has unknown bits", address, hrdata));
        end
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit error;
        bus_transfer(1'b1, address, data, unused, error);
        if (error) begin
            fail($sformatf("bus write 0x%03x: ERROR response", address));
        end
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        bit error;
        bus_transfer(1'b0, address, 32'd0, data, error);
        if (error) begin
            fail($sformatf("bus read 0x%03x: ERROR response", address));
        end
    endtask

    task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x (mask 0x%08x)", what, address, data, expected, mask));
        end
    endtask

    // Read STATUS until its masked bits match
    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int polls, input string what);
        logic [31:0] status;
        int count;
        count = 0;
        reg_read(ADDR_STATUS, status);
        while ((status & mask) !== value) begin
            count = count + 1;
            if (count > polls) begin
                fail($sformatf("%s: STATUS still 0x%08x after %0d reads", what, status, polls));
                finish_run();
            end
            reg_read(ADDR_STATUS, status);
        end
    endtask

    // Read IRQ_STATUS until the given bits are set
    task automatic wait_irq(input logic [31:0] bits, input int polls, input string what);
        logic [31:0] data;
        int count;
        count = 0;
        reg_read(ADDR_IRQ_STATUS, data);
        while ((data & bits) !== bits) begin
            count = count + 1;
            if (count > polls) begin
                fail($sformatf("%s: IRQ_STATUS still 0x%02x after %0d reads", what, data, polls));
                finish_run();
            end
            reg_read(ADDR_IRQ_STATUS, data);
        end
    endtask

    // Release both resets, the bus first
    task automatic reset_both();
        note("reset");
        det_rst_n = 1'b0;
        hresetn = 1'b0;
        repeat (8) @(negedge hclk);
        #0.05;
        hresetn = 1'b1;
        @(negedge det_clk);
        #0.05;
        det_rst_n = 1'b1;
        repeat (4) @(negedge hclk);
    endtask

    task automatic power_up();
        note("power-up");
        wait_status(STATUS_CFG_PENDING, 0, 40, "configuration load before power-up");
        reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
        reg_write(ADDR_CMD, CMD_PWR_UP);
        wait_status(STATUS_STATE, STATE_ON, 400, "power-up");
        wait_irq(IRQ_PWR_ON, 20, "PWR_ON event");
        reg_write(ADDR_IRQ_STATUS, IRQ_PWR_ON);
        note("powered up");
    endtask

    task automatic power_down();
        note("power-down");
        reg_write(ADDR_CMD, CMD_PWR_DOWN);
        wait_status(STATUS_STATE, STATE_OFF, 2000, "power-down");
        wait_irq(IRQ_PWR_OFF, 20, "PWR_OFF event");
        note("powered down");
    endtask
