diff -ru a/tb/pce_power_tb.sv b/tb/pce_power_tb.sv
--- a/tb/pce_power_tb.sv
+++ b/tb/pce_power_tb.sv
@@ -578,7 +578,7 @@
     logic [31:0] id;
     bit slverr;
     apb(0, REG_ID, '0, id, slverr);
-    model.width = int'(id[15:0]);
+    model.width = int'(id[7:0]);
     for (int p = PROFILES - 1; p >= 0; p--) begin
       write_reg(REG_PROFILE0 + 8 * p, p[0] ? {16'h1F7F, 16'h5FFF} : {16'h2EFF, 16'h7FFF});
       write_reg(REG_PROFILE0 + 8 * p + 4, p[0] ? {12'h0, 4'd2, 16'h07FF} : {12'h0, 4'd3, 16'h03FF});
diff -ru a/tb/pce_ref.sv b/tb/pce_ref.sv
--- a/tb/pce_ref.sv
+++ b/tb/pce_ref.sv
@@ -15,6 +15,8 @@
   localparam logic [11:0] REG_COUNTER0    = 12'h010;
   localparam logic [11:0] REG_PROFILE0    = 12'h100;
 
+  localparam logic [7:0] ID_REVISION = 8'd1;  // metal revision, ID bits [15:8]
+
   localparam int CLIENTS  = 1024;
   localparam int PROFILES = 8;
   localparam int DEPTH    = 15;
@@ -77,6 +79,10 @@
     return x[63:0];
   endfunction
 
+  function automatic logic [31:0] id_value(int width);
+    return {16'h5043, ID_REVISION, 8'(width)};
+  endfunction
+
   // STATE
 
   typedef struct packed {
@@ -570,21 +576,21 @@
           accepted = 1;
         end
         MSG_FOLLOW_UP: begin
-          if (!stamp_drop(state.f2, state.f1, seq == state.sync_seq, taken, out)) begin
+          if (!stamp_drop(state.f2, state.f1, seq == state.sync_seq, out.consumed, taken, out)) begin
             stamp[0][client] = lo64(u64(message) + u64(correction));
             state.f1 = 1;
             accepted = 1;
           end
         end
         MSG_DELAY_REQ: begin
-          if (!stamp_drop(state.f2, state.f3, seq == state.dreq_seq, taken, out)) begin
+          if (!stamp_drop(state.f2, state.f3, seq == state.dreq_seq, out.consumed, taken, out)) begin
             stamp[2][client] = hardware;
             state.f3 = 1;
             accepted = 1;
           end
         end
         MSG_DELAY_RESP: begin
-          if (!stamp_drop(state.f2, state.f4, seq == state.dreq_seq, taken, out)) begin
+          if (!stamp_drop(state.f2, state.f4, seq == state.dreq_seq, out.consumed, taken, out)) begin
             stamp[3][client] = lo64(u64(message) - u64(correction));
             state.f4 = 1;
             accepted = 1;
@@ -622,11 +628,15 @@
     endfunction
 
     // Stamp drops in the specification's order: no exchange open, flag
-    // already set, then a sequence ID that does not match.
-    function bit stamp_drop(bit open, bit flag, bit match, realtime taken, ref outputs_t out);
+    // already set, then a sequence ID that does not match. A consuming
+    // stamp starts from zero state, so it always finds no exchange open,
+    // and it counts under no drop counter.
+    function bit stamp_drop(bit open, bit flag, bit match, bit consuming, realtime taken, ref outputs_t out);
       if (!open) begin
-        count(CNT_SEQ, taken);
-        out.drop = CNT_SEQ;
+        if (!consuming) begin
+          count(CNT_SEQ, taken);
+          out.drop = CNT_SEQ;
+        end
         return 1;
       end
       if (flag) begin
@@ -1004,7 +1014,7 @@
       logic [31:0] expected;
       int slot = (word - REG_PROFILE0) / 4;
       if (word == REG_ID)
-        expected = 32'h5043_0000 + width;
+        expected = id_value(width);
       else if (word == REG_TABLE_INDEX)
         expected = {22'b0, index_before};
       else if (word == REG_TABLE_DATA)
@@ -1038,7 +1048,7 @@
       bit ambiguous;
       int change;
       if (word == REG_ID) begin
-        expected = 32'h5043_0000 + width;
+        expected = id_value(width);
       end else if (word == REG_TABLE_INDEX) begin
         if (index_uncertain && rdata == {22'b0, index_alternative}) begin
           table_index = index_alternative;
diff -ru a/tb/pce_tb.sv b/tb/pce_tb.sv
--- a/tb/pce_tb.sv
+++ b/tb/pce_tb.sv
@@ -778,10 +778,10 @@
     release_core_reset();
     wait_core_up();
     read_reg(REG_ID, id);
-    if (id[31:16] != 16'h5043 || id[15:0] < 24 || id[15:0] > 40)
+    if (id[31:16] != 16'h5043 || id[7:0] < 24 || id[7:0] > 40)
       fail($sformatf("ID register reads %08h", id));
     else
-      model.width = int'(id[15:0]);
+      model.width = int'(id[7:0]);
   endtask
 
   // SCENARIO HELPERS
@@ -1549,8 +1549,9 @@
     // A second restart lands k edges after the take edge of the Sync that
     // consumes the first. Up to k = 2 it lands by the end of the Sync's S1
     // cycle and both make one restart. From k = 3 it is kept, so the
-    // egress report consumes it and the exchange never completes (k = 4
-    // lands one edge late, because the clear holds port B).
+    // egress report consumes it without a count, the Delay_Resp is the one
+    // sequence drop and the exchange never completes (k = 4 lands one edge
+    // late, because the clear holds port B).
     for (int k = -3; k <= 6; k++) begin
       longint take_edge;
       logic [223:0] records[$];
@@ -1580,7 +1581,7 @@
       end else begin
         require(res_count[700] == results, $sformatf("k = %0d: the kept restart ends the exchange", k));
         require(model.generation[700] == generation + 2, $sformatf("k = %0d: two restarts", k));
-        expect_counter(CNT_SEQ, 2);
+        expect_counter(CNT_SEQ, 1);
         send_exchange(client);
         settle_records();
         require(res_count[700] == results + 1 && last_res[700][156] == 1'b1,
@@ -1657,9 +1658,10 @@
     end
 
     // Stamps of an exchange from before a restart: after the first new
-    // Delay_Req they carry an older ID, and before the new Sync the first
-    // of them consumes the restart. Both are sequence drops, and the new
-    // exchange completes on its own stamps.
+    // Delay_Req they carry an older ID and are sequence drops. Before the
+    // new Sync the first of them consumes the restart without a count and
+    // the other two are sequence drops. The new exchange completes on its
+    // own stamps.
     for (int early = 0; early <= 1; early++) begin
       logic [223:0] stale[$];
       logic [223:0] records[$];
@@ -1690,10 +1692,58 @@
       require(res_count[701] == results + 1 && last_res[701][156] == 1'b1,
               $sformatf("the exchange after the restart completes from zero state (stale stamps %s)",
                         early ? "before the Sync" : "after the Delay_Req"));
-      expect_counter(CNT_SEQ, 3);
+      expect_counter(CNT_SEQ, early ? 2 : 3);
       expect_counter(CNT_MISSED, 0);
     end
 
+    // A restart consumed by each kind of stamp of an open exchange. The
+    // consuming stamp is dropped and counts in RX_RECORDS alone. The
+    // exchange's other stamps then find no exchange open, and a Sync that
+    // closes an exchange without t3 counts a missed interval, as before.
+    // Records go out back to back until RX_RECORDS is read, because the
+    // gaps of spaced records take load records.
+    fill_on = 0;
+    drain();
+    for (int kind = 1; kind <= 3; kind++) begin
+      logic [223:0] records[$];
+      logic [223:0] consuming;
+
+      send(stepped.sync());
+      stepped.stamps(records);
+      settle_records();
+      for (int k = 0; k < COUNTERS; k++)
+        write_reg(REG_COUNTER0 + 4 * k, 0);
+      request_restart(stepped);
+      generation = model.generation[701];
+      results = res_count[701];
+      consuming = records[kind - 1];
+      records.delete(kind - 1);
+      send(consuming);
+      settle_records();
+      expect_request(stepped, 0, $sformatf("after a restart consumed by stamp type %0h", consuming[3:0]));
+      require(model.generation[701] == generation + 1, $sformatf("stamp type %0h consumes the restart", consuming[3:0]));
+      expect_counter(CNT_RX, 1);
+      expect_counter(CNT_SEQ, 0);
+      expect_counter(CNT_DUP, 0);
+      expect_counter(CNT_MISSED, 0);
+
+      foreach (records[i])
+        send(records[i]);
+      settle_records();
+      expect_counter(CNT_RX, 3);
+      expect_counter(CNT_SEQ, 2);
+
+      records = '{stepped.sync(), stepped.follow_up()};
+      send_spaced(records);
+      send_exchange(stepped);
+      settle_records();
+      expect_counter(CNT_MISSED, 1);
+      expect_counter(CNT_SEQ, 2);
+      require(res_count[701] == results + 1 && last_res[701][156] == 1'b1,
+              $sformatf("the exchange after a restart consumed by stamp type %0h completes from zero state",
+                        consuming[3:0]));
+    end
+
     check_descriptor_ids();
     $display("restart: %0d restart requests consumed, %0d descriptors of client 700, %0d transfers from an idle slave timed",
              model.consumptions, watch_log.size(), idle_checked);
@@ -1762,6 +1812,8 @@
     // every register under full load
     fill(100000);
     read_reg(REG_ID, value);
+    if (value[15:8] != ID_REVISION)
+      fail($sformatf("ID register reads %08h, revision %0d, expected revision %0d", value, value[15:8], ID_REVISION));
     for (int k = 0; k < COUNTERS; k++)
       read_reg(REG_COUNTER0 + 4 * k, value);
     write_reg(REG_TABLE_INDEX, 32'hFFFF_FC00 | 32'(201));
