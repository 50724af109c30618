// ============================================================
// predictor_miter.sv
// Predictor against a mutated copy under the record order
// ============================================================

module predictor_miter
  import qrm_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  picture_config_t cfg,
  input  logic            start,
  input  logic            group_done_valid,
  input  logic [3:0]      group_done_index,
  input  logic [15:0]     group_done_coded,
  input  logic [31:0]     group_done_cu_size,
  input  logic [5:0]      record_qp,
  input  logic [7:0]      record_region_x,
  input  logic [7:0]      record_region_y,
  input  logic            record_picture_last,
  input  logic            dqp_ready
);

  // ----------------------------------------------------------
  // Both copies on the same inputs
  // ----------------------------------------------------------

  logic       room [2];
  logic       active [2];
  logic       dqp_valid [2];
  logic [6:0] dqp_data [2];
  logic [6:0] dqp_qp [2];
  logic       dqp_coded [2];
  logic       finished [2];
  logic [2:0] count [2];

  predictor_reference u_reference (
    .clk, .rst, .cfg, .start, .group_done_valid, .group_done_index, .group_done_coded,
    .group_done_cu_size, .record_qp, .record_region_x, .record_region_y, .record_picture_last,
    .predictor_room (room[0]),
    .active         (active[0]),
    .dqp_valid      (dqp_valid[0]),
    .dqp_ready,
    .dqp_data       (dqp_data[0]),
    .dqp_qp         (dqp_qp[0]),
    .dqp_coded      (dqp_coded[0]),
    .finished       (finished[0]),
    .probe_count    (count[0])
  );

  predictor_mutant u_mutant (
    .clk, .rst, .cfg, .start, .group_done_valid, .group_done_index, .group_done_coded,
    .group_done_cu_size, .record_qp, .record_region_x, .record_region_y, .record_picture_last,
    .predictor_room (room[1]),
    .active         (active[1]),
    .dqp_valid      (dqp_valid[1]),
    .dqp_ready,
    .dqp_data       (dqp_data[1]),
    .dqp_qp         (dqp_qp[1]),
    .dqp_coded      (dqp_coded[1]),
    .finished       (finished[1]),
    .probe_count    (count[1])
  );

  // ----------------------------------------------------------
  // Position of an arriving record
  // ----------------------------------------------------------

  logic [1:0] group_column;
  logic [1:0] group_row;
  logic [2:0] block_column;
  logic [2:0] block_row;
  logic [2:0] left_column;
  logic [2:0] above_row;
  logic [5:0] entry;
  logic [5:0] left_entry;
  logic [5:0] above_entry;
  logic [7:0] ctb_x;
  logic [7:0] ctb_y;

  always_comb begin
    case (cfg.group_size)
      2'd0: begin
        group_column = {group_done_index[2], group_done_index[0]};
        group_row    = {group_done_index[3], group_done_index[1]};
      end
      2'd1: begin
        group_column = {group_done_index[0], 1'b0};
        group_row    = {group_done_index[1], 1'b0};
      end
      default: begin
        group_column = 2'd0;
        group_row    = 2'd0;
      end
    endcase
  end

  assign block_column = {cfg.ctb64 & record_region_x[0], group_column};
  assign block_row    = {cfg.ctb64 & record_region_y[0], group_row};
  assign left_column  = block_column - 3'd1;
  assign above_row    = block_row - 3'd1;
  assign entry        = {block_row[2], block_column[2], block_row[1], block_column[1], block_row[0], block_column[0]};
  assign left_entry   = {block_row[2], left_column[2], block_row[1], left_column[1], block_row[0], left_column[0]};
  assign above_entry  = {above_row[2], block_column[2], above_row[1], block_column[1], above_row[0], block_column[0]};
  assign ctb_x        = cfg.ctb64 ? {1'b0, record_region_x[7:1]} : record_region_x;
  assign ctb_y        = cfg.ctb64 ? {1'b0, record_region_y[7:1]} : record_region_y;

  // 8 x 8 blocks of the group, and of the CU when it is larger
  logic [1:0]  cu_size;
  logic        large_cu;
  logic [5:0]  group_keep;
  logic [5:0]  cu_keep;
  logic [63:0] group_blocks;
  logic [63:0] cu_blocks;
  logic [5:0]  cu_base;
  logic        cu_last;

  assign cu_size  = group_done_cu_size[1:0];
  assign large_cu = cu_size > cfg.group_size;

  always_comb begin
    case (cfg.group_size)
      2'd0:    group_keep = 6'b111111;
      2'd1:    group_keep = 6'b111100;
      default: group_keep = 6'b110000;
    endcase
    case (cu_size)
      2'd0:    cu_keep = 6'b111111;
      2'd1:    cu_keep = 6'b111100;
      2'd2:    cu_keep = 6'b110000;
      default: cu_keep = 6'b000000;
    endcase
    for (int e = 0; e < 64; e++) begin
      group_blocks[e] = ((6'(e) ^ entry) & group_keep) == 6'd0;
      cu_blocks[e]    = ((6'(e) ^ entry) & cu_keep) == 6'd0;
    end
  end

  assign cu_base = entry & cu_keep;
  assign cu_last = (entry | ~group_keep | cu_keep) == 6'b111111;

  // ----------------------------------------------------------
  // Record order of the coefficient path
  // ----------------------------------------------------------

  logic            started;
  logic            running;
  picture_config_t cfg_held;
  logic            ctb_known;
  logic [7:0]      ctb_x_held;
  logic [7:0]      ctb_y_held;
  logic [63:0]     covered;
  logic [63:0]     covered_now;
  logic            same_ctb;
  logic            cu_open;
  logic [5:0]      cu_open_base;
  logic [1:0]      cu_open_size;

  assign same_ctb    = ctb_known & (ctb_x == ctb_x_held) & (ctb_y == ctb_y_held);
  assign covered_now = same_ctb ? covered : 64'd0;

  always_ff @(posedge clk) begin
    started  <= 1'b1;
    cfg_held <= cfg;
    if (rst) begin
      running   <= 1'b0;
      ctb_known <= 1'b0;
      cu_open   <= 1'b0;
    end else if (start) begin
      running   <= 1'b1;
      ctb_known <= 1'b0;
      cu_open   <= 1'b0;
    end else if (group_done_valid) begin
      ctb_known  <= 1'b1;
      ctb_x_held <= ctb_x;
      ctb_y_held <= ctb_y;
      covered    <= covered_now | group_blocks;
      if (cu_open) begin
        cu_open <= ~cu_last;
      end else if (large_cu) begin
        cu_open      <= 1'b1;
        cu_open_base <= cu_base;
        cu_open_size <= cu_size;
      end
    end
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end

    // the picture registers change only between pictures
    if (started && !rst && !start) begin
      assume (cfg == cfg_held);
    end

    // records come only while a picture runs, never into a full queue
    if (group_done_valid) begin
      assume (running && !rst && !start);
      assume (count[0] <= 3'd3);
      assume (cu_size <= (cfg.ctb64 ? 2'd3 : 2'd2));
    end

    // Groups come in z-order of the CTB, each once, after the groups to
    // their left and above, and the groups of a large CU come together.
    if (group_done_valid && running) begin
      assume ((covered_now & group_blocks) == 64'd0);
      if (block_column != 3'd0) begin
        assume (covered_now[left_entry]);
      end
      if (block_row != 3'd0) begin
        assume (covered_now[above_entry]);
      end
      if (cu_open) begin
        assume (same_ctb && large_cu && cu_size == cu_open_size && cu_base == cu_open_base);
      end else if (large_cu) begin
        assume (entry == cu_base);
      end
    end
  end

  // ----------------------------------------------------------
  // Every output in every cycle
  // ----------------------------------------------------------

  always_comb begin
    if (started) begin
      assert (room[0] == room[1]);
      assert (active[0] == active[1]);
      assert (dqp_valid[0] == dqp_valid[1]);
      assert (dqp_data[0] == dqp_data[1]);
      assert (dqp_qp[0] == dqp_qp[1]);
      assert (dqp_coded[0] == dqp_coded[1]);
      assert (finished[0] == finished[1]);
    end
  end

endmodule
