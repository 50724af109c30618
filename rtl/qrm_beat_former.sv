// ============================================================
// qrm_beat_former.sv
// Cuts unit segments into beats of N levels
// ============================================================

module qrm_beat_former
#(
  parameter int N_LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  advance,

  input  logic                  head_valid,
  input  logic [5:0]            head_tb_unit,
  input  logic                  head_segment_last,
  input  logic                  head_group_last,
  input  logic                  head_region_last,
  input  logic [255:0]          head_coefs,
  input  logic [127:0]          head_weights,
  input  logic [255:0]          head_recips,
  input  logic                  next_valid,
  input  logic [255:0]          next_coefs,
  input  logic [127:0]          next_weights,
  input  logic [255:0]          next_recips,

  output logic                  pop,
  output logic                  region_sent,
  output logic                  beat_valid,
  output logic [N_LANES-1:0]    beat_active,
  output logic [16*N_LANES-1:0] beat_coefs,
  output logic [8*N_LANES-1:0]  beat_weights,
  output logic [16*N_LANES-1:0] beat_recips,
  output logic [4*N_LANES-1:0]  beat_positions,
  output logic [2:0]            beat_count,
  output logic [9:0]            beat_index,
  output logic                  beat_group_last,
  output logic [2:0]            beat_split
);

  localparam int N = N_LANES;
  localparam logic [4:0] LANES = 5'(N_LANES);

  logic [3:0] position;
  logic [4:0] available;
  logic       straddle;
  logic [4:0] count;
  logic [4:0] reach;
  logic       finish;
  logic       take;

  // ------------------------------------------------------------
  // Beat size
  // ------------------------------------------------------------

  // only a segment's last unit ends a beat early, every other beat may
  // run on into the next unit of the same TB
  assign available = 5'd16 - {1'b0, position};

  always_comb begin
    if (head_segment_last & (available < LANES)) begin
      count    = available;
      straddle = 1'b0;
    end else begin
      count    = LANES;
      straddle = available < LANES;
    end
  end

  assign reach       = {1'b0, position} + count;
  assign finish      = reach >= 5'd16;
  assign beat_valid  = head_valid & (~straddle | next_valid);
  assign take        = advance & beat_valid;
  assign pop         = take & finish;
  assign region_sent = pop & head_region_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
    end else if (take) begin
      position <= reach[3:0];
    end
  end

  // ------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic [4:0] lane_reach;
      logic [3:0] lane_position;
      lane_reach    = {1'b0, position} + 5'(i);
      lane_position = lane_reach[3:0];
      beat_active[i]          = 5'(i) < count;
      beat_positions[4*i +: 4] = lane_position;
      if (lane_reach[4]) begin
        beat_coefs[16*i +: 16]  = next_coefs[16*lane_position +: 16];
        beat_weights[8*i +: 8]  = next_weights[8*lane_position +: 8];
        beat_recips[16*i +: 16] = next_recips[16*lane_position +: 16];
      end else begin
        beat_coefs[16*i +: 16]  = head_coefs[16*lane_position +: 16];
        beat_weights[8*i +: 8]  = head_weights[8*lane_position +: 8];
        beat_recips[16*i +: 16] = head_recips[16*lane_position +: 16];
      end
    end
  end

  assign beat_count      = count[2:0];
  assign beat_index      = {head_tb_unit, position};
  assign beat_group_last = head_group_last & finish;
  assign beat_split      = straddle ? available[2:0] : 3'd7;

endmodule
