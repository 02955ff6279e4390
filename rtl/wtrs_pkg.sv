// WAINSCOT-TRS shared constants

package wtrs_pkg;

  // Line numbers
  localparam int LINE_BITS = 24;

  // Configuration words as sent to the core
  localparam int CFG_WORDS = 17;
  localparam int CFG_Q0 = 0;
  localparam int CFG_R_IFM_IN = 4;
  localparam int CFG_R_IFM_CROSS = 5;
  localparam int CFG_R_IFM_YAW = 6;
  localparam int CFG_R_COR_IN = 7;
  localparam int CFG_R_COR_CROSS = 8;
  localparam int CFG_X_INIT0 = 9;
  localparam int CFG_P_INIT0 = 13;

  // Record fields
  localparam int REC_X0 = 0;
  localparam int REC_X2 = 32;
  localparam int REC_X3 = 64;
  localparam int REC_LINE = 96;
  localparam int REC_FLAG_FIRST = 120;
  localparam int REC_FLAG_COR_APPLIED = 121;
  localparam int REC_FLAG_COR_DISCARDED = 122;
  localparam int REC_FLAG_DIVIDE = 123;

endpackage
