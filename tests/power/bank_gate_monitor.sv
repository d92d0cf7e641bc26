module bank_gate_monitor #(
  parameter int DEPTH = 20
) (
  input logic             clk,
  input logic             rst_n,
  input logic             go,
  input logic             is_half,
  input logic             hit,
  input logic             store,
  input logic             full,
  input logic             rmw_start,
  input logic             rmw_valid,
  input logic [9:0]       in_row,
  input logic             in_tail,
  input logic [9:0]       op_row,
  input logic [9:0]       rmw_row,
  input logic [DEPTH-1:0] entry_valid,
  input logic [3:0]       read_grant,
  input logic [3:0]       sram_enable,
  input logic [3:0]       sram_clock_enable
);

  // previous cycle
  logic       stored_before;
  logic [9:0] stored_row;
  logic       stored_tail;
  logic       full_before;
  logic [3:0] grant_before;
  logic       rmw_write_before;
  logic [1:0] rmw_sram_before;

  always_ff @(posedge clk) begin
    stored_before    <= rst_n && store;
    stored_row       <= in_row;
    stored_tail      <= in_tail;
    full_before      <= full;
    grant_before     <= rst_n ? read_grant : 4'b0000;
    rmw_write_before <= rst_n && rmw_valid;
    rmw_sram_before  <= rmw_row[1:0];
  end

  // counts
  int hit_after_store = 0;
  int rmw_after_full = 0;
  int read_before_rmw = 0;
  int read_after_rmw = 0;
  int over_enable = 0;
  int halves = 0;
  int hits = 0;
  int stores = 0;
  int rmw_starts = 0;
  int reads = 0;
  int peak_fill = 0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (go && is_half) halves <= halves + 1;
      if (go && is_half && hit) hits <= hits + 1;
      if (store) stores <= stores + 1;
      if (rmw_start) rmw_starts <= rmw_starts + 1;
      reads <= reads + $countones(read_grant);
      if ($countones(entry_valid) > peak_fill) peak_fill <= $countones(entry_valid);

      if (go && is_half && hit && stored_before && (stored_row == in_row) && (stored_tail != in_tail))
        hit_after_store <= hit_after_store + 1;
      if (rmw_start && full && !full_before)
        rmw_after_full <= rmw_after_full + 1;
      if (rmw_start && grant_before[op_row[1:0]])
        read_before_rmw <= read_before_rmw + 1;
      if (rmw_write_before && read_grant[rmw_sram_before])
        read_after_rmw <= read_after_rmw + 1;
      over_enable <= over_enable + $countones(sram_clock_enable & ~sram_enable);
    end
  end

  final
    $display("GATE MONITOR %m hit_after_store %0d rmw_after_full %0d read_before_rmw %0d read_after_rmw %0d over_enable %0d halves %0d hits %0d stores %0d rmw_starts %0d reads %0d peak_fill %0d",
      hit_after_store, rmw_after_full, read_before_rmw, read_after_rmw, over_enable, halves, hits, stores, rmw_starts, reads, peak_fill);

endmodule

bind bank_ctrl bank_gate_monitor #(
  .DEPTH (MERGE_DEPTH)
) u_gate_monitor (
  .clk               (clk),
  .rst_n             (rst_n),
  .go                (go),
  .is_half           (is_half),
  .hit               (hit),
  .store             (store),
  .full              (full),
  .rmw_start         (rmw_start),
  .rmw_valid         (rmw_valid),
  .in_row            (in_row),
  .in_tail           (in_kind[1]),
  .op_row            (op_row),
  .rmw_row           (rmw_row),
  .entry_valid       (entry_valid),
  .read_grant        (read_grant),
  .sram_enable       (sram_enable),
  .sram_clock_enable (sram_clock_enable)
);
