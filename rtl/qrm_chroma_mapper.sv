// ============================================================
// qrm_chroma_mapper.sv
// Target QP of a component from the group QP
// ============================================================

module qrm_chroma_mapper
  import qrm_pkg::*;
(
  input  logic                    tgt_vvc,
  input  logic [4:0]              cb_offset,
  input  logic [4:0]              cr_offset,
  input  logic [4:0]              joint_offset,
  input  logic [TABLE_WIDTH-1:0]  cb_table,
  input  logic [TABLE_WIDTH-1:0]  cr_table,
  input  logic [TABLE_WIDTH-1:0]  joint_table,
  input  logic [5:0]              group_qp,
  input  logic [1:0]              comp,
  output logic [6:0]              target_qp
);

  logic [4:0]             offset;
  logic signed [7:0]      sum;
  logic [6:0]             index;
  logic [TABLE_WIDTH-1:0] table_bits;
  logic [6:0]             entry;
  logic signed [8:0]      shifted;
  logic [6:0]             chroma_qp;

  always_comb begin
    case (comp)
      2'd1:    offset = cb_offset;
      2'd2:    offset = cr_offset;
      default: offset = joint_offset;
    endcase
    case (comp)
      2'd1:    table_bits = cb_table;
      2'd2:    table_bits = cr_table;
      default: table_bits = joint_table;
    endcase
  end

  // HEVC adds the offset ahead of the table, VVC after it
  assign sum = $signed({2'b00, group_qp}) + $signed({{3{offset[4]}}, offset});

  always_comb begin
    if (tgt_vvc) begin
      index = {1'b0, group_qp};
    end else if (sum < 8'sd0) begin
      index = 7'd0;
    end else if (sum > 8'sd69) begin
      index = 7'd69;
    end else begin
      index = sum[6:0];
    end
  end

  assign entry   = table_bits[7*index +: 7];
  assign shifted = $signed({2'b00, entry}) + $signed({{4{offset[4]}}, offset});

  always_comb begin
    if (!tgt_vvc) begin
      chroma_qp = entry;
    end else if (shifted < 9'sd0) begin
      chroma_qp = 7'd0;
    end else if (shifted > 9'sd75) begin
      chroma_qp = 7'd75;
    end else begin
      chroma_qp = shifted[6:0];
    end
  end

  assign target_qp = (comp == 2'd0) ? {1'b0, group_qp} : chroma_qp;

endmodule
