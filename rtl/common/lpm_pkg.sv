// Shared sizes of the monitor
package lpm_pkg;

  // lanes per partition; 2 meets the snapshot budget, 1 does not
  localparam int unsigned N_LANES = 2;

  localparam int unsigned N_BANDS = 8;
  localparam int unsigned BINS_PER_BAND = 256;
  localparam int unsigned N_OFFSETS = 16;
  localparam int unsigned N_GRID = 32;

  localparam int unsigned BIN_W = 32;
  localparam int unsigned BEAT_W = 256;
  localparam int unsigned SUM_W = 32;
  localparam int unsigned FOLD_W = 36;
  localparam int unsigned GRID_ACC_W = 64;
  localparam int unsigned TRIG_W = 12;

  // identifier; the low byte is the revision of the register map
  localparam logic [31:0] LPM_ID = 32'h4C50_4D02;

endpackage
