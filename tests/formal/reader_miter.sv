// ============================================================
// reader_miter.sv
// Coefficient reader against its CU size select mutant
// ============================================================

module reader_miter
  import qrm_coef_pkg::*;
#(
  parameter int CHECK      = 0,
  parameter int WATCH_SIZE = 0,
  parameter int WATCH_BIT  = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [13:0] width,
  input  logic [13:0] height,
  input  logic [1:0]  group_size,
  input  logic        src_hevc,
  input  logic        run,
  input  logic        start,
  input  logic        busy,
  input  logic [1:0]  half_full,
  input  logic [1:0]  slot_ready,
  input  logic [7:0]  slot0_region_x,
  input  logic [7:0]  slot1_region_x,
  input  logic [7:0]  slot0_region_y,
  input  logic [7:0]  slot1_region_y,
  input  logic        slot0_map,
  input  logic        slot1_map,
  input  logic [1:0]  slot0_region_z,
  input  logic [1:0]  slot1_region_z,
  input  logic [5:0]  group_qp,
  input  logic        predictor_room,
  input  logic        group_room,
  input  logic [31:0] map_luma_size,
  input  logic [31:0] map_cb_size,
  input  logic [31:0] map_cr_size,
  input  logic [31:0] map_cu_size,
  input  logic [15:0] map_intra,
  input  logic [15:0] map_dc,
  input  logic [15:0] map_joint,
  input  logic        unit_pop
);

  // CHECK 0 compares the outputs, CHECK 1 adds the registers for the
  // induction, and CHECK 2 covers a group start at which the mutant's stuck
  // bit WATCH_BIT of group is 0 under group size code WATCH_SIZE.
  typedef struct packed {
    logic          map_half;
    logic          group_qp_slot;
    logic [3:0]    group_qp_index;
    logic          group_start;
    logic          group_start_slot;
    logic [3:0]    group_start_index;
    logic          read_a;
    logic          read_b;
    logic          read_half;
    logic [7:0]    read_word;
    unit_info_t    request_info;
    logic [4:0]    request_slot;
    logic [7:0]    request_qpmap_address;
    logic          request_qpmap_map;
    logic [5:0]    request_group_qp;
    logic          region_read;
    logic          region_read_half;
    logic          active_any;
    logic          units_outstanding;
  } reader_out_t;

  reader_out_t out [2];
  logic [31:0] group_cu_size [2];

  reader_reference u_reference (
    .clk, .data_clk (clk), .rst, .scan_en (1'b0), .width, .height, .group_size, .src_hevc,
    .run, .start, .busy, .half_full, .slot_ready, .slot0_region_x, .slot1_region_x,
    .slot0_region_y, .slot1_region_y, .slot0_map, .slot1_map, .slot0_region_z,
    .slot1_region_z, .group_qp, .predictor_room, .group_room,
    .map_half              (out[0].map_half),
    .map_luma_size, .map_cb_size, .map_cr_size, .map_cu_size, .map_intra, .map_dc, .map_joint,
    .group_qp_slot         (out[0].group_qp_slot),
    .group_qp_index        (out[0].group_qp_index),
    .group_start           (out[0].group_start),
    .group_start_slot      (out[0].group_start_slot),
    .group_start_index     (out[0].group_start_index),
    .group_cu_size         (group_cu_size[0]),
    .unit_pop,
    .read_a                (out[0].read_a),
    .read_b                (out[0].read_b),
    .read_half             (out[0].read_half),
    .read_word             (out[0].read_word),
    .request_info          (out[0].request_info),
    .request_slot          (out[0].request_slot),
    .request_qpmap_address (out[0].request_qpmap_address),
    .request_qpmap_map     (out[0].request_qpmap_map),
    .request_group_qp      (out[0].request_group_qp),
    .region_read           (out[0].region_read),
    .region_read_half      (out[0].region_read_half),
    .active_any            (out[0].active_any),
    .units_outstanding     (out[0].units_outstanding)
  );

  reader_mutant u_mutant (
    .clk, .data_clk (clk), .rst, .scan_en (1'b0), .width, .height, .group_size, .src_hevc,
    .run, .start, .busy, .half_full, .slot_ready, .slot0_region_x, .slot1_region_x,
    .slot0_region_y, .slot1_region_y, .slot0_map, .slot1_map, .slot0_region_z,
    .slot1_region_z, .group_qp, .predictor_room, .group_room,
    .map_half              (out[1].map_half),
    .map_luma_size, .map_cb_size, .map_cr_size, .map_cu_size, .map_intra, .map_dc, .map_joint,
    .group_qp_slot         (out[1].group_qp_slot),
    .group_qp_index        (out[1].group_qp_index),
    .group_start           (out[1].group_start),
    .group_start_slot      (out[1].group_start_slot),
    .group_start_index     (out[1].group_start_index),
    .group_cu_size         (group_cu_size[1]),
    .unit_pop,
    .read_a                (out[1].read_a),
    .read_b                (out[1].read_b),
    .read_half             (out[1].read_half),
    .read_word             (out[1].read_word),
    .request_info          (out[1].request_info),
    .request_slot          (out[1].request_slot),
    .request_qpmap_address (out[1].request_qpmap_address),
    .request_qpmap_map     (out[1].request_qpmap_map),
    .request_group_qp      (out[1].request_group_qp),
    .region_read           (out[1].region_read),
    .region_read_half      (out[1].region_read_half),
    .active_any            (out[1].active_any),
    .units_outstanding     (out[1].units_outstanding)
  );

  // ----------------------------------------------------------
  // CU sizes of the region
  // ----------------------------------------------------------

  // Every in-picture 8x8 block of the half being read holds the size of
  // the CU that covers it. A CU of 2^(s+3) luma samples is the aligned
  // square of that size, and lies wholly inside the picture, so every
  // block of its square is in the picture and holds the same size. Block
  // b sits at column {b[2], b[0]} and row {b[3], b[1]}, so the 16x16
  // square of b is the blocks with its b[3:2], and a CU of 32 or 64 covers
  // the region.
  function automatic logic tiled(input logic [31:0] sizes, input logic [15:0] covered);
    tiled = 1'b1;
    for (int b = 0; b < 16; b++) begin
      for (int c = 0; c < 16; c++) begin
        logic [1:0] size;
        logic [3:0] here;
        logic [3:0] there;
        logic       same_square;
        size  = sizes[2*b +: 2];
        here  = 4'(b);
        there = 4'(c);
        case (size)
          2'd0:    same_square = here == there;
          2'd1:    same_square = here[3:2] == there[3:2];
          default: same_square = 1'b1;
        endcase
        if (covered[b] && same_square && !(covered[c] && (sizes[2*c +: 2] == size))) begin
          tiled = 1'b0;
        end
      end
    end
  endfunction

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
    if (u_reference.active) begin
      assume (tiled(map_cu_size, u_reference.in_picture));
    end
  end

  // ----------------------------------------------------------
  // Checks
  // ----------------------------------------------------------

  // The output stage takes group_cu_size only with group_start.
  if (CHECK <= 1) begin : g_ports
    always_comb begin
      if (started) begin
        assert (out[0] == out[1]);
        if (out[0].group_start) begin
          assert (group_cu_size[0] == group_cu_size[1]);
        end
      end
    end
  end

  if (CHECK == 1) begin : g_registers
    always_comb begin
      if (started) begin
        assert (u_reference.active == u_mutant.active);
        assert (u_reference.half == u_mutant.half);
        assert (u_reference.group == u_mutant.group);
        assert (u_reference.component == u_mutant.component);
        assert (u_reference.index == u_mutant.index);
        assert (u_reference.in_picture == u_mutant.in_picture);
        assert (u_reference.issue_valid == u_mutant.issue_valid);
        assert (u_reference.issue_phase == u_mutant.issue_phase);
        assert (u_reference.outstanding == u_mutant.outstanding);
        assert (u_reference.request == u_mutant.request);
      end
    end
  end

  if (CHECK == 2) begin : g_reach
    always_comb begin
      if (started) begin
        cover (out[0].group_start && (group_size == 2'(WATCH_SIZE)) && !u_reference.group[WATCH_BIT]);
      end
    end
  end

endmodule
