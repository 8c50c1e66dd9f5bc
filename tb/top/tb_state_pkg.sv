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
    logic             having_given;           // its H line was read
    logic [7:0]       having_control;         // as HAVING_CONTROL
    logic [63:0]      having_value;
    logic [23:0]      link_wait;              // LINK_WAIT written before the ARM
  } tb_query_t;

  typedef struct packed {
    logic [15:0] sequence_number;
    logic [7:0]  flags;
    logic [15:0] count;
    logic [31:0] first_row;
    logic [31:0] query;
  } tb_batch_t;

  typedef enum logic [4:0] {
    EVENT_CRC_ERROR, EVENT_DROP_BATCH, EVENT_RETURN_ERROR, EVENT_SRAM_DOUBLE,
    EVENT_HOST_ABORT, EVENT_RESET, EVENT_XOFF, EVENT_DRIFT, EVENT_RX_CLOCK_STOP,
    EVENT_HOST_POLL, EVENT_FIRST_ACCESS, EVENT_USB_CLOCK_STOP,
    EVENT_USB_HOST, EVENT_REGISTER_MAP, EVENT_TRACE, EVENT_HOST_ABORT_MERGE,
    EVENT_LANE_SLIP,
    EVENT_RX_LANE_SKEW, EVENT_RX_LANES_SILENT, EVENT_RX_LANE_FAILED, EVENT_RX_CLOCK_STOP_TRAINING,
    EVENT_RX_BOARD_LATE, EVENT_TX_RECEIVER_DEAD, EVENT_TX_XOFF_HOLD, EVENT_HOST_ABORT_TX_WAIT,
    EVENT_UNKNOWN, EVENT_HOST_ARM_ABORT, EVENT_LINE_ERROR, EVENT_FAR_END_NAK_FIRST, EVENT_ABORT_ON_LANES
  } tb_event_kind_t;

  // What a line error's corrupted symbol must decode as, at the lane's running disparity
  typedef enum logic [2:0] {
    LINE_DATA, LINE_K28_5, LINE_K27_7, LINE_K29_7, LINE_ERROR
  } tb_line_kind_t;

  typedef enum logic [2:0] {
    DOMAIN_ENGINE, DOMAIN_RX, DOMAIN_TX, DOMAIN_SRAM, DOMAIN_USB, DOMAIN_NONE
  } tb_domain_t;

  typedef struct packed {
    tb_event_kind_t kind;
    tb_domain_t     domain;
    logic [31:0]    argument;
    logic [31:0]    second_argument;         // rx_clock_stop, usb_clock_stop: microseconds; lane_slip: bits
    logic [31:0]    third_argument;          // trace: post-trigger count
    logic [31:0]    query;
  } tb_event_t;

  typedef struct packed {
    logic        present;
    logic [7:0]  status;
    logic [31:0] rows_committed;
    logic [31:0] rows_spilled;
    logic [31:0] runs;
    logic [31:0] records;
    logic [31:0] groups_filtered;            // after an abort, the most it can be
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
    logic [7:0]       having_control;
    logic [31:0]      groups_filtered;
    logic [63:0]      having_value;
  } tb_eoq_t;

  typedef struct packed {
    logic [1:0]  partition;
    logic [15:0] slot;
    logic [31:0] key;
  } tb_slot_t;

  // an egress batch, its bytes kept apart in a flat byte queue
  typedef struct packed {
    logic [31:0] query;
    logic [15:0] sequence_number;
    logic [7:0]  flags;
    logic [31:0] first_byte;
    logic [31:0] byte_count;
    logic [31:0] records;
    logic [31:0] total;                      // records up to this batch (expected list only)
    logic [31:0] filtered_below;             // dropped groups below its last key (expected list only)
    logic [31:0] acknowledged;               // batches acknowledged in time for it (received only)
    logic [31:0] acknowledged_early;         // batches the sender must have seen acknowledged (received only)
  } tb_egress_batch_t;

  // STIMULUS
  tb_query_t   queries[$];
  tb_batch_t   batches[$];
  logic [31:0] row_key[$];
  logic [31:0] row_value[$];
  tb_event_t   events[$];
  bit          lane_timing_given = 1'b0;     // an L line: sub-bit skew per lane and unsafe zone, ps
  int          lane_skew_ps [8];
  int          lane_unsafe_ps = 0;

  // EXPECTED RESULTS
  tb_record_t    expected_records[$];
  int            expected_record_first[$];
  int            expected_record_count[$];
  tb_status_t    expected_status[$];
  tb_status_t    expected_alternative[$];    // the other legal outcome of a link up next to the expiry
  tb_partition_t expected_partitions[$];     // query * 4 + partition

  tb_slot_t         expected_slots[$];
  int               expected_slot_first[$];
  int               expected_slot_count[$];
  tb_egress_batch_t expected_batches[$];
  int               expected_batch_first[$];
  int               expected_batch_count[$];
  logic [7:0]       expected_batch_bytes[$];
  logic [7:0]       expected_status_block[$][$]; // end-of-query payload of a completed query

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

  tb_egress_batch_t received_batches[$];     // every committed egress batch, frames included
  logic [7:0]       received_batch_bytes[$];
  int               egress_ack_batches[$];   // good ACKs built in the current epoch, batches covered
  realtime          egress_ack_time[$];      // and the time each was built
  realtime          egress_discard_time = -1.0; // first discard since the last sequence 0, or -1
  int               drained_query[$];
  tb_slot_t         drained_slots[$];        // table elements drained, with drained_query

  // CHECKS
  int checks_passed = 0;
  int checks_failed = 0;
  int failures_printed = 0;
  bit check_names = 1'b0;                    // +check_names lists every passing check

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      checks_passed++;
      if (check_names) $display("%t check: %s", $realtime, what);
    end else begin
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

  function automatic bit line_kind_from_name(input string name, output tb_line_kind_t kind);
    kind = LINE_DATA;
    case (name)
      "data":  kind = LINE_DATA;
      "K28.5": kind = LINE_K28_5;
      "K27.7": kind = LINE_K27_7;
      "K29.7": kind = LINE_K29_7;
      "error": kind = LINE_ERROR;
      default: return 0;
    endcase
    return 1;
  endfunction

  function automatic string line_kind_name(input tb_line_kind_t kind);
    case (kind)
      LINE_DATA:  return "data";
      LINE_K28_5: return "K28.5";
      LINE_K27_7: return "K27.7";
      LINE_K29_7: return "K29.7";
      default:    return "error";
    endcase
  endfunction

  function automatic tb_domain_t domain_from_name(input string name);
    if (name == "engine") return DOMAIN_ENGINE;
    if (name == "rx") return DOMAIN_RX;
    if (name == "tx") return DOMAIN_TX;
    if (name == "sram") return DOMAIN_SRAM;
    if (name == "usb") return DOMAIN_USB;
    return DOMAIN_NONE;
  endfunction

  // causes of abort_on_lanes
  localparam int LANES_ABORT_NONE   = 0;
  localparam int LANES_ABORT_HOST   = 1;
  localparam int LANES_ABORT_RETURN = 2;      // egress return pair constant 0
  localparam int LANES_ABORT_RESET  = 3;      // DOMAIN_RESET of the event's domain

  function automatic int lanes_abort_cause(input string name);
    if (name == "host") return LANES_ABORT_HOST;
    if (name == "return") return LANES_ABORT_RETURN;
    if (name inside {"engine", "rx", "tx", "sram"}) return LANES_ABORT_RESET;
    return LANES_ABORT_NONE;
  endfunction

  function automatic bit read_stimulus(input string path);
    int    fd;
    string line;
    string tag, name, first, second;
    string tokens[$];
    logic [31:0] a, b, c, d, e;
    logic [63:0] having_value;
    int    rows_left = 0;
    tb_query_t query;
    tb_batch_t batch;
    tb_event_t event_item;
    int    line_number = 0;
    bit    ok = 1;
    tb_line_kind_t line_kind;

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
      end else if (tag == "L") begin
        split_tokens(line, tokens);
        if (tokens.size() != 10 || queries.size() != 0) begin
          $display("FAIL %s:%0d bad lane timing line", path, line_number);
          ok = 0;
          break;
        end
        for (int l = 0; l < 8; l++) lane_skew_ps[l] = tokens[1 + l].atohex();
        lane_unsafe_ps = tokens[9].atohex();
        lane_timing_given = 1'b1;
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
        query.having_given = 1'b0;
        query.having_control = 8'h0;
        query.having_value = 64'h0;
        query.link_wait = 24'(groupby_registers_pkg::LINK_WAIT_RESET);
        queries.push_back(query);
      end else if (tag == "H") begin
        if (queries.size() == 0 || queries[queries.size() - 1].having_given || queries[queries.size() - 1].batch_count != 0
            || token_count(line) != 5 || $sscanf(line, "H %h %h %h %h", a, b, c, having_value) != 4 || a > 1 || b > 1 || c > 5) begin
          $display("FAIL %s:%0d bad HAVING line", path, line_number);
          ok = 0;
          break;
        end
        queries[queries.size() - 1].having_given = 1'b1;
        queries[queries.size() - 1].having_control = {3'b000, c[2:0], b[0], a[0]};
        queries[queries.size() - 1].having_value = having_value;
      end else if (tag == "W") begin
        if (queries.size() == 0 || !queries[queries.size() - 1].having_given || queries[queries.size() - 1].batch_count != 0
            || token_count(line) != 2 || $sscanf(line, "W %h", a) != 1 || a > 32'hFF_FFFF) begin
          $display("FAIL %s:%0d bad LINK_WAIT line", path, line_number);
          ok = 0;
          break;
        end
        queries[queries.size() - 1].link_wait = a[23:0];
      end else if (tag == "B") begin
        if (queries.size() == 0 || !queries[queries.size() - 1].having_given || $sscanf(line, "B %h %h %h", a, b, c) != 3) begin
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
        event_item.third_argument = 0;
        case (name)
          "crc_error":    event_item.kind = EVENT_CRC_ERROR;
          "drop_batch":   event_item.kind = EVENT_DROP_BATCH;
          "return_error": event_item.kind = EVENT_RETURN_ERROR;
          "sram_double":  event_item.kind = EVENT_SRAM_DOUBLE;
          "host_abort":   event_item.kind = EVENT_HOST_ABORT;
          "host_abort_merge": event_item.kind = EVENT_HOST_ABORT_MERGE;
          "xoff":         event_item.kind = EVENT_XOFF;
          "host_poll":    event_item.kind = EVENT_HOST_POLL;
          "first_access": event_item.kind = EVENT_FIRST_ACCESS;
          "usb_host":     event_item.kind = EVENT_USB_HOST;
          "register_map": event_item.kind = EVENT_REGISTER_MAP;
          "rx_lane_failed":     event_item.kind = EVENT_RX_LANE_FAILED;
          "rx_board_late":      event_item.kind = EVENT_RX_BOARD_LATE;
          "tx_receiver_dead":   event_item.kind = EVENT_TX_RECEIVER_DEAD;
          "host_abort_tx_wait": event_item.kind = EVENT_HOST_ABORT_TX_WAIT;
          "far_end_nak_first":  event_item.kind = EVENT_FAR_END_NAK_FIRST;
          "rx_lane_skew", "rx_lanes_silent", "rx_clock_stop_training", "tx_xoff_hold": begin
            event_item.kind = (name == "rx_lane_skew") ? EVENT_RX_LANE_SKEW
                            : (name == "rx_lanes_silent") ? EVENT_RX_LANES_SILENT
                            : (name == "rx_clock_stop_training") ? EVENT_RX_CLOCK_STOP_TRAINING : EVENT_TX_XOFF_HOLD;
            event_item.second_argument = second.atohex();
            if (tokens.size() != 4) begin
              $display("FAIL %s:%0d %s needs two arguments", path, line_number, name);
              ok = 0;
            end
          end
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
          "lane_slip": begin
            event_item.kind = EVENT_LANE_SLIP;
            event_item.second_argument = second.atohex();
            if (tokens.size() != 4 || event_item.argument > 7 || event_item.second_argument == 0) begin
              $display("FAIL %s:%0d lane_slip needs a lane and a number of bits", path, line_number);
              ok = 0;
            end
          end
          "line_error": begin
            // batch, column and {kind, lane, mask} in the three arguments
            event_item.kind = EVENT_LINE_ERROR;
            if (tokens.size() != 7 || !line_kind_from_name(tokens[6], line_kind)) begin
              $display("FAIL %s:%0d line_error needs a batch, a column, a lane, a mask and a kind", path, line_number);
              ok = 0;
            end else begin
              event_item.second_argument = tokens[3].atohex();
              event_item.third_argument = {5'd0, line_kind, 8'(tokens[4].atohex()), 16'(tokens[5].atohex())};
            end
          end
          "trace": begin
            event_item.kind = EVENT_TRACE;
            if (tokens.size() != 5) begin
              $display("FAIL %s:%0d trace needs a probe group, a trigger source and a post-trigger count", path, line_number);
              ok = 0;
            end else begin
              event_item.second_argument = tokens[3].atohex();
              event_item.third_argument = tokens[4].atohex();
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
          "host_arm_abort": event_item.kind = EVENT_HOST_ARM_ABORT;
          // abort_on_lanes CAUSE BATCHES, the cause host, return or a domain other than usb
          "abort_on_lanes": begin
            event_item.kind = EVENT_ABORT_ON_LANES;
            event_item.domain = domain_from_name(first);
            event_item.second_argument = lanes_abort_cause(first);
            event_item.argument = second.atohex();
            if (tokens.size() != 4 || event_item.second_argument == LANES_ABORT_NONE) begin
              $display("FAIL %s:%0d abort_on_lanes needs a cause (host, return, engine, rx, tx, sram) and a batch count", path, line_number);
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

  // An S or A line of expected_status.txt
  function automatic tb_status_t status_line(input logic [31:0] status, rows_committed, rows_spilled, runs,
                                             records, groups_filtered);
    return '{present: 1'b1, status: status[7:0], rows_committed: rows_committed, rows_spilled: rows_spilled,
             runs: runs, records: records, groups_filtered: groups_filtered};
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
    tb_partition_t partition;
    tb_status_t    no_status;
    tb_partition_t no_partition;
    logic [7:0]    empty_block[$];
    int            block_query = -1;           // blocks follow the stimulus order, and ids may repeat

    no_status = '0;
    no_partition = '0;
    for (int q = 0; q < queries.size(); q++) begin
      expected_record_first.push_back(0);
      expected_record_count.push_back(0);
      expected_status.push_back(no_status);
      expected_alternative.push_back(no_status);
      for (int p = 0; p < 4; p++) expected_partitions.push_back(no_partition);
      expected_slot_first.push_back(0);
      expected_slot_count.push_back(0);
      expected_batch_first.push_back(0);
      expected_batch_count.push_back(0);
      expected_status_block.push_back(empty_block);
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
      end else if (tag == "S" && token_count(line) == 7 && $sscanf(line, "S %h %h %h %h %h %h", a, b, c, d, e, f) == 6) begin
        expected_status[query] = status_line(a, b, c, d, e, f);
      end else if (tag == "A" && token_count(line) == 7 && $sscanf(line, "A %h %h %h %h %h %h", a, b, c, d, e, f) == 6
                   && expected_status[query].present) begin
        expected_alternative[query] = status_line(a, b, c, d, e, f);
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

    ok = ok && read_expected_slots({folder, "/expected_slots.txt"});
    ok = ok && read_expected_batches({folder, "/expected_batches.txt"});

    for (int q = 0; q < queries.size(); q++)
      if (!expected_status[q].present) begin
        $display("FAIL no expected status for query %0d", q);
        ok = 0;
      end
    return ok;
  endfunction

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  // A field of 1 to 8 hex digits, since %h would also take x and z.
  function automatic bit hex_field(input string text, output logic [31:0] value);
    value = '0;
    if (text.len() == 0 || text.len() > 8) return 0;
    for (int i = 0; i < text.len(); i++) begin
      if (hex_digit(text[i]) < 0) return 0;
      value = {value[27:0], 4'(hex_digit(text[i]))};
    end
    return 1;
  endfunction

  function automatic bit hex_fields(input string line, input int count, ref logic [31:0] values[$]);
    string tokens[$];
    logic [31:0] value;
    split_tokens(line, tokens);
    values.delete();
    if (tokens.size() != count + 1) return 0;
    for (int i = 1; i <= count; i++) begin
      if (!hex_field(tokens[i], value)) return 0;
      values.push_back(value);
    end
    return 1;
  endfunction

  // Appends the bytes of a hex string, two digits a byte. Returns 0 on a bad digit.
  function automatic bit push_hex_bytes(input string text, ref logic [7:0] bytes[$]);
    int high, low;
    if (text.len() % 2 != 0) return 0;
    for (int i = 0; i < text.len(); i += 2) begin
      high = hex_digit(text[i]);
      low = hex_digit(text[i + 1]);
      if (high < 0 || low < 0) return 0;
      bytes.push_back(8'(16 * high + low));
    end
    return 1;
  endfunction

  function automatic bit read_expected_slots(input string path);
    int       fd;
    string    line, tag;
    logic [31:0] fields[$];
    int       query = -1;
    int       block_query = -1;
    int       line_number = 0;
    tb_slot_t slot;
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
      if (tag == "Q" && hex_fields(line, 1, fields) && fields[0] < 256) begin
        query = query_index(fields[0][7:0], block_query + 1);
        block_query = query;
        if (query < 0) begin
          $display("FAIL %s:%0d query %h not in the stimulus", path, line_number, fields[0][7:0]);
          $fclose(fd);
          return 0;
        end
        expected_slot_first[query] = expected_slots.size();
      end else if (tag == "T" && query >= 0 && hex_fields(line, 3, fields) && fields[0] < 4 && fields[1] < 65536) begin
        slot.partition = fields[0][1:0];
        slot.slot = fields[1][15:0];
        slot.key = fields[2];
        expected_slots.push_back(slot);
        expected_slot_count[query]++;
      end else begin
        $display("FAIL %s:%0d unparsed line: %s", path, line_number, line);
        $fclose(fd);
        return 0;
      end
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit read_expected_batches(input string path);
    int    fd;
    string line, tag, text;
    logic [31:0] fields[$];
    int    query = -1;
    int    block_query = -1;
    int    line_number = 0;
    int    open_batch = -1;                  // batch whose D lines are being read
    int    total = 0;
    bit    ok = 1;
    logic [7:0] block[$];
    tb_egress_batch_t batch;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      return 0;
    end
    while (ok && !$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line_number++;
      line = strip_comment(line);
      if (token_count(line) == 0) continue;
      void'($sscanf(line, "%s", tag));
      if (tag == "D" && open_batch >= 0 && token_count(line) == 2) begin
        void'($sscanf(line, "D %s", text));
        ok = push_hex_bytes(text, expected_batch_bytes);
        if (ok && expected_batch_bytes.size() > expected_batches[open_batch].first_byte + expected_batches[open_batch].byte_count)
          ok = 0;
        if (!ok) break;
        continue;
      end
      if (!close_expected_batch(open_batch, path, line_number)) begin
        ok = 0;
        break;
      end
      open_batch = -1;
      if (tag == "Q" && hex_fields(line, 1, fields) && fields[0] < 256) begin
        query = query_index(fields[0][7:0], block_query + 1);
        block_query = query;
        if (query < 0) begin
          $display("FAIL %s:%0d query %h not in the stimulus", path, line_number, fields[0][7:0]);
          ok = 0;
          break;
        end
        expected_batch_first[query] = expected_batches.size();
        total = 0;
      end else if (tag == "B" && query >= 0 && hex_fields(line, 5, fields) && fields[1] > 0 && fields[1] <= 1024 && fields[2] > 0) begin
        total += fields[2];
        batch = '0;
        batch.query = query;
        batch.sequence_number = fields[0][15:0];
        batch.first_byte = expected_batch_bytes.size();
        batch.byte_count = fields[1];
        batch.records = fields[2];
        batch.total = fields[3];
        batch.filtered_below = fields[4];
        ok = fields[3] == total && fields[0] == expected_batch_count[query];
        open_batch = expected_batches.size();
        expected_batches.push_back(batch);
        expected_batch_count[query]++;
      end else if (tag == "F" && query >= 0 && token_count(line) == 2 && expected_status_block[query].size() == 0) begin
        void'($sscanf(line, "F %s", text));
        block.delete();
        ok = push_hex_bytes(text, block) && block.size() == 48;
        expected_status_block[query] = block;
      end else ok = 0;
      if (!ok) break;
    end
    $fclose(fd);
    if (ok) ok = close_expected_batch(open_batch, path, line_number);
    if (!ok) $display("FAIL %s:%0d unparsed or inconsistent line: %s", path, line_number, line);
    return ok;
  endfunction

  // A batch's D lines must give exactly its byte count, in whole records.
  function automatic bit close_expected_batch(input int index, input string path, input int line_number);
    tb_egress_batch_t batch;
    int records;
    if (index < 0) return 1;
    batch = expected_batches[index];
    if (expected_batch_bytes.size() != batch.first_byte + batch.byte_count) begin
      $display("FAIL %s:%0d batch %0d has %0d bytes, %0d announced", path, line_number, batch.sequence_number,
               expected_batch_bytes.size() - batch.first_byte, batch.byte_count);
      return 0;
    end
    records = compact_record_count(expected_batch_bytes, batch.first_byte, batch.byte_count);
    if (records != batch.records) begin
      $display("FAIL %s:%0d batch %0d splits into %0d records, %0d announced", path, line_number, batch.sequence_number,
               records, batch.records);
      return 0;
    end
    return 1;
  endfunction

  function automatic tb_event_t make_event(input tb_event_kind_t kind, input int argument, input int query);
    tb_event_t item;
    item.kind = kind;
    item.domain = DOMAIN_NONE;
    item.argument = argument;
    item.second_argument = 0;
    item.third_argument = 0;
    item.query = query;
    return item;
  endfunction

  // EGRESS RECEIVER HOOK
  // Called by the receiver for every committed egress batch, with its frame bytes from
  // the first header byte on. The batch belongs to the query armed at that time.
  function automatic void egress_batch_committed(input logic [15:0] sequence_number, input logic [7:0] flags,
                                                 input int byte_count, input logic [7:0] frame[$]);
    tb_egress_batch_t batch;
    batch = '0;
    batch.query = armed_query;
    batch.sequence_number = sequence_number;
    batch.flags = flags;
    batch.first_byte = received_batch_bytes.size();
    batch.byte_count = byte_count;
    batch.acknowledged = acknowledged_before_frame(byte_count);
    batch.acknowledged_early = acknowledged_before_discard();
    // A new epoch starts at sequence 0 and ACKs built before it belong to the last one.
    // The counts above are taken first, because after an abort the end-of-query frame
    // can open a new epoch while the records it counts were acknowledged in the last.
    if (sequence_number == 0) begin
      egress_ack_batches.delete();
      egress_ack_time.delete();
      egress_discard_time = -1.0;
    end
    if (frame.size() < 8 + byte_count) begin
      check(0, $sformatf("egress batch %h of %0d bytes in a frame of %0d", sequence_number, byte_count, frame.size()));
      return;
    end
    for (int i = 0; i < byte_count; i++) received_batch_bytes.push_back(frame[8 + i]);
    batch.records = flags[tb_link_pkg::FLAG_EOQ] ? 0 : compact_record_count(received_batch_bytes, batch.first_byte, byte_count);
    received_batches.push_back(batch);
  endfunction

  // Called by the receiver for every ACK it builds whose CRC is good.
  function automatic void egress_ack_built(input int batches);
    egress_ack_batches.push_back(batches);
    egress_ack_time.push_back($realtime);
  endfunction

  // Batches that the sender can have seen acknowledged before it wrote the records-sent
  // field of the frame just committed. An ACK takes 50 bit times of 6.67 ns on the
  // return pair, and the field (payload column 2) left the sender at least one column
  // more than the payload columns before the frame's last column arrived, at 2.5 tx
  // cycles a column. The figures are rounded down, so that the count is never too low.
  localparam realtime ACK_MESSAGE_NS = 320.0;
  localparam realtime COLUMN_NS      = 16.6;

  function automatic int acknowledged_before_frame(input int byte_count);
    realtime latest;
    int      acknowledged = 0;
    latest = $realtime - ACK_MESSAGE_NS - COLUMN_NS * (1 + (byte_count + 3) / 4);
    foreach (egress_ack_batches[i])
      if (egress_ack_time[i] <= latest && egress_ack_batches[i] > acknowledged) acknowledged = egress_ack_batches[i];
    return acknowledged;
  endfunction

  // Called at the abort's egress flush and at a tx reset. The sender's records-sent
  // figure is fixed once it has discarded its unacknowledged batches, which is no
  // earlier than the first of these.
  function automatic void egress_discard();
    if (egress_discard_time < 0.0) egress_discard_time = $realtime;
  endfunction

  // Batches that the sender must have seen acknowledged before it discarded the rest.
  // From the cycle the receiver builds an ACK, its 50 bits and the output register take
  // 52 tx cycles, the return pair decode and the window registers 10 and freeing 8
  // batches 7 more, 69 cycles of 6.67 ns (460 ns). The freed count's crossing takes 5
  // engine cycles and the engine's count follows it a batch a cycle, 13 cycles of 20 ns
  // (260 ns). The sum is rounded up to 750 ns, so the count is never too high.
  localparam realtime ACK_SEEN_NS = 750.0;

  function automatic int acknowledged_before_discard();
    int acknowledged = 0;
    if (egress_discard_time < 0.0) return 0;
    foreach (egress_ack_batches[i])
      if (egress_ack_time[i] <= egress_discard_time - ACK_SEEN_NS && egress_ack_batches[i] > acknowledged)
        acknowledged = egress_ack_batches[i];
    return acknowledged;
  endfunction

  // Records in a compact payload, found from the header bytes alone, or -1 when the
  // bytes do not end on a record boundary.
  function automatic int compact_record_count(ref logic [7:0] bytes[$], input int first, input int byte_count);
    int position = 0;
    int records = 0;
    logic [7:0] header;
    while (position < byte_count) begin
      header = bytes[first + position];
      position += 2 + int'(header[1:0]);
      case (header[3:2])
        2'd0: position += 4;
        2'd1: position += 8;
        2'd2: position += 8 + ((header[7:6] == 2'd3) ? 8 : 4 + int'(header[7:6]));
        default: position += 1 + int'(header[5:4]) + 8 + ((header[7:6] == 2'd3) ? 8 : 4 + int'(header[7:6]));
      endcase
      records++;
    end
    return (position == byte_count) ? records : -1;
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
