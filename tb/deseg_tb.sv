// verilator lint_off WIDTHEXPAND
// verilator lint_off WIDTHTRUNC
// ports are driven with nonblocking assignments from the bench's initial processes
// verilator lint_off INITIALDLY
module deseg_tb;
  import deseg_ref_pkg::*;

  localparam int LANES = 8;
  localparam int SLOTS = 16;
  localparam int RESET_RISE = 21;
  localparam int FREEZE_CYCLES = 48;
  localparam int ORDER_MARGIN = 500;
  localparam int UNLOAD_LIMIT = 140;
  localparam int AXI_TIMEOUT = 4000;
  localparam int LANE_EN_SETTLE = 4;
  localparam int REASON_AT_RETIRE = -2;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_SLOTS = 12'h008;
  localparam bit [11:0] ADDR_TB_COUNT = 12'h00C;
  localparam bit [11:0] ADDR_TB_CRC_FAIL_COUNT = 12'h010;
  localparam bit [11:0] ADDR_CB_CRC_FAIL_COUNT = 12'h014;
  localparam bit [11:0] ADDR_REJECT_COUNT = 12'h018;
  localparam bit [11:0] ADDR_ERROR_COUNT = 12'h01C;
  localparam bit [31:0] ID_VALUE = 32'h4453_4547;
  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  logic [7:0] dec_valid;
  logic [7:0] dec_ready;
  logic [511:0] dec_data;
  logic [31:0] dec_tb;
  logic [47:0] dec_index;
  logic [7:0] dec_last;

  logic desc_valid;
  logic desc_ready;
  logic [63:0] desc_data;

  logic sts_valid;
  logic sts_ready;
  logic [31:0] sts_data;

  logic ro_valid;
  logic ro_ready;
  logic [127:0] ro_data;
  logic ro_last;
  logic [3:0] ro_tb;
  logic [4:0] ro_bytes;

  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  deseg dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_tb(dec_tb),
    .dec_index(dec_index),
    .dec_last(dec_last),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .sts_valid(sts_valid),
    .sts_ready(sts_ready),
    .sts_data(sts_data),
    .ro_valid(ro_valid),
    .ro_ready(ro_ready),
    .ro_data(ro_data),
    .ro_last(ro_last),
    .ro_tb(ro_tb),
    .ro_bytes(ro_bytes),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real period_ns;
  realtime half_period;
  longint max_cycles;

  // clocks, axi_clk rising with every second clk edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    half_period = period_ns * 1ns / 2.0;
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      /* verilator lint_off ZERODLY */
      #(half_period);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(half_period);
      /* verilator lint_on ZERODLY */
      clk = 1'b0;
    end
  end

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    dec_valid = '0;
    dec_data = '0;
    dec_tb = '0;
    dec_index = '0;
    dec_last = '0;
    desc_valid = 1'b0;
    desc_data = '0;
    sts_ready = 1'b0;
    ro_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // bench state
  longint cycle = 0;
  bit bench_started = 0;
  bit checks_armed = 0;

  int core_reset_request = 0;
  int core_reset_left = 0;
  int axi_reset_request = 0;
  int axi_reset_left = 0;
  bit core_in_reset = 0;
  longint reset_edge = -1;
  longint check_low_until = -1;
  int core_resets = 0;
  int axi_resets = 0;
  longint reset_last_low = -1;
  int reset_step = -1;
  longint axi_fall_edge = -1;
  int axi_parity = 0;
  tb_model reset_desc_dropped[$];
  bit axi_in_reset = 0;
  longint axi_reset_first = -1;
  longint axi_reset_last = -1;
  bit [3:0] ready_back_pending = '0;
  longint ready_back_cycle[4];

  tb_model desc_queue[$];
  tb_model desc_current;
  tb_model slot_tb[SLOTS];
  tb_model busy_rejects[SLOTS][$];
  tb_model serial_map[int];
  int next_serial = 0;

  cb_job lane_queue[LANES][$];
  cb_job lane_job[LANES];
  int lane_beat[LANES];
  int lane_gap[LANES];
  bit [7:0] lane_enabled_known = '0;
  longint lane_idle_since[LANES];
  longint lane_last_end[LANES];
  bit lane_isolated[LANES];
  bit [63:0] lane_junk_fields[LANES];
  longint last_dec_activity = -1000;

  tb_model ro_current;
  int ro_beat;
  int ro_gaps;
  bit ro_ready_steady;
  longint ro_packet_start;
  int ro_packets_cut = 0;
  int ro_ready_percent = 100;
  bit ro_hold = 0;
  int sts_ready_percent = 100;
  bit sts_hold = 0;

  // the last read-out beat of one TB is held until a set cycle
  tb_model ro_last_held = null;
  longint ro_last_release = 0;

  int desc_low_streak = 0;
  int sts_ready_streak = 0;
  int status_words = 0;
  int largest_c = 0;
  int readout_packets = 0;
  int tbs_checked = 0;

  // expected counters since their last clear
  int exp_accepted_retired = 0;
  int exp_rejected_other = 0;
  int exp_rejected_busy = 0;
  int exp_tb_crc_fail = 0;
  int exp_tb_crc_other = 0;
  int exp_tb_crc_busy = 0;
  int exp_cb_crc_fail = 0;
  int exp_reject = 0;
  int exp_error = 0;
  int tb_count_reading = -1;
  int tb_crc_fail_reading = -1;

  int unload_max = 0;
  string unload_worst = "";
  int unload_count = 0;
  int rate_checked_cbs = 0;
  int rate_checked_packets = 0;

  // outputs as presented at the last clk edge, and as they stand now
  logic [7:0] seen_dec_ready = '0;
  logic seen_desc_ready = 1'b0;
  logic seen_sts_valid = 1'b0;
  logic [31:0] seen_sts_data = '0;
  logic seen_ro_valid = 1'b0;
  logic [127:0] seen_ro_data = '0;
  logic seen_ro_last = 1'b0;
  logic [3:0] seen_ro_tb = '0;
  logic [4:0] seen_ro_bytes = '0;
  logic seen_awready = 1'b0;
  logic seen_wready = 1'b0;
  logic seen_bvalid = 1'b0;
  logic [1:0] seen_bresp = '0;
  logic seen_arready = 1'b0;
  logic seen_rvalid = 1'b0;
  logic [31:0] seen_rdata = '0;
  logic [1:0] seen_rresp = '0;

  bit previous_ro_valid = 0;
  bit previous_ro_ready = 0;
  logic [137:0] previous_ro = '0;
  bit previous_sts_valid = 0;
  bit previous_sts_ready = 0;
  logic [31:0] previous_sts_data = '0;

  // axi master and monitor state
  axi_request write_queue[$];
  axi_request read_queue[$];
  axi_request write_current;
  axi_request read_current;
  int write_address_wait;
  int write_data_wait;
  int write_response_wait;
  int read_address_wait;
  int read_response_wait;
  int axi_outstanding_reads = 0;
  int axi_aw_count = 0;
  int axi_w_count = 0;
  int axi_b_count = 0;
  bit axi_previous_rvalid = 0;
  bit axi_previous_rready = 0;
  logic [33:0] axi_previous_r = '0;
  bit axi_previous_bvalid = 0;
  bit axi_previous_bready = 0;
  logic [1:0] axi_previous_b = '0;

  // failure reporting; +keep_going lists every mismatch before the run ends
  bit keep_going = 0;
  bit trace_resets = 0;
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL [%0d] %s", cycle, message);
    if (!keep_going)
      $error("%s", message);
  endfunction

  // a mismatch whose run goes on to its other checks and fails at its end
  string deferred[$];

  function automatic void fail_at_end(string message);
    $display("BENCH FAIL [%0d] %s", cycle, message);
    deferred.push_back($sformatf("[%0d] %s", cycle, message));
  endfunction

  function automatic void bench_fault(string message);
    $display("BENCH FAIL [%0d] bench: %s", cycle, message);
    $error("bench: %s", message);
  endfunction

  function automatic void expect_equal(string what, longint got, longint expected);
    if (got != expected)
      fail($sformatf("%s: expected %0d (0x%0h), got %0d (0x%0h)", what, expected, expected, got, got));
  endfunction

  // slot state as the bench sees it
  function automatic bit stable_busy(tb_model x);
    if (!x.all_jobs_started())
      return 1;
    if (x.reason == 0 && x.readout_beats - x.readout_count > FREEZE_CYCLES)
      return 1;
    return 0;
  endfunction

  function automatic int predict(tb_model t, output bit hazard, output string why);
    tb_model x;
    bit overlap_stable = 0;
    int r;
    hazard = 0;
    why = "";
    x = slot_tb[t.slot];
    if (x != null) begin
      if (!stable_busy(x)) begin
        hazard = 1;
        why = $sformatf("slot %0d may retire %s during the check", t.slot, x.describe());
      end
      return 1;
    end
    r = size_reason(t);
    if (r != 0)
      return r;
    for (int s = 0; s < SLOTS; s++) begin
      x = slot_tb[s];
      if (x == null || !t.overlaps(x))
        continue;
      if (x.reason == 0 && stable_busy(x))
        overlap_stable = 1;
      else begin
        hazard = 1;
        why = $sformatf("region shared with %s, which is retiring or discarding", x.describe());
      end
    end
    if (overlap_stable) begin
      hazard = 0;
      return 2;
    end
    return 0;
  endfunction

  function automatic void freeze_dependencies(tb_model t);
    tb_model x;
    for (int s = 0; s < SLOTS; s++) begin
      x = slot_tb[s];
      if (x == null)
        continue;
      if (s == t.slot || t.overlaps(x))
        if (x.frozen_until < cycle + FREEZE_CYCLES)
          x.frozen_until = cycle + FREEZE_CYCLES;
    end
  endfunction

  function automatic bit status_seen_of(int serial);
    if (serial < 0)
      return 1;
    if (!serial_map.exists(serial))
      return 1;
    return serial_map[serial].status_seen || serial_map[serial].dropped;
  endfunction

  function automatic bit desc_may_start(tb_model t);
    bit hazard;
    string why;
    int r;
    if (t.desc_hold || t.not_before > cycle)
      return 0;
    if (!status_seen_of(t.after_status_of))
      return 0;
    if (t.intended == REASON_AT_RETIRE)
      return 1;
    r = predict(t, hazard, why);
    return !hazard;
  endfunction

  // descriptor transfer
  function automatic void desc_transfer(tb_model t);
    bit hazard;
    string why;
    int r;
    if (t.intended == REASON_AT_RETIRE) begin
      t.reason = REASON_AT_RETIRE;
      t.desc_sent = 1;
      t.desc_cycle = cycle;
      slot_tb[t.slot] = t;
      return;
    end
    r = predict(t, hazard, why);
    if (hazard)
      bench_fault($sformatf("outcome of %s is not determined: %s", t.describe(), why));
    if (t.intended >= 0 && r != t.intended)
      bench_fault($sformatf("%s: test intends REASON %0d, state gives %0d", t.describe(), t.intended, r));
    t.reason = r;
    t.desc_sent = 1;
    t.desc_cycle = cycle;
    freeze_dependencies(t);
    if (r == 1) begin
      busy_rejects[t.slot].push_back(t);
      exp_reject++;
    end else begin
      slot_tb[t.slot] = t;
      if (r != 0)
        exp_reject++;
    end
  endfunction

  // status words
  function automatic void status_word(logic [31:0] word);
    int s = int'(word[3:0]);
    tb_model t;
    status_words++;
    if ($isunknown(word)) begin
      fail($sformatf("status word has unknown bits: %h", word));
      return;
    end
    if (word[31:18] != 0)
      fail($sformatf("status word %h: reserved bits [31:18] not zero", word));
    if (word[12] && word[15:13] == 3'd1) begin
      if (busy_rejects[s].size() == 0) begin
        fail($sformatf("status word %h: slot-busy rejection for slot %0d that the bench did not send", word, s));
        return;
      end
      t = busy_rejects[s].pop_front();
      expect_equal($sformatf("%s status TB_CRC_OK", t.describe()), word[4], 0);
      expect_equal($sformatf("%s status CB_CRC_FAILS", t.describe()), word[11:5], 0);
      expect_equal($sformatf("%s status INDEX_ERROR", t.describe()), word[16], 0);
      expect_equal($sformatf("%s status LENGTH_ERROR", t.describe()), word[17], 0);
      t.status_seen = 1;
      t.status_cycle = cycle;
      exp_rejected_busy++;
      exp_tb_crc_busy++;
      return;
    end
    t = slot_tb[s];
    if (t == null) begin
      fail($sformatf("status word %h for slot %0d, which holds no TB", word, s));
      return;
    end
    if (t.reason == 0) begin
      if (!t.readout_done)
        fail($sformatf("%s: status word %h before its last read-out beat", t.describe(), word));
      for (int x = 0; x < SLOTS; x++) begin
        tb_model o = slot_tb[x];
        if (o != null && o != t && o.reason == 0 && o.readout_done && o.readout_done_cycle + 20 < t.readout_done_cycle)
          fail($sformatf("%s: status word ahead of that of %s, whose read-out ended %0d cycles earlier",
                         t.describe(), o.describe(), t.readout_done_cycle - o.readout_done_cycle));
      end
      if (word[12] != 0 || word[15:13] != 0)
        fail($sformatf("%s: accepted TB reported rejected, status %h", t.describe(), word));
      if (!t.tb_crc_dontcare)
        expect_equal($sformatf("%s status TB_CRC_OK", t.describe()), word[4], t.expect_tb_crc_ok);
      if (!t.cb_fails_dontcare)
        expect_equal($sformatf("%s status CB_CRC_FAILS", t.describe()), word[11:5], t.expect_cb_fails);
      expect_equal($sformatf("%s status INDEX_ERROR", t.describe()), word[16], t.expect_index_error);
      expect_equal($sformatf("%s status LENGTH_ERROR", t.describe()), word[17], t.expect_length_error);
      t.observed_tb_crc_ok = word[4];
      exp_accepted_retired++;
      if (!word[4])
        exp_tb_crc_fail++;
      exp_cb_crc_fail += t.cb_fails_dontcare ? int'(word[11:5]) : t.expect_cb_fails;
      exp_error += t.expect_error_cbs;
      tbs_checked++;
    end else begin
      if (!t.all_jobs_done())
        fail($sformatf("%s: status word %h before its %0d blocks were all taken", t.describe(), word, t.c));
      expect_equal($sformatf("%s status REJECTED", t.describe()), word[12], 1);
      expect_equal($sformatf("%s status REASON", t.describe()), word[15:13], t.reason);
      expect_equal($sformatf("%s status TB_CRC_OK", t.describe()), word[4], 0);
      expect_equal($sformatf("%s status CB_CRC_FAILS", t.describe()), word[11:5], 0);
      expect_equal($sformatf("%s status INDEX_ERROR", t.describe()), word[16], 0);
      expect_equal($sformatf("%s status LENGTH_ERROR", t.describe()), word[17], 0);
      exp_rejected_other++;
      exp_tb_crc_other++;
    end
    t.status_seen = 1;
    t.status_cycle = cycle;
    slot_tb[s] = null;

    // a descriptor over this TB's words counts it only if it retired after edge 27
    for (int x = 0; x < SLOTS; x++) begin
      tb_model o = slot_tb[x];
      if (o != null && o.reason == REASON_AT_RETIRE && o.overlaps(t)) begin
        o.reason = (cycle - o.desc_cycle <= 28) ? 0 : 2;
        if (o.reason != 0)
          exp_reject++;
        o.hold = 0;
        $display("%s: taken at cycle %0d, overlapping %s whose status word came %0d cycles later, expected REASON %0d",
                 o.describe(), o.desc_cycle, t.describe(), cycle - o.desc_cycle, o.reason);
      end
    end
  endfunction

  // read-out beats
  function automatic void readout_beat();
    tb_model t;
    int s = int'(seen_ro_tb);
    int bytes;
    int valid_bits;
    logic [127:0] expected;
    logic [127:0] mask;
    if ($isunknown({seen_ro_tb, seen_ro_bytes, seen_ro_last})) begin
      fail($sformatf("read-out beat with unknown control bits: tb %b bytes %b last %b",
                     seen_ro_tb, seen_ro_bytes, seen_ro_last));
      return;
    end
    if (ro_current == null) begin
      t = slot_tb[s];
      if (t == null || t.reason != 0) begin
        fail($sformatf("read-out packet for slot %0d, which holds no accepted TB", s));
        return;
      end
      if (t.readout_started) begin
        fail($sformatf("%s read out a second time", t.describe()));
        return;
      end
      if (!t.complete_delivered())
        fail($sformatf("%s read out before all its blocks were taken", t.describe()));
      for (int x = 0; x < SLOTS; x++) begin
        tb_model o = slot_tb[x];
        if (o != null && o != t && o.reason == 0 && !o.readout_started && o.complete_delivered()
            && o.last_cb_cycle + ORDER_MARGIN < t.last_cb_cycle)
          fail($sformatf("%s read out ahead of %s, whose blocks all arrived %0d cycles earlier",
                         t.describe(), o.describe(), t.last_cb_cycle - o.last_cb_cycle));
      end
      ro_current = t;
      ro_beat = 0;
      ro_gaps = 0;
      ro_ready_steady = 1;
      ro_packet_start = cycle;
      t.readout_started = 1;
      t.readout_start_cycle = cycle;
    end
    t = ro_current;
    if (s != t.slot)
      fail($sformatf("%s beat %0d: ro_tb %0d", t.describe(), ro_beat, s));
    bytes = (ro_beat < t.readout_beats - 1) ? 16 : ceil_div(t.a - 128 * longint'(ro_beat), 8);
    expect_equal($sformatf("%s beat %0d ro_bytes", t.describe(), ro_beat), seen_ro_bytes, bytes);
    expect_equal($sformatf("%s beat %0d ro_last", t.describe(), ro_beat), seen_ro_last, ro_beat == t.readout_beats - 1);
    valid_bits = (ro_beat < t.readout_beats - 1) ? 128 : int'(t.a - 128 * longint'(ro_beat));
    expected = {t.expect_data.word(2 * ro_beat + 1), t.expect_data.word(2 * ro_beat)};
    mask = ~{t.dontcare.word(2 * ro_beat + 1), t.dontcare.word(2 * ro_beat)};
    if (valid_bits < 128)
      mask &= (128'd1 << valid_bits) - 128'd1;
    if (((seen_ro_data ^ expected) & mask) !== '0) begin
      for (int j = 0; j < 128; j++)
        if (mask[j] && seen_ro_data[j] !== expected[j]) begin
          fail($sformatf("%s read-out bit %0d (beat %0d bit %0d): expected %b, got %b; beat %h, expected %h",
                         t.describe(), 128 * ro_beat + j, ro_beat, j, expected[j], seen_ro_data[j], seen_ro_data, expected));
          break;
        end
    end
    ro_beat++;
    t.readout_count = ro_beat;
    if (ro_beat == t.readout_beats || seen_ro_last === 1'b1) begin
      t.readout_done = 1;
      t.readout_done_cycle = cycle;
      readout_packets++;
      if (ro_ready_steady && last_dec_activity + 40 < ro_packet_start) begin
        rate_checked_packets++;
        if (ro_gaps != 0)
          fail($sformatf("%s: %0d idle cycles inside its read-out with ro_ready high and no block traffic",
                         t.describe(), ro_gaps));
      end
      ro_current = null;
    end
  endfunction

  // decoder lanes
  function automatic bit job_may_start(cb_job j, int lane);
    tb_model t = j.owner;
    if (j.not_before > cycle)
      return 0;
    if (j.junk)
      return 1;
    if (!lane_enabled_known[lane])
      return 0;
    if (j.early)
      return t != null && !t.dropped;
    if (t == null || !t.desc_sent || t.dropped)
      return 0;
    if (cycle < t.desc_cycle + j.wait_cycles)
      return 0;
    if (cycle < t.frozen_until)
      return 0;
    if (t.hold)
      return 0;
    if (j.after_others >= 0 && !(t.others_done(j) && cycle >= t.last_cb_cycle + j.after_others))
      return 0;
    return 1;
  endfunction

  function automatic void job_finished(cb_job j, int lane);
    int unload;
    j.done = 1;
    j.last_accept_cycle = cycle;
    if (j.owner != null && !j.dropped && j.owner.last_cb_cycle < cycle)
      j.owner.last_cb_cycle = cycle;
    if (j.early && !j.dropped && (!j.owner.desc_sent || j.last_accept_cycle <= j.owner.desc_cycle))
      fail($sformatf("%s block %0d on lane %0d completed before its descriptor was taken",
                     j.owner.describe(), j.index, lane));
    if (j.measure && !j.dropped) begin
      unload = int'(j.last_accept_cycle - j.first_valid_cycle);
      unload_count++;
      if (unload > unload_max) begin
        unload_max = unload;
        unload_worst = $sformatf("%s block %0d on lane %0d", j.owner.describe(), j.index, lane);
      end
    end
    if (lane_isolated[lane] && !j.dropped) begin
      rate_checked_cbs++;
      if (j.stall_cycles > 1)
        fail($sformatf("%s block %0d on lane %0d: dec_ready low for %0d cycles with no other traffic",
                       j.owner.describe(), j.index, lane, j.stall_cycles));
    end
  endfunction

  function automatic bit others_quiet(int lane);
    for (int i = 0; i < LANES; i++)
      if (i != lane && (lane_job[i] != null || lane_idle_since[i] + 20 > cycle))
        return 0;
    return ro_current == null && !seen_ro_valid;
  endfunction

  task automatic lane_step(int i, bit count_transfers);
    cb_job j = lane_job[i];
    bit accepted = count_transfers && dec_valid[i] && seen_dec_ready[i] === 1'b1;
    bit present;
    if (j != null && dec_valid[i] && seen_dec_ready[i] !== 1'b1 && count_transfers)
      j.stall_cycles++;
    if (accepted) begin
      last_dec_activity = cycle;
      if (j.first_accept_cycle < 0)
        j.first_accept_cycle = cycle;
      if (lane_beat[i] == j.last_beat || (j.mode == CB_LATE_LAST && !j.junk && lane_beat[i] == j.owner.beats_per_cb - 1))
        j.payload_done = 1;
      if (lane_beat[i] == j.last_beat) begin
        lane_last_end[i] = cycle;
        job_finished(j, i);
        lane_job[i] = null;
        lane_idle_since[i] = cycle;
        j = null;
      end else begin
        lane_beat[i]++;
        if (j.gap_percent > 0 && $urandom_range(99, 0) < j.gap_percent)
          lane_gap[i] = $urandom_range(3, 1);
      end
    end
    if (j == null && lane_queue[i].size() > 0) begin
      if (lane_queue[i][0].dropped || (lane_queue[i][0].owner != null && lane_queue[i][0].owner.reason == 1)) begin
        if (!lane_queue[i][0].dropped)
          bench_fault("block queued for a descriptor rejected as slot busy");
        void'(lane_queue[i].pop_front());
      end else if (job_may_start(lane_queue[i][0], i)) begin
        j = lane_queue[i].pop_front();
        j.previous_end = lane_last_end[i];
        j.lane = i;
        j.started = 1;
        j.first_valid_cycle = cycle;
        lane_job[i] = j;
        lane_beat[i] = 0;
        lane_gap[i] = 0;
        lane_isolated[i] = !j.junk && j.mode == CB_NORMAL && j.gap_percent == 0 && j.owner.reason == 0
                           && lane_idle_since[i] + 20 <= cycle && j.owner.desc_cycle + 40 <= cycle
                           && others_quiet(i);
      end
    end
    if (j != null) begin
      if (dec_valid[i] && !accepted)
        present = 1;
      else if (lane_gap[i] > 0) begin
        lane_gap[i]--;
        present = 0;
      end else
        present = 1;
      if (present && !(dec_valid[i] && !accepted))
        lane_junk_fields[i] = random_word();
      dec_valid[i] = present;
      dec_data[64 * i +: 64] = j.beats[lane_beat[i]];
      dec_last[i] = (lane_beat[i] == j.last_beat);
      if (lane_beat[i] == 0) begin
        dec_tb[4 * i +: 4] = j.slot_field[3:0];
        dec_index[6 * i +: 6] = j.index_field[5:0];
      end else begin
        dec_tb[4 * i +: 4] = lane_junk_fields[i][3:0];
        dec_index[6 * i +: 6] = lane_junk_fields[i][9:4];
      end
    end else begin
      dec_valid[i] = 1'b0;
      dec_data[64 * i +: 64] = random_word();
      dec_last[i] = $urandom_range(1, 0);
      dec_tb[4 * i +: 4] = $urandom_range(15, 0);
      dec_index[6 * i +: 6] = $urandom_range(63, 0);
    end
  endtask

  // edge 0: the CBs in the lanes and every block of an accepted TB are dropped
  task automatic drop_lanes_at_reset();
    cb_job kept[$];
    for (int i = 0; i < LANES; i++) begin
      if (lane_job[i] != null)
        lane_job[i].dropped = 1;
      kept.delete();
      foreach (lane_queue[i][n]) begin
        cb_job j = lane_queue[i][n];
        if (!j.junk && j.owner != null && j.owner.desc_sent)
          j.dropped = 1;
        else
          kept.push_back(j);
      end
      lane_queue[i] = kept;
    end
    lane_enabled_known = '0;
  endtask

  // edge 1, after its status word and read-out beat: every TB and queued status word is gone
  task automatic apply_core_reset();
    for (int i = 0; i < LANES; i++)
      foreach (lane_queue[i][n])
        if (lane_queue[i][n].owner != null && lane_queue[i][n].owner.dropped)
          lane_queue[i][n].dropped = 1;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_tb[s] != null)
        slot_tb[s].dropped = 1;
      slot_tb[s] = null;
      foreach (busy_rejects[s][n])
        busy_rejects[s][n].dropped = 1;
      busy_rejects[s].delete();
    end
    if (ro_current != null) begin
      ro_packets_cut++;
      $display("[%0d] read-out of %s cut by the core reset after %0d beats", cycle, ro_current.describe(), ro_beat);
      ro_current = null;
    end
    exp_accepted_retired = 0;
    exp_rejected_other = 0;
    exp_rejected_busy = 0;
    exp_tb_crc_fail = 0;
    exp_tb_crc_other = 0;
    exp_tb_crc_busy = 0;
    exp_cb_crc_fail = 0;
    exp_reject = 0;
    exp_error = 0;
  endtask

  // the second axi_clk edge after edge m + 20, at which the AXI readies rise
  function automatic longint axi_rise_edge(longint last_low);
    longint first = ((last_low + RESET_RISE) % 2 == axi_parity) ? last_low + RESET_RISE : last_low + RESET_RISE + 1;
    return first + 2;
  endfunction

  // port levels from edge 0 of a core reset: desc_ready, sts_valid and ro_valid
  // fall at edge 1, dec_ready at edge 2 and the AXI readies at the first axi_clk
  // edge after edge 0; desc_ready and dec_ready rise at edge m + 21
  function automatic void core_reset_checks(bit axi_edge, bit rst_sampled);
    longint rise = reset_last_low + RESET_RISE;
    longint axi_rise = axi_rise_edge(reset_last_low);
    bit write_busy = 0;
    bit read_busy = 0;
    if (write_current != null)
      write_busy = write_current.address_done || write_current.data_done;
    if (read_current != null)
      read_busy = read_current.address_done;
    if (reset_step >= 2 && cycle <= rise) begin
      if (seen_desc_ready !== 1'b0)
        fail($sformatf("core reset (edge 0 at %0d): desc_ready %b at edge %0d, expected low", reset_edge, seen_desc_ready, reset_step));
      if (seen_ro_valid !== 1'b0)
        fail($sformatf("core reset (edge 0 at %0d): ro_valid %b at edge %0d, expected low", reset_edge, seen_ro_valid, reset_step));
      if (seen_sts_valid !== 1'b0)
        fail($sformatf("core reset (edge 0 at %0d): sts_valid %b at edge %0d, expected low", reset_edge, seen_sts_valid, reset_step));
    end
    if (reset_step >= 3 && cycle <= rise && seen_dec_ready !== 8'h00)
      fail($sformatf("core reset (edge 0 at %0d): dec_ready %b at edge %0d, expected low", reset_edge, seen_dec_ready, reset_step));
    if (rst_sampled && cycle == rise + 1) begin
      if (seen_desc_ready !== 1'b1)
        fail($sformatf("core reset (edge 0 at %0d, edge m at %0d): desc_ready %b at edge m + %0d, expected high",
                       reset_edge, reset_last_low, seen_desc_ready, RESET_RISE + 1));
      if (seen_dec_ready !== 8'hFF)
        fail($sformatf("core reset (edge 0 at %0d, edge m at %0d): dec_ready %b at edge m + %0d, expected high",
                       reset_edge, reset_last_low, seen_dec_ready, RESET_RISE + 1));
    end
    if (axi_edge && axi_fall_edge >= 0 && cycle > axi_fall_edge && cycle <= axi_rise
        && {seen_awready, seen_wready, seen_arready} !== 3'b000)
      fail($sformatf("core reset (edge 0 at %0d): AXI awready %b wready %b arready %b at edge %0d, expected low",
                     reset_edge, seen_awready, seen_wready, seen_arready, reset_step));
    if (axi_edge && rst_sampled && cycle == axi_rise + 2 && seen_bvalid !== 1'b1 && seen_rvalid !== 1'b1
        && ((!write_busy && (seen_awready !== 1'b1 || seen_wready !== 1'b1)) || (!read_busy && seen_arready !== 1'b1)))
      fail($sformatf("core reset (edge 0 at %0d, edge m at %0d): AXI awready %b wready %b arready %b at edge %0d, expected high",
                     reset_edge, reset_last_low, seen_awready, seen_wready, seen_arready, reset_step));
  endfunction

  // A transaction with a transfer up to the first axi_clk edge after edge 0 of
  // a core reset gets SLVERR, unless its response was presented by then.
  function automatic void mark_reset_hit(axi_request r);
    if (r == null)
      return;
    if (!r.finished() && (r.address_done || (r.write && r.data_done)) && r.response_cycle < 0)
      r.reset_hit = 1;
  endfunction

  function automatic void check_reset_answer(axi_request r);
    if (!r.reset_hit || !checks_armed)
      return;
    if (r.resp != RESP_SLVERR || (!r.write && r.rdata != 0))
      fail($sformatf("%s of 0x%03h accepted before a core reset and answered at cycle %0d: response %0d data %h, expected SLVERR with data 0",
                     r.write ? "write" : "read", r.addr, r.response_cycle, r.resp, r.rdata));
  endfunction

  function automatic bit axi_open_at_reset(axi_request r);
    if (r == null)
      return 0;
    if (r.finished())
      return 0;
    return (r.address_done && r.address_cycle <= axi_reset_first)
           || (r.write && r.data_done && r.data_cycle <= axi_reset_first);
  endfunction

  // axi master and monitor, at each rising edge of axi_clk
  task automatic axi_step();
    bit reset_sampled = axi_rst_n;
    int axi_reset_step;
    bit quiet;

    // AXI reset: edge a0 samples axi_rst_n low first; the readies and valids
    // fall at a1, and the readies rise at the third edge after the last low one
    if (!reset_sampled) begin
      if (!axi_in_reset) begin
        axi_in_reset = 1;
        axi_reset_first = cycle;
      end
      axi_reset_last = cycle;
    end
    axi_reset_step = axi_in_reset ? int'((cycle - axi_reset_first) / 2) : -1;
    quiet = axi_in_reset && axi_reset_step >= 2;

    // protocol checks on what the slave presented
    if (checks_armed) begin
      if (axi_previous_rvalid && !axi_previous_rready && !quiet)
        if (seen_rvalid !== 1'b1 || {seen_rresp, seen_rdata} !== axi_previous_r)
          fail("s_axi_rvalid or its payload changed before the transfer");
      if (axi_previous_bvalid && !axi_previous_bready && !quiet)
        if (seen_bvalid !== 1'b1 || seen_bresp !== axi_previous_b)
          fail("s_axi_bvalid or s_axi_bresp changed before the transfer");
      if (quiet && cycle <= axi_reset_last + 6) begin
        if ({seen_awready, seen_wready, seen_arready, seen_rvalid, seen_bvalid} !== 5'b00000)
          fail($sformatf("AXI reset (a0 at %0d): awready %b wready %b arready %b rvalid %b bvalid %b at a%0d, expected low",
                         axi_reset_first, seen_awready, seen_wready, seen_arready, seen_rvalid, seen_bvalid, axi_reset_step));
      end else if (axi_in_reset && reset_sampled && cycle == axi_reset_last + 8 && !core_in_reset) begin
        if ({seen_awready, seen_wready, seen_arready} !== 3'b111)
          fail($sformatf("AXI reset (a0 at %0d, last low edge at %0d): awready %b wready %b arready %b, expected high",
                         axi_reset_first, axi_reset_last, seen_awready, seen_wready, seen_arready));
      end else begin
        if (seen_rvalid === 1'b1 && axi_outstanding_reads == 0)
          fail($sformatf("s_axi_rvalid with no read outstanding (rdata %h rresp %0d)", seen_rdata, seen_rresp));
        if (seen_bvalid === 1'b1 && (axi_aw_count == axi_b_count || axi_w_count == axi_b_count))
          fail($sformatf("s_axi_bvalid with no write outstanding (bresp %0d)", seen_bresp));
        if ($isunknown({seen_awready, seen_wready, seen_arready, seen_rvalid, seen_bvalid}) && !core_in_reset)
          fail("unknown AXI handshake output");
      end
    end

    // transfers at the edge, a0 and a1 included
    if (reset_sampled || axi_reset_step <= 1) begin
      if (s_axi_arvalid && seen_arready === 1'b1)
        axi_outstanding_reads++;
      if (s_axi_rvalid_taken())
        axi_outstanding_reads--;
      if (s_axi_awvalid && seen_awready === 1'b1)
        axi_aw_count++;
      if (s_axi_wvalid && seen_wready === 1'b1)
        axi_w_count++;
      if (seen_bvalid === 1'b1 && s_axi_bready)
        axi_b_count++;
      if (write_current != null) begin
        axi_request w = write_current;
        if (s_axi_awvalid && seen_awready === 1'b1) begin
          w.address_done = 1;
          w.address_cycle = cycle;
        end
        if (s_axi_wvalid && seen_wready === 1'b1) begin
          w.data_done = 1;
          w.data_cycle = cycle;
        end
        if (seen_bvalid === 1'b1 && w.response_cycle < 0)
          w.response_cycle = cycle;
        if (seen_bvalid === 1'b1 && s_axi_bready) begin
          w.resp = seen_bresp;
          w.completed = 1;
          w.done_cycle = cycle;
          write_current = null;
          check_reset_answer(w);
        end
      end
      if (read_current != null) begin
        axi_request r = read_current;
        if (s_axi_arvalid && seen_arready === 1'b1) begin
          r.address_done = 1;
          r.address_cycle = cycle;
        end
        if (seen_rvalid === 1'b1 && r.response_cycle < 0)
          r.response_cycle = cycle;
        if (seen_rvalid === 1'b1 && s_axi_rready) begin
          r.resp = seen_rresp;
          r.rdata = seen_rdata;
          r.completed = 1;
          r.done_cycle = cycle;
          read_current = null;
          check_reset_answer(r);
        end
      end
    end

    // A transaction with a transfer up to a0 is aborted: at a0 if it has no
    // response out, else at a1 once that response is withdrawn. Transfers at
    // a1 start a transaction that the slave serves after the reset.
    if (axi_reset_step == 0 || axi_reset_step == 1) begin
      if (axi_open_at_reset(write_current) && (axi_reset_step == 1 || write_current.response_cycle < 0)) begin
        write_current.aborted = 1;
        write_current = null;
      end
      if (axi_open_at_reset(read_current) && (axi_reset_step == 1 || read_current.response_cycle < 0)) begin
        read_current.aborted = 1;
        read_current = null;
      end
    end
    if (axi_reset_step == 1) begin
      axi_outstanding_reads = 0;
      axi_aw_count = 0;
      axi_w_count = 0;
      axi_b_count = 0;
      if (read_current != null && read_current.address_done)
        axi_outstanding_reads = 1;
      if (write_current != null && write_current.address_done)
        axi_aw_count = 1;
      if (write_current != null && write_current.data_done && write_current.write)
        axi_w_count = 1;
    end
    if (axi_in_reset && reset_sampled && cycle >= axi_reset_last + 8)
      axi_in_reset = 0;

    // a core reset spoils what the slave has accepted by the edge after edge 0
    if (core_in_reset && cycle == axi_fall_edge) begin
      mark_reset_hit(write_current);
      mark_reset_hit(read_current);
    end
    axi_previous_rvalid = (seen_rvalid === 1'b1);
    axi_previous_rready = s_axi_rready;
    axi_previous_r = {seen_rresp, seen_rdata};
    axi_previous_bvalid = (seen_bvalid === 1'b1);
    axi_previous_bready = s_axi_bready;
    axi_previous_b = seen_bresp;

    // axi reset, synchronous to axi_clk
    if (axi_reset_request > 0) begin
      axi_rst_n = 1'b0;
      axi_reset_left = axi_reset_request;
      axi_reset_request = 0;
      axi_resets++;
    end else if (axi_reset_left > 0) begin
      axi_reset_left--;
      if (axi_reset_left == 0)
        axi_rst_n = 1'b1;
    end

    // next transactions
    if (axi_in_reset ? (axi_rst_n && axi_reset_step >= 2) : 1'b1) begin
      if (write_current == null && write_queue.size() > 0) begin
        write_current = write_queue.pop_front();
        write_address_wait = write_current.address_delay;
        write_data_wait = write_current.data_delay;
        write_response_wait = write_current.response_delay;
      end
      if (read_current == null && read_queue.size() > 0) begin
        read_current = read_queue.pop_front();
        read_address_wait = read_current.address_delay;
        read_response_wait = read_current.response_delay;
      end
    end

    // drive
    if (write_current != null) begin
      axi_request w = write_current;
      if (write_address_wait > 0 && !s_axi_awvalid)
        write_address_wait--;
      if (write_data_wait > 0 && !s_axi_wvalid)
        write_data_wait--;
      if (w.address_done && w.data_done && write_response_wait > 0)
        write_response_wait--;
      s_axi_awaddr = w.addr;
      s_axi_wdata = w.data;
      s_axi_wstrb = w.strb;
      s_axi_awvalid = !w.address_done && write_address_wait == 0;
      s_axi_wvalid = !w.data_done && write_data_wait == 0;
      s_axi_bready = w.address_done && w.data_done && write_response_wait == 0 && w.response_delay >= 0;
    end else begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_awaddr = $urandom_range(4095, 0);
      s_axi_wdata = $urandom;
      s_axi_wstrb = $urandom_range(15, 0);
    end
    if (read_current != null) begin
      axi_request r = read_current;
      if (read_address_wait > 0 && !s_axi_arvalid)
        read_address_wait--;
      if (r.address_done && read_response_wait > 0)
        read_response_wait--;
      s_axi_araddr = r.addr;
      s_axi_arvalid = !r.address_done && read_address_wait == 0;
      s_axi_rready = r.address_done && read_response_wait == 0 && r.response_delay >= 0;
    end else begin
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      s_axi_araddr = $urandom_range(4095, 0);
    end
  endtask

  function automatic bit s_axi_rvalid_taken();
    return seen_rvalid === 1'b1 && s_axi_rready;
  endfunction

  // the central step, half a period after each clk edge: take the edge's transfers, then drive
  task automatic central_step();
    bit rst_sampled = rst_n;
    bit count_transfers;
    bit count_outputs;
    bit count_lanes;
    bit accepted;
    logic [7:0] now_dec_ready = dec_ready;
    logic now_desc_ready = desc_ready;
    logic now_sts_valid = sts_valid;
    logic [31:0] now_sts_data = sts_data;
    logic now_ro_valid = ro_valid;
    logic [127:0] now_ro_data = ro_data;
    logic now_ro_last = ro_last;
    logic [3:0] now_ro_tb = ro_tb;
    logic [4:0] now_ro_bytes = ro_bytes;
    logic now_awready = s_axi_awready;
    logic now_wready = s_axi_wready;
    logic now_bvalid = s_axi_bvalid;
    logic [1:0] now_bresp = s_axi_bresp;
    logic now_arready = s_axi_arready;
    logic now_rvalid = s_axi_rvalid;
    logic [31:0] now_rdata = s_axi_rdata;
    logic [1:0] now_rresp = s_axi_rresp;
    bit axi_edge = axi_clk;

    cycle++;
    if (cycle > max_cycles) begin
      dump_state();
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      $finish;
    end

    if (bench_started) begin
      // core reset: edge 0 samples rst_n low first, edge m last
      if (!rst_sampled) begin
        if (!core_in_reset) begin
          core_in_reset = 1;
          reset_edge = cycle;
          axi_fall_edge = -1;
          core_resets++;
          ready_back_pending = 4'hF;
        end
        reset_last_low = cycle;
      end
      reset_step = core_in_reset ? int'(cycle - reset_edge) : -1;
      if (axi_edge)
        axi_parity = cycle % 2;
      if (core_in_reset && axi_edge && cycle > reset_edge && axi_fall_edge < 0)
        axi_fall_edge = cycle;
      if (trace_resets && reset_edge >= 0 && cycle >= reset_edge && cycle <= reset_edge + 30)
        $display("[%0d] reset +%0d: rst_n %b dec_ready %b desc_ready %b ro_valid %b sts_valid %b awready %b wready %b arready %b bvalid %b rvalid %b",
                 cycle, cycle - reset_edge, rst_sampled, seen_dec_ready, seen_desc_ready, seen_ro_valid, seen_sts_valid,
                 seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid);
      if (checks_armed && core_in_reset)
        core_reset_checks(axi_edge, rst_sampled);
      if (core_in_reset && rst_sampled && cycle > reset_last_low + RESET_RISE + 1 && axi_edge
          && cycle > axi_rise_edge(reset_last_low) + 2)
        core_in_reset = 0;
      if (ready_back_pending != 0 && rst_sampled && reset_step >= 2) begin
        if (ready_back_pending[0] && seen_desc_ready === 1'b1) begin
          ready_back_pending[0] = 0;
          ready_back_cycle[0] = cycle;
          $display("[%0d] desc_ready high %0d cycles after the reset edge", cycle, cycle - reset_edge);
        end
        if (ready_back_pending[1] && seen_dec_ready !== 8'h00) begin
          ready_back_pending[1] = 0;
          ready_back_cycle[1] = cycle;
          $display("[%0d] dec_ready %b, %0d cycles after the reset edge", cycle, seen_dec_ready, cycle - reset_edge);
        end
        if (ready_back_pending[2] && axi_edge && cycle > axi_fall_edge && seen_awready === 1'b1) begin
          ready_back_pending[2] = 0;
          ready_back_cycle[2] = cycle;
          $display("[%0d] s_axi_awready high %0d cycles after the reset edge", cycle, cycle - reset_edge);
        end
        if (ready_back_pending[3] && axi_edge && cycle > axi_fall_edge && seen_arready === 1'b1) begin
          ready_back_pending[3] = 0;
          ready_back_cycle[3] = cycle;
          $display("[%0d] s_axi_arready high %0d cycles after the reset edge", cycle, cycle - reset_edge);
        end
      end

      // Status words and read-out beats taken at edges 0 and 1 are delivered,
      // descriptors taken there are dropped, and decoder beats up to edge 2 are
      // dropped with the lanes' CBs. The power-up reset counts nothing.
      count_transfers = rst_sampled;
      count_outputs = rst_sampled || (checks_armed && reset_step >= 0 && reset_step <= 1);
      count_lanes = rst_sampled || (reset_step >= 0 && reset_step <= 2);

      if (checks_armed && !core_in_reset && $isunknown({seen_dec_ready, seen_desc_ready, seen_ro_valid, seen_sts_valid}))
        fail($sformatf("unknown handshake output: dec_ready %b desc_ready %b ro_valid %b sts_valid %b",
                       seen_dec_ready, seen_desc_ready, seen_ro_valid, seen_sts_valid));

      // status
      if (checks_armed && previous_sts_valid && !previous_sts_ready
          && !(reset_step >= 2 && cycle <= reset_last_low + RESET_RISE + 1))
        if (seen_sts_valid !== 1'b1 || seen_sts_data !== previous_sts_data)
          fail($sformatf("sts_valid or sts_data changed before the transfer: %b %h, held %h",
                         seen_sts_valid, seen_sts_data, previous_sts_data));
      if (count_outputs && seen_sts_valid === 1'b1 && sts_ready)
        status_word(seen_sts_data);
      previous_sts_valid = (seen_sts_valid === 1'b1);
      previous_sts_ready = sts_ready;
      previous_sts_data = seen_sts_data;

      // read-out
      if (checks_armed && previous_ro_valid && !previous_ro_ready
          && !(reset_step >= 2 && cycle <= reset_last_low + RESET_RISE + 1))
        if (seen_ro_valid !== 1'b1 || {seen_ro_data, seen_ro_tb, seen_ro_bytes, seen_ro_last} !== previous_ro)
          fail($sformatf("read-out beat changed before the transfer: valid %b tb %0d bytes %0d last %b",
                         seen_ro_valid, seen_ro_tb, seen_ro_bytes, seen_ro_last));
      if (ro_current != null) begin
        if (!ro_ready)
          ro_ready_steady = 0;
        else if (seen_ro_valid !== 1'b1)
          ro_gaps++;
      end
      if (count_outputs && seen_ro_valid === 1'b1 && ro_ready)
        readout_beat();
      previous_ro_valid = (seen_ro_valid === 1'b1);
      previous_ro_ready = ro_ready;
      previous_ro = {seen_ro_data, seen_ro_tb, seen_ro_bytes, seen_ro_last};

      // descriptors; desc_ready low for at most 32 cycles once the status queue drains
      if (checks_armed && !core_in_reset && ready_back_pending[0] == 0 && sts_ready_streak >= 40) begin
        if (seen_desc_ready !== 1'b1)
          desc_low_streak++;
        else
          desc_low_streak = 0;
        if (desc_low_streak == 35)
          fail($sformatf("desc_ready low for %0d cycles with sts_ready high throughout", desc_low_streak));
      end else
        desc_low_streak = 0;
      sts_ready_streak = sts_ready ? sts_ready_streak + 1 : 0;
      accepted = desc_valid && seen_desc_ready === 1'b1;
      if (accepted && reset_step >= 0 && reset_step <= 1) begin
        $display("[%0d] %s taken at reset edge %0d, dropped", cycle, desc_current.describe(), reset_step);
        desc_current.dropped = 1;
        reset_desc_dropped.push_back(desc_current);
        desc_current = null;
      end else if (accepted) begin
        desc_transfer(desc_current);
        desc_current = null;
      end
      if (desc_current == null && desc_queue.size() > 0 && desc_may_start(desc_queue[0]))
        desc_current = desc_queue.pop_front();
      if (desc_current != null)
        freeze_dependencies(desc_current);

      // lanes
      for (int i = 0; i < LANES; i++) begin
        lane_step(i, count_lanes);
        if (dec_valid[i])
          last_dec_activity = cycle;
      end
      for (int i = 0; i < LANES; i++)
        if (lane_isolated[i] && lane_job[i] != null && !others_quiet(i))
          lane_isolated[i] = 0;

      if (reset_step == 0)
        drop_lanes_at_reset();
      if (reset_step == 1)
        apply_core_reset();

      if (axi_edge)
        axi_step();
    end

    // drive; no descriptor meets the first two edges of the power-up reset
    if (desc_current != null && (checks_armed || !bench_started || (core_in_reset && cycle >= reset_edge + 1))) begin
      desc_valid = 1'b1;
      desc_data = desc_current.descriptor();
    end else begin
      desc_valid = 1'b0;
      desc_data = random_word();
    end
    ro_ready = !ro_hold && ($urandom_range(99, 0) < ro_ready_percent);
    if (ro_last_held != null && ro_current == ro_last_held && ro_beat == ro_last_held.readout_beats - 1
        && cycle < ro_last_release)
      ro_ready = 1'b0;
    sts_ready = !sts_hold && ($urandom_range(99, 0) < sts_ready_percent);
    if (core_reset_request > 0) begin
      rst_n = 1'b0;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0)
        rst_n = 1'b1;
    end

    seen_dec_ready = now_dec_ready;
    seen_desc_ready = now_desc_ready;
    seen_sts_valid = now_sts_valid;
    seen_sts_data = now_sts_data;
    seen_ro_valid = now_ro_valid;
    seen_ro_data = now_ro_data;
    seen_ro_last = now_ro_last;
    seen_ro_tb = now_ro_tb;
    seen_ro_bytes = now_ro_bytes;
    seen_awready = now_awready;
    seen_wready = now_wready;
    seen_bvalid = now_bvalid;
    seen_bresp = now_bresp;
    seen_arready = now_arready;
    seen_rvalid = now_rvalid;
    seen_rdata = now_rdata;
    seen_rresp = now_rresp;
  endtask

  initial begin
    int driver_seed;
    if (!$value$plusargs("seed=%d", driver_seed))
      driver_seed = 1;
    void'($urandom(driver_seed * 7919 + 17));
    forever begin
      @(negedge clk);
      central_step();
    end
  end

  // axi requests from the tests
  function automatic axi_request axi_write_start(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF,
                                                 int address_delay = 0, int data_delay = 0, int response_delay = 0);
    axi_request request = new(1'b1, addr, data, strb, address_delay, data_delay, response_delay);
    write_queue.push_back(request);
    return request;
  endfunction

  function automatic axi_request axi_read_start(bit [11:0] addr, int address_delay = 0, int response_delay = 0);
    axi_request request = new(1'b0, addr, '0, '0, address_delay, 0, response_delay);
    read_queue.push_back(request);
    return request;
  endfunction

  // lets a transaction held with response_delay -1 take its response
  function automatic void axi_release(axi_request r);
    r.response_delay = 0;
    if (r == read_current)
      read_response_wait = 0;
    if (r == write_current)
      write_response_wait = 0;
  endfunction

  task automatic axi_wait(axi_request request);
    int waited = 0;
    while (!request.finished()) begin
      @(posedge clk);
      waited++;
      if (waited > 2 * AXI_TIMEOUT) begin
        fail($sformatf("%s of 0x%03h not answered after %0d cycles (awready %b wready %b arready %b)",
                       request.write ? "write" : "read", request.addr, waited, seen_awready, seen_wready, seen_arready));
        $finish;
      end
    end
  endtask

  function automatic void counter_cleared(bit [11:0] addr);
    if (addr[11:2] == ADDR_TB_COUNT[11:2]) begin
      exp_accepted_retired = 0;
      exp_rejected_other = 0;
      exp_rejected_busy = 0;
    end
    if (addr[11:2] == ADDR_TB_CRC_FAIL_COUNT[11:2]) begin
      exp_tb_crc_fail = 0;
      exp_tb_crc_other = 0;
      exp_tb_crc_busy = 0;
    end
    if (addr[11:2] == ADDR_CB_CRC_FAIL_COUNT[11:2])
      exp_cb_crc_fail = 0;
    if (addr[11:2] == ADDR_REJECT_COUNT[11:2])
      exp_reject = 0;
    if (addr[11:2] == ADDR_ERROR_COUNT[11:2])
      exp_error = 0;
  endfunction

  task automatic axi_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb = 4'hF);
    axi_request request = axi_write_start(addr, data, strb);
    axi_wait(request);
    if (!request.completed)
      fail($sformatf("write to 0x%03h aborted", addr));
    else if (request.resp != RESP_OKAY)
      fail($sformatf("write to 0x%03h: bresp %0d, expected OKAY", addr, request.resp));
    counter_cleared(addr);
  endtask

  task automatic axi_read(input bit [11:0] addr, output bit [31:0] data);
    axi_request request = axi_read_start(addr);
    axi_wait(request);
    data = request.rdata;
    if (!request.completed)
      fail($sformatf("read of 0x%03h aborted", addr));
    else if (request.resp != RESP_OKAY)
      fail($sformatf("read of 0x%03h: rresp %0d, expected OKAY", addr, request.resp));
  endtask

  task automatic axi_expect(input bit [11:0] addr, input bit [31:0] expected, input bit [31:0] mask = 32'hFFFF_FFFF,
                            input string what = "");
    bit [31:0] data;
    axi_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h %s: expected %h, got %h (mask %h)", addr, what, expected, data, mask));
  endtask

  task automatic enable_lanes(bit [7:0] mask);
    axi_write(ADDR_CTRL, {24'h0, mask});
    repeat (LANE_EN_SETTLE) @(posedge clk);
    lane_enabled_known = mask;
  endtask

  function automatic string reading_name(int reading);
    if (reading == 0)
      return "accepted TBs only";
    if (reading == 1)
      return "accepted TBs and descriptors rejected for reasons other than slot busy";
    return "accepted TBs and every rejected descriptor";
  endfunction

  // counters, at a point where every TB has retired
  task automatic check_counters(string where);
    bit [31:0] value;
    int readings[3];
    int found;

    axi_read(ADDR_TB_COUNT, value);
    readings = '{exp_accepted_retired, exp_accepted_retired + exp_rejected_other,
                 exp_accepted_retired + exp_rejected_other + exp_rejected_busy};
    found = -1;
    for (int n = 0; n < 3; n++)
      if (value == readings[n] && found < 0 && (tb_count_reading < 0 || tb_count_reading == n || readings[n] == readings[tb_count_reading]))
        found = n;
    if (found < 0)
      fail($sformatf("%s: TB_COUNT %0d, expected %0d retired TBs (%0d with rejected descriptors, %0d with slot-busy ones too)",
                     where, value, readings[0], readings[1], readings[2]));
    else if (readings[0] != readings[2] && tb_count_reading < 0) begin
      tb_count_reading = found;
      $display("TB_COUNT reading: %s", reading_name(found));
    end

    axi_read(ADDR_TB_CRC_FAIL_COUNT, value);
    readings = '{exp_tb_crc_fail, exp_tb_crc_fail + exp_tb_crc_other, exp_tb_crc_fail + exp_tb_crc_other + exp_tb_crc_busy};
    found = -1;
    for (int n = 0; n < 3; n++)
      if (value == readings[n] && found < 0 && (tb_crc_fail_reading < 0 || tb_crc_fail_reading == n || readings[n] == readings[tb_crc_fail_reading]))
        found = n;
    if (found < 0)
      fail($sformatf("%s: TB_CRC_FAIL_COUNT %0d, expected %0d (%0d with rejected descriptors, %0d with slot-busy ones too)",
                     where, value, readings[0], readings[1], readings[2]));
    else if (readings[0] != readings[2] && tb_crc_fail_reading < 0) begin
      tb_crc_fail_reading = found;
      $display("TB_CRC_FAIL_COUNT reading: %s", reading_name(found));
    end

    axi_read(ADDR_CB_CRC_FAIL_COUNT, value);
    expect_equal($sformatf("%s: CB_CRC_FAIL_COUNT", where), value, exp_cb_crc_fail);
    axi_read(ADDR_REJECT_COUNT, value);
    expect_equal($sformatf("%s: REJECT_COUNT", where), value, exp_reject);
    axi_read(ADDR_ERROR_COUNT, value);
    expect_equal($sformatf("%s: ERROR_COUNT", where), value, exp_error);
  endtask

  // SLOTS bits that cannot change during the read are checked
  task automatic check_slots_register(string where);
    bit [15:0] busy_before;
    bit [15:0] free_before;
    bit [15:0] busy_after;
    bit [15:0] free_after;
    bit [31:0] value;
    for (int s = 0; s < SLOTS; s++) begin
      busy_before[s] = slot_tb[s] != null && slot_tb[s].desc_cycle + 40 < cycle && stable_busy(slot_tb[s]);
      free_before[s] = slot_tb[s] == null && (desc_current == null || desc_current.slot != s);
    end
    axi_read(ADDR_SLOTS, value);
    for (int s = 0; s < SLOTS; s++) begin
      busy_after[s] = slot_tb[s] != null && stable_busy(slot_tb[s]);
      free_after[s] = slot_tb[s] == null && (desc_current == null || desc_current.slot != s);
    end
    if (((busy_before & busy_after) & ~value[15:0]) != 0 || ((free_before & free_after) & value[15:0]) != 0)
      fail($sformatf("%s: SLOTS %h, busy slots %h, free slots %h", where, value, busy_before & busy_after,
                     free_before & free_after));
    if (value[31:16] != 0)
      fail($sformatf("%s: SLOTS %h has bits above 15", where, value));
  endtask

  // TB construction and queuing
  function automatic tb_model make_tb(int slot, int c, int kprime, int k, int base, bit crc16,
                                      pattern_t pattern = PATTERN_RANDOM);
    tb_model t = new();
    t.serial = next_serial++;
    t.set_fields(slot, c, kprime, k, base, crc16);
    t.reserved_bits = random_word() & 64'hFFE0_0000_0000_0000;
    if (size_reason(t) == 0 && c > largest_c)
      largest_c = c;
    if (size_reason(t) == 0)
      t.build(pattern);
    else
      t.build_junk();
    serial_map[t.serial] = t;
    return t;
  endfunction

  function automatic void queue_job(int lane, cb_job j);
    lane_queue[lane].push_back(j);
  endfunction

  function automatic void queue_desc(tb_model t, int intended = 0);
    t.intended = intended;
    if (intended == 0)
      t.derive();
    desc_queue.push_back(t);
  endfunction

  // blocks r = 0 .. C-1, block r on lane first + r mod count
  function automatic void send_tb(tb_model t, int first_lane = 0, int lane_count = 8, int intended = 0,
                                  int gap_percent = 0, int wait_cycles = 0);
    cb_job j;
    if (intended != 1)
      for (int r = 0; r < t.c; r++) begin
        j = t.make_job(r);
        j.gap_percent = gap_percent;
        j.wait_cycles = wait_cycles;
        queue_job((first_lane + r % lane_count) % LANES, j);
      end
    queue_desc(t, intended);
  endfunction

  function automatic void send_tb_shuffled(tb_model t, int gap_percent = 0, bit [7:0] lanes = 8'hFF);
    int order[$];
    int lane;
    cb_job j;
    for (int r = 0; r < t.c; r++)
      order.push_back(r);
    order.shuffle();
    foreach (order[n]) begin
      j = t.make_job(order[n]);
      j.gap_percent = gap_percent;
      do
        lane = $urandom_range(LANES - 1, 0);
      while (!lanes[lane]);
      queue_job(lane, j);
    end
    queue_desc(t, 0);
  endfunction

  function automatic cb_job junk_job(int slot, int index, int beats);
    cb_job j = new();
    j.junk = 1;
    j.slot_field = slot;
    j.index_field = index;
    for (int n = 0; n < beats; n++)
      j.beats.push_back(random_word());
    j.last_beat = beats - 1;
    return j;
  endfunction

  function automatic bit slot_in_use(int s);
    if (slot_tb[s] != null)
      return 1;
    if (desc_current != null && desc_current.slot == s)
      return 1;
    foreach (desc_queue[n])
      if (desc_queue[n].slot == s)
        return 1;
    return 0;
  endfunction

  function automatic bit region_in_use(tb_model probe);
    for (int s = 0; s < SLOTS; s++)
      if (slot_tb[s] != null && probe.overlaps(slot_tb[s]))
        return 1;
    if (desc_current != null && probe.overlaps(desc_current))
      return 1;
    foreach (desc_queue[n])
      if (probe.overlaps(desc_queue[n]))
        return 1;
    return 0;
  endfunction

  function automatic int tbs_in_flight();
    int count = 0;
    for (int s = 0; s < SLOTS; s++)
      if (slot_tb[s] != null)
        count++;
    return count + desc_queue.size() + (desc_current != null);
  endfunction

  function automatic bit lanes_idle();
    for (int i = 0; i < LANES; i++)
      if (lane_job[i] != null || lane_queue[i].size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic bit all_quiet();
    if (traffic_running || desc_queue.size() > 0 || desc_current != null || ro_current != null)
      return 0;
    for (int s = 0; s < SLOTS; s++)
      if (slot_tb[s] != null || busy_rejects[s].size() > 0)
        return 0;
    return lanes_idle();
  endfunction

  task automatic dump_state();
    $display("state at cycle %0d: %0d descriptors queued", cycle, desc_queue.size());
    if (desc_current != null)
      $display("  presenting %s", desc_current.describe());
    foreach (desc_queue[n])
      $display("  queued %s, hold %0d, after status of %0d", desc_queue[n].describe(), desc_queue[n].desc_hold,
               desc_queue[n].after_status_of);
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_tb[s] != null)
        $display("  slot %0d: %s reason %0d, jobs started %0d done %0d, read-out %0d of %0d beats",
                 s, slot_tb[s].describe(), slot_tb[s].reason, slot_tb[s].all_jobs_started(),
                 slot_tb[s].all_jobs_done(), slot_tb[s].readout_count, slot_tb[s].readout_beats);
      if (busy_rejects[s].size() > 0)
        $display("  slot %0d: %0d slot-busy status words awaited", s, busy_rejects[s].size());
    end
    for (int i = 0; i < LANES; i++) begin
      if (lane_job[i] != null)
        $display("  lane %0d: beat %0d of %0d, %0d queued, dec_ready %b", i, lane_beat[i], lane_job[i].last_beat + 1,
                 lane_queue[i].size(), seen_dec_ready[i]);
      else if (lane_queue[i].size() > 0)
        $display("  lane %0d: idle, %0d queued, dec_ready %b", i, lane_queue[i].size(), seen_dec_ready[i]);
    end
  endtask

  task automatic wait_quiet(string where, int timeout = 200000);
    int waited = 0;
    while (!all_quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        dump_state();
        fail($sformatf("%s: traffic not finished after %0d cycles", where, timeout));
        $finish;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_place(int slot, int c, int kprime, int k, int base, bit crc16);
    tb_model probe = new();
    probe.set_fields(slot, c, kprime, k, base, crc16);
    while (slot_in_use(slot) || region_in_use(probe))
      @(posedge clk);
  endtask

  task automatic wait_until_slots(int limit);
    while (tbs_in_flight() >= limit)
      @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // resets, driven by the central step
  task automatic start_up(bit enable = 1, int reset_cycles = 20);
    bench_started = 1;
    core_reset_request = reset_cycles;
    axi_reset_request = reset_cycles / 2;
    @(posedge clk);
    @(posedge clk);
    @(posedge clk);
    while (!(rst_n && axi_rst_n))
      @(posedge clk);
    checks_armed = 1;
    if (enable)
      enable_lanes(8'hFF);
  endtask

  task automatic core_reset_pulse(int cycles);
    core_reset_request = cycles;
    @(posedge clk);
    @(posedge clk);
    while (core_reset_request > 0 || core_reset_left > 0)
      @(posedge clk);
  endtask

  task automatic axi_reset_pulse(int axi_cycles);
    axi_reset_request = axi_cycles;
    @(posedge clk);
    @(posedge clk);
    @(posedge clk);
    while (axi_reset_request > 0 || axi_reset_left > 0)
      @(posedge clk);
  endtask

  // reference cross-check against the generated vectors
  word_t vectors[0:2047];

  function automatic void check_reference_vectors();
    int position = 0;
    int records = 0;
    bit_string message;
    tb_model t;
    bit_string data;
    int words;

    foreach (vectors[n])
      vectors[n] = '0;
    $readmemh("tests/cases/crc_vectors.hex", vectors);
    while (vectors[position] != 0) begin
      int length = int'(vectors[position]);
      position++;
      message = new();
      for (int w = 0; w < (length + 63) / 64; w++)
        message.push_word(vectors[position + w], (length - 64 * w) < 64 ? length - 64 * w : 64);
      position += (length + 63) / 64;
      if (crc_of(message, 0, length, POLY_CRC24A, 24) != vectors[position]
          || crc_of(message, 0, length, POLY_CRC24B, 24) != vectors[position + 1]
          || crc_of(message, 0, length, POLY_CRC16, 16) != vectors[position + 2])
        bench_fault($sformatf("CRC of a %0d-bit message differs from tests/cases/crc_vectors.hex", length));
      position += 3;
      records++;
    end
    if (records < 10)
      bench_fault($sformatf("tests/cases/crc_vectors.hex holds %0d records", records));

    foreach (vectors[n])
      vectors[n] = '0;
    $readmemh("tests/cases/seg_vectors.hex", vectors);
    position = 0;
    while (vectors[position] != 0) begin
      t = new();
      t.set_fields(0, int'(vectors[position]), int'(vectors[position + 1]), int'(vectors[position + 2]), 0,
                   vectors[position + 3][0]);
      position += 4;
      data = new();
      words = ceil_div(t.a, 64);
      for (int w = 0; w < words; w++)
        data.push_word(vectors[position + w], (t.a - 64 * w) < 64 ? int'(t.a - 64 * w) : 64);
      position += words;
      t.build_from(data);
      for (int r = 0; r < t.c; r++) begin
        for (int w = 0; w < ceil_div(t.kprime, 64); w++) begin
          word_t expected = vectors[position + w];
          word_t got = t.sent[r].word(w);
          int bits = (t.kprime - 64 * w) < 64 ? t.kprime - 64 * w : 64;
          word_t mask = (bits == 64) ? '1 : ((64'd1 << bits) - 1);
          if ((expected & mask) != (got & mask))
            bench_fault($sformatf("segmentation of C %0d K' %0d differs from tests/cases/seg_vectors.hex at block %0d word %0d",
                                  t.c, t.kprime, r, w));
        end
        position += ceil_div(t.kprime, 64);
      end
      records++;
    end
  endfunction

  // parameters of random TBs
  function automatic void random_shape(int max_c, output int c, output int kprime, output int k, output bit crc16);
    int sizes[$] = '{88, 100, 640, 1000, 1064, 2000, 3840, 4312, 5000, 8192, 8448};
    c = $urandom_range(max_c, 1);
    crc16 = 0;

    // now and then many small blocks, up to the largest index
    if ($urandom_range(9, 0) == 0) begin
      c = $urandom_range(64, 13);
      kprime = $urandom_range(400, 88);
      k = kprime + $urandom_range(64, 0);
      return;
    end
    if (c == 1) begin
      crc16 = $urandom_range(1, 0);
      if (crc16)
        kprime = $urandom_range(3, 0) == 0 ? 24 + $urandom_range(100, 0) : $urandom_range(3840, 24);
      else
        kprime = $urandom_range(3, 0) == 0 ? 32 + $urandom_range(100, 0) : $urandom_range(K_MAX, 32);
    end else begin
      if ($urandom_range(1, 0) == 0)
        kprime = sizes[$urandom_range(sizes.size() - 1, 0)];
      else
        kprime = $urandom_range(K_MAX, 88);
    end
    k = kprime;
    if ($urandom_range(1, 0) == 1)
      k = kprime + $urandom_range(K_MAX - kprime < 200 ? K_MAX - kprime : 200, 0);
  endfunction

  // free slot in [low, high] and a free region in [base_low, base_high), or -1
  function automatic tb_model place_tb(int low, int high, int base_low, int base_high, int c, int kprime, int k, bit crc16);
    tb_model probe = new();
    int slots[$];
    for (int s = low; s <= high; s++)
      if (!slot_in_use(s))
        slots.push_back(s);
    if (slots.size() == 0)
      return null;
    probe.set_fields(slots[$urandom_range(slots.size() - 1, 0)], c, kprime, k, 0, crc16);
    if (base_high - probe.words <= base_low)
      return null;
    for (int attempt = 0; attempt < 16; attempt++) begin
      probe.base = $urandom_range(base_high - probe.words, base_low) % WINDOW_WORDS;
      if (!region_in_use(probe))
        return probe;
    end
    return null;
  endfunction

  bit traffic_running = 0;

  task automatic random_traffic(int count, int max_c, int in_flight, int slot_low, int slot_high,
                                int base_low, int base_high, int gap_percent, int error_percent);
    int c;
    int kprime;
    int k;
    bit crc16;
    tb_model probe;
    tb_model t;
    for (int n = 0; n < count; n++) begin
      random_shape(max_c, c, kprime, k, crc16);
      probe = null;
      while (probe == null) begin
        wait_until_slots(in_flight);
        probe = place_tb(slot_low, slot_high, base_low, base_high, c, kprime, k, crc16);
        if (probe == null)
          @(posedge clk);
      end
      t = make_tb(probe.slot, c, kprime, k, probe.base, crc16);
      if ($urandom_range(99, 0) < error_percent)
        t.flip($urandom_range(c - 1, 0), $urandom_range(kprime - 1, 0));
      send_tb_shuffled(t, gap_percent);
    end
    traffic_running = 0;
  endtask

  task automatic finish_test();
    wait_quiet("end of test");
    check_counters("end of test");
    check_slots_register("end of test");
    if (ro_valid === 1'b1 || sts_valid === 1'b1)
      fail("read-out or status valid with nothing left to send");
    $display("summary: %0d TBs checked, %0d status words, %0d read-out packets (%0d cut by reset), %0d core resets, %0d AXI resets",
             tbs_checked, status_words, readout_packets, ro_packets_cut, core_resets, axi_resets);
    $display("summary: rate checked on %0d isolated blocks and %0d read-out packets, largest C %0d",
             rate_checked_cbs, rate_checked_packets, largest_c);
    $display("FIGURE cycles %0d", cycle);
    foreach (deferred[n])
      fail(deferred[n]);
    if (failures > 0) begin
      $error("%0d checks failed", failures);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  //
  // tests
  //

  task automatic start_traffic(int count, int max_c, int in_flight, int slot_low, int slot_high,
                               int base_low, int base_high, int gap_percent, int error_percent);
    traffic_running = 1;
    fork
      random_traffic(count, max_c, in_flight, slot_low, slot_high, base_low, base_high, gap_percent, error_percent);
    join_none
  endtask

  task automatic test_smoke();
    tb_model t;
    tb_model long_tb;
    tb_model first;
    tb_model second;
    cb_job j;
    max_cycles = 20000;
    start_up();
    axi_expect(ADDR_ID, ID_VALUE, '1, "ID");
    axi_expect(ADDR_CTRL, 32'h0000_00FF, 32'h0000_00FF, "CTRL.LANE_EN");

    // C = 1 with CRC16 and filler bits
    t = make_tb(0, 1, 1000, 1024, 10, 1'b1);
    send_tb(t, 2, 1, 0, 0, 60);
    wait_quiet("C = 1, CRC16");

    // C = 2, blocks on lanes 5 and 0
    t = make_tb(1, 2, 3000, 3008, 200, 1'b0);
    queue_job(5, t.make_job(1));
    queue_job(0, t.make_job(0));
    queue_desc(t);
    wait_quiet("C = 2");

    // C = 1 with CRC24A, K a multiple of 64, across the end of the window
    t = make_tb(2, 1, 4096, 4096, WINDOW_WORDS - 30, 1'b0);
    send_tb(t, 7, 1, 0, 0, 60);
    wait_quiet("C = 1, CRC24A");
    check_counters("after three TBs");

    // SLOTS while a TB waits for its blocks
    t = make_tb(3, 3, 2000, 2000, 1000, 1'b0);
    t.hold = 1;
    send_tb(t, 1, 3);
    while (!t.desc_sent)
      @(posedge clk);
    wait_cycles(60);
    check_slots_register("TB waiting for its blocks");
    t.hold = 0;
    wait_quiet("held TB");

    // completion order behind a long read-out
    long_tb = make_tb(4, 16, K_MAX, K_MAX, 2000, 1'b0);
    send_tb(long_tb);
    first = make_tb(5, 2, 6000, 6000, 5000, 1'b0);
    send_tb(first, 0, 2);
    second = make_tb(6, 2, 6000, 6000, 5500, 1'b0);
    for (int r = 0; r < 2; r++) begin
      j = second.make_job(r);
      j.wait_cycles = 600;
      queue_job(2 + r, j);
    end
    queue_desc(second);
    wait_quiet("completion order");
    if (!(first.readout_done_cycle < second.readout_start_cycle))
      fail($sformatf("%s completed about 600 cycles before %s but was read out after it",
                     first.describe(), second.describe()));
    finish_test();
  endtask

  task automatic test_workload();
    int base = 0;
    int slot = 0;
    int count = 12;
    tb_model t;
    cb_job j;
    max_cycles = 40000;
    start_up();
    for (int n = 0; n < count; n++) begin
      wait_place(slot, 8, K_MAX, K_MAX, base, 1'b0);
      t = make_tb(slot, 8, K_MAX, K_MAX, base, 1'b0);
      for (int r = 0; r < 8; r++) begin
        j = t.make_job(r);
        j.measure = 1;
        j.wait_cycles = 40;
        queue_job(r, j);
      end
      queue_desc(t);
      base = (base + t.words) % WINDOW_WORDS;
      slot = (slot + 1) % SLOTS;
    end
    wait_quiet("workload");
    $display("FIGURE unload_cycles %0d", unload_max);
    $display("slowest block: %s", unload_worst);
    if (unload_count != 8 * count)
      fail($sformatf("workload measured %0d blocks, expected %0d", unload_count, 8 * count));
    if (unload_max > UNLOAD_LIMIT)
      fail($sformatf("a full block took %0d cycles to unload (%s), limit %0d", unload_max, unload_worst, UNLOAD_LIMIT));
    finish_test();
  endtask

  task automatic test_outoforder();
    tb_model ones;
    tb_model big;
    tb_model late[3];
    tb_model reverse;
    tb_model spread[4];
    int lane = 0;
    max_cycles = 30000;
    start_up();

    // all-ones data over the region that the out-of-order TBs reuse
    ones = make_tb(0, 11, K_MAX, K_MAX, 0, 1'b0, PATTERN_ONES);
    send_tb(ones);
    wait_quiet("all-ones TB");

    // a long read-out over every bank while the halves pile up
    big = make_tb(1, 16, K_MAX, K_MAX, 2048, 1'b0);
    send_tb(big);
    while (!big.readout_started)
      @(posedge clk);

    // even blocks first: seven unpaired halves per TB, all in the bank of the base
    for (int n = 0; n < 3; n++)
      late[n] = make_tb(2 + n, 8, 3616, 3616 + 32 * n, 456 * n, 1'b0);
    reverse = make_tb(5, 8, 3616, 3616, 1368, 1'b0);
    for (int n = 0; n < 3; n++)
      for (int r = 0; r < 8; r += 2) begin
        queue_job(lane, late[n].make_job(r));
        lane = (lane + 1) % LANES;
      end
    for (int n = 0; n < 3; n++)
      queue_desc(late[n]);
    for (int r = 7; r >= 0; r--)
      queue_job(r % 2 == 0 ? 6 : 7, reverse.make_job(r));
    queue_desc(reverse);
    wait_cycles(400);
    for (int n = 0; n < 3; n++) begin
      for (int r = 1; r < 8; r += 2) begin
        queue_job(lane, late[n].make_job(r));
        lane = (lane + 1) % LANES;
      end
      late[n].derive();
    end
    if (!(big.readout_started && !big.readout_done))
      bench_fault("the long read-out ended before the odd blocks were queued");
    wait_quiet("out-of-order blocks");

    // the same region again, every TB in reverse order
    for (int n = 0; n < 3; n++) begin
      late[n] = make_tb(6 + n, 8, 3616, 3616, 8 + 456 * n, 1'b0);
      for (int r = 7; r >= 0; r--)
        queue_job((r + n) % LANES, late[n].make_job(r));
      queue_desc(late[n]);
    end
    wait_quiet("reverse order");

    // every bank's merge table full: the even blocks of four C = 64 TBs leave a half at each of their
    // 63 boundaries, seven or eight per TB in every bank; the second round moves every row by four
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < 4; n++) begin
        spread[n] = make_tb(8 + n, 64, 601, 640, 32 * round + 600 * n, 1'b0);
        for (int r = 0; r < 64; r += 2) begin
          queue_job(lane, spread[n].make_job(r));
          lane = (lane + 1) % LANES;
        end
        queue_desc(spread[n]);
      end
      foreach (spread[n])
        while (!spread[n].desc_sent)
          @(posedge clk);
      while (!lanes_idle())
        @(posedge clk);
      wait_cycles(60);
      foreach (spread[n]) begin
        if (spread[n].readout_started || spread[n].status_seen)
          fail($sformatf("%s was read out with only its even blocks delivered", spread[n].describe()));
        for (int r = 1; r < 64; r += 2) begin
          queue_job(lane, spread[n].make_job(r));
          lane = (lane + 1) % LANES;
        end
        spread[n].derive();
      end
      wait_quiet("full merge tables in every bank");
    end
    finish_test();
  endtask

  // Transfers on every port around edge 0 of a core reset: two of three
  // queued status words, two read-out beats, a descriptor at edge 0 or 1,
  // decoder beats in mid-CB on every lane, and AXI accesses accepted at the
  // edge that drops the readies or answered before the reset.
  task automatic reset_edge_cases();
    tb_model holder;
    tb_model readout_tb;
    tb_model lanes_tb;
    tb_model dropped_desc;
    tb_model busy[$];
    axi_request held;
    axi_request late_write;
    axi_request late_read;
    int delivered;
    for (int variant = 0; variant < 4; variant++) begin
      int pulse = (variant % 2 == 0) ? 1 : 4;
      bit desc_at_edge1 = (variant == 1 || variant == 2);
      bit axi_edge0 = (variant >= 2);

      // three slot-busy status words held in the queue
      holder = make_tb(2, 2, K_MAX, K_MAX, 6000, 1'b0);
      queue_desc(holder);
      while (!holder.desc_sent)
        @(posedge clk);
      wait_cycles(40);
      sts_hold = 1;
      busy.delete();
      for (int n = 0; n < 3; n++) begin
        tb_model t = make_tb(2, 1, 200, 200, 7000, 1'b0);
        send_tb(t, 0, 1, 1);
        busy.push_back(t);
      end

      // a complete TB whose read-out waits
      ro_hold = 1;
      readout_tb = make_tb(3, 1, 2000, 2000, 5000, 1'b0);
      send_tb(readout_tb, 7, 1);
      while (!(busy[2].desc_sent && readout_tb.all_jobs_done()))
        @(posedge clk);
      wait_cycles(60);

      // CBs in mid-flight on every lane
      lanes_tb = make_tb(4, 8, K_MAX, K_MAX, 1000, 1'b0);
      send_tb(lanes_tb);
      while (!(lanes_tb.all_jobs_started() && lane_beat[0] > 20))
        @(posedge clk);
      wait_cycles(40);

      // an AXI response presented and held, or two accesses that meet the falling readies
      held = null;
      if (variant == 1)
        held = axi_read_start(ADDR_ID, 0, -1);
      if (variant == 2)
        held = axi_write_start(ADDR_CTRL, 32'h0000_00FF, 4'hF, 0, 0, -1);
      if (held != null)
        while (held.response_cycle < 0)
          @(posedge clk);
      if (axi_clk != axi_edge0)
        @(posedge clk);

      // edge 0 is the next clk edge
      dropped_desc = make_tb(5, 1, 500, 500, 3000, 1'b0);
      if (desc_at_edge1)
        dropped_desc.not_before = int'(cycle) + 2;
      queue_desc(dropped_desc);
      late_write = null;
      late_read = null;
      if (held == null) begin
        late_write = axi_write_start(ADDR_CTRL, 32'h0000_00FF);
        late_read = axi_read_start(ADDR_ID);
      end
      core_reset_request = pulse;
      sts_hold = 0;
      ro_hold = 0;
      wait_cycles(3);
      if (dropped_desc.desc_sent || !dropped_desc.dropped)
        fail($sformatf("reset case %0d: descriptor meant for edge %0d was not taken there", variant, desc_at_edge1));
      delivered = 0;
      foreach (busy[n])
        if (busy[n].status_seen)
          delivered++;
      if (delivered != 2)
        fail($sformatf("reset case %0d: %0d status words taken at edges 0 and 1, expected 2", variant, delivered));
      if (readout_tb.readout_count != 2)
        fail($sformatf("reset case %0d: %0d read-out beats taken at edges 0 and 1, expected 2", variant,
                       readout_tb.readout_count));
      while (core_reset_left > 0 || core_in_reset)
        @(posedge clk);
      if (late_write != null) begin
        axi_wait(late_write);
        axi_wait(late_read);
        $display("reset case %0d: write accepted at %0d, read at %0d, readies fell after edge %0d", variant,
                 late_write.address_cycle, late_read.address_cycle, axi_fall_edge);
        if (!late_write.reset_hit || !late_read.reset_hit)
          fail($sformatf("reset case %0d: an idle AXI slave took no access at the first axi_clk edge after edge 0", variant));
      end else begin
        axi_release(held);
        axi_wait(held);
        if (!held.completed || held.resp != RESP_OKAY || (!held.write && held.rdata != ID_VALUE))
          fail($sformatf("reset case %0d: response presented before the core reset: completed %0d response %0d data %h, expected OKAY",
                         variant, held.completed, held.resp, held.rdata));
      end
      axi_expect(ADDR_CTRL, 32'h0, 32'h0000_00FF, "CTRL after the core reset");

      // the same slots and words again
      enable_lanes(8'hFF);
      readout_tb = make_tb(3, 1, 2000, 2000, 5000, 1'b0);
      send_tb(readout_tb, 7, 1);
      lanes_tb = make_tb(4, 8, K_MAX, K_MAX, 1000, 1'b0);
      send_tb(lanes_tb);
      wait_quiet("TBs after a core reset with transfers at its first edges");
      check_counters($sformatf("after reset case %0d", variant));
    end
  endtask

  task automatic test_core_reset();
    tb_model cut_readout;
    tb_model cut_blocks[2];
    tb_model fresh;
    tb_model after_pulse;
    axi_request read;
    axi_request write;
    max_cycles = 30000;
    start_up();

    // a TB in read-out and blocks of two TBs part-way on every lane
    cut_readout = make_tb(0, 4, K_MAX, K_MAX, 0, 1'b0);
    send_tb(cut_readout, 0, 4);
    while (!(cut_readout.readout_started && cut_readout.readout_count > 40))
      @(posedge clk);
    cut_blocks[0] = make_tb(1, 4, K_MAX, K_MAX, 600, 1'b0);
    cut_blocks[1] = make_tb(2, 4, K_MAX, K_MAX, 1200, 1'b0);
    send_tb(cut_blocks[0], 0, 4);
    send_tb(cut_blocks[1], 4, 4);
    fresh = make_tb(3, 8, K_MAX, K_MAX, 100, 1'b0);
    fresh.desc_hold = 1;
    send_tb(fresh);
    while (!(cut_blocks[1].all_jobs_started() && lane_beat[7] > 30))
      @(posedge clk);

    // an AXI read in flight at the reset, a descriptor and a CTRL write waiting through it
    read = axi_read_start(ADDR_ID);
    while (read.address_cycle < 0)
      @(posedge clk);
    if (cut_readout.readout_done)
      bench_fault("the read-out meant to be cut by the reset had ended");
    core_reset_request = 5;
    @(posedge clk);
    @(posedge clk);
    fresh.desc_hold = 0;
    write = axi_write_start(ADDR_CTRL, 32'h0000_00FF);
    axi_wait(read);
    axi_wait(write);
    // an answer that the slave raised after the reset edge must be SLVERR
    $display("read in flight at the core reset: taken at cycle %0d, reset edge %0d, rvalid at %0d, rresp %0d",
             read.address_cycle, reset_edge, read.response_cycle, read.resp);
    if (!read.completed)
      fail("read in flight at the core reset was never answered");
    else if (read.resp == RESP_OKAY) begin
      if (read.rdata != ID_VALUE)
        fail($sformatf("read of ID in flight at the core reset returned OKAY with %h", read.rdata));
    end else if (read.resp != RESP_SLVERR)
      fail($sformatf("read in flight at the core reset: rresp %0d", read.resp));
    if (!write.completed || write.resp != RESP_OKAY)
      fail($sformatf("CTRL write waiting through the core reset: completed %0d bresp %0d, expected OKAY",
                     write.completed, write.resp));
    if (write.address_cycle != ready_back_cycle[2])
      fail($sformatf("CTRL write waiting through the core reset taken at cycle %0d, awready rose at %0d",
                     write.address_cycle, ready_back_cycle[2]));
    if (fresh.desc_cycle != ready_back_cycle[0])
      fail($sformatf("descriptor waiting through the reset taken at cycle %0d, desc_ready rose at %0d",
                     fresh.desc_cycle, ready_back_cycle[0]));
    repeat (LANE_EN_SETTLE) @(posedge clk);
    lane_enabled_known = 8'hFF;
    wait_quiet("TB after the core reset");
    if (cut_readout.status_seen || cut_blocks[0].status_seen || cut_blocks[1].status_seen)
      bench_fault("a TB meant to be cut by the reset retired");
    check_counters("after the first core reset");
    axi_expect(ADDR_CTRL, 32'h0000_00FF, 32'h0000_00FF, "CTRL after the reset and its write");

    // a one-cycle pulse with blocks in flight and a write whose address was taken before it
    cut_blocks[0] = make_tb(4, 8, K_MAX, K_MAX, 3000, 1'b0);
    send_tb(cut_blocks[0]);
    after_pulse = make_tb(5, 6, 5000, 5040, 3000, 1'b0);
    after_pulse.desc_hold = 1;
    send_tb(after_pulse, 2, 6);
    while (!(cut_blocks[0].all_jobs_started() && lane_beat[0] > 60))
      @(posedge clk);
    write = axi_write_start(ADDR_CTRL, 32'h0000_0055, 4'hF, 0, 12, 0);
    while (write.address_cycle < 0)
      @(posedge clk);
    core_reset_pulse(1);
    after_pulse.desc_hold = 0;
    axi_wait(write);
    if (!write.completed || write.resp != RESP_SLVERR)
      fail($sformatf("write whose address was taken before the core reset: completed %0d bresp %0d, expected SLVERR",
                     write.completed, write.resp));
    axi_expect(ADDR_CTRL, 32'h0, 32'h0000_00FF, "CTRL after a write answered SLVERR");
    enable_lanes(8'hFF);
    wait_quiet("TB after the short reset");
    check_counters("after the short core reset");

    // transfers on every port in the first edges of a core reset
    reset_edge_cases();
    finish_test();
  endtask

  // Transfers around the first two axi_clk edges of an AXI reset, with the core
  // idle: a CTRL write passed to the core at a0 takes effect without a response,
  // one taken at a0 is aborted and has none, one taken at a1 is served after the
  // reset, and a held response released for a0 or a1 is delivered.
  task automatic axi_reset_edge_cases();
    axi_request write;
    axi_request held;

    // address and data taken at the edge before a0, passed to the core at a0
    write = axi_write_start(ADDR_CTRL, 32'h0000_003C);
    while (!s_axi_awvalid)
      @(posedge clk);
    axi_reset_request = 1;
    while (!write.finished())
      @(posedge clk);
    wait_cycles(20);
    if (write.address_cycle != axi_reset_first - 2 || write.data_cycle != axi_reset_first - 2 || !write.aborted)
      fail($sformatf("CTRL write presented for the edge before a0 (cycle %0d): address taken at %0d, data at %0d, aborted %0d",
                     axi_reset_first - 2, write.address_cycle, write.data_cycle, write.aborted));
    axi_expect(ADDR_CTRL, 32'h0000_003C, 32'h0000_00FF, "CTRL after a write passed to the core at a0");

    // taken at a0: aborted, no effect
    write = axi_write_start(ADDR_CTRL, 32'h0000_000F);
    axi_reset_request = 1;
    while (!write.finished())
      @(posedge clk);
    wait_cycles(20);
    if (write.address_cycle != axi_reset_first || write.data_cycle != axi_reset_first || !write.aborted)
      fail($sformatf("CTRL write presented for a0 (cycle %0d): address taken at %0d, data at %0d, aborted %0d",
                     axi_reset_first, write.address_cycle, write.data_cycle, write.aborted));
    axi_expect(ADDR_CTRL, 32'h0000_003C, 32'h0000_00FF, "CTRL after a write taken at a0");

    // taken at a1: served after the reset
    write = axi_write_start(ADDR_CTRL, 32'h0000_00F0, 4'hF, 2, 2, 0);
    axi_reset_request = 1;
    axi_wait(write);
    if (write.address_cycle != axi_reset_first + 2 || write.data_cycle != axi_reset_first + 2 || !write.completed
        || write.resp != RESP_OKAY)
      fail($sformatf("CTRL write presented for a1 (cycle %0d): address taken at %0d, data at %0d, completed %0d response %0d",
                     axi_reset_first + 2, write.address_cycle, write.data_cycle, write.completed, write.resp));
    axi_expect(ADDR_CTRL, 32'h0000_00F0, 32'h0000_00FF, "CTRL after a write taken at a1");

    for (int edge_index = 0; edge_index < 2; edge_index++) begin
      held = axi_read_start(ADDR_ID, 0, -1);
      while (held.response_cycle < 0)
        @(posedge clk);
      wait_cycles(4);
      axi_reset_request = 2;
      if (edge_index == 1)
        while (axi_rst_n)
          @(posedge clk);
      axi_release(held);
      axi_wait(held);
      if (!held.completed || held.resp != RESP_OKAY || held.rdata != ID_VALUE
          || held.done_cycle != axi_reset_first + 2 * edge_index)
        fail($sformatf("read response released for a%0d: completed %0d at cycle %0d (a0 at %0d), response %0d data %h",
                       edge_index, held.completed, held.done_cycle, axi_reset_first, held.resp, held.rdata));
      wait_cycles(20);
    end
    enable_lanes(8'hFF);
  endtask

  task automatic test_axi_reset();
    axi_request held;
    axi_request first;
    axi_request second;
    max_cycles = 40000;
    start_up();
    start_traffic(24, 6, 5, 0, 15, 0, WINDOW_WORDS, 10, 0);
    wait_cycles(300);

    // a read answered but held by rready low, then the reset; a read waits for its end
    held = axi_read_start(ADDR_CTRL, 0, -1);
    while (held.response_cycle < 0)
      @(posedge clk);
    wait_cycles(4);
    axi_reset_request = 3;
    first = axi_read_start(ADDR_ID);
    axi_wait(first);
    if (!first.completed || first.resp != RESP_OKAY || first.rdata != ID_VALUE)
      fail($sformatf("read in the first cycle after the AXI reset: completed %0d rresp %0d data %h, expected ID",
                     first.completed, first.resp, first.rdata));
    if (!held.aborted)
      bench_fault("read held across the AXI reset was not aborted");

    // a write answered but held by bready low, then a one-cycle reset
    held = axi_write_start(ADDR_CTRL, 32'h0000_00FF, 4'h1, 0, 0, -1);
    while (held.response_cycle < 0)
      @(posedge clk);
    wait_cycles(8);
    axi_reset_request = 1;
    first = axi_write_start(ADDR_CTRL, 32'h0000_00FF);
    axi_wait(first);
    if (!first.completed || first.resp != RESP_OKAY)
      fail($sformatf("write in the first cycle after the AXI reset: completed %0d bresp %0d", first.completed, first.resp));
    axi_expect(ADDR_CTRL, 32'h0000_00FF, 32'h0000_00FF, "CTRL after the aborted write");

    // an address taken without its data, then the reset; the next write's data must not pair with it
    held = axi_write_start(ADDR_CTRL, 32'h0000_0000, 4'hF, 0, 1000, 0);
    while (held.address_cycle < 0)
      @(posedge clk);
    wait_cycles(2);
    axi_reset_request = 2;
    first = axi_write_start(12'h100, 32'h0000_0000, 4'hF, 3, 0, 0);
    axi_wait(first);
    if (!first.completed || first.resp != RESP_OKAY)
      fail($sformatf("write after an aborted address: completed %0d bresp %0d", first.completed, first.resp));
    axi_expect(ADDR_CTRL, 32'h0000_00FF, 32'h0000_00FF, "CTRL after an aborted address");

    // a read taken and not yet answered, then a one-cycle reset
    held = axi_read_start(ADDR_SLOTS, 0, 6);
    while (held.address_cycle < 0)
      @(posedge clk);
    axi_reset_request = 1;
    first = axi_read_start(ADDR_ID);
    axi_wait(first);
    if (!first.completed || first.resp != RESP_OKAY || first.rdata != ID_VALUE)
      fail($sformatf("read after a reset during a read: completed %0d rresp %0d data %h, expected ID",
                     first.completed, first.resp, first.rdata));

    // a reset while idle, then a read and a write together in the first cycle
    wait_cycles(50);
    axi_reset_request = 4;
    while (!axi_in_reset)
      @(posedge clk);
    first = axi_read_start(ADDR_CTRL);
    second = axi_write_start(12'h040, 32'hFFFF_FFFF);
    axi_wait(first);
    axi_wait(second);
    if (!first.completed || first.resp != RESP_OKAY || first.rdata[7:0] != 8'hFF)
      fail($sformatf("read of CTRL in the first cycle after the AXI reset: completed %0d rresp %0d data %h",
                     first.completed, first.resp, first.rdata));
    if (!second.completed || second.resp != RESP_OKAY)
      fail($sformatf("write in the first cycle after the AXI reset: completed %0d bresp %0d", second.completed, second.resp));
    $display("first cycle after the AXI reset: read taken at %0d, write address at %0d", first.address_cycle, second.address_cycle);

    // traffic, counters and CTRL untouched
    wait_quiet("traffic across the AXI resets", 300000);
    check_counters("after the AXI resets");
    axi_expect(ADDR_CTRL, 32'h0000_00FF, 32'h0000_00FF, "CTRL after the AXI resets");

    // transfers at the first two edges of an AXI reset
    axi_reset_edge_cases();
    finish_test();
  endtask

  task automatic test_errors();
    tb_model t;
    tb_model bad;
    tb_model keep;
    cb_job j;
    max_cycles = 40000;
    start_up();

    // background traffic on slots 8 to 15 in the upper half of the window
    start_traffic(14, 6, 4, 8, 15, 4096, WINDOW_WORDS, 0, 0);

    // REASON 4 with C = 0 and C = 65, REASON 5 in each form, blocks sent anyway
    bad = make_tb(0, 0, 100, 100, 100, 1'b0);
    send_tb(bad, 0, 8, 4);
    bad = make_tb(1, 65, 64, 64, 200, 1'b0);
    send_tb(bad, 0, 8, 4);
    bad = make_tb(2, 2, 200, 150, 400, 1'b0);
    send_tb(bad, 3, 2, 5);
    bad = make_tb(3, 1, 100, 8456, 500, 1'b0);
    send_tb(bad, 5, 1, 5);
    bad = make_tb(4, 2, 1000, 1000, 700, 1'b1);
    send_tb(bad, 6, 2, 5);
    bad = make_tb(5, 3, 80, 80, 800, 1'b0);
    send_tb(bad, 1, 3, 5);
    bad = make_tb(6, 1, 31, 40, 900, 1'b0);
    send_tb(bad, 4, 1, 5);
    bad = make_tb(7, 1, 3841, 3841, 1000, 1'b1);
    send_tb(bad, 2, 1, 5);
    while (!bad.desc_sent)
      @(posedge clk);
    check_slots_register("rejected descriptors discarding");

    // REASON 2 and REASON 1 against a TB that waits for its blocks
    wait_place(0, 4, 4000, 4000, 1500, 1'b0);
    keep = make_tb(0, 4, 4000, 4000, 1500, 1'b0);
    keep.hold = 1;
    send_tb(keep, 0, 4);
    while (!keep.desc_sent)
      @(posedge clk);
    wait_cycles(60);
    wait_place(1, 1, 100, 100, 3500, 1'b0);
    bad = make_tb(1, 2, 1000, 1000, 1510, 1'b0);
    send_tb(bad, 5, 2, 2);
    bad = make_tb(0, 1, 500, 500, 3000, 1'b0);
    send_tb(bad, 0, 1, 1);
    while (!bad.status_seen)
      @(posedge clk);
    check_slots_register("TB held beside a rejected overlap");
    keep.hold = 0;

    // index r >= C ahead of the TB's last block on the same lane, and the largest index field
    wait_place(2, 3, 2000, 2048, 2000, 1'b0);
    t = make_tb(2, 3, 2000, 2048, 2000, 1'b0);
    j = t.make_job(0);
    j.index = 5;
    j.index_field = 5;
    queue_job(1, j);
    queue_job(1, t.make_job(2));
    queue_job(2, t.make_job(0));
    queue_job(3, t.make_job(1));
    queue_desc(t);
    wait_place(3, 2, 900, 900, 2200, 1'b0);
    t = make_tb(3, 2, 900, 900, 2200, 1'b0);
    j = t.make_job(1);
    j.index = 63;
    j.index_field = 63;
    queue_job(7, j);
    queue_job(7, t.make_job(1));
    queue_job(6, t.make_job(0));
    queue_desc(t);

    // a repeated index
    wait_place(4, 4, 1500, 1500, 2400, 1'b0);
    t = make_tb(4, 4, 1500, 1500, 2400, 1'b0);
    queue_job(0, t.make_job(1));
    queue_job(0, t.make_job(1));
    queue_job(0, t.make_job(0));
    queue_job(0, t.make_job(2));
    queue_job(0, t.make_job(3));
    queue_desc(t);

    // early and late dec_last
    wait_place(5, 2, 3000, 3100, 2600, 1'b0);
    t = make_tb(5, 2, 3000, 3100, 2600, 1'b0);
    queue_job(3, t.make_job(0, CB_EARLY_LAST, t.beats_per_cb - 7));
    queue_job(4, t.make_job(1));
    queue_desc(t);
    wait_place(6, 1, 2000, 2000, 2800, 1'b1);
    t = make_tb(6, 1, 2000, 2000, 2800, 1'b1);
    queue_job(2, t.make_job(0, CB_EARLY_LAST, 1));
    queue_desc(t);
    wait_place(7, 2, 3000, 3000, 3000, 1'b0);
    t = make_tb(7, 2, 3000, 3000, 3000, 1'b0);
    queue_job(5, t.make_job(0));
    queue_job(6, t.make_job(1, CB_LATE_LAST, 3));
    queue_desc(t);
    wait_place(0, 1, 640, 640, 3300, 1'b0);
    t = make_tb(0, 1, 640, 640, 3300, 1'b0);
    queue_job(1, t.make_job(0, CB_LATE_LAST, 1));
    queue_desc(t);

    // CRC24B failures in a payload bit and a parity bit, CRC24A and CRC16 failures at C = 1
    wait_place(1, 3, 2500, 2500, 3400, 1'b0);
    t = make_tb(1, 3, 2500, 2500, 3400, 1'b0);
    t.flip(0, 17);
    t.flip(2, 2499);
    send_tb(t, 0, 3);
    wait_place(2, 1, 3000, 3000, 3600, 1'b0);
    t = make_tb(2, 1, 3000, 3000, 3600, 1'b0);
    t.flip(0, 2999);
    send_tb(t, 4, 1);
    wait_place(3, 1, 1200, 1200, 3700, 1'b1);
    t = make_tb(3, 1, 1200, 1200, 3700, 1'b1);
    t.flip(0, 5);
    send_tb(t, 6, 1);

    // REASON 3 alone, since its region is the whole window
    wait_quiet("before the window-size rejection", 400000);
    check_counters("after the error cases");
    bad = make_tb(4, 63, K_MAX, K_MAX, 0, 1'b0);
    send_tb(bad, 0, 8, 3);
    wait_quiet("window-size rejection");

    // the window's end and its start in one TB after the rejections
    t = make_tb(5, 2, 4000, 4000, WINDOW_WORDS - 60, 1'b0);
    send_tb(t, 0, 2);
    wait_quiet("after rejections");

    // index r >= C on every lane in a one-beat block, ahead of the TB's only valid block on that lane
    for (int lane = 0; lane < LANES; lane++) begin
      wait_place(lane, 1, 48, 48, 3900 + 4 * lane, 1'b1);
      t = make_tb(lane, 1, 48, 48, 3900 + 4 * lane, 1'b1);
      j = t.make_job(0);
      j.index = 1 + 9 * lane;
      j.index_field = 1 + 9 * lane;
      queue_job(lane, j);
      queue_job(lane, t.make_job(0));
      queue_desc(t);
    end
    wait_quiet("one-beat blocks with index r >= C");
    check_counters("after one-beat index errors");
    finish_test();
  endtask

  // a descriptor over the words of a TB whose last read-out beat is held, the
  // beat released 16 to 32 cycles after the descriptor's transfer
  task automatic overlap_cases();
    tb_model old_tb;
    tb_model next_tb;
    int accepted = 0;
    int rejected = 0;
    for (int delay = 16; delay <= 32; delay++) begin
      old_tb = make_tb(0, 1, 1000, 1000, 100, 1'b0);
      send_tb(old_tb, delay % LANES, 1);
      ro_last_held = old_tb;
      ro_last_release = max_cycles;
      while (!(ro_current == old_tb && ro_beat == old_tb.readout_beats - 1))
        @(posedge clk);
      wait_cycles(10);
      next_tb = make_tb(1, 1, 500, 500, 105, 1'b0);
      next_tb.hold = 1;
      queue_job((delay + 4) % LANES, next_tb.make_job(0));
      next_tb.derive();
      queue_desc(next_tb, REASON_AT_RETIRE);
      while (!next_tb.desc_sent)
        @(posedge clk);
      ro_last_release = next_tb.desc_cycle + delay - 1;
      wait_quiet("descriptor over a retiring TB");
      ro_last_held = null;
      if (old_tb.readout_done_cycle - next_tb.desc_cycle != delay)
        bench_fault($sformatf("last read-out beat meant %0d cycles after the descriptor came after %0d", delay,
                              old_tb.readout_done_cycle - next_tb.desc_cycle));
      if (next_tb.reason == 0)
        accepted++;
      else
        rejected++;
    end
    $display("descriptors over a retiring TB: %0d accepted, %0d rejected", accepted, rejected);
    if (accepted == 0 || rejected == 0)
      bench_fault("the overlap cases did not reach both sides of edge 27");
    check_counters("after descriptors over retiring TBs");
  endtask

  task automatic test_review();
    tb_model t;
    tb_model first;
    tb_model background;
    tb_model long_tb;
    tb_model reuse;
    cb_job j;
    max_cycles = 40000;

    // DR2: a descriptor waiting through the reset is taken in the first cycle of desc_ready
    t = make_tb(5, 2, 5000, 5000, 3000, 1'b0);
    queue_job(3, t.make_job(0));
    queue_job(7, t.make_job(1));
    queue_desc(t);
    start_up();
    if (!t.desc_sent || t.desc_cycle != ready_back_cycle[0])
      fail($sformatf("descriptor waiting through the reset: taken %0d at cycle %0d, desc_ready rose at %0d",
                     t.desc_sent, t.desc_cycle, ready_back_cycle[0]));
    wait_quiet("descriptor at the end of the reset");

    // DR2: the slot again at other bases, blocks in the cycle after the descriptor on lanes 3 and 7
    for (int n = 0; n < 4; n++) begin
      first = make_tb(5, 2, 5000, 5000, 100 + 1000 * n, 1'b0);
      queue_job(3, first.make_job(0));
      queue_job(7, first.make_job(1));
      queue_desc(first);
      t = make_tb(6 + n, 3, 2000 + 64 * n, 2000 + 64 * n, 6000 - 200 * n, 1'b0);
      queue_job(7, t.make_job(2));
      queue_job(3, t.make_job(0));
      queue_job(3, t.make_job(1));
      queue_desc(t);
      wait_quiet("blocks in the cycle after the descriptor");
      if (first.jobs[0].first_valid_cycle != first.desc_cycle || first.jobs[1].first_valid_cycle != first.desc_cycle)
        bench_fault("a block meant for the cycle after its descriptor was presented later");
    end

    // DR1: the last block ends while the other lanes load every bank
    for (int n = 0; n < 6; n++) begin
      background = make_tb(2 + n % 2, 12, K_MAX, K_MAX, 2048 + 8 * n, 1'b0);
      for (int r = 0; r < 12; r++)
        queue_job(2 + r % 6, background.make_job(r));
      queue_desc(background);
      first = make_tb(n % 2, 2, 4264, 4264 + 24 * (n % 3), 0, 1'b0);
      queue_job(1, first.make_job(1));
      j = first.make_job(0);
      j.wait_cycles = 70 + 11 * n;
      queue_job(0, j);
      queue_desc(first);
      wait_quiet("DR1 case");
      $display("DR1 case %0d: last block ended at cycle %0d, block 1 at %0d, other lanes busy from %0d to %0d",
               n, j.last_accept_cycle, first.jobs[0].last_accept_cycle, background.desc_cycle,
               background.last_cb_cycle);
      if (!(j.last_accept_cycle > first.jobs[0].last_accept_cycle && j.last_accept_cycle < background.last_cb_cycle))
        bench_fault("DR1 case: block 0 did not end last while the other lanes were busy");
    end

    // DR6: block edges on word boundaries
    t = make_tb(4, 10, K_MAX, K_MAX, 4000, 1'b0);
    send_tb_shuffled(t);
    t = make_tb(5, 2, 4312, 4320, 1000, 1'b0);
    send_tb_shuffled(t);
    t = make_tb(6, 2, 4312, 4312, 1200, 1'b0);
    queue_job(4, t.make_job(1));
    queue_job(5, t.make_job(0));
    queue_desc(t);
    wait_quiet("word-aligned block edges");

    // DR9: the window wraps over all-ones data, then the regions are reused
    t = make_tb(7, 8, K_MAX, K_MAX, WINDOW_WORDS - 400, 1'b0, PATTERN_ONES);
    send_tb(t);
    wait_quiet("wrapping all-ones TB");
    t = make_tb(8, 4, K_MAX, K_MAX, WINDOW_WORDS - 100, 1'b0);
    send_tb_shuffled(t);
    t = make_tb(9, 3, 5000, 5000, 500, 1'b0, PATTERN_ZEROS);
    send_tb_shuffled(t);
    wait_quiet("wrapping TB over the old region");
    t = make_tb(10, 5, 7000, 7000, WINDOW_WORDS - 300, 1'b0);
    send_tb_shuffled(t);
    wait_quiet("second wrap");

    // slot reuse in the cycle of the status word of a long TB
    long_tb = make_tb(9, 16, K_MAX, K_MAX, 1000, 1'b0);
    send_tb(long_tb);
    reuse = make_tb(9, 3, 3000, 3000, 4000, 1'b0);
    reuse.after_status_of = long_tb.serial;
    send_tb(reuse, 2, 3);
    wait_quiet("slot reuse");
    $display("reused slot: status word at cycle %0d, descriptor taken at cycle %0d",
             long_tb.status_cycle, reuse.desc_cycle);

    // blocks presented before their descriptor wait for it
    t = make_tb(11, 2, 2000, 2000, 5000, 1'b0);
    t.not_before = int'(cycle) + 100;
    j = t.make_job(0);
    j.early = 1;
    queue_job(6, j);
    j = t.make_job(1);
    j.early = 1;
    queue_job(1, j);
    queue_desc(t);
    wait_quiet("blocks ahead of their descriptor");

    // overlap with a TB that retires while the descriptor is checked
    overlap_cases();
    finish_test();
  endtask

  task automatic test_registers();
    bit [31:0] data;
    tb_model holder;
    tb_model t;
    tb_model busy[$];
    int taken;
    axi_request request;
    axi_request other;
    bit [11:0] unmapped[7] = '{12'h020, 12'h024, 12'h03C, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    bit [11:0] counters[5] = '{ADDR_TB_COUNT, ADDR_TB_CRC_FAIL_COUNT, ADDR_CB_CRC_FAIL_COUNT,
                               ADDR_REJECT_COUNT, ADDR_ERROR_COUNT};
    max_cycles = 40000;
    start_up(0);

    // reset values
    axi_expect(ADDR_ID, ID_VALUE, '1, "ID reset value");
    axi_expect(ADDR_CTRL, 32'h0, 32'h0000_00FF, "CTRL reset value");
    axi_expect(ADDR_SLOTS, 32'h0, '1, "SLOTS reset value");
    axi_expect(ADDR_TB_COUNT, 32'h0, '1, "TB_COUNT reset value");
    axi_expect(ADDR_TB_CRC_FAIL_COUNT, 32'h0, '1, "TB_CRC_FAIL_COUNT reset value");
    axi_expect(ADDR_CB_CRC_FAIL_COUNT, 32'h0, '1, "CB_CRC_FAIL_COUNT reset value");
    axi_expect(ADDR_REJECT_COUNT, 32'h0, '1, "REJECT_COUNT reset value");
    axi_expect(ADDR_ERROR_COUNT, 32'h0, '1, "ERROR_COUNT reset value");

    // address bits [1:0] ignored, unmapped addresses read 0 and ignore writes
    axi_expect(12'h001, ID_VALUE, '1, "ID at address 0x001");
    axi_expect(12'h003, ID_VALUE, '1, "ID at address 0x003");
    axi_expect(12'h006, 32'h0, 32'h0000_00FF, "CTRL at address 0x006");
    foreach (unmapped[n]) begin
      axi_expect(unmapped[n], 32'h0, '1, "unmapped address");
      axi_write(unmapped[n], 32'hFFFF_FFFF);
    end
    axi_expect(ADDR_CTRL, 32'h0, 32'h0000_00FF, "CTRL after writes to unmapped addresses");
    axi_write(12'h00B, 32'h0000_00FF, 4'hF);
    axi_expect(ADDR_SLOTS, 32'h0, '1, "SLOTS after a write");
    axi_write(ADDR_ID, 32'h0, 4'hF);
    axi_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");

    // WSTRB on CTRL, the two write channels in either order, and slow responses
    axi_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'h0);
    axi_expect(ADDR_CTRL, 32'h0, 32'h0000_00FF, "CTRL after a write with WSTRB 0000");
    request = axi_write_start(ADDR_CTRL, 32'hFFFF_FFFF, 4'hE, 3, 0, 2);
    axi_wait(request);
    expect_equal("bresp of a write with its data first", request.resp, RESP_OKAY);
    axi_expect(ADDR_CTRL, 32'h0, 32'h0000_00FF, "CTRL after a write with WSTRB 1110");
    request = axi_write_start(ADDR_CTRL, 32'h0000_00A5, 4'h1, 0, 4, 0);
    axi_wait(request);
    expect_equal("bresp of a write with its address first", request.resp, RESP_OKAY);
    axi_expect(ADDR_CTRL, 32'h0000_00A5, 32'h0000_00FF, "CTRL after a write with WSTRB 0001");
    request = axi_write_start(ADDR_CTRL, 32'h0000_005A, 4'h1, 2, 2, 5);
    axi_wait(request);
    expect_equal("bresp of a write with both channels late", request.resp, RESP_OKAY);
    request = axi_read_start(ADDR_CTRL, 2, 4);
    axi_wait(request);
    expect_equal("rresp of a read taken late", request.resp, RESP_OKAY);
    expect_equal("CTRL after a write with both channels late", request.rdata[7:0], 8'h5A);
    request = axi_read_start(ADDR_CTRL, 0, 3);
    other = axi_write_start(ADDR_CTRL, 32'h0000_00FF);
    axi_wait(request);
    axi_wait(other);
    if (request.rdata[7:0] != 8'h5A && request.rdata[7:0] != 8'hFF)
      fail($sformatf("read of CTRL beside a write of it: %h, expected 5A or FF", request.rdata));
    expect_equal("bresp of a write beside a read", other.resp, RESP_OKAY);
    repeat (LANE_EN_SETTLE) @(posedge clk);
    lane_enabled_known = 8'hFF;
    axi_expect(ADDR_CTRL, 32'h0000_00FF, 32'h0000_00FF, "CTRL");

    // a lane not enabled takes blocks and drops them, even for a slot without a descriptor
    axi_write(ADDR_CTRL, 32'h0000_00FE);
    repeat (LANE_EN_SETTLE) @(posedge clk);
    lane_enabled_known = 8'hFE;
    t = make_tb(0, 2, 3000, 3000, 0, 1'b0);
    queue_job(0, junk_job(0, 0, 47));
    queue_job(0, junk_job(9, 1, 3));
    queue_job(1, t.make_job(0));
    queue_job(2, t.make_job(1));
    queue_desc(t);
    wait_quiet("lane 0 disabled");
    enable_lanes(8'hFF);

    // blocks that a lane took while its bit was set are written after the bit is cleared
    t = make_tb(4, 3, 97, 97, 400, 1'b0);
    send_tb(t, 5, 1);
    while (!t.all_jobs_done())
      @(posedge clk);
    enable_lanes(8'hDF);
    wait_quiet("blocks taken by lane 5 before its LANE_EN bit was cleared", 2000);
    enable_lanes(8'hFF);

    // a write with WSTRB 0000 clears a counter
    t = make_tb(1, 1, 500, 500, 100, 1'b0);
    t.flip(0, 3);
    send_tb(t, 3, 1);
    t = make_tb(2, 3, 500, 520, 200, 1'b0);
    t.flip(1, 3);
    send_tb(t, 4, 3);
    wait_quiet("TBs with CRC failures");
    check_counters("before clearing");
    foreach (counters[n]) begin
      axi_write(counters[n], 32'hFFFF_FFFF, 4'h0);
      axi_expect(counters[n], 32'h0, '1, "counter after a write with WSTRB 0000");
    end

    // status queue: sixteen words waiting, then desc_ready stays low
    holder = make_tb(2, 2, 2000, 2000, 200, 1'b0);
    holder.hold = 1;
    send_tb(holder, 0, 2);
    while (!holder.desc_sent)
      @(posedge clk);
    wait_cycles(60);
    sts_hold = 1;
    busy.delete();
    for (int n = 0; n < 20; n++) begin
      t = make_tb(2, 1, 200, 200, 5000 + 10 * n, 1'b0);
      send_tb(t, 0, 1, 1);
      busy.push_back(t);
    end
    wait_cycles(600);
    taken = 0;
    foreach (busy[n])
      if (busy[n].desc_sent)
        taken++;
    $display("descriptors taken while sts_ready was held low: %0d", taken);
    if (taken < 16 || taken > 17)
      fail($sformatf("with sts_ready low, %0d descriptors were taken; the status queue holds 16 words", taken));
    sts_hold = 0;
    while (!busy[19].status_seen)
      @(posedge clk);
    holder.hold = 0;
    wait_quiet("status queue");
    check_counters("after the status queue");

    // counter clears moved across a run of rejections, one cycle at a time
    for (int offset = 0; offset < 12; offset++) begin
      tb_model events[$];
      longint issue_cycle;
      longint answer_cycle;
      int low;
      int high;
      holder = make_tb(3, 2, 2000, 2000, 300, 1'b0);
      holder.hold = 1;
      send_tb(holder, 0, 2);
      while (!holder.desc_sent)
        @(posedge clk);
      wait_cycles(60);
      for (int n = 0; n < 6; n++) begin
        t = make_tb(3, 1, 200, 200, 5000, 1'b0);
        send_tb(t, 0, 1, 1);
        events.push_back(t);
      end
      while (!events[0].desc_sent)
        @(posedge clk);
      repeat (offset) @(posedge clk);
      issue_cycle = cycle;
      axi_write(ADDR_REJECT_COUNT, 32'h0);
      answer_cycle = cycle;
      while (!events[5].status_seen)
        @(posedge clk);
      axi_read(ADDR_REJECT_COUNT, data);
      low = 0;
      high = 6;
      foreach (events[n]) begin
        if (events[n].desc_cycle > answer_cycle + 1)
          low++;
        if (events[n].status_cycle < issue_cycle - 1)
          high--;
      end
      $display("clear %0d cycles after the first rejection: write at %0d to %0d, rejections at %0d to %0d, count %0d (%0d to %0d)",
               offset, issue_cycle, answer_cycle, events[0].desc_cycle, events[5].desc_cycle, data, low, high);
      if (int'(data) < low || int'(data) > high)
        fail($sformatf("REJECT_COUNT cleared among six rejections (clear issued %0d cycles after the first) reads %0d, expected %0d to %0d",
                       offset, data, low, high));
      exp_reject = int'(data);
      holder.hold = 0;
      wait_quiet("clear among rejections");
    end
    check_counters("after the clears among events");

    // read-out and status backpressure under random traffic
    ro_ready_percent = 50;
    sts_ready_percent = 60;
    start_traffic(10, 5, 4, 0, 15, 0, WINDOW_WORDS, 20, 20);
    wait_quiet("read-out backpressure", 300000);
    ro_ready_percent = 100;
    sts_ready_percent = 100;
    finish_test();
  endtask

  // blocks that start together on one bank leave it in round-robin order, so
  // their unload times rise along the lanes, taken cyclically from the first granted
  function automatic void check_round_robin(string what, int unload[LANES]);
    int descents = 0;
    string times = "";
    for (int i = 0; i < LANES; i++) begin
      times = {times, $sformatf(" %0d", unload[i])};
      if (unload[(i + 1) % LANES] < unload[i])
        descents++;
    end
    $display("%s: unload cycles by lane%s", what, times);
    if (descents > 1)
      fail($sformatf("%s: unload cycles by lane%s are not in round-robin order", what, times));
  endfunction

  // P = 1000 and K = K' = 1024: block 1 starts 40 bits into a word, so its
  // payload ends with a carry word that the lane issues after the block's last beat
  task automatic carry_word_cases();
    tb_model t;
    tb_model next;
    for (int lane = 0; lane < LANES; lane++) begin
      // the block alone on its lane
      t = make_tb(0, 2, 1024, 1024, 100 + 40 * lane, 1'b0);
      queue_job(lane, t.make_job(1));
      queue_job((lane + 1) % LANES, t.make_job(0));
      queue_desc(t);
      wait_quiet("carry word after a lone block");

      // another block straight behind it on the same lane
      t = make_tb(1, 2, 1024, 1024, 500 + 40 * lane, 1'b0);
      next = make_tb(2, 2, 1024, 1024, 900 + 40 * lane, 1'b0);
      queue_job(lane, t.make_job(1));
      queue_job(lane, next.make_job(1));
      queue_job((lane + 1) % LANES, t.make_job(0));
      queue_job((lane + 1) % LANES, next.make_job(0));
      queue_desc(t);
      queue_desc(next);
      wait_quiet("carry word between two blocks");
    end
  endtask

  // back-to-back CBs on all eight lanes: TBs one after the other in the window,
  // lane i sending blocks i, i + 8 and so on of each TB, the read-out held
  task automatic lane_rate_case(int c, int tbs, int kprime, int k, bit full_rate, string what);
    tb_model batch[$];
    tb_model t;
    cb_job j;
    int base = 2000;
    int stalls[LANES];
    int gaps = 0;
    longint start;
    ro_hold = 1;
    for (int n = 0; n < tbs; n++) begin
      t = make_tb(n, c, kprime, k, base, 1'b0);
      base += t.words;
      for (int r = 0; r < c; r++) begin
        j = t.make_job(r);
        j.not_before = max_cycles;
        queue_job((r + (c == 1 ? n : 0)) % LANES, j);
      end
      queue_desc(t);
      batch.push_back(t);
    end
    while (!batch[tbs - 1].desc_sent)
      @(posedge clk);
    wait_cycles(34);
    start = cycle + 2;
    foreach (batch[n])
      foreach (batch[n].jobs[r])
        batch[n].jobs[r].not_before = start;
    foreach (batch[n])
      while (!batch[n].all_jobs_done())
        @(posedge clk);
    ro_hold = 0;
    foreach (stalls[i])
      stalls[i] = 0;
    foreach (batch[n])
      foreach (batch[n].jobs[r]) begin
        j = batch[n].jobs[r];
        stalls[j.lane] += j.stall_cycles;
        if (j.first_valid_cycle != start && j.first_valid_cycle != j.previous_end)
          gaps++;
      end
    $display("%s: dec_ready low for %0d %0d %0d %0d %0d %0d %0d %0d cycles on lanes 0 to 7", what,
             stalls[0], stalls[1], stalls[2], stalls[3], stalls[4], stalls[5], stalls[6], stalls[7]);
    if (gaps != 0)
      bench_fault($sformatf("%s: %0d blocks did not follow the previous one on their lane at once", what, gaps));
    foreach (stalls[i]) begin
      if (full_rate && stalls[i] != 0)
        fail($sformatf("%s: lane %0d held dec_ready low for %0d cycles, expected a beat every cycle", what, i, stalls[i]));
      if (!full_rate && stalls[i] == 0)
        fail($sformatf("%s: lane %0d never held dec_ready low, expected it to wait behind blocks shorter than 22 beats",
                       what, i));
    end
    wait_quiet(what);
  endtask

  task automatic lane_rate_cases();
    // C = 64 and 22 beats (P = 1,216, K = 1,345), the smallest that keeps every lane at full rate
    lane_rate_case(64, 3, 1240, 1345, 1'b1, "C = 64, 22-beat blocks");

    // one beat less, so that each block waits for the CRC power of the one before; the
    // lanes' input buffers hide the first waits, so the run needs three TBs to show them
    lane_rate_case(64, 3, 1240, 1281, 1'b0, "C = 64, 21-beat blocks");

    // C = 1, two TBs per lane, of one beat and of three
    lane_rate_case(1, 16, 64, 64, 1'b1, "C = 1, one-beat blocks");
    lane_rate_case(1, 16, 192, 192, 1'b1, "C = 1, three-beat blocks");
    check_counters("after the lane rate cases");
  endtask

  task automatic test_contention();
    tb_model t;
    tb_model carry_tb;
    tb_model drop_tb;
    tb_model load_tb;
    cb_job j;
    cb_job carry_job;
    cb_job drop_job;
    int unload[LANES];
    axi_request request;
    axi_request other;
    max_cycles = 40000;
    start_up();

    // eight blocks of whole words start in one cycle on one bank, for every bank
    for (int bank = 0; bank < 8; bank++) begin
      t = make_tb(bank, 8, 2072, 2072, 521 * bank, 1'b0);
      for (int r = 0; r < 8; r++) begin
        j = t.make_job(r);
        j.wait_cycles = 40;
        queue_job((r + bank) % LANES, j);
      end
      queue_desc(t);
      wait_quiet("blocks starting together on one bank");
      foreach (t.jobs[r]) begin
        if (t.jobs[r].first_valid_cycle != t.jobs[0].first_valid_cycle)
          bench_fault("blocks meant to start together started in different cycles");
        unload[t.jobs[r].lane] = int'(t.jobs[r].last_accept_cycle - t.jobs[r].first_valid_cycle);
      end
      check_round_robin($sformatf("eight blocks starting on bank %0d", bank), unload);
    end

    // a block that ends with its carry word, then at once a one-beat block
    // dropped with a report, first for an index r >= C and then for a slot that discards
    for (int lane = 0; lane < LANES; lane++) begin
      for (int variant = 0; variant < 2; variant++) begin
        carry_tb = make_tb(0, 2, 1024, 1024, 200 + 40 * lane, 1'b0);
        carry_job = carry_tb.make_job(1);
        queue_job(lane, carry_job);
        queue_job((lane + 1) % LANES, carry_tb.make_job(0));
        if (variant == 0) begin
          drop_tb = make_tb(1, 1, 48, 48, 4000 + 8 * lane, 1'b1);
          drop_job = drop_tb.make_job(0);
          drop_job.index = 1 + lane;
          drop_job.index_field = 1 + lane;
          queue_job(lane, drop_job);
          queue_job(lane, drop_tb.make_job(0));
          queue_desc(drop_tb);
        end else begin
          drop_tb = make_tb(2, 1, 31, 40, 4100 + 8 * lane, 1'b0);
          drop_job = drop_tb.make_job(0);
          queue_job(lane, drop_job);
          queue_desc(drop_tb, 5);
        end
        queue_desc(carry_tb);
        wait_quiet("one-beat block dropped behind a carry word");
        if (drop_job.first_valid_cycle != carry_job.last_accept_cycle)
          bench_fault($sformatf("the dropped block on lane %0d did not follow the carry block at once", lane));
      end
    end
    check_counters("after blocks dropped behind carry words");

    // the same with seven blocks starting on one bank a cycle after a carry block
    // of nine beats, so that its lane is out of word credits when the carry word
    // is due and the dropped block waits behind it
    for (int lane = 0; lane < LANES; lane++) begin
      for (int variant = 0; variant < 2; variant++) begin
        longint start;
        load_tb = make_tb(3, 7, 2072, 2072, 1000, 1'b0);
        carry_tb = make_tb(0, 2, 576, 576, 2991 + 40 * lane, 1'b0);
        for (int r = 0; r < 7; r++)
          queue_job((lane + 1 + r) % LANES, load_tb.make_job(r));
        carry_job = carry_tb.make_job(1);
        queue_job(lane, carry_job);
        queue_job((lane + 1) % LANES, carry_tb.make_job(0));
        if (variant == 0) begin
          drop_tb = make_tb(1, 1, 48, 48, 4000 + 8 * lane, 1'b1);
          drop_job = drop_tb.make_job(0);
          drop_job.index = 1 + lane;
          drop_job.index_field = 1 + lane;
          queue_job(lane, drop_job);
          queue_job(lane, drop_tb.make_job(0));
          queue_desc(drop_tb);
        end else begin
          drop_tb = make_tb(2, 1, 31, 40, 4100 + 8 * lane, 1'b0);
          drop_job = drop_tb.make_job(0);
          queue_job(lane, drop_job);
          queue_desc(drop_tb, 5);
        end
        foreach (load_tb.jobs[r])
          load_tb.jobs[r].not_before = max_cycles;
        carry_job.not_before = max_cycles;
        queue_desc(load_tb);
        queue_desc(carry_tb);
        // the lanes see a descriptor only once its check is over, so the start waits for that
        while (!(load_tb.desc_sent && carry_tb.desc_sent && drop_tb.desc_sent))
          @(posedge clk);
        wait_cycles(34);
        start = cycle + 2;
        carry_job.not_before = start;
        foreach (load_tb.jobs[r])
          load_tb.jobs[r].not_before = start + 1;
        wait_quiet("one-beat block dropped behind a carry word, bank loaded", 5000);
        if (drop_job.first_valid_cycle != carry_job.last_accept_cycle || carry_job.first_valid_cycle != start
            || load_tb.jobs[0].first_valid_cycle != start + 1)
          bench_fault($sformatf("the blocks on lane %0d and the bank load did not start as planned", lane));
      end
    end
    check_counters("after blocks dropped behind carry words, bank loaded");

    // carry words after a lone block and between two blocks
    carry_word_cases();
    check_counters("after carry words");

    // an access taken at each distance before a core reset
    for (int distance = 0; distance < 10; distance++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (kind == 0)
          request = axi_read_start(ADDR_ID);
        else
          request = axi_write_start(ADDR_CTRL, 32'h0000_00FF);
        while (request.address_cycle < 0)
          @(posedge clk);
        repeat (distance) @(posedge clk);
        core_reset_pulse(1 + distance % 2);
        other = axi_read_start(ADDR_ID);
        axi_wait(request);
        if (!request.completed)
          fail($sformatf("%s taken %0d cycles before the core reset was never answered", kind ? "write" : "read", distance));
        else if (request.resp == RESP_OKAY) begin
          if (kind == 0 && request.rdata != ID_VALUE)
            fail($sformatf("read of ID answered OKAY across the core reset with %h", request.rdata));
        end else if (request.resp != RESP_SLVERR)
          fail($sformatf("%s across the core reset: response %0d", kind ? "write" : "read", request.resp));
        axi_wait(other);
        if (other.address_cycle != ready_back_cycle[3] || !other.completed || other.resp != RESP_OKAY
            || other.rdata != ID_VALUE)
          fail($sformatf("read of ID waiting through the core reset: taken at cycle %0d, arready rose at %0d, response %0d, data %h",
                         other.address_cycle, ready_back_cycle[3], other.resp, other.rdata));
        axi_expect(ADDR_CTRL, 32'h0, 32'h0000_00FF, "CTRL after the core reset");
      end
    end

    // every lane at full rate with blocks of 22 beats or more, and waiting below
    enable_lanes(8'hFF);
    lane_rate_cases();
    finish_test();
  endtask

  // C = 4, P = 976: every block boundary falls inside a word, so each middle
  // block leaves a half at both ends and the outer blocks at one
  localparam int REPEAT_C = 4;
  localparam int REPEAT_KPRIME = 1000;
  localparam int REPEAT_K = 1024;

  function automatic tb_model repeat_tb(int slot, int base, int index, bit new_data, int delay, int first_lane,
                                        output cb_job repeat_job);
    tb_model t = make_tb(slot, REPEAT_C, REPEAT_KPRIME, REPEAT_K, base, 1'b0);
    cb_job j;
    for (int r = 0; r < REPEAT_C; r++) begin
      j = t.make_job(r);
      if (delay < 0 && r > index)
        j.wait_cycles = 80;
      queue_job((first_lane + r) % LANES, j);
    end
    repeat_job = t.make_repeat_job(index, new_data);
    repeat_job.after_others = delay;
    queue_job((first_lane + (delay < 0 ? index : REPEAT_C)) % LANES, repeat_job);
    queue_desc(t);
    return t;
  endfunction

  function automatic tb_model plain_tb(int slot, int base, int first_lane, int c = REPEAT_C,
                                       int kprime = REPEAT_KPRIME, int k = REPEAT_K);
    tb_model t = make_tb(slot, c, kprime, k, base, 1'b0);
    send_tb(t, first_lane, c < LANES ? c : LANES);
    return t;
  endfunction

  // read-out held until the repeat is in, so that the repeat meets its own TB
  task automatic repeat_and_retire(tb_model t, cb_job repeat_job, string what);
    longint others_end = 0;
    ro_hold = 1;
    while (!repeat_job.done)
      @(posedge clk);
    if (t.readout_started)
      bench_fault($sformatf("%s: read-out began before the repeat was taken", what));
    foreach (t.jobs[n])
      if (t.jobs[n] != repeat_job && t.jobs[n].last_accept_cycle > others_end)
        others_end = t.jobs[n].last_accept_cycle;
    $display("%s: %s, block %0d again from cycle %0d, %0d cycles after the last other block was taken",
             what, t.describe(), repeat_job.index, repeat_job.first_valid_cycle, repeat_job.first_valid_cycle - others_end);
    wait_cycles(30);
    ro_hold = 0;
    wait_quiet(what);
  endtask

  task automatic test_repeat();
    tb_model first;
    tb_model same_slot;
    tb_model other_slot;
    cb_job repeat_job;
    int slot;
    int base;
    int cases[6][3] = '{'{1, 0, 0}, '{2, 1, 0}, '{0, 1, 12}, '{3, 0, 40}, '{1, 1, 100}, '{2, 0, 5}};
    max_cycles = 30000;
    start_up();

    // repeat while the TB is being assembled, then the slot and the words reused
    first = repeat_tb(2, 100, 1, 1'b1, -1, 0, repeat_job);
    wait_quiet("repeat while assembling");
    same_slot = plain_tb(2, 100, 3);
    other_slot = plain_tb(10, 300, 7);
    wait_quiet("slot reused after a repeat while assembling");
    other_slot = plain_tb(11, 100, 5);
    wait_quiet("words reused by another slot");
    check_counters("after a repeat while assembling");

    // repeat after the TB's last block was taken
    foreach (cases[n]) begin
      slot = n % 4;
      base = 1000 + 700 * n;
      first = repeat_tb(slot, base, cases[n][0], cases[n][1], cases[n][2], n, repeat_job);
      repeat_and_retire(first, repeat_job, $sformatf("repeat %0d after completion", n));
      case (n % 3)
        0: begin
          // the same slot over the same words, another slot elsewhere
          same_slot = plain_tb(slot, base, n + 1);
          other_slot = plain_tb(slot + 8, base + 200, n + 5);
          wait_quiet("same slot over the same words");
        end
        1: begin
          // another slot over the words, held complete while the first slot completes elsewhere
          ro_hold = 1;
          other_slot = plain_tb(slot + 8, base, n + 1);
          while (!other_slot.all_jobs_done())
            @(posedge clk);
          same_slot = plain_tb(slot, base + 300, n + 5);
          while (!same_slot.all_jobs_done())
            @(posedge clk);
          wait_cycles(100);
          ro_hold = 0;
          wait_quiet("another slot over the words");
        end
        default: begin
          // the same slot over the same words with other block boundaries
          same_slot = plain_tb(slot, base, n + 2, 3, 1400, 1400);
          wait_quiet("same slot, other boundaries");
        end
      endcase
      check_counters($sformatf("after repeat %0d", n));
    end

    // a repeat whose first beat is taken four or six edges ahead of the edge that
    // takes the TB's last read-out beat, on an idle lane, sets INDEX_ERROR
    for (int n = 0; n < 2; n++) begin
      int lead = 4 + 2 * n;
      first = plain_tb(4, 5000 + 200 * n, 0);
      ro_last_held = first;
      ro_last_release = max_cycles;
      while (!(ro_current == first && ro_beat == first.readout_beats - 1))
        @(posedge clk);
      wait_cycles(30);
      repeat_job = first.make_repeat_job(2, 1'b0);
      queue_job(7, repeat_job);
      first.derive();
      while (repeat_job.first_valid_cycle < 0)
        @(posedge clk);
      ro_last_release = repeat_job.first_valid_cycle + lead;
      wait_quiet("repeat just ahead of the last read-out beat");
      ro_last_held = null;
      $display("repeat taken from edge %0d, last read-out beat at edge %0d", repeat_job.first_accept_cycle,
               first.readout_done_cycle);
      if (first.readout_done_cycle - repeat_job.first_accept_cycle != lead)
        bench_fault($sformatf("repeat meant %0d edges ahead of the last read-out beat came %0d edges ahead", lead,
                              first.readout_done_cycle - repeat_job.first_accept_cycle));
      check_counters($sformatf("after a repeat %0d edges ahead of the last read-out beat", lead));
    end

    // a repeat after the TB has retired waits for the slot's next descriptor
    // and is then block r of the new TB, whose own block r becomes the repeat
    for (int n = 0; n < 2; n++) begin
      cb_job stale;
      slot = 5 + n;
      base = 6000 + 300 * n;
      first = plain_tb(slot, base, n);
      while (!first.status_seen)
        @(posedge clk);
      same_slot = make_tb(slot, REPEAT_C, REPEAT_KPRIME, REPEAT_K, base + 100 * n, 1'b0);
      stale = same_slot.make_job(1 + n);
      for (int b = 0; b < same_slot.beats_per_cb; b++)
        stale.beats[b] = first.sent[1 + n].word(b);
      stale.early = 1;
      queue_job(6, stale);
      wait_cycles(60);
      if (stale.first_valid_cycle < 0 || stale.done)
        bench_fault("the block after its TB retired was not held back");
      same_slot.not_before = int'(cycle);
      for (int r = 0; r < REPEAT_C; r++) begin
        repeat_job = same_slot.make_job(r);
        repeat_job.wait_cycles = 40;
        queue_job(r, repeat_job);
      end
      queue_desc(same_slot);
      wait_quiet("repeat after the TB retired");
      check_counters($sformatf("after a repeat behind a retired TB, case %0d", n));
    end
    finish_test();
  endtask

  task automatic test_random();
    max_cycles = 60000;
    start_up();
    ro_ready_percent = 85;
    sts_ready_percent = 85;
    start_traffic(40, 12, 6, 0, 15, 0, WINDOW_WORDS, 15, 15);
    wait_quiet("random traffic", 400000);
    finish_test();
  endtask

  initial begin
    max_cycles = 100000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    keep_going = $test$plusargs("keep_going");
    trace_resets = $test$plusargs("trace_resets");
    void'($urandom(seed));
    for (int i = 0; i < LANES; i++) begin
      lane_idle_since[i] = 0;
      lane_last_end[i] = -1;
      lane_beat[i] = 0;
      lane_gap[i] = 0;
      lane_isolated[i] = 0;
      lane_junk_fields[i] = '0;
    end
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    check_reference_vectors();
    case (test_name)
      "smoke": test_smoke();
      "workload": test_workload();
      "outoforder": test_outoforder();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "errors": test_errors();
      "review": test_review();
      "registers": test_registers();
      "random": test_random();
      "contention": test_contention();
      "repeat": test_repeat();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
  end

endmodule
