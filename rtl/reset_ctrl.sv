module reset_ctrl (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  output logic core_rst_n,
  output logic partition_rst_n,
  output logic register_rst_n,
  output logic core_run,
  output logic axi_core_reset,
  output logic axi_slave_rst_n,
  output logic axi_run
);

  localparam int STRETCH = 16;

  logic       sampled_n;
  logic [4:0] stretch_count;
  logic       late_n;
  logic       core_settled;
  logic       axi_sampled_n;
  logic       axi_reset_n;

  // core reset: sample, stretch, pipeline
  // the port register is the only load of rst_n, so no path runs from the
  // port into either clock domain
  always_ff @(posedge clk) begin
    sampled_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!sampled_n)
      stretch_count <= 5'd0;
    else if (stretch_count != 5'(STRETCH))
      stretch_count <= stretch_count + 5'd1;
  end

  always_ff @(posedge clk) begin
    core_rst_n      <= sampled_n && (stretch_count == 5'(STRETCH));
    partition_rst_n <= sampled_n && core_rst_n;
    late_n          <= partition_rst_n;
  end

  // the copy that matches the partitions' own reset register
  assign core_settled = sampled_n && core_rst_n && partition_rst_n && late_n;

  // ports drop their handshakes at the edge after the one that samples rst_n low
  assign core_run = core_settled;

  // The register block is reset with the partitions, a cycle after the rest
  // of the top, because the AXI slave's readies fall only at the first
  // axi_clk edge after the sampling edge.
  assign register_rst_n = late_n;

  // axi side: its own reset in two stages, and a view of the core reset
  always_ff @(posedge axi_clk) begin
    axi_sampled_n  <= axi_rst_n;
    axi_reset_n    <= axi_sampled_n;
    axi_core_reset <= !core_settled;
  end

  // The slave is reset from the port register, at the edge after the one
  // that samples axi_rst_n low, and keeps a transfer taken at that edge,
  // because its readies are still high there. They rise an edge after the
  // slave leaves reset.
  assign axi_slave_rst_n = axi_sampled_n;
  assign axi_run         = axi_sampled_n && axi_reset_n;

endmodule
