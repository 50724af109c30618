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

  import qrm_pkg::*;

  // ------------------------------------------------------------
  // Reset synchronizers
  // ------------------------------------------------------------

  logic core_rst;
  logic core_rst_seen;
  logic axi_rst;
  logic axi_rst_seen;

  qrm_reset_sync u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_rst)
  );

  qrm_reset_sync u_core_reset_axi (
    .clk     (s_axi_aclk),
    .reset_n (rst_n),
    .reset   (core_rst_seen)
  );

  qrm_reset_sync u_axi_reset (
    .clk     (s_axi_aclk),
    .reset_n (s_axi_aresetn),
    .reset   (axi_rst)
  );

  qrm_reset_sync u_axi_reset_core (
    .clk     (clk),
    .reset_n (s_axi_aresetn),
    .reset   (axi_rst_seen)
  );

  // ------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------

  logic                   link_request;
  logic [15:2]            link_address;
  logic [31:0]            link_data;
  logic [3:0]             link_strobe;
  logic                   link_write;
  logic                   link_request_seen;
  logic                   link_answer_valid;
  logic [1:0]             link_response;
  logic [31:0]            link_read_data;

  picture_config_t        cfg;
  logic [TABLE_WIDTH-1:0] cb_table;
  logic [TABLE_WIDTH-1:0] cr_table;
  logic [TABLE_WIDTH-1:0] joint_table;
  logic                   run;
  logic                   busy;
  logic                   picture_done;
  logic                   src_weight_write;
  logic [7:0]             src_weight_address;
  logic [63:0]            src_weight_data;
  logic [1:0]             recip_write;
  logic [7:0]             recip_address;
  logic [63:0]            recip_data;

  qrm_axi_slave u_axi_slave (
    .s_axi_aclk        (s_axi_aclk),
    .axi_rst           (axi_rst),
    .core_rst_seen     (core_rst_seen),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .link_request      (link_request),
    .link_address      (link_address),
    .link_data         (link_data),
    .link_strobe       (link_strobe),
    .link_write        (link_write),
    .link_request_seen (link_request_seen),
    .link_answer_valid (link_answer_valid),
    .link_response     (link_response),
    .link_read_data    (link_read_data)
  );

  qrm_config #(
    .N_LANES (N_LANES)
  ) u_config (
    .clk                (clk),
    .rst                (core_rst),
    .axi_rst_seen       (axi_rst_seen),
    .scan_en            (scan_en),
    .link_request       (link_request),
    .link_address       (link_address),
    .link_data          (link_data),
    .link_strobe        (link_strobe),
    .link_write         (link_write),
    .link_request_seen  (link_request_seen),
    .link_answer_valid  (link_answer_valid),
    .link_response      (link_response),
    .link_read_data     (link_read_data),
    .cfg                (cfg),
    .cb_table           (cb_table),
    .cr_table           (cr_table),
    .joint_table        (joint_table),
    .run                (run),
    .busy               (busy),
    .picture_done       (picture_done),
    .src_weight_write   (src_weight_write),
    .src_weight_address (src_weight_address),
    .src_weight_data    (src_weight_data),
    .recip_write        (recip_write),
    .recip_address      (recip_address),
    .recip_data         (recip_data)
  );

  // ------------------------------------------------------------
  // Coefficient path and QP path
  // ------------------------------------------------------------

  logic [1:0]  slot_ready;
  logic [7:0]  slot0_region_x;
  logic [7:0]  slot1_region_x;
  logic [7:0]  slot0_region_y;
  logic [7:0]  slot1_region_y;
  logic        slot0_map;
  logic        slot1_map;
  logic [1:0]  slot0_region_z;
  logic [1:0]  slot1_region_z;
  logic        slot_release;
  logic        group_qp_slot;
  logic [3:0]  group_qp_index;
  logic [5:0]  group_qp;
  logic        qpmap_read;
  logic        qpmap_read_map;
  logic [7:0]  qpmap_read_address;
  logic [31:0] qpmap_read_data;
  logic        group_done_valid;
  logic        group_done_slot;
  logic [3:0]  group_done_index;
  logic [15:0] group_done_coded;
  logic [31:0] group_done_cu_size;
  logic        predictor_room;
  logic        levels_idle;

  qrm_coef_path #(
    .N_LANES (N_LANES)
  ) u_coef_path (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .cfg                (cfg),
    .run                (run),
    .busy               (busy),
    .cb_table           (cb_table),
    .cr_table           (cr_table),
    .joint_table        (joint_table),
    .src_weight_write   (src_weight_write),
    .src_weight_address (src_weight_address),
    .src_weight_data    (src_weight_data),
    .recip_write        (recip_write),
    .recip_address      (recip_address),
    .recip_data         (recip_data),
    .coef_valid         (coef_valid),
    .coef_ready         (coef_ready),
    .coef_data          (coef_data),
    .coef_count         (coef_count),
    .coef_index         (coef_index),
    .coef_tb_x          (coef_tb_x),
    .coef_tb_y          (coef_tb_y),
    .coef_tb_size       (coef_tb_size),
    .coef_cu_size       (coef_cu_size),
    .coef_comp          (coef_comp),
    .coef_intra         (coef_intra),
    .coef_kind          (coef_kind),
    .coef_last          (coef_last),
    .level_valid        (level_valid),
    .level_ready        (level_ready),
    .level_data         (level_data),
    .level_count        (level_count),
    .level_index        (level_index),
    .level_tb_x         (level_tb_x),
    .level_tb_y         (level_tb_y),
    .level_tb_size      (level_tb_size),
    .level_comp         (level_comp),
    .level_last         (level_last),
    .slot_ready         (slot_ready),
    .slot0_region_x     (slot0_region_x),
    .slot1_region_x     (slot1_region_x),
    .slot0_region_y     (slot0_region_y),
    .slot1_region_y     (slot1_region_y),
    .slot0_map          (slot0_map),
    .slot1_map          (slot1_map),
    .slot0_region_z     (slot0_region_z),
    .slot1_region_z     (slot1_region_z),
    .group_qp           (group_qp),
    .qpmap_read_data    (qpmap_read_data),
    .predictor_room     (predictor_room),
    .slot_release       (slot_release),
    .group_qp_slot      (group_qp_slot),
    .group_qp_index     (group_qp_index),
    .qpmap_read         (qpmap_read),
    .qpmap_read_map     (qpmap_read_map),
    .qpmap_read_address (qpmap_read_address),
    .group_done_valid   (group_done_valid),
    .group_done_slot    (group_done_slot),
    .group_done_index   (group_done_index),
    .group_done_coded   (group_done_coded),
    .group_done_cu_size (group_done_cu_size),
    .levels_idle        (levels_idle)
  );

  qrm_qp_path u_qp_path (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .cfg                (cfg),
    .run                (run),
    .picture_done       (picture_done),
    .qpmap_valid        (qpmap_valid),
    .qpmap_ready        (qpmap_ready),
    .qpmap_data         (qpmap_data),
    .qpmap_unit         (qpmap_unit),
    .slot_ready         (slot_ready),
    .slot0_region_x     (slot0_region_x),
    .slot1_region_x     (slot1_region_x),
    .slot0_region_y     (slot0_region_y),
    .slot1_region_y     (slot1_region_y),
    .slot0_map          (slot0_map),
    .slot1_map          (slot1_map),
    .slot0_region_z     (slot0_region_z),
    .slot1_region_z     (slot1_region_z),
    .slot_release       (slot_release),
    .group_qp_slot      (group_qp_slot),
    .group_qp_index     (group_qp_index),
    .group_qp           (group_qp),
    .qpmap_read         (qpmap_read),
    .qpmap_read_map     (qpmap_read_map),
    .qpmap_read_address (qpmap_read_address),
    .qpmap_read_data    (qpmap_read_data),
    .group_done_valid   (group_done_valid),
    .group_done_slot    (group_done_slot),
    .group_done_index   (group_done_index),
    .group_done_coded   (group_done_coded),
    .group_done_cu_size (group_done_cu_size),
    .predictor_room     (predictor_room),
    .levels_idle        (levels_idle),
    .dqp_valid          (dqp_valid),
    .dqp_ready          (dqp_ready),
    .dqp_data           (dqp_data),
    .dqp_qp             (dqp_qp),
    .dqp_coded          (dqp_coded)
  );

  // ------------------------------------------------------------
  // Scan outputs
  // ------------------------------------------------------------

  // chains are stitched after global placement, which rewires these
  assign scan_out = '0;

endmodule
