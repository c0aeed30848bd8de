// A-priori ingress

module apr_ingress (
    input clk,
    input rst_n,
    input port_en,
    input apr_valid,
    input apr_first,
    input [23:0] apr_data,
    output apr_ready,
    input ring_open,
    input first_taken,
    input resync,
    output wr_req,
    output wr_macro,
    output [7:0] wr_row,
    output [23:0] wr_data,
    input wr_grant,
    output reg [9:0] wr_count
);

    // Skid buffer, two beats in a ring
    // An entry loads while it is free, whatever valid and the macro grant do, so neither reaches its enables.
    reg [1:0] count;
    reg write_ptr;
    reg read_ptr;
    reg [23:0] entry0;
    reg [23:0] entry1;

    // Waiting for the first beat of a pass after reset
    reg synced;

    // Discarding every beat after a reset or a cut pass
    // Until the next block's first extrinsic beat has been accepted, every beat
    // on offer belongs to a dropped block, since the decoder's a-priori values of
    // a block follow its extrinsics. The port is ready in that time, so a beat on
    // offer as that extrinsic beat moves moves too, and is discarded.
    reg discarding;

    // Ready falls in the cycle that port_en falls, so no beat moves while the port is closed
    reg ready_reg;
    assign apr_ready = ready_reg & port_en;

    wire take = apr_valid & apr_ready;
    wire keep = take & ~discarding & (synced | apr_first);
    wire discarding_next = resync | (discarding & ~first_taken);
    wire ring_full = wr_count[9];
    wire write = wr_req & wr_grant;

    // Beat i goes to macro i[6], row {i[8:7], i[5:0]}
    assign wr_req = (count != 2'd0) & ~ring_full;
    assign wr_macro = wr_count[6];
    assign wr_row = {wr_count[8:7], wr_count[5:0]};
    assign wr_data = read_ptr ? entry1 : entry0;

    // Work out the beats held and written after this cycle, leaving out a beat taken now
    // The ring reads full until the running pass's last extrinsic beat opens it.
    reg [1:0] count_left;
    reg [9:0] wr_count_next;

    always @(*) begin
        count_left = count - write;
        wr_count_next = wr_count;
        if (resync) begin
            count_left = 2'd0;
            wr_count_next = 10'd512;
        end else if (ring_open) begin
            wr_count_next = 10'd0;
        end else if (write) begin
            wr_count_next = wr_count + 10'd1;
        end
    end

    wire [1:0] count_next = count_left + (keep & ~resync);

    // Allow a beat only while the open pass has room for it
    // Ready is registered and apr_first is not known ahead, so a beat that would be discarded waits for the
    // same room as a kept one, in case it is the first beat of a pass. The beat taken now selects between
    // two precomputed answers, because the input delay leaves little time after apr_valid.
    wire [9:0] held_left = wr_count_next + {8'd0, count_left};
    wire room_after_keep = (held_left < 10'd511) & (count_left != 2'd1);
    wire room_without_keep = (held_left < 10'd512) & (count_left != 2'd2);
    wire room_next = keep ? room_after_keep : room_without_keep;

    // Track beats held, the ring count and the ready register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
            write_ptr <= 1'b0;
            read_ptr <= 1'b0;
            wr_count <= 10'd512;
            synced <= 1'b0;
            discarding <= 1'b1;
            ready_reg <= 1'b0;
        end else begin
            count <= count_next;
            wr_count <= wr_count_next;
            discarding <= discarding_next;
            ready_reg <= port_en & (discarding_next | room_next);
            if (resync) begin
                write_ptr <= 1'b0;
                read_ptr <= 1'b0;
                synced <= 1'b0;
            end else begin
                if (keep)
                    write_ptr <= ~write_ptr;
                if (write)
                    read_ptr <= ~read_ptr;
                if (keep)
                    synced <= 1'b1;
            end
        end
    end

    // Load the free entry
    always @(posedge clk) begin
        if ((count != 2'd2) & ~write_ptr)
            entry0 <= apr_data;
        if ((count != 2'd2) & write_ptr)
            entry1 <= apr_data;
    end

endmodule
