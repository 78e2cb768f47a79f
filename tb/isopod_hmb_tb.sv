`timescale 1ns/1ps

module isopod_hmb_tb;

  import hmb_tb_pkg::*;

  hmb_tb_if     bench_if ();
  hmb_bench     bench;
  real          core_period;
  real          fabric_period;
  block_outputs outputs;
  block_inputs  drive;

  // CLOCKS

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    bench_if.core_clk = 1'b0;
    forever #(core_period / 2.0) bench_if.core_clk = ~bench_if.core_clk;
  end

  // The fabric clock starts off the core grid so that edges of the two never coincide
  initial begin
    fabric_period = 3.333;
    bench_if.fabric_clk = 1'b0;
    #0.37;
    forever #(fabric_period / 2.0) bench_if.fabric_clk = ~bench_if.fabric_clk;
  end

  // OUTPUTS OF THE BLOCK

  // They stay out of the interface and reach the bench as sampled values. The
  // simulator does not settle when a combinational output drives an interface
  // member that a class reads.
  logic         req_ready  [4];
  logic         rsp_valid  [4];
  logic         rsp_write  [4];
  logic         rsp_error  [4];
  logic [3:0]   rsp_tag    [4];
  logic [127:0] rsp_rdata  [4];
  logic         axi_arvalid;
  logic [3:0]   axi_arid;
  logic [63:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rready;
  logic         axi_awvalid;
  logic [3:0]   axi_awid;
  logic [63:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic [255:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_bready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [15:0]  scan_out;
  wire          ahb_hready_bus;

  // AHB INPUTS
  // The bench class drives the AHB inputs through its virtual interface. The
  // simulator (Verilator 5.046) does not evaluate again logic that reads only
  // such members: a gate of HADDR and HSIZE in front of a register kept its
  // value from time zero. A process of this module copies them every 50 ps,
  // so the block sees them within that of the bench's drive, well ahead of
  // the edge.
  logic         ahb_hsel_in;
  logic [7:0]   ahb_haddr_in;
  logic [1:0]   ahb_htrans_in;
  logic         ahb_hwrite_in;
  logic [2:0]   ahb_hsize_in;
  logic [31:0]  ahb_hwdata_in;
  logic         ahb_hsel_other_in;
  logic         ahb_shared_in;

  always begin
    ahb_hsel_in       = bench_if.ahb_hsel;
    ahb_haddr_in      = bench_if.ahb_haddr;
    ahb_htrans_in     = bench_if.ahb_htrans;
    ahb_hwrite_in     = bench_if.ahb_hwrite;
    ahb_hsize_in      = bench_if.ahb_hsize;
    ahb_hwdata_in     = bench_if.ahb_hwdata;
    ahb_hsel_other_in = bench_if.ahb_hsel_other;
    ahb_shared_in     = bench_if.ahb_shared;
    #0.05;
  end
  bus_outputs   bus;

  // AHB INTERCONNECT

  // The data phase belongs to the slave whose address phase ended last. With
  // the shared bus off the block is alone, so the bus ready is its own.
  logic [1:0]   data_owner;
  int           other_waits;
  logic         other_write;
  logic [31:0]  other_word;
  wire          other_hreadyout;

  assign other_hreadyout = data_owner != OWNER_OTHER || other_waits == 0;

  assign ahb_hready_bus = !ahb_shared_in              ? ahb_hreadyout   :
                          data_owner == OWNER_BLOCK  ? ahb_hreadyout   :
                          data_owner == OWNER_OTHER  ? other_hreadyout :
                                                       1'b1;

  initial begin
    data_owner = OWNER_NONE;
    other_waits = 0;
    other_write = 1'b0;
    other_word = 32'h0;
  end

  always @(posedge bench_if.fabric_clk) begin
    if (data_owner == OWNER_OTHER && other_hreadyout && other_write)
      other_word <= ahb_hwdata_in;
    if (ahb_hready_bus) begin
      if (ahb_hsel_in && ahb_htrans_in[1])
        data_owner <= OWNER_BLOCK;
      else if (ahb_hsel_other_in && ahb_htrans_in[1])
        data_owner <= OWNER_OTHER;
      else
        data_owner <= OWNER_NONE;
      other_waits <= bench_if.other_wait_states;
      other_write <= ahb_hwrite_in;
    end
    else if (data_owner == OWNER_OTHER && other_waits > 0)
      other_waits <= other_waits - 1;
  end

  always_comb begin
    bus.hready       = ahb_hready_bus;
    bus.owner        = data_owner;
    bus.other_hrdata = other_word;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      outputs.req_ready[p] = req_ready[p];
      outputs.rsp_valid[p] = rsp_valid[p];
      outputs.rsp_write[p] = rsp_write[p];
      outputs.rsp_error[p] = rsp_error[p];
      outputs.rsp_tag[p]   = rsp_tag[p];
      outputs.rsp_rdata[p] = rsp_rdata[p];
    end
    outputs.axi_arvalid   = axi_arvalid;
    outputs.axi_arid      = axi_arid;
    outputs.axi_araddr    = axi_araddr;
    outputs.axi_arlen     = axi_arlen;
    outputs.axi_rready    = axi_rready;
    outputs.axi_awvalid   = axi_awvalid;
    outputs.axi_awid      = axi_awid;
    outputs.axi_awaddr    = axi_awaddr;
    outputs.axi_awlen     = axi_awlen;
    outputs.axi_wvalid    = axi_wvalid;
    outputs.axi_wdata     = axi_wdata;
    outputs.axi_wlast     = axi_wlast;
    outputs.axi_bready    = axi_bready;
    outputs.ahb_hrdata    = ahb_hrdata;
    outputs.ahb_hreadyout = ahb_hreadyout;
    outputs.ahb_hresp     = ahb_hresp;
  end

  // BENCH

  initial begin
    bench = new(bench_if);
    bench.run();
  end

  // The bench samples at the edge and its new values reach the block after it
  always @(posedge bench_if.core_clk)
    if (bench != null) begin
      bench.core_edge(outputs);
      drive <= bench.core_in;
    end

  always @(posedge bench_if.fabric_clk)
    if (bench != null)
      bench.fabric_edge(outputs, bus);

  always @(negedge bench_if.fabric_rst_n)
    if (bench != null)
      bench.ahb_idle();

  // Ready must not follow valid: on the bench's request, each valid is raised and
  // dropped again between two edges while ready is watched
  always @(negedge bench_if.core_clk)
    if (bench != null && bench.probe_ready) begin
      for (int p = 0; p < 4; p++) begin
        logic was_valid;
        logic was_ready;
        #(core_period * 0.05);
        was_valid = drive.req_valid[p];
        was_ready = req_ready[p];
        drive.req_valid[p] = !was_valid;
        #(core_period * 0.05);
        if (req_ready[p] != was_ready)
          bench.fail($sformatf("port %0d ready follows valid", p));
        drive.req_valid[p] = was_valid;
      end
      bench.probe_ready = 1'b0;
    end

  // BLOCK

  isopod_hmb dut (
    .core_clk      (bench_if.core_clk),
    .core_rst_n    (bench_if.core_rst_n),
    .fabric_clk    (bench_if.fabric_clk),
    .fabric_rst_n  (bench_if.fabric_rst_n),
    .req0_valid    (drive.req_valid[0]),
    .req0_ready    (req_ready[0]),
    .req0_write    (drive.req_write[0]),
    .req0_tag      (drive.req_tag[0]),
    .req0_offset   (drive.req_offset[0]),
    .req0_wdata    (drive.req_wdata[0]),
    .req1_valid    (drive.req_valid[1]),
    .req1_ready    (req_ready[1]),
    .req1_write    (drive.req_write[1]),
    .req1_tag      (drive.req_tag[1]),
    .req1_offset   (drive.req_offset[1]),
    .req1_wdata    (drive.req_wdata[1]),
    .req2_valid    (drive.req_valid[2]),
    .req2_ready    (req_ready[2]),
    .req2_write    (drive.req_write[2]),
    .req2_tag      (drive.req_tag[2]),
    .req2_offset   (drive.req_offset[2]),
    .req2_wdata    (drive.req_wdata[2]),
    .req3_valid    (drive.req_valid[3]),
    .req3_ready    (req_ready[3]),
    .req3_write    (drive.req_write[3]),
    .req3_tag      (drive.req_tag[3]),
    .req3_offset   (drive.req_offset[3]),
    .req3_wdata    (drive.req_wdata[3]),
    .rsp0_valid    (rsp_valid[0]),
    .rsp0_write    (rsp_write[0]),
    .rsp0_error    (rsp_error[0]),
    .rsp0_tag      (rsp_tag[0]),
    .rsp0_rdata    (rsp_rdata[0]),
    .rsp1_valid    (rsp_valid[1]),
    .rsp1_write    (rsp_write[1]),
    .rsp1_error    (rsp_error[1]),
    .rsp1_tag      (rsp_tag[1]),
    .rsp1_rdata    (rsp_rdata[1]),
    .rsp2_valid    (rsp_valid[2]),
    .rsp2_write    (rsp_write[2]),
    .rsp2_error    (rsp_error[2]),
    .rsp2_tag      (rsp_tag[2]),
    .rsp2_rdata    (rsp_rdata[2]),
    .rsp3_valid    (rsp_valid[3]),
    .rsp3_write    (rsp_write[3]),
    .rsp3_error    (rsp_error[3]),
    .rsp3_tag      (rsp_tag[3]),
    .rsp3_rdata    (rsp_rdata[3]),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (drive.axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_rvalid    (drive.axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (drive.axi_rid),
    .axi_rdata     (drive.axi_rdata),
    .axi_rresp     (drive.axi_rresp),
    .axi_rlast     (drive.axi_rlast),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (drive.axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (drive.axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (drive.axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (drive.axi_bid),
    .axi_bresp     (drive.axi_bresp),
    .ahb_hsel      (ahb_hsel_in),
    .ahb_haddr     (ahb_haddr_in),
    .ahb_htrans    (ahb_htrans_in),
    .ahb_hwrite    (ahb_hwrite_in),
    .ahb_hsize     (ahb_hsize_in),
    .ahb_hwdata    (ahb_hwdata_in),
    .ahb_hready    (ahb_hready_bus),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (bench_if.scan_en),
    .test_mode     (bench_if.test_mode),
    .scan_in       (bench_if.scan_in),
    .scan_out      (scan_out)
  );

endmodule
