// ============================================================
// qrm_coef_writer.sv
// Packs coefficient beats into buffer rows
// ============================================================

module qrm_coef_writer #(
  parameter int N_LANES = 4
) (
  input  logic                  clk,
  input  logic                  data_clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  run,
  input  logic                  start,
  input  logic                  last_region,

  input  logic                  coef_valid,
  output logic                  coef_ready,
  input  logic [16*N_LANES-1:0] coef_data,
  input  logic [2:0]            coef_count,
  input  logic [9:0]            coef_index,
  input  logic [2:0]            coef_tb_x,
  input  logic [2:0]            coef_tb_y,
  input  logic [1:0]            coef_tb_size,
  input  logic [1:0]            coef_cu_size,
  input  logic [1:0]            coef_comp,
  input  logic                  coef_intra,
  input  logic [1:0]            coef_kind,
  input  logic                  coef_last,

  input  logic                  region_read,
  input  logic                  region_read_half,
  output logic [1:0]            half_full,
  output logic                  busy,

  output logic                  write_half,
  output logic                  even_write,
  output logic [7:0]            even_address,
  output logic [63:0]           even_data,
  output logic                  odd_write,
  output logic [7:0]            odd_address,
  output logic [63:0]           odd_data,

  output logic                  map_write,
  output logic                  map_half,
  output logic [15:0]           map_blocks,
  output logic                  map_luma,
  output logic                  map_cb,
  output logic                  map_cr,
  output logic [1:0]            map_size,
  output logic [1:0]            map_cu_size,
  output logic                  map_intra,
  output logic                  map_dc,
  output logic                  map_joint
);

  localparam int N = N_LANES;

  localparam logic [1:0] KIND_PLAIN     = 2'd0;
  localparam logic [1:0] KIND_LUMA_DC   = 2'd1;
  localparam logic [1:0] KIND_CHROMA_DC = 2'd2;
  localparam logic [1:0] KIND_AC        = 2'd3;

  // ------------------------------------------------------------
  // Stream input registers
  // ------------------------------------------------------------

  logic        accept;
  logic        fill_half;
  logic        fill_half_next;
  logic [4:0]  pin_dc_end;
  logic        pin_dc_last;
  logic        ready_next;
  logic [1:0]  full_view;
  logic        picture_end;
  logic        regions_taken;

  logic        in_valid;
  logic        in_half;
  logic        in_dc_last;
  logic [15:0] in_level [N];
  logic [2:0]  in_count;
  logic [9:0]  in_index;
  logic [2:0]  in_tb_x;
  logic [2:0]  in_tb_y;
  logic [1:0]  in_tb_size;
  logic [1:0]  in_cu_size;
  logic [1:0]  in_comp;
  logic        in_intra;
  logic [1:0]  in_kind;
  logic        in_last;

  logic        input_clk;

  logic        w_last;
  logic        w_half;

  assign accept         = coef_valid & coef_ready;
  assign fill_half_next = fill_half ^ (accept & coef_last);

  // a DC block's last beat closes the port for two cycles while the transform runs
  assign pin_dc_end  = {1'b0, coef_index[3:0]} + {2'b00, coef_count};
  assign pin_dc_last = ((coef_kind == KIND_LUMA_DC) & (pin_dc_end == 5'd16)) |
                       ((coef_kind == KIND_CHROMA_DC) & (pin_dc_end == 5'd4));

  // halves being closed count as full
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      full_view[h] = half_full[h] |
                     (in_valid & in_last & (in_half == h[0])) |
                     (w_last & (w_half == h[0]));
    end
  end

  // The port closes after the picture's last region, since a free half would
  // otherwise take the next picture's beats before its START.
  assign picture_end = accept & coef_last & last_region;

  assign ready_next = run & ~start & ~regions_taken & ~picture_end & ~full_view[fill_half_next] &
                      ~(accept & pin_dc_last) & ~(in_valid & in_dc_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_ready    <= 1'b0;
      fill_half     <= 1'b0;
      regions_taken <= 1'b0;
      in_valid      <= 1'b0;
      in_half       <= 1'b0;
      in_dc_last    <= 1'b0;
      in_last       <= 1'b0;
      in_kind       <= KIND_PLAIN;
    end else begin
      coef_ready    <= ready_next;
      fill_half     <= start ? 1'b0 : fill_half_next;
      regions_taken <= ~start & (regions_taken | picture_end);
      in_valid      <= accept;
      if (accept) begin
        in_half    <= fill_half;
        in_dc_last <= pin_dc_last;
        in_last    <= coef_last;
        in_kind    <= coef_kind;
      end
    end
  end

  qrm_clock_gate u_input_gate (
    .clk       (data_clk),
    .enable    (accept),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    for (int i = 0; i < N; i++) begin
      in_level[i] <= coef_data[16*i +: 16];
    end
    in_count   <= coef_count;
    in_index   <= coef_index;
    in_tb_x    <= coef_tb_x;
    in_tb_y    <= coef_tb_y;
    in_tb_size <= coef_tb_size;
    in_cu_size <= coef_cu_size;
    in_comp    <= coef_comp;
    in_intra   <= coef_intra;
  end

  // ------------------------------------------------------------
  // Row assembly
  // ------------------------------------------------------------

  logic        plain_beat;
  logic        dc_beat;
  logic [1:0]  offset;
  logic [3:0]  fill;
  logic [15:0] window [12];
  logic [15:0] residue [3];
  logic [15:0] luma_held [16];
  logic [15:0] cb_held [4];
  logic [15:0] cr_held [4];
  logic [15:0] dc_value;

  logic [5:0]  luma_origin;
  logic [3:0]  chroma_origin;
  logic [6:0]  unit_base;
  logic [7:0]  row_a;
  logic [7:1]  row_b;
  logic [6:0]  unit_a;
  logic [6:0]  unit_b;
  logic        complete_a;
  logic        complete_b;
  logic [63:0] data_a;
  logic [63:0] data_b;

  logic        rows_clk;
  logic        w_even_write;
  logic        w_odd_write;
  logic [7:0]  w_even_address;
  logic [7:0]  w_odd_address;
  logic [63:0] w_even_data;
  logic [63:0] w_odd_data;

  assign plain_beat = in_valid & ((in_kind == KIND_PLAIN) | (in_kind == KIND_AC));
  assign dc_beat    = in_valid & ((in_kind == KIND_LUMA_DC) | (in_kind == KIND_CHROMA_DC));
  assign offset     = in_index[1:0];
  assign fill       = {2'b00, offset} + {1'b0, in_count};

  always_comb begin
    for (int q = 0; q < 12; q++) begin
      window[q] = '0;
      for (int s = 0; s < 4; s++) begin
        if (offset == s[1:0]) begin
          if (q < s) begin
            window[q] = residue[q % 3];
          end else if (q - s < N) begin
            window[q] = in_level[(q - s) % N];
          end
        end
      end
    end
    if ((in_kind == KIND_AC) & (in_index[9:2] == 8'd0)) begin
      window[0] = dc_value;
    end
  end

  // unit addresses of the two rows a beat can complete
  assign luma_origin   = {in_tb_y[2], in_tb_x[2], in_tb_y[1], in_tb_x[1], in_tb_y[0], in_tb_x[0]};
  assign chroma_origin = {in_tb_y[1], in_tb_x[1], in_tb_y[0], in_tb_x[0]};

  always_comb begin
    case (in_comp)
      2'd0:    unit_base = {1'b0, luma_origin};
      2'd2:    unit_base = {3'b101, chroma_origin};
      default: unit_base = {3'b100, chroma_origin};
    endcase
  end

  // the first level of an AC block is replaced by its transformed DC
  always_comb begin
    case (in_comp)
      2'd0:    dc_value = luma_held[luma_origin[3:0]];
      2'd2:    dc_value = cr_held[chroma_origin[1:0]];
      default: dc_value = cb_held[chroma_origin[1:0]];
    endcase
  end

  assign row_a      = in_index[9:2];
  assign row_b      = row_a[7:1] + {6'd0, row_a[0]};
  assign unit_a     = unit_base + {1'b0, row_a[7:2]};
  assign unit_b     = unit_base + {1'b0, row_b[7:2]};
  assign complete_a = fill >= 4'd4;
  assign complete_b = fill >= 4'd8;
  assign data_a     = {window[3], window[2], window[1], window[0]};
  assign data_b     = {window[7], window[6], window[5], window[4]};

  qrm_clock_gate u_rows_gate (
    .clk       (data_clk),
    .enable    (plain_beat),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (rows_clk)
  );

  // consecutive rows sit in opposite banks, so each bank takes one row
  always_ff @(posedge rows_clk) begin
    if (row_a[0]) begin
      w_even_address <= {unit_b, row_b[1]};
      w_even_data    <= data_b;
      w_odd_address  <= {unit_a, row_a[1]};
      w_odd_data     <= data_a;
    end else begin
      w_even_address <= {unit_a, row_a[1]};
      w_even_data    <= data_a;
      w_odd_address  <= {unit_b, row_b[1]};
      w_odd_data     <= data_b;
    end
    for (int q = 0; q < 3; q++) begin
      if (fill < 4'd4) begin
        residue[q] <= window[q];
      end else if (fill < 4'd8) begin
        residue[q] <= window[4 + q];
      end else begin
        residue[q] <= window[8 + q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_even_write <= 1'b0;
      w_odd_write  <= 1'b0;
      w_last       <= 1'b0;
      w_half       <= 1'b0;
    end else begin
      w_even_write <= plain_beat & (row_a[0] ? complete_b : complete_a);
      w_odd_write  <= plain_beat & (row_a[0] ? complete_a : complete_b);
      w_last       <= plain_beat & in_last;
      if (plain_beat) begin
        w_half <= in_half;
      end
    end
  end

  assign write_half   = w_half;
  assign even_write   = w_even_write;
  assign even_address = w_even_address;
  assign even_data    = w_even_data;
  assign odd_write    = w_odd_write;
  assign odd_address  = w_odd_address;
  assign odd_data     = w_odd_data;

  // ------------------------------------------------------------
  // Half status
  // ------------------------------------------------------------

  // a half is full from its last row write until the reader has read it
  always_ff @(posedge clk) begin
    if (rst) begin
      half_full <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (w_last & (w_half == h[0])) begin
          half_full[h] <= 1'b1;
        end else if (region_read & (region_read_half == h[0])) begin
          half_full[h] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // AVC DC blocks
  // ------------------------------------------------------------

  logic        collect_clk;
  logic        rows_pass_clk;
  logic        luma_clk;
  logic        cb_clk;
  logic        cr_clk;
  logic [15:0] collected [16];
  logic [3:0]  lane_of [16];
  logic        dc_step1;
  logic        dc_step2;
  logic        dc_luma;
  logic        dc_cr;
  logic [17:0] rows_pass [16];
  logic [19:0] columns_pass [16];
  logic [15:0] transformed [16];

  qrm_clock_gate u_collect_gate (
    .clk       (data_clk),
    .enable    (dc_beat),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (collect_clk)
  );

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      lane_of[k] = 4'(k) - in_index[3:0];
    end
  end

  always_ff @(posedge collect_clk) begin
    for (int k = 0; k < 16; k++) begin
      if (4'(k) >= in_index[3:0] && lane_of[k] < 4'(in_count)) begin
        collected[k] <= in_level[32'(lane_of[k]) % N];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dc_step1 <= 1'b0;
      dc_step2 <= 1'b0;
      dc_luma  <= 1'b0;
      dc_cr    <= 1'b0;
    end else begin
      dc_step1 <= dc_beat & in_dc_last;
      dc_step2 <= dc_step1;

      if (dc_beat & in_dc_last) begin
        dc_luma <= in_kind == KIND_LUMA_DC;
        dc_cr   <= in_comp == 2'd2;
      end
    end
  end

  // row pass of H c H
  qrm_clock_gate u_rows_pass_gate (
    .clk       (data_clk),
    .enable    (dc_step1),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (rows_pass_clk)
  );

  always_ff @(posedge rows_pass_clk) begin
    if (dc_luma) begin
      for (int i = 0; i < 4; i++) begin
        rows_pass[4*i]   <= hadamard_sum(collected[4*i], collected[4*i+1], collected[4*i+2], collected[4*i+3], 0);
        rows_pass[4*i+1] <= hadamard_sum(collected[4*i], collected[4*i+1], collected[4*i+2], collected[4*i+3], 1);
        rows_pass[4*i+2] <= hadamard_sum(collected[4*i], collected[4*i+1], collected[4*i+2], collected[4*i+3], 2);
        rows_pass[4*i+3] <= hadamard_sum(collected[4*i], collected[4*i+1], collected[4*i+2], collected[4*i+3], 3);
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        rows_pass[2*i]   <= 18'(signed'(collected[2*i])) + 18'(signed'(collected[2*i+1]));
        rows_pass[2*i+1] <= 18'(signed'(collected[2*i])) - 18'(signed'(collected[2*i+1]));
      end
    end
  end

  // column pass and clip16
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      columns_pass[k] = '0;
    end
    if (dc_luma) begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          columns_pass[4*i+j] = 20'(hadamard_wide(rows_pass[j], rows_pass[4+j], rows_pass[8+j], rows_pass[12+j], i));
        end
      end
    end else begin
      for (int j = 0; j < 2; j++) begin
        columns_pass[j]   = 20'(signed'(rows_pass[j])) + 20'(signed'(rows_pass[2+j]));
        columns_pass[2+j] = 20'(signed'(rows_pass[j])) - 20'(signed'(rows_pass[2+j]));
      end
    end
    for (int k = 0; k < 16; k++) begin
      transformed[k] = clip16(columns_pass[k]);
    end
  end

  // The TBs of a macroblock arrive together, so one macroblock of DC values
  // is held, and the next macroblock's DC block overwrites it.
  qrm_clock_gate u_luma_gate (
    .clk       (data_clk),
    .enable    (dc_step2 & dc_luma),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (luma_clk)
  );

  qrm_clock_gate u_cb_gate (
    .clk       (data_clk),
    .enable    (dc_step2 & ~dc_luma & ~dc_cr),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (cb_clk)
  );

  qrm_clock_gate u_cr_gate (
    .clk       (data_clk),
    .enable    (dc_step2 & ~dc_luma & dc_cr),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (cr_clk)
  );

  // unit z of the macroblock takes the result of row {z[3], z[1]}, column {z[2], z[0]}
  always_ff @(posedge luma_clk) begin
    for (int z = 0; z < 16; z++) begin
      luma_held[z] <= transformed[8*((z >> 3) & 1) + 4*((z >> 1) & 1) + 2*((z >> 2) & 1) + (z & 1)];
    end
  end

  always_ff @(posedge cb_clk) begin
    for (int z = 0; z < 4; z++) begin
      cb_held[z] <= transformed[z];
    end
  end

  always_ff @(posedge cr_clk) begin
    for (int z = 0; z < 4; z++) begin
      cr_held[z] <= transformed[z];
    end
  end

  // ------------------------------------------------------------
  // TB map write
  // ------------------------------------------------------------

  logic [3:0] block_origin;
  logic [3:0] block_care;

  always_comb begin
    if (in_comp == 2'd0) begin
      block_origin = luma_origin[5:2];
      case (in_tb_size)
        2'd0, 2'd1: block_care = 4'b1111;
        2'd2:       block_care = 4'b1100;
        default:    block_care = 4'b0000;
      endcase
    end else begin
      block_origin = chroma_origin;
      case (in_tb_size)
        2'd0:    block_care = 4'b1111;
        2'd1:    block_care = 4'b1100;
        default: block_care = 4'b0000;
      endcase
    end
    for (int b = 0; b < 16; b++) begin
      map_blocks[b] = ((4'(b) ^ block_origin) & block_care) == 4'b0000;
    end
  end

  assign map_write   = plain_beat;
  assign map_half    = in_half;
  assign map_luma    = in_comp == 2'd0;
  assign map_cb      = (in_comp == 2'd1) | (in_comp == 2'd3);
  assign map_cr      = in_comp == 2'd2;
  assign map_size    = in_tb_size;
  assign map_cu_size = in_cu_size;
  assign map_intra   = in_intra;
  assign map_dc      = in_kind == KIND_AC;
  assign map_joint   = in_comp == 2'd3;

  assign busy = in_valid | w_even_write | w_odd_write | w_last | dc_step1 | dc_step2;

  // ------------------------------------------------------------
  // Inverse Hadamard butterflies
  // ------------------------------------------------------------

  function automatic logic [17:0] hadamard_sum(
    input logic [15:0] x0,
    input logic [15:0] x1,
    input logic [15:0] x2,
    input logic [15:0] x3,
    input int          row
  );
    logic signed [17:0] sum01;
    logic signed [17:0] difference01;
    logic signed [17:0] sum23;
    logic signed [17:0] difference23;
    sum01        = 18'(signed'(x0)) + 18'(signed'(x1));
    difference01 = 18'(signed'(x0)) - 18'(signed'(x1));
    sum23        = 18'(signed'(x2)) + 18'(signed'(x3));
    difference23 = 18'(signed'(x2)) - 18'(signed'(x3));
    case (row)
      0:       return sum01 + sum23;
      1:       return sum01 - sum23;
      2:       return difference01 - difference23;
      default: return difference01 + difference23;
    endcase
  endfunction

  function automatic logic [19:0] hadamard_wide(
    input logic [17:0] x0,
    input logic [17:0] x1,
    input logic [17:0] x2,
    input logic [17:0] x3,
    input int          row
  );
    logic signed [19:0] sum01;
    logic signed [19:0] difference01;
    logic signed [19:0] sum23;
    logic signed [19:0] difference23;
    sum01        = 20'(signed'(x0)) + 20'(signed'(x1));
    difference01 = 20'(signed'(x0)) - 20'(signed'(x1));
    sum23        = 20'(signed'(x2)) + 20'(signed'(x3));
    difference23 = 20'(signed'(x2)) - 20'(signed'(x3));
    case (row)
      0:       return sum01 + sum23;
      1:       return sum01 - sum23;
      2:       return difference01 - difference23;
      default: return difference01 + difference23;
    endcase
  endfunction

  function automatic logic [15:0] clip16(input logic [19:0] value);
    if ($signed(value) > 20'sd32767) begin
      return 16'h7FFF;
    end else if ($signed(value) < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
