// ---------------------------------------------------------------------------
// in868.sv : 868 MHz stream input on clk_core
// ---------------------------------------------------------------------------
module in868 (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        hs_selected,

  // 868 stream
  input  logic [23:0] s868_tdata,
  input  logic        s868_tvalid,
  output logic        s868_tready,

  // samples to the channelizer
  output logic        x_valid,
  output logic [11:0] x_i,
  output logic [11:0] x_q,
  input  logic        x_ready
);

  logic        open;
  logic        accept;
  logic        main_valid;
  logic [23:0] main_data;
  logic        skid_valid;
  logic [23:0] skid_data;
  logic        main_free;

  // Ready is x_ready one cycle late, so one more beat can arrive after
  // x_ready falls. The skid register takes it, and ready is already low for
  // as long as the skid register is full.
  assign s868_tready = open & hs_selected;
  assign accept      = s868_tvalid & s868_tready;
  assign main_free   = ~main_valid | x_ready;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      open <= 1'b0;
    end else begin
      open <= x_ready;
    end
  end

  // skid register
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      skid_valid <= 1'b0;
    end else if (main_free) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept && !main_free) begin
      skid_data <= s868_tdata;
    end
  end

  // beat register
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      main_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid | accept;
    end
  end

  always_ff @(posedge clk_core) begin
    if (main_free && skid_valid) begin
      main_data <= skid_data;
    end else if (main_free && accept) begin
      main_data <= s868_tdata;
    end
  end

  assign x_valid = main_valid;
  assign x_i     = main_data[11:0];
  assign x_q     = main_data[23:12];

endmodule
