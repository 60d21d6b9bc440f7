// Valid/ready register slice with a two-entry skid buffer and registered ready.
module deint_register_slice #(
  parameter int WIDTH = 24
) (
  input  logic clock,
  input  logic reset_n,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic main_load;
  logic in_transfer;

  assign in_transfer = in_valid & in_ready;
  assign main_load = out_ready | ~out_valid;

  // CONTROL
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b1;
    end else if (main_load) begin
      out_valid <= skid_valid | in_transfer;
      skid_valid <= 1'b0;
      in_ready <= 1'b1;
    end else if (in_transfer) begin
      skid_valid <= 1'b1;
      in_ready <= 1'b0;
    end
  end

  // DATA
  always_ff @(posedge clock) begin
    if (main_load && (skid_valid || in_transfer)) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else begin
        out_data <= in_data;
      end
    end
    if (in_transfer && !main_load) begin
      skid_data <= in_data;
    end
  end

endmodule
