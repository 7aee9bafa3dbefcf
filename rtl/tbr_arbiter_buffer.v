// ----------------------------------------------------------------------------
// tbr_arbiter_buffer.v  Eight-entry fetch buffer and fetch port registers
// ----------------------------------------------------------------------------

module tbr_arbiter_buffer (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        test_mode,

  // words read for the fetch, tag = {carrier, process, first, last}
  input  wire        write,
  input  wire [95:0] write_data,
  input  wire [5:0]  write_tag,

  output wire [3:0]  occupancy,
  output wire        priority_next,

  // fetch port
  output wire        fetch_valid,
  input  wire        fetch_ready,
  output wire [95:0] fetch_data,
  output wire        fetch_carrier,
  output wire [2:0]  fetch_process,
  output wire        fetch_first,
  output wire        fetch_last
);

  reg  [2:0]   write_pointer_q;
  reg  [2:0]   read_pointer_q;
  reg  [3:0]   fetch_occupancy_q;
  reg          fetch_valid_q;
  wire         load;
  wire [3:0]   occupancy_next;
  wire [101:0] entry [0:7];

  // ==========================================================================
  // Entries, one clock gate each
  // ==========================================================================

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_entry
      wire          entry_clock;
      reg  [101:0]  entry_q;

      tbr_clock_gate u_gate (
        .clk       (clk),
        .enable    (write && write_pointer_q == i),
        .test_mode (test_mode),
        .gated_clk (entry_clock)
      );

      always @(posedge entry_clock) begin
        entry_q <= {write_tag, write_data};
      end

      assign entry[i] = entry_q;
    end
  endgenerate

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================

  // fetch_ready goes straight into the load enable, so the east pin ends at flip-flops
  assign load = (!fetch_valid_q | fetch_ready) & fetch_occupancy_q != 4'd0;
  assign occupancy_next = fetch_occupancy_q + write - load;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer_q <= 3'd0;
      read_pointer_q <= 3'd0;
      fetch_occupancy_q <= 4'd0;
      fetch_valid_q <= 1'b0;
    end else begin
      if (write) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (load) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      fetch_occupancy_q <= occupancy_next;
      fetch_valid_q <= load | (fetch_valid_q & !fetch_ready);
    end
  end

  // ==========================================================================
  // Fetch port registers
  // ==========================================================================

  wire         output_clock;
  reg  [101:0] output_q;

  tbr_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (output_clock)
  );

  always @(posedge output_clock) begin
    output_q <= entry[read_pointer_q];
  end

  assign occupancy = fetch_occupancy_q;
  assign priority_next = occupancy_next < 4'd4;
  assign fetch_valid = fetch_valid_q;
  assign fetch_data = output_q[95:0];
  assign fetch_carrier = output_q[101];
  assign fetch_process = output_q[100:98];
  assign fetch_first = output_q[97];
  assign fetch_last = output_q[96];

endmodule
