package offset_gate_inputs;

  typedef struct packed {
    logic        rst_n;
    logic        scan_en;
    logic        head_valid;
    logic [63:0] head_data;
    logic [3:0]  head_tb;
    logic [5:0]  head_index;
    logic        head_last;
    logic        head_enable;
    logic [1:0]  read_state;
    logic [12:0] read_base;
    logic [6:0]  read_count;
    logic [13:0] read_payload;
    logic [7:0]  read_last_beat;
    logic        read_crc16;
    logic [19:0] read_remainder;
    logic        word_credit;
    logic        report_room;
  } inputs_t;

endpackage

module offset_gate_pair
  import offset_gate_inputs::*;
(
  input inputs_t free
);

  typedef struct packed {
    logic        head_pop;
    logic [3:0]  read_slot;
    logic        word_issue;
    logic        report_open;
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
  } strip_t;

  typedef struct packed {
    logic [5:0]  shift;
    logic        power_start;
    logic [19:0] power_exponent;
    logic        word_valid;
    logic [63:0] word_data;
    logic [12:0] word_address;
    logic [1:0]  word_kind;
    logic [5:0]  word_split;
    logic [3:0]  word_slot;
    logic        word_last;
  } realign_t;

  inputs_t  held;
  logic     clk;
  logic     axi_clk;
  logic     first;
  strip_t   original_strip;
  strip_t   mutant_strip;
  realign_t original_realign;
  realign_t mutant_realign;

  proof_clock u_clock (
    .clk     (clk),
    .axi_clk (axi_clk),
    .first   (first)
  );

  lane_strip original_lane_strip (
    .clk                 (clk),
    .rst_n               (held.rst_n),
    .scan_en             (held.scan_en),
    .head_valid          (held.head_valid),
    .head_data           (held.head_data),
    .head_tb             (held.head_tb),
    .head_index          (held.head_index),
    .head_last           (held.head_last),
    .head_enable         (held.head_enable),
    .head_pop            (original_strip.head_pop),
    .read_slot           (original_strip.read_slot),
    .read_state          (held.read_state),
    .read_base           (held.read_base),
    .read_count          (held.read_count),
    .read_payload        (held.read_payload),
    .read_last_beat      (held.read_last_beat),
    .read_crc16          (held.read_crc16),
    .read_remainder      (held.read_remainder),
    .word_credit         (held.word_credit),
    .report_room         (held.report_room),
    .word_issue          (original_strip.word_issue),
    .report_open         (original_strip.report_open),
    .realign_shift       (original_realign.shift),
    .token_valid         (original_strip.token_valid),
    .token_data          (original_strip.token_data),
    .token_word          (original_strip.token_word),
    .token_payload       (original_strip.token_payload),
    .token_payload_end   (original_strip.token_payload_end),
    .token_carry         (original_strip.token_carry),
    .token_first         (original_strip.token_first),
    .token_crc           (original_strip.token_crc),
    .token_crc_end       (original_strip.token_crc_end),
    .token_end           (original_strip.token_end),
    .token_discard       (original_strip.token_discard),
    .token_index_error   (original_strip.token_index_error),
    .token_length_error  (original_strip.token_length_error),
    .token_single        (original_strip.token_single),
    .token_crc16         (original_strip.token_crc16),
    .token_slot          (original_strip.token_slot),
    .token_index         (original_strip.token_index),
    .block_slot          (original_strip.block_slot),
    .block_product_sum   (original_strip.block_product_sum),
    .block_product_carry (original_strip.block_product_carry),
    .block_base          (original_strip.block_base),
    .block_remainder     (original_strip.block_remainder),
    .block_final         (original_strip.block_final),
    .block_align         (original_strip.block_align),
    .block_unused        (original_strip.block_unused),
    .block_single        (original_strip.block_single)
  );

  lane_realign original_lane_realign (
    .clk                 (clk),
    .rst_n               (held.rst_n),
    .scan_en             (held.scan_en),
    .token_valid         (original_strip.token_valid),
    .token_data          (original_strip.token_data),
    .token_word          (original_strip.token_word),
    .token_payload       (original_strip.token_payload),
    .token_payload_end   (original_strip.token_payload_end),
    .token_carry         (original_strip.token_carry),
    .token_first         (original_strip.token_first),
    .block_slot          (original_strip.block_slot),
    .block_product_sum   (original_strip.block_product_sum),
    .block_product_carry (original_strip.block_product_carry),
    .block_base          (original_strip.block_base),
    .block_remainder     (original_strip.block_remainder),
    .block_final         (original_strip.block_final),
    .block_unused        (original_strip.block_unused),
    .block_single        (original_strip.block_single),
    .shift               (original_realign.shift),
    .power_start         (original_realign.power_start),
    .power_exponent      (original_realign.power_exponent),
    .word_valid          (original_realign.word_valid),
    .word_data           (original_realign.word_data),
    .word_address        (original_realign.word_address),
    .word_kind           (original_realign.word_kind),
    .word_split          (original_realign.word_split),
    .word_slot           (original_realign.word_slot),
    .word_last           (original_realign.word_last)
  );

  lane_strip mutant_lane_strip (
    .clk                 (clk),
    .rst_n               (held.rst_n),
    .scan_en             (held.scan_en),
    .head_valid          (held.head_valid),
    .head_data           (held.head_data),
    .head_tb             (held.head_tb),
    .head_index          (held.head_index),
    .head_last           (held.head_last),
    .head_enable         (held.head_enable),
    .head_pop            (mutant_strip.head_pop),
    .read_slot           (mutant_strip.read_slot),
    .read_state          (held.read_state),
    .read_base           (held.read_base),
    .read_count          (held.read_count),
    .read_payload        (held.read_payload),
    .read_last_beat      (held.read_last_beat),
    .read_crc16          (held.read_crc16),
    .read_remainder      (held.read_remainder),
    .word_credit         (held.word_credit),
    .report_room         (held.report_room),
    .word_issue          (mutant_strip.word_issue),
    .report_open         (mutant_strip.report_open),
    .realign_shift       (mutant_realign.shift),
    .token_valid         (mutant_strip.token_valid),
    .token_data          (mutant_strip.token_data),
    .token_word          (mutant_strip.token_word),
    .token_payload       (mutant_strip.token_payload),
    .token_payload_end   (mutant_strip.token_payload_end),
    .token_carry         (mutant_strip.token_carry),
    .token_first         (mutant_strip.token_first),
    .token_crc           (mutant_strip.token_crc),
    .token_crc_end       (mutant_strip.token_crc_end),
    .token_end           (mutant_strip.token_end),
    .token_discard       (mutant_strip.token_discard),
    .token_index_error   (mutant_strip.token_index_error),
    .token_length_error  (mutant_strip.token_length_error),
    .token_single        (mutant_strip.token_single),
    .token_crc16         (mutant_strip.token_crc16),
    .token_slot          (mutant_strip.token_slot),
    .token_index         (mutant_strip.token_index),
    .block_slot          (mutant_strip.block_slot),
    .block_product_sum   (mutant_strip.block_product_sum),
    .block_product_carry (mutant_strip.block_product_carry),
    .block_base          (mutant_strip.block_base),
    .block_remainder     (mutant_strip.block_remainder),
    .block_final         (mutant_strip.block_final),
    .block_align         (mutant_strip.block_align),
    .block_unused        (mutant_strip.block_unused),
    .block_single        (mutant_strip.block_single)
  );

  lane_realign_mutant mutant_lane_realign (
    .clk                 (clk),
    .rst_n               (held.rst_n),
    .scan_en             (held.scan_en),
    .token_valid         (mutant_strip.token_valid),
    .token_data          (mutant_strip.token_data),
    .token_word          (mutant_strip.token_word),
    .token_payload       (mutant_strip.token_payload),
    .token_payload_end   (mutant_strip.token_payload_end),
    .token_carry         (mutant_strip.token_carry),
    .token_first         (mutant_strip.token_first),
    .block_slot          (mutant_strip.block_slot),
    .block_product_sum   (mutant_strip.block_product_sum),
    .block_product_carry (mutant_strip.block_product_carry),
    .block_base          (mutant_strip.block_base),
    .block_remainder     (mutant_strip.block_remainder),
    .block_final         (mutant_strip.block_final),
    .block_unused        (mutant_strip.block_unused),
    .block_single        (mutant_strip.block_single),
    .shift               (mutant_realign.shift),
    .power_start         (mutant_realign.power_start),
    .power_exponent      (mutant_realign.power_exponent),
    .word_valid          (mutant_realign.word_valid),
    .word_data           (mutant_realign.word_data),
    .word_address        (mutant_realign.word_address),
    .word_kind           (mutant_realign.word_kind),
    .word_split          (mutant_realign.word_split),
    .word_slot           (mutant_realign.word_slot),
    .word_last           (mutant_realign.word_last)
  );

  // Every input changes at the falling clk edge, so that it is steady at a
  // rising edge and over the low phase, while the clock gates' latches are
  // open.
  always_ff @(negedge clk) begin
    held <= free;
  end

  // power-up reset over the first two clk edges
  logic [1:0] clk_edges = 2'd0;
  logic       settled;

  always_ff @(posedge clk) begin
    if (!settled)
      clk_edges <= clk_edges + 2'd1;
  end

  assign settled = (clk_edges == 2'd2);

  always_comb begin
    if (!settled)
      assume (!held.rst_n);
  end

  // functional mode
  always_comb begin
    assume (!held.scan_en);
  end

  // one power-up state for both copies
  always_comb begin
    if (first) begin
      `include "start_state.svh"
    end
  end

  // The power unit takes the exponent only with power_start, and the lane's
  // output register passes the word to the crossbar, which keeps it only
  // with word_valid.
  always_comb begin
    if (settled) begin
      same_strip: assert (original_strip == mutant_strip);
      same_power_start: assert (original_realign.power_start == mutant_realign.power_start);
      same_word_valid: assert (original_realign.word_valid == mutant_realign.word_valid);
      if (original_realign.power_start)
        same_exponent: assert (original_realign.power_exponent == mutant_realign.power_exponent);
      if (original_realign.word_valid)
        same_word: assert ({original_realign.word_data, original_realign.word_address, original_realign.word_kind,
                            original_realign.word_split, original_realign.word_slot, original_realign.word_last}
                           == {mutant_realign.word_data, mutant_realign.word_address, mutant_realign.word_kind,
                               mutant_realign.word_split, mutant_realign.word_slot, mutant_realign.word_last});
    end
  end

  // lemmas for the induction
  // Outside the offset registers the copies hold one state. The offset
  // registers agree, and hold what the block registers give, whenever a
  // block runs, a carry word waits, or a word is in the token or delay stage.
  logic same_offsets;
  logic fresh_offsets;
  logic offsets_used;

  assign same_offsets = ({original_lane_realign.shift, original_lane_realign.first_address, original_lane_realign.exponent, original_lane_realign.final_block, original_lane_realign.unused, original_lane_realign.single, original_lane_realign.slot}
                         == {mutant_lane_realign.shift, mutant_lane_realign.first_address, mutant_lane_realign.exponent, mutant_lane_realign.final_block, mutant_lane_realign.unused, mutant_lane_realign.single, mutant_lane_realign.slot});
  assign fresh_offsets = ({mutant_lane_realign.shift, mutant_lane_realign.first_address, mutant_lane_realign.exponent,
                             mutant_lane_realign.final_block, mutant_lane_realign.unused, mutant_lane_realign.single,
                             mutant_lane_realign.slot}
                          == {mutant_lane_realign.low_sum[5:0], mutant_lane_realign.start_address,
                              mutant_lane_realign.start_exponent, mutant_strip.block_final, mutant_strip.block_unused,
                              mutant_strip.block_single, mutant_strip.block_slot});
  assign offsets_used = ((original_lane_strip.mode == 2'd1) || (original_lane_strip.mode == 2'd2)
                         || original_lane_strip.carry_due || (original_strip.token_valid && original_strip.token_word))
                        && !original_strip.token_first;

  always_comb begin
    if (settled) begin
      same_state: assert ({original_lane_strip.mode,
                           original_lane_strip.beat,
                           original_lane_strip.payload_done,
                           original_lane_strip.crc_done,
                           original_lane_strip.carry_due,
                           original_lane_strip.drop_report,
                           original_lane_strip.block_index,
                           original_lane_strip.block_crc16,
                           original_lane_strip.last_beat,
                           original_lane_strip.payload_last,
                           original_lane_strip.crc_last,
                           original_lane_strip.drop_discard,
                           original_lane_strip.drop_index_error,
                           original_lane_strip.u_block_gate.u_cell.enable_latch,
                           original_lane_realign.delay_valid,
                           original_lane_realign.delay_data,
                           original_lane_realign.delay_word,
                           original_lane_realign.delay_payload,
                           original_lane_realign.delay_payload_end,
                           original_lane_realign.delay_carry,
                           original_lane_realign.delay_first,
                           original_lane_realign.previous,
                           original_lane_realign.word_count,
                           original_lane_realign.u_previous_gate.u_cell.enable_latch}
                         == {mutant_lane_strip.mode,
                             mutant_lane_strip.beat,
                             mutant_lane_strip.payload_done,
                             mutant_lane_strip.crc_done,
                             mutant_lane_strip.carry_due,
                             mutant_lane_strip.drop_report,
                             mutant_lane_strip.block_index,
                             mutant_lane_strip.block_crc16,
                             mutant_lane_strip.last_beat,
                             mutant_lane_strip.payload_last,
                             mutant_lane_strip.crc_last,
                             mutant_lane_strip.drop_discard,
                             mutant_lane_strip.drop_index_error,
                             mutant_lane_strip.u_block_gate.u_cell.enable_latch,
                             mutant_lane_realign.delay_valid,
                             mutant_lane_realign.delay_data,
                             mutant_lane_realign.delay_word,
                             mutant_lane_realign.delay_payload,
                             mutant_lane_realign.delay_payload_end,
                             mutant_lane_realign.delay_carry,
                             mutant_lane_realign.delay_first,
                             mutant_lane_realign.previous,
                             mutant_lane_realign.word_count,
                             mutant_lane_realign.u_previous_gate.u_cell.enable_latch});
      if (offsets_used)
        offsets_in_use: assert (same_offsets && fresh_offsets);
      if (original_lane_realign.delay_valid && (original_lane_realign.delay_word || original_lane_realign.delay_first))
        offsets_at_word: assert (same_offsets);
    end
  end

endmodule
