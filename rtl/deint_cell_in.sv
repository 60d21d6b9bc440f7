// Input FIFO of a partition with a registered ready.
module deint_cell_in (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        hold,             // clear requested or running
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [11:0] in_cell,
  input  logic        in_layer,
  input  logic [1:0]  in_slot,
  input  logic [8:0]  in_carrier,
  output logic        out_valid,
  input  logic        out_pop,
  output logic [11:0] out_cell,
  output logic        out_layer,
  output logic [1:0]  out_slot,
  output logic [8:0]  out_carrier
);

  localparam int Depth = 4;

  typedef struct packed {
    logic [11:0] data;
    logic layer;
    logic [1:0] slot;
    logic [8:0] carrier;
  } entry_t;

  entry_t storage [Depth];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] count_next;
  logic push;

  assign push = in_valid && in_ready;
  assign count_next = count + 3'(push) - 3'(out_pop);

  // STORAGE
  // The free entry is written whenever there is room, so the wide write enable does not wait for
  // in_valid, which arrives late from the strip.
  always_ff @(posedge clock) begin
    if (in_ready) begin
      storage[write_pointer] <= '{data: in_cell, layer: in_layer, slot: in_slot, carrier: in_carrier};
    end
  end

  // POINTERS AND READY
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (out_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      in_ready <= !hold && (count_next < 3'(Depth));
    end
  end

  // HEAD
  assign out_valid = (count != 3'd0);
  assign out_cell = storage[read_pointer].data;
  assign out_layer = storage[read_pointer].layer;
  assign out_slot = storage[read_pointer].slot;
  assign out_carrier = storage[read_pointer].carrier;

endmodule
