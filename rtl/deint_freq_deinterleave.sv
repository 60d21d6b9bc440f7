// Frequency deinterleaving: layer position of each data cell and its ping-pong buffer write.
module deint_freq_deinterleave
  import deint_pkg::*;
(
  input  logic eq_clk,
  input  logic eq_clk_gated,
  input  logic eq_reset_n,

  input  logic stage_valid,
  input  logic stage_data,
  input  logic stage_first,
  input  logic [1:0] stage_segment,
  input  logic [11:0] stage_cell,

  input  logic [1:0] symbol_mode,
  input  logic [1:0] symbol_arrangement,
  input  logic symbol_buffer,
  input  logic symbol_pass,

  output logic [1:0] pp_write_enable,
  output logic [9:0] pp_write_address,
  output logic [31:0] pp_write_data,
  output logic [31:0] pp_write_mask
);

  // SEGMENT SIZES

  logic [9:0] data_count;
  logic [9:0] half_count;

  always_comb begin
    case (symbol_mode)
      2'd1: data_count = 10'd96;
      2'd2: data_count = 10'd192;
      default: data_count = 10'd384;
    endcase
  end

  assign half_count = {1'b0, data_count[9:1]};

  // ROTATED POSITION

  // The position u = (13 r + 7 + s) mod Nd steps by 13 per data carrier, so it is kept as a running value.
  logic [9:0] position_next_data;
  logic [9:0] position;
  logic [9:0] position_step;
  logic [9:0] position_wrapped;

  assign position = stage_first ? (10'd7 + {8'd0, stage_segment}) : position_next_data;
  assign position_step = position + 10'd13;
  assign position_wrapped = (position_step >= data_count) ? (position_step - data_count) : position_step;

  always_ff @(posedge eq_clk_gated) begin
    if (stage_valid) begin
      position_next_data <= stage_data ? position_wrapped : position;
    end
  end

  // BUFFER ADDRESS

  logic center;
  logic [9:0] address;
  logic half;
  logic write;

  assign center = stage_segment == 2'd0;

  always_comb begin
    if (center) begin
      address = {1'b0, position[9:1]};
    end else if (symbol_arrangement == ARRANGE_SPLIT) begin
      address = 10'(PP_LAYER_B_BASE) + position;
    end else begin
      address = half_count + position;
    end
  end

  assign half = center ? position[0] : stage_segment[1];
  assign write = stage_valid & stage_data & symbol_pass;

  // WRITE PORT

  logic [11:0] write_cell;
  logic write_half;

  always_ff @(posedge eq_clk or negedge eq_reset_n) begin
    if (!eq_reset_n) begin
      pp_write_enable <= 2'b00;
    end else begin
      pp_write_enable <= {write & symbol_buffer, write & ~symbol_buffer};
    end
  end

  always_ff @(posedge eq_clk_gated or negedge eq_reset_n) begin
    if (!eq_reset_n) begin
      pp_write_address <= 10'd0;
      write_cell <= 12'd0;
      write_half <= 1'b0;
    end else if (write) begin
      pp_write_address <= address;
      write_cell <= stage_cell;
      write_half <= half;
    end
  end

  assign pp_write_data = {4'd0, write_cell, 4'd0, write_cell};
  assign pp_write_mask = {4'd0, {12{write_half}}, 4'd0, {12{~write_half}}};

endmodule
