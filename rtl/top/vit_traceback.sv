// ---------------------------------------------------------------------------
// vit_traceback.sv : traceback, write-back words and header check
// ---------------------------------------------------------------------------
module vit_traceback (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        trace_valid,
  input  logic [1:0]  trace_kind,
  input  logic [10:0] trace_step,
  input  logic [6:0]  trace_slot,
  input  logic        trace_direction,
  input  logic [7:0]  trace_length,
  input  logic        trace_parity,
  output logic        trace_accept,

  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,

  output logic        wb_valid,
  output logic [4:0]  wb_address,
  output logic [63:0] wb_data,
  output logic        wb_last,
  input  logic        wb_accept,

  output logic        header_done,
  output logic        header_pass,
  output logic [8:0]  header_bytes,
  output logic        header_parity
);

  localparam logic [1:0] TRACE_REGULAR = 2'd0;
  localparam logic [1:0] TRACE_FINAL   = 2'd1;
  localparam logic [1:0] TRACE_HEADER  = 2'd2;

  localparam logic [15:0] CRC_POLY    = 16'h3D65;
  localparam logic [15:0] CRC_RESIDUE = 16'hA366;

  // ------------------------------------------------------------------------
  // Read issue
  // ------------------------------------------------------------------------
  logic        busy;
  logic [1:0]  kind;
  logic [10:0] step;
  logic [6:0]  slot;
  logic        direction;
  logic [7:0]  left;
  logic [2:0]  index;
  logic        parity;
  logic [5:0]  state;

  logic        issue_first;
  logic        issue_next;
  logic        half;
  logic        issue_last;
  logic        issue_keep;
  logic [1:0]  issue_kind;
  logic [10:0] issue_step;
  logic        issue_parity;
  logic [6:0]  slot_back;
  logic [6:0]  start_back;

  assign issue_first  = trace_valid & ~busy;
  assign issue_next   = busy;
  assign trace_accept = issue_first;

  // The word of a step is chosen by bit 4 of the state above it, which is
  // the decision read five steps earlier. For the first five reads it is a
  // bit of the start state.
  assign half = (index < 3'd5) ? 1'b0 : state[2];

  assign slot_back  = direction ? slot + 7'd1 : slot - 7'd1;
  assign start_back = trace_direction ? trace_slot + 7'd1 : trace_slot - 7'd1;

  assign read_enable  = issue_first | issue_next;
  assign read_address = issue_first ? {trace_slot, 1'b0} : {slot, half};
  assign issue_kind   = issue_first ? trace_kind : kind;
  assign issue_step   = issue_first ? trace_step : step;
  assign issue_parity = issue_first ? trace_parity : parity;
  assign issue_last   = issue_first ? (trace_length == 8'd1) : (left == 8'd1);
  assign issue_keep   = (issue_kind == TRACE_FINAL)
                      | ((issue_kind == TRACE_REGULAR) & ~issue_first & (left <= 8'd32));

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy      <= 1'b0;
      kind      <= TRACE_REGULAR;
      step      <= 11'd0;
      slot      <= 7'd0;
      direction <= 1'b0;
      left      <= 8'd0;
      index     <= 3'd0;
      parity    <= 1'b0;
    end else if (issue_first) begin
      busy      <= trace_length != 8'd1;
      kind      <= trace_kind;
      step      <= trace_step - 11'd1;
      slot      <= start_back;
      direction <= trace_direction;
      left      <= trace_length - 8'd1;
      index     <= 3'd1;
      parity    <= trace_parity;
    end else if (issue_next) begin
      busy  <= left != 8'd1;
      step  <= step - 11'd1;
      slot  <= slot_back;
      left  <= left - 8'd1;
      index <= (index == 3'd5) ? index : index + 3'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Read pipeline
  // ------------------------------------------------------------------------
  logic        stage1_valid;
  logic        stage1_first;
  logic        stage1_last;
  logic        stage1_keep;
  logic [1:0]  stage1_kind;
  logic [10:0] stage1_step;
  logic        stage1_parity;
  logic        stage2_valid;
  logic        stage2_first;
  logic        stage2_last;
  logic        stage2_keep;
  logic [1:0]  stage2_kind;
  logic [10:0] stage2_step;
  logic        stage2_parity;
  logic [31:0] read_word;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= read_enable;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    stage1_first  <= issue_first;
    stage1_last   <= issue_last;
    stage1_keep   <= issue_keep;
    stage1_kind   <= issue_kind;
    stage1_step   <= issue_step;
    stage1_parity <= issue_parity;
    stage2_first  <= stage1_first;
    stage2_last   <= stage1_last;
    stage2_keep   <= stage1_keep;
    stage2_kind   <= stage1_kind;
    stage2_step   <= stage1_step;
    stage2_parity <= stage1_parity;
    if (stage1_valid) begin
      read_word <= read_data;
    end
  end

  // ------------------------------------------------------------------------
  // State recursion
  // ------------------------------------------------------------------------
  logic [5:0] state_now;
  logic       decision;
  logic       bit_out;

  assign state_now = stage2_first ? 6'd0 : state;
  assign decision  = read_word[{state_now[5], state_now[3:0]}];
  assign bit_out   = state_now[5];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= 6'd0;
    end else if (stage2_valid) begin
      state <= {state_now[4:0], decision};
    end
  end

  // ------------------------------------------------------------------------
  // Decoded words
  // ------------------------------------------------------------------------
  logic [62:0] bits;
  logic [31:0] lower_half;
  logic [63:0] bits_next;
  logic [63:0] joined;

  // bit i of a word is step 64w+i, sent as bit 7 - i%8 of its byte
  function automatic logic [63:0] byte_order(input logic [63:0] steps);
    logic [63:0] word;
    for (int i = 0; i < 64; i++) begin
      word[8 * (i / 8) + 7 - (i % 8)] = steps[i];
    end
    return word;
  endfunction
  logic        regular_end;
  logic        final_step;
  logic        word_direct;
  logic        word_joined;

  // the final traceback starts from a cleared register, so bytes past the frame are zero
  assign bits_next   = (stage2_first && stage2_kind == TRACE_FINAL) ? {63'd0, bit_out}
                                                                    : {bits[62:0], bit_out};
  assign regular_end = stage2_valid & stage2_last & (stage2_kind == TRACE_REGULAR);
  assign final_step  = stage2_valid & (stage2_kind == TRACE_FINAL);
  assign word_direct = final_step & (stage2_step[5:0] == 6'd0);
  assign word_joined = (regular_end & stage2_step[5]) | (final_step & stage2_last & stage2_step[5]);
  assign joined      = {bits_next[31:0], lower_half};

  always_ff @(posedge clk_core) begin
    if (stage2_valid && stage2_keep) begin
      bits <= bits_next[62:0];
    end
    if (regular_end && !stage2_step[5]) begin
      lower_half <= bits_next[31:0];
    end
    if (word_direct) begin
      wb_data    <= byte_order(bits_next);
      wb_address <= stage2_step[10:6];
    end else if (word_joined) begin
      wb_data    <= byte_order(joined);
      wb_address <= stage2_step[10:6];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wb_valid <= 1'b0;
      wb_last  <= 1'b0;
    end else if (word_direct || word_joined) begin
      wb_valid <= 1'b1;
      wb_last  <= final_step & stage2_last;
    end else if (wb_accept) begin
      wb_valid <= 1'b0;
      wb_last  <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Header check
  // ------------------------------------------------------------------------
  // The CRC runs over bits 95 down to 0, adding the weight x^(111-k) mod g
  // of every 1 bit, because the traceback delivers the newest bit first.
  logic        header_step;
  logic [15:0] residue;
  logic [15:0] weight;
  logic [7:0]  length_field;
  logic        header_check;
  logic        check_parity;
  logic [4:0]  length_blocks;
  logic [8:0]  frame_bytes;

  // F + 1 = L + 4 + 2 * floor((L + 6) / 16)
  assign header_step   = stage2_valid & (stage2_kind == TRACE_HEADER);
  assign length_blocks = 5'(({1'b0, length_field} + 9'd6) >> 4);
  assign frame_bytes   = {1'b0, length_field} + 9'd4 + {3'd0, length_blocks, 1'b0};

  always_ff @(posedge clk_core) begin
    if (header_step && stage2_first) begin
      residue <= 16'd0;
      weight  <= CRC_POLY;
    end else if (header_step && stage2_step <= 11'd95) begin
      residue <= bit_out ? residue ^ weight : residue;
      weight  <= weight[15] ? {weight[14:0], 1'b0} ^ CRC_POLY : {weight[14:0], 1'b0};
    end
    if (header_step && stage2_step <= 11'd7) begin
      length_field <= {bit_out, length_field[7:1]};
    end
    if (header_step && stage2_last) begin
      check_parity <= stage2_parity;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      header_check  <= 1'b0;
      header_done   <= 1'b0;
      header_pass   <= 1'b0;
      header_bytes  <= 9'd0;
      header_parity <= 1'b0;
    end else begin
      header_check <= header_step & stage2_last;
      header_done  <= header_check;
      if (header_check) begin
        header_pass   <= (residue == CRC_RESIDUE) & (length_field >= 8'd9) & (frame_bytes <= 9'd256);
        header_bytes  <= frame_bytes;
        header_parity <= check_parity;
      end
    end
  end

endmodule
