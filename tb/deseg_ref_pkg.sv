// verilator lint_off WIDTHEXPAND
// verilator lint_off WIDTHTRUNC
package deseg_ref_pkg;

  typedef bit [63:0] word_t;

  localparam int WINDOW_WORDS = 8192;
  localparam int WINDOW_BITS = 524288;
  localparam int K_MAX = 8448;

  localparam int unsigned POLY_CRC24A = 32'h0086_4CFB;
  localparam int unsigned POLY_CRC24B = 32'h0080_0063;
  localparam int unsigned POLY_CRC16 = 32'h0000_1021;

  typedef enum int {
    CB_NORMAL,
    CB_EARLY_LAST,
    CB_LATE_LAST
  } cb_mode_t;

  typedef enum int {
    PATTERN_RANDOM,
    PATTERN_ONES,
    PATTERN_ZEROS,
    PATTERN_COUNT
  } pattern_t;

  function automatic word_t random_word();
    return {$urandom, $urandom};
  endfunction

  class bit_string;
    word_t words[$];
    int length;

    function new();
      length = 0;
    endfunction

    function bit get(int k);
      return words[k >> 6][k & 63];
    endfunction

    function void set(int k, bit value);
      words[k >> 6][k & 63] = value;
    endfunction

    function void push(bit value);
      if ((length & 63) == 0)
        words.push_back('0);
      words[length >> 6][length & 63] = value;
      length++;
    endfunction

    function void push_word(word_t value, int count);
      for (int j = 0; j < count; j++)
        push(value[j]);
    endfunction

    function void append(bit_string other, int first, int count);
      for (int j = 0; j < count; j++)
        push(other.get(first + j));
    endfunction

    function void zeros(int count);
      words.delete();
      length = 0;
      for (int j = 0; j < (count + 63) / 64; j++)
        words.push_back('0);
      length = count;
    endfunction

    function word_t word(int index);
      if (index < words.size())
        return words[index];
      return '0;
    endfunction
  endclass

  // MSB-first division, the register starting at zero
  function automatic int unsigned crc_of(bit_string s, int first, int count, int unsigned poly, int width);
    int unsigned register_value = 0;
    int unsigned top = 32'd1 << (width - 1);
    int unsigned mask = (32'd1 << width) - 1;
    for (int k = 0; k < count; k++) begin
      bit feedback = s.get(first + k) ^ ((register_value & top) != 0);
      register_value = (register_value << 1) & mask;
      if (feedback)
        register_value ^= poly;
    end
    return register_value;
  endfunction

  // parity bit p0, the remainder's highest bit, goes first
  function automatic void append_crc(bit_string s, int unsigned value, int width);
    for (int j = width - 1; j >= 0; j--)
      s.push(value[j]);
  endfunction

  function automatic int ceil_div(longint a, longint b);
    return int'((a + b - 1) / b);
  endfunction

  typedef class tb_model;

  class cb_job;
    tb_model owner;
    int index;
    int slot_field;
    int index_field;
    cb_mode_t mode;
    word_t beats[$];
    int last_beat;
    bit junk;
    bit early;
    int wait_cycles;
    int not_before;
    int gap_percent;
    bit measure;
    int after_others;

    int lane;
    bit started;
    bit done;
    bit payload_done;
    bit dropped;
    longint first_valid_cycle;
    longint first_accept_cycle;
    longint previous_end;
    longint last_accept_cycle;
    int stall_cycles;

    function new();
      index = 0;
      slot_field = 0;
      index_field = 0;
      mode = CB_NORMAL;
      last_beat = 0;
      junk = 0;
      early = 0;
      wait_cycles = 0;
      not_before = 0;
      gap_percent = 0;
      measure = 0;
      after_others = -1;
      lane = -1;
      started = 0;
      done = 0;
      payload_done = 0;
      dropped = 0;
      first_valid_cycle = -1;
      first_accept_cycle = -1;
      previous_end = -1;
      last_accept_cycle = -1;
      stall_cycles = 0;
    endfunction
  endclass

  class tb_model;
    int serial;
    int slot;
    int c;
    int kprime;
    int k;
    int base;
    bit crc16;
    word_t reserved_bits;

    int p;
    int l;
    longint b;
    longint a;
    int words;
    int beats_per_cb;
    int readout_beats;

    bit_string payload;
    bit_string sent[$];
    cb_job jobs[$];

    bit_string expect_data;
    bit_string dontcare;
    bit expect_tb_crc_ok;
    bit tb_crc_dontcare;
    int expect_cb_fails;
    bit cb_fails_dontcare;
    bit expect_index_error;
    bit expect_length_error;
    int expect_error_cbs;

    int reason;
    int intended;
    int after_status_of;
    int not_before;
    bit hold;
    bit desc_hold;
    longint frozen_until;
    longint desc_cycle;
    bit desc_sent;
    bit status_seen;
    longint status_cycle;
    bit readout_started;
    bit readout_done;
    int readout_count;
    longint last_cb_cycle;
    longint readout_start_cycle;
    longint readout_done_cycle;
    bit dropped;
    bit observed_tb_crc_ok;

    function new();
      serial = -1;
      reason = -1;
      intended = -1;
      after_status_of = -1;
      not_before = 0;
      hold = 0;
      desc_hold = 0;
      frozen_until = 0;
      desc_cycle = -1;
      desc_sent = 0;
      status_seen = 0;
      status_cycle = -1;
      readout_started = 0;
      readout_done = 0;
      readout_count = 0;
      last_cb_cycle = -1;
      readout_start_cycle = -1;
      readout_done_cycle = -1;
      dropped = 0;
      reserved_bits = '0;
      tb_crc_dontcare = 0;
      cb_fails_dontcare = 0;
    endfunction

    function void set_fields(int slot_value, int c_value, int kprime_value, int k_value, int base_value, bit crc16_value);
      slot = slot_value;
      c = c_value;
      kprime = kprime_value;
      k = k_value;
      base = base_value;
      crc16 = crc16_value;
      l = crc16 ? 16 : 24;
      p = (c > 1) ? kprime - 24 : kprime;
      b = longint'(c) * longint'(p);
      a = b - l;
      words = (b > 0) ? ceil_div(b, 64) : 0;
      beats_per_cb = (k > 0) ? ceil_div(k, 64) : 1;
      readout_beats = (a > 0) ? ceil_div(a, 128) : 0;
    endfunction

    // words of the window that the descriptor names, modulo the window
    function bit covers(int word);
      longint span;
      if (c == 0 || p <= 0)
        return 0;
      span = longint'(words);
      if (span >= WINDOW_WORDS)
        return 1;
      return ((word - base + WINDOW_WORDS) % WINDOW_WORDS) < span;
    endfunction

    function bit overlaps(tb_model other);
      if (c == 0 || other.c == 0 || p <= 0 || other.p <= 0)
        return 0;
      if (words >= WINDOW_WORDS || other.words >= WINDOW_WORDS)
        return 1;
      return ((other.base - base + WINDOW_WORDS) % WINDOW_WORDS) < words
          || ((base - other.base + WINDOW_WORDS) % WINDOW_WORDS) < other.words;
    endfunction

    function word_t descriptor();
      word_t d;
      d = reserved_bits;
      d[3:0] = slot[3:0];
      d[10:4] = c[6:0];
      d[24:11] = kprime[13:0];
      d[38:25] = k[13:0];
      d[51:39] = base[12:0];
      d[52] = crc16;
      return d;
    endfunction

    // TB data, TB CRC, code blocks as the decoders deliver them
    function void build(pattern_t pattern);
      bit_string data = new();
      for (longint j = 0; j < a; j++) begin
        case (pattern)
          PATTERN_ONES: data.push(1'b1);
          PATTERN_ZEROS: data.push(1'b0);
          PATTERN_COUNT: data.push(j[0] ^ j[6] ^ j[13]);
          default: data.push($urandom_range(1, 0) == 1);
        endcase
      end
      build_from(data);
    endfunction

    function void build_from(bit_string data);
      bit_string block;
      payload = new();
      payload.append(data, 0, int'(a));
      append_crc(payload, crc_of(payload, 0, int'(a), crc16 ? POLY_CRC16 : POLY_CRC24A, l), l);
      sent.delete();
      for (int r = 0; r < c; r++) begin
        block = new();
        block.append(payload, r * p, p);
        if (c > 1)
          append_crc(block, crc_of(block, 0, p, POLY_CRC24B, 24), 24);
        while (block.length < beats_per_cb * 64)
          block.push($urandom_range(1, 0) == 1);
        sent.push_back(block);
      end
    endfunction

    // a rejected descriptor's blocks: any bits, ceil(K/64) beats each
    function void build_junk();
      bit_string block;
      payload = new();
      sent.delete();
      for (int r = 0; r < c; r++) begin
        block = new();
        for (int j = 0; j < beats_per_cb; j++)
          block.push_word(random_word(), 64);
        sent.push_back(block);
      end
    endfunction

    function void flip(int index, int position);
      sent[index].set(position, !sent[index].get(position));
    endfunction

    function cb_job make_job(int index, cb_mode_t mode = CB_NORMAL, int count = 0);
      cb_job job = new();
      int source = (index < sent.size()) ? index : 0;
      job.owner = this;
      job.index = index;
      job.slot_field = slot;
      job.index_field = index & 63;
      job.mode = mode;
      case (mode)
        CB_EARLY_LAST: begin
          for (int j = 0; j < count; j++)
            job.beats.push_back(sent[source].word(j));
        end
        CB_LATE_LAST: begin
          for (int j = 0; j < beats_per_cb; j++)
            job.beats.push_back(sent[source].word(j));
          for (int j = 0; j < count; j++)
            job.beats.push_back(random_word());
        end
        default: begin
          for (int j = 0; j < beats_per_cb; j++)
            job.beats.push_back(sent[source].word(j));
        end
      endcase
      job.last_beat = job.beats.size() - 1;
      jobs.push_back(job);
      return job;
    endfunction

    // a second delivery of block r: the same bits, or another valid block
    // with its own CRC24B, so that only the repeat itself is in error
    function cb_job make_repeat_job(int index, bit new_data);
      cb_job job = make_job(index);
      bit_string block;
      if (new_data) begin
        block = new();
        for (int j = 0; j < p; j++)
          block.push($urandom_range(1, 0) == 1);
        append_crc(block, crc_of(block, 0, p, POLY_CRC24B, 24), 24);
        while (block.length < beats_per_cb * 64)
          block.push($urandom_range(1, 0) == 1);
        for (int j = 0; j < beats_per_cb; j++)
          job.beats[j] = block.word(j);
      end
      return job;
    endfunction

    function bit others_done(cb_job repeat_job);
      foreach (jobs[n])
        if (jobs[n] != repeat_job && jobs[n].after_others < 0 && !jobs[n].done)
          return 0;
      return 1;
    endfunction

    // the K' bits that a lane takes from a job, zeros after an early dec_last
    function bit_string delivered_block(cb_job job);
      bit_string block = new();
      for (int j = 0; j < kprime; j++) begin
        if (j >= 64 * job.beats.size())
          block.push(1'b0);
        else
          block.push(job.beats[j >> 6][j & 63]);
      end
      return block;
    endfunction

    // expected outcome from the blocks as delivered; of two copies of a block
    // the first is taken, and where they differ the block's bits, the TB CRC
    // and, if their CRC24B results differ, CB_CRC_FAILS are left open
    function void derive();
      bit_string result = new();
      bit_string block;
      bit_string first_copy[];
      bit crc_fail[];
      int delivered[];
      bit fail_now;
      bit differ;
      result.zeros(int'(b));
      delivered = new[c];
      first_copy = new[c];
      crc_fail = new[c];
      expect_cb_fails = 0;
      cb_fails_dontcare = 0;
      expect_index_error = 0;
      expect_length_error = 0;
      expect_error_cbs = 0;
      tb_crc_dontcare = 0;
      dontcare = new();
      dontcare.zeros(int'(a));
      foreach (jobs[n]) begin
        cb_job job = jobs[n];
        if (job.index >= c) begin
          expect_index_error = 1;
          expect_error_cbs++;
          continue;
        end
        block = delivered_block(job);
        fail_now = c > 1 && crc_of(block, 0, kprime, POLY_CRC24B, 24) != 0;
        delivered[job.index]++;
        if (delivered[job.index] > 1) begin
          expect_index_error = 1;
          expect_error_cbs++;
          differ = 0;
          for (int j = 0; j < kprime; j++)
            if (block.get(j) != first_copy[job.index].get(j))
              differ = 1;
          if (differ) begin
            tb_crc_dontcare = 1;
            for (longint j = longint'(job.index) * p; j < longint'(job.index) * p + p && j < a; j++)
              dontcare.set(int'(j), 1'b1);
          end
          if (fail_now != crc_fail[job.index])
            cb_fails_dontcare = 1;
          continue;
        end
        first_copy[job.index] = block;
        crc_fail[job.index] = fail_now;
        if (job.mode != CB_NORMAL) begin
          expect_length_error = 1;
          expect_error_cbs++;
        end
        if (fail_now)
          expect_cb_fails++;
        for (int j = 0; j < p; j++)
          result.set(job.index * p + j, block.get(j));
      end
      expect_tb_crc_ok = crc_of(result, 0, int'(b), crc16 ? POLY_CRC16 : POLY_CRC24A, l) == 0;
      expect_data = new();
      expect_data.append(result, 0, int'(a));
    endfunction

    function bit complete_delivered();
      bit seen[];
      seen = new[c];
      foreach (jobs[n])
        if (jobs[n].payload_done && !jobs[n].dropped && jobs[n].index < c)
          seen[jobs[n].index] = 1;
      foreach (seen[r])
        if (!seen[r])
          return 0;
      return 1;
    endfunction

    function bit all_jobs_started();
      foreach (jobs[n])
        if (!jobs[n].started)
          return 0;
      return 1;
    endfunction

    function bit all_jobs_done();
      foreach (jobs[n])
        if (!jobs[n].done)
          return 0;
      return 1;
    endfunction

    function string describe();
      string name = "CRC24A";
      if (crc16)
        name = "CRC16";
      return $sformatf("TB %0d (slot %0d, C %0d, K' %0d, K %0d, base %0d, %s)", serial, slot, c, kprime, k, base, name);
    endfunction
  endclass

  class axi_request;
    bit write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0] strb;
    int address_delay;
    int data_delay;
    int response_delay;

    bit address_done;
    bit data_done;
    bit completed;
    bit aborted;
    bit reset_hit;
    bit [1:0] resp;
    bit [31:0] rdata;
    longint address_cycle;
    longint data_cycle;
    longint response_cycle;
    longint done_cycle;

    function new(bit is_write, bit [11:0] address, bit [31:0] value, bit [3:0] byte_enables,
                 int address_wait, int data_wait, int response_wait);
      write = is_write;
      addr = address;
      data = value;
      strb = byte_enables;
      address_delay = address_wait;
      data_delay = data_wait;
      response_delay = response_wait;
      address_done = 0;
      data_done = !is_write;
      completed = 0;
      aborted = 0;
      reset_hit = 0;
      resp = 2'b11;
      rdata = '0;
      address_cycle = -1;
      data_cycle = -1;
      response_cycle = -1;
      done_cycle = -1;
    endfunction

    function bit finished();
      return completed || aborted;
    endfunction
  endclass

  // predicted REASON, the checks in the specification's order
  function automatic int size_reason(tb_model t);
    if (t.c == 0 || t.c > 64)
      return 4;
    if (t.kprime > t.k || t.k > K_MAX)
      return 5;
    if (t.c > 1 && (t.kprime < 88 || t.crc16))
      return 5;
    if (t.c == 1 && (t.kprime < t.l + 8 || (t.crc16 && t.kprime > 3840)))
      return 5;
    if (t.b > WINDOW_BITS)
      return 3;
    return 0;
  endfunction

endpackage
