// Angelfish-CROP package

package crop_pkg;

  // Lane count
  localparam int LANES = 4;

  // Blends above this take four lane passes
  localparam int LIGHT_BLENDS = 2 * LANES;

  // Quad and macro widths
  localparam int QUAD_BITS = 156;
  localparam int ADDRESS_BITS = 8;
  localparam int COLOR_BITS = 32;
  localparam int WORD_BITS = 64;
  localparam int MACROS = 9;
  localparam int STORE_BITS = MACROS * WORD_BITS;
  localparam int BEAT_BITS = 128;
  localparam int BEATS_PER_TILE = 1152;

  // Blend state: control word bits 19:0 and constant color
  localparam int STATE_CONTROL_BITS = 20;
  localparam int STATE_BITS = STATE_CONTROL_BITS + COLOR_BITS;
  localparam int STATES = 16;
  localparam logic [31:0] STATE_CONTROL_RESET = 32'h0000_0101;

  // Tile phases
  typedef enum logic [1:0] {
    PHASE_IDLE = 2'd0,
    PHASE_LOAD = 2'd1,
    PHASE_BLEND = 2'd2,
    PHASE_FLUSH = 2'd3
  } phase_t;

  // Blend operations
  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] OP_SUBTRACT = 2'd1;
  localparam logic [1:0] OP_MIN = 2'd2;
  localparam logic [1:0] OP_MAX = 2'd3;

  // Blend factors
  localparam logic [3:0] FACTOR_ZERO = 4'd0;
  localparam logic [3:0] FACTOR_ONE = 4'd1;
  localparam logic [3:0] FACTOR_SRC_COLOR = 4'd2;
  localparam logic [3:0] FACTOR_INV_SRC_COLOR = 4'd3;
  localparam logic [3:0] FACTOR_SRC_ALPHA = 4'd4;
  localparam logic [3:0] FACTOR_INV_SRC_ALPHA = 4'd5;
  localparam logic [3:0] FACTOR_DST_COLOR = 4'd6;
  localparam logic [3:0] FACTOR_INV_DST_COLOR = 4'd7;
  localparam logic [3:0] FACTOR_DST_ALPHA = 4'd8;
  localparam logic [3:0] FACTOR_INV_DST_ALPHA = 4'd9;
  localparam logic [3:0] FACTOR_CONST_COLOR = 4'd10;
  localparam logic [3:0] FACTOR_INV_CONST_COLOR = 4'd11;
  localparam logic [3:0] FACTOR_CONST_ALPHA = 4'd12;
  localparam logic [3:0] FACTOR_INV_CONST_ALPHA = 4'd13;
  localparam logic [3:0] FACTOR_SRC_ALPHA_SATURATE = 4'd14;

endpackage
