// CSI-weighted soft demapper for QPSK, 16QAM and 64QAM, four bits per code bit.
module deint_soft_demapper (
  input  logic [11:0] cell_data,
  input  logic [2:0]  modulation,
  input  logic        block,
  output logic [23:0] soft_bits
);

  // Weight by the CSI class, floor-divide by 4 and saturate to -8..7.
  function automatic logic [3:0] weigh(input logic signed [6:0] metric, input logic [1:0] weight);
    logic signed [8:0] product;
    logic signed [6:0] scaled;
    product = 9'(metric) * $signed({7'd0, weight});
    scaled = 7'(product >>> 2);
    if (scaled > 7'sd7) begin
      weigh = 4'd7;
    end else if (scaled < -7'sd8) begin
      weigh = 4'd8;
    end else begin
      weigh = scaled[3:0];
    end
  endfunction

  logic signed [4:0] in_phase;
  logic signed [4:0] quadrature;
  logic [1:0] weight;
  logic [4:0] in_phase_magnitude;
  logic [4:0] quadrature_magnitude;
  logic signed [6:0] in_phase_double;
  logic signed [6:0] quadrature_double;
  logic signed [6:0] in_phase_ring;
  logic signed [6:0] quadrature_ring;
  logic signed [6:0] in_phase_fine;
  logic signed [6:0] quadrature_fine;
  logic [23:0] all_bits;

  assign in_phase = cell_data[11:7];
  assign quadrature = cell_data[6:2];
  assign weight = cell_data[1:0];

  // METRICS
  assign in_phase_double = {in_phase[4], in_phase, 1'b0};
  assign quadrature_double = {quadrature[4], quadrature, 1'b0};
  assign in_phase_magnitude = in_phase[4] ? 5'(-in_phase) : in_phase;
  assign quadrature_magnitude = quadrature[4] ? 5'(-quadrature) : quadrature;
  assign in_phase_ring = $signed({1'b0, in_phase_magnitude, 1'b0}) - 7'sd10;
  assign quadrature_ring = $signed({1'b0, quadrature_magnitude, 1'b0}) - 7'sd10;
  assign in_phase_fine = (in_phase_ring < 0 ? -in_phase_ring : in_phase_ring) - 7'sd5;
  assign quadrature_fine = (quadrature_ring < 0 ? -quadrature_ring : quadrature_ring) - 7'sd5;

  assign all_bits = {weigh(quadrature_fine, weight), weigh(in_phase_fine, weight), weigh(quadrature_ring, weight), weigh(in_phase_ring, weight), weigh(quadrature_double, weight), weigh(in_phase_double, weight)};

  // MODULATION
  always_comb begin
    soft_bits = '0;
    if (!block) begin
      case (modulation)
        3'd1: soft_bits[7:0] = all_bits[7:0];
        3'd2: soft_bits[15:0] = all_bits[15:0];
        3'd3: soft_bits = all_bits;
        default: soft_bits = '0;
      endcase
    end
  end

endmodule
