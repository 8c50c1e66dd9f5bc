// Records that cross between the engine and monitor sides of the monitors.
package monitor_pkg;

  localparam int LEVELS    = 4;        // quarter, half, three quarters, all of the threshold
  localparam int HITS_BITS = 11;       // 0 to 1,024 hits in a window

  // engine side to monitor side, loaded once per monitor cycle
  typedef struct packed {
    logic                 clear;
    logic                 window_toggle;
    logic [HITS_BITS-1:0] window_hits;
    logic [10:0]          occupancy;
  } monitor_sample_t;

  // window figures and occupancy of one partition, kept on the monitor side
  typedef struct packed {
    logic [10:0]          occupancy;
    logic [15:0]          windows;
    logic [HITS_BITS-1:0] most_hits;
    logic [HITS_BITS-1:0] least_hits;
    logic [HITS_BITS-1:0] last_hits;
  } monitor_figures_t;

endpackage
