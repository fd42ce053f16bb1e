// 128 x 64 1R1W SRAM with its BIST muxes and scan-shift guard
module qht_sram_128x64 (
    input  logic        clk,
    input  logic        scan_en,

    input  logic        we,
    input  logic [6:0]  waddr,
    input  logic [63:0] wdata,
    input  logic        re,
    input  logic [6:0]  raddr,
    output logic [63:0] rdata,

    input  logic        bist_sel,
    input  logic        bist_we,
    input  logic [6:0]  bist_waddr,
    input  logic [63:0] bist_wdata,
    input  logic        bist_re,
    input  logic [6:0]  bist_raddr
);

    logic        macro_we;
    logic        macro_re;
    logic [6:0]  macro_waddr;
    logic [6:0]  macro_raddr;
    logic [63:0] macro_wdata;

    // BIST side or functional side
    assign macro_waddr = bist_sel ? bist_waddr : waddr;
    assign macro_raddr = bist_sel ? bist_raddr : raddr;
    assign macro_wdata = bist_sel ? bist_wdata : wdata;

    // Shifting scan data would otherwise look like random accesses.
    assign macro_we = ~scan_en & (bist_sel ? bist_we : we);
    assign macro_re = ~scan_en & (bist_sel ? bist_re : re);

    // The macro has a bit write mask that we never use.
    fakeregfile_128x64 u_macro (
        .wclk(clk),
        .rclk(clk),
        .wen_in(macro_we),
        .ren_in(macro_re),
        .waddr_in(macro_waddr),
        .raddr_in(macro_raddr),
        .wdata_in(macro_wdata),
        .wmask_in({64{1'b1}}),
        .rdata_out(rdata)
    );

endmodule
