// Egress transmit side: replay window, batch framing with CRC-32, 8b/10b and 10-to-4 gearing.
module egress_transmit
  import groupby_pkg::*;
#(
  parameter int TIMEOUT    = 1 << 14
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_board_n,            // clears the epoch counter alone
  input  logic            running,
  input  logic            clear,
  input  logic            engine_up,              // the engine side is out of reset, synchronized

  // BATCHES FROM THE ENGINE SIDE
  input  logic [3:0]      created,                // batches published, modulo 16
  input  logic [19:0]     descriptor [8],         // {query identifier, bytes, end of query} per slot
  output logic [3:0]      freed_gray,             // batches acknowledged, gray coded
  output logic            read_enable,
  output logic [9:0]      read_address,
  input  logic [63:0]     read_data,

  // RETURN MESSAGES
  input  logic            message_valid,
  input  logic [7:0]      message_type,
  input  logic [15:0]     message_sequence,

  // LANES
  output logic [3:0][3:0] tx_lane_word,

  // STATUS AND EVENTS
  output logic            xoff,
  output logic            first_send_toggle,
  output logic            replay_toggle,
  output logic            protocol_toggle,
  output logic            acknowledge_toggle,     // flips on every acknowledge that frees a batch
  output logic            sent_waiting,           // a batch sent at least once is not acknowledged
  output logic            link_needed,            // a batch is held or an epoch is open
  output logic            framing                 // a batch has started and its trailer is not queued
);

  // WINDOW
  // Batch indices count modulo 16 and at most eight batches are held, batch j in slot
  // j mod 8. An epoch stays below 65,536 batches (a query has at most 1,052,672
  // records, at least 40 to a batch, so about 26,300), so sequence 0 marks its first
  // batch. oldest is the first
  // unacknowledged batch, sent_limit one past the highest batch started, next_send the
  // batch the framer takes next.
  logic [3:0]  oldest, next_send, sent_limit, freed;
  logic [15:0] oldest_sequence;
  logic [7:0]  epoch;
  logic        epoch_open, epoch_known;
  logic [14:0] timer;
  logic        timeout_due;            // the timer reaches TIMEOUT - 1 in this cycle
  logic [3:0]  in_flight;
  logic [3:0]  in_flight_held [3];     // in flight a cycle ago, plus 0, 1 and 2
  logic        grew_before;            // a batch was first sent a cycle ago

  logic [3:0]  send_distance;
  logic        acknowledge_move;       // next_send moves to acknowledge_target
  logic [3:0]  acknowledge_target;
  logic        start_batch;

  assign in_flight     = sent_limit - oldest;
  assign send_distance = next_send - oldest;
  assign link_needed   = epoch_open || sent_limit != oldest || created != next_send;

  // MESSAGES
  // A message is registered with its kind and its offset from the oldest held batch,
  // checked against the window in the next cycle, and the window moves in the cycle
  // after. Messages come at least 40 cycles apart, and the window only grows in
  // between, by a batch just started. No acknowledge can name it yet, and a NAK that
  // names it replays it, as it would have a cycle later. The offset is formed a cycle
  // ahead of the message, while the sequence is already held. The oldest sequence
  // only moves on an acknowledge, because it is kept at zero while no epoch is open.
  // A NAK beyond the next batch to send, or behind the oldest held, names a batch
  // that is not held.
  // Both outcomes of the window compare are registered with the message, for the
  // window as it is and for the window grown by a batch started in the same cycle.
  logic        ours, message_ours, message_ack, message_nak, message_grew, offset_near;
  logic        below_now, below_grown, above_now, above_grown;
  logic        offset_below, offset_above;
  logic [15:0] offset;
  logic [3:0]  message_offset, offset_held;
  logic        acknowledge, negative, lost_batch, batch_eoq_acknowledged;

  assign ours        = message_valid && epoch_open && message_type[6:4] == epoch[2:0];
  assign offset_near = offset[15:4] == '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      offset         <= '0;
      message_ours   <= 1'b0;
      message_ack    <= 1'b0;
      message_nak    <= 1'b0;
      message_grew   <= 1'b0;
      message_offset <= '0;
      below_now      <= 1'b0;
      below_grown    <= 1'b0;
      above_now      <= 1'b0;
      above_grown    <= 1'b0;
    end else begin
      offset         <= message_sequence - oldest_sequence;
      message_ours   <= ours;
      message_ack    <= message_type[3:0] == MSG_ACK;
      message_nak    <= message_type[3:0] == MSG_NAK;
      message_grew   <= start_batch && next_send == sent_limit;
      message_offset <= offset[3:0];
      below_now      <= offset_near && offset[3:0] < in_flight_held[grew_before ? 1 : 0];
      below_grown    <= offset_near && offset[3:0] < in_flight_held[grew_before ? 2 : 1];
      above_now      <= !offset_near || offset[3:0] > in_flight_held[grew_before ? 1 : 0];
      above_grown    <= !offset_near || offset[3:0] > in_flight_held[grew_before ? 2 : 1];
    end

  // The batches in flight are registered a cycle before the check, as they are and
  // one and two higher, and a batch first sent in that cycle picks among them. An
  // acknowledge moves oldest at least 40 cycles before the next message is checked.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_flight_held <= '{default: '0};
      grew_before    <= 1'b0;
    end else begin
      for (int k = 0; k < 3; k++) in_flight_held[k] <= in_flight + 4'(k);
      grew_before <= start_batch && next_send == sent_limit;
    end

  assign offset_below = message_grew ? below_grown : below_now;
  assign offset_above = message_grew ? above_grown : above_now;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      acknowledge            <= 1'b0;
      negative               <= 1'b0;
      lost_batch             <= 1'b0;
      offset_held            <= '0;
      batch_eoq_acknowledged <= 1'b0;
    end else begin
      acknowledge            <= message_ours && epoch_open && message_ack && offset_below && !clear;
      negative               <= message_ours && epoch_open && message_nak && offset_below && !clear;
      lost_batch             <= message_ours && epoch_open && message_nak && offset_above && !clear;
      offset_held            <= message_offset;
      batch_eoq_acknowledged <= descriptor[3'(oldest + message_offset)][0];
    end

  // FRAMER
  // A flush lets the framer finish the batch that it has started, so the far end never
  // sees a batch split by idles. Only an engine reset cuts it, and the queued columns
  // with it.
  logic cut;

  assign cut = clear && !engine_up;

  typedef enum logic [3:0] {
    IDLE, START, HEADER_LOW, HEADER_HIGH, WORD_READ, WORD_CAPTURE, WORD_LOW, WORD_HIGH, END,
    TRAILER_LOW, TRAILER_HIGH
  } frame_state_t;

  frame_state_t frame_state;
  logic [10:0]  batch_bytes_held;
  logic [7:0]   batch_query_held;
  logic [7:0]   last_column;
  logic         batch_eoq_held;
  logic [2:0]   slot_held;
  logic [3:0]   batch_index_held;
  logic [10:0]  batch_bytes;
  logic [7:0]   batch_query;
  logic         batch_eoq, batch_restart, batch_opens;
  logic [15:0]  batch_sequence;
  logic [7:0]   payload_column;
  logic [31:0]  crc, crc_next;
  logic [63:0]  header;
  logic [63:0]  trailer;

  // column queue, {control, four bytes}
  logic [32:0]  queue [4];
  logic [1:0]   queue_head, queue_tail;
  logic [2:0]   queue_count;
  logic         push, pop, room;
  logic [32:0]  push_column;
  logic [63:0]  word_data;              // replay buffer word, registered off the RAM

  always_ff @(posedge clk)
    if (frame_state == WORD_CAPTURE) word_data <= read_data;

  // The start decision is registered a cycle ahead of the start, which keeps the
  // compare of next_send with created out of the next_send loop. Only an acknowledge
  // can move next_send onto created in between, so it and its pending move cancel the
  // decision. A NAK or a timeout moves next_send to a batch already sent.
  logic start_armed;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)     start_armed <= 1'b0;
    else if (clear) start_armed <= 1'b0;
    else            start_armed <= frame_state == IDLE && !start_batch && running && epoch_known
                                   && !xoff && next_send != created && !acknowledge && !acknowledge_move
                                   && queue_count <= 3'd2;

  assign start_batch      = frame_state == IDLE && start_armed && running && !xoff;

  always_comb begin
    logic [19:0] entry;
    entry = descriptor[next_send[2:0]];
    batch_query = entry[19:12];
    batch_bytes = entry[11:1];
    batch_eoq   = entry[0];
  end

  assign header  = {8'h00, epoch, 5'd0, batch_bytes_held, 5'd0, batch_restart, batch_eoq_held, 1'b0,
                    batch_query_held, batch_sequence};
  assign trailer = {16'h0000, ~crc, 5'd0, batch_bytes_held};

  always_comb begin
    push        = 1'b0;
    push_column = {1'b1, {4{K28_5}}};
    unique case (frame_state)
      START:        begin push = 1'b1; push_column = {1'b1, {4{K27_7}}}; end
      HEADER_LOW:   begin push = 1'b1; push_column = {1'b0, header[31:0]}; end
      HEADER_HIGH:  begin push = 1'b1; push_column = {1'b0, header[63:32]}; end
      WORD_LOW:     begin push = 1'b1; push_column = {1'b0, word_data[31:0]}; end
      WORD_HIGH:    begin push = 1'b1; push_column = {1'b0, word_data[63:32]}; end
      END:          begin push = 1'b1; push_column = {1'b1, {4{K29_7}}}; end
      TRAILER_LOW:  begin push = 1'b1; push_column = {1'b0, trailer[31:0]}; end
      TRAILER_HIGH: begin push = 1'b1; push_column = {1'b0, trailer[63:32]}; end
      default:      if (queue_count < 3'd2 && !start_armed) push = 1'b1;   // idle commas
    endcase
    if (!room) push = 1'b0;
  end

  // The CRC runs a cycle behind the pushes, on a registered copy of each column. The
  // trailer is pushed at least two cycles after the last payload column.
  logic        crc_take;
  logic [31:0] crc_data;

  crc32 #(.BYTES(4)) batch_crc (
    .crc_in(crc), .data(crc_data), .crc_out(crc_next)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      crc_take  <= 1'b0;
      crc_data  <= '0;
    end else begin
      crc_take  <= push && frame_state inside {HEADER_LOW, HEADER_HIGH, WORD_LOW, WORD_HIGH};
      crc_data  <= push_column[31:0];
    end

  assign read_enable  = frame_state == WORD_READ && queue_count <= 3'd2;
  assign read_address = {slot_held, payload_column[7:1]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_state        <= IDLE;
      batch_sequence     <= '0;
      batch_restart      <= 1'b0;
      batch_opens        <= 1'b0;
      batch_bytes_held   <= '0;
      batch_query_held   <= '0;
      last_column        <= '0;
      batch_eoq_held     <= 1'b0;
      slot_held          <= '0;
      batch_index_held   <= '0;
      payload_column     <= '0;
      crc                <= '0;
    end else if (cut) begin
      frame_state <= IDLE;
    end else begin
      if (crc_take) crc <= crc_next;
      unique case (frame_state)
        IDLE:
          if (start_batch) begin
            frame_state        <= START;
            batch_sequence     <= oldest_sequence + 16'(send_distance);
            batch_opens        <= !epoch_open;
            batch_bytes_held   <= batch_bytes;
            batch_query_held   <= batch_query;
            batch_eoq_held     <= batch_eoq;
            slot_held          <= next_send[2:0];
            batch_index_held   <= next_send;
            payload_column     <= '0;
          end
        // The restart flag and the last column are formed from the registered batch
        // while the start column waits, and both are used after it. The CRC register
        // is preset here, so the CRC has no multiplexer in front of it.
        START: begin
          crc           <= 32'hFFFF_FFFF;
          batch_restart <= batch_opens || batch_sequence == 16'd0;
          last_column   <= 8'((batch_bytes_held + 11'd3) >> 2) - 8'd1;
          if (room) frame_state <= HEADER_LOW;
        end
        HEADER_LOW:   if (room) frame_state <= HEADER_HIGH;
        HEADER_HIGH:  if (room) frame_state <= (batch_bytes_held == '0) ? END : WORD_READ;
        WORD_READ:    if (read_enable) frame_state <= WORD_CAPTURE;
        WORD_CAPTURE: frame_state <= WORD_LOW;
        // The last column may be the low half of a word, and padding bytes of the
        // word were written as zero by the packer.
        WORD_LOW:
          if (room) begin
            payload_column      <= payload_column + 1'b1;
            frame_state <= (payload_column == last_column) ? END : WORD_HIGH;
          end
        WORD_HIGH:
          if (room) begin
            payload_column      <= payload_column + 1'b1;
            frame_state <= (payload_column == last_column) ? END : WORD_READ;
          end
        END:          if (room) frame_state <= TRAILER_LOW;
        TRAILER_LOW:  if (room) frame_state <= TRAILER_HIGH;
        TRAILER_HIGH: if (room) frame_state <= IDLE;
        default:      frame_state <= IDLE;
      endcase
    end

  // WINDOW STATE
  // An acknowledge past the next batch to send moves it up, a cycle after the
  // acknowledge, so the compare against next_send ends in a register. Both outcomes of
  // a start in the acknowledge cycle are compared. No batch starts in the cycle after,
  // because the acknowledge cancelled the start decision, nor in the one after that,
  // because the pending move cancels it again.
  logic       acknowledge_passes, acknowledge_passes_after, epoch_closes;

  assign acknowledge_passes       = offset_held + 4'd1 > next_send - oldest;
  assign acknowledge_passes_after = offset_held + 4'd1 > next_send + 4'd1 - oldest;

  // The end-of-query frame closes the epoch once it is acknowledged.
  assign epoch_closes = acknowledge && oldest + offset_held + 1'b1 == sent_limit && batch_eoq_acknowledged;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      oldest             <= '0;
      next_send          <= '0;
      sent_limit         <= '0;
      oldest_sequence    <= '0;
      epoch_open         <= 1'b0;
      timer              <= '0;
      xoff               <= 1'b0;
      acknowledge_move   <= 1'b0;
      acknowledge_target <= '0;
      timeout_due        <= 1'b0;
      first_send_toggle  <= 1'b0;
      replay_toggle      <= 1'b0;
      protocol_toggle    <= 1'b0;
      acknowledge_toggle <= 1'b0;
      sent_waiting       <= 1'b0;
    end else if (clear) begin
      oldest           <= '0;
      next_send        <= '0;
      sent_limit       <= '0;
      oldest_sequence  <= '0;
      timer            <= '0;
      epoch_open       <= 1'b0;
      xoff             <= 1'b0;
      acknowledge_move <= 1'b0;
      timeout_due      <= 1'b0;
      sent_waiting     <= 1'b0;
    end else begin
      sent_waiting <= sent_limit != oldest;

      if (start_batch) begin
        // The first batch after the end-of-query frame or a flush opens a new epoch.
        if (!epoch_open) epoch_open <= 1'b1;
        next_send <= next_send + 1'b1;
        if (next_send == sent_limit) begin
          sent_limit        <= sent_limit + 1'b1;
          first_send_toggle <= !first_send_toggle;
        end else
          replay_toggle <= !replay_toggle;
      end

      if (ours)             xoff <= message_type[7];
      else if (!epoch_open) xoff <= 1'b0;

      acknowledge_move <= 1'b0;
      if (acknowledge_move) next_send <= acknowledge_target;

      // The timer reaches TIMEOUT - 1 in the cycle after this compare, unless an
      // acknowledge or a NAK resets it, which then also takes precedence.
      timeout_due <= timer == 15'(TIMEOUT - 2) && sent_limit != oldest && !acknowledge && !negative;

      if (acknowledge) begin
        acknowledge_toggle <= !acknowledge_toggle;
        oldest             <= oldest + offset_held + 1'b1;
        oldest_sequence    <= epoch_closes ? 16'd0 : message_sequence + 1'b1;
        timer              <= '0;
        acknowledge_move   <= start_batch ? acknowledge_passes_after : acknowledge_passes;
        acknowledge_target <= oldest + offset_held + 1'b1;
      end else if (negative) begin
        next_send <= oldest + offset_held;
      end else if (sent_limit != oldest) begin   // a sent batch is unacknowledged
        timer <= timer + 1'b1;
        if (timeout_due) begin
          next_send <= oldest;
          timer     <= '0;
        end
      end else
        timer <= '0;

      if (lost_batch) protocol_toggle <= !protocol_toggle;

      if (epoch_closes) epoch_open <= 1'b0;
    end

  // EPOCH
  // The epoch counter outlives a tx-domain reset, so a new query never reuses the
  // epoch of batches that an aborted query left at the far end. After the board reset
  // it is loaded from the first good message, whatever its kind, because the far end
  // keeps its epoch through our reset. The next epoch opened then differs from the far
  // end's in the three bits that messages carry.
  always_ff @(posedge clk or negedge rst_board_n)
    if (!rst_board_n) begin
      epoch       <= '0;
      epoch_known <= 1'b0;
    end else if (!epoch_known) begin
      if (message_valid) begin
        epoch       <= {5'd0, message_type[6:4]};
        epoch_known <= 1'b1;
      end
    end else if (start_batch && !epoch_open) epoch <= epoch + 1'b1;

  // Acknowledged batches are handed back one a cycle, so the gray code moves one bit.
  // The batch being framed is handed back only after its trailer, because an
  // acknowledge of an earlier sending can cover it while the framer reads its slot.
  assign framing = frame_state != IDLE;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      freed      <= '0;
      freed_gray <= '0;
    end else if (clear) begin
      freed      <= '0;
      freed_gray <= '0;
    end else if (freed != oldest && !(framing && freed == batch_index_held)) begin
      freed      <= freed + 1'b1;
      freed_gray <= (freed + 1'b1) ^ ((freed + 1'b1) >> 1);
    end

  // COLUMN QUEUE
  always_ff @(posedge clk)
    if (push) queue[queue_tail] <= push_column;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else if (cut) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push) queue_tail <= queue_tail + 1'b1;
      if (pop)  queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end

  // GEARBOX
  // Every lane holds up to 13 bits. A symbol is loaded when fewer than four remain,
  // which happens twice in five cycles, and four bits leave each cycle, bit 0 first.
  // Columns leave the queue into a register, and the staged encoders hand out the
  // column taken three loads before that, so the load path is a multiplexer and a
  // shift. The lanes start with zero bits.
  logic [3:0]       fill, fill_next;
  logic             load;                 // fill below four, kept as a flop beside it
  logic [3:0][13:0] lane_bits, merged;
  logic [3:0][9:0]  symbol;
  logic [32:0]      column;
  logic [3:0]       unused_code_error;    // only legal K codes are queued

  assign fill_next = load ? fill + 4'd6 : fill - 4'd4;
  assign pop       = load && queue_count != 0;

  // The queue holds at most four columns, so a full queue has room only when a load
  // pops it. Framer states that push advance on room rather than on push, which keeps
  // the state decode out of their own next-state logic.
  assign room = !queue_count[2] || load;

  for (genvar l = 0; l < 4; l++) begin : lane
    line_encoder_8b10b_staged encoder (
      .clk, .rst_n, .advance(load), .data(column[8*l +: 8]), .control(column[32]),
      .symbol(symbol[l]), .code_error(unused_code_error[l])
    );
  end

  always_comb
    for (int l = 0; l < 4; l++)
      merged[l] = load ? (lane_bits[l] | (14'(symbol[l]) << fill)) : lane_bits[l];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fill         <= 4'd12;
      load         <= 1'b0;
      lane_bits    <= '0;
      column       <= {1'b1, {4{K28_5}}};
      tx_lane_word <= '0;
    end else begin
      fill <= fill_next;
      load <= fill_next < 4'd4;
      if (load) column <= (queue_count != 0) ? queue[queue_head] : {1'b1, {4{K28_5}}};
      for (int l = 0; l < 4; l++) begin
        tx_lane_word[l] <= merged[l][3:0];
        lane_bits[l]    <= merged[l] >> 4;
      end
    end

endmodule
