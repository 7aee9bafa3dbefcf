// ----------------------------------------------------------------------------
// dpcch_merge.sv  Merged HARQ-ACK codeword bits of tbr_dpcch
// ----------------------------------------------------------------------------

module dpcch_merge #(
  parameter BAD = 0
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       secondary_enable,
  input  wire       record_valid,
  input  wire       record_sched0,
  input  wire       record_sched1,
  input  wire       order0_valid,
  input  wire       order0_activate,
  input  wire       order1_valid,
  input  wire       order1_activate,
  input  wire       verdict0_valid,
  input  wire       verdict0_ack,
  input  wire       verdict1_valid,
  input  wire       verdict1_ack,
  input  wire       ce_valid,
  input  wire [4:0] ce_cqi0,
  input  wire [1:0] ce_pci0,
  input  wire [4:0] ce_cqi1,
  input  wire [1:0] ce_pci1
);

  tbr_dpcch unit (
    .clk              (clk),
    .rst_n            (rst_n),
    .secondary_enable (secondary_enable),
    .record_valid     (record_valid),
    .record_sched0    (record_sched0),
    .record_sched1    (record_sched1),
    .record_full      (),
    .order0_valid     (order0_valid),
    .order0_activate  (order0_activate),
    .order1_valid     (order1_valid),
    .order1_activate  (order1_activate),
    .secondary_active (),
    .verdict0_valid   (verdict0_valid),
    .verdict0_ack     (verdict0_ack),
    .verdict1_valid   (verdict1_valid),
    .verdict1_ack     (verdict1_ack),
    .ce_valid         (ce_valid),
    .ce_cqi0          (ce_cqi0),
    .ce_pci0          (ce_pci0),
    .ce_cqi1          (ce_cqi1),
    .ce_pci1          (ce_pci1),
    .fb_valid         (),
    .fb_ack           (),
    .fb_ack_dtx       (),
    .fb_dual          (),
    .fb_cqi0          (),
    .fb_pci0          (),
    .fb_cqi1          (),
    .fb_pci1          ()
  );

  // Reset until the first clock edge
  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @* begin
    if (first)
      assume (!rst_n);
  end

  // Merged pairs
  always @* begin
    if (BAD) begin
      assert (unit.fb_ack[0] == unit.fb_ack[1]);
    end else begin
      assert (unit.fb_ack[0] == unit.fb_ack[4]);
      assert (unit.fb_ack[9] == unit.fb_ack[5]);
    end
  end

endmodule
