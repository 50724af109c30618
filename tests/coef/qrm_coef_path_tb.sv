// ============================================================
// qrm_coef_path_tb.sv
// Unit testbench of the coefficient path
// ============================================================

`timescale 1ns/1ps

module qrm_coef_path_tb;
  import qrm_pkg::*;

  parameter int N = 4;

  localparam int WIDTH    = 80;
  localparam int HEIGHT   = 48;
  localparam int COLUMNS  = 3;
  localparam int REGIONS  = 6;
  localparam int MAX_BEATS = 20000;

  // ------------------------------------------------------------
  // Options
  // ------------------------------------------------------------

  int  seed;
  int  group_size;
  bit  avc;
  bit  vvc;
  bit  stalls;
  bit  gaps;
  bit  full;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("group=%d", group_size)) group_size = 1;
    avc    = $test$plusargs("avc");
    vvc    = $test$plusargs("vvc");
    stalls = $test$plusargs("stalls");
    gaps   = $test$plusargs("gaps");
    full   = $test$plusargs("full");
    void'($urandom(seed));
  end

  // ------------------------------------------------------------
  // Device
  // ------------------------------------------------------------

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  picture_config_t        cfg;
  logic                   run = 1'b0;
  logic [TABLE_WIDTH-1:0] cb_table;
  logic [TABLE_WIDTH-1:0] cr_table;
  logic [TABLE_WIDTH-1:0] joint_table;
  logic                   src_weight_write = 1'b0;
  logic [7:0]             src_weight_address;
  logic [63:0]            src_weight_data;
  logic [1:0]             recip_write = 2'b00;
  logic [7:0]             recip_address;
  logic [63:0]            recip_data;

  logic                   coef_valid = 1'b0;
  logic                   coef_ready;
  logic [16*N-1:0]        coef_data;
  logic [2:0]             coef_count;
  logic [9:0]             coef_index;
  logic [2:0]             coef_tb_x;
  logic [2:0]             coef_tb_y;
  logic [1:0]             coef_tb_size;
  logic [1:0]             coef_cu_size;
  logic [1:0]             coef_comp;
  logic                   coef_intra;
  logic [1:0]             coef_kind;
  logic                   coef_last;

  logic                   level_valid;
  logic                   level_ready = 1'b1;
  logic [16*N-1:0]        level_data;
  logic [2:0]             level_count;
  logic [9:0]             level_index;
  logic [2:0]             level_tb_x;
  logic [2:0]             level_tb_y;
  logic [1:0]             level_tb_size;
  logic [1:0]             level_comp;
  logic                   level_last;

  logic [1:0]             slot_ready;
  logic [7:0]             slot_x [2];
  logic [7:0]             slot_y [2];
  logic [5:0]             group_qp;
  logic [31:0]            qpmap_read_data;
  logic                   predictor_room = 1'b1;
  logic                   slot_release;
  logic                   group_qp_slot;
  logic [3:0]             group_qp_index;
  logic                   qpmap_read;
  logic                   qpmap_read_map;
  logic [7:0]             qpmap_read_address;
  logic                   group_done_valid;
  logic                   group_done_slot;
  logic [3:0]             group_done_index;
  logic [15:0]            group_done_coded;
  logic [31:0]            group_done_cu_size;
  logic                   levels_idle;

  always #0.5 clk = ~clk;

  qrm_coef_path #(.N_LANES(N)) dut (
    .clk, .rst, .scan_en(1'b0), .cfg, .run, .busy(1'b0),
    .cb_table, .cr_table, .joint_table,
    .src_weight_write, .src_weight_address, .src_weight_data,
    .recip_write, .recip_address, .recip_data,
    .coef_valid, .coef_ready, .coef_data, .coef_count, .coef_index, .coef_tb_x, .coef_tb_y,
    .coef_tb_size, .coef_cu_size, .coef_comp, .coef_intra, .coef_kind, .coef_last,
    .level_valid, .level_ready, .level_data, .level_count, .level_index, .level_tb_x,
    .level_tb_y, .level_tb_size, .level_comp, .level_last,
    .slot_ready,
    .slot0_region_x(slot_x[0]), .slot1_region_x(slot_x[1]),
    .slot0_region_y(slot_y[0]), .slot1_region_y(slot_y[1]),
    .slot0_map(1'b0), .slot1_map(1'b1), .slot0_region_z(2'd0), .slot1_region_z(2'd0),
    .group_qp, .qpmap_read_data, .predictor_room,
    .slot_release, .group_qp_slot, .group_qp_index,
    .qpmap_read, .qpmap_read_map, .qpmap_read_address,
    .group_done_valid, .group_done_slot, .group_done_index, .group_done_coded,
    .group_done_cu_size, .levels_idle
  );

  // ------------------------------------------------------------
  // Reference content
  // ------------------------------------------------------------

  logic [63:0] weight_memory [256];
  logic [63:0] recip_memory [2][256];

  function automatic int table_entry(int which, int e);
    return (e * (3 + 2 * which) + 1 + which) % 76;
  endfunction

  function automatic int offset_of(int comp);
    case (comp)
      1:       return 3;
      2:       return -2;
      default: return 5;
    endcase
  endfunction

  // the source QP is constant inside a CU, so the word follows the CU's first block
  int cu_first_block [REGIONS][16];

  function automatic logic [17:0] qp_word(int region, int address);
    int key;
    key = cu_first_block[region][(address % 64) / 4] + 16 * region;
    return {6'((key * 7 + 2) % 64), 6'((key * 3 + 1) % 64), 6'((key * 5 + 7) % 64)};
  endfunction

  function automatic int region_group_qp(int region, int group);
    return (region * 7 + group * 5 + 10) % 52 + 4;
  endfunction

  function automatic int target_qp(int region, int group, int comp);
    int qp;
    int index;
    int chroma;
    qp = region_group_qp(region, group);
    if (comp == 0) return qp;

    // VVC adds the offset after the table, HEVC before it
    if (vvc) begin
      chroma = table_entry(comp - 1, qp) + offset_of(comp);
      if (chroma < 0) chroma = 0;
      if (chroma > 75) chroma = 75;
      return chroma;
    end
    index = qp + offset_of(comp);
    if (index < 0) index = 0;
    if (index > 69) index = 69;
    return table_entry(comp - 1, index);
  endfunction

  function automatic int zorder(int x, int y);
    return (x & 1) | ((y & 1) << 1) | ((x & 2) << 1) | ((y & 2) << 2) | ((x & 4) << 2) | ((y & 4) << 3);
  endfunction

  function automatic int z_x(int z);
    return (z & 1) | ((z >> 1) & 2) | ((z >> 2) & 4);
  endfunction

  function automatic int z_y(int z);
    return ((z >> 1) & 1) | ((z >> 2) & 2) | ((z >> 3) & 4);
  endfunction

  function automatic int class_of(int i, int j, int size);
    if (size == 0) begin
      if (i % 2 == 0 && j % 2 == 0) return 0;
      if (i % 2 == 1 && j % 2 == 1) return 1;
      return 2;
    end
    i = i % 4;
    j = j % 4;
    if (i == 0 && j == 0) return 0;
    if (i % 2 == 1 && j % 2 == 1) return 1;
    if (i == 2 && j == 2) return 2;
    if ((i == 0 && j % 2 == 1) || (j == 0 && i % 2 == 1)) return 3;
    if ((i == 0 && j == 2) || (i == 2 && j == 0)) return 4;
    return 5;
  endfunction

  function automatic logic [15:0] clip16(int value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  // per region and buffer unit: levels and the TB that covers it
  int   unit_level [REGIONS][96][16];
  int   unit_tb [REGIONS][96];
  int   unit_number [REGIONS][96];
  int   unit_size [REGIONS][96];
  int   unit_origin_x [REGIONS][96];
  int   unit_origin_y [REGIONS][96];
  int   unit_comp [REGIONS][96];
  int   unit_intra [REGIONS][96];
  int   unit_dc [REGIONS][96];
  int   block_cu [REGIONS][16];
  int   tb_count;

  typedef struct {
    int levels [];
    int comp;
    int x;
    int y;
    int size;
    int cu_size;
    int intra;
    int kind;
    int owner;
  } tb_t;

  tb_t region_tbs [$];
  int  macroblock_first [$];

  typedef struct {
    logic [16*N-1:0] data;
    int count;
    int index;
    int tb_x;
    int tb_y;
    int tb_size;
    int cu_size;
    int comp;
    int intra;
    int kind;
    int last;
  } beat_t;

  beat_t stream [$];
  beat_t expected [$];

  typedef struct {
    int slot;
    int index;
    logic [15:0] coded;
    logic [31:0] cu_size;
  } record_t;

  record_t records [$];

  function automatic int random_level();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 50) return 0;
    if (pick < 53) return (pick == 50) ? 32767 : -32768;
    return int'($urandom_range(0, 600)) - 300;
  endfunction

  // a TB's levels go to the units it covers, and the TB joins the region's list
  task automatic add_tb(int region, int comp, int x, int y, int size, int cu_size, int intra, int kind, int owner);
    tb_t tb;
    int  side;
    int  units;
    bit  zero;
    side  = 1 << size;
    units = side * side;
    zero  = $urandom_range(0, 3) == 0;
    tb.comp    = comp;
    tb.x       = x;
    tb.y       = y;
    tb.size    = size;
    tb.cu_size = cu_size;
    tb.intra   = intra;
    tb.kind    = kind;
    tb.owner   = owner;
    if (kind == 1) begin
      tb.levels = new[16];
    end else if (kind == 2) begin
      tb.levels = new[4];
    end else begin
      tb.levels = new[16 * units];
    end
    foreach (tb.levels[p]) tb.levels[p] = zero ? 0 : random_level();
    if (kind == 0 || kind == 3) begin
      for (int t = 0; t < units; t++) begin
        int u;
        if (comp == 0) u = zorder(x + z_x(t), y + z_y(t));
        else           u = 64 + ((comp == 2) ? 16 : 0) + zorder(x + z_x(t), y + z_y(t));
        unit_tb[region][u]       = tb_count;
        unit_number[region][u]   = t;
        unit_size[region][u]     = size;
        unit_origin_x[region][u] = x;
        unit_origin_y[region][u] = y;
        unit_comp[region][u]     = comp;
        unit_intra[region][u]    = intra;
        unit_dc[region][u]       = avc && (kind == 3 || comp != 0);
        for (int p = 0; p < 16; p++) unit_level[region][u][p] = tb.levels[16 * t + p];
      end
    end
    tb_count++;
    region_tbs.push_back(tb);
  endtask

  task automatic split_luma(int region, int x, int y, int side, int cu_size, int intra);
    if (side > 4 && $urandom_range(0, 2) == 0) begin
      for (int q = 0; q < 4; q++) split_luma(region, x + (q % 2) * side / 2, y + (q / 2) * side / 2, side / 2, cu_size, intra);
    end else begin
      add_tb(region, 0, x / 4, y / 4, $clog2(side) - 2, cu_size, intra, 0, 0);
    end
  endtask

  task automatic split_chroma(int region, int x, int y, int side, int cu_size, int intra, int joint);
    if (side > 4 && $urandom_range(0, 2) == 0) begin
      for (int q = 0; q < 4; q++) begin
        split_chroma(region, x + (q % 2) * side / 2, y + (q / 2) * side / 2, side / 2, cu_size, intra, joint);
      end
    end else begin
      add_tb(region, joint ? 3 : 1, x / 4, y / 4, $clog2(side) - 2, cu_size, intra, 0, 0);
      add_tb(region, 2, x / 4, y / 4, $clog2(side) - 2, cu_size, intra, 0, 0);
    end
  endtask

  // CU quadtree of an HEVC region, split wherever the picture edge cuts it
  task automatic split_cu(int region, int x, int y, int side);
    int picture_x;
    int picture_y;
    int cu_size;
    int intra;
    picture_x = (region % COLUMNS) * 32 + x;
    picture_y = (region / COLUMNS) * 32 + y;
    if (picture_x >= WIDTH || picture_y >= HEIGHT) return;
    if (side > 8 && (picture_x + side > WIDTH || picture_y + side > HEIGHT || $urandom_range(0, 2) == 0)) begin
      for (int q = 0; q < 4; q++) split_cu(region, x + (q % 2) * side / 2, y + (q / 2) * side / 2, side / 2);
      return;
    end
    cu_size = $clog2(side) - 3;
    intra   = $urandom_range(0, 1);
    for (int b = 0; b < 16; b++) begin
      if (z_x(b) * 8 >= x && z_x(b) * 8 < x + side && z_y(b) * 8 >= y && z_y(b) * 8 < y + side) begin
        block_cu[region][b]       = cu_size;
        cu_first_block[region][b] = zorder(x / 8, y / 8);
      end
    end
    split_luma(region, x, y, side, cu_size, intra);
    split_chroma(region, x / 2, y / 2, side / 2, cu_size, intra, vvc && $urandom_range(0, 3) == 0);
  endtask

  // AVC macroblock: Intra16x16 with DC blocks, or 4x4 or 8x8 TBs, chroma always with DC blocks
  task automatic add_macroblock(int region, int m);
    int x;
    int y;
    int kind;
    int intra;
    int dc_tb;
    x     = (m % 2) * 16;
    y     = (m / 2) * 16;
    kind  = $urandom_range(0, 2);
    intra = (kind == 0) ? 1 : $urandom_range(0, 1);
    macroblock_first.push_back(region_tbs.size());
    for (int b = 0; b < 4; b++) begin
      block_cu[region][4 * m + b]       = 1;
      cu_first_block[region][4 * m + b] = 4 * m;
    end
    if (kind == 0) begin
      dc_tb = region_tbs.size();
      add_tb(region, 0, x / 4, y / 4, 2, 1, intra, 1, m + 1);
      for (int t = 0; t < 16; t++) add_tb(region, 0, x / 4 + z_x(t), y / 4 + z_y(t), 0, 1, intra, 3, m + 1);
      apply_dc(region, dc_tb, 0, x / 4, y / 4, 4);
    end else if (kind == 1) begin
      for (int t = 0; t < 16; t++) add_tb(region, 0, x / 4 + z_x(t), y / 4 + z_y(t), 0, 1, intra, 0, 0);
    end else begin
      for (int t = 0; t < 4; t++) add_tb(region, 0, x / 4 + 2 * z_x(t), y / 4 + 2 * z_y(t), 1, 1, intra, 0, 0);
    end
    for (int comp = 1; comp <= 2; comp++) begin
      dc_tb = region_tbs.size();
      add_tb(region, comp, x / 8, y / 8, 1, 1, intra, 2, 4 * comp + m + 1);
      for (int t = 0; t < 4; t++) add_tb(region, comp, x / 8 + z_x(t), y / 8 + z_y(t), 0, 1, intra, 3, 4 * comp + m + 1);
      apply_dc(region, dc_tb, comp, x / 8, y / 8, 2);
    end
  endtask

  // inverse Hadamard of a DC block into position 0 of its units
  task automatic apply_dc(int region, int dc_tb, int comp, int x, int y, int side);
    int f;
    int h;
    for (int i = 0; i < side; i++) begin
      for (int j = 0; j < side; j++) begin
        int u;
        f = 0;
        for (int a = 0; a < side; a++) begin
          for (int b = 0; b < side; b++) begin
            h = hadamard(side, i, a) * hadamard(side, b, j);
            f += h * region_tbs[dc_tb].levels[side * a + b];
          end
        end
        if (comp == 0) u = zorder(x + j, y + i);
        else           u = 64 + ((comp == 2) ? 16 : 0) + zorder(x + j, y + i);
        unit_level[region][u][0] = int'(signed'(clip16(f)));
      end
    end
  endtask

  function automatic int hadamard(int side, int i, int j);
    int rows4 [4][4] = '{'{1, 1, 1, 1}, '{1, 1, -1, -1}, '{1, -1, -1, 1}, '{1, -1, 1, -1}};
    int rows2 [2][2] = '{'{1, 1}, '{1, -1}};
    return (side == 4) ? rows4[i][j] : rows2[i][j];
  endfunction

  // beats of one TB with random counts
  task automatic tb_beats(tb_t tb, bit last);
    int position;
    position = 0;
    while (position < tb.levels.size()) begin
      beat_t beat;
      int    count;
      count = full ? N : $urandom_range(1, N);
      if (position + count > tb.levels.size()) count = tb.levels.size() - position;
      beat.data = '0;
      for (int i = 0; i < count; i++) beat.data[16*i +: 16] = 16'(tb.levels[position + i]);
      beat.count   = count;
      beat.index   = position;
      beat.tb_x    = tb.x;
      beat.tb_y    = tb.y;
      beat.tb_size = tb.size;
      beat.cu_size = tb.cu_size;
      beat.comp    = tb.comp;
      beat.intra   = tb.intra;
      beat.kind    = tb.kind;
      position    += count;
      beat.last    = last && position == tb.levels.size();
      stream.push_back(beat);
    end
  endtask

  // Random TB order in which every DC block comes before its AC blocks. The
  // TBs of an AVC macroblock stay together, and the macroblocks are shuffled.
  task automatic emit_region();
    bit sent [];
    int bounds [$];
    int spans [$];
    sent   = new[region_tbs.size()];
    bounds = macroblock_first;
    if (bounds.size() == 0) bounds.push_back(0);
    foreach (bounds[n]) spans.push_back(n);
    spans.shuffle();
    foreach (spans[n]) begin
      int order [$];
      int first;
      int stop;
      first = bounds[spans[n]];
      stop  = (spans[n] + 1 < bounds.size()) ? bounds[spans[n] + 1] : region_tbs.size();
      for (int t = first; t < stop; t++) order.push_back(t);
      order.shuffle();
      foreach (order[o]) begin
        int t;
        t = order[o];
        if (sent[t]) continue;
        if (region_tbs[t].kind == 3) begin
          foreach (region_tbs[d]) begin
            if (!sent[d] && region_tbs[d].kind inside {1, 2} && region_tbs[d].owner == region_tbs[t].owner) begin
              sent[d] = 1'b1;
              tb_beats(region_tbs[d], 1'b0);
            end
          end
        end
        sent[t] = 1'b1;
        tb_beats(region_tbs[t], 1'b0);
      end
    end
    stream[$].last = 1;
    region_tbs.delete();
    macroblock_first.delete();
  endtask

  function automatic bit block_inside(int region, int b);
    return (region % COLUMNS) * 32 + z_x(b) * 8 < WIDTH && (region / COLUMNS) * 32 + z_y(b) * 8 < HEIGHT;
  endfunction

  function automatic logic [15:0] expected_level(int region, int group, int u, int p);
    int               comp;
    int               plane;
    int               size;
    int               slot;
    int               x;
    int               y;
    int               row;
    int               column;
    int               word;
    int               qs;
    int               qt;
    int               luma_z;
    logic [7:0]       weight;
    logic [15:0]      recip;
    logic [17:0]      word_qp;
    bit               dc;
    int               position_class;
    logic [15:0]      level;
    comp  = unit_comp[region][u];
    plane = (u < 64) ? 0 : (u < 80) ? 1 : 2;
    size  = unit_size[region][u];
    slot  = 6 * size + ((plane == 0) ? 0 : plane) + (unit_intra[region][u] ? 0 : 3);
    x = 4 * z_x(unit_number[region][u]) + p % 4;
    y = 4 * z_y(unit_number[region][u]) + p / 4;
    if (size >= 2 && x == 0 && y == 0) begin
      weight = weight_memory[192 + slot][7:0];
      recip  = recip_memory[1][192 + slot][15:0];
    end else begin
      row    = (size <= 1) ? y : y >> (size - 1);
      column = (size <= 1) ? x : x >> (size - 1);
      word   = 8 * slot + 2 * ((column >= 4 ? 1 : 0) + 2 * (row >= 4 ? 1 : 0)) + (row % 4) / 2;
      weight = weight_memory[word][8 * (4 * (row % 2) + column % 4) +: 8];
      recip  = recip_memory[row % 2][8 * slot + 2 * (row / 2) + column / 4][16 * (column % 4) +: 16];
    end
    luma_z  = (plane == 0) ? u : 4 * ((u - 64) % 16);
    word_qp = qp_word(region, luma_z);
    qs      = (plane == 0) ? word_qp[5:0] : (plane == 1) ? word_qp[11:6] : word_qp[17:12];
    qt      = target_qp(region, group, comp);
    dc      = unit_dc[region][u] && p == 0;
    position_class = dc ? 0 : class_of(y, x, size);
    level = 16'(unit_level[region][u][p]);
    if (level == 16'd0) return 16'd0;
    return level ^ {weight, 8'd0} ^ recip ^
           {3'(position_class), dc, !avc, plane != 0, 2'(size), 1'(unit_intra[region][u]), 7'(qt)} ^
           {6'(qs), 10'd0};
  endfunction

  // canonical order, segments and beats of every region
  task automatic expect_region(int region);
    int groups;
    int per_group;
    groups    = (group_size == 0) ? 16 : (group_size == 1) ? 4 : 1;
    per_group = 16 / groups;
    for (int g = 0; g < groups; g++) begin
      int      keys [$];
      record_t record;
      bit      any;
      any = 0;
      for (int b = 0; b < per_group; b++) any |= block_inside(region, g * per_group + b);
      if (!any) continue;
      for (int i = 0; i < 4 * per_group; i++) begin
        if (block_inside(region, (g * 4 * per_group + i) / 4)) keys.push_back(g * 4 * per_group + i);
      end
      for (int plane = 1; plane <= 2; plane++) begin
        for (int i = 0; i < per_group; i++) begin
          if (block_inside(region, g * per_group + i)) keys.push_back(48 + 16 * plane + g * per_group + i);
        end
      end
      record.slot    = region % 2;
      record.index   = g;
      record.coded   = '0;
      record.cu_size = '0;
      for (int b = 0; b < per_group; b++) begin
        if (block_inside(region, g * per_group + b)) record.cu_size[2*b +: 2] = 2'(block_cu[region][g * per_group + b]);
      end
      begin
        int segment [$];
        foreach (keys[k]) begin
          segment.push_back(keys[k]);
          if (k + 1 < keys.size() && unit_tb[region][keys[k + 1]] == unit_tb[region][keys[k]]) continue;
          begin
            logic [15:0] levels [$];
            int          first;
            first = keys[k] - (segment.size() - 1);
            foreach (segment[s]) begin
              int u;
              u = segment[s];
              for (int p = 0; p < 16; p++) begin
                logic [15:0] value;
                value = expected_level(region, g, u, p);
                levels.push_back(value);
                if (value != 0) record.coded[((u < 64) ? u / 4 : (u - 64) % 16) % per_group] = 1'b1;
              end
            end
            for (int offset = 0; offset < levels.size(); offset += N) begin
              beat_t beat;
              int    u;
              u          = segment[0];
              beat.data  = '0;
              beat.count = (levels.size() - offset < N) ? levels.size() - offset : N;
              for (int i = 0; i < beat.count; i++) beat.data[16*i +: 16] = levels[offset + i];
              beat.index   = 16 * unit_number[region][u] + offset;
              beat.tb_x    = unit_origin_x[region][u];
              beat.tb_y    = unit_origin_y[region][u];
              beat.tb_size = unit_size[region][u];
              beat.comp    = unit_comp[region][u];
              beat.last    = (k == keys.size() - 1) && (offset + N >= levels.size());
              expected.push_back(beat);
            end
            segment.delete();
          end
        end
      end
      records.push_back(record);
    end
  endtask

  // ------------------------------------------------------------
  // QP path stand-in
  // ------------------------------------------------------------

  int released = 0;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      int region;
      region        = (released % 2 == s) ? released : released + 1;
      slot_ready[s] = region < REGIONS && run;
      slot_x[s]     = 8'(region % COLUMNS);
      slot_y[s]     = 8'(region / COLUMNS);
    end
    group_qp = 6'(region_group_qp((released % 2 == int'(group_qp_slot)) ? released : released + 1,
                                  int'(group_qp_index)));
  end

  always_ff @(posedge clk) begin
    if (qpmap_read) qpmap_read_data <= {14'd0, qp_word((released % 2 == int'(qpmap_read_map)) ? released : released + 1,
                                                        int'(qpmap_read_address))};
    else            qpmap_read_data <= 32'hDEAD_BEEF;
    if (slot_release) released <= released + 1;
  end

  // ------------------------------------------------------------
  // Stimulus and checks
  // ------------------------------------------------------------

  int errors = 0;
  int beats_out = 0;
  int levels_out = 0;
  int records_out = 0;
  int cycle = 0;
  int first_accept = -1;
  int last_level = 0;
  int first_level = -1;
  int sent = 0;

  always_ff @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (!rst && coef_valid && coef_ready) begin
      if (first_accept < 0) first_accept = cycle;
      sent = sent + 1;
    end
    if (!rst && level_valid && level_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: level beat with none expected", cycle);
        errors = errors + 1;
      end else begin
        beat_t want;
        want = expected.pop_front();
        if (level_data !== want.data || level_count != 3'(want.count) || level_index != 10'(want.index) ||
            level_tb_x != 3'(want.tb_x) || level_tb_y != 3'(want.tb_y) || level_tb_size != 2'(want.tb_size) ||
            level_comp != 2'(want.comp) || level_last != 1'(want.last)) begin
          if (errors < 10) begin
            $display("ERROR beat %0d: got %h n%0d i%0d (%0d,%0d) s%0d c%0d l%0d, want %h n%0d i%0d (%0d,%0d) s%0d c%0d l%0d",
                     beats_out, level_data, level_count, level_index, level_tb_x, level_tb_y, level_tb_size,
                     level_comp, level_last, want.data, want.count, want.index, want.tb_x, want.tb_y,
                     want.tb_size, want.comp, want.last);
          end
          errors = errors + 1;
        end
      end
      if (first_level < 0) first_level = cycle;
      beats_out  = beats_out + 1;
      levels_out = levels_out + int'(level_count);
      last_level = cycle;
    end
    if (!rst && group_done_valid) begin
      if (records.size() == 0) begin
        $display("ERROR: group record with none expected");
        errors = errors + 1;
      end else begin
        record_t want;
        want = records.pop_front();
        if (group_done_slot != 1'(want.slot) || group_done_index != 4'(want.index) ||
            group_done_coded != want.coded || group_done_cu_size != want.cu_size) begin
          $display("ERROR record %0d: got s%0d g%0d coded %h cu %h, want s%0d g%0d coded %h cu %h",
                   records_out, group_done_slot, group_done_index, group_done_coded, group_done_cu_size,
                   want.slot, want.index, want.coded, want.cu_size);
          errors = errors + 1;
        end
      end
      records_out = records_out + 1;
    end
  end

  // inputs change on the falling edge
  always @(negedge clk) begin
    if (stalls) level_ready <= $urandom_range(0, 2) != 0;
    predictor_room <= $urandom_range(0, 9) != 0;
  end

  initial begin
    int total_levels;
    int expected_beats;

    // picture
    cfg              = '0;
    cfg.width        = 14'(WIDTH);
    cfg.height       = 14'(HEIGHT);
    cfg.src_hevc     = !avc;
    cfg.tgt_vvc      = vvc;
    cfg.group_size   = 2'(group_size);
    cfg.cb_offset    = 5'(offset_of(1));
    cfg.cr_offset    = 5'(offset_of(2));
    cfg.joint_offset = 5'(offset_of(3));
    for (int e = 0; e < 76; e++) begin
      cb_table[7*e +: 7]    = 7'(table_entry(0, e));
      cr_table[7*e +: 7]    = 7'(table_entry(1, e));
      joint_table[7*e +: 7] = 7'(table_entry(2, e));
    end
    for (int a = 0; a < 256; a++) begin
      for (int b = 0; b < 8; b++) weight_memory[a][8*b +: 8] = 8'(((a * 8 + b) * 37) % 251 + 1);
      for (int p = 0; p < 2; p++) begin
        for (int j = 0; j < 4; j++) recip_memory[p][a][16*j +: 16] = 16'((p * 23130) ^ (a * 97) ^ (j * 4369) ^ 32768);
      end
    end

    // content
    tb_count = 0;
    for (int region = 0; region < REGIONS; region++) begin
      for (int b = 0; b < 16; b++) block_cu[region][b] = 0;
      if (avc) begin
        for (int m = 0; m < 4; m++) begin
          if (block_inside(region, 4 * m)) add_macroblock(region, m);
        end
      end else begin
        split_cu(region, 0, 0, 32);
      end
      emit_region();
      expect_region(region);
    end
    total_levels   = 0;
    expected_beats = expected.size();
    foreach (expected[e]) total_levels += expected[e].count;

    // reset and matrices
    repeat (4) @(posedge clk);
    @(negedge clk) rst = 1'b0;
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      src_weight_write   = 1'b1;
      src_weight_address = 8'(a);
      src_weight_data    = weight_memory[a];
      recip_write        = 2'b11;
      recip_address      = 8'(a);
      recip_data         = recip_memory[0][a];
      @(negedge clk);
      src_weight_write   = 1'b0;
      recip_write        = 2'b10;
      recip_data         = recip_memory[1][a];
    end
    @(negedge clk);
    recip_write = 2'b00;
    run         = 1'b1;

    // stream
    foreach (stream[s]) begin
      while (gaps && $urandom_range(0, 3) == 0) @(negedge clk);
      coef_valid   = 1'b1;
      coef_data    = stream[s].data;
      coef_count   = 3'(stream[s].count);
      coef_index   = 10'(stream[s].index);
      coef_tb_x    = 3'(stream[s].tb_x);
      coef_tb_y    = 3'(stream[s].tb_y);
      coef_tb_size = 2'(stream[s].tb_size);
      coef_cu_size = 2'(stream[s].cu_size);
      coef_comp    = 2'(stream[s].comp);
      coef_intra   = 1'(stream[s].intra);
      coef_kind    = 2'(stream[s].kind);
      coef_last    = 1'(stream[s].last);
      @(posedge clk);
      while (!coef_ready) @(posedge clk);
      @(negedge clk);
      coef_valid = 1'b0;
    end

    // drain
    for (int wait_cycles = 0; wait_cycles < 20000 && (expected.size() != 0 || records.size() != 0); wait_cycles++) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (expected.size() != 0 || records.size() != 0) begin
      $display("ERROR: %0d beats and %0d records missing", expected.size(), records.size());
      errors = errors + 1;
    end
    if (!levels_idle) begin
      $display("ERROR: levels_idle low after the picture");
      errors = errors + 1;
    end
    if (released != REGIONS) begin
      $display("ERROR: %0d slot releases, want %0d", released, REGIONS);
      errors = errors + 1;
    end
    $display("N=%0d group=%0d avc=%0d vvc=%0d stalls=%0d gaps=%0d: %0d beats, %0d levels, %0d records, %0d stream beats",
             N, group_size, avc, vvc, stalls, gaps, beats_out, levels_out, records_out, stream.size());
    $display("FIGURE levels_per_kilocycle %0d", (1000 * levels_out) / (last_level - first_accept + 1));
    $display("FIGURE output_levels_per_kilocycle %0d", (1000 * levels_out) / (last_level - first_level + 1));
    if (errors == 0) $display("1 passed, 0 failed");
    else             $display("0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR: watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
