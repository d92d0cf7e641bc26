module sram_1rw (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic gated_clk;

  // The macro's model charges a full access on every clock edge, enabled or
  // not, so its clock is gated. The gate must pass every edge with the
  // enable high, and it may pass more.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // checks
  access_clocked: assert property (@(posedge clk) (enable !== 1'b1) || (clock_enable === 1'b1) || (scan_en === 1'b1));

endmodule
