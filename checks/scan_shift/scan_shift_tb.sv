// ============================================================
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// ============================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MAX_CHAINS = 16;
  localparam int MAX_SHIFTS = 8192;
  localparam int EXTRA      = 256;

  // ------------------------------------------------------------
  // Chain table
  // ------------------------------------------------------------

  int    chains = 0;
  int    expected_chains = MAX_CHAINS;
  int    length [MAX_CHAINS];
  int    parity [MAX_CHAINS];
  string table_path = "chains.txt";

  // ------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------

  logic        clk        = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic [15:0] scan_in    = '0;
  logic [15:0] scan_out;

  // Shift mode from the tester: both clocks at 5 ns in phase, resets
  // inactive and every functional input low.
  always #2.5 clk = ~clk;
  always #2.5 s_axi_aclk = ~s_axi_aclk;

  rivoli_qrm dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (1'b1),
    .coef_valid    (1'b0),
    .coef_ready    (),
    .coef_data     ('0),
    .coef_count    ('0),
    .coef_index    ('0),
    .coef_tb_x     ('0),
    .coef_tb_y     ('0),
    .coef_tb_size  ('0),
    .coef_cu_size  ('0),
    .coef_comp     ('0),
    .coef_intra    (1'b0),
    .coef_kind     ('0),
    .coef_last     (1'b0),
    .qpmap_valid   (1'b0),
    .qpmap_ready   (),
    .qpmap_data    ('0),
    .qpmap_unit    ('0),
    .qpmap_last    (1'b0),
    .level_valid   (),
    .level_ready   (1'b0),
    .level_data    (),
    .level_count   (),
    .level_index   (),
    .level_tb_x    (),
    .level_tb_y    (),
    .level_tb_size (),
    .level_comp    (),
    .level_last    (),
    .dqp_valid     (),
    .dqp_ready     (1'b0),
    .dqp_data      (),
    .dqp_qp        (),
    .dqp_coded     (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_awprot  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_arprot  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------
  // Pattern and history
  // ------------------------------------------------------------

  // A pseudo-random sequence per chain, so that a chain one flop short or
  // long, or two chains swapped, cannot match by chance.
  logic [31:0] state [MAX_CHAINS];
  logic        sent     [MAX_CHAINS][MAX_SHIFTS];
  logic        received [MAX_CHAINS][MAX_SHIFTS];

  function automatic logic next_bit(int chain);
    state[chain] = state[chain] ^ (state[chain] << 13);
    state[chain] = state[chain] ^ (state[chain] >> 17);
    state[chain] = state[chain] ^ (state[chain] << 5);
    return state[chain][0];
  endfunction

  // mismatches when the chain returns bit k at shift k + delay
  function automatic int mismatches(int chain, int delay, int inverted, int shifts);
    int count;
    count = 0;
    for (int shift = delay; shift < shifts; shift++) begin
      if (received[chain][shift] !== (sent[chain][shift - delay] ^ inverted[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  // ------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------

  initial begin : main
    int handle;
    int longest;
    int shifts;
    int passed;
    int chain_read;
    int length_read;
    int parity_read;
    int errors;
    string clock_read;

    void'($value$plusargs("chains=%s", table_path));
    void'($value$plusargs("expected_chains=%d", expected_chains));

    handle = $fopen(table_path, "r");
    if (handle == 0) begin
      $display("FAIL scan_shift no chain table at %s", table_path);
      $fatal(1);
    end
    while ($fscanf(handle, "%d %d %d %s\n", chain_read, length_read, parity_read, clock_read) == 4) begin
      if (chain_read != chains || chains >= MAX_CHAINS) begin
        $display("FAIL scan_shift chain table out of order at chain %0d", chain_read);
        $fatal(1);
      end
      length[chains] = length_read;
      parity[chains] = parity_read;
      chains++;
    end
    $fclose(handle);

    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      state[chain] = 32'h9E3779B9 ^ (32'(chain + 1) * 32'h85EBCA6B);
    end
    shifts = longest + EXTRA;
    if (chains == 0 || shifts > MAX_SHIFTS) begin
      $display("FAIL scan_shift %0d chains, longest %0d flops", chains, longest);
      $fatal(1);
    end

    // Inputs change at the falling edge and outputs are read there too,
    // before the new bit goes in.
    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < chains; chain++) begin
        received[chain][shift] = scan_out[chain];
        sent[chain][shift]     = next_bit(chain);
        scan_in[chain]         = sent[chain][shift];
      end
    end
    @(negedge clk);

    // Bit k goes in ahead of edge k and comes out after edge k + length - 1,
    // so it is read at shift k + length.
    passed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (length[chain] == 0) begin
        $display("CHAIN %0d not traced", chain);
        continue;
      end
      errors = mismatches(chain, length[chain], parity[chain], shifts);
      if (errors == 0) begin
        passed++;
        $display("CHAIN %0d %0d flops, %0s, %0d bits returned", chain, length[chain],
                 parity[chain] ? "inverted" : "not inverted", shifts - length[chain]);
      end else begin
        string found;
        found = "with no other delay or polarity";
        for (int delay = 1; delay < shifts - 32; delay++) begin
          for (int inverted = 0; inverted < 2; inverted++) begin
            if (mismatches(chain, delay, inverted, shifts) == 0) begin
              found = $sformatf("after %0d shifts%0s", delay, inverted ? ", inverted" : "");
            end
          end
        end
        $display("CHAIN %0d %0d wrong bits after %0d flops, the pattern returns %0s", chain, errors,
                 length[chain], found);
      end
    end

    $display("FIGURE scan_shift %0d", passed);
    if (passed == expected_chains && chains == expected_chains) begin
      $display("PASS scan_shift %0d of %0d chains shift, longest %0d flops, %0d shifts", passed, chains, longest,
               shifts);
      $finish;
    end else begin
      $display("FAIL scan_shift %0d of %0d chains shift, %0d expected", passed, chains, expected_chains);
      $fatal(1);
    end
  end

endmodule
