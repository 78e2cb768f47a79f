`timescale 1ns/1ps

interface hmb_tb_if;

  logic         core_clk;
  logic         core_rst_n;
  logic         fabric_clk;
  logic         fabric_rst_n;

  // AHB-LITE
  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hsel_other;              // second slave on the bus
  logic         ahb_shared;                  // HREADY through the interconnect
  int           other_wait_states;

  // SCAN
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;

endinterface
