// ============================================================
// qrm_axi_slave.sv
// AXI4-Lite protocol registers in the AXI clock
// ============================================================

module qrm_axi_slave (
  input  logic        s_axi_aclk,
  input  logic        axi_rst,
  input  logic        core_rst_seen,
  input  logic        scan_en,

  // write address and data
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,

  // write response
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,

  // read
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // link to the core
  output logic        link_request,
  output logic [15:2] link_address,
  output logic [31:0] link_data,
  output logic [3:0]  link_strobe,
  output logic        link_write,
  input  logic        link_request_seen,
  input  logic        link_answer_valid,
  input  logic [1:0]  link_response,
  input  logic [31:0] link_read_data
);

  localparam logic [1:0] SLVERR = 2'b10;

  logic        write_address_full;
  logic        write_data_full;
  logic        read_address_full;
  logic        write_failed;
  logic        read_failed;
  logic        in_flight;
  logic        in_flight_write;

  logic [15:2] write_address;
  logic [15:2] read_address;

  logic        blocked;
  logic        write_address_take;
  logic        write_data_take;
  logic        read_address_take;
  logic        write_response_done;
  logic        read_response_done;
  logic        write_pending;
  logic        read_pending;
  logic        send_write;
  logic        send_read;
  logic        answer;
  logic        answer_write;
  logic        answer_read;
  logic        fail_write;
  logic        fail_read;

  // ------------------------------------------------------------
  // Channel handshakes
  // ------------------------------------------------------------

  // one write and one read outstanding, each held until its response is taken
  assign blocked       = axi_rst | core_rst_seen;
  assign s_axi_awready = ~write_address_full & ~blocked;
  assign s_axi_wready  = ~write_data_full & ~blocked;
  assign s_axi_arready = ~read_address_full & ~blocked;

  assign write_address_take  = s_axi_awvalid & s_axi_awready;
  assign write_data_take     = s_axi_wvalid & s_axi_wready;
  assign read_address_take   = s_axi_arvalid & s_axi_arready;
  assign write_response_done = s_axi_bvalid & s_axi_bready;
  assign read_response_done  = s_axi_rvalid & s_axi_rready;

  // ------------------------------------------------------------
  // Link requests, write first
  // ------------------------------------------------------------

  assign write_pending = write_address_full & write_data_full & ~write_failed & ~s_axi_bvalid;
  assign read_pending  = read_address_full & ~read_failed & ~s_axi_rvalid;

  assign send_write = ~in_flight & ~core_rst_seen & write_pending;
  assign send_read  = ~in_flight & ~core_rst_seen & ~write_pending & read_pending;

  // a stale answer_valid from the previous transfer is told apart by the seen toggle
  assign answer       = in_flight & ~core_rst_seen & link_answer_valid & (link_request_seen == link_request);
  assign answer_write = answer & in_flight_write;
  assign answer_read  = answer & ~in_flight_write;

  // a transfer cut off by a core reset is answered here, never by the core
  assign fail_write = write_failed & write_address_full & write_data_full & ~s_axi_bvalid;
  assign fail_read  = read_failed & read_address_full & ~s_axi_rvalid;

  assign link_address = in_flight_write ? write_address : read_address;
  assign link_write   = in_flight_write;

  // ------------------------------------------------------------
  // Protocol state
  // ------------------------------------------------------------

  always_ff @(posedge s_axi_aclk) begin
    if (axi_rst) begin
      write_address_full <= 1'b0;
      write_data_full    <= 1'b0;
      read_address_full  <= 1'b0;
      write_failed       <= 1'b0;
      read_failed        <= 1'b0;
      in_flight          <= 1'b0;
      in_flight_write    <= 1'b0;
      link_request       <= 1'b0;
      s_axi_bvalid       <= 1'b0;
      s_axi_rvalid       <= 1'b0;
    end else begin

      // write channel
      if (write_response_done) begin
        write_address_full <= 1'b0;
        write_data_full    <= 1'b0;
        write_failed       <= 1'b0;
      end else begin
        if (write_address_take) begin
          write_address_full <= 1'b1;
        end
        if (write_data_take) begin
          write_data_full <= 1'b1;
        end
        if (core_rst_seen & (write_address_full | write_data_full) & ~s_axi_bvalid) begin
          write_failed <= 1'b1;
        end
      end

      // read channel
      if (read_response_done) begin
        read_address_full <= 1'b0;
        read_failed       <= 1'b0;
      end else begin
        if (read_address_take) begin
          read_address_full <= 1'b1;
        end
        if (core_rst_seen & read_address_full & ~s_axi_rvalid) begin
          read_failed <= 1'b1;
        end
      end

      // link
      if (core_rst_seen) begin
        in_flight    <= 1'b0;
        link_request <= 1'b0;
      end else if (send_write | send_read) begin
        in_flight       <= 1'b1;
        in_flight_write <= send_write;
        link_request    <= ~link_request;
      end else if (answer) begin
        in_flight <= 1'b0;
      end

      // responses
      if (answer_write | fail_write) begin
        s_axi_bvalid <= 1'b1;
      end else if (write_response_done) begin
        s_axi_bvalid <= 1'b0;
      end
      if (answer_read | fail_read) begin
        s_axi_rvalid <= 1'b1;
      end else if (read_response_done) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------
  // Held address, data and responses
  // ------------------------------------------------------------

  qrm_config_register #(.WIDTH(14)) u_write_address (
    .clk     (s_axi_aclk),
    .rst     (axi_rst),
    .scan_en (scan_en),
    .enable  (write_address_take),
    .d       (s_axi_awaddr[15:2]),
    .q       (write_address)
  );

  qrm_config_register #(.WIDTH(36)) u_write_data (
    .clk     (s_axi_aclk),
    .rst     (axi_rst),
    .scan_en (scan_en),
    .enable  (write_data_take),
    .d       ({s_axi_wstrb, s_axi_wdata}),
    .q       ({link_strobe, link_data})
  );

  qrm_config_register #(.WIDTH(14)) u_read_address (
    .clk     (s_axi_aclk),
    .rst     (axi_rst),
    .scan_en (scan_en),
    .enable  (read_address_take),
    .d       (s_axi_araddr[15:2]),
    .q       (read_address)
  );

  qrm_config_register #(.WIDTH(2)) u_write_response (
    .clk     (s_axi_aclk),
    .rst     (axi_rst),
    .scan_en (scan_en),
    .enable  (answer_write | fail_write),
    .d       (fail_write ? SLVERR : link_response),
    .q       (s_axi_bresp)
  );

  qrm_config_register #(.WIDTH(34)) u_read_response (
    .clk     (s_axi_aclk),
    .rst     (axi_rst),
    .scan_en (scan_en),
    .enable  (answer_read | fail_read),
    .d       (fail_read ? {SLVERR, 32'h0} : {link_response, link_read_data}),
    .q       ({s_axi_rresp, s_axi_rdata})
  );

endmodule
