// Activity counters of the core's data path for the full-length rate runs, bound into groupby_core.
module rate_probe
  import groupby_pkg::*;
(
  input logic                  clk_engine,
  input logic [3:0]            query_state,
  input logic [1:0]            ingress_valid,
  input ingress_entry_t        ingress_entry [2],
  input logic                  ingress_ready,
  input logic [PARTITIONS-1:0] partition_valid,
  input partition_entry_t      partition_entry [PARTITIONS],
  input logic [PARTITIONS-1:0] partition_ready,
  input logic [PARTITIONS-1:0] spill_valid,
  input logic [PARTITIONS-1:0] spill_ready,
  input logic [PARTITIONS-1:0] spill_marker,
  input logic                  sram_write_valid,
  input logic                  sram_write_ready,
  input logic                  read_request_valid,
  input logic                  read_request_ready,
  input logic                  tree_valid,
  input logic                  tree_pop,
  input logic                  table_pop,
  input logic                  record_valid,
  input logic                  record_ready,
  input logic                  tx_xoff
);

  localparam logic [3:0] STATE_INGEST = 4'd2;
  localparam logic [3:0] STATE_DRAIN  = 4'd3;
  localparam logic [3:0] STATE_MERGE  = 4'd4;
  localparam logic [3:0] STATE_FINISH = 4'd5;

  // INGEST PHASE
  // Counted from the first row that reaches dispatch to the cycle the end marker has
  // passed every partition.
  bit     first_row_seen;
  longint ingest_cycles;
  longint ingest_rows;
  longint dispatch_starved;                        // no row offered to dispatch
  longint dispatch_stalled;                        // rows offered, dispatch not ready
  longint partition_rows [PARTITIONS];
  longint partition_held [PARTITIONS];             // in_ready low, row FIFO full
  longint spill_rows [PARTITIONS];
  longint spill_held [PARTITIONS];                 // spill_ready low
  longint sram_write_transfers;                   // up to two rows each
  longint sram_write_stalled;

  // MERGE PHASE
  // Counted from the end of ingest, through the drain, merge and end-of-query frame.
  longint merge_cycles;
  longint tree_cycles;                             // merge state only
  longint tree_rows;                               // rows into the combiner, tree and table
  longint tree_empty;
  longint first_record_cycle;
  longint last_record_cycle;
  longint records;
  longint record_stalled;                          // record offered, egress not ready
  longint record_idle;                             // no record offered
  longint read_request_stalled;
  longint tx_xoff_cycles;

  logic [3:0] last_state = 4'd0;

  task automatic clear();
    first_row_seen     = 0;
    ingest_cycles      = 0;
    ingest_rows        = 0;
    dispatch_starved   = 0;
    dispatch_stalled   = 0;
    sram_write_transfers   = 0;
    sram_write_stalled = 0;
    merge_cycles       = 0;
    tree_cycles        = 0;
    tree_rows          = 0;
    tree_empty         = 0;
    first_record_cycle = -1;
    last_record_cycle  = -1;
    records            = 0;
    record_stalled     = 0;
    record_idle        = 0;
    read_request_stalled = 0;
    tx_xoff_cycles     = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      partition_rows[p]    = 0;
      partition_held[p]    = 0;
      spill_rows[p]        = 0;
      spill_held[p]        = 0;
    end
  endtask

  task automatic report();
    $display("probe ingest: %0d cycles, %0d rows, dispatch starved %0d stalled %0d, sram write transfers %0d stalled %0d",
             ingest_cycles, ingest_rows, dispatch_starved, dispatch_stalled, sram_write_transfers, sram_write_stalled);
    for (int p = 0; p < PARTITIONS; p++)
      $display("probe partition %0d: %0d rows, in_ready low %0d, spill %0d rows, spill_ready low %0d",
               p, partition_rows[p], partition_held[p], spill_rows[p], spill_held[p]);
    $display("probe merge: %0d cycles, records %0d from cycle %0d to %0d, record_ready low %0d, no record %0d, read requests held %0d, tx xoff %0d",
             merge_cycles, records, first_record_cycle, last_record_cycle, record_stalled, record_idle,
             read_request_stalled, tx_xoff_cycles);
    $display("probe tree: %0d cycles in the merge state, %0d rows taken by the combiner, no tree row %0d",
             tree_cycles, tree_rows, tree_empty);
  endtask

  initial clear();

  always @(posedge clk_engine) begin
    if (query_state == STATE_INGEST && last_state != STATE_INGEST) clear();

    // ingest
    if (query_state == STATE_INGEST) begin
      if (|ingress_valid) first_row_seen = 1;
      if (first_row_seen) begin
        ingest_cycles++;
        if (ingress_valid == 2'b00) dispatch_starved++;
        else if (!ingress_ready) dispatch_stalled++;
        else
          for (int i = 0; i < 2; i++) if (ingress_valid[i] && !ingress_entry[i].marker) ingest_rows++;

        // Dispatch offers a row only to a partition that is ready, so in_ready low is
        // counted whether or not a row waits for it.
        for (int p = 0; p < PARTITIONS; p++) begin
          if (partition_valid[p] && partition_ready[p] && !partition_entry[p].marker) partition_rows[p]++;
          if (!partition_ready[p]) partition_held[p]++;
          if (!spill_ready[p]) spill_held[p]++;
        end
      end
    end

    // spill path, in either phase
    if (query_state >= STATE_INGEST && query_state <= STATE_FINISH) begin
      for (int p = 0; p < PARTITIONS; p++)
        if (spill_valid[p] && spill_ready[p] && !spill_marker[p]) spill_rows[p]++;
      if (sram_write_valid && sram_write_ready) sram_write_transfers++;
      if (sram_write_valid && !sram_write_ready) sram_write_stalled++;
    end

    // drain, merge and egress
    if (query_state >= STATE_DRAIN && query_state <= STATE_FINISH) begin
      merge_cycles++;
      if (record_valid && record_ready) begin
        records++;
        if (first_record_cycle < 0) first_record_cycle = merge_cycles;
        last_record_cycle = merge_cycles;
      end
      if (record_valid && !record_ready) record_stalled++;
      if (!record_valid) record_idle++;
      if (read_request_valid && !read_request_ready) read_request_stalled++;
      if (tx_xoff) tx_xoff_cycles++;
    end
    if (query_state == STATE_MERGE) begin
      tree_cycles++;
      tree_rows += tree_pop + table_pop;
      if (!tree_valid) tree_empty++;
    end

    if (last_state >= STATE_INGEST && last_state <= STATE_FINISH
        && !(query_state >= STATE_INGEST && query_state <= STATE_FINISH))
      report();
    last_state = query_state;
  end

endmodule

bind groupby_core rate_probe u_rate_probe (
  .clk_engine, .query_state, .ingress_valid, .ingress_entry, .ingress_ready, .partition_valid,
  .partition_entry, .partition_ready, .spill_valid, .spill_ready, .spill_marker, .sram_write_valid,
  .sram_write_ready, .read_request_valid, .read_request_ready,
  .tree_valid(u_merge_unit.tree_valid), .tree_pop(u_merge_unit.tree_pop), .table_pop(u_merge_unit.table_pop),
  .record_valid, .record_ready, .tx_xoff);
