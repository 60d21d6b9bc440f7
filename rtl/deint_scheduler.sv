// Symbol scheduler: parameter tracking, bank clears, regional gates and the per-symbol sequence.
module deint_scheduler
  import deint_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic scan_en,

  // Link
  input  logic link_run,
  input  logic link_down,
  output logic down_ready,
  input  logic symbol_pending,
  input  symbol_info_t symbol_head,
  output logic symbol_take,
  output logic current_buffer,

  // Regional gate enables, one flop for each gate
  output logic [3:0] gate_enable_part,
  output logic gate_enable_top,

  // Partition configuration and status, one strip copy for each partition
  output logic [3:0][1:0] cfg_mode,
  output logic [3:0][2:0] cfg_a_interleave,
  output logic [3:0][2:0] cfg_b_interleave,
  output logic [3:0][2:0] cfg_a_modulation,
  output logic [3:0][2:0] cfg_b_modulation,
  output logic [3:0] cfg_a_block,
  output logic [3:0] cfg_b_block,
  output logic [3:0] cfg_clear,
  output logic [3:0][2:0] cfg_clear_slots,
  input  logic [3:0] stat_busy,
  input  logic [3:0] stat_clearing,

  // Distributor and merges
  output logic symbol_start,
  output logic symbol_abort,
  output logic [1:0] symbol_mode,
  output logic [10:0] length_a,
  output logic [10:0] length_b,
  input  logic distributor_idle,
  input  logic [10:0] sent_a,
  input  logic [10:0] sent_b,
  input  logic [10:0] merged_a,
  input  logic [10:0] merged_b,

  // TMCC sideband
  output logic [31:0] tmcc_param,
  output logic tmcc_valid,

  // Register file
  output logic clearing,
  output logic symbol_active,
  output logic [15:0] symbol_count,
  output logic [7:0] tag_gap_count,
  input  logic errors_clear
);

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_LOAD,
    STEP_DECODE,
    STEP_COMPARE,
    STEP_QUEUE,
    STEP_RETIRE,
    STEP_OPEN,
    STEP_SETTLE,
    STEP_CLEAR,
    STEP_CLEAR_WAIT,
    STEP_START,
    STEP_RUN,
    STEP_CLOSE
  } step_t;

  typedef struct packed {
    logic valid;
    logic [2:0] modulation;
    logic [2:0] code_rate;
    logic [15:0] apply_at;
  } rate_entry_t;

  step_t step;
  logic job_symbol;                 // 0: clear after the link went down
  logic started;
  logic down_clean;
  logic [3:0] holdoff;
  symbol_info_t symbol;

  // Derived from the symbol
  logic [2:0] slots_a;
  logic [2:0] slots_b;
  logic [15:0] rate_delay_a;        // 95 * I
  logic [15:0] rate_delay_b;
  logic [10:0] carriers_per_segment;
  logic [10:0] length_a_next;
  logic [10:0] length_b_next;
  logic [2:0] slots_a_next;
  logic [2:0] slots_b_next;
  logic unsupported_a_next;
  logic unsupported_b_next;
  logic unsupported_a;
  logic unsupported_b;

  // History of the processed symbols
  logic tag_valid;
  logic [7:0] last_tag;
  logic params_valid;
  logic [1:0] last_mode;
  logic last_three_segment;
  logic [1:0] last_arrangement;
  logic [2:0] last_modulation_a;
  logic [2:0] last_code_rate_a;
  logic [2:0] last_interleave_a;
  logic [2:0] last_modulation_b;
  logic [2:0] last_code_rate_b;
  logic [2:0] last_interleave_b;

  // Decisions
  logic tag_gap;
  logic structure_change;
  logic interleave_change_a;
  logic interleave_change_b;
  logic rate_change_a;
  logic rate_change_b;
  logic [2:0] clear_slots;
  logic queue_reset_a;
  logic queue_reset_b;
  logic queue_push_a;
  logic queue_push_b;

  // Modulation queues
  logic [2:0] modulation_a;
  logic [2:0] code_rate_a;
  logic [2:0] modulation_b;
  logic [2:0] code_rate_b;
  rate_entry_t queue_a [2];
  rate_entry_t queue_b [2];
  logic due_a0;
  logic due_a1;
  logic due_b0;
  logic due_b1;

  // Status from the strip
  logic [3:0] busy_strip;
  logic [3:0] clearing_strip;
  logic any_busy;
  logic any_clearing;
  logic drained;

  // SYMBOL DECODE
  always_comb begin
    case (symbol.mode)
      2'd1: carriers_per_segment = 11'd96;
      2'd2: carriers_per_segment = 11'd192;
      default: carriers_per_segment = 11'd384;
    endcase
  end

  always_comb begin
    length_a_next = 11'd0;
    length_b_next = 11'd0;
    slots_a_next = 3'b000;
    slots_b_next = 3'b000;
    case (symbol.arrangement)
      ARRANGE_ONE_SEGMENT: begin
        length_a_next = carriers_per_segment;
        slots_a_next = 3'b001;
      end
      ARRANGE_SPLIT: begin
        length_a_next = carriers_per_segment;
        length_b_next = {carriers_per_segment[9:0], 1'b0};
        slots_a_next = 3'b001;
        slots_b_next = 3'b110;
      end
      ARRANGE_ONE_LAYER: begin
        length_a_next = carriers_per_segment + {carriers_per_segment[9:0], 1'b0};
        slots_a_next = 3'b111;
      end
      default: begin
      end
    endcase
  end

  // Slots 1 and 2 hold half the delay of slot 0, so code 3 is the limit there. A layer without slots is
  // never flagged.
  assign unsupported_a_next = (slots_a_next != 3'b000) & ((symbol.set.layer_a.interleave > 3'd3) | ((slots_a_next[2:1] != 2'b00) & (symbol.set.layer_a.interleave > 3'd2)));
  assign unsupported_b_next = (slots_b_next != 3'b000) & ((symbol.set.layer_b.interleave > 3'd3) | ((slots_b_next[2:1] != 2'b00) & (symbol.set.layer_b.interleave > 3'd2)));

  function automatic logic [15:0] rate_delay(input logic [1:0] mode, input logic [2:0] code);
    logic [2:0] shift;
    shift = code + 3'd2 - {1'b0, mode};
    if (code == 3'd0 || code > 3'd3) begin
      rate_delay = 16'd0;
    end else begin
      rate_delay = 16'd95 << shift;
    end
  endfunction

  // SYMBOL COMPARISON
  assign tag_gap = tag_valid & (symbol.tag != last_tag + 8'd1);
  assign structure_change = params_valid & ((symbol.mode != last_mode) | (symbol.three_segment != last_three_segment) | (symbol.arrangement != last_arrangement));
  assign interleave_change_a = params_valid & (symbol.set.layer_a.interleave != last_interleave_a);
  assign interleave_change_b = params_valid & (symbol.set.layer_b.interleave != last_interleave_b);
  assign rate_change_a = (symbol.set.layer_a.modulation != last_modulation_a) | (symbol.set.layer_a.code_rate != last_code_rate_a);
  assign rate_change_b = (symbol.set.layer_b.modulation != last_modulation_b) | (symbol.set.layer_b.code_rate != last_code_rate_b);

  // SEQUENCE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      step <= STEP_IDLE;
      job_symbol <= 1'b0;
      started <= 1'b0;
      down_clean <= 1'b0;
      holdoff <= 4'd0;
      symbol_take <= 1'b0;
      symbol_start <= 1'b0;
      symbol_abort <= 1'b0;
      tmcc_valid <= 1'b0;
      clear_slots <= 3'b000;
    end else begin
      symbol_take <= 1'b0;
      symbol_start <= 1'b0;
      tmcc_valid <= 1'b0;
      if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end
      if (!link_down) begin
        down_clean <= 1'b0;
      end
      case (step)
        STEP_IDLE: begin
          if (link_down && !down_clean) begin
            step <= STEP_OPEN;
            job_symbol <= 1'b0;
            clear_slots <= 3'b111;
          end else if (link_run && symbol_pending) begin
            step <= STEP_LOAD;
            job_symbol <= 1'b1;
            symbol_take <= 1'b1;
          end
        end
        STEP_LOAD: begin
          step <= STEP_DECODE;
        end
        STEP_DECODE: begin
          step <= STEP_COMPARE;
        end
        STEP_COMPARE: begin
          step <= STEP_QUEUE;
          if (tag_gap || structure_change) begin
            clear_slots <= 3'b111;
          end else begin
            clear_slots <= (slots_a & {3{interleave_change_a}}) | (slots_b & {3{interleave_change_b}});
          end
        end
        STEP_QUEUE: begin
          step <= STEP_RETIRE;
        end
        STEP_RETIRE: begin
          step <= STEP_OPEN;
        end
        STEP_OPEN: begin
          step <= STEP_SETTLE;
          holdoff <= 4'd2;
        end
        STEP_SETTLE: begin
          if (holdoff == 4'd0) begin
            if (clear_slots != 3'b000) begin
              step <= STEP_CLEAR;
            end else begin
              step <= STEP_START;
            end
          end
        end
        STEP_CLEAR: begin
          // Status comes back through two strip registers after the partition has taken the clear
          step <= STEP_CLEAR_WAIT;
          holdoff <= 4'd15;
        end
        STEP_CLEAR_WAIT: begin
          if (holdoff == 4'd0 && !any_clearing) begin
            if (job_symbol) begin
              step <= STEP_START;
            end else begin
              step <= STEP_CLOSE;
            end
          end
        end
        STEP_START: begin
          if (link_run) begin
            step <= STEP_RUN;
            started <= 1'b1;
            symbol_start <= 1'b1;
            tmcc_valid <= 1'b1;
            holdoff <= 4'd15;
          end else begin
            step <= STEP_CLOSE;
            started <= 1'b0;
          end
        end
        STEP_RUN: begin
          if (!link_run) begin
            symbol_abort <= 1'b1;
          end
          if (holdoff == 4'd0 && drained) begin
            step <= STEP_CLOSE;
          end
        end
        default: begin
          step <= STEP_IDLE;
          symbol_abort <= 1'b0;
          started <= 1'b0;
          if (!job_symbol) begin
            down_clean <= 1'b1;
          end
        end
      endcase
    end
  end

  assign down_ready = link_down & down_clean & (step == STEP_IDLE);
  assign clearing = (step == STEP_CLEAR) | (step == STEP_CLEAR_WAIT);
  assign symbol_active = job_symbol & (step != STEP_IDLE);
  assign current_buffer = symbol.buffer;
  assign symbol_mode = symbol.mode;

  // RECORD CLOCK
  // The symbol record, history, modulation queues, symbol counter, partition configuration and TMCC
  // sideband change only outside STEP_IDLE, so their clock stops while the scheduler waits. Like the
  // regional gates, this gate is open during reset, so that its registers see the reset at a clock edge
  // in simulation when the reset input is low from time zero.
  logic record_gate_open;
  logic record_clock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_gate_open <= 1'b1;
    end else begin
      record_gate_open <= 1'b0;
    end
  end

  deint_clock_gate u_gate_record (
    .clock_in(clock),
    .enable(record_gate_open | (step != STEP_IDLE)),
    .test_enable(scan_en),
    .clock_out(record_clock)
  );

  // SYMBOL RECORD
  always_ff @(posedge record_clock or negedge reset_n) begin
    if (!reset_n) begin
      symbol <= '0;
      length_a <= 11'd0;
      length_b <= 11'd0;
      slots_a <= 3'b000;
      slots_b <= 3'b000;
      rate_delay_a <= 16'd0;
      rate_delay_b <= 16'd0;
      unsupported_a <= 1'b0;
      unsupported_b <= 1'b0;
    end else if (step == STEP_LOAD) begin
      symbol <= symbol_head;
    end else if (step == STEP_DECODE) begin
      length_a <= length_a_next;
      length_b <= length_b_next;
      slots_a <= slots_a_next;
      slots_b <= slots_b_next;
      rate_delay_a <= rate_delay(symbol.mode, symbol.set.layer_a.interleave);
      rate_delay_b <= rate_delay(symbol.mode, symbol.set.layer_b.interleave);
      unsupported_a <= unsupported_a_next;
      unsupported_b <= unsupported_b_next;
    end
  end

  // HISTORY
  // The tag is compared only with a symbol processed since the last full clear on link loss.
  always_ff @(posedge record_clock or negedge reset_n) begin
    if (!reset_n) begin
      tag_valid <= 1'b0;
      last_tag <= 8'd0;
      params_valid <= 1'b0;
      last_mode <= 2'd0;
      last_three_segment <= 1'b0;
      last_arrangement <= 2'd0;
      last_modulation_a <= 3'd0;
      last_code_rate_a <= 3'd0;
      last_interleave_a <= 3'd0;
      last_modulation_b <= 3'd0;
      last_code_rate_b <= 3'd0;
      last_interleave_b <= 3'd0;
      queue_reset_a <= 1'b0;
      queue_reset_b <= 1'b0;
      queue_push_a <= 1'b0;
      queue_push_b <= 1'b0;
    end else if (step == STEP_COMPARE) begin
      tag_valid <= 1'b1;
      last_tag <= symbol.tag;
      params_valid <= 1'b1;
      last_mode <= symbol.mode;
      last_three_segment <= symbol.three_segment;
      last_arrangement <= symbol.arrangement;
      last_modulation_a <= symbol.set.layer_a.modulation;
      last_code_rate_a <= symbol.set.layer_a.code_rate;
      last_interleave_a <= symbol.set.layer_a.interleave;
      last_modulation_b <= symbol.set.layer_b.modulation;
      last_code_rate_b <= symbol.set.layer_b.code_rate;
      last_interleave_b <= symbol.set.layer_b.interleave;
      queue_reset_a <= ~params_valid | structure_change | interleave_change_a;
      queue_reset_b <= ~params_valid | structure_change | interleave_change_b;
      queue_push_a <= rate_change_a;
      queue_push_b <= rate_change_b;
    end else if (step == STEP_CLOSE && !job_symbol) begin
      tag_valid <= 1'b0;
    end
  end

  // TAG GAP COUNTER
  // A write clears it. An increment in the same cycle as the write leaves 1.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tag_gap_count <= 8'd0;
    end else if (step == STEP_COMPARE && tag_gap) begin
      if (errors_clear) begin
        tag_gap_count <= 8'd1;
      end else if (tag_gap_count != 8'hFF) begin
        tag_gap_count <= tag_gap_count + 8'd1;
      end
    end else if (errors_clear) begin
      tag_gap_count <= 8'd0;
    end
  end

  // MODULATION QUEUES
  // The effective rate of symbol n is the newest entry with apply_at <= n. apply_at grows with n while
  // the interleave code stands, so the newer entry is due only when the older one is.
  function automatic logic is_due(input logic [15:0] count, input logic [15:0] apply_at);
    is_due = $signed(16'(count - apply_at)) >= 16'sd0;
  endfunction

  assign due_a0 = is_due(symbol_count, queue_a[0].apply_at);
  assign due_a1 = is_due(symbol_count, queue_a[1].apply_at);
  assign due_b0 = is_due(symbol_count, queue_b[0].apply_at);
  assign due_b1 = is_due(symbol_count, queue_b[1].apply_at);

  always_ff @(posedge record_clock or negedge reset_n) begin
    if (!reset_n) begin
      modulation_a <= 3'd0;
      code_rate_a <= 3'd0;
      queue_a[0] <= '0;
      queue_a[1] <= '0;
    end else if (step == STEP_QUEUE) begin
      if (queue_reset_a) begin
        modulation_a <= symbol.set.layer_a.modulation;
        code_rate_a <= symbol.set.layer_a.code_rate;
        queue_a[0] <= '0;
        queue_a[1] <= '0;
      end else if (queue_push_a) begin
        if (queue_a[0].valid) begin
          queue_a[1] <= {1'b1, symbol.set.layer_a.modulation, symbol.set.layer_a.code_rate, symbol_count + rate_delay_a};
        end else begin
          queue_a[0] <= {1'b1, symbol.set.layer_a.modulation, symbol.set.layer_a.code_rate, symbol_count + rate_delay_a};
        end
      end
    end else if (step == STEP_RETIRE) begin
      if (queue_a[1].valid && due_a1) begin
        modulation_a <= queue_a[1].modulation;
        code_rate_a <= queue_a[1].code_rate;
        queue_a[0] <= '0;
        queue_a[1] <= '0;
      end else if (queue_a[0].valid && due_a0) begin
        modulation_a <= queue_a[0].modulation;
        code_rate_a <= queue_a[0].code_rate;
        queue_a[0] <= queue_a[1];
        queue_a[1] <= '0;
      end
    end
  end

  always_ff @(posedge record_clock or negedge reset_n) begin
    if (!reset_n) begin
      modulation_b <= 3'd0;
      code_rate_b <= 3'd0;
      queue_b[0] <= '0;
      queue_b[1] <= '0;
    end else if (step == STEP_QUEUE) begin
      if (queue_reset_b) begin
        modulation_b <= symbol.set.layer_b.modulation;
        code_rate_b <= symbol.set.layer_b.code_rate;
        queue_b[0] <= '0;
        queue_b[1] <= '0;
      end else if (queue_push_b) begin
        if (queue_b[0].valid) begin
          queue_b[1] <= {1'b1, symbol.set.layer_b.modulation, symbol.set.layer_b.code_rate, symbol_count + rate_delay_b};
        end else begin
          queue_b[0] <= {1'b1, symbol.set.layer_b.modulation, symbol.set.layer_b.code_rate, symbol_count + rate_delay_b};
        end
      end
    end else if (step == STEP_RETIRE) begin
      if (queue_b[1].valid && due_b1) begin
        modulation_b <= queue_b[1].modulation;
        code_rate_b <= queue_b[1].code_rate;
        queue_b[0] <= '0;
        queue_b[1] <= '0;
      end else if (queue_b[0].valid && due_b0) begin
        modulation_b <= queue_b[0].modulation;
        code_rate_b <= queue_b[0].code_rate;
        queue_b[0] <= queue_b[1];
        queue_b[1] <= '0;
      end
    end
  end

  // SYMBOL COUNTER
  always_ff @(posedge record_clock or negedge reset_n) begin
    if (!reset_n) begin
      symbol_count <= 16'd0;
    end else if (step == STEP_CLOSE && started) begin
      symbol_count <= symbol_count + 16'd1;
    end
  end

  // REGIONAL GATES
  // Each enable flop sits beside its gate and drives it directly, with no logic after the flop.
  // The gates are open during reset, so that the gated registers also see the reset at a clock edge
  // in simulation when the reset input is low from time zero. The clear after reset closes them.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      gate_enable_part <= 4'b1111;
      gate_enable_top <= 1'b1;
    end else if (step == STEP_OPEN) begin
      gate_enable_part <= 4'b1111;
      gate_enable_top <= 1'b1;
    end else if (step == STEP_CLOSE) begin
      gate_enable_part <= 4'b0000;
      gate_enable_top <= 1'b0;
    end
  end

  // PARTITION CONFIGURATION
  // One copy for each partition, placed on the strip near its pins. The values change only at
  // STEP_OPEN, while every partition is idle, so the partitions see them one cycle later.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cfg_clear <= 4'b0000;
    end else begin
      cfg_clear <= {4{step == STEP_CLEAR}};
    end
  end

  always_ff @(posedge record_clock or negedge reset_n) begin
    if (!reset_n) begin
      cfg_mode <= {4{2'd3}};
      cfg_a_interleave <= '0;
      cfg_b_interleave <= '0;
      cfg_a_modulation <= '0;
      cfg_b_modulation <= '0;
      cfg_a_block <= 4'b0000;
      cfg_b_block <= 4'b0000;
      cfg_clear_slots <= '0;
    end else begin
      if (step == STEP_OPEN && job_symbol) begin
        cfg_mode <= {4{symbol.mode}};
        cfg_a_interleave <= {4{symbol.set.layer_a.interleave}};
        cfg_b_interleave <= {4{symbol.set.layer_b.interleave}};
        cfg_a_modulation <= {4{modulation_a}};
        cfg_b_modulation <= {4{modulation_b}};
        cfg_a_block <= {4{unsupported_a}};
        cfg_b_block <= {4{unsupported_b}};
      end
      if (step == STEP_OPEN) begin
        cfg_clear_slots <= {4{clear_slots}};
      end
    end
  end

  // PARTITION STATUS
  // First register on the strip near each partition, second one here.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy_strip <= 4'b0000;
      clearing_strip <= 4'b0000;
      any_busy <= 1'b0;
      any_clearing <= 1'b0;
      drained <= 1'b0;
    end else begin
      busy_strip <= stat_busy;
      clearing_strip <= stat_clearing;
      any_busy <= busy_strip != 4'b0000;
      any_clearing <= clearing_strip != 4'b0000;
      drained <= distributor_idle & ~any_busy & (merged_a == sent_a) & (merged_b == sent_b);
    end
  end

  // TMCC SIDEBAND
  always_ff @(posedge record_clock or negedge reset_n) begin
    if (!reset_n) begin
      tmcc_param <= 32'd0;
    end else if (step == STEP_START && link_run) begin
      tmcc_param[1:0] <= symbol.mode;
      tmcc_param[4:2] <= modulation_a;
      tmcc_param[7:5] <= code_rate_a;
      tmcc_param[10:8] <= symbol.set.layer_a.interleave;
      tmcc_param[14:11] <= symbol.set.layer_a.segments;
      tmcc_param[17:15] <= modulation_b;
      tmcc_param[20:18] <= code_rate_b;
      tmcc_param[23:21] <= symbol.set.layer_b.interleave;
      tmcc_param[27:24] <= symbol.set.layer_b.segments;
      tmcc_param[28] <= symbol.set.partial;
      tmcc_param[29] <= symbol.held;
      tmcc_param[30] <= unsupported_a;
      tmcc_param[31] <= unsupported_b;
    end
  end

endmodule
