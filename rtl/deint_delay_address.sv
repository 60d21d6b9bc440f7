// Delay-line word address and cell slot of each cell, with the per-group pointers.
module deint_delay_address
  import deint_pkg::*;
#(
  localparam int IndexBits = $clog2(ROB_LAYER_DEPTH)
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic [1:0]           cfg_mode,
  input  logic [2:0]           cfg_a_interleave,
  input  logic [2:0]           cfg_b_interleave,
  input  logic                 cfg_a_block,
  input  logic                 cfg_b_block,
  input  logic                 pointer_reset,
  input  logic [2:0]           pointer_reset_slots,
  input  logic                 in_valid,
  input  logic [11:0]          in_cell,
  input  logic                 in_layer,
  input  logic [1:0]           in_slot,
  input  logic [8:0]           in_carrier,
  input  logic [IndexBits-1:0] in_index,
  output logic [2:0]           cells_in_flight,
  output logic                 out_valid,
  output logic                 out_bypass,   // d = 0 or blocked layer, no bank access
  output logic [12:0]          out_address,
  output logic [2:0]           out_cell_slot,
  output logic [11:0]          out_cell,
  output logic                 out_layer,
  output logic [IndexBits-1:0] out_index
);

  // Line geometry of carrier i, from i mod 96: the delay in units of I is 95 - m with m = 5i mod 96.
  // Returns {group (m >> 2), (95 - m) div 5, (95 - m) mod 5}.
  function automatic logic [12:0] line_geometry(input logic [6:0] carrier_mod96);
    line_geometry = '0;
    for (int n = 0; n < 96; n++) begin
      if (carrier_mod96 == 7'(n)) begin
        line_geometry = {5'(((5 * n) % 96) / 4), 5'((95 - (5 * n) % 96) / 5), 3'((95 - (5 * n) % 96) % 5)};
      end
    end
  endfunction

  // Scaled remainder: for t = r << e returns {t div 5, ceil(t / 5), t mod 5}.
  function automatic logic [10:0] remainder_scale(input logic [2:0] remainder, input logic [2:0] shift);
    remainder_scale = '0;
    for (int r = 0; r < 5; r++) begin
      for (int e = 0; e < 5; e++) begin
        if (remainder == 3'(r) && shift == 3'(e)) begin
          remainder_scale = {4'((r << e) / 5), 4'(((r << e) + 4) / 5), 3'((r << e) % 5)};
        end
      end
    end
  endfunction

  // STAGE 1: CARRIER AND LAYER PARAMETERS
  logic [2:0] interleave;
  logic blocked;

  assign interleave = in_layer ? cfg_b_interleave : cfg_a_interleave;
  assign blocked = in_layer ? cfg_b_block : cfg_a_block;

  logic valid_1;
  logic bypass_1;
  logic last_1;
  logic first_1;
  logic [6:0] carrier_mod96_1;
  logic [2:0] shift_1;
  logic [11:0] cell_1;
  logic layer_1;
  logic [1:0] slot_1;
  logic [IndexBits-1:0] index_1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  // I = 2^(code - 1) * 2^(3 - mode), so the shift is code + 2 - mode.
  always_ff @(posedge clock) begin
    if (in_valid) begin
      bypass_1 <= blocked || (interleave == 3'd0);
      last_1 <= (cfg_mode == 2'd2) ? (in_carrier >= 9'd96) : (cfg_mode == 2'd3) ? (in_carrier >= 9'd288) : 1'b1;
      first_1 <= (in_carrier < 9'd4);
      carrier_mod96_1 <= {2'(in_carrier[8:5] % 4'd3), in_carrier[4:0]};
      shift_1 <= interleave + 3'd2 - {1'b0, cfg_mode};
      cell_1 <= in_cell;
      layer_1 <= in_layer;
      slot_1 <= in_slot;
      index_1 <= in_index;
    end
  end

  // STAGE 2: LINE GEOMETRY
  logic valid_2;
  logic bypass_2;
  logic last_2;
  logic first_2;
  logic [4:0] group_2;
  logic [4:0] quotient_2;
  logic [2:0] remainder_2;
  logic [2:0] shift_2;
  logic [11:0] cell_2;
  logic layer_2;
  logic [1:0] slot_2;
  logic [IndexBits-1:0] index_2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clock) begin
    if (valid_1) begin
      bypass_2 <= bypass_1;
      last_2 <= last_1;
      first_2 <= first_1;
      {group_2, quotient_2, remainder_2} <= line_geometry(carrier_mod96_1);
      shift_2 <= shift_1;
      cell_2 <= cell_1;
      layer_2 <= layer_1;
      slot_2 <= slot_1;
      index_2 <= index_1;
    end
  end

  // STAGE 3: DELAY IN WORDS AND POINTER READ
  // d = I * (95 - m) = 5 * (q << e) + (r << e), so d div 5 and d mod 5 need no divider.
  logic [8:0] quotient_scaled;
  logic [3:0] part_floor;
  logic [3:0] part_ceiling;
  logic [2:0] part_remainder;
  logic [8:0] pointer_word [3][24];
  logic [2:0] pointer_cell [3][24];
  logic [8:0] word_read;
  logic [2:0] cell_slot_read;

  assign quotient_scaled = 9'(quotient_2) << shift_2;
  assign {part_floor, part_ceiling, part_remainder} = remainder_scale(remainder_2, shift_2);

  always_comb begin
    word_read = '0;
    cell_slot_read = '0;
    for (int s = 0; s < 3; s++) begin
      for (int g = 0; g < 24; g++) begin
        if (slot_2 == 2'(s) && group_2 == 5'(g)) begin
          word_read = pointer_word[s][g];
          cell_slot_read = pointer_cell[s][g];
        end
      end
    end
  end

  logic valid_3;
  logic bypass_3;
  logic last_3;
  logic first_3;
  logic [4:0] group_3;
  logic [8:0] delay_words_3;            // d div 5
  logic [2:0] delay_cells_3;            // d mod 5
  logic [8:0] line_words_3;             // W = ceil(d / 5)
  logic [8:0] word_3;
  logic [2:0] cell_slot_3;
  logic [11:0] cell_3;
  logic layer_3;
  logic [1:0] slot_3;
  logic [IndexBits-1:0] index_3;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clock) begin
    if (valid_2) begin
      bypass_3 <= bypass_2 || (quotient_2 == 5'd0 && remainder_2 == 3'd0);
      last_3 <= last_2;
      first_3 <= first_2;
      group_3 <= group_2;
      delay_words_3 <= quotient_scaled + 9'(part_floor);
      delay_cells_3 <= part_remainder;
      line_words_3 <= quotient_scaled + 9'(part_ceiling);
      word_3 <= word_read;
      cell_slot_3 <= cell_slot_read;
      cell_3 <= cell_2;
      layer_3 <= layer_2;
      slot_3 <= slot_2;
      index_3 <= index_2;
    end
  end

  // STAGE 4: LINE BASE, ADDRESS AND POINTER ADVANCE
  // Cells of one slot arrive in carrier order, so the base of carrier i is the running sum of W over
  // i - 4, i - 8, ... of this partition, restarted at the first carrier (i < 4).
  logic [11:0] line_base [3];
  logic [11:0] base_3;
  logic [11:0] offset_3;
  logic [8:0] next_word;
  logic [2:0] next_cell_slot;
  logic wrap;
  logic advance;

  always_comb begin
    base_3 = '0;
    for (int s = 0; s < 3; s++) begin
      if (!first_3 && slot_3 == 2'(s)) begin
        base_3 = line_base[s];
      end
    end
  end

  assign offset_3 = base_3 + 12'(word_3);
  assign next_word = (cell_slot_3 == 3'd4) ? word_3 + 9'd1 : word_3;
  assign next_cell_slot = (cell_slot_3 == 3'd4) ? 3'd0 : cell_slot_3 + 3'd1;
  assign wrap = (next_word == delay_words_3) && (next_cell_slot == delay_cells_3);
  assign advance = valid_3 && !bypass_3 && last_3;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 0; s < 3; s++) begin
        line_base[s] <= '0;
      end
    end else if (valid_3) begin
      line_base[slot_3] <= base_3 + 12'(line_words_3);
    end
  end

  // The next cell of the same group is at least 24 cells of its slot later, so a pointer is always
  // written back before it is read again.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 0; s < 3; s++) begin
        for (int g = 0; g < 24; g++) begin
          pointer_word[s][g] <= '0;
          pointer_cell[s][g] <= '0;
        end
      end
    end else if (pointer_reset) begin
      for (int s = 0; s < 3; s++) begin
        if (pointer_reset_slots[s]) begin
          for (int g = 0; g < 24; g++) begin
            pointer_word[s][g] <= '0;
            pointer_cell[s][g] <= '0;
          end
        end
      end
    end else if (advance) begin
      pointer_word[slot_3][group_3] <= wrap ? 9'd0 : next_word;
      pointer_cell[slot_3][group_3] <= wrap ? 3'd0 : next_cell_slot;
    end
  end

  // Slot regions start at words 0, 4096 and 6144.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_3;
    end
  end

  always_ff @(posedge clock) begin
    if (valid_3) begin
      out_bypass <= bypass_3;
      out_address <= (slot_3 == 2'd0) ? {1'b0, offset_3} : {1'b1, slot_3[1], offset_3[10:0]};
      out_cell_slot <= cell_slot_3;
      out_cell <= cell_3;
      out_layer <= layer_3;
      out_index <= index_3;
    end
  end

  assign cells_in_flight = 3'(valid_1) + 3'(valid_2) + 3'(valid_3) + 3'(out_valid);

endmodule
