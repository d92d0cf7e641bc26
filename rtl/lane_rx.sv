module lane_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        lane_en,
  input  logic        dec_valid,
  output logic        dec_ready,
  input  logic [63:0] dec_data,
  input  logic [3:0]  dec_tb,
  input  logic [5:0]  dec_index,
  input  logic        dec_last,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [3:0]  head_tb,
  output logic [5:0]  head_index,
  output logic        head_last,
  output logic        head_enable,
  input  logic        head_pop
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

  logic [76:0] entry [2];
  logic [1:0]  entry_clk;
  logic [1:0]  capture;
  logic [1:0]  taken;
  logic [1:0]  occupied;
  logic [1:0]  claimed;
  logic        write_select;
  logic        read_select;

  // entries
  // the free entry behind the head samples the port, dec_valid included, whenever dec_ready is high,
  // so no decoder input passes logic before its flip-flop; each beat keeps the lane enable of the
  // edge that took it, so that a block taken while the bit was set is written even if the bit
  // falls before the block starts
  assign write_select = occupied[read_select] ? !read_select : read_select;

  for (genvar k = 0; k < 2; k++) begin : g_entry
    assign capture[k] = dec_ready && (write_select == 1'(k));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    logic [76:0] stored;

    always_ff @(posedge entry_clk[k]) begin
      stored <= {dec_valid, lane_en, dec_data, dec_tb, dec_index, dec_last};
    end

    assign entry[k] = stored;
  end

  // occupancy
  // dec_ready counts the free entry as filled, so it does not wait for dec_valid,
  // and falls a cycle ahead of the reset register, so that no beat is taken at
  // the edge that resets the lane
  assign occupied[0] = entry[0][76] && !taken[0];
  assign occupied[1] = entry[1][76] && !taken[1];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      claimed[k] = capture[k] || (occupied[k] && !(head_pop && (read_select == 1'(k))));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken       <= 2'b11;
      read_select <= 1'b0;
      dec_ready   <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (capture[k]) begin
          taken[k] <= 1'b0;
        end else if (head_pop && (read_select == 1'(k))) begin
          taken[k] <= 1'b1;
        end
      end
      read_select <= read_select ^ head_pop;
      dec_ready   <= port_rst_n && !(&claimed);
    end
  end

  // head
  assign head_valid = occupied[read_select];
  assign {head_enable, head_data, head_tb, head_index, head_last} = entry[read_select][75:0];

  // checks
  pop_needs_head: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !(head_pop && !head_valid));

endmodule
