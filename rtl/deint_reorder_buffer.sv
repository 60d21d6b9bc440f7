// Per-layer reorder buffer: filled out of order, released in arrival order.
module deint_reorder_buffer
  import deint_pkg::*;
#(
  localparam int IndexBits = $clog2(ROB_LAYER_DEPTH)
) (
  input  logic                      clock,
  input  logic                      reset_n,
  input  logic                      allocate,
  input  logic                      allocate_layer,
  output logic [IndexBits-1:0]      allocate_index,
  input  logic [4:0]                fill_valid,      // four banks and the bypass
  input  logic [4:0]                fill_layer,
  input  logic [4:0][IndexBits-1:0] fill_index,
  input  logic [4:0][11:0]          fill_cell,
  output logic [1:0]                release_valid,
  input  logic [1:0]                release_ready,
  output logic [1:0][11:0]          release_cell,
  output logic                      busy
);

  // The distributor holds at most ROB_LAYER_DEPTH cells of a layer in the partition, so allocation
  // never finds an entry in use.
  logic [IndexBits-1:0] allocate_pointer [2];
  logic [IndexBits-1:0] release_pointer [2];
  logic [ROB_LAYER_DEPTH-1:0] entry_valid [2];
  logic [11:0] entry_cell [2][ROB_LAYER_DEPTH];
  logic [1:0] take;

  function automatic logic [IndexBits-1:0] increment(input logic [IndexBits-1:0] index);
    increment = (index == IndexBits'(ROB_LAYER_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  assign allocate_index = allocate_pointer[allocate_layer];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      take[l] = entry_valid[l][release_pointer[l]] && (!release_valid[l] || release_ready[l]);
    end
  end

  // ENTRIES
  always_ff @(posedge clock) begin
    for (int p = 0; p < 5; p++) begin
      if (fill_valid[p]) begin
        entry_cell[fill_layer[p]][fill_index[p]] <= fill_cell[p];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int l = 0; l < 2; l++) begin
        entry_valid[l] <= '0;
        allocate_pointer[l] <= '0;
        release_pointer[l] <= '0;
      end
    end else begin
      if (allocate) begin
        allocate_pointer[allocate_layer] <= increment(allocate_pointer[allocate_layer]);
      end
      for (int l = 0; l < 2; l++) begin
        if (take[l]) begin
          entry_valid[l][release_pointer[l]] <= 1'b0;
          release_pointer[l] <= increment(release_pointer[l]);
        end
      end
      for (int p = 0; p < 5; p++) begin
        if (fill_valid[p]) begin
          entry_valid[fill_layer[p]][fill_index[p]] <= 1'b1;
        end
      end
    end
  end

  // RELEASE REGISTER
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      release_valid <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (take[l]) begin
          release_valid[l] <= 1'b1;
        end else if (release_ready[l]) begin
          release_valid[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int l = 0; l < 2; l++) begin
      if (take[l]) begin
        release_cell[l] <= entry_cell[l][release_pointer[l]];
      end
    end
  end

  assign busy = (entry_valid[0] != '0) || (entry_valid[1] != '0) || (release_valid != '0);

endmodule
