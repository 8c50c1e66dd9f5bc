// Case data, shared testbench state and the check counters.
package tb_state_pkg;

  // TYPES
  typedef struct packed {
    logic [31:0] key;
    logic [31:0] count;
    logic [63:0] sum;
    logic [31:0] min;
    logic [31:0] max;
  } tb_record_t;

  typedef struct packed {
    logic [7:0]       id;
    logic [3:0][31:0] threshold;
    logic [31:0]      first_batch;
    logic [31:0]      batch_count;
  } tb_query_t;

  typedef struct packed {
    logic [15:0] sequence_number;
    logic [7:0]  flags;
    logic [15:0] count;
    logic [31:0] first_row;
    logic [31:0] query;
  } tb_batch_t;

  typedef enum logic [3:0] {
    EVENT_CRC_ERROR, EVENT_DROP_BATCH, EVENT_RETURN_ERROR, EVENT_SRAM_DOUBLE,
    EVENT_HOST_ABORT, EVENT_RESET, EVENT_XOFF, EVENT_DRIFT, EVENT_RX_CLOCK_STOP,
    EVENT_HOST_POLL, EVENT_FIRST_ACCESS, EVENT_USB_CLOCK_STOP, EVENT_UNKNOWN
  } tb_event_kind_t;

  typedef enum logic [2:0] {
    DOMAIN_ENGINE, DOMAIN_RX, DOMAIN_TX, DOMAIN_SRAM, DOMAIN_USB, DOMAIN_NONE
  } tb_domain_t;

  typedef struct packed {
    tb_event_kind_t kind;
    tb_domain_t     domain;
    logic [31:0]    argument;
    logic [31:0]    second_argument;         // rx_clock_stop, usb_clock_stop: microseconds
    logic [31:0]    query;
  } tb_event_t;

  typedef struct packed {
    logic        present;
    logic [7:0]  status;
    logic [31:0] rows_committed;
    logic [31:0] rows_spilled;
    logic [31:0] runs;
    logic [31:0] records;
  } tb_status_t;

  typedef struct packed {
    logic        present;
    logic [31:0] switch_row;
    logic [31:0] first_set_full;
    logic [31:0] hits;
    logic [31:0] inserts;
    logic [31:0] refused_threshold;
    logic [31:0] refused_set_full;
    logic [31:0] occupancy;
  } tb_partition_t;

  typedef struct packed {
    logic [7:0]       status;
    logic [31:0]      rows_committed;
    logic [31:0]      records_sent;
    logic [31:0]      rows_spilled;
    logic [15:0]      runs;
    logic [3:0][31:0] switch_row;
  } tb_eoq_t;

  // STIMULUS
  tb_query_t   queries[$];
  tb_batch_t   batches[$];
  logic [31:0] row_key[$];
  logic [31:0] row_value[$];
  tb_event_t   events[$];

  // EXPECTED RESULTS
  tb_record_t    expected_records[$];
  int            expected_record_first[$];
  int            expected_record_count[$];
  tb_status_t    expected_status[$];
  tb_partition_t expected_partitions[$];     // query * 4 + partition

  // RUN STATE
  int  armed_query = -1;                     // set by the host before CONTROL.ARM
  bit  batch_first_sent[$];                  // per stimulus batch, its first send has ended
  int  board_restarts = 0;
  int  board_replays = 0;
  int  board_timeouts = 0;

  tb_record_t received_records[$];           // committed by the egress receiver, all queries
  int         received_record_first[$];      // per closed query
  int         received_record_count[$];
  tb_eoq_t    received_eoq[$];
  int         open_query_first = 0;
  int         egress_batches = 0;
  int         egress_bad_batches = 0;
  int         egress_duplicates = 0;

  // CHECKS
  int checks_passed = 0;
  int checks_failed = 0;
  int failures_printed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) checks_passed++;
    else begin
      checks_failed++;
      if (failures_printed < 40) $display("%t FAIL %s", $realtime, what);
      failures_printed++;
    end
  endfunction

  // PARSING
  function automatic string strip_comment(input string line);
    string result = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#" || line[i] == "\n" || line[i] == "\r") break;
      result = {result, string'(line[i])};
    end
    return result;
  endfunction

  function automatic int token_count(input string line);
    int count = 0;
    bit in_token = 0;
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t") in_token = 0;
      else if (!in_token) begin
        in_token = 1;
        count++;
      end
    end
    return count;
  endfunction

  function automatic void split_tokens(input string line, ref string tokens[$]);
    string token = "";
    tokens.delete();
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == " " || line[i] == "\t") begin
        if (token.len() > 0) tokens.push_back(token);
        token = "";
      end else token = {token, string'(line[i])};
    end
  endfunction

  function automatic tb_domain_t domain_from_name(input string name);
    if (name == "engine") return DOMAIN_ENGINE;
    if (name == "rx") return DOMAIN_RX;
    if (name == "tx") return DOMAIN_TX;
    if (name == "sram") return DOMAIN_SRAM;
    if (name == "usb") return DOMAIN_USB;
    return DOMAIN_NONE;
  endfunction

  function automatic bit read_stimulus(input string path);
    int    fd;
    string line;
    string tag, name, first, second;
    string tokens[$];
    logic [31:0] a, b, c, d, e;
    int    rows_left = 0;
    tb_query_t query;
    tb_batch_t batch;
    tb_event_t event_item;
    int    line_number = 0;
    bit    ok = 1;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      return 0;
    end
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line_number++;
      line = strip_comment(line);
      if (token_count(line) == 0) continue;
      void'($sscanf(line, "%s", tag));
      if (rows_left > 0) begin
        if (tag != "R" || $sscanf(line, "R %h %h", a, b) != 2) begin
          $display("FAIL %s:%0d expected a row line", path, line_number);
          ok = 0;
          break;
        end
        row_key.push_back(a);
        row_value.push_back(b);
        rows_left--;
      end else if (tag == "Q") begin
        if ($sscanf(line, "Q %h %h %h %h %h", a, b, c, d, e) != 5) begin
          $display("FAIL %s:%0d bad query line", path, line_number);
          ok = 0;
          break;
        end
        query.id = a[7:0];
        query.threshold = {e, d, c, b};
        query.first_batch = batches.size();
        query.batch_count = 0;
        queries.push_back(query);
      end else if (tag == "B") begin
        if (queries.size() == 0 || $sscanf(line, "B %h %h %h", a, b, c) != 3) begin
          $display("FAIL %s:%0d bad batch line", path, line_number);
          ok = 0;
          break;
        end
        batch.sequence_number = a[15:0];
        batch.flags = b[7:0];
        batch.count = c[15:0];
        batch.first_row = row_key.size();
        batch.query = queries.size() - 1;
        batches.push_back(batch);
        batch_first_sent.push_back(1'b0);
        queries[queries.size() - 1].batch_count++;
        rows_left = c;
      end else if (tag == "E") begin
        split_tokens(line, tokens);
        if (tokens.size() < 3) begin
          $display("FAIL %s:%0d bad event line", path, line_number);
          ok = 0;
          break;
        end
        name = tokens[1];
        first = tokens[2];
        second = (tokens.size() > 3) ? tokens[3] : "";
        event_item.query = (queries.size() == 0) ? 0 : queries.size() - 1;
        event_item.domain = DOMAIN_NONE;
        event_item.argument = first.atohex();
        event_item.second_argument = 0;
        case (name)
          "crc_error":    event_item.kind = EVENT_CRC_ERROR;
          "drop_batch":   event_item.kind = EVENT_DROP_BATCH;
          "return_error": event_item.kind = EVENT_RETURN_ERROR;
          "sram_double":  event_item.kind = EVENT_SRAM_DOUBLE;
          "host_abort":   event_item.kind = EVENT_HOST_ABORT;
          "xoff":         event_item.kind = EVENT_XOFF;
          "host_poll":    event_item.kind = EVENT_HOST_POLL;
          "first_access": event_item.kind = EVENT_FIRST_ACCESS;
          "rx_clock_stop": begin
            event_item.kind = EVENT_RX_CLOCK_STOP;
            event_item.second_argument = second.atohex();
            if (tokens.size() != 4 || event_item.second_argument == 0) begin
              $display("FAIL %s:%0d rx_clock_stop needs a batch and a time", path, line_number);
              ok = 0;
            end
          end
          "usb_clock_stop": begin
            event_item.kind = EVENT_USB_CLOCK_STOP;
            event_item.second_argument = second.atohex();
            if (tokens.size() != 4 || event_item.second_argument == 0) begin
              $display("FAIL %s:%0d usb_clock_stop needs a batch and a time", path, line_number);
              ok = 0;
            end
          end
          "drift": begin
            event_item.kind = EVENT_DRIFT;
            // a negative drift may be written with a sign
            if (first.len() > 1 && first[0] == "-") begin
              second = first.substr(1, first.len() - 1);
              event_item.argument = 32'h0 - second.atohex();
            end
          end
          "reset": begin
            event_item.kind = EVENT_RESET;
            event_item.domain = domain_from_name(first);
            event_item.argument = second.atohex();
            if (event_item.domain == DOMAIN_NONE) begin
              $display("FAIL %s:%0d unknown reset domain %s", path, line_number, first);
              ok = 0;
            end
          end
          default: begin
            $display("FAIL %s:%0d unknown event %s", path, line_number, name);
            event_item.kind = EVENT_UNKNOWN;
            ok = 0;
          end
        endcase
        events.push_back(event_item);
      end else begin
        $display("FAIL %s:%0d unparsed line: %s", path, line_number, line);
        ok = 0;
        break;
      end
    end
    $fclose(fd);
    if (rows_left != 0) begin
      $display("FAIL %s ends inside a batch", path);
      ok = 0;
    end
    if (queries.size() == 0) begin
      $display("FAIL %s has no query", path);
      ok = 0;
    end
    return ok;
  endfunction

  function automatic bit read_expected(input string folder);
    int    fd;
    string line, tag, path;
    logic [31:0] a, b, c, d, e, f, g, h;
    logic [63:0] wide;
    int    query = 0;
    int    line_number;
    bit    ok = 1;
    tb_record_t    record;
    tb_status_t    status;
    tb_partition_t partition;
    tb_status_t    no_status;
    tb_partition_t no_partition;
    int            block_query = -1;           // blocks follow the stimulus order, and ids may repeat

    no_status = '0;
    no_partition = '0;
    for (int q = 0; q < queries.size(); q++) begin
      expected_record_first.push_back(0);
      expected_record_count.push_back(0);
      expected_status.push_back(no_status);
      for (int p = 0; p < 4; p++) expected_partitions.push_back(no_partition);
    end

    // records
    path = {folder, "/expected_records.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      return 0;
    end
    line_number = 0;
    query = 0;
    block_query = -1;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line_number++;
      line = strip_comment(line);
      if (token_count(line) == 0) continue;
      void'($sscanf(line, "%s", tag));
      if (tag == "Q") begin
        void'($sscanf(line, "Q %h", a));
        query = query_index(a[7:0], block_query + 1);
        block_query = query;
        if (query < 0) begin
          $display("FAIL %s:%0d query %0d not in the stimulus", path, line_number, query);
          ok = 0;
          break;
        end
        expected_record_first[query] = expected_records.size();
        expected_record_count[query] = 0;
        continue;
      end
      if (token_count(line) != 5 || $sscanf(line, "%h %h %h %h %h", a, b, wide, d, e) != 5) begin
        $display("FAIL %s:%0d unparsed line: %s", path, line_number, line);
        ok = 0;
        break;
      end
      record.key = a;
      record.count = b;
      record.sum = wide;
      record.min = d;
      record.max = e;
      if (expected_record_count[query] == 0) expected_record_first[query] = expected_records.size();
      expected_records.push_back(record);
      expected_record_count[query]++;
    end
    $fclose(fd);

    // status
    path = {folder, "/expected_status.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      return 0;
    end
    line_number = 0;
    query = 0;
    block_query = -1;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line_number++;
      line = strip_comment(line);
      if (token_count(line) == 0) continue;
      void'($sscanf(line, "%s", tag));
      if (tag == "Q") begin
        void'($sscanf(line, "Q %h", a));
        query = query_index(a[7:0], block_query + 1);
        block_query = query;
        if (query < 0) begin
          $display("FAIL %s:%0d query %0d not in the stimulus", path, line_number, query);
          ok = 0;
          break;
        end
      end else if (tag == "S" && $sscanf(line, "S %h %h %h %h %h", a, b, c, d, e) == 5) begin
        status.present = 1'b1;
        status.status = a[7:0];
        status.rows_committed = b;
        status.rows_spilled = c;
        status.runs = d;
        status.records = e;
        expected_status[query] = status;
      end else begin
        $display("FAIL %s:%0d unparsed line: %s", path, line_number, line);
        ok = 0;
        break;
      end
    end
    $fclose(fd);

    // partitions
    path = {folder, "/expected_partitions.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      return 0;
    end
    line_number = 0;
    query = 0;
    block_query = -1;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line_number++;
      line = strip_comment(line);
      if (token_count(line) == 0) continue;
      void'($sscanf(line, "%s", tag));
      if (tag == "Q") begin
        void'($sscanf(line, "Q %h", a));
        query = query_index(a[7:0], block_query + 1);
        block_query = query;
        if (query < 0) begin
          $display("FAIL %s:%0d query %0d not in the stimulus", path, line_number, query);
          ok = 0;
          break;
        end
      end else if (tag == "P" && $sscanf(line, "P %h %h %h %h %h %h %h %h", a, b, c, d, e, f, g, h) == 8 && a < 4) begin
        partition.present = 1'b1;
        partition.switch_row = b;
        partition.first_set_full = c;
        partition.hits = d;
        partition.inserts = e;
        partition.refused_threshold = f;
        partition.refused_set_full = g;
        partition.occupancy = h;
        expected_partitions[query * 4 + a] = partition;
      end else begin
        $display("FAIL %s:%0d unparsed line: %s", path, line_number, line);
        ok = 0;
        break;
      end
    end
    $fclose(fd);

    for (int q = 0; q < queries.size(); q++)
      if (!expected_status[q].present) begin
        $display("FAIL no expected status for query %0d", q);
        ok = 0;
      end
    return ok;
  endfunction

  function automatic tb_event_t make_event(input tb_event_kind_t kind, input int argument, input int query);
    tb_event_t item;
    item.kind = kind;
    item.domain = DOMAIN_NONE;
    item.argument = argument;
    item.second_argument = 0;
    item.query = query;
    return item;
  endfunction

  // LOOK-UP
  function automatic int query_index(input logic [7:0] id, input int first = 0);
    for (int i = first; i < queries.size(); i++) if (queries[i].id == id) return i;
    return -1;
  endfunction

  // Event batch numbers are sequence numbers within the event's query.
  function automatic int event_batch(input tb_event_t event_item);
    tb_query_t query;
    query = queries[event_item.query];
    for (int b = query.first_batch; b < query.first_batch + query.batch_count; b++)
      if (batches[b].sequence_number == event_item.argument[15:0]) return b;
    return -1;
  endfunction

  function automatic bit batch_has_event(input tb_event_kind_t kind, input int batch_index);
    foreach (events[i])
      if (events[i].kind == kind && event_batch(events[i]) == batch_index) return 1;
    return 0;
  endfunction

  function automatic bit query_has_event(input tb_event_kind_t kind, input int query, input int argument);
    foreach (events[i])
      if (events[i].kind == kind && events[i].query == query && events[i].argument == argument) return 1;
    return 0;
  endfunction

  // argument of the first event of a kind in a query, or the default
  function automatic int query_event_argument(input tb_event_kind_t kind, input int query, input int default_value);
    foreach (events[i])
      if (events[i].kind == kind && events[i].query == query) return events[i].argument;
    return default_value;
  endfunction

  function automatic int global_event_argument(input tb_event_kind_t kind, input int default_value);
    foreach (events[i])
      if (events[i].kind == kind) return events[i].argument;
    return default_value;
  endfunction

endpackage
