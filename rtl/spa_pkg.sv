// Sizes shared by the spectral accumulator modules.
package spa_pkg;

  localparam int BANKS = 4;   // working and accumulator banks
  localparam int SLOTS = 4;   // frame slots in the working memory
  localparam int BEAMS = 4;   // beams in the accumulator

endpackage
