// ============================================================
// qrm_requant.sv
// Requantizer lanes behind one pipeline enable
// ============================================================

module qrm_requant #(
  parameter int N_LANES    = 4,
  parameter int SIDE_WIDTH = 40
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    advance,
  input  logic                    in_valid,
  input  logic [N_LANES-1:0]      in_active,
  input  logic [16*N_LANES-1:0]   in_coef,
  input  logic [8*N_LANES-1:0]    in_weight,
  input  logic [16*N_LANES-1:0]   in_recip,
  input  logic [3*N_LANES-1:0]    in_class,
  input  logic [N_LANES-1:0]      in_dc,
  input  logic                    in_src_hevc,
  input  logic                    in_chroma,
  input  logic [1:0]              in_tb_size,
  input  logic                    in_intra,
  input  logic [5:0]              in_qs,
  input  logic [6:0]              in_qt,
  input  logic [SIDE_WIDTH-1:0]   in_side,
  output logic                    out_valid,
  output logic [N_LANES-1:0]      out_active,
  output logic [16*N_LANES-1:0]   out_level,
  output logic [SIDE_WIDTH-1:0]   out_side
);

  // stages from the input register to the output register
  localparam int LATENCY = 5;

  // ==========================================================
  // Beat control and sideband
  // ==========================================================

  logic                  control_clk;
  logic [LATENCY:0]      valid;
  logic [SIDE_WIDTH-1:0] side [LATENCY+1];

  qrm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (advance & (in_valid | (|valid))),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:0], in_valid};
    end
  end

  always_ff @(posedge control_clk) begin
    side[0] <= in_side;
    for (int k = 1; k <= LATENCY; k++) begin
      side[k] <= side[k-1];
    end
  end

  assign out_valid = valid[LATENCY];
  assign out_side  = side[LATENCY];

  // shared input register
  logic       src_hevc;
  logic       chroma;
  logic [1:0] tb_size;
  logic       intra;
  logic [5:0] qs;
  logic [6:0] qt;

  always_ff @(posedge control_clk) begin
    src_hevc <= in_src_hevc;
    chroma   <= in_chroma;
    tb_size  <= in_tb_size;
    intra    <= in_intra;
    qs       <= in_qs;
    qt       <= in_qt;
  end

  // QP' / 6 and QP' % 6 of both QPs, and the left shift 15 - (S - 29) of
  // the target factor, which is 12 - qt / 6 + tb_size
  typedef logic [6:0] qp_split_t [128];

  function automatic qp_split_t qp_split_table();
    qp_split_t table_value;
    for (int qp = 0; qp < 128; qp++) begin
      table_value[qp] = {4'(qp / 6), 3'(qp % 6)};
    end
    return table_value;
  endfunction

  localparam qp_split_t QP_SPLIT = qp_split_table();

  logic [3:0] source_quotient;
  logic [2:0] source_remainder;
  logic [3:0] target_quotient;
  logic [2:0] target_remainder;
  logic [3:0] factor_shift;

  assign {source_quotient, source_remainder} = QP_SPLIT[{1'b0, qs}];
  assign {target_quotient, target_remainder} = QP_SPLIT[qt];
  assign factor_shift                        = 4'd12 - target_quotient + {2'b00, tb_size};

  // ==========================================================
  // Lanes
  // ==========================================================

  // The lanes take the reset from a register of their own, so that placement
  // can clone it like their other feeders. It delays the reset by one cycle.
  logic lane_rst;

  always_ff @(posedge clk) begin
    lane_rst <= rst;
  end

  for (genvar i = 0; i < N_LANES; i++) begin : g_lane
    qrm_lane u_lane (
      .clk              (clk),
      .rst              (lane_rst),
      .scan_en          (scan_en),
      .advance          (advance),
      .in_live          (in_valid & in_active[i]),
      .in_coef          (in_coef[16*i +: 16]),
      .in_weight        (in_weight[8*i +: 8]),
      .in_recip         (in_recip[16*i +: 16]),
      .in_class         (in_class[3*i +: 3]),
      .in_dc            (in_dc[i]),
      .src_hevc         (src_hevc),
      .chroma           (chroma),
      .tb_size          (tb_size),
      .intra            (intra),
      .source_quotient  (source_quotient),
      .source_remainder (source_remainder),
      .target_remainder (target_remainder),
      .factor_shift     (factor_shift),
      .out_live         (out_active[i]),
      .out_level        (out_level[16*i +: 16])
    );
  end

  // ==========================================================
  // Latency check
  // ==========================================================

  // The history ring is read only by the assertion, so synthesis removes
  // it together with the assertion. Entry n holds the beat offered at the
  // n-th advancing edge after reset, modulo the ring size.
  localparam int HISTORY = 8;

  typedef struct packed {
    logic                  valid;
    logic [N_LANES-1:0]    active;
    logic [SIDE_WIDTH-1:0] side;
  } history_t;

  logic [2:0] edge_count;
  logic       history_full;
  history_t   history [HISTORY];
  history_t   offered;
  history_t   delivered;

  assign offered.valid    = in_valid;
  assign offered.active   = in_valid ? in_active : '0;
  assign offered.side     = in_valid ? in_side : '0;
  assign delivered.valid  = out_valid;
  assign delivered.active = out_active;
  assign delivered.side   = out_valid ? out_side : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_count   <= '0;
      history_full <= 1'b0;
    end else if (advance) begin
      edge_count <= edge_count + 3'd1;
      if (edge_count == 3'(LATENCY)) begin
        history_full <= 1'b1;
      end
    end
    if (advance) begin
      history[edge_count] <= offered;
    end
  end

  // a beat offered at advancing edge n is in the output register after edge n + LATENCY
  always_ff @(posedge clk) begin
    if (!rst && history_full) begin
      latency_check: assert (delivered == history[3'(edge_count - 3'(LATENCY + 1))]);
    end
  end

endmodule
