// Run generator: sorts spilled rows into SRAM runs of 4,096 and holds the sorted table run.
module run_generator
  import groupby_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     flush,

  // SPILL STREAMS
  input  logic [PARTITIONS-1:0]    spill_valid,
  output logic [PARTITIONS-1:0]    spill_ready,
  input  row_t                     spill_row [PARTITIONS],
  input  logic [PARTITIONS-1:0]    spill_marker,      // with spill_valid, the transfer is the marker

  // SRAM WRITE PORT
  output logic                     write_valid,
  input  logic                     write_ready,
  output logic [SRAM_ROW_BITS-1:0] write_address,     // run * 4096 + position
  output row_t                     write_row,

  // SPILL STATUS
  output logic                     spill_full,        // pulse, a row beyond the limit was refused
  output logic                     spill_done,        // level, every run is written
  output logic [8:0]               run_count,
  output logic [12:0]              last_run_rows,
  output logic [31:0]              rows_spilled,

  // DRAIN STREAMS
  input  logic [PARTITIONS-1:0]    drain_valid,
  output logic [PARTITIONS-1:0]    drain_ready,
  input  table_element_t           drain_element [PARTITIONS],
  input  logic [PARTITIONS-1:0]    drain_done,

  // TABLE RUN
  output logic                     table_valid,
  input  logic                     table_ready,
  output table_element_t           table_element,
  output logic                     table_last,
  output logic [12:0]              table_count,
  output logic                     table_held         // level, the table run is sorted
);

  // SORTER SIZES
  // Stage k merges pairs of sorted sequences of L = 2^(k-1) elements, so twelve
  // stages give runs of 4,096. Sequence A is complete before the first element of B
  // arrives. The merge starts the cycle after that element can be compared and from
  // then on emits an element in every cycle, so a stage holds at most L + 1. When
  // every element of B sorts first, all L + 1 of them belong to sequence A, its own
  // elements still waiting and the next pair's A arriving behind them, so each
  // sequence needs room for L + 1 elements.
  //
  //   stages 1 to 4    L = 1 to 8        a LUT RAM file of 16 per sequence
  //   stage 5          L = 16            a LUT RAM file of 16 and a head register
  //   stages 6 to 12   L = 32 to 2,048   a LUT RAM file of 16 in front of a region of
  //                                      L in one block RAM of 2L
  //
  // The stages sort 47-bit elements: the key, an index into the value store and the
  // flag that ends a sequence. The value store holds each element's 32-bit value from
  // injection until the element leaves the last stage. Runs leave in order, so while
  // an element of run r is still in the sorter every later element is too. The
  // stages, their output registers and the injection register hold at most
  // 4,096 + 24 elements, so run r has left before 24 elements of run r + 2 have
  // entered. Indices count injections modulo 8,704, two runs and 512, so an index is
  // never reused while its value is still needed. The table run enters last and has
  // 4,096 elements, so its indices are distinct too.
  //
  // The stage RAMs are 64 to 4,096 rows of 47 bits in 2, 2, 2, 2, 3, 6 and 12 block
  // RAMs, and the value store is 8,192 + 512 rows of 32 bits in 16 + 1, 46 in all.
  //
  // Every run is padded to 4,096 elements with pad elements, so every stage sees
  // whole pairs and the SRAM address of a row is the count of elements that have
  // left the last stage. A pad has the largest key and every merge is stable, so the
  // pads of a run leave behind all of its rows and are told apart by position.
  localparam int STAGES          = 12;
  localparam int FILE_STAGES     = 4;
  localparam int REGISTER_STAGES = 5;
  localparam int VALUES          = 2 * RUN_ROWS + 512;
  localparam int INDEX_BITS      = $clog2(VALUES);
  localparam int WIDTH           = INDEX_BITS + 32;   // {index, key}, the stages add the flag
  localparam int RUN_BITS        = $clog2(RUN_ROWS);

  typedef enum logic [2:0] {
    SPILL,          // rows from the partitions
    SPILL_CLOSE,    // pads behind the last partial run
    SPILL_WRITE,    // waiting for the last row to be written
    DRAIN,          // table elements from the partitions
    TABLE_CLOSE,    // pads behind the table run
    TABLE_HOLD      // table run sorted once the front stages are empty
  } phase_t;

  phase_t                    phase;
  logic [PARTITIONS-1:0]     marker_seen;
  logic [1:0]                spill_pointer;
  logic [1:0]                drain_pointer;
  logic [20:0]               rows_accepted;
  logic [20:0]               rows_written;
  logic [RUN_BITS-1:0]       run_position;      // elements injected into the current run
  logic                      stopped;
  logic [12:0]               in_flight;         // elements in the injection register and stages 1 to 11
  logic                      table_mode;
  logic                      advance_front;
  logic                      advance_back;

  logic                      stage_valid [STAGES + 1];
  logic                      stage_last [STAGES + 1];
  logic [WIDTH-1:0]          stage_element [STAGES + 1];

  // ROUND-ROBIN ARBITERS
  logic [PARTITIONS-1:0] spill_request;
  logic [PARTITIONS-1:0] drain_request;
  logic                  spill_granted;
  logic                  drain_granted;
  logic [1:0]            spill_choice;
  logic [1:0]            drain_choice;

  always_comb begin
    spill_request = (phase == SPILL && !stopped) ? spill_valid & ~marker_seen : '0;
    drain_request = (phase == DRAIN && table_count < 13'(RUN_ROWS)) ? drain_valid : '0;
    spill_granted = 1'b0;
    drain_granted = 1'b0;
    spill_choice  = spill_pointer;
    drain_choice  = drain_pointer;
    for (int i = PARTITIONS - 1; i >= 0; i--) begin
      if (spill_request[2'(spill_pointer + 2'(i))]) begin
        spill_granted = 1'b1;
        spill_choice  = 2'(spill_pointer + 2'(i));
      end
      if (drain_request[2'(drain_pointer + 2'(i))]) begin
        drain_granted = 1'b1;
        drain_choice  = 2'(drain_pointer + 2'(i));
      end
    end
  end

  logic spill_is_marker;
  logic spill_room;
  logic take_marker;
  logic take_row;
  logic refuse_row;
  logic take_table;
  logic inject_pad;

  assign spill_is_marker = spill_marker[spill_choice];
  assign spill_room      = rows_accepted < 21'(SPILL_ROWS_MAX);
  assign take_marker     = advance_front && spill_granted && spill_is_marker;
  assign take_row        = advance_front && spill_granted && !spill_is_marker && spill_room;
  assign refuse_row      = advance_front && spill_granted && !spill_is_marker && !spill_room;
  assign take_table      = advance_front && drain_granted;
  assign inject_pad      = advance_front && (phase == SPILL_CLOSE || phase == TABLE_CLOSE);

  always_comb begin
    spill_ready = '0;
    drain_ready = '0;
    spill_ready[spill_choice] = (take_marker || take_row) && !flush;
    drain_ready[drain_choice] = take_table && !flush;
  end

  // PHASES AND COUNTERS
  logic drain_finished;

  assign drain_finished = &drain_done && !(|drain_valid);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase         <= SPILL;
      marker_seen   <= '0;
      spill_pointer <= '0;
      drain_pointer <= '0;
      rows_accepted <= '0;
      stopped       <= 1'b0;
      spill_full    <= 1'b0;
      spill_done    <= 1'b0;
      table_count   <= '0;
      table_held    <= 1'b0;
    end else if (flush) begin
      phase         <= SPILL;
      marker_seen   <= '0;
      spill_pointer <= '0;
      drain_pointer <= '0;
      rows_accepted <= '0;
      stopped       <= 1'b0;
      spill_full    <= 1'b0;
      spill_done    <= 1'b0;
      table_count   <= '0;
      table_held    <= 1'b0;
    end else begin
      spill_full <= refuse_row;
      if (refuse_row) stopped <= 1'b1;
      if (take_marker) marker_seen[spill_choice] <= 1'b1;
      if (take_marker || take_row) spill_pointer <= spill_choice + 1'b1;
      if (take_table) drain_pointer <= drain_choice + 1'b1;
      if (take_row) rows_accepted <= rows_accepted + 1'b1;
      if (take_table) table_count <= table_count + 1'b1;

      case (phase)
        SPILL:
          if (&marker_seen) phase <= (run_position == '0) ? SPILL_WRITE : SPILL_CLOSE;
        SPILL_CLOSE:
          if (inject_pad && run_position == RUN_BITS'(RUN_ROWS - 1)) phase <= SPILL_WRITE;
        SPILL_WRITE:
          if (rows_written == rows_accepted) begin
            phase      <= DRAIN;
            spill_done <= 1'b1;
          end
        DRAIN:
          if (drain_finished) phase <= (run_position == '0) ? TABLE_HOLD : TABLE_CLOSE;
        TABLE_CLOSE:
          if (inject_pad && run_position == RUN_BITS'(RUN_ROWS - 1)) phase <= TABLE_HOLD;
        TABLE_HOLD:
          if (in_flight == '0) table_held <= 1'b1;
        default:
          phase <= SPILL;
      endcase
    end

  // SPILL REPORT
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      run_count     <= '0;
      last_run_rows <= '0;
    end else if (flush) begin
      run_count     <= '0;
      last_run_rows <= '0;
    end else begin
      run_count     <= 9'(rows_accepted >> RUN_BITS) + 9'(rows_accepted[RUN_BITS-1:0] != '0);
      last_run_rows <= (rows_accepted == '0) ? 13'd0
                     : (rows_accepted[RUN_BITS-1:0] == '0) ? 13'(RUN_ROWS)
                     : 13'(rows_accepted[RUN_BITS-1:0]);
    end

  assign rows_spilled = 32'(rows_accepted);

  // INJECTION AND VALUE STORE
  logic                  inject;
  logic [INDEX_BITS-1:0] inject_index;
  logic [31:0]           inject_key;
  logic [31:0]           inject_value;

  assign inject = advance_front && (take_row || take_table || inject_pad);

  always_comb begin
    inject_key   = spill_row[spill_choice].key;
    inject_value = spill_row[spill_choice].value;
    if (take_table) begin
      inject_key   = drain_element[drain_choice].key;
      inject_value = 32'({drain_element[drain_choice].partition, drain_element[drain_choice].slot});
    end else if (inject_pad)
      inject_key   = '1;
  end

  always_ff @(posedge clk)
    if (advance_front) stage_element[0] <= {inject_index, inject_key};

  // The value store is a bank of two runs and a bank of 512 rows above it.
  localparam int MAIN_BITS = $clog2(2 * RUN_ROWS);

  logic [INDEX_BITS-1:0] value_read_index;
  logic                  value_read;
  logic                  value_read_upper;
  logic [31:0]           value_main;
  logic [31:0]           value_upper;
  logic [31:0]           value_data;

  tech_ram_1r1w #(.WIDTH(32), .DEPTH(2 * RUN_ROWS)) value_store_main (
    .clk          (clk),
    .write_enable (inject && !inject_index[MAIN_BITS]),
    .write_address(inject_index[MAIN_BITS-1:0]),
    .write_data   (inject_value),
    .read_enable  (value_read),
    .read_address (value_read_index[MAIN_BITS-1:0]),
    .read_data    (value_main)
  );

  tech_ram_1r1w #(.WIDTH(32), .DEPTH(VALUES - 2 * RUN_ROWS)) value_store_upper (
    .clk          (clk),
    .write_enable (inject && inject_index[MAIN_BITS]),
    .write_address(inject_index[$clog2(VALUES - 2 * RUN_ROWS)-1:0]),
    .write_data   (inject_value),
    .read_enable  (value_read),
    .read_address (value_read_index[$clog2(VALUES - 2 * RUN_ROWS)-1:0]),
    .read_data    (value_upper)
  );

  always_ff @(posedge clk)
    if (value_read) value_read_upper <= value_read_index[MAIN_BITS];

  assign value_data = value_read_upper ? value_upper : value_main;

  // Every injected element is a sequence of one for stage 1.
  assign stage_last[0] = 1'b1;

  // MERGE STAGES
  // While rows spill the whole sorter advances on the write port. The table run has
  // no writer behind it, so the front keeps running and the last stage, whose two
  // regions hold a whole run, waits for the merge to pull.
  assign table_mode    = phase == DRAIN || phase == TABLE_CLOSE || phase == TABLE_HOLD;
  assign advance_front = table_mode || advance_back;

  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    if (k <= FILE_STAGES) begin : g_file
      sort_merge_stage_file #(.SEQUENCE(1 << (k - 1)), .WIDTH(WIDTH)) stage (
        .clk, .rst_n, .flush,
        .enable     (advance_front),
        .in_valid   (stage_valid[k-1]),
        .in_last    (stage_last[k-1]),
        .in_element (stage_element[k-1]),
        .out_valid  (stage_valid[k]),
        .out_last   (stage_last[k]),
        .out_element(stage_element[k])
      );
    end else if (k <= REGISTER_STAGES) begin : g_register
      sort_merge_stage #(.SEQUENCE(1 << (k - 1)), .WIDTH(WIDTH)) stage (
        .clk, .rst_n, .flush,
        .enable     (advance_front),
        .in_valid   (stage_valid[k-1]),
        .in_last    (stage_last[k-1]),
        .in_element (stage_element[k-1]),
        .out_valid  (stage_valid[k]),
        .out_last   (stage_last[k]),
        .out_element(stage_element[k])
      );
    end else begin : g_ram
      sort_merge_stage_ram #(.SEQUENCE(1 << (k - 1)), .WIDTH(WIDTH)) stage (
        .clk, .rst_n, .flush,
        .enable_in  (advance_front),
        .enable_out (k == STAGES ? advance_back : advance_front),
        .in_valid   (stage_valid[k-1]),
        .in_last    (stage_last[k-1]),
        .in_element (stage_element[k-1]),
        .out_valid  (stage_valid[k]),
        .out_last   (stage_last[k]),
        .out_element(stage_element[k])
      );
    end
  end

  // OUTPUT QUEUE
  // A row that leaves the last stage reads its value in the next cycle and then
  // enters the queue. The stage is let go only while the queue and that pending row
  // leave room for one more, so the write port's ready reaches the sorter through
  // registers alone. Pads follow every row of the query, so the SRAM address of a
  // row is the count of rows written before it.
  row_t                      output_queue [4];
  logic [1:0]                queue_write_index;
  logic [1:0]                queue_read_index;
  logic [2:0]                queue_count;
  logic [SRAM_ROW_BITS:0]    element_count;     // elements, pads included, out of the last stage
  logic [12:0]               table_pulled;
  logic                      spill_element;
  logic                      table_element_real;
  logic                      pending_valid;
  logic [31:0]               pending_key;
  logic                      push;
  logic                      pop;
  row_t                      queue_head;

  // PAD FILTER
  // Spill rows leave in address order, and only the last run has pads, which lie at
  // or beyond the final rows_accepted. The table run starts at the first whole run
  // after the spill runs, and its pads follow its table_count elements.
  assign spill_element      = element_count < rows_accepted;
  assign table_element_real = element_count[SRAM_ROW_BITS:RUN_BITS] == run_count
                              && {1'b0, element_count[RUN_BITS-1:0]} < table_count;

  assign advance_back     = 3'(queue_count) + 3'(pending_valid) <= 3'd2;
  assign value_read       = advance_back && stage_valid[STAGES] && (spill_element || table_element_real);
  assign value_read_index = stage_element[STAGES][WIDTH-1:32];
  assign push             = pending_valid;
  assign queue_head       = output_queue[queue_read_index];

  assign write_valid   = queue_count != '0 && !table_mode && !flush;
  assign write_row     = queue_head;
  assign write_address = rows_written[SRAM_ROW_BITS-1:0];

  assign table_valid   = queue_count != '0 && table_mode && table_held && !flush;
  assign table_element = '{partition: queue_head.value[SLOT_BITS+1:SLOT_BITS],
                           slot:      queue_head.value[SLOT_BITS-1:0],
                           key:       queue_head.key};
  assign table_last    = table_pulled == table_count - 1'b1;

  assign pop = (write_valid && write_ready) || (table_valid && table_ready);

  always_ff @(posedge clk)
    if (value_read) pending_key <= stage_element[STAGES][31:0];

  always_ff @(posedge clk)
    if (push) output_queue[queue_write_index] <= '{value: value_data, key: pending_key};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending_valid     <= 1'b0;
      queue_write_index <= '0;
      queue_read_index  <= '0;
      queue_count       <= '0;
      table_pulled      <= '0;
    end else if (flush) begin
      pending_valid     <= 1'b0;
      queue_write_index <= '0;
      queue_read_index  <= '0;
      queue_count       <= '0;
      table_pulled      <= '0;
    end else begin
      pending_valid <= value_read;
      if (push) queue_write_index <= queue_write_index + 1'b1;
      if (pop)  queue_read_index  <= queue_read_index + 1'b1;
      queue_count <= queue_count + 3'(push) - 3'(pop);
      if (table_valid && table_ready) table_pulled <= table_pulled + 1'b1;
    end

  // INTERNAL COUNTERS
  // Counters that reach no output are cleared synchronously, which saves a LUT on
  // every bit. The engine reset lasts more than 16 clock cycles and the phase holds
  // at SPILL meanwhile, so they are clear before it ends.
  always_ff @(posedge clk)
    if (!rst_n || flush) begin
      run_position   <= '0;
      stage_valid[0] <= 1'b0;
      inject_index   <= '0;
      in_flight      <= '0;
      element_count  <= '0;
      rows_written   <= '0;
    end else begin
      if (inject) run_position <= run_position + 1'b1;
      if (advance_front) stage_valid[0] <= take_row || take_table || inject_pad;
      if (inject) inject_index <= (inject_index == INDEX_BITS'(VALUES - 1)) ? '0 : inject_index + 1'b1;
      in_flight <= in_flight + 13'(inject) - 13'(advance_front && stage_valid[STAGES-1]);
      if (advance_back && stage_valid[STAGES]) element_count <= element_count + 1'b1;
      if (write_valid && write_ready) rows_written <= rows_written + 1'b1;
    end

endmodule
