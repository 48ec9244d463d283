--- a/rtl/pfs_page_table.sv
+++ b/rtl/pfs_page_table.sv
@@ -206,9 +206,10 @@
 
   // at L = 1 the compare with every slot is registered a cycle ahead from the
   // key stage and kept in step with the slot keys that the lookup writes. a
-  // retried lane stalled for want of a free slot and nothing has been
-  // committed since, so it matches no usable slot, and the register, which
-  // follows the stage, is masked in a retry.
+  // retried lane stalled for want of a free slot, or in the cycle after a
+  // first invalid answer, and nothing has been committed since, so it matches
+  // no usable slot, and the register, which follows the stage, is masked in a
+  // retry.
   logic [SLOTS-1:0] key_write;
 
   always_comb begin
@@ -326,7 +327,11 @@
     gained = used & ~seen_now;
   end
 
-  assign lookup_stall = |(fresh_count & ~free_enough);
+  // a lane that takes a new slot waits one cycle after a first invalid answer, so that the slot queued again
+  // reaches the request unit alone on the fresh-slot port in the next cycle
+  logic again_valid;
+
+  assign lookup_stall = |(fresh_count & ~free_enough) | (again_valid & fresh_count[0]);
 
   // slot per lane and waiter pushes
   always_comb begin
@@ -353,17 +358,23 @@
   logic [SLOTS-1:0] rsp_slot;
   logic [SLOTS-1:0] rsp_clear;
   logic [SLOTS-1:0] rsp_answer;
+  logic [SLOTS-1:0] rsp_again;
   logic             rsp_accept;
+  logic             rsp_final;
 
+  // the status register holds invalid while a slot's second request is queued or outstanding, so only the first
+  // invalid answer of a slot use queues the slot again
   always_comb begin
     for (int s = 0; s < SLOTS; s++) begin
       rsp_slot[s] = response_valid & (response_slot == 5'(s));
       rsp_clear[s] = rsp_slot[s] & in_flight[s] & (key[s][KEY_VMID_LSB +: 8] == response_vmid);
       rsp_answer[s] = rsp_clear[s] & (state[s] == SLOT_REQUESTED);
+      rsp_again[s] = rsp_answer[s] & (response_status == STATUS_INVALID) & (status[s][bank[s]] != STATUS_INVALID);
     end
   end
 
   assign rsp_accept = |rsp_answer;
+  assign rsp_final = |(rsp_answer & ~rsp_again);
 
   // an orphan left by a core reset is cleared only by the answer that carries its vmid, so a stray answer cannot
   // free the slot while the real one is still on its way
@@ -376,7 +387,7 @@
       waiter_read_valid <= 1'b0;
       response_dropped <= 1'b0;
     end else begin
-      waiter_read_valid <= rsp_accept;
+      waiter_read_valid <= rsp_final;
       response_dropped <= response_valid & ~rsp_accept;
     end
   end
@@ -395,7 +406,7 @@
         state_next[s] = SLOT_REQUESTED;
       end
       if (rsp_answer[s]) begin
-        state_next[s] = SLOT_ANSWERED;
+        state_next[s] = rsp_again[s] ? SLOT_QUEUED : SLOT_ANSWERED;
       end
       if ((state[s] == SLOT_ANSWERED && !held[s]) || retire[s]) begin
         state_next[s] = SLOT_FREE;
@@ -478,9 +489,9 @@
   end
 
   // keys and status
-  // the key of a free or retiring slot is never compared again, so the key is
-  // loaded whether or not the lookup fires, which keeps the late fire off these
-  // flops
+  // the key of a free or retiring slot and the status of its next bank are never
+  // read again, so both are loaded whether or not the lookup fires, which keeps
+  // the late fire off these flops
   always_ff @(posedge clk) begin
     for (int s = 0; s < SLOTS; s++) begin
       for (int k = 0; k < L; k++) begin
@@ -490,23 +501,58 @@
       end
       if (rsp_answer[s]) begin
         status[s][bank[s]] <= response_status;
+      end else if (key_write[s]) begin
+        status[s][bank_next[s]] <= STATUS_SUCCESS;
       end
     end
   end
 
+  // second request
+  // the slot queued again is named on the fresh-slot port two cycles after its answer, in a cycle in which the
+  // stall above keeps the lookup from naming a slot there
+  logic [SLOTS-1:0]    again_slot;
+  logic [KEY_BITS-1:0] again_key;
+  logic                again_offer;
+  logic [SLOTS-1:0]    again_offer_slot;
+  logic [KEY_BITS-1:0] again_offer_key;
+
+  always_comb begin
+    again_key = '0;
+    for (int s = 0; s < SLOTS; s++) begin
+      again_key = again_key | ({KEY_BITS{again_slot[s]}} & key[s]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      again_valid <= 1'b0;
+      again_offer <= 1'b0;
+    end else begin
+      again_valid <= |rsp_again;
+      again_offer <= again_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    again_slot <= rsp_again;
+    again_offer_slot <= again_slot;
+    again_offer_key <= again_key;
+  end
+
   // outputs
-  // a queued slot is one held queued or one taken by the last lookup if it fired
+  // a queued slot is one held queued or one taken by the last lookup if it fired. a slot queued again is held
+  // queued from the cycle after its answer, and the request unit learns of it two cycles after the answer.
   always_comb begin
     for (int s = 0; s < SLOTS; s++) begin
-      queued_held[s] = state_held[s] == SLOT_QUEUED;
+      queued_held[s] = (state_held[s] == SLOT_QUEUED) & ~(again_valid & again_slot[s]) & ~(again_offer & again_offer_slot[s]);
     end
   end
 
   // at L = 1 a fire that queues a slot takes the rank-0 slot, so the rank register alone names it, and the key
   // registered beside it is the key that the slot was given
-  assign queued_fresh = (L == 1) ? fired_rank[0] : fired_taken;
-  assign queued_fresh_valid = fired_queued;
-  assign queued_fresh_key = fired_key;
+  assign queued_fresh = again_offer ? again_offer_slot : ((L == 1) ? fired_rank[0] : fired_taken);
+  assign queued_fresh_valid = fired_queued | again_offer;
+  assign queued_fresh_key = again_offer ? again_offer_key : fired_key;
 
   assign slot_keys = key;
   assign slot_status = status;
@@ -565,7 +611,8 @@
     a_held_count: assert property (@(posedge clk) disable iff (reset_pending) held[s] == (refs[s][bank[s]] != '0) && other_held[s] == (refs[s][~bank[s]] != '0));
   end
 
-  a_unfired_unused: assert property (@(posedge clk) disable iff (reset_pending) !(L == 1 && !fired) || (fired_used == '0));
+  // a lookup held for a cycle after a first invalid answer is registered with the slot it would have taken
+  a_unfired_unused: assert property (@(posedge clk) disable iff (reset_pending) !(L == 1 && !fired && !again_offer) || (fired_used == '0));
   a_move_unretried: assert property (@(posedge clk) disable iff (reset_pending) !(lookup_move) || (!lookup_retry));
   a_fire_unstalled: assert property (@(posedge clk) disable iff (reset_pending) !(lookup_fire) || (!lookup_stall));
   a_fired_queued: assert property (@(posedge clk) disable iff (reset_pending) fired_queued == (fired && fired_taken != '0));
@@ -573,9 +620,11 @@
 
   for (genvar s = 0; s < SLOTS; s++) begin : g_pick_check
     a_pick_queued: assert property (@(posedge clk) disable iff (reset_pending) !(request_pick[s]) || (state[s] == SLOT_QUEUED));
-    a_queued_split: assert property (@(posedge clk) disable iff (reset_pending) (state[s] == SLOT_QUEUED) == (queued_held[s] || (queued_fresh_valid && queued_fresh[s])));
+    a_queued_split: assert property (@(posedge clk) disable iff (reset_pending) (state[s] == SLOT_QUEUED) == (queued_held[s] || (queued_fresh_valid && queued_fresh[s]) || (again_valid && again_slot[s])));
   end
 
+  a_again_alone: assert property (@(posedge clk) disable iff (reset_pending) !(again_offer) || (!fired_queued && $onehot(again_offer_slot)));
+
   a_pick_one: assert property (@(posedge clk) disable iff (reset_pending) $countones(request_pick) <= 1);
 
 endmodule
