// Ingress link: eight 8b/10b lanes, batch framing and commit, return pair and batch buffer.
module ingress_link
  import groupby_pkg::*;
#(
  parameter int XOFF_FREE  = 384,     // free entries below which XOFF is sent
  parameter int LOST_LIMIT = 32       // engine cycles without a divided-clock edge
) (
  // RECEIVE SIDE
  input  logic            clk_rx_word,
  input  logic            rst_rx_n,
  input  logic            rst_rx_board_n,   // board reset synchronized to clk_rx_word
  input  logic [7:0][3:0] rx_lane_word,
  output logic            rx_return_bit,
  output logic [7:0][6:0] rx_lane_delay,

  // ENGINE SIDE
  input  logic            clk_engine,
  input  logic            rst_engine_n,
  input  logic            arm,
  input  logic [7:0]      arm_query_id,
  output logic            arm_done,
  input  logic            disarm,
  input  logic            hold_xoff,
  input  logic            flush,
  output logic [1:0]      out_valid,
  output ingress_entry_t  out_entry [2],
  input  logic            out_ready,
  output logic            link_up,
  output logic            link_lost,
  output logic            clock_lost,
  output logic            protocol_error,
  output logic [31:0]     batches_committed,
  output logic [31:0]     crc_errors,
  output logic [31:0]     naks_sent,
  output logic [31:0]     duplicates,

  // DELAY TRAINING, ENGINE SIDE
  input  logic            training_start,
  output logic            training_running,
  output logic            training_done,
  output logic [7:0]      lanes_in_sync,
  output logic [7:0][6:0] trained_code,    // results of the last completed training
  output logic [7:0][6:0] trained_first,
  output logic [7:0][6:0] trained_last,
  output logic [7:0]      trained_passed
);

  // Each bit is the parity of the gray bits at and above it, written as one reduction
  // so that it maps to a tree rather than a chain.
  function automatic logic [10:0] gray_to_binary(input logic [10:0] gray);
    logic [10:0] binary;
    for (int i = 0; i < 11; i++) binary[i] = ^(gray >> i);
    return binary;
  endfunction

  // RECEIVE-SIDE RESET BRANCHES
  // The unit spans from the lanes at the left edge to its crossings near the middle of
  // the die, so each lane, the framing and the crossings get a branch register of their
  // own next to their flops. Every branch is one register from rst_rx_n, so all of them
  // release in the same cycle.
  logic [7:0] rst_lane_n;
  logic       rst_deskew_n, rst_receiver_n, rst_return_n, rst_crossing_n, rst_training_n;

  for (genvar l = 0; l < 8; l++) begin : lane_reset
    reset_branch branch (.clk(clk_rx_word), .rst_n(rst_rx_n), .branch_rst_n(rst_lane_n[l]));
  end

  reset_branch deskew_reset   (.clk(clk_rx_word), .rst_n(rst_rx_n), .branch_rst_n(rst_deskew_n));
  reset_branch receiver_reset (.clk(clk_rx_word), .rst_n(rst_rx_n), .branch_rst_n(rst_receiver_n));
  reset_branch return_reset   (.clk(clk_rx_word), .rst_n(rst_rx_n), .branch_rst_n(rst_return_n));
  reset_branch crossing_reset (.clk(clk_rx_word), .rst_n(rst_rx_n), .branch_rst_n(rst_crossing_n));
  reset_branch training_reset (.clk(clk_rx_word), .rst_n(rst_rx_n), .branch_rst_n(rst_training_n));

  // State that outlives an rx reset takes the board reset through branches of its own.
  // The training results and the receiver's epoch sit far apart, so a shared stage
  // feeds one branch beside each, and no net of the release crosses the die alone.
  logic rst_board_stage_n, rst_board_training_n, rst_board_receiver_n;

  reset_branch board_reset          (.clk(clk_rx_word), .rst_n(rst_rx_board_n),    .branch_rst_n(rst_board_stage_n));
  reset_branch board_training_reset (.clk(clk_rx_word), .rst_n(rst_board_stage_n), .branch_rst_n(rst_board_training_n));
  reset_branch board_receiver_reset (.clk(clk_rx_word), .rst_n(rst_board_stage_n), .branch_rst_n(rst_board_receiver_n));

  // LANES
  logic [7:0]      lane_valid, lane_control, lane_error, lane_sync;
  logic [7:0][7:0] lane_data;

  for (genvar l = 0; l < 8; l++) begin : lane
    ingress_lane receive (
      .clk(clk_rx_word), .rst_n(rst_lane_n[l]), .lane_word(rx_lane_word[l]),
      .symbol_valid(lane_valid[l]), .symbol_data(lane_data[l]), .symbol_control(lane_control[l]),
      .symbol_error(lane_error[l]), .lane_sync(lane_sync[l])
    );
  end

  // DELAY TRAINING
  logic            training_start_rx, training_running_rx, training_done_rx, lanes_trained;
  logic [7:0][6:0] centre_code_rx, first_code_rx, last_code_rx;
  logic [7:0]      passed_rx;

  ingress_training training (
    .clk(clk_rx_word), .rst_n(rst_training_n), .rst_results_n(rst_board_training_n), .start(training_start_rx),
    .lane_valid, .lane_error, .lane_sync, .lane_delay(rx_lane_delay),
    .running(training_running_rx), .done(training_done_rx), .usable(lanes_trained),
    .centre_code(centre_code_rx), .first_code(first_code_rx), .last_code(last_code_rx),
    .passed(passed_rx)
  );

  // DESKEW
  // The deskew sees every lane out of sync while the training runs, so it cannot lock
  // on a start column taken at a code that is about to change, and after a training
  // that failed a lane, so the link stays down until the next training.
  logic            column_valid, column_start, column_end, column_plain, deskew_locked, rx_link_up;
  logic [7:0][7:0] column_data;

  ingress_deskew deskew (
    .clk(clk_rx_word), .rst_n(rst_deskew_n),
    .lane_valid, .lane_data, .lane_control, .lane_error, .lane_sync(lane_sync & {8{lanes_trained}}),
    .column_valid, .column_data, .column_start, .column_end, .column_plain, .locked(deskew_locked)
  );

  assign rx_link_up = deskew_locked && lanes_trained;

  // The engine gets a registered copy, because a synchronizer must be fed by a flop.
  logic link_up_held;

  always_ff @(posedge clk_rx_word or negedge rst_crossing_n)
    if (!rst_crossing_n) link_up_held <= 1'b0;
    else                 link_up_held <= rx_link_up;

  // CROSSINGS
  logic        buffer_write_running, buffer_write_clear;
  logic        buffer_read_running, buffer_read_clear;
  logic        unused_write_flushing, unused_read_flushing;
  logic        arm_request, arm_acknowledge, arm_request_rx, arm_acknowledge_seen;
  logic [7:0]  arm_query_held;
  logic        disarm_rx, hold_xoff_rx;
  logic [10:0] visible_gray, visible_gray_seen, visible_entries;
  logic [9:0]  fetched_pairs_gray, fetched_pairs_gray_seen;
  logic [10:0] freed_entries;
  logic [5:0]  event_toggles, event_toggles_seen;

  cdc_flush buffer_flush (
    .write_clk(clk_rx_word), .write_rst_n(rst_crossing_n), .write_flush(1'b0), .write_peer_lost(1'b0),
    .write_running(buffer_write_running), .write_clear(buffer_write_clear), .write_flushing(unused_write_flushing),
    .read_clk(clk_engine), .read_rst_n(rst_engine_n), .read_flush(flush), .read_peer_lost(clock_lost),
    .read_running(buffer_read_running), .read_clear(buffer_read_clear), .read_flushing(unused_read_flushing)
  );

  // Query control decodes disarm and hold_xoff from its state, so both are registered
  // before the synchronizer. The arm is held back by the same cycle, so the arm
  // request still rises after disarm has fallen.
  logic arm_held, disarm_held, hold_xoff_held;

  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n) begin
      arm_held       <= 1'b0;
      disarm_held    <= 1'b1;
      hold_xoff_held <= 1'b1;
    end else begin
      arm_held       <= arm;
      disarm_held    <= disarm;
      hold_xoff_held <= hold_xoff;
    end

  cdc_sync #(.WIDTH(3), .RESET_VALUE(3'b011)) control_to_rx (
    .clk(clk_rx_word), .rst_n(rst_crossing_n),
    .data_in({arm_request, disarm_held, hold_xoff_held}), .data_out({arm_request_rx, disarm_rx, hold_xoff_rx})
  );

  cdc_sync #(.WIDTH(10)) fetched_to_rx (
    .clk(clk_rx_word), .rst_n(rst_crossing_n),
    .data_in(fetched_pairs_gray), .data_out(fetched_pairs_gray_seen)
  );

  // Fetches advance by up to two entries a cycle, so the receive side is told the
  // count of fetched pairs, whose gray code changes one bit at a time. The count is
  // decoded into a register, which only makes the free space a cycle older.
  always_ff @(posedge clk_rx_word or negedge rst_crossing_n)
    if (!rst_crossing_n) freed_entries <= '0;
    else                 freed_entries <= {gray_to_binary({1'b0, fetched_pairs_gray_seen})[9:0], 1'b0};

  cdc_sync #(.WIDTH(12)) status_to_engine (
    .clk(clk_engine), .rst_n(rst_engine_n),
    .data_in({visible_gray, arm_acknowledge}), .data_out({visible_gray_seen, arm_acknowledge_seen})
  );

  // The committed count is decoded into a register, which only makes it a cycle older.
  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n) visible_entries <= '0;
    else               visible_entries <= gray_to_binary(visible_gray_seen);

  // Events take two more stages than the flush request, so the toggles cleared by a
  // receive-side reset arrive after the crossing has left RUN and are not counted.
  cdc_sync #(.WIDTH(6), .STAGES(4)) events_to_engine (
    .clk(clk_engine), .rst_n(rst_engine_n),
    .data_in(event_toggles), .data_out(event_toggles_seen)
  );

  // The link level and the training level pass separate synchronizers and may be
  // seen a cycle apart, so the engine side masks the link with its own view of the
  // training.
  logic link_up_seen;

  cdc_sync #(.WIDTH(1)) link_to_engine (
    .clk(clk_engine), .rst_n(rst_engine_n), .data_in(link_up_held), .data_out(link_up_seen)
  );

  assign link_up = link_up_seen && !training_running;

  // TRAINING CROSSINGS
  // The results are held data behind the synchronized done level. They change only
  // at the end of a sweep, 18,688 rx cycles after done has fallen, so they
  // are stable in every engine cycle that still sees done.
  logic [7:0] lanes_in_sync_rx;

  always_ff @(posedge clk_rx_word or negedge rst_crossing_n)
    if (!rst_crossing_n) lanes_in_sync_rx <= '0;
    else                 lanes_in_sync_rx <= lane_sync;

  cdc_pulse training_start_to_rx (
    .source_clk(clk_engine), .source_rst_n(rst_engine_n), .source_pulse(training_start),
    .destination_clk(clk_rx_word), .destination_rst_n(rst_crossing_n), .destination_pulse(training_start_rx)
  );

  logic training_done_seen, training_done_held;

  cdc_sync #(.WIDTH(10)) training_to_engine (
    .clk(clk_engine), .rst_n(rst_engine_n),
    .data_in({training_running_rx, training_done_rx, lanes_in_sync_rx}),
    .data_out({training_running, training_done_seen, lanes_in_sync})
  );

  // Done is shown a cycle after the first sample, so the results shown beside it are
  // those of the training that it reports. The two levels may resolve a cycle apart,
  // so done is masked while running is seen.
  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n) begin
      training_done_held <= 1'b0;
      trained_code       <= '0;
      trained_first      <= '0;
      trained_last       <= '0;
      trained_passed     <= '0;
    end else begin
      training_done_held <= training_done_seen;
      if (training_done_seen) begin
        trained_code   <= centre_code_rx;
        trained_first  <= first_code_rx;
        trained_last   <= last_code_rx;
        trained_passed <= passed_rx;
      end
    end

  assign training_done = training_done_held && !training_running;

  // COLUMN REGISTER
  // The receiver sits away from the deskew, so the deskewed columns and the link state
  // reach it through one register next to it.
  logic            frame_valid, frame_start, frame_end, frame_plain, frame_link_up;
  logic [7:0][7:0] frame_data;

  always_ff @(posedge clk_rx_word or negedge rst_receiver_n)
    if (!rst_receiver_n) begin
      frame_valid   <= 1'b0;
      frame_start   <= 1'b0;
      frame_end     <= 1'b0;
      frame_plain   <= 1'b0;
      frame_link_up <= 1'b0;
    end else begin
      frame_valid   <= column_valid;
      frame_start   <= column_start;
      frame_end     <= column_end;
      frame_plain   <= column_plain;
      frame_link_up <= rx_link_up;
    end

  always_ff @(posedge clk_rx_word) frame_data <= column_data;

  // The batch buffer crossing sits near the middle of the die, so the receiver takes
  // its flush state through a register beside its pointers. The receiver then clears
  // and stops writing a cycle after the crossing enters the flush and starts a cycle
  // after it leaves, and its cleared pointers still reach the engine side long before
  // the handshake lets that side leave.
  logic buffer_running_held, buffer_clear_held;

  always_ff @(posedge clk_rx_word or negedge rst_receiver_n)
    if (!rst_receiver_n) begin
      buffer_running_held <= 1'b0;
      buffer_clear_held   <= 1'b1;
    end else begin
      buffer_running_held <= buffer_write_running;
      buffer_clear_held   <= buffer_write_clear;
    end

  // RECEIVER
  logic           write_enable;
  logic [9:0]     write_address;
  ingress_entry_t write_entry;
  logic [7:0]     message_type;
  logic [15:0]    message_sequence;
  logic           message_taken;

  ingress_receiver #(.XOFF_FREE(XOFF_FREE)) receiver (
    .clk(clk_rx_word), .rst_n(rst_receiver_n), .rst_board_n(rst_board_receiver_n),
    .column_valid(frame_valid), .column_data(frame_data), .column_start(frame_start), .column_end(frame_end),
    .column_plain(frame_plain), .link_up(frame_link_up),
    .arm_request(arm_request_rx), .arm_query_id(arm_query_held), .arm_acknowledge,
    .disarm(disarm_rx), .hold_xoff(hold_xoff_rx), .training(training_running_rx),
    .buffer_running(buffer_running_held), .buffer_clear(buffer_clear_held),
    .freed_entries, .write_enable, .write_address, .write_entry, .visible_gray,
    .message_type, .message_sequence, .message_taken,
    .commit_toggle(event_toggles[0]), .crc_error_toggle(event_toggles[1]),
    .nak_toggle(event_toggles[2]), .duplicate_toggle(event_toggles[3]),
    .protocol_toggle(event_toggles[4]), .link_lost_toggle(event_toggles[5])
  );

  ingress_return return_pair (
    .clk(clk_rx_word), .rst_n(rst_return_n),
    .message_type, .message_sequence, .message_taken, .return_bit(rx_return_bit)
  );

  // BATCH BUFFER
  logic [1:0]  read_enable;
  logic [8:0]  read_address [2];
  logic [71:0] read_data [2];

  for (genvar b = 0; b < 2; b++) begin : bank
    tech_ram_2clk #(.WIDTH(72), .DEPTH(512)) ram (
      .write_clk(clk_rx_word), .write_enable(write_enable && write_address[0] == b),
      .write_address(write_address[9:1]), .write_data({7'd0, write_entry}),
      .read_clk(clk_engine), .read_enable(read_enable[b]),
      .read_address(read_address[b]), .read_data(read_data[b])
    );
  end

  ingress_buffer_read reader (
    .clk(clk_engine), .rst_n(rst_engine_n),
    .running(buffer_read_running), .clear(buffer_read_clear),
    .visible_entries, .fetched_pairs_gray,
    .read_enable, .read_address, .read_data,
    .out_valid, .out_entry, .out_ready
  );

  // ARM
  // The request is a level held until the receive side acknowledges, so an arm is
  // never taken twice, and an abort before the acknowledge withdraws it.
  logic arm_acknowledge_last;

  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n) begin
      arm_request          <= 1'b0;
      arm_query_held       <= '0;
      arm_acknowledge_last <= 1'b0;
    end else begin
      arm_acknowledge_last <= arm_acknowledge_seen;
      if (arm_held) begin
        arm_request    <= 1'b1;
        arm_query_held <= arm_query_id;
      end else if (arm_acknowledge_seen || disarm)
        arm_request <= 1'b0;
    end

  assign arm_done = arm_acknowledge_seen && !arm_acknowledge_last;

  // EVENTS AND COUNTERS
  logic [5:0] event_toggles_last, events;

  assign events = (event_toggles_seen ^ event_toggles_last) & {6{!buffer_read_clear}};

  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n) begin
      event_toggles_last <= '0;
      batches_committed  <= '0;
      crc_errors         <= '0;
      naks_sent          <= '0;
      duplicates         <= '0;
      link_lost          <= 1'b0;
      protocol_error     <= 1'b0;
    end else begin
      event_toggles_last <= event_toggles_seen;
      link_lost          <= events[5];
      protocol_error     <= events[4];
      if (arm) begin
        batches_committed <= '0;
        crc_errors        <= '0;
        naks_sent         <= '0;
        duplicates        <= '0;
      end else begin
        batches_committed <= batches_committed + events[0];
        crc_errors        <= crc_errors + events[1];
        naks_sent         <= naks_sent + events[2];
        duplicates        <= duplicates + events[3];
      end
    end

  // FORWARDED CLOCK DETECTOR
  // The divider runs on the forwarded clock but is reset by the engine reset, so it
  // keeps running through a receive-side reset.
  clock_loss_detector #(.LIMIT(LOST_LIMIT)) forwarded_clock_detector (
    .clk_monitored   (clk_rx_word),
    .rst_monitored_n (rst_engine_n),
    .clk             (clk_engine),
    .rst_n           (rst_engine_n),
    .clock_lost      (clock_lost)
  );

endmodule
