// qht_tb with a watcher on the readout's releases and last return stage
`timescale 1ns/1ps

module qht_reassign_tb;

  qht_tb bench ();

  // Sampled mid-cycle, once the case has started, so that the random state
  // ahead of the first reset counts for nothing.
  always @(negedge bench.clk) begin
    logic [2:0] returning;
    logic bank;
    if (bench.stim_line >= 0 && !bench.dut.u_readout.rst) begin
      bench.watched_cycles++;
      returning = bench.dut.u_readout.return_data[4][67:65];
      bank = bench.dut.u_readout.rel_event[0];
      if (bench.dut.u_readout.rel_valid && bench.dut.u_readout.return_valid[4] && returning[0] == bank) begin
        if (returning == bench.dut.u_readout.rel_event[2:0])
          bench.release_meets_new++;
        else if (bench.dut.u_readout.bank_live[bank] && returning == bench.dut.u_readout.bank_tag[bank])
          bench.release_meets_held++;
      end
    end
  end

endmodule
