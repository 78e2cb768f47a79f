// Registered AXI request channel output with one skid entry.
module hmb_host_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [1:0]       count,      // entries held, output register included
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] skid_q;
  logic             head_free;
  logic             head_load;
  logic             skid_load;
  logic             head_clk;
  logic             skid_clk;

  // STEERING
  // The producer pushes only while count leaves room, so the skid entry
  // is always empty when the output register is held.
  assign head_free = !head_valid_q || out_ready;
  assign head_load = head_free && (skid_valid_q || push);
  assign skid_load = push && (!head_free || skid_valid_q);

  // VALID BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (head_free)
        head_valid_q <= skid_valid_q || push;
      if (head_free)
        skid_valid_q <= skid_valid_q && push;
      else if (push)
        skid_valid_q <= 1'b1;
    end
  end

  // DATA
  hmb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_en),
    .gated_clk   (head_clk)
  );

  hmb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= skid_valid_q ? skid_q : push_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= push_data;
  end

  assign count     = {1'b0, head_valid_q} + {1'b0, skid_valid_q};
  assign out_valid = head_valid_q;
  assign out_data  = head_q;

endmodule
