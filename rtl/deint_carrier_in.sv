// Carrier port: order check, carrier classification and quantization.
module deint_carrier_in (
  input  logic eq_clk,
  input  logic eq_clk_gated,
  input  logic eq_reset_n,

  input  logic carrier_valid,
  output logic carrier_ready,
  input  logic [9:0] carrier_i,
  input  logic [9:0] carrier_q,
  input  logic [1:0] carrier_class,
  input  logic [12:0] carrier_index,
  input  logic [7:0] carrier_symbol,
  input  logic [3:0] carrier_segment,

  input  logic link_run,
  input  logic accept_next,            // eq can take a carrier in the next cycle
  input  logic [1:0] start_mode,       // configuration for the next symbol
  input  logic start_three_segment,
  input  logic [1:0] symbol_mode,
  input  logic symbol_three_segment,
  output logic port_write,
  output logic stage_load,
  output logic symbol_start,
  output logic [7:0] start_tag,

  output logic stage_valid,
  output logic stage_start,
  output logic stage_end,
  output logic stage_order_error,
  output logic stage_data,
  output logic stage_first,            // carrier 0 of its segment
  output logic [1:0] stage_segment,
  output logic [11:0] stage_cell,
  output logic stage_tmcc,
  output logic stage_tmcc_sign,
  output logic [3:0] stage_tmcc_slot,
  output logic [7:0] stage_tag
);

  typedef struct packed {
    logic [11:0] quantized;
    logic sign;
    logic [12:0] index;
    logic [7:0] symbol;
    logic [3:0] segment;
  } entry_t;

  typedef enum logic [1:0] {
    ORDER_DISCARD = 2'd0,
    ORDER_BOUNDARY = 2'd1,
    ORDER_SYMBOL = 2'd2
  } order_state_t;

  // Floor((value + 16) / 32), saturated to five bits
  function automatic logic [4:0] quantize(input logic [9:0] value);
    logic [10:0] biased;
    logic [10:0] scaled;
    biased = {value[9], value} + 11'd16;
    scaled = $signed(biased) >>> 5;
    if ($signed(scaled) > 11'sd15) begin
      quantize = 5'd15;
    end else begin
      quantize = scaled[4:0];
    end
  endfunction

  // PORT ENTRY
  // The order check works on the carrier at the port, so a symbol starts in the cycle in which its first
  // carrier is accepted. carrier_ready is set a cycle ahead from the link's next state, so every carrier
  // that is accepted can be taken at once.

  entry_t head;
  logic consume;
  logic ending;

  // Cells are quantized at the port to keep the stage narrow
  assign head.quantized = {quantize(carrier_i), quantize(carrier_q), carrier_class};
  assign head.sign = carrier_i[9];
  assign head.index = carrier_index;
  assign head.symbol = carrier_symbol;
  assign head.segment = carrier_segment;

  assign port_write = carrier_valid & carrier_ready;
  assign consume = port_write;

  always_ff @(posedge eq_clk or negedge eq_reset_n) begin
    if (!eq_reset_n) begin
      carrier_ready <= 1'b0;
    end else begin
      carrier_ready <= accept_next & ~ending;
    end
  end

  // ORDER CHECK

  order_state_t order_state;
  logic [8:0] expected_index;
  logic [1:0] expected_segment;
  logic [7:0] symbol_tag;
  logic [3:0] pilot_phase;             // index mod 12
  logic [6:0] tmcc_phase;              // index mod 108
  logic [1:0] tmcc_number;             // index div 108

  logic [3:0] first_segment;
  logic head_first;
  logic head_expected;
  logic head_starts;
  logic head_error;
  logic abandon;
  logic reception_changed;
  logic [8:0] last_index;
  logic segment_last;
  logic symbol_last;
  logic [3:0] pilot_offset;
  logic expected_pilot;
  logic expected_tmcc;
  logic expected_auxiliary;

  assign first_segment = start_three_segment ? 4'd1 : 4'd0;
  assign head_first = (head.index == 13'd0) && (head.segment == first_segment);
  assign head_expected = (order_state == ORDER_SYMBOL) && (head.index == {4'd0, expected_index}) && (head.segment == {2'd0, expected_segment}) && (head.symbol == symbol_tag);
  assign head_starts = head_first & ~head_expected;
  assign head_error = (order_state == ORDER_SYMBOL) ? ~head_expected : ((order_state == ORDER_BOUNDARY) & ~head_first);

  // Nothing is taken in the cycle after a symbol's last carrier, so that a TMCC decode and the buffer
  // hand-over are in place before the next symbol starts.
  assign ending = consume & head_expected & symbol_last;
  assign symbol_start = consume & head_starts;

  // A link restart abandons the symbol in progress like an order error, so its TMCC bit is never used.
  assign abandon = (order_state == ORDER_SYMBOL) & ~link_run;
  assign stage_load = consume | abandon;

  // A new mode or reception leaves the TMCC carriers without a reference, so the decoder restarts.
  assign reception_changed = (start_mode != symbol_mode) | (start_three_segment != symbol_three_segment);
  assign start_tag = head.symbol;

  always_comb begin
    case (symbol_mode)
      2'd1: last_index = 9'd107;
      2'd2: last_index = 9'd215;
      default: last_index = 9'd431;
    endcase
  end

  assign segment_last = expected_index == last_index;
  assign symbol_last = segment_last & (~symbol_three_segment | (expected_segment == 2'd2));

  // CLASSIFICATION

  assign pilot_offset = {1'b0, symbol_tag[1:0], 1'b0} + {2'b0, symbol_tag[1:0]};
  assign expected_pilot = pilot_phase == pilot_offset;
  assign expected_tmcc = tmcc_phase == 7'd49;
  assign expected_auxiliary = (tmcc_phase == 7'd10) || (tmcc_phase == 7'd64);

  always_ff @(posedge eq_clk_gated or negedge eq_reset_n) begin
    if (!eq_reset_n) begin
      order_state <= ORDER_DISCARD;
      expected_index <= 9'd0;
      expected_segment <= 2'd0;
      symbol_tag <= 8'd0;
      pilot_phase <= 4'd0;
      tmcc_phase <= 7'd0;
      tmcc_number <= 2'd0;
    end else begin
      if (consume) begin
        if (head_starts) begin
          order_state <= ORDER_SYMBOL;
          expected_index <= 9'd1;
          expected_segment <= first_segment[1:0];
          symbol_tag <= head.symbol;
          pilot_phase <= 4'd1;
          tmcc_phase <= 7'd1;
          tmcc_number <= 2'd0;
        end else if (head_expected) begin
          if (symbol_last) begin
            order_state <= ORDER_BOUNDARY;
          end
          if (segment_last) begin
            expected_index <= 9'd0;
            expected_segment <= (expected_segment == 2'd1) ? 2'd0 : 2'd2;
            pilot_phase <= 4'd0;
            tmcc_phase <= 7'd0;
            tmcc_number <= 2'd0;
          end else begin
            expected_index <= expected_index + 9'd1;
            pilot_phase <= (pilot_phase == 4'd11) ? 4'd0 : pilot_phase + 4'd1;
            tmcc_phase <= (tmcc_phase == 7'd107) ? 7'd0 : tmcc_phase + 7'd1;
            if (tmcc_phase == 7'd107) begin
              tmcc_number <= tmcc_number + 2'd1;
            end
          end
        end else begin
          order_state <= ORDER_DISCARD;
        end
      end else if (abandon) begin
        order_state <= ORDER_DISCARD;
      end
    end
  end

  // STAGE REGISTERS

  always_ff @(posedge eq_clk or negedge eq_reset_n) begin
    if (!eq_reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  always_ff @(posedge eq_clk_gated) begin
    if (stage_load) begin
      stage_start <= consume & head_starts;
      stage_end <= ending;
      stage_order_error <= abandon | head_error | (head_starts & reception_changed);
      stage_data <= consume & (head_starts ? (head.symbol[1:0] != 2'd0) : (head_expected & ~expected_pilot & ~expected_tmcc & ~expected_auxiliary));
      stage_first <= head_starts | (expected_index == 9'd0);
      stage_segment <= head_starts ? first_segment[1:0] : expected_segment;
      stage_cell <= head.quantized;
      stage_tmcc <= consume & head_expected & expected_tmcc;
      stage_tmcc_sign <= head.sign;
      stage_tmcc_slot <= {expected_segment, tmcc_number};
      stage_tag <= head.symbol;
    end
  end

endmodule
