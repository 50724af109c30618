// ============================================================
// requant_miter.sv
// Requantizer against its lane reset mutant
// ============================================================

module requant_miter #(
  parameter int CHECK      = 0,
  parameter int N_LANES    = 4,
  parameter int SIDE_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  advance,
  input  logic                  in_valid,
  input  logic [N_LANES-1:0]    in_active,
  input  logic [16*N_LANES-1:0] in_coef,
  input  logic [8*N_LANES-1:0]  in_weight,
  input  logic [16*N_LANES-1:0] in_recip,
  input  logic [3*N_LANES-1:0]  in_class,
  input  logic [N_LANES-1:0]    in_dc,
  input  logic                  in_src_hevc,
  input  logic                  in_chroma,
  input  logic [1:0]            in_tb_size,
  input  logic                  in_intra,
  input  logic [5:0]            in_qs,
  input  logic [6:0]            in_qt,
  input  logic [SIDE_WIDTH-1:0] in_side
);

  // CHECK 0 compares the outputs that the output stage reads, CHECK 1 adds
  // the registers for the induction, and CHECK 2 covers a lane state that
  // differs between the copies.
  logic                  out_valid [2];
  logic [N_LANES-1:0]    out_active [2];
  logic [16*N_LANES-1:0] out_level [2];
  logic [SIDE_WIDTH-1:0] out_side [2];

  requant_reference #(
    .N_LANES    (N_LANES),
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_reference (
    .clk, .rst, .scan_en (1'b0), .advance, .in_valid, .in_active, .in_coef, .in_weight,
    .in_recip, .in_class, .in_dc, .in_src_hevc, .in_chroma, .in_tb_size, .in_intra,
    .in_qs, .in_qt, .in_side,
    .out_valid  (out_valid[0]),
    .out_active (out_active[0]),
    .out_level  (out_level[0]),
    .out_side   (out_side[0])
  );

  requant_mutant #(
    .N_LANES    (N_LANES),
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_mutant (
    .clk, .rst, .scan_en (1'b0), .advance, .in_valid, .in_active, .in_coef, .in_weight,
    .in_recip, .in_class, .in_dc, .in_src_hevc, .in_chroma, .in_tb_size, .in_intra,
    .in_qs, .in_qt, .in_side,
    .out_valid  (out_valid[1]),
    .out_active (out_active[1]),
    .out_level  (out_level[1]),
    .out_side   (out_side[1])
  );

  // ----------------------------------------------------------
  // Reset and the beat after it
  // ----------------------------------------------------------

  logic started = 1'b0;
  logic rst_seen;

  always_ff @(posedge clk) begin
    started  <= 1'b1;
    rst_seen <= rst;
  end

  // The unit queue clears its valid flags on the same reset, so no beat
  // reaches the lanes in the cycle after a reset edge.
  always_comb begin
    if (!started) begin
      assume (rst);
    end
    if (rst_seen) begin
      assume (!in_valid);
    end
  end

  // ----------------------------------------------------------
  // Checks of the outputs
  // ----------------------------------------------------------

  // The output stage reads out_active and out_level only when it takes a
  // beat, that is with out_valid at 1.
  if (CHECK <= 1) begin : g_ports
    always_comb begin
      if (started) begin
        assert (out_valid[0] == out_valid[1]);
        assert (out_side[0] == out_side[1]);
        if (out_valid[0]) begin
          assert (out_active[0] == out_active[1]);
          assert (out_level[0] == out_level[1]);
        end
      end
    end
  end

  if (CHECK == 1) begin : g_shared
    always_comb begin
      if (started) begin
        assert (u_reference.valid == u_mutant.valid);
        assert (u_reference.side == u_mutant.side);
        assert (u_reference.src_hevc == u_mutant.src_hevc);
        assert (u_reference.chroma == u_mutant.chroma);
        assert (u_reference.tb_size == u_mutant.tb_size);
        assert (u_reference.intra == u_mutant.intra);
        assert (u_reference.qs == u_mutant.qs);
        assert (u_reference.qt == u_mutant.qt);
        assert (!u_reference.lane_rst || (u_reference.valid == '0));
      end
    end
  end

  // ----------------------------------------------------------
  // Each lane
  // ----------------------------------------------------------

  for (genvar i = 0; i < N_LANES; i++) begin : g_lane

    `define R(name) u_reference.g_lane[i].u_lane.name
    `define M(name) u_mutant.g_lane[i].u_lane.name

    logic [5:0] valid;

    assign valid = u_reference.valid;

    // The Booth rows and carry-save trees are black boxes with free
    // outputs, tied between the copies when the nets on their inputs agree.
    always_comb begin
      if ({`R(coef_0), `R(weight_negative), `R(weight_one), `R(weight_two)} ==
          {`M(coef_0), `M(weight_negative), `M(weight_one), `M(weight_two)}) begin
        assume (`R(weighted_rows) == `M(weighted_rows));
      end
      if (`R(weighted_rows) == `M(weighted_rows)) begin
        assume ({`R(weighted_sum), `R(weighted_carry)} == {`M(weighted_sum), `M(weighted_carry)});
      end

      if ({`R(weighted), `R(scale_negative), `R(scale_one), `R(scale_two)} ==
          {`M(weighted), `M(scale_negative), `M(scale_one), `M(scale_two)}) begin
        assume (`R(scaled_rows[5:0]) == `M(scaled_rows[5:0]));
      end
      if (`R(scaled_rows) == `M(scaled_rows)) begin
        assume ({`R(scaled_sum), `R(scaled_carry)} == {`M(scaled_sum), `M(scaled_carry)});
      end

      if ({`R(recip_1), `R(quant_negative), `R(quant_one), `R(quant_two)} ==
          {`M(recip_1), `M(quant_negative), `M(quant_one), `M(quant_two)}) begin
        assume (`R(factor_rows) == `M(factor_rows));
      end
      if (`R(factor_rows) == `M(factor_rows)) begin
        assume ({`R(factor_sum), `R(factor_carry)} == {`M(factor_sum), `M(factor_carry)});
      end

      if ({`R(aligned_factor_3), `R(dequant_negative_3), `R(dequant_one_3), `R(dequant_two_3)} ==
          {`M(aligned_factor_3), `M(dequant_negative_3), `M(dequant_one_3), `M(dequant_two_3)}) begin
        assume (`R(product_rows[7:0]) == `M(product_rows[7:0]));
      end
      if (`R(product_rows) == `M(product_rows)) begin
        assume ({`R(product_sum), `R(product_carry)} == {`M(product_sum), `M(product_carry)});
      end
    end

    // A lane register is compared only while the control pipeline holds a
    // beat at its stage, because the mutant's lanes keep beats that a reset
    // has dropped from the control pipeline.
    if (CHECK == 1) begin : g_registers
      always_comb begin
        if (started) begin
          assert (`R(out_live) || (`R(out_level) == 16'd0));
          assert (`M(out_live) || (`M(out_level) == 16'd0));

          for (int k = 0; k < 5; k++) begin
            if (valid[k]) begin
              assert (`R(live[k]) == `M(live[k]));
            end
          end
          if (valid[5]) begin
            assert (`R(out_live) == `M(out_live));
            assert (`R(out_level) == `M(out_level));
          end

          if (valid[0] && `R(live[0])) begin
            assert (`R(coef_0) == `M(coef_0));
            assert (`R(weight_0) == `M(weight_0));
            assert (`R(recip_0) == `M(recip_0));
            assert (`R(class_0) == `M(class_0));
            assert (`R(dc_0) == `M(dc_0));
          end

          if (valid[1] && `R(live[1])) begin
            assert (`R(weighted_sum_1) == `M(weighted_sum_1));
            assert (`R(weighted_carry_1) == `M(weighted_carry_1));
            assert (`R(fine_scale_1) == `M(fine_scale_1));
            assert (`R(coarse_shift_1) == `M(coarse_shift_1));
            assert (`R(source_rounding_1) == `M(source_rounding_1));
            assert (`R(target_scale_1) == `M(target_scale_1));
            assert (`R(recip_1) == `M(recip_1));
            assert (`R(factor_shift_1) == `M(factor_shift_1));
            assert (`R(intra_1) == `M(intra_1));
          end

          if (valid[2] && `R(live[2])) begin
            assert (`R(scaled_sum_2) == `M(scaled_sum_2));
            assert (`R(scaled_carry_2) == `M(scaled_carry_2));
            assert (`R(coarse_shift_2) == `M(coarse_shift_2));
            assert (`R(factor_sum_2) == `M(factor_sum_2));
            assert (`R(factor_carry_2) == `M(factor_carry_2));
            assert (`R(factor_shift_2) == `M(factor_shift_2));
            assert (`R(intra_2) == `M(intra_2));
          end

          if (valid[3] && `R(live[3])) begin
            assert (`R(dequant_negative_3) == `M(dequant_negative_3));
            assert (`R(dequant_one_3) == `M(dequant_one_3));
            assert (`R(dequant_two_3) == `M(dequant_two_3));
            assert (`R(aligned_factor_3) == `M(aligned_factor_3));
            assert (`R(intra_3) == `M(intra_3));
          end

          if (valid[4] && `R(live[4])) begin
            assert (`R(product_sum_4) == `M(product_sum_4));
            assert (`R(product_carry_4) == `M(product_carry_4));
            assert (`R(pair_generate_4) == `M(pair_generate_4));
            assert (`R(pair_propagate_4) == `M(pair_propagate_4));
          end
        end
      end
    end

    // a beat that the reference's lane reset dropped and the mutant's kept
    if (CHECK == 2) begin : g_reach
      always_comb begin
        if (started) begin
          cover (!rst && (`R(live) != `M(live)));
        end
      end
    end

    `undef R
    `undef M
  end

endmodule
