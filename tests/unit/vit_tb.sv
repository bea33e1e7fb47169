// ---------------------------------------------------------------------------
// vit_tb.sv : unit testbench of vit and crc_unit against the model
// ---------------------------------------------------------------------------
module vit_tb;

  `include "vit_counts.svh"

  localparam int JOB_LINES = 80;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  always #4.34 clk_core = ~clk_core;

  // ------------------------------------------------------------------------
  // Vectors and settings
  // ------------------------------------------------------------------------
  logic [63:0] vit_jobs [VIT_JOBS * JOB_LINES];
  logic [63:0] crc_jobs [CRC_JOBS * JOB_LINES];

  int    latency;
  int    ready_percent;
  int    seed;
  string test;
  int    errors = 0;
  int    dropped = 0;
  longint cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  // ------------------------------------------------------------------------
  // Units and page ports
  // ------------------------------------------------------------------------
  logic        vit_job_valid;
  logic        vit_job_ready;
  logic [1:0]  vit_job_kind;
  logic [8:0]  vit_job_words;
  logic [8:0]  vit_job_bytes;
  logic        vit_done_valid;
  logic        vit_done_pass;
  logic [8:0]  vit_done_bytes;
  logic        vit_req_valid;
  logic        vit_req_ready;
  logic        vit_req_write;
  logic [7:0]  vit_req_addr;
  logic [63:0] vit_req_wdata;
  logic        vit_rsp_valid;
  logic [63:0] vit_rsp_data;
  logic        vit_rsp_err;
  int          vit_candidate;
  int          vit_limit;
  logic        vit_clear;

  logic        crc_job_valid;
  logic        crc_job_ready;
  logic [1:0]  crc_job_kind;
  logic [8:0]  crc_job_words;
  logic [8:0]  crc_job_bytes;
  logic        crc_done_valid;
  logic        crc_done_pass;
  logic [8:0]  crc_done_bytes;
  logic        crc_req_valid;
  logic        crc_req_ready;
  logic        crc_req_write;
  logic [7:0]  crc_req_addr;
  logic [63:0] crc_req_wdata;
  logic        crc_rsp_valid;
  logic [63:0] crc_rsp_data;
  logic        crc_rsp_err;
  int          crc_candidate;
  int          crc_limit;
  logic        crc_clear;

  vit u_vit (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_mode     (1'b0),
    .job_valid     (vit_job_valid),
    .job_ready     (vit_job_ready),
    .job_kind      (vit_job_kind),
    .job_words     (vit_job_words),
    .job_bytes     (vit_job_bytes),
    .done_valid    (vit_done_valid),
    .done_pass     (vit_done_pass),
    .done_bytes    (vit_done_bytes),
    .mst_req_valid (vit_req_valid),
    .mst_req_ready (vit_req_ready),
    .mst_req_write (vit_req_write),
    .mst_req_addr  (vit_req_addr),
    .mst_req_wdata (vit_req_wdata),
    .mst_rsp_valid (vit_rsp_valid),
    .mst_rsp_data  (vit_rsp_data),
    .mst_rsp_err   (vit_rsp_err)
  );

  vit_responder #(.PAGES(PAGES)) u_vit_port (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .candidate     (vit_candidate),
    .word_limit    (vit_limit),
    .latency       (latency),
    .ready_percent (ready_percent),
    .clear_log     (vit_clear),
    .req_valid     (vit_req_valid),
    .req_ready     (vit_req_ready),
    .req_write     (vit_req_write),
    .req_addr      (vit_req_addr),
    .req_wdata     (vit_req_wdata),
    .rsp_valid     (vit_rsp_valid),
    .rsp_data      (vit_rsp_data),
    .rsp_err       (vit_rsp_err)
  );

  crc_unit u_crc (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_mode     (1'b0),
    .job_valid     (crc_job_valid),
    .job_ready     (crc_job_ready),
    .job_kind      (crc_job_kind),
    .job_words     (crc_job_words),
    .job_bytes     (crc_job_bytes),
    .done_valid    (crc_done_valid),
    .done_pass     (crc_done_pass),
    .done_bytes    (crc_done_bytes),
    .mst_req_valid (crc_req_valid),
    .mst_req_ready (crc_req_ready),
    .mst_req_write (crc_req_write),
    .mst_req_addr  (crc_req_addr),
    .mst_req_wdata (crc_req_wdata),
    .mst_rsp_valid (crc_rsp_valid),
    .mst_rsp_data  (crc_rsp_data),
    .mst_rsp_err   (crc_rsp_err)
  );

  vit_responder #(.PAGES(PAGES)) u_crc_port (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .candidate     (crc_candidate),
    .word_limit    (crc_limit),
    .latency       (latency),
    .ready_percent (ready_percent),
    .clear_log     (crc_clear),
    .req_valid     (crc_req_valid),
    .req_ready     (crc_req_ready),
    .req_write     (crc_req_write),
    .req_addr      (crc_req_addr),
    .req_wdata     (crc_req_wdata),
    .rsp_valid     (crc_rsp_valid),
    .rsp_data      (crc_rsp_data),
    .rsp_err       (crc_rsp_err)
  );

  // ------------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------------
  function automatic int field(input logic [63:0] table_entry);
    return int'(table_entry[31:0]);
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s (cycle %0d)", text, cycle);
  endtask

  // ------------------------------------------------------------------------
  // Decoder jobs
  // ------------------------------------------------------------------------
  longint vit_accept_cycle [VIT_JOBS];
  longint vit_done_cycle   [VIT_JOBS];
  int     vit_done_count = 0;
  int     vit_order [$];
  int     vit_expect [$];
  int     vit_results = 0;

  initial begin : drive_vit
    vit_job_valid = 1'b0;
    vit_job_kind  = 2'd0;
    vit_job_words = 9'd0;
    vit_job_bytes = 9'd0;
    vit_candidate = 0;
    vit_limit     = 0;
    vit_clear     = 1'b0;
    wait (rst_core_n);
    repeat (3) @(posedge clk_core);
    foreach (vit_order[position]) begin
      int base;
      int job;
      job  = vit_order[position];
      base = job * JOB_LINES;

      // the 256-byte decode is timed from an idle decoder
      if (job == 8 && test != "reset") begin
        wait (vit_done_count == job);
      end
      @(negedge clk_core);
      vit_job_valid = 1'b1;
      vit_job_kind  = 2'(field(vit_jobs[base + 1]));
      vit_job_words = 9'(field(vit_jobs[base + 2]));
      vit_job_bytes = 9'(field(vit_jobs[base + 3]));
      #0.1;
      while (!vit_job_ready) begin
        @(negedge clk_core);
      end

      // taken at the next rising edge
      vit_expect.push_back(job);
      vit_candidate = field(vit_jobs[base]);
      vit_limit     = field(vit_jobs[base + 7]);
      vit_clear     = 1'b1;
      @(negedge clk_core);
      vit_accept_cycle[job] = cycle;
      vit_job_valid = 1'b0;
      vit_clear     = 1'b0;
      if (test == "stalls") begin
        repeat ($urandom_range(3)) @(negedge clk_core);
      end
    end
  end

  always @(negedge clk_core) begin : check_vit
    if (vit_done_valid) begin
      int base;
      int job;
      job  = (vit_expect.size() > 0) ? vit_expect.pop_front() : -1;
      base = job * JOB_LINES;
      if (job < 0) begin
        fail("vit: result without a job");
      end else begin
        vit_done_cycle[job] = cycle;
        if (vit_done_pass !== 1'(field(vit_jobs[base + 4])) ||
            vit_done_bytes !== 9'(field(vit_jobs[base + 5]))) begin
          fail($sformatf("vit job %0d: pass %0b bytes %0d, expected %0d %0d", job,
                         vit_done_pass, vit_done_bytes, field(vit_jobs[base + 4]),
                         field(vit_jobs[base + 5])));
        end
        if (field(vit_jobs[base + 1]) == 1) begin
          int writes;
          writes = field(vit_jobs[base + 6]);
          if (u_vit_port.write_count != writes) begin
            fail($sformatf("vit job %0d: %0d writes, expected %0d", job,
                           u_vit_port.write_count, writes));
          end
          for (int n = 0; n < writes; n++) begin
            int address;
            address = field(vit_jobs[base + 8 + n]);
            if (u_vit_port.write_address[n] != 8'(address)) begin
              fail($sformatf("vit job %0d: write %0d to word %0d, expected %0d", job, n,
                             u_vit_port.write_address[n], address));
            end
            if (u_vit_port.memory[field(vit_jobs[base]) * 256 + n] !== vit_jobs[base + 40 + n]) begin
              fail($sformatf("vit job %0d: word %0d is %016h, expected %016h", job, n,
                             u_vit_port.memory[field(vit_jobs[base]) * 256 + n],
                             vit_jobs[base + 40 + n]));
            end
          end
        end
      end
      vit_done_count <= vit_done_count + 1;
      vit_results++;
    end
  end

  // ------------------------------------------------------------------------
  // CRC jobs
  // ------------------------------------------------------------------------
  int     crc_done_count = 0;
  int     crc_order [$];
  int     crc_expect [$];
  int     crc_results = 0;
  longint crc_accept_cycle [CRC_JOBS];
  longint crc_done_cycle   [CRC_JOBS];

  initial begin : drive_crc
    crc_job_valid = 1'b0;
    crc_job_kind  = 2'd0;
    crc_job_words = 9'd0;
    crc_job_bytes = 9'd0;
    crc_candidate = 0;
    crc_limit     = 0;
    crc_clear     = 1'b0;
    wait (rst_core_n);
    repeat (5) @(posedge clk_core);
    foreach (crc_order[position]) begin
      int base;
      int job;
      int results;
      job     = crc_order[position];
      base    = job * JOB_LINES;
      results = crc_results;
      @(negedge clk_core);
      crc_candidate = field(crc_jobs[base]);
      crc_limit     = field(crc_jobs[base + 7]);
      crc_job_valid = 1'b1;
      crc_job_kind  = 2'(field(crc_jobs[base + 1]));
      crc_job_words = 9'(field(crc_jobs[base + 2]));
      crc_job_bytes = 9'(field(crc_jobs[base + 3]));
      #0.1;
      while (!crc_job_ready) begin
        @(negedge clk_core);
      end
      crc_clear = 1'b1;
      crc_expect.push_back(job);
      @(negedge clk_core);
      crc_accept_cycle[job] = cycle;
      crc_job_valid = 1'b0;
      crc_clear     = 1'b0;
      wait (crc_results == results + 1 || crc_expect.size() == 0);
    end
  end

  always @(negedge clk_core) begin : check_crc
    if (crc_done_valid) begin
      int base;
      int job;
      job  = (crc_expect.size() > 0) ? crc_expect.pop_front() : 0;
      base = job * JOB_LINES;
      crc_done_cycle[job] = cycle;
      if (crc_results >= crc_order.size()) begin
        fail("crc: result without a job");
      end
      if (crc_done_pass !== 1'(field(crc_jobs[base + 4])) ||
          crc_done_bytes !== 9'(field(crc_jobs[base + 5]))) begin
        fail($sformatf("crc job %0d: pass %0b bytes %0d, expected %0d %0d", job,
                       crc_done_pass, crc_done_bytes, field(crc_jobs[base + 4]),
                       field(crc_jobs[base + 5])));
      end
      if (field(crc_jobs[base + 1]) == 1) begin
        int writes;
        writes = field(crc_jobs[base + 6]);
        if (u_crc_port.write_count != writes) begin
          fail($sformatf("crc job %0d: %0d writes, expected %0d", job, u_crc_port.write_count,
                         writes));
        end
        for (int n = 0; n < writes; n++) begin
          if (u_crc_port.memory[field(crc_jobs[base]) * 256 + n] !== crc_jobs[base + 40 + n]) begin
            fail($sformatf("crc job %0d: word %0d is %016h, expected %016h", job, n,
                           u_crc_port.memory[field(crc_jobs[base]) * 256 + n],
                           crc_jobs[base + 40 + n]));
          end
        end
      end
      crc_done_count <= crc_done_count + 1;
      crc_results++;
    end
  end

  // ------------------------------------------------------------------------
  // Reset in mid-traffic
  // ------------------------------------------------------------------------
  // One cycle of reset lands in the first 256-byte decode and the first
  // long CRC job. Their results are dropped, and the jobs offered during the
  // reset must wait for it to end. Those two candidates hold written-back
  // bytes afterwards, so the later jobs use other candidates.
  task automatic reset_in_traffic();
    repeat (700) @(negedge clk_core);
    #1.5;
    rst_core_n = 1'b0;
    vit_expect.delete();
    crc_expect.delete();
    @(negedge clk_core);
    if (vit_job_ready || crc_job_ready || vit_done_valid || crc_done_valid ||
        vit_req_valid || crc_req_valid) begin
      fail("a port is active in reset");
    end
    rst_core_n = 1'b1;
    if (vit_job_ready || crc_job_ready) begin
      fail("a job port is ready as the reset ends");
    end
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------
  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/unit";
    if (!$value$plusargs("test=%s", test)) test = "burst";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    latency       = (test == "stalls") ? -1 : 2;
    void'($value$plusargs("latency=%d", latency));
    ready_percent = (test == "stalls") ? 70 : 100;
    $readmemh({folder, "/vit_jobs.hex"}, vit_jobs);
    $readmemh({folder, "/crc_jobs.hex"}, crc_jobs);
    if (test == "reset") begin
      vit_order = '{8, 0, 28, 2, 30};
      crc_order = '{7, 0, 8, 9};
    end else begin
      for (int job = 0; job < VIT_JOBS; job++) vit_order.push_back(job);
      for (int job = 0; job < CRC_JOBS; job++) crc_order.push_back(job);
    end
    dropped = (test == "reset") ? 1 : 0;
    repeat (4) @(posedge clk_core);
    rst_core_n = 1'b1;
    fork
      wait (vit_results == vit_order.size() - dropped && crc_results == crc_order.size() - dropped);
      begin
        if (test == "reset") begin
          reset_in_traffic();
        end
        wait (0);
      end
      begin
        repeat (60000) @(posedge clk_core);
        fail("watchdog");
      end
    join_any
    repeat (4) @(posedge clk_core);
    if (vit_expect.size() != 0 || crc_expect.size() != 0) begin
      fail("results missing");
    end

    // cycle figures of the fixed-latency run
    if (test == "burst") begin
      longint header_alone;
      longint header_burst;
      longint full_decode;
      header_alone = vit_done_cycle[0] - vit_accept_cycle[0];
      header_burst = 0;
      for (int job = 2; job < 8; job++) begin
        if (vit_done_cycle[job] - vit_done_cycle[job - 1] > header_burst) begin
          header_burst = vit_done_cycle[job] - vit_done_cycle[job - 1];
        end
      end
      full_decode = vit_done_cycle[8] - vit_accept_cycle[8];
      $display("FIGURE header_alone_cycles %0d", header_alone);
      $display("FIGURE header_burst_cycles %0d", header_burst);
      $display("FIGURE full_decode_256_cycles %0d", full_decode);
      for (int job = 9; job < VIT_JOBS; job++) begin
        $display("job %0d kind %0d bytes %0d: %0d cycles", job, field(vit_jobs[job * JOB_LINES + 1]),
                 field(vit_jobs[job * JOB_LINES + 3]), vit_done_cycle[job] - vit_accept_cycle[job]);
      end
      for (int job = 0; job < CRC_JOBS; job++) begin
        $display("crc job %0d kind %0d bytes %0d: %0d cycles", job, field(crc_jobs[job * JOB_LINES + 1]),
                 field(crc_jobs[job * JOB_LINES + 3]), crc_done_cycle[job] - crc_accept_cycle[job]);
      end
      if (header_burst > 260) fail("header trials in a burst take over 260 cycles");
      if (full_decode > 4200) fail("256-byte full decode takes over 4,200 cycles");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
