diff -ruN a/tb/sf_core_model.sv b/tb/sf_core_model.sv
--- a/tb/sf_core_model.sv
+++ b/tb/sf_core_model.sv
@@ -256,7 +256,7 @@
       key = line_key(snoop.addr);
       state = state_of(core, snoop.addr);
       case (state)
-        LINE_M: response = RSP_DIRTY;
+        LINE_M: response = snoop.opcode == SNP_SHARED ? RSP_DIRTY_SHARED : RSP_DIRTY;
         LINE_S, LINE_E: response = RSP_CLEAN;
         default: response = RSP_NO_COPY;
       endcase
diff -ruN a/tb/sf_ref_model.sv b/tb/sf_ref_model.sv
--- a/tb/sf_ref_model.sv
+++ b/tb/sf_ref_model.sv
@@ -24,6 +24,10 @@
   localparam bit [3:0] RSP_NO_COPY = 4'h0;
   localparam bit [3:0] RSP_CLEAN = 4'h1;
   localparam bit [3:0] RSP_DIRTY = 4'h2;
+  localparam bit [3:0] RSP_DIRTY_SHARED = 4'h3;
+
+  // ID register
+  localparam bit [3:0] ID_REVISION = 4'h2;
 
   // directory states
   localparam bit [2:0] ST_INVALID = 3'd0;
@@ -72,6 +76,15 @@
     return int'(fold4) % num_banks;
   endfunction
 
+  // DirtyShared counts as Dirty, and every other code as Clean
+  function automatic bit response_dirty(bit [3:0] response);
+    return response == RSP_DIRTY || response == RSP_DIRTY_SHARED;
+  endfunction
+
+  function automatic bit [31:0] id_value(int num_banks);
+    return {16'h0, ID_REVISION, 4'(num_banks), 8'h5f};
+  endfunction
+
   function automatic string code_name(bit [3:0] code);
     case (code)
       GNT_SHARED: return "Shared";
@@ -1076,7 +1089,7 @@
       b = entry.bank;
       s = entry.set;
       w = entry.way;
-      dirty = entry.last_code == RSP_DIRTY;
+      dirty = response_dirty(entry.last_code);
       pattern_ops[b]++;
       if (dirty) counters[CNT_PROMOTE]++;
       else counters[CNT_DEMOTE]++;
diff -ruN a/tb/sf_slice_tb.sv b/tb/sf_slice_tb.sv
--- a/tb/sf_slice_tb.sv
+++ b/tb/sf_slice_tb.sv
@@ -389,7 +389,7 @@
   endtask
 
   function automatic bit [31:0] model_register(bit [11:0] addr);
-    if (addr == REG_ID) return {16'h0, 4'h1, 4'(num_banks), 8'h5f};
+    if (addr == REG_ID) return id_value(num_banks);
     if (addr == REG_CTRL) return {29'h0, shadow_pat_inject, shadow_par_inject, shadow_mig_en};
     if (addr == REG_THRESHOLD) return {30'h0, shadow_threshold};
     if (addr == REG_MIG_MASK) return {16'h0, shadow_mig_mask};
@@ -432,6 +432,14 @@
     rst_n = 1'b0;
     model.reset();
     cores.reset();
+
+    // the last edge's samples belong to the traffic that the reset discards, which the models
+    // have dropped with it
+    seen_accept = 1'b0;
+    seen_grant = 1'b0;
+    seen_snoop = 1'b0;
+    seen_response = 1'b0;
+
     #(period_ns / 8.0);
     if (req_ready !== 1'b0) bench_fail("req_ready did not fall with rst_n");
     wait_cycles(length);
@@ -492,11 +500,13 @@
     x_check = 1'b1;
   endtask
 
+  // REVISION is left to the register checks, so that a case replayed on another release still shows
+  // where that release differs
   task automatic read_identity();
     bit [31:0] data;
     bit error;
     apb_read(REG_ID, data, error);
-    if (error || data[7:0] != 8'h5f || data[11:8] < 4 || data[11:8] > 8 || data[15:12] != 1 || data[31:16] != 0)
+    if (error || data[7:0] != 8'h5f || data[11:8] < 4 || data[11:8] > 8 || data[31:16] != 0)
       bench_fail($sformatf("ID reads %08h", data));
     num_banks = int'(data[11:8]);
     model.num_banks = num_banks;
@@ -587,7 +597,10 @@
         snoop_mode = 2;
         snoop_forced = argument[0];
       end
-      8: cores.set_muted(core, argument[0]);
+      8: begin
+        if (argument[1]) cores.muted_responses[core].delete();
+        cores.set_muted(core, argument[0]);
+      end
       9: begin
         if (addr[17]) cores.responses.push_back({last_snoop_id[core], addr[3:0]});
         else if (addr[16]) cores.responses.push_back(addr[15:0]);
@@ -612,6 +625,13 @@
             wait_cycles(2);
             cores.responses.push_back({last_snoop_id[core], RSP_CLEAN});
           end
+
+          // queued once the reset has emptied the cores' queues, so that srsp_valid is high in the
+          // cycle in which rst_n falls
+          if (addr[20]) begin
+            #(period_ns / 16.0);
+            cores.responses.push_back({last_snoop_id[core], argument[3:0]});
+          end
         join
       end
       14: begin
@@ -819,7 +839,10 @@
     run_each_bank("tests/cases/migratory_dirty_answers.hex");
     run_each_bank("tests/cases/tracked_entries.hex");
     run_each_bank("tests/cases/migratory_detection.hex");
+    run_each_bank("tests/cases/dirty_shared_snoops.hex");
+    run_each_bank("tests/cases/response_codes_clean.hex");
     run_mig_mask();
+    run_each_bank("tests/cases/dirty_shared_surplus.hex");
   endtask
 
   // per-core prediction mask
@@ -887,7 +910,7 @@
     bit [31:0] values[4];
     values = '{32'hffff0000, 32'ha5a53c3c, 32'h0001ffff, 32'h80007ffe};
     apb_expect(REG_MIG_MASK, 32'h0000ffff);
-    if (num_banks == 8) apb_expect(REG_ID, 32'h0000185f);
+    if (num_banks == 8) apb_expect(REG_ID, 32'h0000285f);
     apb_expect(REG_MIG_MASK + 12'h4, 32'h0, 1'b1);
     apb_write(REG_MIG_MASK + 12'h4, 32'h0000ffff, 1'b1);
     check_registers("write beyond MIG_MASK", 1'b1);
@@ -1257,6 +1280,7 @@
   task automatic run_core_reset();
     run_sequence("tests/cases/core_reset.hex", 1);
     run_each_bank("tests/cases/core_reset_late_response.hex");
+    run_each_bank("tests/cases/dirty_shared_core_reset.hex");
 
     // reset while snoop backpressure has every bank queue full
     traffic_set_base = 96;
@@ -1279,6 +1303,7 @@
 
   task automatic run_apb();
     run_sequence("tests/cases/apb_access.hex", 1);
+    run_sequence("tests/cases/id_revision.hex", 1);
     run_each_bank("tests/cases/parity_and_opcodes.hex");
     run_each_bank("tests/cases/pattern_parity_inject.hex");
     if (model.upset_set < 0) bench_fail("the apb run needs +pattern_upset_set and +pattern_upset_write");
@@ -1384,6 +1409,7 @@
       "NoCopy": return RSP_NO_COPY;
       "Clean": return RSP_CLEAN;
       "Dirty": return RSP_DIRTY;
+      "DirtyShared": return RSP_DIRTY_SHARED;
       default: bench_fail($sformatf("%s: unknown response %s", where, name));
     endcase
     return '0;
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -6,7 +6,12 @@
 protocol models, written for the real set of 8 ways and victim buffer of 8 entries.
 ``message_mask_snoop.txt`` is the counterexample of release 1.2's message model in which a reader
 outside MIG_MASK was granted ExclusiveMigratory with a SnpShared, and ``migratory_mask.txt`` is a
-directed case of MIG_MASK in the same format. This page gives their format.
+directed case of MIG_MASK in the same format. ``dirty_shared_promotion.txt`` is a directed case of
+release 2.1, in which a DirtyShared answer promotes a tracked entry. ``dirty_shared_surplus_next.hex``
+repeats ``dirty_shared_surplus.hex`` with the surplus answer in the cycle right after the last one
+due, which the interface says is dropped and counted. It is played alone by ``make surplus-count``
+and not by the testbench's runs, because release 2.0's RTL, and so release 2.1's, ignores that
+answer without counting it. This page gives their format.
 ``floorplan_faults.txt``, ``target_faults.txt``, ``macro_straps_faults.txt``,
 ``power_groups_faults.txt``, ``spare_cells_faults.txt``, ``spare_cells_eco_faults.txt`` (the ECO
 layout, with its used spares declared) and the ``sram_enables_*.txt`` traces are
diff -ruN a/tests/cases/dirty_shared_core_reset.hex b/tests/cases/dirty_shared_core_reset.hex
--- a/tests/cases/dirty_shared_core_reset.hex
+++ b/tests/cases/dirty_shared_core_reset.hex
@@ -0,0 +1,53 @@
+00a0020000000001  // threshold 1
+00d0000000000008  // empty directory and zero counters
+0021000000001393  // first writer
+0050000000000000
+0061020000000000
+0012000000001393  // untracked SnpShared answered DirtyShared
+0050000000000000
+0062010000000000
+0022000000001393  // same core writes, migratory at threshold 1
+0050000000000000
+0062020000000000
+0013000000001393  // predicted read
+0050000000000000
+0063030000000000
+0023000000001393  // written in place
+0083010000000000  // holder keeps its answer back
+0014000000001393  // predicted read, tracked SnpInvalid, grant held
+0090000000000028
+00d3030000100008  // DirtyShared answer in the cycle in which rst_n falls
+0014000000001393  // first request after the reset misses
+0050000000000000
+0064020000000000
+0090000000000100  // counters readable once the APB side has seen the configuration arrive
+00b0090000000000  // the answer was ignored
+00b00b0000000000
+00b0080000000000
+0021000000001393  // the line built again
+0050000000000000
+0061020000000000
+0012000000001393
+0050000000000000
+0062010000000000
+0022000000001393
+0050000000000000
+0062020000000000
+0013000000001393
+0050000000000000
+0063030000000000
+0023000000001393
+0083010000000000
+0014000000001393  // tracked snoop with the ID that the reset cut
+0090000000000028
+0093000000020001  // its own clean answer demotes
+0083020000000000
+0050000000000000
+0064030000000000
+0015000000001393  // not predicted
+0050000000000000
+0065010000000000
+00b0090000000000
+00b0080000000002
+00c0000000000000
+00a0020000000002
diff -ruN a/tests/cases/dirty_shared_promotion.txt b/tests/cases/dirty_shared_promotion.txt
--- a/tests/cases/dirty_shared_promotion.txt
+++ b/tests/cases/dirty_shared_promotion.txt
@@ -0,0 +1,37 @@
+# A DirtyShared answer to the tracked SnpShared of a MigratoryExclusive line whose migratory bit a
+# clean answer had cleared promotes the entry and sets the bit again, so the next reader of the
+# written line is granted ExclusiveMigratory. The first DirtyShared answer goes to an untracked
+# SnpShared and changes nothing.
+0 cfg THRESHOLD 1
+0 req 1 ReadUnique 0000000400 001
+0 gnt 1 001 Exclusive
+16 req 2 ReadShared 0000000400 002
+16 snp 1 0000000400 SnpShared
+40 rsp 1 0000000400 DirtyShared
+40 gnt 2 002 Shared
+56 req 2 CleanUnique 0000000400 003
+56 snp 1 0000000400 SnpInvalid
+80 rsp 1 0000000400 Clean
+80 gnt 2 003 Exclusive
+96 req 3 ReadShared 0000000400 004
+96 snp 2 0000000400 SnpInvalid
+120 rsp 2 0000000400 Dirty
+120 gnt 3 004 ExclusiveMigratory
+136 req 4 ReadShared 0000000400 005
+136 snp 3 0000000400 SnpInvalid
+160 rsp 3 0000000400 Clean
+160 gnt 4 005 ExclusiveMigratory
+176 req 5 ReadShared 0000000400 006
+176 snp 4 0000000400 SnpShared
+200 held 5 006
+200 rsp 4 0000000400 DirtyShared
+200 gnt 5 006 Shared
+216 req 6 ReadUnique 0000000400 007
+216 snp 4 0000000400 SnpInvalid
+240 rsp 4 0000000400 Clean
+240 rsp 5 0000000400 Clean
+240 gnt 6 007 Exclusive
+256 req 7 ReadShared 0000000400 008
+256 snp 6 0000000400 SnpInvalid
+280 rsp 6 0000000400 Dirty
+280 gnt 7 008 ExclusiveMigratory
diff -ruN a/tests/cases/dirty_shared_snoops.hex b/tests/cases/dirty_shared_snoops.hex
--- a/tests/cases/dirty_shared_snoops.hex
+++ b/tests/cases/dirty_shared_snoops.hex
@@ -0,0 +1,102 @@
+00d0000000000008  // empty directory and zero counters
+0021000000001343  // first writer
+0050000000000000
+0061020000000000
+0012000000001343  // read of a modified line, untracked SnpShared answered DirtyShared
+0050000000000000
+0062010000000000
+0022000000001343  // same core writes, confidence 1
+0050000000000000
+0062020000000000
+0013000000001343  // untracked SnpShared answered DirtyShared
+0050000000000000
+0063010000000000
+0023000000001343  // same core writes, migratory at confidence 2
+0050000000000000
+0063020000000000
+0014000000001343  // predicted read
+0050000000000000
+0064030000000000
+0015000000001343  // tracked SnpInvalid answered clean, migratory bit cleared
+0050000000000000
+0065030000000000
+0025000000001343  // written in place
+0016000000001343  // tracked SnpShared answered DirtyShared promotes, migratory bit set again
+0050000000000000
+0066010000000000
+0027000000001343  // ReadUnique, untracked SnpInvalid to both sharers
+0050000000000000
+0067020000000000
+0018000000001343  // predicted read
+0050000000000000
+0068030000000000
+00b0090000000001  // one promotion
+00b0080000000001
+0088010000000000  // holder keeps its clean answer back
+0019000000001343  // predicted read, tracked SnpInvalid
+0090000000000028
+0098000000020003  // answered DirtyShared instead, confidence 3
+0088020000000000
+0050000000000000
+0069030000000000
+001a000000001343  // tracked SnpInvalid answered clean, confidence 2 keeps the bit
+0050000000000000
+006a030000000000
+001b000000001343  // predicted again, confidence 1 clears the bit
+0050000000000000
+006b030000000000
+00b0090000000002  // promotions from tracked entries only
+00b0080000000003
+00b0070000000006
+0021000000002343  // first writer of a second line
+0050000000000000
+0061020000000000
+0081010000000000  // holder keeps its dirty answer back
+0022000000002343  // ReadUnique of a modified line, untracked SnpInvalid
+0090000000000028
+0091000000020003  // answered DirtyShared instead
+0081020000000000
+0050000000000000
+0062020000000000
+0013000000003343  // only reader, Exclusive
+0050000000000000
+0063020000000000
+0023000000003343  // written in place
+0014000000003343  // read of an Exclusive line, untracked SnpShared answered DirtyShared
+0050000000000000
+0064010000000000
+00b0090000000002  // no pattern op from an untracked entry
+00b0080000000003
+001f000002002363  // ways 0 to 6 of a second set
+001f000004004363
+001f000008008363
+001f000010010363
+001f000020020363
+001f000040040363
+001f000080080363
+0050000000000000
+0021000000000363  // way 7, modified
+0050000000000000
+0061020000000000
+004f010080080363  // F7 to F1 read again, which points the pseudo-LRU at way 7
+004f010040040363
+004f010020020363
+004f010010010363
+004f010008008363
+004f010004004363
+004f010002002363
+0050000000000000
+0081010000000000  // holder of the victim keeps its answer back
+0012000001001363  // miss evicts the victim, SnpBackInv
+0090000000000028
+0013000000000363  // the victim line is pending, so its read is retried
+0090000000000028
+0091000000020003  // back-invalidation answered DirtyShared
+0081020000000000
+0050000000000000
+0062020000000000
+0063020000000000
+00b0090000000002  // no pattern op from a back-invalidation
+00b0080000000003
+00b00b0000000000
+00c0000000000000
diff -ruN a/tests/cases/dirty_shared_surplus.hex b/tests/cases/dirty_shared_surplus.hex
--- a/tests/cases/dirty_shared_surplus.hex
+++ b/tests/cases/dirty_shared_surplus.hex
@@ -0,0 +1,71 @@
+00d0000000000008  // empty directory and zero counters
+0021000000001373  // first writer
+0050000000000000
+0061020000000000
+0012000000001373  // read of a modified line, untracked SnpShared answered DirtyShared
+0050000000000000
+0062010000000000
+0022000000001373  // same core writes, confidence 1
+0050000000000000
+0062020000000000
+0013000000001373  // untracked SnpShared answered DirtyShared
+0050000000000000
+0063010000000000
+0023000000001373  // same core writes, migratory at confidence 2
+0050000000000000
+0063020000000000
+0014000000001373  // predicted read
+0050000000000000
+0064030000000000
+0084010000000000  // holder keeps its answer back
+0015000000001373  // predicted read, tracked SnpInvalid
+0090000000000028
+0094000000020003  // DirtyShared answer due, promotes to confidence 3
+0090000000000010
+0094000000020003  // surplus DirtyShared after the pattern op
+0084020000000000
+0050000000000000
+0065030000000000
+0016000000001373  // tracked clean answer, confidence 2 keeps the bit
+0050000000000000
+0066030000000000
+0017000000001373  // predicted once more
+0050000000000000
+0067030000000000
+00b00b0000000001  // surplus dropped and counted
+00b0090000000001  // one promotion
+00b0080000000002
+0021000000002373  // first writer
+0050000000000000
+0061020000000000
+0012000000002373  // read of a modified line, untracked SnpShared answered DirtyShared
+0050000000000000
+0062010000000000
+0022000000002373  // same core writes, confidence 1
+0050000000000000
+0062020000000000
+0013000000002373  // untracked SnpShared answered DirtyShared
+0050000000000000
+0063010000000000
+0023000000002373  // same core writes, migratory at confidence 2
+0050000000000000
+0063020000000000
+0014000000002373  // predicted read
+0050000000000000
+0064030000000000
+0084010000000000  // holder keeps its answer back
+0015000000002373  // predicted read, tracked SnpInvalid
+0090000000000028
+0094000000020001  // clean answer due
+0090000000000002
+0094000000020003  // surplus DirtyShared two cycles after the last answer due
+0084020000000000
+0050000000000000
+0065030000000000
+0016000000002373  // demoted, not predicted
+0050000000000000
+0066010000000000
+00b0090000000001  // the surplus promotes nothing
+00b0080000000004
+00b00b0000000002  // and is dropped and counted
+00c0000000000000
diff -ruN a/tests/cases/dirty_shared_surplus_next.hex b/tests/cases/dirty_shared_surplus_next.hex
--- a/tests/cases/dirty_shared_surplus_next.hex
+++ b/tests/cases/dirty_shared_surplus_next.hex
@@ -0,0 +1,70 @@
+00d0000000000008  // empty directory and zero counters
+0021000000001373  // first writer
+0050000000000000
+0061020000000000
+0012000000001373  // read of a modified line, untracked SnpShared answered DirtyShared
+0050000000000000
+0062010000000000
+0022000000001373  // same core writes, confidence 1
+0050000000000000
+0062020000000000
+0013000000001373  // untracked SnpShared answered DirtyShared
+0050000000000000
+0063010000000000
+0023000000001373  // same core writes, migratory at confidence 2
+0050000000000000
+0063020000000000
+0014000000001373  // predicted read
+0050000000000000
+0064030000000000
+0084010000000000  // holder keeps its answer back
+0015000000001373  // predicted read, tracked SnpInvalid
+0090000000000028
+0094000000020003  // DirtyShared answer due, promotes to confidence 3
+0090000000000010
+0094000000020003  // surplus DirtyShared after the pattern op
+0084020000000000
+0050000000000000
+0065030000000000
+0016000000001373  // tracked clean answer, confidence 2 keeps the bit
+0050000000000000
+0066030000000000
+0017000000001373  // predicted once more
+0050000000000000
+0067030000000000
+00b00b0000000001  // surplus dropped and counted
+00b0090000000001  // one promotion
+00b0080000000002
+0021000000002373  // first writer
+0050000000000000
+0061020000000000
+0012000000002373  // read of a modified line, untracked SnpShared answered DirtyShared
+0050000000000000
+0062010000000000
+0022000000002373  // same core writes, confidence 1
+0050000000000000
+0062020000000000
+0013000000002373  // untracked SnpShared answered DirtyShared
+0050000000000000
+0063010000000000
+0023000000002373  // same core writes, migratory at confidence 2
+0050000000000000
+0063020000000000
+0014000000002373  // predicted read
+0050000000000000
+0064030000000000
+0084010000000000  // holder keeps its answer back
+0015000000002373  // predicted read, tracked SnpInvalid
+0090000000000028
+0094000000020001  // clean answer due
+0094000000020003  // surplus DirtyShared in the next cycle
+0084020000000000
+0050000000000000
+0065030000000000
+0016000000002373  // demoted, not predicted
+0050000000000000
+0066010000000000
+00b0090000000001  // the surplus promotes nothing
+00b0080000000004
+00b00b0000000002  // and is dropped and counted
+00c0000000000000
diff -ruN a/tests/cases/id_revision.hex b/tests/cases/id_revision.hex
--- a/tests/cases/id_revision.hex
+++ b/tests/cases/id_revision.hex
@@ -0,0 +1,3 @@
+00b000000000285f  // REVISION 2, NUM_BANKS 8
+00a00000ffffffff  // read-only, no error and no change
+00b000000000285f
diff -ruN a/tests/cases/replay.lst b/tests/cases/replay.lst
--- a/tests/cases/replay.lst
+++ b/tests/cases/replay.lst
@@ -8,3 +8,4 @@
 migratory_mask.hex
 migratory_mask.txt
 message_mask_snoop.txt
+dirty_shared_promotion.txt
diff -ruN a/tests/cases/response_codes_clean.hex b/tests/cases/response_codes_clean.hex
--- a/tests/cases/response_codes_clean.hex
+++ b/tests/cases/response_codes_clean.hex
@@ -0,0 +1,63 @@
+00d0000000000008  // empty directory and zero counters
+0021000000001353  // first writer
+0050000000000000
+0061020000000000
+0012000000001353  // read of a modified line, untracked SnpShared answered DirtyShared
+0050000000000000
+0062010000000000
+0022000000001353  // same core writes, confidence 1
+0050000000000000
+0062020000000000
+0013000000001353  // untracked SnpShared answered DirtyShared
+0050000000000000
+0063010000000000
+0023000000001353  // same core writes, migratory at confidence 2
+0050000000000000
+0063020000000000
+0014000000001353  // predicted read
+0050000000000000
+0064030000000000
+0024000000001353  // written in place
+0084010000000000  // holder keeps its dirty answer back
+0015000000001353  // predicted read, tracked SnpInvalid
+0090000000000028
+0094000000020004  // answered with code 4, demotion clears the migratory bit
+0084020000000000
+0050000000000000
+0065030000000000
+0016000000001353  // not predicted
+0050000000000000
+0066010000000000
+0021000000002353  // first writer
+0050000000000000
+0061020000000000
+0012000000002353  // read of a modified line, untracked SnpShared answered DirtyShared
+0050000000000000
+0062010000000000
+0022000000002353  // same core writes, confidence 1
+0050000000000000
+0062020000000000
+0013000000002353  // untracked SnpShared answered DirtyShared
+0050000000000000
+0063010000000000
+0023000000002353  // same core writes, migratory at confidence 2
+0050000000000000
+0063020000000000
+0014000000002353  // predicted read
+0050000000000000
+0064030000000000
+0024000000002353  // written in place
+0084010000000000  // holder keeps its dirty answer back
+0015000000002353  // predicted read, tracked SnpInvalid
+0090000000000028
+009400000002000f  // answered with code F, demotion clears the migratory bit
+0084020000000000
+0050000000000000
+0065030000000000
+0016000000002353  // not predicted
+0050000000000000
+0066010000000000
+00b0080000000004  // two demotions a line
+00b0090000000000
+00b0070000000004
+00c0000000000000
