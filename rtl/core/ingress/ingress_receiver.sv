// Ingress batch framing, exactly-once commit, batch buffer writes and return messages.
module ingress_receiver
  import groupby_pkg::*;
#(
  parameter int BUFFER_ENTRIES = 1024,
  parameter int XOFF_FREE      = 384
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_board_n,      // board reset only, keeps the epoch across an rx reset

  // DESKEWED COLUMNS
  input  logic                column_valid,
  input  logic [7:0][7:0]     column_data,
  input  logic                column_start,
  input  logic                column_end,
  input  logic                column_plain,
  input  logic                link_up,

  // ENGINE CONTROL, SYNCHRONIZED
  input  logic                arm_request,
  input  logic [7:0]          arm_query_id,     // stable while arm_request is high
  output logic                arm_acknowledge,
  input  logic                disarm,
  input  logic                hold_xoff,
  input  logic                training,         // delay training in progress

  // BATCH BUFFER
  input  logic                buffer_running,
  input  logic                buffer_clear,
  input  logic [10:0]         freed_entries,    // entries fetched by the engine, rounded down to even
  output logic                write_enable,
  output logic [9:0]          write_address,
  output ingress_entry_t      write_entry,
  output logic [10:0]         visible_gray,

  // RETURN MESSAGES
  output logic [7:0]          message_type,
  output logic [15:0]         message_sequence,
  input  logic                message_taken,

  // EVENTS, ONE TOGGLE EACH
  output logic                commit_toggle,
  output logic                crc_error_toggle,
  output logic                nak_toggle,
  output logic                duplicate_toggle,
  output logic                protocol_toggle,
  output logic                link_lost_toggle
);

  // ARM
  logic       arm_take;
  logic [7:0] epoch;
  logic [7:0] query_id;
  logic       armed;

  assign arm_take = arm_request && !arm_acknowledge;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)            arm_acknowledge <= 1'b0;
    else if (arm_take)     arm_acknowledge <= 1'b1;
    else if (!arm_request) arm_acknowledge <= 1'b0;

  // FRAMING
  typedef enum logic [2:0] {IDLE, HEADER, PAYLOAD, TRAILER, CHECK, DECIDE} frame_state_t;
  frame_state_t   frame_state;
  batch_header_t  header, column_header;
  logic [31:0]    crc, crc_shifted, crc_term;
  logic [1:0]     crc_due;
  logic [9:0]     rows;
  logic           storable, frame_bad, rows_below;
  logic [5:0]     header_fits;
  logic           count_small, count_full, room_full;
  logic [3:0]     room_small;                   // free above 255, high nibble above, equal, low nibble above
  logic           data_column, start_column, end_column;

  logic [10:0]    write_pointer, committed_pointer, visible_pointer;
  logic [10:0]    used, free;
  logic [15:0]    expected, acknowledged;       // acknowledged is expected - 1
  logic           restart_pending, done, committed_any, nak_pending;

  // The header's sequence field is read by position because its name is a keyword.
  logic [15:0] header_sequence, column_sequence;
  logic [15:0] sequence_inverted;                  // ~header_sequence, taken with the header

  assign column_header   = column_data;
  assign header_sequence = header[15:0];
  assign column_sequence = column_data[1:0];
  assign data_column   = column_valid && column_plain;
  assign start_column  = column_valid && column_start;
  assign end_column    = column_valid && column_end;

  // CRC
  // The column reaches the receiver over a long route, so its term is formed in two
  // registered steps: the parity of each pair of lanes, then the four parities combined.
  // The update is linear, so the term is added to the shifted register in the cycle
  // after, three cycles behind the column. Columns are at least two cycles apart and
  // the trailer comes at least four cycles after the last CRC column, so every update
  // is done in order and before the trailer compare. The register is preset on a start
  // column without a multiplexer in front of the update.
  logic [3:0][31:0] crc_parts, crc_part_terms;

  for (genvar q = 0; q < 4; q++) begin : column_crc
    crc32 #(.BYTES(8)) part (
      .crc_in(32'd0), .data(64'(column_data[2*q +: 2]) << (16 * q)), .crc_out(crc_parts[q])
    );
  end

  crc32 #(.BYTES(8)) batch_crc (.crc_in(crc), .data(64'd0), .crc_out(crc_shifted));

  always_ff @(posedge clk) begin
    crc_part_terms <= crc_parts;
    crc_term       <= crc_part_terms[0] ^ crc_part_terms[1] ^ crc_part_terms[2] ^ crc_part_terms[3];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      crc     <= '0;
      crc_due <= '0;
    end else begin
      crc_due <= {crc_due[0], link_up && ((frame_state == HEADER && column_valid) || (frame_state == PAYLOAD && data_column))};
      if (link_up && (frame_state == IDLE || frame_state == DECIDE) && start_column)
        crc <= 32'hFFFF_FFFF;
      else if (crc_due[1])
        crc <= crc_shifted ^ crc_term;
    end

  // Free space is registered. It is two cycles behind the write decision, which
  // overstates it by at most the one entry written since, covered by the XOFF margin.
  // The header check comes at least eight cycles after the last payload write of the
  // previous batch and two after its marker, so it sees every entry written.
  assign used = write_pointer - freed_entries;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) free <= '0;
    else        free <= 11'(BUFFER_ENTRIES) - used;

  // COMMIT DECISION
  // The checks are registered in CHECK and acted on in DECIDE. Columns are at least
  // two cycles apart, so none arrives during CHECK, and a start column in DECIDE is
  // taken directly. Only a batch that reached CHECK from its trailer column can be
  // good. The compares of the header with the row count and the query state run on
  // every cycle in two registered steps, byte-wide compares and then their
  // combination, so CHECK sees the state of two cycles before it. The header is taken
  // at least five cycles and the last row at least four cycles before CHECK, and the
  // query state changes between batches only in DECIDE, at least seven cycles before,
  // so both steps have settled. An arm or disarm in CHECK or in either of the two
  // cycles before it changes the query state behind the compares, so its batch is
  // then taken as not current. The trailer column itself is compared lane by lane
  // into one flag each, close behind its long route, and the lanes are combined in
  // CHECK. A disarm in the DECIDE cycle comes too late to refuse the batch. The query
  // state takes it a cycle later, so the batch is committed and counted like its
  // pointers. An arm never meets a commit, because it is taken only while disarmed.
  logic good, current, behind, commit, nak_due, answer_nak, violation;
  logic good_next, current_next, violation_next;
  logic crc_matches, trailer_bad;
  logic sequence_expected, sequence_behind;
  logic query_changed;                             // arm or disarm in the cycle before
  logic [7:0][7:0] trailer_expected;
  logic [7:0]      trailer_lanes;                  // lane equals its expected byte

  // count in lanes 1:0, CRC in lanes 5:2, reserved bytes in lanes 7:6
  assign trailer_expected = {16'h0000, ~crc, header.count};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) trailer_lanes <= '0;
    else
      for (int l = 0; l < 8; l++)
        trailer_lanes[l] <= column_data[l] == trailer_expected[l];

  // First step: byte-wide compares and the sequence distance
  logic [1:0] rows_equal, sequence_equal;          // high and low byte
  logic       count_over, reserved_set, query_equal, epoch_equal, distance_behind;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rows_equal      <= '0;
      sequence_equal  <= '0;
      count_over      <= 1'b0;
      reserved_set    <= 1'b0;
      query_equal     <= 1'b0;
      epoch_equal     <= 1'b0;
      distance_behind <= 1'b0;
    end else begin
      rows_equal      <= {header.count[15:8] == 8'(rows[9:8]), header.count[7:0] == rows[7:0]};
      sequence_equal  <= {header_sequence[15:8] == expected[15:8], header_sequence[7:0] == expected[7:0]};
      count_over      <= header.count > 16'(BATCH_ROWS_MAX);
      reserved_set    <= header.reserved != '0;
      query_equal     <= header.query_id == query_id;
      epoch_equal     <= header.epoch == epoch;
      distance_behind <= 16'(expected + sequence_inverted) < 16'h8000;  // expected - sequence - 1 in one adder
    end

  // Second step: the checks, and the parts of the commit and NAK decisions that do not
  // depend on the trailer. An arm or disarm in the cycle of this step or in the one
  // before it makes the batch not current here, and one in CHECK does so there.
  logic current_ready, commit_ready, nak_ready;
  logic query_steady, current_step, violation_step;

  assign query_steady   = !(arm_take || disarm) && !query_changed;
  assign current_step   = armed && epoch_equal && query_steady;
  assign violation_step = !(&rows_equal) || count_over || reserved_set
                          || !query_equal || (done && &sequence_equal);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      violation_next    <= 1'b0;
      sequence_expected <= 1'b0;
      sequence_behind   <= 1'b0;
      query_changed     <= 1'b0;
      current_ready     <= 1'b0;
      commit_ready      <= 1'b0;
      nak_ready         <= 1'b0;
    end else begin
      violation_next    <= violation_step;
      sequence_expected <= &sequence_equal;
      sequence_behind   <= distance_behind;
      query_changed     <= arm_take || disarm;
      current_ready     <= current_step;
      commit_ready      <= current_step && !violation_step && storable && &sequence_equal;
      nak_ready         <= current_step && !violation_step && !distance_behind
                           && !(storable && &sequence_equal);
    end

  // The CRC does not cover the trailer, so a wrong count or reserved byte there may be
  // a line error, and the batch is answered like one that failed its CRC.
  assign crc_matches  = &trailer_lanes[5:2];
  assign trailer_bad  = !(&trailer_lanes[1:0] && &trailer_lanes[7:6]);
  assign good_next    = !frame_bad && crc_matches && !trailer_bad;
  assign current_next = current_ready && !arm_take && !disarm;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      good      <= 1'b0;
      current   <= 1'b0;
      behind    <= 1'b0;
      violation <= 1'b0;
      commit    <= 1'b0;
      nak_due   <= 1'b0;
    end else if (frame_state == CHECK) begin
      good      <= good_next;
      current   <= current_next;
      behind    <= sequence_behind;
      violation <= violation_next;
      commit    <= good_next && commit_ready && !arm_take && !disarm;
      nak_due   <= !good_next || (nak_ready && !arm_take && !disarm);
    end

  assign answer_nak = armed && nak_due;

`ifndef SYNTHESIS
  // In CHECK, with no arm or disarm in it or in the two cycles before, the two-step
  // decisions equal the same checks formed directly from the header and the state.
  logic [1:0] query_events;
  logic       direct_current, direct_violation, direct_behind;

  // Flops start at random values in simulation, so the check below judges only cycles
  // after a reset has been seen.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reset_seen <= 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) query_events <= '0;
    else        query_events <= {query_events[0], arm_take || disarm};

  assign direct_current   = armed && header.epoch == epoch;
  assign direct_violation = 16'(rows) != header.count || header.count > 16'(BATCH_ROWS_MAX)
                            || header.reserved != '0 || header.query_id != query_id
                            || (done && header_sequence == expected);
  assign direct_behind    = 16'(expected - header_sequence - 16'd1) < 16'h8000;

  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && reset_seen && frame_state == CHECK && query_events == '0 && !arm_take && !disarm
        && (current_next != direct_current || violation_next != direct_violation
            || sequence_behind != direct_behind || sequence_expected != (header_sequence == expected)
            || commit_ready != (direct_current && !direct_violation && storable && header_sequence == expected)))
      $error("%m: two-step checks differ from the direct ones in CHECK (current %0b/%0b, violation %0b/%0b)",
             current_next, direct_current, violation_next, direct_violation);
`endif

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_state       <= IDLE;
      header            <= '0;
      sequence_inverted <= '1;
      rows              <= '0;
      frame_bad         <= 1'b0;
    end else if (!link_up) begin
      frame_state <= IDLE;
    end else
      unique case (frame_state)
        IDLE:
          if (start_column) begin
            frame_state <= HEADER;
            frame_bad   <= 1'b0;
          end
        DECIDE:
          if (start_column) begin
            frame_state <= HEADER;
            frame_bad   <= 1'b0;
          end else
            frame_state <= IDLE;
        HEADER:
          if (column_valid) begin
            header      <= column_header;
            sequence_inverted <= ~column_sequence;
            rows        <= '0;
            frame_bad   <= !data_column;
            frame_state <= data_column ? PAYLOAD : CHECK;
          end
        PAYLOAD:
          if (data_column) begin
            rows <= (rows == 10'h3FF) ? rows : rows + 1'b1;
          end else if (end_column) begin
            frame_state <= TRAILER;
          end else if (column_valid) begin
            frame_bad   <= 1'b1;
            frame_state <= CHECK;
          end
        TRAILER:
          if (column_valid) begin
            frame_bad   <= frame_bad || !data_column;
            frame_state <= CHECK;
          end
        CHECK:
          frame_state <= DECIDE;
        default:
          frame_state <= IDLE;
      endcase

  // PAYLOAD WRITES
  // The header checks and the row limit are registered a step each. Columns come at
  // least two cycles apart, so both have settled by the next column. The header is
  // compared byte by byte as it is taken, and room for a batch of up to 255 rows is
  // compared nibble by nibble on the low count byte alone. A full batch of 256 rows
  // needs free > 256, and a larger count is never storable. The compares run on every
  // column without an enable, which would otherwise merge the frame state into their
  // LUTs, and storable takes them in the cycle after the header.
  logic payload_write, header_taken;

  assign room_full = free > 11'(BATCH_ROWS_MAX);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      header_fits  <= '0;
      count_small  <= 1'b0;
      count_full   <= 1'b0;
      room_small   <= '0;
      header_taken <= 1'b0;
    end else begin
      header_fits  <= {armed && !done && buffer_running,
                       column_header.epoch == epoch,
                       column_header.query_id == query_id,
                       column_sequence[15:8] == expected[15:8],
                       column_sequence[7:0] == expected[7:0],
                       room_full};
      count_small  <= column_header.count[15:8] == '0;
      count_full   <= column_header.count == 16'(BATCH_ROWS_MAX);
      room_small   <= {free[10:8] != '0,
                       free[7:4] > column_header.count[7:4],
                       free[7:4] == column_header.count[7:4],
                       free[3:0] > column_header.count[3:0]};
      header_taken <= link_up && frame_state == HEADER && column_valid;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      storable   <= 1'b0;
      rows_below <= 1'b0;
    end else begin
      if (header_taken)
        storable <= &header_fits[5:1] && (count_small ? room_small[3] || room_small[2] || &room_small[1:0]
                                                      : count_full && header_fits[0]);
      rows_below <= 16'(rows) < header.count;
    end

  assign payload_write = frame_state == PAYLOAD && data_column && storable && rows_below && !buffer_clear;

  // BUFFER POINTERS
  // A payload write moves the write pointer a cycle later, from a register, because
  // the write decision is far from the pointer. Writes are at least two cycles apart,
  // so the next write address is always up to date. A write in a cycle without link
  // is not counted, because the pointer returns to the committed one in that cycle,
  // and a link loss or a clear in the following cycle still wins. The visible pointer walks one entry per cycle behind the
  // committed one, so its gray code changes one bit at a time.
  logic payload_written;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_enable  <= 1'b0;
      write_address <= '0;
      write_entry   <= '0;
    end else begin
      write_enable  <= payload_write || (frame_state == DECIDE && commit && header.flags[FLAG_LAST] && !buffer_clear);
      write_address <= write_pointer[9:0];
      write_entry   <= '{marker: frame_state == DECIDE, row: column_data};
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) payload_written <= 1'b0;
    else        payload_written <= payload_write && link_up;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer     <= '0;
      committed_pointer <= '0;
      visible_pointer   <= '0;
      visible_gray      <= '0;
    end else if (buffer_clear) begin
      write_pointer     <= '0;
      committed_pointer <= '0;
      visible_pointer   <= '0;
      visible_gray      <= '0;
    end else begin
      if (payload_written) write_pointer <= write_pointer + 1'b1;
      if (!link_up && frame_state != IDLE) write_pointer <= committed_pointer;
      else if (frame_state == DECIDE) begin
        if (commit) begin
          write_pointer     <= write_pointer + header.flags[FLAG_LAST];
          committed_pointer <= write_pointer + header.flags[FLAG_LAST];
        end else
          write_pointer <= committed_pointer;
      end
      if (visible_pointer != committed_pointer) begin
        visible_pointer <= visible_pointer + 1'b1;
        visible_gray    <= (visible_pointer + 1'b1) ^ ((visible_pointer + 1'b1) >> 1);
      end
    end

`ifndef SYNTHESIS
  // Between batches no uncommitted entry may be left behind the committed pointer.
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && !buffer_clear && frame_state == IDLE && write_pointer != committed_pointer)
      $error("%m: write pointer %0d left past the committed pointer %0d", write_pointer, committed_pointer);

  // Query control disarms before every arm. An arm taken while armed could meet a
  // commit in DECIDE and put the old query's batch into the new one.
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && arm_take && armed)
      $error("%m: arm taken while armed");
`endif

  // EPOCH
  // A reset of the rx domain alone must not clear the epoch, or the next arm can reuse
  // the epoch of an aborted query and commit one of its batches still on the wire.
  // During an rx reset arm_take is low, because the arm request comes through a
  // synchronizer held in the same reset.
  always_ff @(posedge clk or negedge rst_board_n)
    if (!rst_board_n)
      epoch <= '0;
    else if (arm_take)
      epoch <= epoch + 1'b1;

  // PROTOCOL STATE
  logic link_up_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      query_id         <= '0;
      armed            <= 1'b0;
      expected         <= '0;
      acknowledged     <= '1;
      restart_pending  <= 1'b0;
      done             <= 1'b0;
      committed_any    <= 1'b0;
      nak_pending      <= 1'b0;
      link_up_last     <= 1'b0;
      commit_toggle    <= 1'b0;
      crc_error_toggle <= 1'b0;
      nak_toggle       <= 1'b0;
      duplicate_toggle <= 1'b0;
      protocol_toggle  <= 1'b0;
      link_lost_toggle <= 1'b0;
    end else begin
      link_up_last <= link_up;
      if (link_up_last && !link_up && armed) link_lost_toggle <= !link_lost_toggle;

      if (arm_take) begin
        query_id        <= arm_query_id;
        armed           <= 1'b1;
        expected        <= '0;
        acknowledged    <= '1;
        restart_pending <= 1'b1;
        done            <= 1'b0;
        committed_any   <= 1'b0;
        nak_pending     <= 1'b0;
      end else if (disarm && frame_state != DECIDE) begin
        armed       <= 1'b0;
        nak_pending <= 1'b0;
      end else if (frame_state == DECIDE) begin
        if (good && current) restart_pending <= 1'b0;
        if (commit) begin
          expected      <= expected + 1'b1;
          acknowledged  <= expected;
          committed_any <= 1'b1;
          if (header.flags[FLAG_LAST]) done <= 1'b1;
          commit_toggle <= !commit_toggle;
        end
        if (armed && !good) crc_error_toggle <= !crc_error_toggle;
        if (good && current && violation) protocol_toggle <= !protocol_toggle;
        if (good && current && !violation && behind) duplicate_toggle <= !duplicate_toggle;
        if (answer_nak) nak_pending <= 1'b1;
      end

      if (message_taken && message_type[3:0] == MSG_NAK) begin
        nak_pending <= 1'b0;
        nak_toggle  <= !nak_toggle;
      end
    end

  // RETURN MESSAGE
  logic xoff;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) xoff <= 1'b1;
    else        xoff <= hold_xoff || training || !armed || !buffer_running || free < 11'(XOFF_FREE);

  // RESTART is withheld while the delays are trained, so the far end keeps sending
  // idle columns. The query's first batch is then asked for after the training.
  always_comb begin
    message_sequence = expected;
    if (armed && restart_pending && !training) begin
      message_type     = {xoff, epoch[2:0], MSG_RESTART};
      message_sequence = {8'h00, epoch};
    end else if (armed && nak_pending) begin
      message_type = {xoff, epoch[2:0], MSG_NAK};
    end else if (armed && committed_any) begin
      message_type     = {xoff, epoch[2:0], MSG_ACK};
      message_sequence = acknowledged;
    end else
      message_type = {xoff, epoch[2:0], MSG_STATUS};
  end

endmodule
