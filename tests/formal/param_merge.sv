// ----------------------------------------------------------------------------
// param_merge.sv  HS-SCCH valid registers of both tbr_param instances
// ----------------------------------------------------------------------------

module param_merge #(
  parameter BAD = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scch_valid,

  input  wire        scch0_sched,
  input  wire [2:0]  scch0_process,
  input  wire [2:0]  scch0_rv,
  input  wire        scch0_ndi,
  input  wire        scch0_order_valid,
  input  wire [2:0]  scch0_order_type,
  input  wire [2:0]  scch0_order,
  input  wire        record0_full,
  input  wire        job0_ready,
  input  wire        access0_request,
  input  wire        access0_write,
  input  wire [7:0]  access0_address,
  input  wire [31:0] access0_write_data,

  input  wire        scch1_sched,
  input  wire [2:0]  scch1_process,
  input  wire [2:0]  scch1_rv,
  input  wire        scch1_ndi,
  input  wire        scch1_order_valid,
  input  wire [2:0]  scch1_order_type,
  input  wire [2:0]  scch1_order,
  input  wire        record1_full,
  input  wire        job1_ready,
  input  wire        access1_request,
  input  wire        access1_write,
  input  wire [7:0]  access1_address,
  input  wire [31:0] access1_write_data
);

  // Shared clk, rst_n and scch_valid as in erbach_tbr, functional mode only
  tbr_param param0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .scch_valid         (scch_valid),
    .scch_sched         (scch0_sched),
    .scch_process       (scch0_process),
    .scch_rv            (scch0_rv),
    .scch_ndi           (scch0_ndi),
    .scch_order_valid   (scch0_order_valid),
    .scch_order_type    (scch0_order_type),
    .scch_order         (scch0_order),
    .record_full        (record0_full),
    .record_valid       (),
    .record_sched       (),
    .order_valid        (),
    .order_activate     (),
    .job_valid          (),
    .job_ready          (job0_ready),
    .job_new_data       (),
    .job_process        (),
    .job_n_sys          (),
    .job_n_par          (),
    .job_nt_sys         (),
    .job_nt_p1          (),
    .job_nt_p2          (),
    .job_s              (),
    .job_r              (),
    .job_rmax_log2      (),
    .job_n_row          (),
    .job_n_col          (),
    .block_valid        (),
    .block_process      (),
    .block_tb_size      (),
    .block_fillers      (),
    .access_request     (access0_request),
    .access_write       (access0_write),
    .access_address     (access0_address),
    .access_write_data  (access0_write_data),
    .access_acknowledge (),
    .access_read_data   ()
  );

  tbr_param param1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .scch_valid         (scch_valid),
    .scch_sched         (scch1_sched),
    .scch_process       (scch1_process),
    .scch_rv            (scch1_rv),
    .scch_ndi           (scch1_ndi),
    .scch_order_valid   (scch1_order_valid),
    .scch_order_type    (scch1_order_type),
    .scch_order         (scch1_order),
    .record_full        (record1_full),
    .record_valid       (),
    .record_sched       (),
    .order_valid        (),
    .order_activate     (),
    .job_valid          (),
    .job_ready          (job1_ready),
    .job_new_data       (),
    .job_process        (),
    .job_n_sys          (),
    .job_n_par          (),
    .job_nt_sys         (),
    .job_nt_p1          (),
    .job_nt_p2          (),
    .job_s              (),
    .job_r              (),
    .job_rmax_log2      (),
    .job_n_row          (),
    .job_n_col          (),
    .block_valid        (),
    .block_process      (),
    .block_tb_size      (),
    .block_fillers      (),
    .access_request     (access1_request),
    .access_write       (access1_write),
    .access_address     (access1_address),
    .access_write_data  (access1_write_data),
    .access_acknowledge (),
    .access_read_data   ()
  );

  // Reset until the first clock edge
  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @* begin
    if (first)
      assume (!rst_n);
  end

  // Merged pair
  always @* begin
    if (BAD)
      assert (param0.scch_valid_q == param1.scch_order_valid_q);
    else
      assert (param0.scch_valid_q == param1.scch_valid_q);
  end

endmodule
