// Deskew lock against lanes that deliver a symbol every 10 bits while in sync.
module deskew_lock #(
  parameter int LANES = 2
) (
  input logic                  clk,
  input logic [LANES-1:0]      lane_sync,
  input logic [LANES-1:0]      free_valid,
  input logic [LANES-1:0][2:0] free_phase,
  input logic [LANES-1:0][7:0] lane_data,
  input logic [LANES-1:0]      lane_control,
  input logic [LANES-1:0]      lane_error
);

  logic rst_n = 1'b0;

  always_ff @(posedge clk) rst_n <= 1'b1;

  // LANE TIMING
  // A lane in sync never realigns, so its gearbox takes one symbol per 10 bits of
  // 4-bit words, in two cycles of every five at a phase of its own. Out of sync a lane
  // may deliver at any time and take any phase. The symbols themselves are free.
  logic [LANES-1:0][2:0] phase;
  logic [LANES-1:0]      lane_valid;

  always_comb
    for (int l = 0; l < LANES; l++) begin
      assume (phase[l] <= 3'd4 && free_phase[l] <= 3'd4);
      lane_valid[l] = lane_sync[l] ? phase[l] == 3'd0 || phase[l] == 3'd3 : free_valid[l];
    end

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++)
      if (!lane_sync[l])         phase[l] <= free_phase[l];
      else if (phase[l] == 3'd4) phase[l] <= 3'd0;
      else                       phase[l] <= phase[l] + 3'd1;

  logic                  column_valid, column_start, column_end, column_plain, locked;
  logic [LANES-1:0][7:0] column_data;

  ingress_deskew #(.LANES(LANES)) dut (
    .clk, .rst_n, .lane_valid, .lane_data, .lane_control, .lane_error, .lane_sync,
    .column_valid, .column_data, .column_start, .column_end, .column_plain, .locked
  );

  // LOCK HISTORY
  logic [3:0]       lock_age;
  logic [LANES-1:0] seven;
  logic             seven_decided, seven_at_lock, full_while_locked;
  logic             lock_ready, refused;

  always_comb
    for (int l = 0; l < LANES; l++) seven[l] = dut.count[l] == 4'd7;

  assign lock_ready = dut.decide && !dut.locked && !dut.clear && (&dut.at_start) && dut.all_sync;

  always_ff @(posedge clk) begin
    if (!dut.locked)           lock_age <= '0;
    else if (lock_age != 4'hF) lock_age <= lock_age + 4'd1;
    seven_decided <= |seven;
    if (dut.lock_planned && !dut.clear) seven_at_lock <= seven_decided;
    full_while_locked <= dut.locked && (full_while_locked || |dut.full);
    refused <= lock_ready && dut.filling;
  end

  // PROPERTIES
  // An overflow counts only while locked and in sync. The covers show the proof is
  // not vacuous: the lock that the filling term refuses, a lock decided with a queue
  // at seven entries and held with a queue at its depth, and a full queue that takes a
  // symbol while locked because the pop of the same cycle makes room.
  logic locked_overflow;

  assign locked_overflow = dut.locked && dut.all_sync && dut.overflow;

  always_comb
    if (rst_n) begin
      no_locked_overflow: assert (!locked_overflow);
      lock_refused_filling: cover (refused && !dut.lock_planned);
      lock_at_seven: cover (dut.lock_planned && !dut.clear && seven_decided);
      held_at_seven: cover (dut.locked && seven_at_lock && full_while_locked && lock_age == 4'hF);
      full_takes_symbol: cover (dut.locked && dut.all_sync && |(dut.incoming_valid & dut.full));
    end

endmodule
