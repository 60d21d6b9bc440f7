// eq side of the link: link state, buffer ownership, symbol hand-over and the crossings to core.
module deint_link_eq
  import deint_pkg::*;
(
  input  logic eq_clk,
  input  logic eq_clk_gated,
  input  logic eq_reset_n,
  input  logic scan_en,

  output logic eq_up,
  input  logic core_up,
  output logic done_toggle,
  output symbol_info_t done_info,
  input  logic [1:0] release_toggle,
  output logic tmcc_toggle,
  output tmcc_report_t tmcc_report,
  input  logic config_toggle,
  input  config_t config_data,

  input  logic symbol_start,
  input  logic [7:0] start_tag,
  input  logic stage_valid,
  input  logic stage_end,
  output logic link_run,
  output logic accept_next,
  output logic [1:0] start_mode,
  output logic start_three_segment,
  output logic [1:0] symbol_mode,
  output logic symbol_three_segment,
  output logic [1:0] symbol_arrangement,
  output logic symbol_buffer,
  output logic symbol_pass,

  input  logic decode_busy_next,
  input  layer_set_t applied_set,
  input  logic applied_valid,
  input  logic locked,
  input  logic held,
  input  logic held_next,
  input  logic [3:0] countdown,
  input  logic report_request
);

  typedef enum logic [1:0] {
    LINK_DOWN = 2'b00,
    LINK_DOWN_SEEN = 2'b01,
    LINK_RUN = 2'b10
  } link_state_t;

  logic hold_clock;

  // SYNCHRONIZERS

  logic core_up_seen;
  logic [1:0] release_seen;
  logic config_seen;

  deint_sync_set u_sync_core_up (
    .clock(eq_clk),
    .reset_n(eq_reset_n),
    .data_in(core_up),
    .data_out(core_up_seen)
  );

  deint_sync u_sync_release0 (
    .clock(eq_clk),
    .reset_n(eq_reset_n),
    .data_in(release_toggle[0]),
    .data_out(release_seen[0])
  );

  deint_sync u_sync_release1 (
    .clock(eq_clk),
    .reset_n(eq_reset_n),
    .data_in(release_toggle[1]),
    .data_out(release_seen[1])
  );

  deint_sync u_sync_config (
    .clock(eq_clk),
    .reset_n(eq_reset_n),
    .data_in(config_toggle),
    .data_out(config_seen)
  );

  // LINK STATE

  link_state_t link_state;
  link_state_t link_state_next;
  logic run;
  logic run_next;
  logic run_entry;

  assign run = link_state == LINK_RUN;
  assign run_next = link_state_next == LINK_RUN;
  assign run_entry = (link_state == LINK_DOWN_SEEN) & core_up_seen;
  assign eq_up = link_state[1];

  always_comb begin
    case (link_state)
      LINK_DOWN: link_state_next = core_up_seen ? LINK_DOWN : LINK_DOWN_SEEN;
      LINK_DOWN_SEEN: link_state_next = core_up_seen ? LINK_RUN : LINK_DOWN_SEEN;
      LINK_RUN: link_state_next = core_up_seen ? LINK_RUN : LINK_DOWN_SEEN;
      default: link_state_next = LINK_DOWN;
    endcase
  end

  always_ff @(posedge eq_clk or negedge eq_reset_n) begin
    if (!eq_reset_n) begin
      link_state <= LINK_DOWN;
    end else begin
      link_state <= link_state_next;
    end
  end

  // CONFIGURATION RECEIVER

  // Carriers wait after RUN is entered until core's configuration has arrived, so that the first symbol
  // never starts with a configuration from before the link went down.
  config_t pending_config;
  logic config_reference;
  logic config_arrived;
  logic configured;
  logic configured_next;

  assign config_arrived = config_seen != config_reference;
  assign start_mode = pending_config.mode;
  assign start_three_segment = pending_config.three_segment;

  always_ff @(posedge hold_clock or negedge eq_reset_n) begin
    if (!eq_reset_n) begin
      pending_config <= '0;
    end else if (config_arrived) begin
      pending_config <= config_data;
    end
  end

  always_ff @(posedge eq_clk or negedge eq_reset_n) begin
    if (!eq_reset_n) begin
      config_reference <= 1'b0;
      configured <= 1'b0;
    end else begin
      config_reference <= config_seen;
      configured <= configured_next;
    end
  end

  assign configured_next = run & (configured | config_arrived);
  assign link_run = run;

  // SYMBOL PARAMETERS

  layer_set_t start_set;
  logic start_set_valid;
  logic [1:0] start_arrangement;
  layer_set_t symbol_set;
  logic symbol_held;
  logic [7:0] symbol_tag;
  logic next_buffer;

  assign start_set = pending_config.override_enable ? pending_config.override_set : applied_set;
  assign start_set_valid = pending_config.override_enable | applied_valid;

  always_comb begin
    if (!pending_config.three_segment) begin
      start_arrangement = (start_set.layer_a.segments != 4'd0) ? ARRANGE_ONE_SEGMENT : ARRANGE_UNSUPPORTED;
    end else if (start_set.partial && (start_set.layer_a.segments == 4'd1) && (start_set.layer_b.segments == 4'd2)) begin
      start_arrangement = ARRANGE_SPLIT;
    end else if ((start_set.layer_a.segments == 4'd3) && ((start_set.layer_b.segments == 4'd0) || (start_set.layer_b.segments == 4'd15))) begin
      start_arrangement = ARRANGE_ONE_LAYER;
    end else begin
      start_arrangement = ARRANGE_UNSUPPORTED;
    end
  end

  always_ff @(posedge eq_clk_gated or negedge eq_reset_n) begin
    if (!eq_reset_n) begin
      symbol_mode <= 2'd0;
      symbol_three_segment <= 1'b0;
      symbol_set <= '0;
      symbol_held <= 1'b0;
      symbol_arrangement <= ARRANGE_UNSUPPORTED;
      symbol_buffer <= 1'b0;
      symbol_tag <= 8'd0;
    end else if (symbol_start) begin
      symbol_mode <= start_mode;
      symbol_three_segment <= pending_config.three_segment;
      symbol_set <= start_set;
      symbol_held <= held_next & ~pending_config.override_enable;
      symbol_arrangement <= start_arrangement;
      symbol_buffer <= next_buffer;
      symbol_tag <= start_tag;
    end
  end

  // A link restart abandons the symbol in progress even if its carriers resume later.
  always_ff @(posedge eq_clk or negedge eq_reset_n) begin
    if (!eq_reset_n) begin
      symbol_pass <= 1'b0;
    end else if (!run) begin
      symbol_pass <= 1'b0;
    end else if (symbol_start) begin
      symbol_pass <= start_set_valid & (start_arrangement != ARRANGE_UNSUPPORTED);
    end
  end

  // BUFFER OWNERSHIP
  // The done toggle has no reset. It keeps its level through an eq reset, which core could otherwise take
  // as a symbol before it sees eq_up fall, and returns to 0 on the edge that enters RUN, while core ignores
  // it.
  logic [1:0] buffer_free;
  logic [1:0] buffer_free_next;
  logic next_buffer_next;
  logic [1:0] release_reference;
  logic commit;
  logic [1:0] done_pending;

  assign commit = stage_valid & stage_end & symbol_pass;

  always_comb begin
    buffer_free_next = buffer_free;
    next_buffer_next = next_buffer;
    if (!run) begin
      buffer_free_next = 2'b11;
      next_buffer_next = 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (release_seen[b] != release_reference[b]) begin
          buffer_free_next[b] = 1'b1;
        end
      end
      if (commit) begin
        buffer_free_next[symbol_buffer] = 1'b0;
        next_buffer_next = ~symbol_buffer;
      end
    end
  end

  // A symbol in progress always owns a free buffer, so the port needs the next buffer only at a start
  assign accept_next = run_next & configured_next & ~decode_busy_next & buffer_free_next[next_buffer_next];

  always_ff @(posedge eq_clk or negedge eq_reset_n) begin
    if (!eq_reset_n) begin
      buffer_free <= 2'b11;
      next_buffer <= 1'b0;
      release_reference <= 2'b00;
      done_pending <= 2'b00;
    end else begin
      buffer_free <= buffer_free_next;
      next_buffer <= next_buffer_next;
      release_reference <= run ? release_seen : 2'b00;
      done_pending <= {done_pending[0], run & commit};
    end
  end

  always_ff @(posedge eq_clk) begin
    if (run_entry) begin
      done_toggle <= 1'b0;
    end else if (run && done_pending[1]) begin
      done_toggle <= ~done_toggle;
    end
  end

  // The record is loaded with the last carrier and the toggle follows two cycles later. That keeps the
  // time from a symbol's last carrier at the port to core at the figures of the specification, Throughput,
  // and on the core_clk edges that the testbench aims its meeting trials at. Like the TMCC
  // report, it has no reset, so that an eq reset never changes it while core captures it.
  always_ff @(posedge eq_clk_gated) begin
    if (commit) begin
      done_info.buffer <= symbol_buffer;
      done_info.tag <= symbol_tag;
      done_info.mode <= symbol_mode;
      done_info.three_segment <= symbol_three_segment;
      done_info.arrangement <= symbol_arrangement;
      done_info.set <= symbol_set;
      done_info.held <= symbol_held;
    end
  end

  // TMCC REPORT SENDER

  // Reports are spaced by eight cycles so that core has captured one before the holding register changes.
  logic report_request_late;           // a carrier's report leaves as late as its symbol's done toggle
  logic report_pending;
  logic [2:0] report_wait;
  logic report_load;

  assign report_load = report_pending & (report_wait == 3'd0);

  // A toggle that an eq reset returns to 0 makes core take the same report again
  always_ff @(posedge hold_clock) begin
    if (report_load) begin
      tmcc_report.set <= applied_set;
      tmcc_report.set_valid <= applied_valid;
      tmcc_report.locked <= locked;
      tmcc_report.held <= held;
      tmcc_report.countdown <= countdown;
    end
  end

  always_ff @(posedge eq_clk or negedge eq_reset_n) begin
    if (!eq_reset_n) begin
      report_request_late <= 1'b0;
      report_pending <= 1'b0;
      report_wait <= 3'd0;
      tmcc_toggle <= 1'b0;
    end else begin
      report_request_late <= report_request;
      report_pending <= (report_pending & ~report_load) | report_request_late | run_entry;
      if (report_load) begin
        report_wait <= 3'd7;
      end else if (report_wait != 3'd0) begin
        report_wait <= report_wait - 3'd1;
      end
      if (report_wait == 3'd7) begin
        tmcc_toggle <= ~tmcc_toggle;
      end
    end
  end

  // HOLD CLOCK
  // The configuration copy and the TMCC report's holding register load only when a configuration arrives
  // or a report is sent, so their clock stops in between. Like the regional gates, this gate is open
  // during reset, so that its registers see the reset at a clock edge in simulation when the reset input
  // is low from time zero.
  logic hold_gate_open;

  always_ff @(posedge eq_clk or negedge eq_reset_n) begin
    if (!eq_reset_n) begin
      hold_gate_open <= 1'b1;
    end else begin
      hold_gate_open <= 1'b0;
    end
  end

  deint_clock_gate u_gate_hold (
    .clock_in(eq_clk),
    .enable(hold_gate_open | config_arrived | report_load),
    .test_enable(scan_en),
    .clock_out(hold_clock)
  );

endmodule
