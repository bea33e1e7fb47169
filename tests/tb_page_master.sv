// ---------------------------------------------------------------------------
// tb_page_master.sv : page port requester and response checker
// ---------------------------------------------------------------------------
module tb_page_master (
  input  logic        clk,
  input  logic        armed,
  input  logic        ctl_phase,
  output logic        pg_req_valid,
  input  logic        pg_req_ready,
  output logic        pg_req_write,
  output logic        pg_req_phys,
  output logic [3:0]  pg_req_slot,
  output logic [10:0] pg_req_addr,
  output logic [63:0] pg_req_wdata,
  input  logic        pg_rsp_valid,
  input  logic [63:0] pg_rsp_data,
  input  logic        pg_rsp_err
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 1024;

  int          issued       = 0;
  int          answered     = 0;
  int          wait_max     = 0;
  int          last_wait    = 0;
  int          stall_limit  = 4000;
  int          errors       = 0;
  logic [63:0] rsp_data [DEPTH];
  logic        rsp_err  [DEPTH];

  initial begin
    pg_req_valid = 1'b0;
    pg_req_write = 1'b0;
    pg_req_phys  = 1'b0;
    pg_req_slot  = '0;
    pg_req_addr  = '0;
    pg_req_wdata = '0;
  end

  // Requests change 1 ns after the falling edge and ready is read 1 ns
  // later, which decides the transfer at the next rising edge. Phase 0 or 1
  // starts the request in a cycle of that ctl_phase, 2 in the next cycle.
  task automatic issue(input bit write, input bit phys, input logic [3:0] slot,
                       input logic [10:0] addr, input logic [63:0] wdata,
                       input int phase, output int tag);
    int waited;
    @(negedge clk);
    #1;
    if (phase != 2)
      while (ctl_phase != phase[0]) begin
        @(negedge clk);
        #1;
      end
    pg_req_valid = 1'b1;
    pg_req_write = write;
    pg_req_phys  = phys;
    pg_req_slot  = slot;
    pg_req_addr  = addr;
    pg_req_wdata = wdata;
    waited = 0;
    #1;
    while (pg_req_ready !== 1'b1) begin
      @(negedge clk);
      #2;
      waited++;
      if (waited > stall_limit) begin
        $display("BENCH FAIL page port: request not accepted in %0d cycles", waited);
        $error("page port stall");
        $finish;
      end
    end
    last_wait = waited;
    if (waited > wait_max)
      wait_max = waited;
    tag = issued;
    issued++;
    @(negedge clk);
    #1;
    pg_req_valid = 1'b0;
  endtask

  task automatic collect(input int tag, output logic [63:0] data, output logic err);
    int waited;
    waited = 0;
    while (answered <= tag) begin
      @(negedge clk);
      waited++;
      if (waited > stall_limit) begin
        $display("BENCH FAIL page port: no response to request %0d", tag);
        $error("page port response");
        $finish;
      end
    end
    data = rsp_data[tag % DEPTH];
    err  = rsp_err[tag % DEPTH];
  endtask

  task automatic read(input bit phys, input logic [3:0] slot, input logic [10:0] addr,
                      output logic [63:0] data, output logic err);
    int tag;
    issue(1'b0, phys, slot, addr, 64'd0, 2, tag);
    collect(tag, data, err);
  endtask

  task automatic write(input bit phys, input logic [3:0] slot, input logic [10:0] addr,
                       input logic [63:0] wdata, output logic err);
    int tag;
    logic [63:0] unused;
    issue(1'b1, phys, slot, addr, wdata, 2, tag);
    collect(tag, unused, err);
  endtask

  // responses in order, never ahead of a request
  always @(negedge clk) begin
    #2;
    if (armed && pg_rsp_valid === 1'b1) begin
      if (answered >= issued) begin
        $display("BENCH FAIL page port: response with no request outstanding at %0t", $time);
        $error("page port response");
        errors++;
      end else begin
        rsp_data[answered % DEPTH] = pg_rsp_data;
        rsp_err[answered % DEPTH]  = pg_rsp_err;
        answered++;
      end
    end
    if (armed && pg_rsp_valid !== 1'b0 && pg_rsp_valid !== 1'b1) begin
      $display("BENCH FAIL page port: pg_rsp_valid unknown at %0t", $time);
      $error("page port unknown");
      errors++;
    end
  end

  // drop every count at a reset of the port
  task automatic clear();
    issued   = 0;
    answered = 0;
  endtask

endmodule
