// qht_tb with a watcher on the write port of every register file
`timescale 1ns/1ps

module qht_bist_watch_tb;

  qht_tb bench ();

endmodule

// The watcher is bound into the register file macro, which stays a module of
// its own in flattened netlists too.
bind fakeregfile_128x64 qht_sram_watch u_sram_watch (
  .clk(wclk),
  .write(wen_in),
  .address(waddr_in),
  .data(wdata_in),
  .mask(wmask_in)
);

module qht_sram_watch (
  input logic        clk,
  input logic        write,
  input logic [6:0]  address,
  input logic [63:0] data,
  input logic [63:0] mask
);

  localparam int ELEMENT_WRITES = 128;
  localparam int MARCH_WRITES = 5 * ELEMENT_WRITES;

  typedef struct {
    int          cycle;
    logic [6:0]  address;
    logic [63:0] data;
    logic [63:0] mask;
  } write_t;

  write_t writes [$];
  bit judged = 1'b0;
  string path;

  initial path = $sformatf("%m");

  // March C- writes: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down
  function automatic void march_write(int index, output logic [6:0] address, output logic [63:0] data);
    int element;
    int step;
    element = index / ELEMENT_WRITES;
    step = index % ELEMENT_WRITES;
    address = element < 3 ? 7'(step) : 7'(ELEMENT_WRITES - 1 - step);
    data = {64{element == 1 || element == 3}};
  endfunction

  task automatic judge();
    int matched;
    int other;
    logic [6:0] address_expected;
    logic [63:0] data_expected;
    matched = 0;
    other = 0;
    foreach (writes[i]) begin
      if (writes[i].cycle < qht_bist_watch_tb.bench.bist_took_cycle)
        continue;
      if (matched < MARCH_WRITES) begin
        march_write(matched, address_expected, data_expected);
        if (writes[i].address == address_expected && writes[i].data == data_expected && writes[i].mask == '1) begin
          matched++;
          continue;
        end
      end
      if (qht_bist_watch_tb.bench.sram_other_writes == 0)
        qht_bist_watch_tb.bench.sram_first_other = $sformatf("%s, cycle %0d: %h to address %0d (mask %h) after %0d March writes",
                                                             path, writes[i].cycle, writes[i].data, writes[i].address,
                                                             writes[i].mask, matched);
      qht_bist_watch_tb.bench.sram_other_writes++;
      other++;
    end
    if (matched == MARCH_WRITES)
      qht_bist_watch_tb.bench.sram_complete++;
    qht_bist_watch_tb.bench.sram_watchers++;
    $display("INFO %s: %0d writes from cycle %0d, %0d of them March writes in order, %0d other",
             path, matched + other, qht_bist_watch_tb.bench.bist_took_cycle, matched, other);
  endtask

  // Writes are logged mid-cycle, where the request for the next edge is steady.
  always @(negedge clk) begin
    if (qht_bist_watch_tb.bench.sram_watch_on && write)
      writes.push_back('{qht_bist_watch_tb.bench.cycle, address, data, mask});
    if (qht_bist_watch_tb.bench.sram_judge && !judged) begin
      judged = 1'b1;
      judge();
    end
  end

endmodule
