// Sizes and word formats shared by the top and the tile.
package fjf_pkg;

  // SIZES
  localparam int ENTRIES = 96;                       // tower-bank entries per octant
  localparam int CORE = 64;                          // own towers per octant
  localparam int HALO = ENTRIES - CORE;
  localparam int WORDS = (ENTRIES + 5) / 6;          // buffer words per side
  localparam int OCTANTS = 8;
  localparam int STREAM_WORDS = 86;                  // tower words per side and event
  localparam int GATHER = 14;                        // gather slots, 6 seed and 8 ring
  localparam int COMPARE = 6;                        // compare slots
  localparam int INDEX_BITS = 7;
  localparam logic [6:0] EMPTY = 7'd127;

  // FORMATS
  localparam int TOWER_BITS = 10;
  localparam logic [9:0] TOWER_SATURATED = 10'd1023;
  localparam int SUM_BITS = 13;
  localparam int LIST_BITS = 147;                    // gather, compare, tie, core

endpackage
