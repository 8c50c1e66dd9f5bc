// Traffic-board model: batch framing, lane serialization, replay window and return-pair decode.
module tb_traffic_board
  import tb_link_pkg::*;
  import tb_state_pkg::*;
(
  input  logic            clk,               // forwarded clock, one 4-bit word per lane per cycle
  output logic [7:0][3:0] lane_word,
  input  logic            return_bit,
  input  logic [7:0][6:0] lane_delay         // delay code per lane from the core
);

  localparam int WINDOW  = 4;
  localparam int TIMEOUT = 1 << 14;
  localparam int ERROR_RUN_LOSS = 4;

  decode_entry_t decode_table [1024];

  // LANES
  bit         lane_bits [8][$];
  bit         lane_disparity [8];
  int         lane_skew [8] = '{0, 1, 3, 2, 0, 2, 1, 3};
  logic [8:0] pending_symbols[$];            // columns of the batch on the wire, lane 0 first

  // SENDER STATE
  int          current_query = -1;
  logic [7:0]  epoch = 8'h00;
  bit          epoch_valid = 1'b0;
  bit          xoff = 1'b1;
  int          oldest = 0;                    // batch indices within the query
  int          next_send = 0;
  int          sent_limit = 0;                // one past the highest batch sent
  int          timer = 0;
  int          idle_columns = 0;
  int          sending_batch = -1;            // global index of the batch on the wire
  bit          first_send_started [int];
  int          message_count = 0;
  int          corrupt_index = -1;

  // RETURN DECODE
  logic [9:0]  return_window = '0;
  int          return_count = 0;
  bit          return_aligned = 1'b0;
  bit          return_disparity = 1'b0;
  int          return_error_run = 0;
  logic [8:0]  message [$];
  bit          message_bad = 1'b0;
  int          messages_good = 0;
  int          messages_dropped = 0;
  int          return_sync_losses = 0;

  // STALE BATCHES ACROSS AN RX RESET
  // While the host holds stale_stream, the board sends batches of the aborted query in
  // its old epoch, from stale_countdown cycles on. The first four are one-row batches
  // back to back, then short and full ones follow with 0 to 3 idle columns between, so
  // that start columns fall in the first cycles after the rx reset ends.
  bit          stale_stream = 1'b0;
  int          stale_countdown = 0;
  int          stale_batches = 0;
  realtime     stale_starts[$];

  // RATE MEASUREMENT
  // With +full_rate the board sends batches back to back, as the link allows.
  bit          full_rate = 1'b0;
  realtime     query_first_row_time [int];   // first start column of each query
  longint      xoff_columns [int];            // columns held back by XOFF, per query

  // SUB-BIT SKEW AND DELAY LINE
  // Bit n of a lane reaches the pad at n * BIT_PS + skew_ps, and passes a delay line
  // of TAP_PS per tap. The receiver samples slot k at k * BIT_PS + SAMPLE_PHASE_PS, so
  // a sample within unsafe_ps / 2 of a data edge is random and any other is the bit
  // whose eye holds it. Whole-bit slips follow as the tap moves. With the model off
  // the delay code is ignored and every sample is the bit of its own slot.
  localparam int BIT_PS          = 1667;
  localparam int TAP_PS          = 25;
  localparam int SAMPLE_PHASE_PS = BIT_PS / 2;
  localparam int HISTORY         = 8;

  bit         skew_model = 1'b0;
  int         skew_ps [8] = '{default: 0};
  int         unsafe_ps = 0;
  int         forced_delay = -1;              // a code applied in place of the core's
  int         tap [8] = '{default: 0};        // modelled delay line, one code per two cycles
  bit         tap_phase = 1'b0;
  bit         wire_history [8][HISTORY];      // index 0 is the newest bit
  longint     unsafe_samples [8] = '{default: 0};

  function automatic int floor_divide(input int numerator, input int denominator);
    int quotient = numerator / denominator;
    if (numerator % denominator != 0 && numerator < 0) quotient--;
    return quotient;
  endfunction

  // Offset of the sample point into the data, in ps from the edge that opens bit 0.
  function automatic int sample_offset(input int lane, input int code);
    return SAMPLE_PHASE_PS - skew_ps[lane] - TAP_PS * code;
  endfunction

  // A code passes when its sample point keeps out of every unsafe zone.
  function automatic bit code_is_safe(input int lane, input int code);
    int offset = sample_offset(lane, code);
    int position = offset - BIT_PS * floor_divide(offset, BIT_PS);
    int zone = (lane_unsafe_ps[lane] >= 0) ? lane_unsafe_ps[lane] : unsafe_ps;
    return 2 * position >= zone && 2 * (BIT_PS - position) >= zone;
  endfunction

  function automatic bit sample_bit(input int lane);
    int offset;
    int shift;
    if (!skew_model) return wire_history[lane][0];
    offset = sample_offset(lane, tap[lane]);
    shift = floor_divide(offset, BIT_PS);
    if (!code_is_safe(lane, tap[lane])) begin
      unsafe_samples[lane]++;
      return 1'(board_random(2));
    end
    return wire_history[lane][-shift];
  endfunction

  // One step of the delay line toward the code, every second cycle.
  function automatic void step_taps();
    int target;
    tap_phase = !tap_phase;
    if (!tap_phase) return;
    for (int l = 0; l < 8; l++) begin
      target = (forced_delay >= 0) ? forced_delay : int'(lane_delay[l]);
      if (tap[l] < target) tap[l]++;
      else if (tap[l] > target) tap[l]--;
    end
  endfunction

  // RANDOM CHOICES
  // The board draws from a generator of its own, seeded from the simulator seed. The
  // simulator's $urandom stream is shared with every model, and the behavioural RAMs
  // draw their start contents from it while the gate-level RAM models do not, so with
  // $urandom the board would send other idle gaps on a netlist than on the RTL.
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned board_random(input int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  // LANES THAT NEVER BRING THE LINK UP
  // A lane may lag by whole bits beyond the deskew queues, lanes may send no comma
  // (constant 0 or random data symbols) while the forwarded clock runs, a lane may sample
  // in an unsafe zone at every delay code, and the whole board may be off, sending
  // constant 0 and ignoring the return pair until it is switched on.
  int         lag_lane = -1;
  int         lag_bits = 0;
  logic [7:0] silent_lanes = '0;
  bit         silent_random = 1'b0;           // random data symbols, else constant 0
  bit         silent_bits [8][$];
  bit         silent_disparity [8];
  int         lane_unsafe_ps [8] = '{default: -1};  // per-lane unsafe zone in place of unsafe_ps
  bit         board_off = 1'b0;

  // The lag is inserted and removed while no query is armed, and the lane realigns.
  function automatic void add_lane_lag(input int lane, input int bits);
    for (int b = 0; b < bits; b++) lane_bits[lane].push_front(1'b0);
    lag_lane = lane;
    lag_bits = bits;
  endfunction

  function automatic void remove_lane_lag();
    if (lag_lane < 0) return;
    for (int b = 0; b < lag_bits && lane_bits[lag_lane].size() > 0; b++) void'(lane_bits[lag_lane].pop_front());
    lag_lane = -1;
    lag_bits = 0;
  endfunction

  function automatic bit silent_bit(input int lane);
    logic [10:0] encoded;
    if (board_off || !silent_random) return 1'b0;
    if (silent_bits[lane].size() == 0) begin
      encoded = encode_8b10b({1'b0, 8'(board_random(256))}, silent_disparity[lane]);
      silent_disparity[lane] = encoded[10];
      for (int b = 0; b < 10; b++) silent_bits[lane].push_back(encoded[b]);
    end
    return silent_bits[lane].pop_front();
  endfunction

  function automatic void switch_off();
    board_off = 1'b1;
    epoch_valid = 1'b0;
    xoff = 1'b1;
    return_aligned = 1'b0;
    message.delete();
  endfunction

  bit trace = 1'b0;

  initial begin
    int seed;
    if ($value$plusargs("verilator+seed+%d", seed) && seed != 0) random_state = 32'(seed) * 32'h9E37_79B9;
    trace = $test$plusargs("link_trace");
    full_rate = $test$plusargs("full_rate");
    build_decode_table(decode_table);
    for (int l = 0; l < 8; l++) begin
      lane_disparity[l] = 1'b0;
      for (int h = 0; h < HISTORY; h++) wire_history[l][h] = 1'b0;
      for (int s = 0; s < lane_skew[l]; s++) lane_bits[l].push_back(1'b0);
    end
    lane_word = '0;
  end

  // LANE SLIP
  // A lane's skew grows by a number of bits, or shrinks with a negative number. The
  // bits put in are zeros and the bits taken out are dropped, so the lane loses its
  // alignment either way and realigns on the next commas.
  function automatic void slip_lane(input int lane, input int bits);
    for (int b = 0; b < bits; b++) lane_bits[lane].push_front(1'b0);
    for (int b = 0; b > bits; b--) begin
      while (lane_bits[lane].size() == 0) serialize_column();
      void'(lane_bits[lane].pop_front());
    end
  endfunction

  // BATCH BUILDING
  function automatic void push_column(input logic [63:0] bytes, input bit k);
    for (int l = 0; l < 8; l++) pending_symbols.push_back({k, bytes[8 * l +: 8]});
  endfunction

  function automatic void build_batch(input int global_index, input bit corrupt, input int count_limit = 256);
    tb_batch_t   batch;
    tb_query_t   query;
    logic [63:0] header;
    logic [63:0] row;
    logic [31:0] crc;
    batch = batches[global_index];
    if (batch.count > count_limit) batch.count = count_limit;
    query = queries[batch.query];
    header = {8'h00, epoch, batch.count, batch.flags, query.id, batch.sequence_number};
    crc = 32'hFFFF_FFFF;
    for (int b = 0; b < 8; b++) crc = crc32_byte(crc, header[8 * b +: 8]);
    push_column({8{8'hFB}}, 1'b1);
    push_column(header, 1'b0);
    for (int r = 0; r < batch.count; r++) begin
      row = {row_value[batch.first_row + r], row_key[batch.first_row + r]};
      for (int b = 0; b < 8; b++) crc = crc32_byte(crc, row[8 * b +: 8]);
      push_column(row, 1'b0);
    end
    crc = ~crc;
    push_column({8{8'hFD}}, 1'b1);
    push_column({16'h0000, crc, batch.count}, 1'b0);
    // Corrupt one payload bit after the CRC is formed (the header when there is no payload).
    if (corrupt) begin
      if (batch.count > 0) pending_symbols[16][0] = ~pending_symbols[16][0];
      else pending_symbols[8][3] = ~pending_symbols[8][3];
    end
  endfunction

  // LINE ERRORS
  // A line error inverts bits of one lane's 10-bit symbol on the first sending of its
  // batch. Columns are numbered as they leave pending_symbols, so a planned error waits
  // for its column number. Where the mask gives the intended kind only at the other
  // running disparity, one idle column is put in front of the batch, because K28.5
  // flips the running disparity of every lane.
  typedef struct {
    longint        column;
    int            batch;                     // global index
    int            batch_column;
    int            lane;
    logic [9:0]    mask;
    tb_line_kind_t kind;
  } line_error_t;

  line_error_t line_errors[$];
  longint      columns_taken = 0;             // columns taken from pending_symbols
  longint      column_number = -1;            // of the column being serialized, -1 when idle

  function automatic string symbol_name(input logic [8:0] symbol);
    return $sformatf("%s%0d.%0d", symbol[8] ? "K" : "D", symbol[4:0], symbol[7:5]);
  endfunction

  function automatic tb_line_kind_t decoded_kind(input logic [9:0] code, input bit disparity, output logic [8:0] symbol);
    decode_entry_t entry;
    entry = decode_table[code];
    symbol = entry[8:0];
    if (!(disparity ? entry[10] : entry[9])) return LINE_ERROR;
    if (!entry[8]) return LINE_DATA;
    case (entry[7:0])
      8'hBC:   return LINE_K28_5;
      8'hFB:   return LINE_K27_7;
      default: return LINE_K29_7;
    endcase
  endfunction

  // Called right after build_batch on a first sending, with the batch at the end of
  // pending_symbols.
  function automatic void plan_line_errors(input int global_index);
    line_error_t   item;
    logic [8:0]    symbol, decoded;
    logic [10:0]   encoded;
    bit            disparity;
    bit            flip = 1'b0;
    int            columns, first;
    tb_line_kind_t here, other;
    columns = batches[global_index].count + 4;
    first = pending_symbols.size() - 8 * columns;
    foreach (events[i]) begin
      if (events[i].kind != EVENT_LINE_ERROR || event_batch(events[i]) != global_index) continue;
      item.batch = global_index;
      item.batch_column = events[i].second_argument;
      item.lane = events[i].third_argument[23:16];
      item.mask = events[i].third_argument[9:0];
      item.kind = tb_line_kind_t'(events[i].third_argument[26:24]);
      if (item.batch_column >= columns || item.lane > 7) begin
        check(0, $sformatf("line error at column %0d lane %0d of batch %0d, which has %0d columns",
                           item.batch_column, item.lane, batches[global_index].sequence_number, columns));
        continue;
      end
      disparity = lane_disparity[item.lane];
      for (int c = 0; c < item.batch_column; c++) begin
        encoded = encode_8b10b(pending_symbols[first + 8 * c + item.lane], disparity);
        disparity = encoded[10];
      end
      symbol = pending_symbols[first + 8 * item.batch_column + item.lane];
      here = decoded_kind(10'(encode_8b10b(symbol, disparity)) ^ item.mask, disparity, decoded);
      other = decoded_kind(10'(encode_8b10b(symbol, !disparity)) ^ item.mask, !disparity, decoded);
      if (here != item.kind && other == item.kind) flip = 1'b1;
      line_errors.push_back(item);
    end
    if (flip) begin
      $display("%t board: one more idle column before batch %0d for the running disparity of its line error",
               $realtime, batches[global_index].sequence_number);
      for (int l = 0; l < 8; l++) pending_symbols.push_front({1'b1, 8'hBC});
    end
    foreach (line_errors[i])
      if (line_errors[i].batch == global_index)
        line_errors[i].column = columns_taken + (pending_symbols.size() - 8 * columns) / 8 + line_errors[i].batch_column;
  endfunction

  function automatic logic [9:0] apply_line_errors(input int lane, input logic [8:0] symbol, input logic [9:0] code,
                                                   input bit disparity);
    logic [9:0]    corrupted;
    logic [8:0]    decoded;
    tb_line_kind_t kind;
    corrupted = code;
    for (int i = line_errors.size() - 1; i >= 0; i--) begin
      if (line_errors[i].column != column_number || line_errors[i].lane != lane) continue;
      corrupted = code ^ line_errors[i].mask;
      kind = decoded_kind(corrupted, disparity, decoded);
      $display("%t board: line error in batch %0d column %0d lane %0d, %s sent as %03h at %s disparity, mask %03h gives %03h, %s%s",
               $realtime, batches[line_errors[i].batch].sequence_number, line_errors[i].batch_column, lane,
               symbol_name(symbol), code, disparity ? "positive" : "negative", line_errors[i].mask, corrupted,
               line_kind_name(kind), (kind == LINE_DATA) ? {" ", symbol_name(decoded)} : "");
      check(kind == line_errors[i].kind,
            $sformatf("line error in batch %0d column %0d lane %0d decodes as %s, intended %s",
                      batches[line_errors[i].batch].sequence_number, line_errors[i].batch_column, lane,
                      line_kind_name(kind), line_kind_name(line_errors[i].kind)));
      line_errors.delete(i);
    end
    return corrupted;
  endfunction

  function automatic bit can_send();
    if (!epoch_valid || xoff || current_query < 0) return 0;
    if (next_send >= queries[current_query].batch_count) return 0;
    return next_send < oldest + WINDOW;
  endfunction

  function automatic void next_column(output logic [63:0] bytes, output bit k);
    int global_index;
    bit first;
    if (pending_symbols.size() == 0 && sending_batch >= 0) begin
      foreach (line_errors[i])
        if (line_errors[i].batch == sending_batch)
          check(0, $sformatf("line error in batch %0d column %0d lane %0d never reached the wire",
                             batches[sending_batch].sequence_number, line_errors[i].batch_column, line_errors[i].lane));
      for (int i = line_errors.size() - 1; i >= 0; i--)
        if (line_errors[i].batch == sending_batch) line_errors.delete(i);
      batch_first_sent[sending_batch] = 1'b1;
      sending_batch = -1;
      idle_columns = 1 + board_random(3);
      if (full_rate) idle_columns = 0;
    end
    if (epoch_valid && current_query >= 0 && xoff && next_send < queries[current_query].batch_count)
      xoff_columns[current_query] = xoff_columns.exists(current_query) ? xoff_columns[current_query] + 1 : 1;
    if (pending_symbols.size() == 0 && idle_columns == 0 && can_send()) begin
      global_index = queries[current_query].first_batch + next_send;
      first = !first_send_started.exists(global_index);
      first_send_started[global_index] = 1'b1;
      if (!first) board_replays++;
      if (!query_first_row_time.exists(current_query)) query_first_row_time[current_query] = $realtime;
      if (oldest == sent_limit) timer = 0;
      next_send++;
      if (next_send > sent_limit) sent_limit = next_send;
      if (first && batch_has_event(EVENT_DROP_BATCH, global_index)) begin
        batch_first_sent[global_index] = 1'b1;
        idle_columns = 2;
      end else begin
        build_batch(global_index, first && batch_has_event(EVENT_CRC_ERROR, global_index));
        if (first) plan_line_errors(global_index);
        sending_batch = global_index;
      end
    end
    column_number = -1;
    if (pending_symbols.size() > 0) begin
      k = pending_symbols[0][8];
      for (int l = 0; l < 8; l++) bytes[8 * l +: 8] = pending_symbols.pop_front();
      column_number = columns_taken++;
    end else begin
      if (idle_columns > 0) idle_columns--;
      bytes = {8{8'hBC}};
      k = 1'b1;
    end
  endfunction

  function automatic void serialize_column();
    logic [63:0] bytes;
    bit          k;
    logic [9:0]  code;
    logic [10:0] encoded;
    next_column(bytes, k);
    for (int l = 0; l < 8; l++) begin
      encoded = encode_8b10b({k, bytes[8 * l +: 8]}, lane_disparity[l]);
      code = encoded[9:0];
      if (column_number >= 0 && line_errors.size() > 0)
        code = apply_line_errors(l, {k, bytes[8 * l +: 8]}, code, lane_disparity[l]);
      lane_disparity[l] = encoded[10];
      for (int b = 0; b < 10; b++) lane_bits[l].push_back(code[b]);
    end
  endfunction

  // RETURN MESSAGES
  function automatic void act_on_message(input logic [7:0] type_byte, input logic [15:0] sequence_number);
    logic [3:0]  kind;
    logic [15:0] oldest_sequence;
    logic [15:0] offset;
    int          index;
    kind = type_byte[3:0];

    if (kind == KIND_RESTART) begin
      if (!epoch_valid || sequence_number[7:0] != epoch) begin
        epoch = sequence_number[7:0];
        epoch_valid = 1'b1;
        current_query = armed_query;
        oldest = 0;
        next_send = 0;
        sent_limit = 0;
        timer = 0;
        board_restarts++;
      end
      xoff = type_byte[7];
      return;
    end
    if (!epoch_valid || type_byte[6:4] != epoch[2:0]) return;
    xoff = type_byte[7];
    if (current_query < 0 || oldest >= sent_limit) return;

    oldest_sequence = batches[queries[current_query].first_batch + oldest].sequence_number;
    offset = sequence_number - oldest_sequence;
    index = oldest + offset;
    if (kind == KIND_ACK && offset < sent_limit - oldest) begin
      oldest = index + 1;
      if (next_send < oldest) next_send = oldest;
      timer = 0;
    end else if (kind == KIND_NAK && offset < sent_limit - oldest) begin
      next_send = index;
    end
  endfunction

  function automatic void take_message();
    logic [7:0]  type_byte;
    logic [15:0] sequence_number;
    logic [7:0]  crc;
    type_byte = message[1][7:0];
    sequence_number = {message[2][7:0], message[3][7:0]};
    crc = message[4][7:0];
    if (message_count == corrupt_index) sequence_number[0] = ~sequence_number[0];
    message_count++;
    if (message_bad || crc != message_crc(type_byte, sequence_number)) begin
      messages_dropped++;
      return;
    end
    messages_good++;
    if (trace && type_byte[3:0] != KIND_STATUS) $display("%t board: message type %h sequence %h", $realtime, type_byte, sequence_number);
    if (type_byte[3:0] == KIND_RESTART && (!epoch_valid || sequence_number[7:0] != epoch)) begin
      message_count = 1;
      corrupt_index = -1;
      foreach (events[i])
        if (events[i].kind == EVENT_RETURN_ERROR && events[i].query == armed_query) corrupt_index = events[i].argument;
    end
    act_on_message(type_byte, sequence_number);
  endfunction

  function automatic void take_return_symbol(input logic [8:0] symbol, input bit bad);
    if (symbol == SYMBOL_COMMA && !bad) begin
      message.delete();
      message_bad = 1'b0;
      message.push_back(symbol);
      return;
    end
    if (message.size() == 0) return;
    if (bad || symbol[8]) message_bad = 1'b1;
    message.push_back(symbol);
    if (message.size() == 5) begin
      take_message();
      message.delete();
    end
  endfunction

  function automatic void take_return_bit(input bit value);
    decode_entry_t entry;
    bit valid_here, valid_other;
    return_window = {value, return_window[9:1]};
    if (return_window == COMMA_MINUS || return_window == COMMA_PLUS) begin
      return_aligned = 1'b1;
      return_count = 0;
      return_disparity = (return_window == COMMA_MINUS);
      return_error_run = 0;
      take_return_symbol(SYMBOL_COMMA, 1'b0);
      return;
    end
    if (!return_aligned) return;
    return_count++;
    if (return_count < 10) return;
    return_count = 0;
    entry = decode_table[return_window];
    valid_here = return_disparity ? entry[10] : entry[9];
    valid_other = return_disparity ? entry[9] : entry[10];
    if (valid_here || valid_other) begin
      if (ones(return_window, 10) == 6) return_disparity = 1'b1;
      else if (ones(return_window, 10) == 4) return_disparity = 1'b0;
    end
    return_error_run = valid_here ? 0 : return_error_run + 1;
    take_return_symbol(entry[8:0], !valid_here);
    if (return_error_run >= ERROR_RUN_LOSS) begin
      return_aligned = 1'b0;
      epoch_valid = 1'b0;
      xoff = 1'b1;
      message.delete();
      return_sync_losses++;
    end
  endfunction

  function automatic void push_stale_batch();
    int index;
    if (current_query < 0) return;
    index = (oldest < queries[current_query].batch_count) ? oldest : queries[current_query].batch_count - 1;
    index += queries[current_query].first_batch;
    if (stale_batches >= 4)
      for (int c = stale_batches % 4; c > 0; c--) push_column({8{8'hBC}}, 1'b1);
    stale_starts.push_back($realtime);
    build_batch(index, 1'b0, (stale_batches < 4) ? 1 : (stale_batches % 3 == 2) ? 256 : 1 + stale_batches % 2);
    stale_batches++;
  endfunction

  // CLOCKED BEHAVIOUR
  always @(posedge clk) begin
    if (stale_countdown > 0) stale_countdown--;
    if (stale_stream && stale_countdown == 0 && pending_symbols.size() == 0) push_stale_batch();
    if (!board_off) take_return_bit(return_bit);

    if (oldest < sent_limit && epoch_valid) begin
      timer++;
      if (timer >= TIMEOUT) begin
        timer = 0;
        next_send = oldest;
        board_timeouts++;
      end
    end

    for (int l = 0; l < 8; l++)
      while (lane_bits[l].size() < 4) serialize_column();
    if (skew_model) step_taps();
    for (int l = 0; l < 8; l++)
      for (int b = 0; b < 4; b++) begin
        for (int h = HISTORY - 1; h > 0; h--) wire_history[l][h] = wire_history[l][h - 1];
        wire_history[l][0] = lane_bits[l].pop_front();
        if (board_off || silent_lanes[l]) wire_history[l][0] = silent_bit(l);
        lane_word[l][b] <= sample_bit(l);
      end
  end

endmodule
