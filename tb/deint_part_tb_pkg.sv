package deint_part_tb_pkg;
  import deint_model_pkg::*;

  localparam int CREDITS = deint_pkg::ROB_DEPTH / 2;
  localparam int LONGEST_LINE = 1520;

  // One cell as the partition sees it
  typedef struct {
    bit layer;
    int slot;
    int carrier;
    logic [11:0] data;
  } part_cell_t;

  // Configuration presented on the cfg_* pins
  typedef struct {
    int mode;
    int interleave[2];
    int modulation[2];
    bit block[2];
  } part_config_t;

  // Slots of each layer in an arrangement, bit s for slot s
  function automatic logic [2:0] layer_slots(logic [1:0] arrangement, bit second_layer);
    if (second_layer) begin
      return (arrangement == ARRANGE_SPLIT) ? 3'b110 : 3'b000;
    end
    return (arrangement == ARRANGE_ONE_LAYER) ? 3'b111 : 3'b001;
  endfunction

  // A layer is blocked where its code is unsupported in the slots it uses
  function automatic bit unsupported(int interleave, logic [2:0] slots);
    if (slots == 3'b000) begin
      return 1'b0;
    end
    return interleave > 3 || ((slots & 3'b110) != 0 && interleave > 2);
  endfunction

  // Bank words that a clear of these slots sweeps, four banks at once
  function automatic int sweep_words(logic [2:0] slots);
    return (slots[0] ? 1024 : 0) + (slots[1] ? 512 : 0) + (slots[2] ? 512 : 0);
  endfunction

  // PARTITION REFERENCE
  // Time deinterleaving and demapping of the cells of one partition, built from the model's delay_cells and
  // demap. Each carrier keeps its last d cells in a ring, and the count of cells written since its slot's last
  // clear tells whether d symbols have passed. A slot's geometry (mode and code) is recorded at its first
  // unblocked use after a clear, so that a stimulus which changes it without a clear is reported.
  class part_reference;
    int residue;                                  // the partition's carriers are i = residue (mod 4)
    part_config_t setup;
    logic [11:0] ring[3][96][LONGEST_LINE];
    int written[3][96];
    int geometry[3];                              // mode * 8 + code, -1 when unused since the last clear
    bit known[3];                                 // contents known (cleared since the last reset)
    string stimulus_error;

    function new(int partition);
      residue = partition;
      setup.mode = 3;
      setup.interleave = '{0, 0};
      setup.modulation = '{0, 0};
      setup.block = '{1'b0, 1'b0};
      stimulus_error = "";
      for (int slot = 0; slot < 3; slot++) begin
        known[slot] = 1'b0;
        geometry[slot] = -1;
        for (int line = 0; line < 96; line++) begin
          written[slot][line] = 0;
        end
      end
    endfunction

    function void reset();
      for (int slot = 0; slot < 3; slot++) begin
        known[slot] = 1'b0;
      end
    endfunction

    function void clear(logic [2:0] slots);
      for (int slot = 0; slot < 3; slot++) begin
        if (slots[slot]) begin
          known[slot] = 1'b1;
          geometry[slot] = -1;
          for (int line = 0; line < 96; line++) begin
            written[slot][line] = 0;
          end
        end
      end
    endfunction

    function int delay(bit layer, int carrier);
      return delay_cells(setup.mode, setup.interleave[layer], carrier);
    endfunction

    // Expected soft bits of a cell accepted now. Updates the delay line.
    function logic [23:0] accept(part_cell_t entry);
      int d;
      int line;
      int position;
      logic [11:0] delayed;
      if (setup.block[entry.layer]) begin
        return 24'h0;
      end
      d = delay(entry.layer, entry.carrier);
      delayed = entry.data;
      if (d > 0) begin
        if (!known[entry.slot]) begin
          stimulus_error = $sformatf("slot %0d used after a reset without a clear", entry.slot);
        end
        if (geometry[entry.slot] < 0) begin
          geometry[entry.slot] = setup.mode * 8 + setup.interleave[entry.layer];
        end else if (geometry[entry.slot] != setup.mode * 8 + setup.interleave[entry.layer]) begin
          stimulus_error = $sformatf("slot %0d changed its geometry without a clear", entry.slot);
        end
        line = entry.carrier / 4;
        position = written[entry.slot][line] % d;
        delayed = (written[entry.slot][line] >= d) ? ring[entry.slot][line][position] : 12'h000;
        ring[entry.slot][line][position] = entry.data;
        written[entry.slot][line]++;
      end
      return demap(delayed, 3'(setup.modulation[entry.layer]));
    endfunction

    // Bank of the word that a cell reads, from the address map of the specification: region base of the slot,
    // the line base as the sum of W = ceil(d/5) over the partition's earlier carriers, and the pointer's word.
    // -1 for a cell that makes no bank access.
    function int bank_of(part_cell_t entry);
      int d;
      int base;
      int region;
      if (setup.block[entry.layer]) begin
        return -1;
      end
      d = delay(entry.layer, entry.carrier);
      if (d == 0) begin
        return -1;
      end
      base = 0;
      for (int carrier = residue; carrier < entry.carrier; carrier += 4) begin
        base += (delay(entry.layer, carrier) + 4) / 5;
      end
      region = (entry.slot == 0) ? 0 : (entry.slot == 1) ? 4096 : 6144;
      return (region + base + (written[entry.slot][entry.carrier / 4] % d) / 5) % 4;
    endfunction

    // Cells of one symbol for a layer, in position order
    function void symbol_cells(bit layer, logic [2:0] slots, ref part_cell_t cells[$]);
      int nd;
      part_cell_t entry;
      nd = data_per_segment(setup.mode);
      cells.delete();
      for (int slot = 0; slot < 3; slot++) begin
        if (slots[slot]) begin
          for (int carrier = residue; carrier < nd; carrier += 4) begin
            entry.layer = layer;
            entry.slot = slot;
            entry.carrier = carrier;
            entry.data = '0;
            cells.push_back(entry);
          end
        end
      end
    endfunction
  endclass

endpackage
