module bank_merge #(
  parameter int DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [9:0]            op_row,
  input  logic                  op_tail,
  input  logic                  op_flush,
  input  logic [3:0]            op_slot,
  input  logic [63:0]           op_data,
  input  logic [5:0]            op_split,
  output logic                  hit,
  output logic                  found,
  output logic                  full,
  output logic [63:0]           select_data,
  output logic [9:0]            select_row,
  output logic [5:0]            select_split,
  output logic                  select_tail,
  input  logic                  store,
  input  logic                  free,
  output logic [DEPTH-1:0]      entry_valid,
  output logic [DEPTH-1:0][3:0] entry_slot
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

  logic [9:0]  entry_row   [DEPTH];
  logic [63:0] entry_data  [DEPTH];
  logic [5:0]  entry_split [DEPTH];
  logic        entry_tail  [DEPTH];

  logic [DEPTH-1:0] row_match;
  logic [DEPTH-1:0] slot_match;
  logic [DEPTH-1:0] slot_first;
  logic [DEPTH-1:0] free_first;
  logic [DEPTH-1:0] select;
  logic [DEPTH-1:0] store_enable;
  logic [DEPTH-1:0] entry_clk;

  // searches
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      row_match[i]  = entry_valid[i] && (entry_row[i] == op_row) && (entry_tail[i] != op_tail);
      slot_match[i] = entry_valid[i] && (entry_slot[i] == op_slot);
    end
  end

  assign slot_first = slot_match & (~slot_match + 1'b1);
  assign free_first = ~entry_valid & (entry_valid + 1'b1);

  assign hit   = |row_match;
  assign found = |slot_match;
  assign full  = &entry_valid;

  // a half that matches two entries of a repeated block merges and frees both
  assign select = op_flush ? slot_first : row_match;

  // row, split and side are read only by a flush, so they skip the row search
  always_comb begin
    select_data  = '0;
    select_row   = '0;
    select_split = '0;
    select_tail  = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      select_data  = select_data  | (entry_data[i]  & {64{select[i]}});
      select_row   = select_row   | (entry_row[i]   & {10{slot_first[i]}});
      select_split = select_split | (entry_split[i] & {6{slot_first[i]}});
      select_tail  = select_tail  | (entry_tail[i]  & slot_first[i]);
    end
  end

  // entry valid bits
  assign store_enable = free_first & {DEPTH{store}};

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else
      entry_valid <= (entry_valid & ~(select & {DEPTH{free}})) | store_enable;
  end

  // entry fields
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (store_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [9:0]  row;
    logic [63:0] data;
    logic [5:0]  split;
    logic        tail;
    logic [3:0]  slot;

    always_ff @(posedge entry_clk[i]) begin
      row   <= op_row;
      data  <= op_data;
      split <= op_split;
      tail  <= op_tail;
      slot  <= op_slot;
    end

    assign entry_row[i]   = row;
    assign entry_data[i]  = data;
    assign entry_split[i] = split;
    assign entry_tail[i]  = tail;
    assign entry_slot[i]  = slot;
  end

  // checks
  store_needs_room: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !(store && full));
  store_or_free: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !(store && free));
  free_selects: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !free || (select != '0));

endmodule
