module acknowledge_reset_pair (
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        scan_en,
  input  logic        s_axi_awvalid,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_rready,
  input  logic [15:0] slots_busy,
  input  logic [4:0]  events
);

  typedef struct packed {
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic [7:0]  lane_enable;
  } ports_t;

  logic   clk;
  logic   axi_clk;
  logic   first;
  logic   core_rst_n;
  logic   partition_rst_n;
  logic   register_rst_n;
  logic   core_run;
  logic   axi_core_reset;
  logic   axi_slave_rst_n;
  logic   axi_run;
  ports_t original_ports;
  ports_t mutant_ports;

  proof_clock u_clock (
    .clk     (clk),
    .axi_clk (axi_clk),
    .first   (first)
  );

  // one reset controller feeds both copies, as in the top
  reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .core_rst_n      (core_rst_n),
    .partition_rst_n (partition_rst_n),
    .register_rst_n  (register_rst_n),
    .core_run        (core_run),
    .axi_core_reset  (axi_core_reset),
    .axi_slave_rst_n (axi_slave_rst_n),
    .axi_run         (axi_run)
  );

  axil_regs original_axil_regs (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .core_rst_n        (register_rst_n),
    .axi_reset_n       (axi_slave_rst_n),
    .axi_run           (axi_run),
    .axi_core_reset    (axi_core_reset),
    .core_run          (core_run),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (original_ports.awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (original_ports.wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (original_ports.bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (original_ports.bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (original_ports.arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (original_ports.rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (original_ports.rdata),
    .s_axi_rresp       (original_ports.rresp),
    .lane_enable       (original_ports.lane_enable),
    .slots_busy        (slots_busy),
    .event_tb          (events[0]),
    .event_tb_crc_fail (events[1]),
    .event_cb_crc_fail (events[2]),
    .event_reject      (events[3]),
    .event_error       (events[4])
  );

  axil_regs_mutant mutant_axil_regs (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .core_rst_n        (register_rst_n),
    .axi_reset_n       (axi_slave_rst_n),
    .axi_run           (axi_run),
    .axi_core_reset    (axi_core_reset),
    .core_run          (core_run),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (mutant_ports.awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (mutant_ports.wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (mutant_ports.bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (mutant_ports.bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (mutant_ports.arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (mutant_ports.rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (mutant_ports.rdata),
    .s_axi_rresp       (mutant_ports.rresp),
    .lane_enable       (mutant_ports.lane_enable),
    .slots_busy        (slots_busy),
    .event_tb          (events[0]),
    .event_tb_crc_fail (events[1]),
    .event_cb_crc_fail (events[2]),
    .event_reject      (events[3]),
    .event_error       (events[4])
  );

  // power-up reset
  // Both resets are held over the first four clk edges, which flushes the
  // reset controller's pipeline from any power-up state, and the ports are
  // compared from the sixth edge on, once a request that the slave held at
  // power-up has left the acknowledge register.
  logic [2:0] clk_edges = 3'd0;
  logic       settled;

  always_ff @(posedge clk) begin
    if (!settled)
      clk_edges <= clk_edges + 3'd1;
  end

  assign settled = (clk_edges == 3'd6);

  always_comb begin
    if (clk_edges < 3'd4)
      assume (!rst_n && !axi_rst_n);
  end

  // functional mode
  always_comb begin
    assume (!scan_en);
  end

  // one power-up state for both copies
  always_comb begin
    if (first) begin
      `include "start_state.svh"
    end
  end

  // lemmas for the induction
  // The copies hold one state but for the data registers, which agree
  // whenever a held transfer or a request reads them. A request has left
  // by the time the register block samples its reset low.
  always_comb begin
    if (settled) begin
      request_gone: assert (register_rst_n || !original_axil_regs.u_slave.request);
      same_state: assert ({original_axil_regs.u_slave.aw_held,
                           original_axil_regs.u_slave.w_held,
                           original_axil_regs.u_slave.ar_held,
                           original_axil_regs.u_slave.write_failed,
                           original_axil_regs.u_slave.read_failed,
                           original_axil_regs.u_slave.request,
                           original_axil_regs.u_slave.s_axi_awready,
                           original_axil_regs.u_slave.s_axi_wready,
                           original_axil_regs.u_slave.s_axi_arready,
                           original_axil_regs.u_slave.s_axi_bvalid,
                           original_axil_regs.u_slave.s_axi_bresp,
                           original_axil_regs.u_slave.s_axi_rvalid,
                           original_axil_regs.u_slave.s_axi_rresp,
                           original_axil_regs.u_slave.s_axi_rdata,
                           original_axil_regs.u_registers.acknowledge,
                           original_axil_regs.u_registers.lane_enable,
                           original_axil_regs.u_registers.g_counter[0].lower,
                           original_axil_regs.u_registers.g_counter[0].upper,
                           original_axil_regs.u_registers.g_counter[0].lower_full,
                           original_axil_regs.u_registers.g_counter[0].u_gate.u_cell.enable_latch,
                           original_axil_regs.u_registers.g_counter[1].lower,
                           original_axil_regs.u_registers.g_counter[1].upper,
                           original_axil_regs.u_registers.g_counter[1].lower_full,
                           original_axil_regs.u_registers.g_counter[1].u_gate.u_cell.enable_latch,
                           original_axil_regs.u_registers.g_counter[2].lower,
                           original_axil_regs.u_registers.g_counter[2].upper,
                           original_axil_regs.u_registers.g_counter[2].lower_full,
                           original_axil_regs.u_registers.g_counter[2].u_gate.u_cell.enable_latch,
                           original_axil_regs.u_registers.g_counter[3].lower,
                           original_axil_regs.u_registers.g_counter[3].upper,
                           original_axil_regs.u_registers.g_counter[3].lower_full,
                           original_axil_regs.u_registers.g_counter[3].u_gate.u_cell.enable_latch,
                           original_axil_regs.u_registers.g_counter[4].lower,
                           original_axil_regs.u_registers.g_counter[4].upper,
                           original_axil_regs.u_registers.g_counter[4].lower_full,
                           original_axil_regs.u_registers.g_counter[4].u_gate.u_cell.enable_latch}
                         == {mutant_axil_regs.u_slave.aw_held,
                             mutant_axil_regs.u_slave.w_held,
                             mutant_axil_regs.u_slave.ar_held,
                             mutant_axil_regs.u_slave.write_failed,
                             mutant_axil_regs.u_slave.read_failed,
                             mutant_axil_regs.u_slave.request,
                             mutant_axil_regs.u_slave.s_axi_awready,
                             mutant_axil_regs.u_slave.s_axi_wready,
                             mutant_axil_regs.u_slave.s_axi_arready,
                             mutant_axil_regs.u_slave.s_axi_bvalid,
                             mutant_axil_regs.u_slave.s_axi_bresp,
                             mutant_axil_regs.u_slave.s_axi_rvalid,
                             mutant_axil_regs.u_slave.s_axi_rresp,
                             mutant_axil_regs.u_slave.s_axi_rdata,
                             mutant_axil_regs.u_registers.acknowledge,
                             mutant_axil_regs.u_registers.lane_enable,
                             mutant_axil_regs.u_registers.g_counter[0].lower,
                             mutant_axil_regs.u_registers.g_counter[0].upper,
                             mutant_axil_regs.u_registers.g_counter[0].lower_full,
                             mutant_axil_regs.u_registers.g_counter[0].u_gate.u_cell.enable_latch,
                             mutant_axil_regs.u_registers.g_counter[1].lower,
                             mutant_axil_regs.u_registers.g_counter[1].upper,
                             mutant_axil_regs.u_registers.g_counter[1].lower_full,
                             mutant_axil_regs.u_registers.g_counter[1].u_gate.u_cell.enable_latch,
                             mutant_axil_regs.u_registers.g_counter[2].lower,
                             mutant_axil_regs.u_registers.g_counter[2].upper,
                             mutant_axil_regs.u_registers.g_counter[2].lower_full,
                             mutant_axil_regs.u_registers.g_counter[2].u_gate.u_cell.enable_latch,
                             mutant_axil_regs.u_registers.g_counter[3].lower,
                             mutant_axil_regs.u_registers.g_counter[3].upper,
                             mutant_axil_regs.u_registers.g_counter[3].lower_full,
                             mutant_axil_regs.u_registers.g_counter[3].u_gate.u_cell.enable_latch,
                             mutant_axil_regs.u_registers.g_counter[4].lower,
                             mutant_axil_regs.u_registers.g_counter[4].upper,
                             mutant_axil_regs.u_registers.g_counter[4].lower_full,
                             mutant_axil_regs.u_registers.g_counter[4].u_gate.u_cell.enable_latch});
      if (original_axil_regs.u_slave.aw_held)
        write_address: assert (original_axil_regs.u_slave.aw_address == mutant_axil_regs.u_slave.aw_address);
      if (original_axil_regs.u_slave.ar_held)
        read_address: assert (original_axil_regs.u_slave.ar_address == mutant_axil_regs.u_slave.ar_address);
      if (original_axil_regs.u_slave.w_held || (original_axil_regs.u_slave.request && original_axil_regs.u_slave.request_write))
        write_data: assert ({original_axil_regs.u_slave.request_data, original_axil_regs.u_slave.request_strobe}
                            == {mutant_axil_regs.u_slave.request_data, mutant_axil_regs.u_slave.request_strobe});
      if (original_axil_regs.u_slave.request)
        request_fields: assert ({original_axil_regs.u_slave.request_write, original_axil_regs.u_slave.request_address}
                                == {mutant_axil_regs.u_slave.request_write, mutant_axil_regs.u_slave.request_address});
      if (original_axil_regs.u_slave.request && original_axil_regs.u_registers.acknowledge && !original_axil_regs.u_slave.request_write)
        answer: assert (original_axil_regs.u_registers.answer_data == mutant_axil_regs.u_registers.answer_data);
    end
  end

  // ports
  always_comb begin
    if (settled)
      same_ports: assert (original_ports == mutant_ports);
  end

endmodule
