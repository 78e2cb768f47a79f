`timescale 1ns/1ps

package hmb_tb_pkg;

  import hmb_model_pkg::*;

  // OUTPUTS OF THE BLOCK, SAMPLED AT EACH EDGE
  typedef struct packed {
    logic [3:0]        req_ready;
    logic [3:0]        rsp_valid;
    logic [3:0]        rsp_write;
    logic [3:0]        rsp_error;
    logic [3:0][3:0]   rsp_tag;
    logic [3:0][127:0] rsp_rdata;
    logic              axi_arvalid;
    logic [3:0]        axi_arid;
    logic [63:0]       axi_araddr;
    logic [7:0]        axi_arlen;
    logic              axi_rready;
    logic              axi_awvalid;
    logic [3:0]        axi_awid;
    logic [63:0]       axi_awaddr;
    logic [7:0]        axi_awlen;
    logic              axi_wvalid;
    logic [255:0]      axi_wdata;
    logic              axi_wlast;
    logic              axi_bready;
    logic [31:0]       ahb_hrdata;
    logic              ahb_hreadyout;
    logic              ahb_hresp;
  } block_outputs;

  // AHB BUS BEYOND THE BLOCK, SAMPLED AT EACH FABRIC EDGE
  localparam bit [1:0] OWNER_NONE  = 2'd0;
  localparam bit [1:0] OWNER_BLOCK = 2'd1;
  localparam bit [1:0] OWNER_OTHER = 2'd2;

  typedef struct packed {
    logic              hready;
    logic [1:0]        owner;                // slave in its data phase
    logic [31:0]       other_hrdata;
  } bus_outputs;

  // CORE-DOMAIN INPUTS OF THE BLOCK, APPLIED AFTER EACH CORE EDGE
  typedef struct packed {
    logic [3:0]        req_valid;
    logic [3:0]        req_write;
    logic [3:0][3:0]   req_tag;
    logic [3:0][27:0]  req_offset;
    logic [3:0][127:0] req_wdata;
    logic              axi_arready;
    logic              axi_rvalid;
    logic [3:0]        axi_rid;
    logic [255:0]      axi_rdata;
    logic [1:0]        axi_rresp;
    logic              axi_rlast;
    logic              axi_awready;
    logic              axi_wready;
    logic              axi_bvalid;
    logic [3:0]        axi_bid;
    logic [1:0]        axi_bresp;
  } block_inputs;

  // REGISTER MAP
  localparam bit [7:0] CONTROL      = 8'h00;
  localparam bit [7:0] STATUS       = 8'h04;
  localparam bit [7:0] LIST_ADDR_LO = 8'h08;
  localparam bit [7:0] LIST_ADDR_HI = 8'h0C;
  localparam bit [7:0] LIST_COUNT   = 8'h10;
  localparam bit [7:0] HIT_COUNT    = 8'h14;
  localparam bit [7:0] MISS_COUNT   = 8'h18;
  localparam bit [7:0] MAPPED_PAGES = 8'h1C;
  localparam bit [7:0] REVISION     = 8'h20;

  localparam bit [1:0] IDLE   = 2'b00;
  localparam bit [1:0] BUSY   = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [1:0] SEQ    = 2'b11;

  localparam bit [31:0] STATUS_OPEN            = 32'h0000_0001;
  localparam bit [31:0] STATUS_LOADING         = 32'h0000_0002;
  localparam bit [31:0] STATUS_FLUSHING        = 32'h0000_0004;
  localparam bit [31:0] STATUS_DISABLED        = 32'h0000_0008;
  localparam bit [31:0] STATUS_LOAD_ERROR      = 32'h0000_0100;
  localparam bit [31:0] STATUS_FLUSH_DONE      = 32'h0000_0200;
  localparam bit [31:0] STATUS_PARITY_ERROR    = 32'h0000_0400;
  localparam bit [31:0] STATUS_WRITEBACK_ERROR = 32'h0000_0800;
  localparam bit [31:0] STATUS_FILL_ERROR      = 32'h0000_1000;

  // AXI4
  localparam bit [1:0] OKAY   = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [1:0] DECERR = 2'b11;
  localparam int       FETCH_ID = 4;
  localparam int       WRITE_ID = 5;

  // HOST LISTS
  localparam bit [63:0] MAIN_LIST  = 64'h0000_0041_2340_0000;
  localparam bit [63:0] OTHER_LIST = 64'h0000_0052_0000_1000;
  localparam bit [63:0] SPARE_LIST = 64'h0000_0000_0700_0040;
  localparam bit [63:0] EDGE_LIST  = 64'h0000_003F_FFFF_FE00;  // crosses a page and carries into bit 38

  // RECORDS
  typedef struct {
    bit [57:0]  line;
    bit [511:0] data;
    longint     ready_at;
    bit [1:0]   error_beats;                 // beats answered with an error
    int         beat;
    bit         mapped;
    bit [21:0]  offset_line;
  } axi_read;

  typedef struct {
    bit [57:0] line;
    longint    accepted;
  } axi_address;

  typedef struct {
    bit [57:0]  line;
    bit [511:0] data;
    longint     ready_at;
    bit         error;
    bit         mapped;
    bit [21:0]  offset_line;
  } axi_write;

  typedef struct {
    longint    cycle;
    int        id;
    bit [57:0] line;
    bit        mapped;
    bit [21:0] offset_line;
  } axi_event;

  typedef struct {
    bit         active;
    bit         write;
    bit [27:0]  offset;
    bit [127:0] wdata;
    longint     accepted;
    int         write_index;
    bit         predicted_hit;
    bit         exact;
    bit         out_of_range;
    int         serial;
  } pending_request;

  typedef struct {
    bit         done;
    bit         write;
    bit         error;
    bit [127:0] rdata;
    int         latency;
    longint     accepted;
    longint     responded;
    int         port;
    bit         predicted_hit;
  } request_result;

  typedef struct {
    bit         write;
    bit [27:0]  offset;
    bit [127:0] wdata;
    int         serial;
  } queued_request;

  typedef struct {
    bit [1:0]   slave;
    bit         write;
    bit [7:0]   address;
    bit [31:0]  wdata;
    int         waits;                       // wait states of the other slave
    bit         done;
    longint     address_edge;                // fabric edge that ended each phase
    longint     data_edge;
    bit         address_in_reset;
    bit [31:0]  rdata;
    bit         error;
  } bus_transfer;

  typedef enum int {
    STREAM_OFF,
    STREAM_RANGE,
    STREAM_LIST
  } stream_kind;

  class hmb_bench;

    virtual hmb_tb_if vif;
    block_inputs      core_in;               // driven from the next core edge on
    block_outputs     core_out;              // as sampled at the last core edge
    block_outputs     fabric_out;            // as sampled at the last fabric edge
    event             core_tick;             // after the bench's work at a core edge
    event             fabric_tick;
    bit               probe_ready;           // asks the top level to probe ready against valid

    `include "hmb_tb_check.svh"
    `include "hmb_tb_ports.svh"
    `include "hmb_tb_axi.svh"
    `include "hmb_tb_ahb.svh"
    `include "hmb_tb_control.svh"
    `include "hmb_tb_tests.svh"

    function new(virtual hmb_tb_if bench_if);
      vif = bench_if;
    endfunction

  endclass

endpackage
