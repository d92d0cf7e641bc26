module axil_slave (
  input  logic        axi_clk,
  input  logic        axi_reset_n,
  input  logic        axi_run,
  input  logic        core_reset,
  input  logic        core_run,
  input  logic        scan_en,
  // axi4-lite
  // address bits 1 and 0 are ignored, and only CTRL bits 7 to 0 can be written
  /* verilator lint_off UNUSEDSIGNAL */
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
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  // request to the register block on clk
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [7:0]  request_data,
  output logic        request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] answer_data
);

  // Gate-level runs start from any state, so the checks wait for a reset
  // sampled low at two edges in a row, which a random start of the reset
  // pipeline, two registers deep, cannot give.
  // verilator lint_off PROCASSINIT
  logic [1:0] reset_seen = 2'b00;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end else if (!reset_seen[1]) begin
      reset_seen <= 2'b00;
    end
  end

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  logic       aw_held;
  logic [9:0] aw_address;
  logic       w_held;
  logic       ar_held;
  logic [9:0] ar_address;
  logic       write_failed;
  logic       read_failed;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic idle;
  logic answer_request;
  logic fail_request;
  logic read_go;
  logic write_go;
  logic read_fail;
  logic write_fail;
  logic read_done;
  logic write_done;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic request_load;
  logic read_answer_load;
  logic aw_clk;
  logic ar_clk;
  logic w_clk;
  logic request_clk;
  logic read_answer_clk;

  // the core counts as down from the clk edge after the one that samples
  // rst_n low, ahead of the axi_clk view, so that no answer leaves as OKAY
  // once the core's reset has started
  logic core_down;

  assign core_down = core_reset || !core_run;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take  = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;

  // one transaction at a time, reads first when both wait
  assign idle           = !request && !s_axi_bvalid && !s_axi_rvalid;
  assign answer_request = request && acknowledge && !core_down;
  assign fail_request   = request && core_down;
  assign read_fail      = idle && ar_held && (read_failed || core_down);
  assign read_go        = idle && ar_held && !read_failed && !core_down;
  assign write_fail     = idle && !ar_held && aw_held && w_held && (write_failed || core_down);
  assign write_go       = idle && !ar_held && aw_held && w_held && !write_failed && !core_down;

  assign read_done  = read_fail || ((answer_request || fail_request) && !request_write);
  assign write_done = write_fail || ((answer_request || fail_request) && request_write);

  assign aw_held_next = aw_take || (aw_held && !write_done);
  assign w_held_next  = w_take || (w_held && !write_done);
  assign ar_held_next = ar_take || (ar_held && !read_done);

  // held address and data, each group behind a gate of its own on axi_clk
  assign request_load = read_go || write_go;

  clock_gate u_aw_gate (
    .clk         (axi_clk),
    .enable      (aw_take),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  clock_gate u_ar_gate (
    .clk         (axi_clk),
    .enable      (ar_take),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  clock_gate u_w_gate (
    .clk         (axi_clk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  clock_gate u_request_gate (
    .clk         (axi_clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_address <= s_axi_awaddr[11:2];
  end

  always_ff @(posedge ar_clk) begin
    ar_address <= s_axi_araddr[11:2];
  end

  always_ff @(posedge w_clk) begin
    request_data   <= s_axi_wdata[7:0];
    request_strobe <= s_axi_wstrb[0];
  end

  always_ff @(posedge request_clk) begin
    request_write   <= write_go;
    request_address <= write_go ? aw_address : ar_address;
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      // a transfer at the reset's first edge, with the readies still high, starts a new transaction
      aw_held       <= aw_take;
      w_held        <= w_take;
      ar_held       <= ar_take;
      write_failed  <= 1'b0;
      read_failed   <= 1'b0;
      request       <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
      s_axi_rvalid  <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held  <= w_held_next;
      ar_held <= ar_held_next;

      // a core reset spoils every transaction already accepted
      write_failed <= !write_done && (write_failed || (core_down && (aw_held || w_held)));
      read_failed  <= !read_done && (read_failed || (core_down && ar_held));

      if (read_go || write_go)
        request <= 1'b1;
      else if (answer_request || fail_request)
        request <= 1'b0;

      // readies follow the core reset from the clk edge after the one that samples it
      s_axi_awready <= axi_run && core_run && !core_reset && !aw_held_next;
      s_axi_wready  <= axi_run && core_run && !core_reset && !w_held_next;
      s_axi_arready <= axi_run && core_run && !core_reset && !ar_held_next;

      s_axi_bvalid <= write_done || (s_axi_bvalid && !s_axi_bready);
      s_axi_rvalid <= read_done || (s_axi_rvalid && !s_axi_rready);

      if (write_done)
        s_axi_bresp <= (write_fail || fail_request) ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // the read answer changes only when a read is done; the gate opens in
  // reset too, so that the reset takes
  assign read_answer_load = read_done || !axi_reset_n;

  clock_gate u_read_answer_gate (
    .clk         (axi_clk),
    .enable      (read_answer_load),
    .test_enable (scan_en),
    .gated_clk   (read_answer_clk)
  );

  always_ff @(posedge read_answer_clk) begin
    if (!axi_reset_n) begin
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      s_axi_rresp <= (read_fail || fail_request) ? RESP_SLVERR : RESP_OKAY;
      s_axi_rdata <= (read_fail || fail_request) ? 32'd0 : answer_data;
    end
  end

  // The register block drops its acknowledge one clk cycle after the request falls, so an axi edge
  // never finds an old acknowledge with the request low, and a new request cannot take a stale answer.
  acknowledge_follows: assert property (@(posedge axi_clk) disable iff (!reset_seen[1] || axi_reset_n !== 1'b1) request || !acknowledge);

endmodule
