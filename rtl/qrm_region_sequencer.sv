// ============================================================
// qrm_region_sequencer.sv
// Region order of a picture in target coding order
// ============================================================

module qrm_region_sequencer
  import qrm_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  picture_config_t cfg,
  input  logic            restart,
  input  logic            advance,

  output logic [7:0]      region_x,
  output logic [7:0]      region_y,
  output logic [1:0]      region_z,
  output logic            region_map,
  output logic [2:0]      last_column,
  output logic [2:0]      last_row,
  output logic            last_in_ctb,
  output logic            last_in_picture
);

  // ------------------------------------------------------------
  // Picture extent
  // ------------------------------------------------------------

  logic [12:0] width_last;
  logic [12:0] height_last;
  logic [7:0]  region_x_last;
  logic [7:0]  region_y_last;
  logic [2:0]  unit_x_last;
  logic [2:0]  unit_y_last;
  logic [7:0]  ctb_x_last;
  logic [7:0]  ctb_y_last;

  assign width_last  = 13'(cfg.width - 14'd1);
  assign height_last = 13'(cfg.height - 14'd1);

  // cfg holds still through a picture, so its extents are registered and
  // ready one cycle after the restart, before the first region opens
  always_ff @(posedge clk) begin
    region_x_last <= width_last[12:5];
    region_y_last <= height_last[12:5];
    unit_x_last   <= width_last[4:2];
    unit_y_last   <= height_last[4:2];
    ctb_x_last    <= cfg.ctb64 ? {1'b0, width_last[12:6]} : width_last[12:5];
    ctb_y_last    <= cfg.ctb64 ? {1'b0, height_last[12:6]} : height_last[12:5];
  end

  // ------------------------------------------------------------
  // Current region
  // ------------------------------------------------------------

  logic [7:0] ctb_x;
  logic [7:0] ctb_y;
  logic       right_inside;
  logic       bottom_inside;
  logic [1:0] next_z;
  logic       more_in_ctb;

  assign region_x = cfg.ctb64 ? {ctb_x[6:0], region_z[0]} : ctb_x;
  assign region_y = cfg.ctb64 ? {ctb_y[6:0], region_z[1]} : ctb_y;

  assign last_column = (region_x == region_x_last) ? unit_x_last : 3'd7;
  assign last_row    = (region_y == region_y_last) ? unit_y_last : 3'd7;

  // right and bottom halves of a 64 x 64 CTB may lie outside the picture
  assign right_inside  = (ctb_x != ctb_x_last) | region_x_last[0];
  assign bottom_inside = (ctb_y != ctb_y_last) | region_y_last[0];

  always_comb begin
    next_z      = region_z;
    more_in_ctb = 1'b0;
    if (cfg.ctb64) begin
      case (region_z)
        2'd0: begin
          if (right_inside) begin
            next_z      = 2'd1;
            more_in_ctb = 1'b1;
          end else if (bottom_inside) begin
            next_z      = 2'd2;
            more_in_ctb = 1'b1;
          end
        end
        2'd1: begin
          if (bottom_inside) begin
            next_z      = 2'd2;
            more_in_ctb = 1'b1;
          end
        end
        2'd2: begin
          if (right_inside) begin
            next_z      = 2'd3;
            more_in_ctb = 1'b1;
          end
        end
        default: begin
          more_in_ctb = 1'b0;
        end
      endcase
    end
  end

  assign last_in_ctb     = ~more_in_ctb;
  assign last_in_picture = last_in_ctb & (ctb_x == ctb_x_last) & (ctb_y == ctb_y_last);

  // ------------------------------------------------------------
  // Step
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      ctb_x      <= '0;
      ctb_y      <= '0;
      region_z   <= '0;
      region_map <= 1'b0;
    end else if (advance) begin
      if (more_in_ctb) begin
        region_z <= next_z;
      end else begin
        region_z   <= '0;
        region_map <= ~region_map;
        if (ctb_x == ctb_x_last) begin
          ctb_x <= '0;
          ctb_y <= ctb_y + 8'd1;
        end else begin
          ctb_x <= ctb_x + 8'd1;
        end
      end
    end
  end

endmodule
