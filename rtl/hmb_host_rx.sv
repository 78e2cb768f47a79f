// Two-entry AXI response input buffer with a registered ready.
module hmb_host_rx #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             ready_q;
  logic             write_q;
  logic             read_q;
  logic [1:0]       count_q;
  logic [1:0]       count_next;
  logic             take;
  logic [1:0]       load;
  logic [WIDTH-1:0] entry_q [2];

  // POINTERS
  assign take       = in_valid && ready_q;
  assign count_next = count_q + {1'b0, take} - {1'b0, out_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      write_q <= 1'b0;
      read_q  <= 1'b0;
      count_q <= 2'd0;
    end else begin
      ready_q <= count_next < 2'd2;
      count_q <= count_next;
      if (take)
        write_q <= !write_q;
      if (out_pop)
        read_q <= !read_q;
    end
  end

  // ENTRIES
  // The pins load an entry directly, so every input ends in a flop.
  assign load[0] = take && !write_q;
  assign load[1] = take && write_q;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [WIDTH-1:0] data_q;

    if (WIDTH >= 8) begin : g_gated
      logic entry_clk;

      hmb_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[i]),
        .test_enable (test_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= in_data;
      end
    end else begin : g_plain
      logic unused_test_en;

      // Narrow entries are not worth a clock gate.
      assign unused_test_en = test_en;

      always_ff @(posedge clk) begin
        if (load[i])
          data_q <= in_data;
      end
    end

    assign entry_q[i] = data_q;
  end

  assign in_ready  = ready_q;
  assign out_valid = count_q != 2'd0;
  assign out_data  = entry_q[read_q];

endmodule
