// eq_clk half of the block: carrier input, TMCC decoder, frequency deinterleaver and the eq side of the link.
module deint_eq_path
  import deint_pkg::*;
(
  input  logic eq_clk,
  input  logic eq_reset_n,
  input  logic scan_en,

  input  logic carrier_valid,
  output logic carrier_ready,
  input  logic [9:0] carrier_i,
  input  logic [9:0] carrier_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] carrier_csi,      // the class is bits 3:2, bits 1:0 are not used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0] carrier_index,
  input  logic [7:0] carrier_symbol,
  input  logic [3:0] carrier_segment,

  output logic [1:0] pp_write_enable,
  output logic [9:0] pp_write_address,
  output logic [31:0] pp_write_data,
  output logic [31:0] pp_write_mask,

  output logic eq_up,
  input  logic core_up,
  output logic done_toggle,
  output symbol_info_t done_info,
  input  logic [1:0] release_toggle,
  output logic tmcc_toggle,
  output tmcc_report_t tmcc_report,
  input  logic config_toggle,
  input  config_t config_data
);

  // LOCAL CLOCK GATE

  logic eq_clk_gated;
  logic gate_enable;
  logic port_write;
  logic stage_load;
  logic stage_valid;
  logic decode_busy;
  logic decode_busy_next;

  assign gate_enable = port_write | stage_load | stage_valid | decode_busy;

  deint_clock_gate u_gate_eq (
    .clock_in(eq_clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .clock_out(eq_clk_gated)
  );

  // CARRIER INPUT

  logic link_run;
  logic accept_next;
  logic [1:0] start_mode;
  logic start_three_segment;
  logic [1:0] symbol_mode;
  logic symbol_three_segment;
  logic symbol_start;
  logic [7:0] start_tag;
  logic stage_start;
  logic stage_end;
  logic stage_order_error;
  logic stage_data;
  logic stage_first;
  logic [1:0] stage_segment;
  logic [11:0] stage_cell;
  logic stage_tmcc;
  logic stage_tmcc_sign;
  logic [3:0] stage_tmcc_slot;
  logic [7:0] stage_tag;

  deint_carrier_in u_carrier_in (
    .eq_clk(eq_clk),
    .eq_clk_gated(eq_clk_gated),
    .eq_reset_n(eq_reset_n),
    .carrier_valid(carrier_valid),
    .carrier_ready(carrier_ready),
    .carrier_i(carrier_i),
    .carrier_q(carrier_q),
    .carrier_class(carrier_csi[3:2]),
    .carrier_index(carrier_index),
    .carrier_symbol(carrier_symbol),
    .carrier_segment(carrier_segment),
    .link_run(link_run),
    .accept_next(accept_next),
    .start_mode(start_mode),
    .start_three_segment(start_three_segment),
    .symbol_mode(symbol_mode),
    .symbol_three_segment(symbol_three_segment),
    .port_write(port_write),
    .stage_load(stage_load),
    .symbol_start(symbol_start),
    .start_tag(start_tag),
    .stage_valid(stage_valid),
    .stage_start(stage_start),
    .stage_end(stage_end),
    .stage_order_error(stage_order_error),
    .stage_data(stage_data),
    .stage_first(stage_first),
    .stage_segment(stage_segment),
    .stage_cell(stage_cell),
    .stage_tmcc(stage_tmcc),
    .stage_tmcc_sign(stage_tmcc_sign),
    .stage_tmcc_slot(stage_tmcc_slot),
    .stage_tag(stage_tag)
  );

  // TMCC DECODER

  layer_set_t applied_set;
  logic applied_valid;
  logic locked;
  logic held;
  logic held_next;
  logic [3:0] countdown;
  logic report_request;

  deint_tmcc_decoder u_tmcc_decoder (
    .eq_clk(eq_clk),
    .eq_clk_gated(eq_clk_gated),
    .eq_reset_n(eq_reset_n),
    .stage_valid(stage_valid),
    .stage_start(stage_start),
    .stage_end(stage_end),
    .stage_order_error(stage_order_error),
    .stage_tmcc(stage_tmcc),
    .stage_tmcc_sign(stage_tmcc_sign),
    .stage_tmcc_slot(stage_tmcc_slot),
    .stage_tag(stage_tag),
    .decode_busy(decode_busy),
    .decode_busy_next(decode_busy_next),
    .applied_set(applied_set),
    .applied_valid(applied_valid),
    .locked(locked),
    .held(held),
    .held_next(held_next),
    .countdown(countdown),
    .report_request(report_request)
  );

  // FREQUENCY DEINTERLEAVER

  logic [1:0] symbol_arrangement;
  logic symbol_buffer;
  logic symbol_pass;

  deint_freq_deinterleave u_freq_deinterleave (
    .eq_clk(eq_clk),
    .eq_clk_gated(eq_clk_gated),
    .eq_reset_n(eq_reset_n),
    .stage_valid(stage_valid),
    .stage_data(stage_data),
    .stage_first(stage_first),
    .stage_segment(stage_segment),
    .stage_cell(stage_cell),
    .symbol_mode(symbol_mode),
    .symbol_arrangement(symbol_arrangement),
    .symbol_buffer(symbol_buffer),
    .symbol_pass(symbol_pass),
    .pp_write_enable(pp_write_enable),
    .pp_write_address(pp_write_address),
    .pp_write_data(pp_write_data),
    .pp_write_mask(pp_write_mask)
  );

  // LINK

  deint_link_eq u_link_eq (
    .eq_clk(eq_clk),
    .eq_clk_gated(eq_clk_gated),
    .eq_reset_n(eq_reset_n),
    .scan_en(scan_en),
    .eq_up(eq_up),
    .core_up(core_up),
    .done_toggle(done_toggle),
    .done_info(done_info),
    .release_toggle(release_toggle),
    .tmcc_toggle(tmcc_toggle),
    .tmcc_report(tmcc_report),
    .config_toggle(config_toggle),
    .config_data(config_data),
    .symbol_start(symbol_start),
    .start_tag(start_tag),
    .stage_valid(stage_valid),
    .stage_end(stage_end),
    .link_run(link_run),
    .accept_next(accept_next),
    .start_mode(start_mode),
    .start_three_segment(start_three_segment),
    .symbol_mode(symbol_mode),
    .symbol_three_segment(symbol_three_segment),
    .symbol_arrangement(symbol_arrangement),
    .symbol_buffer(symbol_buffer),
    .symbol_pass(symbol_pass),
    .decode_busy_next(decode_busy_next),
    .applied_set(applied_set),
    .applied_valid(applied_valid),
    .locked(locked),
    .held(held),
    .held_next(held_next),
    .countdown(countdown),
    .report_request(report_request)
  );

endmodule
