// ============================================================
// qrm_coef_path.sv
// Coefficient buffer, reader, requantizer and level output
// ============================================================

module qrm_coef_path
  import qrm_pkg::*;
  import qrm_coef_pkg::*;
#(
  parameter int N_LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // configuration, of which the row and slice fields serve the QP path only
  // verilator lint_off UNUSEDSIGNAL
  input  picture_config_t        cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   run,
  input  logic                   busy,
  input  logic [TABLE_WIDTH-1:0] cb_table,
  input  logic [TABLE_WIDTH-1:0] cr_table,
  input  logic [TABLE_WIDTH-1:0] joint_table,
  input  logic                   src_weight_write,
  input  logic [7:0]             src_weight_address,
  input  logic [63:0]            src_weight_data,
  input  logic [1:0]             recip_write,
  input  logic [7:0]             recip_address,
  input  logic [63:0]            recip_data,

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

  // QP path
  input  logic [1:0]             slot_ready,
  input  logic [7:0]             slot0_region_x,
  input  logic [7:0]             slot1_region_x,
  input  logic [7:0]             slot0_region_y,
  input  logic [7:0]             slot1_region_y,
  input  logic                   slot0_map,
  input  logic                   slot1_map,
  input  logic [1:0]             slot0_region_z,
  input  logic [1:0]             slot1_region_z,
  input  logic [5:0]             group_qp,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]            qpmap_read_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   predictor_room,
  output logic                   slot_release,
  output logic                   group_qp_slot,
  output logic [3:0]             group_qp_index,
  output logic                   qpmap_read,
  output logic                   qpmap_read_map,
  output logic [7:0]             qpmap_read_address,
  output logic                   group_done_valid,
  output logic                   group_done_slot,
  output logic [3:0]             group_done_index,
  output logic [15:0]            group_done_coded,
  output logic [31:0]            group_done_cu_size,
  output logic                   levels_idle
);

  localparam int N = N_LANES;

  // ------------------------------------------------------------
  // Picture start and root clock gates
  // ------------------------------------------------------------

  logic run_seen;
  logic start;
  logic data_clk;
  logic fetch_clk;
  logic writer_busy;
  logic fetch_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_seen <= 1'b0;
    end else begin
      run_seen <= run;
    end
  end

  assign start = run & ~run_seen;

  qrm_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (run | ~levels_idle | writer_busy),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  qrm_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (fetch_busy),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  // ------------------------------------------------------------
  // Coefficient writer and TB map
  // ------------------------------------------------------------

  logic [1:0]  half_full;
  logic        region_read;
  logic        region_read_half;
  logic        write_half;
  logic        even_write;
  logic [7:0]  even_address;
  logic [63:0] even_data;
  logic        odd_write;
  logic [7:0]  odd_address;
  logic [63:0] odd_data;

  logic        map_write;
  logic        map_write_half;
  logic [15:0] map_blocks;
  logic        map_luma;
  logic        map_cb;
  logic        map_cr;
  logic [1:0]  map_size;
  logic [1:0]  map_cu_size;
  logic        map_intra;
  logic        map_dc;
  logic        map_joint;
  logic        map_read_half;
  logic [31:0] map_luma_size;
  logic [31:0] map_cb_size;
  logic [31:0] map_cr_size;
  logic [31:0] map_cu_size_read;
  logic [15:0] map_intra_read;
  logic [15:0] map_dc_read;
  logic [15:0] map_joint_read;
  logic        last_region;

  // regions taken at the port
  qrm_region_sequencer u_regions (
    .clk             (data_clk),
    .rst             (rst),
    .cfg             (cfg),
    .restart         (start),
    .advance         (coef_valid & coef_ready & coef_last),
    .region_x        (),
    .region_y        (),
    .region_z        (),
    .region_map      (),
    .last_column     (),
    .last_row        (),
    .last_in_ctb     (),
    .last_in_picture (last_region)
  );

  qrm_coef_writer #(
    .N_LANES (N)
  ) u_writer (
    .clk              (clk),
    .data_clk         (data_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .run              (run),
    .start            (start),
    .last_region      (last_region),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready),
    .coef_data        (coef_data),
    .coef_count       (coef_count),
    .coef_index       (coef_index),
    .coef_tb_x        (coef_tb_x),
    .coef_tb_y        (coef_tb_y),
    .coef_tb_size     (coef_tb_size),
    .coef_cu_size     (coef_cu_size),
    .coef_comp        (coef_comp),
    .coef_intra       (coef_intra),
    .coef_kind        (coef_kind),
    .coef_last        (coef_last),
    .region_read      (region_read),
    .region_read_half (region_read_half),
    .half_full        (half_full),
    .busy             (writer_busy),
    .write_half       (write_half),
    .even_write       (even_write),
    .even_address     (even_address),
    .even_data        (even_data),
    .odd_write        (odd_write),
    .odd_address      (odd_address),
    .odd_data         (odd_data),
    .map_write        (map_write),
    .map_half         (map_write_half),
    .map_blocks       (map_blocks),
    .map_luma         (map_luma),
    .map_cb           (map_cb),
    .map_cr           (map_cr),
    .map_size         (map_size),
    .map_cu_size      (map_cu_size),
    .map_intra        (map_intra),
    .map_dc           (map_dc),
    .map_joint        (map_joint)
  );

  qrm_tb_map u_tb_map (
    .data_clk      (data_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write         (map_write),
    .write_half    (map_write_half),
    .write_blocks  (map_blocks),
    .write_luma    (map_luma),
    .write_cb      (map_cb),
    .write_cr      (map_cr),
    .write_size    (map_size),
    .write_cu_size (map_cu_size),
    .write_intra   (map_intra),
    .write_dc      (map_dc),
    .write_joint   (map_joint),
    .read_half     (map_read_half),
    .read_luma_size (map_luma_size),
    .read_cb_size   (map_cb_size),
    .read_cr_size   (map_cr_size),
    .read_cu_size   (map_cu_size_read),
    .read_intra     (map_intra_read),
    .read_dc        (map_dc_read),
    .read_joint     (map_joint_read)
  );

  // ------------------------------------------------------------
  // Coefficient reader
  // ------------------------------------------------------------

  logic          group_room;
  logic          group_start;
  logic          group_start_slot;
  logic [3:0]    group_start_index;
  logic [31:0]   group_start_cu_size;
  logic          unit_pop;
  logic          read_a;
  logic          read_b;
  logic          read_half;
  logic [7:0]    read_word;
  unit_info_t    request_info;
  logic [4:0]    request_slot;
  logic [7:0]    request_qpmap_address;
  logic          request_qpmap_map;
  logic [5:0]    request_group_qp;
  logic          reader_active;
  logic          units_outstanding;

  // A unit refilled after a pop is usable five cycles after the pop, and a
  // beat that straddles needs the next unit by then. Two units last at least
  // five cycles at six lanes, so the queue holds three, and the reader's
  // credits must equal the queue's entries.
  qrm_coef_reader #(
    .UNITS (3)
  ) u_reader (
    .clk               (clk),
    .data_clk          (data_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .width             (cfg.width),
    .height            (cfg.height),
    .group_size        (cfg.group_size),
    .src_hevc          (cfg.src_hevc),
    .run               (run),
    .start             (start),
    .busy              (busy),
    .half_full         (half_full),
    .slot_ready        (slot_ready),
    .slot0_region_x    (slot0_region_x),
    .slot1_region_x    (slot1_region_x),
    .slot0_region_y    (slot0_region_y),
    .slot1_region_y    (slot1_region_y),
    .slot0_map         (slot0_map),
    .slot1_map         (slot1_map),
    .slot0_region_z    (slot0_region_z),
    .slot1_region_z    (slot1_region_z),
    .group_qp          (group_qp),
    .predictor_room    (predictor_room),
    .group_room        (group_room),
    .map_half          (map_read_half),
    .map_luma_size     (map_luma_size),
    .map_cb_size       (map_cb_size),
    .map_cr_size       (map_cr_size),
    .map_cu_size       (map_cu_size_read),
    .map_intra         (map_intra_read),
    .map_dc            (map_dc_read),
    .map_joint         (map_joint_read),
    .group_qp_slot     (group_qp_slot),
    .group_qp_index    (group_qp_index),
    .group_start       (group_start),
    .group_start_slot  (group_start_slot),
    .group_start_index (group_start_index),
    .group_cu_size     (group_start_cu_size),
    .unit_pop          (unit_pop),
    .read_a            (read_a),
    .read_b            (read_b),
    .read_half         (read_half),
    .read_word         (read_word),
    .request_info          (request_info),
    .request_slot          (request_slot),
    .request_qpmap_address (request_qpmap_address),
    .request_qpmap_map     (request_qpmap_map),
    .request_group_qp      (request_group_qp),
    .region_read       (region_read),
    .region_read_half  (region_read_half),
    .active_any        (reader_active),
    .units_outstanding (units_outstanding)
  );

  // ------------------------------------------------------------
  // Coefficient banks
  // ------------------------------------------------------------

  // the writer and the reader always work on opposite halves
  logic [63:0] bank_data [4];
  logic        rows_half;
  logic        bank_write [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       read_here;
    logic [7:0] address;
    assign bank_write[b] = (write_half == b[1]) & (b[0] ? odd_write : even_write);
    assign read_here     = (read_a | read_b) & (read_half == b[1]);
    assign address       = bank_write[b] ? (b[0] ? odd_address : even_address) : read_word;

    qrm_sram_256x64 u_coef (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_write[b] | read_here),
      .write      (bank_write[b]),
      .address    (address),
      .write_data (b[0] ? odd_data : even_data),
      .read_data  (bank_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_half <= 1'b0;
    end else if (read_a | read_b) begin
      rows_half <= read_half;
    end
  end

  // ------------------------------------------------------------
  // Weight fetch
  // ------------------------------------------------------------

  logic         weight_read;
  logic [7:0]   weight_address;
  logic [63:0]  weight_data;
  logic [1:0]   recip_read;
  logic [7:0]   recip0_address;
  logic [7:0]   recip1_address;
  logic [63:0]  recip0_data;
  logic [63:0]  recip1_data;
  logic         rows_low_write;
  logic         rows_high_write;
  logic [5:0]   mapper_qp;
  logic [1:0]   mapper_comp;
  logic [6:0]   mapper_qt;
  logic         unit_write;
  unit_info_t   unit_info;
  logic [127:0] unit_weights;
  logic [255:0] unit_recips;
  logic [5:0]   unit_qs;
  logic [6:0]   unit_qt;

  qrm_weight_fetch u_weight_fetch (
    .clk                (clk),
    .fetch_clk          (fetch_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .read_a             (read_a),
    .read_b             (read_b),
    .request_info          (request_info),
    .request_slot          (request_slot),
    .request_qpmap_address (request_qpmap_address),
    .request_qpmap_map     (request_qpmap_map),
    .request_group_qp      (request_group_qp),
    .weight_read        (weight_read),
    .weight_address     (weight_address),
    .weight_data        (weight_data),
    .recip_read         (recip_read),
    .recip0_address     (recip0_address),
    .recip1_address     (recip1_address),
    .recip0_data        (recip0_data),
    .recip1_data        (recip1_data),
    .qpmap_read         (qpmap_read),
    .qpmap_read_map     (qpmap_read_map),
    .qpmap_read_address (qpmap_read_address),
    .qpmap_read_data    (qpmap_read_data[17:0]),
    .rows_low_write     (rows_low_write),
    .rows_high_write    (rows_high_write),
    .mapper_qp          (mapper_qp),
    .mapper_comp        (mapper_comp),
    .mapper_qt          (mapper_qt),
    .unit_write         (unit_write),
    .unit_info          (unit_info),
    .unit_weights       (unit_weights),
    .unit_recips        (unit_recips),
    .unit_qs            (unit_qs),
    .unit_qt            (unit_qt),
    .busy               (fetch_busy)
  );

  qrm_chroma_mapper u_chroma_mapper (
    .clk          (fetch_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .tgt_vvc      (cfg.tgt_vvc),
    .cb_offset    (cfg.cb_offset),
    .cr_offset    (cfg.cr_offset),
    .joint_offset (cfg.joint_offset),
    .cb_table     (cb_table),
    .cr_table     (cr_table),
    .joint_table  (joint_table),
    .index_load   (read_a),
    .request_qp   (request_group_qp),
    .entry_load   (read_b),
    .target_load  (rows_high_write),
    .group_qp     (mapper_qp),
    .comp         (mapper_comp),
    .target_qp    (mapper_qt)
  );

  // configuration writes come only while the reader is idle
  qrm_sram_256x64 u_src_weight (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (src_weight_write | weight_read),
    .write      (src_weight_write),
    .address    (src_weight_write ? src_weight_address : weight_address),
    .write_data (src_weight_data),
    .read_data  (weight_data)
  );

  qrm_sram_256x64 u_recip0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (recip_write[0] | recip_read[0]),
    .write      (recip_write[0]),
    .address    (recip_write[0] ? recip_address : recip0_address),
    .write_data (recip_data),
    .read_data  (recip0_data)
  );

  qrm_sram_256x64 u_recip1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (recip_write[1] | recip_read[1]),
    .write      (recip_write[1]),
    .address    (recip_write[1] ? recip_address : recip1_address),
    .write_data (recip_data),
    .read_data  (recip1_data)
  );

  // ------------------------------------------------------------
  // Unit queue and beat former
  // ------------------------------------------------------------

  logic         head_valid;
  unit_info_t   head_info;
  logic [255:0] head_coefs;
  logic [127:0] head_weights;
  logic [255:0] head_recips;
  logic [5:0]   head_qs;
  logic [6:0]   head_qt;
  logic         next_valid;
  logic [3:0]   next_block;
  logic [255:0] next_coefs;
  logic [127:0] next_weights;
  logic [255:0] next_recips;
  logic         queue_empty;

  qrm_unit_queue #(
    .UNITS (3)
  ) u_queue (
    .clk             (clk),
    .data_clk        (data_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rows_low_write  (rows_low_write),
    .rows_low_data   (rows_half ? {bank_data[3], bank_data[2]} : {bank_data[1], bank_data[0]}),
    .rows_high_write (rows_high_write),
    .rows_high_data  (rows_half ? {bank_data[3], bank_data[2]} : {bank_data[1], bank_data[0]}),
    .unit_write      (unit_write),
    .unit_info       (unit_info),
    .unit_weights    (unit_weights),
    .unit_recips     (unit_recips),
    .unit_qs         (unit_qs),
    .unit_qt         (unit_qt),
    .pop             (unit_pop),
    .head_valid      (head_valid),
    .head_info       (head_info),
    .head_coefs      (head_coefs),
    .head_weights    (head_weights),
    .head_recips     (head_recips),
    .head_qs         (head_qs),
    .head_qt         (head_qt),
    .next_valid      (next_valid),
    .next_block      (next_block),
    .next_coefs      (next_coefs),
    .next_weights    (next_weights),
    .next_recips     (next_recips),
    .empty           (queue_empty)
  );

  logic            advance;
  logic            region_sent;
  logic            beat_valid;
  logic [N-1:0]    beat_active;
  logic [16*N-1:0] beat_coefs;
  logic [8*N-1:0]  beat_weights;
  logic [16*N-1:0] beat_recips;
  logic [4*N-1:0]  beat_positions;
  logic [2:0]      beat_count;
  logic [9:0]      beat_index;
  logic            beat_group_last;
  logic [2:0]      beat_split;
  beat_side_t      beat_side;

  qrm_beat_former #(
    .N_LANES (N)
  ) u_beat_former (
    .clk             (clk),
    .rst             (rst),
    .advance         (advance),
    .head_valid        (head_valid),
    .head_tb_unit      (head_info.tb_unit),
    .head_segment_last (head_info.segment_last),
    .head_group_last   (head_info.group_last),
    .head_region_last  (head_info.region_last),
    .head_coefs      (head_coefs),
    .head_weights    (head_weights),
    .head_recips     (head_recips),
    .next_valid      (next_valid),
    .next_coefs      (next_coefs),
    .next_weights    (next_weights),
    .next_recips     (next_recips),
    .pop             (unit_pop),
    .region_sent     (region_sent),
    .beat_valid      (beat_valid),
    .beat_active     (beat_active),
    .beat_coefs      (beat_coefs),
    .beat_weights    (beat_weights),
    .beat_recips     (beat_recips),
    .beat_positions  (beat_positions),
    .beat_count      (beat_count),
    .beat_index      (beat_index),
    .beat_group_last (beat_group_last),
    .beat_split      (beat_split)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_release <= 1'b0;
    end else begin
      slot_release <= region_sent;
    end
  end

  // ------------------------------------------------------------
  // Group parameters and requantizer
  // ------------------------------------------------------------

  logic [3*N-1:0]  lane_class;
  logic [N-1:0]    lane_dc;
  logic            src_hevc;
  logic            chroma;
  logic [1:0]      tb_size;
  logic            intra;
  logic [5:0]      source_qp;
  logic [6:0]      target_qp;
  logic            out_valid;
  logic [N-1:0]    out_active;
  logic [16*N-1:0] out_level;
  logic [SIDE_WIDTH-1:0] out_side;

  qrm_group_params #(
    .N_LANES (N)
  ) u_group_params (
    .source_hevc (cfg.src_hevc),
    .dc_unit     (head_info.dc),
    .comp        (head_info.comp),
    .size        (head_info.tb_size),
    .intra_unit  (head_info.intra),
    .qs         (head_qs),
    .qt         (head_qt),
    .positions  (beat_positions),
    .lane_class (lane_class),
    .lane_dc    (lane_dc),
    .src_hevc   (src_hevc),
    .chroma     (chroma),
    .tb_size    (tb_size),
    .intra      (intra),
    .source_qp  (source_qp),
    .target_qp  (target_qp)
  );

  always_comb begin
    beat_side                  = '0;
    beat_side.level.count      = beat_count;
    beat_side.level.index      = beat_index;
    beat_side.level.tb_x       = head_info.tb_x;
    beat_side.level.tb_y       = head_info.tb_y;
    beat_side.level.tb_size    = head_info.tb_size;
    beat_side.level.comp       = head_info.comp;
    beat_side.level.group_last = beat_group_last;
    beat_side.block            = head_info.block;
    beat_side.next_block       = next_block;
    beat_side.split            = beat_split;
  end

  qrm_requant #(
    .N_LANES    (N),
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_requant (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .advance     (advance),
    .in_valid    (beat_valid),
    .in_active   (beat_active),
    .in_coef     (beat_coefs),
    .in_weight   (beat_weights),
    .in_recip    (beat_recips),
    .in_class    (lane_class),
    .in_dc       (lane_dc),
    .in_src_hevc (src_hevc),
    .in_chroma   (chroma),
    .in_tb_size  (tb_size),
    .in_intra    (intra),
    .in_qs       (source_qp),
    .in_qt       (target_qp),
    .in_side     (beat_side),
    .out_valid   (out_valid),
    .out_active  (out_active),
    .out_level   (out_level),
    .out_side    (out_side)
  );

  // ------------------------------------------------------------
  // Output stage
  // ------------------------------------------------------------

  logic output_empty;

  qrm_output_stage #(
    .N_LANES (N)
  ) u_output (
    .clk                 (clk),
    .data_clk            (data_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .group_size          (cfg.group_size),
    .advance             (advance),
    .in_valid            (beat_valid),
    .out_valid           (out_valid),
    .out_active          (out_active),
    .out_level           (out_level),
    .out_side            (out_side),
    .level_valid         (level_valid),
    .level_ready         (level_ready),
    .level_data          (level_data),
    .level_count         (level_count),
    .level_index         (level_index),
    .level_tb_x          (level_tb_x),
    .level_tb_y          (level_tb_y),
    .level_tb_size       (level_tb_size),
    .level_comp          (level_comp),
    .level_last          (level_last),
    .group_start         (group_start),
    .group_start_slot    (group_start_slot),
    .group_start_index   (group_start_index),
    .group_start_cu_size (group_start_cu_size),
    .group_room          (group_room),
    .group_done_valid    (group_done_valid),
    .group_done_slot     (group_done_slot),
    .group_done_index    (group_done_index),
    .group_done_coded    (group_done_coded),
    .group_done_cu_size  (group_done_cu_size),
    .empty               (output_empty)
  );

  assign levels_idle = ~reader_active & ~units_outstanding & ~fetch_busy & queue_empty &
                       output_empty & (half_full == 2'b00);

endmodule
