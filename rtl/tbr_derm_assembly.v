// ----------------------------------------------------------------------------
// tbr_derm_assembly.v  Bank word assembly and word request port
// ----------------------------------------------------------------------------
module tbr_derm_assembly #(
  parameter POSITIONS_PER_CYCLE = 8,
  parameter CARRIER             = 0
) (
  input  wire                             clk,
  input  wire                             reset_n,
  input  wire                             test_mode,

  input  wire                             restart,
  input  wire                             new_data,
  input  wire [2:0]                       harq_process,

  input  wire                             step_valid,
  input  wire [1:0]                       step_stream,
  input  wire [3:0]                       step_slot,
  input  wire [3:0]                       step_positions,
  input  wire                             step_completes,
  input  wire [12:0]                      step_offset,
  input  wire [9*POSITIONS_PER_CYCLE-1:0] lane_sum,
  input  wire [POSITIONS_PER_CYCLE-1:0]   lane_received,

  output wire                             stall,
  output wire                             idle,

  output reg                              word_valid,
  input  wire                             word_ready,
  output reg  [16:0]                      word_address,
  output reg  [95:0]                      word_data,
  output reg                              word_rmw
);

  localparam       P           = POSITIONS_PER_CYCLE;
  localparam [0:0] CARRIER_BIT = CARRIER;

  genvar g;
  genvar k;

  // --------------------------------------------------------------------------
  // Saturation and slot alignment
  // --------------------------------------------------------------------------

  wire [47:0]    lane_value;
  wire [7:0]     lane_seen;
  wire [95:0]    slot_value;
  wire [15:0]    slot_write;
  wire [15:0]    slot_received;
  wire [47:0]    rotated_value;
  wire [7:0]     rotated_seen;

  generate
    for (g = 0; g < P; g = g + 1) begin : g_saturate
      wire [8:0] sum = lane_sum[9*g+:9];

      assign lane_value[6*g+:6] = (~sum[8] & (sum[7:5] != 3'b000)) ? 6'b011111 :
                                  ( sum[8] & (sum[7:5] != 3'b111)) ? 6'b100000 :
                                  sum[5:0];
      assign lane_seen[g]       = lane_received[g];
    end

    for (g = P; g < 8; g = g + 1) begin : g_unused
      assign lane_value[6*g+:6] = 6'd0;
      assign lane_seen[g]       = 1'b0;
    end

    // Slots k and k + 8 take the same lane, so the rotation is done once
    for (k = 0; k < 8; k = k + 1) begin : g_rotate
      wire [2:0] lane = k - step_slot[2:0];

      assign rotated_value[6*k+:6] = lane_value[6*lane+:6];
      assign rotated_seen[k]       = lane_seen[lane];
    end

    for (k = 0; k < 16; k = k + 1) begin : g_slot
      wire [3:0] lane = k - step_slot;

      assign slot_write[k]       = (lane < step_positions);
      assign slot_value[6*k+:6]  = rotated_value[6*(k%8)+:6];
      assign slot_received[k]    = slot_write[k] & rotated_seen[k%8];
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Word buffers, one per stream
  // --------------------------------------------------------------------------

  // Slots from step_slot upwards belong to the word being closed, the
  // wrapped slots below it to the next word of the stream.
  wire [15:0] slot_upper;

  generate
    for (k = 0; k < 16; k = k + 1) begin : g_upper
      assign slot_upper[k] = (k >= step_slot);
    end
  endgenerate

  // Slot 15 is always in the upper part, so it is never buffered
  reg  [2:0]  touched;
  wire [89:0] buffer_word [0:2];

  generate
    for (g = 0; g < 3; g = g + 1) begin : g_buffer
      wire        buffer_clk;
      reg  [89:0] buffer;

      tbr_clock_gate u_gate (
        .clk       (clk),
        .enable    (step_valid & ~stall & (step_stream == g)),
        .test_mode (test_mode),
        .gated_clk (buffer_clk)
      );

      for (k = 0; k < 15; k = k + 1) begin : g_cell
        always @(posedge buffer_clk or negedge reset_n)
          if (!reset_n)
            buffer[6*k+:6] <= 6'd0;
          else
            if (slot_write[k])
              buffer[6*k+:6] <= slot_value[6*k+:6];
      end

      assign buffer_word[g] = buffer;
    end
  endgenerate

  wire [95:0] closed_word;

  generate
    for (k = 0; k < 15; k = k + 1) begin : g_close
      assign closed_word[6*k+:6] = slot_upper[k] ? slot_value[6*k+:6] : buffer_word[step_stream][6*k+:6];
    end
  endgenerate

  assign closed_word[95:90] = slot_value[95:90];

  // A closing step waits while the skid register is full.  The stall comes
  // from registers only, so word_ready never reaches the walker.
  reg  skid_full;

  wire step        = step_valid & ~stall;
  wire was_touched = touched[step_stream] | ((slot_received & slot_upper) != 16'd0);
  wire carried     = ((slot_received & ~slot_upper) != 16'd0);
  wire close       = step & step_completes;
  wire keep        = new_data | was_touched;
  wire push        = close & keep;

  assign stall = step_valid & step_completes & skid_full;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      touched <= 3'd0;
    else if (restart)
      touched <= 3'd0;
    else if (step)
      touched[step_stream] <= step_completes ? carried : (touched[step_stream] | (slot_received != 16'd0));
  end

  // --------------------------------------------------------------------------
  // Skid register
  // --------------------------------------------------------------------------

  wire         load_word = ~word_valid | word_ready;
  wire         to_word   = skid_full ? load_word : (push & load_word);
  wire         to_skid   = push & ~skid_full & ~load_word;
  wire [108:0] closed    = {step_offset, closed_word};
  reg  [108:0] skid;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      skid_full <= 1'b0;
    else if (to_skid)
      skid_full <= 1'b1;
    else if (load_word)
      skid_full <= 1'b0;
  end

  wire skid_clk;

  tbr_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (to_skid),
    .test_mode (test_mode),
    .gated_clk (skid_clk)
  );

  always @(posedge skid_clk or negedge reset_n)
    if (!reset_n)
      skid <= 109'd0;
    else
      skid <= closed;

  assign idle = ~skid_full & ~word_valid;

  // --------------------------------------------------------------------------
  // Word request registers
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      word_valid <= 1'b0;
    else if (to_word)
      word_valid <= 1'b1;
    else if (word_ready)
      word_valid <= 1'b0;
  end

  wire [108:0] head_entry = skid_full ? skid : closed;
  wire         word_clk;

  tbr_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (to_word),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  always @(posedge word_clk or negedge reset_n) begin
    if (!reset_n) begin
      word_address <= 17'd0;
      word_data    <= 96'd0;
      word_rmw     <= 1'b0;
    end else begin
      word_address <= {CARRIER_BIT, harq_process, head_entry[108:96]};
      word_data    <= head_entry[95:0];
      word_rmw     <= ~new_data;
    end
  end

endmodule
