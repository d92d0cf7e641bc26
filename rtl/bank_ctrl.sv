module bank_ctrl #(
  parameter int MERGE_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        q_valid,
  input  logic [9:0]  q_row,
  input  logic [63:0] q_data,
  input  logic [1:0]  q_kind,
  input  logic [5:0]  q_split,
  input  logic [3:0]  q_slot,
  output logic        q_pop,
  output logic        fack_valid,
  output logic [3:0]  fack_slot,
  input  logic        rd_valid,
  input  logic [9:0]  rd_row,
  output logic        rdd_valid,
  output logic [63:0] rdd_data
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

  localparam logic [1:0] KIND_FULL  = 2'd0;
  localparam logic [1:0] KIND_FLUSH = 2'd3;
  localparam int READ_DEPTH = 4;

  // bank input register
  logic        in_valid;
  logic [9:0]  in_row;
  logic [63:0] in_data;
  logic [1:0]  in_kind;
  logic [5:0]  in_split;
  logic [3:0]  in_slot;
  logic        in_clk;

  // second cycle of a read-modify-write
  logic        rmw_valid;
  logic [9:0]  rmw_row;
  logic [63:0] rmw_data;
  logic [5:0]  rmw_split;
  logic        rmw_tail;
  logic        rmw_load;
  logic        rmw_clk;
  logic [63:0] rmw_mask;
  logic [63:0] rmw_word;

  // merge table
  logic                        hit;
  logic                        found;
  logic                        full;
  logic [63:0]                 select_data;
  logic [9:0]                  select_row;
  logic [5:0]                  select_split;
  logic                        select_tail;
  logic                        store;
  logic                        free;
  logic [MERGE_DEPTH-1:0]      entry_valid;
  logic [MERGE_DEPTH-1:0][3:0] entry_slot;

  // write side
  logic        is_full;
  logic        is_half;
  logic        is_flush;
  logic        hold;
  logic        go;
  logic        write_now;
  logic        rmw_start;
  logic        flush_done;
  logic        consume;
  logic [9:0]  op_row;
  logic [9:0]  write_row;
  logic [63:0] write_data;
  logic [3:0]  write_use;

  // read-out side
  logic [9:0]  read_row [READ_DEPTH];
  logic [READ_DEPTH-1:0] read_entry_clk;
  logic [1:0]  read_head;
  logic [1:0]  read_tail;
  logic [2:0]  read_count;
  logic [2:0]  read_wait;
  logic        read_head_valid;
  logic [9:0]  read_head_row;
  logic        read_force;
  logic [3:0]  read_grant;
  logic        read_issue;
  logic        read_pending;
  logic [1:0]  read_pending_sram;
  logic        rdd_clk;

  // sram ports
  logic [3:0]       sram_enable;
  logic [3:0]       sram_clock_enable;
  logic [3:0]       sram_write;
  logic [7:0]       sram_address   [4];
  logic [63:0]      sram_read_data [4];

  // input register
  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (q_pop),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_row   <= q_row;
    in_data  <= q_data;
    in_kind  <= q_kind;
    in_split <= q_split;
    in_slot  <= q_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else if (q_pop)
      in_valid <= 1'b1;
    else if (consume)
      in_valid <= 1'b0;
  end

  assign is_full  = (in_kind == KIND_FULL);
  assign is_flush = (in_kind == KIND_FLUSH);
  assign is_half  = !is_full && !is_flush;

  // merge table
  bank_merge #(
    .DEPTH (MERGE_DEPTH)
  ) u_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .op_row       (in_row),
    .op_tail      (in_kind[1]),
    .op_flush     (is_flush),
    .op_slot      (in_slot),
    .op_data      (in_data),
    .op_split     (in_split),
    .hit          (hit),
    .found        (found),
    .full         (full),
    .select_data  (select_data),
    .select_row   (select_row),
    .select_split (select_split),
    .select_tail  (select_tail),
    .store        (store),
    .free         (free),
    .entry_valid  (entry_valid),
    .entry_slot   (entry_slot)
  );

  // write decision
  assign read_force = read_head_valid && (read_wait >= 3'd4);
  assign hold       = rmw_valid || read_force;
  assign go         = in_valid && !hold;

  assign write_now  = go && (is_full || (is_half && hit));
  assign rmw_start  = go && ((is_half && !hit && full) || (is_flush && found));
  assign store      = go && is_half && !hit && !full;
  assign free       = go && ((is_half && hit) || (is_flush && found));
  assign flush_done = go && is_flush && !found;
  assign consume    = go && !(is_flush && found);
  assign q_pop      = q_valid && (!in_valid || consume);

  assign op_row    = is_flush ? select_row : in_row;
  assign write_row = rmw_valid ? rmw_row : op_row;

  // read-modify-write, first cycle
  assign rmw_load = go && (is_flush || (is_half && full));

  clock_gate u_rmw_gate (
    .clk         (clk),
    .enable      (rmw_load),
    .test_enable (scan_en),
    .gated_clk   (rmw_clk)
  );

  always_ff @(posedge rmw_clk) begin
    rmw_row   <= op_row;
    rmw_data  <= is_flush ? select_data : in_data;
    rmw_split <= is_flush ? select_split : in_split;
    rmw_tail  <= is_flush ? select_tail : in_kind[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rmw_valid <= 1'b0;
    else
      rmw_valid <= rmw_start;
  end

  // read-modify-write, second cycle
  always_comb begin
    for (int b = 0; b < 64; b++)
      rmw_mask[b] = ((6'(b) < rmw_split) == rmw_tail);
  end

  assign rmw_word = (rmw_data & rmw_mask) | (sram_read_data[rmw_row[1:0]] & ~rmw_mask);

  // sram data and port use
  assign write_data = rmw_valid ? rmw_word : (in_data | select_data);

  // a forced read still yields to the second cycle of a read-modify-write, so that the write merges into the word it read
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      write_use[t]    = (rmw_valid || write_now || rmw_start) && (write_row[1:0] == 2'(t));
      read_grant[t]   = read_head_valid && (read_head_row[1:0] == 2'(t)) && !write_use[t];
      sram_enable[t]  = write_use[t] || read_grant[t];
      sram_clock_enable[t] = write_use[t] || read_grant[t];
      sram_write[t]   = (rmw_valid || write_now) && (write_row[1:0] == 2'(t));
      sram_address[t] = read_grant[t] ? read_head_row[9:2] : write_row[9:2];
    end
  end

  assign read_issue = |read_grant;

  sram_1rw u_sram0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (sram_clock_enable[0]),
    .enable       (sram_enable[0]),
    .write        (sram_write[0]),
    .address      (sram_address[0]),
    .write_data   (write_data),
    .read_data    (sram_read_data[0])
  );

  sram_1rw u_sram1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (sram_clock_enable[1]),
    .enable       (sram_enable[1]),
    .write        (sram_write[1]),
    .address      (sram_address[1]),
    .write_data   (write_data),
    .read_data    (sram_read_data[1])
  );

  sram_1rw u_sram2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (sram_clock_enable[2]),
    .enable       (sram_enable[2]),
    .write        (sram_write[2]),
    .address      (sram_address[2]),
    .write_data   (write_data),
    .read_data    (sram_read_data[2])
  );

  sram_1rw u_sram3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (sram_clock_enable[3]),
    .enable       (sram_enable[3]),
    .write        (sram_write[3]),
    .address      (sram_address[3]),
    .write_data   (write_data),
    .read_data    (sram_read_data[3])
  );

  // flush acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n)
      fack_valid <= 1'b0;
    else
      fack_valid <= flush_done;
  end

  always_ff @(posedge clk) begin
    fack_slot <= in_slot;
  end

  // read request queue
  for (genvar k = 0; k < READ_DEPTH; k++) begin : g_read
    clock_gate u_gate (
      .clk         (clk),
      .enable      (rd_valid && (read_tail == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (read_entry_clk[k])
    );

    logic [9:0] row;

    always_ff @(posedge read_entry_clk[k]) begin
      row <= rd_row;
    end

    assign read_row[k] = row;
  end

  assign read_head_valid = (read_count != 3'd0);
  assign read_head_row   = read_row[read_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_head  <= 2'd0;
      read_tail  <= 2'd0;
      read_count <= 3'd0;
      read_wait  <= 3'd0;
    end else begin
      if (rd_valid)
        read_tail <= read_tail + 2'd1;
      if (read_issue)
        read_head <= read_head + 2'd1;
      if (rd_valid && !read_issue)
        read_count <= read_count + 3'd1;
      else if (!rd_valid && read_issue)
        read_count <= read_count - 3'd1;
      if (read_issue || !read_head_valid)
        read_wait <= 3'd0;
      else
        read_wait <= read_wait + 3'd1;
    end
  end

  // read response, two cycles after the issue
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= read_issue;
  end

  always_ff @(posedge clk) begin
    read_pending_sram <= read_head_row[1:0];
  end

  clock_gate u_rdd_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (rdd_clk)
  );

  always_ff @(posedge rdd_clk) begin
    rdd_data <= sram_read_data[read_pending_sram];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rdd_valid <= 1'b0;
    else
      rdd_valid <= read_pending;
  end

  // checks
  function automatic logic slot_in_table(input logic [3:0] slot);
    logic present;
    present = 1'b0;
    for (int i = 0; i < MERGE_DEPTH; i++)
      present = present | (entry_valid[i] && (entry_slot[i] == slot));
    return present;
  endfunction

  read_queue_room: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1)
    !rd_valid || (read_count < 3'(READ_DEPTH)) || read_issue);

  read_wait_bound: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1)
    !read_head_valid || read_issue || (read_wait < 3'd5));

  rmw_read_port: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1)
    !rmw_start || (sram_enable[op_row[1:0]] && !sram_write[op_row[1:0]] && (sram_address[op_row[1:0]] == op_row[9:2])));

  rmw_write_next: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1)
    !$past(rmw_start) || (rmw_valid && (rmw_row == $past(op_row))));

  rmw_write_port: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1)
    !rmw_valid || (sram_write[rmw_row[1:0]] && (sram_address[rmw_row[1:0]] == rmw_row[9:2]) && !read_grant[rmw_row[1:0]]));

  fack_table_clear: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1)
    !fack_valid || !slot_in_table(fack_slot));

endmodule
