// ---------------------------------------------------------------------------
// sched_page_arbiter.sv : shared fixed-priority path to the page ports
// ---------------------------------------------------------------------------
module sched_page_arbiter #(
  parameter int MASTERS    = 5,
  parameter int URGENT     = 2,
  parameter int PARTITIONS = 4
) (
  input  logic                                clk_core,
  input  logic                                rst_core_n,

  // masters, lowest number first
  input  logic [MASTERS-1:0]                  req_valid,
  output logic [MASTERS-1:0]                  req_ready,
  input  logic [MASTERS-1:0]                  req_write,
  input  logic [MASTERS-1:0]                  req_phys,
  input  logic [MASTERS-1:0][1:0]             req_part,
  input  logic [MASTERS-1:0][3:0]             req_slot,
  input  logic [MASTERS-1:0][10:0]            req_addr,
  input  logic [MASTERS-1:0][63:0]            req_wdata,
  input  logic [MASTERS-1:0]                  req_fence,
  output logic [MASTERS-1:0]                  rsp_valid,
  output logic [MASTERS-1:0][63:0]            rsp_data,
  output logic [MASTERS-1:0]                  rsp_err,

  // candidate ends at the partition pins, a hit and a kind 2
  input  logic [PARTITIONS-1:0][1:0]          end_valid,
  input  logic [PARTITIONS-1:0][1:0][3:0]     end_slot,

  // partition page ports
  output logic [PARTITIONS-1:0]               pg_req_valid,
  input  logic [PARTITIONS-1:0]               pg_req_ready,
  output logic [PARTITIONS-1:0]               pg_req_write,
  output logic [PARTITIONS-1:0]               pg_req_phys,
  output logic [PARTITIONS-1:0][3:0]          pg_req_slot,
  output logic [PARTITIONS-1:0][10:0]         pg_req_addr,
  output logic [PARTITIONS-1:0][63:0]         pg_req_wdata,
  input  logic [PARTITIONS-1:0]               pg_rsp_valid,
  input  logic [PARTITIONS-1:0][63:0]         pg_rsp_data,
  input  logic [PARTITIONS-1:0]               pg_rsp_err
);

  // The pool holds pg_req_ready low until it issues a request to its SRAM,
  // so at most two requests of a port are outstanding.
  localparam int OUTSTANDING = 2;

  // -------------------------------------------------------------------------
  // Request registers, one per partition, one write data register
  // -------------------------------------------------------------------------
  logic [PARTITIONS-1:0]       out_valid;
  logic [PARTITIONS-1:0][2:0]  out_owner;
  logic [PARTITIONS-1:0]       out_write;
  logic [PARTITIONS-1:0]       out_phys;
  logic [PARTITIONS-1:0][3:0]  out_slot;
  logic [PARTITIONS-1:0][10:0] out_addr;
  logic [63:0]                 write_data;
  logic [PARTITIONS-1:0]       leaving;
  logic [PARTITIONS-1:0]       out_fenced;
  logic [PARTITIONS-1:0]       out_fence_held;
  logic [PARTITIONS-1:0]       out_ended;
  logic                        data_busy;

  always_comb begin
    data_busy = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      leaving[p]    = out_valid[p] & pg_req_ready[p];
      out_ended[p]  = ~out_phys[p]
                    & ((end_valid[p][0] & (end_slot[p][0] == out_slot[p]))
                     | (end_valid[p][1] & (end_slot[p][1] == out_slot[p])));
      out_fenced[p] = out_fence_held[p] | out_ended[p];
      data_busy     = data_busy | (out_valid[p] & out_write[p] & ~leaving[p]);
    end
  end

  // -------------------------------------------------------------------------
  // Grant
  // -------------------------------------------------------------------------
  // A decoder request is taken while the register ahead of it empties, any
  // other only into an empty register of an idle port. No request therefore
  // waits in the register behind a lower-priority one.
  logic [MASTERS-1:0]                 eligible;
  logic [PARTITIONS-1:0]              part_taken;
  logic [PARTITIONS-1:0]              part_load;
  logic [PARTITIONS-1:0][2:0]         part_owner;
  logic                               write_taken;
  logic [2:0]                         write_owner;

  always_comb begin
    for (int m = 0; m < MASTERS; m++) begin
      if (m < URGENT) begin
        eligible[m] = req_valid[m] & (~out_valid[req_part[m]] | leaving[req_part[m]]);
      end else begin
        eligible[m] = req_valid[m] & ~out_valid[req_part[m]] & pg_req_ready[req_part[m]];
      end
    end
  end

  // A write that finds the data register in use still holds its port, so no
  // lower master passes it, but loads nothing.
  always_comb begin
    part_taken  = '0;
    part_load   = '0;
    part_owner  = '0;
    write_taken = 1'b0;
    write_owner = 3'd0;
    req_ready   = '0;
    for (int m = 0; m < MASTERS; m++) begin
      if (eligible[m] && !part_taken[req_part[m]]) begin
        part_taken[req_part[m]] = 1'b1;
        if (!req_write[m] || (!write_taken && !data_busy)) begin
          req_ready[m]            = 1'b1;
          part_load[req_part[m]]  = 1'b1;
          part_owner[req_part[m]] = 3'(m);
          if (req_write[m]) begin
            write_taken = 1'b1;
            write_owner = 3'(m);
          end
        end
      end
    end
  end

  // A waiting request's fence is taken from its master when it is loaded
  // and then follows the ends of its slot at the pins. Its job cannot end
  // in another way while a request of it waits.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_valid      <= '0;
      out_fence_held <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (part_load[p]) begin
          out_valid[p]      <= 1'b1;
          out_fence_held[p] <= req_fence[part_owner[p]];
        end else if (leaving[p]) begin
          out_valid[p] <= 1'b0;
        end else if (out_ended[p]) begin
          out_fence_held[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (part_load[p]) begin
        out_owner[p] <= part_owner[p];
        out_write[p] <= req_write[part_owner[p]];
        out_phys[p]  <= req_phys[part_owner[p]];
        out_slot[p]  <= req_slot[part_owner[p]];
        out_addr[p]  <= req_addr[part_owner[p]];
      end
    end
    if (write_taken) begin
      write_data <= req_wdata[write_owner];
    end
  end

  // a fenced write leaves as a read, so it changes nothing
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      pg_req_valid[p] = out_valid[p];
      pg_req_write[p] = out_write[p] & ~out_fenced[p];
      pg_req_phys[p]  = out_phys[p];
      pg_req_slot[p]  = out_slot[p];
      pg_req_addr[p]  = out_addr[p];
      pg_req_wdata[p] = write_data;
    end
  end

  // -------------------------------------------------------------------------
  // Owners of the outstanding requests of each port
  // -------------------------------------------------------------------------
  logic [3:0] owners [PARTITIONS][OUTSTANDING];
  logic [PARTITIONS-1:0]      owner_in;
  logic [PARTITIONS-1:0]      owner_out;
  logic [PARTITIONS-1:0][2:0] head_owner;
  logic [PARTITIONS-1:0]      head_fenced;

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (leaving[p]) begin
        owners[p][owner_in[p]] <= {out_fenced[p], out_owner[p]};
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      owner_in  <= '0;
      owner_out <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        owner_in[p]  <= owner_in[p] ^ leaving[p];
        owner_out[p] <= owner_out[p] ^ pg_rsp_valid[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      head_owner[p]  = owners[p][owner_out[p]][2:0];
      head_fenced[p] = owners[p][owner_out[p]][3];
    end
  end

  // -------------------------------------------------------------------------
  // Responses
  // -------------------------------------------------------------------------
  // A master talks to one partition at a time, so its data comes from the
  // port of its current partition.
  always_comb begin
    for (int m = 0; m < MASTERS; m++) begin
      rsp_valid[m] = 1'b0;
      for (int p = 0; p < PARTITIONS; p++) begin
        rsp_valid[m] = rsp_valid[m] | (pg_rsp_valid[p] & (head_owner[p] == 3'(m)));
      end
      rsp_data[m] = pg_rsp_data[req_part[m]];
      rsp_err[m]  = pg_rsp_err[req_part[m]] | head_fenced[req_part[m]];
    end
  end

endmodule
