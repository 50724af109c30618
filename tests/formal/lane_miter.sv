// ============================================================
// lane_miter.sv
// Requantizer lane against its out_live mutant
// ============================================================

module lane_miter #(
  parameter int CHECK = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic        in_live,
  input  logic [15:0] in_coef,
  input  logic [7:0]  in_weight,
  input  logic [15:0] in_recip,
  input  logic [2:0]  in_class,
  input  logic        in_dc,
  input  logic        src_hevc,
  input  logic        chroma,
  input  logic [1:0]  tb_size,
  input  logic        intra,
  input  logic [3:0]  source_quotient,
  input  logic [2:0]  source_remainder,
  input  logic [2:0]  target_remainder,
  input  logic [3:0]  factor_shift
);

  // CHECK 0 compares what the output stage reads of a lane, CHECK 1 adds
  // the registers for the induction, and CHECK 2 covers a lane edge that
  // only the mutant takes.
  logic        out_live [2];
  logic [15:0] out_level [2];

  lane_reference u_reference (
    .clk, .rst, .scan_en (1'b0), .advance, .in_live, .in_coef, .in_weight, .in_recip,
    .in_class, .in_dc, .src_hevc, .chroma, .tb_size, .intra, .source_quotient,
    .source_remainder, .target_remainder, .factor_shift,
    .out_live  (out_live[0]),
    .out_level (out_level[0])
  );

  lane_mutant u_mutant (
    .clk, .rst, .scan_en (1'b0), .advance, .in_live, .in_coef, .in_weight, .in_recip,
    .in_class, .in_dc, .src_hevc, .chroma, .tb_size, .intra, .source_quotient,
    .source_remainder, .target_remainder, .factor_shift,
    .out_live  (out_live[1]),
    .out_level (out_level[1])
  );

  // ----------------------------------------------------------
  // Cut multipliers
  // ----------------------------------------------------------

  // The Booth rows and carry-save trees are black boxes with free outputs.
  // Each is tied between the copies when the nets on its inputs agree.
  `define R(name) u_reference.name
  `define M(name) u_mutant.name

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

  `undef R
  `undef M

  // ----------------------------------------------------------
  // Reset at the start
  // ----------------------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // ----------------------------------------------------------
  // Checks
  // ----------------------------------------------------------

  // The output stage reads a lane only as out_level and as the coded
  // flag out_live & (out_level != 0).
  logic coded [2];

  assign coded[0] = out_live[0] & (out_level[0] != 16'd0);
  assign coded[1] = out_live[1] & (out_level[1] != 16'd0);

  if (CHECK <= 1) begin : g_ports
    always_comb begin
      if (started) begin
        assert (out_level[0] == out_level[1]);
        assert (coded[0] == coded[1]);
      end
    end
  end

  if (CHECK == 1) begin : g_registers
    always_comb begin
      if (started) begin
        assert (u_reference.live == u_mutant.live);
        assert (out_live[0] || (out_level[0] == 16'd0));

        if (u_reference.live[0]) begin
          assert (u_reference.coef_0 == u_mutant.coef_0);
          assert (u_reference.weight_0 == u_mutant.weight_0);
          assert (u_reference.recip_0 == u_mutant.recip_0);
          assert (u_reference.class_0 == u_mutant.class_0);
          assert (u_reference.dc_0 == u_mutant.dc_0);
        end

        if (u_reference.live[1]) begin
          assert (u_reference.weighted_sum_1 == u_mutant.weighted_sum_1);
          assert (u_reference.weighted_carry_1 == u_mutant.weighted_carry_1);
          assert (u_reference.fine_scale_1 == u_mutant.fine_scale_1);
          assert (u_reference.coarse_shift_1 == u_mutant.coarse_shift_1);
          assert (u_reference.source_rounding_1 == u_mutant.source_rounding_1);
          assert (u_reference.target_scale_1 == u_mutant.target_scale_1);
          assert (u_reference.recip_1 == u_mutant.recip_1);
          assert (u_reference.factor_shift_1 == u_mutant.factor_shift_1);
          assert (u_reference.intra_1 == u_mutant.intra_1);
        end

        if (u_reference.live[2]) begin
          assert (u_reference.scaled_sum_2 == u_mutant.scaled_sum_2);
          assert (u_reference.scaled_carry_2 == u_mutant.scaled_carry_2);
          assert (u_reference.coarse_shift_2 == u_mutant.coarse_shift_2);
          assert (u_reference.factor_sum_2 == u_mutant.factor_sum_2);
          assert (u_reference.factor_carry_2 == u_mutant.factor_carry_2);
          assert (u_reference.factor_shift_2 == u_mutant.factor_shift_2);
          assert (u_reference.intra_2 == u_mutant.intra_2);
        end

        if (u_reference.live[3]) begin
          assert (u_reference.dequant_negative_3 == u_mutant.dequant_negative_3);
          assert (u_reference.dequant_one_3 == u_mutant.dequant_one_3);
          assert (u_reference.dequant_two_3 == u_mutant.dequant_two_3);
          assert (u_reference.aligned_factor_3 == u_mutant.aligned_factor_3);
          assert (u_reference.intra_3 == u_mutant.intra_3);
        end

        if (u_reference.live[4]) begin
          assert (u_reference.product_sum_4 == u_mutant.product_sum_4);
          assert (u_reference.product_carry_4 == u_mutant.product_carry_4);
          assert (u_reference.pair_generate_4 == u_mutant.pair_generate_4);
          assert (u_reference.pair_propagate_4 == u_mutant.pair_propagate_4);
        end
      end
    end
  end

  // an advancing edge that the reference's gate holds back
  if (CHECK == 2) begin : g_reach
    always_comb begin
      if (started) begin
        cover (advance && !rst && !in_live && (u_reference.live == 5'd0) && !out_live[0] &&
               (u_reference.coef_0 != u_mutant.coef_0));
      end
    end
  end

endmodule
