// ---------------------------------------------------------------------------
// vit_responder.sv : behavioural page port for the decoder unit benches
// ---------------------------------------------------------------------------
module vit_responder #(
  parameter int PAGES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  int          candidate,
  input  int          word_limit,
  input  int          latency,
  input  int          ready_percent,
  input  logic        clear_log,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [63:0] req_wdata,
  output logic        rsp_valid,
  output logic [63:0] rsp_data,
  output logic        rsp_err
);

  logic [63:0] memory [PAGES * 256];

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/unit";
    $readmemh({folder, "/vit_pages.hex"}, memory);
  end

  // write log
  int          write_count;
  logic [7:0]  write_address [64];

  typedef struct {
    longint     due;
    logic [63:0] data;
    logic       err;
  } response_t;

  response_t queue [$];
  longint    cycle;
  longint    last_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_data  <= '0;
      rsp_err   <= 1'b0;
      cycle       <= 0;
      last_due    <= 0;
      write_count <= 0;
      queue.delete();
    end else begin
      response_t entry;
      longint    due;
      cycle     <= cycle + 1;
      req_ready <= ($urandom_range(99) < ready_percent);
      rsp_valid <= 1'b0;
      if (clear_log) begin
        write_count <= 0;
      end

      if (req_valid && req_ready) begin
        due = cycle + latency;
        if (latency < 0) begin
          due = cycle + $urandom_range(8, 1);
        end
        if (due <= last_due) begin
          due = last_due + 1;
        end
        last_due   <= due;
        entry.due  = due;
        entry.err  = int'(req_addr) >= word_limit;
        entry.data = memory[candidate * 256 + int'(req_addr)];
        if (req_write) begin
          memory[candidate * 256 + int'(req_addr)] <= req_wdata;
          if (write_count < 64) begin
            write_address[write_count] <= req_addr;
          end
          write_count <= write_count + 1;
          entry.data = '0;
        end
        queue.push_back(entry);
      end

      if (queue.size() > 0 && queue[0].due <= cycle) begin
        entry = queue.pop_front();
        rsp_valid <= 1'b1;
        rsp_data  <= entry.data;
        rsp_err   <= entry.err;
      end
    end
  end

endmodule
