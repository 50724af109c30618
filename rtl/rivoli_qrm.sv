// ============================================================
// rivoli_qrm.sv
// Rivoli-QRM top level
// ============================================================

module rivoli_qrm #(
  parameter int N_LANES = 4
) (
  // clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   s_axi_aclk,
  input  logic                   s_axi_aresetn,

  // coefficient stream in
  input  logic                   coef_valid,
  output logic                   coef_ready,
  input  logic [16*N_LANES-1:0]  coef_data,
  input  logic [2:0]             coef_count,
  input  logic [9:0]             coef_index,
  input  logic [2:0]             coef_tb_x,
  input  logic [2:0]             coef_tb_y,
  input  logic [1:0]             coef_tb_size,
  input  logic [1:0]             coef_cu_size,
  input  logic [1:0]             coef_comp,
  input  logic                   coef_intra,
  input  logic [1:0]             coef_kind,
  input  logic                   coef_last,

  // QP-map stream in
  input  logic                   qpmap_valid,
  output logic                   qpmap_ready,
  input  logic [31:0]            qpmap_data,
  input  logic [7:0]             qpmap_unit,
  input  logic                   qpmap_last,

  // level stream out
  output logic                   level_valid,
  input  logic                   level_ready,
  output logic [16*N_LANES-1:0]  level_data,
  output logic [2:0]             level_count,
  output logic [9:0]             level_index,
  output logic [2:0]             level_tb_x,
  output logic [2:0]             level_tb_y,
  output logic [1:0]             level_tb_size,
  output logic [1:0]             level_comp,
  output logic                   level_last,

  // delta QP stream out
  output logic                   dqp_valid,
  input  logic                   dqp_ready,
  output logic [6:0]             dqp_data,
  output logic [6:0]             dqp_qp,
  output logic                   dqp_coded,

  // AXI4-Lite slave
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [15:0]            s_axi_awaddr,
  input  logic [2:0]             s_axi_awprot,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [15:0]            s_axi_araddr,
  input  logic [2:0]             s_axi_arprot,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  // scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

endmodule
