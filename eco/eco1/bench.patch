diff --git a/signoff/qht_top.bench.toml b/signoff/qht_top.bench.toml
index 10bff09..c0f51ac 100644
--- a/signoff/qht_top.bench.toml
+++ b/signoff/qht_top.bench.toml
@@ -29,3 +29,10 @@ top = "qht_reassign_tb"
 files = ["tb/qht_tb.sv", "tb/reassign_tb.sv"]
 inc = ["tb"]
 plusargs = ["+test=reassign"]
+
+# MAXCAND of release 1.3, which release 1.2 rejects as an unknown register
+[[extra_bench]]
+top = "qht_tb"
+files = ["tb/qht_tb.sv"]
+inc = ["tb"]
+plusargs = ["+test=maxcand_one", "+test=maxcand_mid", "+test=maxcand_full", "+test=maxcand_switch", "+test=maxcand_reject"]
diff --git a/tb/qht_tb.sv b/tb/qht_tb.sv
index c671851..01969ba 100644
--- a/tb/qht_tb.sv
+++ b/tb/qht_tb.sv
@@ -14,7 +14,7 @@ module qht_tb;
   localparam int RESERVE_WORDS = 10;
   localparam real TCK_PERIOD = 40.0;
   localparam real TCK_OFFSET = 7.3;
-  localparam logic [31:0] IDCODE_VALUE = 32'h0514_8001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h1514_8001;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_BIST = 4'b1000;
   localparam logic [3:0] IR_STATUS = 4'b1001;
diff --git a/tb/tap_tb.sv b/tb/tap_tb.sv
index 7d4fb9b..a6da046 100644
--- a/tb/tap_tb.sv
+++ b/tb/tap_tb.sv
@@ -18,7 +18,7 @@ module tap_tb;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_BIST = 4'b1000;
   localparam logic [3:0] IR_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h0514_8001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h1514_8001;
   localparam int IDCODE_LENGTH = 32;
   localparam int BIST_LENGTH = 8;
   localparam int STATUS_LENGTH = 192;
diff --git a/tb/xcheck_tb.sv b/tb/xcheck_tb.sv
index 2daceba..25c9b84 100644
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -14,7 +14,7 @@ module xcheck_tb;
   localparam int READY_DELAY = 2;
   localparam int CHECK_CYCLES = 400;
   localparam int REPORT_LIMIT = 10;
-  localparam logic [31:0] IDCODE_VALUE = 32'h0514_8001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h1514_8001;
 
   // ports
   logic clk = 1'b0;
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index f83c0cc..74fb550 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -95,8 +95,22 @@ reassign        events faster than one a frame: bend windows that keep tracks to
                 8 with no stubs released 5 cycles apart, the last in the cycle in which that
                 candidate reaches the banks, which keep it as event 8's; then event 10's lone
                 candidate returns in the cycle in which event 12 takes its bank and is dropped
+maxcand_one     MAXCAND 1 against six events of one to four random tracks, each with more than one
+                candidate reaching the banks
+maxcand_mid     MAXCAND 7 written by both streams in one cycle (3 on stream 1) against four events
+                over it and two at or under it, then 10 written by stream 1 alone
+maxcand_full    MAXCAND 5, then 16, the largest value and the bank's own size, against events of more
+                than 16 candidates
+maxcand_switch  MAXCAND written in the first cycle of the frame after an EOE in its frame's last
+                cycle, while that event's candidates return (16 to 2, 2 to 16, 16 to 9 and 9 to 1)
+maxcand_reject  MAXCAND 5, then writes of 0, 17, 0xFFFF and 0x0103 and a write to address 3, all
+                rejected, and a rejected 0 on stream 0 beside 9 on stream 1 in one cycle
 ==============  ====================================================================================
 
+The maxcand cases need the register MAXCAND (address 0x02) of release 1.3. Each
+event in them keeps at most the MAXCAND in force at its release, the first of
+its candidates to reach the banks.
+
 The test ``reassign`` runs under the top ``qht_reassign_tb`` (tb/reassign_tb.sv),
 which watches the readout's releases and last return stage and fails the run
 unless a release meets a returning candidate of the new event's tag and one of
