// ============================================================
// qrm_qp_path_tb.sv
// Directed unit testbench of the QP path
// ============================================================

`timescale 1ns / 1ps

module qrm_qp_path_tb;

  import qrm_pkg::*;

  // ------------------------------------------------------------
  // Clock, reset and DUT
  // ------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.4465 clk = ~clk;

  picture_config_t cfg;
  logic        run = 1'b0;
  logic        picture_done;
  logic        qpmap_valid = 1'b0;
  logic        qpmap_ready;
  logic [31:0] qpmap_data = '0;
  logic [7:0]  qpmap_unit = '0;
  logic [1:0]  slot_ready;
  logic [7:0]  slot_region_x [2];
  logic [7:0]  slot_region_y [2];
  logic        slot_map [2];
  logic [1:0]  slot_region_z [2];
  logic        slot_release = 1'b0;
  logic        group_qp_slot = 1'b0;
  logic [3:0]  group_qp_index = '0;
  logic [5:0]  group_qp;
  logic        qpmap_read = 1'b0;
  logic        qpmap_read_map = 1'b0;
  logic [7:0]  qpmap_read_address = '0;
  logic [31:0] qpmap_read_data;
  logic        group_done_valid = 1'b0;
  logic        group_done_slot = 1'b0;
  logic [3:0]  group_done_index = '0;
  logic [15:0] group_done_coded = '0;
  logic [31:0] group_done_cu_size = '0;
  logic        predictor_room;
  logic        levels_idle = 1'b1;
  logic        dqp_valid;
  logic        dqp_ready = 1'b0;
  logic [6:0]  dqp_data;
  logic [6:0]  dqp_qp;
  logic        dqp_coded;

  qrm_qp_path dut (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .cfg                (cfg),
    .run                (run),
    .picture_done       (picture_done),
    .qpmap_valid        (qpmap_valid),
    .qpmap_ready        (qpmap_ready),
    .qpmap_data         (qpmap_data),
    .qpmap_unit         (qpmap_unit),
    .slot_ready         (slot_ready),
    .slot0_region_x     (slot_region_x[0]),
    .slot1_region_x     (slot_region_x[1]),
    .slot0_region_y     (slot_region_y[0]),
    .slot1_region_y     (slot_region_y[1]),
    .slot0_map          (slot_map[0]),
    .slot1_map          (slot_map[1]),
    .slot0_region_z     (slot_region_z[0]),
    .slot1_region_z     (slot_region_z[1]),
    .slot_release       (slot_release),
    .group_qp_slot      (group_qp_slot),
    .group_qp_index     (group_qp_index),
    .group_qp           (group_qp),
    .qpmap_read         (qpmap_read),
    .qpmap_read_map     (qpmap_read_map),
    .qpmap_read_address (qpmap_read_address),
    .qpmap_read_data    (qpmap_read_data),
    .group_done_valid   (group_done_valid),
    .group_done_slot    (group_done_slot),
    .group_done_index   (group_done_index),
    .group_done_coded   (group_done_coded),
    .group_done_cu_size (group_done_cu_size),
    .predictor_room     (predictor_room),
    .levels_idle        (levels_idle),
    .dqp_valid          (dqp_valid),
    .dqp_ready          (dqp_ready),
    .dqp_data           (dqp_data),
    .dqp_qp             (dqp_qp),
    .dqp_coded          (dqp_coded)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH ERROR %0t: %s", $time, message);
  endfunction

  // ------------------------------------------------------------
  // Picture content
  // ------------------------------------------------------------

  localparam int MAX_UNITS = 128;

  int width;
  int height;
  int ctb_size;
  int group_size;
  int unit_qp    [MAX_UNITS][MAX_UNITS];
  int unit_word  [MAX_UNITS][MAX_UNITS];
  int cu_log     [MAX_UNITS / 2][MAX_UNITS / 2];
  bit block_coded[MAX_UNITS / 2][MAX_UNITS / 2];
  bit noisy;

  function automatic int deinterleave(input int z, input int offset);
    int value = 0;
    for (int b = 0; b < 4; b++) begin
      value |= ((z >> (2 * b + offset)) & 1) << b;
    end
    return value;
  endfunction

  // quadtree of CUs, every CU inside the picture
  function automatic void split(input int x, input int y, input int size_log);
    int size = 1 << size_log;
    if (x >= width || y >= height) begin
      return;
    end
    if ((x + size <= width) && (y + size <= height) &&
        ((size_log == 3) || ($urandom_range(99) < 35))) begin
      int qp = $urandom_range(63);
      for (int j = y / 8; j < (y + size) / 8; j++) begin
        for (int i = x / 8; i < (x + size) / 8; i++) begin
          cu_log[j][i] = size_log;
        end
      end
      for (int j = y / 4; j < (y + size) / 4; j++) begin
        for (int i = x / 4; i < (x + size) / 4; i++) begin
          unit_qp[j][i] = noisy ? int'($urandom_range(63)) : qp;
        end
      end
      return;
    end
    for (int q = 0; q < 4; q++) begin
      split(x + (q & 1) * size / 2, y + (q >> 1) * size / 2, size_log - 1);
    end
  endfunction

  function automatic void make_picture();
    int ctb_log = (ctb_size == 64) ? 6 : 5;
    for (int y = 0; y < height; y += ctb_size) begin
      for (int x = 0; x < width; x += ctb_size) begin
        split(x, y, ctb_log);
      end
    end
    for (int j = 0; j < height / 4; j++) begin
      for (int i = 0; i < width / 4; i++) begin
        unit_word[j][i] = (int'($urandom_range(63)) << 12) | (int'($urandom_range(63)) << 6) | unit_qp[j][i];
      end
    end
    for (int j = 0; j < height / 8; j++) begin
      for (int i = 0; i < width / 8; i++) begin
        block_coded[j][i] = $urandom_range(99) < 40;
      end
    end
  endfunction

  // ------------------------------------------------------------
  // Reference: regions, group QPs and delta QPs
  // ------------------------------------------------------------

  typedef struct {
    int x;
    int y;
    int z;
    int map;
  } region_t;

  typedef struct {
    int delta;
    int qp;
    bit coded;
  } dqp_t;

  region_t region_list[$];
  int      group_list [$][$];
  int      group_mean [$][16];
  dqp_t    expected_dqp[$];
  int      decoder_qp [MAX_UNITS / 2][MAX_UNITS / 2];

  function automatic int groups_per_region();
    return (32 / group_size) * (32 / group_size);
  endfunction

  function automatic void group_origin(input region_t r, input int g, output int x, output int y);
    int side = 32 / group_size;
    int column = deinterleave(g, 0) & (side - 1);
    int row = deinterleave(g, 1) & (side - 1);
    x = r.x * 32 + column * group_size;
    y = r.y * 32 + row * group_size;
  endfunction

  function automatic int wrap(input int difference);
    if (cfg.tgt_vvc) begin
      return ((difference + 38 + 76) % 76) - 38;
    end
    return ((difference + 32 + 64) % 64) - 32;
  endfunction

  function automatic int decoder_at(input int x, input int y, input int x0, input int y0, input int previous);
    if (x < 0 || y < 0 || (x / ctb_size) != (x0 / ctb_size) || (y / ctb_size) != (y0 / ctb_size)) begin
      return previous;
    end
    return decoder_qp[y / 8][x / 8];
  endfunction

  function automatic void make_reference();
    int map = 0;
    int previous = 0;
    int open_pred = 0;
    int open_qp = 0;
    bit open_coded = 0;
    region_list.delete();
    group_list.delete();
    group_mean.delete();
    expected_dqp.delete();

    for (int cy = 0; cy < height; cy += ctb_size) begin
      for (int cx = 0; cx < width; cx += ctb_size) begin
        for (int rz = 0; rz < ((ctb_size == 64) ? 4 : 1); rz++) begin
          region_t r;
          r.x = cx / 32 + (rz & 1);
          r.y = cy / 32 + (rz >> 1);
          r.z = rz;
          r.map = map;
          if (r.x * 32 < width && r.y * 32 < height) begin
            int groups[$];
            int means[16];
            region_list.push_back(r);
            for (int g = 0; g < groups_per_region(); g++) begin
              int gx;
              int gy;
              int sum = 0;
              int n = 0;
              group_origin(r, g, gx, gy);
              if (gx < width && gy < height) begin
                groups.push_back(g);
                for (int j = gy / 4; j < (gy + group_size) / 4 && j < height / 4; j++) begin
                  for (int i = gx / 4; i < (gx + group_size) / 4 && i < width / 4; i++) begin
                    sum += unit_qp[j][i];
                    n++;
                  end
                end
                means[g] = (sum + n / 2) / n;
              end
            end
            group_list.push_back(groups);
            group_mean.push_back(means);
          end
        end
        map ^= 1;
      end
    end

    // delta QPs in canonical order
    foreach (region_list[k]) begin
      foreach (group_list[k][n]) begin
        int g = group_list[k][n];
        int gx;
        int gy;
        int qp = group_mean[k][g];
        int cu;
        bit coded = 0;
        group_origin(region_list[k], g, gx, gy);
        cu = 1 << cu_log[gy / 8][gx / 8];
        for (int j = gy / 8; j < (gy + group_size) / 8 && j < height / 8; j++) begin
          for (int i = gx / 8; i < (gx + group_size) / 8 && i < width / 8; i++) begin
            coded |= block_coded[j][i];
          end
        end

        if (cu > group_size) begin
          int ox = gx - gx % cu;
          int oy = gy - gy % cu;
          if (gx == ox && gy == oy) begin
            int prev_used = previous;
            if (gx == 0 && gy % ctb_size == 0 && (gy == 0 || cfg.row_reset)) begin
              prev_used = cfg.slice_qp;
            end
            open_pred = (decoder_at(gx - 1, gy, gx, gy, prev_used) + decoder_at(gx, gy - 1, gx, gy, prev_used) + 1) >> 1;
            open_qp = qp;
            open_coded = coded;
          end else begin
            open_coded |= coded;
          end
          if (gx + group_size == ox + cu && gy + group_size == oy + cu) begin
            int value = open_coded ? open_qp : open_pred;
            dqp_t d;
            for (int j = oy / 8; j < (oy + cu) / 8; j++) begin
              for (int i = ox / 8; i < (ox + cu) / 8; i++) begin
                decoder_qp[j][i] = value;
              end
            end
            previous = value;
            d.delta = wrap(open_qp - open_pred);
            d.qp = open_qp;
            d.coded = open_coded;
            expected_dqp.push_back(d);
          end
        end else begin
          int prev_used = previous;
          int pred;
          bit seen = 0;
          dqp_t d;
          if (gx == 0 && gy % ctb_size == 0 && (gy == 0 || cfg.row_reset)) begin
            prev_used = cfg.slice_qp;
          end
          pred = (decoder_at(gx - 1, gy, gx, gy, prev_used) + decoder_at(gx, gy - 1, gx, gy, prev_used) + 1) >> 1;
          // walk the CUs of the group in z-order
          for (int b = 0; b < (group_size / 8) * (group_size / 8); b++) begin
            int bx = gx / 8 + deinterleave(b, 0);
            int by = gy / 8 + deinterleave(b, 1);
            if (bx < width / 8 && by < height / 8) begin
              int side = (1 << cu_log[by][bx]) / 8;
              if (bx % side == 0 && by % side == 0) begin
                bit cu_coded = 0;
                for (int j = by; j < by + side; j++) begin
                  for (int i = bx; i < bx + side; i++) begin
                    cu_coded |= block_coded[j][i];
                  end
                end
                seen |= cu_coded;
                for (int j = by; j < by + side; j++) begin
                  for (int i = bx; i < bx + side; i++) begin
                    decoder_qp[j][i] = seen ? qp : pred;
                  end
                end
              end
            end
          end
          previous = coded ? qp : pred;
          d.delta = wrap(qp - pred);
          d.qp = qp;
          d.coded = coded;
          expected_dqp.push_back(d);
        end
      end
    end
  endfunction

  // ------------------------------------------------------------
  // QP-map stream
  // ------------------------------------------------------------

  task automatic send_map();
    bit accepted;
    for (int cy = 0; cy < height; cy += ctb_size) begin
      for (int cx = 0; cx < width; cx += ctb_size) begin
        int units = (ctb_size / 4) * (ctb_size / 4);
        for (int z = 0; z < units; z++) begin
          int x = cx / 4 + deinterleave(z, 0);
          int y = cy / 4 + deinterleave(z, 1);
          if (x < width / 4 && y < height / 4) begin
            while ($urandom_range(99) < 20) begin
              @(negedge clk);
            end
            qpmap_valid = 1'b1;
            qpmap_data  = unit_word[y][x];
            qpmap_unit  = 8'(z);
            do begin
              accepted = qpmap_ready;
              @(negedge clk);
            end while (!accepted);
            qpmap_valid = 1'b0;
          end
        end
      end
    end
  endtask

  // ------------------------------------------------------------
  // Coefficient path stand-in
  // ------------------------------------------------------------

  function automatic logic [15:0] coded_bits(input int gx, input int gy);
    logic [15:0] bits = '0;
    for (int b = 0; b < (group_size / 8) * (group_size / 8); b++) begin
      int bx = gx / 8 + deinterleave(b, 0);
      int by = gy / 8 + deinterleave(b, 1);
      if (bx < width / 8 && by < height / 8) begin
        bits[b] = block_coded[by][bx];
      end
    end
    return bits;
  endfunction

  function automatic logic [31:0] cu_bits(input int gx, input int gy);
    logic [31:0] bits = '0;
    for (int b = 0; b < (group_size / 8) * (group_size / 8); b++) begin
      int bx = gx / 8 + deinterleave(b, 0);
      int by = gy / 8 + deinterleave(b, 1);
      if (bx < width / 8 && by < height / 8) begin
        bits[2 * b +: 2] = 2'(cu_log[by][bx] - 3);
      end
    end
    return bits;
  endfunction

  task automatic read_map(input region_t r, input int slot);
    int ux = $urandom_range(7);
    int uy = $urandom_range(7);
    int local_z = 0;
    if (r.x * 8 + ux >= width / 4) begin
      ux = 0;
    end
    if (r.y * 8 + uy >= height / 4) begin
      uy = 0;
    end
    for (int b = 0; b < 3; b++) begin
      local_z |= (((ux >> b) & 1) << (2 * b)) | (((uy >> b) & 1) << (2 * b + 1));
    end
    qpmap_read         = 1'b1;
    qpmap_read_map     = 1'(slot_map[slot]);
    qpmap_read_address = 8'(64 * r.z + local_z);
    @(negedge clk);
    qpmap_read = 1'b0;
    #0.1;
    if (qpmap_read_data !== 32'(unit_word[r.y * 8 + uy][r.x * 8 + ux])) begin
      fail($sformatf("map read of region (%0d,%0d) unit (%0d,%0d): %h, expected %h",
                     r.x, r.y, ux, uy, qpmap_read_data, unit_word[r.y * 8 + uy][r.x * 8 + ux]));
    end
  endtask

  task automatic drain_regions();
    foreach (region_list[k]) begin
      region_t r = region_list[k];
      int slot = k % 2;
      int total = group_list[k].size();
      while (slot_ready[slot] !== 1'b1) begin
        @(negedge clk);
      end
      if (slot_region_x[slot] != 8'(r.x) || slot_region_y[slot] != 8'(r.y) ||
          slot_region_z[slot] != 2'(r.z) || slot_map[slot] != 1'(r.map)) begin
        fail($sformatf("region %0d slot fields %0d %0d %0d %0d", k, slot_region_x[slot],
                       slot_region_y[slot], slot_region_z[slot], slot_map[slot]));
      end
      levels_idle = 1'b0;

      // group QPs, read as the beat former would
      foreach (group_list[k][n]) begin
        int g = group_list[k][n];
        group_qp_slot  = 1'(slot);
        group_qp_index = 4'(g);
        @(negedge clk);
        #0.1;
        if (int'(group_qp) != group_mean[k][g]) begin
          fail($sformatf("region %0d group %0d QP %0d, expected %0d", k, g, group_qp, group_mean[k][g]));
        end
      end

      // map reads meet the map writer
      repeat (6) begin
        read_map(r, slot);
      end

      // records, with the release before the last one
      foreach (group_list[k][n]) begin
        int g = group_list[k][n];
        int gx;
        int gy;
        group_origin(r, g, gx, gy);
        if (n == total - 1) begin
          slot_release = 1'b1;
          @(negedge clk);
          slot_release = 1'b0;
        end
        while (predictor_room !== 1'b1) begin
          @(negedge clk);
        end
        group_done_valid   = 1'b1;
        group_done_slot    = 1'(slot);
        group_done_index   = 4'(g);
        group_done_coded   = coded_bits(gx, gy);
        group_done_cu_size = cu_bits(gx, gy);
        @(negedge clk);
        group_done_valid = 1'b0;
        repeat ($urandom_range(3)) begin
          @(negedge clk);
        end
      end
      levels_idle = 1'b1;
    end
  endtask

  // ------------------------------------------------------------
  // Delta QP sink
  // ------------------------------------------------------------

  int   taken;
  dqp_t d;

  // ready is chosen first, so the handshake seen here is the one at the next rising edge
  int ready_percent = 70;

  always @(negedge clk) begin
    dqp_ready = $urandom_range(99) < ready_percent;
    if (dqp_valid && dqp_ready) begin
      if (expected_dqp.size() == 0) begin
        fail("delta QP beyond the picture");
      end else begin
        d = expected_dqp.pop_front();
        if ($signed(dqp_data) != d.delta || int'(dqp_qp) != d.qp || dqp_coded != d.coded) begin
          fail($sformatf("delta QP %0d: %0d qp %0d coded %0d, expected %0d qp %0d coded %0d", taken,
                         $signed(dqp_data), dqp_qp, dqp_coded, d.delta, d.qp, d.coded));
        end
      end
      taken++;
    end
  end

  // ------------------------------------------------------------
  // Pictures
  // ------------------------------------------------------------

  int done_pulses;

  always @(negedge clk) begin
    if (picture_done) begin
      done_pulses++;
      run = 1'b0;
    end
  end

  // hand-worked picture of three 8 x 8 groups: means 22, 41 and 63, the last
  // against a prediction of 22, so its delta of 41 wraps to -23
  function automatic void make_directed();
    int values[3][4] = '{'{20, 21, 22, 23}, '{40, 40, 41, 41}, '{63, 63, 63, 62}};
    dqp_t hand[3] = '{'{-8, 22, 1'b1}, '{19, 41, 1'b0}, '{-23, 63, 1'b1}};
    for (int g = 0; g < 3; g++) begin
      for (int u = 0; u < 4; u++) begin
        unit_qp[u >> 1][2 * g + (u & 1)] = values[g][u];
        unit_word[u >> 1][2 * g + (u & 1)] = values[g][u];
      end
      cu_log[0][g] = 3;
      block_coded[0][g] = g != 1;
    end
    make_reference();
    for (int n = 0; n < 3; n++) begin
      if (expected_dqp.size() != 3 || expected_dqp[n] != hand[n]) begin
        fail($sformatf("reference disagrees with the hand-worked delta QP %0d", n));
      end
    end
  endfunction

  task automatic picture(input int w, input int h, input int ctb, input int group,
                         input bit vvc, input bit row_reset, input int slice_qp, input bit noise,
                         input int ready, input bit directed);
    int expected;
    width      = w;
    height     = h;
    ctb_size   = ctb;
    group_size = group;
    noisy      = noise;
    cfg              = '0;
    cfg.width        = 14'(w);
    cfg.height       = 14'(h);
    cfg.src_hevc     = 1'b1;
    cfg.tgt_vvc      = vvc;
    cfg.group_size   = (group == 8) ? 2'd0 : (group == 16) ? 2'd1 : 2'd2;
    cfg.ctb64        = ctb == 64;
    cfg.row_reset    = row_reset;
    cfg.slice_qp     = 7'(slice_qp);
    make_picture();
    make_reference();
    if (directed) begin
      make_directed();
    end
    expected      = expected_dqp.size();
    ready_percent = ready;
    taken       = 0;
    done_pulses = 0;

    @(negedge clk);
    run = 1'b1;
    fork
      send_map();
      drain_regions();
    join
    while (run) begin
      @(negedge clk);
    end
    repeat (4) begin
      @(negedge clk);
    end
    if (done_pulses != 1 || taken != expected || expected_dqp.size() != 0) begin
      fail($sformatf("picture end: %0d done pulses, %0d of %0d delta QPs", done_pulses, taken, expected));
    end
    $display("picture %0dx%0d CTB %0d group %0d: %0d regions, %0d delta QPs",
             w, h, ctb, group, region_list.size(), taken);
  endtask

  // width, height, CTB, group, VVC, row reset, slice QP, noisy map, ready percent, hand-worked
  int pictures[7][10] = '{
    '{24,  8,   32, 8,  0, 0, 30, 0, 70, 1},
    '{200, 136, 64, 8,  0, 0, 30, 0, 70, 0},
    '{104, 72,  32, 16, 1, 1, 70, 0, 70, 0},
    '{120, 80,  64, 32, 0, 0, 26, 1, 70, 0},
    '{256, 128, 64, 16, 1, 0, 40, 0, 5,  0},
    '{136, 72,  64, 8,  1, 1, 75, 1, 20, 0},
    '{8,   8,   32, 8,  0, 1, 51, 0, 70, 0}
  };

  initial begin
    cfg = '0;
    repeat (8) begin
      @(negedge clk);
    end
    rst = 1'b0;
    repeat (4) begin
      @(negedge clk);
    end

    foreach (pictures[p]) begin
      picture(pictures[p][0], pictures[p][1], pictures[p][2], pictures[p][3], 1'(pictures[p][4]),
              1'(pictures[p][5]), pictures[p][6], 1'(pictures[p][7]), pictures[p][8], 1'(pictures[p][9]));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
