// ============================================================
// qrm_qpmap_writer.sv
// QP-map stream input and map SRAM port control
// ============================================================

module qrm_qpmap_writer
  import qrm_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  picture_config_t cfg,
  input  logic            start,
  input  logic            accepting,

  // stream in
  input  logic            qpmap_valid,
  output logic            qpmap_ready,
  input  logic [17:0]     qpmap_data,
  input  logic [7:0]      qpmap_unit,

  // reads of the coefficient path
  input  logic            qpmap_read,
  input  logic            qpmap_read_map,
  input  logic [7:0]      qpmap_read_address,

  // group mapper
  input  logic            word_allowed,
  input  logic            write_map,
  output logic            word_write,
  output logic [7:0]      word_unit,
  output logic [5:0]      word_qp,

  // map SRAMs
  output logic [1:0]      map_enable,
  output logic [1:0]      map_write,
  output logic [7:0]      map0_address,
  output logic [7:0]      map1_address,
  output logic [31:0]     map_write_data
);

  // ------------------------------------------------------------
  // Pin register and holding register
  // ------------------------------------------------------------

  logic [25:0] entry0;
  logic [25:0] entry1;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;
  logic        blocked;
  logic        collision;

  assign push = qpmap_valid & qpmap_ready;

  // the read always wins the map, so a colliding word waits here
  assign collision  = qpmap_read & (qpmap_read_map == write_map);
  assign pop        = (count != 2'd0) & word_allowed & ~collision;
  assign blocked    = (count != 2'd0) & ~pop;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst | start) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if ((count == 2'd2) & pop) begin
      entry0 <= entry1;
    end else if (push & ((count == 2'd0) | ((count == 2'd1) & pop))) begin
      entry0 <= {qpmap_unit, qpmap_data};
    end
  end

  always_ff @(posedge clk) begin
    if (push & (count_next == 2'd2)) begin
      entry1 <= {qpmap_unit, qpmap_data};
    end
  end

  // ------------------------------------------------------------
  // Picture end and ready
  // ------------------------------------------------------------

  logic [2:0] last_column;
  logic [2:0] last_row;
  logic       last_region;
  logic       region_end;
  logic       picture_end;
  logic       words_taken;

  // The mapper sees a word only after the holding register, which is too
  // late to close the port, so the pin keeps its own count of regions.
  qrm_region_sequencer u_regions (
    .clk             (clk),
    .rst             (rst),
    .cfg             (cfg),
    .restart         (start),
    .advance         (push & region_end),
    .region_x        (),
    .region_y        (),
    .region_z        (),
    .region_map      (),
    .last_column     (last_column),
    .last_row        (last_row),
    .last_in_ctb     (),
    .last_in_picture (last_region)
  );

  assign region_end  = ({qpmap_unit[4], qpmap_unit[2], qpmap_unit[0]} == last_column) &
                       ({qpmap_unit[5], qpmap_unit[3], qpmap_unit[1]} == last_row);
  assign picture_end = push & region_end & last_region;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      words_taken <= 1'b0;
    end else if (picture_end) begin
      words_taken <= 1'b1;
    end
  end

  // ready drops as soon as a word has to wait, and after the picture's last word
  always_ff @(posedge clk) begin
    if (rst | start) begin
      qpmap_ready <= 1'b0;
    end else begin
      qpmap_ready <= accepting & ~words_taken & ~picture_end &
                     ((count_next == 2'd0) | ((count_next == 2'd1) & ~blocked));
    end
  end

  assign word_write = pop;
  assign word_unit  = entry0[25:18];
  assign word_qp    = entry0[5:0];

  // ------------------------------------------------------------
  // Map ports
  // ------------------------------------------------------------

  logic [1:0] map_read;

  assign map_read[0]  = qpmap_read & ~qpmap_read_map;
  assign map_read[1]  = qpmap_read & qpmap_read_map;
  assign map_write[0] = pop & ~write_map;
  assign map_write[1] = pop & write_map;
  assign map_enable   = map_read | map_write;

  assign map0_address   = map_read[0] ? qpmap_read_address : word_unit;
  assign map1_address   = map_read[1] ? qpmap_read_address : word_unit;
  assign map_write_data = {14'd0, entry0[17:0]};

endmodule
