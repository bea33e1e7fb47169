// ---------------------------------------------------------------------------
// det_cfg.sv : partition registers, counters and sample capture
// ---------------------------------------------------------------------------
module det_cfg
  import tralee_pkg::*;
(
  // clock and reset
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       ctl_phase,

  // register access
  input  logic                       cfg_req,
  input  logic                       cfg_we,
  input  logic [7:0]                 cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic                       cfg_ack,
  output logic [31:0]                cfg_rdata,
  output logic                       cfg_err,

  // slot samples
  input  logic                       smp_valid,
  input  logic [3:0]                 smp_slot,
  input  logic [11:0]                smp_i,
  input  logic [11:0]                smp_q,
  input  logic [15:0]                smp_index,

  // configuration and levels
  output logic [SLOTS-1:0]           slot_enable,
  output logic [SLOTS-1:0]           slot_coded,
  output logic [15:0]                threshold,
  output logic [15:0]                timeout_samples,
  input  logic [SLOTS*RSSI_BITS-1:0] slot_level,
  input  logic                       hit_count_event,

  // pool claims and replay
  output logic                       claim_req,
  input  logic                       claim_grant,
  input  logic                       claim_fail,
  input  logic [PAGE_BITS-1:0]       claim_page,
  output logic                       unclaim_req,
  output logic [PAGE_BITS-1:0]       unclaim_page,
  output logic                       replay_valid,
  output logic [3:0]                 replay_slot,
  output logic [PAGE_BITS-1:0]       replay_page,
  output logic                       append_valid,
  output logic                       append_cancel,
  input  logic [3:0]                 listed_pages,
  input  logic                       list_refused,
  output logic [INDEX_BITS-1:0]      replay_index,
  output logic [METRIC_BITS-1:0]     replay_metric,
  output logic [OFFSET_BITS-1:0]     replay_offset,
  output logic [RSSI_BITS-1:0]       replay_rssi,

  // pool occupancy and events
  input  logic [PAGE_BITS-1:0]       free_pages,
  input  logic [PAGE_BITS-1:0]       claimed_pages,
  input  logic [10:0]                pool_events
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [7:0] ADDR_SLOT_ENABLE    = 8'h00;
  localparam logic [7:0] ADDR_SLOT_CODED     = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD      = 8'h02;
  localparam logic [7:0] ADDR_TIMEOUT        = 8'h03;
  localparam logic [7:0] ADDR_POOL_STATUS    = 8'h04;
  localparam logic [7:0] ADDR_CLAIM          = 8'h05;
  localparam logic [7:0] ADDR_UNCLAIM        = 8'h06;
  localparam logic [7:0] ADDR_REPLAY_POST    = 8'h07;
  localparam logic [7:0] ADDR_REPLAY_RECORD0 = 8'h08;
  localparam logic [7:0] ADDR_REPLAY_RECORD1 = 8'h09;
  localparam logic [7:0] ADDR_CAPTURE_CTRL   = 8'h0A;
  localparam logic [7:0] ADDR_CAPTURE_DATA   = 8'h0B;
  localparam logic [7:0] ADDR_CAPTURE_INDEX  = 8'h0C;
  localparam logic [7:0] ADDR_REPLAY_APPEND  = 8'h0E;
  localparam logic [7:0] ADDR_LEVEL0         = 8'h10;
  localparam logic [7:0] ADDR_LEVEL3         = 8'h13;
  localparam logic [7:0] ADDR_COUNTER0       = 8'h20;

  localparam int         COUNTERS            = 12;
  localparam logic [7:0] ADDR_COUNTER_LAST   = ADDR_COUNTER0 + 8'(COUNTERS - 1);

  localparam logic [15:0] THRESHOLD_RESET    = 16'd22;
  localparam logic [15:0] TIMEOUT_RESET      = 16'd20000;

  // ---------------------------------------------------------------------------
  // Access capture on the clk_ctl phase
  // ---------------------------------------------------------------------------
  logic                  access_valid;
  logic                  access_we;
  logic [7:0]            access_addr;
  logic [31:0]           access_wdata;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_valid <= 1'b0;
      access_we    <= 1'b0;
      access_addr  <= 8'd0;
      access_wdata <= 32'd0;
    end else if (ctl_phase) begin
      access_valid <= cfg_req;
      access_we    <= cfg_we;
      access_addr  <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic                  take;
  logic                  is_counter;
  logic                  is_level;
  logic                  is_read_only;
  logic                  is_write_only;
  logic                  is_mapped;
  logic                  bad;
  logic                  do_write;
  logic                  do_read;
  logic [3:0]            counter_select;

  assign take           = access_valid & ~ctl_phase;
  assign is_counter     = (access_addr >= ADDR_COUNTER0) & (access_addr <= ADDR_COUNTER_LAST);
  assign is_level       = (access_addr >= ADDR_LEVEL0) & (access_addr <= ADDR_LEVEL3);
  assign is_read_only   = is_counter | is_level | (access_addr == ADDR_POOL_STATUS) | (access_addr == ADDR_CAPTURE_DATA) | (access_addr == ADDR_CAPTURE_INDEX);
  assign is_write_only  = (access_addr == ADDR_UNCLAIM) | (access_addr == ADDR_REPLAY_POST);
  assign is_mapped      = is_read_only | (access_addr <= ADDR_CAPTURE_CTRL) | (access_addr == ADDR_REPLAY_APPEND);
  assign bad            = ~is_mapped | (access_we & is_read_only);
  assign do_write       = take & access_we & ~bad;
  assign do_read        = take & ~access_we & ~bad;
  assign counter_select = 4'(access_addr - ADDR_COUNTER0);

  // ---------------------------------------------------------------------------
  // Configuration and replay record
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_enable     <= '1;
      slot_coded      <= 16'hFC00;
      threshold       <= THRESHOLD_RESET;
      timeout_samples <= TIMEOUT_RESET;
      replay_index    <= '0;
      replay_metric   <= '0;
      replay_offset   <= '0;
      replay_rssi     <= '0;
    end else if (do_write) begin
      case (access_addr)
        ADDR_SLOT_ENABLE:    slot_enable     <= access_wdata[15:0];
        ADDR_SLOT_CODED:     slot_coded      <= access_wdata[15:0];
        ADDR_THRESHOLD:      threshold       <= access_wdata[15:0];
        ADDR_TIMEOUT:        timeout_samples <= access_wdata[15:0];
        ADDR_REPLAY_RECORD0: begin
          replay_index  <= access_wdata[15:0];
          replay_metric <= access_wdata[31:16];
        end
        ADDR_REPLAY_RECORD1: begin
          replay_offset <= access_wdata[7:0];
          replay_rssi   <= access_wdata[15:8];
        end
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Claims, unclaims, replay lists and posts
  // ---------------------------------------------------------------------------
  logic                  claim_busy;
  logic                  claim_failed;
  logic [PAGE_BITS-1:0]  claim_result;
  logic                  append_write;
  logic                  post_write;

  assign append_write = do_write & (access_addr == ADDR_REPLAY_APPEND);
  assign post_write   = do_write & (access_addr == ADDR_REPLAY_POST);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      claim_req     <= 1'b0;
      claim_busy    <= 1'b0;
      claim_failed  <= 1'b0;
      claim_result  <= '0;
      unclaim_req   <= 1'b0;
      unclaim_page  <= '0;
      replay_valid  <= 1'b0;
      replay_slot   <= 4'd0;
      replay_page   <= '0;
      append_valid  <= 1'b0;
      append_cancel <= 1'b0;
    end else begin
      claim_req     <= do_write & (access_addr == ADDR_CLAIM) & ~claim_busy;
      unclaim_req   <= do_write & (access_addr == ADDR_UNCLAIM);
      replay_valid  <= post_write;
      append_valid  <= append_write & ~access_wdata[31];
      append_cancel <= append_write & access_wdata[31];

      if (do_write & (access_addr == ADDR_CLAIM) & ~claim_busy) begin
        claim_busy <= 1'b1;
      end else if (claim_grant | claim_fail) begin
        claim_busy   <= 1'b0;
        claim_failed <= claim_fail;
        claim_result <= claim_grant ? claim_page : '0;
      end

      if (do_write & (access_addr == ADDR_UNCLAIM)) begin
        unclaim_page <= access_wdata[6:0];
      end
      if (post_write) begin
        replay_slot <= access_wdata[3:0];
      end
      if (post_write | append_write) begin
        replay_page <= access_wdata[14:8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sample capture
  // ---------------------------------------------------------------------------
  logic                  capture_armed;
  logic                  capture_valid;
  logic [3:0]            capture_slot;
  logic [23:0]           capture_data;
  logic [15:0]           capture_index;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capture_armed <= 1'b0;
      capture_valid <= 1'b0;
      capture_slot  <= 4'd0;
      capture_data  <= 24'd0;
      capture_index <= 16'd0;
    end else if (do_write & (access_addr == ADDR_CAPTURE_CTRL)) begin
      capture_armed <= 1'b1;
      capture_valid <= 1'b0;
      capture_slot  <= access_wdata[3:0];
    end else if (capture_armed & smp_valid & (smp_slot == capture_slot)) begin
      capture_armed <= 1'b0;
      capture_valid <= 1'b1;
      capture_data  <= {smp_q, smp_i};
      capture_index <= smp_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------
  logic [COUNTERS-1:0]        count_event;
  logic [COUNTERS-1:0][15:0]  count;

  assign count_event = {pool_events, hit_count_event};

  // an increment in the clearing cycle lands in the cleared counter
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (do_read & is_counter & (counter_select == 4'(c))) begin
          count[c] <= {15'd0, count_event[c]};
        end else if (count_event[c] & (count[c] != 16'hFFFF)) begin
          count[c] <= count[c] + 16'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and response
  // ---------------------------------------------------------------------------
  logic [31:0]           read_value;
  logic [6:0]            owned_pages;

  assign owned_pages = 7'(POOL_PAGES) - free_pages - claimed_pages;

  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      ADDR_SLOT_ENABLE:    read_value[15:0] = slot_enable;
      ADDR_SLOT_CODED:     read_value[15:0] = slot_coded;
      ADDR_THRESHOLD:      read_value[15:0] = threshold;
      ADDR_TIMEOUT:        read_value[15:0] = timeout_samples;
      ADDR_POOL_STATUS:    read_value       = {9'd0, owned_pages, 1'b0, claimed_pages, 1'b0, free_pages};
      ADDR_CLAIM:          read_value       = {claim_busy, claim_failed, 23'd0, claim_result};
      ADDR_REPLAY_RECORD0: read_value       = {replay_metric, replay_index};
      ADDR_REPLAY_RECORD1: read_value[15:0] = {replay_rssi, replay_offset};
      ADDR_CAPTURE_CTRL:   read_value       = {capture_valid, capture_armed, 26'd0, capture_slot};
      ADDR_CAPTURE_DATA:   read_value[23:0] = capture_data;
      ADDR_CAPTURE_INDEX:  read_value[15:0] = capture_index;
      ADDR_REPLAY_APPEND:  read_value       = {list_refused, 27'd0, listed_pages};
      default: begin
        if (is_level) begin
          read_value = slot_level[32*access_addr[1:0] +: 32];
        end else if (is_counter) begin
          for (int c = 0; c < COUNTERS; c++) begin
            if (counter_select == 4'(c)) begin
              read_value[15:0] = count[c];
            end
          end
        end
      end
    endcase
    if (is_write_only | bad | access_we) begin
      read_value = 32'd0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
      cfg_err   <= 1'b0;
    end else if (!ctl_phase) begin
      cfg_ack   <= access_valid;
      cfg_rdata <= access_valid ? read_value : 32'd0;
      cfg_err   <= access_valid & bad;
    end
  end

endmodule
