// ---------------------------------------------------------------------------
// det_hist.sv : chip history of every slot, correlation window
// ---------------------------------------------------------------------------
module det_hist
  import tralee_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_core_n,

  // chip values from the front
  input  logic          chip_valid,
  input  logic          chip_strobe,
  input  logic [3:0]    chip_slot,
  input  logic [3:0]    chip_value,
  input  logic          chip_search,
  input  logic [15:0]   chip_index,
  input  logic [7:0]    chip_level,

  // window of the searching slot, held until the next one
  output logic          window_valid,
  output logic [195:0]  window,
  output logic [3:0]    window_slot,
  output logic          window_narrow,
  output logic [15:0]   window_index,
  output logic [7:0]    window_level
);

  localparam int FIRST_N_SLOT = R2_CHANNELS;

  // two values a chip, at the strobe and the middle, newest in bits [3:0]
  logic [191:0] history [SLOTS];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        history[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (chip_valid && chip_slot == 4'(s)) begin
          history[s] <= {history[s][187:0], chip_value};
        end
      end
    end
  end

  // window register
  logic load;

  assign load = chip_valid && chip_strobe && chip_search;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      window_valid  <= 1'b0;
      window        <= '0;
      window_slot   <= '0;
      window_narrow <= 1'b0;
      window_index  <= '0;
      window_level  <= '0;
    end else begin
      window_valid <= load;
      if (load) begin
        window        <= {history[chip_slot], chip_value};
        window_slot   <= chip_slot;
        window_narrow <= (chip_slot >= 4'(FIRST_N_SLOT));
        window_index  <= chip_index;
        window_level  <= chip_level;
      end
    end
  end

endmodule
