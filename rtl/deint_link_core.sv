// Core side of the eq/core link: symbol queue, buffer release, TMCC report and configuration.
module deint_link_core
  import deint_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic scan_en,

  // Link crossing
  input  logic eq_up,
  output logic core_up,
  input  logic done_toggle,
  input  symbol_info_t done_info,
  output logic [1:0] release_toggle,
  input  logic tmcc_toggle,
  input  tmcc_report_t tmcc_report,
  output logic config_toggle,
  output config_t config_data,

  // Register file
  input  config_t config_current,
  input  logic config_changed,
  output logic config_deferred,
  output logic config_sending,
  output tmcc_report_t tmcc_current,

  // Scheduler
  output logic link_run,
  output logic link_down,
  input  logic down_ready,
  output logic symbol_pending,
  output symbol_info_t symbol_head,
  input  logic symbol_take,
  input  logic release_request,
  input  logic release_buffer
);

  typedef enum logic [1:0] {
    LINK_DOWN,
    LINK_UP_WAIT,
    LINK_RUN
  } link_state_t;

  link_state_t state;
  logic eq_up_sync;
  logic eq_up_seen;
  logic done_sync;
  logic done_reference;
  logic tmcc_sync;
  logic tmcc_reference;
  logic [1:0] queue_valid;
  symbol_info_t queue_data [2];
  logic done_edge;
  logic queue_push;
  logic queue_pop;
  logic config_request;
  logic config_wanted;
  logic config_send;
  logic config_toggle_pending;
  logic [3:0] config_spacing;
  logic enter_run;
  logic tmcc_arrived;
  logic data_gate_open;
  logic data_load;
  logic data_clock;

  // SYNCHRONIZERS
  deint_sync_set u_sync_eq_up (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(eq_up),
    .data_out(eq_up_sync)
  );

  deint_sync u_sync_done (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(done_toggle),
    .data_out(done_sync)
  );

  deint_sync u_sync_tmcc (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(tmcc_toggle),
    .data_out(tmcc_sync)
  );

  // LINK STATE
  // RUN needs eq_up seen high on two edges in a row. eq re-initializes its done toggle on the edge that
  // raises eq_up, and the two synchronizers may resolve that edge one cycle apart.
  assign enter_run = (state == LINK_UP_WAIT) & eq_up_sync & eq_up_seen;

  // An eq reset while core waits in UP_WAIT leaves both sides waiting for the other, so core goes back
  // to DOWN when eq_up has not risen within 4,096 cycles.
  logic [11:0] up_wait_count;
  logic up_wait_expired;

  assign up_wait_expired = (up_wait_count == 12'hFFF);

  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) begin
      up_wait_count <= 12'd0;
    end else if (state == LINK_UP_WAIT) begin
      up_wait_count <= up_wait_count + 12'd1;
    end else begin
      up_wait_count <= 12'd0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= LINK_DOWN;
      core_up <= 1'b0;
      eq_up_seen <= 1'b0;
    end else begin
      eq_up_seen <= eq_up_sync;
      case (state)
        LINK_DOWN: begin
          if (!eq_up_sync && down_ready) begin
            state <= LINK_UP_WAIT;
            core_up <= 1'b1;
          end
        end
        LINK_UP_WAIT: begin
          if (enter_run) begin
            state <= LINK_RUN;
          end else if (up_wait_expired) begin
            state <= LINK_DOWN;
            core_up <= 1'b0;
          end
        end
        default: begin
          if (!eq_up_sync) begin
            state <= LINK_DOWN;
            core_up <= 1'b0;
          end
        end
      endcase
    end
  end

  // RELEASE TOGGLES
  // They have no reset, so that a core reset never moves them in the instant in which it drops core_up.
  // They return to 0 while core is in DOWN, where eq is not in RUN or leaves it without taking a buffer.
  always_ff @(posedge clock) begin
    if (link_down) begin
      release_toggle <= 2'b00;
    end else if (link_run && eq_up_sync && release_request) begin
      release_toggle[release_buffer] <= ~release_toggle[release_buffer];
    end
  end

  assign link_run = (state == LINK_RUN);
  assign link_down = (state == LINK_DOWN);

  // SYMBOL QUEUE
  // The reference adopts the toggle level on entering RUN, so the queue sees only edges made in RUN.
  assign done_edge = link_run & (done_sync != done_reference);
  assign queue_push = done_edge & (~queue_valid[1] | symbol_take);
  assign queue_pop = symbol_take & queue_valid[0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      done_reference <= 1'b0;
      queue_valid <= 2'b00;
    end else if (!link_run) begin
      done_reference <= done_sync;
      queue_valid <= 2'b00;
    end else begin
      done_reference <= done_sync;
      if (queue_pop) begin
        queue_valid[0] <= queue_valid[1] | queue_push;
        queue_valid[1] <= queue_valid[1] & queue_push;
      end else if (queue_push) begin
        queue_valid[0] <= 1'b1;
        queue_valid[1] <= queue_valid[0];
      end
    end
  end

  always_ff @(posedge data_clock) begin
    if (queue_pop) begin
      if (queue_valid[1]) begin
        queue_data[0] <= queue_data[1];
      end else begin
        queue_data[0] <= done_info;
      end
    end else if (queue_push && !queue_valid[0]) begin
      queue_data[0] <= done_info;
    end
    if (queue_push && (queue_pop ? queue_valid[1] : queue_valid[0])) begin
      queue_data[1] <= done_info;
    end
  end

  assign symbol_pending = queue_valid[0];
  assign symbol_head = queue_data[0];

  // TMCC REPORT RECEIVER
  assign tmcc_arrived = tmcc_sync != tmcc_reference;

  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) begin
      tmcc_reference <= 1'b0;
      tmcc_current <= '0;
    end else if (tmcc_arrived) begin
      tmcc_reference <= tmcc_sync;
      tmcc_current <= tmcc_report;
    end
  end

  // CONFIGURATION SENDER
  // The record is loaded one cycle ahead of its toggle and then held until the next send. Sends are spaced
  // by nine cycles, so that each toggle level and its record stand for eight core_clk cycles (91 ns), more
  // than the four eq_clk edges that eq needs to capture them. A request during the spacing is sent at its
  // end with the registers as they are then. The record has no reset, so that a core reset never changes
  // it while eq captures it, and a toggle that the reset returns to 0 gives eq the same record again.
  assign config_request = config_changed | enter_run;
  assign config_send = (config_request | config_wanted) & (config_spacing == 4'd0);
  assign config_sending = config_send;

  // A write is sent in the cycle after its access only when no send loads at the access edge and the
  // spacing ends there. Otherwise the register file holds the write's acknowledge until its send loads,
  // so that ctl_ack never rises before eq has the record.
  assign config_deferred = config_send | (config_spacing > 4'd1);

  always_ff @(posedge data_clock) begin
    if (config_send) begin
      config_data <= config_current;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      config_wanted <= 1'b0;
      config_spacing <= 4'd0;
      config_toggle_pending <= 1'b0;
      config_toggle <= 1'b0;
    end else begin
      config_wanted <= (config_request | config_wanted) & ~config_send;
      if (config_send) begin
        config_spacing <= 4'd8;
      end else if (config_spacing != 4'd0) begin
        config_spacing <= config_spacing - 4'd1;
      end
      config_toggle_pending <= config_send;
      if (config_toggle_pending) begin
        config_toggle <= ~config_toggle;
      end
    end
  end

  // DATA CLOCK
  // The symbol queue, the TMCC report, the configuration record and the UP_WAIT counter load only on a
  // link event, so their clock stops in between. The counter holds 0 outside UP_WAIT once cleared. Like
  // the regional gates, this gate is open during reset, so that its registers see the reset at a clock
  // edge in simulation when the reset input is low from time zero.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      data_gate_open <= 1'b1;
    end else begin
      data_gate_open <= 1'b0;
    end
  end

  assign data_load = queue_push | queue_pop | tmcc_arrived | config_send | (state == LINK_UP_WAIT) | (up_wait_count != 12'd0);

  deint_clock_gate u_gate_data (
    .clock_in(clock),
    .enable(data_gate_open | data_load),
    .test_enable(scan_en),
    .clock_out(data_clock)
  );

endmodule
