module lane_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // word from the realigner
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [12:0] word_address,
  input  logic [1:0]  word_kind,
  input  logic [5:0]  word_split,
  input  logic [3:0]  word_slot,
  input  logic        word_last,
  // word credits, reserved when the strip stage issues a word
  input  logic        word_issue,
  output logic        word_credit,
  // report slots, taken when the strip stage opens a block
  input  logic        report_open,
  output logic        report_room,
  // finished block and its power
  input  logic        finish_valid,
  output logic        finish_take,
  input  logic [3:0]  finish_slot,
  input  logic [5:0]  finish_index,
  input  logic        finish_words,
  input  logic        finish_discard,
  input  logic        finish_index_error,
  input  logic        finish_length_error,
  input  logic        finish_single,
  input  logic        finish_cb_ok,
  input  logic [23:0] finish_residue,
  input  logic        power_valid,
  input  logic [23:0] power,
  output logic        power_take,
  // crossbar
  output logic        lw_valid,
  output logic [12:0] lw_addr,
  output logic [63:0] lw_data,
  output logic [1:0]  lw_kind,
  output logic [5:0]  lw_split,
  output logic [3:0]  lw_slot,
  output logic        lw_last,
  input  logic        lw_credit,
  // reports
  output logic        rep_valid,
  output logic [3:0]  rep_slot,
  output logic [5:0]  rep_index,
  output logic        rep_words,
  output logic        rep_discard,
  output logic        rep_index_error,
  output logic        rep_length_error,
  output logic        rep_cb_ok,
  output logic [23:0] rep_residue,
  output logic [23:0] rep_power,
  input  logic        rep_credit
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

  logic       word_returned;
  logic [3:0] word_credits;
  logic       report_returned;
  logic [1:0] report_credits;
  logic [1:0] open_reports;
  logic       held;
  logic       power_ready;
  logic       need_power;
  logic       load;
  logic       send;
  logic       report_clk;
  logic       power_clk;

  // word register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lw_valid <= 1'b0;
      lw_kind  <= 2'd0;
      lw_last  <= 1'b0;
    end else begin
      lw_valid <= word_valid;
      lw_kind  <= word_kind;
      lw_last  <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    lw_addr  <= word_address;
    lw_data  <= word_data;
    lw_split <= word_split;
    lw_slot  <= word_slot;
  end

  // crossbar credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_returned <= 1'b0;
      word_credits  <= 4'd8;
    end else begin
      word_returned <= lw_credit;
      word_credits  <= word_credits - {3'd0, word_issue} + {3'd0, word_returned};
    end
  end

  assign word_credit = (word_credits != 4'd0);

  // report register
  assign need_power  = finish_words && !finish_single;
  assign load        = finish_valid && !held;
  assign finish_take = load;
  assign power_take  = power_valid && ((load && need_power) || (held && !power_ready));
  assign send        = held && power_ready && (report_credits != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held        <= 1'b0;
      power_ready <= 1'b0;
      rep_valid   <= 1'b0;
    end else begin
      rep_valid <= send;
      if (load) begin
        held        <= 1'b1;
        power_ready <= !need_power || power_valid;
      end else begin
        if (send) begin
          held <= 1'b0;
        end
        if (power_take) begin
          power_ready <= 1'b1;
        end
      end
    end
  end

  clock_gate u_report_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (!rst_n) begin
      rep_words        <= 1'b0;
      rep_discard      <= 1'b0;
      rep_index_error  <= 1'b0;
      rep_length_error <= 1'b0;
      rep_cb_ok        <= 1'b0;
    end else begin
      rep_words        <= finish_words;
      rep_discard      <= finish_discard;
      rep_index_error  <= finish_index_error;
      rep_length_error <= finish_length_error;
      rep_cb_ok        <= finish_cb_ok;
    end
  end

  always_ff @(posedge report_clk) begin
    rep_slot    <= finish_slot;
    rep_index   <= finish_index;
    rep_residue <= finish_residue;
  end

  // power is 1 for a single-block TB and for a dropped block
  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (load || power_take),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk) begin
    rep_power <= (load && !need_power) ? 24'd1 : power;
  end

  // report credits and open blocks
  // at most two blocks with a report are open, so the finish and power stages never hold two
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_returned <= 1'b0;
      report_credits  <= 2'd2;
      open_reports    <= 2'd0;
    end else begin
      report_returned <= rep_credit;
      report_credits  <= report_credits - {1'b0, send} + {1'b0, report_returned};
      open_reports    <= open_reports + {1'b0, report_open} - {1'b0, send};
    end
  end

  assign report_room = !open_reports[1];

  // checks
  word_credit_held: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !(word_issue && (word_credits == 4'd0)));
  report_room_held: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !(report_open && open_reports[1]));
  word_credits_bounded: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) word_credits <= 4'd8);

endmodule
