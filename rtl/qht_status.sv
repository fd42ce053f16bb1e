// Twelve saturating status counters and the snapshot that the TAP reads.
// Each counter adds its increment every cycle and sticks at 0xFFFF. A rising
// edge of the synchronized TAP request copies all twelve into the snapshot
// register, and the synchronized level goes back to the TAP as acknowledgement.
module qht_status (
    input  logic         clk,
    input  logic         rst,

    input  logic         inc_stubs0,
    input  logic         inc_stubs1,
    input  logic         inc_perr0,
    input  logic         inc_perr1,
    input  logic         inc_events,
    input  logic         inc_aborts,
    input  logic [1:0]   inc_discards,
    input  logic         inc_cand_in,
    input  logic [4:0]   inc_cand_lost,
    input  logic         inc_cap_drop,
    input  logic         inc_stale,
    input  logic [1:0]   inc_cand_out,

    input  logic         snapshot_req,
    output logic         snapshot_ack,
    output logic [191:0] snapshot
);

    localparam int COUNTERS = 12;

    // increments in STATUS order
    logic [4:0] increment [COUNTERS];

    assign increment[0] = {4'd0, inc_stubs0};
    assign increment[1] = {4'd0, inc_stubs1};
    assign increment[2] = {4'd0, inc_perr0};
    assign increment[3] = {4'd0, inc_perr1};
    assign increment[4] = {4'd0, inc_events};
    assign increment[5] = {4'd0, inc_aborts};
    assign increment[6] = {3'd0, inc_discards};
    assign increment[7] = {4'd0, inc_cand_in};
    assign increment[8] = inc_cand_lost;
    assign increment[9] = {4'd0, inc_cap_drop};
    assign increment[10] = {4'd0, inc_stale};
    assign increment[11] = {3'd0, inc_cand_out};

    // saturating counters
    logic [15:0] count [COUNTERS];

    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
        logic [16:0] sum;

        assign sum = {1'b0, count[i]} + {12'd0, increment[i]};

        always_ff @(posedge clk) begin
            if (rst) begin
                count[i] <= 16'd0;
            end else if (sum[16]) begin
                count[i] <= 16'hFFFF;
            end else begin
                count[i] <= sum[15:0];
            end
        end
    end

    // snapshot request
    logic request_synced;
    logic request_seen;

    qht_sync #(
        .WIDTH(1)
    ) u_request_sync (
        .clk(clk),
        .d(snapshot_req),
        .q(request_synced)
    );

    assign snapshot_ack = request_synced;

    always_ff @(posedge clk) begin
        request_seen <= request_synced;
    end

    // The TAP samples the snapshot in its own clock. It changes only at a rising
    // edge of the synchronized request, which the TAP's timing rule places at
    // least three tck cycles before the capture, so it is steady then. A core
    // reset leaves it alone, and a snapshot taken during a core reset is zero.
    always_ff @(posedge clk) begin
        if (request_synced && !request_seen) begin
            for (int i = 0; i < COUNTERS; i++) begin
                snapshot[16 * i +: 16] <= rst ? 16'd0 : count[i];
            end
        end
    end

endmodule
