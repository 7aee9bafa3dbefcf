// ----------------------------------------------------------------------------
// erbach_tbr.v  Dual-carrier transport-block reassembler, top level
// ----------------------------------------------------------------------------

module erbach_tbr #(
  parameter POSITIONS_PER_CYCLE = 5
) (
  input  wire                             clk,
  input  wire                             rst_n,
  input  wire                             s_axi_aclk,
  input  wire                             s_axi_aresetn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]                       scan_in,
  input  wire                             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]                       scan_out,
  input  wire                             test_mode,

  input  wire                             dmp0_valid,
  output wire                             dmp0_ready,
  input  wire [6*POSITIONS_PER_CYCLE-1:0] dmp0_data,
  input  wire [3:0]                       dmp0_count,
  input  wire                             dmp0_last,
  input  wire                             dmp1_valid,
  output wire                             dmp1_ready,
  input  wire [6*POSITIONS_PER_CYCLE-1:0] dmp1_data,
  input  wire [3:0]                       dmp1_count,
  input  wire                             dmp1_last,

  input  wire                             scch0_valid,
  input  wire                             scch0_sched,
  input  wire [2:0]                       scch0_process,
  input  wire [2:0]                       scch0_rv,
  input  wire                             scch0_ndi,
  input  wire                             scch0_order_valid,
  input  wire [2:0]                       scch0_order_type,
  input  wire [2:0]                       scch0_order,
  input  wire                             scch1_sched,
  input  wire [2:0]                       scch1_process,
  input  wire [2:0]                       scch1_rv,
  input  wire                             scch1_ndi,
  input  wire                             scch1_order_valid,
  input  wire [2:0]                       scch1_order_type,
  input  wire [2:0]                       scch1_order,

  input  wire                             dec0_valid,
  input  wire [31:0]                      dec0_data,
  input  wire                             dec0_first,
  input  wire                             dec0_last,
  input  wire                             dec1_valid,
  input  wire [31:0]                      dec1_data,
  input  wire                             dec1_first,
  input  wire                             dec1_last,

  output wire                             fetch_valid,
  input  wire                             fetch_ready,
  output wire [95:0]                      fetch_data,
  output wire                             fetch_carrier,
  output wire [2:0]                       fetch_process,
  output wire                             fetch_first,
  output wire                             fetch_last,
  output wire                             fetch_flush,
  input  wire                             fetch_idle,

  output wire                             sb0_rd_en,
  output wire [15:0]                      sb0_rd_addr,
  input  wire [95:0]                      sb0_rd_data,
  output wire                             sb0_wr_en,
  output wire [15:0]                      sb0_wr_addr,
  output wire [95:0]                      sb0_wr_data,
  output wire                             sb1_rd_en,
  output wire [15:0]                      sb1_rd_addr,
  input  wire [95:0]                      sb1_rd_data,
  output wire                             sb1_wr_en,
  output wire [15:0]                      sb1_wr_addr,
  output wire [95:0]                      sb1_wr_data,

  output wire                             mac_valid,
  input  wire                             mac_ready,
  output wire [63:0]                      mac_data,
  output wire                             mac_first,
  output wire                             mac_last,
  output wire                             mac_carrier,
  output wire [2:0]                       mac_process,
  output wire [15:0]                      mac_size,

  input  wire                             ce_valid,
  input  wire [4:0]                       ce_cqi0,
  input  wire [4:0]                       ce_cqi1,
  input  wire [1:0]                       ce_pci0,
  input  wire [1:0]                       ce_pci1,
  output wire                             fb_valid,
  output wire [9:0]                       fb_ack,
  output wire                             fb_ack_dtx,
  output wire                             fb_dual,
  output wire [4:0]                       fb_cqi0,
  output wire [4:0]                       fb_cqi1,
  output wire [1:0]                       fb_pci0,
  output wire [1:0]                       fb_pci1,

  input  wire                             s_axi_awvalid,
  output wire                             s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]                      s_axi_awaddr,
  input  wire [2:0]                       s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire                             s_axi_wvalid,
  output wire                             s_axi_wready,
  input  wire [31:0]                      s_axi_wdata,
  input  wire [3:0]                       s_axi_wstrb,
  output wire                             s_axi_bvalid,
  input  wire                             s_axi_bready,
  output wire [1:0]                       s_axi_bresp,
  input  wire                             s_axi_arvalid,
  output wire                             s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]                      s_axi_araddr,
  input  wire [2:0]                       s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire                             s_axi_rvalid,
  input  wire                             s_axi_rready,
  output wire [31:0]                      s_axi_rdata,
  output wire [1:0]                       s_axi_rresp
);

  // The flow stitches the scan chains
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  wire core_reset_n;
  wire axi_reset_n;
  wire axi_reset_n_early;

  // No core port needs the early release
  /* verilator lint_off PINCONNECTEMPTY */
  tbr_reset_sync core_reset_sync (
    .clk           (clk),
    .reset_pin_n   (rst_n),
    .test_mode     (test_mode),
    .reset_n       (core_reset_n),
    .reset_n_early ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The bus readies leave the reset one edge ahead of the domain
  tbr_reset_sync #(
    .EARLY (1)
  ) axi_reset_sync (
    .clk           (s_axi_aclk),
    .reset_pin_n   (s_axi_aresetn),
    .test_mode     (test_mode),
    .reset_n       (axi_reset_n),
    .reset_n_early (axi_reset_n_early)
  );

  // --------------------------------------------------------------------------
  // Register file and parameter SRAM access
  // --------------------------------------------------------------------------

  wire        secondary_enable;
  wire        secondary_active;
  wire        decoder_flush;
  wire [1:0]  discard_increment;
  wire [1:0]  crc_fail_increment;
  wire        access0_request;
  wire        access1_request;
  wire        access_write;
  wire [7:0]  access_address;
  wire [31:0] access_write_data;
  wire        access0_acknowledge;
  wire        access1_acknowledge;
  wire [31:0] access0_read_data;
  wire [31:0] access1_read_data;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] scramble_seed;
  /* verilator lint_on UNUSEDSIGNAL */

  tbr_axil #(
    .POSITIONS_PER_CYCLE (POSITIONS_PER_CYCLE)
  ) axil (
    .s_axi_aclk          (s_axi_aclk),
    .axi_reset_n         (axi_reset_n),
    .axi_reset_n_early   (axi_reset_n_early),
    .clk                 (clk),
    .core_reset_n        (core_reset_n),
    .test_mode           (test_mode),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr[11:2]),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr[11:2]),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .secondary_enable    (secondary_enable),
    .scramble_seed       (scramble_seed),
    .secondary_active    (secondary_active),
    .decoder_flush       (decoder_flush),
    .discard_increment   (discard_increment),
    .crc_fail_increment  (crc_fail_increment),
    .access0_request     (access0_request),
    .access1_request     (access1_request),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access0_acknowledge (access0_acknowledge),
    .access1_acknowledge (access1_acknowledge),
    .access0_read_data   (access0_read_data),
    .access1_read_data   (access1_read_data)
  );

  // --------------------------------------------------------------------------
  // HS-SCCH decode and parameter lookup
  // --------------------------------------------------------------------------

  wire        record_full;
  wire        record_valid;
  wire        record_sched0;
  wire        record_sched1;
  wire        order0_valid;
  wire        order0_activate;
  wire        order1_valid;
  wire        order1_activate;

  wire        job0_valid;
  wire        job0_ready;
  wire        job0_new_data;
  wire [2:0]  job0_process;
  wire [15:0] job0_n_sys;
  wire [15:0] job0_n_par;
  wire [15:0] job0_nt_sys;
  wire [15:0] job0_nt_p1;
  wire [15:0] job0_nt_p2;
  wire        job0_s;
  wire [1:0]  job0_r;
  wire [1:0]  job0_rmax_log2;
  wire [2:0]  job0_n_row;
  wire [14:0] job0_n_col;
  wire        block0_valid;
  wire [2:0]  block0_process;
  wire [15:0] block0_tb_size;
  wire [3:0]  block0_fillers;

  wire        job1_valid;
  wire        job1_ready;
  wire        job1_new_data;
  wire [2:0]  job1_process;
  wire [15:0] job1_n_sys;
  wire [15:0] job1_n_par;
  wire [15:0] job1_nt_sys;
  wire [15:0] job1_nt_p1;
  wire [15:0] job1_nt_p2;
  wire        job1_s;
  wire [1:0]  job1_r;
  wire [1:0]  job1_rmax_log2;
  wire [2:0]  job1_n_row;
  wire [14:0] job1_n_col;
  wire        block1_valid;
  wire [2:0]  block1_process;
  wire [15:0] block1_tb_size;
  wire [3:0]  block1_fillers;

  // Both carriers take their record valid from this one register
  reg scch_valid_q;

  always @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      scch_valid_q <= 1'b0;
    else
      scch_valid_q <= scch0_valid;
  end

  tbr_param param0 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .scch_valid_q       (scch_valid_q),
    .scch_sched         (scch0_sched),
    .scch_process       (scch0_process),
    .scch_rv            (scch0_rv),
    .scch_ndi           (scch0_ndi),
    .scch_order_valid   (scch0_order_valid),
    .scch_order_type    (scch0_order_type),
    .scch_order         (scch0_order),
    .record_full        (record_full),
    .record_valid       (record_valid),
    .record_sched       (record_sched0),
    .order_valid        (order0_valid),
    .order_activate     (order0_activate),
    .job_valid          (job0_valid),
    .job_ready          (job0_ready),
    .job_new_data       (job0_new_data),
    .job_process        (job0_process),
    .job_n_sys          (job0_n_sys),
    .job_n_par          (job0_n_par),
    .job_nt_sys         (job0_nt_sys),
    .job_nt_p1          (job0_nt_p1),
    .job_nt_p2          (job0_nt_p2),
    .job_s              (job0_s),
    .job_r              (job0_r),
    .job_rmax_log2      (job0_rmax_log2),
    .job_n_row          (job0_n_row),
    .job_n_col          (job0_n_col),
    .block_valid        (block0_valid),
    .block_process      (block0_process),
    .block_tb_size      (block0_tb_size),
    .block_fillers      (block0_fillers),
    .access_request     (access0_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access0_acknowledge),
    .access_read_data   (access0_read_data)
  );

  // The record valid of carrier 0 stands for both
  /* verilator lint_off PINCONNECTEMPTY */
  tbr_param param1 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .scch_valid_q       (scch_valid_q),
    .scch_sched         (scch1_sched),
    .scch_process       (scch1_process),
    .scch_rv            (scch1_rv),
    .scch_ndi           (scch1_ndi),
    .scch_order_valid   (scch1_order_valid),
    .scch_order_type    (scch1_order_type),
    .scch_order         (scch1_order),
    .record_full        (record_full),
    .record_valid       (),
    .record_sched       (record_sched1),
    .order_valid        (order1_valid),
    .order_activate     (order1_activate),
    .job_valid          (job1_valid),
    .job_ready          (job1_ready),
    .job_new_data       (job1_new_data),
    .job_process        (job1_process),
    .job_n_sys          (job1_n_sys),
    .job_n_par          (job1_n_par),
    .job_nt_sys         (job1_nt_sys),
    .job_nt_p1          (job1_nt_p1),
    .job_nt_p2          (job1_nt_p2),
    .job_s              (job1_s),
    .job_r              (job1_r),
    .job_rmax_log2      (job1_rmax_log2),
    .job_n_row          (job1_n_row),
    .job_n_col          (job1_n_col),
    .block_valid        (block1_valid),
    .block_process      (block1_process),
    .block_tb_size      (block1_tb_size),
    .block_fillers      (block1_fillers),
    .access_request     (access1_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access1_acknowledge),
    .access_read_data   (access1_read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // De-rate-matching
  // --------------------------------------------------------------------------

  wire        derm0_start_enable;
  wire        word0_valid;
  wire        word0_ready;
  wire [16:0] word0_address;
  wire [95:0] word0_data;
  wire        word0_rmw;
  wire        subframe0_valid;
  wire [2:0]  subframe0_process;
  wire [12:0] subframe0_word_total;

  wire        derm1_start_enable;
  wire        word1_valid;
  wire        word1_ready;
  wire [16:0] word1_address;
  wire [95:0] word1_data;
  wire        word1_rmw;
  wire        subframe1_valid;
  wire [2:0]  subframe1_process;
  wire [12:0] subframe1_word_total;

  tbr_derm #(
    .POSITIONS_PER_CYCLE (POSITIONS_PER_CYCLE),
    .CARRIER             (0)
  ) derm0 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .test_mode       (test_mode),
    .job_valid       (job0_valid),
    .job_ready       (job0_ready),
    .job_new_data    (job0_new_data),
    .job_process     (job0_process),
    .job_n_sys       (job0_n_sys),
    .job_n_par       (job0_n_par),
    .job_nt_sys      (job0_nt_sys),
    .job_nt_p1       (job0_nt_p1),
    .job_nt_p2       (job0_nt_p2),
    .job_s           (job0_s),
    .job_r           (job0_r),
    .job_rmax_log2   (job0_rmax_log2),
    .job_n_row       (job0_n_row),
    .job_n_col       (job0_n_col),
    .start_enable    (derm0_start_enable),
    .dmp_valid       (dmp0_valid),
    .dmp_ready       (dmp0_ready),
    .dmp_data        (dmp0_data),
    .dmp_count       (dmp0_count),
    .dmp_last        (dmp0_last),
    .word_valid      (word0_valid),
    .word_ready      (word0_ready),
    .word_address    (word0_address),
    .word_data       (word0_data),
    .word_rmw        (word0_rmw),
    .done_valid      (subframe0_valid),
    .done_ready      (1'b1),             // the arbiter takes the pulse in any cycle
    .done_process    (subframe0_process),
    .done_word_total (subframe0_word_total)
  );

  tbr_derm #(
    .POSITIONS_PER_CYCLE (POSITIONS_PER_CYCLE),
    .CARRIER             (1)
  ) derm1 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .test_mode       (test_mode),
    .job_valid       (job1_valid),
    .job_ready       (job1_ready),
    .job_new_data    (job1_new_data),
    .job_process     (job1_process),
    .job_n_sys       (job1_n_sys),
    .job_n_par       (job1_n_par),
    .job_nt_sys      (job1_nt_sys),
    .job_nt_p1       (job1_nt_p1),
    .job_nt_p2       (job1_nt_p2),
    .job_s           (job1_s),
    .job_r           (job1_r),
    .job_rmax_log2   (job1_rmax_log2),
    .job_n_row       (job1_n_row),
    .job_n_col       (job1_n_col),
    .start_enable    (derm1_start_enable),
    .dmp_valid       (dmp1_valid),
    .dmp_ready       (dmp1_ready),
    .dmp_data        (dmp1_data),
    .dmp_count       (dmp1_count),
    .dmp_last        (dmp1_last),
    .word_valid      (word1_valid),
    .word_ready      (word1_ready),
    .word_address    (word1_address),
    .word_data       (word1_data),
    .word_rmw        (word1_rmw),
    .done_valid      (subframe1_valid),
    .done_ready      (1'b1),             // the arbiter takes the pulse in any cycle
    .done_process    (subframe1_process),
    .done_word_total (subframe1_word_total)
  );

  // --------------------------------------------------------------------------
  // Soft-buffer arbiter and decoder fetch
  // --------------------------------------------------------------------------

  wire flushing;

  tbr_arbiter arbiter (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .test_mode        (test_mode),
    .word0_valid      (word0_valid),
    .word0_ready      (word0_ready),
    .word0_address    (word0_address),
    .word0_data       (word0_data),
    .word0_rmw        (word0_rmw),
    .done0_valid      (subframe0_valid),
    .done0_process    (subframe0_process),
    .done0_word_total (subframe0_word_total),
    .start0_enable    (derm0_start_enable),
    .word1_valid      (word1_valid),
    .word1_ready      (word1_ready),
    .word1_address    (word1_address),
    .word1_data       (word1_data),
    .word1_rmw        (word1_rmw),
    .done1_valid      (subframe1_valid),
    .done1_process    (subframe1_process),
    .done1_word_total (subframe1_word_total),
    .start1_enable    (derm1_start_enable),
    .sb0_rd_en        (sb0_rd_en),
    .sb0_rd_addr      (sb0_rd_addr),
    .sb0_rd_data      (sb0_rd_data),
    .sb0_wr_en        (sb0_wr_en),
    .sb0_wr_addr      (sb0_wr_addr),
    .sb0_wr_data      (sb0_wr_data),
    .sb1_rd_en        (sb1_rd_en),
    .sb1_rd_addr      (sb1_rd_addr),
    .sb1_rd_data      (sb1_rd_data),
    .sb1_wr_en        (sb1_wr_en),
    .sb1_wr_addr      (sb1_wr_addr),
    .sb1_wr_data      (sb1_wr_data),
    .fetch_valid      (fetch_valid),
    .fetch_ready      (fetch_ready),
    .fetch_data       (fetch_data),
    .fetch_carrier    (fetch_carrier),
    .fetch_process    (fetch_process),
    .fetch_first      (fetch_first),
    .fetch_last       (fetch_last),
    .fetch_flush      (fetch_flush),
    .fetch_idle       (fetch_idle),
    .flushing         (flushing)
  );

  assign decoder_flush = flushing;

  // --------------------------------------------------------------------------
  // Desegmentation and block buffers
  // --------------------------------------------------------------------------

  wire        verdict0_valid;
  wire        verdict0_ack;
  wire        verdict1_valid;
  wire        verdict1_ack;

  wire [1:0]  half0_free;
  wire        claim0_valid;
  wire        claim0_half;
  wire [2:0]  claim0_process;
  wire [15:0] claim0_size;
  wire        store0_valid;
  wire        store0_half;
  wire [9:0]  store0_address;
  wire [63:0] store0_data;
  wire        done0_valid;
  wire        done0_half;
  wire        done0_pass;

  wire [1:0]  half1_free;
  wire        claim1_valid;
  wire        claim1_half;
  wire [2:0]  claim1_process;
  wire [15:0] claim1_size;
  wire        store1_valid;
  wire        store1_half;
  wire [9:0]  store1_address;
  wire [63:0] store1_data;
  wire        done1_valid;
  wire        done1_half;
  wire        done1_pass;

  tbr_deseg deseg0 (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .test_mode      (test_mode),
    .dec_valid      (dec0_valid),
    .dec_data       (dec0_data),
    .dec_first      (dec0_first),
    .dec_last       (dec0_last),
    .flushing       (flushing),
    .scramble_seed  (scramble_seed),
    .record_valid   (block0_valid),
    .record_process (block0_process),
    .record_size    (block0_tb_size),
    .record_fillers (block0_fillers),
    .half_free      (half0_free),
    .claim_valid    (claim0_valid),
    .claim_half     (claim0_half),
    .claim_process  (claim0_process),
    .claim_size     (claim0_size),
    .write_valid    (store0_valid),
    .write_half     (store0_half),
    .write_address  (store0_address),
    .write_data     (store0_data),
    .done_valid     (done0_valid),
    .done_half      (done0_half),
    .done_pass      (done0_pass),
    .verdict_valid  (verdict0_valid),
    .verdict_ack    (verdict0_ack),
    .crc_fail       (crc_fail_increment[0]),
    .discard        (discard_increment[0])
  );

  tbr_deseg deseg1 (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .test_mode      (test_mode),
    .dec_valid      (dec1_valid),
    .dec_data       (dec1_data),
    .dec_first      (dec1_first),
    .dec_last       (dec1_last),
    .flushing       (flushing),
    .scramble_seed  (scramble_seed),
    .record_valid   (block1_valid),
    .record_process (block1_process),
    .record_size    (block1_tb_size),
    .record_fillers (block1_fillers),
    .half_free      (half1_free),
    .claim_valid    (claim1_valid),
    .claim_half     (claim1_half),
    .claim_process  (claim1_process),
    .claim_size     (claim1_size),
    .write_valid    (store1_valid),
    .write_half     (store1_half),
    .write_address  (store1_address),
    .write_data     (store1_data),
    .done_valid     (done1_valid),
    .done_half      (done1_half),
    .done_pass      (done1_pass),
    .verdict_valid  (verdict1_valid),
    .verdict_ack    (verdict1_ack),
    .crc_fail       (crc_fail_increment[1]),
    .discard        (discard_increment[1])
  );

  wire        full0_valid;
  wire        full0_half;
  wire [2:0]  full0_process;
  wire [15:0] full0_size;
  wire        full1_valid;
  wire        full1_half;
  wire [2:0]  full1_process;
  wire [15:0] full1_size;

  wire        drain0_valid;
  wire        drain1_valid;
  wire        drain_half;
  wire        read0_enable;
  wire        read1_enable;
  wire        read_half;
  wire [9:0]  read_address;
  wire        read0_valid;
  wire [63:0] read0_data;
  wire        read1_valid;
  wire [63:0] read1_data;
  wire        release0_valid;
  wire        release1_valid;
  wire        release_half;

  tbr_blkbuf blkbuf0 (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .test_mode     (test_mode),
    .half_free     (half0_free),
    .claim_valid   (claim0_valid),
    .claim_half    (claim0_half),
    .claim_process (claim0_process),
    .claim_size    (claim0_size),
    .write_valid   (store0_valid),
    .write_half    (store0_half),
    .write_address (store0_address),
    .write_data    (store0_data),
    .done_valid    (done0_valid),
    .done_half     (done0_half),
    .done_pass     (done0_pass),
    .full_valid    (full0_valid),
    .full_half     (full0_half),
    .full_process  (full0_process),
    .full_size     (full0_size),
    .drain_valid   (drain0_valid),
    .drain_half    (drain_half),
    .read_enable   (read0_enable),
    .read_half     (read_half),
    .read_address  (read_address),
    .read_valid    (read0_valid),
    .read_data     (read0_data),
    .release_valid (release0_valid),
    .release_half  (release_half)
  );

  tbr_blkbuf blkbuf1 (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .test_mode     (test_mode),
    .half_free     (half1_free),
    .claim_valid   (claim1_valid),
    .claim_half    (claim1_half),
    .claim_process (claim1_process),
    .claim_size    (claim1_size),
    .write_valid   (store1_valid),
    .write_half    (store1_half),
    .write_address (store1_address),
    .write_data    (store1_data),
    .done_valid    (done1_valid),
    .done_half     (done1_half),
    .done_pass     (done1_pass),
    .full_valid    (full1_valid),
    .full_half     (full1_half),
    .full_process  (full1_process),
    .full_size     (full1_size),
    .drain_valid   (drain1_valid),
    .drain_half    (drain_half),
    .read_enable   (read1_enable),
    .read_half     (read_half),
    .read_address  (read_address),
    .read_valid    (read1_valid),
    .read_data     (read1_data),
    .release_valid (release1_valid),
    .release_half  (release_half)
  );

  // --------------------------------------------------------------------------
  // MAC-ehs drain
  // --------------------------------------------------------------------------

  tbr_mac_if mac_if (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .test_mode      (test_mode),
    .full0_valid    (full0_valid),
    .full0_half     (full0_half),
    .full0_process  (full0_process),
    .full0_size     (full0_size),
    .full1_valid    (full1_valid),
    .full1_half     (full1_half),
    .full1_process  (full1_process),
    .full1_size     (full1_size),
    .drain0_valid   (drain0_valid),
    .drain1_valid   (drain1_valid),
    .drain_half     (drain_half),
    .read0_enable   (read0_enable),
    .read1_enable   (read1_enable),
    .read_half      (read_half),
    .read_address   (read_address),
    .read0_valid    (read0_valid),
    .read0_data     (read0_data),
    .read1_valid    (read1_valid),
    .read1_data     (read1_data),
    .release0_valid (release0_valid),
    .release1_valid (release1_valid),
    .release_half   (release_half),
    .mac_valid      (mac_valid),
    .mac_ready      (mac_ready),
    .mac_data       (mac_data),
    .mac_first      (mac_first),
    .mac_last       (mac_last),
    .mac_carrier    (mac_carrier),
    .mac_process    (mac_process),
    .mac_size       (mac_size)
  );

  // --------------------------------------------------------------------------
  // HS-DPCCH composer
  // --------------------------------------------------------------------------

  tbr_dpcch dpcch (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .secondary_enable (secondary_enable),
    .record_valid     (record_valid),
    .record_sched0    (record_sched0),
    .record_sched1    (record_sched1),
    .record_full      (record_full),
    .order0_valid     (order0_valid),
    .order0_activate  (order0_activate),
    .order1_valid     (order1_valid),
    .order1_activate  (order1_activate),
    .secondary_active (secondary_active),
    .verdict0_valid   (verdict0_valid),
    .verdict0_ack     (verdict0_ack),
    .verdict1_valid   (verdict1_valid),
    .verdict1_ack     (verdict1_ack),
    .ce_valid         (ce_valid),
    .ce_cqi0          (ce_cqi0),
    .ce_pci0          (ce_pci0),
    .ce_cqi1          (ce_cqi1),
    .ce_pci1          (ce_pci1),
    .fb_valid         (fb_valid),
    .fb_ack           (fb_ack),
    .fb_ack_dtx       (fb_ack_dtx),
    .fb_dual          (fb_dual),
    .fb_cqi0          (fb_cqi0),
    .fb_pci0          (fb_pci0),
    .fb_cqi1          (fb_cqi1),
    .fb_pci1          (fb_pci1)
  );

endmodule
