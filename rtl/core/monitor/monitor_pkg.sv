// Records that cross between the engine and monitor sides of the monitors.
package monitor_pkg;

  localparam int LEVELS      = 4;      // quarter, half, three quarters, all of the threshold
  localparam int AFTER_BITS  = 2;      // rows counted after a crossing in one monitor cycle
  localparam int HITS_BITS   = 11;     // 0 to 1,024 hits in a window

  // engine side to monitor side, loaded once per monitor cycle
  typedef struct packed {
    logic                                 clear;
    logic [31:0]                          rows;
    logic [LEVELS-1:0]                    crossed;
    logic [LEVELS-1:0][AFTER_BITS-1:0]    rows_after;
    logic                                 window_toggle;
    logic [HITS_BITS-1:0]                 window_hits;
    logic [10:0]                          occupancy;
  } monitor_sample_t;

  // figures of one partition, kept on the monitor side
  typedef struct packed {
    logic [LEVELS-1:0][31:0]              crossing_row;
    logic [10:0]                          occupancy;
    logic [15:0]                          windows;
    logic [HITS_BITS-1:0]                 most_hits;
    logic [HITS_BITS-1:0]                 least_hits;
    logic [HITS_BITS-1:0]                 last_hits;
  } monitor_figures_t;

  localparam monitor_figures_t FIGURES_CLEARED = '{crossing_row: '1, default: '0};

endpackage
