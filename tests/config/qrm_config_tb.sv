// ============================================================
// qrm_config_tb.sv
// Unit testbench of the configuration port
// ============================================================

module qrm_config_tb;

  import qrm_pkg::*;

  localparam int N_LANES = 4;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [15:0] ID            = 16'h0000;
  localparam logic [15:0] CTRL          = 16'h0004;
  localparam logic [15:0] STATUS        = 16'h0008;
  localparam logic [15:0] PIC_SIZE      = 16'h0010;
  localparam logic [15:0] PIC_CFG       = 16'h0014;
  localparam logic [15:0] SLICE_QP      = 16'h0018;
  localparam logic [15:0] CHROMA_OFFSET = 16'h001C;
  localparam logic [15:0] CB_TABLE      = 16'h0100;
  localparam logic [15:0] CR_TABLE      = 16'h0150;
  localparam logic [15:0] JOINT_TABLE   = 16'h01A0;
  localparam logic [15:0] SRC_WEIGHT    = 16'h1000;
  localparam logic [15:0] SRC_DC        = 16'h1600;
  localparam logic [15:0] TGT_WEIGHT    = 16'h2000;
  localparam logic [15:0] TGT_DC        = 16'h2600;

  // ============================================================
  // Clocks and resets
  // ============================================================

  logic clk           = 1'b0;
  logic s_axi_aclk    = 1'b0;
  logic rst_n         = 1'b0;
  logic s_axi_aresetn = 1'b0;

  // both clocks rise in the same time step, so neither domain races the other
  always begin
    #5;
    clk        = 1'b1;
    s_axi_aclk = ~s_axi_aclk;
    #5;
    clk        = 1'b0;
  end

  logic rst;
  logic core_rst_seen;
  logic axi_rst;
  logic axi_rst_seen;

  qrm_reset_sync u_core_reset      (.clk(clk),        .reset_n(rst_n),         .reset(rst));
  qrm_reset_sync u_core_reset_seen (.clk(s_axi_aclk), .reset_n(rst_n),         .reset(core_rst_seen));
  qrm_reset_sync u_axi_reset       (.clk(s_axi_aclk), .reset_n(s_axi_aresetn), .reset(axi_rst));
  qrm_reset_sync u_axi_reset_seen  (.clk(clk),        .reset_n(s_axi_aresetn), .reset(axi_rst_seen));

  // ============================================================
  // Design under test
  // ============================================================

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr  = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr  = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        link_request;
  logic [15:2] link_address;
  logic [31:0] link_data;
  logic [3:0]  link_strobe;
  logic        link_write;
  logic        link_request_seen;
  logic        link_answer_valid;
  logic [1:0]  link_response;
  logic [31:0] link_read_data;

  picture_config_t        cfg;
  logic [TABLE_WIDTH-1:0] cb_table;
  logic [TABLE_WIDTH-1:0] cr_table;
  logic [TABLE_WIDTH-1:0] joint_table;
  logic                   run;
  logic                   busy;
  logic                   picture_done = 1'b0;
  logic                   src_weight_write;
  logic [7:0]             src_weight_address;
  logic [63:0]            src_weight_data;
  logic [1:0]             recip_write;
  logic [7:0]             recip_address;
  logic [63:0]            recip_data;

  qrm_axi_slave u_axi_slave (
    .s_axi_aclk        (s_axi_aclk),
    .axi_rst           (axi_rst),
    .core_rst_seen     (core_rst_seen),
    .scan_en           (1'b0),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .link_request      (link_request),
    .link_address      (link_address),
    .link_data         (link_data),
    .link_strobe       (link_strobe),
    .link_write        (link_write),
    .link_request_seen (link_request_seen),
    .link_answer_valid (link_answer_valid),
    .link_response     (link_response),
    .link_read_data    (link_read_data)
  );

  qrm_config #(.N_LANES(N_LANES)) u_config (
    .clk                (clk),
    .rst                (rst),
    .axi_rst_seen       (axi_rst_seen),
    .scan_en            (1'b0),
    .link_request       (link_request),
    .link_address       (link_address),
    .link_data          (link_data),
    .link_strobe        (link_strobe),
    .link_write         (link_write),
    .link_request_seen  (link_request_seen),
    .link_answer_valid  (link_answer_valid),
    .link_response      (link_response),
    .link_read_data     (link_read_data),
    .cfg                (cfg),
    .cb_table           (cb_table),
    .cr_table           (cr_table),
    .joint_table        (joint_table),
    .run                (run),
    .busy               (busy),
    .picture_done       (picture_done),
    .src_weight_write   (src_weight_write),
    .src_weight_address (src_weight_address),
    .src_weight_data    (src_weight_data),
    .recip_write        (recip_write),
    .recip_address      (recip_address),
    .recip_data         (recip_data)
  );

  // ============================================================
  // Scoreboard state
  // ============================================================

  int errors;
  int checks;

  logic [63:0] src_memory   [256];
  logic [63:0] recip_memory [2][256];
  logic        src_written   [256];
  logic        recip_written [2][256];
  int          src_writes;
  int          recip_writes;
  int          executions;
  int          takes;
  int          interest_takes;
  logic [15:2] interest_address;
  int          responses;
  int          cut_okay;
  int          cut_slverr;
  int          cut_aborted;
  int          cut_taken;

  logic [7:0]  src_matrix [24][8][8];
  logic [7:0]  tgt_matrix [24][8][8];
  logic [7:0]  src_dc     [24];
  logic [7:0]  tgt_dc     [24];
  logic [6:0]  tables     [3][TABLE_ENTRIES];

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] expected);
    checks++;
    if (seen !== expected) begin
      fail($sformatf("%s: got %0h, expected %0h", what, seen, expected));
    end
  endtask

  // SRAM write ports and core activity, sampled mid-cycle
  always @(negedge clk) begin
    if (src_weight_write) begin
      src_memory[src_weight_address]  = src_weight_data;
      src_written[src_weight_address] = 1'b1;
      src_writes++;
    end
    for (int p = 0; p < 2; p++) begin
      if (recip_write[p]) begin
        recip_memory[p][recip_address]  = recip_data;
        recip_written[p][recip_address] = 1'b1;
        recip_writes++;
      end
    end
    if (recip_write == 2'b11) begin
      fail("both reciprocal SRAMs written at once");
    end
    if (u_config.execute_valid) begin
      executions++;
    end
    if (u_config.take) begin
      takes++;
      if (link_address == interest_address) begin
        interest_takes++;
      end
    end
  end

  // ============================================================
  // Protocol checks
  // ============================================================

  // AXI outputs change only on s_axi_aclk rises and the master drives on
  // falls, so shortly after a fall shows what the next rise will sample
  int          write_outstanding;
  int          read_outstanding;
  logic        last_bvalid;
  logic        last_bready;
  logic [1:0]  last_bresp;
  logic        last_rvalid;
  logic        last_rready;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;

  always begin
    @(negedge s_axi_aclk);
    #1;
    if (!s_axi_aresetn || axi_rst) begin
      write_outstanding = 0;
      read_outstanding  = 0;
    end else begin
      if (core_rst_seen && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        fail("a ready is high while the core reset is seen");
      end
      if (s_axi_bvalid && write_outstanding == 0) begin
        fail("write response with no write outstanding");
      end
      if (s_axi_rvalid && read_outstanding == 0) begin
        fail("read response with no read outstanding");
      end
      if (last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp != last_bresp)) begin
        fail("write response changed while waiting");
      end
      if (last_rvalid && !last_rready && (!s_axi_rvalid || s_axi_rresp != last_rresp || s_axi_rdata != last_rdata)) begin
        fail("read response changed while waiting");
      end
      if (s_axi_awvalid && s_axi_awready) begin
        if (write_outstanding != 0) begin
          fail("second write accepted");
        end
        write_outstanding++;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        if (read_outstanding != 0) begin
          fail("second read accepted");
        end
        read_outstanding++;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        write_outstanding--;
        responses++;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_outstanding--;
        responses++;
      end
    end
    last_bvalid = s_axi_bvalid & ~axi_rst;
    last_bready = s_axi_bready;
    last_bresp  = s_axi_bresp;
    last_rvalid = s_axi_rvalid & ~axi_rst;
    last_rready = s_axi_rready;
    last_rresp  = s_axi_rresp;
    last_rdata  = s_axi_rdata;
  end

  // ============================================================
  // AXI4-Lite master
  // ============================================================

  // Drives and samples on falling edges of s_axi_aclk. A transfer cut by
  // the master's own reset returns aborted.
  task automatic write_word(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output logic aborted, input int skew = 0);
    logic address_done;
    logic data_done;
    logic address_handshake;
    logic data_handshake;
    logic response_handshake;
    address_done = 1'b0;
    data_done    = 1'b0;
    aborted      = 1'b0;
    response     = 2'bxx;
    @(negedge s_axi_aclk);
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = (skew == 0);
    while (!(address_done && data_done)) begin
      address_handshake = s_axi_awvalid & s_axi_awready;
      data_handshake    = s_axi_wvalid & s_axi_wready;
      @(negedge s_axi_aclk);
      if (!s_axi_aresetn) begin
        aborted = 1'b1;
        break;
      end
      if (address_handshake) begin
        address_done  = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_handshake) begin
        data_done    = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (skew > 0) begin
        skew--;
        s_axi_wvalid = (skew == 0);
      end
    end
    if (!aborted) begin
      s_axi_bready = 1'b1;
      do begin
        response_handshake = s_axi_bvalid;
        response           = s_axi_bresp;
        @(negedge s_axi_aclk);
        if (!s_axi_aresetn) begin
          aborted = 1'b1;
          break;
        end
      end while (!response_handshake);
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                           output logic aborted);
    logic address_handshake;
    logic response_handshake;
    aborted  = 1'b0;
    response = 2'bxx;
    data     = 'x;
    @(negedge s_axi_aclk);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    do begin
      address_handshake = s_axi_arready;
      @(negedge s_axi_aclk);
      if (!s_axi_aresetn) begin
        aborted = 1'b1;
        break;
      end
    end while (!address_handshake);
    s_axi_arvalid = 1'b0;
    if (!aborted) begin
      s_axi_rready = 1'b1;
      do begin
        response_handshake = s_axi_rvalid;
        response           = s_axi_rresp;
        data               = s_axi_rdata;
        @(negedge s_axi_aclk);
        if (!s_axi_aresetn) begin
          aborted = 1'b1;
          break;
        end
      end while (!response_handshake);
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    logic       aborted;
    write_word(address, data, strobe, response, aborted, $urandom_range(0, 2));
    expect_equal($sformatf("write response at %h", address), 64'(response), 64'(expected));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected = OKAY);
    logic [31:0] data;
    logic [1:0]  response;
    logic        aborted;
    read_word(address, data, response, aborted);
    expect_equal($sformatf("read response at %h", address), 64'(response), 64'(expected));
    if (expected == OKAY) begin
      expect_equal($sformatf("read data at %h", address), 64'(data), 64'(expected_data));
    end
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    logic       aborted;
    read_word(address, data, response, aborted);
    expect_equal($sformatf("read response at %h", address), 64'(response), 64'(OKAY));
  endtask

  task automatic wait_idle;
    logic [31:0] status;
    do begin
      read_value(STATUS, status);
    end while (status[1]);
  endtask

  // ============================================================
  // Expected values
  // ============================================================

  function automatic logic [15:0] reciprocal(input int weight);
    int value;
    value = ((1 << 19) + weight / 2) / weight;
    return (value > 65535) ? 16'hFFFF : 16'(value);
  endfunction

  function automatic logic [63:0] src_word_expected(input int slot, input int quadrant, input int pair);
    logic [63:0] word;
    for (int r = 0; r < 2; r++) begin
      for (int j = 0; j < 4; j++) begin
        word[8 * (4 * r + j) +: 8] = src_matrix[slot][4 * (quadrant / 2) + 2 * pair + r][4 * (quadrant % 2) + j];
      end
    end
    return word;
  endfunction

  function automatic logic [63:0] recip_word_expected(input int slot, input int row, input int half);
    logic [63:0] word;
    for (int j = 0; j < 4; j++) begin
      word[16 * j +: 16] = reciprocal(int'(tgt_matrix[slot][row][4 * half + j]));
    end
    return word;
  endfunction

  function automatic logic [31:0] table_word(input int which, input int word);
    logic [31:0] value;
    value = '0;
    for (int j = 0; j < 4; j++) begin
      value[8 * j +: 7] = tables[which][4 * word + j];
    end
    return value;
  endfunction

  // ============================================================
  // Reset driver
  // ============================================================

  // hold a reset for exactly the minimum of 8 clk, starting off the clock edges
  task automatic pulse_resets(input logic core, input logic axi, input int phase);
    #(phase);
    if (core) begin
      rst_n = 1'b0;
    end
    if (axi) begin
      s_axi_aresetn = 1'b0;
    end
    #80;
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
  endtask

  task automatic clear_model;
    for (int w = 0; w < 3; w++) begin
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        tables[w][e] = '0;
      end
    end
  endtask

  // ============================================================
  // Tests
  // ============================================================

  task automatic test_reset_values;
    // meaningful only in a four-state simulator
    expect_equal("unknown control output after reset",
                 64'((^{run, busy, src_weight_write, recip_write, s_axi_awready, s_axi_wready,
                                 s_axi_arready, s_axi_bvalid, s_axi_rvalid, link_request, link_answer_valid,
                                 link_request_seen}) === 1'bx), 64'd0);
    expect_equal("unknown data output after reset",
                 64'((^{cfg, cb_table, cr_table, joint_table, src_weight_address, src_weight_data,
                                 recip_address, recip_data, s_axi_bresp, s_axi_rresp, s_axi_rdata}) === 1'bx), 64'd0);
    read_expect(ID, {24'h51524D, 8'(N_LANES)});
    read_expect(CTRL, 32'h0);
    read_expect(STATUS, 32'h0);
    read_expect(PIC_SIZE, 32'h0);
    read_expect(PIC_CFG, 32'h0);
    read_expect(SLICE_QP, 32'h0);
    read_expect(CHROMA_OFFSET, 32'h0);
    for (int k = 0; k < TABLE_ENTRIES / 4; k++) begin
      read_expect(CB_TABLE + 16'(4 * k), 32'h0);
      read_expect(CR_TABLE + 16'(4 * k), 32'h0);
      read_expect(JOINT_TABLE + 16'(4 * k), 32'h0);
    end
    expect_equal("cfg after reset", 64'(cfg), 64'h0);
    expect_equal("run after reset", 64'(run), 64'h0);
    expect_equal("busy after reset", 64'(busy), 64'h0);
  endtask

  task automatic test_registers;
    logic [31:0] word;

    // picture registers
    write_expect(PIC_CFG, 32'hFFFF_FFFE, SLVERR);
    write_expect(PIC_CFG, 32'h0000_003B, OKAY);
    read_expect(PIC_CFG, 32'h3B);
    write_expect(PIC_SIZE, {2'b11, 14'd1080, 2'b11, 14'd1920}, OKAY);
    read_expect(PIC_SIZE, {16'd1080, 16'd1920});
    write_expect(SLICE_QP, 32'hFFFF_FF80 | 32'd70, OKAY);
    read_expect(SLICE_QP, 32'd70);
    write_expect(CHROMA_OFFSET, {11'h7FF, 5'd12, 3'b111, 5'b10100, 3'b111, 5'b11101}, OKAY);
    read_expect(CHROMA_OFFSET, {11'd0, 5'd12, 3'd0, 5'b10100, 3'd0, 5'b11101});
    expect_equal("cfg.width", 64'(cfg.width), 64'd1920);
    expect_equal("cfg.height", 64'(cfg.height), 64'd1080);
    expect_equal("cfg.src_hevc", 64'(cfg.src_hevc), 64'd1);
    expect_equal("cfg.tgt_vvc", 64'(cfg.tgt_vvc), 64'd1);
    expect_equal("cfg.group_size", 64'(cfg.group_size), 64'd2);
    expect_equal("cfg.ctb64", 64'(cfg.ctb64), 64'd1);
    expect_equal("cfg.row_reset", 64'(cfg.row_reset), 64'd1);
    expect_equal("cfg.slice_qp", 64'(cfg.slice_qp), 64'd70);
    expect_equal("cfg.cb_offset", 64'(cfg.cb_offset), 64'h1D);
    expect_equal("cfg.cr_offset", 64'(cfg.cr_offset), 64'h14);
    expect_equal("cfg.joint_offset", 64'(cfg.joint_offset), 64'd12);
    write_expect(PIC_CFG, 32'h0000_0027, OKAY);
    expect_equal("cfg.row_reset", 64'(cfg.row_reset), 64'd1);
    expect_equal("cfg.group_size", 64'(cfg.group_size), 64'd1);
    expect_equal("cfg.ctb64", 64'(cfg.ctb64), 64'd0);

    // tables, bit 7 of each byte ignored
    for (int w = 0; w < 3; w++) begin
      for (int k = 0; k < TABLE_ENTRIES / 4; k++) begin
        for (int j = 0; j < 4; j++) begin
          tables[w][4 * k + j] = 7'($urandom_range(0, 75));
        end
        word = table_word(w, k) | ($urandom & 32'h8080_8080);
        write_expect(CB_TABLE + 16'(80 * w + 4 * k), word, OKAY);
      end
    end
    for (int w = 0; w < 3; w++) begin
      for (int k = 0; k < TABLE_ENTRIES / 4; k++) begin
        read_expect(CB_TABLE + 16'(80 * w + 4 * k), table_word(w, k));
      end
    end
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      expect_equal($sformatf("cb_table entry %0d", e), 64'(cb_table[7 * e +: 7]), 64'(tables[0][e]));
      expect_equal($sformatf("cr_table entry %0d", e), 64'(cr_table[7 * e +: 7]), 64'(tables[1][e]));
      expect_equal($sformatf("joint_table entry %0d", e), 64'(joint_table[7 * e +: 7]), 64'(tables[2][e]));
    end

    // table extremes
    write_expect(CR_TABLE + 16'h48, 32'h4B00_4B00, OKAY);
    tables[1][72] = 7'd0;
    tables[1][73] = 7'd75;
    tables[1][74] = 7'd0;
    tables[1][75] = 7'd75;
    read_expect(CR_TABLE + 16'h48, 32'h4B00_4B00);
    expect_equal("cr_table entry 75", 64'(cr_table[7 * 75 +: 7]), 64'd75);
  endtask

  task automatic test_refusals;
    logic [31:0] offsets [6];

    // picture size
    write_expect(PIC_SIZE, {16'd1080, 16'd0}, SLVERR);
    write_expect(PIC_SIZE, {16'd1080, 16'd1924}, SLVERR);
    write_expect(PIC_SIZE, {16'd8200, 16'd1920}, SLVERR);
    write_expect(PIC_SIZE, {16'd0, 16'd1920}, SLVERR);
    write_expect(PIC_SIZE, {16'd1080, 16'd8208}, SLVERR);
    read_expect(PIC_SIZE, {16'd1080, 16'd1920});
    write_expect(PIC_SIZE, {16'd8192, 16'd8}, OKAY);
    read_expect(PIC_SIZE, {16'd8192, 16'd8});

    // rules that join two registers wait for START
    write_expect(PIC_CFG, 32'h0000_0002, OKAY);
    write_expect(PIC_SIZE, {16'd1080, 16'd1920}, OKAY);
    write_expect(CTRL, 32'h1, SLVERR);
    expect_equal("run after an AVC size refusal", 64'(run), 64'd0);
    write_expect(PIC_SIZE, {16'd1088, 16'd1928}, OKAY);
    write_expect(CTRL, 32'h1, SLVERR);
    write_expect(PIC_SIZE, {16'd1088, 16'd1920}, OKAY);
    write_expect(PIC_CFG, 32'h0000_0000, OKAY);
    write_expect(SLICE_QP, 32'd64, OKAY);
    write_expect(CTRL, 32'h1, SLVERR);
    expect_equal("run after a slice QP refusal", 64'(run), 64'd0);
    write_expect(PIC_SIZE, {16'd16, 16'd8192}, OKAY);
    read_expect(PIC_SIZE, {16'd16, 16'd8192});

    // group and slice QP
    write_expect(PIC_CFG, 32'h0000_000F, SLVERR);
    read_expect(PIC_CFG, 32'h0000_0000);
    write_expect(SLICE_QP, 32'd75, OKAY);
    write_expect(SLICE_QP, 32'd76, SLVERR);
    read_expect(SLICE_QP, 32'd75);
    write_expect(SLICE_QP, 32'd0, OKAY);
    read_expect(SLICE_QP, 32'd0);
    write_expect(PIC_CFG, 32'h0000_0013, OKAY);

    // chroma offsets, each field alone
    write_expect(CHROMA_OFFSET, 32'h0, OKAY);
    offsets = '{32'd13, 32'd19, 32'd16, 32'd13 << 8, 32'd16 << 8, 32'd13 << 16};
    foreach (offsets[i]) begin
      write_expect(CHROMA_OFFSET, offsets[i], SLVERR);
    end
    write_expect(CHROMA_OFFSET, 32'h0013_0000, SLVERR);
    write_expect(CHROMA_OFFSET, 32'h0014_1414, OKAY);
    read_expect(CHROMA_OFFSET, 32'h0014_1414);
    write_expect(CHROMA_OFFSET, 32'h000C_0C0C, OKAY);

    // table entries
    for (int j = 0; j < 4; j++) begin
      write_expect(JOINT_TABLE + 16'h10, 32'd76 << (8 * j), SLVERR);
      write_expect(JOINT_TABLE + 16'h10, 32'd127 << (8 * j), SLVERR);
    end
    read_expect(JOINT_TABLE + 16'h10, table_word(2, 4));

    // strobes and read-only registers
    write_expect(SLICE_QP, 32'd5, SLVERR, 4'h7);
    write_expect(SLICE_QP, 32'd5, SLVERR, 4'h0);
    write_expect(SLICE_QP, 32'd5, SLVERR, 4'hE);
    read_expect(SLICE_QP, 32'd0);
    write_expect(ID, 32'h0, SLVERR);
    write_expect(STATUS, 32'h3, SLVERR);
    read_expect(ID, {24'h51524D, 8'(N_LANES)});
    read_expect(STATUS, 32'h0);
  endtask

  task automatic test_decode_errors;
    logic [15:0] holes [13];
    holes = '{16'h000C, 16'h0020, 16'h00FC, 16'h014C, 16'h019C, 16'h01EC, 16'h0FFC, 16'h1660,
              16'h1FFC, 16'h2660, 16'h3000, 16'h8000, 16'hFFFC};
    foreach (holes[i]) begin
      write_expect(holes[i], 32'h1, DECERR);
      read_expect(holes[i], 32'h0, DECERR);
    end

    // matrices are write-only
    read_expect(SRC_WEIGHT, 32'h0, SLVERR);
    read_expect(SRC_WEIGHT + 16'h05FC, 32'h0, SLVERR);
    read_expect(SRC_DC, 32'h0, SLVERR);
    read_expect(SRC_DC + 16'h5C, 32'h0, SLVERR);
    read_expect(TGT_WEIGHT, 32'h0, SLVERR);
    read_expect(TGT_WEIGHT + 16'h05FC, 32'h0, SLVERR);
    read_expect(TGT_DC, 32'h0, SLVERR);
    read_expect(TGT_DC + 16'h5C, 32'h0, SLVERR);

    // unaligned low address bits are ignored
    read_expect(ID + 16'h3, {24'h51524D, 8'(N_LANES)});
  endtask

  task automatic test_matrix_refusals;
    int writes_before;
    writes_before = src_writes + recip_writes;
    for (int j = 0; j < 4; j++) begin
      write_expect(SRC_WEIGHT + 16'h8, 32'h0101_0101 & ~(32'hFF << (8 * j)), SLVERR);
      write_expect(TGT_WEIGHT + 16'h8, 32'h0808_0808 & ~(32'h08 << (8 * j)) | (32'h07 << (8 * j)), SLVERR);
    end
    write_expect(SRC_DC + 16'h8, 32'hFFFF_FF00, SLVERR);
    write_expect(TGT_DC + 16'h8, 32'h0000_0007, SLVERR);
    write_expect(SRC_WEIGHT + 16'hC, 32'h0101_0101, SLVERR, 4'hB);
    repeat (20) @(posedge clk);
    expect_equal("SRAM writes after refused matrix writes", 64'(src_writes + recip_writes), 64'(writes_before));
    expect_equal("busy after refused target writes", 64'(busy), 64'h0);
  endtask

  task automatic load_source_slot(input int slot);
    logic [31:0] word;
    int          rows;
    int          halves;
    rows   = (slot < 6) ? 4 : 8;
    halves = (slot < 6) ? 1 : 2;
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < 8; c++) begin
        src_matrix[slot][r][c] = 8'($urandom_range(1, 255));
      end
    end
    for (int r = 0; r < rows; r++) begin
      for (int h = 0; h < halves; h++) begin
        for (int j = 0; j < 4; j++) begin
          word[8 * j +: 8] = src_matrix[slot][r][4 * h + j];
        end
        write_expect(SRC_WEIGHT + 16'(64 * slot + 8 * r + 4 * h), word, OKAY);
      end
    end
  endtask

  task automatic test_source_weights;
    int writes_before;
    int dc;
    writes_before = src_writes;
    for (int s = 0; s < 24; s++) begin
      load_source_slot(s);
    end
    expect_equal("source-weight SRAM writes", 64'(src_writes - writes_before), 64'(6 * 2 + 18 * 8));
    for (int s = 0; s < 24; s++) begin
      for (int q = 0; q < ((s < 6) ? 1 : 4); q++) begin
        for (int h = 0; h < 2; h++) begin
          expect_equal($sformatf("source slot %0d quadrant %0d pair %0d", s, q, h),
                       src_memory[8 * s + 2 * q + h], src_word_expected(s, q, h));
        end
      end
    end

    // DC values
    for (int s = 0; s < 24; s++) begin
      dc = $urandom_range(1, 255);
      src_dc[s] = 8'(dc);
      write_expect(SRC_DC + 16'(4 * s), 32'(dc) | ($urandom & 32'hFFFF_FF00), OKAY);
    end
    for (int s = 0; s < 24; s++) begin
      expect_equal($sformatf("source DC of slot %0d", s), src_memory[192 + s], {56'd0, src_dc[s]});
    end
    for (int a = 216; a < 256; a++) begin
      expect_equal($sformatf("source-weight word %0d untouched", a), 64'(src_written[a]), 64'd0);
    end
  endtask

  task automatic load_target_row(input int slot, input int row, input int half, input logic [31:0] word);
    for (int j = 0; j < 4; j++) begin
      tgt_matrix[slot][row][4 * half + j] = word[8 * j +: 8];
    end
    write_expect(TGT_WEIGHT + 16'(64 * slot + 8 * row + 4 * half), word, OKAY);
  endtask

  task automatic test_target_weights;
    logic [31:0] word;
    logic [31:0] status;
    int          writes_before;
    time         started;
    time         ended;
    int          slots [7];

    // divider corner values in both SRAMs
    load_target_row(7, 0, 0, {8'd23, 8'd16, 8'd9, 8'd8});
    load_target_row(7, 1, 1, {8'd8, 8'd9, 8'd16, 8'd255});
    wait_idle;
    expect_equal("reciprocals of 8, 9, 16, 23", recip_memory[0][8 * 7 + 0], {16'd22795, 16'd32768, 16'd58254, 16'd65535});
    expect_equal("reciprocals of 255, 16, 9, 8", recip_memory[1][8 * 7 + 1], {16'd65535, 16'd58254, 16'd32768, 16'd2056});

    // every row of a few slots, random weights
    slots = '{0, 5, 6, 17, 18, 21, 23};
    foreach (slots[n]) begin
      int slot;
      slot = slots[n];
      for (int r = 0; r < 8; r++) begin
        for (int h = 0; h < 2; h++) begin
          for (int j = 0; j < 4; j++) begin
            word[8 * j +: 8] = 8'($urandom_range(8, 255));
          end
          load_target_row(slot, r, h, word);
        end
      end
      wait_idle;
      for (int r = 0; r < 8; r++) begin
        for (int h = 0; h < 2; h++) begin
          expect_equal($sformatf("reciprocal slot %0d row %0d half %0d", slot, r, h),
                       recip_memory[r % 2][8 * slot + 2 * (r / 2) + h], recip_word_expected(slot, r, h));
        end
      end
    end

    // DC reciprocals go to SRAM 1
    for (int s = 0; s < 24; s++) begin
      tgt_dc[s] = 8'($urandom_range(8, 255));
      write_expect(TGT_DC + 16'(4 * s), {24'hFFFFFF, tgt_dc[s]}, OKAY);
    end
    wait_idle;
    for (int s = 0; s < 24; s++) begin
      expect_equal($sformatf("target DC of slot %0d", s), recip_memory[1][192 + s], {48'd0, reciprocal(int'(tgt_dc[s]))});
    end
    for (int a = 192; a < 256; a++) begin
      expect_equal($sformatf("reciprocal SRAM 0 word %0d untouched", a), 64'(recip_written[0][a]), 64'd0);
    end

    // busy: reads are served, the next write waits, START does not
    writes_before = recip_writes;
    load_target_row(2, 3, 0, 32'h0A0B_0C0D);
    read_value(STATUS, status);
    expect_equal("STATUS.BUSY after a target write", 64'(status), 64'h2);
    started = $time;
    write_expect(SLICE_QP, 32'd12, OKAY);
    ended = $time;
    expect_equal("reciprocal written writes_before the waiting write", 64'(recip_writes - writes_before), 64'd1);
    expect_equal("reciprocal of the waiting row", recip_memory[1][8 * 2 + 2], recip_word_expected(2, 3, 0));
    if (ended - started < 60 * 10) begin
      fail("a write did not wait for BUSY");
    end
    load_target_row(2, 3, 1, 32'h0A0B_0C0D);
    write_expect(CTRL, 32'h1, OKAY);
    expect_equal("busy still set after START", 64'(busy), 64'd1);
    read_expect(STATUS, 32'h3);
    wait_idle;
    expect_equal("reciprocal finished behind START", recip_memory[1][8 * 2 + 3], recip_word_expected(2, 3, 1));
    read_expect(STATUS, 32'h1);
    end_picture;
  endtask

  task automatic end_picture;
    @(negedge clk);
    picture_done = 1'b1;
    @(negedge clk);
    picture_done = 1'b0;
    expect_equal("run after picture_done", 64'(run), 64'd0);
  endtask

  task automatic test_run;
    int writes_before;
    write_expect(CTRL, 32'h0, OKAY);
    expect_equal("run after CTRL 0", 64'(run), 64'd0);
    write_expect(CTRL, 32'hFFFF_FFFF, OKAY);
    expect_equal("run after START", 64'(run), 64'd1);
    read_expect(STATUS, 32'h1);
    writes_before = src_writes + recip_writes;
    write_expect(CTRL, 32'h1, SLVERR);
    write_expect(PIC_SIZE, {16'd64, 16'd64}, SLVERR);
    write_expect(PIC_CFG, 32'h0, SLVERR);
    write_expect(SLICE_QP, 32'd1, SLVERR);
    write_expect(CHROMA_OFFSET, 32'd1, SLVERR);
    write_expect(CB_TABLE, 32'h0, SLVERR);
    write_expect(SRC_WEIGHT + 16'h8, 32'h0101_0101, SLVERR);
    write_expect(SRC_WEIGHT + 16'hC, 32'h0101_0101, SLVERR);
    write_expect(SRC_DC, 32'h1, SLVERR);
    write_expect(TGT_WEIGHT, 32'h1010_1010, SLVERR);
    write_expect(TGT_DC, 32'h10, SLVERR);
    write_expect(16'h0020, 32'h0, DECERR);
    repeat (30) @(posedge clk);
    expect_equal("SRAM writes while RUN", 64'(src_writes + recip_writes), 64'(writes_before));
    expect_equal("busy while RUN", 64'(busy), 64'd0);
    read_expect(SLICE_QP, 32'd12);
    read_expect(CB_TABLE, table_word(0, 0));
    read_expect(ID, {24'h51524D, 8'(N_LANES)});
    end_picture;
    read_expect(STATUS, 32'h0);
    write_expect(SLICE_QP, 32'd1, OKAY);
    read_expect(SLICE_QP, 32'd1);
  endtask

  // a read and a write presented in the same cycle
  task automatic test_write_first;
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    logic        aborted_read;
    logic        aborted_write;
    for (int n = 0; n < 8; n++) begin
      @(posedge s_axi_aclk);
      fork
        write_word(SLICE_QP, 32'(20 + n), 4'hF, write_response, aborted_write, 0);
        read_word(SLICE_QP, data, read_response, aborted_read);
      join
      expect_equal("write response, write first", 64'(write_response), 64'(OKAY));
      expect_equal("read response, write first", 64'(read_response), 64'(OKAY));
      expect_equal("read sees the write done first", 64'(data), 64'(20 + n));
    end
  endtask

  // ------------------------------------------------------------
  // Resets at each cycle of a transfer
  // ------------------------------------------------------------

  // kinds: 0 core reset, 1 AXI reset, 2 both; transfers: 0 register write,
  // 1 read, 2 source DC write, 3 target DC write behind a busy divider
  task automatic reset_case(input int kind, input int transfer, input int offset, input int phase);
    logic [31:0] data;
    logic [1:0]  response;
    logic        aborted;
    logic [31:0] old_slice;
    logic [31:0] new_slice;
    int          src_before;
    int          recip_before;
    int          takes_before;
    int          executions_before;
    int          responses_before;
    logic        core;
    logic        axi;
    logic        taken;
    string       name;

    core = (kind != 1);
    axi  = (kind != 0);
    name = $sformatf("reset %0d transfer %0d offset %0d", kind, transfer, offset);

    // random start state
    old_slice = 32'($urandom_range(0, 63));
    write_expect(SLICE_QP, old_slice, OKAY);
    new_slice = (old_slice + 1) % 64;
    if ($urandom_range(0, 1) == 1) begin
      write_expect(CB_TABLE + 16'(4 * $urandom_range(0, 18)), 32'h0101_0101 * 32'($urandom_range(0, 75)), OKAY);
    end
    if (transfer == 3) begin
      load_target_row(9, 1, 0, 32'h2020_2020);
    end
    case (transfer)
      0:       interest_address = SLICE_QP[15:2];
      1:       interest_address = SLICE_QP[15:2];
      2:       interest_address = 14'(SRC_DC[15:2] + 14'd4);
      default: interest_address = 14'(TGT_DC[15:2] + 14'd5);
    endcase
    interest_takes = 0;
    src_before     = src_writes;
    recip_before   = recip_writes;

    // the transfer, with the reset placed offset core cycles after its start
    @(posedge s_axi_aclk);
    fork
      begin
        case (transfer)
          0:       write_word(SLICE_QP, new_slice, 4'hF, response, aborted, 0);
          1:       read_word(SLICE_QP, data, response, aborted);
          2:       write_word(SRC_DC + 16'h10, 32'h55, 4'hF, response, aborted, 0);
          default: write_word(TGT_DC + 16'h14, 32'h40, 4'hF, response, aborted, 0);
        endcase
      end
      begin
        repeat (offset) @(posedge clk);
        pulse_resets(core, axi, phase);
      end
    join
    taken = (interest_takes != 0);
    interest_address = '1;
    if (aborted) begin
      cut_aborted++;
    end else if (response == OKAY) begin
      cut_okay++;
    end else if (response == SLVERR) begin
      cut_slverr++;
    end
    if (taken) begin
      cut_taken++;
    end

    // outcome of the cut transfer
    if (!axi) begin
      if (aborted) begin
        fail({name, ": transfer aborted without an AXI reset"});
      end else if (response != OKAY && response != SLVERR) begin
        fail({name, ": response neither OKAY nor SLVERR"});
      end else if (transfer == 1 && response == OKAY) begin
        expect_equal({name, ": read data"}, 64'(data), 64'(old_slice));
      end else if (transfer == 1) begin
        expect_equal({name, ": read data with SLVERR"}, 64'(data), 64'd0);
      end
      if (transfer == 2 && response == OKAY) begin
        expect_equal({name, ": source DC of an answered write"}, 64'(src_writes - src_before), 64'd1);
      end
    end
    if (interest_takes > 1) begin
      fail({name, ": request taken twice"});
    end

    // the first access starts in the first AXI cycle after the reset ends
    takes_before      = takes;
    executions_before = executions;
    responses_before  = responses;
    @(posedge s_axi_aclk);
    read_word(SLICE_QP, data, response, aborted);
    if (aborted || response != OKAY) begin
      fail({name, ": first read after the reset failed"});
    end
    if (core) begin
      expect_equal({name, ": slice QP cleared"}, 64'(data), 64'd0);
    end else if (transfer == 0) begin
      expect_equal({name, ": slice QP of the write"}, 64'(data), taken ? 64'(new_slice) : 64'(old_slice));
    end else begin
      expect_equal({name, ": slice QP kept"}, 64'(data), 64'(old_slice));
    end

    // no request is made up by the reset
    write_expect(SLICE_QP, 32'd7, OKAY);
    read_expect(SLICE_QP, 32'd7);
    wait_idle;
    read_expect(STATUS, 32'd0);
    expect_equal({name, ": requests taken after the reset"}, 64'(takes - takes_before), 64'(responses - responses_before));
    expect_equal({name, ": executions after the reset"}, 64'(executions - executions_before), 64'(responses - responses_before));

    // side effects of the cut write
    if (transfer == 2) begin
      if (kind == 1) begin
        expect_equal({name, ": source DC written once if taken"}, 64'(src_writes - src_before), 64'(taken));
      end else if (src_writes - src_before > 1) begin
        fail({name, ": source DC written twice"});
      end
    end
    if (transfer == 3) begin
      if (kind == 1) begin
        expect_equal({name, ": reciprocals finished in the running core"}, 64'(recip_writes - recip_before), 64'(1 + int'(taken)));
      end else if (recip_writes - recip_before > 2) begin
        fail({name, ": reciprocal written too often"});
      end
    end
  endtask

  task automatic test_resets;
    for (int kind = 0; kind < 3; kind++) begin
      for (int transfer = 0; transfer < 4; transfer++) begin
        for (int offset = 0; offset < 26; offset++) begin
          reset_case(kind, transfer, offset, $urandom_range(1, 9));
        end
      end
    end
  endtask

  // ------------------------------------------------------------
  // Divider at the group mapper's widths
  // ------------------------------------------------------------

  logic        mean_start = 1'b0;
  logic [11:0] mean_dividend;
  logic [6:0]  mean_divisor;
  logic        mean_busy;
  logic        mean_done;
  logic [11:0] mean_quotient;
  logic [6:0]  mean_remainder;

  qrm_serial_divider #(
    .DIVIDEND_WIDTH (12),
    .DIVISOR_WIDTH  (7)
  ) u_mean_divider (
    .clk       (clk),
    .rst       (rst),
    .start     (mean_start),
    .dividend  (mean_dividend),
    .divisor   (mean_divisor),
    .busy      (mean_busy),
    .done      (mean_done),
    .quotient  (mean_quotient),
    .remainder (mean_remainder)
  );

  task automatic test_divider;
    int sum;
    int count;
    int cycles;
    for (int n = 0; n < 3000; n++) begin
      count = (n < 64) ? n + 1 : $urandom_range(1, 64);
      sum   = (n % 5 == 0) ? 63 * count : $urandom_range(0, 63 * count);
      @(negedge clk);
      mean_start    = 1'b1;
      mean_dividend = 12'(sum + count / 2);
      mean_divisor  = 7'(count);

      // a second start while busy must be ignored
      @(negedge clk);
      mean_dividend = 12'hFFF;
      mean_divisor  = 7'd1;
      @(negedge clk);
      mean_start = 1'b0;
      cycles     = 2;
      while (!mean_done) begin
        @(negedge clk);
        cycles++;
      end
      expect_equal("divider quotient", 64'(mean_quotient), 64'((sum + count / 2) / count));
      expect_equal("divider remainder", 64'(mean_remainder), 64'((sum + count / 2) % count));
      expect_equal("divider cycles", 64'(cycles), 64'd13);
      @(negedge clk);
      expect_equal("done lasts one cycle", 64'(mean_done), 64'd0);
      expect_equal("results held after done", 64'(mean_quotient), 64'((sum + count / 2) / count));
    end
  endtask

  // ============================================================
  // Sequence
  // ============================================================

  initial begin
    errors = 0;
    checks = 0;
    src_writes   = 0;
    recip_writes = 0;
    executions   = 0;
    takes        = 0;
    clear_model;
    for (int a = 0; a < 256; a++) begin
      src_written[a]      = 1'b0;
      recip_written[0][a] = 1'b0;
      recip_written[1][a] = 1'b0;
    end
    interest_takes   = 0;
    interest_address = '1;
    responses        = 0;
    cut_okay         = 0;
    cut_slverr       = 0;
    cut_aborted      = 0;
    cut_taken        = 0;
    repeat (10) @(posedge clk);
    #1;
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (8) @(posedge clk);

    test_reset_values;
    test_registers;
    test_refusals;
    test_decode_errors;
    test_matrix_refusals;
    test_source_weights;
    test_target_weights;
    test_run;
    test_write_first;
    test_divider;
    test_resets;

    $display("transfers cut by a reset: %0d OKAY, %0d SLVERR, %0d aborted by the master, %0d taken by the core",
             cut_okay, cut_slverr, cut_aborted, cut_taken);
    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
