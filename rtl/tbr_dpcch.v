// ----------------------------------------------------------------------------
// tbr_dpcch.v  HS-DPCCH HARQ-ACK and CQI word composer
// ----------------------------------------------------------------------------

module tbr_dpcch (
  input  wire       clk,
  input  wire       rst_n,

  input  wire       secondary_enable,

  input  wire       record_valid,
  input  wire       record_sched0,
  input  wire       record_sched1,
  output wire       record_full,
  input  wire       order0_valid,
  input  wire       order0_activate,
  input  wire       order1_valid,
  input  wire       order1_activate,
  output reg        secondary_active,

  input  wire       verdict0_valid,
  input  wire       verdict0_ack,
  input  wire       verdict1_valid,
  input  wire       verdict1_ack,

  input  wire       ce_valid,
  input  wire [4:0] ce_cqi0,
  input  wire [1:0] ce_pci0,
  input  wire [4:0] ce_cqi1,
  input  wire [1:0] ce_pci1,

  output reg        fb_valid,
  output wire [9:0] fb_ack,
  output reg        fb_ack_dtx,
  output reg        fb_dual,
  output reg  [4:0] fb_cqi0,
  output reg  [1:0] fb_pci0,
  output reg  [4:0] fb_cqi1,
  output reg  [1:0] fb_pci1
);

  // --------------------------------------------------------------------------
  // Channel estimator port registers and latest report
  // --------------------------------------------------------------------------

  reg       ce_valid_q;
  reg [4:0] ce_cqi0_q;
  reg [1:0] ce_pci0_q;
  reg [4:0] ce_cqi1_q;
  reg [1:0] ce_pci1_q;
  reg [4:0] report_cqi0;
  reg [1:0] report_pci0;
  reg [4:0] report_cqi1;
  reg [1:0] report_pci1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ce_valid_q  <= 1'b0;
      report_cqi0 <= 5'd0;
      report_pci0 <= 2'd0;
      report_cqi1 <= 5'd0;
      report_pci1 <= 2'd0;
    end else begin
      ce_valid_q <= ce_valid;
      if (ce_valid_q) begin
        report_cqi0 <= ce_cqi0_q;
        report_pci0 <= ce_pci0_q;
        report_cqi1 <= ce_cqi1_q;
        report_pci1 <= ce_pci1_q;
      end
    end
  end

  always @(posedge clk) begin
    ce_cqi0_q <= ce_cqi0;
    ce_pci0_q <= ce_pci0;
    ce_cqi1_q <= ce_cqi1;
    ce_pci1_q <= ce_pci1;
  end

  // --------------------------------------------------------------------------
  // Subframe record queue
  // --------------------------------------------------------------------------

  // Each record keeps the activation state that applies to its own subframe.
  // An order in the record of subframe n takes effect from subframe n+1, so
  // the snapshot is taken before the order is applied.
  (* keep *) reg [3:0] record_secondary_active;
  reg  [3:0] record_sched0_entry;
  reg  [3:0] record_sched1_entry;
  reg  [1:0] record_write_pointer;
  reg  [1:0] record_read_pointer;
  reg  [2:0] record_count;
  reg        head_settled;

  wire compose;
  wire head_sched0 = record_sched0_entry[record_read_pointer];
  wire head_sched1 = record_sched1_entry[record_read_pointer];

  // Kept for the B0 edit, which widens dual_format with it
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) wire head_secondary_active = record_secondary_active[record_read_pointer];
  /* verilator lint_on UNUSEDSIGNAL */

  assign record_full = record_count[2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      secondary_active     <= 1'b1;
      record_write_pointer <= 2'd0;
      record_read_pointer  <= 2'd0;
      record_count         <= 3'd0;
      head_settled         <= 1'b0;
    end else begin
      if (order1_valid)
        secondary_active <= order1_activate;
      else if (order0_valid)
        secondary_active <= order0_activate;

      if (record_valid)
        record_write_pointer <= record_write_pointer + 2'd1;
      if (compose)
        record_read_pointer <= record_read_pointer + 2'd1;
      if (record_valid & ~compose)
        record_count <= record_count + 3'd1;
      else if (~record_valid & compose)
        record_count <= record_count - 3'd1;

      // The head must stand for a cycle before it is composed, so that the
      // registered format select belongs to it.
      head_settled <= ~compose & ~(record_valid & (record_count == 3'd0));
    end
  end

  always @(posedge clk) begin
    if (record_valid) begin
      record_sched0_entry[record_write_pointer]     <= record_sched0;
      record_sched1_entry[record_write_pointer]     <= record_sched1;
      record_secondary_active[record_write_pointer] <= secondary_active;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict queues
  // --------------------------------------------------------------------------

  reg  [3:0] verdict0_entry;
  reg  [1:0] verdict0_write_pointer;
  reg  [1:0] verdict0_read_pointer;
  reg  [2:0] verdict0_count;
  reg  [3:0] verdict1_entry;
  reg  [1:0] verdict1_write_pointer;
  reg  [1:0] verdict1_read_pointer;
  reg  [2:0] verdict1_count;

  wire pop0 = compose & head_sched0;
  wire pop1 = compose & head_sched1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict0_write_pointer <= 2'd0;
      verdict0_read_pointer  <= 2'd0;
      verdict0_count         <= 3'd0;
      verdict1_write_pointer <= 2'd0;
      verdict1_read_pointer  <= 2'd0;
      verdict1_count         <= 3'd0;
    end else begin
      if (verdict0_valid)
        verdict0_write_pointer <= verdict0_write_pointer + 2'd1;
      if (pop0)
        verdict0_read_pointer <= verdict0_read_pointer + 2'd1;
      if (verdict0_valid & ~pop0)
        verdict0_count <= verdict0_count + 3'd1;
      else if (~verdict0_valid & pop0)
        verdict0_count <= verdict0_count - 3'd1;

      if (verdict1_valid)
        verdict1_write_pointer <= verdict1_write_pointer + 2'd1;
      if (pop1)
        verdict1_read_pointer <= verdict1_read_pointer + 2'd1;
      if (verdict1_valid & ~pop1)
        verdict1_count <= verdict1_count + 3'd1;
      else if (~verdict1_valid & pop1)
        verdict1_count <= verdict1_count - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (verdict0_valid)
      verdict0_entry[verdict0_write_pointer] <= verdict0_ack;
    if (verdict1_valid)
      verdict1_entry[verdict1_write_pointer] <= verdict1_ack;
  end

  // --------------------------------------------------------------------------
  // Format select
  // --------------------------------------------------------------------------

  // B0 decision point. The metal edit adds head_secondary_active to the
  // input of this register, which sees the head a cycle before it is composed.
  reg dual_format;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dual_format <= 1'b0;
    else
      dual_format <= secondary_enable;
  end

  // --------------------------------------------------------------------------
  // HARQ-ACK codeword
  // --------------------------------------------------------------------------

  // A verdict that meets an empty queue is composed in the cycle it arrives.
  // The queue takes it and gives it back in the same cycle, so the codeword
  // reaches the fb registers one cycle after the verdict register.
  wire verdict0_available = (verdict0_count != 3'd0) | verdict0_valid;
  wire verdict1_available = (verdict1_count != 3'd0) | verdict1_valid;
  wire queued_ack0        = (verdict0_count != 3'd0) ? verdict0_entry[verdict0_read_pointer] : verdict0_ack;
  wire queued_ack1        = (verdict1_count != 3'd0) ? verdict1_entry[verdict1_read_pointer] : verdict1_ack;

  // Results of unscheduled carriers are masked, as their queue entries are stale
  wire head_ack0 = head_sched0 & queued_ack0;
  wire head_ack1 = head_sched1 & queued_ack1;

  assign compose = head_settled & (record_count != 3'd0)
                 & (~head_sched0 | verdict0_available)
                 & (~head_sched1 | verdict1_available);

  // A report sampled at the port edge already serves the next word
  wire [13:0] current_report = ce_valid_q ? {ce_cqi0_q, ce_pci0_q, ce_cqi1_q, ce_pci1_q}
                                          : {report_cqi0, report_pci0, report_cqi1, report_pci1};

  reg [9:0] codeword;
  reg       codeword_dtx;

  always @(*) begin
    codeword     = 10'b0000000000;
    codeword_dtx = 1'b0;
    if (!dual_format) begin
      if (!head_sched0)
        codeword_dtx = 1'b1;
      else if (head_ack0)
        codeword = 10'b1111111111;
    end else begin
      case ({head_sched0, head_ack0, head_sched1, head_ack1})
        4'b1100: codeword = 10'b1111111111;
        4'b1000: codeword = 10'b0000000000;
        4'b0011: codeword = 10'b1111100000;
        4'b0010: codeword = 10'b0000011111;
        4'b1111: codeword = 10'b1010101010;
        4'b1110: codeword = 10'b1100110011;
        4'b1011: codeword = 10'b0011001100;
        4'b1010: codeword = 10'b0101010101;
        default: codeword_dtx = 1'b1;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Feedback port registers
  // --------------------------------------------------------------------------

  // Every codeword repeats bit 4 in bit 0 and bit 5 in bit 9, so those two
  // pins are driven from the registers of bits 4 and 5.
  reg [8:1] fb_ack_q;

  assign fb_ack = {fb_ack_q[5], fb_ack_q[8:1], fb_ack_q[4]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_valid   <= 1'b0;
      fb_ack_q   <= 8'd0;
      fb_ack_dtx <= 1'b0;
      fb_dual    <= 1'b0;
      fb_cqi0    <= 5'd0;
      fb_pci0    <= 2'd0;
      fb_cqi1    <= 5'd0;
      fb_pci1    <= 2'd0;
    end else begin
      fb_valid <= compose;
      if (compose) begin
        fb_ack_q   <= codeword[8:1];
        fb_ack_dtx <= codeword_dtx;
        fb_dual    <= dual_format;
        fb_cqi0    <= current_report[13:9];
        fb_pci0    <= current_report[8:7];
        fb_cqi1    <= dual_format ? current_report[6:2] : 5'd0;
        fb_pci1    <= dual_format ? current_report[1:0] : 2'd0;
      end
    end
  end

endmodule
