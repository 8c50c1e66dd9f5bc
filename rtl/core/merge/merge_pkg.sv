// Element format and sizes of the merge tree.
package merge_pkg;

  import groupby_pkg::*;

  // RANKS
  // The rank sits above the key, so a dummy sorts before every row and an end
  // marker after every row.
  localparam logic [1:0] RANK_DUMMY = 2'b00;    // primes an empty node, dropped at the root
  localparam logic [1:0] RANK_ROW   = 2'b01;
  localparam logic [1:0] RANK_END   = 2'b11;    // stream exhausted, repeats forever

  typedef struct packed {
    logic [1:0]         rank;
    logic [31:0]        key;
    logic signed [31:0] value;
  } tree_element_t;                             // 66 bits

  // leaf buffer word
  typedef struct packed {
    logic last;                                 // final row of its run
    row_t row;
  } leaf_word_t;                                // 65 bits

  // SIZES
  localparam int INIT_CYCLES       = 64;     // priming, one register file address a cycle
  localparam int FETCH_OUTSTANDING = 16;     // blocks requested and not yet returned
  localparam int FREED_DEPTH       = 16;
  localparam int LEAF_SLOTS        = 16;     // rows buffered per leaf
  localparam int BLOCK_ROWS        = 2;      // rows per SRAM read request
  localparam int LEAF_BLOCKS       = LEAF_SLOTS / BLOCK_ROWS;
  localparam int BLOCK_BITS        = $clog2(BLOCK_ROWS);
  localparam int RUN_BLOCKS        = 4096 / BLOCK_ROWS;
  localparam int BLOCK_NUMBER_BITS = $clog2(RUN_BLOCKS) + 1;   // up to a ring past the run's end
  localparam int PAIR_BITS         = $clog2(LEAF_SLOTS / 2);
  localparam int LEVEL3_ENTRIES    = 4;      // covers the leaf stage's refill time

endpackage
