module lane_strip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // receive buffer head
  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic [3:0]  head_tb,
  input  logic [5:0]  head_index,
  input  logic        head_last,
  input  logic        head_enable,
  output logic        head_pop,
  // slot table
  output logic [3:0]  read_slot,
  input  logic [1:0]  read_state,
  input  logic [12:0] read_base,
  input  logic [6:0]  read_count,
  input  logic [13:0] read_payload,
  input  logic [7:0]  read_last_beat,
  input  logic        read_crc16,
  input  logic [19:0] read_remainder,
  // flow control
  input  logic        word_credit,
  input  logic        report_room,
  output logic        word_issue,
  output logic        report_open,
  input  logic [5:0]  realign_shift,
  // token
  output logic        token_valid,
  output logic [63:0] token_data,
  output logic        token_word,
  output logic        token_payload,
  output logic        token_payload_end,
  output logic        token_carry,
  output logic        token_first,
  output logic        token_crc,
  output logic        token_crc_end,
  output logic        token_end,
  output logic        token_discard,
  output logic        token_index_error,
  output logic        token_length_error,
  output logic        token_single,
  output logic        token_crc16,
  output logic [3:0]  token_slot,
  output logic [5:0]  token_index,
  // block parameters
  output logic [3:0]  block_slot,
  output logic [19:0] block_product_sum,
  output logic [19:0] block_product_carry,
  output logic [12:0] block_base,
  output logic [19:0] block_remainder,
  output logic        block_final,
  output logic [5:0]  block_align,
  output logic [5:0]  block_unused,
  output logic        block_single
);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_RUN  = 2'd1;
  localparam logic [1:0] MODE_PAD  = 2'd2;
  localparam logic [1:0] MODE_DROP = 2'd3;

  localparam logic [1:0] SLOT_VALID   = 2'd1;
  localparam logic [1:0] SLOT_DISCARD = 2'd2;
  localparam logic [1:0] SLOT_CLOSED  = 2'd3;

  logic [1:0]  mode;
  logic [1:0]  mode_next;
  logic [7:0]  beat;
  logic        payload_done;
  logic        crc_done;
  logic        carry_due;
  logic        drop_report;
  logic        drop_discard;
  logic        drop_index_error;
  logic [5:0]  block_index;
  logic        block_crc16;
  logic [7:0]  last_beat;
  logic [7:0]  payload_last;
  logic [7:0]  crc_last;
  logic        block_clk;

  logic        slot_valid;
  logic        slot_discard;
  logic        slot_closed;
  logic        index_fits;
  logic        start_single;
  logic [7:0]  start_payload_last;
  logic [7:0]  start_crc_last;
  logic [5:0]  start_align;
  logic [5:0]  start_unused;
  logic        start_final;
  logic [19:0] product_sum;
  logic [19:0] product_carry;

  logic        in_block;
  logic        carry_condition;
  logic        carry_extra;
  logic        bubble;
  logic        beat_payload;
  logic        beat_payload_end;
  logic        beat_crc;
  logic        beat_crc_end;
  logic        beat_last;
  logic        beat_word;
  logic        start_block;
  logic        start_drop;
  logic        beat_issue;
  logic        issue;
  logic        issue_end;
  logic        issue_bubble;

  // slot lookup
  assign read_slot    = head_tb;
  assign slot_valid   = (read_state == SLOT_VALID);
  assign slot_discard = (read_state == SLOT_DISCARD);
  assign slot_closed  = (read_state == SLOT_CLOSED);
  assign index_fits   = ({1'b0, head_index} < read_count);

  // block values from the table entry
  assign start_single       = (read_count == 7'd1);
  assign start_payload_last = 8'((read_payload - 14'd1) >> 6);
  assign start_crc_last     = 8'((read_payload + (start_single ? 14'h3FFF : 14'd23)) >> 6);
  assign start_align        = 6'd0 - (read_payload[5:0] + (start_single ? 6'd0 : 6'd24));
  assign start_unused       = 6'd0 - read_payload[5:0];
  assign start_final        = ({1'b0, head_index} == (read_count - 7'd1));

  // offset r*P in carry-save form; the realigner adds the two rows
  carry_save_multiplier u_multiplier (
    .multiplier   (head_index),
    .multiplicand (read_payload),
    .sum          (product_sum),
    .carry        (product_carry)
  );

  // carry word
  // the word after the last payload beat exists when s exceeds the unused bits of that beat
  assign carry_condition = (realign_shift > block_unused);
  assign carry_extra     = carry_due && carry_condition;
  assign bubble          = carry_extra && ((mode == MODE_IDLE) || (mode == MODE_DROP));

  // beat classes
  assign in_block         = (mode == MODE_RUN) || (mode == MODE_PAD);
  assign beat_payload     = in_block ? !payload_done : 1'b1;
  assign beat_payload_end = in_block ? (beat == payload_last) : (start_payload_last == 8'd0);
  assign beat_crc         = in_block ? !crc_done : 1'b1;
  assign beat_crc_end     = in_block ? (beat == crc_last) : (start_crc_last == 8'd0);
  assign beat_last        = in_block ? (beat == last_beat) : (read_last_beat == 8'd0);
  assign beat_word        = beat_payload || carry_extra;

  // beat decision
  always_comb begin
    head_pop     = 1'b0;
    start_block  = 1'b0;
    start_drop   = 1'b0;
    beat_issue   = 1'b0;
    issue_end    = 1'b0;
    issue_bubble = 1'b0;
    mode_next    = mode;

    if (bubble) begin
      issue_bubble = word_credit;
    end else begin
      case (mode)
        MODE_IDLE: begin
          if (head_valid) begin
            if (!head_enable) begin
              head_pop = 1'b1;
              if (!head_last) begin
                mode_next = MODE_DROP;
              end
            end else if (slot_valid && index_fits) begin
              if (report_room && word_credit) begin
                start_block = 1'b1;
                beat_issue  = 1'b1;
                head_pop    = 1'b1;
                if (beat_last) begin
                  mode_next = head_last ? MODE_IDLE : MODE_DROP;
                end else begin
                  mode_next = head_last ? MODE_PAD : MODE_RUN;
                end
              end
            end else if (slot_valid || slot_discard || slot_closed) begin
              // a block of a closed slot is reported at its first beat, so
              // that the report reaches the tracker before the slot retires
              if (report_room) begin
                start_drop = 1'b1;
                head_pop   = 1'b1;
                issue_end  = head_last || slot_closed;
                if (!head_last) begin
                  mode_next = MODE_DROP;
                end
              end
            end
          end
        end
        MODE_RUN,
        MODE_PAD: begin
          if (((mode == MODE_PAD) || head_valid) && (!beat_word || word_credit)) begin
            beat_issue = 1'b1;
            head_pop   = (mode == MODE_RUN);
            if (beat_last) begin
              mode_next = ((mode == MODE_RUN) && !head_last) ? MODE_DROP : MODE_IDLE;
            end else if ((mode == MODE_RUN) && head_last) begin
              mode_next = MODE_PAD;
            end
          end
        end
        default: begin
          if (head_valid) begin
            head_pop = 1'b1;
            if (head_last) begin
              mode_next = MODE_IDLE;
              issue_end = drop_report;
            end
          end
        end
      endcase
    end
  end

  assign issue       = beat_issue || issue_end || issue_bubble;
  assign word_issue  = (beat_issue && beat_word) || issue_bubble;
  assign report_open = start_block || start_drop;

  // beat state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode         <= MODE_IDLE;
      beat         <= 8'd0;
      payload_done <= 1'b0;
      crc_done     <= 1'b0;
      carry_due    <= 1'b0;
      drop_report  <= 1'b0;
    end else begin
      mode        <= mode_next;
      if (beat_issue) begin
        if (beat_last) begin
          beat         <= 8'd0;
          payload_done <= 1'b0;
          crc_done     <= 1'b0;
        end else begin
          beat         <= beat + 8'd1;
          payload_done <= payload_done || beat_payload_end;
          crc_done     <= crc_done || beat_crc_end;
        end
      end

      if (beat_issue && beat_payload_end && in_block) begin
        carry_due <= 1'b1;
      end else if (carry_due && (!carry_condition || issue)) begin
        carry_due <= 1'b0;
      end

      if ((mode_next == MODE_DROP) && (mode != MODE_DROP)) begin
        drop_report <= start_drop && !slot_closed;
      end
    end
  end

  // block parameters
  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (start_block || start_drop),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_slot          <= head_tb;
    block_index         <= head_index;
    block_product_sum   <= product_sum;
    block_product_carry <= product_carry;
    block_base          <= read_base;
    block_remainder     <= read_remainder;
    block_final         <= start_final;
    block_align         <= start_align;
    block_unused        <= start_unused;
    block_single        <= start_single;
    block_crc16         <= read_crc16;
    last_beat           <= read_last_beat;
    payload_last        <= start_payload_last;
    crc_last            <= start_crc_last;
    drop_discard        <= slot_discard;
    drop_index_error    <= slot_valid && !index_fits;
  end

  // token register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    token_data         <= (mode == MODE_PAD) ? 64'd0 : head_data;
    token_word         <= (beat_issue && beat_word) || issue_bubble;
    token_payload      <= beat_issue && beat_payload;
    token_payload_end  <= beat_issue && beat_payload_end;
    token_carry        <= (beat_issue && carry_extra) || issue_bubble;
    token_first        <= start_block;
    token_crc          <= beat_issue && beat_crc;
    token_crc_end      <= beat_issue && beat_crc_end;
    token_end          <= (beat_issue && beat_last) || issue_end;
    token_discard      <= (mode == MODE_IDLE) ? (slot_discard || slot_closed) : drop_discard;
    token_index_error  <= (mode == MODE_IDLE) ? ((slot_valid && !index_fits) || slot_closed) : drop_index_error;
    token_length_error <= (mode == MODE_PAD) || (!head_last && !((mode == MODE_IDLE) && slot_closed));
    token_single       <= (mode == MODE_IDLE) ? start_single : block_single;
    token_crc16        <= (mode == MODE_IDLE) ? read_crc16 : block_crc16;
    token_slot         <= (mode == MODE_IDLE) ? head_tb : block_slot;
    token_index        <= (mode == MODE_IDLE) ? head_index : block_index;
  end

endmodule
