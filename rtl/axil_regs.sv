module axil_regs (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_reset_n,
  input  logic        axi_run,
  input  logic        axi_core_reset,
  input  logic        core_run,
  input  logic        scan_en,
  // axi4-lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  // register contents on clk
  output logic [7:0]  lane_enable,
  input  logic [15:0] slots_busy,
  input  logic        event_tb,
  input  logic        event_tb_crc_fail,
  input  logic        event_cb_crc_fail,
  input  logic        event_reject,
  input  logic        event_error
);

  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [7:0]  request_data;
  logic        request_strobe;
  logic        acknowledge;
  logic [31:0] answer_data;

  axil_slave u_slave (
    .axi_clk         (axi_clk),
    .axi_reset_n     (axi_reset_n),
    .axi_run         (axi_run),
    .core_reset      (axi_core_reset),
    .core_run        (core_run),
    .scan_en         (scan_en),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .answer_data     (answer_data)
  );

  control_registers u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .acknowledge       (acknowledge),
    .answer_data       (answer_data),
    .lane_enable       (lane_enable),
    .slots_busy        (slots_busy),
    .event_tb          (event_tb),
    .event_tb_crc_fail (event_tb_crc_fail),
    .event_cb_crc_fail (event_cb_crc_fail),
    .event_reject      (event_reject),
    .event_error       (event_error)
  );

endmodule
