# ----------------------------------------------------------------------------
# b0_tb.patch  B0 grant monitor and directed edge test
# ----------------------------------------------------------------------------

--- a/tb/erbach_tbr_tb.sv
+++ b/tb/erbach_tbr_tb.sv
@@ -436,6 +436,8 @@
   bit    measure_workload = 1'b0;
   bit    measure_feedback = 1'b0;
   bit    rule_b0 = 1'b0;
+  bit    check_grants = 1'b0;
+  bit    check_orders = 1'b0;
 
   task automatic setup_test();
     case (test_name)
@@ -485,6 +487,19 @@
         run_cases.push_back("saturation");
         run_cases.push_back("feedback");
       end
+      "b0_edges": begin
+        // The fetch buffer fills and drains around four entries while both
+        // carriers combine a peak-size retransmission. The decoder answers
+        // late, so every order arrives before the feedback of the record
+        // ahead of it.
+        check_grants        = 1'b1;
+        check_orders        = 1'b1;
+        fetch_ready_percent = 70;
+        decoder_delay_low   = 150;
+        decoder_delay_high  = 200;
+        run_cases.push_back("workload");
+        run_cases.push_back("activation");
+      end
       default: begin
         bench_error($sformatf("unknown test %s", test_name));
         finish_run();
@@ -528,6 +543,7 @@
   int               checked_mac = 0;
   int               checked_fb = 0;
   int               checked_registers = 0;
+  int               fetch_jobs_expected = 0;
 
   task automatic read_case_file(input string name);
     int    fd;
@@ -838,6 +854,8 @@
       end
     end
 
+    fetch_jobs_expected += fetch_block_expect[0].size() + fetch_block_expect[1].size();
+
     $display("NOTE case %s: %0d records, %0d+%0d decoder blocks, %0d+%0d fetch blocks, %0d+%0d MAC beats, %0d feedback words",
              name, record_count, phase_dec_blocks[0].size(), phase_dec_blocks[1].size(),
              fetch_block_expect[0].size(), fetch_block_expect[1].size(), mac_expect[0].size(),
@@ -1791,6 +1809,181 @@
   end
 
   // ==========================================================================
+  // Fetch grant monitor
+  // ==========================================================================
+
+  // The fetch sequencer's request of each bank is rebuilt from the ports,
+  // from the first read of a fetch job on. A grant shows as sb_rd_en in the
+  // next cycle, the word enters the fetch buffer four cycles after its grant,
+  // and the buffer passes a word to the port registers whenever they are
+  // empty or taken. A rebuilt request must be answered by a read on its bank
+  // in the next cycle, and every fetch read must have had one.
+  //
+  // A job is taken to start at a read of word 0 of the next expected fetch
+  // block once the demapper has delivered that record. A case whose
+  // combining reads word 0 after the last demapper beat would start a false
+  // job, so the number of jobs must equal the number of fetch blocks.
+  bit     grant_job_active = 1'b0;
+  logic   grant_job_carrier;
+  logic [2:0] grant_job_process;
+  int     grant_job_words;
+  int     grant_job_offset;
+  longint grant_job_start;
+  int     grant_occupancy = 0;
+  int     grant_in_flight = 0;
+  bit     grant_request [2] = '{1'b0, 1'b0};
+  bit     grant_history [$];
+  logic   grant_fetch_valid = 1'b0;
+  logic   grant_fetch_ready = 1'b0;
+  int     dmp_done_record [2] = '{-1, -1};
+  int     fetch_wins [2][9];
+  int     comb_wins [2][9];
+  int     fetch_jobs_seen = 0;
+
+  function automatic void grant_monitor_reset();
+    grant_job_active  = 1'b0;
+    grant_occupancy   = 0;
+    grant_in_flight   = 0;
+    grant_request     = '{1'b0, 1'b0};
+    grant_fetch_valid = 1'b0;
+    grant_fetch_ready = 1'b0;
+    dmp_done_record   = '{-1, -1};
+    grant_history.delete();
+    repeat (4)
+      grant_history.push_back(1'b0);
+  endfunction
+
+  initial begin
+    grant_monitor_reset();
+    foreach (fetch_wins[b, k]) begin
+      fetch_wins[b][k] = 0;
+      comb_wins[b][k]  = 0;
+    end
+  end
+
+  always @(posedge clk) begin
+    bit   granted;
+    int   granted_bank;
+    bit   started;
+    bit   arrive;
+    bit   load;
+    bit   credit;
+    int   offset_next;
+
+    for (int c = 0; c < 2; c++)
+      if (dmp_valid[c] && dmp_ready[c] && dmp_last[c])
+        dmp_done_record[c] = dmp_record[c];
+
+    if (core_in_reset || !check_grants)
+      grant_monitor_reset();
+    else begin
+      // fetch read of the cycle that just ended, granted the cycle before
+      granted      = 1'b0;
+      granted_bank = 0;
+      started      = 1'b0;
+      for (int b = 0; b < 2; b++) begin
+        logic        carrier;
+        logic [2:0]  process;
+        int          offset;
+        if (!sb_rd_en[b])
+          continue;
+        carrier = sb_rd_addr[b][15];
+        process = sb_rd_addr[b][14:12];
+        offset  = 2 * int'(sb_rd_addr[b][11:0]) + b;
+        if (grant_job_active) begin
+          if (carrier == grant_job_carrier && process == grant_job_process && offset == grant_job_offset) begin
+            granted      = 1'b1;
+            granted_bank = b;
+          end
+        end
+        else if (offset == 0 && fetch_block_expect[carrier].size() != 0 &&
+                 fetch_block_expect[carrier][0].process == process &&
+                 fetch_block_expect[carrier][0].record <= dmp_done_record[carrier]) begin
+          grant_job_active  = 1'b1;
+          grant_job_carrier = carrier;
+          grant_job_process = process;
+          grant_job_words   = fetch_block_expect[carrier][0].words;
+          grant_job_offset  = 0;
+          grant_job_start   = cycle;
+          granted           = 1'b1;
+          granted_bank      = b;
+          started           = 1'b1;
+          fetch_jobs_seen++;
+        end
+      end
+
+      // answer to the requests of the cycle before
+      for (int b = 0; b < 2; b++)
+        if (grant_request[b]) begin
+          if (!sb_rd_en[b])
+            bench_error($sformatf("grant monitor: fetch request on bank %0d at occupancy %0d has no read",
+                                  b, grant_occupancy));
+          else if (granted && granted_bank == b)
+            fetch_wins[b][grant_occupancy]++;
+          else begin
+            comb_wins[b][grant_occupancy]++;
+            if (rule_b0 && grant_occupancy < 4)
+              bench_error($sformatf("B0 grant: bank %0d read for combining over a fetch request at occupancy %0d",
+                                    b, grant_occupancy));
+          end
+        end
+      if (granted && !started && !grant_request[granted_bank])
+        bench_error($sformatf("grant monitor: fetch read of offset %0d on bank %0d without a request",
+                              grant_job_offset, granted_bank));
+
+      // request of the cycle that just ended, from the state of the one before
+      offset_next = grant_job_offset + granted;
+      credit      = grant_occupancy + grant_in_flight + granted < 8;
+      if (granted && grant_job_offset == grant_job_words - 1) begin
+        grant_job_active = 1'b0;
+        if (grant_job_words > 1000)
+          $display("NOTE fetch of carrier %0d process %0d: %0d reads in %0d cycles", grant_job_carrier,
+                   grant_job_process, grant_job_words, cycle - grant_job_start + 1);
+      end
+      grant_request[0] = grant_job_active && credit && offset_next % 2 == 0;
+      grant_request[1] = grant_job_active && credit && offset_next % 2 == 1;
+      grant_job_offset = offset_next;
+
+      // buffer and reads in flight
+      arrive = grant_history.pop_front();
+      load   = (!grant_fetch_valid || grant_fetch_ready) && grant_occupancy != 0;
+      grant_occupancy = grant_occupancy + arrive - load;
+      grant_in_flight = grant_in_flight + granted - arrive;
+      grant_history.push_back(granted);
+      grant_fetch_valid = fetch_valid;
+      grant_fetch_ready = fetch_ready;
+      if (grant_occupancy < 0 || grant_occupancy > 8 || grant_in_flight < 0)
+        bench_error($sformatf("grant monitor: occupancy %0d with %0d reads in flight", grant_occupancy,
+                              grant_in_flight));
+    end
+  end
+
+  // Each bank must grant a fetch request at three and at four entries, and
+  // give one to combining at four, so that both sides of the threshold are
+  // used.
+  task automatic report_grants();
+    for (int b = 0; b < 2; b++) begin
+      string fetch_line;
+      string comb_line;
+      fetch_line = "";
+      comb_line  = "";
+      for (int k = 0; k <= 8; k++) begin
+        fetch_line = {fetch_line, $sformatf(" %0d", fetch_wins[b][k])};
+        comb_line  = {comb_line, $sformatf(" %0d", comb_wins[b][k])};
+      end
+      $display("NOTE bank %0d fetch requests at occupancy 0 to 8, granted to the fetch:%s", b, fetch_line);
+      $display("NOTE bank %0d fetch requests at occupancy 0 to 8, granted to combining:%s", b, comb_line);
+      if (fetch_wins[b][3] == 0 || fetch_wins[b][4] == 0 || comb_wins[b][4] == 0)
+        bench_error($sformatf("grant monitor: bank %0d saw %0d fetch grants at three entries, %0d at four and %0d combining grants at four",
+                              b, fetch_wins[b][3], fetch_wins[b][4], comb_wins[b][4]));
+    end
+    $display("NOTE grant monitor followed %0d fetch jobs", fetch_jobs_seen);
+    if (fetch_jobs_seen != fetch_jobs_expected)
+      bench_error($sformatf("grant monitor: %0d fetch jobs followed, the cases hold %0d fetch blocks",
+                            fetch_jobs_seen, fetch_jobs_expected));
+  endtask
+
+  // ==========================================================================
   // Sequencing
   // ==========================================================================
 
@@ -2211,6 +2404,16 @@
       write_config(k);
       mac_hold_active = control.mac_hold;
       pulse_ce(k);
+      if (check_orders && (scch_queue[k][0].order_valid || scch_queue[k][1].order_valid)) begin
+        bit waiting;
+        waiting = 1'b0;
+        foreach (fb_expect_record[i])
+          if (fb_expect_record[i] == k - 1)
+            waiting = 1'b1;
+        if (!waiting)
+          bench_error($sformatf("case %s: the order of record %0d came after the feedback of record %0d",
+                                case_name, k, k - 1));
+      end
       present_record(k);
 
       if (control.core_reset == 2'd2) begin
@@ -2324,6 +2527,8 @@
 
     if (measure_workload)
       print_workload_figures();
+    if (check_grants)
+      report_grants();
     if (measure_feedback) begin
       if (feedback_latency_count == 0)
         bench_error("feedback: no latency could be measured");
