// ============================================================
// qrm_output_stage.sv
// Level buffer, coded flags and group records
// ============================================================

module qrm_output_stage
  import qrm_coef_pkg::*;
#(
  parameter int N_LANES = 4
) (
  input  logic                  clk,
  input  logic                  data_clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [1:0]            group_size,

  output logic                  advance,
  input  logic                  in_valid,
  input  logic                  out_valid,
  input  logic [N_LANES-1:0]    out_active,
  input  logic [16*N_LANES-1:0] out_level,
  input  beat_side_t            out_side,

  output logic                  level_valid,
  input  logic                  level_ready,
  output logic [16*N_LANES-1:0] level_data,
  output logic [2:0]            level_count,
  output logic [9:0]            level_index,
  output logic [2:0]            level_tb_x,
  output logic [2:0]            level_tb_y,
  output logic [1:0]            level_tb_size,
  output logic [1:0]            level_comp,
  output logic                  level_last,

  input  logic                  group_start,
  input  logic                  group_start_slot,
  input  logic [3:0]            group_start_index,
  input  logic [31:0]           group_start_cu_size,
  output logic                  group_room,
  output logic                  group_done_valid,
  output logic                  group_done_slot,
  output logic [3:0]            group_done_index,
  output logic [15:0]           group_done_coded,
  output logic [31:0]           group_done_cu_size,

  output logic                  empty
);

  localparam int N = N_LANES;

  // ------------------------------------------------------------
  // Level buffer
  // ------------------------------------------------------------

  logic                  head_valid;
  logic                  second_valid;
  logic                  push;
  logic                  pop;
  logic                  head_from_second;
  logic                  head_load;
  logic                  second_load;
  logic                  head_clk;
  logic                  second_clk;
  logic [16*N-1:0]       second_level;
  level_side_t           second_side;
  level_side_t           head_side;

  // the requantizer holds only while both entries and its output are full,
  // so a ready that falls with a beat in flight loses nothing
  assign advance = ~(head_valid & second_valid & out_valid);

  assign push             = advance & out_valid;
  assign pop              = head_valid & level_ready;
  assign head_from_second = pop & second_valid;
  assign head_load        = head_from_second | (push & (~head_valid | pop));
  assign second_load      = push & head_valid & ~pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid   <= (head_valid & ~pop) | push | head_from_second;
      second_valid <= (second_valid & ~pop) | second_load;
    end
  end

  qrm_clock_gate u_head_gate (
    .clk       (data_clk),
    .enable    (head_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  qrm_clock_gate u_second_gate (
    .clk       (data_clk),
    .enable    (second_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_level <= out_level;
    second_side  <= out_side.level;
  end

  always_ff @(posedge head_clk) begin
    if (rst) begin
      level_data <= '0;
      head_side  <= '0;
    end else if (head_from_second) begin
      level_data <= second_level;
      head_side  <= second_side;
    end else begin
      level_data <= out_level;
      head_side  <= out_side.level;
    end
  end

  assign level_valid   = head_valid;
  assign level_count   = head_side.count;
  assign level_index   = head_side.index;
  assign level_tb_x    = head_side.tb_x;
  assign level_tb_y    = head_side.tb_y;
  assign level_tb_size = head_side.tb_size;
  assign level_comp    = head_side.comp;
  assign level_last    = head_side.group_last;

  // ------------------------------------------------------------
  // Coded flags
  // ------------------------------------------------------------

  logic [3:0]  block_mask;
  logic [15:0] beat_coded;
  logic [15:0] coded;

  always_comb begin
    case (group_size)
      2'd0:    block_mask = 4'b0000;
      2'd1:    block_mask = 4'b0011;
      default: block_mask = 4'b1111;
    endcase
    beat_coded = '0;
    for (int i = 0; i < N; i++) begin
      logic [3:0] block;
      block = (3'(i) < out_side.split) ? out_side.block : out_side.next_block;
      if (out_active[i] & (out_level[16*i +: 16] != 16'd0)) begin
        beat_coded[block & block_mask] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coded <= '0;
    end else if (push) begin
      coded <= out_side.level.group_last ? 16'd0 : (coded | beat_coded);
    end
  end

  // ------------------------------------------------------------
  // Group records
  // ------------------------------------------------------------

  logic        record_slot [2];
  logic [3:0]  record_index [2];
  logic [31:0] record_cu_size [2];
  logic [1:0]  records;
  logic        record_write;
  logic        record_read;
  logic        record_pop;
  logic        done_clk;

  assign record_pop = push & out_side.level.group_last;
  assign group_room = records != 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      records          <= '0;
      record_write     <= 1'b0;
      record_read      <= 1'b0;
      group_done_valid <= 1'b0;
    end else begin
      records          <= records + {1'b0, group_start} - {1'b0, record_pop};
      group_done_valid <= record_pop;
      if (group_start) begin
        record_write <= ~record_write;
      end
      if (record_pop) begin
        record_read <= ~record_read;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (group_start) begin
      record_slot[record_write]    <= group_start_slot;
      record_index[record_write]   <= group_start_index;
      record_cu_size[record_write] <= group_start_cu_size;
    end
  end

  qrm_clock_gate u_done_gate (
    .clk       (data_clk),
    .enable    (record_pop),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (done_clk)
  );

  always_ff @(posedge done_clk) begin
    group_done_slot    <= record_slot[record_read];
    group_done_index   <= record_index[record_read];
    group_done_cu_size <= record_cu_size[record_read];
    group_done_coded   <= coded | beat_coded;
  end

  // ------------------------------------------------------------
  // Beats in the requantizer
  // ------------------------------------------------------------

  logic [3:0] inflight;

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight <= '0;
    end else begin
      inflight <= inflight + {3'd0, advance & in_valid} - {3'd0, push};
    end
  end

  assign empty = (inflight == 4'd0) & ~head_valid & ~group_done_valid & (records == 2'd0);

endmodule
