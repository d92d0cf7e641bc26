module tb_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_run,
  // descriptor
  input  logic         desc_valid,
  output logic         desc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // descriptor bits 63 to 53 are reserved
  input  logic [63:0]  desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  // status
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [31:0]  sts_data,
  // parameter broadcast
  output logic         prm_valid,
  output logic [1:0]   prm_op,
  output logic [3:0]   prm_slot,
  output logic [12:0]  prm_base,
  output logic [6:0]   prm_count,
  output logic [13:0]  prm_payload,
  output logic [13:0]  prm_size,
  output logic         prm_crc16,
  output logic [19:0]  prm_length,
  // code block reports, lane i in slice i
  input  logic [7:0]   rep_valid,
  input  logic [31:0]  rep_slot,
  input  logic [47:0]  rep_index,
  input  logic [7:0]   rep_words,
  input  logic [7:0]   rep_discard,
  input  logic [7:0]   rep_index_error,
  input  logic [7:0]   rep_length_error,
  input  logic [7:0]   rep_cb_ok,
  input  logic [191:0] rep_residue,
  input  logic [191:0] rep_power,
  output logic [7:0]   rep_credit,
  // lane words as they reach the crossbar, and last words granted at the banks
  input  logic [7:0]   lw_valid,
  input  logic [31:0]  lw_slot,
  input  logic [7:0]   lw_last,
  input  logic [7:0]   last_grant,
  // flush and its acknowledges
  output logic         flush_valid,
  output logic [3:0]   flush_slot,
  input  logic [7:0]   fack_valid,
  input  logic [31:0]  fack_slot,
  // crc combiner
  output logic         comb_clear_valid,
  output logic [3:0]   comb_clear_slot,
  output logic         comb_valid,
  output logic [3:0]   comb_slot,
  output logic         comb_last,
  output logic [23:0]  comb_residue,
  output logic [23:0]  comb_power,
  input  logic         done_valid,
  input  logic [3:0]   done_slot,
  input  logic         done_zero,
  // read-out
  output logic         start_valid,
  input  logic         start_ready,
  output logic [3:0]   start_slot,
  output logic [12:0]  start_base,
  output logic [19:0]  start_length,
  output logic         start_crc16,
  input  logic         retire_valid,
  input  logic [3:0]   retire_slot,
  // register view and counter events
  output logic [15:0]  slots_busy,
  output logic         event_tb,
  output logic         event_tb_crc_fail,
  output logic         event_cb_crc_fail,
  output logic         event_reject,
  output logic         event_error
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

  localparam logic [1:0] OP_CLEAR   = 2'd0;
  localparam logic [1:0] OP_VALID   = 2'd1;
  localparam logic [1:0] OP_DISCARD = 2'd2;
  localparam logic [1:0] OP_CLOSE   = 2'd3;

  localparam logic [2:0] REASON_BUSY    = 3'd1;
  localparam logic [2:0] REASON_OVERLAP = 3'd2;
  localparam logic [2:0] REASON_WINDOW  = 3'd3;
  localparam logic [2:0] REASON_COUNT   = 3'd4;
  localparam logic [2:0] REASON_SIZE    = 3'd5;

  localparam logic [20:0] WINDOW_BITS = 21'd524288;

  // cycles from the clear broadcast until every lane copy has dropped the slot
  localparam int CLEAR_WAIT = 4;

  // cycles from the close broadcast until the first word of any block that
  // a lane started before it has reached the block records
  localparam int CLOSE_WAIT = 6;

  typedef enum logic [2:0] {
    INTAKE_IDLE,
    INTAKE_CHECK,
    INTAKE_MULTIPLY,
    INTAKE_OVERLAP,
    INTAKE_DECIDE
  } intake_state_t;

  typedef enum logic [1:0] {
    CLOSE_IDLE,
    CLOSE_BROADCAST,
    CLOSE_SETTLE,
    CLOSE_FENCE
  } close_state_t;

  typedef enum logic [1:0] {
    RETIRE_IDLE,
    RETIRE_BROADCAST,
    RETIRE_WAIT,
    RETIRE_PUSH
  } retire_state_t;

  // slot states
  logic [15:0] slot_tb;
  logic [15:0] slot_discard;
  logic [15:0] slot_ready;
  logic [15:0] slot_closed;
  logic [15:0] slot_fenced;
  logic [15:0] slot_clear;
  logic [15:0] slot_crc_ok;

  // slot table, written at intake
  logic [12:0] table_base    [16];
  logic [6:0]  table_count   [16];
  logic        table_crc16   [16];
  logic [19:0] table_length  [16];
  logic [2:0]  table_reason  [16];

  // code block accounting per slot
  logic [63:0] account_seen         [16];
  logic [6:0]  account_tally        [16];
  logic [6:0]  account_fails        [16];
  logic        account_index_error  [16];
  logic        account_length_error [16];

  // intake
  intake_state_t intake_state;
  logic [4:0]    intake_step;
  logic [3:0]    desc_slot;
  logic [6:0]    desc_count;
  logic [13:0]   desc_kprime;
  logic [13:0]   desc_size;
  logic [12:0]   desc_base;
  logic          desc_crc16;
  logic [13:0]   desc_payload;
  logic          check_busy;
  logic          check_count;
  logic          check_size;
  logic          check_window;
  logic          count_zero;
  logic          check_overlap;
  logic [15:0]   overlap_hits;
  logic [20:0]   multiply_sum;
  logic [10:0]   multiply_low;
  logic [9:0]    multiply_high;
  logic          multiply_carry;
  logic [11:0]   multiply_low_next;
  logic [20:0]   multiply_addend;
  logic [20:0]   multiply_operand;
  logic [6:0]    multiply_factor;
  logic          desc_take;
  logic          desc_clk;
  logic          multiply_load;
  logic          multiply_clk;
  logic          intake_idle_next;
  logic [2:0]    decide_reason;
  logic          decide_status;
  logic          decide_broadcast;
  logic          decide_done;
  logic          decide_accept;
  logic          table_load_any;
  logic [13:0]   length_limit_small;
  logic          size_bad;
  logic          scan_loaded;
  logic          scan_valid;
  logic          scan_entry_hit;
  logic [3:0]    scan_entry_slot;
  logic [12:0]   scan_entry_base;
  logic [19:0]   scan_entry_length;
  logic          scan_hit;
  logic [3:0]    scan_slot;
  logic [19:0]   scan_length;
  logic [12:0]   scan_forward;
  logic [12:0]   scan_backward;

  // status queue
  logic        status_push;
  logic [17:0] status_word;
  logic        status_pop;
  logic        status_valid;
  logic [17:0] status_head;
  logic [4:0]  status_count;
  logic [4:0]  status_count_next;
  logic        status_room;
  logic        status_enable;

  // retirement
  retire_state_t retire_state;
  logic [3:0]    retire_slot_held;
  logic [17:0]   retire_status;
  logic [2:0]    retire_timer;
  logic          retire_broadcast;
  logic          retire_push;
  logic [3:0]    clear_first;
  logic          retire_status_load;
  logic          retire_status_clk;

  // reports
  logic [62:0]   report_head [8];
  logic [7:0]    report_head_valid;
  logic [7:0]    report_head_words;
  logic [7:0]    report_eligible;
  logic [7:0]    report_grant;
  logic [62:0]   report_selected;
  logic          report_clk;
  logic          r1_valid;
  logic [3:0]    r1_slot;
  logic [5:0]    r1_index;
  logic          r1_words;
  logic          r1_discard;
  logic          r1_index_error;
  logic          r1_length_error;
  logic          r1_cb_ok;
  logic [23:0]   r1_residue;
  logic [23:0]   r1_power;
  logic          lookup_clk;
  logic          l_valid;
  logic [3:0]    l_slot;
  logic [5:0]    l_index;
  logic          l_words;
  logic          l_discard;
  logic          l_index_error;
  logic          l_length_error;
  logic          l_cb_ok;
  logic [23:0]   l_residue;
  logic [23:0]   l_power;
  logic          l_in_tb;
  logic          l_in_discard;
  logic          l_in_closed;
  logic          l_closed;
  logic [63:0]   l_seen_row;
  logic [6:0]    l_tally;
  logic [6:0]    l_count;
  logic          l_same_slot;
  logic          l_seen;
  logic [6:0]    l_tally_now;
  logic          l_counted;
  logic          l_discard_hit;
  logic          decision_clk;
  logic          d_valid;
  logic [3:0]    d_slot;
  logic [5:0]    d_index;
  logic          d_in_tb;
  logic          d_in_discard;
  logic [6:0]    d_tally;
  logic          d_final;
  logic          d_counted;
  logic          d_discard_hit;
  logic          d_fail_event;
  logic          d_index_event;
  logic          d_error_event;
  logic          d_length_event;
  logic [23:0]   d_residue;
  logic [23:0]   d_power;
  logic [63:0]   index_onehot;

  // close, then flush
  close_state_t close_state;
  logic [3:0]   close_slot;
  logic [2:0]   close_timer;
  logic         close_broadcast;
  logic         close_pass;
  logic [7:0]   lane_holds;
  logic [3:0]   fenced_first;
  logic        flush_busy;
  logic [7:0]  fack_landed_valid;
  logic [3:0]  fack_landed_slot [8];
  logic [7:0]  fack_mask;
  logic [3:0]  ready_first;
  logic        completion_push;
  logic        completion_valid;
  logic [3:0]  completion_head;
  logic [4:0]  unused_completion_count;
  logic        start_load;
  logic        start_clk;

  // broadcast register
  logic        prm_clk;
  logic        prm_load;

  // lowest set bit of a slot vector
  function automatic logic [3:0] lowest_slot(input logic [15:0] vector);
    logic [3:0] index;
    index = 4'd0;
    for (int s = 15; s >= 0; s--)
      if (vector[s])
        index = 4'(s);
    return index;
  endfunction

  assign slots_busy = slot_tb | slot_discard;

  // descriptor intake
  assign desc_take = desc_valid && desc_ready;

  clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_take),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_slot   <= desc_data[3:0];
    desc_count  <= desc_data[10:4];
    desc_kprime <= desc_data[24:11];
    desc_size   <= desc_data[38:25];
    desc_base   <= desc_data[51:39];
    desc_crc16  <= desc_data[52];
  end

  assign length_limit_small = desc_crc16 ? 14'd24 : 14'd32;

  assign size_bad = (desc_kprime > desc_size)
                 || (desc_size > 14'd8448)
                 || ((desc_count > 7'd1) && ((desc_kprime < 14'd88) || desc_crc16))
                 || ((desc_count == 7'd1) && ((desc_kprime < length_limit_small) || (desc_crc16 && (desc_kprime > 14'd3840))));

  assign desc_payload = (desc_count > 7'd1) ? (desc_kprime - 14'd24) : desc_kprime;

  // region check against one slot per cycle, wrapping modulo 8192; the
  // slot's entry is registered first and compared in the next cycle
  always_ff @(posedge clk) begin
    scan_entry_hit    <= slot_tb[intake_step[3:0]];
    scan_entry_slot   <= intake_step[3:0];
    scan_entry_base   <= table_base[intake_step[3:0]];
    scan_entry_length <= table_length[intake_step[3:0]];
    scan_hit          <= scan_entry_hit;
    scan_slot         <= scan_entry_slot;
    scan_forward      <= scan_entry_base - desc_base;
    scan_backward     <= desc_base - scan_entry_base;
    scan_length       <= scan_entry_length;
  end

  // a slot that retires while the scan runs no longer counts at the decision
  assign check_overlap = |(overlap_hits & slot_tb);

  always_comb begin
    if (check_busy)
      decide_reason = REASON_BUSY;
    else if (check_count)
      decide_reason = REASON_COUNT;
    else if (check_size)
      decide_reason = REASON_SIZE;
    else if (check_window)
      decide_reason = REASON_WINDOW;
    else if (check_overlap)
      decide_reason = REASON_OVERLAP;
    else
      decide_reason = 3'd0;
  end

  // a rejected slot with no code blocks to drop gets its status at once
  assign decide_status    = (intake_state == INTAKE_DECIDE) && (check_busy || count_zero);
  assign decide_broadcast = (intake_state == INTAKE_DECIDE) && !decide_status;
  assign decide_accept    = decide_broadcast && (decide_reason == 3'd0);
  assign decide_done      = decide_broadcast || (decide_status && status_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_state  <= INTAKE_IDLE;
      intake_step   <= 5'd0;
      check_busy    <= 1'b0;
      check_count   <= 1'b0;
      check_size    <= 1'b0;
      check_window  <= 1'b0;
      count_zero    <= 1'b0;
      overlap_hits  <= 16'd0;
      scan_loaded   <= 1'b0;
      scan_valid    <= 1'b0;
    end else begin
      scan_loaded <= (intake_state == INTAKE_OVERLAP) && !intake_step[4];
      scan_valid  <= scan_loaded;
      if (scan_valid && scan_hit && (({1'b0, scan_forward, 6'd0} < multiply_sum[19:0]) || ({1'b0, scan_backward, 6'd0} < scan_length)))
        overlap_hits[scan_slot] <= 1'b1;
      case (intake_state)
        INTAKE_IDLE: begin
          if (desc_take)
            intake_state <= INTAKE_CHECK;
        end
        INTAKE_CHECK: begin
          check_busy    <= slots_busy[desc_slot];
          check_count   <= (desc_count == 7'd0) || (desc_count > 7'd64);
          check_size    <= size_bad;
          check_window  <= 1'b0;
          count_zero    <= (desc_count == 7'd0);
          overlap_hits  <= 16'd0;
          intake_step   <= 5'd0;
          if (slots_busy[desc_slot] || (desc_count == 7'd0) || (desc_count > 7'd64) || size_bad)
            intake_state <= INTAKE_DECIDE;
          else
            intake_state <= INTAKE_MULTIPLY;
        end
        INTAKE_MULTIPLY: begin
          intake_step <= intake_step + 5'd1;
          if (intake_step == 5'd7) begin
            intake_step  <= 5'd0;
            intake_state <= INTAKE_OVERLAP;
          end
        end
        INTAKE_OVERLAP: begin
          intake_step  <= intake_step + 5'd1;
          check_window <= (multiply_sum > WINDOW_BITS);
          if (intake_step == 5'd17)
            intake_state <= INTAKE_DECIDE;
        end
        INTAKE_DECIDE: begin
          if (decide_done)
            intake_state <= INTAKE_IDLE;
        end
        default: begin
          intake_state <= INTAKE_IDLE;
        end
      endcase
    end
  end

  // B = C * P by shift and add, one bit of C per cycle; the sum is kept in
  // two halves with a registered carry, and an eighth cycle takes in the
  // last carry
  assign multiply_addend   = multiply_factor[0] ? multiply_operand : 21'd0;
  assign multiply_low_next = {1'b0, multiply_low} + {1'b0, multiply_addend[10:0]};
  assign multiply_sum      = {multiply_high, multiply_low};

  assign multiply_load = (intake_state == INTAKE_CHECK) || (intake_state == INTAKE_MULTIPLY);

  clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_load),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (intake_state == INTAKE_CHECK) begin
      multiply_low     <= 11'd0;
      multiply_high    <= 10'd0;
      multiply_carry   <= 1'b0;
      multiply_operand <= {7'd0, desc_payload};
      multiply_factor  <= desc_count;
    end else begin
      multiply_low     <= multiply_low_next[10:0];
      multiply_high    <= multiply_high + multiply_addend[20:11] + 10'(multiply_carry);
      multiply_carry   <= multiply_low_next[11];
      multiply_operand <= {multiply_operand[19:0], 1'b0};
      multiply_factor  <= {1'b0, multiply_factor[6:1]};
    end
  end

  assign intake_idle_next = (intake_state == INTAKE_IDLE) ? !desc_take : ((intake_state == INTAKE_DECIDE) && decide_done);

  always_ff @(posedge clk) begin
    if (!rst_n)
      desc_ready <= 1'b0;
    else
      desc_ready <= core_run && intake_idle_next && (status_count_next != 5'd16);
  end

  // slot table
  assign table_load_any = decide_broadcast;

  for (genvar s = 0; s < 16; s++) begin : g_table
    logic table_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (table_load_any && (desc_slot == 4'(s))),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    logic [12:0] base;
    logic [6:0]  count;
    logic        crc16;
    logic [19:0] length;
    logic [2:0]  reason;

    always_ff @(posedge table_clk) begin
      base   <= desc_base;
      count  <= desc_count;
      crc16  <= desc_crc16;
      length <= multiply_sum[19:0];
      reason <= decide_reason;
    end

    assign table_base[s]   = base;
    assign table_count[s]  = count;
    assign table_crc16[s]  = crc16;
    assign table_length[s] = length;
    assign table_reason[s] = reason;
  end

  // parameter broadcast; the intake has the bus first, then retirement
  assign retire_broadcast = (retire_state == RETIRE_BROADCAST) && !decide_broadcast;
  assign close_broadcast  = (close_state == CLOSE_BROADCAST) && !decide_broadcast && !retire_broadcast;
  assign prm_load         = decide_broadcast || retire_broadcast || close_broadcast;

  clock_gate u_prm_gate (
    .clk         (clk),
    .enable      (prm_load),
    .test_enable (scan_en),
    .gated_clk   (prm_clk)
  );

  always_ff @(posedge prm_clk) begin
    if (decide_broadcast) begin
      prm_op      <= decide_accept ? OP_VALID : OP_DISCARD;
      prm_slot    <= desc_slot;
      prm_base    <= desc_base;
      prm_count   <= desc_count;
      prm_payload <= desc_payload;
      prm_size    <= desc_size;
      prm_crc16   <= desc_crc16;
      prm_length  <= multiply_sum[19:0];
    end else begin
      prm_op      <= retire_broadcast ? OP_CLEAR : OP_CLOSE;
      prm_slot    <= retire_broadcast ? retire_slot_held : close_slot;
      prm_base    <= 13'd0;
      prm_count   <= 7'd0;
      prm_payload <= 14'd0;
      prm_size    <= 14'd0;
      prm_crc16   <= 1'b0;
      prm_length  <= 20'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prm_valid        <= 1'b0;
      comb_clear_valid <= 1'b0;
    end else begin
      prm_valid        <= prm_load;
      comb_clear_valid <= decide_accept;
    end
  end

  always_ff @(posedge clk) begin
    comb_clear_slot <= desc_slot;
  end

  // reports: a 2-entry queue per lane, written straight from the lane
  for (genvar l = 0; l < 8; l++) begin : g_report
    logic [62:0] report_in;
    logic [3:0]  pending_last;
    logic [3:0]  pending_next;
    logic        pending_granted;
    logic        consume;

    assign report_in = {rep_power[24*l+23:24*l], rep_residue[24*l+23:24*l], rep_cb_ok[l], rep_length_error[l], rep_index_error[l], rep_discard[l], rep_words[l], rep_index[6*l+5:6*l], rep_slot[4*l+3:4*l]};

    report_queue #(
      .WIDTH     (63),
      .WORDS_BIT (10)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (rep_valid[l]),
      .push_report (report_in),
      .pop         (report_grant[l]),
      .head_report (report_head[l]),
      .head_valid  (report_head_valid[l]),
      .head_words  (report_head_words[l]),
      .credit      (rep_credit[l])
    );

    // a report with words waits for the grant of its last word
    assign report_eligible[l] = report_head_valid[l] && (!report_head_words[l] || pending_granted);
    assign consume            = report_grant[l] && report_head_words[l];
    assign pending_next       = pending_last + 4'(last_grant[l]) - 4'(consume);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_last    <= 4'd0;
        pending_granted <= 1'b0;
      end else begin
        pending_last    <= pending_next;
        pending_granted <= (pending_next != 4'd0);
      end
    end

    // Blocks with words whose reports the tracker has not taken yet, from
    // their first word at the crossbar. A lane has at most two blocks with
    // open reports and two reports waiting here, so four records suffice.
    logic       block_open;
    logic       block_start;
    logic [3:0][3:0] record_slot;
    logic [3:0] record_valid;
    logic [1:0] record_write;
    logic [1:0] record_read;
    logic [3:0] record_match;

    assign block_start = lw_valid[l] && !block_open;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        block_open   <= 1'b0;
        record_valid <= 4'd0;
        record_write <= 2'd0;
        record_read  <= 2'd0;
      end else begin
        if (lw_valid[l])
          block_open <= !lw_last[l];
        if (block_start)
          record_write <= record_write + 2'd1;
        if (consume)
          record_read <= record_read + 2'd1;
        for (int k = 0; k < 4; k++) begin
          if (block_start && (record_write == 2'(k)))
            record_valid[k] <= 1'b1;
          else if (consume && (record_read == 2'(k)))
            record_valid[k] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++)
        if (block_start && (record_write == 2'(k)))
          record_slot[k] <= lw_slot[4*l+3:4*l];
    end

    always_comb begin
      for (int k = 0; k < 4; k++)
        record_match[k] = record_valid[k] && (record_slot[k] == close_slot);
    end

    assign lane_holds[l] = (|record_match) || (block_start && (lw_slot[4*l+3:4*l] == close_slot));

    pending_bound: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !(last_grant[l] && !consume && (pending_last == 4'd15)));
    record_room: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !block_start || !record_valid[record_write] || consume);
    record_order: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !consume || (record_valid[record_read] && (record_slot[record_read] == report_head[l][3:0])));
    closed_words: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1)
      !(lw_valid[l] && slot_closed[lw_slot[4*l+3:4*l]] && ((close_state == CLOSE_IDLE) || (close_slot != lw_slot[4*l+3:4*l]))));
  end

  round_robin_arbiter #(
    .WIDTH (8)
  ) u_report_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (1'b1),
    .request (report_eligible),
    .grant   (report_grant)
  );

  always_comb begin
    report_selected = '0;
    for (int l = 0; l < 8; l++)
      report_selected = report_selected | (report_head[l] & {63{report_grant[l]}});
  end

  clock_gate u_report_gate (
    .clk         (clk),
    .enable      (|report_grant),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    r1_slot         <= report_selected[3:0];
    r1_index        <= report_selected[9:4];
    r1_words        <= report_selected[10];
    r1_discard      <= report_selected[11];
    r1_index_error  <= report_selected[12];
    r1_length_error <= report_selected[13];
    r1_cb_ok        <= report_selected[14];
    r1_residue      <= report_selected[38:15];
    r1_power        <= report_selected[62:39];
  end

  // Accounting runs in two stages, a lookup of the slot's row and a decision
  // on the report's bit. A report ahead in the decision stage has not been
  // written back yet, so both stages take its effect forward.
  always_comb begin
    for (int i = 0; i < 64; i++)
      index_onehot[i] = (d_index == 6'(i));
  end

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (r1_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    l_slot         <= r1_slot;
    l_index        <= r1_index;
    l_words        <= r1_words;
    l_discard      <= r1_discard;
    l_index_error  <= r1_index_error;
    l_length_error <= r1_length_error;
    l_cb_ok        <= r1_cb_ok;
    l_residue      <= r1_residue;
    l_power        <= r1_power;
    l_in_tb        <= slot_tb[r1_slot];
    l_in_discard   <= slot_discard[r1_slot];
    l_in_closed    <= slot_closed[r1_slot];
    l_count        <= table_count[r1_slot];
    if (d_valid && (d_slot == r1_slot)) begin
      l_seen_row <= account_seen[r1_slot] | (index_onehot & {64{d_counted}});
      l_tally    <= account_tally[r1_slot] + 7'(d_counted || d_discard_hit);
    end else begin
      l_seen_row <= account_seen[r1_slot];
      l_tally    <= account_tally[r1_slot];
    end
  end

  assign l_same_slot   = d_valid && (d_slot == l_slot);
  assign l_seen        = l_seen_row[l_index] || (l_same_slot && d_counted && (d_index == l_index));
  assign l_tally_now   = l_tally + 7'(l_same_slot && (d_counted || d_discard_hit));
  // a block dropped because its slot was closed reports both discard and
  // index error; it counts as an error whatever the slot holds by now
  assign l_closed      = l_discard && l_index_error;
  assign l_counted     = l_valid && l_in_tb && l_words && !l_seen;
  assign l_discard_hit = l_valid && l_in_discard && l_discard && !l_index_error;

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (l_valid),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    d_slot       <= l_slot;
    d_index      <= l_index;
    d_in_tb      <= l_in_tb;
    d_in_discard <= l_in_discard;
    d_tally      <= l_tally_now;
    d_final      <= (l_tally_now == (l_count - 7'd1));
    d_residue    <= l_residue;
    d_power      <= l_power;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid       <= 1'b0;
      l_valid        <= 1'b0;
      d_valid        <= 1'b0;
      d_counted      <= 1'b0;
      d_discard_hit  <= 1'b0;
      d_fail_event   <= 1'b0;
      d_index_event  <= 1'b0;
      d_error_event  <= 1'b0;
      d_length_event <= 1'b0;
    end else begin
      r1_valid       <= |report_grant;
      l_valid        <= r1_valid;
      d_valid        <= l_valid;
      d_counted      <= l_counted;
      d_discard_hit  <= l_discard_hit;
      d_fail_event   <= l_counted && !l_cb_ok;
      d_index_event  <= l_valid && ((l_in_tb && !l_closed && (l_index_error || (l_words && l_seen))) || (l_closed && l_in_closed));
      d_error_event  <= l_valid && ((l_in_tb && (l_index_error || (l_words && l_seen) || l_length_error)) || l_closed);
      d_length_event <= l_valid && l_in_tb && l_length_error;
    end
  end

  // decision, written back into the slot
  for (genvar s = 0; s < 16; s++) begin : g_account
    logic seen_clk;
    logic account_clk;
    logic start;
    logic update;
    logic [63:0] seen;
    logic [6:0]  tally;
    logic [6:0]  fails;
    logic        index_error;
    logic        length_error;

    assign start  = decide_broadcast && (desc_slot == 4'(s));
    assign update = d_valid && (d_slot == 4'(s)) && (d_in_tb || d_in_discard);

    clock_gate u_seen_gate (
      .clk         (clk),
      .enable      (start || (d_counted && (d_slot == 4'(s)))),
      .test_enable (scan_en),
      .gated_clk   (seen_clk)
    );

    always_ff @(posedge seen_clk) begin
      if (start)
        seen <= 64'd0;
      else
        seen <= seen | index_onehot;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (start || update),
      .test_enable (scan_en),
      .gated_clk   (account_clk)
    );

    always_ff @(posedge account_clk) begin
      if (start) begin
        tally        <= 7'd0;
        fails        <= 7'd0;
        index_error  <= 1'b0;
        length_error <= 1'b0;
      end else begin
        tally        <= d_tally + 7'(d_counted || d_discard_hit);
        fails        <= fails + 7'(d_fail_event);
        index_error  <= index_error || d_index_event;
        length_error <= length_error || d_length_event;
      end
    end

    assign account_seen[s]         = seen;
    assign account_tally[s]        = tally;
    assign account_fails[s]        = fails;
    assign account_index_error[s]  = index_error;
    assign account_length_error[s] = length_error;
  end

  // products to the combiner, straight from the decision stage
  assign comb_valid   = d_counted;
  assign comb_slot    = d_slot;
  assign comb_last    = d_final;
  assign comb_residue = d_residue;
  assign comb_power   = d_power;

  // Close, one slot at a time: the lanes drop new blocks of the slot, and
  // the flush waits until every block that a lane had started has its last
  // word granted and its report taken, so that no word of a repeated block
  // reaches a bank after the flush.
  assign ready_first = lowest_slot(slot_ready);
  assign close_pass  = (close_state == CLOSE_FENCE) && (lane_holds == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_state <= CLOSE_IDLE;
      close_slot  <= 4'd0;
      close_timer <= 3'd0;
    end else begin
      case (close_state)
        CLOSE_IDLE: begin
          if (slot_ready != 16'd0) begin
            close_slot  <= ready_first;
            close_state <= CLOSE_BROADCAST;
          end
        end
        CLOSE_BROADCAST: begin
          close_timer <= 3'(CLOSE_WAIT - 1);
          if (close_broadcast)
            close_state <= CLOSE_SETTLE;
        end
        CLOSE_SETTLE: begin
          close_timer <= close_timer - 3'd1;
          if (close_timer == 3'd0)
            close_state <= CLOSE_FENCE;
        end
        CLOSE_FENCE: begin
          if (close_pass)
            close_state <= CLOSE_IDLE;
        end
        default: begin
          close_state <= CLOSE_IDLE;
        end
      endcase
    end
  end

  // flush, one slot at a time
  assign fenced_first = lowest_slot(slot_fenced);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fack_landed_valid <= 8'd0;
    end else begin
      fack_landed_valid <= fack_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++)
      fack_landed_slot[b] <= fack_slot[4*b +: 4];
  end

  assign completion_push = flush_busy && (fack_mask == 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
      flush_slot  <= 4'd0;
      flush_busy  <= 1'b0;
      fack_mask   <= 8'd0;
    end else begin
      flush_valid <= !flush_busy && (slot_fenced != 16'd0);
      if (!flush_busy && (slot_fenced != 16'd0)) begin
        flush_slot <= fenced_first;
        flush_busy <= 1'b1;
        fack_mask  <= 8'd0;
      end else if (completion_push) begin
        flush_busy <= 1'b0;
      end else begin
        for (int b = 0; b < 8; b++)
          if (fack_landed_valid[b] && (fack_landed_slot[b] == flush_slot))
            fack_mask[b] <= 1'b1;
      end
    end
  end

  // completion order for the read-out
  sync_fifo #(
    .WIDTH (4),
    .DEPTH (16)
  ) u_completion (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (completion_push),
    .push_data (flush_slot),
    .pop       (start_load),
    .out_valid (completion_valid),
    .out_data  (completion_head),
    .count     (unused_completion_count)
  );

  // the next block for the read-out waits in a register
  assign start_load = completion_valid && (!start_valid || start_ready);

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_valid <= 1'b0;
    else if (start_load)
      start_valid <= 1'b1;
    else if (start_ready)
      start_valid <= 1'b0;
  end

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_load),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_slot   <= completion_head;
    start_base   <= table_base[completion_head];
    start_length <= table_length[completion_head];
    start_crc16  <= table_crc16[completion_head];
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_tb      <= 16'd0;
      slot_discard <= 16'd0;
      slot_ready   <= 16'd0;
      slot_closed  <= 16'd0;
      slot_fenced  <= 16'd0;
      slot_clear   <= 16'd0;
      slot_crc_ok  <= 16'd0;
    end else begin
      if (decide_broadcast) begin
        slot_tb[desc_slot]      <= decide_accept;
        slot_discard[desc_slot] <= !decide_accept;
      end
      if (done_valid) begin
        slot_ready[done_slot]  <= 1'b1;
        slot_crc_ok[done_slot] <= done_zero;
      end
      if ((close_state == CLOSE_IDLE) && (slot_ready != 16'd0))
        slot_ready[ready_first] <= 1'b0;
      if (close_broadcast)
        slot_closed[close_slot] <= 1'b1;
      if (close_pass)
        slot_fenced[close_slot] <= 1'b1;
      if (!flush_busy && (slot_fenced != 16'd0))
        slot_fenced[fenced_first] <= 1'b0;
      if (retire_valid)
        slot_clear[retire_slot] <= 1'b1;
      if (d_discard_hit && d_final)
        slot_clear[d_slot] <= 1'b1;
      if ((retire_state == RETIRE_IDLE) && (slot_clear != 16'd0))
        slot_clear[clear_first] <= 1'b0;
      if (retire_push) begin
        slot_tb[retire_slot_held]      <= 1'b0;
        slot_discard[retire_slot_held] <= 1'b0;
        slot_closed[retire_slot_held]  <= 1'b0;
      end
    end
  end

  // retirement: clear the lane copies, wait for them, then status
  assign clear_first = lowest_slot(slot_clear);
  assign retire_push = (retire_state == RETIRE_PUSH) && status_room && !decide_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_state     <= RETIRE_IDLE;
      retire_slot_held <= 4'd0;
      retire_timer     <= 3'd0;
    end else begin
      case (retire_state)
        RETIRE_IDLE: begin
          if (slot_clear != 16'd0) begin
            retire_slot_held <= clear_first;
            retire_state     <= RETIRE_BROADCAST;
          end
        end
        RETIRE_BROADCAST: begin
          retire_timer <= 3'(CLEAR_WAIT - 1);
          if (retire_broadcast)
            retire_state <= RETIRE_WAIT;
        end
        RETIRE_WAIT: begin
          retire_timer <= retire_timer - 3'd1;
          if (retire_timer == 3'd0)
            retire_state <= RETIRE_PUSH;
        end
        RETIRE_PUSH: begin
          if (retire_push)
            retire_state <= RETIRE_IDLE;
        end
        default: begin
          retire_state <= RETIRE_IDLE;
        end
      endcase
    end
  end

  // The status is gathered in every wait cycle. It has no reset and holds
  // through one, so the gate stays shut while rst_n is low.
  assign retire_status_load = rst_n && (retire_state == RETIRE_WAIT);

  clock_gate u_retire_status_gate (
    .clk         (clk),
    .enable      (retire_status_load),
    .test_enable (scan_en),
    .gated_clk   (retire_status_clk)
  );

  always_ff @(posedge retire_status_clk) begin
    if (slot_discard[retire_slot_held])
      retire_status <= {2'b00, table_reason[retire_slot_held], 1'b1, 7'd0, 1'b0, retire_slot_held};
    else
      retire_status <= {account_length_error[retire_slot_held], account_index_error[retire_slot_held], 3'd0, 1'b0,
                        account_fails[retire_slot_held], slot_crc_ok[retire_slot_held], retire_slot_held};
  end

  // status queue
  assign status_room = (status_count != 5'd16);
  assign status_push = (decide_status && status_room) || retire_push;

  always_comb begin
    if (decide_status)
      status_word = {2'b00, decide_reason, 1'b1, 7'd0, 1'b0, desc_slot};
    else
      status_word = retire_status;
  end

  assign status_pop = sts_valid && sts_ready;

  sync_fifo #(
    .WIDTH (18),
    .DEPTH (16)
  ) u_status (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (status_push),
    .push_data (status_word),
    .pop       (status_pop),
    .out_valid (status_valid),
    .out_data  (status_head),
    .count     (status_count)
  );

  assign status_count_next = status_count + 5'(status_push) - 5'(status_pop);

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_enable <= 1'b0;
    else
      status_enable <= core_run;
  end

  assign sts_valid = status_valid && status_enable;
  assign sts_data  = {14'd0, status_head};

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_tb          <= 1'b0;
      event_tb_crc_fail <= 1'b0;
      event_cb_crc_fail <= 1'b0;
      event_reject      <= 1'b0;
      event_error       <= 1'b0;
    end else begin
      event_tb          <= retire_push && slot_tb[retire_slot_held];
      event_tb_crc_fail <= retire_push && slot_tb[retire_slot_held] && !slot_crc_ok[retire_slot_held];
      event_cb_crc_fail <= d_fail_event;
      event_reject      <= decide_done && (decide_reason != 3'd0);
      event_error       <= d_error_event;
    end
  end

  // checks
  one_flush: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !flush_valid || !$past(flush_busy));
  completion_room: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !completion_push || (unused_completion_count != 5'd16));

endmodule
