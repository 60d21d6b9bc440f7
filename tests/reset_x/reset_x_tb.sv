`timescale 1ns/1ps
module reset_x_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic eq_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #5.714 core_clk = ~core_clk;
  always #7.69 eq_clk = ~eq_clk;
  always #25 reg_clk = ~reg_clk;
  always #20 scan_clk = ~scan_clk;

  // PORTS
  logic core_rst_n = 1'b1;
  logic eq_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [11:0] scan_out;
  logic carrier_ready;
  logic layer_a_valid;
  logic [23:0] layer_a_soft;
  logic layer_a_start;
  logic layer_b_valid;
  logic [23:0] layer_b_soft;
  logic layer_b_start;
  logic tmcc_valid;
  logic [31:0] tmcc_param;
  logic ctl_req = 1'b0;
  logic ctl_ack;
  logic [15:0] ctl_rdata;

  deint_top dut (
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .eq_clk(eq_clk),
    .eq_rst_n(eq_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(12'd0),
    .scan_out(scan_out),
    .carrier_valid(1'b0),
    .carrier_ready(carrier_ready),
    .carrier_i(10'd0),
    .carrier_q(10'd0),
    .carrier_csi(4'd0),
    .carrier_index(13'd0),
    .carrier_symbol(8'd0),
    .carrier_segment(4'd0),
    .layer_a_valid(layer_a_valid),
    .layer_a_ready(1'b1),
    .layer_a_soft(layer_a_soft),
    .layer_a_start(layer_a_start),
    .layer_b_valid(layer_b_valid),
    .layer_b_ready(1'b1),
    .layer_b_soft(layer_b_soft),
    .layer_b_start(layer_b_start),
    .tmcc_valid(tmcc_valid),
    .tmcc_param(tmcc_param),
    .ctl_req(ctl_req),
    .ctl_write(1'b0),
    .ctl_addr(8'h00),
    .ctl_wdata(16'd0),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata)
  );

  // UNKNOWN OUTPUTS
  // Outputs are sampled every nanosecond, off the clock edges. A data output counts only while its
  // valid is high.
  bit checking = 1'b0;
  string phase = "full reset";
  int samples = 0;
  int unknowns [string];

  task automatic report_unknown(string name, string value);
    if (!unknowns.exists(name)) begin
      unknowns[name] = 0;
      $display("%0.1f ns, %s: %s is %s", $realtime, phase, name, value);
    end
    unknowns[name]++;
  endtask

  initial begin
    #0.5;
    forever begin
      #1;
      if (checking) begin
        samples++;
        if ($isunknown(carrier_ready)) report_unknown("carrier_ready", $sformatf("%b", carrier_ready));
        if ($isunknown(layer_a_valid)) report_unknown("layer_a_valid", $sformatf("%b", layer_a_valid));
        if ($isunknown(layer_a_start)) report_unknown("layer_a_start", $sformatf("%b", layer_a_start));
        if ($isunknown(layer_b_valid)) report_unknown("layer_b_valid", $sformatf("%b", layer_b_valid));
        if ($isunknown(layer_b_start)) report_unknown("layer_b_start", $sformatf("%b", layer_b_start));
        if ($isunknown(tmcc_valid)) report_unknown("tmcc_valid", $sformatf("%b", tmcc_valid));
        if ($isunknown(ctl_ack)) report_unknown("ctl_ack", $sformatf("%b", ctl_ack));
        if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
        if (layer_a_valid !== 1'b0 && $isunknown(layer_a_soft)) begin
          report_unknown("layer_a_soft", $sformatf("%h", layer_a_soft));
        end
        if (layer_b_valid !== 1'b0 && $isunknown(layer_b_soft)) begin
          report_unknown("layer_b_soft", $sformatf("%h", layer_b_soft));
        end
        if (tmcc_valid !== 1'b0 && $isunknown(tmcc_param)) begin
          report_unknown("tmcc_param", $sformatf("%h", tmcc_param));
        end
        if (ctl_ack !== 1'b0 && $isunknown(ctl_rdata)) begin
          report_unknown("ctl_rdata", $sformatf("%h", ctl_rdata));
        end
      end
    end
  end

  // REGISTER READ
  // One read of ID after each release, through the whole four-phase handshake.
  task automatic read_id();
    fork
      begin
        @(negedge reg_clk) ctl_req = 1'b1;
        wait (ctl_ack === 1'b1);
        if (ctl_rdata !== 16'hDE10) begin
          $error("%s: ID reads %h", phase, ctl_rdata);
        end
        @(negedge reg_clk) ctl_req = 1'b0;
        wait (ctl_ack === 1'b0);
      end
      begin
        repeat (40) @(posedge reg_clk);
        $error("%s: no acknowledge to a read of ID", phase);
      end
    join_any
    disable fork;
    ctl_req = 1'b0;
  endtask

  task automatic idle(int core_cycles);
    repeat (core_cycles) @(posedge core_clk);
    read_id();
  endtask

  // RESETS
  // Each assertion and release falls between clock edges, as from an asynchronous source.
  initial begin
    int idle_cycles;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      idle_cycles = 200;
    end

    #2.3;
    {core_rst_n, eq_rst_n, reg_rst_n} = 3'b000;
    repeat (4) @(posedge reg_clk);
    #3.1;
    {core_rst_n, eq_rst_n, reg_rst_n} = 3'b111;
    checking = 1'b1;
    idle(idle_cycles);

    phase = "core reset";
    #4.9 core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #2.2 core_rst_n = 1'b1;
    idle(idle_cycles);

    phase = "eq reset";
    #1.7 eq_rst_n = 1'b0;
    repeat (4) @(posedge eq_clk);
    #3.3 eq_rst_n = 1'b1;
    idle(idle_cycles);

    phase = "reg reset";
    #6.1 reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #2.9 reg_rst_n = 1'b1;
    idle(idle_cycles);

    if (unknowns.num() != 0) begin
      foreach (unknowns[name]) begin
        $display("%s unknown in %0d of %0d samples", name, unknowns[name], samples);
      end
      $error("RESET X FAIL: %0d outputs unknown after a reset", unknowns.num());
    end else begin
      $display("RESET X PASS: %0d samples over four resets, %0d core cycles idle after each", samples, idle_cycles);
    end
    $finish;
  end

endmodule
