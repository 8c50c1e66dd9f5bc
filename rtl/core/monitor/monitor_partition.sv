// Monitor side of one partition's monitors: window figures and crossing rows.
module monitor_partition
  import monitor_pkg::*;
(
  input  logic             clk_monitor,
  input  logic             rst_n,
  input  monitor_sample_t  sample,
  output monitor_figures_t figures
);

  logic             seen_toggle;
  monitor_figures_t start;
  logic             new_window;

  // A clear is applied before the events of its own sample.
  assign start      = sample.clear ? FIGURES_CLEARED : figures;
  assign new_window = !sample.clear && sample.window_toggle != seen_toggle;

  always_ff @(posedge clk_monitor or negedge rst_n)
    if (!rst_n) begin
      figures     <= FIGURES_CLEARED;
      seen_toggle <= 1'b0;
    end else begin
      figures           <= start;
      figures.occupancy <= sample.occupancy;
      seen_toggle       <= sample.window_toggle;

      if (new_window) begin
        figures.last_hits  <= sample.window_hits;
        figures.least_hits <= (start.windows == 0 || sample.window_hits < start.least_hits) ? sample.window_hits : start.least_hits;
        figures.most_hits  <= (start.windows == 0 || sample.window_hits > start.most_hits) ? sample.window_hits : start.most_hits;
        figures.windows    <= (start.windows == 16'hFFFF) ? start.windows : start.windows + 16'd1;
      end

      for (int k = 0; k < LEVELS; k++)
        if (sample.crossed[k]) figures.crossing_row[k] <= sample.rows - 32'(sample.rows_after[k]);
    end

endmodule
