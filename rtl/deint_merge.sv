// Layer merge: takes one layer's soft bits from the four partitions in position order.
module deint_merge (
  input  logic clock,
  input  logic reset_n,

  input  logic symbol_start,
  output logic [10:0] merged,

  // Partition streams from the strip
  input  logic [3:0] in_valid,
  output logic [3:0] in_ready,
  input  logic [3:0][23:0] in_data,

  // Layer output port
  output logic layer_valid,
  input  logic layer_ready,
  output logic [23:0] layer_soft,
  output logic layer_start
);

  logic [3:0] slice_valid;
  logic [3:0] slice_ready;
  logic [3:0][23:0] slice_data;
  logic [1:0] turn;                 // partition of the next position
  logic first;
  logic select_valid;
  logic [23:0] select_data;
  logic take;
  logic skid_ready;
  logic skid_valid;
  logic [24:0] skid_data;
  logic main_load;

  // INPUT SLICES
  for (genvar k = 0; k < 4; k++) begin : g_input
    deint_register_slice u_slice (
      .clock(clock),
      .reset_n(reset_n),
      .in_valid(in_valid[k]),
      .in_ready(in_ready[k]),
      .in_data(in_data[k]),
      .out_valid(slice_valid[k]),
      .out_ready(slice_ready[k]),
      .out_data(slice_data[k])
    );
  end

  // POSITION ORDER
  assign select_valid = slice_valid[turn];
  assign select_data = slice_data[turn];
  assign take = select_valid & skid_ready;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slice_ready[k] = skid_ready & (turn == 2'(k));
    end
  end

  // A symbol may end early after link loss, so the turn restarts at partition 0 on each start
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      turn <= 2'd0;
      first <= 1'b0;
    end else if (symbol_start) begin
      turn <= 2'd0;
      first <= 1'b1;
    end else if (take) begin
      turn <= turn + 2'd1;
      first <= 1'b0;
    end
  end

  // OUTPUT SKID BUFFER
  assign main_load = layer_ready | ~layer_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      layer_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_ready <= 1'b1;
    end else if (main_load) begin
      layer_valid <= skid_valid | take;
      skid_valid <= 1'b0;
      skid_ready <= 1'b1;
    end else if (take) begin
      skid_valid <= 1'b1;
      skid_ready <= 1'b0;
    end
  end

  // The port register is reset so that the stream outputs are defined from reset on
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      layer_start <= 1'b0;
      layer_soft <= 24'd0;
    end else if (main_load && (skid_valid || take)) begin
      if (skid_valid) begin
        {layer_start, layer_soft} <= skid_data;
      end else begin
        {layer_start, layer_soft} <= {first, select_data};
      end
    end
  end

  always_ff @(posedge clock) begin
    if (take && !main_load) begin
      skid_data <= {first, select_data};
    end
  end

  // OUTPUT COUNT
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      merged <= 11'd0;
    end else if (symbol_start) begin
      merged <= 11'd0;
    end else if (layer_valid && layer_ready) begin
      merged <= merged + 11'd1;
    end
  end

endmodule
