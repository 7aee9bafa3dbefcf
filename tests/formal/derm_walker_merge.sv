// ----------------------------------------------------------------------------
// derm_walker_merge.sv  Merged stream select bits of tbr_derm_walker
// ----------------------------------------------------------------------------

module derm_walker_merge #(
  parameter BAD                 = 0,
  parameter POSITIONS_PER_CYCLE = 5,
  parameter OCC_WIDTH           = 5
) (
  input  wire                                clk,
  input  wire                                reset_n,
  input  wire                                restart,
  input  wire                                running,
  input  wire [2:0]                          load,
  input  wire [16:0]                         load_pattern,
  input  wire                                load_wrap,
  input  wire [3*17-1:0]                     rem_step,
  input  wire [3*17-1:0]                     nerem_step,
  input  wire [3*4-1:0]                      need_plain,
  input  wire [3*4-1:0]                      need_wrap,
  input  wire [3*4-1:0]                      step_positions,
  input  wire [3*4-1:0]                      step_copies,
  input  wire [2:0]                          repeat_mode,
  input  wire [3*POSITIONS_PER_CYCLE*17-1:0] rem_table,
  input  wire [3*POSITIONS_PER_CYCLE*4-1:0]  count_table,
  input  wire [3*16-1:0]                     stream_length,
  input  wire [3*13-1:0]                     word_base,
  input  wire [3*13-1:0]                     word_end,
  input  wire [3*OCC_WIDTH-1:0]              occupancy,
  input  wire [3*3-1:0]                      read_bank,
  input  wire [3*48-1:0]                     bank_value,
  input  wire                                input_done,
  input  wire                                stall
);

  // Functional mode only
  tbr_derm_walker #(
    .POSITIONS_PER_CYCLE (POSITIONS_PER_CYCLE),
    .OCC_WIDTH           (OCC_WIDTH)
  ) unit (
    .clk                (clk),
    .reset_n            (reset_n),
    .test_mode          (1'b0),
    .restart            (restart),
    .running            (running),
    .load               (load),
    .load_pattern       (load_pattern),
    .load_wrap          (load_wrap),
    .rem_step           (rem_step),
    .nerem_step         (nerem_step),
    .need_plain         (need_plain),
    .need_wrap          (need_wrap),
    .step_positions     (step_positions),
    .step_copies        (step_copies),
    .repeat_mode        (repeat_mode),
    .rem_table          (rem_table),
    .count_table        (count_table),
    .stream_length      (stream_length),
    .word_base          (word_base),
    .word_end           (word_end),
    .occupancy          (occupancy),
    .read_bank          (read_bank),
    .bank_value         (bank_value),
    .input_done         (input_done),
    .read_count         (),
    .read_take          (),
    .stream_done        (),
    .stall              (stall),
    .step_valid         (),
    .step_stream        (),
    .step_slot          (),
    .step_positions_out (),
    .step_completes     (),
    .step_offset        (),
    .lane_sum           (),
    .lane_received      (),
    .idle               ()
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
      assert (unit.w2_choose[0] == unit.w2_stream[0]);
    end else begin
      assert (unit.w2_choose[1] == unit.w2_stream[0]);
      assert (unit.w2_stream[1] == unit.w2_choose[2]);
    end
  end

endmodule
