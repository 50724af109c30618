// ============================================================
// writer_spacing.sv
// Row pass and DC hold loads never meet
// ============================================================

module writer_spacing #(
  parameter int CHECK = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        start,
  input  logic        coef_valid,
  input  logic [63:0] coef_data,
  input  logic [2:0]  coef_count,
  input  logic [9:0]  coef_index,
  input  logic [2:0]  coef_tb_x,
  input  logic [2:0]  coef_tb_y,
  input  logic [1:0]  coef_tb_size,
  input  logic [1:0]  coef_cu_size,
  input  logic [1:0]  coef_comp,
  input  logic        coef_intra,
  input  logic [1:0]  coef_kind,
  input  logic        coef_last,
  input  logic        region_read,
  input  logic        region_read_half
);

  // CHECK 0 claims the lemma alone, CHECK 1 adds the register relation
  // for the induction.
  writer_reference u_writer (
    .clk, .data_clk (clk), .rst, .scan_en (1'b0), .run, .start, .coef_valid, .coef_ready (),
    .coef_data, .coef_count, .coef_index, .coef_tb_x, .coef_tb_y, .coef_tb_size, .coef_cu_size,
    .coef_comp, .coef_intra, .coef_kind, .coef_last, .region_read, .region_read_half,
    .half_full (), .busy (), .write_half (), .even_write (), .even_address (), .even_data (),
    .odd_write (), .odd_address (), .odd_data (), .map_write (), .map_half (), .map_blocks (),
    .map_luma (), .map_cb (), .map_cr (), .map_size (), .map_cu_size (), .map_intra (),
    .map_dc (), .map_joint ()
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

  // The row pass loads at the end of a cycle with dc_step1 at 1, and the
  // DC holds at the end of a cycle with dc_step2 at 1, so no edge loads both.
  always_comb begin
    if (started) begin
      assert (!(u_writer.dc_step1 && u_writer.dc_step2));
    end
  end

  if (CHECK == 1) begin : g_registers
    always_comb begin
      if (started) begin
        assert (!(u_writer.dc_step1 && u_writer.dc_beat));
        if (u_writer.in_valid && u_writer.in_dc_last) begin
          assert (!u_writer.coef_ready);
        end
        if (u_writer.dc_step1) begin
          assert (!u_writer.coef_ready && !u_writer.in_valid);
        end
      end
    end
  end

endmodule
