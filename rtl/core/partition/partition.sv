// Aggregation partition: 3-way SECDED hash table behind a forwarding probe-update pipeline.
module partition
  import groupby_pkg::*;
#(
  parameter logic [1:0] PARTITION        = 2'd0,
  parameter int         ROW_FIFO_DEPTH   = 4,
  parameter int         SPILL_FIFO_DEPTH = 512
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flush,
  input  logic                 query_start,

  // ROWS
  input  logic                 in_valid,
  output logic                 in_ready,
  input  partition_entry_t     in_entry,
  input  logic [10:0]          threshold,

  // SPILL
  output logic                 spill_valid,
  input  logic                 spill_ready,
  output row_t                 spill_row,
  output logic                 spill_marker,

  // DRAIN
  output logic                 drain_valid,
  input  logic                 drain_ready,
  output table_element_t       drain_element,
  output logic                 drain_done,

  // LOOKUP
  input  logic                 lookup_valid,
  input  logic [SLOT_BITS-1:0] lookup_slot,
  output record_t              lookup_record,
  output logic                 lookup_error,

  // SWEEP AND ERRORS
  input  logic                 sweep,
  output logic                 sweep_busy,
  output logic                 uncorrectable,

  // STATISTICS
  output logic [31:0]          switch_row,
  output logic [31:0]          first_set_full_row,
  output logic [31:0]          hits,
  output logic [31:0]          inserts,
  output logic [31:0]          refused_threshold,
  output logic [31:0]          refused_set_full,
  output logic [10:0]          occupancy,
  output logic [31:0]          corrected_count
);

  typedef enum logic [1:0] {
    ACCESS_NONE,
    ACCESS_ROW,
    ACCESS_DRAIN,
    ACCESS_LOOKUP
  } access_t;

  typedef struct packed {
    logic                marker;
    logic [1:0]          way;        // lookup only
    logic [31:0]         index;
    logic [SET_BITS-1:0] set;
    row_t                row;
  } stage_t;

  // count, sum, min and max of a slot, the part that a row updates
  typedef struct packed {
    logic signed [31:0] max;
    logic signed [31:0] min;
    logic signed [63:0] sum;
    logic [31:0]        count;
  } payload_t;

  localparam int PAYLOAD_FIRST = 33;    // data bit of payload_t bit 0
  localparam int LINES         = secded_pkg::line_count(SLOT_CHECK_BITS);

  // one written way of one set, kept until the RAM read of every younger row sees it
  typedef struct packed {
    logic [1:0]          way;
    logic [SET_BITS-1:0] set;
    slot_t               word;
  } update_t;

  typedef struct packed {
    logic        spill;              // refused row or marker
    logic        marker;
    logic        hit;
    logic        insert;
    logic        refused_threshold;
    logic        refused_set_full;
  } outcome_t;

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_READ,
    DRAIN_WAIT,
    DRAIN_EMIT,
    DRAIN_DONE
  } drain_state_t;

  // pipeline control
  logic                            freeze;
  logic                            advance;

  // row FIFO
  logic                            row_full;
  logic                            row_available;
  partition_entry_t                row_head;
  logic                            row_pop;

  // table RAMs
  logic [WAYS-1:0]                 ram_write_enable;
  logic [SET_BITS-1:0]             ram_write_address;
  logic [SLOT_WORD_BITS-1:0]       ram_write_data;
  logic                            ram_read_enable;
  logic [SET_BITS-1:0]             ram_read_address;
  logic [SLOT_WORD_BITS-1:0]       ram_read_data [WAYS];

  // stages
  access_t                         issue_access;
  access_t                         access1;
  access_t                         access2;
  access_t                         access3;
  stage_t                          issue;
  stage_t                          stage1;
  stage_t                          stage2;
  stage_t                          stage3;
  logic [SLOT_DATA_BITS-1:0]       data1     [WAYS];
  logic [SLOT_CHECK_BITS-1:0]      syndrome1 [WAYS];
  logic [SLOT_CHECK_BITS-1:0]      syndrome0 [WAYS];
  logic [LINES-1:0]                lines2    [WAYS];
  logic [32:0]                     head2     [WAYS];  // corrected {key, valid}
  logic [WAYS-1:0]                 corrected2;
  logic [WAYS-1:0]                 uncorrectable2;
  logic [WAYS-1:0]                 forwarded2;
  logic [WAYS-1:0]                 valid2;
  logic                            hit2;
  logic [1:0]                      hit_way2;
  logic [1:0]                      ram_way2;
  logic                            from_ram2;
  logic [2:0]                      from_update2;      // result, held 0, held 1
  logic [LINES-1:0]                ram_lines2;
  payload_t                        ram_raw2;
  payload_t                        ram_payload2;
  payload_t                        update_payload2;
  payload_t                        operand2;
  payload_t                        operand3;          // payload of the hit way
  logic                            hit3;
  logic [1:0]                      hit_way3;
  logic [WAYS-1:0]                 valid3;
  logic [31:0]                     key3      [WAYS];
  logic                            same_set3;
  logic                            same_key3;
  logic [WAYS-1:0]                 use_previous;      // distance 1, from the result register

  // results
  logic                            result_write;
  logic                            held_write [2];
  update_t                         result;
  update_t                         held       [2];    // after the RAM write
  outcome_t                        outcome;
  logic [31:0]                     outcome_index;
  row_t                            outcome_row;
  logic                            result_write_next;
  update_t                         result_next;
  outcome_t                        outcome_next;
  logic                            insert_now;

  // drain
  drain_state_t                    drain_state;
  logic [SET_BITS-1:0]             drain_set;
  logic [WAYS-1:0]                 drain_taken;
  logic [WAYS-1:0]                 drain_pending;
  logic [WAYS-1:0]                 drain_accepted;
  logic [1:0]                      drain_way;
  logic                            drain_reading;

  // spill FIFO
  logic                            spill_full;
  logic [$bits(row_t):0]           spill_out;
  logic                            marker_left;

  // sweep
  logic [SET_BITS-1:0]             sweep_set;

  // ROW INPUT
  assign in_ready = ~row_full & ~sweep_busy & ~flush;

  partition_row_fifo #(.WIDTH($bits(partition_entry_t)), .DEPTH(ROW_FIFO_DEPTH)) row_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .push      (in_valid & in_ready),
    .push_data (in_entry),
    .full      (row_full),
    .out_valid (row_available),
    .pop       (row_pop),
    .out_data  (row_head)
  );

  // A full spill FIFO stops every stage at once, forwarding registers and RAM
  // writes included, so the distance between any two rows never changes.
  assign freeze  = spill_full;
  assign advance = ~freeze;

  // ISSUE
  assign drain_reading = drain_state == DRAIN_READ;
  assign row_pop       = row_available & advance & ~lookup_valid & ~drain_reading & ~sweep_busy;

  always_comb begin
    issue_access = ACCESS_NONE;
    issue = '0;
    if (lookup_valid) begin
      issue_access = ACCESS_LOOKUP;
      issue.way    = lookup_slot[SLOT_BITS-1:SET_BITS];
      issue.set    = lookup_slot[SET_BITS-1:0];
    end else if (drain_reading) begin
      issue_access = ACCESS_DRAIN;
      issue.set    = drain_set;
    end else if (row_pop) begin
      issue_access = ACCESS_ROW;
      issue.marker = row_head.marker;
      issue.index  = row_head.index;
      issue.set    = row_head.set;
      issue.row    = row_head.row;
    end
  end

  assign ram_read_enable  = (issue_access != ACCESS_NONE) & ~issue.marker & advance;
  assign ram_read_address = issue.set;

  // TABLE RAMS
  for (genvar w = 0; w < WAYS; w++) begin : way_bank
    tech_ram_1r1w #(.WIDTH(SLOT_WORD_BITS), .DEPTH(SETS)) ram (
      .clk           (clk),
      .write_enable  (ram_write_enable[w]),
      .write_address (ram_write_address),
      .write_data    (ram_write_data),
      .read_enable   (ram_read_enable),
      .read_address  (ram_read_address),
      .read_data     (ram_read_data[w])
    );

    secded_syndrome #(.DATA_BITS(SLOT_DATA_BITS), .CHECK_BITS(SLOT_CHECK_BITS)) syndrome_unit (
      .codeword (ram_read_data[w]),
      .syndrome (syndrome0[w])
    );

    secded_predecode #(.DATA_BITS(SLOT_DATA_BITS), .CHECK_BITS(SLOT_CHECK_BITS)) predecode_unit (
      .syndrome      (syndrome1[w]),
      .lines         (lines2[w]),
      .corrected     (corrected2[w]),
      .uncorrectable (uncorrectable2[w])
    );

    // Only the key and valid bits are corrected in every way. The payload is
    // corrected once, after the way that the row uses has been selected.
    secded_correct #(.DATA_BITS(SLOT_DATA_BITS), .CHECK_BITS(SLOT_CHECK_BITS), .FIRST_BIT(0),
                     .WIDTH(33)) head_unit (
      .data           (data1[w][32:0]),
      .lines          (lines2[w]),
      .corrected_data (head2[w])
    );
  end

  // STAGE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access1 <= ACCESS_NONE;
      access2 <= ACCESS_NONE;
      access3 <= ACCESS_NONE;
    end else if (flush) begin
      access1 <= ACCESS_NONE;
      access2 <= ACCESS_NONE;
      access3 <= ACCESS_NONE;
    end else if (advance) begin
      access1 <= issue_access;
      access2 <= access1;
      access3 <= access2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1 <= issue;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  // STAGE 1: SYNDROME
  always_ff @(posedge clk) begin
    if (advance && access1 != ACCESS_NONE) begin
      for (int w = 0; w < WAYS; w++) begin
        data1[w]     <= ram_read_data[w][SLOT_DATA_BITS-1:0];
        syndrome1[w] <= syndrome0[w];
      end
    end
  end

  // STAGE 2: CORRECTION, FORWARDING AND OPERAND SELECT
  // A write leaves the result register one cycle after the decision, so a row
  // up to four rows behind an update has read the RAM too early. Distance 1 is
  // taken in the decision stage, distances 2 to 4 here. Distance 4 also covers
  // the read that met the write in the same cycle and returned garbage.
  // A slot keeps its key for the whole query, so an update of this set with
  // the row's key is the hit, and the newest such update holds the current
  // payload. Only the RAM ways that no update covers are compared, and the
  // payload of the first match among them is corrected once.
  always_comb begin
    logic            row_access;
    logic [2:0]      update_here;       // result, held 0, held 1 wrote a way of this set
    logic [2:0]      update_match;
    logic [WAYS-1:0] ram_match;

    row_access      = access2 == ACCESS_ROW;
    update_here[0]  = row_access && result_write && result.set == stage2.set;
    update_here[1]  = row_access && held_write[0] && held[0].set == stage2.set;
    update_here[2]  = row_access && held_write[1] && held[1].set == stage2.set;
    update_match[0] = update_here[0] && result.word.key == stage2.row.key;
    update_match[1] = update_here[1] && held[0].word.key == stage2.row.key;
    update_match[2] = update_here[2] && held[1].word.key == stage2.row.key;
    from_update2    = update_match & ~(update_match << 1) & ~(update_match << 2);

    for (int w = 0; w < WAYS; w++) begin
      forwarded2[w] = (update_here[0] && result.way == 2'(w)) || (update_here[1] && held[0].way == 2'(w)) ||
                      (update_here[2] && held[1].way == 2'(w));
      valid2[w]     = forwarded2[w] || head2[w][0];
      case (access2)
        ACCESS_ROW:    ram_match[w] = !forwarded2[w] && head2[w][0] && head2[w][32:1] == stage2.row.key;
        ACCESS_LOOKUP: ram_match[w] = stage2.way == 2'(w);
        default:       ram_match[w] = 1'b0;
      endcase
    end

    ram_way2  = ram_match[0] ? 2'd0 : ram_match[1] ? 2'd1 : 2'd2;
    from_ram2 = |ram_match && !(|update_match);
    hit2      = |update_match || |ram_match;
    if (from_update2[0])      hit_way2 = result.way;
    else if (from_update2[1]) hit_way2 = held[0].way;
    else if (from_update2[2]) hit_way2 = held[1].way;
    else                      hit_way2 = ram_way2;
  end

  // OPERAND
  always_comb begin
    update_payload2 = '0;
    if (from_update2[0]) update_payload2 |= payload_t'(result.word[SLOT_DATA_BITS-1:PAYLOAD_FIRST]);
    if (from_update2[1]) update_payload2 |= payload_t'(held[0].word[SLOT_DATA_BITS-1:PAYLOAD_FIRST]);
    if (from_update2[2]) update_payload2 |= payload_t'(held[1].word[SLOT_DATA_BITS-1:PAYLOAD_FIRST]);
    ram_raw2   = payload_t'(data1[ram_way2][SLOT_DATA_BITS-1:PAYLOAD_FIRST]);
    ram_lines2 = lines2[ram_way2];
  end

  secded_correct #(.DATA_BITS(SLOT_DATA_BITS), .CHECK_BITS(SLOT_CHECK_BITS), .FIRST_BIT(PAYLOAD_FIRST),
                   .WIDTH($bits(payload_t))) operand_unit (
    .data           (ram_raw2),
    .lines          (ram_lines2),
    .corrected_data (ram_payload2)
  );

  assign operand2 = from_ram2 ? ram_payload2 : update_payload2;

  always_ff @(posedge clk) begin
    if (advance && access2 != ACCESS_NONE) begin
      operand3 <= operand2;
      hit3     <= hit2;
      hit_way3 <= hit_way2;
      valid3   <= valid2;
      for (int w = 0; w < WAYS; w++) key3[w] <= head2[w][32:1];
    end
    if (advance) begin
      same_set3 <= stage2.set == stage3.set;
      same_key3 <= stage2.row.key == stage3.row.key;
    end
  end

  // STAGE 3: PROBE AND UPDATE
  // The previous row changed one way of this set after the view was taken. If
  // it had another key, it neither held nor now holds this row's key, so only
  // the free ways change.
  always_comb
    for (int w = 0; w < WAYS; w++)
      use_previous[w] = access3 == ACCESS_ROW && same_set3 && result_write && result.way == 2'(w);

  // An insert goes through the same update from an identity payload, so it
  // comes out as count 1, sum, min and max of the row value.
  localparam payload_t IDENTITY = '{count: '0, sum: '0, min: 32'h7FFF_FFFF, max: 32'h8000_0000};

  always_comb begin
    payload_t        base;
    logic [WAYS-1:0] free;
    logic            previous_hit;
    logic            at_threshold;
    logic            miss;
    logic            row_active;
    logic [31:0]     value;

    value        = stage3.row.value;
    previous_hit = |use_previous & same_key3;
    free         = ~use_previous & ~valid3;
    row_active   = access3 == ACCESS_ROW && !stage3.marker;
    at_threshold = occupancy >= threshold;
    miss         = !previous_hit && !hit3;

    outcome_next.marker            = access3 == ACCESS_ROW && stage3.marker;
    outcome_next.hit               = row_active && !miss;
    outcome_next.insert            = row_active && miss && !at_threshold && |free;
    outcome_next.refused_threshold = row_active && miss && at_threshold;
    outcome_next.refused_set_full  = row_active && miss && !at_threshold && ~|free;
    outcome_next.spill             = outcome_next.refused_threshold | outcome_next.refused_set_full |
                                     outcome_next.marker;

    if (previous_hit) begin
      base            = payload_t'(result.word[SLOT_DATA_BITS-1:PAYLOAD_FIRST]);
      result_next.way = result.way;
    end else if (hit3) begin
      base            = operand3;
      result_next.way = hit_way3;
    end else begin
      base            = IDENTITY;
      result_next.way = free[0] ? 2'd0 : free[1] ? 2'd1 : 2'd2;
    end

    result_write_next      = outcome_next.hit | outcome_next.insert;
    result_next.set        = stage3.set;
    result_next.word.valid = 1'b1;
    result_next.word.key   = stage3.row.key;
    result_next.word.count = base.count + 32'd1;
    result_next.word.sum   = base.sum + {{32{value[31]}}, value};
    result_next.word.min   = ($signed(value) < $signed(base.min)) ? value : base.min;
    result_next.word.max   = ($signed(value) > $signed(base.max)) ? value : base.max;

    insert_now = outcome_next.insert & advance;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_write  <= 1'b0;
      held_write[0] <= 1'b0;
      held_write[1] <= 1'b0;
      outcome       <= '0;
    end else if (flush) begin
      result_write  <= 1'b0;
      held_write[0] <= 1'b0;
      held_write[1] <= 1'b0;
      outcome       <= '0;
    end else if (advance) begin
      result_write  <= result_write_next;
      held_write[0] <= result_write;
      held_write[1] <= held_write[0];
      outcome       <= outcome_next;
    end
  end

  // The sweep writes the result register's codeword, which is all zero while
  // the register is cleared, so the write data needs no multiplexer.
  always_ff @(posedge clk)
    if (sweep || sweep_busy) result <= '0;
    else if (advance)        result <= result_next;

  always_ff @(posedge clk) begin
    if (advance) begin
      held[0]       <= result;
      held[1]       <= held[0];
      outcome_index <= stage3.index;
      outcome_row   <= stage3.row;
    end
  end

  // STAGE 4: WRITE AND SPILL
  logic [SLOT_CHECK_BITS-1:0] result_check;
  logic [SLOT_WORD_BITS-1:0]  result_codeword;

  secded_encode #(.DATA_BITS(SLOT_DATA_BITS), .CHECK_BITS(SLOT_CHECK_BITS)) encoder (
    .data     (result.word),
    .check    (result_check),
    .codeword (result_codeword)
  );

  always_comb begin
    for (int w = 0; w < WAYS; w++)
      ram_write_enable[w] = sweep_busy | (result_write & advance & result.way == 2'(w));
    ram_write_address = sweep_busy ? sweep_set : result.set;
    ram_write_data    = result_codeword;
  end

  // SPILL FIFO
  partition_spill_fifo #(.WIDTH($bits(row_t) + 1), .DEPTH(SPILL_FIFO_DEPTH)) spill_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .push      (outcome.spill & advance),
    .push_data ({outcome.marker, outcome_row}),
    .full      (spill_full),
    .out_valid (spill_valid),
    .out_ready (spill_ready),
    .out_data  (spill_out)
  );

  assign spill_marker = spill_out[$bits(row_t)];
  assign spill_row    = spill_out[$bits(row_t)-1:0];
  assign marker_left  = spill_valid & spill_ready & spill_marker;

  // STATISTICS
  // Corrections and uncorrectable words count only for words that a row
  // used, so they are settled in stage 3 once distance-1 forwarding is known.
  logic [WAYS-1:0] used_corrected2;
  logic [WAYS-1:0] used_uncorrectable2;
  logic [WAYS-1:0] used_corrected3;
  logic [WAYS-1:0] used_uncorrectable3;
  logic [1:0]      corrections3;
  logic [1:0]      corrections4;
  logic            switch_seen;
  logic            set_full_seen;

  always_comb begin
    used_corrected2     = '0;
    used_uncorrectable2 = '0;
    case (access2)
      ACCESS_ROW:
        if (!stage2.marker) begin
          used_corrected2     = corrected2 & ~forwarded2;
          used_uncorrectable2 = uncorrectable2 & ~forwarded2;
        end
      ACCESS_DRAIN: begin
        used_corrected2     = corrected2;
        used_uncorrectable2 = uncorrectable2;
      end
      ACCESS_LOOKUP:
        for (int w = 0; w < WAYS; w++) used_corrected2[w] = corrected2[w] && stage2.way == 2'(w);
      default: ;
    endcase
  end

  always_comb begin
    corrections3 = '0;
    for (int w = 0; w < WAYS; w++) corrections3 += 2'(used_corrected3[w] && !use_previous[w]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_corrected3     <= '0;
      used_uncorrectable3 <= '0;
    end else if (flush) begin
      used_corrected3     <= '0;
      used_uncorrectable3 <= '0;
    end else if (advance) begin
      used_corrected3     <= used_corrected2;
      used_uncorrectable3 <= used_uncorrectable2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_row         <= '1;
      first_set_full_row <= '1;
      switch_seen        <= 1'b0;
      set_full_seen      <= 1'b0;
      hits               <= '0;
      inserts            <= '0;
      refused_threshold  <= '0;
      refused_set_full   <= '0;
      occupancy          <= '0;
      corrected_count    <= '0;
      corrections4       <= '0;
      uncorrectable      <= 1'b0;
    end else if (query_start) begin
      switch_row         <= '1;
      first_set_full_row <= '1;
      switch_seen        <= 1'b0;
      set_full_seen      <= 1'b0;
      hits               <= '0;
      inserts            <= '0;
      refused_threshold  <= '0;
      refused_set_full   <= '0;
      occupancy          <= '0;
      corrected_count    <= '0;
      corrections4       <= '0;
      uncorrectable      <= 1'b0;
    end else begin
      if (insert_now) occupancy <= occupancy + 11'd1;

      if (advance) begin
        if (outcome.hit)    hits    <= hits + 32'd1;
        if (outcome.insert) inserts <= inserts + 32'd1;
        if (outcome.refused_threshold) begin
          refused_threshold <= refused_threshold + 32'd1;
          if (!switch_seen) switch_row <= outcome_index;
          switch_seen <= 1'b1;
        end
        if (outcome.refused_set_full) begin
          refused_set_full <= refused_set_full + 32'd1;
          if (!set_full_seen) first_set_full_row <= outcome_index;
          set_full_seen <= 1'b1;
        end
      end

      corrections4    <= (advance && !flush) ? corrections3 : 2'd0;
      corrected_count <= corrected_count + 32'(corrections4);
      uncorrectable   <= advance && !flush && |(used_uncorrectable3 & ~use_previous);
    end
  end

  // LOOKUP OUTPUT
  // A lookup selects its way in stage 2 like a row, so the record is the
  // stage 3 operand and the key comes through the drain multiplexer.
  logic [1:0]  lookup_way3;
  logic [1:0]  shown_way;
  logic [31:0] shown_key;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_way3  <= '0;
      lookup_error <= 1'b0;
    end else if (access2 == ACCESS_LOOKUP) begin
      lookup_way3  <= stage2.way;
      lookup_error <= (stage2.way == 2'd3) | uncorrectable2[stage2.way];
    end
  end

  always_comb begin
    shown_way = (drain_state == DRAIN_EMIT) ? drain_way : lookup_way3;
    shown_key = (shown_way == 2'd3) ? '0 : key3[shown_way];
  end

  assign lookup_record = '{key: shown_key, count: operand3.count, sum: operand3.sum,
                           min: operand3.min, max: operand3.max};

  // DRAIN
  // The drain owns the RAM read port once the marker has left the spill FIFO.
  // It reads one set, waits for the corrected words in the stage 3 view and
  // offers the valid ways in order.
  always_comb begin
    for (int w = 0; w < WAYS; w++) drain_pending[w] = valid3[w] & ~drain_taken[w];
    drain_way = drain_pending[0] ? 2'd0 : drain_pending[1] ? 2'd1 : 2'd2;
  end

  always_comb begin
    drain_accepted = '0;
    if (drain_valid && drain_ready) drain_accepted[drain_way] = 1'b1;
  end

  assign drain_valid           = drain_state == DRAIN_EMIT && |drain_pending;
  assign drain_element.partition = PARTITION;
  assign drain_element.slot    = {drain_way, drain_set};
  assign drain_element.key     = shown_key;
  assign drain_done            = drain_state == DRAIN_DONE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      drain_set   <= '0;
      drain_taken <= '0;
    end else if (flush || query_start) begin
      drain_state <= DRAIN_IDLE;
      drain_set   <= '0;
      drain_taken <= '0;
    end else begin
      case (drain_state)
        DRAIN_IDLE:
          if (marker_left) begin
            drain_state <= DRAIN_READ;
            drain_set   <= '0;
          end
        DRAIN_READ:
          if (!lookup_valid && advance) drain_state <= DRAIN_WAIT;
        DRAIN_WAIT:
          if (access2 == ACCESS_DRAIN && advance) begin
            drain_state <= DRAIN_EMIT;
            drain_taken <= '0;
          end
        DRAIN_EMIT: begin
          drain_taken <= drain_taken | drain_accepted;
          if ((drain_pending & ~drain_accepted) == '0) begin
            drain_set   <= drain_set + 1'b1;
            drain_state <= (drain_set == SET_BITS'(SETS - 1)) ? DRAIN_DONE : DRAIN_READ;
          end
        end
        default: ;
      endcase
    end
  end

  // SWEEP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b0;
      sweep_set  <= '0;
    end else if (sweep_busy) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == SET_BITS'(SETS - 1)) sweep_busy <= 1'b0;
    end else if (sweep) begin
      sweep_busy <= 1'b1;
      sweep_set  <= '0;
    end
  end

endmodule
