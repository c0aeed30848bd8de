// Testbench state for the macro models

package bench_state;

    // Set from the start of a scan shift until the next detector reset
    bit scan_shifted = 1'b0;

endpackage
