// Sizes shared by the top and the tile.
package aeq_pkg;

  // Taps of each complex FIR, 3 to 5; the tile is hardened with this value.
  localparam int TAPS = 3;

endpackage
