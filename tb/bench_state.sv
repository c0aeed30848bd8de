// Testbench state for the macro models

package bench_state;

    // Set from the start of a scan shift until the next detector reset
    bit scan_shifted = 1'b0;

    // Set from power-up until the detector reset has taken effect
    // det_rst_n acts on the second det_clk edge, so until then the registers
    // hold whatever they powered up with, and nothing at the ports is judged.
    bit settling = 1'b1;

endpackage
