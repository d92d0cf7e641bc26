module readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,
  // next complete transport block
  input  logic         start_valid,
  output logic         start_ready,
  input  logic [3:0]   start_slot,
  input  logic [12:0]  start_base,
  input  logic [19:0]  start_length,
  input  logic         start_crc16,
  // last beat taken
  output logic         retire_valid,
  output logic [3:0]   retire_slot,
  // bank reads
  output logic [7:0]   rd_valid,
  output logic [79:0]  rd_row,
  input  logic [7:0]   rdd_valid,
  input  logic [511:0] rdd_data,
  // read-out port
  output logic         ro_valid,
  input  logic         ro_ready,
  output logic [127:0] ro_data,
  output logic         ro_last,
  output logic [3:0]   ro_tb,
  output logic [4:0]   ro_bytes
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

  localparam int READ_CREDITS = 4;

  // parameters of the block being started
  logic        param_pending;
  logic [3:0]  param_slot;
  logic [12:0] param_base;
  logic [19:0] param_length;
  logic        param_crc16;
  logic [19:0] word_sum;
  logic [19:0] beat_sum;
  logic [19:0] byte_sum;
  logic [13:0] param_words;
  logic [12:0] param_beats;
  logic [4:0]  param_last_bytes;
  logic        param_load;
  logic        param_clk;

  // read issue
  logic        issue_busy;
  logic [12:0] issue_address;
  logic [12:0] issue_next_address;
  logic [13:0] issue_remaining;
  logic        issue_second;
  logic [2:0]  issue_bank;
  logic [2:0]  issue_partner;
  logic        issue;
  logic [7:0]  credit_ok;
  logic [7:0]  issue_hit;
  logic        issue_load;
  logic        issue_clk;

  // responses
  logic [7:0]  response_valid;
  logic [63:0] response_data [8];
  logic [7:0]  response_pop;

  // block records between issue and beat forming
  logic        record_push;
  logic [25:0] record_in;
  logic        record_valid;
  logic [25:0] record_head;
  logic [1:0]  record_count;
  logic        record_pop;

  // beat forming
  logic        beat_active;
  logic [3:0]  beat_slot;
  logic [2:0]  beat_bank;
  logic [2:0]  beat_partner;
  logic [12:0] beat_remaining;
  logic        beat_odd;
  logic [4:0]  beat_last_bytes;
  logic        beat_last;
  logic        beat_second;
  logic        beat_ready;
  logic        beat_form;
  logic        skid_ready;
  logic [137:0] beat_word;
  logic [137:0] out_word;
  logic         beat_load;
  logic         beat_clk;
  logic         record_clk;

  // start, one block at a time through the issue side
  assign start_ready = !param_pending && !issue_busy && (record_count != 2'd2);

  assign param_load = start_valid && start_ready;

  clock_gate u_param_gate (
    .clk         (clk),
    .enable      (param_load),
    .test_enable (scan_en),
    .gated_clk   (param_clk)
  );

  always_ff @(posedge param_clk) begin
    param_slot   <= start_slot;
    param_base   <= start_base;
    param_length <= start_length;
    param_crc16  <= start_crc16;
  end

  // A = B - L bits give ceil(A/64) words and ceil(A/128) beats
  assign word_sum = param_length + (param_crc16 ? 20'd47 : 20'd39);
  assign beat_sum = param_length + (param_crc16 ? 20'd111 : 20'd103);
  assign byte_sum = param_length - (param_crc16 ? 20'd17 : 20'd25);

  assign param_words      = 14'(word_sum >> 6);
  assign param_beats      = 13'(beat_sum >> 7);
  assign param_last_bytes = 5'(4'(byte_sum >> 3)) + 5'd1;

  assign record_push = param_pending;
  assign record_in   = {param_last_bytes, param_words[0], param_beats, param_base[2:0], param_slot};

  // read issue, two words a cycle from neighbouring banks
  assign issue_next_address = issue_address + 13'd1;
  assign issue_bank         = issue_address[2:0];
  assign issue_partner      = issue_next_address[2:0];
  assign issue_second       = (issue_remaining != 14'd1);
  assign issue              = issue_busy && credit_ok[issue_bank] && (!issue_second || credit_ok[issue_partner]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_pending <= 1'b0;
      issue_busy    <= 1'b0;
    end else begin
      param_pending <= start_valid && start_ready;
      if (param_pending) begin
        issue_busy <= 1'b1;
      end else if (issue) begin
        if (issue_remaining <= 14'd2)
          issue_busy <= 1'b0;
      end
    end
  end

  // the issue address and count change only at a start or an issue; the
  // gate opens in reset too, so that the reset takes
  assign issue_load = param_pending || issue || !rst_n;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      issue_address   <= 13'd0;
      issue_remaining <= 14'd0;
    end else if (param_pending) begin
      issue_address   <= param_base;
      issue_remaining <= param_words;
    end else begin
      issue_address   <= issue_address + 13'd2;
      issue_remaining <= issue_remaining - (issue_second ? 14'd2 : 14'd1);
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [2:0] credits;
    logic [2:0] unused_count;
    logic       row_clk;

    assign issue_hit[b] = issue && ((issue_bank == 3'(b)) || (issue_second && (issue_partner == 3'(b))));
    assign credit_ok[b] = (credits != 3'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rd_valid[b] <= 1'b0;
        credits     <= 3'(READ_CREDITS);
      end else begin
        rd_valid[b] <= issue_hit[b];
        credits     <= credits - 3'(issue_hit[b]) + 3'(response_pop[b]);
      end
    end

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (issue_hit[b]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    // each bank's slice of rd_row is loaded on its own gated clock
    always_ff @(posedge row_clk) begin
      rd_row[10*b+9:10*b] <= (issue_bank == 3'(b)) ? issue_address[12:3] : issue_next_address[12:3];
    end

    // read data lands in the response queue
    sync_fifo #(
      .WIDTH (64),
      .DEPTH (READ_CREDITS)
    ) u_response (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (rdd_valid[b]),
      .push_data (rdd_data[64*b+63:64*b]),
      .pop       (response_pop[b]),
      .out_valid (response_valid[b]),
      .out_data  (response_data[b]),
      .count     (unused_count)
    );

    assign response_pop[b] = beat_form && ((beat_bank == 3'(b)) || (beat_second && (beat_partner == 3'(b))));

    read_credit_bound: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) credits <= 3'(READ_CREDITS));
  end

  sync_fifo #(
    .WIDTH (26),
    .DEPTH (2)
  ) u_record (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (record_push),
    .push_data (record_in),
    .pop       (record_pop),
    .out_valid (record_valid),
    .out_data  (record_head),
    .count     (record_count)
  );

  // beat forming from the response queues
  assign record_pop   = record_valid && !beat_active;
  assign beat_partner = beat_bank + 3'd1;
  assign beat_last    = (beat_remaining == 13'd1);
  assign beat_second  = !(beat_last && beat_odd);
  assign beat_ready   = response_valid[beat_bank] && (!beat_second || response_valid[beat_partner]);
  assign beat_form    = beat_active && beat_ready && skid_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_active <= 1'b0;
    end else if (record_pop) begin
      beat_active <= 1'b1;
    end else if (beat_form) begin
      if (beat_last)
        beat_active <= 1'b0;
    end
  end

  // the beat's bank and count change only as a block starts or a beat
  // forms; the gate opens in reset too, so that the reset takes
  assign beat_load = record_pop || beat_form || !rst_n;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      beat_bank      <= 3'd0;
      beat_remaining <= 13'd0;
    end else if (record_pop) begin
      beat_bank      <= record_head[6:4];
      beat_remaining <= record_head[19:7];
    end else begin
      beat_bank      <= beat_bank + 3'd2;
      beat_remaining <= beat_remaining - 13'd1;
    end
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_pop),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    beat_slot       <= record_head[3:0];
    beat_odd        <= record_head[20];
    beat_last_bytes <= record_head[25:21];
  end

  assign beat_word = {beat_slot, beat_last, (beat_last ? beat_last_bytes : 5'd16), response_data[beat_partner], response_data[beat_bank]};

  skid_buffer #(
    .WIDTH (138)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .run       (run),
    .in_valid  (beat_form),
    .in_ready  (skid_ready),
    .in_data   (beat_word),
    .out_valid (ro_valid),
    .out_ready (ro_ready),
    .out_data  (out_word)
  );

  assign ro_data  = out_word[127:0];
  assign ro_bytes = out_word[132:128];
  assign ro_last  = out_word[133];
  assign ro_tb    = out_word[137:134];

  // retirement once the last beat is taken
  always_ff @(posedge clk) begin
    if (!rst_n)
      retire_valid <= 1'b0;
    else
      retire_valid <= ro_valid && ro_ready && ro_last;
  end

  always_ff @(posedge clk) begin
    retire_slot <= ro_tb;
  end

endmodule
