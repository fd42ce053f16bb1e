// Core reset: rst_n synchronized for the top, plus one register toward the tiles
module qht_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst,
    output logic rst_tiles
);

    logic rst_n_synced;

    qht_sync #(
        .WIDTH(1)
    ) u_sync (
        .clk(clk),
        .d(rst_n),
        .q(rst_n_synced)
    );

    // test mode drives the reset straight from the pin
    assign rst = test_mode ? ~rst_n : ~rst_n_synced;

    // The tiles add one register of their own, so they enter and leave reset
    // two cycles after the top.
    always_ff @(posedge clk) begin
        rst_tiles <= rst;
    end

endmodule
