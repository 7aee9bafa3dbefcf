// ----------------------------------------------------------------------------
// mac_if_merge.sv  Merged carrier and half registers of tbr_mac_if
// ----------------------------------------------------------------------------

module mac_if_merge #(
  parameter BAD = 0
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        full0_valid,
  input  wire        full0_half,
  input  wire [2:0]  full0_process,
  input  wire [15:0] full0_size,
  input  wire        full1_valid,
  input  wire        full1_half,
  input  wire [2:0]  full1_process,
  input  wire [15:0] full1_size,
  input  wire        read0_valid,
  input  wire [63:0] read0_data,
  input  wire        read1_valid,
  input  wire [63:0] read1_data,
  input  wire        mac_ready
);

  // Functional mode only
  tbr_mac_if unit (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (1'b0),
    .full0_valid    (full0_valid),
    .full0_half     (full0_half),
    .full0_process  (full0_process),
    .full0_size     (full0_size),
    .full1_valid    (full1_valid),
    .full1_half     (full1_half),
    .full1_process  (full1_process),
    .full1_size     (full1_size),
    .drain0_valid   (),
    .drain1_valid   (),
    .drain_half     (),
    .read0_enable   (),
    .read1_enable   (),
    .read_half      (),
    .read_address   (),
    .read0_valid    (read0_valid),
    .read0_data     (read0_data),
    .read1_valid    (read1_valid),
    .read1_data     (read1_data),
    .release0_valid (),
    .release1_valid (),
    .release_half   (),
    .mac_valid      (),
    .mac_ready      (mac_ready),
    .mac_data       (),
    .mac_first      (),
    .mac_last       (),
    .mac_carrier    (),
    .mac_process    (),
    .mac_size       ()
  );

  // Reset until the first clock edge
  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @* begin
    if (first)
      assume (!reset_n);
  end

  // Merged pairs
  always @* begin
    if (BAD) begin
      assert (unit.mac_carrier == unit.active_half);
    end else begin
      assert (unit.mac_carrier == unit.active_carrier);
      assert (unit.read_half == unit.release_half);
    end
  end

endmodule
