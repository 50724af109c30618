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
  input  logic [5:0]  qs,
  input  logic [6:0]  qt,

  output logic        out_live,
  output logic [15:0] out_level
);

  // ==========================================================
  // Constant tables
  // ==========================================================

  // QP' split into QP' / 6 and QP' % 6
  typedef logic [6:0] qp_split_t [128];

  function automatic qp_split_t qp_split_table();
    qp_split_t table_value;
    for (int qp = 0; qp < 128; qp++) begin
      table_value[qp] = {4'(qp / 6), 3'(qp % 6)};
    end
    return table_value;
  endfunction

  localparam qp_split_t QP_SPLIT = qp_split_table();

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
  logic [5:0] live;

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
      live     <= {live[4:0], in_live};
      out_live <= live[5];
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
  // Stage 1: c * w, scale lookups
  // ==========================================================

  logic [3:0]  source_quotient;
  logic [2:0]  source_remainder;
  logic [3:0]  target_quotient;
  logic [2:0]  target_remainder;
  logic        avc_dc;
  logic        avc_4x4;
  logic [6:0]  source_scale;
  logic [14:0] target_scale;
  logic [3:0]  source_exponent;
  logic [4:0]  source_shift;
  logic        source_rounding;
  logic [9:0]  rounding_bit;
  logic [3:0]  target_shift;

  assign {source_quotient, source_remainder} = QP_SPLIT[{1'b0, qs}];
  assign {target_quotient, target_remainder} = QP_SPLIT[qt];

  assign avc_dc  = ~src_hevc & dc_0;
  assign avc_4x4 = ~src_hevc & (tb_size == 2'd0);

  always_comb begin
    if (src_hevc) begin
      source_scale = LEVEL_SCALE[source_remainder];
      target_scale = QUANT_SCALE[target_remainder];
    end else if (dc_0) begin
      source_scale = NORM4[source_remainder][0];
      target_scale = AVC4[0][target_remainder];
    end else if (avc_4x4) begin
      source_scale = NORM4[source_remainder][class_0];
      target_scale = AVC4[class_0][target_remainder];
    end else begin
      source_scale = NORM8[source_remainder][class_0];
      target_scale = AVC8[class_0][target_remainder];
    end
  end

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

  // Multiply 1 shifts left by qs / 6 - b + 10 (0 to 16) and drops 10 bits,
  // so its rounding bit b - qs / 6 - 1 becomes bit 9 - source_shift.
  assign source_shift    = 5'd10 + {1'b0, source_quotient} - {1'b0, source_exponent};
  assign source_rounding = (source_shift < 5'd10) & ~(avc_dc & chroma);
  assign rounding_bit    = source_rounding ? (10'd512 >> source_shift) : 10'd0;

  // target shift S - 29, which is 3 + qt / 6 - tb_size
  assign target_shift = 4'd3 + target_quotient - {2'b00, tb_size};

  // c * w
  logic [4:0]       weight_negative;
  logic [4:0]       weight_one;
  logic [4:0]       weight_two;
  logic [5:0][23:0] weighted_rows;
  logic [23:0]      weighted_sum;
  logic [23:0]      weighted_carry;
  logic [23:0]      weighted;

  qrm_booth_recoder #(.WIDTH(10)) u_weight_recoder (
    .value    ({2'b00, weight_0}),
    .negative (weight_negative),
    .one      (weight_one),
    .two      (weight_two)
  );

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

  qrm_csa_tree #(.ROWS(6), .WIDTH(24)) u_weighted_tree (
    .rows  (weighted_rows),
    .sum   (weighted_sum),
    .carry (weighted_carry)
  );

  qrm_prefix_adder #(.WIDTH(24)) u_weighted_adder (
    .a   (weighted_sum),
    .b   (weighted_carry),
    .sum (weighted)
  );

  // scale digits
  logic [3:0] scale_negative;
  logic [3:0] scale_one;
  logic [3:0] scale_two;
  logic [7:0] quant_negative;
  logic [7:0] quant_one;
  logic [7:0] quant_two;

  qrm_booth_recoder #(.WIDTH(8)) u_scale_recoder (
    .value    ({1'b0, source_scale}),
    .negative (scale_negative),
    .one      (scale_one),
    .two      (scale_two)
  );

  qrm_booth_recoder #(.WIDTH(16)) u_quant_recoder (
    .value    ({1'b0, target_scale}),
    .negative (quant_negative),
    .one      (quant_one),
    .two      (quant_two)
  );

  logic [23:0] weighted_1;
  logic [3:0]  scale_negative_1;
  logic [3:0]  scale_one_1;
  logic [3:0]  scale_two_1;
  logic [4:0]  source_shift_1;
  logic [9:0]  rounding_bit_1;
  logic [15:0] recip_1;
  logic [7:0]  quant_negative_1;
  logic [7:0]  quant_one_1;
  logic [7:0]  quant_two_1;
  logic [3:0]  target_shift_1;
  logic        intra_1;

  always_ff @(posedge lane_clk) begin
    weighted_1       <= weighted;
    scale_negative_1 <= scale_negative;
    scale_one_1      <= scale_one;
    scale_two_1      <= scale_two;
    source_shift_1   <= source_shift;
    rounding_bit_1   <= rounding_bit;
    recip_1          <= recip_0;
    quant_negative_1 <= quant_negative;
    quant_one_1      <= quant_one;
    quant_two_1      <= quant_two;
    target_shift_1   <= target_shift;
    intra_1          <= intra;
  end

  // ==========================================================
  // Stage 2: c * w * k with rounding, R * Q rows and tree
  // ==========================================================

  logic [5:0][30:0] scaled_rows;
  logic [30:0]      scaled_sum;
  logic [30:0]      scaled_carry;
  logic [30:0]      scaled;

  qrm_partial_products #(
    .MULTIPLICAND_WIDTH (24),
    .DIGITS             (4),
    .PRODUCT_WIDTH      (31)
  ) u_scaled_rows (
    .multiplicand (weighted_1),
    .negative     (scale_negative_1),
    .one          (scale_one_1),
    .two          (scale_two_1),
    .rows         (scaled_rows[4:0])
  );

  assign scaled_rows[5] = {21'd0, rounding_bit_1};

  qrm_csa_tree #(.ROWS(6), .WIDTH(31)) u_scaled_tree (
    .rows  (scaled_rows),
    .sum   (scaled_sum),
    .carry (scaled_carry)
  );

  qrm_prefix_adder #(.WIDTH(31)) u_scaled_adder (
    .a   (scaled_sum),
    .b   (scaled_carry),
    .sum (scaled)
  );

  logic [8:0][30:0] target_rows;
  logic [30:0]      target_sum;
  logic [30:0]      target_carry;

  qrm_partial_products #(
    .MULTIPLICAND_WIDTH (17),
    .DIGITS             (8),
    .PRODUCT_WIDTH      (31)
  ) u_target_rows (
    .multiplicand ({1'b0, recip_1}),
    .negative     (quant_negative_1),
    .one          (quant_one_1),
    .two          (quant_two_1),
    .rows         (target_rows)
  );

  qrm_csa_tree #(.ROWS(9), .WIDTH(31)) u_target_tree (
    .rows  (target_rows),
    .sum   (target_sum),
    .carry (target_carry)
  );

  logic [30:0] scaled_2;
  logic [4:0]  source_shift_2;
  logic [30:0] target_sum_2;
  logic [30:0] target_carry_2;
  logic [3:0]  target_shift_2;
  logic        intra_2;

  always_ff @(posedge lane_clk) begin
    scaled_2       <= scaled;
    source_shift_2 <= source_shift_1;
    target_sum_2   <= target_sum;
    target_carry_2 <= target_carry;
    target_shift_2 <= target_shift_1;
    intra_2        <= intra_1;
  end

  // ==========================================================
  // Stage 3: shift and clip to d, R * Q add
  // ==========================================================

  logic [15:0] shifted;
  logic [30:0] overflow_mask;
  logic        dequant_overflow;
  logic [15:0] dequant;

  // d takes bits 25:10 of the sum shifted left by 0 to 16, and it
  // overflows when any sum bit that lands at or above bit 25 differs from
  // the sign
  assign shifted          = 16'(({{16{scaled_2[30]}}, scaled_2} << source_shift_2) >> 10);
  assign overflow_mask    = ~(31'h7fff_ffff >> (5'd6 + source_shift_2));
  assign dequant_overflow = |((scaled_2 ^ {31{scaled_2[30]}}) & overflow_mask);
  assign dequant          = dequant_overflow ? {scaled_2[30], {15{~scaled_2[30]}}} : shifted;

  logic [30:0] target_factor;

  qrm_prefix_adder #(.WIDTH(31)) u_target_adder (
    .a   (target_sum_2),
    .b   (target_carry_2),
    .sum (target_factor)
  );

  logic [15:0] dequant_3;
  logic [30:0] target_factor_3;
  logic [3:0]  target_shift_3;
  logic        intra_3;

  always_ff @(posedge lane_clk) begin
    dequant_3       <= dequant;
    target_factor_3 <= target_factor;
    target_shift_3  <= target_shift_2;
    intra_3         <= intra_2;
  end

  // ==========================================================
  // Stage 4: recode d, multiply 2 rows and two part trees
  // ==========================================================

  logic [7:0]       dequant_negative;
  logic [7:0]       dequant_one;
  logic [7:0]       dequant_two;
  logic [8:0][47:0] product_rows;

  qrm_booth_recoder #(.WIDTH(16)) u_dequant_recoder (
    .value    (dequant_3),
    .negative (dequant_negative),
    .one      (dequant_one),
    .two      (dequant_two)
  );

  qrm_partial_products #(
    .MULTIPLICAND_WIDTH (32),
    .DIGITS             (8),
    .PRODUCT_WIDTH      (48)
  ) u_product_rows (
    .multiplicand ({1'b0, target_factor_3}),
    .negative     (dequant_negative),
    .one          (dequant_one),
    .two          (dequant_two),
    .rows         (product_rows)
  );

  // two halves of the tree, finished in the next stage
  logic [1:0][47:0] lower_pair;
  logic [1:0][47:0] upper_pair;

  qrm_csa_tree #(.ROWS(5), .WIDTH(48)) u_lower_tree (
    .rows  (product_rows[4:0]),
    .sum   (lower_pair[0]),
    .carry (lower_pair[1])
  );

  qrm_csa_tree #(.ROWS(4), .WIDTH(48)) u_upper_tree (
    .rows  (product_rows[8:5]),
    .sum   (upper_pair[0]),
    .carry (upper_pair[1])
  );

  logic [3:0][47:0] product_rows_4;
  logic             dequant_sign_4;
  logic [3:0]       target_shift_4;
  logic             intra_4;

  always_ff @(posedge lane_clk) begin
    product_rows_4 <= {upper_pair, lower_pair};
    dequant_sign_4 <= dequant_3[15];
    target_shift_4 <= target_shift_3;
    intra_4        <= intra_3;
  end

  // ==========================================================
  // Stage 5: deadzone offset, last compression, target shift
  // ==========================================================

  // For d < 0 the level is -floor((|d| T + o 2^(S-9)) / 2^S), which equals
  // floor((d T + (511 - o) 2^(S-9) + 2^(S-9) - 1) / 2^S). The offset row
  // carries either constant, so no negation follows the multiply.
  logic [8:0]  offset_base;
  logic [5:0]  offset_exponent;
  logic [47:0] offset_row;

  always_comb begin
    if (dequant_sign_4) begin
      offset_base = intra_4 ? 9'd340 : 9'd426;
    end else begin
      offset_base = intra_4 ? 9'd171 : 9'd85;
    end
  end

  assign offset_exponent = 6'd20 + {2'b00, target_shift_4};
  assign offset_row      = ({39'd0, offset_base} << offset_exponent)
                         | ({48{dequant_sign_4}} & ~(48'hffff_ffff_ffff << offset_exponent));

  logic [47:0] product_sum;
  logic [47:0] product_carry;

  qrm_csa_tree #(.ROWS(5), .WIDTH(48)) u_final_tree (
    .rows  ({offset_row, product_rows_4}),
    .sum   (product_sum),
    .carry (product_carry)
  );

  // The level is floor(z / 2^S). Both rows of z are shifted right by S
  // here, and the carry out of the bits dropped comes along, so that the
  // sum of the three stays exact. The carry into bit p of the low sum is
  // its sum bit p xor both operand bits.
  logic [44:0] low_total;
  logic [44:0] carries;
  logic        low_carry;
  logic [18:0] high_sum;
  logic [18:0] high_carry;

  qrm_prefix_adder #(.WIDTH(45)) u_low_adder (
    .a   ({1'b0, product_sum[43:0]}),
    .b   ({1'b0, product_carry[43:0]}),
    .sum (low_total)
  );

  assign carries    = low_total ^ {1'b0, product_sum[43:0]} ^ {1'b0, product_carry[43:0]};
  assign low_carry  = carries[6'd29 + {2'b00, target_shift_4}];
  assign high_sum   = 19'(product_sum >> (6'd29 + {2'b00, target_shift_4}));
  assign high_carry = 19'(product_carry >> (6'd29 + {2'b00, target_shift_4}));

  logic [18:0] high_sum_5;
  logic [18:0] high_carry_5;
  logic        low_carry_5;
  logic [3:0]  target_shift_5;

  always_ff @(posedge lane_clk) begin
    high_sum_5     <= high_sum;
    high_carry_5   <= high_carry;
    low_carry_5    <= low_carry;
    target_shift_5 <= target_shift_4;
  end

  // ==========================================================
  // Stage 6: high add and clip into the output register
  // ==========================================================

  // The low carry enters as bit 0 of both operands, and bit 0 of the sum
  // is dropped.
  logic [19:0] high_total;
  logic        high_total_unused;
  logic [18:0] product_high;

  qrm_prefix_adder #(.WIDTH(20)) u_high_adder (
    .a   ({high_sum_5, low_carry_5}),
    .b   ({high_carry_5, low_carry_5}),
    .sum (high_total)
  );

  assign {product_high, high_total_unused} = high_total;

  // Only bits 18 - (S - 29) down to 0 of the sum are valid. Shifting left
  // and back by S - 29 extends the sign from there. Only S = 29 to 31 can
  // leave a level beyond 16 bits.
  logic [18:0] level_extended;
  logic        level_overflow;
  logic [15:0] level;

  assign level_extended = signed'(product_high << target_shift_5) >>> target_shift_5;
  assign level_overflow = |(level_extended[18:15] ^ {4{level_extended[18]}});
  assign level          = level_overflow ? {level_extended[18], {15{~level_extended[18]}}} : level_extended[15:0];

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      out_level <= '0;
    end else begin
      out_level <= live[5] ? level : 16'd0;
    end
  end

endmodule
