// Core register file behind the four-phase request/acknowledge synchronizer.
module deint_registers
  import deint_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic scan_en,

  // Register port front end
  input  logic request,
  input  logic request_write,
  input  logic [7:0] request_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] request_data,  // no register is wider than 13 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic acknowledge,
  output logic [15:0] read_data,

  // Configuration
  output config_t config_current,
  output logic config_changed,
  input  logic config_deferred,
  input  logic config_sending,

  // Status
  input  tmcc_report_t tmcc_current,
  input  logic unsupported_a,
  input  logic unsupported_b,
  input  logic link_up,
  input  logic clearing,
  input  logic symbol_active,
  input  logic [15:0] symbol_count,
  input  logic [7:0] tag_gap_count,
  output logic errors_clear
);

  // ADDRESS MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_OVERRIDE_A = 8'h02;
  localparam logic [7:0] ADDRESS_OVERRIDE_B = 8'h03;
  localparam logic [7:0] ADDRESS_OVERRIDE_FLAGS = 8'h04;
  localparam logic [7:0] ADDRESS_TMCC_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_TMCC_A = 8'h09;
  localparam logic [7:0] ADDRESS_TMCC_B = 8'h0A;
  localparam logic [7:0] ADDRESS_TMCC_FLAGS = 8'h0B;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0C;
  localparam logic [7:0] ADDRESS_SYMBOLS = 8'h0D;
  localparam logic [7:0] ADDRESS_ERRORS = 8'h0E;

  localparam logic [15:0] BLOCK_ID = 16'hDE10;

  logic request_sync;
  logic access;
  logic write_access;
  logic config_write;
  logic acknowledge_wait;   // configuration write performed, its send deferred
  logic [15:0] read_value;
  logic [1:0] control_mode;
  logic control_three_segment;
  logic control_override;
  layer_param_t override_a;
  layer_param_t override_b;
  logic override_partial;
  logic locked_previous;
  logic lock_lost;  // ERRORS[8]
  logic access_gate_open;
  logic access_clock;

  deint_sync u_sync_request (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(request),
    .data_out(request_sync)
  );

  // The request fields come straight from reg_clk flops. They are used only while the synchronized
  // request is high and the access is not yet performed, when they have been stable for two cycles.
  assign access = request_sync & ~acknowledge & ~acknowledge_wait;
  assign write_access = access & request_write;
  assign config_write = write_access & (request_address >= ADDRESS_CONTROL) & (request_address <= ADDRESS_OVERRIDE_FLAGS);

  // HANDSHAKE
  // A configuration write whose send the link defers is acknowledged on the edge that loads the send's
  // record, up to nine cycles after the access, so that eq holds the record before ctl_ack rises.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
      acknowledge_wait <= 1'b0;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
      acknowledge_wait <= 1'b0;
    end else if (access) begin
      acknowledge <= ~(config_write & config_deferred);
      acknowledge_wait <= config_write & config_deferred;
    end else if (acknowledge_wait && config_sending) begin
      acknowledge <= 1'b1;
      acknowledge_wait <= 1'b0;
    end
  end

  // ACCESS CLOCK
  // The writable registers and the read data load only on an access, so their clock stops in between.
  // Like the regional gates, this gate is open during reset, so that its registers see the reset at a
  // clock edge in simulation when the reset input is low from time zero.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access_gate_open <= 1'b1;
    end else begin
      access_gate_open <= 1'b0;
    end
  end

  deint_clock_gate u_gate_access (
    .clock_in(clock),
    .enable(access_gate_open | access),
    .test_enable(scan_en),
    .clock_out(access_clock)
  );

  // WRITABLE REGISTERS
  always_ff @(posedge access_clock or negedge reset_n) begin
    if (!reset_n) begin
      control_mode <= 2'd3;
      control_three_segment <= 1'b1;
      control_override <= 1'b0;
      override_a <= 13'h0401;
      override_b <= 13'h0D02;
      override_partial <= 1'b1;
    end else if (write_access) begin
      case (request_address)
        ADDRESS_CONTROL: begin
          if (request_data[1:0] != 2'd0) begin
            control_mode <= request_data[1:0];
          end
          control_three_segment <= request_data[2];
          control_override <= request_data[3];
        end
        ADDRESS_OVERRIDE_A: begin
          override_a <= request_data[12:0];
        end
        ADDRESS_OVERRIDE_B: begin
          override_b <= request_data[12:0];
        end
        ADDRESS_OVERRIDE_FLAGS: begin
          override_partial <= request_data[0];
        end
        default: begin
        end
      endcase
    end
  end

  // WRITE STROBES
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      config_changed <= 1'b0;
      errors_clear <= 1'b0;
    end else begin
      config_changed <= config_write;
      errors_clear <= write_access & (request_address == ADDRESS_ERRORS);
    end
  end

  // LOCK LOSS
  // A fall of the lock flag in the cycle of the clearing strobe sets the bit, as a tag gap does.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      locked_previous <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      locked_previous <= tmcc_current.locked;
      if (locked_previous & ~tmcc_current.locked) begin
        lock_lost <= 1'b1;
      end else if (errors_clear) begin
        lock_lost <= 1'b0;
      end
    end
  end

  assign config_current.mode = control_mode;
  assign config_current.three_segment = control_three_segment;
  assign config_current.override_enable = control_override;
  assign config_current.override_set.partial = override_partial;
  assign config_current.override_set.layer_a = override_a;
  assign config_current.override_set.layer_b = override_b;

  // READ MULTIPLEXER
  always_comb begin
    case (request_address)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_CONTROL: read_value = {12'd0, control_override, control_three_segment, control_mode};
      ADDRESS_OVERRIDE_A: read_value = {3'd0, override_a};
      ADDRESS_OVERRIDE_B: read_value = {3'd0, override_b};
      ADDRESS_OVERRIDE_FLAGS: read_value = {15'd0, override_partial};
      ADDRESS_TMCC_STATUS: read_value = {7'd0, unsupported_b, unsupported_a, tmcc_current.countdown, tmcc_current.set_valid, tmcc_current.held, tmcc_current.locked};
      ADDRESS_TMCC_A: read_value = {3'd0, tmcc_current.set.layer_a};
      ADDRESS_TMCC_B: read_value = {3'd0, tmcc_current.set.layer_b};
      ADDRESS_TMCC_FLAGS: read_value = {15'd0, tmcc_current.set.partial};
      ADDRESS_STATUS: read_value = {13'd0, symbol_active, clearing, link_up};
      ADDRESS_SYMBOLS: read_value = symbol_count;
      ADDRESS_ERRORS: read_value = {7'd0, lock_lost, tag_gap_count};
      default: read_value = 16'd0;
    endcase
  end

  // Reads return the value; writes return 0. The result stays until the next access. It has no reset, so
  // that a core reset never changes it while the front end loads it.
  always_ff @(posedge access_clock) begin
    if (access) begin
      if (request_write) begin
        read_data <= 16'd0;
      end else begin
        read_data <= read_value;
      end
    end
  end

endmodule
