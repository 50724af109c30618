// ============================================================
// qrm_lane.sv
// One requantizer lane, dequantize then requantize
// ============================================================

module qrm_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,

  // this lane's level, captured into its input register
  input  logic        in_live,
  input  logic [15:0] in_coef,
  input  logic [7:0]  in_weight,
  input  logic [15:0] in_recip,
  input  logic [2:0]  in_class,
  input  logic        in_dc,

  // beat fields shared by all lanes, from the requantizer's input register
  input  logic        src_hevc,
  input  logic        chroma,
  input  logic [1:0]  tb_size,
  input  logic        intra,
  input  logic [3:0]  source_quotient,
  input  logic [2:0]  source_remainder,
  input  logic [2:0]  target_remainder,
  input  logic [3:0]  factor_shift,

  output logic        out_live,
  output logic [15:0] out_level
);

  // ==========================================================
  // Constant tables
  // ==========================================================

  // source scale k, indexed by qs % 6 and position class
  localparam logic [6:0] LEVEL_SCALE [8] = '{40, 45, 51, 57, 64, 72, 0, 0};

  localparam logic [6:0] NORM4 [8][8] = '{
    '{10, 16, 13,  0,  0,  0, 0, 0},
    '{11, 18, 14,  0,  0,  0, 0, 0},
    '{13, 20, 16,  0,  0,  0, 0, 0},
    '{14, 23, 18,  0,  0,  0, 0, 0},
    '{16, 25, 20,  0,  0,  0, 0, 0},
    '{18, 29, 23,  0,  0,  0, 0, 0},
    '{ 0,  0,  0,  0,  0,  0, 0, 0},
    '{ 0,  0,  0,  0,  0,  0, 0, 0}
  };

  localparam logic [6:0] NORM8 [8][8] = '{
    '{20, 18, 32, 19, 25, 24, 0, 0},
    '{22, 19, 35, 21, 28, 26, 0, 0},
    '{26, 23, 42, 24, 33, 31, 0, 0},
    '{28, 25, 45, 26, 35, 33, 0, 0},
    '{32, 28, 51, 30, 40, 38, 0, 0},
    '{36, 32, 58, 34, 46, 43, 0, 0},
    '{ 0,  0,  0,  0,  0,  0, 0, 0},
    '{ 0,  0,  0,  0,  0,  0, 0, 0}
  };

  // target scale Q, indexed by position class and qt % 6
  localparam logic [14:0] QUANT_SCALE [8] = '{26214, 23302, 20560, 18396, 16384, 14564, 0, 0};

  localparam logic [14:0] AVC4 [8][8] = '{
    '{13107, 11651, 10280, 9198, 8192, 7282, 0, 0},
    '{ 8192,  7282,  6425, 5749, 5120, 4551, 0, 0},
    '{10362,  9211,  8127, 7272, 6476, 5757, 0, 0},
    '{    0,     0,     0,    0,    0,    0, 0, 0},
    '{    0,     0,     0,    0,    0,    0, 0, 0},
    '{    0,     0,     0,    0,    0,    0, 0, 0},
    '{    0,     0,     0,    0,    0,    0, 0, 0},
    '{    0,     0,     0,    0,    0,    0, 0, 0}
  };

  localparam logic [14:0] AVC8 [8][8] = '{
    '{13107, 11651, 10280,  9198, 8192, 7282, 0, 0},
    '{14797, 13153, 11605, 10384, 9248, 8221, 0, 0},
    '{ 8192,  7282,  6425,  5749, 5120, 4551, 0, 0},
    '{13926, 12379, 10923,  9773, 8704, 7737, 0, 0},
    '{10362,  9211,  8127,  7272, 6476, 5757, 0, 0},
    '{11010,  9787,  8635,  7726, 6881, 6117, 0, 0},
    '{    0,     0,     0,     0,    0,    0, 0, 0},
    '{    0,     0,     0,     0,    0,    0, 0, 0}
  };

  // ==========================================================
  // Clock gate and beat tracking
  // ==========================================================

  logic       lane_clk;
  logic [4:0] live;

  qrm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (advance & (in_live | (|live) | out_live)),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      live     <= '0;
      out_live <= 1'b0;
    end else begin
      live     <= {live[3:0], in_live};
      out_live <= live[4];
    end
  end

  // ==========================================================
  // Stage 0: input register
  // ==========================================================

  logic [15:0] coef_0;
  logic [7:0]  weight_0;
  logic [15:0] recip_0;
  logic [2:0]  class_0;
  logic        dc_0;

  always_ff @(posedge lane_clk) begin
    coef_0   <= in_coef;
    weight_0 <= in_weight;
    recip_0  <= in_recip;
    class_0  <= in_class;
    dc_0     <= in_dc;
  end

  // ==========================================================
  // Stage 1: c * w rows and tree, scale lookups
  // ==========================================================

  logic        avc_dc;
  logic        avc_4x4;
  logic [6:0]  source_scale;
  logic [14:0] target_scale;
  logic [3:0]  source_exponent;
  logic [4:0]  source_shift;
  logic        source_rounding;

  assign avc_dc  = ~src_hevc & dc_0;
  assign avc_4x4 = ~src_hevc & (tb_size == 2'd0);

  // The tables are read for every QP' % 6 first, and the late shared
  // remainder picks one entry last.
  logic [6:0]  source_scales [6];
  logic [14:0] target_scales [6];

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      if (src_hevc) begin
        source_scales[r] = LEVEL_SCALE[r];
        target_scales[r] = QUANT_SCALE[r];
      end else if (dc_0) begin
        source_scales[r] = NORM4[r][0];
        target_scales[r] = AVC4[0][r];
      end else if (avc_4x4) begin
        source_scales[r] = NORM4[r][class_0];
        target_scales[r] = AVC4[class_0][r];
      end else begin
        source_scales[r] = NORM8[r][class_0];
        target_scales[r] = AVC8[class_0][r];
      end
    end
  end

  assign source_scale = source_scales[source_remainder];
  assign target_scale = target_scales[target_remainder];

  // source exponent b
  always_comb begin
    if (src_hevc) begin
      source_exponent = 4'd7 + {2'b00, tb_size};
    end else if (avc_dc) begin
      source_exponent = chroma ? 4'd5 : 4'd6;
    end else if (avc_4x4) begin
      source_exponent = 4'd4;
    end else begin
      source_exponent = 4'd6;
    end
  end

  // The dequantizer shifts left by s = qs / 6 - b + 10 (0 to 16) and drops
  // 10 bits. The last two bits of s are applied to k here, so x' = c w k
  // 2^(s % 4) and only a shift by 4 (s / 4) is left for stage 3. The
  // rounding bit b - qs / 6 - 1 of x becomes bit 9 - 4 (s / 4) of x'.
  logic [2:0] coarse_shift;
  logic [9:0] fine_scale;

  assign source_shift    = 5'd10 + {1'b0, source_quotient} - {1'b0, source_exponent};
  assign source_rounding = (source_shift < 5'd10) & ~(avc_dc & chroma);
  assign coarse_shift    = source_shift[4:2];
  assign fine_scale      = {3'd0, source_scale} << source_shift[1:0];

  // c * w, the weight taken as a 10-bit signed value
  logic [4:0]       weight_negative;
  logic [4:0]       weight_one;
  logic [4:0]       weight_two;
  logic [4:0][23:0] weighted_rows;
  logic [23:0]      weighted_sum;
  logic [23:1]      weighted_carry;

  qrm_booth_recoder #(.WIDTH(10)) u_weight_recoder (
    .value    ({2'b00, weight_0}),
    .negative (weight_negative),
    .one      (weight_one),
    .two      (weight_two)
  );

  // The top digit of a non-negative multiplier is never negative, so the
  // rows left out by the generator add nothing here and in the other three
  // multipliers.
  qrm_partial_products #(
    .MULTIPLICAND_WIDTH (16),
    .DIGITS             (5),
    .PRODUCT_WIDTH      (24)
  ) u_weighted_rows (
    .multiplicand (coef_0),
    .negative     (weight_negative),
    .one          (weight_one),
    .two          (weight_two),
    .rows         (weighted_rows)
  );

  qrm_csa_tree #(
    .ROWS        (5),
    .WIDTH       (24),
    .BOOTH_ROWS  (5),
    .BOOTH_WIDTH (16)
  ) u_weighted_tree (
    .rows  (weighted_rows),
    .sum   (weighted_sum),
    .carry (weighted_carry)
  );

  logic [23:0] weighted_sum_1;
  logic [23:1] weighted_carry_1;
  logic [9:0]  fine_scale_1;
  logic [2:0]  coarse_shift_1;
  logic        source_rounding_1;
  logic [14:0] target_scale_1;
  logic [15:0] recip_1;
  logic [3:0]  factor_shift_1;
  logic        intra_1;

  always_ff @(posedge lane_clk) begin
    weighted_sum_1    <= weighted_sum;
    weighted_carry_1  <= weighted_carry;
    fine_scale_1      <= fine_scale;
    coarse_shift_1    <= coarse_shift;
    source_rounding_1 <= source_rounding;
    target_scale_1    <= target_scale;
    recip_1           <= recip_0;
    factor_shift_1    <= factor_shift;
    intra_1           <= intra;
  end

  // ==========================================================
  // Stage 2: c * w add, times k with rounding, R * Q rows and tree
  // ==========================================================

  logic [23:0] weighted;

  // This adder feeds the six rows of the k multiply, so its own fanout is
  // kept low.
  qrm_prefix_adder #(
    .WIDTH      (24),
    .LOW_FANOUT (1'b1)
  ) u_weighted_adder (
    .a   (weighted_sum_1),
    .b   ({weighted_carry_1, 1'b0}),
    .sum (weighted)
  );

  // k 2^(s % 4) digits
  logic       scale_negative_unused;
  logic [4:0] scale_negative;
  logic [5:0] scale_one;
  logic [5:0] scale_two;

  qrm_booth_recoder #(.WIDTH(12)) u_scale_recoder (
    .value    ({2'b00, fine_scale_1}),
    .negative ({scale_negative_unused, scale_negative}),
    .one      (scale_one),
    .two      (scale_two)
  );

  logic [33:0]      rounding_row;
  logic [6:0][33:0] scaled_rows;
  logic [33:0]      scaled_sum;
  logic [33:1]      scaled_carry;

  // The row adds the rounding bit and also B' = 2^(25 - 4 (s / 4)), the
  // bound of d's range, so that the next stage can test the range as a run
  // of zero bits.
  assign rounding_row = {24'd0, source_rounding_1 ? (10'd512 >> {coarse_shift_1, 2'b00}) : 10'd0}
                      | (34'h000_0200_0000 >> {coarse_shift_1, 2'b00});

  qrm_partial_products #(
    .MULTIPLICAND_WIDTH (24),
    .DIGITS             (6),
    .PRODUCT_WIDTH      (34)
  ) u_scaled_rows (
    .multiplicand (weighted),
    .negative     ({1'b0, scale_negative}),
    .one          (scale_one),
    .two          (scale_two),
    .rows         (scaled_rows[5:0])
  );

  // the rounding row joins the tree at its last level
  assign scaled_rows[6] = rounding_row;

  qrm_csa_tree #(
    .ROWS        (7),
    .WIDTH       (34),
    .BOOTH_ROWS  (6),
    .BOOTH_WIDTH (24),
    .EXTRA_WIDTH (26)
  ) u_scaled_tree (
    .rows  (scaled_rows),
    .sum   (scaled_sum),
    .carry (scaled_carry)
  );

  // R * Q
  logic [7:0]       quant_negative;
  logic [7:0]       quant_one;
  logic [7:0]       quant_two;
  logic [7:0][30:0] factor_rows;
  logic [30:0]      factor_sum;
  logic [30:1]      factor_carry;

  qrm_booth_recoder #(.WIDTH(16)) u_quant_recoder (
    .value    ({1'b0, target_scale_1}),
    .negative (quant_negative),
    .one      (quant_one),
    .two      (quant_two)
  );

  qrm_partial_products #(
    .MULTIPLICAND_WIDTH (17),
    .DIGITS             (8),
    .PRODUCT_WIDTH      (31)
  ) u_factor_rows (
    .multiplicand ({1'b0, recip_1}),
    .negative     (quant_negative),
    .one          (quant_one),
    .two          (quant_two),
    .rows         (factor_rows)
  );

  qrm_csa_tree #(
    .ROWS        (8),
    .WIDTH       (31),
    .BOOTH_ROWS  (8),
    .BOOTH_WIDTH (17)
  ) u_factor_tree (
    .rows  (factor_rows),
    .sum   (factor_sum),
    .carry (factor_carry)
  );

  logic [33:0] scaled_sum_2;
  logic [33:1] scaled_carry_2;
  logic [4:0]  coarse_shift_2;
  logic [30:0] factor_sum_2;
  logic [30:1] factor_carry_2;
  logic [3:0]  factor_shift_2;
  logic        intra_2;

  always_ff @(posedge lane_clk) begin
    scaled_sum_2   <= scaled_sum;
    scaled_carry_2 <= scaled_carry;
    coarse_shift_2 <= 5'b00001 << coarse_shift_1;
    factor_sum_2   <= factor_sum;
    factor_carry_2 <= factor_carry;
    factor_shift_2 <= factor_shift_1;
    intra_2        <= intra_1;
  end

  // ==========================================================
  // Stage 3: add, shift, range test and clip, R * Q add
  // ==========================================================

  logic [33:0] scaled;

  qrm_prefix_adder #(.WIDTH(34)) u_scaled_adder (
    .a   (scaled_sum_2),
    .b   ({scaled_carry_2, 1'b0}),
    .sum (scaled)
  );

  // The sum is y' = x' + B' with x' the rounded product. d takes bits 25:10
  // of y' shifted left by 4 (s / 4), one-hot decoded a stage early, with
  // the top bit inverted to take B' off again. x' lies in d's range when y'
  // lies in [0, 2B'), that is when bits 33 down to p = 26 - 4 (s / 4) of y'
  // are zero. Bit p is bit 26 of the shifted sum.
  logic [49:0] scaled_wide;
  logic [49:0] coarse_shifted;
  logic [16:0] window;
  logic [15:0] shifted;
  logic        dequant_sign;

  assign scaled_wide = {{16{scaled[33]}}, scaled};

  always_comb begin
    coarse_shifted = '0;
    for (int k = 0; k < 5; k++) begin
      coarse_shifted = coarse_shifted | ({50{coarse_shift_2[k]}} & (scaled_wide << (4 * k)));
    end
  end

  assign window       = coarse_shifted[26:10];
  assign shifted      = {~window[15], window[14:0]};
  assign dequant_sign = scaled[33];

  // Bits 33 down to p of a sum are zero when bit p is zero and every bit i
  // above p sees the carry a[i-1] | b[i-1] that a zero bit i - 1 sends, so
  // only bit p waits for the adder.
  logic [33:0] scaled_carry_full;
  logic [32:0] carry_free;
  logic [33:0] zero_fit;
  logic [33:0] above_bound;
  logic        upper_zero;
  logic        dequant_overflow;

  assign scaled_carry_full = {scaled_carry_2, 1'b0};
  assign carry_free        = scaled_sum_2[32:0] | scaled_carry_full[32:0];
  assign zero_fit          = ~(scaled_sum_2 ^ scaled_carry_full ^ {carry_free, 1'b0});

  always_comb begin
    above_bound = '0;
    for (int k = 0; k < 5; k++) begin
      above_bound = above_bound | ({34{coarse_shift_2[k]}} & (34'h3_ffff_ffff << (27 - 4 * k)));
    end
  end

  assign upper_zero       = &(zero_fit | ~above_bound);
  assign dequant_overflow = ~upper_zero | window[16];

  logic [7:0] shifted_negative;
  logic [7:0] shifted_one;
  logic [7:0] shifted_two;

  qrm_booth_recoder #(.WIDTH(16)) u_dequant_recoder (
    .value    (shifted),
    .negative (shifted_negative),
    .one      (shifted_one),
    .two      (shifted_two)
  );

  // The clip is applied to the digits, so that it runs beside the
  // recoding. 32767 has the digits 2, 0, ..., 0, -1 and -32768 has
  // -2, 0, ..., 0.
  logic [7:0] dequant_negative;
  logic [7:0] dequant_one;
  logic [7:0] dequant_two;

  always_comb begin
    if (!dequant_overflow) begin
      dequant_negative = shifted_negative;
      dequant_one      = shifted_one;
      dequant_two      = shifted_two;
    end else if (dequant_sign) begin
      dequant_negative = 8'h80;
      dequant_one      = 8'h00;
      dequant_two      = 8'h80;
    end else begin
      dequant_negative = 8'h01;
      dequant_one      = 8'h01;
      dequant_two      = 8'h80;
    end
  end

  // The target factor is aligned so that the level is always bits 62:44 of
  // the final sum: T' = R Q 2^(15 - (S - 29)).
  logic [30:0] target_factor;
  logic [45:0] aligned_factor;

  qrm_prefix_adder #(.WIDTH(31)) u_factor_adder (
    .a   (factor_sum_2),
    .b   ({factor_carry_2, 1'b0}),
    .sum (target_factor)
  );

  assign aligned_factor = 46'(target_factor) << factor_shift_2;

  logic [7:0]  dequant_negative_3;
  logic [7:0]  dequant_one_3;
  logic [7:0]  dequant_two_3;
  logic [45:0] aligned_factor_3;
  logic        intra_3;

  always_ff @(posedge lane_clk) begin
    dequant_negative_3 <= dequant_negative;
    dequant_one_3      <= dequant_one;
    dequant_two_3      <= dequant_two;
    aligned_factor_3   <= aligned_factor;
    intra_3            <= intra_2;
  end

  // ==========================================================
  // Stage 4: d * T' rows, deadzone offset and tree
  // ==========================================================

  // For d < 0 the level is -floor((|d| T' + o 2^35) / 2^44), which equals
  // floor((d T' + (512 - o) 2^35 - 1) / 2^44). The offset row carries either
  // constant, and for d < 0 also the +1 of the top digit's negation at bit
  // 14, so no negation follows the multiply.
  logic        dequant_negative_top;
  logic [62:0] offset_row;

  assign dequant_negative_top = dequant_negative_3[7];

  always_comb begin
    if (!dequant_negative_top) begin
      offset_row = intra_3 ? (63'd171 << 35) : (63'd85 << 35);
    end else begin
      offset_row = intra_3 ? ((63'd341 << 35) | 63'h3fff) : ((63'd427 << 35) | 63'h3fff);
    end
  end

  logic [8:0][62:0] product_rows;
  logic [62:0]      product_sum;
  logic [62:1]      product_carry;

  qrm_partial_products #(
    .MULTIPLICAND_WIDTH (47),
    .DIGITS             (8),
    .PRODUCT_WIDTH      (63)
  ) u_product_rows (
    .multiplicand ({1'b0, aligned_factor_3}),
    .negative     (dequant_negative_3),
    .one          (dequant_one_3),
    .two          (dequant_two_3),
    .rows         (product_rows[7:0])
  );

  // the offset row joins the tree at its last level
  assign product_rows[8] = offset_row;

  qrm_csa_tree #(
    .ROWS        (9),
    .WIDTH       (63),
    .BOOTH_ROWS  (8),
    .BOOTH_WIDTH (47),
    .EXTRA_WIDTH (44)
  ) u_product_tree (
    .rows  (product_rows),
    .sum   (product_sum),
    .carry (product_carry)
  );

  // Bits 43:0 only send a carry into bit 44. Their generate and propagate
  // are reduced to pairs of bits here, and to the carry in the next stage.
  logic [43:0] low_generate;
  logic [43:1] low_propagate;
  logic [21:0] pair_generate;
  logic [21:1] pair_propagate;

  assign low_generate  = product_sum[43:0] & {product_carry[43:1], 1'b0};
  assign low_propagate = product_sum[43:1] ^ product_carry[43:1];

  for (genvar i = 0; i < 22; i++) begin : g_pair
    assign pair_generate[i] = low_generate[2*i+1] | (low_propagate[2*i+1] & low_generate[2*i]);
    if (i > 0) begin : g_propagate
      assign pair_propagate[i] = low_propagate[2*i+1] & low_propagate[2*i];
    end
  end

  logic [18:0] product_sum_4;
  logic [18:0] product_carry_4;
  logic [21:0] pair_generate_4;
  logic [21:1] pair_propagate_4;

  always_ff @(posedge lane_clk) begin
    product_sum_4    <= product_sum[62:44];
    product_carry_4  <= product_carry[62:44];
    pair_generate_4  <= pair_generate;
    pair_propagate_4 <= pair_propagate;
  end

  // ==========================================================
  // Stage 5: low carry, high add and clip into the output register
  // ==========================================================

  // Each pair enters the high adder as one more low bit, with operand bits
  // G | P and G. A pair never both generates and propagates, so the adder
  // sees exactly that generate and propagate. The lowest pair has no carry
  // in, so its propagate is not needed.
  logic [21:0] pair_upper;
  logic [40:0] high_total;
  logic [21:0] high_total_unused;
  logic [18:0] level_wide;

  assign pair_upper = pair_generate_4 | {pair_propagate_4, 1'b0};

  qrm_prefix_adder #(.WIDTH(41)) u_high_adder (
    .a   ({product_sum_4, pair_upper}),
    .b   ({product_carry_4, pair_generate_4}),
    .sum (high_total)
  );

  assign {level_wide, high_total_unused} = high_total;

  logic        level_overflow;
  logic [15:0] level;

  assign level_overflow = |(level_wide[18:15] ^ {4{level_wide[18]}});
  assign level          = level_overflow ? {level_wide[18], {15{~level_wide[18]}}} : level_wide[15:0];

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      out_level <= '0;
    end else begin
      out_level <= live[4] ? level : 16'd0;
    end
  end

endmodule
