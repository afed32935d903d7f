// Sizes shared by the spectral accumulator modules.
package spa_pkg;

  localparam int LANES = 2;   // butterfly lanes, 4 or 2
  localparam int BANKS = 4;   // working and accumulator banks
  localparam int SLOTS = 4;   // frame slots in the working memory
  localparam int BEAMS = 4;   // beams in the accumulator

  // cycles between butterfly issues
  localparam int ISSUE_CYCLES = 4 / LANES;

endpackage
