// Testbench of the monitors: figures against a row-level reference, hold rule, gate, saturation.
`timescale 1ns/1ps
module tb_monitor_unit #(
  parameter int WINDOW_ROWS = 1024,
  parameter int QUERIES     = 6,
  parameter int ROWS        = 5000,      // rows of each partition per query
  parameter int SEED        = 1
);
  import groupby_pkg::PARTITIONS;

  localparam logic [15:0] MONITOR_CONTROL = groupby_registers_pkg::MONITOR_CONTROL_ADDRESS;
  localparam logic [15:0] MONITOR_BASE    = groupby_registers_pkg::WINDOW_HITS_ADDRESS;
  localparam real         PERIOD          = 20.0;

  // CLOCK AND DUT
  logic clk_engine = 1'b0;
  logic rst_n = 1'b1;
  logic monitor_divided;
  logic monitor_phase;
  logic monitor_enable;
  logic clk_monitor;

  always #(PERIOD / 2) clk_engine = ~clk_engine;

  logic        query_start = 1'b0;
  logic [10:0] threshold [PARTITIONS];
  logic [31:0] hits [PARTITIONS];
  logic [31:0] inserts [PARTITIONS];
  logic [31:0] refused_threshold [PARTITIONS];
  logic [31:0] refused_set_full [PARTITIONS];
  logic [10:0] occupancy [PARTITIONS];
  logic [PARTITIONS-1:0] hits_low, refused_threshold_low, refused_set_full_low;
  logic [10:0] inserts_low [PARTITIONS];
  wire         access_clock = clk_engine;

  `include "register_access.svh"

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_bits
    assign hits_low[p]              = hits[p][0];
    assign inserts_low[p]           = inserts[p][10:0];
    assign refused_threshold_low[p] = refused_threshold[p][0];
    assign refused_set_full_low[p]  = refused_set_full[p][0];
  end

  tech_clock_divider #(.DIVIDE(4)) u_divider (
    .clk(clk_engine), .rst_n, .divided_clk(monitor_divided), .phase(monitor_phase));

  tech_clock_gate u_gate (
    .clk(monitor_divided), .enable(monitor_enable), .test_enable(1'b0), .gated_clk(clk_monitor));

  logic dut_phase;

  monitor_unit #(.WINDOW_ROWS(WINDOW_ROWS)) u_dut (
    .clk_engine, .rst_n, .clk_monitor, .monitor_phase(dut_phase), .monitor_enable,
    .query_start, .threshold,
    .hits_low, .inserts(inserts_low), .refused_threshold_low, .refused_set_full_low, .occupancy,
    .access, .access_write, .access_address, .access_data,
    .access_selected, .access_read_data, .access_error);

  // PLANTED FAULTS
  // late_phase gives the unit a strobe three engine cycles late, so its loads land on
  // the monitor edge, which the hold assertion must catch; figure changes an expected
  // figure, which the compare must catch.
  string plant = "";

  initial begin
    void'($value$plusargs("plant=%s", plant));
    if (plant == "late_phase" || plant == "figure")
      $display("planted fault: %s", plant);
    else if (plant != "") begin
      $display("FAIL unknown plant %s", plant);
      $finish;
    end
  end

  logic [2:0] phase_delay;
  always_ff @(posedge clk_engine) phase_delay <= {phase_delay[1:0], monitor_phase};
  assign dut_phase = (plant == "late_phase") ? phase_delay[2] : monitor_phase;

  // HOLD RULE
  // Every engine-domain input of the monitor domain, the gate enable included, must be
  // stable from one engine cycle before each monitor edge to one engine cycle after it,
  // and the snapshot must not take a figure that changed less than an engine cycle ago.
  realtime last_monitor_edge = -1000.0;
  realtime last_input_change = -1000.0;
  realtime last_figure_change = -1000.0;
  int      monitor_edges = 0;
  int      hold_checks = 0;
  bit      hold_ok = 1'b1;

  always @(posedge monitor_divided) begin
    last_monitor_edge = $realtime;
    check($realtime - last_input_change >= PERIOD - 0.001,
          $sformatf("monitor input changed %0.3f ns before a monitor edge", $realtime - last_input_change));
    hold_checks++;
  end

  always @(posedge clk_monitor) monitor_edges++;

  // A reset is asserted asynchronously in both domains at once and is not judged, nor
  // are the initial values at time zero.
  always @(u_dut.sample[0] or u_dut.sample[1] or u_dut.sample[2] or u_dut.sample[3] or monitor_enable) begin
    last_input_change = $realtime;
    if (rst_n) begin
      check($realtime - last_monitor_edge >= PERIOD - 0.001,
            $sformatf("monitor input changed %0.3f ns after a monitor edge", $realtime - last_monitor_edge));
      hold_checks++;
    end
  end

  always @(u_dut.figures[0] or u_dut.figures[1] or u_dut.figures[2] or u_dut.figures[3])
    last_figure_change = $realtime;

  always @(u_dut.snapshot[0] or u_dut.snapshot[1] or u_dut.snapshot[2] or u_dut.snapshot[3])
    if (rst_n && $realtime > 0) begin
      check($realtime - last_figure_change >= PERIOD - 0.001,
            $sformatf("snapshot taken %0.3f ns after a figure changed", $realtime - last_figure_change));
      hold_checks++;
    end

  // The gate passes or stops whole monitor cycles: every high pulse of clk_monitor is
  // two engine cycles long.
  realtime monitor_rise = 0.0;
  always @(clk_monitor)
    if (clk_monitor) monitor_rise = $realtime;
    else if (rst_n && $realtime > 0) check($realtime - monitor_rise > 2 * PERIOD - 0.001 && $realtime - monitor_rise < 2 * PERIOD + 0.001,
                          $sformatf("clk_monitor high for %0.3f ns", $realtime - monitor_rise));

  // REFERENCE
  // The figures as the specification defines them, counted row by row.
  typedef struct {
    longint rows;
    int     window_hits;
    int     last_hits, least_hits, most_hits;
    int     windows;
    int     occupancy;
    logic [31:0] crossing [4];
  } reference_t;

  reference_t reference [PARTITIONS];

  function automatic void reference_clear(input int p);
    reference[p].rows = 0;
    reference[p].window_hits = 0;
    reference[p].last_hits = 0;
    reference[p].least_hits = 0;
    reference[p].most_hits = 0;
    reference[p].windows = 0;
    reference[p].occupancy = 0;
    for (int k = 0; k < 4; k++) reference[p].crossing[k] = 32'hFFFF_FFFF;
    reference_levels(p);
  endfunction

  function automatic void reference_levels(input int p);
    for (int k = 0; k < 4; k++)
      if (reference[p].crossing[k] == 32'hFFFF_FFFF && 4 * reference[p].occupancy >= (k + 1) * int'(threshold[p]))
        reference[p].crossing[k] = 32'(reference[p].rows);
  endfunction

  function automatic void reference_row(input int p, input int outcome);   // 0 hit, 1 insert, 2, 3 refused
    reference[p].rows++;
    if (outcome == 0) reference[p].window_hits++;
    if (outcome == 1) reference[p].occupancy++;
    reference_levels(p);
    if (reference[p].rows % WINDOW_ROWS == 0) begin
      if (reference[p].windows == 0) begin
        reference[p].least_hits = reference[p].window_hits;
        reference[p].most_hits  = reference[p].window_hits;
      end else begin
        if (reference[p].window_hits < reference[p].least_hits) reference[p].least_hits = reference[p].window_hits;
        if (reference[p].window_hits > reference[p].most_hits)  reference[p].most_hits = reference[p].window_hits;
      end
      reference[p].last_hits = reference[p].window_hits;
      if (reference[p].windows < 16'hFFFF) reference[p].windows++;
      reference[p].window_hits = 0;
    end
  endfunction

  // PARTITION STATISTICS
  // One row of a partition at most per engine cycle, as the partition counts them.
  int density = 50;           // rows per 100 cycles and partition
  int new_key_share = 20;     // percent of rows on new keys
  int set_full_share = 5;     // percent of new keys refused for a full set
  bit rows_on = 1'b0;
  int rows_left [PARTITIONS];
  realtime last_row_time = 0.0;

  always @(posedge clk_engine or negedge rst_n)
    if (!rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        hits[p] <= '0; inserts[p] <= '0; refused_threshold[p] <= '0; refused_set_full[p] <= '0; occupancy[p] <= '0;
      end
    end else if (query_start) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        hits[p] <= '0; inserts[p] <= '0; refused_threshold[p] <= '0; refused_set_full[p] <= '0; occupancy[p] <= '0;
      end
    end else if (rows_on)
      for (int p = 0; p < PARTITIONS; p++)
        if (rows_left[p] > 0 && $urandom_range(99) < density) begin
          int outcome;
          if (inserts[p] == 0 || $urandom_range(99) < new_key_share) begin
            if (inserts[p] >= threshold[p])               outcome = 2;
            else if ($urandom_range(99) < set_full_share) outcome = 3;
            else                                          outcome = 1;
          end else outcome = 0;
          case (outcome)
            0: hits[p] <= hits[p] + 1;
            1: begin inserts[p] <= inserts[p] + 1; occupancy[p] <= occupancy[p] + 1; end
            2: refused_threshold[p] <= refused_threshold[p] + 1;
            default: refused_set_full[p] <= refused_set_full[p] + 1;
          endcase
          reference_row(p, outcome);
          rows_left[p]--;
          last_row_time = $realtime;
        end

  // SNAPSHOT READS
  // Figures are read combinationally within one engine cycle, so all 32 come from one
  // snapshot.
  task automatic read_all(output logic [31:0] words [PARTITIONS][8]);
    @(negedge clk_engine);
    for (int p = 0; p < PARTITIONS; p++)
      for (int w = 0; w < 8; w++) begin
        access_address = MONITOR_BASE + 16'(32 * p + 4 * w);
        #0.1;
        check(access_selected && !access_error, $sformatf("read %h selected without error", access_address));
        words[p][w] = access_read_data;
      end
  endtask

  function automatic void expected_words(input int p, output logic [31:0] words [8]);
    words[0] = 32'(reference[p].last_hits);
    words[1] = {5'd0, 11'(reference[p].most_hits), 5'd0, 11'(reference[p].least_hits)};
    words[2] = 32'(reference[p].windows);
    words[3] = 32'(reference[p].occupancy);
    for (int k = 0; k < 4; k++) words[4 + k] = reference[p].crossing[k];
    if (plant == "figure" && p == 1) words[2] ^= 32'd1;
  endfunction

  task automatic compare(input string what);
    logic [31:0] found [PARTITIONS][8];
    logic [31:0] expected [8];
    read_all(found);
    for (int p = 0; p < PARTITIONS; p++) begin
      expected_words(p, expected);
      for (int w = 0; w < 8; w++)
        check(found[p][w] === expected[w], $sformatf("%s: partition %0d word %0d = %h, expected %h", what, p, w, found[p][w], expected[w]));
    end
  endtask

  // A query: clear, rows, then the figures exactly 11 engine cycles after the last row.
  int saturated = 0;          // partitions whose window count reached 0xFFFF

  task automatic run_query(input int query, input int rows);
    @(negedge clk_engine);
    for (int p = 0; p < PARTITIONS; p++) begin
      case ($urandom_range(7))
        0: threshold[p] = 11'd0;
        1: threshold[p] = 11'($urandom_range(1, 5));
        2: threshold[p] = 11'($urandom_range(6, 64));
        3: threshold[p] = 11'd1024;
        default: threshold[p] = 11'($urandom_range(0, 1024));
      endcase
      rows_left[p] = rows - $urandom_range(0, rows / 32);
    end
    density = (query % 3 == 0) ? 100 : $urandom_range(20, 100);
    new_key_share = $urandom_range(1, 60);
    set_full_share = $urandom_range(0, 10);
    query_start = 1'b1;
    @(negedge clk_engine);
    query_start = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) reference_clear(p);
    rows_on = 1'b1;
    while (rows_left[0] + rows_left[1] + rows_left[2] + rows_left[3] > 0) @(posedge clk_engine);
    rows_on = 1'b0;
    // the last row was counted at this edge, and the figures are read 11 cycles later
    repeat (10) @(posedge clk_engine);
    compare($sformatf("query %0d, thresholds %0d %0d %0d %0d", query, threshold[0], threshold[1], threshold[2], threshold[3]));
    for (int p = 0; p < PARTITIONS; p++) saturated += int'(reference[p].windows == 16'hFFFF);
    $display("%t query %0d: thresholds %0d %0d %0d %0d, windows %0d %0d %0d %0d", $realtime, query,
             threshold[0], threshold[1], threshold[2], threshold[3],
             reference[0].windows, reference[1].windows, reference[2].windows, reference[3].windows);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] held_words [PARTITIONS][8];
    logic [31:0] later_words [PARTITIONS][8];
    int          edges;
    void'($urandom(SEED));
    for (int p = 0; p < PARTITIONS; p++) begin
      threshold[p] = 11'd1024;
      rows_left[p] = 0;
      reference_clear(p);
    end
    // asserted after time zero, so that the asynchronous resets see an edge
    #1.0;
    rst_n = 1'b0;
    #(3.3 * PERIOD);
    rst_n = 1'b1;

    // reset values: no window, no crossing below a threshold of 1,024
    repeat (12) @(posedge clk_engine);
    compare("after reset");

    for (int q = 0; q < QUERIES; q++) run_query(q, ROWS);

    // Gate off: the clock stops, figures and reads hold, an ARM does not clear them.
    write_register(MONITOR_CONTROL, 32'h0);
    @(negedge clk_engine);
    access_address = MONITOR_CONTROL;
    #0.1;
    check(access_read_data == 32'h0, "MONITOR_CONTROL reads 0");
    repeat (8) @(posedge clk_engine);
    read_all(held_words);
    edges = monitor_edges;
    query_start = 1'b1;
    @(negedge clk_engine);
    query_start = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) rows_left[p] = 3 * WINDOW_ROWS;
    rows_on = 1'b1;
    while (rows_left[0] + rows_left[1] + rows_left[2] + rows_left[3] > 0) @(posedge clk_engine);
    rows_on = 1'b0;
    repeat (12) @(posedge clk_engine);
    read_all(later_words);
    check(monitor_edges == edges, $sformatf("%0d monitor edges while the gate is off", monitor_edges - edges));
    for (int p = 0; p < PARTITIONS; p++)
      for (int w = 0; w < 8; w++)
        check(later_words[p][w] === held_words[p][w], $sformatf("gate off: partition %0d word %0d moved from %h to %h", p, w, held_words[p][w], later_words[p][w]));

    // Gate on again: the next query is exact.
    write_register(MONITOR_CONTROL, 32'h1);
    repeat (8) @(posedge clk_engine);
    check(monitor_edges > edges, "monitor edges after the gate is on again");
    run_query(QUERIES, ROWS);

    // Engine reset in mid-query clears every figure.
    fork
      run_query(QUERIES + 1, ROWS);
      begin
        repeat (ROWS / 2) @(posedge clk_engine);
        #3.0;
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    rows_on = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      threshold[p] = 11'd1024;
      rows_left[p] = 0;
    end
    #(2.2 * PERIOD);
    rst_n = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) reference_clear(p);
    repeat (12) @(posedge clk_engine);
    compare("after an engine reset in mid-query");
    run_query(QUERIES + 2, ROWS);

    $display("%0d hold checks, %0d monitor edges", hold_checks, monitor_edges);
    check(hold_checks > 1000, "hold rule checked");
    if ($test$plusargs("expect_saturation"))
      check(saturated > 0, "a window count reached 0xFFFF");
    $display("%0d partition queries with the window count at 0xFFFF", saturated);
    finish_checks();
  end

endmodule
