// ----------------------------------------------------------------------------
// tbr_arbiter.v  Soft-buffer bank arbiter and decoder fetch
// ----------------------------------------------------------------------------

module tbr_arbiter #(
  parameter QUEUE_DEPTH = 2
) (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         test_mode,

  // carrier 0 words and subframe done
  input  wire         word0_valid,
  output wire         word0_ready,
  input  wire [16:0]  word0_address,
  input  wire [95:0]  word0_data,
  input  wire         word0_rmw,
  input  wire         done0_valid,
  input  wire [2:0]   done0_process,
  input  wire [12:0]  done0_word_total,
  output wire         start0_enable,

  // carrier 1 words and subframe done
  input  wire         word1_valid,
  output wire         word1_ready,
  input  wire [16:0]  word1_address,
  input  wire [95:0]  word1_data,
  input  wire         word1_rmw,
  input  wire         done1_valid,
  input  wire [2:0]   done1_process,
  input  wire [12:0]  done1_word_total,
  output wire         start1_enable,

  // soft-buffer bank 0
  output wire         sb0_rd_en,
  output wire [15:0]  sb0_rd_addr,
  input  wire [95:0]  sb0_rd_data,
  output wire         sb0_wr_en,
  output wire [15:0]  sb0_wr_addr,
  output wire [95:0]  sb0_wr_data,

  // soft-buffer bank 1
  output wire         sb1_rd_en,
  output wire [15:0]  sb1_rd_addr,
  input  wire [95:0]  sb1_rd_data,
  output wire         sb1_wr_en,
  output wire [15:0]  sb1_wr_addr,
  output wire [95:0]  sb1_wr_data,

  // decoder fetch
  output wire         fetch_valid,
  input  wire         fetch_ready,
  output wire [95:0]  fetch_data,
  output wire         fetch_carrier,
  output wire [2:0]   fetch_process,
  output wire         fetch_first,
  output wire         fetch_last,
  output wire         fetch_flush,
  input  wire         fetch_idle,
  output wire         flushing
);

  // ==========================================================================
  // Word requests into the queues of their bank
  // ==========================================================================

  wire [1:0]   queue_full0;
  wire [1:0]   queue_full1;
  wire [1:0]   word_accept;
  wire [112:0] word_entry0;
  wire [112:0] word_entry1;

  assign word0_ready = word0_address[0] ? !queue_full1[0] : !queue_full0[0];
  assign word1_ready = word1_address[0] ? !queue_full1[1] : !queue_full0[1];
  assign word_accept[0] = word0_valid & word0_ready;
  assign word_accept[1] = word1_valid & word1_ready;
  assign word_entry0 = {word0_rmw, word0_data, word0_address[16:1]};
  assign word_entry1 = {word1_rmw, word1_data, word1_address[16:1]};

  // ==========================================================================
  // Banks
  // ==========================================================================

  wire [1:0]  fetch_want;
  wire [15:0] fetch_next_address;
  wire [15:0] fetch_address;
  wire [1:0]  fetch_grant;
  wire [95:0] read_data0;
  wire [95:0] read_data1;
  wire [1:0]  write_done;
  wire [1:0]  write_carrier;

  tbr_arbiter_bank #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_bank0 (
    .clk                (clk),
    .reset_n            (reset_n),
    .test_mode          (test_mode),
    .push               ({word_accept[1] & !word1_address[0], word_accept[0] & !word0_address[0]}),
    .push_entry0        (word_entry0),
    .push_entry1        (word_entry1),
    .queue_full         (queue_full0),
    .fetch_want         (fetch_want[0]),
    .fetch_next_address (fetch_next_address),
    .fetch_address      (fetch_address),
    .fetch_grant        (fetch_grant[0]),
    .read_data          (read_data0),
    .write_done         (write_done[0]),
    .write_carrier      (write_carrier[0]),
    .sb_rd_en           (sb0_rd_en),
    .sb_rd_addr         (sb0_rd_addr),
    .sb_rd_data         (sb0_rd_data),
    .sb_wr_en           (sb0_wr_en),
    .sb_wr_addr         (sb0_wr_addr),
    .sb_wr_data         (sb0_wr_data)
  );

  tbr_arbiter_bank #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_bank1 (
    .clk                (clk),
    .reset_n            (reset_n),
    .test_mode          (test_mode),
    .push               ({word_accept[1] & word1_address[0], word_accept[0] & word0_address[0]}),
    .push_entry0        (word_entry0),
    .push_entry1        (word_entry1),
    .queue_full         (queue_full1),
    .fetch_want         (fetch_want[1]),
    .fetch_next_address (fetch_next_address),
    .fetch_address      (fetch_address),
    .fetch_grant        (fetch_grant[1]),
    .read_data          (read_data1),
    .write_done         (write_done[1]),
    .write_carrier      (write_carrier[1]),
    .sb_rd_en           (sb1_rd_en),
    .sb_rd_addr         (sb1_rd_addr),
    .sb_rd_data         (sb1_rd_data),
    .sb_wr_en           (sb1_wr_en),
    .sb_wr_addr         (sb1_wr_addr),
    .sb_wr_data         (sb1_wr_data)
  );

  // ==========================================================================
  // Drain trackers and start enables
  // ==========================================================================

  wire [1:0]  job_request;
  wire [1:0]  job_accept;
  wire [2:0]  job_process0;
  wire [12:0] job_word_total0;
  wire [2:0]  job_process1;
  wire [12:0] job_word_total1;

  tbr_arbiter_drain u_drain0 (
    .clk             (clk),
    .reset_n         (reset_n),
    .word_accept     (word_accept[0]),
    .write_done      (write_done & ~write_carrier),
    .done_valid      (done0_valid),
    .done_process    (done0_process),
    .done_word_total (done0_word_total),
    .job_request     (job_request[0]),
    .job_process     (job_process0),
    .job_word_total  (job_word_total0),
    .job_accept      (job_accept[0]),
    .start_enable    (start0_enable)
  );

  tbr_arbiter_drain u_drain1 (
    .clk             (clk),
    .reset_n         (reset_n),
    .word_accept     (word_accept[1]),
    .write_done      (write_done & write_carrier),
    .done_valid      (done1_valid),
    .done_process    (done1_process),
    .done_word_total (done1_word_total),
    .job_request     (job_request[1]),
    .job_process     (job_process1),
    .job_word_total  (job_word_total1),
    .job_accept      (job_accept[1]),
    .start_enable    (start1_enable)
  );

  // ==========================================================================
  // Decoder flush after reset
  // ==========================================================================

  reg fetch_idle_q;
  reg flushing_q;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_idle_q <= 1'b0;
      flushing_q <= 1'b1;
    end else begin
      fetch_idle_q <= fetch_idle;
      flushing_q <= flushing_q & !fetch_idle_q;
    end
  end

  assign fetch_flush = flushing_q;
  assign flushing = flushing_q;

  // ==========================================================================
  // Fetch sequencer and buffer
  // ==========================================================================

  wire [3:0] occupancy;
  wire       priority_next;
  wire       arrive;
  wire       arrive_bank;
  wire [5:0] arrive_tag;

  tbr_arbiter_fetch u_fetch (
    .clk                (clk),
    .reset_n            (reset_n),
    .flushing           (flushing_q),
    .job_request        (job_request),
    .job_process0       (job_process0),
    .job_word_total0    (job_word_total0),
    .job_process1       (job_process1),
    .job_word_total1    (job_word_total1),
    .job_accept         (job_accept),
    .fetch_want         (fetch_want),
    .fetch_next_address (fetch_next_address),
    .fetch_address      (fetch_address),
    .fetch_grant        (fetch_grant),
    .occupancy          (occupancy),
    .arrive             (arrive),
    .arrive_bank        (arrive_bank),
    .arrive_tag         (arrive_tag)
  );

  tbr_arbiter_buffer u_buffer (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .write         (arrive),
    .write_data    (arrive_bank ? read_data1 : read_data0),
    .write_tag     (arrive_tag),
    .occupancy     (occupancy),
    .priority_next (priority_next),
    .fetch_valid   (fetch_valid),
    .fetch_ready   (fetch_ready),
    .fetch_data    (fetch_data),
    .fetch_carrier (fetch_carrier),
    .fetch_process (fetch_process),
    .fetch_first   (fetch_first),
    .fetch_last    (fetch_last)
  );

  // B0 fetch priority, fetch_occupancy_q below 4
  // A0 leaves this register unloaded. The flow places it between the two
  // banks' grants, so that the B0 edit reads the occupancy there and not
  // across the arbiter.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) reg fetch_priority_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      fetch_priority_q <= 1'b1;
    else
      fetch_priority_q <= priority_next;
  end

endmodule
