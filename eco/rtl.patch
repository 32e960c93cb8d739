diff -ruN a/rtl/sf_bank.sv b/rtl/sf_bank.sv
--- a/rtl/sf_bank.sv	2026-12-21 12:22:39.432130412 +0000
+++ b/rtl/sf_bank.sv	2026-12-21 12:37:27.855082451 +0000
@@ -10,6 +10,7 @@
   input  logic        cfg_par_inject,
   input  logic        cfg_pat_inject,
   input  logic [1:0]  cfg_threshold,
+  input  logic [15:0] cfg_mig_mask,
 
   input  logic        push_valid,
   input  logic [63:0] push_data,
@@ -542,6 +543,11 @@
     .sharer_any        (sharer_any)
   );
 
+  // migratory grant allowed for the requester
+  // The net is kept, so that the layout's patch can hang the bank's decision on it.
+  (* keep *) logic mig_allowed;
+  assign mig_allowed = cfg_mig_en & cfg_mig_mask[upd_core];
+
   sf_bank_update u_update (
     .is_pattern        (upd_pattern),
     .promote           (upd_promote),
@@ -556,7 +562,7 @@
     .tag_parity        (upd_tag_parity),
     .reserved          (upd_reserved),
     .set_valid         (upd_set_valid || pair_wrote),
-    .cfg_mig_en        (cfg_mig_en),
+    .cfg_mig_en        (mig_allowed),
     .cfg_par_inject    (cfg_par_inject),
     .tag_word          (tag_word),
     .sharer_word       (sharer_word),
diff -ruN a/rtl/sf_csr.sv b/rtl/sf_csr.sv
--- a/rtl/sf_csr.sv	2026-12-21 12:22:39.432444640 +0000
+++ b/rtl/sf_csr.sv	2026-12-21 12:22:39.671981019 +0000
@@ -20,6 +20,7 @@
   output logic                 cfg_par_inject,
   output logic                 cfg_pat_inject,
   output logic [1:0]           cfg_threshold,
+  output logic [15:0]          cfg_mig_mask,
   output logic                 config_needed,
 
   input  logic                 ev_request,
@@ -41,11 +42,13 @@
   localparam logic [3:0] INDEX_CTRL = 4'd1;
   localparam logic [3:0] INDEX_THRESHOLD = 4'd2;
   localparam logic [3:0] INDEX_STATUS = 4'd3;
-  localparam logic [3:0] INDEX_LAST = 4'd12;
+  localparam logic [3:0] INDEX_COUNTER_LAST = 4'd12;
+  localparam logic [3:0] INDEX_MIG_MASK = 4'd13;
+  localparam logic [3:0] INDEX_LAST = 4'd13;
 
   // handshake levels
   logic                        config_request;
-  logic [4:0]                  config_hold;
+  logic [20:0]                 config_hold;
   logic                        read_request;
   logic [3:0]                  read_index;
   logic                        read_clear;
@@ -275,11 +278,12 @@
       cfg_par_inject <= 1'b0;
       cfg_pat_inject <= 1'b0;
       cfg_threshold <= 2'd2;
+      cfg_mig_mask <= 16'hFFFF;
     end else begin
       if (config_take) begin
         config_ack <= 1'b1;
         config_needed <= 1'b0;
-        {cfg_mig_en, cfg_par_inject, cfg_pat_inject, cfg_threshold} <= config_hold;
+        {cfg_mig_mask, cfg_mig_en, cfg_par_inject, cfg_pat_inject, cfg_threshold} <= config_hold;
       end else if (!config_request_seen && config_ack) begin
         config_ack <= 1'b0;
       end
@@ -357,6 +361,7 @@
   logic        par_inject;
   logic        pat_inject;
   logic [1:0]  threshold;
+  logic [15:0] mig_mask;
   logic        config_dirty;
   logic        config_start;
   logic        read_start;
@@ -383,10 +388,12 @@
   assign mapped = (apb_paddr[11:6] == 6'd0) & (apb_paddr[1:0] == 2'd0) & (index <= INDEX_LAST);
   assign core_down = config_needed_seen | !armed_seen;
 
-  assign config_write = setup & mapped & apb_pwrite & ((index == INDEX_CTRL) | (index == INDEX_THRESHOLD));
+  assign config_write = setup & mapped & apb_pwrite
+                      & ((index == INDEX_CTRL) | (index == INDEX_THRESHOLD) | (index == INDEX_MIG_MASK));
   assign status_clear = apb_pwrite & (index == INDEX_STATUS) & apb_pwdata[0];
-  assign core_access = mapped & (apb_pwrite ? ((index == INDEX_CTRL) | (index == INDEX_THRESHOLD) | status_clear)
-                                            : (index >= INDEX_STATUS));
+  assign core_access = mapped & (apb_pwrite ? ((index == INDEX_CTRL) | (index == INDEX_THRESHOLD)
+                                               | (index == INDEX_MIG_MASK) | status_clear)
+                                            : ((index >= INDEX_STATUS) & (index <= INDEX_COUNTER_LAST)));
 
   // APB clock
   // Every register here changes only on an access, a configuration transfer or a counter read
@@ -408,13 +415,16 @@
       par_inject <= 1'b0;
       pat_inject <= 1'b0;
       threshold <= 2'd2;
+      mig_mask <= 16'hFFFF;
     end else if (config_write) begin
       if (index == INDEX_CTRL) begin
         mig_en <= apb_pwdata[0];
         par_inject <= apb_pwdata[1];
         pat_inject <= apb_pwdata[2];
-      end else begin
+      end else if (index == INDEX_THRESHOLD) begin
         threshold <= apb_pwdata[1:0];
+      end else begin
+        mig_mask <= apb_pwdata[15:0];
       end
     end
   end
@@ -442,7 +452,7 @@
 
   always_ff @(posedge apb_gated_clk) begin
     if (config_start) begin
-      config_hold <= {mig_en, par_inject, pat_inject, threshold};
+      config_hold <= {mig_mask, mig_en, par_inject, pat_inject, threshold};
     end
   end
 
@@ -488,9 +498,10 @@
       end else if (!core_access) begin
         respond = 1'b1;
         case (index)
-          INDEX_ID: respond_data = {20'd0, 4'(NUM_BANKS), 8'h5F};
+          INDEX_ID: respond_data = {16'd0, 4'd1, 4'(NUM_BANKS), 8'h5F};
           INDEX_CTRL: respond_data = {29'd0, pat_inject, par_inject, mig_en};
           INDEX_THRESHOLD: respond_data = {30'd0, threshold};
+          INDEX_MIG_MASK: respond_data = {16'd0, mig_mask};
           default: respond_data = '0;
         endcase
         if (apb_pwrite) begin
diff -ruN a/rtl/sf_slice.sv b/rtl/sf_slice.sv
--- a/rtl/sf_slice.sv	2026-12-21 12:22:39.432842504 +0000
+++ b/rtl/sf_slice.sv	2026-12-21 12:22:46.442044686 +0000
@@ -45,6 +45,7 @@
   logic                       cfg_par_inject;
   logic                       cfg_pat_inject;
   logic [1:0]                 cfg_threshold;
+  logic [15:0]                cfg_mig_mask;
   logic                       config_needed;
 
   logic [NUM_BANKS-1:0]       push_valid;
@@ -130,6 +131,7 @@
       .cfg_par_inject    (cfg_par_inject),
       .cfg_pat_inject    (cfg_pat_inject),
       .cfg_threshold     (cfg_threshold),
+      .cfg_mig_mask      (cfg_mig_mask),
       .push_valid        (push_valid[bank]),
       .push_data         (push_data),
       .queue_credit      (queue_credit[bank]),
@@ -221,6 +223,7 @@
     .cfg_par_inject    (cfg_par_inject),
     .cfg_pat_inject    (cfg_pat_inject),
     .cfg_threshold     (cfg_threshold),
+    .cfg_mig_mask      (cfg_mig_mask),
     .config_needed     (config_needed),
     .ev_request        (ev_request),
     .ev_snoop          (ev_snoop),
