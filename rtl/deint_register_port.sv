// Register port front end in reg_clk: four-phase host handshake and request to the core register file.
module deint_register_port (
  input  logic clock,
  input  logic reset_n,
  input  logic core_running,            // core out of reset, seen in reg_clk

  // Host
  input  logic ctl_req,
  input  logic ctl_write,
  input  logic [7:0] ctl_addr,
  input  logic [15:0] ctl_wdata,
  output logic ctl_ack,
  output logic [15:0] ctl_rdata,

  // Core register file
  output logic request,
  output logic request_write,
  output logic [7:0] request_address,
  output logic [15:0] request_data,
  input  logic core_acknowledge,
  input  logic [15:0] core_read_data
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_HOLD
  } port_state_t;

  port_state_t state;
  logic acknowledge_sync;

  // The synchronizer resets to 1, so after a reg reset alone no request is taken until the core
  // acknowledge of an earlier request has been seen low.
  deint_sync_set u_sync_acknowledge (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(core_acknowledge),
    .data_out(acknowledge_sync)
  );

  // HANDSHAKE
  // core_running falls with the core reset itself, so an acknowledge that the reset cuts short is never
  // taken. Core performs the access again after the reset.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= PORT_IDLE;
      request <= 1'b0;
      ctl_ack <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (ctl_req && !acknowledge_sync) begin
            state <= PORT_WAIT;
            request <= 1'b1;
          end
        end
        PORT_WAIT: begin
          if (acknowledge_sync && core_running) begin
            state <= PORT_HOLD;
            ctl_ack <= 1'b1;
          end
        end
        default: begin
          if (!ctl_req) begin
            state <= PORT_IDLE;
            request <= 1'b0;
            ctl_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // REQUEST FIELDS
  // Held from before the request rises until it falls again. They have no reset, so that a reg reset never
  // changes them while core may still perform the request.
  always_ff @(posedge clock) begin
    if (state == PORT_IDLE && ctl_req && !acknowledge_sync) begin
      request_write <= ctl_write;
      request_address <= ctl_addr;
      request_data <= ctl_wdata;
    end
  end

  // READ DATA
  // Core holds its read data from before its acknowledge rises until the request falls.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ctl_rdata <= 16'd0;
    end else if (state == PORT_WAIT && acknowledge_sync && core_running) begin
      ctl_rdata <= core_read_data;
    end
  end

endmodule
