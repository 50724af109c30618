// ============================================================
// qrm_pkg.sv
// Shared types and constants of Rivoli-QRM
// ============================================================

package qrm_pkg;

  // picture registers
  typedef struct packed {
    logic [13:0] width;
    logic [13:0] height;
    logic        src_hevc;
    logic        tgt_vvc;
    logic [1:0]  group_size;
    logic        ctb64;
    logic        row_reset;
    logic [6:0]  slice_qp;
    logic [4:0]  cb_offset;
    logic [4:0]  cr_offset;
    logic [4:0]  joint_offset;
  } picture_config_t;

  localparam int TABLE_ENTRIES = 76;
  localparam int TABLE_WIDTH   = TABLE_ENTRIES * 7;

endpackage
