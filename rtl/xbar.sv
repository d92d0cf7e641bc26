module xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // lane words
  input  logic [7:0]   lw_valid,
  input  logic [103:0] lw_addr,
  input  logic [511:0] lw_data,
  input  logic [15:0]  lw_kind,
  input  logic [47:0]  lw_split,
  input  logic [31:0]  lw_slot,
  input  logic [7:0]   lw_last,
  output logic [7:0]   lw_credit,
  // bank words
  output logic [7:0]   bw_valid,
  output logic [79:0]  bw_row,
  output logic [511:0] bw_data,
  output logic [15:0]  bw_kind,
  output logic [47:0]  bw_split,
  output logic [31:0]  bw_slot,
  input  logic [7:0]   bw_credit,
  // flush from the tracker
  input  logic         flush_valid,
  input  logic [3:0]   flush_slot,
  // last word of a code block granted, per lane
  output logic [7:0]   last_grant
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

  localparam int WORD_WIDTH = 90;
  localparam int BANK_CREDITS = 4;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  // lane fifo heads
  logic [WORD_WIDTH-1:0] head_word [8];
  logic [7:0]            head_bank [8];
  logic [7:0]            head_last;
  logic [7:0]            lane_pop;

  // arbitration, grant[bank][requester], requester 8 is the flush
  logic [8:0]  request [8];
  logic [8:0]  grant   [8];
  logic [7:0]  bank_grant;
  logic [7:0]  credit_ok;
  logic [7:0]  credit_in;
  logic [7:0]  flush_pending;
  logic [3:0]  flush_slot_held;

  // lane fifos, written straight from the lane's output register
  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic [WORD_WIDTH-1:0] word_in;

    assign word_in = {lw_last[l], lw_slot[4*l+3:4*l], lw_split[6*l+5:6*l], lw_kind[2*l+1:2*l], lw_data[64*l+63:64*l], lw_addr[13*l+12:13*l]};

    lane_fifo #(
      .WIDTH (WORD_WIDTH),
      .DEPTH (8)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (lw_valid[l]),
      .push_word (word_in),
      .pop       (lane_pop[l]),
      .head_word (head_word[l]),
      .head_bank (head_bank[l]),
      .credit    (lw_credit[l])
    );

    assign head_last[l] = head_word[l][89];

    // a lane's head can be granted only by its own bank
    always_comb begin
      lane_pop[l] = 1'b0;
      for (int b = 0; b < 8; b++)
        lane_pop[l] = lane_pop[l] | grant[b][l];
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        last_grant[l] <= 1'b0;
      else
        last_grant[l] <= lane_pop[l] && head_last[l];
    end
  end

  // flush requests, one per bank
  always_ff @(posedge clk) begin
    if (!rst_n)
      flush_pending <= 8'd0;
    else
      for (int b = 0; b < 8; b++)
        flush_pending[b] <= flush_valid || (flush_pending[b] && !grant[b][8]);
  end

  always_ff @(posedge clk) begin
    if (flush_valid)
      flush_slot_held <= flush_slot;
  end

  // per-bank arbitration and output register
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [2:0]            credits;
    logic [WORD_WIDTH-1:0] selected;
    logic                  output_clk;

    always_comb begin
      for (int l = 0; l < 8; l++)
        request[b][l] = head_bank[l][b];
      request[b][8] = flush_pending[b];
    end

    round_robin_arbiter #(
      .WIDTH (9)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (credit_ok[b]),
      .request (request[b]),
      .grant   (grant[b])
    );

    assign bank_grant[b] = |grant[b];

    // and-or multiplexer on the one-hot grant
    always_comb begin
      selected = '0;
      for (int l = 0; l < 8; l++)
        selected = selected | (head_word[l] & {WORD_WIDTH{grant[b][l]}});
    end

    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (bank_grant[b]),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    logic [9:0]  out_row;
    logic [63:0] out_data;
    logic [1:0]  out_kind;
    logic [5:0]  out_split;
    logic [3:0]  out_slot;

    // a flush grant selects no lane, so its word is zero but for kind and slot
    always_ff @(posedge output_clk) begin
      out_row   <= selected[12:3];
      out_data  <= selected[76:13];
      out_kind  <= selected[78:77] | (KIND_FLUSH & {2{grant[b][8]}});
      out_split <= selected[84:79];
      out_slot  <= selected[88:85] | (flush_slot_held & {4{grant[b][8]}});
    end

    assign bw_row[10*b+9:10*b]   = out_row;
    assign bw_data[64*b+63:64*b] = out_data;
    assign bw_kind[2*b+1:2*b]    = out_kind;
    assign bw_split[6*b+5:6*b]   = out_split;
    assign bw_slot[4*b+3:4*b]    = out_slot;

    always_ff @(posedge clk) begin
      if (!rst_n)
        bw_valid[b] <= 1'b0;
      else
        bw_valid[b] <= bank_grant[b];
    end

    // bank queue credits; the returned pulse lands in a register first
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_in[b] <= 1'b0;
        credits      <= 3'(BANK_CREDITS);
        credit_ok[b] <= 1'b1;
      end else begin
        credit_in[b] <= bw_credit[b];
        credits      <= credits + 3'(credit_in[b]) - 3'(bank_grant[b]);
        credit_ok[b] <= bank_grant[b] ? ((credits + 3'(credit_in[b])) >= 3'd2) : ((credits + 3'(credit_in[b])) >= 3'd1);
      end
    end

    credit_bound: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) credits <= 3'(BANK_CREDITS));
    grant_with_credit: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !bank_grant[b] || (credits != 3'd0));
  end

endmodule
