diff -ru a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -27,7 +27,8 @@
   (its S1 cycle), and then starts from zero state with the next generation
   (0 to 3) and the Delay_Req sequence ID kept. It clears bit 1 of the
   configuration word 3 cycles after it is taken, unless a request written
-  2 cycles after it renews the bit.
+  2 cycles after it renews the bit. A consuming stamp is dropped and
+  counted only in RX_RECORDS (metal revision 1).
 * Its conversion snapshot (phase, anchor and rate, whose rate also sets its
   phase advance) is the client's state as written by records 8 or more
   cycles older. It is zero where that state carries another generation.
@@ -92,9 +93,14 @@
                                restart, a write of 0 leaves a request, and
                                records of another type or a disabled
                                client leave it pending
+restart by a stamp             a Follow_Up, egress report or Delay_Resp
+                               of the open exchange consumes the restart
+                               without a sequence drop, and the stamps and
+                               Syncs after it count as usual
 renewed restart                a request written 2 cycles after the
                                consuming record stays for the next one,
                                and bit 1 reads 0 only after the last clear
+ID                             0x5043_0128 at ``W`` = 40, revision 1
 =============================  ==========================================
 
 Vector files
@@ -190,8 +196,8 @@
   lines before the table writes, so their outputs leave after the writes
   have landed. After the window it restarts once, for the two requests, as
   a one-step client on another port and profile. Its first record, the
-  in-flight Sync's Delay_Resp, consumes the restart and is dropped because
-  no exchange is open. The next Sync's Delay_Req carries on from the old
+  in-flight Sync's Delay_Resp, consumes the restart and is dropped without
+  a count. The next Sync's Delay_Req carries on from the old
   IDs, and an egress report carrying Delay_Req ID 1, from the client's
   first exchange, is then a sequence drop.
 
diff -ru a/model/pce_model.py b/model/pce_model.py
--- a/model/pce_model.py
+++ b/model/pce_model.py
@@ -56,6 +56,7 @@
 }
 PROFILE_BASE = 0x100
 ID_BASE = 0x5043_0000
+REVISION = 1  # metal revision, ID bits [15:8]
 
 FILTER_MAX = (1 << 27) - 1
 BEFORE_STREAM = -(1 << 62)
@@ -293,7 +294,7 @@
         cycle = self.cycle if cycle is None else cycle
         address = wrap(address, 12) & ~3
         if address == ID:
-            return ID_BASE + self.width, False
+            return ID_BASE + (REVISION << 8) + self.width, False
         if address == TABLE_INDEX:
             return self.table_index, False
         if address == TABLE_DATA:
@@ -408,7 +409,8 @@
 
         # a restart keeps only the Delay_Req sequence ID
         state = self.clients[record.client]
-        if self._consume(record.client):
+        consumed = self._consume(record.client)
+        if consumed:
             state = ClientState(generation=(state.generation + 1) % GENERATIONS,
                                 request_sequence=state.request_sequence)
             self.clients[record.client] = state
@@ -416,7 +418,7 @@
 
         if record.kind == SYNC:
             self._sync(record, config, state, snapshot)
-        else:
+        elif not consumed:
             self._stamp(record, config, state, snapshot)
 
         cycles, snapshots = self.history[record.client]
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -218,8 +218,9 @@
         48: Record(DELAY_RESP, 61, 1),
     }
     outputs = run(model, schedule)
+    # the Delay_Resp at cycle 1 consumes client 60's restart and is not counted
     wanted = {"rx_records": 14, "dreq_sent": 2, "results": 1, "type_drops": 1,
-              "disabled_drops": 2, "seq_drops": 3, "dup_drops": 3, "missed_interval": 0}
+              "disabled_drops": 2, "seq_drops": 2, "dup_drops": 3, "missed_interval": 0}
     check("counters", model.counters, wanted)
     check("outputs", [(item.kind, item.index) for item in outputs],
           [(pce.DESCRIPTOR, 4), (pce.DESCRIPTOR, 6), (pce.RESULT, 40)])
@@ -313,6 +314,37 @@
     check("stale Delay_Resp dropped", model.counters["seq_drops"], 1)
 
 
+def check_restart_by_stamp():
+    # a stamp of the open exchange consumes the restart and counts under no
+    # drop counter, and the records after it count as usual
+    stamps = {FOLLOW_UP: Record(FOLLOW_UP, 930, 5, message_time=1 * MS),
+              DELAY_REQ: Record(DELAY_REQ, 930, 1, hardware_time=1 * MS + 20 * US),
+              DELAY_RESP: Record(DELAY_RESP, 930, 1, message_time=1 * MS + 30 * US)}
+    for kind, consuming in stamps.items():
+        model = pce.PceModel()
+        start(model, 930, port=6)
+        later = [record for other, record in stamps.items() if other != kind]
+        schedule = {
+            0: Record(SYNC, 930, 5, hardware_time=1 * MS),
+            20: consuming,
+            30: later[0],
+            40: later[1],
+            50: Record(SYNC, 930, 6, hardware_time=2 * MS),
+            60: Record(SYNC, 930, 7, hardware_time=3 * MS),
+        }
+        hooks = {10: lambda: start(model, 930, port=6, cycle=20)}
+        run(model, schedule, hooks)
+        wanted = {"rx_records": 6, "dreq_sent": 3, "results": 0, "type_drops": 0,
+                  "disabled_drops": 0, "seq_drops": 2, "dup_drops": 0, "missed_interval": 1}
+        check(f"counters, restart consumed by type {kind:x}", model.counters, wanted)
+        check(f"generation, restart consumed by type {kind:x}", model.clients[930].generation, 2)
+        check(f"request cleared by type {kind:x}", model.read(pce.TABLE_DATA, 25)[0] >> 1 & 1, 0)
+
+
+def check_id():
+    check("ID at W = 40", pce.PceModel(40).read(pce.ID), (0x5043_0128, False))
+
+
 def check_restart_requests():
     # two requests with no record between are one restart, a write with bit 1
     # clear leaves a request, and records that do not take the client's
@@ -386,8 +418,10 @@
     check_servo_limits,
     check_elapsed_saturation,
     check_restart,
+    check_restart_by_stamp,
     check_restart_requests,
     check_restart_renewed,
+    check_id,
 ]
 
 
