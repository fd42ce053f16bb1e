// qht_tb with watchers on the STATUS snapshot and the BIST flags that the TAP captures
`timescale 1ns/1ps

module qht_crossing_watch_tb;

  qht_tb bench ();

endmodule

// The watchers are bound into their modules, so a flattened netlist, which
// has neither, builds and runs without them.
bind qht_status qht_snapshot_watch u_snapshot_watch (
  .clk(clk),
  .rst(rst),
  .request_synced(request_synced),
  .request_seen(request_seen),
  .snapshot(snapshot)
);

bind qht_mbist qht_bist_flag_watch u_bist_flag_watch (
  .clk(clk),
  .rst(rst),
  .done(done),
  .pass(pass),
  .fail(fail)
);

// The snapshot may change only at the clk edge after the synchronized request
// has risen, during a core reset too.
module qht_snapshot_watch (
  input logic         clk,
  input logic         rst,
  input logic         request_synced,
  input logic         request_seen,
  input logic [191:0] snapshot
);

  localparam int SETTLE_CYCLES = 8;

  logic [191:0] snapshot_last;
  logic         request_rose;
  logic         rst_last;

  initial qht_crossing_watch_tb.bench.snapshot_watchers++;

  // Sampled mid-cycle. The synchronizer holds random bits until the TAP
  // reset has reached it, so the first cycles are not judged.
  always @(negedge clk) begin
    if (qht_crossing_watch_tb.bench.cycle > SETTLE_CYCLES) begin
      if (snapshot !== snapshot_last && !request_rose)
        qht_crossing_watch_tb.bench.fail($sformatf(
          "crossing watch: snapshot changed with no request edge (rst %0d), %h to %h", rst, snapshot_last, snapshot));
      if (rst && !rst_last && snapshot != '0)
        qht_crossing_watch_tb.bench.snapshot_resets++;
    end
    snapshot_last = snapshot;
    request_rose = request_synced && !request_seen;
    rst_last = rst;
  end

endmodule

// Done, pass and fail cross to the TAP one bit each, so no two of them may
// change less than two clk cycles apart, and pass and fail hold while done is
// high. Done then rises last and falls first.
module qht_bist_flag_watch (
  input logic       clk,
  input logic       rst,
  input logic       done,
  input logic       pass,
  input logic [3:0] fail
);

  localparam int SETTLE_CYCLES = 8;
  localparam int APART = 2;

  string flag_name [3] = '{"done", "pass", "fail"};
  logic [5:0] flags_last;
  int changed_at [3] = '{-100, -100, -100};
  bit finished = 1'b0;

  initial qht_crossing_watch_tb.bench.flag_watchers++;

  always @(negedge clk) begin
    logic [5:0] flags;
    bit [2:0] moved;
    int now;
    now = qht_crossing_watch_tb.bench.cycle;
    flags = {fail, pass, done};
    moved = {flags[5:2] != flags_last[5:2], flags[1] != flags_last[1], flags[0] != flags_last[0]};

    if (now > SETTLE_CYCLES) begin
      for (int a = 0; a < 3; a++) begin
        if (!moved[a])
          continue;
        for (int b = 0; b < 3; b++)
          if (b != a && now - changed_at[b] < APART)
            qht_crossing_watch_tb.bench.fail($sformatf(
              "crossing watch: BIST %s changed %0d cycles after %s", flag_name[a], now - changed_at[b], flag_name[b]));
        changed_at[a] = now;
      end
      if (moved[2:1] != 2'b00 && flags_last[0])
        qht_crossing_watch_tb.bench.fail($sformatf("crossing watch: BIST pass or fail changed while done was high, %b to %b",
                                                   flags_last, flags));

      // a finished run, cleared by a core reset
      if (done && !flags_last[0])
        qht_crossing_watch_tb.bench.flag_rises++;
      if (done && (pass || fail != 4'b0000))
        finished = 1'b1;
      if (rst && finished && moved[2:1] != 2'b00) begin
        qht_crossing_watch_tb.bench.flag_resets++;
        finished = 1'b0;
      end
    end
    flags_last = flags;
  end

endmodule
