// ----------------------------------------------------------------------------
// parity_order_tb.sv  Bank words of new-data subframes from TS 25.212 vectors
// ----------------------------------------------------------------------------
//
// Runs one case folder written by tests/parity_order.py (the parity order of
// the HARQ bit collection, by default) or by tests/queue_full.py (word
// requests that meet full bank queues). Plusargs:
//   +case=DIR      the case folder, tests/cases/parity_order by default
//   +even_beats    carrier 1 sends beats of P values, as carrier 0 does;
//                  by default its beats carry 1 to P values in turn
//   +pace=writes   a record follows the previous one once every bank write of
//                  that record has been seen, while its fetch words may still
//                  be streaming; by default it waits for the fetch words too

`timescale 1ns/1ps

module parity_order_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int    POSITIONS       = 5;
  localparam int    RECORD_GAP      = 64;
  localparam int    RECORD_TIMEOUT  = 4000;
  localparam int    WATCHDOG_CYCLES = 40000;
  localparam int    ERROR_LIMIT     = 100;

  string case_directory = "tests/cases/parity_order";
  bit    even_beats     = 1'b0;
  bit    pace_writes    = 1'b0;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
  } config_write_t;

  typedef struct packed {
    logic        sched;
    logic [2:0]  process;
    logic [2:0]  rv;
    logic        ndi;
    logic        order_valid;
    logic [2:0]  order_type;
    logic [2:0]  order;
  } scch_field_t;

  typedef struct packed {
    logic [5:0]  value;
    int          record;
  } soft_value_t;

  typedef struct packed {
    logic [2:0]  process;
    logic        first;
    logic        last;
    logic [95:0] data;
    int          record;
  } fetch_word_t;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   s_axi_aclk = 1'b0;
  logic                   s_axi_aresetn = 1'b0;
  logic [7:0]             scan_out;

  logic [1:0]             dmp_valid = '0;
  logic [1:0]             dmp_ready;
  logic [6*POSITIONS-1:0] dmp_data [2];
  logic [3:0]             dmp_count [2];
  logic [1:0]             dmp_last = '0;

  logic                   scch0_valid = 1'b0;
  scch_field_t            scch_field [2];

  logic                   fetch_valid;
  logic                   fetch_ready = 1'b1;
  logic [95:0]            fetch_data;
  logic                   fetch_carrier;
  logic [2:0]             fetch_process;
  logic                   fetch_first;
  logic                   fetch_last;
  logic                   fetch_flush;

  logic [1:0]             sb_rd_en;
  logic [15:0]            sb_rd_addr [2];
  logic [95:0]            sb_rd_data [2];
  logic [1:0]             sb_wr_en;
  logic [15:0]            sb_wr_addr [2];
  logic [95:0]            sb_wr_data [2];

  logic                   mac_valid;
  logic [63:0]            mac_data;
  logic                   mac_first;
  logic                   mac_last;
  logic                   mac_carrier;
  logic [2:0]             mac_process;
  logic [15:0]            mac_size;

  logic                   fb_valid;
  logic [9:0]             fb_ack;
  logic                   fb_ack_dtx;
  logic                   fb_dual;
  logic [4:0]             fb_cqi0;
  logic [4:0]             fb_cqi1;
  logic [1:0]             fb_pci0;
  logic [1:0]             fb_pci1;

  logic                   s_axi_awvalid = 1'b0;
  logic                   s_axi_awready;
  logic [11:0]            s_axi_awaddr = '0;
  logic                   s_axi_wvalid = 1'b0;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata = '0;
  logic [3:0]             s_axi_wstrb = '0;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready = 1'b0;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid = 1'b0;
  logic                   s_axi_arready;
  logic [11:0]            s_axi_araddr = '0;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready = 1'b0;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;

  initial begin
    for (int c = 0; c < 2; c++) begin
      dmp_data[c]   = '0;
      dmp_count[c]  = '0;
      scch_field[c] = '0;
      sb_rd_data[c] = '0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  erbach_tbr dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axi_aclk         (s_axi_aclk),
    .s_axi_aresetn      (s_axi_aresetn),
    .scan_in            (8'd0),
    .scan_out           (scan_out),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .dmp0_valid         (dmp_valid[0]),
    .dmp0_ready         (dmp_ready[0]),
    .dmp0_data          (dmp_data[0]),
    .dmp0_count         (dmp_count[0]),
    .dmp0_last          (dmp_last[0]),
    .dmp1_valid         (dmp_valid[1]),
    .dmp1_ready         (dmp_ready[1]),
    .dmp1_data          (dmp_data[1]),
    .dmp1_count         (dmp_count[1]),
    .dmp1_last          (dmp_last[1]),
    .scch0_valid        (scch0_valid),
    .scch0_sched        (scch_field[0].sched),
    .scch0_process      (scch_field[0].process),
    .scch0_rv           (scch_field[0].rv),
    .scch0_ndi          (scch_field[0].ndi),
    .scch0_order_valid  (scch_field[0].order_valid),
    .scch0_order_type   (scch_field[0].order_type),
    .scch0_order        (scch_field[0].order),
    .scch1_sched        (scch_field[1].sched),
    .scch1_process      (scch_field[1].process),
    .scch1_rv           (scch_field[1].rv),
    .scch1_ndi          (scch_field[1].ndi),
    .scch1_order_valid  (scch_field[1].order_valid),
    .scch1_order_type   (scch_field[1].order_type),
    .scch1_order        (scch_field[1].order),
    .dec0_valid         (1'b0),
    .dec0_data          (32'd0),
    .dec0_first         (1'b0),
    .dec0_last          (1'b0),
    .dec1_valid         (1'b0),
    .dec1_data          (32'd0),
    .dec1_first         (1'b0),
    .dec1_last          (1'b0),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_data         (fetch_data),
    .fetch_carrier      (fetch_carrier),
    .fetch_process      (fetch_process),
    .fetch_first        (fetch_first),
    .fetch_last         (fetch_last),
    .fetch_flush        (fetch_flush),
    .fetch_idle         (1'b1),
    .sb0_rd_en          (sb_rd_en[0]),
    .sb0_rd_addr        (sb_rd_addr[0]),
    .sb0_rd_data        (sb_rd_data[0]),
    .sb0_wr_en          (sb_wr_en[0]),
    .sb0_wr_addr        (sb_wr_addr[0]),
    .sb0_wr_data        (sb_wr_data[0]),
    .sb1_rd_en          (sb_rd_en[1]),
    .sb1_rd_addr        (sb_rd_addr[1]),
    .sb1_rd_data        (sb_rd_data[1]),
    .sb1_wr_en          (sb_wr_en[1]),
    .sb1_wr_addr        (sb_wr_addr[1]),
    .sb1_wr_data        (sb_wr_data[1]),
    .mac_valid          (mac_valid),
    .mac_ready          (1'b1),
    .mac_data           (mac_data),
    .mac_first          (mac_first),
    .mac_last           (mac_last),
    .mac_carrier        (mac_carrier),
    .mac_process        (mac_process),
    .mac_size           (mac_size),
    .ce_valid           (1'b0),
    .ce_cqi0            (5'd0),
    .ce_cqi1            (5'd0),
    .ce_pci0            (2'd0),
    .ce_pci1            (2'd0),
    .fb_valid           (fb_valid),
    .fb_ack             (fb_ack),
    .fb_ack_dtx         (fb_ack_dtx),
    .fb_dual            (fb_dual),
    .fb_cqi0            (fb_cqi0),
    .fb_cqi1            (fb_cqi1),
    .fb_pci0            (fb_pci0),
    .fb_pci1            (fb_pci1),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awprot       (3'b000),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arprot       (3'b000),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp)
  );

  // ==========================================================================
  // Errors and the end of a run
  // ==========================================================================

  int    error_count = 0;
  string first_error = "";
  string stream_names [3] = '{"systematic", "parity 1", "parity 2"};
  int    stream_words [3] = '{0, 0, 0};
  int    stream_wrong [3] = '{0, 0, 0};
  int    fetch_checked = 0;

  function automatic void finish_run();
    for (int s = 0; s < 3; s++)
      $display("NOTE %-10s words %0d written, %0d wrong", stream_names[s], stream_words[s], stream_wrong[s]);
    $display("NOTE %0d fetch words checked", fetch_checked);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first at %s", error_count, first_error);
    $finish;
  endfunction

  function automatic void bench_error(input string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (first_error == "")
      first_error = $sformatf("cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endfunction

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  real    period_ns = 8.695;
  real    high_ns;
  real    low_ns;
  longint cycle = 0;

  // s_axi_aclk toggles with every rising clk edge, so it rises with every second one
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns);
      cycle++;
      clk        = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      #(high_ns);
      clk = 1'b0;
      if (cycle >= WATCHDOG_CYCLES) begin
        bench_error($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  string         file_lines [$];
  config_write_t config_writes [$];
  scch_field_t   records [$][2];
  soft_value_t   soft_values [2][$];
  fetch_word_t   fetch_expect [2][$];

  logic [95:0]   write_expect [int unsigned];
  int            write_stream [int unsigned];
  int            write_word [int unsigned];
  int            write_record [int unsigned];
  bit            write_seen [int unsigned];
  int            writes_due [int];
  int            writes_done [int];
  int            fetch_due [int];
  int            fetch_done [int];

  task automatic read_case_file(input string name);
    int    fd;
    string line;
    string path;
    bit    first;

    file_lines.delete();
    path = {case_directory, "/", name};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      bench_error($sformatf("case file %s cannot be opened", path));
      finish_run();
    end
    first = 1'b1;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      if (first && line.len() > 0 && line[0] == "#") begin
        first = 1'b0;
        continue;
      end
      first = 1'b0;
      if (line.len() == 0 || line[0] == "\n")
        continue;
      file_lines.push_back(line);
    end
    $fclose(fd);
  endtask

  function automatic void parse_error(input string name, input string line);
    bench_error($sformatf("file %s: unparsed line '%s'", name, line));
  endfunction

  task automatic load_case();
    int fields;

    // parameter entries and CONTROL
    read_case_file("config.hex");
    foreach (file_lines[i]) begin
      config_write_t write;
      int            address;
      int            data;
      fields = $sscanf(file_lines[i], "%h %h", address, data);
      if (fields != 2)
        parse_error("config.hex", file_lines[i]);
      write.address = address[11:0];
      write.data    = data;
      config_writes.push_back(write);
    end

    // HS-SCCH records
    read_case_file("scch.hex");
    foreach (file_lines[i]) begin
      scch_field_t field [2];
      int          value [14];
      fields = $sscanf(file_lines[i], "%h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       value[0], value[1], value[2], value[3], value[4], value[5], value[6],
                       value[7], value[8], value[9], value[10], value[11], value[12], value[13]);
      if (fields != 14)
        parse_error("scch.hex", file_lines[i]);
      for (int c = 0; c < 2; c++) begin
        field[c].sched       = value[7*c+0][0];
        field[c].process     = value[7*c+1][2:0];
        field[c].rv          = value[7*c+2][2:0];
        field[c].ndi         = value[7*c+3][0];
        field[c].order_valid = value[7*c+4][0];
        field[c].order_type  = value[7*c+5][2:0];
        field[c].order       = value[7*c+6][2:0];
      end
      records.push_back(field);
    end

    // demapper values in bit-collection order
    for (int c = 0; c < 2; c++) begin
      read_case_file($sformatf("dmp%0d.hex", c));
      foreach (file_lines[i]) begin
        soft_value_t received;
        int          value;
        int          record;
        fields = $sscanf(file_lines[i], "%h %h", value, record);
        if (fields != 2)
          parse_error($sformatf("dmp%0d.hex", c), file_lines[i]);
        received.value  = value[5:0];
        received.record = record;
        soft_values[c].push_back(received);
      end
    end

    // bank words, keyed by the external word address
    read_case_file("expect_write.hex");
    foreach (file_lines[i]) begin
      int          bank;
      int          address;
      int          stream;
      int          word;
      logic [95:0] data;
      int          record;
      int unsigned key;
      fields = $sscanf(file_lines[i], "%h %h %h %h %h %h", bank, address, stream, word, data, record);
      if (fields != 6)
        parse_error("expect_write.hex", file_lines[i]);
      key = {address[15:0], bank[0]};
      if (write_expect.exists(key))
        bench_error($sformatf("expect_write.hex: word %h listed twice", key));
      write_expect[key] = data;
      write_stream[key] = stream;
      write_word[key]   = word;
      write_record[key] = record;
      if (!writes_due.exists(record))
        writes_due[record] = 0;
      writes_due[record]++;
    end

    // fetch words in address order per carrier
    read_case_file("expect_fetch.hex");
    foreach (file_lines[i]) begin
      fetch_word_t want;
      int          carrier;
      int          process;
      int          first;
      int          last;
      logic [95:0] data;
      int          record;
      fields = $sscanf(file_lines[i], "%h %h %h %h %h %h", carrier, process, first, last, data, record);
      if (fields != 6)
        parse_error("expect_fetch.hex", file_lines[i]);
      want.process = process[2:0];
      want.first   = first[0];
      want.last    = last[0];
      want.data    = data;
      want.record  = record;
      fetch_expect[carrier[0]].push_back(want);
      if (!fetch_due.exists(record))
        fetch_due[record] = 0;
      fetch_due[record]++;
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Tasks change the bus at a falling clk edge, away from the edges that
  // sample it, because Verilator runs a task's nonblocking assignments as
  // blocking ones. Handshakes are judged just before a rising s_axi_aclk.
  task automatic before_axi_edge();
    do
      @(negedge clk);
    while (s_axi_aclk !== 1'b0);
  endtask

  task automatic after_axi_edge();
    @(posedge s_axi_aclk);
    @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit         address_done;
    bit         data_done;
    bit         response_done;
    bit         address_taken;
    bit         data_taken;
    bit         response_taken;
    logic [1:0] response;
    int         waited;

    address_done  = 1'b0;
    data_done     = 1'b0;
    response_done = 1'b0;
    waited        = 0;
    before_axi_edge();
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    while (!response_done) begin
      address_taken  = s_axi_awvalid && s_axi_awready;
      data_taken     = s_axi_wvalid && s_axi_wready;
      response_taken = s_axi_bvalid && s_axi_bready;
      if (response_taken) begin
        response = s_axi_bresp;
        if (!(address_done && data_done))
          bench_error($sformatf("AXI write %h answered before both handshakes", address));
      end
      after_axi_edge();

      if (address_taken) begin
        address_done  = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done    = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (response_taken) begin
        response_done = 1'b1;
        s_axi_bready  = 1'b0;
      end
      if (++waited > 64) begin
        bench_error($sformatf("AXI write %h not answered within 64 s_axi_aclk cycles", address));
        finish_run();
      end
      before_axi_edge();
    end
    if (response != 2'b00)
      bench_error($sformatf("AXI write %h: BRESP %b", address, response));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit         response_done;
    bit         address_taken;
    bit         response_taken;
    logic [1:0] response;
    int         waited;

    response_done = 1'b0;
    waited        = 0;
    before_axi_edge();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    while (!response_done) begin
      address_taken  = s_axi_arvalid && s_axi_arready;
      response_taken = s_axi_rvalid && s_axi_rready;
      if (response_taken) begin
        response = s_axi_rresp;
        data     = s_axi_rdata;
      end
      after_axi_edge();

      if (address_taken)
        s_axi_arvalid = 1'b0;
      if (response_taken) begin
        response_done = 1'b1;
        s_axi_rready  = 1'b0;
      end
      if (++waited > 64) begin
        bench_error($sformatf("AXI read %h not answered within 64 s_axi_aclk cycles", address));
        finish_run();
      end
      before_axi_edge();
    end
    if (response != 2'b00)
      bench_error($sformatf("AXI read %h: RRESP %b", address, response));
  endtask

  // ==========================================================================
  // HS-SCCH records
  // ==========================================================================

  longint record_cycle = -1000;
  int     delivery_record [2] = '{-1, -1};

  // one cycle of scch0_valid, then the demapper opens the record's values
  task automatic present_record(input int k);
    @(negedge clk);
    scch0_valid   = 1'b1;
    scch_field[0] = records[k][0];
    scch_field[1] = records[k][1];
    record_cycle  = cycle;
    @(negedge clk);
    scch0_valid   = 1'b0;
    scch_field[0] = '0;
    scch_field[1] = '0;
    for (int c = 0; c < 2; c++)
      if (records[k][c].sched)
        delivery_record[c] = k;
  endtask

  // ==========================================================================
  // Demapper
  // ==========================================================================

  // Carrier 1 sends beats of 1 to P lanes in turn, so the parity alternation
  // is carried across beat boundaries at every lane offset.
  int beat_index [2] = '{0, 0};

  function automatic bit delivery_pending(input int c);
    return delivery_record[c] >= 0 && soft_values[c].size() != 0 &&
           soft_values[c][0].record == delivery_record[c];
  endfunction

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!dmp_valid[c] || dmp_ready[c]) begin
        if (delivery_pending(c)) begin
          logic [6*POSITIONS-1:0] data;
          int                     lanes;
          int                     count;
          bit                     last;

          lanes = (c == 1 && !even_beats) ? 1 + beat_index[c] % POSITIONS : POSITIONS;
          beat_index[c]++;
          count = 0;
          last  = 1'b0;
          for (int j = 0; j < POSITIONS; j++) begin
            if (j < lanes && delivery_pending(c)) begin
              soft_value_t received;
              received     = soft_values[c].pop_front();
              data[6*j+:6] = received.value;
              count++;
            end
            else
              data[6*j+:6] = 6'h2a;
          end
          if (!delivery_pending(c)) begin
            last               = 1'b1;
            delivery_record[c] = -1;
          end
          dmp_valid[c] <= 1'b1;
          dmp_data[c]  <= data;
          dmp_count[c] <= count[3:0];
          dmp_last[c]  <= last;
        end
        else begin
          dmp_valid[c] <= 1'b0;
          dmp_last[c]  <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Soft-buffer banks
  // ==========================================================================

  logic [95:0] bank_memory [2][int unsigned];
  logic [95:0] read_pipe [2];
  bit          read_pipe_valid [2] = '{1'b0, 1'b0};

  function automatic void check_write(input int bank, input logic [15:0] address, input logic [95:0] data);
    int unsigned key;
    string       place;
    string       positions;

    key = {address, bank[0]};
    if (!write_expect.exists(key)) begin
      bench_error($sformatf("bank %0d word %h: unexpected write of %h", bank, address, data));
      return;
    end
    place = $sformatf("carrier %0d process %0d offset %0d (%s word %0d, record %0d)", key[16], key[15:13],
                      key[12:0], stream_names[write_stream[key]], write_word[key], write_record[key]);
    if (write_seen.exists(key)) begin
      bench_error($sformatf("%s written twice", place));
      return;
    end
    write_seen[key] = 1'b1;
    writes_done[write_record[key]]++;
    stream_words[write_stream[key]]++;
    if (data !== write_expect[key]) begin
      stream_wrong[write_stream[key]]++;
      positions = "";
      for (int j = 0; j < 16; j++)
        if (data[6*j+:6] !== write_expect[key][6*j+:6])
          positions = {positions, $sformatf(" %0d:%0d/%0d", j, $signed(write_expect[key][6*j+:6]),
                                            $signed(data[6*j+:6]))};
      bench_error($sformatf("%s: expected %h, got %h; position:expected/got%s", place, write_expect[key],
                            data, positions));
    end
  endfunction

  // Data of a read arrive two edges after its rd_en, as the bank port
  // describes; any other cycle carries a fixed pattern.
  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      logic [95:0] value;

      value = '0;
      if (sb_rd_en[b] === 1'b1 && bank_memory[b].exists(sb_rd_addr[b]))
        value = bank_memory[b][sb_rd_addr[b]];
      sb_rd_data[b]      <= read_pipe_valid[b] ? read_pipe[b] : {8{12'ha5c}};
      read_pipe[b]        = value;
      read_pipe_valid[b]  = sb_rd_en[b] === 1'b1;

      if (rst_n && sb_wr_en[b] === 1'b1) begin
        check_write(b, sb_wr_addr[b], sb_wr_data[b]);
        bank_memory[b][sb_wr_addr[b]] = sb_wr_data[b];
      end
      else if (rst_n && sb_wr_en[b] !== 1'b0)
        bench_error($sformatf("sb%0d_wr_en is %b", b, sb_wr_en[b]));
    end
  end

  // ==========================================================================
  // Fetch port
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && fetch_valid === 1'b1 && fetch_ready) begin
      int c;
      c = fetch_carrier;
      if (fetch_expect[c].size() == 0)
        bench_error($sformatf("fetch: unexpected word on carrier %0d process %0d, data %h", c, fetch_process,
                              fetch_data));
      else begin
        fetch_word_t want;
        want = fetch_expect[c].pop_front();
        fetch_checked++;
        fetch_done[want.record]++;
        if (fetch_process != want.process || fetch_first != want.first || fetch_last != want.last ||
            fetch_data !== want.data)
          bench_error($sformatf("fetch carrier %0d record %0d: expected process %0d first %b last %b data %h, got process %0d first %b last %b data %h",
                                c, want.record, want.process, want.first, want.last, want.data,
                                fetch_process, fetch_first, fetch_last, fetch_data));
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic bit record_complete(input int k);
    return writes_done[k] == writes_due[k] && fetch_done[k] == fetch_due[k];
  endfunction

  function automatic bit record_paced(input int k);
    return pace_writes ? writes_done[k] == writes_due[k] : record_complete(k);
  endfunction

  initial begin
    logic [31:0] identity;
    logic [31:0] readback;
    string       pace;
    string       options;

    void'($value$plusargs("case=%s", case_directory));
    even_beats = $test$plusargs("even_beats");
    if ($value$plusargs("pace=%s", pace)) begin
      if (pace != "writes") begin
        bench_error($sformatf("unknown pace %s", pace));
        finish_run();
      end
      pace_writes = 1'b1;
    end
    options = "";
    if (even_beats)
      options = {options, ", even beats"};
    if (pace_writes)
      options = {options, ", paced by bank writes"};
    $display("NOTE clock period %0.3f ns, case %s%s", period_ns, case_directory, options);
    load_case();
    for (int k = 0; k < records.size(); k++) begin
      writes_done[k] = 0;
      fetch_done[k]  = 0;
      if (!writes_due.exists(k))
        writes_due[k] = 0;
      if (!fetch_due.exists(k))
        fetch_due[k] = 0;
    end

    // both resets, released mid-cycle
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (6) @(posedge clk);
    while (fetch_flush !== 1'b0) begin
      @(posedge clk);
      if (cycle > 400) begin
        bench_error("fetch_flush still high 400 cycles after reset");
        finish_run();
      end
    end

    // identity and configuration
    axi_read(12'h000, identity);
    if (identity[31:8] !== 24'h544252 || identity[7:4] !== 4'(POSITIONS)) begin
      bench_error($sformatf("ID register %h, the bench drives %0d lanes", identity, POSITIONS));
      finish_run();
    end
    foreach (config_writes[i])
      axi_write(config_writes[i].address, config_writes[i].data);
    foreach (config_writes[i]) begin
      axi_read(config_writes[i].address, readback);
      if (readback !== config_writes[i].data)
        bench_error($sformatf("register %h reads %h, written %h", config_writes[i].address, readback,
                              config_writes[i].data));
    end

    // records one after another, each complete (or with all its bank
    // writes seen, under +pace=writes) before the next
    for (int k = 0; k < records.size(); k++) begin
      longint start;
      while (cycle - record_cycle < RECORD_GAP)
        @(posedge clk);
      present_record(k);
      start = cycle;
      while (!record_paced(k) || delivery_record[0] >= 0 || delivery_record[1] >= 0) begin
        @(posedge clk);
        if (cycle - start > RECORD_TIMEOUT) begin
          bench_error($sformatf("record %0d: %0d of %0d bank writes and %0d of %0d fetch words after %0d cycles",
                                k, writes_done[k], writes_due[k], fetch_done[k], fetch_due[k], RECORD_TIMEOUT));
          break;
        end
      end
      $display("NOTE record %0d: %0d bank writes, %0d fetch words by cycle %0d", k, writes_done[k],
               fetch_done[k], cycle);
    end

    // fetch words still streaming under +pace=writes
    for (int k = 0; k < records.size(); k++) begin
      longint start;
      start = cycle;
      while (!record_complete(k)) begin
        @(posedge clk);
        if (cycle - start > RECORD_TIMEOUT) begin
          bench_error($sformatf("record %0d: %0d of %0d fetch words after %0d more cycles", k, fetch_done[k],
                                fetch_due[k], RECORD_TIMEOUT));
          break;
        end
      end
    end

    // late or extra words show up in the quiet cycles
    repeat (300) @(posedge clk);
    foreach (write_expect[key])
      if (!write_seen.exists(key))
        bench_error($sformatf("carrier %0d process %0d offset %0d (%s word %0d) never written", key[16],
                              key[15:13], key[12:0], stream_names[write_stream[key]], write_word[key]));
    for (int c = 0; c < 2; c++) begin
      if (soft_values[c].size() != 0)
        bench_error($sformatf("%0d demapper values of carrier %0d never sent", soft_values[c].size(), c));
      if (fetch_expect[c].size() != 0)
        bench_error($sformatf("%0d fetch words of carrier %0d never came", fetch_expect[c].size(), c));
    end
    finish_run();
  end

endmodule
