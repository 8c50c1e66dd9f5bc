// Ingress delay training: a sweep of the lane delays over idle columns and a centre per lane.
module ingress_training #(
  parameter int LANES         = 8,
  parameter int POINTS        = 32,     // codes 0, 4, ..., 124
  parameter int START_CYCLES  = 352,    // a move over the whole line, then a realignment
  parameter int SETTLE_CYCLES = 96,     // a step of 4 codes, then a realignment
  parameter int WINDOW_CYCLES = 480,
  parameter int FINAL_CYCLES  = 352,
  parameter int FAILED_CODE   = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_results_n,  // board reset only
  input  logic                  start,          // restarts a training in progress
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0]      lane_error,
  input  logic [LANES-1:0]      lane_sync,
  output logic [LANES-1:0][6:0] lane_delay,
  output logic                  running,
  output logic                  done,
  output logic                  usable,         // done, and every lane passed
  output logic [LANES-1:0][6:0] centre_code,    // stable while done is high
  output logic [LANES-1:0][6:0] first_code,
  output logic [LANES-1:0][6:0] last_code,
  output logic [LANES-1:0]      passed
);

  localparam int POINT_BITS = $clog2(POINTS);

  if (START_CYCLES < 2 || SETTLE_CYCLES < 2 || WINDOW_CYCLES < 2 || FINAL_CYCLES < 2
      || START_CYCLES > 1024 || SETTLE_CYCLES > 1024 || WINDOW_CYCLES > 1024 || FINAL_CYCLES > 1024
      || 4 * POINTS > 128) begin : bad_timing
    $error("ingress_training needs 2 to 1,024 cycles in each state and codes below 128");
  end

  // SEQUENCE
  typedef enum logic [2:0] {IDLE, START, SETTLE, JUDGE, CENTRE, FINAL} training_state_t;
  training_state_t       state;
  logic [9:0]            count;                 // cycles left in the state
  logic                  count_end;             // count is 0
  logic [POINT_BITS-1:0] point;
  logic                  last_point;
  logic                  launched;
  logic                  launch;
  logic                  centre_load;           // state is CENTRE
  logic                  judge_end;             // state is JUDGE and count_end, a register

  // Every release of the rx reset starts a training by itself.
  assign launch = start || !launched;

  // LANE STATE STAGES
  // The lanes sit along the whole left edge, so their state passes two registers on
  // its way here. The two cycles of delay are far inside every settle time.
  logic [LANES-1:0] lane_ok_stage, lane_ok;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lane_ok_stage <= '0;
      lane_ok       <= '0;
    end else begin
      lane_ok_stage <= lane_sync & ~(lane_valid & lane_error);
      lane_ok       <= lane_ok_stage;
    end

  // JUDGEMENT
  logic [LANES-1:0] window_pass, verdict;

  assign verdict = window_pass & lane_ok;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                  window_pass <= '0;
    else if (state != JUDGE)     window_pass <= '1;
    else                         window_pass <= verdict;

  // LONGEST PASSING RUN
  // A run that only equals the best one so far does not replace it, so of two
  // equally long runs the lower one is kept.
  logic [POINT_BITS-1:0] run_first [LANES];
  logic [POINT_BITS:0]   run_length [LANES];
  logic [POINT_BITS-1:0] best_first [LANES];
  logic [POINT_BITS-1:0] best_last [LANES];
  logic [POINT_BITS:0]   best_length [LANES];
  logic [LANES-1:0]      extends_best;          // a pass now would make the longest run

  // The run compare and the last point are registered to keep them off the paths
  // into the run registers. Their inputs change only at the end of a window or at a
  // launch, and the next window ends at least 96 cycles later.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      extends_best <= '0;
      last_point   <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) extends_best[l] <= run_length[l] >= best_length[l];
      last_point <= point == POINT_BITS'(POINTS - 1);
    end

  // A launch clears the lengths. The first and last points are written only at the end
  // of a window, launch or not: they are read only under a length above zero, and the
  // first pass after a launch writes them afresh, so a launch need not reach them.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        run_length[l]  <= '0;
        best_length[l] <= '0;
      end
    end else if (launch) begin
      for (int l = 0; l < LANES; l++) begin
        run_length[l]  <= '0;
        best_length[l] <= '0;
      end
    end else if (judge_end) begin
      for (int l = 0; l < LANES; l++)
        if (!verdict[l])
          run_length[l] <= '0;
        else begin
          run_length[l] <= run_length[l] + 1'b1;
          if (extends_best[l]) best_length[l] <= run_length[l] + 1'b1;
        end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        run_first[l]  <= '0;
        best_first[l] <= '0;
        best_last[l]  <= '0;
      end
    end else if (judge_end) begin
      for (int l = 0; l < LANES; l++)
        if (verdict[l]) begin
          if (run_length[l] == '0) run_first[l] <= point;
          if (extends_best[l]) begin
            best_first[l] <= (run_length[l] == '0) ? point : run_first[l];
            best_last[l]  <= point;
          end
        end
    end

  // STATE
  // Every count loaded is above 1, so a load clears count_end.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state     <= IDLE;
      count     <= '0;
      count_end <= 1'b1;
      point     <= '0;
      launched  <= 1'b0;
      running   <= 1'b0;
      done      <= 1'b0;
      usable    <= 1'b0;
    end else if (launch) begin
      state     <= START;
      count     <= 10'(START_CYCLES - 1);
      count_end <= 1'b0;
      point     <= '0;
      launched  <= 1'b1;
      running   <= 1'b1;
      done      <= 1'b0;
      usable    <= 1'b0;
    end else begin
      if (!count_end) begin
        count     <= count - 1'b1;
        count_end <= count == 10'd1;
      end
      unique case (state)
        START, SETTLE:
          if (count_end) begin
            state     <= JUDGE;
            count     <= 10'(WINDOW_CYCLES - 1);
            count_end <= 1'b0;
          end
        JUDGE:
          if (judge_end) begin
            if (last_point)
              state <= CENTRE;
            else begin
              state     <= SETTLE;
              count     <= 10'(SETTLE_CYCLES - 1);
              count_end <= 1'b0;
              point     <= point + 1'b1;
            end
          end
        CENTRE: begin
          state     <= FINAL;
          count     <= 10'(FINAL_CYCLES - 1);
          count_end <= 1'b0;
        end
        FINAL:
          if (count_end) begin
            state   <= IDLE;
            running <= 1'b0;
            done    <= 1'b1;
            usable  <= &passed;
          end
        default: ;
      endcase
    end

  // The CENTRE state reaches every result flop and lane code, so its decode is a
  // register of its own, set as the state enters CENTRE. The end of a window reaches
  // every run register, so it is a register as well, set as the count of a window
  // reaches 0.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      centre_load <= 1'b0;
      judge_end   <= 1'b0;
    end else begin
      centre_load <= !launch && judge_end && last_point;
      judge_end   <= !launch && state == JUDGE && !count_end && count == 10'd1;
    end

  // CODES
  // The sweep drives every lane with the code of the point. The centre of a run is
  // (first + last) / 2 in codes, which is 2 (first + last) in points. The results are
  // kept apart from the driven codes, so they change only at the end of a sweep and
  // stay stable long after done falls, while the engine still samples them.
  logic [LANES-1:0][6:0] centre;

  always_comb
    for (int l = 0; l < LANES; l++)
      if (best_length[l] == '0) centre[l] = 7'(FAILED_CODE);
      else                      centre[l] = 7'({1'b0, best_first[l]} + {1'b0, best_last[l]}) << 1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      lane_delay <= '0;
    else if (launch)
      lane_delay <= '0;
    else if (judge_end && !last_point)
      for (int l = 0; l < LANES; l++) lane_delay[l] <= 7'({point + 1'b1, 2'b00});
    else if (centre_load)
      lane_delay <= centre;

  // The results are kept through an rx reset, because the engine may still be
  // sampling them in the cycles after done has fallen.
  always_ff @(posedge clk or negedge rst_results_n)
    if (!rst_results_n) begin
      centre_code <= '0;
      first_code  <= '0;
      last_code   <= '0;
      passed      <= '0;
    end else if (centre_load)
      for (int l = 0; l < LANES; l++) begin
        centre_code[l] <= centre[l];
        passed[l]      <= best_length[l] != '0;
        first_code[l]  <= (best_length[l] == '0) ? 7'd0 : 7'({best_first[l], 2'b00});
        last_code[l]   <= (best_length[l] == '0) ? 7'd0 : 7'({best_last[l], 2'b00});
      end

`ifndef SYNTHESIS
  // The registered end of a window follows the state and the count. Flops start at
  // random values in simulation, so the check judges only cycles after a reset.
  logic end_reset_seen;

  initial end_reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) end_reset_seen <= 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && end_reset_seen && judge_end != (state == JUDGE && count_end))
      $error("%m: window end %0b in state %0d with count_end %0b", judge_end, state, count_end);

  // The engine samples the results without a handshake while it sees done. Flops start
  // at random values, so the check starts only a cycle after both resets are released.
  logic [LANES*22-1:0] results_last;
  logic                done_last;
  logic                rx_released;
  logic                results_released;

  // With random start values the check could judge results that no reset has reached yet
  initial begin
    rx_released      = 1'b0;
    results_released = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) rx_released <= 1'b0;
    else        rx_released <= 1'b1;

  always_ff @(posedge clk or negedge rst_results_n)
    if (!rst_results_n) results_released <= 1'b0;
    else                results_released <= 1'b1;

  always_ff @(posedge clk) begin
    results_last <= {centre_code, first_code, last_code, passed};
    done_last    <= done;
    if (rx_released && results_released && done && done_last
        && results_last != {centre_code, first_code, last_code, passed})
      $error("%m: training results changed while done");
  end
`endif

endmodule
