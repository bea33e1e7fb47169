// ---------------------------------------------------------------------------
// det_pool.sv : page pool, page lists and page port
// ---------------------------------------------------------------------------
module det_pool
  import tralee_pkg::*;
(
  // clock and reset
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  /* verilator lint_off UNUSEDSIGNAL */
  // The pool has no clk_ctl input or output of its own, so ctl_phase stays unused.
  input  logic                  ctl_phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  scan_mode,

  // detection samples and time-out
  input  logic                  det_valid,
  input  logic [3:0]            smp_slot,
  input  logic [15:0]           timeout_samples,

  // detector
  input  logic                  start_valid,
  input  logic [3:0]            start_slot,
  input  logic                  sym_valid,
  input  logic [3:0]            sym_slot,
  input  logic [3:0]            sym_value,
  output logic [SLOTS-1:0]      cand_busy,
  output logic [SLOTS-1:0]      cand_locked,

  // host claims and replay
  input  logic                  replay_valid,
  input  logic [3:0]            replay_slot,
  input  logic [PAGE_BITS-1:0]  replay_page,
  input  logic                  append_valid,
  input  logic                  append_cancel,
  output logic [3:0]            listed_pages,
  output logic                  list_refused,
  input  logic                  claim_req,
  output logic                  claim_grant,
  output logic                  claim_fail,
  output logic [PAGE_BITS-1:0]  claim_page,
  input  logic                  unclaim_req,
  input  logic [PAGE_BITS-1:0]  unclaim_page,
  output logic [PAGE_BITS-1:0]  free_pages,
  output logic [PAGE_BITS-1:0]  claimed_pages,
  output logic [10:0]           pool_events,

  // merge and release
  input  logic                  rel_valid,
  input  logic [3:0]            rel_slot,
  input  logic [1:0]            rel_op,
  input  logic [8:0]            rel_words,

  // ready
  output logic                  rdy_valid,
  output logic [3:0]            rdy_slot,
  output logic [1:0]            rdy_kind,

  // page port
  input  logic                  pg_req_valid,
  output logic                  pg_req_ready,
  input  logic                  pg_req_write,
  input  logic                  pg_req_phys,
  input  logic [3:0]            pg_req_slot,
  input  logic [10:0]           pg_req_addr,
  input  logic [63:0]           pg_req_wdata,
  output logic                  pg_rsp_valid,
  output logic [63:0]           pg_rsp_data,
  output logic                  pg_rsp_err
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int SRAMS          = 3;
  localparam int GROUPS         = POOL_PAGES / 8;
  localparam int LAST_INDEX     = 15;

  localparam logic [1:0] CAUSE_SCHED   = 2'd0;
  localparam logic [1:0] CAUSE_TIMEOUT = 2'd1;
  localparam logic [1:0] CAUSE_STOP    = 2'd2;
  localparam logic [1:0] CAUSE_PAGES   = 2'd3;

  localparam int EVENT_START        = 0;
  localparam int EVENT_START_FAIL   = 1;
  localparam int EVENT_REPLACED     = 2;
  localparam int EVENT_REL_SCHED    = 3;
  localparam int EVENT_REL_TIMEOUT  = 4;
  localparam int EVENT_REL_STOPPED  = 5;
  localparam int EVENT_REL_PAGES    = 6;
  localparam int EVENT_REPLAY       = 7;
  localparam int EVENT_REPLAY_FAIL  = 8;
  localparam int EVENT_REL_IGNORED  = 9;
  localparam int EVENT_PAGE_ERROR   = 10;

  localparam logic [1:0] PAGE_FREE    = 2'd0;
  localparam logic [1:0] PAGE_OWNED   = 2'd1;
  localparam logic [1:0] PAGE_CLAIMED = 2'd2;
  localparam logic [1:0] PAGE_LISTED  = 2'd3;

  localparam logic [2:0] HOST_CLAIM   = 3'd0;
  localparam logic [2:0] HOST_UNCLAIM = 3'd1;
  localparam logic [2:0] HOST_APPEND  = 3'd2;
  localparam logic [2:0] HOST_CANCEL  = 3'd3;
  localparam logic [2:0] HOST_POST    = 3'd4;

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] lowest_of_sixteen(input logic [SLOTS-1:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic claimed_at(input logic [POOL_PAGES-1:0][1:0] state, input logic [6:0] page);
    logic value;
    value = 1'b0;
    for (int p = 0; p < POOL_PAGES; p++) begin
      if (page == 7'(p)) begin
        value = state[p] == PAGE_CLAIMED;
      end
    end
    return value;
  endfunction

  function automatic logic [63:0] word_of(input logic [2:0][63:0] words, input logic [1:0] select);
    logic [63:0] value;
    value = 64'd0;
    for (int k = 0; k < 3; k++) begin
      if (select == 2'(k)) begin
        value = words[k];
      end
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  // input holding registers
  logic                          start_hold;
  logic [3:0]                    start_hold_slot;
  logic                          symbol_hold;
  logic [3:0]                    symbol_hold_slot;
  logic [3:0]                    symbol_hold_value;
  logic                          host_hold;
  logic [2:0]                    host_kind;
  logic [3:0]                    host_slot;
  logic [PAGE_BITS-1:0]          host_page;
  logic                          sample_hold;
  logic [3:0]                    sample_hold_slot;
  logic [15:0]                   timeout_last;
  logic                          timeout_on;

  // candidates
  logic [SLOTS-1:0]              busy;
  logic [SLOTS-1:0]              locked;
  logic [SLOTS-1:0]              accepted;
  logic [SLOTS-1:0]              done;
  logic [SLOTS-1:0]              replayed;
  logic [SLOTS-1:0]              full;
  logic [SLOTS-1:0]              seen;
  logic [SLOTS-1:0][3:0]         list_last;
  logic [SLOTS-1:0][7:0]         fill;
  logic [SLOTS-1:0][6:0]         last_page;
  logic [SLOTS-1:0][7:0]         target;
  logic [SLOTS-1:0]              aged;
  logic [SLOTS-1:0][15:0]        age;
  logic [5:0]                    round_count;

  // waiting work
  logic [SLOTS-1:0]              release_wait;
  logic [SLOTS-1:0][1:0]         release_cause;
  logic [SLOTS-1:0]              accept_wait;
  logic [SLOTS-1:0]              ready0_wait;
  logic [SLOTS-1:0]              ready1_wait;
  logic [SLOTS-1:0]              ready2_wait;

  // pages
  logic [POOL_PAGES-1:0][1:0]    page_state;
  logic [POOL_PAGES-1:0][3:0]    page_owner;
  logic [POOL_PAGES-1:0][3:0]    page_index;
  logic [POOL_PAGES-1:0]         page_free;
  logic [POOL_PAGES-1:0]         page_owned;
  logic [POOL_PAGES-1:0]         page_listed;
  logic [6:0]                    free_count;
  logic [6:0]                    claimed_count;
  logic [4:0]                    busy_count;
  logic [3:0]                    list_count;
  logic                          list_bad;

  always_comb begin
    for (int p = 0; p < POOL_PAGES; p++) begin
      page_free[p]   = page_state[p] == PAGE_FREE;
      page_owned[p]  = page_state[p] == PAGE_OWNED;
      page_listed[p] = page_state[p] == PAGE_LISTED;
    end
  end

  // writer
  logic                          job_read;
  logic                          job_capture;
  logic                          job_write;
  logic                          job_kill;
  logic [1:0]                    job_sram;
  logic [8:0]                    job_row;
  logic [3:0]                    job_nibble;
  logic [3:0]                    job_value;
  logic [3:0]                    job_slot;
  logic                          job_ready0;
  logic                          job_ready1;

  // page port
  logic                          port_ready;
  logic                          port_held;
  logic                          port_checked;
  logic                          port_write;
  logic                          port_phys;
  logic [3:0]                    port_slot;
  logic [10:0]                   port_addr;
  logic [63:0]                   port_wdata;
  logic                          port_err;
  logic [1:0]                    port_sram;
  logic [8:0]                    port_row;
  logic                          tag1_valid;
  logic                          tag1_read;
  logic                          tag1_err;
  logic [1:0]                    tag1_sram;
  logic                          tag2_valid;
  logic                          tag2_read;
  logic                          tag2_err;
  logic [1:0]                    tag2_sram;

  // SRAMs
  logic [SRAMS-1:0]              sram_en;
  logic [SRAMS-1:0]              sram_we;
  logic [SRAMS-1:0][8:0]         sram_addr;
  logic [SRAMS-1:0][63:0]        sram_wdata;
  logic [SRAMS-1:0][63:0]        sram_rdata;
  logic [SRAMS-1:0][63:0]        read_data;

  // ---------------------------------------------------------------------------
  // Lowest free page
  // ---------------------------------------------------------------------------
  logic [GROUPS-1:0]             group_any;
  logic [GROUPS-1:0][2:0]        group_low;
  logic [3:0]                    take_group;
  logic [6:0]                    take_page;
  logic                          take_any;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |page_free[8*g +: 8];
      group_low[g] = lowest_of_eight(page_free[8*g +: 8]);
    end
    take_group = 4'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        take_group = 4'(g);
      end
    end
    take_any  = |group_any;
    take_page = {take_group, group_low[take_group]};
  end

  // ---------------------------------------------------------------------------
  // Sequencer choice
  // ---------------------------------------------------------------------------
  logic                          writer_busy;
  logic                          host_post;
  logic                          start_blocked;
  logic                          replay_blocked;
  logic                          op_front;
  logic                          op_start;
  logic                          op_symbol;
  logic                          op_host;
  logic                          op_accept;
  logic                          op_release;
  logic [3:0]                    release_slot;
  logic [3:0]                    accept_slot;
  logic [3:0]                    op_slot;

  assign writer_busy    = job_read | job_capture | job_write;
  assign host_post      = host_hold & (host_kind == HOST_POST);
  assign start_blocked  = start_hold & release_wait[start_hold_slot];
  assign replay_blocked = host_post & release_wait[host_slot];
  assign accept_slot    = lowest_of_sixteen(accept_wait);

  always_comb begin
    op_front   = 1'b0;
    op_start   = 1'b0;
    op_symbol  = 1'b0;
    op_host    = 1'b0;
    op_accept  = 1'b0;
    op_release = 1'b0;
    if (start_blocked | replay_blocked) begin
      op_front   = 1'b1;
      op_release = 1'b1;
    end else if (start_hold) begin
      op_start = 1'b1;
    end else if (symbol_hold & ~writer_busy) begin
      op_symbol = 1'b1;
    end else if (host_hold) begin
      op_host = 1'b1;
    end else if ((|accept_wait) & ~writer_busy) begin
      op_accept = 1'b1;
    end else if (|release_wait) begin
      op_release = 1'b1;
    end
    if (start_blocked) begin
      release_slot = start_hold_slot;
    end else if (replay_blocked) begin
      release_slot = host_slot;
    end else begin
      release_slot = lowest_of_sixteen(release_wait);
    end
    if (op_start) begin
      op_slot = start_hold_slot;
    end else if (op_symbol) begin
      op_slot = symbol_hold_slot;
    end else if (op_host) begin
      op_slot = host_slot;
    end else if (op_accept) begin
      op_slot = accept_slot;
    end else begin
      op_slot = release_slot;
    end
  end

  // Every operation reads and writes the fields of one slot, so one read
  // port serves them all.
  logic                          slot_busy;
  logic                          slot_locked;
  logic                          slot_accepted;
  logic                          slot_done;
  logic                          slot_replayed;
  logic                          slot_full;
  logic                          slot_ending;
  logic [1:0]                    slot_cause;
  logic [3:0]                    slot_list;
  logic [7:0]                    slot_fill;
  logic [6:0]                    slot_page;
  logic [7:0]                    slot_target;

  assign slot_busy     = busy[op_slot];
  assign slot_locked   = locked[op_slot];
  assign slot_accepted = accepted[op_slot];
  assign slot_done     = done[op_slot];
  assign slot_replayed = replayed[op_slot];
  assign slot_full     = full[op_slot];
  assign slot_ending   = release_wait[op_slot];
  assign slot_cause    = release_cause[op_slot];
  assign slot_list     = list_last[op_slot];
  assign slot_fill     = fill[op_slot];
  assign slot_page     = last_page[op_slot];
  assign slot_target   = target[op_slot];

  // host operations
  logic                          host_claimed;
  logic                          op_claim;
  logic                          op_unclaim;
  logic                          op_append;
  logic                          op_cancel;
  logic                          op_replay;
  logic                          unclaim_ok;
  logic                          append_ok;
  logic                          append_refused;
  logic                          replay_ok;

  assign host_claimed   = claimed_at(page_state, host_page);
  assign op_claim       = op_host & (host_kind == HOST_CLAIM);
  assign op_unclaim     = op_host & (host_kind == HOST_UNCLAIM);
  assign op_append      = op_host & (host_kind == HOST_APPEND);
  assign op_cancel      = op_host & (host_kind == HOST_CANCEL);
  assign op_replay      = op_host & (host_kind == HOST_POST);
  assign unclaim_ok     = op_unclaim & host_claimed;
  assign append_ok      = op_append & host_claimed & (list_count != 4'(LAST_INDEX));
  assign append_refused = op_append & ~append_ok;
  assign replay_ok      = host_claimed & ~list_bad;

  // ---------------------------------------------------------------------------
  // Operation decisions
  // ---------------------------------------------------------------------------
  // start
  logic                          start_replace;
  logic                          start_fresh;
  logic                          start_ok;
  logic                          start_fail;

  assign start_replace = slot_busy & ~slot_locked;
  assign start_fresh   = ~slot_busy;
  assign start_ok      = op_start & start_fresh & take_any;
  assign start_fail    = op_start & start_fresh & ~take_any;

  // symbol
  logic [3:0]                    symbol_slot;
  logic                          symbol_drop;
  logic                          symbol_full;
  logic [3:0]                    symbol_list;
  logic [7:0]                    symbol_fill;
  logic                          reserve_ok;
  logic                          symbol_extend;
  logic                          symbol_short;
  logic                          symbol_write;
  logic [6:0]                    symbol_page;
  logic [3:0]                    symbol_list_next;
  logic [7:0]                    symbol_position;
  logic [7:0]                    symbol_words;
  logic                          symbol_page0_full;
  logic                          symbol_target;

  assign symbol_slot  = symbol_hold_slot;
  assign symbol_drop  = ~slot_busy | slot_done | slot_replayed | slot_ending;
  assign symbol_full  = slot_full;
  assign symbol_list  = slot_list;
  assign symbol_fill  = slot_fill;

  // one page kept for every idle slot
  assign reserve_ok    = ({1'b0, free_count} + {3'b000, busy_count}) > 8'd16;
  assign symbol_extend = op_symbol & ~symbol_drop & symbol_full & (symbol_list != 4'(LAST_INDEX)) & take_any & reserve_ok;
  assign symbol_short  = op_symbol & ~symbol_drop & symbol_full & ~symbol_extend;
  assign symbol_write  = op_symbol & ~symbol_drop & (~symbol_full | symbol_extend);

  assign symbol_page       = symbol_extend ? take_page : slot_page;
  assign symbol_list_next  = symbol_extend ? symbol_list + 4'd1 : symbol_list;
  assign symbol_position   = symbol_extend ? 8'd0 : symbol_fill;
  assign symbol_words      = {symbol_list_next, symbol_position[7:4]};
  assign symbol_page0_full = (symbol_list_next == 4'd0) & (symbol_position == 8'hFF);
  assign symbol_target     = slot_accepted & (symbol_position[3:0] == 4'hF) & (symbol_words >= slot_target);

  // accept
  logic                          accept_live;
  logic                          accept_reached;

  // Only a locked candidate that was not yet accepted takes an accept. The
  // target is kept as rel_words - 1, so a full list has reached it when its
  // last page index is at least the target's page index.
  assign accept_live    = slot_busy & slot_locked & ~slot_accepted & ~slot_ending;
  assign accept_reached = slot_full ? (slot_list >= slot_target[7:4]) : ({slot_list, slot_fill[7:4]} > slot_target);

  // release and replay
  logic                          release_busy;
  logic                          release_internal;
  logic                          replay_old;
  logic                          frees_slot;
  logic [3:0]                    freed_slot;
  logic [6:0]                    freed_pages;
  logic [6:0]                    host_pages;
  logic [6:0]                    returned_pages;
  logic [6:0]                    dropped_pages;

  assign release_busy     = slot_busy;
  assign release_internal = slot_cause != CAUSE_SCHED;
  assign replay_old       = slot_busy;
  assign frees_slot       = (op_release & release_busy) | (op_replay & replay_old);
  assign freed_slot       = op_slot;
  assign freed_pages      = frees_slot ? {3'b000, slot_list} + 7'd1 : 7'd0;

  // pages that leave the host at a cancel or post, and those of them freed
  assign host_pages = {3'b000, list_count} + {6'd0, host_claimed};

  always_comb begin
    returned_pages = 7'd0;
    dropped_pages  = 7'd0;
    if (op_cancel) begin
      returned_pages = {3'b000, list_count};
      dropped_pages  = {3'b000, list_count};
    end
    if (op_replay) begin
      returned_pages = host_pages;
      dropped_pages  = replay_ok ? 7'd0 : host_pages;
    end
  end

  // candidate restarted or ended this cycle
  logic [SLOTS-1:0]              reset_mask;
  logic [SLOTS-1:0]              new_mask;
  logic                          job_hit;

  always_comb begin
    reset_mask = '0;
    new_mask   = '0;
    if (op_release) begin
      reset_mask[release_slot] = 1'b1;
    end
    if (op_replay) begin
      reset_mask[host_slot] = 1'b1;
      new_mask[host_slot]   = replay_ok;
    end
    if (op_start & (start_replace | start_ok)) begin
      reset_mask[start_hold_slot] = 1'b1;
      new_mask[start_hold_slot]   = 1'b1;
    end
  end

  assign job_hit = reset_mask[job_slot];

  // ---------------------------------------------------------------------------
  // Time-out and stream stop
  // ---------------------------------------------------------------------------
  logic [15:0]                   sample_age;
  logic                          sample_busy;
  logic                          timeout_now;
  logic                          round_end;
  logic [SLOTS-1:0]              sample_mask;
  logic [SLOTS-1:0]              stop_mask;
  logic [SLOTS-1:0]              timeout_mask;

  // A start clears only the aged flag, so the age is written by samples alone.
  assign sample_age  = aged[sample_hold_slot] ? age[sample_hold_slot] : 16'd0;
  assign sample_busy = busy[sample_hold_slot];
  assign round_end   = sample_hold & (round_count == 6'd63);

  always_comb begin
    sample_mask = '0;
    sample_mask[sample_hold_slot] = sample_hold;
  end

  assign timeout_now  = sample_hold & sample_busy & timeout_on & (sample_age >= timeout_last);
  assign timeout_mask = (timeout_now ? sample_mask : '0) & ~reset_mask & ~new_mask;
  assign stop_mask    = (round_end ? busy & ~replayed & ~done & ~(seen | sample_mask) : '0) & ~reset_mask & ~new_mask;

  // ---------------------------------------------------------------------------
  // Ready choice
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0]              ready_any;
  logic [3:0]                    ready_slot;
  logic [1:0]                    ready_kind;
  logic [SLOTS-1:0]              ready_mask;
  logic [SLOTS-1:0]              ready0_clear;
  logic [SLOTS-1:0]              ready1_clear;
  logic [SLOTS-1:0]              ready2_clear;

  assign ready_any  = ready0_wait | ready1_wait | ready2_wait;
  assign ready_slot = lowest_of_sixteen(ready_any);

  always_comb begin
    if (ready2_wait[ready_slot]) begin
      ready_kind = 2'd2;
    end else if (ready0_wait[ready_slot]) begin
      ready_kind = 2'd0;
    end else begin
      ready_kind = 2'd1;
    end
    ready_mask = '0;
    ready_mask[ready_slot] = |ready_any;
    ready0_clear = (ready_kind == 2'd0) ? ready_mask : '0;
    ready1_clear = (ready_kind == 2'd1) ? ready_mask : '0;
    ready2_clear = (ready_kind == 2'd2) ? ready_mask : '0;
  end

  // ---------------------------------------------------------------------------
  // Page port decisions
  // ---------------------------------------------------------------------------
  logic                          port_accept;
  logic                          port_issue;
  logic [SRAMS-1:0]              port_blocked;
  logic [POOL_PAGES-1:0]         lookup_match;
  logic [6:0]                    lookup_page;
  logic                          lookup_found;
  logic [6:0]                    phys_page;
  logic                          phys_bad;
  logic [6:0]                    check_page;
  logic                          check_err;
  logic                          port_kill;

  assign port_accept = pg_req_valid & port_ready;
  assign phys_page   = port_addr[10:4];

  always_comb begin
    lookup_page = 7'd0;
    for (int p = 0; p < POOL_PAGES; p++) begin
      lookup_match[p] = page_owned[p] & (page_owner[p] == port_slot) & (page_index[p] == port_addr[7:4]);
      if (lookup_match[p]) begin
        lookup_page = lookup_page | 7'(p);
      end
    end
    lookup_found = |lookup_match;
  end

  assign phys_bad   = (phys_page >= 7'(POOL_PAGES)) | (port_write & ~claimed_at(page_state, phys_page));
  assign check_page = port_phys ? phys_page : lookup_page;
  assign check_err  = port_phys ? phys_bad : ~lookup_found;

  // a release, or the host page leaving the claimed state, before the issue cycle makes the request an error
  assign port_kill = port_phys
                   ? port_write & (unclaim_ok | append_ok | (op_replay & host_claimed)) & (host_page == phys_page)
                   : frees_slot & (freed_slot == port_slot);

  always_comb begin
    for (int k = 0; k < SRAMS; k++) begin
      port_blocked[k] = writer_busy & (job_sram == 2'(k));
    end
  end

  assign port_issue = port_held & port_checked & (port_err | ~(|(port_blocked & (3'b001 << port_sram))));

  // ---------------------------------------------------------------------------
  // SRAM requests
  // ---------------------------------------------------------------------------
  logic [63:0]                   merge_old;
  logic [63:0]                   merge_keep;
  logic [63:0]                   merge_word;

  assign merge_old = word_of(read_data, job_sram);

  // Insert the symbol with a compare per nibble. A part-select at a variable
  // offset becomes a shift cell that Verilator misreads in the synthesized netlist.
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      merge_keep[4*n +: 4] = (4'(n) < job_nibble) ? 4'hF : 4'h0;
    end
    merge_word = merge_old & merge_keep;
    for (int n = 0; n < 16; n++) begin
      if (4'(n) == job_nibble) begin
        merge_word[4*n +: 4] = job_value;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SRAMS; k++) begin
      sram_en[k]    = 1'b0;
      sram_we[k]    = 1'b0;
      sram_addr[k]  = port_row;
      sram_wdata[k] = port_wdata;
      if (port_issue & ~port_err & (port_sram == 2'(k))) begin
        sram_en[k] = 1'b1;
        sram_we[k] = port_write;
      end
      if ((job_read | (job_write & ~job_kill)) & (job_sram == 2'(k))) begin
        sram_en[k]   = 1'b1;
        sram_we[k]   = job_write;
        sram_addr[k] = job_row;
      end
      if (job_write & (job_sram == 2'(k))) begin
        sram_wdata[k] = merge_word;
      end
    end
  end

  for (genvar k = 0; k < SRAMS; k++) begin : g_sram
    sram_1p_512x64 u_sram (
      .clk       (clk_core),
      .scan_mode (scan_mode),
      .en        (sram_en[k]),
      .we        (sram_we[k]),
      .addr      (sram_addr[k]),
      .wdata     (sram_wdata[k]),
      .rdata     (sram_rdata[k])
    );
  end

  // read data straight from the macro pins
  always_ff @(posedge clk_core) begin
    read_data <= sram_rdata;
  end

  // ---------------------------------------------------------------------------
  // Input holding registers
  // ---------------------------------------------------------------------------
  // Host requests come from register writes, which are far enough apart that
  // one holding register serves all five kinds.
  logic                          host_request;
  logic [2:0]                    host_request_kind;

  assign host_request = claim_req | unclaim_req | append_valid | append_cancel | replay_valid;

  always_comb begin
    if (replay_valid) begin
      host_request_kind = HOST_POST;
    end else if (append_cancel) begin
      host_request_kind = HOST_CANCEL;
    end else if (append_valid) begin
      host_request_kind = HOST_APPEND;
    end else if (unclaim_req) begin
      host_request_kind = HOST_UNCLAIM;
    end else begin
      host_request_kind = HOST_CLAIM;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      start_hold        <= 1'b0;
      start_hold_slot   <= 4'd0;
      symbol_hold       <= 1'b0;
      symbol_hold_slot  <= 4'd0;
      symbol_hold_value <= 4'd0;
      host_hold         <= 1'b0;
      host_kind         <= HOST_CLAIM;
      host_slot         <= 4'd0;
      host_page         <= 7'd0;
      sample_hold       <= 1'b0;
      sample_hold_slot  <= 4'd0;
      timeout_last      <= 16'd0;
      timeout_on        <= 1'b0;
    end else begin
      start_hold   <= start_valid | (start_hold & ~op_start);
      symbol_hold  <= sym_valid | (symbol_hold & ~op_symbol);
      host_hold    <= host_request | (host_hold & ~op_host);
      sample_hold  <= det_valid;
      if (start_valid) begin
        start_hold_slot <= start_slot;
      end
      if (sym_valid) begin
        symbol_hold_slot  <= sym_slot;
        symbol_hold_value <= sym_value;
      end
      if (host_request) begin
        host_kind <= host_request_kind;
        host_slot <= replay_slot;
        host_page <= unclaim_req ? unclaim_page : replay_page;
      end
      if (det_valid) begin
        sample_hold_slot <= smp_slot;
      end
      timeout_last <= timeout_samples - 16'd1;
      timeout_on   <= timeout_samples != 16'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate state
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0]              seen_next;
  logic [SLOTS-1:0][7:0]         target_next;
  logic [SLOTS-1:0]              aged_next;
  logic [SLOTS-1:0]              release_wait_next;
  logic [SLOTS-1:0][1:0]         release_cause_next;
  logic [SLOTS-1:0]              accept_wait_next;
  logic [SLOTS-1:0]              ready0_wait_next;
  logic [SLOTS-1:0]              ready1_wait_next;
  logic [SLOTS-1:0]              ready2_wait_next;
  logic [10:0]                   events_next;

  always_comb begin
    seen_next          = round_end ? '0 : seen | sample_mask;
    target_next        = target;
    aged_next          = aged;
    release_wait_next  = release_wait;
    release_cause_next = release_cause;
    accept_wait_next   = accept_wait;
    ready0_wait_next   = ready0_wait & ~ready0_clear;
    ready1_wait_next   = ready1_wait & ~ready1_clear;
    ready2_wait_next   = ready2_wait & ~ready2_clear;
    events_next        = '0;
    events_next[EVENT_PAGE_ERROR] = port_issue & port_err;

    // sample age
    if (sample_hold & sample_busy) begin
      aged_next[sample_hold_slot] = 1'b1;
    end

    // release
    if (op_release) begin
      release_wait_next[release_slot] = 1'b0;
      accept_wait_next[release_slot]  = 1'b0;
      ready0_wait_next[release_slot]  = 1'b0;
      ready1_wait_next[release_slot]  = 1'b0;
      if (!release_busy) begin
        events_next[EVENT_REL_IGNORED] = 1'b1;
      end else if (!release_internal) begin
        events_next[EVENT_REL_SCHED] = 1'b1;
      end else if (op_front) begin
        events_next[EVENT_REPLACED] = 1'b1;
      end else begin
        ready2_wait_next[release_slot] = 1'b1;
        case (slot_cause)
          CAUSE_TIMEOUT: events_next[EVENT_REL_TIMEOUT] = 1'b1;
          CAUSE_STOP:    events_next[EVENT_REL_STOPPED] = 1'b1;
          default:       events_next[EVENT_REL_PAGES]   = 1'b1;
        endcase
      end
    end

    // start
    if (op_start & (start_replace | start_ok)) begin
      aged_next[start_hold_slot]        = 1'b0;
      seen_next[start_hold_slot]        = 1'b1;
      ready2_wait_next[start_hold_slot] = 1'b0;
      events_next[EVENT_REPLACED]       = start_replace;
      events_next[EVENT_START]          = start_ok;
    end
    if (start_fail) begin
      ready2_wait_next[start_hold_slot] = 1'b1;
      events_next[EVENT_START_FAIL]     = 1'b1;
    end

    // symbol
    if (symbol_short) begin
      release_wait_next[symbol_slot]  = 1'b1;
      release_cause_next[symbol_slot] = CAUSE_PAGES;
    end

    // replay
    if (op_replay) begin
      aged_next[host_slot]        = 1'b0;
      seen_next[host_slot]        = 1'b1;
      accept_wait_next[host_slot] = 1'b0;
      ready0_wait_next[host_slot] = replay_ok;
      ready1_wait_next[host_slot] = 1'b0;
      ready2_wait_next[host_slot] = ~replay_ok;
      events_next[EVENT_REPLACED] = replay_old;
      events_next[EVENT_REPLAY]   = replay_ok;
    end
    events_next[EVENT_REPLAY_FAIL] = (op_replay & ~replay_ok) | append_refused;

    // accept, and a replay too short for it ends
    if (op_accept) begin
      accept_wait_next[accept_slot] = 1'b0;
      if (!accept_live) begin
        events_next[EVENT_REL_IGNORED] = 1'b1;
      end else if (accept_reached) begin
        ready1_wait_next[accept_slot] = 1'b1;
      end else if (slot_replayed) begin
        release_wait_next[accept_slot]  = 1'b1;
        release_cause_next[accept_slot] = CAUSE_PAGES;
      end
    end

    // writer ready flags, dropped when the candidate ended meanwhile
    if (job_write & ~job_kill & ~job_hit) begin
      if (job_ready0) begin
        ready0_wait_next[job_slot] = 1'b1;
      end
      if (job_ready1) begin
        ready1_wait_next[job_slot] = 1'b1;
      end
    end

    // ends found by the pool
    for (int s = 0; s < SLOTS; s++) begin
      if ((timeout_mask[s] | stop_mask[s]) & ~release_wait[s]) begin
        release_wait_next[s]  = 1'b1;
        release_cause_next[s] = timeout_mask[s] ? CAUSE_TIMEOUT : CAUSE_STOP;
      end
    end

    // scheduler requests
    if (rel_valid & (rel_op == 2'd0)) begin
      release_wait_next[rel_slot]  = 1'b1;
      release_cause_next[rel_slot] = CAUSE_SCHED;
    end
    if (rel_valid & (rel_op == 2'd1)) begin
      accept_wait_next[rel_slot] = 1'b1;
      if (!accepted[rel_slot]) begin
        target_next[rel_slot] = 8'(rel_words - 9'd1);
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      seen          <= '0;
      target        <= '0;
      aged          <= '0;
      age           <= '0;
      round_count   <= 6'd0;
      release_wait  <= '0;
      release_cause <= '0;
      accept_wait   <= '0;
      ready0_wait   <= '0;
      ready1_wait   <= '0;
      ready2_wait   <= '0;
      pool_events   <= '0;
    end else begin
      seen          <= seen_next;
      target        <= target_next;
      aged          <= aged_next;
      for (int s = 0; s < SLOTS; s++) begin
        if (sample_hold & sample_busy & (sample_hold_slot == 4'(s))) begin
          age[s] <= sample_age + 16'd1;
        end
      end
      release_wait  <= release_wait_next;
      release_cause <= release_cause_next;
      accept_wait   <= accept_wait_next;
      ready0_wait   <= ready0_wait_next;
      ready1_wait   <= ready1_wait_next;
      ready2_wait   <= ready2_wait_next;
      pool_events   <= events_next;
      if (sample_hold) begin
        round_count <= round_count + 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate fields, written through the one operation slot of the cycle
  // ---------------------------------------------------------------------------
  logic                          start_takes;
  logic                          accept_takes;
  logic                          write_life;
  logic                          write_accepted;
  logic                          write_locked;
  logic                          write_done;
  logic                          write_position;
  logic                          write_page;
  logic                          new_busy;
  logic                          new_locked;
  logic                          new_accepted;
  logic                          new_done;
  logic                          new_replayed;
  logic                          new_full;
  logic [3:0]                    new_list_last;
  logic [7:0]                    new_fill;
  logic [6:0]                    new_last_page;

  assign start_takes  = op_start & (start_replace | start_ok);
  assign accept_takes = op_accept & accept_live;

  always_comb begin
    // which fields change
    write_life     = op_release | start_takes | op_replay;
    write_accepted = write_life | accept_takes;
    write_locked   = write_accepted | (symbol_write & symbol_page0_full);
    write_done     = write_life | (accept_takes & accept_reached) | (symbol_write & symbol_target);
    write_position = start_takes | op_replay | symbol_write;
    write_page     = start_ok | op_replay | symbol_write;

    // their new values
    new_busy      = start_takes | (op_replay & replay_ok);
    new_locked    = (op_replay & replay_ok) | accept_takes | symbol_write;
    new_accepted  = accept_takes;
    new_done      = accept_takes | symbol_write;
    new_replayed  = op_replay & replay_ok;
    new_full      = op_replay | (symbol_write & (symbol_position == 8'hFF));
    new_list_last = symbol_write ? symbol_list_next : (op_replay ? list_count : 4'd0);
    new_fill      = symbol_write ? symbol_position + 8'd1 : 8'd0;
    new_last_page = op_replay ? host_page : (op_start ? take_page : symbol_page);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy      <= '0;
      locked    <= '0;
      accepted  <= '0;
      done      <= '0;
      replayed  <= '0;
      full      <= '0;
      list_last <= '0;
      fill      <= '0;
      last_page <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (op_slot == 4'(s)) begin
          if (write_life) begin
            busy[s]     <= new_busy;
            replayed[s] <= new_replayed;
          end
          if (write_accepted) begin
            accepted[s] <= new_accepted;
          end
          if (write_locked) begin
            locked[s] <= new_locked;
          end
          if (write_done) begin
            done[s] <= new_done;
          end
          if (write_position) begin
            full[s]      <= new_full;
            list_last[s] <= new_list_last;
            fill[s]      <= new_fill;
          end
          if (write_page) begin
            last_page[s] <= new_last_page;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Page table and counts
  // ---------------------------------------------------------------------------
  logic                          take_owned;
  logic                          take_claimed;
  logic                          take_op;
  logic [3:0]                    take_slot;
  logic [3:0]                    take_index;
  logic                          post_ok;
  logic                          post_drop;
  logic [3:0]                    page_new_owner;
  logic [3:0]                    page_new_index;
  logic [POOL_PAGES-1:0]         take_hit;
  logic [POOL_PAGES-1:0]         host_hit;

  assign take_owned   = start_ok | symbol_extend;
  assign take_claimed = op_claim & take_any;
  assign take_op      = take_owned | take_claimed;
  assign take_slot    = op_start ? start_hold_slot : symbol_slot;
  assign take_index   = op_start ? 4'd0 : symbol_list_next;
  assign post_ok      = op_replay & replay_ok;
  assign post_drop    = op_cancel | (op_replay & ~replay_ok);

  assign page_new_owner = op_replay ? host_slot : take_slot;
  assign page_new_index = take_op ? take_index : list_count;

  always_comb begin
    for (int p = 0; p < POOL_PAGES; p++) begin
      take_hit[p] = take_page == 7'(p);
      host_hit[p] = host_page == 7'(p);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      page_state    <= '0;
      page_owner    <= '0;
      page_index    <= '0;
      free_count    <= 7'(POOL_PAGES);
      claimed_count <= 7'd0;
      busy_count    <= 5'd0;
      list_count    <= 4'd0;
      list_bad      <= 1'b0;
    end else begin
      for (int p = 0; p < POOL_PAGES; p++) begin
        // candidate pages
        if (frees_slot & page_owned[p] & (page_owner[p] == freed_slot)) begin
          page_state[p] <= PAGE_FREE;
        end
        if (take_owned & take_hit[p]) begin
          page_state[p] <= PAGE_OWNED;
        end
        if ((take_owned & take_hit[p]) | (post_ok & (page_listed[p] | host_hit[p]))) begin
          page_owner[p] <= page_new_owner;
        end
        if ((take_owned & take_hit[p]) | ((append_ok | post_ok) & host_hit[p])) begin
          page_index[p] <= page_new_index;
        end

        // host pages
        if (take_claimed & take_hit[p]) begin
          page_state[p] <= PAGE_CLAIMED;
        end
        if (unclaim_ok & host_hit[p]) begin
          page_state[p] <= PAGE_FREE;
        end
        if (append_ok & host_hit[p]) begin
          page_state[p] <= PAGE_LISTED;
        end
        if ((post_drop & page_listed[p]) | (op_replay & ~replay_ok & host_claimed & host_hit[p])) begin
          page_state[p] <= PAGE_FREE;
        end
        if (post_ok & (page_listed[p] | host_hit[p])) begin
          page_state[p] <= PAGE_OWNED;
        end
      end

      // free pages
      if (take_op) begin
        free_count <= free_count - 7'd1;
      end else begin
        free_count <= free_count + freed_pages + dropped_pages + {6'd0, unclaim_ok};
      end

      // pages of the host, claimed or listed
      if (take_claimed) begin
        claimed_count <= claimed_count + 7'd1;
      end else begin
        claimed_count <= claimed_count - returned_pages - {6'd0, unclaim_ok};
      end

      // replay list
      if (append_ok) begin
        list_count <= list_count + 4'd1;
      end
      if (append_refused) begin
        list_bad <= 1'b1;
      end
      if (op_cancel | op_replay) begin
        list_count <= 4'd0;
        list_bad   <= 1'b0;
      end

      // slots with a candidate
      if (start_ok | (post_ok & ~replay_old)) begin
        busy_count <= busy_count + 5'd1;
      end else if ((op_release & release_busy) | (op_replay & ~replay_ok & replay_old)) begin
        busy_count <= busy_count - 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Writer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      job_read    <= 1'b0;
      job_capture <= 1'b0;
      job_write   <= 1'b0;
      job_kill    <= 1'b0;
      job_sram    <= 2'd0;
      job_row     <= 9'd0;
      job_nibble  <= 4'd0;
      job_value   <= 4'd0;
      job_slot    <= 4'd0;
      job_ready0  <= 1'b0;
      job_ready1  <= 1'b0;
    end else begin
      job_read    <= symbol_write;
      job_capture <= job_read;
      job_write   <= job_capture;
      if (symbol_write) begin
        job_kill   <= 1'b0;
        job_sram   <= symbol_page[6:5];
        job_row    <= {symbol_page[4:0], symbol_position[7:4]};
        job_nibble <= symbol_position[3:0];
        job_value  <= symbol_hold_value;
        job_slot   <= symbol_slot;
        job_ready0 <= symbol_page0_full;
        job_ready1 <= symbol_target;
      end else if (job_hit) begin
        job_kill <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Page port
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_ready   <= 1'b0;
      port_held    <= 1'b0;
      port_checked <= 1'b0;
      port_write   <= 1'b0;
      port_phys    <= 1'b0;
      port_slot    <= 4'd0;
      port_addr    <= 11'd0;
      port_err     <= 1'b0;
      port_sram    <= 2'd0;
      port_row     <= 9'd0;
      tag1_valid   <= 1'b0;
      tag1_read    <= 1'b0;
      tag1_err     <= 1'b0;
      tag1_sram    <= 2'd0;
      tag2_valid   <= 1'b0;
      tag2_read    <= 1'b0;
      tag2_err     <= 1'b0;
      tag2_sram    <= 2'd0;
    end else begin
      port_ready <= ~(port_accept | (port_held & ~port_issue));
      port_held  <= port_accept | (port_held & ~port_issue);

      // request
      if (port_accept) begin
        port_checked <= 1'b0;
        port_write   <= pg_req_write;
        port_phys    <= pg_req_phys;
        port_slot    <= pg_req_slot;
        port_addr    <= pg_req_addr;
      end else if (port_held & ~port_checked) begin
        port_checked <= 1'b1;
        port_err     <= check_err | port_kill;
        port_sram    <= check_page[6:5];
        port_row     <= {check_page[4:0], port_addr[3:0]};
      end else if (port_held & ~port_issue) begin
        port_err <= port_err | port_kill;
      end

      // response pipeline
      tag1_valid <= port_issue;
      tag1_read  <= ~port_write & ~port_err;
      tag1_err   <= port_err;
      tag1_sram  <= port_sram;
      tag2_valid <= tag1_valid;
      tag2_read  <= tag1_read;
      tag2_err   <= tag1_err;
      tag2_sram  <= tag1_sram;
    end
  end

  // the response is taken from the read data row, which holds it for one cycle
  assign pg_rsp_valid = tag2_valid;
  assign pg_rsp_err   = tag2_valid & tag2_err;
  assign pg_rsp_data  = (tag2_valid & tag2_read) ? word_of(read_data, tag2_sram) : 64'd0;

  always_ff @(posedge clk_core) begin
    if (port_accept) begin
      port_wdata <= pg_req_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rdy_valid   <= 1'b0;
      rdy_slot    <= 4'd0;
      rdy_kind    <= 2'd0;
      claim_grant <= 1'b0;
      claim_fail  <= 1'b0;
      claim_page  <= 7'd0;
    end else begin
      rdy_valid   <= |ready_any;
      rdy_slot    <= ready_slot;
      rdy_kind    <= ready_kind;
      claim_grant <= op_claim & take_any;
      claim_fail  <= op_claim & ~take_any;
      if (op_claim) begin
        claim_page <= take_page;
      end
    end
  end

  assign cand_busy     = busy | release_wait | ready2_wait;
  assign cand_locked   = locked | release_wait | ready2_wait;
  assign pg_req_ready  = port_ready;
  assign free_pages    = free_count;
  assign claimed_pages = claimed_count;
  assign listed_pages  = list_count;
  assign list_refused  = list_bad;

endmodule
