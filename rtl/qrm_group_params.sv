// ============================================================
// qrm_group_params.sv
// Per-beat QPs, position classes and DC flags
// ============================================================

module qrm_group_params
#(
  parameter int N_LANES = 4
) (
  input  logic                  source_hevc,
  input  logic                  dc_unit,
  input  logic [1:0]            comp,
  input  logic [1:0]            size,
  input  logic                  intra_unit,
  input  logic [5:0]            qs,
  input  logic [6:0]            qt,
  input  logic [4*N_LANES-1:0]  positions,

  output logic [3*N_LANES-1:0]  lane_class,
  output logic [N_LANES-1:0]    lane_dc,
  output logic                  src_hevc,
  output logic                  chroma,
  output logic [1:0]            tb_size,
  output logic                  intra,
  output logic [5:0]            source_qp,
  output logic [6:0]            target_qp
);

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      logic [1:0] k;
      logic [1:0] j;
      logic       dc;
      logic [2:0] class4;
      logic [2:0] class8;
      k  = positions[4*i+2 +: 2];
      j  = positions[4*i +: 2];
      dc = dc_unit & (positions[4*i +: 4] == 4'd0);

      // class4 from the parities of row and column
      if (~k[0] & ~j[0]) begin
        class4 = 3'd0;
      end else if (k[0] & j[0]) begin
        class4 = 3'd1;
      end else begin
        class4 = 3'd2;
      end

      // class8 from row and column modulo 4
      if ((k == 2'd0) & (j == 2'd0)) begin
        class8 = 3'd0;
      end else if (k[0] & j[0]) begin
        class8 = 3'd1;
      end else if ((k == 2'd2) & (j == 2'd2)) begin
        class8 = 3'd2;
      end else if (((k == 2'd0) & j[0]) | (k[0] & (j == 2'd0))) begin
        class8 = 3'd3;
      end else if (((k == 2'd0) & (j == 2'd2)) | ((k == 2'd2) & (j == 2'd0))) begin
        class8 = 3'd4;
      end else begin
        class8 = 3'd5;
      end

      lane_dc[i]            = dc;
      lane_class[3*i +: 3]  = dc ? 3'd0 : (size == 2'd0) ? class4 : class8;
    end
  end

  assign src_hevc  = source_hevc;
  assign chroma    = comp != 2'd0;
  assign tb_size   = size;
  assign intra     = intra_unit;
  assign source_qp = qs;
  assign target_qp = qt;

endmodule
