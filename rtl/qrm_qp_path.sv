// ============================================================
// qrm_qp_path.sv
// QP maps, group mapper and predictor
// ============================================================

module qrm_qp_path
  import qrm_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // configuration
  input  picture_config_t cfg,
  input  logic            run,
  output logic            picture_done,

  // QP-map stream in
  input  logic            qpmap_valid,
  output logic            qpmap_ready,
  input  logic [31:0]     qpmap_data,
  input  logic [7:0]      qpmap_unit,

  // slots
  output logic [1:0]      slot_ready,
  output logic [7:0]      slot0_region_x,
  output logic [7:0]      slot1_region_x,
  output logic [7:0]      slot0_region_y,
  output logic [7:0]      slot1_region_y,
  output logic            slot0_map,
  output logic            slot1_map,
  output logic [1:0]      slot0_region_z,
  output logic [1:0]      slot1_region_z,
  input  logic            slot_release,
  input  logic            group_qp_slot,
  input  logic [3:0]      group_qp_index,
  output logic [5:0]      group_qp,

  // QP-map reads
  input  logic            qpmap_read,
  input  logic            qpmap_read_map,
  input  logic [7:0]      qpmap_read_address,
  output logic [31:0]     qpmap_read_data,

  // group records
  input  logic            group_done_valid,
  input  logic            group_done_slot,
  input  logic [3:0]      group_done_index,
  input  logic [15:0]     group_done_coded,
  input  logic [31:0]     group_done_cu_size,
  output logic            predictor_room,
  input  logic            levels_idle,

  // delta QP stream out
  output logic            dqp_valid,
  input  logic            dqp_ready,
  output logic [6:0]      dqp_data,
  output logic [6:0]      dqp_qp,
  output logic            dqp_coded
);

  // ------------------------------------------------------------
  // Picture start and clock gates
  // ------------------------------------------------------------

  logic mapper_clk;
  logic predictor_clk;
  logic run_held;
  logic start;
  logic predictor_active;

  assign start = run & ~run_held;

  // run_held must see run fall, so the mapper gate stays open one cycle longer
  qrm_clock_gate u_mapper_gate (
    .clk       (clk),
    .enable    (run | run_held),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (mapper_clk)
  );

  qrm_clock_gate u_predictor_gate (
    .clk       (clk),
    .enable    (start | group_done_valid | predictor_active),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (predictor_clk)
  );

  always_ff @(posedge mapper_clk) begin
    if (rst) begin
      run_held <= 1'b0;
    end else begin
      run_held <= run;
    end
  end

  // ------------------------------------------------------------
  // Map writer and SRAMs
  // ------------------------------------------------------------

  logic        accepting;
  logic        word_allowed;
  logic        write_map;
  logic        word_write;
  logic [7:0]  word_unit;
  logic [5:0]  word_qp;
  logic [1:0]  map_enable;
  logic [1:0]  map_write;
  logic [7:0]  map0_address;
  logic [7:0]  map1_address;
  logic [31:0] map_write_data;
  logic [31:0] map0_read_data;
  logic [31:0] map1_read_data;
  logic        read_map_held;

  qrm_qpmap_writer u_writer (
    .clk                (mapper_clk),
    .rst                (rst),
    .cfg                (cfg),
    .start              (start),
    .accepting          (accepting),
    .qpmap_valid        (qpmap_valid),
    .qpmap_ready        (qpmap_ready),
    .qpmap_data         (qpmap_data[17:0]),
    .qpmap_unit         (qpmap_unit),
    .qpmap_read         (qpmap_read),
    .qpmap_read_map     (qpmap_read_map),
    .qpmap_read_address (qpmap_read_address),
    .word_allowed       (word_allowed),
    .write_map          (write_map),
    .word_write         (word_write),
    .word_unit          (word_unit),
    .word_qp            (word_qp),
    .map_enable         (map_enable),
    .map_write          (map_write),
    .map0_address       (map0_address),
    .map1_address       (map1_address),
    .map_write_data     (map_write_data)
  );

  // The maps take clk with the mapper gate's enable folded into their own,
  // so that each macro sits behind one gate, as sign-off compares gates
  // one by one. They see the edges that mapper_clk and their enables pass.
  logic mapper_enable;

  assign mapper_enable = run | run_held | rst;

  qrm_sram_256x32 u_qpmap0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (map_enable[0] & mapper_enable),
    .write      (map_write[0]),
    .address    (map0_address),
    .write_data (map_write_data),
    .read_data  (map0_read_data)
  );

  qrm_sram_256x32 u_qpmap1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (map_enable[1] & mapper_enable),
    .write      (map_write[1]),
    .address    (map1_address),
    .write_data (map_write_data),
    .read_data  (map1_read_data)
  );

  always_ff @(posedge mapper_clk) begin
    if (qpmap_read) begin
      read_map_held <= qpmap_read_map;
    end
  end

  assign qpmap_read_data = read_map_held ? map1_read_data : map0_read_data;

  // ------------------------------------------------------------
  // Group mapper
  // ------------------------------------------------------------

  logic [5:0] record_qp;
  logic [7:0] record_region_x;
  logic [7:0] record_region_y;
  logic       record_picture_last;
  logic       picture_released;

  qrm_group_mapper u_mapper (
    .clk                 (mapper_clk),
    .rst                 (rst),
    .cfg                 (cfg),
    .run                 (run),
    .start               (start),
    .word_write          (word_write),
    .word_unit           (word_unit),
    .word_qp             (word_qp),
    .word_allowed        (word_allowed),
    .write_map           (write_map),
    .accepting           (accepting),
    .slot_ready          (slot_ready),
    .slot0_region_x      (slot0_region_x),
    .slot1_region_x      (slot1_region_x),
    .slot0_region_y      (slot0_region_y),
    .slot1_region_y      (slot1_region_y),
    .slot0_map           (slot0_map),
    .slot1_map           (slot1_map),
    .slot0_region_z      (slot0_region_z),
    .slot1_region_z      (slot1_region_z),
    .slot_release        (slot_release),
    .group_qp_slot       (group_qp_slot),
    .group_qp_index      (group_qp_index),
    .group_qp            (group_qp),
    .group_done_valid    (group_done_valid),
    .group_done_slot     (group_done_slot),
    .group_done_index    (group_done_index),
    .record_qp           (record_qp),
    .record_region_x     (record_region_x),
    .record_region_y     (record_region_y),
    .record_picture_last (record_picture_last),
    .picture_released    (picture_released)
  );

  // ------------------------------------------------------------
  // Predictor
  // ------------------------------------------------------------

  logic predictor_finished;

  qrm_predictor u_predictor (
    .clk                 (predictor_clk),
    .rst                 (rst),
    .cfg                 (cfg),
    .start               (start),
    .group_done_valid    (group_done_valid),
    .group_done_index    (group_done_index),
    .group_done_coded    (group_done_coded),
    .group_done_cu_size  (group_done_cu_size),
    .record_qp           (record_qp),
    .record_region_x     (record_region_x),
    .record_region_y     (record_region_y),
    .record_picture_last (record_picture_last),
    .predictor_room      (predictor_room),
    .active              (predictor_active),
    .dqp_valid           (dqp_valid),
    .dqp_ready           (dqp_ready),
    .dqp_data            (dqp_data),
    .dqp_qp              (dqp_qp),
    .dqp_coded           (dqp_coded),
    .finished            (predictor_finished)
  );

  // ------------------------------------------------------------
  // Picture done
  // ------------------------------------------------------------

  logic done_sent;
  logic done_now;

  assign done_now = run & ~start & ~done_sent & picture_released & predictor_finished & levels_idle;

  always_ff @(posedge mapper_clk) begin
    if (rst | start) begin
      done_sent    <= 1'b0;
      picture_done <= 1'b0;
    end else begin
      done_sent    <= done_sent | done_now;
      picture_done <= done_now;
    end
  end

endmodule
