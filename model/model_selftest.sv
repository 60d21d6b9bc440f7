module model_selftest;
  import deint_model_pkg::*;

  int failures = 0;
  int checks = 0;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("SELFTEST MISMATCH: %s", what);
    end
  endfunction

  // REFERENCE CHECK SUMS
  // Written out from the difference set here, apart from the codec.
  function automatic int failing_checks(logic [183:0] word);
    bit [272:0] code;
    bit sum;
    int count;
    code = '0;
    for (int u = 0; u < 184; u++)
      code[183 - u] = word[u];
    count = 0;
    for (int s = 0; s < 273; s++) begin
      sum = 1'b0;
      foreach (TMCC_DIFFERENCE_SET[n])
        sum ^= code[(TMCC_DIFFERENCE_SET[n] + s) % 273];
      count += int'(sum);
    end
    return count;
  endfunction

  // CARRIER STREAM
  function automatic carrier_t make_carrier(int segment, int k, logic [7:0] tag, logic [9:0] i, logic [9:0] q,
                                            logic [3:0] csi);
    carrier_t c;
    c.i = i;
    c.q = q;
    c.csi = csi;
    c.index = 13'(k);
    c.symbol = tag;
    c.segment = 4'(segment);
    return c;
  endfunction

  function automatic logic [9:0] data_i(int segment, int k, logic [7:0] tag);
    return 10'((k * 37 + segment * 101 + int'(tag) * 13) % 1024);
  endfunction

  function automatic logic [9:0] data_q(int segment, int k, logic [7:0] tag);
    return 10'((k * 11 + segment * 53 + int'(tag) * 29 + 512) % 1024);
  endfunction

  // One whole symbol. TMCC carriers carry 'sign' in I. Returns the passed record, or null.
  function automatic passed_symbol_t send_symbol(eq_model eq, int mode, bit three_segment, logic [7:0] tag,
                                                 bit sign);
    passed_symbol_t out;
    passed_symbol_t result;
    int order[3];
    int segments;
    logic [9:0] i;
    result = null;
    order = three_segment ? '{1, 0, 2} : '{0, 0, 0};
    segments = three_segment ? 3 : 1;
    for (int step = 0; step < segments; step++)
      for (int k = 0; k < carriers_per_segment(mode); k++) begin
        i = data_i(order[step], k, tag);
        if (carrier_kind(mode, k, tag) == KIND_TMCC)
          i = sign ? -10'sd100 : 10'sd100;
        if (eq.carrier(make_carrier(order[step], k, tag, i, data_q(order[step], k, tag), 4'(k % 16)), out))
          result = out;
      end
    return result;
  endfunction

  // Symbols whose TMCC bits are the 'count' high bits of 'pattern', the first bit first
  function automatic void send_bits(eq_model eq, int mode, bit three_segment, inout logic [7:0] tag, inout bit sign,
                                    input logic [15:0] pattern, input int count);
    for (int n = 0; n < count; n++) begin
      sign ^= pattern[15 - n];
      void'(send_symbol(eq, mode, three_segment, tag, sign));
      tag++;
    end
  endfunction

  // From a fresh decoder: one bit without reference, then w0, so lock is taken at frame position 16
  function automatic void acquire_lock(eq_model eq, int mode, bit three_segment, inout logic [7:0] tag,
                                       inout bit sign);
    void'(send_symbol(eq, mode, three_segment, tag, sign));
    tag++;
    send_bits(eq, mode, three_segment, tag, sign, SYNC_W0, 16);
  endfunction

  // After a decoder restart: the next symbol votes 0 although its signs all differ from the last symbol, and
  // w0 completed with it is 16 bits since the restart, one short of a lock. 'restarts' is the count expected
  // after that symbol.
  function automatic void check_restart(eq_model eq, int mode, bit three_segment, inout logic [7:0] tag,
                                        inout bit sign, input int restarts, input string what);
    sign = ~sign;
    void'(send_symbol(eq, mode, three_segment, tag, sign));
    tag++;
    check(!eq.locked && eq.held && eq.decoder_restarts == restarts, {what, ": lock dropped and held set"});
    check(eq.history[0] == 1'b0 && eq.bits_collected == 1, {what, ": first bit is 0 without reference"});
    send_bits(eq, mode, three_segment, tag, sign, SYNC_W0 << 1, 15);
    check(eq.history == SYNC_W0 && !eq.locked, {what, ": no lock on w0 within 16 bits"});
  endfunction

  // TESTS
  task automatic test_code();
    tmcc_codec codec;
    logic [203:0] frame;
    logic [203:0] odd_frame;
    logic [183:0] word;
    logic [183:0] received;
    logic [183:0] corrected;
    logic [183:0] expected;
    logic [101:0] info;
    layer_set_m set;
    bit clean;
    int position;
    int errors;
    int flips[4];
    int pattern[9];
    codec = new();
    check(codec.generator_degree == 82, "generator degree");

    set = {1'b1, 13'b001_001_010_0001, 13'b011_011_001_0010};
    info = codec.info_bits(2'b00, 4'b1111, 1'b0, codec.tmcc_set(set), codec.tmcc_set(set));
    frame = codec.frame_bits(info, 1'b0);
    word = frame[203:20];
    check(frame[0] == 1'b0, "B0");
    check(frame[16:1] == 16'b0111011110101100, "B1..B16 hold w0 with B1 first");
    odd_frame = codec.frame_bits(info, 1'b1);
    check(odd_frame[16:1] == 16'b1000100001010011, "B1..B16 hold w1 with B1 first");
    check(frame[19:17] == 3'b111, "B17..B19");
    check(frame[121:20] == info, "information bits");
    check(frame[25:22] == 4'b1111 && frame[27] == 1'b1 && frame[40:28] == 13'b1000_010_100_100, "field order");
    check(frame[121:107] == '1, "unused bits");
    check(failing_checks(word) == 0, "encoded frame satisfies all 273 checks");
    for (int trial = 0; trial < 20; trial++) begin
      info = 102'({$urandom(), $urandom(), $urandom(), $urandom()});
      frame = codec.frame_bits(info, trial[0]);
      word = frame[203:20];
      check(failing_checks(word) == 0, $sformatf("random information %0d is a codeword", trial));
    end

    // up to 8 errors are corrected
    for (int trial = 0; trial < 200; trial++) begin
      info = 102'({$urandom(), $urandom(), $urandom(), $urandom()});
      word = codec.encode(info);
      received = word;
      errors = 1 + trial % 8;
      for (int e = 0; e < errors; e++) begin
        do
          position = $urandom_range(183, 0);
        while (received[position] != word[position]);
        received[position] = ~received[position];
      end
      clean = codec.decode(received, corrected);
      check(clean && corrected == word, $sformatf("%0d errors corrected (trial %0d)", errors, trial));
    end

    // 9 errors, each on its own line through code position 100: all nine are repaired, and 35, 64, 100 and
    // 139 flip, so the word fails the check
    pattern = '{120, 80, 61, 56, 50, 48, 21, 14, 3};
    flips = '{35, 64, 100, 139};
    word = codec.encode(info);
    received = word;
    foreach (pattern[n])
      received[183 - pattern[n]] = ~received[183 - pattern[n]];
    expected = word;
    foreach (flips[n])
      expected[183 - flips[n]] = ~expected[183 - flips[n]];
    clean = codec.decode(received, corrected);
    check(!clean, "9-error pattern flagged");
    check(corrected == expected, "9-error pattern miscorrects positions 35, 64, 100 and 139");

    // a single error in the shortened part cannot be sent, but one in a parity bit is repaired
    received = word;
    received[183] = ~received[183];
    clean = codec.decode(received, corrected);
    check(clean && corrected == word, "parity position 0 corrected");
  endtask

  task automatic test_carriers();
    int count[4];
    for (int mode = 1; mode <= 3; mode++)
      for (int phase = 0; phase < 4; phase++) begin
        count = '{0, 0, 0, 0};
        for (int k = 0; k < carriers_per_segment(mode); k++)
          count[carrier_kind(mode, k, 8'(phase + 4 * mode))]++;
        check(count[KIND_DATA] == data_per_segment(mode),
              $sformatf("mode %0d phase %0d data carriers %0d", mode, phase, count[KIND_DATA]));
        check(count[KIND_PILOT] == 9 << (mode - 1) && count[KIND_TMCC] == 1 << (mode - 1) &&
              count[KIND_AC] == 1 << mode, $sformatf("mode %0d phase %0d pilot, TMCC and AC counts", mode, phase));
      end
    check(carrier_kind(1, 49, 8'd0) == KIND_TMCC && carrier_kind(3, 373, 8'd7) == KIND_TMCC, "TMCC positions");
    check(carrier_kind(2, 172, 8'd1) == KIND_AC && carrier_kind(1, 3, 8'd5) == KIND_PILOT, "AC and pilot positions");
    check(carrier_kind(1, 3, 8'd6) == KIND_DATA, "pilot moves with the tag");
  endtask

  task automatic test_quantize_demap();
    check(quantize(10'sd511) == 5'sd15, "quantize 511");
    check(quantize(-10'sd512) == -5'sd16, "quantize -512");
    check(quantize(10'sd15) == 5'sd0 && quantize(10'sd16) == 5'sd1, "quantize rounding at 16");
    check(quantize(-10'sd16) == 5'sd0 && quantize(-10'sd17) == -5'sd1, "quantize rounding at -16");
    check(make_cell(10'sd160, -10'sd96, 4'b1101) == {5'sd5, -5'sd3, 2'b11}, "cell packing");

    check(demap({5'sd5, -5'sd3, 2'd3}, 3'd3) == 24'hFCD0B7, "64QAM (5, -3) class 3");
    check(demap({5'sd5, -5'sd3, 2'd3}, 3'd2) == 24'h00D0B7, "16QAM (5, -3) class 3");
    check(demap({5'sd5, -5'sd3, 2'd3}, 3'd1) == 24'h0000B7, "QPSK (5, -3) class 3");
    check(demap({-5'sd16, 5'sd15, 2'd2}, 3'd2) == 24'h007778, "16QAM saturation");
    check(demap({5'sd1, -5'sd1, 2'd1}, 3'd1) == 24'h0000F0, "QPSK floor of small values");
    check(demap({5'sd0, 5'sd0, 2'd3}, 3'd3) == 24'h338800, "64QAM origin");
    check(demap({5'sd5, -5'sd3, 2'd3}, 3'd0) == 24'h0, "DQPSK gives zero");
    check(demap({5'sd5, -5'sd3, 2'd3}, 3'd4) == 24'h0, "unused modulation gives zero");
    check(demap({5'sd5, -5'sd3, 2'd0}, 3'd3) == 24'h0, "class 0 gives zero");
  endtask

  task automatic test_positions();
    bit seen[2][1152];
    bit second_layer;
    int position;
    int misses;
    logic [1:0] arrangements[3];
    arrangements = '{ARRANGE_ONE_SEGMENT, ARRANGE_SPLIT, ARRANGE_ONE_LAYER};
    for (int mode = 1; mode <= 3; mode++)
      foreach (arrangements[a]) begin
        foreach (seen[l, p])
          seen[l][p] = 1'b0;
        for (int segment = 0; segment < ((a == 0) ? 1 : 3); segment++)
          for (int r = 0; r < data_per_segment(mode); r++) begin
            cell_position(mode, arrangements[a], segment, r, second_layer, position);
            seen[second_layer][position] = 1'b1;
          end
        misses = 0;
        for (int p = 0; p < layer_length(mode, arrangements[a], 1'b0); p++)
          misses += int'(!seen[0][p]);
        for (int p = 0; p < layer_length(mode, arrangements[a], 1'b1); p++)
          misses += int'(!seen[1][p]);
        check(misses == 0, $sformatf("mode %0d arrangement %0d fills every position", mode, a));
      end
    cell_position(1, ARRANGE_SPLIT, 2, 5, second_layer, position);
    check(second_layer && position == 2 * ((13 * 5 + 7 + 2) % 96) + 1, "split outer position");
    cell_position(2, ARRANGE_ONE_LAYER, 1, 0, second_layer, position);
    check(!second_layer && position == 192 + 2 * 8, "one-layer outer position");
    check(arrangement_of({1'b1, 13'h0401, 13'h0D02}, 1'b1) == ARRANGE_SPLIT, "reset override set is split");
    check(arrangement_of({1'b0, 13'h0401, 13'h0D02}, 1'b1) == ARRANGE_UNSUPPORTED, "split needs partial");
    check(arrangement_of({1'b0, 13'h0403, 13'h1FFF}, 1'b1) == ARRANGE_ONE_LAYER, "one layer with B unused");
    check(arrangement_of({1'b0, 13'h0400, 13'h0D02}, 1'b0) == ARRANGE_UNSUPPORTED, "one segment needs A");
  endtask

  function automatic cell_m known_cell(int symbol, int p);
    return 12'((symbol * 97 + p * 5 + 1) % 4096);
  endfunction

  function automatic passed_symbol_t core_symbol(int mode, logic [1:0] arrangement, layer_set_m set,
                                                 logic [7:0] tag, int symbol);
    passed_symbol_t s;
    s = new();
    s.tag = tag;
    s.mode = 2'(mode);
    s.three_segment = arrangement != ARRANGE_ONE_SEGMENT;
    s.arrangement = arrangement;
    s.set = set;
    s.override_enable = 1'b1;
    for (int p = 0; p < layer_length(mode, arrangement, 1'b0); p++)
      s.cells_a.push_back(known_cell(symbol, p));
    for (int p = 0; p < layer_length(mode, arrangement, 1'b1); p++)
      s.cells_b.push_back(known_cell(symbol + 1000, p));
    return s;
  endfunction

  task automatic test_delay_line();
    core_model core;
    passed_symbol_t s;
    logic [23:0] soft_a[$];
    logic [23:0] soft_b[$];
    logic [31:0] param;
    layer_set_m set;
    int delay;
    int wrong;
    core = new();

    // mode 3, one segment, A interleave code 1 (I = 1); carrier 55 has m = 83, so d = 12
    set = {1'b0, 13'b001_000_001_0001, 13'h1FFF};
    check(delay_cells(3, 1, 55) == 12 && delay_cells(3, 1, 151) == 12 && delay_cells(3, 1, 19) == 0,
          "delays of carriers 55, 151 and 19");
    for (int n = 0; n < 30; n++) begin
      core.process(core_symbol(3, ARRANGE_ONE_SEGMENT, set, 8'(n), n), soft_a, soft_b, param);
      check(core.cells_a[55] == ((n >= 12) ? known_cell(n - 12, 55) : 12'h0),
            $sformatf("d = 12 line, symbol %0d", n));
      check(core.cells_a[19] == known_cell(n, 19), $sformatf("d = 0 bypass, symbol %0d", n));
      wrong = 0;
      for (int p = 0; p < 384; p++) begin
        delay = delay_cells(3, 1, p);
        if (core.cells_a[p] != ((n >= delay) ? known_cell(n - delay, p) : 12'h0))
          wrong++;
        if (soft_a[p] != demap(core.cells_a[p], 3'd1))
          wrong++;
      end
      check(wrong == 0, $sformatf("every carrier delayed and demapped, symbol %0d", n));
      check(soft_b.size() == 0 && param == {4'b0000, 4'hF, 3'd7, 3'd7, 3'd7, 4'd1, 3'd1, 3'd0, 3'd1, 2'd3},
            $sformatf("tmcc_param %h, symbol %0d", param, n));
    end

    // tag gap: every bank cleared and counted
    core.process(core_symbol(3, ARRANGE_ONE_SEGMENT, set, 8'd40, 40), soft_a, soft_b, param);
    check(core.last_clear_slots == 3'b111 && core.errors == 1 && core.cells_a[55] == 12'h0, "tag gap clears");

    // interleave change clears A's slot and the line refills from zero
    set = {1'b0, 13'b001_000_010_0001, 13'h1FFF};
    core.process(core_symbol(3, ARRANGE_ONE_SEGMENT, set, 8'd41, 41), soft_a, soft_b, param);
    check(core.last_clear_slots == 3'b001 && core.cells_a[55] == 12'h0 && core.cells_a[19] == known_cell(41, 19),
          "interleave change clears slot 0");
    check(core.symbols == 32 && core.tag_gaps == 1, "symbol and gap counters");
  endtask

  task automatic test_parameters();
    core_model core;
    logic [23:0] soft_a[$];
    logic [23:0] soft_b[$];
    logic [31:0] param;
    layer_set_m set;
    int nonzero;
    core = new();

    // QPSK to 16QAM with I = 1 in mode 3: the old modulation holds for 95 symbols
    set = {1'b1, 13'b001_000_001_0001, 13'b011_010_001_0010};
    core.process(core_symbol(3, ARRANGE_SPLIT, set, 8'd0, 0), soft_a, soft_b, param);
    set = {1'b1, 13'b010_001_001_0001, 13'b011_010_001_0010};
    for (int n = 1; n <= 97; n++) begin
      core.process(core_symbol(3, ARRANGE_SPLIT, set, 8'(n), n), soft_a, soft_b, param);
      if (n == 1 || n == 95)
        check(param[7:2] == {3'd0, 3'd1} && core.last_clear_slots == 3'b000,
              $sformatf("old modulation at symbol %0d", n));
      if (n == 96 || n == 97)
        check(param[7:2] == {3'd1, 3'd2}, $sformatf("new modulation at symbol %0d", n));
    end
    check(param[17:15] == 3'd3 && param[30] == 1'b0 && param[31] == 1'b0, "layer B untouched");

    // three changes within 95 symbols: the queue keeps the first and the newest
    set = {1'b1, 13'b010_001_001_0001, 13'b001_010_001_0010};
    core.process(core_symbol(3, ARRANGE_SPLIT, set, 8'd98, 98), soft_a, soft_b, param);
    set = {1'b1, 13'b010_001_001_0001, 13'b010_011_001_0010};
    core.process(core_symbol(3, ARRANGE_SPLIT, set, 8'd99, 99), soft_a, soft_b, param);
    set = {1'b1, 13'b010_001_001_0001, 13'b011_100_001_0010};
    for (int n = 100; n <= 195; n++) begin
      core.process(core_symbol(3, ARRANGE_SPLIT, set, 8'(n), n), soft_a, soft_b, param);
      if (n == 192)
        check(param[20:15] == {3'd2, 3'd3}, "old B modulation until symbol 192");
      if (n == 193)
        check(param[20:15] == {3'd2, 3'd1}, "first queued change at symbol 193");
      if (n == 194)
        check(param[20:15] == {3'd2, 3'd1}, "overwritten change never applies");
      if (n == 195)
        check(param[20:15] == {3'd4, 3'd3}, "newest change at symbol 195");
    end

    // B interleave code 3 on the outer segments is unsupported; A is unaffected
    set = {1'b1, 13'b010_001_001_0001, 13'b011_010_011_0010};
    core.process(core_symbol(3, ARRANGE_SPLIT, set, 8'd196, 196), soft_a, soft_b, param);
    nonzero = 0;
    foreach (soft_b[p])
      nonzero += int'(soft_b[p] != 24'h0);
    check(param[31] == 1'b1 && param[30] == 1'b0 && nonzero == 0 && soft_b.size() == 768, "B blocked");
    check(core.last_clear_slots == 3'b110 && core.unsupported_b, "B slots cleared on the change");
    nonzero = 0;
    foreach (soft_a[p])
      nonzero += int'(soft_a[p] != 24'h0);
    check(nonzero > 0 && core.cells_a[19] == known_cell(196, 19), "A keeps running");
  endtask

  task automatic test_core_clarifications();
    core_model core;
    passed_symbol_t s;
    logic [23:0] soft_a[$];
    logic [23:0] soft_b[$];
    logic [31:0] param;
    layer_set_m set;
    int nonzero;
    core = new();

    // held comes from the record alone, override or not
    set = {1'b1, 13'b001_000_001_0001, 13'b011_010_001_0010};
    s = core_symbol(3, ARRANGE_SPLIT, set, 8'd0, 0);
    s.held = 1'b1;
    core.process(s, soft_a, soft_b, param);
    check(param[29] == 1'b1, "held bit from the record with override set");
    s = core_symbol(3, ARRANGE_SPLIT, set, 8'd1, 1);
    s.override_enable = 1'b0;
    core.process(s, soft_a, soft_b, param);
    check(param[29] == 1'b0, "held bit 0 from the record without override");

    // layer B without cells is never unsupported, while the same codes block B in split and A anywhere
    core = new();
    set = {1'b0, 13'b001_000_001_0011, 13'b011_010_111_1111};
    core.process(core_symbol(3, ARRANGE_ONE_LAYER, set, 8'd0, 0), soft_a, soft_b, param);
    check(param[31:30] == 2'b00 && !core.unsupported_b && soft_b.size() == 0, "one layer, B code 7 not flagged");
    set = {1'b0, 13'b001_000_001_0001, 13'b011_010_100_0010};
    core.process(core_symbol(3, ARRANGE_ONE_SEGMENT, set, 8'd1, 1), soft_a, soft_b, param);
    check(param[31:30] == 2'b00 && !core.unsupported_b, "one segment, B code 4 not flagged");
    set = {1'b0, 13'b001_000_100_0001, 13'b011_010_100_0010};
    core.process(core_symbol(3, ARRANGE_ONE_SEGMENT, set, 8'd2, 2), soft_a, soft_b, param);
    check(param[31:30] == 2'b01 && core.unsupported_a && !core.unsupported_b, "one segment, A code 4 flagged");
    set = {1'b0, 13'b001_000_001_0011, 13'b011_010_011_1111};
    core.process(core_symbol(3, ARRANGE_ONE_LAYER, set, 8'd3, 3), soft_a, soft_b, param);
    check(param[31:30] == 2'b00, "one layer, B code 3 not flagged");
    set = {1'b0, 13'b001_000_011_0011, 13'b011_010_001_1111};
    core.process(core_symbol(3, ARRANGE_ONE_LAYER, set, 8'd4, 4), soft_a, soft_b, param);
    check(param[31:30] == 2'b01, "one layer, A code 3 on the outer slots flagged");
    set = {1'b1, 13'b001_000_001_0001, 13'b011_010_100_0010};
    core.process(core_symbol(3, ARRANGE_SPLIT, set, 8'd5, 5), soft_a, soft_b, param);
    nonzero = 0;
    foreach (soft_b[p])
      nonzero += int'(soft_b[p] != 24'h0);
    check(param[31:30] == 2'b10 && nonzero == 0 && soft_b.size() == 768, "split, B code 4 flagged and blocked");

    // a tag gap leaves a queued change in place: QPSK to 16QAM at n = 1 + 95
    core = new();
    set = {1'b1, 13'b001_000_001_0001, 13'b011_010_001_0010};
    core.process(core_symbol(3, ARRANGE_SPLIT, set, 8'd0, 0), soft_a, soft_b, param);
    set = {1'b1, 13'b010_001_001_0001, 13'b011_010_001_0010};
    core.process(core_symbol(3, ARRANGE_SPLIT, set, 8'd1, 1), soft_a, soft_b, param);
    core.process(core_symbol(3, ARRANGE_SPLIT, set, 8'd50, 2), soft_a, soft_b, param);
    check(core.last_clear_slots == 3'b111 && core.tag_gaps == 1 && param[7:2] == {3'd0, 3'd1},
          "tag gap clears and keeps the old modulation");
    for (int n = 3; n <= 96; n++) begin
      core.process(core_symbol(3, ARRANGE_SPLIT, set, 8'(48 + n), n), soft_a, soft_b, param);
      if (n == 95)
        check(param[7:2] == {3'd0, 3'd1}, "queued change still pending after the gap");
      if (n == 96)
        check(param[7:2] == {3'd1, 3'd2}, "queued change applies on time after the gap");
    end

    // an interleave change resets A's queue: its own modulation is current at once and the entry is dropped
    set = {1'b1, 13'b011_011_001_0001, 13'b011_010_001_0010};
    core.process(core_symbol(3, ARRANGE_SPLIT, set, 8'd145, 97), soft_a, soft_b, param);
    check(param[7:2] == {3'd1, 3'd2}, "64QAM queued");
    set = {1'b1, 13'b001_100_010_0001, 13'b011_010_001_0010};
    for (int n = 98; n <= 193; n++) begin
      core.process(core_symbol(3, ARRANGE_SPLIT, set, 8'(48 + n), n), soft_a, soft_b, param);
      if (n == 98)
        check(param[7:2] == {3'd4, 3'd1} && core.last_clear_slots == 3'b001 &&
              soft_a[19] == demap(known_cell(98, 19), 3'd1) && soft_a[19] != 24'h0,
              "interleave change makes QPSK current at once");
      if (n == 192 || n == 193)
        check(param[7:2] == {3'd4, 3'd1}, $sformatf("dropped entry never applies, symbol %0d", n));
    end

    // a mode change resets both queues to the symbol's own values
    set = {1'b1, 13'b010_001_010_0001, 13'b001_011_001_0010};
    core.process(core_symbol(3, ARRANGE_SPLIT, set, 8'd242, 194), soft_a, soft_b, param);
    set = {1'b1, 13'b011_010_010_0001, 13'b010_100_001_0010};
    core.process(core_symbol(2, ARRANGE_SPLIT, set, 8'd243, 195), soft_a, soft_b, param);
    check(param[1:0] == 2'd2 && param[7:2] == {3'd2, 3'd3} && param[20:15] == {3'd4, 3'd2} &&
          core.last_clear_slots == 3'b111, "mode change makes both layers' values current");
  endtask

  task automatic test_eq();
    eq_model eq;
    tmcc_codec codec;
    passed_symbol_t out;
    logic [203:0] frames[5];
    logic [101:0] info;
    layer_set_m set_x;
    layer_set_m set_y;
    logic [7:0] tag;
    bit sign;
    bit second_layer;
    int position;
    int passed_before;
    int restarts;
    core_model core;
    logic [23:0] soft_a[$];
    logic [23:0] soft_b[$];
    logic [31:0] param;
    eq = new();
    codec = new();
    core = new();

    // override, mode 1 one segment: cell placement
    eq.configure(1, 1'b0, 1'b1, {1'b0, 13'b001_000_000_0001, 13'h1FFF});
    out = send_symbol(eq, 1, 1'b0, 8'd10, 1'b0);
    check(out != null && out.cells_a.size() == 96 && out.cells_b.size() == 0, "one-segment symbol passed");
    if (out != null) begin
      // data carrier r = 0 is k = 0 for tag 10 (pilots at k mod 12 == 6)
      cell_position(1, ARRANGE_ONE_SEGMENT, 0, 0, second_layer, position);
      check(position == 7 && out.cells_a[7] == make_cell(data_i(0, 0, 8'd10), data_q(0, 0, 8'd10), 4'd0),
            "data cell 0 at position 7");
    end

    // order error: a missing carrier abandons the symbol
    for (int k = 0; k < 108; k++)
      if (k != 50)
        void'(eq.carrier(make_carrier(0, k, 8'd11, 10'd0, 10'd0, 4'd0), out));
    check(eq.order_errors == 1, "order error counted");
    out = send_symbol(eq, 1, 1'b0, 8'd12, 1'b0);
    check(out != null && eq.symbols_completed == 2, "next symbol start recovers");

    // order error on a first carrier: a symbol cut short at k = 60 is followed by a whole one, which passes
    for (int k = 0; k < 60; k++)
      void'(eq.carrier(make_carrier(0, k, 8'd13, 10'd0, 10'd0, 4'd0), out));
    out = send_symbol(eq, 1, 1'b0, 8'd14, 1'b0);
    check(eq.order_errors == 2 && out != null && out.tag == 8'd14 && eq.symbols_completed == 3,
          "first carrier after an order error starts");

    // override, mode 2 split: segment 2 data cell 0 lands at B position 2 * ((7 + 2) mod 192) + 1
    eq.configure(2, 1'b1, 1'b1, {1'b1, 13'b001_000_001_0001, 13'b011_010_001_0010});
    out = send_symbol(eq, 2, 1'b1, 8'd15, 1'b0);
    check(out != null && out.arrangement == ARRANGE_SPLIT && out.cells_a.size() == 192 &&
          out.cells_b.size() == 384, "mode 2 split symbol passed");
    if (out != null)
      check(out.cells_b[19] == make_cell(data_i(2, 0, 8'd15), data_q(2, 0, 8'd15), 4'd0), "outer cell placement");

    // vote: two TMCC carriers in mode 2 one segment, a 1-1 tie gives 0 and 2-0 gives 1
    eq.configure(2, 1'b0, 1'b1, {1'b0, 13'b001_000_001_0001, 13'h1FFF});
    void'(send_symbol(eq, 2, 1'b0, 8'd16, 1'b0));
    for (int k = 0; k < 216; k++)
      void'(eq.carrier(make_carrier(0, k, 8'd17, (k == 157) ? -10'sd100 : 10'sd100, 10'd0, 4'd0), out));
    check(eq.history[0] == 1'b0, "tie votes 0");
    for (int k = 0; k < 216; k++)
      void'(eq.carrier(make_carrier(0, k, 8'd18, (k == 49) ? -10'sd100 : 10'sd100, 10'd0, 4'd0), out));
    check(eq.history[0] == 1'b1, "two of two vote 1");
    check(eq.tag_gaps == 0 && eq.order_errors == 2, "no tag gap on consecutive tags");

    // TMCC acquisition without override: two agreeing clean frames, then a countdown to 0 with 8 errors,
    // then two bad sync words
    eq.reset();
    eq.configure(1, 1'b0, 1'b0, '0);
    set_x = {1'b0, 13'b011_010_010_0001, 13'h1FFF};
    set_y = {1'b0, 13'b010_001_011_0001, 13'h1FFF};
    info = codec.info_bits(2'b00, 4'd15, 1'b0, codec.tmcc_set(set_x), codec.tmcc_set(set_x));
    frames[0] = codec.frame_bits(info, 1'b0);
    frames[1] = codec.frame_bits(info, 1'b1);
    info = codec.info_bits(2'b00, 4'd0, 1'b0, codec.tmcc_set(set_x), codec.tmcc_set(set_y));
    frames[2] = codec.frame_bits(info, 1'b0);
    for (int e = 0; e < 8; e++)
      frames[2][30 + 21 * e] = ~frames[2][30 + 21 * e];
    frames[3] = codec.frame_bits(info, 1'b1);
    frames[3][5] = ~frames[3][5];
    frames[4] = codec.frame_bits(info, 1'b0);
    frames[4][16] = ~frames[4][16];

    tag = 8'd200;
    sign = 1'b0;
    passed_before = 0;
    for (int f = 0; f < 5; f++)
      for (int n = 0; n < 204; n++) begin
        sign ^= frames[f][n];
        out = send_symbol(eq, 1, 1'b0, tag, sign);
        tag++;
        if (f == 0 && n == 16)
          check(eq.locked && eq.frame_position == 16, "lock at the 17th bit");
        if (f == 0 && n == 203)
          check(eq.frames_clean == 1 && !eq.set_valid, "first clean frame applies nothing");
        if (f == 1 && n == 203)
          check(eq.frames_clean == 2 && eq.set_valid && eq.applied_set == set_x && out == null,
                "second agreeing frame applies the set");
        if (f == 2 && n == 0)
          check(out != null && out.set == set_x && out.cells_a.size() == 96, "symbols pass after acquisition");
        if (f == 2 && n == 203)
          check(eq.frames_clean == 3 && eq.applied_set == set_y && eq.countdown == 0 && !eq.held,
                "countdown 0 with 8 errors applies the next set");
        if (f == 3 && n == 0)
          check(out != null && out.set == set_y, "next set used from the next symbol");
        if (f == 3 && n == 16)
          check(eq.locked && eq.held && eq.applied_set == set_y && out != null && !out.held,
                "first bad sync word holds, the symbol that saw it records held 0");
        if (f == 3 && n == 17) begin
          check(out != null && out.held, "next symbol records held 1");
          if (out != null) begin
            core.process(out, soft_a, soft_b, param);
            check(param[29] == 1'b1, "held reaches tmcc_param");
          end
        end
        if (f == 4 && n == 16)
          check(!eq.locked && eq.held && eq.applied_set == set_y && eq.frames_decoded == 3,
                "second bad sync word drops lock");
        if (out != null)
          passed_before++;
      end
    check(passed_before == 3 * 204 && eq.order_errors == 0 && eq.tag_gaps == 0, "symbols passed in frames 2 to 4");

    // relock on the next sync word, then a tag gap drops lock at once
    sign ^= frames[0][0];
    void'(send_symbol(eq, 1, 1'b0, tag, sign));
    tag++;
    for (int n = 1; n <= 16; n++) begin
      sign ^= frames[0][n];
      void'(send_symbol(eq, 1, 1'b0, tag, sign));
      tag++;
    end
    check(eq.locked && eq.frame_position == 16, "relock on the sync word");
    restarts = eq.decoder_restarts;
    tag++;
    sign = ~sign;
    out = send_symbol(eq, 1, 1'b0, tag, sign);
    tag++;
    check(!eq.locked && eq.tag_gaps == 1 && eq.held && eq.decoder_restarts == restarts + 1 &&
          eq.history[0] == 1'b0 && eq.bits_collected == 1, "tag gap drops lock and the reference");
    check(out != null && out.held, "gap symbol records held");
    send_bits(eq, 1, 1'b0, tag, sign, SYNC_W0 << 1, 15);
    check(eq.history == SYNC_W0 && !eq.locked, "tag gap: no lock on w0 within 16 bits");

    // with override, a held decoder still gives held 0
    eq.configure(1, 1'b0, 1'b1, set_y);
    out = send_symbol(eq, 1, 1'b0, tag, sign);
    tag++;
    check(eq.held && out != null && !out.held, "override records held 0");
  endtask

  // Link restart, mode change and reception change each restart the decoder from lock
  task automatic test_decoder_restarts();
    eq_model eq;
    passed_symbol_t out;
    layer_set_m set;
    logic [7:0] tag;
    bit sign;
    int restarts;
    eq = new();
    set = {1'b1, 13'b001_000_001_0001, 13'b011_010_001_0010};
    tag = 8'd0;
    sign = 1'b0;

    // link restart with a symbol in progress
    eq.configure(3, 1'b1, 1'b1, set);
    acquire_lock(eq, 3, 1'b1, tag, sign);
    check(eq.locked && !eq.held, "locked before the link restart");
    for (int k = 0; k < 100; k++)
      void'(eq.carrier(make_carrier(1, k, tag, 10'd0, 10'd0, 4'd0), out));
    eq.link_restart();
    check(!eq.locked && eq.held && eq.decoder_restarts == 1 && eq.order_errors == 0 && eq.tag_gaps == 0,
          "link restart drops lock at once and is no order error");
    // the abandoned tag is sent again, so no tag gap hides a kept reference
    check_restart(eq, 3, 1'b1, tag, sign, 1, "link restart");

    // a link restart between symbols changes nothing
    eq.reset();
    eq.configure(3, 1'b1, 1'b1, set);
    acquire_lock(eq, 3, 1'b1, tag, sign);
    restarts = eq.decoder_restarts;
    eq.link_restart();
    check(eq.locked && eq.decoder_restarts == restarts, "link restart between symbols keeps lock");

    // mode change applied at the next symbol start
    eq.reset();
    eq.configure(1, 1'b1, 1'b1, set);
    acquire_lock(eq, 1, 1'b1, tag, sign);
    eq.configure(1, 1'b1, 1'b1, {1'b0, 13'b001_000_001_0011, 13'h1FFF});
    restarts = eq.decoder_restarts;
    void'(send_symbol(eq, 1, 1'b1, tag, sign));
    tag++;
    check(eq.locked && eq.decoder_restarts == restarts, "set change alone keeps lock");
    eq.configure(2, 1'b1, 1'b1, set);
    check(eq.locked, "mode change waits for the symbol start");
    check_restart(eq, 2, 1'b1, tag, sign, eq.decoder_restarts + 1, "mode change");

    // reception change
    eq.reset();
    eq.configure(2, 1'b1, 1'b1, set);
    acquire_lock(eq, 2, 1'b1, tag, sign);
    eq.configure(2, 1'b0, 1'b1, set);
    check_restart(eq, 2, 1'b0, tag, sign, eq.decoder_restarts + 1, "reception change");
  endtask

  initial begin
    void'($urandom(1));
    test_code();
    test_carriers();
    test_quantize_demap();
    test_positions();
    test_delay_line();
    test_parameters();
    test_core_clarifications();
    test_eq();
    test_decoder_restarts();
    if (failures != 0)
      $fatal(1, "SELFTEST FAIL: %0d of %0d checks", failures, checks);
    $display("SELFTEST PASS: %0d checks", checks);
    $finish;
  end

endmodule
