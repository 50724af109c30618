// ============================================================
// rivoli_qrm_tb.sv
// Self-checking top-level testbench of Rivoli-QRM
// ============================================================

module rivoli_qrm_tb;

  import qrm_tb_pkg::*;

  localparam int DEPTH           = 1 << 16;
  localparam int STALL_LIMIT     = 20000;
  localparam int AXI_WAIT_LIMIT  = 4000;
  localparam int RESET_CYCLES    = 9;
  localparam int RUN_POLLS       = 40;
  localparam int RATE_GOAL       = 2670;
  localparam int QPMAP_CRAWL     = 95;
  localparam int IDLE_CYCLES     = 2000;

  // ============================================================
  // Clocks
  // ============================================================

  real    period_ns  = 0.893;
  int     period_ps  = 893;
  logic   clk        = 1'b0;
  logic   s_axi_aclk = 1'b0;
  logic   strobe     = 1'b0;
  longint cycle      = 0;

  logic   rst_n         = 1'b0;
  logic   s_axi_aresetn = 1'b0;

  // rising edges seen in the current low and high phase of each reset
  int     core_low_clk   = 0;
  int     core_high_clk  = 0;
  int     core_low_aclk  = 0;
  int     core_high_aclk = 0;
  int     axi_low_aclk   = 0;
  int     axi_high_aclk  = 0;

  // The bench drives every input at the falling edge of clk and samples
  // at strobe, a quarter period before the next rise, so it never races
  // the design's flops. s_axi_aclk toggles at every rise of clk, so it
  // rises with every other one, in the same time step.
  initial begin : clock_generator
    int high_ps;
    int early_ps;

    high_ps  = 0;
    early_ps = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    early_ps  = (period_ps - high_ps) / 2;

    forever begin
      #(early_ps * 1ps);
      strobe = 1'b1;
      #((period_ps - high_ps - early_ps) * 1ps);
      clk        = 1'b1;
      strobe     = 1'b0;
      s_axi_aclk = ~s_axi_aclk;
      cycle++;
      count_reset_edges();
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  function automatic void count_phase(input logic level, inout int low, inout int high);
    if (!level) begin
      if (high > 0)
        low = 0;
      low++;
      high = 0;
    end else begin
      high++;
    end
  endfunction

  function automatic void count_reset_edges();
    count_phase(rst_n, core_low_clk, core_high_clk);
    if (s_axi_aclk) begin
      count_phase(rst_n, core_low_aclk, core_high_aclk);
      count_phase(s_axi_aresetn, axi_low_aclk, axi_high_aclk);
    end
  endfunction

  // Reset windows in which the design must show its reset state. The
  // core gets five edges for its synchronizer and a gated edge. The AXI
  // side gets three, which an 8-cycle pulse of the minimum length
  // still contains, and both windows last until one edge after release.
  function automatic bit core_cleared();
    return core_low_clk >= 5 && core_high_clk <= 1;
  endfunction

  function automatic bit core_seen_by_axi();
    return core_low_aclk >= 3 && core_high_aclk <= 1;
  endfunction

  function automatic bit axi_cleared();
    return axi_low_aclk >= 3 && axi_high_aclk <= 1;
  endfunction

  // ============================================================
  // Design under test
  // ============================================================

  // Lane buses are sized for six lanes, so the bench builds against any
  // lane count. The count in use is read from the ID register.
  logic                       coef_valid    = 1'b0;
  logic                       coef_ready;
  logic [16*MAX_LANES-1:0]    coef_data     = '0;
  logic [2:0]                 coef_count    = '0;
  logic [9:0]                 coef_index    = '0;
  logic [2:0]                 coef_tb_x     = '0;
  logic [2:0]                 coef_tb_y     = '0;
  logic [1:0]                 coef_tb_size  = '0;
  logic [1:0]                 coef_cu_size  = '0;
  logic [1:0]                 coef_comp     = '0;
  logic                       coef_intra    = 1'b0;
  logic [1:0]                 coef_kind     = '0;
  logic                       coef_last     = 1'b0;

  logic                       qpmap_valid   = 1'b0;
  logic                       qpmap_ready;
  logic [31:0]                qpmap_data    = '0;
  logic [7:0]                 qpmap_unit    = '0;
  logic                       qpmap_last    = 1'b0;

  logic                       level_valid;
  logic                       level_ready   = 1'b0;
  logic [16*MAX_LANES-1:0]    level_data;
  logic [2:0]                 level_count;
  logic [9:0]                 level_index;
  logic [2:0]                 level_tb_x;
  logic [2:0]                 level_tb_y;
  logic [1:0]                 level_tb_size;
  logic [1:0]                 level_comp;
  logic                       level_last;

  logic                       dqp_valid;
  logic                       dqp_ready     = 1'b0;
  logic [6:0]                 dqp_data;
  logic [6:0]                 dqp_qp;
  logic                       dqp_coded;

  logic                       s_axi_awvalid = 1'b0;
  logic                       s_axi_awready;
  logic [15:0]                s_axi_awaddr  = '0;
  logic [2:0]                 s_axi_awprot  = '0;
  logic                       s_axi_wvalid  = 1'b0;
  logic                       s_axi_wready;
  logic [31:0]                s_axi_wdata   = '0;
  logic [3:0]                 s_axi_wstrb   = '0;
  logic                       s_axi_bvalid;
  logic                       s_axi_bready  = 1'b0;
  logic [1:0]                 s_axi_bresp;
  logic                       s_axi_arvalid = 1'b0;
  logic                       s_axi_arready;
  logic [15:0]                s_axi_araddr  = '0;
  logic [2:0]                 s_axi_arprot  = '0;
  logic                       s_axi_rvalid;
  logic                       s_axi_rready  = 1'b0;
  logic [31:0]                s_axi_rdata;
  logic [1:0]                 s_axi_rresp;

  logic                       scan_en       = 1'b0;
  logic                       scan_mode     = 1'b0;
  logic [15:0]                scan_in       = '0;
  logic [15:0]                scan_out;

  rivoli_qrm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_data     (coef_data),
    .coef_count    (coef_count),
    .coef_index    (coef_index),
    .coef_tb_x     (coef_tb_x),
    .coef_tb_y     (coef_tb_y),
    .coef_tb_size  (coef_tb_size),
    .coef_cu_size  (coef_cu_size),
    .coef_comp     (coef_comp),
    .coef_intra    (coef_intra),
    .coef_kind     (coef_kind),
    .coef_last     (coef_last),
    .qpmap_valid   (qpmap_valid),
    .qpmap_ready   (qpmap_ready),
    .qpmap_data    (qpmap_data),
    .qpmap_unit    (qpmap_unit),
    .qpmap_last    (qpmap_last),
    .level_valid   (level_valid),
    .level_ready   (level_ready),
    .level_data    (level_data),
    .level_count   (level_count),
    .level_index   (level_index),
    .level_tb_x    (level_tb_x),
    .level_tb_y    (level_tb_y),
    .level_tb_size (level_tb_size),
    .level_comp    (level_comp),
    .level_last    (level_last),
    .dqp_valid     (dqp_valid),
    .dqp_ready     (dqp_ready),
    .dqp_data      (dqp_data),
    .dqp_qp        (dqp_qp),
    .dqp_coded     (dqp_coded),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ============================================================
  // Random numbers and errors
  // ============================================================

  // A generator of its own keeps every run repeatable from +seed alone,
  // whatever seed the simulator is given.
  logic [31:0] random_state = 32'h2545F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  int    errors       = 0;
  int    error_limit  = 10;
  string group_name   = "";
  int    group_errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors >= error_limit) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void stop_now(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    $display("BENCH FAIL after %0d errors", errors);
    $finish;
  endfunction

  function automatic void group_begin(string name);
    group_name   = name;
    group_errors = errors;
  endfunction

  function automatic void group_end(string detail = "");
    string outcome;
    outcome = (errors == group_errors) ? "ok" : $sformatf("%0d errors", errors - group_errors);
    $display("GROUP %-30s %-9s %s", group_name, outcome, detail);
  endfunction

  // ============================================================
  // Case data
  // ============================================================

  logic [63:0]  config_mem [DEPTH];
  logic [127:0] coef_mem   [DEPTH];
  logic [63:0]  qpmap_mem  [DEPTH];
  logic [127:0] level_mem  [DEPTH];
  logic [63:0]  dqp_mem    [DEPTH];

  int    config_total = 0;
  int    coef_total   = 0;
  int    qpmap_total  = 0;
  int    level_total  = 0;
  int    dqp_total    = 0;
  int    lanes        = 4;
  string case_root    = "tests/cases";
  string case_name    = "";

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int record_count(string path, int count);
    if (count < 0 || count > DEPTH - 1)
      stop_now($sformatf("%s holds %0d records, the bench takes %0d", path, count, DEPTH - 1));
    return count;
  endfunction

  task automatic load_case(string name);
    string folder;
    string info;
    string files [5];
    int    handle;

    folder = $sformatf("%s/n%0d/%s", case_root, lanes, name);
    info   = "";
    files  = '{"config.hex", "coef.hex", "qpmap.hex", "level.hex", "dqp.hex"};
    foreach (files[i])
      if (!file_exists({folder, "/", files[i]}))
        stop_now($sformatf("case file %s/%s is missing", folder, files[i]));

    $readmemh({folder, "/config.hex"}, config_mem);
    $readmemh({folder, "/coef.hex"},   coef_mem);
    $readmemh({folder, "/qpmap.hex"},  qpmap_mem);
    $readmemh({folder, "/level.hex"},  level_mem);
    $readmemh({folder, "/dqp.hex"},    dqp_mem);
    config_total = record_count("config.hex", int'(config_mem[0]));
    coef_total   = record_count("coef.hex",   int'(coef_mem[0]));
    qpmap_total  = record_count("qpmap.hex",  int'(qpmap_mem[0]));
    level_total  = record_count("level.hex",  int'(level_mem[0]));
    dqp_total    = record_count("dqp.hex",    int'(dqp_mem[0]));
    case_name    = name;

    handle = $fopen({folder, "/info.txt"}, "r");
    if (handle != 0) begin
      void'($fgets(info, handle));
      $fclose(handle);
      while (info.len() > 0 && (info[info.len() - 1] == "\n" || info[info.len() - 1] == "\r"))
        info = info.substr(0, info.len() - 2);
    end
    $display("CASE  %-28s %0d coefficient beats, %0d QP words, %0d level beats, %0d delta QPs. %s",
             name, coef_total, qpmap_total, level_total, dqp_total, info);
  endtask

  // ============================================================
  // Register shadow
  // ============================================================

  logic [31:0] shadow [logic [15:0]];

  function automatic logic [31:0] shadow_value(logic [15:0] address);
    if (shadow.exists(address))
      return shadow[address];
    return 32'h0;
  endfunction

  function automatic void shadow_write(logic [15:0] address, logic [31:0] data);
    if (field_mask(address) != 0)
      shadow[address] = data & field_mask(address);
  endfunction

  // ============================================================
  // AXI4-Lite master
  // ============================================================

  typedef struct {
    int          response;
    logic [31:0] data;
    longint      address_taken;
    longint      data_taken;
    longint      taken;
    longint      answered;
  } axi_result_t;

  bit write_busy       = 1'b0;
  bit read_busy        = 1'b0;
  int axi_resets       = 0;
  int response_delay   = 0;
  int response_stalls  = 0;

  // drive in the first half of an AXI cycle, sample just before it ends
  task automatic axi_drive_point();
    do
      @(negedge clk);
    while (!s_axi_aclk);
  endtask

  task automatic axi_sample_point();
    do
      @(posedge strobe);
    while (s_axi_aclk);
  endtask

  function automatic longint later(longint first, longint second);
    return (first > second) ? first : second;
  endfunction

  // With now set, the request is driven in the current time step, which
  // must be a falling edge of clk.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] byte_strobe,
                           output axi_result_t result, input bit now = 1'b0);
    int mark;
    int waits;
    int delay;
    bit address_done;
    bit data_done;

    result       = '{RESP_TIMEOUT, 32'h0, -1, -1, -1, -1};
    waits        = 0;
    delay        = response_delay;
    address_done = 1'b0;
    data_done    = 1'b0;
    while (write_busy || !s_axi_aresetn) begin
      now = 1'b0;
      axi_drive_point();
    end
    write_busy = 1'b1;
    if (!now)
      axi_drive_point();
    while (!s_axi_aresetn)
      axi_drive_point();
    mark = axi_resets;

    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = byte_strobe;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = (delay == 0) && !chance(response_stalls);

    forever begin
      axi_sample_point();
      if (s_axi_awvalid && s_axi_awready && !address_done) begin
        address_done         = 1'b1;
        result.address_taken = cycle + 1;
      end
      if (s_axi_wvalid && s_axi_wready && !data_done) begin
        data_done         = 1'b1;
        result.data_taken = cycle + 1;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        result.response = int'(s_axi_bresp);
        result.answered = cycle + 1;
      end

      axi_drive_point();
      if (axi_resets != mark) begin
        result.response = RESP_ABORTED;
        break;
      end
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      if (result.answered >= 0) begin
        s_axi_bready = 1'b0;
        break;
      end
      if (address_done && data_done && delay > 0)
        delay--;
      s_axi_bready = (delay == 0) && !chance(response_stalls);
      waits++;
      if (waits > AXI_WAIT_LIMIT) begin
        fail($sformatf("write to %h got no response in %0d AXI cycles", address, AXI_WAIT_LIMIT));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
        break;
      end
    end

    if (address_done && data_done)
      result.taken = later(result.address_taken, result.data_taken);
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output axi_result_t result, input bit now = 1'b0);
    int mark;
    int waits;
    int delay;
    bit address_done;

    result       = '{RESP_TIMEOUT, 32'h0, -1, -1, -1, -1};
    waits        = 0;
    delay        = response_delay;
    address_done = 1'b0;
    while (read_busy || !s_axi_aresetn) begin
      now = 1'b0;
      axi_drive_point();
    end
    read_busy = 1'b1;
    if (!now)
      axi_drive_point();
    while (!s_axi_aresetn)
      axi_drive_point();
    mark = axi_resets;

    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = (delay == 0) && !chance(response_stalls);

    forever begin
      axi_sample_point();
      if (s_axi_arvalid && s_axi_arready && !address_done) begin
        address_done         = 1'b1;
        result.address_taken = cycle + 1;
        result.taken         = cycle + 1;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        result.response = int'(s_axi_rresp);
        result.data     = s_axi_rdata;
        result.answered = cycle + 1;
      end

      axi_drive_point();
      if (axi_resets != mark) begin
        result.response = RESP_ABORTED;
        break;
      end
      if (address_done)
        s_axi_arvalid = 1'b0;
      if (result.answered >= 0) begin
        s_axi_rready = 1'b0;
        break;
      end
      if (address_done && delay > 0)
        delay--;
      s_axi_rready = (delay == 0) && !chance(response_stalls);
      waits++;
      if (waits > AXI_WAIT_LIMIT) begin
        fail($sformatf("read of %h got no response in %0d AXI cycles", address, AXI_WAIT_LIMIT));
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        break;
      end
    end
    read_busy = 1'b0;
  endtask

  // ------------------------------------------------------------
  // Checked accesses
  // ------------------------------------------------------------

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input int expected,
                              input string what, input logic [3:0] byte_strobe = 4'hF);
    axi_result_t result;
    axi_write(address, data, byte_strobe, result);
    if (result.response != expected)
      fail($sformatf("%s: write of %h to %h with strobes %h answered %s, expected %s", what, data, address,
                     byte_strobe, response_name(result.response), response_name(expected)));
    if (result.response == RESP_OKAY)
      shadow_write(address, data);
  endtask

  task automatic read_expect(input logic [15:0] address, input int expected, input string what,
                             output logic [31:0] data);
    axi_result_t result;
    axi_read(address, result);
    data = result.data;
    if (result.response != expected)
      fail($sformatf("%s: read of %h answered %s, expected %s", what, address,
                     response_name(result.response), response_name(expected)));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_expect(REG_STATUS, RESP_OKAY, "STATUS", status);
  endtask

  task automatic check_readback(input logic [15:0] address, input string what);
    logic [31:0] data;
    logic [31:0] mask;
    read_expect(address, RESP_OKAY, what, data);
    mask = field_mask(address);
    if ((data & mask) != shadow_value(address))
      fail($sformatf("%s: %h reads %h, expected %h", what, address, data & mask, shadow_value(address)));
  endtask

  task automatic check_all_readback(input string what);
    check_readback(REG_PIC_SIZE,      what);
    check_readback(REG_PIC_CFG,       what);
    check_readback(REG_SLICE_QP,      what);
    check_readback(REG_CHROMA_OFFSET, what);
    for (int word = 0; word < TABLE_WORDS; word++) begin
      check_readback(REG_CB_TABLE    + 16'(4 * word), what);
      check_readback(REG_CR_TABLE    + 16'(4 * word), what);
      check_readback(REG_JOINT_TABLE + 16'(4 * word), what);
    end
  endtask

  task automatic check_id();
    logic [31:0] data;
    read_expect(REG_ID, RESP_OKAY, "ID", data);
    if (data[31:8] != ID_CODE)
      fail($sformatf("ID reads %h, expected code %h", data, ID_CODE));
    if (data[7:0] != 8'(lanes))
      fail($sformatf("ID gives %0d lanes, %0d at the start of the run", data[7:0], lanes));
  endtask

  // ============================================================
  // AXI4-Lite monitor
  // ============================================================

  int          aw_count  = 0;
  int          w_count   = 0;
  int          b_count   = 0;
  int          ar_count  = 0;
  int          r_count   = 0;
  bit          b_waiting = 1'b0;
  bit          r_waiting = 1'b0;
  logic [1:0]  b_held    = '0;
  logic [1:0]  r_held    = '0;
  logic [31:0] r_data    = '0;

  always @(posedge strobe) begin : axi_monitor
    if (!s_axi_aclk) begin
      if (axi_cleared() && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail("AXI readies or response valids are high while s_axi_aresetn is applied");
      if (core_seen_by_axi() && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI readies are high while rst_n is applied");

      if (!s_axi_aresetn) begin
        aw_count  = 0;
        w_count   = 0;
        b_count   = 0;
        ar_count  = 0;
        r_count   = 0;
        b_waiting = 1'b0;
        r_waiting = 1'b0;
      end else begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
          fail("an AXI ready or valid is unknown");

        // responses hold until taken
        if (b_waiting && (!s_axi_bvalid || s_axi_bresp != b_held))
          fail("s_axi_bvalid or s_axi_bresp changed before s_axi_bready");
        if (r_waiting && (!s_axi_rvalid || s_axi_rresp != r_held || s_axi_rdata != r_data))
          fail("s_axi_rvalid, s_axi_rresp or s_axi_rdata changed before s_axi_rready");

        // a response needs an accepted request
        if (s_axi_bvalid && b_count >= ((aw_count < w_count) ? aw_count : w_count))
          fail("s_axi_bvalid with no accepted write outstanding");
        if (s_axi_rvalid && r_count >= ar_count)
          fail("s_axi_rvalid with no accepted read outstanding");

        if (s_axi_awvalid && s_axi_awready)
          aw_count++;
        if (s_axi_wvalid && s_axi_wready)
          w_count++;
        if (s_axi_arvalid && s_axi_arready)
          ar_count++;
        if (s_axi_bvalid && s_axi_bready)
          b_count++;
        if (s_axi_rvalid && s_axi_rready)
          r_count++;

        b_waiting = s_axi_bvalid && !s_axi_bready;
        r_waiting = s_axi_rvalid && !s_axi_rready;
        b_held    = s_axi_bresp;
        r_held    = s_axi_rresp;
        r_data    = s_axi_rdata;
      end
    end
  end

  // ============================================================
  // Picture state
  // ============================================================

  bit     picture_armed     = 1'b0;
  bit     picture_running   = 1'b0;
  bit     stream_stop       = 1'b0;
  bit     idle_expected     = 1'b1;
  bit     outputs_forbidden = 1'b1;
  bit     coef_done         = 1'b1;
  bit     qpmap_done        = 1'b1;
  int     coef_taken        = 0;
  int     qpmap_taken       = 0;
  int     level_next        = 1;
  int     dqp_next          = 1;
  longint levels_out        = 0;
  longint first_coef_cycle  = -1;
  longint last_level_cycle  = -1;
  int     region_starts     = 0;
  int     region_middles    = 0;
  int     stall_cycles      = 0;
  int     resets            = 0;
  int     picture_id        = 0;

  // stream knobs
  int coef_gap          = 0;
  int qpmap_gap         = 0;
  int level_ready_share = 100;
  int dqp_ready_share   = 100;
  int longest_burst     = 1;
  bit junk_when_idle    = 1'b0;
  bit level_hold        = 1'b0;
  bit dqp_hold          = 1'b0;

  function automatic bit outputs_remaining();
    return level_next <= level_total || dqp_next <= dqp_total;
  endfunction

  // ============================================================
  // Input streams
  // ============================================================

  // Gaps and stalls come in bursts of up to longest_burst cycles, so a
  // run sees both single-cycle bubbles and long holds.
  function automatic bit next_in_burst(inout int left, inout bit state, input int share);
    if (left <= 0) begin
      state = chance(share);
      left  = 1 + below(longest_burst);
    end
    left--;
    return state;
  endfunction

  task automatic put_coefficients(logic [127:0] record);
    coef_data    = record[95:0];
    coef_count   = record[98:96];
    coef_index   = record[108:99];
    coef_tb_x    = record[111:109];
    coef_tb_y    = record[114:112];
    coef_tb_size = record[116:115];
    coef_cu_size = record[118:117];
    coef_comp    = record[120:119];
    coef_intra   = record[121];
    coef_kind    = record[123:122];
    coef_last    = record[124];
  endtask

  task automatic put_qpmap(logic [63:0] record);
    qpmap_data = record[31:0];
    qpmap_unit = record[39:32];
    qpmap_last = record[40];
  endtask

  function automatic logic [127:0] junk_record();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  task automatic drive_coefficients();
    int  next;
    int  middle;
    int  left;
    bit  state;
    bit  taken;
    bit  in_region;

    next      = 1;
    middle    = 0;
    left      = 0;
    state     = 1'b1;
    taken     = 1'b0;
    in_region = 1'b0;
    coef_done = 1'b0;

    while (!stream_stop) begin
      @(negedge clk);
      if (stream_stop)
        break;
      if (taken)
        next++;
      if (next > coef_total)
        break;
      if (taken || !coef_valid) begin
        if (coef_gap > 0 && !next_in_burst(left, state, 100 - coef_gap)) begin
          coef_valid = 1'b0;
          if (junk_when_idle)
            put_coefficients(junk_record());
        end else begin
          coef_valid = 1'b1;
          put_coefficients(coef_mem[next]);
        end
      end

      @(posedge strobe);
      taken = coef_valid && coef_ready && rst_n;
      if (taken) begin
        coef_taken++;
        stall_cycles      = 0;
        outputs_forbidden = 1'b0;
        if (first_coef_cycle < 0)
          first_coef_cycle = cycle + 1;
        if (!in_region) begin
          in_region = 1'b1;
          region_starts++;
          middle = next;
          while (middle < coef_total && !beat_last(coef_mem[middle]))
            middle++;
          middle = (next + middle) / 2;
        end
        if (next == middle && middle > 0)
          region_middles++;
        if (beat_last(coef_mem[next]))
          in_region = 1'b0;
      end
    end

    coef_valid = 1'b0;
    coef_done  = 1'b1;
  endtask

  task automatic drive_qpmap();
    int next;
    int left;
    bit state;
    bit taken;

    next       = 1;
    left       = 0;
    state      = 1'b1;
    taken      = 1'b0;
    qpmap_done = 1'b0;

    while (!stream_stop) begin
      @(negedge clk);
      if (stream_stop)
        break;
      if (taken)
        next++;
      if (next > qpmap_total)
        break;
      if (taken || !qpmap_valid) begin
        if (qpmap_gap > 0 && !next_in_burst(left, state, 100 - qpmap_gap)) begin
          qpmap_valid = 1'b0;
          if (junk_when_idle)
            put_qpmap({random_word(), random_word()});
        end else begin
          qpmap_valid = 1'b1;
          put_qpmap(qpmap_mem[next]);
        end
      end

      @(posedge strobe);
      taken = qpmap_valid && qpmap_ready && rst_n;
      if (taken) begin
        qpmap_taken++;
        stall_cycles = 0;
      end
    end

    qpmap_valid = 1'b0;
    qpmap_done  = 1'b1;
  endtask

  // ============================================================
  // Output readies
  // ============================================================

  int level_left  = 0;
  bit level_state = 1'b1;
  int dqp_left    = 0;
  bit dqp_state   = 1'b1;

  always @(negedge clk) begin : output_readies
    if (level_hold)
      level_ready = 1'b0;
    else if (level_ready_share >= 100)
      level_ready = 1'b1;
    else
      level_ready = next_in_burst(level_left, level_state, level_ready_share);

    if (dqp_hold)
      dqp_ready = 1'b0;
    else if (dqp_ready_share >= 100)
      dqp_ready = 1'b1;
    else
      dqp_ready = next_in_burst(dqp_left, dqp_state, dqp_ready_share);
  end

  // ============================================================
  // Output monitor and scoreboard
  // ============================================================

  bit           level_waiting = 1'b0;
  bit           dqp_waiting   = 1'b0;
  logic [127:0] level_held    = '0;
  logic [63:0]  dqp_held      = '0;
  longint       max_cycles    = 4000000;

  function automatic logic [127:0] level_seen();
    logic [127:0] record;
    record          = '0;
    record[95:0]    = level_data;
    record[98:96]   = level_count;
    record[108:99]  = level_index;
    record[111:109] = level_tb_x;
    record[114:112] = level_tb_y;
    record[116:115] = level_tb_size;
    record[120:119] = level_comp;
    record[124]     = level_last;
    return record;
  endfunction

  function automatic logic [63:0] dqp_seen();
    logic [63:0] record;
    record       = '0;
    record[6:0]  = dqp_data;
    record[14:8] = dqp_qp;
    record[16]   = dqp_coded;
    return record;
  endfunction

  function automatic void take_level(logic [127:0] record);
    if (!picture_armed || level_next > level_total) begin
      fail($sformatf("unexpected level beat: %s", beat_text(record)));
      return;
    end
    if (record != level_mem[level_next])
      fail($sformatf("level beat %0d of %0d in %s differs\n  got      %s\n  expected %s", level_next,
                     level_total, case_name, beat_text(record), beat_text(level_mem[level_next])));
    levels_out      += longint'(record[98:96]);
    last_level_cycle = cycle + 1;
    level_next++;
  endfunction

  function automatic void take_dqp(logic [63:0] record);
    if (!picture_armed || dqp_next > dqp_total) begin
      fail($sformatf("unexpected delta QP: %s", dqp_text(record)));
      return;
    end
    if (record != dqp_mem[dqp_next])
      fail($sformatf("delta QP %0d of %0d in %s differs\n  got      %s\n  expected %s", dqp_next,
                     dqp_total, case_name, dqp_text(record), dqp_text(dqp_mem[dqp_next])));
    dqp_next++;
  endfunction

  always @(posedge strobe) begin : stream_monitor
    logic [127:0] level_now;
    logic [63:0]  dqp_now;

    level_now = level_seen();
    dqp_now   = dqp_seen();

    if (core_cleared()) begin
      if (level_valid || dqp_valid)
        fail("level_valid or dqp_valid is high while rst_n is applied");
      if (coef_ready || qpmap_ready)
        fail("coef_ready or qpmap_ready is high while rst_n is applied");
    end

    if (!rst_n) begin
      level_waiting = 1'b0;
      dqp_waiting   = 1'b0;
    end else begin
      if ($isunknown({level_valid, dqp_valid, coef_ready, qpmap_ready}))
        fail("a stream valid or ready is unknown");
      if (idle_expected && (coef_ready || qpmap_ready))
        fail("coef_ready or qpmap_ready is high while the block is idle");

      // valid holds its beat until the handshake
      if (level_waiting && !level_valid)
        fail("level_valid fell before level_ready");
      else if (level_waiting && level_now != level_held)
        fail("the level beat changed while it waited for level_ready");
      if (dqp_waiting && !dqp_valid)
        fail("dqp_valid fell before dqp_ready");
      else if (dqp_waiting && dqp_now != dqp_held)
        fail("the delta QP changed while it waited for dqp_ready");

      if (outputs_forbidden && (level_valid || dqp_valid)) begin
        fail("an output beat appeared after rst_n, before any new coefficient was accepted");
      end else begin
        if (level_valid && level_ready) begin
          take_level(level_now);
          stall_cycles = 0;
        end
        if (dqp_valid && dqp_ready) begin
          take_dqp(dqp_now);
          stall_cycles = 0;
        end
      end

      level_waiting = level_valid && !level_ready;
      dqp_waiting   = dqp_valid && !dqp_ready;
      level_held    = level_now;
      dqp_held      = dqp_now;
    end

    // watchdogs
    if (picture_running) begin
      stall_cycles++;
      if (stall_cycles > STALL_LIMIT)
        stop_now($sformatf("no stream handshake for %0d cycles in %s (%0d of %0d level beats, %0d of %0d delta QPs)",
                           STALL_LIMIT, case_name, level_next - 1, level_total, dqp_next - 1, dqp_total));
    end
    if (cycle > max_cycles)
      stop_now($sformatf("the run passed its limit of %0d cycles", max_cycles));
  end

  // ============================================================
  // Resets
  // ============================================================

  bit     access_pause  = 1'b0;
  longint release_cycle = 0;

  // Starts at the current falling edge of clk. A core reset ends the
  // picture in flight, since the block drops every beat of it.
  task automatic apply_resets(input bit core, input bit axi, input int length);
    if (core) begin
      rst_n             = 1'b0;
      stream_stop       = 1'b1;
      coef_valid        = 1'b0;
      qpmap_valid       = 1'b0;
      picture_armed     = 1'b0;
      picture_running   = 1'b0;
      outputs_forbidden = 1'b1;
      shadow.delete();
    end
    if (axi) begin
      s_axi_aresetn = 1'b0;
      axi_resets++;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready  = 1'b0;
      s_axi_rready  = 1'b0;
    end
    resets++;

    repeat (length)
      @(negedge clk);

    if (core) begin
      rst_n         = 1'b1;
      idle_expected = 1'b1;
    end
    if (axi)
      s_axi_aresetn = 1'b1;
    release_cycle = cycle;
  endtask

  // Accesses in the first AXI cycle after a reset ends, on whichever
  // channels are free. The write goes to CHROMA_OFFSET. Forks in this
  // bench end in join_none and a count, because a blocking join does not
  // build once Verilator splits a long process into functions.
  task automatic first_access(input int write_expected);
    logic [31:0] offsets;
    int          done;
    offsets = {11'h0, 5'(below(25) - 12), 3'h0, 5'(below(25) - 12), 3'h0, 5'(below(25) - 12)};
    done    = 0;
    fork
      begin : first_read
        axi_result_t result;
        if (!read_busy) begin
          axi_read(picture_running ? REG_STATUS : REG_ID, result, 1'b1);
          if (result.response != RESP_OKAY)
            fail($sformatf("first read after a reset answered %s", response_name(result.response)));
          else if (picture_running && !result.data[0])
            fail("first read after s_axi_aresetn shows STATUS.RUN 0 while the picture runs");
          else if (!picture_running && result.data[31:8] != ID_CODE)
            fail($sformatf("first read after a reset gives ID %h", result.data));
        end
        done++;
      end
      begin : first_write
        axi_result_t result;
        if (!write_busy) begin
          axi_write(REG_CHROMA_OFFSET, offsets, 4'hF, result, 1'b1);
          if (result.response != write_expected)
            fail($sformatf("first write after a reset answered %s, expected %s",
                           response_name(result.response), response_name(write_expected)));
          if (result.response == RESP_OKAY)
            shadow_write(REG_CHROMA_OFFSET, offsets);
        end
        done++;
      end
    join_none
    while (done < 2)
      @(negedge clk);
  endtask

  task automatic pulse_resets(input bit core, input bit axi, input int length, input bit access);
    access_pause = 1'b1;
    @(negedge clk);
    apply_resets(core, axi, length);
    if (access)
      first_access(picture_running ? RESP_SLVERR : RESP_OKAY);
    access_pause = 1'b0;
  endtask

  // ============================================================
  // Pictures
  // ============================================================

  // Flipping bit 0 keeps every target weight within 8 to 255.
  function automatic logic [31:0] other_weights(logic [31:0] data);
    return data ^ 32'h01010101;
  endfunction

  function automatic bit is_target_weight(logic [15:0] address);
    return address >= REG_TGT_WEIGHT && address < REG_TGT_DC;
  endfunction

  // index of the last target-weight write of the case, 0 if none
  function automatic int last_target_write();
    int found;
    found = 0;
    for (int i = 1; i <= config_total; i++)
      if (is_target_weight(config_mem[i][47:32]))
        found = i;
    return found;
  endfunction

  // A write aborted by s_axi_aresetn is written again. The record with
  // index corrupt, if any, is written with other legal weights.
  task automatic write_case_config(input int corrupt = 0);
    axi_result_t result;
    logic [15:0] address;
    logic [31:0] data;
    int          i;

    i = 1;
    while (i <= config_total) begin
      address = config_mem[i][47:32];
      data    = config_mem[i][31:0];
      if (i == corrupt)
        data = other_weights(data);
      axi_write(address, data, 4'hF, result);
      if (result.response == RESP_ABORTED)
        continue;
      if (result.response != RESP_OKAY)
        fail($sformatf("configuration of %s: write %0d of %h to %h answered %s", case_name, i, data, address,
                       response_name(result.response)));
      else
        shadow_write(address, data);
      i++;
    end
  endtask

  task automatic prepare_picture(input string name, input int corrupt = 0);
    load_case(name);
    write_case_config(corrupt);
  endtask

  task automatic arm_picture();
    level_next       = 1;
    dqp_next         = 1;
    levels_out       = 0;
    coef_taken       = 0;
    qpmap_taken      = 0;
    first_coef_cycle = -1;
    last_level_cycle = -1;
    region_starts    = 0;
    region_middles   = 0;
    stall_cycles     = 0;
    coef_done        = 1'b0;
    qpmap_done       = 1'b0;
    stream_stop      = 1'b0;
    picture_armed    = 1'b1;
    picture_id++;
  endtask

  task automatic launch_streams();
    picture_running = 1'b1;
    fork
      drive_coefficients();
      drive_qpmap();
    join_none
  endtask

  task automatic launch_picture();
    arm_picture();
    idle_expected = 1'b0;
    write_expect(REG_CTRL, 32'h1, RESP_OKAY, "START");
    launch_streams();
  endtask

  task automatic wait_run_low();
    logic [31:0] status;
    status = STATUS_RUN;
    for (int poll = 0; poll < RUN_POLLS && (status & STATUS_RUN) != 0; poll++)
      read_status(status);
    if ((status & STATUS_RUN) != 0)
      fail($sformatf("STATUS.RUN still 1 after %0d reads that followed the last output of %s", RUN_POLLS, case_name));
    idle_expected = 1'b1;
  endtask

  task automatic finish_picture();
    int waited;
    while (!stream_stop && outputs_remaining())
      @(negedge clk);
    if (stream_stop)
      return;

    // every input must have gone in by now
    waited = 0;
    while ((!coef_done || !qpmap_done) && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (!coef_done || !qpmap_done) begin
      fail($sformatf("%s gave every output but took only %0d of %0d coefficient beats and %0d of %0d QP words",
                     case_name, coef_taken, coef_total, qpmap_taken, qpmap_total));
      stream_stop = 1'b1;
      while (!coef_done || !qpmap_done)
        @(negedge clk);
    end
    picture_running = 1'b0;
    wait_run_low();
    picture_armed = 1'b0;
  endtask

  task automatic run_picture(input string name);
    group_begin($sformatf("picture %s", name));
    prepare_picture(name);
    launch_picture();
    finish_picture();
    group_end($sformatf("%0d levels in %0d cycles", levels_out, last_level_cycle - first_coef_cycle));
  endtask

  task automatic wait_for_levels(input int count);
    while (!stream_stop && level_next <= count)
      @(negedge clk);
  endtask

  task automatic wait_for_coefficients(input int count);
    while (!stream_stop && coef_taken < count && !coef_done)
      @(negedge clk);
  endtask

  // Polls STATUS while a picture runs. A read that answers before the
  // last output beat has been taken must show RUN.
  task automatic poll_status();
    axi_result_t result;
    int          epoch;
    int          own;
    own = picture_id;
    while (picture_running && picture_id == own) begin
      while (access_pause)
        @(negedge clk);
      epoch = resets;
      axi_read(REG_STATUS, result);
      if (resets == epoch && picture_running) begin
        if (result.response != RESP_OKAY)
          fail($sformatf("STATUS read during %s answered %s", case_name, response_name(result.response)));
        else if (!result.data[0] && outputs_remaining())
          fail($sformatf("STATUS.RUN read 0 before the last output of %s was taken", case_name));
      end
      repeat (below(60))
        @(negedge clk);
    end
  endtask

  // stream knobs from the run's seed
  task automatic random_traffic();
    int gaps     [4] = '{0, 5, 30, 60};
    int shares   [4] = '{100, 85, 50, 25};
    int bursts   [4] = '{1, 4, 16, 64};
    coef_gap          = gaps[below(4)];
    qpmap_gap         = gaps[below(4)];
    level_ready_share = shares[below(4)];
    dqp_ready_share   = shares[below(4)];
    longest_burst     = bursts[below(4)];
    junk_when_idle    = 1'b1;
    response_stalls   = below(2) * 30;
    $display("TRAFFIC gaps %0d/%0d%%, ready %0d/%0d%%, bursts up to %0d, response stalls %0d%%", coef_gap,
             qpmap_gap, level_ready_share, dqp_ready_share, longest_burst, response_stalls);
  endtask

  task automatic steady_traffic();
    coef_gap          = 0;
    qpmap_gap         = 0;
    level_ready_share = 100;
    dqp_ready_share   = 100;
    longest_burst     = 1;
    junk_when_idle    = 1'b0;
    response_stalls   = 0;
    level_hold        = 1'b0;
    dqp_hold          = 1'b0;
  endtask

  // ============================================================
  // Case sets
  // ============================================================

  typedef string name_list_t [$];

  function automatic name_list_t split_names(string text);
    name_list_t names;
    int         start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (i > start)
          names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    return names;
  endfunction

  function automatic name_list_t case_set(string set);
    case (set)
      "workload": return split_names("workload");
      "handover": return split_names("handover_a,handover_b");
      "rate":     return split_names("long_tb32");
      "small":    return split_names("smoke,group16");
      "config":   return split_names("edge_72x40_mixed,smoke");
      "pairs":    return split_names({"pair_avc_hevc,pair_avc_vvc,pair_hevc_hevc,pair_hevc_vvc,smoke"});
      "edges":    return split_names({"edge_40x56_mean48,edge_72x40_mixed,edge_72x40_uniform,",
                                      "edge_avc_48x48_uniform,edge_avc_80x48_mixed,",
                                      "row_reset_on,row_reset_off,row_reset_vvc,",
                                      "row_above_vvc,row_above_vvc_reset,row_above_cu64_vvc,",
                                      "delta_wrap_hevc,delta_wrap_vvc,delta_wrap_vvc_row"});
      "extremes": return split_names({"extreme_levels,extreme_qp_high,extreme_qp_high_avc,extreme_qp_low,",
                                      "extreme_qp_low_avc,extreme_qp_low_vvc,extreme_weights_avc,",
                                      "extreme_weights_hevc,clip_output,avc_dc_max_hevc,avc_dc_max_vvc,",
                                      "factor_carry,factor_step,rounding_ties_vvc,",
                                      "rounding_ties_hevc,rounding_near_ties,weighted_carries,",
                                      "product_low_bits"});
      "groups":   return split_names({"tb32_group16,tb32_group8,group8,group16,group32,group32_avc,",
                                      "cu32_group16_vvc,cu64_group8,late_coded_cu_hevc,late_coded_cu_vvc,",
                                      "zero_groups_avc_vvc,zero_groups_hevc,zero_groups_vvc,joint_cbcr,",
                                      "random_weights,ctb64_group8,ctb64_group16_vvc,ctb64_group32"});
      default:    return split_names(set);
    endcase
  endfunction

  function automatic name_list_t run_cases(string set);
    string listed;
    listed = "";
    if ($value$plusargs("cases=%s", listed))
      return split_names(listed);
    return case_set(set);
  endfunction

  // ============================================================
  // Tests
  // ============================================================

  // ------------------------------------------------------------
  // Sustained workload
  // ------------------------------------------------------------

  task automatic test_workload();
    name_list_t names;
    longint     cycles;
    longint     idle_start;

    names = run_cases("workload");
    steady_traffic();
    group_begin("sustained workload");
    prepare_picture(names[0]);
    launch_picture();
    finish_picture();
    cycles = last_level_cycle - first_coef_cycle;
    if (cycles <= 0 || (1000 * levels_out) / cycles < RATE_GOAL)
      fail($sformatf("%0d levels in %0d cycles is below the goal of %0d per 1000 cycles", levels_out, cycles,
                     RATE_GOAL));
    group_end($sformatf("%0d levels in %0d cycles", levels_out, cycles));
    if (cycles > 0)
      $display("FIGURE coefficients_per_kilocycle %0d", (1000 * levels_out) / cycles);
    $display("FIGURE workload_start_ns %0d", (first_coef_cycle * period_ps) / 1000);
    $display("FIGURE workload_end_ns %0d", (last_level_cycle * period_ps) / 1000);

    // idle window for power, with the clocks running and no traffic
    idle_start = cycle + 100;
    repeat (2100)
      @(negedge clk);
    $display("FIGURE idle_start_ns %0d", (idle_start * period_ps) / 1000);
    $display("FIGURE idle_end_ns %0d", (cycle * period_ps) / 1000);
  endtask

  // ------------------------------------------------------------
  // Idle after configuration
  // ------------------------------------------------------------

  // The workload's configuration is written and the clocks run on with
  // no stream or AXI traffic, for the idle power window.
  task automatic test_idle();
    name_list_t  names;
    logic [31:0] status;
    longint      idle_start;

    names = run_cases("workload");
    group_begin("idle after configuration");
    prepare_picture(names[0]);
    status = STATUS_BUSY;
    for (int poll = 0; poll < RUN_POLLS && status != 0; poll++)
      read_status(status);
    if (status != 0)
      fail($sformatf("STATUS reads %h after the configuration of %s", status, case_name));

    idle_start = cycle;
    repeat (IDLE_CYCLES)
      @(negedge clk);
    $display("FIGURE idle_start_ns %0d", (idle_start * period_ps) / 1000);
    $display("FIGURE idle_end_ns %0d", (cycle * period_ps) / 1000);

    read_status(status);
    if (status != 0)
      fail($sformatf("STATUS reads %h after %0d idle cycles", status, IDLE_CYCLES));
    group_end($sformatf("%0d cycles", IDLE_CYCLES));
  endtask

  // ------------------------------------------------------------
  // Case sets under random traffic
  // ------------------------------------------------------------

  task automatic test_cases(input string set);
    name_list_t names;
    names = run_cases(set);
    foreach (names[i]) begin
      if (i == 0)
        steady_traffic();
      else
        random_traffic();

      // Every fourth picture gets its QP map at a crawl, so that the
      // coefficients of later regions wait in the buffer before their
      // group QPs exist.
      if (i % 4 == 2) begin
        coef_gap  = 0;
        qpmap_gap = QPMAP_CRAWL;
        $display("TRAFFIC QP map idle %0d%% of cycles, coefficients without gaps", qpmap_gap);
      end

      group_begin($sformatf("picture %s", names[i]));
      prepare_picture(names[i]);
      launch_picture();
      if (i % 2 == 1)
        fork
          poll_status();
        join_none
      finish_picture();
      group_end($sformatf("%0d level beats, %0d delta QPs", level_total, dqp_total));
    end
  endtask

  // ------------------------------------------------------------
  // Core reset in mid-traffic
  // ------------------------------------------------------------

  task automatic drain_after_reset();
    while (!coef_done || !qpmap_done)
      @(negedge clk);
    repeat (60)
      @(negedge clk);
  endtask

  task automatic check_reset_state(input string what);
    logic [31:0] status;
    read_status(status);
    if (status != 32'h0)
      fail($sformatf("%s: STATUS reads %h after rst_n", what, status));
    check_all_readback(what);
    check_id();
  endtask

  task automatic test_core_reset();
    name_list_t names;
    string      first;
    string      second;
    string      label;

    names  = run_cases("small");
    first  = names[0];
    second = names[names.size() > 1 ? 1 : 0];

    // reset during a level_ready hold, a dqp_ready hold and both
    for (int variant = 0; variant < 3; variant++) begin
      group_begin($sformatf("rst_n in a hold, variant %0d", variant));
      random_traffic();
      level_ready_share = 100;
      dqp_ready_share   = 100;
      prepare_picture(first);
      launch_picture();
      wait_for_levels(level_total / 3);
      level_hold = (variant != 1);
      dqp_hold   = (variant != 0);
      repeat (150)
        @(negedge clk);
      pulse_resets(1'b1, 1'b0, variant == 2 ? 3 * RESET_CYCLES : RESET_CYCLES, 1'b1);
      drain_after_reset();
      level_hold = 1'b0;
      dqp_hold   = 1'b0;
      repeat (50)
        @(negedge clk);
      check_reset_state("after rst_n in a hold");
      group_end();
      run_picture(second);
    end

    // minimum-length pulses at random points of random traffic
    for (int trial = 0; trial < 3; trial++) begin
      label = (trial == 2) ? "both resets" : "rst_n only";
      group_begin($sformatf("%s at random, trial %0d", label, trial));
      random_traffic();
      prepare_picture(trial % 2 == 0 ? first : second);
      launch_picture();
      wait_for_coefficients(below(coef_total));
      repeat (below(40))
        @(negedge clk);
      pulse_resets(1'b1, trial == 2, RESET_CYCLES, 1'b1);
      drain_after_reset();
      check_reset_state("after rst_n at random");
      group_end();
      run_picture(trial % 2 == 0 ? second : first);
    end
  endtask

  // ------------------------------------------------------------
  // AXI reset in mid-traffic
  // ------------------------------------------------------------

  task automatic test_axi_reset();
    name_list_t names;
    string      first;
    string      second;
    int         done;

    names  = run_cases("small");
    first  = names[0];
    second = names[names.size() > 1 ? 1 : 0];

    // reset during a level_ready hold, with STATUS polls in flight
    group_begin("s_axi_aresetn in a hold");
    random_traffic();
    level_ready_share = 100;
    dqp_ready_share   = 100;
    prepare_picture(first);
    launch_picture();
    fork
      poll_status();
    join_none
    wait_for_levels(level_total / 3);
    level_hold = 1'b1;
    dqp_hold   = 1'b1;
    repeat (150)
      @(negedge clk);
    pulse_resets(1'b0, 1'b1, RESET_CYCLES, 1'b1);
    repeat (100)
      @(negedge clk);
    level_hold = 1'b0;
    dqp_hold   = 1'b0;
    finish_picture();
    group_end($sformatf("%0d level beats", level_total));

    // pulses at random points of the configuration and of the picture
    for (int trial = 0; trial < 3; trial++) begin
      group_begin($sformatf("s_axi_aresetn at random, trial %0d", trial));
      random_traffic();
      load_case(trial % 2 == 0 ? second : first);
      done = 0;
      fork
        begin
          write_case_config();
          done++;
        end
        begin
          repeat (below(200))
            @(negedge clk);
          pulse_resets(1'b0, 1'b1, RESET_CYCLES, 1'b0);
          done++;
        end
      join_none
      while (done < 2)
        @(negedge clk);
      launch_picture();
      wait_for_coefficients(below(coef_total));
      pulse_resets(1'b0, 1'b1, RESET_CYCLES, 1'b1);
      finish_picture();
      group_end();
    end
  endtask

  // ------------------------------------------------------------
  // Resets at each cycle of an AXI transfer
  // ------------------------------------------------------------

  localparam logic [31:0] SWEEP_OLD = 32'h11;
  localparam logic [31:0] SWEEP_NEW = 32'h2A;

  task automatic sweep_one(input bit core, input bit axi, input bit write, input int offset);
    axi_result_t result;
    logic [31:0] data;
    int          done;

    done = 0;
    write_expect(REG_SLICE_QP, SWEEP_OLD, RESP_OKAY, "sweep set-up");
    repeat (below(4))
      @(negedge clk);
    axi_drive_point();

    fork
      begin
        if (write)
          axi_write(REG_SLICE_QP, SWEEP_NEW, 4'hF, result, 1'b1);
        else
          axi_read(REG_ID, result, 1'b1);
        done++;
      end
      begin
        access_pause = 1'b1;
        repeat (offset)
          @(negedge clk);
        apply_resets(core, axi, RESET_CYCLES);
        first_access(RESP_OKAY);
        access_pause = 1'b0;
        done++;
      end
    join_none
    while (done < 2)
      @(negedge clk);

    // the transfer's outcome
    if (core && !axi && result.response != RESP_OKAY && result.response != RESP_SLVERR)
      fail($sformatf("transfer around rst_n answered %s", response_name(result.response)));
    if (axi && result.response != RESP_ABORTED && result.response != RESP_OKAY)
      fail($sformatf("transfer around s_axi_aresetn answered %s", response_name(result.response)));
    if (!write && result.response == RESP_OKAY && result.data[31:8] != ID_CODE)
      fail($sformatf("ID read around a reset gives %h", result.data));

    // the register's value
    if (write) begin
      read_expect(REG_SLICE_QP, RESP_OKAY, "sweep read-back", data);
      data = data & field_mask(REG_SLICE_QP);
      if (core && axi && data != 0)
        fail($sformatf("SLICE_QP reads %h after both resets", data));
      if (core && !axi) begin
        if (result.response == RESP_SLVERR && data != 0)
          fail($sformatf("write answered SLVERR around rst_n, yet SLICE_QP reads %h", data));
        if (result.taken <= release_cycle + 1 && data != 0)
          fail($sformatf("write taken before rst_n ended, yet SLICE_QP reads %h", data));
        if (result.taken > release_cycle + 1 && result.response == RESP_OKAY && data != SWEEP_NEW)
          fail($sformatf("write taken after rst_n answered OKAY, yet SLICE_QP reads %h", data));
      end
      if (axi && !core) begin
        if (data != SWEEP_OLD && data != SWEEP_NEW)
          fail($sformatf("SLICE_QP reads %h after s_axi_aresetn", data));
        if (result.response == RESP_OKAY && data != SWEEP_NEW)
          fail($sformatf("write answered OKAY, yet SLICE_QP reads %h", data));
      end
      shadow_write(REG_SLICE_QP, data);
    end
    check_readback(REG_CHROMA_OFFSET, "first write after a reset");
    repeat (10)
      @(negedge clk);
  endtask

  task automatic test_reset_sweep();
    axi_result_t result;
    longint      start;
    int          span;
    string       kinds [3];
    string       accesses [2];
    string       readies [2];

    kinds    = '{"rst_n", "s_axi_aresetn", "both resets"};
    accesses = '{"read", "write"};
    readies  = '{"ready", "late ready"};

    // length of a plain write, from request to response
    axi_drive_point();
    start = cycle;
    axi_write(REG_SLICE_QP, SWEEP_OLD, 4'hF, result, 1'b1);
    span = int'(result.answered - start);
    $display("NOTE  a plain write takes %0d cycles from request to response", span);

    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        for (int delay = 0; delay < 2; delay++) begin
          group_begin($sformatf("%s, %s, %s", kinds[kind], accesses[write], readies[delay]));
          response_delay = 3 * delay;
          for (int offset = 0; offset <= span + 2 * response_delay + 4; offset++)
            sweep_one(kind != 1, kind != 0, write == 1, offset);
          group_end($sformatf("offsets 0 to %0d", span + 2 * response_delay + 4));
          response_delay = 0;
        end
  endtask

  // ------------------------------------------------------------
  // Configuration at each phase of a picture
  // ------------------------------------------------------------

  // A legal value that differs from the register's own, so only RUN can
  // refuse it.
  task automatic refused_write(input int which);
    axi_result_t result;
    logic [31:0] value;
    logic [31:0] status;
    logic [15:0] address;

    value = shadow_value(REG_PIC_SIZE);
    case (which % 10)
      0: begin
        address = REG_PIC_SIZE;
        value   = (value[13:0] >= 14'd8176) ? value - 32'd16 : value + 32'd16;
      end
      1: begin
        address = REG_PIC_CFG;
        value   = shadow_value(REG_PIC_CFG) ^ 32'h20;
      end
      2: begin
        address = REG_SLICE_QP;
        value   = shadow_value(REG_SLICE_QP) ^ 32'h1;
      end
      3: begin
        address = REG_CHROMA_OFFSET;
        value   = (shadow_value(REG_CHROMA_OFFSET)[4:0] == 5'd0) ? 32'h1 : 32'h0;
      end
      4: begin
        address = REG_CB_TABLE + 16'(4 * below(TABLE_WORDS));
        value   = shadow_value(address) ^ 32'h01010101;
      end
      5: begin
        address = REG_SRC_WEIGHT + 16'(4 * below(384));
        value   = 32'h11111111;
      end
      6: begin
        address = REG_SRC_DC + 16'(4 * below(SLOTS));
        value   = 32'h11;
      end
      7: begin
        address = REG_TGT_WEIGHT + 16'(4 * below(384));
        value   = 32'h09090909;
      end
      8: begin
        address = REG_TGT_DC + 16'(4 * below(SLOTS));
        value   = 32'h09;
      end
      default: begin
        address = REG_CTRL;
        value   = 32'h1;
      end
    endcase

    // RUN is certain only while outputs remain at the response
    axi_write(address, value, 4'hF, result);
    if (outputs_remaining() && result.response != RESP_SLVERR)
      fail($sformatf("write of %h to %h while RUN answered %s, expected SLVERR", value, address,
                     response_name(result.response)));
    if (result.response == RESP_OKAY)
      shadow_write(address, value);
    if (is_matrix_word(address) && outputs_remaining()) begin
      read_status(status);
      if (status != STATUS_RUN && outputs_remaining())
        fail($sformatf("STATUS reads %h after a refused matrix write, expected RUN alone", status));
    end
  endtask

  // The outputs are held while a refused write is in flight, so that the
  // picture cannot end before the block has answered it.
  task automatic held_refusal(input int which);
    if (!outputs_remaining())
      return;
    level_hold = 1'b1;
    dqp_hold   = 1'b1;
    refused_write(which);
    level_hold = 1'b0;
    dqp_hold   = 1'b0;
  endtask

  task automatic refuse_during_picture();
    int starts;
    int middles;
    int which;

    starts  = 0;
    middles = 0;
    which   = 0;

    // right after START
    held_refusal(which++);
    held_refusal(which++);

    // at each region start and in mid-region
    while (picture_running && !coef_done && outputs_remaining()) begin
      @(negedge clk);
      if (region_starts != starts) begin
        starts = region_starts;
        held_refusal(which++);
      end else if (region_middles != middles) begin
        middles = region_middles;
        held_refusal(which++);
      end
    end
  endtask

  task automatic test_config();
    name_list_t  names;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] size;
    axi_result_t write_result;
    axi_result_t read_result;
    int          last_target;
    int          done;

    names = run_cases("config");

    group_begin("reset values");
    check_reset_state("reset values");
    group_end();

    // case configuration with its last target-weight row changed
    group_begin("configuration read-back");
    load_case(names[0]);
    last_target = last_target_write();
    write_case_config(last_target);
    check_all_readback("configuration read-back");
    group_end($sformatf("%0d writes", config_total));

    if (last_target > 0) begin
      group_begin("BUSY after a target weight");
      write_expect(config_mem[last_target][47:32], other_weights(config_mem[last_target][31:0]), RESP_OKAY,
                   "target weight");
      read_status(status);
      if (status != STATUS_BUSY)
        fail($sformatf("STATUS reads %h right after a target-weight write, expected BUSY alone", status));
      for (int poll = 0; poll < 200 && status != 0; poll++)
        read_status(status);
      if (status != 0)
        fail($sformatf("STATUS still reads %h after 200 polls", status));
      group_end();

      group_begin("write while BUSY");
      write_expect(config_mem[last_target][47:32], other_weights(config_mem[last_target][31:0]), RESP_OKAY,
                   "target weight");
      write_expect(REG_SLICE_QP, shadow_value(REG_SLICE_QP) ^ 32'h1, RESP_OKAY, "write while BUSY");
      check_readback(REG_SLICE_QP, "write while BUSY");
      write_expect(REG_SLICE_QP, shadow_value(REG_SLICE_QP) ^ 32'h1, RESP_OKAY, "write while BUSY");
      group_end();
    end

    // read and write of one register in one cycle
    group_begin("read and write together");
    size = shadow_value(REG_PIC_SIZE);
    data = (size[13:0] >= 14'd8176) ? size - 32'd16 : size + 32'd16;
    axi_drive_point();
    done = 0;
    fork
      begin
        axi_write(REG_PIC_SIZE, data, 4'hF, write_result, 1'b1);
        done++;
      end
      begin
        axi_read(REG_PIC_SIZE, read_result, 1'b1);
        done++;
      end
    join_none
    while (done < 2)
      @(negedge clk);
    if (write_result.response != RESP_OKAY || read_result.response != RESP_OKAY)
      fail("read and write of PIC_SIZE together were not both answered OKAY");
    else if (read_result.taken >= write_result.taken && (read_result.data & field_mask(REG_PIC_SIZE)) != data)
      fail($sformatf("read taken with or after a write returned %h, expected the new %h", read_result.data, data));
    else if ((read_result.data & field_mask(REG_PIC_SIZE)) != data && (read_result.data & field_mask(REG_PIC_SIZE)) != size)
      fail($sformatf("read beside a write returned %h", read_result.data));
    $display("NOTE  read taken at cycle %0d, write at cycle %0d", read_result.taken, write_result.taken);
    write_expect(REG_PIC_SIZE, size, RESP_OKAY, "restore PIC_SIZE");
    group_end();

    // the right weights again, and START while BUSY
    group_begin("START while BUSY, refusals while RUN");
    random_traffic();
    if (last_target > 0)
      write_expect(config_mem[last_target][47:32], config_mem[last_target][31:0], RESP_OKAY, "target weight");
    launch_picture();
    read_status(status);
    if (!status[0])
      fail($sformatf("STATUS reads %h right after START", status));
    fork
      poll_status();
    join_none
    refuse_during_picture();
    finish_picture();
    check_all_readback("read-back after refusals");
    group_end($sformatf("%0d level beats, %0d region starts", level_total, region_starts));

    // a second picture straight after, configured again
    group_begin("back-to-back picture");
    random_traffic();
    prepare_picture(names[names.size() > 1 ? 1 : 0]);
    launch_picture();
    refuse_during_picture();
    finish_picture();
    group_end();
  endtask

  // ------------------------------------------------------------
  // Field rules, addresses and strobes
  // ------------------------------------------------------------

  task automatic expect_each(input logic [15:0] address, input logic [31:0] values [$], input int expected,
                             input string what);
    foreach (values[i])
      write_expect(address, values[i], expected, what);
  endtask

  task automatic test_fields();
    name_list_t  names;
    logic [31:0] data;
    logic [15:0] outside [8];

    names = run_cases("small");

    group_begin("ID and STATUS");
    check_id();
    read_status(data);
    if (data != 0)
      fail($sformatf("STATUS reads %h when idle", data));
    group_end();

    // rules that join two registers are checked at START
    group_begin("START rules");
    write_expect(REG_CTRL, 32'h1, RESP_SLVERR, "START before PIC_SIZE");
    write_expect(REG_PIC_CFG, 32'h08, RESP_OKAY, "AVC source, 32x32 groups");
    write_expect(REG_PIC_SIZE, 32'h0010_0018, RESP_OKAY, "AVC width 24");
    write_expect(REG_CTRL, 32'h1, RESP_SLVERR, "START with AVC width 24");
    write_expect(REG_PIC_SIZE, 32'h0018_0010, RESP_OKAY, "AVC height 24");
    write_expect(REG_CTRL, 32'h1, RESP_SLVERR, "START with AVC height 24");
    write_expect(REG_PIC_CFG, 32'h01, RESP_OKAY, "HEVC source and target");
    write_expect(REG_SLICE_QP, 32'd64, RESP_OKAY, "slice QP 64");
    write_expect(REG_CTRL, 32'h1, RESP_SLVERR, "START with HEVC target and slice QP 64");
    write_expect(REG_SLICE_QP, 32'd75, RESP_OKAY, "slice QP 75");
    write_expect(REG_CTRL, 32'h1, RESP_SLVERR, "START with HEVC target and slice QP 75");
    read_status(data);
    if (data != 0)
      fail($sformatf("STATUS reads %h after refused STARTs", data));
    group_end();

    group_begin("picture size");
    expect_each(REG_PIC_SIZE, '{32'h0008_0008, 32'h0438_0780, 32'h0018_0028, 32'h2000_2000}, RESP_OKAY, "legal size");
    expect_each(REG_PIC_SIZE, '{32'h0008_0000, 32'h0000_0008, 32'h0008_000C, 32'h000C_0008, 32'h0008_2008,
                                32'h2008_0008, 32'h0008_3FF8, 32'h0008_0004}, RESP_SLVERR, "illegal size");
    check_readback(REG_PIC_SIZE, "picture size");
    group_end();

    group_begin("picture configuration");
    expect_each(REG_PIC_CFG, '{32'h0C, 32'h0D, 32'h3F}, RESP_SLVERR, "GROUP 3");
    expect_each(REG_PIC_CFG, '{32'h01, 32'h07, 32'h3B, 32'h08}, RESP_OKAY, "legal configuration");
    check_readback(REG_PIC_CFG, "picture configuration");
    group_end();

    group_begin("slice QP");
    expect_each(REG_SLICE_QP, '{32'd0, 32'd63, 32'd64, 32'd75}, RESP_OKAY, "legal slice QP");
    expect_each(REG_SLICE_QP, '{32'd76, 32'd127}, RESP_SLVERR, "illegal slice QP");
    check_readback(REG_SLICE_QP, "slice QP");
    group_end();

    group_begin("chroma offsets");
    expect_each(REG_CHROMA_OFFSET, '{32'h000C_0C0C, 32'h0014_1414, 32'h000C_140C}, RESP_OKAY, "legal offsets");
    expect_each(REG_CHROMA_OFFSET, '{32'h0000_000D, 32'h0000_0D00, 32'h000D_0000, 32'h0000_0013,
                                     32'h0000_1300, 32'h0013_0000, 32'h0000_0010, 32'h000F_0000},
                RESP_SLVERR, "illegal offsets");
    check_readback(REG_CHROMA_OFFSET, "chroma offsets");
    group_end();

    group_begin("chroma tables");
    write_expect(REG_CB_TABLE,         32'h4B00_0C01, RESP_OKAY, "legal entries");
    write_expect(REG_CR_TABLE + 16'd8, 32'h004B_4A00, RESP_OKAY, "legal entries");
    write_expect(REG_JOINT_TABLE + 16'd72, 32'h4B4B_4B4B, RESP_OKAY, "legal entries");
    expect_each(REG_CB_TABLE + 16'd4, '{32'h0000_004C, 32'h0000_4C00, 32'h004C_0000, 32'h4C00_0000},
                RESP_SLVERR, "entry 76");
    write_expect(REG_CR_TABLE + 16'd72, 32'h7F00_0000, RESP_SLVERR, "entry 127");
    write_expect(REG_JOINT_TABLE, 32'h0000_0050, RESP_SLVERR, "entry 80");
    check_all_readback("chroma tables");
    group_end();

    // 75 and 52 are complements in seven bits, so every entry bit is read at 0 and at 1
    group_begin("chroma table bits");
    for (int pass = 0; pass < 2; pass++) begin
      data = (pass == 0) ? 32'h344B_344B : 32'h4B34_4B34;
      for (int word = 0; word < TABLE_WORDS; word++) begin
        write_expect(REG_CB_TABLE    + 16'(4 * word), data, RESP_OKAY, "table pattern");
        write_expect(REG_CR_TABLE    + 16'(4 * word), data, RESP_OKAY, "table pattern");
        write_expect(REG_JOINT_TABLE + 16'(4 * word), data, RESP_OKAY, "table pattern");
      end
      check_all_readback("chroma table bits");
    end
    group_end();

    group_begin("weights");
    write_expect(REG_SRC_WEIGHT,          32'h01FF_1002, RESP_OKAY, "legal source weights");
    write_expect(REG_SRC_DC + 16'd4,      32'h0000_0001, RESP_OKAY, "legal source DC");
    write_expect(REG_TGT_WEIGHT + 16'd64, 32'h08FF_1009, RESP_OKAY, "legal target weights");
    write_expect(REG_TGT_DC + 16'd8,      32'h0000_0008, RESP_OKAY, "legal target DC");
    expect_each(REG_SRC_WEIGHT + 16'd8, '{32'h0101_0100, 32'h0101_0001, 32'h0100_0101, 32'h0001_0101},
                RESP_SLVERR, "source weight 0");
    write_expect(REG_SRC_DC, 32'h0, RESP_SLVERR, "source DC 0");
    expect_each(REG_TGT_WEIGHT + 16'd8, '{32'h0808_0807, 32'h0808_0708, 32'h0807_0808, 32'h0708_0808,
                                          32'h0000_0000}, RESP_SLVERR, "target weight below 8");
    expect_each(REG_TGT_DC + 16'd4, '{32'h07, 32'h00}, RESP_SLVERR, "target DC below 8");
    group_end();

    group_begin("strobes");
    write_expect(REG_SLICE_QP, 32'h5, RESP_SLVERR, "strobes 1", 4'h1);
    write_expect(REG_SLICE_QP, 32'h5, RESP_SLVERR, "strobes 0", 4'h0);
    write_expect(REG_CB_TABLE, 32'h0101_0101, RESP_SLVERR, "strobes 7", 4'h7);
    write_expect(REG_TGT_WEIGHT, 32'h1010_1010, RESP_SLVERR, "strobes E", 4'hE);
    check_all_readback("strobes");
    group_end();

    group_begin("address decoding");
    outside = '{16'h000C, 16'h0020, 16'h00FC, 16'h0200, 16'h0FFC, 16'h3000, 16'h8000, 16'hFFFC};
    foreach (outside[i]) begin
      write_expect(outside[i], 32'h0, RESP_DECERR, "outside the map");
      read_expect(outside[i], RESP_DECERR, "outside the map", data);
    end
    read_expect(REG_SRC_WEIGHT + 16'd4, RESP_SLVERR, "source weights", data);
    read_expect(REG_SRC_DC, RESP_SLVERR, "source DC", data);
    read_expect(REG_TGT_WEIGHT + 16'h5FC, RESP_SLVERR, "target weights", data);
    read_expect(REG_TGT_DC + 16'd92, RESP_SLVERR, "target DC", data);
    check_all_readback("address decoding");
    group_end();

    // refused writes leave the matrices of a picture alone
    group_begin("refusals before a picture");
    prepare_picture(names[0]);
    for (int slot = 0; slot < SLOTS; slot++) begin
      write_expect(REG_TGT_WEIGHT + 16'(64 * slot + 8 * below(8)), 32'h1010_0710, RESP_SLVERR, "target weight 7");
      write_expect(REG_SRC_WEIGHT + 16'(64 * slot + 8 * below(8)), 32'h1000_1010, RESP_SLVERR, "source weight 0");
    end
    write_expect(REG_TGT_WEIGHT, 32'h2020_2020, RESP_SLVERR, "strobes 3", 4'h3);
    check_all_readback("refusals before a picture");
    launch_picture();
    finish_picture();
    group_end($sformatf("%0d level beats", level_total));
  endtask

  // ------------------------------------------------------------
  // Two pictures on streams that never pause
  // ------------------------------------------------------------

  localparam int RUN_FALL_LIMIT    = 20;
  localparam int OUTPUT_WAIT_LIMIT = 3000;

  logic [127:0] held_coef  [$];
  logic [63:0]  held_qpmap [$];
  int           held_coef_next    = 0;
  int           held_qpmap_next   = 0;
  int           first_coef_beats  = 0;
  int           first_qpmap_words = 0;
  bit           held_stop         = 1'b0;
  bit           held_done         = 1'b1;
  bit           second_started    = 1'b0;
  int           early_beats       = 0;
  int           early_words       = 0;
  longint       first_coef_end    = -1;
  longint       first_qpmap_end   = -1;

  function automatic string cycles_text(longint count);
    if (count == 1)
      return "1 cycle";
    return $sformatf("%0d cycles", count);
  endfunction

  // Both streams keep valid high from START until their data runs out,
  // with the second picture's data right behind the first's. Until the
  // second START is sent, the ready of a stream that has delivered the
  // first picture must stay low.
  task automatic drive_held_streams();
    held_coef_next  = 0;
    held_qpmap_next = 0;
    held_done       = 1'b0;

    while (!held_stop && (held_coef_next < held_coef.size() || held_qpmap_next < held_qpmap.size())) begin
      @(negedge clk);
      coef_valid = held_coef_next < held_coef.size();
      if (coef_valid)
        put_coefficients(held_coef[held_coef_next]);
      qpmap_valid = held_qpmap_next < held_qpmap.size();
      if (qpmap_valid)
        put_qpmap(held_qpmap[held_qpmap_next]);

      @(posedge strobe);
      if (!second_started && held_coef_next >= first_coef_beats && coef_ready) begin
        if (early_beats == 0)
          fail($sformatf("coef_ready is high %s after the coef_last beat of %s was taken, before START",
                         cycles_text(cycle + 1 - first_coef_end), case_name));
        if (coef_valid)
          early_beats++;
      end
      if (!second_started && held_qpmap_next >= first_qpmap_words && qpmap_ready) begin
        if (early_words == 0)
          fail($sformatf("qpmap_ready is high %s after the last QP word of %s was taken, before START",
                         cycles_text(cycle + 1 - first_qpmap_end), case_name));
        if (qpmap_valid)
          early_words++;
      end

      if (coef_valid && coef_ready) begin
        held_coef_next++;
        coef_taken++;
        outputs_forbidden = 1'b0;
        if (held_coef_next == first_coef_beats)
          first_coef_end = cycle + 1;
      end
      if (qpmap_valid && qpmap_ready) begin
        held_qpmap_next++;
        qpmap_taken++;
        if (held_qpmap_next == first_qpmap_words)
          first_qpmap_end = cycle + 1;
      end
    end

    // the last handshake completes at the coming edge
    @(negedge clk);
    coef_valid  = 1'b0;
    qpmap_valid = 1'b0;
    held_done   = 1'b1;
  endtask

  // Waits for every output of the case, or fails once no output has been
  // taken for OUTPUT_WAIT_LIMIT cycles.
  task automatic wait_outputs(output bit complete);
    int     quiet;
    int     seen;
    quiet = 0;
    seen  = 0;
    while (outputs_remaining() && quiet < OUTPUT_WAIT_LIMIT) begin
      @(negedge clk);
      if (level_next + dqp_next != seen) begin
        seen  = level_next + dqp_next;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    complete = !outputs_remaining();
    if (!complete)
      fail($sformatf("%s hangs: no output for %0d cycles, %0d of %0d level beats and %0d of %0d delta QPs out, %s",
                     case_name, OUTPUT_WAIT_LIMIT, level_next - 1, level_total, dqp_next - 1, dqp_total,
                     $sformatf("%0d coefficient beats and %0d QP words in since START", coef_taken, qpmap_taken)));
  endtask

  // Reads STATUS until RUN is 0. A read taken more than RUN_FALL_LIMIT
  // cycles after the picture's last output that still shows RUN fails.
  task automatic check_run_falls(input longint outputs_done);
    axi_result_t result;
    longint      delay;
    delay = -1;
    for (int poll = 0; poll < RUN_POLLS; poll++) begin
      axi_read(REG_STATUS, result);
      if (result.response != RESP_OKAY) begin
        fail($sformatf("STATUS read after %s answered %s", case_name, response_name(result.response)));
        return;
      end
      if (!result.data[0]) begin
        delay = result.taken - outputs_done;
        break;
      end
      if (result.taken - outputs_done > RUN_FALL_LIMIT)
        break;
    end
    if (delay < 0)
      fail($sformatf("STATUS.RUN still reads 1 in a read taken %0d cycles after the last output of %s, limit %0d",
                     result.taken - outputs_done, case_name, RUN_FALL_LIMIT));
    else if (result.data != 0)
      fail($sformatf("STATUS reads %h after %s, expected 0", result.data, case_name));
    else
      $display("NOTE  STATUS.RUN reads 0 in a read taken %0d cycles after the last output of %s", delay, case_name);
  endtask

  task automatic test_handover();
    name_list_t  names;
    string       first;
    string       second;
    axi_result_t result;
    longint      outputs_done;
    bit          complete;

    names  = run_cases("handover");
    first  = names[0];
    second = names[1];
    steady_traffic();

    // One configuration serves both pictures, since no register may
    // change between them. The second case's writes go first.
    group_begin($sformatf("picture %s, %s right behind", first, second));
    load_case(second);
    write_case_config();
    held_coef.delete();
    held_qpmap.delete();
    for (int i = 1; i <= coef_total; i++)
      held_coef.push_back(coef_mem[i]);
    for (int i = 1; i <= qpmap_total; i++)
      held_qpmap.push_back(qpmap_mem[i]);

    prepare_picture(first);
    for (int i = coef_total; i >= 1; i--)
      held_coef.push_front(coef_mem[i]);
    for (int i = qpmap_total; i >= 1; i--)
      held_qpmap.push_front(qpmap_mem[i]);
    first_coef_beats  = coef_total;
    first_qpmap_words = qpmap_total;
    second_started    = 1'b0;
    held_stop         = 1'b0;

    arm_picture();
    idle_expected = 1'b0;
    write_expect(REG_CTRL, 32'h1, RESP_OKAY, $sformatf("START of %s", first));
    fork
      drive_held_streams();
    join_none

    wait_outputs(complete);
    outputs_done = cycle;
    if (complete)
      check_run_falls(outputs_done);
    if (coef_taken < first_coef_beats || qpmap_taken < first_qpmap_words)
      fail($sformatf("%s gave every output but took only %0d of %0d coefficient beats and %0d of %0d QP words",
                     case_name, coef_taken, first_coef_beats, qpmap_taken, first_qpmap_words));
    group_end($sformatf("%0d level beats, %0d delta QPs", level_total, dqp_total));

    // the second picture, from the same held streams
    group_begin($sformatf("picture %s after START", second));
    load_case(second);
    arm_picture();
    second_started = 1'b1;
    if (early_beats > 0 || early_words > 0)
      $display("NOTE  %0d coefficient beats and %0d QP words of %s were taken before its START",
               early_beats, early_words, second);
    axi_write(REG_CTRL, 32'h1, 4'hF, result);
    if (result.response != RESP_OKAY)
      fail($sformatf("START of %s answered %s, expected OKAY", second, response_name(result.response)));

    wait_outputs(complete);
    outputs_done = cycle;
    if (complete) begin
      while (!held_done && cycle < outputs_done + 1000)
        @(negedge clk);
      if (!held_done)
        fail($sformatf("%s gave every output but its streams still hold %0d coefficient beats and %0d QP words",
                       case_name, held_coef.size() - held_coef_next, held_qpmap.size() - held_qpmap_next));
      check_run_falls(outputs_done);
    end
    held_stop = 1'b1;
    while (!held_done)
      @(negedge clk);
    picture_armed = 1'b0;
    idle_expected = complete;
    group_end($sformatf("%0d level beats, %0d delta QPs", level_total, dqp_total));
  endtask

  // ------------------------------------------------------------
  // Level rate of long segments
  // ------------------------------------------------------------

  localparam real RATE_PER_LANE = 0.9;

  // The rate is taken between the cycles in which a quarter and three
  // quarters of the levels have left, so that the start and the drain
  // of the picture do not count.
  task automatic test_rate();
    name_list_t names;
    longint     total;
    longint     start_cycle;
    longint     start_levels;
    longint     end_cycle;
    longint     end_levels;
    real        rate;

    names = run_cases("rate");
    steady_traffic();
    group_begin("level rate of long segments");
    prepare_picture(names[0]);
    total = 0;
    for (int i = 1; i <= level_total; i++)
      total += longint'(level_mem[i][98:96]);

    launch_picture();
    while (!stream_stop && levels_out < total / 4)
      @(negedge clk);
    start_cycle  = cycle;
    start_levels = levels_out;
    while (!stream_stop && levels_out < 3 * total / 4)
      @(negedge clk);
    end_cycle  = cycle;
    end_levels = levels_out;
    finish_picture();

    rate = real'(end_levels - start_levels) / real'(end_cycle - start_cycle);
    $display("RATE  %0d levels in %0d cycles over the middle half of %s, %.3f levels per cycle, %.3f per lane",
             end_levels - start_levels, end_cycle - start_cycle, case_name, rate, rate / lanes);
    if (rate < RATE_PER_LANE * lanes)
      fail($sformatf("%.3f levels per lane per cycle over the middle half of %s at %0d lanes, below %.2f",
                     rate / lanes, case_name, lanes, RATE_PER_LANE));
    group_end($sformatf("%.3f levels per cycle", rate));
  endtask

  // ============================================================
  // Main
  // ============================================================

  initial begin : main
    string       test;
    string       set;
    int          seed;
    logic [31:0] id;

    test = "workload";
    set  = "pairs";
    seed = 1;
    id   = '0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("set=%s", set));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("error_limit=%d", error_limit));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 32'h1;
    $display("TEST  %s, seed %0d, clock period %0d ps", test, seed, period_ps);

    // start-up reset, then the lane count from ID
    repeat (2)
      @(negedge clk);
    apply_resets(1'b1, 1'b1, 2 * RESET_CYCLES);
    first_access(RESP_OKAY);
    read_expect(REG_ID, RESP_OKAY, "ID", id);
    lanes = int'(id[7:0]);
    if (id[31:8] != ID_CODE || lanes < 4 || lanes > MAX_LANES)
      stop_now($sformatf("ID reads %h", id));

    case (test)
      "workload":    test_workload();
      "idle":        test_idle();
      "cases":       test_cases(set);
      "core_reset":  test_core_reset();
      "axi_reset":   test_axi_reset();
      "reset_sweep": test_reset_sweep();
      "config":      test_config();
      "fields":      test_fields();
      "handover":    test_handover();
      "rate":        test_rate();
      "streams": begin
        test_handover();
        test_rate();
      end
      default:       stop_now($sformatf("unknown test %s", test));
    endcase

    repeat (20)
      @(negedge clk);
    $display("DONE  %0d cycles, %0d resets, %0d errors", cycle, resets, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL after %0d errors", errors);
    $finish;
  end

endmodule
