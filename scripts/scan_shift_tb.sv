// Shifts one random sequence through all sixteen scan chains of the netlist at once.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clock = ~clock;

  // DESIGN IN SHIFT MODE
  // Both clock ports carry the tester clock in phase, and every other input is low.
  isopod_hmb dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .fabric_clk    (clock),
    .fabric_rst_n  (1'b1),
    .req0_valid    (1'b0),
    .req0_ready    (),
    .req0_write    (1'b0),
    .req0_tag      (4'd0),
    .req0_offset   (28'd0),
    .req0_wdata    (128'd0),
    .req1_valid    (1'b0),
    .req1_ready    (),
    .req1_write    (1'b0),
    .req1_tag      (4'd0),
    .req1_offset   (28'd0),
    .req1_wdata    (128'd0),
    .req2_valid    (1'b0),
    .req2_ready    (),
    .req2_write    (1'b0),
    .req2_tag      (4'd0),
    .req2_offset   (28'd0),
    .req2_wdata    (128'd0),
    .req3_valid    (1'b0),
    .req3_ready    (),
    .req3_write    (1'b0),
    .req3_tag      (4'd0),
    .req3_offset   (28'd0),
    .req3_wdata    (128'd0),
    .rsp0_valid    (),
    .rsp0_write    (),
    .rsp0_error    (),
    .rsp0_tag      (),
    .rsp0_rdata    (),
    .rsp1_valid    (),
    .rsp1_write    (),
    .rsp1_error    (),
    .rsp1_tag      (),
    .rsp1_rdata    (),
    .rsp2_valid    (),
    .rsp2_write    (),
    .rsp2_error    (),
    .rsp2_tag      (),
    .rsp2_rdata    (),
    .rsp3_valid    (),
    .rsp3_write    (),
    .rsp3_error    (),
    .rsp3_tag      (),
    .rsp3_rdata    (),
    .axi_arvalid   (),
    .axi_arready   (1'b0),
    .axi_arid      (),
    .axi_araddr    (),
    .axi_arlen     (),
    .axi_rvalid    (1'b0),
    .axi_rready    (),
    .axi_rid       (4'd0),
    .axi_rdata     (256'd0),
    .axi_rresp     (2'd0),
    .axi_rlast     (1'b0),
    .axi_awvalid   (),
    .axi_awready   (1'b0),
    .axi_awid      (),
    .axi_awaddr    (),
    .axi_awlen     (),
    .axi_wvalid    (),
    .axi_wready    (1'b0),
    .axi_wdata     (),
    .axi_wlast     (),
    .axi_bvalid    (1'b0),
    .axi_bready    (),
    .axi_bid       (4'd0),
    .axi_bresp     (2'd0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (8'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b0),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SEQUENCE
  // A bit driven before rising edge t leaves its chain after rising edge
  // t + length - 1, so scan_out sampled at falling edge t + length shows it.
  logic [31:0]       lengths [CHAINS];
  logic [CHAINS-1:0] driven [];
  logic [CHAINS-1:0] seen [];
  logic [63:0]       state;
  int                cycles;
  int                longest;
  int unsigned       seed;
  string             lengths_file;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file))
      $fatal(1, "no +lengths= file");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $readmemh(lengths_file, lengths);
    longest = 0;
    foreach (lengths[chain])
      if (int'(lengths[chain]) > longest)
        longest = lengths[chain];
    cycles = 3 * (longest + 10);
    driven = new[cycles];
    seen = new[cycles];
    state = 64'h9e3779b97f4a7c15 ^ {32'd0, seed};

    for (int t = 0; t < cycles; t++) begin
      @(negedge clock);
      seen[t] = scan_out;
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      driven[t] = state[CHAINS-1:0];
      scan_in = driven[t];
    end

    // COMPARE
    // The whole sequence after the first pass must match in one polarity.
    $display("CYCLES %0d", cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int plain;
      int inverted;
      int compared;
      string polarity;
      length = lengths[chain];
      plain = 0;
      inverted = 0;
      compared = 0;
      if (length > 0) begin
        for (int t = length; t < cycles; t++) begin
          compared++;
          if (seen[t][chain] === driven[t - length][chain])
            plain++;
          if (seen[t][chain] === !driven[t - length][chain])
            inverted++;
        end
      end
      if (compared > 0 && plain == compared)
        polarity = "plain";
      else if (compared > 0 && inverted == compared)
        polarity = "inverted";
      else
        polarity = "none";
      $display("CHAIN %0d %0d %s %0d %0d %0d", chain, length, polarity, plain, inverted, compared);
    end
    $finish;
  end

endmodule
