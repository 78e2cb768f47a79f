// One-line fill buffer of a bank, loaded one 256-bit beat at a time.
module hmb_fill_buffer (
  input  logic         clk,
  input  logic         test_en,
  input  logic         load_first,
  input  logic         load_second,
  input  logic [255:0] beat,

  // Two independent word reads: macro write (DA) and merged answer (DR)
  input  logic [1:0]   write_word,
  output logic [127:0] write_data,
  input  logic [1:0]   answer_word,
  output logic [127:0] answer_data
);

  logic         first_clk;
  logic         second_clk;
  logic [255:0] first_q;
  logic [255:0] second_q;
  logic [3:0][127:0] words;

  hmb_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (test_en),
    .gated_clk   (first_clk)
  );

  hmb_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (test_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_q <= beat;
  end

  always_ff @(posedge second_clk) begin
    second_q <= beat;
  end

  assign words       = {second_q, first_q};
  assign write_data  = words[write_word];
  assign answer_data = words[answer_word];

endmodule
