// ============================================================
// tb_map_miter.sv
// TB map against its intra write mutant
// ============================================================

module tb_map_miter #(
  parameter int CHECK = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        write,
  input  logic        write_half,
  input  logic [15:0] write_blocks,
  input  logic        write_luma,
  input  logic        write_cb,
  input  logic        write_cr,
  input  logic [1:0]  write_size,
  input  logic [1:0]  write_cu_size,
  input  logic        write_intra,
  input  logic        write_dc,
  input  logic        write_joint,
  input  logic        read_half,
  input  logic [1:0]  fill_start
);

  // CHECK 0 compares the read port, CHECK 1 adds both halves' contents for
  // the induction, and CHECK 2 covers an intra flag that differs.
  localparam int INTRA = 128;

  logic [31:0] read_luma_size [2];
  logic [31:0] read_cb_size [2];
  logic [31:0] read_cr_size [2];
  logic [31:0] read_cu_size [2];
  logic [15:0] read_intra [2];
  logic [15:0] read_dc [2];
  logic [15:0] read_joint [2];

  tb_map_reference u_reference (
    .data_clk (clk), .rst, .scan_en (1'b0), .write, .write_half, .write_blocks, .write_luma,
    .write_cb, .write_cr, .write_size, .write_cu_size, .write_intra, .write_dc, .write_joint,
    .read_half,
    .read_luma_size (read_luma_size[0]),
    .read_cb_size   (read_cb_size[0]),
    .read_cr_size   (read_cr_size[0]),
    .read_cu_size   (read_cu_size[0]),
    .read_intra     (read_intra[0]),
    .read_dc        (read_dc[0]),
    .read_joint     (read_joint[0])
  );

  tb_map_mutant u_mutant (
    .data_clk (clk), .rst, .scan_en (1'b0), .write, .write_half, .write_blocks, .write_luma,
    .write_cb, .write_cr, .write_size, .write_cu_size, .write_intra, .write_dc, .write_joint,
    .read_half,
    .read_luma_size (read_luma_size[1]),
    .read_cb_size   (read_cb_size[1]),
    .read_cr_size   (read_cr_size[1]),
    .read_cu_size   (read_cu_size[1]),
    .read_intra     (read_intra[1]),
    .read_dc        (read_dc[1]),
    .read_joint     (read_joint[1])
  );

  // ----------------------------------------------------------
  // Fills and the stream rule
  // ----------------------------------------------------------

  // A fill of a half is the writes of one region, and fill_start opens the
  // next one. It is a free input, so every placement of the writer's
  // region boundaries is covered. Each block of each half records whether
  // the current fill has written it, whether by a luma TB, and the intra
  // flag of its first write.
  logic started = 1'b0;
  logic [15:0] seen [2];
  logic [15:0] luma_seen [2];
  logic [15:0] value [2];

  always_ff @(posedge clk) begin
    started <= 1'b1;
    for (int h = 0; h < 2; h++) begin
      for (int b = 0; b < 16; b++) begin
        logic wrote;
        wrote = write & (write_half == h[0]) & write_blocks[b];
        if (rst | fill_start[h]) begin
          seen[h][b]      <= wrote;
          luma_seen[h][b] <= wrote & write_luma;
        end else begin
          seen[h][b]      <= seen[h][b] | wrote;
          luma_seen[h][b] <= luma_seen[h][b] | (wrote & write_luma);
        end
        if (wrote & (rst | fill_start[h] | ~seen[h][b])) begin
          value[h][b] <= write_intra;
        end
      end
    end
  end

  // Every beat of one CU carries the CU's intra flag, and the TBs that
  // write a block in one region all lie in the CU that covers it.
  always_comb begin
    if (!started) begin
      assume (rst);
    end
    for (int h = 0; h < 2; h++) begin
      for (int b = 0; b < 16; b++) begin
        if (write && (write_half == h[0]) && write_blocks[b] && seen[h][b] && !fill_start[h] && !rst) begin
          assume (write_intra == value[h][b]);
        end
      end
    end
  end

  // ----------------------------------------------------------
  // Checks
  // ----------------------------------------------------------

  // The reader reads a half only once its region is written, and then only
  // its in-picture blocks, each of which the region's luma TBs cover.
  if (CHECK <= 1) begin : g_ports
    always_comb begin
      if (started) begin
        assert (read_luma_size[0] == read_luma_size[1]);
        assert (read_cb_size[0] == read_cb_size[1]);
        assert (read_cr_size[0] == read_cr_size[1]);
        assert (read_cu_size[0] == read_cu_size[1]);
        assert (read_dc[0] == read_dc[1]);
        assert (read_joint[0] == read_joint[1]);
        for (int b = 0; b < 16; b++) begin
          if (luma_seen[read_half][b]) begin
            assert (read_intra[0][b] == read_intra[1][b]);
          end
        end
      end
    end
  end

  if (CHECK == 1) begin : g_contents
    always_comb begin
      if (started) begin
        for (int h = 0; h < 2; h++) begin
          assert (u_reference.half_fields[h][INTRA-1:0] == u_mutant.half_fields[h][INTRA-1:0]);
          assert (u_reference.half_fields[h][175:INTRA+16] == u_mutant.half_fields[h][175:INTRA+16]);
          for (int b = 0; b < 16; b++) begin
            if (luma_seen[h][b]) begin
              assert (seen[h][b]);
              assert (u_reference.half_fields[h][INTRA+b] == value[h][b]);
            end
            if (seen[h][b]) begin
              assert (u_mutant.half_fields[h][INTRA+b] == value[h][b]);
            end
          end
        end
      end
    end
  end

  if (CHECK == 2) begin : g_reach
    always_comb begin
      if (started) begin
        cover (read_intra[0] != read_intra[1]);
      end
    end
  end

endmodule
