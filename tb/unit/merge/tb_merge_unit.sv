// Self-checking testbench of the merge unit against its own reference.
`timescale 1ns/1ps
module tb_merge_unit;
  import groupby_pkg::*;
  import merge_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = !clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic                     flush = 1'b0;
  logic                     start = 1'b0;
  logic [8:0]               run_count = '0;
  logic [12:0]              last_run_rows = 13'd1;
  logic                     busy;
  logic                     done;
  logic                     error;
  logic                     error_table;
  logic                     read_request_valid;
  logic                     read_request_ready;
  logic [SRAM_ROW_BITS-1:0] read_request_address;
  logic [3:0]               read_request_count;
  logic [7:0]               read_request_tag;
  logic [1:0]               read_valid = 2'b00;
  row_t                     read_rows [2] = '{default: '0};
  logic [7:0]               read_tag = '0;
  logic                     read_uncorrectable = 1'b0;
  logic                     table_valid = 1'b0;
  logic                     table_ready;
  table_element_t           table_element = '0;
  logic                     table_last = 1'b0;
  logic [12:0]              table_count = '0;
  logic [PARTITIONS-1:0]    lookup_valid;
  logic [SLOT_BITS-1:0]     lookup_slot [PARTITIONS];
  record_t                  lookup_record [PARTITIONS];
  logic [PARTITIONS-1:0]    lookup_error = '0;
  logic                     record_valid;
  logic                     record_ready;
  record_t                  record;

  having_t                  having = '0;
  logic [31:0]              groups_filtered;

  merge_unit dut (.*);

  // Engine cycles from a read request to its first row at an idle SRAM
  // controller, as its unit testbench measures them.
  localparam int SRAM_BLOCK_LATENCY = 9;

  // TEST SETTINGS
  int  failures = 0;
  int  passed = 0;
  int  failed = 0;
  int  ready_percent = 100;          // record_ready
  int  request_ready_percent = 90;
  int  table_valid_percent = 70;
  int  latency_min = 20;
  int  latency_max = 60;
  int  bad_address = -1;             // SRAM row with a double-bit error
  int  bad_partition = -1;           // lookup error
  int  bad_slot = -1;

  function automatic int chance(int percent);
    return ($urandom_range(99) < percent) ? 1 : 0;
  endfunction

  int  failures_shown = 0;             // FAIL lines printed, restarted by the two late checks

  task automatic fail(string message);
    failures++;
    if (failures_shown < 20) $display("FAIL [%0d] %s", cycle, message);
    failures_shown++;
  endtask

  // SRAM STAND-IN
  // Requests are accepted at random and answered in request order, each starting
  // latency_min to latency_max cycles after it was accepted. The rows of a request
  // come two a cycle from its first row, and an odd last row alone, at most three
  // rows in two cycles, which is the SRAM bus rate. There is no backpressure.
  row_t     sram [1 << 20];
  int       run_length [256];
  typedef struct {
    int     address;
    int     count;
    int     tag;
    longint due;
  } sram_request_t;
  sram_request_t sram_queue [$];
  int       sram_beat = 0;
  int       sram_tokens = 0;               // two a row, three a cycle, at most six
  longint   sram_last_due = 0;
  int       sram_requests = 0;

  always @(posedge clk) begin
    if (read_request_valid && read_request_ready) begin
      sram_request_t request;
      int run_index;
      run_index = int'(read_request_address) >> 12;
      if (read_request_count < 1 || read_request_count > 8)
        fail($sformatf("read count %0d", read_request_count));
      if (int'(read_request_tag) != run_index)
        fail($sformatf("tag %0d for run %0d", read_request_tag, run_index));
      if ((int'(read_request_address) & 4095) + int'(read_request_count) > run_length[run_index])
        fail($sformatf("read past run %0d end: address %0h count %0d length %0d",
                       run_index, read_request_address, read_request_count, run_length[run_index]));
      request.address = int'(read_request_address);
      request.count   = int'(read_request_count);
      request.tag     = int'(read_request_tag);
      request.due     = cycle + longint'($urandom_range(latency_max, latency_min));
      if (request.due < sram_last_due) request.due = sram_last_due;
      sram_last_due = request.due;
      sram_queue.push_back(request);
      sram_requests++;
    end
    read_request_ready <= chance(request_ready_percent) != 0;

    read_valid         <= 2'b00;
    read_uncorrectable <= 1'b0;
    sram_tokens = (sram_tokens + 3 > 6) ? 6 : sram_tokens + 3;
    if (sram_queue.size() != 0 && cycle >= sram_queue[0].due) begin
      int address;
      int rows;
      address = sram_queue[0].address + sram_beat;
      rows    = (sram_queue[0].count - sram_beat >= 2) ? 2 : 1;
      if (sram_tokens >= 2 * rows) begin
        sram_tokens -= 2 * rows;
        read_valid         <= (rows == 2) ? 2'b11 : 2'b01;
        read_rows[0]       <= sram[address];
        read_rows[1]       <= (rows == 2) ? sram[address + 1] : row_t'({$urandom, $urandom});
        read_tag           <= 8'(sram_queue[0].tag);
        read_uncorrectable <= address == bad_address || (rows == 2 && address + 1 == bad_address);
        sram_beat += rows;
        if (sram_beat == sram_queue[0].count) begin
          sram_beat = 0;
          void'(sram_queue.pop_front());
        end
      end
    end
  end

  // LOOKUP STAND-INS
  record_t slot_record [PARTITIONS][2048];
  logic [PARTITIONS-1:0] lookup_stage1 = '0;
  logic [PARTITIONS-1:0] lookup_stage2 = '0;
  logic [SLOT_BITS-1:0]  lookup_slot1 [PARTITIONS];
  logic [SLOT_BITS-1:0]  lookup_slot2 [PARTITIONS];

  always @(posedge clk) begin
    if ($countones(lookup_valid) > 1) fail("two lookups in one cycle");
    for (int p = 0; p < PARTITIONS; p++) begin
      lookup_stage1[p] <= lookup_valid[p];
      lookup_slot1[p]  <= lookup_slot[p];
      lookup_stage2[p] <= lookup_stage1[p];
      lookup_slot2[p]  <= lookup_slot1[p];
      if (lookup_stage2[p]) begin
        lookup_record[p] <= slot_record[p][lookup_slot2[p]];
        lookup_error[p]  <= p == bad_partition && int'(lookup_slot2[p]) == bad_slot;
      end
    end
  end

  // TABLE RUN SOURCE
  table_element_t table_queue [$];

  always @(posedge clk) begin
    automatic logic popped = table_valid && table_ready;
    if (popped) void'(table_queue.pop_front());
    if (popped || !table_valid) begin
      if (table_queue.size() != 0 && busy && chance(table_valid_percent) != 0) begin
        table_valid   <= 1'b1;
        table_element <= table_queue[0];
        table_last    <= table_queue.size() == 1;
      end else begin
        table_valid   <= 1'b0;
      end
    end
  end

  // RECORD SINK
  record_t expected [$];
  record_t received [$];
  int      done_count = 0;
  int      error_count = 0;
  logic    last_error_table = 1'b0;
  int      expected_filtered = 0;
  logic [31:0] filtered_at_done = '0;
  longint  query_start_cycle = 0;
  longint  done_cycle = 0;           // from the start cycle
  longint  exit_cycles [$];          // a group leaves the combiner, sent or dropped
  bit [31:0] exit_keys [$];
  longint  accept_cycles [$];        // a record is taken at the output
  int      held_cycles = 0;          // a record waits for record_ready
  logic    ready_draw = 1'b0;

  always @(posedge clk) begin
    if (record_valid && record_ready) begin
      received.push_back(record);
      accept_cycles.push_back(cycle - query_start_cycle);
    end
    if (done) begin
      done_count++;
      filtered_at_done = groups_filtered;
      done_cycle = cycle - query_start_cycle;
    end
    if (dut.combiner.group_out) begin
      exit_cycles.push_back(cycle - query_start_cycle);
      exit_keys.push_back(dut.combiner.group.key);
    end
    if (record_valid && !record_ready) held_cycles++;
    if (error) begin
      error_count++;
      last_error_table = error_table;
    end
    ready_draw <= chance(ready_percent) != 0;
  end

  // INTERNAL INVARIANTS
  always @(posedge clk) if (rst_n && !flush) begin
    if (dut.tree.root_go && dut.tree.level1_nonempty != 4'hF)
      fail("root read an empty level 1 node");
    if (dut.tree.level1_write && dut.tree.level2_nonempty != 4'hF)
      fail("level 1 read an empty level 2 node");
    if (dut.fetch.return_valid != 2'b00 && dut.fetch.outstanding_count == 0)
      fail("read data with no block outstanding");
  end

  // HAVING REFERENCE
  // Exact signed order of 64-bit integers; COUNT is extended with zeros.
  function automatic bit having_keeps(record_t group, having_t settings);
    longint subject;
    longint value;
    if (!settings.enable) return 1'b1;
    subject = settings.sum ? longint'(group.sum) : longint'({32'h0, group.count});
    value   = longint'(settings.value);
    case (settings.operator)
      3'd0:    return subject >= value;
      3'd1:    return subject > value;
      3'd2:    return subject <= value;
      3'd3:    return subject < value;
      3'd4:    return subject == value;
      3'd5:    return subject != value;
      default: return 1'b1;
    endcase
  endfunction

  // The groups that pass, and the count of those that do not
  function automatic void apply_having();
    record_t all [$];
    all = expected;
    expected.delete();
    expected_filtered = 0;
    foreach (all[i])
      if (having_keeps(all[i], having)) expected.push_back(all[i]);
      else expected_filtered++;
  endfunction

  // SEEDED RECORD_READY
  // record_ready as a function of the cycle from the query start, so that every run of
  // one query sees the same pattern. One in eight stretches of 16 cycles is held low, and
  // the other cycles are ready at ready_percent. With forced_drop set, record_ready is
  // also raised under a held record that those settings would drop, which takes it in
  // the cycle after it entered the output register.
  bit      pattern_on = 1'b0;
  int      pattern_seed = 0;
  int      run_seed = 1;                // +seed
  having_t forced_drop = '0;

  function automatic bit [31:0] mix(bit [31:0] value);
    value ^= value >> 16;
    value *= 32'h85EB_CA6B;
    value ^= value >> 13;
    value *= 32'hC2B2_AE35;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic bit pattern_ready(longint index, int seed, int percent);
    if (index < 0) return 1'b1;
    if (mix(32'(index >> 4) ^ (32'(seed) * 32'h9E37_79B9)) % 8 == 0) return 1'b0;
    return mix(32'(index) ^ 32'(seed)) % 100 < 32'(percent);
  endfunction

  assign record_ready = !pattern_on ? ready_draw
                        : pattern_ready(cycle - query_start_cycle, pattern_seed, ready_percent)
                          || (record_valid && !having_keeps(record, forced_drop));

  // STIMULUS AND REFERENCE
  typedef enum {KEYS_RANDOM, KEYS_TRIPLES, KEYS_SMALL, KEYS_ORDERED} key_mode_t;
  record_t reference [bit [31:0]];
  longint  rows_total;

  function automatic record_t row_record(row_t row);
    return '{key: row.key, count: 32'd1, sum: 64'(row.value), min: row.value, max: row.value};
  endfunction

  function automatic record_t combine(record_t a, record_t b);
    record_t c;
    c.key   = a.key;
    c.count = a.count + b.count;
    c.sum   = a.sum + b.sum;
    c.min   = (b.min < a.min) ? b.min : a.min;
    c.max   = (b.max > a.max) ? b.max : a.max;
    return c;
  endfunction

  // TABLE SLOTS
  // The slot is chosen before its contents are drawn, which keeps the random sequence
  // of every query.
  function automatic void pick_free_slot(ref bit slot_used [int], output int partition, output int slot_index);
    do begin
      partition  = $urandom_range(3);
      slot_index = $urandom_range(1535);
    end while (slot_used.exists(partition * 2048 + slot_index));
    slot_used[partition * 2048 + slot_index] = 1'b1;
  endfunction

  function automatic void queue_table_slot(int partition, int slot_index, record_t slot);
    table_element_t element;
    slot_record[partition][slot_index] = slot;
    element.partition = 2'(partition);
    element.slot      = SLOT_BITS'(slot_index);
    element.key       = slot.key;
    table_queue.push_back(element);
    reference[slot.key] = slot;
  endfunction

  function automatic logic signed [31:0] random_value();
    case ($urandom_range(3))
      0: return -$signed(32'($urandom_range(1000)));
      1: return 32'sh8000_0000 + $signed(32'($urandom_range(3)));
      2: return 32'sh7FFF_FFFF - $signed(32'($urandom_range(3)));
      default: return $signed($urandom);
    endcase
  endfunction

  // Builds the runs in the SRAM array and the table run, and the expected records.
  task automatic build_query(int runs, int last_rows, int table_elements, key_mode_t mode);
    bit [31:0] keys [$];
    int        total;
    bit        used [bit [31:0]];
    int        position;
    total = (runs == 0) ? 0 : (runs - 1) * 4096 + last_rows;
    rows_total = total;
    reference.delete();
    for (int r = 0; r < 256; r++) run_length[r] = (r < runs - 1) ? 4096 : (r == runs - 1) ? last_rows : 0;

    // spilled keys
    case (mode)
      KEYS_TRIPLES: begin
        while (keys.size() < total) begin
          bit [31:0] key;
          key = (keys.size() == 0) ? 32'h0 : (keys.size() == 3) ? 32'hFFFF_FFFF : $urandom;
          if (used.exists(key)) continue;
          used[key] = 1'b1;
          for (int k = 0; k < 3; k++) keys.push_back(key);
        end
        while (keys.size() > total) void'(keys.pop_back());
        keys.shuffle();
      end
      KEYS_ORDERED: begin
        for (int i = 0; i < total; i++) begin
          keys.push_back($urandom);
          used[keys[i]] = 1'b1;
        end
        keys.sort();
      end
      KEYS_SMALL: for (int i = 0; i < total; i++) begin
        keys.push_back(32'($urandom_range(40)) + ((i % 5 == 0) ? 32'hFFFF_FFE0 : 32'h0));
        used[keys[i]] = 1'b1;
      end
      default: for (int i = 0; i < total; i++) begin
        keys.push_back($urandom);
        used[keys[i]] = 1'b1;
      end
    endcase

    position = 0;
    for (int r = 0; r < runs; r++) begin
      bit [31:0] run_keys [$];
      for (int i = 0; i < run_length[r]; i++) run_keys.push_back(keys[position + i]);
      position += run_length[r];
      run_keys.sort();
      for (int i = 0; i < run_length[r]; i++) begin
        row_t row;
        row.key   = run_keys[i];
        row.value = random_value();
        sram[r * 4096 + i] = row;
        if (reference.exists(row.key)) reference[row.key] = combine(reference[row.key], row_record(row));
        else                           reference[row.key] = row_record(row);
      end
    end

    // table run, keys disjoint from the spilled keys
    table_queue.delete();
    begin
      bit [31:0]      table_keys [$];
      bit             slot_used [int];
      while (table_keys.size() < table_elements) begin
        bit [31:0] key;
        key = (mode == KEYS_SMALL) ? 32'($urandom_range(8000)) + 32'h100 : $urandom;
        if (table_keys.size() == 0 && !used.exists(32'h0)) key = 32'h0;
        if (used.exists(key)) continue;
        used[key] = 1'b1;
        table_keys.push_back(key);
      end
      table_keys.sort();
      foreach (table_keys[i]) begin
        record_t        slot;
        int             partition;
        int             slot_index;
        pick_free_slot(slot_used, partition, slot_index);
        slot.key   = table_keys[i];
        slot.count = 32'($urandom_range(100, 1));
        slot.min   = random_value();
        slot.max   = slot.min + 32'($urandom_range(1000));
        slot.sum   = 64'(slot.min) * 64'(slot.count);
        queue_table_slot(partition, slot_index, slot);
      end
    end

    expected.delete();
    foreach (reference[key]) expected.push_back(reference[key]);
    apply_having();
  endtask

  // Runs one query and checks every record. Returns the cycles from start to done.
  task automatic run_query(string name, int runs, int last_rows, int table_elements,
                           key_mode_t mode, output longint cycles);
    build_query(runs, last_rows, table_elements, mode);
    run_built_query(name, runs, last_rows, table_elements, cycles);
  endtask

  task automatic run_built_query(string name, int runs, int last_rows, int table_elements, output longint cycles);
    longint start_cycle;
    longint limit;
    int     query_failures;
    received.delete();
    exit_cycles.delete();
    exit_keys.delete();
    accept_cycles.delete();
    done_count  = 0;
    error_count = 0;
    run_count     <= 9'(runs);
    last_run_rows <= 13'(last_rows);
    table_count   <= 13'(table_elements);
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    start_cycle = cycle;
    query_start_cycle = cycle;
    limit = 20000 + rows_total * 8 + table_elements * 8;
    while (done_count == 0 && error_count == 0 && cycle - start_cycle < limit) @(posedge clk);
    cycles = cycle - start_cycle;
    repeat (4) @(posedge clk);
    query_failures = failures;
    if (done_count != 1) fail($sformatf("%s: done seen %0d times after %0d cycles", name, done_count, cycles));
    if (error_count != 0) fail($sformatf("%s: unexpected error", name));
    if (received.size() != expected.size())
      fail($sformatf("%s: %0d records, expected %0d", name, received.size(), expected.size()));
    for (int i = 0; i < received.size() && i < expected.size(); i++)
      if (received[i] != expected[i]) begin
        fail($sformatf("%s: record %0d is %h %0d %0d %0d %0d, expected %h %0d %0d %0d %0d", name, i,
                       received[i].key, received[i].count, received[i].sum, received[i].min, received[i].max,
                       expected[i].key, expected[i].count, expected[i].sum, expected[i].min, expected[i].max));
        break;
      end
    if (busy) fail($sformatf("%s: still busy after done", name));
    if (filtered_at_done != 32'(expected_filtered) || groups_filtered != 32'(expected_filtered))
      fail($sformatf("%s: groups filtered %0d at done and %0d after it, expected %0d", name, filtered_at_done,
                     groups_filtered, expected_filtered));
    tally(name, query_failures);
    $display("%-28s runs %3d last %4d table %4d rows %7d records %7d cycles %8d  %.3f rows/cycle",
             name, runs, last_rows, table_elements, rows_total, received.size(), cycles,
             real'(rows_total) / real'(cycles));
    $fflush();
  endtask

  // Runs a query that must end in an error pulse, then flushes. A lookup error is
  // planted on a table element near the end of the table run.
  task automatic run_error_query(string name, int runs, int last_rows, int table_elements, bit table_error);
    longint start_cycle;
    int     query_failures;
    build_query(runs, last_rows, table_elements, KEYS_RANDOM);
    if (table_error) begin
      bad_partition = int'(table_queue[table_elements * 3 / 4].partition);
      bad_slot      = int'(table_queue[table_elements * 3 / 4].slot);
    end
    received.delete();
    done_count  = 0;
    error_count = 0;
    run_count     <= 9'(runs);
    last_run_rows <= 13'(last_rows);
    table_count   <= 13'(table_elements);
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    start_cycle = cycle;
    while (done_count == 0 && error_count == 0 && cycle - start_cycle < 400000) @(posedge clk);
    repeat (20) @(posedge clk);
    query_failures = failures;
    if (error_count != 1) fail($sformatf("%s: error seen %0d times", name, error_count));
    if (done_count != 0) fail($sformatf("%s: done after an error", name));
    if (last_error_table != table_error) fail($sformatf("%s: error cause %0d", name, last_error_table));
    if (received.size() == expected.size()) fail($sformatf("%s: every record sent despite the error", name));
    for (int i = 0; i < received.size(); i++)
      if (i >= expected.size() || received[i] != expected[i]) begin
        fail($sformatf("%s: record %0d before the error is not exact", name, i));
        break;
      end
    tally(name, query_failures);
    $display("%-28s error after %0d exact records of %0d", name, received.size(), expected.size());
    bad_partition = -1;
    bad_slot      = -1;
    flush_unit();
  endtask

  task automatic report_rate(string name, longint cycles);
    $display("RATE %s: %0d rows in %0d cycles, %.3f rows/cycle", name, rows_total, cycles,
             real'(rows_total) / real'(cycles));
  endtask

  task automatic tally(string name, int failures_before);
    if (failures == failures_before) passed++;
    else begin
      failed++;
      $display("FAIL query %s", name);
    end
  endtask

  // Flushes, then lets the SRAM stand-in finish the reads in flight, which the
  // unit must ignore.
  task automatic flush_unit();
    flush <= 1'b1;
    @(posedge clk);
    flush <= 1'b0;
    table_valid <= 1'b0;
    table_queue.delete();
    while (sram_queue.size() != 0) @(posedge clk);
    repeat (4) @(posedge clk);
    if (busy) fail("busy after flush");
  endtask

  // Starts a query and flushes it in mid-merge.
  task automatic abort_query(string name, int runs, int wait_cycles);
    int query_failures;
    build_query(runs, 4096, 100, KEYS_RANDOM);
    received.delete();
    run_count     <= 9'(runs);
    last_run_rows <= 13'd4096;
    table_count   <= 13'd100;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    repeat (wait_cycles) @(posedge clk);
    query_failures = failures;
    if (sram_queue.size() == 0) fail($sformatf("%s: no reads in flight at the flush", name));
    $display("%-28s flushed after %0d cycles with %0d reads in flight, %0d records, %0d groups filtered", name,
             wait_cycles, sram_queue.size(), received.size(), groups_filtered);
    if (having.enable && groups_filtered == 0) fail($sformatf("%s: no group filtered before the flush", name));
    flush_unit();
    if (groups_filtered != 0) fail($sformatf("%s: groups filtered %0d after the flush", name, groups_filtered));
    tally(name, query_failures);
  endtask

  // HAVING QUERIES
  // Each operator on each field against constants on and either side of a group's
  // value, the ends of the signed range, the 32-bit edges and random ones. The data
  // are built once per constant, so a boundary constant is taken from the groups of
  // the same build.
  localparam longint FIXED_CONSTANTS [6] = '{64'sh8000_0000_0000_0000, 64'sh8000_0000_0000_0001,
                                             64'sh7FFF_FFFF_FFFF_FFFF, -64'sd1, 64'sh0000_0000_FFFF_FFFF,
                                             64'sh0000_0001_0000_0000};
  int having_queries = 0;
  int having_dropped = 0;
  int having_sent = 0;

  task automatic having_query(int runs, int last_rows, int table_elements, key_mode_t mode, bit sum_field,
                              logic [2:0] operator, int constant_kind, int offset);
    longint cycles;
    longint value;
    record_t pick;
    having = '0;
    build_query(runs, last_rows, table_elements, mode);
    pick = expected[$urandom_range(expected.size() - 1)];
    case (constant_kind)
      0:       value = (sum_field ? longint'(pick.sum) : longint'({32'h0, pick.count})) + longint'(offset);
      1:       value = FIXED_CONSTANTS[offset];
      default: value = longint'({$urandom, $urandom}) >>> $urandom_range(63);
    endcase
    having.enable   = 1'b1;
    having.sum      = sum_field;
    having.operator = operator;
    having.value    = value;
    expected.delete();
    foreach (reference[key]) expected.push_back(reference[key]);
    apply_having();
    having_queries++;
    having_dropped += expected_filtered;
    having_sent += expected.size();
    run_query($sformatf("having %s op %0d %0d", sum_field ? "SUM" : "COUNT", operator, value),
              runs, last_rows, table_elements, mode, cycles);
    having = '0;
  endtask

  task automatic having_sweep();
    int saved_ready = ready_percent;
    for (int field = 0; field < 2; field++)
      for (int operator = 0; operator < 6; operator++) begin
        ready_percent = (operator % 2 == 0) ? 100 : 60;
        for (int offset = -1; offset <= 1; offset++)
          having_query(1, 1500, 200, KEYS_TRIPLES, field[0], 3'(operator), 0, offset);
        for (int k = 0; k < 6; k++)
          having_query(1, 700, 100, KEYS_SMALL, field[0], 3'(operator), 1, k);
        having_query(2, 300, 300, KEYS_RANDOM, field[0], 3'(operator), 2, 0);
      end
    ready_percent = saved_ready;
    $display("HAVING sweep: %0d queries, %0d groups sent, %0d dropped", having_queries, having_sent, having_dropped);
  endtask

  // DROPPED GROUPS AND THE COMBINER
  // Keys ascend through one list that gives the runs and the table run their keys, and a
  // key with bit 0 set gets negative values only, so SUM >= 0 drops every other group
  // in key order. A spilled key has one to three rows.
  task automatic build_alternating_query(int runs, int last_rows, int table_elements);
    bit [31:0] base = 32'($urandom_range(1000)) & ~32'h1;
    bit [31:0] key;
    int        index = 0;
    int        rows_left;
    int        table_left = table_elements;
    row_t      rows [$];
    bit        slot_used [int];
    int        position = 0;
    rows_total = longint'(runs - 1) * 4096 + longint'(last_rows);
    rows_left = int'(rows_total);
    reference.delete();
    table_queue.delete();
    for (int r = 0; r < 256; r++) run_length[r] = (r < runs - 1) ? 4096 : (r == runs - 1) ? last_rows : 0;

    while (rows_left > 0 || table_left > 0) begin
      bit negative;
      key = base | 32'(index & 1);
      negative = key[0];
      if (table_left > 0 && (rows_left == 0 || $urandom_range(rows_left / 2 + table_left - 1) < table_left)) begin
        record_t        slot;
        int             partition;
        int             slot_index;
        pick_free_slot(slot_used, partition, slot_index);
        slot.key   = key;
        slot.count = 32'($urandom_range(100, 1));
        slot.min   = negative ? -32'sd2000 + 32'($urandom_range(999)) : 32'($urandom_range(1000));
        slot.max   = slot.min + 32'($urandom_range(999));
        slot.sum   = 64'(slot.min) * 64'(slot.count);
        queue_table_slot(partition, slot_index, slot);
        table_left--;
      end else begin
        int count = $urandom_range(3, 1);
        if (count > rows_left) count = rows_left;
        for (int i = 0; i < count; i++) begin
          row_t row;
          row.key   = key;
          row.value = negative ? -32'sd1 - 32'($urandom_range(1000)) : 32'($urandom_range(1000));
          rows.push_back(row);
          if (reference.exists(key)) reference[key] = combine(reference[key], row_record(row));
          else                       reference[key] = row_record(row);
        end
        rows_left -= count;
      end
      base += 32'(2 * $urandom_range(20000, 1));
      index++;
    end

    rows.shuffle();
    for (int r = 0; r < runs; r++) begin
      row_t run_rows [$];
      for (int i = 0; i < run_length[r]; i++) run_rows.push_back(rows[position + i]);
      position += run_length[r];
      run_rows.sort() with (item.key);
      foreach (run_rows[i]) sram[r * 4096 + i] = run_rows[i];
    end
  endtask

  // With record_ready held high a sent group never waits for the output register, so
  // a dropped group that leaves when it would have been sent leaves every group in the
  // same cycle as with the filter off. done then comes in the same cycle, or one cycle
  // earlier when the last group is dropped, because no last record then occupies the
  // output register. The SRAM, table and lookup stand-ins run without random stalls,
  // so the three queries see the same inputs in the same cycles.
  longint off_exit_cycles [$];
  bit [31:0] off_exit_keys [$];
  longint off_done_cycle;

  task automatic stall_query(string name, having_t settings, table_element_t table_saved [$], int runs,
                             int last_rows, int table_elements);
    longint  cycles;
    longint  want_done;
    int      mismatches = 0;
    int      query_failures;
    record_t last_group;
    having = settings;
    table_queue = table_saved;
    expected.delete();
    foreach (reference[key]) expected.push_back(reference[key]);
    last_group = expected[expected.size() - 1];
    apply_having();
    run_built_query(name, runs, last_rows, table_elements, cycles);
    query_failures = failures;
    if (exit_cycles.size() != reference.size())
      fail($sformatf("%s: %0d groups left the combiner, expected %0d", name, exit_cycles.size(), reference.size()));
    if (!settings.enable) begin
      off_exit_cycles = exit_cycles;
      off_exit_keys = exit_keys;
      off_done_cycle = done_cycle;
    end
    for (int i = 0; i < exit_cycles.size() && i < off_exit_cycles.size(); i++)
      if (exit_cycles[i] != off_exit_cycles[i] || exit_keys[i] != off_exit_keys[i]) begin
        if (mismatches == 0)
          fail($sformatf("%s: group %0d (key %h) leaves the combiner in cycle %0d, key %h in cycle %0d with the filter off",
                         name, i, exit_keys[i], exit_cycles[i], off_exit_keys[i], off_exit_cycles[i]));
        mismatches++;
      end
    want_done = off_done_cycle - ((having_keeps(last_group, settings)) ? 0 : 1);
    if (done_cycle != want_done)
      fail($sformatf("%s: done in cycle %0d, expected %0d (filter off %0d, last group %s)", name, done_cycle,
                     want_done, off_done_cycle, having_keeps(last_group, settings) ? "sent" : "dropped"));
    tally({name, ", timing"}, query_failures);
    $display("%-28s %0d groups, %0d dropped, done in cycle %0d, %0d groups leave in another cycle than with the filter off",
             name, reference.size(), expected_filtered, done_cycle, mismatches);
    having = '0;
  endtask

  task automatic stall_check();
    table_element_t table_saved [$];
    int saved [5] = '{ready_percent, request_ready_percent, table_valid_percent, latency_min, latency_max};
    ready_percent = 100;
    request_ready_percent = 100;
    table_valid_percent = 100;
    latency_min = SRAM_BLOCK_LATENCY;
    latency_max = SRAM_BLOCK_LATENCY;
    for (int size = 0; size < 2; size++) begin
      int runs = (size == 1) ? 16 : 2;
      int last_rows = (size == 1) ? 4096 : 1500;
      int table_elements = (size == 1) ? 2000 : 300;
      build_alternating_query(runs, last_rows, table_elements);
      table_saved = table_queue;
      stall_query($sformatf("stall %0d runs, filter off", runs), '0, table_saved, runs, last_rows, table_elements);
      stall_query($sformatf("stall %0d runs, every group dropped", runs),
                  '{enable: 1'b1, sum: 1'b0, operator: HAVING_GE, value: 64'sh1_0000_0000}, table_saved, runs, last_rows,
                  table_elements);
      if (expected.size() != 0) fail("stall: a group passes COUNT >= 2^32");
      stall_query($sformatf("stall %0d runs, every other dropped", runs),
                  '{enable: 1'b1, sum: 1'b1, operator: HAVING_GE, value: 64'sd0}, table_saved, runs, last_rows,
                  table_elements);
      begin
        int index = 0;
        foreach (reference[key]) begin
          if (having_keeps(reference[key], '{enable: 1'b1, sum: 1'b1, operator: HAVING_GE, value: 64'sd0}) != (index % 2 == 0)) begin
            fail($sformatf("stall: group %0d (key %h) is not dropped every other", index, key));
            break;
          end
          index++;
        end
      end
    end
    {ready_percent, request_ready_percent, table_valid_percent, latency_min, latency_max} =
      {saved[0], saved[1], saved[2], saved[3], saved[4]};
  endtask

  // COUNTS OF 2^31 AND ABOVE
  // Table slots hold counts near 2^31 and 2^32 - 1, and one to three spilled rows of the
  // same key, each in another run, add to some of them, so those totals cross 2^31 or
  // reach 2^32 - 1 only in the combiner. Together the groups count more rows than a query
  // may have, which the unit does not check.
  localparam int WIDE_GROUPS = 20;
  localparam longint WIDE_SLOT_COUNTS [WIDE_GROUPS] = '{
    64'h7FFF_FFFE, 64'h7FFF_FFFF, 64'h8000_0000, 64'h8000_0001, 64'hFFFF_FFFD, 64'hFFFF_FFFE, 64'hFFFF_FFFF,
    64'h7FFF_FFFE, 64'h7FFF_FFFF, 64'h7FFF_FFFF, 64'h7FFF_FFFD, 64'h8000_0000, 64'h7FFF_FFFF, 64'h7FFF_FFFE,
    64'hFFFF_FFFE, 64'hFFFF_FFFD, 64'hFFFF_FFFC, 64'hFFFF_FFFB, 64'hFFFF_FFFC, 64'hFFFF_FFFD};
  localparam int WIDE_ROWS [WIDE_GROUPS] = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 2, 3, 1, 3, 3, 1, 2, 2, 3, 3, 1};
  localparam int WIDE_COPIES = 2;
  localparam longint WIDE_CONSTANTS [9] = '{64'sh7FFF_FFFF, 64'sh8000_0000, 64'sh8000_0001, 64'shFFFF_FFFE,
                                            64'shFFFF_FFFF, 64'sh1_0000_0000, -64'sd1, -64'sh8000_0000,
                                            64'sh1_8000_0000};

  function automatic bit [31:0] fresh_key(ref bit used [bit [31:0]]);
    bit [31:0] key;
    do key = $urandom; while (used.exists(key));
    used[key] = 1'b1;
    return key;
  endfunction

  task automatic build_wide_count_query(int runs, int last_rows, int small_slots);
    bit        used [bit [31:0]];
    bit        slot_used [int];
    record_t   slots [$];
    row_t      placed [$];
    int        placed_run [$];
    row_t      filler [$];
    int        need;
    rows_total = longint'(runs - 1) * 4096 + longint'(last_rows);
    reference.delete();
    table_queue.delete();
    for (int r = 0; r < 256; r++) run_length[r] = (r < runs - 1) ? 4096 : (r == runs - 1) ? last_rows : 0;

    // wide slots and their rows, one run each
    for (int copy = 0; copy < WIDE_COPIES; copy++)
      for (int g = 0; g < WIDE_GROUPS; g++) begin
        record_t slot;
        int      first_run = $urandom_range(runs - 1);
        slot.key   = fresh_key(used);
        slot.count = 32'(WIDE_SLOT_COUNTS[g]);
        slot.min   = -$signed(32'($urandom_range(1000)));
        slot.max   = slot.min + 32'($urandom_range(1000));
        slot.sum   = 64'(slot.min) * 64'(slot.count);
        slots.push_back(slot);
        for (int j = 0; j < WIDE_ROWS[g]; j++) begin
          row_t row;
          row.key   = slot.key;
          row.value = random_value();
          placed.push_back(row);
          placed_run.push_back((first_run + j) % runs);
        end
      end

    // small slots, half of them with spilled rows, and spilled keys
    need = int'(rows_total) - placed.size();
    for (int i = 0; i < small_slots; i++) begin
      record_t slot;
      slot.key   = fresh_key(used);
      slot.count = 32'($urandom_range(100, 1));
      slot.min   = random_value();
      slot.max   = (slot.min > 32'sh7FFF_0000) ? slot.min : slot.min + 32'($urandom_range(1000));
      slot.sum   = 64'(slot.min) * 64'(slot.count);
      slots.push_back(slot);
      if ($urandom_range(1) != 0)
        repeat ($urandom_range(3, 1)) filler.push_back('{key: slot.key, value: random_value()});
    end
    while (filler.size() < need) begin
      bit [31:0] key = fresh_key(used);
      repeat ($urandom_range(3, 1)) if (filler.size() < need) filler.push_back('{key: key, value: random_value()});
    end
    filler.shuffle();

    // table run in key order
    slots.sort() with (item.key);
    foreach (slots[i]) begin
      int partition;
      int slot_index;
      pick_free_slot(slot_used, partition, slot_index);
      queue_table_slot(partition, slot_index, slots[i]);
    end

    // runs
    for (int r = 0; r < runs; r++) begin
      row_t run_rows [$];
      foreach (placed[i]) if (placed_run[i] == r) run_rows.push_back(placed[i]);
      while (run_rows.size() < run_length[r]) run_rows.push_back(filler.pop_front());
      run_rows.sort() with (item.key);
      foreach (run_rows[i]) begin
        sram[r * 4096 + i] = run_rows[i];
        if (reference.exists(run_rows[i].key)) reference[run_rows[i].key] = combine(reference[run_rows[i].key], row_record(run_rows[i]));
        else                                   reference[run_rows[i].key] = row_record(run_rows[i]);
      end
    end
    if (filler.size() != 0) fail($sformatf("wide COUNT build: %0d rows left over", filler.size()));
  endtask

  // Every operator against the constants at 2^31, at 2^32 - 1 and 2^32, and negative
  // ones, on one build. The decision comes from having_keeps.
  task automatic wide_count_sweep();
    table_element_t table_saved [$];
    int      saved_ready = ready_percent;
    int      queries = 0;
    int      sent = 0;
    int      dropped = 0;
    int      wide_sent = 0;
    int      wide_dropped = 0;
    int      table_elements;
    int      wide_totals [longint];
    longint  cycles;
    failures_shown = 0;
    build_wide_count_query(3, 1000, 100);
    table_saved = table_queue;
    table_elements = table_saved.size();
    foreach (reference[key])
      if (reference[key].count >= 32'h7FFF_FFFE) wide_totals[longint'(reference[key].count)]++;
    foreach (wide_totals[total]) $display("wide COUNT build: %0d groups of count %0d", wide_totals[total], total);
    for (int operator = 0; operator < 6; operator++) begin
      ready_percent = (operator % 2 == 0) ? 100 : 60;
      foreach (WIDE_CONSTANTS[k]) begin
        having = '{enable: 1'b1, sum: 1'b0, operator: 3'(operator), value: WIDE_CONSTANTS[k]};
        table_queue = table_saved;
        expected.delete();
        foreach (reference[key]) expected.push_back(reference[key]);
        apply_having();
        foreach (reference[key])
          if (reference[key].count >= 32'h7FFF_FFFE) begin
            if (having_keeps(reference[key], having)) wide_sent++;
            else                                      wide_dropped++;
          end
        queries++;
        sent += expected.size();
        dropped += expected_filtered;
        run_built_query($sformatf("wide COUNT op %0d %0d", operator, WIDE_CONSTANTS[k]), 3, 1000, table_elements, cycles);
      end
    end
    having = '0;
    ready_percent = saved_ready;
    $display("wide COUNT sweep: %0d queries, %0d groups sent, %0d dropped, of them %0d and %0d of count 2^31 - 2 or more",
             queries, sent, dropped, wide_sent, wide_dropped);
  endtask

  // DROPPED GROUPS UNDER BACKPRESSURE
  // The queries of the stall check run again under a seeded record_ready pattern. A
  // dropped group leaves the combiner in the cycle in which it would have been sent had
  // it passed, and never occupies the output register. So a run with the filter on must
  // match, cycle for cycle, a run with the filter off whose sink takes each group that the
  // filter would drop in the cycle after it enters the output register. Against a plain
  // filter-off run under the same pattern, the filter may only gain cycles: no kept group
  // is taken later and done comes no later.
  longint    reference_exits [$];
  bit [31:0] reference_keys [$];
  longint    reference_accepts [bit [31:0]];
  longint    reference_done;
  longint    plain_accepts [bit [31:0]];
  longint    plain_done;

  task automatic backpressure_run(string name, having_t settings, having_t forced, table_element_t table_saved [$],
                                  int runs, int last_rows, int table_elements);
    longint cycles;
    having = settings;
    forced_drop = forced;
    table_queue = table_saved;
    expected.delete();
    foreach (reference[key]) expected.push_back(reference[key]);
    apply_having();
    held_cycles = 0;
    run_built_query(name, runs, last_rows, table_elements, cycles);
    if (exit_cycles.size() != reference.size())
      fail($sformatf("%s: %0d groups left the combiner, expected %0d", name, exit_cycles.size(), reference.size()));
    if (held_cycles == 0 && forced == '0 && expected.size() != 0)
      fail($sformatf("%s: no record waited for record_ready", name));
    having = '0;
    forced_drop = '0;
  endtask

  task automatic backpressure_check();
    table_element_t table_saved [$];
    having_t settings [3];
    string   labels [3] = '{"every group dropped", "every other dropped", "single rows dropped"};
    int      saved [5] = '{ready_percent, request_ready_percent, table_valid_percent, latency_min, latency_max};
    settings[0] = '{enable: 1'b1, sum: 1'b0, operator: HAVING_GE, value: 64'sh1_0000_0000};
    settings[1] = '{enable: 1'b1, sum: 1'b1, operator: HAVING_GE, value: 64'sd0};
    settings[2] = '{enable: 1'b1, sum: 1'b0, operator: HAVING_GE, value: 64'sd2};
    request_ready_percent = 100;
    table_valid_percent = 100;
    latency_min = SRAM_BLOCK_LATENCY;
    latency_max = SRAM_BLOCK_LATENCY;
    pattern_on = 1'b1;
    failures_shown = 0;
    for (int size = 0; size < 2; size++) begin
      int runs = (size == 1) ? 16 : 2;
      int last_rows = (size == 1) ? 4096 : 1500;
      int table_elements = (size == 1) ? 2000 : 300;
      string query = $sformatf("backpressure %0d runs", runs);
      ready_percent = (size == 1) ? 50 : 75;
      pattern_seed = run_seed * 7919 * (size + 1);
      build_alternating_query(runs, last_rows, table_elements);
      table_saved = table_queue;

      backpressure_run({query, ", filter off"}, '0, '0, table_saved, runs, last_rows, table_elements);
      plain_accepts.delete();
      foreach (received[i]) plain_accepts[received[i].key] = accept_cycles[i];
      plain_done = done_cycle;
      $display("%-28s ready %0d%%, %0d groups, %0d cycles held, done in cycle %0d", {query, ", filter off"},
               ready_percent, reference.size(), held_cycles, done_cycle);

      foreach (settings[s]) begin
        string   name = {query, ", ", labels[s]};
        record_t last_group;
        int      query_failures;
        int      exit_mismatches = 0;
        int      accept_mismatches = 0;
        int      later = 0;
        int      earlier = 0;
        longint  gain = 0;
        longint  want_done;

        backpressure_run({name, ", reference"}, '0, settings[s], table_saved, runs, last_rows, table_elements);
        reference_exits = exit_cycles;
        reference_keys = exit_keys;
        reference_accepts.delete();
        foreach (received[i]) reference_accepts[received[i].key] = accept_cycles[i];
        reference_done = done_cycle;

        backpressure_run(name, settings[s], '0, table_saved, runs, last_rows, table_elements);
        query_failures = failures;
        if (expected_filtered == 0 || (s != 0 && expected.size() == 0))
          fail($sformatf("%s: %0d groups sent and %0d dropped", name, expected.size(), expected_filtered));
        begin
          bit [31:0] last_key;
          void'(reference.last(last_key));
          last_group = reference[last_key];
        end

        // exact rule against the reference run
        for (int i = 0; i < exit_cycles.size() && i < reference_exits.size(); i++)
          if (exit_cycles[i] != reference_exits[i] || exit_keys[i] != reference_keys[i]) begin
            if (exit_mismatches == 0)
              fail($sformatf("%s: group %0d (key %h) leaves the combiner in cycle %0d, expected key %h in cycle %0d",
                             name, i, exit_keys[i], exit_cycles[i], reference_keys[i], reference_exits[i]));
            exit_mismatches++;
          end
        foreach (received[i]) begin
          bit [31:0] key = received[i].key;
          if (!reference_accepts.exists(key) || reference_accepts[key] != accept_cycles[i]) begin
            if (accept_mismatches == 0)
              fail($sformatf("%s: record %0d (key %h) taken in cycle %0d, expected cycle %0d", name, i, key,
                             accept_cycles[i], reference_accepts.exists(key) ? reference_accepts[key] : -1));
            accept_mismatches++;
          end
        end
        want_done = reference_done - (having_keeps(last_group, settings[s]) ? 0 : 1);
        if (done_cycle != want_done)
          fail($sformatf("%s: done in cycle %0d, expected %0d (reference %0d, last group %s)", name, done_cycle,
                         want_done, reference_done, having_keeps(last_group, settings[s]) ? "sent" : "dropped"));

        // weakest rule against the plain filter-off run
        foreach (received[i]) begin
          bit [31:0] key = received[i].key;
          if (accept_cycles[i] > plain_accepts[key]) begin
            if (later == 0)
              fail($sformatf("%s: record %0d (key %h) taken in cycle %0d, later than in cycle %0d with the filter off",
                             name, i, key, accept_cycles[i], plain_accepts[key]));
            later++;
          end else if (accept_cycles[i] < plain_accepts[key]) begin
            earlier++;
            if (plain_accepts[key] - accept_cycles[i] > gain) gain = plain_accepts[key] - accept_cycles[i];
          end
        end
        if (done_cycle > plain_done)
          fail($sformatf("%s: done in cycle %0d, later than in cycle %0d with the filter off", name, done_cycle, plain_done));

        tally({name, ", timing"}, query_failures);
        $display("%-28s %0d dropped, %0d cycles held, done in cycle %0d (reference %0d, filter off %0d), %0d groups leave and %0d records are taken in another cycle than in the reference, %0d records taken earlier than with the filter off (up to %0d cycles), %0d later",
                 name, expected_filtered, held_cycles, done_cycle, reference_done, plain_done, exit_mismatches,
                 accept_mismatches, earlier, gain, later);
      end
    end
    pattern_on = 1'b0;
    {ready_percent, request_ready_percent, table_valid_percent, latency_min, latency_max} =
      {saved[0], saved[1], saved[2], saved[3], saved[4]};
  endtask

  // SEQUENCE
  initial begin
    longint cycles;
    longint rate_cycles;
    int     seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    run_seed = seed;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    having_sweep();
    stall_check();
    if ($test$plusargs("having_only")) begin
      wide_count_sweep();
      backpressure_check();
      $display("%0d passed, %0d failed", passed, failed);
      if (failures == 0) $display("PASS merge_unit");
      else               $display("FAIL merge_unit, %0d failures", failures);
      $finish;
    end

    run_query("empty",                 0,    1,    0, KEYS_RANDOM,  cycles);
    run_query("table only",            0,    1,  300, KEYS_RANDOM,  cycles);
    run_query("one short run",         1,  100,    0, KEYS_RANDOM,  cycles);
    run_query("one row",               1,    1,    1, KEYS_RANDOM,  cycles);
    run_query("three runs, last 1",    3,    1,   50, KEYS_RANDOM,  cycles);
    run_query("two runs, last 8",      2,    8,    0, KEYS_SMALL,   cycles);
    run_query("two runs, last 9",      2,    9,    7, KEYS_SMALL,   cycles);
    run_query("two runs, last 16",     2,   16,    0, KEYS_TRIPLES, cycles);
    run_query("two runs, last 17",     2,   17,    3, KEYS_TRIPLES, cycles);
    run_query("small keys, 5 runs",    5,  777,  150, KEYS_SMALL,   cycles);
    ready_percent = 40;
    run_query("triples, 64 runs, xoff", 64, 2500, 4096, KEYS_TRIPLES, cycles);
    ready_percent = 100;
    run_query("triples, 64 runs",      64, 4096, 1000, KEYS_TRIPLES, cycles);
    having = '{enable: 1'b1, sum: 1'b0, operator: HAVING_GE, value: 64'sd2};
    abort_query("flush in merge, filter on", 16, 3000);
    having = '0;
    abort_query("flush in merge",      16, 3000);
    run_query("after flush",           16, 4000,  200, KEYS_TRIPLES, cycles);
    bad_address = 5 * 4096 + 1234;
    run_error_query("uncorrectable row", 8, 4096, 20, 1'b0);
    bad_address = -1;
    run_query("after sram error",       8, 3000,   20, KEYS_RANDOM,  cycles);
    run_error_query("lookup error",     4, 4096,  500, 1'b1);
    run_query("after lookup error",     4, 2000,  500, KEYS_SMALL,   cycles);
    ready_percent = 70;
    request_ready_percent = 50;
    run_query("256 runs, xoff",      256, 1000,  2000, KEYS_TRIPLES, cycles);

    // Rates, with the SRAM controller's measured latency of a lone block
    ready_percent = 100;
    request_ready_percent = 100;
    latency_min = SRAM_BLOCK_LATENCY;
    latency_max = SRAM_BLOCK_LATENCY;
    run_query("256 runs, rate",      256, 3333,  4096, KEYS_RANDOM,  rate_cycles);
    report_rate("256 runs random keys, 4096 table records", rate_cycles);
    run_query("256 runs, rate, no table", 256, 4096, 0, KEYS_RANDOM, rate_cycles);
    report_rate("256 runs random keys, no table", rate_cycles);
    run_query("16 runs, rate",        16, 4096,    0, KEYS_RANDOM,  rate_cycles);
    report_rate("16 runs random keys, no table", rate_cycles);
    run_query("256 runs, key-ordered", 256, 4096,  0, KEYS_ORDERED, rate_cycles);
    report_rate("256 runs key-ordered, no table", rate_cycles);
    run_query("256 runs, key-ordered, table", 256, 3333, 4096, KEYS_ORDERED, rate_cycles);
    report_rate("256 runs key-ordered, 4096 table records", rate_cycles);
    latency_min = 2 * SRAM_BLOCK_LATENCY;
    latency_max = 2 * SRAM_BLOCK_LATENCY;
    run_query("64 runs, key-ordered, slow", 64, 4096,  0, KEYS_ORDERED, rate_cycles);
    report_rate($sformatf("64 runs key-ordered, no table, latency %0d", latency_min), rate_cycles);

    // Last, so that every query above keeps its random sequence
    wide_count_sweep();
    backpressure_check();
    $display("%0d passed, %0d failed", passed, failed);
    if (failures == 0) $display("PASS merge_unit");
    else               $display("FAIL merge_unit, %0d failures", failures);
    $finish;
  end

endmodule
