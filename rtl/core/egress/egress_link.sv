// Egress link: record coding and batching into the replay buffer, transmit side and return pair.
module egress_link
  import groupby_pkg::*;
#(
  parameter int TIMEOUT = 1 << 14       // transmit cycles without progress before a replay
) (
  // ENGINE SIDE
  input  logic            clk_engine,
  input  logic            rst_engine_n,
  input  logic            flush,
  input  logic            query_start,        // pulse, batches published from here on are the query's
  input  logic            record_valid,
  output logic            record_ready,
  input  record_t         record,
  input  logic            records_end,        // pulse, close the partial batch
  input  logic            eoq_valid,
  output logic            eoq_ready,
  input  eoq_status_t     eoq_status,         // held while eoq_valid
  input  logic [7:0]      query_id,           // held while a query is active
  output logic            all_acknowledged,
  output logic            link_up,
  output logic            link_lost,
  output logic            protocol_error,
  output logic            xoff,
  output logic            sent_waiting,       // a batch sent at least once is not acknowledged
  output logic            query_sent_waiting, // the same for a batch of the query
  output logic            acknowledge_advanced,
  output logic [31:0]     records_sent,
  output logic [31:0]     batches_sent,
  output logic [31:0]     replays,

  // TRANSMIT SIDE
  input  logic            clk_tx_word,
  input  logic            rst_tx_n,
  input  logic            rst_tx_board_n,     // board reset alone, for the epoch counter
  output logic [3:0][3:0] tx_lane_word,
  input  logic [3:0]      tx_return_samples
);

  // The replay buffer is 1,024 words of 64 bits (four EBRs) in eight slots of 128
  // words, one batch of up to 1,024 payload bytes each. Batch j uses slot j mod 8, and
  // batch indices count modulo 16.
  localparam int SLOTS = 8;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  // CROSSING
  logic        engine_running, engine_clear, tx_running, tx_clear, tx_framing;
  logic        engine_up, engine_up_tx;
  logic        unused_engine_flushing, unused_tx_flushing;
  logic [3:0]  created, created_gray, created_gray_seen, created_tx, freed_gray, freed_gray_seen, freed;
  logic [19:0] descriptor [SLOTS];      // {query identifier, payload bytes, end of query}
  logic [7:0]  batch_records [SLOTS];   // engine side only
  logic [3:0]  event_toggles, event_toggles_seen, event_toggles_last, events;
  logic        tx_xoff, tx_return_up, tx_sent_waiting, tx_acknowledge_toggle;
  logic        sent_waiting_seen, acknowledge_toggle_seen, acknowledge_toggle_last;

  // The transmit side holds a flush open while it finishes the batch on the lanes, so
  // the engine side writes no slot before the framer is done with it. An engine reset
  // is told apart by its own level, and the framer then stops at once.
  cdc_flush buffer_flush (
    .write_clk(clk_engine), .write_rst_n(rst_engine_n), .write_flush(flush), .write_peer_lost(1'b0),
    .write_running(engine_running), .write_clear(engine_clear), .write_flushing(unused_engine_flushing),
    .read_clk(clk_tx_word), .read_rst_n(rst_tx_n), .read_flush(tx_clear && tx_framing), .read_peer_lost(1'b0),
    .read_running(tx_running), .read_clear(tx_clear), .read_flushing(unused_tx_flushing)
  );

  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n) engine_up <= 1'b0;
    else               engine_up <= 1'b1;

  cdc_sync #(.WIDTH(1)) engine_up_to_tx (
    .clk(clk_tx_word), .rst_n(rst_tx_n), .data_in(engine_up), .data_out(engine_up_tx)
  );

  cdc_sync #(.WIDTH(4)) created_to_tx (
    .clk(clk_tx_word), .rst_n(rst_tx_n), .data_in(created_gray), .data_out(created_gray_seen)
  );

  // The published count is decoded into a register, which keeps the decode off the
  // start decision of the framer. It reads zero while the transmit side is cleared,
  // so the stage adds no stale count after a flush.
  always_ff @(posedge clk_tx_word or negedge rst_tx_n)
    if (!rst_tx_n)     created_tx <= '0;
    else if (tx_clear) created_tx <= '0;
    else               created_tx <= gray_to_binary(created_gray_seen);

  // The wait level and the acknowledge toggle take two stages, so a link wait sees an
  // acknowledge sooner than the freed count shows it. The transmit side clears the
  // level in its reset and in every flush, and the engine side masks it while its own
  // side of the crossing is not running. A toggle changed by a transmit-side reset is
  // taken as an acknowledge, which only restarts a wait.
  cdc_sync #(.WIDTH(4)) status_to_engine (
    .clk(clk_engine), .rst_n(rst_engine_n),
    .data_in({tx_xoff, tx_return_up, tx_sent_waiting, tx_acknowledge_toggle}),
    .data_out({xoff, link_up, sent_waiting_seen, acknowledge_toggle_seen})
  );

  // The freed count takes two more stages than the flush request, so a count cleared by
  // a transmit-side reset arrives while the engine side is already clear. With equal
  // stages the engine counted one stale slot as acknowledged in the cycle between.
  cdc_sync #(.WIDTH(4), .STAGES(4)) freed_to_engine (
    .clk(clk_engine), .rst_n(rst_engine_n), .data_in(freed_gray), .data_out(freed_gray_seen)
  );

  // Events take two more stages than the flush request, so toggles cleared by a
  // transmit-side reset arrive after the crossing has left RUN and are not counted.
  cdc_sync #(.WIDTH(4), .STAGES(4)) events_to_engine (
    .clk(clk_engine), .rst_n(rst_engine_n), .data_in(event_toggles), .data_out(event_toggles_seen)
  );

  assign freed = gray_to_binary(freed_gray_seen);

  // RECORD CODER
  logic         slot_free, packer_write, packer_close, packer_idle;
  logic         coded_valid, coded_ready, coder_busy;
  logic [31:0]  coded_key, coded_key_delta;
  logic [1:0]   coded_key_length, coded_delta_length;
  logic [5:0]   coded_header;
  logic [31:0]  coded_count;
  logic [2:0]   coded_count_length;
  logic [127:0] coded_values;
  logic [4:0]   coded_length_full, coded_length_delta;
  logic         coder_ready, take_record, end_pending;

  assign record_ready = coder_ready && !end_pending && !eoq_valid;
  assign take_record  = record_valid && record_ready;

  egress_record_coder coder (
    .clk(clk_engine), .rst_n(rst_engine_n), .clear(engine_clear), .enable(engine_running),
    .in_valid(record_valid && !end_pending && !eoq_valid), .in_ready(coder_ready), .in_record(record),
    .out_valid(coded_valid), .out_ready(coded_ready), .out_key(coded_key),
    .out_key_delta(coded_key_delta), .out_key_length(coded_key_length),
    .out_delta_length(coded_delta_length), .out_header(coded_header), .out_count(coded_count),
    .out_count_length(coded_count_length), .out_values(coded_values),
    .out_length_full(coded_length_full), .out_length_delta(coded_length_delta), .busy(coder_busy)
  );

  // A records_end pulse holds back further records until the partial batch is closed.
  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n)     end_pending <= 1'b0;
    else if (engine_clear) end_pending <= 1'b0;
    else if (records_end)  end_pending <= 1'b1;
    else if (packer_idle)  end_pending <= 1'b0;

  // BATCH PACKING
  logic [6:0]  packer_word;
  logic [63:0] packer_data;
  logic [10:0] close_bytes;
  logic [7:0]  close_records;
  logic [3:0]  in_use;

  assign in_use    = created - freed;
  assign slot_free = in_use < 4'(SLOTS);

  egress_record_packer packer (
    .clk(clk_engine), .rst_n(rst_engine_n), .clear(engine_clear), .enable(engine_running),
    .coded_valid, .coded_ready, .coded_key, .coded_key_delta, .coded_key_length,
    .coded_delta_length, .coded_header, .coded_count, .coded_count_length, .coded_values,
    .coded_length_full, .coded_length_delta, .coder_busy,
    .records_end, .slot_free,
    .write_enable(packer_write), .write_word(packer_word), .write_data(packer_data),
    .close(packer_close), .close_bytes, .close_records, .idle(packer_idle)
  );

  // END-OF-QUERY FRAME
  // The status block is taken with eoq_ready into a register and written a word a
  // cycle. The frame is published with its last word.
  logic        eoq_active, eoq_write, eoq_publish;
  logic [2:0]  eoq_word;
  logic [63:0] eoq_data;
  eoq_status_t eoq_held;

  assign eoq_ready   = eoq_valid && engine_running && !eoq_active && !end_pending && !records_end
                       && !coder_busy && packer_idle && slot_free;
  assign eoq_write   = eoq_active && engine_running;
  assign eoq_publish = eoq_write && eoq_word == 3'd5;

  // The frame carries the egress count of records in place of the one in the block,
  // and reserved bytes are sent as zero whatever the block holds.
  always_ff @(posedge clk_engine)
    if (eoq_ready) begin
      eoq_held                 <= eoq_status;
      eoq_held.records_sent    <= records_sent;
      eoq_held.reserved_runs   <= '0;
      eoq_held.reserved_status <= '0;
    end

  always_comb
    unique case (eoq_word)
      3'd0:    eoq_data = eoq_held[63:0];
      3'd1:    eoq_data = eoq_held[127:64];
      3'd2:    eoq_data = eoq_held[191:128];
      3'd3:    eoq_data = eoq_held[255:192];
      3'd4:    eoq_data = eoq_held[319:256];
      default: eoq_data = eoq_held[383:320];
    endcase

  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n) begin
      eoq_active <= 1'b0;
      eoq_word   <= '0;
    end else if (engine_clear) begin
      eoq_active <= 1'b0;
      eoq_word   <= '0;
    end else if (eoq_ready) begin
      eoq_active <= 1'b1;
      eoq_word   <= '0;
    end else if (eoq_write) begin
      eoq_word <= eoq_word + 1'b1;
      if (eoq_publish) eoq_active <= 1'b0;
    end

  // PUBLICATION
  logic        publish;
  logic [19:0] publish_entry;
  logic        write_enable;
  logic [9:0]  write_address;
  logic [63:0] write_data;

  assign publish       = packer_close || eoq_publish;
  assign publish_entry = eoq_publish ? {query_id, 11'd48, 1'b1} : {query_id, close_bytes, 1'b0};

  assign write_enable  = packer_write || eoq_write;
  assign write_address = {created[2:0], eoq_active ? {4'd0, eoq_word} : packer_word};
  assign write_data    = eoq_active ? eoq_data : packer_data;

  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n) begin
      created      <= '0;
      created_gray <= '0;
    end else if (engine_clear) begin
      created      <= '0;
      created_gray <= '0;
    end else if (publish) begin
      created      <= created + 1'b1;
      created_gray <= (created + 1'b1) ^ ((created + 1'b1) >> 1);
    end

  // A flush leaves the slot table as it was, so the descriptors need no reset.
  always_ff @(posedge clk_engine)
    if (publish && !engine_clear) begin
      descriptor[created[2:0]]    <= publish_entry;
      batch_records[created[2:0]] <= eoq_publish ? 8'd0 : close_records;
    end

  assign all_acknowledged = engine_running && created == freed && !coder_busy && packer_idle
                            && !end_pending && !eoq_active;

  // REPLAY BUFFER
  logic        read_enable;
  logic [9:0]  read_address;
  logic [63:0] read_data;

  tech_ram_2clk #(.WIDTH(64), .DEPTH(1024)) replay_buffer (
    .write_clk(clk_engine), .write_enable, .write_address, .write_data,
    .read_clk(clk_tx_word), .read_enable, .read_address, .read_data
  );

  // COUNTERS
  // Records are counted a cycle after they are taken, which keeps the counters off the
  // ready path. No frame is taken before the coder is empty again.
  // records_sent counts records taken, less those that a flush discards before they
  // were acknowledged, so the frame built after an abort reports the records of the
  // acknowledged batches. The counters return to zero once the end-of-query frame has
  // been acknowledged.
  logic [3:0]  counted;                 // follows freed one batch a cycle
  logic [8:0]  counted_entry;           // {records, end of query}
  logic [31:0] records_pending;         // taken and not yet acknowledged
  logic        counting, record_taken;

  assign counted_entry = {batch_records[counted[2:0]], descriptor[counted[2:0]][0]};
  assign counting      = !engine_clear && counted != freed;

  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n) begin
      event_toggles_last <= '0;
      records_sent       <= '0;
      records_pending    <= '0;
      record_taken       <= 1'b0;
      batches_sent       <= '0;
      replays            <= '0;
      link_lost          <= 1'b0;
      protocol_error     <= 1'b0;
      counted            <= '0;
    end else begin
      record_taken       <= take_record;
      event_toggles_last <= event_toggles_seen;
      link_lost          <= events[3];
      protocol_error     <= events[2];
      if (engine_clear)  counted <= '0;
      else if (counting) counted <= counted + 1'b1;

      if (counting && counted_entry[0]) begin
        records_sent    <= 32'(record_taken);
        records_pending <= 32'(record_taken);
        batches_sent    <= '0;
        replays         <= '0;
      end else begin
        if (engine_clear) begin
          records_sent    <= records_sent - records_pending;
          records_pending <= '0;
        end else begin
          records_sent    <= records_sent + 32'(record_taken);
          records_pending <= records_pending + 32'(record_taken) - (counting ? 32'(counted_entry[8:1]) : 32'd0);
        end
        batches_sent <= batches_sent + 32'(events[0]);
        replays      <= replays + 32'(events[1]);
      end
    end

  assign events = (event_toggles_seen ^ event_toggles_last) & {4{!engine_clear}};

  // LINK WAIT LEVELS
  // An abort that ended without its frame acknowledged leaves the frame held, and the
  // sender replays it into the next query. Batches are sent in order and acknowledged
  // cumulatively, so the engine counts first sends and takes the level as the query's
  // once a batch published after query_start has been sent.
  logic [3:0] sent_count;               // follows sent_limit of the transmit side
  logic [3:0] query_first;              // first batch of the query
  logic       query_batch_sent;

  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n) begin
      acknowledge_toggle_last <= 1'b0;
      sent_count              <= '0;
      query_first             <= '0;
      query_batch_sent        <= 1'b0;
    end else begin
      acknowledge_toggle_last <= acknowledge_toggle_seen;
      if (engine_clear)   sent_count <= '0;
      else if (events[0]) sent_count <= sent_count + 1'b1;
      if (query_start) begin
        query_first      <= created;
        query_batch_sent <= 1'b0;
      end else if (engine_clear)
        query_batch_sent <= 1'b0;
      else if (events[0] && sent_count == query_first)
        query_batch_sent <= 1'b1;
    end

  assign sent_waiting         = sent_waiting_seen && engine_running;
  assign query_sent_waiting   = sent_waiting && query_batch_sent;
  assign acknowledge_advanced = acknowledge_toggle_seen != acknowledge_toggle_last;

  // TRANSMIT SIDE
  logic        message_valid;
  logic [7:0]  message_type;
  logic [15:0] message_sequence;
  logic        link_needed, return_up_last;

  egress_return return_pair (
    .clk(clk_tx_word), .rst_n(rst_tx_n), .samples(tx_return_samples),
    .message_valid, .message_type, .message_sequence, .return_up(tx_return_up)
  );

  egress_transmit #(.TIMEOUT(TIMEOUT)) transmit (
    .clk(clk_tx_word), .rst_n(rst_tx_n), .rst_board_n(rst_tx_board_n), .running(tx_running), .clear(tx_clear),
    .engine_up(engine_up_tx),
    .created(created_tx), .descriptor, .freed_gray,
    .read_enable, .read_address, .read_data,
    .message_valid, .message_type, .message_sequence,
    .tx_lane_word, .xoff(tx_xoff),
    .first_send_toggle(event_toggles[0]), .replay_toggle(event_toggles[1]),
    .protocol_toggle(event_toggles[2]), .acknowledge_toggle(tx_acknowledge_toggle),
    .sent_waiting(tx_sent_waiting), .link_needed, .framing(tx_framing)
  );

  always_ff @(posedge clk_tx_word or negedge rst_tx_n)
    if (!rst_tx_n) begin
      return_up_last   <= 1'b0;
      event_toggles[3] <= 1'b0;
    end else begin
      return_up_last <= tx_return_up;
      if (return_up_last && !tx_return_up && link_needed) event_toggles[3] <= !event_toggles[3];
    end

endmodule
