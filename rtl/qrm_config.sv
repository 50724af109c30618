// ============================================================
// qrm_config.sv
// Register file, tables, matrix loading and picture control
// ============================================================

module qrm_config
  import qrm_pkg::*;
#(
  parameter int N_LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   axi_rst_seen,
  input  logic                   scan_en,

  // link from the AXI4-Lite slave
  input  logic                   link_request,
  input  logic [15:2]            link_address,
  input  logic [31:0]            link_data,
  input  logic [3:0]             link_strobe,
  input  logic                   link_write,
  output logic                   link_request_seen,
  output logic                   link_answer_valid,
  output logic [1:0]             link_response,
  output logic [31:0]            link_read_data,

  // picture control
  output picture_config_t        cfg,
  output logic [TABLE_WIDTH-1:0] cb_table,
  output logic [TABLE_WIDTH-1:0] cr_table,
  output logic [TABLE_WIDTH-1:0] joint_table,
  output logic                   run,
  output logic                   busy,
  input  logic                   picture_done,

  // matrix SRAM writes
  output logic                   src_weight_write,
  output logic [7:0]             src_weight_address,
  output logic [63:0]            src_weight_data,
  output logic [1:0]             recip_write,
  output logic [7:0]             recip_address,
  output logic [63:0]            recip_data
);

  // ------------------------------------------------------------
  // Register map, word addresses
  // ------------------------------------------------------------

  localparam logic [15:2] ID_WORD            = 14'h0000;
  localparam logic [15:2] CTRL_WORD          = 14'h0001;
  localparam logic [15:2] STATUS_WORD        = 14'h0002;
  localparam logic [15:2] PIC_SIZE_WORD      = 14'h0004;
  localparam logic [15:2] PIC_CFG_WORD       = 14'h0005;
  localparam logic [15:2] SLICE_QP_WORD      = 14'h0006;
  localparam logic [15:2] CHROMA_OFFSET_WORD = 14'h0007;
  localparam logic [15:2] CB_TABLE_WORD      = 14'h0040;
  localparam logic [15:2] CR_TABLE_WORD      = 14'h0054;
  localparam logic [15:2] JOINT_TABLE_WORD   = 14'h0068;
  localparam logic [15:2] SRC_WEIGHT_WORD    = 14'h0400;
  localparam logic [15:2] SRC_DC_WORD        = 14'h0580;
  localparam logic [15:2] TGT_WEIGHT_WORD    = 14'h0800;
  localparam logic [15:2] TGT_DC_WORD        = 14'h0980;

  localparam int TABLE_WORDS  = TABLE_ENTRIES / 4;
  localparam int WEIGHT_WORDS = 384;
  localparam int DC_WORDS     = 24;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [31:0] ID_VALUE = {24'h51524D, 8'(N_LANES)};

  // ------------------------------------------------------------
  // Field rules
  // ------------------------------------------------------------

  function automatic logic size_ok(input logic [13:0] size);
    return (size[2:0] == 3'd0) & (size != 14'd0) & (size <= 14'd8192);
  endfunction

  function automatic logic offset_ok(input logic [4:0] offset);
    return ($signed(offset) >= -5'sd12) & ($signed(offset) <= 5'sd12);
  endfunction

  function automatic logic entries_ok(input logic [27:0] entries);
    return (entries[6:0] <= 7'd75) & (entries[13:7] <= 7'd75) & (entries[20:14] <= 7'd75) & (entries[27:21] <= 7'd75);
  endfunction

  function automatic logic source_weights_ok(input logic [31:0] word);
    return (word[7:0] != 8'd0) & (word[15:8] != 8'd0) & (word[23:16] != 8'd0) & (word[31:24] != 8'd0);
  endfunction

  function automatic logic target_weight_ok(input logic [7:0] weight);
    return weight >= 8'd8;
  endfunction

  // ------------------------------------------------------------
  // Link
  // ------------------------------------------------------------

  logic        request_pending;
  logic        take;
  logic        execute_valid;
  logic        commit;
  logic        accept;

  logic [15:2] address;
  logic [31:0] data;
  logic [3:0]  strobe;
  logic        write;

  assign request_pending = link_request != link_request_seen;

  // every write but CTRL waits while reciprocals are outstanding
  assign take = request_pending & ~rst & ~axi_rst_seen & (~link_write | (link_address == CTRL_WORD) | ~busy);

  // A request is checked in the cycle after it is taken and committed in the next,
  // when its answer is already on the way. That is safe because the AXI side needs
  // at least three more cycles to send the next request. An AXI reset drops the
  // answer, while a request already taken still commits.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_request_seen <= 1'b0;
      link_answer_valid <= 1'b0;
      execute_valid     <= 1'b0;
      commit            <= 1'b0;
    end else begin
      execute_valid <= take;
      commit        <= accept;
      if (axi_rst_seen) begin
        link_request_seen <= 1'b0;
        link_answer_valid <= 1'b0;
      end else if (take) begin
        link_request_seen <= link_request;
        link_answer_valid <= 1'b0;
      end else if (execute_valid) begin
        link_answer_valid <= 1'b1;
      end
    end
  end

  qrm_config_register #(.WIDTH(51)) u_request (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (take),
    .d       ({link_address, link_data, link_strobe, link_write}),
    .q       ({address, data, strobe, write})
  );

  // ------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------

  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_picture_size;
  logic        hit_picture_cfg;
  logic        hit_slice_qp;
  logic        hit_chroma_offset;
  logic        hit_src_weight;
  logic        hit_src_dc;
  logic        hit_tgt_weight;
  logic        hit_tgt_dc;
  logic        hit_table;
  logic        hit_matrix;
  logic        mapped;

  logic [TABLE_WORDS-1:0] hit_cb;
  logic [TABLE_WORDS-1:0] hit_cr;
  logic [TABLE_WORDS-1:0] hit_joint;

  assign hit_id            = address == ID_WORD;
  assign hit_ctrl          = address == CTRL_WORD;
  assign hit_status        = address == STATUS_WORD;
  assign hit_picture_size  = address == PIC_SIZE_WORD;
  assign hit_picture_cfg   = address == PIC_CFG_WORD;
  assign hit_slice_qp      = address == SLICE_QP_WORD;
  assign hit_chroma_offset = address == CHROMA_OFFSET_WORD;

  assign hit_src_weight = (address >= SRC_WEIGHT_WORD) & (address < SRC_WEIGHT_WORD + 14'(WEIGHT_WORDS));
  assign hit_src_dc     = (address >= SRC_DC_WORD) & (address < SRC_DC_WORD + 14'(DC_WORDS));
  assign hit_tgt_weight = (address >= TGT_WEIGHT_WORD) & (address < TGT_WEIGHT_WORD + 14'(WEIGHT_WORDS));
  assign hit_tgt_dc     = (address >= TGT_DC_WORD) & (address < TGT_DC_WORD + 14'(DC_WORDS));

  for (genvar k = 0; k < TABLE_WORDS; k++) begin : g_table_decode
    assign hit_cb[k]    = address == CB_TABLE_WORD + 14'(k);
    assign hit_cr[k]    = address == CR_TABLE_WORD + 14'(k);
    assign hit_joint[k] = address == JOINT_TABLE_WORD + 14'(k);
  end

  assign hit_table  = (|hit_cb) | (|hit_cr) | (|hit_joint);
  assign hit_matrix = hit_src_weight | hit_src_dc | hit_tgt_weight | hit_tgt_dc;
  assign mapped     = hit_id | hit_ctrl | hit_status | hit_picture_size | hit_picture_cfg
                    | hit_slice_qp | hit_chroma_offset | hit_table | hit_matrix;

  // matrix coordinates: slot, row and half of the row
  logic [4:0] slot;
  logic [2:0] row;
  logic       half;
  logic [4:0] dc_slot;

  assign slot    = address[10:6];
  assign row     = address[5:3];
  assign half    = address[2];
  assign dc_slot = address[6:2];

  // ------------------------------------------------------------
  // Write checks and response
  // ------------------------------------------------------------

  logic [13:0] width;
  logic [13:0] height;
  logic        src_hevc;
  logic        tgt_vvc;
  logic [1:0]  group_size;
  logic        ctb64;
  logic        row_reset;
  logic [6:0]  slice_qp;
  logic [4:0]  cb_offset;
  logic [4:0]  cr_offset;
  logic [4:0]  joint_offset;

  logic [27:0] table_entries;
  logic        fields_ok;
  logic        refuse;
  logic [1:0]  response;

  assign table_entries = {data[30:24], data[22:16], data[14:8], data[6:0]};

  // rules that join two registers wait for START, so software may write them in any order
  always_comb begin
    fields_ok = 1'b1;
    if (hit_ctrl & data[0]) begin
      fields_ok = (width != 14'd0)
                & (height != 14'd0)
                & (src_hevc | ~(width[3] | height[3]))
                & (tgt_vvc | (slice_qp <= 7'd63));
    end
    if (hit_picture_size) begin
      fields_ok = size_ok(data[13:0]) & size_ok(data[29:16]);
    end
    if (hit_picture_cfg) begin
      fields_ok = data[3:2] != 2'd3;
    end
    if (hit_slice_qp) begin
      fields_ok = data[6:0] <= 7'd75;
    end
    if (hit_chroma_offset) begin
      fields_ok = offset_ok(data[4:0]) & offset_ok(data[12:8]) & offset_ok(data[20:16]);
    end
    if (hit_table) begin
      fields_ok = entries_ok(table_entries);
    end
    if (hit_src_weight) begin
      fields_ok = source_weights_ok(data);
    end
    if (hit_src_dc) begin
      fields_ok = data[7:0] != 8'd0;
    end
    if (hit_tgt_weight) begin
      fields_ok = target_weight_ok(data[7:0]) & target_weight_ok(data[15:8])
                & target_weight_ok(data[23:16]) & target_weight_ok(data[31:24]);
    end
    if (hit_tgt_dc) begin
      fields_ok = target_weight_ok(data[7:0]);
    end
  end

  assign refuse = (strobe != 4'hF) | hit_id | hit_status | run | ~fields_ok;
  assign accept = execute_valid & write & mapped & ~refuse;

  always_comb begin
    if (~mapped) begin
      response = DECERR;
    end else if (write) begin
      response = refuse ? SLVERR : OKAY;
    end else begin
      response = hit_matrix ? SLVERR : OKAY;
    end
  end

  // ------------------------------------------------------------
  // Picture registers
  // ------------------------------------------------------------

  qrm_config_register #(.WIDTH(28)) u_picture_size (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (commit & hit_picture_size),
    .d       ({data[29:16], data[13:0]}),
    .q       ({height, width})
  );

  qrm_config_register #(.WIDTH(6)) u_picture_cfg (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (commit & hit_picture_cfg),
    .d       (data[5:0]),
    .q       ({row_reset, ctb64, group_size, tgt_vvc, src_hevc})
  );

  qrm_config_register #(.WIDTH(7)) u_slice_qp (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (commit & hit_slice_qp),
    .d       (data[6:0]),
    .q       (slice_qp)
  );

  qrm_config_register #(.WIDTH(15)) u_chroma_offset (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (commit & hit_chroma_offset),
    .d       ({data[20:16], data[12:8], data[4:0]}),
    .q       ({joint_offset, cr_offset, cb_offset})
  );

  assign cfg.width        = width;
  assign cfg.height       = height;
  assign cfg.src_hevc     = src_hevc;
  assign cfg.tgt_vvc      = tgt_vvc;
  assign cfg.group_size   = group_size;
  assign cfg.ctb64        = ctb64;
  assign cfg.row_reset    = row_reset;
  assign cfg.slice_qp     = slice_qp;
  assign cfg.cb_offset    = cb_offset;
  assign cfg.cr_offset    = cr_offset;
  assign cfg.joint_offset = joint_offset;

  // ------------------------------------------------------------
  // Chroma tables
  // ------------------------------------------------------------

  for (genvar k = 0; k < TABLE_WORDS; k++) begin : g_table
    qrm_config_register #(.WIDTH(28)) u_cb (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .enable  (commit & hit_cb[k]),
      .d       (table_entries),
      .q       (cb_table[28*k +: 28])
    );

    qrm_config_register #(.WIDTH(28)) u_cr (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .enable  (commit & hit_cr[k]),
      .d       (table_entries),
      .q       (cr_table[28*k +: 28])
    );

    qrm_config_register #(.WIDTH(28)) u_joint (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .enable  (commit & hit_joint[k]),
      .d       (table_entries),
      .q       (joint_table[28*k +: 28])
    );
  end

  // ------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------

  logic [27:0] table_word;
  logic [31:0] read_data;

  always_comb begin
    table_word = '0;
    for (int k = 0; k < TABLE_WORDS; k++) begin
      table_word = table_word
                 | ({28{hit_cb[k]}} & cb_table[28*k +: 28])
                 | ({28{hit_cr[k]}} & cr_table[28*k +: 28])
                 | ({28{hit_joint[k]}} & joint_table[28*k +: 28]);
    end
  end

  always_comb begin
    read_data = {1'b0, table_word[27:21], 1'b0, table_word[20:14], 1'b0, table_word[13:7], 1'b0, table_word[6:0]};
    if (hit_id) begin
      read_data = ID_VALUE;
    end
    if (hit_status) begin
      read_data = {30'd0, busy, run};
    end
    if (hit_picture_size) begin
      read_data = {2'd0, height, 2'd0, width};
    end
    if (hit_picture_cfg) begin
      read_data = {26'd0, row_reset, ctb64, group_size, tgt_vvc, src_hevc};
    end
    if (hit_slice_qp) begin
      read_data = {25'd0, slice_qp};
    end
    if (hit_chroma_offset) begin
      read_data = {11'd0, joint_offset, 3'd0, cr_offset, 3'd0, cb_offset};
    end
  end

  qrm_config_register #(.WIDTH(34)) u_answer (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (execute_valid),
    .d       ({response, read_data}),
    .q       ({link_response, link_read_data})
  );

  // ------------------------------------------------------------
  // Picture control
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
    end else if (commit & hit_ctrl & data[0]) begin
      run <= 1'b1;
    end else if (picture_done) begin
      run <= 1'b0;
    end
  end

  // ------------------------------------------------------------
  // Source weights
  // ------------------------------------------------------------

  logic [31:0] even_row [2];

  // the even row of a pair waits here for its odd row
  for (genvar h = 0; h < 2; h++) begin : g_even_row
    qrm_config_register #(.WIDTH(32)) u_even_row (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .enable  (commit & hit_src_weight & ~row[0] & (half == 1'(h))),
      .d       (data),
      .q       (even_row[h])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      src_weight_write <= 1'b0;
    end else begin
      src_weight_write <= commit & ((hit_src_weight & row[0]) | hit_src_dc);
    end
  end

  // Address and data come straight from the taken request. It cannot change in the
  // write cycle, because the next request waits for the answer to reach the AXI side.
  always_comb begin
    if (hit_src_dc) begin
      src_weight_address = {3'b110, dc_slot};
      src_weight_data    = {56'd0, data[7:0]};
    end else begin
      src_weight_address = {slot, row[2], half, row[1]};
      src_weight_data    = {data, even_row[half]};
    end
  end

  // ------------------------------------------------------------
  // Target weights and reciprocals
  // ------------------------------------------------------------

  logic        divide_clk;
  logic        recip_load;
  logic        recip_active;
  logic        recip_dc;
  logic        recip_odd;
  logic [1:0]  recip_remaining;
  logic [31:0] recip_weights;
  logic        divide_start;
  logic        divide_done;
  logic [19:0] divide_quotient;
  logic [15:0] reciprocal;
  logic        recip_last;

  assign recip_load = commit & (hit_tgt_weight | hit_tgt_dc);

  qrm_clock_gate u_divide_gate (
    .clk       (clk),
    .enable    (commit | recip_active),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (divide_clk)
  );

  qrm_serial_divider #(
    .DIVIDEND_WIDTH (20),
    .DIVISOR_WIDTH  (8)
  ) u_divider (
    .clk       (divide_clk),
    .rst       (rst),
    .start     (divide_start),
    .dividend  ({1'b1, 12'd0, recip_weights[7:1]}),
    .divisor   (recip_weights[7:0]),
    .busy      (),
    .done      (divide_done),
    .quotient  (divide_quotient),
    .remainder ()
  );

  // only w = 8 gives 65536, which saturates
  assign reciprocal = (divide_quotient[19:16] != 4'd0) ? 16'hFFFF : divide_quotient[15:0];
  assign recip_last = divide_done & (recip_remaining == 2'd0);

  always_ff @(posedge divide_clk) begin
    if (rst) begin
      recip_active    <= 1'b0;
      recip_dc        <= 1'b0;
      recip_odd       <= 1'b0;
      recip_remaining <= '0;
      recip_weights   <= '0;
      recip_address   <= '0;
      recip_data      <= '0;
      divide_start    <= 1'b0;
    end else if (recip_load) begin
      recip_active    <= 1'b1;
      recip_dc        <= hit_tgt_dc;
      recip_odd       <= hit_tgt_dc | row[0];
      recip_remaining <= hit_tgt_dc ? 2'd0 : 2'd3;
      recip_weights   <= data;
      recip_address   <= hit_tgt_dc ? {3'b110, dc_slot} : {slot, row[2:1], half};
      divide_start    <= 1'b1;
    end else begin
      divide_start <= divide_done & ~recip_last;
      if (divide_done) begin
        recip_remaining <= recip_remaining - 2'd1;
        recip_weights   <= {8'd0, recip_weights[31:8]};
        if (recip_dc) begin
          recip_data <= {48'd0, reciprocal};
        end else begin
          recip_data <= {reciprocal, recip_data[63:16]};
        end
      end
      if (recip_last) begin
        recip_active <= 1'b0;
      end
    end
  end

  // the write strobe must fall on an ungated edge
  always_ff @(posedge clk) begin
    if (rst) begin
      recip_write <= 2'b00;
    end else begin
      recip_write <= {2{recip_active & recip_last}} & {recip_odd, ~recip_odd};
    end
  end

  assign busy = recip_active | (|recip_write);

endmodule
