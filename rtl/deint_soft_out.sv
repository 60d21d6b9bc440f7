// Output register slice of one layer: registered valid, data and ready.
module deint_soft_out (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [23:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [23:0] out_data,
  output logic        busy
);

  logic skid_valid;
  logic [23:0] skid_data;
  logic push;
  logic load_output;

  // The upstream sees a registered ready, so one transfer can arrive after the output stalls. It waits
  // in the skid register.
  assign push = in_valid && in_ready;
  assign load_output = !out_valid || out_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (load_output) begin
        out_valid <= skid_valid || push;
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (push) begin
        skid_valid <= 1'b1;
        in_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (load_output) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!load_output && push) begin
      skid_data <= in_data;
    end
  end

  assign busy = out_valid || skid_valid;

endmodule
