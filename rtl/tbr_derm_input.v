// ----------------------------------------------------------------------------
// tbr_derm_input.v  Demapper port, beat queue and bit de-collection
// ----------------------------------------------------------------------------
module tbr_derm_input #(
  parameter POSITIONS_PER_CYCLE = 8,
  parameter FIFO_DEPTH          = 16,
  parameter OCC_WIDTH           = 5
) (
  input  wire                             clk,
  input  wire                             reset_n,
  input  wire                             test_mode,

  input  wire                             dmp_valid,
  output reg                              dmp_ready,
  input  wire [6*POSITIONS_PER_CYCLE-1:0] dmp_data,
  input  wire [3:0]                       dmp_count,
  input  wire                             dmp_last,

  input  wire                             running,
  input  wire                             restart,
  input  wire [2:0]                       n_row,
  input  wire [2:0]                       sys_rows,
  input  wire [14:0]                      sys_columns,

  input  wire [3*OCC_WIDTH-1:0]           occupancy,
  input  wire [2:0]                       stream_done,

  output wire                             write,
  output wire [11:0]                      write_count,
  output wire [3*POSITIONS_PER_CYCLE-1:0] lane_mask,
  output wire [8*POSITIONS_PER_CYCLE-1:0] lane_bank,
  output wire [6*POSITIONS_PER_CYCLE-1:0] lane_data,
  output reg                              input_done
);

  localparam P  = POSITIONS_PER_CYCLE;
  localparam BW = 6 * P + 5;

  genvar j;
  genvar k;
  integer i;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  reg           port_valid;
  reg           port_was_ready;
  reg [6*P-1:0] port_data;
  reg [3:0]     port_count;
  reg           port_last;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_valid     <= 1'b0;
      port_was_ready <= 1'b0;
    end else begin
      port_valid     <= dmp_valid;
      port_was_ready <= dmp_ready;
    end
  end

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_data  <= {(6*P){1'b0}};
      port_count <= 4'd0;
      port_last  <= 1'b0;
    end else begin
      port_data  <= dmp_data;
      port_count <= dmp_count;
      port_last  <= dmp_last;
    end
  end

  wire          port_accepted = port_valid & port_was_ready;
  wire [BW-1:0] port_beat     = {port_last, port_count, port_data};

  // --------------------------------------------------------------------------
  // Beat queue
  // --------------------------------------------------------------------------

  // Two entries absorb the beats that arrive while dmp_ready, a flip-flop,
  // still shows the previous cycle's decision.  A beat accepted just after a
  // subframe's last beat waits here for the next job.
  reg  [1:0]    queue_count;
  reg           queue_read;
  reg           queue_write;
  reg  [1:0]    queue_lasts;
  wire [2*BW-1:0] queue_beats;

  wire          stall;
  reg           closed;

  wire [BW-1:0] head_beat   = (queue_count != 2'd0) ? queue_beats[BW*queue_read+:BW] : port_beat;
  wire          head_valid  = (queue_count != 2'd0) | port_accepted;
  wire          head_last   = head_beat[BW-1];
  wire          take        = running & ~closed & ~stall & head_valid;
  wire          pop         = take & (queue_count != 2'd0);
  wire          push        = port_accepted & ~(take & (queue_count == 2'd0));

  wire [1:0]    count_next  = queue_count + {1'b0, push} - {1'b0, pop};
  wire [1:0]    lasts_next  = queue_lasts + {1'b0, push & port_last} - {1'b0, pop & head_last};
  wire          closed_next = restart ? 1'b0 : (closed | (take & head_last));
  wire          ready_next  = running & ~closed_next & (lasts_next == 2'd0) &
                              ({1'b0, count_next} + {2'b00, dmp_ready} <= 3'd1);

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
      queue_read  <= 1'b0;
      queue_write <= 1'b0;
      queue_lasts <= 2'd0;
      closed      <= 1'b0;
      dmp_ready   <= 1'b0;
    end else begin
      queue_count <= count_next;
      queue_lasts <= lasts_next;
      closed      <= closed_next;
      dmp_ready   <= ready_next;
      if (push)
        queue_write <= ~queue_write;
      if (pop)
        queue_read <= ~queue_read;
    end
  end

  generate
    for (j = 0; j < 2; j = j + 1) begin : g_queue
      wire          entry_clk;
      reg  [BW-1:0] entry;

      tbr_clock_gate u_gate (
        .clk       (clk),
        .enable    (push & (queue_write == j)),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk or negedge reset_n)
        if (!reset_n)
          entry <= {BW{1'b0}};
        else
          entry <= port_beat;

      assign queue_beats[BW*j+:BW] = entry;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Stage 1: row, column and stream of each lane
  // --------------------------------------------------------------------------

  // Splits a row count into whole columns and the row within the column.
  // Rows per column are 2, 4 or 6; any other value is taken as 6.
  function [5:0] split_rows;
    input [3:0] rows;
    input [2:0] n;
    begin
      case (n)
        3'd2:    split_rows = {rows[3:1], 2'b00, rows[0]};
        3'd4:    split_rows = {1'b0, rows[3:2], 1'b0, rows[1:0]};
        default: split_rows = (rows >= 4'd12) ? {3'd2, rows[2:0] - 3'd4} :
                              (rows >= 4'd6)  ? {3'd1, rows[2:0] - 3'd6} :
                                                {3'd0, rows[2:0]};
      endcase
    end
  endfunction

  reg  [2:0]     row;
  reg  [14:0]    columns_left;
  reg            parity_phase;

  wire [6*P-1:0] head_data  = head_beat[6*P-1:0];
  wire [3:0]     head_count = head_beat[6*P+3:6*P];

  wire [P-1:0]   lane_valid;
  wire [P-1:0]   lane_sys;
  wire [P-1:0]   lane_parity;
  wire [P:0]     parity_prefix;
  wire [2*P-1:0] lane_code;

  assign parity_prefix[0] = parity_phase;

  generate
    for (j = 0; j < P; j = j + 1) begin : g_classify
      wire [5:0] split   = split_rows(row + j, n_row);
      wire [2:0] column  = split[5:3];
      wire [2:0] row_in  = split[2:0];
      wire       long_column = (columns_left[14:3] != 12'd0) | (columns_left[2:0] > column);

      assign lane_valid[j]        = (head_count > j);
      assign lane_sys[j]          = (row_in < sys_rows) | ((row_in == sys_rows) & long_column);
      assign lane_parity[j]       = lane_valid[j] & ~lane_sys[j];
      assign parity_prefix[j + 1] = parity_prefix[j] ^ lane_parity[j];
      assign lane_code[2*j+1:2*j] = ~lane_valid[j]  ? 2'd3 :
                                    lane_sys[j]     ? 2'd0 :
                                    parity_prefix[j] ? 2'd1 : 2'd2;
    end
  endgenerate

  wire [5:0] split_end    = split_rows(row + head_count, n_row);
  wire [2:0] wraps        = split_end[5:3];

  reg            stage1_valid;
  reg  [2*P-1:0] stage1_code;
  reg  [6*P-1:0] stage1_data;
  reg            stage1_last;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      row          <= 3'd0;
      columns_left <= 15'd0;
      parity_phase <= 1'b0;
    end else if (restart) begin
      stage1_valid <= 1'b0;
      row          <= 3'd0;
      columns_left <= sys_columns;
      parity_phase <= 1'b0;
    end else if (!stall) begin
      stage1_valid <= take;
      if (take) begin
        row          <= split_end[2:0];
        columns_left <= (columns_left > {12'd0, wraps}) ? columns_left - {12'd0, wraps} : 15'd0;
        parity_phase <= parity_prefix[P];
      end
    end
  end

  wire stage1_clk;

  tbr_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (take),
    .test_mode (test_mode),
    .gated_clk (stage1_clk)
  );

  always @(posedge stage1_clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_code <= {(2*P){1'b0}};
      stage1_data <= {(6*P){1'b0}};
      stage1_last <= 1'b0;
    end else begin
      stage1_code <= lane_code;
      stage1_data <= head_data;
      stage1_last <= head_last;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: index within the stream and target bank
  // --------------------------------------------------------------------------

  reg  [2:0]     bank_next [0:2];
  wire [2:0]     bank_end [0:2];
  wire [3:0]     stream_count [0:2];
  wire [7:0]     lane_onehot [0:P-1];

  // Each stream keeps a running bank pointer across the lanes.  A count
  // of eight only occurs at P = 8, where the pointer wraps to its start.
  localparam PW = 3 * P + 3;

  wire [3*PW-1:0] pointer;

  generate
    for (j = 0; j < 3; j = j + 1) begin : g_pointer
      wire [P-1:0] member;
      wire [2:0]   advanced = bank_end[j] - bank_next[j];

      assign pointer[PW*j+:3] = bank_next[j];

      for (k = 0; k < P; k = k + 1) begin : g_step
        assign member[k]              = (stage1_code[2*k+:2] == j);
        assign pointer[PW*j+3*k+3+:3] = pointer[PW*j+3*k+:3] + {2'd0, member[k]};
      end

      assign bank_end[j]     = pointer[PW*j+3*P+:3];
      assign stream_count[j] = {(P == 8) & (&member), advanced};
    end

    for (k = 0; k < P; k = k + 1) begin : g_onehot
      wire [1:0] code = stage1_code[2*k+:2];
      wire [2:0] bank = (code == 2'd0) ? pointer[3*k+:3] :
                        (code == 2'd1) ? pointer[PW+3*k+:3] :
                                         pointer[2*PW+3*k+:3];

      assign lane_onehot[k] = (code == 2'd3) ? 8'd0 : (8'd1 << bank);
    end
  endgenerate

  wire advance2 = stage1_valid & ~stall;

  reg            stage2_valid;
  reg  [2*P-1:0] stage2_code;
  reg  [8*P-1:0] stage2_bank;
  reg  [6*P-1:0] stage2_data;
  reg  [11:0]    stage2_count;
  reg            stage2_last;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      bank_next[0] <= 3'd0;
      bank_next[1] <= 3'd0;
      bank_next[2] <= 3'd0;
    end else if (restart) begin
      stage2_valid <= 1'b0;
      bank_next[0] <= 3'd0;
      bank_next[1] <= 3'd0;
      bank_next[2] <= 3'd0;
    end else if (!stall) begin
      stage2_valid <= stage1_valid;
      if (stage1_valid) begin
        bank_next[0] <= bank_end[0];
        bank_next[1] <= bank_end[1];
        bank_next[2] <= bank_end[2];
      end
    end
  end

  wire stage2_clk;

  tbr_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (advance2),
    .test_mode (test_mode),
    .gated_clk (stage2_clk)
  );

  always @(posedge stage2_clk or negedge reset_n) begin
    if (!reset_n) begin
      stage2_code  <= {(2*P){1'b0}};
      stage2_data  <= {(6*P){1'b0}};
      stage2_last  <= 1'b0;
      stage2_count <= 12'd0;
      stage2_bank  <= {(8*P){1'b0}};
    end else begin
      stage2_code  <= stage1_code;
      stage2_data  <= stage1_data;
      stage2_last  <= stage1_last;
      stage2_count <= {stream_count[2], stream_count[1], stream_count[0]};
      for (i = 0; i < P; i = i + 1)
        stage2_bank[8*i+:8] <= lane_onehot[i];
    end
  end

  // --------------------------------------------------------------------------
  // Value FIFO write and stall
  // --------------------------------------------------------------------------

  wire [2:0] overflow;

  generate
    for (j = 0; j < 3; j = j + 1) begin : g_overflow
      wire [OCC_WIDTH:0] level = {1'b0, occupancy[OCC_WIDTH*j+:OCC_WIDTH]} + {{(OCC_WIDTH-3){1'b0}}, stage2_count[4*j+:4]};

      assign overflow[j] = ~stream_done[j] & (level > FIFO_DEPTH);
    end

    for (j = 0; j < P; j = j + 1) begin : g_mask
      assign lane_mask[j]         = (stage2_code[2*j+:2] == 2'd0);
      assign lane_mask[P + j]     = (stage2_code[2*j+:2] == 2'd1);
      assign lane_mask[2 * P + j] = (stage2_code[2*j+:2] == 2'd2);
    end
  endgenerate

  assign stall       = stage2_valid & (overflow != 3'd0);
  assign write       = stage2_valid & ~stall;
  assign write_count = stage2_count;
  assign lane_bank   = stage2_bank;
  assign lane_data   = stage2_data;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      input_done <= 1'b0;
    else if (restart)
      input_done <= 1'b0;
    else if (write & stage2_last)
      input_done <= 1'b1;
  end

endmodule
