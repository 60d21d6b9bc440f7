`timescale 1ns/1ps
module scan_shift_top_tb;

  localparam int CHAINS = 12;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic done;

  always #20 scan_clk = ~scan_clk;

  // Scan mode takes every clock root to scan_clk and holds the synchronized resets inactive. The
  // functional clocks stay low and the reset inputs high, so that only the chains move.
  deint_top dut (
    .core_clk(1'b0),
    .scan_clk(scan_clk),
    .core_rst_n(1'b1),
    .eq_clk(1'b0),
    .eq_rst_n(1'b1),
    .reg_clk(1'b0),
    .reg_rst_n(1'b1),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .carrier_valid(1'b0),
    .carrier_ready(),
    .carrier_i(10'd0),
    .carrier_q(10'd0),
    .carrier_csi(4'd0),
    .carrier_index(13'd0),
    .carrier_symbol(8'd0),
    .carrier_segment(4'd0),
    .layer_a_valid(),
    .layer_a_ready(1'b0),
    .layer_a_soft(),
    .layer_a_start(),
    .layer_b_valid(),
    .layer_b_ready(1'b0),
    .layer_b_soft(),
    .layer_b_start(),
    .tmcc_valid(),
    .tmcc_param(),
    .ctl_req(1'b0),
    .ctl_write(1'b0),
    .ctl_addr(8'd0),
    .ctl_wdata(16'd0),
    .ctl_ack(),
    .ctl_rdata()
  );

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clock(scan_clk),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .done(done)
  );

  initial begin
    wait (done);
    $finish;
  end

endmodule
