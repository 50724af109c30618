// ============================================================
// qrm_predictor.sv
// QP predictor and delta QP of each effective group
// ============================================================

module qrm_predictor
  import qrm_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  picture_config_t cfg,
  input  logic            start,

  // group records
  input  logic            group_done_valid,
  input  logic [3:0]      group_done_index,
  input  logic [15:0]     group_done_coded,
  input  logic [31:0]     group_done_cu_size,
  input  logic [5:0]      record_qp,
  input  logic [7:0]      record_region_x,
  input  logic [7:0]      record_region_y,
  input  logic            record_picture_last,
  output logic            predictor_room,
  output logic            active,

  // delta QP stream out
  output logic            dqp_valid,
  input  logic            dqp_ready,
  output logic [6:0]      dqp_data,
  output logic [6:0]      dqp_qp,
  output logic            dqp_coded,

  output logic            finished
);

  typedef struct packed {
    logic [5:0] qp;
    logic       coded;
    logic [3:0] cu_start;
    logic [1:0] cu_size;
    logic [3:0] index;
    logic [7:0] region_x;
    logic [7:0] region_y;
    logic       picture_last;
  } group_record_t;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    PREDICT,
    EMIT
  } predictor_state_t;

  predictor_state_t state;
  logic             head_valid;
  logic             second_valid;

  // ------------------------------------------------------------
  // Coding units of an arriving group
  // ------------------------------------------------------------

  logic [15:0] coded;
  logic [3:0]  first_block;
  logic [1:0]  first_cu_size;
  logic [3:0]  first_cu_start;

  always_comb begin
    case (cfg.group_size)
      2'd0:    coded = {15'd0, group_done_coded[0]};
      2'd1:    coded = {12'd0, group_done_coded[3:0]};
      default: coded = group_done_coded;
    endcase
  end

  always_comb begin
    first_block = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (coded[i]) begin
        first_block = 4'(i);
      end
    end
  end

  assign first_cu_size = group_done_cu_size[2 * first_block +: 2];

  // CUs in z-order before the first coded CU keep the predicted QP
  always_comb begin
    case (first_cu_size)
      2'd0:    first_cu_start = first_block;
      2'd1:    first_cu_start = {first_block[3:2], 2'd0};
      default: first_cu_start = 4'd0;
    endcase
  end

  // ------------------------------------------------------------
  // Record queue
  // ------------------------------------------------------------

  group_record_t records [4];
  group_record_t work;
  logic [1:0]    write_pointer;
  logic [1:0]    read_pointer;
  logic [2:0]    record_count;
  logic          record_pop;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      record_count  <= '0;
    end else begin
      if (group_done_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (record_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      record_count <= record_count + {2'd0, group_done_valid} - {2'd0, record_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (group_done_valid) begin
      records[write_pointer] <= {
        record_qp,
        |coded,
        first_cu_start,
        group_done_cu_size[1:0],
        group_done_index,
        record_region_x,
        record_region_y,
        record_picture_last
      };
    end
  end

  // the head record stays in the queue until its group is finished
  assign work = records[read_pointer];

  assign predictor_room = record_count <= 3'd2;
  assign active         = (record_count != 3'd0) | (state != IDLE) | head_valid;

  // ------------------------------------------------------------
  // Group position in the CTB
  // ------------------------------------------------------------

  logic [1:0] group_column;
  logic [1:0] group_row;
  logic [2:0] block_column;
  logic [2:0] block_row;
  logic [2:0] left_column;
  logic [2:0] above_row;
  logic [5:0] block_entry;
  logic [5:0] left_entry;
  logic [5:0] above_entry;

  always_comb begin
    case (cfg.group_size)
      2'd0: begin
        group_column = {work.index[2], work.index[0]};
        group_row    = {work.index[3], work.index[1]};
      end
      2'd1: begin
        group_column = {work.index[0], 1'b0};
        group_row    = {work.index[1], 1'b0};
      end
      default: begin
        group_column = 2'd0;
        group_row    = 2'd0;
      end
    endcase
  end

  // 8 x 8 blocks of the CTB, z-order entries of the decoder QP map
  assign block_column = {cfg.ctb64 & work.region_x[0], group_column};
  assign block_row    = {cfg.ctb64 & work.region_y[0], group_row};
  assign left_column  = block_column - 3'd1;
  assign above_row    = block_row - 3'd1;

  assign block_entry = {block_row[2], block_column[2], block_row[1], block_column[1], block_row[0], block_column[0]};
  assign left_entry  = {block_row[2], left_column[2], block_row[1], left_column[1], block_row[0], left_column[0]};
  assign above_entry = {above_row[2], block_column[2], above_row[1], block_column[1], above_row[0], block_column[0]};

  // ------------------------------------------------------------
  // Neighbours
  // ------------------------------------------------------------

  logic [6:0] decoder_qps [64];
  logic [6:0] previous_qp;
  logic [6:0] row_above_qp;
  logic       row_start;
  logic [6:0] row_start_qp;
  logic [6:0] previous_used;
  logic [6:0] left_qp;
  logic [6:0] above_qp;

  assign row_start = (work.region_x == 8'd0) & (group_column == 2'd0) & (block_row == 3'd0);

  // A VVC target predicts the first group of a CTB row from the CU above
  // it (H.266 clause 8.7.1). Giving both neighbours that CU's QP makes the
  // prediction equal to it.
  always_comb begin
    if (work.region_y == 8'd0) begin
      row_start_qp = cfg.slice_qp;
    end else if (cfg.tgt_vvc) begin
      row_start_qp = row_above_qp;
    end else if (cfg.row_reset) begin
      row_start_qp = cfg.slice_qp;
    end else begin
      row_start_qp = previous_qp;
    end
  end

  assign previous_used = row_start ? row_start_qp : previous_qp;
  assign left_qp       = (block_column == 3'd0) ? previous_used : decoder_qps[left_entry];
  assign above_qp      = (block_row == 3'd0) ? previous_used : decoder_qps[above_entry];

  // ------------------------------------------------------------
  // Effective group
  // ------------------------------------------------------------

  logic       large_cu;
  logic [2:0] cu_mask;
  logic [2:0] group_mask;
  logic       cu_first_group;
  logic       cu_last_group;
  logic [1:0] square_size;
  logic [5:0] square_base;
  logic [5:0] entry_mask;

  // a CU larger than the group opens its effective group at its first
  // group and closes it at its last, possibly several regions later
  assign large_cu = work.cu_size > cfg.group_size;

  always_comb begin
    case (cfg.group_size)
      2'd0:    group_mask = 3'b000;
      2'd1:    group_mask = 3'b001;
      default: group_mask = 3'b011;
    endcase
    case (work.cu_size)
      2'd0:    cu_mask = 3'b000;
      2'd1:    cu_mask = 3'b001;
      2'd2:    cu_mask = 3'b011;
      default: cu_mask = 3'b111;
    endcase
  end

  assign cu_first_group = ((block_column & cu_mask) == 3'd0) & ((block_row & cu_mask) == 3'd0);
  assign cu_last_group  = (((block_column | group_mask) & cu_mask) == cu_mask) &
                          (((block_row | group_mask) & cu_mask) == cu_mask);

  // a 64 x 64 CU fills its CTB, so no later group reads beyond one 32 x 32 square of it
  always_comb begin
    if (large_cu) begin
      square_size = (work.cu_size == 2'd3) ? 2'd2 : work.cu_size;
    end else begin
      square_size = cfg.group_size;
    end
    case (square_size)
      2'd0: begin
        square_base = block_entry;
        entry_mask  = 6'b111111;
      end
      2'd1: begin
        square_base = {block_entry[5:2], 2'd0};
        entry_mask  = 6'b111100;
      end
      default: begin
        square_base = {block_entry[5:4], 4'd0};
        entry_mask  = 6'b110000;
      end
    endcase
  end

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------

  logic [6:0] left_held;
  logic [6:0] above_held;
  logic [5:0] effective_qp;
  logic [6:0] effective_pred;
  logic [6:0] effective_delta;
  logic       effective_coded;
  logic [3:0] effective_start;

  logic [7:0] sum;
  logic [6:0] predicted;
  logic       output_free;
  logic       continued;
  logic       opened;
  logic       emit;

  // the output buffer has room whenever its second entry is empty, so
  // dqp_ready never reaches the sequence
  assign sum         = {1'b0, left_held} + {1'b0, above_held} + 8'd1;
  assign predicted   = sum[7:1];
  assign output_free = ~second_valid;
  assign continued   = (state == READ) & large_cu & ~cu_first_group;
  assign opened      = (state == PREDICT) & large_cu & ~cu_last_group;
  assign emit        = (state == EMIT) & output_free;
  assign record_pop  = (continued & ~cu_last_group) | opened | emit;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (record_count != 3'd0) begin
            state <= READ;
          end
        end
        READ: begin
          if (continued & ~cu_last_group) begin
            state <= IDLE;
          end else if (continued) begin
            state <= EMIT;
          end else begin
            state <= PREDICT;
          end
        end
        PREDICT: begin
          if (opened) begin
            state <= IDLE;
          end else begin
            state <= EMIT;
          end
        end
        default: begin
          if (output_free) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------
  // Delta QP
  // ------------------------------------------------------------

  logic signed [7:0] difference;
  logic signed [7:0] delta;

  assign difference = signed'({2'd0, work.qp}) - signed'({1'b0, predicted});

  always_comb begin
    delta = difference;
    if (cfg.tgt_vvc) begin
      if (difference < -8'sd38) begin
        delta = difference + 8'sd76;
      end else if (difference > 8'sd37) begin
        delta = difference - 8'sd76;
      end
    end else begin
      if (difference < -8'sd32) begin
        delta = difference + 8'sd64;
      end else if (difference > 8'sd31) begin
        delta = difference - 8'sd64;
      end
    end
  end

  // ------------------------------------------------------------
  // Held group values
  // ------------------------------------------------------------

  logic [5:0] base_held;
  logic [5:0] mask_held;

  always_ff @(posedge clk) begin
    if (state == READ) begin
      left_held  <= left_qp;
      above_held <= above_qp;
      base_held  <= square_base;
      mask_held  <= entry_mask;
    end
  end

  // reset because an empty output head copies them
  always_ff @(posedge clk) begin
    if (rst) begin
      effective_qp    <= '0;
      effective_pred  <= '0;
      effective_delta <= '0;
      effective_coded <= 1'b0;
      effective_start <= '0;
    end else if (continued) begin
      effective_coded <= effective_coded | work.coded;
    end else if (state == PREDICT) begin
      effective_qp    <= work.qp;
      effective_pred  <= predicted;
      effective_delta <= delta[6:0];
      effective_coded <= work.coded;
      effective_start <= large_cu ? 4'd0 : work.cu_start;
    end
  end

  // ------------------------------------------------------------
  // Decoder QP
  // ------------------------------------------------------------

  logic [6:0] decoder_qp;

  assign decoder_qp = effective_coded ? {1'b0, effective_qp} : effective_pred;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      previous_qp <= '0;
    end else if (emit) begin
      previous_qp <= decoder_qp;
    end
  end

  // ------------------------------------------------------------
  // Decoder QP map
  // ------------------------------------------------------------

  // the square is taken from the held copies, because the record queue's
  // read path is too long to reach every entry's enable in the same cycle
  for (genvar e = 0; e < 64; e++) begin : g_entry

    logic       in_square;
    logic [3:0] local_index;

    assign in_square   = ((6'(e) ^ base_held) & mask_held) == 6'd0;
    assign local_index = 4'(e) & ~mask_held[3:0];

    always_ff @(posedge clk) begin
      if (emit & in_square) begin
        if (effective_coded & (local_index >= effective_start)) begin
          decoder_qps[e] <= {1'b0, effective_qp};
        end else begin
          decoder_qps[e] <= effective_pred;
        end
      end
    end

  end

  // ------------------------------------------------------------
  // QP above the next CTB row
  // ------------------------------------------------------------

  logic       first_column;
  logic [5:0] bottom_left_entry;
  logic       bottom_left_written;
  logic [3:0] bottom_left_index;
  logic [6:0] bottom_left_qp;

  // Keep the decoder QP of the bottom-left 8 x 8 block of each row's first
  // CTB for the next row, because the following CTB overwrites the map. A
  // 64 x 64 CU writes only its last 32 x 32 square and is taken whatever
  // square it writes.
  assign first_column        = cfg.ctb64 ? (work.region_x[7:1] == 7'd0) : (work.region_x == 8'd0);
  assign bottom_left_entry   = {cfg.ctb64, 5'b01010};
  assign bottom_left_written = (((bottom_left_entry ^ base_held) & mask_held) == 6'd0) | (work.cu_size == 2'd3);
  assign bottom_left_index   = 4'b1010 & ~mask_held[3:0];
  assign bottom_left_qp      = (effective_coded & (bottom_left_index >= effective_start)) ? {1'b0, effective_qp} : effective_pred;

  always_ff @(posedge clk) begin
    if (emit & first_column & bottom_left_written) begin
      row_above_qp <= bottom_left_qp;
    end
  end

  // ------------------------------------------------------------
  // Output buffer
  // ------------------------------------------------------------

  typedef struct packed {
    logic [6:0] data;
    logic [6:0] qp;
    logic       coded;
  } dqp_entry_t;

  dqp_entry_t arriving;
  dqp_entry_t head;
  dqp_entry_t second;
  dqp_entry_t head_if_held;
  dqp_entry_t head_if_ready;
  logic       valid_if_ready;
  logic       last_sent;

  assign arriving.data  = effective_delta;
  assign arriving.qp    = {1'b0, effective_qp};
  assign arriving.coded = effective_coded;

  // Both outcomes are formed from registered state, and dqp_ready only
  // chooses between them at the head flops. An empty head follows the
  // arriving entry, so that its load needs no term in emit. The sequence
  // sees a freed entry through second_valid one cycle later.
  assign head_if_held   = head_valid ? head : arriving;
  assign head_if_ready  = second_valid ? second : arriving;
  assign valid_if_ready = second_valid | emit;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
      head         <= '0;
    end else if (dqp_ready) begin
      head_valid   <= valid_if_ready;
      second_valid <= 1'b0;
      head         <= head_if_ready;
    end else begin
      head_valid   <= head_valid | emit;
      second_valid <= second_valid | (emit & head_valid);
      head         <= head_if_held;
    end
  end

  always_ff @(posedge clk) begin
    if (emit & head_valid) begin
      second <= arriving;
    end
  end

  assign dqp_valid = head_valid;
  assign dqp_data  = head.data;
  assign dqp_qp    = head.qp;
  assign dqp_coded = head.coded;

  // the picture's last record is the last to enter the buffer, so the
  // picture is finished once it has been sent and the buffer is empty
  always_ff @(posedge clk) begin
    if (rst | start) begin
      last_sent <= 1'b0;
    end else if (emit & work.picture_last) begin
      last_sent <= 1'b1;
    end
  end

  assign finished = last_sent & ~head_valid;

endmodule
