// Deskew alone against whole-bit lane skews, every bit and symbol phase of each.
module tb_deskew_sweep;

  localparam int LANES    = 8;
  localparam int PHASES   = 20;              // bit phases of the stream against the clock
  localparam int PAYLOAD  = 40;
  localparam int CYCLES   = 400;
  localparam int SPEC_BITS = 40;             // the specified skew, 4 symbol times

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [LANES-1:0]      lane_valid, lane_control, lane_error, lane_sync;
  logic [LANES-1:0][7:0] lane_data;
  logic                  column_valid, column_start, column_end, column_plain, locked;
  logic [LANES-1:0][7:0] column_data;

  ingress_deskew dut (.*);

  always #5 clk = ~clk;

  // Lane skews of the traffic board in bits
  int board_skew [LANES] = '{0, 1, 3, 2, 0, 2, 1, 3};
  int delay [LANES];
  int start_column;
  int received [LANES];
  int errors = 0;

  // STREAM
  // Column j of the stream is idle before the start column, then header, payload,
  // end and trailer, with the column index as the byte of every data column.
  function automatic void symbol_of(input int j, output logic [7:0] data, output logic control);
    control = 1'b1;
    data = 8'hBC;
    if (j == start_column) data = 8'hFB;
    else if (j == start_column + PAYLOAD + 2) data = 8'hFD;
    else if (j > start_column && j <= start_column + PAYLOAD + 3) begin
      data = 8'(j);
      control = 1'b0;
    end
  endfunction

  typedef enum {NEVER_LOCKED, DROPPED_BY_OVERFLOW, DROPPED, HELD} outcome_t;

  // Lanes deliver a symbol in the cycle that brings its last bit, 4 bits a cycle.
  task automatic run_lock(input int extra_cycle, output outcome_t outcome, output int slipped, output int peak);
    bit was_locked = 1'b0;
    bit locks = 1'b0;
    bit dropped = 1'b0;
    bit lost = 1'b0;
    slipped = 0;
    peak = 0;
    rst_n = 1'b0;
    lane_valid = '0;
    lane_sync = '0;
    lane_error = '0;
    lane_control = '0;
    lane_data = '0;
    repeat (3 + extra_cycle) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int l = 0; l < LANES; l++) received[l] = 0;
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      for (int l = 0; l < LANES; l++) begin
        logic [7:0] data;
        logic       control;
        lane_sync[l] = 1'b1;
        lane_valid[l] = 1'b0;
        if (4 * cycle - delay[l] >= 10 * (received[l] + 1)) begin
          symbol_of(received[l], data, control);
          lane_data[l] = data;
          lane_control[l] = control;
          lane_valid[l] = 1'b1;
          received[l]++;
        end
      end
      for (int l = 0; l < LANES; l++)
        if (dut.locked && int'(dut.count[l]) > peak) peak = int'(dut.count[l]);
      if (dut.locked && !was_locked) locks = 1'b1;
      if (dut.locked && dut.all_sync && dut.overflow) dropped = 1'b1;
      if (was_locked && !dut.locked) lost = 1'b1;
      was_locked = dut.locked;
      if (column_valid && column_plain)
        for (int l = 1; l < LANES; l++) if (column_data[l] != column_data[0]) slipped++;
    end
    outcome = !locks ? NEVER_LOCKED : dropped ? DROPPED_BY_OVERFLOW : lost ? DROPPED : HELD;
  endtask

  // One lane later than its board skew by a number of bits, over every phase.
  task automatic sweep_point(input int late_lane, input int bits, output int counts [4], output int slipped, output int peak);
    outcome_t outcome;
    int       slips, lane_peak;
    counts = '{0, 0, 0, 0};
    slipped = 0;
    peak = 0;
    for (int phase = 0; phase < PHASES; phase++)
      for (int extra_cycle = 0; extra_cycle < 2; extra_cycle++)
        for (int start = 20; start < 22; start++) begin
          for (int l = 0; l < LANES; l++) delay[l] = phase + board_skew[l] + (l == late_lane ? bits : 0);
          start_column = start;
          run_lock(extra_cycle, outcome, slips, lane_peak);
          counts[outcome]++;
          slipped += slips;
          if (lane_peak > peak) peak = lane_peak;
        end
  endtask

  initial begin
    int counts [4];
    int slipped, peak;
    for (int bits = 0; bits <= 80; bits++) begin
      sweep_point(0, bits, counts, slipped, peak);
      $display("lane 0 late by %0d bits: never locked %0d, locked and dropped by an overflow %0d, dropped otherwise %0d, held %0d, slipped columns %0d, locked queue peak %0d",
               bits, counts[NEVER_LOCKED], counts[DROPPED_BY_OVERFLOW], counts[DROPPED], counts[HELD], slipped, peak);
      if (slipped != 0) begin
        $display("ERROR lane 0 late by %0d bits: %0d slipped columns left the deskew", bits, slipped);
        errors++;
      end
      if (bits <= SPEC_BITS && counts[HELD] != PHASES * 4) begin
        $display("ERROR lane 0 late by %0d bits, within the specified skew, did not always lock and hold", bits);
        errors++;
      end
      if (counts[DROPPED_BY_OVERFLOW] != 0) begin
        $display("ERROR lane 0 late by %0d bits: %0d locks dropped by a queue overflow", bits, counts[DROPPED_BY_OVERFLOW]);
        errors++;
      end
      // The lane_slip_overflow case relies on no lock being taken at 68 bits, so that
      // the query ends with the rx link wait.
      if (bits == 68 && counts[NEVER_LOCKED] != PHASES * 4) begin
        $display("ERROR lane 0 late by 68 bits: %0d of %0d runs locked, the case needs none",
                 PHASES * 4 - counts[NEVER_LOCKED], PHASES * 4);
        errors++;
      end
    end
    if (errors == 0) $display("PASS deskew sweep");
    else $display("FAIL deskew sweep, %0d errors", errors);
    $finish;
  end

endmodule
