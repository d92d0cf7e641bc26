module crc_combine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // accumulator clear when a slot takes a new transport block
  input  logic        clear_valid,
  input  logic [3:0]  clear_slot,
  // one product per cycle
  input  logic        in_valid,
  input  logic [3:0]  in_slot,
  input  logic        in_last,
  input  logic [23:0] in_residue,
  input  logic [23:0] in_power,
  // the slot's last product is in
  output logic        done_valid,
  output logic [3:0]  done_slot,
  output logic        done_zero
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

  logic        first_valid;
  logic [3:0]  first_slot;
  logic        first_last;
  logic        second_valid;
  logic [3:0]  second_slot;
  logic        second_last;
  logic [23:0] product;
  logic [23:0] accumulator [16];
  logic [23:0] sum;

  // product pipeline, two stages
  gf_multiplier u_multiplier (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_first   (in_valid),
    .load_second  (first_valid),
    .multiplicand (in_residue),
    .multiplier   (in_power),
    .product      (product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= in_valid;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_slot  <= in_slot;
    first_last  <= in_last;
    second_slot <= first_slot;
    second_last <= first_last;
  end

  // accumulate into the slot
  assign sum = accumulator[second_slot] ^ product;

  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic load;
    logic slot_clk;

    assign load = (clear_valid && (clear_slot == 4'(s))) || (second_valid && (second_slot == 4'(s)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [23:0] stored;

    always_ff @(posedge slot_clk) begin
      if (clear_valid && (clear_slot == 4'(s)))
        stored <= 24'd0;
      else
        stored <= sum;
    end

    assign accumulator[s] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      done_valid <= 1'b0;
    else
      done_valid <= second_valid && second_last;
  end

  always_ff @(posedge clk) begin
    done_slot <= second_slot;
    done_zero <= (sum == 24'd0);
  end

  // a slot is cleared only while no product of it is in flight
  clear_apart: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1)
    !clear_valid || !((in_valid && (in_slot == clear_slot)) || (first_valid && (first_slot == clear_slot)) || (second_valid && (second_slot == clear_slot))));

endmodule
