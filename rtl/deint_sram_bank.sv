// One delay-line bank: a 2048x64 single-port SRAM with its output register.
module deint_sram_bank (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,    // 1 masked write, 0 read
  input  logic [10:0] address,
  input  logic [11:0] write_cell,      // replicated into all five cell fields
  input  logic [5:0]  write_mask,      // one bit per cell field, bit 5 for the spare bits
  output logic [59:0] read_data
);

  logic [63:0] macro_data_in;
  logic [63:0] macro_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_data_out;         // bits 63:60 carry no cell
  /* verilator lint_on UNUSEDSIGNAL */

  assign macro_data_in = {4'b0000, {5{write_cell}}};
  assign macro_mask = {{4{write_mask[5]}}, {12{write_mask[4]}}, {12{write_mask[3]}}, {12{write_mask[2]}}, {12{write_mask[1]}}, {12{write_mask[0]}}};

  // MACRO
  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
    .A_CLK(clock),
    .A_MEN(enable && !scan_en),
    .A_WEN(write_enable),
    .A_REN(!write_enable),
    .A_ADDR(address),
    .A_DIN(macro_data_in),
    .A_DLY(1'b1),
    .A_DOUT(macro_data_out),
    .A_BM(macro_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(11'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // OUTPUT REGISTER
  // Nothing may sit between A_DOUT and this register, because the macro's access time leaves about 1 ns.
  always_ff @(posedge clock) begin
    read_data <= macro_data_out[59:0];
  end

endmodule
