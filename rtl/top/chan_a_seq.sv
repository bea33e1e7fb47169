// ---------------------------------------------------------------------------
// chan_a_seq.sv : chan_a operation sequencer, one block per 16 samples
// ---------------------------------------------------------------------------
module chan_a_seq (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // block control
  input  logic        start,
  input  logic [6:0]  newest,
  output logic        idle,
  output logic [15:0] index,
  input  logic        engine_busy,

  // operation
  output logic        op_valid,
  output logic [8:0]  op_read_addr,
  output logic [1:0]  op_tap_set,
  output logic [6:0]  op_tap,
  output logic [4:0]  op_phase,
  output logic        op_first,
  output logic        op_last,
  output logic [2:0]  op_mode0,
  output logic [2:0]  op_mode1,
  output logic        op_result0,
  output logic        op_result1,
  output logic        op_narrow,
  output logic [1:0]  op_shift,
  output logic [8:0]  op_addr0,
  output logic [8:0]  op_addr1
);

  // memory map
  localparam logic [8:0] V_BASE       = 9'd112;
  localparam logic [8:0] RING_BASE    = 9'd144;
  localparam logic [8:0] SCRATCH_BASE = 9'd384;

  localparam logic [2:0] MODE_HOLD   = 3'd0;
  localparam logic [2:0] MODE_PLUS   = 3'd1;
  localparam logic [2:0] MODE_MINUS  = 3'd2;
  localparam logic [2:0] MODE_JPLUS  = 3'd3;
  localparam logic [2:0] MODE_JMINUS = 3'd4;

  localparam logic [1:0] SET_STAGE1 = 2'd0;
  localparam logic [1:0] SET_STAGE2 = 2'd1;
  localparam logic [1:0] SET_UNITY  = 2'd2;

  localparam logic [1:0] SHIFT_V = 2'd0;
  localparam logic [1:0] SHIFT_U = 2'd1;
  localparam logic [1:0] SHIFT_Y = 2'd2;
  localparam logic [1:0] SHIFT_Z = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    POLY,
    DFT,
    PAIR,
    DRAIN_PAIR,
    POST,
    DRAIN_END
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  logic [4:0] p;
  logic [1:0] r;
  logic [6:0] base_slot;
  logic [6:0] slot;
  logic [2:0] k;
  logic       sub;
  logic [4:0] kp;
  logic [3:0] channel;
  logic       pair;
  logic [4:0] n;
  logic [4:0] position;
  logic [4:0] angle;
  logic [1:0] step;

  logic        block_odd;
  logic [4:0]  block24;
  logic [3:0]  block16;
  logic [1:0]  block3;
  logic [15:0] frame;

  assign idle  = (state == IDLE);
  assign index = frame;

  function automatic logic [6:0] down1 (input logic [6:0] value);
    down1 = (value == 7'd0) ? 7'd111 : value - 7'd1;
  endfunction

  function automatic logic [6:0] down32 (input logic [6:0] value);
    down32 = (value >= 7'd32) ? value - 7'd32 : value + 7'd80;
  endfunction

  function automatic logic [4:0] up24 (input logic [4:0] value);
    up24 = (value == 5'd23) ? 5'd0 : value + 5'd1;
  endfunction

  function automatic logic [8:0] ring (input logic [3:0] chan, input logic [4:0] offset);
    logic [8:0] first_word;
    case (chan)
      4'd0:    first_word = RING_BASE;
      4'd1:    first_word = RING_BASE + 9'd24;
      4'd2:    first_word = RING_BASE + 9'd48;
      4'd3:    first_word = RING_BASE + 9'd72;
      4'd4:    first_word = RING_BASE + 9'd96;
      4'd5:    first_word = RING_BASE + 9'd120;
      4'd6:    first_word = RING_BASE + 9'd144;
      4'd7:    first_word = RING_BASE + 9'd168;
      4'd8:    first_word = RING_BASE + 9'd192;
      default: first_word = RING_BASE + 9'd216;
    endcase
    ring = first_word + {4'd0, offset};
  endfunction

  // ---------------------------------------------------------------------------
  // Operation fields of the current state
  // ---------------------------------------------------------------------------
  logic       next_valid;
  logic [8:0] next_read_addr;
  logic [1:0] next_tap_set;
  logic [6:0] next_tap;
  logic [4:0] next_phase;
  logic       next_first;
  logic       next_last;
  logic [2:0] next_mode0;
  logic [2:0] next_mode1;
  logic       next_result0;
  logic       next_result1;
  logic       next_narrow;
  logic [1:0] next_shift;
  logic [8:0] next_addr0;
  logic [8:0] next_addr1;

  logic       negate;
  logic [4:0] post_angle;
  logic [3:0] channel_up;
  logic [3:0] channel_down;

  assign negate       = k[0] & block_odd;
  assign post_angle   = pair ? {1'b0, block16} * 5'd6 : {block16, 1'b0};
  assign channel_up   = 4'd5 + {1'b0, k};
  assign channel_down = 4'd5 - {1'b0, k};

  always_comb begin
    next_valid     = 1'b0;
    next_read_addr = '0;
    next_tap_set   = SET_UNITY;
    next_tap       = '0;
    next_phase     = '0;
    next_first     = 1'b0;
    next_last      = 1'b0;
    next_mode0     = MODE_HOLD;
    next_mode1     = MODE_HOLD;
    next_result0   = 1'b0;
    next_result1   = 1'b0;
    next_narrow    = 1'b0;
    next_shift     = SHIFT_V;
    next_addr0     = '0;
    next_addr1     = '0;
    case (state)

      // polyphase partial sums
      POLY: begin
        next_valid     = 1'b1;
        next_read_addr = {2'b00, slot};
        next_tap_set   = SET_STAGE1;
        next_tap       = {r, p};
        next_first     = (r == 2'd0);
        next_last      = (r == 2'd2);
        next_mode0     = MODE_PLUS;
        next_result0   = 1'b1;
        next_shift     = SHIFT_V;
        next_addr0     = V_BASE + {4'd0, p};
      end

      // bin 0 and the pairs of bins k and -k
      DFT: begin
        next_valid     = 1'b1;
        next_read_addr = V_BASE + {4'd0, p};
        next_tap_set   = SET_UNITY;
        next_phase     = sub ? kp - 5'd8 : kp;
        next_first     = (p == 5'd0) & ~sub;
        next_last      = (p == 5'd31) & ((k == 3'd0) | sub);
        if (k == 3'd0) begin
          next_mode0 = MODE_PLUS;
        end else if (!sub) begin
          next_mode0 = negate ? MODE_MINUS : MODE_PLUS;
          next_mode1 = negate ? MODE_MINUS : MODE_PLUS;
        end else begin
          next_mode0 = negate ? MODE_JMINUS : MODE_JPLUS;
          next_mode1 = negate ? MODE_JPLUS : MODE_JMINUS;
        end
        next_result0   = (k <= 3'd4);
        next_result1   = (k != 3'd0);
        next_shift     = SHIFT_U;
        next_addr0     = ring(channel_up, block24);
        next_addr1     = ring(channel_down, block24);
      end

      // sub-band pairs at +-7.5 and +-22.5 kHz
      PAIR: begin
        next_valid     = 1'b1;
        next_read_addr = ring(channel, position);
        next_tap_set   = SET_STAGE2;
        next_tap       = {2'b00, n};
        next_phase     = sub ? angle - 5'd8 : angle;
        next_first     = (n == 5'd23) & ~sub;
        next_last      = (n == 5'd0) & sub;
        next_mode0     = sub ? MODE_JPLUS : MODE_PLUS;
        next_mode1     = sub ? MODE_JMINUS : MODE_PLUS;
        next_result0   = 1'b1;
        next_result1   = 1'b1;
        next_shift     = SHIFT_Y;
        next_addr0     = SCRATCH_BASE + {7'd0, pair, 1'b0};
        next_addr1     = SCRATCH_BASE + {7'd0, pair, 1'b1};
      end

      // rotation of each sub-band to zero frequency
      POST: begin
        next_valid     = 1'b1;
        next_read_addr = SCRATCH_BASE + {7'd0, pair, step[1]};
        next_tap_set   = SET_UNITY;
        next_phase     = step[0] ? post_angle - 5'd8 : post_angle;
        next_first     = (step == 2'd0);
        next_last      = (step == 2'd3);
        case (step)
          2'd0:    next_mode0 = MODE_PLUS;
          2'd1:    next_mode0 = MODE_JMINUS;
          2'd2:    next_mode1 = MODE_PLUS;
          default: next_mode1 = MODE_JPLUS;
        endcase
        next_result0   = 1'b1;
        next_result1   = 1'b1;
        next_narrow    = 1'b1;
        next_shift     = SHIFT_Z;
        next_addr0     = {3'd0, channel, pair ? 2'd3 : 2'd2};
        next_addr1     = {3'd0, channel, pair ? 2'd0 : 2'd1};
      end

      default: begin
        next_valid = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= next_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    op_read_addr <= next_read_addr;
    op_tap_set   <= next_tap_set;
    op_tap       <= next_tap;
    op_phase     <= next_phase;
    op_first     <= next_first;
    op_last      <= next_last;
    op_mode0     <= next_mode0;
    op_mode1     <= next_mode1;
    op_result0   <= next_result0;
    op_result1   <= next_result1;
    op_narrow    <= next_narrow;
    op_shift     <= next_shift;
    op_addr0     <= next_addr0;
    op_addr1     <= next_addr1;
  end

  // ---------------------------------------------------------------------------
  // State and counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state     <= IDLE;
      p         <= '0;
      r         <= '0;
      base_slot <= '0;
      slot      <= '0;
      k         <= '0;
      sub       <= 1'b0;
      kp        <= '0;
      channel   <= '0;
      pair      <= 1'b0;
      n         <= '0;
      position  <= '0;
      angle     <= '0;
      step      <= '0;
      block_odd <= 1'b0;
      block24   <= '0;
      block16   <= '0;
      block3    <= '0;
      frame     <= '0;
    end else begin
      case (state)

        IDLE: begin
          if (start) begin
            state     <= POLY;
            p         <= '0;
            r         <= '0;
            base_slot <= newest;
            slot      <= newest;
          end
        end

        // The bins and the pairs start without waiting for the step before.
        // The bins read v(p) in the order the sums write it and each pair
        // reads the newest ring word last, so every read comes 20 cycles or
        // more after its write.
        POLY: begin
          if (r == 2'd2) begin
            r         <= '0;
            p         <= p + 5'd1;
            base_slot <= down1(base_slot);
            slot      <= down1(base_slot);
            if (p == 5'd31) begin
              state <= DFT;
              k     <= '0;
              sub   <= 1'b0;
              kp    <= '0;
            end
          end else begin
            r    <= r + 2'd1;
            slot <= down32(slot);
          end
        end

        DFT: begin
          if (k == 3'd0 || sub) begin
            sub <= 1'b0;
            p   <= p + 5'd1;
            kp  <= kp + {2'd0, k};
            if (p == 5'd31) begin
              k  <= k + 3'd1;
              kp <= '0;
              if (k == 3'd5) begin
                state    <= PAIR;
                channel  <= {2'b00, block3};
                pair     <= 1'b0;
                n        <= 5'd23;
                position <= up24(block24);
                angle    <= 5'd14;
              end
            end
          end else begin
            sub <= 1'b1;
          end
        end

        // tap n = 23 (oldest) first, so the newest word is read last
        PAIR: begin
          if (sub) begin
            sub      <= 1'b0;
            n        <= n - 5'd1;
            position <= up24(position);
            angle    <= pair ? angle - 5'd6 : angle - 5'd2;
            if (n == 5'd0) begin
              if (!pair) begin
                pair     <= 1'b1;
                n        <= 5'd23;
                position <= up24(block24);
                angle    <= 5'd10;
              end else begin
                state <= DRAIN_PAIR;
              end
            end
          end else begin
            sub <= 1'b1;
          end
        end

        DRAIN_PAIR: begin
          if (!engine_busy) begin
            state <= POST;
            pair  <= 1'b0;
            step  <= '0;
          end
        end

        POST: begin
          step <= step + 2'd1;
          if (step == 2'd3) begin
            if (!pair) begin
              pair <= 1'b1;
            end else if (channel + 4'd3 < 4'd10) begin
              state    <= PAIR;
              channel  <= channel + 4'd3;
              pair     <= 1'b0;
              n        <= 5'd23;
              sub      <= 1'b0;
              position <= up24(block24);
              angle    <= 5'd14;
            end else begin
              state <= DRAIN_END;
            end
          end
        end

        DRAIN_END: begin
          if (!engine_busy) begin
            state     <= IDLE;
            block_odd <= ~block_odd;
            block24   <= up24(block24);
            block16   <= block16 + 4'd1;
            if (block3 == 2'd2) begin
              block3 <= '0;
              frame  <= frame + 16'd1;
            end else begin
              block3 <= block3 + 2'd1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
