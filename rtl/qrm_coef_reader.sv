// ============================================================
// qrm_coef_reader.sv
// Drains complete regions in canonical order
// ============================================================

module qrm_coef_reader
  import qrm_coef_pkg::*;
#(
  parameter int UNITS = 3
) (
  input  logic                          clk,
  input  logic                          data_clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [13:0]                   width,
  input  logic [13:0]                   height,
  input  logic [1:0]                    group_size,
  input  logic                          src_hevc,
  input  logic                          run,
  input  logic                          start,
  input  logic                          busy,

  input  logic [1:0]                    half_full,
  input  logic [1:0]                    slot_ready,
  input  logic [7:0]                    slot0_region_x,
  input  logic [7:0]                    slot1_region_x,
  input  logic [7:0]                    slot0_region_y,
  input  logic [7:0]                    slot1_region_y,
  input  logic                          slot0_map,
  input  logic                          slot1_map,
  input  logic [1:0]                    slot0_region_z,
  input  logic [1:0]                    slot1_region_z,
  input  logic [5:0]                    group_qp,
  input  logic                          predictor_room,
  input  logic                          group_room,

  output logic                          map_half,
  input  logic [31:0]                   map_luma_size,
  input  logic [31:0]                   map_cb_size,
  input  logic [31:0]                   map_cr_size,
  input  logic [31:0]                   map_cu_size,
  input  logic [15:0]                   map_intra,
  input  logic [15:0]                   map_dc,
  input  logic [15:0]                   map_joint,

  output logic                          group_qp_slot,
  output logic [3:0]                    group_qp_index,
  output logic                          group_start,
  output logic                          group_start_slot,
  output logic [3:0]                    group_start_index,
  output logic [31:0]                   group_cu_size,

  input  logic                          unit_pop,
  output logic                          read_a,
  output logic                          read_b,
  output logic                          read_half,
  output logic [7:0]                    read_word,
  output unit_info_t                    request_info,
  output logic [4:0]                    request_slot,
  output logic [7:0]                    request_qpmap_address,
  output logic                          request_qpmap_map,
  output logic [5:0]                    request_group_qp,
  output logic                          region_read,
  output logic                          region_read_half,
  output logic                          active_any,
  output logic                          units_outstanding
);

  // ------------------------------------------------------------
  // Region start
  // ------------------------------------------------------------

  logic        active;
  logic        half;
  logic [3:0]  group;
  logic [1:0]  component;
  logic [5:0]  index;
  logic [15:0] in_picture;
  logic        region_start;

  logic [7:0]  start_x;
  logic [7:0]  start_y;
  logic [13:0] remaining_x;
  logic [13:0] remaining_y;
  logic [2:0]  columns;
  logic [2:0]  rows;
  logic [15:0] start_in_picture;

  assign region_start = ~active & run & ~start & ~busy & half_full[half] & slot_ready[half];

  assign start_x     = half ? slot1_region_x : slot0_region_x;
  assign start_y     = half ? slot1_region_y : slot0_region_y;
  assign remaining_x = width - {1'b0, start_x, 5'b00000};
  assign remaining_y = height - {1'b0, start_y, 5'b00000};
  assign columns     = (remaining_x >= 14'd32) ? 3'd4 : {1'b0, remaining_x[4:3]};
  assign rows        = (remaining_y >= 14'd32) ? 3'd4 : {1'b0, remaining_y[4:3]};

  // block b of the region sits at column {b[2], b[0]} and row {b[3], b[1]}
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic [3:0] code;
      code                = 4'(b);
      start_in_picture[b] = ({1'b0, code[2], code[0]} < columns) & ({1'b0, code[3], code[1]} < rows);
    end
  end

  // ------------------------------------------------------------
  // Unit sequence
  // ------------------------------------------------------------

  logic [5:0]      luma_unit;
  logic [3:0]      chroma_unit;
  logic [5:0]      last_index;
  logic [3:0]      last_group;
  logic [3:0]      block;
  logic            unit_in_picture;
  logic            group_first;
  logic            hold_group;
  logic            issue_free;
  logic            load;
  logic            step;
  logic            next_group;
  logic [15:0]     later_blocks;
  logic [15:0]     group_blocks;

  logic [1:0]      size;
  logic            block_intra;
  logic            block_dc;
  logic            block_joint;
  logic [5:0]      size_mask;
  logic [5:0]      tb_unit;
  logic [2:0]      unit_x;
  logic [2:0]      unit_y;
  logic [2:0]      keep;
  logic [2:0]      identity;
  unit_request_t   next_request;

  always_comb begin
    case (group_size)
      2'd0: begin
        luma_unit    = {group, index[1:0]};
        chroma_unit  = group;
        last_group   = 4'd15;
        group_blocks = 16'h0001 << group;
      end
      2'd1: begin
        luma_unit    = {group[1:0], index[3:0]};
        chroma_unit  = {group[1:0], index[1:0]};
        last_group   = 4'd3;
        group_blocks = 16'h000F << {group[1:0], 2'b00};
      end
      default: begin
        luma_unit    = index;
        chroma_unit  = index[3:0];
        last_group   = 4'd0;
        group_blocks = 16'hFFFF;
      end
    endcase
    case ({group_size, component != 2'd0})
      {2'd0, 1'b0}: last_index = 6'd3;
      {2'd0, 1'b1}: last_index = 6'd0;
      {2'd1, 1'b0}: last_index = 6'd15;
      {2'd1, 1'b1}: last_index = 6'd3;
      {2'd2, 1'b0}: last_index = 6'd63;
      default:      last_index = 6'd15;
    endcase
  end

  assign block           = (component == 2'd0) ? luma_unit[5:2] : chroma_unit;
  assign unit_in_picture = in_picture[block];
  assign group_first     = (component == 2'd0) & (index == 6'd0);
  assign later_blocks    = 16'hFFFE << block;

  // the predictor must be able to take the group's record before the group starts
  assign hold_group = group_first & unit_in_picture & ~(predictor_room & group_room);
  assign load       = active & unit_in_picture & ~hold_group & issue_free;
  assign step       = active & (~unit_in_picture | load);
  assign next_group = (group_first & ~unit_in_picture) | ((component == 2'd2) & (index == last_index));

  always_ff @(posedge clk) begin
    if (rst) begin
      active    <= 1'b0;
      half      <= 1'b0;
      group     <= '0;
      component <= '0;
      index     <= '0;
    end else if (start) begin
      active    <= 1'b0;
      half      <= 1'b0;
    end else if (region_start) begin
      active    <= 1'b1;
      group     <= '0;
      component <= '0;
      index     <= '0;
    end else if (step) begin
      if (next_group) begin
        component <= '0;
        index     <= '0;
        group     <= group + 4'd1;
        if (group == last_group) begin
          active <= 1'b0;
          half   <= ~half;
        end
      end else if (index == last_index) begin
        component <= component + 2'd1;
        index     <= '0;
      end else begin
        index <= index + 6'd1;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (region_start) begin
      in_picture <= start_in_picture;
    end
  end

  // ------------------------------------------------------------
  // Unit request
  // ------------------------------------------------------------

  assign map_half = half;

  always_comb begin
    block_intra = map_intra[block];
    block_dc    = map_dc[block];
    block_joint = map_joint[block];
    case (component)
      2'd0:    size = map_luma_size[2*block +: 2];
      2'd1:    size = map_cb_size[2*block +: 2];
      default: size = map_cr_size[2*block +: 2];
    endcase
    case (size)
      2'd0:    size_mask = 6'b000000;
      2'd1:    size_mask = 6'b000011;
      2'd2:    size_mask = 6'b001111;
      default: size_mask = 6'b111111;
    endcase
    keep = ~((3'd1 << size) - 3'd1);
    if (component == 2'd0) begin
      tb_unit = luma_unit & size_mask;
      unit_x  = {luma_unit[4], luma_unit[2], luma_unit[0]};
      unit_y  = {luma_unit[5], luma_unit[3], luma_unit[1]};
    end else begin
      tb_unit = {2'b00, chroma_unit & size_mask[3:0]};
      unit_x  = {1'b0, chroma_unit[2], chroma_unit[0]};
      unit_y  = {1'b0, chroma_unit[3], chroma_unit[1]};
    end
    identity = {1'b0, component == 2'd2, component == 2'd1} + (block_intra ? 3'd0 : 3'd3);
  end

  always_comb begin
    next_request                   = '0;
    next_request.half              = half;
    next_request.info.comp         = ((component == 2'd1) & block_joint) ? 2'd3 : component;
    next_request.info.tb_size      = size;
    next_request.info.tb_unit      = tb_unit;
    next_request.info.tb_x         = unit_x & keep;
    next_request.info.tb_y         = unit_y & keep;
    next_request.info.intra        = block_intra;
    next_request.info.dc           = (component == 2'd0) ? block_dc : ~src_hevc;
    next_request.info.block        = block;
    next_request.info.segment_last = (tb_unit == size_mask) | (index == last_index);
    next_request.info.group_last   = (component == 2'd2) & ((in_picture & group_blocks & later_blocks) == 16'h0000);
    next_request.info.region_last  = (component == 2'd2) & ((in_picture & later_blocks) == 16'h0000);
    next_request.unit              = (component == 2'd0) ? {1'b0, luma_unit} :
                                                           {2'b10, component == 2'd2, chroma_unit};
    next_request.slot              = {2'b00, size, 1'b0} + {1'b0, size, 2'b00} + {2'b00, identity};
    next_request.qpmap_address     = {half ? slot1_region_z : slot0_region_z,
                                      (component == 2'd0) ? luma_unit : {chroma_unit, 2'b00}};
    next_request.qpmap_map         = half ? slot1_map : slot0_map;
    next_request.group_qp          = group_qp;
  end

  assign group_qp_slot  = half;
  assign group_qp_index = group;

  // ------------------------------------------------------------
  // Group records
  // ------------------------------------------------------------

  logic [31:0] cu_sizes;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      cu_sizes[2*b +: 2] = in_picture[b] ? map_cu_size[2*b +: 2] : 2'd0;
    end
    case (group_size)
      2'd0:    group_cu_size = {30'd0, cu_sizes[2*group +: 2]};
      2'd1:    group_cu_size = {24'd0, cu_sizes[8*group[1:0] +: 8]};
      default: group_cu_size = cu_sizes;
    endcase
  end

  assign group_start       = load & group_first;
  assign group_start_slot  = half;
  assign group_start_index = group;

  // ------------------------------------------------------------
  // Issue register
  // ------------------------------------------------------------

  localparam int COUNT_WIDTH = $clog2(UNITS + 1);

  logic                   issue_valid;
  logic                   issue_phase;
  logic [COUNT_WIDTH-1:0] outstanding;
  logic                   credit;
  logic                   issue_clk;
  unit_request_t          request;

  // a unit is read only when the queue has an entry kept for it
  assign credit     = outstanding != COUNT_WIDTH'(UNITS);
  assign issue_free = ~issue_valid | issue_phase;
  assign read_a     = issue_valid & ~issue_phase & credit;
  assign read_b     = issue_valid & issue_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_phase <= 1'b0;
      outstanding <= '0;
    end else begin
      if (read_a) begin
        issue_phase <= 1'b1;
      end else if (issue_free) begin
        issue_valid <= load;
        issue_phase <= 1'b0;
      end
      outstanding <= outstanding + COUNT_WIDTH'(read_a) - COUNT_WIDTH'(unit_pop);
    end
  end

  qrm_clock_gate u_issue_gate (
    .clk       (data_clk),
    .enable    (load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    request <= next_request;
  end

  assign request_info          = request.info;
  assign request_slot          = request.slot;
  assign request_qpmap_address = request.qpmap_address;
  assign request_qpmap_map     = request.qpmap_map;
  assign request_group_qp      = request.group_qp;

  assign read_half        = request.half;
  assign read_word        = {request.unit, issue_phase};
  assign region_read      = read_b & request.info.region_last;
  assign region_read_half = request.half;

  assign active_any        = active | issue_valid;
  assign units_outstanding = outstanding != '0;

endmodule
