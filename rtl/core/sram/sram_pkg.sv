// Entry formats of the SRAM controller's clock crossings.
package sram_pkg;

  import groupby_pkg::SRAM_ROW_BITS;

  // row as read, with its syndrome in place of the check bits
  typedef struct packed {
    logic [7:0]  syndrome;
    logic [63:0] data;
  } checked_row_t;

  // up to two rows of one read request, [0] first
  typedef struct packed {
    logic                    pair;          // rows[1] is valid
    logic [7:0]              tag;
    checked_row_t [1:0]      rows;
  } return_entry_t;                         // 153 bits

  // one or two rows written at consecutive addresses, [0] first
  typedef struct packed {
    logic [SRAM_ROW_BITS-1:0] address;
    logic                        pair;
    logic [1:0][71:0]            codewords;
  } write_entry_t;                          // 165 bits

  typedef struct packed {
    logic [SRAM_ROW_BITS-1:0] address;
    logic [3:0]                  count;     // 1 to 8 rows
    logic [7:0]                  tag;
  } request_entry_t;

endpackage
