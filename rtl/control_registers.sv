module control_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // request from the axi side
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [7:0]  request_data,
  input  logic        request_strobe,
  output logic        acknowledge,
  output logic [31:0] answer_data,
  // register contents
  output logic [7:0]  lane_enable,
  input  logic [15:0] slots_busy,
  input  logic        event_tb,
  input  logic        event_tb_crc_fail,
  input  logic        event_cb_crc_fail,
  input  logic        event_reject,
  input  logic        event_error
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

  localparam logic [31:0] BLOCK_ID = 32'h44534547;

  localparam logic [9:0] ADDRESS_ID    = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL  = 10'h001;
  localparam logic [9:0] ADDRESS_SLOTS = 10'h002;
  localparam logic [9:0] ADDRESS_FIRST_COUNTER = 10'h003;

  logic        act;
  logic        act_write;
  logic [4:0]  counter_event;
  logic [31:0] counter [5];
  logic [31:0] read_value;
  logic        answer_load;
  logic        answer_clk;

  // act once per rising request
  assign act       = request && !acknowledge;
  assign act_write = act && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request;
  end

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_enable <= 8'd0;
    else if (act_write && (request_address == ADDRESS_CTRL) && request_strobe)
      lane_enable <= request_data[7:0];
  end

  // counters; a write clears, and an event of the same cycle counts after it
  assign counter_event = {event_error, event_reject, event_cb_crc_fail, event_tb_crc_fail, event_tb};

  // each counter counts in two halves; the carry into the upper half comes
  // from a registered flag that the lower half is all ones, which keeps the
  // 32-bit increment out of one cycle. The gate opens only for a clear or an
  // event, so an update without a clear is always one event.
  for (genvar c = 0; c < 5; c++) begin : g_counter
    logic        clear;
    logic        counter_clk;
    logic        event_now;
    logic [15:0] lower;
    logic [15:0] upper;
    logic        lower_full;

    assign clear = act_write && (request_address == (ADDRESS_FIRST_COUNTER + 10'(c)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || counter_event[c] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    assign event_now = counter_event[c];

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        lower      <= 16'd0;
        upper      <= 16'd0;
        lower_full <= 1'b0;
      end else if (clear) begin
        lower      <= 16'(event_now);
        upper      <= 16'd0;
        lower_full <= 1'b0;
      end else begin
        lower      <= lower + 16'd1;
        upper      <= upper + 16'(lower_full);
        lower_full <= (lower == 16'hFFFE);
      end
    end

    assign counter[c] = {upper, lower};

    full_flag: assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) lower_full == (lower == 16'hFFFF));
  end

  // read answer
  always_comb begin
    case (request_address)
      ADDRESS_ID:    read_value = BLOCK_ID;
      ADDRESS_CTRL:  read_value = {24'd0, lane_enable};
      ADDRESS_SLOTS: read_value = {16'd0, slots_busy};
      10'h003:       read_value = counter[0];
      10'h004:       read_value = counter[1];
      10'h005:       read_value = counter[2];
      10'h006:       read_value = counter[3];
      10'h007:       read_value = counter[4];
      default:       read_value = 32'd0;
    endcase
  end

  assign answer_load = act && !request_write;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_data <= read_value;
  end

endmodule
