module proof_clock (
  output clk,
  output axi_clk,
  output first
);

  // free choice of which clk edge the axi_clk edge meets
  (* anyconst *) reg axi_phase;

  reg [1:0] phase = 2'd0;
  reg       start = 1'b1;

  always @($global_clock) begin
    phase <= phase + 2'd1;
    start <= 1'b0;
  end

  assign clk     = phase[0];
  assign axi_clk = phase[0] ^ phase[1] ^ axi_phase;
  assign first   = start;

endmodule
