// Engine side of one partition's monitors: row, window and level counting.
module monitor_sampler
  import monitor_pkg::*;
#(
  parameter int WINDOW_ROWS = 1024     // power of 2, 4 to 1,024
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            query_start,
  input  logic            load,          // monitor phase strobe
  input  logic [10:0]     threshold,

  // PARTITION STATISTICS
  input  logic            hits_low,      // bit 0 of the counter
  input  logic [10:0]     inserts,       // never above the threshold
  input  logic            refused_threshold_low,
  input  logic            refused_set_full_low,
  input  logic [10:0]     occupancy,

  output monitor_sample_t sample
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

  // LIVE STATE
  logic [31:0]                       rows;
  logic [POSITION_BITS-1:0]          position;
  logic [HITS_BITS-1:0]              window_count;
  logic [LEVELS-1:0]                 reached;
  monitor_sample_t                   pending;

  // next state
  logic [31:0]                       rows_next;
  logic [POSITION_BITS-1:0]          position_next;
  logic [HITS_BITS-1:0]              window_count_next;
  logic [LEVELS-1:0]                 reached_next;
  monitor_sample_t                   pending_next;
  logic [12:0]                       occupancy_fourfold;
  logic [LEVELS-1:0]                 level_met;

  assign occupancy_fourfold = {inserts, 2'b00};

  always_comb begin
    for (int k = 0; k < LEVELS; k++)
      level_met[k] = occupancy_fourfold >= 13'(threshold) * 13'(k + 1);

    rows_next         = rows + 32'(row);
    position_next     = position + POSITION_BITS'(row);
    window_count_next = window_count + HITS_BITS'(hit);
    reached_next      = reached | level_met;

    pending_next           = pending;
    pending_next.rows      = rows_next;
    pending_next.occupancy = occupancy;

    // window end
    if (row && position == POSITION_BITS'(WINDOW_ROWS - 1)) begin
      pending_next.window_hits   = window_count_next;
      pending_next.window_toggle = !pending.window_toggle;
      window_count_next          = '0;
    end

    // level crossings
    for (int k = 0; k < LEVELS; k++) begin
      if (level_met[k] && !reached[k]) begin
        pending_next.crossed[k]    = 1'b1;
        pending_next.rows_after[k] = '0;
      end else if (pending.crossed[k] && row)
        pending_next.rows_after[k] = pending.rows_after[k] + 1'b1;
    end

    if (query_start) begin
      rows_next         = '0;
      position_next     = '0;
      window_count_next = '0;
      reached_next      = '0;
      pending_next      = '0;
      pending_next.clear = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      counted      <= '0;
      rows         <= '0;
      position     <= '0;
      window_count <= '0;
      reached      <= '0;
      pending      <= '0;
    end else begin
      counted      <= query_start ? 4'd0 : counted ^ changed;
      rows         <= rows_next;
      position     <= position_next;
      window_count <= window_count_next;
      reached      <= reached_next;
      pending      <= pending_next;
      // Events of one monitor cycle leave with its sample and start afresh.
      if (load) begin
        pending.clear      <= 1'b0;
        pending.crossed    <= '0;
        pending.rows_after <= '0;
      end
    end

  // HELD SAMPLE
  // Loaded only at the edge that ends the phase cycle, so it is stable from one engine
  // cycle after a monitor edge until one engine cycle after the next.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)    sample <= '0;
    else if (load) sample <= pending_next;

endmodule
