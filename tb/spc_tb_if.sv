`timescale 1ns / 1ps

interface spc_tb_if;
  logic core_clk;
  logic ctl_clk;
  logic tck;
  // bench only: holds tck low
  logic tck_stop;
  logic rst_n;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  logic hi_valid;
  logic hi_ready;
  logic [127:0] hi_data;
  logic [31:0] hi_stripe;
  logic [2:0] hi_drive;
  logic [1:0] hi_row;
  logic [1:0] hi_nsym;
  logic hi_full;
  logic hi_close;
  logic hi_last;

  logic dr_valid;
  logic dr_ready;
  logic [127:0] dr_data;
  logic [31:0] dr_stripe;
  logic [2:0] dr_drive;
  logic [1:0] dr_row;
  logic [1:0] dr_nsym;
  logic dr_last;

  logic eg_valid;
  logic eg_ready;
  logic [127:0] eg_data;
  logic [31:0] eg_stripe;
  logic [2:0] eg_drive;
  logic [1:0] eg_row;
  logic eg_last;
  logic eg_end;

  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic irq;
endinterface
