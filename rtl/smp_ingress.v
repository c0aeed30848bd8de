// Sample ingress

module smp_ingress (
    input clk,
    input rst_n,
    input port_en,
    input smp_valid,
    input smp_head,
    input [31:0] smp_data,
    output smp_ready,
    output reg frame_err,
    input release_en,
    input release_buf,
    output reg [1:0] buf_full,
    output reg in_block,
    output reg complete,
    output skid_busy,
    output reg [31:0] est0,
    output reg [31:0] est1,
    output reg wr_en,
    output reg [1:0] wr_macro,
    output reg [8:0] wr_row,
    output reg [63:0] wr_data
);

    // Skid buffer, two beats
    reg [1:0] count;
    reg head_is_header;
    reg [31:0] head_data;
    reg tail_is_header;
    reg [31:0] tail_data;

    // Block being filled
    reg fill_buf;
    reg [10:0] bit_count;
    reg [31:0] even_data;
    reg complete_buf;

    // Ready falls in the cycle that port_en falls, so no beat moves while the port is closed
    reg ready_reg;
    assign smp_ready = ready_reg & port_en;

    // Count a held beat only if it belongs to a block
    // A data beat outside a block is discarded, so it holds no block.
    assign skid_busy = (count != 2'd0) & (in_block | head_is_header | ((count == 2'd2) & tail_is_header));

    wire take = smp_valid & smp_ready;
    wire pop = (count != 2'd0) & ~buf_full[fill_buf];
    wire head_from_tail = pop & (count == 2'd2);
    wire head_free = (count == 2'd0) | (pop & (count == 2'd1));
    wire tail_free = ((count == 2'd1) & ~pop) | ((count == 2'd2) & pop);
    wire [1:0] count_next = count + take - pop;
    wire data_beat = pop & ~head_is_header & in_block;
    wire last_beat = data_beat & (bit_count == 11'd2047);

    // Mark the filled buffer once its last word is written
    reg [1:0] full_next;

    always @(*) begin
        full_next = buf_full;
        if (complete)
            full_next[complete_buf] = 1'b1;
        if (release_en)
            full_next[release_buf] = 1'b0;
    end

    // Track beats held and the ready register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
            ready_reg <= 1'b0;
            buf_full <= 2'b00;
        end else begin
            count <= count_next;
            ready_reg <= port_en & (count_next != 2'd2) & (full_next != 2'b11);
            buf_full <= full_next;
        end
    end

    // Move beat data through the skid buffer
    // Data registers load without looking at valid, so the late valid input only reaches the counter.
    always @(posedge clk) begin
        if (head_from_tail) begin
            head_is_header <= tail_is_header;
            head_data <= tail_data;
        end
        if (head_free) begin
            head_is_header <= smp_head;
            head_data <= smp_data;
        end
        if (tail_free) begin
            tail_is_header <= smp_head;
            tail_data <= smp_data;
        end
    end

    // Frame the head beat
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_err <= 1'b0;
            in_block <= 1'b0;
            fill_buf <= 1'b0;
            bit_count <= 11'd0;
            complete <= 1'b0;
            complete_buf <= 1'b0;
            wr_en <= 1'b0;
            wr_macro <= 2'd0;
            wr_row <= 9'd0;
        end else begin
            frame_err <= 1'b0;
            complete <= last_beat;
            wr_en <= data_beat & bit_count[0];

            if (pop & head_is_header) begin
                frame_err <= in_block;
                in_block <= 1'b1;
                bit_count <= 11'd0;
            end

            if (pop & ~head_is_header & ~in_block)
                frame_err <= 1'b1;

            if (data_beat) begin
                bit_count <= bit_count + 11'd1;
                wr_macro <= {fill_buf, bit_count[10]};
                wr_row <= bit_count[9:1];
            end

            if (last_beat) begin
                in_block <= 1'b0;
                complete_buf <= fill_buf;
                fill_buf <= ~fill_buf;
            end
        end
    end

    // Hold estimates and pair the two bits of a step
    always @(posedge clk) begin
        if (pop & head_is_header & ~fill_buf)
            est0 <= head_data;
        if (pop & head_is_header & fill_buf)
            est1 <= head_data;
        if (data_beat & ~bit_count[0])
            even_data <= head_data;
        if (data_beat & bit_count[0])
            wr_data <= {head_data, even_data};
    end

endmodule
