// Top level of Isopod-HMB, the host memory buffer cache.
module isopod_hmb #(
  parameter int MSHRS_PER_BANK = 4
) (
  // Clocks and resets
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           fabric_clk,
  input  logic           fabric_rst_n,

  // West request ports
  input  logic           req0_valid,
  output logic           req0_ready,
  input  logic           req0_write,
  input  logic [3:0]     req0_tag,
  input  logic [27:0]    req0_offset,
  input  logic [127:0]   req0_wdata,
  input  logic           req1_valid,
  output logic           req1_ready,
  input  logic           req1_write,
  input  logic [3:0]     req1_tag,
  input  logic [27:0]    req1_offset,
  input  logic [127:0]   req1_wdata,
  input  logic           req2_valid,
  output logic           req2_ready,
  input  logic           req2_write,
  input  logic [3:0]     req2_tag,
  input  logic [27:0]    req2_offset,
  input  logic [127:0]   req2_wdata,
  input  logic           req3_valid,
  output logic           req3_ready,
  input  logic           req3_write,
  input  logic [3:0]     req3_tag,
  input  logic [27:0]    req3_offset,
  input  logic [127:0]   req3_wdata,

  // East response ports
  output logic           rsp0_valid,
  output logic           rsp0_write,
  output logic           rsp0_error,
  output logic [3:0]     rsp0_tag,
  output logic [127:0]   rsp0_rdata,
  output logic           rsp1_valid,
  output logic           rsp1_write,
  output logic           rsp1_error,
  output logic [3:0]     rsp1_tag,
  output logic [127:0]   rsp1_rdata,
  output logic           rsp2_valid,
  output logic           rsp2_write,
  output logic           rsp2_error,
  output logic [3:0]     rsp2_tag,
  output logic [127:0]   rsp2_rdata,
  output logic           rsp3_valid,
  output logic           rsp3_write,
  output logic           rsp3_error,
  output logic [3:0]     rsp3_tag,
  output logic [127:0]   rsp3_rdata,

  // North AXI4 master
  output logic           axi_arvalid,
  input  logic           axi_arready,
  output logic [3:0]     axi_arid,
  output logic [63:0]    axi_araddr,
  output logic [7:0]     axi_arlen,
  input  logic           axi_rvalid,
  output logic           axi_rready,
  input  logic [3:0]     axi_rid,
  input  logic [255:0]   axi_rdata,
  input  logic [1:0]     axi_rresp,
  input  logic           axi_rlast,
  output logic           axi_awvalid,
  input  logic           axi_awready,
  output logic [3:0]     axi_awid,
  output logic [63:0]    axi_awaddr,
  output logic [7:0]     axi_awlen,
  output logic           axi_wvalid,
  input  logic           axi_wready,
  output logic [255:0]   axi_wdata,
  output logic           axi_wlast,
  input  logic           axi_bvalid,
  output logic           axi_bready,
  input  logic [3:0]     axi_bid,
  input  logic [1:0]     axi_bresp,

  // South AHB-Lite slave
  input  logic           ahb_hsel,
  input  logic [7:0]     ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,

  // Scan
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  // RESETS
  logic core_reset_n;          // core domain
  logic fabric_reset_n;        // fabric domain
  logic core_reset_fabric_n;   // core reset seen by the fabric side of the crossing
  logic fabric_reset_core_n;   // fabric reset seen by the core side of the crossing

  hmb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  hmb_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_reset_n)
  );

  hmb_reset_sync u_core_reset_fabric (
    .clk       (fabric_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_fabric_n)
  );

  hmb_reset_sync u_fabric_reset_core (
    .clk       (core_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_reset_core_n)
  );

  // WEST PORTS
  logic [3:0]        req_valid;
  logic [3:0]        req_ready;
  logic [3:0]        req_write;
  logic [3:0][3:0]   req_tag;
  logic [3:0][27:4]  req_offset;
  logic [3:0][127:0] req_wdata;

  assign req_valid  = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_write  = {req3_write, req2_write, req1_write, req0_write};
  assign req_tag    = {req3_tag, req2_tag, req1_tag, req0_tag};
  assign req_offset = {req3_offset[27:4], req2_offset[27:4], req1_offset[27:4], req0_offset[27:4]};
  assign req_wdata  = {req3_wdata, req2_wdata, req1_wdata, req0_wdata};

  assign {req3_ready, req2_ready, req1_ready, req0_ready} = req_ready;

  // Offset bits 3:0 select bytes within the word and are ignored. The scan
  // inputs stay unread until the chains are inserted after synthesis.
  logic unused_inputs;

  assign unused_inputs = ^{req0_offset[3:0], req1_offset[3:0], req2_offset[3:0], req3_offset[3:0], scan_in};
  assign scan_out      = '0;

  // BANK BUSES
  logic [3:0]        xq_grant;
  logic [3:0][1:0]   xq_port;
  logic [3:0]        xq_write;
  logic [3:0][3:0]   xq_tag;
  logic [3:0][27:4]  xq_offset;
  logic [3:0][127:0] xq_wdata;
  logic [3:0]        xq_range_error;
  logic [3:0][3:0]   xq_resp_allow;
  logic [3:0]        resp_want;
  logic [3:0][1:0]   resp_port;
  logic [3:0]        resp_urgent;
  logic [3:0]        bubble_want;
  logic [3:0]        throttle;
  logic [3:0]        out_valid;
  logic [3:0][1:0]   out_port;
  logic [3:0]        out_write;
  logic [3:0]        out_error;
  logic [3:0][3:0]   out_tag;
  logic [3:0][127:0] out_rdata;

  logic [3:0]        fill_req_valid;
  logic [3:0]        fill_req_ready;
  logic [3:0][21:0]  fill_req_line;
  logic [3:0]        fill_valid;
  logic [3:0]        fill_ready;
  logic [3:0][255:0] fill_data;
  logic [3:0]        fill_last;
  logic [3:0]        fill_error;
  logic [3:0]        wb_alloc_valid;
  logic [3:0]        wb_alloc_ready;
  logic [3:0][21:0]  wb_alloc_line;
  logic [3:0][4:0]   wb_alloc_index;
  logic [3:0]        wb_word_valid;
  logic [3:0][4:0]   wb_word_index;
  logic [3:0][1:0]   wb_word_sel;
  logic [3:0][127:0] wb_word_data;
  logic [3:0]        wb_credit;

  logic [3:0]        flush_ack;
  logic [3:0]        tag_parity_injected;
  logic [3:0]        count_hit;
  logic [3:0]        count_miss;
  logic [3:0]        bank_parity_error;

  // CONTROL SIGNALS
  logic        ports_open;
  logic        west_idle;
  logic        flush_req;
  logic        host_idle;
  logic        fill_error_pulse;
  logic        writeback_error;
  logic        inject_tag_parity;
  logic        inject_base_parity;
  logic        base_parity_injected;
  logic        base_parity_error;
  logic        load_start;
  logic [63:6] list_addr;
  logic [6:0]  list_count;
  logic        load_busy;
  logic        load_done;
  logic        load_error;
  logic [16:0] mapped_pages;

  // TRANSLATOR BUSES
  logic         xlat_req_valid;
  logic         xlat_req_ready;
  logic [21:0]  xlat_req_line;
  logic         xlat_rsp_valid;
  logic [63:6]  xlat_rsp_addr;
  logic         xlat_rsp_error;
  logic         fetch_req_valid;
  logic         fetch_req_ready;
  logic [63:6]  fetch_req_addr;
  logic         fetch_valid;
  logic [255:0] fetch_data;
  logic         fetch_last;
  logic         fetch_error;

  // REGISTER CROSSING
  logic        cross_req;
  logic        cross_write;
  logic [4:0]  cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;

  // WEST COLUMN
  hmb_west u_west (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_tag        (req_tag),
    .req_offset     (req_offset),
    .req_wdata      (req_wdata),
    .ports_open     (ports_open),
    .mapped_pages   (mapped_pages),
    .west_idle      (west_idle),
    .xq_grant       (xq_grant),
    .xq_port        (xq_port),
    .xq_write       (xq_write),
    .xq_tag         (xq_tag),
    .xq_offset      (xq_offset),
    .xq_wdata       (xq_wdata),
    .xq_range_error (xq_range_error),
    .xq_resp_allow  (xq_resp_allow),
    .resp_want      (resp_want),
    .resp_port      (resp_port),
    .resp_urgent    (resp_urgent),
    .bubble_want    (bubble_want),
    .throttle       (throttle)
  );

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    hmb_bank #(
      .MSHRS_PER_BANK (MSHRS_PER_BANK)
    ) u_bank (
      .clk                 (core_clk),
      .rst_n               (core_reset_n),
      .test_en             (scan_en),
      .xq_grant            (xq_grant[b]),
      .xq_port             (xq_port[b]),
      .xq_write            (xq_write[b]),
      .xq_tag              (xq_tag[b]),
      .xq_offset           (xq_offset[b]),
      .xq_wdata            (xq_wdata[b]),
      .xq_range_error      (xq_range_error[b]),
      .xq_resp_allow       (xq_resp_allow[b]),
      .resp_want           (resp_want[b]),
      .resp_port           (resp_port[b]),
      .resp_urgent         (resp_urgent[b]),
      .bubble_want         (bubble_want[b]),
      .throttle            (throttle[b]),
      .out_valid           (out_valid[b]),
      .out_port            (out_port[b]),
      .out_write           (out_write[b]),
      .out_error           (out_error[b]),
      .out_tag             (out_tag[b]),
      .out_rdata           (out_rdata[b]),
      .fill_req_valid      (fill_req_valid[b]),
      .fill_req_ready      (fill_req_ready[b]),
      .fill_req_line       (fill_req_line[b]),
      .fill_valid          (fill_valid[b]),
      .fill_ready          (fill_ready[b]),
      .fill_data           (fill_data[b]),
      .fill_last           (fill_last[b]),
      .fill_error          (fill_error[b]),
      .wb_alloc_valid      (wb_alloc_valid[b]),
      .wb_alloc_ready      (wb_alloc_ready[b]),
      .wb_alloc_line       (wb_alloc_line[b]),
      .wb_alloc_index      (wb_alloc_index[b]),
      .wb_word_valid       (wb_word_valid[b]),
      .wb_word_index       (wb_word_index[b]),
      .wb_word_sel         (wb_word_sel[b]),
      .wb_word_data        (wb_word_data[b]),
      .wb_credit           (wb_credit[b]),
      .flush_req           (flush_req),
      .flush_ack           (flush_ack[b]),
      .inject_tag_parity   (inject_tag_parity),
      .tag_parity_injected (tag_parity_injected[b]),
      .count_hit           (count_hit[b]),
      .count_miss          (count_miss[b]),
      .parity_error        (bank_parity_error[b])
    );
  end

  // EAST COLUMN
  logic [3:0]        rsp_valid;
  logic [3:0]        rsp_write;
  logic [3:0]        rsp_error;
  logic [3:0][3:0]   rsp_tag;
  logic [3:0][127:0] rsp_rdata;

  hmb_east u_east (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .test_en   (scan_en),
    .out_valid (out_valid),
    .out_port  (out_port),
    .out_write (out_write),
    .out_error (out_error),
    .out_tag   (out_tag),
    .out_rdata (out_rdata),
    .rsp_valid (rsp_valid),
    .rsp_write (rsp_write),
    .rsp_error (rsp_error),
    .rsp_tag   (rsp_tag),
    .rsp_rdata (rsp_rdata)
  );

  assign {rsp3_valid, rsp2_valid, rsp1_valid, rsp0_valid} = rsp_valid;
  assign {rsp3_write, rsp2_write, rsp1_write, rsp0_write} = rsp_write;
  assign {rsp3_error, rsp2_error, rsp1_error, rsp0_error} = rsp_error;
  assign {rsp3_tag, rsp2_tag, rsp1_tag, rsp0_tag} = rsp_tag;
  assign {rsp3_rdata, rsp2_rdata, rsp1_rdata, rsp0_rdata} = rsp_rdata;

  // HOST PORT
  hmb_host_port #(
    .MSHRS_PER_BANK (MSHRS_PER_BANK)
  ) u_host_port (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_en          (scan_en),
    .fill_req_valid   (fill_req_valid),
    .fill_req_ready   (fill_req_ready),
    .fill_req_line    (fill_req_line),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .fill_last        (fill_last),
    .fill_error       (fill_error),
    .wb_alloc_valid   (wb_alloc_valid),
    .wb_alloc_ready   (wb_alloc_ready),
    .wb_alloc_line    (wb_alloc_line),
    .wb_alloc_index   (wb_alloc_index),
    .wb_word_valid    (wb_word_valid),
    .wb_word_index    (wb_word_index),
    .wb_word_sel      (wb_word_sel),
    .wb_word_data     (wb_word_data),
    .wb_credit        (wb_credit),
    .xlat_req_valid   (xlat_req_valid),
    .xlat_req_ready   (xlat_req_ready),
    .xlat_req_line    (xlat_req_line),
    .xlat_rsp_valid   (xlat_rsp_valid),
    .xlat_rsp_addr    (xlat_rsp_addr),
    .xlat_rsp_error   (xlat_rsp_error),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_ready  (fetch_req_ready),
    .fetch_req_addr   (fetch_req_addr),
    .fetch_valid      (fetch_valid),
    .fetch_data       (fetch_data),
    .fetch_last       (fetch_last),
    .fetch_error      (fetch_error),
    .host_idle        (host_idle),
    .fill_error_pulse (fill_error_pulse),
    .writeback_error  (writeback_error),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp)
  );

  // TRANSLATOR
  hmb_translator u_translator (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_en              (scan_en),
    .load_start           (load_start),
    .list_addr            (list_addr),
    .list_count           (list_count),
    .load_busy            (load_busy),
    .load_done            (load_done),
    .load_error           (load_error),
    .mapped_pages         (mapped_pages),
    .inject_base_parity   (inject_base_parity),
    .base_parity_injected (base_parity_injected),
    .parity_error         (base_parity_error),
    .xlat_req_valid       (xlat_req_valid),
    .xlat_req_ready       (xlat_req_ready),
    .xlat_req_line        (xlat_req_line),
    .xlat_rsp_valid       (xlat_rsp_valid),
    .xlat_rsp_addr        (xlat_rsp_addr),
    .xlat_rsp_error       (xlat_rsp_error),
    .fetch_req_valid      (fetch_req_valid),
    .fetch_req_ready      (fetch_req_ready),
    .fetch_req_addr       (fetch_req_addr),
    .fetch_valid          (fetch_valid),
    .fetch_data           (fetch_data),
    .fetch_last           (fetch_last),
    .fetch_error          (fetch_error)
  );

  // REGISTERS
  hmb_control u_control (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_en              (scan_en),
    .fabric_rst_n         (fabric_reset_core_n),
    .cross_req            (cross_req),
    .cross_write          (cross_write),
    .cross_addr           (cross_addr),
    .cross_wdata          (cross_wdata),
    .cross_ack            (cross_ack),
    .cross_rdata          (cross_rdata),
    .ports_open           (ports_open),
    .west_idle            (west_idle),
    .flush_req            (flush_req),
    .flush_ack            (flush_ack),
    .inject_tag_parity    (inject_tag_parity),
    .tag_parity_injected  (tag_parity_injected),
    .count_hit            (count_hit),
    .count_miss           (count_miss),
    .parity_error         ({base_parity_error, bank_parity_error}),
    .host_idle            (host_idle),
    .fill_error           (fill_error_pulse),
    .writeback_error      (writeback_error),
    .load_start           (load_start),
    .list_addr            (list_addr),
    .list_count           (list_count),
    .load_busy            (load_busy),
    .load_done            (load_done),
    .load_error           (load_error),
    .mapped_pages         (mapped_pages),
    .inject_base_parity   (inject_base_parity),
    .base_parity_injected (base_parity_injected)
  );

  hmb_ahb_slave u_ahb_slave (
    .clk           (fabric_clk),
    .rst_n         (fabric_reset_n),
    .test_en       (scan_en),
    .core_rst_n    (core_reset_fabric_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .cross_req     (cross_req),
    .cross_write   (cross_write),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_rdata   (cross_rdata)
  );

endmodule
