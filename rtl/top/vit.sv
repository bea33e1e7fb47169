// ---------------------------------------------------------------------------
// vit.sv : soft-decision Viterbi decoder, K=7, rate 1/2
// ---------------------------------------------------------------------------
module vit (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,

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

  localparam logic [1:0] KIND_HEADER = 2'd0;

  // ------------------------------------------------------------------------
  // Job intake
  // ------------------------------------------------------------------------
  logic        accept;
  logic        accept_parity;
  logic        started;
  logic [1:0]  in_flight;
  logic        job_header;
  logic [7:0]  bytes_less_one;
  logic [8:0]  words_needed;
  logic        job_bad;

  logic        queued_valid;
  logic        queued_header;
  logic [10:0] queued_last_step;
  logic        queued_parity;
  logic        queued_start;

  logic        port_busy;
  logic        port_header;
  logic        port_parity;
  logic [8:0]  port_bytes;
  logic [8:0]  fetch_left;
  logic [7:0]  fetch_address;
  logic        final_wait;

  logic        request_valid;
  logic        request_write;
  logic [1:0]  pending;
  logic        read_pending;
  logic        write_pending;
  logic        head_write;
  logic        tail_write;
  logic [1:0]  job_error;

  logic        full_done;
  logic        header_done;
  logic        header_pass;
  logic [8:0]  header_bytes;
  logic        header_parity;

  // job_bytes of 0 counts as 256 here and fails the job
  assign job_header     = job_kind == KIND_HEADER;
  assign bytes_less_one = job_bytes[7:0] - 8'd1;
  assign words_needed   = job_header ? 9'd16 : {1'b0, bytes_less_one} + 9'd1;
  assign job_bad        = job_kind[1]
                        | (job_words < words_needed)
                        | (~job_header & ((job_bytes == 9'd0) | (job_bytes > 9'd256)));

  // no job is taken before the first edge after reset
  assign job_ready = started & ~port_busy & ~request_valid & (pending == 2'd0) & ~queued_valid
                   & ~final_wait & (in_flight != 2'd2);
  assign accept    = job_valid & job_ready;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      started          <= 1'b0;
      accept_parity    <= 1'b0;
      in_flight        <= 2'd0;
      queued_valid     <= 1'b0;
      queued_header    <= 1'b0;
      queued_last_step <= 11'd0;
      queued_parity    <= 1'b0;
    end else begin
      started <= 1'b1;
      if (accept) begin
        accept_parity    <= ~accept_parity;
        queued_valid     <= 1'b1;
        queued_header    <= job_header;
        queued_last_step <= job_header ? 11'd127 : {bytes_less_one, 3'd7};
        queued_parity    <= accept_parity;
      end else if (queued_start) begin
        queued_valid <= 1'b0;
      end
      if (accept && !done_valid) begin
        in_flight <= in_flight + 2'd1;
      end else if (!accept && done_valid) begin
        in_flight <= in_flight - 2'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Page-port master
  // ------------------------------------------------------------------------
  logic        word_free;
  logic        read_wanted;
  logic        issue;
  logic        response;
  logic        response_write;
  logic        wb_valid;
  logic [4:0]  wb_address;
  logic [63:0] wb_data;
  logic        wb_last;
  logic        wb_accept;

  // one read and one write outstanding, write-backs first
  assign read_wanted    = port_busy & (fetch_left != 9'd0) & word_free & ~read_pending;
  assign issue          = request_valid & mst_req_ready;
  assign response       = (pending != 2'd0) & mst_rsp_valid;
  assign response_write = head_write;
  assign wb_accept      = issue & request_write;

  assign mst_req_valid = request_valid;
  assign mst_req_write = request_write;
  assign mst_req_addr  = request_write ? {3'd0, wb_address} : fetch_address;
  assign mst_req_wdata = wb_data;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_busy     <= 1'b0;
      port_header   <= 1'b0;
      port_parity   <= 1'b0;
      port_bytes    <= 9'd0;
      fetch_left    <= 9'd0;
      fetch_address <= 8'd0;
      final_wait    <= 1'b0;
      request_valid <= 1'b0;
      request_write <= 1'b0;
      pending       <= 2'd0;
      read_pending  <= 1'b0;
      write_pending <= 1'b0;
      head_write    <= 1'b0;
      tail_write    <= 1'b0;
      job_error     <= 2'd0;
    end else begin
      if (accept) begin
        port_busy                <= 1'b1;
        port_header              <= job_header;
        port_parity              <= accept_parity;
        port_bytes               <= job_bytes;
        fetch_left               <= words_needed;
        fetch_address            <= 8'd0;
        job_error[accept_parity] <= job_bad;
      end

      if (!request_valid) begin
        if (wb_valid && !write_pending) begin
          request_valid <= 1'b1;
          request_write <= 1'b1;
        end else if (read_wanted) begin
          request_valid <= 1'b1;
          request_write <= 1'b0;
        end
      end

      // order of the outstanding requests
      if (issue && !response) begin
        pending <= pending + 2'd1;
      end else if (!issue && response) begin
        pending <= pending - 2'd1;
      end
      if (issue && (pending == 2'd0 || (pending == 2'd1 && response))) begin
        head_write <= request_write;
      end else if (response) begin
        head_write <= tail_write;
      end
      if (issue) begin
        tail_write <= request_write;
      end
      if (issue && request_write) begin
        write_pending <= 1'b1;
      end else if (response && response_write) begin
        write_pending <= 1'b0;
      end
      if (issue && !request_write) begin
        read_pending <= 1'b1;
      end else if (response && !response_write) begin
        read_pending <= 1'b0;
      end

      if (issue) begin
        request_valid <= 1'b0;
        if (request_write) begin
          if (wb_last) begin
            port_busy  <= 1'b0;
            final_wait <= 1'b1;
          end
        end else begin
          fetch_left    <= fetch_left - 9'd1;
          fetch_address <= fetch_address + 8'd1;
          if (port_header && fetch_left == 9'd1) begin
            port_busy <= 1'b0;
          end
        end
      end

      if (response) begin
        if (mst_rsp_err) begin
          job_error[port_parity] <= 1'b1;
        end
        if (response_write && final_wait) begin
          final_wait <= 1'b0;
        end
      end
    end
  end

  assign full_done = response & response_write & final_wait;

  // ------------------------------------------------------------------------
  // Forward pass, decision memory and traceback
  // ------------------------------------------------------------------------
  logic        decision_write;
  logic [7:0]  decision_address;
  logic [31:0] decision_data;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] read_data;

  logic        trace_valid;
  logic [1:0]  trace_kind;
  logic [10:0] trace_step;
  logic [6:0]  trace_slot;
  logic        trace_direction;
  logic [7:0]  trace_length;
  logic        trace_parity;
  logic        trace_accept;

  vit_forward u_forward (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .job_waiting      (queued_valid),
    .job_header       (queued_header),
    .job_last_step    (queued_last_step),
    .job_parity       (queued_parity),
    .job_start        (queued_start),
    .word_valid       (response & ~response_write),
    .word_data        (mst_rsp_data),
    .word_free        (word_free),
    .decision_write   (decision_write),
    .decision_address (decision_address),
    .decision_data    (decision_data),
    .trace_valid      (trace_valid),
    .trace_kind       (trace_kind),
    .trace_step       (trace_step),
    .trace_slot       (trace_slot),
    .trace_direction  (trace_direction),
    .trace_length     (trace_length),
    .trace_parity     (trace_parity),
    .trace_accept     (trace_accept)
  );

  sram_2p_256x32 u_decisions (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .a_en      (decision_write),
    .a_we      (1'b1),
    .a_addr    (decision_address),
    .a_wdata   (decision_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .a_rdata   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .b_en      (read_enable),
    .b_we      (1'b0),
    .b_addr    (read_address),
    .b_wdata   (32'd0),
    .b_rdata   (read_data)
  );

  vit_traceback u_traceback (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .trace_valid     (trace_valid),
    .trace_kind      (trace_kind),
    .trace_step      (trace_step),
    .trace_slot      (trace_slot),
    .trace_direction (trace_direction),
    .trace_length    (trace_length),
    .trace_parity    (trace_parity),
    .trace_accept    (trace_accept),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .wb_valid        (wb_valid),
    .wb_address      (wb_address),
    .wb_data         (wb_data),
    .wb_last         (wb_last),
    .wb_accept       (wb_accept),
    .header_done     (header_done),
    .header_pass     (header_pass),
    .header_bytes    (header_bytes),
    .header_parity   (header_parity)
  );

  // ------------------------------------------------------------------------
  // Results, in job order
  // ------------------------------------------------------------------------
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      done_valid <= 1'b0;
      done_pass  <= 1'b0;
      done_bytes <= 9'd0;
    end else begin
      done_valid <= header_done | full_done;
      if (header_done) begin
        done_pass  <= header_pass & ~job_error[header_parity];
        done_bytes <= header_bytes;
      end else if (full_done) begin
        done_pass  <= ~job_error[port_parity] & ~mst_rsp_err;
        done_bytes <= port_bytes;
      end
    end
  end

endmodule
