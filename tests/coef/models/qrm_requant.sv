// ============================================================
// qrm_requant.sv
// Keyed requantizer stand-in for the unit testbench
// ============================================================

// Six advancing stages and a keyed mix of every lane input, so that a
// misrouted weight, reciprocal, QP, class or DC flag shows in the level.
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
  localparam int L = 5;
  logic                  valid [L+1];
  logic [N_LANES-1:0]    active [L+1];
  logic [16*N_LANES-1:0] level [L+1];
  logic [SIDE_WIDTH-1:0] side [L+1];
  logic [16*N_LANES-1:0] mixed;

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      logic [15:0] c;
      c = in_coef[16*i +: 16];
      if (!in_active[i] || c == 16'd0) mixed[16*i +: 16] = 16'd0;
      else mixed[16*i +: 16] = c ^ {in_weight[8*i +: 8], 8'd0} ^ in_recip[16*i +: 16] ^
                               {in_class[3*i +: 3], in_dc[i], in_src_hevc, in_chroma, in_tb_size,
                                in_intra, in_qt} ^ {in_qs, 10'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s <= L; s++) valid[s] <= 1'b0;
    end else if (advance) begin
      valid[0]  <= in_valid;
      active[0] <= in_active;
      level[0]  <= mixed;
      side[0]   <= in_side;
      for (int s = 1; s <= L; s++) begin
        valid[s]  <= valid[s-1];
        active[s] <= active[s-1];
        level[s]  <= level[s-1];
        side[s]   <= side[s-1];
      end
    end
  end

  assign out_valid  = valid[L];
  assign out_active = active[L];
  assign out_level  = level[L];
  assign out_side   = side[L];
endmodule
