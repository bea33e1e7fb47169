// ---------------------------------------------------------------------------
// tb_cfg_master.sv : partition register requester on the clk_ctl phase
// ---------------------------------------------------------------------------
module tb_cfg_master (
  input  logic        clk,
  input  logic        armed,
  input  logic        rst_n,
  input  logic        ctl_phase,
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_err
);
  timeunit 1ns;
  timeprecision 1ps;

  int          requests    = 0;
  int          acks        = 0;
  int          errors      = 0;
  int          ack_limit   = 64;
  logic        held_ack    = 1'b0;
  logic [31:0] held_rdata  = '0;
  logic        held_err    = 1'b0;
  logic        held_known  = 1'b0;
  logic [31:0] last_rdata  = '0;
  logic        last_err    = 1'b0;

  initial begin
    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
  end

  // Launch just after a clk_ctl rising edge, that is in the cycle where
  // ctl_phase has fallen, and hold for one clk_ctl cycle (two clk_core
  // cycles). The partition must take the request once, with ctl_phase.
  task automatic access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic err);
    int waited;
    int start_acks;
    @(negedge clk);
    #1;
    while (ctl_phase !== 1'b0) begin
      @(negedge clk);
      #1;
    end
    start_acks = acks;
    cfg_req   = 1'b1;
    cfg_we    = we;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    requests++;
    repeat (2) @(negedge clk);
    #1;
    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    cfg_wdata = $urandom;
    waited = 0;
    while (acks == start_acks) begin
      @(negedge clk);
      waited++;
      if (waited > 2 * ack_limit) begin
        $display("BENCH FAIL cfg: no ack to access of 0x%02h in %0d clk_ctl cycles", addr, ack_limit);
        $error("cfg ack");
        $finish;
      end
    end
    rdata = last_rdata;
    err   = last_err;
  endtask

  // launch without waiting for the ack, for a reset in mid-access
  task automatic launch(input bit we, input logic [7:0] addr, input logic [31:0] wdata);
    @(negedge clk);
    #1;
    while (ctl_phase !== 1'b0) begin
      @(negedge clk);
      #1;
    end
    cfg_req   = 1'b1;
    cfg_we    = we;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    requests++;
    repeat (2) @(negedge clk);
    #1;
    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] wdata, output logic err);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused, err);
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] rdata, output logic err);
    access(1'b0, addr, 32'd0, rdata, err);
  endtask

  // Responses are loaded at the clk_core edge in the middle of a clk_ctl
  // cycle and held across the next clk_ctl rising edge, where the
  // register block takes them, so each ack is seen exactly once.
  always @(negedge clk) begin
    #2;
    if (armed && rst_n) begin
      if (ctl_phase === 1'b1) begin
        if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) begin
          $display("BENCH FAIL cfg: cfg_ack unknown at %0t", $time);
          $error("cfg ack unknown");
          errors++;
        end
        held_ack   = cfg_ack;
        held_rdata = cfg_rdata;
        held_err   = cfg_err;
        held_known = 1'b1;
        if (cfg_ack === 1'b1) begin
          acks++;
          last_rdata = cfg_rdata;
          last_err   = cfg_err;
          if (acks > requests) begin
            $display("BENCH FAIL cfg: ack with no request outstanding at %0t", $time);
            $error("cfg extra ack");
            errors++;
          end
        end
      end else if (held_known && (cfg_ack !== held_ack
                                  || (held_ack === 1'b1 && (cfg_rdata !== held_rdata || cfg_err !== held_err)))) begin
        $display("BENCH FAIL cfg: response changed at a clk_ctl rising edge at %0t", $time);
        $error("cfg response phase");
        errors++;
      end
    end else begin
      held_known = 1'b0;
    end
  end

  // a reset clears the response at once
  always @(negedge rst_n)
    held_known = 1'b0;

  task automatic clear();
    requests = 0;
    acks     = 0;
  endtask

endmodule
