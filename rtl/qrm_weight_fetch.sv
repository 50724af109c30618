// ============================================================
// qrm_weight_fetch.sv
// Weight, reciprocal and QP-map reads per unit
// ============================================================

module qrm_weight_fetch
  import qrm_coef_pkg::*;
(
  input  logic          clk,
  input  logic          fetch_clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          read_a,
  input  logic          read_b,
  input  unit_info_t    request_info,
  input  logic [4:0]    request_slot,
  input  logic [7:0]    request_qpmap_address,
  input  logic          request_qpmap_map,
  input  logic [5:0]    request_group_qp,

  output logic          weight_read,
  output logic [7:0]    weight_address,
  input  logic [63:0]   weight_data,
  output logic [1:0]    recip_read,
  output logic [7:0]    recip0_address,
  output logic [7:0]    recip1_address,
  input  logic [63:0]   recip0_data,
  input  logic [63:0]   recip1_data,
  output logic          qpmap_read,
  output logic          qpmap_read_map,
  output logic [7:0]    qpmap_read_address,
  input  logic [17:0]   qpmap_read_data,

  output logic          rows_low_write,
  output logic          rows_high_write,

  output logic [5:0]    mapper_qp,
  output logic [1:0]    mapper_comp,
  input  logic [6:0]    mapper_qt,

  output logic          unit_write,
  output unit_info_t    unit_info,
  output logic [127:0]  unit_weights,
  output logic [255:0]  unit_recips,
  output logic [5:0]    unit_qs,
  output logic [6:0]    unit_qt,
  output logic          busy
);

  // ------------------------------------------------------------
  // Read addresses
  // ------------------------------------------------------------

  logic [4:0] slot;
  logic [1:0] size;
  logic [2:0] tx;
  logic [2:0] ty;
  logic       first;
  logic [7:0] dc_address;

  assign slot       = request_slot;
  assign size       = request_info.tb_size;
  assign tx         = {request_info.tb_unit[4], request_info.tb_unit[2], request_info.tb_unit[0]};
  assign ty         = {request_info.tb_unit[5], request_info.tb_unit[3], request_info.tb_unit[1]};
  assign first      = request_info.tb_unit == 6'd0;
  assign dc_address = {3'b110, slot};

  // 16x16 and 32x32 TBs take one base word, and the second read fetches
  // the DC value only for the TB's first unit
  always_comb begin
    weight_read    = 1'b0;
    weight_address = '0;
    recip_read     = 2'b00;
    recip0_address = '0;
    recip1_address = '0;
    if (read_a) begin
      weight_read = 1'b1;
      recip_read  = 2'b11;
      case (size)
        2'd0: begin
          weight_address = {slot, 3'b000};
          recip0_address = {slot, 3'b000};
        end
        2'd1: begin
          weight_address = {slot, ty[0], tx[0], 1'b0};
          recip0_address = {slot, ty[0], 1'b0, tx[0]};
        end
        2'd2: begin
          weight_address = {slot, ty[1], tx[1], ty[0]};
          recip0_address = {slot, ty[1:0], tx[1]};
        end
        default: begin
          weight_address = {slot, ty[2], tx[2], ty[1]};
          recip0_address = {slot, ty[2:1], tx[2]};
          recip_read     = ty[0] ? 2'b10 : 2'b01;
        end
      endcase
      recip1_address = recip0_address;
    end else if (read_b) begin
      case (size)
        2'd0: begin
          weight_read    = 1'b1;
          weight_address = {slot, 3'b001};
          recip_read     = 2'b11;
          recip0_address = {slot, 3'b010};
        end
        2'd1: begin
          weight_read    = 1'b1;
          weight_address = {slot, ty[0], tx[0], 1'b1};
          recip_read     = 2'b11;
          recip0_address = {slot, ty[0], 1'b1, tx[0]};
        end
        default: begin
          weight_read    = first;
          weight_address = dc_address;
          recip_read     = {first, 1'b0};
          recip0_address = dc_address;
        end
      endcase
      recip1_address = recip0_address;
    end
  end

  assign qpmap_read         = read_a;
  assign qpmap_read_map     = request_qpmap_map;
  assign qpmap_read_address = request_qpmap_address;

  // ------------------------------------------------------------
  // Read pipeline
  // ------------------------------------------------------------

  logic        capture_a;
  logic        capture_b;
  logic        expand;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_a   <= 1'b0;
      capture_b   <= 1'b0;
      expand      <= 1'b0;
    end else begin
      capture_a <= read_a;
      capture_b <= read_b;
      expand    <= capture_b;
    end
  end

  assign rows_low_write  = capture_a;
  assign rows_high_write = capture_b;

  // ------------------------------------------------------------
  // Capture registers
  // ------------------------------------------------------------

  // read data is taken only in the cycle after an enabled read, because
  // the macro's output is undefined otherwise
  logic          info_clk;
  logic          capture_a_clk;
  logic          capture_b_clk;
  unit_info_t    fetch_info;
  logic [5:0]    fetch_group_qp;
  logic [63:0]   weight_a;
  logic [63:0]   weight_b;
  logic [63:0]   recip0_a;
  logic [63:0]   recip1_a;
  logic [63:0]   recip0_b;
  logic [63:0]   recip1_b;
  logic [17:0]   qp_word;

  qrm_clock_gate u_info_gate (
    .clk       (fetch_clk),
    .enable    (read_b),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (info_clk)
  );

  qrm_clock_gate u_capture_a_gate (
    .clk       (fetch_clk),
    .enable    (capture_a),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (capture_a_clk)
  );

  qrm_clock_gate u_capture_b_gate (
    .clk       (fetch_clk),
    .enable    (capture_b),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (capture_b_clk)
  );

  always_ff @(posedge info_clk) begin
    fetch_info     <= request_info;
    fetch_group_qp <= request_group_qp;
  end

  always_ff @(posedge capture_a_clk) begin
    weight_a <= weight_data;
    recip0_a <= recip0_data;
    recip1_a <= recip1_data;
    qp_word  <= qpmap_read_data;
  end

  always_ff @(posedge capture_b_clk) begin
    weight_b <= weight_data;
    recip0_b <= recip0_data;
    recip1_b <= recip1_data;
  end

  // ------------------------------------------------------------
  // Expansion to 16 weights and reciprocals
  // ------------------------------------------------------------

  logic [1:0]  fetch_size;
  logic [1:0]  fetch_tx;
  logic        fetch_ty;
  logic        fetch_first;
  logic [7:0]  weight [16];
  logic [15:0] recip [16];

  // only the low coordinate bits select inside the captured words
  assign fetch_size  = fetch_info.tb_size;
  assign fetch_tx    = {fetch_info.tb_unit[2], fetch_info.tb_unit[0]};
  assign fetch_ty    = fetch_info.tb_unit[1];
  assign fetch_first = fetch_info.tb_unit == 6'd0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        logic [2:0] byte_16;
        logic [2:0] byte_32;
        logic [1:0] column_16;
        byte_16   = {k[1], fetch_tx[0], j[1]};
        byte_32   = {fetch_ty, fetch_tx};
        column_16 = {fetch_tx[0], j[1]};
        case (fetch_size)
          2'd0, 2'd1: begin
            weight[4*k+j] = (k < 2) ? weight_a[8*(4*(k%2)+j) +: 8] : weight_b[8*(4*(k%2)+j) +: 8];
            case (k)
              0:       recip[4*k+j] = recip0_a[16*j +: 16];
              1:       recip[4*k+j] = recip1_a[16*j +: 16];
              2:       recip[4*k+j] = recip0_b[16*j +: 16];
              default: recip[4*k+j] = recip1_b[16*j +: 16];
            endcase
          end
          2'd2: begin
            weight[4*k+j] = weight_a[8*byte_16 +: 8];
            recip[4*k+j]  = (k < 2) ? recip0_a[16*column_16 +: 16] : recip1_a[16*column_16 +: 16];
          end
          default: begin
            weight[4*k+j] = weight_a[8*byte_32 +: 8];
            recip[4*k+j]  = fetch_ty ? recip1_a[16*fetch_tx +: 16] : recip0_a[16*fetch_tx +: 16];
          end
        endcase
      end
    end
    if (fetch_size[1] & fetch_first) begin
      weight[0] = weight_b[7:0];
      recip[0]  = recip1_b[15:0];
    end
  end

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      unit_weights[8*p +: 8]  = weight[p];
      unit_recips[16*p +: 16] = recip[p];
    end
    case (fetch_info.comp)
      2'd0:    unit_qs = qp_word[5:0];
      2'd2:    unit_qs = qp_word[17:12];
      default: unit_qs = qp_word[11:6];
    endcase
  end

  assign mapper_qp   = fetch_group_qp;
  assign mapper_comp = fetch_info.comp;
  assign unit_qt     = mapper_qt;
  assign unit_write  = expand;
  assign unit_info   = fetch_info;

  assign busy = read_a | read_b | capture_a | capture_b | expand;

endmodule
