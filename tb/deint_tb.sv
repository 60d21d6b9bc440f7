module deint_tb;
  import deint_model_pkg::*;
  import deint_tb_pkg::*;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_OVERRIDE_A = 8'h02;
  localparam logic [7:0] REG_OVERRIDE_B = 8'h03;
  localparam logic [7:0] REG_OVERRIDE_FLAGS = 8'h04;
  localparam logic [7:0] REG_TMCC_STATUS = 8'h08;
  localparam logic [7:0] REG_TMCC_A = 8'h09;
  localparam logic [7:0] REG_TMCC_B = 8'h0A;
  localparam logic [7:0] REG_TMCC_FLAGS = 8'h0B;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_SYMBOLS = 8'h0D;
  localparam logic [7:0] REG_ERRORS = 8'h0E;

  // Inputs change this long after the edge of their own clock, and outputs are sampled at the edge
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real EQ_PERIOD_NS = 15.38;
  localparam real REG_PERIOD_NS = 50.0;

  // Wait limits
  localparam int CARRIER_WAIT_CYCLES = 40000;     // eq_clk cycles for one carrier
  localparam int REGISTER_WAIT_CYCLES = 400;      // reg_clk cycles for one handshake phase
  localparam int DRAIN_WAIT_CYCLES = 200000;      // core_clk cycles for the outputs to drain
  localparam int LATENCY_LIMIT_CYCLES = 1500;

  // Faults placed into a symbol
  localparam int FAULT_SKIP_CARRIER = 1;          // one carrier left out: order error
  localparam int FAULT_WRONG_TAG = 2;             // one carrier with another tag: order error
  localparam int FAULT_TAG_GAP = 3;               // one tag skipped before the symbol

  // CLOCKS AND RESETS
  real core_period_ns = 11.428;
  logic core_clk = 1'b0;
  logic eq_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic eq_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 11.428;
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(EQ_PERIOD_NS / 2.0);
      eq_clk = ~eq_clk;
    end
  end

  initial begin
    #7.3;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Edge times and count, for aiming an access at a core_clk edge
  realtime core_rise_ns = 0.0;
  realtime eq_rise_ns = 0.0;
  longint core_edges = 0;

  always @(posedge core_clk) begin
    core_rise_ns = $realtime;
    core_edges++;
  end

  always @(posedge eq_clk) begin
    eq_rise_ns = $realtime;
  end

  // The scan clock runs at its own period while scan_mode holds the functional clocks
  initial begin
    #5.9;
    forever begin
      #20.0;
      scan_clk = ~scan_clk;
    end
  end

  // DEVICE UNDER TEST
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic carrier_valid = 1'b0;
  logic carrier_ready;
  logic [9:0] carrier_i = '0;
  logic [9:0] carrier_q = '0;
  logic [3:0] carrier_csi = '0;
  logic [12:0] carrier_index = '0;
  logic [7:0] carrier_symbol = '0;
  logic [3:0] carrier_segment = '0;
  logic layer_a_valid;
  logic layer_a_ready = 1'b0;
  logic [23:0] layer_a_soft;
  logic layer_a_start;
  logic layer_b_valid;
  logic layer_b_ready = 1'b0;
  logic [23:0] layer_b_soft;
  logic layer_b_start;
  logic tmcc_valid;
  logic [31:0] tmcc_param;
  logic ctl_req = 1'b0;
  logic ctl_write = 1'b0;
  logic [7:0] ctl_addr = '0;
  logic [15:0] ctl_wdata = '0;
  logic ctl_ack;
  logic [15:0] ctl_rdata;

  deint_top dut (
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .eq_clk(eq_clk),
    .eq_rst_n(eq_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .carrier_valid(carrier_valid),
    .carrier_ready(carrier_ready),
    .carrier_i(carrier_i),
    .carrier_q(carrier_q),
    .carrier_csi(carrier_csi),
    .carrier_index(carrier_index),
    .carrier_symbol(carrier_symbol),
    .carrier_segment(carrier_segment),
    .layer_a_valid(layer_a_valid),
    .layer_a_ready(layer_a_ready),
    .layer_a_soft(layer_a_soft),
    .layer_a_start(layer_a_start),
    .layer_b_valid(layer_b_valid),
    .layer_b_ready(layer_b_ready),
    .layer_b_soft(layer_b_soft),
    .layer_b_start(layer_b_start),
    .tmcc_valid(tmcc_valid),
    .tmcc_param(tmcc_param),
    .ctl_req(ctl_req),
    .ctl_write(ctl_write),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata)
  );

  // RESULT
  string test_name = "workload";
  int unsigned seed = 1;
  real watchdog_us = 20000.0;

  bench_report report = new();

  function automatic void finish_bench();
    report.finish();
  endfunction

  function automatic void fail(string message);
    report.fail(message);
  endfunction

  // MODELS AND STIMULUS STATE
  eq_model eq;
  core_model core;
  tmcc_codec codec;
  random_source rng;

  int cfg_mode = 3;
  bit cfg_three = 1'b1;
  bit cfg_override = 1'b0;
  bit cfg_partial = 1'b1;
  logic [12:0] cfg_a = 13'h0401;
  logic [12:0] cfg_b = 13'h0D02;

  logic [7:0] next_tag = 8'd0;
  int symbol_serial = 0;
  int symbols_passed = 0;
  bit driver_in_symbol = 1'b0;
  int driver_position = 0;
  int driver_length = 0;
  bit carrier_abort = 1'b0;
  bit config_busy = 1'b0;
  bit carrier_block_expected = 1'b0;
  int gap_percent = 0;
  bit tmcc_sign[3][4];
  bit tmcc_frame_bits[$];
  int tmcc_flip_segment[int];
  int fault_kind[int];
  int fault_position[int];
  int tmcc_positions[$];                          // frame position of each queued TMCC bit
  int tmcc_frames[$];
  int planned_errors[$];                          // frame positions inverted in the next queued frame
  int driver_frame = -1;
  int driver_frame_position = -1;

  // ERRORS[8] of the register model
  bit lock_reported = 1'b0;
  bit lock_lost = 1'b0;

  // Planned trigger: one carrier held for a chosen eq_clk edge, and one register access on a chosen core_clk edge
  int trigger_serial = -1;
  int trigger_position = 0;
  bit trigger_waiting = 1'b0;
  bit trigger_planned = 1'b0;
  realtime trigger_at_ns = 0.0;
  realtime request_at_ns = 0.0;
  realtime trigger_taken_ns = 0.0;
  longint trigger_edge = 0;

  // OUTPUT CHECKER STATE
  bit checks_on = 1'b0;                           // outputs are judged once the resets have acted
  expected_symbol expected_queue[$];
  expected_symbol current_out;
  bit param_known = 1'b0;
  logic [31:0] param_last = '0;
  bit measure_latency = 1'b0;
  int latency_max = 0;
  int latency_count = 0;
  int ready_mode_a = 0;                           // 0 always ready, 1 random, 2 held low, 3 answers valid
  int ready_mode_b = 0;
  int ready_percent = 70;

  // ACCEPTED CARRIERS TO THE MODEL
  task automatic accept_carrier();
    carrier_t c;
    passed_symbol_t passed;
    expected_symbol expected;
    logic [23:0] soft_a[$];
    logic [23:0] soft_b[$];
    logic [31:0] param;

    c.i = carrier_i;
    c.q = carrier_q;
    c.csi = carrier_csi;
    c.index = carrier_index;
    c.symbol = carrier_symbol;
    c.segment = carrier_segment;
    if (eq.carrier(c, passed)) begin
      core.process(passed, soft_a, soft_b, param);
      expected = new();
      expected.serial = symbols_passed;
      expected.tag = passed.tag;
      expected.soft_a = soft_a;
      expected.soft_b = soft_b;
      expected.param = param;
      expected.last_input_ns = $realtime;
      expected.cleared = core.last_clear_slots != 3'b000;
      expected_queue.push_back(expected);
      symbols_passed++;
    end
    follow_lock();
  endtask

  // ERRORS EXPECTATION
  // Every change of the model's lock flag reaches core in a TMCC report, so a fall of the model's flag stands
  // for a fall of TMCC_STATUS[0].
  function automatic void follow_lock();
    if (lock_reported && !eq.locked) begin
      lock_lost = 1'b1;
    end
    lock_reported = eq.locked;
  endfunction

  // After a core reset TMCC_STATUS[0] is 0 until eq's next report, which carries the decoder's flag as it is
  function automatic void reset_errors();
    lock_lost = 1'b0;
    lock_reported = eq.locked;
  endfunction

  function automatic void errors_written();
    core.clear_errors();
    lock_lost = 1'b0;
  endfunction

  function automatic logic [15:0] errors_value();
    return {7'h00, lock_lost, 8'(core.errors)};
  endfunction

  // After a core reset the link stays down until every bank has been cleared, which takes 2,048 core_clk
  // cycles. eq needs a few cycles to see core_up fall, so the check starts five eq_clk cycles into the reset.
  realtime core_reset_ns = 0.0;
  realtime core_release_ns = 0.0;

  always @(negedge core_rst_n) begin
    core_reset_ns = $realtime;
  end

  always @(posedge core_rst_n) begin
    core_release_ns = $realtime;
  end

  always @(posedge eq_clk) begin
    if (checks_on && !eq_rst_n && carrier_ready) begin
      fail("carrier_ready is high while eq_rst_n is asserted");
    end
    if (checks_on && carrier_ready && !core_rst_n && $realtime > core_reset_ns + 5.0 * EQ_PERIOD_NS) begin
      fail("carrier_ready is high during a core reset");
    end
    if (checks_on && carrier_ready && core_rst_n && $realtime < core_release_ns + 2048.0 * core_period_ns) begin
      fail($sformatf("carrier_ready rose %0.1f ns after the core reset release, before the clear of all banks",
                     $realtime - core_release_ns));
    end
    if (carrier_valid && carrier_ready) begin
      if (carrier_block_expected) begin
        fail($sformatf("carrier accepted while the link must be down (index %0d, segment %0d, tag %0d)",
                       carrier_index, carrier_segment, carrier_symbol));
      end else begin
        accept_carrier();
      end
    end
  end

  // OUTPUT CHECKER
  logic a_valid_before = 1'b0;
  logic a_ready_before = 1'b0;
  logic [23:0] a_soft_before = '0;
  logic a_start_before = 1'b0;
  logic b_valid_before = 1'b0;
  logic b_ready_before = 1'b0;
  logic [23:0] b_soft_before = '0;
  logic b_start_before = 1'b0;
  logic tmcc_valid_before = 1'b0;
  logic [23:0] a_soft_shown = '0;
  logic a_start_shown = 1'b0;
  logic [23:0] b_soft_shown = '0;
  logic b_start_shown = 1'b0;

  // A method call on a null handle is not short-circuited by every simulator, so these test the handle first
  function automatic bit output_open();
    if (current_out == null) begin
      return 1'b0;
    end
    return !current_out.complete();
  endfunction

  function automatic int output_sent(bit layer);
    if (current_out == null) begin
      return 0;
    end
    return layer ? current_out.sent_b : current_out.sent_a;
  endfunction

  function automatic int output_left(bit layer);
    if (current_out == null) begin
      return 0;
    end
    return layer ? current_out.soft_b.size() - current_out.sent_b : current_out.soft_a.size() - current_out.sent_a;
  endfunction

  function automatic bit output_optional();
    if (current_out == null) begin
      return 1'b0;
    end
    return current_out.optional;
  endfunction

  function automatic void close_symbol();
    int cycles;
    if (current_out == null) begin
      return;
    end
    cycles = int'(($realtime - current_out.last_input_ns) / core_period_ns + 0.999);
    if (measure_latency && !current_out.cleared && !current_out.optional) begin
      latency_count++;
      if (cycles > latency_max) begin
        latency_max = cycles;
      end
    end
    report.symbols_checked++;
  endfunction

  function automatic void check_transfer(bit layer, logic [23:0] soft_bits, logic start);
    int index;
    logic [23:0] wanted;
    string name;
    name = layer ? "B" : "A";
    if (current_out == null) begin
      fail($sformatf("layer %s transfer with no symbol announced (soft %06h)", name, soft_bits));
      return;
    end
    index = layer ? current_out.sent_b : current_out.sent_a;
    if (index >= (layer ? current_out.soft_b.size() : current_out.soft_a.size())) begin
      fail($sformatf("layer %s transfer beyond the end of symbol %0d (tag %0d, length %0d)", name,
                     current_out.serial, current_out.tag,
                     layer ? current_out.soft_b.size() : current_out.soft_a.size()));
      return;
    end
    wanted = layer ? current_out.soft_b[index] : current_out.soft_a[index];
    if (soft_bits !== wanted || start !== (index == 0)) begin
      fail($sformatf("layer %s symbol %0d (tag %0d) position %0d: expected soft %06h start %0d, got soft %06h start %0d",
                     name, current_out.serial, current_out.tag, index, wanted, index == 0, soft_bits, start));
    end
    report.transfers_checked++;
    if (layer) begin
      current_out.sent_b++;
    end else begin
      current_out.sent_a++;
    end
    if (current_out.complete()) begin
      close_symbol();
    end
  endfunction

  always @(posedge core_clk) begin
    if (!checks_on) begin
      // nothing judged yet
    end else if (!core_rst_n) begin
      if (layer_a_valid || layer_b_valid || tmcc_valid) begin
        fail("an output valid is high while core_rst_n is asserted");
      end
      if (layer_a_soft !== '0 || layer_a_start !== 1'b0 || layer_b_soft !== '0 || layer_b_start !== 1'b0 ||
          tmcc_param !== '0) begin
        fail($sformatf("stream or sideband data not 0 in a core reset (A %06h %0d, B %06h %0d, param %08h)",
                       layer_a_soft, layer_a_start, layer_b_soft, layer_b_start, tmcc_param));
      end
      param_known = 1'b1;
      param_last = '0;
      tmcc_valid_before = 1'b0;
      a_valid_before = 1'b0;
      b_valid_before = 1'b0;
      a_soft_shown = '0;
      a_start_shown = 1'b0;
      b_soft_shown = '0;
      b_start_shown = 1'b0;
    end else begin
      // tmcc_param announces each symbol
      if (tmcc_valid && tmcc_valid_before) begin
        fail("tmcc_valid is high for more than one cycle");
      end
      tmcc_valid_before = tmcc_valid;
      if (tmcc_valid) begin
        if (output_open() && !output_optional()) begin
          fail($sformatf("tmcc_valid before symbol %0d (tag %0d) finished: layer A %0d of %0d, layer B %0d of %0d",
                         current_out.serial, current_out.tag, current_out.sent_a, current_out.soft_a.size(),
                         current_out.sent_b, current_out.soft_b.size()));
        end
        if (expected_queue.size() == 0) begin
          fail($sformatf("tmcc_valid with no symbol expected (tmcc_param %08h)", tmcc_param));
          current_out = null;
        end else begin
          current_out = expected_queue.pop_front();
          if (tmcc_param !== current_out.param) begin
            fail($sformatf("tmcc_param of symbol %0d (tag %0d): expected %08h, got %08h", current_out.serial,
                           current_out.tag, current_out.param, tmcc_param));
          end
          if (current_out.complete()) begin
            close_symbol();
          end
        end
        param_last = tmcc_param;
        param_known = 1'b1;
      end else if (param_known && tmcc_param !== param_last) begin
        fail($sformatf("tmcc_param changed from %08h to %08h without tmcc_valid", param_last, tmcc_param));
        param_last = tmcc_param;
      end

      // Data stays at the last transfer offered while valid is low
      if (layer_a_valid) begin
        a_soft_shown = layer_a_soft;
        a_start_shown = layer_a_start;
      end else if (layer_a_soft !== a_soft_shown || layer_a_start !== a_start_shown) begin
        fail($sformatf("layer A data changed to %06h start %0d while valid is low (last offered %06h start %0d)",
                       layer_a_soft, layer_a_start, a_soft_shown, a_start_shown));
        a_soft_shown = layer_a_soft;
        a_start_shown = layer_a_start;
      end
      if (layer_b_valid) begin
        b_soft_shown = layer_b_soft;
        b_start_shown = layer_b_start;
      end else if (layer_b_soft !== b_soft_shown || layer_b_start !== b_start_shown) begin
        fail($sformatf("layer B data changed to %06h start %0d while valid is low (last offered %06h start %0d)",
                       layer_b_soft, layer_b_start, b_soft_shown, b_start_shown));
        b_soft_shown = layer_b_soft;
        b_start_shown = layer_b_start;
      end

      // held data
      if (a_valid_before && !a_ready_before &&
          (!layer_a_valid || layer_a_soft !== a_soft_before || layer_a_start !== a_start_before)) begin
        fail("layer A dropped or changed a transfer that was not accepted");
      end
      if (b_valid_before && !b_ready_before &&
          (!layer_b_valid || layer_b_soft !== b_soft_before || layer_b_start !== b_start_before)) begin
        fail("layer B dropped or changed a transfer that was not accepted");
      end
      a_valid_before = layer_a_valid;
      a_ready_before = layer_a_ready;
      a_soft_before = layer_a_soft;
      a_start_before = layer_a_start;
      b_valid_before = layer_b_valid;
      b_ready_before = layer_b_ready;
      b_soft_before = layer_b_soft;
      b_start_before = layer_b_start;

      if (layer_a_valid && layer_a_ready) begin
        check_transfer(1'b0, layer_a_soft, layer_a_start);
      end
      if (layer_b_valid && layer_b_ready) begin
        check_transfer(1'b1, layer_b_soft, layer_b_start);
      end
    end
  end

  // OUTPUT READY
  // Mode 3 raises ready only in answer to an offered transfer, as a sink may, so valid must not wait for ready
  logic a_offered = 1'b0;
  logic b_offered = 1'b0;

  always @(posedge core_clk) begin
    a_offered = layer_a_valid;
    b_offered = layer_b_valid;
    #(DRIVE_DELAY_NS);
    layer_a_ready = next_ready(ready_mode_a, a_offered);
    layer_b_ready = next_ready(ready_mode_b, b_offered);
  end

  function automatic logic next_ready(int mode, logic offered);
    case (mode)
      0: return 1'b1;
      1: return rng.chance(ready_percent);
      3: return offered && rng.chance(ready_percent);
      default: return 1'b0;
    endcase
  endfunction

  // REGISTER PORT
  // Flop-level model of the handshake timing in the interface specification. ctl_ack and ctl_rdata are compared
  // with it in the middle of every reg_clk cycle, away from either clock's edges.
  localparam logic [1:0] PORT_IDLE = 2'd0;
  localparam logic [1:0] PORT_WAIT = 2'd1;
  localparam logic [1:0] PORT_HOLD = 2'd2;

  logic port_reg_stage = 1'b0;
  logic port_reg_live = 1'b0;                     // reg logic out of reset
  logic port_core_stage = 1'b0;
  logic port_core_live = 1'b0;                    // core logic out of reset
  logic [1:0] port_state = PORT_IDLE;
  logic port_request = 1'b0;
  logic port_ack = 1'b0;
  logic [1:0] port_ack_sync = 2'b11;
  logic [1:0] port_request_sync = 2'b00;
  logic port_core_ack = 1'b0;

  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_reg_stage <= 1'b0;
      port_reg_live <= 1'b0;
    end else begin
      port_reg_stage <= 1'b1;
      port_reg_live <= port_reg_stage;
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_core_stage <= 1'b0;
      port_core_live <= 1'b0;
    end else begin
      port_core_stage <= 1'b1;
      port_core_live <= port_core_stage;
    end
  end

  always @(posedge reg_clk or negedge port_reg_live) begin
    if (!port_reg_live) begin
      port_state <= PORT_IDLE;
      port_request <= 1'b0;
      port_ack <= 1'b0;
      port_ack_sync <= 2'b11;
    end else begin
      port_ack_sync <= {port_ack_sync[0], port_core_ack};
      case (port_state)
        PORT_IDLE: begin
          if (ctl_req && !port_ack_sync[1]) begin
            port_state <= PORT_WAIT;
            port_request <= 1'b1;
          end
        end
        PORT_WAIT: begin
          if (port_ack_sync[1]) begin
            port_state <= PORT_HOLD;
            port_ack <= 1'b1;
          end
        end
        default: begin
          if (!ctl_req) begin
            port_state <= PORT_IDLE;
            port_request <= 1'b0;
            port_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always @(posedge core_clk or negedge port_core_live) begin
    if (!port_core_live) begin
      port_request_sync <= 2'b00;
      port_core_ack <= 1'b0;
    end else begin
      port_request_sync <= {port_request_sync[0], port_request};
      if (port_request_sync[1] && !port_core_ack) begin
        port_core_ack <= 1'b1;
      end else if (!port_request_sync[1]) begin
        port_core_ack <= 1'b0;
      end
    end
  end

  // core_clk edge of the latest access, counted as core_edges counts
  longint access_edge = 0;
  logic core_ack_before = 1'b0;

  always @(negedge core_clk) begin
    if (port_core_ack && !core_ack_before) begin
      access_edge = core_edges;
    end
    core_ack_before = port_core_ack;
  end

  // ctl_rdata is loaded on the edge that raises ctl_ack and held until the next one
  logic port_ack_before = 1'b0;
  logic [15:0] rdata_held = '0;

  always @(negedge reg_clk) begin
    if (checks_on) begin
      if (ctl_ack !== port_ack) begin
        fail($sformatf("ctl_ack is %0d, expected %0d (request %0d, ctl_req %0d)", ctl_ack, port_ack, port_request,
                       ctl_req));
      end
      if (!port_reg_live) begin
        rdata_held = '0;
      end else if (port_ack && !port_ack_before) begin
        rdata_held = ctl_rdata;
      end
      if (ctl_rdata !== rdata_held) begin
        fail($sformatf("ctl_rdata changed from %04h to %04h without a rising ctl_ack", rdata_held, ctl_rdata));
        rdata_held = ctl_rdata;
      end
    end
    port_ack_before = port_ack;
  end

  // One agent performs every handshake, so that the handshake code exists once. A request marked started has its
  // ctl_req raised already.
  register_request register_requests[$];
  bit register_agent_idle = 1'b1;

  initial begin
    register_request request;
    int waited;
    forever begin
      @(posedge reg_clk);
      if (register_requests.size() > 0) begin
        request = register_requests.pop_front();
        register_agent_idle = 1'b0;
        if (!request.started) begin
          #(DRIVE_DELAY_NS);
          ctl_write = request.write;
          ctl_addr = request.address;
          ctl_wdata = request.data;
          ctl_req = 1'b1;
        end
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
          if (waited > REGISTER_WAIT_CYCLES) begin
            fail($sformatf("no ctl_ack for the %s of address %02h", request.write ? "write" : "read",
                           request.address));
            break;
          end
        end while (!ctl_ack);
        request.read_data = ctl_rdata;
        if (ctl_ack && !request.write) begin
          request.compare(report);
        end
        if (request.write && ctl_ack && ctl_rdata !== 16'h0000) begin
          fail($sformatf("ctl_rdata is %04h on the acknowledge of a write to %02h", ctl_rdata, request.address));
        end
        #(DRIVE_DELAY_NS);
        ctl_req = 1'b0;
        ctl_write = rng.chance(50);
        ctl_addr = 8'(rng.next());
        ctl_wdata = 16'(rng.next());
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
          if (waited > REGISTER_WAIT_CYCLES) begin
            fail($sformatf("ctl_ack stays high after the request to %02h dropped", request.address));
            break;
          end
        end while (ctl_ack);
        request.done = 1'b1;
        register_agent_idle = 1'b1;
      end
    end
  end

  task automatic register_access(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] read_data);
    register_request request;
    request = new(write, address, data);
    register_requests.push_back(request);
    while (!request.done) begin
      @(posedge reg_clk);
    end
    read_data = request.read_data;
  endtask

  // For a request that the caller raised itself at a reset release
  task automatic finish_started_access(logic [7:0] address);
    register_request request;
    request = new(ctl_write, address, 16'h0000);
    request.started = 1'b1;
    register_requests.push_back(request);
    while (!request.done) begin
      @(posedge reg_clk);
    end
  endtask

  // A request that the caller raised itself, compared or returned as any other
  task automatic complete_started(register_request request);
    request.started = 1'b1;
    register_requests.push_back(request);
    while (!request.done) begin
      @(posedge reg_clk);
    end
  endtask

  task automatic expect_started_read(logic [7:0] address, logic [15:0] wanted, string what);
    register_request request;
    request = new(1'b0, address, 16'h0000);
    request.mask = 16'hFFFF;
    request.wanted = wanted;
    request.what = what;
    complete_started(request);
  endtask

  task automatic wait_register_idle();
    while (!register_agent_idle || register_requests.size() > 0) begin
      @(posedge reg_clk);
    end
  endtask

  task automatic register_write(logic [7:0] address, logic [15:0] data);
    logic [15:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(logic [7:0] address, output logic [15:0] data);
    register_access(1'b0, address, data, data);
  endtask

  task automatic register_expect(logic [7:0] address, logic [15:0] mask, logic [15:0] wanted, string what);
    register_request request;
    request = new(1'b0, address, 16'h0000);
    request.mask = mask;
    request.wanted = wanted;
    request.what = what;
    register_requests.push_back(request);
    while (!request.done) begin
      @(posedge reg_clk);
    end
  endtask

  // CONFIGURATION
  // A write during traffic starts no earlier than 16 carriers into a symbol, and the next symbol waits until the
  // configuration has reached eq. Which symbol picks it up is then known.
  task automatic config_lock();
    forever begin
      if (!driver_in_symbol || driver_position >= 16) begin
        config_busy = 1'b1;
        break;
      end
      @(posedge eq_clk);
    end
  endtask

  task automatic config_unlock();
    repeat (40) begin
      @(posedge eq_clk);
    end
    config_busy = 1'b0;
  endtask

  function automatic layer_set_m written_set();
    return {cfg_partial, cfg_a, cfg_b};
  endfunction

  task automatic write_config(int mode, bit three, bit override_enable, bit partial, logic [12:0] set_a,
                              logic [12:0] set_b);
    config_lock();
    register_write(REG_OVERRIDE_A, {3'b000, set_a});
    register_write(REG_OVERRIDE_B, {3'b000, set_b});
    register_write(REG_OVERRIDE_FLAGS, {15'h0000, partial});
    register_write(REG_CONTROL, {12'h000, override_enable, three, 2'(mode)});
    cfg_mode = mode;
    cfg_three = three;
    cfg_override = override_enable;
    cfg_partial = partial;
    cfg_a = set_a;
    cfg_b = set_b;
    eq.configure(cfg_mode, cfg_three, cfg_override, written_set());
    config_unlock();
  endtask

  // CONTROL alone; returns whether the acknowledge came inside the symbol that was in progress at the request
  task automatic write_control(int mode, bit three, bit override_enable, output bit in_symbol);
    int serial;
    config_lock();
    serial = symbol_serial;
    in_symbol = driver_in_symbol;
    register_write(REG_CONTROL, {12'h000, override_enable, three, 2'(mode)});
    in_symbol = in_symbol && driver_in_symbol && symbol_serial == serial;
    cfg_mode = mode;
    cfg_three = three;
    cfg_override = override_enable;
    eq.configure(cfg_mode, cfg_three, cfg_override, written_set());
    config_unlock();
  endtask

  task automatic set_override(bit partial, logic [12:0] set_a, logic [12:0] set_b);
    write_config(cfg_mode, cfg_three, 1'b1, partial, set_a, set_b);
  endtask

  function automatic void reset_config_values();
    cfg_mode = 3;
    cfg_three = 1'b1;
    cfg_override = 1'b0;
    cfg_partial = 1'b1;
    cfg_a = 13'h0401;
    cfg_b = 13'h0D02;
  endfunction

  // CARRIER DRIVER
  function automatic carrier_t make_carrier(int mode, int segment, int index, logic [7:0] tag, int serial);
    carrier_t c;
    int number;
    int magnitude;
    bit sign;
    c.index = 13'(index);
    c.symbol = tag;
    c.segment = 4'(segment);
    if (rng.chance(10)) begin
      c.csi = rng.chance(50) ? 4'h0 : 4'hF;
    end else begin
      c.csi = 4'(rng.next());
    end
    c.q = rng.chance(8) ? extreme_value(int'(rng.next() % 64)) : 10'(rng.next());
    number = tmcc_number(mode, index);
    if (number >= 0) begin
      sign = tmcc_sign[segment][number];
      if (tmcc_flip_segment.exists(serial) && tmcc_flip_segment[serial] == segment) begin
        sign = !sign;
      end
      magnitude = rng.range(0, 511);
      c.i = sign ? 10'(-1 - magnitude) : 10'(magnitude);
    end else begin
      c.i = rng.chance(8) ? extreme_value(int'(rng.next() % 64)) : 10'(rng.next());
    end
    return c;
  endfunction

  task automatic idle_carrier_lines();
    carrier_valid = 1'b0;
    carrier_i = 10'(rng.next());
    carrier_q = 10'(rng.next());
    carrier_csi = 4'(rng.next());
    carrier_index = 13'(rng.next());
    carrier_symbol = 8'(rng.next());
    carrier_segment = 4'(rng.next());
  endtask

  task automatic present_carrier(carrier_t c, output bit aborted);
    int waited;
    aborted = 1'b0;
    while (gap_percent > 0 && rng.chance(gap_percent)) begin
      idle_carrier_lines();
      @(posedge eq_clk);
      #(DRIVE_DELAY_NS);
      if (carrier_abort) begin
        aborted = 1'b1;
        return;
      end
    end
    carrier_valid = 1'b1;
    carrier_i = c.i;
    carrier_q = c.q;
    carrier_csi = c.csi;
    carrier_index = c.index;
    carrier_symbol = c.symbol;
    carrier_segment = c.segment;
    waited = 0;
    forever begin
      @(posedge eq_clk);
      if (carrier_ready) begin
        break;
      end
      if (carrier_abort) begin
        #(DRIVE_DELAY_NS);
        idle_carrier_lines();
        aborted = 1'b1;
        return;
      end
      waited++;
      if (waited == CARRIER_WAIT_CYCLES) begin
        fail($sformatf("carrier_ready low for %0d eq_clk cycles (index %0d, segment %0d)", waited, c.index,
                       c.segment));
      end
    end
    #(DRIVE_DELAY_NS);
    idle_carrier_lines();
    if (carrier_abort) begin
      aborted = 1'b1;
    end
  endtask

  // One OFDM symbol in the written mode and reception
  task automatic send_symbol(output bit aborted);
    int mode;
    bit three;
    int per_segment;
    int segment_count;
    int segments[3];
    int serial;
    int kind;
    int at;
    int position;
    bit tmcc_bit;
    logic [7:0] tag;
    carrier_t c;

    aborted = 1'b0;
    while (config_busy || carrier_abort) begin
      @(posedge eq_clk);
      #(DRIVE_DELAY_NS);
    end
    driver_in_symbol = 1'b1;
    driver_position = 0;
    mode = cfg_mode;
    three = cfg_three;
    per_segment = deint_tb_pkg::carriers_per_segment(mode);
    segment_count = three ? 3 : 1;
    segments = '{1, 0, 2};
    if (!three) begin
      segments[0] = 0;
    end
    driver_length = per_segment * segment_count;
    serial = symbol_serial;
    symbol_serial++;
    kind = fault_kind.exists(serial) ? fault_kind[serial] : 0;
    at = fault_position.exists(serial) ? fault_position[serial] : 0;
    if (kind == FAULT_TAG_GAP) begin
      next_tag++;
    end
    tag = next_tag;
    next_tag++;
    tmcc_bit = 1'b0;
    if (tmcc_frame_bits.size() > 0) begin
      tmcc_bit = tmcc_frame_bits.pop_front();
      driver_frame = tmcc_frames.pop_front();
      driver_frame_position = tmcc_positions.pop_front();
    end
    for (int s = 0; s < 3; s++) begin
      for (int j = 0; j < 4; j++) begin
        tmcc_sign[s][j] ^= tmcc_bit;
      end
    end

    position = 0;
    for (int s = 0; s < segment_count && !aborted; s++) begin
      for (int k = 0; k < per_segment && !aborted; k++) begin
        c = make_carrier(mode, segments[s], k, tag, serial);
        if (kind == FAULT_WRONG_TAG && position == at) begin
          c.symbol = tag + 8'd9;
        end
        if (!(kind == FAULT_SKIP_CARRIER && position == at)) begin
          if (serial == trigger_serial && position == trigger_position) begin
            hold_trigger();
          end
          present_carrier(c, aborted);
          if (serial == trigger_serial && position == trigger_position) begin
            trigger_taken_ns = eq_rise_ns;
            trigger_edge = core_edges + 1;
          end
          driver_position++;
        end
        position++;
      end
    end
    driver_in_symbol = 1'b0;
  endtask

  // The carrier agent sends whole symbols while any are requested. An aborted symbol does not count, and the
  // agent waits for the bench to resume.
  int symbols_to_send = 0;

  initial begin
    bit aborted;
    forever begin
      if (symbols_to_send > 0) begin
        send_symbol(aborted);
        if (aborted) begin
          while (carrier_abort) begin
            @(posedge eq_clk);
            #(DRIVE_DELAY_NS);
          end
        end else begin
          symbols_to_send--;
        end
      end else begin
        @(posedge eq_clk);
        #(DRIVE_DELAY_NS);
      end
    end
  end

  task automatic start_traffic(int count);
    symbols_to_send += count;
  endtask

  task automatic wait_traffic();
    while (symbols_to_send > 0) begin
      @(posedge eq_clk);
    end
  endtask

  task automatic send_symbols(int count);
    start_traffic(count);
    wait_traffic();
  endtask

  // WAITS
  task automatic wait_drained();
    int waited;
    waited = 0;
    while (expected_queue.size() > 0 || output_open()) begin
      @(posedge core_clk);
      waited++;
      if (waited > DRAIN_WAIT_CYCLES) begin
        if (current_out == null) begin
          fail($sformatf("outputs did not drain: %0d symbols queued, none announced", expected_queue.size()));
        end else begin
          fail($sformatf("outputs did not drain: %0d symbols queued, symbol %0d at A %0d of %0d, B %0d of %0d",
                         expected_queue.size(), current_out.serial, current_out.sent_a, current_out.soft_a.size(),
                         current_out.sent_b, current_out.soft_b.size()));
        end
        return;
      end
    end
    repeat (20) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_link(bit up, int limit_us);
    logic [15:0] status;
    realtime start;
    start = $realtime;
    forever begin
      register_read(REG_STATUS, status);
      if (status[0] == up) begin
        return;
      end
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("STATUS link bit did not become %0d within %0d us", up, limit_us));
        return;
      end
      repeat (4) begin
        @(posedge reg_clk);
      end
    end
  endtask

  // COMMON CHECKS
  task automatic check_counters();
    register_expect(REG_SYMBOLS, 16'hFFFF, 16'(core.symbols), "processed symbols");
    register_expect(REG_ERRORS, 16'hFFFF, errors_value(), "tag gaps and lock loss");
    check_tmcc_status("decoder status and unsupported flags");
  endtask

  task automatic check_tmcc_status(string what);
    logic [15:0] wanted;
    wanted = {7'h00, core.unsupported_b, core.unsupported_a, eq.countdown, eq.set_valid, eq.held, eq.locked};
    if (test_name == "tmcc") begin
      $display("%t TMCC %s: locked %0d held %0d set valid %0d countdown %0d set %07h, frames decoded %0d clean %0d",
               $realtime, what, eq.locked, eq.held, eq.set_valid, eq.countdown, eq.applied_set,
               eq.frames_decoded, eq.frames_clean);
    end
    register_expect(REG_TMCC_STATUS, 16'hFFFF, wanted, what);
    register_expect(REG_TMCC_A, 16'hFFFF, {3'b000, eq.applied_set[25:13]}, what);
    register_expect(REG_TMCC_B, 16'hFFFF, {3'b000, eq.applied_set[12:0]}, what);
    register_expect(REG_TMCC_FLAGS, 16'hFFFF, {15'h0000, eq.applied_set[26]}, what);
  endtask

  // TMCC_STATUS[0] follows the decoder model once the latest report has crossed
  task automatic wait_lock_report();
    logic [15:0] status;
    realtime start;
    start = $realtime;
    forever begin
      register_read(REG_TMCC_STATUS, status);
      if (status[0] == eq.locked) begin
        return;
      end
      if ($realtime - start > 50000.0) begin
        fail($sformatf("TMCC_STATUS locked bit did not become %0d within 50 us", eq.locked));
        return;
      end
    end
  endtask

  // The model drops lock at a carrier, and ERRORS is read once TMCC_STATUS shows the loss
  task automatic expect_lock_loss(logic [15:0] wanted, string what);
    int waited;
    waited = 0;
    while (eq.locked) begin
      @(posedge eq_clk);
      waited++;
      if (waited > CARRIER_WAIT_CYCLES) begin
        fail($sformatf("the decoder model kept lock (%s)", what));
        return;
      end
    end
    wait_lock_report();
    register_expect(REG_ERRORS, 16'hFFFF, wanted, what);
  endtask

  // The sync word of a frame locks the decoder on the 17th symbol after a restart
  task automatic lock_decoder();
    queue_tail(0, written_set(), 17);
    send_symbols(17);
    if (!eq.locked) begin
      fail("the decoder model did not lock on a sync word");
    end
  endtask

  // STARTUP
  task automatic start_design();
    for (int s = 0; s < 3; s++) begin
      for (int j = 0; j < 4; j++) begin
        tmcc_sign[s][j] = 1'b0;
      end
    end
    idle_carrier_lines();
    #(150.0);
    checks_on = 1'b1;
    #(53.7);
    eq_rst_n = 1'b1;
    #(11.9);
    core_rst_n = 1'b1;
    #(23.3);
    reg_rst_n = 1'b1;
    eq.reset();
    core.reset();
    reset_errors();
    reset_config_values();
    eq.configure(cfg_mode, cfg_three, cfg_override, written_set());
    wait_link(1'b1, 200);
  endtask

  // A symbol count for the latency figure ends with a drained output
  task automatic print_latency(string figure);
    if (latency_count == 0) begin
      fail($sformatf("no symbol measured for %s", figure));
    end
    $display("FIGURE %s %0d", figure, latency_max);
  endtask

  // RUNS
  task automatic wait_serial(int serial);
    while (symbol_serial <= serial || (symbol_serial == serial + 1 && driver_position < 16)) begin
      @(posedge eq_clk);
    end
  endtask

  // Outputs dropped by a core reset
  function automatic void flush_outputs();
    expected_queue.delete();
    current_out = null;
  endfunction

  // After an eq reset, symbols already handed over may be cut short or dropped by core
  function automatic void mark_outputs_optional();
    foreach (expected_queue[n]) begin
      expected_queue[n].optional = 1'b1;
    end
    if (current_out != null) begin
      current_out.optional = 1'b1;
    end
  endfunction

  function automatic void drop_optional_outputs();
    while (expected_queue.size() > 0 && expected_queue[0].optional) begin
      void'(expected_queue.pop_front());
    end
    if (output_optional()) begin
      current_out = null;
    end
  endfunction

  // eq in the middle of a symbol and core in the middle of an output symbol
  task automatic wait_awkward_moment(int min_serial, int end_margin);
    realtime start;
    start = $realtime;
    forever begin
      @(posedge eq_clk);
      if (symbol_serial > min_serial && driver_in_symbol && driver_position > 40 &&
          driver_position < driver_length - end_margin && output_open() &&
          output_sent(1'b0) + output_sent(1'b1) > 10) begin
        break;
      end
      if ($realtime - start > 2000000.0) begin
        fail("no moment with both eq and core in the middle of a symbol");
        break;
      end
    end
  endtask

  // A carrier presented from a reset release on, in every eq_clk cycle, which must not be accepted
  task automatic probe_carrier(int cycles);
    carrier_block_expected = 1'b1;
    carrier_valid = 1'b1;
    carrier_i = 10'(rng.next());
    carrier_q = 10'(rng.next());
    carrier_csi = 4'(rng.next());
    carrier_index = 13'd7;
    carrier_segment = cfg_three ? 4'd1 : 4'd0;
    carrier_symbol = next_tag;
    repeat (cycles) begin
      @(posedge eq_clk);
    end
    #(DRIVE_DELAY_NS);
    idle_carrier_lines();
    @(posedge eq_clk);
    carrier_block_expected = 1'b0;
  endtask

  task automatic write_and_expect(logic [7:0] address, logic [15:0] data, logic [15:0] mask, logic [15:0] wanted);
    register_write(address, data);
    register_expect(address, mask, wanted, "write and read back");
  endtask

  // WORKLOAD
  task automatic run_workload();
    realtime load_start;
    realtime load_end;
    realtime idle_start;
    realtime idle_end;
    watchdog_us = 1500.0;
    start_design();
    write_config(3, 1'b1, 1'b1, 1'b1, layer_param(QPSK, 1, 3, 1), layer_param(QAM64, 2, 2, 2));

    // The first symbol clears the banks for the new parameters
    send_symbols(2);
    wait_drained();

    load_start = $realtime;
    measure_latency = 1'b1;
    send_symbols(10);
    wait_drained();
    measure_latency = 1'b0;
    load_end = $realtime;
    print_latency("symbol_latency_cycles");
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));

    // Gates closed and no carriers
    #(2000.0);
    idle_start = $realtime;
    #(20000.0);
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    check_counters();
  endtask

  // ONE LAYER
  task automatic run_one_layer();
    watchdog_us = 1000.0;
    start_design();
    write_config(3, 1'b1, 1'b1, 1'b0, layer_param(QAM16, 3, 2, 3), layer_param(QPSK, 0, 0, 0));
    send_symbols(1);
    wait_drained();
    measure_latency = 1'b1;
    send_symbols(6);
    wait_drained();
    measure_latency = 1'b0;
    print_latency("one_layer_latency_cycles");
    check_counters();
  endtask

  // MODES
  task automatic run_modes();
    watchdog_us = 2000.0;
    start_design();
    gap_percent = 5;

    // Mode 1, one segment, with two order errors
    fault_kind[symbol_serial + 3] = FAULT_SKIP_CARRIER;
    fault_position[symbol_serial + 3] = 40;
    fault_kind[symbol_serial + 7] = FAULT_WRONG_TAG;
    fault_position[symbol_serial + 7] = 71;
    write_config(1, 1'b0, 1'b1, 1'b0, layer_param(QAM64, 4, 0, 1), layer_param(QPSK, 0, 0, 0));
    send_symbols(12);
    wait_drained();
    check_counters();

    // Mode 2, one segment, with a tag gap
    fault_kind[symbol_serial + 4] = FAULT_TAG_GAP;
    write_config(2, 1'b0, 1'b1, 1'b1, layer_param(QAM16, 1, 1, 1), layer_param(QAM64, 2, 1, 2));
    send_symbols(10);
    wait_drained();
    check_counters();

    // Mode 1, three segments, layers split
    write_config(1, 1'b1, 1'b1, 1'b1, layer_param(QPSK, 2, 0, 1), layer_param(QAM16, 3, 1, 2));
    send_symbols(10);
    wait_drained();
    check_counters();

    // Mode 1, three segments, an arrangement that is not supported: consumed, not passed
    write_config(1, 1'b1, 1'b1, 1'b0, layer_param(QPSK, 2, 0, 1), layer_param(QAM16, 3, 1, 2));
    send_symbols(2);

    // Mode 2, three segments, one layer
    write_config(2, 1'b1, 1'b1, 1'b0, layer_param(QAM64, 0, 1, 3), layer_param(QPSK, 0, 0, 0));
    send_symbols(6);
    wait_drained();
    check_counters();

    // Longest interleave codes of modes 1 and 2, so that the delay-address tables meet every shift
    write_config(1, 1'b1, 1'b1, 1'b1, layer_param(QAM16, 1, 3, 1), layer_param(QAM64, 2, 2, 2));
    send_symbols(6);
    wait_drained();
    write_config(2, 1'b1, 1'b1, 1'b1, layer_param(QAM64, 1, 3, 1), layer_param(QAM16, 2, 2, 2));
    send_symbols(4);
    wait_drained();

    // Mode 1 with I = 16 for 70 symbols. The lines with d = 16, 32, 48 and 64 symbols (95 - m from 1 to 4)
    // deliver their first stored cells, which checks the remainder part of every line length at this shift.
    write_config(1, 1'b0, 1'b1, 1'b0, layer_param(QAM64, 2, 3, 1), layer_param(QPSK, 0, 0, 0));
    send_symbols(70);
    wait_drained();
    check_counters();
  endtask

  // LAYER A HELD
  task automatic hold_layer(bit layer, int hold_us);
    expected_symbol held_symbol;
    realtime start;
    while (!output_open() || output_sent(layer) < 20) begin
      @(posedge core_clk);
    end
    held_symbol = current_out;
    if (layer) begin
      ready_mode_b = 2;
    end else begin
      ready_mode_a = 2;
    end
    start = $realtime;
    while ($realtime - start < hold_us * 1000.0) begin
      @(posedge core_clk);
    end
    if (current_out != held_symbol) begin
      fail($sformatf("layer %s held, yet symbol %0d was left", layer ? "B" : "A", held_symbol.serial));
    end else if ((layer ? held_symbol.sent_a : held_symbol.sent_b) != (layer ? held_symbol.soft_a.size() :
                 held_symbol.soft_b.size())) begin
      fail($sformatf("layer %s did not finish symbol %0d while layer %s was held", layer ? "A" : "B",
                     held_symbol.serial, layer ? "B" : "A"));
    end
    if (carrier_ready && driver_in_symbol) begin
      fail("carrier_ready is still high after several symbols with one layer held");
    end
    if (layer) begin
      ready_mode_b = 0;
    end else begin
      ready_mode_a = 0;
    end
  endtask

  task automatic hold_layer_late(int hold_us);
    while (!output_open() || output_left(1'b0) > 8) begin
      @(posedge core_clk);
    end
    ready_mode_a = 2;
    #(hold_us * 1000.0);
    ready_mode_a = 0;
  endtask

  task automatic run_hold_a();
    watchdog_us = 2500.0;
    start_design();
    write_config(3, 1'b1, 1'b1, 1'b1, layer_param(QPSK, 1, 1, 1), layer_param(QAM64, 2, 1, 2));
    start_traffic(20);

    // Layer A held across symbol boundaries
    while (output_count() < 2) begin
      @(posedge core_clk);
    end
    hold_layer(1'b0, 100);

    // Layer B held
    while (output_count() < 7) begin
      @(posedge core_clk);
    end
    hold_layer(1'b1, 80);

    // Layer A held after its last reads, so that core has released the buffer and two symbols wait in core
    while (output_count() < 11) begin
      @(posedge core_clk);
    end
    hold_layer_late(60);

    // Short random stalls on both, layer A ready only in answer to valid
    ready_mode_a = 3;
    ready_mode_b = 1;
    ready_percent = 60;
    wait_traffic();
    wait_drained();
    ready_mode_a = 0;
    ready_mode_b = 0;
    check_counters();
  endtask

  function automatic int output_count();
    return report.symbols_checked;
  endfunction

  // IDLE GAP
  task automatic run_idle_gap();
    watchdog_us = 1000.0;
    start_design();
    write_config(3, 1'b1, 1'b1, 1'b1, layer_param(QAM16, 0, 1, 1), layer_param(QPSK, 1, 0, 2));
    send_symbols(2);
    wait_drained();

    // One symbol after a long gap: its end must not wait for more carriers
    #(30000.0);
    measure_latency = 1'b1;
    send_symbols(1);
    wait_drained();
    measure_latency = 1'b0;
    print_latency("idle_gap_latency_cycles");
    if (latency_max > LATENCY_LIMIT_CYCLES) begin
      fail($sformatf("symbol after an idle gap left %0d core_clk cycles after its last carrier", latency_max));
    end

    // Configuration written with no carriers flowing
    #(10000.0);
    write_config(2, 1'b1, 1'b1, 1'b1, layer_param(QAM64, 1, 2, 1), layer_param(QAM16, 2, 1, 2));
    #(5000.0);
    send_symbols(4);
    wait_drained();
    check_counters();
  endtask

  // CORE RESET
  realtime reg_rise_ns = 0.0;

  always @(posedge reg_clk) begin
    reg_rise_ns = $realtime;
  end

  function automatic bit reg_edge_between(realtime from_ns, realtime to_ns);
    realtime edge_ns;
    edge_ns = reg_rise_ns;
    while (edge_ns <= from_ns + 0.5) begin
      edge_ns += REG_PERIOD_NS;
    end
    return edge_ns < to_ns - 0.5;
  endfunction

  task automatic run_reset_core();
    logic [12:0] written_a;
    int base;
    watchdog_us = 1500.0;
    start_design();

    // The decoder locks in mode 1, and the change to mode 2 drops lock, which sets ERRORS[8]
    write_config(1, 1'b0, 1'b1, 1'b0, layer_param(QPSK, 0, 0, 1), layer_param(QPSK, 0, 0, 0));
    lock_decoder();
    wait_drained();
    wait_lock_report();
    register_expect(REG_ERRORS, 16'hFFFF, 16'h0000, "locked, no loss yet");

    // Values unlike the reset values, so that the reset shows in every written field
    write_config(2, 1'b1, 1'b1, 1'b0, layer_param(QAM64, 3, 1, 3), layer_param(QPSK, 1, 0, 0));
    ready_mode_a = 1;
    ready_percent = 80;
    base = symbol_serial;
    start_traffic(8);
    expect_lock_loss(16'h0100, "lock lost by a change of mode");
    wait_awkward_moment(base + 2, 300);
    wait_register_idle();

    // The output stalls for a while first, so that every output stage holds a cell at the reset
    ready_mode_a = 2;
    ready_mode_b = 2;
    #(2000.0);
    #(rng.fraction() * EQ_PERIOD_NS);
    core_rst_n = 1'b0;
    flush_outputs();
    carrier_abort = 1'b1;

    // A register write raised in the reset must not be acknowledged before the release, and is performed after it
    written_a = layer_param(QAM16, 3, 1, 1);
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    ctl_write = 1'b1;
    ctl_addr = REG_OVERRIDE_A;
    ctl_wdata = {3'b000, written_a};
    ctl_req = 1'b1;
    repeat (rng.range(7, 9)) begin
      @(posedge core_clk);
    end

    // Released after a core_clk edge whose fourth and fifth successors have a reg_clk edge between them. Core
    // performs the pending write on the fifth, so a release one core_clk edge early or late moves ctl_ack.
    while (!reg_edge_between($realtime + 4.0 * core_period_ns, $realtime + 5.0 * core_period_ns)) begin
      @(posedge core_clk);
    end
    #(0.3 + rng.fraction() * (core_period_ns - 1.0));
    core_rst_n = 1'b1;

    // eq abandons the symbol in progress and the link restarts with the reset configuration
    flush_outputs();
    eq.link_restart();
    core.reset();
    reset_errors();
    reset_config_values();
    eq.configure(cfg_mode, cfg_three, cfg_override, written_set());
    fork
      probe_carrier(1200);
      begin
        finish_started_access(REG_OVERRIDE_A);
        cfg_a = written_a;
        register_expect(REG_OVERRIDE_A, 16'hFFFF, {3'b000, written_a}, "written across a core reset");
      end
      begin
        ready_mode_a = 1;
        ready_mode_b = 1;
      end
    join
    wait_link(1'b1, 200);
    register_expect(REG_ERRORS, 16'hFFFF, 16'h0000, "cleared by a core reset in traffic");
    register_expect(REG_CONTROL, 16'hFFFF, 16'h0007, "reset value after core reset");
    register_expect(REG_OVERRIDE_B, 16'hFFFF, 16'h0D02, "reset value after core reset");
    register_expect(REG_OVERRIDE_FLAGS, 16'hFFFF, 16'h0001, "reset value after core reset");
    check_counters();

    write_config(2, 1'b1, 1'b1, 1'b0, layer_param(QAM64, 3, 1, 3), layer_param(QPSK, 1, 0, 0));
    ready_mode_a = 1;
    ready_mode_b = 0;
    carrier_abort = 1'b0;
    wait_traffic();
    wait_drained();
    check_counters();

    // ERRORS[8] set again by a change of reception, then a core reset in traffic with ERRORS read from the
    // release on
    write_config(1, 1'b0, 1'b1, 1'b0, layer_param(QPSK, 0, 0, 1), layer_param(QPSK, 0, 0, 0));
    lock_decoder();
    wait_drained();
    write_config(1, 1'b1, 1'b1, 1'b0, layer_param(QAM16, 1, 1, 3), layer_param(QPSK, 0, 0, 0));
    base = symbol_serial;
    start_traffic(6);
    expect_lock_loss(16'h0100, "lock lost by a change of reception");
    wait_awkward_moment(base + 2, 100);
    wait_register_idle();
    #(rng.fraction() * EQ_PERIOD_NS);
    core_rst_n = 1'b0;
    flush_outputs();
    carrier_abort = 1'b1;
    repeat (rng.range(8, 10)) begin
      @(posedge core_clk);
    end
    #(0.3 + rng.fraction() * (core_period_ns - 1.0));
    core_rst_n = 1'b1;
    ctl_write = 1'b0;
    ctl_addr = REG_ERRORS;
    ctl_req = 1'b1;

    flush_outputs();
    eq.link_restart();
    core.reset();
    reset_errors();
    reset_config_values();
    eq.configure(cfg_mode, cfg_three, cfg_override, written_set());
    fork
      probe_carrier(1200);
      expect_started_read(REG_ERRORS, 16'h0000, "read from the core reset release on");
    join
    wait_link(1'b1, 200);
    check_counters();

    write_config(1, 1'b1, 1'b1, 1'b0, layer_param(QAM16, 1, 1, 3), layer_param(QPSK, 0, 0, 0));
    carrier_abort = 1'b0;
    wait_traffic();
    wait_drained();
    check_counters();
  endtask

  // EQ RESET
  task automatic run_reset_eq();
    watchdog_us = 1800.0;
    start_design();
    write_config(1, 1'b1, 1'b1, 1'b1, layer_param(QAM16, 1, 1, 1), layer_param(QAM64, 2, 1, 2));
    ready_mode_a = 1;
    ready_percent = 85;

    // A short reset at an awkward moment
    start_traffic(14);
    wait_awkward_moment(4, 40);
    eq_reset_in_traffic(rng.range(3, 6));
    wait_traffic();
    wait_drained();
    check_counters();

    // A long reset: core has cleared and waits in UP_WAIT when eq comes back, and must give up and go round again
    start_traffic(6);
    wait_awkward_moment(symbol_serial + 1, 40);
    eq_reset_in_traffic(int'(40000.0 / EQ_PERIOD_NS));
    wait_traffic();
    wait_drained();
    check_counters();
  endtask

  task automatic eq_reset_in_traffic(int cycles);
    realtime released_at;
    int completed_before;
    logic [15:0] symbols_read;
    #(rng.fraction() * EQ_PERIOD_NS);
    eq_rst_n = 1'b0;
    #(0.2);
    if (carrier_ready) begin
      fail("carrier_ready is high just after eq_rst_n was asserted");
    end
    completed_before = report.symbols_checked;
    mark_outputs_optional();
    carrier_abort = 1'b1;
    repeat (cycles) begin
      @(posedge eq_clk);
    end
    #(0.3 + rng.fraction() * (EQ_PERIOD_NS - 1.0));
    eq_rst_n = 1'b1;
    released_at = $realtime;

    // Decoder and link restart; core resends its configuration on entering RUN
    eq.reset();
    follow_lock();
    core.clear_all();
    eq.configure(cfg_mode, cfg_three, cfg_override, written_set());
    fork
      probe_carrier(1200);
      begin
        ready_mode_a = 1;
        ready_mode_b = 1;
      end
    join
    wait_link(1'b0, 100);
    wait_link(1'b1, 300);
    $display("%t eq reset of %0d cycles: link up again %0.1f us after the release", $realtime, cycles,
             ($realtime - released_at) / 1000.0);
    drop_optional_outputs();

    // Symbols cut short by the restart may or may not count as processed
    register_read(REG_SYMBOLS, symbols_read);
    if (int'(symbols_read) < completed_before || int'(symbols_read) > core.symbols) begin
      fail($sformatf("SYMBOLS reads %0d after the eq reset, expected %0d to %0d", symbols_read, completed_before,
                     core.symbols));
    end
    core.symbols = int'(symbols_read);
    ready_mode_a = 0;
    ready_mode_b = 0;
    carrier_abort = 1'b0;
  endtask

  // REG RESET
  task automatic run_reset_reg();
    logic [12:0] old_a;
    logic [12:0] new_a;
    logic [12:0] new_b;
    logic [15:0] data;
    watchdog_us = 1500.0;
    start_design();
    write_config(2, 1'b1, 1'b1, 1'b1, layer_param(QAM64, 3, 1, 1), layer_param(QPSK, 1, 1, 2));
    start_traffic(10);
    wait_serial(3);
    config_lock();

    // A write in flight when the front end is reset
    old_a = cfg_a;
    new_a = layer_param(QAM64, 3, 0, 1);
    new_b = layer_param(QPSK, 1, 0, 2);
    wait_register_idle();
    @(posedge reg_clk);
    #(DRIVE_DELAY_NS);
    ctl_write = 1'b1;
    ctl_addr = REG_OVERRIDE_A;
    ctl_wdata = {3'b000, new_a};
    ctl_req = 1'b1;
    repeat (rng.range(1, 4)) begin
      @(posedge reg_clk);
    end
    #(rng.fraction() * REG_PERIOD_NS);
    reg_rst_n = 1'b0;
    ctl_req = 1'b0;
    #(0.2);
    if (ctl_ack) begin
      fail("ctl_ack is high just after reg_rst_n was asserted");
    end
    repeat (rng.range(3, 5)) begin
      @(posedge reg_clk);
    end
    #(0.3 + rng.fraction() * (REG_PERIOD_NS - 1.0));
    reg_rst_n = 1'b1;

    // A new request in the first cycle after the release
    ctl_write = 1'b1;
    ctl_addr = REG_OVERRIDE_B;
    ctl_wdata = {3'b000, new_b};
    ctl_req = 1'b1;
    finish_started_access(REG_OVERRIDE_B);
    register_expect(REG_OVERRIDE_B, 16'hFFFF, {3'b000, new_b}, "written in the first cycle after reg reset");
    cfg_b = new_b;

    // The write cut by the reset may or may not have been performed
    register_read(REG_OVERRIDE_A, data);
    if (data[12:0] === old_a || data[12:0] === new_a) begin
      cfg_a = data[12:0];
    end else begin
      fail($sformatf("OVERRIDE_A reads %04h after a write cut by reg reset, expected %04h or %04h", data, old_a,
                     new_a));
    end
    eq.configure(cfg_mode, cfg_three, cfg_override, written_set());
    config_unlock();

    wait_traffic();
    wait_drained();
    check_counters();
  endtask

  // TMCC
  task automatic queue_frame(int frame, layer_set_m current, layer_set_m next, int countdown, int errors,
                             bit bad_sync);
    logic [101:0] info;
    logic [203:0] bits;
    logic [183:0] word;
    logic [183:0] corrected;
    bit clean;
    int position;
    logic [203:0] flipped;
    info = codec.info_bits(2'b00, 4'(countdown), 1'b0, codec.tmcc_set(current), codec.tmcc_set(next));
    for (int attempt = 0; attempt < 50; attempt++) begin
      bits = codec.frame_bits(info, frame % 2 == 1);
      flipped = '0;
      foreach (planned_errors[n]) begin
        flipped[planned_errors[n]] = 1'b1;
        bits[planned_errors[n]] = ~bits[planned_errors[n]];
      end

      // Errors spread evenly over the four residues of the position, so that each of the decoder's four
      // parallel lanes meets some
      for (int e = 0; e < errors; e++) begin
        do begin
          position = 20 + 4 * rng.range(0, 45) + e % 4;
        end while (flipped[position]);
        flipped[position] = 1'b1;
        bits[position] = ~bits[position];
      end
      for (int u = 0; u < 184; u++) begin
        word[u] = bits[20 + u];
      end
      clean = codec.decode(word, corrected);
      if (errors <= 8 || !clean) begin
        break;
      end
    end
    if (errors + planned_errors.size() > 0 && errors + planned_errors.size() <= 8 && !clean) begin
      fail($sformatf("frame %0d with %0d bit errors is not correctable by the model", frame,
                     errors + planned_errors.size()));
    end
    planned_errors.delete();
    if (errors > 8 && clean) begin
      fail($sformatf("frame %0d: no uncorrectable error pattern found", frame));
    end
    if (bad_sync) begin
      bits[3] = ~bits[3];
      bits[9] = ~bits[9];
      bits[14] = ~bits[14];
    end
    for (int n = 0; n < 204; n++) begin
      tmcc_frame_bits.push_back(bits[n]);
      tmcc_positions.push_back(n);
      tmcc_frames.push_back(frame);
    end
  endtask

  // Eight errors, seven of them on checks of code position 'position', whose vote then counts 10 against the
  // threshold of 9. Two checks of each of the first three groups of four are hit and one of the fourth, so that
  // every group keeps two or three failed checks.
  function automatic void plan_vote_errors(int position);
    int hit_checks[7] = '{0, 1, 4, 5, 8, 9, 12};
    int other;
    bit found;
    planned_errors.delete();
    planned_errors.push_back(203 - position);
    foreach (hit_checks[n]) begin
      found = 1'b0;
      foreach (TMCC_DIFFERENCE_SET[d]) begin
        other = (position + TMCC_DIFFERENCE_SET[d] - TMCC_DIFFERENCE_SET[hit_checks[n]] + CODE_LENGTH) %
                CODE_LENGTH;
        if (!found && d != hit_checks[n] && other < CODE_USED) begin
          planned_errors.push_back(203 - other);
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("no code position on check %0d of position %0d", hit_checks[n], position));
      end
    end
  endfunction

  // Clean bits after the last frame that matters
  task automatic queue_tail(int frame, layer_set_m current, int symbols);
    logic [101:0] info;
    logic [203:0] bits;
    info = codec.info_bits(2'b00, 4'd15, 1'b0, codec.tmcc_set(current), codec.tmcc_set(current));
    bits = codec.frame_bits(info, frame % 2 == 1);
    for (int n = 0; n < symbols; n++) begin
      tmcc_frame_bits.push_back(bits[n]);
      tmcc_positions.push_back(n);
      tmcc_frames.push_back(frame);
    end
  endtask

  // Out of lock the search must find no sync word before the intended one
  function automatic bit false_sync_free(int from_index, int to_index);
    logic [15:0] window;
    logic [15:0] word0;
    logic [15:0] word1;
    word0 = 16'b0011010111101110;
    word1 = 16'b1100101000010001;
    window = '0;
    for (int n = from_index; n < to_index; n++) begin
      window = {window[14:0], tmcc_frame_bits[n]};
      if (n - from_index >= 15 && (window == word0 || window == word1)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_frame(int frame, int position);
    while (driver_frame < frame || (driver_frame == frame && driver_frame_position < position)) begin
      @(posedge eq_clk);
    end
  endtask

  task automatic run_tmcc();
    layer_set_m set_c0;
    layer_set_m set_c1;
    int base;
    register_request request;
    logic [15:0] status;
    watchdog_us = 9000.0;
    start_design();
    set_c0 = {1'b1, layer_param(QAM16, 1, 1, 1), layer_param(QAM64, 2, 1, 2)};
    set_c1 = {1'b1, layer_param(QAM16, 1, 1, 1), layer_param(QAM64, 2, 0, 2)};

    // One segment, mode 1: acquisition, bit errors, a failed decode, sync loss and reacquisition
    write_config(1, 1'b0, 1'b0, 1'b1, 13'h0401, 13'h0D02);
    queue_frame(0, set_c0, set_c0, 15, 0, 1'b0);
    plan_vote_errors(2);
    queue_frame(1, set_c0, set_c0, 15, 0, 1'b0);
    queue_frame(2, set_c0, set_c0, 15, 8, 1'b0);
    queue_frame(3, set_c0, set_c0, 15, 10, 1'b0);
    queue_frame(4, set_c0, set_c0, 15, 0, 1'b1);
    base = tmcc_frame_bits.size();
    for (int attempt = 0; attempt < 20; attempt++) begin
      queue_frame(5, set_c0, set_c0, 15, 4, 1'b1);
      queue_frame(6, set_c0, set_c0, 15, 0, 1'b0);
      if (false_sync_free(base + 17, base + 204 + 16)) begin
        break;
      end
      repeat (408) begin
        void'(tmcc_frame_bits.pop_back());
        void'(tmcc_positions.pop_back());
        void'(tmcc_frames.pop_back());
      end
    end
    queue_tail(7, set_c0, 20);
    start_traffic(tmcc_frame_bits.size());

    wait_frame(1, 80);
    check_tmcc_status("locked, first clean frame");
    wait_frame(2, 80);
    check_tmcc_status("set applied after two agreeing frames");
    wait_frame(3, 80);
    check_tmcc_status("after a frame with correctable errors");
    wait_frame(4, 80);
    check_tmcc_status("held after a failed decode");
    register_expect(REG_ERRORS, 16'hFFFF, 16'h0000, "one bad sync word keeps lock");
    wait_frame(5, 80);
    check_tmcc_status("lock lost after two bad sync words");
    register_expect(REG_ERRORS, 16'hFFFF, 16'h0100, "lock lost by two bad sync words");
    wait_frame(6, 80);
    check_tmcc_status("locked again");
    register_expect(REG_ERRORS, 16'hFFFF, 16'h0100, "held with lock regained");
    wait_frame(7, 8);
    check_tmcc_status("reacquired, held cleared");
    wait_traffic();
    wait_drained();
    check_counters();

    // Three segments: an eq reset while idle restarts the decoder, then an announced change of layer B.
    // ERRORS is read from the release on and keeps bit 8.
    write_config(1, 1'b1, 1'b0, 1'b1, 13'h0401, 13'h0D02);
    #(1000.0);
    wait_register_idle();
    eq_rst_n = 1'b0;
    repeat (4) begin
      @(posedge eq_clk);
    end
    #(DRIVE_DELAY_NS);
    eq_rst_n = 1'b1;
    ctl_write = 1'b0;
    ctl_addr = REG_ERRORS;
    ctl_req = 1'b1;
    eq.reset();
    follow_lock();
    core.clear_all();
    eq.configure(cfg_mode, cfg_three, cfg_override, written_set());
    expect_started_read(REG_ERRORS, 16'h0100, "read from the eq reset release on");
    wait_link(1'b0, 50);
    wait_link(1'b1, 200);
    wait_lock_report();
    register_expect(REG_ERRORS, 16'hFFFF, 16'h0100, "held over an eq reset");
    register_write(REG_ERRORS, 16'hFFFF);
    errors_written();
    register_expect(REG_ERRORS, 16'hFFFF, 16'h0000, "cleared by a write of all ones");

    base = symbol_serial;
    for (int n = 10; n < 650; n += 7) begin
      tmcc_flip_segment[base + n] = rng.range(0, 2);
    end
    queue_frame(10, set_c0, set_c0, 0, 7, 1'b0);
    queue_frame(11, set_c0, set_c1, 1, 8, 1'b0);
    queue_frame(12, set_c0, set_c1, 0, 8, 1'b0);
    queue_tail(13, set_c1, 24);
    start_traffic(tmcc_frame_bits.size());
    wait_frame(11, 80);
    check_tmcc_status("set applied at countdown 0");
    wait_frame(12, 80);
    check_tmcc_status("change announced");
    wait_frame(13, 6);
    check_tmcc_status("layer B interleave changed");
    wait_traffic();
    wait_drained();
    check_counters();

    // An eq reset while locked. TMCC_STATUS may take the reset contents of eq's report register during the
    // reset, when the report toggle was high, or keep the old report until the link is up. ERRORS[8], read from
    // the release on, must agree with the lock flag that TMCC_STATUS shows just after.
    wait_register_idle();
    eq_rst_n = 1'b0;
    repeat (4) begin
      @(posedge eq_clk);
    end
    #(DRIVE_DELAY_NS);
    eq_rst_n = 1'b1;
    ctl_write = 1'b0;
    ctl_addr = REG_ERRORS;
    ctl_req = 1'b1;
    eq.reset();
    follow_lock();
    core.clear_all();
    eq.configure(cfg_mode, cfg_three, cfg_override, written_set());
    request = new(1'b0, REG_ERRORS, 16'h0000);
    complete_started(request);
    register_read(REG_TMCC_STATUS, status);
    $display("%t read from the eq reset release on: ERRORS %04h, then TMCC_STATUS %04h", $realtime,
             request.read_data, status);
    if (request.read_data !== (status[0] ? 16'h0000 : 16'h0100)) begin
      fail($sformatf("ERRORS reads %04h from the eq reset release on, and TMCC_STATUS %04h after it",
                     request.read_data, status));
    end
    wait_link(1'b0, 50);
    wait_link(1'b1, 200);
    wait_lock_report();
    register_expect(REG_ERRORS, 16'hFFFF, 16'h0100, "lock lost by an eq reset");
    check_counters();
  endtask

  // PARAMETERS
  task automatic run_params();
    int base;
    watchdog_us = 2500.0;
    start_design();

    // Six symbols with I = 4 leave the pointers of the shortest lines in the middle of a word. The change to
    // I = 1 clears slot 0, and a pointer left there would run past its line of one to four cells.
    write_config(3, 1'b0, 1'b1, 1'b0, layer_param(QPSK, 0, 3, 1), layer_param(QPSK, 0, 0, 0));
    send_symbols(6);

    // Modulation changes with I = 1 take effect 95 symbols later; the queue holds two
    write_config(3, 1'b0, 1'b1, 1'b0, layer_param(QPSK, 0, 1, 1), layer_param(QPSK, 0, 0, 0));
    start_traffic(118);
    base = symbol_serial;
    wait_serial(base + 2);
    set_override(1'b0, layer_param(QAM64, 0, 1, 1), layer_param(QPSK, 0, 0, 0));
    wait_serial(base + 12);
    set_override(1'b0, layer_param(QAM16, 0, 1, 1), layer_param(QPSK, 0, 0, 0));
    wait_serial(base + 17);
    set_override(1'b0, layer_param(QPSK, 3, 1, 1), layer_param(QPSK, 0, 0, 0));
    wait_serial(base + 40);
    set_override(1'b0, layer_param(QPSK, 4, 1, 1), layer_param(QPSK, 0, 0, 0));
    wait_traffic();
    wait_drained();
    check_counters();

    // Three segments: layer B with an interleave length that is not supported, then back. Later a change of
    // layer A's interleave length must leave layer B's delay lines alone.
    write_config(3, 1'b1, 1'b1, 1'b1, layer_param(QPSK, 0, 1, 1), layer_param(QAM16, 1, 1, 2));
    start_traffic(18);
    base = symbol_serial;
    wait_serial(base + 2);
    set_override(1'b1, layer_param(QPSK, 0, 1, 1), layer_param(QAM16, 1, 3, 2));
    wait_serial(base + 4);
    set_override(1'b1, layer_param(QPSK, 0, 1, 1), layer_param(QAM16, 1, 1, 2));
    wait_serial(base + 12);
    set_override(1'b1, layer_param(QAM64, 0, 2, 1), layer_param(QAM16, 1, 1, 2));
    wait_serial(base + 14);
    set_override(1'b1, layer_param(QPSK, 0, 5, 1), layer_param(DQPSK, 1, 1, 2));
    wait_serial(base + 16);
    set_override(1'b1, layer_param(6, 0, 0, 1), layer_param(QAM64, 1, 1, 2));
    wait_traffic();
    wait_drained();
    check_counters();
  endtask

  // LONG RUN, EVERY DELAY LINE WRAPS
  task automatic run_long();
    watchdog_us = 3000.0;
    start_design();
    write_config(3, 1'b1, 1'b1, 1'b1, layer_param(QAM64, 2, 1, 1), layer_param(QAM16, 1, 1, 2));
    ready_mode_a = 1;
    ready_mode_b = 3;
    ready_percent = 95;
    send_symbols(100);
    wait_drained();
    check_counters();
  endtask

  // REGISTERS
  task automatic run_registers();
    logic [7:0] unmapped[10];
    bit in_symbol;
    watchdog_us = 1500.0;
    start_design();

    // Reset values
    register_expect(REG_ID, 16'hFFFF, 16'hDE10, "reset value");
    register_expect(REG_CONTROL, 16'hFFFF, 16'h0007, "reset value");
    register_expect(REG_OVERRIDE_A, 16'hFFFF, 16'h0401, "reset value");
    register_expect(REG_OVERRIDE_B, 16'hFFFF, 16'h0D02, "reset value");
    register_expect(REG_OVERRIDE_FLAGS, 16'hFFFF, 16'h0001, "reset value");
    register_expect(REG_TMCC_STATUS, 16'hFFFF, 16'h0000, "reset value");
    register_expect(REG_TMCC_A, 16'hFFFF, 16'h0000, "reset value");
    register_expect(REG_TMCC_B, 16'hFFFF, 16'h0000, "reset value");
    register_expect(REG_TMCC_FLAGS, 16'hFFFF, 16'h0000, "reset value");
    register_expect(REG_STATUS, 16'hFFFF, 16'h0001, "link up, idle");
    register_expect(REG_SYMBOLS, 16'hFFFF, 16'h0000, "reset value");
    register_expect(REG_ERRORS, 16'hFFFF, 16'h0000, "reset value");

    // Read and write
    write_and_expect(REG_OVERRIDE_A, 16'hFFFF, 16'hFFFF, 16'h1FFF);
    write_and_expect(REG_OVERRIDE_A, 16'h0AAA, 16'hFFFF, 16'h0AAA);
    write_and_expect(REG_OVERRIDE_A, 16'h1555, 16'hFFFF, 16'h1555);
    write_and_expect(REG_OVERRIDE_B, 16'h1555, 16'hFFFF, 16'h1555);
    write_and_expect(REG_OVERRIDE_B, 16'h0AAA, 16'hFFFF, 16'h0AAA);
    write_and_expect(REG_OVERRIDE_B, 16'h0000, 16'hFFFF, 16'h0000);
    write_and_expect(REG_OVERRIDE_FLAGS, 16'h0000, 16'hFFFF, 16'h0000);
    write_and_expect(REG_OVERRIDE_FLAGS, 16'hFFFF, 16'hFFFF, 16'h0001);
    write_and_expect(REG_CONTROL, 16'h0002, 16'hFFFF, 16'h0002);
    write_and_expect(REG_CONTROL, 16'hFFFC, 16'hFFFF, 16'h000E);
    write_and_expect(REG_CONTROL, 16'h0001, 16'hFFFF, 16'h0001);
    write_and_expect(REG_CONTROL, 16'h0008, 16'hFFFF, 16'h0009);
    write_and_expect(REG_CONTROL, 16'h0007, 16'hFFFF, 16'h0007);
    write_and_expect(REG_ERRORS, 16'hFFFF, 16'hFFFF, 16'h0000);

    // Read-only registers ignore writes
    write_and_expect(REG_ID, 16'h0000, 16'hFFFF, 16'hDE10);
    write_and_expect(REG_TMCC_STATUS, 16'hFFFF, 16'hFFFF, 16'h0000);
    write_and_expect(REG_TMCC_A, 16'hFFFF, 16'hFFFF, 16'h0000);
    write_and_expect(REG_TMCC_B, 16'hFFFF, 16'hFFFF, 16'h0000);
    write_and_expect(REG_TMCC_FLAGS, 16'hFFFF, 16'hFFFF, 16'h0000);
    write_and_expect(REG_STATUS, 16'hFFFE, 16'hFFFF, 16'h0001);
    write_and_expect(REG_SYMBOLS, 16'hFFFF, 16'hFFFF, 16'h0000);

    // Unmapped addresses read 0 and change nothing
    unmapped = '{8'h05, 8'h06, 8'h07, 8'h0F, 8'h10, 8'h21, 8'h4E, 8'h81, 8'hC1, 8'hFF};
    foreach (unmapped[n]) begin
      write_and_expect(unmapped[n], 16'hFFFF, 16'hFFFF, 16'h0000);
    end
    register_expect(REG_CONTROL, 16'hFFFF, 16'h0007, "after unmapped writes");
    register_expect(REG_OVERRIDE_A, 16'hFFFF, 16'h1555, "after unmapped writes");
    register_expect(REG_OVERRIDE_B, 16'hFFFF, 16'h0000, "after unmapped writes");
    register_expect(REG_OVERRIDE_FLAGS, 16'hFFFF, 16'h0001, "after unmapped writes");
    register_expect(REG_ID, 16'hFFFF, 16'hDE10, "after unmapped writes");

    // The bench's copy follows the writes above
    cfg_mode = 3;
    cfg_three = 1'b1;
    cfg_override = 1'b0;
    cfg_partial = 1'b1;
    cfg_a = 13'h1555;
    cfg_b = 13'h0000;
    eq.configure(cfg_mode, cfg_three, cfg_override, written_set());

    // Tag gaps count in ERRORS. The decoder locks first, so that the first gap also drops lock and sets bit 8.
    write_config(1, 1'b0, 1'b1, 1'b0, layer_param(QPSK, 0, 0, 1), layer_param(QPSK, 0, 0, 0));
    lock_decoder();
    wait_drained();
    wait_lock_report();
    register_expect(REG_TMCC_STATUS, 16'h0001, 16'h0001, "locked on a sync word");
    register_expect(REG_ERRORS, 16'hFFFF, 16'h0000, "locked, no loss yet");
    fault_kind[symbol_serial + 2] = FAULT_TAG_GAP;
    fault_kind[symbol_serial + 5] = FAULT_TAG_GAP;
    start_traffic(8);
    while (symbols_to_send > 0) begin
      register_expect(REG_STATUS, 16'hFFF9, 16'h0001, "link up in traffic");
      repeat (20) begin
        @(posedge reg_clk);
      end
    end
    wait_drained();
    check_counters();
    register_expect(REG_ERRORS, 16'hFFFF, 16'h0102, "lock lost by the first of two tag gaps");

    // Bit 8 holds over reads, a reg reset, writes to other registers, a new lock and more traffic
    register_expect(REG_ERRORS, 16'hFFFF, 16'h0102, "held over reads");
    wait_register_idle();
    @(posedge reg_clk);
    #(DRIVE_DELAY_NS);
    reg_rst_n = 1'b0;
    repeat (rng.range(3, 5)) begin
      @(posedge reg_clk);
    end
    #(0.3 + rng.fraction() * (REG_PERIOD_NS - 1.0));
    reg_rst_n = 1'b1;
    ctl_write = 1'b0;
    ctl_addr = REG_ERRORS;
    ctl_req = 1'b1;
    expect_started_read(REG_ERRORS, 16'h0102, "read from the reg reset release on");

    write_config(cfg_mode, cfg_three, cfg_override, cfg_partial, cfg_a, cfg_b);
    foreach (unmapped[n]) begin
      register_write(unmapped[n], 16'hFFFF);
    end
    register_write(REG_ID, 16'hFFFF);
    register_write(REG_TMCC_STATUS, 16'hFFFF);
    register_write(REG_TMCC_A, 16'hFFFF);
    register_write(REG_TMCC_B, 16'hFFFF);
    register_write(REG_TMCC_FLAGS, 16'hFFFF);
    register_write(REG_STATUS, 16'hFFFF);
    register_write(REG_SYMBOLS, 16'hFFFF);
    register_expect(REG_ERRORS, 16'hFFFF, 16'h0102, "held over writes to other registers");

    lock_decoder();
    wait_drained();
    wait_lock_report();
    register_expect(REG_TMCC_STATUS, 16'h0001, 16'h0001, "locked again");
    register_expect(REG_ERRORS, 16'hFFFF, 16'h0102, "held with lock regained");
    send_symbols(3);
    wait_drained();
    register_expect(REG_ERRORS, 16'hFFFF, 16'h0102, "held over traffic");
    check_counters();

    // A write clears the tag gaps and bit 8 together, and the next gap counts and drops lock again
    register_write(REG_ERRORS, 16'h1234);
    errors_written();
    register_expect(REG_ERRORS, 16'hFFFF, 16'h0000, "cleared by a write");
    fault_kind[symbol_serial + 1] = FAULT_TAG_GAP;
    send_symbols(3);
    wait_drained();
    check_counters();
    register_expect(REG_ERRORS, 16'hFFFF, 16'h0101, "lock lost by a tag gap after the clear");

    // CONTROL written in the middle of a symbol applies from the next symbol
    start_traffic(8);
    for (int change = 0; change < 2; change++) begin
      wait_serial(symbol_serial + 2);
      while (!(driver_in_symbol && driver_position >= 16 && driver_position < 32)) begin
        @(posedge eq_clk);
      end
      write_control(change == 0 ? 2 : 1, 1'b0, 1'b1, in_symbol);
      if (!in_symbol) begin
        fail("the CONTROL write was not acknowledged inside the symbol it started in");
      end
    end
    wait_traffic();
    wait_drained();
    check_counters();
    register_expect(REG_STATUS, 16'hFFFF, 16'h0001, "link up, idle");

    check_errors_meetings();
    check_counters();
  endtask

  // ERRORS MEETINGS
  // A trigger is accepted 2 to 6 ns before a core_clk edge in every trial. Its effect then reaches the
  // registers on the same edge counted from there each time, so that one offset holds for all trials. A trigger
  // 8.5 ns or more before a core_clk edge was seen to cross one edge earlier.
  localparam int TRIAL_LOSS = 0;                  // order error after the decoder has locked
  localparam int TRIAL_GAP = 1;                   // last carrier of a symbol that follows a tag gap

  function automatic bit plan_trigger(int offset);
    realtime candidate;
    realtime core_edge;
    realtime access;
    realtime taken;
    for (int n = 2; n < 1000; n++) begin
      candidate = eq_rise_ns + n * EQ_PERIOD_NS;
      core_edge = core_rise_ns + $ceil((candidate - core_rise_ns) / core_period_ns) * core_period_ns;
      if (core_edge - candidate >= 2.0 && core_edge - candidate <= 6.0) begin
        access = core_edge + offset * core_period_ns;
        taken = reg_rise_ns + $ceil((access - 3.0 * core_period_ns + 0.5 - reg_rise_ns) / REG_PERIOD_NS) *
                REG_PERIOD_NS;
        if (taken < access - 2.0 * core_period_ns - 0.5 && taken - REG_PERIOD_NS > $realtime + 1.0) begin
          trigger_at_ns = candidate;
          request_at_ns = taken - REG_PERIOD_NS + DRIVE_DELAY_NS;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // The carrier waits with valid low until it is planned, and then until the cycle that ends on its edge
  task automatic hold_trigger();
    idle_carrier_lines();
    trigger_waiting = 1'b1;
    while (!trigger_planned || eq_rise_ns + EQ_PERIOD_NS < trigger_at_ns - 1.0) begin
      @(posedge eq_clk);
      #(DRIVE_DELAY_NS);
    end
    trigger_waiting = 1'b0;
  endtask

  // One trial. ERRORS is cleared, the trigger is sent, and one access is performed 'offset' core_clk edges after
  // the first core_clk edge that follows the trigger. A tag-gap trial waits for the previous symbol's output, so
  // that core is idle when the trigger arrives.
  task automatic planned_trial(int kind, int offset, bit write, logic [7:0] address, logic [15:0] data,
                               output logic [15:0] read_data);
    register_request request;
    register_write(REG_ERRORS, 16'h0000);
    errors_written();
    trigger_planned = 1'b0;
    if (kind == TRIAL_LOSS) begin
      queue_tail(0, written_set(), 17);
      fault_kind[symbol_serial + 17] = FAULT_WRONG_TAG;
      fault_position[symbol_serial + 17] = 30;
      trigger_serial = symbol_serial + 17;
      trigger_position = 30;
      start_traffic(18);
    end else begin
      fault_kind[symbol_serial + 1] = FAULT_TAG_GAP;
      trigger_serial = symbol_serial + 1;
      trigger_position = deint_tb_pkg::carriers_per_segment(cfg_mode) * (cfg_three ? 3 : 1) - 1;
      start_traffic(2);
    end
    wait (trigger_waiting);
    wait_drained();
    if (!plan_trigger(offset)) begin
      fail($sformatf("no eq_clk edge found for an access %0d core_clk edges after the trigger", offset));
      request_at_ns = $realtime;
    end
    trigger_planned = 1'b1;
    if (request_at_ns > $realtime) begin
      #(request_at_ns - $realtime);
    end
    ctl_write = write;
    ctl_addr = address;
    ctl_wdata = data;
    ctl_req = 1'b1;
    request = new(write, address, data);
    complete_started(request);
    read_data = request.read_data;
    if (trigger_taken_ns < trigger_at_ns - 0.1 || trigger_taken_ns > trigger_at_ns + 0.1 ||
        access_edge - trigger_edge != offset) begin
      fail($sformatf("access performed %0d core_clk edges after the trigger, planned %0d",
                     access_edge - trigger_edge, offset));
    end
    trigger_serial = -1;
    wait_traffic();
    wait_drained();
  endtask

  // First offset, from 1 to 32, at which a read sees the trigger's effect: the lock flag low in TMCC_STATUS, or
  // the tag gap counted in ERRORS. The search halves the range, taking an effect once seen to stay seen.
  task automatic find_first_offset(int kind, output int first);
    logic [15:0] data;
    int low;
    int high;
    int middle;
    low = 0;
    high = 33;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      if (kind == TRIAL_LOSS) begin
        planned_trial(kind, middle, 1'b0, REG_TMCC_STATUS, 16'h0000, data);
      end else begin
        planned_trial(kind, middle, 1'b0, REG_ERRORS, 16'h0000, data);
      end
      if (kind == TRIAL_LOSS ? !data[0] : data[7:0] != 8'h00) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    first = high;
    if (high == 33) begin
      fail($sformatf("no read up to 32 core_clk edges after the trigger saw its effect (%s)",
                     kind == TRIAL_LOSS ? "lock loss" : "tag gap"));
    end
  endtask

  // A write meets a lock loss as it meets a tag gap. Both are compared at the same distance from the first read
  // that shows them in ERRORS, which for bit 8 is one edge after the first read of the low lock flag.
  task automatic check_errors_meetings();
    int loss_first;
    int gap_first;
    logic [15:0] data;
    bit loss_kept[3];
    bit gap_kept[2];
    logic [15:0] write_data[3];
    write_data = '{16'h0000, 16'h00FF, 16'hFFFF};

    // No override and no valid set, so that symbols are not passed and core stays idle
    write_config(1, 1'b0, 1'b0, 1'b0, layer_param(QPSK, 0, 0, 1), layer_param(QPSK, 0, 0, 0));
    find_first_offset(TRIAL_LOSS, loss_first);
    $display("%t TMCC_STATUS first reads unlocked %0d core_clk edges after the order error", $realtime,
             loss_first);

    // Bit 8 in the cycle after the fall
    planned_trial(TRIAL_LOSS, loss_first, 1'b0, REG_ERRORS, 16'h0000, data);
    if (data !== 16'h0000) begin
      fail($sformatf("ERRORS reads %04h on the first edge that reads TMCC_STATUS unlocked, expected 0000", data));
    end
    planned_trial(TRIAL_LOSS, loss_first + 1, 1'b0, REG_ERRORS, 16'h0000, data);
    if (data !== 16'h0100) begin
      fail($sformatf("ERRORS reads %04h one edge after TMCC_STATUS first reads unlocked, expected 0100", data));
    end

    // Writes two edges before, one edge before and on the first read of bit 8
    for (int n = 0; n < 3; n++) begin
      planned_trial(TRIAL_LOSS, loss_first - 1 + n, 1'b1, REG_ERRORS, write_data[n], data);
      register_read(REG_ERRORS, data);
      loss_kept[n] = data[8];
      if (data[7:0] !== 8'h00 || data[15:9] !== '0) begin
        fail($sformatf("ERRORS reads %04h after a write that met a lock loss", data));
      end
    end
    lock_lost = loss_kept[2];

    // Tag gaps with the override on. The first symbol passed shows a gap of its own and clears every bank, so
    // that each trial starts with a symbol that is not checked.
    write_config(1, 1'b0, 1'b1, 1'b0, layer_param(QPSK, 0, 0, 1), layer_param(QPSK, 0, 0, 0));
    send_symbols(1);
    wait_drained();
    find_first_offset(TRIAL_GAP, gap_first);
    $display("%t ERRORS first counts the tag gap %0d core_clk edges after the last carrier", $realtime, gap_first);
    for (int n = 0; n < 2; n++) begin
      planned_trial(TRIAL_GAP, gap_first - 2 + n, 1'b1, REG_ERRORS, write_data[n + 1], data);
      register_read(REG_ERRORS, data);
      gap_kept[n] = data[7:0] == 8'h01;
      if (data[15:1] !== '0) begin
        fail($sformatf("ERRORS reads %04h after a write that met a tag gap", data));
      end
    end
    core.errors = gap_kept[1];
    $display("%t kept by writes two edges before, one before and on the first read: tag gap %0d%0d, lock loss %0d%0d%0d",
             $realtime, gap_kept[0], gap_kept[1], loss_kept[0], loss_kept[1], loss_kept[2]);

    // The documented meeting of a tag gap, and bit 8 alike
    if (!gap_kept[0] && !gap_kept[1]) begin
      fail("no write met a tag-gap increment and left ERRORS at 1");
    end
    if (loss_kept[0] !== gap_kept[0] || loss_kept[1] !== gap_kept[1]) begin
      fail($sformatf("writes kept a lock loss %0d%0d where they kept a tag gap %0d%0d", loss_kept[0], loss_kept[1],
                     gap_kept[0], gap_kept[1]));
    end
    if (loss_kept[2]) begin
      fail("a write on the first edge that reads bit 8 left it set");
    end
  endtask

  // WATCHDOG

  initial begin
    #(1000.0);
    forever begin
      #(1000.0);
      if ($realtime > watchdog_us * 1000.0) begin
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
        finish_bench();
      end
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    eq = new();
    core = new();
    codec = new();
    $display("run %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period_ns);
    case (test_name)
      "workload": ;
      "one_layer": ;
      "modes": ;
      "hold_a": ;
      "idle_gap": ;
      "reset_core": ;
      "reset_eq": ;
      "reset_reg": ;
      "tmcc": ;
      "params": ;
      "registers": ;
      "long": ;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_bench();
      end
    endcase
  end

  // One process a run keeps each run's code apart
  initial begin
    #(0.5);
    if (test_name == "workload") begin
      run_workload();
      finish_bench();
    end
  end

  initial begin
    #(0.5);
    if (test_name == "one_layer") begin
      run_one_layer();
      finish_bench();
    end
  end

  initial begin
    #(0.5);
    if (test_name == "modes") begin
      run_modes();
      finish_bench();
    end
  end

  initial begin
    #(0.5);
    if (test_name == "hold_a") begin
      run_hold_a();
      finish_bench();
    end
  end

  initial begin
    #(0.5);
    if (test_name == "idle_gap") begin
      run_idle_gap();
      finish_bench();
    end
  end

  initial begin
    #(0.5);
    if (test_name == "reset_core") begin
      run_reset_core();
      finish_bench();
    end
  end

  initial begin
    #(0.5);
    if (test_name == "reset_eq") begin
      run_reset_eq();
      finish_bench();
    end
  end

  initial begin
    #(0.5);
    if (test_name == "reset_reg") begin
      run_reset_reg();
      finish_bench();
    end
  end

  initial begin
    #(0.5);
    if (test_name == "tmcc") begin
      run_tmcc();
      finish_bench();
    end
  end

  initial begin
    #(0.5);
    if (test_name == "params") begin
      run_params();
      finish_bench();
    end
  end

  initial begin
    #(0.5);
    if (test_name == "registers") begin
      run_registers();
      finish_bench();
    end
  end

  initial begin
    #(0.5);
    if (test_name == "long") begin
      run_long();
      finish_bench();
    end
  end

endmodule
