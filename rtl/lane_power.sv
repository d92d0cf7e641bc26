module lane_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [19:0] exponent,
  output logic        power_valid,
  output logic [23:0] power,
  input  logic        power_take
);

  // Gate-level runs start from any state, so the checks wait for a reset
  // sampled low at two edges in a row, which a random start of the reset
  // pipeline, two registers deep, cannot give.
  // verilator lint_off PROCASSINIT
  logic [1:0] reset_seen = 2'b00;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end else if (!reset_seen[1]) begin
      reset_seen <= 2'b00;
    end
  end

  import deseg_pkg::*;

  localparam logic [23:0][23:0] SQUARE = gf_square_matrix();

  logic        pending;
  logic [19:0] pending_exponent;
  logic        pending_clk;
  logic        running;
  logic [4:0]  remaining;
  logic [19:0] bits;
  logic        load;
  logic        step_clk;
  logic [23:0] squared;

  // exponent of the next block
  // a block that starts while the previous power is still open waits here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end else if (load) begin
      pending <= 1'b0;
    end
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_exponent <= exponent;
  end

  // square and multiply, most significant exponent bit first
  assign load = pending && !running && !power_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      power_valid <= 1'b0;
      remaining   <= 5'd0;
    end else if (load) begin
      running   <= 1'b1;
      remaining <= 5'd19;
    end else if (running) begin
      remaining <= remaining - 5'd1;
      if (remaining == 5'd0) begin
        running     <= 1'b0;
        power_valid <= 1'b1;
      end
    end else if (power_take) begin
      power_valid <= 1'b0;
    end
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (load || running),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  assign squared = gf_apply(SQUARE, power);

  always_ff @(posedge step_clk) begin
    if (load) begin
      bits  <= pending_exponent;
      power <= 24'd1;
    end else begin
      bits  <= {bits[18:0], 1'b0};
      power <= bits[19] ? gf_times_x(squared) : squared;
    end
  end

  // checks
  exponent_kept: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !(start && pending && !load));

endmodule
