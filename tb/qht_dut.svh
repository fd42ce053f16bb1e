// Ports of qht_top as the testbenches drive them, and the design as dut

logic clk = 1'b0;
// The stimulus reaches the ports 100 ps after the clock edge, as a tester drives it.
// Two-state runs in Verilator treat the non-blocking assignments of initial blocks
// as blocking ones (INITIALDLY), so a change at the edge itself would race the
// registers that sample it in a gate-level netlist.
logic rst_n_drive = 1'b0;
wire rst_n;
assign #0.1 rst_n = rst_n_drive;
logic scan_clk = 1'b0;
logic scan_en = 1'b0;
logic test_mode = 1'b0;
logic [31:0] scan_in = '0;
wire [31:0] scan_out;
logic stub0_valid_drive = 1'b0;
wire stub0_valid;
assign #0.1 stub0_valid = stub0_valid_drive;
logic [63:0] stub0_data_drive = '0;
wire [63:0] stub0_data;
assign #0.1 stub0_data = stub0_data_drive;
logic stub1_valid_drive = 1'b0;
wire stub1_valid;
assign #0.1 stub1_valid = stub1_valid_drive;
logic [63:0] stub1_data_drive = '0;
wire [63:0] stub1_data;
assign #0.1 stub1_data = stub1_data_drive;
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
logic trst_n_drive = 1'b0;
wire trst_n;
assign #0.1 trst_n = trst_n_drive;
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
