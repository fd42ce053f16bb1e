// Behavioural model of the fakeregfile_128x64 macro for simulation
module fakeregfile_128x64 (
    input  logic        wclk,
    input  logic        rclk,
    input  logic        wen_in,
    input  logic        ren_in,
    input  logic [6:0]  waddr_in,
    input  logic [6:0]  raddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    output logic [63:0] rdata_out
);

    logic [63:0] memory [128];
    logic [63:0] read_word;

    // write, masked per bit
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // A read and a write of one address on one edge return the old word,
    // because the write lands after the read has sampled the array.
    assign read_word = memory[raddr_in];

`ifdef QHT_SRAM_FAULT
    // Planted fault for the BIST failure run: bit 45 of word 77 of stub
    // store 1 reads as 1. Every March C- pass that reads 0 sees it. The
    // instance is found by its path, as the pins are the same in lock step.
    localparam string FAULT_SUFFIX = "u_stub_store.u_sram1.u_macro";
    localparam int FAULT_WORD = 77;
    localparam int FAULT_BIT = 45;

    string path;
    logic fault_here;

    // No variable is declared in this block, so that %m names the instance.
    initial begin
        path = $sformatf("%m");
        fault_here = path.len() >= FAULT_SUFFIX.len()
            && path.substr(path.len() - FAULT_SUFFIX.len(), path.len() - 1) == FAULT_SUFFIX;
    end

    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= read_word;
            if (fault_here && raddr_in == 7'(FAULT_WORD)) begin
                rdata_out[FAULT_BIT] <= 1'b1;
            end
        end
    end
`else
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= read_word;
        end
    end
`endif

endmodule
