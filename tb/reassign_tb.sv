// qht_tb with a watcher on the readout's releases and last return stage
`timescale 1ns/1ps

module qht_reassign_tb;

  qht_tb bench ();

endmodule

// The watcher is bound into the readout, so that it finds it wherever the
// hierarchy puts it. A flattened netlist, as the mutant runs build, has no
// readout module, and the bench then judges the case by its outputs alone.
bind qht_readout qht_reassign_watch u_reassign_watch (
  .clk(clk),
  .rst(rst),
  .rel_valid(rel_valid),
  .rel_tag(rel_event[2:0]),
  .return_valid(return_valid[4]),
  .return_tag(return_data[4][67:65]),
  .bank_live(bank_live),
  .held_tag0(bank_tag[0]),
  .held_tag1(bank_tag[1])
);

module qht_reassign_watch (
  input logic       clk,
  input logic       rst,
  input logic       rel_valid,
  input logic [2:0] rel_tag,
  input logic       return_valid,
  input logic [2:0] return_tag,
  input logic [1:0] bank_live,
  input logic [2:0] held_tag0,
  input logic [2:0] held_tag1
);

  // Sampled mid-cycle, once the case has started, so that the random state
  // ahead of the first reset counts for nothing.
  always @(negedge clk) begin
    logic       bank;
    logic [2:0] held;
    if (qht_reassign_tb.bench.stim_line >= 0 && !rst) begin
      qht_reassign_tb.bench.watched_cycles++;
      bank = rel_tag[0];
      held = bank ? held_tag1 : held_tag0;
      if (rel_valid && return_valid && return_tag[0] == bank) begin
        if (return_tag == rel_tag)
          qht_reassign_tb.bench.release_meets_new++;
        else if (bank_live[bank] && return_tag == held)
          qht_reassign_tb.bench.release_meets_held++;
      end
    end
  end

endmodule
