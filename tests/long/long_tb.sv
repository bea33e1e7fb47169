// ---------------------------------------------------------------------------
// long_tb.sv : meters received from the stream pins
// ---------------------------------------------------------------------------
module long_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tralee_pkg::*;

  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_QUEUE       = 16'h0014;
  localparam logic [15:0] REG_FIFO_LEVEL  = 16'h0018;
  localparam logic [15:0] REG_HITS        = 16'h0040;
  localparam logic [15:0] REG_POOL_STATUS = 16'h1010;

  localparam int CASE_WORDS   = 4096;
  localparam int STREAM_DEPTH = 1 << 19;
  localparam int MAX_HITS     = 256;
  localparam int MAX_RECORDS  = 16;
  localparam int RECORD_WORDS = 72;

  // The stream ends, then the last slot samples, their hits, first checks
  // and a frame copy must finish within this many clk_core cycles.
  localparam int DRAIN_CYCLES = 60_000;

  localparam logic [31:0] END_MARK = 32'h454E_4400;

  // ===========================================================================
  // Case
  // ===========================================================================
  string       case_dir = "";
  logic [31:0] case_words [CASE_WORDS];
  logic [31:0] samples_868 [STREAM_DEPTH];
  logic [31:0] samples_169 [STREAM_DEPTH];

  bit          nonly;
  int          count_868;
  int          count_169;
  int          hit_total;
  int          record_total;
  int          counters_model [8];
  int          free_model [PARTITIONS];
  logic [31:0] queue_model;

  logic [5:0]  hit_entry  [MAX_HITS];
  logic [15:0] hit_index  [MAX_HITS];
  logic [15:0] hit_metric [MAX_HITS];
  logic [7:0]  hit_offset [MAX_HITS];
  logic [7:0]  hit_rssi   [MAX_HITS];
  int          hit_model_cycle [MAX_HITS];
  bit          hit_seen   [MAX_HITS];
  longint      hit_cycle  [MAX_HITS];

  int          record_length [MAX_RECORDS];
  logic [31:0] record_words  [MAX_RECORDS][RECORD_WORDS];

  // ===========================================================================
  // Clocks, mode and resets
  // ===========================================================================
  real  hs_period  = 8.680;
  real  ls_period  = 13.020;
  logic clk_hs     = 1'b0;
  logic clk_ls     = 1'b0;
  logic mode_nonly = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ls_n   = 1'b1;
  bit   hs_running = 1'b0;

  // In N-only the 868 front end is powered down and clk_hs stays low.
  initial begin
    #(hs_period / 4.0);
    forever begin
      #(hs_period / 2.0);
      if (hs_running)
        clk_hs = ~clk_hs;
    end
  end

  initial begin
    #(ls_period / 3.0);
    forever #(ls_period / 2.0) clk_ls = ~clk_ls;
  end

  // ===========================================================================
  // Design
  // ===========================================================================
  logic [23:0]            s868_tdata;
  logic                   s868_tvalid;
  logic                   s868_tready;
  logic [23:0]            s169_tdata;
  logic                   s169_tvalid;
  logic                   s169_tready;
  logic [31:0]            m_frame_tdata;
  logic                   m_frame_tvalid;
  logic                   m_frame_tlast;
  logic                   m_frame_tready;
  logic [15:0]            s_axil_awaddr;
  logic                   s_axil_awvalid;
  logic                   s_axil_awready;
  logic [31:0]            s_axil_wdata;
  logic [3:0]             s_axil_wstrb;
  logic                   s_axil_wvalid;
  logic                   s_axil_wready;
  logic [1:0]             s_axil_bresp;
  logic                   s_axil_bvalid;
  logic                   s_axil_bready;
  logic [15:0]            s_axil_araddr;
  logic                   s_axil_arvalid;
  logic                   s_axil_arready;
  logic [31:0]            s_axil_rdata;
  logic [1:0]             s_axil_rresp;
  logic                   s_axil_rvalid;
  logic                   s_axil_rready;
  logic                   clk_core_out;
  logic                   clk_ctl_out;
  logic [SCAN_CHAINS-1:0] scan_out;

  tralee_rx dut (
    .clk_hs         (clk_hs),
    .clk_ls         (clk_ls),
    .clk_scan       (1'b0),
    .mode_nonly     (mode_nonly),
    .rst_core_n     (rst_core_n),
    .rst_ls_n       (rst_ls_n),
    .s868_tdata     (s868_tdata),
    .s868_tvalid    (s868_tvalid),
    .s868_tready    (s868_tready),
    .s169_tdata     (s169_tdata),
    .s169_tvalid    (s169_tvalid),
    .s169_tready    (s169_tready),
    .m_frame_tdata  (m_frame_tdata),
    .m_frame_tvalid (m_frame_tvalid),
    .m_frame_tlast  (m_frame_tlast),
    .m_frame_tready (m_frame_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .clk_core_out   (clk_core_out),
    .clk_ctl_out    (clk_ctl_out),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Bench units
  // ===========================================================================
  logic        armed         = 1'b0;
  logic        src868_enable = 1'b0;
  logic        src169_enable = 1'b0;
  logic [31:0] src868_count;
  logic [31:0] src169_count;
  logic [23:0] src868_next;
  logic [23:0] src169_next;

  assign src868_next = samples_868[src868_count[18:0]][23:0];
  assign src169_next = samples_169[src169_count[18:0]][23:0];

  // The 868 stream is captured on clk_core, which is clk_hs in wide mode.
  tb_axis_source u_src868 (
    .clk       (clk_hs),
    .enable    (src868_enable && int'(src868_count) < count_868),
    .interval  (16'd60),
    .next_data (src868_next),
    .accepted  (src868_count),
    .tdata     (s868_tdata),
    .tvalid    (s868_tvalid),
    .tready    (s868_tready)
  );

  tb_axis_source u_src169 (
    .clk       (clk_ls),
    .enable    (src169_enable && int'(src169_count) < count_169),
    .interval  (16'd60),
    .next_data (src169_next),
    .accepted  (src169_count),
    .tdata     (s169_tdata),
    .tvalid    (s169_tvalid),
    .tready    (s169_tready)
  );

  tb_axis_sink u_sink (
    .clk        (clk_core_out),
    .armed      (armed),
    .ready_mode (2'd0),
    .tdata      (m_frame_tdata),
    .tvalid     (m_frame_tvalid),
    .tlast      (m_frame_tlast),
    .tready     (m_frame_tready)
  );

  tb_axil_master u_axil (
    .clk     (clk_ctl_out),
    .armed   (armed),
    .awaddr  (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  logic [63:0] watchdog_time = 64'd1_000_000_000;

  tb_watchdog u_watchdog (
    .clk           (clk_ls),
    .activity      (1'b1),
    .idle_limit    (32'd0),
    .time_limit_ns (watchdog_time)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s at %0t ns", case_dir, message, $time);
    errors++;
  endtask

  // clk_core cycles from the end of the reset, as the timer counts them
  longint core_cycles = 0;

  always @(posedge clk_core_out)
    if (armed)
      core_cycles++;

  // ===========================================================================
  // Hits at the partition ports
  // ===========================================================================
  // Hits are matched in order within each partition and slot. The order
  // between slots follows the channelizer's schedule, which the model only
  // estimates.
  int hits_observed = 0;

  task automatic take_hit(input int part);
    int entry;
    int match;
    entry = part * SLOTS + int'(dut.hit_slot[part]);
    hits_observed++;
    checks++;
    if (dut.hit_replay[part] !== 1'b0) begin
      fail($sformatf("replay hit from partition %0d", part));
      return;
    end
    match = -1;
    for (int n = 0; n < hit_total; n++)
      if (!hit_seen[n] && int'(hit_entry[n]) == entry) begin
        match = n;
        break;
      end
    if (match < 0) begin
      fail($sformatf("hit on slot number %0d index %0d metric 0x%04h not in the model", entry,
                     dut.hit_index[part], dut.hit_metric[part]));
      return;
    end
    hit_seen[match]  = 1'b1;
    hit_cycle[match] = core_cycles;
    $display("hit  slot number %2d index %5d metric 0x%04h offset %4d rssi %3d cycle %0d (model %0d)",
             entry, dut.hit_index[part], dut.hit_metric[part], $signed(dut.hit_offset[part]),
             dut.hit_rssi[part], core_cycles, hit_model_cycle[match]);
    if (dut.hit_index[part] !== hit_index[match] || dut.hit_metric[part] !== hit_metric[match]
        || dut.hit_offset[part] !== hit_offset[match] || dut.hit_rssi[part] !== hit_rssi[match])
      fail($sformatf("hit on slot number %0d: index %0d metric 0x%04h offset %0d rssi %0d, model %0d 0x%04h %0d %0d",
                     entry, dut.hit_index[part], dut.hit_metric[part], $signed(dut.hit_offset[part]),
                     dut.hit_rssi[part], hit_index[match], hit_metric[match], $signed(hit_offset[match]),
                     hit_rssi[match]));
  endtask

  // hit_valid is a register, one cycle long, so the falling edge sees it once
  always @(negedge clk_core_out)
    if (armed)
      for (int part = 0; part < PARTITIONS; part++)
        if (dut.hit_valid[part] === 1'b1)
          take_hit(part);

  // ===========================================================================
  // Frame records
  // ===========================================================================
  always @(negedge clk_core_out)
    if (armed && m_frame_tvalid === 1'b1 && m_frame_tready === 1'b1 && m_frame_tlast === 1'b1)
      $display("FIGURE frame_end_cycle %0d", core_cycles);

  // The timestamp is the timer's upper half at most 11 cycles after the hit,
  // so it must equal the upper half of the bench's own count at the hit,
  // give or take one for the few cycles between the two counts' starts.
  task automatic check_records();
    int start;
    int length;
    start = 0;
    for (int r = 0; r < record_total; r++) begin
      length = 0;
      while (start + length < u_sink.beat_count && !u_sink.lasts[start + length])
        length++;
      if (start + length >= u_sink.beat_count) begin
        fail($sformatf("frame record %0d of %0d missing", r + 1, record_total));
        return;
      end
      length++;
      checks++;
      if (length != record_length[r])
        fail($sformatf("frame record %0d has %0d words, model %0d", r, length, record_length[r]));
      for (int w = 0; w < length && w < record_length[r]; w++) begin
        logic [31:0] mask;
        mask = (w == 1) ? 32'h0000_FFFF : 32'hFFFF_FFFF;
        $display("record %0d word %2d 0x%08h model 0x%08h", r, w, u_sink.beats[start + w],
                 record_words[r][w]);
        if (((u_sink.beats[start + w] ^ record_words[r][w]) & mask) != 0)
          fail($sformatf("frame record %0d word %0d is 0x%08h, model 0x%08h", r, w,
                         u_sink.beats[start + w], record_words[r][w]));
      end
      check_timestamp(r, u_sink.beats[start][21:16], u_sink.beats[start + 1][31:16]);
      start += length;
    end
    checks++;
    if (u_sink.beat_count != start)
      fail($sformatf("%0d words on m_frame after the expected records", u_sink.beat_count - start));
  endtask

  task automatic check_timestamp(input int r, input logic [5:0] entry, input logic [15:0] stamp);
    int     match;
    longint expected;
    match = -1;
    for (int n = 0; n < hit_total; n++)
      if (hit_seen[n] && hit_entry[n] == entry && hit_index[n] == record_words[r][1][15:0])
        match = n;
    checks++;
    if (match < 0) begin
      fail($sformatf("frame record %0d has no hit", r));
      return;
    end
    expected = hit_cycle[match] >> 16;
    $display("record %0d timestamp 0x%04h, hit at cycle %0d", r, stamp, hit_cycle[match]);
    if (longint'(stamp) < expected - 1 || longint'(stamp) > expected + 1)
      fail($sformatf("frame record %0d timestamp 0x%04h, hit at cycle %0d", r, stamp, hit_cycle[match]));
  endtask

  task automatic check_counters();
    logic [31:0] data;
    logic [1:0]  resp;
    string       names [8] = '{"HITS", "MERGES", "FIRST_PASS", "FIRST_FAIL", "FULL_FAIL", "FRAMES",
                               "DROPS", "ERRORS"};
    for (int n = 0; n < 8; n++) begin
      u_axil.read(REG_HITS + 16'(4 * n), 1'b0, data, resp);
      checks++;
      $display("counter %-10s %0d model %0d", names[n], data[15:0], counters_model[n]);
      if (resp !== 2'b00 || data !== 32'(counters_model[n]))
        fail($sformatf("%s reads 0x%08h (response %0d), model %0d", names[n], data, resp,
                       counters_model[n]));
    end
    u_axil.read(REG_FIFO_LEVEL, 1'b0, data, resp);
    checks++;
    if (resp !== 2'b00 || data !== 32'd0)
      fail($sformatf("FIFO_LEVEL reads 0x%08h at the end", data));
  endtask

  // Every candidate that ended gave its pages back, and every record that
  // ended left the queue.
  task automatic check_occupancy();
    logic [31:0] data;
    logic [1:0]  resp;
    for (int part = 0; part < PARTITIONS; part++) begin
      u_axil.read(REG_POOL_STATUS + 16'(part * 16'h400), 1'b0, data, resp);
      checks++;
      $display("pool partition %0d free pages %0d model %0d", part, data[6:0], free_model[part]);
      if (resp !== 2'b00 || int'(data[6:0]) != free_model[part] || data[14:8] !== 7'd0)
        fail($sformatf("POOL_STATUS of partition %0d reads 0x%08h, model %0d free", part, data,
                       free_model[part]));
    end
    u_axil.read(REG_QUEUE, 1'b0, data, resp);
    checks++;
    $display("queue 0x%08h model 0x%08h", data, queue_model);
    if (resp !== 2'b00 || data !== queue_model)
      fail($sformatf("QUEUE reads 0x%08h, model 0x%08h", data, queue_model));
  endtask

  // ===========================================================================
  // Case file
  // ===========================================================================
  // Every word is filled before the files are read, so that a short or
  // missing file shows as a zero where the case expects data.
  task automatic read_case();
    int at;
    int words;
    for (int n = 0; n < CASE_WORDS; n++)
      case_words[n] = '0;
    for (int n = 0; n < STREAM_DEPTH; n++) begin
      samples_868[n] = '0;
      samples_169[n] = '0;
    end
    $readmemh({case_dir, "/case.hex"}, case_words);
    nonly        = case_words[0][0];
    count_868    = int'(case_words[1]);
    count_169    = int'(case_words[2]);
    hit_total    = int'(case_words[3]);
    record_total = int'(case_words[4]);
    for (int n = 0; n < 8; n++)
      counters_model[n] = int'(case_words[5 + n]);
    for (int part = 0; part < PARTITIONS; part++)
      free_model[part] = int'(case_words[13 + part]);
    queue_model = case_words[17];
    if (count_169 == 0 || count_169 >= STREAM_DEPTH || count_868 >= STREAM_DEPTH || hit_total > MAX_HITS
        || record_total > MAX_RECORDS || (nonly && count_868 != 0)
        || (!nonly && count_868 == 0)) begin
      fail("case file header out of range");
      return;
    end
    at = 18;
    for (int n = 0; n < hit_total; n++) begin
      hit_entry[n]       = {case_words[at][5:4], case_words[at][3:0]};
      hit_index[n]       = case_words[at + 1][15:0];
      hit_metric[n]      = case_words[at + 2][15:0];
      hit_offset[n]      = case_words[at + 3][15:8];
      hit_rssi[n]        = case_words[at + 3][7:0];
      hit_model_cycle[n] = int'(case_words[at + 4]);
      hit_seen[n]        = 1'b0;
      at += 5;
    end
    for (int r = 0; r < record_total; r++) begin
      words = int'(case_words[at]);
      if (words < 4 || words > RECORD_WORDS) begin
        fail("case file record length out of range");
        return;
      end
      record_length[r] = words;
      for (int w = 0; w < words; w++)
        record_words[r][w] = case_words[at + 1 + w];
      at += words + 1;
    end
    if (at >= CASE_WORDS || case_words[at] !== END_MARK) begin
      fail("case file does not end where its header says");
      return;
    end

    if (count_868 > 0)
      $readmemh({case_dir, "/s868.hex"}, samples_868);
    $readmemh({case_dir, "/s169.hex"}, samples_169);
    if ((count_868 > 0 && (samples_868[count_868 - 1][31] !== 1'b1 || samples_868[count_868][31] !== 1'b0))
        || samples_169[count_169 - 1][31] !== 1'b1 || samples_169[count_169][31] !== 1'b0)
      fail("stream file length differs from the case");
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  realtime stream_ns;
  longint  stream_end_cycle;

  initial begin
    logic [31:0] data;
    logic [1:0]  resp;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL no +case=DIR given");
      $finish;
    end
    read_case();
    if (errors != 0) begin
      $display("BENCH FAIL %s: case not read", case_dir);
      $finish;
    end

    // the stream that lasts longer sets the time limit
    stream_ns = count_169 * 60.0 * ls_period;
    if (count_868 * 60.0 * hs_period > stream_ns)
      stream_ns = count_868 * 60.0 * hs_period;
    watchdog_time = 64'($rtoi(stream_ns * 1.1)) + 64'd2_000_000;

    // power-up in the run's mode, both resets together
    mode_nonly = nonly;
    hs_running = !nonly;
    rst_core_n = 1'b0;
    rst_ls_n   = 1'b0;
    #200;
    rst_ls_n   = 1'b1;
    rst_core_n = 1'b1;
    armed      = 1'b1;
    u_axil.clear();

    // both streams start together; each source waits for its tready
    src868_enable = !nonly;
    src169_enable = 1'b1;

    u_axil.read(REG_ID, 1'b0, data, resp);
    checks++;
    if (resp !== 2'b00 || data !== 32'h5452_5801)
      fail($sformatf("ID reads 0x%08h", data));

    wait (int'(src169_count) == count_169 && int'(src868_count) == count_868);
    stream_end_cycle = core_cycles;
    $display("FIGURE stream_end_cycles %0d", stream_end_cycle);
    repeat (DRAIN_CYCLES)
      @(posedge clk_core_out);

    for (int n = 0; n < hit_total; n++) begin
      checks++;
      if (!hit_seen[n])
        fail($sformatf("model hit %0d on slot number %0d index %0d never seen", n, hit_entry[n], hit_index[n]));
    end
    check_records();
    check_counters();
    check_occupancy();
    errors += u_sink.errors;

    $display("FIGURE core_cycles %0d", core_cycles);
    $display("FIGURE hits %0d of %0d", hits_observed, hit_total);
    $display("FIGURE records %0d of %0d", u_sink.frame_count, record_total);
    $display("FIGURE simulated_ms %0.3f", $realtime / 1.0e6);
    if (errors == 0)
      $display("BENCH PASS %s: %0d checks", case_dir, checks);
    else
      $display("BENCH FAIL %s: %0d errors in %0d checks", case_dir, errors, checks);
    $finish;
  end

endmodule
