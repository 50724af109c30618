// ============================================================
// qrm_coef_pkg.sv
// Unit records of the coefficient path
// ============================================================

package qrm_coef_pkg;

  // one 4x4 unit on its way from the reader to the beat former
  typedef struct packed {
    logic [1:0] comp;
    logic [1:0] tb_size;
    logic [5:0] tb_unit;
    logic [2:0] tb_x;
    logic [2:0] tb_y;
    logic       intra;
    logic       dc;
    logic [3:0] block;
    logic       segment_last;
    logic       group_last;
    logic       region_last;
  } unit_info_t;

  // reads of one unit, held in the reader's issue register
  typedef struct packed {
    unit_info_t info;
    logic       half;
    logic [6:0] unit;
    logic [4:0] slot;
    logic [7:0] qpmap_address;
    logic       qpmap_map;
    logic [5:0] group_qp;
  } unit_request_t;

  // beat fields repeated at the level pins
  typedef struct packed {
    logic [2:0] count;
    logic [9:0] index;
    logic [2:0] tb_x;
    logic [2:0] tb_y;
    logic [1:0] tb_size;
    logic [1:0] comp;
    logic       group_last;
  } level_side_t;

  // beat sideband carried through the requantizer
  typedef struct packed {
    level_side_t level;
    logic [3:0]  block;
    logic [3:0]  next_block;
    logic [2:0]  split;
  } beat_side_t;

  localparam int SIDE_WIDTH = $bits(beat_side_t);

endpackage
