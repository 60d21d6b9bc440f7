// Checks that a core reset alone returns every writable register to its reset value.
`timescale 1ns/1ps
module reset_registers_tb;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_OVERRIDE_A = 8'h02;
  localparam logic [7:0] REG_OVERRIDE_B = 8'h03;
  localparam logic [7:0] REG_OVERRIDE_FLAGS = 8'h04;
  localparam logic [7:0] REG_ERRORS = 8'h0E;

  // Reset values
  localparam logic [15:0] ID_VALUE = 16'hDE10;
  localparam logic [15:0] CONTROL_RESET = 16'h0007;
  localparam logic [15:0] OVERRIDE_A_RESET = 16'h0401;
  localparam logic [15:0] OVERRIDE_B_RESET = 16'h0D02;
  localparam logic [15:0] OVERRIDE_FLAGS_RESET = 16'h0001;
  localparam logic [15:0] ERRORS_RESET = 16'h0000;

  // Written values
  // Each differs from the reset value in every field bit, except the CONTROL mode field, which a write of 0
  // leaves unchanged. The two rounds write mode 1 and mode 2, which together change both of its bits.
  localparam logic [15:0] CONTROL_WRITTEN [2] = '{16'h0009, 16'h000A};
  localparam logic [15:0] OVERRIDE_A_WRITTEN = 16'h1BFE;
  localparam logic [15:0] OVERRIDE_B_WRITTEN = 16'h12FD;
  localparam logic [15:0] OVERRIDE_FLAGS_WRITTEN = 16'h0000;

  // Timing
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real EQ_PERIOD_NS = 15.38;
  localparam real REG_PERIOD_NS = 50.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int HANDSHAKE_LIMIT_CYCLES = 40;     // reg_clk cycles for one handshake phase
  localparam real WATCHDOG_NS = 100000.0;

  // CLOCKS
  real core_period_ns = 11.428;
  logic core_clk = 1'b0;
  logic eq_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 11.428;
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(EQ_PERIOD_NS / 2.0);
      eq_clk = ~eq_clk;
    end
  end

  initial begin
    #7.3;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // DEVICE UNDER TEST
  logic core_rst_n = 1'b0;
  logic eq_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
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
  logic ctl_write = 1'b0;
  logic [7:0] ctl_addr = '0;
  logic [15:0] ctl_wdata = '0;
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
    .ctl_write(ctl_write),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata)
  );

  // RESULT
  // A Verilator run stops at the first $error, so the verdict is printed before it
  task automatic fail(string message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", WATCHDOG_NS));
  end

  // REGISTER PORT
  // Inputs change shortly after a reg_clk edge, and ctl_ack and ctl_rdata are sampled at the edge
  task automatic wait_acknowledge(logic level, string what);
    int waited;
    waited = 0;
    while (ctl_ack !== level) begin
      @(posedge reg_clk);
      waited++;
      if (waited > HANDSHAKE_LIMIT_CYCLES) begin
        fail($sformatf("ctl_ack did not become %0d within %0d reg_clk cycles (%s)", level, HANDSHAKE_LIMIT_CYCLES,
                       what));
      end
    end
  endtask

  task automatic register_access(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] read_data);
    string what;
    what = $sformatf("%s of address %02h", write ? "write" : "read", address);

    // Previous acknowledge low
    @(posedge reg_clk);
    wait_acknowledge(1'b0, what);

    // Request
    #(DRIVE_DELAY_NS);
    ctl_write = write;
    ctl_addr = address;
    ctl_wdata = data;
    ctl_req = 1'b1;

    // Acknowledge and read data
    @(posedge reg_clk);
    wait_acknowledge(1'b1, what);
    read_data = ctl_rdata;

    // Request dropped
    #(DRIVE_DELAY_NS);
    ctl_req = 1'b0;
    ctl_write = 1'b0;
    ctl_addr = '0;
    ctl_wdata = '0;

    @(posedge reg_clk);
    wait_acknowledge(1'b0, what);

    if (write && read_data !== 16'h0000) begin
      fail($sformatf("ctl_rdata is %04h on the acknowledge of a write to %02h, expected 0000", read_data, address));
    end
  endtask

  task automatic register_write(logic [7:0] address, logic [15:0] data);
    logic [15:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_expect(logic [7:0] address, string name, logic [15:0] wanted, string when);
    logic [15:0] value;
    register_access(1'b0, address, 16'h0000, value);
    if (value !== wanted) begin
      fail($sformatf("%s (address %02h) reads %04h %s, expected %04h", name, address, value, when, wanted));
    end
    $display("%0.1f ns: %s reads %04h %s", $realtime, name, value, when);
  endtask

  task automatic expect_reset_values(string when);
    register_expect(REG_CONTROL, "CONTROL", CONTROL_RESET, when);
    register_expect(REG_OVERRIDE_A, "OVERRIDE_A", OVERRIDE_A_RESET, when);
    register_expect(REG_OVERRIDE_B, "OVERRIDE_B", OVERRIDE_B_RESET, when);
    register_expect(REG_OVERRIDE_FLAGS, "OVERRIDE_FLAGS", OVERRIDE_FLAGS_RESET, when);
    register_expect(REG_ERRORS, "ERRORS", ERRORS_RESET, when);
  endtask

  // RESETS
  // Edges between clock edges
  task automatic power_on_reset();
    repeat (4) begin
      @(posedge reg_clk);
    end

    #(3.7);
    eq_rst_n = 1'b1;

    #(11.9);
    core_rst_n = 1'b1;

    #(23.3);
    reg_rst_n = 1'b1;
  endtask

  // The register port is idle here. A request raised in the first reg_clk cycle after the release is performed
  // once core has left reset, so the next read goes out at once.
  task automatic core_reset();
    @(posedge core_clk);
    #(3.1);
    core_rst_n = 1'b0;

    repeat (CORE_RESET_CYCLES) begin
      @(posedge core_clk);
    end

    #(4.2);
    core_rst_n = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    power_on_reset();

    register_expect(REG_ID, "ID", ID_VALUE, "after power-on reset");
    expect_reset_values("after power-on reset");

    for (int round = 0; round < 2; round++) begin
      // Override sets first, then CONTROL
      register_write(REG_OVERRIDE_A, OVERRIDE_A_WRITTEN);
      register_write(REG_OVERRIDE_B, OVERRIDE_B_WRITTEN);
      register_write(REG_OVERRIDE_FLAGS, OVERRIDE_FLAGS_WRITTEN);
      register_write(REG_CONTROL, CONTROL_WRITTEN[round]);

      register_expect(REG_CONTROL, "CONTROL", CONTROL_WRITTEN[round], "after the write");
      register_expect(REG_OVERRIDE_A, "OVERRIDE_A", OVERRIDE_A_WRITTEN, "after the write");
      register_expect(REG_OVERRIDE_B, "OVERRIDE_B", OVERRIDE_B_WRITTEN, "after the write");
      register_expect(REG_OVERRIDE_FLAGS, "OVERRIDE_FLAGS", OVERRIDE_FLAGS_WRITTEN, "after the write");

      core_reset();

      expect_reset_values($sformatf("after core reset %0d", round + 1));
    end

    $display("%0.1f ns: all registers back at their reset values after each core reset", $realtime);
    $display("BENCH PASS");
    $finish;
  end

endmodule
