// Testbench of egress_link with a far-end receiver model written from the link specification.
`timescale 1ns/1ps
module tb_egress_link
  import groupby_pkg::*;
#(
  parameter int SEED = 1
);

  // CLOCKS
  localparam real TX_PERIOD = 6.666;
  logic clk_engine = 0, clk_tx_word = 0;
  logic rst_engine_n = 0, rst_tx_n = 0, rst_tx_board_n = 0;

  always #10 clk_engine = ~clk_engine;
  always #(TX_PERIOD / 2.0) clk_tx_word = ~clk_tx_word;

  // DEVICE UNDER TEST
  logic            flush = 0, query_start = 0;
  logic            record_valid = 0, record_ready, records_end = 0;
  record_t         record = '0;
  logic            eoq_valid = 0, eoq_ready;
  eoq_status_t     eoq_status;
  logic [7:0]      query_id = 8'h00;
  logic            all_acknowledged, link_up, link_lost, protocol_error, xoff;
  logic            sent_waiting, query_sent_waiting, acknowledge_advanced;
  logic [31:0]     records_sent, batches_sent, replays;
  logic [3:0][3:0] tx_lane_word;
  logic [3:0]      tx_return_samples = '0;

  egress_link dut (.*);

  int errors = 0;
  function automatic void fail(input string message);
    errors++;
    if (errors < 40) $display("ERROR %0t: %s", $realtime, message);
  endfunction

  // 8B/10B MODEL
  // Symbols are held as abcdei fghj with 'a' in bit 9, the bit sent first.
  function automatic bit [5:0] code6_negative(input int x);
    bit [5:0] table6 [32] = '{6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001,
                              6'b011001, 6'b111000, 6'b111001, 6'b100101, 6'b010101, 6'b110100,
                              6'b001101, 6'b101100, 6'b011100, 6'b010111, 6'b011011, 6'b100011,
                              6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
                              6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110,
                              6'b011110, 6'b101011};
    return table6[x];
  endfunction

  function automatic bit [9:0] encode(input bit [7:0] value, input bit k, inout bit rd);
    int x = value[4:0], y = value[7:5];
    bit [5:0] six;
    bit [3:0] four;
    bit       rd_middle;
    if (k && x == 28) six = rd ? 6'b110000 : 6'b001111;
    else begin
      six = code6_negative(x);
      if (rd && ($countones(six) != 3 || six == 6'b111000)) six = ~six;
    end
    rd_middle = ($countones(six) == 3) ? rd : ($countones(six) > 3);
    case (y)
      0: four = 4'b1011;
      1: four = (k && !rd_middle) ? 4'b0110 : 4'b1001;
      2: four = (k && !rd_middle) ? 4'b1010 : 4'b0101;
      3: four = 4'b1100;
      4: four = 4'b1101;
      5: four = (k && !rd_middle) ? 4'b0101 : 4'b1010;
      6: four = (k && !rd_middle) ? 4'b1001 : 4'b0110;
      default: four = (k || (!rd_middle && x inside {17, 18, 20}) || (rd_middle && x inside {11, 13, 14}))
                      ? 4'b0111 : 4'b1110;
    endcase
    if (!(k && x == 28 && y inside {1, 2, 5, 6}))
      if (rd_middle && ($countones(four) != 2 || y == 3)) four = ~four;
    rd = ($countones(four) == 2) ? rd_middle : ($countones(four) > 2);
    return {six, four};
  endfunction

  bit        code_known [2][1024];
  bit [8:0]  code_value [2][1024];      // {k, byte}

  initial begin
    bit rd;
    bit [9:0] s;
    for (int r = 0; r < 2; r++) begin
      for (int d = 0; d < 256; d++) begin
        rd = r[0]; s = encode(8'(d), 1'b0, rd);
        code_known[r][s] = 1; code_value[r][s] = {1'b0, 8'(d)};
      end
      for (int y = 0; y < 8; y++) begin
        rd = r[0]; s = encode({3'(y), 5'd28}, 1'b1, rd);
        code_known[r][s] = 1; code_value[r][s] = {1'b1, 3'(y), 5'd28};
      end
      for (int i = 0; i < 4; i++) begin
        int x;
        x = (i == 0) ? 23 : (i == 1) ? 27 : (i == 2) ? 29 : 30;
        rd = r[0]; s = encode({3'd7, 5'(x)}, 1'b1, rd);
        code_known[r][s] = 1; code_value[r][s] = {1'b1, 3'd7, 5'(x)};
      end
    end
  end

  // CRC MODELS
  function automatic bit [31:0] crc32_byte(input bit [31:0] crc, input bit [7:0] value);
    crc ^= {24'd0, value};
    for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  function automatic bit [7:0] crc8_byte(input bit [7:0] crc, input bit [7:0] value);
    crc ^= value;
    for (int i = 0; i < 8; i++) crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
    return crc;
  endfunction

  // CYCLE COUNT
  longint tx_cycle = 0;
  always @(posedge clk_tx_word) tx_cycle++;

  // FAR-END RECEIVER: LANES
  bit [9:0] lane_window [4];
  bit       lane_aligned [4];
  int       lane_bits [4];
  int       lane_errors [4];
  int       lane_good [4];
  bit       lane_rd [4];
  typedef struct { bit [7:0] value; bit k; bit error; } symbol_t;
  symbol_t  lane_queue [4][$];
  int       sync_losses = 0;
  bit       receiver_synced = 0;

  // Far-end lane corruption: one bit of a lane is inverted at a chosen cycle.
  longint   flip_cycle = -1;
  int       flip_lane = 1, flip_bit = 2;

  task automatic lose_sync();
    for (int l = 0; l < 4; l++) begin
      lane_aligned[l] = 0;
      lane_queue[l].delete();
    end
    if (receiver_synced) sync_losses++;
    receiver_synced = 0;
    receiver_lost_sync();
  endtask

  always @(posedge clk_tx_word) begin
    for (int l = 0; l < 4; l++) begin
      for (int b = 0; b < 4; b++) begin
        bit value;
        value = tx_lane_word[l][b];
        if (tx_cycle == flip_cycle && l == flip_lane && b == flip_bit) value = !value;
        lane_window[l] = {lane_window[l][8:0], value};
        if (lane_window[l] == 10'b0011111010 || lane_window[l] == 10'b1100000101) begin
          if (!lane_aligned[l] || lane_bits[l] != 9) begin
            lane_aligned[l] = 1;
            lane_errors[l] = 0;
            lane_good[l] = 0;
          end
          lane_bits[l] = 9;
        end
        if (lane_aligned[l]) begin
          lane_bits[l]++;
          if (lane_bits[l] == 10) begin
            symbol_t symbol;
            bit [9:0] s;
            s = lane_window[l];
            lane_bits[l] = 0;
            symbol.error = !code_known[lane_rd[l]][s];
            {symbol.k, symbol.value} = code_known[lane_rd[l]][s] ? code_value[lane_rd[l]][s] : 9'h000;
            if ($countones(s) != 5) lane_rd[l] = $countones(s) > 5;
            if (symbol.error) begin
              lane_errors[l]++;
              lane_good[l] = 0;
            end else if (++lane_good[l] == 16) lane_errors[l] = 0;
            lane_queue[l].push_back(symbol);
          end
        end
      end
    end
    if (lane_errors[0] >= 4 || lane_errors[1] >= 4 || lane_errors[2] >= 4 || lane_errors[3] >= 4) begin
      for (int l = 0; l < 4; l++) lane_errors[l] = 0;
      lose_sync();
    end
    if (lane_aligned[0] && lane_aligned[1] && lane_aligned[2] && lane_aligned[3]) begin
      receiver_synced = 1;
      while (lane_queue[0].size() && lane_queue[1].size() && lane_queue[2].size() && lane_queue[3].size()) begin
        symbol_t column [4];
        for (int l = 0; l < 4; l++) column[l] = lane_queue[l].pop_front();
        receive_column(column);
      end
    end
  end

  // FAR-END RECEIVER: FRAMES
  typedef enum { FRAME_IDLE, FRAME_HEADER, FRAME_PAYLOAD, FRAME_TRAILER } frame_state_t;
  frame_state_t frame_state = FRAME_IDLE;
  bit [7:0]     frame_bytes [$];
  bit [7:0]     trailer_bytes [$];
  bit           frame_bad;
  int           frame_errors = 0;         // frames failing a check
  longint       start_seen_cycle;

  int           frame_columns;           // start column to the last trailer column
  int           full_batches = 0;         // 1,024-byte batches seen, each 262 columns

  bit           own_epoch_valid = 0;
  bit [7:0]     own_epoch = 0;
  int           last_epoch = -1;          // kept through sync losses
  bit           board_reset_seen = 0;     // the next epoch follows the low three bits only
  bit [15:0]    expected = 0;
  int           nak_sent_for = -1;
  int           arrivals = 0;             // batches seen on the wire, any outcome
  int           drop_arrival [int];       // arrival numbers ignored once
  int           drop_sequence [int];      // sequence numbers ignored on their first arrival
  bit           tb_xoff = 0;
  bit           suppress_acks = 0;
  longint       xoff_message_end = -1;    // end of the first message with XOFF
  longint       worst_xoff_start = 0;

  typedef bit [7:0] bytes_t [$];
  typedef struct { bit [15:0] seq; bit [7:0] flags; bit [7:0] epoch; int count; int records; bytes_t payload; } batch_seen_t;
  batch_seen_t  committed [$];
  record_t      delivered [$];
  bytes_t       epoch_frames [int];       // sequence -> header and payload, current epoch
  int           replays_compared = 0;
  int           malformed = 0;
  bit [383:0]   frames [$];
  int           duplicates = 0, naks = 0, restarts = 0;
  longint       nak_cycle = -1;           // a NAKed batch must follow within a batch time or two
  longint       worst_nak_recovery = 0;

  // answer waiting for the next message slot
  bit           answer_valid = 0;
  bit [3:0]     answer_kind;
  bit [15:0]    answer_sequence;

  task automatic answer(input bit [3:0] kind, input bit [15:0] sequence_number);
    if (kind == MSG_ACK && suppress_acks) return;
    answer_valid = 1;
    answer_kind = kind;
    answer_sequence = sequence_number;
  endtask

  // The far end keeps its epoch through a loss of lane sync and loses it only in a
  // reset of the traffic board.
  task automatic receiver_lost_sync();
    frame_state = FRAME_IDLE;
  endtask

  function automatic bit all_control(input symbol_t column [4], input bit [7:0] value);
    for (int l = 0; l < 4; l++) if (!column[l].k || column[l].value != value || column[l].error) return 0;
    return 1;
  endfunction

  task automatic receive_column(input symbol_t column [4]);
    bit any_k = 0, any_error = 0;
    for (int l = 0; l < 4; l++) begin
      any_k |= column[l].k;
      any_error |= column[l].error;
    end
    case (frame_state)
      FRAME_IDLE:
        if (all_control(column, K27_7)) begin
          frame_state = FRAME_HEADER;
          frame_bytes = {};
          trailer_bytes = {};
          frame_bad = 0;
          frame_columns = 1;
          start_seen_cycle = tx_cycle;
          if (tb_xoff && xoff_message_end >= 0 && tx_cycle - 3 - xoff_message_end > worst_xoff_start)
            worst_xoff_start = tx_cycle - 3 - xoff_message_end;
        end else if (!all_control(column, K28_5))
          frame_errors++;
      FRAME_HEADER, FRAME_PAYLOAD: begin
        frame_columns++;
        if (all_control(column, K29_7)) begin
          frame_state = FRAME_TRAILER;
        end else begin
          if (any_k || any_error) frame_bad = 1;
          for (int l = 0; l < 4; l++) frame_bytes.push_back(column[l].value);
          if (frame_bytes.size() >= 8) frame_state = FRAME_PAYLOAD;
          if (frame_bytes.size() > 8 + 1024) begin
            frame_bad = 1;
            frame_state = FRAME_IDLE;
            frame_errors++;
            batch_failed();
          end
        end
        if (any_k && !all_control(column, K29_7)) begin
          frame_state = FRAME_IDLE;
          frame_errors++;
          batch_failed();
        end
      end
      FRAME_TRAILER: begin
        frame_columns++;
        if (any_k || any_error) frame_bad = 1;
        for (int l = 0; l < 4; l++) trailer_bytes.push_back(column[l].value);
        if (trailer_bytes.size() == 8) begin
          frame_state = FRAME_IDLE;
          batch_received();
        end
      end
    endcase
  endtask

  task automatic batch_failed();
    arrivals++;
    if (own_epoch_valid && nak_sent_for != int'(expected)) begin
      nak_sent_for = expected;
      naks++;
      nak_cycle = tx_cycle;
      answer(MSG_NAK, expected);
    end
  endtask

  // GROUP RECORD CODING
  // Written from the record format alone: the receiver decodes with it, and the
  // engine side predicts every batch's bytes with it.
  function automatic int unsigned_length(input bit [31:0] value);
    int length = 1;
    while (length < 4 && (value >> (8 * length)) != 0) length++;
    return length;
  endfunction

  function automatic int rest_length(input longint rest);
    for (int length = 4; length < 8; length++)
      if (length != 7 && (rest >>> (8 * length - 1)) inside {0, -1}) return length;
    return 8;
  endfunction

  function automatic bytes_t encode_record(input record_t r, input bit [31:0] previous_key);
    bytes_t      coded;
    bit [31:0]   difference = r.key - previous_key;
    int          key_length = unsigned_length(difference);
    int          count_length = unsigned_length(r.count);
    longint      rest = r.sum - longint'(r.min) - longint'(r.max);
    int          rest_bytes = rest_length(rest);
    bit [1:0]    count_class = (r.count >= 4) ? 2'd3 : 2'(r.count - 1);
    bit [7:0]    header;
    header = {2'd0, 2'd0, count_class, 2'(key_length - 1)};
    if (count_class == 3) header[5:4] = 2'(count_length - 1);
    if (count_class >= 2) header[7:6] = (rest_bytes == 8) ? 2'd3 : 2'(rest_bytes - 4);
    coded.push_back(header);
    for (int i = 0; i < key_length; i++) coded.push_back(difference[8 * i +: 8]);
    if (count_class == 3) for (int i = 0; i < count_length; i++) coded.push_back(r.count[8 * i +: 8]);
    for (int i = 0; i < 4; i++) coded.push_back(r.min[8 * i +: 8]);
    if (count_class >= 1) for (int i = 0; i < 4; i++) coded.push_back(r.max[8 * i +: 8]);
    if (count_class >= 2) for (int i = 0; i < rest_bytes; i++) coded.push_back(8'(rest >> (8 * i)));
    return coded;
  endfunction

  function automatic longint field(input bytes_t data, input int position, input int length, input bit signed_field);
    longint value = 0;
    for (int i = 0; i < length; i++) value |= longint'(data[position + i]) << (8 * i);
    if (signed_field && length < 8 && data[position + length - 1][7]) value |= -(longint'(1) << (8 * length));
    return value;
  endfunction

  // Decodes the record at position; returns "" or what is wrong with it.
  function automatic string decode_record(input bytes_t data, inout int position, input bit [31:0] previous_key,
                                          input bit first, output record_t r);
    bit [7:0] header = data[position];
    int       key_length = int'(header[1:0]) + 1;
    int       count_class = int'(header[3:2]);
    int       count_length = (count_class == 3) ? int'(header[5:4]) + 1 : 0;
    int       rest_bytes = (header[7:6] == 3) ? 8 : 4 + int'(header[7:6]);
    int       length;
    longint   difference, rest;
    r = '0;
    if (count_class < 3 && header[5:4] != 0) return $sformatf("header %02x: count length without a count field", header);
    if (count_class < 2 && header[7:6] != 0) return $sformatf("header %02x: rest length without a rest field", header);
    length = 1 + key_length + count_length + ((count_class == 0) ? 4 : (count_class == 1) ? 8 : 8 + rest_bytes);
    if (position + length > data.size()) return $sformatf("record of %0d bytes runs past the byte count", length);
    difference = field(data, position + 1, key_length, 0);
    if (unsigned_length(32'(difference)) != key_length) return $sformatf("key field of %0d bytes for %h", key_length, difference);
    if (!first && difference == 0) return "key difference 0";
    if (longint'(previous_key) + difference > 64'hFFFF_FFFF) return "key beyond 32 bits";
    r.key = previous_key + 32'(difference);
    position += 1 + key_length;
    r.count = count_class + 1;
    if (count_class == 3) begin
      r.count = 32'(field(data, position, count_length, 0));
      if (unsigned_length(r.count) != count_length || r.count < 4) return $sformatf("count field of %0d bytes for %0d", count_length, r.count);
      position += count_length;
    end
    r.min = 32'(field(data, position, 4, 1));
    r.max = r.min;
    position += 4;
    if (count_class >= 1) begin
      r.max = 32'(field(data, position, 4, 1));
      position += 4;
      if (r.min > r.max) return "MIN above MAX";
    end
    rest = 0;
    if (count_class >= 2) begin
      rest = field(data, position, rest_bytes, 1);
      if (rest_length(rest) != rest_bytes) return $sformatf("REST %0d in %0d bytes", rest, rest_bytes);
      position += rest_bytes;
    end
    r.sum = (count_class == 0) ? longint'(r.min) : longint'(r.min) + longint'(r.max) + rest;
    return "";
  endfunction

  // Records of one batch, decoded alone from key 0.
  function automatic int decode_payload(input bytes_t payload, input bit [15:0] sequence_number, ref record_t records [$]);
    int        position = 0, start;
    bit [31:0] previous_key = 0;
    record_t   r;
    string     problem;
    while (position < payload.size()) begin
      start = position;
      problem = decode_record(payload, position, previous_key, records.size() == 0, r);
      if (problem != "") begin
        malformed++;
        fail($sformatf("batch %0d record %0d: %s", sequence_number, records.size(), problem));
        return records.size();
      end
      record_lengths.push_back(position - start);
      records.push_back(r);
      previous_key = r.key;
    end
    return records.size();
  endfunction

  int record_lengths [$];                 // bytes of every record received, for the 15-byte check

  task automatic batch_received();
    bit [31:0] crc = 32'hFFFF_FFFF;
    bit [15:0] sequence_number, count, trailer_count;
    bit [7:0]  flags, epoch;
    bit [31:0] crc_sent;
    int        arrival = arrivals++;
    int        padded;
    bytes_t    payload;
    if (drop_arrival.exists(arrival)) begin
      drop_arrival.delete(arrival);
      return;
    end
    if (frame_bytes.size() >= 2 && drop_sequence.exists({frame_bytes[1], frame_bytes[0]})) begin
      drop_sequence.delete({frame_bytes[1], frame_bytes[0]});
      return;
    end
    if (frame_bytes.size() < 8) begin
      frame_errors++;
      batch_failed();
      return;
    end
    foreach (frame_bytes[i]) crc = crc32_byte(crc, frame_bytes[i]);
    crc = ~crc;
    sequence_number = {frame_bytes[1], frame_bytes[0]};
    flags           = frame_bytes[3];
    count           = {frame_bytes[5], frame_bytes[4]};
    epoch           = frame_bytes[6];
    trailer_count   = {trailer_bytes[1], trailer_bytes[0]};
    crc_sent        = {trailer_bytes[5], trailer_bytes[4], trailer_bytes[3], trailer_bytes[2]};
    padded          = 4 * ((int'(count) + 3) / 4);
    if (frame_bad || crc != crc_sent || count != trailer_count || frame_bytes.size() != 8 + padded) begin
      frame_errors++;
      arrivals--;
      batch_failed();
      return;
    end

    // The frame arrived intact, so any rule broken below is the sender's.
    if (count == 0 || count > 1024) fail($sformatf("batch %0d of %0d bytes", sequence_number, count));
    if (frame_bytes[2] != query_id) fail($sformatf("batch %0d query identifier %02x, expected %02x", sequence_number, frame_bytes[2], query_id));
    if (frame_bytes[7] != 0 || trailer_bytes[6] != 0 || trailer_bytes[7] != 0) fail("reserved header or trailer byte set");
    if (frame_columns != 6 + padded / 4) fail($sformatf("batch of %0d bytes in %0d columns", count, frame_columns));
    if (count == 1024) full_batches++;
    for (int i = 8 + count; i < 8 + padded; i++)
      if (frame_bytes[i] != 0) fail($sformatf("batch %0d padding byte %02x", sequence_number, frame_bytes[i]));
    if (flags[FLAG_EOQ] && count != 48) fail($sformatf("end-of-query frame of %0d bytes", count));
    if ((flags & 8'hF9) != 0) fail($sformatf("reserved flags set: %02x", flags));
    for (int i = 8; i < 8 + count; i++) payload.push_back(frame_bytes[i]);

    if (flags[FLAG_RESTART]) begin
      if (!own_epoch_valid || epoch != own_epoch) begin
        if (sequence_number != 0) begin
          fail($sformatf("RESTART batch with sequence %0d", sequence_number));
          return;
        end
        // the epoch runs on through tx resets, so it never repeats; after the board
        // reset the sender learns the three bits that messages carry
        if (last_epoch >= 0 && epoch != (board_reset_seen ? 8'(last_epoch % 8 + 1) : 8'(last_epoch + 1)))
          fail($sformatf("epoch went from %0d to %0d", last_epoch, epoch));
        last_epoch = epoch;
        board_reset_seen = 0;
        own_epoch = epoch;
        own_epoch_valid = 1;
        expected = 0;
        nak_sent_for = -1;
        restarts++;
        epoch_frames.delete();
      end else begin
        duplicates++;
        compare_replay(sequence_number);
        answer(MSG_ACK, expected - 16'd1);
        return;
      end
    end else if (!own_epoch_valid || epoch != own_epoch) begin
      return;
    end

    if (sequence_number == expected) begin
      batch_seen_t seen;
      if (nak_cycle >= 0 && nak_sent_for == int'(expected)) begin
        if (tx_cycle - nak_cycle > worst_nak_recovery) worst_nak_recovery = tx_cycle - nak_cycle;
        nak_cycle = -1;
      end
      seen.seq = sequence_number; seen.flags = flags; seen.epoch = epoch; seen.count = count;
      seen.payload = payload;
      seen.records = 0;
      epoch_frames[int'(sequence_number)] = frame_bytes;
      if (flags[FLAG_EOQ]) begin
        bit [383:0] frame;
        for (int i = 0; i < 48; i++) frame[8*i +: 8] = frame_bytes[8 + i];
        frames.push_back(frame);
      end else begin
        record_t records [$];
        seen.records = decode_payload(payload, sequence_number, records);
        foreach (records[i]) delivered.push_back(records[i]);
      end
      committed.push_back(seen);
      expected++;
      answer(MSG_ACK, expected - 16'd1);
    end else if (16'(expected - sequence_number) < 16'h8000) begin
      duplicates++;
      compare_replay(sequence_number);
      answer(MSG_ACK, expected - 16'd1);
    end else if (nak_sent_for != int'(expected)) begin
      nak_sent_for = expected;
      naks++;
      nak_cycle = tx_cycle;
      answer(MSG_NAK, expected);
    end
  endtask

  // A batch sent again carries the bytes of its first copy.
  task automatic compare_replay(input bit [15:0] sequence_number);
    if (!epoch_frames.exists(int'(sequence_number))) return;
    replays_compared++;
    if (epoch_frames[int'(sequence_number)] != frame_bytes)
      fail($sformatf("batch %0d sent again with other bytes", sequence_number));
  endtask

  // FAR-END RETURN PAIR
  // Messages leave back to back at one bit per far-end bit time. The far-end bit clock
  // runs return_ppm off and return_delay behind the word clock, and the pair is sampled
  // four times in each word-clock cycle.
  real      return_ppm = 0.0;
  real      return_delay = 1.2;
  bit       return_rd = 0;
  bit       return_bits [$];
  real      edge_time [$];
  bit       edge_value [$];
  int       messages_sent = 0;
  int       messages_silent = 0;          // built while the pair was held at 0
  int       messages_corrupted = 0;
  int       messages_accepted = 0;      // counted inside the device, for the drop check
  int       corrupt_message [int];      // message numbers sent with one bit inverted
  bit       forge_nak = 0;
  bit [15:0] forge_sequence;
  bit       return_running = 1;

  task automatic build_message();
    bit [7:0] type_byte, crc = 0;
    bit [15:0] sequence_number;
    bit [7:0] bytes [4];
    bit [9:0] symbols [5];
    if (forge_nak) begin
      type_byte = {tb_xoff, own_epoch[2:0], MSG_NAK};
      sequence_number = forge_sequence;
      forge_nak = 0;
    end else if (answer_valid) begin
      type_byte = {tb_xoff, own_epoch[2:0], answer_kind};
      sequence_number = answer_sequence;
      answer_valid = 0;
    end else begin
      type_byte = {tb_xoff, own_epoch[2:0], MSG_STATUS};
      sequence_number = expected;
    end
    bytes = '{type_byte, sequence_number[15:8], sequence_number[7:0], 8'h00};
    for (int i = 0; i < 3; i++) crc = crc8_byte(crc, bytes[i]);
    bytes[3] = crc;
    symbols[0] = encode(K28_5, 1'b1, return_rd);
    for (int i = 0; i < 4; i++) symbols[i + 1] = encode(bytes[i], 1'b0, return_rd);
    for (int s = 0; s < 5; s++)
      for (int b = 9; b >= 0; b--) return_bits.push_back(symbols[s][b]);
    if (corrupt_message.exists(messages_sent) && type_byte[3:0] == MSG_NAK) begin
      corrupt_message.delete(messages_sent);
      corrupt_message[messages_sent + 1] = 1;
    end else if (corrupt_message.exists(messages_sent)) begin
      int position;
      position = 10 + $urandom_range(39);
      messages_corrupted++;
      return_bits[return_bits.size() - 50 + position] = !return_bits[return_bits.size() - 50 + position];
    end
    if (type_byte[7]) begin
      if (xoff_message_end < 0) xoff_message_end = -2;   // set when its last bit leaves
    end
    messages_sent++;
    if (!return_running) messages_silent++;
  endtask

  initial begin
    bit line;
    line = 0;
    forever begin
      #(TX_PERIOD * (1.0 + return_ppm * 1e-6));
      if (return_bits.size() == 0) build_message();
      line = return_bits.pop_front();
      if (return_bits.size() == 0 && xoff_message_end == -2) xoff_message_end = tx_cycle;
      edge_time.push_back($realtime + return_delay);
      edge_value.push_back(line);
      while (edge_time.size() > 8) begin
        void'(edge_time.pop_front());
        void'(edge_value.pop_front());
      end
    end
  end

  function automatic bit line_at(input real t);
    bit value = 0;
    foreach (edge_time[i]) if (edge_time[i] <= t) value = edge_value[i];
    return value;
  endfunction

  always @(posedge clk_tx_word) begin
    logic [3:0] samples;
    for (int i = 0; i < 4; i++) samples[i] = line_at($realtime - TX_PERIOD + (i + 0.5) * TX_PERIOD / 4.0);
    tx_return_samples <= return_running ? samples : 4'h0;
  end

  // CHECKS ON EVERY CYCLE
  // The lanes send zeros during a tx reset, and the engine side takes nothing then.
  int reset_cycles_checked = 0;
  always @(posedge clk_tx_word)
    if (dut.return_pair.message_valid) messages_accepted++;

  always @(posedge clk_tx_word)
    if (!rst_tx_n) begin
      reset_cycles_checked++;
      if (tx_lane_word != '0) fail("lanes not zero during tx reset");
    end

  // The engine side learns of a tx reset through a two-flop synchronizer.
  int protocol_errors = 0, links_lost = 0, tx_reset_age = 0, xoff_cycles = 0;
  always @(posedge clk_engine) begin
    tx_reset_age = rst_tx_n ? 0 : tx_reset_age + 1;
    if (tx_reset_age > 3 && (record_ready || eoq_ready)) fail("engine port ready during tx reset");
    if (xoff) xoff_cycles++;
    if (protocol_error) protocol_errors++;
    if (link_lost) links_lost++;
  end

  // ENGINE SIDE
  task automatic engine_cycles(input int n);
    repeat (n) @(posedge clk_engine);
  endtask

  record_t  expected_records [$];
  bit [31:0] next_key;
  bit       abort_now = 0;

  typedef enum { MIXED, FIFTEEN, FULL } record_mode_t;

  function automatic bit [31:0] random_between(input longint low, input longint high);
    return 32'(low + longint'({$urandom, $urandom} % (high - low + 1)));
  endfunction

  // Keys ascend with gaps of every key-field length; counts and values are those of
  // real groups, so SUM lies between COUNT x MIN and COUNT x MAX.
  function automatic record_t random_record(input record_mode_t mode);
    record_t r;
    longint  gap, low, high, middle;
    int      pick;
    case (mode)
      FIFTEEN: gap = random_between(256, 65535);
      FULL:    gap = 256;
      default: begin
        pick = $urandom_range(9);
        gap = (pick < 3) ? random_between(1, 255) : (pick < 6) ? random_between(256, 65535)
            : (pick < 9) ? random_between(65536, (1 << 24) - 1) : random_between(1 << 24, 1 << 25);
      end
    endcase
    if (longint'(next_key) + gap > 64'hFFFF_0000) gap = 1;
    r.key = next_key;
    next_key += 32'(gap);

    case (mode)
      FIFTEEN: r.count = 3;
      FULL:    r.count = random_between(4, 255);
      default: begin
        pick = $urandom_range(11);
        r.count = (pick < 3) ? 1 : (pick < 5) ? 2 : (pick < 7) ? 3 : (pick < 9) ? random_between(4, 300)
                : (pick < 10) ? random_between(300, 1 << 24) : random_between(1 << 24, 64'hFFFF_FFFF);
      end
    endcase

    low  = longint'($signed(32'($urandom)));
    high = longint'($signed(32'($urandom)));
    if (mode == FULL) begin
      low  = low >>> 10;
      high = high >>> 10;
    end
    if (low > high) {low, high} = {high, low};
    if (mode == MIXED && $urandom_range(9) == 0) begin
      low = -(longint'(1) << 31);
      high = $urandom_range(1) ? (longint'(1) << 31) - 1 : low;
    end
    if (r.count == 1) high = low;
    r.min = 32'(low);
    r.max = 32'(high);
    middle = (mode == FIFTEEN) ? longint'($signed(32'($urandom))) : low + longint'({$urandom, $urandom} % (high - low + 1));
    if (mode == FIFTEEN) begin
      // three rows of random values: MIN, MAX and one more
      if (middle < low) r.min = 32'(middle);
      if (middle > high) r.max = 32'(middle);
      r.sum = low + high + middle;
    end else
      r.sum = (r.count == 1) ? low : low + high + longint'(r.count - 2) * middle;
    return r;
  endfunction

  // The records of one query as interface.rst gives them in its worked example.
  function automatic void worked_example(ref record_t records [$]);
    records = '{'{key: 32'h0000_0100, count: 1, sum: -5, min: -5, max: -5},
                '{key: 32'h0000_0105, count: 2, sum: 5, min: -7, max: 12},
                '{key: 32'h0000_0200, count: 3, sum: 30, min: -50, max: 100},
                '{key: 32'h0000_0300, count: 300, sum: 12345, min: -1, max: 1000},
                '{key: 32'h0300_0400, count: 4, sum: -(longint'(1) << 33), min: 32'h8000_0000, max: 32'h8000_0000}};
  endfunction

  localparam string WORKED_BYTES = {"01 00 01 FB FF FF FF 04 05 F9 FF FF FF 0C 00 00 00 08 FB CE FF FF FF 64 00 00 00 ",
                                    "EC FF FF FF 1D 00 01 2C 01 FF FF FF FF E8 03 00 00 52 2C 00 00 4F 00 01 00 03 04 ",
                                    "00 00 00 80 00 00 00 80 00 00 00 00 FF"};

  function automatic bytes_t hex_bytes(input string text);
    bytes_t result;
    int     value;
    for (int i = 0; i + 1 < text.len(); i += 3) begin
      void'($sscanf(text.substr(i, i + 1), "%h", value));
      result.push_back(8'(value));
    end
    return result;
  endfunction

  // Batches of a record sequence: a record opens a new batch, coded with its full key,
  // when it would take the open batch past 1,024 bytes.
  function automatic void predict_batches(input record_t records [$], ref bytes_t batches [$]);
    bytes_t    open_batch, coded;
    bit [31:0] previous_key = 0;
    batches = {};
    foreach (records[i]) begin
      coded = encode_record(records[i], previous_key);
      if (open_batch.size() > 0 && open_batch.size() + coded.size() > 1024) begin
        batches.push_back(open_batch);
        open_batch = {};
        coded = encode_record(records[i], 0);
      end
      foreach (coded[b]) open_batch.push_back(coded[b]);
      previous_key = records[i].key;
    end
    if (open_batch.size() > 0) batches.push_back(open_batch);
  endfunction

  task automatic offer(input record_t r, output bit taken);
    @(negedge clk_engine);
    record_valid = 1;
    record = r;
    forever begin
      #1;
      taken = record_ready;
      @(posedge clk_engine);
      if (taken || abort_now) break;
      @(negedge clk_engine);
    end
    if (taken) expected_records.push_back(r);
  endtask

  // Records offered with random gaps, the offer stopping at an abort. Inputs change
  // on the falling edge and ready is sampled just after it.
  task automatic send_records(input int count, input int gap_percent, input record_mode_t mode = MIXED);
    bit taken;
    for (int i = 0; i < count && !abort_now; i++) begin
      record_t r = random_record(mode);
      while ($urandom_range(99) < gap_percent && !abort_now) begin
        @(negedge clk_engine);
        record_valid = 0;
      end
      if (abort_now) break;
      offer(r, taken);
    end
    @(negedge clk_engine);
    record_valid = 0;
  endtask

  task automatic send_listed(input record_t records [$]);
    bit taken;
    foreach (records[i]) offer(records[i], taken);
    @(negedge clk_engine);
    record_valid = 0;
  endtask

  function automatic eoq_status_t make_status(input bit [7:0] code);
    eoq_status_t s = '0;
    s.status         = code;
    s.rows_committed = $urandom;
    s.records_sent   = records_sent;
    s.rows_spilled   = $urandom;
    s.runs           = 16'($urandom);
    s.switch_row_0   = $urandom;
    s.switch_row_1   = $urandom;
    s.switch_row_2   = 32'hFFFF_FFFF;
    s.switch_row_3   = $urandom;
    return s;
  endfunction

  eoq_status_t frame_sent;

  // The frame follows records_end in the same cycle, as query_control raises them.
  task automatic send_frame(input bit [7:0] code, input bit with_end);
    bit taken;
    @(negedge clk_engine);
    records_end = with_end;
    eoq_valid   = 1;
    forever begin
      eoq_status = make_status(code);
      #1;
      taken = eoq_ready;
      @(posedge clk_engine);
      if (taken) break;
      @(negedge clk_engine);
      records_end = 0;
    end
    frame_sent = eoq_status;
    @(negedge clk_engine);
    records_end = 0;
    eoq_valid   = 0;
  endtask

  task automatic wait_acknowledged(input int limit_cycles);
    int n = 0;
    @(negedge clk_engine);
    while (!all_acknowledged && n < limit_cycles) begin
      @(negedge clk_engine);
      n++;
    end
    if (!all_acknowledged) fail("all_acknowledged never rose");
  endtask

  task automatic wait_link_up();
    int n = 0;
    while (!link_up && n < 200000) begin
      @(negedge clk_engine);
      n++;
    end
    if (!link_up) fail("egress link never came up");
  endtask

  // The abort that query_control performs: flush for 16 cycles, then the frame.
  task automatic abort_query(input bit [7:0] code);
    abort_now = 1;
    @(negedge clk_engine);
    record_valid = 0;
    flush = 1;
    engine_cycles(16);
    @(negedge clk_engine);
    flush = 0;
    abort_now = 0;
    wait_link_up();
    send_frame(code, 0);
  endtask

  // QUERY CHECKS
  int delivered_mark, committed_mark, frames_mark, lengths_mark;

  task automatic query_begin();
    expected_records = {};
    delivered_mark = delivered.size();
    committed_mark = committed.size();
    frames_mark = frames.size();
    lengths_mark = record_lengths.size();
    next_key = $urandom_range(1 << 20);
    query_id = query_id + 8'h11;
  endtask

  task automatic query_check(input string name, input bit aborted);
    int          got = delivered.size() - delivered_mark;
    int          batches = committed.size() - committed_mark;
    int          record_batches = 0, acknowledged = 0;
    bit          boundary;
    bytes_t      predicted [$];
    eoq_status_t frame, expected_frame;
    if (frames.size() != frames_mark + 1) begin
      fail($sformatf("%s: %0d frames received, expected 1", name, frames.size() - frames_mark));
      return;
    end

    // frame: the sender puts its own records-sent figure in the block
    frame = eoq_status_t'(frames[frames.size() - 1]);
    expected_frame = frame_sent;
    expected_frame.records_sent = frame.records_sent;
    if (frame != expected_frame) fail($sformatf("%s: frame payload differs from eoq_status", name));

    // records and the bytes of every record batch
    predict_batches(expected_records, predicted);
    if (!aborted && got != expected_records.size())
      fail($sformatf("%s: %0d records delivered, %0d sent", name, got, expected_records.size()));
    if (got > expected_records.size())
      fail($sformatf("%s: %0d records delivered, more than the %0d sent", name, got, expected_records.size()));
    for (int i = 0; i < got && i < expected_records.size(); i++)
      if (delivered[delivered_mark + i] != expected_records[i]) begin
        fail($sformatf("%s: record %0d differs: %h, sent %h", name, i, delivered[delivered_mark + i], expected_records[i]));
        break;
      end
    for (int i = delivered_mark + 1; i < delivered.size(); i++)
      if (delivered[i].key <= delivered[i - 1].key) begin
        fail($sformatf("%s: key %h after %h, a first record that is not absolute", name, delivered[i].key, delivered[i - 1].key));
        break;
      end
    boundary = frame.records_sent == 0;
    for (int b = committed_mark; b < committed.size(); b++) begin
      batch_seen_t seen = committed[b];
      if (seen.flags[FLAG_EOQ]) continue;
      if (record_batches >= predicted.size() || seen.payload != predicted[record_batches])
        fail($sformatf("%s: batch %0d of %0d bytes differs from the predicted one of %0d", name, record_batches,
                       seen.count, (record_batches < predicted.size()) ? predicted[record_batches].size() : 0));
      acknowledged += seen.records;
      if (acknowledged == frame.records_sent) boundary = 1;
      record_batches++;
    end
    if (!aborted && record_batches != predicted.size())
      fail($sformatf("%s: %0d record batches, %0d predicted", name, record_batches, predicted.size()));

    // records sent: every record, or after an abort those of the acknowledged batches
    if (!aborted && frame.records_sent != expected_records.size())
      fail($sformatf("%s: frame reports %0d records of %0d", name, frame.records_sent, expected_records.size()));
    if (aborted && (!boundary || frame.records_sent > got))
      fail($sformatf("%s: frame reports %0d records, not a batch end of the %0d delivered", name, frame.records_sent, got));

    // batches of the query: RESTART on the first of each epoch, sequences from 0
    for (int b = committed_mark; b < committed.size(); b++) begin
      batch_seen_t seen = committed[b];
      bit first_of_epoch = b == 0 || committed[b - 1].epoch != seen.epoch;
      if (seen.flags[FLAG_RESTART] != first_of_epoch)
        fail($sformatf("%s: batch %0d RESTART flag %0d", name, b, seen.flags[FLAG_RESTART]));
      if (!first_of_epoch && seen.seq != committed[b - 1].seq + 16'd1)
        fail($sformatf("%s: sequence %0d after %0d", name, seen.seq, committed[b - 1].seq));
      if (b == committed_mark && !seen.flags[FLAG_RESTART])
        fail($sformatf("%s: first batch of the query is not RESTART", name));
    end
    if (committed.size() > committed_mark) begin
      batch_seen_t last = committed[committed.size() - 1];
      if (!last.flags[FLAG_EOQ]) fail($sformatf("%s: last batch is not the frame", name));
      if (aborted && (!last.flags[FLAG_RESTART] || last.seq != 0))
        fail($sformatf("%s: frame of an aborted query is not a RESTART batch", name));
    end
    $display("%s: %0d records, %0d batches, records_sent %0d, batches_sent %0d, replays %0d, status %0d",
             name, got, batches, frame.records_sent, batches_sent, replays, frame.status);
  endtask

  task automatic normal_query(input string name, input int count, input int gap_percent, input record_mode_t mode = MIXED);
    bytes_t predicted [$];
    query_begin();
    send_records(count, gap_percent, mode);
    send_frame(STATUS_OK, 1);
    wait_acknowledged(400000);
    query_check(name, 0);
    predict_batches(expected_records, predicted);
    if (records_sent != count) fail($sformatf("%s: records_sent %0d", name, records_sent));
    if (batches_sent < predicted.size() + 1) fail($sformatf("%s: batches_sent %0d", name, batches_sent));
  endtask

  // A board reset leaves the far end in epoch 1. The sender sends nothing until a
  // return message arrives, takes the epoch from it and opens epoch 2, where a
  // counter that restarted from 0 would open epoch 1 again and be taken for a replay.
  task automatic board_reset_query();
    int arrivals_mark;
    query_begin();
    return_running = 0;
    @(negedge clk_tx_word);
    rst_engine_n = 0;
    rst_tx_n = 0;
    rst_tx_board_n = 0;
    #2us;
    @(negedge clk_tx_word);
    rst_engine_n = 1;
    rst_tx_n = 1;
    rst_tx_board_n = 1;
    board_reset_seen = 1;
    arrivals_mark = arrivals;
    send_records(300, 10);
    engine_cycles(1000);
    if (arrivals != arrivals_mark) fail("board_reset: a batch left before the first return message");
    return_running = 1;
    send_frame(STATUS_OK, 1);
    wait_acknowledged(400000);
    query_check("board_reset", 0);
    if (committed[committed_mark].epoch != 8'd2) fail($sformatf("board_reset: epoch %0d", committed[committed_mark].epoch));
  endtask

  // A reset of the traffic board while no batch is held, between two batches of the
  // query: the far end loses its epoch and the return pair goes silent, which the
  // open epoch must turn into link_lost.
  task automatic far_end_reset_query();
    int links_lost_mark, n;
    query_begin();
    links_lost_mark = links_lost;
    send_records(150, 0);
    n = 0;
    while (!(committed.size() >= committed_mark + 1 && dut.transmit.sent_limit == dut.transmit.oldest
             && dut.transmit.created == dut.transmit.next_send) && n < 200000) begin
      @(posedge clk_tx_word);
      n++;
    end
    if (n == 200000) fail("far_end_reset: the first batch was never acknowledged");
    receiver_lost_sync();
    own_epoch_valid = 0;
    return_running = 0;
    n = 0;
    while (!link_lost && n < 20000) begin
      @(negedge clk_engine);
      n++;
    end
    if (!link_lost) fail("far_end_reset: no link_lost with an epoch open");
    return_running = 1;
    abort_query(STATUS_TX_LINK_LOST);
    wait_acknowledged(400000);
    query_check("far_end_reset", 1);
    if (links_lost != links_lost_mark + 1) fail($sformatf("far_end_reset: link_lost pulsed %0d times", links_lost - links_lost_mark));
  endtask

  // SEQUENCE
  initial begin
    int arrivals_mark, corrupted_mark, frame_errors_mark, compared_mark, full_mark, replays_mark;
    record_t listed [$];
    bytes_t  worked;
    $urandom(SEED);
    fork
      begin
        #40ms;
        fail("time-out");
        $display("FAIL tb_egress_link: time-out");
        $finish;
      end
    join_none

    // the coding model against the worked example of the record format
    worked_example(listed);
    worked = {};
    foreach (listed[i]) begin
      bytes_t coded;
      coded = encode_record(listed[i], (i == 0) ? 32'h0 : listed[i - 1].key);
      foreach (coded[b]) worked.push_back(coded[b]);
    end
    if (worked != hex_bytes(WORKED_BYTES)) fail("coding model differs from the worked example");

    #100;
    rst_engine_n = 1;
    rst_tx_n = 1;
    rst_tx_board_n = 1;
    wait_link_up();
    engine_cycles(50);

    // the worked example, then records of every field length over several batches
    query_begin();
    next_key = 32'h0300_0400 + 1;
    send_listed(listed);
    send_records(400, 20);
    send_frame(STATUS_OK, 1);
    wait_acknowledged(400000);
    query_check("normal", 0);
    if (committed[committed_mark].payload.size() < 67 || committed[committed_mark].payload[0:66] != hex_bytes(WORKED_BYTES))
      fail("normal: the first batch does not start with the worked example");
    if (frame_errors != 0) fail("frame errors without injected faults");

    board_reset_query();

    // 16-byte records fill batches of exactly 1,024 bytes, 262 columns each; the
    // end-of-query frame is lost once and nothing follows it, so it comes back on the timeout
    full_mark = full_batches;
    query_begin();
    next_key = 32'h100;
    arrivals_mark = arrivals;
    drop_arrival[arrivals_mark + 2] = 1;
    send_records(128, 10, FULL);
    send_frame(STATUS_OK, 1);
    wait_acknowledged(400000);
    query_check("full_batches", 0);
    if (full_batches - full_mark != 2) fail($sformatf("full_batches: %0d batches of 1,024 bytes", full_batches - full_mark));
    if (replays == 0) fail("full_batches: no replay after the lost frame");

    // three rows of random values and key gaps from 256 to 65,535 take 15 bytes
    query_begin();
    send_records(300, 5, FIFTEEN);
    send_frame(STATUS_OK, 1);
    wait_acknowledged(400000);
    query_check("fifteen", 0);
    begin
      int index, wrong;
      index = lengths_mark;
      wrong = 0;
      for (int b = committed_mark; b < committed.size(); b++)
        for (int r = 0; r < committed[b].records; r++) begin
          if (r > 0 && record_lengths[index] != 15) begin
            if (wrong < 3) $display("fifteen: batch %0d record %0d of %0d bytes", b - committed_mark, r, record_lengths[index]);
            wrong++;
          end
          index++;
        end
      if (wrong != 0 || index - lengths_mark != 300) fail($sformatf("fifteen: %0d records not of 15 bytes", wrong));
    end

    // NAK replay: a lane bit inverted in the second batch, the ninth batch lost
    query_begin();
    arrivals_mark = arrivals;
    drop_sequence[8] = 1;
    corrupted_mark = messages_corrupted;
    fork
      begin
        while (!(arrivals == arrivals_mark + 1)) @(posedge clk_tx_word);
        flip_cycle = tx_cycle + 120;
      end
    join_none
    // Corrupted messages are six apart. At three apart, two symbol errors every 15
    // symbols outrun the one point that 8 good symbols take off, and every phase can
    // lose sync, which is a link loss and not what this case checks.
    for (int m = 0; m < 6; m++) corrupt_message[messages_sent + 20 + 6 * m] = 1;
    send_records(1000, 0);
    send_frame(STATUS_OK, 1);
    wait_acknowledged(400000);
    query_check("nak_replay", 0);
    if (replays == 0) fail("nak_replay: no replay counted");
    if (naks < 2) fail($sformatf("nak_replay: %0d NAKs sent by the receiver", naks));
    if (drop_sequence.size() != 0) fail("nak_replay: batch 8 never arrived");
    if (messages_corrupted - corrupted_mark != 6) fail("nak_replay: corrupted messages not all sent");

    // ACKs held back past the timeout: every outstanding batch is sent again unchanged
    query_begin();
    compared_mark = replays_compared;
    replays_mark = replays;
    fork
      begin
        while (!(committed.size() >= committed_mark + 1)) @(posedge clk_tx_word);
        suppress_acks = 1;
        #150us;
        suppress_acks = 0;
      end
    join_none
    send_records(1200, 0);
    send_frame(STATUS_OK, 1);
    wait_acknowledged(400000);
    query_check("ack_timeout", 0);
    if (replays_compared - compared_mark < 2) fail($sformatf("ack_timeout: %0d batches compared after a replay", replays_compared - compared_mark));
    if (replays == replays_mark) fail("ack_timeout: no replay counted");

    // XOFF raised in the middle of a batch, held, then released
    query_begin();
    frame_errors_mark = frame_errors;
    fork
      begin
        while (!(committed.size() >= committed_mark + 1 && frame_state == FRAME_PAYLOAD)) @(posedge clk_tx_word);
        tb_xoff = 1;
        $display("xoff: raised at %0t", $realtime);
        xoff_message_end = -1;
        #20us;
        tb_xoff = 0;
        $display("xoff: released at %0t", $realtime);
      end
    join_none
    send_records(600, 0);
    send_frame(STATUS_OK, 1);
    wait_acknowledged(400000);
    query_check("xoff", 0);
    if (frame_errors != frame_errors_mark) fail("xoff: a batch was cut");
    $display("xoff: latest batch start %0d cycles after the XOFF message", worst_xoff_start);
    if (worst_xoff_start > 24) fail("xoff: batch started too long after XOFF");
    if (xoff_cycles < 500) fail("xoff: the xoff output stayed low");

    // abort with unacknowledged batches; the frame is the RESTART batch of a new epoch
    query_begin();
    fork
      begin
        while (!(committed.size() >= committed_mark + 1)) @(posedge clk_tx_word);
        suppress_acks = 1;
      end
    join_none
    fork
      send_records(2000, 0);
      begin
        while (!(committed.size() >= committed_mark + 3)) @(posedge clk_tx_word);
        engine_cycles(100);
        abort_query(STATUS_HOST_ABORT);
      end
    join
    suppress_acks = 0;
    wait_acknowledged(400000);
    query_check("abort", 1);
    if (delivered.size() - delivered_mark >= expected_records.size())
      fail("abort: the abort came after every record was delivered");

    // a query with no records sends only the frame, flagged RESTART and EOQ
    query_begin();
    send_frame(STATUS_OK, 1);
    wait_acknowledged(400000);
    query_check("empty", 0);

    // a tx reset in mid-traffic aborts the query, and the frame follows in the next epoch
    query_begin();
    fork
      send_records(2000, 0);
      begin
        while (!(committed.size() >= committed_mark + 2)) @(posedge clk_tx_word);
        #100ns;
        rst_tx_n = 0;
        abort_now = 1;
        #2us;
        @(negedge clk_tx_word);
        rst_tx_n = 1;
        abort_query(STATUS_DOMAIN_RESET);
      end
    join
    wait_acknowledged(400000);
    query_check("tx_reset", 1);
    if (reset_cycles_checked < 100) fail("tx reset too short to check the lanes");
    if (sync_losses == 0) fail("tx_reset: the receiver never lost sync");
    if (links_lost != 0) fail("tx_reset: link_lost pulsed for a tx reset");

    // a NAK for a batch no longer held raises protocol_error, and the query aborts
    query_begin();
    fork
      send_records(2000, 0);
      begin
        while (!(committed.size() >= committed_mark + 2)) @(posedge clk_tx_word);
        forge_sequence = expected + 16'd12;
        forge_nak = 1;
        while (!protocol_error) @(negedge clk_engine);
        abort_query(STATUS_TX_PROTOCOL);
      end
    join
    wait_acknowledged(400000);
    query_check("protocol_error", 1);
    if (protocol_errors != 1) fail($sformatf("protocol_error pulsed %0d times", protocol_errors));

    // the return pair goes silent: link_up falls, link_lost pulses and the query aborts
    query_begin();
    fork
      send_records(2000, 0);
      begin
        while (!(committed.size() >= committed_mark + 2)) @(posedge clk_tx_word);
        return_running = 0;
        while (!link_lost) @(negedge clk_engine);
        if (link_up) fail("link_lost: link_up still high");
        return_running = 1;
        abort_query(STATUS_TX_LINK_LOST);
      end
    join
    wait_acknowledged(400000);
    query_check("link_lost", 1);
    if (links_lost != 1) fail($sformatf("link_lost pulsed %0d times", links_lost));

    far_end_reset_query();

    // the return pair drifts and moves phase, then a clean query
    return_ppm = 150.0;
    return_delay = 4.0;
    normal_query("drift", 800, 30);
    return_ppm = 0.0;
    return_delay = 2.5;
    normal_query("final", 65, 0);

    if (protocol_errors != 1) fail("unexpected protocol_error");
    if (malformed != 0) fail($sformatf("%0d malformed records", malformed));
    $display("NAK to replayed batch: at most %0d cycles", worst_nak_recovery);
    if (worst_nak_recovery > 2500) fail("a NAKed batch took longer than two batch times to come back");
    if (messages_accepted > messages_sent - messages_corrupted - messages_silent
        || messages_accepted < messages_sent - messages_corrupted - messages_silent - 40)
      fail($sformatf("%0d messages accepted of %0d sent, %0d corrupted, %0d silent",
                     messages_accepted, messages_sent, messages_corrupted, messages_silent));
    $display("receiver: %0d batches committed, %0d duplicates (%0d compared), %0d NAKs, %0d frame errors, %0d sync losses, %0d full batches",
             committed.size(), duplicates, replays_compared, naks, frame_errors, sync_losses, full_batches);
    $display("return pair: %0d messages sent, %0d corrupted, %0d silent, %0d accepted by the device",
             messages_sent, messages_corrupted, messages_silent, messages_accepted);
    if (errors == 0) $display("PASS tb_egress_link");
    else             $display("FAIL tb_egress_link: %0d errors", errors);
    $finish;
  end

endmodule
