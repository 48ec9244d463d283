--- a/tb/pfs_tb.sv
+++ b/tb/pfs_tb.sv
@@ -710,6 +710,8 @@
   logic [31:0] in_flight_shadow = '0;
   bit         slot_live [SLOTS];
   bit         slot_held [SLOTS];
+  bit         slot_again [SLOTS];
+  bit         slot_second [SLOTS];
   int         slot_key [SLOTS];
   int         slot_number [SLOTS];
   logic [7:0] slot_vmid [SLOTS];
@@ -755,6 +757,8 @@
       key_outstanding[slot_key[slot]]--;
       // a lookup may still join a slot answered a few cycles after its operation was taken
       key_answered[slot_key[slot]] = cycle + 4;
+      // the late change requests the page again on the same slot after a first invalid answer
+      slot_again[slot] = status == 3'd1 && !slot_second[slot];
     end else begin
       dropped_count++;
       if (in_flight_shadow[slot] && !slot_live[slot] && slot_vmid[slot] == vmid) in_flight_shadow[slot] = 1'b0;
@@ -806,15 +810,18 @@
           slot_number[slot] = key_requests[index];
           key_requests[index]++;
           key_outstanding[index]++;
-          slot_held[slot] = key_latency[index] == HOLD;
+          slot_second[slot] = slot_again[slot];
+          slot_again[slot] = 1'b0;
+          slot_held[slot] = key_latency[index] == HOLD && !slot_second[slot];
           if (!slot_held[slot]) begin
             answer_t answer;
             answer.slot = slot;
             answer.key = index;
             answer.number = slot_number[slot];
             answer.vmid = slot_vmid[slot];
-            answer.due = cycle + (key_latency[index] != 0 ? key_latency[index]
-                                                           : random_range(latency_low, latency_high));
+            // a second request is answered after the shortest answer time of the run
+            answer.due = cycle + (slot_second[slot] ? latency_low : key_latency[index] != 0 ? key_latency[index]
+                                                                  : random_range(latency_low, latency_high));
             answers.push_back(answer);
           end
         end
@@ -1136,6 +1143,7 @@
       end
       slot_live[slot] = 1'b0;
       slot_held[slot] = 1'b0;
+      slot_again[slot] = 1'b0;
     end
     answers.delete();
     if (both) in_flight_shadow = '0;
@@ -1654,6 +1662,8 @@
     for (int slot = 0; slot < SLOTS; slot++) begin
       slot_live[slot] = 1'b0;
       slot_held[slot] = 1'b0;
+      slot_again[slot] = 1'b0;
+      slot_second[slot] = 1'b0;
       slot_key[slot] = 0;
       slot_number[slot] = 0;
       slot_vmid[slot] = '0;
