package rfe_pkg;

  // command opcodes
  localparam logic [3:0] OP_TRAP_TOP      = 4'h1;
  localparam logic [3:0] OP_TRAP_EDGES    = 4'h2;
  localparam logic [3:0] OP_BRUSH         = 4'h3;
  localparam logic [3:0] OP_TILE_ROW      = 4'h4;
  localparam logic [3:0] OP_MASK_ROW      = 4'h5;
  localparam logic [3:0] OP_TILE_GEOMETRY = 4'h6;
  localparam logic [3:0] OP_MASK_GEOMETRY = 4'h7;
  localparam logic [3:0] OP_BAND_START    = 4'h8;
  localparam logic [3:0] OP_BAND_END      = 4'h9;

  // error causes
  localparam logic [3:0] ERR_ORPHAN_EDGES  = 4'd1;
  localparam logic [3:0] ERR_LOST_EDGES    = 4'd2;
  localparam logic [3:0] ERR_OPCODE        = 4'd3;
  localparam logic [3:0] ERR_NO_BAND       = 4'd4;
  localparam logic [3:0] ERR_BAND_SEQUENCE = 4'd5;
  localparam logic [3:0] ERR_GEOMETRY      = 4'd6;

  typedef struct packed {
    logic [7:0]  rop;
    logic        pattern_select;
    logic        mask_select;
    logic [15:0] top;
    logic [15:0] height;
    logic [31:0] left;
    logic [31:0] right;
    logic [31:0] left_slope;
    logic [31:0] right_slope;
  } trap_t;

  typedef struct packed {
    logic        end_marker;
    logic [3:0]  line;
    logic [13:0] x_start;
    logic [13:0] x_end;
    logic [5:0]  tile_row;
    logic [7:0]  mask_row;
    logic [7:0]  rop;
    logic        pattern_select;
    logic        mask_select;
  } span_t;

  typedef struct packed {
    logic        end_marker;
    logic        first;
    logic [3:0]  line;
    logic [6:0]  word;
    logic [63:0] edge_mask;
    logic [5:0]  tile_row;
    logic [7:0]  mask_row;
    logic [7:0]  rop;
    logic        pattern_select;
    logic        mask_select;
    logic [63:0] pattern;
    logic [63:0] source;
  } word_t;

endpackage
