// ============================================================
// predictor_gate_miter.sv
// Gated predictor against one on the free clock
// ============================================================

module predictor_gate_miter
  import qrm_pkg::*;
#(
  parameter int CHECK = 0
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

  // CHECK 0 proves the ports equal wherever the interface defines them,
  // and CHECK 1 covers a dqp_coded that differs while dqp_valid is low.

  logic       room [2];
  logic       active [2];
  logic       dqp_valid [2];
  logic [6:0] dqp_data [2];
  logic [6:0] dqp_qp [2];
  logic       dqp_coded [2];
  logic       finished [2];

  // The gated copy takes each edge only when the gate of qrm_qp_path is
  // open. The cell latches its enable while the clock is low, so at zero
  // delay an edge passes when enable or reset is 1 in the cycle before it.
  logic gate_open;

  assign gate_open = start | group_done_valid | active[0] | rst;

  predictor_gated u_reference (
    .clk, .rst, .cfg, .start, .group_done_valid, .group_done_index, .group_done_coded,
    .group_done_cu_size, .record_qp, .record_region_x, .record_region_y, .record_picture_last,
    .gate_open,
    .predictor_room (room[0]),
    .active         (active[0]),
    .dqp_valid      (dqp_valid[0]),
    .dqp_ready,
    .dqp_data       (dqp_data[0]),
    .dqp_qp         (dqp_qp[0]),
    .dqp_coded      (dqp_coded[0]),
    .finished       (finished[0])
  );

  predictor_free u_mutant (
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

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  if (CHECK == 0) begin : g_prove
    always_comb begin
      if (started) begin
        assert (room[0] == room[1]);
        assert (active[0] == active[1]);
        assert (dqp_valid[0] == dqp_valid[1]);
        assert (finished[0] == finished[1]);
        if (dqp_valid[0]) begin
          assert (dqp_data[0] == dqp_data[1]);
          assert (dqp_qp[0] == dqp_qp[1]);
          assert (dqp_coded[0] == dqp_coded[1]);
        end

        // registers for the induction, every one but an empty head
        assert (!u_reference.second_valid || u_reference.head_valid);
        assert (u_reference.state == u_mutant.state);
        assert (u_reference.write_pointer == u_mutant.write_pointer);
        assert (u_reference.read_pointer == u_mutant.read_pointer);
        assert (u_reference.record_count == u_mutant.record_count);
        assert (u_reference.records == u_mutant.records);
        assert (u_reference.left_held == u_mutant.left_held);
        assert (u_reference.above_held == u_mutant.above_held);
        assert (u_reference.base_held == u_mutant.base_held);
        assert (u_reference.mask_held == u_mutant.mask_held);
        assert (u_reference.effective_qp == u_mutant.effective_qp);
        assert (u_reference.effective_pred == u_mutant.effective_pred);
        assert (u_reference.effective_delta == u_mutant.effective_delta);
        assert (u_reference.effective_coded == u_mutant.effective_coded);
        assert (u_reference.effective_start == u_mutant.effective_start);
        assert (u_reference.previous_qp == u_mutant.previous_qp);
        assert (u_reference.row_above_qp == u_mutant.row_above_qp);
        assert (u_reference.decoder_qps == u_mutant.decoder_qps);
        assert (u_reference.head_valid == u_mutant.head_valid);
        assert (u_reference.second_valid == u_mutant.second_valid);
        assert (u_reference.second == u_mutant.second);
        assert (u_reference.last_sent == u_mutant.last_sent);
        if (u_reference.head_valid) begin
          assert (u_reference.head == u_mutant.head);
        end
      end
    end
  end

  if (CHECK == 1) begin : g_reach
    always_comb begin
      if (started) begin
        cover (!dqp_valid[0] && (dqp_coded[0] != dqp_coded[1]));
      end
    end
  end

endmodule
