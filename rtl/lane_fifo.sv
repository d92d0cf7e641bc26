module lane_fifo #(
  parameter int WIDTH = 90,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_word,
  input  logic             pop,
  output logic [WIDTH-1:0] head_word,
  output logic [7:0]       head_bank,
  output logic             credit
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

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]         entry [DEPTH];
  logic [DEPTH-1:0]         entry_clk;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] second_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [7:0]               push_bank;
  logic [7:0]               second_bank;
  logic [7:0]               bank_if_pop;
  logic [7:0]               bank_if_held;

  // storage, one clock gate per entry
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_WIDTH'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      stored <= push_word;
    end

    assign entry[k] = stored;
  end

  assign head_word = entry[read_pointer];

  // the head's bank request is registered, computed from the entry behind
  // the head, so that the arbiters start from flip-flops
  assign second_pointer = read_pointer + 1'b1;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      push_bank[b]   = push && (push_word[2:0] == 3'(b));
      second_bank[b] = (entry[second_pointer][2:0] == 3'(b));
    end
  end

  assign bank_if_pop  = (count > COUNT_WIDTH'(1)) ? second_bank : push_bank;
  assign bank_if_held = (count != '0) ? head_bank : push_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      head_bank     <= 8'd0;
      credit        <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (!push && pop)
        count <= count - 1'b1;
      head_bank <= pop ? bank_if_pop : bank_if_held;
      credit    <= pop;
    end
  end

  // checks
  no_overflow: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !push || (count < COUNT_WIDTH'(DEPTH)) || pop);
  no_underflow: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !pop || (count != '0));
  head_request: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) (count == '0) ? (head_bank == 8'd0) : (head_bank == (8'd1 << head_word[2:0])));

endmodule
