// Query sequencing, abort handling and the engine registers.
module query_control
  import groupby_pkg::*;
  import groupby_registers_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_board_n,                  // board reset alone, for the cause record

  // REGISTER ACCESS
  input  logic        access,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_data,
  output logic [31:0] access_read_data,
  output logic        access_error,

  // SEQUENCE
  output logic        query_start,                  // pulse
  output logic [7:0]  query_id,
  output logic [10:0] threshold [PARTITIONS],
  output having_t     having,
  output logic        ingress_arm,                  // pulse
  output logic        ingress_disarm,
  output logic        hold_xoff,
  output logic        flush,
  output logic        sweep,                        // pulse
  input  logic        sweep_busy,
  input  logic        marker_passed,
  input  logic        spill_done,
  input  logic        table_held,
  input  logic        sram_write_idle,
  input  logic        sram_flush_busy,
  output logic        merge_start,                  // pulse
  input  logic        merge_done,
  output logic        records_end,                  // pulse
  output logic        eoq_valid,
  input  logic        eoq_ready,
  output eoq_status_t eoq_status,
  input  logic        egress_all_acknowledged,
  input  logic        egress_link_up,
  input  logic        egress_sent_waiting,          // a sent batch is not acknowledged
  input  logic        egress_query_sent_waiting,    // the same for a batch of the query
  input  logic        egress_acknowledge_advanced,
  output logic        egress_flush,
  input  logic        rx_link_up,                   // synchronized

  // ABORT CAUSES
  input  logic        rx_link_lost,
  input  logic        rx_clock_lost,
  input  logic        rx_protocol_error,
  input  logic        spill_full,
  input  logic        sram_uncorrectable,
  input  logic        table_uncorrectable,
  input  logic        row_limit,
  input  logic        tx_protocol_error,
  input  logic        tx_link_lost,
  input  logic [2:0]  domain_reset,                 // rx, tx, SRAM domain in reset

  // STATUS
  output logic        engine_ready,
  output logic        query_active,
  output logic [3:0]  query_state,                  // state field of STATUS, for trace capture
  output logic [19:0] cause_record,                 // bits as STICKY_STATUS, not yet read
  input  logic [19:0] cause_acknowledge,            // usb domain

  // COUNTERS AND STATISTICS
  input  logic [31:0] rows_committed,
  input  logic [31:0] rows_spilled,
  input  logic [15:0] runs,
  input  logic [31:0] records_sent,
  input  logic [31:0] groups_filtered,
  input  logic [31:0] partition_statistics [PARTITIONS][8],
  input  logic [31:0] link_counters [8]
);

  typedef enum logic [3:0] {
    STATE_SWEEP  = 4'd0,
    STATE_IDLE   = 4'd1,
    STATE_INGEST = 4'd2,
    STATE_DRAIN  = 4'd3,
    STATE_MERGE  = 4'd4,
    STATE_FINISH = 4'd5,
    STATE_ABORT  = 4'd6
  } state_t;

  typedef enum logic [2:0] {
    FINISH_RECORDS,
    FINISH_FRAME,
    FINISH_ACKNOWLEDGE,
    FINISH_FLUSH,
    FINISH_DRAIN,
    FINISH_SWEEP
  } finish_step_t;

  state_t       state;
  finish_step_t step;
  logic [7:0]   status;
  logic [7:0]   last_status;
  logic [3:0]   flush_count;
  logic [15:0]  link_down_count;
  logic         link_given_up;
  logic         sweep_started;
  logic         arm_request;
  logic         abort_request;
  logic         query_end_toggle;
  logic [7:0]   query_end_status;

  // ABORT CAUSE
  // Causes count only while a query runs. When several arrive in one cycle, the order
  // below decides which one the status reports.
  logic [7:0] cause;
  logic       rx_wait_expired;
  logic       tx_wait_expired;

  always_comb begin
    cause = STATUS_OK;
    if      (abort_request)       cause = STATUS_HOST_ABORT;
    else if (rx_clock_lost)       cause = STATUS_RX_CLOCK_LOST;
    else if (|domain_reset)       cause = STATUS_DOMAIN_RESET;
    else if (rx_link_lost)        cause = STATUS_RX_LINK_LOST;
    else if (spill_full)          cause = STATUS_SPILL_FULL;
    else if (sram_uncorrectable)  cause = STATUS_SRAM_UNCORRECTABLE;
    else if (table_uncorrectable) cause = STATUS_TABLE_UNCORRECTABLE;
    else if (row_limit)           cause = STATUS_ROW_LIMIT;
    else if (rx_protocol_error)   cause = STATUS_RX_PROTOCOL;
    else if (tx_protocol_error)   cause = STATUS_TX_PROTOCOL;
    else if (tx_link_lost)        cause = STATUS_TX_LINK_LOST;
    else if (rx_wait_expired)     cause = STATUS_RX_LINK_WAIT;
    else if (tx_wait_expired)     cause = STATUS_TX_LINK_WAIT;
  end

  logic running;
  assign running = state inside {STATE_INGEST, STATE_DRAIN, STATE_MERGE, STATE_FINISH};

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state            <= STATE_SWEEP;
      step             <= FINISH_RECORDS;
      status           <= STATUS_OK;
      last_status      <= STATUS_OK;
      sweep            <= 1'b0;
      sweep_started    <= 1'b0;
      query_start      <= 1'b0;
      ingress_arm      <= 1'b0;
      merge_start      <= 1'b0;
      records_end      <= 1'b0;
      eoq_valid        <= 1'b0;
      flush            <= 1'b1;                 // units start flushed, so no state is left from before the reset
      egress_flush     <= 1'b0;
      flush_count      <= '0;
      query_end_toggle <= 1'b0;
      query_end_status <= STATUS_OK;
    end else begin
      sweep       <= 1'b0;
      query_start <= 1'b0;
      ingress_arm <= 1'b0;
      merge_start <= 1'b0;
      records_end <= 1'b0;

      if (running && cause != STATUS_OK) begin
        state        <= STATE_ABORT;
        status       <= cause;
        eoq_valid    <= 1'b0;
        flush        <= 1'b1;
        egress_flush <= 1'b1;
        flush_count  <= '0;
        step         <= FINISH_FLUSH;
      end else
        case (state)
          // Every pipeline is flushed before the sweep, after a reset and after every query.
          STATE_SWEEP: begin
            if (flush_count != 4'hF) begin
              flush       <= 1'b1;
              flush_count <= flush_count + 1'b1;
            end else if (flush) begin
              flush        <= 1'b0;
              egress_flush <= 1'b0;
            end else if (!sweep_started) begin
              sweep         <= 1'b1;
              sweep_started <= 1'b1;
            end else if (!sweep && !sweep_busy && !sram_flush_busy) begin
              sweep_started <= 1'b0;
              state         <= STATE_IDLE;
            end
          end

          STATE_IDLE:
            if (arm_request && !(|domain_reset)) begin
              query_start <= 1'b1;
              ingress_arm <= 1'b1;
              status      <= STATUS_OK;
              state       <= STATE_INGEST;
            end

          STATE_INGEST:
            if (marker_passed) state <= STATE_DRAIN;

          STATE_DRAIN:
            if (spill_done && table_held && sram_write_idle) begin
              merge_start <= 1'b1;
              state       <= STATE_MERGE;
            end

          STATE_MERGE:
            if (merge_done) begin
              records_end <= 1'b1;
              eoq_valid   <= 1'b1;
              state       <= STATE_FINISH;
              step        <= FINISH_FRAME;
            end

          STATE_FINISH:
            case (step)
              FINISH_FRAME:
                if (eoq_ready) begin
                  eoq_valid <= 1'b0;
                  step      <= FINISH_ACKNOWLEDGE;
                end
              // A frame given up on is discarded, so the sender never replays it once the
              // query has ended. The discard flushes the egress until the sweep's flush ends.
              FINISH_ACKNOWLEDGE:
                if (egress_all_acknowledged || link_given_up) begin
                  egress_flush <= !egress_all_acknowledged;
                  step         <= FINISH_SWEEP;
                end
              FINISH_SWEEP: begin
                query_end_toggle <= !query_end_toggle;
                query_end_status <= status;
                last_status      <= status;
                flush_count      <= '0;
                state            <= STATE_SWEEP;
              end
              default: step <= FINISH_FRAME;
            endcase

          // ABORT SEQUENCE
          // Pipelines are flushed for a few cycles and the SRAM crossing until its issued
          // reads have drained, then the egress link sends the frame with the cause in a
          // new epoch, if it is up.
          STATE_ABORT:
            case (step)
              // The flush request is released before waiting, because a crossing leaves
              // its flush only once neither side still requests it.
              FINISH_FLUSH: begin
                if (flush_count != 4'hF)
                  flush_count <= flush_count + 1'b1;
                else begin
                  flush        <= 1'b0;
                  egress_flush <= 1'b0;
                  step         <= FINISH_DRAIN;
                end
              end
              FINISH_DRAIN:
                if (!sram_flush_busy) begin
                  eoq_valid <= 1'b1;
                  step      <= FINISH_FRAME;
                end
              FINISH_FRAME:
                if (eoq_ready) begin
                  eoq_valid <= 1'b0;
                  step      <= FINISH_ACKNOWLEDGE;
                end else if (link_given_up) begin
                  eoq_valid <= 1'b0;
                  step      <= FINISH_SWEEP;
                end
              FINISH_ACKNOWLEDGE:
                if (egress_all_acknowledged || link_given_up) begin
                  egress_flush <= !egress_all_acknowledged;
                  step         <= FINISH_SWEEP;
                end
              default: begin
                query_end_toggle <= !query_end_toggle;
                query_end_status <= status;
                last_status      <= status;
                flush_count      <= '0;
                state            <= STATE_SWEEP;
              end
            endcase

          default: state <= STATE_SWEEP;
        endcase
    end

  // FRAME LIMIT
  // The frame that ends a query waits for the egress link, but not longer than 65,536
  // cycles in a row of the link being down. The frame of an abort also gives up after
  // as many cycles of waiting for its acknowledgement once sent, because the link
  // waits no longer count then. After the flush of an abort the frame is the only
  // batch the sender holds.
  logic frame_unacknowledged;

  assign frame_unacknowledged = state == STATE_ABORT && step == FINISH_ACKNOWLEDGE && egress_sent_waiting;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      link_down_count <= '0;
    else if ((egress_link_up && !frame_unacknowledged) || !(state inside {STATE_FINISH, STATE_ABORT}))
      link_down_count <= '0;
    else if (!link_given_up)
      link_down_count <= link_down_count + 1'b1;

  assign link_given_up = &link_down_count;

  // LINK WAITS
  // Both counts run only while a query runs without a cause, and stop at LINK_WAIT,
  // where the cause is raised. The rx wait counts ingest cycles with the link down
  // until the link is first seen up. The tx wait counts cycles in which a sent batch
  // of the query waits and no acknowledge frees a batch.
  logic [23:0] link_wait;
  logic        link_wait_on;              // LINK_WAIT is not 0
  logic [23:0] rx_wait_count;
  logic [23:0] tx_wait_count;
  logic        rx_link_seen;

  assign rx_wait_expired = state == STATE_INGEST && link_wait_on && rx_wait_count == link_wait;
  assign tx_wait_expired = running && link_wait_on && tx_wait_count == link_wait;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_wait_count <= '0;
      rx_link_seen  <= 1'b0;
      tx_wait_count <= '0;
    end else if (!running) begin
      rx_wait_count <= '0;
      rx_link_seen  <= 1'b0;
      tx_wait_count <= '0;
    end else begin
      if (rx_link_up)
        rx_link_seen <= 1'b1;
      else if (state == STATE_INGEST && !rx_link_seen && link_wait_on && !rx_wait_expired)
        rx_wait_count <= rx_wait_count + 1'b1;

      if (egress_acknowledge_advanced || !egress_query_sent_waiting)
        tx_wait_count <= '0;
      else if (link_wait_on && !tx_wait_expired)
        tx_wait_count <= tx_wait_count + 1'b1;
    end

  assign engine_ready   = state == STATE_IDLE && !(|domain_reset);
  assign query_active   = running || state == STATE_ABORT;
  assign query_state    = state;
  assign ingress_disarm = !running;
  assign hold_xoff      = state == STATE_SWEEP || state == STATE_ABORT || state == STATE_IDLE;

  // CAUSE RECORD
  // Each bit is a four-phase handshake with the USB side. A cause raises its bit, the
  // USB side acknowledges once the host has read or cleared the bit in STICKY_STATUS,
  // the bit falls, and the acknowledge falls. A cause that comes while its bit is up
  // and unread joins it, and one that comes during the acknowledge is raised after it.
  // The record takes the board reset alone, so a cause outlives an engine reset and
  // is posted again after a usb reset. The engine-reset flops feed it only through
  // registered pulses, which an engine reset can only lower.
  logic [19:0] cause_event;
  logic [19:0] cause_pending;
  logic [19:0] acknowledge_seen;
  logic        end_toggle_last;
  logic [2:0]  domain_reset_last;
  logic [3:0]  active_history;
  logic [1:0]  engine_reset_seen;
  logic [19:0] cause_new;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cause_event       <= '0;
      end_toggle_last   <= 1'b0;
      domain_reset_last <= '0;
    end else begin
      end_toggle_last   <= query_end_toggle;
      domain_reset_last <= domain_reset;
      cause_event       <= '0;
      if (query_end_toggle != end_toggle_last && query_end_status != STATUS_OK && query_end_status < 8'd16)
        cause_event[query_end_status[4:0]] <= 1'b1;
      if (query_active) cause_event[19:17] <= domain_reset & ~domain_reset_last;
    end

  cdc_sync #(.WIDTH(20)) u_acknowledge_sync (
    .clk(clk), .rst_n(rst_board_n), .data_in(cause_acknowledge), .data_out(acknowledge_seen));

  // The engine reset is seen through a synchronizer, a few cycles after query_active
  // fell with it, so the last four cycles of query_active decide whether a query ran.
  always_comb begin
    cause_new     = cause_event;
    cause_new[16] = engine_reset_seen[1] && |active_history;
  end

  always_ff @(posedge clk or negedge rst_board_n)
    if (!rst_board_n) begin
      cause_record      <= '0;
      cause_pending     <= '0;
      active_history    <= '0;
      engine_reset_seen <= '0;
    end else begin
      engine_reset_seen <= {engine_reset_seen[0], !rst_n};
      active_history    <= {active_history[2:0], query_active};
      for (int bit_index = 0; bit_index < 20; bit_index++)
        if (!cause_record[bit_index] && !acknowledge_seen[bit_index]
            && (cause_pending[bit_index] || cause_new[bit_index])) begin
          cause_record[bit_index]  <= 1'b1;
          cause_pending[bit_index] <= 1'b0;
        end else begin
          if (cause_record[bit_index] && acknowledge_seen[bit_index]) cause_record[bit_index] <= 1'b0;
          if (cause_new[bit_index] && acknowledge_seen[bit_index]) cause_pending[bit_index] <= 1'b1;
        end
    end

  // QUERY COUNTERS
  // The units clear their counters on the flush that ends every query, so the figures are
  // held here from the end of the merge (or the abort) until the next ARM.
  logic [31:0] final_rows_committed;
  logic [31:0] final_rows_spilled;
  logic [15:0] final_runs;
  logic [31:0] final_records_sent;
  logic [31:0] final_groups_filtered;
  logic        counting;

  assign counting = state inside {STATE_INGEST, STATE_DRAIN, STATE_MERGE} && cause == STATUS_OK;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      final_rows_committed  <= '0;
      final_rows_spilled    <= '0;
      final_runs            <= '0;
      final_records_sent    <= '0;
      final_groups_filtered <= '0;
    end else if (query_start) begin
      final_rows_committed  <= '0;
      final_rows_spilled    <= '0;
      final_runs            <= '0;
      final_records_sent    <= '0;
      final_groups_filtered <= '0;
    end else if (counting || (state == STATE_FINISH && step == FINISH_FRAME && !eoq_ready)) begin
      final_rows_committed  <= rows_committed;
      final_rows_spilled    <= rows_spilled;
      final_runs            <= runs;
      final_records_sent    <= records_sent;
      final_groups_filtered <= groups_filtered;
    end else if (state == STATE_ABORT && step == FINISH_FRAME && eoq_valid)
      final_records_sent    <= records_sent;     // acknowledged records, as the frame reports

  // END-OF-QUERY STATUS
  always_comb begin
    eoq_status                 = '0;
    eoq_status.status          = status;
    eoq_status.rows_committed  = final_rows_committed;
    eoq_status.records_sent    = final_records_sent;
    eoq_status.rows_spilled    = final_rows_spilled;
    eoq_status.runs            = final_runs;
    eoq_status.switch_row_0    = partition_statistics[0][0];
    eoq_status.switch_row_1    = partition_statistics[1][0];
    eoq_status.switch_row_2    = partition_statistics[2][0];
    eoq_status.switch_row_3    = partition_statistics[3][0];
    eoq_status.having_control  = {3'd0, having.operator, having.sum, having.enable};
    eoq_status.groups_filtered = final_groups_filtered;
    eoq_status.having_value    = having.value;
  end

  // REGISTERS
  logic configurable;
  assign configurable = state == STATE_IDLE || state == STATE_SWEEP;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      query_id      <= '0;
      threshold     <= '{default: THRESHOLD_RESET[10:0]};
      having        <= '0;
      link_wait     <= LINK_WAIT_RESET[23:0];
      link_wait_on  <= LINK_WAIT_RESET[23:0] != '0;
      arm_request   <= 1'b0;
      abort_request <= 1'b0;
    end else begin
      arm_request <= 1'b0;
      if (!running) abort_request <= 1'b0;

      // A refused CONTROL write performs neither ARM nor ABORT.
      if (access && access_write && access_address == CONTROL_ADDRESS && !access_error) begin
        arm_request <= access_data[0];
        if (access_data[1] && running) abort_request <= 1'b1;
      end

      if (access && access_write && !access_error)
        case (access_address)
          QUERY_ID_ADDRESS: query_id <= access_data[7:0];
          THRESHOLD_ADDRESS, THRESHOLD_ADDRESS + THRESHOLD_STRIDE, THRESHOLD_LAST - THRESHOLD_STRIDE, THRESHOLD_LAST:
            threshold[access_address[3:2]] <= (access_data > 32'd1024) ? 11'd1024 : access_data[10:0];
          HAVING_CONTROL_ADDRESS: begin
            having.enable   <= access_data[0];
            having.sum      <= access_data[1];
            having.operator <= access_data[4:2];
          end
          HAVING_VALUE_LOW_ADDRESS:  having.value[31:0]  <= access_data;
          HAVING_VALUE_HIGH_ADDRESS: having.value[63:32] <= access_data;
          LINK_WAIT_ADDRESS: begin
            link_wait    <= access_data[23:0];
            link_wait_on <= access_data[23:0] != '0;
          end
          default: ;
        endcase
    end

  always_comb begin
    access_read_data = '0;
    access_error     = 1'b0;
    casez (access_address)
      ENGINE_ID_ADDRESS: access_read_data = ENGINE_ID_RESET;
      CONTROL_ADDRESS: begin
        access_error = !access_write || (access_data[0] && !engine_ready);
      end
      QUERY_ID_ADDRESS: begin
        access_read_data = {24'd0, query_id};
        access_error     = access_write && !configurable;
      end
      STATUS_ADDRESS: access_read_data = {15'd0, query_active, last_status, 3'd0, engine_ready, state};
      THRESHOLD_ADDRESS, THRESHOLD_ADDRESS + THRESHOLD_STRIDE, THRESHOLD_LAST - THRESHOLD_STRIDE, THRESHOLD_LAST: begin
        access_read_data = {21'd0, threshold[access_address[3:2]]};
        access_error     = access_write && !configurable;
      end
      ROWS_COMMITTED_ADDRESS: access_read_data = counting ? rows_committed : final_rows_committed;
      ROWS_SPILLED_ADDRESS:   access_read_data = counting ? rows_spilled : final_rows_spilled;
      RUNS_ADDRESS:           access_read_data = {16'd0, counting ? runs : final_runs};
      RECORDS_SENT_ADDRESS:   access_read_data = counting ? records_sent : final_records_sent;
      CAUSE_ADDRESS:          access_read_data = {12'd0, cause_record};
      HAVING_CONTROL_ADDRESS: begin
        access_read_data = {27'd0, having.operator, having.sum, having.enable};
        access_error     = access_write && (!configurable || access_data[4:3] == 2'b11);
      end
      HAVING_VALUE_LOW_ADDRESS: begin
        access_read_data = having.value[31:0];
        access_error     = access_write && !configurable;
      end
      HAVING_VALUE_HIGH_ADDRESS: begin
        access_read_data = having.value[63:32];
        access_error     = access_write && !configurable;
      end
      GROUPS_FILTERED_ADDRESS: access_read_data = counting ? groups_filtered : final_groups_filtered;
      LINK_WAIT_ADDRESS: begin
        access_read_data = {8'd0, link_wait};
        access_error     = access_write && !configurable;
      end
      PARTITION_STATISTICS_MATCH:
        access_read_data = partition_statistics[access_address[6:5]][access_address[4:2]];
      LINK_COUNTERS_MATCH:
        access_read_data = link_counters[access_address[4:2]];
      default: access_error = 1'b1;
    endcase
    if (!access_write) begin
      if (access_address == CONTROL_ADDRESS) access_error = 1'b1;
    end else if (!(access_address inside {CONTROL_ADDRESS, QUERY_ID_ADDRESS,
                                          THRESHOLD_ADDRESS, THRESHOLD_ADDRESS + THRESHOLD_STRIDE,
                                          THRESHOLD_LAST - THRESHOLD_STRIDE, THRESHOLD_LAST,
                                          HAVING_CONTROL_ADDRESS, HAVING_VALUE_LOW_ADDRESS, HAVING_VALUE_HIGH_ADDRESS,
                                          LINK_WAIT_ADDRESS}))
      access_error = 1'b1;
  end

endmodule
