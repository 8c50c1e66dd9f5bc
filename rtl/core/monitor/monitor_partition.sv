// Monitor side of one partition's monitors: window figures and the occupancy sample.
module monitor_partition
  import monitor_pkg::*;
(
  input  logic             clk_monitor,
  input  logic             rst_n,
  input  monitor_sample_t  sample,
  output monitor_figures_t figures
);

  logic seen_toggle;
  logic new_window;
  logic first_window;

  assign new_window   = !sample.clear && sample.window_toggle != seen_toggle;
  assign first_window = figures.windows == 16'd0;

  always_ff @(posedge clk_monitor or negedge rst_n)
    if (!rst_n) begin
      figures     <= '0;
      seen_toggle <= 1'b0;
    end else begin
      seen_toggle       <= sample.window_toggle;
      figures.occupancy <= sample.occupancy;

      if (sample.clear) begin
        figures.last_hits  <= '0;
        figures.least_hits <= '0;
        figures.most_hits  <= '0;
        figures.windows    <= '0;
      end else if (new_window) begin
        figures.last_hits <= sample.window_hits;
        if (first_window || sample.window_hits < figures.least_hits) figures.least_hits <= sample.window_hits;
        if (first_window || sample.window_hits > figures.most_hits)  figures.most_hits  <= sample.window_hits;
        if (figures.windows != 16'hFFFF) figures.windows <= figures.windows + 16'd1;
      end
    end

endmodule
