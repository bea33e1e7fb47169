// ---------------------------------------------------------------------------
// frame_out.sv : frame copy, output FIFO and AXI4-Stream master
// ---------------------------------------------------------------------------
module frame_out (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        ctl_phase,
  input  logic        scan_mode,

  // frame job
  input  logic        frm_valid,
  output logic        frm_ready,
  input  logic [8:0]  frm_bytes,
  input  logic [1:0]  frm_part,
  input  logic [3:0]  frm_slot,
  input  logic        frm_replay,
  input  logic        frm_coded,
  output logic        frm_done,
  output logic        frm_fail,

  // record region, scheduler side
  input  logic        rec_valid,
  input  logic        rec_write,
  input  logic [7:0]  rec_addr,
  input  logic [31:0] rec_wdata,
  output logic [31:0] rec_rdata,

  // page master
  output logic        mst_req_valid,
  input  logic        mst_req_ready,
  output logic        mst_req_write,
  output logic [7:0]  mst_req_addr,
  output logic [63:0] mst_req_wdata,
  input  logic        mst_rsp_valid,
  input  logic [63:0] mst_rsp_data,
  input  logic        mst_rsp_err,

  // frame stream
  output logic [31:0] m_frame_tdata,
  output logic        m_frame_tvalid,
  output logic        m_frame_tlast,
  input  logic        m_frame_tready,

  // level for the registers
  output logic [9:0]  fifo_words
);

  // words 352 to 511 are the scheduler's record region
  localparam int RING_WORDS  = 352;
  localparam int WORD_A      = 352;
  localparam int WORD_B      = 416;
  localparam int OUT_DEPTH   = 4;

  // =========================================================================
  // Pointers
  // =========================================================================
  logic [8:0] write_ptr;
  logic [8:0] commit_ptr;
  logic [8:0] read_ptr;
  logic [9:0] committed;
  logic [6:0] record_words;
  logic [9:0] free;
  logic [6:0] needed;

  function automatic logic [8:0] ring_next(input logic [8:0] position);
    return (position == 9'(RING_WORDS - 1)) ? 9'd0 : position + 9'd1;
  endfunction

  assign free   = 10'(RING_WORDS) - committed;
  assign needed = 7'd3 + 7'((frm_bytes + 9'd3) >> 2);

  // =========================================================================
  // Copy state machine
  // =========================================================================
  typedef enum logic [2:0] {
    COPY_IDLE,
    COPY_RECORD_A,
    COPY_RECORD_B,
    COPY_HEADER,
    COPY_REQUEST,
    COPY_WAIT,
    COPY_LOW,
    COPY_HIGH
  } copy_state_t;

  copy_state_t copy_state;
  logic [1:0]  header_word;
  logic [8:0]  job_bytes;
  logic [5:0]  job_entry;
  logic [31:0] job_word_a;
  logic [31:0] sram_rdata;
  logic [31:0] job_word_b;
  logic [1:0]  record_pending;
  logic        job_replay;
  logic        job_coded;
  logic [5:0]  page_word;
  logic [5:0]  last_page_word;
  logic        high_needed;
  logic [63:0] page_data;
  logic        accept;

  assign frm_ready      = (copy_state == COPY_IDLE) & ({3'b000, needed} <= free);
  assign accept         = frm_valid & frm_ready;
  assign last_page_word = 6'((job_bytes - 9'd1) >> 3);
  assign high_needed    = ({page_word, 3'b100} < job_bytes);

  assign mst_req_valid = (copy_state == COPY_REQUEST);
  assign mst_req_write = 1'b0;
  assign mst_req_addr  = {2'b00, page_word};
  assign mst_req_wdata = '0;

  // bytes past the frame end read as zero
  logic [63:0] rsp_masked;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if ({page_word, 3'(b)} < job_bytes) begin
        rsp_masked[8*b +: 8] = mst_rsp_data[8*b +: 8];
      end else begin
        rsp_masked[8*b +: 8] = 8'd0;
      end
    end
  end

  logic [31:0] header_data;

  always_comb begin
    case (header_word)
      2'd0:    header_data = {10'd0, job_entry, 5'd0, job_replay, job_coded, job_bytes};
      2'd1:    header_data = {job_word_a[31:16], job_word_b[15:0]};
      default: header_data = {job_word_b[31:16], job_word_a[15:0]};
    endcase
  end

  logic        fifo_write;
  logic [31:0] fifo_wdata;
  logic        stall;

  // a record word takes the write port, and the copy waits a cycle
  assign stall      = rec_valid;
  assign fifo_write = ((copy_state == COPY_HEADER) | (copy_state == COPY_LOW) | (copy_state == COPY_HIGH)) & ~stall;

  always_comb begin
    case (copy_state)
      COPY_LOW:  fifo_wdata = page_data[31:0];
      COPY_HIGH: fifo_wdata = page_data[63:32];
      default:   fifo_wdata = header_data;
    endcase
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      copy_state  <= COPY_IDLE;
      header_word <= '0;
      page_word   <= '0;
      write_ptr    <= '0;
      commit_ptr   <= '0;
      record_words <= '0;
      frm_done     <= 1'b0;
      frm_fail     <= 1'b0;
    end else begin
      frm_done <= 1'b0;
      frm_fail <= 1'b0;
      if (fifo_write) begin
        write_ptr    <= ring_next(write_ptr);
        record_words <= record_words + 7'd1;
      end
      case (copy_state)
        COPY_IDLE: begin
          header_word  <= 2'd0;
          page_word    <= 6'd0;
          record_words <= 7'd0;
          if (accept) begin
            copy_state <= COPY_RECORD_A;
          end
        end
        COPY_RECORD_A: begin
          copy_state <= COPY_RECORD_B;
        end
        COPY_RECORD_B: begin
          copy_state <= COPY_HEADER;
        end
        COPY_HEADER: begin
          if (!stall) begin
            header_word <= header_word + 2'd1;
            if (header_word == 2'd2) begin
              copy_state <= COPY_REQUEST;
            end
          end
        end
        COPY_REQUEST: begin
          if (mst_req_ready) begin
            copy_state <= COPY_WAIT;
          end
        end
        COPY_WAIT: begin
          if (mst_rsp_valid && mst_rsp_err) begin
            copy_state <= COPY_IDLE;
            write_ptr  <= commit_ptr;
            frm_fail   <= 1'b1;
          end else if (mst_rsp_valid) begin
            copy_state <= COPY_LOW;
          end
        end
        COPY_LOW: begin
          if (stall) begin
            copy_state <= COPY_LOW;
          end else if (high_needed) begin
            copy_state <= COPY_HIGH;
          end else begin
            copy_state <= COPY_IDLE;
            commit_ptr <= ring_next(write_ptr);
            frm_done   <= 1'b1;
          end
        end
        default: begin
          if (stall) begin
            copy_state <= COPY_HIGH;
          end else if (page_word == last_page_word) begin
            copy_state <= COPY_IDLE;
            commit_ptr <= ring_next(write_ptr);
            frm_done   <= 1'b1;
          end else begin
            copy_state <= COPY_REQUEST;
            page_word  <= page_word + 6'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept) begin
      job_bytes  <= frm_bytes;
      job_entry  <= {frm_part, frm_slot};
      job_replay <= frm_replay;
      job_coded  <= frm_coded;
    end
    if (record_pending[0]) begin
      job_word_a <= sram_rdata;
    end
    if (record_pending[1]) begin
      job_word_b <= sram_rdata;
    end
    if (copy_state == COPY_WAIT && mst_rsp_valid) begin
      page_data <= rsp_masked;
    end
  end

  // =========================================================================
  // Output FIFO memory
  // =========================================================================
  logic        read_issue;
  logic        record_read;
  logic [31:0] port_a_rdata;
  logic [8:0]  write_address;
  logic [31:0] write_word;
  logic [8:0]  read_address;
  logic        region_read;

  // the scheduler's record accesses take port A ahead of the copy
  assign record_read   = (copy_state == COPY_RECORD_A) | (copy_state == COPY_RECORD_B);
  assign write_address = rec_valid ? 9'(RING_WORDS) + 9'(rec_addr) : write_ptr;
  assign write_word    = rec_valid ? rec_wdata : fifo_wdata;
  assign read_address  = (copy_state == COPY_RECORD_A) ? 9'(WORD_A) + 9'(job_entry)
                       : (copy_state == COPY_RECORD_B) ? 9'(WORD_B) + 9'(job_entry) : read_ptr;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      region_read <= 1'b0;
    end else begin
      region_read <= rec_valid & ~rec_write;
    end
  end

  // read data straight into a register
  always_ff @(posedge clk_core) begin
    if (region_read) begin
      rec_rdata <= port_a_rdata;
    end
  end

  sram_2p_512x32 u_fifo (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .a_en      (fifo_write | rec_valid),
    .a_we      (~rec_valid | rec_write),
    .a_addr    (write_address),
    .a_wdata   (write_word),
    .a_rdata   (port_a_rdata),
    .b_en      (read_issue | record_read),
    .b_we      (1'b0),
    .b_addr    (read_address),
    .b_wdata   (32'd0),
    .b_rdata   (sram_rdata)
  );

  // =========================================================================
  // Read side
  // =========================================================================
  logic        read_pending;
  logic        read_data_valid;
  logic [31:0] read_data;
  logic [2:0]  queue_count;
  logic [2:0]  in_flight;

  assign in_flight  = 3'(read_pending) + 3'(read_data_valid);
  assign read_issue = (committed != 10'd0) & ((queue_count + in_flight) < 3'(OUT_DEPTH)) & ~record_read;

  logic       commit;
  logic [9:0] commit_words;

  assign commit       = fifo_write & (((copy_state == COPY_LOW) & ~high_needed)
                                      | ((copy_state == COPY_HIGH) & (page_word == last_page_word)));
  assign commit_words = commit ? 10'(record_words) + 10'd1 : 10'd0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_ptr        <= '0;
      committed       <= '0;
      read_pending    <= 1'b0;
      record_pending  <= '0;
      read_data_valid <= 1'b0;
    end else begin
      if (read_issue) begin
        read_ptr <= ring_next(read_ptr);
      end
      committed       <= committed + commit_words - 10'(read_issue);
      read_pending    <= read_issue;
      record_pending  <= {copy_state == COPY_RECORD_B, copy_state == COPY_RECORD_A};
      read_data_valid <= read_pending;
    end
  end

  // read data straight into a register
  always_ff @(posedge clk_core) begin
    if (read_pending) begin
      read_data <= sram_rdata;
    end
  end

  // record boundaries from the length in word 0
  logic [6:0] record_left;
  logic       read_last;

  assign read_last = (record_left == 7'd1);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      record_left <= '0;
    end else if (read_data_valid) begin
      if (record_left == 7'd0) begin
        record_left <= 7'd2 + 7'((read_data[8:0] + 9'd3) >> 2);
      end else begin
        record_left <= record_left - 7'd1;
      end
    end
  end

  // =========================================================================
  // Output buffer and stream register
  // =========================================================================
  logic [32:0] queue [OUT_DEPTH];
  logic [1:0]  queue_in;
  logic [1:0]  queue_out;
  logic        queue_pop;

  assign queue_pop = (queue_count != 3'd0) & (~m_frame_tvalid | m_frame_tready);

  always_ff @(posedge clk_core) begin
    if (read_data_valid) begin
      queue[queue_in] <= {read_last, read_data};
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queue_in       <= '0;
      queue_out      <= '0;
      queue_count    <= '0;
      m_frame_tvalid <= 1'b0;
      m_frame_tdata  <= '0;
      m_frame_tlast  <= 1'b0;
    end else begin
      queue_in    <= queue_in + 2'(read_data_valid);
      queue_out   <= queue_out + 2'(queue_pop);
      queue_count <= queue_count + 3'(read_data_valid) - 3'(queue_pop);
      if (queue_pop) begin
        m_frame_tvalid <= 1'b1;
        m_frame_tdata  <= queue[queue_out][31:0];
        m_frame_tlast  <= queue[queue_out][32];
      end else if (m_frame_tready) begin
        m_frame_tvalid <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Level for the registers
  // =========================================================================
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fifo_words <= '0;
    end else if (!ctl_phase) begin
      fifo_words <= committed;
    end
  end

endmodule
