// ============================================================
// qrm_unit_queue.sv
// Unit queue ahead of the beat former
// ============================================================

module qrm_unit_queue
  import qrm_coef_pkg::*;
#(
  parameter int UNITS = 3
) (
  input  logic          clk,
  input  logic          data_clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          rows_low_write,
  input  logic [127:0]  rows_low_data,
  input  logic          rows_high_write,
  input  logic [127:0]  rows_high_data,

  input  logic          unit_write,
  input  unit_info_t    unit_info,
  input  logic [127:0]  unit_weights,
  input  logic [255:0]  unit_recips,
  input  logic [5:0]    unit_qs,
  input  logic [6:0]    unit_qt,

  input  logic          pop,
  output logic          head_valid,
  output unit_info_t    head_info,
  output logic [255:0]  head_coefs,
  output logic [127:0]  head_weights,
  output logic [255:0]  head_recips,
  output logic [5:0]    head_qs,
  output logic [6:0]    head_qt,
  output logic          next_valid,
  output logic [3:0]    next_block,
  output logic [255:0]  next_coefs,
  output logic [127:0]  next_weights,
  output logic [255:0]  next_recips,
  output logic          empty
);

  // ------------------------------------------------------------
  // Pointers and occupancy
  // ------------------------------------------------------------

  // Every pointer is one-hot and steps round the entries in unit order.
  // The low rows, the high rows and the rest of a unit arrive in three
  // successive cycles, so each has its own write pointer.
  logic [UNITS-1:0] valid;
  logic [UNITS-1:0] head;
  logic [UNITS-1:0] next;
  logic [UNITS-1:0] low_entry;
  logic [UNITS-1:0] high_entry;
  logic [UNITS-1:0] unit_entry;

  assign next = {head[UNITS-2:0], head[UNITS-1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      valid      <= '0;
      head       <= UNITS'(1);
      low_entry  <= UNITS'(1);
      high_entry <= UNITS'(1);
      unit_entry <= UNITS'(1);
    end else begin
      valid <= (valid & ~(head & {UNITS{pop}})) | (unit_entry & {UNITS{unit_write}});
      if (pop) begin
        head <= next;
      end
      if (rows_low_write) begin
        low_entry <= {low_entry[UNITS-2:0], low_entry[UNITS-1]};
      end
      if (rows_high_write) begin
        high_entry <= {high_entry[UNITS-2:0], high_entry[UNITS-1]};
      end
      if (unit_write) begin
        unit_entry <= {unit_entry[UNITS-2:0], unit_entry[UNITS-1]};
      end
    end
  end

  // ------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------

  logic [255:0] coefs [UNITS];
  unit_info_t   info [UNITS];
  logic [127:0] weights [UNITS];
  logic [255:0] recips [UNITS];
  logic [5:0]   qs [UNITS];
  logic [6:0]   qt [UNITS];

  for (genvar e = 0; e < UNITS; e++) begin : g_entry
    logic         low_clk;
    logic         high_clk;
    logic         unit_clk;
    logic [127:0] entry_rows_low;
    logic [127:0] entry_rows_high;
    unit_info_t   entry_info;
    logic [127:0] entry_weights;
    logic [255:0] entry_recips;
    logic [5:0]   entry_qs;
    logic [6:0]   entry_qt;

    qrm_clock_gate u_low_gate (
      .clk       (data_clk),
      .enable    (rows_low_write & low_entry[e]),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    qrm_clock_gate u_high_gate (
      .clk       (data_clk),
      .enable    (rows_high_write & high_entry[e]),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    qrm_clock_gate u_unit_gate (
      .clk       (data_clk),
      .enable    (unit_write & unit_entry[e]),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (unit_clk)
    );

    always_ff @(posedge low_clk) begin
      entry_rows_low <= rows_low_data;
    end

    always_ff @(posedge high_clk) begin
      entry_rows_high <= rows_high_data;
    end

    always_ff @(posedge unit_clk) begin
      entry_info    <= unit_info;
      entry_weights <= unit_weights;
      entry_recips  <= unit_recips;
      entry_qs      <= unit_qs;
      entry_qt      <= unit_qt;
    end

    assign coefs[e]   = {entry_rows_high, entry_rows_low};
    assign info[e]    = entry_info;
    assign weights[e] = entry_weights;
    assign recips[e]  = entry_recips;
    assign qs[e]      = entry_qs;
    assign qt[e]      = entry_qt;
  end

  // ------------------------------------------------------------
  // Head and next
  // ------------------------------------------------------------

  always_comb begin
    head_info    = '0;
    head_coefs   = '0;
    head_weights = '0;
    head_recips  = '0;
    head_qs      = '0;
    head_qt      = '0;
    next_block   = '0;
    next_coefs   = '0;
    next_weights = '0;
    next_recips  = '0;
    for (int e = 0; e < UNITS; e++) begin
      head_info    |= info[e] & {$bits(unit_info_t){head[e]}};
      head_coefs   |= coefs[e] & {256{head[e]}};
      head_weights |= weights[e] & {128{head[e]}};
      head_recips  |= recips[e] & {256{head[e]}};
      head_qs      |= qs[e] & {6{head[e]}};
      head_qt      |= qt[e] & {7{head[e]}};
      next_block   |= info[e].block & {4{next[e]}};
      next_coefs   |= coefs[e] & {256{next[e]}};
      next_weights |= weights[e] & {128{next[e]}};
      next_recips  |= recips[e] & {256{next[e]}};
    end
  end

  assign head_valid = |(valid & head);
  assign next_valid = |(valid & next);
  assign empty      = ~|valid;

endmodule
