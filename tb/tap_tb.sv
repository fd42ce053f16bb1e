// TAP of qht_top: every instruction code, its captured value and its data register length
`timescale 1ns/1ps

module tap_tb;

  localparam real CLK_PERIOD = 0.7407;
  localparam real TCK_PERIOD = 40.0;
  localparam int RESET_CYCLES = 4;
  localparam int TRST_PERIODS = 2;
  localparam int SETTLE_CYCLES = 16;
  localparam int STATUS_WAIT = 4;
  localparam int FLUSH_BITS = 256;
  localparam int REPORT_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 20000;

  // TAP registers and codes
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST = 4'b1000;
  localparam logic [3:0] IR_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h2514_8001;
  localparam int IDCODE_LENGTH = 32;
  localparam int BIST_LENGTH = 8;
  localparam int STATUS_LENGTH = 192;
  localparam int BYPASS_LENGTH = 1;

  `include "qht_dut.svh"

  // clocks
  // The TAP runs on tck alone, so clk runs only through the core reset and the
  // STATUS snapshot. That keeps the netlist runs short.
  bit clk_running = 1'b1;

  always begin
    #(CLK_PERIOD / 2.0);
    clk = clk_running ? ~clk : 1'b0;
  end

  always #(TCK_PERIOD / 2.0) tck = ~tck;

  // verdict
  int errors = 0;

  function automatic void report(string text);
    if (errors < REPORT_LIMIT)
      $display("ERROR at %0.1f ns: %s", $realtime, text);
    errors++;
  endfunction

  function automatic int expected_length(logic [3:0] code);
    case (code)
      IR_IDCODE: return IDCODE_LENGTH;
      IR_BIST:   return BIST_LENGTH;
      IR_STATUS: return STATUS_LENGTH;
      default:   return BYPASS_LENGTH;
    endcase
  endfunction

  function automatic string instruction_name(logic [3:0] code);
    case (code)
      IR_IDCODE: return "IDCODE";
      IR_BIST:   return "BIST";
      IR_STATUS: return "STATUS";
      default:   return "BYPASS";
    endcase
  endfunction

  // TAP steps
  // tms and tdi change on the falling edge, and tdo, which also changes there, is
  // read at the rising edge.
  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic test_logic_reset();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Update-IR back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // One DR scan from Run-Test/Idle. FLUSH_BITS zeros push the captured bits out
  // and clear the register, then a single one is shifted in, and the cycles until
  // it appears at tdo give the register's length. The register holds zeros again
  // at Update-DR, so a BIST scan starts no run.
  task automatic scan_dr(output logic [FLUSH_BITS-1:0] captured, output int length);
    logic unused;
    logic data_out;
    length = -1;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < FLUSH_BITS; i++)
      tap_step(1'b0, 1'b0, captured[i]);
    for (int i = 0; i <= FLUSH_BITS && length < 0; i++) begin
      tap_step(1'b0, i == 0, data_out);
      if (data_out === 1'b1)
        length = i;
      else if (data_out !== 1'b0)
        report($sformatf("tdo is %b in Shift-DR", data_out));
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic check_register(input logic [3:0] code, input string context_text);
    logic [FLUSH_BITS-1:0] captured;
    logic [FLUSH_BITS-1:0] expected;
    int length;
    int expected_bits;

    expected_bits = expected_length(code);
    expected = '0;
    if (code == IR_IDCODE)
      expected[31:0] = IDCODE_VALUE;

    scan_dr(captured, length);
    if (length != expected_bits)
      report($sformatf("%s, code %b (%s): data register of %0d bits, expected %0d",
                       context_text, code, instruction_name(code), length, expected_bits));
    else if (captured !== expected)
      report($sformatf("%s, code %b (%s): captured %0h, expected %0h", context_text, code, instruction_name(code),
                       captured & ((FLUSH_BITS'(1) << expected_bits) - 1), expected));
    $display("INFO %s, code %b (%s): %0d bits, captured %0h", context_text, code, instruction_name(code), length,
             captured & ((FLUSH_BITS'(1) << expected_bits) - 1));
  endtask

  // test
  initial begin
    logic [3:0] ir_captured;

    // Both resets at their minimum lengths, then the core clock stops.
    trst_n_drive = 1'b0;
    rst_n_drive = 1'b0;
    fork
      #(TRST_PERIODS * TCK_PERIOD) trst_n_drive = 1'b1;
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n_drive = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge clk);
      end
    join
    @(negedge clk);
    clk_running = 1'b0;

    // After the TAP reset the instruction is IDCODE.
    idle(1);
    check_register(IR_IDCODE, "after trst_n");

    // every instruction code
    for (int code = 0; code < 16; code++) begin
      if (code == IR_STATUS)
        clk_running = 1'b1;
      scan_ir(4'(code), ir_captured);
      if (ir_captured !== IR_CAPTURE)
        report($sformatf("code %b: Capture-IR gave %b, expected %b", 4'(code), ir_captured, IR_CAPTURE));
      // From Update-IR, scan_ir and scan_dr take three steps to Capture-DR, and the
      // rest of the wait is spent here.
      if (code == IR_STATUS)
        idle(STATUS_WAIT - 3);
      check_register(4'(code), "instruction scan");
      clk_running = 1'b0;
    end

    // Test-Logic-Reset by tms alone selects IDCODE again.
    test_logic_reset();
    check_register(IR_IDCODE, "after Test-Logic-Reset");

    if (errors > 0)
      $error("TAP FAIL: %0d wrong answers of the TAP", errors);
    else
      $display("TAP PASS: 16 instruction codes, IDCODE %h, BYPASS %0d bit, BIST %0d bits, STATUS %0d bits",
               IDCODE_VALUE, BYPASS_LENGTH, BIST_LENGTH, STATUS_LENGTH);
    $finish;
  end

  // watchdog
  initial begin
    #(WATCHDOG_CYCLES * TCK_PERIOD);
    $error("TAP FAIL: no verdict at %0.1f ns", $realtime);
    $finish;
  end

endmodule
