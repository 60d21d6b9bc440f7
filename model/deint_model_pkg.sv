package deint_model_pkg;

  // TYPES
  typedef struct packed {
    logic [9:0] i;
    logic [9:0] q;
    logic [3:0] csi;
    logic [12:0] index;
    logic [7:0] symbol;
    logic [3:0] segment;
  } carrier_t;

  // {partial, A[12:0], B[12:0]}, each layer {modulation[2:0], code_rate[2:0], interleave[2:0], segments[3:0]}
  typedef logic [26:0] layer_set_m;

  typedef logic [11:0] cell_m;                    // {I5, Q5, CSI class}

  localparam logic [1:0] ARRANGE_ONE_SEGMENT = 2'd0;
  localparam logic [1:0] ARRANGE_SPLIT = 2'd1;
  localparam logic [1:0] ARRANGE_ONE_LAYER = 2'd2;
  localparam logic [1:0] ARRANGE_UNSUPPORTED = 2'd3;

  localparam int KIND_DATA = 0;
  localparam int KIND_PILOT = 1;
  localparam int KIND_TMCC = 2;
  localparam int KIND_AC = 3;

  localparam logic [15:0] SYNC_W0 = 16'b0011010111101110;
  localparam logic [15:0] SYNC_W1 = 16'b1100101000010001;

  // Singer difference set of the specification
  localparam int TMCC_DIFFERENCE_SET[17] = '{39, 59, 78, 83, 89, 91, 118, 125, 156, 166, 178, 181, 182, 199,
                                             227, 236, 250};
  localparam int CODE_LENGTH = 273;
  localparam int CODE_USED = 184;
  localparam int CODE_PARITY = 82;

  // SYMBOL RECORD, EQ TO CORE
  class passed_symbol_t;
    logic [7:0] tag;
    logic [1:0] mode;
    logic three_segment;
    logic [1:0] arrangement;
    layer_set_m set;                              // applied set (override set when override is on)
    logic override_enable;
    logic held;                                   // decoder held flag at the symbol start, 0 with override
    cell_m cells_a[$];                            // layer A cells in position order
    cell_m cells_b[$];                            // layer B cells in position order

    function new();
      tag = '0;
      mode = '0;
      three_segment = 1'b0;
      arrangement = '0;
      set = '0;
      override_enable = 1'b0;
      held = 1'b0;
    endfunction
  endclass

  // FIELD ACCESS
  function automatic logic [12:0] layer_a(layer_set_m set);
    return set[25:13];
  endfunction

  function automatic logic [12:0] layer_b(layer_set_m set);
    return set[12:0];
  endfunction

  function automatic logic [2:0] field_modulation(logic [12:0] layer);
    return layer[12:10];
  endfunction

  function automatic logic [2:0] field_code_rate(logic [12:0] layer);
    return layer[9:7];
  endfunction

  function automatic logic [2:0] field_interleave(logic [12:0] layer);
    return layer[6:4];
  endfunction

  function automatic logic [3:0] field_segments(logic [12:0] layer);
    return layer[3:0];
  endfunction

  // CARRIER GEOMETRY
  function automatic int carriers_per_segment(int mode);
    return 108 << (mode - 1);
  endfunction

  function automatic int data_per_segment(int mode);
    return 96 << (mode - 1);
  endfunction

  function automatic int carrier_kind(int mode, int k, logic [7:0] tag);
    if (k % 12 == 3 * int'(tag[1:0]))
      return KIND_PILOT;
    for (int j = 0; j < (1 << (mode - 1)); j++)
      if (k == 49 + 108 * j)
        return KIND_TMCC;
    for (int j = 0; j < (1 << mode); j++)
      if (k == 10 + 54 * j)
        return KIND_AC;
    return KIND_DATA;
  endfunction

  // QUANTIZATION
  function automatic logic [4:0] quantize(logic [9:0] value);
    int level;
    level = (int'($signed(value)) + 16) >>> 5;
    if (level > 15)
      level = 15;
    if (level < -16)
      level = -16;
    return level[4:0];
  endfunction

  function automatic cell_m make_cell(logic [9:0] i, logic [9:0] q, logic [3:0] csi);
    return {quantize(i), quantize(q), csi[3:2]};
  endfunction

  // LAYER ARRANGEMENT
  function automatic logic [1:0] arrangement_of(layer_set_m set, bit three_segment);
    logic [3:0] segments_a;
    logic [3:0] segments_b;
    segments_a = field_segments(layer_a(set));
    segments_b = field_segments(layer_b(set));
    if (!three_segment)
      return (segments_a >= 1) ? ARRANGE_ONE_SEGMENT : ARRANGE_UNSUPPORTED;
    if (set[26] && segments_a == 1 && segments_b == 2)
      return ARRANGE_SPLIT;
    if (segments_a == 3 && (segments_b == 0 || segments_b == 15))
      return ARRANGE_ONE_LAYER;
    return ARRANGE_UNSUPPORTED;
  endfunction

  function automatic int layer_length(int mode, logic [1:0] arrangement, bit second_layer);
    int nd;
    nd = data_per_segment(mode);
    case (arrangement)
      ARRANGE_ONE_SEGMENT: return second_layer ? 0 : nd;
      ARRANGE_SPLIT: return second_layer ? 2 * nd : nd;
      ARRANGE_ONE_LAYER: return second_layer ? 0 : 3 * nd;
      default: return 0;
    endcase
  endfunction

  // Frequency deinterleaving: layer (0 A, 1 B) and position P of data cell r of a segment
  function automatic void cell_position(int mode, logic [1:0] arrangement, int segment, int r,
                                        output bit second_layer, output int position);
    int nd;
    int q;
    int u;
    int c;
    nd = data_per_segment(mode);
    q = (13 * r + 7) % nd;
    u = (q + segment) % nd;
    c = 2 * u + (segment - 1);
    second_layer = 1'b0;
    position = u;
    if (segment != 0) begin
      if (arrangement == ARRANGE_SPLIT) begin
        second_layer = 1'b1;
        position = c;
      end else begin
        position = nd + c;
      end
    end
  endfunction

  // TIME INTERLEAVING
  function automatic int interleave_length(int mode, int code);
    if (code == 0)
      return 0;
    return (1 << (code - 1)) << (3 - mode);
  endfunction

  function automatic int delay_cells(int mode, int code, int carrier);
    return interleave_length(mode, code) * (95 - (5 * carrier) % 96);
  endfunction

  // SOFT DEMAPPING
  function automatic logic [3:0] soft_value(int metric, int weight);
    int value;
    value = (metric * weight) >>> 2;
    if (value > 7)
      value = 7;
    if (value < -8)
      value = -8;
    return value[3:0];
  endfunction

  function automatic logic [23:0] demap(cell_m value, logic [2:0] modulation);
    int in_phase;
    int quadrature;
    int weight;
    int metric[6];
    int bits;
    logic [23:0] soft_bits;
    in_phase = int'($signed(value[11:7]));
    quadrature = int'($signed(value[6:2]));
    weight = int'(value[1:0]);
    case (modulation)
      3'd1: bits = 2;
      3'd2: bits = 4;
      3'd3: bits = 6;
      default: bits = 0;
    endcase
    metric[0] = 2 * in_phase;
    metric[1] = 2 * quadrature;
    metric[2] = 2 * ((in_phase < 0) ? -in_phase : in_phase) - 10;
    metric[3] = 2 * ((quadrature < 0) ? -quadrature : quadrature) - 10;
    metric[4] = ((metric[2] < 0) ? -metric[2] : metric[2]) - 5;
    metric[5] = ((metric[3] < 0) ? -metric[3] : metric[3]) - 5;
    soft_bits = '0;
    for (int n = 0; n < bits; n++)
      soft_bits[4*n +: 4] = soft_value(metric[n], weight);
    return soft_bits;
  endfunction

  // TMCC CODE
  class tmcc_codec;
    bit [CODE_LENGTH:0] generator;
    int generator_degree;

    function new();
      bit [CODE_LENGTH:0] cyclic;
      bit [CODE_LENGTH:0] reciprocal;
      bit [CODE_LENGTH:0] common;
      bit [CODE_LENGTH:0] remainder;
      cyclic = '0;
      cyclic[CODE_LENGTH] = 1'b1;
      cyclic[0] = 1'b1;
      reciprocal = '0;
      foreach (TMCC_DIFFERENCE_SET[n])
        reciprocal[(CODE_LENGTH - TMCC_DIFFERENCE_SET[n]) % CODE_LENGTH] = 1'b1;

      // g(x) = (x^273 + 1) / gcd(z*(x), x^273 + 1)
      common = poly_gcd(cyclic, reciprocal);
      poly_divide(cyclic, common, generator, remainder);
      generator_degree = poly_degree(generator);
      if (generator_degree != CODE_PARITY || remainder != '0)
        $error("tmcc_codec: generator degree %0d, expected %0d", generator_degree, CODE_PARITY);
    endfunction

    // POLYNOMIALS OVER GF(2)
    static function int poly_degree(bit [CODE_LENGTH:0] p);
      for (int n = CODE_LENGTH; n >= 0; n--)
        if (p[n])
          return n;
      return -1;
    endfunction

    static function void poly_divide(bit [CODE_LENGTH:0] dividend, bit [CODE_LENGTH:0] divisor,
                                     output bit [CODE_LENGTH:0] quotient, output bit [CODE_LENGTH:0] remainder);
      int divisor_degree;
      divisor_degree = poly_degree(divisor);
      quotient = '0;
      for (int n = CODE_LENGTH; n >= divisor_degree; n--) begin
        if (dividend[n]) begin
          dividend ^= divisor << (n - divisor_degree);
          quotient[n - divisor_degree] = 1'b1;
        end
      end
      remainder = dividend;
    endfunction

    static function bit [CODE_LENGTH:0] poly_gcd(bit [CODE_LENGTH:0] a, bit [CODE_LENGTH:0] b);
      bit [CODE_LENGTH:0] quotient;
      bit [CODE_LENGTH:0] remainder;
      while (b != '0) begin
        poly_divide(a, b, quotient, remainder);
        a = b;
        b = remainder;
      end
      return a;
    endfunction

    // CODE POSITIONS
    // Word bit u is frame bit B(20+u) and sits at code position 183-u.
    static function bit [CODE_LENGTH-1:0] to_code(logic [183:0] word);
      bit [CODE_LENGTH-1:0] code;
      code = '0;
      for (int u = 0; u < CODE_USED; u++)
        code[CODE_USED - 1 - u] = word[u];
      return code;
    endfunction

    static function logic [183:0] from_code(bit [CODE_LENGTH-1:0] code);
      logic [183:0] word;
      for (int u = 0; u < CODE_USED; u++)
        word[u] = code[CODE_USED - 1 - u];
      return word;
    endfunction

    static function bit [CODE_LENGTH-1:0] syndrome(bit [CODE_LENGTH-1:0] code);
      bit [CODE_LENGTH-1:0] checks;
      for (int s = 0; s < CODE_LENGTH; s++) begin
        checks[s] = 1'b0;
        foreach (TMCC_DIFFERENCE_SET[n])
          checks[s] ^= code[(TMCC_DIFFERENCE_SET[n] + s) % CODE_LENGTH];
      end
      return checks;
    endfunction

    // ENCODER
    // Information bits B20..B121 (info[u] = B(20+u)) to the 184-bit word B20..B203.
    function logic [183:0] encode(logic [101:0] info);
      bit [CODE_LENGTH:0] message;
      bit [CODE_LENGTH:0] quotient;
      bit [CODE_LENGTH:0] remainder;
      logic [183:0] word;
      word = '0;
      word[101:0] = info;
      message = '0;
      message[CODE_LENGTH-1:0] = to_code(word);
      poly_divide(message, generator, quotient, remainder);
      return from_code(message[CODE_LENGTH-1:0] ^ remainder[CODE_LENGTH-1:0]);
    endfunction

    // B0..B203, bit n = B_n
    function logic [203:0] frame_bits(logic [101:0] info, bit odd_frame);
      logic [203:0] frame;
      logic [15:0] sync;
      sync = odd_frame ? SYNC_W1 : SYNC_W0;
      frame = '0;
      for (int n = 1; n <= 16; n++)
        frame[n] = sync[16 - n];
      frame[19:17] = 3'b111;
      frame[203:20] = encode(info);
      return frame;
    endfunction

    // info[u] = B(20+u); B107..B121 are 1
    function logic [101:0] info_bits(logic [1:0] system_id, logic [3:0] countdown, logic alarm,
                                     logic [39:0] current_set, logic [39:0] next_set);
      logic [101:0] info;
      info = '1;
      info[0] = system_id[1];
      info[1] = system_id[0];
      for (int k = 0; k < 4; k++)
        info[2 + k] = countdown[3 - k];
      info[6] = alarm;
      for (int k = 0; k < 40; k++) begin
        info[7 + k] = current_set[39 - k];
        info[47 + k] = next_set[39 - k];
      end
      return info;
    endfunction

    // 40-bit TMCC set field {partial, A, B, C} from a layer set, layer C all ones
    function logic [39:0] tmcc_set(layer_set_m set);
      return {set, 13'h1FFF};
    endfunction

    // Layer set from the 40-bit field that starts at word bit 'first' (MSB first)
    static function layer_set_m word_set(logic [183:0] word, int first);
      layer_set_m set;
      for (int k = 0; k < 27; k++)
        set[26 - k] = word[first + k];
      return set;
    endfunction

    // DECODER
    // One-step majority logic on the received word, then every check on the corrected word. 1 = clean.
    function bit decode(input logic [183:0] word, output logic [183:0] corrected);
      bit [CODE_LENGTH-1:0] code;
      bit [CODE_LENGTH-1:0] checks;
      bit [CODE_LENGTH-1:0] fixed;
      int ones;
      code = to_code(word);
      checks = syndrome(code);
      fixed = code;
      for (int j = 0; j < CODE_USED; j++) begin
        ones = 0;
        foreach (TMCC_DIFFERENCE_SET[n])
          ones += checks[(j - TMCC_DIFFERENCE_SET[n] + CODE_LENGTH) % CODE_LENGTH];
        if (ones >= 9)
          fixed[j] = ~fixed[j];
      end
      corrected = from_code(fixed);
      return syndrome(fixed) == '0;
    endfunction
  endclass

  // EQ SIDE
  class eq_model;
    // TMCC report
    bit locked;
    bit held;
    bit set_valid;
    logic [3:0] countdown;                        // of the last clean frame
    layer_set_m applied_set;                      // as decoded, not the override

    // counters
    int order_errors;
    int tag_gaps;
    int decoder_restarts;                         // reference and lock lost (order error, gap, restart, mode)
    int symbols_completed;                        // complete symbols, passed or not
    int symbols_passed;
    int frames_decoded;
    int frames_clean;
    int frame_position;                           // valid while locked
    bit decoded_on_last_carrier;                  // the last carrier() completed frame position 203 and decoded

    tmcc_codec codec;

    // configuration
    int pending_mode;
    bit pending_three_segment;
    bit pending_override;
    layer_set_m pending_override_set;
    int mode;
    bit three_segment;
    bit override_enable;
    layer_set_m override_set;

    // order check
    bit in_symbol;
    bit discarding;
    int segment_count;
    int segment_order[3];
    int segment_step;
    int next_index;
    int data_index;
    logic [7:0] tag;

    // symbol being collected
    bit symbol_passes;
    layer_set_m symbol_set;
    logic [1:0] symbol_arrangement;
    bit symbol_held;
    cell_m cells_a[$];
    cell_m cells_b[$];
    int votes;
    int voters;
    bit symbol_sign[3][4];

    // TMCC demodulation and frame state
    bit previous_valid;
    logic [7:0] previous_tag;
    bit reference_sign[3][4];
    int bits_collected;
    logic [15:0] history;
    int sync_misses;
    bit frame_failed;
    logic [203:0] frame;
    bit previous_clean;
    layer_set_m previous_current;

    function new();
      codec = new();
      reset();
    endfunction

    // Configuration returns to the register reset values, since core resends its own after the link is up.
    function void reset();
      locked = 1'b0;
      held = 1'b0;
      set_valid = 1'b0;
      countdown = '0;
      applied_set = '0;
      order_errors = 0;
      tag_gaps = 0;
      decoder_restarts = 0;
      symbols_completed = 0;
      symbols_passed = 0;
      frames_decoded = 0;
      frames_clean = 0;
      frame_position = 0;
      decoded_on_last_carrier = 1'b0;

      pending_mode = 3;
      pending_three_segment = 1'b1;
      pending_override = 1'b0;
      pending_override_set = {1'b1, 13'h0401, 13'h0D02};
      apply_configuration();

      in_symbol = 1'b0;
      discarding = 1'b0;
      segment_step = 0;
      next_index = 0;
      data_index = 0;
      tag = '0;
      symbol_passes = 1'b0;
      symbol_set = '0;
      symbol_arrangement = ARRANGE_UNSUPPORTED;
      symbol_held = 1'b0;
      cells_a.delete();
      cells_b.delete();
      votes = 0;
      voters = 0;

      previous_valid = 1'b0;
      previous_tag = '0;
      foreach (reference_sign[s, j]) begin
        reference_sign[s][j] = 1'b0;
        symbol_sign[s][j] = 1'b0;
      end
      bits_collected = 0;
      history = '0;
      sync_misses = 0;
      frame_failed = 1'b0;
      frame = '0;
      previous_clean = 1'b0;
      previous_current = '0;
    endfunction

    // Takes effect at the next symbol start. A mode of 0 leaves the mode unchanged.
    function void configure(int new_mode, bit new_three_segment, bit new_override, layer_set_m new_override_set);
      if (new_mode >= 1 && new_mode <= 3)
        pending_mode = new_mode;
      pending_three_segment = new_three_segment;
      pending_override = new_override;
      pending_override_set = new_override_set;
    endfunction

    function void apply_configuration();
      mode = pending_mode;
      three_segment = pending_three_segment;
      override_enable = pending_override;
      override_set = pending_override_set;
      if (three_segment) begin
        segment_count = 3;
        segment_order = '{1, 0, 2};
      end else begin
        segment_count = 1;
        segment_order = '{0, 0, 0};
      end
    endfunction

    // LOCK LOSS
    function void lose_lock();
      if (locked) begin
        locked = 1'b0;
        held = 1'b1;
        previous_clean = 1'b0;
        sync_misses = 0;
      end
    endfunction

    // The next symbol has no reference, so its bit is 0 and 17 bits are needed again before lock.
    function void restart_decoder();
      decoder_restarts++;
      previous_valid = 1'b0;
      bits_collected = 0;
      lose_lock();
    endfunction

    function void order_error();
      order_errors++;
      in_symbol = 1'b0;
      discarding = 1'b1;
      restart_decoder();
    endfunction

    // Link restart seen by eq: a symbol in progress is abandoned, and the decoder restarts as after an
    // order error. Without a symbol in progress nothing changes.
    function void link_restart();
      if (in_symbol) begin
        in_symbol = 1'b0;
        discarding = 1'b1;
        restart_decoder();
      end
    endfunction

    // SYMBOL START
    function void start_symbol(logic [7:0] symbol_tag);
      if (previous_valid && symbol_tag != previous_tag + 8'd1) begin
        tag_gaps++;
        restart_decoder();
      end
      in_symbol = 1'b1;
      discarding = 1'b0;
      tag = symbol_tag;
      segment_step = 0;
      next_index = 0;
      data_index = 0;
      votes = 0;
      voters = 0;
      symbol_held = override_enable ? 1'b0 : held;
      if (override_enable)
        symbol_set = override_set;
      else
        symbol_set = applied_set;
      symbol_arrangement = arrangement_of(symbol_set, three_segment);
      symbol_passes = (override_enable || set_valid) && symbol_arrangement != ARRANGE_UNSUPPORTED;
      cells_a.delete();
      cells_b.delete();
      for (int p = 0; p < layer_length(mode, symbol_arrangement, 1'b0); p++)
        cells_a.push_back('0);
      for (int p = 0; p < layer_length(mode, symbol_arrangement, 1'b1); p++)
        cells_b.push_back('0);
    endfunction

    function bit first_carrier(carrier_t c);
      return c.index == 0 && int'(c.segment) == segment_order[0];
    endfunction

    // CARRIER INPUT
    function bit carrier(carrier_t c, output passed_symbol_t out);
      int segment;
      int kind;
      int j;
      bit second_layer;
      int position;
      int last_mode;
      bit last_three_segment;
      out = null;
      decoded_on_last_carrier = 1'b0;

      // order check
      if (in_symbol && (int'(c.index) != next_index || int'(c.segment) != segment_order[segment_step] ||
                        c.symbol != tag))
        order_error();
      if (!in_symbol) begin
        last_mode = mode;
        last_three_segment = three_segment;
        apply_configuration();
        if (mode != last_mode || three_segment != last_three_segment)
          restart_decoder();
        if (!first_carrier(c)) begin
          if (!discarding)
            order_error();
          return 1'b0;
        end
        start_symbol(c.symbol);
      end

      // classification
      segment = int'(c.segment);
      kind = carrier_kind(mode, int'(c.index), tag);
      if (kind == KIND_TMCC) begin
        j = (int'(c.index) - 49) / 108;
        symbol_sign[segment][j] = c.i[9];
        if (c.i[9] != reference_sign[segment][j])
          votes++;
        voters++;
      end else if (kind == KIND_DATA) begin
        if (symbol_passes) begin
          cell_position(mode, symbol_arrangement, segment, data_index, second_layer, position);
          if (second_layer)
            cells_b[position] = make_cell(c.i, c.q, c.csi);
          else
            cells_a[position] = make_cell(c.i, c.q, c.csi);
        end
        data_index++;
      end

      // advance
      next_index++;
      if (next_index == carriers_per_segment(mode)) begin
        next_index = 0;
        data_index = 0;
        segment_step++;
        if (segment_step == segment_count)
          return complete_symbol(out);
      end
      return 1'b0;
    endfunction

    // SYMBOL END
    function bit complete_symbol(output passed_symbol_t out);
      bit tmcc_bit;
      out = null;
      tmcc_bit = previous_valid && (2 * votes > voters);
      reference_sign = symbol_sign;
      previous_valid = 1'b1;
      previous_tag = tag;
      in_symbol = 1'b0;
      symbols_completed++;
      receive_bit(tmcc_bit);
      if (!symbol_passes)
        return 1'b0;
      out = new();
      out.tag = tag;
      out.mode = mode[1:0];
      out.three_segment = three_segment;
      out.arrangement = symbol_arrangement;
      out.set = symbol_set;
      out.override_enable = override_enable;
      out.held = symbol_held;
      out.cells_a = cells_a;
      out.cells_b = cells_b;
      symbols_passed++;
      return 1'b1;
    endfunction

    // FRAME SYNC AND LOCK
    function void receive_bit(bit value);
      bits_collected++;
      history = {history[14:0], value};
      if (!locked) begin
        if (bits_collected >= 17 && (history == SYNC_W0 || history == SYNC_W1)) begin
          locked = 1'b1;
          frame_position = 16;
          sync_misses = 0;
          frame_failed = 1'b0;
          for (int n = 1; n <= 16; n++)
            frame[n] = history[16 - n];
        end
        return;
      end
      frame_position = (frame_position + 1) % 204;
      frame[frame_position] = value;
      if (frame_position == 16) begin
        if (history == SYNC_W0 || history == SYNC_W1) begin
          sync_misses = 0;
          frame_failed = 1'b0;
        end else begin
          frame_failed = 1'b1;
          held = 1'b1;
          previous_clean = 1'b0;
          sync_misses++;
          if (sync_misses >= 2) begin
            locked = 1'b0;
            sync_misses = 0;
          end
        end
      end else if (frame_position == 203 && !frame_failed) begin
        decode_frame();
      end
    endfunction

    // DECODE AND APPLY RULES
    function void decode_frame();
      logic [183:0] corrected;
      layer_set_m current;
      layer_set_m next;
      logic [3:0] frame_countdown;
      bit clean;
      clean = codec.decode(frame[203:20], corrected);
      frames_decoded++;
      decoded_on_last_carrier = 1'b1;
      if (!clean) begin
        held = 1'b1;
        previous_clean = 1'b0;
        return;
      end
      frames_clean++;
      frame_countdown = {corrected[2], corrected[3], corrected[4], corrected[5]};
      current = tmcc_codec::word_set(corrected, 7);
      next = tmcc_codec::word_set(corrected, 47);
      if (frame_countdown == 0) begin
        applied_set = next;
        set_valid = 1'b1;
      end else if ((!set_valid || current != applied_set) && previous_clean && previous_current == current) begin
        applied_set = current;
        set_valid = 1'b1;
      end
      held = 1'b0;
      previous_clean = 1'b1;
      previous_current = current;
      countdown = frame_countdown;
    endfunction
  endclass

  // CORE SIDE
  class core_model;
    int symbols;                                  // SYMBOLS (compare the low 16 bits)
    int errors;                                   // ERRORS, saturating at 255
    int tag_gaps;                                 // total, not saturating
    bit unsupported_a;                            // of the last processed symbol
    bit unsupported_b;
    logic [2:0] last_clear_slots;                 // slots cleared by the last process()
    cell_m cells_a[$];                            // last symbol's time-deinterleaved cells, before demapping
    cell_m cells_b[$];

    bit previous_tag_valid;
    logic [7:0] previous_tag;
    bit previous_valid;
    logic [1:0] previous_mode;
    logic previous_three_segment;
    logic [1:0] previous_arrangement;
    layer_set_m previous_set;
    int counter;
    logic [5:0] effective[2];                     // {modulation, code rate} in use, per layer
    logic [5:0] queue_value[2][2];
    int queue_at[2][2];
    int queue_size[2];

    // Each carrier keeps its last d cells in a ring, and the count of cells written since its slot's last
    // clear tells whether d symbols have passed. Verilator 5.046 loses push_back on two-dimensional arrays of
    // queues in a class, so queues are not used here.
    cell_m ring[3][384][1520];
    int written[3][384];

    function new();
      reset();
    endfunction

    function void reset();
      symbols = 0;
      errors = 0;
      tag_gaps = 0;
      unsupported_a = 1'b0;
      unsupported_b = 1'b0;
      last_clear_slots = '0;
      cells_a.delete();
      cells_b.delete();
      counter = 0;
      clear_all();
    endfunction

    // Banks cleared, queues reset, no previous tag. The next symbol's parameters take effect at once.
    function void clear_all();
      clear_slots(3'b111);
      previous_tag_valid = 1'b0;
      previous_valid = 1'b0;
      for (int layer = 0; layer < 2; layer++) begin
        effective[layer] = '0;
        queue_size[layer] = 0;
      end
    endfunction

    function void clear_errors();
      errors = 0;
    endfunction

    function void clear_slots(logic [2:0] slots);
      for (int slot = 0; slot < 3; slot++)
        if (slots[slot])
          for (int i = 0; i < 384; i++)
            written[slot][i] = 0;
    endfunction

    static function logic [2:0] layer_slots(logic [1:0] arrangement, bit second_layer);
      if (second_layer)
        return (arrangement == ARRANGE_SPLIT) ? 3'b110 : 3'b000;
      return (arrangement == ARRANGE_ONE_LAYER) ? 3'b111 : 3'b001;
    endfunction

    function void reset_queue(int layer, logic [5:0] value);
      effective[layer] = value;
      queue_size[layer] = 0;
    endfunction

    // A full queue takes the new entry in place of its newer one.
    function void push_queue(int layer, logic [5:0] value, int apply_at);
      int entry;
      entry = (queue_size[layer] == 2) ? 1 : queue_size[layer];
      queue_value[layer][entry] = value;
      queue_at[layer][entry] = apply_at;
      queue_size[layer] = entry + 1;
    endfunction

    function void retire_queue(int layer, int n);
      while (queue_size[layer] > 0 && queue_at[layer][0] <= n) begin
        effective[layer] = queue_value[layer][0];
        queue_value[layer][0] = queue_value[layer][1];
        queue_at[layer][0] = queue_at[layer][1];
        queue_size[layer]--;
      end
    endfunction

    // One delay-line step: the cell from 'delay' symbols earlier since the slot's last clear, else zero.
    function cell_m delay_line(int slot, int carrier, int delay, cell_m incoming);
      cell_m out;
      if (delay == 0)
        return incoming;
      out = '0;
      if (written[slot][carrier] >= delay)
        out = ring[slot][carrier][written[slot][carrier] % delay];
      ring[slot][carrier][written[slot][carrier] % delay] = incoming;
      written[slot][carrier]++;
      return out;
    endfunction

    function void process(passed_symbol_t s, output logic [23:0] soft_a[$], output logic [23:0] soft_b[$],
                          output logic [31:0] tmcc_param);
      logic [12:0] layer_param[2];
      logic [12:0] previous_param[2];
      logic [5:0] announced[2];
      bit blocked[2];
      logic [2:0] clear;
      int mode;
      int nd;
      int n;
      mode = int'(s.mode);
      nd = data_per_segment(mode);
      n = counter;
      layer_param[0] = layer_a(s.set);
      layer_param[1] = layer_b(s.set);
      previous_param[0] = layer_a(previous_set);
      previous_param[1] = layer_b(previous_set);
      for (int layer = 0; layer < 2; layer++)
        announced[layer] = layer_param[layer][12:7];
      clear = '0;

      // tag gap
      if (previous_tag_valid && s.tag != previous_tag + 8'd1) begin
        clear = 3'b111;
        tag_gaps++;
        if (errors < 255)
          errors++;
      end

      // parameter changes
      if (!previous_valid) begin
        for (int layer = 0; layer < 2; layer++)
          reset_queue(layer, announced[layer]);
      end else if (s.mode != previous_mode || s.three_segment != previous_three_segment ||
                   s.arrangement != previous_arrangement) begin
        clear = 3'b111;
        for (int layer = 0; layer < 2; layer++)
          reset_queue(layer, announced[layer]);
      end else begin
        for (int layer = 0; layer < 2; layer++) begin
          if (field_interleave(layer_param[layer]) != field_interleave(previous_param[layer])) begin
            clear |= layer_slots(s.arrangement, layer[0]);
            reset_queue(layer, announced[layer]);
          end else if (announced[layer] != previous_param[layer][12:7]) begin
            push_queue(layer, announced[layer],
                       n + 95 * interleave_length(mode, int'(field_interleave(layer_param[layer]))));
          end
        end
      end
      for (int layer = 0; layer < 2; layer++)
        retire_queue(layer, n);

      // unsupported layers, only where the arrangement gives the layer cells
      for (int layer = 0; layer < 2; layer++)
        blocked[layer] = layer_slots(s.arrangement, layer[0]) != 0 &&
                         (field_interleave(layer_param[layer]) > 3 ||
                          ((layer_slots(s.arrangement, layer[0]) & 3'b110) != 0 &&
                           field_interleave(layer_param[layer]) > 2));

      clear_slots(clear);
      last_clear_slots = clear;

      // time deinterleaving and demapping
      soft_a = {};
      soft_b = {};
      cells_a.delete();
      cells_b.delete();
      foreach (s.cells_a[p]) begin
        cell_m delayed;
        delayed = '0;
        if (!blocked[0])
          delayed = delay_line(p / nd, p % nd, delay_cells(mode, int'(field_interleave(layer_param[0])), p % nd),
                            s.cells_a[p]);
        cells_a.push_back(delayed);
        soft_a.push_back(blocked[0] ? 24'h0 : demap(delayed, effective[0][5:3]));
      end
      foreach (s.cells_b[p]) begin
        cell_m delayed;
        delayed = '0;
        if (!blocked[1])
          delayed = delay_line(1 + p / nd, p % nd,
                            delay_cells(mode, int'(field_interleave(layer_param[1])), p % nd), s.cells_b[p]);
        cells_b.push_back(delayed);
        soft_b.push_back(blocked[1] ? 24'h0 : demap(delayed, effective[1][5:3]));
      end

      // sideband
      tmcc_param = {blocked[1], blocked[0], s.held, s.set[26],
                    field_segments(layer_param[1]), field_interleave(layer_param[1]), effective[1][2:0],
                    effective[1][5:3],
                    field_segments(layer_param[0]), field_interleave(layer_param[0]), effective[0][2:0],
                    effective[0][5:3],
                    s.mode};

      // bookkeeping
      unsupported_a = blocked[0];
      unsupported_b = blocked[1];
      previous_tag_valid = 1'b1;
      previous_tag = s.tag;
      previous_valid = 1'b1;
      previous_mode = s.mode;
      previous_three_segment = s.three_segment;
      previous_arrangement = s.arrangement;
      previous_set = s.set;
      counter++;
      symbols++;
    endfunction
  endclass

endpackage
