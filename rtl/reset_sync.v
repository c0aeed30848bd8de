// Reset synchroniser
//
// The first stage catches an assertion of any length at once. The next two
// stages carry it to the output on clock edges, so the registers that the
// output resets change only on edges, on assertion as on release.

module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg reset_catch;
    reg reset_first_stage;
    reg reset_second_stage;

    // Catch the assertion
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            reset_catch <= 1'b0;
        end else begin
            reset_catch <= 1'b1;
        end
    end

    // Synchronise it to the clock
    always @(posedge clk) begin
        reset_first_stage <= reset_catch;
        reset_second_stage <= reset_first_stage;
    end

    // Pass the raw reset in scan test so the tester controls it
    assign rst_n_out = test_mode ? rst_n_in : reset_second_stage;

endmodule
