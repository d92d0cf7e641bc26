module round_robin_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  // bits above the last grant take priority
  logic [WIDTH-1:0] mask;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;
  logic [WIDTH-1:0] lower;
  logic [WIDTH-1:0] mask_next;
  logic             mask_load;
  logic             mask_clk;

  assign masked     = request & mask;
  assign candidates = (|masked) ? masked : request;

  // lowest candidate wins
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      lower[i] = seen;
      seen = seen | candidates[i];
    end
  end

  assign grant = enable ? (candidates & ~lower) : '0;

  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      mask_next[i] = passed;
      passed = passed | grant[i];
    end
  end

  // the mask moves only with a grant; the gate opens in reset too, so that
  // the reset takes
  assign mask_load = (|grant) || !rst_n;

  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_load),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n)
      mask <= '0;
    else
      mask <= mask_next;
  end

endmodule
