module deint_part_tb;
  import deint_model_pkg::*;
  import deint_tb_pkg::random_source;
  import deint_part_tb_pkg::*;

  // Inputs change this long after the clock edge, the cell driver one step later than the sequence
  localparam real SEQUENCE_DELAY_NS = 1.0;
  localparam real DRIVER_DELAY_NS = 2.0;

  // Bounds where the partition contract leaves the value open
  localparam int CONTENTION_LIMIT = 2;            // consecutive cycles of cell_ready low outside a clear
  localparam int CLEAR_RISE_LIMIT = 2;            // cycles from the cfg_clear edge to stat_clearing high
  localparam int CLEAR_MARGIN = 8;                // cycles of a clear beyond its sweep
  localparam int LATENCY_BANK = 7;                // cycles from the accepting edge of an isolated cell to valid
  localparam int LATENCY_BYPASS = 4;

  // Wait limits
  localparam int DRAIN_WAIT_CYCLES = 20000;
  localparam int CLEAR_WAIT_CYCLES = 2200;

  localparam int READY_ALWAYS = 0;
  localparam int READY_HOLD = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_ANSWER = 3;                // raised only while valid is high

  localparam int CLEAR_IDLE = 0;
  localparam int CLEAR_REQUESTED = 1;
  localparam int CLEAR_RUNNING = 2;

  // CLOCK
  real core_period_ns = 11.428;
  logic core_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 11.428;
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // DEVICE UNDER TEST
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;
  logic cell_valid = 1'b0;
  logic cell_ready;
  logic [11:0] cell_data = '0;
  logic cell_layer = 1'b0;
  logic [1:0] cell_slot = '0;
  logic [8:0] cell_carrier = '0;
  logic [1:0] cfg_mode = 2'd3;
  logic [2:0] cfg_a_interleave = '0;
  logic [2:0] cfg_b_interleave = '0;
  logic [2:0] cfg_a_modulation = '0;
  logic [2:0] cfg_b_modulation = '0;
  logic cfg_a_block = 1'b0;
  logic cfg_b_block = 1'b0;
  logic cfg_clear = 1'b0;
  logic [2:0] cfg_clear_slots = '0;
  logic soft_a_valid;
  logic soft_a_ready = 1'b0;
  logic [23:0] soft_a_data;
  logic soft_b_valid;
  logic soft_b_ready = 1'b0;
  logic [23:0] soft_b_data;
  logic stat_busy;
  logic stat_clearing;

  deint_part dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .cell_data(cell_data),
    .cell_layer(cell_layer),
    .cell_slot(cell_slot),
    .cell_carrier(cell_carrier),
    .cfg_mode(cfg_mode),
    .cfg_a_interleave(cfg_a_interleave),
    .cfg_b_interleave(cfg_b_interleave),
    .cfg_a_modulation(cfg_a_modulation),
    .cfg_b_modulation(cfg_b_modulation),
    .cfg_a_block(cfg_a_block),
    .cfg_b_block(cfg_b_block),
    .cfg_clear(cfg_clear),
    .cfg_clear_slots(cfg_clear_slots),
    .soft_a_valid(soft_a_valid),
    .soft_a_ready(soft_a_ready),
    .soft_a_data(soft_a_data),
    .soft_b_valid(soft_b_valid),
    .soft_b_ready(soft_b_ready),
    .soft_b_data(soft_b_data),
    .stat_busy(stat_busy),
    .stat_clearing(stat_clearing)
  );

  // RESULT
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  longint transfers_checked = 0;
  longint cycle = 0;

  function automatic void finish_bench();
    $display("%t errors %0d, transfers checked %0d, cycles %0d", $realtime, errors, transfers_checked, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
    if (errors >= 20) begin
      finish_bench();
    end
  endfunction

  // STIMULUS STATE
  random_source rng;
  part_reference reference;
  part_config_t setup;
  logic [2:0] layer_slot_set[2] = '{3'b001, 3'b110};
  part_cell_t pending_a[$];
  part_cell_t pending_b[$];
  int ready_mode[2] = '{READY_ALWAYS, READY_ALWAYS};
  int ready_percent[2] = '{100, 100};
  int gap_percent = 0;
  int layer_policy = 0;                           // 0 in proportion, 1 random, 2 layer A first, 3 layer B first,
                                                  // 4 the same bank as the last cell where possible
  int last_bank = -1;
  int sent[2] = '{0, 0};
  bit garbage_cells = 1'b0;                       // offer cells during a reset

  // CHECKER STATE
  bit checks_on = 1'b0;
  bit in_reset = 1'b1;
  bit first_after_reset = 1'b0;
  logic [23:0] expected_a[$];
  logic [23:0] expected_b[$];
  int in_flight[2] = '{0, 0};
  bit hold_pending[2] = '{1'b0, 1'b0};
  logic [23:0] hold_data[2];
  int clear_state = CLEAR_IDLE;
  int clear_age = 0;
  int clear_words = 0;
  int clear_length = 0;
  logic [2:0] clear_selected = '0;
  bit clear_request_last = 1'b0;                  // cfg_clear was sampled at the last edge
  bit busy_required_last = 1'b0;
  int ready_low_run = 0;
  int ready_low_longest = 0;
  int clear_overhead[2] = '{1000000, 0};          // fewest and most cycles beyond the sweep
  longint ready_low_cycles = 0;
  longint traffic_cycles = 0;
  int clears_done[8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  // isolated-cell latency
  bit probe_active = 1'b0;
  bit probe_layer = 1'b0;
  bit probe_bypass = 1'b0;
  int probe_age = 0;
  int latency_worst[2] = '{0, 0};                 // bank, bypass

  // workload figures
  longint first_accept_cycle = -1;
  longint last_transfer_cycle = 0;
  realtime first_accept_ns = 0;
  realtime last_transfer_ns = 0;

  // EXPECTED QUEUES
  function automatic int expected_size(bit layer);
    return layer ? expected_b.size() : expected_a.size();
  endfunction

  function automatic int pending_size(bit layer);
    return layer ? pending_b.size() : pending_a.size();
  endfunction

  function automatic part_cell_t pending_head(bit layer);
    return layer ? pending_b[0] : pending_a[0];
  endfunction

  // PER-CYCLE CHECKS
  // Sampled at the edge, these are the outputs of the cycle that ends there, judged against the bench's state
  // after the previous edge.
  function automatic void check_outputs();
    bit valid[2];
    logic [23:0] data[2];
    bit busy_required;
    valid = '{soft_a_valid, soft_b_valid};
    data = '{soft_a_data, soft_b_data};

    if (in_reset) begin
      if (soft_a_valid !== 1'b0 || soft_b_valid !== 1'b0 || cell_ready !== 1'b0 || stat_busy !== 1'b0 ||
          stat_clearing !== 1'b0) begin
        fail($sformatf("in reset: soft valid %b%b, cell_ready %b, stat_busy %b, stat_clearing %b", soft_a_valid,
                       soft_b_valid, cell_ready, stat_busy, stat_clearing));
      end
      return;
    end

    // soft outputs
    for (int layer = 0; layer < 2; layer++) begin
      if (valid[layer] !== 1'b0 && valid[layer] !== 1'b1) begin
        fail($sformatf("layer %0d valid unknown", layer));
      end
      if (hold_pending[layer] && (valid[layer] !== 1'b1 || data[layer] !== hold_data[layer])) begin
        fail($sformatf("layer %0d dropped or changed a held transfer: valid %b data %06h, held %06h", layer,
                       valid[layer], data[layer], hold_data[layer]));
      end
      if (valid[layer] && expected_size(layer[0]) == 0) begin
        fail($sformatf("layer %0d valid with no cell in flight", layer));
      end
    end

    // stat_clearing
    case (clear_state)
      CLEAR_IDLE: begin
        if (stat_clearing !== 1'b0) begin
          fail("stat_clearing high with no clear requested");
        end
      end
      CLEAR_REQUESTED: begin
        clear_age++;
        if (stat_clearing === 1'b1) begin
          clear_state = CLEAR_RUNNING;
          clear_length = 1;
        end else if (clear_age >= CLEAR_RISE_LIMIT) begin
          fail($sformatf("stat_clearing still low %0d cycles after cfg_clear", clear_age));
          clear_state = CLEAR_IDLE;
        end
      end
      default: begin
        if (stat_clearing === 1'b1) begin
          clear_length++;
        end else begin
          if (clear_length < clear_words || clear_length > clear_words + CLEAR_MARGIN) begin
            fail($sformatf("clear of slots %b took %0d cycles, expected %0d to %0d", clear_selected, clear_length,
                           clear_words, clear_words + CLEAR_MARGIN));
          end
          if (clear_length - clear_words < clear_overhead[0]) clear_overhead[0] = clear_length - clear_words;
          if (clear_length - clear_words > clear_overhead[1]) clear_overhead[1] = clear_length - clear_words;
          clear_state = CLEAR_IDLE;
        end
      end
    endcase

    // stat_busy
    busy_required = in_flight[0] + in_flight[1] > 0 || clear_state == CLEAR_RUNNING;
    if (busy_required && stat_busy !== 1'b1) begin
      fail($sformatf("stat_busy low with %0d and %0d cells in flight, clear state %0d", in_flight[0],
                     in_flight[1], clear_state));
    end
    if (!busy_required && stat_busy !== 1'b0 && !busy_required_last && clear_state != CLEAR_REQUESTED) begin
      fail("stat_busy high with no cell in flight and no clear");
    end
    busy_required_last = busy_required;

    // cell_ready
    if (first_after_reset || clear_request_last || stat_clearing === 1'b1 || clear_state == CLEAR_REQUESTED) begin
      if (cell_ready !== 1'b0) begin
        fail($sformatf("cell_ready high %s", first_after_reset ? "in the first cycle after reset" :
                                             clear_request_last ? "in the cycle after cfg_clear" :
                                             "during a clear"));
      end
      ready_low_run = 0;
    end else if (cell_ready !== 1'b1) begin
      if (in_flight[0] + in_flight[1] == 0) begin
        fail("cell_ready low on an empty partition");
      end
      ready_low_run++;
      ready_low_cycles++;
      if (ready_low_run > ready_low_longest) begin
        ready_low_longest = ready_low_run;
      end
      if (ready_low_run > CONTENTION_LIMIT) begin
        fail($sformatf("cell_ready low for %0d cycles outside a clear", ready_low_run));
      end
    end else begin
      ready_low_run = 0;
    end
    if (in_flight[0] + in_flight[1] > 0 && clear_state == CLEAR_IDLE && !clear_request_last) begin
      traffic_cycles++;
    end

    // isolated-cell latency
    if (probe_active) begin
      if (valid[probe_layer]) begin
        if (probe_age > latency_worst[probe_bypass]) begin
          latency_worst[probe_bypass] = probe_age;
        end
        if (probe_age > (probe_bypass ? LATENCY_BYPASS : LATENCY_BANK)) begin
          fail($sformatf("isolated %s cell of layer %0d took %0d cycles", probe_bypass ? "bypass" : "bank",
                         probe_layer, probe_age));
        end
        probe_active = 1'b0;
      end else if (probe_age > LATENCY_BANK) begin
        fail($sformatf("isolated cell of layer %0d not out after %0d cycles", probe_layer, probe_age));
        probe_active = 1'b0;
      end
      probe_age++;
    end
  endfunction

  // Events of the edge: transfers, the accepted cell and the clear request
  function automatic void take_edge();
    bit valid[2];
    bit ready[2];
    logic [23:0] data[2];
    logic [23:0] wanted;
    part_cell_t entry;
    bit layer;
    bit was_empty;
    valid = '{soft_a_valid, soft_b_valid};
    ready = '{soft_a_ready, soft_b_ready};
    data = '{soft_a_data, soft_b_data};
    was_empty = in_flight[0] + in_flight[1] == 0;

    for (int l = 0; l < 2; l++) begin
      hold_pending[l] = valid[l] && !ready[l];
      hold_data[l] = data[l];
      if (valid[l] && ready[l] && expected_size(l[0]) > 0) begin
        wanted = l ? expected_b.pop_front() : expected_a.pop_front();
        in_flight[l]--;
        transfers_checked++;
        last_transfer_cycle = cycle;
        last_transfer_ns = $realtime;
        if (data[l] !== wanted) begin
          fail($sformatf("layer %0d soft bits %06h, expected %06h", l, data[l], wanted));
        end
      end
    end

    if (cell_valid && cell_ready) begin
      layer = cell_layer;
      if (pending_size(layer) == 0) begin
        fail("bench: accepted cell not in the pending queue");
      end else begin
        entry = layer ? pending_b.pop_front() : pending_a.pop_front();
        if (entry.slot != int'(cell_slot) || entry.carrier != int'(cell_carrier) || entry.data != cell_data) begin
          fail("bench: accepted cell differs from the pending head");
        end
        if (in_flight[layer] >= CREDITS) begin
          fail("bench: cell sent without a credit");
        end
        wanted = reference.accept(entry);
        if (reference.stimulus_error != "") begin
          fail({"bench: ", reference.stimulus_error});
          reference.stimulus_error = "";
        end
        if (layer) begin
          expected_b.push_back(wanted);
        end else begin
          expected_a.push_back(wanted);
        end
        in_flight[layer]++;
        if (first_accept_cycle < 0) begin
          first_accept_cycle = cycle;
          first_accept_ns = $realtime;
        end
        if (was_empty && clear_state == CLEAR_IDLE && !cfg_clear && ready_mode[layer] == READY_ALWAYS) begin
          probe_active = 1'b1;
          probe_layer = layer;
          probe_bypass = setup.block[layer] || reference.delay(layer, entry.carrier) == 0;
          probe_age = 0;
        end
      end
    end

    clear_request_last = cfg_clear;
    if (cfg_clear) begin
      reference.clear(cfg_clear_slots);
      clears_done[cfg_clear_slots]++;
      if (cfg_clear_slots != 3'b000) begin
        clear_state = CLEAR_REQUESTED;
        clear_age = 0;
        clear_selected = cfg_clear_slots;
        clear_words = sweep_words(cfg_clear_slots);
        probe_active = 1'b0;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (checks_on) begin
      check_outputs();
      if (!in_reset) begin
        take_edge();
      end
    end
    first_after_reset = 1'b0;
    cycle++;
  end

  // Outputs must fall as soon as the reset is asserted, without a clock edge
  always @(negedge core_rst_n) begin
    #0.1;
    if (checks_on && (soft_a_valid !== 1'b0 || soft_b_valid !== 1'b0 || cell_ready !== 1'b0 ||
                      stat_busy !== 1'b0 || stat_clearing !== 1'b0)) begin
      fail("outputs not low at once when core_rst_n is asserted");
    end
  end

  // CELL DRIVER AND READIES
  function automatic bit ready_for(int layer, bit valid);
    case (ready_mode[layer])
      READY_ALWAYS: return 1'b1;
      READY_HOLD: return 1'b0;
      READY_RANDOM: return rng.chance(ready_percent[layer]);
      default: return valid && rng.chance(ready_percent[layer]);
    endcase
  endfunction

  function automatic bit can_send(bit layer);
    return pending_size(layer) > 0 && in_flight[layer] < CREDITS;
  endfunction

  function automatic bit pick_layer();
    case (layer_policy)
      1: begin
        if (!can_send(1'b0)) return 1'b1;
        if (!can_send(1'b1)) return 1'b0;
        return rng.chance(50);
      end
      2: return !can_send(1'b0);
      3: return can_send(1'b1);
      4: begin
        if (!can_send(1'b0)) return 1'b1;
        if (!can_send(1'b1)) return 1'b0;
        if (reference.bank_of(pending_a[0]) == last_bank) return 1'b0;
        if (reference.bank_of(pending_b[0]) == last_bank) return 1'b1;
        return sent[1] * (pending_a.size() + 1) < sent[0] * (pending_b.size() + 1);
      end
      default: begin
        // the layer that lags its share of the cells still to send
        if (!can_send(1'b0)) return 1'b1;
        if (!can_send(1'b1)) return 1'b0;
        return sent[1] * (pending_a.size() + 1) < sent[0] * (pending_b.size() + 1);
      end
    endcase
  endfunction

  always @(posedge core_clk) begin
    part_cell_t entry;
    bit layer;
    #(DRIVER_DELAY_NS);
    soft_a_ready <= ready_for(0, soft_a_valid);
    soft_b_ready <= ready_for(1, soft_b_valid);
    if (garbage_cells || ((can_send(1'b0) || can_send(1'b1)) && !rng.chance(gap_percent))) begin
      if (garbage_cells) begin
        cell_valid <= 1'b1;
        cell_layer <= rng.chance(50);
        cell_slot <= 2'(rng.range(0, 2));
        cell_carrier <= 9'(rng.range(0, 383));
        cell_data <= 12'(rng.next());
      end else begin
        layer = pick_layer();
        entry = pending_head(layer);
        sent[layer]++;
        if (layer_policy == 4) begin
          last_bank = reference.bank_of(entry);
        end
        cell_valid <= 1'b1;
        cell_layer <= layer;
        cell_slot <= 2'(entry.slot);
        cell_carrier <= 9'(entry.carrier);
        cell_data <= entry.data;
      end
    end else begin
      // pins carry noise while no cell is offered
      cell_valid <= 1'b0;
      cell_layer <= rng.chance(50);
      cell_slot <= 2'(rng.range(0, 3));
      cell_carrier <= 9'(rng.next());
      cell_data <= 12'(rng.next());
    end
  end

  // SEQUENCE HELPERS
  task automatic step(int cycles = 1);
    if (cycles > 0) begin
      repeat (cycles) @(posedge core_clk);
      #(SEQUENCE_DELAY_NS);
    end
  endtask

  function automatic logic [11:0] random_cell();
    logic [4:0] edge_values[10] = '{5'h10, 5'h11, 5'h1A, 5'h1B, 5'h1C, 5'h00, 5'h04, 5'h05, 5'h06, 5'h0F};
    logic [11:0] value;
    value = 12'(rng.next());
    if (rng.chance(15)) begin
      value[11:7] = edge_values[rng.range(0, 9)];
      value[6:2] = edge_values[rng.range(0, 9)];
    end
    return value;
  endfunction

  // Cells of n symbols for the slots of each layer, in position order
  task automatic queue_symbols(int count = 1);
    part_cell_t cells[$];
    for (int n = 0; n < count; n++) begin
      for (int layer = 0; layer < 2; layer++) begin
        reference.symbol_cells(layer[0], layer_slot_set[layer], cells);
        foreach (cells[c]) begin
          cells[c].data = random_cell();
          if (layer == 0) begin
            pending_a.push_back(cells[c]);
          end else begin
            pending_b.push_back(cells[c]);
          end
        end
      end
    end
  endtask

  function automatic bit drained();
    return pending_a.size() == 0 && pending_b.size() == 0 && in_flight[0] == 0 && in_flight[1] == 0 &&
           clear_state == CLEAR_IDLE && !cfg_clear && stat_busy === 1'b0;
  endfunction

  task automatic wait_drained(string what, int limit = DRAIN_WAIT_CYCLES);
    int waited;
    waited = 0;
    while (!drained()) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles (pending %0d/%0d, in flight %0d/%0d, clear state %0d)",
                       what, limit, pending_a.size(), pending_b.size(), in_flight[0], in_flight[1], clear_state));
        finish_bench();
      end
    end
  endtask

  task automatic run_symbols(int count, string what);
    queue_symbols(count);
    wait_drained(what, DRAIN_WAIT_CYCLES + count * 1200);
  endtask

  // cfg_* may change only while stat_busy is low, which the caller has waited for
  task automatic drive_config(part_config_t next);
    if (stat_busy !== 1'b0) begin
      fail("bench: configuration changed while stat_busy is high");
    end
    setup = next;
    reference.setup = next;
    cfg_mode <= 2'(next.mode);
    cfg_a_interleave <= 3'(next.interleave[0]);
    cfg_b_interleave <= 3'(next.interleave[1]);
    cfg_a_modulation <= 3'(next.modulation[0]);
    cfg_b_modulation <= 3'(next.modulation[1]);
    cfg_a_block <= next.block[0];
    cfg_b_block <= next.block[1];
  endtask

  // One-cycle clear request in the current cycle
  task automatic pulse_clear(logic [2:0] slots);
    if (stat_busy !== 1'b0) begin
      fail("bench: cfg_clear while stat_busy is high");
    end
    cfg_clear <= 1'b1;
    cfg_clear_slots <= slots;
    step();
    cfg_clear <= 1'b0;
  endtask

  // Returns in the first cycle in which stat_clearing is low again
  task automatic wait_clear_end(string what);
    int waited;
    waited = 0;
    do begin
      step();
      waited++;
      if (waited > CLEAR_WAIT_CYCLES) begin
        fail($sformatf("%s: clear not finished after %0d cycles", what, waited));
        finish_bench();
      end
    end while (!(clear_state == CLEAR_IDLE || (clear_state == CLEAR_RUNNING && stat_clearing === 1'b0)));
  endtask

  function automatic part_config_t make_config(int mode, int code_a, int code_b, int modulation_a,
                                               int modulation_b);
    part_config_t next;
    next.mode = mode;
    next.interleave = '{code_a, code_b};
    next.modulation = '{modulation_a, modulation_b};
    next.block[0] = unsupported(code_a, layer_slot_set[0]);
    next.block[1] = unsupported(code_b, layer_slot_set[1]);
    return next;
  endfunction

  // Slots whose lines the next configuration would read with another geometry
  function automatic logic [2:0] slots_to_clear(part_config_t next);
    logic [2:0] slots;
    slots = '0;
    for (int layer = 0; layer < 2; layer++) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (layer_slot_set[layer][slot] && !next.block[layer] && next.interleave[layer] != 0 &&
            (!reference.known[slot] || (reference.geometry[slot] >= 0 &&
                                        reference.geometry[slot] != next.mode * 8 + next.interleave[layer]))) begin
          slots[slot] = 1'b1;
        end
      end
    end
    return slots;
  endfunction

  // Waits for an empty partition, then presents the configuration and the clear it needs in one cycle
  task automatic configure(part_config_t next, string what, logic [2:0] extra_clear = 3'b000);
    logic [2:0] slots;
    wait_drained(what);
    slots = slots_to_clear(next) | extra_clear;
    drive_config(next);
    if (slots != 3'b000) begin
      pulse_clear(slots);
      wait_clear_end(what);
    end
  endtask

  task automatic set_arrangement(logic [1:0] arrangement);
    layer_slot_set[0] = layer_slots(arrangement, 1'b0);
    layer_slot_set[1] = layer_slots(arrangement, 1'b1);
  endtask

  // Reset asserted at an offset into the cycle, for a number of edges. Released just after an edge, as the
  // synchronizer at the top does, with cells offered throughout.
  task automatic core_reset(real offset_ns, int edges);
    @(posedge core_clk);
    #(offset_ns);
    core_rst_n = 1'b0;
    in_reset = 1'b1;
    garbage_cells = 1'b1;
    pending_a.delete();
    pending_b.delete();
    expected_a.delete();
    expected_b.delete();
    in_flight = '{0, 0};
    hold_pending = '{1'b0, 1'b0};
    clear_state = CLEAR_IDLE;
    clear_request_last = 1'b0;
    busy_required_last = 1'b0;
    probe_active = 1'b0;
    ready_low_run = 0;
    reference.reset();
    repeat (edges) @(posedge core_clk);
    #(SEQUENCE_DELAY_NS);
    garbage_cells = 1'b0;
    core_rst_n = 1'b1;
    in_reset = 1'b0;
    first_after_reset = 1'b1;
  endtask

  task automatic start_bench();
    rng = new(seed);
    reference = new(3);
    setup = reference.setup;
    checks_on = 1'b0;
    repeat (3) @(posedge core_clk);
    checks_on = 1'b1;
    #(SEQUENCE_DELAY_NS);
    core_rst_n = 1'b1;
    in_reset = 1'b0;
    first_after_reset = 1'b1;
  endtask

  // Clear everything after a reset, in the first cycle after it
  task automatic clear_all(string what);
    pulse_clear(3'b111);
    wait_clear_end(what);
  endtask

  task automatic report_figures();
    $display("clears by slot set: %0d %0d %0d %0d %0d %0d %0d %0d", clears_done[0], clears_done[1],
             clears_done[2], clears_done[3], clears_done[4], clears_done[5], clears_done[6], clears_done[7]);
    $display("isolated-cell latency: bank %0d, bypass %0d cycles", latency_worst[0], latency_worst[1]);
    if (traffic_cycles > 0) begin
      $display("cell_ready low in %0d of %0d cycles with cells in flight (%.2f%%), longest %0d", ready_low_cycles,
               traffic_cycles, 100.0 * real'(ready_low_cycles) / real'(traffic_cycles), ready_low_longest);
    end
    $display("clear cycles beyond the sweep: %0d to %0d", clear_overhead[0], clear_overhead[1]);
  endtask

  // TESTS
  // Full rate, both layers, outputs always ready. The rate of cell_ready drops is the one the specification
  // gives for partition 3 with a cell offered every cycle.
  task automatic test_workload();
    real low_percent;
    reference.residue = 3;
    set_arrangement(ARRANGE_SPLIT);
    clear_all("workload");
    configure(make_config(3, 2, 1, 2, 3), "workload");
    run_symbols(24, "workload");
    $display("FIGURE cycles %0d", last_transfer_cycle - first_accept_cycle + 1);
    $display("FIGURE load_start_ns %0d", longint'(first_accept_ns));
    $display("FIGURE load_end_ns %0d", longint'(last_transfer_ns));
    low_percent = 100.0 * real'(ready_low_cycles) / real'(traffic_cycles);
    if (low_percent > 2.6) begin
      fail($sformatf("cell_ready low in %.2f%% of the cycles at full rate, at most 2.6%% allowed", low_percent));
    end
  endtask

  // Every interleave code of one mode on both layers, in the split, one-layer and one-segment arrangements.
  // The partition's carriers are i = 3 - mode (mod 4), so 95 - m takes the values mode + 4j, which pass every
  // remainder mod 5 by 16 + mode. Each code runs until those lines have delivered stored cells, so that every
  // entry of the delay-address tables has been used for a wrap.
  task automatic test_codes(int mode);
    logic [1:0] arrangements[3] = '{ARRANGE_SPLIT, ARRANGE_ONE_LAYER, ARRANGE_ONE_SEGMENT};
    part_config_t next;
    int symbols;
    int code_b;
    reference.residue = 3 - mode;
    clear_all("codes");
    foreach (arrangements[a]) begin
      set_arrangement(arrangements[a]);
      for (int code = 0; code < 8; code++) begin
        code_b = (code + 3 + a) % 8;
        next = make_config(mode, code, code_b, (code + a) % 4, (code + 1) % 4);
        configure(next, "codes");
        symbols = 2;
        for (int layer = 0; layer < 2; layer++) begin
          if (layer_slot_set[layer] != 0 && !next.block[layer]) begin
            symbols = max_int(symbols, interleave_length(mode, next.interleave[layer]) * (16 + mode) + 2);
          end
        end
        $display("%t mode %0d arrangement %0d codes %0d/%0d blocked %0d/%0d, %0d symbols", $realtime, mode,
                 arrangements[a], code, code_b, next.block[0], next.block[1], symbols);
        run_symbols(symbols, "codes");
      end
    end
  endtask

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Blocked layers with filled lines: soft bits 0, and the lines carry on unchanged once the block is lifted.
  // Every modulation code, the unused ones included, on both layers.
  task automatic test_blocked();
    part_config_t next;
    reference.residue = 1;
    set_arrangement(ARRANGE_SPLIT);
    clear_all("blocked");
    configure(make_config(3, 1, 1, 3, 2), "blocked");
    run_symbols(4, "blocked fill");
    for (int n = 0; n < 24; n++) begin
      next = make_config(3, 1, 1, n % 8, (n + 5) % 8);
      next.block[0] = (n % 3 == 1) || (n % 7 == 3);
      next.block[1] = (n % 3 == 2) || (n % 7 == 3);
      // a blocked layer may carry an unsupported code, which needs no clear
      if (next.block[0] && n % 2 == 0) next.interleave[0] = 4 + n % 4;
      if (next.block[1] && n % 2 == 1) next.interleave[1] = 3 + n % 5;
      configure(next, "blocked");
      run_symbols(1 + n % 3, "blocked");
    end

    // one layer with code 3, unsupported in slots 1 and 2, then one segment where layer B has no cells
    set_arrangement(ARRANGE_ONE_LAYER);
    configure(make_config(3, 3, 0, 2, 3), "blocked one layer");
    run_symbols(3, "blocked one layer");
    configure(make_config(3, 2, 0, 3, 3), "one layer");
    run_symbols(5, "one layer");
    set_arrangement(ARRANGE_ONE_SEGMENT);
    next = make_config(3, 2, 7, 1, 2);
    next.block[1] = 1'b1;
    configure(next, "one segment");
    run_symbols(3, "one segment");
  endtask

  // One soft stream held: the other layer must finish every queued cell within its credits, and the held
  // layer keeps its offered transfer. Then random stalls, and ready given only in answer to valid.
  task automatic test_hold(bit held);
    int waited;
    reference.residue = 2;
    set_arrangement(ARRANGE_SPLIT);
    clear_all("hold");
    configure(make_config(3, 1, 2, 3, 2), "hold");
    run_symbols(3, "hold fill");
    for (int round = 0; round < 3; round++) begin
      layer_policy = round;
      ready_mode[held] = READY_HOLD;
      queue_symbols(2);
      waited = 0;
      while (pending_size(!held) > 0 || in_flight[!held] > 0) begin
        step();
        waited++;
        if (waited > 2000) begin
          fail($sformatf("layer %0d did not finish while layer %0d was held", !held, held));
          finish_bench();
        end
      end
      step(400 + 600 * round);
      if (in_flight[held] != CREDITS) begin
        fail($sformatf("held layer has %0d cells in flight, expected %0d", in_flight[held], CREDITS));
      end
      ready_mode[held] = READY_ALWAYS;
      wait_drained("hold release");
    end

    ready_mode = '{READY_RANDOM, READY_RANDOM};
    ready_percent = '{30, 60};
    gap_percent = 10;
    layer_policy = 1;
    run_symbols(4, "random stalls");
    ready_mode[held] = READY_ANSWER;
    ready_percent = '{40, 40};
    gap_percent = 0;
    layer_policy = 0;
    run_symbols(4, "ready in answer");
  endtask

  // A clear of every slot set at every point the contract allows: on an idle partition, in the first cycle in
  // which stat_busy is low after traffic, together with the first cell of the next symbol, together with a
  // configuration change, and in the first cycle after the previous clear has ended.
  task automatic test_clears();
    logic [2:0] slots;
    reference.residue = 2;
    set_arrangement(ARRANGE_SPLIT);
    clear_all("clears");
    configure(make_config(3, 1, 1, 3, 3), "clears");
    run_symbols(4, "clears fill");
    for (int order = 0; order < 8; order++) begin
      slots = 3'(order * 5 + 3);
      layer_policy = order % 4;

      // pointers of the lines of 5 and 9 symbols stand inside a word, and those lines deliver after the clear
      wait_drained("clear idle");
      step(rng.range(1, 20));
      pulse_clear(slots);
      wait_clear_end("clear idle");
      run_symbols(11 + order % 3, "after clear idle");

      queue_symbols(1);
      wait_drained("clear at busy fall");
      pulse_clear(slots);
      wait_clear_end("clear at busy fall");
      run_symbols(1, "after clear at busy fall");

      step(rng.range(0, 3));
      queue_symbols(1);
      pulse_clear(slots);
      if (in_flight[0] + in_flight[1] != 1) begin
        fail($sformatf("bench: no cell accepted together with cfg_clear (order %0d, in flight %0d/%0d, pending %0d/%0d)", order, in_flight[0], in_flight[1], pending_a.size(), pending_b.size()));
      end
      wait_clear_end("clear with a cell");
      wait_drained("clear with a cell");
      run_symbols(1, "after clear with a cell");

      wait_drained("clear with a configuration");
      drive_config(make_config(3, 1, 1, order % 4, (order + 2) % 4));
      queue_symbols(1);
      pulse_clear(slots);
      wait_clear_end("clear with a configuration");

      // the previous clear has just ended
      if (slots == 3'b000) begin
        wait_drained("clear after a clear");
      end
      pulse_clear(~slots);
      wait_clear_end("clear after a clear");
      run_symbols(2, "after two clears");
    end
  endtask

  // core_rst_n in the middle of traffic, of a clear and of held outputs, at several offsets into the cycle.
  // A cell and a clear are offered in the first cycle after each reset.
  task automatic test_reset();
    part_config_t next;
    reference.residue = 3;
    set_arrangement(ARRANGE_SPLIT);
    next = make_config(3, 2, 1, 3, 2);
    clear_all("reset");
    configure(next, "reset");
    for (int round = 0; round < 8; round++) begin
      case (round % 4)
        1: begin
          ready_mode = '{READY_HOLD, READY_HOLD};
        end
        2: begin
          // cells wait at the input while the clear runs
          pulse_clear(3'(round) | 3'b001);
          ready_mode = '{READY_RANDOM, READY_ALWAYS};
        end
        3: begin
          ready_mode = '{READY_ALWAYS, READY_ANSWER};
        end
        default: ;
      endcase
      queue_symbols(4);
      step(rng.range(60, 700));
      core_reset(0.3 + real'(round) * 1.3, 1 + round % 3);
      ready_mode = '{READY_ALWAYS, READY_ALWAYS};
      if (round % 2 == 0) begin
        queue_symbols(1);
        pulse_clear(3'b111);
        wait_clear_end("clear after reset");
      end else begin
        // no clear: cells that make no bank access are exact without one
        next = make_config(3, 0, 1, 2, 3);
        next.block[1] = 1'b1;
        drive_config(next);
        run_symbols(2, "bypass after reset");
        clear_all("reset");
        next = make_config(3, 2, 1, 3, 2);
        drive_config(next);
      end
      run_symbols(2, "after reset");
    end
  endtask

  // Lines of d <= 95 symbols wrap at least once, with stalls on both outputs
  task automatic test_long();
    reference.residue = 1;
    set_arrangement(ARRANGE_SPLIT);
    clear_all("long");
    configure(make_config(3, 1, 1, 3, 3), "long");
    ready_mode = '{READY_RANDOM, READY_ANSWER};
    ready_percent = '{95, 95};
    layer_policy = 4;
    run_symbols(100, "long");
  endtask

  // Random configurations, arrangements, stalls, gaps, clears and resets
  task automatic test_random();
    logic [1:0] arrangements[3] = '{ARRANGE_SPLIT, ARRANGE_ONE_LAYER, ARRANGE_ONE_SEGMENT};
    part_config_t next;
    int mode;
    reference.residue = rng.range(0, 3);
    clear_all("random");
    mode = 3;
    for (int round = 0; round < 40; round++) begin
      if (rng.chance(20)) begin
        mode = rng.range(1, 3);
      end
      set_arrangement(arrangements[rng.range(0, 2)]);
      next = make_config(mode, rng.chance(70) ? rng.range(0, 3) : rng.range(0, 7),
                         rng.chance(70) ? rng.range(0, 2) : rng.range(0, 7), rng.range(0, 7), rng.range(0, 7));
      if (rng.chance(10)) next.block[0] = 1'b1;
      if (rng.chance(10)) next.block[1] = 1'b1;
      if (next.mode != setup.mode) begin
        wait_drained("random mode");
        configure(next, "random", 3'b111);
      end else begin
        configure(next, "random", rng.chance(15) ? 3'(rng.range(0, 7)) : 3'b000);
      end
      for (int layer = 0; layer < 2; layer++) begin
        ready_mode[layer] = rng.chance(50) ? READY_ALWAYS : rng.range(READY_RANDOM, READY_ANSWER);
        ready_percent[layer] = rng.range(20, 100);
      end
      gap_percent = rng.chance(50) ? 0 : rng.range(1, 60);
      layer_policy = rng.range(0, 4);
      queue_symbols(rng.range(1, 5));
      if (rng.chance(12)) begin
        step(rng.range(1, 400));
        core_reset(real'(rng.range(1, 100)) / 10.0, rng.range(1, 4));
        pulse_clear(3'b111);
        wait_clear_end("random reset");
      end
      wait_drained("random", DRAIN_WAIT_CYCLES * 4);
      ready_mode = '{READY_ALWAYS, READY_ALWAYS};
    end
  endtask

  // WATCHDOG
  real watchdog_us = 20000.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %.0f us", watchdog_us));
    finish_bench();
  end

  // MAIN
  int mode_argument = 3;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mode=%d", mode_argument));
    start_bench();
    case (test_name)
      "workload": test_workload();
      "codes": test_codes(mode_argument);
      "blocked": test_blocked();
      "hold_a": test_hold(1'b0);
      "hold_b": test_hold(1'b1);
      "clears": test_clears();
      "reset": test_reset();
      "long": test_long();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
    wait_drained("end");
    step(4);
    if (pending_a.size() + pending_b.size() + expected_a.size() + expected_b.size() != 0) begin
      fail("cells left at the end");
    end
    report_figures();
    finish_bench();
  end

endmodule
