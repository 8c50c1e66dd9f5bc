// Activity counters of the core's data path for the full-length rate runs, bound into groupby_core.
module rate_probe
  import groupby_pkg::*;
(
  input logic                  clk_engine,
  input logic [3:0]            query_state,
  input logic [1:0]            ingress_valid,
  input logic                  ingress_ready,
  input logic [PARTITIONS-1:0] partition_valid,
  input logic [PARTITIONS-1:0] partition_ready,
  input logic [PARTITIONS-1:0] spill_valid,
  input logic [PARTITIONS-1:0] spill_ready,
  input logic                  sram_write_valid,
  input logic                  sram_write_ready,
  input logic                  sram_write_pair,
  input logic                  read_request_valid,
  input logic                  read_request_ready,
  input logic                  record_valid,
  input logic                  record_ready,
  input logic                  tx_xoff
);

  localparam logic [3:0] STATE_INGEST = 4'd2;
  localparam logic [3:0] STATE_DRAIN  = 4'd3;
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
  longint partition_stalled [PARTITIONS];          // row offered, in_ready low
  longint spill_rows [PARTITIONS];
  longint spill_stalled [PARTITIONS];
  longint sram_write_beats;
  longint sram_write_stalled;

  // MERGE PHASE
  // Counted from the end of ingest, through the drain, merge and end-of-query frame.
  longint merge_cycles;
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
    sram_write_beats   = 0;
    sram_write_stalled = 0;
    merge_cycles       = 0;
    first_record_cycle = -1;
    last_record_cycle  = -1;
    records            = 0;
    record_stalled     = 0;
    record_idle        = 0;
    read_request_stalled = 0;
    tx_xoff_cycles     = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      partition_rows[p]    = 0;
      partition_stalled[p] = 0;
      spill_rows[p]        = 0;
      spill_stalled[p]     = 0;
    end
  endtask

  task automatic report();
    $display("probe ingest: %0d cycles, %0d rows, dispatch starved %0d stalled %0d, sram write beats %0d stalled %0d",
             ingest_cycles, ingest_rows, dispatch_starved, dispatch_stalled, sram_write_beats, sram_write_stalled);
    for (int p = 0; p < PARTITIONS; p++)
      $display("probe partition %0d: %0d rows, in_ready low %0d, spill %0d rows, spill_ready low %0d",
               p, partition_rows[p], partition_stalled[p], spill_rows[p], spill_stalled[p]);
    $display("probe merge: %0d cycles, records %0d from cycle %0d to %0d, record_ready low %0d, no record %0d, read requests held %0d, tx xoff %0d",
             merge_cycles, records, first_record_cycle, last_record_cycle, record_stalled, record_idle,
             read_request_stalled, tx_xoff_cycles);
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
        else ingest_rows += ingress_valid[0] + ingress_valid[1];
        for (int p = 0; p < PARTITIONS; p++) begin
          if (partition_valid[p] && partition_ready[p]) partition_rows[p]++;
          if (partition_valid[p] && !partition_ready[p]) partition_stalled[p]++;
        end
      end
    end

    // spill path, in either phase
    if (query_state >= STATE_INGEST && query_state <= STATE_FINISH) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (spill_valid[p] && spill_ready[p]) spill_rows[p]++;
        if (spill_valid[p] && !spill_ready[p]) spill_stalled[p]++;
      end
      if (sram_write_valid && sram_write_ready) sram_write_beats++;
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

    if (last_state >= STATE_INGEST && last_state <= STATE_FINISH
        && !(query_state >= STATE_INGEST && query_state <= STATE_FINISH))
      report();
    last_state = query_state;
  end

endmodule

bind groupby_core rate_probe u_rate_probe (
  .clk_engine, .query_state, .ingress_valid, .ingress_ready, .partition_valid, .partition_ready,
  .spill_valid, .spill_ready, .sram_write_valid, .sram_write_ready, .sram_write_pair,
  .read_request_valid, .read_request_ready, .record_valid, .record_ready, .tx_xoff);
