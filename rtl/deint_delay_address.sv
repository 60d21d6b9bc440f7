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
  input  logic                 in_valid,     // head of the input FIFO taken
  input  logic [11:0]          in_cell,
  input  logic                 in_layer,
  input  logic [1:0]           in_slot,
  input  logic [8:0]           in_carrier,
  input  logic [IndexBits-1:0] in_index,
  output logic                 out_valid,
  output logic                 out_bypass,   // d = 0 or blocked layer, no bank access
  output logic [12:0]          out_address,
  output logic [2:0]           out_cell_slot,
  output logic [11:0]          out_cell,
  output logic                 out_layer,
  output logic [IndexBits-1:0] out_index
);

  // Line geometry of carrier i, from i mod 96: the delay in units of I is 95 - m with m = 5i mod 96.
  // Returns {(95 - m) div 5, (95 - m) mod 5}.
  function automatic logic [7:0] line_geometry(input logic [6:0] carrier_mod96);
    line_geometry = '0;
    for (int n = 0; n < 96; n++) begin
      if (carrier_mod96 == 7'(n)) begin
        line_geometry = {5'((95 - (5 * n) % 96) / 5), 3'((95 - (5 * n) % 96) % 5)};
      end
    end
  endfunction

  // Scaled remainder: for t = r << e returns {t div 5, t mod 5}.
  function automatic logic [6:0] remainder_scale(input logic [2:0] remainder, input logic [2:0] shift);
    remainder_scale = '0;
    for (int r = 0; r < 5; r++) begin
      for (int e = 0; e < 5; e++) begin
        if (remainder == 3'(r) && shift == 3'(e)) begin
          remainder_scale = {4'((r << e) / 5), 3'((r << e) % 5)};
        end
      end
    end
  endfunction

  // LAYER PARAMETERS
  // The configuration is stable while cells flow and arrives late from the strip, so the per-layer
  // shift and bypass are registered here. A cell is taken from the FIFO one cycle after its capture
  // at the earliest, which is after any configuration change has reached these registers.
  logic [1:0] mode;
  logic [2:0] layer_shift [2];
  logic [1:0] layer_bypass;

  // I = 2^(code - 1) * 2^(3 - mode), so the shift is code + 2 - mode.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mode <= '0;
      layer_shift[0] <= '0;
      layer_shift[1] <= '0;
      layer_bypass <= '0;
    end else begin
      mode <= cfg_mode;
      layer_shift[0] <= cfg_a_interleave + 3'd2 - {1'b0, cfg_mode};
      layer_shift[1] <= cfg_b_interleave + 3'd2 - {1'b0, cfg_mode};
      layer_bypass[0] <= cfg_a_block || (cfg_a_interleave == 3'd0);
      layer_bypass[1] <= cfg_b_block || (cfg_b_interleave == 3'd0);
    end
  end

  // HEAD CELL PARAMETERS
  // A partition only sees carriers of one residue mod 4, so the line class (i mod 96) >> 2 names
  // the same 24 pointer groups per slot as m >> 2 and needs no table in front of the pointer read.
  logic [2:0] shift;
  logic [6:0] carrier_mod96;
  logic [4:0] line_class;
  logic [4:0] quotient;
  logic [2:0] remainder;
  logic [3:0] part_floor;
  logic [2:0] part_remainder;

  assign shift = layer_shift[in_layer];
  assign carrier_mod96 = {2'(in_carrier[8:5] % 4'd3), in_carrier[4:0]};
  assign line_class = carrier_mod96[6:2];
  assign {quotient, remainder} = line_geometry(carrier_mod96);
  assign {part_floor, part_remainder} = remainder_scale(remainder, shift);

  // POINTER READ
  logic [8:0] pointer_word [3][24];
  logic [2:0] pointer_cell [3][24];
  logic [8:0] word_read;
  logic [2:0] cell_slot_read;

  always_comb begin
    word_read = '0;
    cell_slot_read = '0;
    for (int s = 0; s < 3; s++) begin
      for (int c = 0; c < 24; c++) begin
        if (in_slot == 2'(s) && line_class == 5'(c)) begin
          word_read = pointer_word[s][c];
          cell_slot_read = pointer_cell[s][c];
        end
      end
    end
  end

  // ADDRESS STAGE
  // d = I * (95 - m) = 5 * (q << e) + (r << e), so d div 5 and d mod 5 need no divider.
  logic valid;
  logic bypass;
  logic last;
  logic first;
  logic [1:0] slot;
  logic [4:0] pointer_index;
  logic [8:0] word;
  logic [2:0] cell_slot;
  logic [8:0] quotient_scaled;          // (q << e), d div 5 without the remainder part
  logic [3:0] delay_floor;              // (r << e) div 5
  logic [2:0] delay_cells;              // d mod 5
  logic [11:0] cell_data;
  logic layer;
  logic [IndexBits-1:0] index;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (in_valid) begin
      bypass <= layer_bypass[in_layer] || (quotient == 5'd0 && remainder == 3'd0);
      last <= (mode == 2'd2) ? (in_carrier >= 9'd96) : (mode == 2'd3) ? (in_carrier >= 9'd288) : 1'b1;
      first <= (in_carrier < 9'd4);
      slot <= in_slot;
      pointer_index <= line_class;
      word <= word_read;
      cell_slot <= cell_slot_read;
      quotient_scaled <= 9'(quotient) << shift;
      delay_floor <= part_floor;
      delay_cells <= part_remainder;
      cell_data <= in_cell;
      layer <= in_layer;
      index <= in_index;
    end
  end

  // LINE BASE AND ADDRESS
  // Cells of one slot arrive in carrier order, so the base of carrier i is the running sum of W over
  // i - 4, i - 8, ... of this partition, restarted at the first carrier (i < 4).
  logic [11:0] line_base [3];
  logic [11:0] base;
  logic [11:0] offset;

  always_comb begin
    base = '0;
    for (int s = 0; s < 3; s++) begin
      if (!first && slot == 2'(s)) begin
        base = line_base[s];
      end
    end
  end

  // W = ceil(d / 5) is d div 5, plus one where d mod 5 is not zero.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 0; s < 3; s++) begin
        line_base[s] <= '0;
      end
    end else if (valid) begin
      line_base[slot] <= base + 12'(quotient_scaled) + 12'(delay_floor) + 12'(delay_cells != 3'd0);
    end
  end

  // Slot regions start at words 0, 4096 and 6144.
  assign offset = base + 12'(word);
  assign out_address = (slot == 2'd0) ? {1'b0, offset} : {1'b1, slot[1], offset[10:0]};

  // POINTER ADVANCE
  // The next cell of the same group is at least 24 cells of its slot later, so a pointer is always
  // written back before the input FIFO head reads it again.
  logic [8:0] delay_words;
  logic [8:0] next_word;
  logic [2:0] next_cell_slot;
  logic wrap;
  logic advance;

  assign delay_words = quotient_scaled + 9'(delay_floor);
  assign next_word = (cell_slot == 3'd4) ? word + 9'd1 : word;
  assign next_cell_slot = (cell_slot == 3'd4) ? 3'd0 : cell_slot + 3'd1;
  assign wrap = (next_word == delay_words) && (next_cell_slot == delay_cells);
  assign advance = valid && !bypass && last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 0; s < 3; s++) begin
        for (int c = 0; c < 24; c++) begin
          pointer_word[s][c] <= '0;
          pointer_cell[s][c] <= '0;
        end
      end
    end else if (pointer_reset) begin
      for (int s = 0; s < 3; s++) begin
        if (pointer_reset_slots[s]) begin
          for (int c = 0; c < 24; c++) begin
            pointer_word[s][c] <= '0;
            pointer_cell[s][c] <= '0;
          end
        end
      end
    end else if (advance) begin
      pointer_word[slot][pointer_index] <= wrap ? 9'd0 : next_word;
      pointer_cell[slot][pointer_index] <= wrap ? 3'd0 : next_cell_slot;
    end
  end

  // OUTPUTS
  assign out_valid = valid;
  assign out_bypass = bypass;
  assign out_cell_slot = cell_slot;
  assign out_cell = cell_data;
  assign out_layer = layer;
  assign out_index = index;

endmodule
