// Extrinsic port register and skid buffer

module ext_port (
    input clk,
    input rst_n,
    input push,
    input [11:0] push_data,
    input push_first,
    input push_last,
    input push_block_end,
    input ext_ready,
    output reg ext_valid,
    output reg ext_first,
    output reg ext_last,
    output reg [11:0] ext_data,
    output almost_full,
    output empty,
    output reg pass_done,
    output reg block_end,
    output first_taken
);

    // Port register plus three skid entries
    // The stall reaches the pipeline one cycle late, so it is raised with one entry still free.
    reg [1:0] skid_count;
    reg [1:0] read_ptr;
    reg [1:0] write_ptr;
    reg [14:0] skid [0:2];

    wire pop = ext_valid & ext_ready;
    wire head_free = ~ext_valid | pop;
    wire from_skid = head_free & (skid_count != 2'd0);
    wire from_push = head_free & (skid_count == 2'd0) & push;
    wire to_skid = push & ~from_push;
    wire [14:0] skid_head = skid[read_ptr];
    wire [2:0] held = {2'b00, ext_valid} + {1'b0, skid_count};

    assign almost_full = held >= 3'd3;
    assign first_taken = pop & ext_first;
    assign empty = held == 3'd0;

    // Advance the skid pointers
    wire [1:0] read_next = (read_ptr == 2'd2) ? 2'd0 : read_ptr + 2'd1;
    wire [1:0] write_next = (write_ptr == 2'd2) ? 2'd0 : write_ptr + 2'd1;

    // Load the port register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ext_valid <= 1'b0;
            ext_first <= 1'b0;
            ext_last <= 1'b0;
            block_end <= 1'b0;
            ext_data <= 12'd0;
        end else if (from_skid) begin
            ext_valid <= 1'b1;
            {block_end, ext_last, ext_first, ext_data} <= skid_head;
        end else if (from_push) begin
            ext_valid <= 1'b1;
            {block_end, ext_last, ext_first, ext_data} <= {push_block_end, push_last, push_first, push_data};
        end else if (pop) begin
            ext_valid <= 1'b0;
        end
    end

    // Queue beats behind the port register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_count <= 2'd0;
            read_ptr <= 2'd0;
            write_ptr <= 2'd0;
        end else begin
            skid_count <= skid_count + to_skid - from_skid;
            if (from_skid)
                read_ptr <= read_next;
            if (to_skid)
                write_ptr <= write_next;
        end
    end

    always @(posedge clk) begin
        if (to_skid)
            skid[write_ptr] <= {push_block_end, push_last, push_first, push_data};
    end

    // Report accepted pass ends
    // A block's end is counted in the always-on domain from the port itself.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_done <= 1'b0;
        end else begin
            pass_done <= pop & ext_last & ~block_end;
        end
    end

endmodule
