// Bank queues, read and masked write sequencing, and the clearing sweep.
module deint_bank_arbiter
  import deint_pkg::*;
#(
  localparam int IndexBits = $clog2(ROB_LAYER_DEPTH)
) (
  input  logic                           clock,
  input  logic                           reset_n,
  input  logic                           cfg_clear,
  input  logic [2:0]                     cfg_clear_slots,
  input  logic                           upstream_busy,      // input FIFO or address stage holds a cell
  output logic                           accept,             // a new cell can enter the address stage
  output logic                           clearing,
  output logic                           pointer_reset,
  output logic [2:0]                     pointer_reset_slots,
  output logic                           busy,
  input  logic                           request_valid,
  input  logic [12:0]                    request_address,
  input  logic [2:0]                     request_cell_slot,
  input  logic [11:0]                    request_cell,
  input  logic                           request_layer,
  input  logic [IndexBits-1:0]           request_index,
  output logic [3:0]                     bank_enable,
  output logic [3:0]                     bank_write_enable,
  output logic [3:0][10:0]               bank_address,
  output logic [3:0][11:0]               bank_write_cell,
  output logic [3:0][5:0]                bank_write_mask,
  input  logic [3:0][59:0]               bank_read_data,
  output logic [3:0]                     complete_valid,
  output logic [3:0]                     complete_layer,
  output logic [3:0][IndexBits-1:0]      complete_index,
  output logic [3:0][11:0]               complete_cell
);

  localparam int QueueDepth = 4;
  localparam int PointerBits = $clog2(QueueDepth);

  typedef struct packed {
    logic [10:0] address;
    logic [2:0] cell_slot;
    logic [11:0] data;
    logic layer;
    logic [IndexBits-1:0] index;
  } request_t;

  typedef struct packed {
    logic layer;
    logic [IndexBits-1:0] index;
    logic [2:0] cell_slot;
  } tag_t;

  // BANK QUEUES
  // A request goes straight to its bank when the queue is empty and the bank is free for a read,
  // and waits in the queue otherwise.
  request_t queue [4][QueueDepth];
  logic [PointerBits-1:0] queue_write_pointer [4];
  logic [PointerBits-1:0] queue_read_pointer [4];
  logic [PointerBits:0] queue_count [4];
  request_t head [4];
  request_t request;
  logic [3:0] request_bank;
  logic [3:0] issue_queue;
  logic [3:0] issue_request;
  logic [3:0] push;
  logic [3:0] pop;
  logic write_phase [4];               // the read of the cell in service was issued last cycle
  logic sweeping;

  assign request = '{address: request_address[12:2], cell_slot: request_cell_slot, data: request_cell, layer: request_layer, index: request_index};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      head[b] = queue[b][queue_read_pointer[b]];
      request_bank[b] = request_valid && (request_address[1:0] == 2'(b));
      issue_queue[b] = !sweeping && !write_phase[b] && (queue_count[b] != '0);
      issue_request[b] = !sweeping && !write_phase[b] && (queue_count[b] == '0) && request_bank[b];
      push[b] = request_bank[b] && !issue_request[b];
      pop[b] = issue_queue[b];
    end
  end

  always_ff @(posedge clock) begin
    for (int b = 0; b < 4; b++) begin
      if (push[b]) begin
        queue[b][queue_write_pointer[b]] <= request;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int b = 0; b < 4; b++) begin
        queue_write_pointer[b] <= '0;
        queue_read_pointer[b] <= '0;
        queue_count[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (push[b]) begin
          queue_write_pointer[b] <= queue_write_pointer[b] + 1'b1;
        end
        if (pop[b]) begin
          queue_read_pointer[b] <= queue_read_pointer[b] + 1'b1;
        end
        queue_count[b] <= queue_count[b] + (PointerBits + 1)'(push[b]) - (PointerBits + 1)'(pop[b]);
      end
    end
  end

  // ADMISSION
  // A cell leaving the input FIFO reaches the banks one cycle after the request now in the address
  // stage, and either may land in any bank. Admit it only while every queue keeps a free entry after
  // this cycle's pop and a push of that request. The bank of the request is left out on purpose, to
  // keep the address adder off the path to the FIFO read and the reorder allocation.
  always_comb begin
    accept = !sweeping;
    for (int b = 0; b < 4; b++) begin
      if (queue_count[b] + (PointerBits + 1)'(request_valid) - (PointerBits + 1)'(pop[b]) >= (PointerBits + 1)'(QueueDepth)) begin
        accept = 1'b0;
      end
    end
  end

  // BANK SEQUENCING
  // Each cell takes two cycles of its bank: the read of the word, then the masked write of the new cell
  // into the same word. The write data does not depend on the read data, so data and mask are loaded
  // with the read address and the macro ignores them until the write.
  tag_t tag_read [4];
  tag_t tag_access [4];
  tag_t tag_data [4];
  logic [3:0] tag_read_valid;
  logic [3:0] tag_access_valid;
  logic [3:0] tag_data_valid;
  logic [10:0] sweep_word;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_enable <= '0;
      bank_write_enable <= '0;
      tag_read_valid <= '0;
      tag_access_valid <= '0;
      tag_data_valid <= '0;
      for (int b = 0; b < 4; b++) begin
        write_phase[b] <= 1'b0;
      end
    end else begin
      tag_access_valid <= tag_read_valid;
      tag_data_valid <= tag_access_valid;
      for (int b = 0; b < 4; b++) begin
        if (sweeping || write_phase[b]) begin
          bank_enable[b] <= 1'b1;
          bank_write_enable[b] <= 1'b1;
          tag_read_valid[b] <= 1'b0;
          write_phase[b] <= 1'b0;
        end else if (issue_queue[b] || issue_request[b]) begin
          bank_enable[b] <= 1'b1;
          bank_write_enable[b] <= 1'b0;
          tag_read_valid[b] <= 1'b1;
          write_phase[b] <= 1'b1;
        end else begin
          bank_enable[b] <= 1'b0;
          bank_write_enable[b] <= 1'b0;
          tag_read_valid[b] <= 1'b0;
          write_phase[b] <= 1'b0;
        end
      end
    end
  end

  request_t issued [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      issued[b] = issue_queue[b] ? head[b] : request;
    end
  end

  always_ff @(posedge clock) begin
    for (int b = 0; b < 4; b++) begin
      tag_access[b] <= tag_read[b];
      tag_data[b] <= tag_access[b];
      if (sweeping) begin
        bank_address[b] <= sweep_word;
        bank_write_cell[b] <= '0;
        bank_write_mask[b] <= '1;
      end else if (issue_queue[b] || issue_request[b]) begin
        bank_address[b] <= issued[b].address;
        bank_write_cell[b] <= issued[b].data;
        bank_write_mask[b] <= {1'b0, 5'(1) << issued[b].cell_slot};
        tag_read[b] <= '{layer: issued[b].layer, index: issued[b].index, cell_slot: issued[b].cell_slot};
      end
    end
  end

  // COMPLETION
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      complete_valid[b] = tag_data_valid[b];
      complete_layer[b] = tag_data[b].layer;
      complete_index[b] = tag_data[b].index;
      case (tag_data[b].cell_slot)
        3'd1: complete_cell[b] = bank_read_data[b][23:12];
        3'd2: complete_cell[b] = bank_read_data[b][35:24];
        3'd3: complete_cell[b] = bank_read_data[b][47:36];
        3'd4: complete_cell[b] = bank_read_data[b][59:48];
        default: complete_cell[b] = bank_read_data[b][11:0];
      endcase
    end
  end

  // CLEARING SWEEP
  // Bank words 0..1023 hold slot 0, 1024..1535 slot 1 and 1536..2047 slot 2. All four banks write the
  // same word at once. The sweep waits until no cell is left before the reorder buffer.
  logic clear_pending;
  logic [2:0] clear_slots;
  logic banks_idle;
  logic sweep_start;
  logic [10:0] sweep_first;
  logic sweep_last;
  logic [10:0] sweep_following;

  always_comb begin
    banks_idle = (tag_read_valid == '0) && (tag_access_valid == '0) && (tag_data_valid == '0);
    for (int b = 0; b < 4; b++) begin
      if (queue_count[b] != '0 || write_phase[b]) begin
        banks_idle = 1'b0;
      end
    end
  end

  assign sweep_start = clear_pending && banks_idle && !upstream_busy;
  assign sweep_first = clear_slots[0] ? 11'd0 : clear_slots[1] ? 11'd1024 : 11'd1536;

  always_comb begin
    sweep_last = 1'b0;
    sweep_following = sweep_word + 11'd1;
    if (sweep_word == 11'd1023) begin
      sweep_last = !clear_slots[1] && !clear_slots[2];
      sweep_following = clear_slots[1] ? 11'd1024 : 11'd1536;
    end else if (sweep_word == 11'd1535) begin
      sweep_last = !clear_slots[2];
    end else if (sweep_word == 11'd2047) begin
      sweep_last = 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clearing <= 1'b0;
      clear_pending <= 1'b0;
      clear_slots <= '0;
      sweeping <= 1'b0;
      sweep_word <= '0;
      pointer_reset <= 1'b0;
    end else begin
      pointer_reset <= sweep_start;
      if (cfg_clear && cfg_clear_slots != 3'd0) begin
        clearing <= 1'b1;
        clear_pending <= 1'b1;
        clear_slots <= cfg_clear_slots;
      end else if (sweep_start) begin
        clear_pending <= 1'b0;
        sweeping <= 1'b1;
        sweep_word <= sweep_first;
      end else if (sweeping) begin
        sweep_word <= sweep_following;
        if (sweep_last) begin
          sweeping <= 1'b0;
          clearing <= 1'b0;
        end
      end
    end
  end

  assign pointer_reset_slots = clear_slots;
  assign busy = clearing || !banks_idle;

endmodule
