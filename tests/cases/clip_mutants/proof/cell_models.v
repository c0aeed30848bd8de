// Functional stand-ins for the two kit cells that the always-on unit instantiates
// The proof of scripts/prove_shadow_reset.sh reads these in place of the kit's
// models, which yosys cannot read (they are built from primitives). The clock
// gate is modelled without its latch, because its output only leaves the unit
// as core_clk and no register of the unit runs on it.
module sg13g2_and2_1 (input A, input B, output X);
    assign X = A & B;
endmodule

module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
    assign GCLK = CLK & (GATE | SCE);
endmodule
