module lane_crc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // token from the strip stage
  input  logic        token_valid,
  input  logic [63:0] token_data,
  input  logic        token_first,
  input  logic        token_crc,
  input  logic        token_crc_end,
  input  logic        token_end,
  input  logic        token_discard,
  input  logic        token_index_error,
  input  logic        token_length_error,
  input  logic        token_single,
  input  logic        token_crc16,
  input  logic [3:0]  token_slot,
  input  logic [5:0]  token_index,
  input  logic [5:0]  block_align,
  // finished block toward the sender
  output logic        finish_valid,
  input  logic        finish_take,
  output logic [3:0]  finish_slot,
  output logic [5:0]  finish_index,
  output logic        finish_words,
  output logic        finish_discard,
  output logic        finish_index_error,
  output logic        finish_length_error,
  output logic        finish_single,
  output logic        finish_cb_ok,
  output logic [23:0] finish_residue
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

  import deseg_pkg::*;

  localparam logic [23:0][87:0] CRC24A_MATRIX = crc_matrix(CRC24A_POLYNOMIAL);
  localparam logic [23:0][87:0] CRC24B_MATRIX = crc_matrix(CRC24B_POLYNOMIAL);
  localparam logic [23:0][87:0] CRC16_MATRIX  = crc_matrix(CRC16_POLYNOMIAL);
  localparam logic [23:0][23:0] UNSHIFT       = gf_unshift_matrix();

  logic [63:0]  previous;
  logic         previous_clk;
  logic [63:0]  shifted;

  logic         aligned_valid;
  logic         aligned_first;
  logic [63:0]  aligned_data;
  logic         aligned_strip;
  logic         aligned_end;
  logic         aligned_discard;
  logic         aligned_index_error;
  logic         aligned_length_error;
  logic         aligned_single;
  logic         aligned_crc16;
  logic [3:0]   aligned_slot;
  logic [5:0]   aligned_index;

  logic [23:0]  crc24a;
  logic [23:0]  crc24b;
  logic [15:0]  crc16;
  logic [23:0]  start24a;
  logic [23:0]  start24b;
  logic [23:0]  start16;
  logic [63:0]  payload_data;
  logic         crc_clk;
  logic         finish_clk;
  logic         finish_crc16;

  // leading-zero alignment, cycle after the strip
  // shifting by (-K') mod 64 ends the K' bits on a beat boundary and pushes the filler out of the last beat
  assign shifted = 64'(({token_data, (token_first ? 64'd0 : previous)} << block_align) >> 64);

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (token_valid && token_crc),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= token_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      aligned_end   <= 1'b0;
    end else begin
      aligned_valid <= token_valid && token_crc;
      aligned_end   <= token_valid && token_end;
    end
  end

  always_ff @(posedge clk) begin
    aligned_first        <= token_first;
    aligned_data         <= shifted;
    aligned_strip        <= token_crc_end && !token_single;
    aligned_discard      <= token_discard;
    aligned_index_error  <= token_index_error;
    aligned_length_error <= token_length_error;
    aligned_single       <= token_single;
    aligned_crc16        <= token_crc16;
    aligned_slot         <= token_slot;
    aligned_index        <= token_index;
  end

  // remainders
  // the CRC24A register sees the 24 CRC24B bits as zeros and so ends at the residue times x^24,
  // which the report value multiplies by x^-24
  assign start24a     = aligned_first ? 24'd0 : crc24a;
  assign start24b     = aligned_first ? 24'd0 : crc24b;
  assign start16      = aligned_first ? 24'd0 : {crc16, 8'd0};
  assign payload_data = aligned_strip ? {24'd0, aligned_data[39:0]} : aligned_data;

  clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (aligned_valid),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc24a <= crc_apply(CRC24A_MATRIX, start24a, payload_data);
    crc24b <= crc_apply(CRC24B_MATRIX, start24b, aligned_data);
    crc16  <= 16'(crc_apply(CRC16_MATRIX, start16, aligned_data) >> 8);
  end

  // finished block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
    end else if (aligned_end) begin
      finish_valid <= 1'b1;
    end else if (finish_take) begin
      finish_valid <= 1'b0;
    end
  end

  clock_gate u_finish_gate (
    .clk         (clk),
    .enable      (aligned_end),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    finish_slot         <= aligned_slot;
    finish_index        <= aligned_index;
    finish_words        <= !(aligned_discard || aligned_index_error);
    finish_discard      <= aligned_discard;
    finish_index_error  <= aligned_index_error;
    finish_length_error <= aligned_length_error;
    finish_single       <= aligned_single;
    finish_crc16        <= aligned_crc16;
  end

  // report values
  always_comb begin
    if (!finish_single) begin
      finish_residue = gf_apply(UNSHIFT, crc24a);
    end else if (finish_crc16) begin
      finish_residue = {8'd0, crc16};
    end else begin
      finish_residue = crc24a;
    end
  end

  assign finish_cb_ok = finish_single || !finish_words || (crc24b == 24'd0);

  // checks
  finish_kept: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !(aligned_end && finish_valid && !finish_take));
  remainders_kept: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !(aligned_valid && aligned_first && finish_valid && !finish_take));

endmodule
