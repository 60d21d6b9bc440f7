module scan_shift_check #(
  parameter int CHAINS = 2
) (
  input  logic clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic done
);

  int length [CHAINS];
  int longest;
  int pattern_bits;
  int alternating_bits;

  // PATTERN
  // Alternating bits, then single ones with growing gaps, which no shift of a wrong length matches.
  function automatic logic pattern(int position);
    int gap_start;
    if (position < 0 || position >= pattern_bits) begin
      return 1'b0;
    end
    if (position < alternating_bits) begin
      return position[0];
    end
    gap_start = 0;
    for (int gap = 1; gap_start <= position - alternating_bits; gap++) begin
      if (gap_start == position - alternating_bits) begin
        return 1'b1;
      end
      gap_start += gap;
    end
    return 1'b0;
  endfunction

  // CHAIN LENGTHS
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d (+length%0d=N)", chain, chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    pattern_bits = longest + 64;
    alternating_bits = 32;
  end

  // SHIFT AND COMPARE
  // Inputs change and outputs are read at the falling edge, half a period away from the shifting edge.
  // The scan inputs stay unknown until the pattern starts, so that the first known output of a chain
  // comes exactly its length of shifts later.
  int shifts = 0;

  always @(posedge clock) begin
    shifts <= shifts + 1;
  end

  initial begin
    int start;
    int shifted;
    int first_known [CHAINS];
    int errors [CHAINS];
    int failed;
    logic expected;

    done = 1'b0;
    scan_in = 'x;
    foreach (first_known[chain]) begin
      first_known[chain] = -1;
      errors[chain] = 0;
    end

    @(negedge clock);
    start = shifts;
    do begin
      shifted = shifts - start;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = shifted;
        end
        if (shifted >= length[chain] && shifted < length[chain] + pattern_bits) begin
          expected = pattern(shifted - length[chain]);
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              $display("chain %0d: scan_out is %b after %0d shifts, %b expected", chain, scan_out[chain],
                       shifted, expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(shifted);
      end
      @(negedge clock);
    end while (shifted < pattern_bits + longest);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] < 0) begin
        $display("chain %0d: length %0d expected, scan_out stays unknown", chain, length[chain]);
      end else begin
        $display("chain %0d: length %0d expected, first known output after %0d shifts, %0d of %0d bits wrong",
                 chain, length[chain], first_known[chain], errors[chain], pattern_bits);
      end
      if (errors[chain] != 0 || first_known[chain] != length[chain]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits each", CHAINS, pattern_bits);
    end
    done = 1'b1;
  end

endmodule
