`timescale 1ns/1ps
module symbol_start_tb;

  // REGISTER MAP
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_OVERRIDE_A = 8'h02;
  localparam logic [7:0] REG_OVERRIDE_B = 8'h03;
  localparam logic [7:0] REG_OVERRIDE_FLAGS = 8'h04;
  localparam logic [7:0] REG_TMCC_STATUS = 8'h08;

  // Timing
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real EQ_PERIOD_NS = 15.38;
  localparam real REG_PERIOD_NS = 50.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int EQ_RESET_CYCLES = 4;

  // Wait limits
  localparam int CARRIER_WAIT_CYCLES = 8000;      // eq_clk cycles for one carrier, more than a bank clear
  localparam int HANDSHAKE_LIMIT_CYCLES = 40;     // reg_clk cycles for one handshake phase
  localparam int OUTPUT_WAIT_CYCLES = 30000;      // core_clk cycles for the expected symbols to leave
  localparam int STALL_WAIT_CYCLES = 2000;        // eq_clk cycles for the input to stall
  localparam int LOCK_WAIT_READS = 40;

  // Faults on a symbol's last carrier
  localparam int FAULT_NONE = 0;
  localparam int FAULT_SEGMENT = 1;
  localparam int FAULT_INDEX = 2;
  localparam int FAULT_TAG = 3;

  localparam int STRAY_INDEX = 6700;
  localparam int HISTORY = 256;                   // core_clk edges of tmcc_param kept for the read check
  localparam int PRINTED_FAILURES = 5;            // lines printed for each check

  // CLOCKS
  real core_period_ns = 11.428;
  logic core_clk = 1'b0;
  logic eq_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;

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

  initial begin
    #5.9;
    forever begin
      #20.0;
      scan_clk = ~scan_clk;
    end
  end

  // DEVICE UNDER TEST
  logic core_rst_n = 1'b0;
  logic eq_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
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
  logic layer_a_ready = 1'b1;
  logic [23:0] layer_a_soft;
  logic layer_a_start;
  logic layer_b_valid;
  logic layer_b_ready = 1'b1;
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
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(12'd0),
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
  string test_name;
  int failures = 0;
  int failures_by_check[string];
  real watchdog_ns = 2000000.0;

  // A Verilator run stops at the first $error, so the verdict is printed before it
  task automatic fail(string message);
    $display("%0.1f ns: FAIL %s", $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  // A failed check is printed and counted, and the run goes on so that later checks are seen too
  function automatic void check_failed(string check, string message);
    failures++;
    if (!failures_by_check.exists(check)) begin
      failures_by_check[check] = 0;
    end
    failures_by_check[check]++;
    if (failures_by_check[check] <= PRINTED_FAILURES) begin
      $display("%0.1f ns: FAIL %s: %s", $realtime, check, message);
    end
  endfunction

  task automatic finish_run();
    if (failures > 0) begin
      foreach (failures_by_check[check]) begin
        $display("%s failed %0d times", check, failures_by_check[check]);
      end
      $display("BENCH FAIL");
      $error("%0d failed checks", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    #1000.0;
    while ($realtime < watchdog_ns) begin
      #1000.0;
    end
    fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
  end

  // EDGE COUNT AND SIDEBAND HISTORY
  longint core_edges = 0;
  logic [31:0] param_history [HISTORY];

  // CONFIGURATION AS WRITTEN
  // Each write to CONTROL or OVERRIDE_* sends the whole configuration, so every one is kept with the times of
  // its request and acknowledge.
  typedef struct {
    int mode;
    bit three;
    bit override_on;
    bit partial;
    logic [12:0] set_a;
    logic [12:0] set_b;
    realtime request_ns;
    realtime ack_ns;
  } config_t;

  config_t written;
  config_t configs[$];

  function automatic void reset_written();
    written.mode = 3;
    written.three = 1'b1;
    written.override_on = 1'b0;
    written.partial = 1'b1;
    written.set_a = 13'h0401;
    written.set_b = 13'h0D02;
    written.request_ns = 0.0;
    written.ack_ns = 0.0;
    configs.delete();
    configs.push_back(written);
  endfunction

  // A symbol takes the configuration in force when its first carrier is accepted. One that starts between a
  // write's request and its acknowledge may take the one before the write as well.
  function automatic void config_at(realtime accepted_ns, output config_t first, output config_t second,
                                    output bit either);
    int latest;
    latest = 0;
    foreach (configs[n]) begin
      if (configs[n].request_ns < accepted_ns) begin
        latest = n;
      end
    end
    first = configs[latest];
    second = configs[latest];
    either = 1'b0;
    if (latest > 0 && configs[latest].ack_ns >= accepted_ns) begin
      second = configs[latest - 1];
      either = 1'b1;
    end
  endfunction

  // ARRANGEMENT AND SIDEBAND
  function automatic int arrangement_of(config_t c);
    if (!c.three) begin
      return (c.set_a[3:0] >= 4'd1) ? 0 : 3;
    end
    if (c.partial && c.set_a[3:0] == 4'd1 && c.set_b[3:0] == 4'd2) begin
      return 1;
    end
    if (c.set_a[3:0] == 4'd3 && (c.set_b[3:0] == 4'd0 || c.set_b[3:0] == 4'd15)) begin
      return 2;
    end
    return 3;
  endfunction

  // Modulation and code rate are taken as effective at once: every change in these runs comes with a new
  // interleave code, mode or reception, which empties the modulation queues.
  function automatic logic [31:0] param_of(config_t c);
    int arrangement;
    bit a_unsupported;
    bit b_unsupported;
    arrangement = arrangement_of(c);
    a_unsupported = (arrangement == 2) ? (c.set_a[6:4] > 3'd2) : (c.set_a[6:4] > 3'd3);
    b_unsupported = (arrangement == 1) && (c.set_b[6:4] > 3'd2);
    return {b_unsupported, a_unsupported, 1'b0, c.partial, c.set_b[3:0], c.set_b[6:4], c.set_b[9:7],
            c.set_b[12:10], c.set_a[3:0], c.set_a[6:4], c.set_a[9:7], c.set_a[12:10], 2'(c.mode)};
  endfunction

  // EXPECTED SIDEBAND
  typedef struct {
    int tag;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] mask;
  } expected_t;

  expected_t expected[$];
  bit param_checks = 1'b1;
  int symbols_out = 0;
  int symbols_expected = 0;

  function automatic void expect_param(int tag, logic [31:0] first, logic [31:0] second, logic [31:0] mask);
    expected_t entry;
    entry.tag = tag;
    entry.first = first;
    entry.second = second;
    entry.mask = mask;
    expected.push_back(entry);
    symbols_expected++;
  endfunction

  always @(posedge core_clk) begin
    core_edges++;
    param_history[int'(core_edges % HISTORY)] = tmcc_param;
    if (tmcc_valid === 1'b1) begin
      symbols_out++;
      if (param_checks) begin
        if (expected.size() == 0) begin
          check_failed("symbol output", $sformatf("tmcc_valid with tmcc_param %08h, but no symbol is expected",
                                                  tmcc_param));
        end else begin
          expected_t entry;
          entry = expected.pop_front();
          if ((tmcc_param & entry.mask) !== (entry.first & entry.mask) &&
              (tmcc_param & entry.mask) !== (entry.second & entry.mask)) begin
            if (entry.mask == 32'h2000_0000) begin
              check_failed("held flag", $sformatf(
                  "tmcc_param %08h, held [29] = %0d, expected %0d for the next symbol due (tag %0d)", tmcc_param,
                  tmcc_param[29], entry.first[29], entry.tag));
            end else if (entry.first != entry.second) begin
              check_failed("symbol parameters", $sformatf(
                  "tmcc_param %08h, expected %08h or %08h for the next symbol due (tag %0d)", tmcc_param,
                  entry.first, entry.second, entry.tag));
            end else begin
              check_failed("symbol parameters", $sformatf(
                  "tmcc_param %08h, expected %08h for the next symbol due (tag %0d)", tmcc_param, entry.first,
                  entry.tag));
            end
          end
        end
      end
    end
  end

  task automatic wait_outputs(int count, string what);
    int waited;
    waited = 0;
    while (symbols_out < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > OUTPUT_WAIT_CYCLES) begin
        check_failed("symbol output", $sformatf("%0d symbols left by %s, expected %0d within %0d core_clk cycles",
                                                symbols_out, what, count, OUTPUT_WAIT_CYCLES));
        return;
      end
    end
  endtask

  // Every output of the symbols seen so far has been taken
  task automatic wait_quiet(string what);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 200) begin
      @(posedge core_clk);
      quiet = (layer_a_valid === 1'b1 || layer_b_valid === 1'b1) ? 0 : quiet + 1;
      waited++;
      if (waited > OUTPUT_WAIT_CYCLES) begin
        fail($sformatf("the outputs did not drain within %0d core_clk cycles (%s)", OUTPUT_WAIT_CYCLES, what));
      end
    end
  endtask

  // REGISTER PORT
  // Inputs change shortly after a reg_clk edge, and ctl_ack and ctl_rdata are sampled at the edge
  task automatic wait_acknowledge(logic level, string what);
    int waited;
    waited = 0;
    while (ctl_ack !== level) begin
      @(posedge reg_clk);
      waited++;
      if (waited > HANDSHAKE_LIMIT_CYCLES) begin
        fail($sformatf("ctl_ack did not become %0d within %0d reg_clk cycles (%s)", level, HANDSHAKE_LIMIT_CYCLES,
                       what));
      end
    end
  endtask

  // The request waits three reg_clk cycles after ctl_ack falls, so that the front end has seen core's
  // acknowledge low and takes it on the next edge. Core then performs the access on the third core_clk edge
  // after that one (interface specification, Transfer rules).
  task automatic register_access(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] read_data,
                                 output longint access_edge, output realtime request_ns, output realtime ack_ns);
    string what;
    what = $sformatf("%s of address %02h", write ? "write" : "read", address);

    @(posedge reg_clk);
    wait_acknowledge(1'b0, what);
    repeat (3) begin
      @(posedge reg_clk);
    end

    // Request
    #(DRIVE_DELAY_NS);
    ctl_write = write;
    ctl_addr = address;
    ctl_wdata = data;
    ctl_req = 1'b1;
    request_ns = $realtime;

    // Taken on this edge
    @(posedge reg_clk);
    access_edge = core_edges + 3;
    wait_acknowledge(1'b1, what);
    read_data = ctl_rdata;
    ack_ns = $realtime;

    // Request dropped
    #(DRIVE_DELAY_NS);
    ctl_req = 1'b0;
    ctl_write = 1'b0;
    ctl_addr = '0;
    ctl_wdata = '0;
    @(posedge reg_clk);
    wait_acknowledge(1'b0, what);
  endtask

  task automatic register_write(logic [7:0] address, logic [15:0] data);
    logic [15:0] unused;
    longint edge_number;
    realtime request_ns;
    realtime ack_ns;
    register_access(1'b1, address, data, unused, edge_number, request_ns, ack_ns);
    case (address)
      REG_CONTROL: begin
        if (data[1:0] != 2'd0) begin
          written.mode = int'(data[1:0]);
        end
        written.three = data[2];
        written.override_on = data[3];
      end
      REG_OVERRIDE_A: written.set_a = data[12:0];
      REG_OVERRIDE_B: written.set_b = data[12:0];
      REG_OVERRIDE_FLAGS: written.partial = data[0];
      default: ;
    endcase
    written.request_ns = request_ns;
    written.ack_ns = ack_ns;
    configs.push_back(written);
  endtask

  task automatic register_read(logic [7:0] address, output logic [15:0] data, output longint access_edge);
    realtime request_ns;
    realtime ack_ns;
    register_access(1'b0, address, 16'h0000, data, access_edge, request_ns, ack_ns);
  endtask

  // Override sets first, then CONTROL
  task automatic write_override(logic [15:0] control, logic [15:0] set_a, logic [15:0] set_b, logic [15:0] flags);
    register_write(REG_OVERRIDE_A, set_a);
    register_write(REG_OVERRIDE_B, set_b);
    register_write(REG_OVERRIDE_FLAGS, flags);
    register_write(REG_CONTROL, control);
  endtask

  // RESETS
  // Edges between clock edges
  task automatic power_on_reset();
    repeat (4) begin
      @(posedge reg_clk);
    end
    #(3.7);
    eq_rst_n = 1'b1;
    #(11.9);
    core_rst_n = 1'b1;
    #(23.3);
    reg_rst_n = 1'b1;
  endtask

  task automatic core_reset();
    @(posedge core_clk);
    #(3.1);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) begin
      @(posedge core_clk);
    end
    #(4.2);
    core_rst_n = 1'b1;
  endtask

  task automatic eq_reset();
    @(posedge eq_clk);
    #(2.3);
    eq_rst_n = 1'b0;
    repeat (EQ_RESET_CYCLES) begin
      @(posedge eq_clk);
    end
    #(DRIVE_DELAY_NS);
    eq_rst_n = 1'b1;
  endtask

  task automatic set_layer_a_ready(logic level);
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    layer_a_ready = level;
  endtask

  // CARRIER DRIVER
  deint_model_pkg::tmcc_codec codec;
  bit frame_bits[$];                              // TMCC bit of each coming symbol, B0 first
  bit tmcc_sign = 1'b0;
  bit carrier_closes = 1'b0;                      // the carrier on the lines ends a well-formed symbol
  bit gap_checks = 1'b0;
  bit gap_pending = 1'b0;
  logic [7:0] gap_tag;
  int stall_cycles = 0;
  logic [7:0] next_tag = 8'd0;
  int driver_tag = -1;                            // symbol being presented
  int driver_accepted = 0;                        // its carriers accepted so far
  bit driver_busy = 1'b0;
  realtime accepted_ns;

  // Held flag of the TMCC run
  bit expect_held = 1'b0;
  bit set_applied = 1'b0;
  bit decoder_held = 1'b0;

  always @(posedge eq_clk) begin
    stall_cycles = (carrier_valid === 1'b1 && carrier_ready !== 1'b1) ? stall_cycles + 1 : 0;

    // No carrier in the cycle after a symbol's last one (interface specification, Resets)
    if (gap_pending) begin
      gap_pending = 1'b0;
      if (carrier_ready !== 1'b0) begin
        check_failed("ready gap", $sformatf(
            "carrier_ready is %b at the eq_clk edge after the last carrier of symbol tag %0d (carrier_valid %b), expected 0",
            carrier_ready, gap_tag, carrier_valid));
      end
    end
    if (gap_checks && carrier_valid === 1'b1 && carrier_ready === 1'b1 && carrier_closes) begin
      gap_pending = 1'b1;
      gap_tag = carrier_symbol;
    end
  end

  task automatic idle_lines();
    carrier_valid = 1'b0;
    carrier_closes = 1'b0;
    carrier_i = 10'($urandom);
    carrier_q = 10'($urandom);
    carrier_index = 13'($urandom);
    carrier_symbol = 8'($urandom);
    carrier_segment = 4'($urandom);
  endtask

  // Called just after an eq_clk edge. Returns just after the edge that accepts the carrier, with it still on the
  // lines, so that the next one follows in the next cycle.
  task automatic present(int index, int segment, logic [7:0] tag, logic [9:0] in_phase, bit closes);
    int waited;
    carrier_valid = 1'b1;
    carrier_i = in_phase;
    carrier_q = 10'($urandom);
    carrier_csi = 4'($urandom);
    carrier_index = 13'(index);
    carrier_symbol = tag;
    carrier_segment = 4'(segment);
    carrier_closes = closes;
    waited = 0;
    forever begin
      @(posedge eq_clk);
      if (carrier_ready === 1'b1) begin
        break;
      end
      waited++;
      if (waited >= CARRIER_WAIT_CYCLES) begin
        fail($sformatf("carrier_ready low for %0d eq_clk cycles (index %0d, segment %0d, tag %0d)", waited, index,
                       segment, tag));
      end
    end
    accepted_ns = $realtime;
    #(DRIVE_DELAY_NS);
  endtask

  task automatic pause(int cycles);
    idle_lines();
    repeat (cycles) begin
      @(posedge eq_clk);
    end
    #(DRIVE_DELAY_NS);
  endtask

  // TMCC carriers carry the symbol's bit as the change of sign of I against the previous symbol
  function automatic logic [9:0] carrier_value(int mode, int index);
    for (int j = 0; j < (1 << (mode - 1)); j++) begin
      if (index == 49 + 108 * j) begin
        return tmcc_sign ? 10'(-300) : 10'(300);
      end
    end
    return 10'($urandom);
  endfunction

  // One symbol in the configuration in force when its first carrier is accepted. A fault replaces the last
  // carrier, and the symbol is then expected to be abandoned.
  task automatic send_symbol(int fault = FAULT_NONE);
    logic [7:0] tag;
    config_t first_config;
    config_t second_config;
    bit either;
    bit held;
    bit passed;
    int mode;
    int per_segment;
    int segment_count;
    int segments[3];
    int index;
    int segment;
    logic [7:0] carrier_tag;
    bit last;

    driver_busy = 1'b1;
    tag = next_tag;
    next_tag++;
    if (frame_bits.size() > 0) begin
      tmcc_sign ^= frame_bits.pop_front();
    end
    driver_tag = int'(tag);
    driver_accepted = 0;

    // First carrier, with the reception written before it
    if (written.three) begin
      segments = '{1, 0, 2};
    end else begin
      segments = '{0, 0, 0};
    end
    present(0, segments[0], tag, 10'($urandom), 1'b0);
    driver_accepted = 1;
    held = decoder_held;
    passed = set_applied;
    config_at(accepted_ns, first_config, second_config, either);
    if (either && (first_config.mode != second_config.mode || first_config.three != second_config.three)) begin
      fail($sformatf("symbol tag %0d started during a write of the mode or reception, so its length is unknown",
                     tag));
    end

    // The rest
    mode = first_config.mode;
    per_segment = 108 << (mode - 1);
    segment_count = first_config.three ? 3 : 1;
    for (int s = 0; s < segment_count; s++) begin
      for (int k = (s == 0) ? 1 : 0; k < per_segment; k++) begin
        last = (s == segment_count - 1) && (k == per_segment - 1);
        index = k;
        segment = segments[s];
        carrier_tag = tag;
        if (last && fault == FAULT_SEGMENT) begin
          segment = (segment == 0) ? 1 : 0;
        end
        if (last && fault == FAULT_INDEX) begin
          index = k - 1;
        end
        if (last && fault == FAULT_TAG) begin
          carrier_tag = tag + 8'd9;
        end
        present(index, segment, carrier_tag, carrier_value(mode, k), last && fault == FAULT_NONE);
        driver_accepted++;
      end
    end

    if (fault == FAULT_NONE) begin
      if (expect_held) begin
        if (passed) begin
          expect_param(int'(tag), {2'b00, held, 29'd0}, {2'b00, held, 29'd0}, 32'h2000_0000);
        end
      end else if (arrangement_of(first_config) != 3 && first_config.override_on) begin
        expect_param(int'(tag), param_of(first_config), param_of(second_config), 32'hFFFF_FFFF);
      end
    end
    driver_busy = 1'b0;
  endtask

  // The lines are idle afterwards. A symbol sent next still follows in the next cycle.
  task automatic send_symbols(int count);
    repeat (count) begin
      send_symbol();
    end
    idle_lines();
  endtask

  task automatic wait_driver_tag(int tag);
    int waited;
    waited = 0;
    while (driver_tag != tag) begin
      @(posedge eq_clk);
      waited++;
      if (waited > 20 * CARRIER_WAIT_CYCLES) begin
        fail($sformatf("the carrier driver did not reach symbol tag %0d", tag));
      end
    end
  endtask

  task automatic wait_stall(string what);
    int waited;
    waited = 0;
    while (stall_cycles < 20) begin
      @(posedge eq_clk);
      waited++;
      if (waited > STALL_WAIT_CYCLES) begin
        fail($sformatf("the input did not stall within %0d eq_clk cycles (%s)", STALL_WAIT_CYCLES, what));
      end
    end
  endtask

  task automatic wait_driver();
    int waited;
    waited = 0;
    while (driver_busy) begin
      @(posedge eq_clk);
      waited++;
      if (waited > 20 * CARRIER_WAIT_CYCLES) begin
        fail("the carrier driver did not finish");
      end
    end
  endtask

  // TMCC FRAMES
  // Countdown 0 makes every clean frame apply its next set at once
  task automatic queue_frame(int frame, int count, deint_model_pkg::layer_set_m set);
    logic [203:0] bits;
    bits = codec.frame_bits(codec.info_bits(2'b00, 4'd0, 1'b0, codec.tmcc_set(set), codec.tmcc_set(set)),
                            frame % 2 == 1);
    for (int n = 0; n < count; n++) begin
      frame_bits.push_back(bits[n]);
    end
  endtask

  task automatic expect_status(logic [15:0] mask, logic [15:0] wanted, string check, string what);
    logic [15:0] value;
    longint edge_number;
    register_read(REG_TMCC_STATUS, value, edge_number);
    if ((value & mask) !== wanted) begin
      check_failed(check, $sformatf("TMCC_STATUS reads %04h %s, expected %04h under mask %04h", value, what,
                                    wanted, mask));
    end
  endtask

  task automatic wait_locked(string what);
    logic [15:0] value;
    longint edge_number;
    for (int n = 0; n < LOCK_WAIT_READS; n++) begin
      register_read(REG_TMCC_STATUS, value, edge_number);
      if (value[0] === 1'b1) begin
        return;
      end
    end
    fail($sformatf("TMCC_STATUS shows no lock %s (reads %04h)", what, value));
  endtask

  // TMCC_STATUS[8:7] against tmcc_param[31:30] in the core_clk cycle of the read, give or take one. Failed reads
  // are summed up at the next tmcc_valid, by their distance from it.
  string flags_check = "status flags";
  longint failed_reads[$];

  task automatic read_status_flags();
    logic [15:0] value;
    longint edge_number;
    logic [31:0] around[3];
    register_read(REG_TMCC_STATUS, value, edge_number);
    for (int n = 0; n < 3; n++) begin
      around[n] = param_history[int'((edge_number - 1 + n) % HISTORY)];
    end
    if ({value[8], value[7]} !== around[0][31:30] && {value[8], value[7]} !== around[1][31:30] &&
        {value[8], value[7]} !== around[2][31:30]) begin
      check_failed(flags_check, $sformatf(
          "TMCC_STATUS[8:7] reads %b at core_clk edge %0d, where tmcc_param is %08h, expected %b", {value[8], value[7]},
          edge_number, around[1], around[1][31:30]));
      failed_reads.push_back(edge_number);
    end
  endtask

  longint valid_edges[$];

  always @(posedge core_clk) begin
    if (tmcc_valid === 1'b1) begin
      valid_edges.push_back(core_edges);
    end
  end

  // One line for the failed reads before each tmcc_valid
  function automatic void summarize_failed_reads();
    int first;
    int valid;
    first = 0;
    while (first < failed_reads.size()) begin
      valid = 0;
      while (valid < valid_edges.size() && valid_edges[valid] <= failed_reads[first]) begin
        valid++;
      end
      if (valid == valid_edges.size()) begin
        $display("%0d failed reads of TMCC_STATUS after the last tmcc_valid", failed_reads.size() - first);
        return;
      end
      for (int last = first; last <= failed_reads.size(); last++) begin
        if (last == failed_reads.size() || failed_reads[last] >= valid_edges[valid]) begin
          $display("%0d failed reads of TMCC_STATUS from %0d to %0d core_clk cycles before the tmcc_valid at edge %0d",
                   last - first, valid_edges[valid] - failed_reads[first], valid_edges[valid] - failed_reads[last - 1],
                   valid_edges[valid]);
          first = last;
          break;
        end
      end
    end
  endfunction

  // RUNS
  // Back to back with carrier_valid high throughout, then with a pause after each last carrier
  task automatic run_ready_gap();
    write_override(16'h0009, 16'h0401, 16'h0000, 16'h0000);
    gap_checks = 1'b1;
    @(posedge eq_clk);
    #(DRIVE_DELAY_NS);
    send_symbols(3);
    repeat (2) begin
      send_symbol();
      pause(4);
    end
    wait_outputs(symbols_expected, "the end");
  endtask

  // Both buffers are owned by core while layer A is held, and the host changes the configuration while the next
  // symbol's first carrier waits
  task automatic change_at_start(logic [7:0] address, logic [15:0] data[$]);
    int waiting_tag;
    wait_quiet("before layer A is held");
    set_layer_a_ready(1'b0);
    @(posedge eq_clk);
    #(DRIVE_DELAY_NS);
    waiting_tag = int'(next_tag) + 2;
    fork
      send_symbols(4);
    join_none
    wait_driver_tag(waiting_tag);
    wait_stall($sformatf("symbol tag %0d with both buffers owned by core", waiting_tag));
    $display("%0.1f ns: input stalled with %0d of the carriers of symbol tag %0d accepted", $realtime,
             driver_accepted, waiting_tag);
    repeat (20) begin
      @(posedge eq_clk);
    end
    foreach (data[n]) begin
      register_write(8'(address + n), data[n]);
    end
    set_layer_a_ready(1'b1);
    wait_driver();
  endtask

  task automatic run_start_config();
    write_override(16'h0009, 16'h0401, 16'h0000, 16'h0000);

    // Override set
    change_at_start(REG_OVERRIDE_A, '{16'h0893, 16'h0000, 16'h0000});
    wait_outputs(symbols_expected, "the override set change");

    // Mode 2
    change_at_start(REG_CONTROL, '{16'h000A});
    wait_outputs(symbols_expected, "the mode change");
  endtask

  // CORE RESET AT A SYMBOL START
  // A symbol whose first carrier was accepted before the link went down is abandoned, which restarts the decoder
  // (interface specification, Resets; specification, TMCC decoding).
  task automatic lock_decoder();
    queue_frame(0, 17, {1'b0, 13'h0401, 13'h0000});
    send_symbols(17);
    wait_locked("after a sync word");
    wait_outputs(symbols_expected, "after the sync word");
    wait_quiet("after the sync word");
  endtask

  task automatic resume_after_reset(logic [7:0] waiting_tag, int accepted, string check);
    symbols_out = 0;
    symbols_expected = 0;
    expected.delete();
    write_override(16'h0009, 16'h0401, 16'h0000, 16'h0000);
    set_layer_a_ready(1'b1);

    // The rest of the waiting symbol, then a whole one
    @(posedge eq_clk);
    #(DRIVE_DELAY_NS);
    for (int k = accepted; k < 108; k++) begin
      present(k, 0, waiting_tag, 10'($urandom), 1'b0);
    end
    send_symbols(1);

    wait_outputs((accepted == 0) ? 2 : 1, "after the core reset");
    repeat (1000) begin
      @(posedge core_clk);
    end
    if (accepted > 0 && symbols_out != 1) begin
      check_failed(check, $sformatf(
          "%0d symbols left after the core reset, expected 1, because symbol tag %0d had carriers 0 to %0d accepted before it",
          symbols_out, waiting_tag, accepted - 1));
    end
    if (accepted == 0 && symbols_out != 2) begin
      check_failed(check, $sformatf(
          "%0d symbols left after the core reset, expected 2, because symbol tag %0d had no carrier accepted before it",
          symbols_out, waiting_tag));
    end
    if (accepted > 0) begin
      expect_status(16'h0003, 16'h0002, check,
                    $sformatf("after the core reset abandoned symbol tag %0d (locked 0, held 1)", waiting_tag));
    end
  endtask

  // Both buffers are owned by core, and the next symbol's first carriers are offered until one waits
  task automatic reset_with_buffers_owned(int offered);
    int accepted;
    int waited;
    logic [7:0] waiting_tag;
    lock_decoder();
    set_layer_a_ready(1'b0);
    @(posedge eq_clk);
    #(DRIVE_DELAY_NS);
    send_symbols(2);
    waiting_tag = next_tag;
    next_tag++;
    accepted = 0;
    while (accepted < offered) begin
      carrier_valid = 1'b1;
      carrier_i = 10'($urandom);
      carrier_index = 13'(accepted);
      carrier_symbol = waiting_tag;
      carrier_segment = 4'd0;
      waited = 0;
      do begin
        @(posedge eq_clk);
        waited++;
      end while (carrier_ready !== 1'b1 && waited < 40);
      #(DRIVE_DELAY_NS);
      if (waited >= 40) begin
        break;
      end
      accepted++;
    end
    if (accepted == offered) begin
      idle_lines();
    end
    repeat (20) begin
      @(posedge eq_clk);
    end
    $display("%0.1f ns: core reset with %0d of the carriers of symbol tag %0d accepted and both buffers owned by core",
             $realtime, accepted, waiting_tag);
    core_reset();
    resume_after_reset(waiting_tag, accepted, "reset with buffers owned");
  endtask

  // With the buffers free, core_rst_n falls 'lead' eq_clk edges before the one edge at which a lone first carrier
  // is offered. The trials step the lead across the cycles that eq needs to see the link go down.
  task automatic reset_before_first_carrier(int lead);
    int accepted;
    logic [7:0] waiting_tag;
    lock_decoder();
    waiting_tag = next_tag;
    next_tag++;
    @(posedge eq_clk);
    #(5.0);
    core_rst_n = 1'b0;
    repeat (lead - 1) begin
      @(posedge eq_clk);
    end
    #(DRIVE_DELAY_NS);
    carrier_valid = 1'b1;
    carrier_i = 10'($urandom);
    carrier_index = 13'd0;
    carrier_symbol = waiting_tag;
    carrier_segment = 4'd0;
    @(posedge eq_clk);
    accepted = (carrier_ready === 1'b1) ? 1 : 0;
    #(DRIVE_DELAY_NS);
    idle_lines();
    if (accepted > 0) begin
      $display("%0.1f ns: core reset %0d eq_clk edges before the first carrier of symbol tag %0d, which was accepted",
               $realtime, lead, waiting_tag);
    end else begin
      $display("%0.1f ns: core reset %0d eq_clk edges before the first carrier of symbol tag %0d, which was refused",
               $realtime, lead, waiting_tag);
    end
    repeat (CORE_RESET_CYCLES) begin
      @(posedge core_clk);
    end
    #(4.2);
    core_rst_n = 1'b1;
    resume_after_reset(waiting_tag, accepted, $sformatf("reset %0d edges before a first carrier", lead));
  endtask

  task automatic run_start_reset();
    param_checks = 1'b0;
    write_override(16'h0009, 16'h0401, 16'h0000, 16'h0000);
    @(posedge eq_clk);
    #(DRIVE_DELAY_NS);
    reset_with_buffers_owned(2);
    reset_with_buffers_owned(1);
    for (int lead = 1; lead <= 6; lead++) begin
      reset_before_first_carrier(lead);
    end
  endtask

  // Each order error comes just before the first carrier of the next symbol, which must carry held = 1. The stray
  // carrier follows a complete symbol, and the other faults replace a symbol's last carrier.
  task automatic run_held_flag();
    deint_model_pkg::layer_set_m set;
    int faults[4] = '{FAULT_NONE, FAULT_TAG, FAULT_SEGMENT, FAULT_INDEX};
    watchdog_ns = 5000000.0;
    set = {1'b0, 13'h0401, 13'h1FFF};
    expect_held = 1'b1;
    write_override(16'h0001, 16'h0401, 16'h0000, 16'h0000);
    @(posedge eq_clk);
    #(DRIVE_DELAY_NS);

    // Lock and a clean frame apply the set
    queue_frame(0, 204, set);
    send_symbols(204);
    set_applied = 1'b1;

    foreach (faults[n]) begin
      if (faults[n] == FAULT_NONE) begin
        send_symbol();
        present(STRAY_INDEX, 0, next_tag - 8'd1, 10'($urandom), 1'b0);
      end else begin
        send_symbol(faults[n]);
      end
      decoder_held = 1'b1;

      // The next symbol is B0 of a new frame, whose decode clears held again
      if (n < $size(faults) - 1) begin
        queue_frame(n + 1, 204, set);
        send_symbols(204);
        decoder_held = 1'b0;
      end else begin
        send_symbols(2);
      end
    end
    wait_outputs(symbols_expected, "the end");
  endtask

  // Layer B is absent (1FFF) in one-segment and in one-layer reception
  task automatic run_absent_layer();
    write_override(16'h0009, 16'h0401, 16'h1FFF, 16'h0000);
    @(posedge eq_clk);
    #(DRIVE_DELAY_NS);
    send_symbols(2);
    wait_outputs(symbols_expected, "one-segment reception");
    expect_status(16'h0180, 16'h0000, "absent layer", "after one-segment symbols with layer B 1FFF");

    write_override(16'h000D, 16'h0403, 16'h1FFF, 16'h0000);
    @(posedge eq_clk);
    #(DRIVE_DELAY_NS);
    send_symbols(2);
    wait_outputs(symbols_expected, "one-layer reception");
    expect_status(16'h0180, 16'h0000, "absent layer", "after one-layer symbols with layer B 1FFF");
  endtask

  // Layer A's interleave code alternates between 1 and 4 (unsupported) while TMCC_STATUS is read throughout
  task automatic run_status_flags();
    int target;
    realtime start_ns;
    write_override(16'h0009, 16'h0411, 16'h0000, 16'h0000);
    @(posedge eq_clk);
    #(DRIVE_DELAY_NS);
    send_symbols(2);
    wait_outputs(symbols_expected, "the first two symbols");

    for (int round = 0; round < 4; round++) begin
      register_write(REG_OVERRIDE_A, (round % 2 == 0) ? 16'h0441 : 16'h0411);
      target = symbols_expected + 2;
      @(posedge eq_clk);
      #(DRIVE_DELAY_NS);
      fork
        send_symbols(2);
      join_none
      start_ns = $realtime;
      while (driver_busy || symbols_out < target) begin
        read_status_flags();
        if ($realtime - start_ns > OUTPUT_WAIT_CYCLES * core_period_ns) begin
          fail($sformatf("the symbols of round %0d did not leave", round));
        end
      end
      repeat (4) begin
        read_status_flags();
      end
    end

    // An eq reset drops a symbol with code 4 in the middle of its clear
    register_write(REG_OVERRIDE_A, 16'h0441);
    @(posedge eq_clk);
    #(DRIVE_DELAY_NS);
    send_symbols(1);

    // The symbol may leave in part or not at all, so its sideband is no longer compared
    param_checks = 1'b0;
    #(2000.0);
    eq_reset();
    flags_check = "status flags after eq reset";
    start_ns = $realtime;
    while ($realtime - start_ns < 30000.0) begin
      read_status_flags();
    end
    summarize_failed_reads();
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    codec = new();
    reset_written();
    idle_lines();
    power_on_reset();

    case (test_name)
      "ready_gap": run_ready_gap();
      "start_config": run_start_config();
      "start_reset": run_start_reset();
      "held_flag": run_held_flag();
      "absent_layer": run_absent_layer();
      "status_flags": run_status_flags();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (param_checks && expected.size() > 0) begin
      check_failed("symbol output", $sformatf("%0d expected symbols did not leave, the first tag %0d",
                                              expected.size(), expected[0].tag));
    end
    finish_run();
  end

endmodule
