module lane_params (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        prm_valid,
  input  logic [1:0]  prm_op,
  input  logic [3:0]  prm_slot,
  input  logic [12:0] prm_base,
  input  logic [6:0]  prm_count,
  input  logic [13:0] prm_payload,
  input  logic [13:0] prm_size,
  input  logic        prm_crc16,
  input  logic [19:0] prm_length,
  input  logic [3:0]  read_slot,
  output logic [1:0]  read_state,
  output logic [12:0] read_base,
  output logic [6:0]  read_count,
  output logic [13:0] read_payload,
  output logic [7:0]  read_last_beat,
  output logic        read_crc16,
  output logic [19:0] read_remainder
);

  logic        update_valid;
  logic [1:0]  update_op;
  logic [3:0]  update_slot;
  logic [12:0] update_base;
  logic [6:0]  update_count;
  logic [13:0] update_payload;
  logic [13:0] update_size;
  logic        update_crc16;
  logic [19:0] update_length;
  logic [7:0]  update_last_beat;
  logic [19:0] update_remainder;

  logic [1:0]  state     [16];
  logic [12:0] base      [16];
  logic [6:0]  count     [16];
  logic [13:0] payload   [16];
  logic [7:0]  last_beat [16];
  logic        crc16     [16];
  logic [19:0] remainder [16];
  logic [15:0] entry_clk;

  // broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= prm_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_op      <= prm_op;
    update_slot    <= prm_slot;
    update_base    <= prm_base;
    update_count   <= prm_count;
    update_payload <= prm_payload;
    update_size    <= prm_size;
    update_crc16   <= prm_crc16;
    update_length  <= prm_length;
  end

  // the entry keeps ceil(K/64) - 1 in place of K, and B - P in place of B
  assign update_last_beat = 8'((update_size - 14'd1) >> 6);
  assign update_remainder = update_length - {6'd0, update_payload};

  // entries
  // every operation rewrites the whole entry; only the state matters after a clear, a close or a discard
  for (genvar i = 0; i < 16; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (update_valid && (update_slot == 4'(i)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [1:0]  entry_state;
    logic [12:0] entry_base;
    logic [6:0]  entry_count;
    logic [13:0] entry_payload;
    logic [7:0]  entry_last_beat;
    logic        entry_crc16;
    logic [19:0] entry_remainder;

    always_ff @(posedge entry_clk[i]) begin
      if (!rst_n) begin
        entry_state <= 2'd0;
      end else begin
        entry_state <= update_op;
      end
    end

    always_ff @(posedge entry_clk[i]) begin
      entry_base      <= update_base;
      entry_count     <= update_count;
      entry_payload   <= update_payload;
      entry_last_beat <= update_last_beat;
      entry_crc16     <= update_crc16;
      entry_remainder <= update_remainder;
    end

    assign state[i]     = entry_state;
    assign base[i]      = entry_base;
    assign count[i]     = entry_count;
    assign payload[i]   = entry_payload;
    assign last_beat[i] = entry_last_beat;
    assign crc16[i]     = entry_crc16;
    assign remainder[i] = entry_remainder;
  end

  // lookup
  assign read_state     = state[read_slot];
  assign read_base      = base[read_slot];
  assign read_count     = count[read_slot];
  assign read_payload   = payload[read_slot];
  assign read_last_beat = last_beat[read_slot];
  assign read_crc16     = crc16[read_slot];
  assign read_remainder = remainder[read_slot];

endmodule
