// ---------------------------------------------------------------------------
// chan_b_seq.sv : chan_b operation sequencer, decimator and sub-band jobs
// ---------------------------------------------------------------------------
module chan_b_seq (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // job control
  input  logic        raw_ready,
  output logic        raw_start,
  output logic        raw_allowed,
  output logic [15:0] index,
  input  logic        engine_busy,

  // operation
  output logic        op_valid,
  output logic [8:0]  op_read_addr,
  output logic [1:0]  op_tap_set,
  output logic [6:0]  op_tap,
  output logic [8:0]  op_phase,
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
  localparam logic [8:0] WIDE_BASE    = 9'd128;
  localparam logic [8:0] SCRATCH_BASE = 9'd256;

  localparam logic [2:0] MODE_HOLD   = 3'd0;
  localparam logic [2:0] MODE_PLUS   = 3'd1;
  localparam logic [2:0] MODE_JPLUS  = 3'd3;
  localparam logic [2:0] MODE_JMINUS = 3'd4;

  localparam logic [1:0] SET_STAGE1 = 2'd0;
  localparam logic [1:0] SET_STAGE2 = 2'd1;
  localparam logic [1:0] SET_UNITY  = 2'd2;

  localparam logic [1:0] SHIFT_W = 2'd0;
  localparam logic [1:0] SHIFT_Y = 2'd1;
  localparam logic [1:0] SHIFT_Z = 2'd2;

  localparam logic [8:0] QUARTER = 9'd128;

  typedef enum logic [2:0] {
    IDLE,
    DECIMATE,
    DRAIN_DECIMATE,
    PAIR,
    DRAIN_PAIR,
    POST,
    DRAIN_END
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  logic [6:0]  raw_newest;
  logic [6:0]  raw_slot;
  logic [6:0]  wide_write;
  logic [4:0]  wide_fresh;
  logic [6:0]  wide_newest;
  logic [6:0]  wide_slot;
  logic [6:0]  n;
  logic        sub;
  logic [3:0]  pair;
  logic [8:0]  pair_step;
  logic [8:0]  angle;
  logic [8:0]  rotation;
  logic [8:0]  rotation_step;
  logic [1:0]  step;
  logic [15:0] frame;

  logic        wide_ready;
  logic [3:0]  slot_high;
  logic [3:0]  slot_low;
  logic [1:0]  part_high;
  logic [1:0]  part_low;
  logic [3:0]  pair_mirror;

  assign index      = frame;
  assign wide_ready = (wide_fresh >= 5'd8);
  assign raw_start  = (state == IDLE) & raw_ready;

  // Decimator jobs wait while two sub-band jobs are due, so that the wide
  // line never runs more than 8 words past the oldest waiting job.
  assign raw_allowed = (wide_fresh < 5'd16);

  // sub-band 12 + pair (positive) and 11 - pair (negative), four per channel
  assign pair_mirror = 4'd11 - pair;
  assign slot_high   = 4'd13 + {2'd0, pair[3:2]};
  assign part_high   = pair[1:0];
  assign slot_low    = 4'd10 + {2'd0, pair_mirror[3:2]};
  assign part_low    = pair_mirror[1:0];

  // ---------------------------------------------------------------------------
  // Operation fields of the current state
  // ---------------------------------------------------------------------------
  logic       next_valid;
  logic [8:0] next_read_addr;
  logic [1:0] next_tap_set;
  logic [6:0] next_tap;
  logic [8:0] next_phase;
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
    next_shift     = SHIFT_W;
    next_addr0     = '0;
    next_addr1     = '0;
    case (state)

      // 48-tap lowpass on the raw line, one output per 8 samples
      DECIMATE: begin
        next_valid     = 1'b1;
        next_read_addr = {2'b00, raw_slot};
        next_tap_set   = SET_STAGE1;
        next_tap       = n;
        next_first     = (n == 7'd0);
        next_last      = (n == 7'd47);
        next_mode0     = MODE_PLUS;
        next_result0   = 1'b1;
        next_shift     = SHIFT_W;
        next_addr0     = WIDE_BASE + {2'b00, wide_write};
      end

      // rotated 84-tap filters for one pair of mirror sub-bands
      PAIR: begin
        next_valid     = 1'b1;
        next_read_addr = WIDE_BASE + {2'b00, wide_slot};
        next_tap_set   = SET_STAGE2;
        next_tap       = n;
        next_phase     = sub ? angle - QUARTER : angle;
        next_first     = (n == 7'd0) & ~sub;
        next_last      = (n == 7'd83) & sub;
        next_mode0     = sub ? MODE_JPLUS : MODE_PLUS;
        next_mode1     = sub ? MODE_JMINUS : MODE_PLUS;
        next_result0   = 1'b1;
        next_result1   = 1'b1;
        next_shift     = SHIFT_Y;
        next_addr0     = SCRATCH_BASE;
        next_addr1     = SCRATCH_BASE + 9'd1;
      end

      // rotation of both sub-bands to zero frequency
      POST: begin
        next_valid     = 1'b1;
        next_read_addr = SCRATCH_BASE + {8'd0, step[1]};
        next_tap_set   = SET_UNITY;
        next_phase     = step[0] ? rotation - QUARTER : rotation;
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
        next_addr0     = {3'd0, slot_high, part_high};
        next_addr1     = {3'd0, slot_low, part_low};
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
  // A decimator job goes first when both are ready, because it frees raw
  // words; a sub-band job uses the wide samples up to its own newest.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state         <= IDLE;
      raw_newest    <= 7'd7;
      raw_slot      <= '0;
      wide_write    <= '0;
      wide_fresh    <= '0;
      wide_newest   <= 7'd7;
      wide_slot     <= '0;
      n             <= '0;
      sub           <= 1'b0;
      pair          <= '0;
      pair_step     <= '0;
      angle         <= '0;
      rotation      <= '0;
      rotation_step <= 9'd35;
      step          <= '0;
      frame         <= '0;
    end else begin
      case (state)

        IDLE: begin
          if (raw_ready) begin
            state    <= DECIMATE;
            n        <= '0;
            raw_slot <= raw_newest;
          end else if (wide_ready) begin
            state      <= PAIR;
            wide_fresh <= wide_fresh - 5'd8;
            pair       <= '0;
            pair_step  <= 9'd5;
            n          <= '0;
            sub        <= 1'b0;
            angle      <= '0;
            wide_slot  <= wide_newest;
            rotation   <= rotation_step;
          end
        end

        DECIMATE: begin
          n        <= n + 7'd1;
          raw_slot <= raw_slot - 7'd1;
          if (n == 7'd47) begin
            state <= DRAIN_DECIMATE;
          end
        end

        DRAIN_DECIMATE: begin
          if (!engine_busy) begin
            state      <= IDLE;
            raw_newest <= raw_newest + 7'd8;
            wide_write <= wide_write + 7'd1;
            wide_fresh <= wide_fresh + 5'd1;
          end
        end

        // tap n = 0 (newest) first; the decimator has drained before this
        PAIR: begin
          if (sub) begin
            sub       <= 1'b0;
            n         <= n + 7'd1;
            wide_slot <= wide_slot - 7'd1;
            angle     <= angle + pair_step;
            if (n == 7'd83) begin
              state <= DRAIN_PAIR;
            end
          end else begin
            sub <= 1'b1;
          end
        end

        DRAIN_PAIR: begin
          if (!engine_busy) begin
            state <= POST;
            step  <= '0;
          end
        end

        POST: begin
          step <= step + 2'd1;
          if (step == 2'd3) begin
            rotation <= rotation + {rotation_step[7:0], 1'b0};
            if (pair == 4'd11) begin
              state <= DRAIN_END;
            end else begin
              state     <= PAIR;
              pair      <= pair + 4'd1;
              pair_step <= pair_step + 9'd10;
              n         <= '0;
              sub       <= 1'b0;
              angle     <= '0;
              wide_slot <= wide_newest;
            end
          end
        end

        DRAIN_END: begin
          if (!engine_busy) begin
            state         <= IDLE;
            frame         <= frame + 16'd1;
            wide_newest   <= wide_newest + 7'd8;
            rotation_step <= rotation_step + 9'd40;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
