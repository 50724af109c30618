// ============================================================
// qrm_chroma_mapper.sv
// Target QP of a unit from its group QP
// ============================================================

module qrm_chroma_mapper
  import qrm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    tgt_vvc,
  input  logic [4:0]              cb_offset,
  input  logic [4:0]              cr_offset,
  input  logic [4:0]              joint_offset,
  input  logic [TABLE_WIDTH-1:0]  cb_table,
  input  logic [TABLE_WIDTH-1:0]  cr_table,
  input  logic [TABLE_WIDTH-1:0]  joint_table,

  input  logic                    index_load,
  input  logic [5:0]              request_qp,
  input  logic                    entry_load,
  input  logic                    target_load,
  input  logic [5:0]              group_qp,
  input  logic [1:0]              comp,
  output logic [6:0]              target_qp
);

  // The index clip, the table read and the VVC offset take one cycle each,
  // loaded with the weight fetch's read A, read B and row capture, so the
  // queue entry takes a registered QP.

  // ------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------

  logic index_clk;
  logic entry_clk;
  logic target_clk;

  qrm_clock_gate u_index_gate (
    .clk       (clk),
    .enable    (index_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (index_clk)
  );

  qrm_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (entry_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  qrm_clock_gate u_target_gate (
    .clk       (clk),
    .enable    (target_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (target_clk)
  );

  // ------------------------------------------------------------
  // Table indices
  // ------------------------------------------------------------

  // HEVC adds the offset ahead of the table, VVC after it
  function automatic logic [6:0] table_index(input logic vvc, input logic [5:0] qp, input logic [4:0] offset);
    logic signed [7:0] sum;
    sum = $signed({2'b00, qp}) + $signed({{3{offset[4]}}, offset});
    if (vvc) begin
      return {1'b0, qp};
    end else if (sum < 8'sd0) begin
      return 7'd0;
    end else if (sum > 8'sd69) begin
      return 7'd69;
    end else begin
      return sum[6:0];
    end
  endfunction

  logic [6:0] cb_index;
  logic [6:0] cr_index;
  logic [6:0] joint_index;

  always_ff @(posedge index_clk) begin
    cb_index    <= table_index(tgt_vvc, request_qp, cb_offset);
    cr_index    <= table_index(tgt_vvc, request_qp, cr_offset);
    joint_index <= table_index(tgt_vvc, request_qp, joint_offset);
  end

  // ------------------------------------------------------------
  // Table reads
  // ------------------------------------------------------------

  logic [6:0] cb_entry;
  logic [6:0] cr_entry;
  logic [6:0] joint_entry;

  always_ff @(posedge entry_clk) begin
    cb_entry    <= cb_table[7*cb_index +: 7];
    cr_entry    <= cr_table[7*cr_index +: 7];
    joint_entry <= joint_table[7*joint_index +: 7];
  end

  // ------------------------------------------------------------
  // Component select and VVC offset
  // ------------------------------------------------------------

  logic [4:0]        offset;
  logic [6:0]        entry;
  logic signed [8:0] shifted;
  logic [6:0]        chroma_qp;

  always_comb begin
    case (comp)
      2'd1: begin
        offset = cb_offset;
        entry  = cb_entry;
      end
      2'd2: begin
        offset = cr_offset;
        entry  = cr_entry;
      end
      default: begin
        offset = joint_offset;
        entry  = joint_entry;
      end
    endcase
  end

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

  always_ff @(posedge target_clk) begin
    target_qp <= (comp == 2'd0) ? {1'b0, group_qp} : chroma_qp;
  end

endmodule
