// ---------------------------------------------------------------------------
// crc_unit.sv : block CRC checks of uncoded and decoded frames
// ---------------------------------------------------------------------------
module crc_unit (
  input  logic        clk_core,
  input  logic        rst_core_n,
  // the unit has no memory, so scan_mode is not needed inside
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_mode,
  /* verilator lint_on UNUSEDSIGNAL */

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

  localparam logic [1:0] KIND_FIRST   = 2'd0;
  localparam logic [1:0] KIND_SYMBOLS = 2'd1;
  localparam logic [1:0] KIND_BYTES   = 2'd2;

  localparam logic [15:0] CRC_POLY    = 16'h3D65;
  localparam logic [15:0] CRC_RESIDUE = 16'hA366;

  typedef enum logic [3:0] {
    START,
    IDLE,
    READ,
    READ_WAIT,
    BYTES,
    PAD,
    WRITE,
    WRITE_WAIT,
    DONE
  } state_t;

  state_t state;

  // ------------------------------------------------------------------------
  // Byte-wide CRC step
  // ------------------------------------------------------------------------
  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [7:0] value);
    logic [15:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--) begin
      next = (next[15] ^ value[i]) ? {next[14:0], 1'b0} ^ CRC_POLY : {next[14:0], 1'b0};
    end
    return next;
  endfunction

  // ------------------------------------------------------------------------
  // Job registers
  // ------------------------------------------------------------------------
  logic [1:0]  kind;
  logic [8:0]  total;
  logic [8:0]  count;
  logic [4:0]  block_left;
  logic [15:0] crc;
  logic        blocks_ok;
  logic        port_error;
  logic [7:0]  length_field;
  logic [7:0]  read_address;
  logic [4:0]  write_address;
  logic [63:0] data;
  logic [3:0]  data_left;
  logic [63:0] assembly;
  logic [2:0]  assembly_count;
  logic        last_written;

  logic [7:0]  current;
  logic [15:0] crc_next;
  logic        block_end;
  logic        frame_end;
  logic [15:0] sign_bits;
  logic [8:0]  job_total;
  logic        job_bad;
  logic [8:0]  words_needed;
  logic [4:0]  length_blocks;
  logic [8:0]  frame_bytes;

  assign current   = data[7:0];
  assign crc_next  = crc_step(crc, current);
  assign frame_end = count == total - 9'd1;
  assign block_end = (block_left == 5'd1) | frame_end;

  // symbol signs as bytes, first symbol as the most significant bit
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      sign_bits[(j / 8) * 8 + 7 - (j % 8)] = ~mst_rsp_data[4 * j + 3];
    end
  end

  assign job_total    = (job_kind == KIND_FIRST)   ? 9'd12
                      : (job_kind == KIND_SYMBOLS) ? job_bytes
                      :                              job_bytes - 9'd1;
  assign words_needed = (job_kind == KIND_BYTES) ? (job_total + 9'd7) >> 3 : (job_total + 9'd1) >> 1;
  assign job_bad      = (job_kind == 2'd3) | (job_total == 9'd0) | (job_total > 9'd256)
                      | (job_words < words_needed);

  // F = L + 3 + 2 * floor((L + 6) / 16)
  assign length_blocks = 5'(({1'b0, length_field} + 9'd6) >> 4);
  assign frame_bytes   = {1'b0, length_field} + 9'd3 + {3'd0, length_blocks, 1'b0};

  // ------------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------------
  assign job_ready     = state == IDLE;
  assign mst_req_valid = (state == READ) | (state == WRITE);
  assign mst_req_write = state == WRITE;
  assign mst_req_addr  = (state == WRITE) ? {3'd0, write_address} : read_address;
  assign mst_req_wdata = assembly;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state          <= START;
      kind           <= KIND_FIRST;
      total          <= 9'd0;
      count          <= 9'd0;
      block_left     <= 5'd0;
      crc            <= 16'd0;
      blocks_ok      <= 1'b0;
      port_error     <= 1'b0;
      length_field   <= 8'd0;
      read_address   <= 8'd0;
      write_address  <= 5'd0;
      data_left      <= 4'd0;
      assembly_count <= 3'd0;
      last_written   <= 1'b0;
      done_valid     <= 1'b0;
      done_pass      <= 1'b0;
      done_bytes     <= 9'd0;
    end else begin
      done_valid <= 1'b0;
      case (state)
        START: begin
          state <= IDLE;
        end

        IDLE: begin
          if (job_valid) begin
            state          <= READ;
            kind           <= job_kind;
            total          <= (job_total == 9'd0 || job_total > 9'd256) ? 9'd1 : job_total;
            count          <= 9'd0;
            block_left     <= 5'd12;
            crc            <= 16'd0;
            blocks_ok      <= 1'b1;
            port_error     <= job_bad;
            read_address   <= 8'd0;
            write_address  <= 5'd0;
            assembly_count <= 3'd0;
            last_written   <= 1'b0;
          end
        end

        READ: begin
          if (mst_req_ready) begin
            state <= READ_WAIT;
          end
        end

        READ_WAIT: begin
          if (mst_rsp_valid) begin
            state        <= BYTES;
            read_address <= read_address + 8'd1;
            data_left    <= (kind == KIND_BYTES) ? 4'd8 : 4'd2;
            if (mst_rsp_err) begin
              port_error <= 1'b1;
            end
          end
        end

        BYTES: begin
          count      <= count + 9'd1;
          data_left  <= data_left - 4'd1;
          block_left <= block_end ? 5'd18 : block_left - 5'd1;
          crc        <= block_end ? 16'd0 : crc_next;
          if (block_end && crc_next != CRC_RESIDUE) begin
            blocks_ok <= 1'b0;
          end
          if (count == 9'd0) begin
            length_field <= current;
          end
          if (kind == KIND_SYMBOLS) begin
            assembly_count <= assembly_count + 3'd1;
          end

          if (frame_end) begin
            state <= (kind != KIND_SYMBOLS) ? DONE : (assembly_count == 3'd7) ? WRITE : PAD;
            last_written <= 1'b1;
          end else if (kind == KIND_SYMBOLS && assembly_count == 3'd7) begin
            state <= WRITE;
          end else if (data_left == 4'd1) begin
            state <= READ;
          end
        end

        PAD: begin
          assembly_count <= assembly_count + 3'd1;
          if (assembly_count == 3'd7) begin
            state <= WRITE;
          end
        end

        WRITE: begin
          if (mst_req_ready) begin
            state <= WRITE_WAIT;
          end
        end

        WRITE_WAIT: begin
          if (mst_rsp_valid) begin
            write_address <= write_address + 5'd1;
            if (mst_rsp_err) begin
              port_error <= 1'b1;
            end
            if (last_written) begin
              state <= DONE;
            end else if (data_left == 4'd0) begin
              state <= READ;
            end else begin
              state <= BYTES;
            end
          end
        end

        DONE: begin
          state      <= IDLE;
          done_valid <= 1'b1;
          if (kind == KIND_FIRST) begin
            done_pass  <= blocks_ok & ~port_error & (length_field >= 8'd9) & (frame_bytes <= 9'd256);
            done_bytes <= frame_bytes;
          end else begin
            done_pass  <= blocks_ok & ~port_error;
            done_bytes <= total;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Data and write-back words
  // ------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (state == READ_WAIT && mst_rsp_valid) begin
      data <= (kind == KIND_BYTES) ? mst_rsp_data : {48'd0, sign_bits};
    end else if (state == BYTES) begin
      data <= {8'd0, data[63:8]};
    end
    if (state == BYTES) begin
      assembly <= {current, assembly[63:8]};
    end else if (state == PAD) begin
      assembly <= {8'd0, assembly[63:8]};
    end
  end

endmodule
