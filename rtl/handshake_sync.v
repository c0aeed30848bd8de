// Request and acknowledge crossing
//
// The source side has no reset of its own. A reset of the source domain
// leaves a transfer in flight to complete with the data held for it, so the
// destination never takes a request that the source has withdrawn, and its
// acknowledge always answers the request it took. A reset of the destination
// domain sets the acknowledge and the request synchroniser to 1: a transfer
// that the destination has not taken is then seen as answered and ends, and
// the destination takes nothing until it has seen the request low. The source
// side starts from that answer after power-up, when both domains are in reset.

module handshake_sync #(
    parameter WIDTH       = 1,
    parameter RESET_VALUE = 0,
    parameter HOLD        = 1
) (
    input  wire             src_clk,
    input  wire             src_load,
    input  wire [WIDTH-1:0] src_data,
    output wire             src_idle,
    input  wire             dst_clk,
    input  wire             dst_rst_n,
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
        .RESET_VALUE(1)
    ) u_request_sync (
        .clk     (dst_clk),
        .rst_n   (dst_rst_n),
        .data_in (request),
        .data_out(request_seen)
    );

    // Take the data when the destination is ready
    assign dst_offer = request_seen && !acknowledge;
    assign take = dst_offer && dst_ready;

    always @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            acknowledge <= 1'b1;
            dst_valid <= 1'b0;
            dst_data <= RESET_VALUE;
        end else begin
            dst_valid <= take;
            if (take) begin
                acknowledge <= 1'b1;
                dst_data <= held_data;
            end else if (!request_seen) begin
                acknowledge <= 1'b0;
            end
        end
    end

endmodule
