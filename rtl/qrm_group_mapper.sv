// ============================================================
// qrm_group_mapper.sv
// Group luma QPs and region slots
// ============================================================

module qrm_group_mapper
  import qrm_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  picture_config_t cfg,
  input  logic            run,
  input  logic            start,

  // words from the map writer
  input  logic            word_write,
  input  logic [7:0]      word_unit,
  input  logic [5:0]      word_qp,
  output logic            word_allowed,
  output logic            write_map,
  output logic            accepting,

  // slots to the coefficient path
  output logic [1:0]      slot_ready,
  output logic [7:0]      slot0_region_x,
  output logic [7:0]      slot1_region_x,
  output logic [7:0]      slot0_region_y,
  output logic [7:0]      slot1_region_y,
  output logic            slot0_map,
  output logic            slot1_map,
  output logic [1:0]      slot0_region_z,
  output logic [1:0]      slot1_region_z,
  input  logic            slot_release,
  input  logic            group_qp_slot,
  input  logic [3:0]      group_qp_index,
  output logic [5:0]      group_qp,

  // group records to the predictor
  input  logic            group_done_valid,
  input  logic            group_done_slot,
  input  logic [3:0]      group_done_index,
  output logic [5:0]      record_qp,
  output logic [7:0]      record_region_x,
  output logic [7:0]      record_region_y,
  output logic            record_picture_last,

  output logic            picture_released
);

  // ------------------------------------------------------------
  // Region order
  // ------------------------------------------------------------

  logic [7:0] next_region_x;
  logic [7:0] next_region_y;
  logic [1:0] next_region_z;
  logic       next_region_map;
  logic [2:0] next_last_column;
  logic [2:0] next_last_row;
  logic       next_last_in_ctb;
  logic       next_last_in_picture;
  logic       region_advance;

  qrm_region_sequencer u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .cfg             (cfg),
    .restart         (start),
    .advance         (region_advance),
    .region_x        (next_region_x),
    .region_y        (next_region_y),
    .region_z        (next_region_z),
    .region_map      (next_region_map),
    .last_column     (next_last_column),
    .last_row        (next_last_row),
    .last_in_ctb     (next_last_in_ctb),
    .last_in_picture (next_last_in_picture)
  );

  // ------------------------------------------------------------
  // Slot state
  // ------------------------------------------------------------

  logic [1:0] allocated;
  logic [1:0] released;
  logic [1:0] records_done;
  logic [1:0] ready;
  logic [7:0] region_x      [2];
  logic [7:0] region_y      [2];
  logic [1:0] region_z      [2];
  logic [1:0] region_map;
  logic [3:0] last_group    [2];
  logic [1:0] last_in_ctb;
  logic [1:0] last_in_picture;
  logic [1:0] map_busy;
  logic       release_slot;

  logic       write_slot;
  logic       write_open;
  logic       words_done;
  logic       open_region;
  logic [2:0] open_last_column;
  logic [2:0] open_last_row;
  logic [5:0] next_last_unit;
  logic [3:0] next_last_group;

  logic       word_region_end;
  logic       division_done;
  logic       division_slot;
  logic       division_region_end;

  logic       record_last_group;

  // a CTB's first region waits for its map, which the CTB two back may still hold
  assign open_region = run & ~start & ~write_open & ~words_done & ~allocated[write_slot] &
                       ((next_region_z != 2'd0) | ~map_busy[next_region_map]);

  assign next_last_unit = {next_last_row[2], next_last_column[2],
                           next_last_row[1], next_last_column[1],
                           next_last_row[0], next_last_column[0]};

  always_comb begin
    case (cfg.group_size)
      2'd0:    next_last_group = next_last_unit[5:2];
      2'd1:    next_last_group = {2'd0, next_last_unit[5:4]};
      default: next_last_group = 4'd0;
    endcase
  end

  assign region_advance = word_write & word_region_end & ~next_last_in_picture;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      write_slot <= 1'b0;
      write_open <= 1'b0;
      words_done <= 1'b0;
    end else if (open_region) begin
      write_open <= 1'b1;
    end else if (word_write & word_region_end) begin
      write_open <= 1'b0;
      write_slot <= ~write_slot;
      words_done <= next_last_in_picture;
    end
  end

  always_ff @(posedge clk) begin
    if (open_region) begin
      open_last_column <= next_last_column;
      open_last_row    <= next_last_row;
    end
  end

  assign record_last_group = group_done_index == last_group[group_done_slot];

  for (genvar s = 0; s < 2; s++) begin : g_slot

    logic opening;
    logic releasing;

    assign opening   = open_region & (write_slot == s);
    assign releasing = slot_release & (release_slot == s);

    always_ff @(posedge clk) begin
      if (rst | start) begin
        allocated[s]    <= 1'b0;
        released[s]     <= 1'b0;
        records_done[s] <= 1'b0;
        ready[s]        <= 1'b0;
      end else begin
        if (opening) begin
          allocated[s] <= 1'b1;
        end else if (released[s] & records_done[s]) begin
          allocated[s] <= 1'b0;
        end

        if (opening) begin
          released[s] <= 1'b0;
        end else if (releasing) begin
          released[s] <= 1'b1;
        end

        // the slot stays taken until the predictor has read its last group QP
        if (opening) begin
          records_done[s] <= 1'b0;
        end else if (group_done_valid & (group_done_slot == s) & record_last_group) begin
          records_done[s] <= 1'b1;
        end

        if (releasing) begin
          ready[s] <= 1'b0;
        end else if (division_done & (division_slot == s) & division_region_end) begin
          ready[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (opening) begin
        region_x[s]        <= next_region_x;
        region_y[s]        <= next_region_y;
        region_z[s]        <= next_region_z;
        region_map[s]      <= next_region_map;
        last_group[s]      <= next_last_group;
        last_in_ctb[s]     <= next_last_in_ctb;
        last_in_picture[s] <= next_last_in_picture;
      end
    end

  end

  // ------------------------------------------------------------
  // Maps and releases
  // ------------------------------------------------------------

  for (genvar m = 0; m < 2; m++) begin : g_map
    always_ff @(posedge clk) begin
      if (rst | start) begin
        map_busy[m] <= 1'b0;
      end else if (open_region & (next_region_z == 2'd0) & (next_region_map == m)) begin
        map_busy[m] <= 1'b1;
      end else if (slot_release & last_in_ctb[release_slot] & (region_map[release_slot] == m)) begin
        map_busy[m] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      release_slot     <= 1'b0;
      picture_released <= 1'b0;
    end else begin
      if (slot_release) begin
        release_slot <= ~release_slot;
      end

      if (slot_release & last_in_picture[release_slot]) begin
        picture_released <= 1'b1;
      end
    end
  end

  assign write_map = next_region_map;
  assign accepting = run & ~words_done;

  // ------------------------------------------------------------
  // Group sums
  // ------------------------------------------------------------

  logic [2:0]  unit_column;
  logic [2:0]  unit_row;
  logic [2:0]  group_mask;
  logic        column_end;
  logic        row_end;
  logic        word_group_end;
  logic [3:0]  word_group;
  logic [11:0] sum;
  logic [6:0]  count;
  logic [11:0] sum_next;
  logic [6:0]  count_next;

  assign unit_column = {word_unit[4], word_unit[2], word_unit[0]};
  assign unit_row    = {word_unit[5], word_unit[3], word_unit[1]};

  always_comb begin
    case (cfg.group_size)
      2'd0: begin
        group_mask = 3'b001;
        word_group = word_unit[5:2];
      end
      2'd1: begin
        group_mask = 3'b011;
        word_group = {2'd0, word_unit[5:4]};
      end
      default: begin
        group_mask = 3'b111;
        word_group = 4'd0;
      end
    endcase
  end

  // z-order is monotonic in x and y, so a group ends at its bottom-right in-picture unit
  assign column_end      = ((unit_column & group_mask) == group_mask) | (unit_column == open_last_column);
  assign row_end         = ((unit_row & group_mask) == group_mask) | (unit_row == open_last_row);
  assign word_group_end  = column_end & row_end;
  assign word_region_end = (unit_column == open_last_column) & (unit_row == open_last_row);

  assign sum_next   = sum + {6'd0, word_qp};
  assign count_next = count + 7'd1;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      sum   <= '0;
      count <= '0;
    end else if (word_write) begin
      if (word_group_end) begin
        sum   <= '0;
        count <= '0;
      end else begin
        sum   <= sum_next;
        count <= count_next;
      end
    end
  end

  // ------------------------------------------------------------
  // Rounded mean
  // ------------------------------------------------------------

  logic        pending_valid;
  logic [11:0] pending_sum;
  logic [6:0]  pending_count;
  logic        pending_slot;
  logic [3:0]  pending_group;
  logic        pending_region_end;
  logic        pending_free;

  logic        divider_start;
  logic        divider_busy;
  logic [11:0] dividend;
  logic [11:0] quotient;
  logic [6:0]  remainder;
  logic [3:0]  division_group;

  assign divider_start = pending_valid & ~divider_busy;
  assign pending_free  = ~pending_valid | divider_start;
  assign word_allowed  = write_open & (~word_group_end | pending_free);

  always_ff @(posedge clk) begin
    if (rst | start) begin
      pending_valid <= 1'b0;
    end else if (word_write & word_group_end) begin
      pending_valid <= 1'b1;
    end else if (divider_start) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_write & word_group_end) begin
      pending_sum        <= sum_next;
      pending_count      <= count_next;
      pending_slot       <= write_slot;
      pending_group      <= word_group;
      pending_region_end <= word_region_end;
    end
  end

  assign dividend = pending_sum + {6'd0, pending_count[6:1]};

  qrm_serial_divider #(
    .DIVIDEND_WIDTH (12),
    .DIVISOR_WIDTH  (7)
  ) u_divider (
    .clk       (clk),
    .rst       (rst),
    .start     (divider_start),
    .dividend  (dividend),
    .divisor   (pending_count),
    .busy      (divider_busy),
    .done      (division_done),
    .quotient  (quotient),
    .remainder (remainder)
  );

  always_ff @(posedge clk) begin
    if (divider_start) begin
      division_slot       <= pending_slot;
      division_group      <= pending_group;
      division_region_end <= pending_region_end;
    end
  end

  // ------------------------------------------------------------
  // Group QP store
  // ------------------------------------------------------------

  logic [5:0] group_qps [2][16];

  always_ff @(posedge clk) begin
    if (division_done) begin
      group_qps[division_slot][division_group] <= quotient[5:0];
    end
  end

  assign group_qp = group_qps[group_qp_slot][group_qp_index];

  // ------------------------------------------------------------
  // Slot outputs
  // ------------------------------------------------------------

  assign slot_ready     = ready;
  assign slot0_region_x = region_x[0];
  assign slot1_region_x = region_x[1];
  assign slot0_region_y = region_y[0];
  assign slot1_region_y = region_y[1];
  assign slot0_map      = region_map[0];
  assign slot1_map      = region_map[1];
  assign slot0_region_z = region_z[0];
  assign slot1_region_z = region_z[1];

  assign record_qp           = group_qps[group_done_slot][group_done_index];
  assign record_region_x     = region_x[group_done_slot];
  assign record_region_y     = region_y[group_done_slot];
  assign record_picture_last = last_in_picture[group_done_slot] & record_last_group;

endmodule
