// ----------------------------------------------------------------------------
// tbr_param.v  HS-SCCH decode, HARQ state and parameter lookup
// ----------------------------------------------------------------------------

module tbr_param (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  input  wire        scch_valid_q,
  input  wire        scch_sched,
  input  wire [2:0]  scch_process,
  input  wire [2:0]  scch_rv,
  input  wire        scch_ndi,
  input  wire        scch_order_valid,
  input  wire [2:0]  scch_order_type,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [2:0]  scch_order,
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire        record_full,
  output reg         record_valid,
  output reg         record_sched,
  output reg         order_valid,
  output reg         order_activate,

  output reg         job_valid,
  input  wire        job_ready,
  output reg         job_new_data,
  output reg  [2:0]  job_process,
  output wire [15:0] job_n_sys,
  output wire [15:0] job_n_par,
  output wire [15:0] job_nt_sys,
  output wire [15:0] job_nt_p1,
  output wire [15:0] job_nt_p2,
  output wire        job_s,
  output wire [1:0]  job_r,
  output wire [1:0]  job_rmax_log2,
  output wire [2:0]  job_n_row,
  output wire [14:0] job_n_col,

  output reg         block_valid,
  output wire [2:0]  block_process,
  output wire [15:0] block_tb_size,
  output wire [3:0]  block_fillers,

  input  wire        access_request,
  input  wire        access_write,
  input  wire [7:0]  access_address,
  input  wire [31:0] access_write_data,
  output reg         access_acknowledge,
  output reg  [31:0] access_read_data
);

  // --------------------------------------------------------------------------
  // HS-SCCH port registers
  // --------------------------------------------------------------------------

  reg       scch_sched_q;
  reg [2:0] scch_process_q;
  reg [2:0] scch_rv_q;
  reg       scch_ndi_q;
  reg       scch_order_valid_q;
  reg [2:0] scch_order_type_q;
  reg       scch_order_q;

  // scch_valid_q comes registered from the top, where both carriers share it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scch_order_valid_q <= 1'b0;
    else
      scch_order_valid_q <= scch_order_valid;
  end

  always @(posedge clk) begin
    scch_sched_q      <= scch_sched;
    scch_process_q    <= scch_process;
    scch_rv_q         <= scch_rv;
    scch_ndi_q        <= scch_ndi;
    scch_order_type_q <= scch_order_type;
    scch_order_q      <= scch_order[0];
  end

  // --------------------------------------------------------------------------
  // Record acceptance and HARQ process state
  // --------------------------------------------------------------------------

  reg  [7:0] process_valid;
  reg  [7:0] process_ndi;
  reg  [2:0] pending_count;

  wire pending_full    = pending_count[2];
  wire record_accept   = scch_valid_q & ~record_full;

  // A carrier whose job queue is full is answered as not scheduled, so that
  // records, jobs and verdicts stay paired.
  wire job_accept      = record_accept & scch_sched_q & ~pending_full;
  wire stored_valid    = process_valid[scch_process_q];
  wire stored_ndi      = process_ndi[scch_process_q];
  wire record_new_data = ~stored_valid | (stored_ndi != scch_ndi_q);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid   <= 1'b0;
      record_sched   <= 1'b0;
      order_valid    <= 1'b0;
      order_activate <= 1'b0;
      process_valid  <= 8'd0;
      process_ndi    <= 8'd0;
    end else begin
      record_valid   <= record_accept;
      record_sched   <= job_accept;
      // Secondary cell activation order (x_odt 001) carries its state in x_ord bit 0
      order_valid    <= scch_valid_q & scch_order_valid_q & (scch_order_type_q == 3'b001);
      order_activate <= scch_order_q;
      if (job_accept) begin
        process_valid[scch_process_q] <= 1'b1;
        process_ndi[scch_process_q]   <= scch_ndi_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pending job queue
  // --------------------------------------------------------------------------

  reg  [6:0] pending_entry [0:3];
  reg  [1:0] pending_write_pointer;
  reg  [1:0] pending_read_pointer;

  wire       lookup_start;
  wire [6:0] pending_head = pending_entry[pending_read_pointer];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_write_pointer <= 2'd0;
      pending_read_pointer  <= 2'd0;
      pending_count         <= 3'd0;
    end else begin
      if (job_accept)
        pending_write_pointer <= pending_write_pointer + 2'd1;
      if (lookup_start)
        pending_read_pointer <= pending_read_pointer + 2'd1;
      if (job_accept & ~lookup_start)
        pending_count <= pending_count + 3'd1;
      else if (~job_accept & lookup_start)
        pending_count <= pending_count - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (job_accept)
      pending_entry[pending_write_pointer] <= {scch_process_q, scch_rv_q, record_new_data};
  end

  // --------------------------------------------------------------------------
  // Lookup sequencer
  // --------------------------------------------------------------------------

  reg       lookup_busy;
  reg       lookup_issuing;
  reg [1:0] lookup_word;
  reg [2:0] lookup_rv;
  reg       read_stage1;
  reg       read_stage2;
  reg       read_stage3;
  reg       last_stage1;
  reg       last_stage2;
  reg       last_stage3;

  assign lookup_start = ~lookup_busy & ~job_valid & (pending_count != 3'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_busy    <= 1'b0;
      lookup_issuing <= 1'b0;
      lookup_word    <= 2'd0;
      read_stage1    <= 1'b0;
      read_stage2    <= 1'b0;
      read_stage3    <= 1'b0;
      last_stage1    <= 1'b0;
      last_stage2    <= 1'b0;
      last_stage3    <= 1'b0;
      job_valid      <= 1'b0;
      block_valid    <= 1'b0;
    end else begin
      if (lookup_start) begin
        lookup_busy    <= 1'b1;
        lookup_issuing <= 1'b1;
        lookup_word    <= 2'd0;
      end else if (lookup_issuing) begin
        lookup_word <= lookup_word + 2'd1;
        if (lookup_word == 2'd3)
          lookup_issuing <= 1'b0;
      end

      read_stage1 <= lookup_issuing;
      read_stage2 <= read_stage1;
      read_stage3 <= read_stage2;
      last_stage1 <= lookup_issuing & (lookup_word == 2'd3);
      last_stage2 <= last_stage1;
      last_stage3 <= last_stage2;

      block_valid <= last_stage3;
      if (last_stage3) begin
        lookup_busy <= 1'b0;
        job_valid   <= 1'b1;
      end else if (job_ready) begin
        job_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (lookup_start) begin
      job_process  <= pending_head[6:4];
      lookup_rv    <= pending_head[3:1];
      job_new_data <= pending_head[0];
    end
  end

  // --------------------------------------------------------------------------
  // Firmware access, served in cycles that the lookup leaves free
  // --------------------------------------------------------------------------

  reg  access_busy;
  reg  access_stage1;
  reg  access_stage2;
  reg  access_stage3;

  wire access_issue = access_request & ~access_busy & ~access_acknowledge & ~lookup_issuing;

  // The access ends when its request falls. A request withdrawn before the
  // acknowledge (AXI reset) thus ends it without one.
  wire access_release = access_busy & ~access_request;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_busy        <= 1'b0;
      access_stage1      <= 1'b0;
      access_stage2      <= 1'b0;
      access_stage3      <= 1'b0;
      access_acknowledge <= 1'b0;
    end else begin
      if (access_issue)
        access_busy <= 1'b1;
      else if (access_release)
        access_busy <= 1'b0;

      access_stage1 <= access_issue;
      access_stage2 <= access_stage1 & ~access_release;
      access_stage3 <= access_stage2 & ~access_release;

      // Held until the request falls, so the slower clock always sees it
      if (access_stage3 & access_request)
        access_acknowledge <= 1'b1;
      else if (~access_request)
        access_acknowledge <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Parameter SRAM
  // --------------------------------------------------------------------------

  reg        sram_enable_q;
  reg        sram_write_q;
  reg  [7:0] sram_address_q;
  reg  [31:0] read_data_q;
  wire [31:0] sram_read_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable_q <= 1'b0;
      sram_write_q  <= 1'b0;
    end else begin
      sram_enable_q <= lookup_issuing | access_issue;
      sram_write_q  <= ~lookup_issuing & access_issue & access_write;
    end
  end

  always @(posedge clk) begin
    if (lookup_issuing)
      sram_address_q <= {job_process, lookup_rv, lookup_word};
    else if (access_issue)
      sram_address_q <= access_address;
  end

  // Write data comes straight from the AXI hold register, which is stable
  // while the request is high. The write enable also needs the live request,
  // so that a request withdrawn by an AXI reset writes nothing.
  tbr_sram_256x32 sram (
    .clk        (clk),
    .enable     (sram_enable_q),
    .write      (sram_write_q & access_request),
    .address    (sram_address_q),
    .write_data (access_write_data),
    .read_data  (sram_read_data)
  );

  always @(posedge clk) begin
    read_data_q <= sram_read_data;
  end

  // --------------------------------------------------------------------------
  // Job words, shifted in one per lookup read
  // --------------------------------------------------------------------------

  wire        job_clk;
  reg  [31:0] job_word0;
  reg  [31:0] job_word1;
  reg  [31:0] job_word2;
  reg  [31:0] job_word3;

  tbr_clock_gate job_gate (
    .clk       (clk),
    .enable    (read_stage3),
    .test_mode (test_mode),
    .gated_clk (job_clk)
  );

  always @(posedge job_clk) begin
    job_word0 <= job_word1;
    job_word1 <= job_word2;
    job_word2 <= job_word3;
    job_word3 <= read_data_q;
  end

  assign block_tb_size  = job_word0[15:0];
  assign job_n_sys      = job_word0[31:16];
  assign job_n_par      = job_word1[15:0];
  assign job_nt_sys     = job_word1[31:16];
  assign job_nt_p1      = job_word2[15:0];
  assign job_nt_p2      = job_word2[31:16];
  assign job_s          = job_word3[0];
  assign job_r          = job_word3[2:1];
  assign job_rmax_log2  = job_word3[4:3];
  assign job_n_row      = job_word3[7:5];
  assign block_fillers  = job_word3[11:8];
  assign job_n_col      = job_word3[26:12];
  assign block_process  = job_process;

  // --------------------------------------------------------------------------
  // Firmware read data
  // --------------------------------------------------------------------------

  wire access_clk;

  tbr_clock_gate access_gate (
    .clk       (clk),
    .enable    (access_stage3),
    .test_mode (test_mode),
    .gated_clk (access_clk)
  );

  always @(posedge access_clk) begin
    access_read_data <= read_data_q;
  end

endmodule
