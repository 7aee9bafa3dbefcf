# ----------------------------------------------------------------------------
# b0_rtl.patch  B0 fetch-first grant and feedback format select
# ----------------------------------------------------------------------------

--- a/rtl/tbr_arbiter.v
+++ b/rtl/tbr_arbiter.v
@@ -89,6 +89,7 @@
   wire [95:0] read_data1;
   wire [1:0]  write_done;
   wire [1:0]  write_carrier;
+  (* keep *) reg fetch_priority_q;
 
   tbr_arbiter_bank #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_bank0 (
     .clk                (clk),
@@ -99,6 +100,7 @@
     .push_entry1        (word_entry1),
     .queue_full         (queue_full0),
     .fetch_want         (fetch_want[0]),
+    .fetch_priority     (fetch_priority_q),
     .fetch_next_address (fetch_next_address),
     .fetch_address      (fetch_address),
     .fetch_grant        (fetch_grant[0]),
@@ -122,6 +124,7 @@
     .push_entry1        (word_entry1),
     .queue_full         (queue_full1),
     .fetch_want         (fetch_want[1]),
+    .fetch_priority     (fetch_priority_q),
     .fetch_next_address (fetch_next_address),
     .fetch_address      (fetch_address),
     .fetch_grant        (fetch_grant[1]),
@@ -246,12 +249,8 @@
   );
 
   // B0 fetch priority, fetch_occupancy_q below 4
-  // A0 leaves this register unloaded. The flow places it between the two
-  // banks' grants, so that the B0 edit reads the occupancy there and not
-  // across the arbiter.
-  /* verilator lint_off UNUSEDSIGNAL */
-  (* keep *) reg fetch_priority_q;
-  /* verilator lint_on UNUSEDSIGNAL */
+  // The flow places this register between the two banks' grants, so that
+  // each grant reads the occupancy there and not across the arbiter.
 
   always @(posedge clk or negedge reset_n) begin
     if (!reset_n)
--- a/rtl/tbr_arbiter_bank.v
+++ b/rtl/tbr_arbiter_bank.v
@@ -17,6 +17,7 @@
 
   // fetch reads
   input  wire         fetch_want,
+  input  wire         fetch_priority,
   input  wire [15:0]  fetch_next_address,
   input  wire [15:0]  fetch_address,
   output wire         fetch_grant,
@@ -88,10 +89,10 @@
   wire         grant_valid;
   wire [15:0]  grant_address;
 
-  // rr_state_q high: the fetch wins the next contested cycle. The request and
-  // state registers keep their names because the B0 metal edit of this grant
-  // adds a fetch_occupancy_q term to grant_fetch.
-  assign grant_fetch = fetch_req_q & (!comb_req_q | rr_state_q);
+  // rr_state_q high: the fetch wins the next contested cycle. B0 also gives
+  // it every contested cycle while the fetch buffer holds fewer than four
+  // entries (fetch_priority).
+  assign grant_fetch = fetch_req_q & (!comb_req_q | rr_state_q | fetch_priority);
   assign grant_comb = comb_req_q & !grant_fetch;
 
   assign comb_entry = comb_carrier_q ? head_entry[1] : head_entry[0];
--- a/rtl/tbr_dpcch.v
+++ b/rtl/tbr_dpcch.v
@@ -97,10 +97,8 @@
   wire head_sched0 = record_sched0_entry[record_read_pointer];
   wire head_sched1 = record_sched1_entry[record_read_pointer];
 
-  // Kept for the B0 edit, which widens dual_format with it
-  /* verilator lint_off UNUSEDSIGNAL */
+  // Kept by name for the B0 format select
   (* keep *) wire head_secondary_active = record_secondary_active[record_read_pointer];
-  /* verilator lint_on UNUSEDSIGNAL */
 
   assign record_full = record_count[2];
 
@@ -196,15 +194,15 @@
   // Format select
   // --------------------------------------------------------------------------
 
-  // B0 decision point. The metal edit adds head_secondary_active to the
-  // input of this register, which sees the head a cycle before it is composed.
+  // B0 sends the dual format only while the head record's snapshot is
+  // active. The register sees the head a cycle before it is composed.
   reg dual_format;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       dual_format <= 1'b0;
     else
-      dual_format <= secondary_enable;
+      dual_format <= secondary_enable & head_secondary_active;
   end
 
   // --------------------------------------------------------------------------
