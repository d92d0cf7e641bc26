`timescale 1ns/1ps

module bank_gate_tb;

  localparam int MERGE_DEPTH = 20;
  localparam int ROWS = 1024;
  localparam int CREDITS = 4;
  localparam int READS = 4;
  localparam int FLUSH_TIMEOUT = 2000;
  localparam int REPORTED = 20;

  localparam logic [1:0] FULL = 2'd0;
  localparam logic [1:0] HEAD = 2'd1;
  localparam logic [1:0] TAIL = 2'd2;
  localparam logic [1:0] FLUSH = 2'd3;

  typedef struct packed {
    logic [9:0]  row;
    logic [63:0] data;
    logic [1:0]  kind;
    logic [5:0]  split;
    logic [3:0]  slot;
  } word_t;

  typedef struct {
    int          row;
    logic [63:0] value;
    logic [63:0] known;
    string       name;
  } read_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b1;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;
  logic        lane_en = 1'b0;
  logic        dec_valid = 1'b0;
  logic        dec_ready;
  logic [63:0] dec_data = '0;
  logic [3:0]  dec_tb = '0;
  logic [5:0]  dec_index = '0;
  logic        dec_last = 1'b0;
  logic        prm_valid = 1'b0;
  logic [1:0]  prm_op = '0;
  logic [3:0]  prm_slot = '0;
  logic [12:0] prm_base = '0;
  logic [6:0]  prm_count = '0;
  logic [13:0] prm_payload = '0;
  logic [13:0] prm_size = '0;
  logic        prm_crc16 = 1'b0;
  logic [19:0] prm_length = '0;
  logic        lw_valid;
  logic [12:0] lw_addr;
  logic [63:0] lw_data;
  logic [1:0]  lw_kind;
  logic [5:0]  lw_split;
  logic [3:0]  lw_slot;
  logic        lw_last;
  logic        lw_credit = 1'b0;
  logic        rep_valid;
  logic [3:0]  rep_slot;
  logic [5:0]  rep_index;
  logic        rep_words;
  logic        rep_discard;
  logic        rep_index_error;
  logic        rep_length_error;
  logic        rep_cb_ok;
  logic [23:0] rep_residue;
  logic [23:0] rep_power;
  logic        rep_credit = 1'b0;
  logic        bw_valid = 1'b0;
  logic [9:0]  bw_row = '0;
  logic [63:0] bw_data = '0;
  logic [1:0]  bw_kind = '0;
  logic [5:0]  bw_split = '0;
  logic [3:0]  bw_slot = '0;
  logic        bw_credit;
  logic        fack_valid;
  logic [3:0]  fack_slot;
  logic        rd_valid = 1'b0;
  logic [9:0]  rd_row = '0;
  logic        rdd_valid;
  logic [63:0] rdd_data;

  lanebank #(
    .MERGE_DEPTH (MERGE_DEPTH)
  ) dut (.*);

  always #0.5 clk = ~clk;

  // reference memory and bench state
  logic [63:0] expected [ROWS];
  logic [63:0] known    [ROWS];
  bit          dirty    [ROWS];
  bit          acked    [16];
  read_t       reads    [$];

  int    cycle = 0;
  int    credits = CREDITS;
  bit    in_reset = 1'b1;
  string case_name = "power-up";
  int    mismatches = 0;
  int    bench_errors = 0;
  int    words_sent = 0;
  int    reads_checked = 0;
  int    case_mismatches [string];
  string first_failure = "";

  function automatic logic [63:0] half_mask(input logic [1:0] kind, input logic [5:0] split);
    logic [63:0] low;
    low = (64'd1 << split) - 64'd1;
    case (kind)
      HEAD:    return ~low;
      TAIL:    return low;
      FULL:    return '1;
      default: return '0;
    endcase
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic word_t full_word(input int row);
    word_t word;
    word.row = 10'(row);
    word.data = random_word();
    word.kind = FULL;
    word.split = '0;
    word.slot = '0;
    return word;
  endfunction

  function automatic word_t half_word(input int row, input logic [1:0] kind, input logic [5:0] split, input int slot);
    word_t word;
    word.row = 10'(row);
    word.kind = kind;
    word.split = split;
    word.slot = 4'(slot);
    word.data = random_word() & half_mask(kind, split);
    return word;
  endfunction

  function automatic logic [5:0] random_split();
    return 6'(1 + $urandom_range(62));
  endfunction

  task automatic fail(input string message);
    bench_errors++;
    if (first_failure == "")
      first_failure = case_name;
    $display("POWER BENCH FAIL [%0d] %s: %s", cycle, case_name, message);
  endtask

  // sample the outputs of the edge just passed
  task automatic take_read();
    read_t read;
    if (reads.size() == 0) begin
      fail("read data without a request");
      return;
    end
    read = reads.pop_front();
    reads_checked++;
    if ((((rdd_data ^ read.value) & read.known) !== 64'd0)) begin
      mismatches++;
      if (!case_mismatches.exists(read.name))
        case_mismatches[read.name] = 0;
      case_mismatches[read.name]++;
      if (first_failure == "")
        first_failure = read.name;
      if (mismatches <= REPORTED)
        $display("POWER BENCH FAIL [%0d] %s: row %0d (sram %0d address %0d) read %h expected %h", cycle, read.name,
          read.row, read.row % 4, read.row / 4, rdd_data, read.value);

      // The row is taken as read, so that a later case counts only its own
      // mismatches. Unknown bits stay unchecked.
      if (!dirty[read.row]) begin
        expected[read.row] = rdd_data;
        for (int bit_index = 0; bit_index < 64; bit_index++)
          known[read.row][bit_index] = (rdd_data[bit_index] === 1'b0 || rdd_data[bit_index] === 1'b1);
      end
    end
  endtask

  task automatic tick();
    @(posedge clk);
    #0.5;
    cycle++;
    bw_valid = 1'b0;
    rd_valid = 1'b0;
    if (!in_reset) begin
      if (bw_credit === 1'b1)
        credits++;
      else if (bw_credit !== 1'b0)
        fail("bw_credit unknown");
      if (rdd_valid === 1'b1)
        take_read();
      else if (rdd_valid !== 1'b0)
        fail("rdd_valid unknown");
      if (fack_valid === 1'b1)
        acked[fack_slot] = 1'b1;
      else if (fack_valid !== 1'b0)
        fail("fack_valid unknown");
      if (credits > CREDITS)
        fail("more credits than queue entries");
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  // one word for the coming edge, once a credit is there
  task automatic put_word(input word_t word);
    while (credits == 0)
      tick();
    bw_valid = 1'b1;
    bw_row = word.row;
    bw_data = word.data;
    bw_kind = word.kind;
    bw_split = word.split;
    bw_slot = word.slot;
    credits--;
    words_sent++;
    if (word.kind != FLUSH) begin
      logic [63:0] mask;
      mask = half_mask(word.kind, word.split);
      expected[word.row] = (expected[word.row] & ~mask) | (word.data & mask);
      known[word.row] = known[word.row] | mask;
      dirty[word.row] = 1'b1;
    end
  endtask

  function automatic bit read_room();
    return reads.size() < READS;
  endfunction

  // one read request for the coming edge, of a row with no write in flight
  task automatic put_read(input int row);
    read_t read;
    if (!read_room()) begin
      fail("read requested without room");
      return;
    end
    if (dirty[row])
      fail($sformatf("read of row %0d with a write in flight", row));
    rd_valid = 1'b1;
    rd_row = 10'(row);
    read.row = row;
    read.value = expected[row];
    read.known = known[row];
    read.name = case_name;
    reads.push_back(read);
  endtask

  task automatic send(input word_t word);
    put_word(word);
    tick();
  endtask

  task automatic flush(input int slot);
    int waited;
    send_flush(slot);
    waited = 0;
    while (!acked[slot] && waited < FLUSH_TIMEOUT) begin
      tick();
      waited++;
    end
    if (!acked[slot])
      fail($sformatf("no flush acknowledge of slot %0d", slot));
  endtask

  // every slot flushed, every credit and read back, nothing in flight
  task automatic drain();
    int waited;
    for (int slot = 0; slot < 16; slot++)
      flush(slot);
    waited = 0;
    while ((credits != CREDITS || reads.size() != 0) && waited < FLUSH_TIMEOUT) begin
      tick();
      waited++;
    end
    if (credits != CREDITS)
      fail($sformatf("%0d credits back of %0d", credits, CREDITS));
    if (reads.size() != 0)
      fail($sformatf("%0d reads unanswered", reads.size()));
    idle(4);
    for (int row = 0; row < ROWS; row++)
      dirty[row] = 1'b0;
  endtask

  // every row read back through the bank's read port
  task automatic check_all();
    int row;
    row = 0;
    while (row < ROWS) begin
      if (read_room()) begin
        put_read(row);
        row++;
      end
      tick();
    end
    while (reads.size() != 0)
      tick();
  endtask

  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    in_reset = 1'b1;
    idle(cycles);
    rst_n = 1'b1;
    idle(4);
    reads.delete();
    credits = CREDITS;
    for (int slot = 0; slot < 16; slot++)
      acked[slot] = 1'b0;
    in_reset = 1'b0;
  endtask

  // row pool of a case, rows taken without repeats
  int pool [$];

  task automatic new_pool();
    pool.delete();
    for (int row = 0; row < ROWS; row++)
      pool.push_back(row);
    pool.shuffle();
  endtask

  function automatic int take_row(input int sram);
    for (int i = 0; i < pool.size(); i++) begin
      if (sram < 0 || (pool[i] % 4) == sram) begin
        int row;
        row = pool[i];
        pool.delete(i);
        return row;
      end
    end
    $fatal(1, "row pool empty");
  endfunction

  // old contents
  task automatic preload();
    case_name = "preload";
    for (int row = 0; row < ROWS; row++)
      send(full_word(row));
    drain();
    check_all();
  endtask

  // Both halves of a word in consecutive cycles, so that the second looks
  // the table up in the cycle after the first was stored.
  task automatic back_to_back();
    case_name = "back_to_back";
    new_pool();
    for (int round = 0; round < 16; round++) begin
      for (int sram = 0; sram < 4; sram++) begin
        int row;
        logic [5:0] split;
        logic [1:0] first;
        row = take_row(sram);
        split = random_split();
        first = round[0] ? HEAD : TAIL;
        send(half_word(row, first, split, 1));
        send(half_word(row, first ^ 2'b11, split, 1));
        if (round >= 12)
          idle(3);
      end
    end
    drain();
    check_all();
  endtask

  // A full table, then a half that must be written by read-modify-write.
  // Reads of other rows of the same SRAM are granted in the cycle before
  // its read and in the cycle after its write, or stream through the window.
  task automatic table_full(input bit stream_reads);
    word_t held [$];
    case_name = stream_reads ? "table_full_streamed_reads" : "table_full";
    new_pool();
    for (int sram = 0; sram < 4; sram++) begin
      word_t word;
      int target;
      int read_ahead;
      int read_behind;
      target = take_row(sram);
      read_ahead = take_row(sram);
      read_behind = take_row(sram);

      // table one short of full, or full and one entry freed by its partner
      if (held.size() == 0) begin
        for (int entry = 0; entry < MERGE_DEPTH - 1; entry++) begin
          held.push_back(half_word(take_row(-1), TAIL, random_split(), 2));
          send(held[$]);
        end
      end else begin
        word = held.pop_front();
        send(half_word(word.row, HEAD, word.split, word.slot));
      end
      if (stream_reads)
        for (int cycles = 0; cycles < 4; cycles++) begin
          if (read_room())
            put_read(take_row(sram));
          tick();
        end

      // last entry, then at once a half that misses
      held.push_back(half_word(take_row(-1), TAIL, random_split(), 2));
      put_word(held[$]);
      if (stream_reads) begin
        if (read_room())
          put_read(take_row(sram));
      end else begin
        put_read(read_ahead);
      end
      tick();
      put_word(half_word(target, TAIL, random_split(), 3));
      if (stream_reads && read_room())
        put_read(take_row(sram));
      tick();
      if (stream_reads) begin
        for (int cycles = 0; cycles < 8; cycles++) begin
          if (read_room())
            put_read(take_row(sram));
          tick();
        end
      end else begin
        put_read(read_behind);
        tick();
      end
      idle(6);
    end
    drain();
    check_all();
  endtask

  task automatic store_tails(input int count, input int slot, ref int rows [$]);
    for (int entry = 0; entry < count; entry++) begin
      rows.push_back(take_row(-1));
      send(half_word(rows[$], TAIL, random_split(), slot));
    end
  endtask

  task automatic send_flush(input int slot);
    word_t word;
    word = '0;
    word.kind = FLUSH;
    word.slot = 4'(slot);
    acked[slot] = 1'b0;
    send(word);
  endtask

  // Full words sent right behind a flush of two entries, which holds the
  // bank for four cycles, so that every one of them is queued.
  task automatic queue_behind_flush(input int rows [$]);
    int tails [$];
    store_tails(2, 6, tails);
    send_flush(6);
    foreach (rows[i])
      send(full_word(rows[i]));
  endtask

  // A core reset while a flush holds the bank with three words queued
  // behind it. The queued words must be dropped and never written later,
  // also once words are queued again after the reset.
  task automatic reset_with_queue(input int extra);
    int halves [$];
    int queued [$];
    int rows [$];
    logic [63:0] old_value [3];
    case_name = $sformatf("core_reset_%0d", extra);
    new_pool();

    // queue pointers moved on by the extra words
    for (int count = 0; count < extra; count++)
      rows.push_back(take_row(-1));
    queue_behind_flush(rows);
    drain();

    store_tails(8, 5, halves);
    for (int count = 0; count < 3; count++) begin
      queued.push_back(take_row(-1));
      old_value[count] = expected[queued[count]];
    end
    send_flush(5);
    for (int count = 0; count < 3; count++)
      send(full_word(queued[count]));
    idle(3);
    core_reset(16);

    foreach (halves[i])
      known[halves[i]] = '0;
    for (int count = 0; count < 3; count++)
      expected[queued[count]] = old_value[count];
    for (int row = 0; row < ROWS; row++)
      dirty[row] = 1'b0;

    for (int count = 0; count < 3; count++) begin
      put_read(queued[count]);
      tick();
    end
    while (reads.size() != 0)
      tick();

    // the lost halves' rows written again, three words queued at a time
    halves.push_back(take_row(-1));
    while (halves.size() != 0) begin
      rows.delete();
      for (int count = 0; count < 3; count++)
        rows.push_back(halves.pop_front());
      queue_behind_flush(rows);
    end
    drain();
    check_all();
  endtask

  // random words over rows first to first + count - 1, with reads of the
  // other rows beside them
  task automatic traffic(input int first, input int count, input int read_first, input int read_count);
    word_t ops [$];
    word_t later [$];
    int    due [$];
    int    rows [$];
    case_name = $sformatf("traffic_%0d", first);
    for (int row = first; row < first + count; row++)
      rows.push_back(row);
    rows.shuffle();

    foreach (rows[i]) begin
      int choice;
      int slot;
      logic [5:0] split;
      logic [1:0] side;
      for (int k = later.size() - 1; k >= 0; k--) begin
        if (due[k] <= ops.size()) begin
          ops.push_back(later[k]);
          later.delete(k);
          due.delete(k);
        end
      end
      choice = $urandom_range(9);
      slot = 8 + $urandom_range(3);
      split = random_split();
      side = $urandom_range(1) ? HEAD : TAIL;
      if (choice < 4) begin
        ops.push_back(full_word(rows[i]));
      end else if (choice < 6) begin
        ops.push_back(half_word(rows[i], side, split, slot));
        ops.push_back(half_word(rows[i], side ^ 2'b11, split, slot));
      end else if (choice < 8) begin
        ops.push_back(half_word(rows[i], side, split, slot));
        later.push_back(half_word(rows[i], side ^ 2'b11, split, slot));
        due.push_back(ops.size() + 1 + $urandom_range(40));
      end else begin
        ops.push_back(half_word(rows[i], side, split, slot));
      end
    end
    foreach (later[k])
      ops.push_back(later[k]);

    foreach (ops[i]) begin
      put_word(ops[i]);
      if (read_count > 0 && read_room() && $urandom_range(9) < 8)
        put_read(read_first + $urandom_range(read_count - 1));
      tick();
    end
    drain();
    check_all();
  endtask

  initial begin
    int seed;
    int extra;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int row = 0; row < ROWS; row++) begin
      expected[row] = '0;
      known[row] = '0;
      dirty[row] = 1'b0;
    end

    // power-up reset with the clock gates open, so that every gated register
    // takes it; the core resets below keep scan_en low
    idle(4);
    scan_en = 1'b0;
    idle(16);
    rst_n = 1'b1;
    idle(4);
    in_reset = 1'b0;

    preload();
    back_to_back();
    table_full(1'b0);
    table_full(1'b1);
    for (extra = 0; extra < 4; extra++)
      reset_with_queue(extra);
    traffic(0, ROWS / 2, ROWS / 2, ROWS / 2);
    traffic(ROWS / 2, ROWS / 2, 0, ROWS / 2);

    $display("words %0d, reads checked %0d, cycles %0d", words_sent, reads_checked, cycle);
    foreach (case_mismatches[name])
      $display("case %s: %0d mismatches", name, case_mismatches[name]);
    if (mismatches == 0 && bench_errors == 0) begin
      $display("POWER BENCH PASS");
      $finish;
    end else begin
      $display("POWER BENCH FAIL %0d mismatches, %0d other errors, first in %s", mismatches, bench_errors, first_failure);
      $fatal(1);
    end
  end

  initial begin
    #400000;
    $display("POWER BENCH FAIL watchdog in %s", case_name);
    $fatal(1);
  end

endmodule
