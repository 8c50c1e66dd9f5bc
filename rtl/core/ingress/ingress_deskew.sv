// Lane deskew: per-lane symbol queues lined up on the start column of a batch.
module ingress_deskew #(
  parameter int LANES = 8,
  parameter int DEPTH = 8             // absorbs 4 symbol times of skew with margin
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0][7:0] lane_data,
  input  logic [LANES-1:0]      lane_control,
  input  logic [LANES-1:0]      lane_error,
  input  logic [LANES-1:0]      lane_sync,
  output logic                  column_valid,      // never in two cycles in a row
  output logic [LANES-1:0][7:0] column_data,
  output logic                  column_start,      // K27.7 on every lane
  output logic                  column_end,        // K29.7 on every lane
  output logic                  column_plain,      // data on every lane, no error
  output logic                  locked
);

  import groupby_pkg::K27_7;
  import groupby_pkg::K29_7;

  localparam int ADDR_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic       start;                // K27.7 without error, found on the way in
    logic       finish;               // K29.7 without error
    logic       k27;                  // K27.7, error or not
    logic       k29;
    logic       plain;                // data without error
    logic [7:0] data;
  } lane_symbol_t;

  lane_symbol_t             queue [LANES][DEPTH];
  logic [DEPTH-1:0]         head [LANES];        // one-hot read position
  logic [ADDR_BITS-1:0]     tail [LANES];
  logic [ADDR_BITS:0]       count [LANES];
  lane_symbol_t             front [LANES];       // entry at the head, registered
  lane_symbol_t             after_head [LANES];
  logic [LANES-1:0]         present;             // count is not zero, registered
  logic [LANES-1:0]         at_start, full, push, pop;
  logic                     clear, mismatch, overflow, all_sync, any_full;

  // INPUT REGISTERS
  // The lanes sit along the left edge and the queues away from them, so every lane
  // output is registered here as it arrives and classified into a second register.
  logic [LANES-1:0]         valid_in, sync_in, control_in, error_in;
  logic [LANES-1:0][7:0]    data_in;
  logic [LANES-1:0]         incoming_valid;
  lane_symbol_t             incoming [LANES];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_in       <= '0;
      sync_in        <= '0;
      incoming_valid <= '0;
    end else begin
      valid_in       <= lane_valid;
      sync_in        <= lane_sync;
      incoming_valid <= valid_in;
    end

  always_ff @(posedge clk) begin
    data_in    <= lane_data;
    control_in <= lane_control;
    error_in   <= lane_error;
    for (int l = 0; l < LANES; l++)
      incoming[l] <= '{start:  control_in[l] && data_in[l] == K27_7 && !error_in[l],
                       finish: control_in[l] && data_in[l] == K29_7 && !error_in[l],
                       k27:    control_in[l] && data_in[l] == K27_7,
                       k29:    control_in[l] && data_in[l] == K29_7,
                       plain:  !control_in[l] && !error_in[l],
                       data:   data_in[l]};
  end

  always_comb
    for (int l = 0; l < LANES; l++) begin
      after_head[l] = '0;
      for (int d = 0; d < DEPTH; d++)
        after_head[l] |= queue[l][d] & {$bits(lane_symbol_t){head[l][(d + DEPTH - 1) % DEPTH]}};
      at_start[l] = present[l] && front[l].start;
      push[l]     = incoming_valid[l] && (!full[l] || pop[l]);
    end

  // DECISIONS
  // The lock and pop decisions are formed from the queue state in one cycle and
  // carried out in the next, so a queue pops at most every other cycle. That is above
  // the 0.4 symbols a cycle that a lane delivers, and the columns leave at least two
  // cycles apart, which the framer relies on. A clear cancels a decision in flight.
  logic             decide, lock_planned, column_planned, filling;
  logic [LANES-1:0] pop_planned;

  assign pop = pop_planned;

  // No lock is planned in a cycle that fills a queue, because the registered full
  // flag would clear the hunt only after the lock, and the first pop comes too late
  // for the next symbol. Hunting then clears on the full queue as usual.
  always_comb begin
    filling = 1'b0;
    for (int l = 0; l < LANES; l++)
      filling |= count[l] == (ADDR_BITS+1)'(DEPTH - 1) && incoming_valid[l];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      decide         <= 1'b0;
      pop_planned    <= '0;
      lock_planned   <= 1'b0;
      column_planned <= 1'b0;
    end else begin
      decide         <= !decide;
      pop_planned    <= '0;
      lock_planned   <= 1'b0;
      column_planned <= 1'b0;
      if (decide && !clear) begin
        if (!locked) begin
          pop_planned  <= present & ~at_start;
          lock_planned <= (&at_start) && all_sync && !filling;
        end else if (&present) begin
          pop_planned    <= '1;
          column_planned <= 1'b1;
        end
      end
    end

  // LOCK
  // An overflow, a full queue while hunting and a lane out of sync are registered and
  // drop the lock a cycle later. The symbol lost to an overflow breaks its batch in
  // either case.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      overflow <= 1'b0;
      any_full <= 1'b0;
      all_sync <= 1'b0;
    end else begin
      overflow <= |(incoming_valid & full & ~pop);
      any_full <= |full;
      all_sync <= &sync_in;
    end

  assign clear = !all_sync || (locked ? overflow || mismatch : any_full);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)            locked <= 1'b0;
    else if (clear)        locked <= 1'b0;
    else if (lock_planned) locked <= 1'b1;

  // QUEUES
  // A full queue is kept as a flag beside the count, so the overflow and the push
  // decisions start from flops.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        head[l]  <= DEPTH'(1);
        tail[l]  <= '0;
        count[l] <= '0;
        full[l]  <= 1'b0;
      end
    end else
      for (int l = 0; l < LANES; l++)
        if (clear) begin
          head[l]  <= DEPTH'(1);
          tail[l]  <= '0;
          count[l] <= '0;
          full[l]  <= 1'b0;
        end else begin
          if (push[l]) tail[l] <= tail[l] + 1'b1;
          if (pop[l])  head[l] <= {head[l][DEPTH-2:0], head[l][DEPTH-1]};
          count[l] <= count[l] + push[l] - pop[l];
          if (push[l] && !pop[l] && count[l] == (ADDR_BITS+1)'(DEPTH - 1)) full[l] <= 1'b1;
          else if (pop[l] && !push[l])                                      full[l] <= 1'b0;
        end

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++)
      if (push[l]) queue[l][tail[l]] <= incoming[l];

  // FRONT
  // The head entry and the presence of each queue are registers, so the decisions
  // and the column start from flops. A pop moves the front to the entry behind the
  // head, or to the symbol pushed in the same cycle when one entry was left, and a
  // push into an empty queue becomes the front. Any other push lands behind it.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      present <= '0;
    else
      for (int l = 0; l < LANES; l++)
        present[l] <= !clear && (incoming_valid[l] || count[l] > (ADDR_BITS+1)'(1) || (count[l] != '0 && !pop[l]));

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++)
      if (pop[l])              front[l] <= (count[l] == (ADDR_BITS+1)'(1)) ? incoming[l] : after_head[l];
      else if (count[l] == '0) front[l] <= incoming[l];

`ifndef SYNTHESIS
  // The registered front must equal the entry at the head whenever the queue holds one,
  // and the presence and full flags must follow the count.
  logic         checked;

  // With random start values the check could judge queues that no reset has reached yet
  initial checked = 1'b0;

  lane_symbol_t head_entry [LANES];

  always_comb
    for (int l = 0; l < LANES; l++) begin
      head_entry[l] = '0;
      for (int d = 0; d < DEPTH; d++)
        if (head[l][d]) head_entry[l] = queue[l][d];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) checked <= 1'b0;
    else begin
      checked <= 1'b1;
      for (int l = 0; l < LANES; l++) begin
        if (checked && present[l] != (count[l] != '0))
          $error("%m: lane %0d presence %0b with %0d entries", l, present[l], count[l]);
        if (checked && full[l] != (count[l] == (ADDR_BITS+1)'(DEPTH)))
          $error("%m: lane %0d full flag %0b with %0d entries", l, full[l], count[l]);
        if (checked && count[l] != '0 && front[l] != head_entry[l])
          $error("%m: lane %0d front differs from the head entry", l);
      end
    end
`endif

  // COLUMN
  // A column is planned in a decision cycle in which every queue holds an entry, and no
  // front changes in that cycle or the next, in which the column is taken. The flags
  // across the lanes are therefore combined in two registered steps, halves of four
  // lanes from the fronts of the decision cycle, then the column's flags from the
  // halves, and they leave with the column data taken a cycle later.
  localparam int HALF = LANES / 2;

  logic [LANES-1:0] column_k27, column_k29, front_start, front_finish, front_plain;
  logic [LANES-1:0] front_k27, front_k29;
  logic [1:0]       half_start, half_finish, half_plain;
  logic [1:0][2:0]  half_k27, half_k29;        // delimiters on each half, 0 to 4
  logic             k27_most, k29_most;         // on more than half of the lanes

  always_comb
    for (int l = 0; l < LANES; l++) begin
      front_start[l]  = front[l].start;
      front_finish[l] = front[l].finish;
      front_plain[l]  = front[l].plain;
      front_k27[l]    = front[l].k27;
      front_k29[l]    = front[l].k29;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      half_start  <= '0;
      half_finish <= '0;
      half_plain  <= '0;
      half_k27    <= '0;
      half_k29    <= '0;
    end else
      for (int h = 0; h < 2; h++) begin
        half_start[h]  <= &front_start[h*HALF +: HALF];
        half_finish[h] <= &front_finish[h*HALF +: HALF];
        half_plain[h]  <= &front_plain[h*HALF +: HALF];
        half_k27[h]    <= 3'($countones(front_k27[h*HALF +: HALF]));
        half_k29[h]    <= 3'($countones(front_k29[h*HALF +: HALF]));
      end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_data  <= '0;
      column_k27   <= '0;
      column_k29   <= '0;
      k27_most     <= 1'b0;
      k29_most     <= 1'b0;
      column_start <= 1'b0;
      column_end   <= 1'b0;
      column_plain <= 1'b0;
    end else begin
      column_valid <= column_planned && !clear;
      for (int l = 0; l < LANES; l++) begin
        column_data[l] <= front[l].data;
        column_k27[l]  <= front[l].k27;
        column_k29[l]  <= front[l].k29;
      end
      k27_most     <= 4'(half_k27[0]) + 4'(half_k27[1]) > 4'(LANES / 2);
      k29_most     <= 4'(half_k29[0]) + 4'(half_k29[1]) > 4'(LANES / 2);
      column_start <= &half_start;
      column_end   <= &half_finish;
      column_plain <= &half_plain;
    end

`ifndef SYNTHESIS
  // The column's flags must be those of the fronts it was taken from. Flops start at
  // random values in simulation, so the check judges only cycles after a reset.
  logic front_start_all, front_finish_all, front_plain_all;
  logic column_reset_seen;

  initial column_reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) column_reset_seen <= 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      front_start_all  <= 1'b0;
      front_finish_all <= 1'b0;
      front_plain_all  <= 1'b0;
    end else begin
      front_start_all  <= &front_start;
      front_finish_all <= &front_finish;
      front_plain_all  <= &front_plain;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && column_reset_seen && column_valid
        && (column_start != front_start_all || column_end != front_finish_all || column_plain != front_plain_all
            || k27_most != ($countones(column_k27) > LANES / 2) || k29_most != ($countones(column_k29) > LANES / 2)))
      $error("%m: column flags differ from the fronts of the column");
`endif

  // A delimiter on most lanes but not on all, in two delimiter columns in a row, means
  // a lane has slipped beyond the queues, and the lock is dropped a cycle after the
  // second. A single such column is taken as a line error, whose batch the framer
  // answers as malformed, because a slipped lane misses every delimiter after it. A
  // delimiter on half of the lanes or fewer is a line error in a column of data.
  logic partial, partial_before;

  assign partial = (k27_most && !(&column_k27)) || (k29_most && !(&column_k29));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mismatch       <= 1'b0;
      partial_before <= 1'b0;
    end else begin
      mismatch <= column_valid && partial && partial_before;
      if (clear)                                       partial_before <= 1'b0;
      else if (column_valid && (k27_most || k29_most)) partial_before <= partial;
    end

endmodule
