// ---------------------------------------------------------------------------
// chan_tb.sv : channelizer unit testbench against the bit-exact model
// ---------------------------------------------------------------------------
module chan_tb;

  localparam int MAX_IN  = 4096;
  localparam int MAX_OUT = 4096;
  localparam int CLEAR_CYCLES = 256;

  // ---------------------------------------------------------------------------
  // Clock, reset and design
  // ---------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic scan_mode = 1'b0;

  always #4.34 clk_core = ~clk_core;

  logic        a_x_valid = 1'b0;
  logic [11:0] a_x_i = '0;
  logic [11:0] a_x_q = '0;
  logic        a_x_ready;
  logic        b_x_valid = 1'b0;
  logic [11:0] b_x_i = '0;
  logic [11:0] b_x_q = '0;
  logic        b_x_ready;

  logic        a_valid;
  logic [3:0]  a_slot;
  logic [1:0]  a_part;
  logic [11:0] a_i;
  logic [11:0] a_q;
  logic [15:0] a_index;
  logic        b_valid;
  logic [3:0]  b_slot;
  logic [1:0]  b_part;
  logic [11:0] b_i;
  logic [11:0] b_q;
  logic [15:0] b_index;

  logic [3:0]  smp_valid;
  logic [15:0] smp_slot;
  logic [47:0] smp_i;
  logic [47:0] smp_q;
  logic [63:0] smp_index;

  chan_a u_chan_a (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_mode  (scan_mode),
    .x_valid    (a_x_valid),
    .x_i        (a_x_i),
    .x_q        (a_x_q),
    .x_ready    (a_x_ready),
    .out_valid  (a_valid),
    .out_slot   (a_slot),
    .out_part   (a_part),
    .out_i      (a_i),
    .out_q      (a_q),
    .out_index  (a_index)
  );

  chan_b u_chan_b (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_mode  (scan_mode),
    .x_valid    (b_x_valid),
    .x_i        (b_x_i),
    .x_q        (b_x_q),
    .x_ready    (b_x_ready),
    .out_valid  (b_valid),
    .out_slot   (b_slot),
    .out_part   (b_part),
    .out_i      (b_i),
    .out_q      (b_q),
    .out_index  (b_index)
  );

  chan_out u_chan_out (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .a_valid    (a_valid),
    .a_slot     (a_slot),
    .a_part     (a_part),
    .a_i        (a_i),
    .a_q        (a_q),
    .a_index    (a_index),
    .b_valid    (b_valid),
    .b_slot     (b_slot),
    .b_part     (b_part),
    .b_i        (b_i),
    .b_q        (b_q),
    .b_index    (b_index),
    .smp_valid  (smp_valid),
    .smp_slot   (smp_slot),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_index  (smp_index)
  );

  // ---------------------------------------------------------------------------
  // Read-after-write distances of both SRAMs
  // ---------------------------------------------------------------------------
  // The chan_a sequencer starts the bins and the pairs without waiting for
  // the pipeline, so its v and ring reads must keep the distances of the
  // channelizer specification, section 6.1. +write_late=N moves every result
  // write N cycles later in the check alone, as a deeper pipeline would.
  int write_late = 0;

  initial begin
    if (!$value$plusargs("write_late=%d", write_late)) write_late = 0;
  end

  chan_history_check #(
    .NAME      ("chan_a"),
    .LINE_BASE (112),
    .RING_BASE (144),
    .SCRATCH   (384),
    .LINE_GAP  (22),
    .RING_GAP  (36)
  ) u_check_a (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .op_valid     (u_chan_a.op_valid),
    .op_last      (u_chan_a.op_last),
    .op_narrow    (u_chan_a.op_narrow),
    .op_result0   (u_chan_a.op_result0),
    .op_result1   (u_chan_a.op_result1),
    .op_addr0     (u_chan_a.op_addr0),
    .op_addr1     (u_chan_a.op_addr1),
    .a_en         (u_chan_a.a_en),
    .a_we         (u_chan_a.a_we),
    .a_addr       (u_chan_a.a_addr),
    .b_en         (u_chan_a.b_en),
    .b_we         (u_chan_a.b_we),
    .b_addr       (u_chan_a.b_addr),
    .result_write (u_chan_a.result_write),
    .write_late   (write_late)
  );

  chan_history_check #(
    .NAME      ("chan_b"),
    .LINE_BASE (128),
    .RING_BASE (256),
    .SCRATCH   (256)
  ) u_check_b (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .op_valid     (u_chan_b.op_valid),
    .op_last      (u_chan_b.op_last),
    .op_narrow    (u_chan_b.op_narrow),
    .op_result0   (u_chan_b.op_result0),
    .op_result1   (u_chan_b.op_result1),
    .op_addr0     (u_chan_b.op_addr0),
    .op_addr1     (u_chan_b.op_addr1),
    .a_en         (u_chan_b.a_en),
    .a_we         (u_chan_b.a_we),
    .a_addr       (u_chan_b.a_addr),
    .b_en         (u_chan_b.b_en),
    .b_we         (u_chan_b.b_we),
    .b_addr       (u_chan_b.b_addr),
    .result_write (u_chan_b.result_write),
    .write_late   (write_late)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [23:0] a_in  [MAX_IN];
  logic [23:0] b_in  [MAX_IN];
  logic [47:0] a_exp [MAX_OUT];
  logic [47:0] b_exp [MAX_OUT];
  logic [31:0] counts [4];
  string       dir;
  int          spacing_a;
  int          spacing_b;
  int          errors = 0;

  // expected per partition and source, as indices into a_exp and b_exp
  int part_a [4][$];
  int part_b [4][$];

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) dir = "build/h4/vec";
    if (!$value$plusargs("spacing_a=%d", spacing_a)) spacing_a = 60;
    if (!$value$plusargs("spacing_b=%d", spacing_b)) spacing_b = 90;
    $readmemh({dir, "/counts.mem"}, counts);
    $readmemh({dir, "/a_in.mem"}, a_in);
    $readmemh({dir, "/b_in.mem"}, b_in);
    $readmemh({dir, "/a_exp.mem"}, a_exp);
    $readmemh({dir, "/b_exp.mem"}, b_exp);
  end

  // ---------------------------------------------------------------------------
  // Stream drivers
  // ---------------------------------------------------------------------------
  int  a_sent;
  int  b_sent;
  longint a_accept [MAX_IN];
  longint b_accept [MAX_IN];
  longint cycle = 0;
  int  a_limit;
  int  b_limit;
  int  a_wait;
  int  b_wait;
  logic running = 1'b0;

  // a new sample is offered spacing cycles after the previous acceptance
  always @(posedge clk_core) begin
    if (!running) begin
      a_x_valid <= 1'b0;
      b_x_valid <= 1'b0;
      a_wait = 0;
      b_wait = 0;
    end else begin
      if (a_x_valid && a_x_ready) begin
        a_accept[a_sent] = cycle;
        a_sent = a_sent + 1;
        a_wait = spacing_a - 1;
      end else if (a_wait > 0) begin
        a_wait = a_wait - 1;
      end
      if (b_x_valid && b_x_ready) begin
        b_accept[b_sent] = cycle;
        b_sent = b_sent + 1;
        b_wait = spacing_b - 1;
      end else if (b_wait > 0) begin
        b_wait = b_wait - 1;
      end
      a_x_valid <= (a_sent < a_limit) && (a_wait == 0);
      b_x_valid <= (b_sent < b_limit) && (b_wait == 0);
      a_x_i     <= a_in[a_sent][11:0];
      a_x_q     <= a_in[a_sent][23:12];
      b_x_i     <= b_in[b_sent][11:0];
      b_x_q     <= b_in[b_sent][23:12];
    end
  end

  // ---------------------------------------------------------------------------
  // Checkers
  // ---------------------------------------------------------------------------
  int a_seen;
  int b_seen;
  int part_seen_a [4];
  int part_seen_b [4];
  longint last_send [4];

  always @(posedge clk_core) cycle <= cycle + 1;

  // stalls at the stated rates, and latency from the newest input sample
  int     a_stalls;
  int     b_stalls;
  longint a_latency_min;
  longint a_latency_max;
  longint b_latency_min;
  longint b_latency_max;

  logic counting = 1'b0;

  always @(posedge clk_core) begin
    if (running && counting && a_x_valid && !a_x_ready) a_stalls++;
    if (running && counting && b_x_valid && !b_x_ready) b_stalls++;
    if (rst_core_n && a_valid) begin
      longint newest;
      longint latency;
      newest  = 16 * (3 * longint'(a_index) + longint'(a_slot % 3)) + 15;
      latency = cycle - a_accept[newest];
      if (latency < a_latency_min) a_latency_min = latency;
      if (latency > a_latency_max) a_latency_max = latency;
    end
    if (rst_core_n && b_valid) begin
      longint newest;
      longint latency;
      newest  = 64 * longint'(b_index) + 63;
      latency = cycle - b_accept[newest];
      if (latency < b_latency_min) b_latency_min = latency;
      if (latency > b_latency_max) b_latency_max = latency;
    end
  end

  function automatic string show (logic [47:0] value);
    return $sformatf("slot %0d part %0d i %0d q %0d index %0d", value[47:44], value[43:40],
                     $signed(value[39:28]), $signed(value[27:16]), value[15:0]);
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n && a_valid) begin
      if ({a_slot, 2'b00, a_part, a_i, a_q, a_index} !== a_exp[a_seen]) begin
        errors++;
        if (errors < 20) $display("chan_a sample %0d: got %s, want %s", a_seen,
          show({a_slot, 2'b00, a_part, a_i, a_q, a_index}), show(a_exp[a_seen]));
      end
      a_seen++;
    end
    if (rst_core_n && b_valid) begin
      if ({b_slot, 2'b00, b_part, b_i, b_q, b_index} !== b_exp[b_seen]) begin
        errors++;
        if (errors < 20) $display("chan_b sample %0d: got %s, want %s", b_seen,
          show({b_slot, 2'b00, b_part, b_i, b_q, b_index}), show(b_exp[b_seen]));
      end
      b_seen++;
    end
    for (int k = 0; k < 4; k++) begin
      if (rst_core_n && smp_valid[k]) begin
        logic [47:0] got;
        got = {smp_slot[4*k +: 4], 4'(k), smp_i[12*k +: 12], smp_q[12*k +: 12], smp_index[16*k +: 16]};
        if (cycle - last_send[k] < 16) begin
          errors++;
          $display("partition %0d: samples %0d cycles apart", k, cycle - last_send[k]);
        end
        last_send[k] = cycle;
        if (smp_slot[4*k +: 4] < 4'd10) begin
          if (part_seen_a[k] >= part_a[k].size() || got !== a_exp[part_a[k][part_seen_a[k]]]) begin
            errors++;
            if (errors < 20) $display("partition %0d chan_a sample %0d: got %s", k, part_seen_a[k], show(got));
          end
          part_seen_a[k]++;
        end else begin
          if (part_seen_b[k] >= part_b[k].size() || got !== b_exp[part_b[k][part_seen_b[k]]]) begin
            errors++;
            if (errors < 20) $display("partition %0d chan_b sample %0d: got %s", k, part_seen_b[k], show(got));
          end
          part_seen_b[k]++;
        end
      end
    end
  end

  // engine load and queue margins, read inside the design
  longint a_block_start;
  longint a_block_max;
  longint b_job_start;
  longint b_job_max;
  int     b_backlog_max;
  int     drops;
  logic   a_idle_last = 1'b1;
  logic   b_subband_last = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n && counting) begin
      if (a_idle_last && !u_chan_a.seq_idle) a_block_start = cycle;
      if (!a_idle_last && u_chan_a.seq_idle && cycle - a_block_start > a_block_max)
        a_block_max = cycle - a_block_start;
      if (!b_subband_last && u_chan_b.u_seq.state == 3'd3) b_job_start = cycle;
      if (b_subband_last && u_chan_b.u_seq.state == 3'd0 && cycle - b_job_start > b_job_max)
        b_job_max = cycle - b_job_start;
      if (int'(u_chan_b.written) > b_backlog_max) b_backlog_max = int'(u_chan_b.written);
    end
    a_idle_last = u_chan_a.seq_idle;
    if (u_chan_b.u_seq.state == 3'd3) b_subband_last = 1'b1;
    else if (u_chan_b.u_seq.state == 3'd0) b_subband_last = 1'b0;
  end

  // no unknown control or bus output once reset has acted
  int unknowns = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && running) begin
      if ($isunknown({a_x_ready, b_x_ready, a_valid, b_valid, smp_valid, smp_slot, smp_i, smp_q, smp_index})) begin
        unknowns++;
        if (unknowns < 5) $display("unknown output at cycle %0d", cycle);
      end
      if (a_valid && $isunknown({a_slot, a_part, a_i, a_q, a_index})) unknowns++;
      if (b_valid && $isunknown({b_slot, b_part, b_i, b_q, b_index})) unknowns++;
    end
  end

  // a held sample must leave before the next one of its source arrives
  longint queue_wait_max;

  for (genvar k = 0; k < 4; k++) begin : g_drop
    longint a_arrival;
    longint b_arrival;

    always @(posedge clk_core) begin
      if (u_chan_out.g_part[k].a_arrive) a_arrival = cycle;
      if (u_chan_out.g_part[k].b_arrive) b_arrival = cycle;
      if (u_chan_out.g_part[k].send_a && cycle - a_arrival > queue_wait_max) queue_wait_max = cycle - a_arrival;
      if (u_chan_out.g_part[k].send_b && cycle - b_arrival > queue_wait_max) queue_wait_max = cycle - b_arrival;
      if (rst_core_n && u_chan_out.g_part[k].a_arrive && u_chan_out.g_part[k].a_full
          && !u_chan_out.g_part[k].send_a) drops++;
      if (rst_core_n && u_chan_out.g_part[k].b_arrive && u_chan_out.g_part[k].b_full
          && !u_chan_out.g_part[k].send_b) drops++;
    end
  end

  // ---------------------------------------------------------------------------
  // One pass from reset
  // ---------------------------------------------------------------------------
  task automatic start_pass(input int a_count, input int b_count);
    int ready_a;
    int ready_b;
    rst_core_n = 1'b0;
    running    = 1'b0;
    counting   = 1'b0;
    repeat (3) @(posedge clk_core);
    a_sent  = 0;
    b_sent  = 0;
    a_seen  = 0;
    b_seen  = 0;
    a_limit = a_count;
    b_limit = b_count;
    for (int k = 0; k < 4; k++) begin
      part_seen_a[k] = 0;
      part_seen_b[k] = 0;
      last_send[k]   = -100;
    end
    a_block_max   = 0;
    queue_wait_max = 0;
    b_job_max     = 0;
    b_backlog_max = 0;
    drops         = 0;
    a_stalls      = 0;
    b_stalls      = 0;
    a_latency_min = 1 << 30;
    a_latency_max = 0;
    b_latency_min = 1 << 30;
    b_latency_max = 0;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    running    = 1'b1;
    ready_a    = -1;
    ready_b    = -1;
    for (int c = 1; c <= CLEAR_CYCLES + 4; c++) begin
      @(posedge clk_core);
      #1;
      if (a_x_ready && ready_a < 0) ready_a = c;
      if (b_x_ready && ready_b < 0) ready_b = c;
    end
    counting = 1'b1;
    if (ready_a != CLEAR_CYCLES || ready_b != CLEAR_CYCLES) begin
      errors++;
      $display("x_ready rose after %0d and %0d cycles, want %0d", ready_a, ready_b, CLEAR_CYCLES);
    end
  endtask

  task automatic finish_pass(input int a_want, input int b_want, input longint limit);
    longint stop;
    int part_total;
    stop = cycle + limit;
    while ((a_seen < a_want || b_seen < b_want) && cycle < stop) @(posedge clk_core);
    repeat (200) @(posedge clk_core);
    part_total = 0;
    for (int k = 0; k < 4; k++) part_total += part_seen_a[k] + part_seen_b[k];
    if (a_seen != a_want || b_seen != b_want || part_total != a_want + b_want) begin
      errors++;
      $display("samples: chan_a %0d of %0d, chan_b %0d of %0d, partitions %0d", a_seen, a_want,
               b_seen, b_want, part_total);
    end
  endtask

  initial begin
    int a_total;
    int b_total;
    #1;
    a_total = int'(counts[2]);
    b_total = int'(counts[3]);
    for (int s = 0; s < a_total; s++) part_a[a_exp[s][41:40]].push_back(s);
    for (int s = 0; s < b_total; s++) part_b[b_exp[s][41:40]].push_back(s);

    // reset in mid-traffic, then a whole pass from the next reset
    start_pass(int'(counts[0]), int'(counts[1]));
    repeat (60000) @(posedge clk_core);
    $display("first pass stopped by reset after %0d and %0d slot samples, %0d and %0d inputs, cycle %0d", a_seen, b_seen, a_sent, b_sent, cycle);
    start_pass(int'(counts[0]), int'(counts[1]));
    finish_pass(a_total, b_total, 64'd400000);
    $display("chan_a %0d slot samples, chan_b %0d slot samples compared", a_seen, b_seen);
    $display("input stall cycles: chan_a %0d, chan_b %0d", a_stalls, b_stalls);
    $display("latency in cycles: chan_a %0d to %0d, chan_b %0d to %0d", a_latency_min,
             a_latency_max, b_latency_min, b_latency_max);
    $display("longest chan_a block %0d cycles, longest chan_b sub-band job %0d cycles, largest chan_b raw backlog %0d",
             a_block_max, b_job_max, b_backlog_max);
    $display("longest wait in the output queue %0d cycles", queue_wait_max);
    $display("%s", u_check_a.figures());
    $display("%s", u_check_b.figures());
    if (u_check_a.faults != 0 || u_check_b.faults != 0) begin
      errors++;
      $display("reads too close to their writes: chan_a %0d, chan_b %0d", u_check_a.faults, u_check_b.faults);
    end
    if (unknowns != 0) begin
      errors++;
      $display("%0d cycles with unknown outputs", unknowns);
    end
    if (drops != 0) begin
      errors++;
      $display("%0d slot samples overwritten in the output queue", drops);
    end
    if ($test$plusargs("no_stall") && (a_stalls != 0 || b_stalls != 0)) begin
      errors++;
      $display("inputs stalled at the stated rates");
    end
    if (a_block_max > 16 * 60) begin
      errors++;
      $display("a chan_a block takes longer than 16 samples at one sample every 60 cycles");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
