// Output FIFO, credit counter and port registers of one candidate stream.
// The fetch reserves room for a whole candidate, writes its words at the
// reserved places and then commits or discards them, and only committed words
// are read out. A word is read when one is visible and a credit is held, and it
// reaches candN_data two cycles later through one register behind the SRAM.

module qht_out_stream (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        bist_active,

  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        reserve,
  input  logic [2:0]  reserve_words,
  input  logic        commit,
  input  logic        discard,
  input  logic [2:0]  done_words,
  output logic [7:0]  free_words,

  input  logic        bist_sel,
  input  logic        bist_we,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_re,
  input  logic [6:0]  bist_raddr,
  output logic [63:0] bist_rdata,

  output logic        cand_valid,
  output logic [63:0] cand_data,
  input  logic        cand_credit,
  output logic        cand_ready
);

  localparam logic [7:0] DEPTH = 8'd128;

  // Pointers carry a wrap bit, so equal pointers mean empty
  logic [7:0]  head;
  logic [7:0]  tail;
  logic [7:0]  credits;
  logic        credit_in;
  logic        read_issue;
  logic        read_pending;
  logic [63:0] read_data;

  assign read_issue = cand_ready && !bist_active && tail != head && credits != 8'd0;

  qht_sram_128x64 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .we         (wr_en),
    .waddr      (wr_addr),
    .wdata      (wr_data),
    .re         (read_issue),
    .raddr      (head[6:0]),
    .rdata      (read_data),
    .bist_sel   (bist_sel),
    .bist_we    (bist_we),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_re    (bist_re),
    .bist_raddr (bist_raddr)
  );

  assign bist_rdata = read_data;

  // Write side

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      free_words <= DEPTH;
    end else begin
      if (commit) begin
        tail <= tail + 8'(done_words);
      end
      free_words <= free_words - (reserve ? 8'(reserve_words) : 8'd0) + (discard ? 8'(done_words) : 8'd0) + 8'(read_issue);
    end
  end

  // Read side and credits

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      credits <= '0;
      credit_in <= 1'b0;
      read_pending <= 1'b0;
      cand_valid <= 1'b0;
      cand_data <= '0;
      cand_ready <= 1'b0;
    end else begin
      credit_in <= cand_credit && cand_ready;
      credits <= credits + 8'(credit_in) - 8'(read_issue);
      head <= head + 8'(read_issue);
      read_pending <= read_issue;
      cand_valid <= read_pending && !bist_active;
      if (read_pending) begin
        cand_data <= read_data;
      end
      cand_ready <= !bist_active;
    end
  end

  // Rules

  // The checks wait for the first reset, because a simulation that starts
  // from random register values would otherwise flag that state.
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  no_word_without_credit: assert property (@(posedge clk) disable iff (rst || !checks_on) !read_issue || credits != 8'd0);
  reserve_fits: assert property (@(posedge clk) disable iff (rst || !checks_on) !reserve || 8'(reserve_words) <= free_words);
  never_overflows: assert property (@(posedge clk) disable iff (rst || !checks_on) free_words <= DEPTH && 8'(tail - head) <= DEPTH);
  valid_only_when_ready: assert property (@(posedge clk) disable iff (rst || !checks_on) !cand_valid || cand_ready);

endmodule
