// One ingress lane: 4-to-10 gearbox, comma alignment, 8b/10b decode and lane sync.
module ingress_lane #(
  parameter int SYNC_COMMAS  = 4,     // aligned commas in a row before the lane is in sync
  parameter int ERROR_LIMIT  = 4,     // error score that drops sync
  parameter int GOOD_RUN     = 64     // good symbols that take one point off the score
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] lane_word,       // bit 0 first on the wire
  output logic       symbol_valid,
  output logic [7:0] symbol_data,
  output logic       symbol_control,
  output logic       symbol_error,    // code, disparity or misplaced comma
  output logic       lane_sync
);

  // GEARBOX
  // window[15:12] holds the newest word and window[j] is older for smaller j. The
  // next symbol ends at bit 12 + end_offset, so it is window[3 + end_offset +: 10]
  // once end_offset is below 4. Commas are found on the incoming word and registered
  // with the window, along with the first of them, and the end offset is kept in
  // one-hot form as well, so the symbol select needs no priority search or compare.
  logic [15:0] window, window_next;
  logic [3:0]  end_offset, end_offset_next;
  logic [3:0]  end_at;                // end_offset == p, for p below 4
  logic [3:0]  comma_at;              // comma starts at window[3 + p]
  logic [3:0]  comma_first;           // lowest set bit of comma_at
  logic [3:0]  comma_next;
  logic        comma_any, comma_on_end;
  logic        emit, aligned_comma, stray_comma;
  logic [9:0]  symbol;

  assign window_next = {lane_word, window[15:4]};

  always_comb
    for (int p = 0; p < 4; p++)
      comma_next[p] = window_next[3 + p +: 7] == 7'b1111100 || window_next[3 + p +: 7] == 7'b0000011;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      window      <= '0;
      comma_at    <= '0;
      comma_first <= '0;
      comma_any   <= 1'b0;
    end else begin
      window      <= window_next;
      comma_at    <= comma_next;
      comma_first <= comma_next & ~(comma_next - 1'b1);
      comma_any   <= |comma_next;
    end

  logic       hunting;
  logic       realign;
  logic [1:0] realign_offset;
  logic [3:0] take;

  assign realign        = hunting && comma_any;
  assign realign_offset = {comma_first[3] | comma_first[2], comma_first[3] | comma_first[1]};

  // The symbol is picked by a one-hot select, the first comma when realigning and
  // the end offset otherwise. The select is empty when no symbol ends this cycle. A
  // realignment always lands on a comma.
  assign take = realign ? comma_first : end_at;
  assign emit = realign || |end_at;

  always_comb begin
    symbol = '0;
    for (int p = 0; p < 4; p++) symbol |= window[3 + p +: 10] & {10{take[p]}};
  end

  assign comma_on_end  = |(comma_at & end_at);
  assign aligned_comma = realign || comma_on_end;
  assign stray_comma   = comma_any && !realign && !comma_on_end;

  always_comb
    if (realign)   end_offset_next = 4'(realign_offset) + 4'd6;
    else if (emit) end_offset_next = end_offset + 4'd6;
    else           end_offset_next = end_offset - 4'd4;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      end_offset <= 4'd9;
      end_at     <= '0;
    end else begin
      end_offset <= end_offset_next;
      // A symbol taken moves the end offset to 6 or more, so only a count-down
      // from 4 to 7 lands below 4.
      for (int p = 0; p < 4; p++) end_at[p] <= !realign && end_offset == 4'(p + 4);
    end

  // SYMBOL REGISTER
  // A misplaced comma is charged to the next symbol taken.
  logic       emit_1, stray_pending;
  logic [9:0] symbol_1;
  logic       stray_1;                       // a misplaced comma charged to symbol_1
  logic [3:0] aligned_late, realign_late;    // in step with the lane output

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      emit_1        <= 1'b0;
      symbol_1      <= '0;
      stray_pending <= 1'b0;
      stray_1       <= 1'b0;
      aligned_late  <= '0;
      realign_late  <= '0;
    end else begin
      emit_1 <= emit;
      if (emit) begin
        symbol_1      <= symbol;
        stray_pending <= 1'b0;
      end else if (stray_comma) stray_pending <= 1'b1;
      stray_1      <= emit && (stray_pending || stray_comma);
      aligned_late <= {aligned_late[2:0], aligned_comma};
      realign_late <= {realign_late[2:0], realign};
    end

  // DECODE
  // The decoder takes a stage ahead of its 6b lookup to meet the word clock, and its
  // registered outputs are the lane's, so the lane sync, the deskew and the training
  // start from flops. A misplaced comma enters the decoder's error with its symbol.
  line_decoder_8b10b #(.SPLIT(1'b1)) decoder (
    .clk, .rst_n,
    .symbol_valid(emit_1), .symbol(symbol_1), .symbol_flagged(stray_1),
    .data_valid(symbol_valid), .data(symbol_data), .control(symbol_control),
    .code_error(), .disparity_error(), .error(symbol_error)
  );

  // LANE SYNC
  line_sync #(
    .SYNC_COMMAS(SYNC_COMMAS), .ERROR_LIMIT(ERROR_LIMIT), .GOOD_RUN(GOOD_RUN), .COMMA_ENDS_HUNT(1'b0)
  ) sync (
    .clk, .rst_n,
    .symbol_valid, .symbol_error, .symbol_comma(aligned_late[3]),
    .symbol_realigned(realign_late[3]),
    .hunting, .in_sync(lane_sync), .clean()
  );

endmodule
