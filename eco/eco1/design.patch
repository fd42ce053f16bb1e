diff --git a/rtl/qht_config.sv b/rtl/qht_config.sv
index f1f0001..aa3c4c3 100644
--- a/rtl/qht_config.sv
+++ b/rtl/qht_config.sv
@@ -10,6 +10,7 @@ module qht_config (
 
     output logic [7:0]  q0,
     output logic [5:0]  dq,
+    output logic [4:0]  maxcand,
 
     output logic        win_valid0,
     output logic [17:0] win_data0,
@@ -19,10 +20,12 @@ module qht_config (
 
     localparam logic [7:0] ADDRESS_Q0 = 8'h00;
     localparam logic [7:0] ADDRESS_DQ = 8'h01;
+    localparam logic [7:0] ADDRESS_MAXCAND = 8'h02;
 
     // Q0 resets to -96
     localparam logic [7:0] RESET_Q0 = 8'hA0;
     localparam logic [5:0] RESET_DQ = 6'd8;
+    localparam logic [4:0] RESET_MAXCAND = 5'd16;
 
     // only the type, target, fields and low data byte matter here
     logic [36:0] unused_word0;
@@ -34,17 +37,21 @@ module qht_config (
     // register writes
     logic [1:0] write_q0;
     logic [1:0] write_dq;
+    logic [1:0] write_maxcand;
 
     assign write_q0[0] = cfg_valid0 && !cfg_word0[61] && cfg_word0[55:48] == ADDRESS_Q0;
     assign write_q0[1] = cfg_valid1 && !cfg_word1[61] && cfg_word1[55:48] == ADDRESS_Q0;
     assign write_dq[0] = cfg_valid0 && !cfg_word0[61] && cfg_word0[55:48] == ADDRESS_DQ;
     assign write_dq[1] = cfg_valid1 && !cfg_word1[61] && cfg_word1[55:48] == ADDRESS_DQ;
+    assign write_maxcand[0] = cfg_valid0 && !cfg_word0[61] && cfg_word0[55:48] == ADDRESS_MAXCAND;
+    assign write_maxcand[1] = cfg_valid1 && !cfg_word1[61] && cfg_word1[55:48] == ADDRESS_MAXCAND;
 
     // stream 0 wins on one register
     always_ff @(posedge clk) begin
         if (rst) begin
             q0 <= RESET_Q0;
             dq <= RESET_DQ;
+            maxcand <= RESET_MAXCAND;
         end else begin
             if (write_q0[0]) begin
                 q0 <= cfg_word0[7:0];
@@ -56,6 +63,11 @@ module qht_config (
             end else if (write_dq[1]) begin
                 dq <= cfg_word1[5:0];
             end
+            if (write_maxcand[0]) begin
+                maxcand <= cfg_word0[4:0];
+            end else if (write_maxcand[1]) begin
+                maxcand <= cfg_word1[4:0];
+            end
         end
     end
 
diff --git a/rtl/qht_link_rx.sv b/rtl/qht_link_rx.sv
index 766814f..4f7b5ab 100644
--- a/rtl/qht_link_rx.sv
+++ b/rtl/qht_link_rx.sv
@@ -99,11 +99,18 @@ module qht_link_rx (
     logic [1:0]  dec_valid;
     logic [63:0] dec_word [2];
 
+    // A MAXCAND write is judged in the input register's cycle, because the hold
+    // FIFO keeps data bits 7:0 only and decode has no time for a 16-bit compare.
+    logic [1:0] dec_maxcand;
+
     always_ff @(posedge clk) begin
         in_word[0] <= stub0_data;
         in_word[1] <= stub1_data;
         dec_word[0] <= in_word[0];
         dec_word[1] <= in_word[1];
+        for (int s = 0; s < 2; s++) begin
+            dec_maxcand[s] <= in_word[s][55:48] == 8'h02 && in_word[s][15:0] != 16'd0 && in_word[s][15:0] <= 16'd16;
+        end
         if (rst) begin
             in_valid <= 2'b00;
             dec_valid <= 2'b00;
@@ -149,7 +156,7 @@ module qht_link_rx (
             if (dec_word[s][61]) begin
                 config_ok = dec_word[s][60:56] < 5'd24 && dec_word[s][55:53] < 3'd6;
             end else begin
-                config_ok = dec_word[s][55:49] == 7'd0;
+                config_ok = dec_word[s][55:49] == 7'd0 || dec_maxcand[s];
             end
 
             same_event[s] = open_event[s] && word_tag == open_tag[s];
diff --git a/rtl/qht_readout.sv b/rtl/qht_readout.sv
index 08455fb..3f4d268 100644
--- a/rtl/qht_readout.sv
+++ b/rtl/qht_readout.sv
@@ -5,6 +5,9 @@
 // each bank keeps the first 16 candidates of its event to reach the top. Every
 // cycle we offer the fetch one waiting candidate, older bank first, and the
 // newer bank only once the older is empty and 64 cycles past its release.
+// Each bank also takes a copy of MAXCAND when it is assigned and counts it down
+// as it keeps candidates. A bank whose room is used up closes, so it keeps at
+// most that many candidates of its event.
 
 module qht_readout (
   input  logic        clk,
@@ -16,6 +19,7 @@ module qht_readout (
 
   input  logic        rel_valid,
   input  logic [7:0]  rel_event,
+  input  logic [4:0]  maxcand,
 
   input  logic        pref_valid,
   input  logic        pref_store,
@@ -148,10 +152,37 @@ module qht_readout (
   logic [2:0]              bank_tag [2];
   logic [7:0]              bank_event [2];
   logic [4:0]              bank_count [2];
+  logic [4:0]              bank_room [2];
   logic [BANK_ENTRIES-1:0] entry_valid [2];
   logic [BANK_ENTRIES-1:0] entry_major [2];
   entry_t                  entry [2][BANK_ENTRIES];
 
+  // Room of each bank
+  // The room is counted down a cycle late, from registers that hold last cycle's
+  // take and its bank, so that only registers decide whether a bank is open: the
+  // judgement of a returning candidate is timing critical. The take is a copy of
+  // the CAND_IN increment with a light load.
+  logic       last_kept;
+  logic       last_bank;
+  logic [1:0] bank_took;
+  logic [1:0] bank_open;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      last_kept <= 1'b0;
+    end else begin
+      last_kept <= incoming_keep;
+    end
+    last_bank <= incoming_bank;
+  end
+
+  always_comb begin
+    for (int bank = 0; bank < 2; bank++) begin
+      bank_took[bank] = last_kept && last_bank == 1'(bank);
+      bank_open[bank] = bank_live[bank] && bank_room[bank] != 5'(bank_took[bank]);
+    end
+  end
+
   // Judge the candidate against the bank as it stands after a release in the
   // same cycle, because the release and the write land on the same edge.
   logic       released_here;
@@ -163,7 +194,7 @@ module qht_readout (
   logic [3:0] incoming_slot;
 
   assign released_here = rel_valid && rel_event[0] == incoming_bank;
-  assign effective_live = released_here || bank_live[incoming_bank];
+  assign effective_live = released_here || bank_open[incoming_bank];
   assign effective_tag = released_here ? rel_event[2:0] : bank_tag[incoming_bank];
   assign effective_count = released_here ? 5'd0 : bank_count[incoming_bank];
   assign incoming_keep = incoming_valid && effective_live && effective_tag == incoming_tag && effective_count < 5'(BANK_ENTRIES);
@@ -198,6 +229,7 @@ module qht_readout (
         bank_tag[bank] <= '0;
         bank_event[bank] <= '0;
         bank_count[bank] <= '0;
+        bank_room[bank] <= 5'd16;
         entry_valid[bank] <= '0;
       end
     end else begin
@@ -207,11 +239,16 @@ module qht_readout (
       for (int bank = 0; bank < 2; bank++) begin
         if (bank_clear[bank]) begin
           bank_live[bank] <= 1'b1;
+          bank_room[bank] <= maxcand;
           bank_tag[bank] <= rel_event[2:0];
           bank_event[bank] <= rel_event;
           bank_count[bank] <= 5'(write_mask[bank] != '0);
           entry_valid[bank] <= write_mask[bank];
         end else begin
+          if (!bank_open[bank]) begin
+            bank_live[bank] <= 1'b0;
+          end
+          bank_room[bank] <= bank_room[bank] - 5'(bank_took[bank]);
           bank_count[bank] <= bank_count[bank] + 5'(write_mask[bank] != '0);
           entry_valid[bank] <= (entry_valid[bank] & ~take_mask[bank]) | write_mask[bank];
         end
diff --git a/rtl/qht_tap.sv b/rtl/qht_tap.sv
index e0d2cda..5acf98d 100644
--- a/rtl/qht_tap.sv
+++ b/rtl/qht_tap.sv
@@ -22,7 +22,7 @@ module qht_tap (
     input  logic [191:0] status_snapshot
 );
 
-    localparam logic [31:0] IDCODE_VALUE = 32'h0514_8001;
+    localparam logic [31:0] IDCODE_VALUE = 32'h1514_8001;
 
     localparam logic [3:0] IR_IDCODE = 4'b0001;
     localparam logic [3:0] IR_BIST = 4'b1000;
diff --git a/rtl/qht_top.sv b/rtl/qht_top.sv
index c780785..62fe45f 100644
--- a/rtl/qht_top.sv
+++ b/rtl/qht_top.sv
@@ -167,6 +167,7 @@ module qht_top (
     // configuration registers and window writes
     logic [7:0]  q0;
     logic [5:0]  dq;
+    logic [4:0]  maxcand;
     logic        win_valid0;
     logic [17:0] win_data0;
     logic        win_valid1;
@@ -181,6 +182,7 @@ module qht_top (
         .cfg_word1(cfg_word1),
         .q0(q0),
         .dq(dq),
+        .maxcand(maxcand),
         .win_valid0(win_valid0),
         .win_data0(win_data0),
         .win_valid1(win_valid1),
@@ -305,6 +307,7 @@ module qht_top (
         .ro_data(ro_data[8]),
         .rel_valid(rel_valid),
         .rel_event(rel_event),
+        .maxcand(maxcand),
         .pref_valid(pref_valid),
         .pref_store(pref_store),
         .offer_take(offer_take),
