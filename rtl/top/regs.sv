// ---------------------------------------------------------------------------
// regs.sv : AXI4-Lite registers, partition access and page window
// ---------------------------------------------------------------------------
module regs
  import tralee_pkg::*;
(
  input  logic                             clk_ctl,
  input  logic                             rst_core_n,

  // control bus
  input  logic [15:0]                      s_axil_awaddr,
  input  logic                             s_axil_awvalid,
  output logic                             s_axil_awready,
  input  logic [31:0]                      s_axil_wdata,
  input  logic [3:0]                       s_axil_wstrb,
  input  logic                             s_axil_wvalid,
  output logic                             s_axil_wready,
  output logic [1:0]                       s_axil_bresp,
  output logic                             s_axil_bvalid,
  input  logic                             s_axil_bready,
  input  logic [15:0]                      s_axil_araddr,
  input  logic                             s_axil_arvalid,
  output logic                             s_axil_arready,
  output logic [31:0]                      s_axil_rdata,
  output logic [1:0]                       s_axil_rresp,
  output logic                             s_axil_rvalid,
  input  logic                             s_axil_rready,

  // partition configuration ports
  output logic [PARTITIONS-1:0]            cfg_req,
  output logic                             cfg_we,
  output logic [7:0]                       cfg_addr,
  output logic [31:0]                      cfg_wdata,
  input  logic [PARTITIONS-1:0]            cfg_ack,
  input  logic [PARTITIONS-1:0][31:0]      cfg_rdata,
  input  logic [PARTITIONS-1:0]            cfg_err,

  // page window
  output logic                             win_req,
  output logic                             win_write,
  output logic [1:0]                       win_part,
  output logic [10:0]                      win_addr,
  output logic [63:0]                      win_wdata,
  input  logic                             win_ack,
  input  logic                             win_err,
  input  logic [63:0]                      win_rdata,

  // scheduler configuration
  output logic                             ctl_hit_enable,
  output logic                             ctl_merge_enable,
  output logic [1:0]                       ctl_vit_enable,
  output logic [7:0]                       ctl_window,
  output logic [15:0]                      ctl_coded,

  // counters and status
  output logic                             cnt_read,
  output logic [2:0]                       cnt_sel,
  input  logic [15:0]                      cnt_value,
  input  logic [3:0]                       sta_busy,
  input  logic [6:0]                       sta_in_use,
  input  logic [6:0]                       sta_wait_first,
  input  logic [6:0]                       sta_wait_full,
  input  logic [6:0]                       sta_wait_copy,
  input  logic [31:0]                      sta_timer,
  input  logic [9:0]                       fifo_words
);

  localparam logic [31:0] IDENTIFICATION = 32'h5452_5801;
  localparam logic [1:0]  OKAY           = 2'b00;
  localparam logic [1:0]  SLVERR         = 2'b10;
  localparam logic [1:0]  DECERR         = 2'b11;
  localparam logic [4:0]  CFG_TIMEOUT    = 5'd31;

  // =========================================================================
  // Address and data capture
  // =========================================================================
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [15:2] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [15:2] ar_addr;
  logic        write_end;
  logic        read_end;

  assign write_end = s_axil_bvalid & s_axil_bready;
  assign read_end  = s_axil_rvalid & s_axil_rready;

  always_ff @(posedge clk_ctl or negedge rst_core_n) begin
    if (!rst_core_n) begin
      aw_held        <= 1'b0;
      w_held         <= 1'b0;
      ar_held        <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        aw_held        <= 1'b1;
        s_axil_awready <= 1'b0;
      end else if (write_end) begin
        aw_held        <= 1'b0;
        s_axil_awready <= 1'b1;
      end else if (!aw_held) begin
        s_axil_awready <= 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_held        <= 1'b1;
        s_axil_wready <= 1'b0;
      end else if (write_end) begin
        w_held        <= 1'b0;
        s_axil_wready <= 1'b1;
      end else if (!w_held) begin
        s_axil_wready <= 1'b1;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        ar_held        <= 1'b1;
        s_axil_arready <= 1'b0;
      end else if (read_end) begin
        ar_held        <= 1'b0;
        s_axil_arready <= 1'b1;
      end else if (!ar_held) begin
        s_axil_arready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (s_axil_awvalid && s_axil_awready) begin
      aw_addr <= s_axil_awaddr[15:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      ar_addr <= s_axil_araddr[15:2];
    end
  end

  // =========================================================================
  // Top registers
  // =========================================================================
  logic [3:0]  control;
  logic [7:0]  merge_window;
  logic [15:0] coded_slots;
  logic [3:0]  win_select;
  logic [31:0] win_low;

  assign ctl_hit_enable   = control[0];
  assign ctl_merge_enable = control[1];
  assign ctl_vit_enable   = control[3:2];
  assign ctl_window       = merge_window;
  assign ctl_coded        = coded_slots;

  logic [31:0] local_rdata;

  always_comb begin
    case (ar_addr[11:2])
      10'h000: local_rdata = IDENTIFICATION;
      10'h001: local_rdata = {28'd0, control};
      10'h002: local_rdata = {24'd0, merge_window};
      10'h003: local_rdata = {16'd0, coded_slots};
      10'h004: local_rdata = {28'd0, sta_busy};
      10'h005: local_rdata = {1'b0, sta_wait_copy, 1'b0, sta_wait_full, 1'b0, sta_wait_first, 1'b0, sta_in_use};
      10'h006: local_rdata = {22'd0, fifo_words};
      10'h007: local_rdata = sta_timer;
      10'h008: local_rdata = {28'd0, win_select};
      10'h009: local_rdata = win_low;
      default: local_rdata = 32'd0;
    endcase
  end

  // =========================================================================
  // Transaction state machine
  // =========================================================================
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_COUNTER,
    BUS_COUNTER_TAKE,
    BUS_PARTITION,
    BUS_WINDOW,
    BUS_RESPOND
  } bus_state_t;

  bus_state_t  bus_state;
  logic        doing_write;
  logic [1:0]  target_part;
  logic        target_high;
  logic [4:0]  waited;

  logic        start_write;
  logic        start_read;
  logic [3:0]  write_region;
  logic [3:0]  read_region;
  logic        write_window_bad;
  logic        read_window_bad;
  logic        read_counter;

  assign start_write      = (bus_state == BUS_IDLE) & aw_held & w_held;
  assign start_read       = (bus_state == BUS_IDLE) & ~(aw_held & w_held) & ar_held;
  assign write_region     = aw_addr[15:12];
  assign read_region      = ar_addr[15:12];
  assign write_window_bad = (win_select[3:2] == 2'd3) | (w_strb != 4'hF);
  assign read_window_bad  = (win_select[3:2] == 2'd3);
  assign read_counter     = (ar_addr[11:5] == 7'h02);

  // byte lanes of each write
  logic [3:0]  control_merged;
  logic [7:0]  window_merged;
  logic [15:0] coded_merged;
  logic [3:0]  select_merged;
  logic [31:0] low_merged;

  assign control_merged = w_strb[0] ? w_data[3:0] : control;
  assign window_merged  = w_strb[0] ? w_data[7:0] : merge_window;
  assign select_merged  = w_strb[0] ? w_data[3:0] : win_select;

  always_comb begin
    coded_merged[7:0]  = w_strb[0] ? w_data[7:0] : coded_slots[7:0];
    coded_merged[15:8] = w_strb[1] ? w_data[15:8] : coded_slots[15:8];
    for (int b = 0; b < 4; b++) begin
      low_merged[8*b +: 8] = w_strb[b] ? w_data[8*b +: 8] : win_low[8*b +: 8];
    end
  end

  always_ff @(posedge clk_ctl or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bus_state     <= BUS_IDLE;
      doing_write   <= 1'b0;
      target_part   <= '0;
      target_high   <= 1'b0;
      waited        <= '0;
      control       <= 4'hF;
      merge_window  <= 8'd4;
      coded_slots   <= 16'hFC00;
      win_select    <= '0;
      win_low       <= '0;
      cfg_req       <= '0;
      cfg_we        <= 1'b0;
      cfg_addr      <= '0;
      cfg_wdata     <= '0;
      win_req       <= 1'b0;
      win_write     <= 1'b0;
      win_part      <= '0;
      win_addr      <= '0;
      win_wdata     <= '0;
      cnt_read      <= 1'b0;
      cnt_sel       <= '0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp  <= OKAY;
      s_axil_rdata  <= '0;
    end else begin
      cfg_req  <= '0;
      win_req  <= 1'b0;
      cnt_read <= 1'b0;
      case (bus_state)

        // decode
        BUS_IDLE: begin
          waited <= '0;
          if (start_write) begin
            doing_write <= 1'b1;
            target_part <= aw_addr[11:10];
            target_high <= aw_addr[2];
            if (write_region == 4'h0) begin
              if (aw_addr[11:2] == 10'h001) begin
                control <= control_merged;
              end
              if (aw_addr[11:2] == 10'h002) begin
                merge_window <= window_merged;
              end
              if (aw_addr[11:2] == 10'h003) begin
                coded_slots <= coded_merged;
              end
              if (aw_addr[11:2] == 10'h008) begin
                win_select <= select_merged;
              end
              if (aw_addr[11:2] == 10'h009) begin
                win_low <= low_merged;
              end
              s_axil_bvalid <= 1'b1;
              s_axil_bresp  <= OKAY;
              bus_state     <= BUS_RESPOND;
            end else if (write_region == 4'h1) begin
              cfg_req[aw_addr[11:10]] <= 1'b1;
              cfg_we                  <= 1'b1;
              cfg_addr                <= aw_addr[9:2];
              cfg_wdata               <= w_data;
              bus_state               <= BUS_PARTITION;
            end else if (write_region == 4'h2) begin
              if (write_window_bad) begin
                s_axil_bvalid <= 1'b1;
                s_axil_bresp  <= SLVERR;
                bus_state     <= BUS_RESPOND;
              end else if (!aw_addr[2]) begin
                win_low       <= w_data;
                s_axil_bvalid <= 1'b1;
                s_axil_bresp  <= OKAY;
                bus_state     <= BUS_RESPOND;
              end else begin
                win_req   <= 1'b1;
                win_write <= 1'b1;
                win_part  <= win_select[1:0];
                win_addr  <= {win_select[3:2], aw_addr[11:3]};
                win_wdata <= {w_data, win_low};
                bus_state <= BUS_WINDOW;
              end
            end else begin
              s_axil_bvalid <= 1'b1;
              s_axil_bresp  <= DECERR;
              bus_state     <= BUS_RESPOND;
            end
          end else if (start_read) begin
            doing_write <= 1'b0;
            target_part <= ar_addr[11:10];
            target_high <= ar_addr[2];
            if (read_region == 4'h0) begin
              if (read_counter) begin
                cnt_read  <= 1'b1;
                cnt_sel   <= ar_addr[4:2];
                bus_state <= BUS_COUNTER;
              end else begin
                s_axil_rvalid <= 1'b1;
                s_axil_rresp  <= OKAY;
                s_axil_rdata  <= local_rdata;
                bus_state     <= BUS_RESPOND;
              end
            end else if (read_region == 4'h1) begin
              cfg_req[ar_addr[11:10]] <= 1'b1;
              cfg_we                  <= 1'b0;
              cfg_addr                <= ar_addr[9:2];
              bus_state               <= BUS_PARTITION;
            end else if (read_region == 4'h2) begin
              if (read_window_bad) begin
                s_axil_rvalid <= 1'b1;
                s_axil_rresp  <= SLVERR;
                s_axil_rdata  <= '0;
                bus_state     <= BUS_RESPOND;
              end else begin
                win_req   <= 1'b1;
                win_write <= 1'b0;
                win_part  <= win_select[1:0];
                win_addr  <= {win_select[3:2], ar_addr[11:3]};
                bus_state <= BUS_WINDOW;
              end
            end else begin
              s_axil_rvalid <= 1'b1;
              s_axil_rresp  <= DECERR;
              s_axil_rdata  <= '0;
              bus_state     <= BUS_RESPOND;
            end
          end
        end

        // counter value settles one cycle after the take
        BUS_COUNTER: begin
          bus_state <= BUS_COUNTER_TAKE;
        end

        BUS_COUNTER_TAKE: begin
          s_axil_rvalid <= 1'b1;
          s_axil_rresp  <= OKAY;
          s_axil_rdata  <= {16'd0, cnt_value};
          bus_state     <= BUS_RESPOND;
        end

        // partition configuration access
        BUS_PARTITION: begin
          waited <= waited + 5'd1;
          if (cfg_ack[target_part] || waited == CFG_TIMEOUT) begin
            if (doing_write) begin
              s_axil_bvalid <= 1'b1;
              s_axil_bresp  <= (cfg_ack[target_part] && !cfg_err[target_part]) ? OKAY : SLVERR;
            end else begin
              s_axil_rvalid <= 1'b1;
              s_axil_rresp  <= (cfg_ack[target_part] && !cfg_err[target_part]) ? OKAY : SLVERR;
              s_axil_rdata  <= cfg_ack[target_part] ? cfg_rdata[target_part] : 32'd0;
            end
            bus_state <= BUS_RESPOND;
          end
        end

        // page window access
        BUS_WINDOW: begin
          if (win_ack) begin
            if (doing_write) begin
              s_axil_bvalid <= 1'b1;
              s_axil_bresp  <= win_err ? SLVERR : OKAY;
            end else begin
              s_axil_rvalid <= 1'b1;
              s_axil_rresp  <= win_err ? SLVERR : OKAY;
              s_axil_rdata  <= target_high ? win_rdata[63:32] : win_rdata[31:0];
            end
            bus_state <= BUS_RESPOND;
          end
        end

        // response held until taken
        default: begin
          if (write_end) begin
            s_axil_bvalid <= 1'b0;
            bus_state     <= BUS_IDLE;
          end
          if (read_end) begin
            s_axil_rvalid <= 1'b0;
            bus_state     <= BUS_IDLE;
          end
        end

      endcase
    end
  end

endmodule
