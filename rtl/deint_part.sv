// Time-deinterleaving partition: delay lines in four banks, reordering and soft demapping.
module deint_part
  import deint_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,         // chains are stitched in the layout flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,
  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic [11:0] cell_data,
  input  logic        cell_layer,
  input  logic [1:0]  cell_slot,
  input  logic [8:0]  cell_carrier,
  input  logic [1:0]  cfg_mode,
  input  logic [2:0]  cfg_a_interleave,
  input  logic [2:0]  cfg_b_interleave,
  input  logic [2:0]  cfg_a_modulation,
  input  logic [2:0]  cfg_b_modulation,
  input  logic        cfg_a_block,
  input  logic        cfg_b_block,
  input  logic        cfg_clear,
  input  logic [2:0]  cfg_clear_slots,
  output logic        soft_a_valid,
  input  logic        soft_a_ready,
  output logic [23:0] soft_a_data,
  output logic        soft_b_valid,
  input  logic        soft_b_ready,
  output logic [23:0] soft_b_data,
  output logic        stat_busy,
  output logic        stat_clearing
);

  localparam int IndexBits = $clog2(ROB_LAYER_DEPTH);

  assign scan_out = 2'b00;

  // INPUT FIFO
  logic clearing;
  logic head_valid;
  logic head_pop;
  logic [11:0] head_cell;
  logic head_layer;
  logic [1:0] head_slot;
  logic [8:0] head_carrier;
  logic accept;

  deint_cell_in u_cell_in (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .hold(cfg_clear || clearing),
    .in_valid(cell_valid),
    .in_ready(cell_ready),
    .in_cell(cell_data),
    .in_layer(cell_layer),
    .in_slot(cell_slot),
    .in_carrier(cell_carrier),
    .out_valid(head_valid),
    .out_pop(head_pop),
    .out_cell(head_cell),
    .out_layer(head_layer),
    .out_slot(head_slot),
    .out_carrier(head_carrier)
  );

  assign head_pop = head_valid && accept;

  // DELAY-LINE ADDRESS
  logic [IndexBits-1:0] allocate_index;
  logic pointer_reset;
  logic [2:0] pointer_reset_slots;
  logic address_valid;
  logic address_bypass;
  logic [12:0] address_word;
  logic [2:0] address_cell_slot;
  logic [11:0] address_cell;
  logic address_layer;
  logic [IndexBits-1:0] address_index;

  deint_delay_address u_delay_address (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .cfg_mode(cfg_mode),
    .cfg_a_interleave(cfg_a_interleave),
    .cfg_b_interleave(cfg_b_interleave),
    .cfg_a_block(cfg_a_block),
    .cfg_b_block(cfg_b_block),
    .pointer_reset(pointer_reset),
    .pointer_reset_slots(pointer_reset_slots),
    .in_valid(head_pop),
    .in_cell(head_cell),
    .in_layer(head_layer),
    .in_slot(head_slot),
    .in_carrier(head_carrier),
    .in_index(allocate_index),
    .out_valid(address_valid),
    .out_bypass(address_bypass),
    .out_address(address_word),
    .out_cell_slot(address_cell_slot),
    .out_cell(address_cell),
    .out_layer(address_layer),
    .out_index(address_index)
  );

  // BANKS
  logic arbiter_busy;
  logic [3:0] bank_enable;
  logic [3:0] bank_write_enable;
  logic [3:0][10:0] bank_address;
  logic [3:0][11:0] bank_write_cell;
  logic [3:0][5:0] bank_write_mask;
  logic [3:0][59:0] bank_read_data;
  logic [3:0] complete_valid;
  logic [3:0] complete_layer;
  logic [3:0][IndexBits-1:0] complete_index;
  logic [3:0][11:0] complete_cell;

  deint_bank_arbiter u_bank_arbiter (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .cfg_clear(cfg_clear),
    .cfg_clear_slots(cfg_clear_slots),
    .upstream_busy(head_valid || address_valid),
    .accept(accept),
    .clearing(clearing),
    .pointer_reset(pointer_reset),
    .pointer_reset_slots(pointer_reset_slots),
    .busy(arbiter_busy),
    .request_valid(address_valid && !address_bypass),
    .request_address(address_word),
    .request_cell_slot(address_cell_slot),
    .request_cell(address_cell),
    .request_layer(address_layer),
    .request_index(address_index),
    .bank_enable(bank_enable),
    .bank_write_enable(bank_write_enable),
    .bank_address(bank_address),
    .bank_write_cell(bank_write_cell),
    .bank_write_mask(bank_write_mask),
    .bank_read_data(bank_read_data),
    .complete_valid(complete_valid),
    .complete_layer(complete_layer),
    .complete_index(complete_index),
    .complete_cell(complete_cell)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    deint_sram_bank u_bank (
      .clock(core_clk),
      .scan_en(scan_en),
      .enable(bank_enable[b]),
      .write_enable(bank_write_enable[b]),
      .address(bank_address[b]),
      .write_cell(bank_write_cell[b]),
      .write_mask(bank_write_mask[b]),
      .read_data(bank_read_data[b])
    );
  end

  // REORDER BUFFER
  logic reorder_busy;
  logic [1:0] release_valid;
  logic [1:0] release_ready;
  logic [1:0][11:0] release_cell;

  deint_reorder_buffer u_reorder_buffer (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .allocate(head_pop),
    .allocate_layer(head_layer),
    .allocate_index(allocate_index),
    .fill_valid({address_valid && address_bypass, complete_valid}),
    .fill_layer({address_layer, complete_layer}),
    .fill_index({address_index, complete_index}),
    .fill_cell({address_cell, complete_cell}),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_cell(release_cell),
    .busy(reorder_busy)
  );

  // DEMAPPING AND OUTPUT
  logic [23:0] soft_a;
  logic [23:0] soft_b;
  logic soft_a_busy;
  logic soft_b_busy;

  deint_soft_demapper u_demapper_a (
    .cell_data(release_cell[0]),
    .modulation(cfg_a_modulation),
    .block(cfg_a_block),
    .soft_bits(soft_a)
  );

  deint_soft_demapper u_demapper_b (
    .cell_data(release_cell[1]),
    .modulation(cfg_b_modulation),
    .block(cfg_b_block),
    .soft_bits(soft_b)
  );

  deint_soft_out u_soft_out_a (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .in_valid(release_valid[0]),
    .in_ready(release_ready[0]),
    .in_data(soft_a),
    .out_valid(soft_a_valid),
    .out_ready(soft_a_ready),
    .out_data(soft_a_data),
    .busy(soft_a_busy)
  );

  deint_soft_out u_soft_out_b (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .in_valid(release_valid[1]),
    .in_ready(release_ready[1]),
    .in_data(soft_b),
    .out_valid(soft_b_valid),
    .out_ready(soft_b_ready),
    .out_data(soft_b_data),
    .busy(soft_b_busy)
  );

  // STATUS
  // A cell accepted in this cycle already counts, so busy has no gap after the first transfer.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stat_busy <= 1'b0;
      stat_clearing <= 1'b0;
    end else begin
      stat_busy <= (cell_valid && cell_ready) || head_valid || address_valid || arbiter_busy || reorder_busy || soft_a_busy || soft_b_busy;
      stat_clearing <= clearing;
    end
  end

endmodule
