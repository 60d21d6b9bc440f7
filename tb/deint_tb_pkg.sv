package deint_tb_pkg;

  // RANDOM SOURCE
  // xorshift64*, so that a seed gives the same stimulus in every simulator
  class random_source;
    longint unsigned state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function real fraction();
      return real'(next() % 1000) / 1000.0;
    endfunction
  endclass

  // EXPECTED OUTPUT SYMBOL
  class expected_symbol;
    int serial;
    logic [7:0] tag;
    logic [23:0] soft_a[$];
    logic [23:0] soft_b[$];
    logic [31:0] param;
    realtime last_input_ns;
    bit cleared;                                  // processing started with a bank clear
    bit optional;                                 // may be cut short or dropped (eq reset)
    int sent_a;
    int sent_b;

    function new();
      serial = 0;
      tag = 0;
      param = 0;
      last_input_ns = 0;
      cleared = 0;
      optional = 0;
      sent_a = 0;
      sent_b = 0;
    endfunction

    function bit complete();
      return sent_a == soft_a.size() && sent_b == soft_b.size();
    endfunction
  endclass

  // RESULT
  class bench_report;
    int errors;
    int symbols_checked;
    int transfers_checked;

    function new();
      errors = 0;
      symbols_checked = 0;
      transfers_checked = 0;
    endfunction

    function void finish();
      $display("%t errors %0d, symbols checked %0d, transfers checked %0d", $realtime, errors, symbols_checked,
               transfers_checked);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    function void fail(string message);
      errors++;
      $display("%t ERROR %s", $realtime, message);
      if (errors >= 20) begin
        finish();
      end
    endfunction
  endclass

  // REGISTER ACCESS
  // A read with a non-zero mask is compared by the agent that performs it
  class register_request;
    bit write;
    logic [7:0] address;
    logic [15:0] data;
    logic [15:0] read_data;
    logic [15:0] mask;
    logic [15:0] wanted;
    string what;
    bit started;
    bit done;

    function new(bit write_access, logic [7:0] register_address, logic [15:0] write_data);
      write = write_access;
      address = register_address;
      data = write_data;
      read_data = '0;
      mask = '0;
      wanted = '0;
      what = "";
      started = 1'b0;
      done = 1'b0;
    endfunction

    function void compare(bench_report report);
      if ((read_data & mask) !== (wanted & mask)) begin
        report.fail($sformatf("register %02h (%s): expected %04h under mask %04h, got %04h", address, what, wanted,
                              mask, read_data));
      end
    endfunction
  endclass

  // LAYER PARAMETERS
  localparam int DQPSK = 0;
  localparam int QPSK = 1;
  localparam int QAM16 = 2;
  localparam int QAM64 = 3;

  function automatic logic [12:0] layer_param(int modulation, int code_rate, int interleave, int segments);
    return {3'(modulation), 3'(code_rate), 3'(interleave), 4'(segments)};
  endfunction

  // CARRIER POSITIONS
  function automatic int carriers_per_segment(int mode);
    return 108 << (mode - 1);
  endfunction

  // TMCC carrier number j in a segment, or -1
  function automatic int tmcc_number(int mode, int index);
    for (int j = 0; j < (1 << (mode - 1)); j++) begin
      if (index == 49 + 108 * j) begin
        return j;
      end
    end
    return -1;
  endfunction

  // Values at and around the quantizer's saturation and rounding steps
  function automatic logic [9:0] extreme_value(int pick);
    case (pick % 13)
      0: return 10'sd0 - 10'sd512;
      1: return 10'sd0 - 10'sd497;
      2: return 10'sd0 - 10'sd496;
      3: return 10'sd0 - 10'sd17;
      4: return 10'sd0 - 10'sd16;
      5: return 10'sd0;
      6: return 10'sd15;
      7: return 10'sd16;
      8: return 10'sd479;
      9: return 10'sd480;
      10: return 10'sd495;
      11: return 10'sd496;
      default: return 10'sd511;
    endcase
  endfunction

endpackage
