// Valid, dirty and pseudo-LRU flops of the 32 sets of one bank.
module hmb_line_state (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_en,

  // Lookup read port, TC
  input  logic [4:0] read_set,
  output logic [3:0] read_valid,
  output logic [3:0] read_dirty,
  output logic [2:0] read_lru,

  // Flush walk read port
  input  logic [4:0] walk_set,
  output logic [3:0] walk_valid,

  // Row update, DA
  input  logic       write_enable,
  input  logic [4:0] write_set,
  input  logic [3:0] write_valid,
  input  logic [3:0] write_dirty,
  input  logic [2:0] write_lru
);

  logic [31:0][3:0] valid_q;
  logic [31:0][3:0] dirty_q;
  logic [31:0][2:0] lru_q;

  // ROWS
  for (genvar s = 0; s < 32; s++) begin : g_row
    logic row_clk;

    hmb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_set == 5'(s)),
      .test_enable (test_en),
      .gated_clk   (row_clk)
    );

    logic [3:0] row_valid;
    logic [3:0] row_dirty;
    logic [2:0] row_lru;

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_valid <= '0;
        row_dirty <= '0;
        row_lru   <= '0;
      end else begin
        row_valid <= write_valid;
        row_dirty <= write_dirty;
        row_lru   <= write_lru;
      end
    end

    assign valid_q[s] = row_valid;
    assign dirty_q[s] = row_dirty;
    assign lru_q[s]   = row_lru;
  end

  // READ WITH BYPASS
  // The row written at the end of DA is forwarded, so TC always sees the
  // update of the operation one stage ahead.
  always_comb begin
    if (write_enable && write_set == read_set) begin
      read_valid = write_valid;
      read_dirty = write_dirty;
      read_lru   = write_lru;
    end else begin
      read_valid = valid_q[read_set];
      read_dirty = dirty_q[read_set];
      read_lru   = lru_q[read_set];
    end
  end

  always_comb begin
    if (write_enable && write_set == walk_set)
      walk_valid = write_valid;
    else
      walk_valid = valid_q[walk_set];
  end

endmodule
