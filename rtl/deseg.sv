module deseg (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  // decoder streams, lane i in slice i
  input  logic [7:0]   dec_valid,
  output logic [7:0]   dec_ready,
  input  logic [511:0] dec_data,
  input  logic [31:0]  dec_tb,
  input  logic [47:0]  dec_index,
  input  logic [7:0]   dec_last,
  // descriptor
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,
  // status
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [31:0]  sts_data,
  // read-out
  output logic         ro_valid,
  input  logic         ro_ready,
  output logic [127:0] ro_data,
  output logic         ro_last,
  output logic [3:0]   ro_tb,
  output logic [4:0]   ro_bytes,
  // axi4-lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // chains 16 and 17 run through the top once stitched after placement
  input  logic [17:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic partition_rst_n;
  logic register_rst_n;
  logic core_run;
  logic axi_core_reset;
  logic axi_slave_rst_n;
  logic axi_run;

  // registers
  logic [7:0]  lane_enable;
  logic [15:0] slots_busy;
  logic        event_tb;
  logic        event_tb_crc_fail;
  logic        event_cb_crc_fail;
  logic        event_reject;
  logic        event_error;

  // parameter broadcast
  logic        prm_valid;
  logic [1:0]  prm_op;
  logic [3:0]  prm_slot;
  logic [12:0] prm_base;
  logic [6:0]  prm_count;
  logic [13:0] prm_payload;
  logic [13:0] prm_size;
  logic        prm_crc16;
  logic [19:0] prm_length;

  // lane words
  logic [7:0]   lw_valid;
  logic [103:0] lw_addr;
  logic [511:0] lw_data;
  logic [15:0]  lw_kind;
  logic [47:0]  lw_split;
  logic [31:0]  lw_slot;
  logic [7:0]   lw_last;
  logic [7:0]   lw_credit;

  // code block reports
  logic [7:0]   rep_valid;
  logic [31:0]  rep_slot;
  logic [47:0]  rep_index;
  logic [7:0]   rep_words;
  logic [7:0]   rep_discard;
  logic [7:0]   rep_index_error;
  logic [7:0]   rep_length_error;
  logic [7:0]   rep_cb_ok;
  logic [191:0] rep_residue;
  logic [191:0] rep_power;
  logic [7:0]   rep_credit;

  // bank words
  logic [7:0]   bw_valid;
  logic [79:0]  bw_row;
  logic [511:0] bw_data;
  logic [15:0]  bw_kind;
  logic [47:0]  bw_split;
  logic [31:0]  bw_slot;
  logic [7:0]   bw_credit;

  // flush acknowledges
  logic [7:0]   fack_valid;
  logic [31:0]  fack_slot;

  // read-out port of the banks
  logic [7:0]   rd_valid;
  // the read-out loads each bank's ten bits of rd_row on a gated clock of
  // its own, which Verilator reports as drivers with different clocking
  /* verilator lint_off MULTIDRIVEN */
  logic [79:0]  rd_row;
  /* verilator lint_on MULTIDRIVEN */
  logic [7:0]   rdd_valid;
  logic [511:0] rdd_data;

  // between the top units
  logic [7:0]   last_grant;
  logic         flush_valid;
  logic [3:0]   flush_slot;
  logic         comb_clear_valid;
  logic [3:0]   comb_clear_slot;
  logic         comb_valid;
  logic [3:0]   comb_slot;
  logic         comb_last;
  logic [23:0]  comb_residue;
  logic [23:0]  comb_power;
  logic         done_valid;
  logic [3:0]   done_slot;
  logic         done_zero;
  logic         start_valid;
  logic         start_ready;
  logic [3:0]   start_slot;
  logic [12:0]  start_base;
  logic [19:0]  start_length;
  logic         start_crc16;
  logic         retire_valid;
  logic [3:0]   retire_slot;

  // the top's chains are stitched after placement
  assign scan_out[17:16] = 2'b00;

  reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .core_rst_n      (core_rst_n),
    .partition_rst_n (partition_rst_n),
    .register_rst_n  (register_rst_n),
    .core_run        (core_run),
    .axi_core_reset  (axi_core_reset),
    .axi_slave_rst_n (axi_slave_rst_n),
    .axi_run         (axi_run)
  );

  axil_regs u_axil_regs (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .core_rst_n        (register_rst_n),
    .axi_reset_n       (axi_slave_rst_n),
    .axi_run           (axi_run),
    .axi_core_reset    (axi_core_reset),
    .core_run          (core_run),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .lane_enable       (lane_enable),
    .slots_busy        (slots_busy),
    .event_tb          (event_tb),
    .event_tb_crc_fail (event_tb_crc_fail),
    .event_cb_crc_fail (event_cb_crc_fail),
    .event_reject      (event_reject),
    .event_error       (event_error)
  );

  tb_tracker u_tb_tracker (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .core_run          (core_run),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .sts_valid         (sts_valid),
    .sts_ready         (sts_ready),
    .sts_data          (sts_data),
    .prm_valid         (prm_valid),
    .prm_op            (prm_op),
    .prm_slot          (prm_slot),
    .prm_base          (prm_base),
    .prm_count         (prm_count),
    .prm_payload       (prm_payload),
    .prm_size          (prm_size),
    .prm_crc16         (prm_crc16),
    .prm_length        (prm_length),
    .rep_valid         (rep_valid),
    .rep_slot          (rep_slot),
    .rep_index         (rep_index),
    .rep_words         (rep_words),
    .rep_discard       (rep_discard),
    .rep_index_error   (rep_index_error),
    .rep_length_error  (rep_length_error),
    .rep_cb_ok         (rep_cb_ok),
    .rep_residue       (rep_residue),
    .rep_power         (rep_power),
    .rep_credit        (rep_credit),
    .lw_valid          (lw_valid),
    .lw_slot           (lw_slot),
    .lw_last           (lw_last),
    .last_grant        (last_grant),
    .flush_valid       (flush_valid),
    .flush_slot        (flush_slot),
    .fack_valid        (fack_valid),
    .fack_slot         (fack_slot),
    .comb_clear_valid  (comb_clear_valid),
    .comb_clear_slot   (comb_clear_slot),
    .comb_valid        (comb_valid),
    .comb_slot         (comb_slot),
    .comb_last         (comb_last),
    .comb_residue      (comb_residue),
    .comb_power        (comb_power),
    .done_valid        (done_valid),
    .done_slot         (done_slot),
    .done_zero         (done_zero),
    .start_valid       (start_valid),
    .start_ready       (start_ready),
    .start_slot        (start_slot),
    .start_base        (start_base),
    .start_length      (start_length),
    .start_crc16       (start_crc16),
    .retire_valid      (retire_valid),
    .retire_slot       (retire_slot),
    .slots_busy        (slots_busy),
    .event_tb          (event_tb),
    .event_tb_crc_fail (event_tb_crc_fail),
    .event_cb_crc_fail (event_cb_crc_fail),
    .event_reject      (event_reject),
    .event_error       (event_error)
  );

  crc_combine u_crc_combine (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .clear_valid (comb_clear_valid),
    .clear_slot  (comb_clear_slot),
    .in_valid    (comb_valid),
    .in_slot     (comb_slot),
    .in_last     (comb_last),
    .in_residue  (comb_residue),
    .in_power    (comb_power),
    .done_valid  (done_valid),
    .done_slot   (done_slot),
    .done_zero   (done_zero)
  );

  xbar u_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .lw_valid    (lw_valid),
    .lw_addr     (lw_addr),
    .lw_data     (lw_data),
    .lw_kind     (lw_kind),
    .lw_split    (lw_split),
    .lw_slot     (lw_slot),
    .lw_last     (lw_last),
    .lw_credit   (lw_credit),
    .bw_valid    (bw_valid),
    .bw_row      (bw_row),
    .bw_data     (bw_data),
    .bw_kind     (bw_kind),
    .bw_split    (bw_split),
    .bw_slot     (bw_slot),
    .bw_credit   (bw_credit),
    .flush_valid (flush_valid),
    .flush_slot  (flush_slot),
    .last_grant  (last_grant)
  );

  readout u_readout (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .run          (core_run),
    .start_valid  (start_valid),
    .start_ready  (start_ready),
    .start_slot   (start_slot),
    .start_base   (start_base),
    .start_length (start_length),
    .start_crc16  (start_crc16),
    .retire_valid (retire_valid),
    .retire_slot  (retire_slot),
    .rd_valid     (rd_valid),
    .rd_row       (rd_row),
    .rdd_valid    (rdd_valid),
    .rdd_data     (rdd_data),
    .ro_valid     (ro_valid),
    .ro_ready     (ro_ready),
    .ro_data      (ro_data),
    .ro_last      (ro_last),
    .ro_tb        (ro_tb),
    .ro_bytes     (ro_bytes)
  );

  lanebank u_lanebank0 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0]),
    .lane_en          (lane_enable[0]),
    .dec_valid        (dec_valid[0]),
    .dec_ready        (dec_ready[0]),
    .dec_data         (dec_data[63:0]),
    .dec_tb           (dec_tb[3:0]),
    .dec_index        (dec_index[5:0]),
    .dec_last         (dec_last[0]),
    .prm_valid        (prm_valid),
    .prm_op           (prm_op),
    .prm_slot         (prm_slot),
    .prm_base         (prm_base),
    .prm_count        (prm_count),
    .prm_payload      (prm_payload),
    .prm_size         (prm_size),
    .prm_crc16        (prm_crc16),
    .prm_length       (prm_length),
    .lw_valid         (lw_valid[0]),
    .lw_addr          (lw_addr[12:0]),
    .lw_data          (lw_data[63:0]),
    .lw_kind          (lw_kind[1:0]),
    .lw_split         (lw_split[5:0]),
    .lw_slot          (lw_slot[3:0]),
    .lw_last          (lw_last[0]),
    .lw_credit        (lw_credit[0]),
    .rep_valid        (rep_valid[0]),
    .rep_slot         (rep_slot[3:0]),
    .rep_index        (rep_index[5:0]),
    .rep_words        (rep_words[0]),
    .rep_discard      (rep_discard[0]),
    .rep_index_error  (rep_index_error[0]),
    .rep_length_error (rep_length_error[0]),
    .rep_cb_ok        (rep_cb_ok[0]),
    .rep_residue      (rep_residue[23:0]),
    .rep_power        (rep_power[23:0]),
    .rep_credit       (rep_credit[0]),
    .bw_valid         (bw_valid[0]),
    .bw_row           (bw_row[9:0]),
    .bw_data          (bw_data[63:0]),
    .bw_kind          (bw_kind[1:0]),
    .bw_split         (bw_split[5:0]),
    .bw_slot          (bw_slot[3:0]),
    .bw_credit        (bw_credit[0]),
    .fack_valid       (fack_valid[0]),
    .fack_slot        (fack_slot[3:0]),
    .rd_valid         (rd_valid[0]),
    .rd_row           (rd_row[9:0]),
    .rdd_valid        (rdd_valid[0]),
    .rdd_data         (rdd_data[63:0])
  );

  lanebank u_lanebank1 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .lane_en          (lane_enable[1]),
    .dec_valid        (dec_valid[1]),
    .dec_ready        (dec_ready[1]),
    .dec_data         (dec_data[127:64]),
    .dec_tb           (dec_tb[7:4]),
    .dec_index        (dec_index[11:6]),
    .dec_last         (dec_last[1]),
    .prm_valid        (prm_valid),
    .prm_op           (prm_op),
    .prm_slot         (prm_slot),
    .prm_base         (prm_base),
    .prm_count        (prm_count),
    .prm_payload      (prm_payload),
    .prm_size         (prm_size),
    .prm_crc16        (prm_crc16),
    .prm_length       (prm_length),
    .lw_valid         (lw_valid[1]),
    .lw_addr          (lw_addr[25:13]),
    .lw_data          (lw_data[127:64]),
    .lw_kind          (lw_kind[3:2]),
    .lw_split         (lw_split[11:6]),
    .lw_slot          (lw_slot[7:4]),
    .lw_last          (lw_last[1]),
    .lw_credit        (lw_credit[1]),
    .rep_valid        (rep_valid[1]),
    .rep_slot         (rep_slot[7:4]),
    .rep_index        (rep_index[11:6]),
    .rep_words        (rep_words[1]),
    .rep_discard      (rep_discard[1]),
    .rep_index_error  (rep_index_error[1]),
    .rep_length_error (rep_length_error[1]),
    .rep_cb_ok        (rep_cb_ok[1]),
    .rep_residue      (rep_residue[47:24]),
    .rep_power        (rep_power[47:24]),
    .rep_credit       (rep_credit[1]),
    .bw_valid         (bw_valid[1]),
    .bw_row           (bw_row[19:10]),
    .bw_data          (bw_data[127:64]),
    .bw_kind          (bw_kind[3:2]),
    .bw_split         (bw_split[11:6]),
    .bw_slot          (bw_slot[7:4]),
    .bw_credit        (bw_credit[1]),
    .fack_valid       (fack_valid[1]),
    .fack_slot        (fack_slot[7:4]),
    .rd_valid         (rd_valid[1]),
    .rd_row           (rd_row[19:10]),
    .rdd_valid        (rdd_valid[1]),
    .rdd_data         (rdd_data[127:64])
  );

  lanebank u_lanebank2 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .lane_en          (lane_enable[2]),
    .dec_valid        (dec_valid[2]),
    .dec_ready        (dec_ready[2]),
    .dec_data         (dec_data[191:128]),
    .dec_tb           (dec_tb[11:8]),
    .dec_index        (dec_index[17:12]),
    .dec_last         (dec_last[2]),
    .prm_valid        (prm_valid),
    .prm_op           (prm_op),
    .prm_slot         (prm_slot),
    .prm_base         (prm_base),
    .prm_count        (prm_count),
    .prm_payload      (prm_payload),
    .prm_size         (prm_size),
    .prm_crc16        (prm_crc16),
    .prm_length       (prm_length),
    .lw_valid         (lw_valid[2]),
    .lw_addr          (lw_addr[38:26]),
    .lw_data          (lw_data[191:128]),
    .lw_kind          (lw_kind[5:4]),
    .lw_split         (lw_split[17:12]),
    .lw_slot          (lw_slot[11:8]),
    .lw_last          (lw_last[2]),
    .lw_credit        (lw_credit[2]),
    .rep_valid        (rep_valid[2]),
    .rep_slot         (rep_slot[11:8]),
    .rep_index        (rep_index[17:12]),
    .rep_words        (rep_words[2]),
    .rep_discard      (rep_discard[2]),
    .rep_index_error  (rep_index_error[2]),
    .rep_length_error (rep_length_error[2]),
    .rep_cb_ok        (rep_cb_ok[2]),
    .rep_residue      (rep_residue[71:48]),
    .rep_power        (rep_power[71:48]),
    .rep_credit       (rep_credit[2]),
    .bw_valid         (bw_valid[2]),
    .bw_row           (bw_row[29:20]),
    .bw_data          (bw_data[191:128]),
    .bw_kind          (bw_kind[5:4]),
    .bw_split         (bw_split[17:12]),
    .bw_slot          (bw_slot[11:8]),
    .bw_credit        (bw_credit[2]),
    .fack_valid       (fack_valid[2]),
    .fack_slot        (fack_slot[11:8]),
    .rd_valid         (rd_valid[2]),
    .rd_row           (rd_row[29:20]),
    .rdd_valid        (rdd_valid[2]),
    .rdd_data         (rdd_data[191:128])
  );

  lanebank u_lanebank3 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .lane_en          (lane_enable[3]),
    .dec_valid        (dec_valid[3]),
    .dec_ready        (dec_ready[3]),
    .dec_data         (dec_data[255:192]),
    .dec_tb           (dec_tb[15:12]),
    .dec_index        (dec_index[23:18]),
    .dec_last         (dec_last[3]),
    .prm_valid        (prm_valid),
    .prm_op           (prm_op),
    .prm_slot         (prm_slot),
    .prm_base         (prm_base),
    .prm_count        (prm_count),
    .prm_payload      (prm_payload),
    .prm_size         (prm_size),
    .prm_crc16        (prm_crc16),
    .prm_length       (prm_length),
    .lw_valid         (lw_valid[3]),
    .lw_addr          (lw_addr[51:39]),
    .lw_data          (lw_data[255:192]),
    .lw_kind          (lw_kind[7:6]),
    .lw_split         (lw_split[23:18]),
    .lw_slot          (lw_slot[15:12]),
    .lw_last          (lw_last[3]),
    .lw_credit        (lw_credit[3]),
    .rep_valid        (rep_valid[3]),
    .rep_slot         (rep_slot[15:12]),
    .rep_index        (rep_index[23:18]),
    .rep_words        (rep_words[3]),
    .rep_discard      (rep_discard[3]),
    .rep_index_error  (rep_index_error[3]),
    .rep_length_error (rep_length_error[3]),
    .rep_cb_ok        (rep_cb_ok[3]),
    .rep_residue      (rep_residue[95:72]),
    .rep_power        (rep_power[95:72]),
    .rep_credit       (rep_credit[3]),
    .bw_valid         (bw_valid[3]),
    .bw_row           (bw_row[39:30]),
    .bw_data          (bw_data[255:192]),
    .bw_kind          (bw_kind[7:6]),
    .bw_split         (bw_split[23:18]),
    .bw_slot          (bw_slot[15:12]),
    .bw_credit        (bw_credit[3]),
    .fack_valid       (fack_valid[3]),
    .fack_slot        (fack_slot[15:12]),
    .rd_valid         (rd_valid[3]),
    .rd_row           (rd_row[39:30]),
    .rdd_valid        (rdd_valid[3]),
    .rdd_data         (rdd_data[255:192])
  );

  lanebank u_lanebank4 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8]),
    .lane_en          (lane_enable[4]),
    .dec_valid        (dec_valid[4]),
    .dec_ready        (dec_ready[4]),
    .dec_data         (dec_data[319:256]),
    .dec_tb           (dec_tb[19:16]),
    .dec_index        (dec_index[29:24]),
    .dec_last         (dec_last[4]),
    .prm_valid        (prm_valid),
    .prm_op           (prm_op),
    .prm_slot         (prm_slot),
    .prm_base         (prm_base),
    .prm_count        (prm_count),
    .prm_payload      (prm_payload),
    .prm_size         (prm_size),
    .prm_crc16        (prm_crc16),
    .prm_length       (prm_length),
    .lw_valid         (lw_valid[4]),
    .lw_addr          (lw_addr[64:52]),
    .lw_data          (lw_data[319:256]),
    .lw_kind          (lw_kind[9:8]),
    .lw_split         (lw_split[29:24]),
    .lw_slot          (lw_slot[19:16]),
    .lw_last          (lw_last[4]),
    .lw_credit        (lw_credit[4]),
    .rep_valid        (rep_valid[4]),
    .rep_slot         (rep_slot[19:16]),
    .rep_index        (rep_index[29:24]),
    .rep_words        (rep_words[4]),
    .rep_discard      (rep_discard[4]),
    .rep_index_error  (rep_index_error[4]),
    .rep_length_error (rep_length_error[4]),
    .rep_cb_ok        (rep_cb_ok[4]),
    .rep_residue      (rep_residue[119:96]),
    .rep_power        (rep_power[119:96]),
    .rep_credit       (rep_credit[4]),
    .bw_valid         (bw_valid[4]),
    .bw_row           (bw_row[49:40]),
    .bw_data          (bw_data[319:256]),
    .bw_kind          (bw_kind[9:8]),
    .bw_split         (bw_split[29:24]),
    .bw_slot          (bw_slot[19:16]),
    .bw_credit        (bw_credit[4]),
    .fack_valid       (fack_valid[4]),
    .fack_slot        (fack_slot[19:16]),
    .rd_valid         (rd_valid[4]),
    .rd_row           (rd_row[49:40]),
    .rdd_valid        (rdd_valid[4]),
    .rdd_data         (rdd_data[319:256])
  );

  lanebank u_lanebank5 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:10]),
    .scan_out         (scan_out[11:10]),
    .lane_en          (lane_enable[5]),
    .dec_valid        (dec_valid[5]),
    .dec_ready        (dec_ready[5]),
    .dec_data         (dec_data[383:320]),
    .dec_tb           (dec_tb[23:20]),
    .dec_index        (dec_index[35:30]),
    .dec_last         (dec_last[5]),
    .prm_valid        (prm_valid),
    .prm_op           (prm_op),
    .prm_slot         (prm_slot),
    .prm_base         (prm_base),
    .prm_count        (prm_count),
    .prm_payload      (prm_payload),
    .prm_size         (prm_size),
    .prm_crc16        (prm_crc16),
    .prm_length       (prm_length),
    .lw_valid         (lw_valid[5]),
    .lw_addr          (lw_addr[77:65]),
    .lw_data          (lw_data[383:320]),
    .lw_kind          (lw_kind[11:10]),
    .lw_split         (lw_split[35:30]),
    .lw_slot          (lw_slot[23:20]),
    .lw_last          (lw_last[5]),
    .lw_credit        (lw_credit[5]),
    .rep_valid        (rep_valid[5]),
    .rep_slot         (rep_slot[23:20]),
    .rep_index        (rep_index[35:30]),
    .rep_words        (rep_words[5]),
    .rep_discard      (rep_discard[5]),
    .rep_index_error  (rep_index_error[5]),
    .rep_length_error (rep_length_error[5]),
    .rep_cb_ok        (rep_cb_ok[5]),
    .rep_residue      (rep_residue[143:120]),
    .rep_power        (rep_power[143:120]),
    .rep_credit       (rep_credit[5]),
    .bw_valid         (bw_valid[5]),
    .bw_row           (bw_row[59:50]),
    .bw_data          (bw_data[383:320]),
    .bw_kind          (bw_kind[11:10]),
    .bw_split         (bw_split[35:30]),
    .bw_slot          (bw_slot[23:20]),
    .bw_credit        (bw_credit[5]),
    .fack_valid       (fack_valid[5]),
    .fack_slot        (fack_slot[23:20]),
    .rd_valid         (rd_valid[5]),
    .rd_row           (rd_row[59:50]),
    .rdd_valid        (rdd_valid[5]),
    .rdd_data         (rdd_data[383:320])
  );

  lanebank u_lanebank6 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[13:12]),
    .scan_out         (scan_out[13:12]),
    .lane_en          (lane_enable[6]),
    .dec_valid        (dec_valid[6]),
    .dec_ready        (dec_ready[6]),
    .dec_data         (dec_data[447:384]),
    .dec_tb           (dec_tb[27:24]),
    .dec_index        (dec_index[41:36]),
    .dec_last         (dec_last[6]),
    .prm_valid        (prm_valid),
    .prm_op           (prm_op),
    .prm_slot         (prm_slot),
    .prm_base         (prm_base),
    .prm_count        (prm_count),
    .prm_payload      (prm_payload),
    .prm_size         (prm_size),
    .prm_crc16        (prm_crc16),
    .prm_length       (prm_length),
    .lw_valid         (lw_valid[6]),
    .lw_addr          (lw_addr[90:78]),
    .lw_data          (lw_data[447:384]),
    .lw_kind          (lw_kind[13:12]),
    .lw_split         (lw_split[41:36]),
    .lw_slot          (lw_slot[27:24]),
    .lw_last          (lw_last[6]),
    .lw_credit        (lw_credit[6]),
    .rep_valid        (rep_valid[6]),
    .rep_slot         (rep_slot[27:24]),
    .rep_index        (rep_index[41:36]),
    .rep_words        (rep_words[6]),
    .rep_discard      (rep_discard[6]),
    .rep_index_error  (rep_index_error[6]),
    .rep_length_error (rep_length_error[6]),
    .rep_cb_ok        (rep_cb_ok[6]),
    .rep_residue      (rep_residue[167:144]),
    .rep_power        (rep_power[167:144]),
    .rep_credit       (rep_credit[6]),
    .bw_valid         (bw_valid[6]),
    .bw_row           (bw_row[69:60]),
    .bw_data          (bw_data[447:384]),
    .bw_kind          (bw_kind[13:12]),
    .bw_split         (bw_split[41:36]),
    .bw_slot          (bw_slot[27:24]),
    .bw_credit        (bw_credit[6]),
    .fack_valid       (fack_valid[6]),
    .fack_slot        (fack_slot[27:24]),
    .rd_valid         (rd_valid[6]),
    .rd_row           (rd_row[69:60]),
    .rdd_valid        (rdd_valid[6]),
    .rdd_data         (rdd_data[447:384])
  );

  lanebank u_lanebank7 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:14]),
    .scan_out         (scan_out[15:14]),
    .lane_en          (lane_enable[7]),
    .dec_valid        (dec_valid[7]),
    .dec_ready        (dec_ready[7]),
    .dec_data         (dec_data[511:448]),
    .dec_tb           (dec_tb[31:28]),
    .dec_index        (dec_index[47:42]),
    .dec_last         (dec_last[7]),
    .prm_valid        (prm_valid),
    .prm_op           (prm_op),
    .prm_slot         (prm_slot),
    .prm_base         (prm_base),
    .prm_count        (prm_count),
    .prm_payload      (prm_payload),
    .prm_size         (prm_size),
    .prm_crc16        (prm_crc16),
    .prm_length       (prm_length),
    .lw_valid         (lw_valid[7]),
    .lw_addr          (lw_addr[103:91]),
    .lw_data          (lw_data[511:448]),
    .lw_kind          (lw_kind[15:14]),
    .lw_split         (lw_split[47:42]),
    .lw_slot          (lw_slot[31:28]),
    .lw_last          (lw_last[7]),
    .lw_credit        (lw_credit[7]),
    .rep_valid        (rep_valid[7]),
    .rep_slot         (rep_slot[31:28]),
    .rep_index        (rep_index[47:42]),
    .rep_words        (rep_words[7]),
    .rep_discard      (rep_discard[7]),
    .rep_index_error  (rep_index_error[7]),
    .rep_length_error (rep_length_error[7]),
    .rep_cb_ok        (rep_cb_ok[7]),
    .rep_residue      (rep_residue[191:168]),
    .rep_power        (rep_power[191:168]),
    .rep_credit       (rep_credit[7]),
    .bw_valid         (bw_valid[7]),
    .bw_row           (bw_row[79:70]),
    .bw_data          (bw_data[511:448]),
    .bw_kind          (bw_kind[15:14]),
    .bw_split         (bw_split[47:42]),
    .bw_slot          (bw_slot[31:28]),
    .bw_credit        (bw_credit[7]),
    .fack_valid       (fack_valid[7]),
    .fack_slot        (fack_slot[31:28]),
    .rd_valid         (rd_valid[7]),
    .rd_row           (rd_row[79:70]),
    .rdd_valid        (rdd_valid[7]),
    .rdd_data         (rdd_data[511:448])
  );

endmodule
