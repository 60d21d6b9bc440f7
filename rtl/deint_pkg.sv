// Shared sizes and the records that cross between the eq_clk and core_clk halves.
package deint_pkg;

  // REORDER BUFFER
  localparam int ROB_DEPTH = 18;                  // sized for about 76,000 placed cells in all
  localparam int ROB_LAYER_DEPTH = ROB_DEPTH / 2;

  // PING-PONG BUFFER LAYOUT
  localparam int PP_LAYER_B_BASE = 576;

  // LAYER ARRANGEMENT
  localparam logic [1:0] ARRANGE_ONE_SEGMENT = 2'd0;
  localparam logic [1:0] ARRANGE_SPLIT = 2'd1;
  localparam logic [1:0] ARRANGE_ONE_LAYER = 2'd2;
  localparam logic [1:0] ARRANGE_UNSUPPORTED = 2'd3;

  // One layer's transmission parameters, in TMCC bit order
  typedef struct packed {
    logic [2:0] modulation;
    logic [2:0] code_rate;
    logic [2:0] interleave;
    logic [3:0] segments;
  } layer_param_t;

  // Applied layer set
  typedef struct packed {
    logic partial;
    layer_param_t layer_a;
    layer_param_t layer_b;
  } layer_set_t;

  // Symbol-done record, eq_clk to core_clk
  typedef struct packed {
    logic buffer;
    logic [7:0] tag;
    logic [1:0] mode;
    logic three_segment;
    logic [1:0] arrangement;
    logic held;
    layer_set_t set;
  } symbol_info_t;

  // TMCC report, eq_clk to core_clk
  typedef struct packed {
    layer_set_t set;
    logic set_valid;
    logic locked;
    logic held;
    logic [3:0] countdown;
  } tmcc_report_t;

  // Configuration, core_clk to eq_clk
  typedef struct packed {
    logic [1:0] mode;
    logic three_segment;
    logic override_enable;
    layer_set_t override_set;
  } config_t;

endpackage
