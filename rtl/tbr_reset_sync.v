// ----------------------------------------------------------------------------
// tbr_reset_sync.v  Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module tbr_reset_sync #(
  parameter EARLY = 0
) (
  input  wire clk,
  input  wire reset_pin_n,
  input  wire test_mode,
  output wire reset_n,
  output wire reset_n_early
);

  // The stages sample the pin without an asynchronous clear, so the domain
  // reset asserts and releases just after a clock edge of its own domain.
  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= reset_pin_n;
    stage2 <= stage1;
  end

  // An early release is taken from the second stage, so the first stage
  // feeds only the second, and the domain reset then comes from a third.
  generate
    if (EARLY) begin : g_early
      reg stage3;

      always @(posedge clk)
        stage3 <= stage2;

      assign reset_n       = test_mode ? reset_pin_n : stage3;
      assign reset_n_early = test_mode ? reset_pin_n : stage2;
    end else begin : g_plain
      assign reset_n       = test_mode ? reset_pin_n : stage2;
      assign reset_n_early = reset_n;
    end
  endgenerate

endmodule
