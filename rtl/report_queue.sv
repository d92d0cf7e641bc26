module report_queue #(
  parameter int WIDTH = 63,
  parameter int WORDS_BIT = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_report,
  input  logic             pop,
  output logic [WIDTH-1:0] head_report,
  output logic             head_valid,
  output logic             head_words,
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

  logic [WIDTH-1:0] entry [2];
  logic [1:0]       entry_clk;
  logic             read_pointer;
  logic             write_pointer;
  logic [1:0]       count;

  // storage, one clock gate per entry
  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      stored <= push_report;
    end

    assign entry[k] = stored;
  end

  assign head_report = entry[read_pointer];

  // the head's flags are registered for the arbiter, looked up from the
  // entry behind the head or from the incoming report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
      count         <= 2'd0;
      head_valid    <= 1'b0;
      head_words    <= 1'b0;
      credit        <= 1'b0;
    end else begin
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
      count      <= count + 2'(push) - 2'(pop);
      head_valid <= (count + 2'(push) - 2'(pop)) != 2'd0;
      if (pop)
        head_words <= (count == 2'd2) ? entry[!read_pointer][WORDS_BIT] : push_report[WORDS_BIT];
      else if (count == 2'd0)
        head_words <= push_report[WORDS_BIT];
      credit <= pop;
    end
  end

  // checks
  no_overflow: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !push || pop || (count != 2'd2));
  no_underflow: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !pop || head_valid);
  head_flags: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) (head_valid == (count != 2'd0)) && (!head_valid || (head_words == head_report[WORDS_BIT])));

endmodule
