// Request and acknowledge crossing
//
// No reset reaches the request, the acknowledge or their synchronisers, so a
// reset of either domain never ends a transfer. A reset of the source domain
// leaves a transfer in flight to complete with the data held for it. While
// dst_hold is high the destination takes nothing, so a request pending then,
// or raised meanwhile, is taken after the hold ends, and a request taken just
// before it is not taken again. dst_hold and dst_clear must be synchronous to
// dst_clk. dst_clear, high while both domains are in reset at once, answers
// every request: one not yet taken is dropped, and the source side settles.

module handshake_sync #(
    parameter WIDTH       = 1,
    parameter RESET_VALUE = 0,
    parameter HOLD        = 1,
    parameter DATA_RESET  = 1
) (
    input  wire             src_clk,
    input  wire             src_load,
    input  wire [WIDTH-1:0] src_data,
    output wire             src_idle,
    input  wire             dst_clk,
    input  wire             dst_rst_n,
    input  wire             dst_hold,
    input  wire             dst_clear,
    input  wire             dst_ready,
    output wire             dst_offer,
    output reg              dst_valid,
    output reg  [WIDTH-1:0] dst_data
);

    reg  request;
    reg  acknowledge;
    wire acknowledge_seen;
    wire request_seen;
    wire take;
    wire load;
    wire [WIDTH-1:0] held_data;

    // Synchronise the acknowledge into the source domain
    sync_2ff #(
        .WIDTH      (1),
        .RESET_VALUE(1)
    ) u_acknowledge_sync (
        .clk     (src_clk),
        .rst_n   (1'b1),
        .data_in (acknowledge),
        .data_out(acknowledge_seen)
    );

    // Raise the request and hold it until acknowledged
    assign src_idle = !request && !acknowledge_seen;
    assign load = src_load && src_idle;

    always @(posedge src_clk) begin
        if (load) begin
            request <= 1'b1;
        end else if (acknowledge_seen) begin
            request <= 1'b0;
        end
    end

    // Hold the data from the load until the acknowledge returns
    // With HOLD at 0 the source keeps src_data unchanged from src_load until
    // src_idle returns, through resets of its own domain too.
    generate
        if (HOLD) begin : g_hold
            reg [WIDTH-1:0] src_hold;

            always @(posedge src_clk) begin
                if (load) begin
                    src_hold <= src_data;
                end
            end

            assign held_data = src_hold;
        end else begin : g_direct
            assign held_data = src_data;
        end
    endgenerate

    // Synchronise the request into the destination domain
    sync_2ff #(
        .WIDTH      (1),
        .RESET_VALUE(0)
    ) u_request_sync (
        .clk     (dst_clk),
        .rst_n   (1'b1),
        .data_in (request),
        .data_out(request_seen)
    );

    // Take the data when the destination is ready and not held
    assign dst_offer = request_seen && !acknowledge;
    assign take = dst_offer && dst_ready && !dst_hold;

    always @(posedge dst_clk) begin
        if (dst_clear || take) begin
            acknowledge <= 1'b1;
        end else if (!request_seen) begin
            acknowledge <= 1'b0;
        end
    end

    always @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            dst_valid <= 1'b0;
        end else begin
            dst_valid <= take;
        end
    end

    // Capture the data, cleared by the destination reset if DATA_RESET is set,
    // else only by dst_clear, so that it survives a destination reset alone
    generate
        if (DATA_RESET) begin : g_data_reset
            always @(posedge dst_clk or negedge dst_rst_n) begin
                if (!dst_rst_n) begin
                    dst_data <= RESET_VALUE;
                end else if (take) begin
                    dst_data <= held_data;
                end
            end
        end else begin : g_data_kept
            always @(posedge dst_clk) begin
                if (dst_clear) begin
                    dst_data <= RESET_VALUE;
                end else if (take) begin
                    dst_data <= held_data;
                end
            end
        end
    endgenerate

endmodule
