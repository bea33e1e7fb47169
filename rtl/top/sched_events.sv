// ---------------------------------------------------------------------------
// sched_events.sv : waiting hits and ready events of one partition
// ---------------------------------------------------------------------------
module sched_events (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        hit_valid,
  input  logic [3:0]  hit_slot,
  input  logic        rdy_valid,
  input  logic [3:0]  rdy_slot,
  input  logic [1:0]  rdy_kind,

  output logic        head_valid,
  output logic        head_hit,
  output logic [3:0]  head_slot,
  output logic [1:0]  head_kind,
  input  logic        pop,

  output logic        overflow
);

  // -------------------------------------------------------------------------
  // Ready flags, one per slot and kind
  // -------------------------------------------------------------------------
  logic [15:0][2:0] ready;
  logic [15:0]      ready_any;
  logic [15:0]      hit_waits;
  logic [2:0]       rdy_onehot;

  assign rdy_onehot = (rdy_kind == 2'd0) ? 3'b001 : (rdy_kind == 2'd1) ? 3'b010 : 3'b100;

  // -------------------------------------------------------------------------
  // Hits, at most two because they come at least 16 cycles apart
  // -------------------------------------------------------------------------
  // A hit keeps the ready flags of its slot that were set when it came.
  // They belong to the candidate that it replaces and leave with it.
  logic [1:0]      hit_held;
  logic [1:0][3:0] hit_place_slot;
  logic [1:0][2:0] hit_before;
  logic            pop_hit;
  logic            pop_ready;
  logic            push_hit;
  logic [2:0]      before_now;

  assign pop_hit    = pop & hit_held[0];
  assign push_hit   = hit_valid & (~hit_held[1] | pop_hit);
  assign before_now = ready[hit_slot] | ((rdy_valid && rdy_slot == hit_slot) ? rdy_onehot : 3'b000);

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      hit_waits[s] = (hit_held[0] & (hit_place_slot[0] == 4'(s)))
                   | (hit_held[1] & (hit_place_slot[1] == 4'(s)));
      ready_any[s] = (ready[s] != 3'b000) & ~hit_waits[s];
    end
  end

  // lowest slot first, and in a slot kind 0, 1, then 2
  logic [3:0] pick_slot;
  logic [1:0] pick_kind;

  always_comb begin
    pick_slot = 4'd0;
    for (int s = 15; s >= 0; s--) begin
      if (ready_any[s]) begin
        pick_slot = 4'(s);
      end
    end
    if (ready[pick_slot][0]) begin
      pick_kind = 2'd0;
    end else if (ready[pick_slot][1]) begin
      pick_kind = 2'd1;
    end else begin
      pick_kind = 2'd2;
    end
  end

  assign pop_ready = pop & ~hit_held[0] & (ready_any != 16'd0);
  assign overflow  = (rdy_valid & ((ready[rdy_slot] & rdy_onehot) != 3'b000)) | (hit_valid & ~push_hit);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ready <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        for (int k = 0; k < 3; k++) begin
          if (rdy_valid && rdy_slot == 4'(s) && rdy_kind == 2'(k)) begin
            ready[s][k] <= 1'b1;
          end else if (pop_ready && pick_slot == 4'(s) && pick_kind == 2'(k)) begin
            ready[s][k] <= 1'b0;
          end else if (pop_hit && hit_place_slot[0] == 4'(s) && hit_before[0][k]) begin
            ready[s][k] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hit_held       <= '0;
      hit_place_slot <= '0;
      hit_before     <= '0;
    end else begin
      if (pop_hit) begin
        hit_held[0]       <= hit_held[1];
        hit_place_slot[0] <= hit_place_slot[1];
        hit_before[0]     <= hit_before[1];
        hit_held[1]       <= 1'b0;
      end
      if (push_hit && (pop_hit ? hit_held[1] : hit_held[0])) begin
        hit_held[1]       <= 1'b1;
        hit_place_slot[1] <= hit_slot;
        hit_before[1]     <= before_now;
      end else if (push_hit) begin
        hit_held[0]       <= 1'b1;
        hit_place_slot[0] <= hit_slot;
        hit_before[0]     <= before_now;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Head: a waiting hit first, its kind 2 flag in head_kind[1]
  // -------------------------------------------------------------------------
  assign head_valid = hit_held[0] | (ready_any != 16'd0);
  assign head_hit   = hit_held[0];
  assign head_slot  = hit_held[0] ? hit_place_slot[0] : pick_slot;
  assign head_kind  = hit_held[0] ? {hit_before[0][2], 1'b0} : pick_kind;

endmodule
