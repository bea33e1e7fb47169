// ---------------------------------------------------------------------------
// sched_tb_unit.sv : behavioural decoder or CRC unit for the testbench
// ---------------------------------------------------------------------------
module sched_tb_unit #(
  parameter bit IS_CRC = 1'b0
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic [1:0]  job_kind,
  input  logic [8:0]  job_words,
  input  logic [8:0]  job_bytes,
  output logic        done_valid,
  output logic        done_pass,
  output logic [8:0]  done_bytes,

  output logic        mst_req_valid,
  input  logic        mst_req_ready,
  output logic        mst_req_write,
  output logic [7:0]  mst_req_addr,
  output logic [63:0] mst_req_wdata,
  input  logic        mst_rsp_valid,
  input  logic [63:0] mst_rsp_data,
  input  logic        mst_rsp_err
);
  timeunit 1ns;
  timeprecision 1ps;

  int jobs       = 0;
  int errors     = 0;
  int busy_limit = 0;
  int current_kind = -1;
  int epoch = 0;

  // A pipelined unit takes its next job while the result of a header trial
  // waits for its traceback, like the decoder; results leave in job order.
  bit pipelined   = 1'b0;
  int trace_delay = 0;
  int overlaps    = 0;
  typedef struct {
    bit pass;
    int length;
    int due;
  } result_t;
  result_t results [$];
  int cycle = 0;

  always @(posedge clk_core) begin
    cycle++;
  end

  always @(negedge rst_core_n) begin
    epoch++;
  end
  int kind_count [4];

  initial begin
    job_ready     = 1'b0;
    done_valid    = 1'b0;
    done_pass     = 1'b0;
    done_bytes    = '0;
    mst_req_valid = 1'b0;
    mst_req_write = 1'b0;
    mst_req_addr  = '0;
    mst_req_wdata = '0;
    for (int k = 0; k < 4; k++) begin
      kind_count[k] = 0;
    end
  end

  // one page access, returns the error flag, gives up at a reset
  // cycles from the edge that takes a request to the edge that takes its response
  int latency_max = 0;

  task automatic access(input bit write, input int addr, input logic [63:0] wdata,
                        output logic [63:0] rdata, output bit err, input int start);
    int wait_cycles;
    rdata = '0;
    err   = 1'b1;
    @(negedge clk_core);
    if (epoch != start) return;
    mst_req_valid = 1'b1;
    mst_req_write = write;
    mst_req_addr  = 8'(addr);
    mst_req_wdata = wdata;
    @(posedge clk_core);
    while (!mst_req_ready && epoch == start) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    mst_req_valid = 1'b0;
    if (epoch != start) return;
    wait_cycles = 1;
    @(posedge clk_core);
    while (!mst_rsp_valid && epoch == start) begin
      wait_cycles++;
      @(posedge clk_core);
    end
    if (epoch == start && wait_cycles > latency_max) begin
      latency_max = wait_cycles;
    end
    if (epoch != start) return;
    rdata = mst_rsp_data;
    err   = mst_rsp_err;
  endtask

  // a response with no request of this unit outstanding
  int  stray_rsp   = 0;
  bit  outstanding = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      outstanding = 1'b0;
    end else begin
      if (mst_rsp_valid && !outstanding) begin
        stray_rsp++;
      end
      if (mst_rsp_valid) begin
        outstanding = 1'b0;
      end
      if (mst_req_valid && mst_req_ready) begin
        outstanding = 1'b1;
      end
    end
  end

  function automatic logic [7:0] frame_byte(input int seed, input int n);
    return 8'(seed + 7 * n + (n >> 3));
  endfunction

  task automatic serve();
    logic [1:0]  kind;
    logic [8:0]  words;
    logic [8:0]  bytes;
    logic [63:0] descriptor;
    logic [63:0] data;
    bit          err;
    bit          pass;
    int          length;
    int          seed;
    int          start;
    forever begin
      wait (rst_core_n === 1'b1);
      start = epoch;
      @(negedge clk_core);
      if (epoch != start || !rst_core_n) continue;
      // never more than two jobs in the unit
      while (results.size() > 1 && epoch == start) begin
        @(negedge clk_core);
      end
      if (epoch != start) continue;
      job_ready = 1'b1;
      @(posedge clk_core);
      while (!job_valid && epoch == start) begin
        @(posedge clk_core);
      end
      if (epoch != start) continue;
      kind  = job_kind;
      words = job_words;
      bytes = job_bytes;
      jobs++;
      if (results.size() != 0) begin
        overlaps++;
      end
      kind_count[kind]++;
      current_kind = int'(kind);
      @(negedge clk_core);
      job_ready = 1'b0;
      repeat (busy_limit) @(negedge clk_core);
      if (epoch != start) continue;

      // descriptor in word 255
      access(1'b0, 255, '0, descriptor, err, start);
      length = int'(descriptor[8:0]);
      seed   = int'(descriptor[31:16]);
      pass   = 1'b0;
      if (!err) begin
        case (kind)
          2'd0: begin
            if (words != 9'd16 || bytes != 9'd0) errors++;
            pass = descriptor[9];
          end
          2'd1: begin
            if (bytes != 9'(length)) errors++;
            if (IS_CRC && words != 9'((length + 1) / 2)) errors++;
            if (!IS_CRC && words != 9'(length)) errors++;
            for (int w = 0; w < (length + 7) / 8 && !err; w++) begin
              for (int b = 0; b < 8; b++) begin
                data[8*b +: 8] = frame_byte(seed, 8 * w + b);
              end
              access(1'b1, w, data, data, err, start);
            end
            pass = descriptor[10] & ~err;
          end
          default: begin
            if (!IS_CRC || words != 9'(length) || bytes != 9'(length)) errors++;
            access(1'b0, 0, '0, data, err, start);
            pass = descriptor[11] & ~err;
          end
        endcase
      end
      if (epoch != start) begin
        current_kind = -1;
        continue;
      end
      begin
        result_t r;
        r.pass   = pass;
        r.length = length;
        r.due    = cycle + ((pipelined && kind == 2'd0) ? trace_delay : 0);
        results.push_back(r);
      end
      // a full decode, or any job of a plain unit, ends with its result
      while (!(pipelined && kind == 2'd0) && results.size() != 0 && epoch == start) begin
        @(negedge clk_core);
      end
      current_kind = -1;
    end
  endtask

  task automatic emit();
    forever begin
      @(negedge clk_core);
      done_valid = 1'b0;
      if (rst_core_n === 1'b1 && results.size() != 0 && cycle >= results[0].due) begin
        result_t r;
        r = results.pop_front();
        done_valid = 1'b1;
        done_pass  = r.pass;
        done_bytes = 9'(r.length);
      end
    end
  endtask

  // a reset stops the job in hand
  always @(negedge rst_core_n) begin
    job_ready     = 1'b0;
    done_valid    = 1'b0;
    mst_req_valid = 1'b0;
    results.delete();
  end

  initial begin
    fork
      serve();
      emit();
    join_none
  end

endmodule
