// Occupancy and hit-rate monitors of the four partitions and their registers.
module monitor_unit
  import groupby_pkg::*;
  import groupby_registers_pkg::*;
  import monitor_pkg::*;
#(
  parameter int WINDOW_ROWS = 1024
) (
  input  logic        clk_engine,
  input  logic        rst_n,
  input  logic        clk_monitor,
  input  logic        monitor_phase,           // engine cycle after each monitor edge
  output logic        monitor_enable,          // to the monitor clock gate

  // QUERY
  input  logic        query_start,
  input  logic [10:0] threshold [PARTITIONS],

  // PARTITION STATISTICS
  input  logic [PARTITIONS-1:0] hits_low,
  input  logic [10:0] inserts [PARTITIONS],
  input  logic [PARTITIONS-1:0] refused_threshold_low,
  input  logic [PARTITIONS-1:0] refused_set_full_low,
  input  logic [10:0] occupancy [PARTITIONS],

  // REGISTER ACCESS
  input  logic        access,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_data,
  output logic        access_selected,
  output logic [31:0] access_read_data,
  output logic        access_error
);

  // PER PARTITION
  monitor_sample_t         sample [PARTITIONS];
  monitor_figures_t        figures [PARTITIONS];
  monitor_figures_t        snapshot [PARTITIONS];
  logic [LEVELS-1:0]       reached [PARTITIONS];
  logic [LEVELS-1:0][31:0] crossing_row [PARTITIONS];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    monitor_sampler #(.WINDOW_ROWS(WINDOW_ROWS)) u_sampler (
      .clk(clk_engine), .rst_n, .query_start, .load(monitor_phase), .enable(monitor_enable),
      .threshold(threshold[p]),
      .hits_low(hits_low[p]), .inserts(inserts[p]), .refused_threshold_low(refused_threshold_low[p]),
      .refused_set_full_low(refused_set_full_low[p]), .occupancy(occupancy[p]),
      .reached(reached[p]), .crossing_row(crossing_row[p]), .sample(sample[p]));

    monitor_partition u_partition (
      .clk_monitor, .rst_n, .sample(sample[p]), .figures(figures[p]));
  end

  // SNAPSHOT
  // Taken two engine edges after a monitor edge, half way between the edges at which
  // the figures change, so a read never sees a figure in transition.
  logic capture;

  always_ff @(posedge clk_engine or negedge rst_n)
    if (!rst_n) capture <= 1'b0;
    else        capture <= monitor_phase;

  always_ff @(posedge clk_engine or negedge rst_n)
    if (!rst_n)
      for (int p = 0; p < PARTITIONS; p++) snapshot[p] <= '0;
    else if (capture)
      for (int p = 0; p < PARTITIONS; p++) snapshot[p] <= figures[p];

  // ENABLE
  // The gate takes a copy loaded with the other monitor inputs, so it changes only while
  // the divided clock is high and the gate passes or stops whole monitor cycles.
  logic enable_written;

  always_ff @(posedge clk_engine or negedge rst_n)
    if (!rst_n) begin
      enable_written <= 1'b1;
      monitor_enable <= 1'b1;
    end else begin
      if (access && access_write && access_address == MONITOR_CONTROL_ADDRESS) enable_written <= access_data[0];
      if (monitor_phase) monitor_enable <= enable_written;
    end

  // REGISTER READ
  // Crossing rows are engine registers and are read directly. The AND-OR selection
  // maps to 55 fewer LUTs than an indexed multiplexer. A level not reached reads
  // 0xFFFF_FFFF.
  monitor_figures_t shown;
  logic [31:0]      crossing_shown;
  logic             crossing_reached;

  always_comb begin
    crossing_shown   = '0;
    crossing_reached = 1'b0;
    for (int p = 0; p < PARTITIONS; p++)
      for (int k = 0; k < LEVELS; k++)
        if (access_address[6:5] == 2'(p) && access_address[3:2] == 2'(k)) begin
          crossing_shown   = crossing_shown | crossing_row[p][k];
          crossing_reached = crossing_reached | reached[p][k];
        end
  end

  always_comb begin
    shown            = snapshot[access_address[6:5]];
    access_selected  = 1'b1;
    access_read_data = '0;
    access_error     = 1'b0;
    casez (access_address)
      MONITOR_CONTROL_ADDRESS: access_read_data = {31'd0, enable_written};
      MONITOR_STATISTICS_MATCH: begin
        access_error = access_write;
        case (access_address[4:2])
          3'd0:    access_read_data = 32'(shown.last_hits);
          3'd1:    access_read_data = {5'd0, shown.most_hits, 5'd0, shown.least_hits};
          3'd2:    access_read_data = 32'(shown.windows);
          3'd3:    access_read_data = 32'(shown.occupancy);
          default: access_read_data = crossing_shown | {32{!crossing_reached}};
        endcase
      end
      default: access_selected = 1'b0;
    endcase
  end

endmodule
