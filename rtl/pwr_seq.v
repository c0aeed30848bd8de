// Power sequencer

module pwr_seq (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bus_reset_seen_n,
    input  wire        pwr_good_seen,

    input  wire        command_valid,
    input  wire [2:0]  command,
    output wire        command_ready,

    input  wire [15:0] good_count,
    input  wire [15:0] drain_count,
    input  wire        cfg_offer,
    input  wire        cfg_valid,
    output wire        cfg_ready,
    output reg         shadow_valid,

    input  wire        status_idle,
    output reg  [55:0] snapshot,
    output reg  [3:0]  level_status,

    input  wire        core_busy,
    input  wire        ext_held,
    input  wire        block_end_taken,
    input  wire        core_drained,
    input  wire        frame_err,
    input  wire        cfg_upd_gnt,
    input  wire        mbist_busy,
    input  wire        mbist_done,
    input  wire [14:0] mbist_fail,

    output reg         pwr_en,
    output reg         core_rst_n,
    output reg         core_clk_en,
    output reg         isolate_n,
    output reg         port_en,
    output reg         drain_req,
    output reg         cfg_upd_req,
    output reg         mbist_start
);

    localparam [3:0] STATE_OFF        = 4'd0;
    localparam [3:0] STATE_UP_WAIT    = 4'd1;
    localparam [3:0] STATE_UP_CLOCK   = 4'd2;
    localparam [3:0] STATE_UP_RESET   = 4'd3;
    localparam [3:0] STATE_UP_OPEN    = 4'd4;
    localparam [3:0] STATE_ON         = 4'd5;
    localparam [3:0] STATE_MBIST_HOLD = 4'd6;
    localparam [3:0] STATE_MBIST_RUN  = 4'd7;
    localparam [3:0] STATE_DRAIN      = 4'd8;
    localparam [3:0] STATE_SHUT       = 4'd9;

    // Cycles between closing the ports and sampling core_busy before MBIST
    localparam [15:0] MBIST_SETTLE = 16'd2;

    // Cycles between closing the ports and shutting down
    // A beat taken as the ports close is framed in this time, so its frame
    // error is reported, or its block is held and counted as dropped.
    localparam [15:0] DRAIN_SETTLE = 16'd2;

    // Switched clock edges with the switched reset held at power-up
    // The switched reset is low from before the rail comes up, so it has no falling edge, and the
    // core's flops in an event-driven simulation reset only on these clock edges.
    localparam [15:0] RESET_EDGES = 16'd4;

    reg  [3:0]  state;
    reg  [15:0] count;
    reg  [6:0]  event_flags;
    reg  [15:0] blocks_done;
    reg  [15:0] blocks_dropped;
    reg  [14:0] mbist_result;
    reg         mbist_done_flag;
    reg         dropped;
    reg         block_done;
    reg         rejected;
    reg         powered_on;
    reg         powered_off;

    wire        rail_up;
    wire        rail_fail;
    wire        drain_end;
    wire        drop;
    wire        busy;
    wire        held;
    wire        command_up;
    wire        command_down;
    wire        command_mbist;
    wire [1:0]  pwr_state;
    wire [6:0]  new_events;

    assign command_up = command_valid && command[0];
    assign command_down = command_valid && command[1];
    assign command_mbist = command_valid && command[2];

    // Detect a rail failure once the switched clock runs
    assign rail_up = (state != STATE_OFF) && (state != STATE_UP_WAIT);
    assign rail_fail = rail_up && !pwr_good_seen;

    // A block is held from its header beat until its last extrinsic beat moves
    // core_busy and ext_held are the state after the last edge, so a block whose
    // last beat moves at this edge is done, not held.
    assign busy = core_busy || ext_held;
    assign held = core_busy || (ext_held && !block_end_taken);

    // Drop a held block when the domain shuts down
    assign drain_end = (count >= DRAIN_SETTLE) && (core_drained || (count >= drain_count));
    assign drop = held && (rail_fail || ((state == STATE_DRAIN) && drain_end));

    // Take commands once the shadow is loaded and no MBIST runs
    assign command_ready = shadow_valid && (state != STATE_MBIST_HOLD) && (state != STATE_MBIST_RUN);

    // Step through the power states
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_OFF;
            count <= 16'd0;
            pwr_en <= 1'b0;
            core_rst_n <= 1'b0;
            core_clk_en <= 1'b0;
            isolate_n <= 1'b0;
            port_en <= 1'b0;
            drain_req <= 1'b0;
            mbist_start <= 1'b0;
            dropped <= 1'b0;
            block_done <= 1'b0;
            rejected <= 1'b0;
            powered_on <= 1'b0;
            powered_off <= 1'b0;
        end else begin
            mbist_start <= 1'b0;
            dropped <= drop;
            block_done <= block_end_taken;
            rejected <= 1'b0;
            powered_on <= 1'b0;
            powered_off <= 1'b0;
            if (rail_fail) begin
                state <= STATE_OFF;
                pwr_en <= 1'b0;
                core_rst_n <= 1'b0;
                core_clk_en <= 1'b0;
                isolate_n <= 1'b0;
                port_en <= 1'b0;
                drain_req <= 1'b0;
                rejected <= command_valid;
                powered_off <= 1'b1;
            end else begin
                case (state)
                    STATE_OFF: begin
                        rejected <= command_down || command_mbist;
                        if (command_up) begin
                            state <= STATE_UP_WAIT;
                            pwr_en <= 1'b1;
                            count <= 16'd0;
                        end
                    end
                    STATE_UP_WAIT: begin
                        rejected <= command_valid;
                        if (!pwr_good_seen) begin
                            count <= 16'd0;
                        end else if (count >= good_count) begin
                            state <= STATE_UP_CLOCK;
                            core_clk_en <= 1'b1;
                            count <= 16'd0;
                        end else begin
                            count <= count + 16'd1;
                        end
                    end
                    STATE_UP_CLOCK: begin
                        rejected <= command_valid;
                        if (count >= RESET_EDGES - 16'd1) begin
                            state <= STATE_UP_RESET;
                            core_rst_n <= 1'b1;
                        end else begin
                            count <= count + 16'd1;
                        end
                    end
                    STATE_UP_RESET: begin
                        rejected <= command_valid;
                        state <= STATE_UP_OPEN;
                        isolate_n <= 1'b1;
                    end
                    STATE_UP_OPEN: begin
                        rejected <= command_valid;
                        state <= STATE_ON;
                        port_en <= 1'b1;
                        powered_on <= 1'b1;
                    end
                    STATE_ON: begin
                        rejected <= command_up;
                        if (command_down) begin
                            state <= STATE_DRAIN;
                            port_en <= 1'b0;
                            drain_req <= 1'b1;
                            count <= 16'd0;
                        end else if (command_mbist) begin
                            state <= STATE_MBIST_HOLD;
                            port_en <= 1'b0;
                            count <= 16'd0;
                        end
                    end
                    STATE_MBIST_HOLD: begin
                        if (count < MBIST_SETTLE) begin
                            count <= count + 16'd1;
                        end else if (busy) begin
                            state <= STATE_ON;
                            port_en <= 1'b1;
                            rejected <= 1'b1;
                        end else begin
                            state <= STATE_MBIST_RUN;
                            mbist_start <= 1'b1;
                        end
                    end
                    STATE_MBIST_RUN: begin
                        if (mbist_done) begin
                            state <= STATE_ON;
                            port_en <= 1'b1;
                        end
                    end
                    STATE_DRAIN: begin
                        rejected <= command_valid;
                        if (drain_end) begin
                            state <= STATE_SHUT;
                            isolate_n <= 1'b0;
                            core_clk_en <= 1'b0;
                        end else begin
                            count <= count + 16'd1;
                        end
                    end
                    STATE_SHUT: begin
                        rejected <= command_valid;
                        state <= STATE_OFF;
                        core_rst_n <= 1'b0;
                        pwr_en <= 1'b0;
                        drain_req <= 1'b0;
                        powered_off <= 1'b1;
                    end
                    default: begin
                        state <= STATE_OFF;
                    end
                endcase
            end
        end
    end

    // Load the shadow at a block boundary while the clamps are open
    // With the clamps closed cfg_upd_gnt reads 0, so the load goes ahead at once.
    assign cfg_ready = !shadow_valid || !isolate_n || (cfg_upd_req && cfg_upd_gnt);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_upd_req <= 1'b0;
            shadow_valid <= 1'b0;
        end else begin
            cfg_upd_req <= cfg_offer && isolate_n && shadow_valid;
            if (cfg_valid) begin
                shadow_valid <= 1'b1;
            end
        end
    end

    // Capture the MBIST result
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_result <= 15'd0;
            mbist_done_flag <= 1'b0;
        end else if (mbist_start) begin
            mbist_done_flag <= 1'b0;
        end else if (mbist_done) begin
            mbist_result <= mbist_fail;
            mbist_done_flag <= 1'b1;
        end
    end

    // Count finished and dropped blocks
    // Both counts move with their events, a cycle after the port or the power
    // state, so that the late ext_ready reaches only one register.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blocks_done <= 16'd0;
            blocks_dropped <= 16'd0;
        end else begin
            if (block_done) begin
                blocks_done <= blocks_done + 16'd1;
            end
            if (dropped) begin
                blocks_dropped <= blocks_dropped + 16'd1;
            end
        end
    end

    // Collect events until the next status transfer
    // Bursts of one event merge into one flag, and the counters keep the number.
    // A detector reset alone keeps the events that have not crossed yet, so they
    // are cleared only while both resets are asserted, as at power-up. The
    // detector reset is synchronous here.
    assign new_events = {rejected, frame_err, mbist_done, powered_off, powered_on, dropped, block_done};

    always @(posedge clk) begin
        if (!rst_n && !bus_reset_seen_n) begin
            event_flags <= 7'd0;
        end else if (status_idle) begin
            event_flags <= new_events;
        end else begin
            event_flags <= event_flags | new_events;
        end
    end

    // Encode the power state for the bus side
    assign pwr_state = (state == STATE_OFF) ? 2'd0 :
                       ((state == STATE_DRAIN) || (state == STATE_SHUT)) ? 2'd3 :
                       ((state == STATE_ON) || (state == STATE_MBIST_HOLD) || (state == STATE_MBIST_RUN)) ? 2'd2 :
                       2'd1;

    // Load a snapshot whenever the status crossing is idle
    // The snapshot is the crossing's data, so no reset reaches it: a snapshot in
    // flight stays unchanged through a detector reset until it has been taken.
    always @(posedge clk) begin
        if (status_idle) begin
            snapshot <= {mbist_result, blocks_dropped, blocks_done, pwr_state, event_flags};
        end
    end

    // Register the status levels
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_status <= 4'd0;
        end else begin
            level_status <= {pwr_good_seen, mbist_done_flag, mbist_busy, busy};
        end
    end

endmodule
