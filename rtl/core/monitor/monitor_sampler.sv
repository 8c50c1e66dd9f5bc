// Engine side of one partition's monitors: row and window counting, level crossings.
module monitor_sampler
  import monitor_pkg::*;
#(
  parameter int WINDOW_ROWS = 1024     // power of 2, 4 to 1,024
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            query_start,
  input  logic            load,          // monitor phase strobe
  input  logic            enable,        // monitor clock running
  input  logic [10:0]     threshold,

  // PARTITION STATISTICS
  input  logic            hits_low,      // bit 0 of the counter
  input  logic [10:0]     inserts,       // never above the threshold
  input  logic            refused_threshold_low,
  input  logic            refused_set_full_low,
  input  logic [10:0]     occupancy,

  output logic [LEVELS-1:0]       reached,
  output logic [LEVELS-1:0][31:0] crossing_row,   // valid where reached
  output monitor_sample_t         sample
);

  localparam int POSITION_BITS = $clog2(WINDOW_ROWS);

  // ROW EVENTS
  // Each counter moves by at most one a cycle and a row moves exactly one of them,
  // so a change of bit 0 is the row and names its outcome.
  logic [3:0] counted;
  logic [3:0] changed;
  logic       row;
  logic       hit;

  assign changed = {refused_set_full_low, refused_threshold_low, inserts[0], hits_low} ^ counted;
  assign row     = |changed;
  assign hit     = changed[0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)           counted <= '0;
    else if (query_start) counted <= '0;
    else                  counted <= counted ^ changed;

  // ROW COUNT AND LEVELS
  // Level k is reached when 4 x occupancy >= k x threshold. The occupancy steps by one
  // from 0, so it is reached exactly when the inserts equal ceil(k x threshold / 4).
  logic [31:0]       rows;
  logic [31:0]       rows_next;
  logic [12:0]       level_inserts [LEVELS];

  assign rows_next = rows + 32'(row);

  always_comb begin
    level_inserts[0] = (13'(threshold) + 13'd3) >> 2;
    level_inserts[1] = (13'(threshold) + 13'd1) >> 1;
    level_inserts[2] = (13'(threshold) + 13'(threshold) * 13'd2 + 13'd3) >> 2;
    level_inserts[3] = 13'(threshold);
  end

  // Crossings hold, like the monitor side, while the monitor clock is stopped.
  logic [LEVELS-1:0] crossing;

  always_comb
    for (int k = 0; k < LEVELS; k++)
      crossing[k] = enable && !query_start && !reached[k] && 13'(inserts) == level_inserts[k];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                     reached <= '0;
    else if (enable && query_start) reached <= '0;
    else                            reached <= reached | crossing;

  // The counters and crossing rows take no reset, because an ARM clears the counters
  // before the first row and a crossing row is read only once its level is reached.
  // The clear then maps onto the flops' synchronous reset.
  always_ff @(posedge clk)
    if (query_start) rows <= '0;
    else             rows <= rows_next;

  always_ff @(posedge clk)
    for (int k = 0; k < LEVELS; k++)
      if (crossing[k]) crossing_row[k] <= rows_next;

  // WINDOWS
  logic [POSITION_BITS-1:0] position;
  logic [HITS_BITS-1:0]     window_count;
  logic [HITS_BITS-1:0]     window_hits;
  logic                     window_toggle;
  logic                     window_end;
  logic                     clear;

  assign window_end = row && position == POSITION_BITS'(WINDOW_ROWS - 1);

  always_ff @(posedge clk)
    if (query_start) begin
      position     <= '0;
      window_count <= '0;
    end else if (row) begin
      position     <= position + 1'b1;
      window_count <= window_end ? '0 : window_count + HITS_BITS'(hit);
    end

  always_ff @(posedge clk)
    if (window_end) window_hits <= window_count + HITS_BITS'(hit);

  // The toggle is reset, because the monitor side compares it with its own copy.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)           window_toggle <= 1'b0;
    else if (query_start) window_toggle <= 1'b0;
    else if (window_end)  window_toggle <= !window_toggle;

  // A clear stays pending until a sample has carried it.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)           clear <= 1'b0;
    else if (query_start) clear <= 1'b1;
    else if (load)        clear <= 1'b0;

  // HELD SAMPLE
  // Loaded only at the edge that ends the phase cycle, so it is stable from one engine
  // cycle after a monitor edge until one engine cycle after the next. At most one
  // window ends between two samples, because a window is at least 4 rows long.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) sample <= '0;
    else if (load) begin
      sample.clear         <= clear || query_start;
      sample.window_toggle <= window_toggle && !query_start;
      sample.window_hits   <= window_hits;
      sample.occupancy     <= query_start ? 11'd0 : occupancy;
    end

endmodule
