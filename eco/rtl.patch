diff -ruN a/rtl/sf_csr.sv b/rtl/sf_csr.sv
--- a/rtl/sf_csr.sv
+++ b/rtl/sf_csr.sv
@@ -498,7 +498,7 @@
       end else if (!core_access) begin
         respond = 1'b1;
         case (index)
-          INDEX_ID: respond_data = {16'd0, 4'd1, 4'(NUM_BANKS), 8'h5F};
+          INDEX_ID: respond_data = {16'd0, 4'd2, 4'(NUM_BANKS), 8'h5F};
           INDEX_CTRL: respond_data = {29'd0, pat_inject, par_inject, mig_en};
           INDEX_THRESHOLD: respond_data = {30'd0, threshold};
           INDEX_MIG_MASK: respond_data = {16'd0, mig_mask};
diff -ruN a/rtl/sf_victim_buffer.sv b/rtl/sf_victim_buffer.sv
--- a/rtl/sf_victim_buffer.sv
+++ b/rtl/sf_victim_buffer.sv
@@ -42,6 +42,7 @@
 );
 
   localparam logic [3:0] RSP_DIRTY = 4'h2;
+  localparam logic [3:0] RSP_DIRTY_SHARED = 4'h3;
 
   logic        state_clk;
   logic        state_enable;
@@ -63,6 +64,10 @@
   logic [7:0]  line_match;
   logic [2:0]  release_entry;
   logic [2:0]  op_entry;
+  logic        rsp_dirty;
+
+  // the core had modified the line, so a DirtyShared answer marks the entry dirty as Dirty does
+  assign rsp_dirty = rsp_code == RSP_DIRTY || rsp_code == RSP_DIRTY_SHARED;
 
   // entry state clock
   // An entry changes only on one of these events, a freed entry in the same cycle as the event
@@ -163,7 +168,7 @@
         if (last_answer) begin
           done[entry] <= 1'b1;
         end
-        if (answer && rsp_code == RSP_DIRTY) begin
+        if (answer && rsp_dirty) begin
           dirty[entry] <= 1'b1;
         end
       end
