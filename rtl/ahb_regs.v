// AHB-Lite register slave

module ahb_regs (
    input  wire        hclk,
    input  wire        rst_n,

    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output reg         hreadyout,
    output reg         hresp,
    output reg  [31:0] hrdata,
    output reg         irq,

    output reg  [2:0]  command,
    output wire        command_load,
    input  wire        command_idle,

    output wire [36:0] cfg_data,
    output wire        cfg_load,
    input  wire        cfg_idle,
    input  wire        shadow_valid_seen,
    input  wire        det_reset_seen_n,

    input  wire        status_valid,
    input  wire [55:0] status_data,
    input  wire [3:0]  level_seen
);

    localparam [31:0] BLOCK_ID = 32'h4653_0001;

    localparam [3:0] INDEX_ID           = 4'd0;
    localparam [3:0] INDEX_CMD          = 4'd1;
    localparam [3:0] INDEX_STATUS       = 4'd2;
    localparam [3:0] INDEX_IRQ_STATUS   = 4'd3;
    localparam [3:0] INDEX_IRQ_ENABLE   = 4'd4;
    localparam [3:0] INDEX_CFG_DET      = 4'd5;
    localparam [3:0] INDEX_CFG_PWR      = 4'd6;
    localparam [3:0] INDEX_BLOCK_COUNT  = 4'd7;
    localparam [3:0] INDEX_MBIST_RESULT = 4'd8;

    reg  [3:0]  data_index;
    reg         write_phase;
    reg         read_phase;
    reg  [3:0]  bm_shift;
    reg         ext_clip;
    reg  [31:0] pwr_counts;
    reg         cfg_written;
    reg         cfg_sent;
    reg         command_waiting;
    reg         command_sent;
    reg  [6:0]  irq_status;
    reg  [6:0]  irq_enable;
    reg         status_fresh;

    wire        transfer;
    wire [3:0]  address_index;
    wire        mapped;
    wire        writable;
    wire        is_cmd;
    wire        is_cfg;
    wire        command_pending;
    wire        cfg_pending;
    wire        address_error;
    wire        error_first;
    wire        command_check;
    wire        command_one_hot;
    wire        write_done;
    wire        cfg_write_phase;
    wire [6:0]  events;
    wire [1:0]  pwr_state;
    wire [31:0] block_count;
    wire [14:0] mbist_result;
    wire [31:0] status_word;
    reg  [31:0] read_word;

    // Forget the detector status while the detector is in reset
    // Until a transfer arrives after the reset, the status reads as the reset
    // state. hresetn alone leaves the copy as it is.
    always @(posedge hclk) begin
        if (!det_reset_seen_n) begin
            status_fresh <= 1'b0;
        end else if (!shadow_valid_seen) begin
            status_fresh <= 1'b0;
        end else if (status_valid) begin
            status_fresh <= 1'b1;
        end
    end

    // Split the status transfer
    assign events = status_data[6:0];
    assign pwr_state = status_data[8:7] & {2{status_fresh}};
    assign block_count = status_data[40:9] & {32{status_fresh}};
    assign mbist_result = status_data[55:41] & {15{status_fresh}};

    // Decode the address phase
    assign transfer = hsel && hready && htrans[1];
    assign address_index = haddr[5:2];
    assign mapped = (haddr[11:6] == 6'd0) && (haddr[1:0] == 2'b00) && (address_index <= INDEX_MBIST_RESULT);
    assign is_cmd = address_index == INDEX_CMD;
    assign is_cfg = (address_index == INDEX_CFG_DET) || (address_index == INDEX_CFG_PWR);
    assign writable = is_cmd || is_cfg || (address_index == INDEX_IRQ_STATUS) || (address_index == INDEX_IRQ_ENABLE);

    // Hold commands and configuration while they cross
    // A configuration load is also pending while the detector side has no valid
    // shadow, because the bus side then starts one. The crossing itself is not
    // asked here, because after a bus reset it waits on an older acknowledge.
    assign command_pending = command_waiting || command_sent;
    assign cfg_pending = cfg_written || cfg_sent || !shadow_valid_seen;

    // Check the transfer before its data phase
    // A configuration write still in its data phase counts as a pending load, because it sets one as it ends.
    assign address_error = (hsize != 3'b010) || !mapped || (hwrite && !writable) || (hwrite && is_cmd && command_pending) || (hwrite && is_cfg && (cfg_pending || cfg_write_phase));

    // Decode the response state
    // A CMD write takes one wait state, because its data decides the response.
    assign error_first = !hreadyout && hresp;
    assign command_check = !hreadyout && !hresp;
    assign command_one_hot = (hwdata[31:3] == 29'd0) && ((hwdata[2:0] == 3'b001) || (hwdata[2:0] == 3'b010) || (hwdata[2:0] == 3'b100));

    // Respond and latch the data phase
    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            write_phase <= 1'b0;
            read_phase <= 1'b0;
            data_index <= 4'd0;
        end else begin
            write_phase <= 1'b0;
            read_phase <= 1'b0;
            if (error_first) begin
                hreadyout <= 1'b1;
                hresp <= 1'b1;
            end else if (command_check) begin
                hreadyout <= command_one_hot;
                hresp <= !command_one_hot;
            end else if (transfer && address_error) begin
                hreadyout <= 1'b0;
                hresp <= 1'b1;
            end else if (transfer && hwrite && is_cmd) begin
                hreadyout <= 1'b0;
                hresp <= 1'b0;
            end else begin
                hreadyout <= 1'b1;
                hresp <= 1'b0;
                write_phase <= transfer && hwrite;
                read_phase <= transfer && !hwrite;
                data_index <= address_index;
            end
        end
    end

    assign write_done = write_phase;
    assign cfg_write_phase = write_phase && ((data_index == INDEX_CFG_DET) || (data_index == INDEX_CFG_PWR));

    // Write the configuration registers
    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            bm_shift <= 4'hb;
            ext_clip <= 1'b0;
            pwr_counts <= 32'h0400_0040;
        end else if (write_done && (data_index == INDEX_CFG_DET)) begin
            bm_shift <= hwdata[3:0];
            ext_clip <= hwdata[4];
        end else if (write_done && (data_index == INDEX_CFG_PWR)) begin
            pwr_counts <= hwdata;
        end
    end

    // Start a configuration load after a write or a detector reset
    // A load never starts in the data phase of a configuration write, and the
    // registers stay unchanged until the load ends because writes get ERROR.
    assign cfg_data = {ext_clip, pwr_counts, bm_shift};
    assign cfg_load = (cfg_written || !shadow_valid_seen) && !cfg_sent && cfg_idle && !cfg_write_phase;

    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_written <= 1'b0;
            cfg_sent <= 1'b0;
        end else if (cfg_write_phase) begin
            cfg_written <= 1'b1;
        end else if (cfg_load) begin
            cfg_written <= 1'b0;
            cfg_sent <= 1'b1;
        end else if (cfg_idle) begin
            cfg_sent <= 1'b0;
        end
    end

    // Hold a command until the detector side takes it
    assign command_load = command_waiting && command_idle;

    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            command <= 3'b000;
            command_waiting <= 1'b0;
            command_sent <= 1'b0;
        end else begin
            if (command_check && command_one_hot) begin
                command <= hwdata[2:0];
                command_waiting <= 1'b1;
            end else if (command_load) begin
                command_waiting <= 1'b0;
                command_sent <= 1'b1;
            end else if (command_idle) begin
                command_sent <= 1'b0;
            end
        end
    end

    // Set interrupt bits from detector events
    // An event wins over a clear of the same bit.
    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= 7'd0;
            irq_enable <= 7'd0;
        end else begin
            if (write_done && (data_index == INDEX_IRQ_STATUS)) begin
                irq_status <= (irq_status & ~hwdata[6:0]) | (events & {7{status_valid}});
            end else begin
                irq_status <= irq_status | (events & {7{status_valid}});
            end
            if (write_done && (data_index == INDEX_IRQ_ENABLE)) begin
                irq_enable <= hwdata[6:0];
            end
        end
    end

    // Drive the interrupt from a register
    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= |(irq_status & irq_enable);
        end
    end

    // Assemble the status word
    assign status_word = {23'd0, level_seen[3], |mbist_result, level_seen[2], level_seen[1], cfg_pending, command_pending, level_seen[0], pwr_state};

    // Select the read data
    always @(*) begin
        case (data_index)
            INDEX_ID:           read_word = BLOCK_ID;
            INDEX_STATUS:       read_word = status_word;
            INDEX_IRQ_STATUS:   read_word = {25'd0, irq_status};
            INDEX_IRQ_ENABLE:   read_word = {25'd0, irq_enable};
            INDEX_CFG_DET:      read_word = {27'd0, ext_clip, bm_shift};
            INDEX_CFG_PWR:      read_word = pwr_counts;
            INDEX_BLOCK_COUNT:  read_word = block_count;
            INDEX_MBIST_RESULT: read_word = {17'd0, mbist_result};
            default:            read_word = 32'd0;
        endcase
    end

    always @(*) begin
        hrdata = read_phase ? read_word : 32'd0;
    end

endmodule
