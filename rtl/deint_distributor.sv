// Cell distributor: reads the ping-pong buffer and sends each cell to its partition under credit.
module deint_distributor
  import deint_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  // Scheduler
  input  logic symbol_start,
  input  logic symbol_abort,
  input  logic buffer,
  input  logic [1:0] mode,
  input  logic [10:0] length_a,
  input  logic [10:0] length_b,
  output logic idle,
  output logic last_read,
  output logic [10:0] sent_a,
  output logic [10:0] sent_b,

  // Ping-pong buffers, port B
  output logic [1:0] read_enable,
  output logic [9:0] read_address,
  input  logic [31:0] read_data0,
  input  logic [31:0] read_data1,

  // Cells to the strip: {cell[11:0], layer, slot[1:0], carrier[8:0]}
  output logic [3:0] cell_valid,
  input  logic [3:0] cell_ready,
  output logic [3:0][23:0] cell_data,

  // Soft-bit transfers at the partition outputs
  input  logic [3:0] soft_a_return,
  input  logic [3:0] soft_b_return
);

  localparam int CREDIT_WIDTH = $clog2(ROB_LAYER_DEPTH + 1);
  localparam int QUEUE_DEPTH = 4;   // covers the three read stages and a stalled strip

  // Layer state
  logic [9:0] words_left_a;
  logic [9:0] words_left_b;
  logic [7:0] carrier_a;            // carrier i of the next word, halved: i is even
  logic [7:0] carrier_b;
  logic [1:0] slot_a;
  logic [1:0] slot_b;
  logic [7:0] words_per_segment;
  logic wrap_a;
  logic wrap_b;
  logic signed [12:0] balance;      // layer A reads times length B minus layer B reads times length A, minus 1

  // Issue
  logic [3:0][CREDIT_WIDTH-1:0] credit_a;
  logic [3:0][CREDIT_WIDTH-1:0] credit_b;
  logic [3:0] return_a;
  logic [3:0] return_b;
  logic [3:0][2:0] pending;
  logic [3:0] has_credit_a;
  logic [3:0] has_credit_b;
  logic [3:0] has_space;
  logic pair_a;
  logic pair_b;
  logic issue_allowed;
  logic can_a;
  logic can_b;
  logic pick_a;
  logic pick_b;
  logic pick_last;
  logic [3:0] take_a;
  logic [3:0] take_b;
  logic [3:0] take;

  // Read stages
  logic [2:0] stage_valid;
  logic [2:0] stage_layer;
  logic [2:0] stage_pair;
  logic [2:0] stage_last;
  logic [2:0][1:0] stage_slot;
  logic [2:0][7:0] stage_carrier;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] word;                // bits 31:28 and 15:12 are padding
  /* verilator lint_on UNUSEDSIGNAL */

  // Output queues
  logic [3:0] incoming_valid;
  logic [3:0][23:0] incoming_data;
  logic [3:0][2:0] queue_count;
  logic [3:0][1:0] queue_head;
  logic [3:0][1:0] queue_tail;
  logic [23:0] queue_data [4][QUEUE_DEPTH];
  logic [3:0] queue_write;
  logic [3:0] queue_pop;
  logic [3:0] accepted;

  // LAYER LENGTHS AND POSITIONS
  always_comb begin
    case (mode)
      2'd1: words_per_segment = 8'd48;
      2'd2: words_per_segment = 8'd96;
      default: words_per_segment = 8'd192;
    endcase
  end

  assign wrap_a = (carrier_a + 8'd1) == words_per_segment;
  assign wrap_b = (carrier_b + 8'd1) == words_per_segment;
  assign pair_a = sent_a[1];
  assign pair_b = sent_b[1];

  // CREDIT AND SPACE
  // A word carries positions P and P+1 of one layer, so it needs a credit and queue space in
  // partitions P mod 4 and P mod 4 + 1 (0 and 1, or 2 and 3).
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      has_credit_a[k] = credit_a[k] != '0;
      has_credit_b[k] = credit_b[k] != '0;
      has_space[k] = ~pending[k][2];
    end
  end

  // No read in the cycle of a start or an abort, so the counts always match the cells sent
  assign issue_allowed = ~symbol_start & ~symbol_abort;
  assign can_a = issue_allowed & (words_left_a != 10'd0) & (pair_a ? (has_credit_a[2] & has_credit_a[3] & has_space[2] & has_space[3]) : (has_credit_a[0] & has_credit_a[1] & has_space[0] & has_space[1]));
  assign can_b = issue_allowed & (words_left_b != 10'd0) & (pair_b ? (has_credit_b[2] & has_credit_b[3] & has_space[2] & has_space[3]) : (has_credit_b[0] & has_credit_b[1] & has_space[0] & has_space[1]));

  // LAYER CHOICE
  // Layer A goes first while it is behind in proportion to the lengths. A layer without credit
  // leaves the read to the other one.
  assign pick_a = can_a & (balance[12] | ~can_b);
  assign pick_b = can_b & ~pick_a;
  assign pick_last = (pick_a & (words_left_a == 10'd1) & (words_left_b == 10'd0)) | (pick_b & (words_left_b == 10'd1) & (words_left_a == 10'd0));

  assign take_a = pick_a ? (pair_a ? 4'b1100 : 4'b0011) : 4'b0000;
  assign take_b = pick_b ? (pair_b ? 4'b1100 : 4'b0011) : 4'b0000;
  assign take = take_a | take_b;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      words_left_a <= 10'd0;
      words_left_b <= 10'd0;
      carrier_a <= 8'd0;
      carrier_b <= 8'd0;
      slot_a <= 2'd0;
      slot_b <= 2'd1;
      sent_a <= 11'd0;
      sent_b <= 11'd0;
      balance <= -13'sd1;
    end else if (symbol_start) begin
      words_left_a <= length_a[10:1];
      words_left_b <= length_b[10:1];
      carrier_a <= 8'd0;
      carrier_b <= 8'd0;
      slot_a <= 2'd0;
      slot_b <= 2'd1;
      sent_a <= 11'd0;
      sent_b <= 11'd0;
      balance <= -13'sd1;
    end else if (symbol_abort) begin
      words_left_a <= 10'd0;
      words_left_b <= 10'd0;
    end else if (pick_a) begin
      words_left_a <= words_left_a - 10'd1;
      sent_a <= sent_a + 11'd2;
      balance <= balance + $signed({2'b00, length_b});
      if (wrap_a) begin
        carrier_a <= 8'd0;
        slot_a <= slot_a + 2'd1;
      end else begin
        carrier_a <= carrier_a + 8'd1;
      end
    end else if (pick_b) begin
      words_left_b <= words_left_b - 10'd1;
      sent_b <= sent_b + 11'd2;
      balance <= balance - $signed({2'b00, length_a});
      if (wrap_b) begin
        carrier_b <= 8'd0;
        slot_b <= slot_b + 2'd1;
      end else begin
        carrier_b <= carrier_b + 8'd1;
      end
    end
  end

  // CREDITS
  // One credit for each reorder buffer entry of a layer in a partition. The return strobes are
  // registered here first because they come from the partition pins across the strip.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      return_a <= 4'b0000;
      return_b <= 4'b0000;
      for (int k = 0; k < 4; k++) begin
        credit_a[k] <= CREDIT_WIDTH'(ROB_LAYER_DEPTH);
        credit_b[k] <= CREDIT_WIDTH'(ROB_LAYER_DEPTH);
      end
    end else begin
      return_a <= soft_a_return;
      return_b <= soft_b_return;
      for (int k = 0; k < 4; k++) begin
        credit_a[k] <= credit_a[k] + CREDIT_WIDTH'(return_a[k]) - CREDIT_WIDTH'(take_a[k]);
        credit_b[k] <= credit_b[k] + CREDIT_WIDTH'(return_b[k]) - CREDIT_WIDTH'(take_b[k]);
      end
    end
  end

  // Cells issued to a partition and not yet taken by its strip slice
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        pending[k] <= pending[k] + 3'(take[k]) - 3'(accepted[k]);
      end
    end
  end

  // READ STAGES
  // Stage 0 drives the macro, stage 1 waits for its access and stage 2 sits beside its output register.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_enable <= 2'b00;
      read_address <= 10'd0;
      stage_valid <= 3'b000;
      stage_layer <= 3'b000;
      stage_pair <= 3'b000;
      stage_last <= 3'b000;
      stage_slot <= '0;
      stage_carrier <= '0;
    end else begin
      read_enable[0] <= (pick_a | pick_b) & ~buffer;
      read_enable[1] <= (pick_a | pick_b) & buffer;
      if (pick_a) begin
        read_address <= sent_a[10:1];
      end else if (pick_b) begin
        read_address <= 10'(PP_LAYER_B_BASE) + sent_b[10:1];
      end
      stage_valid <= {stage_valid[1:0], pick_a | pick_b};
      stage_layer <= {stage_layer[1:0], pick_b};
      stage_pair <= {stage_pair[1:0], pick_b ? pair_b : pair_a};
      stage_last <= {stage_last[1:0], pick_last};
      stage_slot <= {stage_slot[1:0], pick_b ? slot_b : slot_a};
      stage_carrier <= {stage_carrier[1:0], pick_b ? carrier_b : carrier_a};
    end
  end

  assign word = buffer ? read_data1 : read_data0;

  // CELL SPLIT
  // Position P sits in bits 11:0 of the word and P+1 in bits 27:16
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      incoming_valid[k] = stage_valid[2] & (stage_pair[2] == k[1]);
      if (k[0]) begin
        incoming_data[k] = {word[27:16], stage_layer[2], stage_slot[2], stage_carrier[2], 1'b1};
      end else begin
        incoming_data[k] = {word[11:0], stage_layer[2], stage_slot[2], stage_carrier[2], 1'b0};
      end
    end
  end

  // OUTPUT QUEUES
  // The macro output cannot stall, so a cell that meets a busy slice waits here. A cell goes straight
  // to the slice when its queue is empty.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (queue_count[k] != 3'd0) begin
        cell_valid[k] = 1'b1;
        cell_data[k] = queue_data[k][queue_head[k]];
      end else begin
        cell_valid[k] = incoming_valid[k];
        cell_data[k] = incoming_data[k];
      end
      accepted[k] = cell_valid[k] & cell_ready[k];
      queue_pop[k] = (queue_count[k] != 3'd0) & cell_ready[k];
      queue_write[k] = incoming_valid[k] & ~((queue_count[k] == 3'd0) & cell_ready[k]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        queue_count[k] <= queue_count[k] + 3'(queue_write[k]) - 3'(queue_pop[k]);
        if (queue_pop[k]) begin
          queue_head[k] <= queue_head[k] + 2'd1;
        end
        if (queue_write[k]) begin
          queue_tail[k] <= queue_tail[k] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int k = 0; k < 4; k++) begin
      if (queue_write[k]) begin
        queue_data[k][queue_tail[k]] <= incoming_data[k];
      end
    end
  end

  // PROGRESS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      idle <= 1'b1;
      last_read <= 1'b0;
    end else begin
      idle <= ~symbol_start & (words_left_a == 10'd0) & (words_left_b == 10'd0) & (stage_valid == 3'b000) & (queue_count == '0);
      last_read <= (stage_valid[2] & stage_last[2]) | (symbol_start & (length_a == 11'd0) & (length_b == 11'd0));
    end
  end

endmodule
