// ============================================================
// qrm_tb_map.sv
// TB and CU sizes of each 8x8 block
// ============================================================

module qrm_tb_map (
  input  logic                          data_clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          write,
  input  logic                          write_half,
  input  logic [15:0]                   write_blocks,
  input  logic                          write_luma,
  input  logic                          write_cb,
  input  logic                          write_cr,
  input  logic [1:0]                    write_size,
  input  logic [1:0]                    write_cu_size,
  input  logic                          write_intra,
  input  logic                          write_dc,
  input  logic                          write_joint,

  input  logic                          read_half,
  output logic [31:0]                   read_luma_size,
  output logic [31:0]                   read_cb_size,
  output logic [31:0]                   read_cr_size,
  output logic [31:0]                   read_cu_size,
  output logic [15:0]                   read_intra,
  output logic [15:0]                   read_dc,
  output logic [15:0]                   read_joint
);

  localparam int FLAT_WIDTH = 4 * 32 + 3 * 16;

  logic [FLAT_WIDTH-1:0] half_fields [2];

  // one gate per half, opened by its writes
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [1:0]                   luma_size [16];
    logic [1:0]                   cb_size [16];
    logic [1:0]                   cr_size [16];
    logic [1:0]                   cu_size [16];
    logic                         intra [16];
    logic                         dc [16];
    logic                         joint [16];
    logic                         half_clk;
    logic [FLAT_WIDTH-1:0]        flat;

    qrm_clock_gate u_gate (
      .clk       (data_clk),
      .enable    (write & (write_half == h[0])),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (half_clk)
    );

    always_ff @(posedge half_clk) begin
      for (int b = 0; b < 16; b++) begin
        if (write & write_blocks[b]) begin
          if (write_luma) begin
            luma_size[b] <= write_size;
            cu_size[b]   <= write_cu_size;
            intra[b]     <= write_intra;
            dc[b]        <= write_dc;
          end
          if (write_cb) begin
            cb_size[b] <= write_size;
            joint[b]   <= write_joint;
          end
          if (write_cr) begin
            cr_size[b] <= write_size;
          end
        end
      end
    end

    always_comb begin
      for (int b = 0; b < 16; b++) begin
        flat[2*b +: 2]       = luma_size[b];
        flat[32 + 2*b +: 2]  = cb_size[b];
        flat[64 + 2*b +: 2]  = cr_size[b];
        flat[96 + 2*b +: 2]  = cu_size[b];
        flat[128 + b]        = intra[b];
        flat[144 + b]        = dc[b];
        flat[160 + b]        = joint[b];
      end
    end

    assign half_fields[h] = flat;
  end

  assign {read_joint, read_dc, read_intra, read_cu_size, read_cr_size, read_cb_size, read_luma_size} =
    half_fields[read_half];

endmodule
