// ============================================================
// qrm_unit_queue.sv
// Two-unit queue ahead of the beat former
// ============================================================

module qrm_unit_queue
  import qrm_coef_pkg::*;
(
  input  logic          clk,
  input  logic          data_clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          rows_low_write,
  input  logic          rows_low_entry,
  input  logic [127:0]  rows_low_data,
  input  logic          rows_high_write,
  input  logic          rows_high_entry,
  input  logic [127:0]  rows_high_data,

  input  logic          unit_write,
  input  logic          unit_entry,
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

  logic [1:0]   valid;
  logic         head;

  logic [127:0] rows_low [2];
  logic [127:0] rows_high [2];
  unit_info_t   info [2];
  logic [127:0] weights [2];
  logic [255:0] recips [2];
  logic [5:0]   qs [2];
  logic [6:0]   qt [2];
  logic [3:0]   block [2];

  // ------------------------------------------------------------
  // Occupancy
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 2'b00;
      head  <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (unit_write & (unit_entry == e[0])) begin
          valid[e] <= 1'b1;
        end else if (pop & (head == e[0])) begin
          valid[e] <= 1'b0;
        end
      end
      if (pop) begin
        head <= ~head;
      end
    end
  end

  // ------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------

  for (genvar e = 0; e < 2; e++) begin : g_entry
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
      .enable    (rows_low_write & (rows_low_entry == e[0])),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    qrm_clock_gate u_high_gate (
      .clk       (data_clk),
      .enable    (rows_high_write & (rows_high_entry == e[0])),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    qrm_clock_gate u_unit_gate (
      .clk       (data_clk),
      .enable    (unit_write & (unit_entry == e[0])),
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

    assign rows_low[e]  = entry_rows_low;
    assign rows_high[e] = entry_rows_high;
    assign info[e]      = entry_info;
    assign weights[e]   = entry_weights;
    assign recips[e]    = entry_recips;
    assign qs[e]        = entry_qs;
    assign qt[e]        = entry_qt;
    assign block[e]     = entry_info.block;
  end

  // ------------------------------------------------------------
  // Head and next
  // ------------------------------------------------------------

  assign head_valid   = valid[head];
  assign head_info    = info[head];
  assign head_coefs   = {rows_high[head], rows_low[head]};
  assign head_weights = weights[head];
  assign head_recips  = recips[head];
  assign head_qs      = qs[head];
  assign head_qt      = qt[head];
  assign next_valid   = valid[~head];
  assign next_block   = block[~head];
  assign next_coefs   = {rows_high[~head], rows_low[~head]};
  assign next_weights = weights[~head];
  assign next_recips  = recips[~head];
  assign empty        = valid == 2'b00;

endmodule
