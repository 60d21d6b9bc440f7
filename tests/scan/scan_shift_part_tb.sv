`timescale 1ns/1ps
module scan_shift_part_tb;

  localparam int CHAINS = 2;

  logic core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic done;

  always #5 core_clk = ~core_clk;

  // Functional inputs are held at 0 and the reset inactive, so that only the chains move.
  deint_part dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cell_valid(1'b0),
    .cell_ready(),
    .cell_data(12'd0),
    .cell_layer(1'b0),
    .cell_slot(2'd0),
    .cell_carrier(9'd0),
    .cfg_mode(2'd0),
    .cfg_a_interleave(3'd0),
    .cfg_b_interleave(3'd0),
    .cfg_a_modulation(3'd0),
    .cfg_b_modulation(3'd0),
    .cfg_a_block(1'b0),
    .cfg_b_block(1'b0),
    .cfg_clear(1'b0),
    .cfg_clear_slots(3'd0),
    .soft_a_valid(),
    .soft_a_ready(1'b0),
    .soft_a_data(),
    .soft_b_valid(),
    .soft_b_ready(1'b0),
    .soft_b_data(),
    .stat_busy(),
    .stat_clearing()
  );

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clock(core_clk),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .done(done)
  );

  initial begin
    wait (done);
    $finish;
  end

endmodule
