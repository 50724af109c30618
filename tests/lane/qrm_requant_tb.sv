// ============================================================
// qrm_requant_tb.sv
// Unit testbench of the requantizer against model vectors
// ============================================================

`timescale 1ns / 1ps

module qrm_requant_tb #(
  parameter int N_LANES    = 4,
  parameter int SIDE_WIDTH = 40
);

  localparam int LATENCY   = 5;
  localparam int MAX_BEATS = 40000;

  // ==========================================================
  // Device under test
  // ==========================================================

  logic                  clk;
  logic                  rst;
  logic                  advance;
  logic                  in_valid;
  logic [N_LANES-1:0]    in_active;
  logic [16*N_LANES-1:0] in_coef;
  logic [8*N_LANES-1:0]  in_weight;
  logic [16*N_LANES-1:0] in_recip;
  logic [3*N_LANES-1:0]  in_class;
  logic [N_LANES-1:0]    in_dc;
  logic                  in_src_hevc;
  logic                  in_chroma;
  logic [1:0]            in_tb_size;
  logic                  in_intra;
  logic [5:0]            in_qs;
  logic [6:0]            in_qt;
  logic [SIDE_WIDTH-1:0] in_side;
  logic                  out_valid;
  logic [N_LANES-1:0]    out_active;
  logic [16*N_LANES-1:0] out_level;
  logic [SIDE_WIDTH-1:0] out_side;

  qrm_requant #(
    .N_LANES    (N_LANES),
    .SIDE_WIDTH (SIDE_WIDTH)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .advance     (advance),
    .in_valid    (in_valid),
    .in_active   (in_active),
    .in_coef     (in_coef),
    .in_weight   (in_weight),
    .in_recip    (in_recip),
    .in_class    (in_class),
    .in_dc       (in_dc),
    .in_src_hevc (in_src_hevc),
    .in_chroma   (in_chroma),
    .in_tb_size  (in_tb_size),
    .in_intra    (in_intra),
    .in_qs       (in_qs),
    .in_qt       (in_qt),
    .in_side     (in_side),
    .out_valid   (out_valid),
    .out_active  (out_active),
    .out_level   (out_level),
    .out_side    (out_side)
  );

  // ==========================================================
  // Vectors
  // ==========================================================

  typedef struct {
    logic [N_LANES-1:0]    active;
    logic                  src_hevc;
    logic                  chroma;
    logic [1:0]            tb_size;
    logic                  intra;
    logic [5:0]            qs;
    logic [6:0]            qt;
    logic [16*N_LANES-1:0] coef;
    logic [8*N_LANES-1:0]  weight;
    logic [16*N_LANES-1:0] recip;
    logic [3*N_LANES-1:0]  position_class;
    logic [N_LANES-1:0]    dc;
    logic [16*N_LANES-1:0] level;
  } beat_t;

  beat_t beats [MAX_BEATS];
  int    beat_count;

  task automatic load_vectors(input string path);
    int file;
    int fields;
    int value [7];
    int lane_value [6];

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "BENCH FAIL cannot open %s", path);
    end
    beat_count = 0;
    while (!$feof(file) && beat_count < MAX_BEATS) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h", value[0], value[1], value[2], value[3],
                       value[4], value[5], value[6]);
      if (fields != 7) begin
        break;
      end
      beats[beat_count].active   = N_LANES'(value[0]);
      beats[beat_count].src_hevc = value[1][0];
      beats[beat_count].chroma   = value[2][0];
      beats[beat_count].tb_size  = value[3][1:0];
      beats[beat_count].intra    = value[4][0];
      beats[beat_count].qs       = value[5][5:0];
      beats[beat_count].qt       = value[6][6:0];
      for (int i = 0; i < N_LANES; i++) begin
        fields = $fscanf(file, "%h %h %h %h %h %h", lane_value[0], lane_value[1], lane_value[2],
                         lane_value[3], lane_value[4], lane_value[5]);
        if (fields != 6) begin
          $fatal(1, "BENCH FAIL short vector line %0d", beat_count);
        end
        beats[beat_count].coef[16*i +: 16]          = lane_value[0][15:0];
        beats[beat_count].weight[8*i +: 8]          = lane_value[1][7:0];
        beats[beat_count].recip[16*i +: 16]         = lane_value[2][15:0];
        beats[beat_count].position_class[3*i +: 3]  = lane_value[3][2:0];
        beats[beat_count].dc[i]                     = lane_value[4][0];
        beats[beat_count].level[16*i +: 16]         = lane_value[5][15:0];
      end
      beat_count++;
    end
    $fclose(file);
  endtask

  // ==========================================================
  // Clock, stimulus and checks
  // ==========================================================

  initial begin
    clk = 1'b0;
    forever #0.4465 clk = ~clk;
  end

  int          seed;
  int          advance_percent;
  int          valid_percent;
  int          sent;
  int          received;
  int          errors;
  int          hold_checks;
  int          edge_number;
  int          offered_edge [MAX_BEATS];
  logic        advanced;
  logic        advanced_input;
  logic [16*N_LANES-1:0] held_level;
  logic [SIDE_WIDTH-1:0] held_side;
  logic                  held_valid;
  logic [N_LANES-1:0]    held_active;

  task automatic drive_idle_garbage();
    in_active   = N_LANES'($urandom);
    in_coef     = {N_LANES{16'($urandom)}};
    in_weight   = {N_LANES{8'($urandom)}};
    in_recip    = {N_LANES{16'($urandom)}};
    in_class    = {N_LANES{3'($urandom)}};
    in_dc       = N_LANES'($urandom);
    in_src_hevc = 1'($urandom);
    in_chroma   = 1'($urandom);
    in_tb_size  = 2'($urandom);
    in_intra    = 1'($urandom);
    in_qs       = 6'($urandom);
    in_qt       = 7'($urandom);
    in_side     = SIDE_WIDTH'($urandom);
  endtask

  task automatic drive_beat(input int index);
    in_active   = beats[index].active;
    in_coef     = beats[index].coef;
    in_weight   = beats[index].weight;
    in_recip    = beats[index].recip;
    in_class    = beats[index].position_class;
    in_dc       = beats[index].dc;
    in_src_hevc = beats[index].src_hevc;
    in_chroma   = beats[index].chroma;
    in_tb_size  = beats[index].tb_size;
    in_intra    = beats[index].intra;
    in_qs       = beats[index].qs;
    in_qt       = beats[index].qt;
    in_side     = SIDE_WIDTH'(index);
  endtask

  // check one delivered beat
  task automatic check_output();
    int index;
    index = int'(out_side);
    if (index != received || index >= beat_count) begin
      $display("BENCH FAIL beat %0d delivered as %0d", received, index);
      errors++;
      return;
    end
    if (edge_number - offered_edge[index] != LATENCY) begin
      $display("BENCH FAIL beat %0d latency %0d", index, edge_number - offered_edge[index]);
      errors++;
    end
    if (out_active !== beats[index].active) begin
      $display("BENCH FAIL beat %0d active %b expected %b", index, out_active, beats[index].active);
      errors++;
    end
    for (int i = 0; i < N_LANES; i++) begin
      if (out_level[16*i +: 16] !== beats[index].level[16*i +: 16]) begin
        if (errors < 20) begin
          $display("BENCH FAIL beat %0d lane %0d level %0d expected %0d (qs %0d qt %0d hevc %0d size %0d class %0d dc %0d chroma %0d intra %0d c %0d w %0d R %0d)",
                   index, i, $signed(out_level[16*i +: 16]), $signed(beats[index].level[16*i +: 16]),
                   beats[index].qs, beats[index].qt, beats[index].src_hevc, beats[index].tb_size,
                   beats[index].position_class[3*i +: 3], beats[index].dc[i], beats[index].chroma,
                   beats[index].intra, $signed(beats[index].coef[16*i +: 16]),
                   beats[index].weight[8*i +: 8], beats[index].recip[16*i +: 16]);
        end
        errors++;
      end
    end
    received++;
  endtask

  initial begin
    string path;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/lane/vectors_4.txt";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("advance_percent=%d", advance_percent)) begin
      advance_percent = 70;
    end
    if (!$value$plusargs("valid_percent=%d", valid_percent)) begin
      valid_percent = 85;
    end
    void'($urandom(seed));
    load_vectors(path);

    rst         = 1'b1;
    advance     = 1'b0;
    in_valid    = 1'b0;
    sent        = 0;
    received    = 0;
    errors      = 0;
    hold_checks = 0;
    edge_number = 0;
    drive_idle_garbage();
    advanced       = 1'b0;
    advanced_input = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    held_level  = out_level;
    held_valid  = out_valid;
    held_active = out_active;
    held_side   = out_side;

    while (received < beat_count) begin
      @(negedge clk);

      // outputs after the last edge
      if (advanced) begin
        if (out_valid) begin
          check_output();
        end
      end else if (!rst) begin
        hold_checks++;
        if (out_level !== held_level || out_valid !== held_valid || out_active !== held_active
            || (out_valid && out_side !== held_side)) begin
          $display("BENCH FAIL outputs moved while advance was low");
          errors++;
        end
      end
      held_level  = out_level;
      held_valid  = out_valid;
      held_active = out_active;
      held_side   = out_side;

      // Holds come alone or in runs of up to 40 cycles.
      if ($urandom_range(99) < 3) begin
        advance = 1'b0;
        repeat ($urandom_range(40, 2)) begin
          @(negedge clk);
          hold_checks++;
          if (out_level !== held_level || out_valid !== held_valid) begin
            $display("BENCH FAIL outputs moved during a long hold");
            errors++;
          end
        end
      end
      advance = $urandom_range(99) < advance_percent;

      // the producer holds its beat until an advancing edge takes it
      if (!in_valid || advanced_input) begin
        if (sent < beat_count && $urandom_range(99) < valid_percent) begin
          in_valid = 1'b1;
          drive_beat(sent);
        end else begin
          in_valid = 1'b0;
          drive_idle_garbage();
        end
      end

      @(posedge clk);
      advanced = advance;
      advanced_input = advance && in_valid;
      if (advance) begin
        edge_number++;
        if (in_valid) begin
          offered_edge[sent] = edge_number;
          sent++;
        end
      end

      if (errors > 50) begin
        break;
      end
    end

    $display("FIGURE lane_beats %0d", received);
    $display("FIGURE lane_levels_checked %0d", received * N_LANES);
    $display("FIGURE lane_hold_checks %0d", hold_checks);
    $display("FIGURE lane_advancing_edges %0d", edge_number);
    if (errors == 0 && received == beat_count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, %0d of %0d beats", errors, received, beat_count);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
