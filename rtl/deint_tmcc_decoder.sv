// TMCC decoder: differential demodulation, frame sync, majority-logic decoding and the applied layer set.
module deint_tmcc_decoder
  import deint_pkg::*;
(
  input  logic eq_clk,
  input  logic eq_clk_gated,
  input  logic eq_reset_n,

  input  logic stage_valid,
  input  logic stage_start,
  input  logic stage_end,
  input  logic stage_order_error,
  input  logic stage_tmcc,
  input  logic stage_tmcc_sign,
  input  logic [3:0] stage_tmcc_slot,
  input  logic [7:0] stage_tag,

  output logic decode_busy,
  output logic decode_busy_next,
  output layer_set_t applied_set,
  output logic applied_valid,
  output logic locked,
  output logic held,
  output logic held_next,              // held after this cycle's events
  output logic [3:0] countdown,
  output logic report_request
);

  localparam logic [15:0] SYNC_EVEN = 16'b0011010111101110;
  localparam logic [15:0] SYNC_ODD = 16'b1100101000010001;
  localparam logic [7:0] SYNC_POSITION = 8'd16;
  localparam logic [7:0] LAST_POSITION = 8'd203;
  localparam logic [4:0] SEARCH_BITS = 5'd17;

  typedef enum logic [2:0] {
    DECODE_IDLE = 3'd0,
    DECODE_LOAD_RECEIVED = 3'd1,
    DECODE_CORRECT = 3'd2,
    DECODE_LOAD_CORRECTED = 3'd3,
    DECODE_CHECK = 3'd4,
    DECODE_APPLY = 3'd5
  } decode_state_t;

  // EVENTS

  logic tmcc_event;
  logic start_event;
  logic end_event;
  logic error_event;

  assign tmcc_event = stage_valid & stage_tmcc;
  assign start_event = stage_valid & stage_start;
  assign end_event = stage_valid & stage_end;
  assign error_event = stage_valid & stage_order_error;

  // DIFFERENTIAL DEMODULATION

  logic [15:0] previous_sign;          // per segment and TMCC carrier
  logic [3:0] vote_count;
  logic [3:0] tmcc_count;
  logic [7:0] last_tag;
  logic previous_valid;
  logic vote;
  logic symbol_bit;

  assign vote = stage_tmcc_sign ^ previous_sign[stage_tmcc_slot];
  assign symbol_bit = previous_valid & ({vote_count, 1'b0} > {1'b0, tmcc_count});

  always_ff @(posedge eq_clk_gated or negedge eq_reset_n) begin
    if (!eq_reset_n) begin
      previous_sign <= 16'd0;
      vote_count <= 4'd0;
      tmcc_count <= 4'd0;
      last_tag <= 8'd0;
    end else begin
      if (start_event) begin
        vote_count <= 4'd0;
        tmcc_count <= 4'd0;
        last_tag <= stage_tag;
      end
      if (tmcc_event) begin
        previous_sign[stage_tmcc_slot] <= stage_tmcc_sign;
        vote_count <= vote_count + {3'd0, vote};
        tmcc_count <= tmcc_count + 4'd1;
      end
    end
  end

  // FRAME BITS

  // frame_bits[p] holds code position p, so B(n) sits at 203 - n after frame position 203.
  logic [14:0] sync_history;
  logic [15:0] history_next;
  logic [183:0] frame_bits;
  logic [272:0] code_word;
  logic [3:0] flip;
  logic word_failed;
  decode_state_t decode_state;

  assign history_next = {sync_history[14:0], symbol_bit};

  deint_tmcc_majority u_majority (
    .code_word(code_word),
    .flip(flip),
    .check_failed(word_failed)
  );

  always_ff @(posedge eq_clk_gated) begin
    if (end_event) begin
      sync_history <= history_next[14:0];
      frame_bits <= {frame_bits[182:0], symbol_bit};
    end else if (decode_state == DECODE_CORRECT) begin
      frame_bits <= {code_word[3:0] ^ flip, frame_bits[183:4]};
    end
  end

  always_ff @(posedge eq_clk_gated) begin
    case (decode_state)
      DECODE_LOAD_RECEIVED,
      DECODE_LOAD_CORRECTED: code_word <= {89'd0, frame_bits};
      DECODE_CORRECT,
      DECODE_CHECK: code_word <= {code_word[3:0], code_word[272:4]};
      default: code_word <= code_word;
    endcase
  end

  // FRAME SYNC

  logic [4:0] bit_count;
  logic [4:0] bit_count_next;
  logic [7:0] frame_position;
  logic [7:0] position_next;
  logic frame_synced;
  logic sync_missed;
  logic sync_match;
  logic tag_gap;
  logic lock_lost;
  logic frame_failed;
  logic [5:0] step;
  logic check_dirty;
  logic frame_clean;
  logic decode_start;

  assign bit_count_next = (bit_count == SEARCH_BITS) ? SEARCH_BITS : bit_count + 5'd1;
  assign position_next = (frame_position == LAST_POSITION) ? 8'd0 : frame_position + 8'd1;
  assign sync_match = (history_next == SYNC_EVEN) || (history_next == SYNC_ODD);
  assign tag_gap = start_event & (stage_tag != last_tag + 8'd1);
  assign frame_failed = end_event & locked & (position_next == SYNC_POSITION) & ~sync_match;
  assign lock_lost = locked & (error_event | tag_gap | (frame_failed & sync_missed));
  assign frame_clean = ~check_dirty;
  assign decode_start = ~(error_event | tag_gap) & end_event & locked & (position_next == LAST_POSITION) & frame_synced;
  assign decode_busy = decode_state != DECODE_IDLE;
  assign decode_busy_next = decode_start | (decode_busy & (decode_state != DECODE_APPLY));

  // A symbol takes the flag as left by every carrier before its first one, so the events of the carrier
  // in the stage count too.
  always_comb begin
    held_next = held;
    if (frame_failed | lock_lost) begin
      held_next = 1'b1;
    end
    if (decode_state == DECODE_APPLY) begin
      held_next = ~frame_clean;
    end
  end

  always_ff @(posedge eq_clk or negedge eq_reset_n) begin
    if (!eq_reset_n) begin
      previous_valid <= 1'b0;
      bit_count <= 5'd0;
      locked <= 1'b0;
      frame_position <= 8'd0;
      frame_synced <= 1'b0;
      sync_missed <= 1'b0;
      held <= 1'b0;
      report_request <= 1'b0;
      decode_state <= DECODE_IDLE;
      step <= 6'd0;
    end else begin
      report_request <= 1'b0;

      // Search and lock
      // A tag gap leaves no reference symbol, as an order error does
      if (error_event | tag_gap) begin
        previous_valid <= 1'b0;
        bit_count <= 5'd0;
      end else if (end_event) begin
        previous_valid <= 1'b1;
        bit_count <= bit_count_next;
        if (!locked) begin
          if ((bit_count_next == SEARCH_BITS) && sync_match) begin
            locked <= 1'b1;
            frame_position <= SYNC_POSITION;
            frame_synced <= 1'b1;
            sync_missed <= 1'b0;
            report_request <= 1'b1;
          end
        end else begin
          frame_position <= position_next;
          if (position_next == SYNC_POSITION) begin
            frame_synced <= sync_match;
            sync_missed <= ~sync_match;
          end
          if (decode_start) begin
            decode_state <= DECODE_LOAD_RECEIVED;
          end
        end
      end
      held <= held_next;
      if (frame_failed) begin
        report_request <= 1'b1;
      end
      if (lock_lost) begin
        locked <= 1'b0;
        report_request <= 1'b1;
      end

      // Decode sequence
      case (decode_state)
        DECODE_LOAD_RECEIVED: begin
          step <= 6'd0;
          decode_state <= DECODE_CORRECT;
        end
        DECODE_CORRECT: begin
          step <= step + 6'd1;
          if (step == 6'd45) begin
            decode_state <= DECODE_LOAD_CORRECTED;
          end
        end
        DECODE_LOAD_CORRECTED: begin
          step <= 6'd0;
          decode_state <= DECODE_CHECK;
        end
        // Sixteen rotations by four cover every check line, because no gap in the difference set exceeds 64.
        DECODE_CHECK: begin
          step <= step + 6'd1;
          if (step == 6'd15) begin
            decode_state <= DECODE_APPLY;
          end
        end
        DECODE_APPLY: begin
          report_request <= 1'b1;
          decode_state <= DECODE_IDLE;
        end
        default: begin
        end
      endcase
    end
  end

  // APPLIED SET

  layer_set_t current_set;
  layer_set_t next_set;
  logic [3:0] frame_countdown;
  layer_set_t agreed_set;
  logic agreed_valid;

  assign current_set = frame_bits[176:150];
  assign next_set = frame_bits[136:110];
  assign frame_countdown = frame_bits[181:178];

  always_ff @(posedge eq_clk_gated or negedge eq_reset_n) begin
    if (!eq_reset_n) begin
      check_dirty <= 1'b0;
      applied_set <= '0;
      applied_valid <= 1'b0;
      agreed_set <= '0;
      agreed_valid <= 1'b0;
      countdown <= 4'd0;
    end else begin
      if (decode_state == DECODE_LOAD_CORRECTED) begin
        check_dirty <= 1'b0;
      end else if (decode_state == DECODE_CHECK) begin
        check_dirty <= check_dirty | word_failed;
      end
      if (frame_failed | lock_lost) begin
        agreed_valid <= 1'b0;
      end
      if (decode_state == DECODE_APPLY) begin
        agreed_valid <= frame_clean;
        if (frame_clean) begin
          agreed_set <= current_set;
          countdown <= frame_countdown;
          if (frame_countdown == 4'd0) begin
            applied_set <= next_set;
            applied_valid <= 1'b1;
          end else if (agreed_valid && (agreed_set == current_set)) begin
            applied_set <= current_set;
            applied_valid <= 1'b1;
          end
        end
      end
    end
  end

endmodule
