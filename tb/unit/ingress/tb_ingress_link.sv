// Testbench of ingress_link with a traffic-board model written from the link specification.
`timescale 1ns/1ps
module tb_ingress_link
  import groupby_pkg::*;
  import tb_line_model_pkg::*;
#(
  parameter int SEED = 1
);

  // CLOCKS
  // The forwarded clock drifts between -200 and +200 ppm around 150 MHz.
  real rx_ppm = 0.0;
  bit  rx_clock_on = 1;
  logic clk_rx_word = 0, clk_engine = 0;
  logic rst_rx_n = 1, rst_engine_n = 1, rst_rx_board_n = 1;

  initial forever begin
    #(6.6667 * (1.0 + rx_ppm * 1e-6) / 2.0);
    if (rx_clock_on) clk_rx_word = ~clk_rx_word;
  end
  always #10 clk_engine = ~clk_engine;

  initial begin
    real step = 10.0;
    forever begin
      #2000;
      rx_ppm += step;
      if (rx_ppm >= 200.0 || rx_ppm <= -200.0) step = -step;
    end
  end

  // DEVICE UNDER TEST
  logic [7:0][3:0] rx_lane_word = '0;
  logic            rx_return_bit;
  logic            arm = 0, disarm = 1, hold_xoff = 1, flush = 0, out_ready = 0;
  logic [7:0]      arm_query_id = 0;
  logic            arm_done, link_up, link_lost, clock_lost, protocol_error;
  logic [1:0]      out_valid;
  ingress_entry_t  out_entry [2];
  logic [31:0]     batches_committed, crc_errors, naks_sent, duplicates;
  logic [7:0][6:0] rx_lane_delay;
  logic            training_start = 0, training_running, training_done;
  logic [7:0]      lanes_in_sync, trained_passed;
  logic [7:0][6:0] trained_code, trained_first, trained_last;

  ingress_link dut (.*);

  int errors = 0;
  task automatic fail(input string message);
    errors++;
    if (errors < 30) $display("ERROR %0t: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  endtask

  // QUERIES
  typedef struct {
    int          count;
    bit          last;
    int          first_row;
  } batch_t;

  logic [63:0] rows [$];
  batch_t      batches [$];            // batches of the query the board holds
  int          board_query_id = -1;       // -1 before the first query
  bit          corrupt_first [int];
  bit          drop_first [int];
  bit          duplicate_before [int];
  bit          oversize [int];
  bit          sent_once [int];

  function automatic void make_query(input logic [7:0] id, input int batch_count, input int max_rows, input bit sparse);
    rows = {};
    batches = {};
    corrupt_first.delete();
    drop_first.delete();
    duplicate_before.delete();
    oversize.delete();
    sent_once.delete();
    board_query_id = id;
    for (int b = 0; b < batch_count; b++) begin
      batch_t batch;
      batch.count = sparse ? ($urandom_range(9) == 0 ? $urandom_range(1, 3) : 0) : $urandom_range(max_rows);
      if (b % 7 == 3 && !sparse) batch.count = max_rows;
      batch.last = b == batch_count - 1;
      batch.first_row = rows.size();
      for (int r = 0; r < batch.count; r++) rows.push_back({$urandom, $urandom});
      batches.push_back(batch);
    end
  endfunction

  // BOARD SENDER
  localparam int WINDOW  = 4;
  localparam int TIMEOUT = 1 << 14;

  int          lane_skew [8] = '{0, 13, 38, 7, 22, 31, 3, 35};
  bit          lane_bits [8][$];
  bit          lane_rd [8];
  logic [71:0] pending [$];             // a column, lane l in bits 9*l +: 9
  int          idle_after = 0;

  logic [7:0]  board_epoch = 0;
  bit          board_epoch_valid = 0;
  bit          board_xoff = 1;
  int          oldest = 0, next_send = 0, sent_limit = 0, timer = 0;
  int          board_sends = 0, board_replays = 0, board_restarts = 0;
  bit          board_saw_xoff_while_sending = 0;

  function automatic void push_column(input logic [63:0] value, input bit k);
    logic [71:0] column;
    for (int l = 0; l < 8; l++) column[9*l +: 9] = {k, value[8*l +: 8]};
    pending.push_back(column);
  endfunction

  function automatic void build_batch(input int index);
    batch_t      batch = batches[index];
    logic [63:0] header, row;
    logic [31:0] crc = 32'hFFFF_FFFF;
    int          count = batch.count;
    int          first = pending.size();
    if (oversize.exists(index)) count = 300;
    header = {8'h00, board_epoch, 16'(count), 7'd0, batch.last, 8'(board_query_id), 16'(index)};
    for (int b = 0; b < 8; b++) crc = crc32_byte(crc, header[8*b +: 8]);
    push_column({8{K27_7}}, 1);
    push_column(header, 0);
    for (int r = 0; r < count; r++) begin
      row = (r < batch.count) ? rows[batch.first_row + r] : 64'(r);
      for (int b = 0; b < 8; b++) crc = crc32_byte(crc, row[8*b +: 8]);
      push_column(row, 0);
    end
    push_column({8{K29_7}}, 1);
    push_column({16'h0000, ~crc, 16'(count)}, 0);
    if (corrupt_first.exists(index) && !sent_once.exists(index)) begin
      int column = first + 2 + (count > 0 ? $urandom_range(count - 1) : -1);
      int lane = $urandom_range(7);
      int bit_index = $urandom_range(7);
      logic [71:0] symbols;
      symbols = pending[column];
      symbols[9*lane + bit_index] = !symbols[9*lane + bit_index];
      pending[column] = symbols;
    end
  endfunction

  function automatic bit can_send();
    return board_epoch_valid && !board_xoff && board_query_id >= 0
           && next_send < batches.size() && next_send < oldest + WINDOW;
  endfunction

  // A batch built by a corner test goes out ahead of the board's own, whatever the
  // window and XOFF, as one still on the wire or sent by a board that lost a message.
  logic [71:0] injected [$];

  function automatic void inject_batch(input logic [7:0] epoch, input logic [7:0] query_id,
                                       input logic [15:0] sequence_number, input bit last,
                                       input logic [63:0] payload [$]);
    logic [71:0] board_columns [$];
    logic [63:0] header;
    logic [31:0] crc = 32'hFFFF_FFFF;
    board_columns = pending;
    pending = {};
    header = {8'h00, epoch, 16'(payload.size()), 7'd0, last, query_id, sequence_number};
    for (int b = 0; b < 8; b++) crc = crc32_byte(crc, header[8*b +: 8]);
    push_column({8{K27_7}}, 1);
    push_column(header, 0);
    foreach (payload[r]) begin
      for (int b = 0; b < 8; b++) crc = crc32_byte(crc, payload[r][8*b +: 8]);
      push_column(payload[r], 0);
    end
    push_column({8{K29_7}}, 1);
    push_column({16'h0000, ~crc, 16'(payload.size())}, 0);
    injected = pending;
    pending = board_columns;
  endfunction

  function automatic void next_column();
    if (pending.size() == 0 && idle_after == 0 && injected.size() > 0) begin
      pending = injected;
      injected = {};
      idle_after = 2;
    end else if (pending.size() == 0 && idle_after == 0 && can_send()) begin
      int index = next_send;
      if (duplicate_before.exists(index) && index > 0 && !sent_once.exists(index)) begin
        duplicate_before.delete(index);
        index = index - 1;
      end else
        next_send++;
      if (sent_once.exists(index)) board_replays++;
      if (oldest == sent_limit) timer = 0;
      if (next_send > sent_limit) sent_limit = next_send;
      board_sends++;
      if (drop_first.exists(index) && !sent_once.exists(index)) idle_after = 3;
      else build_batch(index);
      sent_once[index] = 1;
      if (pending.size() > 0) idle_after = 1 + $urandom_range(2);
    end
    if (pending.size() > 0) begin
      logic [71:0] column;
      column = pending.pop_front();
      for (int l = 0; l < 8; l++) serialize(l, column[9*l +: 9]);
    end else begin
      if (idle_after > 0) idle_after--;
      for (int l = 0; l < 8; l++) serialize(l, {1'b1, K28_5});
    end
  endfunction

  function automatic void serialize(input int lane, input logic [8:0] value);
    bit rd;
    logic [9:0] code;
    rd = lane_rd[lane];
    code = encode(value[7:0], value[8], rd);
    lane_rd[lane] = rd;
    for (int b = 0; b < 10; b++) lane_bits[lane].push_back(code[b]);
  endfunction

  bit lanes_silent = 0;
  bit dead_lane = 0;                    // lane 3 sends nothing
  int silent_lane = -1;                 // a lane that sends nothing in a corner test

  // Testbench processes run on falling edges, so they see settled outputs and drive
  // inputs half a cycle ahead of the edge that takes them.
  always @(negedge clk_rx_word) begin
    logic [7:0][3:0] word;
    bit short;
    do begin
      short = 0;
      for (int l = 0; l < 8; l++) if (lane_bits[l].size() < 4) short = 1;
      if (short) next_column();
    end while (short);
    for (int l = 0; l < 8; l++)
      for (int b = 0; b < 4; b++) word[l][b] = lane_bits[l].pop_front();
    if (dead_lane) word[3] = '0;
    if (silent_lane >= 0) word[silent_lane] = '0;
    rx_lane_word = lanes_silent ? '0 : word;

    if (oldest < sent_limit) begin
      timer++;
      if (timer >= TIMEOUT) begin
        next_send = oldest;
        timer = 0;
      end
    end else timer = 0;
    if (board_xoff && pending.size() > 0) board_saw_xoff_while_sending = 1;
  end

  task automatic reset_lanes(input bit slip);
    for (int l = 0; l < 8; l++) begin
      lane_bits[l] = {};
      lane_rd[l] = 0;
      repeat (lane_skew[l] + (slip ? $urandom_range(9) : 0)) lane_bits[l].push_back($urandom_range(1));
    end
    pending = {};
  endtask

  // BOARD RETURN RECEIVER
  logic [9:0]  return_window = '0;
  bit          return_aligned = 0, return_rd = 0;
  int          return_count = 0, return_errors = 0;
  logic [7:0]  message [5];
  int          message_length = 0;       // 0 while no comma has been seen
  bit          message_bad = 0;
  int          messages_good = 0, messages_dropped = 0, return_flips = 0;
  int          flip_at = -1;
  int          rx_cycle = 0;
  bit          return_bit_in;
  logic [8:0]  symbol_value;
  bit          legal, disparity;

  always @(negedge clk_rx_word) begin
    rx_cycle++;
    return_bit_in = rx_return_bit ^ (rx_cycle == flip_at);
    if (rx_cycle == flip_at) begin
      return_flips++;
      if ($test$plusargs("trace")) $display("%0t flip: aligned %0d count %0d length %0d", $realtime, return_aligned, return_count, message_length);
    end
    return_window = {return_bit_in, return_window[9:1]};
    if (!return_aligned) begin
      if (is_comma(return_window)) begin
        return_aligned = 1;
        disparity = return_window[0];
        legal = decode(return_window, disparity, symbol_value);
        return_rd = disparity;
        return_count = 0;
        return_errors = 0;
        message[0] = 8'hBC;
        message_length = 1;
        message_bad = 0;
      end
    end else begin
      return_count++;
      if (return_count == 10) begin
        return_count = 0;
        // The running disparity goes through a copy. Passed straight to the inout
        // argument, return_rd is read only inside the call, and Verilator's variable
        // localization (on at its default optimization) then keeps it as a temporary
        // of this process, so it lost its value between symbols.
        disparity = return_rd;
        legal = decode(return_window, disparity, symbol_value);
        return_rd = disparity;
        if (!legal) begin
          message_bad = 1;
          return_errors++;
          if (return_errors >= 4) begin
            return_aligned = 0;
            board_epoch_valid = 0;
            message_length = 0;
          end else if (message_length > 0) begin
            message[message_length] = 8'h00;
            message_length++;
            if (message_length == 5) begin
              take_message();
              message_length = 0;
            end
          end
        end else begin
          return_errors = 0;
          if (symbol_value == {1'b1, K28_5}) begin
            message[0] = 8'hBC;
            message_length = 1;
            message_bad = 0;
          end else if (message_length > 0) begin
            if (symbol_value[8]) message_bad = 1;
            message[message_length] = symbol_value[7:0];
            message_length++;
            if (message_length == 5) begin
              take_message();
              message_length = 0;
            end
          end
        end
      end
    end
  end

  int restarts_in_training = 0;
  logic [7:0] last_message_type = '0;
  int trace_messages = 0;
  initial if ($test$plusargs("trace")) trace_messages = 8;

  function automatic void take_message();
    logic [7:0]  crc;
    logic [7:0]  kind_type;
    logic [15:0] sequence_number;
    int          offset;
    crc = 8'h00;
    kind_type = message[1];
    sequence_number = {message[2], message[3]};
    for (int i = 1; i < 4; i++) crc = crc8_byte(crc, message[i]);
    if (trace_messages > 0) begin
      trace_messages--;
      $display("%0t message %h %h %h %h %h crc %h bad %0d", $realtime, message[0], message[1], message[2], message[3], message[4], crc, message_bad);
    end
    if (message_bad || crc != message[4]) messages_dropped++;
    else begin
      messages_good++;
      last_message_type = kind_type;
      if (kind_type[3:0] == MSG_RESTART && dut.training_running_rx) restarts_in_training++;
      if (kind_type[3:0] == MSG_RESTART) begin
        if (!board_epoch_valid || sequence_number[7:0] != board_epoch) begin
          board_epoch = sequence_number[7:0];
          board_epoch_valid = 1;
          oldest = 0;
          next_send = 0;
          sent_limit = 0;
          timer = 0;
          board_restarts++;
        end
        board_xoff = kind_type[7];
      end else if (board_epoch_valid && kind_type[6:4] == board_epoch[2:0]) begin
        board_xoff = kind_type[7];
        offset = int'(16'(sequence_number - 16'(oldest)));
        if (oldest < sent_limit && offset < sent_limit - oldest) begin
          if (kind_type[3:0] == MSG_ACK) begin
            oldest = oldest + offset + 1;
            if (next_send < oldest) next_send = oldest;
            timer = 0;
          end else if (kind_type[3:0] == MSG_NAK)
            next_send = oldest + offset;
        end
      end
    end
  endfunction

  // ENGINE SIDE
  logic [64:0] expected [$];            // {marker, row}
  int          delivered = 0, engine_cycle = 0, ready_density = 100;
  bit          ready_stall = 0;
  int          protocol_errors = 0, links_lost = 0;

  function automatic void expect_query();
    expected = {};
    foreach (batches[b]) begin
      for (int r = 0; r < batches[b].count; r++) expected.push_back({1'b0, rows[batches[b].first_row + r]});
      if (batches[b].last) expected.push_back({1'b1, 64'd0});
    end
  endfunction

  always @(negedge clk_engine) begin
    engine_cycle++;
    out_ready = !ready_stall && ($urandom_range(99) < ready_density);
    if (out_ready) begin
      for (int i = 0; i < 2; i++)
        if (out_valid[i]) begin
          logic [64:0] want;
          if (expected.size() == 0) begin
            fail($sformatf("unexpected entry %h", out_entry[i]));
            continue;
          end
          want = expected.pop_front();
          if (out_entry[i].marker != want[64] || (!want[64] && out_entry[i].row != want[63:0]))
            fail($sformatf("entry %0d is %h, want %h", delivered, out_entry[i], want));
          delivered++;
        end
    end
    if (out_valid[1] && !out_valid[0]) fail("entry 1 valid without entry 0");
    if (out_valid[1] && (out_entry[0].marker || out_entry[1].marker)) fail("marker paired with another entry");
    if (protocol_error) protocol_errors++;
    if (link_lost) links_lost++;
  end

  initial if ($test$plusargs("trace")) forever begin
    #20000;
    $display("%0t committed %0d expected %0d ready %0d next %0d oldest %0d limit %0d good %0d dropped %0d aligned %0d epoch %0d/%0d xoff %0d armed %0d restart %0d lanes %b locked %0d",
             $realtime, batches_committed, expected.size(), out_ready, next_send, oldest, sent_limit, messages_good, messages_dropped, return_aligned, board_epoch, board_epoch_valid, board_xoff,
             dut.receiver.armed, dut.receiver.restart_pending, dut.lane_sync, dut.rx_link_up);
  end

  // COLUMN SPACING
  // The framer's registered header checks rely on columns at least two cycles apart.
  bit column_last = 0;

  always @(negedge clk_rx_word) begin
    if (dut.column_valid && column_last) fail("deskew columns in two cycles in a row");
    column_last = dut.column_valid;
  end

  // DELAY TRAINING
  // Every message latched while the training runs holds XOFF and is no RESTART, and
  // the link is down for the whole training.
  int training_messages = 0, trainings_seen = 0;
  bit training_last = 0;

  always @(negedge clk_rx_word) begin
    if (dut.message_taken && dut.training_running_rx) begin
      training_messages++;
      if (!dut.message_type[7]) fail("XOFF = 0 in a message latched during training");
      if (dut.message_type[3:0] == MSG_RESTART) fail("RESTART latched during training");
    end
    if (dut.training_running_rx && dut.rx_link_up) fail("rx link up during training");
    if (dut.training_running_rx && !training_last) trainings_seen++;
    training_last = dut.training_running_rx;
  end

  // XOFF THRESHOLD
  // While nothing else holds XOFF, the level latched into the messages follows the free
  // count of the cycle before: XOFF below 384 free entries, none from 384 up.
  localparam int XOFF_FREE = 384;
  logic [10:0] free_last;
  bit          free_decides_last = 0;
  int          checked_below_limit = 0, checked_at_limit = 0;

  always @(negedge clk_rx_word) begin
    if (free_decides_last && dut.receiver.rst_n) begin
      if (dut.message_type[7] != (free_last < 11'(XOFF_FREE)))
        fail($sformatf("XOFF = %0d with %0d entries free", dut.message_type[7], free_last));
      if (free_last == 11'(XOFF_FREE - 1)) checked_below_limit++;
      if (free_last == 11'(XOFF_FREE)) checked_at_limit++;
    end
    free_last = dut.receiver.free;
    free_decides_last = dut.receiver.rst_n && !dut.receiver.hold_xoff && !dut.receiver.training
                        && dut.receiver.armed && dut.receiver.buffer_running;
  end

  // The engine's results must hold while it shows done.
  logic [7:0][6:0] code_shown, first_shown, last_shown;
  logic [7:0]      passed_shown;
  bit              done_shown = 0;

  always @(negedge clk_engine) begin
    if (training_running && link_up) fail("link_up seen by the engine during training");
    if (training_running && training_done) fail("training running and done seen together");
    if (done_shown && training_done && {code_shown, first_shown, last_shown, passed_shown}
                                       != {trained_code, trained_first, trained_last, trained_passed})
      fail("trained results changed while done");
    {code_shown, first_shown, last_shown, passed_shown} = {trained_code, trained_first, trained_last, trained_passed};
    done_shown = training_done;
  end

  task automatic request_training(input string name);
    int started;
    @(negedge clk_engine);
    training_start = 1;
    @(negedge clk_engine);
    training_start = 0;
    started = engine_cycle;
    engine_cycles(10);
    if (!training_running || training_done) fail($sformatf("%s: training not running", name));
    while (!training_done && engine_cycle - started < 10000) engine_cycles(1);
    $display("%s: done after %0d engine cycles", name, engine_cycle - started);
    if (engine_cycle - started > 20000 / 3 + 10) fail($sformatf("%s: training took too long", name));
  endtask

  task automatic expect_trained(input string name);
    if (!training_done || training_running) fail($sformatf("%s: training not done", name));
    for (int l = 0; l < 8; l++) begin
      if (rx_lane_delay[l] != 7'd62) fail($sformatf("%s: lane %0d drives code %0d", name, l, rx_lane_delay[l]));
      if (trained_code[l] != 7'd62 || trained_first[l] != 7'd0 || trained_last[l] != 7'd124 || !trained_passed[l])
        fail($sformatf("%s: lane %0d trained %0d, run %0d to %0d, passed %0d", name, l, trained_code[l],
                       trained_first[l], trained_last[l], trained_passed[l]));
    end
  endtask

  // WATCHDOG
  initial begin
    #(($test$plusargs("wrap") ? 400_000_000.0 : 20_000_000.0));
    $display("FAIL: watchdog at %0t, %0d entries expected, %0d delivered", $realtime, expected.size(), delivered);
    $fatal(1);
  end

  // SEQUENCE
  task automatic engine_cycles(input int n); repeat (n) @(negedge clk_engine); endtask

  task automatic arm_query(input logic [7:0] id);
    @(negedge clk_engine);
    arm = 1; arm_query_id = id; disarm = 0; hold_xoff = 0;
    @(negedge clk_engine);
    arm = 0;
  endtask

  task automatic abort_query();
    @(negedge clk_engine);
    disarm = 1; hold_xoff = 1; flush = 1;
    engine_cycles(15);
    flush = 0;
    engine_cycles(20);
    expected = {};
  endtask

  task automatic finish_query(input string name, input int limit_us);
    int start;
    start = engine_cycle;
    while (expected.size() > 0 && engine_cycle - start < limit_us * 50) engine_cycles(100);
    if (expected.size() > 0) fail($sformatf("%s: %0d entries never delivered", name, expected.size()));
    engine_cycles(200);
    @(negedge clk_engine);
    disarm = 1; hold_xoff = 1;
    engine_cycles(50);
    $display("%s: delivered %0d entries, committed %0d, crc errors %0d, naks %0d, duplicates %0d, board sends %0d, replays %0d",
             name, delivered, batches_committed, crc_errors, naks_sent, duplicates, board_sends, board_replays);
  endtask

  // CORNER TESTS (+corners)
  // Engine-side events are timed from the receiver's frame states, and the deskew's
  // queues are watched to show that each corner was reached. Both are read here only
  // for that. Every outcome is judged at the ports and on the return pair.
  localparam int FRAME_HEADER = 1, FRAME_PAYLOAD = 2, FRAME_TRAILER = 3;
  localparam int DEPTH = 8;

  int          corner_cycle = 0;
  bit          watching = 0, target_in_frame = 0, target_header_seen = 0, target_header_armed = 0;
  bit          link_fell_in_payload = 0;
  logic [7:0]  watch_epoch, watch_query;
  logic [15:0] watch_sequence;
  int          target_trailer_cycle = -1, arm_take_cycle = -1, disarm_cycle = -1;
  bit          disarm_last = 1;

  task automatic watch_for(input logic [7:0] epoch, input logic [7:0] query_id, input logic [15:0] sequence_number);
    watch_epoch          = epoch;
    watch_query          = query_id;
    watch_sequence       = sequence_number;
    target_header_seen   = 0;
    target_in_frame      = 0;
    target_trailer_cycle = -1;
    link_fell_in_payload = 0;
    arm_take_cycle       = -1;
    disarm_cycle         = -1;
    watching             = 1;
  endtask

  always @(negedge clk_rx_word) begin
    logic [63:0] column;
    corner_cycle++;
    column = dut.frame_data;
    if (watching && dut.frame_link_up && dut.frame_valid) begin
      if (dut.receiver.frame_state == FRAME_HEADER) begin
        target_in_frame = column[15:0] == watch_sequence && column[23:16] == watch_query && column[55:48] == watch_epoch;
        if (target_in_frame) begin
          target_header_seen  = 1;
          target_header_armed = dut.receiver.armed;
        end
      end else if (dut.receiver.frame_state == FRAME_TRAILER && target_in_frame) begin
        target_trailer_cycle = corner_cycle;
        target_in_frame = 0;
        watching = 0;
      end
    end
    if (!dut.frame_link_up && target_in_frame && dut.receiver.frame_state == FRAME_PAYLOAD) link_fell_in_payload = 1;
    if (!dut.frame_link_up) target_in_frame = 0;
    if (dut.receiver.arm_take) arm_take_cycle = corner_cycle;
    if (dut.disarm_rx && !disarm_last) disarm_cycle = corner_cycle;
    disarm_last = dut.disarm_rx;
  end

  // Deskew queues: the fullest queue while locked and while hunting, and symbols that
  // met a full queue
  int  queue_peak = 0, queue_peak_hunting = 0, pushes_refused = 0, pushes_refused_locked = 0, link_up_cycles = 0;

  always @(negedge clk_rx_word) begin
    for (int l = 0; l < 8; l++) begin
      if (dut.deskew.locked && int'(dut.deskew.count[l]) > queue_peak) queue_peak = int'(dut.deskew.count[l]);
      if (!dut.deskew.locked && int'(dut.deskew.count[l]) > queue_peak_hunting) queue_peak_hunting = int'(dut.deskew.count[l]);
      if (dut.deskew.incoming_valid[l] && !dut.deskew.push[l]) begin
        pushes_refused++;
        if (dut.deskew.locked) pushes_refused_locked++;
      end
    end
  end

  always @(negedge clk_engine) if (link_up) link_up_cycles++;

  // Offsets of the arm or disarm from the trailer column, two before it to two after DECIDE
  localparam int OFFSET_FIRST = -2, OFFSET_LAST = 4;
  localparam int VARIANTS = 4;
  localparam string VARIANT_NAME [VARIANTS] = '{"end of query", "arm", "abort", "disarm without flush"};
  int offset_hits [VARIANTS][OFFSET_LAST - OFFSET_FIRST + 1];
  int delivered_at_arm = 0;

  // The engine-side delay after the target header is aimed at the least-hit offset.
  // The trailer comes 2.5 rx cycles a column after the header and the delay steps by 3,
  // and the rest of the latency is learnt from the trials so far.
  real latency_sum [VARIANTS];
  int  latency_trials [VARIANTS];
  int  trial_delay, trial_count;

  function automatic int aim_delay(input int variant, input int count);
    int  target = OFFSET_FIRST;
    real latency, delay;
    for (int o = OFFSET_FIRST; o <= OFFSET_LAST; o++)
      if (offset_hits[variant][o - OFFSET_FIRST] < offset_hits[variant][target - OFFSET_FIRST]) target = o;
    latency = latency_trials[variant] > 0 ? latency_sum[variant] / latency_trials[variant] : 6.0;
    delay = (real'(target) + 2.5 * real'(count + 2) - latency) / 3.0 + real'($urandom_range(0, 2)) - 1.0;
    trial_count = count;
    trial_delay = delay < 0.0 ? 0 : int'(delay);
    return trial_delay;
  endfunction

  function automatic void note_offset(input int variant, input int event_cycle);
    int offset;
    if (event_cycle < 0 || target_trailer_cycle < 0) return;
    offset = event_cycle - target_trailer_cycle;
    latency_sum[variant] += real'(offset - 3 * trial_delay) + 2.5 * real'(trial_count + 2);
    latency_trials[variant]++;
    if ($test$plusargs("trace")) $display("%s: delay %0d, %0d rows, offset %0d", VARIANT_NAME[variant], trial_delay, trial_count, offset);
    if (offset >= OFFSET_FIRST && offset <= OFFSET_LAST) offset_hits[variant][offset - OFFSET_FIRST]++;
  endfunction

  function automatic bit offsets_covered(input int variant);
    foreach (offset_hits[variant][o]) if (offset_hits[variant][o] < 2) return 0;
    return 1;
  endfunction

  function automatic void make_fixed_query(input logic [7:0] id, input int batch_count, input int count);
    make_query(id, batch_count, count, 0);
    rows = {};
    foreach (batches[b]) begin
      batches[b].count = count;
      batches[b].first_row = rows.size();
      for (int r = 0; r < count; r++) rows.push_back({$urandom, $urandom});
    end
  endfunction

  function automatic void batch_rows(input int index, output logic [63:0] payload [$]);
    payload = {};
    for (int r = 0; r < batches[index].count; r++) payload.push_back(rows[batches[index].first_row + r]);
  endfunction

  // Entries of the first n batches of the board's query, the marker included
  function automatic int entries_through(input int n);
    int entries = 0;
    for (int b = 0; b < n && b < batches.size(); b++) entries += batches[b].count + (batches[b].last ? 1 : 0);
    return entries;
  endfunction

  task automatic start_query(input logic [7:0] id);
    int restarts_before = board_restarts;
    delivered_at_arm = delivered;
    arm_query(id);
    for (int n = 0; n < 2000 && board_restarts == restarts_before; n++) engine_cycles(1);
    if (board_restarts == restarts_before) fail($sformatf("query %h: the board took no RESTART", id));
  endtask

  task automatic wait_delivered(input string name, input int limit_cycles);
    for (int n = 0; n < limit_cycles && expected.size() > 0; n += 10) engine_cycles(10);
    if (expected.size() > 0) fail($sformatf("%s: %0d entries never delivered", name, expected.size()));
  endtask

  task automatic wait_target_header(input string name);
    for (int n = 0; n < 12000 && !target_header_seen; n++) engine_cycles(1);
    if (!target_header_seen) fail($sformatf("%s: target batch never reached the receiver", name));
  endtask

  task automatic wait_payload_rows(input int count);
    for (int n = 0; n < 1000 && target_in_frame && !(dut.receiver.frame_state == FRAME_PAYLOAD && int'(dut.receiver.rows) >= count); n++)
      engine_cycles(1);
  endtask

  // Query control: an abort disarms, holds XOFF and flushes in one cycle, and the end
  // of a query disarms a cycle ahead of the sweep's flush. Either way the next ARM
  // comes after the sweep.
  task automatic engine_abort();
    disarm = 1; hold_xoff = 1; flush = 1;
    engine_cycles(16);
    flush = 0;
    engine_cycles(4);
    expected = {};
  endtask

  task automatic engine_end();
    disarm = 1; hold_xoff = 1;
    engine_cycles(1);
    flush = 1;
    engine_cycles(16);
    flush = 0;
    engine_cycles(4);
  endtask

  task automatic engine_sweep();
    flush = 1;
    engine_cycles(16);
    flush = 0;
    engine_cycles(260);
  endtask

  // END AND ARM
  // A query ends while a replay of its LAST batch, whose ACK the board lost, is in the
  // receiver. The next query reuses the query identifier, and its ARM meets batch 0
  // of the query before, still on the wire in the old epoch. Neither batch may be
  // committed, answered or counted.
  task automatic corner_end_and_arm(input int trials);
    logic [7:0]  id = 8'hE1;
    logic [7:0]  old_epoch;
    logic [63:0] payload [$];
    int          last_index, committed, naks, crcs, protocols, dups;
    make_fixed_query(id, 3, 6);
    expect_query();
    start_query(id);
    wait_delivered("end and arm, first query", 2000);
    for (int trial = 0; trial < trials && !(offsets_covered(0) && offsets_covered(1)); trial++) begin
      last_index = batches.size() - 1;
      batch_rows(last_index, payload);
      old_epoch  = board_epoch;
      engine_cycles(20);
      {committed, naks, crcs, protocols, dups} = {batches_committed, naks_sent, crc_errors, protocol_errors, duplicates};
      watch_for(old_epoch, id, 16'(last_index));
      inject_batch(old_epoch, id, 16'(last_index), 1, payload);
      wait_target_header("end of query");
      engine_cycles(aim_delay(0, payload.size()));
      engine_end();
      note_offset(0, disarm_cycle);
      engine_cycles(40);
      if (last_message_type[3:0] != MSG_STATUS || !last_message_type[7])
        fail($sformatf("end of query, trial %0d: message type %h after the disarm, want STATUS with XOFF", trial, last_message_type));
      if (expected.size() != 0) fail("end of query: entries left over");
      if (batches_committed != committed || naks_sent != naks || crc_errors != crcs || protocol_errors != protocols || duplicates > dups + 1)
        fail($sformatf("end of query, trial %0d: committed %0d to %0d, NAKs %0d to %0d, CRC errors %0d to %0d, protocol errors %0d to %0d, duplicates %0d to %0d",
                       trial, committed, batches_committed, naks, naks_sent, crcs, crc_errors, protocols, protocol_errors, dups, duplicates));

      batch_rows(0, payload);
      engine_sweep();
      make_fixed_query(id, 3, $urandom_range(1, 8));
      expect_query();
      watch_for(old_epoch, id, 16'd0);
      inject_batch(old_epoch, id, 16'd0, 0, payload);
      wait_target_header("arm");
      engine_cycles(aim_delay(1, payload.size()));
      start_query(id);
      note_offset(1, arm_take_cycle);
      if (board_epoch == old_epoch) fail("arm: RESTART carried the old epoch");
      wait_delivered("arm", 3000);
      engine_cycles(30);
      if (batches_committed != 3 || naks_sent != 0 || crc_errors != 0 || duplicates != 0 || protocol_errors != protocols)
        fail($sformatf("arm, trial %0d: committed %0d, NAKs %0d, CRC errors %0d, duplicates %0d, protocol errors %0d",
                       trial, batches_committed, naks_sent, crc_errors, duplicates, protocol_errors - protocols));
    end
    engine_end();
    engine_sweep();
  endtask

  // ABORT AND DISARM
  // A query is aborted as batch 2 passes the receiver, or disarmed there with no flush
  // while the engine keeps reading. After the abort nothing more may be delivered, and
  // without the flush the entries delivered must be exactly those of the batches
  // counted as committed.
  task automatic corner_disarm(input int variant, input int trials);
    int want;
    for (int trial = 0; trial < trials && !offsets_covered(variant); trial++) begin
      logic [7:0] id;
      id = 8'(8'hA0 + variant * 16 + trial % 16);
      make_query(id, 4, 8, 0);
      expect_query();
      start_query(id);
      watch_for(board_epoch, id, 16'd2);
      wait_target_header(VARIANT_NAME[variant]);
      engine_cycles(aim_delay(variant, batches[2].count));
      if (variant == 2) begin
        engine_abort();
      end else begin
        disarm = 1; hold_xoff = 1;
        engine_cycles(300);
        if (batches_committed > 3 || last_message_type[3:0] != MSG_STATUS || !last_message_type[7])
          fail($sformatf("disarm without flush, trial %0d: %0d batches committed, message type %h after the disarm",
                         trial, batches_committed, last_message_type));
        want = entries_through(batches_committed);
        if (delivered - delivered_at_arm != want)
          fail($sformatf("disarm without flush, trial %0d, %0d cycles after the trailer: %0d entries delivered, %0d batches committed with %0d entries",
                         trial, disarm_cycle - target_trailer_cycle, delivered - delivered_at_arm, batches_committed, want));
        engine_abort();
      end
      note_offset(variant, disarm_cycle);
      engine_sweep();
    end
  endtask

  // LINK LOSS DURING A PAYLOAD WRITE
  // Lane sync is lost on one lane or on all of them while batch 2 is being written.
  // Without an abort the link returns and the board replays the batch, which must be
  // committed exactly once. With the abort that query control makes on the loss, the
  // entries written or committed and not yet fetched must all vanish. The bad symbols
  // of a lane losing sync reach the receiver before the lock drops, so the batch ends
  // as a malformed one here. The deskew case below drops the link inside a payload.
  task automatic corner_link_drop(input string name, input int lane, input bit abort_on_loss);
    logic [7:0] id = 8'hD0 + 8'(lane + 1) + (abort_on_loss ? 8'h10 : 8'h00);
    int         lost_before, uncommitted;
    make_fixed_query(id, 5, 200);
    expect_query();
    ready_stall = abort_on_loss;
    start_query(id);
    watch_for(board_epoch, id, 16'd2);
    wait_target_header(name);
    wait_payload_rows(60);
    uncommitted = int'(dut.receiver.write_pointer - dut.receiver.committed_pointer);
    if (!target_in_frame || uncommitted < 40) fail($sformatf("%s: %0d uncommitted rows at the loss", name, uncommitted));
    lost_before = links_lost;
    if (lane >= 0) silent_lane = lane;
    else           lanes_silent = 1;
    engine_cycles(15);
    silent_lane = -1;
    lanes_silent = 0;
    for (int n = 0; n < 200 && links_lost == lost_before; n++) engine_cycles(1);
    if (links_lost == lost_before) fail($sformatf("%s: no link loss reported", name));
    if (abort_on_loss) begin
      engine_abort();
      ready_stall = 0;
      engine_sweep();
      make_fixed_query(id, 3, 100);
      expect_query();
      start_query(id);
    end
    wait_delivered(name, 30000);
    engine_cycles(30);
    if (batches_committed != batches.size())
      fail($sformatf("%s: %0d batches committed, want %0d", name, batches_committed, batches.size()));
    $display("%s: %0d uncommitted rows at the loss, then %0d batches committed, CRC errors %0d, NAKs %0d, board replays %0d",
             name, uncommitted, batches_committed, crc_errors, naks_sent, board_replays);
    engine_end();
    engine_sweep();
  endtask

  // FORWARDED CLOCK LOSS DURING A PAYLOAD WRITE
  // The clock stops while batch 1 is being written and batch 0 waits in the buffer. The
  // engine aborts, the rx domain is held in reset, and after the training the next
  // query, with the same identifier, meets batch 0 of the aborted one in the old epoch.
  // This must be the first query after the board reset, so the epoch an rx reset
  // would clear to is the one in use.
  task automatic corner_clock_loss();
    logic [7:0]  id = 8'hC1;
    logic [7:0]  old_epoch;
    logic [63:0] payload [$];
    int          uncommitted;
    make_fixed_query(id, 4, 150);
    expect_query();
    ready_stall = 1;
    start_query(id);
    old_epoch = board_epoch;
    if (old_epoch != 8'd1) fail($sformatf("clock loss: epoch %0d, must be the first query after the board reset", old_epoch));
    batch_rows(0, payload);
    watch_for(board_epoch, id, 16'd1);
    wait_target_header("clock loss");
    wait_payload_rows(40);
    uncommitted = int'(dut.receiver.write_pointer - dut.receiver.committed_pointer);
    if (!target_in_frame || uncommitted < 20) fail($sformatf("clock loss: %0d uncommitted rows at the loss", uncommitted));
    rx_clock_on = 0;
    for (int n = 0; n < 200 && !clock_lost; n++) engine_cycles(1);
    if (!clock_lost) fail("clock loss: clock_lost not raised");
    rst_rx_n = 0;
    engine_abort();
    ready_stall = 0;
    engine_cycles(100);
    rx_clock_on = 1;
    for (int n = 0; n < 200 && clock_lost; n++) engine_cycles(1);
    if (clock_lost) fail("clock loss: clock_lost still raised");
    engine_cycles(20);
    rst_rx_n = 1;
    reset_lanes(1);
    return_aligned = 0;
    board_epoch_valid = 0;
    engine_sweep();
    engine_cycles(10);
    for (int n = 0; n < 8000 && !(training_done && lanes_in_sync == 8'hFF); n++) engine_cycles(1);
    if (!training_done || lanes_in_sync != 8'hFF) fail("clock loss: no training after the rx reset");

    make_fixed_query(id, 3, 100);
    expect_query();
    delivered_at_arm = delivered;
    arm_query(id);
    engine_cycles(2);
    watch_for(old_epoch, id, 16'd0);
    inject_batch(old_epoch, id, 16'd0, 0, payload);
    wait_target_header("clock loss, old batch");
    for (int n = 0; n < 200 && target_trailer_cycle < 0; n++) engine_cycles(1);
    if (target_trailer_cycle < 0 || !target_header_armed)
      fail("clock loss: the old batch did not reach the armed receiver whole");
    wait_delivered("clock loss, next query", 5000);
    engine_cycles(30);
    if (board_epoch == old_epoch) fail("clock loss: the next query reused the aborted query's epoch");
    if (batches_committed != 3 || naks_sent != 0 || duplicates != 0 || protocol_errors != 0)
      fail($sformatf("clock loss, next query: committed %0d, NAKs %0d, duplicates %0d, protocol errors %0d",
                     batches_committed, naks_sent, duplicates, protocol_errors));
    $display("clock loss: %0d uncommitted rows at the loss, epoch %0d then %0d, next query committed %0d batches",
             uncommitted, old_epoch, board_epoch, batches_committed);
    engine_end();
    engine_sweep();
  endtask

  // DESKEW QUEUES
  // Lane 0 is made earlier than the others in steps of half a symbol, so its queue
  // fills. Up to the specified 4 symbol times of skew the query must pass. Past that
  // the link must either pass the query or stay down, because a lane whose symbol was
  // dropped must never be seen as deskewed. With one clock for every lane, a queue
  // holds one entry more once locked than while hunting at most, so a queue beyond its
  // depth is reached only while hunting.
  //
  // At the largest skew that fills the queue to its depth once locked, lane 0 then
  // loses sync during a payload write. Its bad symbols are still queued behind good
  // ones when the lock drops, so the receiver sees the loss in the middle of the
  // payload rather than a broken column. The rows written must vanish, and once the
  // lane is back the batch must be replayed and committed exactly once.
  task automatic deskew_step(input int skew, input int batch_count, input int count);
    logic [7:0] id;
    id = 8'h80 + 8'(skew / 5);
    lanes_silent = 1;
    engine_cycles(20);
    lane_skew = '{0, skew, skew, skew, skew, skew, skew, skew};
    reset_lanes(0);
    lanes_silent = 0;
    engine_cycles(100);
    queue_peak = 0;
    queue_peak_hunting = 0;
    pushes_refused = 0;
    pushes_refused_locked = 0;
    link_up_cycles = 0;
    make_fixed_query(id, batch_count, count);
    expect_query();
    start_query(id);
  endtask

  task automatic corner_deskew();
    int skew, depth_skew = -1, refused_steps = 0, last_passing = -1, lost_before, uncommitted;
    bit complete;
    for (skew = 0; skew <= 120; skew += 5) begin
      deskew_step(skew, 3, 40);
      for (int n = 0; n < 3000 && expected.size() > 0; n += 10) engine_cycles(10);
      complete = expected.size() == 0;
      engine_cycles(30);
      $display("deskew: lane 0 early by %0d bits: queue peak %0d locked, %0d hunting, %0d symbols refused, link up %0d cycles, committed %0d, CRC errors %0d, passed %0d",
               skew, queue_peak, queue_peak_hunting, pushes_refused, link_up_cycles, batches_committed, crc_errors, complete);
      if (skew <= 40 && !complete) fail($sformatf("deskew: %0d bits of skew not absorbed", skew));
      if (crc_errors != 0 || protocol_errors != 0 || pushes_refused_locked != 0)
        fail($sformatf("deskew: %0d bits of skew gave a slipped column", skew));
      if (!complete && link_up_cycles > 0) fail($sformatf("deskew: %0d bits, link up without passing", skew));
      if (complete) last_passing = skew;
      if (complete && queue_peak == DEPTH && queue_peak_hunting < DEPTH) depth_skew = skew;
      if (!complete && pushes_refused > 0) refused_steps++;
      if (complete) engine_end();
      else          engine_abort();
      engine_sweep();
    end
    $display("deskew: largest skew passed %0d bits, largest that fills a queue to its depth only once locked %0d bits, %0d steps with symbols refused and the link down",
             last_passing, depth_skew, refused_steps);
    if (depth_skew < 0) fail("deskew: no step passed with a queue at its depth");
    if (refused_steps == 0) fail("deskew: no step filled a queue beyond its depth");
    if (depth_skew < 0) return;

    deskew_step(depth_skew, 5, 200);
    watch_for(board_epoch, 8'h80 + 8'(depth_skew / 5), 16'd2);
    wait_target_header("deskew lane loss");
    wait_payload_rows(60);
    uncommitted = int'(dut.receiver.write_pointer - dut.receiver.committed_pointer);
    lost_before = links_lost;
    silent_lane = 0;
    for (int n = 0; n < 300 && links_lost == lost_before; n++) engine_cycles(1);
    silent_lane = -1;
    $display("deskew: lane 0 lost at %0d bits: %0d uncommitted rows, link lost %0d, inside the payload %0d",
             depth_skew, uncommitted, links_lost != lost_before, link_fell_in_payload);
    if (links_lost == lost_before) fail("deskew: lane 0 lost without a link loss");
    if (uncommitted < 40 || !link_fell_in_payload) fail("deskew: the link did not fall during a payload write");
    wait_delivered("deskew lane loss", 30000);
    engine_cycles(30);
    $display("deskew: after the lane loss %0d batches committed, CRC errors %0d, NAKs %0d", batches_committed, crc_errors, naks_sent);
    if (batches_committed != batches.size() || protocol_errors != 0)
      fail($sformatf("deskew: after the lane loss %0d batches committed", batches_committed));
    engine_end();
    engine_sweep();
    lanes_silent = 1;
    engine_cycles(20);
    lane_skew = '{0, 13, 38, 7, 22, 31, 3, 35};
    reset_lanes(0);
    lanes_silent = 0;
  endtask

  task automatic run_corners();
    engine_cycles(100);
    for (int n = 0; n < 8000 && !training_done; n++) engine_cycles(1);
    if (!training_done) fail("corners: no training after the board reset");
    ready_density = 100;
    corner_clock_loss();
    corner_link_drop("loss of lane 5", 5, 0);
    corner_link_drop("loss of every lane", -1, 0);
    corner_link_drop("loss of every lane, aborted", -1, 1);
    corner_end_and_arm(400);
    corner_disarm(2, 400);
    corner_disarm(3, 400);
    for (int v = 0; v < VARIANTS; v++) begin
      string line;
      line = "";
      foreach (offset_hits[v][o]) line = {line, $sformatf(" %0d", offset_hits[v][o])};
      $display("%s: hits at offsets %0d to %0d:%s", VARIANT_NAME[v], OFFSET_FIRST, OFFSET_LAST, line);
      if (!offsets_covered(v)) fail($sformatf("%s: sweep did not reach every offset twice", VARIANT_NAME[v]));
    end
    corner_deskew();
  endtask

  initial begin
    void'($urandom(SEED));
    build_decode();
    reset_lanes(1);
    #1 {rst_rx_n, rst_engine_n, rst_rx_board_n} = 3'b000;
    #100 rst_engine_n = 1;
    #50 {rst_rx_n, rst_rx_board_n} = 2'b11;

    if ($test$plusargs("corners")) begin
      run_corners();
      finish_run();
    end

    // QUERY A: skew, slips, CRC errors, lost and duplicate batches, return errors
    make_query(8'h11, 14, 256, 0);
    corrupt_first[2] = 1; corrupt_first[9] = 1;
    drop_first[5] = 1;
    duplicate_before[7] = 1; duplicate_before[12] = 1;
    expect_query();
    ready_density = 60;
    engine_cycles(300);
    if (!link_up) $display("note: link not up before the first batch, as designed");
    arm_query(8'h11);
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          #($urandom_range(3000, 9000));
          flip_at = rx_cycle + 3;
        end
      end
    join_none
    finish_query("query A", 400);
    if (batches_committed != 14) fail($sformatf("query A committed %0d batches", batches_committed));
    if (crc_errors < 2) fail("query A: CRC errors not counted");
    if (duplicates < 2) fail("query A: duplicates not counted");
    if (naks_sent == 0) fail("query A: no NAK sent");
    if (!link_up) fail("link not up after query A");

    // QUERY B: the engine stalls, the buffer fills and XOFF holds the board
    make_query(8'h22, 10, 256, 0);
    for (int b = 0; b < 10; b++) batches[b].count = 256;
    batches = batches;
    begin
      int first = 0;
      rows = {};
      foreach (batches[b]) begin
        batches[b].first_row = first;
        for (int r = 0; r < 256; r++) rows.push_back({$urandom, $urandom});
        first += 256;
      end
    end
    expect_query();
    ready_stall = 1;
    board_saw_xoff_while_sending = 0;
    arm_query(8'h22);
    engine_cycles(5000);
    if (expected.size() != 10 * 256 + 1) fail("query B: entries left the buffer during the stall");
    if (dut.receiver.committed_pointer - dut.receiver.freed_entries > 11'd1024) fail("query B: buffer overfilled");
    $display("query B: %0d batches committed while stalled, board xoff %0d", batches_committed, board_xoff);
    if (!board_xoff) fail("query B: no XOFF with a full buffer");
    if (checked_below_limit == 0 || checked_at_limit == 0)
      fail($sformatf("query B: XOFF checked %0d times at 383 and %0d times at 384 entries free", checked_below_limit, checked_at_limit));
    if (batches_committed < 2 || batches_committed > 4) fail("query B: buffer did not hold 2 to 4 batches");
    ready_stall = 0;
    ready_density = 100;
    begin
      realtime start;
      start = $realtime;
      while (expected.size() > 0 && $realtime - start < 1_000_000.0) engine_cycles(1);
      $display("query B: the last 7 batches and the buffered rows took %0.1f us after the stall, %0.1f M rows/s",
               ($realtime - start) / 1000.0, 2561.0 / (($realtime - start) / 1000.0));
      finish_query("query B", 200);
    end

    // QUERY C ABORTED, THEN QUERY D
    make_query(8'h33, 30, 200, 0);
    expect_query();
    ready_density = 80;
    arm_query(8'h33);
    while (batches_committed < 5 && engine_cycle < 2_000_000) engine_cycles(10);
    abort_query();
    engine_cycles(2000);
    make_query(8'h44, 8, 256, 0);
    expect_query();
    arm_query(8'h44);
    finish_query("query D after abort of C", 200);

    // FORWARDED CLOCK STOPS
    rx_clock_on = 0;
    engine_cycles(200);
    if (!clock_lost) fail("clock_lost not raised with the forwarded clock stopped");
    rst_rx_n = 0;
    engine_cycles(20);
    rx_clock_on = 1;
    engine_cycles(50);
    rst_rx_n = 1;
    reset_lanes(1);
    return_aligned = 0;
    board_epoch_valid = 0;
    engine_cycles(100);
    if (clock_lost) fail("clock_lost still raised after the clock returned");
    make_query(8'h55, 6, 256, 0);
    expect_query();
    arm_query(8'h55);
    finish_query("query E after clock loss", 200);

    expect_trained("after query E");

    // TRAINING ON REQUEST, NOT ARMED
    // The link was up after query E. A training brings it down without a link-lost
    // event, because no query is armed.
    if (!link_up) fail("link not up before the requested training");
    begin
      int lost_before;
      lost_before = links_lost;
      request_training("requested training");
      if (links_lost != lost_before) fail("link lost reported for a training while not armed");
      expect_trained("requested training");
    end

    // A LANE THAT PASSES NO POINT
    // Lane 3 is silent through a training, so it is marked failed at code 64, and the
    // link must stay down with the lane back and a query armed.
    dead_lane = 1;
    request_training("training with a dead lane");
    dead_lane = 0;
    if (trained_passed != 8'b1111_0111 || trained_code[3] != 7'd64 || rx_lane_delay[3] != 7'd64)
      fail($sformatf("dead lane: passed %b, lane 3 code %0d, drives %0d", trained_passed, trained_code[3], rx_lane_delay[3]));
    make_query(8'h5A, 4, 50, 0);
    expect_query();
    arm_query(8'h5A);
    engine_cycles(10000);
    if (link_up || dut.rx_link_up) fail("link up after a training that failed a lane");
    if (batches_committed != 0) fail("batch committed after a training that failed a lane");
    abort_query();
    request_training("training after the lane returned");
    expect_trained("training after the lane returned");

    // PROTOCOL ERROR: a batch of 300 rows with a good CRC
    make_query(8'h66, 4, 100, 0);
    oversize[1] = 1;
    expect_query();
    arm_query(8'h66);
    engine_cycles(3000);
    if (protocol_errors == 0) fail("oversized batch did not raise protocol_error");
    abort_query();

    // WRAPPED SEQUENCE NUMBERS
    if ($test$plusargs("wrap")) begin
      make_query(8'h77, 65600, 3, 1);
      $display("query W: %0d rows in 65,600 batches", rows.size());
      expect_query();
      ready_density = 100;
      arm_query(8'h77);
      finish_query("query W, 65,600 batches", 40000);
      if (batches_committed != 65600) fail($sformatf("query W committed %0d batches", batches_committed));
    end

    $display("return pair: %0d messages taken, %0d dropped, %0d bits flipped, %0d restarts",
             messages_good, messages_dropped, return_flips, board_restarts);
    $display("training: %0d trainings, %0d messages latched during them, %0d RESTART taken by the board during them",
             trainings_seen, training_messages, restarts_in_training);
    if (trainings_seen != 5) fail($sformatf("%0d trainings seen, want 5", trainings_seen));
    if (training_messages < 3 * 300) fail("too few messages latched during training");
    if (restarts_in_training != 0) fail("the board took a RESTART during training");
    if (messages_dropped == 0) fail("no corrupted return message was dropped");
    finish_run();
  end

endmodule
