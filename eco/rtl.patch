--- a/rtl/top/l2c_regs_core.sv
+++ b/rtl/top/l2c_regs_core.sv
@@ -26,6 +26,11 @@
   localparam logic [2:0] INDEX_ECC_INJECT = 3'd3;
   localparam logic [2:0] INDEX_STATUS = 3'd4;
 
+  localparam logic [1:0] CLASS_NONE = 2'd0;
+  localparam logic [1:0] CLASS_CORRECTED = 2'd1;
+  localparam logic [1:0] CLASS_TAG_PARITY = 2'd2;
+  localparam logic [1:0] CLASS_UNCORRECTABLE = 2'd3;
+
   logic        request_sync;
   logic [1:0]  settle_q;
   logic        settled;
@@ -51,8 +56,12 @@
   logic [2:0]  corrected_events;
   logic [16:0] corrected_sum;
   logic        ecc_event;
+  logic [1:0]  ecc_bank_class;
+  logic [1:0]  ecc_event_class;
   logic [1:0]  ecc_event_bank;
   logic [26:0] ecc_event_address;
+  logic [1:0]  ecc_held_class;
+  logic        ecc_load;
 
   // synchronize the request
   l2c_sync u_request_sync (
@@ -139,18 +148,29 @@
     end
   end
 
-  // collect this cycle's error events, the lowest bank giving the address
+  // Collect this cycle's error events. The event of the highest class gives the address,
+  // and the lowest bank among equals, because the loop ends at bank 0.
   always_comb begin
     ecc_event_kind = 3'd0;
     corrected_events = 3'd0;
     ecc_event = 1'b0;
+    ecc_bank_class = CLASS_NONE;
+    ecc_event_class = CLASS_NONE;
     ecc_event_bank = 2'd0;
     ecc_event_address = 27'd0;
     for (int bank = 3; bank >= 0; bank--) begin
       if (ecc_valid[bank]) begin
         ecc_event = 1'b1;
-        ecc_event_bank = 2'(bank);
-        ecc_event_address = {ecc_line[26 * bank +: 26], 1'(bank)};
+        case (ecc_kind[2 * bank +: 2])
+          2'd1: ecc_bank_class = CLASS_UNCORRECTABLE;
+          2'd2: ecc_bank_class = CLASS_TAG_PARITY;
+          default: ecc_bank_class = CLASS_CORRECTED;
+        endcase
+        if (ecc_bank_class >= ecc_event_class) begin
+          ecc_event_class = ecc_bank_class;
+          ecc_event_bank = 2'(bank);
+          ecc_event_address = {ecc_line[26 * bank +: 26], 1'(bank)};
+        end
         if (ecc_kind[2 * bank +: 2] == 2'd0) begin
           ecc_event_kind[0] = 1'b1;
           corrected_events = corrected_events + 3'd1;
@@ -171,6 +191,20 @@
   // count corrected errors from zero after a clear, saturating
   assign corrected_sum = (ecc_clear[0] ? 17'd0 : {1'b0, corrected_count_q}) + {14'd0, corrected_events};
 
+  // class of the event in the log, taken from the flags after this cycle's clear
+  always_comb begin
+    if (ecc_seen_q[1] && !ecc_clear[1]) begin
+      ecc_held_class = CLASS_UNCORRECTABLE;
+    end else if (ecc_seen_q[2] && !ecc_clear[2]) begin
+      ecc_held_class = CLASS_TAG_PARITY;
+    end else begin
+      ecc_held_class = CLASS_NONE;
+    end
+  end
+
+  // keep the first event of the most serious class
+  assign ecc_load = ecc_event && (ecc_event_class > ecc_held_class);
+
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
       ecc_seen_q <= 3'd0;
@@ -180,7 +214,7 @@
     end else begin
       ecc_seen_q <= (ecc_seen_q & ~ecc_clear) | ecc_event_kind;
       corrected_count_q <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
-      if (ecc_event) begin
+      if (ecc_load) begin
         ecc_bank_q <= ecc_event_bank;
         ecc_address_q <= ecc_event_address;
       end
