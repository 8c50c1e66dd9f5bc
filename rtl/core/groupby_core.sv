// Group-by engine core, the tape-out boundary.
module groupby_core
  import groupby_pkg::*;
#(
  parameter bit TRACE_CAPTURE = 1'b1     // 0 leaves trace capture out, its block unmapped
) (
  input  logic             clk_engine,
  input  logic             clk_rx_word,
  input  logic             clk_tx_word,
  input  logic             clk_sram,
  input  logic             clk_usb,

  input  logic             board_reset_n,
  input  logic             engine_pll_locked,
  input  logic             rx_pll_locked,
  input  logic             tx_pll_locked,

  // INGRESS LINK
  input  logic [7:0][3:0]  rx_lane_word,
  output logic             rx_return_bit,
  output logic [7:0][6:0]  rx_lane_delay,        // clk_rx_word, delay code per lane

  // EGRESS LINK
  output logic [3:0][3:0]  tx_lane_word,
  input  logic [3:0]       tx_return_samples,

  // SRAM PADS
  output logic [20:0]      sram_address,
  output logic [35:0]      sram_data_out,
  output logic             sram_data_enable,
  output logic             sram_write_n,
  output logic             sram_advance_n,
  output logic             sram_enable_n,
  input  logic [35:0]      sram_data_in,

  // REGISTER BUS
  input  logic             request_valid,
  output logic             request_ready,
  input  logic             request_write,
  input  logic [15:0]      request_address,
  input  logic [31:0]      request_data,
  output logic             response_valid,
  output logic [31:0]      response_data,
  output logic             response_error,
  output logic             usb_domain_reset_n,   // for the host-side logic outside the core

  // STATUS
  output logic             engine_ready,
  output logic             query_active,
  output logic             trigger_out
);

  // RESETS
  logic rst_engine_n;
  logic rst_engine_board_n;
  logic rst_rx_n;
  logic rst_rx_board_n;
  logic rst_tx_n;
  logic rst_tx_board_n;
  logic rst_sram_n;
  logic rst_usb_n;
  logic [3:0] host_reset;
  logic rx_clock_lost;
  logic usb_clock_lost;

  reset_control u_reset_control (
    .clk_engine, .clk_rx_word, .clk_tx_word, .clk_sram, .clk_usb,
    .board_reset_n, .engine_pll_locked, .rx_pll_locked, .tx_pll_locked,
    .rx_clock_lost, .host_reset,
    .rst_engine_n, .rst_engine_board_n, .rst_rx_n, .rst_rx_board_n, .rst_tx_n, .rst_tx_board_n,
    .rst_sram_n, .rst_usb_n, .usb_clock_lost);

  assign usb_domain_reset_n = rst_usb_n;

  // RESET BRANCHES
  // Every unit takes its domain reset through a register of its own, so the release
  // is timed register to register and each unit's reset net stays near the unit.
  // Every consumer is one register deep, so a domain leaves reset in one cycle.
  logic rst_control_n;
  logic rst_ingress_engine_n;
  logic rst_ingress_rx_n;
  logic rst_hash_n;
  logic [PARTITIONS-1:0] rst_partition_n;
  logic rst_run_generator_n;
  logic rst_sram_engine_n;
  logic rst_sram_pad_n;
  logic rst_merge_n;
  logic rst_egress_engine_n;
  logic rst_egress_tx_n;

  reset_branch u_control_reset        (.clk(clk_engine),  .rst_n(rst_engine_n), .branch_rst_n(rst_control_n));
  reset_branch u_ingress_engine_reset (.clk(clk_engine),  .rst_n(rst_engine_n), .branch_rst_n(rst_ingress_engine_n));
  reset_branch u_hash_reset           (.clk(clk_engine),  .rst_n(rst_engine_n), .branch_rst_n(rst_hash_n));
  reset_branch u_run_generator_reset  (.clk(clk_engine),  .rst_n(rst_engine_n), .branch_rst_n(rst_run_generator_n));
  reset_branch u_sram_engine_reset    (.clk(clk_engine),  .rst_n(rst_engine_n), .branch_rst_n(rst_sram_engine_n));
  reset_branch u_merge_reset          (.clk(clk_engine),  .rst_n(rst_engine_n), .branch_rst_n(rst_merge_n));
  reset_branch u_egress_engine_reset  (.clk(clk_engine),  .rst_n(rst_engine_n), .branch_rst_n(rst_egress_engine_n));
  reset_branch u_ingress_rx_reset     (.clk(clk_rx_word), .rst_n(rst_rx_n),     .branch_rst_n(rst_ingress_rx_n));
  reset_branch u_egress_tx_reset      (.clk(clk_tx_word), .rst_n(rst_tx_n),     .branch_rst_n(rst_egress_tx_n));
  reset_branch u_sram_pad_reset       (.clk(clk_sram),    .rst_n(rst_sram_n),   .branch_rst_n(rst_sram_pad_n));

  // The status copies feed only the reset-level synchronizers, so each is placed
  // near them and not at the middle of its unit's reset net.
  logic rst_rx_status_n;
  logic rst_tx_status_n;
  logic rst_sram_status_n;

  reset_branch u_rx_status_reset      (.clk(clk_rx_word), .rst_n(rst_rx_n),     .branch_rst_n(rst_rx_status_n));
  reset_branch u_tx_status_reset      (.clk(clk_tx_word), .rst_n(rst_tx_n),     .branch_rst_n(rst_tx_status_n));
  reset_branch u_sram_status_reset    (.clk(clk_sram),    .rst_n(rst_sram_n),   .branch_rst_n(rst_sram_status_n));

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition_reset
    reset_branch u_reset (.clk(clk_engine), .rst_n(rst_engine_n), .branch_rst_n(rst_partition_n[p]));
  end

  // Domain resets seen by the engine abort a running query.
  logic [2:0] other_in_reset;

  cdc_sync #(.WIDTH(3)) u_domain_reset_sync (
    .clk(clk_engine), .rst_n(rst_control_n),
    .data_in({!rst_sram_status_n, !rst_tx_status_n, !rst_rx_status_n}),
    .data_out(other_in_reset));

  // REGISTER BUS
  logic        engine_access;
  logic        engine_write;
  logic [15:0] engine_address;
  logic [31:0] engine_data;
  logic [31:0] engine_read_data;
  logic        engine_error;
  logic [19:0] cause_record;
  logic [19:0] cause_acknowledge;

  register_bridge u_register_bridge (
    .clk_usb, .rst_usb_n,
    .request_valid, .request_ready, .request_write, .request_address, .request_data,
    .response_valid, .response_data, .response_error,
    .host_reset, .rst_engine_n(rst_control_n), .rst_rx_n(rst_rx_status_n), .rst_tx_n(rst_tx_status_n),
    .rst_sram_n(rst_sram_status_n),
    .clk_engine, .usb_clock_lost, .engine_access, .engine_write, .engine_address, .engine_data,
    .engine_read_data, .engine_error, .cause_record, .cause_acknowledge,
    .query_active);

  // QUERY CONTROL
  logic        query_start;
  logic [7:0]  query_id;
  logic [10:0] threshold [PARTITIONS];
  logic        ingress_arm;
  logic        ingress_disarm;
  logic        hold_xoff;
  logic        flush;
  logic        sweep;
  logic [PARTITIONS-1:0] sweep_busy;
  logic        marker_passed;
  logic        spill_done;
  logic        table_held;
  logic        sram_write_idle;
  logic        sram_flush_busy;
  logic        merge_start;
  logic        merge_done;
  logic        records_end;
  logic        eoq_valid;
  logic        eoq_ready;
  eoq_status_t eoq_status;
  logic        egress_all_acknowledged;
  logic        egress_link_up;
  logic        egress_sent_waiting;
  logic        egress_query_sent_waiting;
  logic        egress_acknowledge_advanced;
  logic        egress_flush;
  logic        rx_link_up;
  logic        rx_link_lost;
  logic        rx_protocol_error;
  logic        spill_full;
  logic        merge_error;
  logic        merge_error_table;
  logic [PARTITIONS-1:0] table_uncorrectable;
  logic        row_limit;
  logic        tx_protocol_error;
  logic        tx_link_lost;
  logic [31:0] rows_committed;
  logic [31:0] rows_spilled;
  logic [15:0] runs;
  logic [31:0] records_sent;
  having_t     having;
  logic [31:0] groups_filtered;
  logic [31:0] partition_statistics [PARTITIONS][8];
  logic [31:0] link_counters [8];
  logic [31:0] control_read_data;
  logic        control_error;
  logic        monitor_selected;
  logic [31:0] monitor_read_data;
  logic        monitor_error;
  logic [3:0]  query_state;
  logic        trace_selected;
  logic [31:0] trace_read_data;
  logic        trace_error;
  logic        training_selected;
  logic [31:0] training_read_data;
  logic        training_error;

  // Register read: monitor, delay training, trace capture, then query control.
  always_comb
    if (monitor_selected) begin
      engine_read_data = monitor_read_data;
      engine_error     = monitor_error;
    end else if (training_selected) begin
      engine_read_data = training_read_data;
      engine_error     = training_error;
    end else if (trace_selected) begin
      engine_read_data = trace_read_data;
      engine_error     = trace_error;
    end else begin
      engine_read_data = control_read_data;
      engine_error     = control_error;
    end

  query_control u_query_control (
    .clk(clk_engine), .rst_n(rst_control_n), .rst_board_n(rst_engine_board_n),
    .access(engine_access), .access_write(engine_write), .access_address(engine_address),
    .access_data(engine_data), .access_read_data(control_read_data), .access_error(control_error),
    .query_start, .query_id, .threshold, .having, .ingress_arm, .ingress_disarm, .hold_xoff, .flush,
    .sweep, .sweep_busy(|sweep_busy), .marker_passed, .spill_done, .table_held,
    .sram_write_idle, .sram_flush_busy, .merge_start, .merge_done, .records_end,
    .eoq_valid, .eoq_ready, .eoq_status, .egress_all_acknowledged, .egress_link_up,
    .egress_sent_waiting, .egress_query_sent_waiting, .egress_acknowledge_advanced,
    .egress_flush, .rx_link_up,
    .rx_link_lost, .rx_clock_lost, .rx_protocol_error, .spill_full,
    .sram_uncorrectable(merge_error && !merge_error_table),
    .table_uncorrectable(|table_uncorrectable || (merge_error && merge_error_table)), .row_limit,
    .tx_protocol_error, .tx_link_lost, .domain_reset(other_in_reset),
    .engine_ready, .query_active, .query_state, .cause_record, .cause_acknowledge,
    .rows_committed, .rows_spilled, .runs, .records_sent, .groups_filtered, .partition_statistics,
    .link_counters);

  // INGRESS LINK
  logic [1:0]     ingress_valid;
  ingress_entry_t ingress_entry [2];
  logic           ingress_ready;
  logic [31:0]    rx_batches;
  logic [31:0]    rx_crc_errors;
  logic [31:0]    rx_naks;
  logic [31:0]    rx_duplicates;
  logic           training_start;
  logic           training_running;
  logic           training_done;
  logic [7:0]     lanes_in_sync;
  logic [7:0][6:0] trained_code;
  logic [7:0][6:0] trained_first;
  logic [7:0][6:0] trained_last;
  logic [7:0]     trained_passed;

  // XOFF at 384 free entries covers the 1 us far-end reaction assumed in the specification.
  ingress_link #(.XOFF_FREE(384)) u_ingress_link (
    .clk_rx_word, .rst_rx_n(rst_ingress_rx_n), .rst_rx_board_n, .rx_lane_word, .rx_return_bit, .rx_lane_delay,
    .clk_engine, .rst_engine_n(rst_ingress_engine_n),
    .arm(ingress_arm), .arm_query_id(query_id), .arm_done(), .disarm(ingress_disarm),
    .hold_xoff, .flush,
    .out_valid(ingress_valid), .out_entry(ingress_entry), .out_ready(ingress_ready),
    .link_up(rx_link_up), .link_lost(rx_link_lost), .clock_lost(rx_clock_lost),
    .protocol_error(rx_protocol_error),
    .batches_committed(rx_batches), .crc_errors(rx_crc_errors), .naks_sent(rx_naks),
    .duplicates(rx_duplicates),
    .training_start, .training_running, .training_done, .lanes_in_sync,
    .trained_code, .trained_first, .trained_last, .trained_passed);

  // DELAY TRAINING REGISTERS
  logic rst_training_registers_n;

  reset_branch u_training_registers_reset (.clk(clk_engine), .rst_n(rst_engine_n), .branch_rst_n(rst_training_registers_n));

  ingress_training_registers u_training_registers (
    .clk(clk_engine), .rst_n(rst_training_registers_n), .query_active,
    .training_start, .training_running, .training_done, .lanes_in_sync,
    .trained_code, .trained_first, .trained_last, .trained_passed,
    .access(engine_access), .access_write(engine_write), .access_address(engine_address),
    .access_data(engine_data), .access_selected(training_selected),
    .access_read_data(training_read_data), .access_error(training_error));

  // HASH AND DISPATCH
  logic [PARTITIONS-1:0] partition_valid;
  partition_entry_t      partition_entry [PARTITIONS];
  logic [PARTITIONS-1:0] partition_ready;

  hash_dispatch u_hash_dispatch (
    .clk(clk_engine), .rst_n(rst_hash_n), .flush, .query_start,
    .in_valid(ingress_valid), .in_entry(ingress_entry), .in_ready(ingress_ready),
    .out_valid(partition_valid), .out_entry(partition_entry), .out_ready(partition_ready),
    .rows_dispatched(rows_committed), .marker_passed, .row_limit);

  // PARTITIONS
  logic [PARTITIONS-1:0] spill_valid;
  logic [PARTITIONS-1:0] spill_ready;
  row_t                  spill_row [PARTITIONS];
  logic [PARTITIONS-1:0] spill_marker;
  logic [PARTITIONS-1:0] drain_valid;
  logic [PARTITIONS-1:0] drain_ready;
  table_element_t        drain_element [PARTITIONS];
  logic [PARTITIONS-1:0] drain_done;
  logic [PARTITIONS-1:0] lookup_valid;
  logic [SLOT_BITS-1:0]  lookup_slot [PARTITIONS];
  record_t               lookup_record [PARTITIONS];
  logic [PARTITIONS-1:0] lookup_error;

  logic [10:0]           occupancy [PARTITIONS];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    assign partition_statistics[p][6] = {21'd0, occupancy[p]};

    partition #(.PARTITION(p)) u_partition (
      .clk(clk_engine), .rst_n(rst_partition_n[p]), .flush, .query_start,
      .threshold(threshold[p]),
      .in_valid(partition_valid[p]), .in_entry(partition_entry[p]), .in_ready(partition_ready[p]),
      .spill_valid(spill_valid[p]), .spill_ready(spill_ready[p]), .spill_row(spill_row[p]),
      .spill_marker(spill_marker[p]),
      .drain_valid(drain_valid[p]), .drain_ready(drain_ready[p]),
      .drain_element(drain_element[p]), .drain_done(drain_done[p]),
      .lookup_valid(lookup_valid[p]), .lookup_slot(lookup_slot[p]),
      .lookup_record(lookup_record[p]), .lookup_error(lookup_error[p]),
      .sweep, .sweep_busy(sweep_busy[p]), .uncorrectable(table_uncorrectable[p]),
      .switch_row(partition_statistics[p][0]),
      .first_set_full_row(partition_statistics[p][1]),
      .hits(partition_statistics[p][2]),
      .inserts(partition_statistics[p][3]),
      .refused_threshold(partition_statistics[p][4]),
      .refused_set_full(partition_statistics[p][5]),
      .occupancy(occupancy[p]),
      .corrected_count(partition_statistics[p][7]));
  end

  // MONITORS
  logic rst_monitor_n;
  logic monitor_divided;
  logic monitor_phase;
  logic monitor_enable;
  logic clk_monitor;
  logic [PARTITIONS-1:0] monitor_hits_low;
  logic [10:0] monitor_inserts [PARTITIONS];
  logic [PARTITIONS-1:0] monitor_refused_threshold_low;
  logic [PARTITIONS-1:0] monitor_refused_set_full_low;

  reset_branch u_monitor_reset (.clk(clk_engine), .rst_n(rst_engine_n), .branch_rst_n(rst_monitor_n));

  tech_clock_divider #(.DIVIDE(4)) u_monitor_divider (
    .clk(clk_engine), .rst_n(rst_monitor_n), .divided_clk(monitor_divided), .phase(monitor_phase));

  tech_clock_gate u_monitor_gate (
    .clk(monitor_divided), .enable(monitor_enable), .test_enable(1'b0), .gated_clk(clk_monitor));

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_monitor_statistics
    assign monitor_hits_low[p]              = partition_statistics[p][2][0];
    assign monitor_inserts[p]               = partition_statistics[p][3][10:0];
    assign monitor_refused_threshold_low[p] = partition_statistics[p][4][0];
    assign monitor_refused_set_full_low[p]  = partition_statistics[p][5][0];
  end

  monitor_unit u_monitor_unit (
    .clk_engine, .rst_n(rst_monitor_n), .clk_monitor, .monitor_phase, .monitor_enable,
    .query_start, .threshold,
    .hits_low(monitor_hits_low), .inserts(monitor_inserts),
    .refused_threshold_low(monitor_refused_threshold_low),
    .refused_set_full_low(monitor_refused_set_full_low), .occupancy,
    .access(engine_access), .access_write(engine_write), .access_address(engine_address),
    .access_data(engine_data), .access_selected(monitor_selected),
    .access_read_data(monitor_read_data), .access_error(monitor_error));

  // RUN GENERATOR
  logic                      sram_write_valid;
  logic                      sram_write_ready;
  logic [SRAM_ROW_BITS-1:0]  sram_write_address;
  logic                      sram_write_pair;
  row_t                      sram_write_rows [2];
  logic [8:0]                run_count;
  logic [12:0]               last_run_rows;
  logic                      table_valid;
  logic                      table_ready;
  table_element_t            table_element;
  logic                      table_last;
  logic [12:0]               table_count;

  run_generator u_run_generator (
    .clk(clk_engine), .rst_n(rst_run_generator_n), .flush,
    .spill_valid, .spill_ready, .spill_row, .spill_marker,
    .write_valid(sram_write_valid), .write_ready(sram_write_ready),
    .write_address(sram_write_address), .write_pair(sram_write_pair), .write_rows(sram_write_rows),
    .spill_full, .spill_done, .run_count, .last_run_rows, .rows_spilled,
    .drain_valid, .drain_ready, .drain_element, .drain_done,
    .table_valid, .table_ready, .table_element, .table_last, .table_count, .table_held);

  assign runs = {7'd0, run_count};

  // SRAM CONTROLLER
  logic                      read_request_valid;
  logic                      read_request_ready;
  logic [SRAM_ROW_BITS-1:0]  read_request_address;
  logic [3:0]                read_request_count;
  logic [7:0]                read_request_tag;
  logic [1:0]                read_valid;
  row_t                      read_rows [2];
  logic [7:0]                read_tag;
  logic                      read_uncorrectable;
  logic [31:0]               sram_corrected;

  sram_controller u_sram_controller (
    .clk_engine, .rst_engine_n(rst_sram_engine_n), .clk_sram, .rst_sram_n(rst_sram_pad_n),
    .write_valid(sram_write_valid), .write_ready(sram_write_ready),
    .write_address(sram_write_address), .write_pair(sram_write_pair), .write_rows(sram_write_rows),
    .write_idle(sram_write_idle),
    .read_request_valid, .read_request_ready, .read_request_address, .read_request_count,
    .read_request_tag, .read_valid, .read_rows, .read_tag, .read_uncorrectable,
    .corrected_count(sram_corrected), .flush, .flush_busy(sram_flush_busy),
    .sram_address, .sram_data_out, .sram_data_enable, .sram_write_n, .sram_advance_n,
    .sram_enable_n, .sram_data_in);

  // MERGE AND COMBINER
  logic    record_valid;
  logic    record_ready;
  record_t record;

  merge_unit u_merge_unit (
    .clk(clk_engine), .rst_n(rst_merge_n), .flush,
    .start(merge_start), .run_count, .last_run_rows,
    .read_request_valid, .read_request_ready, .read_request_address, .read_request_count,
    .read_request_tag, .read_valid, .read_rows, .read_tag, .read_uncorrectable,
    .table_valid, .table_ready, .table_element, .table_last, .table_count,
    .lookup_valid, .lookup_slot, .lookup_record, .lookup_error,
    .record_valid, .record_ready, .record, .busy(), .done(merge_done), .error(merge_error),
    .error_table(merge_error_table), .having, .groups_filtered);

  // EGRESS LINK
  logic [31:0] tx_batches;
  logic [31:0] tx_replays;
  logic        tx_xoff;

  egress_link u_egress_link (
    .clk_engine, .rst_engine_n(rst_egress_engine_n), .flush(egress_flush), .query_start,
    .record_valid, .record_ready, .record, .records_end,
    .eoq_valid, .eoq_ready, .eoq_status, .query_id,
    .all_acknowledged(egress_all_acknowledged), .link_up(egress_link_up),
    .link_lost(tx_link_lost), .protocol_error(tx_protocol_error), .xoff(tx_xoff),
    .sent_waiting(egress_sent_waiting), .query_sent_waiting(egress_query_sent_waiting),
    .acknowledge_advanced(egress_acknowledge_advanced),
    .records_sent, .batches_sent(tx_batches), .replays(tx_replays),
    .clk_tx_word, .rst_tx_n(rst_egress_tx_n), .rst_tx_board_n, .tx_lane_word, .tx_return_samples);

  // LINK COUNTERS
  assign link_counters[0] = rx_batches;
  assign link_counters[1] = rx_crc_errors;
  assign link_counters[2] = rx_naks;
  assign link_counters[3] = rx_duplicates;
  assign link_counters[4] = tx_batches;
  assign link_counters[5] = tx_replays;
  assign link_counters[6] = sram_corrected;
  assign link_counters[7] = {27'd0, tx_xoff, hold_xoff, egress_link_up, !rx_clock_lost, rx_link_up};

  // TRACE CAPTURE
  // Probe groups as laid out in the specification, section "Trace capture".
  logic                  rst_trace_n;
  logic [PARTITIONS-1:0] partition_switched;
  logic [PARTITIONS-1:0] partition_set_full;
  logic [7:0][143:0]     trace_probe;

  reset_branch u_trace_reset (.clk(clk_engine), .rst_n(rst_engine_n), .branch_rst_n(rst_trace_n));

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_trace_partition
    assign partition_switched[p] = partition_statistics[p][0] != 32'hFFFF_FFFF;
    assign partition_set_full[p] = partition_statistics[p][1] != 32'hFFFF_FFFF;

    assign trace_probe[1 + p] = {
      8'd0, partition_set_full[p], partition_switched[p], sweep_busy[p], table_uncorrectable[p],
      lookup_error[p], lookup_valid[p], occupancy[p], drain_done[p], drain_ready[p], drain_valid[p],
      spill_marker[p], spill_ready[p], spill_valid[p], spill_row[p].key, partition_ready[p],
      partition_valid[p], partition_entry[p].marker, partition_entry[p].right_set,
      partition_entry[p].left_set, partition_entry[p].index, partition_entry[p].row.key};
  end

  assign trace_probe[0] = {
    flush, query_start, marker_passed, partition_ready, partition_valid, ingress_ready,
    ingress_valid, ingress_entry[1], ingress_entry[0]};

  assign trace_probe[5] = {
    sram_flush_busy, sram_write_idle, spill_done, spill_full, read_rows[0].key, read_uncorrectable,
    read_tag, read_valid, read_request_tag, read_request_count, read_request_address,
    read_request_ready, read_request_valid, sram_write_rows[0].key, sram_write_address,
    sram_write_pair, sram_write_ready, sram_write_valid, spill_ready, spill_valid};

  assign trace_probe[6] = {
    3'd0, read_uncorrectable, read_valid, read_request_ready, read_request_valid, records_end,
    merge_error_table, merge_error, merge_done, merge_start, lookup_valid, table_count,
    table_last, table_ready, table_valid, table_element, record_ready, record_valid,
    record.count, record.key};

  assign trace_probe[7] = {
    10'd0, engine_address, engine_write, engine_access, rows_committed, cause_record,
    partition_set_full, partition_switched, other_in_reset, row_limit, table_uncorrectable,
    merge_error_table, merge_error, spill_full, eoq_status.status, records_end,
    egress_all_acknowledged, eoq_ready, eoq_valid, tx_xoff, tx_protocol_error, tx_link_lost,
    egress_link_up, rx_protocol_error, rx_clock_lost, rx_link_lost, rx_link_up, query_active,
    engine_ready, sweep_busy, sweep, egress_flush, flush, hold_xoff, ingress_disarm,
    ingress_arm, query_start, query_id, query_state};

  // State 6 of the query control is abort.
  if (TRACE_CAPTURE) begin : g_trace
    trace_capture u_trace_capture (
      .clk(clk_engine), .rst_n(rst_trace_n),
      .probe(trace_probe), .aborting(query_state == 4'd6),
      .switched(partition_switched), .set_full(partition_set_full), .trigger_out,
      .access(engine_access), .access_write(engine_write), .access_address(engine_address),
      .access_data(engine_data), .access_selected(trace_selected),
      .access_read_data(trace_read_data), .access_error(trace_error));
  end else begin : g_no_trace
    assign trace_selected  = 1'b0;
    assign trace_read_data = '0;
    assign trace_error     = 1'b0;
    assign trigger_out     = 1'b0;
  end

endmodule
