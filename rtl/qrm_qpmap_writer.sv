// ============================================================
// qrm_qpmap_writer.sv
// QP-map stream input and map SRAM port control
// ============================================================

module qrm_qpmap_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        accepting,

  // stream in
  input  logic        qpmap_valid,
  output logic        qpmap_ready,
  input  logic [17:0] qpmap_data,
  input  logic [7:0]  qpmap_unit,

  // reads of the coefficient path
  input  logic        qpmap_read,
  input  logic        qpmap_read_map,
  input  logic [7:0]  qpmap_read_address,

  // group mapper
  input  logic        word_allowed,
  input  logic        write_map,
  output logic        word_write,
  output logic [7:0]  word_unit,
  output logic [5:0]  word_qp,

  // map SRAMs
  output logic [1:0]  map_enable,
  output logic [1:0]  map_write,
  output logic [7:0]  map0_address,
  output logic [7:0]  map1_address,
  output logic [31:0] map_write_data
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

  // ready drops as soon as a word has to wait
  always_ff @(posedge clk) begin
    if (rst | start) begin
      qpmap_ready <= 1'b0;
    end else begin
      qpmap_ready <= accepting & ((count_next == 2'd0) | ((count_next == 2'd1) & ~blocked));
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
