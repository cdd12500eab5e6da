`timescale 1ns/1ps

// Clocks, resets, AHB-Lite and the signals that the test programs watch
interface bench_if;
  logic        clk_ref;
  logic        clk_noc;
  logic        clk_fab;
  logic        clk_core;
  logic        rst_core_n;
  logic        rst_noc_n;
  logic        rst_fab_n;
  logic        rst_ref_n;
  logic        ahb_hsel;
  logic        ahb_hwrite;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        axi_arvalid;
  logic        scan_mode = 1'b0;
endinterface
