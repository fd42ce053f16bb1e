// Root clock select between the core clock and the shift clock
module qht_clock_mux (
    input  logic clk,
    input  logic scan_clk,
    input  logic test_mode,
    input  logic scan_en,
    output logic clk_out
);

    // The flow keeps this instance untouched, so the select stays one mux
    // cell at the root of the tree. The tester stops both clocks while
    // scan_en changes, which keeps the switch free of glitches.
    logic select_scan;

    assign select_scan = test_mode & scan_en;
    assign clk_out = select_scan ? scan_clk : clk;

endmodule
