// Four-state check of qht_top's control outputs after reset, for netlists
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 0.7407;
  localparam real SCAN_PERIOD = 5.0;
  localparam real TCK_PERIOD = 40.0;
  localparam real SCAN_OFFSET = 1.3;
  localparam real TCK_OFFSET = 7.3;
  localparam int START_CYCLES = 8;
  localparam int RESET_CYCLES = 4;
  localparam int TRST_PERIODS = 2;
  localparam int READY_DELAY = 2;
  localparam int CHECK_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;
  localparam logic [31:0] IDCODE_VALUE = 32'h2514_8001;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;
  logic stub0_valid = 1'b0;
  logic [63:0] stub0_data = '0;
  logic stub1_valid = 1'b0;
  logic [63:0] stub1_data = '0;
  wire stub_ready;
  wire cand0_valid;
  wire [63:0] cand0_data;
  logic cand0_credit = 1'b0;
  wire cand0_ready;
  wire cand1_valid;
  wire [63:0] cand1_data;
  logic cand1_credit = 1'b0;
  wire cand1_ready;
  logic [287:0] thru_in = '0;
  wire [287:0] thru_out;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  wire tdo;

  qht_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .stub0_valid  (stub0_valid),
    .stub0_data   (stub0_data),
    .stub1_valid  (stub1_valid),
    .stub1_data   (stub1_data),
    .stub_ready   (stub_ready),
    .cand0_valid  (cand0_valid),
    .cand0_data   (cand0_data),
    .cand0_credit (cand0_credit),
    .cand0_ready  (cand0_ready),
    .cand1_valid  (cand1_valid),
    .cand1_data   (cand1_data),
    .cand1_credit (cand1_credit),
    .cand1_ready  (cand1_ready),
    .thru_in      (thru_in),
    .thru_out     (thru_out),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .trst_n       (trst_n),
    .tdo          (tdo)
  );

  // clocks, free running with offsets that are no multiple of the core period
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(SCAN_OFFSET);
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  initial begin
    #(TCK_OFFSET);
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // verdict
  int cycle = 0;
  int unknowns = 0;
  int mismatches = 0;
  int samples = 0;
  bit checking = 1'b0;
  bit ready_expected = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void report_unknown(string name, logic value);
    if (unknowns < REPORT_LIMIT)
      $display("ERROR at %0.3f ns, cycle %0d: %s is %b", $realtime, cycle, name, value);
    unknowns++;
  endfunction

  // Outputs are sampled mid-cycle, away from the clk edges at which they change.
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(stub_ready))
        report_unknown("stub_ready", stub_ready);
      if ($isunknown(cand0_ready))
        report_unknown("cand0_ready", cand0_ready);
      if ($isunknown(cand1_ready))
        report_unknown("cand1_ready", cand1_ready);
      if ($isunknown(cand0_valid))
        report_unknown("cand0_valid", cand0_valid);
      if ($isunknown(cand1_valid))
        report_unknown("cand1_valid", cand1_valid);
      if (ready_expected && {stub_ready, cand0_ready, cand1_ready} !== 3'b111) begin
        if (mismatches < REPORT_LIMIT)
          $display("ERROR at %0.3f ns, cycle %0d: ready outputs %b%b%b after the core reset, expected 111",
                   $realtime, cycle, stub_ready, cand0_ready, cand1_ready);
        mismatches++;
      end
      if ($isunknown(tdo))
        report_unknown("tdo", tdo);
    end
  end

  // TAP
  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic read_idcode();
    logic [31:0] value;
    logic unused;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 32; i++)
      tap_step(i == 31, 1'b0, value[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (value !== IDCODE_VALUE) begin
      $display("ERROR at %0.3f ns: IDCODE read %h, expected %h", $realtime, value, IDCODE_VALUE);
      mismatches++;
    end
  endtask

  // Both resets fall together after a few cycles from the unknown start and are
  // held for their minimum lengths. The outputs are checked from the cycle in which
  // the core reset has reached the ready outputs.
  initial begin
    repeat (START_CYCLES) @(negedge clk);
    fork
      begin
        trst_n = 1'b0;
        #(TRST_PERIODS * TCK_PERIOD);
        trst_n = 1'b1;
      end
      begin
        rst_n = 1'b0;
        repeat (READY_DELAY + 1) @(posedge clk);
        @(negedge clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - READY_DELAY - 1) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (READY_DELAY + 1) @(posedge clk);
        ready_expected = 1'b1;
      end
    join

    fork
      repeat (CHECK_CYCLES) @(posedge clk);
      read_idcode();
    join
    @(negedge clk);

    if (unknowns > 0 || mismatches > 0)
      $error("XCHECK FAIL: %0d unknown samples and %0d wrong values of the control outputs", unknowns, mismatches);
    else
      $display("XCHECK PASS: control outputs known in %0d cycles from the core reset on, IDCODE read", samples);
    $finish;
  end

  // watchdog
  initial begin
    #(100.0 * TCK_PERIOD + 2.0 * CHECK_CYCLES * CLK_PERIOD);
    $error("XCHECK FAIL: no verdict at %0.1f ns", $realtime);
    $finish;
  end

endmodule
