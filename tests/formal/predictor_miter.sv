// ============================================================
// predictor_miter.sv
// Predictor against a mutated copy under the record order
// ============================================================

module predictor_miter
  import qrm_pkg::*;
#(
  parameter int CHECK = 0,
  parameter int WATCH = -1,
  parameter int HELD  = 0
)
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

  // CHECK 0 compares the ports, CHECK 1 proves the map lemma on the
  // reference alone, CHECK 2 compares the ports by induction with the
  // lemma assumed, and CHECK 3 covers the mutant's own difference. WATCH is
  // the one map entry that the mutant may write differently, and HELD marks
  // the mutant of the left_held load.
  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] READ    = 2'd1;
  localparam logic [1:0] PREDICT = 2'd2;
  localparam logic [1:0] EMIT    = 2'd3;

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
    .finished       (finished[0])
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
    .finished       (finished[1])
  );

  // ----------------------------------------------------------
  // Record as the predictor takes it
  // ----------------------------------------------------------

  // The order rules are applied to the head record when the predictor
  // reads it, not when it arrives. The record queue is first in, first out
  // and is cleared by START, so both see the same sequence, and the
  // predictor's own state then needs no link to records still queued.
  logic       taken;
  logic [3:0] taken_index;
  logic [1:0] taken_cu_size;
  logic [7:0] taken_region_x;
  logic [7:0] taken_region_y;

  assign taken          = (u_reference.state == READ) && !rst && !start;
  assign taken_index    = u_reference.work.index;
  assign taken_cu_size  = u_reference.work.cu_size;
  assign taken_region_x = u_reference.work.region_x;
  assign taken_region_y = u_reference.work.region_y;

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
        group_column = {taken_index[2], taken_index[0]};
        group_row    = {taken_index[3], taken_index[1]};
      end
      2'd1: begin
        group_column = {taken_index[0], 1'b0};
        group_row    = {taken_index[1], 1'b0};
      end
      default: begin
        group_column = 2'd0;
        group_row    = 2'd0;
      end
    endcase
  end

  assign block_column = {cfg.ctb64 & taken_region_x[0], group_column};
  assign block_row    = {cfg.ctb64 & taken_region_y[0], group_row};
  assign left_column  = block_column - 3'd1;
  assign above_row    = block_row - 3'd1;
  assign entry        = {block_row[2], block_column[2], block_row[1], block_column[1], block_row[0], block_column[0]};
  assign left_entry   = {block_row[2], left_column[2], block_row[1], left_column[1], block_row[0], left_column[0]};
  assign above_entry  = {above_row[2], block_column[2], above_row[1], block_column[1], above_row[0], block_column[0]};
  assign ctb_x        = cfg.ctb64 ? {1'b0, taken_region_x[7:1]} : taken_region_x;
  assign ctb_y        = cfg.ctb64 ? {1'b0, taken_region_y[7:1]} : taken_region_y;

  // 8 x 8 blocks of the group, and of the CU when it is larger
  logic        large_cu;
  logic [5:0]  group_keep;
  logic [5:0]  cu_keep;
  logic [63:0] group_blocks;
  logic [5:0]  cu_base;
  logic        cu_last;

  assign large_cu = taken_cu_size > cfg.group_size;

  always_comb begin
    case (cfg.group_size)
      2'd0:    group_keep = 6'b111111;
      2'd1:    group_keep = 6'b111100;
      default: group_keep = 6'b110000;
    endcase
    case (taken_cu_size)
      2'd0:    cu_keep = 6'b111111;
      2'd1:    cu_keep = 6'b111100;
      2'd2:    cu_keep = 6'b110000;
      default: cu_keep = 6'b000000;
    endcase
    for (int e = 0; e < 64; e++) begin
      group_blocks[e] = ((6'(e) ^ entry) & group_keep) == 6'd0;
    end
  end

  assign cu_base = entry & cu_keep;
  assign cu_last = (entry | ~group_keep | cu_keep) == 6'b111111;

  // ----------------------------------------------------------
  // Record order of the coefficient path
  // ----------------------------------------------------------

  logic            started = 1'b0;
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
    end else if (taken) begin
      ctb_known  <= 1'b1;
      ctb_x_held <= ctb_x;
      ctb_y_held <= ctb_y;
      covered    <= covered_now | group_blocks;
      if (cu_open) begin
        cu_open <= ~cu_last;
      end else if (large_cu) begin
        cu_open      <= 1'b1;
        cu_open_base <= cu_base;
        cu_open_size <= taken_cu_size;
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
      assume (u_reference.record_count <= 3'd3);
      assume (group_done_cu_size[1:0] <= (cfg.ctb64 ? 2'd3 : 2'd2));
    end

    // Groups come in z-order of the CTB, each once, after the groups to
    // their left and above, and the groups of a large CU come together.
    if (taken) begin
      assume ((covered_now & group_blocks) == 64'd0);
      if (block_column != 3'd0) begin
        assume (covered_now[left_entry]);
      end
      if (block_row != 3'd0) begin
        assume (covered_now[above_entry]);
      end
      if (cu_open) begin
        assume (same_ctb && large_cu && taken_cu_size == cu_open_size && cu_base == cu_open_base);
      end else if (large_cu) begin
        assume (entry == cu_base);
      end
    end
  end

  // ----------------------------------------------------------
  // Map entries that the copies may hold differently
  // ----------------------------------------------------------

  // Both write enables and QP selects are formed from the reference's held
  // square, so the lemma needs no second copy of the control logic.
  logic [63:0] square [2];
  logic [63:0] select [2];
  logic [63:0] stale;

  entry_select_reference u_select_reference (
    .base_held       (u_reference.base_held),
    .mask_held       (u_reference.mask_held),
    .effective_coded (u_reference.effective_coded),
    .effective_start (u_reference.effective_start),
    .square          (square[0]),
    .select          (select[0])
  );

  entry_select_mutant u_select_mutant (
    .base_held       (u_reference.base_held),
    .mask_held       (u_reference.mask_held),
    .effective_coded (u_reference.effective_coded),
    .effective_start (u_reference.effective_start),
    .square          (square[1]),
    .select          (select[1])
  );

  for (genvar e = 0; e < 64; e++) begin : g_stale
    if (e == WATCH) begin : g_watched
      always_ff @(posedge clk) begin
        if (u_reference.emit && (square[0][e] || square[1][e])) begin
          stale[e] <= (square[0][e] != square[1][e]) || (select[0][e] != select[1][e]);
        end
      end
    end else begin : g_equal
      assign stale[e] = 1'b0;
    end
  end

  // a stale entry is never read for a prediction
  logic reading;
  logic left_fresh;
  logic above_fresh;

  assign reading     = (u_reference.state == READ) && !rst && !start && !u_reference.continued;
  assign left_fresh  = !reading || (u_reference.block_column == 3'd0) || !stale[u_reference.left_entry];
  assign above_fresh = !reading || (u_reference.block_row == 3'd0) || !stale[u_reference.above_entry];

  if (CHECK == 1) begin : g_lemma
    always_comb begin
      if (started) begin
        assert (left_fresh);
        assert (above_fresh);
      end
    end
  end

  if (CHECK == 2) begin : g_lemma_assumed
    always_comb begin
      assume (left_fresh);
      assume (above_fresh);
    end
  end

  // ----------------------------------------------------------
  // Order invariants of the map lemma
  // ----------------------------------------------------------

  // written holds the entries that the reference has written since the
  // CTB of the head record began, and effective the blocks of the group or
  // CU taken since the last emit.
  localparam logic [63:0] ALL      = '1;
  localparam logic [63:0] QUADRANT = 64'hffff_0000_0000_0000;

  logic [63:0] written;
  logic [63:0] effective;
  logic [63:0] cu_open_blocks;
  logic [5:0]  cu_open_keep;
  logic        pending;
  logic [1:0]  group_size;

  always_comb begin
    case (cu_open_size)
      2'd0:    cu_open_keep = 6'b111111;
      2'd1:    cu_open_keep = 6'b111100;
      2'd2:    cu_open_keep = 6'b110000;
      default: cu_open_keep = 6'b000000;
    endcase
    for (int e = 0; e < 64; e++) begin
      cu_open_blocks[e] = ((6'(e) ^ cu_open_base) & cu_open_keep) == 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      written <= '0;
    end else if (taken) begin
      if (!same_ctb) begin
        written <= '0;
      end
      effective <= (cu_open ? effective : 64'd0) | group_blocks;
    end else if (u_reference.emit) begin
      written <= written | square[0];
    end
  end

  assign pending    = cu_open || (u_reference.state == PREDICT) || (u_reference.state == EMIT);
  assign group_size = cfg.group_size;

  // the picture registers may change with START, so the invariants are
  // held only in the cycles between
  logic steady;

  assign steady = started && !rst && !start;

  if (CHECK == 1) begin : g_order
    always_comb begin
      if (steady) begin
        // queue and sequence
        assert (u_reference.record_count <= 3'd4);
        assert (u_reference.record_count[1:0] == u_reference.write_pointer - u_reference.read_pointer);
        assert ((u_reference.state == IDLE) || (u_reference.record_count != 3'd0));
        assert (((u_reference.state == IDLE) && (u_reference.record_count == 3'd0) && !cu_open) || running);
        assert (!pending || ctb_known);
        assert (!cu_open || (u_reference.state != EMIT));

        // coded CU start of a picture of 8 x 8 groups
        if (group_size == 2'd0) begin
          for (int i = 0; i < 4; i++) begin
            if (2'(i - int'(u_reference.read_pointer)) < u_reference.record_count) begin
              assert (u_reference.records[i].cu_start == 4'd0);
            end
          end
          if ((u_reference.state == EMIT) || (cu_open && u_reference.state != PREDICT)) begin
            assert (u_reference.effective_start == 4'd0);
          end
        end

        if (ctb_known) begin
          // written entries and the held square
          assert ((written & ~covered) == 64'd0);
          assert ((covered & ~written & ~effective) == 64'd0);
          if (pending) begin
            assert ((written & effective) == 64'd0);
          end
          if (!pending) begin
            assert (((covered & ~written) == 64'd0) || (covered == ALL));
          end
          if (cu_open) begin
            assert ((effective & ~cu_open_blocks) == 64'd0);
            assert ((cu_open_blocks & written) == 64'd0);
            assert (covered[cu_open_base]);
          end
          if (!cu_open && u_reference.state == PREDICT) begin
            assert (effective == square[0]);
          end
          if (u_reference.state == EMIT) begin
            assert (((effective & ~square[0]) == 64'd0) || ((effective == ALL) && (square[0] == QUADRANT)));
          end
          if (u_reference.state == EMIT) begin
            assert ((square[0] & ~covered) == 64'd0);
            assert ((square[0] & written) == 64'd0);
          end

          // a stale entry that is written holds only in a picture that never reads it
          if (WATCH >= 0 && written[WATCH] && stale[WATCH]) begin
            assert (group_size != 2'd0);
          end
        end
      end
    end

    // covered blocks are whole groups, left and above of each other
    for (genvar e = 0; e < 64; e++) begin : g_block
      localparam int COL = ((e >> 4) & 1) * 4 + ((e >> 2) & 1) * 2 + (e & 1);
      localparam int ROW = ((e >> 5) & 1) * 4 + ((e >> 3) & 1) * 2 + ((e >> 1) & 1);
      localparam int LEFT  = (COL == 0) ? e : ((ROW >> 2) & 1) * 32 + (((COL - 1) >> 2) & 1) * 16 + ((ROW >> 1) & 1) * 8 + (((COL - 1) >> 1) & 1) * 4 + (ROW & 1) * 2 + ((COL - 1) & 1);
      localparam int ABOVE = (ROW == 0) ? e : (((ROW - 1) >> 2) & 1) * 32 + ((COL >> 2) & 1) * 16 + (((ROW - 1) >> 1) & 1) * 8 + ((COL >> 1) & 1) * 4 + ((ROW - 1) & 1) * 2 + (COL & 1);

      always_comb begin
        if (steady && ctb_known) begin
          if (covered[e]) begin
            assert (covered[LEFT]);
            assert (covered[ABOVE]);
          end
          if (written[e] && written != QUADRANT) begin
            assert (written[LEFT]);
            assert (written[ABOVE]);
          end
          if (group_size == 2'd1) begin
            assert (covered[e] == covered[e & 60]);
          end
          if (group_size >= 2'd2) begin
            assert (covered[e] == covered[e & 48]);
          end
        end
      end
    end
  end

  // ----------------------------------------------------------
  // Equal state for the induction
  // ----------------------------------------------------------

  if (CHECK == 2) begin : g_invariants
    always_comb begin
      if (started) begin
        // queue
        assert (u_reference.record_count <= 3'd4);
        assert (u_reference.record_count[1:0] == u_reference.write_pointer - u_reference.read_pointer);
        assert ((u_reference.state == IDLE) || (u_reference.record_count != 3'd0));

        // every register outside the map and the neighbour holds
        assert (u_reference.state == u_mutant.state);
        assert (u_reference.write_pointer == u_mutant.write_pointer);
        assert (u_reference.read_pointer == u_mutant.read_pointer);
        assert (u_reference.record_count == u_mutant.record_count);
        assert (u_reference.records == u_mutant.records);
        assert (u_reference.base_held == u_mutant.base_held);
        assert (u_reference.mask_held == u_mutant.mask_held);
        assert (u_reference.effective_qp == u_mutant.effective_qp);
        assert (u_reference.effective_pred == u_mutant.effective_pred);
        assert (u_reference.effective_delta == u_mutant.effective_delta);
        assert (u_reference.effective_coded == u_mutant.effective_coded);
        assert (u_reference.effective_start == u_mutant.effective_start);
        assert (u_reference.previous_qp == u_mutant.previous_qp);
        assert (u_reference.row_above_qp == u_mutant.row_above_qp);
        assert (u_reference.head_valid == u_mutant.head_valid);
        assert (u_reference.second_valid == u_mutant.second_valid);
        assert (u_reference.head == u_mutant.head);
        assert (u_reference.second == u_mutant.second);
        assert (u_reference.last_sent == u_mutant.last_sent);

        // the holds matter only in PREDICT
        if (u_reference.state == PREDICT) begin
          assert (u_reference.left_held == u_mutant.left_held);
          assert (u_reference.above_held == u_mutant.above_held);
        end

        // the mutant of the left_held load takes it one cycle early, in IDLE
        if (HELD != 0 && u_reference.state == READ && !rst && !start) begin
          assert (u_mutant.left_held == u_reference.left_qp);
        end
      end
    end

    for (genvar e = 0; e < 64; e++) begin : g_map
      always_comb begin
        if (started && !stale[e]) begin
          assert (u_reference.decoder_qps[e] == u_mutant.decoder_qps[e]);
        end
      end
    end
  end

  // ----------------------------------------------------------
  // Reach of the difference
  // ----------------------------------------------------------

  if (CHECK == 3 && WATCH >= 0) begin : g_reach_map
    always_comb begin
      if (started) begin
        cover (stale[WATCH]);
      end
    end
  end

  if (CHECK == 3 && HELD != 0) begin : g_reach_held
    always_comb begin
      if (started) begin
        cover ((u_reference.state == READ) && (u_mutant.left_held != u_reference.left_held));
      end
    end
  end

  // ----------------------------------------------------------
  // Every output in every cycle
  // ----------------------------------------------------------

  if (CHECK == 0 || CHECK == 2) begin : g_ports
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
  end

endmodule
