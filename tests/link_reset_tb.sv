// Configuration at the link's entry to RUN and after ctl_ack, and resets of one domain that cut a crossing.
`timescale 1ns/1ps
module link_reset_tb;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_OVERRIDE_A = 8'h02;
  localparam logic [7:0] REG_OVERRIDE_B = 8'h03;
  localparam logic [7:0] REG_OVERRIDE_FLAGS = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_SYMBOLS = 8'h0D;
  localparam logic [7:0] REG_ERRORS = 8'h0E;

  localparam logic [15:0] ID_VALUE = 16'hDE10;
  localparam logic [15:0] CONTROL_MODE1_OVERRIDE = 16'h0009;   // mode 1, one segment, override on
  localparam logic [15:0] OVERRIDE_A_VALUES [2] = '{16'h0411, 16'h0401};   // QPSK, 1/2, one segment, code 1 or 0

  // Timing
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real EQ_PERIOD_NS = 15.38;
  localparam real REG_PERIOD_NS = 50.0;
  localparam int HANDSHAKE_LIMIT_CYCLES = 40;     // reg_clk cycles for one handshake phase
  localparam int CARRIER_LIMIT_CYCLES = 2000;     // eq_clk cycles for one carrier
  localparam real WATCHDOG_NS = 12000000.0;

  // The link comes up after a drain and the 2,048-cycle clear, or at worst after the 4,096-cycle UP_WAIT
  // time-out and a second clear
  localparam real LINK_LIMIT_NS = 100000.0;

  // A written configuration must reach eq before ctl_ack of the write rises, on the third reg_clk edge after
  // the access (interface specification, Meeting requests and Transfer rules). The send on entering RUN is
  // given 1 us from the STATUS read that shows the link up.
  localparam real CONFIGURED_LIMIT_NS = 1000.0;

  // Link trials
  localparam int PHASE_STEPS = 4;                 // eq_clk phases, a quarter period apart
  localparam int WRITE_FIRST_OFFSET = -11;        // core_clk edges from the last one before carrier_ready rises
  localparam int WRITE_LAST_OFFSET = -3;

  // Configuration of the symbols after ctl_ack. Each change between these sets moves layer A's interleave code,
  // which resets its modulation queue, so tmcc_param shows every set's own modulation and code rate at once.
  localparam logic [12:0] SET_BEFORE = 13'h0892;                // 16QAM, 2/3, code 1, two segments
  localparam logic [12:0] SET_WRITTEN = 13'h0401;               // QPSK, 1/2, code 0, one segment
  localparam logic [12:0] SPACED_SETS [3] = '{13'h0401, 13'h0892, 13'h0D21};
  localparam logic [12:0] OVERRIDE_A_RESET = 13'h0401;
  localparam logic [12:0] OVERRIDE_B_RESET = 13'h0D02;
  localparam logic OVERRIDE_FLAGS_RESET = 1'b1;
  localparam int ENTRY_FIRST_OFFSET = -16;        // core_clk edges from the link's entry to RUN
  localparam int ENTRY_LAST_OFFSET = 13;
  localparam int ENTRY_SEARCH_EDGES = 64;         // before the calibrated rise of carrier_ready
  localparam int SPACED_FIRST_EDGE = 80;
  localparam int SPACED_STEPS = 9;
  localparam int ACKNOWLEDGE_LIMIT_CYCLES = 160;  // eq_clk cycles for the equalizer's wait on ctl_ack
  localparam int SEND_SPACING_EDGES = 9;          // between two configuration sends
  localparam real EDGE_MARGIN_NS = 0.5;           // least gap between a core_clk edge and a reg_clk edge
  localparam real PARAM_LIMIT_NS = 60000.0;       // for the symbols to leave, two clears included

  // Mode 1, one segment
  localparam int SEGMENT_CARRIERS = 108;
  localparam int DONE_RESET_FIRST = 0;            // eq_clk cycles from the last carrier to eq_rst_n
  localparam int DONE_RESET_LAST = 7;

  // CLOCKS
  // eq_clk and reg_clk can be held low for a while to set their phase against core_clk. Only a low phase is
  // stretched, so neither clock ever runs faster than its period.
  real core_period_ns = 11.428;
  logic core_clk = 1'b0;
  logic eq_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;
  realtime eq_rise_at_ns = 0.0;
  realtime reg_rise_at_ns = 0.0;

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
      if (eq_rise_at_ns > $realtime) begin
        #(eq_rise_at_ns - $realtime);
      end
      eq_clk = 1'b1;
      #(EQ_PERIOD_NS / 2.0);
      eq_clk = 1'b0;
      #(EQ_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #7.3;
    forever begin
      if (reg_rise_at_ns > $realtime) begin
        #(reg_rise_at_ns - $realtime);
      end
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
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
  logic [23:0] layer_a_soft;
  logic layer_a_start;
  logic layer_b_valid;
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
    .layer_a_ready(1'b1),
    .layer_a_soft(layer_a_soft),
    .layer_a_start(layer_a_start),
    .layer_b_valid(layer_b_valid),
    .layer_b_ready(1'b1),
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
  // A Verilator run stops at the first $error, so the verdict is printed before it
  task automatic fail(string message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", WATCHDOG_NS));
  end

  // EDGES
  // Core edges are counted from a trial's first core_clk edge, the origin
  realtime origin_ns = 0.0;

  function automatic realtime edge_time(longint edge_number);
    return origin_ns + real'(edge_number) * core_period_ns;
  endfunction

  function automatic longint edge_at(realtime time_ns);
    return longint'($floor((time_ns - origin_ns) / core_period_ns + 0.0001));
  endfunction

  // carrier_ready is sampled at eq_clk edges, and a rise counts only after it has been seen low
  bit ready_fell = 1'b0;
  bit ready_rose = 1'b0;
  realtime ready_rise_ns = 0.0;

  always @(posedge eq_clk) begin
    if (carrier_ready === 1'b0) begin
      ready_fell = 1'b1;
    end else if (carrier_ready === 1'b1 && ready_fell && !ready_rose) begin
      ready_rose = 1'b1;
      ready_rise_ns = $realtime;
    end
  end

  task automatic watch_carrier_ready();
    ready_fell = 1'b0;
    ready_rose = 1'b0;
  endtask

  task automatic wait_carrier_ready(string what);
    realtime limit;
    limit = $realtime + LINK_LIMIT_NS;
    while (carrier_ready !== 1'b1) begin
      @(posedge eq_clk);
      if ($realtime > limit) begin
        fail($sformatf("link up: carrier_ready still low after %0.0f ns (%s), expected high", LINK_LIMIT_NS, what));
      end
    end
  endtask

  task automatic wait_ready_rise(string what);
    realtime limit;
    limit = $realtime + LINK_LIMIT_NS;
    while (!ready_rose) begin
      @(posedge eq_clk);
      if ($realtime > limit) begin
        fail($sformatf("link up: no rise of carrier_ready within %0.0f ns (%s), expected a rise", LINK_LIMIT_NS, what));
      end
    end
  endtask

  // REGISTER PORT
  // Inputs change shortly after a reg_clk edge, and ctl_ack and ctl_rdata are sampled at the edge
  realtime acknowledge_rise_ns = 0.0;

  always @(posedge ctl_ack) begin
    acknowledge_rise_ns = $realtime;
  end

  task automatic wait_acknowledge(logic level, string what);
    int waited;
    waited = 0;
    while (ctl_ack !== level) begin
      @(posedge reg_clk);
      waited++;
      if (waited > HANDSHAKE_LIMIT_CYCLES) begin
        fail($sformatf("handshake: ctl_ack not %0d within %0d reg_clk cycles (%s)", level, HANDSHAKE_LIMIT_CYCLES,
                       what));
      end
    end
  endtask

  task automatic drive_request(bit write, logic [7:0] address, logic [15:0] data);
    ctl_write = write;
    ctl_addr = address;
    ctl_wdata = data;
    ctl_req = 1'b1;
  endtask

  task automatic finish_request(string what, output logic [15:0] read_data);
    wait_acknowledge(1'b1, what);
    read_data = ctl_rdata;
    #(DRIVE_DELAY_NS);
    ctl_req = 1'b0;
    ctl_write = 1'b0;
    ctl_addr = '0;
    ctl_wdata = '0;
    @(posedge reg_clk);
    wait_acknowledge(1'b0, what);
  endtask

  task automatic register_access(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] read_data);
    string what;
    what = $sformatf("%s of address %02h", write ? "write" : "read", address);
    @(posedge reg_clk);
    wait_acknowledge(1'b0, what);
    #(DRIVE_DELAY_NS);
    drive_request(write, address, data);
    @(posedge reg_clk);
    finish_request(what, read_data);
  endtask

  task automatic register_write(logic [7:0] address, logic [15:0] data);
    logic [15:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(logic [7:0] address, output logic [15:0] data);
    register_access(1'b0, address, 16'h0000, data);
  endtask

  // Moves reg_clk so that its next rising edge falls at take_ns, and raises the request before it. The front
  // end sees core's acknowledge of the previous request low at most three reg_clk edges after ctl_ack has
  // fallen, so after four edges it takes the request on that edge (interface specification, Transfer rules).
  task automatic launch_request(realtime take_ns, bit write, logic [7:0] address, logic [15:0] data);
    repeat (4) begin
      @(posedge reg_clk);
    end
    place_request(take_ns, write, address, data);
  endtask

  // Called just after a reg_clk edge, which completes its period before the moved edge
  task automatic place_request(realtime take_ns, bit write, logic [7:0] address, logic [15:0] data);
    if (take_ns < $realtime + REG_PERIOD_NS - 0.001) begin
      fail($sformatf("aim: request edge at %0.3f ns is too close to %0.3f ns", take_ns, $realtime));
    end
    reg_rise_at_ns = take_ns;
    #(take_ns - 10.0 - $realtime);
    drive_request(write, address, data);
    @(posedge reg_clk);
    if ($realtime < take_ns - 0.001 || $realtime > take_ns + 0.001) begin
      fail($sformatf("aim: reg_clk rose at %0.3f ns, expected %0.3f ns", $realtime, take_ns));
    end
    acknowledge_rise_ns = 0.0;
  endtask

  // Core sees a request taken at reg edge R on its second edge after R and performs it on the third
  function automatic realtime take_time_for(longint access_edge);
    return edge_time(access_edge) - 2.5 * core_period_ns;
  endfunction

  // reg_clk runs on from the edge that took the request, so its edges after a core_clk edge are known
  function automatic realtime reg_edge_after(realtime take_ns, longint core_edge, int count);
    return take_ns + ($floor((edge_time(core_edge) - take_ns) / REG_PERIOD_NS) + real'(count)) * REG_PERIOD_NS;
  endfunction

  // ctl_ack rises on the third reg_clk edge after the core_clk edge that raises core's acknowledge. A core
  // edge too close to a reg_clk edge would leave the synchronizer's first sample to the order of events in
  // the simulator, so such an aim is refused.
  task automatic judge_acknowledge(realtime take_ns, longint acknowledge_edge, string what, output bit wrong);
    realtime phase_ns;
    realtime expected_ns;
    phase_ns = edge_time(acknowledge_edge) - take_ns;
    phase_ns -= $floor(phase_ns / REG_PERIOD_NS) * REG_PERIOD_NS;
    if (phase_ns < EDGE_MARGIN_NS || phase_ns > REG_PERIOD_NS - EDGE_MARGIN_NS) begin
      fail($sformatf("aim: core_clk edge %0d is %0.3f ns from a reg_clk edge (%s), expected at least %0.1f ns",
                     acknowledge_edge, phase_ns < EDGE_MARGIN_NS ? phase_ns : REG_PERIOD_NS - phase_ns, what,
                     EDGE_MARGIN_NS));
    end

    expected_ns = reg_edge_after(take_ns, acknowledge_edge, 3);
    wrong = acknowledge_rise_ns < expected_ns - 0.001 || acknowledge_rise_ns > expected_ns + 0.001;
    if (wrong) begin
      $display("TRIAL FAIL ctl_ack rose at %0.3f ns, %0d reg_clk edges off (%s), expected %0.3f ns, the third reg_clk edge after core_clk edge %0d (interface specification, Transfer rules)",
               acknowledge_rise_ns, longint'((acknowledge_rise_ns - expected_ns) / REG_PERIOD_NS), what,
               expected_ns, acknowledge_edge);
    end
  endtask

  task automatic wait_link_run(string what);
    logic [15:0] status;
    realtime limit;
    limit = $realtime + LINK_LIMIT_NS;
    forever begin
      register_read(REG_STATUS, status);
      if (status[0] === 1'b1) begin
        return;
      end
      if ($realtime > limit) begin
        fail($sformatf("link up: STATUS reads %04h %0.0f ns later (%s), expected bit 0 set", status, LINK_LIMIT_NS,
                       what));
      end
    end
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

  task automatic pulse_core_reset(int cycles);
    #(3.1);
    core_rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge core_clk);
    end
    #(4.2);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_eq_reset(real low_ns);
    eq_rst_n = 1'b0;
    #(low_ns);
    @(posedge eq_clk);
    #(4.0);
    eq_rst_n = 1'b1;
  endtask

  // Core leaves reset on the second core_clk edge after core_rst_n rises
  bit core_in_reset = 1'b1;

  always @(negedge core_rst_n) begin
    core_in_reset = 1'b1;
  end

  always @(posedge core_rst_n) begin
    repeat (2) begin
      @(posedge core_clk);
    end
    if (core_rst_n === 1'b1) begin
      core_in_reset = 1'b0;
    end
  end

  // CONFIGURATION AT THE ENTRY TO RUN
  // Every trial starts on a core_clk edge and places eq_clk against it, so trials of one phase repeat the same
  // link timing. A calibration trial gives the edge on which carrier_ready rises. The entry to RUN comes a few
  // edges before it, because eq takes carriers only once core's configuration has crossed, so the aimed
  // trials perform the write on each edge of a window ahead of that rise.
  int write_count = 0;

  task automatic start_trial(int phase);
    @(posedge core_clk);
    origin_ns = $realtime;
    eq_rise_at_ns = origin_ns + 100.0 + real'(phase) * EQ_PERIOD_NS / real'(PHASE_STEPS);
    #(300.0);
    watch_carrier_ready();
  endtask

  task automatic reset_link(bit core_side);
    if (core_side) begin
      pulse_core_reset(8);
    end else begin
      pulse_eq_reset(300.0);
    end
  endtask

  task automatic calibrate(int phase, bit core_side, output longint rise_edge);
    start_trial(phase);
    reset_link(core_side);
    wait_ready_rise($sformatf("calibration, eq_clk phase %0d", phase));
    rise_edge = edge_at(ready_rise_ns);

    // The host's configuration after a core reset
    if (core_side) begin
      register_write(REG_CONTROL, CONTROL_MODE1_OVERRIDE);
    end
    $display("%0.1f ns: eq_clk phase %0d, carrier_ready rises after core_clk edge %0d of the trial", $realtime,
             phase, rise_edge);
  endtask

  task automatic aimed_trial(int phase, bit core_side, longint rise_edge, int offset);
    longint access_edge;
    logic [7:0] address;
    logic [15:0] data;
    logic [15:0] unused;
    realtime run_seen_ns;
    string what;
    string reset_name;

    // After a core reset the write is the host's rewrite of CONTROL
    if (core_side) begin
      reset_name = "core";
      address = REG_CONTROL;
      data = CONTROL_MODE1_OVERRIDE;
    end else begin
      reset_name = "eq";
      address = REG_OVERRIDE_A;
      data = OVERRIDE_A_VALUES[write_count % 2];
    end
    write_count++;

    start_trial(phase);
    access_edge = rise_edge + offset;
    what = $sformatf("%s reset, write of %04h to %02h performed on core_clk edge %0d, %0d edges before the calibrated rise, eq_clk phase %0d",
                     reset_name, data, address, access_edge, -offset, phase);
    reset_link(core_side);

    launch_request(take_time_for(access_edge), 1'b1, address, data);
    finish_request(what, unused);

    // Configured within the limit
    wait_link_run(what);
    run_seen_ns = $realtime;
    while (carrier_ready !== 1'b1) begin
      @(posedge eq_clk);
      if ($realtime > run_seen_ns + CONFIGURED_LIMIT_NS) begin
        fail($sformatf("configured in RUN: carrier_ready still low %0.0f ns after STATUS showed the link up (%s), expected high (specification, Symbol hand-over)",
                       CONFIGURED_LIMIT_NS, what));
      end
    end
  endtask

  task automatic run_config_trials(bit core_side);
    longint rise_edge;
    register_write(REG_CONTROL, CONTROL_MODE1_OVERRIDE);
    wait_carrier_ready("after power-on reset");
    for (int phase = 0; phase < PHASE_STEPS; phase++) begin
      calibrate(phase, core_side, rise_edge);
      for (int offset = WRITE_FIRST_OFFSET; offset <= WRITE_LAST_OFFSET; offset++) begin
        aimed_trial(phase, core_side, rise_edge, offset);
      end
    end
    $display("%0.1f ns: carrier_ready rose after every entry to RUN, %0d aimed writes", $realtime, write_count);
  endtask

  // READ CUT BY A CORE RESET
  // ctl_rdata is loaded on the edge that raises ctl_ack, so it is read just after
  string cut_name = "";

  always @(posedge ctl_ack) begin
    if (core_in_reset) begin
      #(0.1);
      fail($sformatf("no ctl_ack in core reset: ctl_ack rose at %0.1f ns with ctl_rdata %04h (%s), expected low until core has left reset (interface specification, Resets)",
                     $realtime - 0.1, ctl_rdata, cut_name));
    end
  end

  // The request is taken 40 edges into the trial, and core_rst_n falls between core's access and ctl_ack
  task automatic read_cut_by_core_reset(int cut, output logic [15:0] read_data);
    realtime take_ns;
    longint access_edge;

    @(posedge core_clk);
    origin_ns = $realtime;
    access_edge = 40;
    take_ns = take_time_for(access_edge);
    case (cut)
      0: cut_name = "read of ID, core reset 2 ns after the access edge";
      1: cut_name = "read of ID, core reset 5 ns after the first reg_clk edge after the access";
      default: cut_name = "read of ID, core reset 5 ns after the second reg_clk edge after the access";
    endcase

    launch_request(take_ns, 1'b0, REG_ID, 16'h0000);
    case (cut)
      0: #(edge_time(access_edge) + 2.0 - $realtime);
      1: #(take_ns + REG_PERIOD_NS + 5.0 - $realtime);
      default: #(take_ns + 2.0 * REG_PERIOD_NS + 5.0 - $realtime);
    endcase
    if (ctl_ack !== 1'b0) begin
      fail($sformatf("aim: ctl_ack is %b before the core reset (%s), expected 0", ctl_ack, cut_name));
    end
    core_rst_n = 1'b0;
    repeat (20) begin
      @(posedge core_clk);
    end
    #(4.2);
    core_rst_n = 1'b1;

    // Handshake completed after the reset
    finish_request(cut_name, read_data);
    if (read_data !== ID_VALUE) begin
      fail($sformatf("read across core reset: ctl_rdata %04h (%s), expected %04h (interface specification, Resets)",
                     read_data, cut_name, ID_VALUE));
    end
    $display("%0.1f ns: ID reads %04h (%s)", $realtime, read_data, cut_name);
  endtask

  task automatic run_read_trials();
    logic [15:0] value;
    wait_carrier_ready("after power-on reset");
    for (int cut = 0; cut < 3; cut++) begin
      read_cut_by_core_reset(cut, value);
      register_read(REG_ID, value);
      if (value !== ID_VALUE) begin
        fail($sformatf("read after core reset: ID reads %04h, expected %04h", value, ID_VALUE));
      end
    end
  endtask

  // CARRIERS
  realtime carrier_taken_ns = 0.0;

  task automatic present_carrier(int index, logic [7:0] tag);
    int waited;
    carrier_valid = 1'b1;
    carrier_i = 10'(index * 37);
    carrier_q = 10'(index * 91 + 5);
    carrier_csi = 4'(index);
    carrier_index = 13'(index);
    carrier_symbol = tag;
    carrier_segment = 4'd0;
    waited = 0;
    forever begin
      @(posedge eq_clk);
      if (carrier_ready === 1'b1) begin
        carrier_taken_ns = $realtime;
        break;
      end
      waited++;
      if (waited > CARRIER_LIMIT_CYCLES) begin
        fail($sformatf("carrier input: carrier_ready low for %0d eq_clk cycles (carrier %0d, tag %0d), expected high",
                       waited, index, tag));
      end
    end
    #(DRIVE_DELAY_NS);
    carrier_valid = 1'b0;
  endtask

  // Mode 1 one-segment order, returning just after the edge that takes the last carrier
  task automatic send_symbol(logic [7:0] tag);
    for (int index = 0; index < SEGMENT_CARRIERS; index++) begin
      present_carrier(index, tag);
    end
  endtask

  // EQ RESET JUST AFTER A SYMBOL
  int tmcc_pulses = 0;
  logic [31:0] params_seen [$];

  always @(posedge core_clk) begin
    if (tmcc_valid === 1'b1) begin
      tmcc_pulses++;
      params_seen.push_back(tmcc_param);
    end
  end

  task automatic run_done_trials();
    logic [7:0] tag;
    logic [15:0] errors;
    logic [15:0] symbols_before;
    logic [15:0] symbols_after;
    int pulses_before;
    string what;

    register_write(REG_CONTROL, CONTROL_MODE1_OVERRIDE);
    wait_carrier_ready("after power-on reset");
    tag = 8'd40;

    for (int delay = DONE_RESET_FIRST; delay <= DONE_RESET_LAST; delay++) begin
      what = $sformatf("eq_rst_n %0d eq_clk cycles and 5 ns after the edge that takes the last carrier of tag %0d",
                       delay, tag + 8'd1);
      register_read(REG_SYMBOLS, symbols_before);
      pulses_before = tmcc_pulses;

      // Two symbols with consecutive tags
      @(posedge eq_clk);
      #(DRIVE_DELAY_NS);
      send_symbol(tag);
      send_symbol(tag + 8'd1);
      #(carrier_taken_ns + real'(delay) * EQ_PERIOD_NS + 5.0 - $realtime);
      watch_carrier_ready();
      pulse_eq_reset(200.0);
      tag += 8'd2;

      // Link up again, with no tag gap and no symbol that eq did not pass
      wait_ready_rise(what);
      register_read(REG_ERRORS, errors);
      register_read(REG_SYMBOLS, symbols_after);
      if (errors !== 16'h0000) begin
        fail($sformatf("no tag gap: ERRORS reads %04h once the link is up again (%s), expected 0000 (specification, Symbol processing)",
                       errors, what));
      end
      if (16'(symbols_after - symbols_before) > 16'd2) begin
        fail($sformatf("processed symbols: SYMBOLS went from %0d to %0d (%s), expected at most 2 more",
                       symbols_before, symbols_after, what));
      end
      if (tmcc_pulses - pulses_before > 2) begin
        fail($sformatf("output symbols: %0d tmcc_valid pulses (%s), expected at most 2", tmcc_pulses - pulses_before,
                       what));
      end
      $display("%0.1f ns: ERRORS %04h, SYMBOLS %0d to %0d (%s)", $realtime, errors, symbols_before, symbols_after,
               what);
    end
  endtask

  // CONFIGURATION AFTER CTL_ACK
  int trials = 0;
  int failed_trials = 0;
  int acknowledge_failures = 0;
  int symbol_failures = 0;
  int split_trials = 0;                           // with a reg_clk edge between the eighth and ninth after the entry
  bit prompt_equalizer = 1'b0;
  logic [7:0] next_tag = 8'd0;
  longint closest_gap = 0;
  longint farthest_gap = 0;

  // Layer B has no cells in one-segment reception and is never flagged, and the override set carries no held flag
  function automatic logic [31:0] one_segment_param(logic [12:0] set_a, logic [12:0] set_b, logic partial);
    return {3'b000, partial, set_b[3:0], set_b[6:4], set_b[9:7], set_b[12:10], set_a[3:0], set_a[6:4], set_a[9:7],
            set_a[12:10], 2'd1};
  endfunction

  // The equalizer holds its carriers until it sees ctl_ack high at an eq_clk edge, and presents k = 0 in the
  // next cycle. The prompt one presents it 1 ns after ctl_ack rises, so that the first eq_clk edge after the
  // rise can take it.
  task automatic send_after_acknowledge(int symbols, string what);
    realtime limit;
    limit = $realtime + real'(ACKNOWLEDGE_LIMIT_CYCLES) * EQ_PERIOD_NS;
    do begin
      if (prompt_equalizer) begin
        @(posedge eq_clk or posedge ctl_ack);
      end else begin
        @(posedge eq_clk);
      end
      if ($realtime > limit) begin
        fail($sformatf("handshake: ctl_ack not seen high within %0d eq_clk cycles (%s), expected a rise",
                       ACKNOWLEDGE_LIMIT_CYCLES, what));
      end
    end while (ctl_ack !== 1'b1);
    #(DRIVE_DELAY_NS);
    repeat (symbols) begin
      send_symbol(next_tag);
      next_tag++;
    end
  endtask

  task automatic wait_idle(string what);
    logic [15:0] status;
    realtime limit;
    limit = $realtime + LINK_LIMIT_NS;
    forever begin
      register_read(REG_STATUS, status);
      if (status[2:1] === 2'b00) begin
        return;
      end
      if ($realtime > limit) begin
        fail($sformatf("idle: STATUS reads %04h %0.0f ns later (%s), expected bits 2:1 clear", status,
                       LINK_LIMIT_NS, what));
      end
    end
  endtask

  // Every symbol sent after the acknowledge must carry the written set
  task automatic judge_symbols(int count, logic [31:0] expected, string what, output bit wrong);
    realtime limit;
    limit = $realtime + PARAM_LIMIT_NS;
    while (params_seen.size() < count && $realtime < limit) begin
      @(posedge core_clk);
    end
    wait_idle(what);

    wrong = 1'b0;
    if (params_seen.size() != count) begin
      $display("TRIAL FAIL symbols after ctl_ack: %0d tmcc_valid pulses (%s), expected %0d", params_seen.size(),
               what, count);
      wrong = 1'b1;
    end
    foreach (params_seen[symbol]) begin
      if (params_seen[symbol] !== expected) begin
        $display("TRIAL FAIL symbol %0d after ctl_ack: tmcc_param %08h (%s), expected %08h (interface specification, Meeting requests)",
                 symbol + 1, params_seen[symbol], what, expected);
        wrong = 1'b1;
      end
    end
  endtask

  task automatic count_trial(bit symbols_wrong, bit acknowledge_wrong);
    trials++;
    symbol_failures += symbols_wrong;
    acknowledge_failures += acknowledge_wrong;
    if (symbols_wrong || acknowledge_wrong) begin
      failed_trials++;
    end
  endtask

  task automatic finish_trials(string what, bit acknowledge_checked);
    if (acknowledge_checked) begin
      $display("%0.1f ns: %0d of %0d trials failed (%s), %0d with ctl_ack off its edge, %0d with a symbol off the written set",
               $realtime, failed_trials, trials, what, acknowledge_failures, symbol_failures);
    end else begin
      $display("%0.1f ns: %0d of %0d trials failed (%s)", $realtime, failed_trials, trials, what);
    end
    if (failed_trials > 0) begin
      fail($sformatf("%0d of %0d trials failed (%s)", failed_trials, trials, what));
    end
  endtask

  // Reads STATUS on a chosen core_clk edge of a trial that repeats the aimed ones
  task automatic probe_link(int phase, bit core_side, longint access_edge, output bit link_up);
    logic [15:0] status;
    realtime take_ns;
    bit off_edge;
    string what;
    what = $sformatf("read of STATUS on core_clk edge %0d, eq_clk phase %0d", access_edge, phase);
    start_trial(phase);
    reset_link(core_side);
    take_ns = take_time_for(access_edge);
    launch_request(take_ns, 1'b0, REG_STATUS, 16'h0000);
    finish_request(what, status);
    link_up = status[0];

    // The read's own ctl_ack confirms its access edge
    judge_acknowledge(take_ns, access_edge, what, off_edge);
    if (off_edge) begin
      fail($sformatf("aim: ctl_ack of the read of STATUS off its edge (%s)", what));
    end
    wait_carrier_ready(what);
    if (core_side) begin
      register_write(REG_CONTROL, CONTROL_MODE1_OVERRIDE);
    end
  endtask

  // The edge on which the link enters RUN. Reads of STATUS aimed at chosen edges find the first one that shows
  // the link up, by halving a window that ends at the calibrated rise of carrier_ready.
  task automatic find_entry(int phase, bit core_side, output longint entry_edge);
    longint rise_edge;
    longint low;
    longint high;
    longint middle;
    bit link_up;

    calibrate(phase, core_side, rise_edge);
    low = rise_edge - ENTRY_SEARCH_EDGES;
    high = rise_edge;
    probe_link(phase, core_side, low, link_up);
    if (link_up) begin
      fail($sformatf("aim: STATUS shows the link up on core_clk edge %0d, eq_clk phase %0d, expected down", low, phase));
    end
    probe_link(phase, core_side, high, link_up);
    if (!link_up) begin
      fail($sformatf("aim: STATUS shows the link down on core_clk edge %0d, eq_clk phase %0d, expected up", high,
                     phase));
    end

    while (high - low > 1) begin
      middle = (low + high) / 2;
      probe_link(phase, core_side, middle, link_up);
      if (link_up) begin
        high = middle;
      end else begin
        low = middle;
      end
    end

    // A read performed on edge E returns the value of the cycle that ends at E, which shows RUN only if the link
    // entered it on edge E - 1 or earlier. The first edge that reads the link up is one after the entry.
    entry_edge = high - 1;
    $display("%0.1f ns: eq_clk phase %0d, STATUS first shows the link up on core_clk edge %0d of the trial, entry to RUN on edge %0d",
             $realtime, phase, high, entry_edge);
  endtask

  // Core's acknowledge of the aimed write. The only send near it is the one on the entry edge, so a write
  // performed on that edge or on one of the seven after it waits for the next send, nine edges after the entry.
  function automatic longint acknowledge_edge_for(longint access_edge, longint entry_edge);
    if (access_edge >= entry_edge && access_edge < entry_edge + SEND_SPACING_EDGES - 1) begin
      return entry_edge + SEND_SPACING_EDGES;
    end
    return access_edge;
  endfunction

  task automatic entry_ack_trial(int phase, bit core_side, longint entry_edge, int offset);
    longint access_edge;
    longint acknowledge_edge;
    realtime take_ns;
    realtime split_ns;
    logic [7:0] address;
    logic [15:0] data;
    logic [31:0] expected;
    logic [15:0] unused;
    bit acknowledge_wrong;
    bit symbols_wrong;
    string what;

    // After a core reset the write is the host's rewrite of CONTROL over the reset values of the override set
    if (core_side) begin
      address = REG_CONTROL;
      data = CONTROL_MODE1_OVERRIDE;
      expected = one_segment_param(OVERRIDE_A_RESET, OVERRIDE_B_RESET, OVERRIDE_FLAGS_RESET);
    end else begin
      register_write(REG_OVERRIDE_A, 16'(SET_BEFORE));
      address = REG_OVERRIDE_A;
      data = 16'(SET_WRITTEN);
      expected = one_segment_param(SET_WRITTEN, 13'h0000, 1'b0);
    end

    start_trial(phase);
    access_edge = entry_edge + offset;
    acknowledge_edge = acknowledge_edge_for(access_edge, entry_edge);
    what = $sformatf("%s reset, write of %04h to %02h performed on core_clk edge %0d, %0d from the link's entry, eq_clk phase %0d",
                     core_side ? "core" : "eq", data, address, access_edge, offset, phase);
    reset_link(core_side);
    params_seen.delete();

    take_ns = take_time_for(access_edge);
    launch_request(take_ns, 1'b1, address, data);
    fork
      finish_request(what, unused);
      send_after_acknowledge(2, what);
    join
    judge_acknowledge(take_ns, acknowledge_edge, what, acknowledge_wrong);

    // A reg_clk edge between the eighth and ninth edge after the entry moves ctl_ack when core acknowledges a
    // deferred write one edge early
    split_ns = reg_edge_after(take_ns, entry_edge + SEND_SPACING_EDGES - 1, 1);
    if (acknowledge_edge != access_edge && split_ns < edge_time(entry_edge + SEND_SPACING_EDGES)) begin
      split_trials++;
      $display("%0.1f ns: reg_clk edge at %0.3f ns between core_clk edges %0d and %0d (%s)", $realtime, split_ns,
               entry_edge + SEND_SPACING_EDGES - 1, entry_edge + SEND_SPACING_EDGES, what);
    end

    judge_symbols(2, expected, what, symbols_wrong);
    count_trial(symbols_wrong, acknowledge_wrong);
  endtask

  task automatic run_entry_ack_trials(bit core_side);
    longint entry_edge;
    register_write(REG_CONTROL, CONTROL_MODE1_OVERRIDE);
    register_write(REG_OVERRIDE_B, 16'h0000);
    register_write(REG_OVERRIDE_FLAGS, 16'h0000);
    register_write(REG_OVERRIDE_A, 16'(SET_BEFORE));
    wait_carrier_ready("after power-on reset");
    if (core_side) begin
      $display("tmcc_param %08h expected for the reset override set", one_segment_param(OVERRIDE_A_RESET,
               OVERRIDE_B_RESET, OVERRIDE_FLAGS_RESET));
    end else begin
      $display("tmcc_param %08h expected for OVERRIDE_A %04h, %08h for %04h", one_segment_param(SET_WRITTEN, 13'h0000,
               1'b0), SET_WRITTEN, one_segment_param(SET_BEFORE, 13'h0000, 1'b0), SET_BEFORE);
    end

    for (int phase = 0; phase < PHASE_STEPS; phase++) begin
      find_entry(phase, core_side, entry_edge);
      for (int offset = ENTRY_FIRST_OFFSET; offset <= ENTRY_LAST_OFFSET; offset++) begin
        entry_ack_trial(phase, core_side, entry_edge, offset);
      end
    end
    $display("%0.1f ns: %0d trials with a reg_clk edge between the eighth and ninth core_clk edge after the entry",
             $realtime, split_trials);
    if (split_trials == 0) begin
      fail("aim: no trial has a reg_clk edge between the eighth and ninth core_clk edge after the entry, expected some");
    end
    finish_trials($sformatf("write at the entry to RUN after %s reset%s", core_side ? "a core" : "an eq",
                            prompt_equalizer ? ", prompt equalizer" : ""), 1'b1);
  endtask

  // The host drops ctl_req just after the edge that raises ctl_ack, which then falls on the next edge
  task automatic answer_acknowledge(string what);
    int waited;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #(0.1);
      waited++;
      if (waited > HANDSHAKE_LIMIT_CYCLES) begin
        fail($sformatf("handshake: ctl_ack not 1 within %0d reg_clk cycles (%s)", HANDSHAKE_LIMIT_CYCLES, what));
      end
    end while (ctl_ack !== 1'b1);
    #(DRIVE_DELAY_NS - 0.1);
    ctl_req = 1'b0;
    ctl_write = 1'b0;
    ctl_addr = '0;
    ctl_wdata = '0;
    @(posedge reg_clk);
    #(0.1);
    if (ctl_ack !== 1'b0) begin
      fail($sformatf("handshake: ctl_ack is %b after the first reg_clk edge with ctl_req low (%s), expected 0 (interface specification, Transfer rules)",
                     ctl_ack, what));
    end
  endtask

  // Two accesses through the four-phase port are about 30 core_clk edges apart at the least, so the second
  // write takes the nine closest edges that the handshake allows. Its request is taken on the third reg_clk
  // edge after ctl_ack of the first has fallen, or later, by which time the front end sees core's acknowledge low.
  task automatic spaced_trial(int phase, int step, ref int current);
    logic [12:0] first_set;
    logic [12:0] second_set;
    longint second_edge;
    logic [15:0] unused;
    bit symbols_wrong;
    string what;

    first_set = SPACED_SETS[(current + 1) % 3];
    second_set = SPACED_SETS[(current + 2) % 3];
    start_trial(phase);
    what = $sformatf("first write of %04h to %02h performed on core_clk edge %0d", first_set, REG_OVERRIDE_A,
                     SPACED_FIRST_EDGE);
    launch_request(take_time_for(SPACED_FIRST_EDGE), 1'b1, REG_OVERRIDE_A, 16'(first_set));
    answer_acknowledge(what);

    repeat (2) begin
      @(posedge reg_clk);
    end
    second_edge = edge_at($realtime + REG_PERIOD_NS + 2.5 * core_period_ns) + 1 + step;
    what = $sformatf("second write of %04h performed on core_clk edge %0d, %0d edges after the first of %04h, eq_clk phase %0d",
                     second_set, second_edge, second_edge - SPACED_FIRST_EDGE, first_set, phase);
    if (closest_gap == 0 || second_edge - SPACED_FIRST_EDGE < closest_gap) begin
      closest_gap = second_edge - SPACED_FIRST_EDGE;
    end
    if (second_edge - SPACED_FIRST_EDGE > farthest_gap) begin
      farthest_gap = second_edge - SPACED_FIRST_EDGE;
    end
    params_seen.delete();
    place_request(take_time_for(second_edge), 1'b1, REG_OVERRIDE_A, 16'(second_set));
    fork
      finish_request(what, unused);
      send_after_acknowledge(1, what);
    join
    judge_symbols(1, one_segment_param(second_set, 13'h0000, 1'b0), what, symbols_wrong);
    count_trial(symbols_wrong, 1'b0);
    current = (current + 2) % 3;
  endtask

  task automatic run_spaced_trials();
    int current;
    register_write(REG_CONTROL, CONTROL_MODE1_OVERRIDE);
    register_write(REG_OVERRIDE_B, 16'h0000);
    register_write(REG_OVERRIDE_FLAGS, 16'h0000);
    register_write(REG_OVERRIDE_A, 16'(SPACED_SETS[0]));
    wait_carrier_ready("after power-on reset");
    current = 0;
    for (int phase = 0; phase < PHASE_STEPS; phase++) begin
      for (int step = 0; step < SPACED_STEPS; step++) begin
        spaced_trial(phase, step, current);
      end
    end
    $display("%0.1f ns: second access %0d to %0d core_clk edges after the first", $realtime, closest_gap, farthest_gap);
    finish_trials("two writes in a row", 1'b0);
  endtask

  // SEQUENCE
  string test_name = "config_eq_reset";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    power_on_reset();

    case (test_name)
      "config_eq_reset": run_config_trials(1'b0);
      "config_core_reset": run_config_trials(1'b1);
      "read_core_reset": run_read_trials();
      "done_eq_reset": run_done_trials();
      "config_entry_ack": run_entry_ack_trials(1'b0);
      "config_core_entry_ack": run_entry_ack_trials(1'b1);
      "config_spaced_ack": run_spaced_trials();
      "config_entry_ack_prompt": begin
        prompt_equalizer = 1'b1;
        run_entry_ack_trials(1'b0);
      end
      "config_core_entry_ack_prompt": begin
        prompt_equalizer = 1'b1;
        run_entry_ack_trials(1'b1);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
