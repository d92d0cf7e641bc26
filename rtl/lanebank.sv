module lanebank #(
  parameter int MERGE_DEPTH = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,
  input  logic        lane_en,
  // decoder stream
  input  logic        dec_valid,
  output logic        dec_ready,
  input  logic [63:0] dec_data,
  input  logic [3:0]  dec_tb,
  input  logic [5:0]  dec_index,
  input  logic        dec_last,
  // parameter broadcast
  input  logic        prm_valid,
  input  logic [1:0]  prm_op,
  input  logic [3:0]  prm_slot,
  input  logic [12:0] prm_base,
  input  logic [6:0]  prm_count,
  input  logic [13:0] prm_payload,
  input  logic [13:0] prm_size,
  input  logic        prm_crc16,
  input  logic [19:0] prm_length,
  // lane words
  output logic        lw_valid,
  output logic [12:0] lw_addr,
  output logic [63:0] lw_data,
  output logic [1:0]  lw_kind,
  output logic [5:0]  lw_split,
  output logic [3:0]  lw_slot,
  output logic        lw_last,
  input  logic        lw_credit,
  // block reports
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
  input  logic        rep_credit,
  // bank words
  input  logic        bw_valid,
  input  logic [9:0]  bw_row,
  input  logic [63:0] bw_data,
  input  logic [1:0]  bw_kind,
  input  logic [5:0]  bw_split,
  input  logic [3:0]  bw_slot,
  output logic        bw_credit,
  // flush acknowledge
  output logic        fack_valid,
  output logic [3:0]  fack_slot,
  // read-out
  input  logic        rd_valid,
  input  logic [9:0]  rd_row,
  output logic        rdd_valid,
  output logic [63:0] rdd_data
);

  logic        reset_n;

  logic        head_valid;
  logic [63:0] head_data;
  logic [3:0]  head_tb;
  logic [5:0]  head_index;
  logic        head_last;
  logic        head_enable;
  logic        head_pop;

  logic [3:0]  read_slot;
  logic [1:0]  read_state;
  logic [12:0] read_base;
  logic [6:0]  read_count;
  logic [13:0] read_payload;
  logic [7:0]  read_last_beat;
  logic        read_crc16;
  logic [19:0] read_remainder;

  logic        word_credit;
  logic        word_issue;
  logic        report_room;
  logic        report_open;
  logic [5:0]  shift;

  logic        token_valid;
  logic [63:0] token_data;
  logic        token_word;
  logic        token_payload;
  logic        token_payload_end;
  logic        token_carry;
  logic        token_first;
  logic        token_crc;
  logic        token_crc_end;
  logic        token_end;
  logic        token_discard;
  logic        token_index_error;
  logic        token_length_error;
  logic        token_single;
  logic        token_crc16;
  logic [3:0]  token_slot;
  logic [5:0]  token_index;

  logic [3:0]  block_slot;
  logic [19:0] block_product_sum;
  logic [19:0] block_product_carry;
  logic [12:0] block_base;
  logic [19:0] block_remainder;
  logic        block_final;
  logic [5:0]  block_align;
  logic [5:0]  block_unused;
  logic        block_single;

  logic        power_start;
  logic [19:0] power_exponent;
  logic        power_valid;
  logic [23:0] power;
  logic        power_take;

  logic        word_valid;
  logic [63:0] word_data;
  logic [12:0] word_address;
  logic [1:0]  word_kind;
  logic [5:0]  word_split;
  logic [3:0]  word_slot;
  logic        word_last;

  logic        finish_valid;
  logic        finish_take;
  logic [3:0]  finish_slot;
  logic [5:0]  finish_index;
  logic        finish_words;
  logic        finish_discard;
  logic        finish_index_error;
  logic        finish_length_error;
  logic        finish_single;
  logic        finish_cb_ok;
  logic [23:0] finish_residue;

  logic        q_valid;
  logic [9:0]  q_row;
  logic [63:0] q_data;
  logic [1:0]  q_kind;
  logic [5:0]  q_split;
  logic [3:0]  q_slot;
  logic        q_pop;

  // partition reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign scan_out = 2'b00;

  // lane
  lane_rx u_lane_rx (
    .clk         (clk),
    .rst_n       (reset_n),
    .port_rst_n  (rst_n),
    .scan_en     (scan_en),
    .lane_en     (lane_en),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_data    (dec_data),
    .dec_tb      (dec_tb),
    .dec_index   (dec_index),
    .dec_last    (dec_last),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_tb     (head_tb),
    .head_index  (head_index),
    .head_last   (head_last),
    .head_enable (head_enable),
    .head_pop    (head_pop)
  );

  lane_params u_lane_params (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .prm_valid      (prm_valid),
    .prm_op         (prm_op),
    .prm_slot       (prm_slot),
    .prm_base       (prm_base),
    .prm_count      (prm_count),
    .prm_payload    (prm_payload),
    .prm_size       (prm_size),
    .prm_crc16      (prm_crc16),
    .prm_length     (prm_length),
    .read_slot      (read_slot),
    .read_state     (read_state),
    .read_base      (read_base),
    .read_count     (read_count),
    .read_payload   (read_payload),
    .read_last_beat (read_last_beat),
    .read_crc16     (read_crc16),
    .read_remainder (read_remainder)
  );

  lane_strip u_lane_strip (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_tb             (head_tb),
    .head_index          (head_index),
    .head_last           (head_last),
    .head_enable         (head_enable),
    .head_pop            (head_pop),
    .read_slot           (read_slot),
    .read_state          (read_state),
    .read_base           (read_base),
    .read_count          (read_count),
    .read_payload        (read_payload),
    .read_last_beat      (read_last_beat),
    .read_crc16          (read_crc16),
    .read_remainder      (read_remainder),
    .word_credit         (word_credit),
    .report_room         (report_room),
    .word_issue          (word_issue),
    .report_open         (report_open),
    .realign_shift       (shift),
    .token_valid         (token_valid),
    .token_data          (token_data),
    .token_word          (token_word),
    .token_payload       (token_payload),
    .token_payload_end   (token_payload_end),
    .token_carry         (token_carry),
    .token_first         (token_first),
    .token_crc           (token_crc),
    .token_crc_end       (token_crc_end),
    .token_end           (token_end),
    .token_discard       (token_discard),
    .token_index_error   (token_index_error),
    .token_length_error  (token_length_error),
    .token_single        (token_single),
    .token_crc16         (token_crc16),
    .token_slot          (token_slot),
    .token_index         (token_index),
    .block_slot          (block_slot),
    .block_product_sum   (block_product_sum),
    .block_product_carry (block_product_carry),
    .block_base          (block_base),
    .block_remainder     (block_remainder),
    .block_final         (block_final),
    .block_align         (block_align),
    .block_unused        (block_unused),
    .block_single        (block_single)
  );

  lane_crc u_lane_crc (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .token_valid         (token_valid),
    .token_data          (token_data),
    .token_first         (token_first),
    .token_crc           (token_crc),
    .token_crc_end       (token_crc_end),
    .token_end           (token_end),
    .token_discard       (token_discard),
    .token_index_error   (token_index_error),
    .token_length_error  (token_length_error),
    .token_single        (token_single),
    .token_crc16         (token_crc16),
    .token_slot          (token_slot),
    .token_index         (token_index),
    .block_align         (block_align),
    .finish_valid        (finish_valid),
    .finish_take         (finish_take),
    .finish_slot         (finish_slot),
    .finish_index        (finish_index),
    .finish_words        (finish_words),
    .finish_discard      (finish_discard),
    .finish_index_error  (finish_index_error),
    .finish_length_error (finish_length_error),
    .finish_single       (finish_single),
    .finish_cb_ok        (finish_cb_ok),
    .finish_residue      (finish_residue)
  );

  lane_realign u_lane_realign (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .token_valid         (token_valid),
    .token_data          (token_data),
    .token_word          (token_word),
    .token_payload       (token_payload),
    .token_payload_end   (token_payload_end),
    .token_carry         (token_carry),
    .token_first         (token_first),
    .block_slot          (block_slot),
    .block_product_sum   (block_product_sum),
    .block_product_carry (block_product_carry),
    .block_base          (block_base),
    .block_remainder     (block_remainder),
    .block_final         (block_final),
    .block_unused        (block_unused),
    .block_single        (block_single),
    .shift               (shift),
    .power_start         (power_start),
    .power_exponent      (power_exponent),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_address        (word_address),
    .word_kind           (word_kind),
    .word_split          (word_split),
    .word_slot           (word_slot),
    .word_last           (word_last)
  );

  lane_power u_lane_power (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .start       (power_start),
    .exponent    (power_exponent),
    .power_valid (power_valid),
    .power       (power),
    .power_take  (power_take)
  );

  lane_out u_lane_out (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_address        (word_address),
    .word_kind           (word_kind),
    .word_split          (word_split),
    .word_slot           (word_slot),
    .word_last           (word_last),
    .word_issue          (word_issue),
    .word_credit         (word_credit),
    .report_open         (report_open),
    .report_room         (report_room),
    .finish_valid        (finish_valid),
    .finish_take         (finish_take),
    .finish_slot         (finish_slot),
    .finish_index        (finish_index),
    .finish_words        (finish_words),
    .finish_discard      (finish_discard),
    .finish_index_error  (finish_index_error),
    .finish_length_error (finish_length_error),
    .finish_single       (finish_single),
    .finish_cb_ok        (finish_cb_ok),
    .finish_residue      (finish_residue),
    .power_valid         (power_valid),
    .power               (power),
    .power_take          (power_take),
    .lw_valid            (lw_valid),
    .lw_addr             (lw_addr),
    .lw_data             (lw_data),
    .lw_kind             (lw_kind),
    .lw_split            (lw_split),
    .lw_slot             (lw_slot),
    .lw_last             (lw_last),
    .lw_credit           (lw_credit),
    .rep_valid           (rep_valid),
    .rep_slot            (rep_slot),
    .rep_index           (rep_index),
    .rep_words           (rep_words),
    .rep_discard         (rep_discard),
    .rep_index_error     (rep_index_error),
    .rep_length_error    (rep_length_error),
    .rep_cb_ok           (rep_cb_ok),
    .rep_residue         (rep_residue),
    .rep_power           (rep_power),
    .rep_credit          (rep_credit)
  );

  // bank
  bank_queue u_bank_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .bw_valid  (bw_valid),
    .bw_row    (bw_row),
    .bw_data   (bw_data),
    .bw_kind   (bw_kind),
    .bw_split  (bw_split),
    .bw_slot   (bw_slot),
    .bw_credit (bw_credit),
    .q_valid   (q_valid),
    .q_row     (q_row),
    .q_data    (q_data),
    .q_kind    (q_kind),
    .q_split   (q_split),
    .q_slot    (q_slot),
    .q_pop     (q_pop)
  );

  bank_ctrl #(
    .MERGE_DEPTH (MERGE_DEPTH)
  ) u_bank_ctrl (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .q_valid    (q_valid),
    .q_row      (q_row),
    .q_data     (q_data),
    .q_kind     (q_kind),
    .q_split    (q_split),
    .q_slot     (q_slot),
    .q_pop      (q_pop),
    .fack_valid (fack_valid),
    .fack_slot  (fack_slot),
    .rd_valid   (rd_valid),
    .rd_row     (rd_row),
    .rdd_valid  (rdd_valid),
    .rdd_data   (rdd_data)
  );

endmodule
