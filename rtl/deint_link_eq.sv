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
  output logic consume_enable,
  output logic start_enable,
  output logic [1:0] start_mode,
  output logic start_three_segment,
  output logic [1:0] symbol_mode,
  output logic symbol_three_segment,
  output logic [1:0] symbol_arrangement,
  output logic symbol_buffer,
  output logic symbol_pass,

  input  logic decode_busy,
  input  layer_set_t applied_set,
  input  logic applied_valid,
  input  logic locked,
  input  logic held,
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
  logic run;
  logic run_entry;

  assign run = link_state == LINK_RUN;
  assign run_entry = (link_state == LINK_DOWN_SEEN) & core_up_seen;
  assign eq_up = link_state[1];

  always_ff @(posedge eq_clk or negedge eq_reset_n) begin
    if (!eq_reset_n) begin
      link_state <= LINK_DOWN;
    end else begin
      case (link_state)
        LINK_DOWN: begin
          if (!core_up_seen) begin
            link_state <= LINK_DOWN_SEEN;
          end
        end
        LINK_DOWN_SEEN: begin
          if (core_up_seen) begin
            link_state <= LINK_RUN;
          end
        end
        LINK_RUN: begin
          if (!core_up_seen) begin
            link_state <= LINK_DOWN_SEEN;
          end
        end
        default: begin
          link_state <= LINK_DOWN;
        end
      endcase
    end
  end

  // CONFIGURATION RECEIVER

  // Carriers wait after RUN is entered until core's configuration has arrived, so that the first symbol
  // never starts with a configuration from before the link went down.
  config_t pending_config;
  logic config_reference;
  logic config_arrived;
  logic configured;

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
      if (!run) begin
        configured <= 1'b0;
      end else if (config_arrived) begin
        configured <= 1'b1;
      end
    end
  end

  assign link_run = run;
  assign consume_enable = run & configured & ~decode_busy;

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
      symbol_held <= held & ~pending_config.override_enable;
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

  logic [1:0] buffer_free;
  logic [1:0] release_reference;
  logic commit;
  logic done_pending;

  assign commit = stage_valid & stage_end & symbol_pass;
  assign start_enable = buffer_free[next_buffer];

  always_ff @(posedge eq_clk or negedge eq_reset_n) begin
    if (!eq_reset_n) begin
      buffer_free <= 2'b11;
      next_buffer <= 1'b0;
      release_reference <= 2'b00;
      done_pending <= 1'b0;
      done_toggle <= 1'b0;
    end else if (!run) begin
      buffer_free <= 2'b11;
      next_buffer <= 1'b0;
      release_reference <= 2'b00;
      done_pending <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      release_reference <= release_seen;
      for (int b = 0; b < 2; b++) begin
        if (release_seen[b] != release_reference[b]) begin
          buffer_free[b] <= 1'b1;
        end
      end
      if (commit) begin
        buffer_free[symbol_buffer] <= 1'b0;
        next_buffer <= ~symbol_buffer;
      end
      done_pending <= commit;
      if (done_pending) begin
        done_toggle <= ~done_toggle;
      end
    end
  end

  // The record is loaded with the last carrier and the toggle follows after its last write.
  always_ff @(posedge eq_clk_gated or negedge eq_reset_n) begin
    if (!eq_reset_n) begin
      done_info <= '0;
    end else if (commit) begin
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
  logic report_pending;
  logic [2:0] report_wait;
  logic report_load;

  assign report_load = report_pending & (report_wait == 3'd0);

  always_ff @(posedge hold_clock or negedge eq_reset_n) begin
    if (!eq_reset_n) begin
      tmcc_report <= '0;
    end else if (report_load) begin
      tmcc_report.set <= applied_set;
      tmcc_report.set_valid <= applied_valid;
      tmcc_report.locked <= locked;
      tmcc_report.held <= held;
      tmcc_report.countdown <= countdown;
    end
  end

  always_ff @(posedge eq_clk or negedge eq_reset_n) begin
    if (!eq_reset_n) begin
      report_pending <= 1'b0;
      report_wait <= 3'd0;
      tmcc_toggle <= 1'b0;
    end else begin
      report_pending <= (report_pending & ~report_load) | report_request | run_entry;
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
