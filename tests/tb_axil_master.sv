// ---------------------------------------------------------------------------
// tb_axil_master.sv : AXI4-Lite requester and protocol checker
// ---------------------------------------------------------------------------
module tb_axil_master (
  input  logic        clk,
  input  logic        armed,
  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);
  timeunit 1ns;
  timeprecision 1ps;

  int          writes       = 0;
  int          reads        = 0;
  int          responses_b  = 0;
  int          responses_r  = 0;
  int          errors       = 0;
  int          cycle_limit  = 2000;
  int          last_cycles  = 0;
  logic        b_pending    = 1'b0;
  logic [1:0]  b_held       = '0;
  logic        r_pending    = 1'b0;
  logic [31:0] r_held_data  = '0;
  logic [1:0]  r_held_resp  = '0;
  logic [1:0]  ready_mode   = 2'd0;
  logic [15:0] lfsr         = 16'hB5E1;

  initial begin
    awaddr  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    araddr  = '0;
    arvalid = 1'b0;
    rready  = 1'b0;
  end

  // Requests change 1 ns after a falling edge of clk_ctl and the ready
  // outputs are read 1 ns later for the transfer at the next rising edge.
  // immediate puts the request up at once, which also works while the
  // clock is stopped, so it is seen in the first cycle after a reset.
  // order: 0 address and data together, 1 address first, 2 data first.
  task automatic write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       input int order, input bit immediate, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    int cycles;
    if (!immediate) begin
      @(negedge clk);
      #1;
    end
    awaddr = addr;
    wdata  = data;
    wstrb  = strb;
    awvalid = (order != 2);
    wvalid  = (order != 1);
    aw_done = 1'b0;
    w_done  = 1'b0;
    cycles  = 0;
    if (immediate)
      @(negedge clk);
    #1;
    while (!(aw_done && w_done)) begin
      if (awvalid && awready === 1'b1)
        aw_done = 1'b1;
      if (wvalid && wready === 1'b1)
        w_done = 1'b1;
      @(negedge clk);
      #1;
      cycles++;
      if (aw_done)
        awvalid = 1'b0;
      if (w_done)
        wvalid = 1'b0;
      if (!aw_done && order == 2 && w_done)
        awvalid = 1'b1;
      if (!w_done && order == 1 && aw_done)
        wvalid = 1'b1;
      if (aw_done)
        awaddr = 16'hDEAD;
      if (w_done)
        wdata = 32'hDEAD_BEEF;
      #1;
      check_limit(cycles, "write address or data");
    end
    writes++;
    while (responses_b < writes) begin
      @(negedge clk);
      #3;
      cycles++;
      check_limit(cycles, "write response");
    end
    resp = b_held;
    last_cycles = cycles;
  endtask

  task automatic read(input logic [15:0] addr, input bit immediate,
                      output logic [31:0] data, output logic [1:0] resp);
    int cycles;
    if (!immediate) begin
      @(negedge clk);
      #1;
    end
    araddr  = addr;
    arvalid = 1'b1;
    cycles  = 0;
    if (immediate)
      @(negedge clk);
    #1;
    while (arready !== 1'b1) begin
      @(negedge clk);
      #2;
      cycles++;
      check_limit(cycles, "read address");
    end
    reads++;
    @(negedge clk);
    #1;
    arvalid = 1'b0;
    araddr  = 16'hDEAD;
    while (responses_r < reads) begin
      @(negedge clk);
      #3;
      cycles++;
      check_limit(cycles, "read data");
    end
    data = r_held_data;
    resp = r_held_resp;
    last_cycles = cycles;
  endtask

  task automatic check_limit(input int cycles, input string what);
    if (cycles > cycle_limit) begin
      $display("BENCH FAIL AXI4-Lite: %s not complete in %0d clk_ctl cycles at %0t", what, cycles, $time);
      $error("axi4-lite stall");
      $finish;
    end
  endtask

  // response ready, response ordering and stability
  always @(negedge clk) begin
    #1;
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    bready = (ready_mode == 2'd0) ? 1'b1 : lfsr[0];
    rready = (ready_mode == 2'd0) ? 1'b1 : lfsr[1];
    #1;
    if (armed) begin
      if (bvalid !== 1'b0 && bvalid !== 1'b1 || rvalid !== 1'b0 && rvalid !== 1'b1) begin
        $display("BENCH FAIL AXI4-Lite: bvalid or rvalid unknown at %0t", $time);
        $error("axi4-lite unknown");
        errors++;
      end
      if (b_pending && (bvalid !== 1'b1 || bresp !== b_held)) begin
        $display("BENCH FAIL AXI4-Lite: write response withdrawn or changed at %0t", $time);
        $error("axi4-lite b channel");
        errors++;
      end
      if (r_pending && (rvalid !== 1'b1 || rdata !== r_held_data || rresp !== r_held_resp)) begin
        $display("BENCH FAIL AXI4-Lite: read data withdrawn or changed at %0t", $time);
        $error("axi4-lite r channel");
        errors++;
      end
      if (bvalid === 1'b1) begin
        b_held = bresp;
        b_pending = !bready;
        if (bready) begin
          responses_b++;
          if (responses_b > writes) begin
            $display("BENCH FAIL AXI4-Lite: write response with no write at %0t", $time);
            $error("axi4-lite extra b");
            errors++;
          end
        end
      end else begin
        b_pending = 1'b0;
      end
      if (rvalid === 1'b1) begin
        r_held_data = rdata;
        r_held_resp = rresp;
        r_pending = !rready;
        if (rready) begin
          responses_r++;
          if (responses_r > reads) begin
            $display("BENCH FAIL AXI4-Lite: read data with no read at %0t", $time);
            $error("axi4-lite extra r");
            errors++;
          end
        end
      end else begin
        r_pending = 1'b0;
      end
    end else begin
      b_pending = 1'b0;
      r_pending = 1'b0;
    end
  end

  // requests in flight are dropped by a core reset
  task automatic reset_bus();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
  endtask

  // counts restart with the bus after a reset
  task automatic clear();
    writes      = 0;
    reads       = 0;
    responses_b = 0;
    responses_r = 0;
  endtask

endmodule
