// dgr shared definitions

package dgr_pkg;

  // sizes
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int WINDOW = 8;
  localparam int DEPTH = WINDOW / BANKS;

  // One full bank shrinks the window rule to 3W/4 records; below 8 the lanes hold instead
  localparam int FULL_BANKS_ALLOWED = (WINDOW - DEPTH >= 8) ? 1 : 0;
  localparam int ROWS = 256;
  localparam int ROW_BITS = 8;
  localparam int RECORD_BITS = 256;
  localparam int LAYERS = 6;
  localparam int STUB_BITS = 7;
  localparam int CHI_BITS = 16;
  localparam int CHI3_BITS = 18;
  localparam int PRODUCT_BITS = 20;
  localparam int COUNT_BITS = 32;
  localparam int QUEUE_DEPTH = 8;

  // record fields
  localparam int CHI_LSB = 192;
  localparam int STUB_LSB = 208;
  localparam int MASK_LSB = 250;

  // candidate as the prune network sees it
  typedef struct packed {
    logic [LAYERS-1:0] mask;
    logic [LAYERS-1:0][STUB_BITS-1:0] stub;
    logic [CHI_BITS-1:0] chi;
    logic [CHI3_BITS-1:0] chi3;
    logic [2:0] dof_half;
    logic [ROW_BITS-1:0] row;
  } cand_t;

  // settings, in ring chain order from bit 0
  typedef struct packed {
    logic [LAYERS-1:0][CHI_BITS-1:0] cut;
    logic [7:0] drain_idle;
    logic [2:0] share_min;
  } settings_t;

  localparam int SETTINGS_BITS = $bits(settings_t);

  localparam settings_t SETTINGS_DEFAULT = {{LAYERS{16'hFFFF}}, 8'd32, 3'd4};

  // counters, in ring chain order after the settings
  typedef struct packed {
    logic [COUNT_BITS-1:0] sent;
    logic [COUNT_BITS-1:0] duplicate;
    logic [COUNT_BITS-1:0] cut;
    logic [COUNT_BITS-1:0] accepted;
  } counters_t;

  localparam int CHAIN_BITS = SETTINGS_BITS + $bits(counters_t);

endpackage
