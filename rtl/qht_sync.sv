// Two-register synchronizer for level signals
module qht_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    // No reset on either stage, so a reset in this domain never clips a level
    // that is still crossing. Every bit is an independent level.
    logic [WIDTH-1:0] sync_first;
    logic [WIDTH-1:0] sync_second;

    always_ff @(posedge clk) begin
        sync_first <= d;
        sync_second <= sync_first;
    end

    assign q = sync_second;

endmodule
