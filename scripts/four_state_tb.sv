// Holds both resets with the clocks running and every other input low, then releases them.
`timescale 1ps/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 48;     // core cycles, about 16 fabric cycles
  localparam int RELEASE_CYCLES = 64;
  localparam int CONTROLS = 23;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #555.5 core_clk = ~core_clk;
  always #1666.5 fabric_clk = ~fabric_clk;

  // CONTROL OUTPUTS
  wire req0_ready;
  wire req1_ready;
  wire req2_ready;
  wire req3_ready;
  wire rsp0_valid;
  wire rsp0_write;
  wire rsp0_error;
  wire rsp1_valid;
  wire rsp1_write;
  wire rsp1_error;
  wire rsp2_valid;
  wire rsp2_write;
  wire rsp2_error;
  wire rsp3_valid;
  wire rsp3_write;
  wire rsp3_error;
  wire axi_arvalid;
  wire axi_rready;
  wire axi_awvalid;
  wire axi_wvalid;
  wire axi_bready;
  wire ahb_hreadyout;
  wire ahb_hresp;

  wire [CONTROLS-1:0] controls = {
    req0_ready, req1_ready, req2_ready, req3_ready,
    rsp0_valid, rsp0_write, rsp0_error,
    rsp1_valid, rsp1_write, rsp1_error,
    rsp2_valid, rsp2_write, rsp2_error,
    rsp3_valid, rsp3_write, rsp3_error,
    axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready,
    ahb_hreadyout, ahb_hresp
  };

  string names [CONTROLS] = '{
    "req0_ready", "req1_ready", "req2_ready", "req3_ready",
    "rsp0_valid", "rsp0_write", "rsp0_error",
    "rsp1_valid", "rsp1_write", "rsp1_error",
    "rsp2_valid", "rsp2_write", "rsp2_error",
    "rsp3_valid", "rsp3_write", "rsp3_error",
    "axi_arvalid", "axi_rready", "axi_awvalid", "axi_wvalid", "axi_bready",
    "ahb_hreadyout", "ahb_hresp"
  };

  // DESIGN IN FUNCTIONAL MODE
  isopod_hmb dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .req0_valid    (1'b0),
    .req0_ready    (req0_ready),
    .req0_write    (1'b0),
    .req0_tag      (4'd0),
    .req0_offset   (28'd0),
    .req0_wdata    (128'd0),
    .req1_valid    (1'b0),
    .req1_ready    (req1_ready),
    .req1_write    (1'b0),
    .req1_tag      (4'd0),
    .req1_offset   (28'd0),
    .req1_wdata    (128'd0),
    .req2_valid    (1'b0),
    .req2_ready    (req2_ready),
    .req2_write    (1'b0),
    .req2_tag      (4'd0),
    .req2_offset   (28'd0),
    .req2_wdata    (128'd0),
    .req3_valid    (1'b0),
    .req3_ready    (req3_ready),
    .req3_write    (1'b0),
    .req3_tag      (4'd0),
    .req3_offset   (28'd0),
    .req3_wdata    (128'd0),
    .rsp0_valid    (rsp0_valid),
    .rsp0_write    (rsp0_write),
    .rsp0_error    (rsp0_error),
    .rsp0_tag      (),
    .rsp0_rdata    (),
    .rsp1_valid    (rsp1_valid),
    .rsp1_write    (rsp1_write),
    .rsp1_error    (rsp1_error),
    .rsp1_tag      (),
    .rsp1_rdata    (),
    .rsp2_valid    (rsp2_valid),
    .rsp2_write    (rsp2_write),
    .rsp2_error    (rsp2_error),
    .rsp2_tag      (),
    .rsp2_rdata    (),
    .rsp3_valid    (rsp3_valid),
    .rsp3_write    (rsp3_write),
    .rsp3_error    (rsp3_error),
    .rsp3_tag      (),
    .rsp3_rdata    (),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b0),
    .axi_arid      (),
    .axi_araddr    (),
    .axi_arlen     (),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .axi_rid       (4'd0),
    .axi_rdata     (256'd0),
    .axi_rresp     (2'd0),
    .axi_rlast     (1'b0),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b0),
    .axi_awid      (),
    .axi_awaddr    (),
    .axi_awlen     (),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b0),
    .axi_wdata     (),
    .axi_wlast     (),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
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
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      ()
  );

  // RESET AND RELEASE
  // Every output is sampled at each falling core edge from the last cycle
  // of the reset to the end of the run.
  int   unknown [CONTROLS];
  logic in_reset [CONTROLS];
  logic released [CONTROLS];

  // Icarus gives $isunknown of a bit selected by a loop index as 1 for every
  // bit, so the two known values are tested instead.
  task automatic sample();
    for (int i = 0; i < CONTROLS; i++)
      if (controls[CONTROLS-1-i] !== 1'b0 && controls[CONTROLS-1-i] !== 1'b1)
        unknown[i]++;
  endtask

  initial begin
    foreach (unknown[i])
      unknown[i] = 0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    sample();
    for (int i = 0; i < CONTROLS; i++)
      in_reset[i] = controls[CONTROLS-1-i];

    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (RELEASE_CYCLES) begin
      @(negedge core_clk);
      sample();
    end
    for (int i = 0; i < CONTROLS; i++)
      released[i] = controls[CONTROLS-1-i];

    $display("SAMPLES %0d", RELEASE_CYCLES + 1);
    for (int i = 0; i < CONTROLS; i++)
      $display("OUTPUT %s %b %b %0d", names[i], in_reset[i], released[i], unknown[i]);
    $finish;
  end

endmodule
