// ----------------------------------------------------------------------------
// tbr_derm_walker.v  Virtual buffer walk, copy sums per position
// ----------------------------------------------------------------------------
module tbr_derm_walker #(
  parameter POSITIONS_PER_CYCLE = 8,
  parameter OCC_WIDTH           = 5
) (
  input  wire                                clk,
  input  wire                                reset_n,
  input  wire                                test_mode,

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
  output wire [3*4-1:0]                      read_count,
  output wire [2:0]                          read_take,
  output wire [2:0]                          stream_done,

  input  wire                                stall,

  output reg                                 step_valid,
  output reg  [1:0]                          step_stream,
  output reg  [3:0]                          step_slot,
  output reg  [3:0]                          step_positions_out,
  output reg                                 step_completes,
  output reg  [12:0]                         step_offset,
  output wire [9*POSITIONS_PER_CYCLE-1:0]    lane_sum,
  output wire [POSITIONS_PER_CYCLE-1:0]      lane_received,
  output wire                                idle
);

  localparam P = POSITIONS_PER_CYCLE;

  genvar g;

  // --------------------------------------------------------------------------
  // Stream state
  // --------------------------------------------------------------------------

  reg  [2:0]  hold;

  wire        issue_ok = running & (hold == 3'd0) & ~stall;

  wire [2:0]  eligible;
  wire [2:0]  completes;
  wire [2:0]  choose;
  wire [2:0]  done;
  wire [OCC_WIDTH-1:0] level [0:2];
  wire [3:0]  available  [0:2];
  wire [16:0] pattern    [0:2];
  wire [16:0] left       [0:2];
  wire [3:0]  slot       [0:2];
  wire [12:0] address    [0:2];

  wire        issue    = issue_ok & (eligible != 3'd0);
  wire [1:0]  selected = choose[1] ? 2'd1 : choose[2] ? 2'd2 : 2'd0;

  // The pattern is advanced over a whole step at once.  The wrap flag and
  // the value count of the next step are kept in registers, so the stream
  // choice never waits for a 17-bit compare.
  generate
    for (g = 0; g < 3; g = g + 1) begin : g_stream
      reg  [16:0] pattern_q;
      reg         wrap_q;
      reg  [3:0]  need_q;
      reg  [16:0] left_q;
      reg  [3:0]  slot_q;
      reg  [12:0] address_q;
      reg         done_q;

      wire [16:0] rem        = rem_step[17*g+:17];
      wire [16:0] nerem      = nerem_step[17*g+:17];
      wire [3:0]  need_p     = need_plain[4*g+:4];
      wire [3:0]  need_w     = need_wrap[4*g+:4];
      wire [3:0]  n          = step_positions[4*g+:4];
      wire [15:0] length     = stream_length[16*g+:16];
      wire        take       = issue & choose[g];

      wire [16:0] pattern_next = pattern_q - (wrap_q ? nerem : rem);
      wire        wrap_next    = (pattern_next <= rem);
      wire [4:0]  slot_end     = {1'b0, slot_q} + {1'b0, n};
      wire [12:0] address_up   = address_q + 13'd1;
      wire        enough       = (level[g] >= {1'b0, need_q});

      assign level[g]     = occupancy[OCC_WIDTH*g+:OCC_WIDTH];
      assign available[g] = (level[g] > 8) ? 4'd8 : level[g][3:0];
      assign completes[g] = slot_end[4];
      assign eligible[g]  = ~done_q & (enough | input_done);
      assign pattern[g]   = pattern_q;
      assign left[g]      = left_q;
      assign slot[g]      = slot_q;
      assign address[g]   = address_q;
      assign done[g]      = done_q;

      assign read_count[4*g+:4] = enough ? need_q : level[g][3:0];
      assign read_take[g]       = take;

      wire pattern_clk;
      wire walk_clk;

      tbr_clock_gate u_pattern_gate (
        .clk       (clk),
        .enable    (load[g] | take),
        .test_mode (test_mode),
        .gated_clk (pattern_clk)
      );

      always @(posedge pattern_clk or negedge reset_n) begin
        if (!reset_n) begin
          pattern_q <= 17'd0;
          wrap_q    <= 1'b0;
        end else begin
          pattern_q <= load[g] ? load_pattern : pattern_next;
          wrap_q    <= load[g] ? load_wrap : wrap_next;
        end
      end

      tbr_clock_gate u_walk_gate (
        .clk       (clk),
        .enable    (restart | take),
        .test_mode (test_mode),
        .gated_clk (walk_clk)
      );

      always @(posedge walk_clk or negedge reset_n) begin
        if (!reset_n) begin
          need_q    <= 4'd0;
          left_q    <= 17'd0;
          slot_q    <= 4'd0;
          address_q <= 13'd0;
        end else if (restart) begin
          need_q    <= wrap_q ? need_w : need_p;
          left_q    <= {1'b0, length};
          slot_q    <= 4'd0;
          address_q <= word_base[13*g+:13];
        end else begin
          need_q    <= wrap_next ? need_w : need_p;
          left_q    <= left_q - {13'd0, n};
          slot_q    <= slot_end[3:0];
          address_q <= slot_end[4] ? address_up : address_q;
        end
      end

      always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
          done_q <= 1'b1;
        else if (restart)
          done_q <= (length == 16'd0);
        else if (take)
          done_q <= slot_end[4] & (address_up == word_end[13*g+:13]);
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // W1: stream choice, fullest FIFO first
  // --------------------------------------------------------------------------

  assign choose[0] = eligible[0] &
                     ~(eligible[1] & (level[1] > level[0])) &
                     ~(eligible[2] & (level[2] > level[0]));
  assign choose[1] = eligible[1] & ~choose[0] &
                     ~(eligible[2] & (level[2] > level[1]));
  assign choose[2] = eligible[2] & ~choose[0] & ~choose[1];

  assign stream_done = done;

  // A stall from the assembler freezes every stage, the copy count included.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      hold <= 3'd0;
    else if (restart)
      hold <= 3'd0;
    else if (issue)
      hold <= step_copies[4*selected+:3] - 3'd1;
    else if ((hold != 3'd0) & ~stall)
      hold <= hold - 3'd1;
  end

  // --------------------------------------------------------------------------
  // W2: step registers and window
  // --------------------------------------------------------------------------

  reg         w2_valid;
  reg  [2:0]  w2_choose;
  reg  [16:0] w2_pattern;
  reg  [16:0] w2_left;
  reg  [3:0]  w2_slot;
  reg  [12:0] w2_address;
  reg  [3:0]  w2_positions;
  reg  [2:0]  w2_last_copy;
  reg         w2_repeat;
  reg  [3:0]  w2_available;
  reg  [2:0]  w2_bank;
  reg  [47:0] w2_window;
  reg         w2_completes;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      w2_valid <= 1'b0;
    else if (restart)
      w2_valid <= 1'b0;
    else if (!stall)
      w2_valid <= issue;
  end

  wire w2_clk;

  tbr_clock_gate u_w2_gate (
    .clk       (clk),
    .enable    (issue),
    .test_mode (test_mode),
    .gated_clk (w2_clk)
  );

  always @(posedge w2_clk or negedge reset_n) begin
    if (!reset_n) begin
      w2_choose    <= 3'd0;
      w2_pattern   <= 17'd0;
      w2_left      <= 17'd0;
      w2_slot      <= 4'd0;
      w2_address   <= 13'd0;
      w2_positions <= 4'd0;
      w2_last_copy <= 3'd0;
      w2_repeat    <= 1'b0;
      w2_available <= 4'd0;
      w2_bank      <= 3'd0;
      w2_window    <= 48'd0;
      w2_completes <= 1'b0;
    end else begin
      w2_choose    <= choose;
      w2_pattern   <= pattern[selected];
      w2_left      <= left[selected];
      w2_slot      <= slot[selected];
      w2_address   <= address[selected];
      w2_positions <= step_positions[4*selected+:4];
      w2_last_copy <= step_copies[4*selected+:3] - 3'd1;
      w2_repeat    <= repeat_mode[selected];
      w2_available <= available[selected];
      w2_bank      <= read_bank[3*selected+:3];
      w2_window    <= bank_value[48*selected+:48];
      w2_completes <= completes[selected];
    end
  end

  // The stream number is the one-hot choice, encoded
  wire [1:0] w2_stream = {w2_choose[2], w2_choose[1]};

  // --------------------------------------------------------------------------
  // W2: value bounds of each lane
  // --------------------------------------------------------------------------

  wire [3:0]     cumulative [0:P];
  wire [4*P-1:0] lane_end;
  wire [P-1:0]   lane_active;

  assign cumulative[0] = 4'd0;

  generate
    for (g = 1; g <= P; g = g + 1) begin : g_cumulative
      wire [16:0] rem   = ({17{w2_choose[0]}} & rem_table[17*(g-1)+:17]) |
                          ({17{w2_choose[1]}} & rem_table[17*P+17*(g-1)+:17]) |
                          ({17{w2_choose[2]}} & rem_table[34*P+17*(g-1)+:17]);
      wire [3:0]  count = ({4{w2_choose[0]}} & count_table[4*(g-1)+:4]) |
                          ({4{w2_choose[1]}} & count_table[4*P+4*(g-1)+:4]) |
                          ({4{w2_choose[2]}} & count_table[8*P+4*(g-1)+:4]);
      wire        wrap  = (w2_pattern <= rem);

      assign cumulative[g] = w2_repeat ? (count + {3'd0, wrap}) : (count - {3'd0, wrap});
    end

    for (g = 0; g < P; g = g + 1) begin : g_lane
      assign lane_end[4*g+:4] = cumulative[g + 1];
      assign lane_active[g]   = (g < w2_positions) & ~w2_left[16] & (w2_left > g);
    end
  endgenerate

  // --------------------------------------------------------------------------
  // W3: copy sums, one copy per lane and cycle
  // --------------------------------------------------------------------------

  reg            w3_valid;
  reg  [2:0]     w3_copy;
  reg  [4*P-1:0] w3_end;
  reg  [P-1:0]   w3_active;
  reg  [47:0]    w3_window;
  reg  [2:0]     w3_bank;
  reg  [3:0]     w3_available;
  reg  [2:0]     w3_last_copy;
  reg  [1:0]     w3_stream;
  reg  [3:0]     w3_slot;
  reg  [3:0]     w3_positions;
  reg            w3_completes;
  reg  [12:0]    w3_offset;
  reg  [9*P-1:0] w3_sum;
  reg  [P-1:0]   w3_received;

  wire           w3_finish = w3_valid & (w3_copy == w3_last_copy);

  // Lane g takes the values from bound g up to bound g+1
  wire [4*P+3:0] w3_bound  = {w3_end, 4'd0};

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      w3_valid   <= 1'b0;
      w3_copy    <= 3'd0;
      step_valid <= 1'b0;
    end else if (restart) begin
      w3_valid   <= 1'b0;
      w3_copy    <= 3'd0;
      step_valid <= 1'b0;
    end else if (!stall) begin
      step_valid <= w3_finish;
      if (w2_valid) begin
        w3_valid <= 1'b1;
        w3_copy  <= 3'd0;
      end else if (w3_finish) begin
        w3_valid <= 1'b0;
      end else if (w3_valid) begin
        w3_copy <= w3_copy + 3'd1;
      end
    end
  end

  wire w3_clk;

  tbr_clock_gate u_w3_gate (
    .clk       (clk),
    .enable    (w2_valid & ~stall),
    .test_mode (test_mode),
    .gated_clk (w3_clk)
  );

  always @(posedge w3_clk or negedge reset_n) begin
    if (!reset_n) begin
      w3_end       <= {(4*P){1'b0}};
      w3_active    <= {P{1'b0}};
      w3_window    <= 48'd0;
      w3_bank      <= 3'd0;
      w3_available <= 4'd0;
      w3_last_copy <= 3'd0;
      w3_stream    <= 2'd0;
      w3_slot      <= 4'd0;
      w3_positions <= 4'd0;
      w3_completes <= 1'b0;
      w3_offset    <= 13'd0;
    end else begin
      w3_end       <= lane_end;
      w3_active    <= lane_active;
      w3_window    <= w2_window;
      w3_bank      <= w2_bank;
      w3_available <= w2_available;
      w3_last_copy <= w2_last_copy;
      w3_stream    <= w2_stream;
      w3_slot      <= w2_slot;
      w3_positions <= w2_positions;
      w3_completes <= w2_completes;
      w3_offset    <= w2_address;
    end
  end

  wire sum_clk;

  tbr_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (w3_valid & ~stall),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  generate
    for (g = 0; g < P; g = g + 1) begin : g_sum
      wire [4:0] index  = {1'b0, w3_bound[4*g+:4]} + {2'd0, w3_copy};
      wire       take   = w3_active[g] & (index < {1'b0, w3_bound[4*g+4+:4]}) & (index < {1'b0, w3_available});
      wire [2:0] bank   = w3_bank + index[2:0];
      wire [5:0] value  = w3_window[6*bank+:6];
      wire [8:0] addend = take ? {{3{value[5]}}, value} : 9'd0;
      wire [8:0] base   = (w3_copy == 3'd0) ? 9'd0 : w3_sum[9*g+:9];

      always @(posedge sum_clk or negedge reset_n) begin
        if (!reset_n) begin
          w3_sum[9*g+:9] <= 9'd0;
          w3_received[g] <= 1'b0;
        end else begin
          w3_sum[9*g+:9] <= base + addend;
          w3_received[g] <= ((w3_copy != 3'd0) & w3_received[g]) | take;
        end
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // W4 step handed to the assembler
  // --------------------------------------------------------------------------

  wire w4_clk;

  tbr_clock_gate u_w4_gate (
    .clk       (clk),
    .enable    (w3_finish & ~stall),
    .test_mode (test_mode),
    .gated_clk (w4_clk)
  );

  always @(posedge w4_clk or negedge reset_n) begin
    if (!reset_n) begin
      step_stream        <= 2'd0;
      step_slot          <= 4'd0;
      step_positions_out <= 4'd0;
      step_completes     <= 1'b0;
      step_offset        <= 13'd0;
    end else begin
      step_stream        <= w3_stream;
      step_slot          <= w3_slot;
      step_positions_out <= w3_positions;
      step_completes     <= w3_completes;
      step_offset        <= w3_offset;
    end
  end

  assign lane_sum      = w3_sum;
  assign lane_received = w3_received;
  assign idle          = (done == 3'b111) & ~w2_valid & ~w3_valid & ~step_valid;

endmodule
