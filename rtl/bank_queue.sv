module bank_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bw_valid,
  input  logic [9:0]  bw_row,
  input  logic [63:0] bw_data,
  input  logic [1:0]  bw_kind,
  input  logic [5:0]  bw_split,
  input  logic [3:0]  bw_slot,
  output logic        bw_credit,
  output logic        q_valid,
  output logic [9:0]  q_row,
  output logic [63:0] q_data,
  output logic [1:0]  q_kind,
  output logic [5:0]  q_split,
  output logic [3:0]  q_slot,
  input  logic        q_pop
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

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [9:0]  entry_row   [DEPTH];
  logic [63:0] entry_data  [DEPTH];
  logic [1:0]  entry_kind  [DEPTH];
  logic [5:0]  entry_split [DEPTH];
  logic [3:0]  entry_slot  [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]   count;

  logic empty;
  logic push;
  logic pop_stored;

  assign empty = (count == '0);

  // bypass while empty
  assign q_valid = !empty || bw_valid;
  assign q_row   = empty ? bw_row   : entry_row[read_pointer];
  assign q_data  = empty ? bw_data  : entry_data[read_pointer];
  assign q_kind  = empty ? bw_kind  : entry_kind[read_pointer];
  assign q_split = empty ? bw_split : entry_split[read_pointer];
  assign q_slot  = empty ? bw_slot  : entry_slot[read_pointer];

  assign push       = bw_valid && !(empty && q_pop);
  assign pop_stored = q_pop && !empty;

  // storage, one clock gate per entry
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [9:0]  row;
    logic [63:0] data;
    logic [1:0]  kind;
    logic [5:0]  split;
    logic [3:0]  slot;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_WIDTH'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      row   <= bw_row;
      data  <= bw_data;
      kind  <= bw_kind;
      split <= bw_split;
      slot  <= bw_slot;
    end

    assign entry_row[k]   = row;
    assign entry_data[k]  = data;
    assign entry_kind[k]  = kind;
    assign entry_split[k] = split;
    assign entry_slot[k]  = slot;
  end

  // pointers and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      bw_credit     <= 1'b0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (pop_stored)
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      if (push && !pop_stored)
        count <= count + 1'b1;
      else if (!push && pop_stored)
        count <= count - 1'b1;
      bw_credit <= q_pop;
    end
  end

  // checks
  overflow: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !bw_valid || (count < COUNT_WIDTH'(DEPTH)));
  underflow: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !q_pop || q_valid);

endmodule
