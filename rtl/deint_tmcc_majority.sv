// Fixed check-sum wiring of the TMCC code for four adjacent code positions.
module deint_tmcc_majority (
  input  logic [272:0] code_word,
  output logic [3:0] flip,
  output logic check_failed
);

  localparam int LENGTH = 273;
  localparam int WEIGHT = 17;
  localparam int PARALLEL = 4;

  // Singer perfect difference set of the specification (checks are its cyclic shifts)
  localparam int DIFFERENCE_SET [WEIGHT] = '{39, 59, 78, 83, 89, 91, 118, 125, 156, 166, 178, 181, 182, 199, 227, 236, 250};

  // Balanced count of the 17 check sums
  function automatic logic [4:0] count_ones(input logic [16:0] bits);
    logic [1:0] pair_sum [8];
    logic [2:0] quad_sum [4];
    logic [3:0] octet_sum [2];
    for (int i = 0; i < 8; i++) begin
      pair_sum[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad_sum[i] = {1'b0, pair_sum[2 * i]} + {1'b0, pair_sum[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      octet_sum[i] = {1'b0, quad_sum[2 * i]} + {1'b0, quad_sum[2 * i + 1]};
    end
    count_ones = {1'b0, octet_sum[0]} + {1'b0, octet_sum[1]} + {4'd0, bits[16]};
  endfunction

  // CHECK SUMS

  // Check e of offset t is the line through code position t shifted by -DIFFERENCE_SET[e].
  logic [WEIGHT-1:0] check_sum [PARALLEL];

  for (genvar t = 0; t < PARALLEL; t++) begin : g_offset
    for (genvar e = 0; e < WEIGHT; e++) begin : g_check
      logic [WEIGHT-1:0] taps;
      for (genvar d = 0; d < WEIGHT; d++) begin : g_tap
        assign taps[d] = code_word[(t + DIFFERENCE_SET[d] - DIFFERENCE_SET[e] + LENGTH) % LENGTH];
      end
      assign check_sum[t][e] = ^taps;
    end
  end

  // MAJORITY VOTE

  logic [PARALLEL-1:0] line_failed;

  for (genvar t = 0; t < PARALLEL; t++) begin : g_vote
    assign flip[t] = count_ones(check_sum[t]) >= 5'd9;
    assign line_failed[t] = |check_sum[t];
  end

  assign check_failed = |line_failed;

endmodule
