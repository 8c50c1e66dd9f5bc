// Far-end link receiver: lane alignment, deskew, batch checks, exactly-once commit and return messages.
module tb_link_receiver
  import tb_link_pkg::*;
  import tb_state_pkg::*;
#(
  parameter int LANES   = 4,
  parameter int SAMPLES = 4,                 // return-pair samples per clock
  parameter bit INGRESS = 1'b0               // behave as the engine's ingress receiver (loopback self-test)
) (
  input  logic                    clk,
  input  logic [LANES-1:0][3:0]   lane_word,
  output logic [SAMPLES-1:0]      return_samples,
  input  logic                    arm,           // ingress emulation only
  input  logic [7:0]              arm_query_id,
  output logic                    link_up
);

  localparam int HEADER_COLUMNS  = 8 / LANES;
  localparam int ROW_BYTES       = 8;       // ingress payload, counted in rows
  localparam int ROWS_MAX        = 256;
  localparam int BATCH_BYTES_MAX = 1024;    // egress payload, counted in bytes
  localparam int STATUS_BYTES    = 48;
  localparam int ERROR_RUN_LOSS  = 4;
  localparam int FRAMES_KEPT     = 64;

  decode_entry_t decode_table [1024];

  // LANE ALIGNMENT
  logic [9:0] window    [LANES];
  int         bit_count [LANES];
  bit         aligned   [LANES];
  bit         disparity [LANES];
  int         error_run [LANES];
  logic [9:0] lane_queue [LANES][$];         // {error, k, byte}
  int         realignments = 0;
  int         sync_losses = 0;

  // FRAMING
  typedef enum int {HUNT, BODY} frame_state_t;
  frame_state_t frame_state = HUNT;
  int           column_index;
  int           payload_columns;
  bit           frame_bad;
  logic [7:0]   frame_bytes[$];
  int           garbage_symbols = 0;

  // PROTOCOL STATE
  logic [7:0]  epoch = 8'h00;
  bit          epoch_valid = 1'b0;
  logic [15:0] expected = 16'h0000;
  bit          nak_pending = 1'b0;
  int          ack_repeat = 0;
  bit          armed = 1'b0;               // ingress emulation
  logic [7:0]  query_id = 8'h00;
  bit          epoch_confirmed = 1'b0;
  int          protocol_errors = 0;

  // RECORD STREAM
  // Each batch decodes alone from key 0. The state below follows the open query and
  // checks the rules that join batches: ascending keys, the close rule and replays.
  typedef logic [7:0] frame_t[$];
  int          query_mark = -1;             // open_query_first when the state was cleared
  bit          query_has_batch = 1'b0;
  logic [31:0] query_last_key;
  int          last_batch_bytes;
  int          batch_boundaries[$];         // records of the open query at each batch end
  frame_t      committed_frames[int];       // sequence number -> batch, current epoch
  int          malformed_records = 0;
  int          replays_compared = 0;

  // RETURN PAIR
  bit          message_bits[$];
  bit          sample_queue[$];
  bit          return_disparity = 1'b0;
  bit          xoff_level = 1'b0;
  int          xoff_percent = 0;
  int          xoff_timer = 0;
  int          message_index = 0;
  int          message_query = -1;
  int          corrupt_index = -1;
  int          sample_phase = 0;
  int          corrupted_messages = 0;

  // RETURN PAIR PAUSE
  // Armed by the host before a tx reset. Once the lanes are constant 0 the return pair
  // is held low. A new message starts when resume_countdown, loaded by the host as the
  // reset is released, reaches 0, or in the cycle in which the lanes come back.
  bit          resume_on_lanes = 1'b0;
  bit          return_paused = 1'b0;
  int          resume_countdown = -1;
  int          dead_cycles = 0;
  int          resumptions = 0;
  realtime     resume_time = 0;

  // DEAD RECEIVER AND XOFF HOLD
  // A dead receiver takes no batch and answers none, while its return pair stays in
  // sync and sends STATUS. An XOFF hold raises XOFF for the given cycles while every
  // batch that still arrives is committed and acknowledged.
  bit          receiver_dead = 1'b0;
  int          dead_batches = 0;              // good batches seen while dead
  realtime     dead_first_start = -1.0;       // start and end column of the first of them
  realtime     dead_first_end = -1.0;
  realtime     frame_start_time = 0.0;
  int          xoff_hold_cycles = 0;

  // SENDINGS
  // Every sending of an egress batch is compared with the first sending of its epoch
  // and sequence number, whether it is committed, NAKed or dropped as a duplicate.
  frame_t      first_sendings[int];         // sequence number -> frame, sending epoch only
  int          sending_counts[int];
  logic [7:0]  sending_epoch = 8'h00;
  bit          sending_epoch_valid = 1'b0;
  int          sendings_compared = 0;
  int          first_sendings_naked = 0;

  // ACKNOWLEDGE DURING A RESEND
  // ACKs built while a batch is being received, kept until its end column decides
  // whether it was a third or later sending of a batch that they cover.
  logic [15:0] frame_ack_sequence[$];
  realtime     frame_ack_time[$];
  int          resend_overlaps = 0;         // of the armed query
  bit          overlap_plant = 1'b0;        // a planted fault that ignores every ACK

  // BATCH CUTS
  // A start column commits the sender to the whole batch. Only an engine or tx reset may
  // cut it, so the testbench raises lanes_reset_level from its DOMAIN_RESET write of bit 0
  // or 2 until the write that clears them, and counts those writes.
  bit          lanes_reset_level = 1'b0;
  int          lanes_reset_count = 0;
  int          frame_reset_count = 0;
  bit          frame_cut_seen = 1'b0;
  int          start_columns = 0;
  int          batches_cut = 0;
  int          cuts_excused = 0;

  // RETURN PAIR HELD LOW
  bit          return_held = 1'b0;

  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("link_trace");
    build_decode_table(decode_table);
    for (int l = 0; l < LANES; l++) begin
      window[l] = '0;
      bit_count[l] = 0;
      aligned[l] = 1'b0;
      disparity[l] = 1'b0;
      error_run[l] = 0;
    end
    if (!$value$plusargs("return_phase=%d", sample_phase)) sample_phase = 1;
    sample_phase = sample_phase % SAMPLES;
    for (int i = 0; i < sample_phase; i++) sample_queue.push_back(1'b1);
    return_samples = '1;
  end

  // The egress far end keeps its epoch and expected sequence through a loss of lane
  // sync, or a replay of sequence 0 whose ACK was lost would be taken twice.
  function automatic void lose_sync();
    if (frame_state == BODY) batch_cut("lane sync lost");
    for (int l = 0; l < LANES; l++) begin
      aligned[l] = 1'b0;
      lane_queue[l].delete();
    end
    frame_state = HUNT;
    sync_losses++;
  endfunction

  function automatic void take_symbol(input int l);
    decode_entry_t entry;
    bit            valid_here;
    bit            valid_other;
    entry = decode_table[window[l]];
    valid_here = disparity[l] ? entry[10] : entry[9];
    valid_other = disparity[l] ? entry[9] : entry[10];
    if (valid_here || valid_other) begin
      if (ones(window[l], 10) == 6) disparity[l] = 1'b1;
      else if (ones(window[l], 10) == 4) disparity[l] = 1'b0;
      error_run[l] = valid_here ? 0 : error_run[l] + 1;
      lane_queue[l].push_back({!valid_here, entry[8:0]});
    end else begin
      error_run[l]++;
      lane_queue[l].push_back({1'b1, 9'h000});
    end
    if (error_run[l] >= ERROR_RUN_LOSS) lose_sync();
  endfunction

  function automatic void take_bit(input int l, input bit value);
    window[l] = {value, window[l][9:1]};
    if (window[l] == COMMA_MINUS || window[l] == COMMA_PLUS) begin
      if (aligned[l] && bit_count[l] != 9) realignments++;
      aligned[l] = 1'b1;
      bit_count[l] = 0;
      disparity[l] = (window[l] == COMMA_MINUS);
      error_run[l] = 0;
      lane_queue[l].push_back({1'b0, SYMBOL_COMMA});
    end else if (aligned[l]) begin
      bit_count[l]++;
      if (bit_count[l] == 10) begin
        bit_count[l] = 0;
        take_symbol(l);
      end
    end
  endfunction

  // BATCH CUTS
  function automatic string column_text(input logic [9:0] symbols[LANES]);
    string text = "";
    for (int l = 0; l < LANES; l++)
      text = {text, (l == 0) ? "" : " ", symbols[l][9] ? "error" : $sformatf("%s%02h", symbols[l][8] ? "K" : "D", symbols[l][7:0])};
    return text;
  endfunction

  function automatic void batch_cut(input string what);
    string batch;
    if (INGRESS || frame_cut_seen) return;
    frame_cut_seen = 1'b1;
    batches_cut++;
    if (lanes_reset_level || lanes_reset_count != frame_reset_count) begin
      cuts_excused++;
      if (trace) $display("%t %m: batch cut during an engine or tx reset: %s", $realtime, what);
      return;
    end
    batch = (column_index >= HEADER_COLUMNS) ? $sformatf("%h of epoch %h", {frame_bytes[1], frame_bytes[0]}, frame_bytes[6])
                                             : "with its header not yet received";
    check(0, $sformatf("egress batch %s cut at column %0d after its start column (end column at %0d, started %0.3f us): %s",
                       batch, column_index + 1, (column_index >= HEADER_COLUMNS) ? HEADER_COLUMNS + payload_columns + 1 : -1,
                       frame_start_time / 1000.0, what));
  endfunction

  // Remaining columns of the batch being received before its end column, -2 while its
  // header is still to come and -1 between batches.
  function automatic int columns_to_end();
    if (frame_state != BODY) return -1;
    if (column_index < HEADER_COLUMNS) return -2;
    return HEADER_COLUMNS + payload_columns - column_index;
  endfunction

  function automatic logic [15:0] frame_sequence();
    return (frame_state == BODY && column_index >= HEADER_COLUMNS) ? {frame_bytes[1], frame_bytes[0]} : 16'hFFFF;
  endfunction

  // SENDINGS
  // Returns the sending number of the frame just received, 1 for the first.
  function automatic int compare_sending(input int payload_bytes);
    logic [15:0] sequence_number = {frame_bytes[1], frame_bytes[0]};
    logic [7:0]  batch_epoch = frame_bytes[6];
    frame_t      first;
    int          key = int'(sequence_number);
    int          difference = -1;
    int          offset;
    string       part;
    if (!sending_epoch_valid || batch_epoch != sending_epoch) begin
      first_sendings.delete();
      sending_counts.delete();
      sending_epoch = batch_epoch;
      sending_epoch_valid = 1'b1;
    end
    if (!first_sendings.exists(key)) begin
      first_sendings[key] = frame_bytes;
      sending_counts[key] = 1;
      if (first_sendings.exists(int'(sequence_number - 16'(FRAMES_KEPT)))) begin
        first_sendings.delete(int'(sequence_number - 16'(FRAMES_KEPT)));
        sending_counts.delete(int'(sequence_number - 16'(FRAMES_KEPT)));
      end
      return 1;
    end
    sending_counts[key]++;
    sendings_compared++;
    first = first_sendings[key];
    for (int i = 0; i < frame_bytes.size() && i < first.size() && difference < 0; i++)
      if (frame_bytes[i] !== first[i]) difference = i;
    if (difference < 0 && frame_bytes.size() != first.size())
      difference = (frame_bytes.size() < first.size()) ? frame_bytes.size() : first.size();
    if (difference >= 0) begin
      offset = difference;
      part = "header";
      if (offset >= 8 && offset < 8 + payload_bytes) begin
        offset -= 8;
        part = "payload";
      end else if (offset >= 8) begin
        offset -= 8 + payload_bytes;
        part = "trailer";
      end
      check(0, $sformatf("egress batch %h of epoch %h, sending %0d: %s byte %0d is %s, %s in the first sending (%0d and %0d frame bytes)",
                         sequence_number, batch_epoch, sending_counts[key], part, offset,
                         (difference < frame_bytes.size()) ? $sformatf("%02h", frame_bytes[difference]) : "missing",
                         (difference < first.size()) ? $sformatf("%02h", first[difference]) : "missing",
                         frame_bytes.size(), first.size()));
    end else checks_passed++;
    return sending_counts[key];
  endfunction

  // An ACK that covers the batch and reaches the sender before the batch's last column
  // has left it. The far end receives a column about 0.2 us after the sender queues it,
  // and an ACK reaches the sender about 0.35 us after it is built, so an ACK built more
  // than 1 us before the end column arrives is taken as arriving during the sending.
  localparam realtime ACK_BEFORE_END_NS = 1000.0;

  function automatic void note_resend_overlap(input logic [15:0] sequence_number, input int sending);
    if (sending < 3 || overlap_plant) return;
    foreach (frame_ack_sequence[i])
      if (16'(frame_ack_sequence[i] - sequence_number) < 16'h8000 && frame_ack_time[i] <= $realtime - ACK_BEFORE_END_NS) begin
        resend_overlaps++;
        $display("%t far end: ACK(%h) built %0.2f us into sending %0d of batch %h, %0.2f us before its end column",
                 $realtime, frame_ack_sequence[i], (frame_ack_time[i] - frame_start_time) / 1000.0, sending,
                 sequence_number, ($realtime - frame_ack_time[i]) / 1000.0);
        return;
      end
  endfunction

  function automatic bit nak_first_mode();
    return !INGRESS && armed_query >= 0 && query_event_argument(EVENT_FAR_END_NAK_FIRST, armed_query, 0) != 0;
  endfunction

  // BATCH EVALUATION
  function automatic logic [31:0] bytes_le32(input int offset);
    return {frame_bytes[offset + 3], frame_bytes[offset + 2], frame_bytes[offset + 1], frame_bytes[offset]};
  endfunction

  // RECORD DECODING
  function automatic logic [63:0] field_le(input int position, input int length);
    logic [63:0] value = '0;
    for (int i = 0; i < length; i++) value[8 * i +: 8] = frame_bytes[position + i];
    return value;
  endfunction

  function automatic logic [63:0] sign_extend(input logic [63:0] value, input int length);
    if (length < 8 && value[8 * length - 1]) value = value | (~64'h0 << (8 * length));
    return value;
  endfunction

  function automatic int unsigned_length(input logic [31:0] value);
    int length = 1;
    while (length < 4 && (value >> (8 * length)) != 0) length++;
    return length;
  endfunction

  function automatic int signed_length(input logic [63:0] value);
    int length = 1;
    logic signed [63:0] shifted;
    forever begin
      shifted = $signed(value) >>> (8 * length - 1);
      if (length == 8 || shifted == 0 || shifted == -1) return length;
      length++;
    end
  endfunction

  function automatic int rest_bytes(input logic [1:0] code);
    return (code == 2'd3) ? 8 : 4 + int'(code);
  endfunction

  function automatic logic [1:0] rest_code(input logic [63:0] rest);
    int length = signed_length(rest);
    return (length <= 4) ? 2'd0 : (length == 5) ? 2'd1 : (length == 6) ? 2'd2 : 2'd3;
  endfunction

  // Length of a record as the coder must send it after previous_key.
  function automatic int record_length(input tb_record_t record, input logic [31:0] previous_key);
    int length = 1 + unsigned_length(record.key - previous_key);
    if (record.count == 1) return length + 4;
    if (record.count == 2) return length + 8;
    if (record.count > 3) length += unsigned_length(record.count);
    return length + 8 + rest_bytes(rest_code(record.sum - sign_extend({32'h0, record.min}, 4)
                                                   - sign_extend({32'h0, record.max}, 4)));
  endfunction

  // Decodes the record at position and moves past it. Returns "" or the fault.
  function automatic string decode_record(input int limit, inout int position, input logic [31:0] previous_key,
                                          input bit first, output tb_record_t record);
    logic [7:0]  header;
    int          key_length, count_class, count_length, length;
    logic [31:0] difference;
    logic [63:0] minimum, maximum, rest;

    record = '0;
    header = frame_bytes[position];
    key_length = int'(header[1:0]) + 1;
    count_class = int'(header[3:2]);
    count_length = int'(header[5:4]) + 1;
    if (count_class < 3 && header[5:4] != 0) return $sformatf("header %h has a count length without a count field", header);
    if (count_class < 2 && header[7:6] != 0) return $sformatf("header %h has a rest length without a rest field", header);
    length = 1 + key_length + ((count_class == 3) ? count_length : 0)
           + ((count_class == 0) ? 4 : (count_class == 1) ? 8 : 8 + rest_bytes(header[7:6]));
    if (position + length > limit) return $sformatf("record of %0d bytes runs past the byte count", length);
    position++;

    // key
    difference = field_le(position, key_length);
    position += key_length;
    if (key_length != unsigned_length(difference)) return $sformatf("key field of %0d bytes for %h", key_length, difference);
    if (!first && difference == 0) return "key difference 0 after the first record";
    if ({1'b0, previous_key} + {1'b0, difference} > 33'hFFFF_FFFF) return "key beyond 32 bits";
    record.key = previous_key + difference;

    // count
    record.count = count_class + 1;
    if (count_class == 3) begin
      record.count = field_le(position, count_length);
      position += count_length;
      if (count_length != unsigned_length(record.count)) return $sformatf("count field of %0d bytes for %0d", count_length, record.count);
      if (record.count < 4) return $sformatf("count field holds %0d", record.count);
    end

    // values
    minimum = sign_extend(field_le(position, 4), 4);
    position += 4;
    maximum = minimum;
    rest = '0;
    if (count_class > 0) begin
      maximum = sign_extend(field_le(position, 4), 4);
      position += 4;
      if ($signed(minimum) > $signed(maximum)) return "MIN above MAX";
    end
    if (count_class > 1) begin
      rest = sign_extend(field_le(position, rest_bytes(header[7:6])), rest_bytes(header[7:6]));
      position += rest_bytes(header[7:6]);
      if (header[7:6] != rest_code(rest)) return $sformatf("rest field of %0d bytes for %h", rest_bytes(header[7:6]), rest);
    end
    record.min = minimum[31:0];
    record.max = maximum[31:0];
    record.sum = (count_class == 0) ? minimum : minimum + maximum + rest;
    return "";
  endfunction

  function automatic void clear_query_stream();
    query_mark = open_query_first;
    query_has_batch = 1'b0;
    batch_boundaries.delete();
  endfunction

  function automatic void commit_records(input logic [15:0] sequence_number, input int count);
    tb_record_t  record;
    string       problem;
    int          position = 8;
    int          index = 0;
    logic [31:0] previous_key = '0;

    if (query_mark != open_query_first) clear_query_stream();
    check(count > 0, $sformatf("egress batch %h without records", sequence_number));
    while (position < 8 + count) begin
      problem = decode_record(8 + count, position, previous_key, index == 0, record);
      if (problem != "") begin
        malformed_records++;
        check(0, $sformatf("egress batch %h record %0d: %s", sequence_number, index, problem));
        break;
      end
      // a first record sent as a difference from the batch before decodes below it
      if (index == 0 && query_has_batch) begin
        check(record.key > query_last_key,
              $sformatf("egress batch %h starts with key %h, not above %h: not an absolute key", sequence_number, record.key, query_last_key));
        check(last_batch_bytes + record_length(record, query_last_key) > BATCH_BYTES_MAX,
              $sformatf("egress batch of %0d bytes closed before a record of %0d bytes that fits", last_batch_bytes, record_length(record, query_last_key)));
      end
      received_records.push_back(record);
      previous_key = record.key;
      query_last_key = record.key;
      index++;
    end
    for (int i = 8 + count; i < 8 + 4 * ((count + 3) / 4); i++)
      check(frame_bytes[i] == 8'h00, $sformatf("egress batch %h padding byte %h", sequence_number, frame_bytes[i]));
    if (index > 0) query_has_batch = 1'b1;
    last_batch_bytes = count;
    batch_boundaries.push_back(received_records.size() - open_query_first);
  endfunction

  function automatic void commit_payload(input logic [15:0] sequence_number, input logic [7:0] flags, input int count);
    tb_record_t record;
    tb_eoq_t    eoq;
    bit         boundary;
    if (INGRESS) begin
      for (int i = 0; i < count; i++) begin
        received_records.push_back({bytes_le32(8 + 8 * i), 32'h0, 64'h0, bytes_le32(12 + 8 * i), 32'h0});
      end
      return;
    end
    if (armed_query >= 0)
      check(frame_bytes[2] == queries[armed_query].id,
            $sformatf("egress batch %h of query %02x while query %02x is armed", sequence_number, frame_bytes[2], queries[armed_query].id));
    egress_batch_committed(sequence_number, flags, count, frame_bytes);
    if (!flags[FLAG_EOQ]) begin
      commit_records(sequence_number, count);
      return;
    end

    eoq.status = frame_bytes[8];
    eoq.rows_committed = bytes_le32(12);
    eoq.records_sent = bytes_le32(16);
    eoq.rows_spilled = bytes_le32(20);
    eoq.runs = bytes_le32(24);
    for (int p = 0; p < 4; p++) eoq.switch_row[p] = bytes_le32(28 + 4 * p);
    eoq.having_control = frame_bytes[9];
    eoq.groups_filtered = bytes_le32(44);
    eoq.having_value = {bytes_le32(52), bytes_le32(48)};
    check(count == STATUS_BYTES, $sformatf("egress end-of-query frame of %0d bytes", count));

    // records sent counts the records of acknowledged batches, so it ends a batch
    if (query_mark != open_query_first) clear_query_stream();
    boundary = eoq.records_sent == 0;
    foreach (batch_boundaries[i]) if (batch_boundaries[i] == eoq.records_sent) boundary = 1'b1;
    check(boundary && eoq.records_sent <= received_records.size() - open_query_first,
          $sformatf("end-of-query records sent %0d is not a batch end of the %0d records received",
                    eoq.records_sent, received_records.size() - open_query_first));

    if (nak_first_mode()) begin
      check(resend_overlaps > 0,
            $sformatf("query %0d: no ACK reached the sender during a third or later sending of a batch, so the resend overlap never occurred",
                      armed_query));
      $display("%t far end: query %0d, %0d first sendings NAKed, %0d ACKs during a third or later sending", $realtime,
               armed_query, first_sendings_naked, resend_overlaps);
    end
    resend_overlaps = 0;

    received_eoq.push_back(eoq);
    received_record_first.push_back(open_query_first);
    received_record_count.push_back(received_records.size() - open_query_first);
    open_query_first = received_records.size();
    clear_query_stream();
  endfunction

  // A batch sent again must carry the same bytes as its first copy.
  function automatic void keep_frame(input logic [15:0] sequence_number);
    committed_frames[int'(sequence_number)] = frame_bytes;
    if (committed_frames.exists(int'(sequence_number - 16'(FRAMES_KEPT))))
      committed_frames.delete(int'(sequence_number - 16'(FRAMES_KEPT)));
  endfunction

  function automatic void compare_replay(input logic [15:0] sequence_number);
    if (INGRESS || !committed_frames.exists(int'(sequence_number))) return;
    replays_compared++;
    check(committed_frames[int'(sequence_number)] == frame_bytes,
          $sformatf("egress batch %h sent again with other bytes", sequence_number));
  endfunction

  function automatic void evaluate_batch();
    logic [15:0] sequence_number;
    logic [7:0]  batch_query_id;
    logic [7:0]  flags;
    logic [15:0] count;
    logic [7:0]  batch_epoch;
    logic [31:0] crc;
    int          payload_bytes;
    bit          good;
    logic [15:0] distance;
    int          sending = 0;

    good = !frame_bad && frame_bytes.size() >= 16;
    payload_bytes = -1;
    if (good) begin
      sequence_number = {frame_bytes[1], frame_bytes[0]};
      batch_query_id = frame_bytes[2];
      flags = frame_bytes[3];
      count = {frame_bytes[5], frame_bytes[4]};
      batch_epoch = frame_bytes[6];
      payload_bytes = INGRESS ? int'(count) * ROW_BYTES : 4 * ((int'(count) + 3) / 4);
      good = frame_bytes.size() == 16 + payload_bytes;
    end
    if (good) begin
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < 8 + payload_bytes; i++) crc = crc32_byte(crc, frame_bytes[i]);
      crc = ~crc;
      good = crc == bytes_le32(8 + payload_bytes + 2)
          && count == {frame_bytes[8 + payload_bytes + 1], frame_bytes[8 + payload_bytes]};
    end

    // every complete sending, whatever its CRC
    if (!INGRESS && !frame_bad && frame_bytes.size() >= 16 && frame_bytes.size() == 16 + payload_bytes) begin
      sending = compare_sending(payload_bytes);
      note_resend_overlap(sequence_number, sending);
    end

    if (trace && !good) $display("%t %m: bad frame, bad flag %0d, %0d bytes, column %0d of %0d payload", $realtime, frame_bad, frame_bytes.size(), column_index, payload_columns);
    if (trace) $display("%t %m: batch good %0d sequence %h flags %h count %0d epoch %h (own %h valid %0d expected %h)",
                        $realtime, good, sequence_number, flags, count, batch_epoch, epoch, epoch_valid, expected);
    if (good && !INGRESS)
      check(frame_bytes[7] == 8'h00 && frame_bytes[8 + payload_bytes + 6] == 8'h00 && frame_bytes[8 + payload_bytes + 7] == 8'h00,
            $sformatf("egress batch %h with reserved header or trailer bytes set", sequence_number));
    if (receiver_dead && !INGRESS) begin
      if (good && dead_first_start < 0.0) begin
        dead_first_start = frame_start_time;
        dead_first_end = $realtime;
      end
      if (good) dead_batches++;
      nak_pending = 1'b0;
      ack_repeat = 0;
      return;
    end
    if (!good) begin
      if (!INGRESS) egress_bad_batches++;
      if (INGRESS ? armed : epoch_valid) nak_pending = 1'b1;
      return;
    end

    // the first sending of a record batch is answered as a failed check
    if (sending == 1 && !flags[FLAG_EOQ] && nak_first_mode()) begin
      first_sendings_naked++;
      if (epoch_valid) nak_pending = 1'b1;
      return;
    end

    // ingress emulation, the engine's rules
    if (INGRESS) begin
      if (batch_epoch != epoch) return;
      epoch_confirmed = 1'b1;
      distance = sequence_number - expected;
      if (distance == 0 && armed && batch_query_id == query_id) begin
        commit_payload(sequence_number, flags, count);
        expected++;
        ack_repeat = 3;
        if (flags[FLAG_LAST]) armed = 1'b0;
      end else if (distance >= 16'h8000) begin
        ack_repeat = 1;
        egress_duplicates++;
      end else if (armed) nak_pending = 1'b1;
      return;
    end

    // egress receiver
    egress_batches++;
    if (flags[FLAG_RESTART]) begin
      if (!epoch_valid || batch_epoch != epoch) begin
        if (sequence_number != 0) begin
          protocol_errors++;
          check(0, $sformatf("egress RESTART batch with sequence %0h", sequence_number));
          return;
        end
        epoch = batch_epoch;
        epoch_valid = 1'b1;
        expected = 16'h0001;
        nak_pending = 1'b0;
        ack_repeat = 3;
        committed_frames.delete();
        keep_frame(sequence_number);
        commit_payload(sequence_number, flags, count);
      end else begin
        egress_duplicates++;
        compare_replay(sequence_number);
        ack_repeat = 1;
      end
      return;
    end
    if (!epoch_valid || batch_epoch != epoch) return;
    distance = sequence_number - expected;
    if (distance == 0) begin
      keep_frame(sequence_number);
      commit_payload(sequence_number, flags, count);
      expected++;
      ack_repeat = 3;
    end else if (distance >= 16'h8000) begin
      egress_duplicates++;
      compare_replay(sequence_number);
      ack_repeat = 1;
    end else nak_pending = 1'b1;
  endfunction

  function automatic void take_column();
    logic [9:0] symbol;
    logic [9:0] symbols [LANES];
    bit         end_column = column_index == HEADER_COLUMNS + payload_columns;
    bit         all_end = 1'b1;
    bit         any_error = 1'b0;
    bit         any_control = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      symbol = lane_queue[l].pop_front();
      symbols[l] = symbol;
      any_error |= symbol[9];
      if (end_column) begin
        if (symbol[8:0] != SYMBOL_END) all_end = 1'b0;
      end else begin
        any_control |= symbol[8];
        frame_bytes.push_back(symbol[7:0]);
      end
    end
    if (any_error || any_control || (end_column && !all_end)) begin
      frame_bad = 1'b1;
      batch_cut($sformatf("%s column of %s", end_column ? "end" : "data", column_text(symbols)));
    end
    if (column_index == HEADER_COLUMNS - 1) begin
      if (INGRESS) begin
        payload_columns = {frame_bytes[5], frame_bytes[4]} * ROW_BYTES / LANES;
        if ({frame_bytes[5], frame_bytes[4]} > ROWS_MAX) frame_bad = 1'b1;
      end else begin
        payload_columns = ({frame_bytes[5], frame_bytes[4]} + 3) / 4;
        if ({frame_bytes[5], frame_bytes[4]} > BATCH_BYTES_MAX) begin
          check(frame_bad, $sformatf("egress batch %h of %0d bytes", {frame_bytes[1], frame_bytes[0]}, {frame_bytes[5], frame_bytes[4]}));
          frame_bad = 1'b1;
        end
      end
    end
    column_index++;
    if (frame_bad || column_index == 2 * HEADER_COLUMNS + payload_columns + 1) begin
      evaluate_batch();
      frame_state = HUNT;
    end
  endfunction

  function automatic void run_framer();
    bit progress = 1'b1;
    bit all_start;
    while (progress) begin
      progress = 1'b0;
      if (frame_state == HUNT) begin
        all_start = 1'b1;
        for (int l = 0; l < LANES; l++) begin
          while (lane_queue[l].size() > 0 && lane_queue[l][0][8:0] != SYMBOL_START) begin
            if (lane_queue[l][0][8:0] != SYMBOL_COMMA) garbage_symbols++;
            void'(lane_queue[l].pop_front());
          end
          if (lane_queue[l].size() == 0) all_start = 1'b0;
        end
        if (all_start) begin
          frame_start_time = $realtime;
          start_columns++;
          frame_reset_count = lanes_reset_count;
          frame_cut_seen = 1'b0;
          frame_ack_sequence.delete();
          frame_ack_time.delete();
          for (int l = 0; l < LANES; l++) void'(lane_queue[l].pop_front());
          frame_state = BODY;
          column_index = 0;
          payload_columns = 0;
          frame_bad = 1'b0;
          frame_bytes.delete();
          progress = 1'b1;
        end
      end else begin
        progress = 1'b1;
        for (int l = 0; l < LANES; l++) if (lane_queue[l].size() == 0) progress = 1'b0;
        if (progress) take_column();
      end
    end
  endfunction

  // RETURN MESSAGES
  function automatic void build_message();
    logic [3:0]  kind;
    logic [15:0] sequence_number;
    logic [7:0]  type_byte;
    logic [7:0]  crc;
    logic [9:0]  code;
    logic [10:0] encoded;
    logic [8:0]  symbols [5];

    if (message_query != armed_query) begin
      message_query = armed_query;
      message_index = 0;
      corrupt_index = -1;
      foreach (events[i])
        if (events[i].kind == EVENT_RETURN_ERROR && events[i].query == armed_query) corrupt_index = events[i].argument;
    end

    if (INGRESS && armed && !epoch_confirmed) begin
      kind = KIND_RESTART;
      sequence_number = {8'h00, epoch};
    end else if (nak_pending) begin
      kind = KIND_NAK;
      sequence_number = expected;
      nak_pending = 1'b0;
    end else if (ack_repeat > 0) begin
      kind = KIND_ACK;
      sequence_number = expected - 1'b1;
      ack_repeat--;
    end else begin
      kind = KIND_STATUS;
      sequence_number = expected;
    end
    type_byte = {xoff_level || (INGRESS && !armed), epoch[2:0], kind};
    crc = message_crc(type_byte, sequence_number);

    // The N-th ACK or NAK of the query is corrupted; it keeps valid symbols and fails
    // only its CRC, as an ACK(N) turned into ACK(N+2) would.
    if (kind == KIND_ACK || kind == KIND_NAK) begin
      if (!INGRESS && message_index == corrupt_index) begin
        sequence_number[1] = ~sequence_number[1];
        corrupted_messages++;
      end
      message_index++;
    end

    if (!INGRESS && kind == KIND_ACK && crc == message_crc(type_byte, sequence_number)) begin
      egress_ack_built(int'(sequence_number) + 1);
      if (frame_state == BODY) begin
        frame_ack_sequence.push_back(sequence_number);
        frame_ack_time.push_back($realtime);
      end
    end
    symbols[0] = SYMBOL_COMMA;
    symbols[1] = {1'b0, type_byte};
    symbols[2] = {1'b0, sequence_number[15:8]};
    symbols[3] = {1'b0, sequence_number[7:0]};
    symbols[4] = {1'b0, crc};
    for (int s = 0; s < 5; s++) begin
      encoded = encode_8b10b(symbols[s], return_disparity);
      return_disparity = encoded[10];
      code = encoded[9:0];
      for (int b = 0; b < 10; b++) message_bits.push_back(code[b]);
    end
  endfunction

  // CLOCKED BEHAVIOUR
  always @(posedge clk) begin
    if (INGRESS && arm) begin
      epoch = epoch + 1'b1;
      expected = 16'h0000;
      armed = 1'b1;
      epoch_confirmed = 1'b0;
      query_id = arm_query_id;
      nak_pending = 1'b0;
      ack_repeat = 0;
    end

    for (int l = 0; l < LANES; l++)
      for (int b = 0; b < 4; b++) take_bit(l, lane_word[l][b]);
    run_framer();

    xoff_percent = global_event_argument(EVENT_XOFF, 0);
    if (xoff_timer == 0) begin
      xoff_timer = 1500 + $urandom_range(1000);
      xoff_level = ($urandom_range(99) < xoff_percent);
    end else xoff_timer--;
    if (xoff_hold_cycles > 0) begin
      xoff_hold_cycles--;
      xoff_level = xoff_hold_cycles > 0;
    end

    if (!INGRESS) begin
      if (resume_countdown > 0) resume_countdown--;
      if (lane_word == '0 && resume_countdown != 0) begin
        dead_cycles++;
        if (resume_on_lanes && dead_cycles >= 8) return_paused = 1'b1;
      end else begin
        resume_countdown = -1;
        if (return_paused) begin
          sample_queue.delete();
          message_bits.delete();
          for (int i = 0; i < sample_phase; i++) sample_queue.push_back(1'b0);
          return_paused = 1'b0;
          resume_on_lanes = 1'b0;
          resumptions++;
          resume_time = $realtime;
          $display("%t %m: return pair resumes with the lanes", $realtime);
        end
        dead_cycles = 0;
      end
    end

    if (return_paused || return_held) begin
      sample_queue.delete();
      message_bits.delete();
      for (int i = 0; i < SAMPLES; i++) sample_queue.push_back(1'b0);
    end
    while (sample_queue.size() < SAMPLES) begin
      if (message_bits.size() == 0) build_message();
      for (int s = 0; s < SAMPLES; s++) sample_queue.push_back(message_bits[0]);
      void'(message_bits.pop_front());
    end
    for (int s = 0; s < SAMPLES; s++) return_samples[s] <= sample_queue.pop_front();

    link_up <= aligned[0];
  end

endmodule
